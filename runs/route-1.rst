Route 1: first pass to GDS
==========================

The first pass to GDS (``make finish NUM_CORES=8``) ran on commit 381ea54 from a clean build: synthesis 262 s (99,387 cells), floorplan 91 s, global placement 512 s, detailed placement 136 s, clock tree 490 s and global routing 939 s. A run of the same flow on the earlier RTL was stopped in detailed routing once the four-state simulation had called for that RTL change.

Global routing
--------------

Global routing used 15.2% of the resources, with no overflow on any layer. M6, which carries the feedthrough, is the fullest at 28.3%, then M2 at 22.7%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1792356        407589           22.74%             0 /  0 /  0
   M6             2008933        567539           28.25%             0 /  0 /  0
   Total         11950876       1816957           15.20%             0 /  0 /  0

Setup read -190.1 ps on the global routes before repair, against -0.03 ps on placement parasitics after the tree, and ``flow/global_route.tcl`` repaired it to +5.2 ps (63 buffers, 364 cells resized). The worst endpoints before repair were the smoother's ``luma_weight_2`` registers, as at placement. Hold reads -34.3 ps on the global routes and is left to the repair on the routed layout.

The flow's own repair at this stage was tried first and dropped. Its hold repair worked on one fabric scan input for over 400 rounds, adding a buffer each round without moving the endpoint:

.. code-block:: text

      390 |       0 |     486 |            0 |    +0.1% |  -7.293 |  -7.293 | u_fabric.g_slice[7].east_second_data[43]$_DFF_P_/SI
      400 |       0 |     496 |            0 |    +0.1% |  -7.293 |  -7.293 | u_fabric.g_slice[7].east_second_data[43]$_DFF_P_/SI

Bounding it by rounds did not help either, because no round of ten ended within six minutes on the global routes.

Detailed routing and finishing
------------------------------

Detailed routing took 96 minutes on eight threads, with a peak of 34 GB, and ended with no violation after six rounds (35,389 markers after the first, then 5,111, 4,293, 188, 27 and 0). Antenna checking found no violation, as ASAP7 has no antenna rules. Signal wiring is 1.04 m, with 1,181,812 vias and none on M8 or M9.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:36:10[h:]min:sec. CPU time: user 39280.14 sys 2225.96 (719%). Peak memory: 34474068KB.

The final stage (fill, final report and GDS merge) was started directly with the flow's own targets, without the repair stage on the routed layout, to leave time for the sign-off run. That stage (``make eco``) was then run on this layout and failed. After extraction it read hold at -70.0 ps on 825 endpoints, inserted no hold buffer in 500 rounds (51 cells resized, -16.1 ps left, RSZ-0064), found 1,989 nets to reroute and stopped in the incremental global route:

.. code-block:: text

   ECO: 1989 nets to reroute
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global route of a detail-routed database is not loaded when the incremental route starts, which is the likely cause. The stage now writes ``5_4_eco.odb``, which the final stage does not read, so that ``make finish`` and ``make signoff`` do not depend on it.

The flow's own drop analysis in the final report read 66.5% worst and 8.8% average on VDD (0.419 V and 0.056 V at 0.63 V). It uses the flow's power estimate, not the sign-off workload, and the sign-off drop analysis could not run on this netlist (:doc:`signoff-1`), so the figure is only a warning that the grid needs a look.

The final layout holds 114,983 cells (logic and buffers, taps and fillers aside), 16,664 um2 of them, with 10.7% SLVT.

.. image:: cac_layout.png
   :width: 600
   :alt: Final layout: line buffer macros along the south edge, smoother around the sensor, fabric columns at both edges

In the picture the macros are grey, the sensor red, the smoother's cells pink, the flops blue (pixel), green (fabric) and orange (ring), and all other cells, fillers included, pale blue.
