Sign-off 5: route 4 with its first routed repair
================================================

``SIGNOFF_ARGS=--record make signoff`` judged the layout of :doc:`route-4` with the routed repair of :doc:`eco-1` (flow of commit a567ff4; the run started on commit c9d5a30, whose pending list was empty). Every stage up to the final one was taken from the build cache, since its inputs hashed the same. The sign-off command took 3,272 s beside the project's own final checks and the hand-over views, while CI ran on the same machine.

.. code-block:: text

   SIGNOFF FAIL cac (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, electrical; not applicable: frozen, antenna, levels, faults, record
   6 passed, 1 failed

Cause
-----

The repair broke 27 nets. Its slow net split took every pin of the slew report as a load to move behind a new buffer, and on this layout the report also listed the driver pins of some slow nets. ``insert_buffer`` then moved the driver onto the new net as well, which left the new buffer's input undriven and the new net with two drivers:

.. code-block:: text

   fail undriven: 27 undriven nets and pins not listed under [[allow]] what = "undriven": eco_slew_030146.A, eco_slew_10130247.A, eco_slew_1130157.A, eco_slew_1230158.A, eco_slew_2430170.A and 22 more
   fail drivers: 27 nets with drivers that can fight not listed under [[allow]] what = "drivers": eco_slew_net_030145, eco_slew_net_10130246, eco_slew_net_1130156, eco_slew_net_1230157, eco_slew_net_2430169 and 22 more

On route 4 the same lookup had missed every pin with brackets in its name (:doc:`route-4`), and the driver pins among them were left alone by chance. Commit 7aafbc0 made the lookup find them, and it was tested for the lookup alone. The failures of ``equiv`` (784 registers), ``rtl`` (803 registers), ``gatesim`` (every test from every start, at the first fabric word) and ``power`` and ``ir`` (whose workload run fails on the netlist) follow from these nets. The setup miss (-119.9 ps at SS, 85 endpoints, from ``u_shift.whole_select`` to ``u_shift.u_blue.patch``) and the slew and capacitance misses (483.6 ps at ``place18196/A``, 25.3 fF at ``wire30145/Y``) lie on or beside them and are taken as following from them as well. That reading was not confirmed path by path.

Fix: the split now takes input pins only, and the stage checks before routing that every signal net has exactly one driver, or stops (commit 5f8e4b4). The check passes on the routed database of route 4 and fails on this repair's database with the 54 nets.

What the repair did reach
-------------------------

The clock mends and the hold repair, which do not depend on the broken nets, show in this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4, unrepaired (:doc:`signoff-4`)
     - This layout
   * - ``clk_pix`` port skew at SS (limit 42.1 ps)
     - 47.2 ps, 16 of 91 over
     - 16.0 ps, none over
   * - ``clk_fab`` port skew at SS (limit 50 ps)
     - 19.2 ps
     - 19.0 ps
   * - Hold at SS, TT and FF
     - -8.5, -12.4 and -19.4 ps
     - +21.0, +14.5 and +1.9 ps, both modes
   * - Setup at TT and FF
     - met
     - +172.8 and +249.8 ps
   * - Own clock slew at SS (limit 60 ps)
     - 75.1 ps, 1 pin over
     - 53.5 ps at ``clkbuf_slew_16722832/A``, none over (46.6 ps at TT, 44.1 ps at FF)

The hold repair's 10 ps of margin came down to 1.9 ps at FF once the whole block was routed again, with the worst path from ``u_linebuf.read_address[0]`` to ``u_linebuf.write_address[0]``.

Other checks
------------

Passed: lock, rebuilt, size, design, placement, crossings, bench, coverage, grid, lvs, parasitics, corners, macros, drc (230 of 1,148 windows, 81,880 markers in the 16 rules that stock blocks break), mutants, routing, exceptions, clocks, constrained, sdc and goals. The project's own final checks passed: the scan flush of all 16 chains (597 s), the four-state reset (107 s), the feedthrough latency of all 585 bits, the layout targets (13.4% SLVT of 111,875 cells, no cell within 5 um of the sensor) and the clock slew above. The hand-over views were built and checked.

Not measured in this run: the power and the drop, since the workload failed on the netlist.
