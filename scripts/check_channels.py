#!/usr/bin/env python3

import argparse
import sys

from layout_files import ParseError, component_box, read_def, read_lef, LefMacro


def main():
    parser = argparse.ArgumentParser(description="Widths of the plain channels between the slices placed in the cluster.")
    parser.add_argument("def_file", help="placed DEF of the cluster")
    parser.add_argument("--block", default="l2_slice", help="master of the slices")
    parser.add_argument("--block-lef", default="", help="LEF abstract of the slice")
    parser.add_argument("--block-def", default="", help="DEF of the slice, for its outline when no LEF is given")
    parser.add_argument("--count", type=int, default=8, help="slices expected")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel, um")
    args = parser.parse_args()

    try:
        if args.block_lef:
            macros, _ = read_lef([args.block_lef])
        elif args.block_def:
            outline = read_def(args.block_def)
            x0, y0, x1, y1 = outline.die
            macros = {args.block: LefMacro(args.block, "BLOCK", (x1 - x0) / outline.units,
                                           (y1 - y0) / outline.units)}
        else:
            raise ParseError("give the slice's LEF (--block-lef) or DEF (--block-def)")
        if args.block not in macros:
            raise ParseError(f"no macro {args.block} in the slice's view")
        design = read_def(args.def_file)
        units = design.units
        slices = [component for component in design.components if component.master == args.block]
        boxes = {component.name: component_box(component, macros, units) for component in slices
                 if component.status}
    except (ParseError, OSError) as error:
        print(f"FAIL channels: cannot read the inputs: {error}")
        return 2
    if len(boxes) != args.count:
        print(f"FAIL channels: {len(boxes)} placed {args.block} instances, expected {args.count}")
        return 1

    # ROWS
    # Slices whose vertical extents overlap form a row, and the channels are
    # the gaps between neighbours in a row. The spine between rows is not a
    # plain channel.
    rows = []
    for name, box in sorted(boxes.items(), key=lambda item: item[1][1]):
        for row in rows:
            if box[1] < row["top"] and row["bottom"] < box[3]:
                row["members"].append((name, box))
                row["bottom"] = min(row["bottom"], box[1])
                row["top"] = max(row["top"], box[3])
                break
        else:
            rows.append({"bottom": box[1], "top": box[3], "members": [(name, box)]})

    channels = []
    faults = []
    for row in rows:
        members = sorted(row["members"], key=lambda item: item[1][0])
        for (left, left_box), (right, right_box) in zip(members, members[1:]):
            width = (right_box[0] - left_box[2]) / units
            channels.append((width, left, right))
            if width < 0:
                faults.append(f"{left} overlaps {right} by {-width:.3f} um")
    if not channels:
        print("FAIL channels: no two slices side by side")
        return 1

    for width, left, right in channels:
        print(f"channel {left} | {right}: {width:.3f} um")
    widest = max(channels)
    for fault in faults:
        print(f"  {fault}")
    failed = faults or widest[0] > args.limit
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} channels: widest {widest[0]:.3f} um between {widest[1]} and {widest[2]} "
          f"(limit {args.limit:g} um), {len(rows)} rows of {', '.join(str(len(row['members'])) for row in rows)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
