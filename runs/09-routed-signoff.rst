R6 signed off as routed, its ECO, and R7's clock leaves
=======================================================

Run R6's routed database (no router violation after pass 7, see the R6 record) was filled, streamed and signed off as it came from the router (run R6r), then repaired by the ECO stage and signed off again (run R6e). Run R7 is the flow of commit 2412e0c from placement, which limits the clock tree's leaf clusters to 20 um. Run S6 is the strip script on R6's routed database. The R6 stages after routing ran by hand on R6's folder with the flow's scripts, since R6's stage hashes no longer match the flow.

Sign-off of the routed database
-------------------------------

``signoff run signoff/rpc.toml -D flow=...`` on R6's router output, filled and streamed by ``flow/finish.tcl`` and the stream rule of the Makefile (four jobs, 75 minutes):

================== ======== =====================================================================================
Check              Verdict  What it found
================== ======== =====================================================================================
routing            pass     no open, short or spacing marker in the routed database
drc                pass     no marker of a rule that stock blocks keep, on the 66 of 330 windows that the deck
                            ran on (27,126 markers in 15 rules that stock blocks break too)
lvs                pass     every net traced through the stream to its cells' pins
grid, macros       pass
structure          fail     667 loops, 692 nets with fighting drivers and 21 undriven hold-buffer inputs
equiv, rtl         fail     670 of 710 outputs differ, from the same netlist fault
gatesim, power, ir error    the final netlist does not build (``Wire inputs its own output``), so neither the
                            gate-level workload nor its power and drop could run
electrical         open     slew up to 0.693 ns against 0.32 ns on 337 pins at SS, in record banks 4 and 7;
                            20 ports without a buffer (the three resets and 17 scan inputs)
slack              open     setup -79.8 ps at SS (328 endpoints, -2.97 ns in all); hold -10.8 ps at FF on 40
                            macro input pins; shift hold -84.1 ps at SS on 10 scan-input paths
clocks             open     clock-pin slew at TT up to 123.4 ps on 7 of 8,864 pins (bank 7's buffer_code leaves);
                            the registers at ports lie within the window
================== ======== =====================================================================================

Routing, drc and lvs reported a failure only for their rows in ``signoff/pending``, since nothing under those rows failed any more, and the rows were removed. The netlist fault came from the placement stage. To buffer a port, ``flow/place.tcl`` moved the port onto a new net (``port_net_N``) and left the cells on the old net, which kept the port's name. The database is right, but the netlist writer names a port's net after the port, so ``cfg_irq`` was both the port and the net that drives the buffer, and every buffered port became a loop with two drivers. The port now keeps its net and the cells move to the new one, and ``flow/finish.tcl`` names every port's net after its port before the netlist is written, which repairs R6's and R7's databases too. On the netlist written that way (run R6e below) structure and equiv pass.

The 20 unbuffered ports were those whose nets met only flops at placement, which the placement stage took to need no buffer, and the scan inputs, which are connected only when the chains are stitched. Every switching port is now buffered at placement, and the chain restitch after the tree puts a buffer at each scan input and scan output (commit a6ef651).

ECO on the routed database
--------------------------

The ECO stage as committed (sizing, buffering and hold buffers, then a reroute of the touched nets) was run on R6's routed database with sign-off's parasitics. Before repair, setup was -79.8 ps at SS (TNS -2.97 ns) and hold -10.8 ps at FF, as in sign-off. Its first attempt stopped in the setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_scan/open_set\[14\]$_DFFE_PP_/QN' and net 'u_scan/_0292_' at grid (11115, 63555): found route to 1 pins, expected 10

With rebuffering left out, the repair swapped 57 cells to a faster threshold voltage, sized 7 up and added 118 hold buffers, and the router then worked over the whole die: pass 0 took 47 minutes and left 3,117 violations, pass 1 took 43 minutes and left 1,912, and pass 2 stopped five minutes in::

    [ERROR DRT-1231] Pin u_bank\[5\]/buffer_code\[93\]$_DFFE_PP_/SI does not have access point

That pin's net was not among the 390 that the ECO rerouted. An ECO that adds cells therefore costs more router time than the budget of the issue allows, and can still fail. The stage now repairs setup by threshold-voltage swaps alone (``repair_timing -sequence vt_swap``), which keep each cell's outline and pins, so that every routed wire stands and no router runs. Two further faults were met on the way. A swap outside the global router's incremental mode stopped with signal 11 in ``GlobalRouter::addDirtyNet``, and ending that mode (``global_route -end_incremental``) destroyed the routed wires of the 201 nets of the swapped cells, which sign-off's LVS then found open. The stage now starts the incremental mode and never ends it, and stops with an error if any net has lost its wire. Hold is no longer repaired in the ECO: it needs added cells, so it has to be met before detailed routing.

The first ECO that swapped only threshold voltages took setup on sign-off's SS parasitics from -79.8 to +6.4 ps with 79 cells, and left hold at -10.8 ps.

Sign-off after the ECO
----------------------

R6e is R6's routed database with the 79 swaps put on by ``flow/eco_apply.tcl``, filled, named and streamed by the flow of commit 01ce842, and signed off with five jobs (87 minutes, beside R7's router). Structure and equiv now pass, and LVS traced every net again. Setup is met at every corner (+6.4 ps at SS, +138.6 ps at TT and +204.3 ps at FF in func, and met in shift). Hold is as in R6r, since the swaps add no delay: -10.8 ps at FF in func on 40 macro inputs, and -84.1 ps at SS in shift on 10 scan-input paths. The slew misses moved little (336 pins at SS, up to 0.592 ns), and the 20 ports without a buffer remain, since R6 was placed before the fix. Power and IR drop ran on the gate-level workload for the first time since R5 (static drop 1.29% on VSS and 1.15% on VDD). The gate-level bench, RTL equivalence, mutants, crossings, constraints and DRC passed; DRC found no marker beyond a stock block's classes on the 66 windows that its deck ran on. The verdict::

    SIGNOFF FAIL rpc (not signed off): 22 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, drc and lvs failed only on their pending rows, which are now removed. The record check compares the run's figures with ``runs/signoff.csv``, which still holds R5's, and all four that it flags moved the right way (setup from -61.3 to +6.4 ps, shift hold from -124.6 to -84.1 ps, cell area from 8,838 to 8,519 um2) except the wire length, which rose from 617,616 to 661,355 um with the padding and the leaf-order chains.

The project's own checks on R6e's final database: utilization 51.70% of the free area (8,519 um2 in 16,480 um2) and SLVT 8.50% of cells (``make check-targets``), scan shift through all 18 chains (8,858 flops, 1,651 shift cycles at 100 MHz, ``make scan-shift``), the four-state check (RTL), idle power at 13.39% of full load (3.781 of 28.248 mW at the typical corner, ``make idle-power``), and the clock-skew figures (``make clock-skew``, on sign-off's TT parasitics): at FF the 156 groups of clk_core registers have means from 308.7 to 367.9 ps, a spread of 59.1 ps, with the macro clock-gate copies at both ends.

Clock leaves on global-route wires
----------------------------------

``runs/leaf_estimate.tcl`` measures the arrival of clk_core at every register at SS on global-route wires and on the placement estimate of the clock wires with several resistances, on one database (``LEAF_DB=... openroad -no_init -exit runs/leaf_estimate.tcl``). Drift is the global-route arrival minus the estimate's; its standard deviation and its worst distance from the mean drift are what skew sees, while the mean drift only moves the insertion delay. On R6's first global-route database:

=========================== ========= =========== ========== ======== =====================
Clock wires estimated as    mean (ps) spread (ps) mean drift drift sd worst from mean drift
=========================== ========= =========== ========== ======== =====================
global route (reference)    646.8     116.3       0          0        0
M5 (the flow)               625.7     60.1        21.2       7.6      73.4
M3                          637.1     84.9        9.7        10.1     73.9
M2                          682.7     131.4       -35.9      19.6     72.0
the platform's clock value  652.2     113.2       -5.4       16.1     73.4
the platform's signal value 645.5     84.9        1.3        9.8      73.2
=========================== ========= =========== ========== ======== =====================

M5 gives the smallest spread of drift, and no layer brings the latest leaves closer: they lie 72 to 74 ps from the mean drift on every estimate. So the fault is not the estimate's layer but the length of those leaves (the 44 um leaves along the bank channels, routed on M2 and M3 as signal nets, since the global router keeps only the clock nets that drive no register (``GlobalRouter::isNonLeafClock``) to the clock layer range). R7 keeps the M5 estimate and limits the tree builder's leaf clusters to 20 um (``-sink_clustering_max_diameter 20``, ``-sink_clustering_size 20``).

R7 against R6
-------------

========================================= ================= ================
Figure                                    R6                R7
========================================= ================= ================
clock tree buffers created by the builder 1,327             1,106
delay buffers of the balancing            700               734
hold buffers at the tree (func)           3,692             3,107
setup, hold after the tree (estimate)     +12.9 ps, +8.0 ps +3.3 ps, +8.2 ps
hold buffers in global route (1% cap)     615               225
global-route wire length                  776,290 um        768,344 um
M2 demand in global route                 159,982           158,136
cells after global route                  57,404            56,271
setup after global route                  -71.6 ps          -20.9 ps
setup TNS after global route              -473 ps           -20.9 ps
hold after global route                   -14.3 ps          -11.0 ps
========================================= ================= ================

R7's router, on fourteen threads beside R6e's sign-off, left 23,408 violations after pass 0 (58 minutes) and 3,116 after pass 1 (87 minutes), against R6's 23,120 and 3,384; the shorter leaves did not change the first passes. The route was still running when this record was written.

R7's worst setup path after global route is the enable of bank 4's clock gate (``u_bank[4]/_833_/ENA``, 230.9 ps of slew on its last net), and the hold repair stopped at -16.6 ps on ``u_bank[4]/buffer_code[93]/SI`` while it still had buffers to spend. R7's global route also showed 596 ps of slew on ``scan_out[6]``, which the chain's last flop drove straight across the die; the scan-output buffers of commit a6ef651 answer that in later runs.

Strip revision on R6's routed database
--------------------------------------

The strip script ran on R6's routed database before its ECO (run S6): 21 rows, 623 south pins, 113 taps removed and 4,164 cells lifted out of the strip; legalization moved cells by 1.1 um on average and 49.1 um at most, and raised the placement's wire length by 11%. Its repair met setup at +12.7 ps on the placement estimate, and its global route ended at -208.7 ps of setup, -14.5 ns in all, and -22.3 ps of hold. The worst path runs from ``dr_rd_data[209]`` through six hold buffers that legalization had scattered over the rows above the strip (nets of 13 to 21 fF). The global route's repair also reported ``EST-0026`` (missing route to a pin) on 24 pins, with the base's route guides still in the database. The strip script now removes the hold buffers that lie in the strip (hold repair builds them again after legalization) and clears every net's guides (commit 79e20ed).

With those fixes the script ran on R6e's final database (run S7): it removed the 1,349 hold buffers that lay in the strip, lifted 2,815 cells (S6: 4,164), legalization raised the wire length by 9% (S6: 11%) and moved cells by 48.5 um at most, and the repair put back 1,184 hold buffers. On the placement estimate setup ended at -6.0 ps and hold at -66.5 ps (S6: +12.7 and -66.5 ps), so a hold miss that the repair cannot reach remains, in both runs. S7's global route was still running when this record was written.

What went unchecked
-------------------

R7 is being routed and has had no ECO or sign-off. DRC ran on the 66 of 330 windows that sign-off's deck draws, in R6r and R6e alike. The strip script's fixes have run only up to S7's global route, and the new scan-port buffers not yet in a flow; the buffers at the restitch were tried on R7's tree database in a scratch session (36 buffers, the same count when run twice), and the placement's port buffers on R7's floorplan (the netlist then has no loop through a port). The ECO by threshold-voltage swaps has run only on R6.
