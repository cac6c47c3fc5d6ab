Run R17s: the strip revision's global route by slack and resistance
===================================================================

Runs R17s and R17s2 build the strip revision again on R16's base database, by ``make BUILD=build/strip STRIP_BASE=build/flow SIGNOFF_CONFIG=signoff/rpc_strip.toml gds`` with ``THREADS=14`` and ``SIGNOFF_JOBS=8`` (the counts of ``scripts/signoff.sh``), followed by the steps of ``scripts/signoff.sh`` for ``rpc_strip`` and ``rpc_strip_eco1``, run by hand. R17s ran in R16's checkout, at commit 29845c2 from its global route and at 63d29ae from its buffer step, and R17s2 in a second checkout at commit 8f1b865 whose build folder took R16's base folder. Make was asked for the strip revision alone, so the base's stages did not run for either build (the view step below did run some of them). Lines of the runs are in ``r17s_excerpts.txt``.

Cause
-----

In R16s the strip revision missed setup by 113.3 ps at SS after its ECO, on 13 endpoints, all of them enables of the lookup unit's clock gates (``u_lookup/u_gate.*``), all from ``u_update/scan_read_grant[3]``. The path's cells stand where they stood in the base, since the strip script places again only a band up to 40 um above the old edge, and the routed base met the same path at +1.3 ps after its ECO. Read on the two routed databases with sign-off's parasitics, the strip's arrival at the worst enable was 105.5 ps later than the base's: 22 ps in the launching register's clock, 9 ps in the clock gate's setup time at the slower enable slew, and most of the rest in three long nets, whose wires the strip's global route had sent round detours:

=================================== ============= =============== ===========================================
Net                                 Pins apart    Base wire       R16s wire
=================================== ============= =============== ===========================================
``u_update/net9162``                100 um        114 um, M6      165 um, M2 to M7, down to y 43 um and back
``u_scan/net7332``                  105 um        145 um          184 um
``net10853`` (to the worst gate)    35 um         44 um, M6       100 um, down to y 50 um and back
=================================== ============= =============== ===========================================

The detours were in the stage's first global route (``groute_initial.odb``), before any repair, whose timing read -98.5 ps at the setup repair's start. The repair reached -59.7 ps, and the hold and design repairs with their incremental routes ended the stage at -121.2 ps. The M6 usage along the nets' rows was the same in both layouts (4,822 and 4,540 um of M6 wire between y 70 and 80 um and x 20 and 125 um), and the grid's M6 straps lie at the same places, so the detours were not forced by a full layer.

Fix
---

The global router can be given each net's slack and then routes its most critical nets first (``-critical_nets_percentage``) and chooses their layers by resistance (``-resistance_aware``). Two trials on R16s's strip database ran the global-route stage on two threads with the slack on the placement estimate:

=============================== ============= ================= ============ =========== ===========
Trial                           GRT wire      Repair start      Stage end    TNS         Hold
=============================== ============= ================= ============ =========== ===========
R16s, as made                   764,072 um    -98.5 ps          -121.2 ps    -1,210.1    +4.6 ps
critical tenth first            764,072 um    -98.5 ps          stopped
critical tenth, by resistance   758,809 um    -22.0 ps          +4.3 ps      0           +12.0 ps
=============================== ============= ================= ============ =========== ===========

The critical nets' order alone changed nothing (the same wire and slack to the last digit, so the trial was stopped), and with the layer choice by resistance the setup repair ended at +10.0 ps and the stage at +4.3 ps, with 290 and 36 hold buffers in place of 505 and 29 and no slew repair left at its end. Commit 29845c2 gives the strip revision's global route these settings (``STRIP_CRITICAL_NETS=10``, part of the stage's input hash), and the base keeps its global route. Make's global route of R17s wrote the trial's timing report byte for byte.

The buffer step had stopped R16s with a Tcl error on the output port ``lk_rsp_hit`` (335 ps). Commit 63d29ae reads a port in the slew report as an end of its net, a load for an output and the driver for an input, and legalizes the step's new cells with the reach of the flow's other legalizations. On R16s's ECO database it then swapped the port's driver (``place5255`` to SLVT, 310.7 ps) and placed a lookup net's buffer where the default reach had found no free site (DPL-0036). A split of a net that drives a port was not exercised.

Run R17s, commit 29845c2 and 63d29ae
------------------------------------

The strip script's database was R16s's (its inputs are unchanged, so make did not run it again). The global route equalled the trial's, and the router converged after pass 12 (29,038 violations after pass 0, then 5,736, 4,859, 752 and none after pass 12) in 1 hour 47 minutes on fourteen threads, with a CI run beside it for ten minutes; 643,835 um of wire. The global route's worst path ran through the move unit's write-out (``u_move/fetch_bypass`` into ``u_move/dw_data[68]``), in LVT and RVT cells, and the lookup clock gates' enables were no longer among the worst paths. The ECO's parasitics read -42.65 ps of setup and -2.80 ps of hold, and its 34 swaps (18 for setup, 16 for hold) took them to +5.16 and +2.06 ps. The buffer step split one net of the move unit (54 of its 108 loads) and routed 23 nets with no violation, and its clock round then found the two reset-synchronizer flops of the always-on domain at 58.9 ps, over its aim of 55 ps.

The clock round put a buffer in front of all 13 loads of the net ``slew1c_net_0``. That net is the base's own clock-round net, which in the base drives only those two flops, 85 um west of the rest of the always-on domain. The strip's global-route stage, which moves registers left on an upper net of a clock tree to the nearest leaf net, had taken the buffer of the base's clock round for a tree level and moved the domain's other 11 registers onto it::

    global route: u_pwr_aon/_180_ moved from clknet_1_1_0_clk_aon to the leaf net of slew1c_buffer_1, 51.6 um away

The sign-off of this database was run without ``--record`` and stopped once it had read the clock check. Every check that ended passed, setup, hold, slew, LVS, routing, the frozen logic and the bench among them, except the clock slew at TT::

    FAIL  clocks       20 of 22 items passed, 2309 s
            fail slew/func/TT: 84.984 ps (at most 60), u_aon_rst.stage1$_DFF_PN0_/CLK; 2 of 8872 pins over

Its DRC, IR drop and mutant checks had not ended.

Commit 8f1b865 leaves registers on a leaf net that a clock-round buffer splits, since that buffer is no level of the tree. The base is not affected, since its global-route stage runs before any buffer step and moved no register in R16.

Run R17s2, commit 8f1b865
-------------------------

The second checkout's build folder also took R16s's strip-script database, whose inputs are unchanged. The global-route stage moved no register, and its global route differed from R17s's from there on: setup -13.35 ps on one endpoint of the same write-out path, hold +12.00 ps, 245 and 44 hold buffers. The router converged after pass 14 (28,677 violations after pass 0, then 5,759, 5,154, 600 and none after pass 14) in 1 hour 33 minutes on fourteen threads, with R17s's sign-off beside it for its first 40 minutes; 635,263 um of wire. The routed database read -90.99 ps of setup and +3.33 ps of hold on the ECO's parasitics, and 35 setup swaps took setup to +6.47 ps with no hold swap. The buffer step found no data pin over its aim and no clock pin over 55 ps, and changed nothing. The stream was written 1 hour 49 minutes after the global-route stage began.

Sign-off of ``rpc_strip`` (``signoff run signoff/rpc_strip.toml -j 8 --out build/signoff/rpc_strip --record``), with the locked limits beside the checkout::

    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ===================== ==================== ========================
Check                            Limit                 R17s                 R17s2
================================ ===================== ==================== ========================
setup at SS, func                slack at least 0      passed               +6.471 ps (TT +148.5, FF +206.8)
hold at FF and SS                slack at least 0      passed               +3.334 ps, +16.860 ps
slew, electrical                 320 ps                passed               283.4 ps at most
clock slew at TT                 60 ps                 84.98 ps             34.0 ps
port registers' clock skew       53.3 ps window        passed               37.7 ps (clk_core, SS)
static IR drop                   3% per rail           not ended            1.63% VDD, 1.31% VSS
wire, router violations          M2 to M7, none        643,835 um, 0        635,264 um, 0
DRC                              no class beyond stock not ended            passed, 258 rules
frozen ports, logic, pin order   0 changes             0 changes            0 changes
================================ ===================== ==================== ========================

The project's own checks on the final database: the strip check (18 of 18 macros at the base's places, 548 north, east and west pins kept, 623 south pins moved up 5.670 um in order and pitch, no east or west pin below 26.244 um), utilization 54.89% of the reduced free area and SLVT 8.72% (5,153 of 59,065 cells), clock skew (figures only), idle power 11.90% of full load (3.215 of 27.028 mW at TT) and scan shift (18 of 18 chains, 8,866 flops).

Late change 1 on this strip revision (R17se1)
----------------------------------------------

``make strip-eco1`` ran in the same checkout once the strip revision's final database existed, beside its sign-off, with the patched synthesis of R16's checkout (the patched RTL is unchanged, so make did not synthesize it again). The change added 33 cells and 33 nets and changed 37 nets. Its scratch route converged in its second round (202 nets, 533 s), and its rule check around the change found no marker between the change and other metal::

    eco1: check_drc around the change, 3 markers: 0 between the change and other metal, 0 on one touched net alone, 1 between touched nets alone, 2 on untouched nets and cells alone, 0 that name nothing

Its sign-off, with ``--record``::

    SIGNOFF PASS rpc_strip_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` against the strip revision's final database: 33 cells added, 0 removed, moved or resized, 197 nets rerouted. Setup +6.438 ps at SS, hold +3.334 ps at FF and +14.198 ps at SS, clock slew 34.1 ps, IR drop 1.63%, 635,726 um of wire, DRC passed on its 258 rules. The strip check, utilization and SLVT share, the four-state check of the patched RTL, clock skew, idle power 11.92% (3.222 of 27.035 mW) and scan shift (18 of 18 chains, 8,870 flops) passed.

Views and the base's folder
---------------------------

The script's view step for the strip revision, ``make strip-views``, asks make for the base's final database first. In R17s2's checkout that database's inputs differ from R16's (the global-route script and the buffer step), so make ran the base's global-route stage in R16's folder again and then its fill and buffer step, and the step was stopped there, after it had deleted R16's final database. The global route wrote a database with R16's content hash, so the detailed route and ECO did not run again, and the strip levels, which were already signed off, were not touched. The views of both strip levels were then written by their views target with make told not to remake their final databases (``make -o build/strip/final.odb -o build/strip/final.gds ... build/strip/views/rpc.lef``, and the same for ``build/strip_eco1``): GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes and the pin order, for each.

The base's fill and buffer step were then run again to the end in the same folder (``make build/flow/final.odb`` at commit 8f1b865, with the stream after it), and signed off as run R17b. Its data rounds equalled R16's, the same split of ``u_bank[6]/net14036`` and the same driver swap in bank 7. Its clock round moved the same 2 of 13 sinks to a buffer at the same centre, whose estimate read 51.4 ps at the far flop where R16's had read 52.3 ps, and routed 10 nets again where R16's had routed 16, so its buffer took another site. The sign-off, with ``--record`` in that checkout and the locked limits beside it::

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.566 ps at SS (on the lookup clock gate's enable from ``u_update/scan_read_grant[3]``, as in R16), hold +3.763 ps at FF and +10.26 ps at SS, clock slew 42.0 ps at TT (R16: 46.2 ps), port registers 43.8 ps inside the 53.3 ps window, IR drop 1.55%, 619,889 um of wire. Utilization 50.92% and SLVT 8.56%, as in R16, clock skew (figures only), idle power 12.02% (3.213 of 26.744 mW) and scan shift (18 of 18 chains, 8,866 flops) passed. Its views were not written. ``runs/signoff.csv`` keeps R16's figures for the base.

What this does not show
-----------------------

Both strip levels were built and signed off by hand in a checkout of their own, from R16's base database, and not by one ``make signoff`` of one commit, so ``release_1.1`` stays open. R17b shows the base's global route at this commit equal to R16's and the rest of its flow from the buffer step, but not a build from a clean checkout, and the strip levels' base database is R16's, whose clock-round buffer sits on another site than R17b's. The routed strip revision read -91.0 ps of setup where its global route had read -13.4 ps, so global route is still no safe estimate of the routed timing, and the ECO's swaps took up the difference. The buffer step's split of a net that drives a port has not run on any database.
