import argparse
import os
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

LAYERS = {
    "V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
    "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90,
}
KIT_CELL = re.compile(r".+_ASAP7_75t_.+")
VIA_CELL = "VIA_"
WAIVER = "the kit's cell layouts draw their rails across the cell boundary; rows on the die edge"
COVERED = "the kit's rails cover them"

# The kit's cells draw their M1 rails and V0 cuts half a rail width, 9 nm, across the cell
# boundary and nothing else; a kit piece on another layer or reaching further is misplaced.
WAIVED_LAYERS = ("M1", "V0")
WAIVED_DEPTH_UM = 0.009
NAME_PROPERTY = 1
EXAMPLES = 3
DIE_AREA = 235
GRID_UM = 1.0

# Net shapes are gathered this far inside the outline too, so that a wire or via reaching out
# from inside finds its net.
NET_MARGIN_UM = 1.0


class CannotJudge(Exception):
    pass


# READERS

def read_outline(lef, cell_name):
    try:
        text = Path(lef).read_text()
    except OSError as error:
        raise CannotJudge(f"LEF {lef} unreadable: {error}")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(cell_name)}\s*$(.*?)^\s*END\s+{re.escape(cell_name)}\s*$",
                      text, re.M | re.S)
    if not macro:
        raise CannotJudge(f"LEF {lef} has no MACRO {cell_name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CannotJudge(f"LEF {lef}: MACRO {cell_name} states no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)", body, re.M)
    try:
        width, height = float(size.group(1)), float(size.group(2))
        origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        foreign_x, foreign_y = (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0)
    except ValueError:
        raise CannotJudge(f"LEF {lef}: MACRO {cell_name}: SIZE, ORIGIN or FOREIGN not understood")
    if width <= 0 or height <= 0:
        raise CannotJudge(f"LEF {lef}: MACRO {cell_name}: SIZE {width} BY {height} is empty")
    # A FOREIGN offset moves the GDS cell against the macro; the flow writes none, and guessing
    # its sense would judge the wrong frame.
    if foreign_x or foreign_y:
        raise CannotJudge(f"LEF {lef}: MACRO {cell_name}: FOREIGN offset {foreign_x} {foreign_y} not supported")
    outline = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
    return outline, f"SIZE {size.group(1)} BY {size.group(2)}, ORIGIN {origin_x:g} {origin_y:g}"


def read_gds(path, layers):
    if not os.access(path, os.R_OK):
        raise CannotJudge(f"GDS {path} missing or unreadable")
    layer_map = db.LayerMap()
    for name in layers:
        # Every datatype of the layer, each kept on its own
        layer_map.mmap(f"{LAYERS[name]}/* : */*")
    options = db.LoadLayoutOptions()
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotJudge(f"GDS {path} unreadable: {error}")
    return layout


def def_units(path):
    with open(path, errors="replace") as text:
        for number, line in enumerate(text):
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                return int(found.group(1))
            if number > 200 or re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS)\b", line):
                break
    raise CannotJudge(f"DEF {path} states no UNITS DISTANCE MICRONS in its header")


def read_def(def_path, tech_path):
    for path, kind in ((def_path, "DEF"), (tech_path, "technology file")):
        if not os.access(path, os.R_OK):
            raise CannotJudge(f"{kind} {path} missing or unreadable")
    technology = db.Technology()
    try:
        technology.load(tech_path)
    except RuntimeError as error:
        raise CannotJudge(f"technology file {tech_path} unreadable: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF list is written relative to the technology file's folder.
    base = Path(tech_path).resolve().parent
    lefs = [os.path.normpath(base / lef) for lef in config.lef_files]
    missing = [lef for lef in lefs if not os.access(lef, os.R_OK)]
    if missing:
        raise CannotJudge(f"technology file {tech_path} names LEFs that are missing: {' '.join(missing)}")
    config.lef_files = lefs
    # Only the listed LEFs: the reader would also take any LEF lying beside the DEF.
    config.read_lef_with_def = False
    # Read in the DEF's own units, so that KLayout has no reason to warn about them.
    config.dbu = 1.0 / def_units(def_path)
    config.paths_relative_to_cwd = True
    config.net_property_name = NAME_PROPERTY
    config.instance_property_name = NAME_PROPERTY
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        raise CannotJudge(f"DEF {def_path} unreadable: {error}")
    return layout


# EDGE STRIPS

class Grid:
    def __init__(self, step):
        self.step = step
        self.items = []
        self.bins = defaultdict(list)

    def spans(self, box):
        for column in range(box.left // self.step, box.right // self.step + 1):
            for row in range(box.bottom // self.step, box.top // self.step + 1):
                yield column, row

    def add(self, box, item):
        self.items.append((box, item))
        for key in self.spans(box):
            self.bins[key].append(len(self.items) - 1)

    def touching(self, box):
        seen = set()
        for key in self.spans(box):
            for number in self.bins.get(key, ()):
                if number not in seen:
                    seen.add(number)
                    item_box, item = self.items[number]
                    if item_box.touches(box):
                        yield item


def edge_strips(outline, bbox):
    # Boxes normalise their corners, so a strip is made only where the layout does reach past
    # that edge.
    strips = {}
    if bbox.bottom < outline.bottom:
        strips["south"] = db.Box(bbox.left, bbox.bottom, bbox.right, outline.bottom)
    if bbox.top > outline.top:
        strips["north"] = db.Box(bbox.left, outline.top, bbox.right, bbox.top)
    if bbox.left < outline.left:
        strips["west"] = db.Box(bbox.left, outline.bottom, outline.left, outline.top)
    if bbox.right > outline.right:
        strips["east"] = db.Box(outline.right, outline.bottom, bbox.right, outline.top)
    return strips


def layer_indexes(layout, name):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == LAYERS[name]]


def datatypes(layout, name):
    return sorted(layout.get_info(index).datatype for index in layer_indexes(layout, name))


def depth(box, outline):
    return max(outline.bottom - box.bottom, box.top - outline.top, outline.left - box.left,
               box.right - outline.right, 0)


# SHAPES BEYOND THE OUTLINE

class Source:
    def __init__(self, kind, cell_name, trans, instance=None, polygon=None, layer=None, datatype=None):
        self.kind = kind
        self.cell_name = cell_name
        self.trans = trans
        self.instance = instance
        self.polygon = polygon
        self.layer = layer
        self.datatype = datatype


def classify(cell_name):
    if KIT_CELL.fullmatch(cell_name):
        return "kit"
    if cell_name.startswith(VIA_CELL):
        return "via"
    return "macro"


def collect(layout, cell, layers, strips, outline, step):
    found = defaultdict(lambda: Grid(step))
    limit = int(round(WAIVED_DEPTH_UM / layout.dbu))
    sources = {}
    counts = Counter()
    for name in layers:
        for index in layer_indexes(layout, name):
            for edge, strip in strips.items():
                clip = db.Region(strip)
                shapes = cell.begin_shapes_rec_touching(index, strip)
                while not shapes.at_end():
                    shape = shapes.shape()
                    polygon = shape.polygon
                    if polygon is None:
                        shapes.next()
                        continue
                    polygon = polygon.transformed(shapes.trans())
                    counts[name] += 1
                    path = shapes.path()
                    if path:
                        placed = path[0]
                        trans = placed.specific_cplx_trans()
                        child = layout.cell(placed.cell_inst().cell_index)
                        key = ("cell", child.name, str(trans))
                        if key not in sources:
                            sources[key] = Source(classify(child.name), child.name, trans, instance=placed.inst())
                    else:
                        datatype = layout.get_info(index).datatype
                        key = ("shape", name, datatype, str(polygon))
                        if key not in sources:
                            sources[key] = Source("own", cell.name, None, polygon=polygon, layer=name,
                                                  datatype=datatype)
                    source = sources[key]
                    piece = db.Region(polygon) & clip
                    if not piece.is_empty():
                        # Judged shape by shape, so that one misplaced cell is not hidden among its row
                        if source.kind != "kit":
                            group = "own"
                        elif name in WAIVED_LAYERS and depth(piece.bbox(), outline) <= limit:
                            group = "kit"
                        else:
                            group = "kit, not waived"
                        found[(name, edge, group)].add(piece.bbox(), (piece, source))
                    shapes.next()
    return found, counts


# OWNERS

class Owners:
    def __init__(self, layout, def_layout, strips, step):
        self.layout = layout
        self.def_layout = def_layout
        self.def_top = def_layout.top_cell()
        self.instance_names = None
        self.footprints = {}
        self.source_owners = {}
        margin = int(round(NET_MARGIN_UM / layout.dbu))
        near = [strip.enlarged(margin, margin) for strip in strips.values()]
        self.nets = defaultdict(lambda: Grid(step))
        # Net shapes are read in the DEF's own units and brought to the GDS's.
        scale = db.ICplxTrans(def_layout.dbu / layout.dbu)
        for index in def_layout.layer_indexes():
            info = def_layout.get_info(index)
            name = next((name for name, number in LAYERS.items() if number == info.layer), None)
            if name is None:
                continue
            for box in near:
                for shape in self.def_top.shapes(index).each_touching(box.transformed(scale.inverted())):
                    net = shape.property(NAME_PROPERTY)
                    polygon = shape.polygon
                    if net is None or polygon is None:
                        continue
                    polygon = polygon.transformed(scale)
                    # Binned by the part near the edge only, so that long stripes stay cheap.
                    self.nets[name].add(polygon.bbox() & box, (polygon, str(net)))

    def nets_over(self, name, region):
        found = set()
        if name not in self.nets:
            return found
        for polygon, net in self.nets[name].touching(region.bbox()):
            if net not in found and not (db.Region(polygon) & region).is_empty():
                found.add(net)
        return found

    def footprint(self, cell_name):
        if cell_name not in self.footprints:
            child = self.layout.cell(cell_name)
            shapes = {}
            for name in LAYERS:
                region = db.Region()
                for index in layer_indexes(self.layout, name):
                    region.insert(child.begin_shapes_rec(index))
                if not region.is_empty():
                    shapes[name] = region
            self.footprints[cell_name] = shapes
        return self.footprints[cell_name]

    def instance_name(self, source):
        name = source.instance.property(NAME_PROPERTY) if source.instance else None
        if name is not None:
            return str(name)
        if self.instance_names is None:
            self.instance_names = {}
            for placed in self.def_top.each_inst():
                name = placed.property(NAME_PROPERTY)
                if name is not None:
                    disp = placed.dcplx_trans.disp
                    key = (placed.cell.name, round(disp.x / self.layout.dbu), round(disp.y / self.layout.dbu))
                    self.instance_names[key] = str(name)
        disp = source.trans.disp
        return self.instance_names.get((source.cell_name, disp.x, disp.y))

    def of_source(self, source):
        if id(source) not in self.source_owners:
            self.source_owners[id(source)] = self.find_source_owners(source)
        return self.source_owners[id(source)]

    def find_source_owners(self, source):
        if source.kind == "own":
            drawn = "wire" if source.datatype == 0 else f"wire on datatype {source.datatype}"
            return [(net, drawn) for net in sorted(self.nets_over(source.layer, db.Region(source.polygon)))]
        if source.kind == "via":
            nets = set()
            for name, region in self.footprint(source.cell_name).items():
                nets |= self.nets_over(name, region.transformed(source.trans))
            return [(net, source.cell_name) for net in sorted(nets)]
        return [(None, f"instance {self.instance_name(source) or 'unnamed instance'} ({source.cell_name})")]

    def of_piece(self, piece, contributions):
        nets = defaultdict(list)
        macros = []
        for contribution, source in contributions.touching(piece.bbox()):
            if contribution.interacting(piece).is_empty():
                continue
            if source.kind == "own":
                unknown = "wire" if source.datatype == 0 else f"wire on datatype {source.datatype}"
            else:
                unknown = source.cell_name
            found = self.of_source(source) or [("owner unknown", unknown)]
            for net, drawn in found:
                group = nets[net] if net is not None else macros
                if drawn not in group:
                    group.append(drawn)
        owners = sorted(macros)
        for net, drawn in sorted(nets.items()):
            drawn = ", ".join(sorted(drawn, key=lambda name: (name != "wire", name)))
            owners.append(f"{net}: {drawn}" if net == "owner unknown" else f"net {net}: {drawn}")
        return "; ".join(owners) if owners else "owner unknown"

    def of_kit_piece(self, piece, contributions):
        cells = {}
        for contribution, source in contributions.touching(piece.bbox()):
            if not contribution.interacting(piece).is_empty():
                cells[id(source)] = source
        named = sorted((self.instance_name(source) or "unnamed instance", source.cell_name)
                       for source in cells.values())
        if not named:
            return "owner unknown"
        if len(named) <= EXAMPLES:
            return ", ".join(f"instance {name} ({master})" for name, master in named)
        masters = Counter(master for _, master in named)
        listed = ", ".join(f"{master} {count}" for master, count in masters.most_common())
        examples = ", ".join(f"{name} ({master})" for name, master in named[:EXAMPLES])
        return f"{len(named)} kit instances ({listed}), e.g. {examples}"


# REPORT

def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"


def place(polygon):
    box = polygon.bbox()
    return box.left, box.bottom, box.right, box.top


def by_edge(tally, strips):
    if not tally:
        return ""
    return " (" + ", ".join(f"{edge} {tally[edge]}" for edge in strips if tally[edge]) + ")"


def judge(args, lines):
    layers = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in layers if name not in LAYERS]
    if unknown or not layers:
        raise CannotJudge(f"layers not known: {' '.join(unknown) or 'none given'} (known: {' '.join(LAYERS)})")
    outline_um, stated = read_outline(args.lef, args.cell)
    layout = read_gds(args.gds, layers)
    cell = layout.cell(args.cell)
    if cell is None:
        raise CannotJudge(f"GDS {args.gds} has no cell {args.cell}")
    def_layout = read_def(args.def_file, args.tech)
    if def_layout.top_cell() is None or def_layout.top_cell().name != args.cell:
        raise CannotJudge(f"DEF {args.def_file} does not describe {args.cell}")

    dbu = layout.dbu
    outline = outline_um.to_itype(dbu)
    lines.append(f"outline check {args.cell}: shapes on {' '.join(layers)} must lie inside {box_text(outline, dbu)} um "
                 f"(LEF {stated}); pieces beyond it drawn inside kit cells (*_ASAP7_75t_*) on "
                 f"{' and '.join(WAIVED_LAYERS)} at most {WAIVED_DEPTH_UM:g} um past it are waived, other kit "
                 f"pieces fail; pieces of the level's own wiring, vias and macros beyond what the waived pieces "
                 f"cover fail, those under them are listed")
    die_layer = def_layout.find_layer(DIE_AREA, 0)
    if die_layer is not None:
        die = def_layout.top_cell().bbox_per_layer(die_layer).to_dtype(def_layout.dbu).to_itype(dbu)
        if die != outline:
            lines.append(f"note: the DEF's die area {box_text(die, dbu)} differs from the LEF outline")

    step = int(round(GRID_UM / dbu))
    if cell.bbox().empty():
        raise CannotJudge(f"GDS {args.gds}: cell {args.cell} has no shapes on {' '.join(layers)}")
    strips = edge_strips(outline, cell.bbox())
    found, counts = collect(layout, cell, layers, strips, outline, step)
    owners = Owners(layout, def_layout, strips, step)

    summaries = []
    own_total = kit_total = 0
    waived, covered = Counter(), Counter()
    for name in layers:
        own_edges, kit_edges, waived_edges, covered_edges = Counter(), Counter(), Counter(), Counter()
        for edge in strips:
            # Waived kit pieces
            kit_contributions = found[(name, edge, "kit")]
            kit = db.Region()
            for piece, _ in kit_contributions.items:
                kit.insert(piece)
            kit.merge()
            for piece in sorted(kit.each(), key=place):
                waived_edges[edge] += 1
                lines.append(f"  waived {name} {edge} {box_text(piece.bbox(), dbu)} "
                             f"{owners.of_kit_piece(db.Region(piece), kit_contributions)}")

            # Kit pieces not waived
            failed_contributions = found[(name, edge, "kit, not waived")]
            failed = db.Region()
            for piece, _ in failed_contributions.items:
                failed.insert(piece)
            failed.merge()
            for piece in sorted(failed.each(), key=place):
                kit_edges[edge] += 1
                why = f"{depth(piece.bbox(), outline) * dbu:.3f} um past the outline"
                if name not in WAIVED_LAYERS:
                    why += f", layer {name} not waived"
                lines.append(f"  kit, not waived {name} {edge} {box_text(piece.bbox(), dbu)} "
                             f"{owners.of_kit_piece(db.Region(piece), failed_contributions)}: {why}")

            # Own pieces, under the waived ones and beyond them
            own_contributions = found[(name, edge, "own")]
            own = db.Region()
            for piece, _ in own_contributions.items:
                own.insert(piece)
            own.merge()
            for piece in sorted((own & kit).merged().each(), key=place):
                covered_edges[edge] += 1
                lines.append(f"  own under the kit's rails {name} {edge} {box_text(piece.bbox(), dbu)} "
                             f"{owners.of_piece(db.Region(piece), own_contributions)}")
            for piece in sorted((own - kit).merged().each(), key=place):
                own_edges[edge] += 1
                lines.append(f"  own {name} {edge} {box_text(piece.bbox(), dbu)} "
                             f"{owners.of_piece(db.Region(piece), own_contributions)}")
        own_count, kit_count = sum(own_edges.values()), sum(kit_edges.values())
        own_total += own_count
        kit_total += kit_count
        waived[name] = sum(waived_edges.values())
        covered[name] = sum(covered_edges.values())
        found_datatypes = datatypes(layout, name)
        if found_datatypes:
            shapes = (f"{counts[name]} shapes at the edges; datatype{'s' if len(found_datatypes) > 1 else ''} "
                      f"{', '.join(str(datatype) for datatype in found_datatypes)} read")
        else:
            shapes = "0 shapes, layer not in the GDS"
        summaries.append(f"{'FAIL' if own_count or kit_count else 'PASS'} {args.cell} {name}: {own_count} own pieces "
                         f"beyond the outline{by_edge(own_edges, strips)}; {kit_count} kit pieces not waived"
                         f"{by_edge(kit_edges, strips)}; {waived[name]} kit pieces waived"
                         f"{by_edge(waived_edges, strips)}; {covered[name]} own pieces under the kit's rails"
                         f"{by_edge(covered_edges, strips)}; {shapes}")
    lines.extend(summaries)
    waived_layers = ", ".join(f"{name} {count}" for name, count in waived.items() if count)
    covered_layers = ", ".join(f"{name} {count}" for name, count in covered.items() if count)
    lines.append(f"WAIVED {args.cell}: {sum(waived.values())} kit cell pieces beyond the outline"
                 f"{f' ({waived_layers})' if waived_layers else ''}, on {' and '.join(WAIVED_LAYERS)} at most "
                 f"{WAIVED_DEPTH_UM:g} um past it: {WAIVER}; {sum(covered.values())} own pieces under them"
                 f"{f' ({covered_layers})' if covered_layers else ''}, listed, not failing: {COVERED}")
    if own_total or kit_total:
        lines.append(f"OUTLINE FAIL {args.cell}: {own_total} own pieces beyond the outline, "
                     f"{kit_total} kit pieces not waived")
        return 1
    if args.no_waiver and sum(waived.values()):
        lines.append(f"FAIL {args.cell}: {sum(waived.values())} kit cell pieces beyond the outline, and the waiver is off")
        lines.append(f"OUTLINE FAIL {args.cell}: kit cell pieces beyond the outline with the waiver off")
        return 1
    lines.append(f"OUTLINE PASS {args.cell}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shapes of a level's GDS beyond the outline its abstract LEF states")
    parser.add_argument("cell", help="the level's cell, as named in the GDS, the LEF and the DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for owner names")
    parser.add_argument("--tech", required=True, help="the level's KLayout technology file, for the LEF list")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated, e.g. M1,M2,V1")
    parser.add_argument("--report", help="also write the output here")
    parser.add_argument("--no-waiver", action="store_true",
                        help="fail on the kit cells' pieces too, for a layout whose rows stay off the edges")
    args = parser.parse_args()

    lines = []
    try:
        status = judge(args, lines)
    except CannotJudge as error:
        lines.append(f"OUTLINE FAIL {args.cell}: cannot judge: {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        lines.append(f"OUTLINE FAIL {args.cell}: cannot judge: the check broke: {type(error).__name__}: {error}")
        status = 2
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
