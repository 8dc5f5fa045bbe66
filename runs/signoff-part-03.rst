signoff-part-03: the partition signed off
=========================================

Two whole runs of ``signoff run signoff/pme_part.toml`` on part-04 (RTL of commit 477cbca, which is frozen). The first,
with ``--record`` on the scripts of commit a60676f, passed every check and wrote ``runs/signoff.csv``; its record check
failed only because its pending row still stood, and the row went (commit d80c531). The second, on commit d80c531 with
the same layout and the same GDS byte for byte, ended:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of every mode at SS
     - +21.6 ps (func and bist); shift +3,688.8 ps
   * - Hold slack, worst of every mode at FF
     - +7.5 ps
   * - Mean clock arrival at SS, skew
     - 303.8 ps, 37.9 ps
   * - Static drop
     - 0.19% (1.19 mV), fed over the M6 pins
   * - Coverage
     - 100% of lines, 99.5% of branches
   * - Mutants
     - 90% of the draw, 95% of the control draw
   * - Cells after synthesis, placed cells
     - 37,458 and 46,658
   * - Utilization (sign-off's measure)
     - 56.1%
   * - Power at SS, from the bench's activity
     - 37.0 mW, of which macros 32.5 mW (typical-only views: an estimate)

The drc check ran the deck on a sample of the die's windows, as it does at every run; the top's own run draws other
windows over the same partition stream.
