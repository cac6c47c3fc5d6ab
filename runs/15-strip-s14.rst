Runs S14 and S15: the strip revision routed in full, and its cells spread over a band
=====================================================================================

Runs S12 and S13 showed that keeping the base's wires does not shorten the strip revision's route. Commit b6f91ca puts that copy behind ``STRIP_KEEP_WIRES=1``, off by default, so the strip revision is routed in full again, and runs the strip revision's sign-off before its views in ``scripts/signoff.sh``, recorded in ``runs/signoff.csv`` like the base's.

Run S14: the lifted cells packed the rows above the new edge
-------------------------------------------------------------

Commit b6f91ca, the strip steps of ``scripts/signoff.sh`` (``make strip`` and what follows it) on run R11's final database, on fourteen threads, from 23:42. The strip script's database was S12's (the same script and inputs: make found the stage's content unchanged), and the global-route stage ran again without the copy of the base's wires: it ended, as in S12, at -6.27 ps of setup and +7.80 ps of hold, estimated, with no overflow and 796,759 um of global-route wire.

The router's passes, with the machine to itself (a CI run of the project at nice 15 during the first 20 minutes)::

    pass   violations   minutes
    0          37,374      27.4
    1          11,890      43.0
    2          11,631      32.1
    3           3,484      23.4
    4           2,407      10.7
    5           1,657       6.8

The base's full route (R11) left 26,399, 4,739, 3,764, 115 and 6 after its first five passes. The strip revision's count fell slowly from pass 3 on, and the router's reports put the violations at the new south edge: of pass 1's 11,890 markers, 6,754 lie below y = 20 um in the chip's frame, that is within 12.2 um of the reduced core's edge at 7.83 um; of pass 5's 1,657, 1,545 (93%) do. Pass 5's markers by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0     76      0     45      0      6      0      2      0
    EOL                  0     65      0     57      0     50      0     14      0      4      0      0
    Metal Spacing        9     50      0     86      0     22      0     14      0      2      0      0
    Recheck              0      5      0      2      0      0      0      0      0      0      0      0
    Short                0    144     13    127      3     68      1     22      0      3      0      1
    eolKeepOut           0    267      0    182      0    235      0     66      0     15      0      0

The cause is in the strip script's placement. It moved the 3,053 cells of the strip onto the new lowest row and let legalization find them the nearest free sites, which are the rows just above the new edge. A scratch session summed the standard-cell area (without taps and fill) in bins of 20 um by 2.7 um (ten rows). At x = 40 to 160 um, in R11's final database the ten rows above the base's core edge held 41 to 81% of their area in cells and the next ten 45 to 88%; in S14's strip database the ten rows above the reduced edge held 96 to 101% and the next ten 71 to 78%. With one site of padding on each side of every cell, a bin at 100% has no free site at all, and the router cannot reach the pins of those rows without breaking end-of-line and spacing rules on M2 to M4.

S14 was stopped in pass 6 at 02:23, after 2 hours 23 minutes of routing, since the spread of cells that S15 tests removes its cause.

Run S15: the cells of a band above the edge spread over the band less the strip
-------------------------------------------------------------------------------

Commit 20ab60a changes the strip script's placement. Below a band top, which is 40 um above the base's core edge or the halo of the lowest macro over the column if that is lower, the standard cells of each 10 um column (taps excepted) keep their vertical order and are placed again at the height that their share of the column's cell area reaches in the band less the strip, so that the band holds its cells at the band's mean density. Under the staging macros no row is left below their halo, and the cells there move onto the new lowest row as before and legalization takes them sideways. The rest of the script (hold buffers removed in the strip, legalization, repair on the placement estimate, legalization around the clock tree) is unchanged.

The strip script and the global-route stage ran on two threads beside S14's router (``make ... groute``); the first attempt stopped at the script's last lines with ``invalid command name "ew"`` because the script's file was edited while it ran (a correction of a count), and make deleted its database, so it was run again from the start. The script's log::

    strip: 113 taps removed, 3053 cells lifted out of the strip, 17615 cells above it spread again

Legalization moved cells over 16,991 um in all (S14: 47,789 um), 0.3 um on average and 44.3 um at most, and the estimated wire grew 3% (S14: 8%). The same bins (x = 40 to 160 um) read 74 to 88% in the ten rows above the new edge and 56 to 68% in the next ten, and 64 to 81% in the rows above them up to the band's top under the record macros. The strip script's repair ended at **+16.4 ps of setup and +9.2 ps of hold** (S14: -7.0 and +8.8 ps) on the placement estimate, and the global-route stage at **+10.6 ps and +10.6 ps** with no overflow and 763,840 um of global-route wire (S14: -6.3 ps, +7.8 ps and 796,759 um), estimated.

S15's detailed route, from 02:25 on fourteen threads with the machine to itself, converged to no violation after 14 passes in 2 hours 18 minutes (S14's cause gone: of pass 1's 5,704 markers, 947 lie below y = 20 um, against S14's 6,754 of 11,890), with 647,613 um of wire (the base's: 621,001 um)::

    pass   violations   minutes        pass   violations   minutes
    0          29,276      26.3        7              34       1.6
    1           5,704      37.1        8              24       2.3
    2           5,393      34.4        9              24       3.1
    3             537      18.2        10              5       1.3
    4             251       5.0        11              2       0.2
    5             133       3.2        12              2       0.2
    6             108       2.7        13              0       2.1

Its ECO stage (``make eco``) extracted the routed database with sign-off's extraction and read **-101.2 ps of setup** (TNS -680.8 ps, 28 endpoints, the worst ``u_move/wb_data[280]``) and -4.4 ps of hold at FF, against +10.6 and +10.6 ps at global route. The setup repair's threshold-voltage swaps brought setup to +6.8 ps with 126 swaps, but one of them (``u_move/_19847_``, AO21x1 in R) took AO21x2 in L, a cell of another outline, and the stage stopped on its own check (``eco: u_move/_19847_ changed its outline``), so that no routed wire would be left on a pin that had moved. Commit c5c722e gives such a cell the new threshold voltage at its old drive before the hold rounds; S15's ECO was run again with that ``flow/eco.tcl`` on the same routed database::

    eco: u_move/_19847_ takes AO21x1_ASAP7_75t_L in place of AO21x2_ASAP7_75t_L, which has another outline
    eco: 1 resized cells took their old drive in the new threshold voltage, 0 kept their old master
    eco: hold round 1, 12 endpoints within 2.0 ps, 13 swaps

It ended at **+6.8 ps of setup and +2.2 ps of hold** on sign-off's parasitics of the routed database, with 139 swaps.

Fill and stream followed (``make gds``), then the strip steps of ``scripts/signoff.sh``: ``make strip-sources`` wrote the feed points again from S15's floorplan database (114 VDD and 120 VSS points; the committed file had been written from an early strip database and held the VDD strap at y = 5.4 um, which lies below the strip revision's die), and ``signoff run signoff/rpc_strip.toml`` gave::

    SIGNOFF FAIL rpc_strip (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for rpc_strip: run once with --record, and commit it

Every other check passed. The run script had left out ``--record``, which ``scripts/signoff.sh`` of commit b6f91ca now passes for the strip revision too, so sign-off was run again on the same database with ``--record`` (into a folder of its own, since the own checks were reading the first run's parasitics)::

    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures below are the first run's; the recorded run's setup, hold, wire length and power in ``runs/signoff.csv`` equal them. Setup +6.8 ps at SS, +144.7 ps at TT and +207.4 ps at FF; hold +2.2 ps at FF, +16.2 ps at SS and +14.2 ps at TT, in func and shift alike; ``[frozen]`` ports, logic and pin order against R11's final database: 0 changes each (1,423 cells added, 1,112 removed, 233 resized, 21,802 moved, 53,737 nets rerouted); IR drop 1.31% on VSS (9.19 mV, at a bank 4 macro) and 1.20% on VDD (8.41 mV); power 83.48 mW; DRC: none beyond a stock block's classes (26,265 markers in 17 rules that stock blocks break too) on the 62 of the die's 308 windows that the deck ran on; clock slew 50.6 ps at TT against 60 ps; port skew 50.3 ps at SS on clk_core (``u_move/dw_data[267]``) against 53.3 ps. The views (``make strip-views``, one corner a session) give the mean clock arrival over the registers: clk_core 549.2, 410.4 and 330.3 ps at SS, TT and FF, clk_cfg 602.8, 438.0 and 340.7 ps, clk_aon 72.1, 56.2 and 47.2 ps (R11's base: 546.2, 408.3 and 328.8 ps for clk_core).

The project's own checks on S15's final database::

    outline      pass  south edge up by 5.670 um, 1177.0 um2 given up against 7% of 16479.8 um2 free (1153.6 um2), other edges kept
    macros       pass  18 of 18 macros at the base's position and orientation
    pins         pass  548 north, east and west pins kept, 623 south pins moved up 5.670 um in the base's order and pitch, 0 differ
    pin_zone     pass  no east or west pin below 26.244 um (15% of the reduced edge)
    utilization  pass  55.17% (8445 um2 of cells in 15306 um2 free, 18 macros with 2.0 um halos), target 55% +- 2
    slvt         pass  8.83% (5241 of 59326 cells, 182 of them in 2691 clock cells), limit 28%
    ratio  pass  11.90% of full load (3.234 of 27.180 mW), limit 15%, typical corner, propagated clocks, SPEF build/signoff/rpc_strip/parasitics/TT.spef
    scan shift: 18 chains, 8858 flops, 1651 shift cycles at 100 MHz, 18 pass, 0 fail

The clock-skew report (figures only) gives mean insertion delays at SS between 567.4 and 614.1 ps for the 24 unit-gate subtrees that clock more than one register.

What was not run
----------------

S14's ECO, stream and sign-off (its route was stopped). S15's strip script and global route ran on two threads, and ``make signoff`` runs them on fourteen; whether the two thread counts give the same database was not checked. S15 is not the release run: the base and the strip revision were built and signed off in separate runs (R11 at commit f8d5cdf, S15 with the strip script of 20ab60a and the ECO script of c5c722e), and one ``make signoff`` of one commit that builds both has not been run. The strip revision's views were written from S15's final database by ``make strip-views`` (13 minutes: timing models and parasitics at SS, TT and FF, one corner a session, constraints of both modes, abstract, stream, netlist and pin order).
