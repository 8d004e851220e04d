#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from layout_files import platform_dir

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def rvt_models(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            raise FileNotFoundError(f"{folder}: {len(found)} RVT model files of group {group}")
        files.append(found[0])
    return files


# The kit ships models of its RVT cells only. The LVT and SLVT copies differ
# in the name suffix alone, so they are written from the RVT text, and the
# UDPs of each file sit behind include guards, so the copies can be read
# together. Flop and latch outputs get a 50 ps delay in every copy, because
# without specify paths the clock tree and clock gates switch in zero time,
# and a flop behind one more buffer than its predecessor in a chain would
# otherwise take the new value in the same edge.
def write_models(platform, out_dir):
    """File list of the models at the three thresholds."""
    os.makedirs(out_dir, exist_ok=True)
    listed = []
    for source in rvt_models(platform):
        with open(source) as handle:
            text = handle.read()
        text, outputs = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.05) (\2, \3);", text,
                                flags=re.M)
        if "_SEQ_" in source and outputs == 0:
            raise OSError(f"{source}: no flop outputs found to delay")
        for suffix in ("R", "L", "SL"):
            target = os.path.join(out_dir, os.path.basename(source).replace("_RVT_", f"_{suffix}VT_"))
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            if not os.path.exists(target) or open(target).read() != copy:
                with open(target, "w") as handle:
                    handle.write(copy)
            listed.append(target)
    return listed


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models at all three thresholds.")
    parser.add_argument("out_dir")
    parser.add_argument("--platform", default="")
    args = parser.parse_args()
    try:
        for path in write_models(platform_dir(args.platform), args.out_dir):
            print(path)
    except OSError as error:
        print(f"FAIL cell models: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
