power-01: power and static drop by workload on the signed-off layouts
=====================================================================

``make check-power check-ir CHECK_THREADS=4`` ran with ``BUILD`` set to a copy of the signed-off layouts of part-04 and
top-03 (signoff-part-03, signoff-top-05) and the scripts of commit 3d755a9, from an empty output folder. It took
2 min 17 s. check-power took 1 min 51 s (bench build 42 s, activity of the windows mapped onto both netlists 54 s,
extraction 7 s, power sessions 5 s) and check-ir 26 s (drop sessions 20 s, picture 4 s). check-flat-timing was not run
first, since both checks extract each level's parasitics themselves when ``$(CHECK_OUT)/flat`` holds none newer than
the layout. Every figure is at SS. The macro powers rest on the kit's typical-only SRAM views and the specification's
estimates, so every figure that holds a macro or partition power is an estimate, and so is every drop.

Both checks judge as before. check-power now also writes ``power/report.txt``, with the power of each level and group
in the idle, quarter-rate and full windows, and a table of power by instance for each window. check-ir analyses all
three windows in one session a level and writes ``ir/report.txt``, with the worst drop of each rail, level and workload
and the place of each worst point. It also draws the top's drop map at 1.25 times full load as ``ir/pme_top_ir.png``
(``scripts/ir_picture.py``), which is committed as ``doc/pme_top_ir.png``.

Power
-----

Standard cells take the timer's power with the activity of the bench's workload windows (4.8% of pins annotated from
the RTL trace, the rest propagated). Macros enabled take the specification's power for a macro enabled every cycle,
times the macro's enable rate in the window, and at full load every macro counts as enabled in every cycle. Macros idle
take the kit views' leakage in the cycles without an enable. The specification gives macro power per enabled cycle only,
so macros idle stay outside the judged totals.

.. list-table:: Power by level at SS, standard cells and macros enabled (mW, estimates)
   :header-rows: 1

   * - Level
     - Idle
     - Quarter rate
     - Full load
   * - One partition copy (``u_part2``)
     - 1.57
     - 10.55
     - 32.63
   * - Four partition copies
     - 6.28
     - 42.22
     - 130.48
   * - Top's own logic with the banks
     - 2.82
     - 8.09
     - 65.55
   * - Whole block
     - 9.10
     - 50.31
     - 196.03

.. list-table:: Power of the whole block by group at SS (mW)
   :header-rows: 1

   * - Group
     - Idle
     - Quarter rate
     - Full load
   * - Clock tree (tree buffers and clock gates)
     - 5.05
     - 14.11
     - 27.00
   * - Registers
     - 0.44
     - 5.02
     - 12.05
   * - Combinational logic
     - 3.61
     - 6.99
     - 14.19
   * - Macros enabled (estimate)
     - 0.00
     - 24.20
     - 142.80
   * - Total (estimate)
     - 9.10
     - 50.31
     - 196.03
   * - Macros idle, not in the total (estimate)
     - 5.67
     - 4.44
     - 0.00

.. list-table:: Workloads against full load (estimates)
   :header-rows: 1

   * - Workload
     - Judged figure
     - Share of 196.03 mW
     - Limit
     - Result
   * - Idle
     - standard cells, 9.10 mW
     - 4.6%
     - 15%
     - pass
   * - Quarter rate
     - cells and macros enabled, 50.31 mW
     - 25.7%
     - 40%
     - pass

The clock tree carries 57% of a partition's cell power at full load (6.22 of 10.93 mW) and 69% in the idle window. With
macros idle counted, idle would be 14.77 mW (7.5%) and quarter rate 54.75 mW (27.9%), both still within their limits.

.. code-block:: text

   Totals against full load (mW)

   window   cells  macros enabled   total  of full  macros idle  with idle  of full
   -------  -----  --------------  ------  -------  -----------  ---------  -------
   full     53.23          142.80  196.03   100.0%         0.00     196.03   100.0%
   idle      9.10            0.00    9.10     4.6%         5.67      14.77     7.5%
   quarter  26.11           24.20   50.31    25.7%         4.44      54.75    27.9%

Static drop
-----------

The partition is fed at its M6 pins and takes the activity and macro power of the window's busiest copy. The top is fed
at its 360 + 360 bump points and draws each partition's power for that window at the partition's pins. The drop is
linear in the current, so 1.25 times full load is the full-load result scaled, at the same points. The levels' worst
drops are added. Only the sum at 1.25 times full load and the full-load shares (0.4% partition, 2.0% top) are judged.

.. list-table:: Worst static drop at SS, % of 0.63 V (estimates)
   :header-rows: 1

   * - Workload
     - VDD partition
     - VDD top
     - VDD sum
     - VSS partition
     - VSS top
     - VSS sum
   * - Idle
     - 0.203
     - 0.527
     - 0.730
     - 0.200
     - 0.567
     - 0.767
   * - Quarter rate
     - 0.216
     - 0.557
     - 0.773
     - 0.203
     - 0.592
     - 0.795
   * - Full load
     - 0.254
     - 0.752
     - 1.006
     - 0.227
     - 0.719
     - 0.946
   * - 1.25 times full load (limit 3%, pass)
     - 0.317
     - 0.940
     - 1.258
     - 0.284
     - 0.899
     - 1.183

.. list-table:: Worst points at 1.25 times full load
   :header-rows: 1

   * - Level and rail
     - Drop
     - x, y (um)
     - Cell
     - Near
   * - Partition VDD
     - 0.318%
     - 21.06, 99.63
     - ``clkbuf_macro5794``
     - 2.6 um from the macro of ``g_engine[0].u_head.u_cm``
   * - Partition VSS
     - 0.283%
     - 21.06, 99.36
     - ``clkbuf_macro5794``
     - as above
   * - Top VDD
     - 0.940%
     - 166.00, 146.07
     - ``clkbuf_leaf_2__06094_``
     - channel between ``u_part0`` and ``u_part1``, 5.7 um from ``u_part0``, cells of ``u_stream_in``
   * - Top VSS
     - 0.898%
     - 180.20, 169.02
     - ``clkbuf_leaf_3__06094_``
     - 5.7 um east of ``u_part1``, cells of ``u_stream_in``

Every worst point is a clock buffer. At full load the partition's lies beside a head engine's macro and the top's at the
east end of the channel between ``u_part0`` and ``u_part1``. In the idle and quarter windows the partition's worst point
moves to ``clkbuf_2_0_0_clk`` (63.99, 109.35) beside ``g_engine[0].u_pool``, and the top's to ``clkbuf_delay14020``
(267.62, 146.61) beside the clock gate of ``u_stream_in``, near the middle of the die. The worst points take the
voltages at the cell pins, which differ from the judged figures in the last place (0.898% against 0.899% on the top's
VSS), because the analysis rounds its own figure to three digits.

.. figure:: ../doc/pme_top_ir.png
   :width: 100%

   The top's own drop on each rail at 1.25 times full load (estimate), with the partitions and banks in grey and the
   worst point ringed. ``make check-ir`` writes it as ``$(CHECK_OUT)/ir/pme_top_ir.png``. The committed picture was
   drawn again by release-1.0, on the release layout (``runs/release-1.0.rst``).

Checks seen to fail
-------------------

Each bad input was run through make on the committed scripts, and each make call ended with exit 2 on the script's
exit 1. The picture script was run alone.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``CHECK_POWER_LIMITS="--idle-limit-pct 4 --quarter-limit-pct 20"``
     - ``FAIL check-power pme_top: idle cell power 4.6% of full load, over 4%; quarter-rate power 25.7% of full load,
       over 20%``, with both rows failed in the report
   * - ``CHECK_IR_LIMITS="--limit-pct 1.2"``
     - ``FAIL check-ir: VDD 1.258% at 1.25 times full load over 1.2%``, with the VDD row failed in the report
   * - The quarter window's power table removed from check-power's output
     - ``FAIL check-ir: no quarter power by instance ...``
   * - The top's idle activity file emptied
     - ``FAIL check-ir: drop analysis of pme_top in the idle window took 21.50 mW, not the 14.77 mW of ...``
   * - A voltage file with an unparsed line, given to ``scripts/ir_picture.py``
     - ``ir_picture: ...:1001: unparsed line``, exit 1

What was not checked
--------------------

The checks that the cell groups add up to the cells' power, and that every macro has a leakage figure from the kit
views, were not given a bad input. Only the busiest partition copy's drop is analysed in each window, and the map shows
the top's own drop, with each partition drawn as a load at its pins. Dynamic drop and electromigration were not
analysed. The whole sign-off run and check-flat-timing were not run.

Against sign-off's power figures
--------------------------------

Sign-off reports 36.8 mW for ``pme_part`` and 209.3 mW for ``pme_top`` (``power_mw``), while ``make check-power`` gives
193.0 mW at full load. All figures in this section come from release-1.0, whose layouts are those of closure-01, and
sign-off's equal those recorded from signoff-part-05 and signoff-top-06. They were read from sign-off's report, its
power check's script, log and table of instances, and the report of ``make check-power``. Neither check was run again.

.. list-table:: Power figures of release-1.0 (mW, estimates)
   :header-rows: 1

   * - Figure
     - Tool
     - Window
     - Activity
     - Corner
     - Macros
     - Value
     - Run
   * - Whole block at full load
     - ``make check-power``
     - full-rate window of the workload run, 9,363.8 to 15,343.5 ns (6,579 cycles)
     - RTL trace of the window on registers, clock gates, macro outputs and inputs (4.9% of pins), the rest propagated
     - SS
     - the specification's figure for every macro in every cycle (142.80), the kit views' power left out
     - 193.05
     - release-1.0
   * - One partition copy at full load
     - ``make check-power``
     - as above
     - as above, from the copy's own RTL instance
     - SS
     - the specification's figures (21.70)
     - 32.13 to 32.15
     - release-1.0
   * - ``pme_part``
     - sign-off
     - the whole workload run, 0 to 22,953.8 ns (25,251 cycles)
     - simulation of the final netlist in the four partition places of the top's bench, every pin annotated
     - SS
     - the specification's figures (21.70) added to the kit views' Liberty power (10.80)
     - 36.79
     - release-1.0
   * - ``pme_top``
     - sign-off
     - as above
     - simulation of the top's final netlist, every pin annotated
     - SS
     - banks at the specification's figure (56.00) plus their Liberty power (1.81), and each partition at its own run's
       36.79 mW, four times (147.15)
     - 209.29
     - release-1.0

.. list-table:: The whole block's power by part (mW, estimates)
   :header-rows: 1

   * - Part
     - ``make check-power``, full load
     - Sign-off, ``pme_top``
   * - Macros at the specification's figures
     - 142.80
     - 142.80
   * - Macros' Liberty power from the kit views (internal and leakage)
     - 0.00
     - 45.02 (10.80 a partition, 1.81 the banks)
   * - Standard cells with the clock tree
     - 50.25 (41.76 partitions, 8.49 top)
     - 21.47 (4.29 a partition, 4.33 top)
   * - Total
     - 193.05
     - 209.29

Both figures count every macro at the specification's figure in every cycle and the partition four times, so their
142.80 mW agree. Sign-off's 16.2 mW more is the sum of two differences of opposite sign. Sign-off adds each macro's
Liberty power to the specification's figure, 45.0 mW in all, which the own check leaves out at full load because it
takes the specification's figure as the power of an enabled macro. The standard cells read 28.8 mW less in sign-off,
because its window is the whole workload run. The full-rate window is only 5,979.7 ns of its 22,953.8 ns, and the rest
is the reset and rule load before it, the idle and quarter-rate windows and the register reads at the end.

The own check's three windows, weighted by their lengths, with the 11.4 us outside them taken at the idle window's cell
power, give 4.38 mW for a partition's cells and 4.30 mW for the top's, against sign-off's 4.29 and 4.33 mW. A
partition's clock tree (tree buffers and clock gates) comes to 2.43 mW that way, against sign-off's 2.52 mW for the same
cells. Macros make 74.0% of the own full-load figure and 67.5% of a partition copy's, against 88.3% of sign-off's
partition figure and 89.7% of its top figure (97.9% with the partitions counted as blocks). The parasitics play no part,
because the SPEF that both read is the same file apart from its date line. Both analyses run at SS in the ``func`` mode
with the tree propagated.

Four points were not established. The cell power outside the own check's windows was not measured, so the weighted
figures above are a consistency estimate, not a reconciliation. The effect of the activity source (an RTL trace on 4.9%
of the pins against a netlist simulation of every pin) was not separated from that of the window. How sign-off combines
the activity of the four partition places into the partition's single figure was not read. The specification does not
say whether its macro figures already hold the power that the kit's typical-only views give, which decides whether
sign-off's 45.0 mW are counted twice.
