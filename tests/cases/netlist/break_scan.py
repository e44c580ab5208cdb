#!/usr/bin/env python3
# ===========================================================================
# break_scan.py : netlist copy with one scan chain damaged
# ===========================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*(sg13g2_sdf\w+)[ \t]+(\\\S+|\S+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_flops(text):
    flops = []
    for match in FLOP.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if "SCD" in pins and "Q" in pins:
            flops.append({"name": match.group(2), "pins": pins, "span": match.span(3)})
    return flops


def reconnect(text, flop, net):
    start, end = flop["span"]
    body = text[start:end]
    old = ".SCD(" + flop["pins"]["SCD"]
    at = body.find(old)
    if at < 0:
        sys.exit(f"SCD of {flop['name']} not found")
    closing = body.index(")", at + len(".SCD("))
    # An escaped name ends at white space, which must stay ahead of ")".
    if net.startswith("\\"):
        net += " "
    body = body[:at] + ".SCD(" + net + body[closing:]
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Damage one scan chain of a stitched netlist.")
    parser.add_argument("mode", choices=["cut", "bypass", "swap"],
                        help="cut: leave one scan input open; bypass: join a scan input to the "
                             "input of the flop before it, one flop shorter; swap: exchange the "
                             "scan inputs of two flops")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=5000,
                        help="scan flop, counted in netlist order, that is changed")
    parser.add_argument("--other", type=int, default=9000,
                        help="second scan flop for swap")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = scan_flops(text)
    if len(flops) <= max(args.index, args.other):
        sys.exit(f"{len(flops)} scan flops in {args.netlist}, index out of range")

    # Edits run from the end of the file, so earlier spans stay valid.
    target = flops[args.index]
    if args.mode == "cut":
        edits = [(target, "")]
    elif args.mode == "swap":
        other = flops[args.other]
        edits = [(target, other["pins"]["SCD"]), (other, target["pins"]["SCD"])]
    else:
        by_output = {flop["pins"]["Q"]: flop for flop in flops}
        for flop in flops[args.index:] + flops[:args.index]:
            before = by_output.get(flop["pins"]["SCD"])
            if before is not None and before is not flop:
                break
        else:
            sys.exit("no scan flop is fed straight from another one")
        target = flop
        edits = [(flop, before["pins"]["SCD"])]
        print(f"bypassed {before['name']}")

    for flop, net in sorted(edits, key=lambda edit: -edit[0]["span"][0]):
        print(f"{args.mode}: SCD of {flop['name']} from '{flop['pins']['SCD']}' to '{net}'")
        text = reconnect(text, flop, net)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
