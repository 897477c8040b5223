# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Routed layout of route 3](runs/route3.png)

The picture shows route 3 (`runs/route3.rst`), the latest routed database, with the RTL of commit e9b462c and the flow of commit b0db68f. The twelve 256x64 macros form the staging banks, command store and PRP cache in two columns 320 um apart, and the crossbar sits in the channels between the rows. The CQ staging macro is in the northwest corner.

**The design is not signed off.** The sign-off command ran in full on route 1 (`runs/signoff_route1.rst`): 25 checks pass, DRC, LVS, routing, power and IR drop among them, and gatesim, slack, electrical, antenna and record fail (`SIGNOFF FAIL`, setup -2.20 ns). Since then the RTL paths, the clock tree, the global-route repair and the channel heights have been reworked. With channel C at 230 um, grt 26 left no overflow, and route 3 routed it with no router violation. On route 3 sign-off's timing checks read setup -1.033 ns (127 endpoints), hold -0.036 ns and recovery in shift -1.624 ns, and the clock report fails skew at slow (0.940 ns); DRC, LVS and gatesim were not run on it. Main's flow differs from route 3's in the reset trees (buf_8 again, since sign-off refuses a looser reset bound), and its global route (grt 27) leaves one overflow unit, so it has not been detail-routed. What is met and what is open is listed below and in `signoff/pending`. Layout figures not marked as sign-off's come from the project's flow and use placement or global-route estimates at sign-off's layer RC. Revisions A and B exist as patches with passing benches, and as layouts on route 1 only.

**The RTL is frozen** at commit b37e6af (`doc/spec.rst`, section RTL freeze). A later change under `rtl/` needs a reason from a report, a review finding or a failing test, and is listed in that section. Six units have changed since, each with its path as the reason: per-macro control registers in `stage_xbar` and a part-select fix in `read_port` (route 1's worst sign-off path and its gate-level simulation failures), shorter logic in the `cmd_exec` issue path, `cpl_align`, `host_dma` and `queue_mgr` (place 15's worst paths), and the `entry_error` flags of `cmd_exec` (grt 17's worst path), with no cycle changed at the ports. At 46% utilization the frozen netlist gives a core of 2793.60 x 1746.36 um and a die of 2813.76 x 1769.04 um (4,977,654 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= -0.375 ns after placement, >= 0 at sign-off | current RTL: sign-off on route 3 -1.033 ns (127 of 32,343 endpoints, TNS -22.3 ns), not met, on `prp_walker.move_end_slot` to `cmd_exec.event_id`; the same path read -1.125 ns at global route (grt 26). After placement -0.663 ns (place 27), not met. Sign-off on route 1 (older RTL): -2.203 ns (TNS -690.9 ns) | route 3, grt 26, place 27 (`runs/route3.rst`, `runs/runs.rst`), route 1 |
| hold, 50 ps uncertainty, fast corner | hold >= 0 | -0.036 ns at fast at sign-off on route 3 (15 endpoints, into SRAM data pins), -0.024 ns at slow and -0.023 ns at typ; -0.022 ns on route 1 | route 3, route 1 |
| recovery and removal in both modes | slack >= 0 | recovery in shift -1.624 ns on route 3 (2,006 reset pins through buf_4 reset trees, against the 7.5 ns bound on the reset ports); main's flow with buf_8 trees reads -1.170 ns at global route | route 3, grt 27 |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | CI |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | CI |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | routed and extracted (route 3): 2.521 and 0.940 ns at slow, not met (the SRAM taps arrive late); 1.596 and 0.586 ns at typ and 1.095 and 0.405 ns at fast, met. The tree stage's estimate was 2.997 and 0.409 ns at slow (cts 28) | route 3, cts 28 (`runs/route3.rst`) |
| outline 1.6:1, 46% starting utilization | die area at most 4,977,654 um² (fixed at the RTL freeze) | core 2793.60 x 1746.36 um (1.600), die 2813.76 x 1769.04 um, 46.3% at floorplan with the current RTL, 63% routed | place 27, route 3 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| global route without overflow | | none with channel C at 230 um (grt 26, route 3's base); 1 unit in channel A with main's flow (grt 27); 11 units at channel C 200 um (grt 20) and 889 at 170 um (grt 13) | grt 26, grt 27, grt 20, grt 13 (`runs/channels.rst`) |
| detailed route | no violation, no antenna | route 3: no router violation, one antenna net (ratio 209.8 against 200) after three rounds of diodes; route 1: no violation, five antenna nets | route 3, route 1 |
| static IR drop <= 3% per rail | | 0.083% on VDD and 0.072% on VSS at sign-off, from the feed points of `signoff/power_sources.toml` | route 1 |
| about 52,000 cells (corrected estimate), NUM_TAGS 16 to 48 | at most 62,000 | 52,709 without synthesis buffers at NUM_TAGS 16 (113,029 with them) | synthesis of the current RTL |
| 4 KB page in at most 280 cycles | `bench_page_cycles` <= 280 | 275 (host write 274, host read 275), mixed 310 | workload run, current RTL |
| bench, coverage and mutants | every run passes, 90% of lines and branches | all runs pass; coverage passes; mutants pass with survivors 1, 6, 15 and 97 | sign-off function checks on the current RTL and on commit 0e616ad |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in every bench run | bench |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | +0.069 ns after placement, not met; revision A's reserve adds 0.168 ns | place 16, `runs/revisions.rst` |
| scan, ten chains | every chain shifts | all ten chains (15,059 flops, 3,652 shift cycles) shift unchanged through the final netlist of route 3 (`scripts/scan_shift.py`) | route 3 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on route 1: 25 checks pass (DRC, LVS, routing, power 109.5 mW, IR drop among them); gatesim, slack, electrical, antenna and record fail. On route 3 only the timing checks and placement, routing and antenna were run: parasitics, corners, clocks, sdc, constrained, exceptions, placement and routing pass; slack, electrical and antenna fail | route 1 (`runs/signoff_route1.rst`), route 3 |
| revision A (admin reserve) | SIGNOFF PASS on the base, at most 200 cells added and 2% moved | patch, bench and function checks pass, its case fails on the base RTL; on route 1 its layout, made by the committed stage, adds 122 cells, moves none, routes clean and passes equiv and frozen; not signed off | `runs/revisions.rst` |
| revision B (PRP offset check) | as revision A | patch, bench and function checks pass, its case fails on the base RTL; on route 1 its layout adds 54 cells, moves none, routes clean and passes equiv and frozen, with -1.121 ns through its new cells at placement estimates; not signed off | `runs/revisions.rst` |

## Open items

- Route 3 misses setup by 1.033 ns and hold by 0.036 ns at sign-off, recovery in shift by 1.624 ns, slew on 23 pins and the antenna rule on one net, and its clock skew at slow is 0.940 ns (`route3_*`, `grt_setup`, `clock_skew`). The repair on its routed database (eco 3) reached -0.504 ns at the estimate of its changed nets, but its incremental route had not ended at the close of the session, and DRC, LVS, gatesim, power and IR drop were not run on route 3.
- The reset ports must reach every flop within 7.5 ns in shift (sign-off's limit on every bound), and the flow's load-split reset trees miss that by 1.2 to 1.6 ns (`route3_recovery`).
- The flow's estimate of the clock wires reads them slower than extraction, so the tree stage delays the SRAM taps too much (`clock_skew`).
- Main's flow (buf_8 reset trees) leaves one overflow unit in grt 27 and has not been detail-routed (`routing`).
- RTL changes for the failing `cmd_exec` and `prp_walker` paths are on branch `r9-s9` with their bench, coverage, mutant and review results, and are not in main, because no layout has yet shown their worth (`grt_setup`).
- Sign-off has run in full only on route 1 (`SIGNOFF FAIL`). Its misses and their causes are in `runs/signoff_route1.rst` and the `route1_*` rows of `signoff/pending`.
- Gate-level simulation: the cause of route 1's failures is fixed (`runs/gatesim.rst`), and the synthesized netlist of the fix passes all 48 runs. Route 3's final netlist of the current RTL has not been simulated.
- The repair on the routed database (`make eco`, `runs/eco.rst`) has not ended a run: on route 1 it stopped at 45 router violations, and on route 3 its route had not ended at the close of the session.
- The slot claim has +0.069 ns after placement against +2.0 ns, and revision A needs 0.47 ns.
- Revision B's new offset check reads a net behind two hold buffers of the base (-1.121 ns at placement estimates on route 1), and its 4 new antenna nets get no diodes.
- Mutants 1, 6, 15 and 97 survive. 6, 15 and 97 cannot be told apart at the ports (the reasoning is in `doc/design_review.rst`). Mutant 1 only delays a TLP by a cycle after an MRd and raises `mixed_page_cycles` from 310 to 352, which no limit holds.
- `make signoff` has not been run end to end from a clean checkout, and `v1.0` is not tagged.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks (open items are listed in `signoff/pending`), the four-state reset check and its planted fault, synthesis and the flow through global placement, the floorplan and scan check with its planted faults, and the early constraint check on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | the two Murphi protocol models and their counterexamples (installs rumur, outside CI) |
| `make synth`, `floorplan`, `gpl`, `place` | the flow stages; each reruns only when the content of its inputs changed |
| `make picture` | the placed layout picture |
| `make cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, and the final database and GDS |
| `make eco` | sign-off's parasitics of the final database, the repair on the routed database and its GDS (`7_eco`) |
| `make signoff` | the flow to GDS, the sign-off command on it with `--record`, then the clock report and scan shift of the final database (`FINAL=7_eco` for the repaired one; not yet run end to end) |
| `make clock-report`, `clock-report-fault` | insertion delay and skew at every corner (`CLOCK_STAGE=4_cts` for the clock-tree database), and its planted faults |
| `make scan-shift`, `scan-shift-fault` | shifts patterns through every scan chain of a netlist (`SCAN_NETLIST=`), and its planted faults |
| `make power-sources` | writes the IR-drop feed points of `signoff/power_sources.toml` from the placed grid |
| `make fourstate` | four-state reset check in Icarus |
| `make reva-bench`, `revb-bench` | applies a revision's patch to a copy in `build/REV/src` and runs its testbench there |
| `make reva-base-fails`, `revb-base-fails` | the revision's new case on the base RTL, which must fail with its own message |
| `make reva-function`, `revb-function` | the sign-off command's function checks on the patched copy |
| `make reva-claim-path` | what the admin reserve adds to the slot claim, from synthesis of the base and of revision A |
| `make reva-layout`, `revb-layout` | the revision's logic copied into the base's routed database (`BASE_BUILD=`, `BASE_COMMIT=`), routed and streamed (`eco/revision.tcl`) |

Outputs go to `build/` (or `FLOW_BUILD=`), which a checkout does not contain. `THREADS=` sets the thread count of every stage.

### Hand-off views

`make views` writes the views of the routed block into `build/nfe/views/` (or `FLOW_BUILD=`). Like `make signoff` it takes `FINAL=`, for the repaired database (`7_eco`) or a revision's. The views are build outputs and are not committed.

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
