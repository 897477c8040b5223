Runs
====

Every run below is the project's flow on the RTL named, at the slow corner
(1.08 V, 125 C) in the flow's own timing mode, with 5% OCV derates, 0.25 ns
setup uncertainty and scan flops in. Placement runs use ideal clocks and
placement parasitics. Clock tree and global route runs use propagated clocks
and their stage's parasitic estimate, with hold at the fast corner. Route 1
is the first detailed route (``route.rst``). No figure here is sign-off's.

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

   * - place 5
     - commit 6cc086c (RTL of c45e3ff with constant-index writes), flow of 67c78dc
     - detailed placement
     - -3.868
     - -2291.8
     - not run
     - not run
     - not run
     - 2,687,905
     - 56% placed
   * - place 6
     - synthesis of place 5, ``place.tcl`` of commit 35a8b48
     - detailed placement
     - -3.551
     - -883.7
     - not run
     - not run
     - not run
     - 2,665,951
     - 55% placed
   * - cts 1
     - place 5, clock tree stage of commit 3e66af4
     - clock tree, setup and hold repair
     - -4.120
     - -3240.3
     - +0.029 (2,338 hold buffers)
     - not run
     - not run
     - not recorded
     - 61%
   * - grt 1
     - cts 1
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - 105,129 gcells after 2 passes, 95,185 after 5
     - not run
     - not recorded
     - 61%
   * - place 7
     - RTL timing and throughput changes (first set), columns 40 um apart
     - detailed placement
     - -1.071
     - -79.6
     - not run
     - not run
     - not run
     - not recorded
     - 56% placed
   * - place 8
     - second set of RTL changes, columns 160 um apart, east strip 240 um
     - detailed placement
     - -1.346
     - -7.3
     - not run
     - not run
     - not run
     - 2,691,416
     - 55% placed
   * - place 9
     - commit 3e66af4
     - detailed placement
     - -0.238
     - -4.452
     - not run
     - not run
     - not run
     - 2,691,516
     - 55% placed
   * - place 10
     - RTL of place 9, SRAM straps every 20 um per net
     - detailed placement
     - -0.280
     - -7.454
     - not run
     - not run
     - not run
     - not recorded
     - 55% placed
   * - cts 3
     - place 10, per-leaf balance (not kept)
     - clock tree, setup and hold repair
     - -0.452
     - not recorded
     - -0.431 (delay cells removed after hold repair)
     - not run
     - not run
     - not recorded
     - 61%
   * - grt 2
     - place 10 with the clock tree of cts 2, adjustments 0.65 0.5 0.15 0.15
     - global route, ten passes, stopped on overflow
     - not measured
     - not measured
     - not measured
     - 14,160 (Metal4 8,861)
     - not run
     - not recorded
     - 61%
   * - place 11
     - RTL of place 9, columns 320 um apart with no cells between them
     - detailed placement
     - -0.017
     - -0.033
     - not run
     - 4,419 in a trial route (206 with adjustments 0.4 0.25 0.1 0.1)
     - not run
     - 2,700,947
     - 55% placed
   * - place 12
     - as place 11 with rows in the gap
     - detailed placement
     - -0.724
     - -1.136
     - not run
     - 8,388 in a trial route
     - not run
     - not recorded
     - not recorded
   * - cts 4
     - place 11, gates not split, obstruction-aware tree
     - clock tree, stopped in repair
     - -2.951 before repair
     - -508.4 before repair
     - not measured
     - not run
     - not run
     - not recorded
     - not recorded
   * - place 13
     - commit b37e6af, floorplan of c21b1dd
     - detailed placement
     - +0.005
     - 0.000
     - not run
     - not run
     - not run
     - not recorded
     - 55% placed
   * - cts 5
     - place 13, clock tree stage of commit 62fad85
     - clock tree, setup and hold repair
     - -0.349
     - -3.044
     - +0.018
     - not run
     - not run
     - 2,953,936
     - 61%
   * - grt 3
     - cts 5, global route stage of commit 62fad85
     - global route and repair (diodes and database not finished in time)
     - -3.090 before repair
     - -786.0 before repair
     - -0.218 before repair
     - 245 after ten passes, 298 after repair
     - not run
     - not recorded
     - not recorded
   * - grt 4
     - cts 5, global route stage of commit c5e32c9
     - global route, repair, second global route
     - -0.736
     - -10.8
     - -0.172
     - 298 after repair
     - not run
     - 2,981,257
     - 61%
   * - cts 6
     - place 13, clock tree stage of commit a4ca60a
     - clock tree, setup and hold repair, SRAM taps balanced again
     - -0.130
     - -1.085
     - -0.016
     - not run
     - not run
     - 2,954,069
     - 61%
   * - grt 5
     - cts 6, global route stage of commit c5e32c9
     - global route, repair, second global route
     - -0.756
     - -67.7
     - -0.194
     - 323 after repair
     - not run
     - 2,980,514
     - 61%
   * - route 1
     - grt 4, route stage of commit c5e32c9
     - detailed route and antenna rounds (``route.rst``); full sign-off run
       (``signoff_route1.rst``)
     - -2.203 at sign-off
     - -690.9 at sign-off
     - -0.022 at sign-off
     - 
     - 0 router violations; sign-off drc passes, 5 antenna nets
     - 2,986,091
     - 61%
   * - cts 7
     - place 13, clock tree stage of commit c84a5d8, eight threads
     - tree, fanout split, repair, SRAM trim (``clock_tree.rst``)
     - -0.486
     - -0.965
     - -0.016
     - not run
     - not run
     - 2,956,504
     - 61%
   * - cts 8
     - as cts 7 at four threads, with the last pass of faster steps of
       commit 9faa0e3
     - as cts 7
     - -0.486
     - -0.965
     - +0.018
     - not run
     - not run
     - 2,956,498
     - 61%
   * - grt 6
     - cts 7, global route stage of commit c84a5d8
     - chain removal, reset trees, repair with margins, second global route
     - -1.080
     - -151.4
     - -0.100
     - 813 after repair
     - not run
     - 3,012,879
     - 62%
   * - route 2
     - grt 6, route stage of commit ee8182b, ten threads
     - first detailed route, stopped in pass 10 (``route.rst``)
     - 
     - 
     - 
     - 
     - 928 after pass 9
     - 
     - 
   * - eco 1
     - route 1's final database, draft of ``flow/eco.tcl``
     - repair with sign-off parasitics, reroute stopped after pass 6
       (``eco.rst``)
     - -1.116 (new nets at wire-load estimate)
     - -34.5
     - +0.031
     - 
     - 1,480 after pass 6
     - 
     - 
   * - place 14
     - commit 55efad0 (per-macro controls), layer RC of commit daef54e,
       channel partial blockages (build s6)
     - detailed placement
     - -1.100
     - -85.3
     - not run
     - not run
     - not run
     - 2,775,786
     - 57%
   * - cts 9
     - place 14, clock tree stage with the repeated last pass (build s6)
     - tree, fanout split, repair, SRAM trim (``place_rc.rst``)
     - -1.712
     - -972.8
     - +0.012
     - not run
     - not run
     - 3,040,273
     - 62%
   * - grt 7
     - cts 9, global route stage of commit 1c023ea (six threads)
     - first global route, electrical repair; stopped in setup repair after
       an hour
     - -2.060 after electrical repair (-3.802 before)
     - -631.9
     - -0.249 before repair
     - 358 in the first route
     - not run
     - 
     - 
   * - place 15
     - commit 0e616ad (read_port fix, frozen outline), build s7
     - detailed placement
     - -1.182
     - -92.2
     - not run
     - not run
     - not run
     - 2,775,651
     - 57% (46.1% at floorplan)
   * - cts 10
     - place 15, clock tree stage of commit 1c023ea (build s7, six threads)
     - tree, fanout split, repair, SRAM trim
     - -2.156
     - -781.3
     - -0.008
     - not run
     - not run
     - 3,033,959
     - 62%
   * - cts 11
     - place 15, parallel trunk legs and repaired gate enables (build ck1,
       four threads)
     - tree, repair, trim (``clock_tree.rst``)
     - -1.799
     - -156.2
     - -0.154
     - not run
     - not run
     - 
     - 
   * - cts 12
     - place 15, gates lifted onto their tap's net (build ck2)
     - stopped with STA-0341 (script edited while read), no database
     - 
     - 
     - 
     - not run
     - not run
     - 
     - 
   * - cts 13
     - place 15, nets estimated again after each balancing edit (build ck3)
     - tree, repair, trim
     - -1.919
     - -169.9
     - +0.014
     - not run
     - not run
     - 
     - 
   * - cts 14
     - place 15, gate copies per 440 um band of the west region (build ck4,
       commit 58b164a)
     - tree, repair, trim
     - -1.872
     - -160.5
     - +0.016
     - not run
     - not run
     - 
     - 
   * - place 16
     - commit cf1cb8f (restructured cmd_exec, cpl_align, host_dma and
       queue_mgr paths), build p2 of that branch, one thread
     - detailed placement
     - -0.180
     - -0.208
     - not run
     - not run
     - not run
     - 2,783,045
     - 57% (46.3% at floorplan)
   * - grt 8
     - cts 10, global route stage repairing at placement estimates (build r3,
       six threads)
     - global route after repair; route refused (overflow)
     - -3.146 in the stage's route, -3.386 in a new session's (-0.766 at
       repair)
     - -855.7, -997.6
     - -0.331
     - 137 in 117 gcells after repair (79 in the first route)
     - not run
     - 3,104,704
     - 64%
   * - grt 9
     - cts 10, global route stage repairing at the first route's parasitics
       read back (build r3b, six threads)
     - global route after repair; route refused (overflow)
     - -3.149 in the stage's route, -2.567 in a new session's (-1.853 at
       repair)
     - -863.3, -688.4
     - -0.559
     - 86 in 84 gcells after repair
     - not run
     - 3,088,661
     - 63%
   * - grt 10
     - cts 10, as grt 9 with nets renamed apart before the read-back (build
       r3c, six threads)
     - global route after repair; route refused (overflow)
     - -3.250 in the stage's route (-1.758 at repair)
     - -766.9
     - -0.297
     - 94 in 91 gcells after repair
     - not run
     - 3,096,931
     - 63%
   * - grt 11
     - cts 14 (new tree), global route stage of grt 10 (build r4, four
       threads)
     - global route after repair; route refused (overflow)
     - -3.084 in the stage's route (-2.684 before repair, -1.786 at repair);
       33 rebuffer cells in series on the worst path
     - -609.0
     - -0.085
     - 193 in 162 gcells after repair (216 in the first route)
     - not run
     - 3,090,588
     - 63%
   * - cts 15
     - place 16 (restructured RTL), tree of cts 14 (build r5, six threads)
     - tree, repair, trim
     - -0.400
     - -5.4
     - -0.036
     - not run
     - not run
     - 3,034,882
     - 62%
   * - grt 12
     - cts 15, global route stage of grt 11 (build r5, six threads)
     - stopped with a Tcl error after its second route, because
       ``flow/grt.tcl`` was edited while the run read it; no database
     - -0.604 at repair (-1.825 before repair)
     - -34.1 at repair
     - 
     - 372 in 288 gcells in the first route
     - not run
     - 
     - 
   * - grt 13
     - cts 15, global route stage with rebuffer chains removed after setup
       repair (build r5b, six threads)
     - global route after repair; route refused (overflow)
     - -1.560 in the stage's route (-0.604 at repair); worst path a command
       store read, 5.5 ns in the macro
     - -346.5
     - -0.505
     - 889 in 784 gcells after repair (372 in the first route)
     - not run
     - 3,100,048
     - 64%
   * - place 17
     - commit cf1cb8f RTL, PRP cache row facing the north band, channel C at
       80% density (build fp1, six threads)
     - detailed placement
     - -0.026
     - -0.057
     - not run
     - not run
     - not run
     - 2,780,124
     - 57% (46.3% at floorplan)
   * - place 18
     - as place 17 with the command store as the top row facing the north band
       and the PRP cache facing channel C (build fp2, four threads)
     - detailed placement
     - -0.187
     - -0.237
     - not run
     - not run
     - not run
     - 2,783,773
     - 57%
   * - place 19
     - planned rows, channels A and C 200 um (build ch1, four threads)
     - detailed placement
     - -0.673
     - -22.3
     - not run
     - not run
     - not run
     - 2,784,117
     - 57%
   * - place 20
     - rows of place 18, channel A 200 um (build c2, four threads)
     - detailed placement
     - -0.056
     - -0.150
     - not run
     - not run
     - not run
     - 2,784,785
     - 57%
   * - place 21
     - rows of place 19, RTL with the ``entry_error`` change (build e1, four
       threads)
     - detailed placement
     - -0.177
     - -1.139
     - not run
     - not run
     - not run
     - 2,784,230
     - 57%
   * - place 22
     - rows of place 20 with channel C also 200 um, RTL of place 21 (build e2,
       four threads)
     - detailed placement
     - -0.011
     - -0.022
     - not run
     - not run
     - not run
     - 2,787,648
     - 57%
   * - place 24
     - rows of place 21 with channel C 215 um and the backs of the pairs
       22.5 um apart, half density beside the CQ staging macro in global
       placement, RTL of place 21 (build m1, seven threads)
     - detailed placement
     - -0.325
     - -8.124
     - not run
     - not run
     - not run
     - 2,784,195
     - 57%
   * - place 25
     - as place 24 without the half density beside the CQ macro (build m2,
       seven threads)
     - detailed placement
     - -0.367
     - -1.163
     - not run
     - not run
     - not run
     - 2,784,736
     - 57%
   * - place 26
     - as place 24 with the reset ports bounded to 24 ns in the flow (build
       m3, five threads)
     - detailed placement
     - -0.325
     - -8.124
     - not run
     - not run
     - not run
     - 2,784,195
     - 57%
   * - place 27
     - as place 26 with channel C 230 um and the backs 15 um apart (build m4,
       seven threads)
     - detailed placement
     - -0.663
     - -19.530
     - not run
     - not run
     - not run
     - 2,782,998
     - 57%
   * - cts 16
     - place 16, north band taps in the band (build k1, four threads)
     - tree, repair, trim; clock 2.582 to 2.985 ns at slow (stage estimate)
     - -0.550
     - -12.2
     - -0.068
     - not run
     - not run
     - 3,034,603
     - 62%
   * - cts 17
     - place 17 (fp1)
     - tree, repair, trim
     - -1.156
     - -19.4
     - -0.043
     - not run
     - not run
     - 3,036,831
     - 62%
   * - cts 18
     - place 18 (fp2)
     - tree, repair, trim
     - -0.625
     - -11.7
     - -0.036
     - not run
     - not run
     - 3,040,463
     - 62%
   * - cts 19
     - place 19 (ch1)
     - tree, repair, trim
     - -0.976
     - -56.6
     - -0.016
     - not run
     - not run
     - 3,036,914
     - 62%
   * - cts 20
     - place 20, cells moved across rows (c2)
     - tree, repair, trim; clock 3.017 ns at slow (stage estimate)
     - -0.511
     - -188.6
     - +0.010
     - not run
     - not run
     - 3,044,727
     - 62%
   * - cts 21
     - place 19, cells moved across rows (c3)
     - tree, repair, trim; clock report slow 2.973/0.390, typ 2.082/0.284, fast
       1.576/0.312 ns, pass
     - -0.980
     - -56.8
     - -0.016
     - not run
     - not run
     - 3,036,805
     - 62%
   * - cts 22
     - place 21 (e1)
     - tree, repair, trim
     - -0.384
     - -129.2
     - -0.032
     - not run
     - not run
     - 3,035,905
     - 62%
   * - cts 23
     - place 22 (e2)
     - tree, repair, trim; clock 3.185 ns at slow (stage estimate)
     - -0.897
     - -17.2
     - -0.066
     - not run
     - not run
     - 3,043,858
     - 62%
   * - cts 25
     - place 24 (m1)
     - tree, repair, trim; clock 2.627 to 2.961 ns at slow (stage estimate)
     - -0.344
     - -1.8
     - +0.001
     - not run
     - not run
     - 3,035,760
     - 62%
   * - cts 26
     - place 25 (m2)
     - tree, repair, trim; clock 2.582 to 2.974 ns at slow (stage estimate)
     - -0.712
     - -5.4
     - +0.029
     - not run
     - not run
     - 3,037,335
     - 62%
   * - cts 27
     - place 26 (m3)
     - tree, repair, trim; clock 2.627 to 2.961 ns at slow (stage estimate)
     - -0.344
     - -1.6
     - +0.001
     - not run
     - not run
     - 3,035,604
     - 62%
   * - cts 28
     - place 27 (m4)
     - tree, repair, trim; clock 2.589 to 2.997 ns at slow (stage estimate)
     - -3.221
     - -92.2
     - -0.001
     - not run
     - not run
     - 3,038,745
     - 62%
   * - grt 14
     - cts 16 (k1)
     - global route after repair; route refused (overflow)
     - -2.023
     - -1432.7
     - -0.463
     - 1,541 in 1,441 gcells after repair (445 in the first route)
     - not run
     - 3,100,017
     - 64%
   * - grt 15
     - cts 17 (fp1)
     - global route after repair; route refused (overflow)
     - -1.706
     - -156.6
     - -0.533
     - 708 in 686 gcells after repair (376 in the first route)
     - not run
     - 3,095,211
     - 63%
   * - grt 16
     - cts 18 (fp2)
     - global route after repair; route refused (overflow)
     - -3.766 (``slot_mgr`` busy to the SD request)
     - -173.2
     - -0.186
     - 518 in 449 gcells after repair (267 in the first route)
     - not run
     - 3,098,246
     - 64%
   * - grt 17
     - cts 19 (ch1)
     - global route after repair; route refused (overflow)
     - -1.595
     - -104.0
     - -0.013
     - 9 in 9 gcells after repair (9 in the first route)
     - not run
     - 3,093,266
     - 63%
   * - grt 18
     - cts 20 (c2)
     - global route after repair; route refused (overflow)
     - -1.343
     - -48.1
     - -0.416
     - 21 in 21 gcells after repair (43 in the first route)
     - not run
     - 3,102,561
     - 64%
   * - grt 19
     - cts 21 (c3)
     - global route after repair; route refused (overflow)
     - -1.336
     - -93.2
     - +0.022
     - 7 in 7 gcells after repair (7 in the first route)
     - not run
     - 3,091,303
     - 63%
   * - grt 20
     - cts 22 (e1)
     - global route after repair; route refused (overflow)
     - -2.203
     - -57.7
     - -0.032
     - 11 in 9 gcells after repair (11 in the first route)
     - not run
     - 3,094,942
     - 63%
   * - grt 21
     - cts 23 (e2)
     - global route after repair; route refused (overflow)
     - -4.541
     - -122.1
     - -0.163
     - 31 in 28 gcells after repair (31 in the first route)
     - not run
     - 3,105,827
     - 64%
   * - grt 22
     - place 23 and cts 24 (RTL before the ``entry_error`` change, half
       density beside the CQ staging macro in global placement; build n1,
       four threads; place 23 -0.923 ns, cts 24 -0.962 ns)
     - global route after repair; route refused (overflow)
     - -1.251
     - -28.6
     - -0.030
     - 11 in 11 gcells after repair (11 in the first route)
     - not run
     - 3,100,148
     - 64%
   * - grt 23
     - cts 25 (m1)
     - global route after repair; route refused (overflow)
     - -1.169
     - -33.0
     - -0.010
     - 1 in 1 gcell after repair (1 in the first route)
     - not run
     - 3,092,010
     - 63%
   * - grt 24
     - cts 26 (m2)
     - global route after repair; route refused (overflow)
     - -1.092
     - -56.7
     - -0.024
     - 8 in 8 gcells after repair (8 in the first route)
     - not run
     - 3,093,729
     - 63%
   * - grt 25
     - cts 27 (m3)
     - global route after repair; route refused (overflow)
     - -1.167
     - -10.4
     - +0.029
     - 1 in 1 gcell after repair (1 in the first route)
     - not run
     - 3,070,227
     - 63%
   * - grt 26
     - cts 28 (m4)
     - global route after repair; detailed route started (route 3)
     - -1.125
     - -15.4
     - -0.002
     - none after repair (none in the first route)
     - see route 3
     - 3,083,802
     - 63%
   * - place 28
     - as place 27 with the reset bound of place 24 (main's flow; build m5,
       four threads)
     - detailed placement
     - -0.663
     - -19.530
     - not run
     - not run
     - not run
     - 2,782,998
     - 57%
   * - cts 29
     - place 28 (m5)
     - tree, repair, trim; clock 2.589 to 2.997 ns at slow (stage estimate)
     - -3.221
     - -108.8
     - -0.001
     - not run
     - not run
     - 3,039,015
     - 62%
   * - grt 27
     - cts 29 (m5), reset trees buf_8
     - global route after repair; route refused (overflow)
     - -1.170 (reset bypass in the flow's mode; -0.765 in clk_core)
     - -118.4
     - 0.000
     - 1 in 1 gcell after repair, channel A at x 1418 um (1 in the first route)
     - not run
     - 3,103,260
     - 64%
   * - route 3
     - grt 26 (m4), route stage of commit b0db68f, eleven threads
     - detailed route, three antenna rounds, final (``route3.rst``); sign-off timing, placement, routing and antenna checks
     - -1.033 at sign-off
     - -22.3 at sign-off
     - -0.036 at sign-off
     - 
     - 0 router violations; 1 antenna net
     - 3,087,667
     - 63%
   * - place 29
     - flow of place 21 (channel C 200 um), RTL with the four timing changes of branch r9-s9 (commit b7eb10c; build r9, three threads)
     - detailed placement
     - -0.062
     - -0.068
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - cts 30
     - place 29 (r9), stage commands of ``flow/flow.mk`` run by hand
     - tree, repair, trim
     - -0.373
     - -6.0
     - not recorded
     - not run
     - not run
     - not recorded
     - not recorded
   * - grt 28
     - cts 30 (r9), as cts 30
     - global route after repair; route refused (overflow)
     - -1.996 (``event_id`` to the ``note`` clock gate's enable, behind a gated clock 1.15 ns later than in grt 20)
     - -59.3
     - -0.105
     - 7 in 7 gcells after repair
     - not run
     - not recorded
     - not recorded
   * - eco 3
     - route 3 (m4), repair stage of commit b0db68f, three threads
     - repair with sign-off's parasitics, incremental route (``eco.rst``);
       route not ended
     - -0.504 at placement estimate for changed nets
     - -7.0
     - -0.021
     -
     - 4,494 in the first pass
     - not recorded
     - not recorded
   * - place 30
     - main's flow (commit c1f920e) with the RTL of branch r9-s9 (build r9m, branch r9m-s9, four threads)
     - detailed placement
     - -0.345
     - -1.700
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - cts 31
     - place 30 (r9m)
     - tree, repair, trim
     - -0.399
     - -56.5
     - -0.126
     - not run
     - not run
     - not recorded
     - not recorded
   * - grt 29
     - cts 31 (r9m)
     - global route after repair; detail-routed as route 4
     - -0.742 in clk_core (reset bypass -0.258)
     - -60.3
     - +0.023
     - none after repair (none in the first route)
     - not run
     - 3,102,155
     - 64%
   * - route 4
     - grt 29 (r9m), route stage of commit 1bd8acc, eight threads
     - detailed route (6 passes to 0 violations), three antenna rounds (687,
       29 and 5 diodes, 9 jumpers), final; 122 min
     - -1.133 at sign-off; full run SIGNOFF FAIL with 26 checks passed
       (``route4.rst``)
     - -39.3 at sign-off
     - -0.074 at sign-off (slow)
     -
     - 0 router violations; 5 antenna nets at sign-off; DRC passes
     - 3,106,079
     - 64%
   * - place 31
     - main's flow of commit 5708122 (RTL of branch r9-s9 merged, reset ports
       at the ideal edge, buf_4 reset trees; build r5, four threads)
     - detailed placement
     - -0.322
     - -1.359
     - not run
     - not run
     - not run
     - 2,787,153
     - 57%
   * - cts 32
     - place 31 (r5)
     - tree, repair, trim
     - -0.273
     - -3.3
     - +0.028
     - not run
     - not run
     - 3,045,464
     - 62%
   * - grt 30
     - cts 32 (r5)
     - global route after repair; route refused (overflow)
     - -1.094 (``event_slot`` to ``event_kind``, a nand3_1 driving 0.226 pF
       at 3.05 ns of slew)
     - -19.3
     - -0.077
     - 6 in 6 gcells after repair, at the mouths: channel A at x 1418 um
       and channel C at x 1796 um (6 in the first route); the figure after
       repair is the first route's report written again
       (``congestion_report.rst``)
     - not run
     - 3,083,922
     - 63%
   * - eco 4a
     - route 4 (r9m), repair stage of commit 74adb4f (clock balance kept), four threads
     - repair with sign-off's parasitics, incremental route (0 markers, 2,392 s),
       two antenna rounds; stopped in the third (DPL-0036)
     - -1.113 at sign-off (``7_eco_first``)
     - -69.9 at sign-off
     - -0.022 at sign-off (fast only)
     -
     - 0 router violations; antenna rounds not ended
     - not recorded
     - not recorded
   * - eco 4c
     - route 4 (copy r9m_nb), repair stage of commit 48a27a9 (balance undone,
       driver buffers), four threads
     - repair, incremental route (0 markers, 3,417 s); the 13 new nets are
       routed, but named as their buffers, so sign-off's SPEF reader
       annotated them in part
     - -0.776 at sign-off, 13 nets partly annotated
     -
     -
     -
     - 0 router violations; parasitics check failed on the 13 nets
     - not recorded
     - not recorded
   * - eco 5
     - route 4 (copy r11), repair stage of commit ced619c (driver buffers for
       long nets, balance undone), four threads
     - repair with sign-off's parasitics, incremental route (0 markers,
       2,862 s), antenna rounds, GDS (``eco.rst``)
     - -0.403 at sign-off (first route, 43 endpoints); -0.398 at sign-off
       on 7_eco, full run SIGNOFF FAIL with 26 checks passed
       (``signoff_eco5.rst``)
     - -5.4 at sign-off (first route), -5.5 (7_eco)
     - met at every corner at sign-off
     -
     - 0 router violations; 4 antenna nets at sign-off; DRC passes
     - not recorded
     - not recorded
   * - eco 5, second pass
     - eco 5's 7_eco (r11), stage of commit f6abf6e (``make eco2`` by hand), four threads
     - repair with sign-off's parasitics of 7_eco, incremental route (0 markers,
       2,538 s); stopped in its antenna rounds
     - -1.005 at sign-off (first route, 30 endpoints; fanout buffers)
     - -3.4 at sign-off
     - met at sign-off (first route)
     -
     - 0 router violations; 2 slew pins at sign-off
     - not recorded
     - not recorded
   * - eco 6
     - route 4 (copy r12), stage of commit d172a94 (no repair_design), four
       threads, started by hand
     - repair with sign-off's parasitics, incremental route (0 markers,
       2,263 s), antenna rounds
     - -0.196 at sign-off (first route, 22 endpoints); -0.217 on 7_eco
       (timing, antenna and routing checks)
     - -1.6 at sign-off
     - met at every corner at sign-off (+0.035 on 7_eco)
     -
     - 0 router violations; routing passes; 3 antenna nets; electrical
       passes on 7_eco
     - not recorded
     - not recorded
   * - eco 7
     - eco 6's 7_eco (copy r13), stage of commit e20e788 (clock balance at
       the tap roots, macro clocks, antenna margin), six threads, started by
       hand with the recipe of ``make eco2``
     - repair with sign-off's parasitics of eco 6, incremental route (0
       markers, 1,065 s); antenna round found no room for one diode
     - -0.164 at sign-off on 7_eco2 (3 endpoints; timing and routing
       checks, then a full run stopped by the machine's memory after its
       slack check)
     - -0.287 at sign-off
     - met at every corner at sign-off (+0.016 at fast)
     -
     - 0 router violations; routing passes; 5 antenna nets; electrical
       passes; clock 3.105 ns at slow
     - not recorded
     - not recorded
   * - eco 7b
     - as eco 7 (copy r14), stage of commit bb3b3b7 (resized cells that did
       not grow keep their sites)
     - stopped: its filler placement did not end after a legalization that
       put a hold buffer 314.8 um away
     - not timed
     - not timed
     - not timed
     -
     - not routed
     - not recorded
     - not recorded
   * - eco 7c
     - as eco 7 (copy r15), stage of commit d0c5fd4 (a failed legalization
       lets the logic cells near each mover move)
     - repair, incremental route (0 markers, 1,065 s); antenna rounds found
       no room; full sign-off run
     - see ``runs/eco.rst``
     - see ``runs/eco.rst``
     - see ``runs/eco.rst``
     -
     - 0 router violations; 4 antenna nets; clock 3.020 ns at slow
     - not recorded
     - not recorded
   * - antenna 1
     - eco 7c's 7_eco2 (copy r16), antenna stage of commit 0daf8f7 (the
       runs over the limit lifted to Metal5 through their guides), four
       threads
     - the four nets over the antenna limit routed again (0 markers after
       three router passes, 1,984 s)
     - see ``runs/eco.rst``
     - see ``runs/eco.rst``
     - see ``runs/eco.rst``
     -
     - 0 router violations; 0 antenna nets in the stage's check; no cell
       added or moved
     - not recorded
     - not recorded
   * - eco 8
     - antenna 1's 7_antenna (copy r17), repair stage of commit c9203a9 in
       its sizing mode (ECO_REPAIR=sizing), four threads; a first try of
       commit 96130fc was stopped before its route (its largest swap got
       its old size back for want of room)
     - 8 cells resized at sign-off's parasitics, incremental route (0
       markers, 2,197 s), one antenna round (0 markers), then the antenna
       stage (no net over the limit)
     - -0.004 at sign-off (2 endpoints; full run still going when this was
       written)
     - -0.008
     - see ``runs/eco.rst``
     -
     - 0 router violations; antenna passes at sign-off
     - not recorded
     - not recorded
   * - eco 9
     - eco 8's 7_antenna3 (copy r18), the same stage and mode, four threads
     - 4 cells resized at sign-off's parasitics, incremental route (0
       markers, 2,418 s), no antenna net
     - +0.002 at sign-off (parasitics and slack checks only)
     - 0
     - met at every corner at sign-off (+0.010 at fast)
     -
     - 0 router violations; 0 antenna nets in the stage's check
     - not recorded
     - not recorded
   * - grt 31
     - cts 32 (r5, copy r11g), global-route stage of commit c5f56dd (driver
       buffers for long nets with the first route's parasitics), four threads
     - global route after repair; not detail-routed (overflow)
     - -0.736 (``issue_state`` to a ``be_if`` gate enable; grt 30: -1.094)
     - -17.8
     - -0.025
     - 6 in 6 gcells after repair, at the mouths as in grt 30
     - not run
     - 3,085,224
     - 63%
   * - grt 32
     - cts 32 (r5, copy r11h), grt 31's stage with the buf_8 reset trees of
       route 4's flow (commit 1bd8acc) put back, four threads
     - global route after repair; not detail-routed (overflow)
     - -0.690
     - -18.3
     - -0.090
     - 4 in 4 gcells after repair, at the mouth of channel A (x 1418 um)
     - not run
     - 3,104,856
     - 64%
   * - grt 33
     - place 31 and cts again on this machine (main's flow of commit 3e59526,
       current RTL), eight threads; then with the stale congestion report
       removed (``congestion_report.rst``)
     - global route after repair; detail-routed as route 5
     - -0.736 (as grt 31)
     - -17.8
     - -0.025
     - 6 in 6 gcells in the first route; after repair the stage first read the
       first route's report again (6), then none
     - not run
     - 3,085,224
     - 63%
   * - route 5
     - grt 33, route stage of commit a7820e4, eight threads
     - detailed route (8 passes to 0 violations), three antenna rounds,
       61 min; final and repair not run
     - not measured
     - not measured
     - not measured
     -
     - 0 router violations; 3 nets with antenna violations after the stage's
       rounds; sign-off's checks not run
     - not measured
     - not measured
   * - place 32
     - RTL with the port-level repairs except the completion writer's
       (``place_repairs.rst``), main's flow of commit a7820e4, six threads
     - detailed placement
     - -1.326 (``complete_id`` to ``complete_pointer[4]``)
     - -10.3
     - not run
     - not run
     - not run
     - 2,294,355 at floorplan
     - 47.0% at floorplan
   * - place 33
     - place 34's RTL with a trial repair of R0 and R1's read-ahead
       (``stage_xbar``, ``read_port``), not merged, eight threads
     - detailed placement
     - -1.088 (``read_r0`` ``guess_blocked``; ``host_dma`` -0.900)
     - -43.5
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - place 34
     - current RTL (port-level repairs and the completion writer's registered
       skip test), six threads
     - detailed placement
     - -0.186 (``cmd_exec.sweep_slot[1]``)
     - -0.413
     - not run
     - not run
     - not run
     - 2,838,733
     - 47.1% at floorplan, 58% placed
   * - grt 34
     - place 34 with the clock tree stage (-0.202 ns, hold -0.005 ns after
       it) and the global-route stage of commit a7820e4, six threads
     - global route after repair; not detail-routed
     - -0.543 (``cmd_exec.issue_state[0]`` to ``be_if.u_cmd.out_data[7]``)
     - -13.2
     - -0.125 (``be_if.u_cmd.skid_data[48]``)
     - 16 in 14 gcells in the first route, none after repair
     - not run
     - 3,137,408
     - 64%
   * - place 35
     - crossbar grants by need and two read-ahead entries a bank (working
       tree of commit 3391fc3 without the R0 skid register), main's flow,
       six threads
     - detailed placement (``stream_continuity.rst``)
     - -0.544 (``stage_xbar.u_read_r0.next_valid[0]``)
     - -11.118
     - not run
     - not run
     - not run
     - 2,944,995
     - 60%
   * - place 36
     - commit d66af5a, main's flow, six threads
     - detailed placement
     - -0.020 (``cmd_exec.event_low[63]``)
     - -0.022
     - not run
     - not run
     - not run
     - 2,960,809
     - 61%
   * - grt 35
     - place 36 with the clock tree (-1.165 ns after it, on a chain of 46
       rebuffer cells that the global-route stage removes) and global-route
       stages of commit d66af5a, ten threads
     - global route after repair; route stage refused (overflow)
     - -1.437 (``slot_mgr.busy[8]`` to ``slot_mgr.request[3]``; -0.057 at
       the repair's own estimate before the second route)
     - -26.7
     - -0.014
     - 22 in 21 gcells in the first route, 5 in 5 gcells after repair, all
       horizontal in channel A (x 1836 to 1879 and 2549 um)
     - not run
     - 3,289,943
     - 67%
   * - route 7
     - grt 35, route stage of commit b405339 with the overflow guard at 5
       units (build x1/nfe_r7), ten threads
     - detailed route (nine passes to 0 violations in 50 minutes), three
       antenna rounds (37 and 9 nets in the later two); 112 minutes
     - not measured
     - not measured
     - not measured
     - 5 units in 5 gcells at the start, cleared by the router
     - 0 router violations; 5 antenna nets after the rounds
     - 3,294,504
     - 68%
   * - eco 10
     - route 7, repair stage of commit c65956b (build x1/nfe_r7), twelve
       threads
     - repair at sign-off's parasitics (-1.091 ns before it), incremental
       route (1,050 s, 0 markers), four antenna rounds; sign-off's
       parasitics and slack checks only
     - -0.909 at sign-off (``slot_mgr.busy[0]`` to ``slot_mgr.request[3]``)
     - -6.4 at sign-off (41 of 36,506 endpoints)
     - +0.043 at sign-off
     -
     - 0 router violations; 1 antenna net
     - not recorded
     - not recorded
   * - place 37
     - place 36's RTL and flow with a trial step, not kept, that put the 2,048
       read-ahead entry flops beside their macro pins before legalization
       (build p1, four threads)
     - detailed placement
     - +0.003
     - 0.000
     - not run
     - not run
     - not run
     - 2,981,041
     - 61%
   * - grt 36
     - place 37 with the clock tree and global-route stages of commit
       d66af5a, four threads
     - first global route; stopped by the stage (overflow)
     - not reached (-25.1 after the tree, on a rebuffer chain that the
       global-route stage removes)
     - not reached
     - -0.110
     - 68,385 in 18,316 gcells in the first route (Metal4 61,521), total
       wirelength 17.85 m against 12.10 m in grt 35's first route
     - not run
     - 3,278,879
     - 67%
   * - grt 41
     - place 42 (commit ee9a9d0, the RTL of 140ce19), eight threads
     - global route after repair; route stage refused (overflow)
     - -1.373 (``cpl_align.aw_dest[0]`` to the enable of ``prp_cache_hi``)
     - -106.9
     - -0.087
     - 131 in 90 gcells in the first route, 59 in 33 after repair
     - not run
     - not recorded
     - 49.1% at floorplan
   * - grt 43
     - place 46 (commit 3515b63's RTL, channel B 200 um and the mouth
       blockages), six threads
     - global route after repair
     - -0.927 (``cmd_exec.event_state[0]`` to
       ``prp_walker.work_position[11]``)
     - -16.0
     - -0.068
     - 9 in 9 gcells in the first route, 0 after repair
     - not run
     - 3,300,702
     - 68%
   * - grt 44
     - place 47 (place 46's flow and the stage captures held at their pins
       through a second global placement), six threads
     - first global route; stopped by the stage (overflow)
     - -0.571 after placement
     - not reached
     - +0.008 after the tree
     - 2,539 in 2,221 gcells in the first route
     - not run
     - 2,987,546 placed
     - 61% placed
   * - route 9
     - grt 43, route stage of commit 3515b63, ten threads
     - detailed route (0 violations in its first route), three antenna
       rounds (361, 30 and 1 nets); 3,397 s
     - -0.847 at sign-off (96 of 36,873 endpoints)
     - -15.42 at sign-off
     - -0.193 at sign-off (shift, slow), -0.051 at fast
     - none at the start
     - 0 router violations; 1 antenna net
     - 3,305,008
     - 68%
   * - eco 11
     - route 9, repair stage of commit 3515b63, ten threads
     - repair at sign-off's parasitics (116 cells, 273 nets), incremental
       route (504 s, 0 markers); antenna diodes found no site (DPL-0036)
     - -0.537 at sign-off (R1 ``data_select_lo[1]`` to
       ``be_if.u_wr.out_data[39]``)
     - -6.40 at sign-off (35 endpoints)
     - +0.030 at sign-off
     -
     - 0 markers; 6 antenna nets
     - not recorded
     - not recorded
   * - eco 12
     - eco 11, repair stage of commit 3515b63, ten threads
     - repair at sign-off's parasitics (37 cells, 99 nets), incremental
       route (659 s); full sign-off run cut off by the machine's stop
     - -0.217 (own estimate at sign-off's parasitics of eco 11)
     - not recorded
     - not recorded
     -
     - 8 antenna nets at sign-off; LVS passes
     - not recorded
     - not recorded

Place 38 to place 41, grt 37 to grt 40 and route 8, the claim loop and sram
gathers at placement and the first layout of the RTL with the
short-completion pause, are recorded in ``claim_gather.rst``.

Place 42 to place 45 and grt 41 and grt 42, the final RTL with the one-hot
data selects of the read ports and the stage macros' enable and write
registers, a kept gather of each bank's entries (taken back) and two moves of
the stage banks' capture registers into their channels (not kept), are
recorded in ``final_rtl.rst``, with place 42's picture in ``place42.png``,
and so are place 46 and place 47 and grt 43 and grt 44, which take channel B
to 200 um and keep cells out of the channels' mouths. Route 9, eco 11 and
eco 12, the detailed route of grt 43 and its repairs, are recorded in
``route9.rst``.

Place 17 to grt 21 tried the orientation of the top two rows, taller
channels and moving cells across macro rows (``channels.rst``). Grt 19, the
planned rows with channels A and C at 200 um and cells moved across rows,
left 7 overflow units where grt 13 left 889, and met hold at its route's
parasitics. The flow now builds that floorplan.

Place 16 is the placed design of the 170 um channels, at sign-off's layer RC, after the
RTL changes to the ``cmd_exec`` issue path, ``cpl_align``, ``host_dma`` and
``queue_mgr`` (listed in the specification's table of changes after the
freeze). Its only misses are three command-store reads in ``cmd_exec``
(``event_low[24]`` -0.180 ns, ``event_high[22]`` -0.017 ns, ``issue_lba[22]``
-0.011 ns), whose macro delivers read data 5.5 ns after the clock at the
slow corner. The issue path to ``entry_be_sent`` went from -1.182 to +0.576
ns, and the slot claim has +0.069 ns. The same RTL placed with a repair
margin of 0.3 ns (build p2m) ended at -0.815 ns, so the placed design has
no margin yet for what routing adds.

Place 15 was the placed design before those changes. Only
``cmd_exec`` misses (-1.180 ns at ``entry_be_sent``); ``cpl_align`` has
-0.100 ns and every other unit is met. Its slot claim has +0.064 ns. Place
13, at the platform's RC, met the placed bound of -0.375 ns with +0.005 ns,
and its slot claim had +0.683 ns. Place 9 met
the bound with -0.238 ns. Its worst endpoints by unit::

   u_cmd_exec         -0.240  entry_xfer_pending[34]
   u_queue_mgr         0.010  fetch_waiting_seen[8]
   u_cpl_align         0.030  al_mask[1]
   u_slot_mgr          0.050  claim_slot_sd[3]
   u_pcie_rx           0.050  queue_store[196]
   u_stage_xbar        0.060  grant_r1[1]

The slot claim's worst path in place 9 has +0.052 ns of slack, against the
2.0 ns kept for the admin reserve. The claim has 4.25 ns of slack at the
floorplan with no wires, so the rest is the distance between its flops:
wirelength-driven placement puts the busy flops and free-slot picker in the
east channels and the request and grant flops about 1.1 mm west of them.

Global route of the placed cells alone (``global_route -allow_congestion``,
eight congestion passes, no repair buffers) gave 2,578 overflowed gcells with
the columns 40 um apart (mostly Metal4) and 416 with 160 um and a 240 um east
strip (``route_congestion.rst``).

The records of the runs that decided something are in ``place_first.rst``,
``place_buffering.rst``, ``place_repair.rst``, ``route_congestion.rst`` and
``clock_tree.rst``. The layout picture ``place.png`` is of place 9. The worst
endpoints by unit of place 4 were::

   u_be_if          -3.200  jobs_open[0]
   u_cmd_exec       -2.940  event_high[62]
   u_cpl_align      -2.450  al_mask[1]
   u_prp_walker     -2.300  slot_pending[19][1]
   u_tag_table      -2.260  dead[9]
   u_cq_writer      -1.970  stage_write_ptr[5]

The slot claim's worst path in place 4 has -1.398 ns of slack.

Scan shift (``make scan-shift``) on the netlist written from the database of
place 5 traced ten chains of 1,707 or 1,708 flops (chains 0 to 7), 675
(chain 8) and 163 (chain 9), 14,499 in all, and shifted every one unchanged in
199 s. ``make scan-shift-fault`` caught a cut chain and a flop whose scan
enable was tied low. It has not been run on a netlist with a clock tree.
