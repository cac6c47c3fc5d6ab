Run R9: smaller layer reductions, registers on leaves, a wider hold margin in global route
========================================================================================

Run R9 is the flow of commit 463fb11 from global route on, in a clean checkout of that commit with fourteen threads. Its synthesis, floorplan, placement and clock tree are R8's databases (commit ff320a6), copied with their content hashes into R9's folder: the inputs of those stages are the same in both commits, so make ran none of them again. It is the first routed run with the global-route layer reductions of commit 67dbb1b and the legalization reach of commit 1fd349d, and it adds three changes to the global-route stage, each from a reading of R8.

Registers on upper clock nets
-----------------------------

R8's two clock pins over the slew limit belong to ``u_request/lock_snoop_way[15]``. On R8's final database its clock net, ``clknet_2_0__leaf_clk_core_regs``, is driven by a BUFx12 at (42.1, 49.7) um and has, besides the register at (20.2, 14.6) um, eight leaf buffers and four delay buffers as loads, spread from y = 13.5 to 135.0 um. The register therefore sat one level above the leaves, on a long net (106.0 ps of clock-pin slew at TT) and 73.3 ps before the mean arrival, outside the port window of 53.3 ps. On R8's clock-tree database two more registers hang on upper nets: ``u_move/evt_drop`` on ``clknet_2_3__leaf_clk_core_regs`` and ``u_move/write_fabric`` on ``clknet_1_1__leaf_u_move/_18429_``. Which step of the clock-tree stage leaves them there was not traced.

The global-route stage now moves every register that hangs on a tree net among buffers' inputs to the output net of the nearest leaf buffer below the same net, which has the same clock gating, before it routes (commit e37ee54). In R9 it moved those three registers, by 9.1, 53.2 and 20.7 um to their new leaf buffers.

Hold margin in global route
---------------------------

R8's global route met hold at +5.0 ps with its 5 ps margin, and its routed database read -5.7 ps at FF on sign-off's parasitics, a drift of 10.7 ps that the ECO's swaps could not take up. The margin is now 12 ps (commit 463fb11). In R9 the first hold round found 358 endpoints within the margin (worst -4.0 ps) and added 344 buffers (+0.1% of area), the second found 8 and added 8, and the stage ended at +12.0 ps of hold (R8: 39 and 5 buffers, +5.0 ps).

Design repair after the timing repairs
--------------------------------------

R8's routed database had 76 pins over the slew limit at SS in 17 nets, most behind a weak driver on 50 to 200 um of wire (``u_lookup/_0404_``, an OR4x1 at SLVT, with a span of 83.7 um to one load: 0.397 ns). Swapping each of those drivers to SLVT in a scratch session on R8's final database with sign-off's parasitics left 44 of the 76 pins over the limit, the worst unchanged at 0.397 ns behind a driver that was already SLVT, so the wire, not the driver's threshold voltage, makes these slews (that session's timing was not compared with a baseline). The design repair with its 30% slew margin ran only before the timing repairs, which then resized 76 cells, added 50 setup buffers and 352 hold buffers, and moved cells in legalization. It now runs once more on the final global routes (commit 463fb11). In R9 it found 5 slew violations and added 6 buffers.

Global route of R9
------------------

The first global route ended without overflow at 731,152 um (GRT-0018). The design repair found 90 slew and 7 capacitance violations and added 196 buffers on 82 nets; the setup repair started at -55.0 ps on 407 endpoints and ended at +10.5 ps (50 buffers, 76 cells resized, 65 of them by threshold voltage); the hold rounds and the last design repair followed (above). The stage's report after them read -73.1 ps of setup at SS (TNS -261.6 ps) and +12.0 ps of hold at FF, with no slew or load violator. As in R8 (+4.0 to -99.9 ps), the reroutes after the hold rounds cost the setup that the repair had won; the worst path runs from ``u_update/lock_release_tag[1]`` through a BUFx2 with 17 loads into ``u_scan/alloc_slot[2]``, and launches 109.6 ps later than it captures.

Route and ECO of R9
-------------------

The router converged after pass 5: 26,604 violations after pass 0 (34 minutes), 4,655 after pass 1 (50 minutes), then 4,067 (40 minutes), 124 (27 minutes), 7 (8 minutes) and none, in 2 hours 39 minutes on fourteen threads with a peak of 28.8 GB (R8: 23,344 and 3,313 after the first two passes, none after pass 8, 3 hours 15 minutes). The smaller layer reductions put more wire on M2 and M3 in global route, and the first two passes found more violations there (M2 end-of-line keep-outs 7,053 after pass 0, R8 5,964), but the later passes cleared them sooner, and the routed wire is 620,893 um (R8: 660,134 um).

On sign-off's parasitics of the routed database (``make eco``), setup was -43.7 ps at SS (TNS -0.43 ns, 78 endpoints; R8 -84.5 ps, TNS -2.69 ns) and hold -4.7 ps at FF (R8 -5.7 ps). The ECO's setup swaps (63 cells) brought setup to +3.8 ps, and its hold swaps (33 cells in one round, none undone) brought hold to +2.0 ps on 22 endpoints that had been within 2 ps of the margin; 96 cells were swapped in all.

The project's own checks on R9's final database: utilization 51.05% of the free area (8,414 um2 in 16,480 um2) and SLVT 8.49% of cells (5,012 of 59,023; ``make check-targets``), and scan shift through all 18 chains (8,858 flops, 1,651 shift cycles at 100 MHz; ``make scan-shift``).

Sign-off of R9
--------------

``signoff run signoff/rpc.toml -j 10 --record`` on R9's final database (the ECO's 96 swaps, fill and stream of commit 463fb11), 28 minutes, with R8's four pending rows for ``rpc`` still in the list and no copy of the locked limits beside the checkout, so that the lock check had nothing to compare::

    SIGNOFF FAIL rpc (not signed off): 24 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each of the four failed only on its pending row (``nothing fails under the pending row rpc:slack: remove the row``); every other item of those checks passed. The run wrote R9's figures into ``runs/signoff.csv``. The rows were removed (commit 74b6874) and the same database was signed off again from a checkout of that commit, with the locked limits beside it, ``signoff run signoff/rpc.toml -j 11 --record``::

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the project's copies of the locked files and passed; the record is not applicable in a run that writes it, and the figures it wrote equal those of the first run. The second run took 30 minutes.

================== =====================================================================================================
Check              What R9's sign-off found
================== =====================================================================================================
slack              setup +3.8 ps at SS (``u_move/fetch_beat`` to ``u_move/wb_data[67]``), +146.4 ps at TT, +210.2 ps at
                   FF; hold +2.0 ps at FF (``u_bank[1]/buffer_code[35]`` to a record macro's ``wd_in[35]``), +4.7 ps at
                   SS, +5.3 ps at TT; shift the same for hold, setup over 4.38 ns
clocks             clock-pin slew at TT 50.6 ps at worst (limit 60 ps) on 8,864 register pins; port skew at SS 39.1 ps for
                   clk_core (limit 53.3 ps, 0 of 1,422 port registers over), 23.9 ps for clk_cfg, 11.9 ps for clk_aon
electrical         no pin over the slew limit at any corner (worst 0.288 ns at SS, ``u_lookup/_1670_/A``) or the load limit
                   (worst 13.4 fF at SS); every switching port buffered
routing, lvs, drc  no open, short or spacing marker in 60,455 signal nets; every net traced through the stream; no marker
                   beyond a stock block's on the 66 of 330 windows that the deck ran on (25,880 markers in 15 rules that
                   stock blocks break too)
ir                 1.29% on VSS (9.06 mV at ``u_bank[4]``'s low macro) and 1.24% on VDD (8.68 mV), static, with macro
                   power from the specification's figures
power              83.39 mW on the workload at TT, 73.54 mW of it the macros' (estimated from the specification's figures)
================== =====================================================================================================

Against R8, the fixes of this run closed hold (-5.5 ps to +2.0 ps at FF), the slew misses (76 pins to none), the clock pins over the slew limit (2 to none) and the port skew (73.3 to 39.1 ps), and the record holds R9's figures.

The project's own checks on R9's final database, besides utilization, SLVT and scan shift (above): the four-state check passes (RTL), idle power is 12.03% of full load (3.215 of 26.712 mW at the typical corner, ``make idle-power`` on sign-off's TT parasitics), and the clock-skew figures (``make clock-skew`` on sign-off's TT parasitics, both corners read with them) give, at FF, 156 groups of clk_core registers with means from 315.2 to 362.2 ps, a spread of 47.0 ps (R6e: 59.1 ps), and 41 gated subtrees with means from 315.2 to 354.9 ps. The views were written from R9's final database (``make views``, one corner a session); the mean clock arrival at the registers is 546.1, 408.2 and 328.7 ps for clk_core and 603.1, 438.0 and 340.5 ps for clk_cfg at SS, TT and FF.

What went unchecked
-------------------

R9 did not run synthesis, floorplan, placement or the clock tree: it used R8's databases, built from the same inputs. No run has yet gone from synthesis to the base's verdict in one ``make signoff``, so the base's flow time is the sum of its stages' times in R8 and R9 (about 4 hours 25 minutes with sign-off), not a measured run. The strip revision was not routed. DRC ran on the 66 of 330 windows that sign-off's deck draws.

Strip revision on R9 (run S10)
------------------------------

S10 is the strip script of commit 74b6874 (the same script as in commit 463fb11) on R9's final database, in R9's folder (``make BUILD=build/strip STRIP_BASE=build/flow groute`` on four threads). It removed 1,112 hold buffers in the strip and 113 taps, lifted 3,054 cells out of the strip's 21 rows (5.670 um, 7.14% of the free area) and moved the 623 south pins up with the edge; its repair added 903 and 1 hold buffers and ended at -7.7 ps of setup and +8.8 ps of hold on the placement estimate. Its global route ended without overflow (first route 791,875 um; 71 buffers on 41 nets for slew, 280 endpoints in the setup repair, 45 and 13 hold buffers, 15 buffers on 8 nets in the last design repair) at -13.1 ps of setup at SS (TNS -47.7 ps, ``u_move/commit_tag[2]`` to ``u_update/commit_source[3]``) and +10.5 ps of hold at FF (S9 on R6e's database: -38.9 and +5.1 ps). Its detailed route was started on ten threads: the first pass left 36,825 violations in 46 minutes (M2 end-of-line keep-outs 8,241, M2 shorts 2,520, M3 metal spacing 2,375; the base's R9: 26,604 in 34 minutes on fourteen threads), and the run was then ended, so S10 has no routed database and no sign-off. At 55% of the reduced area the strip's first pass has 38% more violations than the base's.
