Release 1.4: power at the workload
==================================

Release 1.4 gates the fill word per group of six entries in each child buffet
(plan, Power recovery) and places and routes both levels again from that RTL,
with their rows one row off the north and south die edges. It is not signed
off: the top's PE inputs miss hold at FF by 2.4 ps. This record gives the
recorded runs of the layouts p2 (``runs.rst``), made at ``e4d31f6`` and
before from the same flow files, in ``build/signoff/buffet_tile_lp`` and
``build/signoff/operand_buffet_lp``. ``make signoff`` on a clean checkout and
the ``--release`` runs have not been run.

Power
-----

================  ==========  ==========  ======
level             1.3         1.4         goal
================  ==========  ==========  ======
tile              12.31 mW    9.585 mW    10.5
top               192.50 mW   169.90 mW   180.0
================  ==========  ==========  ======

Both are sign-off's ``power_mw`` on the workload run, window 349.14 to
1729.14 ns, ``power.macro_mw`` 3.0 mW, and pass as goals of the release 1.4
configurations. ``power_breakdown.rst`` gives the rows that moved: the
entries' flops -2.08 mW and the fill-bus buffers -0.82 mW a tile, against the
gates +0.27 mW. The bench counts 88.9 bit changes a child a cycle at the
entries' data pins in the workload run, against 381.3 without the gating
(``make lp-fill-gate``).

Verdicts
--------

::

    SIGNOFF PASS buffet_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL operand_buffet_lp (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record
    FAIL  slack        34 of 36 items passed, 1161 s
            fail hold/func/FF: -0.002436 ns (at least 0), pe_rd_offset[131] to u_tile_6/pe_rd_offset[11]; 8 of 27956 endpoints miss

The top's miss is now a pending row, so that the command reads it as open.
Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Figures against release 1.3
---------------------------

==================================  ====================  ====================
figure                              1.3                   1.4
==================================  ====================  ====================
tile setup SS / hold FF (sign-off)  +13.1 / +2.3 ps       +0.5 / +2.9 ps
PE inputs setup SS / hold FF        +21.9 / +9.1 ps       +19.2 / -2.4 ps
whole top setup / hold, not PE      +11.0 / +9.1 ps       +13.4 / +10.4 ps
flat timing setup SS / hold FF      +13.08 / +2.52 ps     +1.75 / +3.86 ps
lag of the tiles' flops, SS         10.0 to 12.9 ps       18.9 to 24.4 ps
clock insertion SS (flat)           574.7 ps              573.2 ps
block skew SS (flat)                57.0 ps               65.5 ps
tile skew SS (flat)                 51.5 ps               37.4 ps
static IR tile VDD / VSS            0.267 / 0.262%        0.296 / 0.228%
static IR top VDD / VSS             1.582 / 1.850%        1.492 / 1.553%
IR sum at 1.25 x peak VDD / VSS     2.311 / 2.639%        2.235 / 2.226%
tile placed utilization             62%                   64% (4,651 um2)
tile cells synthesized              17,664                18,427
tile hold buffers                   5,226                 2,881
throughput, latencies               1, 1, 32; 2, 4, 8     1, 1, 32; 2, 4, 8
shapes past the outline             kit rails waived      none, waiver off
==================================  ====================  ====================

The PE figures are sign-off's per-endpoint slack; ``make lp-pe-report`` with
the top's run as ``PE_PARASITICS`` and ``PE_REFERENCE`` gives the same -2.4 ps
of hold at FF. Flat timing, clock branches, targets and the IR sum come from
``make lp-flat-timing``, ``lp-clock-branches``, ``lp-check-targets`` and
``lp-ir-sum`` on these runs.

Figures that fell, and their causes:

* PE hold at FF, and flat setup: the new tile's PE decode keeps 0.5 ps of
  setup (release 1.3: 13.1 ps). Its hold buffers at the PE pins and before the
  request flops, which the repair put there for the short paths, stand on the
  long paths too; the branch padding moved only the hold still missing after
  the ECO stage's repair. The PE window narrowed from 31 to 21 to 22 ps a
  tile, and the tiles' flops now lag the top's reference register by 19 to
  24 ps at SS, as the top's register branch keeps release 1.3's chain.
* Tile IR on VDD (+0.029%): a new placement and a new tree; the worst point
  is a clock leaf buffer at the south spine. It stays under the 0.5% share.
* Block skew (65.5 ps, limit 120): a new top tree on the new tile views.

The top's VSS drop fell to 1.553%, under release 1.2's 1.814%, as the south
row now reaches its rail like the other rows (design review, O3).

Checks run
----------

All passed on these layouts: the outline check with the kit's waiver off
(``make outline-check-lp``, 0 pieces at both levels) and its demo on release
1.3's tile; ``lp-floorplan-check`` (68 spare cells, 16 of them flops, none on a
chain); scan shift through all 9 and 84 chains; the reset checks on the RTL
and the final netlists; March on all eight macros with all tiles as
netlists (``make lp-gates``); both equivalence proofs; ``lp-eco-bench`` and
``lp-eco-bench-sync``; the port traces and the fill-gate check and their
demos; ``signoff lock``.

DRC
---

The top's default draw and seeds 1 to 3 pass (245 of 1,225 windows each); the
union of their windows covers 37.0% of the die (``scripts/drc_coverage.py``).
The tile's default draw and seeds 1 to 3 pass (36 of 77 windows each), whose
union covers 91.3% of the tile's die.

Not run
-------

``make signoff`` on a clean checkout, the ``--release`` runs, and top seeds
past 3. A timed gate-level run for glitch power (design review, P2).
