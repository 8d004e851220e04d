import gzip
import os
import re
from dataclasses import dataclass, field


class ParseError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def platform_dir(given=None):
    if given:
        return given
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_lefs(platform):
    lef_dir = os.path.join(platform, "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def tech_lef(platform):
    return os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")


# LEF

@dataclass
class LefPin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um


@dataclass
class LefMacro:
    name: str
    macro_class: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)  # (layer, x0, y0, x1, y1) in um


@dataclass
class LefLayer:
    name: str
    direction: str = ""
    pitch: float = 0.0
    offset: float = 0.0
    width: float = 0.0
    spacing: float = 0.0


def read_lef(paths, macros=None, layers=None):
    """Macros and routing layers of the given LEF files, in microns."""
    macros = {} if macros is None else macros
    layers = {} if layers is None else layers
    for path in paths:
        with open_text(path) as handle:
            _read_lef_text(handle.read(), path, macros, layers)
    return macros, layers


def _read_lef_text(text, path, macros, layers):
    macro = None
    pin = None
    layer = None
    in_obs = False
    geometry_layer = None
    in_properties = False
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if in_properties or key == "PROPERTYDEFINITIONS":
            in_properties = not (key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
            continue
        if macro is None and layer is None:
            if key == "MACRO":
                macro = LefMacro(words[1])
                macros[macro.name] = macro
            elif key == "LAYER" and len(words) == 2:
                layer = LefLayer(words[1])
            continue
        if layer is not None:
            if key == "END" and len(words) > 1 and words[1] == layer.name:
                if layer.direction:
                    layers[layer.name] = layer
                layer = None
            # Only the plain statements count: the same keywords come again
            # inside spacing tables and properties.
            elif key == "DIRECTION":
                layer.direction = words[1]
            elif key == "PITCH" and len(words) == 3 and not layer.pitch:
                layer.pitch = float(words[1])
            elif key == "OFFSET" and len(words) == 3 and not layer.offset:
                layer.offset = float(words[1])
            elif key == "WIDTH" and len(words) == 3 and not layer.width:
                layer.width = float(words[1])
            elif key == "SPACING" and len(words) == 3 and not layer.spacing:
                layer.spacing = float(words[1])
            continue
        if key == "END":
            if pin is not None and len(words) > 1 and words[1] == pin[0]:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
            elif len(words) > 1 and words[1] == macro.name:
                macro = None
            continue
        if key == "CLASS" and pin is None and not in_obs:
            macro.macro_class = words[1]
        elif key == "SIZE":
            try:
                macro.width = float(words[1])
                macro.height = float(words[3])
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: unreadable SIZE: {raw.strip()}")
        elif key == "PIN":
            pin = (words[1], LefPin())
            macro.pins[words[1]] = pin[1]
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin is not None:
            pin[1].direction = words[1]
        elif key == "USE" and pin is not None:
            pin[1].use = words[1]
        elif key == "LAYER" and (pin is not None or in_obs):
            geometry_layer = words[1]
        elif key == "RECT" and (pin is not None or in_obs):
            numbers = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers[-4:])
            except ValueError:
                raise ParseError(f"{path}:{number}: unreadable RECT: {raw.strip()}")
            shape = (geometry_layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if in_obs:
                macro.obstructions.append(shape)
            else:
                pin[1].shapes.append(shape)


# DEF

@dataclass
class DefComponent:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class DefDesign:
    name: str = ""
    units: int = 0
    die: tuple = ()
    components: list = field(default_factory=list)
    tracks: list = field(default_factory=list)       # (axis, start, count, step, layers)
    blockages: list = field(default_factory=list)    # (layer or None, x0, y0, x1, y1)
    wires: list = field(default_factory=list)        # (layer, x0, y0, x1, y1), widths included
    vias: list = field(default_factory=list)         # (via name, x, y)


_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def _statements(text):
    """DEF statements, each ending at ';' (an END line ends itself), with their first line numbers."""
    start = 1
    current = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            continue
        if not current and re.match(r"^END\b", stripped) and ";" not in stripped:
            yield number, stripped
            continue
        pieces = stripped.split(";")
        for index, piece in enumerate(pieces):
            if not current and piece.strip():
                start = number
            if piece.strip():
                current.append(piece.strip())
            if index < len(pieces) - 1:
                if current:
                    yield start, " ".join(current)
                current = []
    if current:
        yield start, " ".join(current)


def read_def(path, want_routing=False):
    design = DefDesign()
    with open_text(path) as handle:
        text = handle.read()
    section = None
    for number, statement in _statements(text):
        words = statement.split()
        key = words[0]
        if key == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS",
                                                            "PINS", "VIAS", "NONDEFAULTRULES", "GROUPS",
                                                            "REGIONS", "FILLS", "PROPERTYDEFINITIONS"):
            section = None
            continue
        if section is None:
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.units = int(words[3])
            elif key == "DIEAREA":
                points = [(int(x), int(y)) for x, y in _POINT.findall(statement)]
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "TRACKS":
                try:
                    layers = words[words.index("LAYER") + 1:]
                    design.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layers))
                except (ValueError, IndexError):
                    raise ParseError(f"{path}:{number}: unreadable TRACKS")
            elif key in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS", "VIAS",
                         "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS", "PROPERTYDEFINITIONS"):
                section = key
            continue
        if section == "COMPONENTS":
            design.components.append(_component(path, number, statement))
        elif section == "BLOCKAGES":
            design.blockages.extend(_blockage(path, number, statement))
        elif section in ("NETS", "SPECIALNETS") and want_routing:
            _routing(path, number, statement, design, special=(section == "SPECIALNETS"))
    if not design.units or not design.die:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
_PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def _component(path, number, statement):
    match = _COMPONENT.match(statement)
    if not match:
        raise ParseError(f"{path}:{number}: unparsed component: {statement[:80]}")
    name = match.group(1).replace("\\", "")
    component = DefComponent(name, match.group(2))
    placement = _PLACEMENT.search(match.group(3))
    if placement:
        component.status = placement.group(1)
        component.x = int(placement.group(2))
        component.y = int(placement.group(3))
        component.orient = placement.group(4)
    elif "UNPLACED" not in match.group(3) and match.group(3).strip():
        raise ParseError(f"{path}:{number}: unparsed placement: {statement[:80]}")
    return component


def _blockage(path, number, statement):
    words = statement.split()
    layer = None
    if words[1] == "LAYER":
        layer = words[2]
    elif words[1] != "PLACEMENT":
        raise ParseError(f"{path}:{number}: unparsed blockage: {statement[:80]}")
    shapes = []
    for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        x0, y0, x1, y1 = (int(value) for value in rect.groups())
        shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not shapes:
        raise ParseError(f"{path}:{number}: blockage without RECT: {statement[:80]}")
    return shapes


_ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


def _routing(path, number, statement, design, special):
    """Wire rectangles of regular and special routes; vias as points."""
    for part in re.split(r"\+\s+(?=(?:ROUTED|FIXED|COVER|SHIELD)\b)", statement)[1:]:
        segments = re.split(r"\bNEW\b", part)
        for segment in segments:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] in ("ROUTED", "FIXED", "COVER"):
                words = words[1:]
            elif words[0] == "SHIELD":
                words = words[2:]
            if not words:
                continue
            layer = words[0]
            index = 1
            width = None
            if special:
                try:
                    width = int(words[1])
                except (ValueError, IndexError):
                    raise ParseError(f"{path}:{number}: special wire without width")
                index = 2
            points = []
            via = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    close = words.index(")", index)
                    if len(points) and x == "*":
                        x = points[-1][0]
                    if len(points) and y == "*":
                        y = points[-1][1]
                    try:
                        points.append((int(x), int(y)))
                    except ValueError:
                        raise ParseError(f"{path}:{number}: unreadable point")
                    index = close + 1
                elif word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE", "RING",
                              "PADRING", "BLOCKRING", "IOWIRE", "FILLWIRE", "DRCFILL", "TAPER",
                              "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL") or word.isdigit():
                    if word == "RECT":
                        # a patch relative to the last point: RECT ( dx0 dy0 dx1 dy1 )
                        try:
                            numbers = [int(value) for value in words[index + 2:index + 6]]
                        except ValueError:
                            raise ParseError(f"{path}:{number}: unreadable RECT in a route")
                        if points:
                            base_x, base_y = points[-1]
                            design.wires.append((layer, base_x + min(numbers[0], numbers[2]),
                                                 base_y + min(numbers[1], numbers[3]),
                                                 base_x + max(numbers[0], numbers[2]),
                                                 base_y + max(numbers[1], numbers[3])))
                        index += 7
                        continue
                    index += 1
                else:
                    via = word
                    index += 1
            if via and points:
                design.vias.append((via, points[-1][0], points[-1][1]))
            if len(points) >= 2:
                if width is None:
                    width = 0
                half = width // 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    design.wires.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                         max(x0, x1) + half, max(y0, y1) + half))


def component_box(component, macros, units):
    """Placed bounding box in DEF units, from the master's LEF size."""
    macro = macros.get(component.master)
    if macro is None:
        raise ParseError(f"no LEF macro {component.master} for {component.name}")
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# VERILOG NETLIST

@dataclass
class Instance:
    master: str
    name: str
    pins: dict  # pin -> list of net bits


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)    # bit -> input/output/inout
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)       # (left bit, right bit)
    widths: dict = field(default_factory=dict)        # declared name -> (msb, lsb)


_ESCAPED = re.compile(r"\\(\S+)\s")
_KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "logic"}


def _tokens(text):
    """Identifiers (escaped ones as written), numbers and punctuation."""
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
    return token.findall(text)


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(.*?)\bendmodule\b", text, flags=re.S):
            module = _module(path, match.group(1))
            modules[module.name] = module
    if not modules:
        raise ParseError(f"{' '.join(paths)}: no module")
    return modules


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _module(path, body):
    statements = body.split(";")
    head = _tokens(statements[0])
    module = Module(_name(head[0]))
    module.ports = [_name(token) for token in head[1:] if token not in "(),"]
    for statement in statements[1:]:
        tokens = _tokens(statement)
        if not tokens:
            continue
        first = tokens[0]
        if first in _KEYWORDS:
            rest = tokens[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = _name(token)
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if first in ("input", "output", "inout"):
                    for bit in _expand(name, (msb, lsb) if msb is not None else None):
                        module.directions[bit] = first
            continue
        if first == "assign":
            equal = tokens.index("=")
            left = _bits(tokens[1:equal], module)
            right = _bits(tokens[equal + 1:], module)
            if len(left) != len(right):
                raise ParseError(f"{path}: {module.name}: assign of unequal widths: {statement.strip()[:80]}")
            module.assigns.extend(zip(left, right))
            continue
        if len(tokens) >= 3 and tokens[2] == "(" or len(tokens) >= 3 and tokens[1] == "#":
            module.instances.append(_instance(path, module, tokens, statement))
            continue
        raise ParseError(f"{path}: {module.name}: unparsed statement: {statement.strip()[:80]}")
    return module


def _instance(path, module, tokens, statement):
    master = _name(tokens[0])
    if tokens[1] == "#":
        raise ParseError(f"{path}: {module.name}: parameterized instance: {statement.strip()[:80]}")
    name = _name(tokens[1])
    pins = {}
    index = 3
    while index < len(tokens):
        if tokens[index] == ".":
            pin = _name(tokens[index + 1])
            depth = 0
            start = index + 3
            end = start
            while end < len(tokens):
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = _bits(tokens[start:end], module)
            index = end + 1
        elif tokens[index] in (",", ")"):
            index += 1
        else:
            raise ParseError(f"{path}: {module.name}: positional connection in {name}")
    return Instance(master, name, pins)


def _expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _bits(tokens, module):
    """Net bits of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
                text = text[-int(size):].rjust(int(size), "0")
            elif base == "d":
                text = format(int(digits), "b").rjust(int(size), "0")
            else:
                raise ParseError(f"unsupported constant {token}")
            bits.extend(f"1'b{digit.lower()}" for digit in text)
            index += 1
            continue
        name = _name(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
                bits.extend(_expand(name, (msb, lsb)))
                index += 6
            else:
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            continue
        bits.extend(_expand(name, module.widths.get(name)))
        index += 1
    return bits
