#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

from layout_files import ParseError, _statements, open_text, read_lef

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
VIA_PARAMETERS = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# TECHNOLOGY
# Each layer's clearance to a foreign wire, as the technology LEF gives it.
# A side keeps the spacing or the end-of-line keep-out's side extension,
# whichever is wider. A line end keeps the end-to-end spacing or the
# keep-out's forward and backward extensions. A cut keeps its spacing.
class Layer:
    def __init__(self, name, kind, number):
        self.name = name
        self.kind = kind
        self.number = number
        self.width = 0.0
        self.spacing = 0.0
        self.end_to_end = 0.0
        self.keepout_side = 0.0
        self.keepout_end = 0.0
        self.keepout_width = 0.0
        self.keepout_backward = 0.0
        self.keepout_forward = 0.0
        self.keepout_corners = False
        self.eol_width = 0.0
        self.eol_space = 0.0
        self.eol_within = 0.0
        self.wide_spacing = 0.0
        self.spacing_rows = []    # (width, spacing)

    def margins(self, units):
        side = max(self.spacing, self.keepout_side)
        end = max(side, self.end_to_end, self.keepout_end)
        return ceil_units(side, units), ceil_units(end, units)


def ceil_units(microns, units):
    return int(-(-round(microns * units * 1000) // 1000))


def read_tech(path):
    """Routing and cut layers in order, and the fixed vias, from a technology LEF."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    keepout_open = False
    with open_text(path) as handle:
        text = handle.read()
    for raw in text.splitlines():
        line = raw.split("#", 1)[0].strip()
        words = line.replace(";", " ; ").replace('"', " ").split()
        if not words:
            continue
        if layer is None and via is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = Layer(words[1], "", len(layers))
            elif words[0] == "VIA" and len(words) >= 2:
                via = (words[1], [])
            continue
        if layer is not None and keepout_open:
            # the keep-out rule's statement running on
            layer.keepout_corners |= "CORNERONLY" in words
            keepout_open = ";" not in words
            continue
        if layer is not None:
            if words[0] == "END" and words[1:2] == [layer.name]:
                if layer.kind in ("ROUTING", "CUT"):
                    layers[layer.name] = layer
                layer = None
            elif words[0] == "TYPE":
                layer.kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and not layer.width:
                layer.width = float(words[1])
            elif words[0] == "SPACING" and len(words) >= 3 and not layer.spacing:
                layer.spacing = float(words[1])
            elif "ENDOFLINE" in words:
                layer.eol_space = float(words[words.index("SPACING") + 1])
                layer.eol_width = float(words[words.index("ENDOFLINE") + 1])
                layer.eol_within = float(words[words.index("WITHIN") + 1])
                if "ENDTOEND" in words:
                    layer.end_to_end = float(words[words.index("ENDTOEND") + 1])
            elif "ENDTOEND" in words:
                layer.end_to_end = float(words[words.index("ENDTOEND") + 1])
            elif "EXTENSION" in words:
                backward, side, forward = (float(value) for value in words[words.index("EXTENSION") + 1:][:3])
                layer.keepout_side = side
                layer.keepout_end = max(backward, forward)
                layer.keepout_backward = backward
                layer.keepout_forward = forward
                if "EOLKEEPOUT" in words:
                    layer.keepout_width = float(words[words.index("EOLKEEPOUT") + 1])
                layer.keepout_corners = "CORNERONLY" in words
                keepout_open = ";" not in words
            elif words[0] == "WIDTH" and len(words) >= 3 and re.fullmatch(r"[\d.]+", words[2]):
                # a row of the spacing table
                layer.wide_spacing = max(layer.wide_spacing, float(words[2]))
                layer.spacing_rows.append((float(words[1]), float(words[2])))
            elif words[0] == "DEFAULT" and layer.kind == "CUT" and not layer.spacing:
                layer.spacing = float(words[1])
            continue
        if words[0] == "END" and words[1:2] == [via[0]]:
            vias[via[0]] = via[1]
            via = None
        elif words[0] == "LAYER":
            via_layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            via[1].append((via_layer, x0, y0, x1, y1))
    return layers, vias


# DEF
# Only what this script needs: the die, the components of one master, the
# generated vias, non-default widths and every net's routing with the block
# pins it reaches. Statements that it can't read stop it.
class Design:
    def __init__(self):
        self.units = 0
        self.blocks = []    # (name, x, y, orient)
        self.vias = {}      # name -> [(layer, x0, y0, x1, y1)] in DEF units
        self.rules = {}     # non-default rule -> {layer: width}
        self.nets = []      # (name, {(block, pin)}, [(layer, x0, y0, x1, y1)])
        self.pins = []      # (name, layer, x0, y0, x1, y1) of the design's own pins
        self.special = set()


def read_design(path, master, layers, tech_vias, default_widths):
    design = Design()
    with open_text(path) as handle:
        text = handle.read()
    section = None
    vias = None
    for number, statement in _statements(text):
        words = statement.split()
        where = f"{path}:{number}"
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES",
                              "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                section = words[0]
            continue
        if section == "COMPONENTS" and len(words) > 2 and words[2] == master:
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not placed:
                raise ParseError(f"{where}: {words[1]} is not placed")
            design.blocks.append((words[1], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
        elif section == "VIAS":
            design.vias[words[1]] = read_via(where, statement, layers)
        elif section == "NONDEFAULTRULES":
            widths = {}
            for layer, width in re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement):
                widths[layer] = int(width)
            design.rules[words[1]] = widths
        elif section in ("NETS", "SPECIALNETS"):
            if vias is None:
                vias = {name: [(layer, *(round(value * design.units) for value in box)) for layer, *box in shapes]
                        for name, shapes in tech_vias.items()}
                vias.update(design.vias)
                widths = default_widths(design.units)
            design.nets.append(read_net(where, statement, section == "SPECIALNETS", vias, design.rules, widths))
            if section == "SPECIALNETS":
                design.special.add(design.nets[-1][0])
        elif section == "PINS":
            design.pins.extend(read_pin(where, statement))
    if not design.units:
        raise ParseError(f"{path}: no UNITS")
    return design


def read_via(where, statement, layers):
    """A generated via's shapes around its origin, from rectangles or a via rule."""
    shapes = [(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
              for layer, x0, y0, x1, y1 in
              ((match[0], *(int(value) for value in match[1:])) for match in
               re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement))]
    if shapes:
        return shapes
    words = statement.split()
    if "VIARULE" not in words:
        raise ParseError(f"{where}: via {words[1]} has neither rectangles nor a rule")
    values = {}
    for key, count in VIA_PARAMETERS.items():
        if key in words:
            start = words.index(key) + 1
            values[key] = [int(value) for value in words[start:start + count]]
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    cut_x, cut_y = values["CUTSIZE"]
    space_x, space_y = values.get("CUTSPACING", (0, 0))
    rows, columns = values.get("ROWCOL", (1, 1))
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    origin_x, origin_y = values.get("ORIGIN", (0, 0))
    offset = values.get("OFFSET", (0, 0, 0, 0))
    span_x = columns * cut_x + (columns - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    left = origin_x - span_x // 2
    low = origin_y - span_y // 2
    # An array of cuts counts as one box, which is all that the spacing to a
    # foreign cut needs and keeps the power grid's long via rows cheap.
    shapes.append((cut, left, low, left + span_x, low + span_y))
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                         (top, top_x, top_y, offset[2], offset[3])):
        shapes.append((layer, left - enclose_x + shift_x, low - enclose_y + shift_y,
                       left + span_x + enclose_x + shift_x, low + span_y + enclose_y + shift_y))
    return shapes


def read_pin(where, statement):
    name = statement.split()[1]
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if not place:
        return []
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            statement):
        box = orient_box((int(x0), int(y0), int(x1), int(y1)), orient)
        shapes.append((name, layer, box[0] + x, box[1] + y, box[2] + x, box[3] + y))
    return shapes


def read_net(where, statement, special, vias, rules, widths):
    """A net's block connections and its routed shapes in DEF units."""
    head, _, rest = statement.partition("+")
    name = head.split()[1]
    connections = set(CONNECTION.findall(head))
    shapes = []
    rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
    net_widths = dict(widths)
    if rule:
        if rule.group(1) not in rules:
            raise ParseError(f"{where}: net {name} names the unknown rule {rule.group(1)}")
        net_widths.update(rules[rule.group(1)])
    for part in re.split(r"\+\s+(?=(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON)\b)", "+ " + rest)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] in ("RECT", "POLYGON"):
            numbers = [int(value) for value in re.findall(r"-?\d+", part.split(None, 2)[2])]
            if not numbers:
                raise ParseError(f"{where}: net {name}: {words[0]} without points")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((words[1], min(xs), min(ys), max(xs), max(ys)))
            continue
        body = part.split(None, 2 if words[0] == "SHIELD" else 1)[-1]
        body = re.split(r"\+\s+(?!SHAPE|MASK)", body)[0]
        for segment in re.split(r"\bNEW\b", body):
            read_segment(where, name, segment, special, vias, net_widths, shapes)
    return name, connections, shapes


def read_segment(where, net, segment, special, vias, widths, shapes):
    words = segment.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return
    layer = words[0]
    index = 1
    if special:
        width = int(words[1])
        index = 2
    elif layer in widths:
        width = widths[layer]
    else:
        raise ParseError(f"{where}: net {net} is routed on {layer}, which has no width")
    points = []
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            points.append((x, y, extension))
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            x, y, _ = points[-1]
            shapes.append((layer, x + min(dx0, dx1), y + min(dy0, dy1), x + max(dx0, dx1), y + max(dy0, dy1)))
            index += 7
        elif word in ("+", "SHAPE", "MASK", "VIRTUAL", "TAPER", "STYLE") or word.isdigit():
            index += 2 if word in ("SHAPE", "MASK", "STYLE") else 1
        elif word == "TAPERRULE":
            index += 2
        else:
            if not points:
                raise ParseError(f"{where}: net {net}: via {word} before any point")
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                orient = words[index + 1]
                index += 1
            x, y, _ = points[-1]
            columns = rows = 1
            step_x = step_y = 0
            if index + 1 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                index += 7
            for row in range(rows):
                for column in range(columns):
                    place_via(where, net, word, x + column * step_x, y + row * step_y, orient, vias, shapes)
            index += 1
    # A path's ends reach half its width past the points unless an extension
    # is given. Special wires take it too, which errs on the wide side.
    half = width // 2
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        start = half if e0 is None else e0
        end = half if e1 is None else e1
        if y0 == y1:
            low, high = (x0 - start, x1 + end) if x0 <= x1 else (x1 - end, x0 + start)
            shapes.append((layer, low, y0 - half, high, y0 + half))
        elif x0 == x1:
            low, high = (y0 - start, y1 + end) if y0 <= y1 else (y1 - end, y0 + start)
            shapes.append((layer, x0 - half, low, x0 + half, high))
        else:
            raise ParseError(f"{where}: net {net} has a diagonal wire")


def place_via(where, net, via, x, y, orient, vias, shapes):
    if via not in vias:
        raise ParseError(f"{where}: net {net} uses the unknown via {via}")
    for layer, x0, y0, x1, y1 in vias[via]:
        if orient != "N":
            x0, y0, x1, y1 = orient_box((x0, y0, x1, y1), orient)
        shapes.append((layer, x + x0, y + y0, x + x1, y + y1))


# DEF's orientations as rotations and mirrors about the origin
TURNS = {"N": db.Trans.R0, "S": db.Trans.R180, "E": db.Trans.R270, "W": db.Trans.R90,
         "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}


def orient_box(box, orient):
    moved = db.Box(*box).transformed(db.Trans(TURNS[orient], 0, 0))
    return moved.left, moved.bottom, moved.right, moved.top


def to_master(block, width, height):
    """The transformation from the top's coordinates into the master's."""
    _, x, y, orient = block
    placed = db.Trans(TURNS[orient], 0, 0)
    outline = db.Box(0, 0, width, height).transformed(placed)
    forward = db.Trans(x - outline.left, y - outline.bottom) * placed
    return forward.inverted()


# GEOMETRY
# Every shape grows by its layer's side margin across its run and by the
# end margin along it. A square shape takes the end margin both ways.
def grown(box, margins):
    side, end = margins
    x0, y0, x1, y1 = box
    if x1 - x0 > y1 - y0:
        return x0 - end, y0 - side, x1 + end, y1 + side
    if y1 - y0 > x1 - x0:
        return x0 - side, y0 - end, x1 + side, y1 + end
    return x0 - end, y0 - end, x1 + end, y1 + end


def layer_margins(layers, units):
    margins = {}
    for layer in layers.values():
        if layer.kind == "ROUTING":
            margins[layer.name] = layer.margins(units)
        else:
            cut = ceil_units(layer.spacing, units)
            margins[layer.name] = (cut, cut)
    return margins


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def top_shapes(design, master_lef, margins, block, clearance):
    """The top's shapes near each block, in the master's coordinates, each with
    its grown box. Where a net of the top ends on one of the block's pins, its
    shapes on a layer keep clear only of what is not that pin's own net: the
    pin and the block's wires of the net, grown by the layer's margins, are
    cut out of them, so that the landing on the pin is left to the pin."""
    width = round(master_lef.width * design.units)
    height = round(master_lef.height * design.units)
    landing = pin_metal(master_lef, block, clearance, design.units)
    reach = max(max(margin) for margin in margins.values())
    exact = {}
    grown_shapes = {}
    cut = 0
    outline = db.Box(0, 0, width, height)
    for placement in design.blocks:
        into = to_master(placement, width, height)
        placed = db.Box(0, 0, width, height).transformed(into.inverted()).enlarged(reach, reach)
        area = (placed.left, placed.bottom, placed.right, placed.top)
        for net, connections, shapes in design.nets:
            own_pins = [pin for inst, pin in connections if inst in (placement[0], "*") and pin in landing]
            for layer, *box in shapes:
                if layer not in margins or not overlaps(box, area):
                    continue
                mapped = db.Box(*box).transformed(into)
                near = db.Box(*grown((mapped.left, mapped.bottom, mapped.right, mapped.top), margins[layer])) & outline
                if near.empty():
                    continue
                shape = db.Region(mapped & outline) if mapped.overlaps(outline) else db.Region()
                around = db.Region(near)
                clear = [landing[pin][layer] for pin in own_pins if layer in landing[pin]]
                for region in clear:
                    if not (region & around).is_empty():
                        shape -= region
                        around -= region
                        cut += 1
                exact.setdefault(layer, db.Region()).insert(shape)
                grown_shapes.setdefault(layer, db.Region()).insert(around)
    return exact, grown_shapes, cut, outline


def pin_metal(master_lef, block, margins, units):
    """{pin: {layer: region}}: each pin and the block's own wires of its net, grown by the margins."""
    margins = {layer: (max(margin), max(margin)) for layer, margin in margins.items()}
    nets = {}
    for net, connections, shapes in block.nets:
        for inst, pin in connections:
            if inst == "PIN":
                nets[pin] = shapes
    landing = {}
    for name, pin in master_lef.pins.items():
        boxes = [(layer, *(round(value * units) for value in box)) for layer, *box in pin.shapes]
        boxes += nets.get(name, [])
        for layer, *box in boxes:
            if layer in margins:
                landing.setdefault(name, {}).setdefault(layer, db.Region()).insert(db.Box(*grown(box, margins[layer])))
    return {name: {layer: region.merged() for layer, region in layers.items()} for name, layers in landing.items()}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read_inputs(args):
    layers, tech_vias = read_tech(args.lef[0])
    macros, _ = read_lef(args.lef[1:])
    if args.master not in macros:
        raise ParseError(f"no LEF macro {args.master}")

    def default_widths(units):
        return {layer.name: round(layer.width * units) for layer in layers.values() if layer.kind == "ROUTING"}

    top = read_design(args.def_file, args.master, layers, tech_vias, default_widths)
    if not top.blocks:
        raise ParseError(f"{args.def_file}: no component of {args.master}")
    margins = layer_margins(layers, top.units)
    if args.top_layer:
        highest = layers[args.top_layer].number
        margins = {name: margin for name, margin in margins.items() if layers[name].number <= highest}
    return layers, tech_vias, macros[args.master], top, margins, default_widths


# OBSTRUCTIONS
# The top's exact shapes, each on its own. The router holds new metal to
# the deck's spacing, end-of-line and corner rules against an obstruction as
# against a wire. Shapes grown by the margins as well were tried, and they
# closed every way out of cfg_wdata[1], whose pin the top's wires of other
# placements surround, so the margins serve the clearance check only. Each
# rectangle is one line: layer and box in DEF units of the block.
def write_obstructions(args):
    layers, tech_vias, master, top, margins, default_widths = read_inputs(args)
    block = read_design(args.block_def, args.master, layers, tech_vias, default_widths)
    clearance = {}
    for name, (side, end) in margins.items():
        layer = layers[name]
        reach = side + ceil_units(layer.wide_spacing + layer.width, top.units) if layer.kind == "ROUTING" else side
        clearance[name] = (max(reach, end), max(reach, end))
    exact, _, skipped, _ = top_shapes(top, master, margins, block, clearance)
    count = 0
    with open(args.out + ".new", "w") as out:
        for layer in sorted(exact, key=lambda name: layers[name].number):
            boxes = set()
            for shape in exact[layer].each():
                for piece in shape.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = piece.bbox()
                    if piece.area() != box.area():
                        raise ParseError(f"{layer}: a shape of the top is not rectilinear")
                    boxes.add((box.left, box.bottom, box.right, box.top))
            boxes = sorted(boxes)
            for box in boxes:
                out.write(f"{layer} {' '.join(str(value) for value in box)}\n")
            count += len(boxes)
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: {count} obstructions from {len(top.blocks)} placements of {args.master}, "
          f"{skipped} shapes of the top cut back at the block's pins of their own net")


# CLEARANCE
# Each shape that the changed block adds is held to the technology LEF's
# rules against the top's metal of every other net, in every placement.
# Plain spacing holds between shapes, and end-of-line spacing and keep-out
# hold at line ends only. A line end is an edge narrower than the rule's
# width between two convex corners of a net's merged metal, and the metal of
# a net that crosses the block's edge is the top's and the block's together.
# Values are rounded to database units as the router reads the LEF, so the
# side extension of the M4 and M5 keep-out (24.25 nm) is 24, and a corner on
# a keep-out's edge lies outside it. Stepping A's cluster passed sign-off's
# routing check with such corners beside top wires that end 24 nm away. The
# PARALLELEDGE condition of the M2 and M3 end-of-line rule is not read (the
# rule is applied everywhere), and corner spacing is not judged.
#
# New metal of a pin's own net is one with the top's wires of that net only
# where the abstract draws it as the pin. Elsewhere the top sees it as an
# obstruction, so it is held to plain spacing against those wires as well
# (their end-of-line rules are not judged).
class Rules:
    def __init__(self, layer, units):
        self.cut = layer.kind == "CUT"
        self.spacing = dbu(layer.spacing, units)
        self.rows = [(round(width * units), dbu(spacing, units)) for width, spacing in layer.spacing_rows]
        self.eol_width = layer.eol_width * units
        self.eol_space = dbu(layer.eol_space, units)
        self.eol_within = dbu(layer.eol_within, units)
        self.end_to_end = dbu(layer.end_to_end, units)
        self.keepout_width = layer.keepout_width * units
        self.keepout_backward = dbu(layer.keepout_backward, units)
        self.keepout_forward = dbu(layer.keepout_forward, units)
        self.keepout_side = dbu(layer.keepout_side, units)
        self.keepout_corners = layer.keepout_corners
        self.reach = max(self.spacing, max((spacing for _, spacing in self.rows), default=0),
                         self.eol_space + self.eol_within, self.end_to_end + self.eol_within,
                         self.keepout_forward + self.keepout_side, self.keepout_backward)

    def required(self, a, b):
        width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
        spacing = self.spacing
        for row_width, row_spacing in self.rows:
            if width >= row_width:
                spacing = max(spacing, row_spacing)
        return spacing


def dbu(microns, units):
    """Database units, rounded half away from zero."""
    return int(microns * units + 0.5)


def gap(a, b):
    """The distance between two boxes, squared, or -1 where they overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    if not dx and not dy and overlaps(a, b):
        return -1
    return dx * dx + dy * dy


def edges(region, width):
    """(edge, outward x, outward y, line end) of every edge of a merged region."""
    found = []
    for polygon in region.each():
        points = [(point.x, point.y) for point in polygon.each_point_hull()]
        count = len(points)
        for index in range(count):
            before, start, stop, after = (points[(index + step) % count] for step in (-1, 0, 1, 2))
            length = abs(stop[0] - start[0]) + abs(stop[1] - start[1])
            end = length < width and convex(before, start, stop) and convex(start, stop, after)
            dx, dy = (stop[0] - start[0]) // length, (stop[1] - start[1]) // length
            found.append((db.Edge(*start, *stop), -dy, dx, end))
    return found


def convex(before, corner, after):
    """A right turn, which is convex on klayout's clockwise hulls."""
    ux, uy = corner[0] - before[0], corner[1] - before[1]
    vx, vy = after[0] - corner[0], after[1] - corner[1]
    return ux * vy - uy * vx < 0


def end_box(end, behind, ahead, aside):
    """A box from behind a line end to ahead of it, widened beside it."""
    edge, nx, ny = end
    x0, x1 = sorted((edge.p1.x, edge.p2.x))
    y0, y1 = sorted((edge.p1.y, edge.p2.y))
    if nx:
        near, far = (x0 - behind * nx, x0 + ahead * nx)
        return db.Box(min(near, far), y0 - aside, max(near, far), y1 + aside)
    near, far = (y0 - behind * ny, y0 + ahead * ny)
    return db.Box(x0 - aside, min(near, far), x1 + aside, max(near, far))


def edge_inside(edge, box):
    """Whether part of an edge lies inside a box, not on its boundary alone."""
    x0, x1 = sorted((edge.p1.x, edge.p2.x))
    y0, y1 = sorted((edge.p1.y, edge.p2.y))
    across = box.left < x0 < box.right if x0 == x1 else x0 < box.right and box.left < x1
    along = box.bottom < y0 < box.top if y0 == y1 else y0 < box.top and box.bottom < y1
    return across and along


def corners(region):
    return [(point.x, point.y) for polygon in region.each() for point in polygon.each_point_hull()]


def inside(point, box):
    return box.left < point[0] < box.right and box.bottom < point[1] < box.top


def end_faults(rules, ends, other, other_edges, other_corners):
    """The rules that the line ends of one metal break against another. The
    spacing rules look for an edge of the other metal that faces the line
    end, so a wire that runs on beside it is held to the plain spacing."""
    faults = []
    for end in ends:
        facing = [(edge, is_end) for edge, nx, ny, is_end in other_edges if (nx, ny) == (-end[1], -end[2])]
        if rules.eol_space:
            ahead = end_box(end, 0, rules.eol_space, rules.eol_within)
            if any(edge_inside(edge, ahead) for edge, _ in facing):
                faults.append((end, f"end-of-line spacing {rules.eol_space}"))
            elif rules.end_to_end:
                ahead = end_box(end, 0, rules.end_to_end, rules.eol_within)
                if any(is_end and edge_inside(edge, ahead) for edge, is_end in facing):
                    faults.append((end, f"end-to-end spacing {rules.end_to_end}"))
        if rules.keepout_forward or rules.keepout_backward:
            keepout = end_box(end, rules.keepout_backward, rules.keepout_forward, rules.keepout_side)
            if rules.keepout_corners:
                hit = any(inside(point, keepout) for point in other_corners)
            else:
                hit = not (other & db.Region(keepout)).is_empty()
            if hit:
                faults.append((end, f"end-of-line keep-out {rules.keepout_backward}/{rules.keepout_side}/"
                                    f"{rules.keepout_forward}"))
    return faults


def check_clearance(args):
    layers, tech_vias, master, top, margins, default_widths = read_inputs(args)
    before = read_design(args.block_def, args.master, layers, tech_vias, default_widths)
    after = read_design(args.changed_def, args.master, layers, tech_vias, default_widths)
    new = new_shapes(before, after)
    units = top.units
    rules = {name: Rules(layers[name], units) for name in margins}
    pins_of = {net: {pin for inst, pin in connections if inst == "PIN"} for net, connections, _ in after.nets}
    net_of_pin = {pin: net for net, pins in pins_of.items() for pin in pins}
    for name, *_ in after.pins:
        pins_of.setdefault(net_of_pin.get(name, name), set()).add(name)
    metal = {}
    for net, _, shapes in after.nets:
        for layer, *box in shapes:
            metal.setdefault((net, layer), []).append(tuple(box))
    for name, layer, *box in after.pins:
        metal.setdefault((net_of_pin.get(name, name), layer), []).append(tuple(box))
    abstract = master
    if args.abstract:
        macros, _ = read_lef([args.abstract])
        if args.master not in macros:
            raise ParseError(f"{args.abstract}: no macro {args.master}")
        abstract = macros[args.master]
    drawn_pins = {}
    for name, pin in abstract.pins.items():
        for layer, *box in pin.shapes:
            drawn_pins.setdefault((net_of_pin.get(name, name), layer), db.Region()).insert(
                db.Box(*(round(value * units) for value in box)))

    # new shapes by layer, in cells of 1 um
    cell = units
    grid = {}
    checked = [(net_of_pin.get(net, net), layer, *box) for net, layer, *box in new if layer in rules]
    in_pin = [(db.Region(db.Box(*box)) - drawn_pins.get((net, layer), db.Region())).is_empty()
              for net, layer, *box in checked]
    for index, (net, layer, *box) in enumerate(checked):
        reach = rules[layer].reach
        for gx in range((box[0] - reach) // cell, (box[2] + reach) // cell + 1):
            for gy in range((box[1] - reach) // cell, (box[3] + reach) // cell + 1):
                grid.setdefault((layer, gx, gy), []).append(index)

    # the top's metal near new metal, by placement, net and layer
    width = round(master.width * units)
    height = round(master.height * units)
    near = {}
    for placement in top.blocks:
        into = to_master(placement, width, height)
        placed = db.Box(0, 0, width, height).transformed(into.inverted())
        area = (placed.left - cell, placed.bottom - cell, placed.right + cell, placed.top + cell)
        for net, connections, shapes in top.nets:
            landed = {pin for inst, pin in connections if inst == placement[0]}
            for layer, *box in shapes:
                if layer not in rules or not overlaps(box, area):
                    continue
                mapped = db.Box(*box).transformed(into)
                mapped = (mapped.left, mapped.bottom, mapped.right, mapped.top)
                reach = rules[layer].reach
                hits = set()
                for gx in range(mapped[0] // cell, mapped[2] // cell + 1):
                    for gy in range(mapped[1] // cell, mapped[3] // cell + 1):
                        for index in grid.get((layer, gx, gy), ()):
                            shape = checked[index][2:]
                            if overlaps(grow(shape, reach), mapped):
                                hits.add(index)
                if hits:
                    entry = near.setdefault((placement[0], net, layer), [landed, set(), []])
                    entry[1] |= hits
                    entry[2].append(mapped)

    # each new shape against each foreign net's metal near it
    def block_metal(nets, layer, window):
        return [box for net in nets for box in metal.get((net, layer), []) if overlaps(box, window)]

    by_place = {}
    for (inst, top_net, layer), entry in near.items():
        by_place.setdefault((inst, layer), []).append((top_net, *entry))
    faults = {}
    for (inst, layer), entries in by_place.items():
        rule = rules[layer]
        for top_net, landed, hits, boxes in entries:
            by_net = {}
            for index in hits:
                net = checked[index][0]
                if pins_of.get(net, set()) & landed:
                    if not in_pin[index]:
                        for other in boxes:
                            distance = gap(checked[index][2:], other)
                            required = rule.required(checked[index][2:], other)
                            if distance < required * required:
                                what = "a short" if distance < 0 else f"spacing {required}"
                                faults.setdefault(index, set()).add((what + " outside the pin", top_net, inst))
                    continue
                by_net.setdefault(net, []).append(index)
            if not by_net:
                continue
            window = grow(bounding(boxes), 2 * rule.reach)
            foreign = db.Region([db.Box(*box) for box in boxes + block_metal(
                {net_of_pin[pin] for pin in landed if pin in net_of_pin}, layer, window)]).merged()
            foreign_edges = edges(foreign, rule.eol_width or rule.keepout_width) if not rule.cut else []
            foreign_ends = [(edge, nx, ny) for edge, nx, ny, end in foreign_edges if end]
            foreign_corners = corners(foreign)
            for net, indices in by_net.items():
                ours = [checked[index][2:] for index in indices]
                for index, box in zip(indices, ours):
                    for other in boxes:
                        distance = gap(box, other)
                        required = rule.required(box, other)
                        if distance < required * required:
                            what = "a short" if distance < 0 else f"spacing {required}"
                            faults.setdefault(index, set()).add((what, top_net, inst))
                if rule.cut:
                    continue
                window = grow(bounding(ours), 2 * rule.reach)
                joined = [box for other_net, other_landed, _, other_boxes in entries
                          if pins_of.get(net, set()) & other_landed for box in other_boxes if overlaps(box, window)]
                own = db.Region([db.Box(*box) for box in block_metal([net], layer, window) + joined]).merged()
                fresh = db.Region([db.Box(*box) for box in ours])
                own_edges = [(edge, nx, ny, end) for edge, nx, ny, end in edges(own, rule.eol_width or rule.keepout_width)
                             if not (fresh & db.Region(edge.bbox().enlarged(1, 1))).is_empty()]
                own_ends = [(edge, nx, ny) for edge, nx, ny, end in own_edges if end]
                own_corners = [point for point in corners(own)
                               if any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in ours)]
                for end, what in end_faults(rule, own_ends, foreign, foreign_edges, foreign_corners):
                    for index, box in zip(indices, ours):
                        if touches(box, bounds(end[0].bbox())):
                            faults.setdefault(index, set()).add((what + " at the new metal's line end", top_net, inst))
                near_ends = [end for end in foreign_ends
                             if end_box(end, rule.reach, rule.reach, rule.reach).overlaps(db.Box(*bounding(ours)))]
                for end, what in end_faults(rule, near_ends, fresh, own_edges, own_corners):
                    reach = end_box(end, rule.keepout_backward, max(rule.keepout_forward, rule.eol_space, rule.end_to_end),
                                    max(rule.keepout_side, rule.eol_within))
                    for index, box in zip(indices, ours):
                        if reach.overlaps(db.Box(*box)) or reach.touches(db.Box(*box)):
                            faults.setdefault(index, set()).add((what + " at the top's line end", top_net, inst))

    for index in sorted(faults, key=lambda index: (checked[index][1], checked[index][0], checked[index][2:])):
        net, layer, *box = checked[index]
        reasons = "; ".join(f"{what} to {top_net} in {inst}" for what, top_net, inst in sorted(faults[index]))
        print(f"FAIL {net} on {layer} at {format_box(box, units)}: {reasons}")
    if faults:
        print(f"FAIL top wire clearance: {len(faults)} of {len(new)} new shapes break the rules against the top's wires")
        return 1
    print(f"PASS top wire clearance: {len(new)} new shapes clear of the top's wires in {len(top.blocks)} placements")
    return 0


def grow(box, by):
    return box[0] - by, box[1] - by, box[2] + by, box[3] + by


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def bounds(box):
    return box.left, box.bottom, box.right, box.top


def new_shapes(before, after):
    """(net, layer, x0, y0, x1, y1) of every shape of the changed block that the earlier one did not have."""
    old = {(layer, *box) for _, _, shapes in before.nets for layer, *box in shapes}
    old |= {(layer, *box) for _, layer, *box in before.pins}
    new = [(net, layer, *box) for net, _, shapes in after.nets for layer, *box in shapes
           if (layer, *box) not in old]
    new += [(name, layer, *box) for name, layer, *box in after.pins if (layer, *box) not in old]
    return new


# TOP NETS TO ROUTE AGAIN
# A net of the top that comes within its layer's spacing of the changed
# block's new metal, in any placement, is routed again by the top's change.
# A net that lands on a pin of the new metal's own net may meet that metal
# only where the abstract draws it as the pin, as the clearance check
# holds; elsewhere the top sees an obstruction. Supply nets stop the
# script, because the top's change does not route them.
def write_nets_near(args):
    layers, tech_vias, master, top, margins, default_widths = read_inputs(args)
    before = read_design(args.block_def, args.master, layers, tech_vias, default_widths)
    after = read_design(args.near_def, args.master, layers, tech_vias, default_widths)
    pins_of = {net: {pin for inst, pin in connections if inst == "PIN"} for net, connections, _ in after.nets}
    abstract = master
    if args.abstract:
        macros, _ = read_lef([args.abstract])
        if args.master not in macros:
            raise ParseError(f"{args.abstract}: no macro {args.master}")
        abstract = macros[args.master]
    drawn_pins = {}
    for name, pin in abstract.pins.items():
        for layer, *box in pin.shapes:
            drawn_pins.setdefault((name, layer), db.Region()).insert(
                db.Box(*(round(value * top.units) for value in box)))
    width = round(master.width * top.units)
    height = round(master.height * top.units)
    grown_new = {}
    for net, layer, *box in new_shapes(before, after):
        if layer not in margins:
            continue
        spacing = ceil_units(layers[layer].spacing, top.units)
        shape = db.Region(db.Box(*box))
        pins = {pin for pin in pins_of.get(net, set()) | ({net} if (net, layer) in drawn_pins else set())
                if (shape - drawn_pins.get((pin, layer), db.Region())).is_empty()}
        grown_new.setdefault(layer, []).append((db.Box(*box).enlarged(spacing, spacing), pins))
    hits = []
    for placement in top.blocks:
        into = to_master(placement, width, height)
        placed = db.Box(0, 0, width, height).transformed(into.inverted())
        area = (placed.left, placed.bottom, placed.right, placed.top)
        for net, connections, shapes in top.nets:
            landed = {pin for inst, pin in connections if inst == placement[0]}
            for layer, *box in shapes:
                if layer not in grown_new or not overlaps(box, area):
                    continue
                mapped = db.Box(*box).transformed(into)
                for near, pins in grown_new[layer]:
                    if near.overlaps(mapped) and not pins & landed:
                        if net in top.special:
                            raise ParseError(f"supply net {net} comes within the spacing of the new metal "
                                             f"in {placement[0]} on {layer}")
                        hits.append((net, placement[0], layer, box))
                        break
    nets = sorted({net for net, *_ in hits})
    with open(args.nets_out + ".new", "w") as out:
        for net, inst, layer, box in sorted(hits):
            out.write(f"{net} {inst} {layer} {' '.join(str(value) for value in box)}\n")
    os.replace(args.nets_out + ".new", args.nets_out)
    print(f"{args.nets_out}: {len(nets)} nets of the top within spacing of the new metal: {' '.join(nets)}")


def format_box(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ") um"


def main():
    parser = argparse.ArgumentParser(description="The top's wires inside a block's placements, in the block's "
                                                 "coordinates, as routing obstructions or as a clearance check.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--master", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the block's")
    parser.add_argument("--block-def", required=True, help="the block's routed DEF that the top was built on")
    parser.add_argument("--top-layer", help="the block's highest routing layer; shapes above it are left out")
    parser.add_argument("--out", help="obstructions to write")
    parser.add_argument("--check", dest="changed_def", help="the changed block's DEF to check")
    parser.add_argument("--abstract", help="with --check or --near: the changed block's abstract, whose pins the "
                                           "top's wires of their own net may meet (default: the block's LEF)")
    parser.add_argument("--near", dest="near_def", help="the changed block's DEF, whose new metal the top's nets "
                                                        "must clear (with --nets-out)")
    parser.add_argument("--nets-out", help="the top's nets to route again")
    args = parser.parse_args()
    if [bool(args.out), bool(args.changed_def), bool(args.near_def)].count(True) != 1:
        parser.error("give exactly one of --out, --check and --near")
    if bool(args.near_def) != bool(args.nets_out):
        parser.error("--near and --nets-out go together")
    try:
        if args.out:
            write_obstructions(args)
            return 0
        if args.near_def:
            write_nets_near(args)
            return 0
        return check_clearance(args)
    except (ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
