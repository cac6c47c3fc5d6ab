P2 and P3: timing repair at placement
=====================================

Placement gained ``repair_design`` and ``repair_timing -setup`` after scan stitching, with clock wires estimated on M5 and a setup margin of 30 ps held for the clock tree. Most of the 764 resizes were Vt swaps to the fastest flavour of the same footprint. The SLVT share rose from 10.7% to 11.0% of cells, within the 28% limit.

P2 tried a placement region that held the request and lock units in the west band. The placer ignored the region until its cells were put in a group, and then diverged (wirelength up about 13 times) and fell back to a snapshot with 25% overflow. Repair started at -669 ps with 1,543 failing endpoints, against -317 ps and 299 without the region. The worst path became the lock table's read port into the move unit's command registers on the south edge, about 100 um longer each way. The region was dropped. The west pins were instead ordered ``fl_``, ``sn_``, ``lk_`` and ``tp_`` from south to north, which puts the fill and snoop pins next to where the placer puts the lock table, and the ``tp_`` pins towards the sequencer.

P3, on the same RTL, closed placement at +10.5 ps with TNS 0. Synthesis settings were checked and left alone: ABC's mapping came out the same with the full period, with 747 ps and with no target, and a delay-oriented ABC script cost 11% more cells. LVT flops were kept (clock to output 52 ps and setup 26 ps, against 72 and 36 for RVT).

A global route in a scratch session on P3 reported no overflow, with M2 the fullest layer at 36.5% and 21% overall. It ran without layer adjustments, so these figures are optimistic, and it is not part of ``make place``.

====================== ============== =========
Figure                 before repair  P3
====================== ============== =========
WNS (ps)               -317           +10.5
failing endpoints      299            0
placed cells           45,999 (P1)    45,373
cell area (um2)        7,091 (P1)     7,032
free-area utilization  50.4% (P1)     51.1%
SLVT share             10.7%          11.0%
====================== ============== =========

The slack before repair is from the same netlist as P3. The cell counts and areas before repair are those of P1, whose netlist was a little older.

Not checked in these runs: hold, the fast corner, clock skew, and the shift mode.
