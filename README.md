# Sandefjord-BUF operand buffet hierarchy

The operand buffet hierarchy stages operands between one compute core's global
buffer and its 32 PE rows, on ASAP7 at 1.45 GHz. The top level
(`operand_buffet`) holds a 32 KB parent buffet of 1,024 lines of 256 bits in
eight `fakeram_256x128` macros and multicasts one line a cycle to any subset
of eight tiles. Each hardened tile (`buffet_tile`, eight copies) holds four
child buffets of 30 x 64-bit entries in flip-flops, one for each PE row. The
specification is in `doc/`: `plan.rst` (structure, budgets, sizes, floorplan,
clocking, spare cells, power), `interface.rst` (ports, registers, concurrent
requests, resets), `design_review.rst` (review findings and the test of each)
and `integration.rst` (the block as chip integration sees it).

<img src="runs/operand_buffet_lp_final.jpg" alt="Routed top level of release 1.5" width="450">

## Releases

**Release 1.5 is the hand-off, commit `41eff0d`.** It mends a control reset
fault: a request that the master dropped at a control reset could still be
accepted one `ctrl_clk` edge later, in the edges before the port's reset
synchronizer had acted, with the fields that the master drove after it, and
the core then performed that access (a read of `CONFIG` as a write of `MODE`
= 1). The port now accepts only at an edge where `ctrl_req` is still high
(`eco/ctrl_req.patch` on the patched RTL; Interface, Control port). The top
is laid out again in release 1.4's flow from that RTL (`make lp-flow`, `make
lp-handoff` to `build/handoff_lp/`); the tile is release 1.4's, built from
the same files to the same DEF. The bench's `ctrl_reset` run, whose master
now drops its request at the reset and shows a write of `MODE` = 0, fails on
release 1.4's RTL and passes on release 1.5's. On a clean checkout of
`41eff0d`, `make signoff` passed all 25 steps, both levels giving SIGNOFF
PASS (28 and 31 checks), and `signoff run --release` then gave SIGNOFF PASS on both configurations.
The top's power at the workload is 170.46 mW (goal 180.0) and its PE
inputs keep +37.2 ps of setup at SS and +17.3 ps of hold at FF ([release 1.5
record](runs/release_1_5.rst)).

**Release 1.4** is commit `3227617`. It gates the fill word per group of six
entries in each child buffet (`BUFFET_FILL_GATING`, plan, Power recovery)
and places and routes both levels again from that RTL, with their rows one
row off the north and south die edges. The tile's ECO stage puts the logic
behind the PE inputs and their hold buffers in SLVT, and the top keeps five
SLVT buffers ahead of its register root (plan, PE window of release 1.4). At
the workload sign-off's power check gives 9.600 mW a tile, against 12.31 mW
in release 1.3 (goal 10.5), and 172.22 mW for the top, against 192.50 mW
(goal 180.0) ([power breakdown](runs/power_breakdown.rst)). On a clean
checkout of `3227617`, `make signoff` passed all 25 steps and `signoff run
--release` gave SIGNOFF PASS on both configurations ([release 1.4
record](runs/signoff_release_1_4.rst), [figures](runs/release_1_4.rst)). It
has the control reset fault above.

**Release 1.3** is commit `34a6d5e`. It is release 1.2's
tile and top with the supply shapes at their die edges drawn again inside
the outline, by a metal-only ECO on both routed layouts (plan, Shapes inside
the outline). In releases 1.0 to 1.2 the grid's edge rails, V1 arrays and
via stacks reach up to 23 nm past both levels' outlines, where the tile's
abstract does not show them, and one top wire comes within 16 nm of such a
pad of a tile: a DRC violation (M3.S.6) in each of those releases, found
after release 1.2's runs ([DRC coverage](runs/drc_coverage.rst)). Release
1.3 keeps release 1.2's cells, placement, clock trees, signal wiring,
signal pins and timing, and changes supply shapes and supply pins only. Its
set is the sign-off configurations `buffet_tile_edge` and
`operand_buffet_edge`, and `make edge-handoff` writes both levels' views, in
`func` and `shift`, to `build/handoff_edge/` ([release 1.3
record](runs/signoff_release_1_3.rst)).

**Release 1.2** is commit `64822e7`: a respin of the top from release 1.1's
RTL, placed and routed again with a new `clk` tree that widens the PE input
window, and 68 spare cells for a later fix in metal only, on release 1.0's
tile ([release 1.2 record](runs/signoff_release_1_2.rst),
[respin](runs/respin.rst), [PE input window](runs/pe_window.rst)). It
carries the tile-edge corner above at (206.59, 236.93) um.

**Release 1.1** is commit `9115006`: release 1.0 with a control reset flush
made as a functional ECO on its routed top ([release 1.1
record](runs/signoff_release_1_1.rst)). Its documents are superseded on
three reset rules, which the synchronizer model showed to be too short
([synchronizer model](runs/synchronizer_model.rst)): `ctrl_rst_n` must be
low across at least four rising `ctrl_clk` edges (not three), a pulse on
`rst_n` must span at least two rising `clk` edges (not any pulse), and
`rst_n` is released no earlier than four `ctrl_clk` and three `clk` cycles
after `ctrl_rst_n` fell (not three `ctrl_clk` cycles). Releases 1.2 and 1.3
carry the corrected rules (Interface, Resets). It carries the tile-edge
corner at (68.20, 236.93) um, by a probe of its GDS that the deck has not
judged.

**Release 1.0** is commit `965be64` ([release 1.0
record](runs/signoff_release.rst)), with the same corner as release 1.1.

At head, `make flow` still builds release 1.0's layouts from `rtl/`, and
`make lp-flow` release 1.5. The flows of releases 1.1 to 1.3 (`make
eco-flow` with `flow/control_flush.tcl`, `make respin-flow`, `make edge-flow`
with `flow/edge_eco.tcl`) and their configurations stay in the tree; at head
they read the patched RTL with the control port change, so they no longer
rebuild those releases, and `make signoff` and CI run only what the outline
checks read of them: release 1.0's tile, the respin top and release 1.3's
edge stage on the tile, laid out at head with those releases' floorplans and
grids (the checks fail on the first two as they must). Each release is
rebuilt and signed off as it was by `git checkout` of its commit
(`965be64`, `9115006`, `64822e7`, `34a6d5e`, `3227617`) and `make signoff`.

## Targets and results

Release 1.5's figures below come from its recorded `make signoff` in the
working tree at `79d2aaf` (top p5 and tile p3 in [runs](runs/runs.rst);
[release 1.5 record](runs/release_1_5.rst)): the flow's reports, the
sign-off runs of the tile and of the top, `make lp-pe-report` on the top's
run, and `make lp-flat-timing`, `lp-clock-branches`, `lp-check-targets`,
`lp-ir-sum`, `lp-scan-shift`, `lp-eco-bench` and `lp-eco-bench-sync` in the
same run. PE window figures are read per endpoint with the top's run as
parasitics and reference. Bench figures come from the workload run of the
top's sign-off bench check. Figures through the macros rest on their
placeholder views and are estimates. The tile is release 1.4's, and its
run gave release 1.4's figures. Release 1.4's top figures are in brackets
([release 1.4 figures](runs/release_1_4.rst)).

| target | limit | tile | top | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +4.8 ps flow; +16.5 ps sign-off | +25.9 ps flow; +27.5 ps sign-off (+9.8); +25.88 ps flat (+10.1) | flow, sign-off, flat timing |
| hold at SS and FF | slack >= 0 | +22.1 / +3.8 ps flow; +3.3 ps sign-off | +42.7 / +11.7 ps flow; +11.0 ps sign-off (+13.1); +22.13 / +3.86 ps flat, the FF figure inside a tile (+3.86) | flow, sign-off, flat timing |
| PE inputs, setup at SS / hold at FF, `func` and `shift` | >= +8 ps | | +37.2 / +17.3 ps in `func`, more than 6 ns / +17.3 ps in `shift` (+16.9 / +30.8 ps) | sign-off slack, per endpoint |
| whole top, setup at SS / hold at FF | >= +8 ps | | +27.5 / +11.0 ps (+9.8 / +13.1 ps) | sign-off slack |
| paths between the levels, flat | >= +8 ps | | +32.66 / +19.79 ps, on the PE inputs (+13.42 / +38.06 ps) | clock branches |
| lag of the tiles' flops behind the reference register, `u_tile_4` and `u_tile_3` | | | 29.6 and 26.3 ps at SS, 25.2 and 23.7 ps at FF (4.6 and 4.9, 3.2 and 5.2 ps) | clock branches |
| clock insertion | <= 650 ps | 232.5 ps sign-off | 572.8 ps SS flat (562.9 ps) | sign-off, flat timing |
| clock skew | 60 ps tile, 120 ps block | 37.4 ps flat | 76.7 ps SS flat (43.7 ps) | flat timing |
| SLVT share of cells | <= 35% | 4.7% | 3.0% own, 4.4% with the tiles (2.8%, 4.3%) | targets |
| tile utilization | 62% | 64% placed, within 5% | | targets |
| channels between tiles | <= 12 um | | 10.008 to 10.044 um | targets |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.296% VDD, 0.228% VSS | 1.694% VDD, 1.760% VSS (1.493%, 1.564%) | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.488% VDD, 2.485% VSS (2.236%, 2.240%) | IR sum |
| power at the workload | goals 10.5 and 180.0 mW | 9.600 mW | 170.46 mW (172.22 mW), of it 134.83 mW for the macros and tiles | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read, parent read to readable child entry, shrink to freed line | <= 2, 8, 8 cycles | | 2, 4, 8 cycles | bench workload |
| scan shift through every chain | every chain | 9 of 9 | 84 of 84 | scan shift |
| reset checks, four-state | pass | | pass on the RTL and on the top's final netlist | reset checks |
| BIST March on all eight macros, final netlist | pass | | march and march with a stuck bit pass in sign-off's gate-level runs and with all tiles as netlists | sign-off gatesim, `make lp-gates` |
| control reset at any clock ratio; an access dropped at the reset | rules hold at 0.5, 1, 7.25, stopped; the access is performed as issued or not at all | | every case passes; the `ctrl_reset` run's dropped request, with a `MODE` write shown after it, is not performed (release 1.4's RTL performs it) | `make lp-eco-bench`, sign-off bench and faults |
| the same with a random synchronizer model | every run passes with four-edge resets | | passes | `make lp-eco-bench-sync` |
| the delivered RTL at child depth 12 | every run passes | | 12 of 12 runs pass | depth-12 bench check |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 18,427 | 30,959 own, spare cells apart (30,970) | sign-off size |
| spare cells | | none | 68 spares (16 flops, 52 gates) and their 68 ties | floorplan check |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 | sign-off goals |
| shapes past the outline | none | none, with the kit's waiver off | none, with the kit's waiver off | `make outline-check-lp` |

## Closed and open

Release 1.5, at `41eff0d` (figures from the recorded `make signoff` at
`79d2aaf`, equal in the clean checkout's runs):
- Closed: the control reset fault (an access dropped at the reset and
  performed with the fields shown after it), by the accept edge that needs
  `ctrl_req`, with the bench's `ctrl_reset` case, the fault
  `accept_without_request` in sign-off's faults check, the clock-ratio and
  synchronizer-model benches; the top laid out again and both levels' SIGNOFF
  PASS with every own check, in the recorded run (26 of 26 steps), in `make
  signoff` on a clean checkout (25 of 25) and with `--release`; the power goals (tile 9.600
  mW, top 170.46 mW); the PE window (+37.2 / +17.3 ps) and every other figure
  of the table above; the depth-12 bench check on the delivered RTL and bench
  (12 of 12 runs); the interface rules on the control port, the registers,
  the read port and the resets that were left open.
- Also closed: DRC of the new top by the default draw and seeds 1 to 9, the
  union of windows covering 54.6% of its die ([DRC coverage](runs/drc_coverage.rst));
  Interface's control port times (an access with `clk` at half of `ctrl_clk`,
  the first request after a control reset, the synchronizer model's maxima)
  as the benches of release 1.5's RTL measure them
  ([control port times](runs/control_port_times.rst)).
- Also closed: a read that the core performed before a core reset returns
  the value read. The bench, a locked file, accepts either `MODE` value for
  such a read unless `ctrl_ack` is already high, so a bench of its own,
  `tb/ctrl_read_reset_tb.sv`, drives the top's ports: reads of `MODE` with
  the reset pin falling at each of the 30 `clk` edges before `ctrl_ack`, at
  the functional clocks and three `ctrl_clk` phases. A read whose pin fell
  at or after the `ctrl_clk` edge two before `ctrl_ack` must return the
  value read, and each sweep must have at least 10 such reads (14 to 16 in
  `make lp-read-reset` at `9e540b4`). `make lp-read-reset-demo` passes only
  when that bench fails at every phase on the fault `read_hold_open` (the
  read-data hold register loading outside the access cycle), which the
  bench's twelve runs all pass (run once by hand at `9e540b4`). Both are
  in CI.
- Open: top DRC seeds past 9; glitch power at the fill gates
  (review P2); the port traces at depths other than 30 (P4); a gate that
  closes a cycle late (P5); the SRAM views are placeholders and the
  gate-level runs have no timing, as listed for release 1.3 below, with the
  limits of the bench and of the synchronizer model listed there.

Release 1.4, at `3227617`: signed off with its own figures
([release 1.4 record](runs/signoff_release_1_4.rst)); it has the control
reset fault that release 1.5 mends.

Release 1.3:

Closed:
- Specification, interface, review tables, protocol models, reference model
  and the RTL of every unit at full size; the bench of twelve runs passes in
  both simulators, and mutants and coverage pass at both levels.
- Both levels are synthesized, placed, scan-stitched (9 and 84 chains), given
  clock trees, routed, repaired after routing and written to GDS, with views
  at SS, TT and FF in `func` and `shift`; the final netlists are proved equal
  to the RTL.
- Release 1.3: no shape of either level's own wiring lies past its outline
  (`make outline-check`, which fails on release 1.2), no top wire comes
  within 20 nm of a tile shape past a tile's outline, and both levels give
  SIGNOFF PASS with their frozen checks against release 1.2 in one clean
  checkout, in `make signoff` (the top's run repeated after running out of
  memory) and with `--release`.
- Releases 1.0 to 1.2 signed off; each rebuilds at its commit.
  `signoff/pending` is empty.

Open and not checked:
- The kit's cells draw their M1 rails and V0 contacts 9 nm across the cell
  boundary, so these reach 9 nm past the outline where rows meet the die
  edge: at the tile's eight edge tap cells and along the top's south edge.
  The outline check lists them as waived. A metal-only change cannot move
  them; the floorplan setting `edge_row_inset`, tried on both levels'
  floorplan and grid steps only, keeps a later layout's rows off those edges.
- The top's VSS drop rose from 1.814% to 1.850% of its 1.9% share, at the
  south row, which now reaches the grid through 32 V1 pairs where release 1.2
  had an M2 rail (design review, O3).
- The PE window's hold end at FF has 1.1 ps over its +8 ps target. The flow
  reads it 6.3 ps better than sign-off, 6.4 ps of it from the two
  extractions of the top's clock tree ([PE input window](runs/pe_window.rst)).
  Review rows C4, C7 and C11 of the respin's clock plan are proposals not
  taken ([design review](doc/design_review.rst)).
- DRC is checked on samples of windows whose union was not measured as an
  area; of the edge via stacks, 12 of the tile's 14 and 15 of the
  top's 32 lie in a drawn window ([DRC coverage](runs/drc_coverage.rst)).
- The gate-level hierarchy runs have no timing; no chip-level tool has read
  the shift-mode views.
- The SRAM's timing and power views are placeholders, so figures through the
  macros are estimates.
- The released bench is deterministic RTL simulation with reset pulses
  shorter than Interface now asks, and lacks the mend (E12) that the model's
  `core_reset` run needed. The synchronizer model runs on RTL only, catches
  `flush_no_drain` in 1 of 8 seeds of the 12 runs, and, unbounded, fails 1 to
  3 of 5,120 close reset cases a seed, not all traced
  ([synchronizer model](runs/synchronizer_model.rst)). A second performance
  of a read shows only in the bench's early-acknowledge check
  ([control reset flush](runs/control_flush.rst)).

## Building and testing

Synthesis, layout, simulation and equivalence use the tools listed in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs. The project also needs OpenROAD and KLayout for pictures, the GDS
merge and the outline check, Verilator, rumur for the protocol models,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` is signed off.

- `make lp-flow` lays out release 1.5's tile and top from the fill-gated and
  patched RTL, `make lp-handoff` writes its set to `build/handoff_lp/`, `make lp-checks`
  runs its own checks, `make outline-check-lp` the outline check with the
  kit's waiver off, `make lp-port-traces` and `make lp-fill-gate` the bench
  checks of the gating, `make lp-read-reset` the reads across a core reset,
  `make lp-drc-seeds` and `make lp-drc-coverage` the
  further DRC draws and their union, and `make signoff` signs off release 1.5.
- `make edge-flow`, `make edge-handoff`, `make eco-flow`, `make eco-handoff`,
  `make respin-flow` and `make respin-handoff` run the flows of releases 1.1
  to 1.3 at head from the patched RTL (see Releases); `make flow` and `make
  handoff` build release 1.0.
- `make signoff` rebuilds release 1.5's tile and top, runs the sign-off
  command on both with the own checks beside the top's run; with
  `SIGNOFF_RECORD=1` it writes both configurations' figures to
  `runs/signoff.csv`. Releases 1.0 to 1.4 are signed off from their commits.
- `make edge-checks` runs the own checks on release 1.3 (`make
  respin-checks` on release 1.2's top), `make outline-check` the outline
  check and `make outline-check-release-1-2` the same on release 1.2, where
  it must fail, `make gatesim-hier` the workload and March on a top's final
  netlist with all eight tiles as netlists, `make eco-bench` the clock-ratio
  cases and `make eco-bench-sync` the bench with the random synchronizer
  model.
- `make bench` and `make bench-verilator` run the bench, `make model` the
  protocol models (outside CI), `make record-pictures` and `make
  respin-pictures` the small layout pictures in `runs/`, and `make
  drc-seeds`, `make respin-drc-seeds` and `make edge-drc-seeds` further draws
  of the sign-off DRC windows.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It makes the patched sources, then runs groups side by side and ends
with one line of passed and failed steps: the lock comparison, the models'
tests, the reset checks, the depth-12 bench check on the delivered RTL, the
clock-ratio benches, the fill-gating checks and the check of reads across
a core reset, each with its demo; release
1.5's top design, bench, mutant and coverage checks; its tile's design, bench
and mutant checks; release 1.5's layouts
with their flow results, the outline check with the waiver off, the
floorplan, scan and equivalence checks and the gate-level hierarchy runs,
then the outline checks that must fail on release 1.3's tile (waiver off)
and on the respin flow's layouts; and sign-off's early checks on the placed tile and top. It
leaves the sign-off runs, flat timing, the IR sum, the read-back of the
views and the clock branches to `make signoff`. On a fresh clone of
`bee2879` with an empty `HOME`, `.ci/run` passed 33 of 33 steps in 22
minutes; later commits change documents only.
