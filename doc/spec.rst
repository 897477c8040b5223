NFE specification
=================

NFE is the NVMe front end, with SD-mode fallback, of an SD Express card
controller in IHP SG13G2. It is one flat level, ``nfe``, with 13 SRAM macros
and about 52,000 standard cells, and its core clock runs at 133 MHz (7.5 ns)
at the slow corner (1.08 V, 125 C).

At initialization the block latches one of two modes from the strap
``mode_nvme``. In NVMe mode it exchanges PCIe transaction-layer packets with
the data link layer on the west edge, fetches commands from the host's
submission queues, moves data between host memory and 512-byte staging slots,
and exchanges the slots with the flash back end on the east edge. In SD mode
the PCIe ports are quiet, and block commands from the SD link layer on the
south edge cross asynchronous FIFOs onto the same slots and back-end links.
The register ring on the north edge configures the block and reads its
status.

Ports, formats, registers, reset behaviour and the outcome of colliding
requests are specified in *Ports and registers*.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - clock
     - period
     - source and entry
     - loads
   * - ``clk_core``
     - 7.5 ns
     - PCIe PHY, west edge at the southwest corner
     - everything not listed below
   * - ``clk_sd``
     - 10.0 ns
     - SD link layer, south edge
     - SD side of the SD FIFOs, SD command and response registers
   * - ``clk_ring``
     - 40.0 ns
     - register ring, north edge
     - ring node

The three clocks are mutually asynchronous, and there are no generated or
divided clocks. Every register group of eight bits or more with a load enable
is clocked through a ``clock_gate`` wrapper (an integrated gate whose test
enable is ``scan_en``).

Each domain has its own active-low reset (``rst_core_n``, ``rst_sd_n``,
``rst_ring_n``), asserted asynchronously and released through a
``reset_sync`` wrapper of two flops. A foreign reset only clears crossing
structures, through a two-flop ``sync_ff`` of the receiving clock, and raises
the abort request of the SD command engine. The SD command engine itself is
reset only by ``rst_core_n``. On the synchronized ``rst_sd_n`` it stops, sends
ABORT to the back end, and keeps its slots and credits until the back end
acknowledges with ABORTED. This keeps a slot from being reused while the back
end may still write it.

The minimum reset lengths follow from the slowest clock that must see each
reset. A low pulse of four cycles of the receiving clock is sampled by a
two-flop synchronizer with two cycles to spare, and the structure behind it
sees a clear of at least two cycles.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 16 40 14 30

   * - reset
     - slowest clock that must see it
     - minimum
     - derivation
   * - ``rst_core_n``
     - ``clk_ring`` (ring handshake), also ``clk_sd``
     - 160 ns
     - 4 x 40 ns
   * - ``rst_sd_n``
     - ``clk_sd`` (SD FIFO halves), also ``clk_core``
     - 40 ns
     - 4 x 10 ns
   * - ``rst_ring_n``
     - ``clk_ring``, also ``clk_core`` (handshake)
     - 160 ns
     - 4 x 40 ns

The synchronized ``rst_sd_n`` stays low for two ``clk_sd`` cycles after the
port rises, so ``clk_core`` sees a low of at least 60 ns (eight core cycles).
The core logic leaves reset two ``clk_core`` edges after
``rst_core_n`` rises.

The mode is synchronized and captured on the first ``clk_core`` edge after the
core reset is released, and it is held until the next core reset.

The sign-off modes are ``func`` (every clock at its period, ``scan_en`` and
``scan_mode`` at 0) and ``shift`` (every clock at 40 ns from its own port,
``scan_en`` and ``scan_mode`` at 1).


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 54 12 18

   * - unit
     - function
     - estimated cells
     - measured cells
   * - ``pcie_rx``
     - input register, TLP decode, BAR0 registers and doorbells, read queue of
       four BAR0 reads, completion routing by tag
     - 2,000
     - 2,761
   * - ``cpl_align``
     - dword realignment of completion data to its destination offset
     - 2,000
     - 2,457
   * - ``tag_table``
     - ``NUM_TAGS`` read tags: destination, bytes left, owner, failed mark,
       timeout
     - 3,700
     - 3,061 (32 tags)
   * - ``queue_mgr``
     - admin and four I/O queue pairs, round-robin arbitration
     - 2,300
     - 2,295
   * - ``sq_fetch``
     - submission entry fetch into the 64-entry command store
     - 1,300
     - 137
   * - ``cmd_exec``
     - command decode and table, 512-byte chunks, firmware hand-off, status
       collection
     - 2,600
     - 11,697
   * - ``prp_walker``
     - PRP1, PRP2 and list handling, PRP cache of 512 entries, slot claims
     - 2,200
     - 3,823
   * - ``slot_mgr``
     - 32 slots, one-cycle claim, release, credit count
     - 1,000
     - 550
   * - ``stage_xbar``
     - 4x4 crossbar of W0, W1, R0 and R1 to four banks, W1 lanes, R0 and R1
       read-ahead
     - 9,000
     - 4,902
   * - ``host_dma``
     - host read requests and tag allocation, memory writes of read data,
       transmit realignment
     - 1,800
     - 5,533
   * - ``cq_writer``
     - completion entries through the CQ staging macro, interrupt requests
     - 900
     - 602
   * - ``pcie_tx``
     - transmit arbitration and TLP assembly (MRd, MWr, CplD)
     - 1,800
     - 1,400
   * - ``be_if``
     - back-end command, status, credit and data links
     - 1,000
     - 2,090
   * - ``sd_front``
     - SD FIFOs and the SD command engine
     - 1,500
     - 3,068
   * - ``ring_node``, ``reg_file``
     - ring node in ``clk_ring``, register file in ``clk_core``, handshake
     - 1,300
     - 1,903 (with reg_file)
   * - wrappers
     - ``sram_256x64``, ``sram_64x64``, ``clock_gate``, ``sync_ff``,
       ``reset_sync``, ``async_fifo``
     - 300
     - in their units

The estimates add up to about 34,000 cells at 32 tags, and hold buffers on the
SRAM inputs add about 1,500 at layout. ``NUM_TAGS`` is set within 16 to 48 to
come nearest the planned size. The tag table is the unit that scales with it.

The measured column comes from synthesis of each unit alone with Yosys and
the typical library, at 32 tags, before the bench and timing fixes of the
first placed runs. ``host_read_arb`` (214 cells) serves ``sq_fetch`` and
``prp_walker``. The whole block, synthesized flat for the flow at 16 tags,
has 52,358 cells without the buffers that synthesis inserts (112,180 with
them) at the RTL freeze. The first estimate of 31,000 cells did not allow for
the command table in ``cmd_exec``, which holds far more per-command state than
its estimate allowed. The corrected estimate of the planned size is about
52,000 cells at ``NUM_TAGS`` 16, the smallest setting, which is therefore the
one used. The locked ceiling of 62,000 cells is unchanged.

Commands Read (02h), Write (01h) and Flush (00h) on the I/O queues are
executed by hardware. Every other command is handed to the back end as a
firmware command carrying its 64-byte entry. Its data moves through slots only
on transfer requests from the back end, which give direction, byte count and
offset, because the block does not decode those commands' lengths. The I/O
queues are configured over the register ring by firmware when it handles
Create I/O Queue.

Ordering follows from one rule at each hand-off. A command that moves data to
the host completes only after its last back-end status has arrived and its
last memory write has been accepted on ``pcie_tx``. An interrupt is requested
only after the CQ entry that it reports has been accepted. Since ``pcie_tx``
is one ordered stream of posted writes, the host sees data, then the entry,
then the message.

Every error is reported into the status collection of ``cmd_exec``, which
records the first error, stops issuing chunks and posts one CQ entry after
every issued chunk has reported and released its slot. A slot and its credit
are released only when every tag aimed at that slot has ended and all of its
accepted beats have been written, and the error is held in the status
collection until then. A completion with EP set is a failed read, for data,
submission entries and PRP lists alike. Its tag stays allocated until the
remaining completions have arrived or it times out, so they are not taken as
unexpected.

CSTS.RDY falls after CC.EN is cleared only when every read request has ended,
every tag has completed or timed out, every back-end command has ended or its
abort has been acknowledged (ABORTED), all slots are free, and ``pcie_tx`` has
accepted the last memory write and holds no memory read. An MRd held in the
output registers of ``pcie_tx`` by the link keeps RDY at 1 even after its tag
has timed out, because the reads after the next enable take the freed tags
first. A read request not yet sent when CC.EN is
cleared ends at once as failed, so the disable never waits for bus master
enable.
``pcie_rx`` never waits for ``pcie_tx``, and it holds up to four BAR0
reads, which is the non-posted credit advertised for this function. Without
that, a BAR0 read waiting for ``pcie_tx`` behind the block's own read requests,
whose completions wait behind it on ``pcie_rx``, would deadlock the two
streams.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 7 25 20

   * - store
     - macro
     - count
     - organization
     - instances
   * - staging banks 0 to 3
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - per bank 256 x 128, lo and hi macros side by side
     - ``bank0_lo`` to ``bank3_hi``
   * - command store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 256 x 128, 64 entries of four beats
     - ``cmd_store_lo``, ``cmd_store_hi``
   * - PRP cache
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 256 x 128, two entries a row
     - ``prp_cache_lo``, ``prp_cache_hi``
   * - CQ staging
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 64 x 64, 32 entries of two words
     - ``cq_stage``

The staging buffer holds 32 slots of 512 bytes (16 KB). Beat ``k`` of slot
``s`` is in bank ``k mod 4`` at row ``8s + k/4``, so a stream of beats visits
the banks in turn. Every macro is single-port, and the macro inside each
wrapper is ``u_macro``.

The read path sets the SRAM rules. Clock to ``A_DOUT`` is 5.15 ns at the slow
corner. With the macro clock up to 0.6 ns late against the capturing flop
(the skew window) and 0.25 ns of setup uncertainty, 7.5 - 5.15 - 0.6 - 0.25 =
1.50 ns remain for wire and flop setup. Each output bit is therefore captured
by a flop placed at its pin with no logic in between, and no macro drives
another.

Input hold at the slow corner is 0.85 ns for the address and 1.05 ns for data
and bit mask, against about 0.6 ns of clock to output and wire from the
driving flops. With the macro clock up to 0.6 ns late and 50 ps of hold
uncertainty, a data pin needs up to 1.05 + 0.6 + 0.05 - 0.6 = 1.10 ns of added
delay. One delay buffer per input pin gives the hold budget:

.. list-table:: SRAM input pins
   :header-rows: 1
   :widths: 30 10 40 20

   * - macros
     - count
     - pins each (address, data, mask, control)
     - total
   * - staging banks
     - 8
     - 8 + 64 + 64 + 3
     - 1,112
   * - command store and PRP cache
     - 4
     - 8 + 64 + 0 + 3
     - 300
   * - CQ staging
     - 1
     - 6 + 64 + 0 + 3
     - 73
   * - total
     -
     -
     - 1,485

``A_DLY`` is tied high and the BIST inputs are tied inactive. The staging
banks use ``A_BM`` as dword write enables, because realigned first and last
beats are partial. The other macros tie ``A_BM`` high. Figures that rest on
the macros' timing model are estimates until they are checked at sign-off.


Data paths
----------

The crossbar connects four ports to the four banks. W0 carries realigned
completion data (NVMe) or SD write data (SD mode), W1 carries back-end read
data, R0 feeds host writes on ``pcie_tx`` (NVMe) or SD read data (SD mode),
and R1 feeds back-end write data. Every bank is granted for the next cycle by
need, in this order: W0 when its beat is for the bank, R1 when its next beat
in the bank leaves within four cycles and the entry that the read fills is
free or empties in this cycle, R0, R1, and last W1. A read port can
be granted several banks in one cycle, so a bank lost to W0 is made up later
and does not delay the beats behind it.

W0's beat is written into its bank in the cycle after it enters the W0 bank
register. Partial beats are written with their dword masks, so two
completions that meet on one row need no merge. W1 has a lane register for
each bank, where a beat waits for a bank that no read port needs. R0 and R1
each read up to eight beats ahead (two a bank) into a reorder buffer. R1
starts a slot on ``be_wr`` only when the four beats behind its first one
have been read, and R0 passes its beats to ``host_dma`` and the SD path
through a skid register. A TLP header cycle or a dropped ``ready`` therefore
does not show as a gap in a stream.

Each beat of a read port can be read in a window that opens when the beat
two places ahead of it in the same bank leaves. Inside a stream of beats
that visits the banks in turn the window is seven cycles. Every slot
transfer on R1 starts in bank 0, so after a transfer that ended in bank
``e`` the banks up to ``e`` come round again early, and the window of their
next beats is only ``4 + e`` cycles. For ``e`` = 0 (transfers of 1, 5, ...,
29 beats) that is beat 4 of the next slot, which shares bank 0 with beat 0
and can be read only after the last beat of the previous transfer has left.
Because R1 waits for that beat before it starts, the wait falls between two
transfers, and every window after the start is at least five cycles. R1 is
granted ahead of R0 in the last four cycles of a window, so R1 misses a
beat only if W0 writes one bank in four cycles in a row. Between two of its
own transfers R0 has the same shorter windows, and inside a transfer it
misses a beat only if W0 and R1 together take the bank for all seven
cycles. A completion of three or more beats writes at least two rows and
visits the banks in turn, so W0 comes back to a bank in the next cycle only
where one completion ends and the next begins. Only a completion of one or two beats (a Length of 5 dwords
or less) can leave all its data in one bank, and ``pcie_rx`` takes no beat
in the three cycles after the header of such a completion. Because
``pcie_rx_ready`` is registered, the beat offered together with that header
is still taken.

W0 therefore writes one bank in at most three cycles in a row: the last beat
of a longer completion, the short completion and the beat taken with its
header. Two of these come after the header that lowers ``pcie_rx_ready``.
The realign stage passes at most one beat a cycle and delays the stream by
at most one cycle, so at least two cycles without W0 on that bank follow the
run, and W0 writes one bank in at most four of any seven cycles. R1 thus
gets the bank in the last of its four cycles at the latest. R1 takes a bank
ahead of R0 for at most two of R0's seven cycles, which leaves R0 at least
one.

While ``be_wr_ready`` is low the head of R1 stays, and R1 keeps asking for
its bank so that the next beat of that bank can enter in the cycle the head
leaves. That read fills the head's own entry, so it goes behind R0, and a
stalled R1 never takes a bank from R0, for any length of the stall. In the
cycle the head leaves its entry is free, and from then on R1's requests are
those of a stream that never stopped. The same holds while the first beat of
a transfer waits for the four beats behind it. This holds at a slot boundary too,
where the stalled head is the last beat of a transfer that ended in bank 0 or
bank 1 and beat 0 or beat 1 of the next transfer already fills the second
entry of that bank. R0's beats also wait in the payload queue of ``host_dma``, which holds
seven beats before an MWr starts. Completions of more than 20 bytes never
pause ``pcie_rx``, so a stream of such completions is not slowed. A request
whose first or last completion carries 20 bytes or less loses up to three
receive cycles for it, which at a Read Completion Boundary of 64 bytes and
PRP offsets 4 to 20 bytes below a 64-byte boundary is about 24 cycles a 4 KB
page at a read request size of 512 bytes and 96 at 128 bytes.

In SD mode W0 carries the SD write block being filled, in beat order, and a
beat is built from four FIFO words, so W0 writes at most one beat in five
cycles and comes back to a bank after twenty at the earliest. It cannot hold
a bank against R0 or R1, and ``pcie_rx`` does not pause in SD mode.

A completion beat is written into its bank at most 6 cycles after the west
port register captures the last source dword that it needs. The pause of
``pcie_rx`` holds beats on the link, ahead of the port register, so it adds
nothing to this bound.

.. list-table:: W0 latency
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - worst case
   * - port register
     - 1
     - 1
   * - realign register (2 for the second beat completed by a last source
       beat)
     - 1
     - 2
   * - W0 bank register
     - 1
     - 1
   * - bank write
     - 1
     - 1
   * - total against the bound of 6
     -
     - 5

When a completion header reads its tag's entry (bytes left and next offset)
while the realign register still holds the last beat of an earlier completion
of the same tag, the header takes that beat's updated entry instead of the
table. The bypass stays active during the extra realign cycle. The model of
the completion pipeline in *Protocol models* needs it to place every beat at
its offset.

The realign output reaches the W0 bank registers in the channels in one cycle,
across up to 2.1 mm, so no logic other than the register's load enable stands
on that path.

A slot is full, and a command-store or PRP-cache entry valid, when its last
outstanding beat has been written into the macro, not when the byte count of
its tag reaches zero. A done mark travels with each beat through the realign
and bank registers and is counted per slot. The same holds for slot data from
the back end, whose DONE is passed on only after the last ``be_rd`` beat is in
its bank.

A slot claim completes in one cycle. A registered request from one of four
claimants (NVMe read, NVMe write, firmware command, SD command) is granted in
round-robin order, the lowest free slot of 32 is picked, the credit count is
compared with zero, and the busy bit and the credit count are updated at the
same edge. ``slot_mgr`` registers the requests, releases and credit returns
again on arrival, so the claim starts from its own flops only. ``cmd_exec``
and ``sd_front`` each get their own grant and slot flops. The crossbar's copy
of the grant and slot and the credit count for the register file are taken one
cycle later from those flops, so no far load hangs on the claim. A claimant
that drops its request on a disable or an SD abort can still be granted in the
two cycles after, so it leaves its claim state only when no grant has come by
then. The routed base keeps at least 2.0 ns of setup slack at the slow corner
on every path through the claim. The admin reserve of revision A adds about 40
gates there (a compare of the free-slot count against two, gating every grant
except the firmware claimant's), and the 2.0 ns covers that logic and the
detour of ECO cells placed in the free space beside ``slot_mgr``.


Throughput and sizing
---------------------

One beat (16 bytes) moves per cycle in each direction. A 4 KB page with its
PRP cached takes at most 280 cycles in each direction, which is 4,096 bytes in
2.1 us, or 15.6 Gb/s. This holds for a maximum payload size of 256 bytes, a
maximum read request size of 512 bytes, host completions of 256 bytes or more,
and a host round trip of up to 1 us (133 cycles).

At 256-byte TLPs a page is 16 TLPs of 64 payload dwords and a 3 or 4 dword
header, which is 17 beats each because every TLP starts in dword 0 of a beat.
The busy stream therefore carries 16 x 17 = 272 beats a page, and at most 8
cycles a page remain for doorbells, submission fetches and CQ entries.
Submission fetches take up to four entries a request to fit.

With reads and writes mixed one to one, the transmit stream carries for each
pair of 4 KB commands the read's 272 MWr beats, the write's 8 MRd beats
(512 bytes each), two CQ entries of 2 beats and half a fetch request. That is
284.5 beats, so the link allows about 285 cycles for a read page and a write
page. The receive stream carries about as much, with the write's 16
completions, the fetch completions and the doorbells.

The requirement's rate of one beat a cycle each way is not met in mixed
traffic. Under the conditions above, with 63 credits and a back end that
answers at once, 128 alternating 4 KB Reads and Writes on two I/O queues take
about 300 to 340 cycles for a read page and a write page when each kind has
its own queue, depending on how the host groups its commands and doorbells,
and 304 to 311 when both kinds are on both queues. Five host models were
measured over seeds 1 to 10: SQ tail doorbells after each command or each
second command, CQ head doorbells after each entry or each eighth, and all
128 commands placed at once or at most 16 or 8 outstanding a queue. They give
303 to 327 cycles with each kind on its own queue. Each kind alone takes 274
(Read) and 277 (Write) cycles a page under the same conditions. These
figures are measured between the ends of pages 16 and 112 of either kind
(part ``mixed_spec`` of run ``workload``, repeated by
``scripts/mixed_rate.sh``). With the workload's own back end, which answers
after 8 to 16 cycles, the mixed figure is 304 to 336 over the same seeds.

Two effects set the mixed rate, and neither is the link. Both were counted on
the RTL before the crossbar granted banks by need, which gave 353 and 297
cycles, when the back-end write stream also lost about one cycle in nine to
gaps:

* The event engine of ``cmd_exec`` takes one back-end status or host transfer
  end at a time, in 6 to 11 cycles, two for every chunk. That is about 264
  cycles of work for a read page and a write page, and the engine also stops
  while ``be_if`` holds two slot transfers for the back end. Statuses and
  transfer ends wait in front of it, and their slots stay held, so the issue
  engine waits for a free slot in half of its cycles or more.
* With each kind on its own queue, commands arrive in groups of four of one
  kind and are issued in order. A group of Reads takes most of the 32 slots
  while the Writes behind it wait. A write chunk also waits while the PRP
  walker holds a transfer to the host that ``pcie_tx`` has not yet taken.
  Each link is then idle for about a fifth of the time.

Read tags must cover the round trip at full rate. At 16 bytes a cycle and 133
cycles, 2,128 bytes are in flight, which is 5 tags at a 512-byte read request
size, 9 at 256 bytes and 17 at 128 bytes. The planned 32 tags cover the
smallest request size with the fetch and PRP list reads beside it, and 16 is
the least that keeps full rate at 256 bytes and above.

The 32 slots (16 KB) hold a slot from its claim until its release. For a host
write that is the host round trip, the 32-cycle fill and the back end's
acceptance, about 200 cycles, so 32 slots of 32 beats leave the back end a
wide margin before claims stall. In mixed traffic under the conditions above
a slot is held for about 600 cycles, most of it waiting for the event engine,
and claims stall.


Floorplan
---------

Core outline
~~~~~~~~~~~~

The core is sized so that standard cells and macros fill 46% of it, as a
rectangle of 1.6:1 with the long side east-west. Utilization is the area of
standard cells and macros over the core area, as OpenROAD reports it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - 12 macros of 784.48 x 118.78 um
     - 1,118,166 um2
   * - 1 macro of 784.48 x 64.36 um
     - 50,489 um2
   * - macros
     - 1.169 mm2
   * - standard cells (estimate)
     - 0.70 mm2
   * - core at 46%
     - (1.169 + 0.70) / 0.46 = 4.06 mm2
   * - outline at 1.6:1
     - 2,550 x 1,595 um

The cell area is re-derived from the first synthesis, and the outline follows
it. The outline is rounded to the placement site (0.48 x 3.78 um).

Macro array
~~~~~~~~~~~

The twelve 256x64 macros form an array of two columns and six rows at the
east side of the core. The lo macros (bits 63:0) form the west column and the
hi macros the east column, 320 um apart, so the array is 2 x 784.48 + 320 =
1,889 um wide. A strip of about 240 um is left along the east edge for the
back-end registers, which puts the array's west side at about x = 660 um from
the core's west edge. No north-south wire can cross a macro row, because
Metal1 to Metal3 are blocked and Metal4 is 91% obstructed over the macros, so
every net between two channels, and every net from the east strip to a
channel, runs in the gap between the columns, in the east strip or along the
array's west side. About 1,500 nets cross each pair of rows after placement.
The gap carries no cells, so that its Metal2 and Metal4 tracks are left to
them. With a gap of 40 um, and then 160 um with rows in it, global routing
overflowed on Metal4.
Every macro in a column sits at the same x, so bit ``i`` of every bank lies on
one column and the crossbar is built bit-sliced in the channels under those
pins.

.. list-table:: Rows from the south
   :header-rows: 1
   :widths: 12 28 20 40

   * - row
     - store
     - orientation
     - channel
   * - 1
     - bank 0
     - flipped, pins up
     - A
   * - 2
     - bank 1
     - pins down
     - A
   * - 3
     - bank 2
     - flipped, pins up
     - B
   * - 4
     - bank 3
     - pins down
     - B
   * - 5
     - command store
     - flipped, pins up
     - C
   * - 6
     - PRP cache
     - pins down
     - C

Each pair of rows faces a horizontal channel, 200 um high for channels A and
B and 230 um for channel C, and the backs of neighbouring pairs are 15 um
apart. The array is 6 x 118.78 + 200 + 200 + 230 + 2 x 15 = 1,373 um tall,
which leaves 374 um of the core height: 202 um for the north band (ring
node, register file and the CQ staging macro) and 172 um for the south band
(``sd_front`` and the clock trunk).

Channel height
~~~~~~~~~~~~~~

Channels A and B each hold half of ``stage_xbar`` and the hold buffers of
their four macros, about 5,000 cells or 103,000 um2 at the average cell area
of the estimate (20.6 um2). Over the 1,729 um length this is 60 um of full
rows, or about 107 um at a local density of 60%. The W0, R0, W1 and R1 buses
run east-west on Metal3 and Metal5, because Metal1 to Metal4 are blocked over
the macros. Since the crossbar is bit-sliced, W0 and R0 bits end at their own
column and W1 and R1 enter from the east, so at most about 300 bus and control
wires pass any point of a channel. That is 150 tracks on each of the two
layers, of the 354 that a 170 um channel has at the 0.48 um pitch. A channel
of 170 um (45 rows) leaves the cells at about 40% density and the buses at
under half of the horizontal tracks, which is the margin for the macro pin
access and the local crossbar wiring. Channel C holds the capture flops and
write registers of the command store and PRP cache.

Global routes of the placed design showed the estimate short for channels A
and C. Placement also puts in them logic of ``cmd_exec``, the PRP walker and
the crossbar that serves no macro of the channel, and at 170 um the east
halves of both overflowed horizontally across their whole height, each gcell
row one to three tracks short of its 25 (grt 13). At 200 um the global route
of the same design overflowed in 9 gcells, against 445 at 170 um (grt 17 and
grt 14, ``runs/channels.rst``). Channel B, with the same load at 170 um, had
almost no overflow then. What overflow remained lay in the
first gcell column of channel C's east half, where the nets that cross the
gap within the channel meet those that turn into it from the east half
(11 units at 200 um in grt 20, 1 at 215 um in grt 25). At 230 um, with the
height taken from the backs of the pairs, the global route has no overflow
(grt 26).

Once each read port held two entries a bank, the global route overflowed at
the west and east ends of the hi column's channels A and B, where every net
between the channel and the gap or the east strip turns (grt 41: 59 units in
33 gcells after repair, 1 to 4 tracks each, on Metal3 and Metal5). Channel B
is therefore 200 um, with the 30 um taken from the south band, and global
placement allows the cells in the 40 um at either end of the hi column's
channels A and B a quarter of the density (partial blockages of 25%), so
that their pins leave those tracks to the wires. The global route then has 9
units of overflow in its first route and none after repair (grt 43,
``runs/final_rtl.rst``).

Regions and pins
~~~~~~~~~~~~~~~~

The west region (about 781 x 1,595 um) holds ``pcie_rx``, ``pcie_tx``,
``tag_table``, ``cpl_align``, ``host_dma``, ``queue_mgr``, ``sq_fetch``,
``cmd_exec``, ``prp_walker`` and ``slot_mgr``, with the slot manager at the
mouths of the channels. The CQ staging macro sits in the northwest corner
with its pins facing south. The south band holds ``sd_front``, and the north
band holds the ring node and the register file.

Pins follow their interfaces by edge, on Metal3 on the west and east edges and
on Metal2 on the north and south edges, ordered to match the bit order of the
data path.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 48 14 26

   * - edge
     - interfaces
     - pins
     - layer
   * - west
     - ``pcie_*``, ``clk_core`` (south end), ``rst_core_n``, ``mode_nvme``
     - 303
     - Metal3
   * - east
     - ``be_*``
     - 499
     - Metal3
   * - south
     - ``sd_*``, ``clk_sd``, ``rst_sd_n``
     - 123
     - Metal2
   * - north
     - ``ring_*``, ``scan_*``, ``clk_ring``, ``rst_ring_n``
     - 42
     - Metal2

The 499 east pins over the 1,283 um beside the array are about 2.6 um apart,
more than five Metal3 tracks each.


Clock tree
----------

``clk_core`` enters at the southwest corner. Its trunk runs east along the
south band and north along the array's west side into the channels, where
most of its loads are. Insertion delay is at most 3.0 ns and skew at most
0.6 ns, matching the PHY-side blocks, at every corner. Both are measured from
the ``clk_core`` port to the clock pins of its flops and SRAMs, and clock-gate
pins are not sinks of that measure. The SRAM clock pins count in the skew, so
any useful offset of a macro clock stays inside the 0.6 ns window.

.. list-table:: Insertion delay budget
   :header-rows: 1
   :widths: 60 40

   * - section
     - budget
   * - port to the channel mouths (south band and array west side, up to
       about 2 mm)
     - 1.8 ns
   * - channel spines (up to 1.6 mm east)
     - 0.7 ns
   * - clock gate and last buffer level
     - 0.5 ns
   * - total
     - 3.0 ns

Clock gates are placed among the flops that they drive, and each gates at
most 64 bits of one macro column, so at most one buffer level follows a gate.
The fanout limit of 8 holds on clock nets too. ``clk_sd`` and ``clk_ring``
drive small trees in their bands and have no insertion target.


Power grid and IR drop
----------------------

The grid has Metal1 rails, Metal5 stripes east-west and TopMetal1 stripes
north-south. TopMetal2 is left for chip power, and the block's supply pins are
its TopMetal1 stripes. The macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) are crossed by the Metal5 stripes of a macro grid.

Static IR drop is held to 3% per rail (36 mV of the 1.2 V nominal supply, on
VDD and on VSS alike). It is analysed with feed points where assumed chip TopMetal2 straps
(east-west, 10 um wide, 200 um pitch) cross the TopMetal1 stripes. The VDD
straps are taken 50 um above the core's south edge and every 200 um from
there, and the VSS straps 100 um further north, so each supply is fed at
every crossing with a TopMetal1 stripe of its own net. ``make power-sources``
writes these points from the placed grid into ``signoff/power_sources.toml``,
which the sign-off configuration includes. The drop in
the chip's TopMetal2 and package is the chip's share and is not part of the
block's 3%. Within the block the budget is shared out as follows, and the
stripe widths and pitches are chosen to meet it:

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 60 40

   * - section
     - budget
   * - TopMetal1 stripes and vias from the feed points
     - 6 mV
   * - Metal5 stripes and via stacks to Metal1
     - 15 mV
   * - Metal1 rails and macro supply pins
     - 15 mV
   * - total
     - 36 mV

The analysis uses the activity of the sustained workload run.


Test
----

Full scan uses ten chains, each in one clock domain: chains 0 to 7 on
``clk_core``, chain 8 on ``clk_sd`` and chain 9 on ``clk_ring``. Chains are
stitched by location after global placement, the core chains are balanced,
and no chain ends on the first stage of a synchronizer. Clock gates pass the
clock while ``scan_en`` is high, and ``scan_mode`` bypasses the reset
synchronizers. Shift runs at 25 MHz on every clock. Chain lengths are to be
measured at first synthesis.


RTL freeze
----------

The RTL is frozen at commit b37e6af: the files under ``rtl/`` as they stand
there, with ``NUM_TAGS`` at 16. Synthesized by the flow, its cells (without
the synthesis buffers) and macros take 2,243,722 um2, and 46% utilization at
an aspect of 0.625 gives a core of 2793.60 x 1746.36 um and, with margins of
21 sites and 3 rows, a die of 2813.76 x 1769.04 um (4,977,654 um2). The floorplan
keeps this outline through later RTL changes, which move the utilization
slightly (46.4% with the changes below).

From the freeze on, a change under ``rtl/`` needs a reason from a report, a
review finding or a failing test, named in its commit message and listed
here. The routed runs up to the freeze called for no RTL change: the misses
that they show come from the clock tree, repair buffering and the reset
trees, which the flow stages address (``runs/route.rst``). The slot claim's
shortfall against the 2.0 ns kept for revision A stays open after three
attempts, and no RTL change for it is made at the freeze. The gate-level
simulation of route 1's sign-off run failed on both netlists while the RTL
passed the same bench. Its cause was an out-of-range part-select in
``read_port`` (``runs/gatesim.rst``), which is the second change below.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 35 65

   * - change
     - reason
   * - every stage macro takes its select, row, mask and write state from
       registers of its own (``stage_xbar``, ``gen_macro``), and the hi
       capture gate of each read port entry a copy of the capture flag
       (``read_port``, ``capture_hi``); the W0 control gate goes, since its
       registers moved behind the lo and hi data gates with the same enable
     - sign-off's worst setup path on route 1 (-2.203 ns) ran from
       ``bank_select[0]`` through a weak gate and nine buffers to
       ``bank0_lo`` ``A_ADDR[1]``, and the worst capacitance miss was
       ``capture[2]`` driving both capture gates (718 fF against 300). The lo
       and hi macros of a bank sit about 1.1 mm apart, so one register cannot
       be near both. No cycle changes; 112 flip-flops are added. The bench,
       coverage and mutant checks pass as before (``bench_page_cycles`` 275,
       survivors 1, 6, 15 and 97)
   * - ``read_port`` finds the oldest unread beat and the next head bank from
       two-bit order positions (``candidate_position``, ``head_following``)
       instead of a sum inside the part-select
     - route 1's gate-level simulation: a sum inside the part-select is 32
       bits wide and indexed past ``order`` once the order wrapped. Verilator
       wraps it, as the design means, and synthesis read zero, so R0 asked
       for the wrong bank and the ``disable`` and ``ring`` runs stalled on
       the netlist only. With the change all 48 runs of the synthesized
       netlist pass
   * - the back-end command's valid, op and data bit 0, and the grants that
       follow ``ex_bc_ready``, are picked from registered copies of the issue
       engine's request and lock (``cmd_exec``, ``issue_bc_req_copy``,
       ``issue_bc_lock_copy``), and their decode only steers the wide fields.
       The issue id is also held decoded (``issue_select``) for the entry
       flags
     - place 15's worst path (-1.182 ns) ran from ``issue_state`` through the
       field select of ``ex_bc_data[0]``, ``ex_bc_ready`` in ``nfe``, the
       grants and the id decode to ``entry_be_sent[51]``, about 20 gates and
       2.5 ns of wire buffers across the north band. No cycle changes, and 66
       flip-flops are added. An assertion holds the copies to the decode.
       After placement ``entry_be_sent`` has +0.576 ns
   * - the searches for the lowest of 64 entries in ``cmd_exec`` (transfer
       requests, completions and aborts, ``lowest_set``) run in eight groups
       of eight
     - with the issue path shortened, a trial placement failed at -0.90 ns on
       ``entry_xfer_pending[50]``, behind the transfer search, a chain of 30
       ``nand3`` cells. After placement ``entry_xfer_pending`` has
       +0.129 ns and ``abort_id`` +0.184 ns
   * - the middle and upper parts of ``event_high`` (``cmd_exec``) step from
       kept ANDs of four bits (``event_high_middle_ones``,
       ``event_high_upper_ones``), which also give the carry into the upper
       part
     - with the two changes above, a trial placement failed at -0.740 ns on
       ``event_high_carry_high`` and at -0.510 ns on ``event_high[41]``.
       ABC's area mapping had folded every carry of the 21-bit middle part
       into one chain of 20 gates, each driving about 43 fF along the
       register. Without wires, the slack at the floorplan rises from +0.18
       to +3.56 ns and from +0.21 to +1.41 ns. No cycle changes. After
       placement ``event_high_carry_high`` has +0.153 ns and ``event_high[41]``
       +0.610 ns
   * - the rotate of the realign stage (``cpl_align``) is one AND-OR level
       behind one-hot lane and source selects, and the lane shift of the held
       beat is registered beside it (``hold_shift_select``)
     - ``al_data[127]`` had -0.680 ns in place 14 and ``al_data[115]`` -0.100
       ns in place 15. Its select passed the hold select, the first-byte
       arithmetic and the choice between flush, merge and start before it
       fanned out to 128 bits, and the register is placed about 1.7 mm east
       of its sources. No cycle changes, and 4 flip-flops are added. An
       assertion holds the registered select to the held first byte. After
       placement ``al_data`` has +0.023 ns
   * - the beat count of the slot read for a memory write (``host_dma``,
       ``r0_req_count``) is ``wr_piece[8:4]`` plus 0, 1 or 2, as the low
       nibbles of ``wr_offset`` and ``wr_piece`` decide, in place of two
       chained subtractions and an increment
     - ``r0_req_count[4]`` had -0.580 ns in place 14, through about 20 gates
       of arithmetic from ``wr_offset``. Both forms give the same count for
       all 2^18 pairs of offset and piece. After placement ``r0_req_count``
       has +1.199 ns
   * - the entries waiting in a submission queue (``queue_mgr``) are worked
       out in every queue, and ``fetch_queue`` selects the result
     - ``fetch_waiting_seen[8]`` had -0.250 ns in place 14, with the queue
       select ahead of three chained additions. Both forms give the tail
       minus the head, plus the queue size when the tail has wrapped, in 9
       bits. After placement ``fetch_waiting_seen`` has +1.580 ns
   * - a note sets its entry's flag in ``entry_error`` (``cmd_exec``) from
       its status alone, without the lookup of the flag that decides
       whether the note is the entry's first
     - grt 17 ended at -1.595 ns on ``event_id`` to ``entry_error[19]``, and
       64 of the 73 endpoints that failed at its routed parasitics with
       ideal clocks were ``entry_error`` bits, through a 64-way select of the
       flags, the note's first-error test and the 64-bit decode back into
       them. A flag that is already set could only be set again, so the next
       value is the same in every state, and an assertion compares the two
       forms every cycle. No cycle changes. Place 21 has -0.177 ns against
       -0.673 ns in place 19, and grt 20 -57.7 ns of TNS against -93.2 ns in
       grt 19, but -2.203 ns on another ``cmd_exec`` path
       (``entry_xfer_pending`` to ``xfer_id``). The bench, coverage and mutant
       checks pass on it (``bench_page_cycles`` 275, survivors 1, 6, 15 and
       97), and so does the four-state check
   * - the transfer search of ``cmd_exec`` runs a cycle ahead on
       ``entry_xfer_pending`` (``xfer_early_found``, ``xfer_early_next``),
       and a request noted in that cycle is merged by one compare of its
       registered id. A picked flag is cleared in the next cycle, from
       ``xfer_id`` (``xfer_picked``)
     - grt 20 ended at -2.203 ns on ``entry_xfer_pending[3]`` to
       ``xfer_id[3]``. The search and the pick took 13 gates (3.0 ns), and
       the pick then fanned out to the 64 flags and to ``xfer_id``, the last
       cell an ``o21ai_1`` driving 0.30 pF for 3.4 ns. The engine picks only
       in ``XFER_IDLE``, which it never holds in the cycle after a pick, so
       the early search sees the flags that a search in the cycle of the
       pick would see. Beside the assertions, reference flags
       (``xfer_pending_reference``) are kept by the rule of a search in the
       cycle of the pick, set by a note and cleared as the request is picked.
       They feed nothing else and are not synthesized. One assertion holds
       them equal to ``entry_xfer_pending & ~xfer_clear`` in every cycle, and
       another compares the pick with their lowest set flag in every idle
       cycle. No cycle changes, and 15 flip-flops are added. After
       placement ``xfer_id`` has +1.664 ns against +0.190 ns, and
       ``entry_xfer_pending`` +0.928 ns against +0.027 ns
   * - the middle and upper parts of ``event_high`` (``cmd_exec``) step from
       registered ANDs of four bits (``event_high_middle_ones``,
       ``event_high_upper_ones``). The kept ANDs
       (``event_high_middle_groups``, ``event_high_upper_groups``) feed only
       those registers and the carry into the upper part
     - grt 20 had -1.992 ns on ``event_high[23]`` to ``event_high[41]`` and
       -1.120 ns to ``event_high_carry_high``, through a chain of 20
       ``nor2`` and inverter cells that ABC had built behind the kept ANDs.
       Neither part loads in ``EVENT_CAPTURE_B``, and only ``EVENT_ADD``
       steps them, so the registered ANDs equal the current ones whenever
       they are used. An assertion compares both steps with those from the
       current ANDs in every ``EVENT_ADD`` cycle. No cycle changes, and 12
       flip-flops are added. After placement ``event_high`` has +0.802 ns
       against +0.295 ns
   * - issue rows 1 and 2 and the first row of an event's store read are
       captured at the pins of the hi macro of the command store
       (``store_hi_held``), and ``issue_prp1``, ``issue_lba`` and
       ``event_high`` load from that register one cycle later
       (``issue_prp1_load``, ``issue_lba_load``, ``event_high_load``)
     - in grt 20, 37 failing endpoints were fed by the hi macro, at worst
       -0.715 ns on ``issue_lba[21]`` and -0.703 ns on ``event_high[21]``.
       After the read, which leaves the macro 5.5 ns after the clock, each
       bit passed the select between a load and a step and wires of up to
       0.37 pF to about five registers. These fields are first read in
       ``ISSUE_DECODE`` or ``EVENT_CAPTURE_B``, at least a cycle after
       their load, and an assertion holds every load cycle to the states in
       which the engine waits for its next store row or is idle after a
       clear. No cycle changes, and 67 flip-flops are added. The lo half
       stays as it is, because ``issue_nlb``, ``issue_beat``, ``event_low``
       and the completion fields are read in the cycle after their capture.
       After placement ``issue_lba`` has +1.760 ns against +0.025 ns, and
       ``store_hi_held`` +0.607 ns
   * - the valid of a finished slot (``prp_walker``, ``move_end_valid``) is
       ``move_ready_flag`` alone, without the 32-way select of
       ``slot_finished``
     - grt 20 had -0.519 ns on ``move_end_slot[1]`` to ``event_slot[1]``,
       through that select, the take decision in ``cmd_exec`` and its
       fanout to the event registers, 12 gates and 1.4 ns of wire. The flag
       is raised only for a finished slot, which stays finished until it is
       taken, so the select gave 1 whenever the flag was set. An assertion
       checks this every cycle. No cycle changes. After placement
       ``event_slot`` has +1.046 ns against +0.083 ns, and ``event_id``
       +0.543 ns against +0.076 ns
   * - doorbells leave ``pcie_rx`` one a cycle in arrival order, and the one
       that cannot go out at once waits in ``bell_pending`` whichever dword of
       its write it came from (``bell_hold0``, ``bell_hold1``)
     - the bench's doorbell test: a doorbell TLP in the cycle right behind a
       Length 2 doorbell write (SQ tail and CQ head of one pair, or CQ head q
       and SQ tail q+1) was never applied, in all 12 cases. No flip-flops are
       added
   * - ``pcie_tx`` starts no MRd or MWr while its registered copy of bus master
       enable (``bus_master``) is 0. The CQ writer drops an entry that
       ``pcie_tx`` has not started once CC.EN is cleared (``cq_tlp_start``,
       ``post_started``)
     - the bench's bus master enable test (held Write DONEs released with the
       enable at 0, and random toggling under Reads, also in ``nvme_random``):
       a memory request started 62 cycles after the enable fell, where at
       most 16 are allowed. 2 flip-flops are added
   * - the BAR0 CplD byte count and lower address come from Length and the
       byte enables, worked out in ``pcie_rx`` as the read is taken
       (``read_bytes``, ``read_lower``) and queued with it
       (``bar_cpl_byte_count``)
     - the bench's BAR0 byte enable test: every CplD had byte count 4 or 8
       and lower address ``address[6:0]``, against the PCI Express Base
       Specification's rules for read completions. 22 flip-flops are added
   * - an I/O queue's SQ pointers (tail, fetch head, head) and CQ pointers
       (head, tail, phase 1) restart when its SQ or CQ enable bit rises, each
       from its own bit. The enables are registered twice
       (``io_sq_enable_seen``, ``io_sq_enable_held`` and their CQ copies), the
       edge between the copies clears the pointers, and a queue counts as
       enabled only from the second copy (``queue_mgr``)
     - the bench's queue re-creation test: after Delete and Create I/O Queue
       over the register ring with CC.EN at 1, the block fetched SQ entry 4
       instead of entry 0 and wrote the CQ entry at the old tail. 16
       flip-flops are added
   * - ``queue_mgr`` keeps the next entry to fetch (``sq_fetch_head``), which
       the fetch arbitration and the entries waiting use, apart from the SQ
       head that CQ entries report (``sq_head``). The head takes the fetch
       head when the fetch's entries are in the command store
       (``fetched_valid`` from ``sq_fetch``), and a failed fetch leaves it
     - the bench's SQ head rule, checked on every CQ entry of every run and
       with slow fetch completions in a test of its own: a CQ entry reported
       SQ 1 head 7 while entry 3's fetch data had not arrived. 43 flip-flops
       and 5 clock gates are added, and ``bench_page_cycles`` stays 275
   * - the issue engine of ``cmd_exec`` captures each row of an entry in its
       decode reads (``issue_beat``), moves rows 0 to 2 into a shift register
       of three rows (``issue_beat_held``) and sends the four FIRMWARE beats
       from it on consecutive cycles. ``ISSUE_FW_READ`` and
       ``ISSUE_FW_CAPTURE`` go
     - the bench's ``be_cmd`` monitor, in every run and in a stream of admin
       commands: ``be_cmd_valid`` was low for two cycles between each pair of
       FIRMWARE beats with ``be_cmd_ready`` high. 383 flip-flops are added
   * - a back-end status is taken only for an id whose command can send it
       (``event_owned``, looked up in ``EVENT_LOOKUP``: DONE needs
       ``entry_valid`` and ``entry_be_sent``, FINAL ``entry_wait_final``, XFER
       that and ``entry_firmware``, ABORTED ``entry_abort_sent``, and an id
       from 64 up never has one, ``event_id_high``). Any other status is
       dropped
     - the bench's stray status test: an XFER for id 28, which held no
       command, claimed a slot and sent ``be_cmd`` XFER, and a DONE on a slot
       last used by a READ chunk wrote that slot to the host
   * - the first non-zero DONE status of a Read or Write replaces an error
       found by the block in the status collection (``entry_chunk_failed``,
       ``event_chunk_first``, ``note_new_replace``)
     - the bench's DONE status test: a Write whose chunk 0 read ended with CA
       and whose chunk 1 answered DONE 1b6h completed with 004h. The
       reference model takes the first non-zero DONE in order of arrival in
       every run
   * - the SD engine refunds a released slot's credit only when its block was
       never sent to the back end (``sd_engine``, ``block_sent``, set when
       ``be_cmd`` READ or WRITE is accepted)
     - the bench's SD abort credit test: after six SD writes aborted by
       ``rst_sd_n`` with their first WRITE at the back end, ring STATUS
       [13:8] read 41 to 46 against 40 granted
   * - the mode strap synchronizer (``u_mode_sync``) has no reset
     - the project's reset skew test: with ``rst_core_n`` released 50 ps
       before a ``clk_core`` edge and 0.1 ns more delay on the strap
       synchronizer's reset, the block latched SD mode with the strap at NVMe
   * - the words of every SD FIFO (``async_fifo``), the ring read data
       (``reg_file``, ``ring_rdata``) and the ring request fields
       (``ring_node``: ``ring_write``, ``ring_index``, ``ring_wdata``) have no
       reset
     - three tests: a ring read of ID with ``rst_core_n`` asserted across the
       frame returned status 01 with 00000000 (bench); a failed SD write with
       ``rst_core_n`` asserted 53 ns after its DONE gave ``sd_resp`` status 0,
       and ``sd_rdata`` words taken during a core reset read 0 (bench); a ring
       write of 00AB00CD to 2C under ``rst_ring_n``, with the clear reaching
       ``ring_index[3]`` before the core edge that took it, landed in 24
       (reset skew test)
   * - the completion writer's skip test (``complete_owned`` and the entry's
       candidate flag) is registered in ``COMPLETE_CHECK`` (``complete_skip``)
       and steers the pointer a cycle later (``COMPLETE_DECIDE``)
     - place 32, the first placement with the changes above, ended at
       -1.326 ns on ``complete_id`` to ``complete_pointer[4]``:
       ``complete_id`` fans out through six ``buf_16`` to the 64-way select
       of the candidate flags and the 32 slot-id compares. Each completion
       takes one cycle more
   * - ``stage_xbar`` grants each bank for the next cycle by need (W0, then
       R1 when its beat there leaves within four cycles, R0, R1, W1) in
       place of the rotating turns, and a read port can take several banks
       in a cycle. ``read_port`` keeps two entries a bank and the row of the
       next beat of each bank, R1 starts a slot only when the three beats
       behind its first have been read, and R0's output passes through a
       skid register (``u_port0_out``) with a copy of the head bank for the
       data select
     - the bench's continuity checks of ``pcie_tx`` and ``be_wr``, in every
       run: an MWr of 128 dwords had ``pcie_tx_valid`` low after 124 dwords
       with ``pcie_tx_ready`` high (MPS 512, MRRS 128, 64-byte completions,
       Reads and Writes on two queues each), and ``be_wr_valid`` fell inside
       slot transfers in 11 of the 12 runs. The skid register and the copy
       answer place 35, whose worst path (-0.544 ns) ran from R0's head bank
       through ``host_dma``'s ready back to the read port's bank requests
   * - ``pcie_rx`` takes no beat in the three cycles after the header of a
       CplD with a Length of 1 to 5 dwords (``short_cpl``, ``short_pause``
       in front of ``pcie_rx_ready``), so W0 writes one bank in at most three
       cycles in a row and four of any seven. ``read_port`` (R1) and
       ``pcie_tx`` assert that a started slot transfer or TLP keeps valid
     - the bench's part ``short_completions`` (run ``workload``): with MPS
       512, MRRS 128 and Writes whose reads start 4 bytes below a 64-byte
       boundary, ``be_wr_valid`` fell after beat 4 of 32 of slot 20 (seed 1),
       and ``pcie_tx_valid`` after 80 dwords of an MWr with DW0 40000080
       (seed 2)
   * - ``read_port`` (R1) starts a slot only when the four beats behind its
       first one have been read, the fourth counted by both entries of the
       first beat's bank being filled (``stay_fifth``, ``move_fifth``,
       ``sixth_bank``), so after a transfer that ended on bank 0 the read of
       beat 4 waits between transfers and no longer inside the slot
     - a review of the pause above: ``stage_xbar`` driven alone with W0 at
       most three cycles in a row and four of any seven on bank 0 dropped
       ``be_wr_valid`` after beat 3 of a 32-beat slot that followed an R1
       transfer of 1, 9 or 25 beats (R1 assertion in ``read_port``), in 40 of
       144 runs of 50,000 cycles. No flip-flops are added
   * - ``host_dma`` picks a read part's tag at ``rd_issue``, and ``tag_table``
       takes it (``alloc_valid`` is ``mrd_ready``, ``alloc_tag``) only when
       ``pcie_tx`` accepts the MRd, so a part held back by bus master enable
       or a busy ``pcie_tx`` holds no tag and does not age. Once CC.EN is
       cleared (``ctrl_stop``) no part is issued, the MRd still held is
       withdrawn, the parts not yet issued are dropped (``mrd_withdrawn``),
       and the request ends failed once its parts already sent have ended.
       ``queue_mgr`` also waits for ``reads_idle`` before RDY falls, and a
       fetch that fails during the disable does not set CSTS.CFS.
       ``tags_dead`` is removed
     - the bench's parts ``disable_held_read`` (run ``disable``) and
       ``held_read_timeout`` (run ``nvme_random``): with bus master enable at
       0 and a data read or a submission fetch waiting for it, CSTS.RDY was
       still 1 301 cycles after CC.EN was cleared and every read sent had
       ended, and a data read held by the enable for three timeout epochs
       timed out before it was sent, so its Write completed with 004h. 22
       flip-flops are added and one is removed
   * - ``pcie_tx`` gives MRd beats a kind of their own (``KIND_MRD``) and
       registers ``mrd_held`` while an MRd waits in its output or skid
       register. ``queue_mgr`` counts the block as quiet only without
       ``mrd_held``, so CSTS.RDY does not fall while an MRd is held
     - the bench's part ``disable_held_mrd`` (run ``disable``): with
       ``pcie_tx_ready`` held at 0 for 3,600 cycles across the disable
       (TIMEOUT_LIMIT 1500), CSTS.RDY read 0 at cycle 93908 and an MRd with
       tag 1 left at cycle 95451. One flip-flop is added
   * - the lower, middle and upper parts of ``issue_lba`` (``cmd_exec``) step
       from registered ANDs of four bits (``issue_lba_lower_ones``,
       ``issue_lba_middle_ones``, ``issue_lba_upper_ones``), which also give
       ``issue_lba_carry_mid`` and ``issue_lba_carry_high``
     - place 40 ended at -0.610 ns on ``issue_lba[1]`` to
       ``issue_lba_carry_high`` through a ripple of 17 ``nor2`` and inverter
       pairs that ABC's area mapping built for the 21-bit increment of the
       lower part. No part loads or steps in the cycle before it steps, so
       the registered ANDs equal the current ones whenever they are used, and
       an assertion checks this. No cycle changes, and 15 flip-flops are
       added
   * - the other long counters step the same way from registered ANDs (or
       zero flags) of their groups of four bits: ``completed_count``,
       ``error_count`` and ``timeout_count`` in ``reg_file``, ``epoch_left``
       in ``tag_table``, the next page of ``host_dma``'s read and write
       requests (loaded in the LIMIT state, replacing ``rd_page_carry`` and
       ``wr_page_carry``), bits 63:24 of ``fetch_addr`` in ``queue_mgr``
       (loaded in FETCH_SIZE) and ``job_lba[31:8]`` in ``sd_engine``. Each
       module asserts the equality
     - the synthesized netlist without wires, once ``issue_lba`` was
       repaired: ``completed_count[31]`` at -0.39 ns on a 29-level ripple,
       and ``epoch_left[26]``, ``rd_page_next[25]``, ``wr_page_next[25]``,
       ``fetch_addr[43]`` and ``job_lba[31]`` at +0.30 to +0.47 ns on
       ripples of 31 to 34 levels. After the change no ``clk_core``
       endpoint is below +0.80 ns without wires. No cycle changes, and 71
       flip-flops are added
   * - the data output of each read port gathers its eight entries by AND
       and OR under two one-hot registers of the head entry
       (``read_port``, ``data_select_lo`` and ``data_select_hi``, one for
       the low and one for the high halves of the entries), set from the
       head's next value, in place of the entry mux under the head bank copy
       ``data_bank``
     - sign-off's slack check on route 8's first detailed route (commit
       5f555a7): -1.089 ns from R0's ``data_bank[0]`` to
       ``u_port0_out.out_data[85]``, and 47 of the 66 failing endpoints in
       ``stage_xbar``, where the select of ``data_bank`` reached the entry
       muxes through two buffer trees across the core 5.0 ns after the
       clock. An assertion checks that each copy equals the head entry in
       every cycle. No cycle changes; each of the two ports has 16
       flip-flops in place of two, 28 more in all
   * - each stage macro's enable and write pins take registers of their own
       (``stage_xbar``, ``gen_macro``, ``macro_enable`` and
       ``macro_write``), set from the next values of its select, W0 pending
       and lane state
     - grt 37 and grt 39: the enable of ``bank3_hi`` from its ``select[0]``
       copy, placed about 800 um from the pins, through gates that crossed
       the bank rows three times (-1.032 ns at grt 39). An assertion checks
       that each register equals the enable and write that the select copies
       give. No cycle changes, and 16 flip-flops are added
   * - ``read_port`` (R1) asks to go first for a bank only when the entry
       that the read fills is free or empties in this cycle (``urgent``
       also requires ``~fill_kept``), so a head held by ``be_wr_ready`` low
       no longer puts R1 ahead of R0 on its bank
     - with MPS 512, MWrs of 128 dwords on ``pcie_tx`` and the back end
       holding ``be_wr_ready`` low at the last beat of a slot transfer, R1
       asked for the held head's bank as urgent in every cycle and was
       granted it without capturing, so R0 got no bank for its next beat and
       ``pcie_tx_valid`` fell after 68 of 131 dwords with ``pcie_tx_ready``
       high. The bench's part ``transfer_end_hold`` (run
       ``ready_drops``) holds ``be_wr_ready`` low for 20 to 200 cycles near
       the end of slot transfers that end in every bank while MWrs of 128
       dwords stream, and fails on the RTL before the change (seeds 1 to 8,
       transfers ending in bank 0 and in bank 1). ``make xbar-unit`` checks
       that a bank granted to R1 on an urgent request is read into a free
       entry, and that check fails on the RTL before the change too. A
       stream that does not stall keeps its cycles
       (``bench_page_cycles`` 275), and no flip-flops are added

The figures after placement in rows three to eight come from one placement
of this RTL with the flow of place 15 at sign-off's layer RC, run with one
thread (place 15 ran with six). The changes add 280 cells (52,709 without
synthesis buffers) and 70 flip-flops. The worst setup slack is -0.180 ns
(TNS -0.208 ns, against -1.182 and -92.2 ns in place 15), on three paths from
the command store's read data, which leaves the macro 5.5 ns after the clock
at the slow corner, to ``event_low``, ``event_high`` and ``issue_lba``. Paths
from the command store had at worst -0.060 ns in place 15, and no change here
touches them. The flow repairs
setup to zero margin, so a path shown with a few picoseconds of slack was
repaired to meet, and its margin before repair was not measured. On this
RTL the bench, coverage and mutant checks pass as before
(``bench_page_cycles`` 275, survivors 1, 6, 15 and 97), and so does the
four-state check.

Twelve rows from the one for ``pcie_rx`` doorbells repair defects seen at
the ports, each with the test that failed on the RTL before it, and the
completion writer's change is the timing fix that their first placement
called for. The last row repairs two more defects of the same kind, with the
bench's continuity checks of ``pcie_tx`` and ``be_wr`` as its reason.

The figures after placement in the last four rows of the table of changes
compare a placement of this RTL, run with three threads, with place 21, run with four, both with
the flow of place 21 at sign-off's layer RC and ideal clocks. The four
changes add 76 cells (52,776 without synthesis buffers) and 94 flip-flops,
and the utilization at the floorplan goes from 46.3% to 46.4%. The clock
tree and global route of that placement were made with the stages of the
current flow.

.. list-table:: Setup at the slow corner before and after the last four changes
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - before (place 21, cts 22, grt 20)
     - after
   * - placement, ideal clocks
     - -0.177 ns, TNS -1.1 ns
     - -0.062 ns, TNS -0.07 ns
   * - clock tree, placement parasitics
     - -0.384 ns, TNS -129.2 ns
     - -0.373 ns, TNS -6.0 ns
   * - global route, its parasitics
     - -2.203 ns, TNS -57.7 ns
     - -1.996 ns, TNS -59.3 ns
   * - ``xfer_id`` at global route
     - -2.203 ns
     - +1.673 ns
   * - ``event_high`` at global route
     - -1.992 ns
     - +0.405 ns
   * - ``issue_lba`` at global route
     - -0.715 ns
     - +1.607 ns
   * - ``event_slot`` at global route
     - -0.519 ns
     - +1.194 ns
   * - hold at global route, fast corner
     - -0.032 ns
     - -0.105 ns
   * - overflow after global-route repair
     - 11 units in 9 gcells
     - 7 units in 7 gcells

None of the endpoints named in the last four changes fails at global route,
and the worst paths there are others. The first runs from ``event_id`` through the
lookup of ``entry_error`` to the enable of the ``note_*`` clock gate, and its
launching flop is clocked at 4.57 ns, 1.15 ns later than in grt 20, so that
miss comes from the gated clock of the event registers. The grants that
follow ``ex_bc_ready`` into ``entry_be_sent`` and ``entry_abort_sent`` fail
at about 140 endpoints (at worst -0.437 ns), and ``ctrl_run`` reaches the
clock gates of the slot table at 81 endpoints (at worst -0.480 ns), through
a ``nand3_1`` driving 0.26 pF. Reads of the lo half into ``issue_beat`` fail
at 11 endpoints (at worst -0.257 ns).

The bench, coverage and mutant checks pass on this RTL
(``bench_page_cycles`` 275 and ``bench_mixed_page_cycles`` 310 as before,
survivors 1, 6, 15 and 97), and so does the four-state check. Each of the
four new assertions stopped a bench run when a fault was planted in a copy
of the RTL for it: the noted request left out of the early pick, the
registered ANDs of ``event_high`` held at all ones, the load of
``issue_lba`` moved to the capture of row 3, and ``move_ready_flag`` raised
without a finished slot.


Late changes
------------

Two functional ECOs go on the frozen routed base, each on its own, so either
revision can ship without the other. Revision A (``nfe_reva``) adds the admin
reserve to the slot claim, which keeps two slots for admin commands. Revision
B (``nfe_revb``) adds the PRP offset check, which reports a non-zero offset in
a PRP list entry into the status collection of ``cmd_exec`` with status PRP
Offset Invalid (13h). Each ECO adds at most 200 cells, moves at most 2% of
instances, and leaves SRAMs, pins, grid and clock tree as they are.

.. list-table:: Provisions in the base
   :header-rows: 1
   :widths: 40 60

   * - provision
     - for
   * - at least 2.0 ns of setup slack through the slot claim
     - revision A
   * - error path from ``prp_walker`` to the status collection, used in the
       base by failed PRP list reads
     - revision B
   * - free placement area beside ``slot_mgr`` and ``prp_walker``
     - both
   * - near each of those two areas, at least two free-running clock leaf
       nets with at most six sinks, found by query in the ECO scripts
     - new flops of both
   * - new flops stitched into the nearest scan chain
     - both

The leaves are kept below the fanout limit of 8, because the tree builder
fills leaves to 8 and a new flop would otherwise break the limit or go to a
distant leaf.


Internal interfaces
-------------------

Every interface below is in ``clk_core``, uses valid/ready where it has both,
and is active high. A pulse lasts one cycle. The units on the A side are
``pcie_rx``, ``pcie_tx``, ``tag_table``, ``cpl_align``, ``stage_xbar``,
``host_dma``, ``slot_mgr`` and ``be_if``. The units on the B side are
``queue_mgr``, ``sq_fetch``, ``cmd_exec``, ``prp_walker``, ``cq_writer``,
``sd_front``, ``ring_node``, ``reg_file`` and the top ``nfe``.

Controller registers and doorbells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 40

   * - signal
     - width
     - direction
     - meaning
   * - ``cc_en``
     - 1
     - ``pcie_rx`` to B
     - CC.EN
   * - ``cc_shn``
     - 2
     - ``pcie_rx`` to B
     - CC.SHN
   * - ``aqa``
     - 32
     - ``pcie_rx`` to B
     - AQA
   * - ``asq``, ``acq``
     - 64 each
     - ``pcie_rx`` to B
     - admin queue bases
   * - ``intms``
     - 5
     - ``pcie_rx`` to B
     - interrupt mask
   * - ``csts_rdy``, ``csts_cfs``
     - 1 each
     - B to ``pcie_rx``
     - CSTS.RDY, CSTS.CFS
   * - ``csts_shst``
     - 2
     - B to ``pcie_rx``
     - CSTS.SHST
   * - ``db_valid``
     - 1
     - ``pcie_rx`` to ``queue_mgr``
     - doorbell pulse
   * - ``db_queue``
     - 3
     - ``pcie_rx`` to ``queue_mgr``
     - queue 0 to 4
   * - ``db_is_cq``
     - 1
     - ``pcie_rx`` to ``queue_mgr``
     - 1 for a CQ head, 0 for an SQ tail
   * - ``db_value``
     - 16
     - ``pcie_rx`` to ``queue_mgr``
     - new tail or head

Host reads
~~~~~~~~~~

``sq_fetch``, ``prp_walker`` and ``cmd_exec`` share one arbitrated request
port in ``host_dma``. ``host_dma`` splits a request at the maximum read
request size and at 4 KB, and allocates the tags. It holds one MRd at a time
for ``pcie_tx``. The MRd's tag is picked when the part is issued and taken in
``tag_table`` only when ``pcie_tx`` accepts the MRd, so a part held back by
bus master enable or a busy ``pcie_tx`` holds no tag and does not age. No
part is issued after CC.EN is cleared. The MRd still held is withdrawn, the
parts not yet issued are dropped, and the request ends as failed once its
parts already sent have ended. A submission fetch that fails during the
disable does not set CSTS.CFS.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - width
     - meaning
   * - ``rd_req_valid``, ``rd_req_ready``
     - 1 each
     - request handshake (B to ``host_dma``)
   * - ``rd_req_addr``
     - 64
     - host address
   * - ``rd_req_bytes``
     - 13
     - 4 to 4096, a multiple of 4
   * - ``rd_req_dest``
     - 2
     - 0 slot, 1 command store, 2 PRP cache
   * - ``rd_req_dest_addr``
     - 14
     - slot: slot ``[13:9]`` and byte offset ``[8:0]``. Command store and PRP
       cache: byte address 0 to 4095, row ``[11:4]``
   * - ``rd_req_owner``
     - 7
     - command id, 64 for the fetch
   * - ``rd_end_valid``
     - 1
     - pulse, once per original request (``host_dma`` to B)
   * - ``rd_end_owner``, ``rd_end_dest``, ``rd_end_dest_addr``
     - 7, 2, 14
     - as in the request
   * - ``rd_end_err``
     - 1
     - any part failed or timed out, or was not sent because CC.EN was
       cleared

``rd_end`` is given after every beat of every part has been written into its
macro and every tag of the request has ended. A failed part's slot therefore
stays held until the other tags aimed at it have ended.

Host writes and CQ entries
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - width
     - meaning
   * - ``wr_req_valid``, ``wr_req_ready``
     - 1 each
     - request handshake (B to ``host_dma``)
   * - ``wr_req_addr``
     - 64
     - host address
   * - ``wr_req_bytes``
     - 13
     - byte count
   * - ``wr_req_slot``
     - 5
     - source slot
   * - ``wr_req_offset``
     - 9
     - byte offset in the slot
   * - ``wr_req_owner``
     - 7
     - command id
   * - ``wr_end_valid``
     - 1
     - pulse when the last MWr of the request has been accepted by
       ``pcie_tx``
   * - ``wr_end_owner``, ``wr_end_slot``
     - 7, 5
     - as in the request
   * - ``cq_tlp_valid``, ``cq_tlp_ready``
     - 1 each
     - CQ entry handshake (``cq_writer`` to ``pcie_tx``)
   * - ``cq_tlp_addr``
     - 64
     - host address of the entry
   * - ``cq_tlp_data``
     - 128
     - the 16-byte entry
   * - ``cq_tlp_done``
     - 1
     - pulse when the entry's eop beat has been accepted

Slot claims and back end
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - width
     - meaning
   * - ``claim_req``
     - 4
     - 0 NVMe read, 1 NVMe write, 2 firmware, 3 SD. A registered level held
       until granted, registered again in ``slot_mgr``
   * - ``claim_gnt``
     - 4
     - grant pulse, at the earliest in the second cycle after the request rises
   * - ``claim_slot``
     - 5
     - granted slot, valid with the grant (one copy each for ``cmd_exec``
       and ``sd_front``). ``stage_xbar`` sees the grant and slot one cycle
       later
   * - ``release_valid``
     - 4
     - one release port per claimant group
   * - ``release_slot``
     - 4 x 5
     - slot of each release port, registered in ``slot_mgr`` and taking
       effect in the second cycle
   * - ``credits``
     - 6
     - credit count (``slot_mgr`` to B), one cycle behind the claim's own
       count
   * - ``bc_valid``, ``bc_ready``
     - 1 each
     - back-end command handshake (B to ``be_if``), ``bc_ready`` from a
       register
   * - ``bc_jobs_full``
     - 1
     - both write-link jobs taken (``be_if`` to B, registered). A command that
       sends slot data (WRITE, XFER from the host) is taken only while it is 0
   * - ``bc_op``, ``bc_id``, ``bc_slot``, ``bc_last``
     - 3, 7, 5, 1
     - as ``be_cmd``. ``cmd_exec`` and the SD engine hold every field at 0
       while they offer no command, and ``nfe`` merges the two by an OR
   * - ``bc_data``
     - 128
     - as ``be_cmd_data``
   * - ``bc_bytes``
     - 10
     - bytes that ``be_if`` sends from the slot on ``be_wr`` after a WRITE or
       an XFER from the host (0 means 512)
   * - ``bs_valid``, ``bs_ready``
     - 1 each
     - back-end status handshake (``be_if`` to B), from a skid register
   * - ``bs_op``, ``bs_id``, ``bs_slot``
     - 2, 7, 5
     - as ``be_sts``
   * - ``bs_data``
     - 64
     - as ``be_sts_data``

``be_if`` reads the slot through R1 for ``be_wr``. A DONE for a READ chunk or
for an XFER to the host is passed on only after the slot's last ``be_rd`` beat
has been written into its bank. ``be_credit_valid`` reaches ``slot_mgr``
through ``be_if``.

SD data, aligned writes and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - signal
     - width
     - meaning
   * - ``sdw_valid``, ``sdw_ready``
     - 1 each
     - SD write beat on W0 (``sd_front`` to ``stage_xbar``)
   * - ``sdw_slot``, ``sdw_beat``
     - 5, 5
     - slot and beat
   * - ``sdw_data``
     - 128
     - beat data
   * - ``sdw_last``
     - 1
     - slot complete after this beat
   * - ``sdw_done``
     - 1
     - pulse, with the slot, when the last beat is in the bank
   * - ``sdr_req_valid``, ``sdr_req_ready``, ``sdr_req_slot``
     - 1, 1, 5
     - request to read a whole slot (32 beats) on R0
   * - ``sdr_valid``, ``sdr_ready``, ``sdr_data``, ``sdr_last``
     - 1, 1, 128, 1
     - SD read beats from R0
   * - ``aw_valid``
     - 1
     - aligned write pulse (``cpl_align`` to ``cmd_exec`` or ``prp_walker``)
   * - ``aw_dest``
     - 2
     - 1 command store, 2 PRP cache
   * - ``aw_row``, ``aw_mask``
     - 8, 4
     - macro row and dword enables
   * - ``aw_data``
     - 128
     - beat data
   * - ``err_pulse``
     - 1
     - one pulse per counted error (A to ``reg_file``)
   * - ``timeout_pulse``
     - 1
     - one pulse per timed-out tag
   * - ``timeout_limit``
     - 32
     - epoch length (``reg_file`` to ``tag_table``)
   * - ``nvme_mode``
     - 1
     - latched mode. ``nfe`` gives every unit its own copy, all captured at
       the same edge
   * - ``core_rst_n``
     - 1
     - synchronized core reset, distributed by ``nfe``

An aligned write must be performed into the macro in the cycle in which it is
presented, because ``host_dma`` gives ``rd_end`` one cycle after the last beat.
Writes therefore have priority over the owner's reads. The command store
macros are instantiated in ``cmd_exec``, the PRP cache macros in
``prp_walker`` and the CQ staging macro in ``cq_writer``.


Sign-off names
--------------

The level is ``nfe`` and the revisions are ``nfe_reva`` and ``nfe_revb``. All
three use the same locked limits. The modes are ``func`` and ``shift``, and
the clocks are named as their ports. Top instances are ``u_`` followed by the
module name, and the reset synchronizers are ``u_reset_sync_core``,
``u_reset_sync_sd`` and ``u_reset_sync_ring``.

The sustained workload prints ``FIGURE page_cycles N``, the larger of the
host-read and host-write cycles per 4 KB page, each measured over at least 16
pages of traffic in one direction. It also prints ``FIGURE mixed_page_cycles
N`` for reads and writes mixed one to one, and ``FIGURE
mixed_spec_page_cycles N``, the cycles for a read page and a write page under
the conditions of Throughput and sizing, the larger of the two queue layouts.
The first is held to 280. The mixed figures are over the 285 cycles that the
link allows, an open miss.
