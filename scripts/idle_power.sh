#!/usr/bin/env bash
# ============================================================================
# idle_power.sh
# Idle against busy standard-cell power, typical corner
# ============================================================================

set -uo pipefail

# Status 2 marks a run that gave no figure, apart from 1 for a measured miss
cannot_run() {
  echo "idle_power: $*" >&2
  echo "IDLE POWER FAIL (could not run)"
  exit 2
}

if [[ $# -lt 1 || $# -gt 2 ]]; then
  cannot_run "usage: scripts/idle_power.sh NETLIST [SPEF]"
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "$1" 2>/dev/null) || cannot_run "netlist $1 not found"
spef=""
if [[ $# -eq 2 ]]; then
  spef=$(realpath -e "$2" 2>/dev/null) || cannot_run "parasitics $2 not found"
fi

out=$(realpath -m "${POWER_DIR:-$root/build/power}")

for tool in yosys verilator sta python3 timeout; do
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

bench_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"]))' \
              "$root/design.json" "$root") || cannot_run "cannot read the bench files from design.json"

mkdir -p "$out"
rm -f "$out"/sim.log "$out"/busy.vcd "$out"/idle.vcd "$out"/*.power.log "$out"/*.run.log "$out"/design.log

threads=4
sta_options=(-no_init -no_splash -exit)
export POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SCOPE=tdec_power_tb/bench/dut

# ============================================================================
# Design and parasitics
# ============================================================================

# A netlist or SPEF that OpenSTA cannot use is found here, before the bench
# build and its runs.
POWER_VCD="" timeout 10m sta "${sta_options[@]}" -threads 1 "$root/scripts/idle_power.tcl" \
  > "$out/design.log" 2>&1 \
  || cannot_run "OpenSTA could not read the design, see $out/design.log"
read -r _ _ unannotated_nets _ partial_nets _ unlinked_cells \
  < <(grep '^DESIGN_CHECK' "$out/design.log" | tail -n 1)
[[ ${unlinked_cells:-} =~ ^[0-9]+$ ]] || cannot_run "no design check in $out/design.log"
(( unlinked_cells == 0 )) || cannot_run "$unlinked_cells instances have no Liberty cell, see $out/design.log"
if [[ -n $spef ]]; then
  (( unannotated_nets == 0 && partial_nets == 0 )) \
    || cannot_run "the SPEF leaves $unannotated_nets nets without parasitics and $partial_nets in part, see $out/design.log"
  spef_warnings=$(grep -c -F "$spef line" "$out/design.log")
  (( spef_warnings == 0 )) \
    || cannot_run "the SPEF does not match the netlist in $spef_warnings places, see $out/design.log"
  echo "idle_power: the parasitics match the netlist and cover every net with a load"
fi

# ============================================================================
# Cell models from Liberty
# ============================================================================

# The kit's Verilog cells route every input through the delayed nets of their
# timing checks, which Verilator leaves undriven, so the functions are taken
# from the typical Liberty instead. The clock gate has a hand-written model.
start=$SECONDS
timeout 5m yosys -q -l "$out/cells.log" \
      -p "read_liberty -ignore_miss_func $typical_lib; write_verilog -noattr $out/cells.v" \
  || cannot_run "yosys could not write the cell models, see $out/cells.log"

# OpenSTA matches the dump by cell pin alone, and the inner nets of the cell
# models carry half of the busy dump, so they are left out of the trace.
python3 - "$out/cells.v" <<'EOF' || cannot_run "cannot mark the inner nets of the cell models"
import re
import sys

text = open(sys.argv[1]).read()

def mark(match):
    header, body = match.group(1), match.group(2)
    ports = re.findall(r"^\s*(?:input|output|inout) (\w+);", body, re.M)
    declarations = re.finditer(r"^\s*(?:wire|reg) (\w+);", body, re.M)
    inner = next((declaration for declaration in declarations if declaration.group(1) not in ports), None)
    if inner is None:
        return match.group(0)
    return (header + body[:inner.start()] + "  /* verilator tracing_off */\n" + body[inner.start():]
            + "  /* verilator tracing_on */\n")

text = re.sub(r"^(module \w+\(.*?\);)(.*?)(?=^endmodule)", mark, text, flags=re.M | re.S)
open(sys.argv[1], "w").write(text)
EOF

# ============================================================================
# Netlist for simulation
# ============================================================================

# With tracing on, Verilator 5.046 stops with an internal error in V3Localize
# ("AstVarRef not under function") on the dummy loads that clock tree
# synthesis hangs on the gated FIFO clocks. A cell whose outputs are all open
# is therefore simulated by a module with its inputs alone. Its input pins
# stay in the dump, and OpenSTA carries their activity on to the open outputs.
#
# Clock tree synthesis can also name a buffer after the net that it drives,
# which Verilator refuses in one scope, so such nets are renamed.
#
# OpenSTA reads the original netlist, since the dump is matched by instance
# and pin.
python3 - "$out/cells.v" "$netlist" "$out/netlist.v" <<'EOF' || cannot_run "cannot prepare the netlist for simulation"
import re
import sys

cells_text = open(sys.argv[1]).read()
text = open(sys.argv[2]).read()

inputs = {}
outputs = {}
for module, body in re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", cells_text, re.M | re.S):
    inputs[module] = re.findall(r"^\s*input (\w+);", body, re.M)
    outputs[module] = set(re.findall(r"^\s*output (\w+);", body, re.M))

name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance = re.compile(rf"^(\s*)([A-Za-z_][\w$]*)(\s+)({name})(\s*\()(.*?)\);", re.M | re.S)

open_masters = set()

def isolate(match):
    master, connections = match.group(2), match.group(6)
    if master not in outputs or not outputs[master]:
        return match.group(0)
    driven = [pin for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections, re.S)
              if pin in outputs[master] and net]
    if driven:
        return match.group(0)
    open_masters.add(master)
    return match.group(0).replace(master, master + "_inputs", 1)

text = instance.sub(isolate, text)
for master in sorted(open_masters):
    ports = inputs[master]
    text += f"\nmodule {master}_inputs ({', '.join(ports)});\n"
    text += "".join(f"  input {port};\n" for port in ports)
    text += "endmodule\n"

instances = set(match.group(4) for match in instance.finditer(text))
wires = set(re.findall(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?({name})\s*;", text, re.M))
clashes = instances & wires

def rename(match):
    if match.group("head") or match.group("token") not in clashes:
        return match.group(0)
    return match.group("token") + "_net"

token = re.compile(rf"(?P<head>^\s*[A-Za-z_][\w$]*\s+{name}\s*\()|(?P<token>{name})", re.M)
if clashes:
    text = token.sub(rename, text)

open(sys.argv[3], "w").write(text)
isolated = len(re.findall(r"^\s*\w+_inputs\s", text, re.M))
print(f"idle_power: {isolated} cells with open outputs simulated by their inputs, {len(clashes)} nets renamed")
EOF

# ============================================================================
# Gate-level bench build
# ============================================================================

timeout 30m verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps \
          -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
          -DFUNCTIONAL -j $threads --output-split 20000 \
          --Mdir "$out/obj" --top-module tdec_power_tb -o sim -I"$root/tb" \
          "$out/cells.v" "$root/tests/power/sg13g2_slgcp_1.sv" \
          "${sram_models[@]}" "$out/netlist.v" $bench_files "$root/tests/power/tdec_power_tb.sv" \
          > "$out/build.log" 2>&1 \
  || cannot_run "the gate-level bench did not build, see $out/build.log"
echo "idle_power: bench built in $((SECONDS - start)) s"

# ============================================================================
# Workload run and windows
# ============================================================================

# The bench reads its vectors relative to the project root
cd "$root"

start=$SECONDS
timeout 10m "$out/obj/sim" +test=workload +period_ns=10 > "$out/sim.log" 2>&1
status=$?
grep -q "^BENCH PASS" "$out/sim.log" && [[ $status -eq 0 ]] \
  || cannot_run "the workload run on the netlist did not pass (status $status), see $out/sim.log"
echo "idle_power: workload run in $((SECONDS - start)) s"

for name in busy_start busy_end idle_start idle_end; do
  value=$(awk -v name=${name}_ns '$1 == "FIGURE" && $2 == name { print $3 }' "$out/sim.log" | tail -n 1)
  [[ $value =~ ^[0-9]+$ ]] || cannot_run "no FIGURE ${name}_ns in $out/sim.log"
  printf -v $name %s "$value"
done

if (( busy_start >= busy_end || idle_start >= idle_end || busy_end > idle_start )); then
  cannot_run "windows out of order: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
fi

# ============================================================================
# Activity of each window
# ============================================================================

# A Verilator run cannot close one VCD and open another, so each window has a
# run of its own that dumps from the window's start and stops at its end.
start=$SECONDS
timeout 20m "$out/obj/sim" +test=workload +period_ns=10 \
  +dump_file="$out/busy.vcd" +dump_start_ns=$busy_start +dump_end_ns=$busy_end > "$out/busy.run.log" 2>&1 &
busy_job=$!
timeout 20m "$out/obj/sim" +test=workload +period_ns=10 \
  +dump_file="$out/idle.vcd" +dump_start_ns=$idle_start +dump_end_ns=$idle_end > "$out/idle.run.log" 2>&1 &
idle_job=$!
wait $busy_job || cannot_run "the busy dump run failed, see $out/busy.run.log"
wait $idle_job || cannot_run "the idle dump run failed, see $out/idle.run.log"
echo "idle_power: dump runs in $((SECONDS - start)) s"

# A dump must span its window, since OpenSTA divides the toggles by the span
check_span() {
  local vcd=$1 from_ns=$2 to_ns=$3 first last
  [[ -s $vcd ]] || cannot_run "no VCD $vcd"
  first=$(grep -m 1 '^#[0-9]' "$vcd" | tr -d '#')
  last=$(tail -c 65536 "$vcd" | grep '^#[0-9]' | tail -n 1 | tr -d '#')
  [[ -n $first && -n $last ]] || cannot_run "$vcd holds no time step"
  (( first == from_ns * 1000 && last > (to_ns - 10) * 1000 && last <= to_ns * 1000 )) \
    || cannot_run "$vcd spans $first to $last ps, not the window $from_ns to $to_ns ns"
}
check_span "$out/busy.vcd" $busy_start $busy_end
check_span "$out/idle.vcd" $idle_start $idle_end

# ============================================================================
# Power of each window
# ============================================================================

start=$SECONDS
POWER_VCD=$out/busy.vcd timeout 30m sta "${sta_options[@]}" -threads $((threads / 2)) "$root/scripts/idle_power.tcl" \
  > "$out/busy.power.log" 2>&1 &
busy_job=$!
POWER_VCD=$out/idle.vcd timeout 30m sta "${sta_options[@]}" -threads $((threads / 2)) "$root/scripts/idle_power.tcl" \
  > "$out/idle.power.log" 2>&1 &
idle_job=$!
wait $busy_job || cannot_run "OpenSTA failed on the busy window, see $out/busy.power.log"
wait $idle_job || cannot_run "OpenSTA failed on the idle window, see $out/idle.power.log"
echo "idle_power: power analysis in $((SECONDS - start)) s"

# The busy dump takes some GB, and a dump run rebuilds it in under a minute
rm -f "$out/busy.vcd" "$out/idle.vcd"

# ============================================================================
# Verdict
# ============================================================================

busy_line=$(grep '^WINDOW_POWER' "$out/busy.power.log" | tail -n 1)
idle_line=$(grep '^WINDOW_POWER' "$out/idle.power.log" | tail -n 1)
[[ -n $busy_line ]] || cannot_run "no power result in $out/busy.power.log"
[[ -n $idle_line ]] || cannot_run "no power result in $out/idle.power.log"

limit_pct=15
python3 - "$busy_line" "$idle_line" "$busy_start" "$busy_end" "$idle_start" "$idle_end" \
          "$limit_pct" "$1" "${2:-}" <<'EOF'
import sys

busy_line, idle_line = sys.argv[1], sys.argv[2]
busy_start, busy_end, idle_start, idle_end = (int(value) for value in sys.argv[3:7])
limit_pct = float(sys.argv[7])
netlist, spef = sys.argv[8], sys.argv[9]

def fields(line):
    words = line.split()[1:]
    return dict(zip(words[0::2], (float(value) for value in words[1::2])))

busy = fields(busy_line)
idle = fields(idle_line)
needed = {"stdcell_w", "leakage_w", "logic_switching_w", "clock_w", "annotated", "pins"}
if not needed <= busy.keys() or not needed <= idle.keys():
    print("idle_power: the power results lack a figure", file=sys.stderr)
    print("IDLE POWER FAIL (could not run)")
    sys.exit(2)

print(f"netlist      {netlist}")
print(f"parasitics   {spef if spef else 'none, so the powers are estimates without parasitics'}")
print("corner       typ_1p20V_25C, standard cells only (macros and pads excluded)")
for name, window, start, end in (("busy", busy, busy_start, busy_end), ("idle", idle, idle_start, idle_end)):
    coverage = 100.0 * window["annotated"] / window["pins"] if window["pins"] else 0.0
    print(f"{name} window  {start:>7} to {end:>7} ns  {1e3 * window['stdcell_w']:9.4f} mW  "
          f"(clock {1e3 * window['clock_w']:.4f} mW, pins annotated {coverage:.2f}%)")
    window["coverage"] = coverage

# Only the outputs of the cells simulated by their inputs miss the dump
problems = []
for name, window in (("busy", busy), ("idle", idle)):
    if window["stdcell_w"] <= window["leakage_w"]:
        problems.append(f"{name} window has no dynamic standard-cell power")
    if window["coverage"] < 99.0:
        problems.append(f"{name} window annotates {window['coverage']:.2f}% of pins, under 99%")
# A bench held in reset still toggles the clock tree, so the busy window must
# show switching in the logic as well.
if busy["logic_switching_w"] <= 0.0:
    problems.append("busy window has no switching in the logic, so the dump holds no activity")
if problems:
    for problem in problems:
        print(f"idle_power: {problem}", file=sys.stderr)
    print("IDLE POWER FAIL (could not run)")
    sys.exit(2)

ratio = 100.0 * idle["stdcell_w"] / busy["stdcell_w"]
print(f"ratio        {ratio:.2f}% of busy, limit {limit_pct:.0f}%")
if ratio <= limit_pct:
    print("IDLE POWER PASS")
    sys.exit(0)
print("IDLE POWER FAIL")
sys.exit(1)
EOF
