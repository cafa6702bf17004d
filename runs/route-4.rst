Route 4: fabric clock top, lowest M8 strap, constraints read afresh in the routed repair
=========================================================================================

The frozen RTL (commit 8439118) was taken to GDS with the flow of commit f1d6e10 (``make place``, then ``make finish``, eight threads). Synthesis was not run again: its inputs are those of route 3 (:doc:`route-3`). Every later stage ran. The stages took 109 s (floorplan), 780 s (global placement), 194 s (detailed placement), 1,200 s (clock tree and repair, :doc:`cts-4`), 1,653 s (global routing and repair), 6,180 s (detailed routing and fill); the routed repair ran for 128 minutes and was stopped (below).

Changes since route 3
---------------------

- The M8 straps start with whichever rail fits lowest in the core, so that the south-west corner, which read 2.59% of drop in :doc:`signoff-3`, has a strap at y = 4.704 um, 3.6 um above the core's edge (commit 8470d10).
- The fabric clock has a top of its own, the late port register leaves of ``clk_pix`` are chained from higher up, the SRAM chains run along the channels, and slow nets of clock gates are buffered beside the gate first (:doc:`cts-4`).
- The reset synchronizers' inputs are held to a minimum delay of 100 ps free of clock latency in the tree step, in place of the input delay at the mean arrival that broke their maximum delay.
- ``flow/eco.tcl`` reads the constraints again on sign-off's parasitics, so that the port budgets count from each corner's mean clock arrival as in sign-off. With the reference pin that the tree step had written into the SDC, the fabric credit inputs read 38 ps of hold on the global routes, and 9 ps read afresh. It also splits nets over 250 ps of slew instead of 300 ps, and puts a string of BUFx2 in front of any hold endpoint that repair leaves.

Global routing
--------------

Global routing needed 10 extra rounds for local overflow and then used 15.55% of the resources with none, M6 (the feedthrough) at 28.06% and M2 at 23.48%. ``flow/global_route.tcl`` inserted 401 buffers for 255 slew violations and repaired setup on 465 endpoints (60 buffers, 613 cells resized, 449 of them to a faster Vt, 10 cloned). Setup was met after repair with its 20 ps margin partly used, and hold read -20.6 ps on the global routes, where it is not repaired.

Detailed routing
----------------

Detailed routing took 94 minutes on eight threads, with a peak of 35.0 GB, and ended with no violation after eight rounds (36,633 markers after the first, then 5,644, 4,442, 139, 15, 1, 1 and 0). The routes are 1,083,347 um long with 1,205,080 vias.

Repair on the routed layout
---------------------------

Sign-off extracted the routed database in 573 s. On its parasitics at the slow and fast corners ``flow/eco.tcl`` read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup
     - -35.4 ps, TNS -0.11 ns
     - +0.9 ps
   * - Hold
     - -19.4 ps, 255 endpoints
     - +5.0 ps
   * - Loads over 250 ps
     - 115 nets, and 40 pins not looked up (below)
     - the 115 nets split half way

Setup repair resized three cells, and hold repair inserted 205 buffers and reached its margin everywhere, so no endpoint needed a string of its own. With the 324 new cells and the split nets, 771 cells were new, moved or resized, and 9,674 nets were routed again.

Two weaknesses showed. The slow net split looks each pin of the slew report up by its name in the database, which fails for names with escaped brackets, so 40 pins between 250 and 320 ps, on registers of the smoother, the shifter and the window, were left alone. And the router stopped with DRT-1231, a pin without an access point, beside new cells:

.. code-block:: text

   [ERROR DRT-1231] Pin u_smooth/differences_2\[237\]$_DFF_P_/SE does not have access point
   ECO: no access point on u_smooth/differences_2\[237\]$_DFF_P_/SE, its neighbourhood is routed again
   [ERROR DRT-1231] Pin u_window.red_column\[3\]\[3\]$_DFF_P_/SE does not have access point
   ECO: no access point on u_window.red_column\[3\]\[3\]$_DFF_P_/SE, its neighbourhood is routed again

The first router run stopped after its pin access, 8 minutes in. The second routed for 100 minutes (19,641 markers after its first round, 2,269 after its second) and stopped in its third round on another scan enable pin. Both pins are the SE pins of untouched scan flops, on the scan enable nets, whose wires the stage leaves in place unless a neighbour changed. The third and last run would have ended about 80 minutes later, too late for the sign-off run that was to follow, so the stage was stopped, and the final stage was taken from the routed database instead (``make finish ECO=0``). The routed repair of this layout is therefore not in the judged layout, and the cause of DRT-1231 on the scan enable pins is open.

Result
------

The judged layout is route 4 without the routed repair: the final stage read ``5_route.odb`` and filled its rows again (:doc:`signoff-4`).
