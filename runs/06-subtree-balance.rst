R5: gated subtrees balanced
===========================

R5 ran the flow of commit 520f6f5 from placement, on R4's synthesis and floorplan (the netlist and the outline are unchanged). It differs from R4 in three places: the macro clock feed, a balancing step after the tree is built, and the scan stitch's rule for chain ends.

Cause
-----

In R4 the subtree means of clk_core spread from 494.7 to 731.5 ps at SS (runs record R3 and R4). The latest subtree was one of the flow's own making: five record macros' clock buffers, each a BUFx12, hung on the output of one lookup gate copy. Elsewhere the tree builder balanced the gated subtrees only roughly once the gates were cloned, and the root's own registers spread over 204 ps. Hold at the FF corner before repair, from the clock-tree databases of both runs (placement wires, endpoints with negative slack only):

=============== ================= ================= ================= =================
Endpoint kind   R4 endpoints      R4 worst (ps)     R5 endpoints      R5 worst (ps)
=============== ================= ================= ================= =================
register D      712               -216.5            526               -70.2
scan input SI   1,223             -148.2            1,685             -50.7
macro ``wd_in`` 611               -159.7            225               -18.5
other macro     52                -151.1            0
clock gate ENA  2                 -127.3            0
=============== ================= ================= ================= =================

Fix
---

Each macro clock pin now gets a copy of its unit's clock gate (ICGx4, since the pin takes 25 fF), or a BUFx4 for the two staging macros, which take clk_core ungated. The copy sits beside the pin and is clocked from the nearest buffer of the ungated tree that drives a clock gate, so no gated subtree carries a macro's wire.

After the tree is built, the flow walks each clock from its port through buffers and gates and finds, for every net, the smallest shortfall of any sink group below it against a target: the latest mean arrival of any leaf net's registers (624.6 ps at SS), and 60 ps less for a macro. Each net gets the part of its shortfall that its parent has not given, as a chain of BUFx2 cells ahead of the buffer that drives it (a BUFx8 first takes over the loads of a gate's output). The delay therefore sits as high in the tree as it can, and mostly behind the clock gates, where it does not toggle in idle. The first round fills half of each shortfall and measures the delay of one buffer (23 ps), and later rounds fill 80% of what remains:

======= =========== ======================= ===========================
Round   Clock       Delay buffers added     Register mean at SS (ps)
======= =========== ======================= ===========================
0       clk_core    127                     572.5
1       clk_core    237                     608.1
2       clk_core    139                     616.0
3 to 5  clk_core    58                      616.9
0 to 3  clk_cfg     54                      614.1
======= =========== ======================= ===========================

The first trial of this step passed a negative shortfall from a late sink down to the nets below it, which then took that much extra delay, and the register mean rose to 749 ps before the error was found. A net's share is now never negative.

The tree builder's own balancing between its register tree and the tree of gate clock pins added 110 delay buffers, as in R4. The same procedure balances clk_cfg to clk_core's target and replaces R4's chain at the clk_cfg pin.

Result
------

=================================== ==================== ====================
Figure (SS, placement wires)        R4                   R5
=================================== ==================== ====================
clk_core leaf-net means             444 to 777 ps        562 to 634 ps
clk_core leaf-net means at FF       not measured         290 to 330 ps
hold buffers at the clock tree      14,184               5,170
setup WNS after repair              +13.6 ps             -1.9 ps (TNS -4.3 ps)
hold WNS after repair               +7.2 ps              -4.5 ps
standard cells after the tree       68,253               63,119
utilization of the free area        55.16%               52.90%
SLVT share                          7.24%                7.81%
=================================== ==================== ====================

Setup and hold after repair are read after the final detailed placement, which moved cells that repair had timed in place. The leaf-net means were measured in a separate session after that placement, and the utilization and SLVT share come from ``check_targets`` on R5's clock-tree database.

Global route
------------

Global route used the layer adjustments of R4 and ended without overflow, with M2 at 48.3% of its capacity (R4 49.7%) and 733,435 um of wire (R4 784,454 um). After repair on global-route parasitics (57 setup buffers, hold capped at 1% of the cells) setup stood at WNS -53.4 ps (TNS -3,970 ps) and hold at -15.1 ps, against -74.6 ps, -2,771 ps and -67.1 ps in R4. The worst setup path starts at an input port::

    Startpoint: dw_ready (input port clocked by clk_core)
    Endpoint: u_move/waiting[0][10]$_SDFF_PN0_
                      653.3  653.3   clock network delay (propagated)
                      533.3 1186.6 ^ input external delay
     1    8.0   68.6   77.3 1315.9 ^ u_move/hold20827/Y (BUFx2_ASAP7_75t_R)
    56   49.6   88.7   50.4 1443.9 v u_move/place7075/Y (BUFx6f_ASAP7_75t_L)
                      570.7 1637.4   clock network delay (propagated)
                             -53.4   slack (VIOLATED)

A hold buffer that the clock-tree stage put on the port takes 77 ps, and the capturing register's clock comes 83 ps before the mean arrival on global-route wires (653.3 ps), which is what the port budget counts from. The tree that was balanced on placement estimates is about 80 ps apart again on global-route wires in places, so the balancing step needs to run again once the wires are known.

What is left
------------

The hold buffers that remain sit mostly on scan inputs and on register inputs fed from input ports. A scan input misses hold by about 16 ps where its neighbour in the chain hangs on another leaf of the tree: the 5% derates act on the part of the two clock paths that they do not share. The chains are still stitched by position before the tree is built, so a stitch in the order of the tree's leaves would remove most of these. Input ports have a minimum input delay of zero against the mean clock arrival, so their registers need the hold time from buffers. Clock-gate enables lost about 90 ps of the cycle, because the balancing delay sits below the gates, and setup repair closed them by sizing.

The macros could not all reach their target 60 ps ahead of the registers: their copies arrive later than that unloaded. The staging macros were measured at 560 and 563 ps and four record macros at 591 to 593 ps at SS. The other record macros hang below a BUFx8 that the balancing put after their copy, and their arrivals were not listed.

Not checked in this run: routing, extracted parasitics and the shift mode.
