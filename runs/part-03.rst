part-03: partition clock tree, routing and stream
=================================================

The placed partition of part-02 was taken through the clock tree, timing and hold repair at SS and FF, global and
detailed routing, fill, the stream and the abstract (``make gds-part abstract-part``). Figures after the tree are
estimates, because the macros have typical views only.

Clock tree
----------

The first tree used RVT buffers from ``BUFx4`` to ``BUFx16f``, a slew aim of 50 ps and clusters of 24, with the macro
clock pins hung on the nearest register leaf of their gate's tree. It reached 448 to 481 ps at SS from the clock pin
(``CTS-0901``), with 11 levels and 1,876 buffers. The path report showed two causes: RVT buffers took 45 to 73 ps a
stage at SS, and each macro clock pin (25 fF) slowed the leaf that it was hung on, so the macros were clocked up to
100 ps after their registers (``u_window.u_sram.u_macro/rclk`` at 595 ps against about 490 ps).

.. code-block:: text

   clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_R)          57.4  78.2
   clkbuf_leaf_0_clk/Y (BUFx8_ASAP7_75t_R)       73.5 151.7
   ...
   clkbuf_leaf_7__08959_/Y (BUFx4_ASAP7_75t_R)   94.3 1388.6
   u_window.u_sram.u_macro/rclk                  36.6 1425.2

The tree now uses SLVT buffers from ``BUFx6f`` to ``BUFx24`` with a ``BUFx24`` root, a slew aim of 65 ps, clusters of
32 and clock wires priced on M5. Each macro gets a ``BUFx16f`` of its own beside its pins, fed from the net one level
above its nearest register leaf. Other settings were tried on the same placement and dropped, each later at SS: a slew
aim of 80 ps (+16 ps), 50 ps (+20 ps and 2,047 buffers), cloned clock gates (no change), cluster diameters of 60 and
90 um (+18 and +22 ps), and the clock pin in the middle of the east edge (+3 ps).

.. list-table:: Clock at the register pins of the routed, extracted partition, from the clock pin
   :header-rows: 1

   * - Corner
     - Mean of early and late arrival
     - Range
   * - SS
     - 302 ps
     - 284 to 320 ps
   * - TT
     - 231 ps
     - 217 to 246 ps
   * - FF
     - 192 ps
     - 179 to 207 ps

The specification's share of the partition is 260 ps from the pin to any sink. The routed tree meets it at TT and
misses it at SS by 42 ps on the mean and 60 ps at the latest register. The same settings gave 286 ps (261 to 307) on
the placement before the denser macro straps below, so the tree moves by that much with the placement. The deepest
branches pass a unit gate and four buffer levels below it (``g_walker[1].u_walker.u_cg``), or a unit gate and a
register-group gate, each followed by a buffer, and the tree balances every branch to them. The gates and the buffers
behind them take about 100 ps of the path at SS. The macros are now clocked within the registers' range at every
corner.

Routing and repair
------------------

Repair after the tree runs setup, hold with 6 ps in hand, and setup again, since hold repair sizes cells on late paths.
On the global routes the same sequence runs, with 5 ps of hold in hand for flat timing with the top, inside an
incremental global route (top-02 gives the reason). Global routing left no overflow: 50 gcell edges exceeded the
adjusted capacity by one track each, all with free tracks. Detailed routing ended with no violation, and the final
checks found no wiring fault and no antenna violation (the kit has no antenna rules).

Sign-off
--------

Timing, layout and the decks were signed off on each layout (``signoff run signoff/pme_part.toml --only
timing,layout,decks``; the first run without the decks), and each failure changed the flow. Power and drop could not
run in the first three runs, because the bench build lacked a ``[[macro]]`` entry for the top's bank macro, which the
configuration had gained by the fourth.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Cause
     - Fix
   * - 1
     - ``port_buffers``: ``in_valid`` meets logic with no buffer
     - no step put buffers on the ports
     - ``buffer_ports`` in detailed placement
   * - 4
     - ``drop/VDD`` 1.18% and ``drop/VSS`` 1.18% (limit 0.4%), 7.4 mV at ``g_engine[1].u_head.u_cm.u_macro``
     - the class map's M4 supply pins reached M5 only where the core straps (4.32 um pitch) crossed the 5.5 um macro
     - M5 straps at 1.08 um over every macro, joined to M4 and M6: 70 vias a net on that macro; drop 0.31%
   * - 5
     - ``slew``: ``g_walker[1].u_walker.u_cg.u_icg/SE`` 323 ps (limit 320 ps) in every mode at SS
     - repair leaves the nets that case analysis holds constant, and the scan enable is one of them
     - the test controls are repaired on the global routes with the case analysis lifted and 20% slew margin

The last run, on the layout that this record describes, passed every check of timing, layout and the decks. Its
``ir`` item failed only on the open-items list, whose row for the partition's drop no longer matches a failure.

.. list-table:: Sign-off figures of the last run
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack (func)
     - +41.2 ps
     - +149.5 ps
     - +189.0 ps
   * - Hold slack (func)
     - +10.5 ps
     - +9.9 ps
     - +5.9 ps
   * - Mean clock arrival at the registers
     - 301 ps
     - 230 ps
     - 192 ps

It also reads a register clock skew of 37 ps, a port skew of 19 ps, a clock-pin slew of 42 ps at TT, a drop of 0.31%
(1.9 mV) and 47.6 mW at SS with the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-02
     - part-03
   * - Stage reached
     - detailed placement
     - GDS and abstract
   * - WNS, SS and FF (flow's own extraction)
     - +20.4 ps (SS, ideal clocks)
     - +35.5 ps
   * - TNS
     - 0
     - 0
   * - Worst hold
     - -6.6 ps (before the tree)
     - +5.6 ps
   * - Overflow
     - not run
     - 0
   * - Router violations
     - not run
     - 0
   * - Cells (taps and fill left out)
     - 37,149 after synthesis
     - 46,278
   * - Cell area
     - 6,859 um2
     - 7,104 um2
   * - Clock buffers, hold buffers
     - not run
     - 903, 4,381

Hold repair takes 4,381 buffers, about 6% of the cell area. Most of them sit on scan inputs between chain neighbours
behind different clock gates, and on the ``node_rsp_data`` and ``in_*`` inputs, whose port budget allows a minimum
delay of 0 from the registers' mean arrival. Chains stitched by gating domain would need fewer.

Not run here: the bench and the logic checks of sign-off, equivalence of the routed netlist, and flat timing with the
top.
