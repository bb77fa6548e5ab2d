Sign-off of both levels on the layouts of 3c58088
=================================================

The tile's whole run, then the top's whole run on that tile, both with
``--record``, on the layouts that ``make flow`` builds at ``3c58088`` (tile
run t17, top run r21), with the bench of ``e7e4556``. The check lines are in
``reports/buffet_tile_signoff_record.txt`` and
``reports/operand_buffet_signoff_closure.txt``.

buffet_tile: SIGNOFF PASS
-------------------------

::

    SIGNOFF PASS buffet_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=17664 die_area_um2=7350.4 cell_area_um2=5099.1 power_mw=12.31
             setup_slack_ns=0.013089 hold_slack_ns=0.002277 timed_endpoints=46592

Drop 0.267% on VDD and 0.262% on VSS at (35.6, 3.5) um, against 0.5%. The
run wrote the tile's rows of ``signoff.csv``.

operand_buffet: SIGNOFF FAIL, slack
-----------------------------------

::

    FAIL  slack        34 of 36 items passed, 772 s
            fail hold/func/FF: -0.004657 ns (at least 0), pe_rd_offset[9] to u_tile_0/pe_rd_offset[9]; 38 of 27944 endpoints miss, by 0.06336 ns in all
            fail hold/shift/FF: -0.004657 ns (at least 0), pe_rd_offset[9] to u_tile_0/pe_rd_offset[9]; 38 of 27944 endpoints miss, by 0.06336 ns in all
    SIGNOFF FAIL operand_buffet (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

29 checks pass, among them ``electrical`` (every port buffered,
``top_port_buffers.rst``), ``ir`` (VDD 1.689%, VSS 1.836% against 1.9%,
``top_ir.rst``), ``levels`` (the tile's run above passes), ``gatesim`` (24
items, the March runs on the final netlist among them), ``drc``, ``lvs`` and
``equiv``. Setup is +12.5 ps at SS, power 191.88 mW, of which 156.17 mW is
counted for the macros.

The one failing check is hold at FF on 38 PE input pins, -4.7 ps, in both
modes (``pe_window.rst``). Its rows are in signoff/pending, with the record
row: the top's figures are not written to ``signoff.csv`` from a failing run.

Project checks on the same layouts
----------------------------------

* ``make equiv``: PASS at both levels on the netlists after the ECO stage.
* ``make check-targets``: PASS (latencies, channels, SLVT share,
  utilization).
* ``scripts/ir_sum.py``: PASS, 2.445% on VDD and 2.623% on VSS at 1.25 times
  peak, against 3%, from the two whole runs above.
* ``make flat-timing``: FAIL. Hold passes (+26.6 ps at SS, +2.5 ps at FF),
  insertion is 567.2 ps at SS (limit 650) and skew 66.0 ps across the block
  (limit 120) and at most 51.5 ps in a tile (limit 60). Setup at SS misses by
  -4.97 ps on one port path, ``gbuf_mask[6]`` to ``u_fill_port.gbuf_ready``;
  between registers the worst is +4.93 ps. In the flat run the constraints'
  port reference is the mean clock arrival over all 84,685 registers of the
  block (537.9 ps), while the specification counts the top's port budgets
  from the mean arrival at the top's own registers (489.6 ps at SS in the
  top's sign-off run), which the top's sign-off uses; the flat run thus gives
  the port path about 48 ps less. The flat check's port reference is to be set to the top's own
  registers; until then this is a listed miss.
* ``make read-views``: PASS on both levels' abstracts and SS, TT and FF views.
