DRC coverage
============

Sign-off's ``drc`` check runs the kit's deck on a sample of windows of the
die, a new draw for each ``--seed``. On the release layouts (the clean
checkout of ``dad34a6``, tile run t17 and top run r22) ``make drc-seeds`` ran
the check with seeds 1, 2 and 3 at each level, each in its own folder, after
the default draw of ``make signoff``; ``scripts/drc_seeds.py`` read the logs.

===================  =======  =======  ===================  =================================
level                draw     result   windows checked      markers not judged (stock rules)
===================  =======  =======  ===================  =================================
``buffet_tile``      default  PASS     36 of 77 (47%)       26,573 in 11 rules
``buffet_tile``      seed 1   PASS     36 of 77 (47%)       27,159 in 12 rules
``buffet_tile``      seed 2   PASS     36 of 77 (47%)       26,774 in 12 rules
``buffet_tile``      seed 3   PASS     36 of 77 (47%)       27,453 in 12 rules
``operand_buffet``   default  PASS     252 of 1,260 (20%)   187,136 in 13 rules
``operand_buffet``   seed 1   PASS     252 of 1,260 (20%)   190,887 in 13 rules
``operand_buffet``   seed 2   PASS     252 of 1,260 (20%)   188,312 in 13 rules
``operand_buffet``   seed 3   PASS     252 of 1,260 (20%)   188,083 in 13 rules
ECO top              seed 1   PASS     252 of 1,260 (20%)   190,884 in 13 rules
ECO top              seed 2   PASS     252 of 1,260 (20%)   188,316 in 13 rules
ECO top              seed 3   PASS     252 of 1,260 (20%)   188,087 in 13 rules
respin top           default  PASS     252 of 1,260 (20%)   192,307 in 15 rules
respin top           seed 1   PASS     252 of 1,260 (20%)   199,022 in 15 rules
respin top           seed 2   FAIL     252 of 1,260 (20%)   192,414 in 15 rules
respin top           seed 3   PASS     252 of 1,260 (20%)   194,816 in 15 rules
===================  =======  =======  ===================  =================================

The ECO top (configuration ``operand_buffet_eco``) rows come from ``make
eco-drc-seeds``: the same three seeds, each at four cores, on the ECO top
rebuilt by ``make handoff eco-handoff`` in a checkout of ``d58c4d9``, whose
layout scripts are those of release 1.1. Its default draw passed in the
release runs (``runs/signoff_release_1_1.rst``). The three runs took about
3,650 s each, side by side and beside other runs. The summary line::

    drc-seeds: PASS, 3 runs read

Each draw checks the share in the table. The runs do not name the windows
they drew, so the share of the die covered by the four draws together was
not measured: it lies between one draw's share and four times it (at most
the whole die). On the ECO top each seed's count of unjudged markers differs
from the released top's by 3 or 4, which suggests that a seed draws the
same windows on both tops (the dies are the same); as the runs do not name
their windows, this was not confirmed.

The deck's markers in rules that stock blocks break too (sign-off's list)
are counted and not judged; the check passed in every draw.

The summary line of ``make drc-seeds``::

    drc-seeds: PASS, 6 runs read

Each top draw took about 6,400 s at two cores beside other runs.

Respin top
----------

The respin top (configuration ``operand_buffet_respin``, release 1.2's
layout) rows come from ``make respin-drc-seeds RESPIN_DRC_JOBS=2`` in the
clean checkout of release 1.2, after its release runs (the same final DEF as
released, ``64822e7``); the default row is the draw of its release run. The
three runs took about 6,800 s each, side by side, and ended::

    drc-seeds: FAIL, 3 runs read

Seed 2 finds one marker in a judged rule::

    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (206.59, 236.93) in operand_buffet; stock blocks have none

The marker is real, not an edge of a window. In the respin's merged GDS the
top's M3 segment of signal net ``net62383`` (from ``load_slew62383`` to
``u_tile_2`` pin ``fill_data[59]``) ends at (206.586, 236.921) um, 3 nm
across and 16 nm below the corner of an M3 pad at (206.589, 236.937) um that
carries V2 and V3 cuts. The pad belongs to the tile's GDS: the tile's layout
has M3, M2 and M4 shapes that reach up to 17 nm below its outline (and some
beyond its north edge), and the tile's abstract clips its obstructions to
the outline, so the top's router could not see the pad and reported no
violation.

A probe of the merged GDS (``scripts/tile_edge_probe.py``, run with
KLayout's Python module on layers 20, 30 and 40; a listing, not a check)
lists the top's M2, M3 and M4 pieces within 20 nm of the tiles' shapes
beyond their outlines, without touching them. None touches them, and it
finds one piece on M3 and none on M2 or M4 in each of three tops:

==================  ==========================================  ===========================
top                 the top's M3 piece (um)                     tile pad beyond the outline
==================  ==========================================  ===========================
respin (1.2)        (206.568, 236.821) to (206.586, 236.921)    (206.589, 236.937), u_tile_2
ECO top (1.1)       (68.184, 232.609) to (68.202, 236.921)      (68.205, 236.937), u_tile_0
release 1.0 top     (68.184, 232.609) to (68.202, 236.921)      (68.205, 236.937), u_tile_0
==================  ==========================================  ===========================

The release 1.0 and ECO tops were those that CI rebuilt from ``64822e7``.
Their corner has the same geometry as the respin's, but no sign-off draw has
reached it, so the deck has not judged it. Every release so far therefore
carries one such corner. Release 1.3 fixes it at the cause (below).

Release 1.3
-----------

Release 1.3's edge stage moves the supply shapes at both levels' die edges
inside the outline (plan, Shapes inside the outline), which clears the
corner above. The rows come from the recorded sign-off runs of its layouts
(x2 in ``runs.rst``), whose final DEFs are those of the clean release
checkout, and from ``make edge-drc-seeds EDGE_DRC_JOBS=2`` on the same
layouts (seeds 1 to 3 at both levels, the tile's three first, then the
top's three side by side; the top's took 7,381 to 7,538 s each, beside other
runs)::

    drc-seeds: PASS, 6 runs read

===========================  =======  =======  ===================  =================================
level                        draw     result   windows checked      markers not judged (stock rules)
===========================  =======  =======  ===================  =================================
``buffet_tile_edge``         default  PASS     36 of 77 (47%)       26,573 in 11 rules
``buffet_tile_edge``         seed 1   PASS     36 of 77 (47%)       27,159 in 12 rules
``buffet_tile_edge``         seed 2   PASS     36 of 77 (47%)       26,774 in 12 rules
``buffet_tile_edge``         seed 3   PASS     36 of 77 (47%)       27,453 in 12 rules
``operand_buffet_edge``      default  PASS     252 of 1,260 (20%)   192,297 in 15 rules
``operand_buffet_edge``      seed 1   PASS     252 of 1,260 (20%)   199,011 in 15 rules
``operand_buffet_edge``      seed 2   PASS     252 of 1,260 (20%)   192,405 in 15 rules
``operand_buffet_edge``      seed 3   PASS     252 of 1,260 (20%)   194,802 in 15 rules
===========================  =======  =======  ===================  =================================

Seed 2 of the top, the draw that found the corner in release 1.2, passes.
Each tile draw counts exactly the unjudged markers of the same seed on
release 1.0's tile, and each top draw counts 9 to 14 fewer than on release
1.2's top.

``scripts/drc_stack_windows.py`` (a listing, not a check) reads which of the
edge via stacks the windows of these draws hold, and the markers within
1 um of them. The first version of the stage (x1), whose V1 pairs stood in
36 nm M2 pads, had 20 V1.M2.AUX.2 markers at the 10 tile stacks that its
default draw held, as the review read them (design review, O1). On x2:

=========================  =========================  =================================
level                      stacks in a drawn window   markers within 1 um of them
=========================  =========================  =================================
tile, 14 stacks            12 (south x = 1.146 and    the same rules and counts as at
                           68.646 um never drawn)     release 1.2's stacks, draw by draw
top, 32 south stacks       15                         the same as release 1.2's, draw by
                                                      draw
=========================  =========================  =================================

No V1.M2.AUX.2 marker lies near a stack, and every marker near one is in a
rule that stock blocks break too (V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2,
V6.M7.AUX.2, M4.S.5 and, at the tile, GATE.S.1, LIG.S.4-5 and M1.S.2).
Two tile stacks and 17 top stacks lie in no drawn window, so the deck has
not judged them. Seeds 4 to 6 of the top were not run: each top draw takes
about two hours at two cores, beyond the time left after the release runs.
Seeds 4 to 6 of the tile were started and stopped unfinished to leave
memory to the release runs, after the make signoff run of the top had been
stopped by the machine running out of memory (``signoff_release_1_3.rst``).
The union of the draws was not measured as an area.

``scripts/tile_edge_probe.py`` on release 1.3's merged top GDS finds no tile
shape beyond the tiles' outlines and no top piece within 20 nm of one, on M2,
M3 and M4.

Release 1.4
-----------

The second layouts of release 1.4 (tile p3, top p4 in ``runs.rst``): the
recorded sign-off runs' default draws and ``make lp-drc-seeds`` (seeds 1 to 3
at both levels, two cores a run), and ``make lp-drc-coverage`` for the share
of each die that the union of the drawn windows covers. The union is a
measurement, not a check: a window is taken as the median extent of its clip's
layers (``scripts/drc_coverage.py``).

============  ========================  ==========================  ===========
level         draw                      verdict                     union
============  ========================  ==========================  ===========
tile          default, seeds 1, 2, 3    PASS each, 36 of 77         56.7%, 77.1%,
                                        windows                     85.0%, 91.3%
top           default, seeds 1, 2, 3    PASS each, 245 of 1,225     19.8%, 27.4%,
                                        windows                     32.3%, 36.5%
============  ========================  ==========================  ===========

The tile's draws cover the same windows as on the first layouts (the windows
follow the seed and the die), and its union is again 91.3%; the top's union
is 36.5% (37.0% on the first layouts). Each top draw took about two hours
beside other runs. Seeds 4 and more were not run: they would have run beside
the release runs, which were given the machine alone.

Release 1.5
-----------

Release 1.5's top (p5 in ``runs.rst``; its tile is release 1.4's p3, whose
draws above stand): the recorded sign-off run's default draw and seeds 1 to
3, each ``signoff run signoff/operand_buffet_lp.toml --only drc --seed N -j
2`` in a folder of its own, run side by side beside the ``--release`` runs,
and ``scripts/drc_coverage.py`` on the four folders (``make lp-drc-seeds``
would also have drawn the unchanged tile again).

============  ========================  ==========================  ===========
level         draw                      verdict                     union
============  ========================  ==========================  ===========
top           default, seeds 1, 2, 3    PASS each, 245 of 1,225     19.8%, 27.2%,
                                        windows                     32.1%, 36.7%
============  ========================  ==========================  ===========

Each seed took about 4,740 s of its drc check. ``scripts/drc_seeds.py`` read
the three runs: drc PASS in each, with 193,921 to 195,123 markers in 14 rules
that the check does not judge.

Seeds 4 to 9 were drawn later on the same final GDS as the default draw and
seeds 1 to 3 (release 1.5's layout), by ``make lp-drc-seeds LP_DRC_SEEDS=
LP_DRC_TOP_SEEDS="4 5 6" LP_DRC_JOBS=4`` at commit ``393d913`` and then with
``"7 8 9"`` at ``af06d64``, three runs side by side at -j 4 with nothing else
running, and ``scripts/drc_coverage.py`` on the default draw and seeds 1 to 9:

============  ========================  ==========================  ===========
level         draw                      verdict                     union
============  ========================  ==========================  ===========
top           seeds 4, 5, 6             PASS each, 245 of 1,225     40.1%, 43.9%,
                                        windows                     46.6%
top           seeds 7, 8, 9             PASS each, 245 of 1,225     48.7%, 51.6%,
                                        windows                     54.6%
============  ========================  ==========================  ===========

Each took 2,753 to 2,828 s of its drc check; ``scripts/drc_seeds.py`` read
drc PASS in each, with 190,341 to 197,359 markers in the 14 rules that the
check does not judge. The union of the ten draws covers 54.6% of the die
(66,819.7 of 122,488.8 um2); lines in
``reports/release_1_5_drc_seeds_4_9.txt``. Seeds past 9 were not run.
