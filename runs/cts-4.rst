Clock tree 4: fabric clock top, port register leaves, channel chains
====================================================================

The whole pass of :doc:`signoff-3` missed setup by 101.9 ps at the slow corner on 97 paths from ``fab_in_data`` into the first stage of the feedthrough, and the port register skew by 66.6 ps on ``clk_pix`` (limit 42.1 ps) and 68.9 ps on ``clk_fab`` (limit 50 ps). The project's clock slew check read 84.4 ps at one SRAM chain buffer. The worst setup path showed the cause of the first two:

.. code-block:: text

   0.9724 ^ u_fabric.g_slice[4].east_first_data[16]$_DFF_P_/CLK    (reference pin, mean arrival)
   0.5000   1.4724 ^ input external delay
   ...      1.9042   data arrival time (9 hold buffers, 430 ps, in front of the register)
   1.8568 ^ u_fabric.g_slice[1].east_first_data[31]$_DFF_P_/CLK    (capture, 857 ps)
   0.0000   clock reconvergence pessimism
   -0.1019  slack (VIOLATED)

The fabric clock reached its registers 857 to 985 ps after the port. Its tree builder root stood in the middle of the block, between the two feedthrough columns, so the west column, 10 um from the port, was clocked through a trunk to the middle and back, with 14 slew repeaters and 8 balancing buffers on the way. The input delay counts from a register's clock pin (the mean arrival), and sign-off credits no common path between that pin and the capturing register, so 5% derating on both took about 100 ps of the budget. The same derating made hold repair put 430 ps of buffers in front of each first stage register, which the setup path then carried. The pixel clock's output registers stand at the foot of an SRAM channel, 165 um below the tree, and the slew repeaters on the way clocked them about 110 ps after the mean on the placement's estimate, while balancing only delays early groups. The slow SRAM chain stage came from a chain drawn straight across a macro, whose buffers legalization moved off it.

Changes
-------

``flow/post_cts.tcl``, commit 46259e2, described in :doc:`../doc/floorplan`:

- The fabric clock's top is built by hand: a port buffer, a trunk east with a repeater at most 65 um apart, moved into the SRAM channels (7 stages to a hub at the east column), and a string of 7 buffers at the west column. The tree builder's 41 buffers above the gates and registers are removed, its trees below the gates kept.
- After balancing, each free leaf with a port register more than 15 ps after its clock's mean gets a chain of its own from the tree buffer that clocks it nearest the mean, and delay buffers at the chain's head.
- SRAM chains run down the channel beside the pin, 3 um off the macro.
- A slow clock net driven by a clock gate gets a buffer beside the gate before it is split. On the first trial the repair put its repeaters at the loads, and one gate's net stayed at 82 ps.

Results
-------

``make cts`` on the placement of commit 8470d10's floorplan (the grid of :doc:`grid-1` with the lowest M8 strap), eight threads, 1,200 s. Arrivals are on the placement's estimate at the slow corner, clock wires on M5.

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`cts-3`
     - This run
   * - ``clk_fab`` registers, mean arrival
     - 975.4 to 986.0 ps (group means)
     - 489.4 ps (all registers)
   * - ``clk_fab`` group means after balancing
     - 
     - 478.9 to 493.4 ps
   * - ``clk_pix`` mean arrival, all registers
     - 614.8 ps (free registers)
     - 614.4 ps
   * - ``clk_pix`` port registers, farthest from the mean
     - 
     - 33.4 ps early (``u_input.beat_data[19]``), 0 of 78 over 40 ps
   * - ``clk_ring`` port registers, farthest from the mean
     - 
     - 24.3 ps (``u_ring.write_low[12]``)
   * - Clock slew, worst clock pin (``scripts/check_clock_slew.tcl -estimate``)
     - 
     - 44.3 ps at SS, 37.7 ps at TT, 36.1 ps at FF, none over 60 ps, func and shift
   * - Hold buffers
     - 8,498
     - 5,352
   * - Leaf changes along the scan chains
     - 1,322
     - 1,307
   * - Setup and hold after repair (flow)
     - -161.9 ps, -5.3 ps
     - +16.6 ps, +9.3 ps

The late port register leaves were the two of ``u_output`` (109.7 and 108.6 ps late, then 1.8 and 1.2 ps from the mean) and two of ``u_ring`` (25.9 and 26.6 ps late, then 9.3 ps late and 7.1 ps early). The ring clock's port register limit is 500 ps, so the last two were not needed, but they do no harm.

Port skew was measured here against the mean of all registers of each clock on the registers that a path from or to a port of the clock's interface reaches; clock gates are not counted. Sign-off measures the routed layout in :doc:`signoff-4`.

Not checked here: the routed clock slew and skew, and the fabric ports' setup on the routed layout, which only sign-off judges.
