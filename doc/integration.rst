Integration notes
=================

The PME is delivered as one hard block, ``pme_top``, with the four partitions and 44 SRAM macros inside it. These notes give
what the chip needs around it. Ports, records and registers are specified in ``doc/interface.rst``, and the floorplan and
budgets are derived in ``doc/plan.rst``.

Placement and pins
------------------

The block is a 2:1 rectangle of 585.792 x 292.824 um, fixed at RTL freeze (run top-03), with data flowing west to east. The stream input pins sit on
the west edge at the mouth of the channel between the two western partitions, and should face the packet buffer. The match
output pins sit on the east edge at the mouth of the eastern channel. Register-port and test pins sit on the south edge of the
centre region. The core clock enters at the southwest corner, where the SoC clock spine ends beside the packet buffer.

Signals route to M7 inside the block. M8 and M9 carry VDD and VSS from the bump array above the block: one array of 72
bumps at a 50 um pitch, centred on the block, with VDD and VSS alternating in a checkerboard and 16 um pads. The bump
centres and the feed points under each pad are written by the floorplan to ``build/pme_top/bumps.tsv``; the static drop
assumes that the package feeds every bump.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, each way
   * - ``s_axis_*``
     - ``core_clk`` (``clk``), 0.909 ns
     - 360 ps
   * - ``m_match_*``
     - ``core_clk``
     - 455 ps
   * - ``reg_*``
     - ``reg_clk``, 5 ns
     - 2.25 ns
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``, 10 ns
     - 4 ns (40% of the period); ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the clock of the chain (``core_clk``, or ``reg_clk`` for chain 35)
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on
every port. The three clocks are asynchronous to each other. ``rst_n``, ``reg_rst_n`` and ``trst_n`` assert asynchronously
and are released through synchronizers (``trst_n`` directly at the TAP), so they need no timing beyond one period of their
clock.

Bring-up
--------

1. Apply ``rst_n``, ``reg_rst_n`` and ``trst_n`` together with the clocks running, and release them in any order.
2. Load each engine's class map, transition table and ``ROOT_BASE``, and the bank rows, through the register port. Writes to
   the broadcast window load all 16 engines at once. ``STATUS.tables_invalid`` falls with the first table write.
3. Stream chunks. Beats should be spread over the engines, because one engine scans one byte per cycle.

Memory BIST runs through the TAP: load ``MBIST_CTRL`` with 1, poll ``MBIST_STATUS`` until done, then load ``MBIST_CTRL`` with 0
and reload the tables. The core is held in reset during the run, so the stream and the register port stop.

Test
----

``test_mode`` high bypasses the reset synchronizers so that scan controls the resets; ``scan_en`` high shifts all 36 chains.
Chains 0 to 31 are the partitions' (chain 8p + c is chain c of partition p), 32 to 34 are the top's ``core_clk`` chains and 35
its ``reg_clk`` chain. The chain lengths are written by the flow to ``build/pme_top/scan_chains.tsv`` and
``build/pme_part/scan_chains.tsv``. The TAP's own flops are not scanned.

Views
-----

``make handoff`` builds the hand-off views of both levels from a clean checkout into ``build/pme_top/handoff`` and
``build/pme_part/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pme_top.gds``
     - The stream, with the partitions' own streams and the kit's cells; the fake SRAMs are empty cells
   * - ``pme_top.lef``
     - Abstract, with the pins and the routing obstructions
   * - ``pme_top_ss.lib``, ``pme_top_tt.lib``, ``pme_top_ff.lib``
     - Timing models, each written in a session that loads only its corner
   * - ``pme_top.v``
     - Final netlist, with ``pme_part`` as a block; its netlist is ``build/pme_part/handoff/pme_part.v``
   * - ``pme_top.spef``
     - Parasitics of the routed top; the partition's are in ``pme_part.spef``
   * - ``pme_top_func.sdc``, ``pme_top_shift.sdc``, ``pme_top_bist.sdc``
     - Constraints of each mode as written by the layout tool with the propagated tree; the source is
       ``constraints/pme_top.sdc`` with ``SIGNOFF_MODE`` set to the mode

Timing and power figures rest on the kit's typical-only SRAM views with a 10% derate, so they are estimates.
