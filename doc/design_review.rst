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
     - ``workload`` at the chosen depth, and the depth-12 extra bench: every
       run of the bench on the delivered RTL (patched, with the fill gating)
       at depth 12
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
     - ``ctrl_core_reset``; ``make lp-read-reset``, whose reads with the
       reset pin falling in the two ``ctrl_clk`` cycles before ``ctrl_ack``
       must return the value read, and its demo on a fault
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

Respin clock plan
-----------------

The respin's clocking (plan, Clocking) was read against the flat clock branch
reports, the flow's PE report and sign-off's slack check of the respin's
layouts, and worked through at SS and FF on n5, the layout the plan describes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - PE window of u_tile_4 and u_tile_3 on n5 as sign-off reads it. Setup
       at SS is +20.4 ps (u_tile_4) and +18.6 ps (u_tile_3), and hold at FF
       +10.6 and +10.8 ps in both modes. Over all eight tiles the ends
       are +12.2 ps of setup (u_tile_6 from ``pe_rd_offset[125]``) and
       +9.7 ps of hold (u_tile_7 from ``pe_rd_offset[141]``), so the +8 ps
       rule holds with 4.2 ps to spare at SS and 1.7 ps at FF.
     - low
     - None needed on n5. The hold end has the least room, and C9, C11 and
       C14 bear on it.
     - ``build/signoff/respin_a5_slack`` (PE slack rows of
       ``timing/*/*/sta.tsv``, ``timing/func/FF/hold.rpt``)
   * - C2
     - The plan argues from flat lags, but sign-off puts the window
       elsewhere. Against flat timing of n5, sign-off reads PE setup at SS
       5.2 to 7.0 ps higher and hold at FF 6.4 to 7.8 ps lower on every tile
       (u_tile_4 +14.2 and +17.9 ps flat, +20.4 and +10.6 ps in sign-off), as
       if the tiles came about 6 to 7 ps later against the reference at both
       corners. The argument on the difference between the corners survives
       within about 2 ps, the absolute lags do not. Read flat, the tight end is
       setup at SS (u_tile_6 +6.9 ps and u_tile_2 +7.2 ps, under the rule),
       while in sign-off it is hold at FF.
     - medium
     - The plan gives the window per tile as sign-off reads it at SS and FF,
       and uses the flat lags only to explain it. A later layout's target is
       set in sign-off's terms.
     - ``pe`` lines of ``build/clockplan/n5/clock_branches_SS.rpt`` and
       ``_FF.rpt`` against ``build/signoff/respin_a5_slack``
   * - C3
     - The plan credits the wider window to the SLVT register branch. For
       u_tile_4 the lag difference between FF and SS fell by 6.8 ps (16.5 to
       9.7 ps), while the flat window, setup at SS plus hold at FF, grew by
       16.4 ps (6.1 + 9.6 to 14.2 + 17.9 ps). For u_tile_3 the figures are
       7.9 and 18.0 ps. The tile's netlist and SPEF are the same in both, so
       about 10 ps came from the top's PE input paths. Release 1.1 drove 170
       of the 352 PE inputs through RVT ``BUFx4`` port buffers and 27 through
       a second buffer, and n5 has a single buffer on each, 13 of them RVT
       ``BUFx4``.
     - low
     - The plan names the PE port buffers as part of the window. Left to
       repair, their masters move it by several ps (C14).
     - ``build/clockplan/before`` and ``n5`` clock branch reports. Port
       buffers counted in ``build/eco/levels/operand_buffet/final.v`` and
       ``build/signoff/respin_a5_slack/layout/final.v``
   * - C4
     - SLVT scaling. The chain's SLVT buffers slow down 1.56 to 1.68 times
       from FF to SS (``clk_delay_1`` to ``clk_delay_5``) and the LVT trunk,
       H-tree and root buffers 1.68 to 1.85 times, as the plan says, although
       ``clk_delay_0``, driven by the trunk's slow edge, slows down 1.85
       times. The
       register tree still passes an RVT ``ICGx1`` ahead of at least 8,704 of
       the 11,616 top flops (1,030 gates), which goes from 14.5 ps at FF to
       29.6 ps at SS. That one stage gives about 11 ps of the branch's growth
       from FF to SS, more than the lag difference left at u_tile_4 (9.7 ps).
     - medium
     - A what-if with ``ICGx1_ASAP7_75t_SL`` for the register tree's gates,
       which the kit has, and the chain measured again on that layout.
     - not covered (no what-if swapped the gates). Ratios from the paths in
       ``build/clockplan/n4`` and ``n5``, gates counted in
       ``build/signoff/respin_a5_slack/layout/final.v``
   * - C5
     - The cell and wire table compares two different registers in each
       layout. On n5 the SS reference (``u_mask_store.g_line[286]``) sits
       behind an RVT clock gate, and the FF reference
       (``u_retire.pending[12][6]``) behind two more SLVT buffers and no gate.
       Release 1.1 is alike (``g_line[856]`` at SS,
       ``u_retire.pending[13][0]`` at FF). Taken on the mean of the top's
       flops, the branch from the centre node slows down 1.64 times on the
       respin and 1.75 times on release 1.1, against the table's 1.66 and
       1.75.
     - low
     - None needed for the conclusion. The table is better given on the
       flops' mean, which is what the reference follows.
     - ``build/clockplan/before`` and ``n5`` clock branch reports (top
       flops' mean, arrival at ``clk_trunk_3/Y``)
   * - C6
     - Chain given outright. The register tree under the root repeats within
       1.7 ps over n2 to n5 (root to the flops' mean 218.4 to 220.0 ps at
       SS, 131.8 to 133.2 ps at FF), so a fixed chain is sound on the
       register side. The tiles' branch is not fixed. From the centre node to
       u_tile_4's flops it took 381.2 ps at SS on n3 and 374.8 ps on n4,
       whose chains have the same cells, and no flow step fails on such a
       move of the lag.
     - medium
     - The chain stays in the settings. Each layout of the respin is taken
       only on sign-off's slack check, with the PE window per tile in its
       record.
     - clock branch reports in ``build/clockplan/n2`` to ``n5``
   * - C7
     - Centre shift. On n2 the west tiles' clock pins came 6.2 ps (SS) and
       4.6 ps (FF) after the east ones, by the mean of four pins a side (the
       plan gives 6.5 and 4.9 ps). On n5 the halves agree within 0.5 ps at SS
       and 1.1 ps at FF in the flat lags. Inside the east half, column 2
       (u_tile_2, u_tile_6) lags column 3 (u_tile_3, u_tile_7) by 4.2 to
       4.8 ps at SS and 3.4 to 3.9 ps at FF. On n2 both column nodes took the
       clock within 0.3 ps of each other, and the wire from ``clk_column_2``
       to its tiles' pins took 21.4 ps against 18.8 ps from
       ``clk_column_3``.
     - medium
     - Column 2 is balanced against column 3 in the same way as the centre
       node, by moving the east half node toward column 2, and checked in the
       flat H-tree report. Tiles 2 and 6 are the first to lose hold once
       their port buffers match the others (C14).
     - ``build/clockplan/n2/htree_SS.rpt`` and ``htree_FF.rpt``, lags in
       ``build/clockplan/n5/clock_branches_SS.rpt`` and ``_FF.rpt``. The
       moved node is not covered.
   * - C8
     - Insertion and skew on n5 (flat, late arrivals). The latest tile flop
       is at 573.2 ps at SS in u_tile_4 and at about 576 ps in u_tile_2 and
       u_tile_6, which lag 3 ps more, so the 650 ps limit holds with about
       74 ps. Skew within a tile is 51.5 ps at SS and 47.0 ps at FF (limit
       60 ps), across the block about 57.5 and 59.4 ps (limit 120 ps), and
       the top's flops spread over 28.8 and 22.9 ps. The slowest clock pin
       edge at TT is 54.7 ps at ``u_tile_6/clk``, under the kit's 60 ps in
       sign-off's timing notes.
     - low
     - None needed. The plan's 573 ps reads about 576 ps once tiles 2 and 6
       are counted.
     - ``build/clockplan/n5/clock_branches_SS.rpt`` and ``_FF.rpt`` (tile
       min, max and lag), register rows of
       ``build/signoff/respin_a5_slack/timing/func/TT/sta.tsv``. Sign-off's
       clocks item was not run on n5, and the SRAM clock pins are not in the
       flat figures.
   * - C9
     - Reference pick. Sign-off's pick lies within 0.002 ps of the flops'
       mean arrival, with 76 registers within 0.1 ps at SS and 130 at FF, so
       any change renames it (n5 takes ``g_line[138].line_mask[2]`` at SS and
       ``g_line[662].line_mask[7]`` at FF, both gated, the same in shift).
       The pick is made on the midpoint of early and late arrival, but the
       window follows its late arrival at SS and its early arrival at FF. In
       the flat runs the pick's late arrival lay -1.50 to +1.25 ps from the
       flops' late mean at SS and -1.09 to +0.79 ps at FF. Swapping the
       chain's last buffer alone (n4 to a4_w1 or a4_v3) moved the SS pick to
       ``u_line_store.g_entry[1].line_data[107]`` and its offset from +0.52 to
       -1.14 ps. Gated and ungated picks fell on both sides, so the gate does
       not decide it. A swing of 1.9 ps at FF takes the 1.7 ps left at hold
       (C1).
     - medium
     - The rule stays. The respin's hold at FF is closed at +10 ps in
       sign-off (the 8 ps rule and the 1.9 ps swing), and each run records
       the picked pins with their early and late arrivals, so that a rename
       shows.
     - clock branch reports in ``build/clockplan/n4``, ``a4_w1``, ``a4_v3``
       and ``n5``, sink and reference rows of
       ``build/signoff/respin_a5_slack/timing/*/*/sta.tsv``. The picks' early
       and late arrivals in sign-off are not covered.
   * - C10
     - Shift. Every hold at FF in shift equals the one in func, since both
       modes take the same reference at each corner (PE inputs +9.7 ps,
       ``scan_in[38]`` into u_tile_4 +30.6 ps, scan hops +13.0 ps, control
       port +21.9 ps). Setup in shift keeps at least 6,086 ps
       (``u_tile_3/scan_out[6]`` to ``scan_out[33]`` at SS), and no kind of
       path is worse in shift. Both modes time the tiles by their func
       Liberty views, the only ones the respin's sign-off settings name.
     - low
     - None needed for the clock plan. The tile's shift views belong in the
       respin's shift mode.
     - ``build/signoff/respin_a5_slack/timing/shift`` against
       ``timing/func`` (slack rows, ``hold.rpt``). The tile's shift views
       are not covered.
   * - C11
     - PE hold padding. The flow repairs PE input hold only below +3 ps (the
       scan hop margin of the first pass in ``repair_hold``,
       ``flow/setup.tcl``), the 17 ps pass skips them, and sign-off reads
       their hold at FF 6.4 to 7.8 ps under flat timing (C2). A layout at +3
       to about +16 ps in the flow therefore passes unpadded and misses
       +8 ps in sign-off, as n4 did (-1.2 ps at u_tile_7) and the layout
       after n5 did (+6.7 ps at u_tile_6, C14). A pad would not help, since
       one ``BUFx2`` costs 30.1 ps of setup at SS and the SS end has 4.2 to
       13 ps to spare.
     - medium
     - The plan states that hold at FF rests on the chain alone and that PE
       inputs take no pads. In place of padding, the flow's PE report fails a
       layout whose PE hold at FF is under +16 ps (the 8 ps rule and the
       7.8 ps gap).
     - PE slack rows of ``build/signoff/respin_a4_slack``,
       ``respin_a5_slack`` and ``respin_a6_slack``, pad ``hold72619`` in
       ``build/clockplan/n2/pe_path_u_tile_5_SS.rpt``
   * - C12
     - Options weighed. One more ``BUFx16f`` level costs 37.8 to 40.2 ps at
       SS and 20.8 to 22.6 ps at FF, as on the n5 H-tree nodes, but it slows
       down 1.8 times against the register branch's 1.64, which is not the
       same spread. The estimate for H-tree taps (tiles 5 to 10 ps ahead
       with no chain) has no stored run behind it.
     - low
     - None needed for the choice made. The plan gives the source of the
       taps' estimate or leaves the number out.
     - paths of ``clk_half_west`` and ``clk_column_0`` in
       ``build/clockplan/n5``. The taps' estimate is not covered.
   * - C13
     - n5 misses the respin's 8 ps setup rule on the top's own inputs.
       Sign-off reads +1.1 ps at SS from ``gbuf_mask[5]`` to
       ``u_fill_port.alloc_mask[5]`` and +4.6 to +5.7 ps on four more gbuf
       inputs, where n4 had +18.6 ps. The capturing flop sits 13.8 ps after
       the flops' mean, so the clock balance is not the cause, but the gbuf
       budgets count from the same reference as the PE inputs (C9). The
       layout after n5, repaired with 13 ps of setup margin, still reads
       +5.2 ps (``gbuf_mask[4]``), 7.9 ps under the flow's +13.1 ps.
     - high
     - The top's own setup margin in the flow covers sign-off's reading of
       the gbuf inputs, 16 ps (the 8 ps rule and the 7.9 ps gap), and the
       layout is taken only on sign-off's slack check.
     - ``build/signoff/respin_a5_slack.log`` and ``respin_a6_slack.log``
       (figures), ``timing/func/SS/setup.rpt`` of both,
       ``build/flow/operand_buffet_respin/eco.log``. A 16 ps margin is not
       covered.
   * - C14
     - The layout after n5, whose only intended change was the top's own
       setup margin, moved the PE window. Its netlist drives
       ``pe_rd_offset[45]`` and ``pe_rd_offset[125]`` through LVT
       ``BUFx6f`` where n5 has RVT ``BUFx4``, and sign-off reads PE hold at
       FF +6.8 ps on u_tile_2 and +6.7 ps on u_tile_6 (n5: +11.4 and
       +11.6 ps), under the rule. Its clock is n5's, with the same
       references and the same sink arrivals.
     - high
     - The PE port buffers are held out of repair after placement, so that
       the window stays where the clock plan sets it, and the layout is
       taken only once sign-off reads +8 ps or more of PE hold at FF.
     - PE slack rows of ``build/signoff/respin_a6_slack`` against
       ``respin_a5_slack``, port buffers in the ``layout/final.v`` of both

Not checked: the ``ctrl_clk`` tree, the SRAMs' clock buffers, the tile's
own tree and its 45 ps padding, the PE outputs, the TT window, the leaf buffer
counts (101 against 175), the tree-stage estimate's 10 to 13 ps error on four
layouts, or sign-off's clocks and electrical items on n5. The flow's PE report
figures for n5 were read before the layout built after n5 replaced them, and
agree with flat timing of n5 within 0.4 ps. The swaps of the what-if runs are
known only from their folder names and the cells in their reports.

After this reading, run n7 took the fixes of C13 and C14: the repair keeps
17 ps of setup on the top's own paths, and a sixth ``BUFx4`` in the chain
moved the register branch later. Sign-off's slack check on n7 reads +11.0 ps
of setup and +9.1 ps of hold over the whole top, and +21.9 and +9.1 ps on the
PE inputs (``runs/respin.rst``). C4 (SLVT clock gates), C7 (column 2) and the
flow-side rejection of C11 are not taken; the hold end keeps 1.1 ps over the
target.

Shapes inside the outline
-------------------------

The plan for release 1.3 (plan, Shapes inside the outline), the edge stage,
its sign-off configurations, the outline check and the later-layout setting
were read against the requirements and against both releases' layouts. The
reading ran the tile's first sign-off of the edge stage, a listing of which
of its DRC windows held the new stacks, and counts from the top's DEF. The
kit's deck on a strip along the top's south edge did not finish, so V1 and
higher were not checked that way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Each new V1 cut sat in an M2 pad 36 nm tall, and the kit wants a V1
       cut exactly as wide as its M2 line (V1.M2.AUX.2). The tile's first
       sign-off draw listed 20 such markers, two at each of the 10 stacks
       that its windows held, e.g. (14.619, 0.018) to (14.637, 0.036) um.
       Sign-off counts the rule with the markers that stock blocks make
       too and does not judge it, so the run passed.
     - medium
     - The M2 pad is dropped. The V1 pair's M2 is VIA23's own, 100 x 18 nm,
       well over the minimum area.
     - The tile's recorded sign-off run of x2 and seeds 1 to 3 (``make
       edge-drc-seeds``): no V1.M2.AUX.2 marker near a stack
       (``scripts/drc_stack_windows.py``). In the default draw the markers
       within 1 um of the stacks equal release 1.2's in number and rule, and
       each seed's count of unjudged markers equals release 1.0's
   * - O2
     - The new shapes had partial DRC cover. The tile's default draw ran on
       36 of its 77 windows, which held 10 of the 14 stacks (not south
       x = 1.146, 52.446 and 68.646 um, nor north x = 68.838 um). No draw of
       the top had run.
     - medium
     - Further draws on both levels, with a listing of the stacks that the
       windows of all draws hold.
     - Tile: 12 of the 14 stacks lie in a window of the default draw or
       seeds 1 to 3; the corner windows at south x = 1.146 and 68.646 um
       were not drawn. Top: 15 of its 32 south stacks lie in a window of
       the default draw or seeds 1 to 3 (run record DRC coverage, Release
       1.3). Every draw passes, and the markers near the stacks equal
       release 1.2's, draw by draw. The stacks in no drawn window stay
       unjudged
   * - O3
     - The top's south row (349 port buffers among fillers and taps) now
       reaches VSS along its M1 rail into 32 V1 pairs, 5.4 to 21.6 um apart,
       where release 1.2 had an M2 rail with 9,721 V1 cuts. The top's drop
       had not been measured on the new grid.
     - medium
     - The top's static drop is measured by sign-off on release 1.3 and
       compared with release 1.2's, worst point and value.
     - The top's recorded sign-off run of x2: VSS drop 1.850% (release
       1.2: 1.814%) against the 1.9% share, now at a hold buffer of the south
       row. The south rail's worst went from 5.73 to 12.95 mV
       (``scripts/edge_row_drop.py``), and the sum at 1.25 x peak from 2.595%
       to 2.639% VSS (``make edge-ir-sum``). Not mended: more V1 pairs need
       a path of their own to the grid, through M2 or M3 among the signal
       wires. Listed open
   * - O4
     - ``settings(edge_row_inset)`` did not remove the cause at the tile.
       The pdn step blocked the rows by the die's edges and the floorplan
       counted the fence bands from them, so with the setting the first and
       last real rows would take cells under the M3 pins, where the grid
       drops its stacks. No run backed the plan's claim.
     - medium
     - The blocked rows and the fence bands count from the first and last
       rows. Both levels' floorplan and pdn steps were run with the setting
       at 1.
     - Trials in scratch folders: rows from 0.27 um, the tile's first and
       last rows blocked, no supply shape or supply pin past either die
   * - O5
     - The goals bound ``nets_rerouted`` at 6 and 4, counted as two supply
       nets and the tile's two signal nets with two to spare. Sign-off reads
       2 at the tile, so the supply nets are not counted, and the bounds let
       four unplanned nets through at each level. ``cells_resized`` had no
       goal.
     - low
     - ``cells_resized`` at 0 at both levels. The ``nets_rerouted`` bounds
       are kept (below).
     - The recorded runs read ``nets_rerouted`` 2 at both levels, and the top
       touched no signal net, so sign-off counts the supply nets and the
       finding's count was wrong. The bounds stay at 6 and 4, and
       ``cells_resized`` is bound at 0. Goals pass in both runs
   * - O6
     - Nothing an integrator reads covered release 1.3: the integration notes
       still showed release 1.2 and its 17 nm pads, there was no release 1.3
       record, and neither named the changed supply pins or the 9 nm of the
       kit's rails that stay past the outline.
     - medium
     - The integration notes and the release 1.3 record name the supply pin
       changes and the kit's pieces past the outline, with the clearance a
       neighbour must keep.
     - Integration (Outline and pins, Views) and run record Release 1.3
   * - O7
     - The outline check waived any kit-cell piece on any layer at any depth,
       removed own shapes under waived pieces without a word, read datatypes
       0 and 251 only, and left V0 out at the tile.
     - low
     - The waiver holds for M1 and V0 and at most 9 nm. Own shapes under the
       kit's rails are listed and counted apart, every datatype is read, and
       the tile is checked on V0.
     - ``make outline-check`` and ``outline-check-release-1-2``, and a small
       GDS with a kit cell 30 nm out and an M3 shape on datatype 7 past the
       outline, on which the check failed (run once, not kept)
   * - O8
     - The edge stage took the row height as a constant, and moved an M1
       rail found past the east or west edge along y without an error. Both
       levels' stages list north and south shapes only, so neither layout
       is touched.
     - low
     - The row height comes from the rows, and any wire past the east or
       west edge, stripes apart, stops the stage.
     - Read only. No database with a rail past the east or west edge was
       built.

Power recovery
--------------

The plan for release 1.4 (plan, Power recovery) and the fill gating in
``rtl/child_buffet.sv`` were read against the requirements, with the
release 1.4 sign-off reports as they stood during the recorded runs. The
reading found no way for a port to change cycle for cycle: every entry whose
clock gate opens has its group's gates open, for any ``tail`` and
``fill_valid``. Scan shift, the clock gates' test enable, the resets, BIST and
X after reset are unaffected.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The new tile's PE decode keeps 0.5 ps of setup at SS (release 1.3:
       13.1 ps), under hold buffers at its pins and before its flops, so the
       top's PE window is 21 to 22 ps wide per tile. The top's recorded run
       fails hold at FF by 2.4 ps from ``pe_rd_offset[131]`` to
       ``u_tile_6/pe_rd_offset[11]`` (8 endpoints, tiles 2 and 6), with PE
       setup +19.2 ps at SS.
     - serious
     - Fixed in the second layout of both levels (plan, PE window of release
       1.4). A shift of the top's register tree alone trades setup for hold
       at about 1.5 to 1.8 ps a ps and could not give both ends 8 ps at tile
       6. The tile's ECO stage now puts the logic behind the PE inputs and
       the hold buffers at them in SLVT, whose delay the slow corner
       stretches less (2.1 times against 2.65 for an RVT buffer), and pads
       every PE input to 14 ps of hold past its 45 ps early budget, on the
       pins while their setup allows and on short branches for the rest
       (``flow/hold_vt.tcl``). The tile's setup at SS rose from +0.5 to
       +16.5 ps. The top keeps five SLVT buffers ahead of its register root.
       The top's slack check then passes, with the PE inputs at +30.8 ps of
       hold at FF and +16.9 ps of setup at SS.
     - The top's sign-off slack check, ``make lp-pe-report`` with that run's
       parasitics and reference (``runs/release_1_4.rst``)
   * - P2
     - Power comes from a run without cell delays. Where a group's gates close
       or open, the fill word and the enable reach the gates at different
       times, so the six entries' data pins can glitch, up to about 0.56 mW a
       tile if every such edge glitched fully.
     - moderate
     - Measured only at zero delay. A timed run of the workload window on the
       routed tile with its delays would bound it; the target keeps 0.9 mW.
     - Not run; listed open
   * - P3
     - Sign-off counts each SRAM twice: at its Liberty's power inside the
       instance table (34 mW for eight) and at ``power.macro_mw`` (24 mW),
       where the requirements take each SRAM at 3 mW. Counted that way the
       top comes to 136.0 mW (release 1.3: 158.5 mW).
     - moderate
     - The release keeps the power check's own sum, as release 1.3 did, so
       that before and after compare. Both sums are in the power record.
     - ``runs/power_breakdown.rst``
   * - P4
     - "Every port unchanged" rests on simulation at depth 30: the port traces
       of the two RTLs are compared at no other depth, and the gated RTL never
       runs at a depth with a short last group.
     - moderate
     - The port traces cover depth 30, the built depth. No proof of the two
       RTLs' equality was made.
     - ``make lp-port-traces``; the depth-12 extra bench runs the gated RTL at
       depth 12 (two full groups) with the bench's own checks, not a trace
       comparison; other depths not run
   * - P5
     - The toggle monitor excuses every change in the cycle after a group's
       last write, so a gate that closes one cycle late passes it and the
       bench.
     - minor
     - Not changed. The monitor bounds changes; a check of values (zero
       outside a written group) would catch it.
     - Not covered; listed
   * - P6
     - The plan compared synthesis area with 62% of the full die, where the
       rows' inset leaves a core of 7,312.6 um2 (62%: 4,533.8 um2). Placed
       utilization is 63.6%, and the tile's wire grew from 145,591 to
       155,153 um.
     - minor
     - The release record states utilization on the placed core and the wire
       length.
     - ``make lp-floorplan-check`` (63.6% against 62% within 5%)
   * - P7
     - The plan gave no figures for the new paths: ``row_fill_valid`` to 120
       clock gates and 20 group gates, and the hold path from ``tail`` and
       ``fill_valid`` through a group gate to an entry.
     - minor
     - Both lie off the worst paths of the tile's sign-off (first layout:
       setup +0.5 ps and hold +2.9 ps, both on PE inputs; second layout:
       setup +16.5 ps and hold +3.3 ps).
     - The tile's sign-off slack check
   * - P8
     - Stuck-at-1 on a group's enable cannot be seen by any test, as a
       clocked entry always has its gates open: about 1,300 sites a tile.
     - minor
     - None in the RTL. The integration notes name these faults as
       redundant by design.
     - Integration, Test
   * - P9
     - The plan cited a power record that did not exist and gave expected
       figures only.
     - minor
     - ``runs/power_breakdown.rst`` and the release 1.4 record give the
       measured figures.
     - Both records
