#!/usr/bin/env bash
# Sustained backpressure run on a netlist

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/backpressure/run.sh [--out DIR] [--seeds 'N ...'] [--design FILE] asap7|ihp NETLIST"
out=
design=
seeds="1 2 3 4 5 6 7 8 9 10"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=${2%/}; shift ;;
    --seeds) seeds=$2; shift ;;
    --design) design=$2; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
  shift
done
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
kit=$1
netlist=$2
design=${design:-designs/vtx_tagger_$kit.json}
[[ $netlist == /* ]] || netlist=$OLDPWD/$netlist
[[ -z $out || $out == /* ]] || out=$OLDPWD/$out
flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
latency_limit=12
passed=0
failed=0

case $kit in
  asap7) liberty=$(ls $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_*.lib* 2>/dev/null) ;;
  ihp) liberty=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib ;;
  *) echo "$usage"; exit 2 ;;
esac
out=${out:-build/verif/backpressure/$kit}

finish() {
  if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
    echo "PASS backpressure $kit: $passed of $passed runs passed"
    exit 0
  fi
  echo "FAIL backpressure $kit: $passed passed, $failed failed"
  exit 1
}

fail_step() {
  echo "    FAIL $1, see $2"
  failed=$((failed + 1))
  finish
}

# Check the tools and inputs
for tool in yosys verilator python3 sha256sum; do
  command -v $tool > /dev/null || { echo "    FAIL $tool is not installed"; failed=$((failed + 1)); finish; }
done
if [ ! -f "$netlist" ]; then
  echo "    FAIL no netlist at $netlist"
  failed=$((failed + 1))
  finish
fi
[ -n "$liberty" ] || { echo "    FAIL no Liberty of $kit under $flow_home"; failed=$((failed + 1)); finish; }
for file in $liberty tests/scan_shift/clock_gates.v $design; do
  [ -f "$file" ] || { echo "    FAIL no file $file"; failed=$((failed + 1)); finish; }
done
rm -rf $out
mkdir -p $out

# Read the core period, the kit's define and the bench files
read -r period define bench_top timescale bench_files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["clocks"][0]["period_ns"], " ".join("%s=%s" % item for item in design["defines"].items()),
      bench["top"], bench["timescale"], " ".join(bench["files"]))' $design)
checksum=$(sha256sum "$netlist" | cut -d' ' -f1)
echo "== $kit: $netlist, bench of $design"
echo "    sha256 $checksum"
echo "    checkout $(git rev-parse --short HEAD 2>/dev/null)$(git diff --quiet HEAD -- tb tests/backpressure 2>/dev/null || echo ', testbench edited')"

# Build the cell models from the kit's Liberty
start=$SECONDS
echo "-- building the cell models and the simulation"
if ! yosys -q -l $out/cells.log -p "$(for file in $liberty; do printf 'read_liberty -ignore_miss_func %s; ' $file; done) write_verilog -noattr $out/cells.v" > /dev/null 2>&1; then
  fail_step "Yosys could not read the Liberty" $out/cells.log
fi

# Start every flop and latch from a random value, as the bench's reset must
# clear them. The bench holds scan_en and scan_in at 0.
if ! timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --timescale $timescale --x-initial unique --x-assign unique -D$define \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module $bench_top --Mdir $out/obj \
    $bench_files tests/backpressure/vtx_backpressure_monitor.sv "$netlist" $out/cells.v \
    tests/scan_shift/clock_gates.v > $out/build.log 2>&1; then
  fail_step "Verilator could not build the simulation" $out/build.log
fi
echo "    build took $((SECONDS - start)) s"

# Read one figure of a monitor line, empty when the line is missing
field() {
  awk -v name="$2" -v index_=$3 '$1 == "BACKPRESSURE" && $2 == name {print $(index_ + 2)}' "$1"
}

# Tell whether every named figure is a whole number
known() {
  for value in "$@"; do [[ ${!value} =~ ^-?[0-9]+$ ]] || return 1; done
}

# Divide two named figures, or print ? when either is missing
ratio() {
  known $1 $2 && [ ${!2} -gt 0 ] && awk -v a=${!1} -v b=${!2} -v scale=$3 -v format=$4 'BEGIN {printf format, scale * a / b}' || echo "?"
}

for seed in $seeds; do
  start=$SECONDS
  log=$out/workload_seed$seed.log
  echo "-- workload, seed $seed"
  timeout 600 $out/obj/V$bench_top +test=workload +seed=$seed +period_ns=$period \
    +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1
  status=$?
  problems=()
  [ $status -eq 0 ] || problems+=("simulation ended with status $status")
  grep -q '^BENCH PASS$' $log && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' $log ||
    problems+=("the testbench did not pass")

  # Read the monitor's figures
  high_percent=$(field $log pattern 1); longest_run=$(field $log pattern 2); bench_seed=$(field $log pattern 3)
  low_cycles=$(field $log pattern 4); loaded_cycles=$(field $log pattern 5)
  beats=$(field $log records 1); sent=$(field $log records 2); checked=$(field $log records 3)
  beats_waiting=$(field $log records 4); waiting=$(field $log records 5)
  lost=$(field $log errors 1); duplicated=$(field $log errors 2); altered=$(field $log errors 3)
  beats_lost=$(field $log errors 4); beats_duplicated=$(field $log errors 5); beats_altered=$(field $log errors 6)
  steady_records=$(field $log steady 1); steady_cycles=$(field $log steady 2); steady_latency=$(field $log steady 3)
  loaded_records=$(field $log loaded 1); loaded_span=$(field $log loaded 2); loaded_latency=$(field $log loaded 3)
  bench_rate=$(awk '$1 == "FIGURE" && $2 == "showers_per_cycle" {print $3}' $log)
  bench_latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" {print $3}' $log)
  bench_beats=$(sed -n 's/^test workload: \([0-9]*\) output beats checked.*/\1/p' $log)
  missing=()
  for value in high_percent longest_run bench_seed low_cycles loaded_cycles beats sent checked beats_waiting waiting \
      lost duplicated altered beats_lost beats_duplicated beats_altered steady_records steady_cycles steady_latency \
      loaded_records loaded_span loaded_latency bench_rate bench_latency bench_beats; do
    [[ ${!value} =~ ^-?[0-9.]+$ ]] || { missing+=($value); eval $value=?; }
  done
  [ ${#missing[@]} -eq 0 ] || problems+=("no figure ${missing[*]} in the log")

  # Judge the figures that are there
  if known sent checked; then
    [ $sent -gt 0 ] && [ $checked -eq $sent ] || problems+=("$checked of $sent records checked")
  fi
  if known lost duplicated altered beats_lost beats_duplicated beats_altered beats_waiting; then
    [ $((lost + duplicated + altered + beats_lost + beats_duplicated + beats_altered + beats_waiting)) -eq 0 ] ||
      problems+=("records lost, duplicated, altered or left waiting")
  fi
  if known high_percent low_cycles loaded_records && [ $high_percent -ge 0 ]; then
    low_percent=$((100 - high_percent))
    [ $low_cycles -gt 0 ] && [ $loaded_records -gt 0 ] || problems+=("no record went through under backpressure")
  else
    low_percent=?
    problems+=("backpressure was never applied")
  fi
  if known steady_records steady_latency && [ $steady_records -gt 0 ]; then
    [ $steady_latency -le $latency_limit ] || problems+=("latency $steady_latency cycles against the limit of $latency_limit")
  else
    problems+=("no record went through without backpressure")
  fi
  steady_rate=$(ratio steady_records steady_cycles 1 %.3f)
  loaded_rate=$(ratio loaded_records loaded_span 1 %.3f)
  low_share=$(ratio low_cycles loaded_cycles 100 %.1f)

  echo "    pattern        m_tag_ready low at $low_percent% of draws, each level held 1 to $longest_run cycles, bench seed $bench_seed"
  echo "    ready low      $low_cycles of $loaded_cycles cycles ($low_share%) while backpressure was applied"
  echo "    records        $sent sent in $beats beats, $checked checked ($bench_beats beats checked by the testbench)"
  echo "    errors         $lost lost, $duplicated duplicated, $altered altered (beats: $beats_lost, $beats_duplicated, $beats_altered)"
  echo "    left waiting   $waiting records in $beats_waiting beats when the simulation ended"
  echo "    showers/cycle  $steady_rate without backpressure ($steady_records in $steady_cycles cycles, testbench $bench_rate)"
  echo "                   $loaded_rate with backpressure ($loaded_records in $loaded_span cycles, source gaps included)"
  echo "    latency        $steady_latency cycles without backpressure (testbench $bench_latency, limit $latency_limit), $loaded_latency with"
  grep -m 5 -E '^(BACKPRESSURE error[ :]|ERROR )' $log | cut -c 1-160 | sed 's/^/    /'
  if [ ${#problems[@]} -eq 0 ]; then
    echo "    PASS seed $seed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    for problem in "${problems[@]}"; do
      echo "    FAIL seed $seed: $problem, see $log"
    done
    failed=$((failed + 1))
  fi
done

finish
