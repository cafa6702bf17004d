eco-metal-1
===========

The trial change (``tests/cases/eco_trial``) carried out by ``make eco-metal`` on the final layout of runs/spares-1 and judged by ``signoff run signoff/cac_eco.toml --record``, in three rounds. The first found the slew misses and the corner spacings, the second buffered the long nets, and the third holds the other wires so that the router sees their real line ends. The trial is not released.

Round 1
-------

Patch and routing of round 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch took 17 spares, 8.5 to 20.7 um from the registers that they join (table in ``tests/cases/eco_trial/README.rst``): ``spare_g018_dff0`` is ``u_input.abort_wait`` and ``spare_g111_dff0`` is ``u_ring.request_dropped``. It changed 47 nets, 30 of them routed before. The stage held 116,564 nets as special wiring (2,416,418 shapes with their patches). With the new wires on M2 to M4 the router stopped at 9 markers for many rounds, so the top layer was raised to M6, which the changed masks already included. With M2 to M6 and twelve rounds the router ended with one marker, a short on M2 between ``eco_frame_start_n`` and the held net ``net18664`` beside the spare buffer ``spare_g131_buf0`` at (258.69, 223.52) um. The routing took 5 min 35 s, the whole stage about 20 minutes with the final report and GDS.

.. code-block:: text

   ECO: 17 spares used, 47 nets changed, 30 of them unrouted
   ECO: 116564 nets held, 2416418 shapes
   ECO: 47 wires spliced
   ECO: masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   ECO: masks held: V0 V6 M7 V7 M8 V8 M9 V9 Pad

Two existing nets that gain a load, the pixel reset tap ``net16754`` and the CONTROL address decode ``_030152_``, had wires on M5 and M6. The stage routes every changed net again whole, so those masks change too. Routing only a branch to such a net's existing wire would hold them.

Sign-off of round 1
~~~~~~~~~~~~~~~~~~~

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

The router's count (one marker) disagrees with sign-off's (one short and 18 corner spacings). Every corner spacing marker that sign-off names lies between a new wire and a held one, and the router in the scratch session reported none of them. The cause was found after this round (see Router and held wires). The slew misses are on the long new nets (about 140 um from ``_077927_`` and ``_077928_`` to the ring client spares, and 150 um from ``frame_start``), each driven by one spare of drive 1 or 2.

DRC windows of round 1
~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco_trial/drc_windows.py`` (with the ``eco_shapes.tsv`` that ``scripts/eco_splice.py`` writes) places the new wires on the drc check's grid of 41 x 28 windows and finds each drawn window from the shapes in its GDS. The new wires, whole nets routed again among them, cross 82 windows. The draw of this run held 45 of them, and 37 were not drawn. No other ``--seed`` was run, so those 37 windows are unjudged.

.. code-block:: text

   drc_windows: the new wires cross 82 windows
   drc_windows: build/signoff/cac_eco/drc: 230 windows drawn
   drc_windows: 45 of 82 windows drawn, 37 not drawn

Left open by round 1
~~~~~~~~~~~~~~~~~~~~

The trial bench and the top-level bench ran on the patched netlist of the routed layout before the repair (``tests/cases/eco_trial/README.rst``), not on the final ECO netlist, which gatesim simulated. The fixes (buffers or stronger spares on the long nets, a router setting for corner spacing, and the short) have not been tried. The window finder's grid and its vote have been checked only against the draw of release 1.1 (230 windows found as 230 distinct windows), not against the check's own list.

Round 2
-------

The patch of commit 01e3812 (its ``eco.tcl``), with the held wires still written as in round 1. The two far taps (``pipeline_enable``, ``frame_start``) take the spare BUFx4f of their groups in place of the BUFx2, and a third BUFx4f (``spare_g025_bufh0``, 8.7 um from the OR3 ``_077927_``) drives the long branch of the CONTROL address decode, so the OR3 keeps its five old loads on a short net. That makes 18 spares and 49 changed nets, 31 of them unrouted. The router ended clean in its third round (3 min 55 s, peak 10.3 GB), and the stage took 822 s. The trial bench on the ECO's ``6_final.v`` passed 18 of 18 (``run.sh netlist``, 523 s of simulation), and the top-level bench with ``tb.patch`` passed 14 of 14 on the same netlist (``bench_netlist.sh``, runs 223 s).

The sign-off run of this round was stopped by the memory guard beside it after 43 minutes, when the routing of the release's clean build needed the memory, so routing and drc were not judged and no verdict was written. The checks that had ended:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst spare_g037_nand1/B 0.3943 ns (at most 0.32)

The short of round 1 is gone (lvs passes). Eight of the nine slew misses went with the buffers. The one left is the ``frame_start`` tap, about 175 um of wire from one BUFx4f to the NAND2 beside ``write_window``, at 0.39 ns at SS and still 0.36 ns at FF, so the wire's own delay binds and a stronger driver alone does not mend it. Round 3 repeats it halfway.

Slack at the trial's registers in this round (``tests/cases/eco_trial/eco_slack.sh build/signoff/cac_eco2``, from sign-off's timing tables):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Endpoint
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``spare_g018_dff0/D`` (``abort_wait``)
     - 267.5
     - 397.0
     - 473.2
     - 214.1
     - 147.0
     - 106.8
   * - ``u_input.write_window/D``
     - 316.3
     - 432.8
     - 499.1
     - 99.8
     - 63.4
     - 43.3
   * - ``spare_g111_dff0/D`` (``request_dropped``)
     - 4,816.7
     - 4,929.3
     - 4,996.0
     - 75.6
     - 48.6
     - 34.8
   * - ``u_ring.reply_data[31]/D``
     - 8,518.6
     - 8,843.3
     - 9,013.9
     - 117.4
     - 74.9
     - 51.2

Figures in ps, ``func`` mode. In ``shift`` the hold figures are the same within 0.6 ps and setup is over 4.3 ns at every corner.

Router and held wires
---------------------

``tests/cases/eco_trial/corner_case.sh`` cuts a window of 18.5 x 21 um (x 250.0 to 268.5, y 242.5 to 263.5 um) from the final layout of round 1, which holds five changed nets wholly and seven of the corner spacing markers that sign-off listed. It writes the window as the stage writes its scratch layout, with the other nets held as special wiring, and runs the router's own check (``drt::check_drc``) on the kept wires and the router on the changed nets. An own check (``corner_case.py check``: a convex corner of one net against a facing convex corner of another on M2 or M3, closer than 20 nm) measures the result. On the crop of the final layout it fails with exactly the seven listed pairs, and on the whole layout with exactly the 17 M2 and M3 pairs of sign-off's list.

.. code-block:: text

   crop        held as   router corner markers  own check fails
   keep_none   NONE      1                      -
   keep_core   COREWIRE  6                      -
   plain_none  NONE      3                      -
   route_none  NONE      0                      2
   route_core  COREWIRE  0                      0

The held wires were special wires of shape ``NONE``. For that shape the router's reader extends a special wire by half its width at both ends (9 nm on M2 and M3, 12 nm on M4), and every other shape is read at its real length. A held line end was therefore hidden under 9 nm of wire that exists only in the router's view. A new wire on the next track then faced a parallel run rather than a corner, and the corner spacing check, which starts only at a polygon corner of the facing net, was never reached. Where the router did see a corner, it patched its own wire to 1 nm past the phantom end, which leaves 0 to 3 nm against the real one, as most of sign-off's pairs show. With the held wires written as ``COREWIRE`` the router's check sees all six pairs of the kept layout, and the changed nets routed again in the crop leave no pair, where with ``NONE`` they left two while the router reported none. ``scripts/eco_hold.py`` writes ``COREWIRE`` since commit 01e3812.

The own check also finds 15 pairs of two unchanged nets on M2 (8 by 18 nm apart, 19.7 nm) that sign-off's list does not hold. Whether sign-off measures those differently or lists only pairs that touch a changed net was not traced.

Round 3
-------

The patch and stage of commit 9606c2f: the held wires are written as ``COREWIRE`` (E8 of doc/design_review.rst), and a second spare BUFx4f (``spare_g099_bufh0``, 9.2 um from the point halfway between ``frame_start`` and ``write_window``) repeats the ``frame_start`` tap. That makes 19 spares and 51 changed nets, 32 of them unrouted, with 116,562 nets held (2,416,258 shapes). The router ended clean in its fourth round (5 min 29 s, peak 11.6 GB), and the stage took 1,147 s beside the routed repair of the clean build.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 34

   * - Function
     - Spare
     - um
     - Near
   * - ``u_input.abort_wait`` and its seven gates
     - ``spare_g018_*``, ``spare_g037_*``, ``spare_g013_aoi210``
     - 19.4 to 20.7
     - ``u_input.write_window``
   * - ``pipeline_enable`` tap
     - ``spare_g082_bufh0``
     - 7.3
     - ``u_input.pipeline_enable``
   * - ``frame_start`` tap and its repeater
     - ``spare_g131_bufh0``, ``spare_g099_bufh0``
     - 10.9, 9.2
     - ``u_input.frame_start``, the halfway point
   * - ``u_ring.request_dropped`` and its three gates
     - ``spare_g111_*``
     - 8.5 to 10.0
     - ``u_ring.consume_packet``
   * - Read term of ``reply_data[31]``
     - ``spare_g030_nor0``, ``spare_g111_aoi210``, ``spare_g030_inv0``
     - 13.1 to 13.9
     - ``u_ring.reply_data[31]``
   * - CONTROL address decode buffer
     - ``spare_g025_bufh0``
     - 8.7
     - ``_077927_``

On the ECO's ``6_final.v`` the trial bench passed 18 of 18 (``run.sh netlist``, 683 s of simulation) and the top-level bench with ``tb.patch`` 14 of 14 (``bench_netlist.sh``, runs 268 s). The own corner check of ``corner_case.py`` on the whole final layout of this round found no corner pair under 20 nm with a changed net (round 1: 17), and the same 15 pairs of two unchanged nets as in round 1:

.. code-block:: text

   corner_case: full.tsv: 226799 net layers, 3698256 convex corners
   corner_case: 15 corner pairs under 20 nm, 0 with a changed net
