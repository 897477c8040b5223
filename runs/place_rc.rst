Placement and clock tree at sign-off's layer RC (build s6)
=========================================================

Build s6 is the first run of the flow with the layer RC taken from sign-off's
extraction of route 1 (``correlation.rst``), on the RTL of commit 55efad0,
whose stage macros take their controls from registers of their own. Its
global placement also holds the channels between facing macro rows to a
share of the density. It ran at eight threads: synthesis, floorplan and
global placement, then place 14 (35 min) and cts 9 (33 min), and grt 7 at
six threads. Its floorplan was still sized from the netlist, and the 112
added flops made the die 2818.08 x 1772.82 um, over the locked die area of
the freeze. The floorplan now keeps the frozen outline (commit 0e616ad).
The RTL of s6 also lacks the ``read_port`` fix of that commit
(``gatesim.rst``).

Channel density
---------------

Global placement now sees a partial blockage over each channel: 80% of the
placement density in channels A and B, 60% in channel C. The detailed placer
takes any blockage that is not soft as a hard one (a first try spent over
half an hour moving every cell out of the channels), so the blockages are
removed once global placement has used them. Cell area in each channel after
global placement, as a share of the channel's area:

.. list-table::
   :header-rows: 1

   * - channel
     - grt 6's global placement (no blockage)
     - s6, 45% everywhere (first try)
     - s6, 80% in A and B, 60% in C
   * - A west / east
     - 42% / 44%
     - 21% / 21%
     - 35% / 35%
   * - B west / east
     - 38% / 37%
     - 20% / 21%
     - 32% / 31%
   * - C west / east
     - 39% / 37%
     - 19% / 20%
     - 24% / 24%

At 45% the crossbar left its banks: ``stage_xbar`` in channel A fell from
42,000 to 24,000 um2, and 21,000 um2 of it went to the east strip. In grt 6
the channels had grown to 58 to 78% by global route, with clock, hold, wire
and tree buffers and the SRAM diodes (about 40,000 um2 a channel).

The first global route of grt 7 (ten rounds, before repair) left 358
overflow in 288 gcells, against 769 in 691 gcells for grt 6::

   grt: 2915 antenna diodes at the srams
   grt: overflow 358 in 288 gcells

Placement
---------

With the new RC the placement estimate is about a nanosecond worse than
place 13's, which met the placed bound with +0.005 ns::

   place 14: worst slack max -1.100, tns max -85.262
   u_cmd_exec   -1.100  u_cmd_exec.entry_be_sent[48]$_DFF_PN0_/D
   u_cpl_align  -0.680  u_cpl_align.al_data[127]$_DFF_PN0_/D
   u_host_dma   -0.580  u_host_dma.r0_req_count[4]$_DFF_PN0_/D
   u_queue_mgr  -0.250  u_queue_mgr.fetch_waiting_seen[8]$_DFFE_PN0P_/D
   u_stage_xbar  0.090  u_stage_xbar.u_read_r0.order_count[1]$_DFFE_PN0P_/D

The stage macros' paths, which led route 1's sign-off run, are no longer
among the worst. The worst path runs from ``issue_state`` through the issue
decode of ``cmd_exec`` to its 64 entry flags, about 20 logic levels and 2.5
ns of wire buffers across the north band. Repair cannot take that out, and it
is the reason for the RTL work that follows. The slot claim has +0.085 ns
(``3_place_slot_claim.rpt``), against +0.683 ns in place 13 at the old RC.

Clock tree
----------

The clock nets are estimated from Metal3 to Metal5 together, and the new
Metal5 capacitance raises that estimate from 0.145 to 0.195 fF/um, which is
what sign-off extracted on route 1's clock nets (0.16 to 0.23 by layer). The
tree is therefore slower than every earlier tree stage showed. Before
balancing, the sinks spread from 1.185 to 3.270 ns, and the latest gated
register (``north_hi_gated``, behind spur C) set the target at 3.270 ns,
against 2.761 ns in cts 8. The clock report (``make clock-report
CLOCK_STAGE=4_cts``) on cts 9:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
     - verdict
   * - slow
     - 2.426
     - 3.368
     - 0.941
     - 3.028 .. 3.236
     - FAIL: insertion delay and skew
   * - typ
     - 1.641
     - 2.189
     - 0.549
     - 2.001 .. 2.100
     - PASS
   * - fast
     - 1.143
     - 1.576
     - 0.432
     - 1.383 .. 1.492
     - PASS

Cts 8 passed at slow with 2.956 and 0.599 ns only because its wire estimate
was low. The tree as built cannot meet 3.0 ns at the slow corner: the trunk
puts seven buf_16 repeaters between the port and spur C, about 0.9 ns, ahead
of a tap tree and a gate tree of up to nine levels.

The stage's worst setup path before repair was -5.929 ns, and -1.712 ns
after it (TNS -972.8 ns, 4,285 endpoints). It ends on the enable of a copy of
a clock gate::

   u_prp_walker.work_segment/Q ... _163035_/Y (sg13g2_o21ai_1)
      0.252 pF, slew 3.743 ns, 2.847 ns
   u_prp_walker.u_gate_base.u_icg_west/GATE   slack -1.712

The tree stage copies a gate for each part of the array that its registers
reach, and every copy hangs on the one enable net, here driven by an
``o21ai_1`` across three parts. The tree stage runs no ``repair_design``, so
the slew is left to the global-route stage.

Global route
------------

Grt 7 reached the repair at global-route parasitics and was stopped there.
Before repair the worst setup slack was -3.802 ns (TNS -934.4 ns) and hold
-0.249 ns. ``repair_design`` took it to -2.060 ns with 3,329 failing
endpoints, and ``repair_timing`` with its 0.3 ns margin then printed nothing
past its first line in an hour, so the run was stopped. No congestion after
repair was measured.

Build s7
--------

Build s7 repeats s6 on commit 0e616ad (the ``read_port`` fix and the frozen
outline, 46.1% at the floorplan). Place 15 ends at -1.182 ns (TNS -92.2 ns),
and only ``cmd_exec`` misses by more than 0.1 ns::

   u_cmd_exec   -1.180  u_cmd_exec.entry_be_sent[51]$_DFF_PN0_/D
   u_cpl_align  -0.100  u_cpl_align.al_data[115]$_DFF_PN0_/D
   u_prp_walker  0.030  u_prp_walker.cache_row[66]$_DFF_PN0_/D

Its slot claim has +0.064 ns. Cts 10 ends at -2.156 ns (TNS -781.3 ns,
``issue_state`` to the back end's command register) and hold -0.008 ns, and
its clock report repeats cts 9's miss:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - insertion delay (ns)
     - skew (ns)
     - verdict
   * - slow
     - 2.641
     - 3.453
     - 0.812
     - FAIL: insertion delay and skew
   * - typ
     - 1.780
     - 2.238
     - 0.458
     - PASS
   * - fast
     - 1.217
     - 1.582
     - 0.365
     - PASS

Not done
--------

Neither tree nor placement has been routed. The clock tree's insertion delay
at the slow corner and the enables of the gate copies are open, with the
logic depth of the worst paths in ``cmd_exec``, ``cpl_align`` and
``host_dma``.
