Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added the cases S1 to S4. Each row gives the failing case, its severity,
the fix and the test or run that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One child head both indexed reads and waited for the register files'
       credits. A row reading offset 0 with a shrink every cycle got word k
       twice and lost words k+1 to k+3, and holding reads until the head moved
       gave one read in four cycles.
     - high
     - The read head advances when a shrinking request is served. A release
       head follows once all four register files have returned the credit of
       that word, and sends ``free_credit``.
     - ``rows`` (back-to-back offset-0 shrinks, credits delayed 0 to 6
       cycles), ``workload`` (child read rate)
   * - R2
     - The mask was fetched ahead only when a pointer moved. In an empty
       parent the first line was sent with a stale mask and could retire
       before it was sent.
     - high
     - Both mask reads are pipelined two lines ahead, refetched every cycle
       and bypassed from the tail write. Retire only considers sent lines.
     - ``core_reset`` and ``march`` (fill into an empty parent after each
       reset and after a March, gaps of 1 to 3 cycles), the pipeline model
   * - R3
     - The child flow-control loop was 13 to 15 cycles, so a child of depth
       12 took 0.8 fills a cycle.
     - high
     - The send decision drives the SRAM address, one spine register, and the
       arriving credits are counted inside the send decision. The loop is 11
       cycles (plan, Cycle budgets).
     - ``workload`` at the chosen depth and the depth-12 extra bench
   * - R4
     - Counted from the shrinking request, the shrink took 11 cycles to free
       parent space, against 8.
     - high
     - Release on the edge after the credit is registered, one spine
       register, retire decided with the arriving pulses, ``gbuf_ready`` from
       the next cycle's occupancy: 8 cycles with none spare.
     - ``workload`` (figure ``shrink_to_free_cycles``)
   * - R5
     - With the drain alternating send and stall, the fill wrote only in idle
       cycles, the two-line buffer filled, and a line admitted by the
       registered ``gbuf_ready`` could be lost.
     - medium
     - The write buffer writes up to two lines a cycle to banks not being
       read, and ``gbuf_ready`` follows the next cycle's occupancy, conflicts
       included.
     - ``drain_stall``
   * - R6
     - The read multiplexer at the outer edge of a child column needed 1,536
       vertical wires where M3 and M5 give about 920 tracks.
     - high
     - Distributed read: each group of entries has its own AND-OR, and only
       partial words cross to the final OR.
     - tile placement run record (congestion map and overflow)
   * - R7
     - The tile had one scan chain for about 6,900 flip-flops.
     - high
     - 9 tile chains (about 1,015 flip-flops each at depth 30) and 84 top chains declared in the RTL.
     - scan shift simulation through every chain, floorplan check
   * - R8
     - A write enabling traffic during a March let fills and drains share the
       banks with the test.
     - high
     - A running March holds ``gbuf_ready`` and the drain off, and the
       enabling write is refused with an error bit.
     - ``march``
   * - R9
     - A core reset during a control access gave two outcomes, depending on
       the ``ctrl_clk`` phase.
     - medium
     - An access acknowledged before the reset completes; any other waits and
       completes after the reset. The core side drops its acknowledge only
       while the synchronized request is low.
     - ``ctrl_core_reset``
   * - R10
     - Tiles leave reset after the top, so a short reset pulse let stale
       ``free_credit`` pulses reach a top that had left reset.
     - high
     - The core reset is stretched to at least 8 cycles, longer than the
       3-cycle reset pipeline to the tiles plus the credit path.
     - ``core_reset`` (one-cycle and short pulses in mid-traffic)
   * - R11
     - A 1,024:1 mask read in one cycle took about 865 ps at SS.
     - high
     - The reads are pipelined two lines ahead and the store sits beside the
       drain.
     - placed timing at SS (placement run record)
   * - R12
     - The child read with a modular add, a decode and a 24:1 multiplexer in
       one cycle took about 850 ps at SS.
     - high
     - One-hot head, offset decoded in the request register, rotate in the
       serve cycle into a select register.
     - placed timing at SS (placement run record)
   * - R13
     - One source point a bump overstates the drop about twofold, and the
       drop along the tile's M6 between the top's M7 crossings was counted by
       neither level.
     - medium
     - Bumps as several points across each pad, M7 same-rail pitch 20 um in
       the spine and 10 um over the tiles, the tile's analysis fed at the M7
       crossing points that every tile has, and a script that adds both
       levels' drops.
     - the whole sign-off runs of both levels in ``make signoff`` on the
       layouts of ``dad34a6`` (tile 0.267% VDD, 0.262% VSS; top 1.672% VDD,
       1.829% VSS) and ``scripts/ir_sum.py`` on those two runs (2.424% and
       2.613% at 1.25 times peak, against 3%); run records
       ``runs/top_ir.rst`` and ``runs/ir_peak.rst``
   * - R14
     - Cell-area estimates put the tile near 16,000 cells against 32,000
       planned, and stock clock settings give about 690 ps of insertion.
     - low
     - The first synthesis sets ``CHILD_DEPTH`` and corrects the planned
       sizes. The clock trunk is designed.
     - first synthesis (plan, Sizes); the top's tree (insertion 569.6 ps at
       SS in flat timing on the layouts of ``dad34a6``, plan, Clocking)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 64-entry retire queue limited the lines sent and not retired to 64.
       With one-hot masks to tiles 0 to 7 in turn and every row reading
       offset 8 before shrinking, each child waited for its ninth line, which
       was line 65, and the block hung.
     - high
     - No limit below 1,024: the retire reads the mask store through a second
       prefetched port, and the pending-credit counters are 11 bits.
     - ``unicast_window``, the message model's limit variant
   * - S2
     - The initial register-file credits were undefined, and the two natural
       readings either hang or free entries early.
     - high
     - Each register file grants 4 credits at reset, the child's counters
       reset to 4, and ``pe_credit`` carries only returns.
     - ``modes`` and every run's outstanding-word check
   * - S3
     - A core reset a few cycles after the core acknowledged a read cleared
       the read data before the control side took it.
     - medium
     - The read-data hold register, the acknowledge and the request
       synchronizer are not cleared by the core reset.
     - ``ctrl_core_reset``
   * - S4
     - With a tile step of 86 um and same-rail M7 straps every 20 um, tile
       columns see the straps at different offsets, and one tile IR run
       covers only one of them.
     - medium
     - The tile step w + c is a whole multiple of 20 um, so every tile sees
       the same feed points.
     - floorplan check rule "tile step" (80 um, four pitches); the tile's
       supply sources script checks that every tile has the same feed points

Review of the control reset flush
---------------------------------

Release 1.0 kept the control port's reset rules only while ``clk`` ran at
least 1.5 times as fast as ``ctrl_clk``. The change for release 1.1 (a flush
with the ``clk`` side after every control reset) was reviewed apart from its
design: read against the requirements and Interface, Control reset, and
worked through cycle by cycle at the clock ratios 0.5, 1 and 7.25, with
``clk`` stopped, at each phase of the crossing, with a core reset during a
control reset, from random start states and in the scan modes. Cases were
also run on the port alone with a synchronizer model that takes a change
within 0.6 ns of an edge at that edge or the next, at random. E1 was found in
the first form of the change and fixed before layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E0
     - Release 1.0 at ``clk``/``ctrl_clk`` = 0.5 and 1. A control reset lands
       after the request synchronizer's first or second stage has taken the
       request. The core performs the abandoned access A after the next
       access B was accepted, the low gap of the request is never sampled,
       and B is acknowledged with A's result (B lost, its read returns A's
       data) or performed twice.
     - high
     - The flush: no request is taken after a control reset until the
       ``clk`` side has shown its request synchronizer low and its
       acknowledge down.
     - ``ctrl_reset`` and ``ctrl_ratio`` at 0.5 and 1 (8 cases fail on the
       released RTL, ``make eco-bench``); fault ``flush_skipped``
   * - E1
     - Two or three resets in quick succession at ratio 0.5 or below, in the
       first form of the flush. A second reset while ``flush_req`` is low but
       the last acknowledge is still seen raised ``flush_req`` for one edge.
       The ``clk`` side sampled that pulse after the next request R1 had been
       accepted and answered it, and a third reset was then cleared by that
       stale acknowledge while R1 was still crossing. R1 was performed with
       R2's fields, or R2 acknowledged without being performed.
     - high
     - ``flush_drain``: the reset first waits for the last acknowledge to be
       seen low and only then raises ``flush_req``, so every flush is one
       whole four-phase cycle and each acknowledge answers a flush raised
       after the request fell.
     - the close-reset cases of ``ctrl_ratio`` and ``ctrl_reset`` (resets 10
       to 14 and then 6 to 9 ``ctrl_clk`` cycles apart at ``clk`` 10 and
       17.3 ns, the spacings at which fixed edges reach the fault); fault
       ``flush_no_drain``; the port-alone runs with the random synchronizer
       model (3 of 6 seeds failed before the fix, none after); the close
       reset grid of ``make eco-bench-sync``, where the fault fails in every
       seed (E13, E14)
   * - E2
     - The reset acts two ``ctrl_clk`` edges after the pin falls, and
       ``ctrl_ack`` of the abandoned access can still rise in that window. A
       master that raises its next request as soon as it sees the pin high
       after a one-edge pulse can take that acknowledge as its own. This
       holds for release 1.0 too.
     - medium
     - Interface, Control reset: the pin must be low across at least three
       ``ctrl_clk`` rising edges, so the port is in reset before it rises.
     - the ratio cases raise B only once the port's reset has acted, also
       after one-edge pulses
   * - E3
     - Interface, Control reset still gave the 1.5 times limit and "two
       ``ctrl_clk`` edges after the reset", and said nothing of an
       abandoned access, of the stopped clock or of the flush's latency.
     - medium
     - The section was rewritten: the rules at any ratio, the outcome of the
       abandoned access, the stopped clock and the latency of the flush.
       The 1.5 times condition left Interface and Integration.
     - ``ctrl_ratio`` (the first request's latency is printed in every case and
       recorded in ``runs/control_flush.rst``)
   * - E4
     - The sign-off configuration listed neither new crossing, and the
       reason given for the hold registers no longer said what guards them.
       ``flush_ack`` combines two synchronizers from one domain, which the
       crossing check does not judge.
     - medium
     - ``flush_req`` and ``flush_ack`` are listed as two-flop synchronizers
       and the reason for the hold registers names the flush. The
       recombination is covered by simulation only.
     - sign-off ``crossings`` on the ECO top; the port-alone runs with the
       random synchronizer model
   * - E5
     - The scan chain figures changed: three flip-flops join a ``clk`` chain
       and four the ``ctrl_clk`` chain.
     - low
     - Operand buffet hierarchy, Scan chains gives the new lengths (1,058 and
       54).
     - ``make eco-scan-shift`` through all 84 chains of the ECO top
   * - E6
     - No start-up rule covered a random start. At power-up or after a scan
       load the port can be in an access with arbitrary fields and perform
       it in the first ``clk`` cycles, before any reset acts. Only the core
       reset undoes that write, and a core reset that ends before the control
       reset has acted lets such an access through. One of 40 random starts
       at 0.5 acknowledged a first request without performing it.
     - medium
     - Interface, Resets: both resets are asserted together while both clocks
       run, and ``rst_n`` is released no earlier than three ``ctrl_clk`` and
       three ``clk`` cycles after ``ctrl_rst_n`` fell.
     - every bench run starts from random flop values in sign-off's gate
       simulation and holds both resets from time zero
   * - E7
     - In the first form, ``flush_req`` rose at the edge at which the request
       fell, so ``flush_ack`` was safe only while the two synchronizers kept
       their order, which rests on the one-period delay bound between the
       clocks.
     - low
     - With ``flush_drain`` the request falls at least one edge before
       ``flush_req`` rises.
     - the port-alone runs with the random synchronizer model
   * - E8
     - The comments of the first form ran long, and the one on
       ``flush_ack`` held only where E1 did not occur.
     - low
     - Shortened, and the comment states the order that ``flush_drain``
       gives.
     - none

Synchronizer model on the whole bench
-------------------------------------

After release 1.1 the top's bench was run with every two-flop synchronizer
replaced by a model whose first stage takes a changed input at that edge or
the next, at random (``make eco-bench-sync``, ``runs/synchronizer_model.rst``).
It found that three of the reset rules above counted on the first stage
taking every change at the first edge. A later grid of close reset spacings
(E13, E14) found a weakness of the model copy's cases and a bound of the
model itself.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E9
     - A control reset pin low across three ``ctrl_clk`` edges (E2). When
       the synchronizer takes the fall one edge late, the port enters reset
       only at the fourth edge, after the pin has risen. ``ctrl_ack`` of the
       abandoned access, or an old ``ctrl_rdata``, is then still up for one
       cycle, and a master that raises its next request at once takes that
       acknowledge as its own (the request is lost, or reads the old data).
       This holds for release 1.0 too.
     - medium
     - Interface, Control reset and Integration, Resets: the pin must be
       low across at least four ``ctrl_clk`` rising edges. No design change.
     - ``make eco-bench-sync``: every run passes in four seeds with
       four-edge pulses, and the control reset run fails in every seed with
       three-edge pulses
   * - E10
     - The start-up rule released ``rst_n`` three ``ctrl_clk`` cycles after
       ``ctrl_rst_n`` fell (E6). With the control reset taken an edge late,
       an access with arbitrary fields can still be waiting on the ``clk``
       side when the core reset ends, once ``ctrl_clk`` is more than about
       eight times slower than ``clk``.
     - medium
     - Interface, Resets: ``rst_n`` is released no earlier than four
       ``ctrl_clk`` cycles and three ``clk`` cycles after ``ctrl_rst_n``
       fell.
     - worked out by hand from the synchronizer and stretch latencies; no
       bench case starts from random state at such a ratio
   * - E11
     - Interface said that the core reset lasts 8 cycles however short the
       pin pulse. A pulse of about one ``clk`` cycle can be missed whole when
       both of its edges fall close to a clock edge (the model missed 55 of
       200 one-cycle pulses in ``make eco-sync-pulse``).
     - low
     - Interface, Core reset and Integration, Resets: the pin must be low
       across at least two ``clk`` rising edges. No design change.
     - the synchronizer-model runs hold every core reset pulse across two
       edges; the deterministic bench keeps its one-cycle pulses
   * - E12
     - The bench's ``core_reset`` run can draw the first offer after a reset
       from the traffic settings before it, with a zero mask at 5% a line.
       The line is taken, sets ``ERROR.zero_mask``, and the run's check of the
       first access after the reset fails. Seen at one of 16 seeds of the
       model; the deterministic bench does not reach it with its fixed seed.
     - low
     - In the synchronizer-model runs the run sets no zero masks before
       each reset. The released bench is unchanged and keeps the weakness.
     - ``core_reset`` in 16 seeds of the model (``runs/synchronizer_model.rst``)
   * - E13
     - With four-edge control reset pulses, the model copy's close reset
       cases raised the next request 1.5 cycles after each reset edge, while
       the pin was still low, and handed ``ctrl_ack`` over to the next
       access two cycles after the edge. An acknowledge of the abandoned
       access that rose while the port was not yet in reset (the
       synchronizer took the fall late) was then counted as the next
       access's. Seen in a grid of spacings, not in the seven placements.
     - low
     - In the model copy, the request, the hand-over and the earliest
       acknowledge of each close case move with the pulse's length. The
       deterministic bench, with one-edge pulses, is unchanged.
     - the close reset grid of ``make eco-bench-sync``
   * - E14
     - With the model unbounded (any change since the last edge may be
       taken late), the close reset grid fails 1 to 3 of 5,120 cases a seed
       at ``clk`` 25 and 17.3 ns, on the patched RTL. Traced by hand in
       two cases: the request of an access that a reset cut short after
       two or three ``ctrl_clk`` cycles had fallen 3.5 and 18.75 ns before a
       ``clk`` edge, the model took the fall late after taking the rise
       late, and the request reached the ``clk`` side after the flush had
       been acknowledged. The core performed it with the fields in the hold
       registers, and its acknowledge answered the next access, early or
       with the cut access's read data. The
       flush relies on the request's fall reaching the ``clk`` side's first
       stage before the flush request does; ``flush_drain`` puts at least
       one ``ctrl_clk`` cycle (5 ns) between them, and the constraints bound
       each crossing path to one ``clk`` period (0.69 ns).
     - low
     - No design change. The model takes a window (``+sync_window_ns``):
       only a change that came that close before an edge may be taken late.
       The grid runs at 1.5 ns, which covers the crossing bound and the
       clock insertion difference.
     - the close reset grid of ``make eco-bench-sync`` (window 1.5 ns, four
       seeds; by hand also 3.0 and 4.9 ns); the crossing paths' maximum
       delay is timed in the flow and in sign-off. The unbounded grid is
       run and its failing cases listed.
