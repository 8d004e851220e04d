#!/usr/bin/env python3

import argparse
import sys


def site_points(args):
    first_x = (args.width - args.frame[0]) / 2
    first_y = (args.height - args.frame[1]) / 2
    half_pair = (args.strap_width + args.strap_gap) / 2
    points = {"VDD": [], "VSS": []}
    for row in range(args.rows):
        y = first_y + row * args.pitch
        for column in range(args.columns):
            x = first_x + column * args.pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            side = -1 if net == "VDD" else 1

            # Straps of the site's own net under its pad
            pairs = int(args.pad / 2 // args.strap_pitch) + 1
            straps = []
            for pair in range(-pairs, pairs + 1):
                strap = x + pair * args.strap_pitch + side * half_pair
                if abs(strap - x) <= args.pad / 2:
                    straps.append(strap)

            for strap in straps:
                for offset in args.offsets:
                    points[net].append((strap, y + offset))
    return points


def check_map(args):
    if abs(args.pitch / args.strap_pitch - round(args.pitch / args.strap_pitch)) > 1e-9:
        return f"a pitch of {args.pitch} um puts sites between the M9 pairs, which are {args.strap_pitch} um apart"
    first_x = (args.width - args.frame[0]) / 2
    first_y = (args.height - args.frame[1]) / 2
    reach = args.pad / 2
    last_x = first_x + (args.columns - 1) * args.pitch
    last_y = first_y + (args.rows - 1) * args.pitch
    if first_x < reach or first_y < reach or last_x > args.width - reach or last_y > args.height - reach:
        return "a pad of the map lies partly outside the die"
    return ""


def write_block(points):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net]]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 3):
            tail = "," if start + 3 < len(entries) else ""
            lines.append("  " + ", ".join(entries[start:start + 3]) + tail)
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Feed points of the cluster's bump sites, as the [power] block of its sign-off configuration.")
    parser.add_argument("width", type=float, help="die width, um")
    parser.add_argument("height", type=float, help="die height, um")
    parser.add_argument("--frame", type=float, nargs=2, default=[1440.0, 400.0],
                        help="frame centred on the die whose lower left corner is the first site, um")
    parser.add_argument("--pitch", type=float, default=40.0, help="site pitch of the checkerboard, um")
    parser.add_argument("--columns", type=int, default=37)
    parser.add_argument("--rows", type=int, default=11)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--offsets", type=float, nargs="+", default=[-6.0, 0.0, 6.0],
                        help="points along each strap under the pad, um from the site")
    parser.add_argument("--strap-pitch", type=float, default=40.0 / 6, help="M9 pair pitch, um")
    parser.add_argument("--strap-width", type=float, default=2.0)
    parser.add_argument("--strap-gap", type=float, default=1.0)
    args = parser.parse_args()

    problem = check_map(args)
    if problem:
        print(f"bump_sources: {problem}", file=sys.stderr)
        return 1
    print(write_block(site_points(args)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
