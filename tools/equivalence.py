#!/usr/bin/env python3
import argparse
import gzip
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


def read_cells(libraries):
    # Pins, functions, clock gates and flops of every cell, from the Liberty views
    cells = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            parts = re.split(r"(?<!\w)pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            pins = {name: dict(re.findall(r"\b(direction|function|clock_gate_\w+_pin)\s*:\s*\"?([^\";]*)\"?\s*;", chunk))
                    for name, chunk in zip(parts[1::2], parts[2::2])}
            kind = re.search(r"\bclock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            storage = re.search(r"\bff\s*\([^)]*\)\s*\{([^{}]*)\}", body)
            cells[match.group(1)] = {
                "inputs": [name for name, pin in pins.items() if pin.get("direction") == "input"],
                "outputs": {name: pin.get("function", "").strip() for name, pin in pins.items()
                            if pin.get("direction") == "output"},
                "gate": kind.group(1) if kind else None,
                "roles": {role: name for name, pin in pins.items() for role in ("clock", "enable", "test", "out")
                          if pin.get("clock_gate_%s_pin" % role) == "true"},
                "flop": dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", storage.group(1))) if storage else None,
            }
    return cells


def ignored_inputs(cell, held):
    # Inputs of a flop, other than its clock, that its next state does not
    # read while the held pins keep their values. An expression that this
    # reading does not cover ignores nothing.
    expressions = [value for key, value in cell["flop"].items() if key in ("next_state", "clear", "preset")]
    if any(re.search(r"[^\w\s!*+&|()]", expression) for expression in expressions):
        return set()
    python = [re.sub(r"[*&]", " and ", re.sub(r"[+|]", " or ", expression.replace("!", " not ")))
              for expression in expressions]
    free = [pin for pin in cell["inputs"] if pin not in held]
    clocks = set(re.findall(r"\w+", cell["flop"].get("clocked_on", "")))
    ignored = set()
    for pin in free:
        if pin in clocks:
            continue
        others = [other for other in free if other != pin]
        for index in range(2 ** len(others)):
            values = dict(held, **{other: bool(index >> bit & 1) for bit, other in enumerate(others)})
            try:
                if any(eval(expression, {}, dict(values, **{pin: False})) !=
                       eval(expression, {}, dict(values, **{pin: True})) for expression in python):
                    break
            except (NameError, SyntaxError):
                return set()
        else:
            ignored.add(pin)
    return ignored


def merge_copies(path, libraries, constants, spares, report):
    # The clock tree copies a clock gate where its fan-out is large, and the
    # metal-only change takes spare flops as copies of registers. The checker
    # finds no partner for either copy, nor for the registers behind a copied
    # gate. Each copy is folded into its original where both are the same
    # cell and every input that the cell reads traces through plain buffers
    # to the same net, so that the two outputs are one function from the
    # first clock edge on. A clock gate copy (NAME_cloneN) that fails this
    # stops the proof. A spare flop without such a twin stays for the
    # checker to judge.
    cells = read_cells(libraries)
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);\n", text, flags=re.M | re.S):
        if match.group(1) in cells:
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            instances[match.group(2)] = (match.group(1), pins, match)
    # Buffer chains, traced only through nets with a single driver
    driven = {}
    drivers = {}
    for name, (master, pins, _) in instances.items():
        cell = cells[master]
        for pin in cell["outputs"]:
            driven[pins.get(pin)] = driven.get(pins.get(pin), 0) + 1
        if len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == cell["inputs"]:
            drivers[pins.get(list(cell["outputs"])[0])] = pins.get(cell["inputs"][0])
    for net in re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=", text, flags=re.M):
        driven[net] = driven.get(net, 0) + 1

    def source(net):
        seen = set()
        while net in drivers and driven[net] == 1 and net not in seen:
            seen.add(net)
            net = drivers[net]
        return net

    held = {name: value == "1" for name, value in (item.split("=") for item in constants)}
    ignored = {}

    def signature(name):
        master, pins, _ = instances[name]
        cell = cells[master]
        hold = {pin: held[source(pins.get(pin))] for pin in cell["inputs"] if source(pins.get(pin)) in held}
        key = (master, tuple(sorted(hold.items())))
        if key not in ignored:
            ignored[key] = ignored_inputs(cell, hold)
        return master, tuple((pin, source(pins.get(pin))) for pin in cell["inputs"] if pin not in ignored[key])

    pairs = []
    for name, (master, pins, _) in instances.items():
        original = re.sub(r"_clone\d+$", "", name)
        if original == name or not cells[master]["gate"]:
            continue
        if original not in instances:
            sys.exit("clock gate copy %s has no original gate" % name)
        cell = cells[master]
        original_master, original_pins, _ = instances[original]
        original_cell = cells[original_master]
        roles = [role for role in ("clock", "enable", "test") if role in cell["roles"]]
        if (cell["gate"], cell["roles"]) != (original_cell["gate"], original_cell["roles"]) \
                or {cell["roles"][role] for role in roles} != set(cell["inputs"]):
            sys.exit("clock gate copy %s is not the same gate as %s" % (name, original))
        for role in roles:
            if source(pins.get(cell["roles"][role])) != source(original_pins.get(cell["roles"][role])):
                sys.exit("clock gate copy %s differs from %s at its %s input" % (name, original, role))
        pairs.append((name, original))

    twins = {}
    for name, (master, _, _) in sorted(instances.items()):
        if cells[master]["flop"] and name not in spares:
            twins.setdefault(signature(name), name)
    for name in sorted(spares):
        if name in instances and cells[instances[name][0]]["flop"]:
            twin = twins.get(signature(name))
            if twin:
                pairs.append((name, twin))
            else:
                report.append("%s no twin\n" % name)

    merged = []
    removed = []
    for name, original in pairs:
        master, pins, match = instances[name]
        original_pins = instances[original][1]
        for pin in cells[master]["outputs"]:
            if pins.get(pin):
                if not original_pins.get(pin):
                    sys.exit("copy %s drives %s, which %s leaves open" % (name, pin, original))
                merged.append("assign %s = %s ;\n" % (pins[pin], original_pins[pin]))
        removed.append(match.span())
        report.append("%s %s\n" % (name, original))
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    close = text.rindex("endmodule")
    open(path, "w").write(text[:close] + "".join(merged) + text[close:])
    return len(pairs)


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
    parser.add_argument("--merge-copies", action="store_true",
                        help="fold copies of clock gates (NAME_cloneN) and spare flops that copy a register into the original")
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
    if args.merge_copies:
        merged = []
        count = merge_copies(os.path.join(inputs, "net.v"), args.lib, args.constant, set(args.keep_instance), merged)
        open(os.path.join(out, "copies.txt"), "w").write("".join(merged))
        print("%d copies merged" % count)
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
