# ============================================================================
# copy_wires.py
# Routed nets' wires from the held route into the patched database
# ============================================================================

import os
import re
import sys

import odb

eco_build  = os.environ["ECO_BUILD"]
flow_build = os.environ["FLOW_BUILD"]

with open(f"{eco_build}/routed_nets.txt") as listing:
    routed = [line.strip() for line in listing if line.strip() and not line.startswith("#")]

# The patched database keeps release 1.1's object order and library data,
# which a database read back from DEF would not, so the new wires are
# written into it from the routing statements of the held route's DEF
database = odb.dbDatabase.create()
odb.read_db(database, f"{eco_build}/patched.odb")
block = database.getChip().getBlock()
tech  = database.getTech()


# Routing statements of the listed nets, from ROUTED up to the next option
def routing(path, names):
    statements = {}
    inside  = False
    current = None
    text    = []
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
                current = stripped.split()[1] if stripped.split()[1] in names else None
                text = []
            if current is not None:
                text.append(stripped)
                if stripped.endswith(";"):
                    statements[current] = " ".join(text)
                    current = None
    return statements


statements = routing(f"{eco_build}/held_route.def", set(routed))

copied = 0
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"copy wires: no net {name} in the patched database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    statement = statements.get(name)
    if statement is None:
        sys.exit(f"copy wires: no entry for {name} in the held route's DEF")
    match = re.search(r"\+ ROUTED (.*?)(?=\+ [A-Z]|;)", statement)
    if match is None:
        # A tie net whose loads all moved keeps only its driver
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"copy wires: {name} has pins but no route")
        continue

    wire    = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for segment in re.split(r"\bNEW\b", match.group(1)):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tech.findLayer(tokens[0])
        if layer is None:
            sys.exit(f"copy wires: {name} names no layer {tokens[0]}")
        encoder.newPath(layer, "ROUTED")
        index = 1
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close  = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                index = close + 1
            elif token == "RECT":
                close  = tokens.index(")", index)
                deltas = [int(value) for value in tokens[index + 2:close]]
                encoder.addRect(*deltas)
                index = close + 1
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(token) is not None:
                    encoder.addVia(block.findVia(token))
                else:
                    sys.exit(f"copy wires: {name} uses an unknown via or keyword {token}")
                index += 1
    encoder.end()
    copied += 1

odb.write_db(database, f"{flow_build}/routed.odb")
print(f"copy wires: {copied} nets written into the patched database")
