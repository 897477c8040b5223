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
in ``cmd_exec``, ``cpl_align``, ``host_dma`` and ``queue_mgr``, and to that
of commit b342ab1, on which the benches, the base-fails runs and the claim
path were run again.

The runs below are of the patches alone, up to the last section, which
builds both revisions to layout on route 1.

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

Patches on the RTL of commit b342ab1
------------------------------------

The RTL of commit b342ab1 carries four timing changes in ``cmd_exec`` and
``prp_walker``: the transfer pick a cycle early, ``event_high`` stepped from
registered ANDs, a capture register at the hi command store and
``move_end_valid`` taken from its flag. Neither patch touches their lines.
Both apply to it as committed with ``--fuzz=0``. Revision B's hunk at
``ISSUE_LIST_WAIT`` in ``cmd_exec.v`` lands 88 lines below its place in the
patch and the specification hunks of both patches 226 lines below, which
``patch`` allows without fuzz, so neither patch was made again.

The bench, base-fails and claim-path targets were run on this RTL, one after
the other with ``THREADS=2``. Their logs are in ``build/REV/src/build/bench``,
``build/REV/base/build/bench`` and ``build/reva``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - command
     - result
     - time
   * - ``make reva-bench``
     - 12 of 12 runs pass
     - 21 minutes
   * - ``make revb-bench``
     - 12 of 12 runs pass
     - 23 minutes
   * - ``make reva-base-fails``
     - ``edge_cases`` fails on the base RTL with the case's message
     - 26 minutes
   * - ``make revb-base-fails``
     - ``errors`` fails on the base RTL with the case's message
     - 24 minutes
   * - ``make reva-claim-path``
     - ``slot_mgr`` alone +0.168 ns, whole block +0.166 ns
     - 6 minutes

The workload run of each patched bench prints the same figures as on commit
0e616ad:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - revision
     - ``page_cycles``
     - ``mixed_page_cycles``
   * - A
     - 275
     - 329
   * - B
     - 275
     - 310

On the base RTL the two new cases fail as before
(``build/reva/base/build/bench/edge_cases.log`` and
``build/revb/base/build/bench/errors.log``)::

   BENCH FAIL 32 Read chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Read chunks held the others
   BENCH FAIL 32 Write chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Write chunks held the others
   BENCH FAIL 4 rules missed
   reva-base-fails: the new case fails on the base RTL

   BENCH FAIL MRd 000000020001f088 of cid 0018 after its PRP offset error
   [56052000] %Fatal: nfe_ref.sv:42: Assertion failed in nfe_ref_pkg.fail
   revb-base-fails: the new case fails on the base RTL

``make reva-claim-path`` printed::

   base: worst start u_slot_mgr.busy[9]$_DFF_PN0_ end u_slot_mgr.credit_count[5]$_DFF_PN0_ arrival 5.531 slack 1.519
   reva: worst start u_slot_mgr.busy[0]$_DFF_PN0_ end u_slot_mgr.credit_count[5]$_DFF_PN0_ arrival 5.697 slack 1.365 same start u_slot_mgr.busy[9]$_DFF_PN0_ end u_slot_mgr.credit_count[5]$_DFF_PN0_ arrival 5.529 slack 1.520
   unit_base: worst start credit_seen$_DFF_PN0_ end credit_count[5]$_DFF_PN0_ arrival 2.134 slack 4.906
   unit_reva: worst start busy[0]$_DFF_PN0_ end _1388_ arrival 2.302 slack 4.755 same start credit_seen$_DFF_PN0_ end credit_count[5]$_DFF_PN0_ arrival 2.155 slack 4.903
   slot_mgr cells: 722 base, 822 revision A

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - worst path through the claim, no wires (ns)
     - 0e616ad base
     - 0e616ad A
     - difference
     - b342ab1 base
     - b342ab1 A
     - difference
   * - ``slot_mgr`` alone
     - 2.134
     - 2.302
     - +0.168
     - 2.134
     - 2.302
     - +0.168
   * - whole block
     - 4.609
     - 4.650
     - +0.041
     - 5.531
     - 5.697
     - +0.166

``slot_mgr.v`` is the same in both commits, and so is the figure taken as
the reserve's delay. The 0.47 ns of setup slack that revision A needs on the
claim in the base is unchanged. Like those of commit 0e616ad, these figures
are estimates without wires.

The whole block's base path grew by 0.92 ns although ``slot_mgr`` did not
change. To tell a change of tools from one of mapping, the RTL of commits
0e616ad and e9b462c (the one before the four changes) was synthesized by hand
with the same flow command and timed by ``eco/claim_path.tcl``
(``build/reva/check_COMMIT``). 0e616ad gives 4.609 ns again, as recorded, and
e9b462c 4.975 ns. The figure therefore follows ABC's mapping of the flat
block as other units change. Much of it is the buffers of ABC's ``buffer -c``
step, which the floorplan removes (``REMOVE_ABC_BUFFERS``). They are 24 of
the 50 cells of the path on 0e616ad (2.72 ns) and 27 of 54 on b342ab1 (3.54
ns). The whole block's slack of +1.519 ns without wires is thus no measure of
the placed claim, and it is not compared with the 2.0 ns asked of the routed
base.

The specification text of revision A still quotes the whole-block figures of
commit 0e616ad (4.609, 4.650 and 4.435 ns). Its conclusion rests on the
``slot_mgr`` figures, which hold. The patch was left as it is, since a patch
is made again only where its context lines change.

Not run on this RTL: the function checks of the sign-off command (``make
reva-function`` and ``make revb-function``, about two hours each), the layout
stage of either revision, and the synthesis of ``prp_walker`` and
``cmd_exec`` alone for revision B's cell counts.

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
with 30 of 32 slots busy and simulation alone missed it.

The tree stage gives a clock gate a copy in each further column and band of
the array that its registers reach (``u_cmd_exec.u_gate_note.u_icg_lo_5``
is one of ``u_cmd_exec.u_gate_note.u_icg``), and the synthesized netlists
have only the original. The stage finds every gate of the database that the
netlist lacks through the registers that it clocks, and takes it as a copy
of the gate that clocks those registers in the netlist once its enable,
test enable and clock source are shown to be the original's. A gate that is
neither stops the stage. A changed input of a gate is changed at all its
copies, and a new register that the patched netlist clocks through a gate
is put on a leaf below that gate or one of its copies. Route 1 has 147
copies of 105 gates.

The changed inputs are taken in groups that share gates of the base. In
each group a few nets of the base (sites) are given new functions at the
gates whose every path ends at a changed input, each new function being a
patched net or the site's old value gated by one. Sites are chosen one at a
time, each the one that puts right the most inputs. Where few patterns
decide a site, many unrelated nets fit them, so a function that leaves the
old value alone on the other patterns is tried first. Each step is proved
by ABC before the next is searched, and a step that fails its proof gives
way to the next candidate. The inputs left over get the patched cones,
copied on nets of the base proved equal, and the gates left dead are
removed.

New flops are scan flops on the nearest free-running ``clk_core`` leaf with
at most six sinks, stitched into the nearest core chain. New cells go into
gaps of filler while every other cell is locked. A new net with more than
eight loads is then split under buffers, and the driver of a new net over a
slew, capacitance or fanout limit at placement estimate is sized up, for at
most three rounds. Buffers and cells that grew take gaps of filler like the
others and count among the added cells. ``repair_design``, limited to the
new nets by ``dont_touch`` on all others, was tried first and stopped with
ORD-2018 (pin not found) in a trial on revision B once it changed a net. Only
touched nets lose their wires, and the incremental global route and
``detailed_route`` follow.

Both revisions were made by the committed script, one after the other, on
route 1 (``BASE_BUILD`` naming the build ``int5``, ``BASE_COMMIT=b37e6af``,
two threads),
whose ``slot_mgr``, ``prp_walker``, ``cmd_exec`` and ``nfe`` equal those of
commit 0e616ad. ``signoff run signoff/nfe_REV.toml --only
equiv,frozen,goals -D copy=build/REV_layout -D build=BASE_BUILD`` judged
each. Route 1 is not the base that is to be signed off, so these figures
show the stage at work and are not the revisions' results. Figures at
placement estimates are those of the flow before its layer RC was set from
sign-off's extraction, and they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - revision A
     - revision B
   * - register inputs changed
     - 66, all in ``slot_mgr``
     - 96, and the enable of one gate copy
   * - method
     - ``request[0]`` and ``request[1]`` replaced by ``request & spare`` at
       five loads each, proved
     - five sites in two groups, proved. Cones copied for the three new
       flops and ``note_status[4]``
   * - cells added (of them by repair), dead removed
     - 122 (none), 0
     - 54 (1 sized up, no buffer), 2. Three flops among them
   * - base cells moved
     - 0 of 82,302
     - 0 of 82,300
   * - nets rerouted, by the stage and by ``frozen``
     - 162, 274
     - 124, 287
   * - router violations
     - 0 (878 after the first pass)
     - 0 (1,606 after the first pass)
   * - antenna nets
     - 5, those of the base
     - 9, of them 4 new (``scan_en``, ``net8491``, ``net8547``,
       ``net8557``)
   * - new nets over a slew, capacitance or fanout limit, placement estimate
     - 0
     - 0
   * - worst setup through the new cells, placement estimate
     - -0.256 ns (``credit_count[5]``)
     - -1.121 ns (``list_offset_bad``)
   * - ``signoff --only equiv``
     - PASS, 6 of 6 items
     - PASS, 6 of 6 items
   * - ``signoff --only frozen``
     - PASS, 7 of 7 items
     - PASS, 8 of 8 items
   * - goal ``cells_added`` (at most 200)
     - pass, 122
     - pass, 54
   * - detailed route
     - 51 minutes, 24 of them in pin access
     - 58 minutes, 26 of them in pin access

The goal ``cells_moved_pct`` needs ``placed_cells``, which only a full run
measures, and the other goals of the locked limits need the bench and the
layout checks, so ``goals`` itself ends in error in these runs. Both GDS
files streamed without error.

Revision B: cause and fix
~~~~~~~~~~~~~~~~~~~~~~~~~

On its first run, revision B failed ``equiv`` on 17 registers::

   FAIL  equiv        5 of 6 items passed, 142 s
           fail registers: 17 of 14878 registers' next states differ from the synthesised netlist: u_cmd_exec.note_xfer[0], ...

The tree stage had moved these registers onto ``u_icg_lo_5``, a copy of
``u_cmd_exec.u_gate_note.u_icg``, and the stage changed only the
original's enable. With the copies found, the stage lists the copy's enable
with the original's and changes both::

   revision: 147 copies of 105 clock gates
   revision: 1 points of gate copies change with their originals: u_cmd_exec.u_gate_note.u_icg_lo_5/GATE

The first run also added 261 cells. Its 96 changed inputs formed one group,
joined through flops such as ``list_err`` that feed both units, and the
search took as its first step a net that matched the offset flag on all
1,024 patterns but not in function. The proof of the whole substitution
then failed, and every cone was copied, the 64 ``entry_error`` inputs each
with gates of its own, 36 inverters for nets found only inverted, and one
new net that drove all 64 flops (-13.28 ns at placement estimate). Groups now join only through gates, and each step is proved::

   revision: group of 19 points (u_prp_walker.region_busy[6]/D ...), 445 gates, 446 sites, 19 points put right by substitution: _007636_ {net _008169_} _085560_ {or _085317_} _023286_ {and_not _023120_}
   revision: group of 72 points (u_cmd_exec.note_status[4]/D ...), 1250 gates, 416 sites, 71 points put right by substitution: _032413_ {net _031904_} _091711_ {and_not _091417_}
   revision: 2 groups searched in 124 s, 2 substituted, 7 points left to copied cones

The first site in ``cmd_exec`` puts right 69 inputs, the 64
``entry_error`` inputs among them, at two loads of the base, so the base's
own buffers still drive those flops and no new net has more than two loads
outside the new cells. The repair then sized one gate whose wire had grown
in the search for filler::

   revision: revb_cell_20 sized from sg13g2_nor4_1 to sg13g2_nor4_2
   revision: cells added 54 (0 by repair), cells removed 2, cells moved 0 of 82300, nets rerouted 124, router violations 0, antenna nets 9, new pins over a limit 0

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - revision B on route 1
     - first run
     - committed script
   * - cells added, dead removed
     - 261, 220
     - 54, 2
   * - nets rerouted by the stage
     - 662
     - 124
   * - new antenna nets
     - 6
     - 4
   * - worst setup through the new cells, placement estimate
     - -13.28 ns
     - -1.121 ns
   * - ``equiv``
     - FAIL, 17 registers
     - PASS
   * - detailed route
     - 81 minutes
     - 58 minutes

The worst path through the new cells starts at ``u_cpl_align.al_data[7]``
and reaches the offset check through two of the base's hold buffers
(``hold12442`` and ``hold12443``, 1.85 ns), because the stage takes the
nearest net proved equal and the nets behind the hold buffers are equal to
``al_data``. The next three endpoints (``issue_note_status[2:0]``, -0.904
ns and better) lie on the new status select of ``cmd_exec``.

Revision B with equal nets ranked by arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a trial of the stage, the base nets proved equal to a patched net, or to
its inverse, were ranked by the latest arrival at their driver at the slow
corner and placement estimate. One nanosecond counted as 1 mm of distance
from the new gate, and each load over six still counted as 20 um. A net
driven from a port took the earliest arrival at its loads. Every choice was
proved by ABC as before. Revision B was made again end to end on route 1
with the same arguments and two threads, and judged by ``signoff run
signoff/nfe_revb.toml --only equiv,frozen -D copy=build/revb_layout -D
build=BASE_BUILD`` (``build/signoff_revb2``)::

   PASS  equiv        6 of 6 items passed, 109 s
   PASS  frozen       8 of 8 items passed, 196 s

The offset check now reads ``al_data`` at its flops, ahead of
``hold12442`` and ``hold12443``, but its worst setup at placement estimate
fell from -1.121 ns to -4.838 ns, and it became the worst path of the block
(``build/revb_layout/reports/7_revb_setup.rpt``)::

   0.426    3.655 v u_cpl_align.al_data[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.301    3.956 ^ revb_cell_15/Y (sg13g2_inv_1)
   1.568    5.524 v revb_cell_17/Y (sg13g2_nand4_1)
   2.257    7.781 ^ revb_cell_19/Y (sg13g2_nor2b_1)
   1.674    9.455 v revb_cell_21/Y (sg13g2_a21oi_2)
   2.718   12.173 ^ revb_cell_32/Y (sg13g2_o21ai_1)
   1.944   14.117 v revb_cell_34/Y (sg13g2_a21oi_1)
   0.028   14.146 v u_prp_walker.list_offset_bad$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

The 2.4 ns saved ahead of the check is lost inside it. The ``al_data``
flops are placed about 650 um below the PRP walker's logic, and the base
carries the bits over that distance through its own ``sg13g2_buf_8`` wire
buffers. New cells are placed at the centre of the cells that they connect,
so with inputs at the flops the gates of the check are spread along the way
(``revb_cell_17`` at y = 336 um, ``revb_cell_34`` at y = 1,274 um). The
cells of the worst path lie about 3 mm apart in all, mostly driven by
size-1 gates. Four pins of new nets stay over the 2.51 ns slew limit (up to
3.38 ns) after the sizing rounds. The new flops also moved onto another leaf
(``clk_core_delay_459_net``), whose clock reaches ``list_offset_bad`` 0.28
ns earlier.

The rank counts the arrival at a net's driver and not the wire from there
to the new gates, so it favours a net at the far end of a buffered route.
It was therefore not kept, and ``eco/revision.tcl`` still takes the nearest
equal net. ``build/revb_layout`` now holds the trial's layout, with its
change to the script in ``revision_arrival.diff``. The log and timing
reports of the committed script's run are in ``build/revb_layout_nearest``. A
better change would leave the check's gates where the nearest net places
them and bring the early net there through a buffer of its own, or add the
wire to that place to the rank.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - revision B on route 1
     - nearest equal net (committed script)
     - earliest arrival (trial)
   * - cells added, dead removed
     - 54 (1 sized up), 2
     - 54 (2 sized up), 2
   * - nets rerouted by the stage
     - 124
     - 119
   * - router violations
     - 0 (1,606 after the first pass)
     - 0 (1,805 after the first pass)
   * - antenna nets
     - 9, of them 4 new
     - 7, of them 3 new (``scan_en``, ``_029403_``, ``revb_net_7``)
   * - new pins over a limit, placement estimate
     - 0
     - 4, all slew
   * - worst setup through the new cells, placement estimate
     - -1.121 ns (``list_offset_bad``)
     - -4.838 ns (``list_offset_bad``)
   * - worst setup of the block, placement estimate
     - -1.586 ns, as the base
     - -4.838 ns
   * - worst hold through the new cells, placement estimate
     - +0.324 ns (``list_offset_err``)
     - +0.344 ns (``list_err``)
   * - ``signoff --only equiv``
     - PASS, 6 of 6 items
     - PASS, 6 of 6 items
   * - ``signoff --only frozen``
     - PASS, 8 of 8 items
     - PASS, 8 of 8 items
   * - detailed route
     - 58 minutes
     - 52 minutes

The trial's GDS streamed without error. The goal ``cells_added`` was not
judged on the trial, and revision A was not made again, since the committed
script is unchanged.

Not run
-------

- Both revisions have a layout on route 1 only, which is not the base that
  is to be signed off. On them only ``equiv``, ``frozen`` and the goal
  ``cells_added`` have been judged. Gate-level simulation, the other goals,
  timing with extracted parasitics, electrical checks at sign-off, DRC, LVS,
  the antenna check of sign-off and the scan shift of the new chain
  positions have not run.
- Revision B's four new antenna nets are not mended, since the stage adds
  no diodes.
- The stage's errors for a gate of the database that is no copy, or a copy
  whose enable differs from its original's, have not been seen to fire: no
  such gate exists on route 1. The count of new nets over a limit was seen
  to count a planted pin.
- The base has no routed database that passes sign-off, so the start of both
  revisions is not fixed yet.
- On commit 0e616ad, ``make reva-claim-path`` was not repeated on the final
  patch, and the base-fails runs of both revisions and ``make revb-bench``
  ran before the specification text of the patches was last corrected.
  Their RTL, testbench and model hunks are those of the final patches. On
  commit b342ab1 all five ran on the final patches.
- The function checks have not run on the RTL of commit b342ab1.

Revision A on route 4
---------------------

``make reva-layout BASE_BUILD=build/r9m BASE_COMMIT=1bd8acc THREADS=3`` ran
the committed stage on route 4's final database (``route4.rst``, before its
repair). It gave::

   revision: 133 cells added (0 flops), 0 dead cells removed
   revision: 143 fillers removed, 0 of 85982 placed cells of the base moved
   revision: 173 touched nets lose their wires, 173 nets without a wire before detailed routing
   revision: detailed route 2877 s, 0 violations
   revision: 0 violations, 8 nets with antenna violations after routing

The run was stopped after that line, to free the machine for the repair of
route 4, so it has no antenna repair, GDS or sign-off. Revision B was not
run on route 4.

Revision A on eco 5
-------------------

``make reva-layout BASE_BUILD=build/r11 BASE_STAGE=7_eco THREADS=4`` (stage
of commit f95b568, the base's RTL from the working tree) ran the committed
stage on eco 5, route 4 repaired on its routed database (``eco.rst``), to
its GDS::

   revision: 66 points changed: {u_slot_mgr.claim_gnt[2]/D} {u_slot_mgr.claim_gnt[1]/D} ...
   revision: 135 cells added (0 flops), 0 dead cells removed
   revision: 145 fillers removed, 0 of 86297 placed cells of the base moved
   revision: 173 touched nets lose their wires, 173 nets without a wire before detailed routing
   revision: detailed route 3221 s, 0 violations
   revision: 0 violations, 8 nets with antenna violations after routing
   revision: 357 pins on new nets, 0 over a slew, capacitance or fanout limit at placement estimate

The revision stage has no antenna repair, so its 8 nets over the ratio
stand. Sign-off's frozen check of it against eco 5::

   signoff run signoff/nfe_reva.toml -D build=build/r11 -D final=7_eco -D copy=build/reva_layout --only frozen,goals -j 2
   PASS  frozen       7 of 7 items passed
   figures: cells_added 135, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 330

Ports, pins, pin order, outline, the clock tree and the TopVia1 and
TopMetal1 layers are unchanged. The goals check needs the figures of the
checks that this run left out (bench, size, placement) and could not be
judged in it. Revision B was not run on eco 5.

Revision B on eco 5
-------------------

``make revb-layout BASE_BUILD=build/r11 BASE_STAGE=7_eco THREADS=3`` (stage
of commit f95b568) ran the committed stage on eco 5 to its GDS::

   revision: 96 points changed: {u_prp_walker.region_busy[6]/D} ... {u_cmd_exec.note_status[4]/D} ...
   revision: 2 points of gate copies change with their originals: u_cmd_exec.u_gate_note.u_icg_hi_6/GATE u_cmd_exec.u_gate_note.u_icg_lo_6/GATE
   revision: group of 19 points (u_prp_walker.region_busy[6]/D ...), 434 gates, 429 sites, 19 points put right by substitution
   revision: group of 73 points (u_cmd_exec.note_status[4]/D ...), 1277 gates, 480 sites, 0 points put right by substitution: none
   revision: 2 groups searched in 57 s, 1 substituted, 79 points left to copied cones
   revision: cells added 226 (8 by repair), cells removed 164, cells moved 0 of 86133, nets rerouted 574, router violations 0, antenna nets 8, new pins over a limit 10

On route 1 the same patch added 54 cells. On the current RTL the 73 points
of ``cmd_exec``'s note status
found no substitution, so their cones were copied: 226 cells added, over
the 200-cell goal of its configuration, and 164 removed. Sign-off's
frozen check against eco 5::

   signoff run signoff/nfe_revb.toml -D build=build/r11 -D final=7_eco -D copy=build/revb_layout --only frozen -j 2
   PASS  frozen       8 of 8 items passed
   figures: cells_added 226, cells_removed 164, cells_resized 0, cells_moved 0, nets_rerouted 1152

Ports, pins, pin order, outline, the clock tree and the top layers are
unchanged and no base cell moved, but the cells_added goal (at most 200)
would fail. Its 8 antenna nets stand, and 10 new pins are over a limit at
placement estimate. No other check was run on it.

Diode rounds in the revision stage
----------------------------------

Both revisions on eco 5 left 8 nets over the antenna ratio, so the stage
now runs diode rounds after its route, as the repair on the routed base
does: filler is cleared round each gate over the limit, every other cell is
locked, ``repair_antennas`` places diodes, and only the nets that got them
are routed again. The diodes count among the cells added.

Revision A on eco 6 (``make reva-layout BASE_BUILD=build/r12
BASE_STAGE=7_eco THREADS=2``, stage of commit 728b83f)::

   revision: 135 cells added (0 flops), 0 dead cells removed
   revision: 145 fillers removed, 0 of 86209 placed cells of the base moved
   revision: detailed route 3221 s, 0 violations
   revision: antenna round 1 could not place its diodes (DPL-0036); its 11 diodes were taken out and the rounds end
   revision: cells added 135 (0 by repair), cells removed 0, cells moved 0 of 86209, nets rerouted 173, router violations 0, antenna nets 7

One diode of the 11 found no room, and the round took all of them out. The
stage now tries such a round again with the logic cells within 20 um of
each gate free to move, and where a diode still has no place it keeps the
diodes that sit legally and takes out only the others. No sign-off check
was run on this layout.

Revisions A and B on eco 7c
---------------------------

``make reva-layout BASE_BUILD=build/r15 BASE_STAGE=7_eco2 THREADS=6`` and
the same for revision B (stage of commit 791660d) ran side by side::

   revision A: 145 fillers removed, 0 of 86189 placed cells of the base moved
   revision A: detailed route 1565 s, 0 violations
   revision A: antenna round 1 could not place its diodes (DPL-0036); tried again with the logic cells near the gates free to move
   revision A: antenna round 1 could not place all its diodes (DPL-0036); 1 of 7 taken out
   revision B: 284 fillers removed, 0 of 86025 placed cells of the base moved
   revision B: detailed route 1707 s, 0 violations
   revision B: antenna round 1 could not place all its diodes (DPL-0036); 1 of 15 taken out

Both then stopped in the detailed route of the round (signal 6 in
``drt::io::GuideProcessor::coverPins``): the logic cells that the retry let
move had pins outside their nets' global-route guides, which the rounds do
not make again. The retry no longer moves cells, in this stage and in the
repair on the routed base, and a kept diode must lie within 10 um of a cell
of its net. That version has not been run. Neither revision has a layout
on eco 7c, and neither has a sign-off run on any base of the current RTL
beyond the frozen checks on eco 5.

The same stage (commit 4896d1e, kept diodes within 10 um) was run again on
eco 7c, by hand from a copy of the stage's script, side by side::

   revision A: detailed route 1604 s, 0 violations
   revision A: antenna round 1 could not place its diodes (DPL-0036); tried again with more room
   revision A: antenna round 1 could not place all its diodes (DPL-0036); 4 of 7 taken out
   revision B: detailed route 1671 s, 0 violations
   revision B: antenna round 1 could not place all its diodes (DPL-0036); 9 of 15 taken out

Both stopped again in ``GuideProcessor::coverPins`` (signal 6, an index
out of range in a pin's access points), this time with no cell moved: the
diodes kept from a round whose ``repair_antennas`` had failed never had
their nets' guides made again, so their pins lay outside them. A failed
round now takes all its diodes out and ends the rounds (commit 0daf8f7),
and the nets left over the limit go to the antenna stage
(``flow/antenna.tcl``, ``runs/eco.rst``), which each revision's layout now
runs after the revision stage, in a session of its own.

Revisions A and B on eco 7c's antenna stage
-------------------------------------------

``make reva-layout BASE_BUILD=build/r16 BASE_STAGE=7_antenna THREADS=4``
and the same for revision B (stages of commit 0daf8f7), side by side::

   revision A: 135 cells added (0 flops), 0 dead cells removed
   revision A: 145 fillers removed, 0 of 86189 placed cells of the base moved
   revision A: detailed route 1771 s, 0 violations
   revision A: antenna round 1, 3 diodes on 2 nets, detailed route 837 s, 0 violations
   revision A: cells added 138 (0 by repair), cells removed 0, cells moved 0 of 86189, nets rerouted 173, router violations 0, antenna nets 0, new pins over a limit 0
   antenna: 7_reva has 0 nets over the antenna limit
   revision B: 284 fillers removed, 0 of 86025 placed cells of the base moved
   revision B: detailed route 1929 s, 0 violations
   revision B: antenna round 1, 13 diodes on 6 nets, detailed route 912 s, 0 violations
   revision B: antenna round 2, 1 diodes on 1 nets, detailed route 929 s, 0 violations
   revision B: cells added 240 (8 by repair), cells removed 164, cells moved 0 of 86025, nets rerouted 574, router violations 0, antenna nets 0, new pins over a limit 10
   antenna: 7_revb has 0 nets over the antenna limit

Both revisions route with no violation and no antenna net, and move no
cell of the base. Revision A adds 138 cells (135 and three diodes), within
its goal of 200; revision B adds 240 (the copied cones, 8 repair buffers
and 14 diodes), over it. Revision B's 10 pins over a limit are its own
count at the placement estimate.

Patches on the RTL of commit d66af5a
------------------------------------

The RTL of commit d66af5a grants the staging banks by need (``stage_xbar``)
and reads two beats a bank ahead (``read_port``). Its testbench rings the
entries placed without a doorbell before a host waits for SQ room, and
waits for a ring gap after a ring reset. Neither patch touches those lines,
and both apply to it as committed with ``--fuzz=0``. The testbench hunks
land 181 lines (revision A) and 189 lines (revision B) below their places
in the patches and the specification hunks 355 lines below, so neither
patch was made again.

The four targets were run one after the other, each testbench built with two
Verilator jobs.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - command
     - result
     - time
   * - ``make reva-bench``
     - 12 of 12 runs pass
     - 16 minutes
   * - ``make reva-base-fails``
     - ``edge_cases`` fails on the base RTL with the case's message
     - 14 minutes
   * - ``make revb-bench``
     - 12 of 12 runs pass
     - 14 minutes
   * - ``make revb-base-fails``
     - ``errors`` fails on the base RTL with the case's message
     - 12 minutes

No run took more than 12 s of wall time. The workload runs print the
figures below. The base's row comes from the workload run of revision A's
base copy (``build/reva/base``), run by hand.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ``page_cycles``
     - ``mixed_page_cycles``
   * - base, with revision A's testbench
     - 275
     - 313
   * - revision A
     - 275
     - 313
   * - revision B
     - 275
     - 313

On this RTL the reserve costs no mixed cycles, where it cost 19 (310 to 329)
before the port-level repairs. Revision A's specification text now gives
313.

On the base RTL the new cases fail as before
(``build/reva/base/build/bench/edge_cases.log`` and
``build/revb/base/build/bench/errors.log``)::

   BENCH FAIL 32 Read chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Read chunks held the others
   BENCH FAIL 32 Write chunks hold slots at the back end, expected 30 with two slots kept
   BENCH FAIL an admin transfer found no slot while Write chunks held the others
   BENCH FAIL 4 rules missed
   reva-base-fails: the new case fails on the base RTL

   BENCH FAIL MRd 0000000200026004 of cid 0018 after its PRP offset error
   [117072000] %Fatal: nfe_ref.sv:47: Assertion failed in nfe_ref_pkg.fail
   revb-base-fails: the new case fails on the base RTL

The sign-off command's function checks on each patched copy of commit
798c128 (``make reva-function``, ``make revb-function``, two threads each) pass
lock, design, bench (17 of 17 items), coverage and mutants:

.. list-table::
   :header-rows: 1

   * - revision
     - lines (%)
     - branches (%)
     - mutants (%)
     - control mutants (%)
     - mixed_spec_page_cycles
   * - A
     - 98.5
     - 97.5
     - 90
     - 95
     - 311
   * - B
     - 98.6
     - 97.5
     - 90
     - 95
     - 311

Not run on this RTL: ``make reva-claim-path``, whose whole-block figures
follow ABC's mapping of the other units, the synthesis of ``prp_walker`` and
``cmd_exec`` alone for revision B's cell counts, and the layout of either
revision.
