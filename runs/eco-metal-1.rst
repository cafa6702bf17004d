eco-metal-1
===========

The trial change (``tests/cases/eco_trial``) carried out by ``make eco-metal`` on the final layout of runs/spares-1 and judged by ``signoff run signoff/cac_eco.toml --record``. The trial is not released.

Patch and routing
-----------------

The patch took 17 spares, 8.5 to 20.7 um from the registers that they join (table in ``tests/cases/eco_trial/README.rst``): ``spare_g018_dff0`` is ``u_input.abort_wait`` and ``spare_g111_dff0`` is ``u_ring.request_dropped``. It changed 47 nets, 30 of them routed before. The stage held 116,564 nets as special wiring (2,416,418 shapes with their patches). With the new wires on M2 to M4 the router stopped at 9 markers for many rounds, so the top layer was raised to M6, which the changed masks already included. With M2 to M6 and twelve rounds the router ended with one marker, a short on M2 between ``eco_frame_start_n`` and the held net ``net18664`` beside the spare buffer ``spare_g131_buf0`` at (258.69, 223.52) um. The routing took 5 min 35 s, the whole stage about 20 minutes with the final report and GDS.

.. code-block:: text

   ECO: 17 spares used, 47 nets changed, 30 of them unrouted
   ECO: 116564 nets held, 2416418 shapes
   ECO: 47 wires spliced
   ECO: masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   ECO: masks held: V0 V6 M7 V7 M8 V8 M9 V9 Pad

Two existing nets that gain a load, the pixel reset tap ``net16754`` and the CONTROL address decode ``_030152_``, had wires on M5 and M6. The stage routes every changed net again whole, so those masks change too. Routing only a branch to such a net's existing wire would hold them.

Sign-off
--------

SIGNOFF FAIL, 26 passed; failed: routing, drc, lvs, electrical. ``frozen`` passed 16 of 16 with ``base_layers``, placement, ports, clock tree (the two taken spare flip-flops excepted), pins, pin order, outline and the layers V6 to Pad held. ``equiv`` against the resynthesized patched RTL, ``rtl``, the bench, gatesim, crossings, parasitics, slack at SS, TT and FF in both modes (setup +0.5 ps, hold +5.7 ps), clocks, power and drop passed.

.. code-block:: text

   FAIL  routing      4 of 9 items passed
        fail rules/Corner_Spacing/M2: 2, M3: 15, M4: 1 (each between a new wire and a held one)
        fail shorts: 1 shorts: eco_frame_start_n to net18664 on M2 at 258.687 223.515 um
   FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: eco_frame_start_n to net18664
   FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 1, rule/M3.S.6: 13 (corner-to-corner spacing, 20 nm)
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 9 pins over; worst spare_g030_nor0/A 0.4616 ns (at most 0.32)

The router's count (one marker) disagrees with sign-off's (one short and 18 corner spacings). Every corner spacing marker that sign-off names lies between a new wire and a held one, and the router in the scratch session reported none of them. Whether it leaves that rule out against special wiring was not traced. The slew misses are on the long new nets (about 140 um from ``_077927_`` and ``_077928_`` to the ring client spares, and 150 um from ``frame_start``), each driven by one spare of drive 1 or 2.

DRC windows
-----------

``tests/cases/eco_trial/drc_windows.py`` (with the ``eco_shapes.tsv`` that ``scripts/eco_splice.py`` writes) places the new wires on the drc check's grid of 41 x 28 windows and finds each drawn window from the shapes in its GDS. The new wires, whole nets routed again among them, cross 82 windows. The draw of this run held 45 of them, and 37 were not drawn. No other ``--seed`` was run, so those 37 windows are unjudged.

.. code-block:: text

   drc_windows: the new wires cross 82 windows
   drc_windows: build/signoff/cac_eco/drc: 230 windows drawn
   drc_windows: 45 of 82 windows drawn, 37 not drawn

Not done
--------

The trial bench and the top-level bench ran on the patched netlist of the routed layout before the repair (``tests/cases/eco_trial/README.rst``), not on the final ECO netlist, which gatesim simulated. The fixes (buffers or stronger spares on the long nets, a router setting for corner spacing, and the short) have not been tried. The window finder's grid and its vote have been checked only against the draw of release 1.1 (230 windows found as 230 distinct windows), not against the check's own list.
