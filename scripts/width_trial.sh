#!/usr/bin/env bash
# ============================================================================
# width_trial.sh
# Synthesis cell counts at each accepted state-metric width
# ============================================================================

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=${TRIAL_OUT:-$project/build/wtrial}
widths=${TRIAL_WIDTHS:-"9 10 11"}
cores=${NUM_CORES:-2}
mkdir -p "$out"

# One synthesis per width, side by side, each on a copy of the RTL with only
# the package parameter changed
pids=()
for width in $widths; do
  dir=$out/w$width
  rm -rf "$dir/rtl"
  mkdir -p "$dir/rtl"
  cp "$project"/rtl/*.sv "$dir/rtl/"
  sed -i -E "s/(parameter int STATE_METRIC_WIDTH *= *)[0-9]+;/\1$width;/" "$dir/rtl/tdec_pkg.sv"
  grep -q "STATE_METRIC_WIDTH = $width;" "$dir/rtl/tdec_pkg.sv" \
    || { echo "width_trial: width $width not set in the package copy"; exit 1; }
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
          "$project/design.json" "$dir")
  [ -n "${TRIAL_SKIP_SYNTH:-}" ] || make -C "$project" --no-print-directory synth FLOW_BUILD="$dir/flow" RTL_FILES="$files" NUM_CORES="$cores" \
    > "$dir/synth.log" 2>&1 &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || { echo "width_trial: a synthesis failed, see $out/w*/synth.log"; exit 1; }

# Counts from each synthesis report
printf "%-4s %12s %12s %16s %8s %8s\n" W "w/o buf+tie" "all cells" "area w/o buf" flops gates
for width in $widths; do
  report=$out/w$width/flow/orfs/reports/ihp-sg13g2/tdec/base/synth_stat.txt
  [ -s "$report" ] || { echo "width_trial: $report missing"; exit 1; }
  python3 - "$report" "$width" <<'EOF'
import re, sys
path, width = sys.argv[1], sys.argv[2]
total = total_area = None
counts = {}
for line in open(path):
    m = re.match(r'\s+(\d+)\s+(\S+)\s+cells$', line)
    if m:
        total, total_area = int(m.group(1)), float(m.group(2))
        continue
    m = re.match(r'\s+(\d+)\s+(\S+)\s+(\S+)$', line)
    if m and m.group(2) != '-':
        counts[m.group(3)] = (int(m.group(1)), float(m.group(2)))
if total is None or not counts:
    sys.exit(f'width_trial: no cell lines in {path}')
buffers = {k: v for k, v in counts.items() if re.match(r'sg13g2_buf_\d+$', k)}
ties = {k: v for k, v in counts.items() if k in ('sg13g2_tiehi', 'sg13g2_tielo')}
macros = {k: v for k, v in counts.items() if k.startswith('RM_IHPSG13')}
flops = sum(n for k, (n, _) in counts.items() if re.match(r'sg13g2_(s?df|sdf)', k))
gates = sum(n for k, (n, _) in counts.items() if 'lgcp' in k)
plain = total - sum(n for n, _ in buffers.values()) - sum(n for n, _ in ties.values()) - sum(n for n, _ in macros.values())
area = total_area - sum(a for _, a in buffers.values()) - sum(a for _, a in macros.values())
print(f'{width:<4} {plain:>12,} {total - sum(n for n, _ in macros.values()):>12,} {area:>16,.0f} {flops:>8,} {gates:>8,}')
EOF
done
