Release 1.5: the control port's accept edge
===========================================

Release 1.5 mends a control reset fault of the control port and lays out the
top again in release 1.4's flow. The tile is release 1.4's, from the same RTL
and flow files.

The fault
---------

The port's input register takes ``ctrl_req`` at one ``ctrl_clk`` edge
(``request_seen``), and the state machine accepted the request at the next
edge from ``request_seen`` alone, loading ``ctrl_we``, ``ctrl_addr`` and
``ctrl_wdata`` from the pins there. A master reset with the port drops its
request in its reset and may drive any fields from then on. Where
``ctrl_rst_n`` fell between those two edges, the fall had not passed the
port's two-flop reset synchronizer yet at the second edge, so the port
accepted, the hold registers took the fields driven after the request fell,
and the ``clk`` side performed that access before the synchronized reset
returned the port to idle. A read of ``CONFIG`` could so become a write of
``MODE`` = 1 that enabled traffic. The control reset flush (release 1.1)
starts only once the reset has acted, and did not cover those edges.
Releases 1.0 to 1.4 accept the same way.

The change
----------

``eco/ctrl_req.patch``, applied after ``eco/rtl.patch`` to the patched copy
of the RTL, adds ``ctrl_req`` to ``accept``, which is both the IDLE to BUSY
condition and the hold registers' enable. The fields are then taken only at
an edge where the request is still up, and the master holds them from the
rise of ``ctrl_req`` until ``ctrl_ack`` (Interface, Control port). No other
value of the port is taken from the pins after the edge that qualified it.
The sign-off crossing entry of the hold registers gives this as its reason.

Tests
-----

The bench's ``ctrl_reset`` run now has the master drop its request at the
control reset and show a write of ``MODE`` = 0 at once (the bench patch).

* On release 1.4's RTL it fails: "first read after control reset 1: register
  00 read 00000000, expected 00000001", three errors in all (simulator,
  ``+test=ctrl_reset``). With the change it passes.
* The fault ``tests/faults/accept_without_request.patch`` takes ``ctrl_req``
  out of ``accept`` again; sign-off's faults check must see the bench fail on
  it.
* ``make lp-eco-bench``: every run and clock-ratio case passes on the patched
  RTL, and release 1.0's RTL fails at the ratios 0.5, 1 and close only.
* ``make lp-eco-bench-sync``: the twelve runs pass in seeds 1 to 4 with
  four-edge control resets under the random synchronizer model; three-edge
  resets fail in all four seeds, and the fault ``flush_no_drain`` fails the
  bounded close-reset grid in all four. Unbounded, 1, 2, 1 and 4 of 5,120
  grid cases fail in seeds 1 to 4 (listed, not judged, as before).
* The depth-12 bench check now runs the delivered RTL and bench (patched,
  with the fill gating) in all twelve runs: lock 2/2, design 14/14, bench
  16/16 (``signoff run signoff/operand_buffet_depth12.toml --only
  lock,design,bench``).

Layout
------

The top is laid out again from the floorplan in release 1.4's flow
(``make lp-top``) from the patched RTL with the change; the accept logic
feeds the state register and the 39 hold registers' enables, which a new run
of the top times and repairs like any other logic. Synthesis: 30,959
cells by sign-off's count (release 1.4: 30,970).

The flow's reports, against release 1.4's top (p4 in ``runs.rst``):

==============  =====================  =====================
stage           1.4 (p4)               1.5 (p5)
==============  =====================  =====================
clock tree      -12.7 ps, hold +9.5    +3.2 ps, hold +8.0
route           +1.9 ps, hold +12.3    +26.3 ps, hold +10.3
final           +10.0 ps, hold +13.7   +25.9 ps, hold +11.7
==============  =====================  =====================

Hold is at FF, setup at SS, both from the flow's extraction.

The routed layout had two slew misses at SS on one net, a line-store
register (already SDFHx3, the largest size the flow allows) driving two OA21
gates 60 and 150 um away. The ECO stage then ran ``repair_design``, which on
a routed top also buffers long wires near the blocks: it added 2,097 buffers
and resized 1,160 cells, and after routing the macro read paths into
``u_drain.drain_data`` and ``u_march_bist`` missed setup by up to 62.5 ps
(the first run of p5, not kept). The ECO stage now puts a buffer ahead of at
most four slew misses, half-way from their driver, and stops with an error
if any is left; more still go to ``repair_design``. p5 took one buffer
(``eco_slew_0``), and its ECO stage ends with no setup, hold, slew, load or
fanout miss. The tile's ECO stage had none of these misses and gave the same
figures as before.

Recorded runs
-------------

``SIGNOFF_RECORD=1 make signoff`` in the working tree at ``79d2aaf``, on
these layouts, passed all 26 steps (``reports/release_1_5_record.txt``)::

    SIGNOFF PASS buffet_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS operand_buffet_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  faults       4 of 4 items passed, 228 s
    26 passed, 0 failed

The tile's run wrote the same figures to ``runs/signoff.csv`` as release
1.4's; a build of it from an empty folder gave the same DEF, netlist and
parasitics. The faults check includes ``accept_without_request``.

Release runs
------------

On a clean checkout of ``41eff0d`` with the locked files beside it (the
make signoff beside a rebuild of the top in the working tree, the
``--release`` runs beside three DRC draws of the working tree's top):
``make lp-handoff`` built both levels to the same
final DEF, netlist and parasitics as the recorded runs; ``make signoff``
then passed all 25 steps in 48 minutes, both levels giving SIGNOFF PASS (28
and 31 checks, the record check 25 of 25 on each); after it ``signoff run
--release`` gave::

    SIGNOFF PASS buffet_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_buffet_lp: 31 passed; not applicable: frozen, antenna, rebuilt

The ``--release`` runs took 13 and 42 minutes; the top's figures equal the
recorded run's but for the bench's simulation time. Excerpts:
``reports/release_1_5_signoff.txt`` and ``reports/release_1_5_release.txt``.

Figures against release 1.4
---------------------------

===================================  ====================  ====================
figure                               1.4                   1.5
===================================  ====================  ====================
power at the workload, top           172.22 mW             170.46 mW
PE inputs setup SS / hold FF         +16.9 / +30.8 ps      +37.2 / +17.3 ps
PE inputs in ``shift``, hold FF      +30.8 ps              +17.3 ps
whole top setup / hold (sign-off)    +9.8 / +13.1 ps       +27.5 / +11.0 ps
flat timing setup SS / hold FF       +10.1 / +3.86 ps      +25.88 / +3.86 ps
between the levels, flat             +13.42 / +38.06 ps    +32.66 / +19.79 ps
lag of ``u_tile_4``, ``u_tile_3``    4.6, 4.9 ps SS        29.6, 26.3 ps SS
                                     3.2, 5.2 ps FF        25.2, 23.7 ps FF
clock insertion SS (flat)            562.9 ps              572.8 ps
block skew SS (flat)                 43.7 ps              76.7 ps
tile skew SS (flat)                  37.4 ps               37.4 ps
static IR top VDD / VSS              1.493 / 1.564%        1.694 / 1.760%
IR sum at 1.25 x peak VDD / VSS      2.236 / 2.240%        2.488 / 2.485%
SLVT share top own / with tiles      2.8% / 4.3%           3.0% / 4.4%
synthesized cells, top (sign-off)    30,970                30,959
===================================  ====================  ====================

The PE figures are sign-off's per-endpoint slack, read with ``make
lp-pe-report`` with the top's run as ``PE_PARASITICS`` and ``PE_REFERENCE``
(per tile: hold +17.3 to +21.5 ps at FF, setup +37.2 to +42.0 ps at SS; tile
6 holds the least hold, tile 3 the least setup). Flat timing, clock
branches, targets and the IR sum come from ``make lp-flat-timing``,
``lp-clock-branches``, ``lp-check-targets`` and ``lp-ir-sum`` in the same
``make signoff``. Throughput (1, 1, 32), latencies (2, 4, 8), channels
(10.008 to 10.044 um), the die and the tile's figures are release 1.4's.

Figures that fell, and what was read of their causes:

* PE hold at FF (+30.8 to +17.3 ps) and flat hold between the levels
  (+38.06 to +19.79 ps): the tiles' flops now lag the top's reference
  register by 24 to 32 ps, against 3 to 5 ps in release 1.4, so the PE
  window moved toward hold by about that much and its setup end rose as
  much (+16.9 to +37.2 ps). The clock branches show the register branch at
  11 cells, 349.5 ps at SS; the placement and tree of the new run came out
  so. It was not traced further, and both ends keep more than 8 ps.
* Whole-top hold (+13.1 to +11.0 ps): the worst hold end of the new layout,
  above the 8 ps target.
* Block skew at SS (43.7 to 76.7 ps, limit 120): the same lag, since the
  block's skew spans the top's registers and the tiles' flops.
* The top's static IR (VDD 1.493 to 1.694%, VSS 1.564 to 1.760%, share
  1.9%) and the IR sum (limit 3%): the worst point of both rails is a leaf
  buffer of the register tree, ``clkbuf_leaf_3_clk_registers`` at (137.6,
  159.3) um in the spine. Release 1.4's run folder is not on this machine,
  so the worst points were not compared.

Checks run
----------

In the same ``make signoff``: the outline check with the kit's waiver off
(0 pieces at both levels) and its demo, and the check of the respin flow's
layouts, which fails as it must (14 and 32 pieces on M3); the floorplan
check (68 spare cells) and its demo; scan shift through all 9 and 84 chains;
the reset checks on the RTL and the final netlists; March on all eight
macros with all tiles as netlists (``make lp-gates``); both equivalence
proofs, the top's against the patched RTL with the change;
``lp-eco-bench`` and ``lp-eco-bench-sync``; the port traces and the
fill-gate check and their demos; ``lp-read-views``; ``lp-flat-timing``,
``lp-clock-branches``, ``lp-check-targets``, ``lp-ir-sum`` and the record
rows. The respin flow's layouts in that check are laid out at head from the
patched RTL with the change, not release 1.2's netlist.

Not run
-------

Top DRC seeds past 9 (the default draw and seeds 1 to 9 pass, their union
54.6% of the die, ``drc_coverage.rst``, Release 1.5). A timed gate-level run for glitch power (design review, P2).
