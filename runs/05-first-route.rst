R3 and R4: first routed databases
=================================

R3 ran the flow of commit d70a7fb from synthesis: no synthesis clock gates in the lock table, unit-group gates cloned near their registers, a clock buffer of its own for each macro, and an outline sized for 4.5% growth at placement and 12% more to the routed design. R4 ran the flow of commit fff9e71, which differs in the pin shapes, the clk_cfg delay chain and the macro clock feed (below).

Floorplan and placement
-----------------------

Synthesis gave 52,356 cells (47,658 without buffers, 6,865 um2). The floorplan script sized the core at 207.576 by 138.510 um (die 211.896 by 142.830 um), with 16,480 um2 of free placement area and a southern strip of 7.56 um. Placement gave 51,222 cells and 7,484 um2, 45.4% of the free area, which the growth to the routed design puts at 50.9%. The floorplan check passed on both runs.

Clock tree
----------

=============================== ================== ==================
Figure (SS, placement wires)    R3                 R4
=============================== ================== ==================
clk_core register latency       539.2 ps           537.7 ps
clk_cfg register latency        181.2 ps           180.2 ps
clk_cfg after the delay chain   683.8 ps (20 buf)  530.2 ps (14 buf)
setup WNS after repair          -2.3 ps            +13.6 ps
hold WNS after repair           +7.4 ps            +7.2 ps
hold buffers                    11,964             14,184
=============================== ================== ==================

R3's clk_cfg chain overshot by 145 ps, because the first buffer, which drives only the next one, measured a smaller step than the rest. R4 fills the shortfall by halves and lands 7.5 ps short of clk_core. In R3 three macro clock buffers were fed from above their clock gate (a delay net of the ungated tree), which is correct but clocks those macros in idle. R4 keeps the feed below the gate.

Most hold buffers sit on scan inputs and on the record macros' inputs. The chains are stitched by position before the tree is built, and consecutive flops often lie in different gated subtrees, so the scan input of one flop sees the skew between two subtrees (the worst before repair was -254 ps on ``u_lookup/check_record[17]$_DFF_P_/SI`` in R4). This is the main open cost of the tree: about 14,000 buffers, 27% of the placed cells.

Global and detailed route
-------------------------

Global route used layer adjustments of 0.45 on M2, 0.30 on M3 and 0.20 above, and ended without overflow. A trial with 0.25 on every layer left 43 overflows (30 on M6, 12 on M4). In R3, hold repair on global-route parasitics added buffers without end while one scan input stayed at -57 ps (``u_bank[5]/buffer_code[13]$_DFFE_PP_/SI``), so the run was stopped and the stage now caps that repair at 1% of the cells (602 buffers in R3). After it, R3 stood at WNS -71.0 ps (TNS -312.6 ps) on a path whose launch and capture clocks differ by 125 ps (``u_request/fl_pending_way[2]`` into ``u_scan/slot_state[4]``), and hold at -70.8 ps on a record macro input whose clock comes 123 ps after its write-data register at FF.

R4's global route ended without overflow (M2 at 49.7% of its capacity), and after its repair (685 hold buffers) it stood at WNS -74.6 ps (TNS -2,771 ps) and hold -67.1 ps. Its worst setup path runs from a record bank's write-buffer row register (clock at 667 ps) through the lookup bypass compare into ``u_lookup/check_record[10]``, and seven hold buffers that the clock-tree stage put on that path take 270 ps of it. Hold and setup meet on the same path because its two ends sit in subtrees 36 ps apart at SS and further apart at FF.

Detailed routing of R3 stopped at once: the east and west pins had been drawn 0.024 um wide and 0.192 um tall on M4, across the layer's direction, and the router found no access point on 388 of them (``DRT-0074``). The floorplan script was corrected for R4. To route R3 all the same, its global-route database was copied and its 388 east and west pins were placed again at the same coordinates with the corrected shape, in a scratch session that is not part of the flow. That database is called R3p below, and every routed figure of R3 in this record comes from it.

Detailed routing of R3p ran on six threads. Its first pass took 70 minutes and left 23,827 violations, and it was in its second pass when this record was written. R4's detailed routing, on eight threads, was then in its first pass. Neither run had written a routed database, so neither has a GDS or a sign-off run, and the routing figures in the table of runs are marked as not reached.

Measurements on R4's clock-tree database
----------------------------------------

The project's own checks were run on R4's clock-tree database, with wires estimated from placement and propagated clocks.

========================================== ========================================= ===========
Check                                      Figure                                    Target
========================================== ========================================= ===========
cells (``check_targets``)                  68,253 standard cells, 2,427 of them      about 50,000
                                           clock cells
utilization of the free area               55.16% (9,090 of 16,480 um2)              51% +- 2
SLVT share                                 7.24% of cells                            at most 28%
idle standard-cell power (``idle_power``)  3.431 of 27.031 mW, 12.69%                at most 15%
clock subtrees at SS (``clock_skew``)      25 subtree means from 494.7 to 731.5 ps,  none given
                                           root registers 440.1 to 644.0 ps
========================================== ========================================= ===========

The scan shift simulation (``scan_shift``) ran on the netlist of R4's clock-tree database. All 18 chains shifted 1,651 cycles at 100 MHz with the traced lengths and inversions (545 flops in chains 0 to 14, 543 in chain 15, 117 on clk_cfg, 23 on clk_aon, 8,858 in all), so the hold buffers on the scan inputs kept the chains intact. The check still failed on its trace: chain 17 ends on ``u_pwr_aon/pwr_bank_off[5]``, which loads the held bank mask from clk_core. The stitch keeps only the synchronizers' first stages (found by name) off the chain ends, while the check treats every flop fed from another clock as one. The check is the stricter reading, so the stitch must learn it.

The idle and workload windows are the bench's (1,646 to 3,992 ns of the idle run and 15,071 to 17,254 ns of the workload run), simulated on R4's netlist at the typical corner. Inside each gated subtree the skew is small (1 to 29 ps at SS in most of them), but the subtree means spread over 237 ps and the root's own registers over 204 ps. That spread is what the hold buffers pay for: the tree builder balances the subtrees only roughly once the gates are cloned, and a chain's consecutive flops, or a path between units, cross from one subtree to another. The utilization miss comes from the same buffers, which raised the cell area 21% over placement against the 12% that the outline allows.

The latest subtree is one of its own making. The copy ``u_lookup/u_gate.u_cell_clone2`` drives 61 registers, and the tree builder, which saw that small subtree while the macros were off the tree, placed the gate late (clock at 498 ps at SS against about 235 ps for the other lookup copies). The macro step then hung five record macros' clock buffers, each a copy of the leaf's BUFx12, directly on that gate's output, whose delay rose to 162 ps (60 to 70 ps on the other copies), so its registers came at 731 ps.

Next
----

Give each macro a small clock buffer below the first buffer level of its gate, never on the gate's own output, and balance the gated subtrees to one insertion delay after the tree is built (delay cells at the inputs of the early gate copies), then stitch each scan chain in the order of the clock tree's leaves, and repair hold again. With the spread gone, the hold buffers, the utilization and the detailed router's load near the record macros should all fall. R3p's first routing pass suggests that the router needs the space.
