#!/usr/bin/env bash
# ============================================================================
# view_faults.sh
# One planted fault per view check, each must fail
# ============================================================================

set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: tests/views/view_faults.sh FLOW_BUILD SIGNOFF_REPORT OUT"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -e "$1") || exit 2
report=$(realpath -e "$2") || exit 2
out=$(realpath -m "$3")
views=$build/views
python=${PYTHON_EXE:-python3}
openroad="openroad -exit -no_init -threads ${NUM_CORES:-2}"

rm -rf "$out"
mkdir -p "$out"
status=0

# A copy of the views with links to every file but the one that is changed
copy_views() {
  local name=$1 changed=$2
  mkdir -p "$out/$name"
  for view in "$views"/*; do
    [[ $(basename "$view") == "$changed" ]] || ln -s "$view" "$out/$name/"
  done
  echo "$out/$name"
}

# Exit status 1 is a measured fault, 2 a check that could not run
expect_fail() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local result=$?
  if [[ $result -eq $wanted ]]; then
    echo "caught  $name (status $result): $(grep -m1 '^FAIL' "$out/$name.log" | cut -c1-150)"
  else
    echo "MISSED  $name (status $result, expected $wanted), see $out/$name.log"
    status=1
  fi
}

# ----------------------------------------------------------------------------
# LEF and GDS pins
# ----------------------------------------------------------------------------

# op_data[5] moved by one track along the west edge
dir=$(copy_views lef_pin_moved tdec.lef)
awk '/^  PIN op_data\[5\]$/ {pin = 1} pin && /^ *RECT / {$3 += 0.42; $5 += 0.42; $0 = "        " $0; pin = 0} {print}' \
  "$views/tdec.lef" > "$dir/tdec.lef"
expect_fail lef_pin_moved 1 "$python" "$root/scripts/check_pin_views.py" --def "$build/final.def" \
  --database "$build/final.odb" --lef "$dir/tdec.lef"

# The label and pin shape of hd_tvalid moved by one track along the east edge
dir=$(copy_views gds_pin_moved tdec.gds)
"$python" - "$views/tdec.gds" "$dir/tdec.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
step = db.Trans(0, 420)
for number in (30,):
    label = layout.find_layer(number, 25)
    pin = layout.find_layer(number, 2)
    for shape in list(top.shapes(label).each(db.Shapes.STexts)):
        if shape.text.string == "hd_tvalid":
            x, y = shape.text.trans.disp.x, shape.text.trans.disp.y
            for box in list(top.shapes(pin).each()):
                if box.bbox().contains(db.Point(x, y)):
                    box.transform(step)
            shape.transform(step)
options = db.SaveLayoutOptions()
options.gds2_libname = layout.meta_info_value("libname") or "LIB"
layout.write(sys.argv[2], options)
EOF
expect_fail gds_pin_moved 1 "$python" "$root/scripts/check_pin_views.py" --def "$build/final.def" \
  --database "$build/final.odb" --gds "$dir/tdec.gds" --flow-gds "$build/final.gds"

# ----------------------------------------------------------------------------
# Netlists, CDL and SPEF
# ----------------------------------------------------------------------------

dir=$(copy_views verilog_instance_lost tdec.v)
awk '!done && /^ sg13g2_inv_1 / {done = 1; skip = 1} skip {if (/;$/) skip = 0; next} {print}' "$views/tdec.v" > "$dir/tdec.v"
expect_fail verilog_instance_lost 1 env VIEWS_DIR="$dir" VIEWS_DATABASE="$build/final.odb" \
  $openroad "$root/scripts/check_netlist_views.tcl"

dir=$(copy_views cdl_instance_lost tdec.cdl)
awk '!done && /^X.* sg13g2_inv_1$/ {done = 1; next} {print}' "$views/tdec.cdl" > "$dir/tdec.cdl"
expect_fail cdl_instance_lost 1 env VIEWS_DIR="$dir" VIEWS_DATABASE="$build/final.odb" \
  $openroad "$root/scripts/check_netlist_views.tcl"

dir=$(copy_views spef_net_lost tdec_fast.spef)
awk '!done && /^\*D_NET/ {done = 1; skip = 1} skip {if (/^\*END/) skip = 0; next} {print}' "$views/tdec_fast.spef" > "$dir/tdec_fast.spef"
expect_fail spef_net_lost 1 env VIEWS_DIR="$dir" VIEWS_DATABASE="$build/final.odb" \
  $openroad "$root/scripts/check_netlist_views.tcl"

dir=$(copy_views netlist_view_missing tdec_pg.v)
expect_fail netlist_view_missing 2 env VIEWS_DIR="$dir" VIEWS_DATABASE="$build/final.odb" \
  $openroad "$root/scripts/check_netlist_views.tcl"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The setup arc of hd_tready 0.1 ns later
dir=$(copy_views liberty_arc_changed tdec_slow.lib)
"$python" - "$views/tdec_slow.lib" "$dir/tdec_slow.lib" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("hd_tready")')
arc = text.index("setup_rising", start)
value = re.compile(r'values\("(-?[0-9.]+)"\)').search(text, arc)
changed = f'values("{float(value.group(1)) + 0.1:.5f}")'
open(sys.argv[2], "w").write(text[:value.start()] + changed + text[value.end():])
EOF
expect_fail liberty_arc_changed 1 env VIEWS_CORNER=slow VIEWS_DIR="$dir" VIEWS_DATABASE="$build/final.odb" \
  $openroad "$root/scripts/check_liberty_view.tcl"

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

# Setup uncertainty of clk at 0.2 ns in place of 0.3 ns
dir=$(copy_views sdc_uncertainty_changed tdec_func_slow.sdc)
sed 's/^set_clock_uncertainty -setup 0.3000 clk$/set_clock_uncertainty -setup 0.2000 clk/' \
  "$views/tdec_func_slow.sdc" > "$dir/tdec_func_slow.sdc"
expect_fail sdc_uncertainty_changed 1 "$python" "$root/scripts/check_sdc_views.py" --views "$dir" \
  --database "$build/final.odb" --report "$report" --modes func --logs "$out/sdc_uncertainty_changed"

# A report of another database
"$python" - "$report" "$out/other_report.json" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
for key in report["inputs"]:
    if key.endswith("final.odb"):
        report["inputs"][key] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
EOF
expect_fail sdc_other_report 2 "$python" "$root/scripts/check_sdc_views.py" --views "$views" \
  --database "$build/final.odb" --report "$out/other_report.json" --logs "$out/sdc_other_report"

expect_fail sdc_no_report 2 "$python" "$root/scripts/check_sdc_views.py" --views "$views" \
  --database "$build/final.odb" --report "$out/missing/report.json" --logs "$out/sdc_no_report"

exit $status
