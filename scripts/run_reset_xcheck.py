#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import subprocess
import sys

from cell_models import rvt_models, write_models
from layout_files import platform_dir

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def rtl_files():
    """The cluster's sources in the order that its design file gives."""
    with open(os.path.join(ROOT, "designs", "l2_cluster.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"]]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of l2_cluster, on the RTL or on netlists.")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist file (cluster and slice); without any, the RTL is simulated")
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh")))
    parser.add_argument("--platform", default="")
    parser.add_argument("--testbench", default=os.path.join(ROOT, "tb", "l2_reset_xcheck_tb.sv"))
    parser.add_argument("--rtl-rest", action="store_true",
                        help="take the modules that no netlist defines from the RTL")
    parser.add_argument("--cycles", type=int, default=600)
    args = parser.parse_args()

    label = "netlist" if args.netlist else "rtl"
    os.makedirs(args.out, exist_ok=True)
    try:
        platform = platform_dir(args.platform)
        missing = [path for path in args.netlist + [args.testbench] if not os.path.isfile(path)]
        if missing:
            raise FileNotFoundError(f"missing {', '.join(missing)}")
        models = sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.sv")))
        if args.netlist:
            files = write_models(platform, os.path.join(args.out, "cells")) + models + args.netlist
            if args.rtl_rest:
                label = "netlist and rtl"
                defined = set()
                for path in args.netlist:
                    defined |= set(re.findall(r"^\s*module\s+\\?(\w+)", open(path).read(), flags=re.M))
                files += [path for path in rtl_files()
                          if os.path.basename(path)[:-len(".sv")] not in defined]
        else:
            # the clock gate wrapper instantiates the kit's gate
            files = [path for path in rvt_models(platform) if "_SEQ_" in path] + models + rtl_files()
        files.append(args.testbench)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL reset_xcheck {label}: {error}")
        return 2

    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(args.out, "sim.log")
    command = [args.simulator, "l2_reset_xcheck_tb", file_list, log, f"+cycles={args.cycles}"]
    try:
        status = subprocess.run(command, timeout=3600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset_xcheck {label}: the simulator did not run: {error}")
        return 2

    text = open(log).read() if os.path.isfile(log) else ""
    summary = re.search(r"XCHECK cycles (\d+) ready (-?\d+) unknown (\d+)", text)
    verdict = re.search(r"^XCHECK (PASS|FAIL)\s*$", text, flags=re.M)
    for line in re.findall(r"^.*XCHECK (?:cycle \d+:|note:) .*$", text, flags=re.M)[:10]:
        print(line.strip())
    if not summary or not verdict:
        print(f"FAIL reset_xcheck {label}: no result in {log} (exit {status})")
        for line in text.splitlines()[-15:]:
            print(f"  {line}")
        return 2
    cycles, ready, unknown = summary.groups()
    passed = verdict.group(1) == "PASS" and status == 0
    print(f"{'PASS' if passed else 'FAIL'} reset_xcheck {label}: {unknown} unknown control outputs in "
          f"{cycles} cycles after reset, ready at cycle {ready} (simulator exit {status})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
