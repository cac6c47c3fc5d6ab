Run R10: make signoff of a clean checkout, from synthesis
=========================================================

Run R10 is ``make signoff`` (``scripts/signoff.sh``) of commit cf26576 in a clean checkout with an empty build folder, fourteen threads in every flow step and eight in ``signoff``. Every stage was built from synthesis in that folder. The base reached its stream in 3 hours 56 minutes (14,147 s) and its sign-off verdict about 54 minutes later, since the views (11.5 minutes) ran before the sign-off (42.6 minutes) and the strip revision's flow ran beside both. The base from synthesis to its verdict therefore took about 4 hours 50 minutes; with the views moved after the checks (``scripts/signoff.sh`` of the commit that records this run, not yet run end to end) it would be about 4 hours 39 minutes. Lines of the run are in ``r10_excerpts.txt``.

Base
----

The stages gave figures close to R9's but not equal to them, since R9 took its first stages from R8's folder. Global route ended at -28.2 ps of setup (TNS -75.4 ps) and +11.7 ps of hold (R9: -73.1 ps and +12.0 ps), after a setup repair that had ended at +10.5 ps and two hold rounds (338 and 10 buffers). The router converged after pass 7: 26,399 violations after pass 0 (41 minutes), 4,739 after pass 1 (61 minutes), then 3,764 (44 minutes), 115 (24 minutes), 6, 2, 2 and none, in 3 hours 0 minutes with a peak of 28.6 GB (R9: 2 hours 39 minutes). Part of the difference is a CI run of the project that shared the machine during passes 2 and 3. The routed wire is 621,000 um. On sign-off's parasitics of the routed database the ECO found -40.8 ps of setup (TNS -0.44 ns) and -5.4 ps of hold, and its 113 threshold-voltage swaps took them to +5.7 ps and +2.0 ps.

``signoff run signoff/rpc.toml -j 8`` on the final database::

    SIGNOFF PASS rpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with R9's in ``runs/signoff.csv`` and found all 25 within 2%. The run did not rewrite that file, since ``scripts/signoff.sh`` passed no ``--record`` then; it does now.

============ ===============================================================================================================
Check        R10
============ ===============================================================================================================
slack        setup +5.7 ps at SS (``u_request/lock_fill_way[4]`` to ``u_request/fl_pending``), +148.9 ps at TT, +214.1 ps at FF;
             hold +2.0 ps at FF (``u_bank[1]/buffer_code[40]`` to a record macro's ``wd_in[40]``), +4.1 ps at SS; shift met
clocks       clock-pin slew 51.3 ps at worst at TT (limit 60 ps); port skew 38.3 ps (limit 53.3 ps)
drc          no marker beyond a stock block's classes on the 66 of 330 windows that the deck ran on (25,956 stock markers)
ir           1.29% on VSS (9.06 mV), 1.20% on VDD (8.43 mV)
power        83.39 mW at TT on the workload, 73.54 mW of it the macros' assumed figures
own checks   utilization 51.05% (8,413 um2 of 16,480 um2), SLVT 8.52% (5,031 of 59,015 cells), idle power 12.03%
             (3.212 of 26.705 mW), scan shift 18 of 18 chains (8,858 flops), four-state 0 unknown outputs over four resets
============ ===============================================================================================================

Strip revision (S11)
--------------------

The strip script ran on R10's final database in the same ``make signoff``: 21 rows (5.670 um) removed, 623 south pins moved, 1,112 hold buffers in the strip removed, 3,053 cells lifted. After its repair on the placement estimate it read -7.0 ps of setup and +8.8 ps of hold, and its global route ended at -49.9 ps of setup (TNS -78.1 ps) and -0.4 ps of hold, on 796,481 um of global-route wire. Its detailed route started at 15:46 and was ended by the end of the session before its first pass finished, so the strip revision has no routed database, no sign-off and no views from R10.

What was not run
----------------

The strip revision's route, ECO, sign-off, own checks and views. The base's views were written (``make views`` passed) but not read.
