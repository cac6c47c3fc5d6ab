Run R15: the FLUSH rule laid out, base level
=================================== ======================================================================
Stage of R15a                       Figures
=================================== ======================================================================
synthesis                           52,116 cells (F1's)
clock tree and repair               ``cts.odb`` md5 76380dfc...
global route (23:05)                setup -31.19 ps, TNS -236.84 ps, hold +11.96 ps (F1's figures)
detailed route (00:13)              26,067, 4,434, 3,705, 147, 9, 2, 2 and none after pass 7
ECO                                 64 swaps and 1 buffer, report -3.04 ps, hold +0.34 ps
sign-off (stopped at about 00:28)   FAIL slack and electrical; the other checks passed
=================================== ======================================================================

Setup and slew misses
---------------------

Sign-off found setup at SS of -28.458 ps on 5 of 19,589 endpoints (-74.95 ps in total), all of them enables of ``u_lookup``'s clock gates, from ``u_update/scan_read_grant[3]``. The launch clock arrives at 605 ps and the gate's clock at 248 ps, and every data cell of the path was already SLVT. The ECO's own report had shown -3.04 ps, because three pin swaps that its repair made were not in the list that ``flow/eco_apply.tcl`` puts on the routed database. The ECO's setup repair no longer swaps pins, clones or buffers, so the list holds every change that it timed.

The electrical check found 17, 20 and 24 pins over the 320 ps slew limit at SS, TT and FF, all on one net of 60 loads in ``u_bank[6]``. Global route had put its slew at 216 ps, and the routed wires gave 341 ps at SS and 356 ps at FF. The last design repair at global route keeps too little margin for a net that the router lengthens so much.

Global-route trials and probes
------------------------------

Four trials of the global-route stage were run from R15a's clock-tree database:

==================================================== ================ ===========
Trial                                                Setup at SS      Hold at FF
==================================================== ================ ===========
register and gate swaps, 40% slew margin at the end  -54.90 ps        +0.34 ps
40% slew margin at the end only                      -31.16 ps        +0.34 ps
launching registers' swaps only                      -16.89 ps        +11.96 ps
register swaps, 40% margin before hold and at end    -57.17 ps        +12.00 ps
==================================================== ================ ===========

The 40% repair added 243 buffers on 138 nets after the hold repair and took hold to +0.34 ps. Swapping the gates moved the clock arrivals (launch latency 643 ps), and global route's figures moved by more than the swaps gave. None was adopted, and the global-route stage is the same as in commit df6aec1.

On R15a's routed database, the launching register in SLVT gave -14.55 ps, and one clock gate alone in SLVT gave hold -2.3 ps into a macro. Swapping the whole family of ``u_lookup``'s gates, each gate with the copies that the clock-tree stage made of it, gave setup +1.30 ps and hold -0.19 ps at the port register ``input_way[3]``, which in RVT gave hold +2.83 ps.

ECO and buffer step (R15c)
--------------------------

R15c ran the new steps by hand on R15a's routed database. The ECO swapped 92 cells: 20 data cells to a faster threshold voltage for setup, 48 cells for hold (3 of them capturing registers to RVT), 4 launching registers to SLVT and 20 of ``u_lookup``'s gates to SLVT. Its report gave setup +1.30 ps and hold +2.80 ps. After fill, the buffer step's first round took 30 of the 60 loads of ``u_bank[6]``'s net to a new BUFx12f buffer and routed 38 nets (the changed ones and those crossing the new cell) among the others held as obstructions, in 564 s and two router rounds, with no marker from ``check_drc``.

Sign-off with ``--record`` gave ``SIGNOFF FAIL rpc: 26 passed; failed clocks, electrical``:

================================ ===================== ====================================================
Check                            Limit                 R15c
================================ ===================== ====================================================
slack                            0                     passed, 42 of 42
electrical, slew at SS           320 ps                ``u_bank[7]/place7078/A`` 323.3 ps, ``_552_/B1`` 322.1 ps
clocks, slew at TT               60 ps                 83.56 ps at ``u_aon_rst.stage1`` and ``aon_rst_n``
================================ ===================== ====================================================

The first round's reroute of the nets that crossed the new buffer took a net of ``u_bank[7]`` from under 300 ps to 323 ps. The clock miss is on the always-on domain's leaf net ``clknet_1_1_0_clk_aon``, whose buffer stands at x = 129 um while the two reset-synchronizer flops stand near x = 44 um. The project's own checks on R15c passed: utilization 50.92% and SLVT 8.56%, idle power 12.01%, scan shift through 18 of 18 chains (8,866 flops), and the clock-skew figures.

Rounds that followed
--------------------

R15d split the ``u_bank[7]`` net with a second buffer. Its scratch route left 3 violations after its third round and failed. The buffer step then first tries the net's driver in the next faster threshold voltage, with no route. R15e did so: ``u_bank[7]/place7079`` BUFx5 in SLVT, and the loads came to 313.3 ps. Its clock round took 2 of the 13 loads of the always-on leaf net to a new BUFx12 at (86.5, 139.8) um, 52.3 ps on the placement estimate. The route of the 14 nets that this changed was running when the machine was lost, so R15e has no sign-off.

Not run or unchecked
--------------------

- No R15 level was signed off, and the strip chain was stopped after the base's failure. The strip revision and the late-change levels have not been built with the FLUSH rule.
- The ECO's swaps of clock gates change clock arrivals, so each one is judged on a full timing update, and a register on the gate's other side can lose hold.
- The clock round's session of R15e read hold of -7.73 ps at TT on the placement estimate of the new nets. It was not traced before the machine was lost.
- Global route's estimate of the slew of the 60-load net was 1.6 times too low. The buffer step after fill is the repair, and global route itself was not changed.
- The early run of ``rpc_eco1`` on the synthesized netlist was tried again with signoff 1.6d: the same four scan-port exceptions were counted as matching no path.
