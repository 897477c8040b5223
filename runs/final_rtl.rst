Placement and global route of the final RTL
============================================

These runs lay out the RTL with the port-level repairs, the read-port start
rule, the held-MRd repair and the counter changes. Each starts from the same
synthesis and global placement of its RTL, with eight threads, and is judged
after placement and after global route, with the stages' estimates at
sign-off's layer RC. No figure here is sign-off's. The detailed route of
grt 43 is recorded in ``route9.rst``. The figures come from each stage's log and its reports of the
worst paths; the congestion figures from ``5_grt_congestion.rpt`` and
``5_grt_congestion_repair.rpt``.

The first two RTL changes of this round come from route 8's sign-off slack
check (``claim_gather.rst``): R0's ``data_bank[0]`` reached the entry muxes
through two buffer trees across the core 5.0 ns after the clock (-1.089 ns),
and grt 37 and grt 39 missed on the enable of ``bank3_hi`` from a select copy
800 um from its pins (-1.032 ns). Commit ee9a9d0 gives each read port two
one-hot registers of the head entry that gate the entries by AND and OR, and
each stage macro registers of its own for its enable and write pins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 14 20

   * - run
     - RTL and flow
     - after placement (WNS)
     - slot claim after placement
     - after the tree (setup, hold)
     - global route: overflow first and after repair; setup, hold after
       repair
   * - place 42, grt 41
     - commit ee9a9d0
     - -0.005 ns
     - +0.102 ns
     - -0.531, -0.078 ns
     - 131 in 90 gcells, 59 in 33; -1.373 ns (TNS -106.9), -0.087 ns
   * - place 43, grt 42
     - commit 2ae24f8: the two entries of a bank ORed into a kept net
     - +0.011 ns
     - +0.102 ns
     - -0.342, -0.053 ns
     - 172 in 124 gcells, 166 in 135; -1.986 ns (TNS -45.0), -0.232 ns
   * - place 44
     - commit 140ce19 (the RTL of ee9a9d0) and the captures of all four
       banks moved in front of their pins (1,958 registers)
     - +0.003 ns
     - not read
     - -19.018 ns; stopped
     - not run
   * - place 45
     - commit 140ce19, the captures of banks 2 and 3 moved into channel B
       (1,024 registers)
     - -0.043 ns (TNS -0.048)
     - +0.052 ns
     - -21.099 ns before its hold repair; stopped
     - not run

Grt 41's three worst paths are ``u_cpl_align.aw_dest[0]`` to the enable of
``prp_cache_hi`` (-1.373 ns, of which 4.6 ns are a chain of wire buffers from
the south edge to the macro 1.3 mm north) and ``bank2_hi``'s outputs to R1
entries (-1.245 and -1.232 ns). Its overflow lies in the channels of the hi
macro column within 15 um of the column's west and east ends (x 1792.8 and
2548.8 um), between ``bank0_hi`` and ``bank1_hi`` (y 324 to 532 um) and
between ``bank2_hi`` and ``bank3_hi`` (y 777 to 943 um), on Metal3 and
Metal5 (horizontal).

Place 43 ORed the two entries of each bank into a net that keep holds, so
that one word a bank would leave the bank's channel. Grt 42 overflowed more,
now mostly at the east end of channel A (x 2500 to 2600 um, y 200 to 600 um),
and its worst path is ``u_sd_front.sd_mode`` to ``u_be_if.u_cmd.out_data[8]``.
Of the 1,848 nets through its overflowed gcells, the ones that a register or
macro names within two cells are mostly in ``stage_xbar`` and its read ports
(about 750) and ``be_if.u_wr`` (144). Place 43 also showed why the gather
could not help: the read ports' entry registers of all four banks lay at y
136 to 661 um, south of and in channel A, and not beside their banks' pins;
the gather was taken back (commit 140ce19).

After placement the cells fill 54 and 57% of channel A's lo and hi parts, 46
and 50% of channel B's and 38 and 44% of channel C's (place 43, cell area in
each channel between its two macro rows). Every capture register of banks 2
and 3, whose pins face channel B, lay more than 100 um from its pin.

Place 44 moved every capture register that lay more than 100 um from its
stage macro pin into the channel in front of the pin. Placement ended at
+0.003 ns, but in the tree stage the legalization after the far-sink step
moved cells up to 531.5 um (HPWL 9.12 to 10.16 m) and the stage ended at
-19.018 ns (``u_host_dma.wr_limit[1]`` to ``wr_piece[4]``, through gates that
each drive about 0.2 pF). Its global route was stopped. Place 45 moves only
the captures of banks 2 and 3, into channel B: all 1,024 lay more than 100 um
from their pins. Placement ended at -0.043 ns, within the bound, but the
legalization after the tree's far-sink step again moved cells far (982,937 um
in all, up to 439.9 um, HPWL 8.94 to 9.92 m, against 154,793 um and 95.5 um
in place 43's tree stage), the setup slack read -21.099 ns before the
stage's hold repair, which inserted 2,191 hold buffers, and the stage was
stopped. The capture registers sit on the gated clocks of their entries,
whose gates stay where global placement put them, so the trees of those
clocks put their buffers into the filled channel too. Neither move is kept;
the step of place 45 is in ``runs/trials/place45_captures.patch``.

What this leaves: the stage banks' captures, the crossbar's other registers
and the unit logic that global placement puts into the channels do not fit
the channels together with the tree and repair buffers, and the capture
registers of banks 2 and 3 are placed over 100 um from their pins. Grt 41,
of the final RTL with the committed flow, is the best global route of this
RTL; with 59 units of overflow it is over the route stage's guard of 5, and
it was not routed.

Sign-off's ``size``, ``structure`` and ``rtl`` checks were run on the
netlist after the floorplan of this RTL (place 42's synthesis, with
``--only rtl,size,structure``): all three pass, ``rtl`` in 372 s, compared
with scan_en and scan_mode at 0, and the netlist has 57,979 cells
(``synth_cells``).

Both revision patches apply to this RTL (commit 140ce19). ``make reva-bench``
and ``make revb-bench`` pass (12 of 12 runs each), ``make reva-base-fails``
and ``make revb-base-fails`` pass (the new case fails on the base RTL with
its own message), and ``make reva-function`` and ``make revb-function``
(``THREADS=4``) pass lock, design, bench, coverage and mutants, with
survivors 1, 6, 16 and 96.

Channel B at 200 um and the channel mouths
------------------------------------------

Place 46 and place 47 lay out commit 3515b63's RTL (the R1 urgent rule; its
netlist was synthesized without the assertion flags, which feed only
assertions) with six threads each. Both take channel B to 200 um, with the
30 um from the south band, and give the 40 um at either end of the hi
column's channels A and B a partial blockage of 25% during global placement,
since every overflowed gcell of grt 41 lay in the first gcell column at
either end (east end of A 25 units, west end of B 23, east end of B 11).
Place 47 also puts every capture register of the stage banks in front of its
pin after global placement, holds them there and runs global placement again
from that placement, so that the other cells and the entries' clock gates
move around them (place 44 had only legalized them).

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 14 20

   * - run
     - RTL and flow
     - after placement (WNS)
     - slot claim after placement
     - after the tree (setup, hold)
     - global route: overflow first and after repair; setup, hold after
       repair
   * - place 46, grt 43
     - commit 3515b63's RTL, channel B 200 um, mouth blockages
     - -0.045 ns (TNS -0.076)
     - +0.154 ns
     - -0.468, -0.037 ns
     - 9 in 9 gcells, 0; -0.927 ns (TNS -16.0), -0.068 ns (TNS -2.4)
   * - place 47, grt 44
     - place 46's flow and the 2,048 captures held in front of their pins
       through a second global placement
     - -0.571 ns
     - +0.079 ns
     - -0.613, +0.008 ns
     - 2,539 in 2,221 gcells; stopped by the stage before repair

Grt 43 is the first global route of the final RTL without overflow. Its two
worst paths end on weak gates that drive long nets: ``cmd_exec.event_state[0]``
to ``prp_walker.work_position[11]`` (-0.927 ns), whose last gate, an
``xor2_1``, drives 0.155 pF at a slew of 1.99 ns, and
``event_state[1]`` to ``cmd_exec.issue_chunk[7]`` (-0.476 ns) through a
``nor2_2`` at 0.149 pF and 0.98 ns. The bank read paths of grt 41
(``bank2_hi`` to R1 entries, -1.245 ns) and ``aw_dest`` to the enable of
``prp_cache_hi`` (-1.373 ns) are not among its three worst.

Place 47's captures, held against the macro edges, took the tracks in front
of the pins, and its first global route overflowed in 2,221 gcells, so the
move is not kept. Place 46's flow is the committed one.
