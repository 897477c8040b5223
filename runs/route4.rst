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

``signoff run signoff/nfe.toml -D build=build/r9m -j 4`` (main's
configuration of commit fa05bda, on the final database before any repair). At the time of writing it had given::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 3238 s
   FAIL  crossings    8 of 10 items passed, 8748 s
     fail unlisted/func: 1 crossings with no [[crossing]] entry:
       u_sd_front.u_cmd_fifo.rd_bin[2] (clk_core) to
       u_sd_front.u_cmd_fifo.u_sync_read_pointer.stage1[2] (clk_sd)
     fail synchroniser/u_reg_file.ring_ack: u_sd_front.u_rdata_fifo.wr_bin[3],
       u_sd_front.u_resp_fifo.wr_bin[2]: matches no crossing that an earlier
       entry has not taken
   PASS  lvs          11 of 11 items passed, 9276 s

The top bit of a binary count and of its Gray code are the same register,
and synthesis keeps one of the two names. This synthesis kept
``cmd_fifo.rd_bin[2]`` and dropped ``rdata_fifo.wr_bin[3]`` and
``resp_fifo.wr_bin[2]``, which the list named as route 1's synthesis kept
them. The crossings are the same; the list was not. The list now names each
FIFO's top pointer bits by a pattern that takes either name (for example
``u_sd_front.u_cmd_fifo.rd_*[2]``), ahead of the Gray pointers, and
crossings alone on the same database then passes::

   signoff run signoff/nfe.toml --only crossings -D build=build/r9m -j 4
   PASS  crossings    10 of 10 items passed, 87 s

The rest of the full run (DRC, routing, antenna, power,
IR drop, gatesim, mutants, rtl and timing) had not ended. Of the DRC decks,
five of the extra ones had finished with empty marker databases, and the
main front-end and back-end decks were still running.
