#!/usr/bin/env bash
# ============================================================================
# run_cases.sh
# The GDS antenna check on its three small cases (make_cases.py)
# ============================================================================
#
# Usage: run_cases.sh OUT_DIR
#
# no_diode and diode_m4 must fail and diode_m2 must pass; a case that gives
# another verdict, or a check that cannot run, fails this script.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
out=${1:?usage: run_cases.sh OUT_DIR}
python=${PYTHON_EXE:-python3}
cell_gds=$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

rm -rf "$out"
mkdir -p "$out"
"$python" "$here/make_cases.py" "$cell_gds" "$out" || { echo "antenna cases: FAIL: the cases were not written"; exit 1; }

status=0
for entry in no_diode:fail diode_m2:pass diode_m4:fail; do
  name=${entry%%:*}
  expected=${entry##*:}
  ANTENNA_THREADS=1 bash "$project/scripts/antenna_gds.sh" "$out/$name.gds" "$name" "$out/$name" > "$out/$name.log" 2>&1
  result=$?
  if [[ $result -eq 0 ]]; then
    verdict=pass
  elif [[ $result -eq 1 ]] && grep -q "^antenna-gds: FAIL$" "$out/$name.log"; then
    # A marker in the report, as against a check that could not run
    verdict=fail
  else
    verdict="no verdict (exit $result)"
  fi
  if [[ $verdict == "$expected" ]]; then
    echo "antenna cases: $name: $verdict, as expected"
  else
    echo "antenna cases: FAIL: $name: $verdict, expected $expected (see $out/$name.log)"
    tail -n 5 "$out/$name.log"
    status=1
  fi
done
exit $status
