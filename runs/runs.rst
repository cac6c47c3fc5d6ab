Runs
====

One row for each flow run that decided something. Slack is setup at the SS corner in mode ``func`` on wires estimated from placement, with ideal clocks up to P5 and propagated clocks from R1. Hold is at the FF corner. Figures that a run did not reach are marked "n/r". Area is standard-cell area without taps.

====== ==================================== ========= ========== ========== ====== ============ ====== ============ ======================================
Run    Input                                Stage     WNS (ps)   TNS (ps)   Hold   Overflow     DRC    Area (um2)   Record
====== ==================================== ========= ========== ========== ====== ============ ====== ============ ======================================
P1     RTL of the first full integration    placement -424       -45,481    n/r    n/r          n/r    7,091        ``01-first-placement.rst``
P2     RTL of commit c56c77a, region guide  placement -669 (1)   n/r        n/r    25% (2)      n/r    n/r          ``02-timing-repair.rst``
P3     RTL of commit c56c77a                placement +10.5      0          n/r    0 (3)        n/r    7,032        ``02-timing-repair.rst``
P4     RTL of commit c2b1b8d                placement +29        0          n/r    n/r          n/r    6,959        ``03-request-pins.rst``
P5     RTL of commit 608d8b1, N_MOVES 56    placement +13.4      0          n/r    n/r          n/r    7,284        ``03-request-pins.rst``
R1     P5, gates clustered at the root      CTS (4)   +15.0      0          +10    n/r          n/r    n/r          ``04-clock-tree.rst``
R2     R1, cloned gates, larger outline     CTS (4)   +15.3      0          +10    n/r          n/r    n/r          ``04-clock-tree.rst``
R3     commit d70a7fb                       GRT (5)   -71.0      -313       -70.8  0            n/r    n/r          ``05-first-route.rst``
R3p    R3, east and west pins redrawn       DRT (6)   n/r        n/r        n/r    0            23,827 n/r          ``05-first-route.rst``
R4     commit fff9e71                       GRT (7)   -74.6      -2,771     -67.1  0            26,450 9,090        ``05-first-route.rst``
R5     commit 520f6f5, from placement       GRT (8)   -53.4      -3,970     -15.1  0            n/r    8,718        ``06-subtree-balance.rst``
R5     R5, router cut to two passes         sign-off  -61.3 (9)  -2,932     -17.7  0            3,573  8,838        ``07-first-signoff.rst``
R6     commit c20e626, from placement       CTS       +12.9      0          +8.0   n/r          n/r    8,431        ``08-causes.rst``
R6     R6                                   GRT (10)  -71.6      -473       -14.3  0            n/r    n/r          ``08-causes.rst``
R6g    R6's tree, balanced again on GRT     GRT (11)  -197.1     -104,852   n/r    0            n/r    n/r          ``08-causes.rst``
R6     R6, router's full passes             DRT (12)  n/r        n/r        n/r    0            0      n/r          ``08-causes.rst``
S5     strip script on R5's final database  GRT (13)  n/r        n/r        n/r    0            n/r    8,888        ``08-causes.rst``
R6r    R6's router output, no ECO           sign-off  -79.8 (14) -2,974     -10.8  0            0 (15) 8,519        ``09-routed-signoff.rst``
R6e    R6r, ECO by threshold-voltage swaps  sign-off  +6.4 (18)  0          -10.8  0            0 (15) 8,519        ``09-routed-signoff.rst``
R7     commit 2412e0c, from placement       CTS       +3.3       0          +8.2   n/r          n/r    8,330        ``09-routed-signoff.rst``
R7     R7                                   GRT (16)  -20.9      -20.9      -11.0  0            n/r    n/r          ``09-routed-signoff.rst``
S6     strip script on R6's routed database GRT (17)  -208.7     -14,546    -22.3  0            n/r    8,584        ``09-routed-signoff.rst``
S7     strip script of 79e20ed on R6e       CTS (19)  -6.0       -6.0       -66.5  n/r          n/r    8,509        ``09-routed-signoff.rst``
R8     commit ff320a6, from placement       CTS       -0.7       -0.7       +8.5   n/r          n/r    n/r          ``10-full-run.rst``
R8     R8                                   GRT (20)  -99.9      -3,620     +5.0   0            n/r    n/r          ``10-full-run.rst``
R8     R8, router's full passes             DRT (21)  n/r        n/r        n/r    0            0      n/r          ``10-full-run.rst``
R8e    R8 after its ECO (137 swaps)         sign-off  +5.7 (24)  0          -5.5   0            0 (15) 8,458        ``10-full-run.rst``
S8     strip script of 2987595 on R6e       CTS (19)  -13.1      -15.6      +8.0   n/r          n/r    n/r          ``10-full-run.rst``
S8     S8                                   GRT (22)  -446.6     -43,972    +3.6   0            n/r    n/r          ``10-full-run.rst``
S9     S8's strip database, commit 67dbb1b  GRT (23)  -38.9      -38.9      +5.1   0            n/r    n/r          ``10-full-run.rst``
R9     commit 463fb11, R8's clock tree      GRT (25)  -73.1      -262       +12.0  0            n/r    n/r          ``11-run-r9.rst``
R9     R9, router's full passes             DRT (26)  n/r        n/r        n/r    0            0      n/r          ``11-run-r9.rst``
R9e    R9 after its ECO (96 swaps)          sign-off  +3.8 (27)  0          +2.0   0            0 (15) 8,414        ``11-run-r9.rst``
S10    strip script on R9's final database  GRT (28)  -13.1      -47.7      +10.5  0            n/r    n/r          ``11-run-r9.rst``
R10    make signoff of cf26576, clean       GRT (29)  -28.2      -75.4      +11.7  0            n/r    n/r          ``12-run-r10.rst``
R10e   R10 after its ECO (113 swaps)        sign-off  +5.7 (30)  0          +2.0   0            0 (15) 8,413        ``12-run-r10.rst``
S11    strip script on R10's final database GRT       -49.9      -78.1      -0.4   0            n/r    n/r          ``12-run-r10.rst``
R11    make signoff LEVELS=rpc, f8d5cdf     GRT (31)  -28.2      -75.4      +11.7  0            n/r    n/r          ``13-run-r11.rst``
R11e   R11 after its ECO (113 swaps)        sign-off  +5.7 (32)  0          +2.0   0            0 (15) 8,413        ``13-run-r11.rst``
S12    strip of 58687d0 on R11's final      GRT (33)  -6.3       -6.3       +7.8   0            n/r    n/r          ``14-strip-s12.rst``
S13    S12, global route among kept wires   DRT (34)  n/r        n/r        n/r    0            40,367 n/r          ``14-strip-s12.rst``
S14    strip of b6f91ca on R11's final      DRT (35)  n/r        n/r        n/r    0            1,657  n/r          ``15-strip-s14.rst``
S15    strip of 20ab60a on R11's final      CTS (19)  +16.4      0          +9.2   n/r          n/r    n/r          ``15-strip-s14.rst``
S15    S15                                  GRT (36)  +10.6      0          +10.6  0            n/r    n/r          ``15-strip-s14.rst``
S15    S15, router's full passes            DRT (37)  n/r        n/r        n/r    0            0      n/r          ``15-strip-s14.rst``
S15e   S15 after its ECO (139 swaps)        sign-off  +6.8 (38)  0          +2.2   0            0 (15) 8,445        ``15-strip-s14.rst``
R12    make signoff of cb8d1b0, base        sign-off  +5.7 (39)  0          +2.0   0            0 (15) 8,413        ``16-release-r12.rst``
R12s   R12, strip revision                  sign-off  +6.8 (40)  0          +2.2   0            0 (15) 8,445        ``16-release-r12.rst``
R12b   06fea8c on a second machine, base    sign-off  +3.8 (41)  0          +2.0   0            0 (15) 8,414        ``17-release-check.rst``
R12bs  R12b, strip revision                 sign-off  +5.3 (41)  0          +2.1   0            0 (15) 8,430        ``17-release-check.rst``
C1-C4  clock-tree repair on R12's tree      CTS (42)  -0.7       -0.7       +8.5   n/r          n/r    n/r          ``17-release-check.rst``
E1     eco1.tcl on R12 base, rpc_eco1       ECO (43)  n/r        n/r        n/r    0            23     n/r          ``18-eco1.rst``
E1s    eco1.tcl on R12 strip                sign-off  +6.8 (44)  0          +2.1   0            0 (15) 8,449        ``18-eco1.rst``
R13    make signoff of fe5104a, base        sign-off  +5.7 (45)  0          +2.0   0            0 (15) 8,413        ``19-release-r13.rst``
R13e1  R13, rpc_eco1                        sign-off  +5.7 (46)  0          +2.0   0            0 (15) 8,417        ``19-release-r13.rst``
R13s   R13, strip revision (47)             sign-off  +6.8       0          +2.2   0            0 (15) 8,445        ``19-release-r13.rst``
R13se1 R13, rpc_strip_eco1 (47)             sign-off  +6.8       0          +2.1   0            0 (15) 8,449        ``19-release-r13.rst``
R14    make signoff of 5f913ff, base        sign-off  +3.8 (49)  0          +2.0   0            0 (15) 8,414        ``20-release-r14.rst``
F1     FLUSH rule of 6c6023d, frozen core   GRT (48)  -31.2      -236.8     +12.0  0            n/r    n/r          ``21-flush-rule.rst``
R15a   make signoff of df6aec1, base        GRT       -31.2      -236.8     +12.0  0            n/r    n/r          ``22-release-r15.rst``
R15a   R15a after its ECO (64 swaps)        sign-off  -28.5 (50) -75.0      n/r    0            0 (15) n/r          ``22-release-r15.rst``
R15c   R15a, ECO of 05e512e, buffer step    sign-off  met (51)   0          met    0            0 (15) n/r          ``22-release-r15.rst``
R16    make signoff LEVELS=rpc of 2a5ff9e   sign-off  +1.4 (52)  0          +4.0   0            0 (15) 8,392        ``23-release-r16.rst``
R16e1  R16, rpc_eco1 (53)                   sign-off  +1.4       0          +2.6   0            0 (15) 8,395        ``23-release-r16.rst``
R16s   R16, strip revision (53)             GRT       -121.2     -1,210.1   +4.6   0            n/r    n/r          ``23-release-r16.rst``
R16s   R16s after its ECO (113 swaps)       ECO (54)  -113.3     n/r        -6.9   0            0      n/r          ``23-release-r16.rst``
R17s   R16s's strip script, 29845c2 (55)    GRT       +4.3       0          +12.0  0            n/r    n/r          ``24-strip-r17s.rst``
R17s   R17s after its ECO (34 swaps)        sign-off  met        0          met    0            0 (15) n/r          ``24-strip-r17s.rst``
R17s2  8f1b865, strip revision (56)         GRT       -13.4      -13.4      +12.0  0            n/r    n/r          ``24-strip-r17s.rst``
R17s2  R17s2 after its ECO (35 swaps)       sign-off  +6.5       0          +3.3   0            0 (15) 8,402        ``24-strip-r17s.rst``
R17se1 R17s2, rpc_strip_eco1 (56)           sign-off  +6.4       0          +3.3   0            0 (15) 8,406        ``24-strip-r17s.rst``
R17b   R16's base, buffer step at 8f1b865   sign-off  +1.6 (57)  0          +3.8   0            0 (15) 8,392        ``24-strip-r17s.rst``
R18    make signoff of 6b57675 (58)         final     +1.6       0          +3.8   0            0 (15) 8,392        ``25-release-r18.rst``
R18t   R18's final, round at 5 ps (59)      final     +5.2       0          +3.8   0            0 (15) 8,392        ``25-release-r18.rst``
R18s   R18, strip revision (60)             GRT       +2.3       0          +10.8  0            n/r    n/r          ``25-release-r18.rst``
R18s   R18s after its ECO (76 swaps)        ECO       -1.0       -1.0       +4.0   0            0      n/r          ``25-release-r18.rst``
R18st  R18s's ECO database, round (61)      ECO       +7.1       0          +4.0   0            0      n/r          ``25-release-r18.rst``
R18sf  R18s's final database, round (62)    final     +7.1       0          +4.0   0            0      n/r          ``25-release-r18.rst``
====== ==================================== ========= ========== ========== ====== ============ ====== ============ ======================================

(1) at the start of timing repair, which was stopped. (2) global placement overflow at the fallback snapshot. (3) global route estimate in a scratch session, without layer adjustments. (4) hold repair met hold with 16,536 (R1) and 14,003 (R2) buffers, which detailed placement could not legalize, so no database was written. (5) after hold repair on global-route parasitics; detailed routing found no access point on 388 pins. (6) violations after the first of the router's passes, with the run still going. (7) after hold repair on global-route parasitics (685 buffers); the area is at the clock tree and includes 14,184 hold buffers. Its detailed routing was started again from the global-route database on eight threads, left 26,450 violations after its first pass (55 minutes), and was stopped in the second pass, which would have taken about 90 minutes. (8) after hold repair on global-route parasitics (1% cap); the area is at the clock tree and includes 5,170 hold buffers. (9) from ``signoff`` on parasitics extracted from the routed database, mode func; hold in shift was -124.6 ps at SS. The DRC column is the router's count after its second pass, and the area is the routed standard-cell area. (10) after hold repair on global-route parasitics (615 buffers, 1% cap); setup had met at +10.1 ps before it. (11) at the start of the global-route repair, not adopted. (12) the router's full run: 23,120 violations after pass 0, 3,384 after pass 1, 2,549 after pass 2, 70 after pass 3, 6 after passes 5 and 6, none after pass 7, in 2 hours 59 minutes on fourteen threads; no ECO, fill or sign-off yet. (13) strip revision's global route on R5's cells; the area is the standard-cell area of the check, at 58.06% of the reduced free area. (14) from ``signoff`` on parasitics extracted from the routed database, mode func; shift hold was -84.1 ps at SS on scan-input paths. (15) the router's count; sign-off's drc found no marker beyond a stock block's on the 66 of 330 windows that its deck ran on, and its LVS traced every net (R6r, R6e and R8e). (16) after hold repair on global-route parasitics (225 buffers, 1% cap). (17) after the repair on global-route parasitics; the worst path runs through hold buffers that legalization scattered above the strip. (18) from ``signoff`` after the ECO's 79 threshold-voltage swaps, mode func; shift hold was -84.1 ps at SS, as in R6r. (19) the strip script, which stands for the clock-tree stage in the strip revision's build, after its repair on the placement estimate; S7's global route had not ended. (20) after two hold rounds on global-route parasitics (39 and 5 buffers, 3% cap); the setup repair had ended at +4.0 ps, and the rerouted nets after the hold rounds cost the rest. (21) the router's full run: 23,344 violations after pass 0, then 3,313, 2,488, 63, 10, 7, 6, 6 and none after pass 8, in 3 hours 15 minutes on fourteen threads; wire length 660,134 um. (22) with the legalization reach of commit 1fd349d; the worst path runs through a net that global route detoured to about 508 um for a span of 26.8 um. (23) the layer reductions of commit 67dbb1b; one endpoint misses setup. (24) from ``signoff`` on R8's final database, mode func; hold misses on 6 endpoints at FF, and setup and hold in shift are met except that same path. (25) after two hold rounds with a 12 ps margin (344 and 8 buffers) and a last design repair (6 buffers); the setup repair had ended at +10.5 ps. (26) the router's full run: 26,604 violations after pass 0, then 4,655, 4,067, 124, 7 and none after pass 5, in 2 hours 39 minutes on fourteen threads; wire length 620,893 um. (27) from ``signoff`` on R9's final database, func and shift; every check passes, and the sign-off verdict is in the run record. (28) the strip script, then the global-route stage, on four threads; not routed. (29) every stage from synthesis in one clean folder; the router converged after pass 7 (26,399 violations after pass 0, 4,739 after pass 1) in 3 hours 0 minutes on fourteen threads, wire length 621,000 um. (30) from ``signoff`` on R10's final database, func and shift: SIGNOFF PASS. (31) every stage from synthesis in one clean folder with nothing else on the machine; the same databases as R10, and the router converged after pass 7 in 1 hour 57 minutes on fourteen threads. (32) from ``signoff --record`` on R11's final database, func and shift: SIGNOFF PASS, 3 hours 23 minutes after the run started. (33) the strip script and the global-route stage on fourteen threads beside R11's sign-off; the base's wires were then copied onto the 47,503 unchanged nets, and the detailed route of the other 12,962 is in the run record. (34) S12's database after the copy, routed globally again among the copied wires (12,954 nets, no overflow, 19 minutes); the DRC column is the router's count after its first pass (6,207 after its second, in 36 minutes), and the route was stopped unfinished. (35) S12's strip database, whose script lifts the strip's cells onto the new lowest row, global route again without the copy of the base's wires (-6.3 ps, +7.8 ps), routed in full on fourteen threads: 37,374 violations after pass 0, 11,890 after pass 1, 11,631, 3,484, 2,407 and 1,657 after pass 5, most of them within 12 um of the new edge; stopped in pass 6 after 2 hours 23 minutes. (36) the strip script with the band spread and the global-route stage, on two threads beside S14's router; no overflow, 763,840 um of global-route wire. (37) the router's full run: 29,276 violations after pass 0, 5,704 after pass 1, 5,393, 537, 251 and none after pass 13, in 2 hours 18 minutes on fourteen threads; wire length 647,614 um. (38) from ``signoff`` on S15's final database, func and shift, after the ECO (-101.2 ps before it): SIGNOFF PASS with ``--record``; the run without ``--record`` before it failed only its record check, since ``runs/signoff.csv`` had no row for ``rpc_strip``. (39) release 1.0: every stage from synthesis in one clean folder, with the strip revision built beside the base's sign-off; every base database equals R11's, and sign-off ``--record`` gave SIGNOFF PASS. (40) the strip revision of the same run, from the base's final database; every strip database equals S15's, and sign-off ``--record`` gave SIGNOFF PASS. (41) release 1.0's commit built again from synthesis on a second machine of the same kind; its databases differ from R12's from the clock-tree repair stage on, and both revisions gave SIGNOFF PASS; only the lines in ``r12b_excerpts.txt`` were kept. (42) the clock-tree repair stage alone, four times on R12's clock-tree database on the usual machine; three wrote R12's database and the run on fourteen threads confined to four cores wrote R12b's (``cts_repeat_excerpts.txt``). (43) late change 1's layout change on a copy of R12's base database; its scratch route ended with no violation, and its own rule check around the change then found 23 markers, 5 of them on a rerouted net, and stopped the stage. (44) late change 1 on a copy of R12's strip database, 33 cells added and 176 nets rerouted: SIGNOFF PASS for ``rpc_strip_eco1`` with ``--record``. (45) release 1.1's run from synthesis in one clean folder; its clock-tree repair database has R12's checksum, and every later base figure and router count equals R12's, and sign-off ``--record`` gave SIGNOFF PASS 1 hour 52 minutes after the start. (46) late change 1 on R13's base database, 33 cells added and 183 nets rerouted (rule check: 5 markers on one rerouted net alone, none between the change and other metal): SIGNOFF PASS for ``rpc_eco1`` with ``--record``. (47) the strip revision's route in R13 was the run's own, begun again after the kernel killed the first; its sign-off, checks and ECO level were run outside the run's script in the same folder, with its targets and arguments. The strip revision's router counts, ECO figures and sign-off figures equal R12's; ``rpc_strip_eco1`` added 33 cells and rerouted 176 nets as in E1s. Both gave SIGNOFF PASS with ``--record``. (48) the RTL of commit 6c6023d in the frozen outline, built through global route beside run R14's clock-tree and routing stages; not routed. (49) release 1.1's run from synthesis in one clean folder beside other work; its clock-tree repair wrote R12b's variant, and every later base figure equals R12b's; sign-off ``--record`` gave SIGNOFF PASS for ``rpc``. The run was stopped with the strip router in its third pass, before ``rpc_eco1``'s sign-off.
(50) the FLUSH rule's RTL from synthesis in one clean folder with nothing beside it; every figure through global route equals F1's. The ECO's list missed three pin swaps that its own report had counted (-3.04 ps), and sign-off found -28.458 ps on five clock-gate enables of ``u_lookup`` and 17 to 24 pins over the slew limit on one net of 60 loads; its other checks passed, and the strip chain was stopped. (51) R15a's routed database with the ECO of commit 05e512e (92 swaps, setup +1.30 ps and hold +2.80 ps in its report) and the buffer step's first round, run by hand: sign-off passed setup and hold and failed slew (323.3 ps on a net rerouted by the buffer step) and clock slew (83.6 ps at TT on the always-on leaf net). Its sign-off figures were lost with the machine. (52) the base alone from synthesis in one clean folder on a new machine; every figure and router count through the ECO equals R15a's and R15c's, and sign-off ``--record`` gave SIGNOFF PASS, with the lock check not applicable since no locked limits stood beside the checkout. (53) built by hand in R16's checkout after its base, with the steps of ``scripts/signoff.sh``; ``rpc_eco1`` with the ``flow/eco1.tcl`` of commit 5a0e2fc (32 cells added, 182 nets rerouted) gave SIGNOFF PASS with ``--record``, and the strip revision's router converged after pass 15 (29,959 violations after pass 0) in 1 hour 26 minutes. (54) a fresh timing of the ECO's database after its swaps (-113.27 ps and TNS -1,806.9 ps before them); the buffer step then stopped on an output port in the slew report, so no final database, stream or sign-off followed. (55) R16s's strip-script database in R16's checkout at commits 29845c2 and 63d29ae, built on by make; its global-route report equals the trial's byte for byte, the router converged after pass 12, and the ECO took setup from -42.65 to +5.16 ps; its sign-off, without ``--record``, was stopped once the clock check had failed on two clock pins of the always-on domain (85.0 ps at TT), every check that had ended before it having passed. (56) the strip revision at commit 8f1b865 in a second checkout on R16's base database, built by make and signed off by the steps of ``scripts/signoff.sh`` run by hand; the router converged after pass 14 (28,677 violations after pass 0) in 1 hour 33 minutes, the ECO took setup from -91.0 to +6.5 ps with 35 swaps, and sign-off ``--record`` gave SIGNOFF PASS for ``rpc_strip`` and, after late change 1 (33 cells added, 197 nets rerouted), for ``rpc_strip_eco1``. (57) R16's base folder at commit 8f1b865: the global route was rebuilt to R16's content hash, so the detailed route and ECO did not run again, and the fill and buffer step ran again (the clock round's buffer on another site than R16's); sign-off ``--record`` in that checkout gave SIGNOFF PASS with the lock check passed, and ``signoff.csv`` keeps R16's figures. (58) a clean checkout of commit 6b57675 from synthesis; every base figure and router count equals R16's, and the buffer step's changes equal R17b's; the figures are from a timing session on the final database extracted by sign-off, whose sign-off was not run, and the run was stopped after the base's stream so that the strip revision could be built alone. (59) the final timing round of commit 772f6cd on a copy of R18's final database, with its trigger raised from 0 to 5 ps in that copy alone: one clock buffer of the update unit in SLVT, from the round's own report. (60) the strip revision at 6b57675 built alone in R18's folder after the base; the router converged after pass 12 (28,788 violations after pass 0) in 1 hour 54 minutes, and the ECO's report gives the clean build's miss. (61) the final timing round of commit b885ff0 on a copy of R18s's ECO database: two clock buffers above ``u_update/init_active``'s register in SLVT, from the round's own report; not signed off. (62) R18s's final database after the buffer step of commit 6b57675, extracted by sign-off and repaired by the final timing round of commit b885ff0 in a scratch folder, with the same two swaps; from the round's own report.

``signoff.csv`` holds the main figures of run R16's sign-offs for ``rpc`` and ``rpc_eco1`` and R17s2's for ``rpc_strip`` and ``rpc_strip_eco1`` (the FLUSH rule), written by ``signoff run --record``, and later runs are compared with it. Earlier rows of each level (R13's for release 1.1, R12's, R11's, R9's and R5's for ``rpc``, R12's and S15's for ``rpc_strip``) are in the file's history. ``route_r5.png`` is R5's routed layout, written by ``make picture``, ``route_r6.png`` R6's, drawn from its routed database, ``route_r8.png`` R8's final layout after its ECO, ``route_r9.png`` R9's, ``route_r10.png`` R10's, ``route_r11.png`` R11's, all written by ``make picture``, ``route_s15.png`` the strip revision's S15 layout, drawn by the finish stage and reduced to 64 colours as ``make picture`` does, ``route_r12.png`` the base's layout in release 1.0 (R12), written the same way, and ``route_r13_eco1.png`` ``rpc_eco1``'s layout in R13, drawn by the layout change and reduced to 64 colours as ``make picture`` does. ``route_r16.png`` is the base's layout with the FLUSH rule (R16), written the same way. ``route_r17s2.png`` is the strip revision's layout with the FLUSH rule (R17s2), drawn by the finish stage and reduced to 64 colours as ``make picture`` does.
