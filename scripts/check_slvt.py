#!/usr/bin/env python3

import argparse
import re
import sys

from layout_files import ParseError, read_def, read_netlist

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def count_cells(path, top):
    """Kit cells by threshold, and the masters that are neither kit cells nor blocks."""
    if path.endswith(".def") or path.endswith(".def.gz"):
        masters = [component.master for component in read_def(path).components]
        blocks = set()
    else:
        modules = read_netlist([path])
        if top not in modules:
            raise ParseError(f"{path}: no module {top}")
        masters = [instance.master for instance in modules[top].instances]
        blocks = set(modules)
    counts = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for master in masters:
        match = KIT_CELL.match(master)
        if match:
            if not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
        elif master not in blocks:
            others[master] = others.get(master, 0) + 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level, from its netlist or DEF.")
    parser.add_argument("design", help="placed or routed DEF, or a netlist")
    parser.add_argument("--top", default="", help="module of a netlist (default: the file's only module)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram_256x64", "l2_slice"],
                        help="master that is not a standard cell")
    args = parser.parse_args()

    try:
        top = args.top
        if not top and not args.design.endswith((".def", ".def.gz")):
            modules = read_netlist([args.design])
            if len(modules) != 1:
                raise ParseError(f"{args.design}: {len(modules)} modules, name one with --top")
            top = next(iter(modules))
        counts, others = count_cells(args.design, top)
    except (ParseError, OSError) as error:
        print(f"FAIL slvt: cannot read the design: {error}")
        return 2

    unknown = {master: count for master, count in others.items() if master not in args.macro}
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5])
        print(f"FAIL slvt: masters that are neither kit cells nor known macros: {listed}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt: no standard cells in {args.design}")
        return 2

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt: {share:.1f}% of {total} cells are SLVT (limit {args.limit:g}%); "
          f"RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
