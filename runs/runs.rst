Runs
====

Every run below is the project's flow (``make place``) on the RTL named, at the
slow corner (1.08 V, 125 C) in the flow's own timing mode, with ideal clocks,
5% OCV derates, 0.25 ns setup uncertainty and scan flops in. No run has a clock
tree yet, so hold, overflow and DRC are not measured.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - design area (um2)
     - utilization
   * - place 1
     - working tree before commit 4f2d1f3, NUM_TAGS 32
     - detailed placement
     - -3.723
     - -898.7
     - not run
     - not run
     - not run
     - 2,666,312
     - 46.0% at floorplan, 56% placed
   * - place 2
     - timing edits, round 1, NUM_TAGS 32
     - detailed placement
     - -5.247
     - -3550.1
     - not run
     - not run
     - not run
     - 2,663,692
     - 56% placed
   * - place 3
     - timing edits, round 2, NUM_TAGS 32
     - detailed placement
     - -3.230
     - -3996.0
     - not run
     - not run
     - not run
     - not recorded
     - 56% placed
   * - place 3a
     - as place 3, ``repair_design`` without gain buffering
     - detailed placement
     - -4.377
     - -6359.6
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - place 4
     - commit c45e3ff, NUM_TAGS 16
     - detailed placement
     - -3.200
     - -1868.2
     - not run
     - not run
     - not run
     - 2,687,619
     - 56% placed

The records of the runs that decided something are in ``place_first.rst`` and
``place_buffering.rst``. The layout picture ``place.png`` is of place 4. Its
worst endpoints by unit::

   u_be_if          -3.200  jobs_open[0]
   u_cmd_exec       -2.940  event_high[62]
   u_cpl_align      -2.450  al_mask[1]
   u_prp_walker     -2.300  slot_pending[19][1]
   u_tag_table      -2.260  dead[9]
   u_cq_writer      -1.970  stage_write_ptr[5]

The slot claim's worst path in place 4 has -1.398 ns of slack.
