Integration
===========

The operand buffet (``operand_buffet``) is handed to the chip as one hard
block on ASAP7 for a core clock of 1.45 GHz (689.6 ps at SS). It holds eight
``fakeram_256x128`` SRAM macros in an east-west spine and eight copies of the
hardened tile (``buffet_tile``) in two rows of four. The chip sees a square
outline, pins on three edges, two clocks, two resets, a control port, 84 scan
chains and a supply grid that ends on M9 under a bump array. Ports, registers
and their behaviour are specified in the interface document (Interface), and
the structure and budgets in the plan (Operand buffet hierarchy).

Release 1.1 is handed off: the top with the control reset flush, made as a
functional ECO on release 1.0's routed top (sign-off configuration
``operand_buffet_eco``, views from ``make eco-handoff`` in
``build/handoff_eco/``), and release 1.0's tile (``build/handoff/``). Ports,
pins, pin order, outline and every released cell's place are those of
release 1.0, as sign-off's frozen check shows, so a chip floorplan made for
release 1.0 takes release 1.1 unchanged. The run records are Functional ECO:
control reset flush and Release 1.1; release 1.0 is recorded in the run
record Release 1.0.

Outline and pins
----------------

The die is 349.984 um square (122,489 um2), as fixed at the RTL freeze
(Operand buffet hierarchy, RTL freeze). Each tile is 69.984 x 105.03 um
(7,350.4 um2 in the tile's sign-off run). The north row (``u_tile_0``
to ``u_tile_3``) stands at R0 and the south row (``u_tile_4`` to
``u_tile_7``) is mirrored, with tile columns at x = 32.004, 111.996, 191.988
and 272.016 um. The tiles stand about 8 um from the north, east and south
edges and 32 um from the west edge.

The block routes signals on M2 to M7 and clocks on M4 to M7. M8 and M9 are
nearly solid supply straps, so no chip-level signal can be routed over the
block. Every pin is 0.1 um deep at the die edge, as wide as its layer's
wires and on the block's own tracks.

=======================================================  =====  =====  =========================
ports                                                    edge   layer  span (um)
=======================================================  =====  =====  =========================
``clk``                                                  west   M4     y = 2.028
``scan_en``, ``scan_in[83:0]``, ``scan_out[83:0]``       west   M4     y = 10.332 to 107.100
``gbuf_valid``, ``gbuf_ready``, ``gbuf_mask[7:0]``,      west   M4     y = 114.300 to 228.780
``gbuf_data[255:0]``
``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``, ``ctrl_req``,   west   M4     y = 239.628 to 336.828
``ctrl_ack``, ``ctrl_we``, ``ctrl_addr``,
``ctrl_wdata``, ``ctrl_rdata``
``pe_*`` of children 0 to 15 (tiles 0 to 3)              north  M5     x = 33.612 to 337.068
``pe_*`` of children 16 to 31 (tiles 4 to 7)             south  M5     x = 33.612 to 337.068
none                                                     east   --     --
=======================================================  =====  =====  =========================

The 77 PE pins of a child stand over that child's column of its tile, a
quarter of the tile width with 1.5 um kept clear on each side (child 0 spans
x = 33.612 to 44.556 um, child 15 x = 326.124 to 337.068 um). Rows of a tile
run west to east, and child c is row c mod 4 of tile c div 4. From west to
east a child's pins are ``pe_rd_valid``, ``pe_rd_shrink``, its five
``pe_rd_offset`` bits, its four ``pe_credit`` bits, ``pe_rd_ready``,
``pe_data_valid`` and its 64 ``pe_data`` bits. The coordinates are those of
the floorplan of the layouts of ``dad34a6``, which has not changed since
commit ``0c2ab2d``.

Clocks
------

``clk`` enters on M4 at the southwest corner, 2 um above the south edge. The
top's tree is a locked trunk of LVT buffers from that pin to the die centre,
then an H-tree to the four tile columns, each node feeding one north and one
south tile. Each SRAM has a clock buffer of its own beside its pin. The
tree of the top's own registers is delayed so that its mean lands 35 ps ahead
of the middle of the tiles' window.

=============================  ============  =================  =========================================
figure                         limit         value              run
=============================  ============  =================  =========================================
insertion across the block     650 ps        569.6 ps SS,       flat timing on the layouts of
                                             377.7 ps FF        ``dad34a6`` (runs t17 and r22)
skew across the block          120 ps        67.7 ps SS,        the same
                                             75.3 ps FF
skew in a tile                 60 ps         51.5 ps            the same
top latency and skew           --            489.4 ps, 32.8 ps  the top's sign-off run on the same
                                                                layouts, at SS
tile latency and skew          --            231.6 ps, 46.5 ps  the tile's sign-off run
=============================  ============  =================  =========================================

``ctrl_clk`` (200 MHz, asynchronous to ``clk``) enters on the west edge at
y = 240.924 um. It clocks only the control side of the control port and the
control reset synchronizer, whose flip-flops form scan chain 83. Flat timing
of the release 1.1 top gives its insertion as 106.5 ps at SS and 61.6 ps at
FF over its 54 registers (``make eco-flat-timing``).

Every port budget below counts from the mean arrival of its clock at the
block's own registers, not from the clock pin. The constraints find that
reference with ``at_mean_arrival`` from the sign-off command's SDC helper,
which a chip-level timer must load with them.

Resets
------

Both resets are asynchronous at the pin and synchronized by two flip-flops in
their own domain. The kit's scan flip-flops have no asynchronous reset, so
each clock must run while its reset is low, and a reset takes effect two
edges after the pin falls, or three when the change falls close to a clock
edge. At power-up and after a scan test both resets are asserted while both
clocks run, and ``rst_n`` stays low until at least four ``ctrl_clk`` and
three ``clk`` cycles after ``ctrl_rst_n`` fell. They may then
be released in either order. A control access made while the core is still
in reset waits and is performed once the core reset has ended.

Core reset (``rst_n``):

* The pin must be low across at least two ``clk`` rising edges. The reset
  then lasts at least 8 ``clk`` cycles. The fill
  port's ready register takes it one cycle ahead of the rest of the top, and
  the tiles enter and leave reset 3 cycles after the top.
* Alone it clears every line, pointer, counter and core register, loses the
  words in flight and returns ``MODE`` to traffic enabled. The PE array must
  be reset with the core, because its register files must again hold
  ``PE_CREDITS`` (4) free slots. ``gbuf_ready`` and ``pe_rd_ready`` stay low
  until the reset has ended at their level.
* The control handshake survives it. An access acknowledged before the reset
  completes, and any other waits until the reset has ended.

Control reset (``ctrl_rst_n``):

* The pin must be low across at least four ``ctrl_clk`` rising edges.
* Alone it returns the ``ctrl_clk`` side to idle with ``ctrl_ack`` and
  ``ctrl_rdata`` low and leaves the core registers as they were. An access in
  progress is abandoned and performed once or not at all. The port then
  completes a flush with the ``clk`` side before it takes the next request,
  which is delayed but never lost, merged or performed twice.
* These rules hold at any ratio of ``clk`` to ``ctrl_clk``. With ``clk``
  stopped the next request waits until ``clk`` runs. The details are in
  Interface, Control reset. Release 1.0, which has no flush, keeps them only
  while ``clk`` runs at least 1.5 times as fast as ``ctrl_clk``.

Port budgets
------------

The functional and shift constraints and the sign-off limits give the same
budgets. Delays are min and max, counted from the clock's mean arrival.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` (clocks by ``BUFx4_ASAP7_75t_R``)
and every output drives 5 fF.

======================================  =====  ==========  ===================  ===================
ports                                   mode   clock       input                output
======================================  =====  ==========  ===================  ===================
``gbuf_valid``, ``gbuf_data``,          func   clk         0 to 280 ps          --
``gbuf_mask``
``gbuf_ready``                          func   clk         --                   0 to 280 ps
``pe_rd_valid``, ``pe_rd_offset``,      func   clk         0 to 245 ps          --
``pe_rd_shrink``, ``pe_credit``
``pe_rd_ready``, ``pe_data``,           func   clk         --                   0 to 245 ps
``pe_data_valid``
``ctrl_req``, ``ctrl_we``,              func   ctrl_clk    0 to 2.5 ns          --
``ctrl_addr``, ``ctrl_wdata``
``ctrl_ack``, ``ctrl_rdata``            func   ctrl_clk    --                   0 to 2.5 ns
``scan_in``, ``scan_out`` chains 0      func   clk         0 to 206.9 ps,       0 to 206.9 ps,
to 82                                                      hold only            hold only
``scan_in[83]``, ``scan_out[83]``       func   ctrl_clk    0 to 206.9 ps,       0 to 206.9 ps,
                                                           hold only            hold only
``scan_en``                             func   --          at most 5 ns, no     --
                                                           hold check
``rst_n``                               func   --          at most 689.6 ps to  --
                                                           its synchronizer
``ctrl_rst_n``                          func   --          at most 5 ns to its  --
                                                           synchronizer
every port but the resets               shift  clk or      0 to 3 ns            0 to 3 ns
                                               ctrl_clk
``rst_n``, ``ctrl_rst_n``               shift  --          at most 10 ns        --
======================================  =====  ==========  ===================  ===================

The ``gbuf_*``, ``pe_*`` and control budgets are locked in the sign-off
limits. The scan and shift budgets come from the plan (30% of the period).
In ``func`` the scan chain ends are checked for hold only, since the tile
chains cross up to 300 um of spine to the west edge. The resets and
``scan_en`` are bounded by a maximum delay from the pin and have no hold
check.

Every top input is registered inside the block except the four ``pe_*``
inputs, which pass a top-level buffer to the tiles' registers. Every output
comes from a register, the ``pe_*`` outputs from the tiles' own.

Scan
----

The block has full scan with 84 chains. Chains 0 to 71 run through the tiles
(chains 9t to 9t+8 in tile t), chains 72 to 82 hold the top's own ``clk``
registers and chain 83 its ``ctrl_clk`` registers. The chain lengths are
given in Operand buffet hierarchy, Scan chains. The kit's scan flip-flop has
only an inverting output, so the data inverts at every stage of a chain. In
the RTL ``scan_out`` is tied low, because the chains are stitched in the
layout, and only the final netlist carries them.

Shift runs at 100 MHz on both clocks, with each chain in its own clock
domain. In the shift constraints ``scan_en`` is held high. In ``func``
``scan_en`` may change only between shift and capture, and the tester gives
it a whole shift cycle (10 ns) before the next active edge. The top bounds
it to 5 ns from the pin, of which the tile takes at most 2 ns.

March test
----------

The built-in March C- test runs on all eight macros at once and is started
through the control port. The register map is in Interface, Registers.

1. Stop the global buffer's offers (``gbuf_valid`` low) and let the PE rows
   read and shrink past every word, with traffic still enabled, until
   ``STATUS.parent_empty`` (bit 0) reads 1.
2. Write 0 to ``MODE`` (0x00) to clear ``traffic_enable``.
3. Write 1 to ``MARCH`` (0x03), then read ``STATUS``. ``march_busy``
   (bit 1) is high while the March runs. A refused start changes nothing
   else and sets ``ERROR.march_refused`` (bit 2), which a write of 1 to that
   bit clears.
4. Poll ``STATUS`` until ``march_busy`` is low and ``march_done`` (bit 2) is
   high. ``march_pass`` (bit 3) is set when no macro failed.
5. After a failure, ``MARCH_FAIL`` (0x04) sets bit m for each failing macro,
   and ``FAIL_ADDR`` of macro m (0x08 + m) holds its first failing word
   address in bits 7:0 with bit 31 as valid.
6. Write 1 to ``MODE`` to resume traffic.

While the March runs ``gbuf_ready`` is low, the drain sends nothing, and a
write that sets ``traffic_enable`` is refused with ``ERROR.enable_refused``.
The March overwrites the macros and leaves the parent empty.

Supply
------

The block's supply pins are its M9 straps, laid out for a bump array of
40 um pitch with 16 um pads. Nine columns and nine rows of bumps are centred
on the die, with centres from 14.992 to 334.992 um on both axes. VDD and VSS
alternate along rows and columns, starting with VDD at the southwest bump,
which gives 41 VDD and 40 VSS bumps. Each bump column covers a 1.8 um VDD
strap on M9 2.5 um west of its centres and a VSS strap 2.5 um east of them,
and the pattern continues between columns, so VDD and VSS alternate every
5 um on M9. M8 carries 1.8 um straps in the same alternation. M7 strap pairs
at a same-rail pitch of 20 um feed the spine and the tiles' M6 supply pins,
each tile M6 strap every 10 um on each rail.

The array is generated by the flow's bump script from the die size, pitch and
pad size. A chip array of another pitch or phase means regenerating it, the
top's grid and the sign-off sources (``make signoff-sources``).

Static drop is judged at the workload's power, which is peak power, against
each level's share of 2.4%. Our own sum scales both levels by 1.25 and adds
them against 3% a rail. Sign-off models each bump as four source points on
its own net's strap with ideal supplies, so the figures run from the bump to
the cells and leave out the bumps and the package.

=====================  ===========  ========================  ==============================================
drop                   limit        value                     run
=====================  ===========  ========================  ==============================================
tile at peak           0.5%         0.267% VDD, 0.262% VSS    the tile's sign-off run on the layouts of
                                                              ``dad34a6``
top at peak            1.9%         1.672% VDD, 1.829% VSS    the top's sign-off run on the same layouts
both levels at         3% a rail    2.424% VDD, 2.613% VSS    ``scripts/ir_sum.py`` on those two runs
1.25 x peak
=====================  ===========  ========================  ==============================================

The top's worst points are at (111.1, 182.8) um on VDD and (111.0, 182.5) um
on VSS, in the spine. The power behind these figures is 12.31 mW for a tile
and 191.98 mW for the block, of which 156.44 mW is counted for the macros
(the eight SRAMs at 4.17 to 4.31 mW each, and the eight tiles); see the run
record Static IR drop at peak power.

Views
-----

``make eco-handoff`` writes the ECO top's views of release 1.1 to
``build/handoff_eco/``, in the same set and from the same scripts as below.
``make handoff`` writes the views of both levels to ``build/handoff/``, each
file named after its level.

=================  =========================  ==========================================
view               files                      corners and modes
=================  =========================  ==========================================
GDS                ``.gds``                   --
abstract           ``.lef``                   --
timing             ``_SS.lib``, ``_TT.lib``,  SS, TT and FF, from the ``func``
                   ``_FF.lib``                constraints
netlist            ``.v``                     final, with the scan chains stitched
parasitics         ``.spef``                  one extraction, one set of RC rules for
                                              every corner
constraints        ``_func.sdc``,             func (``clk`` 1.45 GHz, ``ctrl_clk``
                   ``_shift.sdc``             200 MHz) and shift (100 MHz)
=================  =========================  ==========================================

Each Liberty view is written from the routed layout in a session of its own
corner, from the functional constraints without the port drivers. The abstract
is written in the SS session, with its obstructions clipped to the outline.
The top's GDS holds the tile's GDS and the standard cells, and leaves the
``fakeram_256x128`` cells empty, so the chip must merge the SRAM layout. The
top's views are written like the tile's, one corner a session, and
``make read-views`` reads both levels' abstracts and SS, TT and FF views
back: the pins, their sides and layers, and the timing arcs at each corner.

Estimates and unchecked items
-----------------------------

* The SRAM macro has a typical timing view only. The constraints derate its
  cell delays by 10% early and late at every corner, so every path through a
  macro, and the SS and FF views of the top, rest on that estimate.
* Sign-off counts each SRAM at its placeholder Liberty view's power (about
  1.2 mW at the workload) plus the specification's 3 mW, so each counts about
  1.2 mW too much. The top's power and IR drop are pessimistic by about
  9.6 mW of 192 mW, and are estimates.
* DRC ran on a sample of windows, 36 of the tile's 77 and 252 of the top's
  1,260 in each run, with three further draws a level on the release
  layouts (run record DRC coverage). Markers in rules that stock blocks
  break too were not judged.
* The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device. At the top the SRAMs were taken as
  their LEF pins and the tiles traced to their pins only.
* Equivalence with the RTL was proved with ``scan_en`` low, and the
  ``scan_out`` ports were not compared.
* Power comes from activity without cell delays, so glitch power is left out.
* The top's gate-level runs in sign-off simulate the tiles from their RTL;
  the tiles' netlists run in the tile's own gate-level runs.
* The hand-off timing views carry the ``func`` mode only; shift-mode timing
  is in the shift constraints.
