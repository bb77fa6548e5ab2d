Gate-level runs of the whole hierarchy
======================================

Sign-off's gate-level runs of the top (``gatesim``) take the top's netlist
with the eight tiles as RTL (``rtl/buffet_tile.sv``). The tile's netlist runs
only in the tile's own sign-off. This check runs the bench on the top's final
netlist with all eight tile instances as the tile's final netlist. No RTL is
in the runs except the bench's package.

::

    make gatesim-hier

The target is defined in ``verify/gates.mk``. The simulator command is in
``tools/gates.mk`` and the verdict comes from ``scripts/gates_hier.py``.
Results go to ``build/gates/operand_buffet_eco/``. ``GATES_TOP_NETLIST`` and
``GATES_TILE_NETLIST`` choose the netlists. ``GATES_OUT`` chooses the folder,
which by default is ``build/gates/`` plus the name of the top netlist's
folder. For a respin::

    make gatesim-hier GATES_TOP_NETLIST=build/flow/operand_buffet_respin/final.v

That writes to ``build/gates/operand_buffet_respin/``. The check only reads
built results and builds nothing, so a missing netlist or bench fails it.

Netlists
--------

The netlists were built on 2026-12-23 by ``make handoff eco-handoff``
(``build/make_handoff.log``), and each is byte for byte the same as its
hand-off copy.

==============================================  ==============================================================
file                                            what made it
==============================================  ==============================================================
``build/flow/operand_buffet_eco/final.v``       Release 1.1 top. It comes from the ECO flow of
(sha256 ``7b6b16330b447997``, 51.7 MB)          ``eco/eco.mk``: ``flow/control_flush.tcl`` on release 1.0's
                                                ``eco.odb``, then ``flow/eco.tcl`` and ``flow/final.tcl``
                                                (``write_verilog``, laypnr 0.25.0). It is the same as
                                                ``build/handoff_eco/operand_buffet.v``. It has 46,257 cells
                                                (12,700 flops and clock gates) plus 1,070,919 filler and tap
                                                cells, with ``buffet_tile`` as ``u_tile_0`` to ``u_tile_7``
                                                and eight ``fakeram_256x128``.
``build/flow/buffet_tile/final.v``              The tile, from the stages of ``flow/flow.mk`` (gatesyn, then
(sha256 ``3cb7fc0a1692f677``, 7.7 MB)           laypnr, floorplan to final, ``flow/final.tcl``). It is the same
                                                as ``build/handoff/buffet_tile.v``. It has 24,923 cells (9,254
                                                flops and clock gates) plus 79,549 filler and tap cells.
==============================================  ==============================================================

Altogether the simulation holds 245,641 logic cells, counting the top's
cells and the eight tiles' cells.

What runs
---------

The file list is ``build/gates/operand_buffet_eco/files.f``:

* the two netlists;
* the kit's cell models (``$FLOW_HOME/platforms/asap7/verilog/stdcell/``:
  the five ``asap7sc7p5t_*_RVT_TT`` files and ``empty.v``), as
  ``SCAN_CELL_MODELS`` lists them;
* LVT twins of the cell models, written by ``scripts/reset_xcheck.py``'s
  ``lvt_models`` as in the scan-shift check. The kit models RVT cells only,
  so each LVT cell runs as its RVT twin;
* ``sim/fakeram_256x128.sv``;
* ``build/eco/src/rtl/buffet_pkg.sv``, which holds constants only: the bench
  takes ``TOP_SCAN_CHAINS`` from it;
* a probe written by the script;
* the bench, ``build/eco/src/tb/operand_buffet_tb.sv`` (sha256
  ``93dfc381a2ef3e74``).

The clock gate ``ICGx1_ASAP7_75t_R`` runs on the kit's model.
``sim/icg_model.sv`` defines the same cell for the RTL runs, so it is left
out and every cell keeps a single definition. Before any run, the script
checks that the bench is ``tb/operand_buffet_tb.sv`` with ``eco/bench.patch``
applied.

The simulator is Poppy ``2026-12-14 3b6340a265dc``. Each run is::

    poppy sim -f files.f --top operand_buffet_tb --seed 1 -nospecify --threads 4 --build-threads 4 \
        +test=RUN [fault arguments] +period_ns=0.6896

``-nospecify`` is the same option that the project's ``simulate_gates`` uses
for the scan-shift check. Each run is stopped after ``GATES_TIMEOUT``
(1,200 s). The runs are ``workload``, ``march`` and ``march_fault``. Their
plus arguments come from ``bench_args`` in ``tb/bench.mk``, and for
``march_fault`` that includes ``BENCH_FAULT_ARGS``.

Poppy read the 52 MB top, the tile and the kit's UDP-based models with one
warning: ``operand_buffet has no time unit``. It ran every run with no crash.
Verilator was not needed.

Zero delay
----------

The netlists carry no delays, and the cell models run with their specify
blocks off. This works because the bench changes its inputs only at falling
edges: ``step()`` runs at ``negedge clk``, and the control-port tasks run at
``negedge ctrl_clk``. Scan-shift's generated bench does the same thing for
the same reason. Three comparisons show that no race at the clock edges
changes the results:

* The gate-level logs print the same lines as the same three runs on the
  patched RTL in Poppy (``build/gates/rtl_reference/``: the files of
  ``designs/operand_buffet_eco.json`` with ``sim/`` and the same bench). The
  only lines that differ are the probe lines and the time-unit warning. The
  matching lines include every ``FIGURE`` line and ``FIGURE cycles``: 8,415,
  14,336 and 3,995.
* The same runs with the specify blocks on (no ``-nospecify``,
  ``build/gates/with_specify/``) print the same lines.
* The workload's figures (window start 349.140 ns, 8,415 cycles) equal those
  of sign-off's Verilator gate-level runs of the top.

Proof that the tiles are gate level
-----------------------------------

``scripts/gates_hier.py prepare`` writes ``manifest.json`` and refuses to
start any run unless all of the following hold:

* ``buffet_tile`` is defined in the tile netlist and nowhere else in the list,
  and ``operand_buffet`` is defined only in the top netlist;
* every instance in either netlist is a cell that the cell models define,
  except the top's eight tiles and eight macros;
* neither netlist module contains behavioural code;
* the top instantiates the tile exactly as ``u_tile_0`` to ``u_tile_7``;
* no file in the list comes from an RTL folder, apart from the package, and
  the package defines no module.

The probe file binds a small module into ``buffet_tile`` and into
``operand_buffet``. Each binding connects to a net that exists only in that
netlist: ``_0529_``, the output of the tile's flop ``tile_rst_n``, and
``_1300_`` in the top. Any other module with the same name would therefore
fail to elaborate. At time 0 each bound instance prints a line, and the
verdict requires all eight of them in every run::

    GATES TILE operand_buffet_tb.dut.u_tile_0.gates_hier_probe: netlist net _0529_
    ...
    GATES TILE operand_buffet_tb.dut.u_tile_7.gates_hier_probe: netlist net _0529_
    GATES TOP operand_buffet_tb.dut.gates_hier_probe: netlist net _1300_

Verdict
-------

A run passes only if all of the following hold:

* it exits 0, with no time-out;
* its last line (not counting the simulator's own ``- `` lines) is
  ``BENCH PASS``;
* no line matches the error pattern of ``tb/bench.mk`` or the simulator's
  ``error:`` diagnostics;
* all nine probe lines are present;
* the run's own lines are present:

  - ``workload``: a ``FIGURE cycles`` line;
  - ``march``: each of the eight macros ``marched and passed`` twice, with
    no fault reported;
  - ``march_fault``: each macro has a planted fault (the memory model's line
    ``... u_sram_M.u_macro: word W bit B stuck at V``) and the bench's
    ``u_sram_M marched, reported failing first at word W as planted`` at the
    same word.

The check passes only if every run passes. A missing log, a missing exit
status, a time-out or a refused input gives FAIL.

``march_fault`` is a detection run. The memory model plants the two named
stuck cells and, with ``+stuck_each=1``, one cell in each of the other
macros. The bench works out the failing macros and words, then runs one
March. It reads ``MARCH_FAIL`` and ``FAIL_ADDR`` through the control port
and prints one line for each macro. Any other value is a ``BENCH FAIL``, so
the run ends in ``BENCH PASS`` only when every planted fault was found at
its own word.

Result
------

``make gatesim-hier`` gave::

    gatesim-hier: top build/flow/operand_buffet_eco/final.v (46257 cells, 8 tiles, 8 macros); tile build/flow/buffet_tile/final.v (24923 cells, 9254 flops and clock gates)
    PASS workload         4.4 s  build/gates/operand_buffet_eco/workload.log  BENCH PASS, 8 tiles and the top as netlists
    PASS march            7.9 s  build/gates/operand_buffet_eco/march.log  BENCH PASS, 8 tiles and the top as netlists
    PASS march_fault      5.3 s  build/gates/operand_buffet_eco/march_fault.log  BENCH PASS, 8 tiles and the top as netlists
    gatesim-hier: PASS (3 of 3 runs pass, 17.6 s of simulation)

The whole target took 26.5 s of wall time with at most 4 threads a run, netlist
checks included. An earlier identical run, on a quieter machine, took 11.4 s
of simulation. The workload at full length (8,415 cycles) takes seconds, so
the bench's length is no concern.

From ``march_fault.log``::

    operand_buffet_tb.dut.u_line_store.u_sram_5.u_macro: word 171 bit 77 stuck at 1
    operand_buffet_tb.dut.u_line_store.u_sram_6.u_macro: word 84 bit 70 stuck at 0
    (and one line for each of the other six macros)
    March expected to fail on macros 11111111, words ff54ab936f4b2703
    march: u_sram_0 marched, reported failing first at word 3 as planted
    ...
    march: u_sram_5 marched, reported failing first at word 171 as planted
    march: u_sram_6 marched, reported failing first at word 84 as planted
    march: u_sram_7 marched, reported failing first at word 255 as planted
    BENCH PASS

Broken inputs fail
------------------

``make gatesim-hier-demo`` writes
``build/gates/demo/buffet_tile_inverted.v``. This is a copy of the tile in
which the cell that drove ``pe_data[5]`` now drives a new net, and an added
``INVx1`` drives the port from that net. The target runs the same check on
that copy and passes only if the bench itself fails. A direct run of the
check on the copy (exit 2)::

    make gatesim-hier GATES_TILE_NETLIST=build/gates/demo/buffet_tile_inverted.v GATES_OUT=build/gates/demo

    FAIL workload         3.4 s  build/gates/demo/workload.log  last line is 'BENCH FAIL stopping after 12 errors', not BENCH PASS; 13 error lines, the first: BENCH FAIL child 0 word 1 offset 0 shrink 1: got 28852ae3e265e838 expected 28852ae3e265e818 (cycle 215, 148350); no FIGURE cycles line
    FAIL march            3.3 s  build/gates/demo/march.log  last line is 'BENCH FAIL stopping after 12 errors', not BENCH PASS; ...
    PASS march_fault      4.3 s  build/gates/demo/march_fault.log  BENCH PASS, 8 tiles and the top as netlists
    gatesim-hier: FAIL (1 of 3 runs pass, 11.0 s of simulation)
    gatesim-hier-demo: PASS (the broken netlist fails the check)

The ``march`` run also reads the tiles, in the traffic around its Marches.
``march_fault`` offers no line, so it does not see the fault. Each of the
following cases also gave FAIL, with the results in ``build/gates/neg/``:

* a missing tile netlist: the inputs are refused and no run is logged;
* the tile's RTL as ``GATES_TILE_NETLIST``: the inputs are refused because
  the file has behavioural code, cells that no model defines, and an RTL
  source in the list;
* ``GATES_TIMEOUT=1``: every run is a time-out with exit 124;
* a tile copy with a syntax error: the simulator exits 1;
* a deleted log and a deleted exit status: "no log" and "no exit status".

What this does not cover
------------------------

* Timing. The runs have zero delay with the specify blocks off: no SDF, no
  timing checks, and clock-tree buffers with no delay. Setup, hold and
  gated-clock timing are left to static timing (sign-off and
  ``make eco-flat-timing``).
* Three of the bench's twelve runs. The reset, control-ratio, mask, drain,
  modes and random runs were not run at this level.
* Other start states. Each run starts from X in four states, while
  sign-off's ``gatesim`` also runs from all-ones and from three random
  states.
* Scan shift. The bench holds ``scan_en`` low. Shifting through both
  netlists is covered by ``make scan-shift`` and ``make eco-scan-shift``.
* The macro itself. The SRAM is the project's behavioural model
  ``sim/fakeram_256x128.sv``, and a fault is a stuck bit in it.
* The layout. The netlists are those that laypnr wrote, not netlists
  extracted from the GDS.
* CI. Neither ``make`` nor ``.ci/run`` runs the check yet.
