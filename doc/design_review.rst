Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. A later review of the plan added the rows marked R, the review of the specification's changes to the plan added the rows marked C, and the review of the redrawn power grid (M8 straps every 5 um, no M7 straps) added the rows marked G. A probe of the ``shift`` constraints on the final layout of release 1.0 added the row marked S, and the work on spare cells and metal-only ECOs added the rows marked E. The status of each test is in the README.

Every bench run, unit bench and model self-test named here passed on the frozen RTL. The layout rows name the run record whose check passed. A row that no passing test or run covers says open. :doc:`verification` tells you how to run the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - At a vertical edge with red displaced by one pixel, a smoother fed from the raw window pulled red at the edge back towards the fringe (733, 750 and 800 where the shift unit alone was right).
     - Serious
     - Neighbours take red and blue at the centre's offset rounded to the whole pixel, from planes 11 columns wide. Taps outside the seven rows are dropped from the sums.
     - Bench run ``test=fringe``, every pixel against the model
   * - O2
     - The blended offset exists about 20 cycles after the window was centred on the pixel, so a resampler on the live window read pixels 20 columns away.
     - Moderate
     - The resampler and smoother read window positions that lie the detector and blend latency behind the detector's centre.
     - Bench run ``test=fringe`` (offset changing from pixel to pixel)
   * - O3
     - Random power-up contents gave about 71,000 false parity errors in the first six lines.
     - Moderate
     - Parity is checked only on buffers flagged as holding real data.
     - Bench run ``test=parity`` (count 0 after the first frame, model count with inverted parity)
   * - O4
     - The workload figures could not fail: pixels over (last - first) cycles gave 1.0003 for a clean line, and a one-cycle credit path passed.
     - Moderate
     - Cycles are counted inclusively, every line must carry 3,856 pixels, and the bench prints the smallest and largest feedthrough delay.
     - Bench run ``test=workload`` FIGURE lines; feedthrough checked in every run
   * - O5
     - A clamp at +1 7/8 pixels left 1/8 pixel of error at +2.
     - Minor
     - The clamp is -2 to +2. At +2 the phase is 0 and the tap outside the window has weight 0.
     - Bench run ``test=fringe`` (regions at +2 and -2 pixels); model self-test
   * - O6
     - Random lens SRAM contents reached the output before the first table load (X in four-state simulation).
     - Minor
     - A multiplexer forces the prediction to 0 until ``tables_loaded`` is set.
     - Bench run ``test=tables`` (frame 0 without tables)
   * - L1
     - A ring reset stopped the forwarding stage, and a fabric reset lost words without notice.
     - Serious
     - The ring forwarding stage has no reset. The feedthrough drops words and credits in its reset, and the chip holds the fabric idle around it.
     - Bench runs ``test=reset_ring`` (packets pass through a ring reset of 100 cycles) and ``test=reset_all`` (words and credits dropped in each fabric reset); fabric and ring unit benches
   * - L2
     - A table write during the pixel reset was never answered, and later requests queued behind it.
     - Serious
     - Each reset is synchronized into its peer domain. The ring client answers pixel-domain requests with status 01 while the pixel domain is in reset.
     - Bench run ``test=reset_pixel`` (pixel reset in each cycle of a STATUS read and of a lens table write); ``cac_cdc`` unit bench
   * - L3
     - A client leaving reset inside another node's packet read a data flit as a header.
     - Moderate
     - Packets are framed by ``sop``, and the consume decision changes only at a header.
     - Bench run ``test=reset_ring`` (release at every flit position of a passing packet and of a write); ``cac_ring`` unit bench
   * - L4
     - The table write window opened only after a frame, so the first frame could not use loaded tables.
     - Moderate
     - The window is also open from the end of reset to the first start of frame.
     - Bench runs ``test=workload``, ``test=fringe`` and ``test=weights`` (tables written after reset and used from frame 0); ``test=reset_pixel`` (table writes at each ``clk_ring`` edge after a pixel reset)
   * - L5
     - Gating by the input valid held the line tails and the flush lines (latency excess about 580 cycles).
     - Moderate
     - The gate follows pipeline occupancy through the flush lines.
     - Bench run ``test=workload``, ``latency_excess_cycles``
   * - L6
     - The flush and an early start of frame needed the single-port buffers at once.
     - Moderate
     - The minimum vertical blanking is three measured line periods and one minimum line period. An earlier start of frame is a protocol error.
     - Bench runs ``test=minimum`` and ``test=protocol``
   * - B1
     - Macro power was counted twice in the IR check (about 7.3 mW a line buffer macro instead of 4).
     - Serious
     - The flow and sign-off read copies of the fakeram Liberty files with power removed.
     - Sign-off power check on the final layout (runs/signoff-2, 91.9 mW; runs/signoff-4, 94.4 mW); the ir check on the same power passes in runs/signoff-4
   * - B2
     - Straps on M5 and M7 over the macro row needed M6 landing pads, where M6 is the only horizontal signal layer.
     - Serious
     - M7 joins M5 only under the M8 straps, about 8% of the M6 tracks.
     - Global route of runs/route-2, no overflow on any layer
   * - B3
     - The locked cell ceiling is three times the estimate.
     - Moderate
     - The specification derives the size of the function as specified (Size): about 101,000 cells at the smallest accepted ``SMOOTH_WIDTH`` of 3, against the requirements' estimate of about 50,000. The locked ceiling of 100,000 cells stays.
     - Closed against the corrected plan: 101,110 cells at synthesis (runs/synth-2), and sign-off's size check passes (runs/signoff-7). The requirements' estimate of about 50,000 is not met, for the reason given in the specification.
   * - B4
     - The latency budget was miscounted (33 of 64 cycles).
     - Minor
     - The specification keeps a cycle budget of 47 of 64 cycles.
     - Bench run ``test=workload``, ``latency_excess_cycles``
   * - S1
     - In ``shift``, holding ``scan_en`` at 1 by case analysis made the timer disable the clock arc (CLK to GCLK) of every clock gate, so the scan data pins of the registers behind the 20 gates had no timing path, the feedthrough flip-flops among them, and ``check_setup`` gave no warning. 2,542 of 15,899 scan data pins were timed in that mode on the final layout of release 1.0.
     - Serious
     - ``scan_en`` is left free in ``shift``, so that the shift and capture paths and ``scan_en`` itself are timed at 10 ns. ``scripts/check_timed_pins.tcl`` fails on any flip-flop data pin or macro data pin without a setup path in ``func``, and on any scan data pin without a setup and a hold path in ``shift``.
     - ``scripts/check_timed_pins.sh`` in ``make signoff`` and in CI (on the placed database); runs/shift-1; release 1.1 passes it and sign-off with every register timed (runs/signoff-9)
   * - R1
     - A read response started while another node's packet arrived next would overwrite or interleave with it, because the ring has no ready signal.
     - Serious
     - Responses start only between packets and only with the three-flit bypass buffer empty. Arriving flits wait in the buffer.
     - ``cac_ring`` unit bench (collision); bench ring run
   * - R2
     - A ring reset shorter than one ``clk_ring`` period was never sampled by the ring domain, while the pixel domain cleared its half of a handshake.
     - Serious
     - ``rst_ring_n`` must stay low for at least four ``clk_ring`` cycles, and the pixel domain sees the ring reset only from the ring domain's own synchronizer.
     - Bench runs ``test=reset_ring`` and ``test=reset_all`` (ring resets of four cycles); ``cac_cdc`` unit bench
   * - R3
     - A ring reset after a consumed request header sent the request's data flits on without a header.
     - Serious
     - The consume decision has no reset and changes only at a header, so the rest of a consumed request is discarded.
     - ``cac_ring`` unit bench; bench run ``test=reset_ring`` (reset at each position around a write to this node)
   * - R4
     - The cascade copied random words into every buffer during the first line, so all parity flags were set while five buffers still held random data (about 50,000 false errors).
     - Moderate
     - Buffer j's flag is set at the end of a line only if buffer j - 1's flag was set when that line began.
     - Bench run ``test=parity``; model self-test
   * - C1
     - A gate enabled only until a line's last column left the window froze about 25 pixels of each line in the smoother (latency 569 cycles at the line's end), and a pixel reset could not clear them.
     - Serious
     - The gates stay open until the line's last pixel has left the output register, and during the pixel reset.
     - Bench ``test=workload`` (every pixel at exactly ``LATENCY``); pipeline unit bench (gate enable by cycle)
   * - C2
     - A write performed before the start of frame but answered after it was said to act from the next frame.
     - Moderate
     - A write's effect is tied to the cycle in which its last flit is sampled at ``ring_in``.
     - Open: the bench writes in the blanking only, and ``test=ring`` moves a write across a start of frame without checking which frame it acts from
   * - C3
     - The lens write window opened at the last flush beat, before the frame's last table reads.
     - Moderate
     - The window opens in the cycle after the frame's last output pixel.
     - Pipeline unit bench (window opening cycle)
   * - C4
     - An empty cycle inside a packet let a response start there and split another node's request.
     - Moderate
     - Packets are gapless at ``ring_in``, and the client keeps every packet that it sends gapless.
     - ``cac_ring`` unit bench (every output packet gapless)
   * - C5
     - The end of the client's busy time was not given, so a request at that boundary had no stated outcome.
     - Minor
     - Busy is stated by sampling edge.
     - ``cac_ring`` unit bench; bench ring model decides busy at the header's edge
   * - C6
     - A response sender with no reset can send up to seven made-up flits after power-up, not four.
     - Minor
     - The interface states seven cycles.
     - ``cac_ring`` unit bench from three random start states (up to four made-up flits)
   * - C7
     - One beat can meet two error kinds, and the count was unstated.
     - Minor
     - The count grows once per beat or gap, and every flag that applies is set.
     - Pipeline unit bench (15 protocol cases); bench ``test=protocol``
   * - C8
     - The reset's first edge was off by one, and a request cut by the pixel reset had no stated answer.
     - Minor
     - Registers take their reset values at the third edge. A request in progress is answered 01, and a write so answered may or may not have been performed.
     - Bench runs ``test=reset_pixel``, ``test=reset_ring``, ``test=reset_all`` and ``test=power_up`` (first edges after each reset); ``cac_cdc`` unit bench (requests cut by the pixel reset)
   * - G1
     - The drop on ``VDD_TS`` at the sensor was neither derived nor analysed for the new grid, and it is an acceptance figure.
     - Serious
     - The ``VDD_TS`` structure is unchanged: two bumps, their M9 pieces and one M8 strap to the sensor's M7 pins. Sign-off's drop analysis measures ``VDD_TS`` with the sensor's 0.21 mW on its own bumps.
     - Sign-off ``ir`` (``VDD_TS`` row) of each full pass
   * - G2
     - The hand derivation took every strap as fed from both ends, so it missed the edges, where the measured worst point lay.
     - Moderate
     - An edge row (M8 fed from one side over 50 um) was added, with the west edge's two-strap M9 group named.
     - Sign-off ``ir``: the worst point and its place against the derivation
   * - G3
     - Removing the M7 to M8 connection of the core grid could leave the sensor's VSS pins unconnected.
     - Serious
     - The sensor's own macro grid keeps its M7 to M8 connection, and the VSS strap 2 um below its centre crosses every VSS pin.
     - Flow's supply check (``check_power_grid``), sign-off ``grid`` and ``lvs``
   * - G4
     - Around the sensor the cut VDD strap and the cut VSS M9 groups lengthen the M5 spans, which the derivation left out.
     - Moderate
     - Named in the derivation and left to the drop analysis.
     - Sign-off ``ir`` drop map near the sensor
   * - G5
     - The rail and the M2 to M5 stack carried half their current in the derivation, since a rail feeds the rows on both sides.
     - Minor
     - Corrected to 0.54 D per um and 2.9 D a stack.
     - Derivation in doc/floorplan.rst
   * - G6
     - V8, the SRAMs' own path from M4 and the lens table SRAMs were missing from the derivation.
     - Minor
     - Added. V8 has about 200 cuts a crossing and adds nothing that counts.
     - Derivation in doc/floorplan.rst
   * - G7
     - The supply against which the drop is stated was not given.
     - Minor
     - The drop is stated against the nominal 0.7 V, as sign-off states it, at the workload's power at the typical corner.
     - Derivation in doc/floorplan.rst
   * - G8
     - The new grid's figures came from a placement only, with 13 mW of later cells missing.
     - Moderate
     - The document says so. The routed layout's figures are sign-off's.
     - Sign-off ``ir`` of runs/signoff-3 (2.59% on VDD below the lowest M8 strap) and runs/signoff-4 (1.22% on VDD, 1.34% on VSS, passed)
   * - G9
     - Routing capacity on M6 and M7 under the denser via stacks was not counted.
     - Moderate
     - ``flow/pins.tcl`` reports 1,127 M6 tracks for 587 fabric pins a side. Global routing shows the rest.
     - Global routes of runs/route-3 and runs/route-4, no overflow on any layer, M6 at 28.3% and 28.1%
   * - G10
     - The 0.35 um track clearance for the fabric pins assumes that the M6 pads are centred on the straps.
     - Minor
     - Checked in the floorplan database: all 3,950 pads lie centred on their strap, except four beside the sensor, outside the SRAM row.
     - Floorplan database of commit 4ff67d1 (``odb`` query)
   * - G11
     - A VDD M8 strap now crosses the sensor's south edge, where its signal pins are.
     - Minor
     - Kept. The pins are on M5 at the edge, and the router reaches them from the south.
     - Sign-off ``routing`` and ``drc``
   * - G12
     - ``flow/bumps.tcl`` removes every M8 and M9 blockage, not only the grid's.
     - Note
     - Only ``flow/pdn.tcl`` places blockages on those layers.
     - None needed
   * - G13
     - More foreign M8 straps now pass the ``VDD_TS`` pieces, and the VDD and ``VDD_TS`` straps end 1.5 um apart.
     - Moderate
     - Spacing is far above the deck's M8 rule.
     - Sign-off ``lvs`` and ``drc``
   * - G14
     - Five times as many M5 to M8 stacks may break via rules.
     - Moderate
     - The stacks keep the six-cut form that passed the deck in the first full pass.
     - Sign-off ``drc``
   * - G15
     - The derivation credited the M8 change with the whole west-edge fix, which came from the copy of the west M9 group.
     - Minor
     - Both fixes are named with the part of the drop that each removes.
     - Derivation in doc/floorplan.rst
   * - G16
     - Electromigration and bump current are not stated.
     - Note
     - The specification sets no limit. About 3.8 mA flows through each VDD bump.
     - None needed
   * - G17
     - The bump map follows the sensor, so moving the sensor moves the bumps.
     - Note
     - The outline is now fixed, and the sensor's place follows from it.
     - ``signoff/cac_bumps.toml`` compared with the flow's (``[[rebuilt]]``)
   * - E1
     - The spare flip-flops and clock gates are not dont_touch, since a dont_touch flip-flop stops the tree builder, so a repair could resize, move or remove one.
     - Moderate
     - Their inputs, clock pins included, are tied low, so no timing path reaches them. The spare check fails on a missing, resized or moved spare.
     - ``scripts/check_spares.py`` in ``make signoff``; on the placed database in runs/spares-1, open on a final layout
   * - E2
     - The scan flush and the timed pins check leave out every register whose name starts with ``spare_``, so a functional register of that name would go unchecked.
     - Note
     - Only ``flow/spares.tcl`` uses the prefix, and the spare check fails on a cell named ``spare_`` that the plan lacks.
     - ``tests/spares/run_bad.sh``: a stray ``spare_g999_inv0`` on a copy of the final layout of runs/spares-1 fails the check (``1 cells named spare_ that the plan lacks``)
   * - E3
     - Cells that later stages add can lie further than 25 um from a group, because the plan sees only the globally placed cells.
     - Note
     - The plan aims at 20 um. The spare check reports the distance of every logic cell and counts those beyond 25 um.
     - runs/spares-1: 4 long-wire repeaters of ``repair_design`` beyond 25 um at placement, up to 44.5 um
   * - E4
     - The router's stand-alone check (``drt::check_drc -box``) reported 10 items in a 30 x 30 um window (100 to 130 um east, 200 to 230 um north) of ``5_2_route.odb`` of release 1.1, which its own routing had ended with no violation: 7 end-of-line keepouts, 2 metal spacings and 1 minimum width, each 8 x 18 nm on M2, on short M2 pieces between a VIA12 and a VIA23 of one net (``net21927`` at 106.73, 219.42 um). The same window reads 10 items after fill (``5_3_fillcell.odb``) and 17 on the final layout, whose routed repair the router had also ended clean. A router that reads such a layout back to route a few nets sees violations that it did not make, which fits the 595 of runs/shift-1.
     - Serious for a metal-only ECO
     - The flagged 8 nm gap at ``net21927`` is covered in the database by an M2 wire of the same net from 106.704 to 106.758 um between the two via enclosures, so the check acts as if that wire were absent. ``make eco-metal`` holds every other net as special wiring, so the router neither rips up nor reads back any wire but the changed nets'. Its count still disagrees with sign-off's: one marker against one short and 18 corner spacings in runs/eco-metal-1. The corner spacings came from the router's reading of the held wires (E8).
     - Sign-off's routing, drc and lvs on the ECO (runs/eco-metal-1): open
   * - E5
     - Each spare group's tie nets had the names of their tie cells (``spare_g040_tie1``). OpenSTA reads a SPEF node ``spare_g040_tie1:47`` of such a net as pin ``47`` of the cell, drops it and leaves the net partly annotated, so sign-off's ``parasitics`` failed all 306 tie nets of the routed layout with spares.
     - Serious
     - The route stage renames the tie nets ``spare_g<group>_low0`` and ``_low1`` in the routed database (``scripts/spares_tie_nets.py``), ahead of every later stage and sign-off. Run on the routed layout of runs/spares-1, the script gave the database that the routed repair then read, and its extraction passed.
     - Sign-off ``parasitics`` (runs/spares-1)
   * - E6
     - odb's shape iterators (``dbWirePathItr``, ``dbWire::getShape``) leave out the patch rectangles of regular wiring, 202,933 of them in the routed layout with spares, and the Python decoder cannot read a patch's offsets. A metal-only ECO that held the other nets' wires from those iterators alone would hide every patch from the router.
     - Serious for a metal-only ECO
     - ``scripts/eco_def.py`` reads the patches from a DEF of the same database. ``scripts/eco_hold.py`` adds them to the held wires, and ``scripts/eco_splice.py`` copies them into the changed nets and fails unless each net's copy has the routed net's shapes and patch count.
     - ``make eco-metal`` (runs/eco-metal-1)
   * - E7
     - The trial ECO's new wires broke corner-to-corner spacing on M2 to M4 against held wires 18 times and shorted one held net, which the scratch router did not report, and its long new nets missed the slew limit at SS (0.46 ns against 0.32).
     - Serious for a metal-only ECO
     - The trial drives its three long nets from spare BUFx4f and repeats the 175 um ``frame_start`` tap halfway. The held wires are written so that the router sees their real ends (E8). In round 2 the short was gone (lvs passed) and one slew miss was left (0.39 ns on the ``frame_start`` tap), and routing and drc were not judged.
     - ``signoff run signoff/cac_eco.toml`` (runs/eco-metal-1, rounds 1 to 3): open until round 3 is judged
   * - E8
     - The router reads a special wire of shape ``NONE`` with its ends extended by half its width (9 nm on M2 and M3). Held wires written so hid their real line ends, so the router in the scratch layout neither reported nor avoided corner spacing to them, and patched its own wires to 0 to 3 nm of the real ends.
     - Serious for a metal-only ECO
     - ``scripts/eco_hold.py`` writes the held wires as ``COREWIRE``, which the router reads at their real length.
     - ``tests/cases/eco_trial/corner_case.sh`` on a crop of round 1: the router's check saw 1 of 6 corner pairs with ``NONE`` and 6 of 6 with ``COREWIRE``, and the changed nets routed again left 2 pairs with ``NONE`` and none with ``COREWIRE`` (runs/eco-metal-1)
