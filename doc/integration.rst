Integration notes
=================

NFE is delivered to the chip as a hardened block, level ``nfe``, with a die of
2813.76 x 1769.04 um and a core of 2793.60 x 1746.36 um inset by 10.08 um
east-west and 11.34 um north-south. It contains 13 SRAM macros and about
52,000 standard cells, and it has one supply pair. Signals are routed on
Metal1 to Metal5, the supply grid ends in TopMetal1 stripes, and TopMetal2 is
left to the chip. Every signal pin lies on the die edge. The block is placed
with PCIe to the west against the PCIe controller, the flash back end to the
east, the SD link layer to the south and the register ring to the north.

The block is not signed off. Its current RTL, which carries repairs of
defects seen at the ports and timing changes (*Specification*, RTL freeze),
is laid out as route 9 and repaired twice on its routed database (eco 11 and
eco 12, ``runs/route9.rst``). On eco 12, sign-off's checks give -0.295 ns of
setup on 36 endpoints, +0.010 ns of hold, 8 antenna nets and three sram pins
over their slew or capacitance limits, and routing passes. A full sign-off
run on route 9 passes equivalence, crossings and LVS. The project's clock
report gives 2.922 ns of insertion delay and 0.431 ns of skew at slow on eco
12. Both revisions are laid out on route 9 and keep its slack and electrical
misses. The open items stand in ``signoff/pending``, each failing sign-off
item of ``nfe``, ``nfe_reva`` and ``nfe_revb`` under its own key, with
``slot_claim_slack``, ``make_signoff``, ``mixed_page_rate`` and
``floorplan_utilization`` (`Open items`_). Where a figure below names an earlier layout (route 1 to eco 7c),
it belongs to the RTL before the port-level repairs. Figures below name the run that
produced them.
They all come from layouts that are not signed off, and those from a
clock-tree run are placement estimates. Two functional revisions, ``nfe_reva``
and ``nfe_revb``, are built on the same routed base and keep its ports, pins,
outline, SRAMs, the top of the supply grid and the clock tree (`Revisions`_).

Coordinates are in um from the southwest corner of the die. Port behaviour,
formats and registers are specified in *Ports and registers*.


Pins
----

Every pin is a 0.2 um wide shape reaching 1.0 um into the die from its edge.
Buses run with bit 0 at the south end of the west and east edges and at the
west end of the north and south edges. The positions below are pin centres in
the database of route 1. They are placed by the floorplan's pin stage from
the port names alone, so they stay the same in every run of the frozen RTL
and in both revisions.

.. list-table:: Pins by edge (route 1)
   :header-rows: 1
   :widths: 10 42 8 10 16 14

   * - edge
     - interfaces
     - pins
     - layer
     - span (um)
     - mean spacing
   * - west
     - ``clk_core``, ``rst_core_n``, ``mode_nvme``, ``pcie_*``
     - 303
     - Metal3
     - y 20.16 to 1748.88
     - 5.7 um
   * - east
     - ``be_*``
     - 499
     - Metal3
     - y 39.90 to 1729.14
     - 3.4 um
   * - south
     - ``clk_sd``, ``rst_sd_n``, ``sd_*``
     - 123
     - Metal2
     - x 60.00 to 670.08
     - 5.0 um
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_*``
     - 42
     - Metal2
     - x 840.00 to 2773.92
     - see below

.. list-table:: West edge, Metal3, from the south
   :header-rows: 1
   :widths: 52 12 36

   * - ports
     - pins
     - y (um)
   * - ``clk_core``, ``rst_core_n``, ``mode_nvme``
     - 3
     - 20.16, 25.20, 29.82
   * - ``pcie_rx_valid``, ``pcie_rx_ready``, ``pcie_rx_sop``,
       ``pcie_rx_eop``, ``pcie_rx_keep[3:0]``
     - 8
     - 60.06 to 99.54
   * - ``pcie_rx_data[127:0]``
     - 128
     - 105.00 to 822.78
   * - ``pcie_cfg_requester_id[15:0]``, ``pcie_cfg_max_payload[2:0]``,
       ``pcie_cfg_max_read_request[2:0]``, ``pcie_cfg_bus_master_enable``
     - 23
     - 828.24 to 952.56
   * - ``pcie_irq_req``, ``pcie_irq_vector[2:0]``, ``pcie_irq_ack``
     - 5
     - 958.02 to 980.70
   * - ``pcie_tx_valid``, ``pcie_tx_ready``, ``pcie_tx_sop``,
       ``pcie_tx_eop``, ``pcie_tx_keep[3:0]``
     - 8
     - 986.58 to 1026.06
   * - ``pcie_tx_data[127:0]``
     - 128
     - 1031.52 to 1748.88

.. list-table:: East edge, Metal3, from the south
   :header-rows: 1
   :widths: 52 12 36

   * - ports
     - pins
     - y (um)
   * - ``be_rd_valid``, ``be_rd_ready``, ``be_rd_slot[4:0]``,
       ``be_rd_last``
     - 8
     - 39.90 to 63.84
   * - ``be_rd_data[127:0]``
     - 128
     - 67.20 to 497.70
   * - ``be_wr_valid``, ``be_wr_ready``, ``be_wr_slot[4:0]``,
       ``be_wr_last``
     - 8
     - 501.06 to 525.00
   * - ``be_wr_data[127:0]``
     - 128
     - 528.36 to 959.28
   * - ``be_cmd_valid``, ``be_cmd_ready``, ``be_cmd_op[2:0]``,
       ``be_cmd_id[6:0]``, ``be_cmd_slot[4:0]``, ``be_cmd_last``
     - 18
     - 962.64 to 1020.18
   * - ``be_cmd_data[127:0]``
     - 128
     - 1023.54 to 1454.46
   * - ``be_sts_valid``, ``be_sts_ready``, ``be_sts_op[1:0]``,
       ``be_sts_id[6:0]``, ``be_sts_slot[4:0]``
     - 16
     - 1457.82 to 1508.64
   * - ``be_sts_data[63:0]``
     - 64
     - 1512.00 to 1725.78
   * - ``be_credit_valid``
     - 1
     - 1729.14

.. list-table:: South edge, Metal2, from the west
   :header-rows: 1
   :widths: 52 12 36

   * - ports
     - pins
     - x (um)
   * - ``clk_sd``, ``rst_sd_n``
     - 2
     - 60.00, 64.80
   * - ``sd_cmd_valid``, ``sd_cmd_ready``, ``sd_cmd_write``,
       ``sd_cmd_addr[31:0]``, ``sd_cmd_count[7:0]``
     - 43
     - 70.08 to 279.84
   * - ``sd_resp_valid``, ``sd_resp_ready``, ``sd_resp_status[7:0]``
     - 10
     - 285.12 to 330.24
   * - ``sd_wdata_valid``, ``sd_wdata_ready``, ``sd_wdata_data[31:0]``
     - 34
     - 335.04 to 500.16
   * - ``sd_rdata_valid``, ``sd_rdata_ready``, ``sd_rdata_data[31:0]``
     - 34
     - 504.96 to 670.08

.. list-table:: North edge, Metal2, from the west
   :header-rows: 1
   :widths: 52 12 36

   * - ports
     - pins
     - x (um)
   * - ``clk_ring``, ``rst_ring_n``
     - 2
     - 840.00, 848.16
   * - ``ring_in_frame``, ``ring_in_data[7:0]``
     - 9
     - 855.84 to 920.16
   * - ``ring_out_frame``, ``ring_out_data[7:0]``
     - 9
     - 927.84 to 992.16
   * - ``scan_en``, ``scan_mode``
     - 2
     - 1040.16, 1122.72
   * - ``scan_in[k]``
     - 10
     - 1205.28 + 165.12 k
   * - ``scan_out[k]``
     - 10
     - 1287.84 + 165.12 k

The ring pins sit east of the CQ staging macro in the northwest corner, and
the scan pins are spread over the rest of the north edge, each chain's input
and output 82.56 um apart.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 24 34

   * - clock
     - pin
     - period
     - source
     - loads
   * - ``clk_core``
     - west, y 20.16
     - 7.5 ns
     - PCIe PHY
     - everything except the two rows below, and all 13 SRAMs
   * - ``clk_sd``
     - south, x 60.00
     - 10.0 ns
     - SD link layer
     - SD side of the SD FIFOs, SD command and response registers
   * - ``clk_ring``
     - north, x 840.00
     - 40.0 ns
     - register ring
     - ring node

The three clocks are mutually asynchronous, and the block has no generated or
divided clock. Inside the block every crossing lands in a two-flop
synchronizer or in a word held until a synchronized handshake, and its
constraints bound each crossing to one core period with
``set_max_delay -ignore_clock_latency 7.5`` and no hold check. A top that
times the block flat must carry those bounds and must not declare the clocks
as groups. In scan shift every clock runs at 40 ns from its own pin.

``clk_core`` has a target of at most 3.0 ns of insertion delay and 0.6 ns of
skew at every corner, so that it can be balanced with the PHY-side blocks.
Both are measured by the project's clock report from the ``clk_core`` pin to
the clock pins of its flops and SRAMs, with the late 5% derate, and on a
routed database with the sign-off command's SPEF of it. ``clk_sd`` and
``clk_ring`` drive small trees in their bands and have no target.

.. list-table:: ``clk_core`` clock report (``make clock-report``)
   :header-rows: 1
   :widths: 30 10 12 14 10 24

   * - run and database
     - corner
     - earliest (ns)
     - insertion delay (ns)
     - skew (ns)
     - SRAM clock pins (ns)
   * - cts 8, clock-tree stage, placement estimate, not routed
     - slow
     - 2.357
     - 2.956
     - 0.599
     - 2.759 to 2.956
   * - cts 8, as above
     - typ
     - not recorded
     - 1.934
     - 0.394
     - 1.787 to 1.909
   * - cts 8, as above
     - fast
     - not recorded
     - 1.394
     - 0.331
     - 1.240 to 1.364
   * - route 4, routed, sign-off's SPEF
     - slow
     - 2.550
     - 3.130
     - 0.581
     - not recorded
   * - route 4, as above
     - typ
     - 1.636
     - 2.065
     - 0.429
     - not recorded
   * - route 4, as above
     - fast
     - 1.113
     - 1.439
     - 0.326
     - not recorded
   * - eco 5 (route 4 repaired), routed, sign-off's SPEF
     - slow
     - 2.551
     - 3.128
     - 0.577
     - 2.920 to 3.082
   * - eco 5, as above
     - typ
     - 1.635
     - 2.046
     - 0.411
     - 1.874 to 1.999
   * - eco 5, as above
     - fast
     - 1.112
     - 1.425
     - 0.313
     - 1.292 to 1.392
   * - eco 6 (route 4 repaired), routed, sign-off's SPEF
     - slow
     - 2.551
     - 3.128
     - 0.577
     - 2.920 to 3.082
   * - eco 6, as above
     - typ
     - 1.634
     - 2.042
     - 0.408
     - 1.874 to 1.990
   * - eco 6, as above
     - fast
     - 1.112
     - 1.418
     - 0.306
     - 1.292 to 1.384
   * - eco 7 (eco 6 repaired again, clock balance at the tap roots), routed, sign-off's SPEF
     - slow
     - 2.551
     - 3.105
     - 0.554
     - 2.744 to 3.013
   * - eco 7, as above
     - typ
     - 1.634
     - 2.044
     - 0.410
     - 1.745 to 1.938
   * - eco 7, as above
     - fast
     - 1.112
     - 1.424
     - 0.312
     - 1.191 to 1.334
   * - eco 7c (eco 7 with the repair stage's room rules mended), routed, sign-off's SPEF
     - slow
     - 2.551
     - 3.020
     - 0.469
     - 2.744 to 3.013
   * - eco 7c, as above
     - typ
     - 1.634
     - 1.998
     - 0.364
     - 1.745 to 1.938
   * - eco 7c, as above
     - fast
     - 1.112
     - 1.417
     - 0.305
     - 1.191 to 1.334
   * - signed-off database
     - every corner
     - to be measured on the signed-off database
     - to be measured on the signed-off database
     - to be measured on the signed-off database
     - to be measured on the signed-off database

Cts 8 passes both targets at every corner, with 1 ps of skew to spare at the
slow corner (*Clock tree*, section Fanout split and SRAM trim). Cts 7, the
tree that route 2 was built on, ends at 3.039 ns and 0.682 ns at the slow
corner and fails both. Neither tree has been taken to a delivered layout.
Route 4's routed tree misses the insertion target at slow by 0.130 ns and
meets the rest (``runs/route4.rst``); after the repair on its routed
database (eco 5) it misses by 0.128 ns, after eco 7's balance at the tap
roots by 0.105 ns, and on eco 7c, where the balance's faster delay cells
kept their size, by 0.020 ns (``runs/eco.rst``). What is left is channel C's high
tap, whose path has no delay cell: the trunk's spur C of five ``buf_16``
and a gated tree under it. The figures above carry the SDC's 5% late
derate. The Liberty view of eco 6 (``make views``) gives ``clk_core``'s
tree paths as 2.329 to 2.971 ns at slow, 1.502 to 1.899 ns at typ and
1.026 to 1.328 ns at fast, from ``write_timing_model`` with the clock
port's driving cell taken out; a top that balances against the view reads
those.

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin (`Port budgets`_). The mean arrival is
therefore the figure that the top balances its own clock against. A
neighbour whose launching and capturing flops see ``clk_core`` at the
block's mean arrival gets the budgets below as they stand. Any difference between
the two arrivals adds to or takes from the neighbour's side of the budget.
Route 1's sign-off run gives the only measured mean arrival, on the tree of
cts 5 with extracted parasitics. The sign-off measure takes each register's
latency midway between early and late, so it is not the same measure as the
clock report above.

.. list-table:: Mean clock arrival at the registers (sign-off ``clocks`` check)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - run
     - corner
     - ``clk_core`` (ns)
     - ``clk_sd`` (ns)
     - ``clk_ring`` (ns)
   * - route 1 (tree of cts 5), not signed off
     - slow
     - 2.754
     - 1.574
     - 1.518
   * - route 1, as above
     - typ
     - 1.774
     - 1.002
     - 0.936
   * - route 1, as above
     - fast
     - 1.213
     - 0.672
     - 0.602
   * - signed-off database
     - every corner
     - to be measured on the signed-off database
     - to be measured on the signed-off database
     - to be measured on the signed-off database

In the same run every register on a port path was within 0.316 ns of the mean
on ``clk_core`` (1,119 port registers), 0.330 ns on ``clk_sd`` and 0.021 ns on
``clk_ring`` at every corner, against sign-off bars of 0.5 ns on the first two
and 1.2 ns on ``clk_ring``. The largest spread of all
clock pins over clocks and corners was 0.726 ns, which is over the 0.6 ns
skew target, and the worst clock-pin slew was 92 ps at the typical corner.


Port budgets
------------

Every input is assumed to be driven by an ``sg13g2_buf_2`` and every output
to see the load below. A chip net with a weaker driver or a larger load needs
a buffer outside the block. The budgets are the external delays of the
block's constraints for both sign-off modes. Each is counted from the mean
clock arrival at the registers, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 16 16 12

   * - interface
     - ports
     - clock
     - ``func`` in / out
     - ``shift`` in / out
     - output load
   * - PCIe (abutting controller)
     - ``pcie_*``
     - ``clk_core``
     - 2.6 / 2.6 ns
     - 2.6 / 2.6 ns
     - 10 fF
   * - flash back end (across the die)
     - ``be_*``
     - ``clk_core``
     - 3.4 / 3.4 ns
     - 3.4 / 3.4 ns
     - 20 fF
   * - SD link
     - ``sd_*``
     - ``clk_sd``
     - 4.0 / 4.0 ns
     - 4.0 / 4.0 ns
     - 15 fF
   * - register ring
     - ``ring_*``
     - ``clk_ring``
     - 16 / 16 ns
     - 16 / 16 ns
     - 10 fF
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 3.0 / 3.0 ns
     - 16 / 16 ns
     - 10 fF
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_sd``
     - 4.0 / 4.0 ns
     - 16 / 16 ns
     - 10 fF
   * - scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_ring``
     - 16 / 16 ns
     - 16 / 16 ns
     - 10 fF
   * - scan control
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1
     -
   * - resets and strap
     - ``rst_*_n``, ``mode_nvme``
     - none
     - asynchronous
     - asynchronous
     -

The scan ports get 40% of their chain clock's period in ``func``, which is 16
ns at the 40 ns shift period. The resets and the strap enter two-flop
synchronizers, so only their wire inside the block is bounded, to 7.5 ns from
the pin, and they have no hold check. Their input delay of 0 counts from
their clock's ideal edge, not from the mean clock arrival, since they have no
port budget: the bound holds only the block's own path from the pin. In
``shift`` the reset bypass takes the reset pins through the reset trees to
every flop, whose delay the same 7.5 ns bounds (route 3 at sign-off, slow:
1.155 ns of recovery slack). ``scan_en`` and ``scan_mode`` are
constant in each sign-off mode, so their switch between shift and capture is
not timed at sign-off. The flow bounds their paths to 24 ns from the pin.

Whether the port paths meet these budgets on a delivered layout is not known
yet. Route 1 misses setup by 2.203 ns on an internal path into a staging
SRAM, and the port paths have not been reported apart from it.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
supplies ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to
``VSS`` inside the block, so the chip has no array supply to route. The
supply pins are the block's TopMetal1 stripes, which run north-south over the
core height.

.. list-table:: Supply pins (route 1)
   :header-rows: 1
   :widths: 10 14 10 10 28 28

   * - net
     - layer
     - stripes
     - width
     - centres, x (um)
     - extent, y (um)
   * - ``VDD``
     - TopMetal1
     - 37
     - 4.0 um
     - 61.48 + 75.6 k, to 2783.08
     - 11.12 to 1757.92
   * - ``VSS``
     - TopMetal1
     - 37
     - 4.0 um
     - 23.68 + 75.6 k, to 2745.28
     - 10.71 to 1758.33

.. list-table:: Grid inside the block
   :header-rows: 1
   :widths: 18 14 20 48

   * - layer
     - direction
     - width and pitch
     - joins
   * - TopMetal1
     - north-south
     - 4.0 um, 75.6 um per net
     - Metal5 stripes, and Metal1 rails through via stacks
   * - Metal5, core
     - east-west
     - 1.0 um, 60.48 um per net
     - TopMetal1, placed between two rails so that the via stacks pass
   * - Metal5, SRAMs
     - east-west
     - 2.0 um, 20 um per net
     - the macros' Metal4 supply pins and TopMetal1
   * - Metal1
     - east-west
     - 0.44 um, every row
     - standard cells

The chip's TopMetal2 straps run east-west across the block and join each
TopMetal1 stripe of their own net with TopVia2. The block has no shape on
TopVia2 or TopMetal2, and both revisions keep TopVia1 and TopMetal1 as they
are, so a strap plan made for the base holds for the revisions.

The IR-drop analysis assumes straps 10 um wide at a pitch of 200 um for each
net, with ``VDD`` straps centred at y = 61.34 + 200 k (nine straps) and
``VSS`` straps at y = 161.34 + 200 k (eight straps). Every crossing of a strap
with a stripe of its own net is an ideal feed point, 333 for ``VDD`` and 296
for ``VSS``. ``make power-sources`` writes these points from the placed grid
into ``signoff/power_sources.toml``. A chip strap plan that is sparser or
placed differently changes the feed points, so the analysis must be repeated
with the chip's own straps.

The requirements hold static IR drop to 3% per rail, and in a hierarchy the
drops of the levels add. The block's own part is the drop from the feed
points down to the cells and macros, budgeted in *Specification*, section
Power grid and IR drop. The drop in the chip's TopMetal2 and package is the
chip's part and is added to the block's figure below.

.. list-table:: Static IR drop, block's own part
   :header-rows: 1
   :widths: 16 22 34 28

   * - rail
     - limit
     - route 1, sign-off run
     - worst point
   * - ``VDD``
     - 3% (36 mV)
     - 0.083% (0.993 mV)
     - clock leaf buffer at (2227, 227)
   * - ``VSS``
     - 3% (36 mV)
     - 0.072% (0.859 mV)
     - clock buffer at (2192, 230)
   * - either, signed-off database
     - 3% (36 mV)
     - to be measured on the signed-off database
     -

These drops are estimates. They rest on the power of the same run, 109.5 mW
in mode ``func`` at the typical corner only (81.9 mW internal, 36.8 mW in
the clock network, 27.7 mW in the SRAMs), with activity from the sustained
workload simulated without cell delays, and on route 1, which is not signed
off.


Resets and mode strap
---------------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop ``reset_sync`` of its own clock. A reset of one
domain reaches the others only through a two-flop synchronizer of the
receiving clock, and there it clears the crossing structures or, for
``rst_sd_n``, raises the abort of the SD command engine.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 44

   * - reset
     - minimum low
     - synchronizer
     - resets
   * - ``rst_core_n``
     - 160 ns
     - ``u_reset_sync_core``
     - every ``clk_core`` flop, ring registers and credits included. The
       mode strap is captured anew, the SD side is cleared and the ring node
       answers its own address with status 0x02 meanwhile
   * - ``rst_sd_n``
     - 40 ns
     - ``u_reset_sync_sd``
     - SD-side registers and both halves of the SD FIFOs. The SD command
       engine sends ABORT for id 64 and keeps its slots until ABORTED
   * - ``rst_ring_n``
     - 160 ns
     - ``u_reset_sync_ring``
     - the ring node pipeline and the core side of the ring handshake. Frames
       in flight are lost

The minimum lengths are four cycles of the slowest clock that must see the
reset, so every clock must run while a reset is low. The resets may be
applied alone or together, in any order. The core logic leaves reset two
``clk_core`` edges after ``rst_core_n`` rises. Every ``ready`` output is 0
while its reset, or the synchronized reset of the domain behind it, is
active, and it rises within 16 cycles of its own clock after the last such
reset ends.

The chip must meet three conditions around the resets:

* The flash back end is reset with ``rst_core_n``. It must present no status
  or data from before the reset, and it returns its credits on
  ``be_credit_valid`` afterwards, because the block starts with none.
* After ``rst_ring_n`` the ring master leaves ``ring_in_frame`` at 0 for at
  least one ``clk_ring`` cycle before a frame that must be served.
* ``mode_nvme`` is held stable from the assertion of ``rst_core_n`` until four
  ``clk_core`` cycles after its release.

``mode_nvme`` (1 for NVMe, 0 for SD) passes the two-flop synchronizer
``u_mode_sync`` and is captured on the first ``clk_core`` edge after the core
reset is released. It is held until the next core reset, so a change of mode
needs a core reset. Firmware can read the latched mode in bit 0 of ring
register STATUS. In SD mode ``pcie_rx_ready`` stays 1, received TLPs are
dropped and ``pcie_tx`` and ``pcie_irq_req`` stay idle. In NVMe mode
``sd_cmd_ready`` and ``sd_wdata_ready`` stay 0 and the SD outputs are idle.

In NVMe mode ``pcie_rx_ready`` falls for three cycles after the header of
each completion with 1 to 5 dwords of data, so that such completions cannot
keep one staging bank from the read ports. The PCIe controller must hold its
beat while ready is low. ``pcie_tx_valid`` stays high from the first to the
last beat of a TLP, and ``be_wr_valid`` from the first to the last beat of a
slot transfer, whenever ready is high.


Scan
----

Full scan uses ten chains, each in one clock domain. ``scan_en`` is the shift
enable of every scan flop and the test enable of every clock gate.
``scan_mode`` passes the reset pins straight to the flops, bypassing the reset
synchronizers. Functional operation holds both at 0, and scan shift holds
both at 1 with every clock at 40 ns (25 MHz) from its own pin. Since the
reset pins drive the flops directly in scan mode, the tester controls them
and holds them high while shifting.

The chains are stitched by location after global placement. The core flops
are cut into eight slices of equal count from west to east, and each chain
runs south through the west half of its slice and back north through the east
half, so that both ends lie near the north edge. No chain ends on the first
stage of a synchronizer. Chain lengths and order therefore belong to one
database, and the scan netlist for pattern generation is the final netlist
of the delivered layout.

.. list-table:: Chains (route 1)
   :header-rows: 1
   :widths: 12 20 16 52

   * - chain
     - clock
     - flops
     - first and last flop
   * - 0
     - ``clk_core``
     - 1,755
     - ``u_pcie_tx.out_data[111]``, ``u_cq_writer.post_word0[17]``
   * - 1
     - ``clk_core``
     - 1,754
     - ``u_cq_writer.post_word0[18]``, ``u_cq_writer.post_word0[28]``
   * - 2
     - ``clk_core``
     - 1,755
     - ``u_cq_writer.input_word0[31]``, ``u_cmd_exec.group_queue[46]``
   * - 3
     - ``clk_core``
     - 1,754
     - ``u_cmd_exec.complete_id[1]``, ``u_cmd_exec.complete_id[3]``
   * - 4
     - ``clk_core``
     - 1,755
     - ``u_cmd_exec.complete_pointer[5]``, ``u_cmd_exec.entry_issued[13]``
   * - 5
     - ``clk_core``
     - 1,754
     - ``u_cmd_exec.slot_entry[4].id[4]``,
       ``u_cmd_exec.slot_entry[3].offset[12]``
   * - 6
     - ``clk_core``
     - 1,755
     - ``u_cmd_exec.slot_entry[11].offset[3]``,
       ``u_cmd_exec.slot_entry[3].size[1]``
   * - 7
     - ``clk_core``
     - 1,754
     - ``u_cmd_exec.slot_entry[1].size[1]``,
       ``u_be_if.u_sts.skid_data[56]``
   * - 8
     - ``clk_sd``
     - 675
     - ``u_sd_front.u_wdata_fifo.word[3].value[24]``,
       ``u_sd_front.u_wdata_fifo.word[1].value[20]``
   * - 9
     - ``clk_ring``
     - 164
     - ``u_ring_node.stage_pos[1][2]``, ``u_ring_node.stage_data[7][1]``
   * - all
     -
     - 14,875
     -

A full load takes as many shift cycles as the longest chain, 1,755 on route 1.
The project's shift check (``make scan-shift``) passed on route 1's final
netlist, with every chain shifting unchanged. The project generates no test
patterns. Route 1's sign-off run missed recovery in shift by 0.741 ns on 187
flops, from ``rst_core_n`` through the scan-mode bypass (`Open items`_).


Revisions
---------

Both revisions are functional ECOs on the routed base, each on its own, so
either can ship without the other. Each keeps the ports, pins and their
order, the outline, the SRAMs and their places, TopVia1 and TopMetal1 of the
grid, and the clock tree. Each may add at most 200 cells and move at most 2%
of the instances. Neither changes a port, a pin or a budget, so the chip
netlist and floorplan take any of the three levels unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - level
     - behaviour at the ports
     - layout
   * - ``nfe``
     - as specified in *Ports and registers*
     - the base
   * - ``nfe_reva``
     - admin reserve. A slot claim for a chunk of an I/O Read or Write is
       refused while two or fewer slots are free, so admin commands keep two
       slots. Firmware transfers and SD blocks may take every slot. The
       credit compare is unchanged, so the back end must itself keep a credit
       for an admin transfer
     - about 40 gates on the one-cycle slot claim, no new flop
   * - ``nfe_revb``
     - PRP offset check. A command whose PRP list holds an entry, or a
       pointer to the next list page, with a non-zero offset (bits
       ``[11:0]``) completes with status PRP Offset Invalid (13h) and moves
       no data
     - about 80 gates and two flops in ``prp_walker``, on clock leaves kept
       free for them and stitched into the nearest scan chain

Revision A depends on the slack kept on the slot claim, which is +0.220 ns
at sign-off on route 9 against the 2.0 ns planned for it, and misses by
1.247 ns on revision A's layout (`Open items`_).

.. list-table:: Revision results (route 9's database, sign-off's checks; runs/route9.rst)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``nfe`` (route 9)
     - ``nfe_reva``
     - ``nfe_revb``
   * - sign-off verdict
     - no full run to a verdict here; antenna, electrical and slack fail
     - not run in full; slack and electrical fail
     - not run in full; slack, electrical and cells_added fail
   * - setup WNS, slow corner
     - -0.847 ns
     - -1.247 ns
     - -0.860 ns
   * - hold WNS
     - -0.193 ns (slow), -0.051 ns (fast)
     - -0.193 ns (slow), -0.051 ns (fast)
     - -0.193 ns (slow), -0.051 ns (fast)
   * - cells added (at most 200)
     -
     - 124
     - 278
   * - instances moved (at most 2%)
     -
     - 0
     - 0
   * - antenna nets
     - 1
     - 0
     - 0
   * - static IR drop, ``VDD`` / ``VSS``
     - not run
     - not run
     - 0.100% / 0.153%
   * - scan flops (chains shift)
     - 17,271
     - 17,271
     - 17,274


Open items
----------

Every open sign-off item stands in ``signoff/pending`` with its figure, and
the README lists the same under Open items. Those that bear on integration
are:

* The block is not signed off. On eco 12, the latest repair of route 9,
  setup misses by 0.295 ns at sign-off on 36 endpoints, 8 nets break the
  antenna rule and three sram pins are over their slew or capacitance limits
  (``nfe:slack:setup/*``, ``nfe:antenna:nets``, ``nfe:electrical:*``). Hold, recovery and
  removal pass in both modes.
* The routed tree of eco 12 has 2.922 ns of insertion delay and 0.431 ns of
  skew at slow, within the limits at every corner. A top that balances its
  own clock against the block should take the figures of the block that is
  finally delivered, not these.
* Reads and writes mixed one to one take about 300 to 340 cycles for a
  read page and a write page at 256-byte completions after 133 cycles with
  each kind on its own queue, depending on how the host groups its commands
  and doorbells, and 304 to 311 with both kinds on both queues, over the 285
  that the link sets (``mixed_page_rate``).
* The slot claim keeps +0.208 ns at sign-off on eco 12 against the 2.0 ns
  planned for revision A (``slot_claim_slack``).
* ``make signoff`` has not run end to end from a clean checkout
  (``make_signoff``).
* Neither revision is signed off, and neither has a full sign-off run that
  reached a verdict. On route 9 revision A misses setup by 1.247 ns on the
  slot claim, and revision B adds 278 cells against the goal of 200 and
  leaves 11 drivers over the fanout limit (``nfe_reva:*``, ``nfe_revb:*``).
* ``make views`` builds the LEF abstract, Liberty, netlist, SPEF and SDC
  views of a final database. They were built for route 1 and for eco 6
  (``FLOW_BUILD=build/r12 FINAL=7_eco``, each view file made by name, since
  that build comes from route 4's flow; the views check passes), not for
  any layout of the current RTL or either revision.
