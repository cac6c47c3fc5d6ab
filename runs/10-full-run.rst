Run R8: the flow with every fix from placement, hold in shift and in the ECO
==========================================================================

Run R8 is the flow of commit ff320a6 from placement, in a clean checkout of that commit with fourteen threads (synthesis and the floorplan were reused from R7's folder, whose inputs are the same). It is the first run with the port buffers at placement, the scan-port buffers at the restitch, the global-route repair's slew and capacitance margins, the 20 um clock leaves and the two fixes below. Run S8 is the strip script of commit 2987595 on R6e's final database.

Hold in shift mode was untimed in the flow
------------------------------------------

R6e's sign-off found -84.1 ps of hold at SS in shift on the paths from ``scan_in[0..2,13,14,16]`` to the first flop of each chain, though the flow's shift session (``flow/cts_shift.tcl``) had reported its hold as met. The constraints of mode ``shift`` hold ``scan_en`` at 1 by case analysis, and OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so in that session every register behind a clock gate had no clock and none of its paths was timed. Sign-off times them. On R7's clock-tree database the flow's session found no path at all from ``scan_in[13]``; with ``scan_en`` left free (``unset_case_analysis``) the same session timed the path from ``scan_in[2]`` at -88.5 ps, as sign-off did on R6e.

The shift session now leaves ``scan_en`` free, which times the SI paths through the gates and leaves the D paths' hold as in mode func. The capture flops of the scan inputs sit on leaves that come out up to 106 ps later than the mean arrival once the route is in (R6e: ``u_bank[7]/buffer_code[56]`` at 635.0 ps against the reference register's 528.5 ps at SS), and the ECO adds no cell, so the repair gives the scan inputs 100 ps more than the constraints ask (a set_input_delay -min of -100 ps in the flow's session only; sign-off reads the constraints as written). Their setup has half a shift period, and in mode func a bound of half a clk_core period (533.3 ps), which the delay chains leave met (R8 after global route: ``scan_in[2]`` to ``u_bank[2]/buffer_code[58]`` at 459.2 ps, +56.3 ps).

In R8 the shift repair found 83 endpoints at -165.3 ps (with the 100 ps margin) and added 204 buffers.

Hold after the global-route repair
----------------------------------

R7's hold repair in global route ended at +5.2 ps, and the database after legalizing its buffers and rerouting their nets read -11.0 ps at FF on a record macro's data input. The stage now runs a second hold round on the new wires (commit 2c1ed80). In R8 the first round found 201 endpoints and added 39 buffers, the second found 5 and added 5, and the stage ended at +5.0 ps of hold.

Hold in the ECO
---------------

The ECO adds no cell, so a hold miss after routing had no repair. It now swaps cells of a missing path to a slower threshold voltage (SLVT to LVT, LVT to RVT), from the endpoint back to the launching register, keeping each swap only while the setup slack at the cell's output stays above 20 ps; clock cells and macros are left alone (commit 2987595). On R6's routed database with sign-off's parasitics (the database of R6r), hold went from -10.84 to +2.04 ps at FF with 114 swaps, and setup stayed at +6.38 ps after the 79 setup swaps.

Setup after global route
------------------------

R8's setup repair in global route ended at +4.0 ps (10 ps margin), and the stage's report, after the two hold rounds and their reroutes, read -99.9 ps at SS (TNS -3.62 ns). The worst path runs from ``u_update/init_active`` through a buffer at x = 44 um to an INVx4 at x = 114 um with 21 loads, then to ``u_bank[1]/buffer_code[127]``; on the placement estimate the same path has +5.0 ps, so the loss lies in the global route of that net after the incremental reroutes. Global route is not a repeatable estimate at this level: a fresh global route of R8's database in a scratch session read -100.3 ps of setup and -42.4 ps of hold, against -99.9 and +5.0 ps in the stage's incremental state. In that session threshold-voltage swaps alone (161 cells) brought setup to -10.7 ps.

Strip revision (run S8)
-----------------------

S8 ran the strip script on R6e's final database. As in S7 it removed 1,349 hold buffers in the strip and lifted 2,815 cells, and the repair added 1,184 hold buffers. S7 then legalized with a plain detailed placement, which moved clock buffers as well, and hold went from +10.0 ps after the repair to -66.5 ps. S8 legalizes around the placed clock tree and runs a second hold round (3 buffers): hold ended at +8.0 ps and setup at -13.1 ps on the placement estimate (S7: -6.0 ps).

Its global route first stopped in the legalization after the slew repair (``DPL-0036``): five flops of the ``dw_*`` ports and a port buffer, below the staging macros in the south-east corner, found no site within the default reach of 500 sites and 100 rows. The global-route stage now legalizes with the clock-tree stage's reach (commit 1fd349d), and S8's global route was run again.

S8's global route then ended without overflow at -446.6 ps of setup (TNS -44.0 ns) and +3.6 ps of hold. Its setup repair had ended at +10.3 ps, and the hold rounds added 8 and 9 buffers. The worst path runs from ``u_bank[6]/buffer_code[63]`` through the net ``u_bank[6]/net11667``, whose two pins lie 26.8 um apart (a hold buffer at x = 112.3 um, displaced there by legalization, and its load beside the flop at x = 90.9 um) and whose global route is 211 guide boxes, about 508 um long (66.1 fF and 545.7 ps of slew at SS). The strip's global route detours around the record banks: of the 21,889 signal nets whose pins span more than 5 um, 2,613 have guides more than three times as long as their span (``u_bank[0]/net8635``: 398 um for 8.9 um). The measure sums the longer side of every guide box, so a net that changes layer often counts high, and it is a first look rather than a figure of the route.

The same measure on R8's global route finds 2,369 of 18,365 nets over three times their span (``u_move/net7714``: 164 um for 13.3 um). Global-route detours of that size bear on R8's setup after global route (above) and on the router's work, and they are the next thing to look at; the layer adjustments (M2 0.55, M3 0.30, M4 to M7 0.20) take capacity that the bank channels may need.

Global-route layer reductions
-----------------------------

To see whether the detours come from the layer reductions, R8's global-route database was routed again from scratch in scratch sessions, each with one set of reductions and the stage's 50 congestion iterations, and timed on the global-route parasitics (no repair):

=========================== ============ ============ ========== ============ ===========================
M2, M3, M4 to M7 reduction  setup (ps)   TNS (ps)     hold (ps)  wire length  M2 demand, overflow
=========================== ============ ============ ========== ============ ===========================
0.55, 0.30, 0.20 (R6 to R8) -100.3       -3,869       -42.4      n/r          n/r, none
0.40, 0.15, 0.10            -25.5        -661         +2.4       746,351 um   203,754, none
0.25 on every layer (stock) -160.0       -12,593      -43.6      797,165 um   259,046, none
=========================== ============ ============ ========== ============ ===========================

The middle set keeps M2's larger reduction, under which the cells' pins are reached, and gives the upper layers back to the global router; the platform's uniform 0.25 puts a quarter more wire on M2, the slowest layer. The measure of guides over three times a net's span gave 2,372, 2,053 and 2,160 nets. The first row also shows how far global route is from a repeatable estimate here: R8's own stage, incremental after its repairs, read -99.9 ps of setup and +5.0 ps of hold on the same cells. The flow now uses the middle set (commit 67dbb1b); R5 (0.45 on M2) and R6 (0.55) left the same number of router violations after the first pass, so M2's reduction did not decide the router's work, and whether the new set does is for the next route to show.

The strip revision was routed globally again from S8's strip database with the new reductions (run S9): the first global route took 5.6 minutes (S8: 27.3 minutes of overflow iterations), the slew repair added 200 buffers on 113 nets (S8: 580 on 305), and the stage ended at -38.9 ps of setup on one endpoint (TNS -38.9 ps) and +5.1 ps of hold (S8: -446.6 ps, TNS -44.0 ns, and +3.6 ps), with a global-route wire length of 811,237 um.

Route and ECO of R8
-------------------

R8's router converged: 23,344 violations after pass 0 (39 minutes), 3,313 after pass 1 (67 minutes), then 2,488, 63, 10, 7, 6, 6 and none after pass 8, in 3 hours 15 minutes on fourteen threads (R6: 2 hours 59 minutes), with 660,134 um of wire. The layer reductions were still R6's, and the first passes did not move (R6: 23,120 and 3,384).

On sign-off's parasitics of the routed database (``make eco``), setup was -84.5 ps at SS (TNS -2.69 ns) and hold -5.7 ps at FF. The ECO's setup swaps brought setup to +5.7 ps, and its hold swaps (84 kept, 28 undone because they took a cell's setup slack under the 20 ps floor; 137 cells swapped in all) left hold at -5.5 ps on 15 endpoints within 2 ps of the margin. The worst of them runs from ``u_update/scan_result_remap[59]`` through one inverter to ``u_scan/slot_remap[187]/D``; the only cell on it that a slower threshold voltage could slow is the launching flop, whose output also starts setup paths with less slack than the floor. In a scratch run of the stage with a floor of 8 ps, 89 swaps were kept, 8 undone, 5 endpoints stayed within the margin and hold stayed at -5.5 ps on the same path, so the floor is not what limits it: these misses need delay on the path, which only the stages before routing can add.

The project's own checks on R8's final database: utilization 51.32% of the free area (8,458 um2 in 16,480 um2) and SLVT 8.67% of cells (5,133 of 59,221, ``make check-targets``), and scan shift through all 18 chains (8,858 flops, 1,651 shift cycles at 100 MHz, ``make scan-shift``).

Sign-off of R8
--------------

``signoff run signoff/rpc.toml -j 12`` on R8's final database (the ECO's 137 swaps, fill and stream of commit ff320a6), 33 minutes::

    SIGNOFF OPEN rpc (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

================== ======== =====================================================================================
Check              Verdict  What it found
================== ======== =====================================================================================
routing, lvs       pass     no open, short or spacing marker; every net traced through the stream
drc                pass     no marker of a rule that stock blocks keep, on the 66 of 330 windows that the deck
                            ran on (27,172 markers in 15 rules that stock blocks break too)
structure, equiv,  pass     the netlist with a buffer at every port (no port fault, no loop)
rtl, gatesim
power, ir, mutants pass
slack              open     hold -5.5 ps at FF on 6 of 19,555 endpoints in func (-13.9 ps in all), and the same
                            path in shift; setup met at every corner in both modes (+5.7 ps at SS); shift hold
                            on the scan inputs met
clocks             open     clock-pin slew at TT 106.0 ps on 2 of 8,864 pins, both on
                            ``u_request/lock_snoop_way[15]``, whose clock arrives 73.3 ps before the mean
                            (port skew limit 53.3 ps)
electrical         open     slew over 0.32 ns on 76 pins at SS (``u_lookup/_1727_/A`` 0.397 ns), 30 at TT and
                            35 at FF (``u_bank[5]/_586_/A2`` 0.337 ns); no unbuffered port
record             open     ``runs/signoff.csv`` holds R5's figures
================== ======== =====================================================================================

Against R6e, the fixes of this run closed the 20 unbuffered ports, the shift hold on the scan inputs (-84.1 ps to met) and the 7 clock pins over the slew limit on bank 7's leaves (R8's 2 pins lie on another register), and took the slew misses from 336 pins to 76; hold at FF moved from -10.8 ps on 40 endpoints to -5.5 ps on 6. Idle power on R8 was 12.04% of full load (3.236 of 26.875 mW at the typical corner, ``make idle-power`` on sign-off's TT parasitics).

The two clock pins over the slew limit are one register's: ``u_request/lock_snoop_way[15]`` is clocked from ``clknet_2_0__leaf_clk_core_regs``, a net above the leaves whose other loads are the tree's delay buffers (15 mentions of the net in the final netlist). Its clock arrives 73.3 ps before the mean, more than the 53.3 ps that the port window allows, and the net's wire gives it 106.0 ps of slew at TT. Which step of the tree stage put a register on that net has not been traced yet.

What went unchecked
-------------------

The smaller layer reductions (commit 67dbb1b) and the legalization reach (commit 1fd349d) have run only in global route: on R8's database in scratch sessions and in the strip revision's S9; neither has been routed. The ECO's hold swaps ran on R6's and R8's routed databases. The clock-skew figures (``make clock-skew``) were not run on R8. DRC ran on the 66 of 330 windows that sign-off's deck draws. The views were not written again from R8. The strip revision was not routed.
