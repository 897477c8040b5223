Route 3
=======

Route 3 is the first detailed route since route 1. It starts from grt 26
(channel C 230 um, the backs of the row pairs 15 um apart, half density
beside the CQ staging macro, the reset ports bounded to 24 ns in the flow
and the reset trees left at buf_4), whose global route left no overflow. The
flow is that of commit b0db68f, the RTL that of the ``entry_error`` change
(commit e9b462c), built in the folder m4 at seven threads up to global
route and eleven for the detailed route::

   make route FLOW_BUILD=build/m4 THREADS=11
   make final FLOW_BUILD=build/m4 THREADS=8

Main's flow differs from it only in the reset bound and the buf_8 reset
trees, which went back because sign-off's constraint checks refuse the 24 ns
bound (``channels.rst``, section Reset bound in shift).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - router violations at the end
     - elapsed
   * - first route, 0th to 6th iteration
     - 51,001, 13,928, 12,096, 201, 2, 0
     - 36 min
   * - antenna round 1: 333 nets, 663 diodes and 8 jumpers
     - 0
     - about 20 min
   * - antenna round 2: 24 nets, 44 diodes
     - 0
     - about 15 min
   * - antenna round 3: 3 nets, 3 diodes and 1 jumper
     - 0
     - about 10 min

The stage took 100 minutes in all. It ended with no router violation and
one net over the antenna ratio, 9,222,138 um of wire (Metal2 2,237,710,
Metal3 3,739,387, Metal4 1,233,909, Metal5 2,011,131) and 706,111 vias.
``route3.png`` is the layout picture.

Sign-off checks
---------------

The sign-off command judged the final database with main's constraints
(commit c1f920e)::

   signoff run signoff/nfe.toml -D build=build/m4 --only timing -j 4
   signoff run signoff/nfe.toml -D build=build/m4 --only placement,routing,antenna -j 2

The timing run ended with::

   SIGNOFF FAIL nfe (not signed off): 6 passed; failed: slack, electrical;
   not run: lock, design, bench, ... (every check outside the timing group)

and the layout run with::

   SIGNOFF FAIL nfe (not signed off): 2 passed; failed: antenna; not run: ...

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - parasitics, corners
     - PASS
     - extracted at every corner; max and min RC are the nominal
       capacitance times 1.12 and 0.88
   * - clocks, sdc, constrained, exceptions
     - PASS
     - 22, 24, 19 and 3 items; 95,776 timed endpoints, 6 exceptions, every
       bound at most 7.5 ns
   * - slack, setup in func at slow
     - FAIL
     - -1.033 ns, ``prp_walker.move_end_slot[0]`` to ``cmd_exec.event_id[5]``,
       127 of 32,343 endpoints, TNS -22.3 ns (route 1: -2.203 ns, 1,297
       endpoints, TNS -690.9 ns)
   * - slack, hold
     - FAIL
     - -0.036 ns at fast (15 endpoints), -0.024 ns at slow and -0.023 ns at
       typ (5 each), all into SRAM data pins from ``stage_xbar`` and
       ``cpl_align``
   * - slack, recovery in shift at slow
     - FAIL
     - -1.624 ns, ``rst_core_n`` to 2,006 of 15,059 reset pins, through
       reset trees of buf_4 (see below: +1.155 ns with the reset ports timed
       from the ideal edge)
   * - slack, setup in shift at slow
     - FAIL
     - -1.221 ns on 7 endpoints, ``rst_core_n`` to antenna diodes on the
       reset nets, under the same 7.5 ns bound (+1.558 ns, as above)
   * - electrical
     - FAIL
     - slow: 23 pins over the slew limit (worst ``wire4658/A``, 3.839 ns
       against 2.507) and 1 over capacitance (``prp_cache_hi`` A_DOUT[18],
       64.91 fF against 64); typ 6 and fast 4 SRAM data inputs over slew
   * - placement
     - PASS
     - 3 of 3 items
   * - antenna
     - FAIL
     - 1 net, ``net11243`` on Metal2 at ``prp_cache_lo`` A_DIN[8], ratio
       209.82 against 200
   * - routing
     - PASS
     - 6 of 6 items; wire length 9,222,100 um; the router's checker skips
       some LEF58_ENCLOSURE rules of the LEF

The project's clock report on the routed database, with sign-off's SPEF of
each corner (``make clock-report CLOCK_STAGE=6_final``, commit 9a4ce65 and
later):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest pin (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
     - result
   * - slow
     - 2.505
     - 3.115
     - 0.610
     - 2.864 to 2.954
     - FAIL (insertion over 3.0 ns, skew over 0.6 ns)
   * - typ
     - 1.604
     - 2.074
     - 0.470
     - 1.843 to 1.894
     - PASS
   * - fast
     - 1.100
     - 1.453
     - 0.353
     - 1.258 to 1.299
     - PASS

An earlier form of the report ran its own extraction in the same session
and read 2.521 ns and 0.940 ns at slow (flops from 1.581 ns). That
extraction annotated none of the timer's 84,163 drivers
(``report_parasitic_annotation``), so those figures were of a clock without
wires; the same extraction written to a SPEF and read back gives the flop
that read 1.581 ns at 2.465 ns. The report now reads sign-off's SPEF and
fails when a net of the clock network has no parasitics.

Estimate against sign-off
-------------------------

Grt 26 read -1.125 ns (TNS -15.4 ns) on the same worst path that sign-off
reads at -1.033 ns (TNS -22.3 ns), so the global-route estimate of setup,
with the flow's layer RC, is within 0.1 ns of sign-off on this run. Hold
read -0.002 ns at global route and -0.036 ns at sign-off.

The clock tree's placement estimate, with the flow's clock layer RC, agrees
with sign-off's SPEF to within 0.11 ns at each tap's input (the estimate
later, mostly on the long trunk legs). The estimate put clk_core at 2.585 to
3.026 ns at slow and sign-off's SPEF at 2.505 to 3.115 ns. The latest
registers sit behind the clock gate ``u_cmd_exec.u_gate_event.u_icg_hi_6``,
whose first tree net routed longer than its estimate: the slew at the next
buffer is 0.186 ns against 0.070 ns estimated, and its registers arrive
0.2 ns later than estimated. The repair stage now balances such groups with
sign-off's parasitics (``eco.rst``).

Recovery in shift with the reset ports at the ideal edge
---------------------------------------------------------

The worst recovery path in shift above starts at ``rst_core_n`` 2.779 ns
after the clock edge: the port's input delay counted from the mean clock
arrival at the registers, like a port budget, and the bound of
``set_max_delay -ignore_clock_latency 7.5`` did not take that latency back
out. The reset trees thus had 7.5 - 2.779 - 0.405 (recovery time) = 4.3 ns
from the pin. The resets have no port budget, so the constraints now start
them at their clock's ideal edge (commit a716e76). Sign-off's slack check
on route 3 with those constraints (``--only slack``, same database)::

   recovery/shift/slow_1p08V_125C pass 1.1547 ns, rst_core_n to
     u_stage_xbar.gen_bank[2].gen_macro[1].w0_mask_copy[1]$_DFF_PN0_/RESET_B
   setup/shift/slow_1p08V_125C pass 1.5581 ns, rst_core_n to ANTENNA_708/A
   recovery/func/slow_1p08V_125C pass 0.96918 ns (from the synchronizer)

and every other shift item as before: only setup in func (-1.033 ns) and
hold (into SRAM data pins, every corner and mode) fail. An early run with
the new constraints passes sdc, constrained and exceptions.

Not run
-------

DRC, LVS, gatesim, equiv, rtl, power and IR drop were not run on route 3.
The repair on the routed database (eco 3, ``eco.rst``) had not ended its
route when this record was written.
