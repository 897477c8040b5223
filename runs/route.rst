Global and detailed route
=========================

Grt 4 and route 1 are the first routes of the design to the end. They start
from cts 5 (place 13, RTL of commit b37e6af, floorplan of commit c21b1dd) in
``build/int5``, with ``flow/grt.tcl`` of commit c5e32c9 and ``flow/route.tcl``
at eight threads. Grt 5 starts from cts 6, the same placement with the SRAM
taps balanced again after repair (``clock_tree.rst``), at seven threads.

Global route
------------

.. list-table:: Global route, global-route parasitics, slow corner for setup, fast for hold
   :header-rows: 1

   * - run
     - overflow (gcells) first / after repair
     - setup WNS / TNS before repair (ns)
     - setup WNS / TNS after repair (ns)
     - hold WNS after repair (ns)
     - design area (um2)
     - time
   * - grt 4 (cts 5)
     - 245 in 213 / 298 in 256
     - -3.090 / -786.0
     - -0.736 / -10.8
     - -0.172
     - 2,981,257 (61%)
     - 58 min
   * - grt 5 (cts 6)
     - 261 in 230 / 323 in 278
     - -2.837 / -680.6
     - -0.756 / -67.7
     - -0.194
     - 2,980,514 (61%)
     - 61 min
   * - grt 6 (cts 7)
     - 769 in 691 / 813 in 717
     - -2.667 / -794.2
     - -1.080 / -151.4
     - -0.100
     - 3,012,879 (62%)
     - 100 min

Grt 3 had stopped in ``repair_antennas`` with GRT-0232 (congestion too high)
after it had placed 382 diodes, because that command reroutes the nets that
it changes without allowing congestion. Antennas are now repaired only after
detailed routing.

The worst setup path of grt 4 ends at ``u_stage_xbar.bank1_lo`` ``A_ADDR[1]``
(-0.736 ns): the SRAM's clock arrives at 2.189 ns against 2.892 ns at the
launching flop, and an ``sg13g2_nand3_1`` drives 0.182 pF with a 2.46 ns slew
(1.95 ns of delay), followed by nine wire buffers across the array. In grt 5
the SRAM taps are no longer early, and the worst path (-0.756 ns) ends at the
enable of ``u_be_if.u_cmd.u_gate_out.u_icg``: the gate is clocked at 1.864 ns,
about 1.1 ns before its flops, its enable comes through a chain of twelve
``sg13g2_buf_1`` that setup and hold repair strung on a side path, and an
``sg13g2_nor2_2`` drives 0.189 pF at 1.23 ns of slew. The recovery paths from
the core reset synchronizer miss by -0.381 ns in grt 5 (+2.0 ns in grt 4).
These three causes (unbuffered long nets left after the second global route,
repair chains, early clock-gate clocks) are what the next runs address; no
change for them has been made.

Grt 6 (commit c84a5d8, ``make grt FLOW_BUILD=build/int7 THREADS=8``, from
cts 7) takes the three causes on:

* chains of single-load ``rebuffer`` cells (``sg13g2_buf_1`` or ``_2``) are
  removed before routing (39 cells) and again after setup repair (87),
* every buffer that leads to reset pins becomes at least a ``sg13g2_buf_8``
  (2,131 of 2,143),
* ``repair_design`` keeps 20% slew and capacitance margin, and runs again
  after timing repair; hold repair keeps 0.06 ns.

What each did, from the stage's log and reports:

* The reset paths from ``rst_core_n`` went from -0.381 ns (grt 5) to
  +0.291 ns.
* Electrical: the stage's report lists 16 slew and 3 capacitance violations
  and no fanout violation, where sign-off found 226, 55 and 59 on route 1.
* Hold improved from -0.194 to -0.100 ns.
* Setup repair reached -0.540 ns (TNS -37.9 ns over 114 endpoints), better
  than grt 5's -0.741 ns at the same point. Removing the 87 chain cells after
  it made the worst slack -0.788 ns, so the chains were not dead weight here:
  the removal after setup repair is a loss of 0.25 ns, and the next run
  leaves it out.
* After hold and design repair and the second global route, setup is
  -1.080 ns (TNS -151.4 ns), worse than grt 5.
* Overflow rose to 813 overflowed gcells, against 323.

The worst path runs from ``u_cmd_exec.issue_write`` to
``entry_be_sent[33]`` through 25 cells, with the capture clock 0.25 ns
before the launch clock. An ``sg13g2_inv_8`` drives 0.293 pF with 0.94 ns of
delay, and three buffer trees stand on the path. Grt 6 went on to detailed
routing (route 2), because the repair on the routed database (``eco.rst``)
times the same paths with sign-off's parasitics.

Detailed route (route 1)
------------------------

``detailed_route`` on Metal2 to Metal5 (clock nets on Metal3 to Metal5) of
the grt 4 database:

.. list-table::
   :header-rows: 1

   * - pass
     - violations by iteration
     - time
   * - first route
     - 49,128, 12,667, 11,444, 351, 35, 18, 18, 0
     - 58 min
   * - antenna round 1: 377 nets, 807 diodes and 15 jumpers
     - 24,464, 2,465, 1,980, 130, 32, 6, 6, 0
     - 34 min
   * - antenna round 2: 41 nets, 67 diodes and 5 jumpers
     - 3,634, 289, 177, 33, 7, 7, 0
     - 32 min
   * - antenna round 3: 12 nets, 13 diodes and 1 jumper
     - 984, 75, 39, 3, 1, 1, 0
     - about 15 min

Every antenna round reroutes the whole design from its guides, so each costs
most of a detailed route. ``route.tcl`` now keeps the first route as
``5_route_first.odb`` before the antenna rounds.

Round 3 ended at 0 violations (984, 75, 39, 3, 1, 1, 0), and the route
stage reported ``route: 0 drc markers, 5 nets with antenna violations``. The
whole stage took 2 h 55 min at eight threads. Design area after routing is
2,986,091 um2 (61%). The routed layout is ``route1.png``; sign-off's
checks on it are in ``signoff_route1.rst``.

Detailed route (route 2)
------------------------

Route 2 is the detailed route of grt 6 (``make route FLOW_BUILD=build/int7
THREADS=10``, ``flow/route.tcl`` of commit ee8182b), started with 813
overflowed gcells and -1.080 ns at global-route parasitics, against the rule
of routing only without overflow and with timing nearly met; it was started
because the repair on the routed database was meant to close the rest.
Violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 50,321
     - 14,048
     - 13,143
     - 1,420
     - 1,226
     - 1,114
     - 1,075
     - 1,008
     - 972
     - 928
   * - minutes
     - 18
     - 18
     - 14
     - 7
     - 4
     - 3
     - 4
     - 3
     - 5
     - 16

Route 1 was at 35 violations after its fourth pass; route 2 stays near 1,000
and its later passes use one or two of the ten threads, working on the
markers that lie between x 1800 and 2400 um and y 1000 and 1600 um, the
channels between the SRAM rows (pass 5: 265, 212, 211, 180 and 160 markers
in five 200 um squares there). That is where grt 6 overflowed. Route 2 was
stopped during pass 10 as not converging, so it has no antenna rounds, GDS
or sign-off run. The next global route has to clear the
channels first: grt 6 had 2.6 times the overflow of grt 4.
