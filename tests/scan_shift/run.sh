#!/usr/bin/env bash
# Scan shift test

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/scan_shift/run.sh [asap7|ihp [DATABASE]]"
case $# in
  0) kits=(asap7 ihp) ;;
  1|2) kits=("$1") ;;
  *) echo "$usage"; exit 2 ;;
esac
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
passed=0
failed=0

# Count the verdicts of one step. A step that stops early fails once more.
tally() {
  local log=$1 done_line=$2
  grep -E '^(PASS|FAIL|note:) ' "$log" | sed 's/^/    /'
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if ! grep -q "$done_line" "$log"; then
    echo "    FAIL step did not finish, see $log"
    failed=$((failed + 1))
  fi
}

fail_step() {
  echo "    FAIL $1, see $2"
  failed=$((failed + 1))
}

for kit in "${kits[@]}"; do
  case $kit in
    asap7)
      platform=asap7
      liberty=$(ls $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_*.lib*)
      scan_in_pin=SI
      lockup_cells='DLLx*'
      time_unit_ns=0.001
      ;;
    ihp)
      platform=ihp-sg13g2
      liberty=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      scan_in_pin=SCD
      lockup_cells='sg13g2_dllrq_*'
      time_unit_ns=1
      ;;
    *) echo "$usage"; exit 2 ;;
  esac
  database=${2:-build/vtx_tagger_$kit/results/$platform/vtx_tagger/base/3_place.odb}
  out=build/verif/scan_shift/${kit}_$(basename "$database" .odb)
  rm -rf $out
  mkdir -p $out
  echo "== $kit: $database"

  # Take the shift period of both clocks from the shift constraints, which
  # are in the kit's time unit
  period=$(awk -v unit=$time_unit_ns '/^set core_period/ {print $3 * unit}' constraints/shift/vtx_tagger_$kit.sdc)
  apb_period=$(awk -v unit=$time_unit_ns '/^set apb_period/ {print $3 * unit}' constraints/shift/vtx_tagger_$kit.sdc)
  if [ -z "$period" ] || [ "$period" != "$apb_period" ]; then
    fail_step "no common shift period for clk and pclk" constraints/shift/vtx_tagger_$kit.sdc
    continue
  fi
  if [ ! -f "$database" ]; then
    echo "    FAIL no database at $database"
    failed=$((failed + 1))
    continue
  fi

  # Write the netlist and trace its chains
  start=$SECONDS
  echo "-- tracing the chains"
  DATABASE=$database LIBERTY="$liberty" OUT_DIR=$out SCAN_IN_PIN=$scan_in_pin \
    LOCKUP_CELLS="$lockup_cells" LOCKUP_PINS="D Q" \
    timeout 900 openroad -no_init -no_splash -exit -threads 1 tests/scan_shift/trace_chains.tcl > $out/trace.log 2>&1
  tally $out/trace.log "scan flops"
  echo "    trace took $((SECONDS - start)) s"
  if [ ! -s $out/chains.txt ] || [ ! -s $out/netlist.v ]; then
    continue
  fi

  # Build the cell models from the kit's Liberty
  start=$SECONDS
  echo "-- building the simulation"
  if ! yosys -q -l $out/cells.log -p "$(for file in $liberty; do printf 'read_liberty -ignore_miss_func %s; ' $file; done) write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
    fail_step "Yosys could not read the Liberty" $out/cells.log
    continue
  fi
  # Compile without optimization, which takes a quarter of the time and
  # still shifts in a second
  if ! timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module vtx_scan_shift_tb --Mdir $out/obj \
      tests/scan_shift/scan_shift_tb.sv $out/netlist.v $out/cells.v tests/scan_shift/clock_gates.v > $out/build.log 2>&1; then
    fail_step "Verilator could not build the simulation" $out/build.log
    continue
  fi
  echo "    build took $((SECONDS - start)) s"

  # Shift with pclk in phase with clk, a quarter period after it and a
  # quarter period before it. A missing lockup latch loses a bit in one of
  # the last two.
  for quarters in 0 1 3; do
    start=$SECONDS
    delay=$(awk -v period=$period -v quarters=$quarters 'BEGIN {print period * quarters / 4}')
    echo "-- shifting at $period ns, pclk $delay ns after clk"
    timeout 600 $out/obj/Vvtx_scan_shift_tb +period=$period +pclk_delay=$delay +chains=$out/chains.txt > $out/shift_$quarters.log 2>&1
    tally $out/shift_$quarters.log "scan shift done"
    echo "    shift took $((SECONDS - start)) s"
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
