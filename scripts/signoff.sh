#!/bin/bash
# Sign-off of both levels and the project's own checks of the final layouts
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/signoff.sh [--own] [asap7] [ihp] [asap7_eco1] [ihp_eco1]"
whole=1
kits=()
ecos=()
for arg in "$@"; do
  case $arg in
    --own) whole=0 ;;
    asap7|ihp) kits+=("$arg") ;;
    asap7_eco1|ihp_eco1) ecos+=("${arg%_eco1}") ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
[ ${#kits[@]} -gt 0 ] || [ ${#ecos[@]} -gt 0 ] || { kits=(asap7 ihp); ecos=(asap7 ihp); }
out=build/signoff_runs
mkdir -p $out
passed=0
failed=0

# Results folder of a kit's final layout, and the view settings of its ECO
platform_of() {
  [ $1 = asap7 ] && echo asap7 || echo ihp-sg13g2
}
eco_results() {
  echo build/vtx_tagger_$1/results/$(platform_of $1)/vtx_tagger/eco1
}
eco_views() {
  echo VIEWS_SOURCE_$1=$PWD/$(eco_results $1) VIEWS_HOME=$PWD/build/eco1
}

# Count a step's verdict lines; a step without its closing line fails
tally() {
  local log=$1 closing=$2 expect=$3
  grep -E '^(pass|FAIL|note:) ' "$log" | sed 's/^/    /'
  if grep -q "^$closing: $expect\$" "$log"; then
    passed=$((passed + 1))
    echo "    ok: $closing gave $expect as expected"
  else
    failed=$((failed + 1))
    echo "    FAIL: $closing did not give $expect, see $log"
  fi
}

# Write the power feed points of each final layout, then run the sign-off
# command on each level, side by side
if [ $whole = 1 ]; then
  for kit in "${kits[@]}"; do
    echo "signoff: power feed points of $kit"
    if ! make -s power-sources-$kit > $out/power_sources_$kit.log 2>&1 || ! grep -q "FLW-0952" $out/power_sources_$kit.log; then
      echo "    FAIL: no power feed points, see $out/power_sources_$kit.log"
      failed=$((failed + 1))
    fi
  done

  # Build the hand-off views before the sign-off command, which compares the
  # committed ones with them
  declare -A views_job
  for kit in "${kits[@]}"; do
    echo "signoff: hand-off views of $kit"
    make -s views-$kit > $out/views_$kit.log 2>&1 &
    views_job[$kit]=$!
  done
  for kit in "${ecos[@]}"; do
    echo "signoff: hand-off views of ${kit}_eco1"
    make -s views-$kit $(eco_views $kit) > $out/views_${kit}_eco1.log 2>&1 &
    views_job[${kit}_eco1]=$!
  done
  for level in "${!views_job[@]}"; do
    if ! wait ${views_job[$level]}; then
      echo "    FAIL: views of $level not built, see $out/views_$level.log"
      failed=$((failed + 1))
    fi
  done

  # Two levels at a time, each with four threads
  levels=()
  for kit in "${kits[@]}"; do levels+=(vtx_tagger_$kit); done
  for kit in "${ecos[@]}"; do levels+=(vtx_tagger_${kit}_eco1); done
  for index in "${!levels[@]}"; do
    level=${levels[$index]}
    echo "signoff: whole run of $level"
    signoff run signoff/$level.toml -j 4 --out $out/$level > $out/$level.log 2>&1 &
    [ $((index % 2)) -eq 1 ] && wait
  done
  wait
  for level in "${levels[@]}"; do
    tail -n 1 $out/$level.log
    tail -n 1 $out/$level.log | grep -q "SIGNOFF PASS" && passed=$((passed + 1)) || failed=$((failed + 1))
  done
fi

for kit in "${kits[@]}"; do
  results=build/vtx_tagger_$kit/results/$(platform_of $kit)/vtx_tagger/base
  logs=$out/own_$kit
  mkdir -p $logs

  # Utilization and SLVT share, then the same on a floorplan and on an all-SLVT
  # copy, each of which must fail
  echo "signoff: $kit final area"
  make -s final-area-$kit > $logs/area.log 2>&1
  tally $logs/area.log final_area pass
  echo "signoff: $kit final area on the floorplan database (must fail)"
  make -s final-area-$kit CHECK_DATABASE=$PWD/$results/2_floorplan.odb > $logs/area_bad.log 2>&1
  tally $logs/area_bad.log final_area FAIL
  if [ $kit = asap7 ]; then
    echo "signoff: $kit SLVT share with every cell swapped to SLVT (must fail)"
    make -s final-area-$kit BAD_INPUT=slvt > $logs/slvt_bad.log 2>&1
    tally $logs/slvt_bad.log final_area FAIL
  fi

  # Skew and insertion delay at each corner, with the final parasitics, then
  # with one register's clock delayed, which must fail
  for corner in slow fast; do
    echo "signoff: $kit clock tree at the $corner corner"
    make -s clock-check-$kit CHECK_CORNER=$corner SPEF_FILE=$PWD/$results/6_final.$corner.spef > $logs/clock_$corner.log 2>&1
    tally $logs/clock_$corner.log clock_tree pass
  done
  echo "signoff: $kit clock tree with one register's clock delayed (must fail)"
  make -s clock-check-$kit CHECK_CORNER=slow SPEF_FILE=$PWD/$results/6_final.slow.spef BAD_INPUT=skew > $logs/clock_bad.log 2>&1
  tally $logs/clock_bad.log clock_tree FAIL

  # Port budgets and insertion delay of the views at each corner
  echo "signoff: $kit view check"
  make -s view-check-$kit > $logs/view_check.log 2>&1
  tally $logs/view_check.log "view_check $kit" pass
  echo "signoff: $kit view check with the fast view read at the slow corner (must fail)"
  make -s view-check-$kit-slow BAD_INPUT=corner > $logs/view_check_bad.log 2>&1
  tally $logs/view_check_bad.log view_check FAIL

  # Sustained run with random backpressure on the final netlist
  echo "signoff: $kit backpressure run on the final netlist"
  if tests/backpressure/run.sh --out build/verif/backpressure/$kit $kit $results/6_final.v > $logs/backpressure.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/backpressure.log | sed 's/^/    /'

  # Shift through every chain of the final database
  echo "signoff: $kit scan shift on the final database"
  if tests/scan_shift/run.sh $kit $results/6_final.odb > $logs/scan_shift.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/scan_shift.log | sed 's/^/    /'

  # Four states through reset on the final netlist
  echo "signoff: $kit four-state reset simulation on the final netlist"
  if tests/reset_x/run.sh --netlist $kit=$results/6_final.v $kit > $logs/reset_x.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/reset_x.log | sed 's/^/    /'
done

# The same own checks on each ECO layout, without the runs on bad inputs,
# which the released layouts already show failing
for kit in "${ecos[@]}"; do
  results=$(eco_results $kit)
  logs=$out/own_${kit}_eco1
  mkdir -p $logs
  echo "signoff: ${kit}_eco1 final area"
  make -s final-area-$kit CHECK_DATABASE=$PWD/$results/6_final.odb > $logs/area.log 2>&1
  tally $logs/area.log final_area pass
  for corner in slow fast; do
    echo "signoff: ${kit}_eco1 clock tree at the $corner corner"
    make -s clock-check-$kit CHECK_CORNER=$corner CHECK_DATABASE=$PWD/$results/6_final.odb \
      SPEF_FILE=$PWD/$results/6_final.$corner.spef > $logs/clock_$corner.log 2>&1
    tally $logs/clock_$corner.log clock_tree pass
  done
  echo "signoff: ${kit}_eco1 view check"
  make -s view-check-$kit $(eco_views $kit) > $logs/view_check.log 2>&1
  tally $logs/view_check.log "view_check $kit" pass
  echo "signoff: ${kit}_eco1 backpressure run on the final netlist"
  if tests/backpressure/run.sh --out build/verif/backpressure/${kit}_eco1 --design designs/vtx_tagger_${kit}_eco1.json \
      $kit $results/6_final.v > $logs/backpressure.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/backpressure.log | sed 's/^/    /'
  echo "signoff: ${kit}_eco1 scan shift on the final database"
  if tests/scan_shift/run.sh $kit $results/6_final.odb > $logs/scan_shift.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/scan_shift.log | sed 's/^/    /'
  echo "signoff: ${kit}_eco1 four-state reset simulation on the final netlist"
  if tests/reset_x/run.sh --rtl build/eco1/src/rtl --netlist $kit=$results/6_final.v $kit > $logs/reset_x.log 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  tail -n 1 $logs/reset_x.log | sed 's/^/    /'
done

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
