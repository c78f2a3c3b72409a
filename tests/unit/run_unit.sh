#!/bin/bash
# ============================================================================
# run_unit.sh
# Builds and runs the unit testbenches
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${UNIT_OUT:-$ROOT/build/unit}
RTL=$ROOT/rtl
UNIT=$ROOT/tests/unit

mkdir -p "$OUT"

python3 "$UNIT/gen_unit_vectors.py" --out "$OUT" || { echo "FAIL vector generation"; exit 1; }

# Zero-delay clock-gate model, shared with the power bench
CLOCK_GATE=$ROOT/tests/power/sg13g2_slgcp_1.sv

# Testbench and its sources
declare -A SOURCES=(
  [tb_bmu]="$RTL/tdec_bmu.sv"
  [tb_acs]="$RTL/tdec_bmu.sv $RTL/tdec_acs.sv"
  [tb_extrinsic]="$RTL/tdec_bmu.sv $RTL/tdec_extrinsic.sv"
  [tb_tail_metrics]="$RTL/tdec_tail_metrics.sv"
  [tb_model_vectors]="$RTL/tdec_bmu.sv $RTL/tdec_acs.sv $RTL/tdec_extrinsic.sv $RTL/tdec_tail_metrics.sv"
  [tb_llr_load]="$RTL/tdec_tail_metrics.sv $RTL/tdec_clock_gate.sv $CLOCK_GATE $RTL/tdec_llr_load.sv"
  [tb_hd_output]="$RTL/tdec_clock_gate.sv $CLOCK_GATE $RTL/tdec_hd_output.sv"
)
BENCHES="tb_bmu tb_acs tb_extrinsic tb_tail_metrics tb_model_vectors tb_llr_load tb_hd_output"

failed=0
for bench in $BENCHES; do
  build=$OUT/obj_$bench
  rm -rf "$build"
  if ! verilator --binary -j "${UNIT_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Mdir "$build" \
       "$RTL/tdec_pkg.sv" "$UNIT/tb_trellis_pkg.sv" ${SOURCES[$bench]} "$UNIT/$bench.sv" > "$OUT/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $OUT/$bench.build.log"
    failed=1
    continue
  fi
  (cd "$ROOT" && timeout 120 "$build/V$bench" +vectors="$OUT") > "$OUT/$bench.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS $bench" "$OUT/$bench.log" || grep -q "^FAIL" "$OUT/$bench.log"; then
    echo "FAIL $bench: exit $status, see $OUT/$bench.log"
    failed=1
  else
    grep "^PASS" "$OUT/$bench.log"
  fi
done

exit $failed
