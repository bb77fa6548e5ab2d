Functional ECO: control reset flush
===================================

Release 1.0 kept the control port's reset rules only while ``clk`` ran at
least 1.5 times as fast as ``ctrl_clk``. Release 1.1 makes them hold at any
ratio, as a functional ECO on the released top's routed database. The tile is
not touched: its GDS and its signed-off run stand.

Failing case on release 1.0
---------------------------

The bench's new ratio cases (``eco/bench.patch``) place a control reset on
each cycle of the request's crossing into ``clk``, with a write or a read in
flight and the next access raised in the first ``ctrl_clk`` cycle after the
reset. The placements are computed from the known clock edges, one case a
line, and the bench counts the ``clk`` edges between the request's rise and
its drop to show that each case landed where it was planned. ``make
eco-bench`` runs them on release 1.0's RTL:

==========  ==============================  =====================================
ratio       crossing cycle of the drop      release 1.0
==========  ==============================  =====================================
0.5         before the first stage          pass
0.5         after the first stage           fail (read kind: B performed twice)
0.5         after the second stage          fail (write kind: B read A's data)
0.5         access cycle, acknowledged      pass
1           before the first stage          not reachable at a fixed phase
1           after the first or second       fail in both kinds
1           access cycle, acknowledged      pass
7.25        all six                         pass
stopped     all six                         pass
close       resets 2 to 6 cycles apart      fail
==========  ==============================  =====================================

Some of the failing lines (``build/eco/bench/released_ratio_*.log``)::

    BENCH FAIL ctrl ratio 0.5, read in flight, after_stage1: B acknowledged at 29528.400 ns,
      before its request could be served and the acknowledge return (29548.400 ns);
      ERROR 00000004, expected 0 (a second start sets march_refused)
    BENCH FAIL ctrl ratio 0.5, write in flight, after_stage2: B acknowledged at 56858.400 ns,
      before its request could be served and the acknowledge return (56888.400 ns);
      B read 00000005, expected CONFIG 0000041e
    BENCH FAIL ctrl ratio 1, write in flight, after_stage1: B acknowledged at 938.400 ns,
      before its request could be served and the acknowledge return (953.400 ns);
      B read 00000005, expected CONFIG 0000041e

The cause is as the interface stated. When the reset drops the request after
the first or second synchronizer stage has taken it, the core still performs
the abandoned access A, while the control side takes B two edges later. With
``clk`` no faster than ``ctrl_clk`` the request's low gap is never sampled,
so A's acknowledge answers B (B lost, its read returns A's data), or the core
takes A with B's fields, then sees the gap and performs B again. At 7.25 the
gap is sampled about 14 times, and with ``clk`` stopped the gap is never
sampled but the request is also never performed until B's fields are in
place, so both pass. Partial mixes of two accesses cannot appear in RTL
simulation, because the hold registers change in one step; the bench's
detectors for them (MODE, the ERROR bit pattern, CONFIG's read data) matter
for the gate-level runs only.

The change
----------

``eco/rtl.patch`` (to ``rtl/ctrl_port.sv``) adds a flush. The control reset
sets ``flush_drain``. Once the last flush acknowledge is seen low,
``flush_req`` rises and crosses into ``clk`` by a two-flop synchronizer. The
``clk`` side raises ``flush_ack`` when it sees the flush with its request
synchronizer low and its acknowledge down, which means that any cut-short
access has been performed or dropped. ``flush_ack`` crosses back by a
two-flop synchronizer and clears ``flush_req``, and ``request_seen`` is held
low until the acknowledge has fallen again. The hold registers therefore load
only while the ``clk`` side is idle. The first form had no ``flush_drain``;
review finding E1 (resets in quick succession) showed a stale acknowledge
ending a later flush, and the fault ``flush_no_drain`` keeps that form as a
test of the bench.

Interface, Control reset gives the new rules and Interface, Resets the start-up
rule. The first request after a control reset is slower (``make eco-bench``,
``ctrl_ratio`` lines, B raised in the first cycle after the reset):

=========  ====================================  ==========================
ratio      acknowledged after (``ctrl_clk``)     any other request
=========  ====================================  ==========================
0.5        25.5 to 26.5 cycles                   about 6 cycles
1          17.5 to 18.5 cycles
7.25       11.5 to 12.5 cycles
stopped    when ``clk`` runs again
=========  ====================================  ==========================

With the change, every case of ``make eco-bench`` passes: the twelve runs of
the bench (``ctrl_reset`` now carries every ratio set) and ``ctrl_ratio`` at
0.5, 1, 7.25, stopped and close. The review of the change, made apart from
its design, worked it through by hand and on the port alone with a random
synchronizer model; its findings are E0 to E8 in the design review.

In the layout
-------------

``flow/control_flush.tcl`` starts from the released top after its repair
stage (``build/flow/operand_buffet/eco.odb`` with its SPEF) and makes the
change in place. It finds the request register, the control reset
synchronizer, the request synchronizer and the core acknowledge by name and
reads their nets, and takes the new registers' names from the resynthesized
netlist, which the equivalence check pairs them with.

* Seven SDFH scan flip-flops and eleven gates (INV, AO21, AOI211, AND3,
  AND4), each placed at the centre of the cells it connects to and
  legalized with every released cell locked. No released cell moved.
* Four new sinks on ``clknet_leaf_0_ctrl_clk`` and three on
  ``clknet_leaf_115_clk_registers``, the leaves of the request register and
  of the request synchronizer. The ``clk`` tree keeps every cell and place.
  The three ``clk`` sinks cannot be avoided, since the flush must be
  synchronized on the ``clk`` side.
* Scan: four flip-flops after ``request_seen`` in chain 83 (now 54) and three
  after the request synchronizer in chain 72 (now 1,058), so the shift runs
  through all 84 chains.
* The wires of the 27 nets whose pins changed are removed and routed again by
  incremental global routing and detailed routing: 0 violations.

The released repair stage (``flow/eco.tcl``, its settings unchanged) then ran
on the result. It found no violation but hold below its 17 ps margin, as on
the released top, and added 27 hold buffers and resized 8 cells, on the SRAM
macros' data and address inputs, the multicast registers' inputs and three
other paths, none of them on a PE input. The final stage, GDS and the hand-off views
follow as for the released top (``make eco-flow``, ``make eco-handoff``).

Sign-off's frozen check against the released database (as DEF):

==================  =====  ==========================================
figure              value  goal
==================  =====  ==========================================
cells_added         45     at most 50: 18 of the change, 27 of repair
cells_resized       8      at most 20
cells_moved         0      0
cells_removed       0      0
nets_rerouted       114    at most 150: 27 of the change, the rest of
                           repair and the router's neighbours
==================  =====  ==========================================

Ports, pins, pin order, outline, placement and the clock tree (the seven new
sinks excepted) are unchanged. After release 1.1 the frozen table also keeps
the layers V7 to M9, the supply grid above the signal layers, and the check
passes with them (``runs/signoff_release_1_1.rst``).

Timing and the PE window, before and after
------------------------------------------

Sign-off's timing of the released top and of the ECO top (``--only`` runs on
the same layouts as the release runs):

=========================  ================  ==============
figure                     release 1.0 top   ECO top
=========================  ================  ==============
setup at SS (func)         +2.271 ps         +2.272 ps
hold at FF (func)          +2.326 ps         +2.435 ps
hold at SS                 +38.1 ps          +38.1 ps
setup at SS (shift)        +6,081.9 ps       +6,081.9 ps
power at the workload      191.98 mW         191.99 mW
IR drop at peak            1.829% VSS        1.829% VSS
cell area                  8,296.95 um2      8,301.95 um2
=========================  ================  ==============

Flat timing of both levels (``make flat-timing`` and ``make
eco-flat-timing``): setup at SS +3.17 ps before, +2.92 ps after; hold at FF
+2.51 ps both; insertion 569.6 and 377.7 ps and block skew 67.7 and 75.3 ps
both; tile skew at most 51.5 ps both. In every timing and power figure of the
table of targets and results, the released top is within 0.25 ps and 0.02 mW
of the ECO top.

The PE input window at ``u_tile_4`` and ``u_tile_3``, first from the flow's
PE report (``make flow-pe-report`` and ``make eco-pe-report``, one corner a
session, func; shift gives the same hold), earliest arrival against the hold
requirement at FF and latest arrival against the setup requirement at SS, in
ps:

=========  ======  ===========================  ===========================
tile       layout  FF: earliest / hold req      SS: latest / setup req
                   (slack)                      (slack)
=========  ======  ===========================  ===========================
u_tile_4   1.0     290.8 / 281.8 (+9.1)         810.5 / 816.5 (+6.0)
u_tile_4   ECO     291.5 / 281.8 (+9.7)         810.9 / 816.5 (+5.6)
u_tile_3   1.0     286.7 / 277.9 (+8.7)         810.2 / 813.8 (+3.6)
u_tile_3   ECO     287.3 / 277.9 (+9.4)         810.6 / 813.8 (+3.2)
=========  ======  ===========================  ===========================

and from sign-off's timing (worst slack over each tile's PE pins):

=========  ==========================  ==========================
tile       hold at FF, 1.0 / ECO       setup at SS, 1.0 / ECO
=========  ==========================  ==========================
u_tile_4   +3.38 / +3.49 ps            +12.54 / +12.62 ps
u_tile_3   +2.97 / +3.10 ps            +11.41 / +11.47 ps
=========  ==========================  ==========================

In sign-off the window gains about 0.1 ps on each side. The flow's report
moves the whole window 0.4 to 0.7 ps later, so its setup side at SS loses
0.4 ps while its hold side gains 0.6 to 0.7 ps. The tiles' pins see the same
arrivals in both layouts; what moved is the reference register of the port
budgets, the register nearest the mean ``clk`` arrival. The seven new sinks
and the rerouted leaf move that mean by a few femtoseconds, and the flow's
session picks another register (``u_retire.pending[13][0]`` at FF and
``u_mask_store.g_line[856].line_mask[6]`` at SS, against
``u_mask_store.g_line[251].line_mask[1]`` and ``g_line[19].line_mask[7]``)
whose own early and late arrivals differ by 0.4 to 0.7 ps. Sign-off picks
its own register and reads the window wider. The window stays narrow and is
listed as a weakness.

Own checks on the ECO top
-------------------------

``make eco-checks`` on the ECO layout with the released tile: flat timing
PASS, scan shift PASS (84 chains), the four-state reset check PASS on the
patched RTL and on the ECO netlist, the read-back of both levels' views PASS,
and equivalence of the ECO netlist with the patched RTL PASS. The targets and
the IR sum read the ECO top's sign-off run, and are recorded with the release
runs in ``runs/signoff_release_1_1.rst``.

Not checked
-----------

* A second performance of a read has no side effect, so the registers cannot
  show it. It shows only through the early-acknowledge check, which rests on
  the bench's own clock bookkeeping.
* The bench's cases are deterministic RTL simulation. Metastability, which
  the review's random synchronizer model stood in for, is not simulated in
  the committed bench, and the close set needs resets 10 to 14 cycles apart
  to reach the fault that the random model found at 1 to 8.
* At ratio 1 a reset before the first synchronizer stage has sampled the
  request cannot be placed at a fixed phase.
* The hand-off views of the ECO top carry the ``func`` mode only, as the
  released ones do.
