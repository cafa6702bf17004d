Clock tree 1: SRAM clock pins
=============================

The first clock trees (``make cts NUM_CORES=8``, commits 481215b to 68046ba) were built on placement 3 (:doc:`place-3`). Each run took 6 to 8 minutes, of which the tree itself took 35 s and the timing repair after it about 3 minutes. Four ways of clocking the fourteen SRAMs were tried, because the first left the SRAMs late and their clock pins far over the 60 ps clock slew limit.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - SRAM clock latency (ps)
     - Register latency (ps)
     - SRAM clock slew (ps)
     - Hold buffers
   * - One buffer at the SRAM, fed from the nearest leaf's input
     - up to 553
     - 355 to 405
     - 370 at the buffer input
     - 12,605
   * - One buffer beside the leaf, a second half way
     - 420 to 549
     - 402
     - 44 to 115
     - 12,061
   * - The tree builder's own macro tree
     - 528 to 636
     - 583
     - 54 to 138
     - 12,027
   * - A chain of BUFx12 every 30 um, tapped at a matching depth
     - 349 to 517
     - 441
     - 28 to 30
     - 10,824

Latencies and slews are at SS with placement parasitics and clock wires at the M5 resistance, read from each run's ``4_cts.odb`` with the three mode SDC files. Register latency is that of the line buffer address registers (``u_linebuf.memory_address``). The fakeram clock pin loads 25 fF, and the clock pins stand at the foot of the channels, up to 120 um from the nearest leaf of the register tree. A single buffer cannot drive that wire and pin within the limit. The tree builder's own macro tree met the latency of the registers only by delaying the whole register tree by 180 ps, and still left 138 ps at the SRAM pins. The chain keeps every SRAM clock pin under 30 ps. Its latency is within 90 ps before and 76 ps after the address registers, which the SRAM's 50 ps hold and 218 ps clock-to-output absorb.

Most hold buffers are not on the SRAM inputs, which number about 1,300 pins in all. With every clocking about 6,000 endpoints needed hold repair with the 15 ps margin, and the worst endpoints that the repair listed were all scan inputs (``SI``), where a chain stitched by location passes between leaves and gated branches of the tree. The count fell by 1,700 with the chains. The split of the other endpoints was not measured.

The first run also showed two faults of the flow, both fixed in 481215b and a7b7928. With the case analysis on ``scan_en`` lifted, its port was timed against ``clk_pix`` into the fabric and ring domains and read -64.6 ns, which stopped setup repair at its first endpoint. The port is now a false path in the flow alone. Case analysis had also kept ``scan_en`` and ``scan_mode`` out of every repair, so the ``scan_en`` net reached 15,449 scan flops with 122 ns of slew and the scan outputs saw 2.4 ns. ``repair_design`` now runs after the tree with both free, and put 780 buffers on five nets.

After the repair the flow reads, at both corners with placement parasitics: setup -0.03 ps worst (5 ps repair margin), hold +9.9 ps worst (15 ps margin).
