#!/usr/bin/env python3

import argparse
import math
import re
import sys

from layout_files import ParseError, component_box, kit_lefs, platform_dir, read_def, read_lef

# The flow names a group's cells spare_<group>_<kind> and their tie cells
# spare_<group>_<kind>_tie.
KINDS = {"inv": "INV", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI22", "xor": "XOR2", "flop": "SDFH"}
SPARE = re.compile(r"^(?:.*/)?spare_(\d+)_([a-z]+)(_tie)?$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Spare groups of one level, from its placed DEF: area share and reach.")
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block placed in the level")
    parser.add_argument("--platform", default="", help="kit platform folder (default: $PLATFORM_DIR)")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance to each spare kind, um")
    parser.add_argument("--least-share", type=float, default=1.5, help="smallest spare area share, percent")
    args = parser.parse_args()

    try:
        macros, _ = read_lef(kit_lefs(platform_dir(args.platform)) + args.lef)
        design = read_def(args.def_file)
    except (ParseError, OSError) as error:
        print(f"FAIL spares: cannot read the inputs: {error}")
        return 2
    units = design.units

    # AREAS
    # Cell area counts every standard cell, spares and ties included, but no
    # tap, filler or decap cell and no macro.
    cell_area = 0.0
    spare_area = 0.0
    tie_area = 0.0
    groups = {}
    cells = []
    faults = []
    for component in design.components:
        macro = macros.get(component.master)
        if macro is None:
            print(f"FAIL spares: no LEF for {component.master} ({component.name})")
            return 2
        if macro.macro_class.startswith("BLOCK") or PHYSICAL.match(component.master):
            continue
        if not component.status:
            faults.append(f"{component.name} is not placed")
            continue
        area = macro.width * macro.height
        cell_area += area
        match = SPARE.match(component.name)
        x0, y0, x1, y1 = component_box(component, macros, units)
        centre = ((x0 + x1) / 2.0 / units, (y0 + y1) / 2.0 / units)
        if not match:
            cells.append((component.name, centre))
            continue
        group, kind, tie = int(match.group(1)), match.group(2), match.group(3)
        if kind not in KINDS:
            faults.append(f"{component.name} is of no known spare kind")
            continue
        if tie:
            tie_area += area
            continue
        if not component.master.startswith(KINDS[kind]):
            faults.append(f"{component.name} is a {component.master}, not a {KINDS[kind]}")
        spare_area += area
        groups.setdefault(group, {})[kind] = centre
    if cell_area == 0.0:
        print(f"FAIL spares: no standard cells in {args.def_file}")
        return 2

    # GROUPS
    incomplete = [group for group, members in groups.items() if set(members) != set(KINDS)]
    for group in sorted(incomplete)[:5]:
        missing = ", ".join(sorted(set(KINDS) - set(groups[group])))
        faults.append(f"group spare_{group} lacks {missing}")
    share = 100.0 * spare_area / cell_area

    # REACH
    # Straight-line distance between cell centres. Spares of each kind sit in
    # square bins of the reach, so that each cell looks at its own bin and the
    # eight around it.
    bins = {kind: {} for kind in KINDS}
    for members in groups.values():
        for kind, (x, y) in members.items():
            bins[kind].setdefault((int(x // args.reach), int(y // args.reach)), []).append((x, y))
    worst = (0.0, "", "")
    uncovered = 0
    for name, (x, y) in cells:
        column, row = int(x // args.reach), int(y // args.reach)
        cell_worst = (0.0, "")
        for kind, kind_bins in bins.items():
            nearest = math.inf
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for sx, sy in kind_bins.get((column + dx, row + dy), ()):
                        nearest = min(nearest, math.hypot(sx - x, sy - y))
            if nearest > cell_worst[0]:
                cell_worst = (nearest, kind)
        if cell_worst[0] > args.reach:
            uncovered += 1
        if cell_worst[0] > worst[0]:
            worst = (cell_worst[0], name, cell_worst[1])

    # The share is judged on the six cells of each group. Their tie cells only
    # hold the inputs low, so they are printed apart.
    print(f"spare groups {len(groups)}, spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells "
          f"({share:.2f}%), tie cells {tie_area:.1f} um2 ({100.0 * (spare_area + tie_area) / cell_area:.2f}% "
          f"with them)")
    reach_text = "none" if math.isinf(worst[0]) else f"{worst[0]:.1f} um"
    print(f"farthest spare kind: {reach_text} ({worst[2]} from {worst[1]}), {uncovered} of {len(cells)} cells "
          f"beyond {args.reach:g} um")
    for fault in faults[:10]:
        print(f"  {fault}")
    if not groups:
        faults.append("no spare groups")
    failed = faults or uncovered or share < args.least_share
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} spares: {share:.2f}% of cell area (least {args.least_share:g}%), "
          f"{uncovered} cells beyond {args.reach:g} um of a complete group, {len(faults)} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
