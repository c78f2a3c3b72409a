#!/bin/bash
# ============================================================================
# reset_x_check.sh
# Four-state reset check of the control outputs
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
TARGET=${1:-$ROOT/rtl}
TIME_LIMIT=${RESET_TIME_LIMIT:-900}

fail() {
  echo "FAIL reset_x_check: $1"
  exit 1
}

# ============================================================================
# Tools and kit models
# ============================================================================

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS="RM_IHPSG13_2P_1024x32_c2_bm_bist
        RM_IHPSG13_1P_1024x64_c2_bm_bist
        RM_IHPSG13_1P_64x64_c2_bm_bist
        RM_IHPSG13_1P_256x48_c2_bm_bist"

MODELS="$CELLS/verilog/sg13g2_udp.v
        $CELLS/verilog/sg13g2_stdcell.v
        $SRAM/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $MACROS; do
  MODELS="$MODELS $SRAM/verilog/$macro.v"
done
for model in $MODELS; do
  [ -r "$model" ] || fail "cannot read $model"
done

# ============================================================================
# Design under test
# ============================================================================

if [ -d "$TARGET" ]; then
  NAME=rtl
elif [ -f "$TARGET" ]; then
  NAME=$(basename "$TARGET" .v)
else
  fail "cannot read $TARGET"
fi
OUT=${RESET_OUT:-$ROOT/build/reset/$NAME}
mkdir -p "$OUT" || fail "cannot create $OUT"
rm -f "$OUT/tdec.v" "$OUT/sim.vvp" "$OUT/sim.log"

# Icarus aborts on the RTL itself (an assertion in its elaborator on a
# member select of a packed struct array), so the RTL is flattened to plain
# Verilog by yosys first. The Liberty views declare the kit cells and macros
# as black boxes, and the kit's simulation models fill them in below.
if [ -d "$TARGET" ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  [ -r "$TARGET/tdec_pkg.sv" ] || fail "cannot read $TARGET/tdec_pkg.sv"
  sources="$TARGET/tdec_pkg.sv $(ls "$TARGET"/*.sv | grep -v '/tdec_pkg\.sv$' | tr '\n' ' ')"

  {
    echo "read_liberty -lib $CELLS/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    for macro in $MACROS; do
      echo "read_liberty -lib $SRAM/lib/${macro}_typ_1p20V_25C.lib"
    done
    echo "read_slang --top tdec $sources"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
    echo "write_verilog -noattr $OUT/tdec.v"
  } > "$OUT/flatten.ys"

  timeout "$TIME_LIMIT" yosys -q -l "$OUT/yosys.log" -s "$OUT/flatten.ys" > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$TARGET: yosys timed out after $TIME_LIMIT s"
  [ $status -eq 0 ] && [ -s "$OUT/tdec.v" ] || fail "$TARGET: yosys exit $status, see $OUT/yosys.log"
  DESIGN=$OUT/tdec.v
else
  DESIGN=$TARGET
fi

# ============================================================================
# Build and run
# ============================================================================

timeout "$TIME_LIMIT" iverilog -g2012 -DFUNCTIONAL -s tdec_reset_x_tb -o "$OUT/sim.vvp" \
  "$ROOT/tests/reset/tdec_reset_x_tb.sv" "$DESIGN" $MODELS > "$OUT/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "$TARGET: iverilog timed out after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "$TARGET: iverilog exit $status, see $OUT/build.log"

timeout "$TIME_LIMIT" vvp -n "$OUT/sim.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep -E "^(START|UNKNOWN|RESET|CONTROL|DATA|FAIL) " "$OUT/sim.log"
[ $status -eq 124 ] && fail "$TARGET: simulation timed out after $TIME_LIMIT s"
[ $status -eq 0 ] && grep -q "^PASS tdec_reset_x_tb" "$OUT/sim.log" || fail "$TARGET: simulation exit $status, see $OUT/sim.log"

echo "PASS reset_x_check: $TARGET"
