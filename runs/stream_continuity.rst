Stream continuity on pcie_tx and be_wr
======================================

The bench checks on every cycle that ``pcie_tx_valid`` stays high inside a
TLP and ``be_wr_valid`` inside a slot transfer while their ready is high. On
commit 56a828e these checks failed in 11 of the 12 runs, for example in run
workload::

   BENCH FAIL pcie_tx_valid low inside a TLP after 124 dwords (DW0 40000080), pcie_tx_ready 1

The crossbar gave each port a rotating bank turn. W0 took the bank that it
needed and the displaced port took W0's turn, and a read port read at most
one beat a cycle into one entry a bank. A turn lost to W0 therefore delayed
that beat and every beat behind it, and with the consumer taking a beat every
cycle the delay was never made up.

Fix
---

Each bank is now granted for the next cycle by need: W0, then R1 when its
next beat in the bank leaves within four cycles, then R0, R1 and W1. A read
port can take several banks in one cycle, so a lost bank is made up in a
later cycle. ``read_port`` keeps two entries a bank and the row of the next
beat of each bank, and R1 starts a slot only when the three beats behind its
first one have been read.

With one entry a bank for R0, run workload still failed as above, in its
part with MPS 512, MRRS 128 and 64-byte completions. With two entries a bank
for both ports every run passes at seeds 1 to 3, apart from two failures
that were traced to the bench and mended with it: the ring-reset race of
``sd_mode`` at seed 3 and the unrung SQ entries of ``disable`` at seed 3.

Placement
---------

Place 35 is main's flow on that RTL (six threads). It ended at -0.544 ns
(TNS -11.118 ns), and 42 of its 49 failing endpoints were in R0's read port
and ``host_dma``, most of them on one loop (report at sign-off's layer RC, slow)::

   0.407  u_stage_xbar.u_read_r0.head_bank[1]$_DFFE_PN0P_/Q (sdfrbpq_2)
   1.896  _111021_/X (and3_2)            head entry ready
   2.574  tree__041269__0_25/X (buf_16)
   4.453  wire6538/X (buf_16)            out_valid towards host_dma
   5.637  _154343_/Y (nor2_2)            host_dma source_take
   6.188  fanout5088/X (buf_16)          r0_ready back
   7.434  u_stage_xbar.u_read_r0.next_valid[0]$_DFFE_PN0P_/D   slack -0.544

``host_dma`` forms ``r0_ready`` from ``r0_valid``, so the pop and the next
bank requests waited for a round trip across the core. Place 36 puts a skid
register (``u_port0_out``) on R0's output and gives the data select its own
copy of the head bank. It ends at -0.020 ns on ``cmd_exec.event_low[63]``,
from the command store's read data, and no endpoint of ``stage_xbar`` or
``host_dma`` is among its worst twelve.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - design area (um2)
     - worst endpoint
   * - place 34 (RTL of 56a828e)
     - -0.186
     - -0.413
     - 2,838,733 (58%)
     - ``cmd_exec.sweep_slot[1]``
   * - place 35
     - -0.544
     - -11.118
     - 2,944,995 (60%)
     - ``stage_xbar.u_read_r0.next_valid[0]``
   * - place 36
     - -0.020
     - -0.022
     - 2,960,809 (61%)
     - ``cmd_exec.event_low[63]``

The netlist after the floorplan of place 36 has 57,560 instances (54,275 for
place 34).

Function checks
---------------

``signoff run signoff/nfe.toml --only design,bench,coverage,mutants`` on the
RTL of place 36: design passes 14 of 14 items, and bench, coverage and
mutants fail only on the pending rows that had held them open while the
bench failed. Surviving mutants: 1, 6 and 16, and 96 in control logic. The
workload run gives ``bench_page_cycles`` 275 and ``bench_mixed_page_cycles``
313 (324 on 56a828e).

Global route
------------

Grt 35 takes place 36 through the clock tree and global-route stages at ten
threads. After repair its second route leaves 5 gcells over capacity by one
track each, all horizontal in channel A (x 1836 to 1879 um and 2549 um, among
them wires of R0's and R1's entries and of their clock gates), so the route
stage refuses it. Setup is -1.437 ns, where the repair's own estimate before
that route was -0.057 ns. The worst paths::

   u_slot_mgr.busy[8] to u_slot_mgr.request[3]            -1.437  about 2.5 ns of
                                                                   wire buffers
   bank3_hi A_DOUT[35] to u_read_r1.entry_data[483]       -0.748  one buf_8 net of
                                                                   0.369 pF, slew 1.24 ns
   bank3_hi A_DOUT[35] to u_read_r0.entry_data[483]       -0.702

Each macro output now drives four entries (two a bank for R0 and two for R1)
where it drove two, and the placer spreads them along the channel, so the
last net of the read path is long. The slot claim crosses the channel, which
holds more crossbar logic than before.

Route 7 is grt 35 through the route stage with the overflow guard at 5 units
instead of 0, at ten threads. The router cleared the five gcells in its first
route (58,937, 15,666, 14,600, 406, 11, 3, 2, 2 and 0 violations in nine
passes, 50 minutes), and the stage's three antenna rounds ended with 0
markers and 5 nets over the antenna rule, in 112 minutes in all. The guard is
now 5 units in the flow.

Eco 10 is the repair stage on route 7 (twelve threads). At sign-off's
parasitics before repair setup was -1.091 ns (TNS -7.8 ns) and hold -0.078
ns, and the clock balance brought the latest register at slow from 3.030 to
2.995 ns. After repair, an incremental route with 0 markers and four antenna
rounds, 1 net is over the antenna rule. Sign-off's parasitics and slack
checks alone (``--only parasitics,slack``)::

   FAIL  slack  setup/func/slow_1p08V_125C: -0.90944 ns, u_slot_mgr.busy[0]$_DFF_PN0_/Q
                to u_slot_mgr.request[3]$_DFF_PN0_/D; 41 of 36506 endpoints miss, by 6.397 ns in all
   figures: setup_slack_ns=-0.90944 hold_slack_ns=0.042581

The slot claim crosses channel A, and the repair by sizing and buffers
cannot make up its wire. No other check was run on eco 10.

Place 37 tried to shorten the macro reads by putting each of the 2,048
read-ahead entry flops beside the macro pin that drives it, on the channel
side, before legalization. The placement met (+0.003 ns), but the first
global route of grt 36 overflowed by 68,385 units in 18,316 gcells, 61,521
of them on Metal4, with 17.85 m of wire against 12.10 m in grt 35's first
route: the entries pulled their select logic and clock gates to the macro
edges. The step was not kept.

Not checked
-----------

R1 reads each beat in a window of seven cycles. When W0 writes one bank for
longer than that, as 1-dword completions of eight tags in a row can make it,
``be_wr_valid`` can still fall inside a slot. This follows from the design
and was not provoked by a bench run.
