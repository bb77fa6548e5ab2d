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

<img src="runs/operand_buffet_lp_final.jpg" alt="Routed top level of release 1.4" width="450">

## Releases

**Release 1.4 is the hand-off, commit `3227617`.** It gates the fill word
per group of six entries in each child buffet (`BUFFET_FILL_GATING`, plan,
Power recovery) and places and routes both levels again from that RTL, with
their rows one row off the north and south die edges (`make lp-flow`, `make
lp-handoff` to `build/handoff_lp/`). The tile's ECO stage puts the logic
behind the PE inputs and their hold buffers in SLVT, and the top keeps five
SLVT buffers ahead of its register root (plan, PE window of release 1.4). At
the workload sign-off's power check gives **9.600 mW a tile, against 12.31 mW
in release 1.3** (goal 10.5), and **172.22 mW for the top, against 192.50
mW** (goal 180.0); the entries' flops (-2.08 mW a tile) and the fill-bus
buffers (-0.82 mW) moved most ([power breakdown](runs/power_breakdown.rst)).
On a clean checkout of `3227617`, `make signoff` passed all 25 steps in one
run, both levels giving SIGNOFF PASS (28 and 31 checks), and `signoff run
--release` then gave SIGNOFF PASS on both configurations ([release 1.4
record](runs/signoff_release_1_4.rst), [figures](runs/release_1_4.rst)). The
PE inputs keep +16.9 ps of setup at SS and +30.8 ps of hold at FF. No shape
of either level lies past its outline, not even the kit's rails, and the
top's VSS drop is back to 1.564%.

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

Releases 1.0 to 1.3 stay buildable at head, and every older flow is kept, since the
gating is off unless a design file sets it: at `1030835` the release tile and
the ECO top synthesize to byte-identical netlists, and no older layout stage
reads a changed file. `make flow` builds release 1.0's layouts, `make
eco-flow` release 1.1's ECO top from them, `make respin-flow` release 1.2's
top and `make edge-flow` release 1.3's levels from release 1.2's. `git
checkout` of a release's commit (`965be64`, `9115006`, `64822e7`, `34a6d5e`)
and `make signoff` rebuild and sign off that release as it was, and `git
checkout 3227617` with `make signoff` does the same for release 1.4. Since
`0cbd1e6` each level's GDS merge also waits on a stamp of its LEF and GDS
lists; the older levels' merges were not run again after that change.

## Targets and results

Release 1.4's figures below come from the recorded runs of its layouts (tile
p3, top p4 in [runs](runs/runs.rst)), built from the flow files of `0cbd1e6`,
and the own checks run on them in the working tree at `0cbd1e6`
([release 1.4 record](runs/release_1_4.rst)): the flow's reports, the
sign-off runs of the tile and of the top, `make lp-pe-report` on the top's
run, and `make lp-flat-timing`, `lp-clock-branches`, `lp-check-targets`,
`lp-ir-sum`, `lp-scan-shift`, `lp-eco-bench` and `lp-eco-bench-sync`. PE
window figures are read per endpoint with the top's run as parasitics and
reference. Bench figures come from the workload run of the top's sign-off
bench check. Figures through the macros rest on their placeholder views and
are estimates. Release 1.3's figures are in brackets
([release 1.3 record](runs/signoff_release_1_3.rst)).

| target | limit | tile | top | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +4.8 ps flow; +16.5 ps sign-off (+13.1) | +10.0 ps flow; +9.8 ps sign-off (+11.0); +10.1 ps flat (+13.08) | flow, sign-off, flat timing |
| hold at SS and FF | slack >= 0 | +22.1 / +3.8 ps flow; +3.3 ps sign-off (+2.3) | +44.2 / +13.7 ps flow; +13.1 ps sign-off (+9.1); +22.1 / +3.86 ps flat, the FF figure inside a tile (+2.52) | flow, sign-off, flat timing |
| PE inputs, setup at SS / hold at FF, `func` and `shift` | >= +8 ps | | +16.9 / +30.8 ps in `func`, more than 6 ns / +30.8 ps in `shift` (+21.9 / +9.1 ps) | sign-off slack, per endpoint |
| whole top, setup at SS / hold at FF | >= +8 ps | | +9.8 / +13.1 ps (+11.0 / +9.1 ps) | sign-off slack |
| paths between the levels, flat | >= +8 ps | | +13.42 / +38.06 ps, on the PE inputs (+15.4 / +15.1 ps) | clock branches |
| lag of the tiles' flops behind the reference register, `u_tile_4` and `u_tile_3` | | | 4.6 and 4.9 ps at SS, 3.2 and 5.2 ps at FF (12.9 and 10.0, 20.7 and 19.1 ps) | clock branches |
| clock insertion | <= 650 ps | 232.5 ps sign-off | 562.9 ps SS flat (574.7 ps) | sign-off, flat timing |
| clock skew | 60 ps tile, 120 ps block | 37.4 ps flat | 43.7 ps SS flat (57.0 ps) | flat timing |
| SLVT share of cells | <= 35% | 4.7% (0%) | 2.8% own, 4.3% with the tiles (0.5%) | targets |
| tile utilization | 62% | 64% placed, within 5% (62%) | | targets |
| channels between tiles | <= 12 um | | 10.008 to 10.044 um | targets |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.296% VDD, 0.228% VSS | 1.493% VDD, 1.564% VSS (1.582%, 1.850%) | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.236% VDD, 2.240% VSS (2.311%, 2.639%) | IR sum |
| power at the workload | goals 10.5 and 180.0 mW | 9.600 mW (12.31 mW) | 172.22 mW (192.50 mW), of it 134.81 mW for the macros and tiles | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read, parent read to readable child entry, shrink to freed line | <= 2, 8, 8 cycles | | 2, 4, 8 cycles | bench workload |
| scan shift through every chain | every chain | 9 of 9 | 84 of 84 | scan shift |
| reset checks, four-state | pass | | pass on the RTL and on the top's final netlist | reset checks |
| BIST March on all eight macros, final netlist | pass | | march and march with a stuck bit pass in sign-off's gate-level runs and with all tiles as netlists | sign-off gatesim, `make lp-gates` |
| control reset at any clock ratio | rules hold at 0.5, 1, 7.25, stopped | | every case passes | `make lp-eco-bench` |
| the same with a random synchronizer model | every run passes with four-edge resets | | passes | `make lp-eco-bench-sync` |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 18,427 (17,664) | 30,970 own, spare cells apart | sign-off size |
| spare cells | | none | 68 spares (16 flops, 52 gates) and their 68 ties | floorplan check |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 | sign-off goals |
| shapes past the outline | none | none, with the kit's waiver off | none, with the kit's waiver off | `make outline-check-lp` |

## Closed and open

Release 1.4, at `3227617` (figures from the recorded runs, equal in the release runs):
- Closed: the power goals (tile 9.600 mW, top 172.22 mW), both levels'
  SIGNOFF PASS in their recorded runs, the PE window (+16.9 / +30.8 ps) and
  every other figure of the table above, the outline with the kit's waiver off
  at both levels, the top's VSS drop (design review O3), DRC by the default
  draw and seeds 1 to 3 at both levels (the union of windows covers 91.3% of
  the tile's die and 36.5% of the top's), the port traces of both RTLs (12 of 12
  runs the same) and the fill-gate toggle check with their demos, and the own
  checks of the release record.
- Also closed: `make signoff` on a clean checkout of `3227617` (25 of 25
  steps in one run) and the `--release` runs of both configurations.
- Open: top DRC seeds past 3; glitch power at the fill gates
  (review P2); the port traces at depths other than 30 (P4); a gate that
  closes a cycle late (P5).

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
- Releases 1.0 to 1.2 signed off and stay buildable; `signoff/pending` is
  empty.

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

- `make lp-flow` lays out release 1.4's tile and top from the fill-gated RTL,
  `make lp-handoff` writes its set to `build/handoff_lp/`, `make lp-checks`
  runs its own checks, `make outline-check-lp` the outline check with the
  kit's waiver off, `make lp-port-traces` and `make lp-fill-gate` the bench
  checks of the gating, `make lp-drc-seeds` and `make lp-drc-coverage` the
  further DRC draws and their union, and `make signoff` signs off release 1.4.
- `make edge-flow` lays out the tile and the respin top from the RTL and
  runs release 1.3's edge stages on both (`build/flow/`), and `make
  edge-handoff` writes release 1.3's set to `build/handoff_edge/`. `make
  flow`, `make handoff`, `make eco-flow`, `make eco-handoff`, `make
  respin-flow` and `make respin-handoff` do the same for releases 1.0 to 1.2.
- `make signoff` rebuilds release 1.4's tile and top, runs the sign-off
  command on both with the own checks beside the top's run; with
  `SIGNOFF_RECORD=1` it writes both configurations' figures to
  `runs/signoff.csv`. Releases 1.0 to 1.3 are signed off from their commits.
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
tests, the reset checks, the clock-ratio benches and the fill-gating checks
with their demos; release 1.4's top design, bench, mutant and coverage
checks; its tile's design, bench and mutant checks; release 1.4's layouts
with their flow results, the outline check with the waiver off, the
floorplan, scan and equivalence checks and the gate-level hierarchy runs,
then the outline checks that must fail on release 1.3 (waiver off) and
release 1.2; and sign-off's early checks on the placed tile and top. It
leaves the sign-off runs, flat timing, the IR sum, the read-back of the
views and the clock branches to `make signoff`. On a fresh clone of
`462de8e` with an empty `HOME`, `.ci/run` passed 31 of 31 steps in 19
minutes; later commits change documents only.
