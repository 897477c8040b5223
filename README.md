# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Placed units and SRAM macros](runs/place.png)

The picture shows the placed core of place 13 (`runs/runs.rst`). The twelve 256x64 macros (dark grey) form the staging banks, command store and PRP cache on the east side, in two columns 320 um apart with no cells between them, and the crossbar sits in the channels between the rows. The CQ staging macro is in the northwest corner. Flip-flops are coloured by unit, and other logic is light grey.

**The design is not signed off.** The sign-off command ran in full on route 1, the first detailed route (`runs/signoff_route1.rst`): 25 checks pass, DRC, LVS, routing, power and IR drop among them, and gatesim, slack, electrical, antenna and record fail (`SIGNOFF FAIL`). Setup misses by 2.20 ns. What is met and what is open is listed below and in `signoff/pending`. Layout figures not marked as sign-off's come from the project's flow and use placement or global-route estimates.

**The RTL is frozen** at commit b37e6af (`doc/spec.rst`, section RTL freeze). A later change under `rtl/` needs a reason from a report, a review finding or a failing test, and is listed in that section. At 46% utilization the frozen netlist gives a core of 2793.60 x 1746.36 um and a die of 2813.76 x 1769.04 um (4,977,654 um2).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= -0.375 ns after placement, >= 0 at sign-off | +0.005 ns (TNS 0) after placement, met; -0.130 ns after the clock tree (cts 6); -1.080 ns at global-route parasitics after repair (grt 6); -2.203 ns (TNS -690.9 ns) at sign-off on route 1 | place 13, cts 6, grt 6, route 1 (`runs/runs.rst`) |
| hold, 50 ps uncertainty, fast corner | hold >= 0 | -0.022 ns at sign-off on route 1 (20 endpoints); -0.100 ns at global-route parasitics in grt 6 | route 1, grt 6 |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | CI |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | CI |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | slow corner, placement estimate: 3.039 ns and 0.682 ns on cts 7 (the tree of route 2), failing on the SRAM taps; 2.956 ns and 0.599 ns on cts 8, which passes at every corner but is not routed | cts 7, cts 8 (`runs/clock_tree.rst`) |
| outline 1.6:1, 46% starting utilization | die area at most 4,977,654 um² (fixed at the RTL freeze) | core 2793.60 x 1746.36 um (1.600), die 2813.76 x 1769.04 um, 46.0% at floorplan, 61% after the clock tree, 61% routed | frozen RTL, route 1 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| global route without overflow | | 298 overflowed gcells after repair (grt 4), which route 1 resolved (0 router violations after its first pass); 813 in grt 6, and route 2 stalled near 930 violations in the SRAM channels | grt 4, grt 6, routes 1 and 2 (`runs/route.rst`) |
| static IR drop <= 3% per rail | | 0.083% on VDD and 0.072% on VSS at sign-off, from the feed points of `signoff/power_sources.toml` | route 1 |
| about 52,000 cells (corrected estimate), NUM_TAGS 16 to 48 | at most 62,000 | 52,358 without synthesis buffers at NUM_TAGS 16 (112,180 with them) | synthesis, commit b37e6af |
| 4 KB page in at most 280 cycles | `bench_page_cycles` <= 280 | 275 (host write 274, host read 275), mixed 310 | workload run, commit b37e6af |
| bench, coverage and mutants | every run passes, 90% of lines and branches | all 12 runs pass; 98.96% of lines, 97.81% of branches; mutants 27 of 30 and 19 of 20 caught | sign-off function checks, commits b37e6af and 0301d70 |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in every bench run | bench |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | +0.683 ns after placement, not met | place 13 |
| scan, ten chains | every chain shifts | all ten chains (14,875 flops) shift unchanged through the final netlist of route 1 (`scripts/scan_shift.py`) | route 1 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on route 1: 25 checks pass (DRC, LVS, routing, power 109.5 mW, IR drop among them); gatesim, slack, electrical, antenna and record fail | route 1 (`runs/signoff_route1.rst`) |

## Open items

- Sign-off on route 1 fails on slack (setup -2.203 ns, hold -0.022 ns, recovery in shift -0.741 ns), electrical (226 slew, 55 capacitance and 59 fanout misses at the slow corner), antenna (5 nets), gatesim (both netlists fail most bench runs; the cause is not found) and record (the run lacked `--record`). Where each comes from is in `runs/signoff_route1.rst`.
- The flow changes for those causes (fanout split of the tree, SRAM trim, reset trees of `sg13g2_buf_8`, repair with margins) are in cts 7 and grt 6 (`runs/clock_tree.rst`, `runs/route.rst`). Grt 6 ends at -1.080 ns at global-route parasitics with 813 overflowed gcells, and its detailed route (route 2) stalled near 930 violations in the channels between the SRAM rows, so it has no GDS or sign-off run.
- The repair on the routed database (`make eco`, `runs/eco.rst`) matches sign-off's timing and took route 1 from -2.203 to -1.116 ns before rerouting, but its reroute did not converge.
- Clock: the SRAM taps end late after legalization. Cts 7, the tree of route 2, fails insertion delay (3.039 ns) and skew (0.682 ns) at the slow corner; cts 8, with a last pass of faster steps, passes the clock report at every corner (0.599 ns of skew) but is not routed.
- The slot claim has +0.683 ns after placement against +2.0 ns, after three changes: registered claim inputs, a placement region for `slot_mgr` (global placement diverged with it), and the free column gap.
- Mutants 1, 6, 15 and 97 survive. 6, 15 and 97 cannot be told apart at the ports (the reasoning is in `doc/design_review.rst`). Mutant 1 only delays a TLP by a cycle after an MRd and raises `mixed_page_cycles` from 310 to 352, which no limit holds.
- `make signoff` has not been run end to end from a clean checkout: route 2's clock tree, global route and detailed route ran through `make`, and its final stage and every sign-off run were started by hand with the same scripts.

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
