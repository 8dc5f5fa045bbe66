part-01: first synthesis of the partition
=========================================

The full partition RTL at ``HIT_QUEUE_DEPTH`` 8 was synthesized at SS and taken through detailed placement, to count cells
and flops before the queue depth and the scan plan were fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-01
     - Plan
   * - Cells after synthesis
     - 45,089
     - 24,000
   * - Flops
     - 9,724
     - at most 6,000 in four chains of 1,500
   * - Cell area after synthesis
     - 6,859 um2
     - about 3,600 um2
   * - Outline at 54%
     - 183.2 x 146.9 um
     - 156 x 124 um

Synthesis estimated a worst slack of -378 ps before placement, and global placement read -249 ps, mostly on the head's
chunk-finish logic (``fin_ptr_q`` to ``close_pending_q``), which timing repair then closed. The stitched chains held 2,431
flops each, and the floorplan check failed on chain length (4 chains over 1,500) and utilization (56.6%). The slack after
detailed placement was not kept; the run was replaced by part-02 within the hour.

Cause. Each engine's hit pool holds eight entries of about 100 bits with their compares, and every engine keeps four
chunk slots and a two-word prefetch; the estimate of 24,000 cells did not count them.

Decision. ``HIT_QUEUE_DEPTH`` goes to 4, the lowest accepted value and the one nearest the estimate, since walks now start on
the bytes present and a pool rarely holds more than one walk at the sustained rate. A partition gets eight scan chains.
Nothing was cut from the function.
