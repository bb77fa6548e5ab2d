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
``buffet_tile_lp`` and ``operand_buffet_lp`` on its second layout (the
layouts of ``runs.rst``, p3).

Tile
----

============================  =======  ========  =======  ========  ========
row                           cells    1.3 mW    cells    1.4 mW    change  
============================  =======  ========  =======  ========  ========
clock network                 825      2.026     746      1.834     -0.192  
clock gates                   120      0.077     120      0.077     +0.001  
entry flops                   7680     3.412     7680     1.331     -2.081  
fill registers                256      0.835     256      1.003     +0.168  
fill gates                    0        0.000     1280     0.265     +0.265  
fill-bus buffers              346      1.224     165      0.400     -0.824  
read mux                      3328     0.444     3328     0.445     +0.002  
output registers              256      0.982     256      0.997     +0.015  
pipeline and control flops    942      1.722     942      1.741     +0.019  
control logic                 4554     0.136     4267     0.168     +0.032  
hold buffers                  5226     0.594     3034     0.455     -0.139  
port buffers                  312      0.123     312      0.178     +0.055  
other repair buffers          1078     0.736     1024     0.705     -0.031  
tile                          24923    12.310    23410    9.599     -2.711  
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
* Hold buffers, -0.14 mW: 3,034 in place of 5,226, as the gate adds delay on
  the path from the fill registers to the entries. The first layout of
  release 1.4 had 2,881 (0.446 mW); the second adds 220 SLVT buffers on the
  PE inputs and swaps 324 of the repair's to SLVT (plan, PE window of release
  1.4), for +0.009 mW, and its 558 SLVT cells of PE decode raise the control
  logic's leakage by 0.005 mW. The first layout's tile took 9.585 mW.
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
own cells (table less SRAMs)  36.009      37.406
SRAMs in the table            34.010      34.015
eight tiles                   98.480      76.796
SRAMs at ``power.macro_mw``   24.000      24.000
top                           192.500     172.217
============================  ==========  ==========

With each SRAM at 3 mW alone, as the requirements take it, the top comes to
158.5 mW in release 1.3 and 138.2 mW in release 1.4. Release 1.4's first
layout (p2) gave 169.904 mW.

The top's twelve largest rows:

==========================================  ========  ========  ========
row                                         1.3 mW    1.4 mW    change  
==========================================  ========  ========  ========
SRAM macros                                 34.011    34.015    +0.004  
clock network                               6.642     6.917     +0.275  
repeaters to tiles' fill_data               6.348     6.598     +0.250  
other repair buffers                        5.108     5.422     +0.314  
hold buffers to ports                       1.241     2.175     +0.934  
port buffers to ports                       2.145     1.774     -0.371  
u_line_store: control logic                 2.029     1.769     -0.260  
u_multicast: pipeline and control flops     1.633     1.757     +0.124  
u_mask_store: pipeline and control flops    1.629     1.629     +0.000  
u_drain: pipeline and control flops         1.225     1.217     -0.008  
u_line_store: pipeline and control flops    1.243     1.073     -0.170  
hold buffers                                1.048     0.983     -0.065  
instance table (all rows)                   70.020    71.421    +1.401  
==========================================  ========  ========  ========

The tiles save 21.68 mW and the top's own cells take 1.40 mW more, so the top
saves 20.28 mW. Its register tree now comes earlier against
the tiles (five chain buffers in place of six), and the repair put more hold
buffers on paths to its ports (2,295 cells, +0.93 mW), with a larger clock
network (+0.28 mW). The top's RTL and netlist are release 1.1's. All figures
of this section come from the recorded run of ``operand_buffet_lp`` on the
layouts p3 (tile) and p4 (top) of ``runs.rst``, with the tile at its own
run's 9.5995 mW.

Not checked
-----------

Activity comes from runs without cell delays, so glitches at the fill gates
are not counted (design review, P2).
