Sign-off checks on route 1
==========================

Route 1 (``route.rst``) was taken through ``flow/final.tcl`` (fillers, nets
renamed apart from instances) and ``flow/stream.py``: the GDS has 260 cells
and 770,153 vias, with no cell missing. The sign-off command then ran in
full on it::

   signoff run signoff/nfe.toml -D build=build/int5 -j 6 --out build/signoff/full_r1

(flow and configuration of commit a924940 apart from the ``final`` variable,
RTL of commit b37e6af). It ended after 3 h 10 min with::

   SIGNOFF FAIL nfe (not signed off): 25 passed; failed: gatesim, antenna,
   slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The run was made without ``--record``, so the ``record`` check fails for
want of a row in ``runs/signoff.csv``; ``make signoff`` now passes
``--record``.

.. list-table:: Results of the full run on route 1
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, structure, crossings, equiv, placement, grid,
       macros, parasitics, corners, clocks, sdc, constrained, exceptions
     - PASS
     - equiv and rtl compared with scan_en and scan_mode at 0
   * - bench, coverage, mutants, goals
     - PASS
     - ``bench_page_cycles`` 275 (at most 280); mutant survivors 1, 6, 15 and 97
       as before
   * - rtl
     - PASS
     - 6 of 6
   * - drc
     - PASS
     - 862 KLayout rules, 0 markers, 3 h 10 min into the run; density not
       checked, the SRAMs are black boxes
   * - lvs
     - PASS
     - 0 opens, 0 shorts, 0 port and device faults
   * - routing
     - PASS
     - 0 of 79,798 signal nets open, 0 shorts, 0 rule violations; wire length
       8,944,819 um, 696,591 vias
   * - power
     - PASS
     - 109.5 mW on the workload run, mode func, typ corner (internal 81.9 mW);
       100% of 279,959 pins annotated; activity from a run without cell delays
   * - ir
     - PASS
     - 0.083% on VDD (0.993 mV) and 0.072% on VSS (0.859 mV), static, from the
       333 and 296 feed points of ``signoff/power_sources.toml``
   * - antenna
     - FAIL
     - 5 nets, ratios up to 515.9 against 200 (``route.rst``: 5 nets left after three rounds)
   * - slack
     - FAIL
     - setup func slow -2.203 ns, 1,297 of 31,918 endpoints, TNS -690.9 ns;
       hold fast -0.022 ns (20 endpoints), typ -0.012 ns (4); recovery in
       shift at slow -0.741 ns (187 endpoints)
   * - electrical
     - FAIL
     - slow corner: 226 pins over the slew limit, 55 over capacitance, 59 over
       fanout; typ 19, 27 and 59; fast 8, 9 and 59
   * - gatesim
     - FAIL
     - 0 of 24: on the synthesized netlist only ``workload`` and ``sd_mode``
       pass, and only from the three random starts; on the final netlist 2
       of 48 runs pass
   * - record
     - ERROR
     - the run was made without ``--record``
   * - scan shift (``scripts/scan_shift.py`` on ``6_final.v``, not part of
       the command)
     - PASS
     - 10 chains, 14,875 flops, 3,606 shift cycles

Excerpts::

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
   FAIL  gatesim
     synth/test=workload: fails from ones: BENCH FAIL interrupt on vector 7 with no CQ entry before it
     synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL 16 commands outstanding,
       oldest cid 0002 opcode 02 on SQ 3
     synth/test=disable: fails from seed1, seed2, seed3, ones: BENCH FAIL CSTS.RDY never became 0
   PASS  ir
     drop/VDD 0.08275 % (at most 3), 0.993 mV at clkbuf_leaf_37_clk_core_tap_south_free

Where each class comes from
---------------------------

* Setup: the worst path is the one that grt 4 showed, into a channel A or B
  macro whose clock arrives early (cts 5 left the SRAM taps up to 0.4 ns before
  the flops). Cts 6 and 7 balance them again (``clock_tree.rst``).
* Electrical: the slew and capacitance misses sit on the enables of the clock
  gate copies (one enable net reaches a gate in each part of the array) and
  on capture flops driving long nets across the array. Repair after the
  second global route was not followed by another ``repair_design``, and
  sign-off scales the slow corner's capacitance by 1.12 over the flow's
  extraction. The fanout misses are root buffers of the trees that the tree
  builder made under each tap (``clkbuf_0_*``), which the fanout limit of 8
  binds too. Cts 7 and grt 6 address all three (``route.rst``).
* Hold: 20 endpoints at the fast corner; the two worst go into scan inputs
  (SCD) of ``u_be_if.u_rd.out_data``; the flow repairs hold with a 0.03 ns
  margin on its own estimate, not on extracted wires.
* Recovery in shift: ``rst_core_n`` reaches the flops through the scan-mode
  bypass of the reset synchronizer (``rst_out_n = scan_mode ? rst_in_n :
  stage2``) and a reset tree of ``sg13g2_buf_4`` cells driving 0.3 to 0.45 pF
  each, 0.7 to 1.0 ns a level. Grt 6 makes them ``sg13g2_buf_8`` (+0.29 ns of
  slack at global route).
* Antenna: five nets that the third antenna round left, long Metal2 and
  Metal3 wires into single gates (ratios 309 to 531).
* Gatesim: not traced. The RTL passes every run of the same bench, the
  Yosys-read RTL passes it in the mutant check, and equiv and rtl pass, but
  the synthesized netlist, simulated from Liberty cells without delay, fails
  ten of twelve runs from every start and two more from all ones. Among the
  differences between the RTL and the netlist runs are the cell models of
  flops and the clock gate (``sg13g2_slgcp_1``, whose latch the command
  models as an ``always_latch``) and the starting state of flops that the RTL
  leaves without reset; which of them causes the failures has not been found.
* Record: the run lacked ``--record``.

The repair on the routed database (``eco.rst``) was tried on this database.
