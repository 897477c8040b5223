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
       reset trees of buf_4
   * - slack, setup in shift at slow
     - FAIL
     - -1.221 ns on 7 endpoints, ``rst_core_n`` to antenna diodes on the
       reset nets, under the same 7.5 ns bound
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

The project's clock report on the extracted database (``make clock-report
CLOCK_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest pin (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
     - result
   * - slow
     - 1.581
     - 2.521
     - 0.940
     - 2.064 to 2.521
     - FAIL (skew over 0.6 ns)
   * - typ
     - 1.011
     - 1.596
     - 0.586
     - 1.306 to 1.596
     - PASS
   * - fast
     - 0.690
     - 1.095
     - 0.405
     - 0.895 to 1.095
     - PASS

Estimate against sign-off
-------------------------

Grt 26 read -1.125 ns (TNS -15.4 ns) on the same worst path that sign-off
reads at -1.033 ns (TNS -22.3 ns), so the global-route estimate of setup,
with the flow's layer RC, is within 0.1 ns of sign-off on this run. Hold
read -0.002 ns at global route and -0.036 ns at sign-off.

The clock tree is the exception. The tree stage estimated clk_core at
2.589 to 2.997 ns at slow, with the flow's layer RC on the clock nets, and
delayed the SRAM taps to meet its latest flops. Extracted, the flops arrive
from 1.581 ns and the SRAM pins up to 2.521 ns: the clock wires are faster
than the estimate, the delay cells of the taps are not, and the SRAMs end
up 0.94 ns after the earliest flop. The estimate of the clock wires needs
the same correlation that the signal wires had (``correlation.rst``)
before the taps are trimmed again.

Not run
-------

DRC, LVS, gatesim, equiv, rtl, power and IR drop were not run on route 3.
The repair on the routed database (eco 3, ``eco.rst``) had not ended its
route when this record was written. The recovery miss in shift is
expected with buf_4 reset trees; main's flow builds them as buf_8 again, and
grt 27 (main's flow) still misses that bound by 1.170 ns at global route.
