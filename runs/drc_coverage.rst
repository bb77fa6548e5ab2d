DRC coverage
============

Sign-off's ``drc`` check runs the kit's deck on a sample of windows of the
die, a new draw for each ``--seed``. On the release layouts (the clean
checkout of ``dad34a6``, tile run t17 and top run r22) ``make drc-seeds`` ran
the check with seeds 1, 2 and 3 at each level, each in its own folder, after
the default draw of ``make signoff``; ``scripts/drc_seeds.py`` read the logs.

=================  =======  =======  ===================  =================================
level              draw     result   windows checked      markers not judged (stock rules)
=================  =======  =======  ===================  =================================
``buffet_tile``    default  PASS     36 of 77 (47%)       26,573 in 11 rules
``buffet_tile``    seed 1   PASS     36 of 77 (47%)       27,159 in 12 rules
``buffet_tile``    seed 2   PASS     36 of 77 (47%)       26,774 in 12 rules
``buffet_tile``    seed 3   PASS     36 of 77 (47%)       27,453 in 12 rules
``operand_buffet`` default  PASS     252 of 1,260 (20%)   187,136 in 13 rules
``operand_buffet`` seed 1  PASS     252 of 1,260 (20%)   190,887 in 13 rules
``operand_buffet`` seed 2  PASS     252 of 1,260 (20%)   188,312 in 13 rules
``operand_buffet`` seed 3  PASS     252 of 1,260 (20%)   188,083 in 13 rules
ECO top            seed 1   PASS     252 of 1,260 (20%)   190,884 in 13 rules
ECO top            seed 2   PASS     252 of 1,260 (20%)   188,316 in 13 rules
ECO top            seed 3   PASS     252 of 1,260 (20%)   188,087 in 13 rules
=================  =======  =======  ===================  =================================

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
