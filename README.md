# Sandefjord-BUF operand buffet hierarchy

The operand buffet hierarchy stages operands between one compute core's global
buffer and its 32 PE rows, on ASAP7 at 1.45 GHz. The top level
(`operand_buffet`) holds a 32 KB parent buffet of 1,024 lines of 256 bits in
eight `fakeram_256x128` macros and multicasts one line a cycle to any subset
of eight tiles. Each hardened tile (`buffet_tile`, eight copies) holds four
child buffets of 30 x 64-bit entries in flip-flops, one for each PE row. The
specification is in `doc/`: `plan.rst` (structure, budgets, sizes, floorplan,
clocking, power), `interface.rst` (ports, registers, concurrent requests,
resets), `design_review.rst` (review findings and the test of each) and
`integration.rst` (the block as chip integration sees it).

![Routed top level](runs/operand_buffet_final.png)

**The tile (`buffet_tile`) is signed off; the top (`operand_buffet`) is
not.** On the layouts that `make flow` builds at commit `3c58088` (tile run
t17, top run r21), the tile's whole run gives SIGNOFF PASS and wrote its rows
of `runs/signoff.csv`. The top's whole run on that tile gives SIGNOFF FAIL on
one check, `slack`: hold at FF misses by 4.7 ps on 38 PE input pins
(`pe_rd_offset[9]` into `u_tile_0`, in `func` and `shift`). Its other 29
checks pass, port buffers, IR share and levels among them
(`runs/signoff_closure.rst`). The RTL is frozen at commit `0b0254f`.

## Targets and results

Every figure below comes from the layouts of commit `3c58088` and from the
runs made on them with the tree of commit `e94cb82`: the flow's reports,
the whole sign-off runs of both levels (`runs/signoff_closure.rst`, reports
in `runs/reports/`), `make flat-timing`, `make check-targets` and
`scripts/ir_sum.py` on the two sign-off runs. Bench figures come from the
workload run of the sign-off bench check. Figures that rest on the macro's
typical-only timing view or its 3 mW power are estimates.

| target | limit | tile | top or block | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +0.2 ps flow; +13.1 ps sign-off | +2.9 ps flow; +12.5 ps sign-off; -4.97 ps flat on one port path (open) | flow, sign-off, `make flat-timing` |
| hold at SS and FF | slack >= 0 | +27.3 / +4.1 ps flow; +2.3 ps sign-off | +7.1 ps flow at FF; -4.7 ps sign-off at FF (open); +26.6 / +2.5 ps flat | flow, sign-off, `make flat-timing` |
| clock insertion | <= 650 ps | | 567.2 ps SS, 376.0 ps FF flat | `make flat-timing` |
| clock skew | 60 ps tile, 120 ps block | 51.5 ps flat | 66.0 ps SS, 74.2 ps FF flat | `make flat-timing` |
| SLVT share of cells | <= 35% | 0% | 0% | `make check-targets` |
| tile utilization | 62% | 62% placed | | `make check-targets` |
| channels between tiles | <= 12 um | | 10.008 um | `make check-targets` |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.267% VDD, 0.262% VSS | 1.689% VDD, 1.836% VSS | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.445% VDD, 2.623% VSS | `scripts/ir_sum.py` |
| power at the workload | | 12.31 mW | 191.88 mW, of it 156.17 mW counted for the macros (estimate) | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read latency | <= 2 cycles | 2 | | bench workload |
| parent read to readable child entry | <= 8 cycles | 4 | | bench workload |
| shrink to freed parent line | <= 8 cycles | 8 | | bench workload |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 17,664 | 30,798 own | sign-off size |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 (349.984 um square) | sign-off goals |

## Closed and open

Closed:
- Specification, interface and review table, protocol models, reference
  model, RTL of every unit at full size, and the bench of twelve runs. The
  bench passes in Verilator and the four-state simulator; mutants and
  coverage pass in sign-off at both levels.
- Both levels synthesized, placed, scan-stitched (9 and 84 chains), clock
  trees built, routed, repaired by a post-route ECO stage, GDS written; views
  at SS, TT and FF; both final netlists proved equal to the RTL
  (`make equiv`).
- The tile signs off (SIGNOFF PASS, recorded). The top passes 29 checks,
  among them electrical (a buffer beside every port), ir, levels, gatesim
  (the March runs on the final netlist), drc, lvs, equiv, goals and faults.
- Own checks pass: scan shift through every chain, the four-state reset
  check, SLVT, utilization, channels, latencies, the IR sum, and the
  read-back of both levels' views.

Open (the sign-off items with their figures in `signoff/pending`):
- Hold at FF on 38 PE input pins of the top, -4.7 ps in sign-off where the
  flow's one-corner report reads +7.1 ps (`runs/pe_window.rst`).
- The top's record in `runs/signoff.csv`, which waits for a passing run.
- Flat timing (`make flat-timing`) misses setup by 4.97 ps on one port path,
  `gbuf_mask[6]` to `u_fill_port.gbuf_ready`: its port budgets count from the
  mean arrival over every flop of the flat design, where the specification
  counts them from the top's own registers.
- Release 1.0: the DRC runs with further seeds, the BIST record on the final
  netlist and the release runs.

## Building and testing

The project needs the tools named in `tools/README.rst` (synthesis, layout,
simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, rumur for the protocol models, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

- `make flow` builds both levels from the RTL to GDS (`build/flow/`).
- `make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
  SDC) of both levels to `build/handoff/`.
- `make bench` runs the bench in the simulator, `make bench-verilator` in
  Verilator.
- `make model` runs the protocol models (outside CI).
- `make signoff` rebuilds everything and runs the sign-off command on the
  tile and the top, then the project's own checks.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, in four groups side by side: the lock comparison, the model's
tests, the reset checks and the depth-12 workload; the top's design, bench,
mutant and coverage checks; the tile's design, bench and mutant checks; and
the flow at full size through GDS, the flow results against
`signoff/pending`, the floorplan and scan check, the scan shift, equivalence
and the early sign-off checks of both levels. It ends with one line of passed
and failed steps.
