Revisions A and B as patches
============================

Revision A (``nfe_reva``) adds the admin reserve to the slot claim, and
revision B (``nfe_revb``) adds the PRP offset check. Each is a patch in
``eco/`` of the RTL, the testbench, the reference model and the two
documents. ``make reva-copy`` or ``make revb-copy`` applies it with
``patch -p1 --fuzz=0`` to a copy of ``rtl/``, ``tb/``, ``model/``, ``doc/``
and ``design.json`` in ``build/REV/src``, so the repository's RTL stays as it is and the base's database is rebuilt
unchanged. The runs below were made on the RTL of commit 0e616ad. Both
patches also apply, without fuzz, to the RTL after the later path changes
in ``cmd_exec``, ``cpl_align``, ``host_dma`` and ``queue_mgr``.

The runs below are of the patches alone. No revision has been built to
layout yet.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 10 28 42 20

   * - revision
     - files
     - RTL change
     - flops
   * - A
     - ``rtl/slot_mgr.v``, ``tb/nfe_tb.sv``, ``model/nfe_ref.sv``,
       ``doc/spec.rst``, ``doc/interface.rst``
     - free slots counted from the busy bits in a tree saturated at three.
       While fewer than three are free, the requests of claimants 0 and 1
       (NVMe read and write) are masked ahead of the round robin
     - none
   * - B
     - ``rtl/prp_walker.v``, ``rtl/cmd_exec.v``, ``rtl/nfe.v``,
       ``tb/nfe_tb.sv``, ``model/nfe_ref.sv``, ``doc/spec.rst``,
       ``doc/interface.rst``
     - the low dword of every entry that a list fetch writes into the PRP
       cache is checked for a non-zero offset. The fetch then ends with
       ``list_err`` and ``list_offset_err``, no second list page is read,
       and ``cmd_exec`` takes status 13h in place of 04h into its status
       collection
     - ``list_offset_bad``, ``list_offset_err`` (``prp_walker``) and one bit
       of ``issue_note_status`` (``cmd_exec``)

Revision B changes ``cmd_exec.v`` in three one-line hunks (the
``list_offset_err`` input, the ``STATUS_PRP_OFFSET`` constant and the status
select in ``ISSUE_LIST_WAIT``) and ``nfe.v`` in three (one wire and two port
connections). An edit of ``cmd_exec.v`` within three lines of those places
stops ``make`` until the patch is made again on the new file. The two
patches share no file under ``rtl/``.

The third flop of revision B was found by synthesizing the changed modules
alone. In the base, ``issue_note_status`` holds only 00h, 02h and 04h, so
synthesis keeps two of its bits. 13h needs one more, since its bits 0 and 4
are always equal. The cell counts of each module synthesized alone, with the
flow's Liberty, dont-use list and ABC area script (``slot_mgr`` by ``make
reva-claim-path``, the other two by hand with the same Yosys commands), are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - module
     - base
     - revision
     - flops added
   * - ``slot_mgr`` (A)
     - 722
     - 822
     - 0
   * - ``prp_walker`` (B)
     - 4,518
     - 4,512
     - 2
   * - ``cmd_exec`` (B)
     - 15,231
     - 15,227
     - 1

ABC maps each module anew, so revision B's few gates (about 25 by count of
the new expressions) are lost in the scatter of the mapping. These are
estimates of what each ECO adds, since the ECO copies the changed cones into
the routed base and repair adds buffers.

New cases and the base RTL
--------------------------

Each testbench patch adds a case to one existing run. ``make
reva-base-fails`` and ``make revb-base-fails`` build the patched testbench
and model against the repository's RTL (``build/REV/base``), run that one
run, and pass only when it fails with the case's own message. Both passed
(27 minutes each, two in parallel, mostly the testbench build).

Revision A's case in ``edge_cases`` holds the transfer of a 512-byte Get Log
Page at the back end, submits five 4 KB Reads whose chunks wait at the back
end for their data, reads the credit count over the ring until it settles,
and then lets the admin transfer go. It repeats this with Writes, whose
chunks wait before their DONE. With the reserve the chunks hold 30 slots and
the admin transfer completes. On the base RTL
(``build/reva/base_fails_logs/edge_cases.log``)::

   BENCH FAIL 32 Read chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Read chunks held the others
   BENCH FAIL 32 Write chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Write chunks held the others
   BENCH FAIL 4 rules missed
   reva-base-fails: the new case fails on the base RTL

Revision B's case in ``errors`` puts an offset into the first entry of a
list, a later entry, an entry in a chained list page and the pointer to that
page, one command each with a random command beside it. The model fails any
data read, memory write or back-end chunk of such a command. The base RTL
drops the offset and reads the data of the first command
(``build/revb/base_fails_logs/errors.log``)::

   BENCH FAIL MRd 000000020001f088 of cid 0018 after its PRP offset error
   [56052000] %Fatal: nfe_ref.sv:42: Assertion failed in nfe_ref_pkg.fail
   revb-base-fails: the new case fails on the base RTL

Testbench and function checks
-----------------------------

After the path changes in ``cmd_exec``, ``cpl_align``, ``host_dma`` and
``queue_mgr`` came into the RTL, ``make reva-bench``, ``make revb-bench``,
``make reva-base-fails`` and ``make revb-base-fails`` were run again on it.
Both patched benches pass all twelve runs, with 275 page cycles and mixed
figures of 329 (A) and 310 (B), and each new case still fails on the base
RTL with the lines quoted below. The function checks and the figures in the
rest of this section are from the RTL of commit 0e616ad.

``make reva-bench`` and ``make revb-bench`` build the patched testbench on
the patched RTL and run all twelve runs. Their logs are kept in
``build/REV/bench_logs``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - revision
     - runs passed
     - page cycles
     - mixed page cycles
     - time
   * - A
     - 12 of 12
     - 275
     - 329
     - 25 minutes
   * - B
     - 12 of 12
     - 275
     - 310
     - 26 minutes

The mixed figure of the base is 310. With the reserve, Read and Write
chunks share 30 slots, which costs 19 cycles a page in mixed traffic and
nothing in either direction alone.

The function checks of the sign-off command (``make reva-function`` and
``make revb-function``, ``--only lock,design,bench,coverage,mutants`` on one
core each) ran on the final patches (``build/REV/signoff_function``). Both
give five passes, and the survivors are the base's.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 14 22

   * - revision
     - lines
     - branches
     - mutants (all / control)
     - mixed page cycles
     - survivors
   * - A
     - 99.08%
     - 98.06%
     - 90.0% / 95.0%
     - 329
     - 1, 6, 15 (all), 97 (control)
   * - B
     - 99.08%
     - 98.00%
     - 90.0% / 95.0%
     - 310
     - 1, 6, 15 (all), 97 (control)

Each took 1 hour 53 minutes, most of it in the three testbench builds.

Claim path of revision A
------------------------

The free-slot count and the mask lie on the one-cycle claim. ``make
reva-claim-path`` synthesizes the base and revision A with the flow's
settings and times both by OpenSTA at the slow corner with no wire load,
as the whole block and as ``slot_mgr`` alone. Its lines, from a run on the
same RTL and synthesis settings (``build/reva/claim_path_run2.log``)::

   base: worst start u_slot_mgr.busy[10]$_DFF_PN0_ end u_slot_mgr.credit_count[5]$_DFF_PN0_ arrival 4.609 slack 2.443
   reva: worst start u_slot_mgr.busy[21]$_DFF_PN0_ end u_slot_mgr.credit_count[5]$_DFF_PN0_ arrival 4.650 slack 2.412
   unit_base: worst start credit_seen$_DFF_PN0_ end credit_count[5]$_DFF_PN0_ arrival 2.134 slack 4.906
   unit_reva: worst start busy[0]$_DFF_PN0_ end _1388_ arrival 2.302 slack 4.755
   slot_mgr cells: 722 base, 822 revision A

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - worst path through the claim, no wires
     - base (ns)
     - revision A (ns)
     - difference (ns)
   * - ``slot_mgr`` alone
     - 2.134
     - 2.302
     - +0.168
   * - whole block
     - 4.609
     - 4.650
     - +0.041

ABC maps the whole block anew on every change, so its figure mixes the
reserve with a different mapping of the rest of the claim, and the
``slot_mgr`` figure is taken as the reserve's delay. With 0.3 ns for the
detour of ECO cells placed beside ``slot_mgr``, revision A needs 0.168 +
0.3 = 0.47 ns of setup slack on the claim in the base at the slow corner.
The base's claim has +0.064 ns after placement (place 15, at sign-off's
layer RC), so revision A on the present base would leave the claim at about
-0.40 ns. The 2.0 ns that the specification asks of the routed base (NFE
specification, Data paths) is not there yet (signoff/pending,
``slot_claim_slack``), and revision A's timing rests on it, or on repair of
the claim by the revision's own stage. All these figures are estimates,
with no wires in the synthesis and placement estimates in the base.

Make without the revisions, and a patch that does not apply
-----------------------------------------------------------

The Makefile reads ``eco/eco.mk`` with ``-include``. In a copy of the
project without ``eco/``, ``make -n`` of ``function``, ``ci``,
``fourstate`` and ``signoff`` gives the usual commands, and ``make
reva-bench`` stops with ``No rule to make target``. With ``include`` in its
place every target had stopped on the missing file.

In a copy of the project with one context line of the ``cmd_exec.v`` hunk of
``revb.patch`` changed, as an edit beside it would do, ``make revb-copy``
stops::

   patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d build/revb/src < eco/revb.patch
   1 out of 3 hunks FAILED -- saving rejects to file rtl/cmd_exec.v.rej
   make: *** [eco/eco.mk:23: build/revb/src/.patched] Error 1

``make revb-base-fails`` stops the same way at ``eco/eco.mk:33``. No
``.patched`` mark is written, so the next ``make`` applies the patch again.

Sign-off configurations
-----------------------

``signoff/nfe_reva.toml`` and ``signoff/nfe_revb.toml`` include the locked
``signoff/nfe.limits.toml`` and the power sources. Revision B also includes
the base's coverage exclusion. Revision A carries its own, since its round
robin runs over ``eligible`` in place of ``request``. The ``[frozen]`` table
starts from the base's routed database (``$build/$final.odb``, set with
``-D build`` and ``-D final`` as for ``nfe``) and keeps ports, pin shapes
and order, the outline, the clock tree and the TopVia1 and TopMetal1 wiring
of the grid. Revision B lists its three new flops under ``except``, each a
new sink of the clock tree. Two goals bound ``cells_added`` at 200 and
``cells_moved`` at 2% of ``placed_cells``. The revision's stage has to write
``build/REV/synth.v``, ``final.odb`` and ``final.gds``, which ``[files]``
names.

``signoff run signoff/nfe_REV.toml --only lock,design`` passes on both
(``build/REV/signoff_config``)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s

With ``frozen`` and ``goals`` added and ``-D build=build/int5`` (route 1),
both fail, since no revision database exists::

   error run: files.odb: there is no file build/reva/final.odb
   error cells_added: this run measured no figure cells_added; it has none

Layout stage on route 1
-----------------------

``eco/revision.tcl`` (``make reva-layout`` or ``make revb-layout``, with
``BASE_BUILD`` naming the base's build and ``BASE_COMMIT`` its RTL) makes a
revision from the base's routed database. It synthesizes the base and the
patched RTL with the flow's settings, simulates both netlists and the
database with 1,024 random patterns cut at flops, SRAMs and ports, and
stops unless the database matches the base RTL at every cut. The register
inputs whose function changed are found by simulation, and each input
judged unchanged is proved so by ABC, since the admin reserve shows only
with 30 of 32 slots busy and simulation alone missed it. Where one or two
nets of the base, changed in place, cover every changed input (proved by
ABC), only those are edited. Otherwise the patched cones are copied in,
reusing nets proved equal, and the gates left dead are removed. New flops
are scan flops on the nearest free-running ``clk_core`` leaf with at most
six sinks, stitched into the nearest core chain. New cells go into gaps of
filler, every other cell is locked, only touched nets lose their wires, and
the incremental global route and ``detailed_route`` follow.

It ran on route 1 (``BASE_BUILD=build/int5``, ``BASE_COMMIT=b37e6af``, two
threads), whose ``slot_mgr``, ``prp_walker``, ``cmd_exec`` and ``nfe``
equal those of commit 0e616ad. Figures at placement estimates are those of
the flow before its layer RC was set from sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - revision A
     - revision B
   * - register inputs changed
     - 66, all in ``slot_mgr``
     - 96
   * - method
     - ``request[0]`` and ``request[1]`` replaced by ``request & spare`` at
       five loads each, proved
     - no one or two nets found; cones copied
   * - cells added, dead removed
     - 122, 0
     - 261, 220 (three new flops)
   * - base cells moved
     - 0 of 82,302
     - 0 of 82,082
   * - nets rerouted
     - 162
     - 662
   * - router violations
     - 0 (878 after the first pass, 0 after the fifth)
     - 0 (5,822 after the first pass)
   * - antenna nets
     - 5, those of the base
     - 11 (6 new)
   * - setup through the new cells, placement estimate
     - -0.256 ns (``credit_count[5]``)
     - -13.28 ns (``entry_error``)
   * - ``signoff --only equiv``
     - PASS, 6 of 6
     - FAIL, 17 of 14,878 registers
   * - ``signoff --only frozen``
     - PASS, cells_added 122, cells_moved 0
     - PASS

Each detailed route took about 63 minutes, 27 of them in pin access, and
both GDS files streamed without error.

Revision B is not usable yet. Its 17 failing registers are
``u_cmd_exec.note_xfer[*]``, which the base's tree stage moved onto a copy of
their clock gate (``u_icg_lo_5``) that the synthesized netlist does not
have, so the script never updated that copy's enable. Its cones are copied
without repair, so one unbuffered net drives all 64 ``entry_error`` flops,
and it adds 261 cells against the limit of 200 and six antenna nets. The
equivalence runs compared against the patched synthesis with ABC's buffers
still in. Revision A was made by an earlier copy of the script, and the
script as committed (search order, two speed changes, comments) has not run
end to end.

Not run
-------

- Both revisions have a layout on route 1 only, which is not the base that
  is to be signed off. On them only ``equiv`` and ``frozen`` have run.
  Gate-level simulation, goals, timing with extracted parasitics, DRC, LVS,
  antenna and the scan shift of the new chain positions have not.
- The base has no routed database that passes sign-off, so the start of both
  revisions is not fixed yet.
- ``make reva-claim-path`` was not repeated on the final patch.
- The base-fails runs of both revisions and ``make revb-bench`` ran before
  the specification text of the patches was last corrected. Their RTL,
  testbench and model hunks are those of the final patches.
