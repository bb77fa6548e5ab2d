Power at the workload, by role
==============================

Sign-off's power check writes a per-instance table (``power/instances.tsv``:
internal, switching and leakage power of every cell on the workload run,
``test=workload``, from 349.14 to 1729.14 ns, TT). ``scripts/power_breakdown.py``
puts each cell of the table in one row by what it does, using the routed DEF
for the loads of each cell: a buffer goes with the cells that its wires end
at, through further buffers. A cell's switching power is that of the net it
drives, so a driver's row holds its wires. The rows add up to the table's
total, which the script checks.

Release 1.3 is read from its ``--release`` runs (``release_buffet_tile_edge``
and ``release_operand_buffet_edge``), release 1.4 from the recorded runs of
``buffet_tile_lp`` and ``operand_buffet_lp``.

Tile
----

============================  =======  ========  =======  ========  ========
row                           cells    1.3 mW    cells    1.4 mW    change  
============================  =======  ========  =======  ========  ========
clock network                 825      2.026     746      1.833     -0.192  
clock gates                   120      0.077     120      0.077     +0.001  
entry flops                   7680     3.412     7680     1.331     -2.081  
fill registers                256      0.835     256      1.003     +0.168  
fill gates                    0        0.000     1280     0.265     +0.265  
fill-bus buffers              346      1.224     165      0.400     -0.824  
read mux                      3328     0.444     3328     0.445     +0.002  
output registers              256      0.982     256      0.998     +0.016  
pipeline and control flops    942      1.722     942      1.741     +0.019  
control logic                 4554     0.136     4267     0.163     +0.027  
hold buffers                  5226     0.594     2881     0.446     -0.148  
port buffers                  312      0.123     312      0.177     +0.055  
other repair buffers          1078     0.736     1024     0.705     -0.031  
tile                          24923    12.310    23257    9.585     -2.725  
============================  =======  ========  =======  ========  ========

The rows that moved:

* Entry flops, -2.08 mW: the entries' data pins now change only when their
  group is written. The bench counts 88.9 bit changes a child a cycle at the
  entries' data pins in the workload run against 381.3 without the gating
  (``make lp-port-traces``, ``make lp-fill-gate``).
* Fill-bus buffers, -0.82 mW: the fill bus drives one gate input a group
  in place of six data pins, and the repair put 165 buffers on it in place
  of 346.
* Fill gates, +0.27 mW: the 1,280 gates that synthesis maps as NOR2.
* Fill registers, +0.17 mW: they drive the gates' inputs directly, with more
  wire of their own and fewer buffers behind them.
* Hold buffers, -0.15 mW: 2,881 in place of 5,226, as the gate adds delay on
  the path from the fill registers to the entries.
* Clock network, -0.19 mW: a new tree, 746 cells in place of 825.

Top
---

The top's power is its instance table, the eight tiles at their own run's
figure, and ``power.macro_mw`` of the eight SRAMs (3.0 mW each). The table
holds the SRAMs again at what their Liberty gives, so the power check counts
each SRAM twice (design review, P3).

============================  ==========  ==========
part                          1.3 mW      1.4 mW
============================  ==========  ==========
own cells (table less SRAMs)  36.009      35.296
SRAMs in the table            34.010      33.929
eight tiles                   98.480      76.680
SRAMs at ``power.macro_mw``   24.000      24.000
top                           192.500     169.904
============================  ==========  ==========

With each SRAM at 3 mW alone, as the requirements take it, the top comes to
158.5 mW in release 1.3 and 136.0 mW in release 1.4.

The top's twelve largest rows:

==========================================  ========  ========  ========
row                                         1.3 mW    1.4 mW    change  
==========================================  ========  ========  ========
SRAM macros                                 34.011    33.929    -0.082  
clock network                               6.642     5.961     -0.681  
repeaters to tiles' fill_data               6.348     6.499     +0.151  
other repair buffers                        5.108     5.743     +0.635  
port buffers to ports                       2.145     2.572     +0.427  
u_line_store: control logic                 2.029     1.651     -0.378  
u_multicast: pipeline and control flops     1.633     1.629     -0.004  
u_mask_store: pipeline and control flops    1.629     1.623     -0.006  
u_line_store: pipeline and control flops    1.243     1.062     -0.181  
hold buffers to ports                       1.241     0.433     -0.809  
u_drain: pipeline and control flops         1.225     1.201     -0.024  
hold buffers                                1.048     0.971     -0.077  
instance table (all rows)                   70.020    69.224    -0.795  
==========================================  ========  ========  ========

The tiles give 21.80 of the 22.60 mW saved. The top's own cells fell by
0.71 mW with its new placement: fewer hold buffers at the ports (-0.81 mW) and
a smaller clock network (-0.68 mW), against more repair and port buffers
(+1.06 mW). The top's RTL and netlist are release 1.1's.

Not checked
-----------

Activity comes from runs without cell delays, so glitches at the fill gates
are not counted (design review, P2).
