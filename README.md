# NFE

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card controller in IHP SG13G2 at 133 MHz. In NVMe mode it takes PCIe transaction-layer packets on 128-bit streams, fetches commands from the host's admin queue and four I/O queue pairs, moves data between host memory and 32 staging slots of 512 bytes, and exchanges the slots with the flash back end. In SD mode block commands from the SD link layer cross asynchronous FIFOs onto the same slots. The block is one flat level, `nfe`, with 13 SRAM macros.

![Placed units and SRAM macros](runs/place.png)

The picture shows the placed core of place 4 (`runs/runs.rst`). The twelve 256x64 macros (dark grey) form the staging banks, command store and PRP cache on the east side, with the crossbar (purple) in the channels between them. The CQ staging macro is in the northwest corner. Flip-flops are coloured by unit, and other logic is light grey.

**The design is not signed off.** What is met and what is open is listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, slow corner with OCV | setup WNS >= 0 at sign-off (-0.375 ns allowed at placement) | -3.200 ns (TNS -1868.2 ns) after detailed placement, not met | place 4, commit c45e3ff |
| SD link 100 MHz, ring 25 MHz, asynchronous | bounded crossings, no clock groups | constrained in `flow/nfe.sdc`, early check passes | early check, commit ae0c0b3 |
| uncertainty 0.25 ns setup, 50 ps hold | in the SDC | both modes | early check |
| port budgets (PCIe 2.6, back end 3.4, SD 4.0, ring 16 ns) | from the mean clock arrival | written with `at_mean_arrival` in both modes, early `sdc` item passes | early check |
| insertion delay <= 3.0 ns, skew <= 0.6 ns | every corner | not measured (no clock tree yet) | |
| outline 1.6:1, 46% starting utilization | | core 2768.16 x 1731.24 um (1.599), 46.0% at floorplan, 56% placed | place 1, place 4 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by `.ci/check_floorplan.tcl` | CI |
| static IR drop <= 3% per rail | | not measured | |
| about 31,000 cells, NUM_TAGS 16 to 48 | nearest 31,000 | about 53,900 without synthesis buffers at NUM_TAGS 16 (110,149 with them) | synthesis, commit c45e3ff |
| 4 KB page in at most 280 cycles | `bench_page_cycles` <= 280 | 289 (host write), 276 (host read), mixed 314 | workload run, commit c45e3ff |
| completion beat in its bank within 6 cycles | | RTL assertion, silent in all nine bench runs | bench, commit c45e3ff |
| slot claim keeps 2.0 ns for the admin reserve | +2.0 ns slack | -1.398 ns, not met | place 4 |
| sign-off | SIGNOFF PASS | not signed off; lock, design and bench pass | CI |

## Open items

- Setup timing misses by 3.2 ns after placement (place 4). The RTL's long paths of the first run are fixed, and the rest comes mostly from high-fanout nets that repair buffers as chains (`runs/place_buffering.rst`).
- The flow ends at detailed placement: no clock tree, routing, GDS, IR drop or full sign-off run exists yet, so hold, clock, layout and deck checks have not been run.
- The design has about 53,900 cells against the estimate of 31,000, at the smallest `NUM_TAGS`.
- The workload takes 289 cycles a page against 280.
- The bench passes on the RTL, but its workload run fails on the RTL as Yosys reads it, so the mutant check, which runs in CI, cannot judge any mutant until the difference is found. It may affect the synthesized netlist too.
- Coverage, gate-level simulation, equivalence and crossings have not been run.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks (the mutant check is listed as open, see above), the four-state reset check and its planted fault, synthesis and the flow through global placement, the floorplan and scan check with its planted faults, and the early constraint check on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs every run |
| `make model` | the two Murphi protocol models and their counterexamples (installs rumur, outside CI) |
| `make synth`, `floorplan`, `gpl`, `place` | the flow stages; each reruns only when the content of its inputs changed |
| `make picture` | the placed layout picture |
| `make fourstate` | four-state reset check in Icarus |

Outputs go to `build/`, which a checkout does not contain.

## Tools

The project needs the installed tools and nothing fetched at build time: the `signoff` command (the project's sign-off, which only SIGNOFF PASS signs off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs the Debian package rumur.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and derived budgets
- `doc/interface.rst`: ports, formats, registers, resets and colliding requests
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: the table of runs and their records
