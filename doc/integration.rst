Integration notes
=================

The PME is delivered as one hard block, ``pme_top``, with the four partitions and 44 SRAM macros inside it. These notes give
what the chip needs around it. Ports, records and registers are specified in ``doc/interface.rst``, and the floorplan and
budgets are derived in ``doc/plan.rst``.

Placement and pins
------------------

The block is a 2:1 rectangle of 577.2 x 288.5 um (run top-01), with data flowing west to east. The stream input pins sit on
the west edge at the mouth of the channel between the two western partitions, and should face the packet buffer. The match
output pins sit on the east edge at the mouth of the eastern channel. Register-port and test pins sit on the south edge of the
centre region. The core clock enters at the southwest corner, where the SoC clock spine ends beside the packet buffer.

Signals route to M7 inside the block. M8 and M9 carry VDD and VSS from the bump array above the block: one array at a 50 um
pitch, with VDD and VSS alternating in a checkerboard.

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

The hand-off views are GDS, LEF, Liberty for SS, TT and FF, the final netlist, SPEF and the SDC of each mode
(``constraints/pme_top.sdc``, with ``SIGNOFF_MODE`` set to ``func``, ``shift`` or ``bist``). The routed views are not built
yet; ``README.rst`` says which stages are complete. Timing and power figures rest on the kit's typical-only SRAM views with a
10% derate, so they are estimates.
