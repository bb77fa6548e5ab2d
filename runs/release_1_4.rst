Release 1.4: power at the workload
==================================

Release 1.4 gates the fill word per group of six entries in each child buffet
(plan, Power recovery) and places and routes both levels again from that RTL,
with their rows one row off the north and south die edges. Its first layouts
(p2 in ``runs.rst``, recorded at ``e4d31f6``) missed the top's PE hold at FF
by 2.4 ps. The second (tile p3, top p4), built from the flow files of
``0cbd1e6``, puts the tile's PE input logic and hold buffers in SLVT and the
top's register branch on five chain buffers (plan, PE window of release 1.4;
design review, P1). This record gives the recorded runs of those layouts
(``--record``), in ``build/signoff/buffet_tile_lp`` and
``build/signoff/operand_buffet_lp``. ``make signoff`` on a clean checkout and
the ``--release`` runs, all passed, are recorded in
``signoff_release_1_4.rst``.

Power
-----

================  ==========  ==========  ======
level             1.3         1.4         goal
================  ==========  ==========  ======
tile              12.31 mW    9.600 mW    10.5
top               192.50 mW   172.22 mW   180.0
================  ==========  ==========  ======

Both are sign-off's ``power_mw`` on the workload run, window 349.14 to
1729.14 ns, ``power.macro_mw`` 3.0 mW, and pass as goals of the release 1.4
configurations. ``power_breakdown.rst`` gives the rows that moved: the
entries' flops -2.08 mW and the fill-bus buffers -0.82 mW a tile, against the
gates +0.27 mW. The first layouts gave 9.585 and 169.90 mW; the second adds
SLVT and hold buffers on the tile's PE inputs (+0.014 mW) and hold buffers on
the top's port paths (own cells +2.11 mW against the first layout). The bench counts 88.9 bit changes a child a cycle at the
entries' data pins in the workload run, against 381.3 without the gating
(``make lp-fill-gate``).

Verdicts
--------

::

    SIGNOFF PASS buffet_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS operand_buffet_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  slack        36 of 36 items passed, 1029 s

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``). The
first layouts' top had failed slack (hold/func/FF -2.4 ps, 8 endpoints); its
pending rows are gone.

Figures against release 1.3
---------------------------

==================================  ====================  ====================
figure                              1.3                   1.4
==================================  ====================  ====================
tile setup SS / hold FF (sign-off)  +13.1 / +2.3 ps       +16.5 / +3.3 ps
PE inputs setup SS / hold FF        +21.9 / +9.1 ps       +16.9 / +30.8 ps
PE inputs in ``shift``, hold FF     +9.1 ps               +30.8 ps
whole top setup / hold (sign-off)   +11.0 / +9.1 ps       +9.8 / +13.1 ps
flat timing setup SS / hold FF      +13.08 / +2.52 ps     +10.1 / +3.86 ps
between the levels, flat            +15.4 / +15.1 ps      +13.42 / +38.06 ps
lag of ``u_tile_4``, ``u_tile_3``   12.9, 10.0 ps SS      4.6, 4.9 ps SS
clock insertion SS (flat)           574.7 ps              562.9 ps
block skew SS (flat)                57.0 ps               43.7 ps
tile skew SS (flat)                 51.5 ps               37.4 ps
static IR tile VDD / VSS            0.267 / 0.262%        0.296 / 0.228%
static IR top VDD / VSS             1.582 / 1.850%        1.493 / 1.564%
IR sum at 1.25 x peak VDD / VSS     2.311 / 2.639%        2.236 / 2.240%
SLVT share tile / top own / all     0% / 2.8% / 0.5%      4.7% / 2.8% / 4.3%
tile placed utilization             62%                   64% (4,651 um2)
tile cells synthesized              17,664                18,427
tile hold buffers                   5,226                 3,034
throughput, latencies               1, 1, 32; 2, 4, 8     1, 1, 32; 2, 4, 8
shapes past the outline             kit rails waived      none, waiver off
==================================  ====================  ====================

The PE figures are sign-off's per-endpoint slack, read with ``make
lp-pe-report`` with the top's run as ``PE_PARASITICS`` and ``PE_REFERENCE``
(per tile: hold +30.8 to +39.9 ps, setup +16.9 to +25.4 ps; tiles 2 and 6 hold
the least hold and the most setup). Flat timing, clock branches, targets and
the IR sum come from ``make lp-flat-timing``, ``lp-clock-branches``,
``lp-check-targets`` and ``lp-ir-sum`` on these runs.

Figures that fell, and their causes:

* PE setup at SS (+21.9 to +16.9 ps): the window's middle is set by the
  top's chain in whole SLVT buffers (22 ps at SS, 12.5 ps at FF each); with
  one more buffer hold would be about +43 ps and setup about -5 ps. Both ends
  keep at least 8 ps.
* Whole-top setup (+11.0 to +9.8 ps) and flat setup (+13.08 to +10.1 ps):
  the fill port's clock gate enable from ``gbuf_valid``, counted from the
  register tree's mean, which five chain buffers bring earlier.
* Between the levels, setup (+15.4 to +13.42 ps): the same PE input paths as
  above, flat.
* Tile IR on VDD (+0.029%): a new placement and tree; the worst point is a
  clock leaf buffer at the south spine, under the 0.5% share.
* Tile SLVT share (0% to 4.7%): the PE inputs' logic and hold buffers, under
  the 35% limit.

The top's VSS drop fell to 1.564%, under release 1.2's 1.814%, as the south
row now reaches its rail like the other rows (design review, O3).

Checks run
----------

All passed on these layouts, run one at a time from the working tree at
``0cbd1e6`` with the layouts above: the outline check with the kit's waiver
off (``make outline-check-lp``, 0 pieces at both levels), its demo on release
1.3's tile, and the release 1.2 check, which still fails as it must;
``lp-floorplan-check`` (68 spare cells, 16 of them flops, none on a chain) and
its demo; scan shift through all 9 and 84 chains; the reset checks on the RTL
and the final netlists; March on all eight macros with all tiles as netlists
(``make lp-gates``); both equivalence proofs; ``lp-eco-bench`` and
``lp-eco-bench-sync``; the port traces and the fill-gate check and their
demos; ``lp-read-views``; ``lp-flat-timing``, ``lp-clock-branches``,
``lp-check-targets``, ``lp-ir-sum``; ``signoff lock`` (in both runs).

DRC
---

The recorded runs' default draws and seeds 1 to 3 pass at both levels (the
top's 245 of 1,225 windows a draw, the tile's 36 of 77); the union of the
windows covers 91.3% of the tile's die and 36.5% of the top's (``make
lp-drc-seeds``, ``make lp-drc-coverage``; ``drc_coverage.rst``, Release 1.4).

Not run
-------

A timed gate-level run for glitch power (design review, P2). Top seeds past 3.
