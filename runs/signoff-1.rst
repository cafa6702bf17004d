Sign-off 1: first judgement of the routed block
===============================================

The sign-off command judged the layout of :doc:`route-1` (commit 381ea54) in five parts run side by side, each with ``--only`` and its own ``--out``: timing, layout, decks, logic, and the source checks. The repair stage on the routed layout (``make eco``) was not run on this layout before the judgement, so hold is as the router left it. Run afterwards, it failed (:doc:`route-1`). The source checks were run on commit 8439118, whose RTL differs only in the ring client's response sender. No whole ``signoff run`` or ``make signoff`` has been made yet, so there is no verdict line and no ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants
     - pass (commit 8439118)
     - 12 runs; 100% of lines and branches with three exclusions; mutants 29 of 30 and 17 of 20
   * - size, structure, equiv, crossings
     - pass
     - every crossing has its scheme
   * - rtl
     - open
     - 1,562 of 15,551 registers differ in the proof by register; 909 RTL registers and 704 netlist registers have no partner by name
   * - gatesim
     - open
     - 12 of 24 items: every run fails from two of three random starts, on the synthesized and the routed netlist, with a response broken after its header (synthesis had re-encoded the response state, which has no reset). On commit 8439118 the synthesized netlist passes every run from every start.
   * - placement, macros, grid, routing, antenna, lvs
     - pass
     - no router marker, no open or short; LVS: every pin and port on its net
   * - power, ir
     - not measured
     - the workload fails on the routed netlist, as in gatesim
   * - drc
     - open
     - 205 M6.W.2 (M6 wider than 640 nm under the M8 straps), 18 M9.W.5 (M9 straps of 8 um against 2 um), 36 V7.M7.EN.1, on 230 of 1,148 windows
   * - slack
     - open
     - setup -22.5 ps func SS (16 endpoints); hold -37.1 ps FF, -27.3 ps TT, -11.3 ps SS (107, 39 and 7 endpoints in func)
   * - electrical
     - open
     - slew over 320 ps at 72 pins (SS, worst 368 ps) and 19 pins (FF); 16 ``scan_out`` ports without a buffer
   * - corners, parasitics
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     - 66,384 timed endpoints, 26 exceptions covering 2,064 endpoints
   * - clocks
     - open
     - register clock pins up to 145.8 ps at TT against 60 ps (44 pins, the ring configuration registers worst); ``clk_fab`` port skew 50.8 ps against 50 ps at the fabric reset synchronizer

Timing
------

The worst setup path is the one that placement found: a shadow configuration register into the smoother's luma weight.

.. code-block:: text

   fail setup/func/SS: -0.022512 ns (at least 0), u_cdc.pixel_config[224]$_SDFFE_PP0P_/QN
        to u_smooth/luma_weight_2[112]$_DFF_P_/D; 16 of 32542 endpoints miss, by 0.1059 ns in all
   fail hold/func/FF: -0.037134 ns (at least 0), u_linebuf.read_register[372]$_DFFE_PP_/QN
        to u_linebuf.u_line5_odd.u_macro/wd_in[21]; 107 of 32537 endpoints miss, by 1.16 ns in all

The hold misses are on the write data of the line buffer SRAMs at the east end, whose clock chains have up to four buffers more than the register tree (12 against 8 for line 5 odd) above them (:doc:`cts-1`). Paths through the SRAMs are estimates, since their timing views are typical only. Global routing had read -34.3 ps of hold before detailed routing.

Layout
------

LVS passes, and the router left no violation. DRC finds three rules that the power grid breaks and stock blocks do not: the M6 landing pads of the stacked vias from M8 down to M5 are as tall as the 1.6 um M8 straps, the M9 straps are 8 um wide against a 2 um limit, and some V7 vias lack enclosure on M7. All three need a new power grid, which reruns the flow from the floorplan.

The project's own checks on the same layout: the scan flush passes on all sixteen chains (15,906 flops, each chain's measured length equal to the listed one), the four-state simulation leaves no control output unknown after reset, and ``scripts/check_floorplan.py --final`` passes every item (no cell within 5 um of the sensor, no signal wire over it, signal wiring on M1 to M7, SLVT 10.7% of 114,983 cells).

``scripts/check_clock_slew.tcl`` fails at every corner and mode. The pixel clock's root net, from the port buffer on the north edge to the root buffer and the SRAM clock chains that start beside it, reads 216.5 ps at SS and 226.5 ps at FF against the 60 ps limit, and 190 pins are over at SS:

.. code-block:: text

   clock_slew: slow func:   216.5 ps (rise) at u_linebuf.u_line4_even.u_macro_clock_022839/A
   clock_slew: slow func:   215.9 ps (rise) at clkbuf_regs_0_clk_pix/A
   clock_slew: slow func: RESULT FAIL pins=18836 worst=216.5 over=190 pin=u_linebuf.u_line4_even.u_macro_clock_022839/A

At the tree the same net read 114 ps at the root buffer with clock wires estimated at the M5 resistance, and the platform lets clock nets route from M4 up. The net needs repeaters between the port and the root, and the estimate and the routing layers need to agree.

Next steps
----------

- Route the frozen RTL (commit 8439118), whose synthesized netlist passes the gate-level bench from every start, so that power and drop can be judged.
- Redraw the power grid within the deck's widths, and put repeaters on the pixel clock trunk.
- Run the repair stage on the routed layout for the hold misses, then a whole ``make signoff``.
