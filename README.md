# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Routed layout of route 9](runs/route9.png)

The picture shows route 9, the detailed route of the current RTL before its repairs (place 46 and grt 43, `runs/route9.rst`). The twelve 256x64 macros form the staging banks, command store and PRP cache in two columns 320 um apart, and the crossbar sits in the channels between the rows. Channel B, between the second and third rows, is 200 um tall. The CQ staging macro is in the northwest corner.

**The design is not signed off.** The RTL carries repairs for seventeen defects seen at the ports, each listed with its failing test in `doc/spec.rst`: doorbells behind a paired write, queues created again, the reported SQ head, the SD credit refund, bus master enable, `be_cmd_valid` inside a FIRMWARE command, statuses for ids without a command, the precedence of a failing DONE, BAR0 completion fields, the mode strap and handshake data under reset, `pcie_tx_valid` and `be_wr_valid` falling inside a TLP or a slot transfer, CSTS.RDY held up by a read that waits for bus master enable, a held read that timed out before it was sent, and an MRd held by the link that left after CSTS.RDY fell. Valid is held inside a TLP and a slot transfer by the crossbar's grants by need, two read-ahead entries a bank and R0's skid register (`runs/stream_continuity.rst`), and by a pause of `pcie_rx_ready` for three cycles after each completion of 1 to 5 dwords, so that W0 writes one bank in at most three cycles in a row, and R1 starts a slot only when four beats behind its first one have been read. A read's tag is taken when `pcie_tx` accepts its MRd, the disable ends every read that has not been sent, and CSTS.RDY waits until `pcie_tx` holds no MRd. R1 goes ahead of R0 only with a read that can capture, so that a back end that holds `be_wr_ready` low cannot stop `pcie_tx` inside an MWr. Two timing changes followed, with no cycle changed: each read port gathers its entries under one-hot registers of the head entry, in place of a mux under a bank copy whose select trees crossed the core (route 8's worst sign-off path, -1.089 ns), and each stage macro's enable and write pins take registers of their own (grt 39's worst path, -1.032 ns). Every bench run passes (12 of 12), the sign-off command's function checks pass, and both revisions' benches pass and their cases fail on the base RTL. The current RTL (that of commit 3515b63; `rtl/` has not changed since commit 4fc521b) is laid out as route 9: place 46 meets the -0.375 ns bound after placement at -0.045 ns, grt 43 has no overflow after repair, and the detailed route ends with 0 router violations and 1 antenna net (`runs/route9.rst`). Two repairs on the routed database at sign-off's parasitics (eco 11 and eco 12, `make eco` and `make eco2`) take setup at sign-off from -0.847 to -0.295 ns and hold from -0.193 to +0.010 ns. Eco 12 still misses setup on 36 endpoints, has 8 antenna nets and 3 sram pins over their slew or capacitance limits, and passes routing, placement, the clock report (2.922 ns of insertion delay and 0.431 ns of skew at slow) and the scan shift. A full sign-off run on route 9 passes lock, design, size, structure, equiv, crossings, LVS, placement, parasitics and corners, and fails antenna (1 net), electrical and slack; each failing item stands in `signoff/pending` under its sign-off key with its figure, and the DRC, gatesim, rtl, power and IR checks did not reach a verdict in a run here. The next repair stages (`make eco3`, `eco4` and `antenna`) have not been run on this layout. Both revisions are laid out on route 9's database with 0 router violations and 0 antenna nets, and move no cell of the base. Sign-off's crossings, frozen, parasitics, slack, electrical, antenna, routing, placement and goals checks on them pass crossings, frozen, parasitics, antenna, routing and placement and fail slack and electrical as the base does; revision A's claim misses setup by 1.247 ns, and revision B adds 278 cells against the goal of 200 and leaves 11 drivers over the fanout limit. Their function, proof, DRC and LVS checks have not been run on this RTL. Layout figures not marked as sign-off's come from the project's flow and use placement or global-route estimates at sign-off's layer RC. Layouts of earlier RTL are recorded in `runs/`. The repair stages that made eco 9 of the RTL before the port-level repairs (an antenna stage, two sizing passes and the antenna stage between them) run at commit 05e0d38. What is met and what is open is listed below and in `signoff/pending`.

**The RTL is frozen** at commit b37e6af (`doc/spec.rst`, section RTL freeze). A later change under `rtl/` needs a reason from a report, a review finding or a failing test, and is listed in that section. Seven units have changed since, each with its path as the reason: per-macro control registers in `stage_xbar` and a part-select fix in `read_port` (route 1's worst sign-off path and its gate-level simulation failures), shorter logic in the `cmd_exec` issue path, `cpl_align`, `host_dma` and `queue_mgr` (place 15's worst paths), the `entry_error` flags of `cmd_exec` (grt 17's worst path), and four changes in `cmd_exec` and `prp_walker` (grt 20's worst paths), with no cycle changed at the ports. Seventeen repairs of defects seen at the ports, a start rule of R1 found by a review of one of them, one timing change of the completion writer, counters in six units that step from registered ANDs (place 40's worst path and ripples of the synthesized netlist), and the read ports' one-hot data selects and the stage macros' enable and write registers (route 8's and grt 39's worst paths) followed, each with its failing test or report. At 46% utilization the frozen netlist gives a core of 2793.60 x 1746.36 um and a die of 2813.76 x 1769.04 um (4,977,654 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= -0.375 ns after placement, >= 0 at sign-off | current RTL: -0.045 ns after placement (place 46), met; -0.927 ns at global route (grt 43); at sign-off -0.847 ns on route 9 before repair (96 of 36,873 endpoints, TNS -15.42 ns), -0.537 ns on eco 11 (35 endpoints) and -0.295 ns on eco 12 (36 endpoints, TNS -4.19 ns, `cmd_exec.issue_state[0]` to `be_if.u_cmd.out_data[6]`, then R1's data selects to `be_if.u_wr.out_data` at -0.253 ns), not met. Layouts of earlier RTL are in `runs/runs.rst` | place 46, grt 43 (`runs/final_rtl.rst`), route 9, eco 11, eco 12 (`runs/route9.rst`) |
| hold, 50 ps uncertainty, fast corner | hold >= 0 | route 9 at sign-off before repair: -0.193 ns (shift mode, slow) and -0.051 ns at fast, into the CQ staging macro's `A_DIN[5]`; eco 11 +0.030 ns and eco 12 +0.010 ns at slow and +0.025 ns at fast, met | route 9, eco 11, eco 12 |
| recovery and removal in both modes | slack >= 0 | met at sign-off in both modes on route 9 (recovery +1.085 ns, removal +1.530 ns) and eco 12 (+1.052 and +0.612 ns), with the reset ports timed from their clock's ideal edge within the 7.5 ns bound | route 9, eco 12 |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | CI |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | CI |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | project's clock report with sign-off's SPEF on route 9: 2.945 and 0.454 ns at slow, 1.922 and 0.293 ns at typ, 1.363 and 0.230 ns at fast, met; eco 12: 2.922 and 0.431 ns at slow, 1.917 and 0.313 ns at typ, 1.363 and 0.262 ns at fast, met | route 9, eco 12 (`runs/route9.rst`) |
| outline 1.6:1, 46% starting utilization | die area at most 4,977,654 um² (fixed at the RTL freeze) | core 2793.60 x 1746.36 um (1.600), die 2813.76 x 1769.04 um, held by `.ci/check_floorplan.tcl`; the current RTL fills 49.1% at the floorplan, over 46 +- 2, since the outline is fixed and the crossbar's read-ahead entries added about 3,300 instances (`floorplan_utilization`); 46.3% at the freeze, 68% routed on route 9 | CI, place 46, route 9 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| global route without overflow | | current RTL: 9 units in 9 gcells at the first route and none after repair (grt 43), met | grt 43 |
| detailed route | no violation, no antenna | route 9: 0 router violations in its first detailed route, and 1 antenna net after the route stage's three antenna rounds (361, 30 and 3 nets), which the antenna stage lifts in both revisions' layouts (0 antenna nets at sign-off); eco 11 and eco 12 route their changes with 0 markers and leave 6 and 8 antenna nets, since their diode rounds find no legal site (DPL-0036); sign-off's routing check passes on both route 9 and eco 12; antenna at sign-off: 1 net on route 9 (ratio 220.30 against 200) and 8 on eco 12 (up to 365.96), not met (`nfe:antenna:nets`) | route 9, eco 11, eco 12 |
| static IR drop <= 3% per rail | | 0.100% (1.2 mV) on VDD and 0.153% (1.83 mV) on VSS at sign-off on revision B's layout on route 9 (power 126.9 mW on the sign-off workload), met; not measured on route 9 itself; 0.152% (1.83 mV) on route 4 of the RTL before the port-level repairs | revision B on route 9 (`runs/route9.rst`) |
| about 52,000 cells (corrected estimate), NUM_TAGS 16 to 48 | at most 62,000 | current RTL: 57,837 instances in the netlist after the floorplan at NUM_TAGS 16 (52,709 recorded at the freeze) | place 46 |
| 4 KB page in at most 280 cycles, one beat a cycle each way | `bench_page_cycles` <= 280 | 275 each direction on the current RTL; mixed one to one at the specification's throughput conditions about 300 to 340 cycles for a read page and a write page with each kind on its own queue, depending on how the host groups its commands and doorbells (303 to 327 over five host models and seeds 1 to 10), and 304 to 311 with both kinds on both queues (353 and 297 before the crossbar's grants by need), 304 to 336 in the workload's own mixed figure over the same seeds, over the 285 that the link sets, a miss (`mixed_page_rate`) | workload run, `scripts/mixed_rate.sh`, commits be53ae4 and 3520c69 (RTL of commit 3515b63) |
| bench, coverage and mutants | every run passes, 90% of lines and branches | current RTL: every run passes, coverage and mutants pass (survivors 1, 6 and 16, and 96 in control logic) | sign-off function checks in CI |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in every bench run | bench |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | current RTL: +0.154 ns after placement (place 46, with the claim loop drawn together); +0.220 ns at sign-off on route 9 and +0.208 ns on eco 12 (`slot_mgr.busy[1]` to `credit_count[4]`), not met; revision A's reserve adds 0.168 ns in synthesis, and its layout on route 9 misses by 1.247 ns (`slot_claim_slack`) | place 46, route 9, eco 12, `runs/revisions.rst` |
| scan, ten chains | every chain shifts | all ten chains (17,271 flops, 4,204 shift cycles) shift unchanged through route 9's final netlist and eco 12's (`scripts/scan_shift.py`) | route 9, eco 12 |
| sign-off | SIGNOFF PASS | current RTL: route 9, full run (`-j 5`): lock, design, size, structure, equiv, crossings, LVS, placement, parasitics and corners pass, antenna (1 net), electrical (43 slew and 4 capacitance pins at slow, 1 and 2 sram input pins over slew at typ and fast) and slack (setup -0.847 ns, hold -0.193 ns) fail, each item listed in `signoff/pending`; DRC, gatesim, rtl, power and IR drop did not reach a verdict in a run here. The parasitics, slack, electrical and antenna checks on the rebuilt route 9 gave the same figures and end `open` with those rows. Eco 12, parasitics, slack, antenna, routing, electrical and placement only: routing, placement and parasitics pass, slack (setup -0.295 ns), antenna (8 nets) and electrical (3 sram pins) fail. The function checks pass in CI. Not signed off | route 9, eco 12 (`runs/route9.rst`) |
| revision A (admin reserve) | SIGNOFF PASS on the base, at most 200 cells added and 2% moved | patch applies to the current RTL with the project's patch command, its bench passes there (12 of 12 runs), its case fails on the base RTL with its own message; its layout on route 9's database adds 124 cells at sign-off's count and moves none of 95,020, routes with 0 violations and 0 antenna nets, and its scan chains shift; at sign-off crossings, frozen, parasitics, antenna, routing, placement and the goals on cells pass, electrical keeps the base's misses and setup misses by 1.247 ns on the slot claim (`u_slot_mgr.busy[11]` to `credit_count[4]`, 110 endpoints), hold as the base; the function, proof, DRC, LVS, power and IR checks were not run on it; not signed off (`nfe_reva:*` rows) | `runs/route9.rst`, `runs/revisions.rst` |
| revision B (PRP offset check) | as revision A | patch applies to the current RTL with the project's patch command, its bench passes there (12 of 12 runs), its case fails on the base RTL with its own message; its layout on route 9's database adds 278 cells at sign-off's count (over 200), moves none of 94,771, routes with 0 violations and 0 antenna nets, and its scan chains shift with its three new flops (17,274 flops); at sign-off crossings, frozen, parasitics, antenna, routing, placement and power pass, IR drop 0.100% on VDD and 0.153% on VSS (power 126.9 mW), electrical keeps the base's slew and capacitance misses and has 11 drivers over the fanout limit of 8 (worst `wire14035`, 16 loads), setup -0.860 ns (the base's path), hold as the base; the function, proof, DRC and LVS checks were not run on it; not signed off (`nfe_revb:*` rows) | `runs/route9.rst`, `runs/revisions.rst` |
## Open items

- The current RTL is laid out as route 9 and repaired twice at sign-off's parasitics (eco 11 and eco 12, `runs/route9.rst`), and none of `nfe`, `nfe_reva` and `nfe_revb` is signed off. On eco 12 setup misses by 0.295 ns on 36 endpoints at sign-off and 8 nets break the antenna rule, since the repair's diode rounds find no legal site (DPL-0036). The repair that takes the repeater chains out of the failing paths (`make eco3`), the sizing pass after it (`make eco4`) and the antenna stage (`make antenna`) are the next steps and have not been run on this layout, and `make signoff` has not been run end to end (`nfe:slack:setup/*`, `nfe:antenna:nets`, `make_signoff`).
- The current RTL fills 49.1% of the core at the floorplan, over the 46% +- 2 at which the outline was fixed at the RTL freeze. The die area is a locked goal, `NUM_TAGS` is at its least, and the read-ahead entries and skid register that the continuity rules need added about 3,300 instances, so the floorplan check passes this item as open while the outline stays the frozen one (`floorplan_utilization`).
- Reads and writes mixed one to one take about 300 to 340 cycles for a read page and a write page under the conditions of the specification's throughput section with each kind on its own queue, depending on how the host groups its commands and doorbells, and 304 to 311 with both kinds on both queues, over the 285 that the link sets (`mixed_page_rate`; 303 to 327 over five host models and seeds 1 to 10, `scripts/mixed_rate.sh`). On the RTL before the crossbar's grants by need (353 and 297) the event engine of `cmd_exec`, the in-order issue of four-command groups and the back-end write stream's gaps set it, not the link; the first two remain.
- The slot claim keeps +0.220 ns at sign-off on route 9 and +0.208 ns on eco 12, against the +2.0 ns planned for revision A (`slot_claim_slack`).
- Neither revision is signed off. Both patches apply to the current RTL and their benches pass, and both are laid out on route 9's database with no router violation, no antenna net and no cell of the base moved. Revision A misses setup by 1.247 ns on the slot claim, whose admin reserve gates the revision stage copies in without timing repair; revision B adds 278 cells against the goal of 200, since its changed points find no substitution and their cones are copied, and leaves 11 base drivers over the fanout limit, since the stage takes a patched net from an equal base net without bounding that net's fanout. Both keep the base's slack and electrical misses, and neither has been made on a repaired base or had its function, proof, DRC or LVS checks run on this RTL (`nfe_reva:*`, `nfe_revb:*`).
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
| `make reva-layout`, `revb-layout` | the revision's logic copied into the base's routed database (`BASE_BUILD=`, `BASE_STAGE=` 6_final or a repaired stage such as 7_eco2, `BASE_COMMIT=`), routed, its antenna violations lifted and streamed (`eco/revision.tcl`, `flow/antenna.tcl`) |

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
