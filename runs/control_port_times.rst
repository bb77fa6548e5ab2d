Control port times
==================

The control port times that Interface gives (Control port, last paragraph;
Control reset, third bullet), measured on release 1.5's RTL: the patched
copy (``rtl/`` with ``eco/rtl.patch`` and ``eco/ctrl_req.patch``) with
``BUFFET_FILL_GATING=1``, at commit ``36e0c33``, whose RTL equals release
1.5's (``41eff0d``). ``ctrl_clk`` runs at 200 MHz in every run. K0 is the
last rising ``ctrl_clk`` edge with ``ctrl_rst_n`` low and K1 the next one.

What was run
------------

* ``make lp-eco-bench`` and ``make lp-eco-bench-sync`` (both PASS), their
  ratio-case lines recounted by ``runs/probes/first_request_count.py``
  (``build/lp/eco_bench/sim_ratio_*.log`` and
  ``build/lp/eco_sync/ctrl_reset_*.log``).
* The measurement bench ``runs/probes/control_port_times_tb.sv`` in the
  simulator, on ``make lp-eco-bench``'s file list with it in place of the
  bench, one run per ``clk`` period and phase:

  - ``clk`` 0.6897 ns (functional), phases 0.1, 0.35 and 0.6 ns;
  - ``clk`` 5 ns, phases 0 to 4.7 ns in 11 steps, at least 300 ps from the
    ``ctrl_clk`` edges, and 2.5 ns, on them;
  - ``clk`` 10 ns, phases 0 to 9.7 ns in 21 steps at least 300 ps from the
    ``ctrl_clk`` edges, and 2.5 and 7.5 ns, on them.

  Each run makes 40 reads of ``CONFIG``, 0 to 3 idle cycles apart, then 45
  control resets: the pin low across four rising edges and rising 0.04, 1.1
  or 2.4 ns after K0, with no access in flight or with a write of 0 to
  ``ERROR`` or a read of ``CONFIG`` whose request rose 0 to 13 cycles before
  the pin fell (past its acknowledge for the later ones) and fell with it;
  then a read of ``CONFIG`` is raised half a cycle after K1.

Neither script judges: they print the figures below, and neither make
signoff nor CI runs them. The first-request script stops on a missing log
or an unparsed ratio-case line, as it did when first run on the model's
logs.

Access
------

The master raises ``ctrl_req`` just after rising edge R and drops it just
after the rising edge D that follows the one after which ``ctrl_ack`` rose.
Measurement bench:

==========================  ====================  =================
``clk``                     ``ctrl_ack`` rises    ``ctrl_ack`` falls
==========================  ====================  =================
functional                  R+5                   D+5
``ctrl_clk`` frequency      R+7                   D+7
same, edges together        R+8                   D+8
half                        R+9 or R+10           D+9
half, edges together        R+10 or R+11          D+11
==========================  ====================  =================

First request after a control reset
-----------------------------------

Cycles from half a cycle after K1 to the rising edge after which
``ctrl_ack`` is high:

==========================  ===================  ==================================
``clk``                     measurement bench    ``make lp-eco-bench`` ratio cases
==========================  ===================  ==================================
functional                  11.5                 11.5 (12 cases)
``ctrl_clk`` frequency      17.5                 17.5 (10 cases)
same, edges together        20.5                 --
half                        24.5 to 25.5         24.5 to 26.5 (12 cases)
half, edges together        27.5 to 28.5         --
``clk`` stopped             --                   13.5 (12 cases)
==========================  ===================  ==================================

In the measurement bench every phase at least 300 ps from the ``ctrl_clk``
edges, every rise delay and every cut point gives the same figures at a
ratio, except that at half frequency K0's place against the ``clk`` edges
gives 24.5 or 25.5. The bench's ratio cases hold the pin low across one
rising edge (six to eight cases a ratio) or three (four cases), fewer than
the four that Interface asks; four of the eight one-edge cases at half
frequency, where the reset cuts an access after its second synchronizer
stage or in its access cycle, take 26.5. Their three-edge cases raise the
request half a cycle after K0, one cycle before the point that Interface
counts from; counted from that point they give 11.5, 17.5 and 24.5 to 25.5,
and from their own rise 12.5, 18.5 and 25.5 to 26.5. Release 1.1's table in
the run record "Functional ECO: control reset flush" counted both kinds from
the request's own rise, on release 1.1's RTL, which is where its 11.5 to
12.5 and 17.5 to 18.5 come from.

With the random synchronizer model (``make lp-eco-bench-sync``, seeds 1 to
4, pin low across four edges, request raised half a cycle after K0):

==========================  ========================  =====================
``clk``                     from half after K1        from its own rise
==========================  ========================  =====================
functional                  11.5 to 15.5 (48 cases)   12.5 to 16.5
``ctrl_clk`` frequency      17.5 to 23.5 (40 cases)   18.5 to 24.5
half                        25.5 to 33.5 (48 cases)   26.5 to 34.5
``clk`` stopped             13.5 to 16.5 (48 cases)   14.5 to 17.5
==========================  ========================  =====================

The run record "Synchronizer model" gives up to 25.5 from the request's own
rise at the ``ctrl_clk`` frequency from its run at commit ``377c70e``; this
run gives 24.5.
