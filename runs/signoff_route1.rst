Sign-off checks on route 1
==========================

Route 1 (``route.rst``) was taken through ``flow/final.tcl`` (fillers, nets
renamed apart from instances) and ``flow/stream.py``: the GDS has 260 cells
and 770,153 vias, with no cell missing. The sign-off command then ran in
parts, with ``-D build=build/int5``, so no run here is a sign-off:

* ``--only timing`` (whole group, ended in 1,155 s),
* ``--only layout,logic,decks`` (DRC and LVS had not ended when this record
  was written; power, IR drop, rtl and routing had not reported either),
* ``--only structure,crossings`` again after the entries of commit cbbe22a.

The function checks (bench, coverage, mutants) pass in CI on the same RTL,
and gatesim, goals, faults and the full run were not run.

.. list-table:: Results on route 1 (commit 45e97d3 flow, RTL b37e6af)
   :header-rows: 1

   * - check
     - result
     - figure
   * - size, placement, grid, macros, equiv
     - PASS
     - equiv with scan_en and scan_mode at 0
   * - structure, crossings
     - FAIL, then PASS with the entries of commit cbbe22a
     - 7 constant status bits and 4 unread keep bits listed; 10 crossing items
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - PASS (timing group: SIGNOFF FAIL on slack and electrical only)
     - the kit's extraction rules are nominal; sign-off scales capacitance by 1.12 and 0.88
   * - antenna
     - FAIL
     - 5 nets, ratios up to 515.9 against 200 (``route.rst``: 5 nets left after three rounds)
   * - slack
     - FAIL
     - setup func slow -2.203 ns, 1,297 of 31,918 endpoints, TNS -690.9 ns; hold fast -0.022 ns (20 endpoints), typ -0.012 ns (4); recovery in shift at slow -0.741 ns (187 endpoints)
   * - electrical
     - FAIL
     - slow corner: 226 pins over the slew limit, 55 over capacitance, 59 over fanout
   * - scan shift (``scripts/scan_shift.py`` on ``6_final.v``)
     - PASS
     - 10 chains, 14,875 flops, 3,606 shift cycles

Excerpts of the timing group::

   FAIL  slack
     setup/func/slow_1p08V_125C: -2.2032 ns, u_stage_xbar.bank_select[0]$_DFF_PN0_/Q
       to u_stage_xbar.bank0_lo.u_macro/A_ADDR[1]; 1297 of 31918 endpoints miss, by 690.9 ns in all
     hold/func/fast_1p32V_m40C: -0.021931 ns, u_stage_xbar.u_read_r1.order[3]$_DFFE_PN0P_/Q
       to u_be_if.u_rd.out_data[86]$_DFF_PN0_/SCD; 20 of 31367 endpoints miss
     recovery/shift/slow_1p08V_125C: -0.74053 ns, rst_core_n to
       u_prp_walker.cache_row[88]$_DFF_PN0_/RESET_B; 187 of 14875 endpoints miss
   FAIL  electrical
     slew/func/slow: 226 pins over; worst u_stage_xbar.u_read_r1.gen_entry[2].u_gate_lo.u_icg_lo_1/GATE
       4.612 ns (at most 2.507)
     capacitance/func/slow: 55 pins over; worst u_stage_xbar.u_read_r1.capture[2]$_DFF_PN0_/Q
       718.2 fF (at most 300)
     fanout/func/slow: 59 pins over; worst clkbuf_0_clk_ring_regs/X 32 (at most 8),
       clkbuf_0_clk_core_tap_channel_a_hi_free/X 16 (at most 8)

Where each class comes from
---------------------------

* Setup: the worst path is the one that grt 4 showed, into a channel A or B
  macro whose clock arrives early (cts 5 left the SRAM taps up to 0.4 ns before
  the flops). Cts 6 balances them again; it has not been routed.
* Electrical: the slew and capacitance misses sit on the enables of the clock
  gate copies (one enable net now reaches a gate in each part of the array)
  and on capture flops driving long nets across the array. Repair after the
  second global route was not followed by another ``repair_design``. The
  fanout misses are root buffers of the trees that the tree builder made
  under each tap (``clkbuf_0_*``), which the fanout limit of 8 binds too.
* Hold: 20 endpoints at the fast corner; the two worst go into scan inputs
  (SCD) of ``u_be_if.u_rd.out_data``; the flow repairs hold with a 0.03 ns margin on
  its own estimate, not on extracted wires.
* Recovery in shift: ``rst_core_n`` reaches the flops through the scan-mode
  bypass of the reset synchronizer (``rst_out_n = scan_mode ? rst_in_n :
  stage2``) and the whole reset tree. The path has not been traced further.
* Antenna: five nets that the third antenna round left.

None of these has been fixed on a routed database: the fixes need a new
clock tree or an ECO stage, and each full detailed route takes about an hour
plus half an hour for each antenna round.
