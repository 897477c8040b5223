Clock tree
==========

``flow/cts.tcl`` builds ``clk_core`` as the plan draws it. A trunk of
``sg13g2_buf_16`` starts at the southwest corner, runs east along the south
band and north beside the array's west side past the mouths of channels A, B
and C. Each region (south band, west region in two halves, channels A, B and
C, north band) has three taps, one for free-running flops, one for clock
gates and one for the SRAMs, and each tap and each early gate gets delay
cells so that its latest sink meets the clock's latest. Clock gates are first
moved to the centre of their flops, because the placer had left some of them
up to 2 mm away. Clock nets are kept on Metal3 to Metal5 and estimated with
those layers' resistance.

The first tree (cts 1, on place 5) spread its sinks from 1.12 to 4.06 ns
(2.94 ns of skew) before the gates were moved and the trunk repeaters spaced
at 800 um. After those changes:

.. list-table:: Clock report (``make clock-report``), placement estimate, late 5% derate
   :header-rows: 1

   * - run
     - corner
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
   * - cts 1
     - slow
     - 2.926
     - 0.486
     - not recorded
   * - cts 1
     - typ
     - 2.006
     - 0.370
     - not recorded
   * - cts 1
     - fast
     - 1.467
     - 0.329
     - not recorded
   * - cts 2
     - slow
     - 2.838
     - 0.682 (over 0.6)
     - 2.534 to 2.838
   * - cts 2
     - typ
     - 1.862
     - 0.392
     - 1.688 to 1.860
   * - cts 2
     - fast
     - 1.364
     - 0.312
     - 1.210 to 1.309

Cts 2 is the clock tree of place 9 (commit 3e66af4). The tree alone ended at
2.089 to 2.705 ns (0.616 ns). Setup and hold repair then added 58 buffers and
2,590 hold buffers (utilization 55% to 60%), and the latest sink became the
CQ staging macro's ``A_CLK`` in the northwest corner at 2.838 ns, which puts
the slow-corner skew 82 ps over its limit. No clock pin is over 150 ps of
slew at any corner. After repair, setup is at -0.321 ns WNS and -14.3 ns TNS,
and hold at +0.030 ns.

Four free-running leaves are kept for the two late changes, found by
``get_nets clk_core_eco_<unit>_*``::

   cts: spare leaf clk_core_eco_u_slot_mgr_0, 4 sinks, driver at 2183 930 um
   cts: spare leaf clk_core_eco_u_slot_mgr_1, 4 sinks, driver at 2200 925 um
   cts: spare leaf clk_core_eco_u_prp_walker_0, 6 sinks, driver at 1489 1255 um
   cts: spare leaf clk_core_eco_u_prp_walker_1, 5 sinks, driver at 1457 1266 um

Several clock gates drive 128 to 172 flops spread over up to 1.5 mm, against
the plan's 64 bits of one macro column, and they set the tree's latest
arrivals. Splitting them is an RTL change that has not been made. None of
these figures comes from extracted parasitics.

Per-leaf balance (cts 3, not kept)
----------------------------------

Cts 3 added delay cells ahead of every leaf buffer or gate whose sinks
arrived more than 0.35 ns before the target (987 cells), and removed delay
cells after repair from any tap or leaf that ended 0.1 ns late. Legalizing a
thousand delay cells moved them off their leaves, so the latest sinks came
later and the earliest stayed early: skew 0.788 ns before repair and 0.975 ns
after, setup -0.452 ns, and hold -0.431 ns, because the removals came after
hold repair. The change was taken out.

Tree on the 320 um floorplan (cts 4 and cts 5)
-----------------------------------------------

With the gap between the columns kept free of cells, the first tree (cts 4,
on place 11) spread its sinks from 1.15 to 4.13 ns. Three causes were found
by tracing the latest clock pins:

* Gates whose flops lay in both columns or in more than one channel gave
  trees that crossed the gap or a macro row. ``cts.tcl`` now gives each part
  of the array (column and band between macro rows) its own copy of such a
  gate, with the same clock and enables: 147 copies on place 13.
* The tree builder's obstruction-aware mode treats the array and the gap as
  one obstruction and moved a tree's buffers out of it. The tree of
  ``u_cmd_exec.row1_clk``, whose flops sit in channel B at y = 880 to
  950 um, had its root buffer at y = 1,553 um on the array's north edge and
  a dummy load beside it. The tree is now built with
  ``-no_obstruction_aware -dont_use_dummy_load``, and buffers that land on a
  macro are legalized beside it.
* The east column's sinks hung on taps at the channel mouths on the array's
  west side, 1.1 mm away. Each channel now has a spur buffer at the east
  column's west edge, fed from the trunk at the channel's mouth, and the east
  column's taps (and those of the north band east of the gap) hang on it.
  The mouth of channel A has its own trunk repeater, so that no trunk net
  has more than eight loads.

.. list-table:: ``clk_core`` sinks, placement estimate, slow corner
   :header-rows: 1

   * - run
     - trees alone (ns)
     - after balance (ns)
     - after repair (ns)
     - setup WNS / TNS after repair (ns)
     - hold (ns)
   * - cts 2 (place 9, 160 um gap)
     - 1.22 .. 2.77
     - 2.089 .. 2.705
     - 2.155 .. 2.838
     - -0.321 / -14.3
     - +0.030
   * - cts 4 (place 11, no copies, obstruction-aware)
     - 1.15 .. 4.13
     - 2.578 .. 3.429
     - stopped
     - -2.95 / -508 before repair
     - 
   * - cts 5 (place 13, commit of this record)
     - 0.95 .. 2.80
     - 2.265 .. 2.912
     - 2.339 .. 2.949
     - -0.349 / -3.04
     - +0.018

In cts 5 the channel A SRAMs ended at 2.34 ns, about 0.4 ns ahead of the
flops that drive their inputs, while the SRAM taps that ended more than
0.1 ns after the target lost 7 delay cells after repair. At global-route
parasitics the early SRAM clock cost the worst setup path 0.475 ns into
``bank1_lo`` (``A_MEN``), and hold repair had put a 1 ns delay cell on the
same path. The SRAM taps are balanced in steps of one delay cell (0.2 to
0.4 ns), which is too coarse for them.

SRAM taps balanced again after repair (cts 6)
---------------------------------------------

Cts 6 is cts 5 with one change in ``flow/cts.tcl`` (commit a4ca60a): after
setup and hold repair, each SRAM tap loses every delay cell ahead of it and
gets a new chain against the target (2.758 ns), finest cell last, and is
legalized, for up to three rounds while a tap ends more than 0.06 ns from
the target. Four of the seven taps were still off after the third round,
because legalization moves the new delay cells; all ended late, not early::

   cts: sram tap clk_core_tap_channel_a_sram  2.920 ns, target 2.758 ns
   cts: sram tap clk_core_tap_channel_a_hi_sram 2.800 ns, target 2.758 ns
   cts: sram tap clk_core_tap_channel_b_sram  3.024 ns, target 2.758 ns
   cts: sram tap clk_core_tap_channel_b_hi_sram 2.863 ns, target 2.758 ns
   cts: sram tap clk_core_tap_channel_c_sram  2.800 ns, target 2.758 ns
   cts: sram tap clk_core_tap_channel_c_hi_sram 2.789 ns, target 2.758 ns
   cts: sram tap clk_core_tap_north_sram      2.876 ns, target 2.758 ns

.. list-table:: ``clk_core`` sinks, placement estimate, slow corner
   :header-rows: 1

   * - run
     - after repair (ns)
     - setup WNS / TNS after repair (ns)
     - hold (ns)
   * - cts 5
     - 2.339 .. 2.949 (0.610)
     - -0.349 / -3.04
     - +0.018
   * - cts 6
     - 2.457 .. 3.024 (0.567)
     - -0.130 / -1.09
     - -0.016

Skew in the tree stage's estimate is now under 0.6 ns, but the latest sink
(the channel B macros, 3.024 ns) is 24 ps over the 3.0 ns insertion delay.
The clock report (``make clock-report CLOCK_STAGE=4_cts``, placement
estimate, late 5% derate) on cts 6:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
     - verdict
   * - slow
     - 2.457
     - 3.024 (``bank3_lo`` ``A_CLK``)
     - 0.567
     - 2.789 .. 3.024
     - FAIL: insertion delay over 3.0 ns
   * - typ
     - 1.605
     - 1.946
     - 0.341
     - 1.808 .. 1.946
     - PASS
   * - fast
     - 1.102
     - 1.413
     - 0.311
     - 1.257 .. 1.357
     - PASS

No clock pin is over 150 ps of slew at any corner. At global-route parasitics
(grt 5 in ``route.rst``) setup before repair improved from -3.09 to
-2.84 ns, and after repair it did not (-0.756 ns, TNS -67.7 ns).

Fanout split and SRAM trim (cts 7, cts 8)
-----------------------------------------

Route 1 failed sign-off's fanout limit of 8 on 59 pins, most of them the
first buffer that the tree builder put under a tap or a clock gate
(``clkbuf_0_*``, 16 loads, and 32 under ``clk_ring``). Cts 7 (commit
c84a5d8, ``make cts FLOW_BUILD=build/int7 THREADS=8`` on the placement of
cts 6) gives each such buffer copies on its own input net, each copy taking
a share of the loads cut along the net's longer side; 61 copies went in and
no clock net is over the limit in the stage's electrical report. A first
try placed the copies at the centre of their loads: that hung a long net on
the weak output of each clock gate, and the latest sink moved from 2.80 to
3.15 ns before balancing, so the copies now stand beside the buffer.

Balancing the SRAM taps before legalization misses, because legalizing moves
the delay cells: cts 6 ended up to 0.27 ns late. Cts 7 trims each chain
after legalization, one cell a step (faster or slower cell, or one removed or
added), up to five rounds. It still ended late: each round's legalization
moves the cells again, and the steps may read arrivals without the wires of
the resized cells (below):

.. list-table:: ``clk_core`` sinks, placement estimate, slow corner
   :header-rows: 1

   * - run
     - sinks after repair (ns)
     - SRAM taps (ns), target 2.761
     - setup WNS / TNS after repair (ns)
     - hold (ns)
   * - cts 7 (8 threads)
     - 2.357 .. 3.039 (0.682)
     - 2.759 .. 3.039
     - -0.486 / -0.97
     - -0.016
   * - cts 8 (``build/int8``, four threads, c84a5d8 with a last pass of
       faster steps, committed with the next records)
     - 2.357 .. 2.956 (0.599)
     - 2.759 .. 2.956
     - -0.486 / -0.97
     - +0.018

Cts 8 adds a last pass after the final legalization: a late SRAM tap gets
only faster cells or loses one, which keeps the placement legal. Two steps
brought the channel B macros from 3.039 to 2.956 ns. The SRAM arrivals that
the stage printed right after that pass were 2.32 to 2.69 ns, up to 0.46 ns
earlier than the stage's report after its next ``estimate_parasitics``
(2.759 to 2.956 ns); the report's figures are the ones above. That points to
``replace_cell`` leaving the nets that it touches without their wire
estimate, which would also explain why the trim rounds kept stepping the same
two taps: the steps read arrivals without those wires. This has not been
checked further. The same script of cts 7 run at two threads (refactored
into ``flow/procs.tcl``, ``build/int9``) printed every ``cts:`` line as cts 7
did, so thread count does not change this stage.

The clock report on cts 7 (``make clock-report FLOW_BUILD=build/int7
CLOCK_STAGE=4_cts``) and on cts 8:

.. list-table::
   :header-rows: 1

   * - run, corner
     - earliest (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
     - verdict
   * - cts 7, slow
     - 2.357
     - 3.039 (``bank3_lo`` ``A_CLK``)
     - 0.682
     - 2.759 .. 3.039
     - FAIL: insertion delay and skew
   * - cts 7, typ
     - 1.540
     - 1.954
     - 0.414
     - 1.787 .. 1.954
     - PASS
   * - cts 7, fast
     - 1.062
     - 1.394
     - 0.331
     - 1.241 .. 1.364
     - PASS
   * - cts 8, slow
     - 2.357
     - 2.956 (``bank3_lo`` ``A_CLK``)
     - 0.599
     - 2.759 .. 2.956
     - PASS, with 1 ps of skew to spare
   * - cts 8, typ
     - 
     - 1.934
     - 0.394
     - 1.787 .. 1.909
     - PASS
   * - cts 8, fast
     - 
     - 1.394
     - 0.331
     - 1.240 .. 1.364
     - PASS

On cts 7 the skew at the slow corner is set by the channel B macros: without
them the latest flop is at 2.933 ns and the spread 0.576 ns. Cts 7 is the tree
of route 2; cts 8 has not been routed, and its figures are the placement
estimate of the tree stage.
