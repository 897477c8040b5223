Gate-level simulation failures of route 1
=========================================

The ``gatesim`` check of the full sign-off run on route 1 (Sign-off checks
on route 1) failed on both netlists. On the synthesized netlist
every run failed from all ones, and only ``workload`` and ``sd_mode`` passed
from the three random starts. On the final netlist 2 of 48 runs passed. The
RTL passed the same bench from a zero start, and ``equiv`` and ``rtl``
passed. Two faults were found, one in the testbench and one in the RTL.

Runs from all ones: the testbench judged before reset
-----------------------------------------------------

Every run from all ones stopped at the first ``clk_core`` edge::

   BENCH FAIL interrupt on vector 7 with no CQ entry before it
   [4000] %Fatal: nfe_ref.sv:41: Assertion failed in nfe_ref_pkg.fail

``power_up`` lowered the three resets 5 ns into the run, after the first
core clock edge, and the interrupt monitor took the ones on ``pcie_irq_req``
for a request. The RTL bench fails in the same way from a Verilator random
start (``+verilator+rand+reset+2``), and from all ones it stops on the hold
register assertion of ``cpl_align`` at the same edge. The resets now fall at
0.5 ns, before any clock edge.

That is not enough for the RTL from a random start. A reset synchronizer
whose second stage starts at 0 passes no falling edge, so the flops behind
it are cleared only at their first clock edge, and flops behind a closed
clock gate not at all. The port check then stopped the run at the first edge
with ``core port active during rst_core_n (valid tx 0 cmd 0 wr 1, ready rx 1
sts 0 rd 1, irq 1)``. Hardware clears them by level, so ``power_up`` holds
``scan_mode`` at 1 for the edge of the resets, which takes the port resets
past the synchronizers, and returns it to 0 while the resets are still low.

Runs from random starts: an out-of-range part-select in ``read_port``
---------------------------------------------------------------------

The netlist runs from random starts fail the same way from all zeros, which
the RTL passes, so the start state was not their cause. The ``disable`` run
was repeated from zeros, with tracing, on the RTL and on route 1's
synthesized netlist, with the same bench. Flops were matched by name, state
registers by their change times, since synthesis recodes them.

The first port that differs is ``pcie_tx`` at 48.762 us, where the netlist
leaves a cycle between two TLPs. The first register is
``u_stage_xbar.bank_select`` at 48.717 us, the bank grants of the next cycle:
the RTL gives R0 bank 1 and the netlist does not. In the cycle before,
``u_read_r0.order_head`` was 3 with three beats in order.

``read_port`` finds the bank of the oldest unread beat with
``order[2*(order_head + k[1:0]) +: 2]`` and the next head bank with
``order[2*(order_head + 2'd1) +: 2]``. A part-select index is evaluated on
its own, at 32 bits, so the sum does not wrap at 4 and the select runs past
the 8-bit ``order`` once ``order_head`` plus the offset reaches 4. A small
module with the same two selects gives, for ``order_head`` 3:

.. list-table::
   :header-rows: 1

   * - offset
     - Icarus (RTL)
     - Yosys netlist
     - Verilator (RTL)
   * - 1
     - x
     - 00
     - ``order[1:0]``
   * - 2
     - x
     - 00
     - ``order[3:2]``

Verilator masks the bit index to the power-of-two width of ``order`` and
reads the wrapped position, which is what the design means, so the RTL bench
passes. Yosys maps the undefined result to bank 0, and the equivalence
checks pass because undefined bits are free there. R0 then asks for the
wrong bank whenever the order wraps, beats are late or out of turn, and
commands stall (``CSTS.RDY never became 0``, ``16 commands outstanding``).
The mixed workload figure moved with it (302 cycles a page on the netlist
against 310 on the RTL).

The fix computes each position in a 2-bit signal before the select:

.. code-block:: verilog

   wire [1:0]  head_following = order_head + 2'd1;
   reg  [1:0]  candidate_position;

   candidate_position = order_head + k[1:0];
   candidate_bank     = order[2*candidate_position +: 2];

   head_bank <= order[2*head_following +: 2];

Verilator already read the wrapped position, so the RTL's behaviour does not
change. The runs below used a copy of the RTL of commit b37e6af with this
change, which ``rtl/read_port.v`` does not carry yet. Every other variable part-select under ``rtl/`` is indexed by a
single signal, which stays inside its vector or, for the doorbell queue
number, is checked before the result is used.

Runs
----

.. list-table::
   :header-rows: 1

   * - netlist or RTL
     - testbench
     - start
     - result
   * - route 1 synthesized netlist (commit b37e6af)
     - as committed
     - 3 random, all ones
     - 0 of 12 tests; workload and sd_mode pass from the random starts only
   * - same
     - as committed
     - zeros
     - disable and ring fail (``CSTS.RDY never became 0`` at 104.2 us, ``16
       commands outstanding`` at 513.1 us)
   * - same
     - resets at 0.5 ns
     - zeros
     - disable fails at 148.9 us
   * - same
     - resets at 0.5 ns, ``scan_mode`` at the reset edge
     - random seed 1, all ones
     - workload and sd_mode pass, the other 10 tests fail from both starts
       with the same messages
   * - RTL, b37e6af with uncommitted crossbar edits
     - as committed
     - random seed 1, all ones
     - fail at 4 ns (interrupt monitor, ``cpl_align`` assertion)
   * - RTL, commit b37e6af
     - resets at 0.5 ns
     - random seed 1
     - fails at 4 ns (core port active during ``rst_core_n``)
   * - RTL of b37e6af with the ``read_port`` fix
     - resets at 0.5 ns, ``scan_mode`` at the reset edge
     - zeros (``bench.mk``)
     - 12 of 12 pass; ``page_cycles`` 275, ``mixed_page_cycles`` 310
   * - same
     - same
     - 3 random, all ones
     - 48 of 48 runs pass
   * - RTL of commit 55efad0, without the fix
     - same
     - zeros (``make bench``), random seed 1, all ones
     - 12 of 12 tests pass from each start; ``page_cycles`` 275,
       ``mixed_page_cycles`` 310
   * - synthesized netlist of b37e6af with the ``read_port`` fix
     - same
     - 3 random, all ones
     - 12 of 12 tests, 48 runs pass; ``page_cycles`` 275, ``mixed_page_cycles``
       310

The last row is the sign-off command's own ``gatesim`` on the synthesized
netlist (``--only gatesim``). Its final-netlist half did not run, because
there is no routed database of the fixed RTL, so the check as a whole still
reports an error. The other netlist rows are the bench run by hand on the
netlist and cell models of route 1's sign-off run. Coverage and mutants
were not run again with the new power-up. The fixed netlist has 111,517 cells with synthesis buffers
(112,180 before), and 2,242,212 um2 of cells and macros, against 2,243,722
um2 at the freeze.

Route 3
-------

The sign-off command's ``gatesim`` ran in full on route 3 (RTL of commit
e9b462c, flow of commit b0db68f, build m4)::

   signoff run signoff/nfe.toml --only gatesim -D build=build/m4 -j 2 --out build/signoff/r3_gatesim
   PASS  gatesim      24 of 24 items passed, 2810 s

So the bench passes on the synthesized netlist and on route 3's final
netlist, from three random starts and from all ones. The RTL since then
differs in ``cmd_exec`` and ``prp_walker`` (the four timing changes); its
final netlist has not been simulated.
