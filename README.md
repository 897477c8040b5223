# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Routed layout of route 4](runs/route4.png)

The picture shows route 4 (`runs/route4.rst`), the latest routed database: main's flow of commit c1f920e with the current RTL, built from branch r9m-s9. The twelve 256x64 macros form the staging banks, command store and PRP cache in two columns 320 um apart, and the crossbar sits in the channels between the rows. The CQ staging macro is in the northwest corner.

**The design is not signed off.** The sign-off command ran in full on route 1 (`runs/signoff_route1.rst`, `SIGNOFF FAIL`, setup -2.20 ns). Route 4 routes with no router violation, and a full run on it was still going at the time of writing: lock, design, size, structure, equiv and LVS pass, and crossings failed on register names that synthesis chose differently for the FIFO pointers; with the names given by pattern, crossings alone passes on route 4. Its sign-off timing after the repair on the routed database (eco 4a, first route) misses setup by 1.113 ns, on a net that routes round the PRP cache row, and hold by 0.022 ns at fast; recovery and removal pass in both modes since the reset ports are timed from their clock's ideal edge. The clock report, which now reads sign-off's SPEF, puts route 4's insertion delay at 3.130 ns at slow, over the 3.0 ns limit. Gatesim passes on route 3. What is met and what is open is listed below and in `signoff/pending`. Layout figures not marked as sign-off's come from the project's flow and use placement or global-route estimates at sign-off's layer RC. Revisions A and B exist as patches whose benches pass on the current RTL, and as layouts on route 1 (and revision A's, without antenna repair, on route 4).

**The RTL is frozen** at commit b37e6af (`doc/spec.rst`, section RTL freeze). A later change under `rtl/` needs a reason from a report, a review finding or a failing test, and is listed in that section. Seven units have changed since, each with its path as the reason: per-macro control registers in `stage_xbar` and a part-select fix in `read_port` (route 1's worst sign-off path and its gate-level simulation failures), shorter logic in the `cmd_exec` issue path, `cpl_align`, `host_dma` and `queue_mgr` (place 15's worst paths), the `entry_error` flags of `cmd_exec` (grt 17's worst path), and four changes in `cmd_exec` and `prp_walker` (grt 20's worst paths), with no cycle changed at the ports. At 46% utilization the frozen netlist gives a core of 2793.60 x 1746.36 um and a die of 2813.76 x 1769.04 um (4,977,654 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= -0.375 ns after placement, >= 0 at sign-off | current RTL: sign-off on route 4 after repair (eco 4a, first route) -1.113 ns (247 of 32,490 endpoints, TNS -69.9 ns), not met, on `cmd_exec.event_id` to the `note` clock gate through a net round the PRP cache row; route 3 (older RTL) -1.033 ns. After placement -0.322 ns (place 31) and -0.345 ns (place 30, route 4's), met. Route 1: -2.203 ns | eco 4a, place 31, place 30 (`runs/eco.rst`, `runs/runs.rst`), route 3, route 1 |
| hold, 50 ps uncertainty, fast corner | hold >= 0 | route 4 at sign-off: -0.074 ns at slow (20 endpoints, into the CQ staging macro) and -0.057 ns at fast (66, among them `pcie_rx` port inputs); after the repair (eco 4a) -0.022 ns at fast on 10 scan data pins, met at slow and typ. Route 3: -0.036 ns at fast | route 4, eco 4a, route 3 |
| recovery and removal in both modes | slack >= 0 | met at sign-off on route 4 after repair and on route 3 (recovery in shift +1.155 ns at slow, through buf_4 reset trees), with the reset ports timed from their clock's ideal edge within the 7.5 ns bound | eco 4a, route 3 (`runs/route3.rst`) |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | CI |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | CI |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | project's clock report with sign-off's SPEF, route 4: 3.130 and 0.581 ns at slow, insertion not met; 2.065 and 0.429 ns at typ and 1.439 and 0.326 ns at fast, met. Route 3: 3.115 and 0.610 ns at slow. The repair stage's clock balance reaches 3.051 and 0.502 ns on route 4 and is undone there, as it costs hold | route 4, route 3 (`runs/route4.rst`, `runs/route3.rst`, `runs/eco.rst`) |
| outline 1.6:1, 46% starting utilization | die area at most 4,977,654 um² (fixed at the RTL freeze) | core 2793.60 x 1746.36 um (1.600), die 2813.76 x 1769.04 um, 46.3% at floorplan, 64% routed | route 4 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| global route without overflow | | none in grt 29 (route 4's base, main's flow of commit c1f920e with the current RTL) and grt 26 (route 3's); 6 units at the channel mouths with main's flow as it now stands (grt 30, buf_4 reset trees), 1 in grt 27; 889 at channel C 170 um (grt 13) | grt 29, grt 30, grt 26 (`runs/runs.rst`, `runs/channels.rst`) |
| detailed route | no violation, no antenna | route 4: no router violation, five antenna nets at the flow's check after three rounds of diodes; route 3: one antenna net (ratio 209.8 against 200); route 1: five | route 4, route 3, route 1 |
| static IR drop <= 3% per rail | | 0.083% on VDD and 0.072% on VSS at sign-off, from the feed points of `signoff/power_sources.toml` | route 1 |
| about 52,000 cells (corrected estimate), NUM_TAGS 16 to 48 | at most 62,000 | 52,709 without synthesis buffers at NUM_TAGS 16 (113,029 with them) | synthesis of the current RTL |
| 4 KB page in at most 280 cycles | `bench_page_cycles` <= 280 | 275 (host write 274, host read 275), mixed 310 | workload run, current RTL |
| bench, coverage and mutants | every run passes, 90% of lines and branches | all runs pass; coverage passes; mutants pass with survivors 1, 6 and 15 (mutant 95 set aside by the command's rule) | sign-off function checks on the current RTL (commit b342ab1) |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in every bench run | bench |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | +0.069 ns after placement, not met; revision A's reserve adds 0.168 ns | place 16, `runs/revisions.rst` |
| scan, ten chains | every chain shifts | all ten chains (15,130 flops, 3,670 shift cycles) shift unchanged through the final netlist of route 4 (`scripts/scan_shift.py`) | route 4 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on route 1: 25 checks pass (DRC, LVS, routing, power 109.5 mW, IR drop among them). Route 4: a full run was still going at the time of writing; lock, design, size, structure, equiv and LVS pass; crossings failed on register names and passes alone with the corrected list. Eco 4a's timing run: parasitics and corners pass, slack and electrical fail. Route 3: gatesim passes 24 of 24, placement and routing pass | route 1 (`runs/signoff_route1.rst`), route 4, eco 4a, route 3 |
| revision A (admin reserve) | SIGNOFF PASS on the base, at most 200 cells added and 2% moved | patch and bench pass on the current RTL and its case fails on the base RTL; function checks passed on commit 0e616ad; on route 1 its layout adds 122 cells, moves none, routes clean and passes equiv and frozen; on route 4 it adds 133 cells, moves none and routes with 0 violations (8 antenna nets, no antenna repair); not signed off | `runs/revisions.rst` |
| revision B (PRP offset check) | as revision A | patch and bench pass on the current RTL and its case fails on the base RTL; function checks passed on commit 0e616ad; on route 1 its layout adds 54 cells, moves none, routes clean and passes equiv and frozen, with -1.121 ns through its new cells at placement estimates; not signed off | `runs/revisions.rst` |

## Open items

- Setup at sign-off misses by 1.113 ns on route 4 after the repair on its routed database (`grt_setup`). The worst path crosses the PRP cache row on a net that the router takes round the row's end, driven by a nand3_1. The repair at placement estimates does not see that detour once it touches the net. Buffers at the drivers of such nets were tried (eco 4c), but made in the database after the incremental global route had started they stayed unrouted, so the step went out again (`runs/eco.rst`).
- The repair stage has not ended a run on route 4: its third antenna round could not place three diodes with the other cells locked (DPL-0036), so no `7_eco` database exists (`eco_stage`).
- Hold misses by 0.022 ns at fast on 10 scan data pins, and 19 pins at slow exceed the slew limit, most of them SRAM data inputs on long nets (`route4_hold`, `route4_electrical`). Five nets of route 4 remain over the antenna ratio at the flow's check (`route4_antenna`).
- The routed tree's insertion delay at slow is 3.130 ns on route 4, over the 3.0 ns limit; skew (0.581 ns) and the other corners pass (`clock_skew`).
- Main's flow as it now stands (reset trees left buf_4, reset ports at the ideal edge) left 6 overflow units at the channel mouths in grt 30 and has not been detail-routed; route 4 was built from main's flow of commit c1f920e (`routing`).
- Sign-off has run in full only on route 1 (`SIGNOFF FAIL`, `route1_*` rows). A full run on route 4 had passed lock, design, size, structure, equiv and LVS and failed crossings (since corrected and passed alone) when this was written; DRC, gatesim, power and IR drop on it had not ended.
- The slot claim has +0.069 ns after placement against +2.0 ns, and revision A needs 0.47 ns (`slot_claim_slack`).
- Revision B's new offset check reads a net behind two hold buffers of the base (-1.121 ns at placement estimates on route 1), and its 4 new antenna nets get no diodes. Neither revision has a layout on a signed-off base (`revisions`).
- Mutants 1, 6 and 15 survive. 6 and 15 cannot be told apart at the ports (the reasoning is in `doc/design_review.rst`). Mutant 1 only delays a TLP by a cycle after an MRd and raises `mixed_page_cycles` from 310 to 352, which no limit holds.
- `make signoff` has not been run end to end from a clean checkout, and `v1.0` is not tagged (`make_signoff`).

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
