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

None of these databases outlived the machine. The stages are rebuilt from
the committed flow below.
