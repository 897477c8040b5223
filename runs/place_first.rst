First placement of the full RTL
===============================

Place 1 was the first run of the flow on the full RTL, at 7.5 ns. Synthesis
gave 107,954 cells, of which 55,288 are buffers that ABC inserted. Without
them the design has about 52,700 cells and 14,212 flip-flops, against the
31,000 estimated in the specification. The core was sized from 46% of the
synthesized area as 2768.16 x 1731.24 um (aspect 1.599), and placement and
repair brought it to 56%.

Setup closed at -3.723 ns with -898.7 ns TNS. The worst endpoint of each unit
(``build/nfe/reports/3_place_units.rpt``):

::

   u_queue_mgr      -3.72  fetch_addr[63]
   u_host_dma       -2.94  rd_page_next
   u_cmd_exec       -2.78  event_high
   u_cpl_align      -2.37  out_first (from nvme_mode)
   u_slot_mgr       -1.89  credits[4]

The causes were read from the paths. ``queue_mgr`` formed the fetch address
with a 64-bit add behind a 5:1 queue mux in one cycle, about 40 levels.
``host_dma`` incremented a 52-bit page number in one cycle. The synchronized
mode strap fanned out from one register to every unit. The slot claim
compared the credit count with zero behind its full decrement.

The fixes went into the RTL: the address adds were split into a page-offset
add and a registered upper carry, the timeout epoch became a down-counter,
each unit took a registered copy of the mode near its use, and the slot claim
keeps a registered credit flag and picks the lowest free slot in groups of
eight. Place 3 shows those paths gone. The remaining misses are described in
``place_buffering.rst``.
