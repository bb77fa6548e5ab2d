#!/usr/bin/env python3
"""Gate-level runs of the whole hierarchy: the top's final netlist with every tile instance as
the tile's final netlist, on the kit's cell models, judged from the run logs.

  prepare  checks both netlists and the inputs, writes the file list, the LVT twins of the cell
           models and a probe bound into each tile and the top, and a manifest of what it found
  invert   writes a copy of a netlist with one output port driven through an added inverter
  verdict  judges the runs' logs against the manifest and writes verdict.txt and verdict.json
"""
import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reset_xcheck  # noqa: E402

TOP = "operand_buffet"
TILE = "buffet_tile"
MACRO = "fakeram_256x128"
TILES = 8
MACROS = 8
BENCH_TOP = "operand_buffet_tb"

# Lines of a failing run, as tb/bench.mk reads them, and the simulator's own diagnostics
ERROR_LINE = re.compile(r"BENCH FAIL|^%Error|^ERROR|assertion failed|assert.*fail|: error:|^error:|^fatal|^FATAL",
                        re.I)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
NOT_CELLS = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1", "tri"}
BEHAVIOUR = re.compile(r"^\s*(always\w*|initial|reg|logic|function|task)\b", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def defined_modules(path):
    text = pathlib.Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"^\s*(?:macromodule|module)\s+(\\\S+|[A-Za-z_][\w$]*)", text, re.M)


def module_body(path, module):
    text = pathlib.Path(path).read_text(errors="replace")
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    return found.group(1) if found else None


def read_netlist(path, module, library):
    """Cells of one netlist module, by type, and what keeps it from being a gate-level netlist."""
    problems = []
    body = module_body(path, module)
    if body is None:
        return None, [f"no module {module} in {path}"]
    cells = {}
    instances = {}
    marker = None
    for match in INSTANCE.finditer(body):
        kind, name = match.group(1), match.group(2).strip()
        if kind in NOT_CELLS:
            continue
        cells[kind] = cells.get(kind, 0) + 1
        instances.setdefault(kind, []).append(name)
        # A plain-named net at the output of the first flop: the probe binds to it, so a module
        # of the same name without that net does not elaborate
        if marker is None and re.match(r"(SDF|DFF)", kind):
            tail = body[match.end():body.find(";", match.end())]
            output = re.search(r"\.QN?\(([A-Za-z_][\w$]*)\)", tail)
            if output:
                marker = {"net": output.group(1), "cell": name, "type": kind}
    behaviour = sorted(set(word for word in BEHAVIOUR.findall(body)))
    if behaviour:
        problems.append(f"{module} in {path} holds behavioural code ({', '.join(behaviour)})")
    if marker is None:
        problems.append(f"{module} in {path} has no flop with a plainly named output net")
    summary = {"path": str(path), "sha256": sha256(path), "cells": cells, "marker": marker}
    summary["instances"] = instances
    summary["unknown_types"] = sorted(kind for kind in cells if kind not in library)
    return summary, problems


def cell_counts(summary, library):
    physical = sum(count for kind, count in summary["cells"].items() if re.match(r"(FILLER|TAPCELL|DECAP)", kind))
    flops = sum(count for kind, count in summary["cells"].items() if re.match(r"(SDF|DFF|DHL|DLL|ICG)", kind))
    logic = sum(count for kind, count in summary["cells"].items() if kind in library) - physical
    return {"library_cells": logic, "sequential_cells": flops, "filler_tap_cells": physical}


def bench_is_current(bench, source, patch):
    """The bench in build/eco/src must be the locked bench with the locked patch applied."""
    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder) / "operand_buffet_tb.sv"
        copy.write_text(pathlib.Path(source).read_text())
        result = subprocess.run(["patch", "--no-backup-if-mismatch", "-s", str(copy), str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            return False, f"{patch} does not apply to {source}: {result.stdout.strip()} {result.stderr.strip()}"
        if copy.read_text() != pathlib.Path(bench).read_text():
            return False, f"{bench} is not {source} with {patch} applied: run make eco-sources"
    return True, ""


def write_probe(path, tile, top):
    text = f"""`timescale 1ns/1ps
// Written by scripts/gates_hier.py. One line from each instance of the tile and of the top at time
// 0, each bound to a net that only that netlist has ({tile['marker']['net']} at the output of
// {tile['marker']['cell']} in the tile, {top['marker']['net']} in the top), so that a module of
// the same name from anywhere else does not elaborate.
module gates_hier_probe #(parameter string KIND = "", parameter string NET = "") (input wire marker);
  initial $display("GATES %s %m: netlist net %s", KIND, NET);
endmodule

bind {TILE} gates_hier_probe #("TILE", "{tile['marker']['net']}") gates_hier_probe (.marker({tile['marker']['net']}));
bind {TOP} gates_hier_probe #("TOP", "{top['marker']['net']}") gates_hier_probe (.marker({top['marker']['net']}));
"""
    pathlib.Path(path).write_text(text)


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("files.f", "manifest.json", "verdict.txt", "verdict.json"):
        (out / name).unlink(missing_ok=True)
    problems = []
    inputs = {"top_netlist": args.top_netlist, "tile_netlist": args.tile_netlist, "bench": args.bench,
              "package": args.package, "macro_model": args.macro_model}
    for role, name in inputs.items():
        if not pathlib.Path(name).is_file():
            problems.append(f"no {role.replace('_', ' ')} {name}")
    for name in args.models:
        if not pathlib.Path(name).is_file():
            problems.append(f"no cell model {name}")
    manifest = {"inputs": inputs, "problems": problems, "runs": args.runs}
    if problems:
        return finish_prepare(out, manifest)

    current, reason = bench_is_current(args.bench, args.bench_source, args.bench_patch)
    if not current:
        problems.append(reason)

    # Cell models, with each LVT and SLVT cell run as its RVT twin as the scan-shift check does
    lvt = out / "lvt_models.v"
    reset_xcheck.lvt_models(argparse.Namespace(out=lvt, models=args.models))
    library = set()
    for name in args.models + [str(lvt)]:
        library.update(defined_modules(name))

    tile, tile_problems = read_netlist(args.tile_netlist, TILE, library)
    top, top_problems = read_netlist(args.top_netlist, TOP, library | {MACRO, TILE})
    problems += tile_problems + top_problems
    if tile:
        if tile["unknown_types"]:
            problems.append(f"{TILE} in {args.tile_netlist} instantiates what no cell model defines: "
                            f"{', '.join(tile['unknown_types'][:10])}")
        tile["counts"] = cell_counts(tile, library)
        if tile["counts"]["sequential_cells"] == 0:
            problems.append(f"{TILE} in {args.tile_netlist} has no flops")
    if top:
        if top["unknown_types"]:
            problems.append(f"{TOP} in {args.top_netlist} instantiates what no cell model defines: "
                            f"{', '.join(top['unknown_types'][:10])}")
        top["counts"] = cell_counts(top, library)
        tiles = sorted(top["instances"].get(TILE, []))
        expected = sorted(f"u_tile_{n}" for n in range(TILES))
        top["tile_instances"] = tiles
        if tiles != expected:
            problems.append(f"{TOP} instantiates {TILE} as {tiles}, expected {expected}")
        macros = len(top["instances"].get(MACRO, []))
        top["macro_instances"] = macros
        if macros != MACROS:
            problems.append(f"{TOP} instantiates {MACRO} {macros} times, expected {MACROS}")
    for summary in (tile, top):
        if summary:
            summary.pop("instances", None)

    files = [args.top_netlist, args.tile_netlist] + args.models + [str(lvt), args.macro_model, args.package,
                                                                   str(out / "gates_hier_probe.sv"), args.bench]
    # Where each design module comes from: the tile and the top each from their netlist alone,
    # and no file of the list from an RTL folder but the bench's package
    definitions = {}
    for name in files:
        if name == str(out / "gates_hier_probe.sv"):
            continue
        for module in defined_modules(name):
            definitions.setdefault(module, []).append(name)
    twice = {module: names for module, names in definitions.items() if len(names) > 1}
    if twice:
        problems.append(f"modules defined more than once: {twice}")
    if definitions.get(TILE) != [args.tile_netlist]:
        problems.append(f"{TILE} is defined in {definitions.get(TILE)}, not in the tile netlist alone")
    if definitions.get(TOP) != [args.top_netlist]:
        problems.append(f"{TOP} is defined in {definitions.get(TOP)}, not in the top netlist alone")
    if defined_modules(args.package):
        problems.append(f"the package file {args.package} defines modules {defined_modules(args.package)}")
    generated = {str(lvt), str(out / "gates_hier_probe.sv")}
    rtl = [name for name in files if re.search(r"(^|/)(rtl|released_rtl)/", name)
           and name not in generated | {args.package}]
    if rtl:
        problems.append(f"RTL sources in the file list: {rtl}")
    manifest.update({"tile": tile, "top": top, "files": files, "module_sources": {
        module: definitions.get(module) for module in (TOP, TILE, MACRO)}, "bench_sha256": sha256(args.bench)})
    if tile and top and tile["marker"] and top["marker"]:
        write_probe(out / "gates_hier_probe.sv", tile, top)
    return finish_prepare(out, manifest)


def finish_prepare(out, manifest):
    problems = manifest["problems"]
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    if problems:
        for problem in problems:
            print(f"gatesim-hier: {problem}")
        print("gatesim-hier: inputs refused, no run is started")
        return 1
    (out / "files.f").write_text("\n".join(manifest["files"]) + "\n")
    tile, top = manifest["tile"], manifest["top"]
    print(f"gatesim-hier: top {top['path']} ({top['counts']['library_cells']} cells, "
          f"{len(top['tile_instances'])} tiles, {top['macro_instances']} macros); tile {tile['path']} "
          f"({tile['counts']['library_cells']} cells, {tile['counts']['sequential_cells']} flops and clock gates)")
    return 0


# INVERTED OUTPUT
# The cell that drives the port now drives a new net, and an added inverter drives the port from it

def invert(args):
    text = pathlib.Path(args.netlist).read_text()
    body = re.search(rf"^module\s+{re.escape(args.module)}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"gatesim-hier demo: no module {args.module} in {args.netlist}")
    port = re.escape(args.port)
    pattern = re.compile(rf"(\.(?:Y|Q|QN|CON|SN)\(\s*){port}(\s*\))")
    module_text = body.group(0)
    changed, count = pattern.subn(r"\g<1>gates_demo_inverted\g<2>", module_text, count=1)
    if count != 1:
        sys.exit(f"gatesim-hier demo: no cell output drives {args.port} in {args.netlist}")
    changed = changed[:-len("endmodule")] + (
        f" wire gates_demo_inverted;\n"
        f" INVx1_ASAP7_75t_R gates_demo_inverter (.A(gates_demo_inverted),\n    .Y({args.port}));\n"
        "endmodule")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text[:body.start()] + changed + text[body.end():])
    print(f"gatesim-hier demo: {args.port} of {args.module} inverted in {out}")
    return 0


# VERDICT

def read_run(out, name):
    log = out / f"{name}.log"
    status_file = out / f"{name}.status"
    time_file = out / f"{name}.time"
    run = {"name": name, "log": str(log), "reasons": []}
    text = log.read_text(errors="replace") if log.exists() else None
    status = int(status_file.read_text().strip()) if status_file.exists() and status_file.read_text().strip() else None
    run["status"] = status
    run["seconds"] = float(time_file.read_text().strip()) if time_file.exists() else None
    if text is None:
        run["reasons"].append("no log")
        return run, []
    lines = text.splitlines()
    if status is None:
        run["reasons"].append("no exit status")
    elif status in (124, 137):
        run["reasons"].append(f"time-out (exit {status})")
    elif status != 0:
        run["reasons"].append(f"simulator exit {status}")
    last = [line for line in lines if not line.startswith("- ") and line.strip()]
    run["last_line"] = last[-1] if last else ""
    if run["last_line"] != "BENCH PASS":
        run["reasons"].append(f"last line is '{run['last_line'][:120]}', not BENCH PASS")
    errors = [line for line in lines if ERROR_LINE.search(line)]
    run["error_lines"] = len(errors)
    if errors:
        run["reasons"].append(f"{len(errors)} error lines, the first: {errors[0][:160]}")
    return run, lines


def check_tiles(run, lines, manifest):
    """Every u_tile_N and the top report from the probe bound to their netlist's own net."""
    tile_net = manifest["tile"]["marker"]["net"]
    top_net = manifest["top"]["marker"]["net"]
    seen = []
    for line in lines:
        found = re.match(rf"GATES TILE {BENCH_TOP}\.dut\.(u_tile_\d+)\.gates_hier_probe: netlist net (\S+)$", line)
        if found and found.group(2) == tile_net:
            seen.append(found.group(1))
    tops = [line for line in lines
            if re.match(rf"GATES TOP {BENCH_TOP}\.dut\.gates_hier_probe: netlist net {re.escape(top_net)}$", line)]
    run["gate_level_tiles"] = sorted(seen)
    expected = sorted(f"u_tile_{n}" for n in range(TILES))
    if sorted(seen) != expected:
        run["reasons"].append(f"tiles seen as netlists: {sorted(seen)}, expected {expected}")
    if len(tops) != 1:
        run["reasons"].append(f"the top reported as netlist {len(tops)} times, expected once")


def check_march(run, lines):
    passed = {}
    for line in lines:
        found = re.match(r"march: u_sram_(\d) marched and passed$", line)
        if found:
            passed[int(found.group(1))] = passed.get(int(found.group(1)), 0) + 1
    run["macros_passed"] = passed
    if any(passed.get(m, 0) != 2 for m in range(MACROS)) or len(passed) != MACROS:
        run["reasons"].append(f"expected each macro to pass both Marches, saw {passed}")
    if any("as planted" in line for line in lines):
        run["reasons"].append("a macro reported a fault with none planted")


def check_march_fault(run, lines):
    planted = {}
    reported = {}
    for line in lines:
        found = re.search(r"\.u_sram_(\d)\.u_macro: word (\d+) bit (\d+) stuck at ([01])$", line)
        if found:
            planted.setdefault(int(found.group(1)), []).append(int(found.group(2)))
        found = re.match(r"march: u_sram_(\d) marched, reported failing first at word (\d+) as planted$", line)
        if found:
            reported[int(found.group(1))] = int(found.group(2))
    run["planted"] = planted
    run["reported"] = reported
    for m in range(MACROS):
        if m not in planted:
            run["reasons"].append(f"no fault planted in u_sram_{m}")
        elif reported.get(m) != min(planted[m]):
            run["reasons"].append(f"u_sram_{m}: planted at word {min(planted[m])}, reported {reported.get(m)}")


def check_workload(run, lines):
    figures = {}
    for line in lines:
        found = re.match(r"FIGURE (\w+) (\S+)$", line)
        if found:
            figures[found.group(1)] = found.group(2)
    run["figures"] = figures
    if "cycles" not in figures:
        run["reasons"].append("no FIGURE cycles line")


def verdict(args):
    out = pathlib.Path(args.out)
    manifest_file = out / "manifest.json"
    manifest = json.loads(manifest_file.read_text()) if manifest_file.exists() else None
    problems = [] if manifest else ["no manifest: the inputs were not prepared"]
    if manifest:
        problems += manifest["problems"]
    runs = []
    for name in args.runs:
        run, lines = read_run(out, name)
        if lines and manifest and not manifest["problems"]:
            check_tiles(run, lines, manifest)
            {"march": check_march, "march_fault": check_march_fault, "workload": check_workload}.get(
                name, lambda *_: None)(run, lines)
        run["verdict"] = "FAIL" if run["reasons"] else "PASS"
        runs.append(run)
    passed = not problems and all(run["verdict"] == "PASS" for run in runs)
    seconds = sum(run["seconds"] or 0.0 for run in runs)

    report = []
    for problem in problems:
        report.append(f"INPUT {problem}")
    for run in runs:
        time = f"{run['seconds']:7.1f} s" if run["seconds"] is not None else "      - s"
        detail = "; ".join(run["reasons"]) if run["reasons"] else \
            f"BENCH PASS, {len(run.get('gate_level_tiles', []))} tiles and the top as netlists"
        report.append(f"{run['verdict']} {run['name']:<12} {time}  {run['log']}  {detail}")
    if manifest and manifest.get("top") and manifest.get("tile"):
        report.append(f"top  {manifest['top']['path']} sha256 {manifest['top']['sha256'][:16]}")
        report.append(f"tile {manifest['tile']['path']} sha256 {manifest['tile']['sha256'][:16]}")
    word = "PASS" if passed else "FAIL"
    report.append(f"gatesim-hier: {word} ({sum(run['verdict'] == 'PASS' for run in runs)} of {len(runs)} runs pass, "
                  f"{seconds:.1f} s of simulation)")
    (out / "verdict.txt").write_text("\n".join(report) + "\n")
    (out / "verdict.json").write_text(json.dumps({"verdict": word, "problems": problems, "runs": runs,
                                                  "seconds": seconds}, indent=1) + "\n")
    print("\n".join(report))
    if args.expect_fail:
        # The broken copy must be caught by a run of the bench itself, not refused or lost on the way
        caught = not problems and any(run["verdict"] == "FAIL" and run.get("error_lines") and
                                      run.get("status") == 0 for run in runs)
        print(f"gatesim-hier-demo: {'PASS (the broken netlist fails the check)' if caught else 'FAIL (the broken netlist was not caught by the bench)'}")
        return 0 if caught else 1
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--out", required=True)
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--tile-netlist", required=True)
    command.add_argument("--bench", required=True)
    command.add_argument("--bench-source", required=True)
    command.add_argument("--bench-patch", required=True)
    command.add_argument("--package", required=True)
    command.add_argument("--macro-model", required=True)
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("invert")
    command.add_argument("netlist")
    command.add_argument("module")
    command.add_argument("port")
    command.add_argument("out")
    command.set_defaults(run=invert)

    command = commands.add_parser("verdict")
    command.add_argument("--out", required=True)
    command.add_argument("--runs", nargs="+", required=True)
    command.add_argument("--expect-fail", action="store_true")
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
