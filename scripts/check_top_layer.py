#!/usr/bin/env python3
# ===========================================================================
# check_top_layer.py : signal wires at or below the top routing layer
# ===========================================================================

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    print(f"check_top_layer: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top", default="Metal5")
args = parser.parse_args()
if args.top not in LAYERS:
    fail(f"unknown layer {args.top}")
limit = LAYERS.index(args.top)

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))

# Regular nets only: the supply nets and the bond pads' port shapes are
# special, and the supplies reach TopMetal2 by design.
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail("no NETS section")

nets = 0
wires = 0
above = []
for entry in section.group(1).split(";\n"):
    name = re.match(r"\s*- (\S+)", entry)
    if not name:
        continue
    nets += 1
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
        if layer not in LAYERS:
            fail(f"net {name.group(1)}: unknown layer {layer}")
        wires += 1
        if LAYERS.index(layer) > limit:
            above.append((name.group(1), layer))

if nets == 0 or wires == 0:
    fail("no routed net found")
print(f"nets {nets}, wire segments {wires}, top layer {args.top}")
for name, layer in above[:10]:
    print(f"above  {name} on {layer}")
if above:
    fail(f"{len(above)} wire segments above {args.top}")
print("check_top_layer: PASS")
