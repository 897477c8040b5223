Channel height, row orientation and cells across rows
=====================================================

Grt 13 left 372 overflow units in its first route and 889 after repair. The
first route's overflow lay in the east halves of channels A and C, spread
over every gcell row of the channel at the same x, each row short by one to
three of its 25 horizontal tracks. After repair most of it sat in gcells
over the macros, where no track is free (capacity 0, usage 1): 59 nets
carried about 650 of the 889 units there. Channel B, built the same way,
had almost none. Every run below starts from the RTL of place 16 unless
said otherwise.

Clock taps of the north band
----------------------------

The taps of the north band stood at channel C's stops, so the tree builder
placed their first buffers in channel C and ran every branch to the north
band round the PRP cache row. Four such nets of grt 13's tree took 63 units
of its overflow. Cts 16 (build k1) puts those taps in the band itself, fed
up the west side and through the gap between the columns. The tree builder
still placed four level-3 buffers of the gated tree on the far side of the
row, where legalization had moved them off the macro, and grt 14 overflowed
more than grt 13 (445 units before repair, 1,541 after, most of them
vertical through the command store and PRP cache rows). The two routes of
one database had already differed by 0.6 ns and by hundreds of units, so a
single pair of runs does not separate the tap change from that spread.

Taller channels
---------------

Channels A and C went from 170 to 200 um (``flow/macros.tcl``), taken from
the south and north bands, which are 15 um lower each. Grt 17 (build ch1,
the taps of cts 16) overflowed 9 units in its first route and 9 after repair,
against 445 and 1,541 on the same scripts at 170 um. Its setup at the
route's parasitics is -1.595 ns (TNS -104.0 ns) against -2.023 ns (TNS
-1,432.7 ns) in grt 14.

PRP cache facing the north band
-------------------------------

Global placement put 1,329 of ``cmd_exec``'s flops in the north band, behind
the PRP cache row from the command store that they read. Two orientations
were tried with channels at 170 um. In place 17 (build fp1) the PRP cache
faced the north band, and placement still kept ``cmd_exec`` in the north
band and the PRP walker in channel C, each now behind a row from its
macro. In place 18 (build fp2) the command store is the top row and faces
the north band, and the PRP cache faces channel C, which matches where
placement puts the two units: ``cmd_exec`` has 1,383 flops in the north
band and the PRP walker 475 in channel C.

Cells across rows
-----------------

A cell that global placement leaves on a row is legalized on the row's
nearer side, which can be the far side from most of its nets. On the
database of cts 16, 160 cells had the centre of most of their nets across a row
(with a 21-pin limit per net), and 1,734 net connections crossed a row
within its x span. ``move_across_rows`` (``flow/procs.tcl``) moves such a
cell over the rows between, at the same x, before legalization. Applied to
that database it left 9 such cells and 1,635 crossings. The tree stage
calls it after the trees and after repair, and the global-route stage after
repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (build)
     - floorplan and flow
     - overflow, first route
     - overflow after repair
     - WNS at route (ns)
     - TNS (ns)
     - hold (ns)
   * - grt 13 (r5b)
     - channels 170 um, taps at channel C
     - 372 in 288
     - 889 in 784
     - -1.560
     - -346.5
     - -0.505
   * - grt 14 (k1)
     - as grt 13, north band taps in the band (cts 16)
     - 445 in 355
     - 1,541 in 1,441
     - -2.023
     - -1,432.7
     - -0.463
   * - grt 15 (fp1)
     - PRP cache faces the north band, channel C at 80% density (place 17)
     - 376 in 297
     - 708 in 686
     - -1.706
     - -156.6
     - -0.533
   * - grt 16 (fp2)
     - command store on top facing the north band, PRP cache facing
       channel C (place 18)
     - 267 in 208
     - 518 in 449
     - -3.766
     - -173.2
     - -0.186
   * - grt 17 (ch1)
     - channels A and C 200 um, taps of cts 16 (place 19)
     - 9 in 9
     - 9 in 9
     - -1.595
     - -104.0
     - -0.013
   * - grt 18 (c2)
     - as grt 16, channel A 200 um, cells moved across rows (place 20)
     - 43 in 38
     - 21 in 21
     - -1.343
     - -48.1
     - -0.416
   * - grt 19 (c3)
     - as grt 17, cells moved across rows (place 19, cts 21)
     - 7 in 7
     - 7 in 7
     - -1.336
     - -93.2
     - +0.022
   * - grt 20 (e1)
     - as grt 19 on the RTL with the ``entry_error`` change (place 21)
     - 11 in 9
     - 11 in 9
     - -2.203
     - -57.7
     - -0.032
   * - grt 21 (e2)
     - as grt 18 with channel C also 200 um, on the RTL of grt 20 (place 22)
     - 31 in 28
     - 31 in 28
     - -4.541
     - -122.1
     - -0.163
   * - grt 22 (n1)
     - as grt 19, half density in the north band beside the CQ staging
       macro (place 23, cts 24)
     - 11 in 11
     - 11 in 11
     - -1.251
     - -28.6
     - -0.030

Grt 19 is the best of these: 7 overflow units after repair, hold met at the
route's parasitics, and setup at -1.336 ns (TNS -93.2 ns). Its clock report
at the placement estimate passes at every corner (cts 21: slow 2.973 and
0.390 ns, typ 2.082 and 0.284 ns, fast 1.576 and 0.312 ns), with 27 ps left
under 3.0 ns at slow. ``runs/grt19.png`` shows its units.

The flipped rows gave lower TNS in grt 16 and grt 18 but more overflow in
all three runs, and the tree of grt 21 read 3.185 ns of insertion delay at
the placement estimate. Grt 16's worst path ran from the busy flags of ``slot_mgr`` in the east strip
to the request flop of the SD claimant in the south band (-3.766 ns, a
``sg13g2_nor3_2`` at 3.07 ns of slew). The flow keeps the rows as planned.

The last gcells of grt 19
-------------------------

Seven gcells of grt 19 stay one track over after the stage's thirty
congestion passes, and a global route of its database with a hundred passes
left the same seven. Four lie in the north band at x 778 to 785 um, where
the CQ staging macro, 784 um wide, narrows the band between the array and
the die edge to 130 um, and three at the east column's west edge beside the
gap. Grt 22 kept half the density in global placement in the north band beside
the macro. The overflow there went, but 9 units appeared at the mouth of
channel C's east half beside the column gap (x 1793 to 1800 um), 11 in all,
and setup was -1.251 ns (TNS -28.6 ns). One run did not show that the
blockage lowers the overflow, so the flow took it up only with the taller
channel C below. No detailed route was started from these runs, since the
flow routes only from a global route without overflow.

In a new global route of grt 19's database, with propagated clocks, 134
endpoints fail: 69 are
paths inside ``cmd_exec`` (worst -1.548 ns) and 43 start at the command
store's read data. Grt 20, on the RTL that sets ``entry_error`` without the
64-way lookup (the specification's table of changes), has 228 failing
endpoints in the same kind of route and TNS -55.4 ns against -92.6 ns, with a different worst path
(``entry_xfer_pending`` to ``xfer_id``, -2.236 ns). Two placements of one
RTL already differ by more than that, so one run each does not measure
the change.

Channel C's east mouth
----------------------

Every unit of grt 20 lay in one gcell column, x 1792.8 to 1800 um, the first
column of channel C's east half beside the gap between the columns. A count
of the horizontal guides on Metal3 and Metal5 that cross a vertical line
inside channel C (gcell rows summed over the channel's height) shows the
crowding there and not in the gap:

.. list-table:: Horizontal guides crossing channel C (grt 20)
   :header-rows: 1

   * - x (um)
     - 1,550
     - 1,650
     - 1,750
     - 1,785
     - 1,796
     - 1,830
     - 1,900
     - 2,000
   * - gcell rows
     - 377
     - 376
     - 518
     - 750
     - 836
     - 816
     - 723
     - 609

At x = 1,796 um, 284 of them belong to repair buffers' nets that join the
west and east halves within the channel, and 190 to nets of the east half
that also have pins north or south of the channel, which turn into the gap. Grt 19 and grt 22 showed
the same column. The backs of neighbouring row pairs hold no pin and no
cell, so they give up height to channel C and the array stays 1,343 um
tall, with the south and north bands as they were.

.. list-table:: Channel C's height (RTL of place 21)
   :header-rows: 1

   * - run
     - floorplan and flow
     - overflow after repair (units in gcells)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - grt 20 (e1)
     - channel C 200 um, backs 30 um
     - 11 in 9
     - -2.203
     - -57.7
     - -0.032
   * - grt 23 (m1)
     - channel C 215 um, backs 22.5 um, half density beside the CQ macro
     - 1 in 1 (channel A, x 1418 um)
     - -1.169
     - -33.0
     - -0.010
   * - grt 24 (m2)
     - as grt 23 without the half density
     - 8 in 8 (6 at channel C's mouth, 2 in channel A)
     - -1.092
     - -56.7
     - -0.024
   * - grt 25 (m3)
     - as grt 23, reset ports at 24 ns in the flow, reset trees left at buf_4
     - 1 in 1 (channel C's mouth)
     - -1.167
     - -10.4
     - +0.029
   * - grt 26 (m4)
     - as grt 25 with channel C 230 um, backs 15 um
     - none, and none in the first route
     - -1.125
     - -15.4
     - -0.002

Grt 25 and grt 26 were built with the reset ports bounded to 24 ns in the
flow and the reset trees left at buf_4 (below), which took 22,000 um2 of
buffers out of the design (grt 25 against grt 23). Grt 24 without the half
density beside the CQ macro overflowed at the mouth and in channel A, not in
the north band, so these runs do not show what that blockage is worth. The
flow keeps it, as grt 26 was built with it.

Grt 26 is the first global route since route 1 to leave no overflow, so its
database went on to detailed routing (route 3). Its clock tree read 2.589 to
2.997 ns at slow in the tree stage, 3 ps under the 3.0 ns bound. The flow
now builds grt 26's floorplan with the reset bound of grt 23 (grt 27).

Reset bound in shift
~~~~~~~~~~~~~~~~~~~~

The constraints bound the reset ports to 7.5 ns from the pin in every mode.
In shift the reset bypass takes them through the reset trees to every flop's
reset pin, and route 1 missed that bound by 0.741 ns on 187 flops, so global
route makes the reset trees buf_8 (2,139 buffers in grt 20). Since the tester
changes the resets only between shift cycles of 40 ns, grt 25 and grt 26 were
built with them bounded to 24 ns in shift and in the flow and without the
upsizing. The functional recovery through the same trees, from the
synchronizers' second stage, kept +1.676 ns at grt 25 with buf_4 trees,
against +2.299 ns at grt 23 with buf_8.

Sign-off does not accept either form. An early run on place 27 failed
``sdc`` with the 24 ns bound (``set_max_delay: 24 (at most 7.5)``, the
specification's limit on every bound), and with the resets given the scan
ports' 16 ns budget in shift instead it failed ``constrained`` (an
asynchronous input must be bounded by ``set_max_delay``) and ``sdc`` (no
port budget exists for them). The constraints and the upsizing went back,
so route 3, built from grt 26, keeps buf_4 reset trees and is expected to
miss recovery in shift.
