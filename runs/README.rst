Runs
====

Each row is one run of the flow that decided something. Figures are from the run's own reports at the stage reached, at the slow corner. Area is of standard cells with taps and buffers: at synthesis for synth-1, synth-2 and synth-3 (units kept apart), at the floorplan for place-1, at detailed placement for place-2 and place-3, and in the final layout for route-1, route-2, signoff-1, signoff-2 and signoff-3. Hold for cts-1 and cts-2 is the flow's worst over the slow and fast corners; signoff-1 to signoff-3 give the sign-off command's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard cell area (um2)
   * - :doc:`synth-1`
     - 9047237
     - synthesis
     -
     -
     -
     -
     -
     - 13,700
   * - :doc:`place-1`
     - 9047237
     - detailed placement
     - -189.8
     - -7.07
     - -9.7
     -
     -
     - 15,020
   * - :doc:`place-2`
     - 1aee184
     - detailed placement
     - -67.0
     - -3.14
     - -3.3
     -
     -
     - 15,390
   * - :doc:`place-3`
     - de4ffa1
     - detailed placement
     - -24.0
     - -0.09
     - -4.0
     -
     -
     - 15,400
   * - :doc:`cts-1`
     - 68046ba
     - clock tree
     - -0.03
     - 0.00
     - +9.9
     -
     -
     -
   * - :doc:`route-1`
     - 381ea54
     - detailed routing, GDS
     - +5.2 (global routing)
     - 0.00
     - -34.3 (global routing)
     - 0
     - 0 (router)
     - 16,664
   * - :doc:`signoff-1`
     - 381ea54
     - sign-off command, in parts
     - -22.5
     - -0.11
     - -37.1 (FF)
     -
     - 259 (deck, 230 of 1,148 windows)
     - 16,664
   * - :doc:`route-2`
     - aded8a3
     - detailed routing, GDS
     - -10.9 (global routing)
     - -0.04
     - -69.0 (global routing)
     - 0
     - 0 (router)
     - 16,827
   * - :doc:`signoff-2`
     - aded8a3
     - whole ``make signoff``
     - -15.6
     - -0.06
     - -54.1 (FF)
     -
     - 0 (deck, 230 of 1,148 windows)
     - 16,827
   * - :doc:`synth-2`
     - 3a48416
     - synthesis
     -
     -
     -
     -
     -
     - 13,657
   * - :doc:`cts-2`
     - 3a48416
     - clock tree
     - +12.1
     - 0.00
     - +2.2
     -
     -
     -
   * - :doc:`synth-3`
     - c60f8eb
     - synthesis, units kept apart
     -
     -
     -
     -
     -
     - 14,904
   * - :doc:`grid-1`
     - 4ff67d1
     - power grid at placement
     -
     -
     -
     -
     -
     -
   * - :doc:`cts-3`
     - 4ff67d1
     - clock tree
     - -161.9 (one path, see record)
     - -0.16
     - -5.3
     -
     -
     -
   * - :doc:`route-3`
     - 4ff67d1
     - detailed routing
     - -196.2 (one path, see record)
     - -0.20
     - -47.7 (global routes)
     - 0
     - 0
     -
   * - :doc:`signoff-3`
     - 5b09d8c
     - sign-off
     - -101.9
     - -2.15
     - -29.5
     - 0
     - 0
     - 17,017
   * - :doc:`cts-4`
     - 46259e2
     - clock tree
     - +16.6
     - 0.00
     - +9.3
     -
     -
     -
   * - :doc:`route-4`
     - f1d6e10
     - detailed routing (routed repair stopped)
     - met (global routes)
     - 0.00
     - -20.6 (global routes)
     - 0
     - 0
     -
   * - :doc:`signoff-4`
     - f1d6e10 (ECO=0)
     - sign-off
     - -35.4
     - -0.11
     - -19.4
     - 0
     - 0
     - 16,657
   * - :doc:`eco-1`
     - a567ff4
     - routed repair (27 nets split wrongly)
     - +6.3 (before routing)
     -
     - +10.0 (before routing)
     - 0
     - 0
     -
   * - :doc:`signoff-5`
     - a567ff4
     - sign-off
     - -119.9
     - -3.02
     - +1.9
     - 0
     - 0
     - 16,706
   * - :doc:`eco-2`
     - 5f8e4b4
     - routed repair
     - +6.3 (before routing)
     -
     - +10.0 (before routing)
     - 0
     - 0
     -
   * - :doc:`signoff-6`
     - 59560bf
     - sign-off (clean checkout)
     - -134.8
     - -3.69
     - +1.9
     - 0
     - 0
     - 16,706
   * - :doc:`eco-3`
     - 39aa89d, 8f03fcc
     - routed repair, SLVT swaps
     - -30.0 after routing, +2.4 after the swaps
     - -0.24, 0
     - +3.1
     - 0
     - 0
     -
   * - :doc:`signoff-7`
     - fd91334
     - sign-off (clean checkout)
     - +2.4
     - 0
     - +3.1
     - 0
     - 0
     - 16,777
   * - :doc:`views-2`
     - 51fcac8
     - hand-over views: ``func`` and ``shift`` models with sign-off's derates, within 0.16 ps of the derated block
     -
     -
     -
     -
     -
     -
   * - :doc:`shift-1`
     - 595aaab, 568ff6b
     - sign-off timing of the 1.0 layout with ``scan_en`` free in ``shift``
     - +2.4
     - 0
     - -61.8 (``shift`` at SS, ``scan_en``)
     - 0
     -
     -
   * - :doc:`signoff-8`
     - 040f853
     - sign-off with ``--record`` (working build)
     - +3.1
     - 0
     - +3.0
     - 0
     - 0
     - 16,777
   * - :doc:`signoff-9`
     - d8c4a72
     - sign-off (clean checkout, empty build folder, every stage run)
     - +3.1
     - 0
     - +3.0
     - 0
     - 0
     - 16,777
   * - :doc:`spares-1`
     - 0871f60
     - 153 spare groups, routed repair, swaps and sign-off (SIGNOFF PASS, recorded)
     - +0.5
     - 0
     - +7.1
     - 0
     - 0
     - 17,388
   * - :doc:`eco-metal-1`
     - 0871f60
     - metal-only ECO of the trial change on spares-1 (SIGNOFF FAIL: routing, drc, lvs, electrical)
     - +0.5
     - 0
     - +5.7
     - 0
     - 0
     - 17,388
