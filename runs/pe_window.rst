PE input window at the top
==========================

Failing lines
-------------

The top's first whole run (``318ec9b``) failed hold at FF by -14.0 ps from
``pe_rd_offset[5]`` into ``u_tile_0`` (125 endpoints), and the flow's
one-corner sessions on the next layouts read setup at SS on the same pins at
-7.4 ps.

Where the window is set
-----------------------

A PE input passes the top through its port buffer only, so the path at the
top is the input budget (245 ps from the top's reference, the mean clock
arrival at the top's own registers), then the buffer and the wire to the
tile's pin. The tile's view asks, at each PE pin, for a hold and a setup time
measured against the tile's clock pin: the hold comes from the tile's short
paths, padded inside the tile for 45 ps of early arrival, and the setup from
the offset decode, which uses nearly all of the tile's 300 ps at SS. The
window at the pin therefore moves with three things: where the top's
reference sits against each tile's clock pin (the top tree's balance), the
buffer and wire delay from port to pin, and the tile's own requirement.

The table reads the flow's PE report (``make flow-pe-report``: one corner a
session, the tile's view of that corner, SPEF of the routed top), earliest
arrival against the hold requirement at FF and latest arrival against the
setup requirement at SS, in ps from the launching edge. ``Before`` is the
layout of ``97220b2`` rebuilt, ``after`` the layout of ``3c58088`` (run r21,
port buffers moved beside their pins, ECO stage).

=========  =====  ======  ===========================  ===========================
tile       mode   layout  FF: earliest / hold req      SS: latest / setup req
                          (slack)                      (slack)
=========  =====  ======  ===========================  ===========================
u_tile_4   func   before  307.4 / 283.4 (+24.0)        828.2 / 822.6 (-5.6)
u_tile_4   func   after   290.1 / 281.9 (+8.2)         799.9 / 818.3 (+18.4)
u_tile_3   func   before  304.9 / 276.9 (+28.1)        819.0 / 811.6 (-7.4)
u_tile_3   func   after   290.2 / 279.2 (+11.0)        799.4 / 813.9 (+14.5)
u_tile_4   shift  before  307.4 / 283.4 (+24.0)        3583.2 / 10133.0 (+6549.8)
u_tile_4   shift  after   290.1 / 281.9 (+8.2)         3554.9 / 10128.7 (+6573.8)
u_tile_3   shift  before  304.9 / 276.9 (+28.1)        3574.0 / 10122.0 (+6548.0)
u_tile_3   shift  after   290.2 / 279.2 (+11.0)        3554.4 / 10124.3 (+6569.9)
=========  =====  ======  ===========================  ===========================

Moving the port buffers beside their pins took about 17 ps off the path at
both corners, which closed setup at SS and spent the same amount of hold
margin at FF.

Sign-off after
--------------

The whole run of the top on ``3c58088``'s layouts (``signoff_closure.rst``)
passes setup (+12.5 ps at SS) but reads hold at FF -4.7 ps from
``pe_rd_offset[9]`` to ``u_tile_0``, 38 of 27,944 endpoints, -63 ps in all,
in ``func`` and ``shift``. The flow's report gave the same pins +7.1 ps, so
sign-off reads this window about 12 ps tighter than the flow, and the ECO
stage, with its hold margin of 5 ps, repaired none of them. The item stays
in signoff/pending.

Third attempt: the flow's reading of the window
-----------------------------------------------

The 12 ps between the flow and sign-off came from two places, found by timing
the same layout (``3c58088`` rebuilt) in one-corner sessions of the layout
tool:

* **The reference register.** The constraints pick the register nearest the
  mean clock arrival as they are read (the SDC helper's ``at_mean_arrival``).
  Every stage read them before its wires, so the pick was made on unwired
  clock arrivals. On a layout of this attempt, at FF the flow's reference had an early arrival of 281.6 ps
  where sign-off's had 276.0 ps: 5.6 ps of hold that the flow saw and
  sign-off did not. Read with the wires first, the flow's session picks
  sign-off's register (mean 296.97 ps, the register at 296.95 ps).
* **The extraction.** Read with sign-off's own parasitics (its
  ``parasitics/FF.spef``) ahead of the constraints, the flow's session gives
  -6.4 ps where sign-off gives -6.1 ps on the same layout, and +4.5 ps with
  the flow's own parasitics: the layout tool's extraction puts the tiles'
  clock pins about 10 ps earlier than sign-off's (``u_tile_0/clk`` at
  208.1 ps against 218.2 ps at FF in the first run's path).

The cause of the narrow window itself shows in flat timing (``make
flat-timing`` on the layouts of ``3c58088``, late arrivals): the tiles'
flip-flops lag the top's own by 33.8 ps at FF but only 17.1 ps at SS. The
top's register branch is mostly cells (the delay chain and the register
tree), which slow down twice as much from FF to SS as the tiles' branch,
whose H-tree wires do not. The PE inputs, which count from the top's
registers, thus arrive early against the tiles at FF and late at SS.

Fixes kept (commit ``dad34a6``):

* The top reads its extracted wires, or the placement's estimate, before its
  constraints (``settings(wires_before_constraints)``). The tile keeps its
  signed-off layout: with the same change its ECO stage closed a PE input
  path 0.23 ps short of sign-off's setup.
* The top's ECO hold margin is 17 ps, the largest gap measured (12 ps) with
  5 ps to spare. The repair stops where a PE input's setup at SS would go
  below zero.
* The top's ECO stage keeps 5 ps of setup on its own paths, not the PE
  inputs: sign-off read a clock-gate enable from
  ``u_mask_store.u_send_port.mask[4]`` 2.4 ps worse than the flow.

Tried and not kept, each judged on the flow's routed results and sign-off's
``slack`` check:

* Extraction in OpenROAD for every stage, as sign-off extracts. The tile's
  views changed, the top's delay chain took a fourth buffer (25.7 ps at SS),
  and the top's PE inputs missed setup by 19 ps in the flow.
* A tile PE input budget of 285 ps: the tile relaxed its PE paths and the
  top's PE inputs missed setup by 21.8 ps. Of 310 ps: the tile could no
  longer pad its short PE paths and missed hold at FF by 26.1 ps.
* Padding the tile's short PE paths for 60 ps of early arrival instead of
  45: the tile missed setup by 24.7 ps on the same paths.

After the third attempt
~~~~~~~~~~~~~~~~~~~~~~~

The flow's PE report on the layouts of ``dad34a6`` (the wires read first, so
not in the same frame as the table above):

=========  =====  ===========================  ===========================
tile       mode   FF: earliest / hold req      SS: latest / setup req
                  (slack)                      (slack)
=========  =====  ===========================  ===========================
u_tile_4   func   290.8 / 281.8 (+9.1)         810.5 / 816.5 (+6.0)
u_tile_3   func   286.7 / 277.9 (+8.7)         810.2 / 813.8 (+3.6)
u_tile_4   shift  290.8 / 281.8 (+9.1)         3565.5 / 10126.9 (+6561.4)
u_tile_3   shift  286.7 / 277.9 (+8.7)         3565.2 / 10124.2 (+6559.0)
=========  =====  ===========================  ===========================

Sign-off's ``slack`` check on the same layouts (``--only slack``) passes:
setup +2.3 ps at SS and hold +2.3 ps at FF over the whole top, in both modes.
The whole run is in ``signoff_release.rst``.

After release 1.1
-----------------

On the ECO top sign-off reads +2.4 ps hold at FF and +2.3 ps setup at SS, so
the window stays narrow and is listed as open. The port budgets' reference
register is the one nearest the mean ``clk`` arrival, so it is picked anew
whenever the ``clk`` sinks change. The ECO's seven new sinks made the flow
pick another register, and the flow's PE report then read the setup side
0.4 ps lower while sign-off read it 0.1 ps higher (Functional ECO: control
reset flush, section Timing and the PE window, before and after).

Respin
------

The respin (``respin.rst``) gave the register branch SLVT buffers, so that
the tiles' lag behind the reference register is nearer the same at both
corners, moved the H-tree's centre node 10 um west, pads the PE inputs only
where they miss hold, and sets the delay chain on sign-off's reading. The
flow's PE report (one corner a session, the tile's views), before on release
1.1's ECO top (``make eco-pe-report``) and after on the respin's run n7
(``make respin-pe-report``), in ps from the launching edge:

=========  =====  =======  ===========================  ===========================
tile       mode   layout   FF: earliest / hold req      SS: latest / setup req
                           (slack)                      (slack)
=========  =====  =======  ===========================  ===========================
u_tile_4   func   1.1      291.5 / 281.8 (+9.7)         810.9 / 816.5 (+5.6)
u_tile_4   func   respin   304.2 / 288.2 (+16.0)        812.9 / 829.7 (+16.8)
u_tile_3   func   1.1      287.3 / 277.9 (+9.4)         810.6 / 813.8 (+3.2)
u_tile_3   func   respin   304.7 / 288.1 (+16.6)        802.4 / 819.8 (+17.5)
=========  =====  =======  ===========================  ===========================

In ``shift`` the earliest arrivals and hold requirements at FF are the same
as in ``func``, and setup at SS has more than 6 ns to spare.

In flat timing (``make respin-clock-branches``, ``make eco-clock-branches``)
the PE inputs have +15.4 ps of setup at SS and +15.1 ps of hold at FF on the
respin (+2.92 and +9.30 ps on release 1.1's ECO top), the narrowest of all
paths between the levels, and the tiles' flops lag the reference register by
12.9 ps at SS and 20.7 ps at FF at ``u_tile_4`` (18.4 and 34.9 ps before), and by 10.0 and
19.1 ps at ``u_tile_3`` (14.5 and 33.1 ps before). Sign-off's ``slack``
check, read per endpoint, gives the PE inputs +21.9 ps of setup at SS and
+9.1 ps of hold at FF on n7, against +10.6 and +2.4 ps on release 1.1, and
the whole top +11.0 and +9.1 ps. The flow reads this hold about 6 to 8 ps
better than sign-off, so the window's hold end stays the one to watch.
