# Frame model, scenes and testbench cases

MODEL_PYTHON ?= python3
MODEL_ENV := PYTHONPATH=$(CURDIR)/model
MODEL_SCENES := room_target fan unplug
MODEL_SCENE_FILES := $(wildcard tests/cases/scenes/*.json)
MODEL_SOURCES := $(wildcard model/itof/*.py)

.PHONY: model-cases model-run model-test case-%

# short CI cases for the top-level testbench, remade when a scene or the model changes
model-cases: $(foreach scene,$(MODEL_SCENES),case-$(scene))

case-%:
	$(STAGE) case-$* --inputs tests/cases/scenes/$*.json $(MODEL_SOURCES) --outputs build/cases/$*/case.json -- \
	  "$(MODEL_ENV) $(MODEL_PYTHON) -m itof.tbgen tests/cases/scenes/$*.json build/cases/$* --size short"

# full-size scenes, scores and the run record
MODEL_VARIANTS := no_opening vertical_opening mode_wrap unsure_invalid last_step_invalid \
	causal_window blend_gain_63 no_spatial_reference no_phase_gate no_step_check \
	no_stale_weight no_stepped_output
MODEL_EDGE_VARIANTS := no_complement_check wide_window last_subframe edge_set creeping_static
MODEL_COMMA := ,
MODEL_SPACE := $(subst ,, )
model_list = $(subst $(MODEL_SPACE),$(MODEL_COMMA),$(strip $(1)))

model-run:
	$(MODEL_ENV) $(MODEL_PYTHON) -m itof.run --jobs 6 --out build/model/full --record runs/model \
		--variants $(call model_list,$(MODEL_VARIANTS)) \
		--edge-variants $(call model_list,$(MODEL_EDGE_VARIANTS))

model-test:
	$(MODEL_PYTHON) -m pytest -q tests/test_model.py
