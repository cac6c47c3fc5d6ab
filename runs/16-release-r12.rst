Run R12: release 1.0, make signoff of both revisions
=====================================================

Run R12 is ``make signoff`` (``scripts/signoff.sh``) of commit cb8d1b0 in a clean checkout with an empty build folder, fourteen threads in every flow step but the strip revision's placement script and global route, which run on two (``STRIP_THREADS``), and eight jobs in ``signoff``. It built the base revision from synthesis, signed it off and ran its own checks and views, and beside them built the strip revision from the base's final database, its ECO included, signed that off and ran its checks and views. Both sign-off runs used ``--record``, so ``runs/signoff.csv`` holds R12's figures for ``rpc`` and ``rpc_strip``. Lines of the run are in ``r12_excerpts.txt``.

A first start of the same run at commit c45e019 was stopped during synthesis, after two minutes, to pin the strip revision's thread count first (commit cb8d1b0).

Times
-----

The run started at 06:41:51.

=============================== ========== ===================================================================
Step                            Ended      Time
=============================== ========== ===================================================================
base synthesis                  06:43:46   1 min 55 s
base floorplan and placement    06:50:01   6 min 15 s
base clock tree and repair      07:13:31   23 min 30 s
base global route               07:29:21   15 min 50 s
base detailed route             09:29:49   2 h 0 min
base ECO, fill and stream       09:42:07   12 min 18 s (``make gds``: 10,820 s)
base sign-off                   10:18:43   36 min 34 s (2,194 s), **SIGNOFF PASS rpc**
base checks and views           10:46:12   own checks 988 s, views 661 s
strip script                    09:47:37   5 min 30 s on two threads (from the base's stream at 09:42:07)
strip global route              10:03:44   16 min 7 s on two threads
strip detailed route            12:11:03   2 h 7 min (the router itself 2 h 5 min 27 s, 21.8 CPU hours, peak 28.0 GB)
strip ECO, fill and stream      12:20:25   9 min 22 s
strip sign-off                  12:57:00   36 min 32 s (2,192 s), **SIGNOFF PASS rpc_strip**
strip checks and views          13:27:04   own checks 1,092 s, views 712 s
=============================== ========== ===================================================================

The base's stages ran about 8% slower than in R11 (R11's stream came after 10,034 s), with the same results.

Base revision
-------------

Every database of the base is byte for byte the same as R11's, built on the same machine: the floorplan, placement, clock-tree, global-route, routed, ECO and final databases have the same checksums, and so do the netlist, abstract, pin order and timing models among the views. The router left the same counts after each pass (26,399, 4,739, 3,764, 115, 6, 2, 2 and none after pass 7), and sign-off read the same figures, so the ``rpc`` rows of ``runs/signoff.csv`` are unchanged::

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ===============================================================================================================
Check        R12, base
============ ===============================================================================================================
slack        setup +5.7 ps at SS, +148.9 ps at TT, +214.1 ps at FF; hold +2.0 ps at FF, +4.1 ps at SS, +5.3 ps at TT;
             shift met
drc          no marker beyond a stock block's classes (25,956 stock markers)
ir           1.29% on VSS (9.06 mV), 1.20% on VDD (8.43 mV)
power        83.39 mW at TT on the workload, 73.54 mW of it the macros' assumed figures
routing      0 router violations, 0 opens, 0 shorts; 621,001 um of wire
electrical   0 pins over slew or capacitance; clock slew 51.3 ps at TT, port skew 38.3 ps
own checks   utilization 51.05%, SLVT 8.52% (of 59,015 cells), idle power 12.03% (3.212 of 26.705 mW), scan shift
             18 of 18 chains (8,858 flops), four-state passed
views        clk_core insertion 546.2, 408.3 and 328.8 ps at SS, TT and FF
============ ===============================================================================================================

Strip revision
--------------

The strip revision's databases are byte for byte the same as run S15's, built on the same machine: the strip script's floorplan and placement databases, the global-route, routed, ECO and final databases have the same checksums. The strip script and global route ran on two threads, as in S15, and the router and ECO on fourteen, as in S15. The router left S15's counts after each pass (29,276, 5,704, 5,393, 537, 251, 133, 108, 34, 24, 24, 5, 2, 2 and none after pass 13), in 2 hours 7 minutes against S15's 2 hours 18 minutes, although the base's sign-off, checks and views shared the machine with its first 43 minutes. The ECO read -101.2 ps of setup and -4.4 ps of hold on sign-off's parasitics of the routed database and made S15's 139 swaps (one resized cell given its old drive in the new threshold voltage), to +6.8 and +2.2 ps::

    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============ ===============================================================================================================
Check        R12, strip revision
============ ===============================================================================================================
slack        setup +6.8 ps at SS, +144.7 ps at TT, +207.4 ps at FF; hold +2.2 ps at FF, +16.2 ps at SS, +14.2 ps at TT;
             shift met
frozen       ports, logic and pin order against the base's final database: 0 changes each
drc          no marker beyond a stock block's classes (26,265 stock markers)
ir           1.31% on VSS (9.19 mV), 1.20% on VDD
power        83.48 mW at TT on the workload
routing      0 router violations, 0 opens, 0 shorts; 647,614 um of wire
electrical   0 pins over slew or capacitance; clock slew 50.6 ps at TT, port skew 50.3 ps against 53.3 ps
own checks   strip check (outline, 18 of 18 macros, 548 pins kept and 623 moved, pin zone), utilization 55.17%,
             SLVT 8.83% (of 59,326 cells), idle power 11.90%, scan shift 18 of 18 chains
views        clk_core insertion 549.2, 410.4 and 330.3 ps at SS, TT and FF
============ ===============================================================================================================

Repeat on another machine
-------------------------

A clean build repeats exactly on one machine, as R10, R11 and R12 did, but not across machines. The same ``make signoff`` on a second machine of the same kind (run R12b, ``17-release-check.rst``) built other databases from the clock-tree repair stage on, whose mirroring of two clock delay buffers depends on how the stage's threads are scheduled, and it too gave SIGNOFF PASS for both revisions, with the base's setup at +3.8 ps and the strip revision's at +5.3 ps. Release 1.0's figures are R12's.

What was not run
----------------

Nothing of ``make signoff`` was left out. The strip script and global route were not run on fourteen threads, so whether that count would also give a database that signs off is not known. DRC ran on the windows that sign-off's deck samples (66 of 330 in the base, 62 of 308 in the strip revision). The run took longer than the about six hours asked for (below).
