# ===========================================================================
# finish.py : seal ring, pin purpose and fill of the chip GDS
# ===========================================================================
# Usage: klayout -n sg13g2 -zz -rd merged=IN.gds -rd seal=SEAL.gds
#          -rd output=OUT.gds [-rd threads=N] -r flow/finish.py

import os
import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"finish: FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"finish: {message} ({time.time() - start:.0f} s)", flush=True)


for name in ("merged", "seal", "output"):
    if name not in globals():
        fail(f"-rd {name}=PATH is not given")
for path in (merged, seal):
    if not os.path.isfile(path):
        fail(f"missing {path}")
threads = int(globals().get("threads", 4))

# ---------------------------------------------------------------------------
# Layers and fill rules
# ---------------------------------------------------------------------------
# Layer numbers and purposes follow the kit's layer map (drawing 0, pin 2,
# filler 22, nofill 23, slit 24). Distances are in um.

DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
STREAM_PIN = 16
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)

ACTIV = 1
GATPOLY = 5
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Rule values of the kit's deck that the fill must keep
#   Seal.b          4.9   drawn Activ to the seal ring, kept by every filler
#   AFil.c, GFil.d  1.1   Activ and GatPoly filler to drawn FEOL shapes
#   AFil.i          1.5   Activ filler to PWell:block edges, met by the
#                         outline keep-out and the 0.55 um unit margin
#   MFil.c          0.42  Metal(n) filler to Metal(n)
#   MFil.d          1.0   Metal(n) filler to TRANS
#   TM1Fil.c        3.0   TopMetal(n) filler to TopMetal(n)
#   TM1Fil.d        4.9   TopMetal(n) filler to TRANS
# Filler sizes and spacing follow the rest of the filler rules in the
# SG13G2 Layout Rules, sections 5.6, 5.9, 5.18, 5.23 and 5.26, although the
# deck checks only some of them: AFil.a, GFil.a and MFil.a2 (at most 5 um),
# AFil.a1 and MFil.a1 (at least 1 um), GFil.b (0.7 um), AFil.b and MFil.b
# (0.42 um apart), GFil.c (0.8 um), TM1Fil.a and a1 (5 to 10 um) and
# TM1Fil.b (3 um apart).
SEAL_SPACE = 5.0
FEOL_KEEP_OUT = 1.1
METAL_KEEP_OUT = 0.42
METAL_TRANS_SPACE = 1.0
METAL_FILL_WIDTH = 1.0
METAL_FILL_LENGTH = 5.0
METAL_FILL_SPACE = 0.42
TOP_KEEP_OUT = 3.0
TOP_TRANS_SPACE = 4.9

# Fill units: (pitch x, pitch y, [(layer, box x0, y0, x1, y1)]), the
# largest first and the smaller ones in what is left. A unit is placed only
# where its whole pitch box fits the free area, and pitch boxes never
# overlap, so the margins inside the box set the filler spacing. Activ and
# GatPoly filler never overlap, and every unit keeps 0.55 um round its
# shapes, so the two fillers stand 1.1 um apart, as the kit's own fill
# generator keeps them.
FEOL_UNITS = [
    (6.1, 9.7, [(ACTIV, 0.55, 0.55, 5.55, 5.55), (GATPOLY, 0.55, 6.65, 5.55, 9.15)]),
    (6.1, 6.6, [(ACTIV, 0.55, 0.55, 5.55, 3.55), (GATPOLY, 0.55, 4.65, 5.55, 6.05)]),
    (3.1, 4.2, [(ACTIV, 0.55, 0.55, 2.55, 1.75), (GATPOLY, 0.55, 2.85, 2.55, 3.65)]),
]


# Metal filler is cut out of the free area rather than stamped from units,
# because in the core that area lies in channels between routes that are
# seldom as wide as a unit's pitch box. Slots across the routing direction
# cut it into pieces at most 5 um long. A piece wider than 5 um is open
# area and is cut again by a square grid, whose slots set the density there.
# Each layer gives its routing direction and the side of its open-area
# squares. Metal3 to Metal5 already carry the pad ring and the grid, so they
# take smaller squares to stay clear of the 60% ceiling.
METAL_FILL = {
    "Metal1": ("horizontal", 4.0),
    "Metal2": ("vertical", 5.0),
    "Metal3": ("horizontal", 4.0),
    "Metal4": ("vertical", 4.0),
    "Metal5": ("horizontal", 3.4),
}
# TopMetal filler stands 3.05 um apart, because the deck flags filler at
# exactly 3.0 um now and then.
TOP_UNITS = [(8.05, 13.05, [(None, 1.525, 1.525, 6.525, 11.525)])]

GRID = 0.005
TILE = 400.0

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(merged)
dbu = layout.dbu
top_cells = layout.top_cells()
if len(top_cells) != 1 or top_cells[0].name != "ctcdec":
    fail(f"expected the one top cell ctcdec, found {[cell.name for cell in top_cells]}")
top = top_cells[0]


def layer_index(layer, datatype):
    return layout.layer(layer, datatype)


def um(value):
    return int(round(value / dbu))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


note(f"read {merged}")

# ---------------------------------------------------------------------------
# Die and instance outlines
# ---------------------------------------------------------------------------

die_shapes = [shape for shape in top.shapes(layer_index(189, 4)).each()]
if len(die_shapes) != 1:
    fail(f"expected one die area box on 189/4, found {len(die_shapes)}")
die = die_shapes[0].bbox()

pad_ring_prefixes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
outlines = pya.Region()
pad_ring = pya.Region()
macros = pya.Region()
bond_pads = 0
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    outlines.insert(box)
    if name.startswith(pad_ring_prefixes):
        pad_ring.insert(box)
        bond_pads += name.startswith("bondpad_")
    elif name.startswith("RM_IHPSG13_"):
        macros.insert(box)
outlines.merge()
pad_ring.merge()
note(f"die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, "
     f"{top.child_instances()} instances, {macros.count()} macros, {bond_pads} bond pads")
if bond_pads == 0:
    fail("no bond pads in the top cell")

# ---------------------------------------------------------------------------
# Seal ring
# ---------------------------------------------------------------------------
# The kit's seal ring is drawn by its own script into a separate file and
# copied here as plain shapes of the top cell, so the GDS keeps exactly
# the cells of the database.

seal_layout = pya.Layout()
seal_layout.read(seal)
if seal_layout.dbu != dbu:
    fail(f"seal ring database unit {seal_layout.dbu} differs from {dbu}")
seal_top = seal_layout.top_cell()
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    region = pya.Region(seal_top.begin_shapes_rec(index))
    top.shapes(layer_index(info.layer, info.datatype)).insert(region)

seal_boundary = flat(*EDGE_SEAL_BOUNDARY).bbox()
if seal_boundary != die:
    fail(f"seal ring boundary {seal_boundary} is not the die {die}")
seal_ring = flat(*EDGE_SEAL).merged()
inside_seal = seal_ring.holes()
if inside_seal.is_empty():
    fail("the seal ring has no inner edge")
# The seal ring's corners run at 45 degrees, so the sized area is snapped
# back to the 5 nm drawing grid, which the filler is aligned to.
fill_area = inside_seal.sized(-um(SEAL_SPACE)).snapped(um(GRID), um(GRID))

# The pad ring must stand clear of the seal ring with room for the seal
# spacing, or the pads were placed into the seal ring space.
outside_instances = outlines - fill_area
if not outside_instances.is_empty():
    box = outside_instances.bbox()
    fail(f"instances reach into the seal ring space near ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})")
ring = seal_ring.bbox()
hole = inside_seal.bbox()
note(f"seal ring from {(ring.left - die.left) * dbu:.1f} to {(hole.left - die.left) * dbu:.1f} um "
     f"inside the die edge, pads from {(outlines.bbox().left - die.left) * dbu:.1f} um")

# ---------------------------------------------------------------------------
# Pin purpose
# ---------------------------------------------------------------------------
# The deck reads pins on purpose 2. Pins that a stream left on purpose 16
# are copied there.

pins = 0
copied = 0
for layer in list(METALS.values()) + list(TOP_METALS.values()):
    pins += top.shapes(layer_index(layer, PIN)).size()
    stray = layout.find_layer(layer, STREAM_PIN)
    if stray is not None and top.shapes(stray).size() > 0:
        top.shapes(layer_index(layer, PIN)).insert(top.shapes(stray))
        copied += top.shapes(stray).size()
note(f"pins: {pins} shapes on purpose {PIN}, {copied} copied from purpose {STREAM_PIN}")
if pins + copied == 0:
    fail("no pin shapes in the top cell")


# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

def tiling(allowed, layer, keep_out):
    """A tiling processor over the die with the allowed area and the drawn
    shapes of layer as inputs, and keep_out as the variable keep."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_border(keep_out + 1.0, keep_out + 1.0)
    processor.input("allowed", allowed)
    processor.input("drawn", layout, top.cell_index(), layer_index(layer, DRAWING))
    processor.var("keep", um(keep_out))
    return processor


def free_area(allowed, layer, keep_out):
    """Allowed area less the drawn shapes of layer, sized by keep_out, in tiles."""
    processor = tiling(allowed, layer, keep_out)
    result = pya.Region()
    processor.output("free", result)
    processor.queue("_output(free, allowed - drawn.sized(keep), true)")
    processor.execute("free area")
    return result.merged()


def place_units(area, units, layers, tag):
    """Fills area with each unit in turn, the smaller units in what is left."""
    scratch = layout.create_cell(f"fill_{tag}")
    fill_cells = []
    for number, (pitch_x, pitch_y, shapes) in enumerate(units):
        unit = layout.create_cell(f"fill_{tag}_{number}")
        fill_cells.append(unit.cell_index())
        for layer, x0, y0, x1, y1 in shapes:
            target = layers if layer is None else [layer]
            for layer_number in target:
                unit.shapes(layer_index(layer_number, FILLER)).insert(
                    pya.Box(um(x0), um(y0), um(x1), um(y1)))
        # Without a fixed origin the pattern is aligned to each free polygon,
        # which fills narrow strips far better. The spacing still holds,
        # because it comes from the margins inside the pitch boxes.
        partly = pya.Region()
        unfilled = pya.Region()
        scratch.fill_region(area, unit.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)),
                            None, partly, pya.Vector(0, 0), unfilled)
        area = partly + unfilled
    scratch.flatten(-1, True)
    top.copy_shapes(scratch)
    for index in [scratch.cell_index()] + fill_cells:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)


def carve_fill(allowed, layer, direction, open_side):
    """Metal filler pieces in allowed, cut across direction, in tiles."""
    pitch = um(METAL_FILL_LENGTH + METAL_FILL_SPACE)
    slot = um(METAL_FILL_SPACE)
    open_slot = pitch - um(open_side)
    cuts = pya.Region()
    grid = pya.Region()
    for x in range(die.left, die.right, pitch):
        grid.insert(pya.Box(x, die.bottom, x + open_slot, die.top))
        if direction == "horizontal":
            cuts.insert(pya.Box(x, die.bottom, x + slot, die.top))
    for y in range(die.bottom, die.top, pitch):
        grid.insert(pya.Box(die.left, y, die.right, y + open_slot))
        if direction == "vertical":
            cuts.insert(pya.Box(die.left, y, die.right, y + slot))
    across = "with_bbox_height" if direction == "horizontal" else "with_bbox_width"

    processor = tiling(allowed, layer, METAL_KEEP_OUT)
    processor.input("cuts", cuts)
    processor.input("grid", grid)
    processor.var("margin", slot // 2)
    processor.var("limit", um(METAL_FILL_LENGTH) + 1)
    processor.var("half_width", um(METAL_FILL_WIDTH) // 2)
    processor.var("width", um(METAL_FILL_WIDTH))
    processor.var("space", slot)
    result = pya.Region()
    processor.output("filler", result)
    # Each tile is shrunk by half a slot, so pieces of neighbouring tiles
    # stand a full slot apart. Opening by 1 um removes what is too narrow.
    # A piece round a drawn shape would need a polygon with a hole, which
    # GDS holds only with a cut line, so it is dropped, as is any piece
    # that still breaks MFil.a1 or MFil.b.
    processor.queue(f"""
        var free = (allowed & _tile.sized(-margin)) - drawn.sized(keep) - cuts;
        var pieces = free.{across}(0, limit, false) + (free.{across}(limit, nil, false) - grid);
        var fill = pieces.sized(-half_width).sized(half_width).with_holes(0, 1, false);
        var flaws = fill.width_check(width).polygons(1) + fill.space_check(space).polygons(1);
        _output(filler, fill.not_interacting(flaws), false)
    """)
    processor.execute(f"fill {layer}")
    return result


def report(layer, name):
    area = flat(layer, FILLER).area() * dbu * dbu
    print(f"finish: {name:<10} filler {area / 1e6:8.4f} mm2 "
          f"{100 * area / (die.area() * dbu * dbu):5.1f}% of the die, "
          f"{top.shapes(layer_index(layer, FILLER)).size()} shapes")


# Activ and GatPoly
# Device layers are filled only outside every cell, macro and pad outline.
# Inside the seal ring the top cell holds no device shapes of its own, so
# the outlines are the whole keep-out.
feol_layers = (ACTIV, GATPOLY, 6, 7, 14, 28, 31, 32, 46)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in feol_layers and not (pya.Region(top.shapes(index)) & fill_area).is_empty():
        fail(f"the top cell holds {info} shapes inside the seal ring")
feol_free = fill_area - outlines.sized(um(FEOL_KEEP_OUT))
feol_free -= flat(ACTIV, NOFILL) + flat(GATPOLY, NOFILL) + flat(*TRANS).sized(um(FEOL_KEEP_OUT))
place_units(feol_free, FEOL_UNITS, None, "feol")
report(ACTIV, "Activ")
report(GATPOLY, "GatPoly")
note("Activ and GatPoly filled")

# Metal1 to Metal5
# No metal filler goes into the pad ring, and Metal1 to Metal4 stay out of
# the macros, which block those layers.
trans = flat(*TRANS)
metal_allowed = fill_area - pad_ring.sized(um(METAL_KEEP_OUT)) - trans.sized(um(METAL_TRANS_SPACE))
metal_allowed -= flat(*NO_METAL_FILLER)
for name, layer in METALS.items():
    allowed = metal_allowed - flat(layer, NOFILL) - flat(layer, SLIT)
    if name in MACRO_METALS:
        allowed -= macros.sized(um(METAL_KEEP_OUT))
    direction, open_side = METAL_FILL[name]
    top.shapes(layer_index(layer, FILLER)).insert(carve_fill(allowed, layer, direction, open_side))
    report(layer, name)
    note(f"{name} filled")

# TopMetal1 and TopMetal2
top_allowed = fill_area - pad_ring.sized(um(TOP_KEEP_OUT)) - trans.sized(um(TOP_TRANS_SPACE))
top_allowed -= flat(*NO_METAL_FILLER)
for name, layer in TOP_METALS.items():
    allowed = top_allowed - flat(layer, NOFILL) - flat(layer, SLIT)
    free = free_area(allowed, layer, TOP_KEEP_OUT)
    place_units(free, TOP_UNITS, [layer], name)
    report(layer, name)
    note(f"{name} filled")

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

layout.write(output)
note(f"wrote {output}")
