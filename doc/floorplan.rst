Floorplan
=========

Mainmast-CAC is a rectangle one and a half times as wide as it is tall. The twelve line buffer SRAMs stand upright in one row along the south edge, and the logic band above them holds the pixel path, the register ring and the thermal sensor with the smoother around it. The fabric feedthrough crosses the block west to east in two narrow columns beside the SRAM row, and a mesh of M8 and M9 straps under a staggered bump array feeds the whole block. This page derives the main sizes and margins, and it tells you how to run the flow (OpenROAD-flow-scripts on ASAP7) and how to check its result.

Outline
-------

The core is the frozen netlist at 52% utilization, counting cells and macros, with the long side west to east at 1.5:1. ``flow/floorplan.tcl`` holds the outline as fixed numbers, so that a later synthesis or an ECO cannot move the die and the bumps that follow it. It prints the utilization of the netlist that it places. The scan flops are already in the netlist at that point (see Scan), so their extra area is counted.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - Line buffers ``fakeram7_2048x39``
     - 12
     - 20.33 x 166.6
     - 40,644
   * - Lens tables ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702
   * - Sensor ``cac_tsense``
     - 1
     - 14.0 x 14.0
     - 196
   * - Standard cells after the scan swap (runs/route-3)
     - 101,110 at synthesis
     -
     - 15,045
   * - Core at 52%
     -
     - 404.19 x 269.46
     - 108,913
   * - Die
     -
     - 406.35 x 271.62
     - 110,373

The target area is (15,045 + 41,542) / 0.52 = 108,821 um2. The height is sqrt(108,821 / 1.5) = 269.35 um, rounded to 998 rows of 0.27 um, and the width is 1.5 times the height, rounded to the site width of 0.054 um. The die adds a margin of four rows (1.08 um) on every side, so that the outermost rails and their vias stay inside the die, and it stays within the specification's 110,500 um2.

Line buffer row
---------------

The SRAM row is the widest object in the block, and it sets the lower limit on the width. Twelve macros, two feedthrough columns of 16 um and six channels of at least 14 um need 359.96 um, and the outline above leaves each channel 21.28 um. ``flow/macros.tcl`` finds the macros by their master and by their instance names (``line<j>_even``, ``line<j>_odd``) and places them flush with the south edge of the core, line 0 in the west.

Each line is a pair of macros that face a shared channel. The fakeram pins all lie on the macro's west edge, so the even macro is turned R180 (pins east) and the odd macro is mirrored MX (pins west). Both orientations flip the macro vertically, which puts the read data pins at the top, next to the logic band, and the address, enable and clock pins at the foot of the channel. The pairs stand back to back, so a channel holds the read data registers and the input buffers of exactly two macros.

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Holds
   * - West column
     - 16.0
     - First feedthrough stage, credit output stage, fabric port buffers
   * - Channel of line *j* (0 to 5)
     - 21.28
     - Read data registers and input buffering of both macros of line *j*
   * - East column
     - 16.0
     - Second feedthrough stage, credit input stage, fabric port buffers

The macros keep a halo of 1 um to the rows. Every row segment in a channel or a column then carries an end cap at each end, and the end caps are the kit's well taps, so no cell in a short row lies further than half the row from a tap.

Logic band
----------

The band above the SRAM row is 102.6 um tall. The sensor sits in it, centred west to east, with its centre 48.8 um below the top of the core. The first power grid set that height, and it is kept. The sensor cuts the M5 straps above it, and each cut piece must still cross an M8 strap of both rails. With M8 straps every 25 um, VSS every 50 um from 3 um below the sensor's centre, the next one up lay 47 um above the centre, and its half width of 0.8 um and 1 um to spare gave 48.8 um. The M8 straps of the current grid lie every 5 um, so the cut pieces cross both rails well within that height.

The smoother is kept whole through synthesis (``flow/synth_keep.tcl``), so its cells can be found under ``u_smooth/``. ``flow/sensor.tcl`` fences them in an exclusive region centred on the sensor. The region reaches as far below the sensor as above it, so its centroid falls on the sensor, and it is wide enough for the smoother's cells at 60% density beside the sensor and its keepout. For the current netlist the region is 98.0 x 97.7 um for 36,124 cells.

No cell may come within 5 um of the sensor. The sensor gets a halo of 5 um, which makes the tap cell step cut the rows around it, and a placement blockage of the same size, which holds global placement off it. The region is a frame of four boxes around the keepout, so that the smoother's cells are not drawn into it. The sensor's LEF closes M1 to M7 over the sensor with obstructions and its own supply pins. Where a layer is left open, ``flow/sensor.tcl`` adds a routing blockage, and it stops if the open layer also carries sensor pins.

The two lens table macros hang from the north edge of the core, just west of the smoother region, so that the path from the tables through the blend to the resampler (``u_shift``) and the smoother stays short. They face a shared channel of 14 um. The west one is mirrored MY (pins east), and the east one stands R0 (pins west).

Pins
----

The pins follow the interface's edges. North and south pins are on M5, west and east pins on M6, and every pin sits on a routing track with an empty track between neighbours.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - North
     - ``scan_in[15:0]``
     - Spread evenly west to east, bit 0 westmost
   * - North
     - ``pix_in_*``
     - 20 um west of the lens tables, above the first line buffers
   * - North
     - ``clk_pix``, ``rst_pix_n``, ``scan_en``, ``scan_mode``
     - Centre, over the middle of the pixel clock tree
   * - North
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - Around 72% of the width
   * - South
     - ``scan_out[15:0]``
     - Two to a gap of the SRAM row, west to east, under the chains that end there
   * - South
     - ``pix_out_*``
     - In the channel nearest the sensor, below the smoother
   * - West
     - ``fab_in_*``, ``fab_crd_out[7:0]``, ``clk_fab``, ``rst_fab_n``
     - Lower half of the SRAM row
   * - East
     - ``fab_out_*``, ``fab_crd_in[7:0]``
     - Lower half of the SRAM row, level with the west pins

Fabric bit *i* of ``fab_in_data`` and ``fab_out_data`` sits at exactly the same height on the two edges, bit 0 lowest, and so do the valid and credit bits. The feedthrough therefore crosses the SRAM row as straight M6 wires. M6 is the only horizontal signal layer over the macros, and under each M8 strap it carries the landing pads of the strap vias, so ``flow/pins.tcl`` leaves out the M6 tracks within 0.9 um of an M8 strap. Of the 1,301 M6 tracks in the lower half of the row, 1,217 remain, and the 587 west pins are spread evenly over them, about one every second track.

Feedthrough columns
-------------------

``flow/feedthrough.tcl`` collects the registers within three gates of the fabric ports on each edge, following inputs forward and outputs backward, with the single-fanout gates that load each register. The registers of each edge are held in an inclusive region over its column, 585 on each side for the current netlist. Each stage is then next to its own edge, as the interface requires, and the path between the stages can run as one straight M6 wire across the block.

Placement
---------

Global placement runs at a target density of 0.62, timing and routability driven, with the three regions above (the smoother and the two feedthrough columns) as fences. The placer keeps cells that belong to no region out of them, so the port buffers that ``buffer_ports`` adds for the fabric ports land in the next channel. ``flow/global_place.tcl`` therefore moves them next to their pins after global placement, and then stitches the scan chains.

The regions steer global placement only. Before detailed placement, ``flow/detail_place.tcl`` removes them with their groups, because the legalizer would refuse the repair buffers that ``repair_design`` puts inside a region, and would not move them the width of the region to the outside either. Legalization then moves cells by 0.2 um on average, so the smoother stays around the sensor and the feedthrough in its columns.

Spare cells
-----------

The layout carries groups of spare cells, so that a functional fix after tape-out can be made in the metal layers alone. Each group holds the mix below in two adjacent rows, with a TIELO cell in each row that holds every input of its row low. Every output is left open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Typical use in a fix
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 2
     - Polarity of an enable or a select, the true output of a spare flip-flop (SDFH has only QN)
   * - ``buf``, ``bufh``
     - BUFx2_ASAP7_75t_L, BUFx4f_ASAP7_75t_L
     - 1 each
     - Repeating a rerouted net, driving a new load on a long wire, a hold delay
   * - ``nand``, ``nor``
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - Qualifying a strobe, masking a bit, building wider AND and OR terms
   * - ``aoi21``, ``oai21``
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 1 each
     - Set and clear terms of a status bit, a gated hold of a register
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_L
     - 1
     - A two-way select in the pixel path, with an inverter
   * - ``xor``, ``xnor``
     - XOR2x1_ASAP7_75t_L, XNOR2x1_ASAP7_75t_L
     - 1 each
     - An equality comparator on a count or an address, a parity term
   * - ``dff``
     - SDFHx1_ASAP7_75t_L
     - 1
     - An extra pipeline stage, a control or status bit in the ring client
   * - ``icg``
     - ICGx1_ASAP7_75t_R
     - 1
     - A clock enable for a new register or a register bank
   * - ``tie``
     - TIELOx1_ASAP7_75t_L
     - 2
     - Holds the row's inputs low

The gates are the block's own LVT cells of the smallest drive that the flow uses, because the pixel clock leaves little time for a patch and a metal-only change cannot alter the threshold implant later. The flip-flop is the block's scan flip-flop and the clock gate is the block's own, so that a patched register and its gate time like their neighbours. A group takes 2.10 um2 and 7.8 um of row, about 3.9 um in each of its two rows.

``flow/spares.tcl`` creates the groups at the start of the placement stage, after global placement and ahead of ``repair_design``. It writes the globally placed logic cells and the obstacles to ``scripts/spares_plan.py``, which picks the group centres on a 2 um grid in three passes.

1. Groups go one at a time where they reach the most logic cells that have no group within 20 um, until every logic cell has one. The 25 um aim leaves 5 um for legalization and for the cells that the tree and the repairs add.
2. Each feedthrough column and the ring client gets at least two groups within 25 um of its cells' centre.
3. The rest of the budget goes where the smoother, the shift unit and the detector have the most cells with fewer than three groups within 20 um.

Group centres stay 10 um apart, and a group's box keeps clear of the sensor's 5 um keepout and of the macros' 1 um halo. The budget is 2.1% of the placed logic area, because the routed area comes out about 9% above it. On the current netlist the plan has 153 groups (95 to cover, none needed for the edges and the ring client beyond those, and 58 for density), 2,601 cells and 321 um2, which is 1.9% of the routed standard-cell area of release 1.1 (16,777 um2).

The tie nets are created with the names of their tie cells and renamed ``spare_g<group>_low0`` and ``_low1`` at the end of the route stage, because a net that shares its name with a cell reads in SPEF as a pin of that cell (doc/design_review.rst, E5). The combinational spares, the tie cells and the tie nets are dont_touch, so the tree builder, every repair, the routed repair and the SLVT swaps leave them alone. The spare flip-flops and clock gates are not dont_touch, because a dont_touch flip-flop stops the tree builder. Their clock pins are tied low with their other inputs, so the tree builder does not count them as sinks, no clock power is spent on them, and no timing path starts or ends at them. A fix connects the clock pin to a leaf net of the right clock, which lies within a few microns of every group. The spare flip-flops are on no scan chain. A chain through them would have to be restitched when one is used, and the spare would add a flop of unknown function to every shift. A fix that uses a spare flip-flop leaves it off the chains, at the cost of the faults in its cone, unless the patch also stitches it in. The layout check (``scripts/check_floorplan.py --final``) fails when a spare flip-flop is on a chain. ``tests/spares/run_chain_bad.sh`` splices one into chain 0 of a copy of the final layout and passes only when the check fails on it.

Each spare keeps its planned place (``spare_x``, ``spare_y``) and its place after legalization (``spare_lx``, ``spare_ly``, written by ``flow/spares_placed.tcl``) as properties in the database. The spare check in ``make signoff`` (``scripts/check_spares.tcl`` and ``scripts/check_spares.py``) reads the final layout and fails when a planned spare is missing or resized, when one lies more than 10 um from its planned place or more than 5 um from its legal place, when an unused spare has an input that is not on its group's TIELO or an output that drives a load, when a spare lies in the sensor keepout or a macro halo, or when a spare is off the supplies. It also reports the count and area of each kind and the distance from every logic cell to the nearest whole group. ``tests/spares/run_bad.sh`` damages a copy of a layout (one spare removed, one resized, one moved by 20 um, one input taken off its tie, and an inverter added under the name ``spare_g999_inv0``) and passes only when the check fails on all five.

Power grid
----------

The supplies are ``VDD`` and ``VSS`` at 0.7 V, and ``VDD_TS`` for the sensor alone. Signals route on M2 to M7, and M8 and M9 carry only power. The specification allows a static drop of 2% (14 mV) on each rail at the workload's power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of each rail (um)
     - Role
   * - M1, M2
     - Rails on the rows
     - 0.018
     - 0.54
     - Standard cells
   * - M5
     - Straps, vertical
     - 0.12
     - 5.4, the rails 2.7 apart
     - From the rails up, and onto the SRAMs' M4 supply pins
   * - M6, M7
     - Landing pads only, 0.444 um tall
     -
     -
     - The via stacks from M5 to M8, at every crossing of an M5 and an M8 strap of one rail
   * - M8
     - Straps, horizontal
     - 1.6
     - 10, the rails 5 apart
     - Collects the M5 straps
   * - M9
     - Four straps, vertical, 1.04 um apart under each bump column
     - 1.6
     - 50, the rails 25 apart
     - Mesh and block pins

Static drop
~~~~~~~~~~~

The workload draws 91.9 mW at the typical corner (runs/signoff-2), 131 mA from each rail at the nominal 0.7 V, against which sign-off states the drop. The twelve line buffer SRAMs take 48 mW of it at their M4 pins, 1.7 uA/um2 over their area, the two lens table SRAMs 1 mW, the sensor 0.21 mW from ``VDD_TS``, and the standard cells 43 mW. The SRAM figures are the specification's estimates, since the SRAM models carry no power of their own. Over the logic band the cells draw 0.44 uA/um2 in the median 10 um square, 5.3 uA/um2 in the densest one and 2.3 uA/um2 in the densest 50 um square (the power of each cell in runs/signoff-2 at its place in the layout of runs/route-2). The drop is worked out below for a current density D in uA/um2, with the layers' sheet resistance and the resistance of one cut as the static drop analysis takes them: 1.268 ohm on M1, 0.832 on M2, 0.463 on M5, 0.401 on M7 to M9, 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. A strap of length L fed at both ends, with a current i per um drawn evenly along it, drops i L2 r / 8 at its middle, for a resistance r per um, and a strap fed at one end only drops i L2 r / 2 at its far end.

.. list-table::
   :header-rows: 1

   * - Step
     - Current
     - Resistance
     - Drop (uV)
     - At the peak (mV)
   * - M1 and M2 rail between M5 straps, which feeds the rows on both sides
     - 0.54 D per um, over 5.4 um
     - 28 ohm/um (both rails)
     - 55 D
     - 0.29 (D = 5.3)
   * - Stack from M2 to M5, one cut a level
     - 2.9 D
     - 46 ohm
     - 135 D
     - 0.72 (D = 5.3)
   * - M5 strap between M8 joins
     - 5.4 D per um, over 10 um
     - 3.9 ohm/um
     - 260 D
     - 1.4 (D = 5.3)
   * - Stack from M5 to M8, six cuts a level
     - 54 D
     - 4.7 ohm
     - 250 D
     - 1.3 (D = 5.3)
   * - M8 strap between M9 groups
     - 10 D per um, over 40 um
     - 0.25 ohm/um
     - 500 D
     - 1.2 (D = 2.3)
   * - M9 group between bumps
     - 50 D per um, over 38 um
     - 0.063 ohm/um
     - 570 D
     - 1.3 (D = 2.3)
   * - M8 strap from the last bump column to the west edge, fed at one end
     - 10 D per um, over 50 um
     - 0.25 ohm/um
     - 3,100 D
     - 3.1 (D = 1)

The vias between M8 and M9 have some 200 cuts at each crossing and add nothing that counts. Added up as if every peak of the core fell on one spot, the drop is 6.2 mV, 0.9% of the supply. Under the SRAMs (D = 1.7), which feed M5 from their own M4 pins rather than from rails, it is 2.8 mV. The edges are worse, since their M8 straps are fed from one side: the west edge lies 50 um from the first VDD bump column, whose M9 group reaches it with two straps only, and the fabric registers there draw about 1 uA/um2, which gives 3.1 mV on M8 alone. Around the sensor, the VDD strap 3 um above its centre is cut over 62 um for the ``VDD_TS`` strap, and the VSS M9 groups are cut at the two ``VDD_TS`` bumps, so the M5 straps there join the other rail's M8 only every 20 um, and some VSS M8 straps reach M9 only 25 um further on. Those spots are left to the drop analysis below, which finds the worst one.

The steps that set the drop are the M5 straps and their joins to M8, which grow with the square and with the first power of the distance between joins. The first full layout joined M5 to M8 only every 50 um, since M8 alternated every 25 um, and the same table then gives 6.5 mV a uA/um2 on M5, 1.3 on the joins and 2.5 on M8, 26 mV (3.8%) at the 50 um peak, about what sign-off found on VSS. On VDD sign-off measured 12.8%, most of it at the west edge, which then had no M9 (runs/signoff-2). The copy of the westmost M9 group inside the core (``flow/bumps.tcl``) fixed the edge, and the M8 straps every 5 um fix the rest. They run over the whole core, SRAM row included, because the SRAMs draw as much per um2 as the logic band on average. Each via stack leaves a 0.444 um M6 pad under its M8 strap every 5.4 um along it, centred on the strap except at four stacks beside the sensor, and an M7 pad above it. ``flow/pins.tcl`` therefore leaves out the M6 tracks within 0.35 um of a strap's centre line for the fabric pins, which keeps 1,127 of the M6 tracks in the lower half of the SRAM row for 587 pins on each side. M6 carries no strap anywhere. The M7 straps of the first layout are gone, because with M5 joined to M8 every 10 um they carried current only between M8 straps, which M9 does, and they took 10% of the M7 tracks.

The static drop analysis of the new grid on the placement of runs/route-2, with the cell powers of runs/signoff-2 and the bump feed points below, gave 6.5 mV (0.93%) on VDD and 3.8 mV (0.55%) on VSS, worst at the fabric registers in the south-west corner. That was a check at placement only. The cells added after placement (hold buffers among them, 13 mW in all) were missing, and they need not lie where the rest of the power is. The figures of the routed layout come from sign-off's drop analysis on each full pass, in runs/.

The vias between M5 and M8 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, as the kit's deck requires above M6.

The deck also bounds the widths above M5. An M6 shape may be at most 0.64 um tall, so each via stack from M5 to M8 is limited to six cuts, which makes its M6 landing pad 0.444 um tall and gives its V6 and V7 arrays the same rows, so that the M7 pad encloses every V7 cut. M9 may be at most 2 um wide, so each bump column carries four M9 straps of 1.6 um, 9.52 um across, under its 16 um pad. pdngen dropped further ``add_pdn_stripe`` commands on M9 without a message, so it draws the first strap of each group and ``flow/bumps.tcl`` copies that strap and its vias to M8 to the other three places. The westmost VDD group's first strap would start outside the core, so pdngen draws nothing of that group, and ``flow/bumps.tcl`` copies the next group east one bump pitch west as far as the core reaches (two straps).

The bumps are anchored on the sensor. VDD bumps lie on the sensor's column and row every 50 um, VSS bumps 25 um off in both directions, so each rail's bumps are 50 um apart and the two arrays are staggered. Each M9 strap lies under the bumps of one rail. The M8 straps alternate every 5 um, VDD on the height 3 um above the sensor's centre. Between the two ``VDD_TS`` bumps that height carries the ``VDD_TS`` strap instead, and the VDD strap there is cut (a blockage in ``flow/pdn.tcl`` that ``flow/bumps.tcl`` removes again). With pads of 16 um kept inside the die, the current outline has 35 VDD and 40 VSS bumps.

``VDD_TS`` has two bumps on the free places of the array 25 um west and east of the sensor, where the VSS straps are cut for them. ``flow/bumps.tcl`` draws four M9 pieces of its own under each bump, in the places of the VSS straps, and one M8 strap between them across the sensor, with vias down to the sensor's M7 supply pins, and makes the eight M9 pieces the net's block pins. The sensor's VSS pins take the M8 VSS strap that crosses it.

The feed points for the drop analysis are written to ``reports/asap7/cac/base/bumps.toml`` under the work folder, twelve points on the rail's M9 under each pad, three along the centre line of each strap, in the ``[power]`` form that sign-off reads (``sources.VDD`` and so on).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Sinks
   * - ``clk_pix``
     - North, centre
     - Pixel path in the logic band, read data registers at the top of the channels, SRAM clock pins at the foot of the channels, lens tables
   * - ``clk_fab``
     - West, above the fabric bits
     - Feedthrough registers in the west and east columns
   * - ``clk_ring``
     - North, east of centre
     - Ring client and register file, sensor

The pixel clock enters over the middle of the band, where most of its registers are. The SRAM clock pins sit at the foot of the channels, about 160 um below the read data registers, because the flipped macros put them there. The fabric clock enters on the west edge and reaches both columns, so its trunk to the east column crosses the block. The ring clock stays in the north of the band with the ring client, the register file and the sensor.

Clock tree
----------

The trees are built after detailed placement from BUFx12 in LVT, with sink clusters of at most 20 registers within 40 um. The tree builder estimates clock wires at the M5 resistance of 19 ohm/um (``set_wire_rc -clock -layer M5``) instead of the platform's 51 ohm/um, because the tree routes on M5 and above.

The tree builder gives macros a tree of their own, and then delays it and the register tree to match, which put the registers 180 ps later and the SRAM clock pins at up to 138 ps of slew. ``flow/cts.tcl`` therefore takes the fourteen SRAM clock pins off ``clk_pix`` before the tree is built, and ``flow/post_cts.tcl`` gives each SRAM a chain of BUFx12 of its own. The clock pins lie at the foot of the channels, up to 120 um from the nearest leaf buffer of the register tree, and each loads 25 fF, so the chain has a buffer every 30 um at most and its last buffer 3 um from the pin. The chain runs down the channel 3 um off the macro's side and reaches the channel at the height of its first buffer, or just above or below the macros that it would cross there. A straight line put chain buffers on the macros, and their legalization left one stage of about 80 um at 84 ps of slew (runs/signoff-3). The chain starts on the input net of a buffer of the register tree. That buffer is picked from the propagated clock arrivals, with 35 ps for each chain buffer, as the one from which the SRAM is clocked a little before its registers with the fewest buffers. A chain stage takes 31 to 33 ps at the slow corner, and the tree covers the same distance faster, so the SRAMs far from the root start near the top of the tree, with chains of up to 16 buffers. Early is the safe side, because the SRAM inputs need 50 ps of hold and its read data leaves 218 ps after the clock. Each clock port then gets a BUFx12 beside its pin that takes the whole port net, because the port's wire to the root buffers in the core would otherwise see the SDC's driver at about 120 ps of slew.

On the first routed layout the pixel clock's port buffer still drove 133 um of wire to the root buffers and the SRAM chains that start beside them, and their inputs read 217 ps of slew. Where the net from a port buffer reaches more than 45 um to the median of its loads, ``flow/post_cts.tcl`` therefore adds a BUFx12 every 30 um at most on the straight line between them. With several loads the last of these stands at their median and drives them all, so every branch keeps the same number of buffers.

The fabric clock's registers sit in the two feedthrough columns at the west and east edges, with their sixteen clock gates in the SRAM channels beside the columns, and its port is on the west edge. The tree builder put its root at the centre of all of them, so the west column was clocked through a trunk to the middle of the block and back. With the slew repair and the balancing below, the fabric registers were then clocked about 950 ps after the port at the slow corner, and sign-off's 5% derates took some 100 ps of setup from the ports into the columns and as much of hold (runs/signoff-3). ``flow/post_cts.tcl`` therefore replaces the tree builder's buffers above the fabric gates and registers by a top of its own:

- a BUFx12 beside the port drives a trunk east, with a repeater at most 65 um apart, each moved along the trunk to the nearest place that no macro covers (the channels), up to a hub at the centre of the east column's sinks;
- a string of as many BUFx12 at the centre of the west column's sinks drives the west gates and registers, so that both columns see the same number of stages;
- sinks in the middle third of the block, the reset synchronizer's two flops, hang on the nearest trunk repeater.

The tree builder's trees below the gates stay as they are, and the balancing below evens out the rest.

The tree builder's nets above the leaves span up to 185 um, and some leaves 165 um, at up to 230 ps of slew at the slow corner, although its sink clusters keep to 40 um in the core. Neither a slew limit on its characterization nor a buffer distance changed that (runs/cts-3). ``flow/post_cts.tcl`` therefore takes every clock net with more than 45 ps at a load on the placement's estimate, cuts its loads into groups of 40 um or less (half the net's span where that is smaller), and puts a BUFx12 at each group's centre, with a repeater every 30 um on the way from the driver. A slow net driven by a clock gate first gets a BUFx12 beside the gate, since the gate is a small cell: a repeater at the loads left one gate 22 um of wire at 82 ps of slew, however often it was repeated. Three rounds run before the groups are balanced and two after. The margin to 60 ps allows for the routed wires, and the groups' registers get a stage or more of delay, which the balancing partly takes up.

The tree builder balances each clock to the clock pins of its gates rather than to the registers below them. This left the registers under the four pixel clock gates 30 to 45 ps before the free registers, and the groups under the sixteen fabric gates spread over 90 ps. After the ports are buffered, ``flow/post_cts.tcl`` therefore measures the mean arrival of each group of a clock (its free registers, the registers under each gate, and each SRAM) and delays every group more than 15 ps ahead of the latest one with BUFx12 in front of its gate's clock pin or at the head of the SRAM's chain. A late SRAM gets a new chain from higher up the tree instead. Three passes of measurement and insertion leave the group means of each clock within 16 ps of each other.

Balancing delays early groups only, and sign-off holds the registers on port paths within 5% of the period of their clock's mean arrival. The pixel clock's output registers stand at the foot of an SRAM channel, 165 um below the tree, and the repeaters to them clocked them 67 ps after the mean at the slow corner (runs/signoff-3). After balancing, each leaf of free registers that has a register on a port path and is more than 15 ps late therefore loses the repeaters above its leaf buffer, and the leaf buffer gets a chain of its own, as an SRAM does, from the tree buffer that clocks it nearest the mean. Buffers at the head of the new chain then take up what the chain leaves early.

The scan chains, stitched by place before the tree, are then ordered by clock leaf (``flow/post_cts.tcl``). Each chain keeps its flops, its ends and its last flop, and visits its leaves grouped by parent net, each leaf's flops in their old order, so that a shift path rarely joins two branches of the tree. That brought the leaf changes along the chains from 8,282 to 1,322 and the hold buffers at scan inputs from 4,784 to 493 (runs/cts-3). The chain list is written again in the same form.

The slew limit on every clock tree pin is 60 ps, set with ``set_max_transition -clock_path`` in ``flow/constraints/cac_tree.sdc``. That file is read only once the tree exists, by the flow after the tree and by sign-off in both modes. ``scripts/check_clock_slew.tcl`` measures the slew at every clock tree pin of the final layout at each corner and mode, and ``make signoff`` fails where one is over.

After the tree, ``flow/post_cts.tcl`` reads the SDC files again with ``::clock_tree_built`` set, so the port budgets count from the propagated clock arrival. It then lifts the case analysis on ``scan_en`` and declares the port itself a false path, for the flow alone. The shift paths from each scan flop to the next then get hold repair, while the port, timed only against ``clk_pix`` in the functional SDC, does not steer setup repair. The ``shift`` mode times ``scan_en`` at sign-off. Repair of slew, capacitance and fanout (with 20% margins), then of setup (20 ps margin) and then of hold (15 ps margin) at the slow and fast corners, follows. The hold pass may take setup slack down to 5 ps (``CAC_HOLD_SETUP_MARGIN``), because with the setup margin of 20 ps it stopped at -89 ps on the scan inputs of ``u_window.copy_enable``. The first routed layout read setup 28 ps worse at sign-off than at global routing and 72 pins over the slew limit, hence the margins.

Routing
-------

Signals route on M2 to M7 with the platform's layer adjustment of 0.25. Global routing of the first trees used 15% of the routing resources with no overflow, most on M6 (28%), which carries the feedthrough, and on M2 (23%).

The flow's own repair at global routing is switched off (``SKIP_INCREMENTAL_REPAIR``), and ``flow/global_route.tcl`` repairs slew, capacitance and fanout, and then setup with a 20 ps margin, on the global routes. It leaves hold alone. The flow's hold repair at this stage inserted a buffer in every round for over 400 rounds on one fabric scan input that the buffers did not move, and a hold round on the global routes took minutes. Hold is repaired after the clock tree with a 15 ps margin.

Detailed routing, antenna repair and filler cells are the flow's own. The routed layout is then repaired by ``make eco`` as a stage of its own. It has the sign-off command extract the routed database (``signoff run --only parasitics -D stage=5_route``), and ``flow/eco.tcl`` reads those SPEF files for the slow and fast corners, with the constraints read afresh so that each corner takes the port budgets' reference at its own mean clock arrival.

On them it first mends the clock tree. Each clock net with more than 55 ps of slew at a load gets a BUFx12 repeater at the point 3 um or more off the macros, tried every micron within 30 um around the net's ends, that leaves the longer of its two wires, from the driver and to the loads' centre, shortest: on route 4 one tree-step slew repeater had been legalized beside the SRAM on whose straight line it fell, and its input net ran 58 um with 75 ps of slew at the slow corner (runs/signoff-4). Each port register (a flip-flop; the fabric's east clock gates on port paths stand about 95 ps early by design) clocked more than 70% of sign-off's port skew tolerance before its clock's mean arrival (5% of the period, 42.1 ps, for the pixel clock) gets BUFx4 stages in front of its clock pin, shared by the early port registers of its leaf net, until it is within 60% of it: on route 4 the pixel input registers in ``u_input`` stood up to 47.2 ps before the mean, since the tree step only moved late port register leaves.

It then sets the platform's don't-use cells, as every stage of the flow does before its repairs (without them the repair once put a HB1xp67 delay cell on a 135 um wire, runs/signoff-6), and repairs slew and capacitance with 5% margins, splits the wires that read over 250 ps of slew on the SPEF at their loads, never at a driver pin that the slew report also lists (``repair_design`` judges wires by its own estimate once SPEF is read, and missed most of them; a net at 299 ps there read 327 ps at the fast corner in sign-off), and repairs setup with 5 ps of margin and hold with 10 ps, each in at most 500 rounds. Routing the whole block again took 8.1 ps of that hold margin at FF (runs/signoff-6: +1.9 ps), so every endpoint still under 15 ps of hold that has setup slack to spare then gets a string of BUFx2 in front of it, one for every 8 ps short of 15 ps. The same step catches an endpoint that hold repair leaves in every round (RSZ-0064), as on a fabric clock gate's enable in runs/route-3. A repair margin of 15 ps was tried first and stalled on an SRAM input at -0.8 ps. Before routing, the strung endpoints read worse than they are: the net that now ends on the new buffer loses its extracted wire resistance and is timed as a lumped load, so a string at an SRAM input read +1.3 ps where the same wire had carried 27 ps of wire delay on the extraction. The stage's extraction is kept with the hash of the routed database and reused while it matches. The reset ports are left out of that repair, since the tree step's constraint on them would keep hold repair on one endpoint (runs/cts-3).

The new cells are legalized, and the stage stops unless every signal net has exactly one driver (``flow/check_drivers.tcl``; a first version of the split moved 27 drivers behind their new buffers, runs/signoff-5). Every signal net is then routed again from its guides: the unchanged nets keep the routed stage's global route, the changed ones get the incremental global route's. Routing only the changed nets and their neighbours' nets stopped the router twice on route 4, 8 and 100 minutes in, with DRT-1231 on scan enable pins of untouched registers beside new cells. The router raises DRT-1231 when none of a pin's access points lies inside the worker that routes the net, and a net that keeps its wires goes to the workers that its wires reach, so a pin whose access points moved when its row changed can fall outside them (read from the router's source; not traced in the run). The margins of the repair above allow for the new parasitics of every net. Antennas are checked and repaired as in the route stage. The stage fills the rows again and writes ``6_1_fill.odb``, from which ``make finish`` writes the final database (``ECO=0`` takes the final stage from the routed database instead).

Sign-off's parasitics are used because the flow's own extraction disagreed with them on the first routed layout: hold read 33 ps worse and setup 115 ps better, and hold repair on it inserted no buffer. On sign-off's parasitics the same repair took hold from -37 to +4 ps. The incremental global route may end congested in a few tiles, where the routed wires of the other nets fill them, and is allowed to. The detailed router resolves those tiles or leaves violations, which sign-off counts.

The whole-block route of the repair moves setup by some tens of picoseconds, so the stage after it, ``flow/eco_vt.tcl`` (``make vt``), reads sign-off's parasitics of the repaired layout and swaps every cell between the startpoint and endpoint of each remaining setup miss to its SLVT twin. The twins have the same outline and pins, so no wire changes and no routing is needed. Swaps on any path that they take under 5 ps of hold are undone. On the repair of runs/eco-3, 119 cells on the 23 missing paths took setup from -30.0 to +2.4 ps at SS in one round, with hold unchanged.

The flow's repairs time ``scan_en`` as false, because the functional constraints would time it at the functional periods. Its hold in ``shift`` is met by a chain of six BUFx2 cells that ``flow/eco.tcl`` puts between the ``scan_en`` port and the one buffer that the port drives, ahead of the block's second route, so that every scan enable pin is delayed alike. On the layout of runs/eco-3 the chain took that hold from -61.3 to +78.5 ps at SS and from -44.7 to +22.8 ps at FF before routing. A stage after ``make vt`` that added the chain and routed only the changed nets did not converge: with every other wire kept, the router's first rounds reported about 595 spacing violations on M1 and M2 across the block and did not reduce them (runs/shift-1).

Scan
----

Every flop is swapped for its scan twin (DFFHQN for SDFH, DFFLQN for SDFL) by ``flow/scan_swap.tcl``, in the synthesized database before the floorplan, and its SE pin is connected to ``scan_en``. The swap creates each flop anew, because ``scan_replace`` crashes on this kit and the database refuses a master with other pins. The timer would drop the recreated pins from every constraint exception that names them, so the swap runs before the constraints are read. The flow stops on any flop without a scan twin. Synthesis is barred from DFFHQx4 and DFFLQx4, which have none.

After global placement, ``flow/scan_stitch.tcl`` stitches sixteen chains by location.

- Each flop's domain is found by tracing its clock pin back through buffers and clock gates to ``clk_pix``, ``clk_fab`` or ``clk_ring``, so gated pixel branches count as ``clk_pix``.
- Each domain gets one chain, and each further chain goes to the domain with the longest chains. No chain mixes domains.
- Each domain is cut into strips west to east, and each strip is snaked north to south in bands of 5 um, so a chain starts near its ``scan_in`` pin and ends near its ``scan_out`` pin. A strip with a gap of more than 20 um, such as the two feedthrough columns, is snaked one side after the other.
- The chains are numbered west to east, like the scan pins.
- A flop that samples a reset port or another domain's register within four gates, a synchronizer's first stage among them, is moved off the end of its chain.
- The last flop drives ``scan_out[i]`` through an AND gate with ``scan_mode``, so that ``scan_out`` is 0 while ``scan_mode`` is 0. After the clock tree, ``flow/post_cts.tcl`` puts a buffer between the gate and the port, as on every other output.

SDFH has only an inverting output, so ``scan_out[i]`` shows ``scan_in[i]`` inverted once for each flop of the chain. The chains are listed in ``reports/asap7/cac/base/scan_chains.txt``, with the domain and length of each chain and its flops in order from ``scan_in`` to ``scan_out``, for the scan shift simulation.

Synthesis settings
------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - The first flavour named gives the flops and the clock buffers. The faster flavours are there wherever the 841.75 ps clock needs them.
   * - ``ADDER_MAP_FILE``
     - empty
     - The platform's map builds every adder from its slow full and half adder cells. Without it, ABC maps the adders and multipliers for delay.
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - Leaves out Yosys's generic ABC pass, so that the arithmetic reaches the timing-driven ABC mapping whole
   * - ``ABC_AREA``
     - 0
     - ABC maps for delay, against ``ABC_CLOCK_PERIOD_IN_PS`` of 841.75
   * - ``CORNER``
     - WC
     - Synthesis maps at the slow corner, where the platform's default is the fast one
   * - ``CORNERS``
     - slow fast
     - The flow repairs both corners, with the SRAM and sensor views in each
   * - ``DONT_USE_CELLS``
     - the platform's list, DFFHQx4, DFFLQx4
     - Set on make's command line, since the platform overwrites it. The two flops have no scan twin.

The SRAMs are read from copies of their Liberty files with the power removed (``scripts/strip_macro_power.py`` writes them to ``build/views``), because sign-off adds the macro power from its own table.

Running the flow
----------------

The Makefile at the project root runs ORFS with ``flow/config.mk`` and keeps everything in ``build/cac`` (``WORK_HOME``), variant ``base``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make synth``
     - Power-free SRAM views, synthesis, the cell count (``reports/.../synth_cells.txt``) and the scan swap
   * - ``make floorplan``
     - Outline, sensor, macros, pins, feedthrough columns, taps and the power grid
   * - ``make global-place``
     - Global placement, the port buffers beside their pins and the scan chains
   * - ``make place``
     - Resizing and detailed placement, without the regions
   * - ``make cts``
     - Clock trees, then the SDC read again and timing repaired at both corners
   * - ``make grt``
     - Global routing with repair and antenna diodes
   * - ``make route``
     - Detailed routing and filler cells
   * - ``make eco``
     - Sign-off's parasitics of the routed layout, then clock slew and port register skew, slew, setup and hold repair on them and the block routed again from its guides (``flow/eco.tcl``)
   * - ``make vt``
     - Sign-off's parasitics of the repaired layout, then the cells of each remaining setup miss swapped to SLVT, which changes no wire (``flow/eco_vt.tcl``), read by the final stage
   * - ``make finish``
     - Final database, netlist, SPEF and GDS
   * - ``make signoff``
     - The whole flow, then ``signoff run signoff/cac.toml`` and the project's own final checks (``scripts/signoff.sh``), which build the hand-over views
   * - ``make views``
     - The hand-over views of the final layout in ``build/cac/views``, described in the project's README under Hand-over views
   * - ``make flow-ci``
     - Synthesis through global placement, then the CI checks
   * - ``make clean``
     - Removes the variant's results, logs, reports and stamps

Each stage reruns only when the content of its inputs changes: it hashes the ORFS settings (all but ``NUM_CORES``), its input files and the stamp of the stage before, and compares the hash with its stamp in ``build/cac/stamps``. Touching a file without changing it reruns nothing. ``NUM_CORES`` is pinned to 8, and you can pass ``NUM_CORES=4`` on a shared machine. Every stage saves its database in ``build/cac/results/asap7/cac/base``.

``make flow-ci`` fails when any of these hold:

- An SDC object matches nothing, which shows as a ``not found`` warning when ``flow/ci_check.tcl`` reads ``flow/constraints/cac_func.sdc`` and ``cac_scan.sdc`` on the placed design.
- ``check_setup`` reports an unconstrained endpoint.
- A macro lies outside the core, off the manufacturing grid, unfixed or on another macro.
- ``check_power_grid`` fails for a supply net. It is run with the macros, taps and end caps, before the logic is legalized.
- ``scripts/check_floorplan.py`` fails an item.

``scripts/check_floorplan.py`` holds a placed database and the flow's settings to the targets of this page, and prints a verdict per item:

.. code-block:: sh

   python3 scripts/check_floorplan.py build/cac/results/asap7/cac/base/3_3_place_gp.odb \
       --report build/cac/reports/asap7/cac/base/check_floorplan.txt --image runs/cac_placement.png

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Outline
     - 1.5:1 within 1%, long side west to east
   * - Utilization
     - 52% within 2 points at the floorplan, cells and macros
   * - Line buffers
     - 12 macros flush with the south edge, line order west to east, even R180 and odd MX, channels of 14 um or more, pairs back to back
   * - Lens tables
     - 2 macros in the logic band, flush with the north edge
   * - Macros
     - Inside the core, fixed, no overlap
   * - Sensor
     - Within 25 um of the smoother's cell centroid. No row, and once legalized no cell, within 5 um. M1 to M7 closed over it.
   * - Pins
     - Each port on its edge, signal pins on M4 to M7, fabric bits level on M6 in the lower half of the SRAM row, ascending
   * - Scan
     - Every flop a scan flop on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, one domain each, not ending on a synchronizer's first stage, ``scan_out`` gated by ``scan_mode``
   * - Layers
     - Signal routing M2 to M7. VDD and VSS straps on M5, M7, M8 and M9. M6 supply shapes only under M8 straps.
   * - Settings
     - LVT first, slow and fast corners, synthesis at WC, empty adder map, DFFHQx4 and the platform's cells barred

With ``--image`` it also draws the placement: macros grey, the sensor red, the smoother's cells pink, flops by clock domain (pixel blue, fabric green, ring orange), other cells pale blue, regions as purple frames and pins as black dots.
