March BIST on the eight macros, final netlist
=============================================

Source: the top's whole sign-off run of ``SIGNOFF_RECORD=1 make signoff`` on a
clean checkout of ``dad34a6`` (layouts t17 and r22), its ``gatesim`` check and
the logs in its ``gatesim/final`` folder; ``make bench`` on the RTL at
``b59a678`` for the RTL lines.

What the bench checks for each macro
------------------------------------

The parent buffet holds its 32 KB in eight ``fakeram_256x128`` macros
(``u_line_store.u_sram_0`` to ``u_sram_7``), and the March engine runs March
C- on all eight at once (Interface, March test). After each March the bench
reads ``STATUS``, ``MARCH_FAIL`` and the eight ``FAIL_ADDR`` registers through
the control port, as a tester would, checks that the March took at least
the 1,536 cycles of its six passes, and prints one line a macro:

* ``march: u_sram_M marched and passed`` when bit M of ``MARCH_FAIL`` is 0
  and ``FAIL_ADDR`` of macro M reads 0;
* ``march: u_sram_M marched, reported failing first at word W as planted``
  when bit M is 1 and ``FAIL_ADDR`` of macro M holds the planted word W with
  its valid bit.

Any other value fails the run. ``march`` runs two Marches with no fault.
``march_fault`` plants a stuck bit in every macro through the memory model's
plusargs: the two named ones (``u_sram_5`` word 171 bit 77 stuck at 1,
``u_sram_6`` word 84 bit 70 stuck at 0) and, with ``+stuck_each=1``, one in
each other macro M (word 36M + 3, bit (17M + 9) mod 128, stuck at M mod 2). Each macro must then report its own
fault at its own word, so a macro whose reads did not reach the engine, or
reached it from another macro, fails the run.

Gate-level runs in sign-off
---------------------------

Sign-off's ``gatesim`` check built the top's synthesized netlist and its
final netlist (after the ECO stage, scan stitched) with the kit's cell models
in Verilator and ran the bench's twelve runs on each, every run from an
all-ones start and from three random start states (48 logs a netlist)::

    PASS  gatesim      24 of 24 items passed, 555 s

From ``gatesim/final/run.test=march.seed1.log``::

    run march: depth 30, clk 0.6896 ns, ctrl_clk 5.00 ns phase 1.60 ns
    march: u_sram_0 marched and passed
    march: u_sram_1 marched and passed
    march: u_sram_2 marched and passed
    march: u_sram_3 marched and passed
    march: u_sram_4 marched and passed
    march: u_sram_5 marched and passed
    march: u_sram_6 marched and passed
    march: u_sram_7 marched and passed
    (the same eight lines for the second March)
    BENCH PASS

From ``gatesim/final/run.test=march_fault,...seed1.log``::

    run march_fault: depth 30, clk 0.6896 ns, ctrl_clk 5.00 ns phase 1.25 ns
    march: u_sram_0 marched, reported failing first at word 3 as planted
    march: u_sram_1 marched, reported failing first at word 39 as planted
    march: u_sram_2 marched, reported failing first at word 75 as planted
    march: u_sram_3 marched, reported failing first at word 111 as planted
    march: u_sram_4 marched, reported failing first at word 147 as planted
    march: u_sram_5 marched, reported failing first at word 171 as planted
    march: u_sram_6 marched, reported failing first at word 84 as planted
    march: u_sram_7 marched, reported failing first at word 255 as planted
    BENCH PASS

The four start states of each run gave the same lines: 16 passing lines in
each ``march`` log and 8 fault lines in each ``march_fault`` log, each log
ending in ``BENCH PASS``. The RTL runs of ``make bench`` print the same
lines.

What these runs do not cover
----------------------------

* At the top the sign-off command simulates each hardened tile from its RTL
  (``rtl/buffet_tile.sv``) beside the top's final netlist; the tiles' final
  netlists run only in the tile's own ``gatesim`` (24 runs, passing in the
  same ``make signoff``). The March uses the top's line store, March engine
  and control port alone, which are all in the top's netlist, and the tiles
  stay idle during it.
* The runs are functional, with no cell delays (``-DUNIT_DELAY=``).
* The memory model is the project's behavioural model of the macro; a fault
  is a stuck bit in it, not a defect in the macro's layout.
* One fault in each macro is planted at once. Faults that interact, or a
  second fault in the same macro, were not run.
