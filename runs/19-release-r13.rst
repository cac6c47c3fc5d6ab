Run R13: release 1.1, make signoff of the four levels
=====================================================

Run R13 is ``make signoff`` (``scripts/signoff.sh``) of commit fe5104a in a clean checkout with an empty build folder, started at 01:13 on this project's machine (15 cores, 47 GB), with the project's own thread counts (``THREADS=14``, ``SIGNOFF_JOBS=8``, ``STRIP_THREADS=2``) and ``--record`` on every sign-off. It was meant to build and sign off ``rpc``, ``rpc_strip``, ``rpc_eco1`` and ``rpc_strip_eco1`` in one run. It did not: the strip revision's detailed router was killed by the kernel for want of memory, and the strip levels were finished outside the run's script in the same build folder (below), so release 1.1 has no single run of one commit yet. Lines of the run are in ``r13_excerpts.txt``.

Base revision ``rpc``
---------------------

================================ ========== ========================================================================
Stage                            Ended      Figures
================================ ========== ========================================================================
synthesis                        01:13:57   52,356 cells, 50 s
floorplan and placement          01:16:40
clock tree and repair            01:26:25   ``cts.odb`` R12's byte for byte (checksum 27545a14...)
global route                     01:33:05   setup -28.23 ps, TNS -75.35 ps, hold +11.67 ps, as R12
detailed route                   02:37:03   26,399, 4,739, 3,764, ..., 2, 2 and none after pass 7, as R12 (1 h 4 min)
ECO, fill and stream             02:42:37   ``make gds``: 5,370 s (R12: 10,820 s)
sign-off                         03:05      **SIGNOFF PASS rpc**, 28 checks, 1,366 s; setup +5.657 ps, hold +2.036 ps
================================ ========== ========================================================================

The clock-tree repair database has R12's checksum, and every later figure of the base equals R12's, as do the router's counts after each pass, so this machine rebuilt release 1.0's base (the checksums of R12's later databases were not kept, so they were not compared), in about half R12's time. The own checks (targets, four-state, clock skew, idle power, scan shift) and the views passed.

ECO level ``rpc_eco1``
----------------------

``make eco1`` ran on the base's final database in 928 s: 33 cells and 33 nets added, 37 nets changed, 105 nets crossing the new cells, 175 nets routed with 9 violations left in round 1 and 183 with none in round 2 (723 s of scratch route). The rule check around the change (``drt::check_drc`` on the box of the new cells widened by 2 um, 112.0 to 148.0 um by 124.4 to 142.7 um) found 23 markers: none between the change and other metal, 18 that name untouched nets alone, and 5 that name the rerouted net ``u_regs/_108_`` alone. With commit fe5104a the step goes on past the last kind (``eco1_single_net.rpt``), where run E1's script stopped.

Those five markers are one spot: metal spacing, end-of-line spacing and three end-of-line keep-outs in an 8 by 18 nm gap on M2 at x 116.951 to 116.959 um, y 139.662 um, between the M2 enclosures of two vias of the same net. The same check on the signed-off base database (R12's, rebuilt by this run) in the same box found 28 markers. 27 of them name one net alone and form the same kind of group at seven spots, gaps of 8 to 26 nm between shapes of one net, six of them on M2 at y 139.662 um like the new one (``u_regs/_453_``, ``u_seq/_0161_``, ``_0163_``, ``_0399_``, ``_0447_``, ``_0449_``) and one on M3 (``u_regs/_301_``); the last is a corner-spacing marker between two nets (``u_seq/_0093_`` and ``u_seq/_0457_``). The signed-off base thus carries router-check markers on one net alone, and one between two nets, and the base signed off with them; sign-off's rule deck runs on sampled windows, and whether one of them holds these spots was not read. ``u_seq/_0457_``, ``u_regs/_453_`` and ``u_regs/_301_`` are among the 183 rerouted nets, and those ten markers are gone from the ECO database, while its other 18 are the base's 18 others, marker for marker. So the ECO removed two such groups and the two-net marker and added one group. The check on a smaller box (115 to 119 um by 138 to 141.5 um, which holds the spot) found no marker in either database, so what ``drt::check_drc`` reports there depends on the box it is given. The wire of ``u_regs/_108_`` in the final database is the scratch route's shape for shape (every shape and every raw wire entry compared). These probes' scripts and sorted marker lists are in ``r13_excerpts.txt``.

Sign-off's rule deck did run on the spot: of the 66 windows that ``rpc_eco1``'s drc drew, window 39 holds it (its V1 shapes span x 114.97 to 125.80 um and y 132.71 to 140.68 um, read from ``window39.gds``), and its markers near the spot are of stock classes only (LIG.S.4-5, M1.S.2 and V5.M6.AUX.2 within 0.5 um), with no M2 marker. So the kit's deck as sign-off runs it finds nothing at the five router-check markers.

``signoff run signoff/rpc_eco1.toml -j 8 --record`` (2,335 s)::

    SIGNOFF PASS rpc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============ ===============================================================================================================
Check        R13, ``rpc_eco1``
============ ===============================================================================================================
slack        setup +5.657 ps at SS, hold +2.033 ps, both modes (``rpc``: +5.657 and +2.036 ps)
frozen       ports, pins, pin order, outline and placement against the base's final database: 33 cells added, 0 removed,
             0 moved, 0 resized, 183 nets rerouted
equiv, rtl   the final netlist against the patched synthesis (52,233 cells) and the patched RTL: passed
bench        the patched bench on the RTL and gate-level, coverage; mutants 29 of 30 (96.7%) and 18 of 20 in control (90%)
routing      621,323 um of wire (``rpc``: 621,001 um), no router violation, LVS and drc passed (66 of 330 windows)
============ ===============================================================================================================

The mutants' survivors are release 1.0's: the sequencer's ENTER edge detect (review row T1) in the main draw, and two clock-gate enables stuck at 1 in the control draw.

The strip levels
----------------

At 03:43 the kernel killed the strip revision's detailed router (26.7 GB resident) in its second pass, while four short probe sessions of OpenROAD, each with a whole database loaded, ran beside it and ``rpc_eco1``'s sign-off: the probes above, run outside the run's script. The run's strip chain then marked the strip, its checks and its ECO level failed and went on to the strip revision's views, whose make target built the strip revision again from its global-route database (03:49). A script started at 03:46, outside the run, to finish the strip chain had started the same route a few minutes earlier, so two routers ran at once until the kernel killed that one too (04:02), and the script's own views step started a third, which was stopped at 04:14. The run's router log was written by all three and is broken up to 04:14. ``scripts/signoff.sh`` now marks a level's sign-off, checks and views failed without running them when its build failed. The run itself ended after 4 hours 20 minutes with ``20 passed, 8 failed`` and exit 1: the strip build, its checks, its sign-off step and ``strip-eco1`` failed in it, and its step ``views-rpc_strip`` passed, having built the strip revision.

The second start of the strip revision's route (03:49, on fourteen threads beside ``rpc_eco1``'s sign-off and checks) converged after pass 13 with R12's counts after each pass (29,276, 5,704, 5,393, 537, 251, 133, 108, 34, 24, 24, 5, 2, 2, none) at about 05:22, in about 1 hour 33 minutes. From there the strip levels were finished by a script outside the run (``finish_strip.sh``, kept outside the repository), which waited for the run's own stream of the strip revision and then ran the steps of ``scripts/signoff.sh`` with its targets and arguments, ``rpc_strip``'s sign-off and checks beside ``rpc_strip_eco1``'s layout change:

================================ ========== ========================================================================
Step                             Ended      Figures
================================ ========== ========================================================================
strip global route               02:54      setup +10.63 ps, hold +10.60 ps (on two threads), as R12
strip ECO, fill and stream       05:26:02   setup -101.22 to +6.84 ps, hold +2.15 ps, 139 swaps, as R12; 4 h 13 min after the start
strip checks                     05:26:37   strip check (outline, 18 of 18 macros, 548 pins kept and 623 moved), utilization 55.17%, SLVT 8.83%
``rpc_strip`` sign-off           05:49:48   **SIGNOFF PASS rpc_strip**, 29 checks, 1,391 s; setup +6.841 ps, hold +2.153 ps, 647,614 um
``make strip-eco1``              05:35:16   535 s: 33 cells added, 110 crossing nets, 180 nets routed in one round with no violation (302 s), rule check 0 markers
``rpc_strip_eco1`` checks        05:35:24   strip check as above, utilization 55.20%, SLVT 8.83% (59,359 cells)
``rpc_strip_eco1`` sign-off      05:57:27     **SIGNOFF PASS rpc_strip_eco1**, 29 checks, 1,323 s; setup +6.810 ps, hold +2.149 ps, 647,991 um
================================ ========== ========================================================================

``rpc_strip_eco1``'s ``[frozen]`` figures against the strip revision's final database: 33 cells added, 0 removed, 0 moved, 0 resized, 176 nets rerouted (run E1 on R12's strip database: the same). Its mutants were 29 of 30 and 18 of 20 in control, with release 1.0's survivors. The own checks on both strip levels passed: clock skew (figures only), idle power (``rpc_strip`` 11.90%, ``rpc_strip_eco1`` 11.92%) and scan shift (18 of 18 chains; 8,858 flops in ``rpc_strip``, 8,862 in ``rpc_strip_eco1``). The views of all four levels were written (``make views``, ``make eco1-views``, ``make strip-views`` and ``make strip-eco1-views``), ``rpc_strip``'s by the run itself, each corner in a session of its own. The script outside the run ended with ``15 passed, 0 failed``.

Times
-----

``rpc``'s verdict came 1 hour 52 minutes after the start, ``rpc_eco1``'s after 3 hours 4 minutes, ``rpc_strip``'s after 4 hours 37 minutes and ``rpc_strip_eco1``'s after 4 hours 44 minutes. The first strip route ran from about 02:54 to 03:43 before it was killed, so about 50 minutes were lost; without that the strip revision's final database would have come after about 3 hours 25 minutes, and the four levels' verdicts, checks and views after about 4 hours 30 minutes, an estimate from this run's stage times and not a run.

What was not run
----------------

No single ``make signoff`` of one commit has built and signed off the four levels: the strip revision's route in this run was the run's own, but its sign-off, its checks and ``rpc_strip_eco1`` were run by a script outside the run, in the order and with the arguments of ``scripts/signoff.sh``.
