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

# Synthesis and packing of the whole design beside the tests. Place and route of the full
# part takes about 35 minutes of one core, so it runs under make pnr, outside CI.
( make synth ROWS=240 && make pack ) > build/ci/implement.log 2>&1 &
implement=$!

# The planted faults start first, because one of them builds and runs its own top-level
# testbench, which is as long as the longest top-level test.
python3 flow/mutants.py --check --jobs 3 --timeout 2400 > build/ci/mutants.log 2>&1 &
mutants=$!

step cases make model-cases

# The top-level runs take most of the time, so each gets a worker of its own. With fewer
# tests than twice its workers, pytest-xdist hands out exactly one test a worker, where a
# larger count would queue two top-level runs on one worker. The other tests share the
# remaining cores, and the protocol models run under make model, outside CI, as do the
# longest top-level runs under make top-long.
top_tests() {
  local count
  count=$(python3 -m pytest --collect-only -q -p no:cacheprovider -m 'not long' tests/test_top*.py \
          | grep -c '::') || return 1
  python3 -m pytest -q -n "$count" -p no:cacheprovider -m 'not long' tests/test_top*.py
}

other_tests() {
  python3 -m pytest -q -n 5 -p no:cacheprovider -m 'not long' --ignore=tests/test_protocol.py \
    --ignore-glob='tests/test_top*.py' tests
}

top_tests > build/ci/top_tests.log 2>&1 &
top=$!
step lint make lint
step pins make pins
step tests other_tests

if wait $top; then
  echo "== top-level tests: pass"
else
  echo "== top-level tests: FAIL"; status=1
fi
tail -n 12 build/ci/top_tests.log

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
