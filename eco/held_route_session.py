# ============================================================================
# held_route_session.py
# One route of the listed nets with every other wire held
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

eco_build   = os.environ["ECO_BUILD"]
project_dir = os.environ["PROJECT_DIR"]
threads     = int(os.environ.get("ECO_THREADS", "7"))

tech   = Tech()
design = Design(tech)

def tcl(command):
    design.evalTclString(command)

tcl(f"source {project_dir}/flow/settings.tcl")
tcl("read_lef $kit_dir/lef/sg13g2_tech.lef")
tcl("read_lef $kit_dir/lef/sg13g2_stdcell.lef")
tcl("foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }")

# The router crashes on held nets read from a database, so this session
# starts from the patched DEF
tcl(f"read_def {eco_build}/patched.def")

block   = design.getBlock()
db_tech = tech.getDB().getTech()

round_name = os.environ["ROUTE_ROUND"]
with open(os.environ["ROUTE_LIST"]) as listing:
    touched = {line.strip() for line in listing if line.strip() and not line.startswith("#")}

# Nets released from the hold lose their wires here, as the touched nets
# lost theirs in the patch
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# ============================================================================
# Held nets
# ============================================================================

# The wire iterator leaves out the patches (RECT) that the router adds for
# minimum area, so they are read from the DEF's routing statements
def patches(path):
    found  = {}
    inside = False
    net    = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped == "END NETS":
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for layer, x, y, dx1, dy1, dx2, dy2 in re.findall(
                    r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", stripped):
                found.setdefault(net, []).append((layer, int(x) + int(dx1), int(y) + int(dy1), int(x) + int(dx2), int(y) + int(dy2)))
    return found


patch_boxes = patches(f"{eco_build}/patched.def")

# Each routed net that the patch did not touch becomes a special net with
# its shapes as special wires. The router never moves a special net, so its
# shapes stand as fixed obstacles for the touched nets.
held   = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire    = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    path     = odb.dbWirePath()
    element  = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(element):
            shape = element.shape
            box   = shape.getBox()
            if shape.isVia():
                via     = shape.getTechVia() or shape.getVia()
                via_box = via.getBBox()
                odb.dbSBox_create(swire, via, box.xMin() - via_box.xMin(), box.yMin() - via_box.yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer_name, x1, y1, x2, y2 in patch_boxes.get(net.getName(), []):
        odb.dbSBox_create(swire, db_tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

missing = [name for name in touched if block.findNet(name) is None]
if missing:
    sys.exit(f"held route: touched nets missing from the DEF: {' '.join(sorted(missing))}")
print(f"held route: round {round_name}, {held} nets held as {shapes} special shapes, {len(touched)} nets to route")

# ============================================================================
# Route
# ============================================================================

tcl("set_routing_layers -signal $signal_layer_min-$signal_layer_max")
tcl("foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl(f"set_thread_count {threads}")
tcl("global_route -congestion_iterations 50")
tcl(f"detailed_route -output_drc {eco_build}/reports/held_route_{round_name}.rpt -verbose 1 {os.environ.get('ROUTE_ARGS', '')}")

# A tie net whose loads all moved keeps only its driver and needs no wire
def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())

unrouted = [name for name in touched if pin_count(block.findNet(name)) > 1 and block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"held route: nets left without wires: {' '.join(sorted(unrouted))}")

tcl(f"write_def {eco_build}/held_route_{round_name}.def")
