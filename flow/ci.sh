#!/bin/bash
# The checks of every landing
set -uo pipefail
mkdir -p build/ci
status=0

step() {
  local name=$1; shift
  echo "== $name"
  if "$@"; then echo "== $name: pass"; else echo "== $name: FAIL"; status=1; fi
}

step lint make lint
step pins make pins
step cases make model-cases

# Synthesis and packing of the whole design beside the tests. Place and route of the full
# part takes about 35 minutes of one core, so it runs under make pnr, outside CI.
( make synth ROWS=240 && make pack ) > build/ci/implement.log 2>&1 &
implement=$!

# The planted faults run beside the tests, because one of them needs a top-level run.
python3 flow/mutants.py --check --jobs 3 --timeout 2400 > build/ci/mutants.log 2>&1 &
mutants=$!

# The protocol models run under make model and the longest top-level runs under make
# top-long, both outside CI. The top-level runs are handed out first and one test at a
# time, so that they start side by side on separate workers.
step tests python3 -m pytest -q -n 10 --maxschedchunk=1 -p no:cacheprovider -m 'not long' --ignore=tests/test_protocol.py tests

if wait $mutants; then
  echo "== mutants: pass"
else
  echo "== mutants: FAIL"; status=1
fi
tail -n 12 build/ci/mutants.log

if wait $implement; then
  echo "== implement: pass"
else
  echo "== implement: FAIL"; status=1
fi
grep -E '^(synthesis|pack):' build/ci/implement.log || true
tail -n 5 build/ci/implement.log

exit $status
