#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_picture.py : placed cells of a DEF coloured by unit
# ----------------------------------------------------------------------------
# scripts/placement_picture.py DEF PNG --settings FOLDER [--title TEXT] [--width PIXELS]
#
# Registers, clock gates and macros carry their unit in their names. The
# synthesized logic between them does not, and takes the unit of the
# registers and macros it feeds, found as in unit_size.py.

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_size import unit_of  # noqa: E402


class PictureError(Exception):
    pass


# ============================================================================
# Classes and colours
# ============================================================================

UNIT_COLOURS = {
    "forward":     (31, 119, 180),
    "backward":    (255, 127, 14),
    "down":        (44, 160, 44),
    "belief":      (214, 39, 40),
    "buffers":     (148, 103, 189),
    "lane":        (140, 86, 75),
    "clock gates": (227, 119, 194),
    "input":       (23, 190, 207),
    "sequencer":   (188, 189, 34),
    "output":      (255, 187, 120),
    "reset":       (255, 215, 0),
}
SHARED = "shared logic"
PORT_LOGIC = "port logic"
OTHER = "other"
FLOW = "added by the flow"
SPARE = "spare cells"
CLASS_COLOURS = dict(UNIT_COLOURS)
CLASS_COLOURS.update({
    SHARED:     (174, 199, 232),
    PORT_LOGIC: (255, 152, 150),
    OTHER:      (0, 0, 0),
    FLOW:       (200, 200, 200),
    SPARE:      (255, 0, 255),
})
MACRO_COLOURS = [(40, 40, 110), (75, 75, 75), (0, 95, 95), (115, 70, 0), (90, 0, 90), (0, 80, 20)]
PIN_COLOURS = {"INPUT": (0, 0, 200), "OUTPUT": (200, 0, 0), "INOUT": (0, 140, 0), "FEEDTHRU": (0, 140, 0)}

BACKGROUND = (255, 255, 255)
DIE_FILL   = (248, 248, 248)
OUTLINE    = (40, 40, 40)
HATCH      = (150, 150, 150)
INK        = (0, 0, 0)

# Names the flow gives, as seen in the placed and final DEFs: end caps and
# taps, fillers, clock tree cells and gate copies, repair and hold buffers,
# port buffers, scan output buffers, and tie cells split off a synthesized one.
FLOW_NAME = re.compile(r"(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_|FILLER_|clkbuf_|clktrunk_|clkgate_).*"
                       r"|(rebuffer|load_slew|remap|hold|input|output)\d+"
                       r"|scan_out_buffer_\d+"
                       r"|_\d+__\d+")
SYNTHESIZED_NAME = re.compile(r"_\d+_")
SPARE_NAME = re.compile(r"spare_(\d+)_[a-z0-9]+_\d+")
SINK_MASTER = re.compile(r"(DFF|SDF|ICG|DHL|DLL)")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ============================================================================
# Settings
# ============================================================================

def read_settings(folder):
    """Macro groups and LEF paths from the folder's setup.tcl."""
    path = os.path.join(folder, "setup.tcl")
    if not os.path.isfile(path):
        raise PictureError(f"no settings file {path}")
    with open(path) as setup:
        text = setup.read()
    lines = text.split("\n")

    # macro_groups is a braced list, one "name {regexp}" line a group. The
    # patterns are Tcl regexps, and those in use read the same in Python.
    start = next((number for number, line in enumerate(lines)
                  if re.fullmatch(r"set\s+macro_groups\s+\{\s*", line)), None)
    if start is None:
        raise PictureError(f"{path}: no line 'set macro_groups {{'")
    groups = {}
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line == "}":
            break
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\w+)\s+\{(.+)\}", line)
        if not match:
            raise PictureError(f"{path} line {number + 1}, unparsed macro group: {line}")
        name, pattern = match.groups()
        if name in groups:
            raise PictureError(f"{path} line {number + 1}: macro group {name} given twice")
        try:
            groups[name] = re.compile(pattern)
        except re.error as error:
            raise PictureError(f"{path} line {number + 1}: pattern of macro group {name}: {error}")
    else:
        raise PictureError(f"{path}: macro_groups has no closing brace")
    if not groups:
        raise PictureError(f"{path}: macro_groups is empty")

    # Every $lef_dir/NAME.lef word names a LEF (tech_lef, cell_lefs and
    # macro_lefs), with $macro_master filled in. lef_dir must be the kit's.
    if not re.search(r"^set\s+platform_dir\s+\$::env\(FLOW_HOME\)/platforms/asap7\s*$", text, re.M) \
            or not re.search(r"^set\s+lef_dir\s+\$platform_dir/lef\s*$", text, re.M):
        raise PictureError(f"{path}: lef_dir is not set to $::env(FLOW_HOME)/platforms/asap7/lef")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    master = re.search(r"^set\s+macro_master\s+(\w+)\s*$", text, re.M)
    lefs = []
    for word in re.findall(r"\$lef_dir/(\S+?\.lef)", text):
        if "$macro_master" in word:
            if not master:
                raise PictureError(f"{path}: {word} but no macro_master")
            word = word.replace("$macro_master", master.group(1))
        if "$" in word:
            raise PictureError(f"{path}: unresolved LEF name {word}")
        lef = os.path.join(lef_dir, word)
        if not os.path.isfile(lef):
            raise PictureError(f"no LEF {lef}")
        if lef not in lefs:
            lefs.append(lef)
    if not lefs:
        raise PictureError(f"{path}: no $lef_dir/NAME.lef words")
    return groups, lefs


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    """Size, class and output pins of every macro, and the database unit."""
    masters = {}
    database = None
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO":
                    macro, pin = fields[1], None
                    masters[macro] = {"size": None, "class": None, "outputs": set(), "lef": path}
                elif macro is None:
                    if key == "DATABASE" and len(fields) > 2 and fields[1] == "MICRONS":
                        database = int(fields[2])
                elif key == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = pin = None
                elif key == "PIN":
                    pin = fields[1]
                elif key == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif key == "SIZE":
                    masters[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif key == "CLASS" and pin is None and masters[macro]["class"] is None:
                    masters[macro]["class"] = fields[1]
                elif key == "DIRECTION" and pin is not None and fields[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
    for name, master in masters.items():
        if master["size"] is None:
            raise PictureError(f"{master['lef']}: macro {name} has no SIZE")
    if database is None:
        raise PictureError(f"no DATABASE MICRONS in {', '.join(paths)}")
    return masters, database


# ============================================================================
# DEF
# ============================================================================

READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS"}
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS",
                    "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "TRACKS", "GCELLGRID",
                      "TECHNOLOGY", "HISTORY"}


def points_of(tokens, where):
    """The ( x y ) pairs of a token list, which must hold nothing else."""
    if len(tokens) % 4 or not tokens:
        raise PictureError(f"{where}: unparsed points {' '.join(tokens)}")
    points = []
    for index in range(0, len(tokens), 4):
        opening, x, y, closing = tokens[index:index + 4]
        if opening != "(" or closing != ")":
            raise PictureError(f"{where}: unparsed points {' '.join(tokens)}")
        try:
            points.append((int(x), int(y)))
        except ValueError:
            raise PictureError(f"{where}: unparsed points {' '.join(tokens)}")
    return points


def plus_groups(tokens, where):
    """Split '+ KEY ..' options into lists that start with their key."""
    if tokens and tokens[0] != "+":
        raise PictureError(f"{where}: unparsed '{' '.join(tokens[:6])}'")
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    if any(not group for group in groups):
        raise PictureError(f"{where}: empty option in '{' '.join(tokens[:12])}'")
    return groups


class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = []
        self.blockages = []
        self.nets = []


def parse_component(tokens, where, layout):
    if len(tokens) < 3 or tokens[0] != "-":
        raise PictureError(f"{where}: unparsed component '{' '.join(tokens[:6])}'")
    name, master = tokens[1], tokens[2]
    place = None
    for group in plus_groups(tokens[3:], where):
        key = group[0]
        if key in ("PLACED", "FIXED", "COVER"):
            place = parse_placement(group, where)
        elif key == "UNPLACED":
            raise PictureError(f"{where}: component {name} is not placed")
        elif key not in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER"):
            raise PictureError(f"{where}: component {name}, unparsed option {key}")
    if place is None:
        raise PictureError(f"{where}: component {name} has no placement")
    if name in layout.components:
        raise PictureError(f"{where}: component {name} given twice")
    layout.components[name] = (master, place)


def parse_placement(group, where):
    if len(group) != 6 or group[5] not in ORIENTATIONS:
        raise PictureError(f"{where}: unparsed placement '{' '.join(group)}'")
    (x, y), = points_of(group[1:5], where)
    return x, y, group[5]


def parse_pin(tokens, where, layout):
    if len(tokens) < 2 or tokens[0] != "-":
        raise PictureError(f"{where}: unparsed pin '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": [{"shape": None, "place": None}]}
    for group in plus_groups(tokens[2:], where):
        key = group[0]
        port = pin["ports"][-1]
        if key == "DIRECTION":
            pin["direction"] = group[1]
        elif key == "USE":
            pin["use"] = group[1]
        elif key == "PORT":
            if port["shape"] is not None or port["place"] is not None:
                pin["ports"].append({"shape": None, "place": None})
        elif key in ("LAYER", "POLYGON"):
            start = group.index("(") if "(" in group else len(group)
            shape = points_of(group[start:], where)
            if port["shape"] is None:
                port["shape"] = shape
        elif key in ("PLACED", "FIXED", "COVER"):
            port["place"] = parse_placement(group, where)
        elif key not in ("NET", "SPECIAL", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "MUSTJOIN") and not key.startswith("ANTENNA"):
            raise PictureError(f"{where}: pin {tokens[1]}, unparsed option {key}")
    layout.pins.append(pin)


def parse_blockage(tokens, where, layout):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in ("PLACEMENT", "LAYER"):
        raise PictureError(f"{where}: unparsed blockage '{' '.join(tokens[:6])}'")
    if tokens[1] == "LAYER":
        return
    if "POLYGON" in tokens:
        raise PictureError(f"{where}: placement blockage by polygon is not drawn")
    rects = [index for index, token in enumerate(tokens) if token == "RECT"]
    if not rects:
        raise PictureError(f"{where}: placement blockage without RECT")
    for index in rects:
        (x0, y0), (x1, y1) = points_of(tokens[index + 1:index + 9], where)
        layout.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def parse_net(tokens, where, layout):
    if len(tokens) < 2 or tokens[0] != "-":
        raise PictureError(f"{where}: unparsed net '{' '.join(tokens[:6])}'")
    end = tokens.index("+") if "+" in tokens else len(tokens)
    body = tokens[2:end]
    if len(body) % 4:
        raise PictureError(f"{where}: net {tokens[1]}, unparsed connections")
    connections = []
    for index in range(0, len(body), 4):
        opening, instance, pin, closing = body[index:index + 4]
        if opening != "(" or closing != ")":
            raise PictureError(f"{where}: net {tokens[1]}, unparsed connection {' '.join(body[index:index + 4])}")
        if instance != "PIN":
            connections.append((instance, pin))
    layout.nets.append((tokens[1], connections))


SECTION_PARSERS = {"COMPONENTS": parse_component, "PINS": parse_pin,
                   "BLOCKAGES": parse_blockage, "NETS": parse_net}


def read_def(path):
    layout = Layout()
    section = None
    declared = counted = 0
    statement = []
    start = 0
    ended = False

    def finish(tokens, line):
        nonlocal section, declared, counted
        where = f"{path} line {line}"
        if section in SKIPPED_SECTIONS:
            return
        if section is not None:
            counted += 1
            SECTION_PARSERS[section](tokens, where, layout)
            return
        key = tokens[0]
        if key in READ_SECTIONS or key in SKIPPED_SECTIONS:
            section, counted = key, 0
            declared = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else None
        elif key == "DESIGN" and len(tokens) == 2:
            layout.design = tokens[1]
        elif key == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"] and len(tokens) == 4:
            layout.dbu = int(tokens[3])
        elif key == "DIEAREA":
            layout.die = points_of(tokens[1:], where)
        elif key not in SKIPPED_STATEMENTS:
            raise PictureError(f"{where}, unparsed: {' '.join(tokens)[:100]}")

    with open(path) as source:
        for number, line in enumerate(source, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise PictureError(f"{path} line {number}: text after END DESIGN")
            if not statement and tokens[0] == "END":
                if section is None and tokens[1:] == ["DESIGN"]:
                    ended = True
                elif section is not None and tokens[1:] == [section]:
                    if declared is not None and section in READ_SECTIONS and counted != declared:
                        raise PictureError(f"{path} line {number}: {counted} {section} read, "
                                           f"{declared} declared")
                    section = None
                else:
                    raise PictureError(f"{path} line {number}, unparsed: {line.strip()}")
                continue
            for token in tokens:
                if not statement:
                    start = number
                if token == ";":
                    finish(statement, start)
                    statement = []
                else:
                    statement.append(token)
    if not ended:
        raise PictureError(f"{path}: no END DESIGN, the file is cut short")
    if statement or section is not None:
        raise PictureError(f"{path}: statement or section left open at the end")
    if layout.dbu is None or layout.die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA")
    if not layout.components:
        raise PictureError(f"{path}: no components")

    # a rectangle is given by two corners, a polygon by all of its own
    die = layout.die
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    elif len(die) < 4:
        raise PictureError(f"{path}: DIEAREA of {len(die)} points")
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        if xa != xb and ya != yb:
            raise PictureError(f"{path}: DIEAREA edge ({xa} {ya}) ({xb} {yb}) is not rectilinear")
    layout.die = die
    return layout


# ============================================================================
# Classes
# ============================================================================

def box_of(place, size, dbu):
    x, y, orient = place
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def classify(layout, masters, groups):
    """Class of every component, and the islands and macros by group."""
    classes = {}
    macro_group = {}
    islands = set()
    stops = set()
    sinks = {}
    for name, (master, place) in layout.components.items():
        if master not in masters:
            raise PictureError(f"component {name} has unknown master {master}, in none of the LEFs")
        hierarchical = "." in name
        unit = unit_of(name.replace("\\", "")) if hierarchical else None
        if masters[master]["class"] == "BLOCK":
            matched = [group for group, pattern in groups.items() if pattern.search(name)]
            if len(matched) != 1:
                raise PictureError(f"macro {name} matches {len(matched)} macro groups of the settings")
            macro_group[name] = matched[0]
            stops.add(name)
            sinks[name] = unit
            continue

        spare = SPARE_NAME.fullmatch(name)
        if spare:
            classes[name] = SPARE
            islands.add(spare.group(1))
        elif FLOW_NAME.fullmatch(name):
            classes[name] = FLOW
        elif hierarchical:
            classes[name] = unit if unit in UNIT_COLOURS else OTHER
        elif not SYNTHESIZED_NAME.fullmatch(name) or SINK_MASTER.match(master):
            classes[name] = OTHER

        if spare or SINK_MASTER.match(master):
            stops.add(name)
            if hierarchical and not spare:
                sinks[name] = unit

    # drivers and input nets of every cell
    driver = {}
    inputs = defaultdict(list)
    for net, connections in layout.nets:
        for instance, pin in connections:
            if instance not in layout.components:
                raise PictureError(f"net {net} connects {instance}, which is no component")
            if pin in masters[layout.components[instance][0]]["outputs"]:
                driver[net] = instance
            else:
                inputs[instance].append(net)

    # Walk back from each named register, clock gate and macro through logic
    # cells, flow buffers included, and give them its unit.
    owners = defaultdict(set)
    for name, unit in sinks.items():
        stack = list(inputs[name])
        seen = set()
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in stops or source in seen:
                continue
            seen.add(source)
            owners[source].add(unit)
            stack.extend(inputs[source])

    for name in layout.components:
        if name in classes or name in macro_group:
            continue
        units = owners.get(name, set())
        if not units:
            classes[name] = PORT_LOGIC
        elif len(units) > 1:
            classes[name] = SHARED
        else:
            unit = next(iter(units))
            classes[name] = unit if unit in UNIT_COLOURS else OTHER
    return classes, macro_group, islands


# ============================================================================
# Canvas
# ============================================================================

# 5 by 9 glyphs, a row of 5 bits per two hex digits, rows 7 and 8 below the line
GLYPHS = {
    'A': "0e11111f1111110000", 'B': "1e11111e11111e0000", 'C': "0e11101010110e0000",
    'D': "1e11111111111e0000", 'E': "1f10101e10101f0000", 'F': "1f10101e1010100000",
    'G': "0e11101711110f0000", 'H': "1111111f1111110000", 'I': "0e04040404040e0000",
    'J': "0702020202120c0000", 'K': "111214181412110000", 'L': "1010101010101f0000",
    'M': "111b15151111110000", 'N': "111119151311110000", 'O': "0e11111111110e0000",
    'P': "1e11111e1010100000", 'Q': "0e11111115120d0000", 'R': "1e11111e1412110000",
    'S': "0f10100e01011e0000", 'T': "1f0404040404040000", 'U': "1111111111110e0000",
    'V': "11111111110a040000", 'W': "1111111515150a0000", 'X': "11110a040a11110000",
    'Y': "11110a040404040000", 'Z': "1f01020408101f0000", '0': "0e11131519110e0000",
    '1': "040c040404040e0000", '2': "0e11010204081f0000", '3': "1f02040201110e0000",
    '4': "02060a121f02020000", '5': "1f101e0101110e0000", '6': "0608101e11110e0000",
    '7': "1f0102040808080000", '8': "0e11110e11110e0000", '9': "0e11110f01020c0000",
    'a': "00000e010f110f0000", 'b': "1010161911111e0000", 'c': "00000e1010110e0000",
    'd': "01010d1311110f0000", 'e': "00000e111f100e0000", 'f': "0609081c0808080000",
    'g': "00000f1111110f010e", 'h': "101016191111110000", 'i': "04000c0404040e0000",
    'j': "02000602020202120c", 'k': "101012141814120000", 'l': "0c04040404040e0000",
    'm': "00001a151515150000", 'n': "000016191111110000", 'o': "00000e1111110e0000",
    'p': "00001e1111111e1010", 'q': "00000f1111110f0101", 'r': "000016191010100000",
    's': "00000f100e011e0000", 't': "08081c080809060000", 'u': "0000111111130d0000",
    'v': "00001111110a040000", 'w': "0000111115150a0000", 'x': "0000110a040a110000",
    'y': "0000111111110f010e", 'z': "00001f0204081f0000", ' ': "000000000000000000",
    '(': "020408080804020000", ')': "080402020204080000", '[': "0e08080808080e0000",
    ']': "0e02020202020e0000", '-': "0000001f0000000000", '_': "000000000000001f00",
    '.': "00000000000c0c0000", ',': "000000000c0c040800", ':': "000c0c000c0c000000",
    '/': "010102040810100000", '%': "191902040813130000", '+': "0004041f0404000000",
    '=': "00001f001f00000000", "'": "040408000000000000", '#': "0a0a1f0a1f0a0a0000",
}
GLYPH_ADVANCE = 6
GLYPH_HEIGHT = 9


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        if x0 >= x1 or y0 >= y1:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            offset = (y * self.width + x0) * 3
            self.pixels[offset:offset + len(run)] = run

    def hatch(self, x0, y0, x1, y1, colour, pitch=6):
        x0, y0 = max(x0, 0), max(y0, 0)
        x1, y1 = min(x1, self.width), min(y1, self.height)
        for y in range(y0, y1):
            for x in range(x0 + (pitch - (x0 + y) % pitch) % pitch, x1, pitch):
                offset = (y * self.width + x) * 3
                self.pixels[offset:offset + 3] = bytes(colour)

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale):
        for character in string:
            for row in range(GLYPH_HEIGHT):
                bits = int(GLYPHS[character][2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += GLYPH_ADVANCE * scale

    def write_png(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def check_text(string, what):
    missing = sorted(set(character for character in string if character not in GLYPHS))
    if missing:
        raise PictureError(f"{what} has characters the legend font lacks: {''.join(missing)}")


# ============================================================================
# Picture
# ============================================================================

def pin_marks(layout):
    """Centre and direction of every port of every signal pin."""
    marks = []
    for pin in layout.pins:
        # supply pins are the mesh stripes, not edge pins
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in PIN_COLOURS:
            raise PictureError(f"pin {pin['name']} has direction {pin['direction']}")
        for port in pin["ports"]:
            if port["shape"] is None or port["place"] is None:
                raise PictureError(f"pin {pin['name']} has a port without a placed shape")
            xs = [x for x, _ in port["shape"]]
            ys = [y for _, y in port["shape"]]
            dx, dy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            x, y, orient = port["place"]
            dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
                      "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]
            marks.append((x + dx, y + dy, pin["direction"]))
    return marks


def inside(polygon, x, y):
    crossings = 0
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if xa == xb and min(ya, yb) <= y < max(ya, yb) and x < xa:
            crossings += 1
    return crossings % 2 == 1


def draw(layout, masters, classes, macro_group, groups, islands, title, width):
    die = layout.die
    die_x0, die_y0 = min(x for x, _ in die), min(y for _, y in die)
    die_x1, die_y1 = max(x for x, _ in die), max(y for _, y in die)
    margin = 24
    text_scale = 2
    line_pitch = (GLYPH_HEIGHT + 2) * text_scale
    scale = (width - 2 * margin) / (die_x1 - die_x0)
    die_width_px = round((die_x1 - die_x0) * scale)
    die_height_px = round((die_y1 - die_y0) * scale)
    top = margin + line_pitch + 12

    def px(x):
        return margin + round((x - die_x0) * scale)

    def py(y):
        return top + round((die_y1 - y) * scale)

    def pixel_box(box):
        x0, y0, x1, y1 = px(box[0]), py(box[3]), px(box[2]), py(box[1])
        return x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)

    # legend entries: colour, label, count, style
    counts = Counter(classes.values())
    entries = []
    for name in list(UNIT_COLOURS) + [SHARED, PORT_LOGIC, OTHER, FLOW]:
        if counts[name] or name == OTHER:
            entries.append((CLASS_COLOURS[name], name, counts[name], "fill"))
    entries.append((CLASS_COLOURS[SPARE], f"{SPARE}, {len(islands)} islands", counts[SPARE], "fill"))
    if len(groups) > len(MACRO_COLOURS):
        raise PictureError(f"{len(groups)} macro groups, colours for {len(MACRO_COLOURS)}")
    group_colours = dict(zip(groups, MACRO_COLOURS))
    group_counts = Counter(macro_group.values())
    for group in groups:
        entries.append((group_colours[group], f"SRAM {group}", group_counts[group], "macro"))
    if layout.blockages:
        entries.append((HATCH, "placement blockage", len(layout.blockages), "hatch"))
    marks = pin_marks(layout)
    mark_counts = Counter(direction for _, _, direction in marks)
    for direction in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
        if mark_counts[direction]:
            entries.append((PIN_COLOURS[direction], f"{direction.lower()} pins", mark_counts[direction], "pin"))

    label_chars = max(len(label) for _, label, _, _ in entries)
    count_chars = max(len(str(count)) for _, _, count, _ in entries)
    advance = GLYPH_ADVANCE * text_scale
    column_width = 16 + 10 + advance * (label_chars + 1 + count_chars) + 30
    if column_width > width - 2 * margin:
        raise PictureError(f"width {width} is too narrow for a legend column of {column_width} pixels")
    columns = (width - 2 * margin) // column_width
    rows = -(-len(entries) // columns)
    legend_top = top + die_height_px + 24
    height = legend_top + rows * (line_pitch + 6) + margin
    check_text(title, "the title")
    for _, label, _, _ in entries:
        check_text(label, "a legend label")

    canvas = Canvas(width, height)
    canvas.text(margin, margin, title, INK, text_scale)

    # die, filled row by row inside its outline
    for row in range(top, top + die_height_px):
        y = die_y1 - (row - top + 0.5) / scale
        edges = sorted(xa for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1])
                       if xa == xb and min(ya, yb) <= y < max(ya, yb))
        for left, right in zip(edges[0::2], edges[1::2]):
            canvas.fill(px(left), row, px(right), row + 1, DIE_FILL)
    for box in layout.blockages:
        canvas.hatch(*pixel_box(box), HATCH)

    # cells, flow cells first and spares last
    order = {FLOW: 0, SPARE: 2}
    for name in sorted(classes, key=lambda name: order.get(classes[name], 1)):
        master, place = layout.components[name]
        canvas.fill(*pixel_box(box_of(place, masters[master]["size"], layout.dbu)),
                    CLASS_COLOURS[classes[name]])
    for name, group in macro_group.items():
        master, place = layout.components[name]
        x0, y0, x1, y1 = pixel_box(box_of(place, masters[master]["size"], layout.dbu))
        canvas.fill(x0, y0, x1, y1, group_colours[group])
        canvas.frame(x0, y0, x1, y1, INK)
        label_width = len(group) * GLYPH_ADVANCE
        if label_width + 4 <= x1 - x0 and GLYPH_HEIGHT + 4 <= y1 - y0:
            check_text(group, "a macro group name")
            canvas.text((x0 + x1 - label_width) // 2, (y0 + y1 - GLYPH_HEIGHT) // 2, group, BACKGROUND, 1)

    # outline
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        x0, x1 = sorted((px(xa), px(xb)))
        y0, y1 = sorted((py(ya), py(yb)))
        canvas.fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, OUTLINE)

    # Pins as ticks out of the nearest die edge within 1 um, otherwise as a
    # square where they stand.
    tick = 10
    for x, y, direction in marks:
        best = None
        for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
            if xa == xb:
                distance = abs(x - xa) + max(0, min(ya, yb) - y, y - max(ya, yb))
                normal = (1, 0)
            else:
                distance = abs(y - ya) + max(0, min(xa, xb) - x, x - max(xa, xb))
                normal = (0, 1)
            if best is None or distance < best[0]:
                best = (distance, normal)
        colour = PIN_COLOURS[direction]
        cx, cy = px(x), py(y)
        if best[0] > layout.dbu:
            canvas.fill(cx - 2, cy - 2, cx + 3, cy + 3, colour)
            continue
        nx, ny = best[1]
        step = layout.dbu / 2
        if inside(die, x + nx * step, y + ny * step):
            nx, ny = -nx, -ny
        if nx:
            x0, x1 = (cx, cx + tick) if nx > 0 else (cx - tick, cx)
            canvas.fill(x0, cy - 1, x1, cy + 2, colour)
        else:
            y0, y1 = (cy - tick, cy) if ny > 0 else (cy, cy + tick)
            canvas.fill(cx - 1, y0, cx + 2, y1, colour)

    # legend
    for index, (colour, label, count, style) in enumerate(entries):
        x = margin + (index // rows) * column_width
        y = legend_top + (index % rows) * (line_pitch + 6)
        if style == "hatch":
            canvas.fill(x, y, x + 16, y + 16, DIE_FILL)
            canvas.hatch(x, y, x + 16, y + 16, colour, 4)
            canvas.frame(x, y, x + 16, y + 16, OUTLINE)
        elif style == "pin":
            canvas.fill(x, y + 7, x + 16, y + 10, colour)
        else:
            canvas.fill(x, y, x + 16, y + 16, colour)
            if style == "macro":
                canvas.frame(x, y, x + 16, y + 16, INK)
        canvas.text(x + 26, y, label, INK, text_scale)
        canvas.text(x + 26 + advance * (label_chars + 1 + count_chars - len(str(count))), y,
                    str(count), INK, text_scale)
    return canvas, entries


# ============================================================================
# Main
# ============================================================================

def main(argv):
    parser = argparse.ArgumentParser(prog="placement_picture.py",
                                     description="placed cells of a DEF coloured by unit, as a PNG")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("png_path", metavar="PNG")
    parser.add_argument("--settings", required=True, help="settings folder with setup.tcl")
    parser.add_argument("--title", help="title line (default: design, DEF name and die size)")
    parser.add_argument("--width", type=int, default=1000, help="image width in pixels")
    args = parser.parse_args(argv)
    if args.width > 8000:
        raise PictureError(f"width {args.width} is over 8000 pixels")

    groups, lefs = read_settings(args.settings)
    masters, database = read_lefs(lefs)
    layout = read_def(args.def_path)
    if database % layout.dbu:
        raise PictureError(f"DEF unit of 1/{layout.dbu} um does not divide the LEF database unit 1/{database} um")
    classes, macro_group, islands = classify(layout, masters, groups)
    missing = [group for group in groups if group not in macro_group.values()]
    if missing:
        raise PictureError(f"macro groups {', '.join(missing)} of the settings match no macro")

    die_x = (max(x for x, _ in layout.die) - min(x for x, _ in layout.die)) / layout.dbu
    die_y = (max(y for _, y in layout.die) - min(y for _, y in layout.die)) / layout.dbu
    title = args.title if args.title is not None else \
        f"{layout.design} placement, {os.path.basename(args.def_path)}, die {die_x:.3f} x {die_y:.3f} um"
    canvas, entries = draw(layout, masters, classes, macro_group, groups, islands, title, args.width)
    canvas.write_png(args.png_path)

    print("placement_picture: " + ", ".join(f"{label} {count}" for _, label, count, _ in entries))
    print(f"placement_picture: wrote {args.png_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (PictureError, OSError, ValueError) as error:
        print(f"placement_picture: FAIL: {error}")
        sys.exit(1)
