#!/bin/bash
# ============================================================================
# run_infra.sh
# Builds and runs the memory, BIST, decode and FIFO benches
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${UNIT_OUT:-$ROOT/build/unit}/infra
RTL=$ROOT/rtl
UNIT=$ROOT/tests/unit

command -v verilator > /dev/null || { echo "FAIL run_infra: verilator not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL run_infra: PDK_ROOT is not set"; exit 1; }
mkdir -p "$OUT"

# Kit memory models
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
for model in $MODELS; do
  [ -r "$model" ] || { echo "FAIL run_infra: cannot read $model"; exit 1; }
done

# Zero-delay clock-gate model, shared with the power bench
CLOCK_GATE=$ROOT/tests/power/sg13g2_slgcp_1.sv

# Testbench and its sources
declare -A SOURCES=(
  [tdec_sram_wrappers_tb]="$RTL/tdec_sram_1p_1024x64.sv $RTL/tdec_sram_1p_256x48.sv $RTL/tdec_sram_1p_64x64.sv $RTL/tdec_sram_2p_1024x32.sv $RTL/tdec_clock_gate.sv $CLOCK_GATE $MODELS"
  [tdec_bist_tb]="$RTL/tdec_bist.sv $RTL/tdec_sram_1p_1024x64.sv $RTL/tdec_sram_1p_256x48.sv $RTL/tdec_sram_1p_64x64.sv $RTL/tdec_sram_2p_1024x32.sv $RTL/tdec_clock_gate.sv $CLOCK_GATE $MODELS"
  [tdec_op_decode_tb]="$RTL/tdec_op_decode.sv $RTL/tdec_loop_buffer.sv $RTL/tdec_clock_gate.sv $CLOCK_GATE"
  [tdec_llr_fifo_tb]="$RTL/tdec_reset_sync.sv $RTL/tdec_sync.sv $RTL/tdec_clock_gate.sv $CLOCK_GATE $RTL/tdec_llr_fifo.sv"
  [tdec_state_rf_tb]="$RTL/tdec_clock_gate.sv $CLOCK_GATE $RTL/tdec_state_rf.sv"
)
BENCHES="tdec_sram_wrappers_tb tdec_bist_tb tdec_op_decode_tb tdec_llr_fifo_tb tdec_state_rf_tb"

failed=0
for bench in $BENCHES; do
  build=$OUT/obj_$bench
  rm -rf "$build"
  if ! verilator --binary --timing -j "${UNIT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Mdir "$build" \
       "$RTL/tdec_pkg.sv" ${SOURCES[$bench]} "$UNIT/$bench.sv" > "$OUT/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $OUT/$bench.build.log"
    failed=1
    continue
  fi
  (cd "$ROOT" && timeout 300 "$build/V$bench") > "$OUT/$bench.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS" "$OUT/$bench.log"; then
    echo "FAIL $bench: exit $status, see $OUT/$bench.log"
    failed=1
  else
    echo "PASS $bench"
  fi
done

exit $failed
