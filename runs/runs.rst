Runs
====

Each row is one run of the flow. Slack is at SS with 5% OCV, 10% on the typical-only macros and the specification's
uncertainty, with ideal clocks until the tree is built, so every figure here is an estimate. Hold before the tree is shown
for reference; it is repaired after the tree. After the tree, slack and hold are the worst of SS and FF on the flow's own
extraction of the routed layout. Overflow and DRC are given once global and detailed routing run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - part-01
     - 8393106
     - ``pme_part``
     - detailed placement
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - 45,089
     - 6,859 cells, outline 183.2 x 146.9 um
     - ``part-01.rst``
   * - part-02
     - 9b9f35d
     - ``pme_part``
     - detailed placement
     - +20.4
     - 0
     - -6.6
     - not run
     - not run
     - 37,149
     - 12,683 with macros, outline 174.5 x 138.2 um, 54.1%
     - ``part-02.rst``
   * - top-01
     - 9b9f35d
     - ``pme_top``
     - detailed placement
     - +8.4
     - 0
     - -6.0
     - not run
     - not run
     - 23,221 own
     - 123,026 with partitions, outline 577.2 x 288.5 um
     - ``top-01.rst``
   * - part-03
     - 094e87a
     - ``pme_part``
     - GDS and abstract
     - +35.5
     - 0
     - +5.6
     - 0
     - 0
     - 46,278
     - 7,104 cells, outline 174.5 x 140.4 um, 56.1%
     - ``part-03.rst``
   * - top-02
     - 094e87a
     - ``pme_top``
     - GDS
     - +4.9
     - 0
     - +5.9
     - 0
     - 0
     - 39,603 own
     - 4,907 own cells, outline 585.8 x 292.8 um
     - ``top-02.rst``
   * - signoff-part-01
     - c4aaaf1
     - ``pme_part``
     - whole sign-off run
     - +23.6
     - 0
     - +8.7
     - 0
     - 0
     - 46,516
     - 7,128 cells
     - ``signoff-part-01.rst``
   * - signoff-top-01
     - 094e87a
     - ``pme_top``
     - sign-off timing group
     - +12.4
     - 0
     - +6.0
     - 0
     - 0
     - 39,603 own
     - 4,907 own cells
     - ``signoff-top-01.rst``

   * - signoff-part-02
     - 47698bb
     - ``pme_part``
     - whole sign-off run
     - +43.3
     - 0
     - +11.9
     - 0
     - 0
     - 46,776
     - 7,124 cells
     - ``signoff-part-02.rst``
   * - signoff-top-02
     - 47698bb
     - ``pme_top``
     - whole sign-off run
     - +4.3
     - 0
     - +9.1
     - 0
     - 0
     - not counted
     - 5,224 um2 of own cells
     - ``signoff-top-02.rst``
   * - part-04
     - 477cbca
     - ``pme_part``
     - hand-off views
     - +16.5
     - 0
     - +7.5
     - 0
     - 0
     - 46,658
     - 7,111 cells, outline 174.528 x 140.4 um, 53.7% at the floorplan
     - ``part-04.rst``
   * - top-03
     - 477cbca
     - ``pme_top``
     - hand-off views
     - +25.1
     - 0
     - +12.3
     - 0
     - 0
     - 40,784 own
     - outline 585.792 x 292.824 um
     - ``top-03.rst``
   * - signoff-part-03
     - 477cbca
     - ``pme_part``
     - whole sign-off run, passed
     - +21.6
     - 0
     - +7.5
     - 0
     - 0
     - 46,658
     - 7,111 cells
     - ``signoff-part-03.rst``
   * - signoff-top-03
     - 8da8312
     - ``pme_top``
     - whole sign-off run
     - -2.6
     - -10.1
     - +11.8
     - 0
     - 0
     - 39,573 own
     - 4,797 um2 of own cells
     - ``signoff-top-03.rst``
   * - signoff-top-04
     - bfc98c4
     - ``pme_top``
     - whole sign-off run
     - -0.04
     - -0.04
     - +11.8
     - 0
     - 0
     - 39,579 own
     - 4,804 um2 of own cells
     - ``signoff-top-04.rst``
   * - signoff-top-05
     - 70a19f0
     - ``pme_top``
     - whole sign-off run, passed
     - +22.0
     - 0
     - +11.8
     - 0
     - 0
     - 40,784 own
     - 5,112 um2 of own cells
     - ``signoff-top-05.rst``
   * - closure-01
     - 7aa299e
     - ``pme_part``
     - hand-off views
     - +34.9
     - 0
     - +8.0
     - 0
     - 0
     - 44,236
     - outline 174.528 x 140.4 um
     - ``closure-01.rst``
   * - closure-01
     - 7aa299e
     - ``pme_top``
     - hand-off views
     - +55.3
     - 0
     - +7.2
     - 0
     - 0
     - 39,863 own
     - outline 585.792 x 292.776 um
     - ``closure-01.rst``
   * - signoff-part-04
     - f15896b
     - ``pme_part``
     - whole sign-off run, sdc failed
     - +44.0
     - 0
     - +9.6
     - 0
     - 0
     - 44,332
     - 6,918 um2 of cells
     - ``closure-01.rst``
   * - signoff-part-05
     - 7aa299e
     - ``pme_part``
     - whole sign-off run, passed
     - +35.2
     - 0
     - +8.0
     - 0
     - 0
     - 44,236
     - 6,899 um2 of cells
     - ``closure-01.rst``
   * - signoff-top-06
     - 7aa299e
     - ``pme_top``
     - whole sign-off run, passed
     - +59.8
     - 0
     - +7.3
     - 0
     - 0
     - 39,863 own
     - 4,762 um2 of own cells
     - ``closure-01.rst``
   * - release-1.0
     - 85af25a
     - both
     - clean ``make signoff`` with the release bars, passed
     - +35.2 / +59.8
     - 0
     - +8.0 / +7.3
     - 0
     - 0
     - 44,236 / 39,863 own
     - GDS equal to closure-01's
     - ``release-1.0.rst``
   * - signoff-part-eco-01
     - aaa6192
     - ``pme_part`` 1.1
     - whole sign-off run with ``--record``, passed (29 checks), on the layout before the joins were ordered
     - +5.6
     - 0
     - +8.0
     - 0
     - 0
     - 166 added, 107 removed
     - frozen placement and clock tree kept
     - ``eco-1.1.rst``
   * - signoff-top-eco-01
     - aaa6192
     - ``pme_top`` 1.1
     - whole sign-off run, stopped after ``equiv``, ``rtl`` and ``gatesim`` failed on ``u_csr.rdata_q[1:0]``
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - 11 added, 57 removed
     - the patch took the banks' outputs as one signal
     - ``eco-1.1.rst``
   * - signoff-part-eco-02
     - 89d64cf
     - ``pme_part`` 1.1
     - whole sign-off run with ``--record``, passed (29 checks)
     - +8.5
     - 0
     - +7.9
     - 0
     - 0
     - 166 added, 107 removed, none moved or resized, 584 nets routed again
     - ``[frozen]`` kept, goals met, drop 0.21%
     - ``eco-1.1.rst``
   * - signoff-top-eco-02
     - 89d64cf
     - ``pme_top`` 1.1
     - whole sign-off run with ``--record``, 29 checks passed, failed the goal ``nets_rerouted`` (73 against 66)
     - +59.8
     - 0
     - +7.2
     - 0
     - 0
     - 12 added, 13 removed, none moved or resized, 73 nets routed again
     - ``[frozen]`` kept, drop 1.08%, power 209.3 mW
     - ``eco-1.1.rst``
   * - release-1.1-stopped
     - 89d64cf, ddb1024
     - both, 1.1
     - clean ``make signoff`` with the release bars, stopped twice before its sign-off runs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``--record`` is refused in a release run; the top's recorded power left out the partitions
     - ``eco-1.1.rst``
   * - eco-1.1
     - 54d7cb1
     - both, 1.1
     - functional ECO on the routed 1.0 layouts, only the touched nets routed again (neighbours held), both netlists
       proved equal to the changed synthesis; first built at 89d64cf with the neighbours free (166 / 12 added)
     - +8.5 / +21.5
     - 0
     - +8.0 / +7.1
     - 0
     - 0
     - 176 / 13 added, 107 / 14 removed
     - outlines, pins, placement and clock trees of 1.0
     - ``eco-1.1.rst``
   * - signoff-part-eco-03
     - 54d7cb1
     - ``pme_part`` 1.1
     - whole sign-off run with ``--record``, passed (29 checks)
     - +9.1
     - 0
     - +7.9
     - 0
     - 0
     - 176 added, 107 removed, none moved or resized, 505 nets routed again (bound 653)
     - ``[frozen]`` kept, goals met, drop 0.21%
     - ``eco-1.1.rst``
   * - signoff-top-eco-03
     - 54d7cb1
     - ``pme_top`` 1.1
     - whole sign-off run with ``--record``, 29 checks passed, every bound met; ``goals`` failed only on the stale
       pending row of signoff-top-eco-02, removed in 7f9e7f7
     - +31.3
     - 0
     - +7.2
     - 0
     - 0
     - 13 added, 14 removed, none moved or resized, 67 nets routed again (bound 75)
     - ``[frozen]`` kept, drop 1.08%, power 209.3 mW
     - ``eco-1.1.rst``
   * - release-1.1
     - 7f9e7f7
     - both, 1.1
     - clean ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on an empty build, SIGNOFF PASS at both 1.1 levels
       (30 and 31 checks) and every own check passed; 2 h 27 min
     - +9.1 / +31.3
     - 0
     - +7.9 / +7.2
     - 0
     - 0
     - 176 / 13 added, 107 / 14 removed
     - GDS, DEF and netlists equal the working build's; 1.0 GDS equal release-1.0's
     - ``release-1.1.rst``
   * - closure-1.2
     - a870b91
     - both, 1.2
     - GDS from synthesis of revision 2 with spare cells, pins from the 1.0 abstracts; every own check passed
     - +35.5 / +44.9 (flow)
     - 0
     - +12.1 / +12.0 (flow)
     - 0
     - 0
     - 45,501 / 40,198 placed, 836 / 528 of them spares
     - 7,022 / 4,809
     - ``closure-1.2.rst``, ``spares-1.2.rst``
   * - signoff-part-1.2
     - 58a1609
     - ``pme_part`` 1.2
     - whole sign-off run with ``--record``, passed (28 checks)
     - +36.0
     - 0
     - +12.1
     - 0
     - 0
     - 37,361 after synthesis
     - drop 0.19%, clock latency 269.1 ps
     - ``closure-1.2.rst``
   * - signoff-top-1.2
     - 58a1609
     - ``pme_top`` 1.2
     - whole sign-off run with ``--record``, passed (29 checks)
     - +45.1
     - 0
     - +11.9
     - 0
     - 0
     - 23,304 after synthesis
     - drop 1.09%, power 209.5 mW
     - ``closure-1.2.rst``
   * - release-1.2
     - 2e5ab34
     - both, 1.2
     - clean ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on an empty build, SIGNOFF PASS at both levels (29 and 30
       checks), every own check passed but ``check-test-netlist`` (spec table unread, fixed in 079db33); status 2;
       2 h 2 min
     - +36.0 / +45.1
     - 0
     - +12.1 / +11.9
     - 0
     - 0
     - 45,501 / 40,198 placed with spares
     - GDS, DEF and views equal the working build's
     - ``release-1.2.rst``
   * - release-1.2-2
     - 521eca3
     - both, 1.2
     - clean ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on an empty build, SIGNOFF PASS at both levels (29 and 30
       checks) and every own check passed; status 0; 1 h 54 min
     - +36.0 / +45.1
     - 0
     - +12.1 / +11.9
     - 0
     - 0
     - 45,501 / 40,198 placed with spares
     - GDS, DEF and views equal release-1.2's; partition clock latency 269.1 ps
     - ``release-1.2-2.rst``
   * - clock-1.2
     - ef41e8a
     - both, 1.2
     - the partition's tree with leaf clusters of up to 60 um (trees of 40 to 80 um tried at the tree stage), both levels
       to GDS; every own check passed
     - +35.7 / +38.2
     - 0
     - +12.3 / +9.1
     - 0
     - 0
     - 45,611 / 39,721 placed, 836 / 484 of them spares
     - 7,026 / 4,771
     - ``clock-1.2.rst``
   * - signoff-part-1.2-tree
     - ef41e8a
     - ``pme_part`` 1.2
     - whole sign-off run with ``--record``, passed (28 checks)
     - +35.7
     - 0
     - +12.3
     - 0
     - 0
     - 37,361 after synthesis
     - drop 0.19%, clock latency 245.6 ps
     - ``clock-1.2.rst``
   * - signoff-top-1.2-tree
     - ef41e8a
     - ``pme_top`` 1.2
     - whole sign-off run with ``--record``, passed (29 checks)
     - +38.2
     - 0
     - +9.1
     - 0
     - 0
     - 23,212 after synthesis
     - drop 1.08%, power 209.1 mW
     - ``clock-1.2.rst``
   * - release-1.2-3
     - afee17c
     - both, 1.2
     - clean ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on an empty build, SIGNOFF PASS at both levels (29 and 30
       checks) and every own check passed; status 0; 1 h 58 min
     - +35.7 / +38.2
     - 0
     - +12.3 / +9.1
     - 0
     - 0
     - 45,611 / 39,721 placed with spares
     - GDS, DEF and views equal the working build's (clock-1.2); partition clock latency 245.6 ps
     - ``release-1.2-3.rst``
   * - eco-1.3
     - bb0802e
     - both, 1.3
     - functional ECO of ``eco/rtl.patch`` on the 1.2 layouts (partition 2 cells on spares and 2 added, 2 removed; top
       26 added with 6 repair buffers, 8 removed), both proved equal to the changed RTL's synthesis; every own check passed
     - +35.0 / +37.7
     - 0
     - +12.3 / +9.0
     - 0
     - 0
     - 45,611 / 39,745 placed with spares
     - 7,026 / 4,773
     - ``eco-1.3.rst``
   * - signoff-part-1.3
     - ce2a7cc
     - ``pme_part`` 1.3
     - whole sign-off run of ``pme_part_eco`` with ``--record``, passed (29 checks)
     - +35.5
     - 0
     - +12.3
     - 0
     - 0
     - 37,381 after synthesis
     - drop 0.19%, clock latency 245.6 ps
     - ``eco-1.3.rst``
   * - signoff-top-1.3
     - bb0802e
     - ``pme_top`` 1.3
     - whole sign-off run of ``pme_top_eco`` with ``--record``, passed (30 checks)
     - +38.2
     - 0
     - +9.1
     - 0
     - 0
     - 23,266 after synthesis
     - drop 1.08%, power 209.2 mW
     - ``eco-1.3.rst``
   * - eco-1.4
     - 263e14d
     - ``pme_top`` 1.4
     - functional ECO of ``eco/1.4/rtl.patch`` on the 1.3 top (32 AOI22 added, 2 inverters on spares, 3 repair buffers,
       34 removed), proved equal to the changed RTL's synthesis; six trials before it left (``eco-1.4.rst``)
     - +37.7
     - 0
     - +9.0
     - 0
     - 0
     - 39,746 placed with spares
     - 4,777
     - ``eco-1.4.rst``
   * - signoff-part-1.4
     - 11d99fe
     - ``pme_part`` 1.4
     - whole sign-off run of ``pme_part_1.4`` with ``--record``, passed (29 checks); the 1.3 partition in the 1.4 bench
     - +35.5
     - 0
     - +12.3
     - 0
     - 0
     - 37,381 after synthesis
     - drop 0.19%, clock latency 245.6 ps
     - ``eco-1.4.rst``
   * - signoff-top-1.4
     - fd18e31
     - ``pme_top`` 1.4
     - whole sign-off run of ``pme_top_1.4`` with ``--record``, passed (30 checks)
     - +38.2
     - 0
     - +9.1
     - 0
     - 0
     - 23,215 after synthesis
     - drop 1.08%, power 209.2 mW
     - ``eco-1.4.rst``
   * - release-1.4
     - 11d99fe
     - both, 1.4
     - clean ``make signoff SIGNOFF_FLAGS="--release --record -j 14"``: sign-off ran no check (a release run cannot
       write the record); every own check passed; status 2
     - not run
     - not run
     - not run
     - 0
     - 0
     - 45,611 / 39,746 placed with spares
     - GDS equal the working build's
     - ``release-1.4.rst``
   * - release-1.4-2
     - fd4d60f
     - both, 1.4
     - clean ``make signoff SIGNOFF_FLAGS="--release -j 14"`` on an empty build, SIGNOFF PASS at both levels (29 and 30
       checks) and every own check passed; status 0; 1 h 14 min
     - +35.5 / +38.2
     - 0
     - +12.3 / +9.1
     - 0
     - 0
     - 45,611 / 39,746 placed with spares
     - GDS, DEF and views equal the working build's (eco-1.4)
     - ``release-1.4-2.rst``

RTL freeze
----------

The RTL is frozen at commit 477cbca. Its synthesized area at 54% utilization gives the partition outline of
174.528 x 140.4 um (53.7%), now fixed by ``FP_WIDTH`` and ``FP_HEIGHT`` in ``flow/pme_part.mk``, and the top outline that
the floorplan derives from it, 585.792 x 292.776 um since the channels were brought to 11.976 um (585.792 x 292.824 um
before). The last two RTL changes came from failing tests (design review
rows 24 and 25). From here an RTL change needs a reason from a report, a review or a failing test, and is recorded here
with that reason.

Release 1.1 leaves ``rtl/`` as frozen. Its change, a clearing write to ``WALKS_CUT`` and version 2 in ``ID`` and
``IDCODE`` (interface specification, Revisions), is ``eco/rtl.patch`` on a copy, and reaches the layouts as the functional
ECO of run eco-1.1.

From release 1.2 the RTL is frozen at commit 70853c9, which holds revision 2: the RTL of commit 477cbca with the 1.1 patch
applied, byte for byte, and the bench and model with the 1.1 bench patch. No other RTL change went in. The patches
themselves stay in commit 7f9e7f7, with release 1.1.

Release 1.3 leaves ``rtl/`` as frozen at commit 70853c9. Its three mends (a register access that meets a core reset or
the BIST hold, a core reset during a BIST run, and the walker's 63-visit limit) are ``eco/rtl.patch`` on a copy, for
failing tests of the bench (design review rows 37 to 39), and reach the layouts as the functional ECO of run eco-1.3.

Release 1.4 leaves ``rtl/`` as frozen at commit 70853c9 too. Its mend (the read data held through an acknowledge that a
core reset or the BIST hold cuts) is ``eco/1.4/rtl.patch`` on a copy of the 1.3 sources, for a failing test of the bench
(design review row 40), and reaches the routed 1.3 top as the functional ECO of run eco-1.4.
