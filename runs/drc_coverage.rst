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

The marker is real, not an edge of a window: in the respin's merged GDS the
M3 segment of signal net ``net62383`` (from ``load_slew62383`` to
``u_tile_2`` pin ``fill_data[59]``), which ends at (206.586, 236.921) um,
stands 3 nm across and 16 nm up from the corner of an M3 pad at (206.589,
236.937) um under a row of three V2 cuts, about 16 nm corner to corner
against the rule's 20 nm. The pad's net was not traced. The router reported
no violation, since its rules do not hold this corner spacing. The release
1.2 layout therefore carries at least one DRC violation that its sign-off
draw did not reach; a fix on the routed database (the two nets' wires
removed and routed again in an ECO stage) and a new sign-off, with further
draws, are still to come. How many more such corners lie in the 60% of the
die that no draw has checked is not known.
