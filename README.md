# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256).

![placed layout of run P5: record macros in the north-west, staging macros in the east column, pins on all four edges](runs/place.png)

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the runs are recorded in [runs/](runs/).

## Status

The RTL, the testbench and the flow from synthesis to the stream are complete, and the RTL and the outline are frozen (below). Run R5, the flow of commit b8966e0 with the detailed router cut to two passes (`ROUTE_PASSES=1`), is the first run with a routed database and a GDS, and `make signoff` ran on it through to a verdict in both modes: SIGNOFF FAIL. The block is **not signed off**. The routed database still holds 3,573 of the router's violations, so the routing, DRC and LVS misses below are those of an unfinished route, and its timing is read on parasitics extracted from it. Of the project's own checks in that run, scan shift, four-state and idle power pass and utilization fails (53.63%). The clock-skew and idle-power steps first failed on a wrong SPEF name in the Makefile and were run again on the same database after its fix. The figures name their runs in [runs/](runs/runs.rst). The bench, coverage and mutant figures come from that `make signoff` run on the RTL of commit 072ecb2 (unchanged since). Figures marked "estimated" rest on wires estimated from placement or global route.

![routed layout of run R5 after two router passes: record macros in the north-west, staging macros in the east column](runs/route_r5.png)

| Target | Limit | Measured | State |
|---|---|---|---|
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | met in the bench |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | -61.3 ps, 121 of 19,573 endpoints (R5, `signoff`, func) | open |
| Hold at SS and FF | slack at least 0 | func -17.7 ps at FF (87 endpoints); shift -124.6 ps at SS on the scan inputs (R5, `signoff`) | open |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints (`signoff` sdc) | met |
| Outline | about 3:2, long side south, 51% of the free area | core 207.576 x 138.510 um; 53.63% of the free area after routing (R5) | frozen; utilization missed by 0.63 points |
| Southern strip | 7% of the free area over the core width | 7.56 um (5.56 um plus the 2 um halo), no macro in it | met |
| East and west pins | none in the southern 15% of the edge, in both outlines (26.15 um, 18.3% of the base edge) | lowest at 18.8% | met |
| Signal layers | M2 to M7 | routed on M2 to M7; 3,573 router violations left after two passes (R5) | open: route unfinished |
| Static IR drop | at most 3% per rail | 1.29% (9.05 mV) (R5, `signoff` ir, at the M8 feed points) | met (estimate: macro power from the specification's figures) |
| SLVT share | at most 28% of cells | 7.79% (R5, routed) | met |
| Idle standard-cell power | at most 15% of full load | 12.91% (3.605 of 27.932 mW, R5 routed, typical corner, extracted parasitics) | met |
| Cells | about 50,000 | 52,356 synthesized, 64,617 after routing, of which 5,170 hold buffers from the clock-tree stage (R5) | planned size corrected in the plan |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | met, in CI |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 (R5 `make signoff`) | met |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets | met (RTL) |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains (8,858 flops) on R5's final netlist, 1,651 shift cycles at 100 MHz, chain ends off cross-clock loads | met |
| Sign-off checks | SIGNOFF PASS | SIGNOFF FAIL (R5): 20 checks pass; routing, drc, lvs, slack, clocks and electrical fail, and structure and crossings failed on configuration entries that are now corrected and pass alone | open |

**RTL freeze.** The RTL is frozen as of commit 072ecb2; the clock-tree and routing runs called for no RTL change (their misses lie in the clock tree and the route). The outline is frozen with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the reduced-outline revision removes 5.56 um. The plan derives these figures from 51% of the free area at the routed size.

Open work, in order: finish detailed routing (the router needs its full passes, over two hours on this machine); give the gate copies' test-enable pins a repaired scan-enable tree and buffer the ports; balance the clock subtrees again on global-route wires, where some leaves drift about 80 ps apart; stitch the scan chains in the order of the tree's leaves; then an ECO stage on the routed database for the last setup and hold misses, and `make signoff` again with the full route. The reduced-outline revision has not been started. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and in the run records; the main ones are these:

- The route of R5 is unfinished: 3,573 router violations (1,173 of them end-of-line keep-outs on M2), 163 shorts in the LVS trace, and DRC markers of eight rules that stock blocks do not break.
- The gate copies that the clock-tree stage makes join the scan-enable net after that net was buffered, so their SE pins see slews up to 0.615 ns at SS against 0.32 ns, and 45 ports meet logic without a buffer.
- The clock balancing runs on placement estimates only. Its delay chains and the macro gate copies also raised idle power from 12.69% (R4) to 13.16% of full load at the clock tree (estimated).
- About 1,700 scan inputs and the registers behind input ports still take hold buffers, since the chains are stitched by position before the tree is built and the input ports have no minimum input delay.
- Two mutants survive in the main draw: the sequencer's ENTER edge detect (no port shows it, since `cfg_enter` is one clk_cfg cycle and is refused outside RUN), and one of the eight claim positions of the scan engine's compare against a passed-over set, which the hammer run reaches for five of the eight positions. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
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

`make signoff` (`scripts/signoff.sh`) is the full sign-off and runs outside CI. It builds every stage into `build/flow/` (`make gds`: synthesis, floorplan, placement, clock tree, global route, detailed route, fill, stream), writes the power feed points into `signoff/power_sources.toml`, runs `signoff run signoff/rpc.toml` in both modes at every corner, and then the project's own checks on the final database:

| target | script | checks |
|---|---|---|
| `make check-targets` | `scripts/check_targets.tcl` | utilization of the free area (51% within 2 points) and SLVT share (at most 28% of cells) |
| `make clock-skew` | `scripts/clock_skew.tcl` | insertion delay and skew of each gated subtree at SS and FF (figures only, the specification sets no limit) |
| `make idle-power` | `scripts/idle_power.sh` | standard-cell power in the bench's idle window against the workload's, at most 15% |
| `make scan-shift` | `scripts/scan_shift.sh` | shift simulation of every chain on the final netlist, with lengths and inversions traced from the database |
| `make four-state` | `tests/four_state/run.sh` | Icarus run of the RTL from unknown registers, with no control output unknown after each reset alone |

Each of these was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `finish` and `gds`. Every stage keeps its database under `build/flow/` (another folder with `BUILD=`, and `-D flow=` for `signoff`) and runs again only when the content of its inputs changes. `ROUTE_PASSES=N` stops the detailed router after pass N for a first look at a layout (run R5 used 1), and `make picture` writes the routed layout picture into `runs/`. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), ImageMagick's `convert` for `make picture`, and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl
