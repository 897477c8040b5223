Route 4
=======

Route 4 is the detailed route of grt 29: main's flow of commit c1f920e
(channel C 230 um, half density beside the CQ staging macro, buf_8 reset
trees) with the four timing changes of ``cmd_exec`` and ``prp_walker`` that
are now in main (RTL of commit b7eb10c, whose only difference from main's
b342ab1 is an assertion's reference register, which synthesis removes). It
was built from branch r9m-s9 (commit 1bd8acc) in the folder r9m, with four
threads up to global route and eight for the detailed route::

   make route FLOW_BUILD=build/r9m THREADS=8
   make final FLOW_BUILD=build/r9m THREADS=4

Its constraints still start the reset ports at the mean clock arrival. The
sign-off runs below use main's constraints, which start them at the ideal
edge (``route3.rst``, section Recovery in shift with the reset ports at the
ideal edge); the layout does not depend on that.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - router violations at the end
   * - first route, 0th to 5th iteration
     - 50,190, 13,324, 11,929, 369, 3, 0
   * - antenna round 1: 356 nets, 687 diodes and 8 jumpers
     - 0
   * - antenna round 2: 20 nets, 29 diodes and 1 jumper
     - 0
   * - antenna round 3: 5 nets, 5 diodes
     - 0

The stage took 122 minutes. It ended with no router violation and five nets
over the antenna ratio at the flow's check, 9,119,041 um of wire (Metal2
2,238,968, Metal3 3,767,191, Metal4 1,171,153, Metal5 1,941,729) and
702,647 vias, with 3,106,079 um2 of cells (64%). ``route4.png`` is the
layout picture.

Scan shift on the final netlist (``scripts/scan_shift.py``)::

   SCAN SHIFT PASS: 10 chains, 15130 flops, 3670 shift cycles, 315 s

Timing with sign-off's parasitics
---------------------------------

The repair stage reads sign-off's SPEF of the final database first
(``eco.rst``). With the flow's constraints, before any repair::

   worst slack max -1.133
   tns max -39.255
   worst slack min -0.074
   eco: pins over the limit: slew 23 capacitance 2 fanout 67
   eco: clk_core at slow 2.550 .. 3.130 ns, skew 0.581 ns

The worst path runs from ``cmd_exec.event_id[0]`` to the enable of the
``note`` clock gate. Its register is clocked at 3.078 ns and the gate at
2.233 ns, and a nand3_1 on it (``_153298_``) drives 0.218 pF at 2.93 ns of
slew. Its load, a repair buffer 150 um away on the other side of the PRP
cache row (the driver at y 1568.7 um, the buffer at 1421.3 um, the macro
from 1436.4 to 1555.2 um), is reached round the row's end.

Sign-off timing
---------------

``signoff run signoff/nfe.toml -D build=build/r9m --only timing -j 4`` on
the final database, with main's constraints (commit 315d59d), before any
repair::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        32 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.1333 ns, u_cmd_exec.event_id[0]$_DFF_PN0_/Q
       to u_cmd_exec.u_gate_note.u_icg_hi_6/GATE; 184 of 32490 endpoints miss, by 39.25 ns in all
     fail hold/func/slow_1p08V_125C: -0.074008 ns, u_cq_writer.input_word1[1]$_DFF_PN0_/Q
       to u_cq_writer.cq_stage.u_macro/A_DIN[1]; 20 endpoints
     fail hold/func/fast_1p32V_m40C: -0.056563 ns, pcie_rx_data[103]
       to u_pcie_rx.port_data[103]$_DFF_PN0_/D; 66 endpoints
   FAIL  electrical   11 of 19 items passed
     slow: 23 pins over the slew limit (worst bank0_lo A_DIN[33], 2.173 ns against 0.595),
     2 over capacitance (_142178_/X 327.4 fF, cmd_store_hi A_DOUT[27] 65.72 fF)

Recovery and removal pass in both modes, and so do setup and hold in shift
apart from the hold misses above, which are the same paths. The rest of the
timing group passes: clocks 22 of 22, sdc 24 of 24, constrained 19 of 19
and exceptions 3 of 3. After the repair (eco 4a, ``eco.rst``) setup is -1.113 ns
on 247 endpoints, hold -0.022 ns at fast only, and 19 slew and 5
capacitance misses remain: the repair mended hold and not setup.

Clock report
------------

``scripts/clock_report.tcl`` on the final database with sign-off's SPEF of
each corner (the repair stage's copy, ``eco_parasitics``):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest pin (ns)
     - insertion delay (ns)
     - skew (ns)
     - result
   * - slow
     - 2.550
     - 3.130
     - 0.581
     - FAIL (insertion over 3.0 ns)
   * - typ
     - 1.636
     - 2.065
     - 0.429
     - PASS
   * - fast
     - 1.113
     - 1.439
     - 0.326
     - PASS

The latest register is ``cmd_exec.slot_entry[31].offset[10]``, behind its
slot's clock gate.

Full sign-off run
-----------------

``signoff run signoff/nfe.toml -D build=build/r9m -j 8 --record`` (main's
configuration of commit 47e82ab, with the FIFO top bits named by pattern),
on route 4's final database before any repair, ran to its end in 7,882 s::

   SIGNOFF FAIL nfe (not signed off): 26 passed; failed: antenna, slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_page_cycles=275 bench_mixed_page_cycles=310 synth_cells=52763
     die_area_um2=4.9777e+06 core_area_um2=4.8786e+06 cell_area_um2=1.9374e+06
     wire_length_um=9.119e+06 power_mw=113.99 period_ns=7.5 setup_slack_ns=-1.1333
     hold_slack_ns=-0.074032 timed_endpoints=96193 exceptions=6
     excepted_endpoints=33862 max_delays_ns=7.5

It is the first complete run on the current RTL. Passed: lock, design,
size, structure, equiv, crossings (10 of 10), placement, bench (17 of 17),
grid, LVS (11 of 11), coverage, routing (6 of 6), macros, power (114 mW on
the workload at typ), parasitics, corners, gatesim (24 of 24: synthesized
and final netlists, three random starts and all ones), exceptions, clocks,
constrained, sdc, IR drop (0.152%, 1.83 mV), rtl, mutants (survivors 1, 6
and 15, mutant 95 set aside by the command's rule), DRC (3 of 3; the kit's
SRAMs are black boxes and density was not checked) and goals. Failed:

* antenna: 5 nets, the flow's five (net3498 on Metal3 at wire3501/A, ratio
  261.82 against 200; net3145 at wire3148/A, 366.94; net11628 at
  ``lane_data[277]``, 237.59; two more);
* slack and electrical: as in the timing run above (setup -1.133 ns, hold
  -0.074 ns at slow, 23 slew and 2 capacitance misses).

The run's figures went to ``runs/signoff.csv``, which the run on eco 5
(``eco.rst``) then overwrote with its own.
