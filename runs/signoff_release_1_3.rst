Release 1.3
===========

Release 1.3 is release 1.2's tile and respin top with the supply shapes at
their die edges drawn again inside the outline, by a metal-only ECO stage on
both routed layouts (``flow/edge_eco.tcl``, plan, Shapes inside the outline).
The release commit is ``34a6d5e``. Its layouts, sign-off configurations and
every input of the sign-off runs are those of ``dc8e2c4``, on which the clean
checkout below began; ``34a6d5e`` adds documents, the pictures' make target
and a prerequisite of the release 1.2 outline demo. The check lines are in
``reports/release_1_3_signoff.txt``.

The outline check
-----------------

``make outline-check`` and ``make outline-check-release-1-2`` in the same
checkout. Before (release 1.2) and after (release 1.3), in pieces of each
level's own wiring past its outline:

=========================  =====================================  ===========
level                      release 1.2                            release 1.3
=========================  =====================================  ===========
tile (M1 to M6, V0 to V5)  4,036: M1 6, M2 2, M3, M4 and M5 14      0
                           each, V1 3,888, V2 42, V3 and V4 28
                           each
top (V0 to V8, M1 to M9)   10,112: M2 1, M3, M4 and M5 32 each,    0
                           M9 70, V1 9,721, V2 96, V3 and V4 64
                           each
=========================  =====================================  ===========

Both releases also show the kit's cells' pieces, waived and listed on every
run: M1 rails and V0 contacts 9 nm past the edges, at the tile's eight edge
tap cells (16 pieces) and along the top's south row (3,738), with the top's
own M1 rail lying under those cells' rails.

make signoff on a clean checkout of dc8e2c4
-------------------------------------------

``git clone`` of ``dc8e2c4`` beside the locked limits, an empty build folder
(a link to a folder of its own), then ``make signoff`` without
``SIGNOFF_RECORD``: the tile and the respin top from the RTL to GDS, both
levels' edge stages, ``make edge-handoff``, the sign-off command on both
levels and the own checks. It ended in 40 minutes with 16 steps passed and 3
failed::

    PASS signoff-tile
        SIGNOFF PASS buffet_tile_edge: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    FAIL signoff-top
    PASS outline-check
    FAIL outline-check-release-1-2
    FAIL ir-sum
    (15 own checks PASS: scan shift of the tile and of the top, reset checks on
    the RTL and on the final netlist, eco-bench, eco-bench-sync, the floorplan
    check and its demo, flat timing, clock branches, targets, read-back of the
    views, equivalence, gate-level hierarchy runs)

* ``signoff-top`` stopped after its bench check, 5 minutes in: the machine
  ran out of memory and stopped the run's Python process. It ran beside the
  top's ``--release`` run, the tile's ``--release`` run and three further
  DRC draws of the top, which was too much for 47 GB.
* ``ir-sum`` reads the top's sign-off report, which that run had not
  written.
* ``outline-check-release-1-2`` could not run: ``make signoff`` of release
  1.3 builds neither release 1.2's tile GDS nor its top's abstract, and the
  target did not ask for them. ``34a6d5e`` makes them prerequisites.

In the same checkout, moved to ``34a6d5e`` (same layouts and stamps, nothing
rebuilt but the release 1.2 tile's GDS and the respin top's views), the
three steps ran again, alone: ``signoff run
signoff/operand_buffet_edge.toml -j 8`` (into the folder that ``make
signoff`` uses, so that the own checks read it), then ``make edge-ir-sum``,
and ``make outline-check-release-1-2``::

    SIGNOFF PASS operand_buffet_edge: 32 passed; not applicable: antenna, rebuilt
    IR SUM PASS
    check-demo: buffet_tile failed as it must
    check-demo: operand_buffet_respin failed as it must

Release runs
------------

In the same checkout each configuration ran ``signoff run --release`` into
its own folder. The tile's started while ``make signoff`` was signing off
the tile, and the top's once that run had ended, since ``levels`` reads it.
The top's ran beside ``make signoff``'s top run and three DRC draws, and the
checkout moved to ``34a6d5e`` while it ran::

    SIGNOFF PASS buffet_tile_edge: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_buffet_edge: 32 passed; not applicable: antenna, rebuilt

``lock``, ``record`` (25 of 25 figures within 2% of ``signoff.csv``),
``frozen`` and ``goals`` pass in both, ``levels`` and ``faults`` (3 of 3) at
the top. The runs took 32 minutes (tile, ``-j 4``) and 75 minutes (top,
``-j 6``), beside the other runs.

Figures
-------

From the release runs and ``make signoff``'s own checks; every figure equals
release 1.2's but the top's VSS drop.

==============================  ======================  ============================
figure                          ``buffet_tile_edge``    ``operand_buffet_edge``
==============================  ======================  ============================
setup slack, SS                 +13.1 ps                +11.0 ps
hold slack, FF                  +2.3 ps                 +9.1 ps
PE inputs, setup SS / hold FF                           +21.9 / +9.1 ps (``func`` and
                                                        ``shift``; shift setup
                                                        +6,577 ps)
clock latency, skew             231.6 ps, 46.5 ps       501.2 ps, 26.5 ps
power                           12.31 mW                192.50 mW
static drop                     0.267% VDD,             1.582% VDD, 1.850% VSS
                                0.262% VSS              (release 1.2: 1.814%)
frozen against release 1.2      0 cells added, moved,   the same
                                removed or resized, 2
                                nets rerouted
==============================  ======================  ============================

The PE figures are the worst of the PE input endpoints in the top's
per-endpoint timing tables (``timing/MODE/CORNER/sta.tsv`` of the top's
release run): ``u_tile_2/pe_rd_offset[5]`` at SS and
``u_tile_6/pe_rd_offset[9]`` at FF, as in release 1.2.

Own checks: flat timing setup +13.08 ps at SS and hold +2.52 ps at FF
(inside a tile), insertion 574.7 and 384.9 ps; between the levels, flat,
+15.41 / +15.06 ps on the PE inputs, +89.13 / +46.63 ps from the top's
registers into the tiles and +77.39 / +72.77 ps out of them; the lag of
``u_tile_4`` 12.94 ps at SS and 20.72 ps at FF, of ``u_tile_3`` 10.02 and
19.13 ps; the IR sum 2.311% VDD and 2.639% VSS at 1.25 times peak; targets
(SLVT, utilization, channels 10.008 to 10.044 um, latencies 2, 4 and 8
cycles, spare cells counted apart) pass; 84 chains shift on the top and 9 on
the tile; the reset checks, the read-back of the views, equivalence with
release 1.1's RTL, the gate-level hierarchy runs, ``eco-bench`` and
``eco-bench-sync`` pass.

The top's VSS drop rose because its south row now reaches the grid through
the 32 V1 pairs of the moved stacks, where release 1.2 had an M2 rail with
V1 cuts along the whole edge. Its worst point moved from the spine to a hold
buffer of that row, and the row's worst VSS drop rose from 5.73 to 12.95 mV
(``scripts/edge_row_drop.py`` on release 1.2's release run and on release
1.3's recorded run). It stays under the 1.9% share.

DRC
---

The default draw passes at both levels in every run above. Seeds 1 to 3 of
both levels, run on the recorded layouts (the same final DEFs), pass, seed 2
of the top included (``drc_coverage.rst``, Release 1.3). Seeds 4 to 6 of the
top were not run.

CI
--

``.ci/run`` on a fresh clone of ``5b509ad`` (the release commit with the DRC
record and the README added) with an empty ``HOME`` and the locked files
beside it passed 29 of 29 steps in 14 minutes, beside the top's second
sign-off run. CI now builds only the hand-off set (the tile, release 1.2's
top and both edge stages) and starts sign-off's early checks as soon as each
placed layout exists, so its longest group is the top's bench, mutants and
coverage (15 minutes). Its final DEFs of both release 1.3 levels equal the
release checkout's. An earlier trial on ``d216114`` failed two steps (``make
equiv`` wanted release 1.0's top, and the early run of the top found no tile
views yet), fixed in ``525240f``; the next trial there passed 29 of 29 in 17
minutes.

What was not checked
--------------------

* Two of the tile's 14 and 17 of the top's 32 moved stacks lie in no drawn
  DRC window.
* The kit's cells' M1 rails and V0 contacts stay 9 nm past both levels'
  outlines where rows meet the die edge; the floorplan setting that keeps
  later layouts' rows off the edges was tried on the floorplan and grid steps
  only.
* The edge stage's stop on shapes past the east or west edge was read, not
  run on such a layout.
* The SRAM's timing and power views are placeholders; the gate-level
  hierarchy runs have no timing; no chip-level tool has read the views.
