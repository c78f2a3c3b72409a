# ============================================================================
# metal_fill.py
# Tiled metal and active fill of the tdec layout
# ============================================================================

import os
import sys
import time

import pya


def fail(message):
    print(f"fill: error: {message}")
    sys.exit(1)


if not os.path.isfile(input_file):
    fail(f"missing input {input_file}")

layout = pya.Layout()
layout.read(input_file)
if not layout.has_cell(top_cell):
    fail(f"{input_file} has no cell {top_cell}")
top = layout.cell(top_cell)
dbu = layout.dbu
thread_count = int(threads)

FILL_DATATYPE   = 22
BOUNDARY        = (189, 4)
TAP_PIN         = (126, 2)
STDCELL_PREFIX  = "sg13g2_"
TILE_SIZE       = 200.0
GRID            = 0.005
TOPMETAL2_SPACE = 4.0

for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).datatype == FILL_DATATYPE and not top.shapes(layer_index).is_empty():
        fail(f"{input_file} holds fill already")

# ============================================================================
# Cell outlines
# ============================================================================

boundary_layer = layout.find_layer(*BOUNDARY)
if boundary_layer is None:
    fail(f"no outline layer {BOUNDARY[0]}/{BOUNDARY[1]}")

die_region = pya.Region(top.shapes(boundary_layer))
die = die_region.bbox()
if die.empty():
    fail(f"{top_cell} has no die outline")

# Macro interiors are left out of the keep-out layers, since fill near a
# macro keeps its distance from the macro's whole extent instead.
cell_outlines = pya.Region()
macro_outlines = pya.Region()
macro_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name.startswith(STDCELL_PREFIX):
        outline = instance.bbox(boundary_layer)
        if outline.empty():
            fail(f"cell {name} has no outline")
        cell_outlines.insert(outline)
    else:
        macro_outlines.insert(instance.bbox())
        macro_cells.add(instance.cell_index)
cell_outlines.merge()
macro_outlines.merge()
print(f"fill: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{macro_outlines.count()} macro outlines")

# ============================================================================
# Supply tap corridors
# ============================================================================

# The chip's TopMetal2 straps land on the TopMetal1 supply pins at the north
# and south edges and cross the block above them. Each pin's width, widened
# by the fill's TopMetal2 space on both sides, is kept free of fill over the
# whole height of the die, so that such a strap needs no fill removed.
tap_layer = layout.find_layer(*TAP_PIN)
if tap_layer is None:
    fail(f"no supply pin layer {TAP_PIN[0]}/{TAP_PIN[1]}")

taps = [pin.bbox() for pin in pya.Region(top.shapes(tap_layer)).each_merged()
        if pin.bbox().top == die.top or pin.bbox().bottom == die.bottom]
if not any(tap.top == die.top for tap in taps) or not any(tap.bottom == die.bottom for tap in taps):
    fail("no supply pin on the north or the south edge")

corridor_margin = round(TOPMETAL2_SPACE / dbu)
corridors = pya.Region()
for tap in taps:
    corridors.insert(pya.Box(tap.left - corridor_margin, die.bottom, tap.right + corridor_margin, die.top))
corridors.merge()
corridor_boxes = sorted((polygon.bbox() for polygon in corridors.each()), key=lambda box: box.left)
widths = sorted(set(f"{box.width() * dbu:.2f}" for box in corridor_boxes))
print(f"fill: {len(taps)} supply pins, {len(corridor_boxes)} TopMetal2 corridors of {', '.join(widths)} um")
for box in corridor_boxes:
    print(f"fill: corridor x {box.left * dbu:.2f} to {box.right * dbu:.2f} um")

# ============================================================================
# Fill patterns
# ============================================================================

# Each pattern places one cell of fill shapes on a raster. Keep-out distances
# are in um, count from the largest shape of the cell and never lie below the
# kit's rules. The largest of them is also kept from macros and from the die's
# edge, where the next block's shapes may stand. The first pass places the
# large shapes, and each later pass fills what the pass before left, gaps
# without any shape included.
#
# Metal2 and Metal3 keep 0.5 um from drawn metal (the kit asks 0.42). Their
# later passes lay 1 um bars along the routing direction, then squares. The
# gaps between routes over the spread logic are too narrow for one fixed
# raster of 1 um shapes, so each of these passes runs six times, its raster
# moved diagonally by a sixth of the pitch (rounded to the 5 nm grid) each
# time, on what the runs before it left.
#
# Activ and GatPoly fill are stacked, GatPoly enclosing Activ by 0.3 um (the
# kit asks 0.18), so that one raster and one keep-out serve both.

ACTIV_KEEPOUT = [
    ((1, 0),   1.2),    # Activ
    ((5, 0),   1.2),    # GatPoly
    ((6, 0),   1.2),    # Cont
    ((7, 21),  1.2),    # nSD block
    ((14, 0),  1.2),    # pSD
    ((26, 0),  1.2),    # TRANS
    ((28, 0),  1.2),    # SalBlock
    ((31, 0),  1.2),    # NWell
    ((32, 0),  1.2),    # nBuLay
    ((46, 21), 1.6),    # PWell block
    ((1, 23),  0.0),    # Activ no-fill
    ((5, 23),  0.0),    # GatPoly no-fill
]


def metal_keepout(layer, space):
    return [((layer, 0), space), ((layer, 2), space), ((layer, 23), 0.0),
            ((26, 0), max(space, 1.0)), ((160, 0), 0.0)]


def metal_shapes(layer, width, height):
    return [(layer, pya.DBox(0, 0, width, height))]


# Later passes are given as width, height and raster shifts per pitch.
PATTERNS = [
    # name        shapes                                                    step          space  keep-out                             outlines  later passes
    ("Activ",     [(1, pya.DBox(0.3, 0.3, 4.5, 4.5)),
                   (5, pya.DBox(0.0, 0.0, 4.8, 4.8))],                     (5.8, 5.8),   1.0,   ACTIV_KEEPOUT,                       "cells",  []),
    ("Metal1",    metal_shapes(8, 4.8, 1.0),                                (5.3, 1.5),   0.5,   metal_keepout(8, 0.6),               "cells",  [(1.0, 1.0, 1)]),
    ("Metal2",    metal_shapes(10, 2.0, 4.8),                               (2.5, 5.3),   0.5,   metal_keepout(10, 0.5),              "macros", [(1.0, 4.8, 6), (1.0, 2.4, 6), (1.0, 1.0, 6)]),
    ("Metal3",    metal_shapes(30, 4.8, 2.0),                               (5.3, 2.5),   0.5,   metal_keepout(30, 0.5),              "macros", [(4.8, 1.0, 6), (2.4, 1.0, 6), (1.0, 1.0, 6)]),
    ("Metal4",    metal_shapes(50, 2.0, 4.8),                               (2.5, 5.3),   0.5,   metal_keepout(50, 0.6),              "macros", [(1.0, 1.0, 1)]),
    ("Metal5",    metal_shapes(67, 4.8, 2.0),                               (5.3, 2.5),   0.5,   metal_keepout(67, 0.6),              None,     [(1.0, 1.0, 1)]),
    ("TopMetal1", metal_shapes(126, 6.0, 9.0),                              (10.0, 13.0), 4.0,   metal_keepout(126, 4.0),             None,     []),
    ("TopMetal2", metal_shapes(134, 9.0, 6.0),                              (13.0, 10.0), 4.0,   metal_keepout(134, TOPMETAL2_SPACE), None,     []),
]

# ============================================================================
# Tiled fill
# ============================================================================


class FillReceiver(pya.TileOutputReceiver):

    def __init__(self, holder, passes, space):
        self.origin = die.p1
        self.holder = holder
        self.passes = passes
        self.margin = pya.Vector(space, space)
        self.areas = {}

    # Half the fill space is kept from the tile's edge, so that shapes of
    # two tiles keep their space across a tile line without a border.
    # Tiles arrive in the order in which the threads finish them, so they
    # are filled after the run in a fixed order, and the GDS comes out the
    # same from run to run.
    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj & pya.Region(tile).sized(-self.margin.x // 2)

    # Rasters chosen for each polygon would fill better but can come closer
    # than the fill space where two polygons nearly touch, so every raster
    # is a shifted copy of the one at the die's corner.
    def fill(self):
        for key in sorted(self.areas):
            area = self.areas[key]
            for cell_index, box, step, shifts in self.passes:
                for shift in shifts:
                    if area.is_empty():
                        break
                    remainder = pya.Region()
                    unfilled = pya.Region()
                    self.holder.fill_region(area, cell_index, box, pya.Vector(step.x, 0), pya.Vector(0, step.y),
                                            self.origin + shift, remainder, self.margin, unfilled)
                    area = remainder + unfilled


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(box)
    return cell


def fill_pattern(name, shapes, step, space, keepout, outlines, later_passes):
    started = time.time()
    holder = layout.create_cell(f"{top_cell}_{name}_fill")
    space_dbu = round(space / dbu)
    grid = round(GRID / dbu)

    # Raster passes
    cells = [fill_cell(f"{top_cell}_{name}_fill_shape", shapes)]
    passes = [(cells[0].cell_index(), cells[0].bbox(), pya.DVector(*step).to_itype(dbu), [pya.Vector(0, 0)])]
    for width, height, shift_count in later_passes:
        cell = fill_cell(f"{top_cell}_{name}_fill_{width:g}x{height:g}", [(shapes[0][0], pya.DBox(0, 0, width, height))])
        cells.append(cell)
        box = cell.bbox()
        pitch = pya.Vector(box.width() + space_dbu, box.height() + space_dbu)
        shift = pya.Vector(pitch.x // shift_count // grid * grid, pitch.y // shift_count // grid * grid)
        passes.append((cell.cell_index(), box, pitch, [shift * index for index in range(shift_count)]))

    # Fill area
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.frame = die.to_dtype(dbu)

    reach = max(distance for _, distance in keepout)
    processor.tile_border(reach + space, reach + space)

    blocked = []
    for index, ((layer, datatype), distance) in enumerate(keepout):
        layer_index = layout.find_layer(layer, datatype)
        if layer_index is None:
            continue
        shapes_below = top.begin_shapes_rec(layer_index)
        if outlines is not None:
            shapes_below.unselect_cells(list(macro_cells))
        processor.input(f"layer{index}", shapes_below)
        blocked.append(f"layer{index}.sized({round(distance / dbu)})")
    if outlines == "cells":
        processor.input("cells", cell_outlines)
        blocked.append("cells")
    if outlines is not None:
        processor.input("macros", macro_outlines)
        blocked.append(f"macros.sized({round(reach / dbu)})")

    if name == "TopMetal2":
        processor.input("corridors", corridors)
        blocked.append("corridors")

    processor.input("die", die_region)
    receiver = FillReceiver(holder, passes, space_dbu)
    processor.output("fill", receiver)
    keepout_expression = " + ".join(blocked) if blocked else "Region.new"
    processor.queue(f"_output(fill, (_tile & die.sized(-{round(reach / dbu)})) - ({keepout_expression}))")
    processor.execute(f"{name} fill")
    receiver.fill()

    # Flat fill in the top cell
    holder.flatten(False)

    # Squares of two passes can still meet across a corner (run 21), so both
    # shapes of any pair closer than the fill space are dropped
    dropped = 0
    if later_passes:
        layer_index = layout.layer(shapes[0][0], FILL_DATATYPE)
        fill = pya.Region(holder.shapes(layer_index))
        fill.merged_semantics = False
        too_close = fill.space_check(space_dbu, False, pya.Metrics.Euclidian)
        if not too_close.is_empty():
            kept = fill.not_interacting(too_close.polygons(1))
            dropped = fill.count() - kept.count()
            holder.shapes(layer_index).clear()
            holder.shapes(layer_index).insert(kept)

    counts = []
    for layer, _ in shapes:
        layer_index = layout.layer(layer, FILL_DATATYPE)
        top.shapes(layer_index).insert(holder.shapes(layer_index))
        fill_area = pya.Region(holder.shapes(layer_index)).area() * dbu * dbu
        counts.append(f"{layer}/{FILL_DATATYPE} {holder.shapes(layer_index).size()} shapes "
                      f"{fill_area / (die.area() * dbu * dbu) * 100:.2f}%")
    holder.delete()
    for cell in cells:
        cell.delete()
    print(f"fill: {name:10s} {', '.join(counts)}, {dropped} dropped too close, {time.time() - started:.0f} s")


for pattern in PATTERNS:
    fill_pattern(*pattern)

# ============================================================================
# Output
# ============================================================================

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(output_file, save)
