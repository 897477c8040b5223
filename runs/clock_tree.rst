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

Parallel trunk and gate enables (cts 11 to cts 14)
--------------------------------------------------

These runs start from the placement of build s7 (place 15, commit 0e616ad),
each in a build of its own (ck1 to ck4) with ``make cts THREADS=4`` and
``make clock-report CLOCK_STAGE=4_cts``. Every figure is a placement
estimate. None of these trees has been routed or extracted.

Cause
~~~~~

In the tree stage's own estimate (sign-off's layer RC), the sinks of cts 10
spread from 1.175 to 3.282 ns before balancing, and the latest were gated
registers behind spur C. With the delay cells taken out of the cts 10
database, one of them is reached so::

   clk_core_trunk_0/A                                  0.052 ns  (14, 18)
   clk_core_trunk_1/A                                  0.277     (645, 120)
   clk_core_trunk_2/A                                  0.477     (641, 446)
   clk_core_trunk_3/A                                  0.723     (645, 884)
   clk_core_trunk_4/A                                  1.020     (645, 1326)
   clk_core_trunk_spur_c/A                             1.435     (1811, 1319)
   clk_core_tap_channel_c_hi_gated/A                   1.693     (1799, 1315)
   clkbuf_0_clk_core_tap_channel_c_hi_gated/A          1.889     (2386, 1319)
   clkbuf_3_1_0_clk_core_tap_channel_c_hi_gated/A      2.124     (2458, 1360)
   u_cmd_exec.u_gate_beat.u_icg_hi_5/CLK               2.311     (2356, 1258)
   clkbuf_0_u_cmd_exec.u_gate_beat.u_icg_hi_5/A        2.620     (2364, 1258)
   clkbuf_4_12_0_u_cmd_exec.u_gate_beat.u_icg_hi_5/A   2.892     (2437, 1273)
   clk_far_61/A                                        3.110     (2041, 1258)
   u_cmd_exec.issue_beat[26]$_DFF_PN0_/CLK             3.252     (2013, 1258)

Six buf_16 stood in series between the port and the tap, and each stage
took 0.20 to 0.42 ns because it also drove up to six taps and the next
repeater. Below the tap a gated register is two tree levels, the gate and
two or three more levels away, about 1.56 ns. Every other sink was then
delayed to that target, and the balance overshot it: after balancing and
legalization the sinks ended at 2.619 to 3.602 ns.

The enables of the gate copies had no repair in the tree stage. Before any
repair the worst of them had a slew of 7.57 ns, and 308 gate pins were over
the flow's bound of 0.75 ns.

Changes
~~~~~~~

* Trunk (cts 11). A root buffer at the port drives one leg for each stop,
  each with a buf_16 beside the root and repeaters at most 800 um apart
  (27 buffers in all, 2 to 5 a leg). In the clock report's estimate the tap
  of spur C now starts at 1.198 ns.
* Enables (cts 11). After the copies are placed, ``repair_design`` runs
  against the 0.75 ns bound, up to three passes, until no gate pin is over
  it. The first pass
  left 13 enables at up to 2.29 ns behind fanout buffers of its own, and the
  second pass mended them.
* Trim (cts 11). The last pass, which made late sram taps faster, now takes
  every tap and every gate with a delay chain. A tap is judged by its sinks
  that no delayed gate follows.
* Lifts (cts 12). Gates were allowed onto any net above them with room, up
  to the tap's own net. Fourteen were lifted and the target fell from 2.948
  to 2.731 ns, but after balancing the sinks ended at 2.274 to 3.039 ns.
  The cause was not traced. The run then stopped in the sram balance with a
  Tcl parse error (``STA-0341``), because the script was edited while the
  run was reading it, so it has no database. Cts 13 keeps lifts below the
  tap's net, and none was possible.
* Wires of edited nets (cts 13). Every delay-cell edit, resize and lift
  estimates the nets that it touched at once
  (``est::estimate_parasitic_net``). On a gate of cts 11 the arrivals read
  after such an edit then equalled those of a full estimate (2.335 ns with
  a cell removed, 2.957 ns with one added). The sram taps ended within
  0.06 ns of the target, against up to 0.135 ns late in cts 11. Gates more
  than 0.20 ns early are balanced to 0.08 ns before the target, and a late
  chain may be trimmed to 0.12 ns early, since the finest delay cell is
  worth about 0.17 ns.
* West bands (cts 14). The earliest sinks of cts 13 hang on the gate of
  ``u_host_dma.gclk_rd``, which clocks registers from y = 49 to 1,122 um in
  the west region::

     clk_core_tap_west_high_gated/A                      0.755 ns  (635, 895)
     clk_far_91/A                                        1.343     (489, 729)
     u_host_dma.u_gate_rd.u_icg/CLK                      1.470     (485, 718)
     clkbuf_0_u_host_dma.gclk_rd/A                       1.677     (485, 721)
     clkbuf_2_2_0_u_host_dma.gclk_rd/A                   1.884     (530, 1058)
     clkbuf_5_20__f_u_host_dma.gclk_rd/A                 2.074     (542, 1118)
     u_host_dma.rd_page_next[51]$_DFFE_PN0P_/CLK         2.223     (542, 1122)

  Gates are now copied for each band of 440 um in the west region, as they
  are for each part of the array.

Results
~~~~~~~

Clock report (``make clock-report CLOCK_STAGE=4_cts``), placement estimate,
late 5% derate, insertion delay / skew in ns:

.. list-table::
   :header-rows: 1

   * - run
     - build
     - slow
     - typ
     - fast
     - verdict
   * - cts 10
     - s7
     - 3.453 / 0.812
     - 2.238 / 0.458
     - 1.582 / 0.365
     - FAIL at slow
   * - cts 11
     - ck1
     - 2.929 / 0.626
     - 1.901 / 0.331
     - 1.391 / 0.259
     - FAIL: skew at slow
   * - cts 12
     - ck2
     - not reached
     - 
     - 
     - stopped
   * - cts 13
     - ck3
     - 2.832 / 0.609
     - 1.845 / 0.352
     - 1.342 / 0.277
     - FAIL: skew at slow
   * - cts 14
     - ck4
     - 2.831 / 0.527
     - 1.834 / 0.288
     - 1.345 / 0.250
     - PASS

The tree stage's own report, and timing after the stage's repair (slow
corner for setup, both corners for hold):

.. list-table::
   :header-rows: 1

   * - run
     - sinks in the stage's estimate (ns)
     - setup WNS / TNS (ns)
     - hold (ns)
     - worst enable slew (ns)
     - worst setup into an enable (ns)
   * - cts 10
     - 2.953 .. 3.686
     - -2.156 / -781.3
     - -0.008
     - 6.216, 64 pins over Liberty's 2.507
     - -0.784
   * - cts 11
     - 2.559 .. 3.070
     - -1.799 / -156.2
     - -0.154
     - 0.783
     - 
   * - cts 13
     - 2.379 .. 2.976
     - -1.919 / -169.9
     - +0.014
     - 0.783
     - 
   * - cts 14
     - 2.553 .. 2.981
     - -1.872 / -160.5
     - +0.016
     - 0.782, 6 pins over 0.75
     - 0.000

The enable figures of cts 10 and cts 14 were read in a session of their own
on the stage's database, with the stage's layer RC. The worst enable of
cts 14 (``u_reg_file.queue[3].u_gate_sq_hi.u_icg/GATE``) is over the flow's
0.75 ns bound after the stage's timing repair, and inside Liberty's limit.

The latest sinks of cts 14 at the slow corner are the srams of channel A
(``bank1_lo``, 2.831 ns), and the earliest is
``u_cmd_exec.event_low[35]`` in the east column of channel C (2.303 ns),
at the end of the 3.1 mm leg to spur C. In the stage's own estimate the
same tree spreads only 0.427 ns. The clock report takes the platform's
Metal5 capacitance, so a path with long clock wires reads faster there
than one that is balanced with delay cells. On cts 11 the gated registers
of that tap began at 2.579 ns in the stage's estimate and at 2.304 ns in
the clock report. Routing is expected to read closer to the stage's
estimate, whose clock wires matched sign-off's on route 1. The insertion delay is 2.831 ns against
the aim of 2.8 ns, and the skew 0.527 ns against 0.5 ns.

The worst setup path after the tree is ``u_cmd_exec.issue_state[14]`` to
``u_cmd_exec.slot_waiting[2]`` in every new run, through 45
``sg13g2_buf_1`` rebuffer cells that the stage's ``repair_timing`` strings
in series. Before that repair the worst slack was -1.52 to -1.60 ns. The
stage does not remove such chains, as placement does. The hold buffers
fell from 2,776 in cts 10 to 2,250 to 2,328.

Not run
~~~~~~~

None of these trees has been routed, extracted or run through sign-off,
and the 0.6 ns skew at sign-off's extraction is not shown. Cts 12 left no
database. The spare leaves for the late changes were kept as before
(``clk_core_eco_*``, at most six sinks each) but not checked against the
ECO scripts. The clock report's fault targets were not run.
