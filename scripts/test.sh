#!/bin/bash
# Project test: model, bench and mutants, placement and early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

levels="vtx_tagger_asap7 vtx_tagger_ihp"
out=build/test
rm -rf "$out"
mkdir -p "$out"
status=0

# Check that every tool is on the path
for tool in python3 signoff verilator yosys openroad make; do
  if ! command -v "$tool" >/dev/null; then
    echo "test: $tool is missing"
    exit 1
  fi
done

# Run the model's unit tests and compare the case files with their generator
echo "test: model unit tests"
PYTHONPYCACHEPREFIX=$out/pycache python3 -m unittest discover -s model -p 'test_*.py'
python3 model/gen_cases.py --check

# Judge lock, design, bench, coverage and mutants of both levels side by side
echo "test: signoff lock,design,bench,coverage,mutants on both levels"
for level in $levels; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 4 --out $out/$level.function \
    > $out/$level.function.log 2>&1 &
done

# Judge lock, design and bench of the ECO levels on the patched copy
echo "test: patched sources and signoff lock,design,bench on the ECO levels"
if make -s eco1-source > $out/eco1_source.log 2>&1; then
  for level in vtx_tagger_asap7_eco1 vtx_tagger_ihp_eco1; do
    signoff run signoff/$level.toml --only lock,design,bench -j 2 --out $out/$level.function \
      > $out/$level.function.log 2>&1 &
  done
else
  echo "test: the ECO patches do not apply, see $out/eco1_source.log"
  status=1
fi
function_jobs=$(jobs -p)

# Place both kits side by side
echo "test: flow through placement on both kits"
if ! make place-all NUM_CORES=3 > $out/flow.log 2>&1; then
  echo "test: flow failed, last lines of $out/flow.log:"
  tail -30 $out/flow.log
  status=1
fi

for job in $function_jobs; do
  wait "$job" || status=1
done
for level in $levels vtx_tagger_asap7_eco1 vtx_tagger_ihp_eco1; do
  [ -f $out/$level.function.log ] && tail -12 $out/$level.function.log
done

# Hold the placed databases to the constraints and the floorplan targets
if [ $status -eq 0 ]; then
  for kit in asap7 ihp; do
    level=vtx_tagger_$kit
    platform=$([ $kit = asap7 ] && echo asap7 || echo ihp-sg13g2)
    placed=build/$level/results/$platform/vtx_tagger/base/3_place.odb
    echo "test: early sign-off of $level"
    if ! signoff run signoff/$level.toml --early "$placed" --out $out/$level.early > $out/$level.early.log 2>&1; then
      status=1
    fi
    tail -12 $out/$level.early.log
    echo "test: floorplan and scan check of $level"
    if ! make -s check-$kit > $out/$level.check.log 2>&1; then
      status=1
    fi
    grep -E "^(pass|FAIL|CHECK)" $out/$level.check.log || tail -20 $out/$level.check.log
  done
fi

# Simulate the resets in four states on the RTL and the synthesized netlists
if [ $status -eq 0 ]; then
  echo "test: four-state reset simulation"
  tests/reset_x/run.sh > $out/reset_x.log 2>&1 || status=1
  tail -3 $out/reset_x.log
fi

if [ $status -eq 0 ]; then
  echo "test: 1 passed, 0 failed"
else
  echo "test: 0 passed, 1 failed"
fi
exit $status
