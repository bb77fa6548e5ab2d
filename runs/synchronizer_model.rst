Synchronizer model
==================

The bench runs on RTL, where a two-flop synchronizer always takes a change at
the first clock edge. In silicon a change that arrives close to an edge can
resolve either way, so the synchronizer takes it at that edge or at the next.
``eco/models/sync_2ff_random.sv`` models that: where the input changed since
the last edge, the first stage takes the old or the new value at random, from
a generator seeded by ``+sync_seed`` and the instance's path. It replaces
every ``sync_2ff`` of the top (the control port's four crossings and both
reset synchronizers). ``eco/synchronizer_model.patch`` adapts a copy of the
ECO's bench to it:

* control reset pulses last at least ``+min_reset_edges`` ``ctrl_clk`` edges;
* the ratio cases report a placement that the model moved, and no longer
  judge it, and watch ``ctrl_ack`` from the pin's rise;
* the core reset's timing follows the synchronizer's output, and every core
  reset pulse spans two ``clk`` edges;
* the ``core_reset`` run sets no zero masks before each reset (E12 in
  Design review).

``make eco-bench-sync`` runs the 12 bench runs in seeds 1 to 4 with
four-edge control resets, the ``ctrl_reset`` run in the same seeds with
three-edge pulses, and ``ctrl_reset`` on the released RTL, and
``scripts/sync_bench.py`` gives the verdict. It took 32 s on this machine
beside three sign-off DRC runs.

Results
-------

=========================================  ======================  ====================
runs                                       outcome                 expected
=========================================  ======================  ====================
12 runs x seeds 1-4, four-edge resets      48 of 48 pass           pass
``ctrl_reset``, seeds 1-4, three-edge      4 of 4 fail             at least one fails
``ctrl_reset``, released RTL, seed 1       fails (4 cases)         fails
12 runs x seeds 5-16, four-edge resets     144 of 144 pass         pass (by hand)
``ctrl_reset``, seeds 5-28, four-edge      24 of 24 pass           pass (by hand)
=========================================  ======================  ====================

The last two rows were run by hand with the target's file list and plus
arguments, and are not part of the target. In seeds 1 to 4 the model took
8,021 changes an edge late, and every control port synchronizer and the
control reset synchronizer took some change late in every ``ctrl_reset`` run.
Of the 216 ratio cases in those runs, 23 had their placement moved by the
model; the close-reset cases are not placed.

With three-edge pulses the failures are of two kinds, for example::

    BENCH FAIL ctrl ratio 1, write in flight, after_stage2: ctrl_ack or ctrl_rdata not low from the reset to B's acknowledge
    BENCH FAIL ctrl ratio 1, write in flight, after_ack: B acknowledged at 233848.400 ns, before its request could be served ...

Both come from the port entering reset one edge after the pin rose (E9).
With the released RTL, B is acknowledged with the abandoned access's result
at ratio 0.5 and in two close-reset cases, as E0 predicts.

The first request after a control reset took up to 16.5, 25.5 and 34.5
``ctrl_clk`` cycles at ratios 7.25, 1 and 0.5 (11.5 to 12.5, 17.5 to 18.5 and
25.5 to 26.5 without the model), and up to 17.5 with ``clk`` stopped.

Findings
--------

The model found that three reset rules counted on the first edge: the
control reset pin needs four ``ctrl_clk`` edges, not three (E9); the
start-up rule needs four ``ctrl_clk`` cycles before ``rst_n`` is released
(E10, worked out by hand); and a core reset pulse must span two ``clk`` edges
(E11; the model missed 55 of 200 one-cycle pulses in ``make
eco-sync-pulse``). Interface
and Integration now give these rules. No design change was needed. The
``core_reset`` run's zero-mask draw after a reset (E12) is a bench weakness,
mended only in the model's copy.

Not covered
-----------

* The model shifts a change by whole edges. It does not produce an unknown
  or a glitch, and it was run on RTL only.
* The released bench keeps its one-edge and three-edge control reset pulses
  and one-cycle core reset pulses, which are shorter than Interface now asks
  and pass there because RTL synchronizers take every change at once.
* No run starts from random state at a ratio where E10 bites.
* The model's runs hardly reach E1. With the fault ``flush_no_drain``
  planted in the patched RTL, the ``ctrl_reset`` run with the model and
  four-edge pulses failed in 1 of 8 seeds (seed 3), and again in 1 of 8
  (seed 7) with each pulse ending at the placed edge instead of starting
  there (tried by hand, not kept). The close-reset cases were placed for
  one-edge pulses on RTL synchronizers, and E1 rests on the deterministic
  bench, where the fault always fails.
