Run R11: make signoff LEVELS=rpc of a clean checkout, from synthesis
====================================================================

Run R11 is ``make signoff LEVELS=rpc`` (``scripts/signoff.sh``) of commit f8d5cdf in a clean checkout with an empty build folder, fourteen threads in every flow step and eight in ``signoff``. ``LEVELS=rpc`` builds and signs off the base alone, so nothing else ran on the machine until the base's verdict, except short single-threaded scratch runs on the platform's example design. Every stage was built from synthesis in that folder, and ``signoff`` ran with ``--record``, so ``runs/signoff.csv`` now holds R11's figures. Lines of the run are in ``r11_excerpts.txt``.

Times
-----

The run started at 17:42:32 and the flow reached its stream at 20:29:44 (``make gds``: 10,034 s, 2 hours 47 minutes). The sign-off took 2,146 s and gave its verdict at 21:05:30, so the base took **3 hours 23 minutes from synthesis to its verdict**, against about 4.5 hours asked. The own checks followed (check-targets 7 s, clock-skew 127 s, idle power 599 s, scan shift 205 s, four-state 12 s) and the views last; the strip revision's stages ran beside them (``14-strip-s12.rst``).

=================== ========== ===================================================================================
Stage               Ended      Time
=================== ========== ===================================================================================
synthesis           17:44:00   1 min 28 s
floorplan           17:44:37   37 s
placement           17:48:26   3 min 49 s
clock tree          17:55:52   7 min 26 s
clock-tree repair   18:07:09   11 min 17 s
global route        18:19:34   12 min 25 s
detailed route      20:17:44   1 h 58 min (the router itself 1 h 56 min 42 s, 22.9 CPU hours, peak 28.1 GB)
ECO                 20:27:44   10 min (sign-off's extraction of the routed database, 113 swaps)
fill and stream     20:29:44   2 min
sign-off            21:05:30   35 min 46 s (2,146 s, eight jobs)
=================== ========== ===================================================================================

The databases are the same as R10's: global route ended at -28.2 ps of setup (TNS -75.4 ps) and +11.7 ps of hold, the router left the same counts after each pass (26,399 after pass 0, 4,739, 3,764, 115, 6, 2, 2 and none after pass 7), the ECO found the same -40.8 ps and -5.4 ps and made the same 113 swaps, and sign-off read the same slacks. Only the times differ: the router's passes took 24.1, 39.1, 31.0, 15.5, 3.6, 0.2, 0.3 and 2.8 minutes, against 41, 61, 44, 24, 6, 0.3, 0.3 and 3.5 minutes in R10, where a CI run of the project and the strip revision's stages shared the machine. The router's run time is therefore a measure of the machine's load as much as of the layout; R11 is the first measure with the machine to itself.

Sign-off
--------

``signoff run signoff/rpc.toml -j 8 --record`` on the final database::

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. Against R9's figures, which the file held before, cell area moved from 8,413.53 to 8,412.81 um2, setup slack from +3.8 to +5.7 ps, hold slack from +2.04 to +2.04 ps (2.036 ps), power from 83.39 to 83.39 mW and wire from 620,893 to 621,001 um.

============ ===============================================================================================================
Check        R11
============ ===============================================================================================================
slack        setup +5.7 ps at SS, +148.9 ps at TT, +214.1 ps at FF; hold +2.0 ps at FF, +4.1 ps at SS, +5.3 ps at TT;
             shift met
drc          no marker beyond a stock block's classes on the 66 of 330 windows that the deck ran on (25,956 stock markers)
ir           1.29% (9.06 mV)
power        83.39 mW at TT on the workload, 73.54 mW of it the macros' assumed figures
routing      0 router violations; 621,001 um of wire and 720,501 vias
own checks   utilization 51.05% (8,413 um2 of 16,480 um2), SLVT 8.52% (5,031 of 59,015 cells), idle power 12.03%
             (3.212 of 26.705 mW), scan shift 18 of 18 chains (8,858 flops), four-state passed; all ran after the verdict,
             beside the strip revision's detailed route
============ ===============================================================================================================

What was not run
----------------

The strip revision was not part of this run (``LEVELS=rpc``); its runs on R11's final database are recorded in ``14-strip-s12.rst``.
