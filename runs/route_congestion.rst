Global route congestion over the macro array
============================================

Grt 1 was the first global route (``flow/grt.tcl``) on the clock-tree
database of cts 1, with the columns of the macro array 40 um apart and a
160 um strip along the east edge. It did not converge and was stopped at
extra iteration 6 of 50::

   overflow after 2 passes   105,129 gcells (Metal4 64,548, Metal3 21,816)
   overflow after 5 passes    95,185 gcells

Lower layer adjustments (0.3, 0.3, 0.05, 0.05 on Metal2 to Metal5) still
left 57,402 (Metal4 41,623), so the settings were not the cause. Of the
33,711 vertical overflows, 32,060 lay over the macros. Their LEF blocks
Metal1 to Metal3 and 91% of Metal4, so no vertical track crosses a macro row.
1,162 nets with every pin east of the array's west edge span the rows of
bank 1 and bank 2, and the only vertical tracks for them were in the 40 um
gap, the 20 um west halo and the east strip.

A north-south wire must therefore pass beside the array, and the floorplan
was widened where that traffic runs: the gap between the columns to 160 um
(120 um of rows between the halos) and the east strip to 240 um. The west
region shrinks from about 999 to 799 um. The effect was judged by a global
route of the globally placed cells alone (no repair buffers, eight congestion
passes, ``-allow_congestion``) on the same RTL:

.. list-table::
   :header-rows: 1

   * - floorplan
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
   * - gap 40 um, strip 160 um
     - 319
     - 215
     - 1,968
     - 76
     - 2,578
   * - gap 160 um, strip 240 um
     - 132
     - 212
     - 60
     - 12
     - 416

The much larger overflow of grt 1 also reflects the flow of place 5, whose
gain buffering and rebuffer chains added several thousand buffers, and the
2,338 hold buffers of cts 1. Detailed routing has not been started on any
database, so the routed result of the wider floorplan is not known.

After placement and the clock tree
----------------------------------

The trial routes above were of globally placed cells. Grt 2 routed the
clock-tree database of the 160 um floorplan (same RTL and placement as
place 9, with the repair buffers, 2,590 hold buffers and 2,967 antenna
diodes) with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5. After ten congestion passes it left 14,160 overflowed gcells, 8,861
of them on Metal4. Of these, 11,175 were vertical overflows in gcells over
the macros, where the capacity is zero, on 635 nets that each crossed a pair
of macro rows (32 gcells). A count of the placed nets with pins east of the
array's west edge found 1,569 that span the rows of bank 1 and bank 2, 1,380
across bank 3 and the command store, and 977 and 740 across the single rows.
Most of them are repair and tree buffers and logic that placement put in the
channels, and about 240 are SRAM read data nets whose capture flops sit in
the other channel.

The gap had 120 um of rows, and its cells took the Metal2 tracks that the
crossing nets needed. Trial routes of the placed design (eight passes, no
clock tree) compared the floorplans and the layer adjustments:

.. list-table::
   :header-rows: 1

   * - floorplan, adjustments on Metal2 to Metal5
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
   * - gap 160 um with rows, 0.65 0.5 0.15 0.15
     - 515
     - 861
     - 3,701
     - 1,001
     - 6,078
   * - gap 320 um with rows, 0.65 0.5 0.15 0.15
     - 607
     - 1,266
     - 5,337
     - 1,178
     - 8,388
   * - gap 320 um without cells, 0.65 0.5 0.15 0.15
     - 515
     - 838
     - 2,106
     - 960
     - 4,419
   * - gap 320 um without cells, 0.4 0.25 0.1 0.1
     - 0
     - 84
     - 18
     - 104
     - 206
   * - the same, twenty passes
     - 0
     - 16
     - 1
     - 77
     - 94

The gap is now 320 um wide and carries no cells (a hard placement
blockage between the columns over the height of the array), and global
routing holds back 0.4, 0.25, 0.1 and 0.1 of the tracks. The channels carry
the crossbar buses east-west and every net that goes round a pair of rows,
so they need the Metal3 tracks that 0.5 held back. A wider gap with rows in
it was worse than the narrower one, because it drew more cells into the
array. The placed timing gained from the change as well (place 11 and
place 13 in ``runs.rst``).

The overflow that remains after ten passes lies at macro edges and in the
channels. Global routing now goes on with up to 1,000 overflowed gcells and
leaves them to detailed routing, and stops on more.
