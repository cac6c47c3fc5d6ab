# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs are recorded in [runs/](runs/).

## Status

The block is **not signed off**, in either revision. The RTL, the testbench and the flow from synthesis to the stream are complete, and the RTL and the outline are frozen (below). The last `make signoff` verdict is run R5's (flow of commit b8966e0, detailed router cut to two passes): SIGNOFF FAIL, with routing, drc, lvs, slack, clocks and electrical open. Run R6 (flow of commit c20e626 from placement) answers R5's misses at their causes, and its figures up to global route are in the table. Its detailed route with the router's full passes converged to no violation after pass 7 (3,384 after pass 1, 2,549 after pass 2, 70 after pass 3), in 2 hours 59 minutes on fourteen threads. The ECO stage, fill, stream and sign-off have not yet run on that routed database. The figures name their runs in [runs/](runs/runs.rst) (R6 in [runs/08-causes.rst](runs/08-causes.rst)). The bench, coverage and mutant figures are from a clean-clone run of the CI steps on commit dde0604 (testbench of commit e933e17, RTL of commit 072ecb2). Figures marked "estimated" rest on wires estimated from placement or global route.

![routed layout of run R6 after the router's full passes: record macros in the north-west, staging macros in the east column](runs/route_r6.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | R5 `signoff`: -61.3 ps, 121 of 19,573 endpoints; R6 after global route: -71.6 ps, TNS -0.47 ns (estimated); the ECO stage on R5's routed database with sign-off's parasitics reached +5.0 ps (estimated, before its reroute) | open |
| Hold at SS and FF | slack at least 0 | R5 `signoff`: func -17.7 ps at FF, shift -124.6 ps at SS on the scan inputs; R6 after global route: -14.3 ps, shift +10.4 ps after the tree (estimated) | open |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints (`signoff` sdc) | met |
| Outline | about 3:2, long side south, 51% of the free area | core 207.576 x 138.510 um; 51.16% of the free area after the tree (R6), 53.63% after routing (R5) | frozen; utilization open until R6 is routed |
| Southern strip | 7% of the free area over the core width | 7.56 um in the base; the strip revision gives up 21 rows, 5.670 um, 7.14% | met |
| East and west pins | none in the southern 15% of the edge, in both outlines | lowest at 26.9 um in the base's frame; the strip revision's limit is 26.24 um | met (strip check on run S5, the strip script on R5's database) |
| Signal layers | M2 to M7 | R6: global route without overflow; detailed route on M2 to M7 with no router violation after pass 7 | route met in R6; not yet signed off |
| Static IR drop | at most 3% per rail | 1.29% (9.05 mV) (R5, `signoff` ir, at the M8 feed points) | met in R5 (estimate: macro power from the specification's figures) |
| SLVT share | at most 28% of cells | 8.19% (R6 after the tree), 7.79% (R5 routed) | met |
| Idle standard-cell power | at most 15% of full load | 12.91% (3.605 of 27.932 mW, R5 routed, typical corner, extracted parasitics) | met in R5 |
| Cells | about 50,000 | 52,356 synthesized; 59,115 after the tree in R6 (R5: 63,119), of which 3,693 hold buffers | planned size corrected in the plan |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | met, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | met; the survivor cannot be seen at the ports (below) |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets | met (RTL) |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains on R5's final netlist | met in R5; R6 restitches the chains after the tree |
| Sign-off checks, base | SIGNOFF PASS | SIGNOFF FAIL (R5) | open |
| Sign-off checks, strip revision | SIGNOFF PASS | not run: the strip script has run only on R5's database (run S5), through global route without overflow at 58.06% of the reduced free area | open |

**RTL freeze.** The RTL is frozen as of commit 072ecb2; the clock-tree and routing runs called for no RTL change (their misses lie in the clock tree and the route). The outline is frozen with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2, the locked limit's goal is at most 30,266 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the strip revision removes 5.670 um (21 rows). The plan derives these figures from 51% of the free area at the routed size.

**What is closed.** The R5 misses that had a cause in the flow are answered in R6, measured up to global route: the scan-enable tree is built after the clock-gate copies, every port that meets logic has its own buffer, clock leaf buffers sit at their registers, the scan chains are stitched again in clock-leaf order, the registers behind input ports are clocked 25 ps early, and hold is repaired in shift mode too (3,693 hold buffers against 5,170, 51.16% of the free area against 52.90%, both after the tree). The mutant that the hammer run reached in five of eight claim positions is caught. The ECO stage (`make eco`), the strip revision (`make strip`, `signoff/rpc_strip.toml` with its `[frozen]` table, the strip check), the hand-off views (`make views`, `make strip-views`) and the integration notes exist; each has run only on R5's databases (views: FF model, constraints, abstract and pin order), not in a full `make signoff`.

**What is open**, in order: R6's ECO, stream and sign-off on its routed database; the clock leaves that drift apart on global-route wires (the record-bank subtrees along the bank channels arrive 50 to 69 ps later than on the placement estimate, because global route puts 65% of the leaf wire on M2 and M3 while the tree is estimated on M5); the strip revision's route and sign-off; a `make signoff` that builds both revisions within about six hours, which needs the strip flow to run beside the base's sign-off rather than after it. Known weaknesses:

- R6's routability fixes (cell padding, a larger M2 reduction in global route) changed the router's first passes little: 23,120 violations after pass 0 against 23,410 in R5, and 3,384 after pass 1 against 3,573. Passes 0 to 3 take 40, 55, 39 and 26 minutes on fourteen threads, after which the router needed four short passes to reach none. The router's run time (three hours) is most of the base's flow time. Global route also puts 65% of the clock leaf wire on M2 and M3, against the clock layer range of M4 to M7.
- Balancing the clock again on global-route wires to the latest leaf (run R6g) made the tree deeper and the clock-gate enable paths worse, so it was not adopted; the late subtrees themselves are still to be made faster.
- R6's placement buffered the two supply ports by mistake; the buffers were removed from its global-route database before routing, and the placement script was corrected (commit dde0604).
- R6 ran with six threads up to global route, and `make signoff` pins fourteen, so a clean rebuild is a new run rather than a repeat of R6.
- One mutant survives in the main draw: the sequencer's ENTER edge detect made level-sensitive. The register block raises `cfg_enter` for two clk_core cycles only while the sequencer is in RUN, the sequencer leaves RUN on the first of them, and RUN is the only state that reads the edge, so no port can tell the two apart. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
- The four-state check runs on the RTL only. It finds registers that stay unknown after reset, not a missing reset on a register that already holds a known value.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells (corrected to about 65,000 once routed), so the size check's bar (1.5 times that figure) is looser than the plan.
- Flat timing across levels is not needed while the design is one flat level, and no script for it exists.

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

The routed database's last timing misses are repaired by `make eco` (`flow/eco.tcl`): sign-off extracts the routed database (`signoff run --only parasitics -D stage=route`), and the repair reads those parasitics, sizes and buffers, moves only new and resized cells, and reroutes only their nets. On R5's routed database the repair took setup from -61.3 to +5.0 ps and hold from -17.7 to +3.0 ps with 249 cells changed, on the parasitics before its reroute. `make views` writes the hand-off views of the base into `build/flow/views/` (see the integration notes).

Each check was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The strip check failed on `tests/cases/check_strip/macro_pin_moved.tcl`, which moves one record macro by one site and `wb_credit` by one track (`macros FAIL 17 of 18 macros at the base's position and orientation`, `pins FAIL ... 1 differ: wb_credit`, exit 1). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `eco`, `finish` and `gds`. Every stage keeps its database under `build/flow/` (another folder with `BUILD=`, and `-D flow=` for `signoff`) and runs again only when the content of its inputs changes. `ROUTE_PASSES=N` stops the detailed router after pass N for a first look at a layout (run R5 used 1), and `make picture` writes the routed layout picture into `runs/`. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), ImageMagick's `convert` for `make picture`, and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
