Respin of the top
=================

The respin places and routes release 1.1's netlist again (the control flush
included, synthesized as the ECO's netlist) as a level of its own,
``operand_buffet_respin``, in ``build/flow/operand_buffet_respin/``. The tile
is not laid out again. The respin changes the top's clock tree below the
centre node, pads the PE inputs only where they miss hold, and adds 68 spare
cells with their 68 tie cells. The plan's sections Clocking and Spare cells
describe the result. Its purpose is the PE input window, which held +2.3 ps
of setup at SS and +2.4 ps of hold at FF in release 1.1's sign-off.

Runs
----

Each run is the whole flow from the floorplan, since every change reached
the stage stamps. A run took 4 to 8 minutes on 8 threads. The figures are
sign-off's ``slack`` check on the run's layout (``signoff run
signoff/operand_buffet_respin.toml --only slack``), over the whole top and,
in brackets, on the PE inputs alone, read from the check's per-endpoint
table (``timing/MODE/CORNER/sta.tsv``), with setup at SS and hold at FF. The
lag is that of ``u_tile_4``'s flops (their mean) behind the reference
register in flat timing (``flow/clock_branches.tcl``). Release 1.1's figures
are from its frozen-layers run (``signoff_release_1_1.rst``).

===  ============================================  ===========  ===========================  ====================
run  change                                        lag SS / FF  setup / hold (PE inputs)     worst
===  ============================================  ===========  ===========================  ====================
1.1  release 1.1 (``9115006``)                     18.4 / 34.9  +2.3 / +2.4 (+10.6 / +2.4)     PE hold
n1   register tree SLVT, chain LVT                 not routed   not run                        at the tree stage
n2   chain SLVT, last buffer trimmed               26.6 / 26.1  +9.2 / +6.5 (+9.2 / +6.5)      PE, west tiles
n3   centre node 10 um west, chain target -23 ps   37.9 / 37.1  +8.2 / -1.3                    PE hold, padded
n4   PE inputs padded to 3 ps only, spare cells    28.8 / 31.4  +18.6 / -1.2 (+24.9 / -1.2)    PE hold
n5   chain given outright (five BUFx4, one BUFx2)  13.8 / 23.5  +1.1 / +9.7 (+12.2 / +9.7)     ``gbuf_mask[5]``
n6   top's own setup margin 13 ps in the repair    13.8 / 23.5  +5.2 / +6.7 (+15.1 / +6.7)     ``gbuf_mask[4]``, PE
n7   six BUFx4 in the chain, setup margin 17 ps    see below    +11.0 / +9.1 (+21.9 / +9.1)    PE hold
===  ============================================  ===========  ===========================  ====================

* n1: at the tree stage the layout tool's estimate put the tiles' lag at
  -14.7 ps at SS and +5.0 ps at FF, a spread of 19.7 ps against 29.9 ps for
  release 1.1's tree in the same estimate. The chain of LVT buffers kept most
  of the spread, so the run was stopped there.
* n2: the lag's spread between the corners fell from 16.5 ps to -0.5 ps. The
  west tiles' clock pins came 6.5 ps (SS) and 4.9 ps (FF) after the east
  tiles', so their PE inputs missed the flow's hold margin and took pad
  buffers (``BUFx2``, about 30 ps at SS for 14 ps at FF), which narrowed their
  window to 15.7 ps in sign-off.
* n3: the centre node moved west evened the halves (the tiles' pins within
  5.4 ps at SS), but the routed tree came 11 ps later against the register
  branch than the tree stage's estimate, and every PE input was padded.
* n4: with the PE inputs padded only where they miss hold by the scan hops'
  margin, the window stood whole, 18.6 ps of setup (elsewhere, the PE inputs
  more) against -1.2 ps of hold.
* n5: the chain moves the register branch later. Swapping a chain buffer's
  threshold voltage changes its delay three to five times more at SS than at
  FF, and larger SLVT buffers are faster, so the chain took a sixth buffer.
  The PE hold rose to +9.7 ps, and the fill port's ``gbuf`` inputs, which the
  flow read 4.1 ps better than sign-off, set the setup.
* n6: the repair kept 13 ps of setup on the top's own paths in the flow.
  Sign-off read ``gbuf_mask[4]`` 7.9 ps worse than the flow (+5.2 against
  +13.1 ps), and the PE hold of the column 2 tiles (``u_tile_2``,
  ``u_tile_6``) fell to +6.7 ps, as the repair had resized two of their PE
  port buffers to LVT ``BUFx6f`` (review row C14).
* n7: a sixth ``BUFx4`` in place of the ``BUFx2`` moves the register branch
  later by a few ps, and the repair keeps 17 ps of setup on the top's own
  paths, the 8 ps target with the largest gap to sign-off seen (7.9 ps). The
  run was made first in a clean clone of the previous commit with the two
  settings changed, then again in the project's build folder with only the
  settings' comments changed, and both gave the same final DEF.

Release 1.1's +2.3 ps of setup was not on the PE inputs, which had +10.6 ps.
The narrow end of its PE window was hold at FF.

Where n7 stands
---------------

The PE inputs meet the +8 ps target at both ends in sign-off's ``slack``
check, and so does every endpoint of the top. The hold end has 1.1 ps to
spare, so a later change to the ``clk`` sinks must be judged on sign-off's
check, not the flow's (review rows C2, C9 and C11).

================================  ============  ============  ===================================
figure                            SS            FF            run
================================  ============  ============  ===================================
sign-off setup / hold, whole top  +11.0 ps      +9.1 ps       ``--only slack``, n7
sign-off PE inputs, setup / hold  +21.9 ps      +9.1 ps       ``--only slack``, n7 (per endpoint)
shift mode, setup / hold          +6,120 ps     +9.1 ps       ``--only slack``, n7
flow PE report, setup / hold      +15.3 ps      +15.4 ps      ``make respin-pe-report``, n7
flat PE inputs, setup / hold      +15.4 ps      +15.1 ps      ``make respin-clock-branches``, n7
flat, top registers into tiles    +89.1 ps      +46.6 ps      ``make respin-clock-branches``, n7
flat, out of the tiles            +77.4 ps      +72.8 ps      ``make respin-clock-branches``, n7
flat timing, whole design         +13.1 ps      +2.5 ps       ``make respin-flat-timing``, n7
lag, ``u_tile_4`` / ``u_tile_3``  12.9 / 10.0   20.7 / 19.1   ``make respin-clock-branches``, n7
insertion, flat                   574.7 ps      384.9 ps      ``make respin-flat-timing``, n7
skew across the block, flat       57.0 ps       57.4 ps       ``make respin-flat-timing``, n7
skew inside a tile, flat          51.5 ps                     ``make respin-flat-timing``, n7
================================  ============  ============  ===================================

The flat hold of +2.5 ps at FF lies inside a tile (its own short paths), as in
release 1.1 (+2.51 ps), and is no lower than there. Every path between the
levels has at least +15.4 ps of setup at SS and +15.1 ps of hold at FF in flat
timing, the PE inputs being the narrowest; release 1.1's ECO top had +2.92
and +9.30 ps there (``make eco-clock-branches``). The clock branch figures
came first from ``flow/clock_branches.tcl`` run by hand on n7; ``make
respin-clock-branches`` and ``make eco-clock-branches`` ran it again, with
the paths between the levels added, on the layouts that CI rebuilt from
``64822e7`` (the same final DEFs), and gave the same lag and PE figures
(``reports/release_1_2_clock_branches.txt``). The lag still differs by
7.8 ps between the corners at ``u_tile_4`` and 9.1 ps at ``u_tile_3``
(16.5 and 18.7 ps before). The rest of the window came from the PE inputs'
port buffers, one a port in the respin against up to two in release 1.1
(review row C3).

Sign-off reads the PE inputs' hold at FF about 6 to 8 ps below the flow's PE
report and flat timing, and the fill port's ``gbuf`` inputs' setup up to
8 ps below the flow. The flow's margins (17 ps of hold, 17 ps of setup on the
top's own paths) cover that gap, but the hold end of the PE window is set by
the clock balance alone, so the chain was chosen on sign-off's reading.

Spare cells
-----------

The placement stage added 68 spares and 68 tie cells (``spares:`` lines of
``build/flow/operand_buffet_respin/place.log``). On n7 every spare kept its
master and its tie, no spare flop is clocked or on a chain (``make
respin-scan-shift``: 84 chains pass), and the equivalence of the final and the
synthesized netlist passes with no entry for them (``make respin-equiv``).

Whole sign-off run on n7
------------------------

``signoff run signoff/operand_buffet_respin.toml -j 8`` on n7 (44 minutes;
lines in ``reports/respin_n7_signoff.txt``): 29 checks pass, among them
slack, corners, clocks, electrical, structure, equiv, rtl, gatesim, bench,
coverage, mutants, faults, power, ir, grid, routing, drc and lvs. Two fail:

* ``levels``: the tile's own run had judged the tile's GDS file as it was
  written before this session; the flow wrote it again (the same layout in
  KLayout's comparison, but not the same bytes), so the tile needs a run of
  its own on the file as it now stands.
* ``record``: ``runs/signoff.csv`` has no row for the respin yet; it is
  written by a run with ``--record``.

With ``levels`` failing, the power figure (94.0 mW) leaves out the tiles'.
The power check's per-instance table of the top, which holds the eight SRAMs'
Liberty power (about 34 mW) beside the top's own cells (plan, Power
recovery), comes to 70.02 mW at the workload on n7 against 69.51 mW on
release 1.1's ECO top
(its frozen-layers run), of which the top's clock buffers take 6.59 mW
against 6.00 mW and the clock gates 0.53 against 0.52 mW. The 0.59 mW more
is the longer chain and the SLVT buffers' leakage. The spare cells take
0.04 uW.

The tile's own run on its rewritten GDS (``signoff run
signoff/buffet_tile.toml -j 6``) gives SIGNOFF PASS with 28 checks, its
``record`` check within 2% of the row of release 1.1
(``reports/tile_rerun_gds.txt``).

CI
--

``.ci/run`` on a fresh clone of ``a3775a5`` with an empty ``HOME`` passed 27
of 27 steps, the respin's flow, equivalence and gate-level hierarchy runs
among them, in 22 minutes beside a tile sign-off run; its build folder
took 7.3 GB. Its flow rebuilt the tile, release 1.0's top, the ECO top and the
respin with the same final DEF, byte for byte, as the project's build folder.
Later commits change only documents and run records.

Recorded run on n7
------------------

With the tile's run on its rewritten GDS in place, ``signoff run
signoff/operand_buffet_respin.toml -j 14 --record`` on n7 gives SIGNOFF PASS
with 30 checks (``record`` not applicable in the run that writes the row;
lines in ``reports/respin_n7_signoff_record.txt``), and writes the respin's
rows to ``signoff.csv``. Setup is +11.0 ps and hold +9.1 ps over the whole
top, and power at the workload 192.5 mW with the tiles (191.99 mW for
release 1.1's ECO top). ``make signoff`` on a clean checkout and the
release bars (``--release``) ran for release 1.2 (``signoff_release_1_2.rst``).
