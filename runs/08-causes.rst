R6: fixes at the causes of R5's misses
======================================

Run R6 is the flow of commit c20e626 from placement, on R5's synthesis and floorplan (RTL of commit 072ecb2), with six threads up to global route and fourteen in the router. Every fix below answers a line of R5's router report or sign-off report (see the R5 records).

Causes and fixes
----------------

=============================================== ==================================================================
R5's miss and its cause                         Fix in R6
=============================================== ==================================================================
23,410 router violations after pass 0, 6,675    one site of padding either side of every cell in placement and
of them end-of-line keep-outs on M2, where the  legalization; M2's global-route adjustment raised from 0.45 to 0.55
cells' pin access shares the layer with routes
SE slew 0.615 ns on the gate copies: the        the scan-enable tree is built after the clones and the macro
scan-enable tree was built before they existed  copies
45 ports meet logic without a buffer            a BUFx2 at every port whose net meets logic, placed at the pin
clock-pin slew 86.9 ps at TT: leaf buffers left leaf buffers more than 10 um from the centre of their registers
across a bank channel, 24 um from their sinks   are moved there before the balancing
5,170 hold buffers at the tree: 1,685 on scan   chains stitched again after the tree in the order of its leaves;
inputs, and registers behind input ports with   leaf nets that capture input ports balanced 25 ps ahead of the
a minimum input delay of zero                   target
shift hold -124.6 ps from ``scan_in``: no step  a session with the shift constraints repairs hold after the
repaired hold in shift mode                     functional repair
=============================================== ==================================================================

The first try of the clock-tree repair left hold at -54.9 ps on the write-data pins of ``u_bank[0]/u_lo``. The hold buffers around the macro pins had pushed that macro's delay chain away from its clock pin during legalization, so the macro was clocked at 404 ps at FF against 350 ps before the repair and 328 ps at its registers. Legalization after each repair now locks every clock-tree cell (``flow/clock_cells.tcl``), and the repair run again from the same tree met hold.

The placement stage also buffered the two supply ports, because its test for logic at a port did not skip supply nets. The two buffers were removed from the global-route database before detailed routing, with the supply ports connected back to their nets, and ``flow/place.tcl`` was corrected in commit dde0604. A clean rebuild therefore differs from R6 by two buffers' worth of legalization.

Figures
-------

========================================== ================== ==================
Figure                                     R5                 R6
========================================== ================== ==================
placed cells, area                         51,262, 7,488.5    51,955, 7,539.1
placed setup at SS (ideal clocks)          +26.9 ps           +21.0 ps
clock delay buffers                        615                700
hold endpoints at the start of repair      4,474              1,649
hold buffers at the tree (func, shift)     5,170, none        3,692, 1
cells after the tree                       63,119             59,115
utilization after the tree                 52.90%             51.16%
setup, hold after the tree (estimate)      -1.9 ps, -4.5 ps   +12.9 ps, +8.0 ps
shift hold after the tree (estimate)       not repaired       +10.4 ps
global route overflow                      0                  0
M2 demand in global route                  190,005            159,982
global-route wire length                   733,435 um         776,290 um
hold buffers in global route (1% cap)      not recorded       615
setup, hold after global route             -53.4 ps, -15.1 ps -71.6 ps, -14.3 ps
setup TNS after global route               -3,970 ps          -473 ps
========================================== ================== ==================

The wire length rose by 6%, from the padding and from the chains stitched in leaf order, whose scan connections grew from 21.7 to 27.9 mm (measured on R5's tree).

Setup at global route
---------------------

Setup met at +10.1 ps after the global-route repair and fell to -71.6 ps once hold buffers were in and the nets rerouted. The worst path runs from ``u_update/lock_release_tag[1]`` (clock at 659.8 ps at SS) to ``u_scan/alloc_slot[2]`` (566.1 ps), so 94 ps of the miss is clock skew that the placement estimate did not show. A scratch session on R6's first global-route database measured every clk_core leaf net on both estimates::

    leaves 1007: placement 590.1 to 648.1 ps, global route 600.5 to 707.1 ps
    mean absolute drift 21.3 ps

Every leaf is later on global-route wires, by 7 to 69 ps. The ten latest are the ``buffer_code`` subtrees of record banks 4, 6 and 7, whose registers lie along the 8 um channels between the bank macros (50 to 69 ps later).

The global-route guides of R6 show why. The clock trees are estimated on M5 (``set_wire_rc -clock -layer M5``) and their routing layers are set to M4 to M7, but the guides of the 886 leaf nets put 13.1 of their 20.2 mm on M2 and M3, and even the trunk nets have 27% of their wire there, so the clock layer range does not hold in global route. Leaf nets average 15 um from end to end, and 247 of them exceed 20 um. The long leaves of the bank channels (``clknet_4_2__leaf_u_bank[6]/_296_``: 44 um, with 51 um of guides on M2 and M3) are the latest. A leaf on M2 and M3 has several times the resistance that the estimate gives it, so the leaves drift by their length. The next run must keep the clock nets on their layers in global route, or estimate them on the layers that they get, and keep the leaf nets short (the tree builder's sink clustering diameter), rather than delay every other leaf.

A first answer was tried on a copy of R6's tree database (run R6g, not adopted): the balancing step ran again right after the first global route, on global-route parasitics, with the latest leaf mean (707.1 ps) as the target. It added 282 delay buffers in two rounds, but the register mean rose from 624 to 740 ps, past the target, and the clock gates' enable paths, whose gates sit above the added delay, missed by more: at the start of the global-route repair the total negative slack was -104.9 ns against -21.7 ns in R6 (worst -197.1 against -186.1 ps, 1,593 against 1,287 endpoints). Balancing up to the latest leaf deepens the whole tree for a few late subtrees, so the next attempt is to make those subtrees faster (their leaf buffers and wires along the bank channels) rather than to delay all the others.

Detailed route
--------------

The router ran from R6's global-route database with all of its passes allowed, on fourteen threads. Pin access took 10 seconds (R5: 4 minutes). Pass 0 took 40 minutes and left 23,120 violations (R5: 23,410), and pass 1 took 55 minutes and left 3,384 (R5: 3,573). Pass 1's table::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     86      0     42      0     11      0      2
    EOL                  0    227      0     43      0     43      0      4      0      1      0
    Metal Spacing       71     70      0    616      0     90      0     14      0      4      0
    Recheck              1    168      0    123      0     12      0      0      0      0      0
    Short                0    107      5    115      0     61      0      3      0      0      0
    eolKeepOut           0   1077      0    184      0    180      0     21      0      3      0

Pass 2 took 39 minutes (8.2 CPU hours) and left 2,549 violations, led by 828 end-of-line keep-outs on M2 and 497 spacing markers on M3. Then the router converged quickly: pass 3 took 26 minutes and left 70, pass 4 took 4 minutes and left 11, passes 5 and 6 took 40 seconds each and left 6 (four M3 spacing markers and two M4 shorts), and pass 7 took 13 minutes and left none. The whole route took 2 hours 59 minutes (35.3 CPU hours, 27.8 GB at its peak) and wrote R6's routed database with no violation. The ECO stage, fill, stream and sign-off have not yet run on it. ``route_r6.png`` is that database's layout, drawn from it directly. Of pass 2's markers, 600 have a supply net (the M1 and M2 rails that follow the rows) as one of their two sources and 149 a clock net, and the end-of-line keep-outs on M2 (828) lead, so the next attempt at the router's run time (most of it in passes 0 to 3) is the M2 wiring next to the rails and the clock wires that global route leaves on M2 and M3.

The padding and the larger M2 reduction cut M2's end-of-line keep-outs after pass 0 from 6,675 to 5,958 and M2's shorts from 1,293 to 1,054, but the totals moved by about 1% and 5%, so the first passes are not limited by M2 pin access alone. The clock nets that global route put on M2 and M3 (below) add to the same layers. Pass 1's markers are spread over the die as in R5, along the west band, the south-west band and the centre column, with no 10 um square holding more than 68. A supply net (the M1 and M2 rails) is one of the two sources of 712 of them, and a clock net of 259.

Strip revision on R5
--------------------

The strip script ran on R5's final database (run S5, for the scripts only, since R5's route is unfinished): it removed 21 rows (5.670 um, 1,177 um2, 7.14% of the free area), 113 taps and moved 623 south pins up, lifted 4,195 cells out of the strip, rebuilt the grid and legalized. The strip check passed on it (macros, pins, outline and pin zone), and failed as it should on the case that moves one macro and one pin. Utilization of the reduced free area was 58.06% (R5's cells, 53.63% in the base), and its global route had no overflow, with 41.2% of the adjusted resources used against 33.9% in R6's base. The strip revision of R6 is not yet made.

What went unchecked
-------------------

R6's routed database has had no ECO, fill, stream or sign-off yet, so none of sign-off's checks, the scan-shift simulation of the restitched chains, idle power or clock skew were run on it. The ECO stage ran only on R5's routed database up to its reroute. The views were written from R5's final database (FF model, functional constraints, abstract and pin order only).
