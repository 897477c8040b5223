# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Routed layout of eco 7c after its antenna stage](runs/antenna.png)

The picture shows eco 7c's antenna stage (`7_antenna`, `runs/eco.rst`), a layout of the RTL as it stood before the port-level repairs below: route 4, main's flow of commit c1f920e with that RTL built from branch r9m-s9 (`runs/route4.rst`), repaired twice on its routed database by the repair stage of this repository (eco 6, then eco 7c), with the four nets left over the antenna rule lifted to Metal5. The twelve 256x64 macros form the staging banks, command store and PRP cache in two columns 320 um apart, and the crossbar sits in the channels between the rows. The CQ staging macro is in the northwest corner.

**The design is not signed off, and its current RTL has no routed layout.** The RTL carries repairs for seventeen defects seen at the ports, each listed with its failing test in `doc/spec.rst`: doorbells behind a paired write, queues created again, the reported SQ head, the SD credit refund, bus master enable, `be_cmd_valid` inside a FIRMWARE command, statuses for ids without a command, the precedence of a failing DONE, BAR0 completion fields, the mode strap and handshake data under reset, `pcie_tx_valid` and `be_wr_valid` falling inside a TLP or a slot transfer, CSTS.RDY held up by a read that waits for bus master enable, a held read that timed out before it was sent, and an MRd held by the link that left after CSTS.RDY fell. Valid is held inside a TLP and a slot transfer by the crossbar's grants by need, two read-ahead entries a bank and R0's skid register (`runs/stream_continuity.rst`), and by a pause of `pcie_rx_ready` for three cycles after each completion of 1 to 5 dwords, so that W0 writes one bank in at most three cycles in a row, and R1 starts a slot only when four beats behind its first one have been read. A read's tag is taken when `pcie_tx` accepts its MRd, the disable ends every read that has not been sent, and CSTS.RDY waits until `pcie_tx` holds no MRd. Two timing changes followed, with no cycle changed: each read port gathers its entries under one-hot registers of the head entry, in place of a mux under a bank copy whose select trees crossed the core (route 8's worst sign-off path, -1.089 ns), and each stage macro's enable and write pins take registers of their own (grt 39's worst path, -1.032 ns). Every bench run passes (12 of 12), the sign-off command's function checks pass, and both revisions' benches pass and their cases fail on the base RTL. The final RTL (commit 140ce19, the same RTL as ee9a9d0) has been placed and globally routed, not detail-routed (`runs/final_rtl.rst`): place 42 meets the -0.375 ns bound after placement at -0.005 ns with the slot claim at +0.102 ns, and grt 41 ends with 59 units of overflow in 33 gcells after repair, at the west and east ends of the hi macro column's channels, over the route stage's guard of 5, and -1.373 ns of setup (`u_cpl_align.aw_dest[0]` to the enable of `prp_cache_hi`, then `bank2_hi`'s outputs to R1 entries). Three attempts on that global route were not kept: a kept gather of each bank's entries (grt 42, 166 units of overflow), and two moves of the banks' capture registers into their channels (place 44 and place 45), after which the legalization in the tree stage moved cells up to 440 to 531 um and the tree stage read -19 to -21 ns. The earlier layouts are of earlier RTL. Route 8 (commit 5f555a7) reached 0 router violations in its first detailed route, where sign-off's parasitics and slack checks give -1.089 ns of setup and -0.047 ns of hold before repair, and its antenna reroute was stopped unfinished (`runs/claim_gather.rst`). Eco 10 (route 7, commit d66af5a) misses setup by 0.909 ns at sign-off on the slot claim, and of its layout checks 18 pass while antenna (1 net), electrical (5 sram outputs over 64 fF, 4 slew pins) and rtl fail (`runs/signoff_eco10.rst`); the rtl check failed on flip-flops that synthesis had merged, which synthesis now keeps apart, and it passes on a netlist synthesized so (`runs/rtl_check.rst`). The best database of the RTL before the port-level repairs is eco 9 (`7_eco4`): sign-off's parasitics and slack checks pass on it (setup +0.002 ns, hold +0.010 ns), its full run was not made, and its insertion delay at slow is 3.020 ns, over the 3.0 ns limit (`runs/eco.rst`). `nfe`, `nfe_reva` and `nfe_revb` are still to be laid out and signed off on the current RTL. Layout figures not marked as sign-off's come from the project's flow and use placement or global-route estimates at sign-off's layer RC. What is met and what is open is listed below and in `signoff/pending`.

**The RTL is frozen** at commit b37e6af (`doc/spec.rst`, section RTL freeze). A later change under `rtl/` needs a reason from a report, a review finding or a failing test, and is listed in that section. Seven units have changed since, each with its path as the reason: per-macro control registers in `stage_xbar` and a part-select fix in `read_port` (route 1's worst sign-off path and its gate-level simulation failures), shorter logic in the `cmd_exec` issue path, `cpl_align`, `host_dma` and `queue_mgr` (place 15's worst paths), the `entry_error` flags of `cmd_exec` (grt 17's worst path), and four changes in `cmd_exec` and `prp_walker` (grt 20's worst paths), with no cycle changed at the ports. Seventeen repairs of defects seen at the ports, a start rule of R1 found by a review of one of them, one timing change of the completion writer, counters in six units that step from registered ANDs (place 40's worst path and ripples of the synthesized netlist), and the read ports' one-hot data selects and the stage macros' enable and write registers (route 8's and grt 39's worst paths) followed, each with its failing test or report. At 46% utilization the frozen netlist gives a core of 2793.60 x 1746.36 um and a die of 2813.76 x 1769.04 um (4,977,654 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= -0.375 ns after placement, >= 0 at sign-off | final RTL (commit 140ce19): -0.005 ns after placement (place 42), met; -1.373 ns at global route (grt 41, `u_cpl_align.aw_dest[0]` to the enable of `prp_cache_hi`), not detail-routed. RTL of commit 5f555a7: -0.608 ns after placement (place 40, on the LBA ripple that the counter change removed), not met; -1.032 ns at global route (grt 39). RTL of commit d66af5a: -0.020 ns after placement (place 36), met; -1.437 ns at global route (grt 35); eco 10 at sign-off -0.909 ns (41 endpoints, `slot_mgr.busy[0]` to `request[3]`), not met; hold +0.043 ns. RTL before the crossbar change: -0.186 ns after placement (place 34). RTL before the port-level repairs: eco 7c and its antenna stage at sign-off: -0.164 ns (3 of 32,490 endpoints, TNS -0.29 ns), not met, on `stage_xbar.grant_r0[1]` to bank3_lo `A_ADDR[4]`, `cpl_align.hold_valid` to `al_data[95]` and the command store's read to `cmd_exec.event_low[30]`. Eco 9, sized twice at sign-off's parasitics: +0.002 ns at sign-off (parasitics and slack checks only), met. Eco 8, sized once: -0.004 ns at sign-off on two endpoints (`prp_walker.slot_finished[30]`, `cmd_exec.issue_beat[18]`; TNS -0.008 ns), not met. Eco 6 (full run): -0.217 ns (22 endpoints); eco 5: -0.398 ns; route 4 before repair -1.133 ns. After placement -0.322 ns (place 31) and -0.345 ns (place 30, route 4's), met | place 42, grt 41 (`runs/final_rtl.rst`), place 40, grt 39 (`runs/claim_gather.rst`), place 36, grt 35 (`runs/stream_continuity.rst`), place 34, eco 9, eco 8, antenna stage, eco 7c (`runs/eco.rst`), eco 6 (`runs/signoff_eco6.rst`), eco 5, route 4, place 31, place 30 |
| hold, 50 ps uncertainty, fast corner | hold >= 0 | met at sign-off at every corner in both modes on eco 9 (+0.010 ns), eco 8, eco 7c (+0.010 ns at fast) and its antenna stage, eco 7 (+0.016 ns), eco 6 (+0.035 ns) and eco 5; route 4 before repair -0.074 ns at slow and -0.057 ns at fast | antenna stage, eco 7c, eco 7, eco 6, eco 5, route 4 |
| recovery and removal in both modes | slack >= 0 | met at sign-off on eco 5 and route 4, with the reset ports timed from their clock's ideal edge within the 7.5 ns bound | eco 5, route 4, route 3 (`runs/route3.rst`) |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | CI |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | CI |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | project's clock report with sign-off's SPEF, eco 7c, its antenna stage and eco 9: 3.020 and 0.469 ns at slow, insertion not met; 1.998 and 0.364 ns at typ and 1.417 and 0.305 ns at fast, met. Eco 7: 3.105 ns at slow; eco 6 and eco 5: 3.128 and 0.577 ns; route 4: 3.130 ns. Three attempts in the repair stage; 184 registers of many taps lie between 3.000 and 3.020 ns, and channel C's high tap, whose path from the trunk's spur C has no delay cell, sets the latest (`clock_skew`) | antenna stage, eco 7c, eco 7, eco 6, route 4 (`runs/eco.rst`) |
| outline 1.6:1, 46% starting utilization | die area at most 4,977,654 um² (fixed at the RTL freeze) | core 2793.60 x 1746.36 um (1.600), die 2813.76 x 1769.04 um, held by `.ci/check_floorplan.tcl`; the current RTL fills 49.1% at the floorplan, over 46 +- 2, since the outline is fixed and the crossbar's read-ahead entries added about 3,300 instances (`floorplan_utilization`); 46.3% at the freeze, 64% routed on route 4 | CI, place 42, route 4 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| global route without overflow | | final RTL: 131 units in 90 gcells at the first route and 59 in 33 after repair (grt 41), at the ends of the hi macro column's channels A and B, over the route stage's guard of 5, not met; 166 in 135 after repair with a kept gather of each bank's entries (grt 42, taken back). RTL of commit 5f555a7: 22 units in 22 gcells at the first route and none after repair (grt 39). RTL of commit d66af5a: 5 units in 5 gcells of channel A after repair (grt 35), which route 7 cleared with the stage's guard raised to 5 units. RTL before the port-level repairs: none after repair in grt 33 and in grt 29 (route 4's base); grt 30 to grt 32 reported the first route's 4 to 6 units again after repair, a stale report (`runs/congestion_report.rst`) | grt 41, grt 42, grt 39, grt 35, grt 33, grt 29 to grt 32 |
| detailed route | no violation, no antenna | RTL of commit 5f555a7: route 8 0 router violations in its first detailed route, 344 antenna nets before the antenna rounds, whose reroute had not converged (225 violations) when it was stopped; no final database. RTL of commit d66af5a: route 7, 0 router violations and 5 antenna nets after the stage's rounds; its repair eco 10 has 1 antenna net at sign-off. Route 5 (main's flow, RTL before the repairs): 0 router violations, 3 antenna nets after the stage's rounds, sign-off not run. Route 4, eco 5, eco 6, eco 7, eco 7c, its antenna stage and eco 8: no router violation; sign-off's routing check passes on all of them and DRC on route 4, eco 5, eco 6 and eco 7c; antenna at sign-off: met on eco 7c's antenna stage and on eco 8 (the stage lifts the wires over the limit to Metal5), 4 nets on eco 7c, 5 on eco 7, 3 on eco 6, 4 on eco 5 and 5 on route 4 | route 8, route 7, eco 10, antenna stage, eco 8, eco 7c, eco 7, eco 6, eco 5, route 4 |
| static IR drop <= 3% per rail | | 0.152% (1.83 mV) at sign-off on route 4 and on eco 5, from the feed points of `signoff/power_sources.toml` | route 4, eco 5 |
| about 52,000 cells (corrected estimate), NUM_TAGS 16 to 48 | at most 62,000 | current RTL: 57,992 instances in the netlist after the floorplan at NUM_TAGS 16 (57,560 before the counter and timing changes, 54,275 before the crossbar change, 52,864 before the port-level repairs; 52,709 recorded at the freeze) | place 42, place 36 |
| 4 KB page in at most 280 cycles, one beat a cycle each way | `bench_page_cycles` <= 280 | 275 each direction on the current RTL; mixed one to one at the specification's throughput conditions about 300 to 340 cycles for a read page and a write page with each kind on its own queue, depending on how the host groups its commands and doorbells (303 to 327 over five host models and seeds 1 to 10), and 304 to 311 with both kinds on both queues (353 and 297 before the crossbar's grants by need), 304 to 336 in the workload's own mixed figure over the same seeds, over the 285 that the link sets, a miss (`mixed_page_rate`) | workload run, `scripts/mixed_rate.sh`, commits be53ae4 and 3520c69 (RTL of commit 3515b63) |
| bench, coverage and mutants | every run passes, 90% of lines and branches | current RTL: every run passes, coverage and mutants pass (survivors 1, 6 and 16, and 96 in control logic) | sign-off function checks on commit ee9a9d0 (the RTL of 140ce19), and in CI |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in every bench run | bench |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | +0.258 ns at sign-off on eco 5's first route, not met; revision A's reserve adds 0.168 ns. With the claim loop drawn together at placement: +0.297 ns after placement on commit d66af5a (place 38), where the claim left the three worst paths of grt 37 (-0.963 ns), +0.064 ns after placement on commit 5f555a7 (place 40) and +0.102 ns on the final RTL (place 42); eco 10, without it, -0.909 ns at sign-off | eco 5, place 38, place 40, place 42, eco 10, `runs/revisions.rst`, `runs/claim_gather.rst`, `runs/final_rtl.rst` |
| scan, ten chains | every chain shifts | all ten chains (15,130 flops, 3,670 shift cycles) shift unchanged through the final netlists of route 4, eco 5, eco 6, eco 7, eco 7c, its antenna stage and eco 9 (`scripts/scan_shift.py`) | route 4, eco 5, eco 6, eco 7, eco 7c, antenna stage, eco 9 |
| sign-off | SIGNOFF PASS | current RTL: the function checks pass (design, bench, coverage, mutants; lock passes only from the project's own checkout), and it has no repaired routed layout. RTL before the port-level repairs: eco 7c's antenna stage: 23 checks passed (antenna, LVS, routing, electrical, equiv, power, bench, coverage among them) and slack failed (setup -0.164 ns) before the machine's memory ended the run; DRC, gatesim, IR drop, mutants, rtl and goals did not run. Eco 7c: SIGNOFF FAIL, 28 checks passed (DRC, LVS, routing, electrical, gatesim, IR drop and power among them), antenna (4 nets) and slack (setup -0.164 ns) failed; run without `--record`. Eco 6: SIGNOFF FAIL, 27 checks passed, antenna (3 nets) and slack (setup -0.217 ns) failed, figures in `runs/signoff.csv`. Eco 9: parasitics and slack pass (`--only`), full run not made | `runs/stream_continuity.rst`, antenna stage, eco 7c (`runs/eco.rst`), eco 6 (`runs/signoff_eco6.rst`), eco 5 (`runs/signoff_eco5.rst`), route 4 (`runs/route4.rst`) |
| revision A (admin reserve) | SIGNOFF PASS on the base, at most 200 cells added and 2% moved | patch applies to the final RTL (commit 140ce19) with the project's patch command, its bench passes there (12 of 12 runs), its case fails on that base RTL with its own message, and the sign-off command's function checks pass on its patched copy (lock, design, bench, coverage, mutants, survivors 1, 6, 16 and 96); on eco 7c's antenna stage its layout adds 138 cells (three of them diodes), moves none of 86,189 and routes with 0 violations and 0 antenna nets; its full run passed lock, design, size, structure and frozen and was then ended by the machine's memory; not signed off | `runs/revisions.rst` |
| revision B (PRP offset check) | as revision A | patch applies to the final RTL (commit 140ce19) with the project's patch command, its bench passes there (12 of 12 runs), its case fails on that base RTL with its own message, and the sign-off command's function checks pass on its patched copy (lock, design, bench, coverage, mutants, survivors 1, 6, 16 and 96); on eco 7c's antenna stage its layout adds 240 cells, over the 200-cell goal (copied note-status cones of `cmd_exec`, 8 repair buffers, 14 diodes), removes 164, moves none and routes with 0 violations and 0 antenna nets; its full run (stopped after 14 checks to free memory) passes equiv, LVS and frozen and fails electrical (12 pins, the worst on its own cells), parasitics (6 nets with no or partial parasitics), crossings (one unlisted crossing) and slack (setup -2.484 ns into `prp_walker.list_offset_bad`, hold -0.123 ns); not signed off | `runs/revisions.rst` |

## Open items

- The current RTL is to be laid out and signed off for `nfe`, `nfe_reva` and `nfe_revb`. Place 42 meets the bound after placement (-0.005 ns). Grt 41 ends with 59 units of overflow in 33 gcells after repair, over the route stage's guard of 5, at the west and east ends of the hi macro column's channels A and B, and -1.373 ns of setup; it was not detail-routed. Global placement puts the read ports' capture registers of banks 2 and 3 more than 100 um from their pins (their outputs then run to channel A), and moving them into channel B, or every bank's captures into its channel, overfilled the channels once the clock trees and repair buffers came in (place 44 and place 45, `runs/final_rtl.rst`), so the next step is in the floorplan's channels or in where global placement puts the crossbar's registers, not in repair. `flow/eco.tcl` was last run on route 7 (eco 10), and `flow/antenna.tcl` and `eco/revision.tcl` on eco 7c, whose base is route 4 of the RTL before the repairs (`make_signoff`, `routing`).
- The current RTL fills 49.1% of the core at the floorplan, over the 46% +- 2 at which the outline was fixed at the RTL freeze. The die area is a locked goal, `NUM_TAGS` is at its least, and the read-ahead entries and skid register that the continuity rules need added about 3,300 instances, so the floorplan check passes this item as open while the outline stays the frozen one (`floorplan_utilization`).
- Reads and writes mixed one to one take about 300 to 340 cycles for a read page and a write page under the conditions of the specification's throughput section with each kind on its own queue, depending on how the host groups its commands and doorbells, and 304 to 311 with both kinds on both queues, over the 285 that the link sets (`mixed_page_rate`; 303 to 327 over five host models and seeds 1 to 10, `scripts/mixed_rate.sh`). On the RTL before the crossbar's grants by need (353 and 297) the event engine of `cmd_exec`, the in-order issue of four-command groups and the back-end write stream's gaps set it, not the link; the first two remain.
- On the RTL before the repairs setup at sign-off is met on eco 9 (+0.002 ns, with sign-off's parasitics and slack checks only) and missed by 0.004 ns on eco 8 (`grt_setup`). The routed tree's insertion delay at slow is 3.020 ns, over the 3.0 ns limit, with skew 0.469 ns; the latest registers are on channel C's high tap, whose path from the trunk's spur C has no delay cell (`clock_skew`). The slot claim has +0.258 ns at sign-off on eco 5's first route, against +2.0 ns (`slot_claim_slack`).
- Neither revision is signed off. On eco 7c's antenna stage both routed with 0 violations and 0 antenna nets and moved no base cell; revision B added 240 cells against a goal of 200 and its full run failed electrical, parasitics, crossings and slack (`revisions`).
- Weaknesses found and not repaired: a doorbell that reaches `queue_mgr` within two cycles after its queue's enable rises is ignored (firmware enables a queue before the host can ring it); a DONE for an active id on a slot that the id does not hold is acted on; the pause of `pcie_rx_ready` costs up to three input cycles for every completion of 1 to 5 dwords, whichever bank it writes (part `tx_stream`, unaligned Writes with reads split at every 64 bytes, takes 8.3% longer); a tag can still time out while its MRd waits in the output registers of `pcie_tx` with `pcie_tx_ready` held at 0 for more than an epoch, and such an MRd then keeps CSTS.RDY at 1 after CC.EN is cleared until the link takes it; a completion of a read sent before RDY fell must reach the block before CC.EN is set again, since the reads after the enable take the lowest free tags; a submission fetch that fails after CC.EN is cleared does not set CSTS.CFS.
- Mutants 1, 6, 16 and 96 survive on the current RTL, within the mutant check's bars. 6, 16 and 96 cannot be told apart at the ports by a reading of the RTL, and 1 costs an idle cycle after an MRd that no limit holds (`doc/design_review.rst`). Mutant 0 (`post_state[0]` stuck at 0 in the drop compare of `cq_writer`), new in the sample of this RTL, is killed by part `disable_cq_drop` of run `disable`, which failed on a mutated copy with CSTS.RDY still 1 317 cycles after CC.EN was cleared, and the mutant check of commit 0a61fba no longer lists it.
- `v1.0` is not tagged.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks (open items are listed in `signoff/pending`), the four-state reset check and its planted fault, the reset skew check, the crossbar's unit test, synthesis and the flow through global placement, the floorplan and scan check with its planted faults, and the early constraint check on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | the two Murphi protocol models and their counterexamples (installs rumur, outside CI) |
| `make synth`, `floorplan`, `gpl`, `place` | the flow stages; each reruns only when the content of its inputs changed |
| `make picture` | the placed layout picture |
| `make cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, and the final database and GDS |
| `make eco`, `eco2` | sign-off's parasitics of the final database, the repair on the routed database and its GDS (`7_eco`); `eco2` repairs `7_eco` again into `7_eco2` |
| `make eco3`, `eco4`, `antenna` | `eco3` repairs `7_eco2` again after taking out the runs of three or more `buf_1` and `buf_2` repeaters on its failing paths (`ECO_REPAIR=chains`, `7_eco3`), `eco4` sizes cells on the worst paths of `7_eco3` at sign-off's parasitics (`ECO_REPAIR=sizing`, `7_eco4`), and `antenna` lifts the wires over the antenna limit in `7_eco4` to Metal5 (`7_antenna`, `flow/antenna.tcl`) |
| `make signoff` | the flow to GDS, the sign-off command on it with `--record`, the clock report and scan shift of the final database, then revisions A and B made on it and signed off (`FINAL=7_eco`, `7_eco2`, `7_eco3`, `7_eco4` or `7_antenna` for a repaired one; not yet run end to end) |
| `make clock-report`, `clock-report-fault` | insertion delay and skew at every corner (`CLOCK_STAGE=4_cts` for the clock-tree database), and its planted faults |
| `make scan-shift`, `scan-shift-fault` | shifts patterns through every scan chain of a netlist (`SCAN_NETLIST=`), and its planted faults |
| `make power-sources` | writes the IR-drop feed points of `signoff/power_sources.toml` from the placed grid |
| `make fourstate` | four-state reset check in Icarus |
| `make xbar-unit` | `stage_xbar` alone under W0 streams at the limit of the `pcie_rx` pause, 24 runs (half of them with `r1_ready` low one cycle in four) in which R1 must keep valid inside every unit (`tests/xbar/run.sh`, which also takes another RTL folder) |
| `make reset-skew` | the mode strap and the ring request fields against resets that reach their flops at different times, in Icarus |
| `make reva-bench`, `revb-bench` | applies a revision's patch to a copy in `build/REV/src` and runs its testbench there |
| `make reva-base-fails`, `revb-base-fails` | the revision's new case on the base RTL, which must fail with its own message |
| `make reva-function`, `revb-function` | the sign-off command's function checks on the patched copy |
| `make reva-claim-path` | what the admin reserve adds to the slot claim, from synthesis of the base and of revision A |
| `make reva-layout`, `revb-layout` | the revision's logic copied into the base's routed database (`BASE_BUILD=`, `BASE_STAGE=` 6_final, 7_eco, 7_eco2, 7_antenna or 7_antenna3, `BASE_COMMIT=`), routed, its antenna violations lifted and streamed (`eco/revision.tcl`, `flow/antenna.tcl`) |

Outputs go to `build/` (or `FLOW_BUILD=`), which a checkout does not contain. `THREADS=` sets the thread count of every stage.

### Hand-off views

`make views` writes the views of the routed block into `build/nfe/views/` (or `FLOW_BUILD=`). Like `make signoff` it takes `FINAL=`, for the repaired database (`7_eco`) or a revision's. The views are build outputs and are not committed. They were built for eco 6 (each view file made by name with `FLOW_BUILD=build/r12 FINAL=7_eco`, since that build comes from route 4's flow), and the views check passes: the Liberty views give `clk_core`'s tree as 2.329 to 2.971 ns at slow, 1.502 to 1.899 ns at typ and 1.026 to 1.328 ns at fast.

| file | contents |
|---|---|
| `nfe.gds` | layout, a copy of the final GDS |
| `nfe.lef` | abstract with every pin, the TopMetal1 supply stripes and obstructions over the die on Metal1 to TopMetal1 |
| `nfe_slow.lib`, `nfe_typ.lib`, `nfe_fast.lib` | timing views in mode `func` at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C |
| `nfe.v` | final netlist without fillers |
| `nfe_slow.spef`, `nfe_typ.spef`, `nfe_fast.spef` | the sign-off command's extraction of the same database |
| `nfe_func.sdc`, `nfe_shift.sdc` | constraints of each sign-off mode, with port delays from the mean clock arrival at every corner |

Each timing view is written in an OpenROAD session that has only its own corner loaded, because with two corners loaded the fast view takes the slow corner's clock-to-output (3.296 ns for 1.407 ns on `pcie_tx_valid` of route 1). The clock ports have no driving cell while a view is written, which would otherwise add 32 ps to every `clk_core` arc. The views carry no derate and no output load, so the top applies its own. The abstract has no antenna values, so the top places antenna diodes at the block's inputs.

`make views` ends with `make views-check`. It checks that every file is present and not empty and that each timing view reads and has cell `nfe` with the netlist's ports and supply pins. It also checks that the abstract has the die size and every port, and that each output's `clk_core` clock-to-output falls from slow to typ to fast. `make views-fault` shows the check failing on a folder with planted faults. The views of route 1 (not signed off) give a `clk_core` clock-to-output of 2.930 to 4.401 ns at slow, 1.903 to 2.774 ns at typ and 1.316 to 1.869 ns at fast, at 1 fF.

## Tools

The project needs the installed tools and nothing fetched at build time: the `signoff` command (the project's sign-off, which only SIGNOFF PASS signs off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs the Debian package rumur.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, formats, registers, resets and colliding requests
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: the table of runs and their records
