Release 1.1
===========

Release 1.1 is release 1.0 with the control reset flush made as a functional
ECO on the routed top (``control_flush.rst``). Everything below ran in one
clean checkout with the locked limits beside it: ``make signoff`` on the
candidate ``a0989f1``, then, after its record rows were committed as
``9115006``, ``signoff run --release`` on the tile, the release 1.0 top and
the ECO top. The check lines are in ``reports/release_1_1_signoff.txt``; the
layouts are tile run t17, top run r22 and ECO run e1.

make signoff on a clean checkout of a0989f1
-------------------------------------------

``git clone`` of ``a0989f1`` into an empty folder beside the locked limits,
an empty build folder, then ``SIGNOFF_RECORD=1 make signoff``: the flow from
the RTL to GDS at both levels and the ECO, ``make handoff`` and ``make
eco-handoff``, the sign-off command on the tile and then on both tops side
by side (``--record``), and the project's own checks on both tops
(``scripts/signoff_all.sh``). It took 103 minutes on 15 cores::

    PASS signoff-tile
        SIGNOFF PASS buffet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS signoff-top
        SIGNOFF PASS operand_buffet: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS signoff-eco
        SIGNOFF PASS operand_buffet_eco: 31 passed; not applicable: antenna, rebuilt, record
    PASS record-rows
    PASS flat-timing
    PASS check-targets
    PASS ir-sum
    PASS ir-pictures
    PASS scan-shift
    PASS reset-xcheck
    PASS reset-xcheck-gates
    PASS equiv
    PASS read-views
    PASS eco-bench
    PASS eco-flat-timing
    PASS eco-check-targets
    PASS eco-ir-sum
    PASS eco-scan-shift
    PASS eco-reset-xcheck
    PASS eco-reset-xcheck-gates
    PASS eco-equiv
    PASS eco-read-views
    22 passed, 0 failed

``lock`` passed in all three runs, since this checkout has the locked limits
beside it. ``record`` is not applicable in a run that writes the record. The
rebuilt DEFs of the three layouts are identical to those of the project's
own build.

Figures of the three sign-off runs:

=====================  ==================  ==================  ==================
figure                 ``buffet_tile``     ``operand_buffet``  ECO top
=====================  ==================  ==================  ==================
setup slack, SS        +13.1 ps            +2.271 ps           +2.272 ps
hold slack, FF         +2.3 ps             +2.326 ps           +2.435 ps
clock latency, skew    231.6 ps, 46.5 ps   489.4 ps, 32.8 ps   489.4 ps, 32.8 ps
power                  12.31 mW            191.98 mW           191.99 mW
static drop            0.267% VDD,         1.672% VDD,         1.672% VDD,
                       0.262% VSS          1.829% VSS          1.829% VSS
synthesized cells      17,664              30,798              30,970
die area               7,350.4 um2         122,488.8 um2       122,488.8 um2
frozen figures                                                 45 cells added, 8
                                                               resized, 0 moved or
                                                               removed, 114 nets
=====================  ==================  ==================  ==================

The ECO top's own checks: flat timing setup +2.92 ps at SS and hold +2.51 ps
at FF, insertion 569.6 and 377.7 ps, block skew 67.7 and 75.3 ps; the IR sum
2.424% VDD and 2.613% VSS at 1.25 times peak; SLVT 0%, channels 10.008 to
10.044 um, latencies 2, 4 and 8 cycles; 84 chains shift; both reset checks,
the read-back of the views and equivalence with the patched RTL pass.
``make eco-bench`` passes every run on the patched RTL, and the released RTL
fails the ratio sets 0.5, 1 and close and passes 7.25 and stopped, as
expected.

Release runs on 9115006
-----------------------

In the same checkout, brought to ``9115006`` (the candidate's layout inputs
with all three configurations' rows in ``runs/signoff.csv``), each
configuration ran ``signoff run --release`` into its own output folder, so
that the tile's run that both tops' ``levels`` check reads stayed in place.
A first start of the three runs was stopped within seconds, because the
checkout had not yet moved to ``9115006`` (the committed record file stood
in its way); the runs below started afresh.

::

    SIGNOFF PASS buffet_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_buffet: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS operand_buffet_eco: 32 passed; not applicable: antenna, rebuilt

``lock``, ``record`` (25 of 25 figures within 2% of ``runs/signoff.csv``)
and ``goals`` pass in all three; ``levels`` passes at both tops, on the
tile's run of this checkout; the ECO top passes ``frozen`` (7 of 7) and
``faults`` (3 of 3: the stuck SRAM bit, ``flush_skipped`` and
``flush_no_drain``). The runs took 24 minutes (tile, ``-j 4``), 71 and 78 minutes
(the two tops, ``-j 5``, beside a CI run for part of the time).
``signoff/pending`` is empty at ``9115006``.

What was not checked
--------------------

* The frozen table of these runs keeps ports, pins, pin order, outline,
  placement and the clock tree. It does not keep the netlist or logic (the
  function changes), the base layers (new cells) or any wiring layer; the
  supply straps on M8 and M9, which the change does not touch, were not
  listed either. After this release the table also keeps the layers V7 to
  M9, which carry only the supply grid; the full run of that configuration
  passes (see below).
* The DRC of the ECO top is sign-off's sample of windows; in these runs the
  further draws of ``make drc-seeds`` were run on release 1.0's layouts
  only. Three further draws on the ECO top, after this release, passed
  (``make eco-drc-seeds``, ``runs/drc_coverage.rst``).

Frozen layers, after the release
--------------------------------

The ECO configuration's ``[frozen]`` table lists ``layers = ["V7", "M8",
"V8", "M9"]``; M1 to M7 and their vias stay out, since the new cells and the
rewired nets are routed there. One full run of the configuration (``signoff
run signoff/operand_buffet_eco.toml -j 8``, beside no other run, 49 minutes)
on the ECO top rebuilt by ``make handoff eco-handoff`` in a checkout of
``d58c4d9`` with that table, after a tile run of the same checkout
(``SIGNOFF PASS buffet_tile: 28 passed``)::

    PASS  frozen       11 of 11 items passed, 292 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 229 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS operand_buffet_eco: 32 passed; not applicable: antenna, rebuilt

All verdict lines are in ``runs/reports/eco_frozen_layers_signoff.txt``. A
first full run of the same configuration stopped ``power`` and ``ir`` with
an error, as it started before any tile run had written the report that
both read (``make signoff`` runs the tile first); it was stopped and run
again.

CI
--

``.ci/run`` on a fresh clone of ``0b9a4f2`` (the release commit with
``patch`` added to the packages that CI installs) with an empty ``HOME``: 23 passed, 0 failed, in 18 minutes beside the release runs. The
new steps: ``eco-sources``, ``eco-bench`` (37 s), ``design-bench-eco``
(147 s), ``eco-flow`` (114 s) and ``eco-equiv`` (13 s).

The landing CI run of ``548734e`` failed: the host's disk was full of this
machine's earlier run folders, and two steps stopped on ``No space left on
device`` (``eco-flow`` writing its SPEF, and ``mutants-top``); the four
steps after them in their groups did not run, and the other 17 passed.
With those folders deleted (101 GB free), ``.ci/run`` on a fresh clone of
``548734e`` with an empty ``HOME`` gave 23 passed, 0 failed, in 15 minutes;
the run's build folder took 5.6 GB.

With the synchronizer model's step (``eco-bench-sync``) and its close reset
grid added, ``.ci/run`` on a fresh clone of ``74543f9`` with an empty
``HOME``, beside no other run: 24 passed, 0 failed, in 931 s; the slowest
step was ``mutants-top`` (517 s), ``eco-bench-sync`` took 47 s, and the
build folder took 5.6 GB.
After a rename in the model's patch, the same on a fresh clone of
``3825084``: 24 passed, 0 failed, in 929 s (``eco-bench-sync`` 41 s).
