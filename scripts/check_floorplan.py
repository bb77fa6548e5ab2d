#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys
import tomllib

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
DEFAULT_LEFS = [
    PLATFORM / "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef/fakeram_256x128.lef",
]
FLOPS_PER_CHAIN = 1100


def package_constant(name):
    text = pathlib.Path("rtl/buffet_pkg.sv").read_text()
    found = re.search(rf"localparam int {name} = (\d+);", text)
    if not found:
        sys.exit(f"check_floorplan: {name} not found in rtl/buffet_pkg.sv")
    return int(found.group(1))


TILE_CHAINS = package_constant("TILE_SCAN_CHAINS")
TOP_CHAINS = package_constant("TOP_SCAN_CHAINS")


# READERS

def read_settings(level):
    settings = {}
    text = pathlib.Path(f"flow/{level}/settings.tcl").read_text()
    for name, value in re.findall(r"^set settings\((\w+)\)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}")
    return settings


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = pathlib.Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        text = pathlib.Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            directions[name] = dict(re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S))
    return directions


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / scale, float(y) / scale, int(n), float(step) / scale)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(placed.group(1)) / scale, float(placed.group(2)) / scale, placed.group(3)) if placed else None
        components[words[1].replace("\\", "")] = (words[2], location)
    pins = {}
    port_directions = {}
    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        port_directions[name] = direction.group(1) if direction else "INPUT"
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        if layer and placed:
            pins[name] = (layer.group(1), float(placed.group(1)) / scale, float(placed.group(2)) / scale)
    connected = {}
    nets = {}
    for item in statements(text, "NETS"):
        net = item.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item):
            inst, pin = inst.replace("\\", ""), pin.replace("\\", "")
            if inst == "PIN":
                nets.setdefault(net, []).append(("PIN", pin, port_directions.get(pin, "INPUT")))
            else:
                connected.setdefault(inst, {})[pin] = net
                nets.setdefault(net, []).append((inst, pin, None))
    return die, rows, components, pins, connected, nets


# RULES

class Checker:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += 0 if ok else 1


def layer_number(layer):
    return int(layer.lstrip("M"))


def box(component, sizes):
    master, (x, y, orient) = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_common(check, level, settings, die, components, pins, connected, sizes):
    limits = tomllib.loads(pathlib.Path(f"signoff/{level}.limits.toml").read_text())
    top_layer = layer_number(limits["routing"]["top_layer"])
    flow_top = layer_number(settings["signal_layers"].split("-")[1])
    check.rule("routing layers", flow_top <= top_layer,
               f"flow routes to M{flow_top}, the limit is M{top_layer}")
    high = sorted(name for name, (layer, _, _) in pins.items()
                  if layer.startswith("M") and layer_number(layer) > top_layer and name not in ("VDD", "VSS"))
    check.rule("pin layers", not high, f"{len(high)} signal pins above M{top_layer}" + (f", such as {high[0]}" if high else ""))

    unplaced = [name for name, (_, location) in components.items() if location is None]
    check.rule("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    plain = [name for name, (master, _) in components.items() if master.startswith("DFFHQN")]
    check.rule("scan flops", not plain, f"{len(plain)} plain flops left" + (f", such as {plain[0]}" if plain else ""))
    scan = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    open_pins = [name for name in scan if not {"SE", "SI"} <= set(connected.get(name, {}))]
    check.rule("scan pins", not open_pins, f"{len(scan)} scan flops, {len(open_pins)} with SE or SI open")
    return scan


# SCAN CHAINS
# A chain is followed from its scan_in port along SI pins and through buffers and inverters to
# its scan_out port. At the top a chain through a tile passes the tile's own scan pins.

SYNCHRONIZER_FIRST = re.compile(r"(^|[./])u_\w*sync\w*[./]first_stage")


def passes_through(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def is_flop(master):
    return master.startswith("SDFH")


# Spare flops stay off the chains, with SE tied low
def is_spare(name):
    return name.startswith("spare_")


class Netlist:
    def __init__(self, components, connected, nets, directions):
        self.components = components
        self.connected = connected
        self.nets = nets
        self.directions = directions

    def direction(self, inst, pin, port_direction):
        if inst == "PIN":
            return "OUTPUT" if port_direction == "INPUT" else "INPUT"
        master = self.components[inst][0] if inst in self.components else ""
        return self.directions.get(master, {}).get(pin, "INPUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin, port in self.nets.get(net, []) if self.direction(inst, pin, port) == "INPUT"]

    def driver(self, net):
        for inst, pin, port in self.nets.get(net, []):
            if self.direction(inst, pin, port) == "OUTPUT":
                return inst, pin
        return None

    # Scan loads of a net: flop SI pins, block pins and output ports, behind any buffers, with
    # the inversions on the way
    def scan_loads(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.components.get(inst, ("",))[0]
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inverted))
                elif is_flop(master) and pin == "SI":
                    found.append((inst, pin, inverted))
                elif passes_through(master) and pin == "A":
                    output = self.connected.get(inst, {}).get("Y")
                    if output:
                        stack.append((output, inverted + master.startswith("INV")))
                elif not is_flop(master) and not passes_through(master) and pin.startswith("scan_in"):
                    found.append((inst, pin, inverted))
        return found

    # Port or input pin that a pin's net comes from, through buffers, inverters and clock gates
    def root(self, inst, pin):
        net = self.connected.get(inst, {}).get(pin)
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            pins = self.connected.get(inst, {})
            master = self.components.get(inst, ("",))[0]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif passes_through(master):
                net = pins.get("A")
            else:
                return f"{inst}/{pin}"
        return None


def trace_chain(netlist, start_port, end_port):
    """Flops of one chain in order, a reason where the chain breaks, and the inverters between"""
    members = []
    net = netlist.connected.get("PIN", {}).get(start_port)
    if net is None:
        return members, f"{start_port} has no net", 0
    inversions = 0
    while True:
        loads = netlist.scan_loads(net)
        if len(loads) != 1:
            where = members[-1] if members else start_port
            return members, f"{len(loads)} scan loads after {where}", inversions
        inst, pin, inverted = loads[0]
        inversions += inverted
        if inst == "PIN":
            if pin != end_port:
                return members, f"ends at {pin}", inversions
            return members, None, inversions
        master = netlist.components[inst][0]
        if is_flop(master):
            if inst in members:
                return members, f"loops at {inst}", inversions
            members.append(inst)
            net = netlist.connected.get(inst, {}).get("QN")
        else:
            # Through a block: its chain leaves at the scan_out pin of the same index
            members.append(f"{inst}/{pin}")
            net = netlist.connected.get(inst, {}).get(pin.replace("scan_in", "scan_out"))
        if net is None:
            return members, f"{members[-1]} drives nothing", inversions


def port_net_index(nets):
    index = {}
    for net, items in nets.items():
        for inst, pin, _ in items:
            if inst == "PIN":
                index[pin] = net
    return index


def check_scan(check, level, settings, components, connected, nets, directions):
    netlist = Netlist(components, connected, nets, directions)
    for port, net in port_net_index(nets).items():
        connected.setdefault("PIN", {})[port] = net
    domains = settings["scan_domains"].split()
    own = {}
    for clock, first, count in zip(domains[0::3], domains[1::3], domains[2::3]):
        for chain in range(int(first), int(first) + int(count)):
            own[chain] = clock
    total = TILE_CHAINS if level == "buffet_tile" else TOP_CHAINS

    broken, long_chains, bad_ends, mixed = [], [], [], []
    on_chain = {}
    lengths = []
    for chain in range(total):
        members, reason, _ = trace_chain(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if reason:
            broken.append(f"chain {chain}: {reason}")
        flops = [name for name in members if "/" not in name]
        blocks = [name for name in members if "/" in name]
        if chain not in own:
            # Through a tile: one block pin of the matching index and no flop of this level
            tile, bit = divmod(chain, TILE_CHAINS)
            if members != [f"u_tile_{tile}/scan_in[{bit}]"] and not reason:
                broken.append(f"chain {chain}: passes {members[:3]}")
            continue
        lengths.append(len(flops))
        for name in flops:
            on_chain[name] = on_chain.get(name, 0) + 1
        if len(flops) > FLOPS_PER_CHAIN:
            long_chains.append(f"chain {chain}: {len(flops)} flops")
        if blocks:
            broken.append(f"chain {chain}: passes a block")
        if flops and SYNCHRONIZER_FIRST.search(flops[-1]):
            bad_ends.append(f"chain {chain} ends on {flops[-1]}")
        roots = {netlist.root(name, "CLK") for name in flops}
        if roots != {own[chain]} and flops:
            mixed.append(f"chain {chain}: clocks {sorted(str(root) for root in roots)}, expected {own[chain]}")

    scan = [name for name, (master, _) in components.items() if is_flop(master) and not is_spare(name)]
    spares = [name for name, (master, _) in components.items() if is_flop(master) and is_spare(name)]
    missing = [name for name in scan if name not in on_chain]
    chained_spares = [name for name in spares if name in on_chain]
    twice = [name for name, seen in on_chain.items() if seen > 1]
    check.rule("scan chains", not broken, f"{total} chains traced from scan_in to scan_out" +
               (f", {len(broken)} broken, such as {broken[0]}" if broken else ""))
    detail = f"{min(lengths)} to {max(lengths)} flops, at most {FLOPS_PER_CHAIN}" if lengths else "no chain of this level"
    check.rule("chain length", lengths and not long_chains, detail + (f"; {long_chains[0]}" if long_chains else ""))
    check.rule("flops on chains", not missing and not twice,
               f"{len(on_chain)} of {len(scan)} scan flops on a chain, {len(twice)} on two" +
               (f", such as {missing[0]} on none" if missing else ""))
    check.rule("spare flops", not chained_spares, f"{len(chained_spares)} of {len(spares)} spare flops on a chain" +
               (f", such as {chained_spares[0]}" if chained_spares else ""))
    check.rule("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage" +
               (f": {bad_ends[0]}" if bad_ends else ""))
    check.rule("chain clocks", not mixed, f"{len(mixed)} chains leave their clock domain" + (f": {mixed[0]}" if mixed else ""))

    enables = []
    for name, (master, _) in components.items():
        if (is_flop(master) and not is_spare(name)) or master.startswith("ICG"):
            if netlist.root(name, "SE") != "scan_en":
                enables.append(name)
    check.rule("scan enable", not enables, f"{len(enables)} SE pins not fed from scan_en" + (f", such as {enables[0]}" if enables else ""))


def check_tile(check, settings, die, rows, components, pins, connected, sizes):
    width, height = die[2] - die[0], die[3] - die[1]
    core = sum(n * step * 0.270 for _, _, n, step in rows)
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values() if master in sizes)
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = used / core
    check.rule("utilization", abs(utilization - target) <= tolerance,
               f"{utilization:.3f} of the core, target {target:.2f} within {tolerance:.2f}")

    aspect = float(settings["aspect"])
    check.rule("aspect", abs(height / width - aspect) < 0.01, f"h / w = {height / width:.3f}, target {aspect}")
    step = width + float(settings["channel"])
    pitch = float(settings["strap_pitch"])
    check.rule("tile step", abs(step / pitch - round(step / pitch)) * pitch < 0.06,
               f"w + channel = {step:.3f} um against the {pitch:.0f} um strap pitch")

    column = width / 4
    stray = []
    for name, (master, location) in components.items():
        child = re.match(r"u_child_(\d)[./]", name)
        if child and location:
            x0, _, x1, _ = box(components[name], sizes)
            row = int(child.group(1))
            if x0 < row * column - 0.06 or x1 > (row + 1) * column + 0.06:
                stray.append(name)
    check.rule("child columns", not stray, f"{len(stray)} child cells outside their column" + (f", such as {stray[0]}" if stray else ""))

    wrong = []
    for name, (_, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else "side"
        want = "north" if name.startswith("pe_") else "south"
        if edge != want:
            wrong.append(name)
        child = re.match(r"(pe_\w+|fill_data)\[(\d+)\]", name)
        if child:
            per_child = {"pe_rd_offset": 5, "pe_credit": 4, "pe_data": 64, "fill_data": 64}.get(child.group(1), 1)
            row = int(child.group(2)) // per_child
            if not row * column <= x <= (row + 1) * column:
                wrong.append(name)
    check.rule("pin sides", not wrong, f"{len(wrong)} pins off their edge or column" + (f", such as {wrong[0]}" if wrong else ""))
    clock = pins.get("clk")
    check.rule("clock pin", clock is not None and abs(clock[1] - width / 2) < 2.0 and abs(clock[2] - die[1]) < 1.0,
               f"clk at x {clock[1]:.2f} of {width:.2f}" if clock else "clk not placed")


def check_top(check, settings, die, rows, components, pins, connected, sizes):
    side = die[2] - die[0]
    check.rule("square die", abs(die[3] - die[1] - side) < 0.01, f"{side:.3f} x {die[3] - die[1]:.3f} um")

    tiles = {int(name.rsplit("_", 1)[1]): comp for name, comp in components.items() if re.fullmatch(r"u_tile_\d", name)}
    orient = {index: comp[1][2] for index, comp in tiles.items() if comp[1]}
    good = len(tiles) == 8 and all(orient.get(index) == ("N" if index < 4 else "FS") for index in range(8))
    check.rule("tile orientation", good, " ".join(f"{index}:{orient.get(index)}" for index in sorted(orient)))
    boxes = {index: box(comp, sizes) for index, comp in tiles.items() if comp[1]}
    pitch = float(settings["strap_pitch"])
    steps = [boxes[index + 1][0] - boxes[index][0] for index in (0, 1, 2, 4, 5, 6) if index in boxes and index + 1 in boxes]
    channels = [boxes[index + 1][0] - boxes[index][2] for index in (0, 1, 2, 4, 5, 6) if index in boxes and index + 1 in boxes]
    check.rule("tile step", steps and all(abs(s / pitch - round(s / pitch)) * pitch < 0.06 for s in steps),
               "steps " + " ".join(f"{s:.3f}" for s in steps))
    check.rule("channels", channels and all(c <= 12.0 for c in channels),
               f"widest {max(channels):.3f} um, limit 12" if channels else "no tiles")
    north = all(abs(boxes[index][3] - (die[3] - float(settings["margin"]))) < 0.01 for index in range(4) if index in boxes)
    south = all(abs(boxes[index][1] - (die[1] + float(settings["margin"]))) < 0.01 for index in range(4, 8) if index in boxes)
    check.rule("margins", north and south, f"tile rows {float(settings['margin']):.1f} um from the north and south edges")

    macros = {name: comp for name, comp in components.items() if comp[0] == "fakeram_256x128"}
    upright = [name for name, comp in macros.items() if comp[1] is None or comp[1][2] not in ("N", "FN")]
    check.rule("macro orientation", len(macros) == 8 and not upright,
               f"{len(macros)} macros, {len(upright)} not at R0 or MY" + (f", such as {upright[0]}" if upright else ""))

    halo = float(settings["macro_halo"])
    blocks = [box(comp, sizes) for comp in list(macros.values()) + list(tiles.values()) if comp[1]]
    keep_out = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in blocks]
    intruders = []
    for name, comp in components.items():
        master, location = comp
        if location is None or master not in sizes or sizes[master][2] != "CORE":
            continue
        cell = box(comp, sizes)
        if any(overlaps(cell, area) for area in keep_out):
            intruders.append(name)
    check.rule("keep-outs", not intruders, f"{len(intruders)} cells inside a {halo:.1f} um halo" + (f", such as {intruders[0]}" if intruders else ""))

    wrong = []
    width = boxes[0][2] - boxes[0][0] if 0 in boxes else 0
    for name, (_, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge = ("north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0
                else "west" if abs(x - die[0]) < 1.0 else "east")
        child = re.match(r"(pe_\w+)\[(\d+)\]", name)
        if child:
            per_child = {"pe_rd_offset": 5, "pe_credit": 4, "pe_data": 64}.get(child.group(1), 1)
            index = int(child.group(2)) // per_child
            tile, row = index // 4, index % 4
            x0 = boxes[tile][0] + row * width / 4 if tile in boxes else -1
            if edge != ("north" if index < 16 else "south") or not x0 <= x <= x0 + width / 4:
                wrong.append(name)
        elif name == "clk":
            if x - die[0] > 10.0 or y - die[1] > 10.0:
                wrong.append(name)
        elif edge != "west":
            wrong.append(name)
    check.rule("pin sides", not wrong, f"{len(wrong)} pins off their edge or column" + (f", such as {wrong[0]}" if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["buffet_tile", "operand_buffet"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.level)
    lefs = DEFAULT_LEFS + [pathlib.Path(lef) for lef in args.lef]
    # The released tile's abstract, unless another layout's is given
    if args.level == "operand_buffet" and not any(pathlib.Path(lef).name == "buffet_tile.lef" for lef in args.lef):
        lefs.append(pathlib.Path("build/flow/buffet_tile/views/buffet_tile.lef"))
    sizes = read_sizes(lefs)
    directions = read_directions(lefs)
    die, rows, components, pins, connected, nets = read_def(args.def_file)

    check = Checker()
    check_common(check, args.level, settings, die, components, pins, connected, sizes)
    if args.level == "buffet_tile":
        check_tile(check, settings, die, rows, components, pins, connected, sizes)
    else:
        check_top(check, settings, die, rows, components, pins, connected, sizes)
    check_scan(check, args.level, settings, components, connected, nets, directions)
    print(f"{args.level}: {'FAIL' if check.failed else 'PASS'} ({check.failed} rules failed)")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
