Runs
====

Every layout run of both levels, in order. Timing is at the slow corner (SS,
5% derates, 20 ps setup uncertainty) with ideal clocks up to placement and the
built tree after it. WNS and TNS are in ps. Hold is the slow-corner hold up to
run t7 and r5, and the fast-corner (FF) hold from t8 and r6 on, where both
corners are loaded. Overflow counts congested global-route places. The figures
come from the flow's own reports of each run, not from sign-off.

========  ==============  =============  ======  ========  ======  ========  =========  ===========
run       level           stage          WNS     TNS       hold    overflow  DRC        cell area
========  ==============  =============  ======  ========  ======  ========  =========  ===========
r1        operand_buffet  place          -722.4  -513531   --      --        --         78,067 um2
r1        operand_buffet  global route   -737.5  -717437   --      0         --         78,067 um2
r1        buffet_tile     place          +62.3   0         --      --        --         4,545 um2
t2        buffet_tile     place          +61.3   0         --      --        --         4,576 um2
t2        buffet_tile     global route   +52.1   0         --      0         --         4,576 um2
t3        buffet_tile     place          +40.7   0         -6.0    --        --         4,567 um2
t3        buffet_tile     global route   +28.2   0         --      0         --         4,567 um2
r2        operand_buffet  place          +14.8   0         --      --        --         77,926 um2
r2        operand_buffet  global route   -47.4   -1375     --      0         --         77,926 um2
r3        operand_buffet  place          +14.8   0         +14.1   --        --         77,936 um2
r3        operand_buffet  global route   -10.7   -26       --      0         --         77,936 um2
t4        buffet_tile     clock tree     -247.1  -51932    -369    --        --         4,992 um2
t5        buffet_tile     clock tree     +2.2    0         +7.0    --        --         4,762 um2
t6        buffet_tile     place          +53.6   0         -6.0    --        --         4,560 um2
t6        buffet_tile     clock tree     +4.5    0         +9.1    --        --         4,776 um2
t6        buffet_tile     route          --      0         --      0         594        4,796 um2
r4        operand_buffet  place          -9.2    -18       --      --        --         77,915 um2
r4        operand_buffet  global route   +3.2    0         --      0         --         77,915 um2
t7        buffet_tile     place          +52.5   0         -6.1    --        --         4,537 um2
t7        buffet_tile     global route   +49.5   0         --      0         --         4,537 um2
t7        buffet_tile     clock tree     +25.5   0         +12.4   --        --         4,756 um2
t7        buffet_tile     route          +32.6   0         +23.6   0         0          4,773 um2
r5        operand_buffet  place          +0.4    0         +16.5   --        --         77,942 um2
r5        operand_buffet  global route   +4.2    0         --      0         --         77,942 um2
t8        buffet_tile     route          +22.8   0         +8.6    0         0          4,748 um2
t9        buffet_tile     route          -0.5    -1        -29.6   0         0          4,803 um2
t10       buffet_tile     route          +1.3    0         -37.6   0         0          4,792 um2
t11       buffet_tile     route          +1.1    0         +9.2    0         0          4,799 um2
r6        operand_buffet  clock tree     -63.0   -3752     +0.8    --        --         78,161 um2
r6        operand_buffet  route          failed  --        --      --        --         --
r7        operand_buffet  route          failed  --        --      --        5,178      --
r8        operand_buffet  route          +0.5    0         -55.4   0         0          78,399 um2
r9        operand_buffet  route          -13.2   -503      -22.5   0         0          78,391 um2
r10       operand_buffet  route          -19.9   -1443     -17.6   0         0          78,402 um2
r11       operand_buffet  route          -0.7    -3        -22.2   0         0          78,286 um2
r12       operand_buffet  route          +0.2    0         -34.3   0         0          78,231 um2
t12       buffet_tile     route          +3.6    0         +2.4    0         0          4,849 um2
t12       buffet_tile     final          +5.4    0         +1.6    0         0          4,849 um2
r13       operand_buffet  clock tree     -23.1   -153      +5.4    --        --         77,947 um2
r13       operand_buffet  global route   -7.4    -7        +3.6    0         --         78,281 um2
r13       operand_buffet  route          +2.0    0         -14.5   0         0          78,317 um2
r13       operand_buffet  final          +2.0    0         -14.5   0         0          78,317 um2
t13       buffet_tile     route          -11.6   --        -9.7    0         0          --
t14       buffet_tile     route          +5.9    0         +0.1    0         0          --
r15       operand_buffet  route          -0.1    --        -13.0   0         0          --
r16       operand_buffet  route          -0.4    --        +2.5    0         0          --
r17       operand_buffet  route          +0.2    0         -7.6    0         0          --
r18       operand_buffet  route          -1.1    --        -24.4   0         0          --
t15       buffet_tile     final          +0.1    0         +3.7    0         0          4,963 um2
r19       operand_buffet  final          +1.2    0         -4.0    0         0          78,429 um2
t16       buffet_tile     final          +0.4    0         +4.1    0         0          5,133 um2
r20       operand_buffet  final          +0.9    0         +9.4    0         0          78,709 um2
t17       buffet_tile     final          +0.2    0         +4.1    0         0          5,133 um2
r21       operand_buffet  final          +2.9    0         +7.1    0         0          78,677 um2
r22       operand_buffet  final          +3.2    0         +8.8    0         0          78,649 um2
e1        operand_buffet  control flush  +3.2    0         +8.8    --        0          78,652 um2
e1        operand_buffet  eco            +3.2    0         +8.8    --        0          78,654 um2
e1        operand_buffet  final          +3.2    0         +8.8    --        0          78,654 um2
x1        buffet_tile     edge           +0.2    0         +4.1    --        0          5,133 um2
x1        operand_buffet  edge           +16.9   0         +12.7   --        0          78,648 um2
x2        buffet_tile     edge           +0.2    0         +4.1    --        0          5,133 um2
x2        operand_buffet  edge           +16.9   0         +12.7   --        0          78,648 um2
p1        buffet_tile     final          -7.5    0         -15.6   0         0          5,002 um2
p2        buffet_tile     final          -7.5    0         -1.7    0         0          5,007 um2
p2        operand_buffet  final          +11.8   0         +7.3    0         0          78,603 um2
p3        buffet_tile     final          +4.8    0         +3.8    0         0          5,018 um2
p3        operand_buffet  final          -7.0    -58       +13.6   0         0          79,130 um2
p4        operand_buffet  final          +10.0   0         +13.7   0         0          78,812 um2
p5        operand_buffet  route          +26.3   0         +10.3   --        0          78,569 um2
p5        operand_buffet  final          +25.9   0         +11.7   --        0          78,594 um2
========  ==============  =============  ======  ========  ======  ========  =========  ===========

The top's area includes the eight macros and the eight tiles. Records of the
runs that decided something: ``placement.rst``, ``clock_and_route.rst``,
``signoff_tile_first.rst``, ``signoff_tile_second.rst``,
``signoff_top_first.rst`` and ``signoff_tile_pass.rst``. The later layout runs
t13 to t17 and r15 to r21 (scan stitching, PE input window, grids, port
buffers, the post-route ECO stage) are described in the commit messages and
the sign-off records (``pe_window.rst``, ``top_port_buffers.rst``,
``top_ir.rst``, ``eco.rst``, ``signoff_closure.rst``); t17 and r21 are what
``make flow`` built at ``3c58088``. Rebuilt from an empty build folder at
``b59a678``, both gave the same final figures as in the table. r22 is the
top at ``dad34a6`` (port reference read after the wires, ECO margins), on
the unchanged tile t17; ``pe_window.rst`` has the runs tried on the way.
``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of ``dad34a6`` rebuilt
t17 and r22 and signed both off (setup +13.1 and +2.3 ps, hold +2.3 and
+2.3 ps in sign-off; ``signoff_release.rst``).

e1 is the functional ECO of release 1.1 (``control_flush.rst``): the control
reset flush made in place on r22's database after its ECO stage, then r22's
ECO and final stages on it, in ``build/flow/operand_buffet_eco/``. The
release 1.1 checkout rebuilt t17, r22 and e1 with the same DEF, bit for bit.

x1 and x2 are the edge stage of release 1.3 (``flow/edge_eco.tcl``) on
t17 and on the respin top's final layout (run n7 of ``respin.rst``). They
move the supply shapes at the die edges inside the outline and route again
the signal nets near them (two at the tile, none at the top). x1 put each new
V1 pair in a 36 nm M2 pad, which broke the kit's V1.M2.AUX.2 at every cut
(design review, O1). x2 keeps VIA23's 18 nm M2 and is released. Neither moved
a timing figure of the flow's reports.

p1 and p2 are release 1.4's layouts from the fill-gated RTL (``flow/lp.mk``),
both levels placed and routed again with their rows one row off the north and
south edges. p1 is the tile without the hold repair on branches: sign-off's
slack check failed its PE inputs' hold at FF by 15.8 ps (setup +2.1 ps). p2
adds ``flow/hold_branches.tcl`` to the tile's ECO stage (66 buffers on the PE
inputs' short branches) and was the first recorded run of both levels, built from
the flow's files of ``1429590``: sign-off reads the tile at +0.5 ps setup and +2.9 ps hold, and the flow's
own extraction the figures in the table (``signoff/pending``). Trials of the
branch repair that took hold buffers off the ports first, let hold take setup
slack, or built the tile's tree with 20 um between buffers all left more
misses in the flow's reports and were dropped (working folders not kept).
p3 is the tile with the PE inputs' hold in SLVT (``flow/hold_vt.tcl`` in
its ECO stage; plan, PE window of release 1.4): sign-off's slack check reads
it at +16.5 ps setup and +3.3 ps hold (``--only slack``). The top around it,
with the respin's six chain buffers, came out with its register tree 16 ps
later at FF (flow extraction) and missed setup on the PE inputs in the flow
(p3, top). p4 is the same top with five chain buffers: sign-off's slack check
passes it, the PE inputs at +30.8 ps hold and +16.9 ps setup. p3's tile and
p4's top are release 1.4's recorded runs, and a rebuild of p3's tile with the
same files gave the same DEF, netlist and parasitics. ``release_1_4.rst``
records the runs.

p5 is release 1.5's top: release 1.4's flow on the patched RTL with the
control port's accept change, around p3's tile (``release_1_5.rst``). Global
routing at the clock tree stage reported an overflow of 66 before its
rerouting passes, which reported no figure after them; detailed routing
ended with no violation. Its first run, not kept, lost 62.5 ps of setup in
the ECO stage to ``repair_design`` and was built again with the stage's
buffer for a few slew misses.

The releases are recorded in ``signoff_release.rst``,
``signoff_release_1_1.rst``, ``signoff_release_1_2.rst``,
``signoff_release_1_3.rst`` and ``signoff_release_1_4.rst``, the first two
with their CI runs.
The reset rules corrected after release 1.1 are in ``synchronizer_model.rst``,
and the further DRC draws of both releases in ``drc_coverage.rst``.
