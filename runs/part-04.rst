part-04: frozen RTL, denser M5 grid and the routed-layout ECO stage
===================================================================

The partition was rebuilt from synthesis to its views (``make handoff``, 8 threads) with the frozen RTL of commit
477cbca and the scripts of commit a60676f. Figures after the tree are estimates, because the macros have typical views
only.

RTL changes
-----------

Two changes came from failing tests, each with a design review row. A march now stops when its start falls, so a BIST
run after a dropped one starts every march afresh (row 24, commit 47698bb). A head engine's clock gate now opens on the
low-water mark only when the mark has moved ahead of the engine's copy, so the engine's clock and its macros' clocks stop
after a core reset (row 25, commit 477cbca). The stitched partition was proved equivalent to the RTL after each.

Outline
-------

The march change shrank the synthesized area enough to take the outline from 140.4 to 138.24 um in height, which moved
the top's bump array and broke the top's floorplan. With the frozen RTL the area gives 174.528 x 140.4 um at 53.7%, and
that outline is now fixed in ``flow/pme_part.mk``.

Grid
----

M5 straps stand every 2.16 um instead of 4.32 um (commit 42fd043; the derivation is in the plan's budgets). The macro
grid's vias on the macros' M4 supply pins within 0.1 um of a macro's side are removed, 327 of them, because their M4
landings stood 36 nm from the signal wires leaving the pins, under the deck's 40 nm line-end spacing (commit c772e19).

Results
-------

.. list-table:: part-03 against part-04 (flow's own extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - Figure
     - part-03
     - part-04
   * - Setup WNS
     - +35.5 ps
     - +16.5 ps
   * - Hold WNS
     - +5.6 ps
     - +7.5 ps
   * - Router, wiring and antenna violations
     - 0
     - 0
   * - Cells (taps and fill left out)
     - 46,278
     - 46,658
   * - Outline
     - 174.5 x 140.4 um
     - 174.528 x 140.4 um
   * - Static drop at full load, VDD and VSS (``make check-ir``)
     - 1.28%, 1.25% (RTL of 477cbca, first grid)
     - 0.25%, 0.23%

The denser M5 grid takes routing tracks, and setup fell by 19 ps; the ECO stage (``flow/eco.tcl``) found setup and hold
above their margins and changed nothing. Global routing left 92 gcell edges over the adjusted capacity, all with free
tracks. Sign-off gives a mean clock arrival of 303.8 ps at SS and 37.9 ps of skew (signoff-part-03). With the SDC's
driver on the clock port and the flow's extraction the 8,292 registers are reached 304.7 to 350.6 ps (mean 330.6 ps)
after the port, and part-03 by the same measure 305.8 to 348.9 ps (mean 329.1 ps). Both are over the plan's share of
260 ps from the pin to a sink, which stays open; the flat insertion from the die's entry point is within its 595 ps
(``make check-flat-timing``).
