ECO stage
=========

Why
---

Before ``3c58088`` the route step repaired timing right after detailed
routing, in the same database, and nothing fixed what the extracted routed
layout still missed. The tile's routed database of that flow read setup
-6.9 ps (28 endpoints, -71 ps in all) at SS after detailed routing.

What the stage does (``flow/eco.tcl``)
--------------------------------------

``eco`` runs between ``route`` and ``final`` at both levels, reads
``route.odb`` with the SPEF of that database at each corner, and writes its
own ``eco.odb``, ``eco.def`` and ``eco.spef``; ``final`` starts from
``eco.odb``. It counts the misses first and repairs only the kinds it finds:
``repair_design`` for slew, capacitance or fanout, ``repair_timing -setup``
for negative setup slack, ``repair_timing -hold`` where the worst hold is
below the level's hold margin (5 ps at the top). Unchanged cells are locked
around ``detailed_placement``, so only new and resized cells move; the
touched nets are routed again by incremental global routing and
``detailed_route``, and the database is extracted again. ``make flow`` and
CI's layout steps run it at both levels.

Figures
-------

From the flow's stage reports of runs t17 (tile) and r21 (top), both corners
loaded:

==============  ======  =========================  ==========================
level           stage   setup WNS at SS            hold at FF
==============  ======  =========================  ==========================
buffet_tile     route   -6.9 ps (TNS -71.0 ps)     +1.4 ps
buffet_tile     eco     +0.2 ps                    +4.1 ps
operand_buffet  route   -4.3 ps (TNS -4.3 ps)      +7.1 ps
operand_buffet  eco     +2.9 ps                    +7.1 ps
==============  ======  =========================  ==========================

The tile's ECO found 28 setup misses and no slew, capacitance or fanout
miss; the top's found one setup miss. Both left no miss in the flow's count.

Equivalence
-----------

``make equiv`` proves each level's final netlist, written after the ECO
stage, equal to the RTL with scan held off (the equivalence checker's
verdict EQUIVALENT, 4 s for the tile and 8 s for the top, on ``3c58088``'s
layouts), and sign-off's ``equiv`` check passes at both levels in the whole
runs of ``signoff_closure.rst``.

Margins from the measured gaps (``dad34a6``)
-------------------------------------------

Sign-off reads some paths worse than the flow (``pe_window.rst``), so the
top's ECO stage now works to margins measured against sign-off: hold to
17 ps at FF (the PE inputs' gap, 12 ps, with 5 to spare) and setup to 5 ps
at SS on its own paths (a clock-gate enable read 2.4 ps worse), the PE
inputs keeping 0 so that their hold keeps the window. The top also reads
its routed wires before its constraints, so that the port reference is
picked on them. The tile's stage is unchanged, and so is its layout.

From the flow's stage reports of runs t17 (tile, unchanged) and r22 (top):

==============  ======  =========================  ==========================
level           stage   setup WNS at SS            hold at FF
==============  ======  =========================  ==========================
operand_buffet  route   -0.9 ps (TNS -1.2 ps)      -0.0 ps
operand_buffet  eco     +3.2 ps                    +8.8 ps
==============  ======  =========================  ==========================

The ECO stage found two setup misses and hold below its margin; it left no
miss in the flow's count. Sign-off's ``slack`` check on these layouts passes
(setup +2.3 ps, hold +2.3 ps).
