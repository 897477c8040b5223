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
