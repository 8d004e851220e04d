#!/usr/bin/env python3

import argparse
import os
import sys

from layout_files import ParseError, open_text, read_lef
from top_wires import new_shapes, read_design, read_tech


# The abstract of a metal-only stepping is the earlier stepping's abstract
# with every shape that the change added, each as its own obstruction
# rectangle. The top of the earlier stepping was routed against exactly
# those obstructions, so a rewritten abstract, which merges and bloats the
# block's metal afresh, would cover some of its wires. Metal that the change
# removed stays obstructed. The pins must be the earlier stepping's.
def read_block(path, layers, tech_vias):
    def default_widths(units):
        return {layer.name: round(layer.width * units) for layer in layers.values() if layer.kind == "ROUTING"}

    return read_design(path, "", layers, tech_vias, default_widths)


def check_pins(lef_pins, before, after):
    drawn = {name for name, *_ in before.pins}
    if set(lef_pins) != drawn:
        missing = sorted(drawn ^ set(lef_pins))[:5]
        raise ParseError(f"the abstract and the earlier block differ in pins: {' '.join(missing)}")
    if sorted(before.pins) != sorted(after.pins):
        changed = sorted(set(before.pins) ^ set(after.pins))[:5]
        raise ParseError(f"the change moved, added or removed pin shapes: {changed}")


def obstruction_section(lines, macro):
    """Line numbers of the macro's OBS and of its END, and each layer's last line in it."""
    start = end = None
    in_macro = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words == ["OBS"]:
            start = number
        elif start is not None and words == ["END"]:
            end = number
            break
        elif in_macro and words[:2] == ["END", macro]:
            break
    if start is None or end is None:
        raise ParseError(f"macro {macro} has no OBS section")
    last = {}
    layer = None
    for number in range(start + 1, end):
        words = lines[number].replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] != ["RECT"]:
            raise ParseError(f"line {number + 1}: OBS statement that this script does not copy: {lines[number].strip()}")
        last[layer] = number
    return start, end, last


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def write_abstract(args):
    layers, tech_vias = read_tech(args.tech_lef)
    macros, _ = read_lef([args.lef])
    if args.master not in macros:
        raise ParseError(f"{args.lef}: no macro {args.master}")
    before = read_block(args.before, layers, tech_vias)
    after = read_block(args.after, layers, tech_vias)
    if before.units != after.units:
        raise ParseError("the two blocks have different database units")
    check_pins(macros[args.master].pins, before, after)
    added = new_shapes(before, after)
    unknown = sorted({layer for _, layer, *_ in added if layer not in layers})
    if unknown:
        raise ParseError(f"new shapes on layers that the technology does not route: {' '.join(unknown)}")

    with open_text(args.lef) as handle:
        lines = handle.read().split("\n")
    start, end, last = obstruction_section(lines, args.master)
    rectangles = {}
    for _, layer, *box in sorted(set(added)):
        rectangles.setdefault(layer, []).append(
            f"     RECT  {' '.join(microns(value, after.units) for value in box)} ;")
    inserts = {}
    for layer in sorted(rectangles, key=lambda name: layers[name].number):
        if layer in last:
            inserts.setdefault(last[layer], []).extend(rectangles[layer])
        else:
            inserts.setdefault(end - 1, []).extend([f"    LAYER {layer} ;"] + rectangles[layer])
    out = []
    for number, line in enumerate(lines):
        out.append(line)
        out.extend(inserts.get(number, []))
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(out))
    os.replace(args.out + ".new", args.out)
    counts = " ".join(f"{layer} {len(rectangles[layer])}" for layer in
                      sorted(rectangles, key=lambda name: layers[name].number))
    print(f"{args.out}: {sum(len(value) for value in rectangles.values())} obstructions added to the abstract "
          f"of {args.lef} ({counts}), pins as before")


def main():
    parser = argparse.ArgumentParser(description="The abstract of a metal-only change: the earlier abstract with "
                                                 "the new shapes as obstructions.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the earlier stepping's abstract")
    parser.add_argument("--master", required=True)
    parser.add_argument("--before", required=True, help="the earlier stepping's routed DEF of the block")
    parser.add_argument("--after", required=True, help="the changed block's routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_abstract(args)
    except (ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
