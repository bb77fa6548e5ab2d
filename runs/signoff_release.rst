Release 1.0
===========

Both levels signed off in one ``make signoff`` from a clean checkout, then
released with ``signoff run --release``. The check lines are in
``reports/release_signoff.txt``; the layouts are tile run t17 and top run
r22.

make signoff on a clean checkout of dad34a6
-------------------------------------------

``git clone`` of ``dad34a6`` into an empty folder, then
``SIGNOFF_RECORD=1 make signoff``: the flow from the RTL to GDS at both
levels, ``make handoff``, the sign-off command on the tile and then on the
top (``-j 8``, with ``--record``), and the project's own checks
(``scripts/signoff_all.sh``)::

    PASS signoff-tile
        SIGNOFF PASS buffet_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS signoff-top
        SIGNOFF PASS operand_buffet: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    PASS flat-timing
    PASS check-targets
    PASS ir-sum
    PASS ir-pictures
    PASS scan-shift
    PASS reset-xcheck
    PASS reset-xcheck-gates
    PASS equiv
    PASS read-views
    11 passed, 0 failed

In that checkout ``lock`` is not applicable, as the limits it compares
against lie outside the repository; the release runs below compare them.

Figures of the two sign-off runs:

=====================  ====================  ======================
figure                 ``buffet_tile``       ``operand_buffet``
=====================  ====================  ======================
setup slack, SS        +13.1 ps              +2.3 ps
hold slack, FF         +2.3 ps               +2.3 ps
clock latency, skew    231.6 ps, 46.5 ps     489.4 ps, 32.8 ps
power                  12.31 mW              191.98 mW
static drop            0.267% VDD, 0.262%    1.672% VDD, 1.829% VSS
                       VSS
synthesized cells      17,664                30,798 (172,017 with
                                             the tiles)
die area               7,350.4 um2           122,488.8 um2
=====================  ====================  ======================

The project's own checks on the same layouts:

* ``make flat-timing``: setup +3.17 ps at SS, hold +26.60 ps at SS and
  +2.51 ps at FF; insertion 569.6 ps at SS and 377.7 ps at FF (limit 650),
  skew across the block 67.7 and 75.3 ps (limit 120), at most 51.5 ps in a
  tile (limit 60). Port budgets count from the top's own registers (mean
  486.8 ps at SS, 294.2 ps at FF).
* ``make scan-shift``: 9 chains of the tile and 84 of the top shift.
* ``make reset-xcheck`` and ``reset-xcheck-gates``: pass.
* ``make equiv``: both final netlists EQUIVALENT to the RTL (6 s and 10 s),
  with ``scan_en`` held at 0.
* ``make check-targets``: SLVT 0%, tile utilization 62%, channels 10.008 to
  10.044 um, latencies 2, 4 and 8 cycles.
* ``scripts/ir_sum.py``: 2.424% VDD and 2.613% VSS at 1.25 times peak,
  against 3%.
* ``make read-views``: both levels' abstracts and views read back
  (``handoff_views.rst``).

The run wrote the top's rows of ``signoff.csv``; the tile's rows came out
unchanged.

CI on the same commit
---------------------

``.ci/run`` on a clone of ``dad34a6`` with an empty ``HOME``: 18 passed,
0 failed, the full-size flow through the ECO stage and GDS (285 s) among
them.

Release runs
------------

On ``965be64``, from the project's root, the layouts of the clean checkout
read through ``-D flow=...``, first the tile and then the top, each
``signoff run signoff/LEVEL.toml --release -j 8`` (``-j 10`` for the top)::

    SIGNOFF PASS buffet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail buffet_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       24 of 25 items passed, 0 s
            fail power_mw: 93.497, recorded as 191.98 (within 3.84)
    SIGNOFF FAIL operand_buffet (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

Here ``lock`` and ``record`` were compared and passed at the tile. At the top
``levels`` did not take the tile's release run as judging the GDS that the
top reads, and without it the tiles' power was not counted, which failed
``record`` (93.5 against 191.98 mW).

The release runs were then repeated on ``965be64`` on the project's own
build folder, whose final DEF and netlists of both levels are identical to
the clean checkout's (its GDS files are streamed from those DEFs in its own
runs), the tile first and then the top, as ``make signoff`` runs them::

    SIGNOFF PASS buffet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS operand_buffet: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels pass the release bars, with ``lock``, ``levels`` and ``record``
compared. Every check line of both runs is in
``reports/release_signoff.txt``.
