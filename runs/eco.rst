Repair on the routed database (eco 1)
=====================================

``flow/eco.tcl`` (``make eco``) repairs the final database with the sign-off
command's own parasitics of it. Eco 1 ran a draft of the script, equal to
the committed one in its repair and reroute steps, on route 1's final
database, with the SPEFs of route 1's sign-off timing run, at four threads
(``build/eco1``).

Timing read back
----------------

With the sign-off SPEFs read for the slow and fast corners, the flow's own
timing before repair equals sign-off's::

   eco: before repair, sign-off parasitics
   worst slack max -2.203
   tns max -699.839
   worst slack min -0.022
   eco: pins over the limit: slew 226 capacitance 72 fanout 136

(setup and hold agree with sign-off's -2.203 and -0.022 ns; the fanout
count includes each violation's repeat in the report's summary.)

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design -slew_margin 10 -cap_margin 10``
     - 77 slew, 77 fanout and 96 capacitance violations found; 146 buffers
       in 241 nets, 24 cells resized
   * - ``repair_timing -setup``
     - -2.203 to -1.116 ns, end TNS -34.5 ns over 87 endpoints (new nets at
       wire-load estimate, EST-0027); 859 cells sized up, 186 pin swaps
   * - ``repair_timing -hold -hold_margin 0.03``
     - 84 buffers, hold +0.031 ns
   * - legalization
     - 934 new or resized cells moved, every other cell locked
   * - nets routed again
     - 2,003 lost their wires

Reroute
-------

``detailed_route`` after ``global_route -end_incremental`` started over the
whole design, as every antenna round of route 1 did: 41,842 violations after
its first pass (30 min, after 18 min of pin access), then 7,953, 6,711,
2,944, 2,157, 1,761 and 1,480, at 12 to 19 minutes a pass. 1,635 of the
1,761 markers of pass 5 lie in one 200 um square, x 1800 to 2000 um and
y 1200 to 1400 um, mostly shorts on Metal2 and Metal3. The run was stopped
after pass 6 as not converging within the session; what packs that square
has not been looked at. No GDS or sign-off run of the repaired database
exists.

What follows from it: timing repair with sign-off's parasitics recovers
about 1.1 ns of route 1's setup miss, the rest comes from the early SRAM
clocks, and the reroute has to be made local before the stage can serve.

Eco 2, in progress
------------------

``flow/eco.tcl`` was reworked so that the reroute is incremental: placement
estimates are made before sign-off's SPEFs are read (without them the
resizer rebuilt trees from the global routes and stopped with RSZ-0074),
only the new and resized cells move, into room cleared of filler next to
them, and only the nets whose pins, cells or identity changed lose their
wires. Its eighth trial on route 1 (``build/eco2``, four threads) gave::

   eco: before repair, sign-off parasitics
   worst slack max -2.203
   eco: after repair, changed nets at placement estimate
   worst slack max -0.366
   worst slack min 0.050
   eco: pins over the limit: slew 40 capacitance 9 fanout 59
   eco: 1302 cells new, resized or moved, 2445 nets lose their wires

and its detailed route went 23,797, 3,523, 3,039, 447, 323, 192, 143, 92
and 76 violations in its first nine passes, about five minutes a pass after
the first, against 41,842 to 1,480 in six passes of 12 to 19 minutes for
eco 1. The run had not ended when this was recorded, so the routed result,
its antenna rounds, its GDS and sign-off's timing of it are not known. The
-0.366 ns is at placement estimates for the changed nets, not sign-off's.

The tenth trial (``build/eco2``, four threads) added one rule to the
legalization: a resized cell gets room within 24 um, and where there is
none it gets its old size back, since on the eighth trial such cells had
moved up to 73 um into the mouth of channel C. It gave::

   eco: after timing and design repair, changed nets at placement estimate
   worst slack max -1.477
   eco: 1095 new or resized cells, 17146 fillers removed for them, 207 resized cells given back their old size
   eco: after repair, changed nets at placement estimate
   worst slack max -0.412
   tns max -14.080
   worst slack min 0.050
   eco: 1095 cells new, resized or moved, 2163 nets lose their wires
   eco: 489 more nets rerouted by the global router

Its detailed route went 22,651, 3,399, 2,981, 456, 244, 111, 101, 81, 65,
65, 48, 45 and 45 violations in thirteen passes, and the fourteenth stood
at 10 when the run was ended by the end of the session. Giving the 207
cells back their size cost 0.05 ns at the estimate (-0.366 to -0.412 ns)
and took the last passes from 76 to 45 violations. The routed result, its
antenna rounds, its GDS and sign-off's timing of it are still not known.

Eco 3, on route 3
-----------------

``make eco FLOW_BUILD=build/m4 THREADS=3`` ran the same stage on route 3's
final database, with sign-off's SPEFs of it (build m4, flow of commit
b0db68f). Route 3 starts far closer than route 1: 127 failing endpoints and
23 pins over the slew limit against 1,297 and 226. It gave::

   eco: before repair, sign-off parasitics
   worst slack max -1.033
   tns max -22.338
   worst slack min -0.036
   eco: pins over the limit: slew 23 capacitance 0 fanout 75
   eco: after timing and design repair, changed nets at placement estimate
   worst slack max -2.029
   tns max -64.097
   worst slack min 0.050
   eco: 268 new or resized cells, 4262 fillers removed for them, 20 resized cells given back their old size
   eco: after repair, changed nets at placement estimate
   worst slack max -0.504
   tns max -7.005
   worst slack min -0.021
   eco: 268 cells new, resized or moved, 521 nets lose their wires
   eco: 59 more nets rerouted by the global router

The first setup pass, hold repair (22 buffers) and electrical repair (109
buffers on 101 nets, most for the 75 fanout misses) left -2.029 ns at the
placement estimate of the changed nets, and the second setup pass brought
that to -0.504 ns. Fanout misses went from 75 to none, slew misses from 23
to 17. The 17 left are nets that run round a macro row, where repair at a
placement estimate does not see the wire. Its detailed route of the 580
changed nets went 6,833, 633, 548, 27, 10, 9, 9 and 0 violations
(``eco: detailed route 3675 s, 0 drc markers, 291 unchanged nets
rerouted``). The stage then found 19 more cells to change and 14 nets to
reroute, and that pass had not ended at the close of the session, so no
sign-off timing of the repaired database exists.

The "further pass" was the stage's first antenna round: the 19 cells were
diodes beside the gates of the nets over the antenna limit.

Clock balance
-------------

With sign-off's SPEF, route 3's clk_core spans 2.505 to 3.115 ns at slow
(``route3.rst``): over the 3.0 ns insertion limit and the 0.6 ns skew limit.
The latest registers are those behind one clock gate whose first tree net
routed longer than estimated. The stage now starts, before the timing
repair, by making the delay cell nearest to the latest register one step
faster (dlygate4sd3 to sd2 to sd1 to buf_2 to buf_4, a resize in place)
while that register is after 2.95 ns, unless a register below the cell would
then fall below the latest minus 0.55 ns. A step that leaves the register's
arrival unchanged stops the stage. Run on route 3 up to that point (stage
of commit 0f51d58, a copy cut after the balance, build m4)::

   eco: clk_core at slow 2.505 .. 3.115 ns, skew 0.610 ns, before the clock balance
   eco: clk_core at slow 2.505 .. 2.952 ns, skew 0.447 ns, after 7 faster steps at delay cells
   eco: after the clock balance, sign-off parasitics
   worst slack max -1.033
   tns max -11.870
   worst slack min -0.036

Setup TNS went from -22.3 to -11.9 ns; the worst path (into
``cmd_exec.event_id``) and hold were not changed by it. The cells stay in
their place, so their nets are routed again with the repair's.

Eco 4, on route 4
-----------------

Route 4's final database (``route4.rst``) was repaired by the stage of
branch r4-s10 (main's stage of the commit named), built in the folder r9m,
with four threads. Its first three starts stopped early, and each stop
changed the stage:

.. list-table::
   :header-rows: 1

   * - stage of commit
     - what happened
   * - 0f51d58
     - the clock balance stopped the stage where a delay cell made buf_4
       left its register at 3.130 ns; such a step is now undone
   * - c4cfecc
     - the balance took 82 steps, left the latest register at 3.051 ns and
       spread the clock from 0.581 to 0.625 ns; the repair after it then
       stopped with EST-0104 (inconsistent parasitics state), after
       ``replace_cell`` outside the resizer
   * - 607d021, masters swapped in the database
     - the balance (96 steps, 2.550 to 3.051 ns, skew 0.502 ns) ended as
       before, and the repair stopped with EST-0104 again: a master swapped
       outside the resizer leaves its nets marked for a new estimate

The balance now runs before the incremental global route and is followed
by the stage's estimate and sign-off's parasitics again. Two repairs then
ran side by side on copies of route 4:

* eco 4a (folder r9m, stage of commit 74adb4f): the balance as above, kept,
  then the repair;
* eco 4c (folder r9m_nb, stage of commit 48a27a9): the balance is undone
  where it leaves the latest register over 3.0 ns, as on route 4, and each
  net still over the slew limit after the repair gets a sg13g2_buf_8 beside
  its driver (13 nets).

A third copy with the stage of commit 1bd8acc (no balance) was stopped
after its repair to make room for eco 4c; its repair had read -1.157 ns and
hold +0.051 ns at the placement estimate of its changed nets, against
-1.171 ns and -0.022 ns for eco 4a.

Sign-off's timing of eco 4a's first route (``7_eco_first``, before the
stage's antenna rounds; main's constraints of commit d71b9ad)::

   signoff run signoff/nfe.toml -D build=build/r9m -D final=7_eco_first --only timing -j 4
   FAIL  slack  36 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.113 ns, u_cmd_exec.event_id[0]$_DFF_PN0_/Q
       to u_cmd_exec.u_gate_note.u_icg_lo_6/GATE; 247 of 32490 endpoints miss, by 69.9 ns in all
     fail hold/func/fast_1p32V_m40C: -0.022034 ns, u_prp_walker.work_prp2[43]$_DFF_PN0_/Q
       to u_prp_walker.list_rd_dest_addr[4]$_DFFE_PN0P_/SCD; 10 of 31939 endpoints miss
   FAIL  electrical  9 of 19 items passed
     slow: 19 pins over the slew limit (worst bank0_lo A_DIN[33], 2.173 ns against 0.595),
     5 over capacitance (worst fanout22100/X, 364.5 fF against 300)

Recovery and removal pass in both modes, and hold passes at slow and typ.
The repair did not mend the worst path: the nand3_1 ``_153298_`` still
drives 0.212 pF round the PRP cache row at 2.85 ns of slew (2.33 ns of
delay), since the repair sees that net at its placement estimate once it
has touched it. That net is what eco 4c's driver buffers are for.

Eco 4a's antenna rounds did not end it. Round 1 put 56 diodes on 25 nets
(route 1,551 s, 0 markers) and round 2 six on 5 nets (1,126 s, 0 markers).
In round 3 two nets were left, and the placer could not put their three
diodes into the room cleared for them with every other cell locked::

   [INFO DPL-0034] Detailed placement failed on the following 3 instances:
   [INFO DPL-0035]  ANTENNA_786
   [ERROR DPL-0036] Detailed placement failed.

So no ``7_eco`` database exists for eco 4a. Its ``7_eco_first`` (above)
is the latest routed form of route 4 with sign-off timing.

Eco 4c (stage of commit 48a27a9) undid its balance as intended::

   eco: clk_core at slow 2.550 .. 3.051 ns, skew 0.502 ns, after 96 faster steps at delay cells
   eco: clock balance undone, clk_core at slow 2.550 .. 3.130 ns
   eco: 13 buffers at the drivers of nets over the slew limit
   eco: after repair, changed nets at placement estimate
   worst slack max -1.172
   worst slack min 0.045
   eco: pins over the limit: slew 10 capacitance 1 fanout 0

Its first route ended with 0 markers in 3,417 s, but sign-off's parasitics
check on it (``--only timing``, ``7_eco_first``) failed: the 13 new output
nets ``eco_slew_*`` have no or partial parasitics. This record first put
that down to the incremental global route leaving the new nets without
guides. Reading the database and the SPEF afterwards showed otherwise:

* in ``7_eco_first`` every ``eco_slew_*`` net has guides (10 to 36) and a
  routed wire (122 to 604 um), from its buffer to its loads;
* sign-off's slow SPEF holds each of them in full (``eco_slew_12``:
  0.240 pF, from its buf_8 to ``bank0_hi`` A_ADDR[5] and two diodes);
* each buffer had the same name as its output net. A SPEF names a net's
  nodes ``net:index``, and where an instance has the net's name the reader
  takes such a node for a pin of that instance, so it annotated those nets
  in part. The flow renames nets apart from instances for this reason
  (``rename_nets_apart``), but the stage did so only after its first route.

So the layout was connected, and its timing (-0.776 ns setup, 169
endpoints; hold -0.184 ns at slow into ``bank0_lo`` A_DIN[33]) was read with
13 nets partly annotated. The driver buffers went out of the stage on the
wrong cause (commit 3a873c4); they come back made by the resizer's
``insert_buffer``, with a net name of their own (eco 5, below).

Eco 4 thus ends with the worst path as routed: the repair at placement
estimates does not see the detour of a net that it touches, and the stage
as it stands can lose a run in a late antenna round.

Where the balance stops on route 4: the clock path of the latest register
left (``cpl_align.al_data[59]``, 3.051 ns) in eco 4a's database runs::

   clk_core_trunk_root, mouth_a_0..2       sg13g2_buf_16
   clk_core_delay_33                       sg13g2_dlygate4sd3_1
   clk_core_delay_35                       sg13g2_dlygate4sd2_1
   clk_core_tap_channel_a_gated and tree   sg13g2_buf_16
   clk_core_delay_726, clk_core_delay_727  sg13g2_buf_2 (stepped down)
   u_cpl_align.u_gate_out_lo.u_icg_lo_1    sg13g2_slgcp_1, then two buf_16

The two cells nearest the register are at buf_2, and buf_4 does not make it
earlier. The two ahead of the tap also clock the tap's other registers,
which a faster step would bring before the earliest allowed. Going lower
needs that gate's branch moved up the tap's tree rather than a faster cell.

Eco 5, on route 4
-----------------

Route 4's final database was repaired again (folder r11, a copy of r9m),
by the stage of branch r4-s11 (route 4's flow of commit 1bd8acc with the
repair stage of commit ced619c, whose driver buffers are the steps of
``buffer_long_nets`` written in the stage), four threads::

   make eco FLOW_BUILD=build/r11 THREADS=4

What changed from eco 4:

* buffers at the drivers of long nets, made by the resizer's
  ``insert_buffer`` with net names of their own (``buffer_long_nets`` in
  ``flow/procs.tcl`` now): each net whose driver is over 0.6 ns of slew at
  slow with sign-off's parasitics, on a path that misses setup or at a pin
  over the slew limit, gets a sg13g2_buf_8 beside its driver before the
  repair;
* new cells get room for three times their width (a buf_8 with room for
  one was left unplaced in a trial), and a legalization that fails widens
  the room once;
* an antenna round whose diodes cannot be placed takes them out again and
  ends the rounds, instead of stopping the stage;
* the clock balance may bring a register down to the latest allowed less
  the spread (2.96 - 0.55 ns), not only to the tree's earliest register.

The stage's own lines (the log of the rounds after the first was lost: the
GDS stream wrote its log under the same name, which the flow now keeps
apart)::

   eco: before repair, sign-off parasitics
   worst slack max -1.133
   eco: clk_core at slow 2.426 .. 3.051 ns, skew 0.625 ns, after 77 faster steps at delay cells
   eco: latest register u_cpl_align.al_data[59]$_DFF_PN0_/CLK, delay cells on its path: 4
   eco: clock balance undone, clk_core at slow 2.550 .. 3.130 ns
   eco: 31 buffers at the drivers of long nets (21 on paths that miss setup, the rest over the slew limit)
   eco: after the driver buffers, their nets at placement estimate
   worst slack max -0.287
   worst slack min -0.278
   eco: after repair, changed nets at placement estimate
   worst slack max -0.325
   worst slack min 0.051
   eco: 326 cells new, resized or moved, 638 nets lose their wires
   eco: 27 more nets rerouted by the global router
   eco: detailed route 2862 s, 0 drc markers, 387 unchanged nets rerouted
   eco: 45 cells new, resized or moved, 28 nets lose their wires    (antenna round 1)

The clock balance with the lower floor took 77 steps and still left
``cpl_align.al_data[59]`` at 3.051 ns, with the spread at 0.625 ns, so it
was undone: the four delay cells on that register's path are at their
fastest size either way, and the clock's insertion at slow stays 3.130 ns.

The driver buffers took the worst setup path from -1.133 to -0.287 ns
before the repair. Sign-off's timing of the first route
(``7_eco_first``, main's constraints)::

   signoff run signoff/nfe.toml -D build=build/r11 -D final=7_eco_first --only timing -j 4
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.40283 ns, u_be_if.u_bs.out_data[69]$_DFF_PN0_/Q
       to u_cmd_exec.event_id[0]$_DFF_PN0_/D; 43 of 32490 endpoints miss, by 5.413 ns in all
   FAIL  electrical   15 of 19 items passed
     capacitance at slow: 4 pins over (worst fanout19838/X 342.6 fF against 300), at typ 1

Hold passes at every corner in both modes, recovery and removal pass, and
no pin is over the slew limit any more. Against route 4 before repair,
the endpoints that miss setup fell from 184 to 43 and TNS from -39.3 to
-5.4 ns. The misses left, by endpoint group::

   u_cmd_exec.event_id           3   -0.403   from u_be_if.u_bs.out_data[69]
   u_prp_walker.slot_finished    9   -0.344   from u_be_if.u_bs.out_data[69]
   u_be_if.u_cmd.out_data        4   -0.343   from u_cmd_exec.issue_state[1]
   u_cmd_exec.slot_waiting       1   -0.296   from u_cmd_exec.issue_write
   u_cmd_exec.issue_beat        18   -0.237   from cmd_store_lo A_DOUT[17]
   u_be_if.u_cmd.skid_data       1   -0.171
   u_cpl_align.al_data           1   -0.109
   u_cmd_exec.slot_entry         2   -0.106
   u_prp_walker.work_position    2   -0.063
   bank3_lo A_ADDR               1   -0.057
   u_cmd_exec.event_low          1   -0.040

The worst now runs through repair buffers that drive long wires
(``wire5186`` and ``wire5184``, buf_4 cells driving 208 and 215 fF, 0.43
and 0.39 ns) and a gate-enable fanout tree, and ``issue_beat`` is the
command store's read (5.47 ns from the macro's clock) carried about 1 mm
to its flops. The stage repairs nets that it touches at their placement
estimate, so a second pass with sign-off's parasitics of this result
(``make eco2``, ``7_eco`` into ``7_eco2``) is the next step.

Eco 5's final database and a second pass on it
-----------------------------------------------

The full sign-off run on eco 5's final database (``7_eco``, after its
antenna rounds) is in ``signoff_eco5.rst``. Its timing matches the first
route's: setup -0.398 ns on the same path (43 endpoints, TNS -5.5 ns), hold
met at every corner in both modes, four pins over the capacitance limit.

A second pass of the stage (commit f6abf6e, ``7_eco`` into ``7_eco2``
with sign-off's SPEF of ``7_eco``, four threads, started by hand as
``make eco2`` would) found the worst path as sign-off did and 13 more
nets for driver buffers (5 on paths that miss setup), repaired, and routed
its changed nets with 0 markers in 2,538 s::

   eco: before repair, sign-off parasitics
   worst slack max -0.398
   worst slack min 0.034
   eco: pins over the limit: slew 0 capacitance 8 fanout 7
   eco: 13 buffers at the drivers of long nets (5 on paths that miss setup, the rest over the slew or capacitance limit)
   eco: 38 cells new, resized or moved, 74 nets lose their wires
   eco: detailed route 2538 s, 0 drc markers, 53 unchanged nets rerouted

Sign-off's timing of its first route was worse at the worst endpoint::

   signoff run signoff/nfe.toml -D build=build/r11 -D final=7_eco2_first --only timing -j 3
   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.0051 ns, u_sd_front.u_sd_engine.sdw_valid$_DFFE_PN0P_/Q
       to u_cpl_align.al_data[93]$_DFF_PN0_/D; 30 of 32490 endpoints miss, by 3.41 ns in all
   FAIL  electrical  17 of 19 items passed
     slew at slow: 2 pins over (wire11867/A 2.558 ns, _152766_/Y 2.556 ns, at most 2.507)

Fewer endpoints miss (30 against 43, TNS -3.4 against -5.5 ns), but the
new worst path runs through two sg13g2_buf_1 fanout buffers in series
(``fanout19811``, 0.90 ns into 162 fF, and ``fanout19930``, 1.30 ns into
220 fF). The resizer's repair_design made them for fanout limits that
only it sees: it counts antenna diodes as fanout, and before this pass it
reported 7 fanout misses where sign-off reported none (67 on route 4,
where eco 5's repair_design put 91 buffers on 78 nets). Three of eco 5's
four capacitance misses at sign-off are such buffers too. The stage
therefore no longer runs repair_design (commit d172a94); the pass was
stopped in its antenna rounds, and the repair was made again from route 4
without it (eco 6).

Eco 6, on route 4
-----------------

The stage without repair_design (commit d172a94), run on route 4's final
database again (folder r12, a copy of r9m; started by hand as ``make eco``
would, four threads, main's constraints), with route 4's sign-off SPEF::

   eco: 31 buffers at the drivers of long nets (21 on paths that miss setup, the rest over the slew limit)
   eco: after the driver buffers, their nets at placement estimate
   worst slack max -0.287
   eco: after timing repair, changed nets at placement estimate
   worst slack max -0.325
   worst slack min 0.051
   eco: 233 new or resized cells, 6975 fillers removed for them, 5 resized cells given back their old size
   eco: 233 cells new, resized or moved, 467 nets lose their wires
   eco: 25 more nets rerouted by the global router
   eco: detailed route 2263 s, 0 drc markers, 183 unchanged nets rerouted
   eco: 20 cells new, resized or moved, 14 nets lose their wires    (antenna round 1)

It changed 233 cells where eco 5 changed 326; the 93 fewer are the fanout
buffers of repair_design. Sign-off's timing of its first route::

   signoff run signoff/nfe.toml -D build=build/r12 -D final=7_eco_first --only timing -j 4
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.19601 ns, u_cmd_exec.cmd_store_lo.u_macro/A_DOUT[18]
       to u_cmd_exec.issue_beat[18]$_DFF_PN0_/D; 22 of 32490 endpoints miss, by 1.581 ns in all
   FAIL  electrical  17 of 19 items passed
     capacitance at slow: 1 pin over, u_stage_xbar.bank0_hi.u_macro/A_DOUT[24] 65.04 fF (at most 64)

Hold passes at every corner in both modes, and no pin is over the slew
limit. Against eco 5 the worst setup goes from -0.403 to -0.196 ns, the
endpoints that miss from 43 to 22 and TNS from -5.4 to -1.6 ns; the
capacitance misses of the fanout buffers are gone. What misses::

   u_cmd_exec.issue_beat        18   -0.196   from cmd_store_lo A_DOUT
   u_cpl_align.al_data           1   -0.126   from u_cpl_align.hold_valid
   bank3_lo A_ADDR               1   -0.069   from u_stage_xbar.grant_r0[1]
   u_cmd_exec.event_low          1   -0.052   from cmd_store_lo A_DOUT[37]
   u_cmd_exec.event_id           1   -0.034   from u_be_if.u_bs.out_data[69]

Most of what is left is the command store's read: 5.47 ns from the macro's
clock at slow, then about 1 mm of wire to the ``issue_beat`` flops, which
the repair buffers but cannot shorten. The one capacitance miss is an SRAM
output on a long net; ``buffer_long_nets`` leaves macro drivers alone.

Eco 6's final database: its antenna rounds put diodes on 14 nets (round 1)
and 7 (round 2), each routed with 0 markers (1,476 s and 912 s). Round 3
could not place its three diodes with the other cells locked, and the
stage took them out again and ended the rounds, as it now does::

   eco: antenna round 3 could not place its diodes (DPL-0036); its 3 diodes were taken out and the rounds end
   eco: 2 rounds of antenna repair, 0 drc markers, 3 nets with antenna violations
   Design area 3110285 um^2 64% utilization.

Its GDS was streamed by hand with the flow's ``flow/stream.py`` (0 errors).
Sign-off on ``7_eco``::

   signoff run signoff/nfe.toml -D build=build/r12 -D final=7_eco --only timing,antenna,routing -j 6
   FAIL  antenna      3 nets: net3145 at wire3148/A (ratio 265.13 against 200),
                      _067087_ at wire4717/A (274.61), net11628 at lane_data[277]/D (234.50), all on Metal3
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.21718 ns, u_cmd_exec.cmd_store_lo.u_macro/A_DOUT[17]
       to u_cmd_exec.issue_beat[17]$_DFF_PN0_/D; 22 of 32490 endpoints miss, by 1.638 ns in all
   PASS  routing      6 of 6 items passed
   PASS  exceptions, clocks, constrained, sdc
   figures: setup_slack_ns=-0.21718 hold_slack_ns=0.03534 wire_length_um=9.1236e+06

Hold, recovery and removal pass at every corner in both modes, and no pin
is over a slew or capacitance limit. Scan shift on its netlist::

   python3 scripts/scan_shift.py build/r12/7_eco.v
   SCAN SHIFT PASS: 10 chains, 15130 flops, 3670 shift cycles, 341 s

The clock report with the SPEF of that run (``scripts/clock_report.tcl``,
one corner a session)::

   slow  2.551 .. 3.128 ns, skew 0.577 ns   FAIL: insertion delay over 3.000 ns
   typ   1.634 .. 2.042 ns, skew 0.408 ns   PASS
   fast  1.112 .. 1.418 ns, skew 0.306 ns   PASS

Against eco 5's full run: setup -0.398 to -0.217 ns, 43 to 22 endpoints,
TNS -5.5 to -1.6 ns; capacitance misses 4 to none; antenna nets 4 to 3.
DRC, LVS, gatesim and the other checks of a full run were not run on eco 6.

Eco 7, a second pass on eco 6
-----------------------------

Eco 7 repairs eco 6's final database once more (``7_eco`` into
``7_eco2``, folder r13), with the stage of commit e20e788 (the clock
balance at the tap roots and the macro clocks, antenna rounds with a 20%
ratio margin), six threads, started by hand with the recipe of
``make eco2``::

   SETUP_SLACK_MARGIN=0.0 NFE_BUILD=build/r13 NFE_THREADS=6 ECO_FROM=7_eco ECO_TO=7_eco2 \
     ECO_SPEF_DIR=build/r13/parasitics_7_eco/parasitics openroad -exit -no_init -threads 6 flow/eco.tcl

Its parasitics are sign-off's SPEF of eco 6's ``7_eco`` (the timing,
antenna and routing run above). The stage's file was changed twice while
this run went on (commits d0c81be and bb3b3b7), and OpenROAD reads a script
command by command; the run's messages are those of e20e788 throughout.
Revisions A and B on eco 7 stopped so: their script was changed under them
and revision A ended with "invalid command name" in its diode round.

Why the earlier balances stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report on eco 6 (slow, sign-off's SPEF) put the clock
pins of ``clk_core`` at 2.551 to 3.128 ns. Grouped by tap (the first
``clk_core_tap_*`` buffer above each pin), 13 of the 27 taps had pins after
2.95 ns, and 26 of them start with one to five delay cells between the
trunk and the tap, up to 1.7 ns of them (channel C's macro tap: two
``dlygate4sd3``, one ``sd2`` and a ``buf_2`` ahead of ``cmd_store_lo``)::

   tap                        pins   earliest  latest   delay cells at the root
   west_low_gated             2657   2.835     3.128    sd2, sd3
   north_gated                  29   3.081     3.106    sd2, sd3
   channel_c_hi_gated         1207   2.704     3.102    none
   channel_a_gated             799   2.947     3.091    sd2, sd3
   channel_c_sram                2   3.071     3.072    buf_2, sd2, sd3, sd3
   south_gated                1389   2.550     2.860    buf_2, sd2

One swap at a tap root is enough to move a whole tap: on eco 6,
``clk_core_delay_33`` (channel A's root) from ``sd3`` to ``sd2`` took
``cpl_align.al_data[59]`` from 3.051 to 2.744 ns. The earlier balances
refused that step because their list of the pins below a cell counted
antenna diodes: ``ANTENNA_150`` on channel A's clock net came out at
2.239 ns, under their floor of 2.41 ns, for every cell above it. The
balance now counts only register and macro clock pins, starts at the root
of the latest register's path, and sizes the buffers of a path that has no
delay cell left.

Where it stops
~~~~~~~~~~~~~~

::

   eco: clk_core at slow 2.551 .. 3.128 ns, skew 0.577 ns, before the clock balance
   eco: the latest register u_be_if.u_cmd.skid_data[83]$_DFF_PN0_/CLK (3.019 ns) can be made no earlier
   eco: clk_core at slow 2.551 .. 3.019 ns, skew 0.468 ns, after 26 steps at delay cells and buffers
   eco: u_cmd_exec.cmd_store_lo.u_macro clock earlier by 0.124 ns (needs 0.210, room 0.234):
        out -0.160 to -0.036 ns, in 0.334 to 0.221 ns
   eco: clock balance kept with the latest register at 3.019 ns, over the 3.0 ns limit

What is left over the limit is channel C's high tap, which has no delay
cell at its root: the trunk's spur C is five ``buf_16`` in series (1.30 ns
to the tap at slow), then two tree levels, the clock gate
``u_be_if.u_cmd.u_gate_skid.u_icg_hi_5`` (``slgcp_1`` driving 59 fF at
0.378 ns of slew, 0.425 ns), a split buffer and a leaf. No buffer of that
path was faster at another size. With the stage's figures, 924 pins are
still after 2.97 ns, most of them on that tap. So the repair stage alone
cannot bring the slow corner under 3.0 ns; that takes the trunk and
channel C's high tap in the tree stage.

In this run six of the faster delay cells were given back their old size
by the legalization's room rule, which asked room of every resized cell,
also of one that did not grow (``sd2`` to ``sd1`` keep one width); that
rule now asks room only of a cell that grew (commit bb3b3b7).

Repair, route and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   eco: after the clock balance, sign-off parasitics       setup -0.129, hold -0.034 (fast)
   eco: after timing repair, changed nets at placement estimate   setup -0.277, hold +0.050
   eco: 95 new or resized cells, 2121 fillers removed for them, 6 resized cells given back their old size
   eco: 95 cells new, resized or moved, 189 nets lose their wires
   eco: detailed route 1065 s, 0 drc markers, 59 unchanged nets rerouted
   eco: antenna round 1 could not place its diodes (DPL-0036); tried again with more room
   eco: antenna round 1 could not place its diodes (DPL-0036); its 5 diodes were taken out and the rounds end
   eco: 0 rounds of antenna repair, 0 drc markers, 5 nets with antenna violations

Five nets break the antenna rule: eco 6's three, the clock net
``clk_core_trunk_spur_c_4_net`` (331.98 against 200, as faster delay cells
have smaller gates) and ``u_cq_writer.input_word0[1]``. The diode for
wire3148 or wire4717 found no room: there is 1.44 um of filler within
12 um of each. Its GDS was streamed with ``flow/stream.py`` (0 errors).

Sign-off's timing and routing checks on ``7_eco2``::

   signoff run signoff/nfe.toml -D build=build/r13 -D final=7_eco2 --only timing,routing -j 4
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.1637 ns, u_stage_xbar.grant_r0[1]$_DFF_PN1_/Q to
       u_stage_xbar.bank3_lo.u_macro/A_ADDR[4]; 3 of 32490 endpoints miss, by 0.287 ns in all
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=-0.163705 hold_slack_ns=0.015706 (fast, shift)

The three that miss::

   bank3_lo A_ADDR[4]        -0.164   from u_stage_xbar.grant_r0[1]
   u_cpl_align.al_data[95]   -0.114   from u_cpl_align.hold_valid
   u_cmd_exec.event_low[30]  -0.009   from cmd_store_lo A_DOUT

The command store's read to ``issue_beat``, eco 6's worst (-0.217 ns, 18
endpoints), is met. The clock report with the SPEF of that run::

   slow  2.551 .. 3.105 ns, skew 0.554 ns   FAIL: insertion delay over 3.000 ns
   typ   1.634 .. 2.044 ns, skew 0.410 ns   PASS
   fast  1.112 .. 1.424 ns, skew 0.312 ns   PASS

The latest pin is ``cmd_exec.slot_entry[31].offset[10]``, one of those whose
faster delay cells were given back their old size.

A full run on ``7_eco2`` (``-j 8 --record``) passed lock, design, size,
structure, placement, equiv, bench (17 of 17), crossings, grid, coverage,
parasitics, electrical (19 of 19) and corners, and failed antenna (5 nets)
and slack (-0.1637 ns, as above), in its first 4,304 s. The machine then ran
out of memory, with this run, eco 7c's and two revision stages side by
side, and the kernel ended the sign-off command's process; LVS, routing in
this run, DRC, gatesim, power, IR drop and the rest were not reached, and
nothing was written to ``runs/signoff.csv``.

Eco 7b and 7c, the same pass with the room rule mended
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eco 7b (folder r14, commit bb3b3b7) kept the faster delay cells in place.
Its legalization then failed on the hold buffer ``hold19818``, and the
retry with wider room put it 314.8 um from its place. The filler placement
after it ran for more than 25 minutes in ``dbInst::create`` with no growth
of memory, and the run was stopped. The retry now also lets the logic
cells within 20 um of each mover move aside (commit of "a legalization that
fails is tried again with the logic cells within 20 um of each mover",
d0c5fd4).

Eco 7c (folder r15) is that stage::

   eco: 78 new or resized cells, 1924 fillers removed for them, 2 resized cells given back their old size
   eco: legalization failed (DPL-0036); the room round each mover is widened and the logic cells near it may move
   eco: 99 cells new, resized or moved, 196 nets lose their wires
   eco: detailed route 1065 s, 0 drc markers, 51 unchanged nets rerouted
   eco: antenna round 1 could not place its diodes (DPL-0036); tried again with more room
   eco: 91 logic cells near the gates may move
   eco: antenna round 1 could not place its diodes (DPL-0036); its 4 diodes were taken out and the rounds end
   eco: 0 rounds of antenna repair, 0 drc markers, 4 nets with antenna violations

Its diodes found no room even with the logic cells near the gates free to
move. The rows round wire3148 and wire4717 hold only one- and two-site
fillers (0.48 and 0.96 um) within 30 um, and the placer left the diode
unplaced. Eco 6's three nets stay over the limit, and so does
``u_cq_writer.input_word0[1]``; the clock net ``clk_core_trunk_spur_c_4_net``,
over the limit in eco 7, is within it here. A diode away from the gate, on a site along the net's
Metal3 wire, is the next step, and so is a round that keeps the diodes that
were placed; neither has been run in this stage.

Its GDS was streamed with ``flow/stream.py`` (0 errors). The clock report
with the SPEF of its sign-off run::

   slow  2.551 .. 3.020 ns, skew 0.469 ns   FAIL: insertion delay 3.020 ns over 3.000 ns
   typ   1.634 .. 1.998 ns, skew 0.364 ns   PASS
   fast  1.112 .. 1.417 ns, skew 0.305 ns   PASS

The stage's own figure for the latest register was 3.019 ns, so with the
faster delay cells kept the routed tree comes out as the balance planned;
the latest pin is again ``u_be_if.u_cmd.skid_data[83]`` on channel C's
high tap. Scan shift passes through all ten chains of its netlist (15,130
flops, 3,670 shift cycles), and of eco 7's.

A full run on ``7_eco2`` (``-j 6``, without ``--record``, beside eco 7's)::

   signoff run signoff/nfe.toml -D build=build/r15 -D final=7_eco2 -j 6 --out build/signoff/r15_full
   FAIL  antenna      4 nets (net3145, _067087_, net11628, u_cq_writer.input_word0[1])
   FAIL  slack        setup/func/slow -0.1637 ns, grant_r0[1] to bank3_lo A_ADDR[4]; 3 of 32490 endpoints, 0.287 ns in all
   PASS  placement, equiv, grid, routing, bench, crossings, LVS, coverage, power,
         parasitics, electrical (19 of 19), corners
   hold: +0.010 ns at fast (both modes), +0.081 ns at typ, +0.104 ns at slow
   PASS  macros, gatesim (24 of 24), exceptions, clocks, constrained, sdc, IR drop
         (0.152%, 1.83 mV), mutants, rtl, DRC (3 of 3, after 9,074 s), goals
   SIGNOFF FAIL nfe (not signed off): 28 passed; failed: antenna, slack;
     not applicable: frozen, rebuilt, levels, faults
   figures: cell_area_um2=1.9428e+06 wire_length_um=9.1246e+06 power_mw=114.09
     setup_slack_ns=-0.1637 hold_slack_ns=0.010158

Against eco 6's full run: setup -0.217 to -0.164 ns and 22 to 3 endpoints,
insertion delay at slow 3.128 to 3.020 ns, hold +0.035 to +0.010 ns, one
more antenna net (four). The figures in ``runs/signoff.csv`` are eco 6's,
from its ``--record``; this run did not record.

Antenna stage on eco 7c (folder r16)
------------------------------------

The four nets that eco 7c leaves over the antenna rule all break it on
Metal3, and each island (the wire that reaches the gate through Metal3 and
the layers below it) is a Metal3 run of 129 to 438 um. Reading the routed
wire of ``net3145`` shows why no diode round helped: its gate
``wire3148/A`` sits at x = 1818 um, the island runs west from it on Metal3
for about 420 um, and the six diodes of the earlier rounds, near x = 1850
um, join the net only through Metal4, above the island. Most of each run
crosses rows that hold no cells at all (the channels and the macros'
halos; along ``net11628``'s 204 um run in the row at y = 786.24 um there is
no instance and no row), so a diode cannot be put under the wire either.

``flow/antenna.tcl`` (commit 0daf8f7) therefore moves the run two layers
up, as a jumper: each global-route guide of the island on the violated
layer that spans more than three gcells goes to Metal5 (the same
direction), the gcells where the run meets the rest of the net keep their
Metal3 guide and gain the vias to Metal5, the net loses its wire, and the
detailed router routes it again inside the new guides. The run then joins
the gate only on Metal5, when the whole net, and the driver's diffusion
with it, is connected. (``repair_antennas -jumper_only`` was tried first,
on the same database: it inserts jumpers only on nets without detailed
routes, and with the four wires removed its global-route model saw one
violation and changed no guide.) The stage's lines, from 7_eco2 of eco 7c
(four threads)::

   antenna: 7_eco2 has 4 nets over the antenna limit
   antenna: round 1, net3145 at wire3148/A: Metal3 island 419.3 um in 17 boxes, 2 guides, 424.8 um of guide lifted two layers
   antenna: round 1, _067087_ at wire4717/A: Metal3 island 437.8 um in 40 boxes, 6 guides, 388.8 um of guide lifted two layers
   antenna: round 1, net11628 at u_stage_xbar.lane_data\[277\]$_DFF_PN0_/D: Metal3 island 246.3 um in 10 boxes, 4 guides, 244.8 um of guide lifted two layers
   antenna: round 1, u_cq_writer.input_word0\[1\] at hold19815/A: Metal3 island 128.9 um in 3 boxes, 2 guides, 115.2 um of guide lifted two layers
   antenna: round 1, 4 nets routed again in 1984 s, 0 drc markers, 0 nets over the antenna limit
   antenna: 1 rounds, 0 drc markers, 0 nets with antenna violations

The router's first pass left 197 markers round the rerouted nets, its
second 1 (a Metal3 short) and its third none; total wire length went from
9,124,670 to 9,124,590 um. No cell was added or moved. The GDS was
streamed with ``flow/stream.py`` (0 errors) and ``runs/antenna.png`` is its
picture.

Eco 8: sizing at sign-off's parasitics (folder r17)
----------------------------------------------------

Eco 7c's antenna stage (7_antenna, folder r16) keeps eco 7c's setup misses:
its full run gives -0.164 ns on bank3_lo's address, -0.115 ns on
``cpl_align.al_data[95]`` and -0.009 ns on ``cmd_exec.event_low[30]``. The
first path crosses the die through thirteen ``buf_2`` repeaters
(``wire4666`` to ``wire4678``, two of them driving 107 and 125 fF); the
second has ``wire3110``, a ``buf_4``, driving 257 fF at 0.41 ns of slew
into ``wire3109`` (0.556 ns). The resizer's repair in eco 7c's pass had
these paths in hand, but it sees each net that it changes at its placement
estimate, and its own figure went from -0.129 to -0.277 ns while it worked.

The repair stage's sizing mode (``ECO_REPAIR=sizing``, commits 96130fc and
c9203a9) swaps a cell for a larger one of its family and judges each swap
in the same session at sign-off's parasitics, which a swap leaves in place.
Its timing of 7_antenna matches sign-off to the picosecond (-0.1638 ns on
bank3_lo ``A_ADDR[4]``). Its first try took ``wire4671`` from ``buf_2`` to
``buf_8`` (+0.050 ns), and the legalization found no room for it within
24 um and gave it its old size, so after routing the path would have
missed as before; it was stopped before its route and the sizing now takes
only swaps that the legalization's room rule can place. The run,
``ECO_REPAIR=sizing ... ECO_FROM=7_antenna ECO_TO=7_eco3``, four threads::

   eco: u_cmd_exec.cmd_store_lo.u_macro clock earlier by 0.000 ns (needs 0.059, room 0.128)
   eco: clock balance undone, clk_core at slow 2.551 .. 3.020 ns
   eco: sizing _095479_ from sg13g2_inv_2 to sg13g2_inv_8, u_stage_xbar.bank3_lo.u_macro/A_ADDR[4] -0.164 to -0.008 ns
   eco: sizing wire3110 from sg13g2_buf_4 to sg13g2_buf_8, u_cpl_align.al_data[95]$_DFF_PN0_/D -0.115 to 0.090 ns
   eco: sizing leaves u_cmd_exec.event_low[30]$_DFF_PN0_/D at -0.009 ns
   eco: sizing _143297_ from sg13g2_a21oi_1 to sg13g2_a21oi_2, u_stage_xbar.bank3_lo.u_macro/A_ADDR[4] -0.008 to 0.141 ns
   eco: sizing made 8 swaps, 3 endpoints left under the 0.05 ns margin
   eco: after sizing, sign-off parasitics  (worst slack max -0.009, hold unchanged)
   eco: 8 new or resized cells, 129 fillers removed for them, 0 resized cells given back their old size
   eco: 8 cells new, resized or moved, 22 nets lose their wires
   eco: 129 more nets rerouted by the global router
   eco: detailed route 2197 s, 0 drc markers, 7 unchanged nets rerouted
   eco: antenna round 1, detailed route 1091 s, 0 drc markers, 3 unchanged nets rerouted
   eco: 1 rounds of antenna repair, 0 drc markers, 0 nets with antenna violations

The other five swaps raise endpoints between 0 and the margin (for
example ``cmd_exec.xfer_id[1]`` from ``sdfrbpq_1`` to ``sdfrbpq_2``). No
swap gains ``event_low[30]`` 5 ps: its path is the command store's read
(5.49 ns from the macro's clock at slow) through two ``buf_16``, a
``mux2_2`` (the largest of its family) and a ``buf_16``, and the macro's
clock can be made earlier only in steps larger than its input paths'
room. The antenna stage after it (7_eco3 to 7_antenna3) found no net over
the limit; the GDS was streamed with 0 errors.

Sign-off of the antenna stage and of eco 8
------------------------------------------

A full run on 7_antenna (``signoff run signoff/nfe.toml -D build=build/r16
-D final=7_antenna -j 6 --record --out build/signoff/r16_full``) ran beside
the two revisions' full runs and eco 8's repair. The machine's memory (47
GB) ended it and revision A's run after 2 h (kernel: out of memory, two
``python3`` of about 8.5 GB each), so it has no verdict and recorded
nothing. What it had reported::

   PASS  lock, design, size, structure, placement, equiv
   PASS  antenna      1 of 1 items passed, 1404 s
   PASS  grid, parasitics, electrical (19 of 19), corners
   FAIL  slack        38 of 39 items passed, 1720 s
         fail setup/func/slow_1p08V_125C: -0.1637 ns, u_stage_xbar.grant_r0[1]$_DFF_PN1_/Q to
         u_stage_xbar.bank3_lo.u_macro/A_ADDR[4]; 3 of 32490 endpoints miss, by 0.2874 ns in all
   PASS  crossings, lvs (11 of 11), macros, power, bench, coverage, exceptions,
         clocks, constrained, sdc, routing (6 of 6, 7285 s)
   not run: drc, gatesim, ir, mutants, rtl, goals

Antenna passes, and the setup miss is eco 7c's, to the tenth of a
picosecond. Hold passes at every corner in both modes. The clock report
with this run's SPEF gives 3.020 ns and 0.469 ns at slow (FAIL, insertion
over 3.0 ns), 1.998 and 0.364 ns at typ and 1.417 and 0.305 ns at fast,
as on eco 7c. Scan shift passes through all ten chains of its netlist
(15,130 flops, 3,670 shift cycles).

Eco 8's full run (``-D build=build/r17 -D final=7_antenna3 -j 6
--record``) started after that. What it had reported when this was
written::

   PASS  lock, design, size, structure, equiv, placement
   PASS  antenna      1 of 1 items passed, 1935 s
   PASS  crossings, bench, grid, electrical (19 of 19), parasitics
   FAIL  slack        38 of 39 items passed, 6814 s
         fail setup/func/slow_1p08V_125C: -0.004359 ns, u_be_if.u_bs.out_data[69]$_DFF_PN0_/Q to
         u_prp_walker.slot_finished[30]$_DFFE_PN0P_/D; 2 of 32490 endpoints miss, by 0.00823 ns in all
   PASS  corners, macros, routing (6 of 6), coverage, lvs (11 of 11, 7529 s)

The project's timing of 7_antenna3, read with that run's SPEF in an
OpenROAD session as the repair stage reads it, agrees::

   wns -0.004 ns: u_prp_walker.slot_finished[30] (-0.004) and
   u_cmd_exec.issue_beat[18] (-0.004); event_low[30] +0.002 ns,
   event_id[0] +0.005 ns

The sizing had left ``slot_finished[30]`` at +0.040 ns and ``issue_beat[18]``
at +0.013 ns; the global router's reroute of 129 nets round the changed
cells, and the antenna round, moved them by 44 and 17 ps. ``issue_beat[18]``
is the command store's read: 5.527 ns from the macro's clock to
``A_DOUT[18]`` at slow, then five ``buf_16`` and a 286 fF net to the flop.

Eco 9 (folder r18) runs the same sizing on 7_antenna3 with eco 8's SPEF::

   eco: u_cmd_exec.cmd_store_lo.u_macro clock earlier by 0.000 ns (needs 0.054, room 0.129)
   eco: sizing fanout5182 from sg13g2_buf_2 to sg13g2_buf_4, u_prp_walker.slot_finished[30]$_DFFE_PN0P_/D -0.004 to 0.168 ns
   eco: sizing leaves u_cmd_exec.issue_beat[18]$_DFF_PN0_/D at -0.004 ns
   eco: sizing made 4 swaps, 3 endpoints left under the 0.05 ns margin
   eco: 4 new or resized cells, 70 fillers removed for them, 0 resized cells given back their old size

No swap gains ``issue_beat[18]`` 5 ps, and the macro's clock has no single
step between 0.054 and 0.129 ns on its tap's path (two ``dlygate4sd3_1``,
whose next size is 0.3 ns faster, a ``buf_2`` and a ``buf_4``). A step of
two swaps (one delay cell faster, another slower) would fit, and the
balance does not try it yet. The rest of the pass::

   eco: 4 cells new, resized or moved, 8 nets lose their wires
   eco: 75 more nets rerouted by the global router
   eco: detailed route 2418 s, 0 drc markers, 3 unchanged nets rerouted
   eco: 0 rounds of antenna repair, 0 drc markers, 0 nets with antenna violations

Its GDS was streamed (0 errors), and sign-off's parasitics and slack checks
were run on it alone (``signoff run signoff/nfe.toml -D build=build/r18 -D
final=7_eco4 --only parasitics,slack -j 4``)::

   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  slack        39 of 39 items passed, 695 s
   figures: period_ns=7.5 setup_slack_ns=0.002347 hold_slack_ns=0.010163
   SIGNOFF PARTIAL nfe (not signed off): 2 passed

The reroute moved ``issue_beat[18]`` from -0.004 to a met slack, so setup
and hold are met at every corner in both modes, with 2 ps of setup to
spare. Eco 9 is the first database of this design that meets setup at
sign-off. Its full run has not been made, so DRC, LVS, gatesim, antenna
and the other checks are not yet known for it; eco 8's run had passed
antenna, electrical, equiv, routing and LVS on the database before it. The
clock report with this SPEF gives 3.020 and 0.469 ns at slow (FAIL,
insertion), 1.998 and 0.364 ns at typ and 1.417 and 0.305 ns at fast, as
before, since no clock cell changed. Scan shift passes through all ten
chains of its netlist (15,130 flops, 3,670 shift cycles).
