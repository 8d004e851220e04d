#!/usr/bin/env python3

import argparse
import sys

from layout_files import ParseError, platform_dir, read_def, read_lef, tech_lef


def near(y, shapes, m6):
    """A minimum-width wire on the track at y overlaps a shape or comes closer than the spacing."""
    # a tenth of a nanometre of slack against rounding of microns
    reach = m6.width / 2.0 + m6.spacing - 1e-4
    return any(y0 < y + reach and y - reach < y1 for y0, y1 in shapes)


def from_lef(path, block, m6):
    """Tracks that cross the abstract's whole width without meeting an M6 shape."""
    macros, _ = read_lef([path])
    if block not in macros:
        raise ParseError(f"{path}: no macro {block}")
    macro = macros[block]
    shapes = [(y0, y1) for layer, x0, y0, x1, y1 in macro.obstructions if layer == "M6"]
    # The top connects to the feedthrough pins, so they do not take its tracks.
    for name, pin in macro.pins.items():
        if name.startswith("ft_"):
            continue
        shapes += [(y0, y1) for layer, x0, y0, x1, y1 in pin.shapes if layer == "M6"]
    # The first track is placed so that its wire lies inside the outline, as
    # the flow's track grid does.
    first = max(m6.offset, m6.width / 2.0)
    count = int((macro.height - m6.width / 2.0 - first) / m6.pitch + 1e-6) + 1
    positions = [first + index * m6.pitch for index in range(count)]
    free = [y for y in positions if not near(y, shapes, m6)]
    return len(free), count, None


def from_def(path, m6):
    """Tracks that an M6 routing blockage across the whole width keeps from the slice, with no M6 wire of it.

    A track is kept from the slice when a wire on it would overlap a blockage
    or come closer than the spacing. Wires are read from NETS and SPECIALNETS.
    Vias are not read, because every via that lands on M6 ends an M6 wire."""
    design = read_def(path, want_routing=True)
    units = design.units
    x_low, _, x_high, _ = design.die
    tracks = [track for track in design.tracks if track[0] == "Y" and "M6" in track[4]]
    if len(tracks) != 1:
        raise ParseError(f"{path}: {len(tracks)} horizontal M6 track patterns, expected one")
    _, start, count, step, _ = tracks[0]
    positions = [(start + index * step) / units for index in range(count)]

    bands = [(y0 / units, y1 / units) for layer, x0, y0, x1, y1 in design.blockages
             if layer == "M6" and x0 <= x_low and x1 >= x_high]
    if not bands:
        raise ParseError(f"{path}: no M6 blockage spans the die")
    reserved = [y for y in positions if near(y, bands, m6)]
    wires = [(y0 / units, y1 / units) for layer, x0, y0, x1, y1 in design.wires if layer == "M6"]
    free = [y for y in reserved if not near(y, wires, m6)]
    return len(free), count, len(reserved)


def main():
    parser = argparse.ArgumentParser(description="Share of the slice's M6 tracks that are left free for the cluster top.")
    parser.add_argument("view", help="LEF abstract or DEF of the slice")
    parser.add_argument("--block", default="l2_slice", help="macro name in the LEF")
    parser.add_argument("--platform", default="", help="kit platform folder (default: $PLATFORM_DIR)")
    parser.add_argument("--least", type=float, default=1.0 / 3.0, help="smallest free share")
    args = parser.parse_args()

    try:
        _, layers = read_lef([tech_lef(platform_dir(args.platform))])
        m6 = layers["M6"]
        if m6.direction != "HORIZONTAL" or not m6.width or not m6.pitch:
            raise ParseError("M6 in the technology LEF is not a horizontal layer with width and pitch")
        if args.view.endswith((".lef", ".lef.gz")):
            free, total, reserved = from_lef(args.view, args.block, m6)
        else:
            free, total, reserved = from_def(args.view, m6)
    except (ParseError, OSError, KeyError) as error:
        print(f"FAIL m6_share: cannot read {args.view}: {error}")
        return 2
    if total == 0:
        print(f"FAIL m6_share: no M6 tracks in {args.view}")
        return 2

    share = free / total
    if reserved is not None:
        print(f"M6 tracks kept from the slice by its blockages {reserved}, of which {reserved - free} meet slice wires")
    verdict = "PASS" if share >= args.least - 1e-12 else "FAIL"
    print(f"{verdict} m6_share: {free} of {total} M6 tracks free for the top ({100.0 * share:.2f}%, "
          f"least {100.0 * args.least:.2f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
