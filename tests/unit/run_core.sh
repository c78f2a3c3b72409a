#!/bin/bash
# ============================================================================
# run_core.sh
# Builds and runs the core testbench on the case files
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${CORE_OUT:-$ROOT/build/decoder/core}
RTL=$ROOT/rtl
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SOURCES="$RTL/tdec_pkg.sv $RTL/tdec_core.sv $RTL/tdec_llr_load.sv $RTL/tdec_tail_metrics.sv $RTL/tdec_hd_output.sv
  $RTL/tdec_decoder.sv $RTL/tdec_window_sequencer.sv $RTL/tdec_qpp.sv $RTL/tdec_qpp_setup.sv $RTL/tdec_read_path.sv
  $RTL/tdec_window_buffer.sv $RTL/tdec_state_rf.sv $RTL/tdec_boundary_control.sv $RTL/tdec_write_back.sv
  $RTL/tdec_bmu.sv $RTL/tdec_acs.sv $RTL/tdec_extrinsic.sv $RTL/tdec_clock_gate.sv $ROOT/tests/power/sg13g2_slgcp_1.sv
  $RTL/tdec_sram_2p_1024x32.sv $RTL/tdec_sram_1p_1024x64.sv $RTL/tdec_sram_1p_64x64.sv $RTL/tdec_sram_1p_256x48.sv
  $SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

mkdir -p "$OUT"
rm -rf "$OUT/obj"

# Kit memory models in their functional view
if ! verilator --binary --timing --assert -j "${UNIT_JOBS:-4}" --build-jobs "${UNIT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     +define+FUNCTIONAL --top-module tdec_core_tb -Mdir "$OUT/obj" \
     $SOURCES "$ROOT/tests/unit/tdec_core_tb.sv" > "$OUT/build.log" 2>&1; then
  echo "FAIL tdec_core_tb: build, see $OUT/build.log"
  exit 1
fi

# Block lists: single blocks, back to back across sizes, output back-pressure, and
# the register-file cases in the order that their start states assume
RUNS=(
  "+blocks=k40_i1"
  "+blocks=k40_i8"
  "+blocks=k512_i4"
  "+blocks=k512_ext0"
  "+blocks=k1008_i8"
  "+blocks=wl_a,wl_b"
  "+blocks=k1008_i8,k40_i1,k512_i4 +stall=40"
  "+blocks=rf_unwritten,rf_permuted,k1008_i2,k40_i1,rf_malformed,rf_tail_shared,rf_carry,rf_order"
)

failed=0
for index in "${!RUNS[@]}"; do
  log=$OUT/run$index.log
  (cd "$ROOT" && timeout 600 "$OUT/obj/Vtdec_core_tb" ${RUNS[$index]}) > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS tdec_core_tb" "$log"; then
    echo "FAIL tdec_core_tb ${RUNS[$index]}: exit $status, see $log"
    failed=1
  else
    grep "^BLOCK" "$log"
  fi
done

exit $failed
