Detailed route and repair of the final RTL
==========================================

These runs take grt 43 (place 46, commit 3515b63's RTL, channel B at 200 um
and the partial blockages at the mouths of the hi column's channels) through
the route stage and the repair stages. Place, tree and global route ran
with six threads, detailed route and repair with ten. Figures marked as
sign-off's come from the sign-off command's parasitics and slack checks (or
its full run) on the named database; the rest are the stages' own figures,
which time with sign-off's SPEF of the database that a repair starts from.
The SRAM views are the kit's slow and fast Liberty.

Route 9
-------

The route stage on grt 43 reached 0 router violations in its first detailed
route (about 35 minutes). Its antenna rounds put 710 diodes and 11 jumpers
on 361 nets, then 77 diodes on 30 nets, then mended one net, and the final
check found 0 DRC markers and 1 antenna net. The stage took 3,397 s, and the
routed design has 9.93 m of wire and 3,305,008 um2 of cells (68%).

Sign-off's parasitics and slack checks on ``6_final`` gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, slow
     - -0.847 ns on 96 of 36,873 endpoints, TNS -15.42 ns
   * - hold, shift, slow
     - -0.193 ns
   * - hold, fast
     - -0.051 ns (``cq_writer.input_word0[5]`` to the CQ staging macro's
       ``A_DIN[5]``)

Repairs at sign-off's parasitics
--------------------------------

Eco 11 (``make eco``, ``7_eco``) resized or added 116 cells and rewired 273
nets, and its detailed route ended with 0 markers in 504 s. Its antenna
diodes found no legal site (DPL-0036), so 6 antenna nets were left. The
stage's own clock figure gave an insertion delay of 2.934 ns at slow, an
estimate that the clock report did not measure. Sign-off's slack check on
``7_eco`` gave -0.537 ns of setup on 35 endpoints (TNS -6.40 ns) and +0.030
ns of hold. The worst path runs from R1's ``data_select_lo[1]`` through the
entry gather and then 17 ``buf_2`` repeaters in a row, 3.5 ns for about 2
mm, to ``be_if.u_wr.out_data[39]``. Sizing cannot recover that, which is
why ``eco3`` now takes such chains out and buffers the joined nets again
(``ECO_REPAIR=chains``).

Eco 12 (``make eco2``, ``7_eco2``, 659 s) changed 37 cells and 99 nets and
left 8 antenna nets, with -0.217 ns of setup at its own estimate. A full
sign-off run on ``7_eco2`` (six threads) passed lock, design, size,
structure, equiv (456 s), placement, crossings, LVS (2,261 s) and bench, and
failed antenna (8 nets, the worst ``net8418`` on Metal3 at a ratio of 366).
Rebuilt and frozen do not apply to the base. The machine stopped before
DRC, slack and the remaining checks had finished, so the run has no verdict.

Three later steps on ``7_eco2`` did not finish:

- The antenna stage (``flow/antenna.tcl``) left 5 antenna nets after two
  rounds. Its lift of a Metal4 island went to TopMetal1, which carries no
  signals, and the detailed router then stopped (DRT-0155). The stage now
  leaves a Metal4 island in place.
- A sizing pass on that antenna stage made 79 swaps (-0.215 ns at its own
  estimate) and failed at its end (STA-0341), because its script was changed
  while it ran. It was not kept.
- A trial of ``ECO_REPAIR=chains`` on ``7_eco2`` removed 276 repeaters in
  chains on the paths of 36 endpoints. Its estimate read -4.824 ns once they
  were gone and -0.215 ns after the buffers at the drivers and the timing
  repair, with 15 cells and 43 nets changed. The machine stopped during its
  detailed route.

None of these databases outlived the machine.

Rebuild
-------

The stages were rebuilt from commit 0fdbb6c on a replacement machine with
the same thread counts. Synthesis read the same inputs (the content hash of
its inputs is unchanged), and place 46 (-0.045 ns, claim loop of 663 cells),
grt 43 (0 overflow after repair, -0.927 and -0.068 ns) and route 9 (0 router
violations, three antenna rounds, 1 antenna net, 3,305,008 um2) came out
with the same figures, and the routed picture (``route9.png``) is the same
file. The route stage took 7,922 s there, with CI running beside it for its
first half hour.

Eco 11 and eco 12 (``make eco``, ``make eco2``) were rebuilt the same way
and made the same changes (116 and 38 cells, 273 and 99 nets, 6 and 8
antenna nets after their diode rounds found no site). Their incremental
routes took 1,457 s and about 900 s there. The chain was stopped before
``eco3``, so the repair with the repeater chains taken out, the sizing pass
and the antenna stage have not been run on this layout.

Sign-off of route 9 and eco 12
------------------------------

A full sign-off run on route 9 (``6_final``,
``-j 5``) and sign-off's parasitics, slack, antenna, routing, electrical and
placement checks on eco 12 (``7_eco2``, ``-j 8``) gave:

.. list-table::
   :header-rows: 1

   * - check
     - route 9
     - eco 12
   * - setup, slow
     - -0.847 ns, 96 of 36,873 endpoints, TNS -15.42 ns
     - -0.295 ns, 36 endpoints, TNS -4.19 ns
   * - hold
     - -0.193 ns at slow, -0.094 ns at typ, -0.051 ns at fast (CQ staging
       macro ``A_DIN[5]``)
     - +0.010 ns at slow, +0.025 ns at fast (``bank1_lo`` ``A_DIN[62]``)
   * - recovery, removal
     - +1.085 ns, +1.530 ns
     - +1.052 ns, +0.612 ns
   * - slot claim (worst ``slot_mgr`` path)
     - +0.220 ns
     - +0.208 ns
   * - antenna
     - 1 net (``mwd_data[54]``, Metal2, ratio 220.30)
     - 8 nets (``net8418``, Metal3, ratio 365.96)
   * - electrical
     - 43 slew pins (antenna diode inputs, 2.624 ns against 2.507 ns), 4
       capacitance pins
     - 2 slew pins (``prp_cache_hi`` ``A_DIN[24]`` 0.642 ns against 0.595
       ns), 1 capacitance pin (``bank2_hi`` ``A_DOUT[63]``, 64.16 fF)
   * - routing, placement, parasitics
     - pass
     - pass
   * - lock, design, size, structure, equiv, crossings, LVS, corners
     - pass
     - not run

The eco 12 slack check reads::

    FAIL  slack        38 of 39 items passed, 476 s
            fail setup/func/slow_1p08V_125C: -0.29518 ns (at least 0),
            u_cmd_exec.issue_state[0]$_DFFE_PN0P_/Q to u_be_if.u_cmd.out_data[6]$_DFF_PN0_/D;
            36 of 36873 endpoints miss, by 4.187 ns in all

Its next worst paths are R1's data selects to ``be_if.u_wr.out_data``
(-0.253 ns), R0's to ``port0_out.out_data`` (-0.234 ns) and the command
store's read to ``cmd_exec.issue_beat[12]`` (-0.215 ns). The remaining checks
of the route 9 run (DRC, gatesim, rtl, power, IR drop and the rest) had
not finished when these records were written.

The project's clock report with sign-off's SPEF passes on both:

.. list-table::
   :header-rows: 1

   * - corner
     - route 9 (insertion, skew)
     - eco 12 (insertion, skew)
   * - slow
     - 2.945, 0.454 ns
     - 2.922, 0.431 ns
   * - typ
     - 1.922, 0.293 ns
     - 1.917, 0.313 ns
   * - fast
     - 1.363, 0.230 ns
     - 1.363, 0.262 ns

The scan shift passes on both final netlists (10 chains, 17,271 flops,
4,204 shift cycles).

Rebuild and sign-off items of route 9
-------------------------------------

Route 9 was built again from the committed flow (``make grt THREADS=6``,
then ``make final picture-final THREADS=10``): place 46 ended at -0.045 ns,
grt 43 at -0.927 and -0.068 ns with no overflow after repair, and the route
stage at 0 router violations and 1 antenna net after three diode rounds,
3,305,008 um2 (68%), as before. Sign-off's parasitics, slack, electrical and
antenna checks on that ``6_final`` (``-j 5``) gave the figures of the table
above, item by item::

   FAIL  antenna   fail nets: mwd_data[54] on Metal2 at _137799_/A1 (ratio 220.30, at most 200.00)
   FAIL  electrical   11 of 19 items passed
           slew/{func,shift}/slow_1p08V_125C: 43 pins over; worst ANTENNA_766/A 2.624 ns (at most 2.507)
           capacitance/{func,shift}/slow_1p08V_125C: 4 pins over; worst u_stage_xbar.w0_bank_data[230]$_DFF_PN0_/Q 322.9 fF (at most 300)
           slew/{func,shift}/typ_1p20V_25C: 1 pins over; u_prp_walker.prp_cache_hi.u_macro/A_DIN[24] 0.5064 ns (at most 0.476)
           slew/{func,shift}/fast_1p32V_m40C: 2 pins over; A_DIN[24] 0.4102 ns, A_DIN[27] 0.3849 ns (at most 0.38)
   FAIL  slack   32 of 39 items passed
           setup/func/slow_1p08V_125C: -0.84742 ns; 96 of 36873 endpoints miss, by 15.42 ns in all
           hold/{func,shift}/{slow,typ,fast}: -0.19335, -0.094207, -0.051248 ns into u_cq_writer.cq_stage.u_macro/A_DIN[5]
   PASS  parasitics

Each failing item stands in ``signoff/pending`` under its own key
(``nfe:antenna:nets``, ``nfe:electrical:slew/*`` and ``capacitance/*``,
``nfe:slack:setup/*`` and ``hold/*``), and a second run of the same checks
with those rows ended ``open: antenna, slack, electrical``.

Revisions on route 9
--------------------

``make reva-layout BASE_STAGE=6_final THREADS=4`` and ``make revb-layout
BASE_STAGE=6_final THREADS=5`` (stage of commit ac6d4e1) copied the patched
logic into the rebuilt route 9 database, side by side::

   revision A: 124 cells added (0 flops), 0 dead cells removed
   revision A: 134 fillers removed, 0 of 95020 placed cells of the base moved
   revision A: detailed route 1346 s, 0 violations
   revision A: antenna rounds 1 to 3, 1 diode on 1 net each, 0 violations
   revision A: cells added 127 (0 by repair), cells removed 0, cells moved 0 of 95020, nets rerouted 164, router violations 0, antenna nets 1
   antenna: 7_reva has 1 nets over the antenna limit (mwd_data[54], lifted two layers), 0 after its round
   revision B: group of 91 points (u_prp_walker.region_busy[8]/D ...), 1700 gates, 915 sites, 0 points put right by substitution
   revision B: 270 cells added (3 flops), 249 dead cells removed
   revision B: repair of the new nets added 8 buffers and sized up 3 cells
   revision B: 355 fillers removed, 0 of 94771 placed cells of the base moved
   revision B: detailed route 1178 s, 0 violations
   revision B: antenna round 1, 24 diodes on 12 nets; rounds 2 and 3, 1 diode on 1 net each; 0 violations
   revision B: cells added 304 (8 by repair), cells removed 249, cells moved 0 of 94771, nets rerouted 697, router violations 0, antenna nets 1
   antenna: 7_revb has 1 nets over the antenna limit (mwd_data[54]), 0 after its round

In both the net left over the limit is the base's own ``mwd_data[54]``,
which the antenna stage lifts. Revision B's new flops carry the database's
escaped names (``u_cmd_exec.issue_note_status\[0\]$_DFFE_PN0P_``) and
join chains of clk_core; the scan shift passes on both revisions' final
netlists (revision A 17,271 flops and 4,204 shift cycles, revision B
17,274 flops and 4,208 cycles, 10 chains each).

Sign-off's crossings, frozen, parasitics, slack, electrical, antenna,
routing, power, IR, goals and placement checks on revision B (``-j 6``)
gave::

   PASS  placement, antenna, crossings (10 of 10), frozen (8 of 8), parasitics (3 of 3), routing
   PASS  power        5 of 5 items passed; 126.9 mW
   PASS  ir           drop/VSS 0.15283 % (1.83 mV), drop/VDD 0.099833 % (1.2 mV), at most 3
   FAIL  electrical   5 of 19 items passed
           fanout/{func,shift}/{slow,typ,fast}: 11 pins over; worst wire14035/X 16 (at most 8), tree__099873__0_1701/X 11
           slew/{func,shift}/slow_1p08V_125C: 44 pins over; worst ANTENNA_766/A 2.624 ns (at most 2.507)
           capacitance/{func,shift}/slow_1p08V_125C: 3 pins over; worst u_stage_xbar.w0_bank_data[230]$_DFF_PN0_/Q 322.9 fF
           slew/{func,shift}/typ_1p20V_25C: 3 pins over; worst u_prp_walker.prp_cache_hi.u_macro/A_DIN[29] 0.5592 ns (at most 0.476)
           slew/{func,shift}/fast_1p32V_m40C: 3 pins over; worst A_DIN[29] 0.4589 ns (at most 0.38)
   OPEN  slack        32 of 39 items passed
           setup/func/slow_1p08V_125C: -0.85993 ns, u_cmd_exec.event_state[0]$_DFFE_PN0P_/Q to u_prp_walker.work_position[11]$_DFF_PN0_/D;
           94 of 36879 endpoints miss, by 16.63 ns in all
           hold: -0.19296, -0.093982 and -0.051123 ns into u_cq_writer.cq_stage.u_macro/A_DIN[5]
   ERROR goals        2 of 4 items passed: cells_added 278 (at most 200); bench_page_cycles has no figure, since the bench was not run
   figures: cells_added 278, cells_removed 249, cells_resized 0, cells_moved 0, cells_moved_pct 0

Each failing item of both revisions stands in ``signoff/pending`` under its
own key. The goals check needs the bench's page figure, which only a full
run measures.

Revision B's fanout misses come from the stage itself: a patched net that
equals a net of the base is taken from that net, which gains the new loads
with no bound on its fanout, and only the nets that new cells drive are
split and sized. Eleven drivers end over the fanout limit of 8, the worst
the repair buffer ``wire14035`` with 16 loads and the tree buffer
``tree__099873__0_1701`` with 11 (``nfe_revb:electrical:fanout/*``). Its
cells added (278 at sign-off's count; the stage counts 304: 270 copied
and new cells, 8 repair buffers and 26 diodes) are over the goal of 200,
since its 96 changed points (``prp_walker``'s list check and ``cmd_exec``'s
note status) form one group of 91 whose search finds no substitution, and
the cones of 97 points are copied (``nfe_revb:goals:cells_added``).

The same checks but power and IR on revision A (``-j 6``) gave::

   PASS  placement, crossings (10 of 10), antenna, frozen (7 of 7), parasitics, routing
   OPEN  electrical   11 of 19 items passed (the base's slew and capacitance misses, same pins and figures)
   OPEN  slack        32 of 39 items passed
           setup/func/slow_1p08V_125C: -1.2469 ns, u_slot_mgr.busy[11]$_DFF_PN0_/Q to u_slot_mgr.credit_count[4]$_DFF_PN0_/D;
           110 of 36873 endpoints miss, by 22.78 ns in all
           hold: -0.19335, -0.094207 and -0.051248 ns as the base
   ERROR goals        3 of 4 items passed: bench_page_cycles has no figure, since the bench was not run
   figures: cells_added 124, cells_removed 0, cells_resized 0, cells_moved 0, cells_moved_pct 0

Sign-off counts 124 cells added, the stage 127 with its three diodes.
Revision A's setup miss is its own: the admin reserve's gates go onto the
one-cycle slot claim, which keeps +0.220 ns in the base, and the revision
stage copies them in at their loads' centre without timing repair.
