Global route at sign-off's layer RC
===================================

Grt 8 and grt 9 are the global-route stage on cts 10 (build s7, RTL of
commit 0e616ad), run in copies of that build (``build/r3``, ``build/r3b``)
at six threads. Cts 10 predates the move of the router's marker count into
``flow/procs.tcl``, which the tree stage does not call, so its stage hash
was set to the current one by hand.

Grt 7 had stopped in setup repair after an hour without ending its first
pass, with the resizer rerouting every changed net globally. Grt 8
therefore repaired at placement estimates, which took ten minutes::

   grt: overflow 79 in 68 gcells
   grt: before repair
   worst slack max -3.664
   (repair_timing at placement estimate)   final  WNS -0.766 ns
   grt: overflow 137 in 117 gcells after repair

The stage's own report after that route read -3.146 ns (TNS -856 ns), and a
global route of grt 8's database in a new session (ten rounds where the
stage takes thirty) read -3.386 ns, TNS -997 ns. Repair had aimed at delays
2.4 to 2.6 ns short of those of the route.

Detours round the SRAM rows
---------------------------

Every net of grt 8 was measured twice, at the placement estimate and after
a global route, with the same layer RC (``Net_wire_capacitance`` at slow).
In total the routed wire capacitance is 2% below the estimate (1,904 pF
against 1,935 pF), and nets that stay within one band of the core come out
11% below it at the median. The 3,349 nets whose pins lie on both sides of
a row of macros are the exception. Metal1 to Metal4 are blocked over the
macros and Metal5 runs east-west, so such a net must turn round the end of
the row, through the 320 um gap between the columns or past the outer edge.
Their wire capacitance grows by 112 pF, a ratio of 2.64 at the 90th
percentile, and 1,145 of the 1,167 nets that gain more than 50 fF are of
this kind. A two-pin net from channel C to the north band under the hi
column (driver at x 2098 um, load 197 um north across ``prp_cache_hi``)
estimated 0.051 pF at placement and 0.250 pF routed, and its
``sg13g2_a21oi_1`` slewed at 3.2 ns.

.. list-table:: Worst nets of grt 8, wire capacitance in pF
   :header-rows: 1

   * - net
     - placement
     - global route
     - crosses
   * - ``tree_u_cmd_exec_issue_chunk_1__0_0_net``
     - 0.232
     - 0.568
     - command store and PRP cache rows, hi column
   * - ``tree_net2318_0_1220_net``
     - 0.154
     - 0.485
     - bank 0 and bank 1 rows, hi column
   * - ``al_data[36]``
     - 0.085
     - 0.359
     - bank 0 row, lo column
   * - ``net13335`` (two pins)
     - 0.087
     - 0.357
     - command store row, hi column

Repair at the first route's parasitics
--------------------------------------

Grt 9 writes the first route's parasitics to a SPEF and reads them back over
placement estimates before repair, so that every net that repair does not
touch keeps its routed RC, and only the nets that repair changes are
estimated from placement. The repair then runs as fast as at placement::

   grt: first route's parasitics read back
   worst slack max -3.520
   (repair_design)                          WNS -2.521 ns, 1,088 endpoints
   (repair_timing -setup_margin 0.3)        final WNS -1.853 ns, TNS -354.0 ns
   grt: overflow 86 in 84 gcells after repair

.. list-table::
   :header-rows: 1

   * - run
     - repair sees
     - WNS at repair (ns)
     - stage report after its route (ns)
     - new session, ten rounds (ns)
     - overflow after repair
   * - grt 8
     - placement estimate
     - -0.766
     - -3.146 (TNS -856)
     - -3.386 (TNS -997)
     - 137 in 117 gcells
   * - grt 9
     - first route read back
     - -1.853
     - -3.149 (TNS -863)
     - -2.567 (TNS -688)
     - 86 in 84 gcells

The two routes of one database differ by up to 0.6 ns, because the nets
that are pushed round the overflowed gcells change from one route to the
next.

The reader of a SPEF took ``clk_split_16:19`` for pin 19 of the instance
``clk_split_16``, since the tree's buffers and their nets share names, and
dropped those nets' parasitics with STA-1652. Grt 9 therefore repaired with
part of the clock tree at no wire at all: ``issue_state[14]`` was clocked
at 2.57 ns in the read-back parasitics and at 3.90 ns after a route, so
repair still missed what the route then showed. Nets are now renamed apart
from instances before the SPEF is written, as the final stage already did.
A second round on grt 9 (route again, read back, repair, with the same
fault) moved the worst slack from -2.579 to -2.422 ns at repair and read
-2.902 ns after its route. It is not in the flow.

The clock tree itself is slower routed than estimated. At global-route
parasitics the ``cmd_exec`` flops are clocked at 3.9 to 4.0 ns, where the
clock report at placement estimates (with the flow's layer RC) gives 3.686
ns as the latest arrival of cts 10. Until now the clock report estimated
with the kit's Metal5 capacitance, which is 2.7 times lower than
sign-off's, and read 3.453 ns on the same database. It now uses the
flow's layer RC (``flow/layer_rc.tcl``).

New tree and restructured RTL
-----------------------------

Grt 10 repeated grt 9 with the nets renamed apart (no STA-1652) and read
-3.250 ns after the stage's route. Grt 11 took the tree of cts 14 (parallel
trunk legs, repaired gate enables) on the same placement: before repair
-2.684 ns against -3.664 ns on cts 10, but its own setup repair strung 33
``sg13g2_buf_1`` rebuffer cells in series on the worst path (4.3 ns at the
route's parasitics), and it read -3.084 ns after its route. The stage now
removes such chains again after setup repair and repairs setup once more by
sizing and pin swaps only.

Grt 13 is the stage on cts 15, the new tree on the restructured RTL (place
16)::

   grt: overflow 372 in 288 gcells
   grt: before repair
   worst slack max -1.825
   grt: first route's parasitics read back
   worst slack max -1.706
   (repair_timing -setup_margin 0.3)        final WNS -0.604 ns
   grt: 89 buffers in rebuffer chains
   grt: overflow 889 in 784 gcells after repair
   worst slack max -1.560
   tns max -346.497
   worst slack min -0.505

Its worst paths start at the command store's read data (``A_DOUT``, 5.505
ns after the macro's clock at slow), which then crosses to ``issue_lba``
and ``event_high`` through a net of 0.53 pF, with the macro clocked 0.65 ns
after the capturing flops. The first route's overflow rose from 79 (cts 10)
and 216 (cts 14) to 372, and repair took it to 889. Sorted by the gcell's
corner, the overflow of the first routes lies in channels C and A, all of
it horizontal. After grt 13's repair it lies along the pin edges of the
SRAM rows that face those channels, and a quarter of it is vertical:

.. list-table:: Overflow by place, from the congestion reports
   :header-rows: 1

   * - place
     - grt 10, first route
     - grt 11, first route
     - grt 13, first route
     - grt 13, after repair
   * - channel C
     - 47
     - 131
     - 206
     - 159
   * - channel A
     - 31
     - 70
     - 114
     - 96
   * - pin edge of the command store and PRP cache rows
     - 0
     - 10
     - 32
     - 404
   * - pin edge of the bank 0 and bank 1 rows
     - 1
     - 5
     - 16
     - 211
   * - elsewhere
     - 0
     - 0
     - 4
     - 19

Within 15 um of those pin edges the cells hardly change between the tree
stage and the end of grt 13 (wire buffers 335 and 317, hold buffers 155
and 154, other cells about the same), apart from 106 antenna diodes that
the stage places before its first route. Repair (318 buffers for slew and
capacitance, 219 for setup and 263 for hold) therefore did not crowd the
pin edges with cells, and the rise is in the wires routed through them.
Which nets those are, and why the new tree and RTL add overflow in the
channels, has not been looked at. Grt 12, the same stage without
the chain removal, stopped with a Tcl error after its second route because
the script was edited while the run was reading it.

What follows
------------

The placed estimate cannot see these detours, so every repair before global
route, and the placed bound, misjudge the paths that cross a row. The fix
belongs in placement: logic that talks to both sides of a row should sit at
the row's end or on one side, and the channels should hold only what serves
their macros. The command store's reads need their capturing registers
beside the macro, or a cycle after it. None of grt 8 to grt 13 was routed,
since each left overflow and missed setup by 1.5 ns or more, and a detailed
route of this design takes about three hours.

The runs that followed, with taller channels A and C, the north band's taps
in the band and cells moved across rows, are in ``channels.rst``. Grt 19
left 7 overflow units after repair and -1.336 ns of setup.
