#!/usr/bin/env python3

import argparse
import os
import sys

from layout_files import ParseError, open_text, read_lef
from top_wires import new_shapes, read_design, read_tech, touches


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


# New metal of a pin's own net on the pin's layer that runs on from the pin
# is written as further shapes of that pin, not as obstructions. A top wire
# of the same net may lie over it, as over the pin itself, where an
# obstruction would read as a short.
def pin_extensions(after, added):
    """{index into added: pin} of the new shapes that continue a pin on its layer."""
    net_of_pin = {pin: net for net, connections, _ in after.nets for inst, pin in connections if inst == "PIN"}
    extensions = {}
    for name, layer, *box in after.pins:
        reached = [tuple(box)]
        candidates = {index: shape[2:] for index, shape in enumerate(added)
                      if shape[0] == net_of_pin.get(name) and shape[1] == layer and index not in extensions}
        grown = True
        while grown:
            grown = False
            for index, shape in list(candidates.items()):
                if any(touches(shape, other) for other in reached):
                    extensions[index] = name
                    reached.append(shape)
                    del candidates[index]
                    grown = True
    return extensions


def pin_port_end(lines, macro, pin, layer):
    """The line after which a rectangle on the layer joins the pin's first port."""
    in_macro = in_pin = in_port = False
    current = None
    last = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words == ["PIN", pin]:
            in_pin = True
        elif in_pin and words == ["PORT"]:
            in_port = True
        elif in_port and words[:1] == ["LAYER"]:
            current = words[1]
        elif in_port and words[:1] == ["RECT"] and current == layer:
            last = number
        elif in_port and words == ["END"]:
            break
    if last is None:
        raise ParseError(f"pin {pin} of {macro} has no port on {layer}")
    return last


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

    extended = pin_extensions(after, added)
    with open_text(args.lef) as handle:
        lines = handle.read().split("\n")
    start, end, last = obstruction_section(lines, args.master)
    inserts = {}
    for pin, layer, *box in sorted({(pin, *added[index][1:]) for index, pin in extended.items()}):
        inserts.setdefault(pin_port_end(lines, args.master, pin, layer), []).append(
            f"        RECT  {' '.join(microns(value, after.units) for value in box)} ;")
    rectangles = {}
    for _, layer, *box in sorted({shape for index, shape in enumerate(added) if index not in extended}):
        rectangles.setdefault(layer, []).append(
            f"     RECT  {' '.join(microns(value, after.units) for value in box)} ;")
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
          f"of {args.lef} ({counts}), {len(extended)} shapes added to pins: "
          f"{' '.join(sorted(set(extended.values()))) or 'none'}")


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
