Routed repair of route 4: clock mends, timing repair and the block routed again
==============================================================================

``make eco`` with the flow of commit a567ff4 repaired the routed database of :doc:`route-4` and ``make finish`` wrote the final layout from it (eight threads). The stages before it were taken unchanged from the build cache, since their inputs hashed the same. The stage took 8,018 s: 502 s for sign-off's extraction of the routed database, about 12 minutes of repair, 114 minutes of detailed routing and the fill. ``make finish`` took 723 s.

Cause
-----

On route 4 the stage had twice stopped its router with DRT-1231 on the scan enable pins of untouched flip-flops beside its new cells (:doc:`route-4`). The stage then kept the wires of every net that it had not changed and of the nets of cells not beside a change. The detailed router raises DRT-1231 when none of a pin's access points lies inside the worker that routes the net, and it hands a net that keeps its wires to the workers that its wires reach. A pin whose access points moved when its row changed can therefore fall outside them. That reading comes from the router's source, and the failing pins were not traced further.

The sign-off of the unrepaired layout (:doc:`signoff-4`) also left two clock misses that the tree step does not mend: the ``clk_pix`` input registers of ``u_input`` 47.2 ps before the clock's mean arrival at SS against 42.1 ps, and one slew repeater of the tree step legalized 58 um from its driver across an SRAM, with 75.1 ps of slew at SS against 60 ps.

Fix
---

``flow/eco.tcl`` now:

- gives each clock net with more than 55 ps of slew at a load, on sign-off's parasitics at SS, a BUFx12 at the place 3 um or more off the macros that leaves its longer wire shortest,
- puts BUFx4 stages in front of the clock pins of port flip-flops clocked more than 70% of sign-off's port skew tolerance before their clock's mean, until they are within 60% of it,
- repairs setup with 5 ps of margin and hold with 10 ps, against 0 and 5 ps before, to allow for the new parasitics of the next point,
- takes the wires off every signal net and routes the whole block again from its guides, the unchanged nets' guides from the routed stage's global route and the changed nets' from the incremental one.

Figures
-------

The stage's own lines, on sign-off's parasitics of route 4 with the constraints read afresh:

.. code-block:: text

   ECO: before repair
   worst slack max -35.40
   worst slack min -19.44
   ECO: clock net clknet_slew_7622740 75.1 ps at a load, 1 loads, 57.5 um from driver to loads, repeater at (117.0 64.1), 45.2 um to the farther end
   ECO: clk_pix mean arrival 595.8 ps on 14228 register clock pins, port registers from -52.4 to -5.4 ps off it
   ECO: clk_pix leaf clknet_leaf_17_clk_pix_regs, 11 early port registers, 1 delay stages, earliest now -20.8 ps off the mean
   ECO: clk_fab mean arrival 484.9 ps on 1172 register clock pins, port registers from -10.6 to 7.4 ps off it
   ECO: clk_ring mean arrival 286.6 ps on 499 register clock pins, port registers from -27.6 to 12.3 ps off it
   ECO: 8 port register delay buffers
   ECO: 115 slow nets split half way
   [INFO RSZ-0051] Resized 9 instances: 0 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0046] Found 417 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   ECO: 0 buffers on hold endpoints that repair left
   ECO: 485 cells added
   worst slack max 6.33
   worst slack min 10.02
   ECO: 1215 cells new, moved or resized, 2202 nets changed, 112401 nets routed again

The arrivals in these lines are the flow's, with the constraints' 5% derates, so they run about 7% above sign-off's (557.8 ps mean for ``clk_pix`` at SS in :doc:`signoff-4`). Eight leaves of ``clk_pix`` took one BUFx4 each, for 39 input registers of ``u_input``. The fabric's east clock gates, which stand about 95 ps before the mean by design, are not port registers and were left alone (a trial before routing had delayed them, and that version was not routed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4, unrepaired
     - After repair, before routing (flow, sign-off SPEF)
   * - Setup at SS
     - -35.4 ps, 8 endpoints
     - +6.3 ps
   * - Hold
     - -19.4 ps at FF, 158 endpoints
     - +10.0 ps
   * - Earliest ``clk_pix`` port register
     - -52.4 ps from the mean (flow)
     - -21.4 ps
   * - Slowest clock net repaired
     - 75.1 ps, 57.5 um
     - 45.2 um of wire after the repeater

Detailed routing of the whole block from its guides ran without DRT-1231. It took 114 minutes with a peak of 37.8 GB and ended with no violation after eight rounds (36,575 markers after the first, then 5,499, 4,658, 181, 14, 1, 1 and 0), close to the first routing of route 4 (36,633 after its first round). The routes are 1,083,080 um long with 1,205,569 vias. The antenna check found no net and no pin over its ratio, so no diode was needed.

The 485 cells that the stage added, counted by name and master in the repaired database against the routed one, are 359 hold buffers (HB4xp67, although the repair's summary line reports 65), 115 BUFx4 splitting slow nets, eight BUFx4 delaying port registers, one BUFx12 clock repeater and two cells of the slew repair. No cell was removed.

Of the 115 split nets, 27 were split wrongly: their driver pin was in the slew report beside their loads and went behind the new buffer with them, which left the buffer's input undriven. The stage had no check for that, and the broken nets were routed. Sign-off found them (:doc:`signoff-5`), and commit 5f8e4b4 splits at loads only and checks every net for one driver before routing. This layout is therefore not the one to hand over, and the stage ran again on route 4 with that fix (:doc:`eco-2`).

The sign-off of this layout is :doc:`signoff-5`.

What was not checked
--------------------

- The new clock repeater leaves 45.2 um of wire to its load, since an SRAM covers the straight path. Sign-off's own figures showed it enough: the project's clock slew check read 53.5 ps at SS at its worst pin, elsewhere (:doc:`signoff-5`).
- The netlist after the repair was not simulated or compared before routing, so the 27 broken nets were found only at sign-off.
