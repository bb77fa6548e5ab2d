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

The flow's PE report against sign-off at FF
-------------------------------------------

The flow's PE report reads the respin's PE hold at FF 6 to 8 ps better than
sign-off. The path below is sign-off's worst PE input at FF,
``pe_rd_offset[129]`` into ``u_tile_6/pe_rd_offset[9]``, the same in ``func``
and ``shift``. The flow's figures come from ``make respin-pe-report`` on
release 1.2's layouts, and sign-off's from the timing check of the release run
(``build/signoff/release_operand_buffet_respin``, ``func`` at FF, its hold
report and its effective constraints). The other sign-off run of the respin
(``build/signoff/operand_buffet_respin``) gives the same slacks on these pins.
Sign-off's timing check was not run again.

The path term by term
~~~~~~~~~~~~~~~~~~~~~

In ps at FF in ``func``. The last column is what each term adds to the flow's
hold slack over sign-off's, and the column adds up to the 6.3 ps between the
two slacks. Both registers named are in ``u_mask_store``.

==============================================  ===================  ===================  ==========
term                                            flow                 sign-off             flow's
                                                                                          slack
                                                                                          higher by
==============================================  ===================  ===================  ==========
reference register                              ``g_line[524]``      ``g_line[466]``
                                                ``.line_mask[3]``    ``.line_mask[0]``
early clock arrival there (launch)              292.6                297.4                -4.7
port to tile pin (port buffer, wires)           14.1                 13.9                 +0.1
late arrival at ``u_tile_6/clk`` (capture)       217.7                228.5                +10.8
clock uncertainty                               8.0                  8.0                  0.0
common-path pessimism removed                   0.0                  0.0                  0.0
tile view's hold requirement                    65.6                 65.7                 +0.1
derates on cells and wires                      0.95 early,          0.95 early,          0.0
                                                1.05 late            1.05 late
hold slack                                      +15.4                +9.1                 +6.3
==============================================  ===================  ===================  ==========

* **Derates.** Both read the derates of the top's constraints (5 % each way on
  cells and wires, 10 % on the SRAM macro), and both time on-chip variation.
  On sign-off's parasitics and from sign-off's register the flow's session
  gives this path to within 0.01 ps of sign-off (table below), which it could
  not with other derates.
* **Common-path pessimism.** Both tools have its removal on and remove
  nothing here. The launch is a port delay counted from the reference
  register's clock pin, which neither timer treats as a clock path sharing the
  trunk with the capture. The pessimism on the shared trunk (early against
  late at ``clk_trunk_3/Y``, 14.3 ps in the flow and 14.9 ps in sign-off)
  stays in both figures.
* **Tile view.** Both read the same FF view of the tile. Its hold requirement
  differs by 0.07 ps through the clock slew at the tile's pin (52.1 ps in the
  flow, 52.6 ps in sign-off).
* **Reference register.** The constraints pick it as each session reads them.
  Sign-off's register, timed on the flow's wires (``make respin-pe-report
  PE_REFERENCE=build/signoff/release_operand_buffet_respin``), has an early
  arrival of 292.8 ps. The pick therefore accounts for 0.1 ps of the launch
  term and the wires for the other 4.6 ps.
* **Parasitics.** The rest comes from the two extractions of the same layout.
  Sign-off's puts the top's clock trunk and the H-tree's long stages later
  (table below). The tile's clock passes all of them, the top's registers only
  the trunk, and the register branch below the trunk comes 1.3 ps sooner on
  sign-off's wires. The tile's clock thus moves 6.2 ps more than the reference
  register. With the port path and the tile's requirement the wires account
  for 6.4 ps of the hold that the flow reads better.

=====================================  ==========  ==========  ==============
point on the clock tree                flow        sign-off    later in
                                                               sign-off by
=====================================  ==========  ==========  ==============
``clk_trunk_3/Y``, early (launch)      98.9        104.8       5.9
``clk_trunk_3/Y``, late (capture)      113.2       119.7       6.5
``clk_half_east/Y``, late              168.5       179.1       10.6
``clk_column_2/Y``, late               201.7       212.3       10.6
``u_tile_6/clk``, late                 217.7       228.5       10.8
sign-off's reference register, early   292.8       297.4       4.6
=====================================  ==========  ==========  ==============

The flow's figure for sign-off's register is from the ``PE_REFERENCE`` run
above. On the H-tree's nets the two extractions agree within 9 % on
capacitance and within 1 % on resistance, but spread them differently. The
net of ``clk_trunk_0`` has 14.4 against 15.6 fF and 1811 against 1817 ohm, in
39 resistors against 8. The via resistances of the layout's database are
sign-off's from V1 to V8, and the layout tool's extraction wrote the same file
with and without sign-off's options for merging resistors, the coupling
threshold and the context. These three checks were one-off sessions and
readings of the two files, not kept as make targets.

The report aligned
~~~~~~~~~~~~~~~~~~

The flow's report (its script only, no layout stage reads it) now

* sets on-chip variation and common-path pessimism removal, as sign-off does,
  where it relied on the layout tool's defaults,
* reads the wires a second time behind the constraints, in sign-off's order,
* prints the reference register, its early and late arrival, and the early
  arrivals of all flops within 0.05 ps of the mean clock midpoint, any of
  which a small change can make the pick,
* reads, with ``PE_PARASITICS`` set to a sign-off run folder, that run's
  parasitics of the corner in place of the flow's own, and counts, with
  ``PE_REFERENCE``, the port budgets from the register that the run's timing
  check counted from, as its effective constraints name it. Both stop the
  report unless the run timed the same layout.

The first three moved no figure on the respin. The table gives, in ps, the
earliest hold slack at FF on ``u_tile_6/pe_rd_offset[9]`` and the least setup
slack at SS on ``u_tile_2/pe_rd_offset[5]`` (sign-off's worst PE pins) in
``func``.

===============================================  ===========  ===========  =========  =========
run                                              reference    wires        FF hold    SS setup
===============================================  ===========  ===========  =========  =========
sign-off, release run                            sign-off's   sign-off's   +9.1       +21.9
``make respin-pe-report``, before                flow's       flow's       +15.4      +15.3
``make respin-pe-report``, after                 flow's       flow's       +15.4      +15.3
after, with ``PE_REFERENCE``                     sign-off's   flow's       +15.5      +15.2
after, with ``PE_PARASITICS``                    flow's       sign-off's   +10.7      +25.2
after, with both                                 sign-off's   sign-off's   +9.1       +21.8
===============================================  ===========  ===========  =========  =========

The variables were set to the release run's folder
(``PE_REFERENCE=build/signoff/release_operand_buffet_respin`` and the same for
``PE_PARASITICS``).

With both set the report gives sign-off's hold to 0.01 ps and its setup to
0.1 ps, and each tile's worst PE hold at FF (9.1 to 12.0 ps over the eight
tiles) lies within 0.1 ps of sign-off's. In ``shift`` the hold figures are
the same, and setup at SS keeps more than 6.5 ns.

What stays different
~~~~~~~~~~~~~~~~~~~~

* **The extraction.** By its own settings the report cannot reach sign-off's
  wires. On this layout they cost 6.4 ps of PE hold at FF and give 6.6 ps
  more setup at SS than the flow reads, so the flow sees the window shifted,
  not narrower. Sign-off's parasitics exist only for a layout that sign-off
  has timed, so an ECO layout is read on the flow's wires until then. Its PE
  hold at FF is best taken about 6 ps below the flow's figure.
* **The pick of the reference register.** The pick is a draw among flops
  whose midpoints lie within hundredths of a ps. Their early arrivals span
  292.2 to 294.3 ps at FF on the flow's wires and 297.1 to 299.2 ps on
  sign-off's. The constraints' helper in the layout tool also counts the
  eight SRAM macros' clock pins among the sinks, where sign-off leaves them
  out (11,624 sinks against 11,616 in a one-off session), which moves the
  mean and with it the pick. On the flow's wires this costs 0.1 ps here, on
  sign-off's 1.6 ps (the ``PE_PARASITICS`` run picks
  ``u_mask_store.u_send_port.line_select[1][27]``, early at 299.0 ps). After
  any change of the ``clk`` sinks it may cost up to the 2.1 ps of the
  spread, either way, which the report now prints.
* **SS setup with both set.** 0.1 ps below sign-off, not traced further.
