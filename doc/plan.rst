Operand buffet hierarchy
========================

The operand buffet hierarchy stages operands between one compute core's global
buffer and its 32 PE rows. A parent buffet at the top holds 1,024 lines of 256
bits in eight SRAM macros. It is filled from the global buffer and multicasts
one line a cycle to any subset of eight tiles. Each tile holds four child
buffets in flip-flops, one for each PE row. A line leaves the parent only when
every child that received it has returned a credit for it.

It is built on ASAP7 at 1.45 GHz as eight copies of one hardened tile
(``buffet_tile``) under one top level (``operand_buffet``). Ports, registers
and the behaviour seen at them are specified in the interface document
(Interface). This document gives the structure, the cycle budgets, the sizes
and the floorplan.

Targets
-------

==========================================  ========================================
target                                      value
==========================================  ========================================
core clock ``clk``                          1.45 GHz (689.6 ps) at SS, 0.63 V, 100 C
hold corners                                SS and FF
uncertainty                                 20 ps setup, 8 ps hold
on-chip variation                           5% early and late; 10% on the macros
control clock ``ctrl_clk``                  200 MHz, asynchronous to ``clk``
scan shift                                  100 MHz on both clocks
port budgets                                ``gbuf_*`` 280 ps, ``pe_*`` 245 ps,
                                            control 2.5 ns
clock insertion                             at most 650 ps
clock skew                                  60 ps in a tile, 120 ps across the block
SLVT cells                                  at most 35% of cells
tile utilization                            62%
channels between tiles                      at most 12 um
static IR drop                              3% a rail at 1.25 times peak power
throughput                                  1 fill, 1 drain and 32 child reads a cycle
==========================================  ========================================

Units
-----

Top level (spine)
~~~~~~~~~~~~~~~~~

* ``fill_port`` registers the global buffer port, discards zero-mask lines,
  and drives ``gbuf_ready`` from a register.
* ``line_store`` holds four banks of two ``sram_256x128`` macros, 256 bits
  wide. Line address bits [1:0] pick the bank and bits [9:2] the word, so
  consecutive lines use different banks. A two-line write buffer takes the
  fill while the drain reads its bank, and writes up to two lines a cycle to
  the banks that the drain is not reading.
* ``mask_store`` holds the 8-bit destination mask of each of the 1,024 lines
  in flip-flops, with one read port for the send pointer and one for the
  retire pointer. Each read is pipelined two lines ahead of its pointer,
  refetched every cycle, and bypassed from the tail write.
* ``drain`` keeps one free-entry counter for each child and sends the line at
  the send pointer.
* ``multicast`` drives the west tiles (0, 1, 4 and 5) and the east tiles (2, 3,
  6 and 7) from one register stage each.
* ``retire`` registers the 32 ``free_credit`` bits once along the spine (the
  drain's counters take the same register), keeps a pending-credit counter for
  each child, and retires the head line.
* ``ctrl_port`` is the four-phase control agent on ``ctrl_clk``.
* ``core_regs`` holds the registers and ``march_bist`` runs March C- on all
  eight macros.
* ``sram_256x128``, ``clock_gate``, ``sync_2ff`` and ``reset_sync`` wrap the
  macro, the kit's clock gate, the synchronizers and the reset synchronizers.

Tile
~~~~

* ``tile_fill`` registers ``fill_valid`` and ``fill_data`` at the spine edge.
* ``child_buffet`` (four) holds ``CHILD_DEPTH`` x 64 flip-flops with a clock
  gate for each entry, a one-hot tail, a one-hot read head, counts of filled
  and held entries, a two-entry request buffer, a credit counter for each of
  the four register files and a queue of the words sent and not yet consumed.

Child read path
---------------

The read head is one-hot and the request register holds the offset already
decoded to one-hot. The serve cycle rotates the head by the offset into a
select register. The read cycle then needs only the select fan-out and an
AND-OR over the entries. A modular add of head and offset followed by a decode
and a 24:1 multiplexer does not fit one cycle at SS (about 850 ps).

The read multiplexer is spread along the child's column. Each group of entries
has its own AND-OR beside it, and only the groups' partial words run to the
final OR and the output register at the outer edge. One AND-OR at the edge
would need 1,536 vertical wires in a column a quarter of the tile wide.

The queue of sent words is ``PE_CREDITS`` deep and holds, for each word,
whether its request was a shrink. Register file k has returned the credit of
the oldest queued word when its outstanding count is below the queue's count,
since it returns credits in order. When all four have, the word is consumed,
and a consumed shrink word releases one entry.

Cycle budgets
-------------

Child read, 2 cycles
~~~~~~~~~~~~~~~~~~~~

============  ==================================================================
edge          step
============  ==================================================================
A             request taken into the request buffer, offset decoded
A+1           served: head rotated by offset into the select register, credits
              taken, sent-word queue pushed, head advanced on a shrink
A+2           AND-OR read into the output register, ``pe_data_valid`` high
============  ==================================================================

Parent read to readable child entry, 4 of 8 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ==================================================================
edge          step
============  ==================================================================
S             send decision drives the SRAM address and enable pins directly
S+1           SRAM output through the bank select into the drain register
S+2           multicast register, west or east
S+3           tile fill register
S+4           child entry written and counted as filled
============  ==================================================================

Shrink to freed parent line, 8 of 8 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the shrinking request, with register files that return the credit
in the cycle after they sample the word.

============  ==================================================================
edge          step
============  ==================================================================
A             shrinking request taken
A+1           served
A+2           word registered on ``pe_data``
A+3           register files sample the word and return the credit
A+4           tile registers ``pe_credit``
A+5           word consumed, entry released, ``free_credit`` registered
A+6           spine register takes ``free_credit``
A+7           retire with the pending-credit counters and the arriving pulses;
              the line is freed
A+8           ``gbuf_ready`` registered from the next cycle's occupancy
============  ==================================================================

No stage may be added on this path.

Child flow-control loop, 11 of 12 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A child's entry is taken by a send at S and comes back to the drain's counter:
entry written at S+4, a waiting request served at S+5, word on the port at S+6,
sampled at S+7, credit registered at S+8, released at S+9, spine register at
S+10, counted in the send decision at S+11. The loop is 11 cycles, so a child
of depth d sustains min(1, d / 11) fills a cycle. Every accepted depth from 12
to 30 sustains one fill a cycle.

Register-file credits
~~~~~~~~~~~~~~~~~~~~~

A credit taken at a serve at edge A comes back in the register at A+4 and is
counted in the serve decision at that edge, so a row reading every cycle has
at most 4 words outstanding for each register file. Four credits a register
file sustain one read a cycle. With fewer, a row reads at most credits / 4
words a cycle.

Throughput
~~~~~~~~~~

Each cycle the block sustains one fill, one drain and 32 child reads. The fill
and the drain meet on one bank at most once in four consecutive sends, and
the write buffer then writes two lines in the next cycle. The bench's workload
run measures all three rates over a steady-state window.

RTL freeze
----------

The RTL is frozen at commit ``0b0254f``. A later change needs a reason from a
report, a review or a failing test. The die area that the 62% tile
utilization gives is 122,489 um2 (a square of 349.984 um), for the limits as
a goal.

Protocol models
---------------

Multicast, credit return and retirement were model-checked in Murphi before
the retire and child RTL was written (``make model``, ``model/murphi/``). The
message model holds a parent of four lines, two tiles of two children and
children of depth two. The pipeline model steps the drain and retire path one
clock cycle at a time with one child a tile. They gave these rules:

* No limit below the parent's size on lines sent and not retired. With a
  limit of two of four lines the message model deadlocks, and the same case
  at full size is the bench run ``unicast_window``.
* Even without such a limit, a request that waits for a line more than 1,024
  lines after its child's oldest unreleased line can hang the block, since
  lines retire in order. The interface makes this a rule for the PE array.
* The send and retire mask readers launch the read for pointer + 2, land it a
  cycle later, and take the tail write as a bypass at both steps. The model
  found a stale mask on the first lines after reset with either bypass
  removed (review R2).
* A ``free_credit`` pulse from the spine register counts in the same cycle's
  send and retire decisions, and a child releases only entries it held
  before the edge, so a fill landing at that edge is written after the
  release.

The models leave out zero-mask lines, traffic enable, the March test, resets,
the control port, offsets beyond ``CHILD_DEPTH`` and the register-file credit
counters, which the bench covers. The counterexamples are kept as test cases
in ``tests/cases/``.

Clocks, resets and test
-----------------------

* ``clk`` arrives at the southwest corner. ``ctrl_clk`` is asynchronous to it.
  In ``shift`` both run at 100 MHz.
* The only crossings are the control handshake and the two resets. The
  request and acknowledge pass through two-flop synchronizers, and address,
  write data and read data cross as qualified data. Every other port is
  synchronous to ``clk``.
* Each reset is synchronized in its own domain and used synchronously, because
  the kit's scan flip-flops have no asynchronous reset. The core reset is
  stretched to at least 8 cycles and reaches the tiles through two spine
  registers and the tile's input register.
* Full scan: every flip-flop is a scan flip-flop, and clock gates take
  ``scan_en`` as their test enable. Each chain stays in one clock domain, tile
  chains hold at most about 1,100 flip-flops, and no chain ends on a
  synchronizer's first stage. The tile has 9 chains and the top 84 (72 through
  the tiles, 11 of its own on ``clk`` and one on ``ctrl_clk``). At depth 30 a
  tile holds 9,134 flip-flops, so 8 chains would hold 1,142 each.

Sizes
-----

The first synthesis set ``CHILD_DEPTH``. The plan estimated a tile of about
32,000 instances and a top of about 28,000 of its own. At the largest accepted
depth the tile comes to little more than half the planned size, so
``CHILD_DEPTH`` = 30, the nearest, is taken, and the planned sizes below are
corrected. The
locked cell ceilings (64,000 and 56,000) are unchanged.

===============================  ==================  ==================
figure                           tile                top (own cells)
===============================  ==================  ==================
synthesized cells, depth 24      15,085              --
synthesized cells, depth 30      17,653              31,040
flip-flops                       9,134               11,711
clock gates                      120                 1,030
cells as placed (run t7, r5)     19,903              50,286
corrected planned size           20,000 instances    31,000 cells
===============================  ==================  ==================

The top's placed count includes the tap cells and the buffers that repair
adds along the spine. The mask store alone holds 9,080 of the top's flip-flops
(two read ports and 1,024 clock gates).

The tile's placed cell area is 4,537 um2 (run t7), so at 62% the core is
about 7,350 um2. With h = 1.5 w that gives w = 70.0 um and h = 105.0 um. The
tile step w + c = 80 um is four times the 20 um strap pitch.

The die follows: S = 4w + 3c + 2m with a 32 um west margin (below), so S =
350.0 um and the die area is 122,500 um2. The spine between the rows is
S - 2h - 2m = 123.9 um tall.

Floorplan
---------

The die is square with side S. Two rows of four tiles flank an east-west spine
that holds the SRAMs and the top logic. Tiles are w wide and h = 1.5 w tall.
The north row (``u_tile_0`` to ``u_tile_3``, west to east) is placed at R0 with
its PE edge north. The south row (``u_tile_4`` to ``u_tile_7``) is mirrored
(MX) with its PE edge south.

* The tile outline comes from the tile's cell area at 62% utilization.
* The tile step w + c is a whole multiple of the 20 um pitch of same-rail M7
  straps, so every tile column sees the top's straps at the same offsets and
  one tile IR run covers all eight copies. The tiles sit on the 36 nm M3
  pitch, so that their pins lie on the top's tracks, and the steps are
  79.992 and 80.028 um. The feed points differ by at most 0.036 um between
  tiles, which the script that writes the tile's supply sources checks.
* Channels between tiles are c = 10 um, and the margin on every edge is 8 um
  for the top's port buffers. S = 4w + 3c + 2m, and the spine between the rows
  is S - 2h - 2m tall.
* The west margin is 32 um. With 8 um the first global route put 19% of the
  die over capacity, since the strips between the macros and the tile rows
  cannot carry the 256-bit fill buses east and west (the tiles block M2 to M6
  and M7 runs north and south only).
* Spine, west to east: port logic (fill registers, control port, reset
  synchronizers, scan ports), then the four banks, with the drain register,
  mask store, multicast root, retire logic and March engine at the die's
  centre line. Each multicast register sits on a strip beside the channel
  between its two tile columns, and each bank's write multiplexers in the
  channel between its two macros.
* In the tile, the fill and reset registers stand in a band at the spine edge
  at 36% utilization, which leaves room for the hold buffers of
  ``fill_data``.
* Macros stay upright (R0 or MY), because their M4 pins and supply stripes
  must stay horizontal. The two macros of a bank face each other across a
  channel that holds the bank's input registers and hold buffers.
* The global buffer and control ports sit on the west edge, and each tile
  row's PE ports on its outer edge. The clock enters at the southwest corner.
* Inside a tile, four child columns of w/4, with the fill lane entering at the
  spine edge and the read multiplexers and PE pins at the outer edge.

Clocking
--------

The tile's tree is built from LVT buffers and reaches its flip-flops in 233 to
284 ps with 51 ps of skew (run t12). The top's ``clk`` enters at the
southwest corner and runs on a locked trunk of four LVT ``BUFx16f`` buffers to
the centre node in the spine, on a rule of double width and spacing. From the
centre node two branches leave:

* The tiles' branch, an H-tree of LVT ``BUFx16f`` buffers: two half nodes in
  the band under the macros, four column nodes on the spine's centre line,
  and from each column node one wire to the clock pins of its north and south
  tile. The centre node stands 10 um west of the middle between the half
  nodes, because the west columns span 80 um and the east ones 74 um, and on
  the first routed layout the west tiles' pins came 6.5 ps (SS) and 4.9 ps
  (FF) late.
* The register branch, a chain of six SLVT ``BUFx4``, an LVT ``BUFx16f``
  root and the register tree that the tree builder makes from SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12``. Each SRAM gets
  a buffer of its own beside its clock pin, fed as the nearest leaf of the
  register tree.

``ctrl_clk`` enters beside ``clk`` and has a tree of its own for the 50 flops
of the control port's ``ctrl_clk`` side. In ``shift`` both clocks run at
100 MHz on the same trees, so the shift window is the func window at hold and
keeps more than 6 ns of setup (the flow's PE report).

The PE inputs set the balance between the two branches. They pass the top
through port buffers only, and sign-off times them from the reference register
of the port budgets (the top's flip-flop nearest the mean ``clk`` arrival,
picked anew at each corner) to the tiles' clock pins. Both clock paths are
derated, and no common path is credited to an input path. Setup at SS
therefore grows with the tiles' lag behind the reference, and hold at FF
shrinks with it, so the window holds at both ends only if the lag is nearly
the same at SS and at FF. The tile pads its own short PE paths for 45 ps, and
the top pads the PE inputs only where they miss hold outright, since a pad
buffer costs about 30 ps of setup at SS for 14 ps of hold at FF.

Release 1.1 missed this. Its register branch was LVT cells alone (a chain of
three ``BUFx4``, the root and an LVT tree), which slow down more from FF to SS
than the tiles' branch, whose H-tree wires do not slow down at all. The
register branch stays as cells and is given SLVT buffers, which slow down less
from FF to SS than LVT ones (1.5 to 1.7 times against 1.6 to 1.9 in the kit's
tables at these loads). The table gives the paths from the centre node to a
flop at the tile's mean arrival and to the reference register, timed flat
(both levels' netlists and parasitics, ``make respin-clock-branches`` and
``make eco-clock-branches``). Release
1.1 is the layout of ``9115006``; the respin is its run n7
(``runs/respin.rst``).

==============================  ======  ==============  ==============  ===========
path from the centre node       corner  cells (ps)      wires (ps)      SS over FF
==============================  ======  ==============  ==============  ===========
release 1.1, tiles' branch      SS      282.3 (77%)     84.8 (23%)      1.57
                                FF      161.6 (69%)     72.1 (31%)
release 1.1, register branch    SS      323.3 (93%)     25.4 (7%)       1.75
                                FF      171.4 (86%)     27.4 (14%)
respin, tiles' branch           SS      299.4 (79%)     77.7 (21%)      1.55
                                FF      164.6 (68%)     78.6 (32%)
respin, register branch         SS      343.4 (94%)     20.7 (6%)       1.64
                                FF      198.3 (89%)     24.2 (11%)
==============================  ======  ==============  ==============  ===========

The trunk ahead of the centre node is shared: 131.9 ps of cells and 42.2 ps of
wire at SS, 74.0 and 41.6 ps at FF, on both layouts within 5 ps. The lag of
the tiles' flip-flops (their mean) behind the reference register is:

==========  =======  ========  ========  ==========
tile        layout   SS (ps)   FF (ps)   FF - SS
==========  =======  ========  ========  ==========
u_tile_4    1.1      18.4      34.9      16.5
u_tile_4    respin   12.9      20.7      7.8
u_tile_3    1.1      14.5      33.1      18.7
u_tile_3    respin   10.0      19.1      9.1
==========  =======  ========  ========  ==========

Also weighed:

* Repeaters in the H-tree, so that both branches are cell-dominated. One more
  ``BUFx16f`` level before the tiles' pins adds about 38 ps at SS and 21 ps at
  FF, the same spread as the register branch, but the register branch must
  then gain the same delay at both corners to keep the mean, which only wire
  gives: about 150 um of double-width clock wire in the spine's congested
  centre, 8 or 16 more clock buffers, and 30 to 40 ps more insertion.
* The top's registers fed from taps of the H-tree beside the tiles. The
  register tree would share the half and column nodes, but sign-off credits
  no common path to the PE inputs, and the measured pieces put the tiles
  5 to 10 ps ahead of the reference with no chain at all. The tree would have
  to be 25 to 30 ps faster and split into four trees, one for each column
  node, balanced against each other.
* Both cost more insertion, clock power and spine tracks than SLVT cells in
  the register branch, which change no wire. The respin's register tree has
  101 leaf buffers against 175, and its SLVT buffers are barred from every
  other use (``settings(dont_use)``), so repair keeps to RVT and LVT.

The chain is not left to the estimate made at the tree stage: on four routed
layouts that estimate put the lag 10 to 13 ps off at SS. The chain is given
outright in the settings, as measured on the routed layout with the flow's
PE report and sign-off's ``slack`` check. The window expected at both ends
and the one measured are in ``runs/pe_window.rst``. Across the block the
insertion is at most 574.7 ps at SS, within the 650 ps limit, and the skew
across the block is 57.0 ps at SS (``make respin-flat-timing``, run n7).

Scan chains
-----------

Chains are stitched by location after global placement: strips of one child
column or spine area, each chain in one clock domain, with the first stages
of synchronizers at the head of their chain so that no chain ends on one.
The tile has 9 chains of 1,014 to 1,015 flip-flops. The top has 72 chains
through the tiles, 11 of 1,055 to 1,056 flip-flops on ``clk`` and one of 50 on
``ctrl_clk``. The control reset flush of release 1.1 adds three flip-flops to
chain 72 (1,058) and four to chain 83 (54). The kit's scan flip-flop has only
an inverting output, so every chain inverts at each stage, which the shift
test counts.

Spare cells
-----------

The respin's top carries spare cells, so that a later functional fix can be
made in the metal layers alone, with every cell of the base layers keeping its
master and its place (sign-off's frozen check with ``base_layers``). The tile
gets none.

They are sized from the control reset flush of release 1.1, which took seven
scan flip-flops and eleven gates (INV, AO21, AOI211, AND3 and AND4) from the
full library (Functional ECO: control reset flush, In the layout). Built from
the spare kinds below, its three- and four-input gates take two cells each,
about 18 gates in all. The control port gets room for one fix of that size,
with a flip-flop and two gates in hand. The spine and the fill port run on
``clk`` alone, so a fix there needs no synchronizer, and each gets four
flip-flops and 16 gates.

=====  ================================================  ==============  =====  =====  ==========
group  placed among                                      centroid (um)   gates  flops  gates' Vt
=====  ================================================  ==============  =====  =====  ==========
spine  ``u_retire.free_credit``, ``u_retire.pending``,   (192.9, 224.5)  16     4      LVT
       ``u_retire.has_pending``,
       ``u_drain.free_entries``, ``u_drain.has_free``,
       ``u_multicast.fill_valid``
ctrl   every cell of ``u_ctrl_port``                     (65.8, 231.4)   20     8      RVT
fill   ``u_fill_port.held``, ``u_fill_port.gbuf_ready``  (81.9, 233.2)   16     4      LVT
=====  ================================================  ==============  =====  =====  ==========

* spine: the spine credit register and the two sets of counters that count
  the credits down (pending credits in ``retire``, free entries in
  ``drain``) meet the multicast valid register in the spine's north band at
  the die's centre.
* ctrl: the port has a ``ctrl_clk`` side (x = 0 to 60 um) and a ``clk`` side
  near x = 135 um, so its spares spread over the whole port.
* fill: the occupancy count and the ready register. The rest of the port is
  the 256-bit fill register in the west margin, which holds data only, and
  the tail pointer beside the banks.

==========  ==================  =====  ====  ====
kind        cell                spine  ctrl  fill
==========  ==================  =====  ====  ====
flop        ``SDFHx1`` (RVT)    4      8     4
nand2       ``NAND2x1``         3      3     3
nor2        ``NOR2x1``          3      3     3
inv         ``INVx1``           2      3     2
buf         ``BUFx2``           1      2     1
aoi21       ``AOI21x1``         2      2     2
oai21       ``OAI21x1``         2      2     2
aoi22       ``AOI22x1``         0      1     0
ao22        ``AO22x1``          1      2     1
xor2        ``XOR2x1``          2      2     2
tie         ``TIELOx1`` (RVT)   20     28    20
==========  ==================  =====  ====  ====

* The kit has no multiplexer cell, so an AO22 with an inverter on the select
  stands in for one. Each gate takes the smallest size that the flow does not
  bar.
* A metal-only fix cannot change a cell's threshold voltage. The spine's
  spares sit by the retire decision with its arriving credits, one of the
  binding paths, and the fill port's by the 280 ps ``gbuf_*`` budgets, so
  their gates are LVT. The control port runs at 200 MHz and takes RVT. The
  flip-flops are RVT, the only sequential library.
* Each spare has a tie cell of its own beside it, which holds every input low
  (on a flip-flop D, SE, SI and CLK). Outputs are left open. A fix frees a
  spare by cutting its one short tie net, and the other spares stay tied.
* No spare flip-flop is clocked or on a scan chain, so the clock trees and
  the chains stay as released until a fix uses one. The fix then adds it to
  the nearest leaf of its clock and to a chain.

``flow/spare_cells.tcl`` makes them in the placement stage, after the chains
are stitched and before the first detailed placement, from
``settings(spare_masters)`` and ``settings(spare_cells)``. A level without
these settings gets no spares. For each group the script takes the box that
holds the middle 80% of the group's cells in x and in y (at least 10 um a
side), lays a grid of about one point a spare over it, drops the points inside
a macro or a tile with its halo, and keeps those nearest the centroid. Spares
are named ``spare_<group>_<kind>_<n>``, their tie cells add ``_tie`` and their
tie nets ``_low``. Every cell count and area of the layout counts the
``spare_`` cells apart from the function's cells. The synthesized netlist has
none.

The gates, the tie cells and the tie nets are under dont_touch, since repair
otherwise splits the tie nets and gives each input a tie cell of its own. The
flip-flops are left free. No stage touches a free spare flip-flop (the
trial below), and a held one would stop the tree builder once a fix hangs it
on a clock, since a held cell's pins cannot be reconnected. For the same
reason a fix must lift dont_touch from a spare and from its tie net before it
rewires either.

On the released top's placed database (commit ``1ff2619``, the script and the
settings above, then detailed placement), the spares land as follows. The 68
spares and their 68 ties add 14.1 um2 of cells, 0.17% of the top's signed-off
8,296.95 um2.

=====  ======  ==========================================
group  spares  distance to the centroid, mean / most (um)
=====  ======  ==========================================
spine  20      10.1 / 16.7
ctrl   28      24.9 / 45.8
fill   20      2.8 / 4.4
=====  ======  ==========================================

No spare moved more than 1.1 um when legalized. A second trial ran the
released netlist with the spares from the scan step through the final stage.
Every spare kept its cell, its tie and its place (within 2 um of placement),
the trees found the released 11,613 and 50 sinks, the chains kept their
lengths, and the final layout had no DRC or antenna violation. Sign-off's
structure, equivalence and constrained checks on that layout passed with no
entry for the spares.

Power grid and bumps
--------------------

Both levels carry VDD and VSS on followpin rails in M1 and M2 and on strap
pairs above them. The tile's grid ends in horizontal M6 straps, which are its
supply pins. The top runs vertical M7 straps over the tiles and the spine,
then M8 and M9 meshes under a 40 um bump array. The grids are built by the
layout tool's grid generator in the pdn step of each level
(``flow/buffet_tile/pdn.tcl`` and ``flow/operand_buffet/pdn.tcl``). Sizes
below are in um, and positions are strap centre lines.

Tile grid
~~~~~~~~~

==========  ==========  =====  =======  =====  ============================  =========
layer       direction   width  spacing  pitch  first straps                  count
==========  ==========  =====  =======  =====  ============================  =========
M1, M2      horizontal  0.018  --       0.54   followpin, from y = 0         195 a net
M5          vertical    0.12   0.072    2.7    VSS x = 1.146, VDD x = 1.338  26 pairs
M6          horizontal  0.288  0.096    5.4    VSS y = 1.023, VDD y = 1.407  20 pairs
==========  ==========  =====  =======  =====  ============================  =========

* Pitches are same-rail pitches. VDD follows VSS at the width plus the
  spacing (0.192 on M5, 0.384 on M6).
* The M5 and M6 offsets are computed in the pdn step so that the pairs sit
  centred on the tile. For a side of length L, n = floor((L - (w + s) - w) /
  p) + 1 pairs fit, and the offset is (L - (n - 1) p - (w + s)) / 2, rounded
  to 1 nm. The step prints both (``tile straps: M5 from x = 1.146 um at 2.7
  um, M6 from y = 1.023 um at 5.4 um`` for the 69.984 x 105.03 um tile).
* M3 and M4 carry no supply and stay free for the read multiplexers and the
  fill lanes.
* The grid's pins are on M6. The abstract's VDD and VSS pins hold the M6
  straps and the M1 and M2 rails.
* The bottom and top rows are blocked for placement, apart from the tap and
  end cells already in them, because the M3 pins above those rails leave few
  via stacks from M2 to M5.

==========  =======================================================
layers      vias (default rules)
==========  =======================================================
M1 to M2    one array along each rail, 18 nm cuts at a 36 nm pitch
M2 to M5    stacked V2, V3 and V4 vias where M5 crosses a rail
M5 to M6    1 x 2 cuts of 24 x 288 nm (rule ``M6_M5widePWR1p152``)
==========  =======================================================

Top grid
~~~~~~~~

The top has a core grid over the whole die, a second grid on each tile
(``tiles``) and one on each SRAM macro (``macros``).

==========  ==========  =====  =======  =====  ==========================================
layer       direction   width  spacing  pitch  first straps and extent
==========  ==========  =====  =======  =====  ==========================================
M1, M2      horizontal  0.018  --       0.54   followpin, in the rows of the spine and
                                               margins (the channel rows are cut)
M5          vertical    0.12   0.072    5.4    VSS x = 0.3, VDD x = 0.492, cut at the tiles
M6          horizontal  0.288  0.096    5.4    VSS y = 0.513, VDD y = 0.897, cut at the
                                               tiles
M7 core     vertical    0.544  4.456    20     VDD x = 14.504, VSS x = 19.504, cut at the
                                               tiles
M7 tiles    vertical    0.544  4.456    10     VDD 2.5 and VSS 7.5 from each tile's west
                                               edge, over the tile
M8          horizontal  1.8    3.2      10     VSS y = 2.5, VDD y = 7.5
M9          vertical    1.8    --       10     VDD x = 2.492, VSS x = 7.492, the top's
                                               supply pins
==========  ==========  =====  =======  =====  ==========================================

* The M7 spacing of 4.456 puts VDD and VSS 5 um apart. The core grid's M7
  offset is computed in the pdn step from the placed ``u_tile_0``, as its x
  modulo 20 plus 2.5, so that VDD stands 2.5 um east of the tile's west edge
  (32.004 modulo 20 + 2.5 = 14.504).
* M8 and M9 are 1.8 um wide, just under the 2 um width limit, with VDD and VSS
  alternating every 5 um. No signal is routed above M7.
* The M9 pitch and offsets come from the bump list in the pdn step. The pitch
  is the bump column pitch over four (10 um), and each net's offset is the
  least x of its source points modulo that pitch. Every source point therefore
  lies on an M9 strap of its net.
* The ``macros`` grid has a 2 um halo and joins the core grid's M5 straps to
  the M4 supply stripes of each ``fakeram_256x128``.

==========  ==========  =============================================
layers      cut pitch   vias in the layout
==========  ==========  =============================================
M1 to M5    default     as in the tile
M4 to M5    default     at the macros' M4 stripes
M6 to M7    0.078       4 x 7 cuts of 32 nm, in both M7 grids
M7 to M8    default     up to 23 x 7 cuts of 32 nm at a 78 nm pitch
M8 to M9    0.114       16 x 16 cuts of 40 nm
==========  ==========  =============================================

The two cut pitches are set because the default vias broke a rule. Between M6
and M7 they stood too close for the V6 spacing rule, and between M8 and M9
they broke the stream-out of the wide straps.

Tile supply
~~~~~~~~~~~

The tile's M6 straps are fed by vias from the top's M7 straps that cross them.
Only the straps of the ``tiles`` grid cross a tile: the grid generator cuts
the core grid's M7 at every tile, because the tile has an instance grid of
its own, so the core straps run only in the spine, the channels and the
margins. The ``tiles`` grid has a same-rail pitch of 10 um, half the core's,
so every M6 strap of the tile is fed every 10 um on each rail.

=====  ============================  ===============  ======================
net    M7 over the tile (x from its  vias on each M7  M6 straps (y from the
       west edge)                                     tile's origin)
=====  ============================  ===============  ======================
VDD    2.5 + 10 k, k = 0 to 6        20               1.407 + 5.4 j
VSS    7.5 + 10 k, k = 0 to 6        20               1.023 + 5.4 j
=====  ============================  ===============  ======================

* j runs from 0 to 19. In the south row (MX) the straps stand at 105.03 - y
  above the tile's placed origin.
* The last VSS strap over a tile, at 67.5 um, stands 2.5 um inside its east
  edge. The ``tiles`` grid also leaves one M7 pair in the channel east of each
  tile column, which spans the tile rows but crosses no tile.
* The M6 to M7 vias of the ``tiles`` grid use the 0.078 um cut pitch, like
  those of the core grid.

The tile's own IR analysis is fed at these crossings (see Generated files
below). ``flow/tile_sources.py`` keeps only the crossings that every one of
the eight tiles has, so the tile's source file lists seven points a rail on
each M6 strap, 140 a rail, all of them connected in the layout.

Strap pitch and tile step
~~~~~~~~~~~~~~~~~~~~~~~~~

The same-rail M7 pitch of 20 um is a setting of both levels
(``settings(strap_pitch)``), and the tile step is derived from it.

* The tile's floorplan takes as its step the least multiple of 20 um for which
  the cells fit at 62% utilization in a tile of width step - 10 um and height
  1.5 times the width. With the 4,363 um2 of cells counted in the floorplan
  step that is 80 um, since at 60 um the tile would hold only 2,325 um2. The
  width is then 1,296 sites (69.984 um) and the height 389 rows (105.03 um).
* The top rounds the tile width plus the 10 um channel up to a multiple of
  20 um, which again gives 80 um, and takes the channel as 80 - 69.984 =
  10.016 um.
* Each tile's x is snapped to the 0.036 um M3 pitch, which puts the tile
  columns at 32.004, 111.996, 191.988 and 272.016 um with steps of 79.992,
  79.992 and 80.028 um.
* A step of 80 um is four core M7 pitches, so the core straps stand at the
  same place against every tile column, 2.488 to 2.516 um from its west edge.
  The ``tiles`` grid is placed from each tile's own origin and stands at
  exactly 2.5 + 10 k and 7.5 + 10 k um in every tile.

Bumps
~~~~~

The bump array is written by ``flow/bumps.py`` from its defaults. The die size
is one of them and is not read from the layout. The top's pdn step stops with
an error if a pad falls outside the die.

=========================  =========================================================
figure                     value
=========================  =========================================================
die                        349.984 x 349.984 um (``--width``, ``--height``)
pitch                      40 um in both directions (``--pitch``)
pad                        16 um square (``--pad``)
array                      9 x 9 = 81 bumps, int((349.984 - 16) / 40) + 1 a side
first centre               (14.992, 14.992), with the array centred on the die
nets                       VDD where column + row is even (41 bumps), VSS where it
                           is odd (40 bumps)
M9 strap of a bump         x - 2.5 for VDD, x + 2.5 for VSS (``--strap_shift``)
source points              4 a bump (``--points``), 164 on VDD and 160 on VSS
=========================  =========================================================

A bump's current enters its own net's M9 strap at four points spread over the
pad, from 2 um inside its lower edge at a step of (16 - 4) / 3 = 4 um. For a
bump centred at (x, y):

=========  ===========  ==================================
bump net   source x     source y
=========  ===========  ==================================
VDD        x - 2.5      y - 6, y - 2, y + 2 and y + 6
VSS        x + 2.5      y - 6, y - 2, y + 2 and y + 6
=========  ===========  ==================================

The first bump (VDD at 14.992, 14.992) thus has its points at x = 12.492 and
y = 8.992, 12.992, 16.992 and 20.992.

Generated files
~~~~~~~~~~~~~~~

The bump list and both levels' power source files are generated and are not
edited by hand. ``make signoff-sources`` writes all three. It depends on both
levels' ``final.def``, which only the tile's sources are read from. Each file
begins with a ``# Generated by`` line that names the command.

=======================================  ======================================  ===========================
file                                     contents                                written by
=======================================  ======================================  ===========================
``flow/operand_buffet/bumps.csv``        bump centres and source points (net,    ``flow/bumps.py``
                                         kind, x_um, y_um), read by the top's
                                         pdn step
``signoff/operand_buffet_power.toml``    the top's sources, ``["M9", x, y]``     ``flow/bumps.py --toml``
``signoff/buffet_tile_power.toml``       the tile's sources, ``["M6", x, y]``    ``flow/tile_sources.py``
=======================================  ======================================  ===========================

``flow/tile_sources.py`` reads the tile's and the top's ``final.def``. For each
net it takes the x of the top's M7 straps inside each of the eight tiles,
against the tile's west edge, and stops with an error if the tiles see
different counts or a crossing spreads more than 0.1 um over the tiles
(``--tolerance``). It writes the mean x of each crossing against every M6
strap of that net in the tile, which makes 140 points a net in the current
file.

Shares of the drop
~~~~~~~~~~~~~~~~~~

* Tile: M1 and M2 followpin rails, M5 vertical straps at a 2.7 um pitch and M6
  horizontal straps at 5.4 um, block pins on M6. M3 and M4 stay free for the
  read multiplexers and fill lanes. The two edge rows hold no cells, because
  the M3 pins above the edge rails leave them almost no via stacks to M5.
* Top: rails in the spine, M5 straps over each macro to reach its M4 supply
  stripes, M7 vertical straps at a same-rail pitch of 20 um over the spine, the
  channels and the margins, and a second set at 10 um over each tile, so that
  each tile's M6 strap is fed every 10 um on each rail. M8 and M9 carry 1.8 um straps with VDD
  and VSS alternating every 5 um, fed from a 40 um bump array of 16 um pads
  with VDD and VSS alternating. The M9 straps run 2.5 um either side of each
  bump centre, and each bump is described as four source points on them.
* Static drop scales with current, so 3% at 1.25 times peak power is 2.4% at
  peak. The tile takes 0.5% and the top 1.9%. The tile's own analysis is fed
  only where the top's M7 crosses its M6 pins, so its share includes the drop
  along M6. Peak power is the workload run with random operands, every line
  broadcast and every row reading, with each SRAM taken at 3 mW.
* Sign-off judges each level's drop at the workload's power, which is peak
  power, against its share of 2.4%. The project's own sum (``scripts/ir_sum.py``)
  scales both levels by 1.25 and adds them against 3% a rail.

Shapes inside the outline
-------------------------

Release 1.3 keeps every shape of both levels' wiring inside the outline that
the level's abstract states. It is a metal-only ECO on release 1.2's routed
tile and respin top (``flow/edge_eco.tcl``, run by ``make edge-flow``).

Cause
~~~~~

Both levels' rows start on the die edge: the tile's rows fill its die from
south to north, and the top's first row lies on its south edge. The grid
generator centres the followpin rails on the row boundaries, so each edge
rail lies half its width (9 nm) past the die, with the V1 array that joins
its M1 and M2 rails. Where an M5 strap crosses an edge rail, the generator
puts a stack of VIA23, VIA34 and VIA45 with an M3 fill patch, whose pads
reach 17 nm (M3), 12 nm (M4) and 23 nm (M5) past the edge, and it extends
the strap over the pad. At the top, the M9 straps and the M9 supply pins also
start 9 nm below the die. The pdn step draws all of them: the tile's
``pdn.def``, ``route.def`` and ``final.def`` hold the same 62 special shapes
on its edges. Pin access, routing and repair add none.

The abstract clips its obstructions to the outline, so the top's router never
saw the tile's pads. On release 1.2's layouts the outline check finds:

=========  =====  =========================================================
level      edge   own pieces beyond the outline (net)
=========  =====  =========================================================
tile       south  VSS: M1 rail in 3 pieces between the taps, M2 rail, 1944
                  V1 cuts, 8 stacks (V2, M3, V3, M4, V4, M5)
tile       north  VDD: the same with 6 stacks
top        south  VSS: M2 rail, 9721 V1 cuts, 32 stacks; VDD and VSS: 70
                  M9 straps and 70 M9 pin shapes
=========  =====  =========================================================

The one top wire within 20 nm of any of these shapes, on M1 to M5 and V1 to
V4 in all eight tiles, is ``net62383``'s M3 end below ``u_tile_2``. No top
shape overlaps one. Releases 1.0 and 1.1 have the same corner by
``u_tile_0``.

The kit's cells draw their M1 rails and their V0 rail contacts 9 nm across
the cell boundary as well. These are the tile's eight tap cells in its edge
rows and the top's whole south row. A metal-only change cannot move them, so
the outline check lists them apart, as waived with that reason, and fails on
any wiring of the level's own that lies past the outline beyond them. The top's
own M1 rail lies within its cells' rails.

The change
~~~~~~~~~~

Each stack moves 27 nm inward, the M5 pad's 23 nm and 4 nm to spare, with
its M3 fill patch. An own V1 pair (two 18 nm cuts at 18 nm, as in the grid's
arrays) joins it to the M1 rail through an M1 pad of 90 x 45 nm. Its M2 is
VIA23's own, 100 x 18 nm, since the kit wants each V1 cut exactly as wide as
its M2 line (V1.M2.AUX.2). A wider M2 pad, tried first, broke that rule at
every cut. The M1 pad stands over tap or filler cells only, which have no M1
of their own there, and the stage stops if it would not. The edge M2 rails
and their V1 arrays go, since nothing else uses them. The tile's M1 edge rails
move inside (0 to 18 nm from the edge), which the rows allow because only tap
cells stand in them. The top's M1 rail stays, because it is its cells' own.
Straps and supply pins are clipped to the die. Signal wires that come within
50 nm of a new shape are routed again.

==============================  ====================  ====================
item                            tile                  top
==============================  ====================  ====================
stacks moved inside             14                    32
M2 edge rails and V1 arrays     2 and 2, removed      1 and 1, removed
M1 edge rails                   2, moved inside       1, kept
M5 strap ends clipped           14                    32
M9 straps and pins clipped      none                  70 and 70
supply pin shapes               4 M2 removed, 4 M1    1 M2 removed, 1 M1
                                moved inside          clipped
signal nets routed again        2                     0
cells added, moved, removed     0                     0
==============================  ====================  ====================

The tile's two signal nets (``fill_data[128]`` and ``pe_rd_offset[10]``) come
out of the router on the same wires. Cells, placement, base layers, outline,
clock tree, signal pins and pin order are kept at both levels, as are V5 and
M6 of the tile and V5 to V8 and M6 to M8 of the top. The supply pins change
because the edge rails carry pin shapes at their ends. The top takes the new
tile's GDS, abstract and timing views. The sign-off configurations
(``signoff/buffet_tile_edge.toml`` and ``signoff/operand_buffet_edge.toml``)
freeze the rest against release 1.2 and bound ``nets_rerouted`` at 6 and 4
(the two supply nets, the tile's two signal nets, and two to spare) and the
added, moved, removed and resized cells at 0. Sign-off reads 2 at both
levels: the supply nets, as the tile's two signal nets came back on the same
wires.

Later layouts
~~~~~~~~~~~~~

The cause lies in the floorplan, so a later layout keeps its rows one row
(0.27 um) off the north and south die edges with ``settings(edge_row_inset)``
(rows, 0 when unset) in the floorplan step of both levels. The edge rails
and the cells' rails then lie inside the outline. The tile's fence bands and
its two blocked edge rows count from the first and last rows, not from the
die. Releases 1.0 to 1.2 do not set it, so their layouts build as before.
Trials of both levels' floorplan and pdn steps with the setting at 1 (level
folders not kept) put the rows from 0.27 um up, blocked the tile's first and
last rows, and left no supply shape or supply pin past the die, M9 included.
No layout has been placed or routed with it, so the metal-only stage stays
the way to fix a routed layout.

Power recovery
--------------

At the workload (the specification's peak: random operands, every drain
broadcast, every row reading), sign-off's power check gave release 1.3
12.31 mW a tile and 192.50 mW for the top. Chip integration places 64 copies
of the block, so release 1.4 aims at 10.5 mW a tile and 180.0 mW for the top,
with every other target kept. Both are goals on sign-off's ``power_mw`` in
the release 1.4 configurations, from the same workload run, window and
``power.macro_mw`` as release 1.3. ``runs/power_breakdown.rst`` breaks both
levels down by what the cells do (``scripts/power_breakdown.py`` on the power
check's instance table and the routed DEF).

Release 1.3's tile, from its release run:

============================  =======  ========  =====
row                           cells    mW        share
============================  =======  ========  =====
entry flops                   7,680    3.412     27.7%
clock network                 825      2.026     16.5%
pipeline and control flops    942      1.722     14.0%
fill-bus buffers              346      1.224     9.9%
output registers              256      0.982     8.0%
fill registers                256      0.835     6.8%
other repair buffers          1,078    0.736     6.0%
hold buffers                  5,226    0.594     4.8%
read mux                      3,328    0.444     3.6%
control logic, port buffers   4,866    0.259     2.1%
clock gates                   120      0.077     0.6%
============================  =======  ========  =====

The top's 192.50 mW are its instance table (70.02 mW), the eight tiles at
their own run's 12.31 mW (98.48 mW) and ``power.macro_mw`` of the eight
SRAMs (3.0 mW each, 24.0 mW). The instance table holds the SRAMs at what
their Liberty gives (34.01 mW, about 4.25 mW each), so the top's own cells
take 36.01 mW. Neither 70.02 mW nor 35.5 mW counts the 3 mW of each SRAM.
The release 1.2 record's "own cells take 70.02 mW" counts the SRAMs'
Liberty power with the cells and is corrected there; the 35.5 mW of the
static IR record is the own cells alone.

Fill word gated per group
~~~~~~~~~~~~~~~~~~~~~~~~~

* Cause: the row "entry flops". Each entry is clocked only in the cycle that
  writes it, but its 64 data pins follow the fill word in every cycle. Their
  internal power is 3.33 mW of the row, for 7,680 flops that each store a
  word once in 30 fills.
* Change: the entries stand in the read mux's groups of
  ``GROUP_ENTRIES`` = 6. Each group takes the fill word through AND gates
  opened by its own write, ``fill_valid`` with the tail bit of one of its
  entries (``BUFFET_FILL_GATING`` in ``rtl/buffet_pkg.sv``, set by the release
  1.4 design files). An entry is clocked only when ``fill_valid`` and its own
  tail bit are high, so its group's gates are open whenever it stores.
* Estimated saving: with a fill in every cycle the tail stays six cycles in a
  group, so a group's data pins change in at most 7 of 30 cycles, and about
  three quarters of the 3.33 mW go (2.5 mW). The gates take some 0.2 mW, and
  the fill bus drives one gate input a group in place of six data pins, which
  lightens the fill-bus buffers and fill registers (2.06 mW together). We
  expected about 9.8 mW a tile and, with the tiles alone, about 173 mW for the
  top.
* Cost: 1,280 gates a tile (synthesis maps them as 1,310 NOR2 on the
  inverted word, 763 cells and 92 um2 more in all). The outline holds, as the
  scan-counted cell area (4,455.5 um2) stays below the 4,557 um2 that 70 x
  105 um takes at 62%. The gate stands on the path from the fill register to
  the entries, which is register to register inside the tile with some
  400 ps to spare. The fill port's input budget (port to fill register), the
  entry clock gates' enables and the read path to the PE ports keep their
  logic. The PE input paths are placed and routed again with the rest, and
  the tile's ECO stage pads their short branches for hold
  (``flow/hold_branches.tcl``).
* What stays equal: every port, cycle for cycle, as no register, state or
  clock changes (checked by comparing the bench's port traces on both RTLs
  in every run); throughput and the three latencies; scan, since shift
  selects the scan input and the gate lies only on the data input; BIST,
  which is at the top; the resets, as entries have none.
* Seen that it works: the bench counts the data-pin changes of entries whose
  group was not written in the cycle or the one before, which must stay at 0.

Other rows
~~~~~~~~~~

* Output registers (0.98 mW): ``pe_data`` loads the read word in every cycle
  and reads as zero between reads. Holding it would change the port, and at
  the workload every row reads in every cycle. Not taken.
* Fill registers (0.84 mW): they load in every cycle. Gating them with
  ``fill_valid`` saves only in cycles without a fill, and the tile cannot
  see the workload's fill rate ahead. Not taken while the first change meets
  the target.
* Clock network (2.03 mW): the entries are already gated, one gate an entry.
  The rest clocks registers that change in every cycle at the workload.
* Hold buffers (0.59 mW): the gate adds delay on the fill path, which needs
  fewer of them.
* Top: the tiles take 98.5 mW, so the tile's change alone brings the top
  under 180.0 mW. The top's own rows (clock network 6.64 mW, repeaters to
  the tiles' ``fill_data`` 6.35 mW, other repair buffers 5.11 mW) are not
  changed in release 1.4.

PE window of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

The first layouts of release 1.4 missed the PE inputs' hold at FF at the top
by 2.4 ps (design review, P1). The top's PE window is its setup at SS against
its hold at FF, so what costs it is delay that the slow corner stretches more
than the fast one. On the new tile, the repair's RVT hold buffers at the PE
pins and before the request flops stood on the decode paths too: an RVT BUFx2
there took 28.6 ps at SS for 10.8 ps at FF (2.65 times, derates included), the
RVT decode cells about 2.4 times, and the tile's PE decode kept 0.5 ps of
setup at SS.

* Change: the tile's ECO stage (``flow/hold_vt.tcl``) swaps the cells that the
  PE inputs reach, up to the request flops, and the hold buffers at the pins
  to their SLVT twins of the same size, which keeps every place and wire. An
  SLVT BUFx2 takes 17.5 ps at SS for 8.3 ps at FF (2.1 times). It then adds
  SLVT buffers at each pin while the pin's setup keeps 10 ps, and the repair
  on branches (``flow/hold_branches.tcl``, now in SLVT with a 6 ps setup
  floor) pads the short branches until every PE input has 14 ps of hold
  beyond its 45 ps early budget.
* Cost: 1,102 of the tile's 23,410 cells are SLVT (4.7%; the limit is 35%),
  220 buffers are added, and the final cell area grows by 11 um2. The other
  stages keep SLVT barred, as before.
* At the top: the tree built around the new views came out later at the top's
  registers, and five SLVT buffers ahead of the register root, one fewer than
  the respin's chain, set the PE window's middle.
* What stays equal: the RTL, the netlist's function (the final netlists are
  proved equal to the RTL again), every port budget and the floorplan.

Timing budgets
--------------

* Every top port and every tile pin is registered on the inside, except the
  ``pe_*`` ports, which pass through a top-level buffer to the tile's
  registers. The tile's ``pe_*`` pins therefore get the top's 245 ps plus the
  buffer and the wire from the top's pin to the tile's pin.
* Every port of the top has a buffer of its own, 4 um inside the die edge
  level with its pin. On the layouts of ``3c58088`` (flow PE report, run
  r21), a PE input's buffer and wire take 19.1 to 27.9 ps at SS (10.6 to
  14.4 ps at FF) of the 245 ps, which the tile's 300 ps covers with 27 ps to
  spare; a PE output's take 36.4 to 83.5 ps at SS (mean 54.2 ps) from the
  tile's pin to the port, which the top's sign-off judges together with the
  tile's output path against the 245 ps (``runs/top_port_buffers.rst``).
* Spine to tile paths are register to register, split 40% on each side of the
  tile boundary with 20% for the wire between.

The tile's port budgets follow, counted from the mean clock arrival at the
tile's registers.

=================================  ==========  ==========  ==========
tile pins                          input max   output max  input min
=================================  ==========  ==========  ==========
``pe_*``                           300 ps      300 ps      -45 ps
spine pins (fill, reset, credit)   275.8 ps    275.8 ps    0
scan pins in ``func``              206.9 ps    206.9 ps    0
every pin in ``shift``             3 ns        3 ns        0
=================================  ==========  ==========  ==========

At the top, the locked budgets cover the data and control ports in ``func``.
The scan ports take 30% of the period in ``func`` (206.9 ps), and every port
takes 3 ns, 30% of the 10 ns shift period, in ``shift``.

The PE inputs may arrive up to 45 ps early at the fast corner, since the top's
tree reaches its own registers and the tile's clock pin at different times and
the top passes these inputs through buffers only. The tile pads its short
paths for those 45 ps (the constraints have said 45 ps since the first layout;
this plan said 30 until release 1.4), and release 1.4's tile 14 ps more. ``scan_en`` changes only between shift and capture and
is bounded to 2 ns inside the tile.

The paths expected to bind are the retire decision with its arriving
credits, the mask-store read stages, the SRAM output through the bank select
into the drain register (240 ps of derated macro delay), the send decision
into the SRAM pins, and the child's rotate and read.
