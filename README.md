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

![Routed top level of release 1.1](runs/operand_buffet_eco_final.jpg)

**Release 1.1 is the hand-off: commit `9115006`.** It is release 1.0 with
one functional ECO: the control port keeps its reset rules at any ratio of
`clk` to `ctrl_clk` and with `clk` stopped (a flush with the `clk` side after
every control reset, `runs/control_flush.rst`). The change is made in place
on release 1.0's routed top by `flow/control_flush.tcl`; the tile is
unchanged. The hand-off is the sign-off configuration `operand_buffet_eco`
(views from `make eco-handoff` in `build/handoff_eco/`) with the tile of
`buffet_tile` (`build/handoff/`). One `make signoff` from a clean checkout of
commit `a0989f1`, with the locked limits beside it, gives SIGNOFF PASS at
`buffet_tile` (27 checks), at the release 1.0 top `operand_buffet`
(30 checks) and at the ECO top `operand_buffet_eco` (31 checks,
with its frozen table and the goals of the change), and all 22 steps pass,
the project's own checks on both tops among them
(`runs/signoff_release_1_1.rst`). In the same checkout, at `9115006`,
`signoff run --release` gives SIGNOFF PASS at all three (28, 31 and 32
checks, with `lock`, `levels`, `record`, `frozen` and `faults` compared).
CI (`.ci/run`, empty `HOME`, fresh clone) passes 24 of 24 steps on
`3825084`, in 16 minutes and 5.6 GB of build folder; the landing run of
`548734e` failed for a full disk on the host (`runs/signoff_release_1_1.rst`).

**Release 1.0** is commit `965be64` (layouts of `dad34a6`, tile run t17, top
run r22; `runs/signoff_release.rst`). Its RTL, bench and flow scripts are
frozen: the ECO's RTL and bench changes are patches in `eco/` that make
applies to copies, and `make` still rebuilds release 1.0's databases of both
levels, which the ECO starts from. The RTL is frozen at commit `0b0254f`.

## Targets and results

Every figure below comes from the `make signoff` run of release 1.1 on a
clean checkout of `a0989f1`: the flow's reports, the sign-off runs of the
tile and of the ECO top (reports in `runs/reports/release_1_1_signoff.txt`),
`make eco-flat-timing`, `make eco-check-targets` and `make eco-ir-sum`.
Bench figures come from the workload run of the ECO top's sign-off bench
check. The rows on control resets come from `make eco-bench` and `make
eco-bench-sync` (`runs/control_flush.rst`, `runs/synchronizer_model.rst`;
the close reset grid on the content of commit `377c70e`). Figures that rest on the macro's typical-only timing view or its
placeholder power are estimates. Release 1.0's top gives the same figures
within 0.25 ps and 0.02 mW (`runs/control_flush.rst`).

| target | limit | tile | top (ECO top of release 1.1) | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +0.2 ps flow; +13.1 ps sign-off | +3.2 ps flow; +2.3 ps sign-off; +2.92 ps flat | flow, sign-off, flat timing |
| hold at SS and FF | slack >= 0 | +27.3 / +4.1 ps flow; +2.3 ps sign-off | +38.5 / +8.8 ps flow; +2.4 ps sign-off; +26.6 / +2.51 ps flat | flow, sign-off, flat timing |
| clock insertion | <= 650 ps | 231.6 ps sign-off | 569.6 ps SS, 377.7 ps FF flat | sign-off, flat timing |
| clock skew | 60 ps tile, 120 ps block | 51.5 ps flat | 67.7 ps SS, 75.3 ps FF flat | flat timing |
| SLVT share of cells | <= 35% | 0% | 0% | targets |
| tile utilization | 62% | 62% placed | | targets |
| channels between tiles | <= 12 um | | 10.008 to 10.044 um | targets |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.267% VDD, 0.262% VSS | 1.672% VDD, 1.829% VSS | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.424% VDD, 2.613% VSS | IR sum |
| power at the workload | | 12.31 mW | 191.99 mW, of it 156.44 mW for the macros (estimate, 9.6 mW pessimistic: see below) | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read latency | <= 2 cycles | 2 | | bench workload |
| parent read to readable child entry | <= 8 cycles | 4 | | bench workload |
| shrink to freed parent line | <= 8 cycles | 8 | | bench workload |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 17,664 | 30,970 own | sign-off size |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 (349.984 um square) | sign-off goals |
| control reset at any clock ratio | rules hold at 0.5, 1, 7.25, stopped | | every case passes; release 1.0 fails 8 at 0.5 and 1 | `make eco-bench` |
| the same with a random synchronizer model | every run passes with four-edge resets | | 48 of 48 in seeds 1-4; three-edge resets fail in 4 of 4; close reset grid 5,120 of 5,120 cases a seed with the model bounded to 1.5 ns, fault `flush_no_drain` caught in 4 of 4 | `make eco-bench-sync` |
| cells added, nets routed again by the ECO | goals of the change | | 45 added (18 of the change), 0 moved or removed, 114 nets | sign-off frozen |

Sign-off counts each SRAM at its placeholder Liberty view's power (about
1.2 mW) plus the specification's 3 mW, so the top's power and IR drop are
pessimistic by about 9.6 mW of 192 mW.

## Closed and open

Closed:
- Specification, interface and review table, protocol models, reference
  model, RTL of every unit at full size, and the bench of twelve runs. The
  bench passes in Verilator and the four-state simulator; mutants and
  coverage pass in sign-off at both levels and on the ECO top.
- Both levels synthesized, placed, scan-stitched (9 and 84 chains), clock
  trees built, routed, repaired by a post-route ECO stage, GDS written; views
  at SS, TT and FF; both final netlists proved equal to the RTL.
- Release 1.0: both levels sign off in one `make signoff` and pass the
  release bars (`runs/signoff_release.rst`).
- Release 1.1, the control reset flush: the bench shows the failing cases on
  release 1.0's RTL and passes on the patched RTL at every ratio; an
  independent review's findings E0 to E8 are in the design review; the
  change is made in place on the routed top with 18 cells and 27 nets, no
  released cell moved; the ECO top signs off with its frozen table, the goals
  of the change and `equiv` against the patched RTL resynthesized; the own
  checks pass on it; and the PE window did not narrow in sign-off
  (`runs/control_flush.rst`, `runs/signoff_release_1_1.rst`).
- `runs/signoff.csv` holds the rows of all three configurations from the
  release run. `signoff/pending` is empty.
- After release 1.1, the bench with a random synchronizer model
  (`make eco-bench-sync`) found three reset rules that counted on every
  change being taken at the first edge. Interface and Integration now ask
  for a control reset across four `ctrl_clk` edges (three before), `rst_n`
  released four `ctrl_clk` cycles after `ctrl_rst_n` fell (three before) and
  a core reset across two `clk` edges (any pulse before). The design and its
  layouts are unchanged (review rows E9 to E12,
  `runs/synchronizer_model.rst`). A grid of close control resets (every
  spacing of 5 to 24 and 5 to 20 cycles, `clk` at 10 to 40 ns) passes in
  every seed with the model bounded to changes within 1.5 ns of an edge, and
  catches the fault `flush_no_drain` in every seed (E13, E14).
- After release 1.1, the ECO configuration's frozen table also keeps the
  layers V7 to M9 (the supply grid); its full run gives SIGNOFF PASS with
  32 checks (`runs/signoff_release_1_1.rst`, Frozen layers).

Open and not checked:
- The PE input window at the top is narrow: sign-off's hold at FF is +2.4 ps
  and setup at SS +2.3 ps. The tiles' flip-flops lag the top's own by
  33.8 ps at FF but 17.1 ps at SS, and the port budgets' reference register
  is picked anew by every change to the `clk` sinks; the flow's own PE report
  read the ECO's setup side 0.4 ps lower while sign-off read it 0.1 ps higher
  (`runs/pe_window.rst`, `runs/control_flush.rst`).
- At the top, sign-off's gate-level runs take the tiles as RTL; the tiles'
  netlists run in the tile's own gate-level runs (`runs/bist_march.rst`).
- The released bench is deterministic RTL simulation and uses control reset
  pulses of one and three edges and core reset pulses of one cycle, shorter
  than Interface now asks. The random synchronizer model runs on RTL only,
  shifts changes by whole edges and makes no unknowns; its `core_reset` run
  needed a bench mend (E12) that the released bench lacks. Its 12 runs
  catch the close-reset fault `flush_no_drain` in only 1 of 8 seeds; the
  close reset grid catches it in every seed, at a `ctrl_clk` of 5 ns only.
  With the model unbounded (any change since the last edge taken late) the
  grid fails 1 to 3 of 5,120 cases a seed on the patched RTL: two were traced
  to late takes that the crossings' 0.69 ns bound rules out, the rest were
  not traced (E14, listed by `make eco-bench-sync`). A second performance of
  a read is visible only to the bench's early-acknowledge check.
- DRC is checked on samples of windows (four draws a level on release 1.0's
  layouts and four on the ECO top, a fifth of the die each, the union not
  measured; `runs/drc_coverage.rst`); the hand-off
  timing views carry the `func` mode only; the SRAM's timing and power views
  are placeholders.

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
- `make eco-flow` makes the control reset flush on the released top's routed
  database, `make eco-handoff` writes the ECO top's views to
  `build/handoff_eco/`, `make eco-bench` runs the bench's clock-ratio cases
  on the patched and on the released RTL, `make eco-bench-sync` runs the
  bench with the random synchronizer model, and `make eco-checks` runs the
  own checks on the ECO top.
- `make signoff` rebuilds everything and runs the sign-off command on the
  tile, the release 1.0 top and the ECO top, then the project's own checks on
  both tops; with `SIGNOFF_RECORD=1` it writes all three configurations'
  figures to `runs/signoff.csv`.
- `make record-pictures` writes the small layout pictures in `runs/`.
- `make drc-seeds` runs the sign-off DRC with three further draws of windows
  at each level, after `make signoff`, and `make eco-drc-seeds` the same on
  the ECO top.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs, in four groups side by side: the lock comparison, the model's
tests, the reset checks, the depth-12 workload, the ECO bench, the bench
with the synchronizer model and the ECO top's design and bench checks; the top's design, bench, mutant and coverage
checks; the tile's design, bench and mutant checks; and the flow at full size
through GDS, the flow results against `signoff/pending`, the floorplan and
scan check, the scan shift, equivalence, the ECO's flow step and its
equivalence, and the early sign-off checks of both levels. It ends with one
line of passed and failed steps.
