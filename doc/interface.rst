Interface
=========

The operand buffet hierarchy has one core clock (``clk``) and one control clock
(``ctrl_clk``). Every data port is synchronous to ``clk``, and the control port
is synchronous to ``ctrl_clk``. Signals are active high unless the name ends in
``_n``. A transfer on a valid and ready pair happens at a rising edge of ``clk``
where both are high.

Edges of ``clk`` are numbered in the examples below. "At edge E" means that the
register in question takes its new value at that edge, so the port shows it
during the cycle that follows.

Parameters
----------

=================  ========  ================================================
name               value     meaning
=================  ========  ================================================
``CHILD_DEPTH``    30        entries in each child buffet (accepted 12 to 30)
``PE_CREDITS``     4         credits that each register file grants at reset
``LINES``          1024      lines in the parent buffet
``TILES``          8         tiles, each with four children
=================  ========  ================================================

``CHILD_DEPTH`` is set by the define ``CHILD_DEPTH_ENTRIES`` and read back in
the ``CONFIG`` register. The child index is c = 4 x tile + row.

Top-level ports (``operand_buffet``)
------------------------------------

====================  ====  =======  ==============================================
port                  dir   width    description
====================  ====  =======  ==============================================
``clk``               in    1        core clock, 1.45 GHz
``rst_n``             in    1        core reset, asynchronous at the pin
``ctrl_clk``          in    1        control clock, 200 MHz, asynchronous to ``clk``
``ctrl_rst_n``        in    1        control reset, asynchronous at the pin
``gbuf_valid``        in    1        a line is offered
``gbuf_ready``        out   1        the parent takes a line at this edge
``gbuf_data``         in    256      line data
``gbuf_mask``         in    8        destination tiles, bit t for tile t
``pe_rd_valid``       in    32       read request, one bit per child
``pe_rd_ready``       out   32       request taken, one bit per child
``pe_rd_offset``      in    160      offset from the read head, 5 bits per child
``pe_rd_shrink``      in    32       the request advances the read head
``pe_data``           out   2048     read word, 64 bits per child
``pe_data_valid``     out   32       ``pe_data`` holds a word for one cycle
``pe_credit``         in    128      credit return, one bit per register file
``ctrl_req``          in    1        control request (four-phase)
``ctrl_ack``          out   1        control acknowledge
``ctrl_we``           in    1        write when high, read when low
``ctrl_addr``         in    6        register word address
``ctrl_wdata``        in    32       write data
``ctrl_rdata``        out   32       read data, valid while ``ctrl_ack`` is high
``scan_en``           in    1        scan shift enable
``scan_in``           in    84       scan chain inputs
``scan_out``          out   84       scan chain outputs
====================  ====  =======  ==============================================

Child c owns bit c of each one-bit-per-child vector, bits [5c+4:5c] of
``pe_rd_offset``, bits [64c+63:64c] of ``pe_data`` and bits [4c+3:4c] of
``pe_credit``, where bit 4c+k belongs to register file k of the row.

Scan chains 0 to 71 run through the tiles (chains 9t to 9t+8 in tile t),
chains 72 to 82 hold the top's ``clk`` registers and chain 83 its ``ctrl_clk``
registers. In the RTL, ``scan_out`` is tied low. The chains are stitched in the
layout.

Tile ports (``buffet_tile``)
----------------------------

The tile carries the same ``pe_*`` ports for its four rows (row r in the
slices of child r), and these on its spine edge:

==================  ====  =====  ==================================================
port                dir   width  description
==================  ====  =====  ==================================================
``clk``             in    1      core clock
``rst_n``           in    1      core reset, synchronous, from the top's pipeline
``fill_valid``      in    1      a line for this tile
``fill_data``       in    256    the line, row r takes bits [64r+63:64r]
``free_credit``     out   4      one pulse for each released entry, per row
``offset_error``    out   4      one pulse for each served out-of-range request
``scan_en``         in    1      scan shift enable
``scan_in``         in    9      scan chain inputs
``scan_out``        out   9      scan chain outputs
==================  ====  =====  ==================================================

Every tile input is registered inside the tile, and every tile output comes
from a register.

Fill port
---------

The global buffer offers a line with ``gbuf_valid``, ``gbuf_data`` and
``gbuf_mask``, and holds them until ``gbuf_ready`` is high at a rising edge.
``gbuf_ready`` comes from a register. It is high when the parent can take a
line at the next edge, counting the 1,024 lines, the write buffer and bank
conflicts. It is low while the core is in reset, while traffic is disabled
(``MODE.traffic_enable`` low) and while a March test runs.

A line with a zero mask is taken and discarded, and sets ``ERROR.zero_mask``.
It holds no line and reaches no tile.

Lines are sent to the tiles in the order in which they were taken. The fill and
the drain each sustain one line per cycle.

Read port of a child
--------------------

Normal operation
~~~~~~~~~~~~~~~~

A PE row issues read requests with ``pe_rd_valid``, ``pe_rd_offset`` and
``pe_rd_shrink``. ``pe_rd_ready`` comes from a register, and at most two taken
requests wait in the child. Requests are served strictly in order. A request
is taken at an edge where ``pe_rd_valid`` and ``pe_rd_ready`` are both high.
Until then the row may change or withdraw it.

The child holds a window of words, those that its tile has received and that
no shrink has passed. The read head points at the oldest word of the window. A
request at offset o reads the word o places after the read head. It waits until
that word has arrived, so the row sees the words of the lines sent to its tile,
in order, with no gap and no repeat.

A request is served only when every register file of the row holds a credit.
Each of the four register files starts with ``PE_CREDITS`` credits after reset,
and the word is sent to all four at once on ``pe_data`` with ``pe_data_valid``
for one cycle. Every register file returns one credit for each word it has
consumed, as a one-cycle pulse on its ``pe_credit`` bit, in the order of the
words. A pulse while that register file's counter already holds
``PE_CREDITS`` is ignored. A register file must never return more credits than
it has received words.

A request may wait only for a word whose line comes fewer than 1,024 lines
after the oldest line that its child holds and has not released, counted in
the order in which the global buffer offers them. Otherwise the parent can
fill with unretired lines for other tiles, and the line the request waits for
can never enter. Zero-mask lines are not counted. Rows may wait on one another
only within the same bound: a row that holds back its shrinks until another
child has a word needs that word's line to come fewer than 1,024 lines after
the oldest line that the row holds and has not released.

A request with ``pe_rd_shrink`` high advances the read head by one when it is
served, so the next request already counts from the new head. The entry that
the head passes is released once all four register files have returned the
credit for the word of that shrinking request. The release frees the entry for
a new fill and sends one ``free_credit`` pulse to the parent.

Latencies
~~~~~~~~~

These hold without contention, with every register file holding a credit and
the word present.

=================================================  =================
event                                              edge
=================================================  =================
request taken (``pe_rd_valid`` and ready high)     A
request served (select register, credits taken)    A+1
``pe_data`` and ``pe_data_valid`` registered        A+2
PE register files sample the word                  A+3
``pe_credit`` returned at once, registered          A+4
entry released, ``free_credit`` registered          A+5
``free_credit`` in the top's spine register         A+6
parent line retired, space freed                   A+7
``gbuf_ready`` rises (parent was full)             A+8
=================================================  =================

A child read takes 2 cycles from the taken request to the word on the port,
and a shrink takes 8 cycles from the taken request to freed parent space. A
child sustains one read per cycle with four credits a register file.

Out-of-range offset
~~~~~~~~~~~~~~~~~~~

A request whose offset is ``CHILD_DEPTH`` or more is served in order as soon as
the register files hold a credit, without waiting for any fill. It returns an
all-zero word with ``pe_data_valid``, takes a credit from each register file
like any word, ignores its shrink bit and pulses ``offset_error``, which sets
``ERROR.offset_range`` at the top.

Parent to child
---------------

The drain sends the line at its send pointer when the line has been written
into the SRAM, traffic is enabled, no March runs, and every child of every
destination tile has a free entry. The drain keeps one free-entry counter for
each child, set to ``CHILD_DEPTH`` by reset, and counts the ``free_credit``
pulses that arrive in the same cycle.

=====================================================  ======
event                                                  edge
=====================================================  ======
line taken on the fill port                            F
line written into the SRAM (earliest)                  F+2
send decision, SRAM read (earliest)                    S = F+3
bank select into the drain register                    S+1
multicast register, west or east                       S+2
tile fill register                                     S+3
child entry written, readable                          S+4
waiting request served                                 S+5
``pe_data`` registered                                  S+6
=====================================================  ======

A line taken at edge F therefore reaches a waiting request's ``pe_data`` at
edge F+9 when the parent is empty and the drain idle. The parent read to a
readable child entry takes 4 cycles.

A line leaves the parent (retires) when every child of each of its destination
tiles has returned a ``free_credit`` for it. Lines retire in order, one a
cycle while the head line can retire, counting the ``free_credit`` pulses of
that cycle. Any number of the 1,024 lines may be sent and not yet retired, so
``STATUS.lines_held`` can lag the last ``free_credit`` by one cycle for each
line waiting to retire.

Control port
------------

The control port is a four-phase handshake on ``ctrl_clk``:

1. The master drives ``ctrl_we``, ``ctrl_addr`` and ``ctrl_wdata`` and raises
   ``ctrl_req``. They must stay stable from the rise of ``ctrl_req`` until
   ``ctrl_ack`` is high, and are free while ``ctrl_req`` is low, in a control
   reset too.
2. The block performs the access and raises ``ctrl_ack``. For a read,
   ``ctrl_rdata`` is valid while ``ctrl_ack`` is high.
3. The master drops ``ctrl_req``.
4. The block drops ``ctrl_ack``. The master may then raise the next request.

The request and the acknowledge cross between the clocks through two-flop
synchronizers. Address, write data and read data cross as qualified data,
held stable by the handshake. An access takes 5 ``ctrl_clk`` cycles from
request to acknowledge with the functional clocks, 7 with ``clk`` at the
``ctrl_clk`` frequency and 9 to 10 at half of it, and 5, 7 and 9 to return to
idle (run record "Control port times"). Each synchronizer that takes a change
one edge late adds a cycle of its own clock.

Registers
---------

Registers are 32 bits wide and live in the ``clk`` domain. Unlisted bits read
as zero and ignore writes. Unlisted addresses read as zero and ignore writes.

=======  ==============  ======  ============================================
address  name            access  contents
=======  ==============  ======  ============================================
0x00     ``MODE``        RW      bit 0 ``traffic_enable``, reset 1
0x01     ``STATUS``      RO      bit 0 ``parent_empty``, bit 1 ``march_busy``,
                                 bit 2 ``march_done``, bit 3 ``march_pass``,
                                 bits 26:16 ``lines_held`` (0 to 1024), see
                                 below
0x02     ``ERROR``       RW1C    bit 0 ``zero_mask``, bit 1 ``enable_refused``,
                                 bit 2 ``march_refused``, bit 3
                                 ``offset_range``; sticky, reset 0
0x03     ``MARCH``       WO      write bit 0 = 1 to start a March test; reads 0
0x04     ``MARCH_FAIL``  RO      bit m set if macro m failed the last March
0x05     ``CONFIG``      RO      bits 7:0 ``CHILD_DEPTH``, bits 15:8
                                 ``PE_CREDITS``
0x08+m   ``FAIL_ADDR``   RO      macro m: bits 7:0 first failing word address,
                                 bit 31 valid; bits 7:0 read 0 while bit 31 is
                                 low
=======  ==============  ======  ============================================

``lines_held`` counts each line with a destination from the edge after it is
taken until it retires. ``parent_empty`` is high when the parent holds no line
and nothing is in flight between the fill port and the SRAM: it is low while
``lines_held`` is not 0, and also in the cycle after any line is taken, a
zero-mask line included. ``march_done`` is set when a March
ends and cleared when the next one starts. ``march_pass`` is valid while
``march_done`` is high and is set when no macro failed.

Writing 1 to an ``ERROR`` bit clears it. If the error occurs in the same cycle
as the clearing write, the bit stays set.

March test
----------

The March test is March C- on all eight macros at once, with all-zero and
all-one words: (w0) up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down,
(r0) up. A macro fails at the first read that differs from the expected word
in any bit, and its first failing address is kept. A March takes 2,564 ``clk``
cycles from its start to ``march_done``.

A write to ``MARCH`` starts the test only when ``traffic_enable`` is low, the
parent is empty and no March runs. Otherwise the start is refused, nothing
else changes and ``ERROR.march_refused`` is set. While a March runs,
``gbuf_ready`` is low and the drain sends nothing, whatever ``MODE`` says. A
write that sets ``traffic_enable`` during a March is refused: the bit stays
low and ``ERROR.enable_refused`` is set. A write that clears it is taken. The
March overwrites the macros and leaves the parent empty. Traffic resumes once
software sets ``traffic_enable`` after the March.

Resets
------

At power-up, and after a scan test, every flip-flop holds an arbitrary value,
and the control port can perform one access with arbitrary fields before a
reset has acted. Both resets are therefore asserted together while both
clocks run, and ``rst_n`` is released no earlier than four ``ctrl_clk``
cycles and three ``clk`` cycles after ``ctrl_rst_n`` fell, so that the core
reset clears anything such an access wrote. The two pins may then be released
in either order.

Each synchronizer's first stage can take a change at the pin one edge late
when the change falls close to a clock edge. The pulse lengths below allow
for that.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized by two flip-flops on ``clk`` and used synchronously.
A pulse at the pin that spans at least two rising edges of ``clk`` is always
seen, and the top's core reset then lasts at least 8 cycles. A pulse of about
one cycle can be missed, because both of its edges can fall close to a clock
edge. It reaches the tiles through two registers on the spine and the tile's
own input register, so the tiles enter and leave reset 3 cycles after the top.
The stretch covers that lag and the ``free_credit`` path, so no credit sent
before the reset reaches a top that has already left it.

A core reset alone clears every line, pointer, counter and core register.
Words in flight are lost, the children are empty, the register-file credit
counters return to ``PE_CREDITS``, and ``MODE`` returns to traffic enabled.
The PE array must be reset with the core, since its register files must hold
``PE_CREDITS`` free slots again. From the fall of ``rst_n`` the register files
drop every word that they hold or still receive, and return no credit for any
of them. ``gbuf_ready`` and ``pe_rd_ready`` stay low until the reset has ended
at that level. The stretch counts from the release: ``gbuf_ready`` can first be
high at the 10th rising ``clk`` edge after the pin rises (the 11th when the
rise falls close to an edge), and ``pe_rd_ready`` 4 edges later. No data port takes a transfer while
the logic behind it is in reset.

The control handshake survives a core reset. The ``clk`` side of the handshake
(the request synchronizer, the acknowledge and the read-data hold register) is
not cleared by it:

* An access that the core acknowledged before the reset completes normally. A
  read returns the value read, and a write is then cleared with the registers.
* An access that the core had not acknowledged when the reset started waits
  and is performed once the reset has ended.

The core side sees the synchronized reset one cycle late on its access path,
so an access can still be performed in the first cycle of a core reset. It
counts as acknowledged before the reset.

Control reset
~~~~~~~~~~~~~

``ctrl_rst_n`` is synchronized by two flip-flops on ``ctrl_clk`` and must be
held low across at least four rising edges of ``ctrl_clk``, so that the port
is in reset before the pin rises also when the synchronizer takes the fall
one edge late. With three edges, ``ctrl_ack`` of the abandoned access can
still be high for one cycle after the pin rises. A control reset alone returns the
``ctrl_clk`` side to idle with ``ctrl_ack`` and ``ctrl_rdata`` low, and leaves
the core registers as they were. The rules below hold at any ratio of the two
clocks, and with ``clk`` stopped.

* An access in progress is abandoned and returns nothing to the master. If
  the core has not performed it yet, the core performs it once, in full, or
  not at all. It never performs part of it, never performs it twice and never
  mixes it with the next access. The master drops ``ctrl_req`` before
  ``ctrl_rst_n`` rises. A request high after that is a new access.
* After the reset the port completes a flush with the ``clk`` side before it
  takes a request. The flush ends once the core side has seen the abandoned
  request low and dropped its acknowledge. A request raised during the flush
  waits at the port, and is then performed exactly once and acknowledged as
  usual.
* The flush makes the first request after a reset slower. Counted from a
  request raised half a ``ctrl_clk`` cycle after the first rising edge that
  follows the pin's rise, to the rising edge after which ``ctrl_ack`` is high,
  it takes 11.5 ``ctrl_clk`` cycles with the functional clocks, 17.5 with
  ``clk`` at the ``ctrl_clk`` frequency and 24.5 to 25.5 with ``clk`` at half
  of it. Each synchronizer that takes a change one edge late adds a cycle of
  its own clock. With the bench's random synchronizer model the first request
  took up to 15.5, 23.5 and 33.5 ``ctrl_clk`` cycles at the three ratios,
  counted from the same point (run record "Control port times").
* While ``clk`` is stopped the flush cannot end, so the next request waits
  until ``clk`` runs. It is never lost or merged with the abandoned access,
  which the core may still perform when ``clk`` starts again.

Release 1.0 took the next request two ``ctrl_clk`` edges after the reset
without a flush. It kept these rules only while ``clk`` ran at least 1.5
times as fast as ``ctrl_clk``.

Concurrent requests
-------------------

==========================================================  ==================================================
case                                                        outcome
==========================================================  ==================================================
fill and drain on one bank in one cycle                     the drain reads, the fill waits in the write
                                                            buffer; no line is lost and the order holds
read and fill on one child entry                            a request waiting for the entry is served at the
                                                            first edge after the entry is written (S+5)
read, shrink and release in one cycle                       all three take effect; the window counts stay
                                                            exact
fill, serve and release of one child in one cycle           all take effect; a fill never writes an entry that
                                                            is held or filled
credits arriving as the head line retires                   the arriving pulses count in that cycle's retire
                                                            decision and free-entry counts
credit pulse at a full register-file counter                ignored
control access during a core reset                          see Core reset
control access during a control reset                       abandoned, performed once or not at all; the next
                                                            request waits for the flush, see Control reset
March start with a line held, traffic enabled or a March    refused, ``ERROR.march_refused``
running
traffic-enable write during a March                         refused, ``ERROR.enable_refused``
traffic-disable write with lines held                       taken; lines in flight complete, held lines stay
                                                            and are sent once traffic is enabled again
offset at or beyond ``CHILD_DEPTH``                         zero word, ``offset_error``, see above
zero destination mask                                       line discarded, ``ERROR.zero_mask``
==========================================================  ==================================================
