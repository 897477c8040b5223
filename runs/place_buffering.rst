Buffering of high-fanout nets
=============================

After the RTL fixes of place 1, place 3 still misses by 3.230 ns, and its TNS
grew to -3996.0 ns. The failing paths are now short in logic and long in
buffers. The slot claim path in place 3 (``busy[8]`` to ``busy[22]``,
-1.547 ns) has twelve logic levels, but one ``sg13g2_o21ai_1`` drives the
claim enable with 1.93 ns of delay and two gain buffers in series add 1.29 ns::

   0.498    2.824 v _129890_/Y (sg13g2_nand2_2)
   1.933    4.758 ^ _129904_/Y (sg13g2_o21ai_1)
   0.422    5.180 v _129906_/Y (sg13g2_inv_4)
   0.577    5.757 ^ _129925_/Y (sg13g2_nand2_2)
   0.933    6.690 v _130038_/Y (sg13g2_inv_4)
   0.615    7.305 v gain3033/X (sg13g2_buf_4)
   0.676    7.982 v gain3032/X (sg13g2_buf_4)

``repair_design -buffer_gain 4.0`` buffers a high-fanout net as a chain in
which every buffer drives seven loads and the next buffer, so a net of
fanout F costs about F/7 x 0.35 ns (15 ``sg13g2_buf_4`` in series on one
payload select in place 2, 6.6 ns). ``repair_timing`` then added series
chains of up to 38 ``sg13g2_buf_1`` on failing paths. Yosys merges equal
flip-flops, so the RTL cannot split such a load by duplicating a register.

Place 3a repeated place 3 from the same global placement with plain
``repair_design``. It closed at -4.377 ns and -6359.6 ns TNS, worse than the
gain buffering, so the flow keeps ``-buffer_gain 4.0`` for now.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - WNS (ns)
     - TNS (ns)
   * - place 3
     - ``repair_design -buffer_gain 4.0``
     - -3.230
     - -3996.0
   * - place 3a
     - ``repair_design``
     - -4.377
     - -6359.6

Open: balanced buffer trees for the high-fanout selects and enables (built
before repair, or with ``remove_buffers`` on the chains), and a
``repair_timing`` that sizes the weak drivers up before it buffers. Neither
was run. The slot claim's reserved 2.0 ns is not met until this is solved.
