closure-1.2: the release 1.2 base at both levels
================================================

Working build of commit 58a1609 (layouts of commit a870b91, whose flow it keeps), from synthesis of the revision-2 RTL to
GDS at both levels with spare cells, and signed off by the whole runs signoff-part-1.2 and signoff-top-1.2
(``signoff run signoff/LEVEL.toml --record``, recorded in ``runs/signoff.csv`` by commit 2e5ab34). Release 1.1 is the
base line: its figures are those of run release-1.1. Timing and power rest on the kit's typical-only SRAM views, so they
are estimates.

This is the first 1.2 base (commit 521eca3 is its clean release run, release-1.2-2). Release 1.2 itself differs from it in
the partition's clock tree, and through the partition's timing views in the top from synthesis on: ``runs/clock-1.2.rst``
gives those layouts and their figures against these.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The structure, equivalence (``equiv`` and ``rtl``) and gate simulation checks ran on the final netlists with the spares
and passed. Sign-off saw the spare flops as registers without a clock and asked for no entry.

What changed, and why
---------------------

The first build of the new base, with the flow of release 1.0, gave the partition +27.8 ps of setup in the flow's view,
close to the 25 ps that release 1.2 asks, and hold +6.0 ps at FF in flat timing. The routed layout's repair now keeps
35 ps of setup in the partition (``ECO_SETUP_MARGIN``). Its first round repaired 881 cells and routed 1,852 nets again,
and the partition ended at +35.5 ps in the flow's view and +36.0 ps at sign-off.

The pin placer had moved 525 of the partition's 651 signal pins and 323 of the top's 400 on the new netlist, since it
places pins for the least wire length. The floorplan now places every pin from a table of the released abstract
(``flow/pins/``, written by ``scripts/pin_table.py``). The top's M6 pins are 0.069 um wide, so their centres lie between two
database units, and place_pin moved 167 of them by 1 nm until the shapes were set to the table's corners
(``flow/pins.tcl``). Both abstracts are now byte for byte those of release 1.0.

.. list-table:: Sign-off's worst slack in each mode and corner (ps), release-1.1 against signoff-part-1.2 and signoff-top-1.2
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - ``pme_part``
     - ``func``
     - SS
     - +9.1
     - +36.0
     - +22.0
     - +34.5
   * - ``pme_part``
     - ``func``
     - TT
     - +172.3
     - +148.0
     - +17.9
     - +21.3
   * - ``pme_part``
     - ``func``
     - FF
     - +214.6
     - +191.5
     - +7.9
     - +12.1
   * - ``pme_part``
     - ``shift``
     - SS
     - +3731.1
     - +3699.3
     - +22.0
     - +34.5
   * - ``pme_part``
     - ``shift``
     - TT
     - +3808.3
     - +3784.0
     - +17.9
     - +21.3
   * - ``pme_part``
     - ``shift``
     - FF
     - +3850.6
     - +3827.5
     - +7.9
     - +12.1
   * - ``pme_part``
     - ``bist``
     - SS
     - +9.1
     - +36.0
     - +22.0
     - +34.5
   * - ``pme_part``
     - ``bist``
     - TT
     - +172.3
     - +148.0
     - +17.9
     - +21.3
   * - ``pme_part``
     - ``bist``
     - FF
     - +214.6
     - +191.5
     - +7.9
     - +12.1
   * - ``pme_top``
     - ``func``
     - SS
     - +31.3
     - +45.1
     - +16.8
     - +14.7
   * - ``pme_top``
     - ``func``
     - TT
     - +192.8
     - +194.6
     - +12.8
     - +13.0
   * - ``pme_top``
     - ``func``
     - FF
     - +244.4
     - +243.7
     - +7.2
     - +11.9
   * - ``pme_top``
     - ``shift``
     - SS
     - +820.6
     - +786.0
     - +16.8
     - +14.7
   * - ``pme_top``
     - ``shift``
     - TT
     - +868.9
     - +843.2
     - +12.8
     - +13.0
   * - ``pme_top``
     - ``shift``
     - FF
     - +895.8
     - +875.1
     - +7.2
     - +11.9
   * - ``pme_top``
     - ``bist``
     - SS
     - +31.3
     - +45.1
     - +16.8
     - +14.7
   * - ``pme_top``
     - ``bist``
     - TT
     - +192.8
     - +194.6
     - +12.8
     - +13.0
   * - ``pme_top``
     - ``bist``
     - FF
     - +244.4
     - +243.7
     - +7.2
     - +11.9

.. list-table:: Cells, area, power and drop, release-1.1 against the same runs
   :header-rows: 1

   * - Figure
     - ``pme_part`` 1.1
     - ``pme_part`` 1.2
     - ``pme_top`` 1.1
     - ``pme_top`` 1.2
   * - Cells after synthesis
     - 37,361
     - 37,361
     - 23,262
     - 23,304
   * - Placed cells, with spares
     - 44,305
     - 45,501
     - 39,862
     - 40,198
   * - Placed cells, without spares
     - 44,305
     - 44,665
     - 39,862
     - 39,670
   * - Utilization (sign-off's placement figure), with spares
     - 55.2%
     - 55.7%
     - 73.9%
     - 74.0%
   * - Utilization, without spares (less 90.9 and 57.4 um2)
     - 55.2%
     - 55.3%
     - 73.9%
     - 73.9%
   * - Cell area routed (um2), with spares
     - 6,906
     - 7,022
     - 4,762
     - 4,809
   * - SLVT share, with spares and without (``make check-slvt``)
     - 12.7%
     - 11.3%, 11.5%
     - 13.1%
     - 11.4%, 11.6%
   * - Power at SS (mW), spares' leakage in
     - 36.79
     - 36.87
     - 209.3
     - 209.5
   * - Leakage at SS (mW)
     - 1.86
     - 1.81
     - 1.79
     - 1.75
   * - Worst static drop (% of 0.63 V)
     - 0.209
     - 0.189
     - 1.083
     - 1.086
   * - Clock latency (ps), the partition's mean arrival from its pin
     - 253.2
     - 269.1
     - 444.6
     - 467.3

The top's utilization is the share of its core that its own cells, the banks and the four partitions cover, so the 57 um2
of its spares move it by 0.03 points, from 73.94% to 73.97%. Leakage fell although the spares add to it, because the new layouts hold fewer SLVT
cells. The partition's flow is the release 1.0 flow with the spares and the pin table, so its cells after synthesis
equal those of the 1.1 synthesis, and the top's synthesis reads the new partition views.

The margins that the 1.1 ECO had spent are back at both levels: partition setup at SS from +9.1 ps to +36.0 ps and top
setup from +31.3 ps to +45.1 ps, with hold at FF +12.1 ps and +11.9 ps. Flat timing (``make check-flat-timing``) reads
+35.5 ps of setup at SS and +12.0 ps of hold at FF.

Open
----

The partition's mean clock arrival rose from 253.2 ps to 269.1 ps, over the plan's share of 260 ps. The tree builder
balanced the new tree more tightly (its own report, CTS-0901: 269.0 to 305.0 ps, skew 36.0 ps, against 259.1 to 308.9 ps and
49.8 ps in release 1.0), so the latest registers are as late as before and the early ones later. The flat insertion
from the top's clock pin, the binding figure, is 457.5 to 556.0 ps at SS (limit 560 ps with the reserve, 595 ps without),
with 98.5 ps of skew (limit 100 ps). Its latest sink is now bank 4's macro clock pin, fed by its bank's clock gate about
100 um away through two buffers. No second attempt at the share was made on this base, because it would have needed a new
layout and new sign-off runs at both levels before the release run.
