Integration
===========

Mainmast-CAC (``cac_top``) is a hard block that you place four times on the chip, once for each UHD quadrant. Each instance is one flat ASAP7 layout with signal routing on M2 to M7, power on M8 and M9, and its supply pins on M9 under a bump array of its own. It runs three asynchronous clocks, carries the memory fabric's 585-bit feedthrough from its west edge to its east edge in two ``clk_fab`` cycles, and holds a thermal and supply sensor on a supply of its own, ``VDD_TS``. Ports and protocols are defined in :doc:`interface`, and :doc:`floorplan` derives the sizes used here.

Release 1.1 of the block is signed off (commit d8c4a72; release 1.0 is commit 7197f02). Built from a clean checkout with an empty build folder, it gave the same figures as the working build of runs/signoff-8 (runs/signoff-9). This page describes the layout of release 1.1: route 4 (runs/route-4), the frozen RTL taken to GDS with the flow of commit f1d6e10, with the routed repair of ``make eco`` (which since commit 6c5f4d3 also delays ``scan_en`` at its port) and the SLVT swaps of ``make vt``. Its sign-off (runs/signoff-8) passed every check, with every register timed in ``shift``. Outline, pins, bumps, supply pins, straps, scan chains and the sensor's keep-out are measured on the routed database of route 4. ``make eco`` and ``make vt`` change only standard cells and signal and clock wires, and they keep the order of the scan flip-flops, so these figures also hold for the final layout. The clock insertion delays come from the clock tree step of route 4 (runs/cts-4). The port skew, the slack and the netlist checks come from the sign-off of the final layout (runs/signoff-8). The drop and the power are quoted from runs/signoff-7, and runs/signoff-8 gives the same drop on each net and the same total power to the digits given here. Each figure below names the run that it comes from.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Corners (um)
   * - Die
     - 406.35 x 271.62 um (110,373 um2)
     - (0, 0) to (406.35, 271.62)
   * - Core
     - 404.19 x 269.46 um
     - (1.08, 1.08) to (405.27, 270.54)
   * - Margin from die to core
     - 1.08 um on every side
     -

``flow/floorplan.tcl`` fixes the core at 404.19 x 269.46 um, which holds the frozen netlist's 56,587 um2 of cells and macros at 52% utilization and 1.5:1 (the floorplan of runs/route-4). It adds four rows (1.08 um) on every side for the die, so that the outermost rails and their vias stay inside it. The outline no longer follows the synthesized netlist, so a new synthesis or a routed repair leaves the die and its bumps where they are. The table gives the outline of the routed database of runs/route-4.

Every coordinate on this page is in the block's own frame, with the origin at the lower left corner of the die and the block in R0. In R0 the long side runs west to east, the twelve line buffer SRAMs stand along the south edge, pixels enter at the north edge and leave at the south edge, and the fabric crosses from west to east. Place every instance in R0. The edges of :doc:`interface`, the pin table and the bump map hold only in that orientation, and an instance mirrored about its vertical axis (MY or R180) would take the fabric words in at its east edge.

Pins
----

North and south pins are on M5 (0.024 x 0.24 um), west and east pins on M6 (0.24 x 0.032 um). Every pin lies on the die edge on a routing track. The positions below are the pin centres in the routed database of runs/route-4. They are set at the floorplan from the outline, the macros, the sensor and the power grid, and ``make eco`` moves none of them.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - Edge
     - Layer
     - Ports
     - Position in runs/route-4
   * - North
     - M5
     - ``scan_in[15:0]``
     - x = 12.684 to 393.660 um, about 25.4 um apart, bit 0 westmost (see Scan)
   * - North
     - M5
     - ``pix_in_tdata[35:0]``, ``pix_in_tvalid``, ``pix_in_tuser``, ``pix_in_tlast``
     - x = 99.708 to 103.356 um, 20 um west of the lens table SRAMs
   * - North
     - M5
     - ``scan_mode``, ``rst_pix_n``, ``clk_pix``, ``scan_en``
     - x = 203.004 to 203.292 um, in that order from west to east, at the centre
   * - North
     - M5
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``, ``ring_node_id[3:0]``
     - x = 290.508 to 294.588 um, around 72% of the width
   * - South
     - M5
     - ``scan_out[15:0]``
     - Bits 2k and 2k + 1 in gap k of the SRAM row (k = 0 for the west feedthrough column), x = 8.460 to 397.692 um (see Scan)
   * - South
     - M5
     - ``pix_out_tdata[35:0]``, ``pix_out_tvalid``, ``pix_out_tuser``, ``pix_out_tlast``
     - x = 232.140 to 235.980 um, in the channel of line 3, below the smoother
   * - West
     - M6
     - ``fab_in_data[575:0]``, ``fab_in_valid``, ``fab_crd_out[7:0]``, ``clk_fab``, ``rst_fab_n``
     - y = 1.104 to 84.240 um, in that order from the bottom, bit 0 lowest
   * - East
     - M6
     - ``fab_out_data[575:0]``, ``fab_out_valid``, ``fab_crd_in[7:0]``
     - y = 1.104 to 83.984 um, level with the west pins

North and south pins are at least 0.096 um apart, so each has a free M5 track on either side. Within each north and south group the pins go one after the other onto the free track nearest the group's target, so they are not in bit order. ``ring_node_id[3]`` is the westmost pin of the ring group and ``ring_node_id[2]`` the eastmost, for example. Take each pin's position from the abstract LEF.

Fabric bit *i* of ``fab_in_data`` sits at exactly the height of bit *i* of ``fab_out_data``, and so do the valid pins and credit bit *i* of ``fab_crd_out`` and ``fab_crd_in``. A neighbour whose fabric pins keep the same order therefore connects with straight M6 wires. The fabric pins lie in the lower half of the SRAM row and leave out the M6 tracks within 0.35 um of the centre line of an M8 strap, where M6 carries the landing pads of the strap vias. Of the 586 steps between neighbouring west pins, 524 are 0.128 um (every second M6 track), 46 are 0.064 um (adjacent tracks) and 16 are gaps of 0.768 to 0.832 um, one every 5 um at the strap heights. In runs/route-4 every fabric pin is at least 0.352 um from a strap's centre line, and every gap lies under an M8 strap, the lowest (y = 4.7 um) under the ``VDD`` strap at y = 4.704 um.

Supplies and bumps
------------------

The block has three supplies: ``VDD`` (0.7 V), ``VSS`` and ``VDD_TS`` (0.7 V), which feeds the sensor alone. Each rail enters through bumps with pads of 16 um, and the bumps of one rail are 50 um apart. The ``VDD`` and ``VSS`` arrays are staggered by 25 um in both directions and anchored on the sensor's centre, with ``VDD`` on the sensor's column and row. The two ``VDD_TS`` bumps take the free places 25 um west and east of the sensor.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - ``VDD``
     - 35
     - 53.128 + 50 k, k = 0 to 6
     - 21.704 + 50 k, k = 0 to 4
   * - ``VSS``
     - 40
     - 28.128 + 50 k, k = 0 to 7
     - 46.704 + 50 k, k = 0 to 4
   * - ``VDD_TS``
     - 2
     - 178.128 and 228.128
     - 221.704

The positions are the pad centres of ``signoff/cac_bumps.toml``, which is the same table that the floorplan of runs/route-4 wrote. Its sensor centre is at (203.128, 221.704) um, so a ``VDD`` bump lies directly over the sensor. ``make bumps`` writes that table from the power grid after each floorplan, with twelve feed points on M9 under each pad for the drop analysis. With the outline fixed, the sensor and the bumps stay in these places.

Under each bump column lie four vertical M9 straps of 1.6 um, 1.04 um apart (9.52 um across), which run the height of the core (y = 1.071 to 270.549 um) and are the block's supply pins. In runs/route-4 the pins are these:

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Rail
     - M9 pins
     - Straps, centre x (um)
   * - ``VDD``
     - 33
     - Four under each of the seven columns (49.168, 51.808, 54.448 and 57.088, + 50 k), two at the west edge (4.448 and 7.088) and three at the east edge (399.168, 401.808 and 404.448), all full height
   * - ``VSS``
     - 40
     - Four full-height straps under each of six columns (24.168 to 32.088, + 50 k). Under the two columns of the ``VDD_TS`` bumps (174.168 to 182.088 and 224.168 to 232.088) the straps are cut between y = 211.204 and 232.204 um, which leaves eight pieces below and eight above.
   * - ``VDD_TS``
     - 8
     - Four pieces of 1.6 x 16 um under each of its bumps, in the places of the cut ``VSS`` straps, y = 213.704 to 229.704 um

The west and east ``VDD`` straps are the parts inside the core of the groups one bump pitch beyond the outermost bump columns, which have no bump of their own.

Power grid
^^^^^^^^^^

:doc:`floorplan` (Power grid) derives the grid. The M1 and M2 rails on the rows feed vertical M5 straps of 0.12 um, one of each rail every 5.4 um. Horizontal M8 straps of 1.6 um alternate between ``VDD`` and ``VSS`` every 5 um, so each M5 strap meets an M8 strap of its own rail every 10 um and joins it there through a via stack. In runs/route-4 the M8 straps lie at y = 4.704 + 5 k um up to 269.704 um, ``VDD`` for even k, so the lowest strap is a ``VDD`` strap 3.6 um above the core's edge. At y = 224.704 um, 3 um above the sensor's centre, the ``VDD`` strap is cut from x = 166.14 to 236.22 um, and the ``VDD_TS`` strap runs from x = 173.368 to 232.888 um between the two ``VDD_TS`` bumps. M6 and M7 carry no strap, only the landing pads of the via stacks under the M8 straps, which cost each of them about a third of its routing resources at global routing (32.6% on M6 and 32.5% on M7 in runs/route-4). The M9 straps above collect the M8 straps and carry the bumps.

Drop
^^^^

The block's share of the static drop is 2% of the supply (14 mV) on each of the three nets, from its bump pads to its cells, at the workload's power. This is the specification's limit. The final layout meets it on every net at sign-off (runs/signoff-7).

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - Layout of runs/eco-3 (runs/signoff-7)
   * - ``VDD``
     - 2%
     - 1.22% (8.5 mV)
   * - ``VSS``
     - 2%
     - 1.34% (9.4 mV)
   * - ``VDD_TS``
     - 2%
     - 0.10% (0.7 mV)

The worst ``VDD`` point is at the west fabric column's clock buffers and the worst ``VSS`` point in the logic band (runs/signoff-7).

Power
^^^^^

One instance takes 94.5 mW at TT on the workload test (runs/signoff-7), which puts four instances at 378.0 mW. Of this, 49.0 mW are the SRAMs (4.0 mW for each line buffer and 0.5 mW for each lens table) and 0.21 mW the sensor, which sign-off adds from the specification's fixed figure for each macro, since the SRAM views' own power is removed. The SRAM share and everything that depends on it, the drop included, are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 14 30

   * - Clock
     - Pin (runs/route-4)
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup / hold
     - Insertion delay at SS (runs/cts-4)
   * - ``clk_pix``
     - North, x = 203.196 um
     - 841.75 ps
     - 10 ns
     - 25 / 8 ps
     - 614.4 ps
   * - ``clk_fab``
     - West, y = 84.112 um
     - 1000 ps
     - 10 ns
     - 30 / 8 ps
     - 489.4 ps, groups 478.9 to 493.4 ps
   * - ``clk_ring``
     - North, x = 292.572 um
     - 10 ns
     - 10 ns
     - 300 / 8 ps
     - 300.5 ps

The three clocks are asynchronous to each other. The insertion delays are the mean arrivals from the clock pin to all registers of the clock at the slow corner on placement parasitics, as the clock tree step of route 4 measured them (runs/cts-4). The ``clk_fab`` groups are the registers under each of its sixteen clock gates. The ``clk_ring`` figure is the step's own mean after balancing. On the routed layout sign-off put the mean ``clk_pix`` arrival at 557.8 ps at SS (runs/signoff-4).

``clk_fab`` enters only on the west edge and clocks the two feedthrough columns at the west and east edges. Its top is built by hand (:doc:`floorplan`, Clock tree). A buffer beside the port drives a trunk east through the SRAM channels, with a repeater at most 65 um apart and seven stages to a hub at the east column, and a string of seven buffers at the west column gives that column the same number of stages (runs/cts-4). Its insertion delay is about half that of route 3, whose tree builder put the root in the middle of the block and clocked the west column through a trunk there and back (975.4 to 986.0 ps, runs/cts-3).

Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival, which is 42.1 ps for ``clk_pix`` and 50 ps for ``clk_fab``. On the final layout every clock keeps within its limit at every corner: ``clk_pix`` 15.6 ps at SS, 9.1 ps at TT and 5.9 ps at FF, ``clk_fab`` 18.2 ps at SS, with sign-off's mean arrivals at SS of 558.8 ps for ``clk_pix``, 454.6 ps for ``clk_fab`` and 269.4 ps for ``clk_ring`` (runs/signoff-8). The routed repair put one delay buffer in front of the early pixel input registers of ``u_input``, which stood 47.2 ps early before it (runs/signoff-4). The project's clock slew check reads 54.0 ps at SS against 60 ps (runs/signoff-8).

The port budgets below count from the mean clock arrival at the block's registers, so you must treat the insertion delay as part of your own clock tree. For the fabric the input and output budgets of 500 ps add up to the whole 1,000 ps period, which leaves only the uncertainty that each side holds back. Where the capturing side of a link is clocked later than the launching side by d, d comes out of the 8 ps of hold uncertainty, and where it is clocked earlier, d comes out of the 30 ps of setup uncertainty. Words run east and credits west, so every link carries paths both ways and the hold figure binds in both directions. Keep the mean ``clk_fab`` arrival at the fabric registers of the west neighbour and of the east neighbour each within 8 ps of this block's, which puts the two neighbours within 16 ps of each other. This holds for neighbours with the same budgets as this block.

Port budgets
------------

An input budget is the time that the top may take from its clock edge to the block's pin, and an output budget is the time that the top needs from the block's pin to its capturing edge. Both count from the mean clock arrival at the block's registers. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - ``func``, min / max
     - ``shift``, min / max
   * - ``pix_in_*``, ``pix_out_*``
     - ``clk_pix``
     - 0 / 340 ps
     - 0 / 4.5 ns
   * - ``fab_in_*``, ``fab_crd_in``, ``fab_out_*``, ``fab_crd_out``
     - ``clk_fab``
     - 0 / 500 ps
     - 0 / 4.5 ns
   * - ``ring_in_*``, ``ring_node_id``, ``ring_out_*``
     - ``clk_ring``
     - 0 / 4.5 ns
     - 0 / 4.5 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0 / 40% of the period (336.7 ps, 400 ps, 4.0 ns)
     - 0 / 4.5 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk_pix``
     - held at 0
     - 0 / 4.5 ns
   * - ``rst_pix_n``, ``rst_fab_n``, ``rst_ring_n``
     - own domain
     - asynchronous, to the synchronizer within one period, no hold check
     - 0 / 4.5 ns

On the final layout sign-off meets setup at every corner, by 3.1 ps at SS, 188.3 ps at TT and 248.9 ps at FF. Every path to an output port met setup with at least 258.8 ps at SS on the layout of release 1.0 (runs/signoff-7). Hold is met at every corner in both modes, by 3.0 ps at FF, 15.8 ps at TT and 35.6 ps at SS (runs/signoff-8). Without the routed repair setup missed by 35.4 ps at SS and hold by 19.4 ps at FF (runs/signoff-4).

In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers, so the tester drives the resets as synchronous inputs. Sign-off times their hold in ``shift`` against the clock's mean arrival. From the clock tree on, the flow holds each reset path to a minimum delay of 100 ps from the port to the first stage of its synchronizer, free of clock latency (runs/route-4), and the routed repair leaves the reset paths alone (:doc:`floorplan`, Routing). The sign-off record of route 4 does not single out the reset paths among its hold misses.

Resets
------

Each reset port is active low and asynchronous at the port. The clocks must run while a reset is low, because each domain resets synchronously behind its own two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_pix_n``
     - 4 ``clk_ring`` cycles (40 ns)
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles (4 ns)

A domain takes its reset values at the third rising edge of its clock after its port falls, and the first transfer that it accepts after the release is the one presented at the third rising edge after the port rises. Bring an instance up in this order:

#. Start all three clocks and hold all three resets low. Keep every ring node in reset until the ring input has been idle for seven ``clk_ring`` cycles. The client's forwarding stage, bypass buffer and response sender have no reset, so until then it can send flits that no node sent.
#. Release ``rst_ring_n`` and ``rst_pix_n``. A pixel-domain request (a ``STATUS`` read or a lens table write) is answered with status ``01`` while the ring domain still sees the pixel domain in reset.
#. Write the registers and both lens tables over the ring and set ``tables_loaded``. A lens table is written only while the pixel path is idle, which after the reset lasts until the first start of frame.
#. Send the first frame.

``rst_fab_n`` is independent of the other two. Words and credits are dropped without notice while it is low, so hold the fabric idle for four ``clk_fab`` cycles around a fabric reset.

Register ring node number
-------------------------

``ring_node_id[3:0]`` is a static input that gives the instance its number on the register ring. Strap it at the chip level to a value from 1 to 15 that no other node on the ring uses (0 is the ring master). The four instances therefore take four different numbers. The port is timed like the ring inputs, so its tie cells and buffers must stay within the 4.5 ns budget.

Fabric feedthrough
------------------

The eastbound channel (576 data bits and valid) and the westbound credits (8 bits) each pass two register stages, the first next to the input edge and the second next to the output edge. The delay is exactly two ``clk_fab`` cycles each way.

.. list-table::
   :header-rows: 1

   * - ``clk_fab`` edge
     - Eastbound word
     - Westbound credit
   * - *n*
     - Sampled from ``fab_in_*`` by the first stage in the west column
     - Sampled from ``fab_crd_in`` by the first stage in the east column
   * - *n* + 1
     - Sampled by the second stage in the east column, on ``fab_out_*`` just after
     - Sampled by the second stage in the west column, on ``fab_crd_out`` just after
   * - *n* + 2
     - Sampled by the east neighbour
     - Sampled by the west neighbour

The sign-off bench measured two cycles for every word and credit of every run on the netlist of runs/route-2 (runs/signoff-2). On the final layout of route 4 the bench passed on the synthesized and final netlists, and the netlist feedthrough check found every one of the 585 bits exactly two cycles on the final netlist (runs/signoff-7). The valid and credit stages reset with ``rst_fab_n``. The data stages have no reset and load only with a valid word, so ``fab_out_data`` holds the last valid word between words and through a fabric reset.

Scan
----

In ``shift`` mode you hold ``scan_mode`` and ``scan_en`` at 1 and run every clock at 100 MHz. Every flip-flop is on one of sixteen chains, and no chain mixes clock domains. The chains invert, because the scan flip-flop has only an inverting output, so ``scan_out[i]`` shows ``scan_in[i]`` inverted once for every flip-flop on the chain. While ``scan_mode`` is 0, ``scan_out`` is 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk_pix``
     - 1,094
     - 12.684
     - 8.556
   * - 1
     - ``clk_pix``
     - 1,094
     - 38.076
     - 8.460
   * - 2
     - ``clk_fab``
     - 586
     - 63.516
     - 48.060
   * - 3
     - ``clk_pix``
     - 1,095
     - 88.908
     - 48.156
   * - 4
     - ``clk_pix``
     - 1,094
     - 114.300
     - 110.076
   * - 5
     - ``clk_pix``
     - 1,095
     - 139.692
     - 109.980
   * - 6
     - ``clk_pix``
     - 1,094
     - 165.084
     - 172.044
   * - 7
     - ``clk_ring``
     - 499
     - 190.476
     - 172.140
   * - 8
     - ``clk_pix``
     - 1,095
     - 215.868
     - 234.060
   * - 9
     - ``clk_pix``
     - 1,094
     - 241.260
     - 233.964
   * - 10
     - ``clk_pix``
     - 1,095
     - 266.652
     - 296.028
   * - 11
     - ``clk_pix``
     - 1,094
     - 292.044
     - 296.124
   * - 12
     - ``clk_pix``
     - 1,095
     - 317.484
     - 358.044
   * - 13
     - ``clk_pix``
     - 1,094
     - 342.876
     - 357.948
   * - 14
     - ``clk_fab``
     - 586
     - 368.268
     - 397.692
   * - 15
     - ``clk_pix``
     - 1,095
     - 393.660
     - 397.596

The lengths and positions are those of runs/route-4, 15,899 flip-flops in all, which is every flip-flop of the layout. Each chain was followed in the routed database from ``scan_in[i]`` through the buffers to ``scan_out[i]``, and its flip-flops, in order, equal those of the chain list that the flow wrote for it. The clock tree step orders each chain by clock leaf and keeps its flip-flops and its ends (runs/cts-4), and ``make eco`` keeps their order. The longest chain takes 1,095 shift cycles, 10.95 us at 100 MHz. The scan flush of this layout's netlist passed on all sixteen chains (runs/signoff-4). The chains are stitched by location after placement, so a new placement gives new lengths. The flow writes each chain's domain, length and flip-flops in order to ``scan_chains.txt`` among its reports.

Thermal sensor
--------------

The sensor ``cac_tsense`` is a 14 x 14 um macro in the logic band, centred west to east with its centre 48.8 um below the top of the core. In runs/route-4 it spans (196.128, 214.704) to (210.128, 228.704) um, with its centre at (203.128, 221.704) um. It is clocked by ``clk_ring`` and read through the ``SENSOR`` register.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell keep-out
     - 5 um on every side, a halo and a placement blockage from (191.128, 209.704) to (215.128, 233.704) um. No cell lies within it in runs/route-4, where the nearest cell other than a filler, a tap cell of a cut row, is 5.008 um from the sensor.
   * - Routing over the sensor
     - M1 to M7 closed by its abstract, with obstructions on M1 to M6 and on M7 its supply pins. The flow adds a routing blockage only where the abstract leaves a layer open, and runs/route-4 needed none. No signal wire crosses the sensor in runs/route-4. The only wires inside its outline are the 15 M5 wires that end on its own pins at its south edge.
   * - Supply
     - ``VDD_TS`` at 0.7 V from its two bumps, through the M8 ``VDD_TS`` strap 3 um above the sensor's centre (y = 224.704 um) to its M7 supply pins
   * - Ground
     - ``VSS``, through the M8 ``VSS`` strap 2 um below the sensor's centre (y = 219.704 um)
   * - Power
     - 0.21 mW, the specification's figure
   * - Drop on ``VDD_TS``
     - 0.10% (runs/signoff-7)

``VDD_TS`` feeds nothing but the sensor, and it reaches the block only through its two bumps. The keep-out and the routing blockage are part of the block's layout. The block's signals use M2 to M7 and its power grid M8 and M9 across its whole area, so the top has no layer left to route over an instance.

Estimates
---------

The SRAM views (``fakeram7_2048x39`` and ``fakeram7_256x32``) exist only at typical (0.7 V, 25 C), and the flow and sign-off use the same view at SS, TT and FF, with twice the derate on the macros' cell delays. These figures rest on those views and are estimates:

- the slack of every path into or out of an SRAM at SS and FF in sign-off, where the unrepaired route 4's worst hold, -19.4 ps at FF, ended at an SRAM data input (runs/signoff-4) and the final layout meets hold (runs/signoff-7),
- the SRAM arcs inside the Liberty timing models at SS and FF,
- the SRAMs' 49.0 mW, which come from the specification's fixed figures, and with them the block's power and its drop.

Hand-off views
--------------

``make views`` builds the views that you integrate from the final layout:

- the GDS,
- the netlist with and without physical cells,
- an abstract LEF with the supply pins on M9,
- Liberty timing models of ``func`` and ``shift`` at SS, TT and FF, a latest and an early model for each mode and corner,
- SPEF for each corner and SDC for each mode,
- the sensor's LEF, Liberty and simulation model.

runs/views-1 records how they were first built and compared. runs/views-2 added the ``shift`` models and the sign-off derates on the layout of release 1.0, and for the final layout every view was built and checked (runs/signoff-8).

Timing models
^^^^^^^^^^^^^

The models carry the block's own sign-off timing, derates included. Read both models of a mode and corner, the latest model for max and the early model for min:

.. code-block:: tcl

   read_liberty -max cac_top_func_ss.lib
   read_liberty -min cac_top_func_ss_early.lib

The early model is the latest model with the block's earliest clock-to-output in its output tables. Its setup and hold arcs are the same. The latest model alone reads the earliest arrival at the block's outputs up to 97.3 ps late in ``func`` at SS (71.3 ps at TT, 55.4 ps at FF), and your hold checks on paths from the block would be optimistic by as much.

Sign-off derates every cell and net delay of the block by 5% (0.95 early, 1.05 late) and the cells of the SRAMs and the sensor by 10%. OpenSTA's ``write_timing_model`` sets derates aside while it writes a model, so ``make views`` replaces the arcs that it writes with the derated block's own figures: the setup and hold of every input for each edge and clock, the latest and earliest clock-to-output at seven loads from 0 to 46.08 fF outside each output, and the clock tree arcs (``max_clock_tree_path`` and ``min_clock_tree_path``) scaled by 1.05 and 0.95. Read as a pair and without derates of your own on them, the models match the block timed with sign-off's derates as follows (runs/views-2, largest difference of model less block).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Latest clock-to-output
     - Earliest clock-to-output
   * - ``func``
     - SS, TT, FF
     - 0.0 ps (1,330 arcs)
     - 0.0 ps (1,324 arcs)
     - +0.13, +0.16, +0.15 ps (1,284 arcs)
     - +0.12, +0.14, +0.14 ps
   * - ``shift``
     - SS, TT, FF
     - 0.0 ps (1,340 arcs)
     - 0.0 ps (1,336 arcs)
     - +0.13, +0.16, +0.15 ps (1,316 arcs)
     - +0.12, +0.14, +0.14 ps

Do not derate the models a second time. A global ``set_timing_derate`` in your constraints also derates the models' clock-to-output arcs, though not their setup and hold, which are checks. On the ``func`` pair at SS it made the latest clock-to-output up to 40.3 ps later and the earliest up to 35.6 ps earlier than the block's (runs/views-2). After your global derates, set the models' cells back to 1.0:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells */cac_top]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells */cac_top]

Your own derates then apply to your cells, your wires and your clock tree up to the block's clock pins, and the models' arcs carry the block's. Each input's setup and hold arcs include the delay of the ``BUFx4_ASAP7_75t_R`` that drives every data input in the block's constraints (1.5 to 28.3 ps at SS on the fabric inputs of route 3, runs/views-1). Your own driver's delay into the pin comes on top, which is pessimistic for setup and optimistic for hold by that much. The arcs through an SRAM are estimates (see Estimates).

Propagate the clock to the models' pins. With an ideal clock OpenSTA takes each model's clock tree off its arcs, and it read the links between the models of route 3 110 ps optimistic at SS (runs/views-1, Top-level reading of the route 3 views). A top of two abutted instances, read with the derated ``func`` models of the final layout and ``clk_fab`` propagated, meets the fabric links with the east instance clocked from 186.2 ps early to 154.3 ps late against the west instance at SS, and from 67.3 ps early to 75.2 ps late at FF (runs/views-2).

Shift timing
^^^^^^^^^^^^

The ``shift`` models time the block as sign-off does in ``shift``: every clock at 10 ns, ``scan_mode`` at 1 and ``scan_en`` free, so that each arc is the worse of the shift paths (to the scan inputs of the flip-flops) and the capture paths (to their data inputs). Hold ``scan_mode`` at 1 in your ``shift`` constraints, because the models have no arc on it and hold only with it at 1. Leave ``scan_en`` free, as the block's constraints do, so that its own arcs are checked.

``scan_en`` has setup and hold arcs against all three clocks, because it reaches the scan flip-flops and clock gates of every domain. A chain of six buffers at its port delays it inside the block, so that against ``clk_pix`` its hold is 412.3 ps at SS, 329.8 ps at TT and 280.5 ps at FF (runs/signoff-8), below the mean clock arrival of 558.8 ps at SS from which the ``shift`` budget's minimum of 0 counts. Before the chain the arc was 566.2 ps at SS and the block missed that hold by up to 61.8 ps (runs/shift-1). Time ``scan_en`` against the models' arcs all the same.

In ``shift`` the resets are synchronous inputs, and ``rst_pix_n`` and ``rst_ring_n`` each also reach the other domain's reset synchronizer. The block bounds those two crossings within 10 ns and checks no hold on them. The models carry them as setup arcs (``rst_pix_n`` against ``clk_ring``, ``rst_ring_n`` against ``clk_pix``) and have no hold arc for them. If you time the clocks as asynchronous to each other, as the block does, these arcs are not checked.

Metal-only ECO
--------------

The layout holds 153 groups of spare cells (doc/floorplan.rst, Spare cells). Each group has two inverters, two buffers, two NAND2, two NOR2, an AOI21, an OAI21, an AOI22, an XOR2, an XNOR2, a scan flip-flop (``SDFHx1``) and a clock gate, with every input tied to one of the group's two tie-low cells and every output open. A functional fix after tape-out rewires these spares with new metal and via masks only, so the base layers of the four instances on the chip stay as they are. ``tests/cases/eco_trial`` is a worked example, a fix in the pixel domain and one in the ring client (runs/eco-metal-1).

Procedure
^^^^^^^^^

1. Change the RTL and its bench, keep the change as a patch beside the released RTL (``rtl.patch``, ``tb.patch``), and run the benches on the patched copy (``tests/cases/eco_trial/run.sh``).
2. Resynthesize the patched RTL with ``make eco-synth``. The netlist is the reference of sign-off's ``equiv`` check, and it shows which registers and gates the change needs.
3. Write the gate-level patch in the commands of ``flow/eco_patch.tcl``. ``eco_take`` takes the nearest unused spare of a kind and frees its inputs from the tie, ``eco_wire``, ``eco_drive`` and ``eco_tie`` connect pins, and ``eco_source``, ``eco_sink`` and ``eco_expect_root`` find and check existing nets. Reach every existing net through a pin of a named register or synthesized gate, never by its name, because the routed repair adds buffers and names their nets afresh. The trial's patch is ``tests/cases/eco_trial/eco.tcl``.
4. Simulate the patched netlist (``tests/cases/eco_trial/apply.tcl`` writes it, ``run.sh netlist`` runs the trial's own bench on it and ``bench_netlist.sh`` the top-level bench).
5. Run ``make eco-metal PATCH=path/to/patch.tcl``. The stage reads the release's final database, applies the patch, fails if a cell was added or removed, and unroutes every net whose pins changed. It writes a scratch DEF in which every other net is a special net with its wires, vias and patches as special wiring (``scripts/eco_hold.py``), so the router can neither rip them up nor route them again. It routes the changed nets alone in that scratch layout on M2 to ``ECO_TOP_LAYER`` (M6 unless you set it) for at most ``ECO_ROUTE_ROUNDS`` rounds (12) and copies their new wires into the patched database (``scripts/eco_splice.py``), which fails unless each copy has the shapes and patches of the routed net. The final report, the GDS and the spare check, with the used spares listed, follow in the flow variant ``eco_trial`` (``ECO_VARIANT``). The log names every mask that the old or new wires of the changed nets draw on.
6. Set the ``layers`` of ``[frozen]`` in ``signoff/cac_eco.toml`` to the masks that the log names as held, and run ``signoff run signoff/cac_eco.toml``. The configuration starts from the release's final database and keeps ports, placement, base layers, clock tree (the taken spare flip-flops excepted), pins, pin order and outline. ``equiv`` compares the layout with the resynthesized patched RTL and ``rtl`` with the patched RTL, and every other check runs as for the release.
7. Run the trial's own bench and the top-level bench on the ECO's ``6_final.v`` (step 4), because the routed layout can differ from the database that the patch was written on, and read the slack at the changed registers from sign-off's timing tables (``tests/cases/eco_trial/eco_slack.sh``).
8. Find the drc windows that the new wires cross (``tests/cases/eco_trial/drc_windows.py`` with the ``eco_shapes.tsv`` of the stage) and judge those that the default draw left out with further draws (``signoff run signoff/cac_eco.toml --only drc --seed N --out ...``).

Drive every new wire longer than about 80 um from a spare BUFx4f, and repeat it every 80 to 90 um. The spare gates are of drive 1, and even a BUFx4f drove 175 um of new wire to 0.39 ns of slew at SS (0.36 ns at FF) against the 0.32 ns limit, because the wire's own delay binds there (runs/eco-metal-1, round 2). Take a tap next to its source register through a spare buffer, so that the long wire stays off the register's existing net.

Time
^^^^

On this block a round takes about two hours of machine time once the patch is written. ``make eco-metal`` took 14 minutes (822 s, of which the router took 4 minutes at eight threads and 10.3 GB). The trial's own bench on the netlist took 9 minutes in Icarus, the top-level bench 4 minutes after a Verilator build of about 14 minutes, and the sign-off run of the ECO about 45 minutes with every check, of which routing and drc take the longest. Each further drc draw takes about 25 minutes.

Limits
^^^^^^

- Reach. Every logic cell has a whole spare group within 20.4 um for 99% of the cells (median 7.5 um, at most 62.1 um, 137 cells beyond 25 um). A group holds one flip-flop and one clock gate, so a fix that needs two flip-flops at one register takes the second from the next group, about 20 to 30 um away, and a fix of more than about a dozen gates at one place draws on three or more groups.
- Mix. Only the kinds of the mix exist: inverters, BUFx2, BUFx4f, NAND2, NOR2, AOI21, OAI21, AOI22, XOR2, XNOR2, SDFHx1 and ICGx1, all of drive 1 but the buffers. An XNOR2 or XOR2 with one input tied low serves as a spare inverter or buffer. A wider function is built from these, which costs depth.
- Timing at the pixel clock. The trial's pixel path fix, three or four spare gates deep with up to 175 um of wire, kept 267.5 ps of setup slack at SS (runs/eco-metal-1, round 2). A fix on a path that already binds, such as the smoother's (+0.5 ps at SS in the release), cannot be made with spares and new metal alone, because every spare and every added wire adds delay and the cells in the path cannot be resized.
- Masks. The stage routes each changed net again whole, so a net that gains a load loses its old wires on every layer that they used. In the trial two such nets had wires on M5 and M6, so the masks from M1 to M6 and V1 to V5 change and V0 and V6 up are held. Routing only a branch to the old wire would hold more masks, and the stage does not do that.
- The router in the scratch layout sees the held wires as special wiring. It reads a special wire of shape ``NONE`` 9 nm longer at each end and then misses corner spacing to the real line end, so ``scripts/eco_hold.py`` writes the held wires as ``COREWIRE`` (doc/design_review.rst, E8).
