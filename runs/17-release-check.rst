Run R12b: release 1.0 built again on a second machine
=====================================================

Run R12b is ``make signoff`` of commit 06fea8c, which holds the tree of release 1.0 (commit cb8d1b0) with its documents, in a clean checkout with an empty build folder on a second machine of the same kind (15 cores, 47 GB), with the project's own thread counts (``THREADS=14``, ``SIGNOFF_JOBS=8``, ``STRIP_THREADS=2``). It passed every step (``18 passed, 0 failed``, exit 0) and gave SIGNOFF PASS for both revisions in 3 hours 40 minutes (13,216 s), against 6 hours 45 minutes for R12. Only the lines in ``r12b_excerpts.txt`` were kept from it: stage figures, router counts, the ECO's figures, verdicts and figure lines, the own checks, the insertion delays and the checksum of each stage's output. Nothing else of the run, no database or report, was kept, so what follows rests on those lines.

Its databases are not R12's. Both builds signed off, and release 1.0's figures stay R12's.

============================================ ==================================== ====================================
Figure                                       R12                                  R12b
============================================ ==================================== ====================================
synthesis                                    52,356 cells                         52,356 cells
clock-tree stage, setup, hold                -0.70, +8.46 ps                      -0.70, +8.46 ps
base global route, setup, TNS, hold          -28.23, -75.35, +11.67 ps            -73.13, -261.56, +12.00 ps
base router, violations after each pass      26,399, 4,739, 3,764, 115, 6, 2, 2,  26,604, 4,655, 4,067, 124, 7, 0
                                             0 (2 h 0 min)                        (1 h 2 min)
base ECO, setup and hold before, after       -40.83, -5.42; +5.66, +2.04 ps       -43.73, -4.68; +3.77, +2.04 ps
base cells, SLVT, utilization, idle          59,015, 8.52%, 51.05%, 12.03%        59,023, 8.49%, 51.05%, 12.03%
strip global route, setup, hold              +10.63, +10.60 ps                    -21.11, +12.01 ps
strip router                                 converged after pass 13 (2 h 7 min)  converged after pass 9 (1 h 17 min)
strip ECO, setup before, after; hold after   -101.22, +6.84; +2.15 ps             -48.01, +5.32; +2.08 ps
strip cells, SLVT, utilization, idle         59,326, 8.83%, 55.17%, 11.90%        59,120, 8.73%, 55.08%, 11.90%
strip verdict after the start                6 h 15 min                           about 3 h 21 min
whole run                                    6 h 45 min                           3 h 40 min
============================================ ==================================== ====================================

R12b's base repeats run R9 (``r9_excerpts.txt``): the same global-route figures, the same router counts and the same ECO result (+3.8 ps of setup, the thinnest setup margin that a signed-off base database has had). R9 took its clock tree from run R8's folder, which was built on an earlier machine.

The first stage that differs
----------------------------

The checksums of the base's stage outputs in R12b and in R12's build folder agree for the netlist, floorplan, placement and clock-tree databases (``synth.v``, ``floorplan.odb``, ``place.odb``, ``cts_tree.odb``) and differ from the clock-tree repair stage on (``cts_func.odb``, ``cts.odb`` and every later one), although that stage read the same database and ran the same scripts on the same thread count, and its timing report reads the same -0.70 ps of setup and +8.46 ps of hold in both.

The stage was then run four times on R12's ``cts_tree.odb`` on this project's usual machine (runs C1 to C4, ``cts_repeat_excerpts.txt``). On fourteen threads with all cores free it wrote R12's ``cts.odb``, and so it did with glibc's FMA and AVX2 code paths switched off (C2) and on eight threads (C4). On fourteen threads confined to four cores (C3) it wrote R12b's ``cts_func.odb`` and ``cts.odb``, byte for byte. A comparison of every instance's master, place, orientation and connections between C3's and C4's ``cts.odb`` finds two differences only: the clock delay buffers ``u_move/delaybuf_12_clk_core`` and ``u_move/delaybuf_13_clk_core`` stand mirrored (MX and MY) in C3 and unmirrored (R180 and R0) in C4. Their orientation is set by ``optimize_mirroring`` in ``flow/cts_repair.tcl``. The same command mirrored 20,224 cells in three of the four runs and 20,225 in C1, whose extra cell is an ordinary hold buffer that the legalization in ``flow/cts_shift.tcl`` turned back, while the clock cells, which that legalization keeps locked, keep whatever the command gave them.

So the clock-tree repair stage repeats on one machine while its threads are scheduled alike, and a machine with fewer free cores, other load or other timing can give the two delay buffers the other orientation. Their pins then lie elsewhere, and global route and every later stage differ. What decides the command's choice inside the tool was not traced. The flow was not changed, so release 1.0's databases stay what they are.

What was not run
----------------

No stage after the clock-tree repair was run again here, so that the other orientation leads to R12b's global-route database rests on the checksums kept from R12b and on R9, not on a build of this machine.
