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

Release 1.3 is handed off. It is release 1.2's tile and respin top with
the supply shapes at their die edges drawn again inside the outline, by a
metal-only ECO on both routed layouts (plan, Shapes inside the outline). In
release 1.2 the grid's edge rails, their V1 arrays and via stacks reached up
to 23 nm past both levels' outlines, where the tile's abstract did not show
them, and one top wire came within 16 nm of such a pad of ``u_tile_2``, a
DRC violation found after release 1.2's runs (run record DRC coverage).
Releases 1.0, 1.1 and 1.2 all carry that tile-edge corner. Release 1.3's
configurations are ``buffet_tile_edge`` and ``operand_buffet_edge``, and
``make edge-handoff`` writes its views of both levels to
``build/handoff_edge/``. Function, cells, placement, clock trees, signal
wiring, signal pins and pin order are release 1.2's, which is the respin of
the top from release 1.1's RTL with a new ``clk`` tree and 68 spare cells,
on release 1.0's tile. The run records are Release 1.3, Respin of the top,
PE input window and Release 1.2. Release 1.1 (the control reset flush made as
a functional ECO on release 1.0's routed top, configuration
``operand_buffet_eco``) and release 1.0 are recorded in the run records
Functional ECO: control reset flush, Release 1.1 and Release 1.0.

Outline and pins
----------------

The die is 349.984 um square (122,489 um2), as fixed at the RTL freeze
(Operand buffet hierarchy, RTL freeze). Each tile is 69.984 x 105.03 um
(7,350.4 um2 in the tile's sign-off run). The north row (``u_tile_0``
to ``u_tile_3``) stands at R0 and the south row (``u_tile_4`` to
``u_tile_7``) is mirrored, with tile columns at x = 32.004, 111.996, 191.988
and 272.016 um. The tiles stand about 8 um from the north, east and south
edges and 32 um from the west edge.

No shape of the block's own wiring lies past its outline, nor of the
tile's past the tile's (``make outline-check``). The kit's cells draw their
M1 rails and the V0 contacts on them 9 nm across the cell boundary, and the
cells of the top's south row, like the tile's eight tap cells in its north
and south rows, stand on the die edge. So M1 and V0 reach 9 nm past the
top's south edge along its whole width, and past the tile's north and south
edges at its taps. The top's own M1 rail lies within those cells' rails. A
neighbour must keep its M1 and V0 at the kit's spacing from a line 9 nm south
of the block.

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
commit ``0c2ab2d``. The respin keeps them: the pin sections of its final DEF
and of release 1.0's, both rebuilt from ``64822e7``, are equal line for line,
and the tiles and SRAMs stand in the same places.

Clocks
------

``clk`` enters on M4 at the southwest corner, 2 um above the south edge. The
top's tree is a locked trunk of LVT buffers from that pin to a centre node
10 um west of the die centre. From there an H-tree of LVT buffers runs to the
four tile columns, each node feeding one north and one south tile, and a
second branch, a chain of six SLVT buffers and an SLVT tree, feeds the top's
own registers; each SRAM has a clock buffer of its own beside its pin. The
chain is sized so that the tiles' flip-flops lag the top's reference
register by nearly the same at SS and FF, which sets the window of the PE
inputs (Operand buffet hierarchy, Clocking).
The top of releases 1.4 and 1.5 has five buffers in that chain, as its tree
around the release 1.4 tile came out later at its registers (plan, PE window
of release 1.4).

=============================  ============  =================  =========================================
figure                         limit         value              run
=============================  ============  =================  =========================================
insertion across the block     650 ps        574.7 ps SS,       ``make respin-flat-timing`` in release
                                             384.9 ps FF        1.2's clean checkout
skew across the block          120 ps        57.0 ps SS,        the same
                                             57.4 ps FF
skew in a tile                 60 ps         51.5 ps SS,        the same
                                             47.0 ps FF
lag of ``u_tile_4`` behind     --            12.9 ps SS,        ``make respin-clock-branches`` on the
the reference register                       20.7 ps FF         same layout
top latency and skew           --            501.2 ps, 26.5 ps  the top's sign-off run in release 1.2's
                                                                ``make signoff``, at SS
tile latency and skew          --            231.6 ps, 46.5 ps  the tile's sign-off run
=============================  ============  =================  =========================================

``ctrl_clk`` (200 MHz, asynchronous to ``clk``) enters on the west edge at
y = 240.924 um. It clocks only the control side of the control port and the
control reset synchronizer, whose flip-flops form scan chain 83. Flat timing
of the respin gives its insertion as 98.2 ps at SS and 58.0 ps at FF over its
54 registers (``make respin-flat-timing``).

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
  progress is abandoned and performed once or not at all. The master drops
  ``ctrl_req`` before the pin rises, and may drive any fields while
  ``ctrl_req`` is low: from release 1.5 the port takes the fields only at an
  edge where ``ctrl_req`` is high (Interface, Control port). The port then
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

From release 1.4 each group of six entries in a child takes the fill word
through AND gates opened by the group's own write. A clocked entry always has
its group's gates open, so a stuck-at-1 fault on a group's enable or on one
gate's enable input changes no captured value: about 1,300 such sites a tile
are redundant by design and cost only power.

The tile of releases 1.4 and 1.5 holds SLVT cells: the logic behind its PE inputs and the
hold buffers on them, 1,102 of its 23,410 cells (4.7%), so its GDS draws the
kit's SLVT implant as the top's SLVT clock buffers do. Its PE inputs keep
14 ps of hold at FF beyond their 45 ps early budget.

Spare cells
-----------

The respin's top carries 68 spare cells for a later fix in the metal layers
alone: 16 unclocked scan flip-flops and 52 gates in three groups, in the
spine by the credit and multicast registers (20), over the control port (28)
and by the fill port's ready logic (20). Each has a tie cell of its own that
holds every input low; outputs are open, and no spare flip-flop is clocked or
on a scan chain. They are named ``spare_<group>_<kind>_<n>`` (ties
``_tie``), add 14.1 um2 of cells, and are counted apart from the function's
cells in every size figure (Operand buffet hierarchy, Spare cells). The tile
has none.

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
40 um pitch with 16 um pads. In release 1.3 they start at the die edge
(y = 0); in earlier releases they began 9 nm south of it. The tile's supply
pins are its M6 straps; release 1.3 also drops its M2 pin shapes at the ends
of the edge rails and moves its M1 ones inside the outline. Nine columns and nine rows of bumps are centred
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
each level's share of 2.4%. The project's own sum scales both levels by 1.25 and adds
them against 3% a rail. Sign-off models each bump as four source points on
its own net's strap with ideal supplies, so the figures run from the bump to
the cells and leave out the bumps and the package.

=====================  ===========  ========================  ==============================================
drop                   limit        value                     run
=====================  ===========  ========================  ==============================================
tile at peak           0.5%         0.267% VDD, 0.262% VSS    the tile's sign-off run of release 1.3
top at peak            1.9%         1.582% VDD, 1.850% VSS    the top's sign-off run of release 1.3
both levels at         3% a rail    2.311% VDD, 2.639% VSS    ``make edge-ir-sum`` on those two runs
1.25 x peak
=====================  ===========  ========================  ==============================================

The top's worst point on VDD is at (110.9, 186.0) um, in the spine, at an
SRAM's clock buffer. On VSS it is now on the south edge, at a hold buffer of
the south row near x = 118.5 um. Release 1.3 reaches that row's VSS rail
through 32 V1 pairs at the moved via stacks, where release 1.2 had an M2
rail with V1 cuts along the whole edge, so the row's worst VSS drop rose
from 5.73 to 12.95 mV, and the top's from 1.814% to 1.850% (release 1.2's
run and release 1.3's, read by ``scripts/edge_row_drop.py``). The power
behind these figures is 12.31 mW for a tile and 192.50 mW for the block, of
which 156.49 mW is counted for the macros (the eight SRAMs and the eight
tiles); see the run records Static IR drop at peak power and Release 1.3.

Views
-----

``make edge-handoff`` writes release 1.3's views of both levels to
``build/handoff_edge/``: the top's and the tile's, each file named after its
level. ``make respin-handoff`` (release 1.2, ``build/handoff_respin/``),
``make eco-handoff`` (release 1.1, ``build/handoff_eco/``) and ``make
handoff`` (release 1.0, ``build/handoff/``) write the earlier releases' sets
from the same scripts.

=================  =========================  ==========================================
view               files                      corners and modes
=================  =========================  ==========================================
GDS                ``.gds``                   --
abstract           ``.lef``                   --
timing             ``_SS.lib``, ``_TT.lib``,  SS, TT and FF, from the ``func``
                   ``_FF.lib``                constraints
shift timing       ``_shift_SS.lib``,         SS, TT and FF, from the ``shift``
                   ``_shift_TT.lib``,         constraints
                   ``_shift_FF.lib``
netlist            ``.v``                     final, with the scan chains stitched
parasitics         ``.spef``                  one extraction, one set of RC rules for
                                              every corner
constraints        ``_func.sdc``,             func (``clk`` 1.45 GHz, ``ctrl_clk``
                   ``_shift.sdc``             200 MHz) and shift (100 MHz)
=================  =========================  ==========================================

Each Liberty view is written from the routed layout in a session of its own
corner and mode, from that mode's constraints without the port drivers; the
top's shift views time its tiles from the tiles' shift views. The abstract
is written in the SS session, with its obstructions clipped to the outline.
In release 1.3 nothing of the tile's wiring lies past that outline. In
releases 1.0 to 1.2 the tile's GDS has supply pads up to 23 nm past it, which
the abstract does not show, so a top's router may come too close to them
(run record DRC coverage, Respin top).
The top's GDS holds the tile's GDS and the standard cells, and leaves the
``fakeram_256x128`` cells empty, so the chip must merge the SRAM layout. The
top's views are written like the tile's, one corner a session, and
``make edge-read-views`` reads both levels' abstracts and their views of
each corner and mode back: the pins, their sides and layers, and the timing
arcs (run record Hand-off views).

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
  1,260 in each run, with three further draws a level on release 1.3's
  layouts, all passing. Of the moved edge via stacks, 12 of the tile's 14
  and 15 of the top's 32 lie in a drawn window (run record DRC coverage).
  Markers in rules that stock blocks break too were not judged.
* The kit has no LVS deck and no antenna rules. LVS traced metal and vias to
  the cells' pins and extracted no device. At the top the SRAMs were taken as
  their LEF pins and the tiles traced to their pins only.
* Equivalence with the RTL was proved with ``scan_en`` low, and the
  ``scan_out`` ports were not compared.
* Power comes from activity without cell delays, so glitch power is left out.
* The top's gate-level runs in sign-off simulate the tiles from their RTL.
  An own check (``make edge-gates``) runs the workload and March on the
  top's final netlist with all eight tiles as their final netlist, without
  timing (run record Gate-level runs of the whole hierarchy).
* No chip-level tool has read the shift-mode views; only the project's own
  read-back has.
