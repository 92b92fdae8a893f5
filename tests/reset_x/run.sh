#!/usr/bin/env bash
# Four-state reset test

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/reset_x/run.sh [--rtl DIR] [--netlist KIT=FILE] [--no-netlist] [asap7] [ihp]"
rtl_dir=rtl
run_netlist=1
declare -A netlists=(
  [asap7]=build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/1_2_yosys.v
  [ihp]=build/vtx_tagger_ihp/results/ihp-sg13g2/vtx_tagger/base/1_2_yosys.v
)
kits=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=${2%/}; shift ;;
    --netlist) netlists[${2%%=*}]=${2#*=}; shift ;;
    --no-netlist) run_netlist=0 ;;
    asap7|ihp) kits+=("$1") ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift
done
[ ${#kits[@]} -gt 0 ] || kits=(asap7 ihp)

flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
asap7_models=$flow_home/platforms/asap7/verilog/stdcell
ihp_cells=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell
out=build/verif/reset_x
mkdir -p $out
passed=0
failed=0

# Count one simulation's verdicts. A run that stops early fails once more.
tally() {
  local log=$1
  local pass fail
  pass=$(grep -c '^PASS ' "$log")
  fail=$(grep -c '^FAIL ' "$log")
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/    /'
  if ! grep -q ': end, ' "$log"; then
    echo "    FAIL simulation did not finish, see $log"
    fail=$((fail + 1))
  fi
  passed=$((passed + pass))
  failed=$((failed + fail))
}

fail_step() {
  echo "    FAIL $1, see $2"
  failed=$((failed + 1))
}

# Simulate one design in Icarus and tally it
simulate() {
  local name=$1 kit=$2
  shift 2
  local log=$out/$name.log
  local start=$SECONDS
  if ! iverilog -g2012 -o $out/$name.vvp -s vtx_reset_x_tb tests/reset_x/reset_x_tb.sv "$@" > $out/$name.compile.log 2>&1; then
    fail_step "Icarus could not compile $name" $out/$name.compile.log
    return
  fi
  timeout 600 vvp -n $out/$name.vvp +clk_period=${clk_period[$kit]} +pclk_period=${pclk_period[$kit]} > "$log" 2>&1
  grep -E ' ns: ' "$log" | sed 's/^/    /'
  tally "$log"
  echo "    $name took $((SECONDS - start)) s"
}

declare -A clk_period pclk_period
for kit in "${kits[@]}"; do
  design=designs/vtx_tagger_$kit.json

  # Read the clock periods and the source list of the kit
  read -r clk_period[$kit] pclk_period[$kit] define < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
print(periods["clk"], periods["pclk"], " ".join(design["defines"]))' $design)
  sources=$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design | sed "s#\brtl/#$rtl_dir/#g")

  if [ $kit = asap7 ]; then
    cell_interfaces=$flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    models=($asap7_models/asap7sc7p5t_*_RVT_*.v)
  else
    cell_interfaces=$ihp_cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    models=($ihp_cells/verilog/sg13g2_stdcell.v $ihp_cells/verilog/sg13g2_udp.v)
  fi

  # Elaborate the RTL into plain Verilog, because Icarus cannot read some of
  # its SystemVerilog. No optimization runs, so every register and operator
  # stays as written.
  echo "== $kit: RTL in $rtl_dir with $define"
  if yosys -q -l $out/rtl_$kit.yosys.log -p "read_liberty -lib $cell_interfaces; read_slang -D$define=1 $sources; hierarchy -top vtx_tagger; write_verilog -noattr $out/rtl_$kit.v" > /dev/null 2>&1; then
    simulate rtl_$kit $kit $out/rtl_$kit.v "${models[@]}"
  else
    fail_step "Yosys could not elaborate the RTL" $out/rtl_$kit.yosys.log
  fi

  [ $run_netlist = 1 ] || continue
  netlist=${netlists[$kit]}
  echo "== $kit: netlist $netlist"
  if [ ! -f "$netlist" ]; then
    echo "    FAIL no netlist at $netlist"
    failed=$((failed + 1))
    continue
  fi

  # Read LVT and SLVT cells as their RVT twins, which have the same function,
  # because ASAP7 ships Verilog models for its RVT cells alone
  if [ $kit = asap7 ]; then
    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > $out/netlist_asap7.v
    netlist=$out/netlist_asap7.v
  fi
  simulate netlist_$kit $kit "$netlist" "${models[@]}"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
