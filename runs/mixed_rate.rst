Mixed read and write page rate
==============================

The workload run's part ``mixed_spec`` was run on the RTL of commit 56a828e
under the conditions of Throughput and sizing: MPS 256, MRRS 512, host
completions of 256 bytes after 133 cycles, 63 credits, a back end that
answers at once and no ready ever low. It sends 128 alternating 4 KB Reads
and Writes on I/O queues 1 and 2, and the figure is the cycles for a read
page and a write page between the ends of pages 16 and 112 of either kind::

   mixed, own queues: 64 read and 64 write pages, pages 16 to 112 in 16958 cycles
   mixed, both queues: 64 read and 64 write pages, pages 16 to 112 in 14245 cycles
   FIGURE mixed_spec_page_cycles 353

With ``+mixed_traffic=reads`` and ``+mixed_traffic=writes`` the same part
gives 274 and 277 cycles a page, which agrees with the workload's
``page_cycles``. The link allows about 285 cycles for a read page and a write
page, and in the window the transmit stream carried 283.5 beats and the
receive stream 285.6 beats for each pair.

Cause
-----

The states and slot owners below were counted in a local build of the bench
with probes inside the design, which the committed bench may not have. A
slot's owner is the kind of its chunk, and its phase runs from one hand-off
to the next.

.. list-table::
   :header-rows: 1

   * - count in the window
     - own queues
     - both on both
   * - issue engine in ``ISSUE_CLAIM``
     - 51.0%
     - 77.2%
   * - issue engine in ``ISSUE_SEND``
     - 37.6%
     - 9.5%
   * - no free slot
     - 55.5%
     - 87.8%
   * - back-end status waiting for the event engine
     - 72.6%
     - 94.6%
   * - Read slots with data, waiting for their DONE to be taken
     - 10.2 slots, 449 cycles
     - 11.9 slots, 442 cycles
   * - Write slots from the host read to their transfer end being taken
     - 10.6 slots, 460 cycles
     - 9.2 slots, 344 cycles
   * - ``be_wr`` beats, gaps inside a slot, idle
     - 12,333, 1,341, 3,284
     - 12,379, 1,592, 274
   * - ``pcie_tx`` and ``pcie_rx`` idle
     - 19.4%, 19.9%
     - 4.5%, 3.8%

The event engine of ``cmd_exec`` takes one status or transfer end at a time,
in 6 to 11 cycles, two for each chunk, and stops in ``EVENT_SEND`` while
``be_if`` holds two slot transfers for the back end. The slots whose status or
transfer end waits in front of it stay held, so the issue engine finds no
free slot. With both kinds on both queues, ``be_wr`` is busy in 99.7% of the
window and one cycle in nine of it is a gap from R1's lost bank turns, so
the write stream alone needs about 289 cycles a write page. With each kind on
its own queue, the issue engine takes commands in groups of four of one kind.
Slots swing between about 22 held by Reads and 22 held by Writes, and a write
chunk in ``ISSUE_SEND`` waits while the PRP walker holds a transfer to the
host that ``pcie_tx`` has not yet taken. Both links are then idle for a fifth
of the window.

Changes tried
-------------

Two changes in ``cmd_exec`` were tried, alone and together. The first
shortens the event engine: the note state goes straight to the action's
state, a release is made in the cycle that takes the note, and a transfer to
the host asks for its second row while it captures the first. That is 264
cycles of work for a read page and a write page down to 208. The second gives
a write chunk's job to the PRP walker ahead of the event engine's jobs. A
third run fetched at most two submission entries a request in ``queue_mgr``
in place of the four that the specification sets, to test the grouping. Its
``page_cycles`` is 276.

.. list-table::
   :header-rows: 1

   * - RTL
     - own queues
     - both on both
     - workload ``mixed_page_cycles``
   * - commit 56a828e
     - 353
     - 297
     - 324
   * - shorter event engine
     - 363
     - 326
     - 334
   * - write job first at the walker
     - 332
     - 303
     - 352
   * - both changes
     - 332
     - 298
     - 335
   * - fetch of at most two entries
     - 313
     - 306
     - 310

None comes near 285. The first makes the event engine wait longer in
``EVENT_SEND`` instead, and smaller fetch groups help the own-queue layout
but not the other, whose write stream needs about 289 cycles with R1's gaps.
None was kept. The mixed rate stays a miss
(``mixed_page_rate``). The changes were run only in the workload run,
without timing, and the rate with R1's gaps removed is in the next section.

After the crossbar's grants by need
-----------------------------------

The same part on the RTL of commit d66af5a, whose crossbar grants banks by
need and whose read ports keep two entries a bank (``stream_continuity.rst``),
each layout run alone and each kind alone::

   mixed, own queues: 64 read and 64 write pages, pages 16 to 112 in 14942 cycles
   mixed, both queues: 64 read and 64 write pages, pages 16 to 112 in 14888 cycles
   FIGURE read_spec_page_cycles 274
   FIGURE write_spec_page_cycles 277

.. list-table::
   :header-rows: 1

   * - RTL
     - own queues
     - both queues
     - workload's mixed figure
   * - 56a828e
     - 353
     - 297
     - 324
   * - d66af5a
     - 311
     - 310
     - 313

The gaps of ``be_wr`` are gone with the crossbar change, and the figure with
each kind on its own queue falls by 42 cycles. With both kinds on both queues
it rises by 13 cycles, which has not been explained. The counts of the cause
above were not made again on this RTL.
