#!/usr/bin/env bash
# ============================================================================
# cause_final.sh
# Error-beat cause runs of the patched bench on a netlist
# ============================================================================

set -uo pipefail

# Status 2 marks a run that gave no result, apart from 1 for a failed test
cannot_run() {
  echo "cause_final: $*" >&2
  echo "CAUSE FINAL FAIL (could not run)"
  exit 2
}

[[ $# -eq 2 ]] || cannot_run "usage: eco/cause_final.sh COPY NETLIST"
copy=$(realpath -e "$1" 2>/dev/null) || cannot_run "patched copy $1 not found"
netlist=$(realpath -e "$2" 2>/dev/null) || cannot_run "netlist $2 not found"
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${CAUSE_FINAL_DIR:-$root/build/eco/cause_final}")
time_limit=${CAUSE_FINAL_TIME_LIMIT:-1800}
threads=2

# Runs of the bench that hold error beats of every cause
runs=(
  "+test=framing +seed=3"
  "+test=resets"
  "+test=reset_sweep"
)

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

mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$copy/design.json'))['bench']['files']))") \
  || cannot_run "cannot read $copy/design.json"
[[ ${#bench_files[@]} -gt 0 ]] || cannot_run "$copy/design.json lists no bench files"
mapfile -t plusargs < <(python3 -c "import json; print('\n'.join(json.load(open('$copy/design.json'))['bench']['plusargs']))")
for run in "${runs[@]}"; do
  printf '%s\n' "${plusargs[@]}" | grep -qxF -- "$run" || cannot_run "the patched bench has no run '$run'"
done

mkdir -p "$out" || cannot_run "cannot create $out"
rm -rf "$out/obj" "$out"/sim.*.log "$out/cells.v"
echo "cause_final: $netlist"

# ============================================================================
# Build
# ============================================================================

# Cell functions come from the typical Liberty, as in the other netlist runs
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $out/cells.v" \
  || cannot_run "yosys could not write the cell models, see $out/cells.log"

start=$SECONDS
timeout "$time_limit" \
  verilator --binary --timing --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --x-assign unique --x-initial unique \
            -DFUNCTIONAL --verilate-jobs $threads --build-jobs $threads --output-split 20000 \
            --Mdir "$out/obj" --top-module tdec_tb -o sim -I"$copy/tb" \
            "${sram_models[@]}" "$out/cells.v" "$copy/tests/power/sg13g2_slgcp_1.sv" "$netlist" \
            $(printf "$copy/%s " "${bench_files[@]}") \
            > "$out/build.log" 2>&1
status=$?
[[ $status -eq 124 ]] && cannot_run "the bench build timed out after $time_limit s, see $out/build.log"
[[ $status -eq 0 ]] || cannot_run "the bench did not build (status $status), see $out/build.log"
echo "cause_final: bench built in $((SECONDS - start)) s"

# ============================================================================
# Runs
# ============================================================================

# Each run starts from all ones and from random flop and memory values
verdict=0
index=0
for run in "${runs[@]}"; do
  for start_state in ones random; do
    case $start_state in
      ones)   reset_value=2 ;;
      random) reset_value=1 ;;
    esac
    index=$((index + 1))
    log=$out/sim.$index.log
    start=$SECONDS
    # shellcheck disable=SC2086
    (cd "$copy" && timeout "$time_limit" "$out/obj/sim" +verilator+rand+reset+$reset_value +verilator+seed+1 \
       $run +period_ns=10) > "$log" 2>&1
    status=$?
    [[ $status -eq 124 ]] && cannot_run "'$run' from $start_state timed out after $time_limit s, see $log"
    beats=$(grep -c "error beat" "$log")
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
      echo "cause_final: '$run' from $start_state passed in $((SECONDS - start)) s, $beats error-beat lines"
    elif grep -qE "^BENCH (PASS|FAIL)" "$log"; then
      echo "cause_final: '$run' from $start_state failed, see $log"
      verdict=1
    else
      cannot_run "'$run' from $start_state ended without a verdict (status $status), see $log"
    fi
  done
done

if [[ $verdict -eq 0 ]]; then
  echo "CAUSE FINAL PASS"
  exit 0
fi
echo "CAUSE FINAL FAIL"
exit 1
