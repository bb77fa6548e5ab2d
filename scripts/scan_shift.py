#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import reset_xcheck  # noqa: E402

FAKERAM_MODEL = "sim/fakeram_256x128.sv"
CHECKED_CYCLES = 64


# CHAINS
# Length and inversion of every chain, traced in the finished layout. Each SDFH stores the
# complement of SI, so a chain inverts once per flop and once per inverter between them.

def read_layout(level, def_file):
    lefs = list(check_floorplan.DEFAULT_LEFS)
    # The tile's pins are the same in every release, so any built tile abstract serves
    if level == "operand_buffet":
        built = [path for path in (pathlib.Path(f"build/flow/{name}/views/buffet_tile.lef")
                                   for name in ("buffet_tile", "buffet_tile_lp", "buffet_tile_edge")) if path.exists()]
        if not built:
            sys.exit("scan shift: no tile abstract is built")
        lefs.append(built[0])
    directions = check_floorplan.read_directions(lefs)
    _, _, components, _, connected, nets = check_floorplan.read_def(def_file)
    for port, net in check_floorplan.port_net_index(nets).items():
        connected.setdefault("PIN", {})[port] = net
    return check_floorplan.Netlist(components, connected, nets, directions)


def trace_level(level, def_file, chains, tile_chains=None):
    netlist = read_layout(level, def_file)
    found = []
    for chain in range(chains):
        members, reason, inversions = check_floorplan.trace_chain(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]")
        if reason:
            sys.exit(f"scan-shift: chain {chain} of {level} is broken in {def_file}: {reason}")
        length = 0
        for name in members:
            if "/" in name:
                bit = int(re.search(r"\[(\d+)\]", name).group(1))
                tile_length, tile_inversions = tile_chains[bit]
                length += tile_length
                inversions += tile_inversions
            else:
                length += 1
                inversions += 1
        found.append((length, inversions % 2))
    return found


# BENCH

def ports(netlist, module):
    text = pathlib.Path(netlist).read_text()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"scan-shift: no module {module} in {netlist}")
    return re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body.group(1), re.M)


def write_bench(path, module, netlist, chains):
    count = len(chains)
    cycles = max(length for length, _ in chains) + CHECKED_CYCLES
    connections = []
    for direction, _, name in ports(netlist, module):
        if name in ("clk", "ctrl_clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(str(parity) for _, parity in chains)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] driven [CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  {module} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Both clocks shift from one tester clock
  always #5 clk = ~clk;

  // Each chain gets its own pseudo-random sequence, so a chain that is too long, too short or
  // joined to another one misses
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int chain;
    int cycle;
    logic expected;
    int failed;

    for (chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    @(negedge clk);

    // SHIFT
    // After edge n the last flop of a chain of length L holds what was driven ahead of edge n-L+1
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][7];
      end
      driven[cycle] = scan_in;
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = driven[cycle - LENGTH[chain] + 1][chain] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
      @(negedge clk);
    end

    // VERDICT
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverts %0d: %0d of %0d cycles wrong, %s", chain, LENGTH[chain],
               INVERTS[chain], errors[chain], checked[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
"""
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return cycles


def bench(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tile = trace_level("buffet_tile", args.tile_def, check_floorplan.TILE_CHAINS)
    if args.level == "buffet_tile":
        chains = tile
    else:
        chains = trace_level("operand_buffet", args.def_file, check_floorplan.TOP_CHAINS, tile)
    netlists = [args.netlist] + args.more_netlists
    for name in netlists:
        if not pathlib.Path(name).is_file():
            sys.exit(f"scan-shift: no netlist {name}")
    cycles = write_bench(out / "scan_shift_tb.sv", args.level, args.netlist, chains)
    reset_xcheck.lvt_models(argparse.Namespace(out=out / "lvt_models.v", models=args.models))
    files = netlists + args.models + [str(out / "lvt_models.v"), FAKERAM_MODEL, str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    lengths = [length for length, _ in chains]
    print(f"scan-shift {args.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles")


# A copy of a netlist with the SI of one flop of a chain tied low, which must fail the shift
def cut(args):
    netlist = read_layout(args.level, args.def_file)
    members, reason, _ = check_floorplan.trace_chain(netlist, f"scan_in[{args.chain}]", f"scan_out[{args.chain}]")
    if reason or args.position >= len(members):
        sys.exit(f"scan-shift demo: chain {args.chain} has no flop {args.position}")
    flop = members[args.position]
    text = pathlib.Path(args.netlist).read_text()
    pattern = re.compile(rf"(\\?{re.escape(flop)}\s+\([^;]*?\.SI\()([^)]*)(\))", re.S)
    changed, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"scan-shift demo: no SI pin of {flop} in {args.netlist}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(changed)
    print(f"scan-shift demo: chain {args.chain} cut at flop {args.position} ({flop}), SI tied low in {args.out}")


def verdict(args):
    log = pathlib.Path(args.log)
    text = log.read_text(errors="replace") if log.exists() else ""
    status_file = pathlib.Path(args.status)
    status = int(status_file.read_text().strip()) if status_file.exists() else -1
    for line in text.splitlines():
        if re.search(r"FAIL|SCAN SHIFT|[Ee]rror|cycle \d+:", line):
            print(f"  {line}")
    if args.expect_fail:
        # The cut copy must be caught by the shift itself, not by a build failure
        caught = "SCAN SHIFT FAIL" in text and status != 0
        print(f"{args.name}: {'PASS (the cut chain fails the shift)' if caught else 'FAIL (the cut chain was not caught)'}")
        return 0 if caught else 1
    passed = status == 0 and "SCAN SHIFT PASS" in text and "SCAN SHIFT FAIL" not in text
    print(f"{args.name}: {'PASS' if passed else f'FAIL (exit {status}, see {log})'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("bench")
    command.add_argument("level", choices=["buffet_tile", "operand_buffet"])
    command.add_argument("out")
    command.add_argument("def_file")
    command.add_argument("netlist")
    command.add_argument("--tile-def", required=True)
    command.add_argument("--more-netlists", nargs="*", default=[])
    command.add_argument("--models", nargs="*", default=[])
    command.set_defaults(run=bench)

    command = commands.add_parser("cut")
    command.add_argument("level", choices=["buffet_tile", "operand_buffet"])
    command.add_argument("def_file")
    command.add_argument("netlist")
    command.add_argument("chain", type=int)
    command.add_argument("position", type=int)
    command.add_argument("out")
    command.set_defaults(run=cut)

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
