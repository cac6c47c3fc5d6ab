R1 and R2: first clock trees
============================

Both runs started from the placed database of P5's flow and built the clock trees with ``clock_tree_synthesis`` (BUFx4, BUFx8 and BUFx12 in LVT, clock wires estimated on M5), delayed clk_cfg to the insertion delay of clk_core, re-read the constraints with propagated clocks, and repaired setup and then hold at the SS and FF corners on wires estimated from placement. Neither reached routing. Each stopped when detailed placement could not legalize the hold buffers (``DPL-0036``).

R1: one cluster of gates, macros on the nearest leaf
----------------------------------------------------

R1 placed the six unit-group clock gates in one cluster at the centre of their registers (98.42, 83.16 um), as the plan had it, balanced levels across the gated subtrees (``-balance_levels``), and hung each macro's clock pin on the nearest leaf buffer of its own clock net. The tree came out with these arrivals at the SS corner:

==================================== ===========================
Sinks                                Clock arrival (ps)
==================================== ===========================
clk_core registers                   p10 508, median 552, max 646
unit-group clock gates               197 to 281
clk_cfg registers, before the delay  113 to 193
clk_cfg registers, after 15 BUFx4    mean 555.7 (clk_core 548.7)
==================================== ===========================

Each unit-group gate drove 500 to 1,300 registers spread over its unit, so its subtree was about 300 ps deep and its enable had that much less than the cycle. Timing repair started at WNS -221 ps and TNS -22.9 ns over 478 endpoints, almost all of them clock-gate enables::

    Startpoint: core_rst_n$_DFF_PN0_          (clock arrival 622 ps)
    Endpoint:   u_update/u_gate.u_cell/ENA    (clock arrival 173 ps)
     1289   data arrival time
     1132   data required time
     -157   slack (VIOLATED)

    Startpoint: u_request/fl_pending_way[2]$_DFF_P_
    Endpoint:   u_lock/_16425_/ENA            (a synthesis clock gate in the lock table)
     -221   slack (VIOLATED)

The record macros were clocked 240 ps after the registers that drive their write data (706 ps against 465 ps at SS), because the nearest leaf of ``record_clk`` lay 25 to 57 um away and carried the register tree's full depth. Setup repair closed at +15.0 ps. With the macros' 50 ps hold time, hold repair then needed 16,536 buffers (+7.1% of cell area) to reach +10 ps on estimated wires, and detailed placement could not legalize them.

R2: cloned gates, trunk taps for the macros, larger outline
-----------------------------------------------------------

R2 changed four things. Each unit-group gate was cloned after placement into copies of about 150 registers each, grouped by k-means on their positions, so that each subtree stays local (4 copies for the lookup unit, 2 and 5 for the move unit's input and output sides, 8 for the request unit, 4 for the update unit, 1 for the scan engine). The lock table lost its synthesis clock gates, since their enables come from the allocation compare. ``-balance_levels`` was dropped. Each macro clock pin was tapped onto the buffer of its net's tree whose arrival matched the earliest register driving the macro. The outline was sized for 20% growth from the scan-swapped netlist.

Synthesis then gave 52,356 cells (6,865 um2), and placement 51,282 cells (7,487 um2) at +33 ps. The mean register latency of clk_core fell from 548.7 ps to 512.8 ps, and setup repair closed at +15.3 ps, gate enables included. The macro taps failed. Several macros shared one trunk buffer 40 to 125 um away, its load delayed the trunk, and ``u_bank[3]/u_hi.u_macro`` was clocked at 671 ps against 419 ps for its write-data registers. Hold at the FF corner before repair, by endpoint kind:

=============== ========== ============== ==============
Endpoint kind   Endpoints  Worst (ps)     Mean (ps)
=============== ========== ============== ==============
macro inputs    1,585      -202.7         -94.0
register D      734        -200.2         -38.8
scan inputs SI  1,437      -98.5          -18.7
clock gate      1          -125.0         -125.0
=============== ========== ============== ==============

Hold repair met hold with 14,003 buffers (+8.8% of cell area), which detailed placement could not legalize.

Fix for the next run
--------------------

Each macro clock pin now gets a clock buffer of its own next to the pin, fed from the tree above the nearest leaf buffer of its net, at the level that arrives about 60 ps before the earliest register that drives the macro. Tried on R1's tree, this moved ``u_bank[3]/u_hi.u_macro`` from 706 ps to 555 ps at SS and its worst input hold from -159 ps to -31 ps at FF. The clk_cfg delay is inserted in one step after a single buffer has measured the step. The outline was sized for 4.5% growth at placement and 12% more to the routed design. The scan inputs' hold misses (mean -19 ps) come from skew between neighbouring flops of a chain that lie in different subtrees. They are left to hold repair in this pass.

Not checked in these runs: routing, extracted parasitics, and the shift mode.
