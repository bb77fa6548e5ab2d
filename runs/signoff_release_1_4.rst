Release 1.4
===========

Release 1.4 gates the fill word per group of six entries in each child buffet
and places and routes both levels again from that RTL, with their rows off
the north and south die edges, the tile's PE inputs given their hold delay in
SLVT and the top's register branch on five chain buffers (plan, Power
recovery; plan, PE window of release 1.4). The release commit is
``3227617``. Its layouts are the tile p3 and the top p4 of ``runs.rst``;
commits after it change documents and records only. The figures and their
causes are in ``release_1_4.rst``; the check lines of ``make signoff`` are in
``reports/release_1_4_signoff.txt`` and those of the ``--release`` runs in
``reports/release_1_4_release.txt``.

make signoff on a clean checkout of 3227617
-------------------------------------------

``git clone`` of ``3227617`` beside the locked limits, an empty build folder,
then ``make signoff`` without ``SIGNOFF_RECORD``, with nothing else running
on the machine: the tile and the top from the RTL to GDS, ``make
lp-handoff``, the sign-off command on both levels and the own checks, in one
run of 83 minutes. Every step passed::

    PASS signoff-tile
        SIGNOFF PASS buffet_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS signoff-top
        SIGNOFF PASS operand_buffet_lp: 31 passed; not applicable: frozen, antenna, rebuilt
    (23 own checks PASS: the outline check with the kit's waiver off, its demo
    on release 1.3's tile and the check that must fail on release 1.2; the
    floorplan check and its demo; the reset checks on the RTL and on the final
    netlist; eco-bench and eco-bench-sync; the port traces and the fill-gate
    check and their demos; scan shift of the tile and of the top; read-back of
    the views; both equivalence proofs; the gate-level hierarchy runs; flat
    timing; clock branches; targets; the IR sum)
    25 passed, 0 failed

Both sign-off runs pass ``record`` (25 of 25 figures within their bounds of
the recorded rows in ``signoff.csv``) and ``lock``. The top's ``levels``
check reads the tile's run of the same checkout, and its ``faults`` check
passes its three listed faults. The final DEFs of the clean checkout equal
those of the recorded runs byte for byte.

The release runs
----------------

After ``make signoff`` had ended, ``signoff run --release`` on both
configurations in the same checkout, each with its own ``--out``
(``build/signoff/release_buffet_tile_lp``,
``build/signoff/release_operand_buffet_lp``), side by side:

::

    SIGNOFF PASS buffet_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_buffet_lp: 31 passed; not applicable: frozen, antenna, rebuilt

Both pass ``lock`` and ``record`` (25 of 25), and their figures equal those
of ``make signoff``'s runs (power 9.5995 and 172.22 mW, setup +16.5 and
+9.8 ps, hold +3.3 and +13.1 ps). The tile's run took 31 minutes and the
top's 61, side by side.

DRC draws
---------

Seeds 1 to 3 of both levels ran on the same layouts in the working tree
before the release commit (``drc_coverage.rst``, Release 1.4): all pass, and
the union of the windows covers 91.3% of the tile's die and 36.5% of the
top's. Seeds past 3 were not run.
