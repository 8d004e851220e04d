#!/usr/bin/env python3
import argparse
import math
import re
import sys

MACRO_HALO = 1.0
END_MARGIN = 2.0
UTILIZATION = 0.52
UTILIZATION_SLACK = 0.01
CHAINS = 4
SPARE_KINDS = ("inv", "nand", "nor", "aoi", "xor", "flop")
SPARE_REACH = 20.0
SLVT_SHARE = 0.32
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Failure(Exception):
    pass


# LEF AND DEF READING

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Failure("%s has no UNITS or DIEAREA" % path)
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        parts = sections(text)
        self.components = {}
        for item in statements(parts.get("COMPONENTS", "")):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            entry = {"master": words[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / self.dbu,
                             y=int(place.group(3)) / self.dbu, orient=place.group(4))
            self.components[words[1].replace("\\", "")] = entry
        self.pins = {}
        for item in statements(parts.get("PINS", "")):
            words = item.split()
            layer = re.search(r"\+ LAYER (\w+)", item)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\w+)", item)
            self.pins[words[1]] = {"layer": layer.group(1) if layer else None,
                                   "use": use.group(1) if use else "SIGNAL",
                                   "x": int(place.group(1)) / self.dbu if place else None,
                                   "y": int(place.group(2)) / self.dbu if place else None}
        self.blockages = []
        for item in statements(parts.get("BLOCKAGES", "")):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            layer = re.search(r"- LAYER (\w+)", item)
            if rect:
                self.blockages.append((layer.group(1) if layer else "PLACEMENT",
                                       [int(value) / self.dbu for value in rect.groups()]))
        self.special_shapes = []
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)",
                                 parts.get("SPECIALNETS", "")):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2.0
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            box = [(xs[0] - (half if ys[0] == ys[1] else half)) / self.dbu, (ys[0] - half) / self.dbu,
                   (xs[1] + half) / self.dbu, (ys[1] + half) / self.dbu]
            self.special_shapes.append((layer, box))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", parts.get("SPECIALNETS", "")))
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", parts.get("NETS", "")))
        self.nets = {}
        for item in statements(parts.get("NETS", "")):
            name = item.split()[1]
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        self.has_nets = "NETS" in parts


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


# CHECKS

def synthesized_area(path, sizes):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+) +\\?\S+ *\(", open(path).read(), re.M):
        if match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
    return area


def check_utilization(placed, floorplan, sizes, setup):
    # the floorplan is sized from the synthesized netlist, before scan
    if not SYNTH:
        raise Failure("no synthesized netlist given")
    area = synthesized_area(SYNTH, sizes)
    if area == 0.0:
        raise Failure("no cells in %s" % SYNTH)
    die = (floorplan.die[2] - floorplan.die[0]) * (floorplan.die[3] - floorplan.die[1])
    start = area / die
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed.components.values()
                      if not is_physical(c["master"]))
    line = "start %.1f%% (target %.0f%%), placed %.1f%%" % (100 * start, 100 * UTILIZATION, 100 * placed_area / die)
    if abs(start - UTILIZATION) > UTILIZATION_SLACK:
        raise Failure(line)
    return line


def macro_boxes(placed, sizes):
    return {name: box_of(c, sizes) for name, c in placed.components.items() if c["master"].startswith("fakeram")}


def check_keepouts(placed, floorplan, sizes, setup):
    macros = macro_boxes(placed, sizes)
    if len(macros) != 18:
        raise Failure("%d macros placed, 18 expected" % len(macros))
    row = [min(b[0] for b in macros.values()), min(b[1] for b in macros.values()),
           max(b[2] for b in macros.values()), max(b[3] for b in macros.values())]
    halos = [[b[0] - MACRO_HALO, b[1] - MACRO_HALO, b[2] + MACRO_HALO, b[3] + MACRO_HALO] for b in macros.values()]
    ends = [[placed.die[0], row[1], row[0], row[3]], [row[2], row[1], placed.die[2], row[3]]]
    faults = []
    for name, component in placed.components.items():
        if component["master"].startswith("fakeram") or component["status"] is None:
            continue
        box = box_of(component, sizes)
        if any(overlaps(box, halo) for halo in halos) and not is_physical(component["master"]):
            faults.append("%s inside a macro halo" % name)
        elif any(overlaps(box, end) for end in ends) and not is_physical(component["master"]):
            faults.append("%s in an end margin" % name)
    bands = [box for layer, box in placed.blockages if layer == TOP_LAYER]
    band_height = sum(box[3] - box[1] for box in bands)
    die_height = placed.die[3] - placed.die[1]
    if band_height < die_height / 3.0 - 0.064:
        faults.append("the M6 bands cover %.2f of %.2f um, less than a third" % (band_height, die_height))
    for layer, box in placed.special_shapes:
        if layer == TOP_LAYER and any(overlaps(box, band) for band in bands):
            faults.append("a supply strap on M6 crosses a band at y %.2f" % box[1])
            break
    if faults:
        raise Failure("; ".join(faults[:5]) + (" and %d more" % (len(faults) - 5) if len(faults) > 5 else ""))
    return "no cell in a macro halo or an end margin; M6 bands %.2f of %.2f um, free of straps" % (band_height, die_height)


def check_pin_sides(placed, floorplan, sizes, setup):
    width = placed.die[2] - placed.die[0]
    faults = []
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal:
        raise Failure("no signal pins")
    for name, pin in signal.items():
        if pin["y"] is None:
            faults.append("%s is not placed" % name)
            continue
        edge = "north" if abs(pin["y"] - placed.die[3]) < 0.2 else "south" if abs(pin["y"] - placed.die[1]) < 0.2 else "inside"
        wanted = "north" if name.startswith("core_") else "south"
        if edge != wanted:
            faults.append("%s on the %s edge, wanted %s" % (name, edge, wanted))
        if pin["layer"] != "M5":
            faults.append("%s on %s, wanted M5" % (name, pin["layer"]))
    clock = signal.get("clk")
    if clock and clock["x"] is not None and abs(clock["x"] - width / 2) > 1.0:
        faults.append("clk at x %.2f, not the middle %.2f" % (clock["x"], width / 2))
    for chain in range(CHAINS):
        low, high = width * chain / CHAINS, width * (chain + 1) / CHAINS
        for name in ("scan_in[%d]" % chain, "scan_out[%d]" % chain):
            pin = signal.get(name)
            if pin is None or pin["x"] is None or not low <= pin["x"] <= high:
                faults.append("%s outside its quarter %.0f to %.0f um" % (name, low, high))
    if faults:
        raise Failure("; ".join(faults[:5]) + (" and %d more" % (len(faults) - 5) if len(faults) > 5 else ""))
    return "%d signal pins: core port north, the rest south, all on M5" % len(signal)


def check_macro_orientation(placed, floorplan, sizes, setup):
    data = sorted((c["x"], name) for name, c in placed.components.items() if c["master"] == "fakeram_256x128")
    tags = sorted((c["x"], name) for name, c in placed.components.items() if c["master"] == "fakeram_256x64")
    if len(data) != 16 or len(tags) != 2:
        raise Failure("%d data and %d tag macros" % (len(data), len(tags)))
    faults = []
    order = []
    for x, name in data:
        match = re.search(r"u_data_q(\d)_w(\d)", name)
        order.append((int(match.group(1)), int(match.group(2))) if match else None)
    if order != sorted(order):
        faults.append("data macros not in quarter and way order: %s" % order)
    for index, (x, name) in enumerate(data):
        wanted = "FN" if index % 2 == 0 else "N"
        if placed.components[name]["orient"] != wanted:
            faults.append("%s is %s, wanted %s" % (name, ORIENT_NAMES.get(placed.components[name]["orient"]), ORIENT_NAMES[wanted]))
    if abs(tags[0][0] - tags[1][0]) > 0.01 or not data[7][0] < tags[0][0] < data[8][0]:
        faults.append("tag macros are not one column between quarters 1 and 2")
    for x, name in tags:
        if placed.components[name]["orient"] != "N":
            faults.append("%s is %s, wanted R0" % (name, ORIENT_NAMES.get(placed.components[name]["orient"])))
    for left, right in zip(data[0::2], data[1::2]):
        gap = placed.components[right[1]]["x"] - box_of(placed.components[left[1]], sizes)[2]
        if gap < 4.0:
            faults.append("%s and %s face a channel of %.2f um" % (left[1], right[1], gap))
    if faults:
        raise Failure("; ".join(faults))
    return "16 data macros in quarter order, facing in pairs (MY, R0); tags stacked R0 in the centre"


def check_chains(placed, floorplan, sizes, setup):
    if not placed.has_nets:
        raise Failure("the DEF has no NETS section")
    scan = {name for name, c in placed.components.items() if c["master"].startswith("SDFH")}
    by_driver = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if pin in ("QN", "Y") or inst == "PIN":
                by_driver.setdefault((inst, pin), []).append(net)
    net_pins = placed.nets

    def loads(net):
        return [(inst, pin) for inst, pin in net_pins[net] if pin not in ("QN", "Y")]

    def follow(net, seen):
        # the next scan input or scan output behind buffers and inverters
        found = []
        for inst, pin in loads(net):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SI" and inst in scan:
                found.append((inst, "SI"))
            elif inst in placed.components and re.match(r"(BUF|INV|HB)", placed.components[inst]["master"]) and inst not in seen:
                seen.add(inst)
                for out_net in by_driver.get((inst, "Y"), []):
                    found += follow(out_net, seen)
        return found

    lengths = []
    visited = set()
    faults = []
    for chain in range(CHAINS):
        start = [net for net, pins in net_pins.items() if ("PIN", "scan_in[%d]" % chain) in pins]
        if not start:
            raise Failure("scan_in[%d] drives no net" % chain)
        net, length, last = start[0], 0, None
        while True:
            nexts = follow(net, set())
            if len(nexts) != 1:
                faults.append("chain %d forks or stops after %d flops at %s" % (chain, length, last))
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % chain:
                    faults.append("chain %d ends at %s" % (chain, pin))
                break
            if inst in visited:
                faults.append("%s is on two chains" % inst)
                break
            visited.add(inst)
            length += 1
            last = inst
            outs = by_driver.get((inst, "QN"), [])
            if not outs:
                faults.append("%s drives nothing" % inst)
                break
            net = outs[0]
        lengths.append(length)
        if last and "first_stage" in last:
            faults.append("chain %d ends on the synchronizer stage %s" % (chain, last))
    plain = sorted(name for name, c in placed.components.items() if c["master"].startswith("DFF"))
    if plain:
        faults.append("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
    missing = scan - visited
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chains of %s flops are not balanced" % lengths)
    if faults:
        raise Failure("; ".join(faults))
    return "%d chains of %s flops, every scan flop on one" % (CHAINS, ", ".join(map(str, lengths)))


def check_routing_layers(placed, floorplan, sizes, setup):
    if not setup:
        raise Failure("no flow setup given")
    text = open(setup).read()
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+)(?: -clock (\w+)-(\w+))?", text)
    if not match:
        raise Failure("%s sets no routing layers" % setup)
    faults = []
    for top in (match.group(2), match.group(4)):
        if top and LAYERS.index(top) > LAYERS.index(TOP_LAYER):
            faults.append("the flow routes up to %s" % top)
    above = [layer for layer in placed.special_layers | placed.wire_layers
             if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER)]
    if above:
        faults.append("wires on %s" % ", ".join(sorted(above)))
    if faults:
        raise Failure("; ".join(faults))
    return "signal %s-%s, clock %s-%s, no shape above %s" % (match.group(1), match.group(2), match.group(3), match.group(4), TOP_LAYER)


def check_spares(placed, floorplan, sizes, setup):
    groups = {}
    for name, component in placed.components.items():
        match = re.match(r"spare_(\d+)_([a-z]+)$", name)
        if match and component["status"]:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = component
    complete = []
    for number, members in groups.items():
        if all(kind in members for kind in SPARE_KINDS):
            xs = [members[kind]["x"] for kind in SPARE_KINDS]
            ys = [members[kind]["y"] for kind in SPARE_KINDS]
            complete.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    if not complete:
        raise Failure("no complete spare group")
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for name, c in placed.components.items()
                     if name.startswith("spare_"))
    cell_area = 0.0
    far = []
    for name, component in placed.components.items():
        if component["status"] is None or component["master"].startswith("fakeram") or is_physical(component["master"]):
            continue
        width, height = sizes[component["master"]]
        cell_area += width * height
        x, y = component["x"] + width / 2, component["y"] + height / 2
        if min(math.hypot(x - gx, y - gy) for gx, gy in complete) > SPARE_REACH:
            far.append(name)
    line = "%d complete groups, %.1f%% of the cell area" % (len(complete), 100 * spare_area / cell_area)
    if far:
        raise Failure("%s; %d cells lie over %.0f um from a group, such as %s" % (line, len(far), SPARE_REACH, far[0]))
    return line + ", every cell within %.0f um" % SPARE_REACH


def check_slvt_share(placed, floorplan, sizes, setup):
    cells = [c["master"] for c in placed.components.values()
             if not c["master"].startswith("fakeram") and not is_physical(c["master"])]
    if not cells:
        raise Failure("no cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    line = "%d of %d cells SLVT (%.1f%%, limit %.0f%%)" % (slvt, len(cells), 100.0 * slvt / len(cells), 100 * SLVT_SHARE)
    if slvt > SLVT_SHARE * len(cells):
        raise Failure(line)
    return line


CHECKS = {
    "utilization": check_utilization,
    "keepouts": check_keepouts,
    "pin_sides": check_pin_sides,
    "macro_orientation": check_macro_orientation,
    "chains": check_chains,
    "routing_layers": check_routing_layers,
    "spares": check_spares,
    "slvt_share": check_slvt_share,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--setup")
    parser.add_argument("--synth")
    parser.add_argument("--checks", default=",".join(CHECKS))
    args = parser.parse_args()

    global SYNTH
    SYNTH = args.synth
    sizes = read_lef_sizes(args.lef)
    failed = 0
    try:
        placed = Def(args.placed)
        floorplan = Def(args.floorplan)
    except (OSError, Failure) as error:
        print("FAIL  read: %s" % error)
        return 1
    for name in args.checks.split(","):
        try:
            print("PASS  %-18s %s" % (name, CHECKS[name](placed, floorplan, sizes, args.setup)))
        except (Failure, KeyError, ValueError, IndexError, OSError) as error:
            print("FAIL  %-18s %s" % (name, error))
            failed += 1
    print("FLOORPLAN %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
