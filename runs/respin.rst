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
signoff/operand_buffet_respin.toml --only slack``, over the whole top, both
modes) and the lag of ``u_tile_4``'s flops (their mean) behind the reference
register in flat timing (``flow/clock_branches.tcl``).

=====  ============================================  ===============  ===============  ==========================
run    change                                        lag SS / FF      setup / hold     worst
=====  ============================================  ===============  ===============  ==========================
1.1    release 1.1 (``9115006``)                     18.4 / 34.9      +2.3 / +2.4      PE inputs, both ends
n1     register tree SLVT, chain LVT                 not routed       not run          judged at the tree stage
n2     chain SLVT, last buffer trimmed               26.6 / 26.1      +9.2 / +6.5      PE inputs of the west tiles
n3     centre node 10 um west, chain target -23 ps   37.9 / 37.1      +8.2 / -1.3      PE hold, all tiles padded
n4     PE inputs padded to 3 ps only, spare cells    28.8 / 31.4      +18.6 / -1.2     PE hold at ``u_tile_7``
n5     chain given outright (five BUFx4, one BUFx2)  13.8 / 23.5      +1.1 / +9.7      ``gbuf_mask[5]`` setup
n6     top's own setup margin 13 ps in the repair    13.8 / 23.5      +5.2 / +6.7      ``gbuf_mask[4]``, PE hold
=====  ============================================  ===============  ===============  ==========================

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
  ``u_tile_6``) fell to +6.7 ps.

Where n6 stands
---------------

================================  ==========  ==========  =================================
figure                            SS          FF          run
================================  ==========  ==========  =================================
sign-off setup, whole top         +5.2 ps                 ``--only slack``, n6
sign-off hold, whole top                      +6.7 ps     ``--only slack``, n6 (PE inputs)
flow PE report, setup / hold      +9.8 ps     +13.4 ps    ``make respin-pe-report``, n6
flat PE inputs, setup / hold      +9.9 ps     +13.1 ps    ``flow/clock_branches.tcl``, n6
flat timing, whole design         +9.3 ps     +2.5 ps     ``make respin-flat-timing``, n6
insertion, flat                   576.1 ps    386.0 ps    ``make respin-flat-timing``, n6
skew across the block, flat       57.4 ps                 ``make respin-flat-timing``, n6
================================  ==========  ==========  =================================

The flat hold of +2.5 ps at FF lies inside a tile (its own short paths), as in
release 1.1 (+2.51 ps). The flat PE figures reach +8 ps at both ends; sign-off
does not. The +8 ps target is missed at sign-off by 2.8 ps of setup on the
fill port's ``gbuf`` inputs and 1.3 ps of hold on the PE inputs of column 2.

Causes, as far as measured:

* Sign-off reads the PE inputs' hold at FF about 8 ps below the flow's PE
  report and flat timing (n5: +9.7 against +17.6 ps, n6: +6.7 against
  +13.4 ps), and their setup better than the flow. The two differ in where
  the tiles' clock pins and the reference register sit (``pe_window.rst``,
  third attempt), so the flow's repair aims at a window that sign-off sees
  shifted.
* The ``gbuf`` inputs of the fill port read 4 to 8 ps worse in sign-off than
  in the flow, with the same cause from the other side.
* The column 2 tiles' PE paths are 3 to 4 ps worse at both ends than the
  other columns'.
* The chain can be trimmed only in steps that move SS three times more than
  FF (threshold swaps) or by whole buffers (about 22 ps at SS).

Not yet done: the tree stage and the repair still aim by the flow's own
reading of the window, and no run aimed by sign-off's. The three tops' other
sign-off checks were run on n6 in a whole run (``runs/signoff_respin.rst``
when it is recorded).

Spare cells
-----------

The placement stage added 68 spares and 68 tie cells (``spares:`` lines of
``build/flow/operand_buffet_respin/place.log``). On n6 every spare kept its
master and its tie, no spare flop is clocked or on a chain (``make
respin-scan-shift``: 84 chains pass), and the equivalence of the final and the
synthesized netlist passes with no entry for them (``make respin-equiv``).
