Release 1.2
===========

Release 1.2 passes sign-off and the release bars. A further DRC draw after
the release runs found one violation in its layout, which stays open (What
was not checked, below). It is the respin of the top (``respin.rst``): release 1.1's RTL, the
control reset flush included, placed and routed again with a new ``clk`` tree
that widens the PE input window (``pe_window.rst``) and 68 spare cells, with
release 1.0's tile unchanged. Everything below ran in one clean checkout of
the release commit ``64822e7`` with the locked limits beside it: ``make
signoff``, then ``signoff run --release`` on the tile and on the respin top,
each into its own output folder. The check lines are in
``reports/release_1_2_signoff.txt``.

make signoff on a clean checkout of 64822e7
-------------------------------------------

``git clone`` of ``64822e7`` into an empty folder beside the locked limits,
an empty build folder (a link to a folder of its own), then ``make signoff``
without ``SIGNOFF_RECORD``, so that the ``record`` check compares both
configurations with the rows that ``64822e7`` holds in ``signoff.csv``: the
flow from the RTL to GDS of the tile and of the respin top (with the ECO's
synthesis of release 1.1's RTL), ``make respin-handoff``, the sign-off
command on the tile and then on the respin top, and the project's own checks
(``scripts/signoff_all.sh``). It took 83 minutes on 15 cores, with a CI run
beside it for its first 29 minutes::

    PASS signoff-tile
        SIGNOFF PASS buffet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff-top
        SIGNOFF PASS operand_buffet_respin: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS scan-shift-tile
    PASS reset-xcheck
    PASS eco-bench
    PASS eco-bench-sync
    PASS respin-floorplan-check
    PASS respin-floorplan-demo
    PASS respin-flat-timing
    PASS respin-check-targets
    PASS respin-ir-sum
    PASS respin-scan-shift
    PASS respin-reset-xcheck-gates
    PASS respin-read-views
    PASS respin-equiv
    PASS respin-gates
    16 passed, 0 failed

``lock`` passed in both runs. ``record`` passed in both, 25 of 25 figures
within 2% of ``signoff.csv``, and ``levels`` passed at the top on the tile's
run of this checkout. The final DEFs of the tile and of the respin top are
byte for byte those that CI rebuilt from the same commit.

Figures of the two sign-off runs:

=====================  ==================  =========================
figure                 ``buffet_tile``     ``operand_buffet_respin``
=====================  ==================  =========================
setup slack, SS        +13.1 ps            +11.0 ps
hold slack, FF         +2.3 ps             +9.1 ps
PE inputs, setup SS                        +21.9 ps
and hold FF                                +9.1 ps (``func`` and
                                           ``shift``)
clock latency, skew    231.6 ps, 46.5 ps   501.2 ps, 26.5 ps
power                  12.31 mW            192.50 mW
static drop            0.267% VDD,         1.582% VDD,
                       0.262% VSS          1.814% VSS
synthesized cells      17,664              30,970
die area               7,350.4 um2         122,488.8 um2
=====================  ==================  =========================

The PE figures are the worst of the 352 PE input endpoints in the top's
per-endpoint timing tables (``timing/MODE/CORNER/sta.tsv``). In ``shift``
setup at SS is +6,577 ps on those endpoints and +6,105 ps over the top. The
top's instance table holds 70.02 mW at the workload, the eight SRAMs' Liberty
power (about 34 mW) with its own cells (about 36 mW; corrected in the plan,
Power recovery), of which its clock buffers
take 6.59 mW and its clock gates 0.53 mW, and the 68 spare cells 0.04 uW
(the power check's per-instance table), the same as on run n7.

The own checks on the respin: flat timing setup +13.08 ps at SS and hold
+2.52 ps at FF (inside a tile), insertion 574.7 and 384.9 ps, block skew 57.0
and 57.4 ps, skew in a tile at most 51.5 ps at SS and 47.0 ps at FF,
``ctrl_clk`` insertion 98.2 and 58.0 ps; the IR sum 2.311% VDD and 2.595% VSS
at 1.25 times peak; SLVT 2.8% of the top's own cells and 0.5% with the tiles
(136 spare and tie cells apart), channels 10.008 to 10.044 um, latencies 2, 4
and 8 cycles; 84 chains shift on the top and 9 on the tile; the four-state
reset check passes on the RTL and on the final netlist, the read-back of the
views in both modes and equivalence with release 1.1's RTL pass, and the
floorplan check passes and fails, as it must, on a spare flop put on a chain.
The gate-level runs of the whole hierarchy (workload, March and March with a
stuck bit on the respin's netlist with all eight tiles as netlists) pass.
``make eco-bench`` passes every case on release 1.1's RTL, and release 1.0's
RTL fails the ratio sets 0.5, 1 and close and passes 7.25 and stopped, as
expected; ``make eco-bench-sync`` passes the 12 runs in seeds 1 to 4 and the
bounded close reset grid, three-edge resets fail in 4 of 4 seeds and
``flush_no_drain`` is caught in 4 of 4; with the model unbounded the grid
fails 1 to 3 of 5,120 cases a seed, listed and not judged, as before.

Release runs on 64822e7
-----------------------

In the same checkout, after ``make signoff``, each configuration ran
``signoff run --release`` into its own output folder, so that the tile's
run that the top's ``levels`` check reads stayed in place. The tile's run
started once the tile's sign-off in ``make signoff`` had ended, beside the
top's::

    SIGNOFF PASS buffet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_buffet_respin: 31 passed; not applicable: frozen, antenna, rebuilt

``lock``, ``record`` (25 of 25 figures within 2% of ``signoff.csv``) and
``goals`` pass in both; ``levels`` passes at the top, on the tile's run of
``make signoff``; the top passes ``faults`` (3 of 3: ``march_stuck_bit``,
``flush_skipped`` and ``flush_no_drain``). Both runs read the same figures
as the runs of ``make signoff``. The runs took 17 minutes (tile, ``-j 6``)
and 56 minutes (the top, ``-j 10``, beside the tile's run and the end of
``make signoff``). ``signoff/pending`` is empty at ``64822e7``.

Paths between the levels
------------------------

``make respin-clock-branches`` and ``make eco-clock-branches`` (added after
the release commit, in ``aeb4db9``; they change no layout) ran the flat
clock branch report on the layouts that CI rebuilt from ``64822e7``, the
same final DEFs as above (``reports/release_1_2_clock_branches.txt``). In ps,
setup at SS and hold at FF:

==================================  ===================  ===================
paths                               release 1.1 (ECO)    respin
==================================  ===================  ===================
PE inputs into the tiles            +2.92 / +9.30        +15.41 / +15.06
top registers into the tiles        +125.66 / +37.08     +89.11 / +46.63
out of the tiles                    +80.66 / +70.26      +77.38 / +72.78
lag of ``u_tile_4``, SS / FF        18.39 / 34.91        12.94 / 20.73
lag of ``u_tile_3``, SS / FF        14.45 / 33.13        10.02 / 19.13
==================================  ===================  ===================

Every path between the levels keeps at least +8 ps in flat timing, and the
lag and PE figures are those of the run records made on n7.

CI
--

``.ci/run`` on a fresh clone of ``64822e7`` with an empty ``HOME`` (and the
locked files beside it, for the lock step) passed 27 of 27 steps in 29
minutes, beside ``make signoff``. Its flow rebuilt the tile, release 1.0's
top, the ECO top and the respin. On a fresh clone of ``cc57437`` (the
release record and the clock branch report's make targets added), ``.ci/run``
passed 27 of 27 steps in 31 minutes, beside three DRC runs, and its flow gave
the same final DEFs of the tile and the respin.

Pins, outline and the picture
-----------------------------

The pin section of the respin's final DEF equals that of release 1.0's top,
both rebuilt from ``64822e7``, line for line, and the eight tiles and eight
SRAMs stand in the same places, so a chip floorplan made for release 1.0 or
1.1 takes release 1.2's outline and pins unchanged.

The picture ``operand_buffet_respin_final.jpg`` committed at ``64822e7`` had
been drawn from an earlier run's DEF; it was drawn again from the final DEF
above (``15d44a4``). Drawn again from their final DEFs, the pictures of the
tile, release 1.0's top and the ECO top are byte for byte the committed ones.
At this width the placement pictures of the tops draw no standard cell, so
``operand_buffet_respin_place.jpg`` is the same file as
``operand_buffet_place.jpg``.

What was not checked
--------------------

* No frozen table applies to the respin, since every cell is placed again;
  the spare cells are there for the next change, which the frozen check with
  ``base_layers`` will judge.
* The DRC of the respin is sign-off's sample of windows. After the release
  runs, ``make respin-drc-seeds`` drew three further samples in the same
  checkout: seeds 1 and 3 pass, and seed 2 fails on one M3.S.6 marker (20 nm
  corner to corner) at (206.59, 236.93) um, which is real in the merged GDS
  (``drc_coverage.rst``, Respin top): the top's wire of ``net62383`` 16 nm
  from a via pad of ``u_tile_2`` that lies beyond the tile's outline, which
  the tile's abstract does not show. A probe finds the same corner once in
  releases 1.0 and 1.1. It needs a fix in metal and a new sign-off before
  tape-out.
* The sub-make of the own checks warns that two rules make the respin's
  shift views (the ECO's rule, pointed at the respin's folder, and the
  respin's own); the views were already built, and neither ran.
* The SRAM's timing and power views are placeholders; the gate-level
  hierarchy runs have no timing; no chip-level tool has read the views.
