#!/usr/bin/env python3
# ============================================================================
# register_census.py
# Register groups by clock and enable
# ============================================================================

import collections
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUT = pathlib.Path(os.environ.get("CENSUS_OUT", ROOT / "build" / "census"))
MINIMUM_BITS = int(os.environ.get("CENSUS_MINIMUM_BITS", "8"))

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
ENABLE_TYPES = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$dffsre", "$aldffe"}
GATE_CELL = "sg13g2_slgcp_1"
ROOT_GATE = "root_gate.gate"
MACROS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def fail(message):
    print(f"FAIL register_census: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Coarse synthesis up to flop mapping
# ----------------------------------------------------------------------------

def elaborate():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    design = json.loads((ROOT / "design.json").read_text())
    files = " ".join(str(ROOT / name) for name in design["files"])
    cell_lib = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    macro_libs = " ".join(f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS)
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in [GATE_CELL] + MACROS)

    OUT.mkdir(parents=True, exist_ok=True)
    netlist = OUT / "coarse.json"
    script = OUT / "census.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {cell_lib} {macro_libs}",
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {design['top']} {blackboxes} {files}",
        "setattr -unset init",
        f"hierarchy -check -top {design['top']}",
        f"synth -flatten -top {design['top']} -run :fine",
        "opt -fast -full",
        "memory_map",
        "opt -full",
        f"write_json {netlist}",
        "",
    ]))
    log = OUT / "yosys.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys exited with {result.returncode}, see {log}")
    return json.loads(netlist.read_text())


# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0) or name.startswith("$")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            rank = (hidden, label.count("$"), label.count("."), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label, name)
    return names


def signal(names, bits, drivers=None):
    bit = bits[0]
    if isinstance(bit, str):
        return f"constant {bit}"
    label = names[bit][1] if bit in names else f"net {bit}"
    if drivers is None or not label.startswith("$") or bit not in drivers:
        return label
    cell = drivers[bit]
    inputs = [signal(names, bits[:1]) for port, bits in sorted(cell["connections"].items()) if cell["port_directions"][port] == "input"]
    return f"{cell['type']}({', '.join(inputs)})"


def bit_drivers(module):
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell
    return drivers


def register(names, bits):
    found = collections.Counter(names[bit][2] for bit in bits if not isinstance(bit, str) and bit in names)
    return ", ".join(sorted(found))


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def census(netlist):
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("no single top module in the coarse netlist")
    top = tops[0]
    names = bit_names(top)
    drivers = bit_drivers(top)

    groups = collections.defaultdict(lambda: {"bits": 0, "registers": set(), "clock": "", "enable": "-"})
    for cell in top["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        width = len(connections["Q"])
        clock = signal(names, connections["CLK"])
        if cell["type"] in ENABLE_TYPES:
            polarity = "" if int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) else "~"
            enable = polarity + signal(names, connections["EN"], drivers)
            key = (str(connections["CLK"][0]), polarity + str(connections["EN"][0]))
        else:
            enable = "-"
            key = (str(connections["CLK"][0]), "-")
        groups[key]["clock"] = clock
        groups[key]["enable"] = enable
        groups[key]["bits"] += width
        groups[key]["registers"].add(register(names, connections["Q"]))
    if not groups:
        fail("no flops found in the coarse netlist")

    # Every gate but the root gate is a register gate
    gates = {name: cell for name, cell in top["cells"].items() if cell["type"] == GATE_CELL}
    if ROOT_GATE not in gates:
        fail(f"root gate {ROOT_GATE} not found in the coarse netlist")
    register_outputs = {str(cell["connections"]["GCLK"][0]) for name, cell in gates.items() if name != ROOT_GATE}
    for (clock, enable), group in groups.items():
        group["register_gate"] = clock in register_outputs
    return groups, len(register_outputs)


def main():
    groups, register_gates = census(elaborate())
    total = sum(group["bits"] for group in groups.values())
    enabled = sum(group["bits"] for group in groups.values() if group["enable"] != "-")
    gated = sum(group["bits"] for group in groups.values() if group["register_gate"])

    lines = [f"{'bits':>6}  {'clock':<32} {'enable':<48} registers"]
    for group in sorted(groups.values(), key=lambda group: (group["enable"] == "-", -group["bits"], group["clock"], group["enable"])):
        registers = "; ".join(sorted(group["registers"]))
        lines.append(f"{group['bits']:>6}  {group['clock']:<32} {group['enable']:<48} {registers}")
    lines.append("")
    lines.append(f"flop bits              {total}")
    lines.append(f"behind an enable mux   {enabled}")
    lines.append(f"behind a register gate {gated} ({100.0 * gated / total:.1f}%)")
    lines.append(f"register gates         {register_gates}")
    lines.append(f"enable groups of {MINIMUM_BITS}+    {sum(1 for group in groups.values() if group['enable'] != '-' and group['bits'] >= MINIMUM_BITS)}")
    report = "\n".join(lines) + "\n"
    (OUT / "census.txt").write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
