Static IR drop at peak power
============================

Source: the whole sign-off runs of ``SIGNOFF_RECORD=1 make signoff`` on a
clean checkout of ``dad34a6`` (tile run t17, top run r22), their ``power``
and ``ir`` checks, ``scripts/ir_sum.py`` on the two runs and ``make
ir-pictures``. Reports in ``reports/release_signoff.txt``.

Workload
--------

Both levels' power comes from sign-off's ``power`` check on the bench's
``workload`` run on the final netlist: random operands, every drain
broadcast to all eight tiles and every PE row reading each cycle
(1 fill, 1 drain and 32 child reads a cycle, ``bench_*`` figures of the
same run). That sustained traffic is the block's peak, and the drop is
judged at it.

Power
-----

=================  ===========  ===============================================
level              power        of which
=================  ===========  ===============================================
``buffet_tile``    12.31 mW     no macro; clock 1.92 mW, sequential 6.95 mW,
                                leakage 0.01 mW
``operand_buffet`` 191.98 mW    156.44 mW counted for macros: the eight SRAMs
                                4.17 to 4.31 mW each (33.96 mW in all,
                                ``power/instances.tsv``), the eight tiles the
                                rest; the top's own cells 35.5 mW
=================  ===========  ===============================================

Sign-off counts each SRAM at what its ``fakeram_256x128`` Liberty view gives
(about 1.2 mW at this workload) plus the 3 mW that the limits add to every
instance (``power.macro_mw``, the specification's estimate of a macro). Each
SRAM thus counts about 1.2 mW more than the specification's 3 mW, so the
top's power and IR drop are pessimistic by about 9.6 mW of 192 mW. The view
is a generated placeholder, so these figures are **estimates**.

Drop at peak and at 1.25 times peak
-----------------------------------

Sources: the top's bumps as four points each on its M9 straps, the tile's
M6 straps fed where the top's M7 crosses them (``doc/plan.rst``, Power grid
and bumps). The 1.25 times figures scale each level's drop with its power.

=================  =====  ========  ===========  =================  =====================
level              rail   at peak   share        at 1.25 x peak     worst place (um)
=================  =====  ========  ===========  =================  =====================
``buffet_tile``    VDD    0.267%    0.5%         0.334%             (35.6, 3.5)
``buffet_tile``    VSS    0.262%    0.5%         0.328%             (35.6, 3.8)
``operand_buffet`` VDD    1.672%    1.9%         2.090%             (111.1, 182.8)
``operand_buffet`` VSS    1.829%    1.9%         2.286%             (111.0, 182.5)
=================  =====  ========  ===========  =================  =====================

``scripts/ir_sum.py`` adds the two levels per rail, as a tile's worst point
may lie under the top's worst::

    tile buffet_tile: 12.31 mW, top operand_buffet: 191.98 mW, factor 1.25
    rail     tile %    top %    sum %  scaled %  limit %
    VDD       0.267    1.672    1.939     2.424     3.00
    VSS       0.262    1.829    2.091     2.613     3.00
    IR SUM PASS

The tile's worst points sit at its clock root (``clkbuf_1_0__f_clk``) near
its south edge; the top's sit in the spine, at x = 111 um and mid-height, at
the clock leaf ``clkbuf_leaf_1_clk_registers`` (VDD) and a filler beside it
(VSS), as ``make ir-pictures`` names them.

Pictures
--------

``ir_buffet_tile_VDD.png``, ``ir_buffet_tile_VSS.png``,
``ir_operand_buffet_VDD.png`` and ``ir_operand_buffet_VSS.png``, from
``make ir-pictures`` on the same runs: each rail's drop, full red at the
level's worst point. The tile's pictures before its grid change are the
``_before`` files (``top_ir.rst``).

Not covered
-----------

The drop is static. No dynamic drop, no current-density check (the kit gives
no limit), and nothing from the bumps and package outward was analysed.
