#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

from cell_models import write_models
from layout_files import ParseError, kit_lefs, platform_dir, read_lef, read_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = {"l2_slice": 4, "l2_cluster": 37}
MARGIN = 128


# STRUCTURE
# Each chain is traced back from its scan output through buffers, inverters,
# lockup latches, XOR2 and XNOR2 gates with one input on a tie cell, and scan
# flops (scan input to QN) to a scan input port.

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.memo = {}

    def drivers(self, module):
        if "drivers" not in self.memo.setdefault(module.name, {}):
            aliases = dict(module.assigns)
            drivers = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if self.is_output(instance.master, pin):
                        for offset, bit in enumerate(bits):
                            drivers[bit] = (instance, pin, offset, len(bits))
            self.memo[module.name]["drivers"] = (aliases, drivers)
        return self.memo[module.name]["drivers"]

    def is_output(self, master, pin):
        if master in self.cells:
            lef_pin = self.cells[master].pins.get(pin)
            return lef_pin is not None and lef_pin.direction == "OUTPUT"
        if master in self.modules:
            sub = self.modules[master]
            return any(self.direction(sub, bit) == "output" for bit in self.port_bits(sub, pin))
        raise ParseError(f"no model or LEF for {master}")

    @staticmethod
    def port_bits(module, port):
        if port in module.widths:
            msb, lsb = module.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]

    @staticmethod
    def direction(module, bit):
        return module.directions.get(bit)

    def trace(self, module, bit):
        """(input port bit reached, scan flops, inversions, fault) from a net bit back."""
        key = (module.name, bit)
        if key in self.memo:
            return self.memo[key]
        aliases, drivers = self.drivers(module)
        flops = 0
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if bit in seen:
                result = (None, flops, inversions, f"loop at {bit}")
                break
            seen.add(bit)
            if bit in aliases:
                bit = aliases[bit]
                continue
            if bit.startswith("1'b"):
                result = (None, flops, inversions, f"tied to {bit}")
                break
            if self.direction(module, bit) == "input":
                result = (bit, flops, inversions, None)
                break
            if bit not in drivers:
                result = (None, flops, inversions, f"{bit} has no driver")
                break
            instance, pin, offset, width = drivers[bit]
            master = instance.master
            if master in self.modules:
                sub = self.modules[master]
                port_bit = self.port_bits(sub, pin)[offset]
                reached, sub_flops, sub_inversions, fault = self.trace(sub, port_bit)
                flops += sub_flops
                inversions += sub_inversions
                if fault:
                    result = (None, flops, inversions, f"{instance.name}: {fault}")
                    break
                port, _, index = reached.partition("[")
                sub_bits = self.port_bits(sub, port)
                position = sub_bits.index(reached)
                bit = instance.pins[port][position]
                continue
            input_pin = None
            if master.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                input_pin = "SI"
            elif re.match(r"^(BUF|HB|CKBUF)", master):
                input_pin = "A"
            elif re.match(r"^(INV|CKINV)", master):
                inversions += 1
                input_pin = "A"
            elif re.match(r"^D[HL]Lx", master) and pin == "Q":
                input_pin = "D"
            elif re.match(r"^X(N?)OR2", master):
                input_pin, inverted = self.held_gate_input(module, instance, master.startswith("XNOR"))
                inversions += inverted
            if input_pin is None or input_pin not in instance.pins:
                result = (None, flops, inversions, f"passes through {instance.name} ({master}/{pin})")
                break
            bit = instance.pins[input_pin][0]
        self.memo[key] = result
        return result

    def constant(self, module, bit):
        """0 or 1 for a bit that a tie cell or a literal holds, else None."""
        aliases, drivers = self.drivers(module)
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        if bit in ("1'b0", "1'b1"):
            return int(bit[-1])
        master = drivers[bit][0].master if bit in drivers else ""
        if master.startswith("TIELO"):
            return 0
        if master.startswith("TIEHI"):
            return 1
        return None

    def held_gate_input(self, module, instance, inverting):
        """(input pin, inversion) of an XOR2 or XNOR2 with one input held, or (None, 0)."""
        held = {pin: self.constant(module, instance.pins[pin][0]) for pin in ("A", "B") if pin in instance.pins}
        free = [pin for pin, value in held.items() if value is None]
        if len(held) != 2 or len(free) != 1:
            return None, 0
        value = held["B" if free[0] == "A" else "A"]
        return free[0], int(value != inverting)

    def scan_flops(self, module_name, stack=()):
        if module_name in stack:
            raise ParseError(f"{module_name} instantiates itself")
        count = 0
        for instance in self.modules[module_name].instances:
            if instance.master.startswith("SDFH"):
                count += 1
            elif instance.master in self.modules:
                count += self.scan_flops(instance.master, stack + (module_name,))
        return count


def expected_chains(modules, cells, top, chains):
    tracer = Tracer(modules, cells)
    results = []
    for chain in range(chains):
        reached, flops, inversions, fault = tracer.trace(modules[top], f"scan_out[{chain}]")
        if fault is None and reached != f"scan_in[{chain}]":
            fault = f"starts at {reached}"
        results.append((flops, inversions % 2, fault))
    return results, tracer.scan_flops(top)


def read_flow_log(path, chains):
    """Chain lengths that the flow reports: every chain of the slice, the top's own chains of the cluster."""
    text = open(path).read()
    slice_line = re.findall(r"^SCAN chains of ([\d, ]+) flops$", text, flags=re.M)
    cluster_line = re.findall(r"^SCAN chains 32 to 35 of ([\d, ]+) flops, chain 36 of (\d+)$", text, flags=re.M)
    if slice_line and chains == 4:
        lengths = [int(value) for value in slice_line[-1].split(",")]
        first = 0
    elif cluster_line and chains == 37:
        lengths = [int(value) for value in cluster_line[-1][0].split(",")] + [int(cluster_line[-1][1])]
        first = 32
    else:
        raise ParseError(f"{path}: no SCAN chains line for {chains} chains")
    if first + len(lengths) != chains:
        raise ParseError(f"{path}: {len(lengths)} chain lengths, expected {chains - first}")
    return {first + index: length for index, length in enumerate(lengths)}


# SIMULATION

def measure(inputs, samples, chain, longest):
    """Delay and polarity at which the chain's output repeats its input, or None."""
    cycles = len(inputs)
    column_in = [row[-1 - chain] for row in inputs]
    column_out = [row[-1 - chain] for row in samples]
    for delay in range(0, min(longest, cycles - MARGIN) + 1):
        first = column_out[delay]
        if first not in "01" or column_in[0] not in "01":
            continue
        inverted = first != column_in[0]
        match = True
        for cycle in range(delay, cycles):
            value = column_out[cycle]
            if value not in "01" or (value != column_in[cycle - delay]) != inverted:
                match = False
                break
        if match:
            return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist, chain by chain.")
    parser.add_argument("netlist", nargs="+", help="stitched netlist files, the top's and its blocks'")
    parser.add_argument("--top", default="l2_slice", choices=sorted(CHAINS))
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--flow-log", default="", help="the flow's log, whose SCAN line gives the chain lengths")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh")))
    parser.add_argument("--platform", default="")
    parser.add_argument("--testbench", default=os.path.join(ROOT, "tb", "l2_scan_shift_tb.sv"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    chains = CHAINS[args.top]

    # EXPECTED CHAINS
    try:
        platform = platform_dir(args.platform)
        cells, _ = read_lef(kit_lefs(platform))
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise ParseError(f"no module {args.top} in {' '.join(args.netlist)}")
        expected, scan_flops = expected_chains(modules, cells, args.top, chains)
        flow_lengths = read_flow_log(args.flow_log, chains) if args.flow_log else {}
    except (ParseError, OSError) as error:
        print(f"FAIL scan_shift {args.top}: cannot read the netlist: {error}")
        return 2

    # SIMULATION
    os.makedirs(args.out, exist_ok=True)
    longest = max(flops for flops, _, _ in expected)
    cycles = longest + MARGIN
    try:
        models = sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.sv")))
        files = write_models(platform, os.path.join(args.out, "cells")) + models + args.netlist + [args.testbench]
    except OSError as error:
        print(f"FAIL scan_shift {args.top}: {error}")
        return 2
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(args.out, "sim.log")
    command = [args.simulator, "l2_scan_shift_tb", file_list, log, f"+cycles={cycles}", f"+seed={args.seed}"]
    if args.top == "l2_cluster":
        command.append("+define+SCAN_CLUSTER")
    try:
        status = subprocess.run(command, timeout=3600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift {args.top}: the simulator did not run: {error}")
        return 2
    text = open(log).read() if os.path.isfile(log) else ""
    inputs = re.findall(r"^SHIFT \d+ ([01xzXZ]+)$", text, flags=re.M)
    samples = re.findall(r"^SAMPLE \d+ ([01xzXZ]+)$", text, flags=re.M)
    if status != 0 or "SHIFT DONE" not in text or len(inputs) != cycles or len(samples) != cycles:
        print(f"FAIL scan_shift {args.top}: the simulation did not finish (exit {status}, "
              f"{len(samples)} of {cycles} cycles), see {log}")
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
        return 2
    samples = [row.lower() for row in samples]

    # COMPARISON
    faults = 0
    for chain, (flops, inversion, fault) in enumerate(expected):
        seen = measure(inputs, samples, chain, cycles)
        flow = flow_lengths.get(chain)
        problems = []
        if fault:
            problems.append(f"netlist: {fault}")
        if seen is None:
            problems.append("the input pattern never comes out")
        else:
            delay, inverted = seen
            if delay != flops:
                problems.append(f"shifts through {delay} flops, {flops} on the chain")
            if inverted != bool(inversion):
                problems.append("comes out inverted" if inverted else "comes out not inverted")
        if flow is not None and flow != flops:
            problems.append(f"the flow stitched {flow}")
        length = "none" if seen is None else str(seen[0])
        polarity = "" if seen is None else (" inverted" if seen[1] else "")
        state = "ok" if not problems else "; ".join(problems)
        print(f"chain {chain}: {flops} flops, shift length {length}{polarity}: {state}")
        faults += bool(problems)

    on_chains = sum(flops for flops, _, _ in expected)
    if on_chains != scan_flops:
        print(f"  {scan_flops - on_chains} of {scan_flops} scan flops are on no chain")
        faults += 1
    verdict = "PASS" if faults == 0 else "FAIL"
    print(f"{verdict} scan_shift {args.top}: {chains} chains, {on_chains} of {scan_flops} scan flops on them, "
          f"longest {longest}, {faults} faults")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
