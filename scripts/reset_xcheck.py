#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import sys

MODELS = ["sim/fakeram_256x128.sv", "sim/icg_model.sv"]
BENCH = "tests/reset_xcheck_tb.sv"

# The occupancy count of the fill port loses its reset, so it holds X and so does gbuf_ready
BROKEN_FILE = "rtl/fill_port.sv"
BROKEN_FROM = "      tail <= '0;\n      held <= '0;\n"
BROKEN_TO = "      tail <= '0;\n"


def design_files():
    design = json.loads(pathlib.Path("design.json").read_text())
    return design["files"]


def write_list(out, lines):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def rtl_list(args):
    files = design_files()
    if args.rtl_dir:
        files = [str(pathlib.Path(args.rtl_dir) / pathlib.Path(name).name) for name in files]
    defines = [f"+define+{define}" for define in args.define]
    write_list(args.out, defines + files + MODELS + [BENCH])


def broken_copy(args):
    target = pathlib.Path(args.rtl_dir)
    target.mkdir(parents=True, exist_ok=True)
    for name in design_files():
        shutil.copy(name, target / pathlib.Path(name).name)
    broken = target / pathlib.Path(BROKEN_FILE).name
    text = broken.read_text()
    if text.count(BROKEN_FROM) != 1:
        sys.exit(f"reset-xcheck demo: the reset of held is no longer found in {BROKEN_FILE}")
    broken.write_text(text.replace(BROKEN_FROM, BROKEN_TO))
    print(f"reset-xcheck demo: {broken} has no reset of held")


def netlist_list(args):
    files = list(args.netlists)
    for name in files:
        if not pathlib.Path(name).is_file():
            sys.exit(f"reset-xcheck: no netlist {name}")
    write_list(args.out, files + args.models + ["sim/fakeram_256x128.sv", BENCH])


# The kit models RVT cells only, so each LVT and SLVT cell runs as its RVT twin
def lvt_models(args):
    lines = []
    for model in args.models:
        text = pathlib.Path(model).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, ports, body = match.group(1), match.group(3), match.group(4)
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", body, re.M)
            port_list = [port.strip() for port in ports.split(",")] if ports else []
            for suffix in ("L", "SL"):
                lines.append(f"module {name}_ASAP7_75t_{suffix}" + (f" ({', '.join(port_list)});" if port_list else ";"))
                lines.extend(f"  {declaration}" for declaration in declarations)
                if port_list:
                    connections = ", ".join(f".{port}({port})" for port in port_list)
                    lines.append(f"  {name}_ASAP7_75t_R twin ({connections});")
                lines.append("endmodule\n")
    write_list(args.out, lines)


def verdict(args):
    log = pathlib.Path(args.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    status_file = pathlib.Path(args.status)
    status = int(status_file.read_text().strip()) if status_file.exists() else -1
    passed = status == 0 and "RESET XCHECK PASS" in text and "RESET XCHECK FAIL" not in text
    for line in text.splitlines():
        if re.search(r"unknown|checked \d+ cycles|RESET XCHECK|[Ee]rror", line):
            print(f"  {line}")
    name = args.name
    if args.expect_fail:
        # The broken copy must be caught by the check itself, not by a build failure
        caught = "RESET XCHECK FAIL" in text and status != 0
        print(f"{name}: {'PASS (the broken copy fails the check)' if caught else 'FAIL (the broken copy was not caught)'}")
        return 0 if caught else 1
    print(f"{name}: {'PASS' if passed else f'FAIL (exit {status}, see {log})'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rtl")
    command.add_argument("out")
    command.add_argument("--rtl-dir")
    command.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL, repeated")
    command.set_defaults(run=rtl_list)

    command = commands.add_parser("broken")
    command.add_argument("rtl_dir")
    command.set_defaults(run=broken_copy)

    command = commands.add_parser("netlist")
    command.add_argument("out")
    command.add_argument("netlists", nargs="+")
    command.add_argument("--models", nargs="*", default=[])
    command.set_defaults(run=netlist_list)

    command = commands.add_parser("lvt-models")
    command.add_argument("out")
    command.add_argument("models", nargs="+")
    command.set_defaults(run=lvt_models)

    command = commands.add_parser("verdict")
    command.add_argument("name")
    command.add_argument("log")
    command.add_argument("status")
    command.add_argument("--expect-fail", action="store_true")
    command.set_defaults(run=verdict)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == "__main__":
    main()
