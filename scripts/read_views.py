#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import Counter, defaultdict

EDGE_TOLERANCE = 0.002      # um, a pin shape this close to the outline stands on that edge
SIDES = ("north", "south", "east", "west", "inside")
SETUP_TYPES = ("setup_rising", "setup_falling")
HOLD_TYPES = ("hold_rising", "hold_falling")
OUTPUT_TYPES = ("rising_edge", "falling_edge")
POWER_USES = ("POWER", "GROUND")
DELAY_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
SHIFT = "shift_"            # a shift view's library is MACRO_shift_TAG
SCAN_ENABLE = "scan_en"
SCAN_PORTS = ("scan_in", "scan_out")


class Failure(Exception):
    pass


# LEF ABSTRACT

def lef_tokens(path):
    text = pathlib.Path(path).read_text()
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for token in line.split("#", 1)[0].split():
            if token.endswith(";") and token != ";":
                tokens += [(token[:-1], number), (";", number)]
            else:
                tokens.append((token, number))
    return tokens


class TokenStream:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0
        self.statement_line = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise Failure(f"cannot parse {self.path}: ends inside a section")
        token = self.tokens[self.index]
        self.index += 1
        return token[0]

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0

    def statement(self):
        self.statement_line = self.line()
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise Failure(f"cannot parse {self.path}: line {self.statement_line}: '{word}' is not a number")


def read_port(stream, pin):
    layer = None
    while (word := stream.next()) != "END":
        words = stream.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [stream.number(value) for value in words]
            if layer is None or len(values) < 4 or len(values) % 2:
                raise Failure(f"cannot parse {stream.path}: line {stream.statement_line}: {word} of pin {pin['name']}")
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))


def read_pin(stream, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise Failure(f"cannot parse {stream.path}: line {stream.line()}: pin {name} is not closed")
            return pin
        if word == "PORT":
            read_port(stream, pin)
            continue
        words = stream.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0].lower()
        elif word == "USE":
            pin["use"] = words[0].upper()


def read_macro(stream, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
    while True:
        word = stream.next()
        if word == "END":
            if stream.next() != name:
                raise Failure(f"cannot parse {stream.path}: line {stream.line()}: macro {name} is not closed")
            return macro
        if word == "PIN":
            pin_name = stream.next()
            if pin_name in macro["pins"]:
                raise Failure(f"cannot parse {stream.path}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(stream, pin_name)
        elif word == "OBS":
            while stream.next() != "END":
                stream.statement()
        else:
            words = stream.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise Failure(f"cannot parse {stream.path}: line {stream.statement_line}: SIZE {' '.join(words)}")
                macro["size"] = (stream.number(words[0]), stream.number(words[2]))
            elif word == "ORIGIN":
                macro["origin"] = (stream.number(words[0]), stream.number(words[1]))
            elif word == "CLASS":
                macro["class"] = " ".join(words)


def read_lef(path):
    stream = TokenStream(path, lef_tokens(path))
    macros = []
    while (word := stream.peek()) is not None:
        stream.next()
        if word == "MACRO":
            macros.append(read_macro(stream, stream.next()))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            stream.skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            stream.skip_to_end(stream.next())
        elif word == "END":
            stream.next()
        else:
            stream.statement()
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise Failure(f"cannot parse {path}: macro {macro['name']} has no SIZE")

    # Shapes are given from the origin, and ORIGIN places the lower left corner against it
    dx, dy = macro["origin"]
    for pin in macro["pins"].values():
        pin["shapes"] = [(layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy) for layer, x0, y0, x1, y1 in pin["shapes"]]
    return macro


def pin_side(pin, width, height):
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    distances = {"north": height - y1, "south": y0, "east": width - x1, "west": x0}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


class LibertyParser:
    def __init__(self, path):
        self.path = path
        self.text = pathlib.Path(path).read_text()
        self.tokens = [(found.group(), found.start()) for found in LIBERTY_TOKEN.finditer(self.text)
                       if not found.group().startswith(("/*", "\\"))]
        self.index = 0

    def error(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise Failure(f"cannot parse {self.path}: line {line}: {message}")

    def next(self):
        if self.index >= len(self.tokens):
            self.error("ends inside a group")
        self.index += 1
        return self.tokens[self.index - 1][0]

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def arguments(self):
        values = []
        while (token := self.next()) != ")":
            if token in ("{", "}", ";", "("):
                self.error(f"'{token}' in an argument list")
            if token != ",":
                values.append(unquote(token))
        return values

    def body(self, group):
        while (token := self.next()) != "}":
            if token in ("{", "(", ")", ":", ";", ","):
                self.error(f"'{token}' where a name was expected in {group.kind}")
            separator = self.next()
            if separator == ":":
                value = self.next()
                if value in ("{", "}", "(", ")", ":", ";"):
                    self.error(f"no value for {token}")
                group.attributes[token] = unquote(value)
                if self.peek() == ";":
                    self.next()
            elif separator == "(":
                arguments = self.arguments()
                if self.peek() == "{":
                    self.next()
                    child = Group(token, arguments)
                    self.body(child)
                    group.groups.append(child)
                else:
                    group.complex[token].append(arguments)
                    if self.peek() == ";":
                        self.next()
            else:
                self.error(f"'{separator}' after {token}")

    def library(self):
        if self.next() != "library" or self.next() != "(":
            self.error("the file does not begin with a library group")
        library = Group("library", self.arguments())
        if self.next() != "{":
            self.error("library group without a body")
        self.body(library)
        if self.peek() is not None:
            self.error("text after the library group")
        return library


def bus_bits(library, bus):
    bits = set()
    for member in bus.children("pin"):
        bits.update(expand(member.name()))
    bus_type = bus.attributes.get("bus_type")
    types = {group.name(): group for group in library.children("type")}
    if bus_type in types:
        attributes = types[bus_type].attributes
        try:
            first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
        except (KeyError, ValueError):
            raise Failure(f"type {bus_type} has no bit range")
        step = 1 if last >= first else -1
        bits.update(f"{bus.name()}[{bit}]" for bit in range(first, last + step, step))
    return bits


def expand(name):
    found = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# The first entry of each delay or constraint table of an arc, at the least transition and load
def first_entries(timing, kind, group):
    entries = {}
    for table in timing.groups:
        if table.kind not in DELAY_TABLES:
            continue
        try:
            entries[table.kind] = float(table.complex["values"][0][0].split(",")[0])
        except (KeyError, IndexError, ValueError):
            raise Failure(f"table {table.kind} of a {kind} arc of {group.kind} {group.name()} has no values")
    return entries


def count_timing(group, bits, arcs, early, related, kinds, entries):
    for timing in group.children("timing"):
        kind = timing.attributes.get("timing_type", "combinational")
        sources = timing.attributes.get("related_pin", "").split()
        if not sources and not kind.endswith("clock_tree_path"):
            raise Failure(f"a {kind} arc of {group.kind} {group.name()} has no related_pin")
        sources = sources or [group.name()]
        arcs[kind] += len(sources) * len(bits)
        firsts = first_entries(timing, kind, group)
        for name in bits:
            kinds[name].add(kind)
            entries[name] += [(kind, source, "sdf_cond" in timing.attributes, firsts) for source in sources]
        if "sdf_cond" in timing.attributes:
            early[kind] += len(sources) * len(bits)
        related.update(sources)


def read_liberty(path):
    library = LibertyParser(path).library()
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells, expected one")
    cell = cells[0]

    # PINS
    pins, clocks = {}, set()
    arcs, early, related, kinds, entries = Counter(), Counter(), set(), defaultdict(set), defaultdict(list)
    for pin in cell.children("pin"):
        for name in expand(pin.name()):
            pins[name] = pin.attributes.get("direction")
            if pin.attributes.get("clock") == "true":
                clocks.add(name)
        count_timing(pin, expand(pin.name()), arcs, early, related, kinds, entries)
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus)
        if not bits:
            raise Failure(f"bus {bus.name()} of {path} has no bits")
        for name in bits:
            pins[name] = bus.attributes.get("direction")
        count_timing(bus, sorted(bits), arcs, early, related, kinds, entries)
        for member in bus.children("pin"):
            for name in expand(member.name()):
                pins[name] = member.attributes.get("direction", pins[name])
            count_timing(member, expand(member.name()), arcs, early, related, kinds, entries)
    missing_direction = sorted(name for name, direction in pins.items() if direction is None)
    if missing_direction:
        raise Failure(f"{path}: no direction for {', '.join(missing_direction[:5])}")

    buses = {bus.name() for bus in cell.children("bus")}
    unknown = sorted(name for name in related if name not in pins and name not in buses)
    if unknown:
        raise Failure(f"{path}: arcs related to pins that do not exist: {', '.join(unknown[:5])}")

    conditions = [(group.name(), {key: group.attributes.get(key) for key in ("process", "voltage", "temperature")})
                  for group in library.children("operating_conditions")]
    return {
        "library": library.name(),
        "cell": cell.name(),
        "nominal": {key: library.attributes.get(f"nom_{key}") for key in ("process", "voltage", "temperature")},
        "conditions": conditions,
        "default_conditions": library.attributes.get("default_operating_conditions"),
        "voltages": list(library.complex.get("voltage_map", [])),
        "pg_pins": {group.name(): group.attributes.get("pg_type") for group in cell.children("pg_pin")},
        "pins": pins,
        "arcs": arcs,
        "early": early,
        "kinds": kinds,
        "entries": entries,
        "clocks": sorted(clocks),
    }


# REPORT

def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("    " + "  ".join(cells).rstrip())
    return lines


# SHIFT VIEWS

def clocks_of(entries, kinds):
    return {source for kind, source, early, firsts in entries if kind in kinds}


# A shift view is timed with scan_en held by case analysis, so scan_en has no arc. Each chain's
# ends are timed from one clock, the same as in the func view of that corner.
def check_shift_view(path, view, func, fail):
    entries = view["entries"]
    if SCAN_ENABLE not in view["pins"]:
        fail(f"{path}: no {SCAN_ENABLE} pin")
    elif entries[SCAN_ENABLE]:
        kinds = sorted({entry[0] for entry in entries[SCAN_ENABLE]})
        fail(f"{path}: {SCAN_ENABLE} has {', '.join(kinds)} arcs, so it was not held in this view")

    # CLOCKS
    if not view["clocks"]:
        fail(f"{path}: no clock pins")
    for clock in view["clocks"]:
        for family, kinds in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES), ("clock to output", OUTPUT_TYPES)):
            if not any(clock in clocks_of(pin_entries, kinds) for pin_entries in entries.values()):
                fail(f"{path}: no {family} arc related to {clock}")

    # CHAINS
    chains = sorted({int(found.group(2)) for found in (re.fullmatch(r"(\w+)\[(\d+)\]", name) for name in view["pins"])
                     if found and found.group(1) in SCAN_PORTS})
    if not chains:
        fail(f"{path}: no scan ports")
    problems = defaultdict(list)
    for chain in chains:
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if scan_in not in view["pins"] or scan_out not in view["pins"]:
            problems["chains with one end only"].append(f"chain {chain}")
            continue
        setup = clocks_of(entries[scan_in], SETUP_TYPES)
        hold = clocks_of(entries[scan_in], HOLD_TYPES)
        output = clocks_of(entries[scan_out], OUTPUT_TYPES)
        for label, name, found in (("scan inputs without a setup arc", scan_in, setup),
                                   ("scan inputs without a hold arc", scan_in, hold),
                                   ("scan outputs without a clock to output arc", scan_out, output)):
            if not found:
                problems[label].append(name)
        clocks = setup | hold | output
        if len(clocks) > 1 or not clocks <= set(view["clocks"]):
            problems["chains timed from more than one clock or from a pin that is no clock"].append(f"chain {chain}")
        elif func and clocks and clocks != clocks_of(func["entries"][scan_out], OUTPUT_TYPES):
            problems["chains on another clock than in the func view"].append(f"chain {chain}")
    for label, names in problems.items():
        fail(f"{path}: {label} ({len(names)}): {', '.join(names[:10])}")


def scan_arc_rows(views):
    found = defaultdict(dict)
    for tag, (path, view) in views.items():
        values = defaultdict(list)
        for name, pin_entries in view["entries"].items():
            port = name.split("[")[0]
            if port not in SCAN_PORTS and name not in view["clocks"]:
                continue
            for kind, source, early, firsts in pin_entries:
                if not firsts:
                    continue
                pick = min if early or kind == "min_clock_tree_path" else max
                label = " ".join([port, kind] + ([source] if source != name else []) + (["early"] if early else []))
                values[label].append(pick(firsts.values()))
        for label, numbers in values.items():
            found[label][tag] = (min(numbers), max(numbers), len(numbers))

    def cell(span):
        if span is None:
            return "-"
        low, high, count = span
        text = f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}"
        return text + (f" ({count})" if count > 1 else "")

    order = {port: index for index, port in enumerate(SCAN_PORTS)}
    labels = sorted(found, key=lambda label: (order.get(label.split()[0], len(order)), label))
    return [[label] + [cell(found[label].get(tag)) for tag in views] for label in labels]


def check_level(lef_path, liberty_paths, say, fail):
    missing = [path for path in [lef_path] + liberty_paths if not pathlib.Path(path).is_file()]
    for path in missing:
        fail(f"{path}: missing")
    if missing:
        return
    try:
        macro = read_lef(lef_path)
    except (Failure, OSError) as error:
        fail(str(error))
        return

    # ABSTRACT
    width, height = macro["size"]
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in POWER_USES}
    power = {name: pin for name, pin in macro["pins"].items() if pin["use"] in POWER_USES}
    shapeless = sorted(name for name, pin in signal.items() if not pin["shapes"])
    say(f"{lef_path}: macro {macro['name']}, {width:g} x {height:g} um, class {macro['class'] or 'none'}")
    say(f"  signal pins {len(signal)}, power and ground pins {len(power)}, pins with no shape {len(shapeless)}")

    placed = Counter()
    for pin in signal.values():
        if pin["shapes"]:
            layers = "+".join(sorted({shape[0] for shape in pin["shapes"]}))
            placed[(pin_side(pin, width, height), layers)] += 1
    layers = sorted({layer for side, layer in placed})
    rows = [[side] + [placed[(side, layer)] for layer in layers] + [sum(placed[(side, layer)] for layer in layers)]
            for side in SIDES if any(placed[(side, layer)] for layer in layers)]
    for line in table(rows, ["side"] + layers + ["total"]):
        say(line)
    by_direction = Counter(pin["direction"] or "none" for pin in signal.values())
    say("  directions: " + ", ".join(f"{direction} {count}" for direction, count in sorted(by_direction.items())))
    for name, pin in sorted(power.items()):
        shapes = Counter(shape[0] for shape in pin["shapes"])
        ordered = sorted(shapes.items(), key=lambda item: (len(item[0]), item[0]))
        on_layers = ", ".join(f"{layer} {count}" for layer, count in ordered)
        say(f"  {pin['use'].lower()} pin {name}: {len(pin['shapes'])} shapes ({on_layers or 'none'})")

    if shapeless:
        fail(f"{lef_path}: pins with no shape: {', '.join(shapeless[:10])}")
    if not signal:
        fail(f"{lef_path}: no signal pins")
    for use in POWER_USES:
        if not any(pin["use"] == use for pin in power.values()):
            fail(f"{lef_path}: no {use.lower()} pin")
    for name, pin in power.items():
        if not pin["shapes"]:
            fail(f"{lef_path}: {pin['use'].lower()} pin {name} has no shape")

    # TIMING VIEWS
    views = {}
    for path in liberty_paths:
        try:
            view = read_liberty(path)
        except (Failure, OSError) as error:
            fail(str(error))
            continue
        prefix = macro["name"] + "_"
        tag = view["library"][len(prefix):] if view["library"].startswith(prefix) else view["library"]
        views[tag] = (path, view)
        nominal = view["nominal"]
        say(f"{path}: library {view['library']}, cell {view['cell']}")
        say(f"  corner {tag}: nominal process {nominal['process']}, {nominal['voltage']} V, {nominal['temperature']} C")
        for name, values in view["conditions"]:
            say(f"  operating_conditions {name}: process {values['process']}, {values['voltage']} V, "
                f"{values['temperature']} C")
        if not view["conditions"]:
            say("  operating_conditions: none, the nominal values stand for the corner")
        if view["default_conditions"]:
            say(f"  default_operating_conditions {view['default_conditions']}")
        say("  voltage_map: " + ", ".join(" ".join(arguments) for arguments in view["voltages"]))
        say("  pg_pins: " + ", ".join(f"{name} {kind}" for name, kind in sorted(view["pg_pins"].items())))
        directions = Counter(view["pins"].values())
        say("  pins: " + ", ".join(f"{direction} {count}" for direction, count in sorted(directions.items())))
        for label, direction, family in (("inputs without a setup arc", "input", SETUP_TYPES),
                                         ("inputs without a hold arc", "input", HOLD_TYPES),
                                         ("outputs without a clock to output arc", "output", OUTPUT_TYPES)):
            names = sorted(name for name, pin_direction in view["pins"].items()
                           if pin_direction == direction and not view["kinds"][name] & set(family))
            say(f"  {label}: {len(names)}" + (f" ({', '.join(names[:8])}{', ...' if len(names) > 8 else ''})"
                                             if names else ""))

        if pathlib.Path(path).stem != view["library"]:
            fail(f"{path}: holds library {view['library']}, not {pathlib.Path(path).stem}")
        if view["cell"] != macro["name"]:
            fail(f"{path}: cell {view['cell']}, but the abstract's macro is {macro['name']}")
        if all(value is None for value in nominal.values()) and not view["conditions"]:
            fail(f"{path}: no operating conditions")
        for direction in ("input", "output"):
            if not directions[direction]:
                fail(f"{path}: no {direction} pins")
        if not sum(view["arcs"].values()):
            fail(f"{path}: no timing arcs")
        for family, kinds in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES), ("clock to output", OUTPUT_TYPES)):
            if not sum(view["arcs"][kind] for kind in kinds):
                fail(f"{path}: no {family} arcs ({', '.join(kinds)})")

        # PIN AGREEMENT
        only_lef = sorted(set(signal) - set(view["pins"]))
        only_liberty = sorted(set(view["pins"]) - set(signal))
        if only_lef:
            fail(f"{path}: abstract pins not in the Liberty ({len(only_lef)}): {', '.join(only_lef[:10])}")
        if only_liberty:
            fail(f"{path}: Liberty pins not in the abstract ({len(only_liberty)}): {', '.join(only_liberty[:10])}")
        turned = sorted(name for name in set(signal) & set(view["pins"])
                        if signal[name]["direction"] and signal[name]["direction"].split()[0] != view["pins"][name])
        if turned:
            fail(f"{path}: direction differs from the abstract for {', '.join(turned[:10])}")
        if set(view["pg_pins"]) != set(power):
            fail(f"{path}: pg_pins {', '.join(sorted(view['pg_pins']))} against the abstract's "
                 f"{', '.join(sorted(power))}")

    for tag, (path, view) in views.items():
        if tag.startswith(SHIFT):
            func = views.get(tag[len(SHIFT):])
            check_shift_view(path, view, func[1] if func else None, fail)
        elif SHIFT + tag not in views:
            fail(f"{macro['name']}: no shift view at {tag}")

    if views:
        tags = list(views)
        kinds = sorted(set().union(*(view["arcs"] for path, view in views.values())))
        rows = [[kind] + [f"{views[tag][1]['arcs'][kind]} ({views[tag][1]['early'][kind]})" for tag in tags]
                for kind in kinds]
        rows.append(["total"] + [f"{sum(views[tag][1]['arcs'].values())} ({sum(views[tag][1]['early'].values())})"
                                 for tag in tags])
        say(f"{macro['name']}: timing arcs by timing_type, those with an sdf_cond in parentheses")
        for line in table(rows, ["timing_type"] + tags):
            say(line)
        say(f"{macro['name']}: arcs of the scan ports and clock pins, first table entry in ps, the later of rise and "
            "fall (the earlier for early arcs), least to most over the bits (count)")
        for line in table(scan_arc_rows(views), ["arc"] + tags):
            say(line)


def main():
    parser = argparse.ArgumentParser(description="Reads a level's abstract and timing views as the level above would")
    parser.add_argument("files", nargs="+", help="a LEF abstract, then its Liberty files; more levels may follow")
    parser.add_argument("--out", help="also write the report here")
    arguments = parser.parse_args()

    levels = []
    for path in arguments.files:
        if path.endswith(".lef"):
            levels.append((path, []))
        elif path.endswith(".lib"):
            if not levels:
                parser.error(f"{path} comes before any LEF file")
            levels[-1][1].append(path)
        else:
            parser.error(f"{path} is neither .lef nor .lib")

    lines, failures = [], []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    def fail(text):
        failures.append(text)
        say(f"FAIL {text}")

    for lef_path, liberty_paths in levels:
        if not liberty_paths:
            fail(f"{lef_path}: no Liberty files given")
            continue
        check_level(lef_path, liberty_paths, say, fail)
    say(f"read-views: FAIL, {len(failures)} of the checks above" if failures else "read-views: PASS")

    if arguments.out:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
