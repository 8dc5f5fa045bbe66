part-02: partition at queue depth 4, placed
===========================================

The partition at ``HIT_QUEUE_DEPTH`` 4 with eight scan chains, synthesized at SS with RVT flops and LVT and SLVT logic,
floorplanned from its synthesized area, scan-swapped, placed, stitched and placed again with timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-01
     - part-02
   * - Cells after synthesis
     - 45,089
     - 37,149
   * - Flops
     - 9,724
     - 8,292
   * - Outline
     - 183.2 x 146.9 um
     - 174.5 x 138.2 um
   * - Utilization after placement
     - 56.6%
     - 54.1%
   * - Longest chain
     - 2,431
     - 1,037
   * - WNS after global placement
     - -249 ps
     - -223 ps
   * - WNS after detailed placement
     - not kept
     - +20.4 ps
   * - Hold before the tree
     - not kept
     - -6.6 ps

The worst paths after repair are the head's word fetch into the window macro's read address (+20.4 ps) and the pool's
``runnable_q`` logic (+21.9 ps). The floorplan and scan check passes with no fault, and the stitched netlist is proved equal
to the RTL with ``scan_en`` held at 0.

The outline is larger than the plan's 156 x 124 um, because the cell area is larger than estimated. All four transition
tables stand on the south edge in mirrored pairs with the engines between them, since two 84 um tables do not fit along the
138 um west edge. Not run: clock tree, routing, shift-mode and hold timing.
