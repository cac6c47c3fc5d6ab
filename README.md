# Dillweed-RPC

The retention partition controller (RPC) of one 1 MiB system-cache slice, in ASAP7 at 937.5 MHz. It keeps a 128-bit record for each of the slice's 1,024 sets that maps every logical way to its physical way, answers one lookup per cycle from the tag pipeline six cycles later, and on low-power entry moves the dirty lines of the ways that lose power into retained ways (or writes them back to the fabric) before it tells the power controller which data banks may turn off. The block is one flat level, `rpc`, with 16 record macros (fakeram7_128x64) and 2 staging macros (fakeram7_64x256). It is delivered in two outlines: the base revision `rpc`, and the strip revision `rpc_strip`, the same netlist in an outline that gives a 5.670 um strip at its south edge to the data-array partition. Release 1.1 adds an ECO level of each, `rpc_eco1` and `rpc_strip_eco1`, with a dropped-beat interrupt. The RTL of this commit also carries a later fix to the power-down sequence (FLUSH no longer waits for snoops and fills), with which each of the four levels is signed off, though not yet in one release run.

The specification is in [doc/plan.rst](doc/plan.rst) (structure, pipelines, clocking, floorplan and sizes) and [doc/interface.rst](doc/interface.rst) (every port, register and collision rule). The review of the plan is in [doc/design_review.rst](doc/design_review.rst), the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs are recorded in [runs/](runs/).

![routed layout of rpc with the FLUSH rule (run R16): record macros in the north-west, staging macros in the east column](runs/route_r16.png)

## This commit: setup of the strip levels in a clean build

`make signoff` of commit 6b57675 from a clean checkout, run on two machines, built all four levels and failed setup at SS on both strip levels, on one endpoint each, `u_update/init_active` into the enable of the lookup unit's clock-gate copy `u_lookup/u_gate.u_cell_clone1_macro13`:

    rpc_strip:slack:setup/func/SS: -0.001032 ns (at least 0) ... 1 of 19589 endpoints miss
    rpc_strip_eco1:slack:setup/func/SS: -0.001073 ns (at least 0) ... 1 of 19597 endpoints miss

No other failure outside `signoff/pending` was reported from that run. R16 and R17s2 had built the strip revision on R16's base database, whose clock-round buffer sits on another site than a clean build's, so its strip databases differ from the clean build's from the strip script on.

Since commit 772f6cd the finish stage extracts the final database with sign-off once the buffer step has ended, and, where it misses setup or hold, repairs it with the ECO's threshold-voltage swaps (`flow/eco.tcl` with `ECO_DATABASE=final`, applied by `flow/eco_apply.tcl`). On the final database the clock buffers and gates above the launching register of a path that is still within 5 ps of setup then take the next faster threshold voltage, nearest the register first, each kept only if the path gains, the worst setup slack does not fall and hold stays above -3 ps, and the hold swaps run after them. Such a swap clocks every register below that cell earlier, so it is used only where sign-off would otherwise fail. A final database that meets setup and hold is left as it is, so the base builds as before.

Run R18 ([runs/25-release-r18.rst](runs/25-release-r18.rst)) is `make signoff` of commit 6b57675 in a clean checkout on this machine. Its base stages equal R16's and R17b's (global route -31.19 ps, the router's counts, the ECO's +1.30 ps, the buffer step's changes), and on its final database, extracted by sign-off, the round changes nothing (setup +1.57 ps, hold +3.76 ps). With the round's trigger raised to 5 ps in a scratch copy, the data-path and edge swaps found nothing on the lookup gates' enable cone, whose cells are all SLVT, and one clock swap (`clkbuf_4_7__f_u_update/gclk_regs` to SLVT, above 9 registers of the update unit) took setup to +5.17 ps with hold unchanged. R18's strip revision, built at 6b57675 in the same folder, reached the clean build's figure in its ECO (setup -38.35 to -1.03 ps, with its swaps spent), so the miss is the ECO's and not the buffer step's. The round, run by hand on R18's strip final database (the buffer step's output at 6b57675, which carries the miss), gave two clock buffers above `u_update/init_active`'s register SLVT and took setup to +7.10 ps, with hold unchanged at +4.03 ps. Sign-off's timing check on the repaired database passed every setup and hold item (`setup_slack_ns=0.007104 hold_slack_ns=0.004032`), and failed only on the pending rows of the strip items, which it asks to be removed, since nothing failed under them; they are removed. The round has not yet run inside a `make signoff`, the repaired strip database has had no full sign-off, and `rpc_strip_eco1` was not rebuilt on it, so whether its miss, the same path 0.04 ps worse, is gone is expected but not shown. Both stay open under `release_1.1` in `signoff/pending`.

## FLUSH rule, frozen outline and the strip revision's global route

Since commit 6c6023d the sequencer leaves FLUSH once relocation's own work is done: no lock entry, no move commit queued or in the update stages, no scan update in the update stages, and no relocation write waiting in a record bank's buffer ([doc/interface.rst](doc/interface.rst), Power-state sequence). Snoops and fills granted after ENTER no longer hold it. The change is in `rtl/rpc_update.sv` (8 flops that mark relocation writes in the bank buffers) and changes the RTL of all four revisions, and `eco/eco1.patch` applies to it with the same changes. The flow sets the core to the frozen 207.576 x 138.510 um (`core_size` in `flow/config.tcl`), and the floorplan check in CI fails when the core or die differs from the frozen figures in either direction.

Since commit 29845c2 the strip revision's global route gives the router each net's slack on the placement estimate, routes the most critical tenth of the nets first and chooses their layers by resistance (`STRIP_CRITICAL_NETS`), and since commit 8f1b865 its global-route stage leaves registers on a leaf net that the buffer step's clock round has split. Neither changes what the base's global route does: the first applies to the strip revision alone, and the base's stage finds no such buffer, since its buffer step runs later.

**Closed.** All four levels are signed off with this RTL in separate runs, R16, R16e1, R17s2 and R17se1, though the strip levels missed setup in a clean build of commit 6b57675 (above). Run R16, `make signoff LEVELS=rpc` of commit 2a5ff9e in a clean checkout ([runs/23-release-r16.rst](runs/23-release-r16.rst)), built the base from synthesis and gave SIGNOFF PASS 2 hours 15 minutes after the start, and the project's own checks and views passed. `rpc_eco1` was then built in the same checkout by `make eco1`, with the `flow/eco1.tcl` of commit 5a0e2fc, and signed off with its checks by the steps of `scripts/signoff.sh` run by hand (run R16e1). Run R17s2 ([runs/24-strip-r17s.rst](runs/24-strip-r17s.rst)) built the strip revision by `make` at commit 8f1b865 on R16's base database, in a second checkout, and signed it off with its checks by the same steps run by hand, and `rpc_strip_eco1` was built on it by `make strip-eco1` in the same checkout and signed off the same way (run R17se1). None of the four is the product of one `make signoff`:

    SIGNOFF PASS rpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_strip_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's lock check was not applicable because no locked limits stood beside that checkout. They stood beside it for the other levels, whose lock checks passed, and the committed limits file equals them. `runs/signoff.csv` holds R16's figures for `rpc` and `rpc_eco1` and R17s2's for `rpc_strip` and `rpc_strip_eco1`.

| Target | Limit | `rpc`, run R16 | `rpc_eco1`, run R16e1 | `rpc_strip`, run R17s2 | `rpc_strip_eco1`, run R17se1 |
|---|---|---|---|---|---|
| Setup at SS, 937.5 MHz, func and shift | slack at least 0 | +1.4 ps (TT +146.6, FF +216.3); -28.5 ps before the ECO's 92 swaps | +1.4 ps | +6.5 ps (TT +148.5, FF +206.8); -91.0 ps before the ECO's 35 swaps; -1.03 ps in `make signoff` of 6b57675 | +6.4 ps; -1.07 ps in `make signoff` of 6b57675 |
| Hold at SS and FF | slack at least 0 | +4.0 ps at FF, +10.3 ps at SS | +2.6 ps at FF, +10.0 ps at SS | +3.3 ps at FF, +16.9 ps at SS | +3.3 ps at FF, +14.2 ps at SS |
| Frozen against the start | as configured | | ports, pins, pin order, outline, placement: 32 cells added, 0 removed, moved or resized, 182 nets rerouted | ports, logic, pin order: 0 changes against `rpc` | as `rpc_eco1`: 33 cells added, 0 removed, moved or resized, 197 nets rerouted |
| Strip check | strip, macros, pins | | | pass: 18 of 18 macros, 548 pins kept, 623 moved 5.670 um | pass, the same figures |
| Slew, capacitance, fanout | 320 ps slew | no pin over | no pin over | no pin over (283.4 ps at most) | no pin over |
| Clock at the registers | slew at most 60 ps at TT; port registers inside the port window | 46.2 ps; 43.8 ps against 53.3 ps | 46.2 ps; 43.8 ps | 34.0 ps; 37.7 ps | 34.1 ps; 37.8 ps |
| Wire, router violations, LVS, DRC | M2 to M7, none, clean, no class beyond a stock block's | 619,906 um, 0, clean, none on the sampled windows | 620,422 um, 0, clean, none on the sampled windows | 635,264 um, 0, clean, none on 62 of 308 windows | 635,726 um, 0, clean, none on 62 of 308 windows |
| Static IR drop | at most 3% per rail | 1.55% (estimated: macro power from the specification's figures) | 1.55% | 1.63% | 1.63% |
| Utilization, SLVT share | 51% (55% strip) within 2 points; at most 28% | 50.92%, 8.56% | 50.94%, 8.55% | 54.89%, 8.72% | 54.92%, 8.72% |
| Idle standard-cell power | at most 15% of full load | 12.01% (3.213 of 26.744 mW, TT) | 12.03% (3.218 of 26.749 mW, TT) | 11.90% (3.215 of 27.028 mW) | 11.92% (3.222 of 27.035 mW) |
| Scan shift, four-state | every chain; no control output unknown | 18 of 18 chains, 8,866 flops; pass | 18 of 18 chains, 8,870 flops; pass | 18 of 18 chains, 8,866 flops; the base's RTL | 18 of 18 chains, 8,870 flops; pass |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 29 of 30, 18 of 20; 100% lines and branches | 29 of 30, 18 of 20 | 29 of 30, 18 of 20; 100% | 29 of 30, 18 of 20; 100% |
| Cells | about 50,000 | 52,116 synthesized, 58,995 routed | 52,189 synthesized, 59,027 routed | 59,065 routed | 52,189 synthesized, 59,098 routed |

The bench's `exit_enter` run ends with back-to-back snoop probes to retained lines from ENTER, each done 8 to 12 cycles after its response, and requires `tp_off_req` within 5,000 cycles of ENTER while they continue. It fails on the RTL of commit 5f913ff (`tp_off_req still low 5001 cycles after ENTER, with 841 snoops on retained lines granted since`) and passes on this RTL (2,691 cycles). The bench's check of claims at `tp_off_req` holds the new rule (every data access of a claim from then on goes to a retained way) and was seen to fail on a scan that ignores claims. Both Murphi models end FLUSH on relocation's own work and pass, and each fix's counterexample still returns ([doc/plan.rst](doc/plan.rst), Protocol models). The outline check was seen to fail on `tests/cases/check_floorplan/outline_moved.tcl` (`outline FAIL core is 2.16 2.16 209.736 140.94, frozen at 2.160 2.160 209.736 140.670, ...`, exit 1).

**Open.** No single `make signoff` of one commit has signed off the four levels (`signoff/pending`, `release_1.1`), and the strip levels' setup in a clean build is shown met only by hand (above). In R16's folder at commit 8f1b865 (run R17b), make rebuilt the base's global route to a database with R16's content hash, so its detailed route and ECO did not run again, and ran its fill and buffer step again. The buffer step's data rounds equalled R16's, and its clock round placed its buffer on another site (10 nets routed again, not 16). That database gave `SIGNOFF PASS rpc: 28 passed` with the lock check passed (setup +1.6 ps, hold +3.8 ps at FF, clock slew 42.0 ps, IR drop 1.55%, 619,889 um of wire), and its own checks passed (utilization 50.92%, SLVT 8.56%, idle power 12.02%, scan shift 18 of 18 chains). The README's table and `runs/signoff.csv` keep R16's figures for the base. The strip levels of run R17s2 start from R16's base database, whose final database differs from R17b's only in that clock-round buffer's site and the nets routed around it. The databases of the earlier releases are rebuilt from their own commits: release 1.0 from cb8d1b0 and release 1.1 from 5f913ff, at which `eco/eco1.patch` and `flow/eco1.tcl` run as they stand there. Weaknesses:

- The strip revision's routed setup read -91.0 ps where its global route had read -13.4 ps (R17s2), and the ECO's threshold-voltage swaps took up the difference. Global route is still no safe estimate of the routed timing, and a worse miss on a path of SLVT cells would need another route.
- The buffer step's split of a net that drives a port has not run on any database (R17s2 needed no split, and on R16s's database a driver swap sufficed for `lk_rsp_hit`).
- The ECO session's own timing read -1,325.2 ps of setup after its hold rounds in R16s, where a fresh session on its database read -113.3 ps. The difference was not traced, and the ECO's report of its own result is therefore not to be trusted without a fresh timing. It did not recur in R17s or R17s2.
- Late change 1's rule check around the change counts a marker between two rerouted nets as one left to sign-off's rule deck, as it does a marker on one rerouted net (R16e1: one corner-spacing marker between a new net and `u_regs/_020_`, rerouted together, where the router counted none; R17se1: one such marker). Sign-off's deck runs on sampled windows, and whether one held those spots was not read.
- Setup closes by 1.4 ps at SS in the base, below the ECO's aim of 5 ps, and the last setup swaps are on the lookup unit's clock gates, whose swaps move clock arrivals as well as data delays.
- The buffer step after fill reroutes every net that crosses a new buffer, clock nets among them, and such a reroute can lengthen a neighbouring net (run R15c: a net of bank 7 from under 300 ps to 323 ps of slew). It checks the rerouted design again on sign-off's parasitics, up to three rounds, but a miss left after them fails only at sign-off.
- Global route put the slew of a 60-load net of bank 6 at 216 ps, and the routed wires gave 341 ps at SS. Global route's slew figures are not a safe estimate of the routed ones, and the buffer step repairs what they miss.
- The clock round's timing session reads the new nets on the placement estimate and showed hold of -7.73 ps at TT in R16. The routed database with sign-off's parasitics gave +6.89 ps at TT, but the step does not check hold on routed wires itself.
- The global-route stage tells a clock-round buffer from a tree level by the name that the buffer step gives it.
- The bench's tag-pipeline model raises `tp_off_ack` only once every claim has ended, which the interface does not ask, so no run raises `pwr_req` while claims on retained ways are still open.
- Only `exit_enter` has a gap of a read round trip with lock entries held and no commit in the update stages at the end of relocation. The workload run alone would not catch `moves_idle` ignoring the lock table.
- The message model retries mark dirty only on a line that is not valid, not also on a way that is not retained as the interface states. After the scan every line in a way that is not retained is invalid, so FLUSH's rule is not affected.
- The message model took 242 s on six threads beside a layout run, close to the five minutes allowed.


## Release 1.1, in progress

Release 1.1 adds late change 1, an interrupt for dropped read beats (IRQ_STATUS bit 3, ID 0x52504302, [doc/interface.rst](doc/interface.rst), Dropped-beat interrupt), as an ECO of both signed-off revisions: the levels `rpc_eco1` (from `rpc`) and `rpc_strip_eco1` (from `rpc_strip`). It delivers four revisions: `rpc` and `rpc_strip` as in release 1.0 (ID 0x52504301), and `rpc_eco1` and `rpc_strip_eco1` (ID 0x52504302). Release 1.0's RTL, bench, scripts and databases are unchanged, and `make` still builds release 1.0. The RTL and bench change is `eco/eco1.patch`, which make applies to a copy (`make eco1-source`, `make eco1-synth`), and the layout change is `flow/eco1.tcl` (`make eco1`, `make strip-eco1`): 4 scan flops and 29 gates in free sites, both modes timed before routing, and a route of only the touched nets and those crossing the new cells, with every other net held as routing obstructions ([doc/plan.rst](doc/plan.rst), Late change 1; integration notes, Late change 1).

**Release 1.1 is not signed off as a release**: no single `make signoff` of one commit has yet built and signed off all four levels. Run R13, `make signoff` of commit fe5104a in a clean checkout ([runs/19-release-r13.rst](runs/19-release-r13.rst)), rebuilt release 1.0's base with R12's clock-tree database, router counts and sign-off figures, and signed off `rpc` and `rpc_eco1`. Its strip router was killed by the kernel for want of memory, after probe sessions had been started beside it, and the strip levels were then finished in the same build folder, outside `make signoff`'s script, with its own targets and arguments. Every level gave SIGNOFF PASS in both modes with `--record`: `rpc` 1 hour 52 minutes after the start, `rpc_eco1` after 3 hours 4 minutes, `rpc_strip` after 4 hours 37 minutes and `rpc_strip_eco1` after 4 hours 44 minutes, and the project's own checks passed on all four final databases (the strip check on both strip levels). `runs/signoff.csv` holds R13's figures for the four levels. Run R14, `make signoff` of commit 5f913ff in a clean checkout beside other work ([runs/20-release-r14.rst](runs/20-release-r14.rst)), signed off `rpc` again (R12b's variant of the base, setup +3.8 ps, hold +2.0 ps, own checks and views passed) and was stopped unfinished with the strip router in its third pass, before `rpc_eco1`'s sign-off. The figures below are R13's:

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_strip_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

| Target | Limit | `rpc` | `rpc_eco1` | `rpc_strip` | `rpc_strip_eco1` |
|---|---|---|---|---|---|
| Sign-off (`signoff`) | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks, `[frozen]` against `rpc` | PASS, 29 checks |
| Setup at SS, 937.5 MHz | slack at least 0 | +5.7 ps | +5.7 ps | +6.8 ps | +6.8 ps |
| Hold at SS and FF | slack at least 0 | +2.0 ps at FF | +2.0 ps at FF, +2.1 ps at SS | +2.2 ps at FF | +2.1 ps at FF |
| Frozen against the start | ports, pins, pin order, outline, placement | | 33 cells added, 0 removed, moved or resized, 183 nets rerouted | 0 changes against `rpc` | 33 cells added, 0 removed, moved or resized, 176 nets rerouted |
| Wire, router violations, LVS | M2 to M7, none, clean | 621,001 um, 0, clean | 621,323 um, 0, clean | 647,614 um, 0, clean | 647,991 um, 0, clean |
| DRC | no class beyond a stock block's | none on 66 of 330 windows | none on 66 of 330 windows, the change's window among them | none on 62 of 308 windows | none on 62 of 308 windows; the change's own rule check found no marker |
| Static IR drop | at most 3% per rail | 1.29% | 1.29% | 1.31% | 1.31% |
| Clock slew at the registers | at most 60 ps at TT | 51.3 ps | 55.6 ps | 50.6 ps | 51.8 ps |
| Utilization, SLVT share | 51% (55% strip) within 2 points; at most 28% | 51.05%, 8.52% | 51.07%, 8.52% | 55.17%, 8.83% | 55.20%, 8.83% |
| Idle standard-cell power | at most 15% of full load | 12.03% | 12.05% | 11.90% | 11.92% |
| Scan shift | every chain | 18 of 18, 8,858 flops | 18 of 18, 8,862 flops | 18 of 18, 8,858 flops | 18 of 18, 8,862 flops |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Strip check | strip, macros, pins | | | pass: 18 of 18 macros, 548 pins kept, 623 moved 5.670 um | pass, the same figures |

**What is closed for release 1.1.** The change itself: the patched RTL and bench (each kind of drop, back-to-back drops, a drop in the clearing write's cycle, enable and `cfg_irq`, the ID, each reset alone), the layout change on both revisions with no existing cell, macro or pin moved, and the sign-off of each ECO level against the patched RTL's synthesis. The route trial (review row E1) held the router to the touched nets: the ECO levels route 183 nets in about 12 minutes (R13). The layout change's own rule check around the change stops on any marker between the change and other metal; five router-check markers that name one rerouted net alone (`u_regs/_108_`) are reported and not counted, since the signed-off base shows the same kind at seven spots in the same box and sign-off's rule deck, which ran on the window that holds them, finds nothing there (run record, ECO level `rpc_eco1`). The views of every level were written in R13 (`rpc_strip_eco1`'s by the same steps, outside the script, as its sign-off).

**What is open for release 1.1.** One `make signoff` of one commit that builds and signs off the four levels (`signoff/pending`, `release_1.1`); on this machine the four levels need about 4 hours 30 minutes (R13's stage times less the route that was lost; estimated, not run), which fits a working day only if it starts at the day's beginning and nothing else runs beside it: in R14 other work beside it stretched the base's stages from 1 hour 29 minutes to 3 hours 29 minutes. `signoff/pending` also keeps two rows starting 'tool:' for the ECO levels' early runs on the synthesized netlist, which count the scan-port exceptions as matching no path while the chains are not yet stitched (tried again with signoff 1.6d in the CI run of commit e7f3a12: the same). The patched bench's changed-logic mutants: 3 drawn over 15 seeds in run E1, all caught, and six further faults made by hand in the changed lines, all caught; seeds 8, 9 and 10 miss the mutant bar on unchanged logic with release 1.0's bench too. Weaknesses of the change:

- `drt::check_drc` reports different markers for the same layout depending on the box it is given (no marker at the `u_regs/_108_` spot in a 4 by 3.5 um box, five in the change's box), so the layout change's own rule check is only as good as that command on the change's box; sign-off's sampled deck is the judge.
- The scratch route holds every other net as an obstruction, so a rerouted net can only go around them; a change whose nets cannot be routed so fails the step, with no fallback but a full detailed route.
- Release 1.1's run is longer than release 1.0's by the strip ECO level's change and sign-off, which follow the strip revision's route. A detailed router needs up to 28 GB, so a second router or sessions that load a whole database beside it exhaust the machine's 47 GB: in R13 the kernel killed the strip router twice.
- In R14 two `make` processes of the two chains shared a temporary content stamp and the power feed points' step failed (its output, written again afterwards, equals the committed file that the sign-off read); each `make` now writes its own stamp. `rpc_eco1`'s scratch route (up to 19 GB) ran beside the strip router (27 GB) with under 1 GB free; it now waits for the strip ECO level's change, which has not yet been seen in a release run.
- In R13 the run's strip chain, after its failed build, went on to the strip revision's views, whose target built the revision again; `scripts/signoff.sh` now marks a failed level's sign-off, checks and views failed without running them, which has not yet been seen in a release run.

## Release 1.0

Release 1.0 is commit cb8d1b0. Run R12, `make signoff` of that commit in a clean checkout with an empty build folder, built both revisions from synthesis (the strip revision from the base's final database, its ECO included) and gave **SIGNOFF PASS** for each, in both modes:

    SIGNOFF PASS rpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpc_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both final databases, and `runs/signoff.csv` holds both revisions' figures from that run. The base's verdict came 3 hours 37 minutes after the start and the strip revision's 6 hours 15 minutes after the start, and the whole run, views included, ended after 6 hours 45 minutes ([runs/16-release-r12.rst](runs/16-release-r12.rst)). Every figure below is from R12 unless the row says otherwise. The bench, coverage and mutant figures are from R12's sign-off of the base (testbench of commit e933e17, RTL of commit 072ecb2), and the strip revision's sign-off ran the same bench on its own netlist. Figures marked "estimated" rest on wires estimated from placement or global route.

| Target | Limit | `rpc` | `rpc_strip` | State |
|---|---|---|---|---|
| Sign-off (`signoff`) | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks, `[frozen]` included | met |
| Setup at SS, 0.63 V, 100 C, 937.5 MHz | slack at least 0 | +5.7 ps (TT +148.9, FF +214.1), shift met; -40.8 ps before the ECO's 113 swaps | +6.8 ps (TT +144.7, FF +207.4), shift met; -101.2 ps before the ECO's 139 swaps | met |
| Hold at SS and FF | slack at least 0 | +2.0 ps at FF, +4.1 ps at SS | +2.2 ps at FF, +16.2 ps at SS | met |
| Uncertainty, derates | 32 ps setup, 8 ps hold, 5% OCV | in the constraints | the same constraints | met |
| Outline | about 3:2, long side south; 51% of the free area, 55% in the strip revision | core 207.576 x 138.510 um, die 211.896 x 142.830 um; 51.05% of 16,480 um2 | core 207.576 x 132.840 um, die 211.896 x 137.160 um; 55.17% of 15,306 um2 | met |
| Southern strip | 7% of the free area over the core width | 7.56 um kept free of macros | 21 rows, 5.670 um, 7.14%, removed | met |
| Frozen against the base | ports, logic, pin order, macros; north, east and west pins kept, south pins moved in order and pitch | | `[frozen]`: 0 changes; strip check: 18 of 18 macros, 548 pins kept, 623 moved 5.670 um | met |
| East and west pins | none in the southern 15% of the edge | lowest at 26.9 um, limit 20.3 um | the same pins, limit 26.24 um (base frame) | met |
| Signal layers | M2 to M7 | 621,001 um of wire, no router violation, LVS clean | 647,614 um, no router violation, LVS clean | met |
| DRC | no class of marker beyond a stock ASAP7 block's | none beyond a stock block's on 66 of 330 windows | none beyond a stock block's on 62 of 308 windows | met on the sampled windows |
| Static IR drop | at most 3% per rail | 1.29% VSS, 1.20% VDD | 1.31% VSS, 1.20% VDD | met (estimated: macro power from the specification's figures) |
| Clock at the registers | slew at most 60 ps at TT; port registers inside the port window | 51.3 ps; 38.3 ps against 53.3 ps | 50.6 ps; 50.3 ps against 53.3 ps | met |
| SLVT share | at most 28% of cells | 8.52% | 8.83% | met |
| Idle standard-cell power | at most 15% of full load | 12.03% (3.212 of 26.705 mW, TT) | 11.90% | met |
| Lookups per 1,000 cycles (workload) | at least 1,000 | 1,000 | the same RTL | met in the bench |
| Move lines per 1,000 cycles (workload) | at least 500 | 500 | the same RTL | met in the bench |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | | met; the survivor cannot be seen at the ports (below) |
| Four-state check after each reset | no control output unknown | 0 unknown over four resets (RTL) | the same RTL | met |
| Scan shift through every chain | every chain shifts its traced length | 18 of 18 chains, 8,858 flops | 18 of 18 chains | met |
| Cells | about 50,000 | 52,356 synthesized, 59,015 routed | 59,326 routed | planned size corrected in the plan |

**RTL freeze.** The RTL is frozen as of commit 072ecb2, and the outline with it: core 207.576 x 138.510 um (28,751 um2), die 211.896 x 142.830 um (30,265 um2 against the locked limit's goal of at most 30,266 um2), 16,480 um2 of free placement area, and a southern strip of 7.56 um, of which the strip revision removes 5.670 um (21 rows). The plan derives these figures from 51% of the free area at the routed size. Since commit 61d883c the flow sets this core (`core_size` in `flow/config.tcl`) and the floorplan check holds the core and die to it, and since commit 6c6023d the RTL differs from the frozen one by the FLUSH fix (above).

**What is closed in release 1.0.** Both revisions are signed off in release 1.0, in one run of one commit: the routes converge (the base's after pass 7, the strip revision's after pass 13), routing, LVS and DRC find nothing beyond a stock block's markers, setup and hold are met at every corner in both modes, no pin is over the slew or load limits, every port register lies inside its port window, the strip revision's frozen ports, logic and pin order equal the base's, and the project's own checks pass on both. The hand-off views of both revisions (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order) were written by the same run from the signed-off databases. Of `signoff/pending`, the row `release_time` (the run time below) concerns release 1.0; the other rows are release 1.1's.

**Repeats.** A clean build repeats exactly on one machine (R10, R11 and R12 built the same base databases, and R12 S15's strip databases) but not across machines. The same `make signoff` on a second machine of the same kind (run R12b, [runs/17-release-check.rst](runs/17-release-check.rst)) built other databases from the clock-tree repair stage on, where `optimize_mirroring` mirrors two clock delay buffers or not depending on how the stage's threads are scheduled, and it too gave SIGNOFF PASS for both revisions, in 3 hours 40 minutes. The table's figures are R12's. R12b's base setup of +3.8 ps is the thinnest margin that a signed-off database has shown.

**What is open in release 1.0.** Nothing in the targets. The release run took longer than the about six hours asked for on this project's usual machine: the strip revision's verdict came 6 hours 15 minutes after the start and the run ended after 6 hours 45 minutes, on a machine whose base stages ran about 8% slower than in R11 (R12b took 3 hours 40 minutes). Its critical path is two detailed routes in series (the base's 2 hours 0 minutes, then the strip revision's 2 hours 7 minutes, both on fourteen threads), since the strip revision starts from the base's final database. Known weaknesses:

- The clock-tree repair stage is not repeatable across machines: `optimize_mirroring` in `flow/cts_repair.tcl` leaves two clock delay buffers mirrored or not depending on the scheduling of its threads (run C3 on four cores wrote R12b's database, the other three runs R12's), so a build on another machine can differ from R12 from that stage on.
- The margins are thin: setup +5.7 ps at SS and hold +2.0 ps at FF in the base (+3.8 ps of setup in R12b), +6.8 and +2.2 ps in the strip revision, after the ECOs, on sign-off's parasitics. The ECO aims at 5 ps of setup and 2 ps of hold margin, and a slower threshold voltage gives a hold path only a few picoseconds. The strip revision's port registers' clocks lie up to 50.3 ps from the mean, against a window of 53.3 ps.
- Timing both levels flat at the top can read hold inside the block a few picoseconds worse than the block alone, which the block's 2 ps of hold slack would not cover (integration notes, Clocks).
- Global route is not a repeatable estimate of this layout. In the strip revision setup moved from +10.6 ps at global route to -101.2 ps on the routed database (paths into `u_move/wb_data`), which the ECO's 126 setup swaps took up; in the base it moved from -28.2 to -40.8 ps. Earlier, a fresh global route of R8's database read -42.4 ps of hold where the flow's incremental stage read +5.0 ps, and in R9 setup moved from +10.5 to -73.1 ps through the stage's own hold rounds.
- The ECO stage can only swap threshold voltages. An ECO that added cells took 47 minutes a router pass over the whole die on R6 and then stopped with DRT-1231 on a pin it had not touched, and the repair's own global-route updates destroy the routed wires of the nets they touch, so the swaps are found in one session and applied to the routed database in another. Larger hold misses and every slew miss must therefore be met before detailed routing.
- The router is most of the run's time: its first pass leaves about 26,000 violations in the base and 29,000 in the strip revision, and the two routes take about 2 and 2.3 hours on fourteen threads. Its run time depends on the machine's load (R10 routed R11's database to the same counts in 3 hours beside other runs).
- The strip revision's placement and global route run on two threads (`STRIP_THREADS`), the count on which run S15 made the database that was first signed off; a stage repeats exactly only at its thread count, and on fourteen threads that stage has not been routed.
- The strip revision's placement is a script on the base's: it removes the strip's hold buffers and taps, spreads the cells of a band up to 40 um above the old edge (or to the lowest macro's halo) over that band less the strip, and legalizes. No global placement runs, and the band under the record macros holds about 70% of its sites in cells against about 60% in the base. Lifting the strip's cells onto the new lowest row (S14) packed the rows there to 96 to 101% and its route did not converge.
- The floorplan check in CI holds east and west pins above 24.94 um (about 18% of the base edge), which is below the strip revision's limit of 26.24 um; only the strip check, which runs on the strip revision's final database outside CI, holds that limit (the lowest pin is at 26.9 um).
- Three registers hung on upper nets of their clock trees after the clock-tree stage; the global-route stage moves them to the nearest leaf net, and which step of the clock-tree stage leaves them there has not been traced.
- The global router keeps only the clock nets that drive no register to the clock layer range, so leaf nets are routed as signal nets, mostly on M2 and M3; the clock tree is estimated on M5.
- One mutant survives in the main draw: the sequencer's ENTER edge detect made level-sensitive. The register block raises `cfg_enter` for two clk_core cycles only while the sequencer is in RUN, the sequencer leaves RUN on the first of them, and RUN is the only state that reads the edge, so no port can tell the two apart. Two clock-gate enables stuck at 1 change only response fields while their valid is low, which the interface leaves unspecified.
- The four-state check runs on the RTL only. It finds registers that stay unknown after reset, not a missing reset on a register that already holds a known value.
- The Murphi models are cut to one lock entry and one or two sets to finish in five minutes; each states at its top what it leaves out.
- The port rules that the data array and the fabric order accepted writes ahead of later reads, and that the fabric restarts its credits with `rst_core_n`, cannot be tested at the block's ports. The bench's models keep them.
- The limits file `signoff/rpc.limits.toml` gives `cells = 100000`, while the plan sizes the block at about 50,000 cells (corrected to about 65,000 once routed), so the size check's bar (1.5 times that figure) is looser than the plan.
- Flat timing across levels is not needed while the design is one flat level, and no script for it exists.
- DRC ran on a sample of windows that sign-off's deck draws (66 of 330 in the base, 62 of 308 in the strip revision), not on the whole die.

## Building and testing

The test command is `make ci` (it is what `.ci/run` calls). It runs, in this order:

| step | what it runs |
|---|---|
| lock | `signoff lock` |
| function | `signoff run signoff/rpc.toml --only lock,design,bench,coverage,mutants` (the twelve bench runs take about 12 s after a 90 s build) |
| eco1 (beside the rest) | `make eco1-source`, `signoff run signoff/rpc_eco1.toml --only lock,design,bench,coverage`, `make eco1-synth`, and `signoff run --early` on the patched synthesis for `rpc_eco1` and `rpc_strip_eco1` |
| place | `make place`: synthesis, scan swap, floorplan, power grid, placement, scan stitching, timing repair |
| early | `signoff run signoff/rpc.toml --early build/flow/place.odb` |
| floorplan | `make check-floorplan`: outline against the frozen core and die, utilization of the free area (scaled to the routed design), keep-outs, pin sides and zones, macro orientation, scan chains, routing layers |

`make signoff` (`scripts/signoff.sh`) is the full sign-off and runs outside CI, with fourteen threads in every multi-threaded flow step and eight in `signoff`. It builds every stage into `build/flow/` (`make gds`: synthesis, floorplan, placement, clock tree, global route, detailed route, ECO, fill, buffer step, final timing round, stream), writes the power feed points into `signoff/power_sources.toml`, runs `signoff run signoff/rpc.toml --record` in both modes at every corner, then the project's own checks on the final database, and last the views:

| target | script | checks |
|---|---|---|
| `make check-targets` | `scripts/check_targets.tcl` | utilization of the free area (51% within 2 points) and SLVT share (at most 28% of cells) |
| `make clock-skew` | `scripts/clock_skew.tcl` | insertion delay and skew of each gated subtree at SS and FF (figures only, the specification sets no limit) |
| `make idle-power` | `scripts/idle_power.sh` | standard-cell power in the bench's idle window against the workload's, at most 15% |
| `make scan-shift` | `scripts/scan_shift.sh` | shift simulation of every chain on the final netlist, with lengths and inversions traced from the database |
| `make four-state` | `tests/four_state/run.sh` | Icarus run of the RTL from unknown registers, with no control output unknown after each reset alone |

After the base, `make signoff` builds the strip revision and the ECO levels of late change 1 (`rpc_eco1` after the base's sign-off, `rpc_strip_eco1` once the strip revision's final database exists), each with its sign-off and checks; `LEVELS` names the levels to build (`LEVELS=rpc` builds and signs off the base alone). Run R13 ran it once: its base chain passed, and its strip chain was finished outside the script after its router was killed for want of memory (run record). `make strip` builds it into `build/strip/`: `flow/strip.tcl` on the base's final database (the strip's rows, taps and hold buffers go, the south pins move up with the edge, the standard cells of a band up to 40 um above the old edge, or up to the lowest macro's halo, are placed again over that band less the strip, column by column in their vertical order at the band's mean density, then legalization and repair on the placement estimate), then global route, a detailed route of every net, ECO, fill and stream. Its global route gives the router each net's slack on the placement estimate, so that the most critical tenth of the nets are routed first and their layers are chosen by resistance (`STRIP_CRITICAL_NETS=10`, part of the stage's input hash); without it the strip revision's global route sent the lookup clock gates' enable nets round detours and read -121.2 ps of setup (run R16s), and with it +4.3 ps (run R17s). The strip script and the global-route stage run on two threads (`STRIP_THREADS=2`, part of both stages' input hashes), the count on which run S15 made the strip database that was first signed off, and the rest of the strip's flow on fourteen, so that a release run repeats that database exactly (R12 did, stage by stage). With `STRIP_KEEP_WIRES=1`, `flow/strip_wires.tcl` copies the base's routed wires onto every net that the strip left unchanged after the global-route stage and routes the other nets globally again among them; it is off, since it did not shorten the route (runs S12 and S13). The grid is built again on the reduced core with its horizontal straps at the base's places in the chip's frame. Then come the strip revision's feed points, views and sign-off (`signoff/rpc_strip.toml`), and these checks on it:

| target | script | checks |
|---|---|---|
| `make check-strip` | `scripts/check_strip.tcl` | strip height against 7% of the base's free area, macros at the base's positions and orientations, north, east and west pins unchanged, south pins moved up with the edge in the same order and pitch, no east or west pin in the southern 15% of the reduced edge |
| `make strip-targets` | `scripts/check_targets.tcl` with `scripts/strip_targets.tcl` | utilization of the reduced free area (55% within 2 points) and SLVT share |

The routed database's last timing misses are repaired by `make eco`: sign-off extracts the routed database (`signoff run --only parasitics -D stage=route`), and `flow/eco.tcl` repairs on those parasitics by threshold-voltage swaps alone, which keep every cell's outline and pins. Setup is repaired first by swaps to a faster threshold voltage, then hold by swaps to a slower one on the data paths that miss it (each kept only while the swapped cell's output keeps 20 ps of setup slack, and on the capturing register where the data path can give no more). Then the launching registers and the clock gates at the ends of the paths still within 5 ps of setup take a faster threshold voltage (`flow/edge_swaps.tcl`), a clock gate together with the copies that the clock-tree stage made of it, each kept only while hold stays above -3 ps, which the hold rounds that follow take up. `flow/eco_apply.tcl` puts the list of swaps on the routed database, so that every routed wire stands and no router runs. On R15's routed database it made 92 swaps and took setup at SS from -28.5 to +1.3 ps and hold from -6.3 to +2.8 ps in its report (run R16: +1.4 and +4.0 ps at sign-off). After fill, `flow/eco_buffer.tcl` repairs the slews that the routed wires put over the limit less 20 ps, on sign-off's parasitics: a port in the slew report counts as an end of its net, and it first tries the net's driver in the next faster threshold voltage, and otherwise splits the net with a buffer for its farther loads and routes only the changed nets and those crossing the new cell, in a scratch session that holds every other net as an obstruction, followed by a rule check around the change. It runs again on sign-off's parasitics of its result, up to three rounds, and then once for clock nets against the clock slew limit at TT. In R16 it took 30 of the 60 loads of a bank 6 net to a new buffer (341 ps at SS before), swapped one driver in bank 7 to SLVT, and moved 2 of the 13 sinks of the always-on domain's leaf net to a new buffer (83.6 ps at TT before). Sign-off then extracts the final database again, and where it misses setup or hold, `flow/eco.tcl` repairs it as it did the routed database (`ECO_DATABASE=final`), with one more kind of swap after the edge swaps: the clock buffers and gates above the launching register of a path still within 5 ps take the next faster threshold voltage, nearest the register first, on the same terms (`launch_clock_swaps` in `flow/edge_swaps.tcl`). `make views` writes the hand-off views of the base into `build/flow/views/` (see the integration notes).

Each check was seen to fail on a bad input made by a script under `tests/cases/` (or, for the four-state check, by a copy of `rpc_seq.sv` without one register's reset). The strip check failed on `tests/cases/check_strip/macro_pin_moved.tcl`, which moves one record macro by one site and `wb_credit` by one track (`macros FAIL 17 of 18 macros at the base's position and orientation`, `pins FAIL ... 1 differ: wb_credit`, exit 1). The stages can be run one at a time: `make synth`, `floorplan`, `place`, `cts-tree`, `cts`, `groute`, `route`, `eco`, `finish` and `gds`. Every stage keeps its database under `build/flow/` (another folder with `BUILD=`, and `-D flow=` for `signoff`) and runs again only when the content of its inputs changes. `ROUTE_PASSES=N` stops the detailed router after pass N for a first look at a layout (run R5 used 1), and `make picture` writes the routed layout picture into `runs/`. `make bench` runs the testbench alone (`tests/run_bench.sh`, Verilator), and `make model` runs the Murphi models of the lock and update protocol (not in CI; needs Debian's `rumur`).

The project needs these tools as installed on the machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, the ASAP7 platform and the stream utilities of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7` and `$FLOW_HOME/util`, read in place), ImageMagick's `convert` for `make picture`, and for `make model`, rumur and a C compiler.

The floorplan check was seen to fail on a bad input: `tests/cases/check_floorplan/wb_pin_low.tcl` moves `wb_credit` to 16% of the east edge of the placed database, and the check then prints `pins FAIL 1 misplaced, wb_credit is 22.04 um up the east edge, below 24.94 um` and exits 1:

    openroad -no_init -exit tests/cases/check_floorplan/wb_pin_low.tcl
    CHECK_DB=build/flow/cases/wb_pin_low.odb openroad -no_init -exit scripts/check_floorplan.tcl

`tests/cases/check_floorplan/outline_moved.tcl` does the same for the outline check (die one site narrower, core one row taller).
