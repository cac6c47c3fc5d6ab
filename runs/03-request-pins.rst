P4 and P5: request pin registers, retimed allocation, 56 moves
==============================================================

P4 ran the placement flow of P3 on the RTL in which the snoop and fill requests are registered at the pins and compared in the next cycle, with four copies of the pin registers (one for the request logic and one for each 16 lock entries). The scan engine chooses its slot a cycle ahead, the lock table's free flag is a final 2:1 mux, and the update pipeline's way and target selects are decoded a stage early. The timing repair that closed P3 at +10.5 ps had left almost no margin anywhere. P4 kept the same flow and gave the RTL real margin (the figures are those of the path reports of each run).

======================== ========= =========
Path group               P3        P4
======================== ========= =========
request compare          +10.5     +132
scan slot state          +31       +88
lock entry flags         +38       +148
lock clock-gate enables  +40       +170
move allocation register +66       +210
WNS (ps)                 +10.5     +29
placed cells             45,373    44,499
cell area (um2)          7,032     6,959
======================== ========= =========

P5 added the rewritten move write-out and set ``N_MOVES`` to 56, after the workload had measured 494 lines per 1,000 cycles at 48 entries. It placed 48,937 cells (7,284 um2 without taps) at 50.5% of the 14,407 um2 free area, in a core of 200.016 by 133.380 um, with SLVT at 9.3% of cells. Setup at SS closed at +13.4 ps with TNS 0. The worst path now runs from the ``dw_ready`` pin into the move unit's commit pick::

    533.3  533.3 v input external delay
     54.2  587.6 v dw_ready (in)
     54.5  642.1 ^ u_move/_25665_/Y (NAND2x1_ASAP7_75t_R)
    ...
     66.1  888.4 v u_move/place5655/Y (BUFx2_ASAP7_75t_L)
     19.5  986.2 ^ u_move/finished[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                  13.4   slack (MET)

The request compare, now from the pin registers into the grant flops, had +108.5 ps. ``dw_ready`` arrives at 50% of the period and steers the write-out's hold and commit logic, which a later run should register or split. The check of the floorplan targets passed on P5: utilization 50.5% (target 51% within 2 points), 18 macros clear of the 7.04 um southern strip, bank pairs MY and R0 across 8 um, the lowest east or west pin at 18.9% of the 137.70 um edge, 18 scan chains of at most 545 flops (8,858 flops), and signal routing on M2 to M7.

Not checked in these runs: hold, the fast corner, clock skew, the shift mode and routing.
