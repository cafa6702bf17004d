Routed repair of route 4, second run: slow nets split at their loads
====================================================================

``make eco`` with the flow of commit 5f8e4b4 repaired the routed database of :doc:`route-4` again, and ``make finish`` wrote the final layout from it (eight threads). The stages before it were taken from the build cache. The stage took 8,240 s: 735 s for sign-off's extraction of the routed database (it ran beside the end of :doc:`signoff-5`), about 12 minutes of repair, 111 minutes of detailed routing and the fill.

The only change against :doc:`eco-1` is the slow net split, which now moves load pins only, and the driver check before routing (:doc:`signoff-5` gives the cause). The clock mends are the same, since they read the same parasitics:

.. code-block:: text

   ECO: clock net clknet_slew_7622740 75.1 ps at a load, 1 loads, 57.5 um from driver to loads, repeater at (117.0 64.1), 45.2 um to the farther end
   ECO: clk_pix mean arrival 595.8 ps on 14228 register clock pins, port registers from -52.4 to -5.4 ps off it
   ECO: 8 port register delay buffers
   ECO: 115 slow nets split half way
   [INFO RSZ-0094] Found 19 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 2 up, 0 up match, 0 down, 13 VT
   [INFO RSZ-0046] Found 414 endpoints with hold violations.
   ECO: 0 buffers on hold endpoints that repair left
   ECO: 481 cells added
   worst slack max 6.33
   worst slack min 10.02
   ECO: driver check, 0 nets without exactly one driver before repair, 0 added
   ECO: 1259 cells new, moved or resized, 2279 nets changed, 112401 nets routed again

With the 27 nets now split at their loads, setup repair found 19 endpoints to repair against 13 in the first run, and resized 15 cells. Before routing, on sign-off's parasitics of route 4 with the new nets estimated, setup read +6.3 ps and hold +10.0 ps, as in the first run.

Detailed routing of the whole block from its guides ran without DRT-1231 again. It took 111 minutes with a peak of 38.7 GB and ended with no violation after six rounds (36,224 markers after the first, then 5,403, 4,428, 209, 14 and 0). The routes are 1,083,439 um long with 1,205,450 vias. The antenna check found no violation.

The sign-off of this layout is :doc:`signoff-6`. It showed one more weakness of the stage: the slow net repair (``repair_design``) put a HB1xp67 delay cell (``wire30145``) on a 135 um wire of the shifter's select net from ``u_shift.whole_select[3][1]``, since the stage, a run script of its own, never set the platform's don't-use cells as the flow's stages do. The same cell is in the first run's layout. The hold buffers (HB4xp67, 359 of them in the first run) are also cells of that list, which sign-off does not forbid. Commit a3e86db: the stage sets the don't-use cells before its repairs. A trial of it on route 4, stopped before routing, read setup +6.3 ps and hold +10.0 ps as before, with 532 hold buffers from the allowed cells (HB4xp67 is on the list), 32 cells resized and every net with one driver. Which cells the slew repair took there was not printed. It is not laid out.
