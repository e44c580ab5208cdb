#!/usr/bin/env python3
# ===========================================================================
# check_current_density.py : supply current density against the DC limits
# ===========================================================================

import argparse
import csv
import math
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

LIMIT_PCT = 70.0
BUCKET_UM = 25.0
TOLERANCE_UM = 0.0005
VIA_REACH_UM = 10.0
SAMPLES = 64

HEADER = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]

# ---------------------------------------------------------------------------
# Shapes of the supply nets
# ---------------------------------------------------------------------------
# The current files give node points only, so widths and cut counts come
# from the database: special wires, via enclosures and the supply pins of
# every instance, all of which the grid solver meshes.

DUMP_TCL = r"""
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(DUMP_OUT) w]
proc box_um {x0 y0 x1 y1} {
  global dbu
  format "%.4f %.4f %.4f %.4f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]
}
foreach name $::env(DUMP_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "no net $name in the database"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts $out "wire $name [[$shape getTechLayer] getName] [box_um [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $out "wire $name [$layer getName] [box_um [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]"
        }
      }
      puts $out "via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [box_um [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $cuts"
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $out "pin $name [$layer getName] [box_um [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box isVia]} continue
        puts $out "pin $name [[$box getTechLayer] getName] [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
  }
}
close $out
"""


def dump_shapes(database, nets, target):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    environment = dict(os.environ, DUMP_DB=database, DUMP_NETS=" ".join(nets), DUMP_OUT=target)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-exit", "-threads", "1", script.name],
            env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not os.path.exists(target):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"shape dump of {database} failed")


class Shapes:
    def __init__(self):
        self.rects = defaultdict(lambda: defaultdict(list))
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_list = []

    @staticmethod
    def buckets(x0, y0, x1, y1):
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                yield i, j

    def read(self, path):
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                kind = fields[0]
                if kind in ("wire", "pin") and len(fields) == 7:
                    net, layer = fields[1], fields[2]
                    box = tuple(float(value) for value in fields[3:7])
                    for key in self.buckets(*box):
                        self.rects[(net, layer)][key].append(box)
                        if kind == "wire":
                            self.wires[(net, layer)][key].append(box)
                elif kind == "via" and len(fields) == 10:
                    net, cut, bottom, top = fields[1:5]
                    box = tuple(float(value) for value in fields[5:9])
                    index = len(self.via_list)
                    self.via_list.append((net, cut, bottom, top, box, int(fields[9])))
                    for key in self.buckets(*box):
                        self.vias[(net, frozenset((bottom, top)))][key].append(index)
                else:
                    raise ValueError(f"{path}:{number}: unreadable shape line")

    def covering(self, net, layer, x, y):
        key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
        return [box for box in self.rects[(net, layer)].get(key, []) if inside(box, x, y)]

    def near(self, net, layer, x0, y0, x1, y1):
        found = {}
        for key in self.buckets(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            for box in self.rects[(net, layer)].get(key, []):
                found[box] = True
        return list(found)

    # Rails under a slanted segment. No drawn wire is slanted: the solver's
    # EM file names a merged node by one of its points, and in run 29 a
    # rail's current showed on lines into 0.26 um cell pin stubs, at whose
    # ends the currents did not sum to zero. A stub is a dead end for all
    # but its cell's own current, so when each end of such a line lies on a
    # special wire or on a pin shape that touches it, the line is judged at
    # that wire's width.
    def rail_width(self, net, layer, x0, y0, x1, y1):
        found = None
        ends = (self.covering(net, layer, x0, y0), self.covering(net, layer, x1, y1))
        for key in {(int(x // BUCKET_UM), int(y // BUCKET_UM)) for x, y in ((x0, y0), (x1, y1))}:
            for wire in self.wires[(net, layer)].get(key, []):
                if all(any(box == wire or touching(box, wire) for box in cover) for cover in ends):
                    across = min(wire[2] - wire[0], wire[3] - wire[1])
                    found = across if found is None else max(found, across)
        return found

    # Width across the segment. A straight segment that no one shape holds
    # runs over abutting shapes (pad ring pins, pad fillers), so its width is
    # the narrowest point of the widest cover along it. A slanted segment
    # joins two touching shapes of a bent cell pin and takes the narrower, or
    # is sampled where it crosses more shapes, as in the pad corners.
    def width(self, net, layer, x0, y0, x1, y1):
        if x0 == x1 and y0 == y1:
            widths = [min(box[2] - box[0], box[3] - box[1]) for box in self.covering(net, layer, x0, y0)]
            return max(widths) if widths else None
        if y0 == y1 or x0 == x1:
            horizontal = y0 == y1
            whole = [box for box in self.covering(net, layer, x0, y0) if inside(box, x1, y1)]
            if whole:
                return max(box[3] - box[1] if horizontal else box[2] - box[0] for box in whole)
            start, end = sorted((x0, x1) if horizontal else (y0, y1))
            spans = []
            for box in self.near(net, layer, x0, y0, x1, y1):
                if horizontal and inside(box, box[0], y0):
                    spans.append((max(start, box[0]), min(end, box[2]), box[3] - box[1]))
                elif not horizontal and inside(box, x0, box[1]):
                    spans.append((max(start, box[1]), min(end, box[3]), box[2] - box[0]))
            points = sorted({start, end} | {low for low, _, _ in spans} | {high for _, high, _ in spans})
            narrowest = None
            for low, high in zip(points, points[1:]):
                if high <= low or high <= start or low >= end:
                    continue
                middle = (low + high) / 2
                cover = [across for first, last, across in spans if first - TOLERANCE_UM <= middle <= last + TOLERANCE_UM]
                if not cover:
                    return None
                narrowest = max(cover) if narrowest is None else min(narrowest, max(cover))
            return narrowest
        rail = self.rail_width(net, layer, x0, y0, x1, y1)
        if rail is not None:
            return rail
        if abs(x1 - x0) >= abs(y1 - y0):
            def across(box):
                return box[3] - box[1]
        else:
            def across(box):
                return box[2] - box[0]
        first = self.covering(net, layer, x0, y0)
        both = [across(box) for box in first if inside(box, x1, y1)]
        if both:
            return max(both)
        pairs = [min(across(one), across(other))
                 for one in first for other in self.covering(net, layer, x1, y1)
                 if touching(one, other)]
        if pairs:
            return max(pairs)
        narrowest = None
        for step in range(SAMPLES + 1):
            x = x0 + (x1 - x0) * step / SAMPLES
            y = y0 + (y1 - y0) * step / SAMPLES
            cover = [across(box) for box in self.covering(net, layer, x, y)]
            if not cover:
                return None
            narrowest = max(cover) if narrowest is None else min(narrowest, max(cover))
        return narrowest

    # The grid solver merges close nodes, so a cut connection can end a few
    # um beside its via. The nearest via of the layer pair within reach is
    # taken then.
    def via_at(self, net, bottom, top, x0, y0, x1, y1):
        candidates = self.vias[(net, frozenset((bottom, top)))]
        for x, y in ((x0, y0), (x1, y1)):
            for index in candidates.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
                if inside(self.via_list[index][4], x, y):
                    return index, False
        best = None
        for key in self.buckets(min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM,
                                max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM):
            for index in candidates.get(key, []):
                box = self.via_list[index][4]
                gap = min(box_gap(box, x0, y0), box_gap(box, x1, y1))
                if gap <= VIA_REACH_UM and (best is None or gap < best[0]):
                    best = (gap, index)
        return (best[1], True) if best else (None, False)


def box_gap(box, x, y):
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def touching(one, other):
    return (one[0] <= other[2] + TOLERANCE_UM and other[0] <= one[2] + TOLERANCE_UM and
            one[1] <= other[3] + TOLERANCE_UM and other[1] <= one[3] + TOLERANCE_UM)


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


# ---------------------------------------------------------------------------
# DC limits of the technology LEF
# ---------------------------------------------------------------------------
# Routing layers give mA per um of width. The kit's cut-layer figures are
# read as mA per cut.

def read_limits(path):
    kinds = {}
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if line.startswith("LAYER") and len(words) >= 2:
                layer = words[1]
            elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kinds[layer] = words[1]
            elif layer is not None and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return kinds, limits


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------

def read_segments(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise ValueError(f"{path}: header is not that of an analyze_power_grid EM file")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: {len(row)} fields, 7 expected")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                values = []
            if len(values) != 5 or not all(math.isfinite(value) for value in values):
                raise ValueError(f"{path}:{number}: unreadable number")
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], values[4]))
    if not rows:
        raise ValueError(f"{path}: no segments")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the DC limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv from analyze_power_grid -em_outfile, in A")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor on the currents")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    stage = os.environ.get("STAGE", "6_final")
    build = os.environ.get("FLOW_BUILD", "build/flow/ctcdec")
    parser.add_argument("--db", default=os.path.join(build, stage + ".odb"), help="database of the grid")
    parser.add_argument("--shapes", help="shape dump to read instead of the database")
    parser.add_argument("--save-shapes", help="keep the shape dump of the database here")
    arguments = parser.parse_args()

    failures = 0
    kinds, limits = read_limits(arguments.lef)
    nets = {os.path.basename(path).split(".")[0]: path for path in arguments.currents}
    if len(nets) != len(arguments.currents):
        raise ValueError("two current files name the same net")

    shapes = Shapes()
    if arguments.shapes:
        shapes.read(arguments.shapes)
        print(f"shapes   {arguments.shapes}")
    else:
        with tempfile.TemporaryDirectory() as scratch:
            target = arguments.save_shapes or os.path.join(scratch, "shapes.txt")
            dump_shapes(os.path.abspath(arguments.db), sorted(nets), target)
            shapes.read(target)
        print(f"shapes   {arguments.db}")
    print(f"limits   {arguments.lef}")
    print(f"scale    {arguments.scale:.2f} times the currents, limit {LIMIT_PCT:.0f}% of the DC limit")

    # Worst per net and layer: (use, current mA, width or cuts, x, y)
    worst = {}
    count = defaultdict(int)
    for net, path in sorted(nets.items()):
        via_current = defaultdict(float)
        unmatched = 0
        nearby = 0
        for layer0, x0, y0, layer1, x1, y1, amperes in read_segments(path):
            milliamps = 1000.0 * amperes * arguments.scale
            if layer0 == layer1:
                width = shapes.width(net, layer0, x0, y0, x1, y1)
                if width is None or width <= 0.0 or layer0 not in limits:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"FAIL  {net} {layer0} segment ({x0}, {y0}) to ({x1}, {y1}) has no shape or limit")
                    continue
                use = 100.0 * milliamps / width / limits[layer0]
                key = (net, layer0)
                count[key] += 1
                if key not in worst or use > worst[key][0]:
                    worst[key] = (use, milliamps, width, x0, y0)
            else:
                index, moved = shapes.via_at(net, layer0, layer1, x0, y0, x1, y1)
                nearby += moved
                if index is None:
                    unmatched += 1
                    if unmatched <= 5:
                        print(f"FAIL  {net} via {layer0} to {layer1} at ({x0}, {y0}) not in the database")
                    continue
                via_current[index] += milliamps

        # Cut connections of one via array are summed and shared over its cuts.
        for index, milliamps in via_current.items():
            _, cut, _, _, box, cuts = shapes.via_list[index]
            if cut not in limits or kinds.get(cut) != "CUT" or cuts < 1:
                unmatched += 1
                print(f"FAIL  {net} via on {cut} has no DC limit or no cuts")
                continue
            use = 100.0 * milliamps / cuts / limits[cut]
            key = (net, cut)
            count[key] += 1
            if key not in worst or use > worst[key][0]:
                worst[key] = (use, milliamps / cuts, cuts, box[0], box[1])
        if nearby:
            print(f"note  {net}: {nearby} cut connections taken to the nearest via")
        if unmatched:
            print(f"FAIL  {net}: {unmatched} segments could not be judged")
            failures += 1

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------

    print(f"{'net':<6} {'layer':<10} {'items':>7} {'worst mA':>10} {'width/cuts':>10} "
          f"{'mA/um or mA/cut':>16} {'limit':>6} {'use':>7}  location (um)")
    order = {name: position for position, name in enumerate(kinds)}
    for (net, layer), (use, milliamps, size, x, y) in sorted(
            worst.items(), key=lambda item: (item[0][0], order.get(item[0][1], 0))):
        if kinds.get(layer) == "CUT":
            density, size_text = milliamps, f"{size:d} cuts"
            milliamps *= size
        else:
            density, size_text = milliamps / size, f"{size:.2f} um"
        verdict = "pass" if use < LIMIT_PCT else "FAIL"
        print(f"{net:<6} {layer:<10} {count[(net, layer)]:>7} {milliamps:>10.4f} {size_text:>10} "
              f"{density:>16.4f} {limits[layer]:>6.2f} {use:>6.1f}%  ({x:.2f}, {y:.2f})  {verdict}")
        if use >= LIMIT_PCT:
            failures += 1

    if not worst:
        print("FAIL  no segment judged")
        failures += 1
    if failures:
        print(f"check_current_density: FAIL ({failures} findings)")
        return 1
    print("check_current_density: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("check_current_density: FAIL")
        sys.exit(1)
