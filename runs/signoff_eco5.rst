Sign-off of eco 5
=================

Eco 5 is route 4 repaired on its routed database (``eco.rst``, section
Eco 5, on route 4; folder r11). The full run on its final database
(``7_eco``, after its antenna rounds), main's configuration of commit
47e82ab::

   signoff run signoff/nfe.toml -D build=build/r11 -D final=7_eco -j 8 --record

ran for 9,041 s and gave::

   SIGNOFF FAIL nfe (not signed off): 26 passed; failed: antenna, slack, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_page_cycles=275 bench_mixed_page_cycles=310 synth_cells=52763
     die_area_um2=4.9777e+06 core_area_um2=4.8786e+06 cell_area_um2=1.9426e+06
     wire_length_um=9.1524e+06 power_mw=114.15 period_ns=7.5 setup_slack_ns=-0.39758
     hold_slack_ns=0.033952 timed_endpoints=96193 exceptions=6
     excepted_endpoints=33862 max_delays_ns=7.5

``runs/signoff.csv`` holds these figures (the run's ``--record``; route 4's
full run wrote the same file before it, ``route4.rst``).

Passed: lock, design, size, structure, placement, equiv, LVS (11 of 11),
bench (17 of 17), crossings (10 of 10), parasitics, corners, coverage,
grid, exceptions, clocks, constrained, sdc, power (114 mW on the workload
at typ, 39 mW of it in the clock), macros, routing (6 of 6), gatesim (24 of
24), IR drop (0.152%, 1.83 mV), mutants, rtl, DRC (3 of 3; the kit's SRAMs
are black boxes and density was not checked) and goals. Failed:

* slack: setup at slow -0.398 ns, ``u_be_if.u_bs.out_data[69]`` to
  ``u_cmd_exec.event_id[0]``, 43 of 32,490 endpoints, TNS -5.5 ns; hold,
  recovery and removal pass at every corner in both modes (worst hold
  +0.034 ns);
* electrical: four pins over the 300 fF capacitance limit at slow (worst
  ``fanout19838/X`` 341.4 fF, then ``fanout19847/X`` 333.7 fF), one at typ;
  no slew miss;
* antenna: four nets, all on Metal3 (net3498 at wire3501/A, ratio 261.81
  against 200, the one of route 4's five that eco 5 did not change;
  net19834 at ``lane_data[281]``/D, 212.67; ``_068314_`` at wire4655/A,
  218.27; net5054).

Against route 4's full run (``route4.rst``): setup -1.133 to -0.398 ns and
184 to 43 endpoints, hold -0.074 to +0.034 ns, 23 slew and 2 capacitance
misses to none and 4, five antenna nets to four; the other checks pass in
both.

The project's own checks on the same database: the clock report with the
SPEF of sign-off's parasitics check (``make clock-report CLOCK_STAGE=7_eco``)
gives 2.551 to 3.128 ns at slow (skew 0.577 ns, insertion over the 3.0 ns
limit), 1.635 to 2.046 ns at typ and 1.112 to 1.425 ns at fast, which pass;
``make scan-shift SCAN_NETLIST=build/r11/7_eco.v`` gives::

   SCAN SHIFT PASS: 10 chains, 15130 flops, 3670 shift cycles, 453 s
