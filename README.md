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

![Routed top level](runs/operand_buffet_final.jpg)

**Both levels are signed off: release 1.0.** One `make signoff` from a clean
checkout of commit `dad34a6` (tile run t17, top run r22) gives SIGNOFF PASS at
`buffet_tile` (26 checks) and at `operand_buffet` (29 checks, `levels` among
them), and all eleven of the project's own checks pass
(`runs/signoff_release.rst`). Release 1.0 is commit `965be64`, which holds
those layouts' inputs unchanged and their record in `runs/signoff.csv`; its
`signoff run --release` runs give SIGNOFF PASS at the tile (28 checks) and at
the top (31 checks, with `lock`, `levels` and `record` compared), on the
project's own build of the same layouts. A first release run of the top, on
the clean checkout's folder, failed `levels` and `record` and is recorded
there too. The RTL is frozen at
commit `0b0254f`.

## Targets and results

Every figure below comes from that `make signoff` run on the layouts of
`dad34a6`: the flow's reports, the sign-off runs of both levels (reports in
`runs/reports/release_signoff.txt`), `make flat-timing`, `make check-targets`
and `scripts/ir_sum.py` on the two sign-off runs. Bench figures come from the
workload run of the top's sign-off bench check. Figures that rest on the
macro's typical-only timing view or its placeholder power are estimates.

| target | limit | tile | top or block | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +0.2 ps flow; +13.1 ps sign-off | +3.2 ps flow; +2.3 ps sign-off; +3.17 ps flat | flow, sign-off, `make flat-timing` |
| hold at SS and FF | slack >= 0 | +27.3 / +4.1 ps flow; +2.3 ps sign-off | +38.5 / +8.8 ps flow; +2.3 ps sign-off; +26.6 / +2.51 ps flat | flow, sign-off, `make flat-timing` |
| clock insertion | <= 650 ps | 231.6 ps sign-off | 569.6 ps SS, 377.7 ps FF flat | sign-off, `make flat-timing` |
| clock skew | 60 ps tile, 120 ps block | 51.5 ps flat | 67.7 ps SS, 75.3 ps FF flat | `make flat-timing` |
| SLVT share of cells | <= 35% | 0% | 0% | `make check-targets` |
| tile utilization | 62% | 62% placed | | `make check-targets` |
| channels between tiles | <= 12 um | | 10.008 to 10.044 um | `make check-targets` |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.267% VDD, 0.262% VSS | 1.672% VDD, 1.829% VSS | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.424% VDD, 2.613% VSS | `scripts/ir_sum.py` |
| power at the workload | | 12.31 mW | 191.98 mW, of it 156.44 mW for the macros (SRAMs about 4.2 mW each, estimate) | sign-off power |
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
  at SS, TT and FF; both final netlists proved equal to the RTL.
- Both levels sign off in one `make signoff` (SIGNOFF PASS), and
  `runs/signoff.csv` holds both levels' rows from it. `signoff/pending` is
  empty.
- Own checks pass: scan shift through every chain, the four-state reset
  checks, flat timing at SS and FF, SLVT, utilization, channels, latencies,
  the IR sum and the read-back of both levels' views.
- Release records: grid and bumps (`doc/plan.rst`), IR at peak
  (`runs/ir_peak.rst`), the March on the final netlist
  (`runs/bist_march.rst`), hand-off views (`runs/handoff_views.rst`), DRC
  draws (`runs/drc_coverage.rst`) and `doc/integration.rst`.

Open and not checked:
- The PE input window at the top is narrow: sign-off's hold at FF and setup
  at SS are both +2.3 ps. The tiles' flip-flops lag the top's own by 33.8 ps
  at FF but 17.1 ps at SS, and the flow's extraction reads the tiles' clock
  pins earlier than sign-off's; the top's ECO stage works to margins
  measured against sign-off (`runs/pe_window.rst`).
- At the top, sign-off's gate-level runs take the tiles as RTL; the tiles'
  netlists run in the tile's own gate-level runs (`runs/bist_march.rst`).
- DRC is checked on samples of windows (four draws a level, the union not
  measured; `runs/drc_coverage.rst`); the hand-off timing views carry the
  `func` mode only; the SRAM's timing and power views are placeholders.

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
  tile and the top, then the project's own checks; with `SIGNOFF_RECORD=1`
  it writes both levels' figures to `runs/signoff.csv`.
- `make drc-seeds` runs the sign-off DRC with three further draws of windows
  at each level, after `make signoff`.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, in four groups side by side: the lock comparison, the model's
tests, the reset checks and the depth-12 workload; the top's design, bench,
mutant and coverage checks; the tile's design, bench and mutant checks; and
the flow at full size through GDS, the flow results against
`signoff/pending`, the floorplan and scan check, the scan shift, equivalence
and the early sign-off checks of both levels. It ends with one line of passed
and failed steps.
