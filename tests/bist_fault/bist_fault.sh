#!/usr/bin/env bash
# ============================================================================
# bist_fault.sh
# Stuck macro read bit against bist_fail, RTL or netlist
# ============================================================================

set -uo pipefail

# Status 2 marks a run that gave no result, apart from 1 for a failed test
cannot_run() {
  echo "bist_fault: $*" >&2
  echo "BIST FAULT FAIL (could not run)"
  exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${BIST_FAULT_TIME_LIMIT:-1800}
seed=${BIST_FAULT_SEED:-1}
threads=2

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || cannot_run "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} && -d $PDK_ROOT/ihp-sg13g2 ]] || cannot_run "PDK_ROOT does not hold ihp-sg13g2"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
typical_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=(
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$typical_lib" "${sram_models[@]}"; do
  [[ -r $file ]] || cannot_run "kit file $file not found"
done

# Bench and RTL file lists
mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))") \
  || cannot_run "cannot read design.json"
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['bench']['files']))")
[[ ${#rtl_files[@]} -gt 0 && ${#bench_files[@]} -gt 0 ]] || cannot_run "design.json lists no RTL or bench files"

# The bind file joins the bench ahead of its top
bench=()
for file in "${bench_files[@]}"; do
  [[ $file == tb/tdec_tb.sv ]] && bench+=("$root/tb/tdec_tb_macro_fault.sv")
  bench+=("$root/$file")
done
[[ " ${bench[*]} " == *tdec_tb_macro_fault.sv* ]] || cannot_run "design.json does not list tb/tdec_tb.sv"

# ============================================================================
# Design under test
# ============================================================================

if [[ $# -eq 0 ]]; then
  name=rtl
  design=("$root/tests/power/sg13g2_slgcp_1.sv")
  # BIST_FAULT_RTL names a copy of rtl/ to run instead, such as a patched one
  rtl_root=$(realpath -e "${BIST_FAULT_RTL:-$root/rtl}" 2>/dev/null) || cannot_run "RTL folder not found"
  for file in "${rtl_files[@]}"; do
    design+=("$rtl_root/${file#rtl/}")
  done
elif [[ $# -eq 1 ]]; then
  netlist=$(realpath -e "$1" 2>/dev/null) || cannot_run "netlist $1 not found"
  name=$(basename "$netlist" .v)
else
  cannot_run "usage: tests/bist_fault/bist_fault.sh [NETLIST]"
fi
out=$(realpath -m "${BIST_FAULT_DIR:-$root/build/bist_fault/$name}")
mkdir -p "$out" || cannot_run "cannot create $out"
rm -rf "$out/obj" "$out/sim.log" "$out/cells.v"
echo "bist_fault: ${netlist:-RTL in $rtl_root}"

# Cell functions come from the typical Liberty, as in the scan shift run,
# because the kit's Verilog cells leave their delayed nets undriven here.
if [[ $name != rtl ]]; then
  yosys -q -l "$out/cells.log" \
        -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $out/cells.v" \
    || cannot_run "yosys could not write the cell models, see $out/cells.log"
  design=("$out/cells.v" "$root/tests/power/sg13g2_slgcp_1.sv" "$netlist")
fi

# ============================================================================
# Build and run
# ============================================================================

start=$SECONDS
timeout "$time_limit" \
  verilator --binary --timing --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --x-assign unique --x-initial unique \
            -DFUNCTIONAL --verilate-jobs $threads --build-jobs $threads --output-split 20000 \
            --Mdir "$out/obj" --top-module tdec_tb -o sim -I"${rtl_root:-$root/rtl}" -I"$root/tb" \
            "${sram_models[@]}" "${design[@]}" "${bench[@]}" \
            > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && cannot_run "the bench build timed out after $time_limit s, see $out/build.log"
[[ $status -eq 0 ]] || cannot_run "the bench did not build (status $status), see $out/build.log"
echo "bist_fault: bench built in $((SECONDS - start)) s"

# Flops and memories start from all ones, and from random values in a second run
verdict=0
for start_state in ones random; do
  case $start_state in
    ones)   reset_value=2 ;;
    random) reset_value=1 ;;
  esac
  log=$out/sim.$start_state.log
  start=$SECONDS
  (cd "$root" && timeout "$time_limit" "$out/obj/sim" +verilator+rand+reset+$reset_value +verilator+seed+$seed \
     +test=bist_fault +period_ns=10) > "$log" 2>&1
  status=$?
  [[ $status -eq 124 ]] && cannot_run "the $start_state run timed out after $time_limit s, see $log"
  grep -E "BIST (failed|passed) with|BIST done after" "$log" | sed "s/^/  /"
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bist_fault: $start_state start passed in $((SECONDS - start)) s"
  elif grep -qE "^BENCH (PASS|FAIL)" "$log"; then
    echo "bist_fault: $start_state start failed, see $log"
    verdict=1
  else
    cannot_run "the $start_state run ended without a verdict (status $status), see $log"
  fi
done

if [[ $verdict -eq 0 ]]; then
  echo "BIST FAULT PASS"
  exit 0
fi
echo "BIST FAULT FAIL"
exit 1
