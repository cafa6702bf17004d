spares-1
========

The first layout with spare cells (commit cc1c2c6), built from the global placement of the clean build of release 1.1. Synthesis, floorplan and global placement were taken from that build, whose inputs are the same apart from the placement hooks in ``flow/config.mk``, and every stage from the placement stage on ran again at eight threads. This record holds the placement, clock tree, global routing and detailed routing stages. The routed repair, the SLVT swaps and sign-off of this layout had not finished when it was written, so the timing, power and drop with the spares in are still to be recorded here.

Placement
---------

``flow/spares.tcl`` wrote 101,999 globally placed logic cells for the planner, which placed 153 groups and the placement stage then legalized them with the rest of the block (149 s for the whole stage):

.. code-block:: text

   Spares: plan of 153 groups (95 to cover, 0 for the edges and the ring client, 58 for density), 321.2 um2 against a budget of 321.9 um2 (2.1% of 15327.2 um2)
   Spares: planned distance from a logic cell to its nearest group: median 7.3 um, 95% 14.4 um, max 26.2 um; 7 cells beyond 20 um
   Spares: 153 groups, 2295 spare cells and 306 tie cells created

The covering pass already put at least two groups within 25 um of each feedthrough column's fabric cells and of the ring client, so the second pass added none.

Spare check on the placed database
----------------------------------

``scripts/check_spares.tcl`` and ``scripts/check_spares.py`` on ``3_place.odb``, with the stage's plan:

.. code-block:: text

   kind   master                  planned  found  area um2
   inv    INVx2_ASAP7_75t_L           306    306     17.85
   buf    BUFx2_ASAP7_75t_L           153    153     11.15
   bufh   BUFx4f_ASAP7_75t_L          153    153     17.85
   nand   NAND2x1_ASAP7_75t_L         306    306     26.77
   nor    NOR2x1_ASAP7_75t_L          306    306     26.77
   aoi21  AOI21x1_ASAP7_75t_L         153    153     17.85
   oai21  OAI21x1_ASAP7_75t_L         153    153     17.85
   aoi22  AOI22x1_ASAP7_75t_L         153    153     22.31
   xor    XOR2x1_ASAP7_75t_L          153    153     26.77
   xnor   XNOR2x1_ASAP7_75t_L         153    153     26.77
   dff    SDFHx1_ASAP7_75t_L          153    153     55.77
   icg    ICGx1_ASAP7_75t_R           153    153     40.15
   tie    TIELOx1_ASAP7_75t_L         306    306     13.38
   total                             2601   2601    321.23
   moves: planned to final place median 0.60 um, max 3.08 um (limit 10); legal to final place max 0.00 um (limit 5)
   pins: 0 inputs not tied, 0 outputs driving, 0 spares listed as used
   distance from 102532 logic cells to the nearest of 153 whole groups: median 7.2 um, 90% 12.8, 95% 14.4, 99% 17.6, max 44.5; 4 cells beyond 25 um
   distance histogram: 0-5 um 27607, 5-10 um 49178, 10-15 um 21930, 15-20 um 3764, 20-25 um 49, 25-30 um 2, over 30 um 2
   check_spares: PASS: 153 groups, 2601 spare and tie cells

The four cells beyond 25 um are long-wire repeaters that ``repair_design`` added after the plan was made (``wire22157``, ``wire22167``, ``wire22415`` and ``wire22540``, 25.6 to 44.5 um from a group), three of them in the channels of the SRAM row and one in the empty north-east corner. Legalization moved no spare more than 3.1 um from its planned place. In the smoother region, where the rows are full, a group's two rows were often pulled apart by a few sites.

.. image:: spares-1_placement.png
   :width: 600
   :alt: Placed block with the 153 spare groups marked in black

The picture (``scripts/layout_picture.py`` from ``3_place.odb``) draws every spare cell at least three pixels wide, so each group shows as a black mark.

Bad input
---------

``tests/spares/run_bad.sh`` on the placed database of the first trial of the stage (the same plan, legalized in a session of its own) removed ``spare_g001_nand0``, resized ``spare_g002_nor1`` to NOR2x2, moved ``spare_g003_xor0`` by 20 um and took ``spare_g004_aoi220/A1`` off its tie. The check failed on each:

.. code-block:: text

   FAIL 1 planned spares missing, first spare_g001_nand0
   FAIL 1 spares resized, first spare_g002_nor1 is NOR2x2_ASAP7_75t_L, planned NOR2x1_ASAP7_75t_L
   FAIL 1 spares further than 10 um from their planned place, first spare_g003_xor0 20.0 um
   FAIL 1 spares moved over 5 um after legalization, first spare_g003_xor0 20.0 um
   FAIL 1 spare pins or cells inputs not tied to their group's TIELO, first spare_g004_aoi220/A1 on - driven by -
   check_spares: FAIL (5 items): 153 groups, 2600 spare and tie cells
   run_bad: PASS: the spare check failed the damaged layout on all four damages

Clock trees and global routing
------------------------------

The clock tree stage took 1,100 s (1,020 s for release 1.1) and global routing with its repair 1,749 s (1,633 s). The flow's own timing after each, at its margins, against the clean build of release 1.1:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Release 1.1
     - With spares
   * - Clock trees, after repair
     - Setup WNS
     - +16.6 ps
     - +3.6 ps
   * - Clock trees, after repair
     - Hold WNS
     - +9.3 ps
     - +9.9 ps
   * - Global routing, after repair
     - Setup WNS
     - +17.6 ps, 1 endpoint under the margin
     - -6.9 ps, 8 endpoints under the margin
   * - Global routing, after repair
     - Buffers inserted, cells resized
     - 60, 613
     - 124, 603

Global routing ended with no overflow, using 15.78% of the resources (15.55% for release 1.1), M2 at 23.80% and M6 at 27.90%. The worst endpoints at global routing lie in the smoother's luma weight registers (``u_smooth/luma_weight_2[38]``), where the 58 density groups take row space among the smoother's cells. The routed repair and the SLVT swaps that follow took release 1.1 from -42.9 ps to +3.1 ps at SS, so this is not yet a verdict, but the margin that the spares cost the smoother is to be watched at sign-off.

Detailed routing
----------------

The route stage took 6,482 s (6,575 s for release 1.1). The router ran for 100 minutes at a peak of 34.9 GB and ended with no violation after eight rounds (37,165 markers after the first, then 6,356, 4,785, 233, 16, 4, 4 and 0; release 1.1 had 36,633, 5,644, 4,442, 139, 15, 1, 1 and 0). The routes are 1,096,641 um long with 1,232,793 vias, 1.2% and 2.3% more than the 1,083,347 um and 1,205,080 vias of release 1.1, which includes the tie nets of the spares.

Not yet run
-----------

The routed repair, the SLVT swaps, the final stage and sign-off of this layout. The spare check, the scan flush and the timed pins check have not yet run on a final layout with spares.

Routed repair, swaps and sign-off
---------------------------------

The first extraction of the routed layout failed sign-off's ``parasitics`` on all 306 tie nets, which had their tie cells' names (doc/design_review.rst, E5). The route stage now renames them (``scripts/spares_tie_nets.py``). The routed database of this run was renamed by that script before the routed repair, and the stamps of the route stage and those after it were written again for the new stage inputs, since the script on the original routed database gives the same file byte for byte. The routed repair took 5,854 s (its router 86 minutes at a peak of 38.5 GB, clean after its rounds), adding 1,520 cells, and ``make vt`` swapped 159 cells to SLVT. A run of the repair before that was stopped by the machine's memory limit, while a scratch ECO route ran beside it.

``SIGNOFF_ARGS=--record scripts/signoff.sh`` on this build (flow of commit 0871f60) gave SIGNOFF PASS, 29 passed, and wrote the figures to ``runs/signoff.csv``. The project's own checks passed 8 of 9: the layout check failed on the 153 spare flip-flops, which are on no scan chain by design. The check now leaves them out and fails if one is on a chain, and it passed on the same layout afterwards. Figures against release 1.1 (runs/signoff-9):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares
   * - Setup slack, ``func`` SS
     - +3.1 ps
     - +0.5 ps
   * - Hold slack, worst corner
     - +3.0 ps
     - +7.1 ps (FF)
   * - Cell area
     - 16,777 um2
     - 17,388 um2
   * - Wire length, vias
     - 1,083,347 um, 1,205,080
     - 1,097,895 um, 1,239,909
   * - Power, TT workload
     - see runs/signoff-9
     - 97.57 mW (macros 49.27 mW)
   * - Static drop, worst net
     - see runs/signoff-9
     - 1.66% (11.6 mV, VSS), VDD 1.26%, VDD_TS 0.10%

Setup at SS moved from +3.1 to +0.5 ps. The worst path lies in the smoother (``u_smooth/digit_negative_4[12]`` to ``partial_sums_5[379]``), where the 58 density groups take row space. It still meets the limit. The spare check on the final layout passed: 2,601 cells and 321.23 um2 as planned, moves from the plan at most 3.39 um, from the legal place at most 2.17 um, and from 115,267 logic cells to the nearest whole group a median of 7.2 um, 95% 14.4 um, 99% 17.7 um and a maximum of 62.1 um, with 29 cells beyond 25 um (repair buffers and repeaters added after the plan). The layout picture of the README (``runs/cac_layout.png``) was drawn afterwards from the same ``6_final.odb`` with ``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``. It shows the 2,601 spare and tie cells in black, each drawn at least three pixels wide.

The layout check's branch that fails a spare flip-flop on a scan chain was seen to fail afterwards on a copy of this ``6_final.odb`` (``tests/spares/run_chain_bad.sh``):

.. code-block:: text

   chain_bad: spare_g001_dff0 spliced in front of u_linebuf.data_delay\[141\]$_DFF_P_ on chain 0, written to build/own/spares_chain_bad/6_final.odb
   FAIL  scan chains: 1 spare flip-flops on a chain, e.g. spare_g001_dff0
   run_chain_bad: PASS: the layout check failed the spare flip-flop on a chain
