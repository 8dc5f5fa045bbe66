signoff-top-05: the top signed off
==================================

``signoff run signoff/pme_top.toml --record`` (58 minutes) on top-03 repaired with 25 ps of setup in hand, commit
70a19f0, after the partition's passing run (signoff-part-03). It wrote the top's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  lvs, drc, crossings, ir, gatesim, mutants, coverage, routing, clocks, sdc and the rest
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of every mode at SS
     - +22.0 ps
   * - Hold slack, worst of every mode at FF
     - +11.8 ps
   * - Static drop, from the 720 bump feed points
     - 1.09%
   * - Mean clock arrival at SS, skew at the top's registers
     - 512.0 ps, 42.1 ps
   * - Coverage
     - 99.9% of lines, 98.1% of branches
   * - Mutants
     - 93.3% of the draw, 95% of the control draw
   * - Cells after synthesis
     - 23,247
   * - Power at SS, from the bench's activity
     - 210.7 mW (typical-only macro views: an estimate)

Against signoff-top-04 only the top's ECO margin changed; sign-off's setup slack moved from -0.035 ps to +22.0 ps. The
levels check found the partition's passing run for the same partition GDS.
