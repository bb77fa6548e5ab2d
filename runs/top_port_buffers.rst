Port buffers at the top
=======================

Failing lines
-------------

The top's first whole sign-off run (on ``318ec9b``) failed ``electrical``:
1,866 ports met logic with no buffer, such as ``ctrl_req`` and the
``pe_data`` outputs. The top buffered only its PE inputs, and the placer left
those buffers wherever the net's optimum fell, up to tens of micrometres from
the pin.

Fix (``3c58088``)
-----------------

* The place step of the top runs ``buffer_ports`` on every input and every
  output except the clocks (``settings(buffer_inputs)`` and
  ``settings(buffer_outputs)``): 716 input and 2,230 output buffers of
  ``BUFx2_ASAP7_75t_R`` (the flow's place log).
* ``place_port_buffers`` (``flow/setup.tcl``) then queries each port's pin
  box, finds the nearest die edge and moves the port's buffer 4 um inside
  that edge, level with the pin (``settings(port_buffer_depth)``): the
  ``gbuf_*``, ``ctrl_*``, scan, ``scan_en``, ``rst_n`` and ``ctrl_rst_n``
  buffers into the 32 um west margin, and each ``pe_*`` buffer into the 8 um
  margin between its tile row's outer edge and the die edge. The log line is
  ``port buffers: 2946 moved beside their pins``. The step stops with an
  error if a read port has no buffer of its own. The buffers are then
  legalized with the rest of the placement; the outline and the margins are
  unchanged.

What buffer and wire take of the PE budgets
-------------------------------------------

From the flow's PE report (``make flow-pe-report``, one corner a session,
layouts r21 and t17 of ``3c58088``), port to tile pin for the inputs and tile
pin to port for the outputs:

==============  ==================  ==================
path            SS                  FF
==============  ==================  ==================
PE inputs       19.1 to 27.9 ps     10.6 to 14.4 ps
                (mean 25.7)
PE outputs      36.4 to 83.5 ps     18.4 to 38.1 ps
                (mean 54.2)
==============  ==================  ==================

The inputs' buffer and wire use at most 27.9 ps of the 55 ps by which the
tile's 300 ps PE budget exceeds the top's 245 ps, so the tile keeps at least
272 ps of the top's 245 + 27.9 ps. Before the buffers were moved beside their
pins, the same path was about 17 ps longer. The outputs' worst, 83.5 ps, is
from the tile's pin across the margin to a port of ``pe_data``; the tile's
300 ps output budget and the top's 245 ps leave 55 ps, which the slowest
outputs exceed at SS in this flow report, where the output paths are timed
from the tile's view: the top's own sign-off ``slack`` and flat timing judge
the whole path from the tile's register to the top's port against the
top's 245 ps.

After
-----

The top's whole run on ``3c58088``'s layouts (``signoff_closure.rst``) passes
``electrical`` with every port buffered.
