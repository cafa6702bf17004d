Shift mode timed on every register
==================================

Release 1.0 held ``scan_en`` at 1 by case analysis in ``shift``. OpenSTA then disables the clock arcs of the kit's clock gate, so the registers behind the block's 20 gates (``ICGx1_ASAP7_75t_R``) launch and capture no timed path in that mode. The clock still reaches their pins, so ``check_setup`` stays silent and sign-off's ``constrained`` check passed. This record counts the hole on the final layout of release 1.0, shows the fix in the constraints, and closes what the fuller timing then found.

The hole
--------

``report_disabled_edges`` on one gate, final database of release 1.0 with the 1.0 shift constraints (``openroad`` at TT with sign-off's TT parasitics):

.. code-block:: text

   u_detect_gate.u_cell CLK GCLK constant SE=1
   u_detect_gate.u_cell CLK GCLK when: !ENA*!SE constant SE=1
   u_detect_gate.u_cell CLK ENA when: !SE constant SE=1

With the new constraints the same report lists no edge on any of the 20 gates.

``scripts/check_timed_pins.sh`` (commit 568ff6b) counts, for each clock, the registers, the scan flip-flops and the pins that have a timing path: the D pin of every flip-flop and every data pin of the SRAMs and the sensor for setup in ``func``, and the SI pin of every scan flip-flop for setup and hold in ``shift``. It fails on any pin without its path. Its figures on the final database of release 1.0 with sign-off's TT parasitics, with the 1.0 constraints and with those of commit 595aaab:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Scan flip-flops
     - ``func``: pins with a setup path
     - ``shift`` 1.0: SI with setup and hold paths
     - ``shift`` 1.1: SI with setup and hold paths
   * - ``clk_pix``
     - 14,242
     - 14,228
     - 14,936 of 14,936
     - 2,026 of 14,228
     - 14,228 of 14,228
   * - ``clk_fab``
     - 1,172
     - 1,172
     - 1,172 of 1,172
     - 17 of 1,172
     - 1,172 of 1,172
   * - ``clk_ring``
     - 500
     - 499
     - 501 of 501
     - 499 of 499
     - 499 of 499
   * - Total
     - 15,914
     - 15,899
     - 16,609 of 16,609
     - 2,542 of 15,899
     - 15,899 of 15,899

The registers that are not scan flip-flops are the 14 SRAMs and the sensor. In ``shift`` under the 1.0 constraints only 17 of the 1,172 feedthrough flip-flops were timed, although the requirements ask for scan shift at 100 MHz on all three clocks with the feedthrough flip-flops included. The check on the 1.0 constraints:

.. code-block:: text

   timed_pins: shift:   u_cdc.table_data[26]$_DFFE_PP_/SI: no setup or hold path
   timed_pins: shift:   u_cdc.u_ring_reset_sync.first$_DFF_P_/SI: no setup or hold path
   timed_pins: shift:   ... and 13347 more
   timed_pins: shift: RESULT FAIL judged=15899 missing=13357
   timed_pins: FAIL (1 of 2 modes)

The scan flush of the final netlist is a zero-delay simulation and does not stand in for this timing.

The fix in the constraints
--------------------------

``flow/constraints/cac_shift.sdc`` now leaves ``scan_en`` free. Both the shift paths (to SI) and the capture paths (to D) are timed at the tester's 10 ns, and ``scan_en`` is timed to every scan flip-flop and clock gate with its port budget of 4.5 ns. ``scan_en`` is still held at 0 in ``func``, so it keeps no single value in every mode. ``scan_mode`` stays at 1 in ``shift`` and at 0 in ``func``. It selects only the source of each domain's reset. In ``shift`` the constant disables the synchronizer's output through the reset multiplexers, the scan-out AND gates' enable input and the gates on the ``scan_mode`` net itself, and no register or clock gate arc. Every register data pin keeps its path in both modes, as the table shows.

The port budgets count from the same registers as before. At every corner and in both modes, the reference pins that ``at_mean_arrival`` picked are the same as in release 1.0 (for example ``u_smooth/bottom_total_5[3]$_DFF_P_/CLK`` for ``clk_pix`` at SS), since the clock tree traversal already reached the gated registers with the gates disabled. The crossings' bounds are unchanged (one period in each mode).

The stages' hashes used to cover every constraint file, so that a change to the shift constraints reran the flow from synthesis although no stage reads them. Since commit 568ff6b each stage hashes the constraint files that it reads: synthesis the functional and scan constraints, the routed repair and the swaps those and the tree's limits (the Makefile says so beside ``FLOW_SDC``).

The 1.0 layout judged with the new constraints
----------------------------------------------

``signoff run signoff/cac.toml --only timing,crossings`` on the final layout of release 1.0 with its own output folder failed on two items:

.. code-block:: text

   fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_pix_n (clk_pix) to u_cdc.u_pixel_reset_sync.first (clk_ring), rst_ring_n (clk_ring) to u_cdc.u_ring_reset_sync.first (clk_pix).
   fail hold/shift/SS: -0.06179 ns (at least 0), scan_en to u_smooth/weight_high_plus_one_3[89]$_DFF_P_/SE; 60 of 48445 endpoints miss, by 1.479 ns in all
   fail hold/shift/TT: -0.053135 ns (at least 0), scan_en to u_smooth/weight_high_plus_one_3[89]$_DFF_P_/SE; 60 of 48445 endpoints miss, by 1.381 ns in all
   fail hold/shift/FF: -0.044398 ns (at least 0), scan_en to u_smooth/weight_high_plus_one_3[89]$_DFF_P_/SE; 60 of 48445 endpoints miss, by 1.178 ns in all

The crossings are the reset bypass. In test mode the tester drives each reset from its port, and ``cac_cdc`` carries the pixel reset into the ring domain and the ring reset into the pixel domain through a two-stage synchronizer, as in operation. Those paths were not seen with ``scan_en`` at 1. They are now listed in ``signoff/cac.toml`` as reset crossings of ``shift``, and ``signoff run --only crossings`` passes.

The hold misses are a class of their own. ``scan_en`` reaches one BUFx16f beside its port (``wire24188``), which drives 19 scan enable pins in the smoother and the rest of the enable's buffers. The port's earliest input delay is 0 against the mean clock arrival, and the scan enable pins of registers whose clock arrives up to 86 ps after the mean see it 40 ps later. The flow's repairs time ``scan_en`` as false, because the functional constraints would time it at the functional periods, so none of them lifted it.

The fix on the routed layout
----------------------------

A first fix was a stage after ``make vt`` (``flow/eco_scan.tcl``, commit f001d93, since removed). It read the swapped database with sign-off's parasitics of it and the shift constraints, and put BUFx2 cells between the port and its loads one at a time until the hold from ``scan_en`` had 15 ps at SS and at FF. Its trial on the 1.0 layout before routing:

.. code-block:: text

   SCAN: before, scan_en hold -61.3 ps at SS, -44.7 ps at FF; setup 1958.2 ps at SS, 3434.2 ps at FF
   SCAN: 1 buffers, scan_en hold -35.7 ps at SS, -33.0 ps at FF
   SCAN: 4 buffers, scan_en hold 36.4 ps at SS, 0.5 ps at FF
   SCAN: 6 buffers, scan_en hold 78.5 ps at SS, 22.8 ps at FF
   SCAN: after, 6 buffers, scan_en hold 78.5 ps at SS, 22.8 ps at FF; setup 1789.4 ps at SS, 3357.4 ps at FF

The stage locked every other cell while the six were legalized, and routed only the port's net and the chain's nets, keeping every other wire. The router's first round took 25 minutes at 37.8 GB and ended with violations that the new nets do not explain, and the second round did not reduce them, so the run was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 595.
   Viol/Layer          M1     M2
   Metal Spacing      228    366
   Short                0      1
   Total wire length = 1084846 um.
       Completing 60% with 594 violations.

The wire length moved by 15 um from the 1.0 layout, so the kept wires stayed. The router's stand-alone check (``drt::check_drc``) on the 1.0 layout without fill, which its own routing had ended with no violation, reports 1,254 items of other kinds (834 end-of-line keep-outs, 207 metal spacings on M2 to M5, and others), so the router's checks of a layout that it did not route in the same run are not comparable with its own count. The cause of the 595 was not traced further.

The chain now goes into the routed repair (``flow/eco.tcl``, commit 6c5f4d3), which routes the whole block from its guides anyway. Six BUFx2 go between the port and its one buffer after the hold repair, so the flow keeps a single whole-block route. The count is the trial's, since the repair times ``scan_en`` as false in its functional constraints. Sign-off judges the result in every mode. On the layout that the repair then routed, sign-off met hold in ``shift`` at every corner (+3.0 ps at FF, on the functional line-buffer path that binds ``func`` too), no path from ``scan_en`` is among the worst hold paths, and setup in ``shift`` has 1,763.2 ps at SS (:doc:`signoff-8`).
