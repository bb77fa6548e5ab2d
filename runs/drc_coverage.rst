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
=================  =======  =======  ===================  =================================

Each draw checks the share in the table. The runs do not name the windows
they drew, so the share of the die covered by the four draws together was
not measured: it lies between one draw's share and four times it (at most
the whole die).

The deck's markers in rules that stock blocks break too (sign-off's list)
are counted and not judged; the check passed in every draw.

The summary line of ``make drc-seeds``::

    drc-seeds: PASS, 6 runs read

Each top draw took about 6,400 s at two cores beside other runs.
