top-02: top clock trunk, routing, power bumps and stream
=======================================================

The top with the routed partition of part-03 (its LEF and its SS, TT and FF views, each written in a session of its
own) was taken through the clock tree and trunk, repair at SS and FF, routing to M7, fill and the stream
(``make gds-top``). Partition timing comes from its views, so paths inside the partitions are not part of these
figures, and the flat clock figures below add the partition's own tree delay to the arrival at its pin.

Clock trunk
-----------

In the first try the tree builder made the tree of the top's registers from the port at the southwest corner, and the
trunk was put in front of its root afterwards, with a buffer every 95 um. Both sides balanced at 609 ps at SS, and the
partitions' pins were reached at 334 ps, over the specification's 300 ps:

.. code-block:: text

   clk (in)                              30.4  30.4
   clkbuf_trunk18408/Y (BUFx24_ASAP7_75t_SL)   71.2 101.6
   clkbuf_trunk18409/Y (BUFx24_ASAP7_75t_SL)   49.6 151.2
   ...
   clkbuf_branch18413/Y (BUFx24_ASAP7_75t_SL)  43.1 332.8
   u_part0/clk (pme_part)                 1.5 334.3

The register tree then held five buffer levels above its first gate, built for a source 430 um away, and the trunk
was priced on the lower layers, since the tree step did not yet hold trunk nets to M6 and M7. Now the register tree is
built while the clock pin stands at the die centre, the trunk has a buffer every 150 um along the channel between the
western partitions, one buffer halfway to each side drives the two partitions' pins there, and trunk nets are held to
M6 and M7 from the tree step on. Delay cells on the centre branch bring the top's registers to the partitions' own
mean arrival, read from the partition's SS view.

The first detailed route left one short of the clock port's wire with the southwest partition's M6 supply pin at the
die edge, because the pin stood beside an M7 strap and its wire left through M6. The pin now stands in the first gap
between the M7 straps (x = 7.9 um).

.. list-table:: Clock, mean of early and late arrival, from the top's clock pin (routed, extracted)
   :header-rows: 1

   * - Corner
     - Partition pins
     - Top registers
     - Partition registers
     - Banks
     - Spread of all registers
   * - SS
     - 210 to 212 ps (225 late)
     - 472 to 515
     - 493 to 531
     - 502 to 541
     - 59 ps (68 with the banks)
   * - TT
     - 168 to 171 ps
     - 364 to 394
     - 385 to 416
     - 391 to 428
     - 53 ps (64)
   * - FF
     - 148 to 150 ps
     - 307 to 336
     - 327 to 357
     - 334 to 370
     - 50 ps (63)

The partition registers are the partition's routed tree (part-03) added to its pin's arrival, not a flat analysis.
The insertion delay from the entry point is at most 531 ps to a register and 541 ps to a bank at SS, against the
specification's 595 ps, and the partitions' pins are within its 300 ps at every corner. Four delay cells stand on the
centre branch.

Banks and repair
----------------

Each bank gets a ``BUFx24`` beside its clock pin, fed from the net one level above its nearest register leaf. Fed from
the gate's own net, with the buffer beside the gate, the ``ICGx1`` drove 165 um of wire to the bank and the clock
reached the bank with 360 ps of slew; the node return path into the partitions then missed by 159 ps. The banks are
still clocked 17 to 56 ps after the mean of the top's registers at SS, which the node return path pays.

Repair on the global routes first ran with a full second global route after it, which moved the repaired paths:
``scan_out[10]`` from ``u_part1`` missed by 12.7 ps after detailed routing, and by 27.6 ps with a setup margin of
20 ps. Repair now runs inside an incremental global route, so only the nets that it touches are routed again. The
result still moves by about 10 ps from one partition view to the next: the same flow ended at -3.3 ps on the
``node_rsp_data`` inputs with one view, at -9.7 ps with a setup margin of 10 ps, and at +4.9 ps on the final views.

The reset's input delay was counted from the registers' mean arrival (608 ps at SS), while its bound to
``m_match_valid`` and ``s_axis_tready`` ends at output budgets counted without the tree, so that path missed by
519 ps. ``rst_n`` now arrives at the start of the period at the clock port.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
     - top-02
   * - Stage reached
     - detailed placement
     - GDS
   * - WNS, SS and FF (flow's own extraction)
     - +8.4 ps (SS, ideal clocks)
     - +4.9 ps
   * - TNS
     - 0
     - 0
   * - Worst hold
     - -6.0 ps (before the tree)
     - +5.9 ps
   * - Overflow
     - not run
     - 0 (124 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations
     - not run
     - 0
   * - Own cells (taps and fill left out)
     - 23,221 after synthesis
     - 39,603, of which 1,690 hold and 215 clock buffers
   * - Own cell area
     - not kept
     - 4,907 um2

Power
-----

M7 straps cross the partitions' M6 supply pins with 640 vias a net on each partition, and M8 and M9 straps (1.6 um,
25 um pitch) carry the supply from 72 bumps at 50 um, VDD and VSS alternating. The array is set on the straps so that
each pad covers a strap of its own net. ``build/pme_top/bumps.tsv`` lists three feed points on M9 under each pad, which
``signoff/pme_top.toml`` gives as power sources. Both supply nets pass the router's connectivity check.

Not run here: sign-off of the top, flat timing of both levels, the drop, and the decks on the top's stream.

Weakness seen later: with the partition's BIST march reset changed (taken back since), the partition came out slightly
different, and the top's floorplan stopped with "no bump array of pitch 50 puts a strap of its own net under every pad".
The bump placement depends on the exact outline that the partition's size gives, so a small change of the partition can
stop the top's floorplan; the search for the array's offset needs widening.
