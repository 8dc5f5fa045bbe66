top-01: top level placed with four partition abstracts
======================================================

The top at 23,221 cells of its own, with the abstract of part-02 placed four times (southwest R0, northwest MX, southeast
MY, northeast R180) and the eight banks in two rows in the centre. The outline comes from the partition size and the
12 um channels: 577.2 x 288.5 um, against the plan's 520 x 260 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
   * - Cells after synthesis
     - 23,221 (3,367 flops)
   * - WNS after global placement
     - -136 ps
   * - WNS after detailed placement
     - +8.4 ps
   * - Hold before the tree
     - -6.0 ps
   * - Scan chains
     - 1,075, 1,076, 1,076 (``clk``) and 86 (``reg_clk``)

The worst path after repair runs from ``rst_n`` through the reset synchronizer into the gating of ``m_match_valid``, which
crosses the die from the register pins on the south edge to the match pins on the east edge. Partition timing is read from
the abstract, so paths inside the partitions are not part of these figures. Not run: clock tree, routing and flat timing.
