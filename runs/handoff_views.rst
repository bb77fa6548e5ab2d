Hand-off views and their read-back
==================================

Source: ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of ``dad34a6``
(layouts t17 and r22), which builds ``make handoff`` first and runs ``make
read-views`` among its own checks.

What make handoff writes
------------------------

``build/handoff/`` holds, for each level, from the signed-off databases of
the same run:

=================================  =============================================
file                               contents
=================================  =============================================
``LEVEL.gds``                      the layout; the top's holds the tile's GDS
                                   and leaves the ``fakeram_256x128`` cells
                                   empty
``LEVEL.lef``                      the abstract, written in the SS session,
                                   obstructions clipped to the outline
``LEVEL_SS.lib``, ``_TT``, ``_FF``  timing views, each written in a session of
                                   its own corner from the ``func``
                                   constraints without the port drivers
``LEVEL.v``                        the final netlist, scan chains stitched
``LEVEL.spef``                     the parasitics of the final layout, one
                                   extraction for every corner
``LEVEL_func.sdc``, ``_shift.sdc``  the constraints of both modes
=================================  =============================================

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

* The views carry the ``func`` mode only; the shift mode's timing, and so
  the setup of ``scan_in``, is in ``LEVEL_shift.sdc`` and is not in any view.
* The arcs' values were not compared with a flat timing of the layout; the
  top's flat check (``make flat-timing``) times the netlists and SPEF
  instead.
* No chip-level tool read the GDS or the abstract, and the abstract's pins
  were not traced against the GDS.
* The SPEF was read back only by the project's own flat timing.
