Synchronizer model
==================

The bench runs on RTL, where a two-flop synchronizer always takes a change at
the first clock edge. In silicon a change that arrives close to an edge can
resolve either way, so the synchronizer takes it at that edge or at the next.
``eco/models/sync_2ff_random.sv`` models that: where the input changed since
the last edge, the first stage takes the old or the new value at random, from
a generator seeded by ``+sync_seed`` and the instance's path. It replaces
every ``sync_2ff`` of the top (the control port's four crossings and both
reset synchronizers). With ``+sync_window_ns=W`` only a change that came at
most W ns before the edge may be taken late; without it any change since the
last edge may be. ``eco/synchronizer_model.patch`` adapts a copy of the
ECO's bench to it:

* control reset pulses last at least ``+min_reset_edges`` ``ctrl_clk`` edges;
* the ratio cases report a placement that the model moved, and no longer
  judge it, and watch ``ctrl_ack`` from the pin's rise;
* the core reset's timing follows the synchronizer's output, and every core
  reset pulse spans two ``clk`` edges;
* the ``core_reset`` run sets no zero masks before each reset (E12 in
  Design review);
* the close reset cases raise the next request, hand ``ctrl_ack``
  over and reckon the earliest acknowledge after the pulse's end (E13);
* ``+close_grid`` runs the close reset cases on a grid in place of the seven
  placements: ``clk`` at 10, 17.3, 25 and 40 ns, each at four phases a
  quarter period apart, three resets 5 to 24 and then 5 to 20 ``ctrl_clk``
  cycles apart (every spacing), 5,120 cases with a CONFIG read last.

``make eco-bench-sync`` runs the 12 bench runs in seeds 1 to 4 with
four-edge control resets and the model unbounded, the ``ctrl_reset`` run in
the same seeds with three-edge pulses, ``ctrl_reset`` on the released RTL,
and in each seed the close reset grid three times: with the model bounded to
1.5 ns on the patched RTL, the same with the fault ``flush_no_drain``
planted, and with the model unbounded on the patched RTL.
``scripts/sync_bench.py`` gives the verdict: the bounded grid must pass with
every control port synchronizer taking some change late, the fault must fail
a close case in every seed, and the unbounded grid's failing cases are
printed as listed misses. It took 89 s on this machine beside a sign-off run
and three sign-off DRC runs.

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
grid, bounded 1.5 ns, seeds 1-4            5,120 of 5,120 pass     pass
grid, bounded, ``flush_no_drain``, 1-4     fails in 4 of 4         fails in every seed
grid, unbounded, seeds 1-4                 1, 2, 3, 1 cases fail   listed, not judged
grid, bounded 1.5 ns, seeds 5-12           5,120 of 5,120 pass     pass (by hand)
grid, bounded, ``flush_no_drain``, 5-12    fails in 8 of 8         fails (by hand)
grid, bounded 3.0 and 4.9 ns, seeds 1-4    5,120 of 5,120 pass     pass (by hand)
grid, RTL synchronizers, four-edge         5,120 of 5,120 pass     pass (by hand)
grid, RTL synchronizers, ``flush_no_drain`` fails (12 cases)       fails (by hand)
=========================================  ======================  ====================

The rows marked by hand were run with the target's file lists and plus
arguments (the last two with the RTL ``sync_2ff`` in place of the model),
and are not part of the target. The grid rows come from ``make
eco-bench-sync`` on the content of commit ``377c70e``. In seeds 1 to 4 the model took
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

Close reset grid
----------------

The seven close reset placements were worked out for one-edge pulses on RTL
synchronizers. With four-edge pulses they no longer reach E1: with the
fault ``flush_no_drain`` planted, the seven alone (``+ratio=close``) passed
in 8 of 8 seeds, both unbounded before the mend of E13 and bounded after it
(by hand), and the whole ``ctrl_reset`` run failed in 1 of 8. The grid
holds every spacing in its ranges, and catches the fault in every seed run
(12 of 12) and with RTL synchronizers.

The grid first showed two things (Design review, E13 and E14). The model
copy's close cases raised the next request while the four-edge pulse was
still low and took an acknowledge of the cut access as the next access's;
the cases now move with the pulse. With the model unbounded, the patched
RTL still fails 1 to 3 of 5,120 cases a seed at ``clk`` 25 and 17.3 ns. Two
of them were traced by hand, for example::

    BENCH FAIL ctrl close, clk 17.3 ns rising 14.71 ns after the first reset edge, resets 5 and 15 ctrl_clk cycles apart, CONFIG read last: access 3 acknowledged at 4158008.400 ns, before its request could be served and the acknowledge return (4158028.400 ns); access 3 read 00000000, expected 0000041e

The third reset cut the middle access's request short after three
``ctrl_clk`` cycles. The model took the request's rise late at the ``clk``
edge 1.2 ns after it, and its fall late at the edge 3.5 ns after it, so the
``clk`` side saw the request one edge after it had fallen, once the flush
had been acknowledged. In the other traced case the fall had come 18.75 ns
before the edge. A synchronizer can take a change late only when it comes
within its resolution time of the edge, and the constraints bound each
crossing path to one ``clk`` period (0.69 ns), so the grid is judged with the
model bounded to 1.5 ns. It also passes at 3.0 and 4.9 ns, just under the
``ctrl_clk`` cycle that ``flush_drain`` puts between the request's fall and
the flush request's rise. The other unbounded failures were not traced.

Not covered
-----------

* The model shifts a change by whole edges. It does not produce an unknown
  or a glitch, and it was run on RTL only.
* The released bench keeps its one-edge and three-edge control reset pulses
  and one-cycle core reset pulses, which are shorter than Interface now asks
  and pass there because RTL synchronizers take every change at once.
* No run starts from random state at a ratio where E10 bites.
* The 12 runs and their seven close placements hardly reach E1 with
  four-edge pulses: with the fault ``flush_no_drain`` planted, the
  ``ctrl_reset`` run with the model failed in 1 of 8 seeds. The close reset
  grid reaches it in every seed; it runs at a ``ctrl_clk`` of 5 ns only and
  ends each case with a CONFIG read, not a March start.
* With the model unbounded the grid fails 1 to 3 cases a seed (E14); two
  were traced to late takes that a bounded crossing cannot make, the rest
  were not.
