cells-01: cells that the layout flow adds, by kind, unit and cause
==================================================================

From synthesis to the final layout the partition grows from 37,458 to 46,658 cells and the top from 23,247 to 40,784
(taps, fill, macros and partitions left out). This record breaks that growth down on the signed-off layouts of part-04
and top-03, follows every hold buffer to the ends of its path, and tries the causes that looked avoidable in trial
builds. Timing figures rest on the macros' typical-only views and are estimates.

``scripts/cell_growth.py`` reads the synthesized netlist and the stage netlists (or DEFs) in the flow's order. It
sorts each cell by the name that the flow's commands give it and by the stage at which the name first appears, gives
each cell the unit of its hierarchical name or else of the loads it feeds, and traces each chain of hold buffers back
to its start points and on to its end points. It stops with exit status 2, and prints no table, on a file that is
missing or cannot be parsed, on a cell whose kind it cannot tell and on a master that no LEF given describes.

.. code-block:: text

   scripts/cell_growth.py --synth build/pme_top/synth/synth.v --lef <kit cell LEFs> --lef <bank LEF> \
       --lef build/pme_part/abstract/pme_part.lef --chains top_chains.tsv \
       build/pme_top/{floorplan,scan,global_place,stitched,place,cts,global_route,route,eco,final}.v

The stage files were copied from the builds that gave the signed-off layouts, whose final netlists and DEFs are
identical to the signed-off ones. The partition's DEFs gave the same tables as its netlists.

Growth by kind
--------------

.. list-table:: Cells and their area in the final layouts
   :header-rows: 1

   * - Kind
     - Partition
     - Partition (um2)
     - Top
     - Top (um2)
   * - Synthesized logic left after repair
     - 27,632
     - 3,085.2
     - 17,634
     - 1,830.0
   * - Scan flops (synthesized flops swapped)
     - 8,292
     - 3,022.9
     - 3,313
     - 1,207.6
   * - Ties
     - 73
     - 3.2
     - 19
     - 0.8
   * - Port buffers
     - 626
     - 47.0
     - 243
     - 19.2
   * - Buffers of timing-driven global placement
     - 2,245
     - 166.0
     - 4,385
     - 439.1
   * - Design repair buffers
     - 6
     - 0.5
     - 8,201
     - 819.8
   * - Setup repair buffers
     - 800
     - 49.4
     - 1,127
     - 131.3
   * - Setup repair logic (rebuilt cones)
     - 1,572
     - 166.8
     - 3,014
     - 362.4
   * - Clock tree, tree builder
     - 933
     - 208.0
     - 220
     - 44.9
   * - Clock tree, the flow's macro, trunk, branch and delay buffers
     - 9
     - 2.9
     - 17
     - 7.4
   * - Hold buffers
     - 4,470
     - 358.9
     - 1,352
     - 113.8
   * - ECO cells (1,202 setup buffers, 56 hold buffers, 1 design repair buffer)
     - 0
     - 0
     - 1,259
     - 135.6
   * - All
     - 46,658
     - 7,110.8
     - 40,784
     - 5,112.0

Besides the scan swap, repair removes or rebuilds 2,294 synthesized cells at the top and 1,524 in the partition. The top
grows most at global routing (31,801 to 39,525 cells), where design repair buffers rise from 1,569 to 8,201, mostly on
nets that run into or over the banks and partitions. The partition grows most at the clock tree (40,831 to 45,635),
where hold repair adds 3,575 buffers.

.. list-table:: Own cells after each stage
   :header-rows: 1

   * - Level
     - synth
     - global_place
     - place
     - cts
     - global_route
     - eco
     - final
   * - Partition
     - 37,458
     - 40,260
     - 40,831
     - 45,635
     - 46,658
     - 46,658
     - 46,658
   * - Top
     - 23,247
     - 30,088
     - 30,489
     - 31,801
     - 39,525
     - 40,784
     - 40,784

At the top, the added cells sit mostly on the logic that feeds the partitions (8,221 cells, 2,420 of them design repair
buffers and 2,867 rebuilt cones), then in the banks (3,490), ``u_stream_in`` (3,103) and ``u_csr`` (2,233).

Hold buffers by path
--------------------

Each chain of hold buffers was timed on the ECO database, at both corners with the flow's extraction, through its first
buffer (worst path, FF in every case). The clock difference is the capture clock's arrival less the launch clock's,
after common-path credit. The reduction is how much that difference must fall before the chain can go, which is the
5 ps hold margin less the slack that the path would have without the chain's own delay. A chain that is no longer
needed keeps its margin without that delay in the final layout. Figures are medians, with the largest reduction after
the slash.

.. list-table:: Hold buffers by path group
   :header-rows: 1

   * - Level, group
     - Buffers
     - um2
     - Chain delay (ps)
     - Clock difference (ps)
     - Reduction (ps)
     - No longer needed
     - Skew alone
     - Beyond skew
   * - Partition, scan shift (QN to SI), every unit
     - 1,844
     - 149.2
     - 19.4
     - 21.2
     - 0.4 / 25.4
     - 732
     - 1,112
     - 0
   * - Partition, ``node_rsp_data`` and ``node_rsp_valid`` into the partition's own registers
     - 1,089
     - 89.0
     - 61.8
     - 27.8
     - 35.4 / 37.7
     - 5
     - 4
     - 1,080
   * - Partition, ``in_*`` into ``u_input``
     - 751
     - 57.8
     - 59.7
     - 26.2
     - 33.8 / 39.0
     - 3
     - 0
     - 748
   * - Partition, register file inputs of ``u_window``
     - 369
     - 30.1
     - 60.0
     - 43.9
     - 24.6 / 37.1
     - 29
     - 340
     - 0
   * - Partition, SRAM inputs of ``g_engine[*]``
     - 206
     - 16.2
     - 23.8
     - 20.8
     - -8.9 / 12.2
     - 150
     - 56
     - 0
   * - Partition, register to register (D)
     - 118
     - 8.6
     - 13.2
     - 20.3
     - -9.5 / 2.3
     - 116
     - 2
     - 0
   * - Partition, ``cfg_*`` and other ports
     - 93
     - 8.0
     - 47.0
     - 30.0
     - 16.8 / 37.6
     - 16
     - 49
     - 28
   * - Top, ``s_axis_*`` into ``u_stream_in``
     - 802
     - 70.0
     - 79.6
     - 47.9
     - 49.7 / 68.0
     - 7
     - 251
     - 544
   * - Top, bank inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     - 331
     - 26.6
     - 22.8
     - 65.1
     - -28.5 / 19.3
     - 299
     - 18
     - 14
   * - Top, scan shift, every unit
     - 240
     - 18.7
     - 17.7
     - 19.2
     - -3.5 / 16.6
     - 157
     - 83
     - 0
   * - Top, register to register and other ports
     - 35
     - 2.6
     - 13.4
     - 24.1
     - -6.6 / 7.8
     - 29
     - 6
     - 0
   * - Top, between banks and partitions
     - 0
     - 0
     -
     -
     -
     -
     -
     -

No hold buffer at the top sits on a path between a bank and a partition. At FF the banks' clock pins are reached 328 to
422 ps after the port and the partitions' clock pins 147 to 170 ps, and the partition's view puts its registers about
170 to 208 ps further in, so the banks launch with or after the registers that capture their read data. The worst path
into the read data pins starts at the crossbar's select register and meets hold by 155.3 ps at FF and 323.0 ps at SS:

.. code-block:: text

   Startpoint: u_node_xbar.select_q[42]$_DFF_P_
   Endpoint: u_part2 (rising edge-triggered flip-flop clocked by core_clk)
    321.3  321.3   clock network delay (propagated)
     14.1  447.1 v u_part2/node_rsp_data[198] (pme_part)
    166.8  166.8   clock network delay (propagated)
    132.3  291.7   library hold time
           155.3   slack (MET)

The partition's own 1,089 buffers on the same read data come from its port budget, not from skew. The budget lets every
input change at the mean arrival of the partition's registers (a minimum input delay of 0), so the capture registers'
own skew, the 8 ps hold uncertainty and the 5 ps margin must be made up inside. For ports the clock difference is
measured from the budget's reference register, which is taken early while the capture register is taken late, with no
common-path credit. About 20 ps of the partition's 27.8 ps and 34 ps of the top's 47.9 ps are the 5% derates of two
clock paths that share most of the tree.

.. list-table:: Hold slack at the partitions' inputs at the top (FF, worst of four) and the chains inside
   :header-rows: 1

   * - Inputs
     - Slack at the top
     - Longest chain inside
     - Buffers inside
     - Buffers that the slack covers
   * - ``node_rsp_data``
     - 155.3 ps
     - 66.5 ps
     - 1,084
     - 1,084
   * - ``in_data``
     - 54.8 ps
     - 66.5 ps
     - 618
     - 320
   * - ``in_tag``, ``in_count``, other ``in_*``
     - 59.5 ps or more
     - 62.1 ps
     - 133
     - 118
   * - ``cfg_*``
     - 103.8 ps or more
     - 76.0 ps
     - 62
     - 62

Trials
------

Each trial started from the database of the signed-off build after placement (partition) or the clock tree (top) and
ran the remaining stages with the flow's scripts of commit c35951b unchanged, with one change set in front of each
stage, 4 threads and a build folder of its own. The same run with no change gave final DEFs identical byte for byte
to part-04's and top-03's.

.. list-table:: Trials, flow's extraction of the final layout (estimates)
   :header-rows: 1

   * - Level, trial
     - Cells
     - um2
     - Hold buffers
     - Setup WNS
     - Hold WNS
   * - Partition, flow unchanged
     - 46,658
     - 7,110.8
     - 4,470
     - +16.5 ps
     - +7.5 ps
   * - Partition, minimum input delays of 75 ps on ``node_rsp_*``, 45 ps on ``in_*`` and 90 ps on ``cfg_*``
     - 44,693
     - 6,962.3
     - 2,667
     - +39.2 ps
     - +7.1 ps
   * - Partition, hold repair only at ends that miss its margin
     - 44,978
     - 6,982.0
     - 2,964
     - +20.7 ps
     - +5.1 ps
   * - Top, flow unchanged
     - 40,784
     - 5,112.0
     - 1,408
     - +25.1 ps
     - +12.3 ps
   * - Top, no buffering of nets into or over blocks from global routing on
     - 34,117
     - 4,305.7
     - 1,405
     - +23.2 ps
     - +12.6 ps
   * - Top, hold repair only at ends that miss its margin
     - 38,966
     - 4,772.5
     - 793
     - +22.1 ps
     - +5.7 ps
   * - Top, both
     - 33,498
     - 4,256.5
     - 786
     - +25.0 ps
     - +5.3 ps

Every trial ended with no router, wiring or antenna violation.

Avoidable causes
----------------

- Buffers on nets into or over blocks, top. Design repair at global routing buffered 6,048 nets that run into or over
  the banks and partitions for sharper edges, a cure against crosstalk for which neither the specification nor the
  sign-off configuration sets a limit. It adds most of the top's 8,201 design repair buffers. Without it the top has
  6,667 fewer cells (16%) and 806 um2 less cell area, and its ECO stage added 53 cells instead of 1,259. That stage then
  ended at +23.2 ps after six rounds, under the 25 ps that it keeps in hand for sign-off.
- Port budgets of the partition. A minimum input delay of 0 puts 1,933 hold buffers on the partition's input paths,
  7,732 over the four instances, while the top delivers the read data 155 ps and the stream input 55 ps later than the
  partition's hold needs. Minimum input delays taken from the top removed 1,803 hold buffers in each partition and 1,965
  cells in all, 7,860 over the chip. The top's hold at the partition pins then falls by up to the delay removed, to
  about 89 ps on ``node_rsp_data`` and 10 ps on ``in_data`` (estimates from the slack above).
- Hold padding past the margin. The hold repair also pads ends that already meet its margin. At the top's global routing
  it found 4 ends under 5 ps and inserted 564 buffers, and the bank write data, already at 6.2 ps, went to 29.0 ps.
  1,051 of the partition's and 492 of the top's hold buffers are no longer needed in the final layout. Limiting the
  repair to the ends that miss saved 1,680 cells in the partition and 1,818 at the top, but hold then stands at +5.1 and
  +5.7 ps instead of +7.5 and +12.3 ps. Sign-off read the top's hold 0.5 ps under the flow's figure (signoff-top-05),
  and the trials' hold was not checked there.
- Scan shift. 1,844 buffers in the partition and 240 at the top sit between scan neighbours whose clocks differ by about
  20 ps. Chains are stitched by location before the tree, so neighbours often hang on different leaves. Every one of
  these chains would go with no skew between the neighbours, and 889 of the buffers are no longer needed already. A
  chain order that follows the tree's leaves was not tried.
- Macro inputs. The partition's register file is clocked 44 ps (median) after the registers that write it, and its
  inputs need 55 ps of hold (50 ps in its view, with the 10% derate that the constraints give a typical-only view). 340
  of its 369 buffers would go if it were clocked 25 ps earlier, 37 ps for all of them. Of the 331 buffers at the banks'
  inputs, 299 are no longer needed.

Not avoidable on the present budgets: the 802 buffers on ``s_axis_*`` at the top, where the specification's interface
budget counts from the mean clock arrival and gives no minimum delay, and 544 of them need more than the clock
difference.

Not run
-------

Sign-off and flat timing were not run on any trial layout. The partition trials' views were not taken to the top, so
the top's hold at the partition pins after the budget trial is an estimate. The flow's settings and scripts are
unchanged, and the trials' changes lived in their own build folders. No chain reordering, macro clock change or buffer
removal from the signed-off layouts was tried. The reduction per chain assumes that removing a chain takes away its
delay alone, without the wire and load changes that a repair would make.
