Hand-off views and their read-back
==================================

Source: ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of ``dad34a6``
(layouts t17 and r22), which builds ``make handoff`` first and runs ``make
read-views`` among its own checks.

What make handoff writes
------------------------

``build/handoff/`` holds, for each level, from the signed-off databases of
the same run:

====================================  =============================================
file                                  contents
====================================  =============================================
``LEVEL.gds``                         the layout; the top's holds the tile's GDS
                                      and leaves the ``fakeram_256x128`` cells
                                      empty
``LEVEL.lef``                         the abstract, written in the SS session,
                                      obstructions clipped to the outline
``LEVEL_SS.lib``, ``_TT``, ``_FF``    timing views, each written in a session of
                                      its own corner from the ``func``
                                      constraints without the port drivers
``LEVEL.v``                           the final netlist, scan chains stitched
``LEVEL.spef``                        the parasitics of the final layout, one
                                      extraction for every corner
``LEVEL_func.sdc``, ``_shift.sdc``    the constraints of both modes
====================================  =============================================

Read back as the level above reads them
---------------------------------------

``make read-views`` (``scripts/read_views.py``) reads each level's abstract
and its three timing views. It fails on a missing or unreadable file, a pin
without a shape, a missing supply pin, a view of another library or cell,
a view without operating conditions, pins or timing arcs, and on pins or
directions that differ between the abstract and a view. On these layouts it
passes. For the top::

    operand_buffet.lef: macro operand_buffet, 349.984 x 349.984 um, class BLOCK
      signal pins 2976, power and ground pins 2, pins with no shape 0
        side    M4    M5  total
        north    0  1232   1232
        south    0  1232   1232
        west   512     0    512
      directions: input 746, output 2230
      power pin VDD: 1431 shapes (M1 648, M2 648, M6 65, M8 35, M9 35)
      ground pin VSS: 1433 shapes (M1 649, M2 649, M6 65, M8 35, M9 35)
    operand_buffet_SS.lib: corner SS, 0.63 V, 100.0 C
    operand_buffet_TT.lib: corner TT, 0.70 V, 25.0 C
    operand_buffet_FF.lib: corner FF, 0.77 V, 0.0 C
      pins: input 746, output 2230 (each corner)
      inputs without a setup arc: 114; without a hold arc: 33
      outputs without a clock to output arc: 0
    operand_buffet: timing arcs by timing_type
        timing_type                   SS           TT           FF
        hold_rising              713 (0)      713 (0)      713 (0)
        setup_rising             633 (0)      633 (0)      633 (0)
        rising_edge          4460 (2230)  4460 (2230)  4460 (2230)
        total                5814 (2230)  5814 (2230)  5814 (2230)

The inputs without a setup arc, read from the FF view: ``clk`` and
``ctrl_clk``, the 28 ``ctrl_wdata`` bits that no register reads, and the 84
``scan_in`` bits, whose setup the ``func`` constraints leave to the shift
mode. Without a hold arc: the two clocks, ``rst_n``, ``ctrl_rst_n`` and
``scan_en``, whose hold the constraints do not check, and the same 28
``ctrl_wdata`` bits. The tile's views read the same way: 594 pins on M3,
308 on the north edge and 286 on the south, no pin without a shape, and only
``clk`` without a setup arc and ``clk`` and ``scan_en`` without a hold arc.

What was not read
-----------------

* The views of that run carry the ``func`` mode only, so the setup of
  ``scan_in`` was in no view. The shift views came later (Shift mode, below).
* The arcs' values were not compared with a flat timing of the layout; the
  top's flat check (``make flat-timing``) times the netlists and SPEF
  instead.
* No chip-level tool read the GDS or the abstract, and the abstract's pins
  were not traced against the GDS.
* The SPEF was read back only by the project's own flat timing.

Shift mode
----------

Each level also has a timing view of scan shift at every corner,
``LEVEL_shift_SS.lib``, ``_TT`` and ``_FF`` (library ``LEVEL_shift_TAG``),
beside its func views. ``flow/views.tcl`` writes them with
``FLOW_MODE=shift`` from ``LEVEL_shift.sdc`` less its ``set_driving_cell``
lines, one corner a session as for func. A top's shift views time its tiles
from the tile's shift views, and the abstract is written with the func
views only. The rules are in ``flow/views.mk``: ``make flow-shift-views``
writes the tile's and the release 1.0 top's views, ``make eco-shift-views``
the ECO top's, and ``make handoff`` and ``make eco-handoff`` copy them into
their sets. Another top layout gets the same rule from one call of
``shift_views`` with its design, folder and level. No layout stage reads
the shift views.

Without ``FLOW_MODE`` the script writes the func views as before. The
abstract and the SS and FF views of the tile and the ECO top were written
again into a scratch folder, and ``cmp`` found them identical to those in the build
folder.

Source: the rules of ``flow/views.mk`` pointed at a scratch folder, four
threads a session, reading the signed-off databases and SPEF of the tile
(``build/flow/buffet_tile``), the ECO top (``build/flow/operand_buffet_eco``)
and the release 1.0 top (``build/flow/operand_buffet``), with the scripts of
the commit that adds this section. ``scripts/read_views.py`` read the func
and shift views of all three corners of each level and passed.

What the read-back checks
~~~~~~~~~~~~~~~~~~~~~~~~~

``make read-views`` expects a shift view at every corner that has a func
view, and fails where one is missing or not given. A shift view is read
like a func view, pins and directions against the abstract included, and
must also meet these rules:

* ``scan_en`` has no arc, as the shift constraints hold it by case analysis.
  A func view renamed as a shift view fails here.
* Every clock pin is the related pin of a setup, a hold and a clock to
  output arc.
* Every ``scan_in`` bit has a setup and a hold arc, and every ``scan_out``
  bit a clock to output arc. Both ends of a chain are timed from one clock,
  the clock that times its ``scan_out`` in the func view of the corner.

On a bad input it fails. The tile's SS shift view less the pin group of
``scan_in[4]`` still agrees with the abstract, since the bus keeps the bit,
but fails with::

    FAIL .../buffet_tile_shift_SS.lib: scan inputs without a setup arc (1): scan_in[4]
    FAIL .../buffet_tile_shift_SS.lib: scan inputs without a hold arc (1): scan_in[4]

The ECO top's SS shift view with the clock to output arcs of
``scan_out[83]`` moved from ``ctrl_clk`` to ``clk`` fails on chain 83.

Shift against func
~~~~~~~~~~~~~~~~~~

The shift views hold the same pins and nearly the same arcs as the func
views. Every table of every arc was compared at SS and FF:

=================================  =========================  ======================
                                   ``buffet_tile``            ECO top
=================================  =========================  ======================
arcs in the func view only         ``scan_en`` setup          ``scan_en`` setup, from
                                                              both clocks
arcs in the shift view only        none                       setup of the 84
                                                              ``scan_in`` bits
tables that differ, SS and FF      4 and 8 of 3,500           6 and 22 of 20,544
largest difference                 79.2 ps (``clk``           0.21 ps
                                   minimum_period, SS)
=================================  =========================  ======================

Apart from the tile's minimum period at SS, the differences lie on the clock
pins' own arcs (0.21 ps at most) and on the hold tables of 17
``pe_rd_offset`` bits at FF (0.01 ps). The setup of ``scan_in`` at the top,
which the func constraints leave out, is the one arc that the shift views
add. The top's small differences come from its tiles' shift views. Timed
from the tile's func views instead, the ECO top's shift views differ from
its func views by 0.01 ps at most outside ``scan_en`` and ``scan_in``.

The arcs of the scan ports and clock pins in the shift views, taken from the
first entry of each table (least transition and load) as the later of rise
and fall, or the earlier for early arcs, over the bits. Chains 0 to 82 of
the top are timed from ``clk`` and chain 83 from ``ctrl_clk``:

==============================  ================  ================  ================  ================
arc (ps)                        tile SS           tile FF           ECO top SS        ECO top FF
==============================  ================  ================  ================  ================
``scan_in`` setup               -81.7 to -69.0    -52.1 to -46.5    -187.5 to 346.3   -155.2 to 86.4
``scan_in`` hold                136.4 to 146.5    84.9 to 89.8      -124.2 to 336.4   10.6 to 226.6
``scan_out`` clock to output    345.3 to 492.5    177.1 to 248.8    715.4 to 1333.5   420.5 to 737.6
same, early                     322.2 to 461.4    170.1 to 240.7    685.4 to 1259.9   405.5 to 709.3
chain 83 setup, hold                                                143.4, -69.1      59.0, -25.1
chain 83 clock to output                                            508.6             256.8
``clk`` tree path, max and min  255.4, 179.4      158.5, 101.5      567.6, 446.6      379.9, 271.8
``ctrl_clk`` tree path                                              83.9, 69.5        51.5, 41.9
``clk`` min pulse width         115.7             60.4              164.2             104.4
``clk`` minimum period          768.8             353.2             686.4             466.9
``ctrl_clk`` minimum period                                         554.9             279.7
==============================  ================  ================  ================  ================

The func views give the same figures within 0.21 ps, but have no setup arc
on the top's ``scan_in``, and give the tile a minimum period of 689.6 ps at
SS. The release 1.0 top's shift views differ from the ECO top's by 0.5 ps
at most in these rows (``ctrl_clk`` min pulse width at SS).

What the shift views do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Capture. There are no capture constraints, and a capture cycle with
  ``scan_en`` low is timed by the func views at the faster clock.
* The functional inputs keep their setup and hold arcs in shift mode. The
  kit's scan flops check D without a condition beside their checks under
  ``!SE``, so holding ``scan_en`` removes only its own arcs. A chip-level
  shift timing checks those inputs too, with their func values.
* The view writer leaves out path exceptions given with ``-to`` or
  ``-through`` and warns of it in the top's sessions, as it does for the func
  views. The bounds and the false hold paths between ``clk`` and
  ``ctrl_clk`` are therefore not in the top's views, which can be tighter
  than the constraints.
* The tile's minimum period at SS is 768.8 ps in shift and 689.6 ps in func,
  while the timer gives the same layout and corner a register to register
  minimum period of 658.5 ps in both modes. What sets the arc was not
  traced. At FF all three agree at 353.2 ps.
* The shift views in ``build/flow`` and in the hand-off sets were not
  written in this run, no chip-level tool read any shift view, and the arcs
  were not compared with a flat shift timing of the top.
