# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs are recorded in [runs/](runs/).

## Status

The block is **not signed off**, in either revision. The RTL, the testbench and the flow from synthesis to the stream are complete, and the RTL and the outline are frozen (below). The latest sign-off is run R6e's: R6's fully routed database (flow of commit c20e626 from placement, the router converged to no violation after pass 7) with the ECO stage of commit 01ce842 and the fill and netlist of commit a6ef651, signed off by `signoff run signoff/rpc.toml -D flow=...` as the stages after routing were run by hand on R6's folder. Its verdict is SIGNOFF FAIL: slack (hold), clocks (clock-pin slew) and electrical (slew, port buffers) are open, the record of figures in `runs/signoff.csv` is still R5's, and routing, drc and lvs failed only on pending rows that nothing failed any more, which are now removed; the other 22 checks pass, setup and the gate-level bench among them (table below). R6e is not a `make signoff` from a clean checkout, and the flow has changed since R6 was placed (the record lists the differences). Run R7 (commit 2412e0c), whose clock leaves are limited to 20 um, met setup within 20.9 ps after global route against R6's 71.6 ps, and its detailed route was still running when these figures were written. The figures name their runs in [runs/](runs/runs.rst) (R6r, R6e, R7 and S6 in [runs/09-routed-signoff.rst](runs/09-routed-signoff.rst)). The bench, coverage and mutant figures are from a clean-clone run of the CI steps on the flow of commit 4f8ef10 (testbench of commit e933e17, RTL of commit 072ecb2), and R6e's sign-off found the same. Figures marked "estimated" rest on wires estimated from placement or global route.

![routed layout of run R6e (R6's route with the ECO's threshold-voltage swaps): record macros in the north-west, staging macros in the east column](runs/route_r6.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | R6e `signoff`: +6.4 ps at SS (+138.6 ps at TT, +204.3 ps at FF) after 79 threshold-voltage swaps; before the ECO (R6r) -79.8 ps on 328 of 19,573 endpoints; R7 after global route: -20.9 ps (estimated) | met in R6e |
| Hold at SS and FF | slack at least 0 | R6e `signoff`: func -10.8 ps at FF on 40 macro inputs, shift -84.1 ps at SS on 10 scan-input paths; R7 after global route: -11.0 ps (estimated) | open |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints (`signoff` sdc) | met |
| Outline | about 3:2, long side south, 51% of the free area | core 207.576 x 138.510 um; 51.70% of the free area (R6e routed, 8,519 um2 in 16,480 um2) | met in R6e |
| Southern strip | 7% of the free area over the core width | 7.56 um in the base; the strip revision gives up 21 rows, 5.670 um, 7.14% | met |
| East and west pins | none in the southern 15% of the edge, in both outlines | lowest at 26.9 um in the base's frame; the strip revision's limit is 26.24 um | met (strip check on run S5, the strip script on R5's database) |
| Signal layers | M2 to M7 | R6e: routed on M2 to M7, no open, short or spacing marker (`signoff` routing), LVS clean | met in R6e |
| DRC | no class of marker beyond a stock ASAP7 block's | R6e `signoff` drc: none beyond a stock block's classes on the 66 of 330 windows that the deck ran on (27,126 markers in 15 classes that stock blocks have too) | met in R6e, on the sampled windows |
| Static IR drop | at most 3% per rail | 1.29% on VSS (9.06 mV) and 1.15% on VDD (8.02 mV), R6e `signoff` ir at the M8 feed points | met in R6e (estimate: macro power from the specification's figures) |
| SLVT share | at most 28% of cells | 8.50% (R6e routed, 5,099 of 60,015 cells) | met |
| Idle standard-cell power | at most 15% of full load | 13.39% (3.781 of 28.248 mW, R6e routed, typical corner, sign-off's TT parasitics) | met in R6e |
| Cells | about 50,000 | 52,356 synthesized; 60,015 in R6e as the target check counts them, of which 4,331 hold buffers | planned size corrected in the plan |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | met, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | met; the survivor cannot be seen at the ports (below) |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets | met (RTL) |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains, 8,858 flops, on R6e's final netlist | met in R6e |
| Sign-off checks, base | SIGNOFF PASS | SIGNOFF FAIL (R6e): slack (hold), electrical, clocks and record fail or are open | open |
| Sign-off checks, strip revision | SIGNOFF PASS | not run: the strip script on R6's routed database (run S6) reached global route without overflow at -208.7 ps of setup (estimated), and with its fixes (run S7) it reached -6.0 ps of setup and -66.5 ps of hold on the placement estimate | open |

**RTL freeze.** The RTL is frozen as of commit 072ecb2; the clock-tree and routing runs called for no RTL change (their misses lie in the clock tree and the route). The outline is frozen with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2, the locked limit's goal is at most 30,266 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the strip revision removes 5.670 um (21 rows). The plan derives these figures from 51% of the free area at the routed size.

**What is closed.** The route converges: R6's router reached no violation after pass 7, and on that database sign-off's routing, LVS and DRC found nothing beyond a stock block's markers. The netlist fault that sign-off found in R6 (ports buffered on a new net, so that the netlist had a loop and two drivers at every buffered port) is fixed at the placement stage and at the netlist's writing, and R6e's netlist passes structure and equivalence. Setup closes on sign-off's parasitics through the ECO stage, which now makes only threshold-voltage swaps on the routed database (79 cells in R6e) and runs no router. Utilization (51.70%), SLVT share, scan shift through the restitched chains and the four-state check pass on R6e. The clock leaves along the bank channels that drifted apart on global-route wires are limited to 20 um in R7, which met setup within 20.9 ps after global route (R6: 71.6 ps) with 225 hold buffers there (R6: 615). The strip revision (`make strip`, `signoff/rpc_strip.toml` with its `[frozen]` table, the strip check) and the hand-off views exist; the views were written from R6e's database (all corners, both modes, abstract, netlist, parasitics and pin order).

**What is open**, in order: hold before routing, since the ECO no longer adds cells (R6e: -10.8 ps on 40 macro inputs in func, -84.1 ps at SS on 10 scan-input paths in shift, where the capture flops lie on the late bank-channel leaves); slew after routing on the select nets of record banks 4 and 7 (336 pins over 0.32 ns at SS, up to 0.59 ns), which the global-route repair now meets with a 30% margin; clock-pin slew at TT on 7 of 8,864 pins; buffers at the three reset ports and the scan ports, which the flow now inserts; the first full run of these fixes (R7 was placed before them); the strip revision's route and sign-off; and a `make signoff` that builds both revisions within about six hours, against a base flow of about six hours today (three of them in the router). Known weaknesses:

- The router's first passes did not move with R6's routability fixes (cell padding, a larger M2 reduction in global route): 23,120 violations after pass 0 in R6 and 23,408 in R7, against 23,410 in R5. Passes 0 to 3 take 40, 55, 39 and 26 minutes on fourteen threads, and the router's three hours are most of the base's flow time. Its markers concentrate on M2 next to the supply rails and on clock wires that global route leaves on M2 and M3.
- The ECO stage can only swap threshold voltages. An ECO that added cells took 47 minutes a router pass over the whole die on R6 and then stopped with DRT-1231 on a pin it had not touched, and the repair's own global-route updates destroy the routed wires of the nets they touch, so the swaps are found in one session and applied to the routed database in another. Hold and slew must therefore be met before detailed routing.
- R6e's stages after routing were run by hand on R6's folder (R6's stage hashes no longer match the flow), and R6 was placed with the flow of commit c20e626: its ports that meet only flops, its resets and its scan ports have no buffer, and its global-route repair had no slew margin.
- The global router keeps only the clock nets that drive no register to the clock layer range, so leaf nets are routed as signal nets, mostly on M2 and M3. R7 answers this with short leaves; the clock tree is still estimated on M5.
- The strip revision's legalization scattered the base's hold-buffer chains above the strip (S6: -208.7 ps after global route). The strip script now removes the hold buffers in the strip before the cells are lifted, and clears the base's route guides; on R6e's database (run S7) it then lifted 2,815 cells instead of 4,164 and ended at -6.0 ps of setup and -66.5 ps of hold on the placement estimate, a hold miss that its repair did not reach, and its global route had not ended at these figures.
- Balancing the clock again on global-route wires to the latest leaf (run R6g) made the tree deeper and the clock-gate enable paths worse, so it was not adopted.
- R6's placement buffered the two supply ports by mistake; the buffers were removed from its global-route database before routing, and the placement script was corrected (commit dde0604).
- R6 ran with six threads up to global route, and `make signoff` pins fourteen, so a clean rebuild is a new run rather than a repeat of R6.
- `runs/signoff.csv` still holds R5's figures, so sign-off's record check fails on R6e, whose figures moved by more than 2% (setup, shift hold and cell area for the better, wire length up 7%). It is to be recorded again from the run that signs off.
- One mutant survives in the main draw: the sequencer's ENTER edge detect made level-sensitive. The register block raises `cfg_enter` for two clk_core cycles only while the sequencer is in RUN, the sequencer leaves RUN on the first of them, and RUN is the only state that reads the edge, so no port can tell the two apart. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
- The four-state check runs on the RTL only. It finds registers that stay unknown after reset, not a missing reset on a register that already holds a known value.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells (corrected to about 65,000 once routed), so the size check's bar (1.5 times that figure) is looser than the plan.
- Flat timing across levels is not needed while the design is one flat level, and no script for it exists.
- DRC ran on 66 of the die's 330 windows, the sample that sign-off's deck draws.

The misses of `signoff` and of the project's own checks stand in `signoff/pending`.

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs, in this order:

| step | what it runs |
|---|---|
| lock | `signoff lock` |
| function | `signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants` (the twelve bench runs take about 12 s after a 90 s build) |
| place | `make place`: synthesis, scan swap, floorplan, power grid, placement, scan stitching, timing repair |
| early | `signoff run signoff/rpc.toml --early build/flow/place.odb` |
| floorplan | `make check-floorplan`: utilization of the free area (scaled to the routed design), keep-outs, pin sides and zones, macro orientation, scan chains, routing layers |

`make signoff` (`scripts/signoff.sh`) is the full sign-off and runs outside CI, with fourteen threads in every multi-threaded flow step and eight in `signoff`. It builds every stage into `build/flow/` (`make gds`: synthesis, floorplan, placement, clock tree, global route, detailed route, ECO, fill, stream), writes the views and the power feed points into `signoff/power_sources.toml`, runs `signoff run signoff/rpc.toml` in both modes at every corner, and then the project's own checks on the final database:

| target | script | checks |
|---|---|---|
| `make check-targets` | `scripts/check_targets.tcl` | utilization of the free area (51% within 2 points) and SLVT share (at most 28% of cells) |
| `make clock-skew` | `scripts/clock_skew.tcl` | insertion delay and skew of each gated subtree at SS and FF (figures only, the specification sets no limit) |
| `make idle-power` | `scripts/idle_power.sh` | standard-cell power in the bench's idle window against the workload's, at most 15% |
| `make scan-shift` | `scripts/scan_shift.sh` | shift simulation of every chain on the final netlist, with lengths and inversions traced from the database |
| `make four-state` | `tests/four_state/run.sh` | Icarus run of the RTL from unknown registers, with no control output unknown after each reset alone |

After the base, `make signoff` builds the strip revision (`make strip` into `build/strip/`: `flow/strip.tcl` on the base's final database, then global route, detailed route, ECO, fill and stream), its feed points, views and sign-off (`signoff/rpc_strip.toml`), and these checks on it:

| target | script | checks |
|---|---|---|
| `make check-strip` | `scripts/check_strip.tcl` | strip height against 7% of the base's free area, macros at the base's positions and orientations, north, east and west pins unchanged, south pins moved up with the edge in the same order and pitch, no east or west pin in the southern 15% of the reduced edge |
| `make strip-targets` | `scripts/check_targets.tcl` with `scripts/strip_targets.tcl` | utilization of the reduced free area (55% within 2 points) and SLVT share |

The routed database's last setup misses are repaired by `make eco`: sign-off extracts the routed database (`signoff run --only parasitics -D stage=route`), `flow/eco.tcl` repairs setup on those parasitics by threshold-voltage swaps alone and lists them, and `flow/eco_apply.tcl` puts the swaps on the routed database, so that every routed wire stands and no router runs. On R6's routed database it swapped 79 cells and took setup at SS from -79.8 ps to met (run R6e). `make views` writes the hand-off views of the base into `build/flow/views/` (see the integration notes).

Each check was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The strip check failed on `tests/cases/check_strip/macro_pin_moved.tcl`, which moves one record macro by one site and `wb_credit` by one track (`macros FAIL 17 of 18 macros at the base's position and orientation`, `pins FAIL ... 1 differ: wb_credit`, exit 1). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `eco`, `finish` and `gds`. Every stage keeps its database under `build/flow/` (another folder with `BUILD=`, and `-D flow=` for `signoff`) and runs again only when the content of its inputs changes. `ROUTE_PASSES=N` stops the detailed router after pass N for a first look at a layout (run R5 used 1), and `make picture` writes the routed layout picture into `runs/`. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), ImageMagick's `convert` for `make picture`, and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
