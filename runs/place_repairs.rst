Placement of the port-level repairs
===================================

Place 32 is the first placement of the RTL with the repairs of the defects
seen at the ports (``doc/spec.rst``, RTL freeze), main's flow of commit
a7820e4 at six threads. It ended at -1.326 ns, where place 31 had -0.322 ns,
on one group of endpoints in ``cmd_exec``::

   u_cmd_exec.complete_id[0]/Q            0.654
   wire13370/X (buf_16)                   1.022
   tree_entry_done_id_0__0_0/X (buf_16)   1.328
   ... four more buf_16 of its fanout     2.889
   ... the 64-way select and compares     6.179
   u_cmd_exec.complete_pointer[4]/D       8.156   slack -1.326

``complete_id`` selects the candidate flag of its entry out of 64 and is
compared with the 32 slot ids, and the result then chose the next pointer,
all in ``COMPLETE_CHECK``. On place 31's RTL the same path had +0.075 ns.
The repairs added about 1,400 cells, 1,085 of them in ``cmd_exec`` (the
FIRMWARE beat register and the status checks), which moved this logic apart.
The skip test is now registered (``complete_skip``) and acted on in a state
of its own, one cycle later.

Place 34 has that change and reaches -0.186 ns (TNS -0.413 ns) on
``cmd_exec.sweep_slot[1]``, within the bound after placement of -0.375 ns.
The worst endpoint of every other unit has +0.03 ns or more.

Place 33 was place 34's RTL with a trial repair of the valid gaps on
``pcie_tx`` and ``be_wr`` (a deeper read-ahead in ``read_port`` and turn
changes in ``stage_xbar``) that was not merged. It ended at -1.088 ns on the
new read-ahead logic (``u_read_r0.gen_queued.guess_blocked``) and at
-0.900 ns on ``host_dma.pending_beats[3]``, and one bench run of the queue
re-creation test with it did not end.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - place 31 (RTL before the repairs)
     - -0.322
     - -1.359
     - ``cmd_exec.sweep_slot[3]``
   * - place 32
     - -1.326
     - -10.331
     - ``cmd_exec.complete_pointer[4]``
   * - place 33
     - -1.088
     - -43.502
     - ``stage_xbar.u_read_r0.gen_queued.guess_blocked``
   * - place 34
     - -0.186
     - -0.413
     - ``cmd_exec.sweep_slot[1]``

Grt 34 takes place 34 through the clock tree and global route. Its route
after repair has no overflow (16 units in 14 gcells in the first route), and
it ends at -0.543 ns of setup (TNS -13.2 ns) on ``cmd_exec.issue_state[0]``
to ``be_if.u_cmd.out_data[7]`` and -0.125 ns of hold at fast (TNS -0.89 ns)
on ``be_if.u_cmd.skid_data[48]``. Grt 33, the RTL before the repairs, had
-0.736 ns and -0.025 ns. The current RTL has not been detail-routed.
