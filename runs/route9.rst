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

Revisions on route 9
--------------------

``make reva-layout`` and ``make revb-layout`` with ``BASE_STAGE=6_final``
copied the patched logic into route 9's database. Revision A adds 124 cells
(no flop) by substitution at two sites, removes no dead cell and moves none
of the 95,020 placed cells of the base; 164 nets lose their wires.
