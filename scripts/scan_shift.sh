#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of every chain on a netlist
# ============================================================================

set -uo pipefail

# Status 2 marks a run that gave no result, apart from 1 for a failed chain
cannot_run() {
  echo "scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL (could not run)"
  exit 2
}

failed() {
  echo "scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

if [[ $# -ne 2 ]]; then
  cannot_run "usage: scripts/scan_shift.sh NETLIST|DATABASE CHAINS"
fi

root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath -e "$1" 2>/dev/null) || cannot_run "netlist $1 not found"
chains=$(realpath -e "$2" 2>/dev/null) || cannot_run "chains file $2 not found"
out=$(realpath -m "${SCAN_DIR:-$root/build/scan}")
time_limit=${SCAN_TIME_LIMIT:-1800}
seed=${SCAN_SEED:-1}
threads=4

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

mkdir -p "$out" || cannot_run "cannot create $out"
rm -rf "$out/obj" "$out/sim.log" "$out/static.txt" "$out/tdec_scan_probes.svh" "$out/arguments.txt"
echo "scan_shift: $design with $chains"

# ============================================================================
# Netlist
# ============================================================================

# A routed database is written out as the final netlist first
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || cannot_run "openroad is not installed"
  netlist=$out/tdec.v
  rm -f "$netlist"
  echo "read_db $design
write_verilog $netlist" > "$out/write_netlist.tcl"
  timeout "$time_limit" openroad -exit -no_init -threads $threads "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  [[ $? -eq 0 && -s $netlist ]] || cannot_run "openroad did not write the netlist, see $out/write_netlist.log"
else
  netlist=$design
fi

python3 "$root/scripts/scan_shift.py" prepare "$netlist" "$chains" "$out"
case $? in
  0) ;;
  3) failed "the chains file cannot be simulated on this netlist" ;;
  *) cannot_run "cannot read $netlist or $chains" ;;
esac

# ============================================================================
# Cell models from Liberty
# ============================================================================

# The kit's Verilog cells route every input through the delayed nets of their
# timing checks, which Verilator leaves undriven, so the functions are taken
# from the typical Liberty instead. The clock gate has a hand-written model.
start=$SECONDS
yosys -q -l "$out/cells.log" \
      -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $out/cells.v" \
  || cannot_run "yosys could not write the cell models, see $out/cells.log"

# ============================================================================
# Gate-level bench build
# ============================================================================

# Flops start from random values, which a two-state simulator uses in place
# of unknowns, so the first shift cycles read an arbitrary chain state.
timeout "$time_limit" \
  verilator --binary --timing --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
            --x-assign unique --x-initial unique \
            -DFUNCTIONAL --verilate-jobs $threads --build-jobs $threads --output-split 20000 \
            --Mdir "$out/obj" --top-module tdec_scan_tb -o sim -I"$out" \
            "$out/cells.v" "$root/tests/power/sg13g2_slgcp_1.sv" \
            "${sram_models[@]}" "$netlist" "$root/tests/scan/tdec_scan_tb.sv" \
            > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && cannot_run "the bench build timed out after $time_limit s, see $out/build.log"
[[ $status -eq 0 ]] || cannot_run "the gate-level bench did not build (status $status), see $out/build.log"
echo "scan_shift: bench built in $((SECONDS - start)) s"

# ============================================================================
# Shift run
# ============================================================================

start=$SECONDS
mapfile -t arguments < "$out/arguments.txt"
timeout "$time_limit" "$out/obj/sim" +verilator+rand+reset+2 +verilator+seed+$seed "${arguments[@]}" \
  > "$out/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && cannot_run "the shift run timed out after $time_limit s, see $out/sim.log"
grep -E "^(POSITION|CYCLES) " "$out/sim.log"
echo "scan_shift: shift run in $((SECONDS - start)) s, seed $seed"
grep -qE "^(PASS|FAIL) tdec_scan_tb" "$out/sim.log" \
  || cannot_run "the shift run ended without a result (status $status), see $out/sim.log"

# ============================================================================
# Verdict
# ============================================================================

python3 "$root/scripts/scan_shift.py" report "$out" "$out/sim.log"
report=$?
[[ $report -eq 0 || $report -eq 3 ]] || cannot_run "cannot read the results in $out/sim.log"
[[ $status -eq 0 || $report -eq 3 ]] || cannot_run "the shift run exited with status $status, see $out/sim.log"
if [[ $report -eq 0 ]] && grep -q "^PASS tdec_scan_tb" "$out/sim.log"; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
