P1: first placement of the full RTL
===================================

The first run of the whole flow on the integrated RTL (synthesis, scan swap, floorplan, grid, global and detailed placement, scan stitching) had no timing repair. It placed 45,999 cells at 50.4% of the free area, with a worst setup slack of -424 ps at SS and 1,400 failing endpoints.

The worst path ran from the west fill pins through the lock-table compare into the fill grant flop::

    426.7  426.7 v input external delay
     49.7  476.4 v fl_way[3] (in)
     68.9  545.3 v u_lock/wire2486/Y (BUFx16f_ASAP7_75t_R)
     54.5  599.8 v u_lock/load_slew2485/Y (BUFx16f_ASAP7_75t_R)
     79.3  679.0 v u_lock/load_slew2484/Y (BUFx16f_ASAP7_75t_R)
     74.0  753.1 v u_lock/load_slew2483/Y (BUFx16f_ASAP7_75t_R)
     59.1  812.2 v u_lock/_10260_/Y (OA222x2_ASAP7_75t_R)
    ...
     38.4 1429.6 ^ u_request/fl_pending$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                 -423.8   slack (VIOLATED)

Each request bit fed about 100 compare inputs in the lock table, which the placer had put in the south-west band, away from the pins. Repair built a chain of four BUFx16f (277 ps) where a two-level tree would do, and the compare, the OR over the entries and the grant logic took 14 gate levels (650 ps). The compare from the pins had only the input side's 60% of the period. Two other groups failed in the same run: the scan engine's slot state (-319 ps), through the slot choice, a 51-load select and the pending-grant compare into the allocation, and the lock table's entry flags and clock-gate enables (-283 ps), behind that allocation.

Two fixes followed. The flow gained timing repair after stitching (P3). The RTL registers the request at the pins and compares in the next cycle, and the scan engine chooses its slot a cycle ahead (P4). The change to the request channel was reviewed (row C1 of the review table).

======================== ========= =========
Figure                   P1        P4
======================== ========= =========
WNS (ps)                 -424      +29
TNS (ps)                 -45,481   0
request compare (ps)     -424      +132
scan slot state (ps)     -319      +88
lock entry flags (ps)    -283      +148
placed cells             45,999    44,499
======================== ========= =========
