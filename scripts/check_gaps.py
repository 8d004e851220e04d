#!/usr/bin/env python3
"""Gaps at short edges and corners of M1 to M3 over a whole GDS.

Runs scripts/gaps.drc in KLayout on every shape of the layout (no windows)
and prints one line: PASS with the number of rules measured, or FAIL with
each broken rule's count and first places. A marker inside a placed block
is counted once, in the block's cell, for all of its instances. The report database is kept
beside it. Exit 0 on a pass, 1 on markers, 2 when the check could not run.
"""
import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK = os.path.join(ROOT, "scripts", "gaps.drc")
RULES = [f"M{n}.S.{r}" for n in (1, 2, 3) for r in (1, 2, 3, 4, 6)]


def fail(message, status=2):
    print(f"FAIL gaps: {message}")
    sys.exit(status)


def read_report(path):
    """The count and places of each category in a KLayout report database."""
    try:
        tree = ET.parse(path)
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} not read: {error}")
    root = tree.getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"report {path} has no category for {', '.join(missing)}")
    counts = {rule: [] for rule in RULES}
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        if category not in counts:
            fail(f"report {path} has a marker of unknown category {category!r}")
        value = item.find("values/value")
        counts[category].append((item.findtext("cell") or "", value.text if value is not None else ""))
    return counts


def place(value):
    """The first point of an edge pair 'edge-pair: (x1,y1;x2,y2)|(...)'."""
    text = value.split(":", 1)[-1].strip()
    first = text.split(";", 1)[0].lstrip("(")
    return "(" + first + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="KLayout report database to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default=shutil.which("klayout") or "klayout")
    args = parser.parse_args()

    args.gds = os.path.abspath(args.gds)
    args.report = os.path.abspath(args.report)
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if os.path.exists(args.report):
        os.remove(args.report)
    command = [args.klayout, "-b", "-r", DECK, "-rd", f"input={args.gds}", "-rd", f"top_cell={args.top}",
               "-rd", f"report={args.report}", "-rd", f"threads={args.threads}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"KLayout did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(args.report):
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        fail(f"KLayout exited {result.returncode}: {' | '.join(tail)}")

    counts = read_report(args.report)
    broken = {rule: values for rule, values in counts.items() if values}
    if broken:
        parts = []
        for rule, values in broken.items():
            places = ", ".join(f"{place(value)} in {cell}" for cell, value in values[:3])
            cells = {}
            for cell, _ in values:
                cells[cell] = cells.get(cell, 0) + 1
            by_cell = ", ".join(f"{count} in {cell}" for cell, count in cells.items())
            parts.append(f"{rule} {len(values)} ({by_cell}) at {places}{' ...' if len(values) > 3 else ''}")
        total = sum(len(v) for v in broken.values())
        print(f"FAIL gaps: {total} marker{'' if total == 1 else 's'} in {args.gds}: " + "; ".join(parts))
        sys.exit(1)
    print(f"PASS gaps: no marker of {len(RULES)} rules in {args.gds} (whole layout)")


if __name__ == "__main__":
    main()
