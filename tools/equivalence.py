#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_netlist(source, target, ports, instances, in_use):
    # Drop output ports that the reference lacks, keeping their nets as wires,
    # and the spare cells, which hold no function. A spare flop on a scan
    # chain becomes a wire from its scan input, so the chain stays driven;
    # with scan_en held at 0 nothing reads it. Spares that a metal-only
    # change has put to use stay, with the tie cells of their unused inputs.
    text = open(source).read()

    def replace(match):
        if match.group(1).removesuffix("_tie") in in_use:
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(0)))
        if "SI" in pins and pins.get("QN"):
            return " assign %s = %s;\n" % (pins["QN"], pins["SI"])
        return ""

    for prefix in instances:
        text = re.sub(r"^ *\w+ (%s\w*) \(.*?\);\n" % re.escape(prefix), replace, text, flags=re.M | re.S)
    header = re.search(r"^module \S+ ?\((.*?)\);", text, flags=re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput (\[\d+:\d+\] )?%s;" % re.escape(port), r"wire \1%s;" % port, text)
        text = re.sub(r"^\s*assign %s(\[\d+\])? = [^;]+;\n" % re.escape(port), "", text, flags=re.M)
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-instances", action="append", default=[])
    parser.add_argument("--keep-instance", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[],
                        help="NAME=VALUE held for --reset-cycles ticks at the start of both designs")
    parser.add_argument("--reset-cycles", default="4")
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("--held-bypass", action="store_true",
                        help="the constants hold a reset synchronizer's test bypass, so its clear no longer depends on the reset")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    strip_netlist(args.netlist, os.path.join(inputs, "net.v"), args.remove_port, args.remove_instances,
                  set(args.keep_instance))
    # Synthesis stages only serve as hints for the netlist they led to. A
    # netlist changed by an ECO afterwards goes without them, because the
    # hint ladder then spent the whole budget on the stepping B slice and
    # the plain search proved it in four minutes.
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "findings.txt")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    result = subprocess.run(reference + args.rtl, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(out, "ref.log"), "w").write(result.stdout)
    if result.returncode:
        sys.exit("gatesyn ref failed, see %s/ref.log" % out)

    # Where the RTL holds an x (reads past the end of a three-entry array),
    # the netlist may take any value there.
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "findings.txt")) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.lib),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
        "constants: {%s}" % constants,
        *(["reset: {%s}" % ", ".join("%s: %s" % tuple(item.split("=")) for item in args.reset),
           "reset_cycles: %s" % args.reset_cycles] if args.reset else []),
        *(["hints: ['in/stages']"] if args.stages else []),
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "report_json: report.json",
    ]
    # With several clocks eqcheck needs control_rule off, and then checks
    # neither glitches nor crossings, which the sign-off crossings check
    # covers. A clear that the held test bypass makes constant counts as
    # logic that cancels.
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.held_bypass:
        job.append("logic_that_cancels: allow")
    open(os.path.join(out, "job.yaml"), "w").write("\n".join(job) + "\n")
    with open(os.path.join(out, "eqcheck.log"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    print(open(os.path.join(out, "eqcheck.log")).read()[-2000:])
    # only 0 is a proof; 2 (no answer) is a failure too
    sys.exit(code)


if __name__ == "__main__":
    main()
