Sign-off 4: route 4 without its routed repair
=============================================

``SIGNOFF_ARGS=--record make signoff ECO=0`` judged the layout of :doc:`route-4` (the frozen RTL with the flow of commit f1d6e10) as its detailed router left it: ``make eco`` stopped on scan enable pins without an access point, and the final stage read ``5_route.odb`` (commit f37329f, whose pending rows were written before the run). Every stage from the floorplan on ran in the same build folder in this pass. ``make signoff`` ran ``signoff run signoff/cac.toml --record`` in 53 minutes beside the project's own final checks and the hand-over views, while CI ran on the same machine.

.. code-block:: text

   SIGNOFF FAIL cac (not signed off): 26 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, levels, faults, record
   5 passed, 2 failed

``make signoff`` fails on the sign-off command's verdict and the project's clock slew check. The verdict is FAIL and not OPEN for two reasons: the pending row written for ``electrical`` had nothing failing under it, and the ``clk_pix`` port skew at SS had no row. ``signoff/pending`` now holds a row for each miss of this run, and nothing else. The block draws 94.4 mW at TT on the workload, with 111,390 cells in the final layout (13.5% SLVT) and 1.08 m of wire.

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
     - pass
     - as in :doc:`signoff-3`: the gate-level bench from every start on the synthesized and final netlists, the register-by-register proof against the RTL
   * - placement, macros, grid, lvs, parasitics, corners, drc, power
     - pass
     - DRC on 230 of 1,148 windows (81,991 markers in the 16 rules that stock blocks break)
   * - ir
     - pass, first time
     - VDD 1.22% (8.5 mV), VSS 1.34% (9.4 mV), ``VDD_TS`` 0.10%, against 2% (route 3: 2.59%, 1.64% and 0.10%)
   * - electrical
     - pass, but FAIL as a check
     - no pin over a limit without the routed repair; the pending row written for it before the run had nothing under it, which the command counts as a failure
   * - slack
     - open
     - setup -35.4 ps at SS on 8 endpoints (``u_shift.offset`` to ``u_smooth/shifted_1``, 0.11 ns in all); hold -19.4 ps at FF on 158 endpoints (worst at an SRAM data input), -12.4 ps at TT and -8.5 ps at SS, in both modes. The fabric input ports, which missed setup by 101.9 ps in route 3, are no longer among the worst.
   * - clocks
     - fail
     - port register skew at SS 47.2 ps on ``clk_pix`` (16 of 91 over 42.1 ps), now with ``u_input.beat_data[17]`` 47.2 ps before the mean of 557.8 ps; ``clk_fab`` and ``clk_ring`` within their limits at every corner, ``clk_pix`` within it at TT and FF (route 3: 66.6 ps on ``clk_pix`` and 68.9 ps on ``clk_fab`` at SS); clock slew within its limit at every register clock pin
   * - routing
     - pass
     - no router marker, no open or short

Causes
------

The drop now meets 2% everywhere. The M8 straps start with whichever rail fits lowest, so the south-west corner, which read 2.59% in :doc:`signoff-3` below the lowest strap, has a VDD strap at y = 4.704 um, 3.6 um above the core's edge.

The setup and hold misses are those of a layout without its routed repair. ``make eco``, which on route 3 took hold from -35.4 to about 0 ps on sign-off's parasitics, read -35.4 ps of setup and -19.4 ps of hold on this layout before its repair and +0.9 ps and +5.0 ps after it, but its router stopped twice on the SE pins of untouched scan flops (:doc:`route-4`). The fabric clock's new top removed the cause of route 3's fabric port miss: the ports' setup is met.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Scan flush (``tests/netlist/run_scan_flush.sh``)
     - pass
     - all 16 chains, 352 s
   * - Four-state reset (``tests/netlist/run_four_state.sh``)
     - pass
     - 51 s
   * - Feedthrough latency (``tests/netlist/run_feedthrough.sh``)
     - pass
     - every one of the 585 bits exactly two ``clk_fab`` cycles on the final netlist, 71 s
   * - Layout targets (``scripts/check_floorplan.py --final``)
     - pass
     - 55 s
   * - Clock slew (``scripts/check_clock_slew.tcl``)
     - fail
     - 75.1 ps at SS, 70.4 ps at TT and 68.7 ps at FF, at one pin in each mode, ``clkbuf_slew_7722742/A`` (route 3: 84.4 ps, 5 pins at SS)
   * - Hand-over views (``make views``)
     - pass
     - every view built and checked; the models' setup and hold at the inputs within 0.0 ps of the block and the latest clock-to-output within 0.1 ps at SS (route 3: 1.1 ps); the earliest clock-to-output, which the models do not carry, up to 21.6 ps off at SS

The slow clock pin is a repeater of the clock net repair. Its driver stands in the channel at x = 118.7 um and it stands in the next channel at x = 162.5 um, 58 um away: the repair places its repeaters on the straight line from a driver to its loads, and the one that fell on the SRAM between them was moved to the channels by legalization. The SRAM chains no longer cross macros (:doc:`cts-4`), but the generic repair still can. Moving its repeaters to the nearest place free of macros, as the fabric trunk does, is the fix.

The pixel clock's input registers in ``u_input`` are now the ones off the mean: the tree step pulled the late output register leaves to the mean, and on the placement's estimate the input registers stood 33.4 ps early (:doc:`cts-4`), within the limit there but 47.2 ps early on the routed layout. Early port leaves get no delay in the tree step yet; giving them delay buffers at their leaf, as the late ones get a chain, is the next step.

Not checked in this run: the routed repair's effect on this layout, the drop on the DRC windows that were not drawn, and the views' use by a top beyond the reading of route 3's models (:doc:`views-1`).
