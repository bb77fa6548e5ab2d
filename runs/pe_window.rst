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

Next step: find the 12 ps between the flow's and sign-off's reading (the
reference arrival that each computes at FF, and the tile view's hold at its
PE pins), then pad the 38 paths by that amount at the top, within the +12.5
to +18.4 ps of setup that the same pins keep at SS, or move the top's
register tree later by that amount.
