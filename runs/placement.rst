Placement of both levels
========================

Runs r1 to r5 (top) and t2 to t7 (tile), from the first synthesis at
``CHILD_DEPTH`` 30. Pictures: ``operand_buffet_place.jpg``,
``buffet_tile_place.jpg`` and ``buffet_tile_congestion.png``.

Top: r1 at -722 ps
------------------

The first placement of the top closed with WNS -722 ps after repair, worse
than the -269 ps that global placement had shown before it. The worst paths
ran from the core reset register to the fill port's tail, from the multicast
register into the tiles' ``fill_data``, and through the mask-store read
ports. The multicast data reached the tile pins at 1,211 ps, and the reset
path held 12 buffers. The layout showed the cause. Global placement had been
building buffer trees while the cells were still bunched together, and repair
then added buffers outside the centre fence, since new buffers join no fence
group. Legalization moved some of them up to 112 um, so the trees zig-zagged
across the spine::

    max displacement          111.6 u
    PLACE: Design area 78067 um2 64% utilization. wns -722.4 ps tns -513531.0 ps

The fixes went into r2 together:

* The netlist is kept as synthesized through global placement, and repair
  runs after it, followed by legalization, setup repair and legalization.
* At the top, fences shape global placement only and are removed before
  repair. In the tile they stay, and new cells join the fence they stand in.
* The multicast data registers are fenced on strips beside the channel
  between their two tile columns, near the tiles' fill pins.

r2 placed at +14.8 ps but global-routed at -47.4 ps. The worst path there ran
to bank 2's write-data multiplexers, placed 100 um west of their macro. r3
fenced each bank's write multiplexers in that bank's macro channel and
global-routed at -10.7 ps, with the send decision into the bank 0 address
pins the worst path. r4 and r5 took the tile views of t6 and t7. r5 places
at +0.4 ps and global-routes at +4.2 ps with no congested place.

Its worst placed path is the zero-mask test of ``gbuf_mask`` into the
``gbuf_ready`` register, after the 280 ps input budget::

    280.0  280.0 v input external delay
           304.6 v gbuf_mask[4] (in)
           430.4 v u_fill_port._0167_/Y (OR4x1_ASAP7_75t_L)
           626.8 ^ u_fill_port.gbuf_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               0.4   slack (MET)

Tile: t2 to t7
--------------

The tile placed at +61 ps from the start. t3 put the fill and reset registers
in a band at the spine edge, which cut the ``fill_data`` setup time in the
tile's timing view from up to 148 ps to 37 ps and gives that time to the top.
Closed fences then left 3,236 slew violations on the ``scan_en`` tree, since
its buffers could not enter the fences. From t6 on, new cells join the fence
they stand in, and none are left.

The first clock tree (t4) missed by 247 ps, because the constraints were not
read again behind the built tree. With them read again (t5, t6) the tree
closed. t6's route left 594 ``RightWayOnGridOnly`` violations at M3 pins that
stood 9 nm off the block's tracks. t7 puts every pin on its track and routes
with no violation::

    [INFO CTS-0901]  Latency 318.4 - 368.4 ps, skew 50.0 ps, largest slew at a register 38.3 ps
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE: Design area 4773 um2 65% utilization. wns 32.6 ps tns 0.0 ps

Congestion of the read multiplexers
-----------------------------------

The distributed read multiplexer was checked on t7's first global route. No
place is congested. Over all gcells the signal tracks taken are 31.7% on
average, 58% at the 99th percentile and 75% at most. In the child columns M3
takes 29 to 32% and M5 31 to 33%, with at most 0.7% of gcells over 80%.

Not checked
-----------

Hold at the fast corner was not analysed in these runs, and the top has no
clock tree yet. The tile's timing views came from the placed tile (t6, t7),
not the routed one.
