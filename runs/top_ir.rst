IR drop of the top
==================

Failing lines
-------------

The top's first whole run (``318ec9b``) read VDD 2.006% against the top's
1.9% share, at (104.2, 113.1) um on the spine edge under the south tile row,
and VSS 1.667%.

Diagnosis
---------

The place lies where the spine's rails meet the tile row. The top's core grid
cut its M7 straps at every tile, because each tile has an instance grid of
its own, and that grid put only three VDD and three VSS M7 straps over each
tile (a same-rail pitch of 20 um). The tile's supply source file listed seven
crossings a rail on each M6 strap, of which four had no M7 strap above them
in the layout, so the tile's own run was fed at places that the top did not
feed, and the top's current into the tile rows' edges reached the spine over
few straps.

Fix (``3c58088``)
-----------------

* The ``tiles`` grid of the top's pdn step runs its M7 pairs at half the core
  pitch, 10 um same-rail, offset 2.5 um from each tile's west edge: seven VDD
  and seven VSS straps a tile, each crossing every M6 strap of the tile, with
  M6 to M7 vias at the 0.078 um cut pitch.
* ``flow/tile_sources.py`` keeps only crossings that every tile has, and the
  tile's source file was written again by ``make signoff-sources``: 140
  points a rail, all connected.

After
-----

``signoff run signoff/operand_buffet.toml --only ir`` on ``3c58088``'s
layouts, then the whole run of ``signoff_closure.rst``, both with each tile
at the 12.31 mW of its own run:

=========  ========================  ==========================================
rail       before (``318ec9b``)      after (``3c58088``)
=========  ========================  ==========================================
VDD        2.006% at (104.2, 113.1)  1.689%, 11.8 mV at (111.1, 182.8)
VSS        1.667%                    1.836%, 12.9 mV at (111.1, 182.5)
=========  ========================  ==========================================

The worst place moved from the tile row's edge into the channel between the
two macros of the west bank, at the spine's centre line, where the bank's
write multiplexers and clock buffers stand under M7 straps that the macros
interrupt. The tile reads 0.267% on VDD and 0.262% on VSS in its whole run
on the same layouts. The sum of both levels at 1.25 times peak
(``scripts/ir_sum.py``) is 2.445% on VDD and 2.623% on VSS, against 3%.

Pictures
--------

``ir_operand_buffet_VDD.png`` and ``ir_operand_buffet_VSS.png`` (after),
``ir_buffet_tile_VDD.png`` and ``ir_buffet_tile_VSS.png`` (after), and
``ir_buffet_tile_VDD_before.png`` and ``ir_buffet_tile_VSS_before.png`` (the
tile's layout of ``97220b2``, whose drop is the same, 0.267% and 0.262%,
since the fix changed only the top), drawn by ``make ir-pictures``
(``scripts/ir_picture.py``) from the runs' drop maps, percent of the supply,
with the worst place boxed.

No picture of the top before the fix is committed. The run on ``318ec9b``
was not kept, and a run of the ``ir`` check alone on the top of ``97220b2``
counted each tile at 0 mW (it reads the tile's power from the tile's whole
run, which that run did not have), so its 1.754% is no before figure.
