R5: first routed database and sign-off
======================================

R5's global-route database (see the record of R5's clock tree) was routed with the router cut to two passes (``ROUTE_PASSES=1``, which ends after pass 1), then filled, streamed, and signed off by ``make signoff`` with ``BUILD=build/flow5`` and ``-D flow=build/flow5``. The cut was made because R4's router, on eight threads, had taken 55 minutes for its first pass and would have taken about 90 for its second, and a verdict was wanted before the full route.

Detailed route
--------------

The router ran on fourteen threads. Pin access took 4 minutes, pass 0 took 43 minutes and left 23,410 violations, and pass 1 took 66 minutes and left 3,573. The violations of pass 1, from the router's own table::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0     86      0     36      0      4      0
    EOL                  0    277     55      0     49      0      4      0      2
    Metal Spacing       64     80    586      0     97      0      9      0      2
    Recheck              3    197    139      0     12      0      0      0      0
    Short                0    137     94      2     56      0      4      0      0
    eolKeepOut           0   1173    195      0    185      0     18      0      6

They are spread over the die, with no 30 um square holding more than 310 of them, so they are work left to the router's later passes rather than a congested region. The routed design has 617,616 um of signal wire (M2 96,325 um, M3 171,038 um, M4 143,703 um, M5 88,932 um, M6 84,724 um, M7 32,895 um) and 733,641 vias.

Sign-off
--------

``signoff run`` ended in SIGNOFF FAIL after 2,017 s: 20 checks passed, and structure, crossings, routing, drc, lvs, slack, clocks and electrical failed. Antenna, frozen, rebuilt, levels, faults and record had nothing to judge (ASAP7 has no antenna rules, and this run wrote ``runs/signoff.csv`` for later runs to be compared with).

============== ================================================================================================
Check          Result
============== ================================================================================================
slack          setup -61.3 ps at SS in func, 121 of 19,573 endpoints (2.93 ns in all); hold -17.7 ps at FF in
               func (87 endpoints) and -124.6 ps at SS in shift, on paths from ``scan_in[0]`` (20 endpoints)
clocks         clock-pin slew at TT 86.9 ps against 60 ps, on 82 of 8,864 pins; port registers within the
               window (port skew 46.6 ps)
electrical     slew at SS up to 0.615 ns against 0.32 ns on 171 pins, worst on the SE pins of gate copies;
               45 ports meet logic with no buffer between
routing        3,099 rule markers from the router's checker, led by 1,173 end-of-line keep-outs on M2
lvs            163 shorts in the trace of the GDS
drc            markers of eight rules that stock blocks do not break (M4 bends, M4 and M5 spacing, V3 to V5
               spacing), on the 66 of 330 windows that the deck ran on
structure      13 constant AXI outputs and 8 unread AXI write-data inputs not listed
crossings      the three entries named the registers as the previous netlist did; the final netlist names
               them by their output nets (``u_seq.aon_req``, ``u_pwr_aon.aon_off``, ``u_seq.aon_mask``)
ir             1.29% (9.05 mV), at the 133 VDD and 120 VSS feed points of the top's M8 straps
power          83.96 mW on the workload, of which 73.54 mW is the macros' figure from the specification
equiv, rtl     the final netlist equals the synthesized one and matches the RTL
gatesim        the bench passes on both netlists from three random starts and from all ones
mutants        28 of 30, 18 of 20 in control logic
============== ================================================================================================

The structure and crossings misses are entries of the configuration, not of the design: the AXI4-Lite responses are OKAY or SLVERR only, read data above bit 15 is 0 except in the identification value, and no register field uses write-data bits 17 to 23 or 31. Both are now listed with their reasons and the crossing entries use the netlist's names. A run of ``signoff run --only structure,crossings`` on the same database checks them.

The slew misses on the scan enable come from the flow: the clock-tree stage buffers the scan-enable tree first and makes the gate copies afterwards, so the copies' SE pins hang on nets that were already repaired. The repair must run after the copies are made. The port-buffer miss needs ``buffer_ports`` at placement. The clock-pin slew at TT is on leaves whose delay chains the balancing step put ahead of small buffers.

The project's own checks ran after sign-off in the same ``make signoff``. The clock-skew and idle-power checks first failed because the Makefile named the extracted SPEF ``tt.spef``, while ``signoff`` writes ``TT.spef``. The name was corrected and both were run again on the same database:

=================== ==================================================================================== ========
Check               Figure                                                                               Result
=================== ==================================================================================== ========
``check_targets``   utilization 53.63% of the free area (8,838 of 16,480 um2), target 51% +- 2;          fail
                    SLVT 7.79% of 64,617 cells                                                            
``clock_skew``      41 gated subtrees, means from 524.3 to 591.5 ps at SS (R4: 494.7 to 731.5 ps) and     figures
                    from 292.3 to 352.6 ps at FF; the earliest is a record macro's gate copy
``idle_power``      12.91% of full load (3.605 of 27.932 mW), typical corner, extracted parasitics       pass
``scan_shift``      18 of 18 chains, 8,858 flops, 1,651 shift cycles at 100 MHz on the final netlist;     pass
                    chain 17 now ends on ``u_pwr_aon/ack_sync``, a second synchronizer stage
``four_state``      no control output unknown after each reset alone (RTL)                                pass
=================== ==================================================================================== ========

Not done in this run: the router's later passes, any ECO, and the reduced-outline revision.
