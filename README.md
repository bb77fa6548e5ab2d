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

<img src="runs/operand_buffet_respin_final.jpg" alt="Routed top level of release 1.2" width="450">

## Releases

**Release 1.2 is the hand-off, commit `64822e7`,** with one known DRC
violation, open: it passes `make signoff` and the release bars, but a further
draw of sign-off's DRC windows (`make respin-drc-seeds`, seed 2) found one
M3 corner-to-corner spacing violation at a tile's edge, real in the merged
GDS. Its cause, the tile's via pads reaching 17 nm beyond the tile's outline
where its abstract does not show them, gives the same corner once in
releases 1.0 and 1.1 as well, by a probe of their GDS that the deck has not
judged ([DRC coverage](runs/drc_coverage.rst)). It needs a fix in metal and
a new sign-off before tape-out.

Release 1.2 is a respin of the top from
release 1.1's RTL, placed and routed again with a new `clk` tree that widens
the PE input window, and 68 spare cells for a later fix in metal only. The
tile is release 1.0's, unchanged. Its set is the sign-off configuration
`operand_buffet_respin` with the tile's `buffet_tile`, and `make
respin-handoff` writes both levels' views, in `func` and `shift`, to
`build/handoff_respin/` ([release 1.2 record](runs/signoff_release_1_2.rst),
[respin](runs/respin.rst), [PE input window](runs/pe_window.rst)).

**Release 1.1** is commit `9115006`: release 1.0 with a control reset flush
made as a functional ECO on its routed top ([release 1.1
record](runs/signoff_release_1_1.rst)). Its documents are superseded on
three reset rules, which the synchronizer model showed to be too short
([synchronizer model](runs/synchronizer_model.rst)): `ctrl_rst_n` must be
low across at least four rising `ctrl_clk` edges (not three), a pulse on
`rst_n` must span at least two rising `clk` edges (not any pulse), and
`rst_n` is released no earlier than four `ctrl_clk` and three `clk` cycles
after `ctrl_rst_n` fell (not three `ctrl_clk` cycles). Release 1.2 carries
the corrected rules (Interface, Resets).

**Release 1.0** is commit `965be64` ([release 1.0
record](runs/signoff_release.rst)).

All three stay buildable at head: `make flow` builds release 1.0's layouts,
`make eco-flow` release 1.1's ECO top from them, and `make respin-flow`
release 1.2's top; `git checkout` of a release's commit and `make signoff`
rebuild and sign off that release as it was.

## Targets and results

Every figure below comes from release 1.2's `make signoff` on a clean
checkout of `64822e7` ([check lines](runs/reports/release_1_2_signoff.txt)): the
flow's reports, the sign-off runs of the tile and of the respin top, and
`make respin-flat-timing`, `respin-check-targets`, `respin-ir-sum`,
`respin-scan-shift`, `eco-bench` and `eco-bench-sync` in it. PE window
figures are read per endpoint from the respin's sign-off timing tables, and
the flat figures between the levels and the lag come from `make
respin-clock-branches` on the same layouts rebuilt by CI
([clock branches](runs/reports/release_1_2_clock_branches.txt)). Bench
figures come from the workload run of the respin's sign-off bench check.
Figures through the macros rest on their placeholder views and are
estimates. Release 1.1's figures, in brackets, come from the runs that the
respin's record names for it.

| target | limit | tile | top (respin, release 1.2) | source |
|---|---|---|---|---|
| setup at SS, 689.6 ps, 5% OCV | slack >= 0 | +0.2 ps flow; +13.1 ps sign-off | +16.9 ps flow; +11.0 ps sign-off; +13.08 ps flat | flow, sign-off, flat timing |
| hold at SS and FF | slack >= 0 | +27.3 / +4.1 ps flow; +2.3 ps sign-off | +46.9 / +12.7 ps flow; +9.1 ps sign-off; +26.6 / +2.52 ps flat, the FF figure inside a tile | flow, sign-off, flat timing |
| PE inputs, setup at SS / hold at FF, `func` and `shift` | >= +8 ps | | +21.9 / +9.1 ps in `func`, more than 6 ns / +9.1 ps in `shift` (release 1.1: +10.6 / +2.4 ps) | sign-off slack, per endpoint |
| whole top, setup at SS / hold at FF | >= +8 ps | | +11.0 / +9.1 ps (release 1.1: +2.3 / +2.4 ps) | sign-off slack |
| paths between the levels, flat | >= +8 ps | | +15.4 / +15.1 ps, on the PE inputs (release 1.1: +2.92 / +9.30 ps) | clock branches |
| lag of the tiles' flops behind the reference register, `u_tile_4` and `u_tile_3` | | | 12.9 and 10.0 ps at SS, 20.7 and 19.1 ps at FF (release 1.1: 18.4 and 14.5, 34.9 and 33.1 ps) | clock branches |
| clock insertion | <= 650 ps | 231.6 ps sign-off | 574.7 ps SS, 384.9 ps FF flat | sign-off, flat timing |
| clock skew | 60 ps tile, 120 ps block | 51.5 ps flat | 57.0 ps SS, 57.4 ps FF flat | flat timing |
| SLVT share of cells | <= 35% | 0% | 2.8% own, 0.5% with the tiles | targets |
| tile utilization | 62% | 62% placed | | targets |
| channels between tiles | <= 12 um | | 10.008 to 10.044 um | targets |
| static IR drop at peak (share of 2.4%) | tile 0.5%, top 1.9% | 0.267% VDD, 0.262% VSS | 1.582% VDD, 1.814% VSS | sign-off ir |
| IR drop of both levels at 1.25 x peak | <= 3% a rail | | 2.311% VDD, 2.595% VSS | IR sum |
| power at the workload | | 12.31 mW | 192.50 mW, of it 156.49 mW for the macros (estimate); the top's clock buffers 6.59 mW (release 1.1: 191.99 and 6.00 mW) | sign-off power |
| fills, drains, child reads a cycle | 1, 1, 32 | | 1, 1, 32 | bench workload |
| child read, parent read to readable child entry, shrink to freed line | <= 2, 8, 8 cycles | | 2, 4, 8 cycles | bench workload |
| scan shift through every chain | every chain | 9 of 9 | 84 of 84 | scan shift |
| reset checks, four-state | pass | | pass on the RTL and on the respin's final netlist | reset checks |
| BIST March on all eight macros, final netlist | pass | | march and march with a stuck bit pass in sign-off's gate-level runs and with all tiles as netlists | sign-off gatesim, `make respin-gates` |
| control reset at any clock ratio | rules hold at 0.5, 1, 7.25, stopped | | every case passes; release 1.0's RTL fails at 0.5, 1 and close, as expected | `make eco-bench` |
| the same with a random synchronizer model | every run passes with four-edge resets | | 12 runs in seeds 1 to 4 pass; three-edge resets fail in 4 of 4; close reset grid passes bounded, `flush_no_drain` caught in 4 of 4 | `make eco-bench-sync` |
| synthesized cells (locked ceiling) | 64,000 tile, 56,000 top | 17,664 | 30,970 own, spare cells apart | sign-off size |
| spare cells | | none | 68 spares (16 flops, 52 gates) and their 68 ties, 14.1 um2 | placement log |
| die area (outline goal) | 7,352 um2 tile, 122,500 um2 top | 7,350.4 um2 | 122,488.8 um2 (349.984 um square) | sign-off goals |

## Closed and open

Closed:
- Specification, interface, review tables, protocol models, reference model
  and the RTL of every unit at full size; the bench of twelve runs passes in
  both simulators, and mutants and coverage pass at both levels.
- Both levels are synthesized, placed, scan-stitched (9 and 84 chains), given
  clock trees, routed, repaired after routing and written to GDS, with views
  at SS, TT and FF in `func` and `shift`; the final netlists are proved equal
  to the RTL.
- Release 1.2: the respin top meets +8 ps at both ends of the PE input window
  and over the whole top in sign-off, carries 68 spare cells counted apart,
  and signs off with the tile in one clean checkout, with the release bars
  (SIGNOFF PASS at the tile and the respin top in `make signoff` and with `--release`).
- Releases 1.0 and 1.1 signed off and stay buildable; `signoff/pending` is
  empty.

Open and not checked:
- Release 1.2's top has a DRC violation that its sign-off draw did not
  reach: M3.S.6 (20 nm corner to corner) at (206.59, 236.93) um, between
  the top's wire of `net62383` and a via pad of `u_tile_2` that lies
  17 nm outside the tile's outline, found by seed 2 of `make
  respin-drc-seeds` (seeds 1 and 3 pass). The tile's GDS has M3 via pads up
  to 17 nm beyond its outline that its abstract clips off, so the router
  cannot see them. A probe of the merged GDS finds exactly one top M3 wire within 20 nm
  of such a shape in each of the respin, release 1.0 and release 1.1 (at
  (68.20, 236.93) um by `u_tile_0` in the latter two); only the respin's was
  judged by the deck. The fix is an ECO stage on the routed database, an
  abstract or keep-out that shows those shapes, and a new sign-off.
- The PE window's hold end at FF has 1.1 ps over its +8 ps target, and the
  flow reads it 6 to 8 ps better than sign-off, so a change to the `clk`
  sinks must be judged by sign-off. Review rows C4, C7 and C11 of the
  respin's clock plan are proposals not taken ([design review](doc/design_review.rst)).
- The gate-level hierarchy runs have no timing; no chip-level tool has read
  the shift-mode views.
- DRC is checked on samples of windows whose union was not measured
  ([DRC coverage](runs/drc_coverage.rst)).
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
runs. The project also needs OpenROAD and KLayout for pictures and the GDS
merge, Verilator, rumur for the protocol models, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

- `make respin-flow` lays out the tile and the respin top from the RTL to
  GDS (`build/flow/`), and `make respin-handoff` writes release 1.2's set to
  `build/handoff_respin/`. `make flow`, `make handoff`, `make eco-flow` and
  `make eco-handoff` do the same for releases 1.0 and 1.1.
- `make signoff` rebuilds the tile and the respin top, runs the sign-off
  command on both, then the own checks; with `SIGNOFF_RECORD=1` it writes
  both configurations' figures to `runs/signoff.csv`.
- `make respin-checks` runs the own checks on the respin top, `make
  respin-clock-branches` (after `make respin-flat-timing`) the flat report
  of the clock branches, the tiles' lag and the paths between the levels,
  `make gatesim-hier` the workload and March on a top's final netlist with
  all eight tiles as netlists, `make eco-bench` the clock-ratio cases and
  `make eco-bench-sync` the bench with the random synchronizer model.
- `make bench` and `make bench-verilator` run the bench, `make model` the
  protocol models (outside CI), `make record-pictures` and `make
  respin-pictures` the small layout pictures in `runs/`, and `make drc-seeds`
  and `make respin-drc-seeds` further draws of the sign-off DRC windows.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs four groups side by side and ends with one line of passed and
failed steps: the lock comparison, the models' tests, the reset checks and
the ECO's benches; the top's design, bench, mutant and coverage checks; the
tile's design, bench and mutant checks; and the flow of every level through
GDS with its results, floorplan, scan and equivalence checks, the respin's
gate-level hierarchy runs and the early sign-off checks.
On fresh clones of `64822e7` and of `cc57437` with an empty `HOME`, `.ci/run`
passes 27 of 27 steps in 29 and 31 minutes, beside other runs
([release 1.2 record, CI](runs/signoff_release_1_2.rst)); later commits add
the make target `respin-drc-seeds`, a GDS probe script and documents.
