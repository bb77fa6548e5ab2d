Clock trees and routing of both levels
======================================

Runs t8 to t12 (tile) and r6 to r13 (top). From t8 and r6 on, the slow and
the fast corner are both loaded from the clock tree on, and hold is repaired
at both. Pictures: ``buffet_tile_final.jpg`` and ``operand_buffet_final.jpg``.

Tile
----

LVT clock buffers took the tile's insertion from 318 to 368 ps down to about
250 to 290 ps (t8). The PE inputs were then the problem. Each level counts
them from its own mean clock arrival, and the top passes them to the tile
through buffers only, so the top's tree and the tile's tree differ by about
50 ps at FF. The tile's one-hot offset decode takes nearly all of its 300 ps
at SS, and its short paths into the same request slots are about 40 ps at FF.
The tile pads its short paths for part of that window by an early minimum
input delay:

=====  ================  ===============  =========================================
run    PE input minimum  route WNS, hold  result
=====  ================  ===============  =========================================
t9     -60 ps            -0.5, -29.6      child 0's packed request slots could not
                                          take the hold buffers
t10    -30 ps            +1.3, -26.8      the fill band had no room for the
                                          ``fill_data`` hold buffers
t11    -30 ps            +1.1, +9.2       fill band sized at 36%
t12    -45 ps            +3.6, +2.4       kept
=====  ================  ===============  =========================================

t12 ends at +5.4 ps setup and +1.6 ps hold at FF, with flop latency 233 to
284 ps and 51 ps of skew, and no router or antenna violation. Its LEF and its
SS, TT and FF timing views are written from the routed tile, each corner in a
session of its own, from constraints without the driving cells.

Top
---

The top's tree is a locked trunk of large LVT buffers from the southwest clock
pin to the die centre, then an H-tree to the four tile columns, each node
feeding its north and south tile, on a double-width and double-spacing rule.
The register tree of the top's own flops is built first and delayed by a short
chain so that its mean lands in the middle of the tiles' window.

* r6 failed in detailed routing (DRT-0073): 4,752 tile pins stood off the
  top's M3 tracks, since the tiles sat at x = 32 um, not a multiple of the
  36 nm pitch. The tiles are now snapped to the M3 pitch, so the tile steps
  are 79.992 and 80.028 um.
* r7 left 5,178 violations, 4,759 of them M3 shorts at tile pins. The tile
  abstract's obstructions stood 23 nm past its outline. The view script now
  clips them.
* r8 to r10 routed clean and met setup within 20 ps, but the SRAM clock pins
  hung on leaves of the register tree with 96 to 170 ps of slew. From r11
  each SRAM has a clock buffer of its own beside its pin (slew 37 to 65 ps).
* r12 and r13 balanced the top's register tree against the tiles' window.

r13 closes with +2.0 ps setup at SS, +33.9 ps hold at SS and -14.5 ps hold at
FF, no router or antenna violation, and a connected grid::

    top flops 491 to 523 ps (skew 32), tile flops 487 to 556, all 487 to 556 ps (skew 69)
    route  +2.0  0  +33.9/-14.5  0 DRC  78317 um2, 64%

Open
----

Hold at FF misses by up to 14.5 ps on 51 ``pe_rd_offset`` tile pins at the
top. The same pins bind setup at SS, so hold buffers ahead of the tile pins
cost about 2.6 times their FF delay in SS setup, and the routed repair stopped
there. The scan chains are not stitched yet: each scan flop's input is tied to
its own output. No sign-off timing was run on these layouts; the figures are
the flow's own, with extracted parasitics.
