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

## Releases

**Release 1.1 is the hand-off, commit `9115006`.** It is release 1.0 with one
functional ECO, a flush with the `clk` side after every control reset, so the
control port keeps its reset rules at any ratio of `clk` to `ctrl_clk` and
with `clk` stopped ([control reset flush](runs/control_flush.rst)). The
change is made in place on release 1.0's routed top by
`flow/control_flush.tcl`, and the tile is unchanged. The hand-off is the
sign-off configuration `operand_buffet_eco` (views from `make eco-handoff` in
`build/handoff_eco/`) with the tile of `buffet_tile` (`build/handoff/`). At
`9115006`, `signoff run --release` gives SIGNOFF PASS at the tile, the release
1.0 top and the ECO top ([release 1.1 record](runs/signoff_release_1_1.rst)).

**Release 1.0** is commit `965be64`, with the layouts of `dad34a6` (tile run
t17, top run r22, [release 1.0 record](runs/signoff_release.rst)). Its RTL,
bench and flow scripts are frozen (the RTL since commit `0b0254f`). The ECO's
RTL and bench changes are patches in `eco/` that make applies to copies, and
`make` still rebuilds release 1.0's databases of both levels, which the ECO
starts from.

Release 1.1's documents at its commit `9115006` state three reset rules that
the synchronizer model later showed to be too short: a control reset across
three `ctrl_clk` edges, any pulse on `rst_n`, and `rst_n` released three
`ctrl_clk` cycles after `ctrl_rst_n`. Head carries the corrected rules
(Interface, sections Resets, Core reset and Control reset, and Design review,
rows E9 to E11). `ctrl_rst_n` must be held low across at least four rising
edges of `ctrl_clk`. A pulse on `rst_n` that spans at least two rising edges
of `clk` is always seen. `rst_n` is released no earlier than four `ctrl_clk`
cycles and three `clk` cycles after `ctrl_rst_n` fell. The design and its
layouts are unchanged, and release 1.1's documents are superseded on these
three rules ([synchronizer model](runs/synchronizer_model.rst)).

**Release 1.2 is in progress, not released.** It is a respin of the top
from release 1.1's RTL (`flow/respin.mk`, level `operand_buffet_respin`,
sign-off configuration `signoff/operand_buffet_respin.toml`) whose clock tree
widens the PE input window, with 68 spare cells for later fixes in metal only,
hand-off views in `func` and `shift` (`make respin-handoff`), and the tile of
release 1.1 unchanged. Rebuilt by this flow, the tile's DEF, netlist and
SPEF are byte for byte the signed-off ones (a clean clone of `3e683d1`), and
so are its views, with its GDS the same layout in KLayout's comparison. On the respin's run n7, sign-off's slack
check reads +11.0 ps of setup at SS and +9.1 ps of hold at FF over the whole
top, and +21.9 and +9.1 ps on the PE inputs, against +2.3, +2.4, +10.6 and
+2.4 ps in release 1.1 ([respin](runs/respin.rst),
[PE window](runs/pe_window.rst)). The respin's recorded sign-off run gives
SIGNOFF PASS with 30 checks; the release runs are not yet made. `make signoff`
now signs off the tile and the respin top. Releases 1.1 and 1.0 are rebuilt
from their commits (`git checkout 9115006` or `965be64`, then `make signoff`).

## Targets and results

Every figure below comes from `make signoff` of release 1.1 on a clean
checkout of `a0989f1`: the flow's reports, the sign-off runs of the tile and
of the ECO top ([check lines](runs/reports/release_1_1_signoff.txt)),
`make eco-flat-timing`, `make eco-check-targets` and `make eco-ir-sum`. Bench
figures come from the workload run of the ECO top's sign-off bench check. The
control reset rows come from `make eco-bench` and `make eco-bench-sync`, the
close reset grid on the content of commit `377c70e`. Figures that rest on the
macro's typical-only timing view or its placeholder power are estimates.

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
| power at the workload | | 12.31 mW | 191.99 mW, of it 156.44 mW for the macros (estimate, 9.6 mW pessimistic) | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read latency | <= 2 cycles | 2 | | bench workload |
| parent read to readable child entry | <= 8 cycles | 4 | | bench workload |
| shrink to freed parent line | <= 8 cycles | 8 | | bench workload |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 17,664 | 30,970 own | sign-off size |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 (349.984 um square) | sign-off goals |
| control reset at any clock ratio | rules hold at 0.5, 1, 7.25, stopped | | every case passes; release 1.0 fails 8 at 0.5 and 1 | `make eco-bench` |
| the same with a random synchronizer model | every run passes with four-edge resets | | 48 of 48 in seeds 1-4; three-edge resets fail in 4 of 4; close reset grid 5,120 of 5,120 a seed with the model bounded to 1.5 ns, `flush_no_drain` caught in 4 of 4 | `make eco-bench-sync` |
| cells added, nets routed again by the ECO | goals of the change | | 45 added (18 of the change), 0 moved or removed, 114 nets | sign-off frozen |

Sign-off counts each SRAM at its placeholder Liberty view's power (about
1.2 mW) plus the specification's 3 mW, so the top's power and IR drop are
pessimistic by about 9.6 mW of 192 mW.

## Closed and open

Closed:
- Specification, interface, review table, protocol models, reference model and the RTL
  of every unit at full size. The bench of twelve runs passes in Verilator
  and the four-state simulator, and mutants and coverage pass in sign-off at
  both levels and on the ECO top.
- Both levels are synthesized, placed, scan-stitched (9 and 84 chains), given
  clock trees, routed, repaired by a post-route ECO stage and written to GDS,
  with views at SS, TT and FF. Both final netlists are proved equal to the RTL.
- Release 1.0 signs off in one `make signoff` and passes the release bars.
- Release 1.1 adds the control reset flush in place (18 cells, 27 nets, no
  released cell moved) and signs off with its frozen table, the goals of the
  change and equivalence with the patched RTL.
- `runs/signoff.csv` holds the rows of all three configurations from the
  release run, and `signoff/pending` is empty.
- After release 1.1, the reset rules were corrected (see Releases), the close
  reset grid was added (E13, E14), and the frozen table also keeps the supply
  layers V7 to M9 ([Frozen layers](runs/signoff_release_1_1.rst), 32 checks).
- The respin top (release 1.2 in progress) is laid out with its new clock
  tree and 68 spare cells, meets +8 ps at both ends of the PE window and over
  the whole top in sign-off's slack check, and gives SIGNOFF PASS with 30
  checks in its recorded run ([respin](runs/respin.rst)). Its views carry `func` and
  `shift`, and its own checks pass (flat timing, targets, scan shift, reset
  check on gates, view read-back, equivalence, floorplan and spare flops,
  gate-level hierarchy runs).

Open and not checked:
- Release 1.2 is not released: the respin's recorded run passes, but `make signoff` on a clean checkout and `signoff run --release` have not been run on it.
- The review of the respin's clock plan left C4 (SLVT clock gates), C7 (column 2 lags column 3 by about 4 ps) and C11 (the flow does not reject a layout on sign-off's PE hold) as proposals ([design review](doc/design_review.rst)).
- Release 1.1's PE input window is narrow (+2.4 ps of hold at FF in sign-off). The respin widens it to +9.1 ps, with 1.1 ps to spare over its +8 ps target, and the flow reads that hold 6 to 8 ps better than sign-off, so a change to the `clk` sinks must be judged by sign-off ([respin](runs/respin.rst)).
- At the top, sign-off's gate-level runs take the tiles as RTL. An own check runs the workload, March and March with a stuck bit on the top's final netlist with all eight tiles as netlists, and passes on release 1.1 and on the respin ([gate-level hierarchy](runs/gates_hier.rst)); it has no timing.
- The released bench is deterministic RTL simulation, with reset pulses shorter than Interface now asks.
- The synchronizer model runs on RTL only, shifts changes by whole edges and makes no unknowns.
- The model's `core_reset` run needed a bench mend (E12) that the released bench lacks.
- The model's 12 runs catch `flush_no_drain` in 1 of 8 seeds, and the close reset grid runs at a `ctrl_clk` of 5 ns only.
- With the model unbounded the grid fails 1 to 3 of 5,120 cases a seed, not all of them traced (E14).
- A second performance of a read shows only in the bench's early-acknowledge check.
- DRC is checked on samples of windows whose union was not measured ([DRC coverage](runs/drc_coverage.rst)).
- Release 1.1's hand-off timing views carry the `func` mode only. The views now written carry `shift` as well, a Liberty file a corner and mode ([hand-off views](runs/handoff_views.rst)); no chip-level tool has read them.
- The SRAM's timing and power views are placeholders.

## Building and testing

Synthesis, layout, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs. The project also needs OpenROAD and KLayout for pictures and the GDS
merge, Verilator, rumur for the protocol models, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

- `make flow` builds both levels from the RTL to GDS (`build/flow/`), and
  `make handoff` writes their GDS, LEF, Liberty, netlist, SPEF and SDC to
  `build/handoff/`.
- `make bench` runs the bench in the simulator, `make bench-verilator` in
  Verilator, and `make model` runs the protocol models (outside CI).
- `make eco-flow` makes the control reset flush on the released top's routed
  database, `make eco-handoff` writes the ECO top's views to
  `build/handoff_eco/`, and `make eco-checks` runs the own checks on it.
- `make eco-bench` runs the clock-ratio cases on the patched and the released
  RTL, and `make eco-bench-sync` the bench with the random synchronizer model.
- `make respin-flow` lays out the respin top, `make respin-handoff` writes
  its set with the tile's to `build/handoff_respin/` (views in `func` and
  `shift`), and `make respin-checks` runs the own checks on it.
- `make signoff` rebuilds the tile and the respin top, runs the sign-off
  command on both, then the own checks. With `SIGNOFF_RECORD=1` it writes both
  configurations' figures to `runs/signoff.csv`.
- `make gatesim-hier` runs the bench's workload and March on a top's final
  netlist with all eight tiles as netlists (`GATES_TOP_NETLIST` picks the top).
- `make record-pictures` writes the small layout pictures in `runs/`.
- `make drc-seeds` (after `make signoff`) runs the sign-off DRC on three
  further draws of windows at each level, `make eco-drc-seeds` on the ECO top.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs four groups side by side and ends with one line of passed and
failed steps:
- the lock comparison, the model's tests, the reset checks, the depth-12
  workload, the ECO bench, the bench with the synchronizer model, and the ECO
  top's design and bench checks
- the top's design, bench, mutant and coverage checks
- the tile's design, bench and mutant checks
- the flow at full size through GDS, its results against `signoff/pending`,
  the floorplan and scan check, the scan shift, equivalence, the ECO's flow
  step and its equivalence, the respin's flow, equivalence and gate-level
  hierarchy runs, and the early sign-off checks of both levels

On a fresh clone of `a3775a5` with an empty `HOME`, `.ci/run` passes 27 of 27
steps in 22 minutes, the respin's flow, equivalence and gate-level hierarchy
runs among them ([respin record, CI](runs/respin.rst)).
