# Top-level testbench on full 320 x 240 frames, outside CI

# Every head sends its lines back to back (6.453 us a packet) with a subframe every
# 2.778 ms, so the link is silent for 1.229 ms after each subframe. Eight frames give
# six steady frame periods after the first frame out. Each scene is about 190 ms of
# simulated time and some hours of Verilator, so the scenes run as separate targets
# and a finished scene is not run again (make -j2 top-full runs both at once).
TOP_FULL_SCENES ?= room_target fan
TOP_FULL_FRAMES ?= 8
TOP_FULL_DIR    ?= $(BUILD)/top-full
TOP_FULL_DRAIN  ?= 25000

TOP_FULL_SOURCES := $(RTL) $(SIM_ECP5) $(wildcard sim/models/*.sv) tb/top/tb_top.sv

.PHONY: top-full
.PRECIOUS: $(TOP_FULL_DIR)/cases/%/case.json $(TOP_FULL_DIR)/run/%/status.txt

top-full: $(foreach scene,$(TOP_FULL_SCENES),$(TOP_FULL_DIR)/run/$(scene)/report.txt)
	cat $^

$(TOP_FULL_DIR)/cases/%/case.json: tests/cases/scenes/%.json $(MODEL_SOURCES)
	$(MODEL_ENV) $(MODEL_PYTHON) -m itof.tbgen $< $(@D) --size full --frames $(TOP_FULL_FRAMES) \
	  --spacing back_to_back --subframe-period-us 2777.778

$(TOP_FULL_DIR)/obj_rows240/tb_top: $(TOP_FULL_SOURCES) tb/top/run_top.py
	$(PYTHON) tb/top/run_top.py --rows 240 --build $(TOP_FULL_DIR) --optimize=-O2 --build-only

# The status keeps the model comparison, so a report can be remade without the run.
$(TOP_FULL_DIR)/run/%/status.txt: $(TOP_FULL_DIR)/cases/%/case.json $(TOP_FULL_DIR)/obj_rows240/tb_top
	mkdir -p $(@D)
	rm -f $@.part
	-$(PYTHON) tb/top/run_top.py --rows 240 --build $(TOP_FULL_DIR) --no-build --progress \
	  --drain-us $(TOP_FULL_DRAIN) --status $@.part $(TOP_FULL_DIR)/cases/$*
	test -s $@.part
	mv $@.part $@

$(TOP_FULL_DIR)/run/%/report.txt: $(TOP_FULL_DIR)/run/%/status.txt tb/top/full_report.py
	$(MODEL_ENV) $(PYTHON) tb/top/full_report.py --case $(TOP_FULL_DIR)/cases/$* \
	  --log $(TOP_FULL_DIR)/run/$*/sim.log --status $< --out $(@D)/report.part
	mv $(@D)/report.part $@
