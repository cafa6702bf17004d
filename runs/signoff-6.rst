Sign-off 6: route 4 with its second routed repair, from a clean checkout
========================================================================

``SIGNOFF_ARGS=--record make signoff`` ran end to end in the checkout of commit 59560bf, with no file changed or added beside the build folder's link. Every stage checked its inputs' hashes, and all of them, from synthesis to the final stage, matched the build cache, so ``make signoff`` ran the project's final checks, the hand-over views and ``signoff run signoff/cac.toml --record`` on the layout of :doc:`eco-2` (route 4 with the routed repair of commit 5f8e4b4, finished by ``make finish`` just before). The run took 2,793 s, while CI ran on the same machine. ``signoff/pending`` was empty.

.. code-block:: text

   SIGNOFF FAIL cac (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record
   6 passed, 1 failed

Misses
------

.. code-block:: text

   fail setup/func/SS: -0.13476 ns (at least 0), u_shift.whole_select[3][1]$_SDFF_PP0_/QN to u_shift.u_blue.patch[110]$_DFF_P_/D; 90 of 32528 endpoints miss, by 3.687 ns in all
   fail slew/func/SS: 3 pins over; worst place18199/A 0.5186 ns (at most 0.32), place18196/A 0.5186 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst wire30145/Y 27.07 fF (at most 23.04)

Both come from one cell. The routed repair's slow net repair put ``wire30145``, a HB1xp67 delay cell, on a 135 um wire of the select net of ``u_shift.whole_select[3][1]``, between the placement buffer ``place18200`` at x = 158 um and ``place18196`` and ``place18199`` at x = 293 um. It adds 235 ps with 511 ps of slew at SS:

.. code-block:: text

     25   23.9996    0.0572    0.0416    0.7176 ^ place18203/Y (BUFx6f_ASAP7_75t_L)
     21   16.7468    0.0518    0.0641    0.7816 ^ place18200/Y (BUFx5_ASAP7_75t_L)
      2   27.0654    0.5109    0.2355    1.0172 ^ wire30145/Y (HB1xp67_ASAP7_75t_L)
     19   28.8524    0.1934    0.1682    1.1854 ^ place18196/Y (BUFx2_ASAP7_75t_L)

The five violating paths that the report prints all run through it, and the other 85 endpoints were not traced. HB1xp67 is on the platform's don't-use list, which every stage of the flow sets before its repairs. ``flow/eco.tcl`` runs as a script of its own and did not set it, so its repair could pick any cell. The same cell stands in the layout of :doc:`signoff-5`, where the broken nets hid its cause. The stage now sets the list before its repairs (committed after this run, not laid out). Setup at TT and FF is met (+164.5 and +254.9 ps), as are the slew and capacitance limits at FF apart from that cell's load.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Route 4 unrepaired (:doc:`signoff-4`)
     - This layout
   * - Setup at SS
     - -35.4 ps, 8 endpoints
     - -134.8 ps, 90 endpoints (above)
   * - Hold at SS, TT and FF, both modes
     - -8.5, -12.4 and -19.4 ps
     - +19.0, +14.4 and +1.9 ps
   * - ``clk_pix`` port skew at SS, TT and FF (limit 42.1 ps)
     - 47.2 ps at SS
     - 16.9, 10.0 and 6.7 ps
   * - ``clk_fab`` port skew at SS (limit 50 ps)
     - 19.2 ps
     - 19.1 ps
   * - Drop on VDD, VSS and ``VDD_TS`` (limit 2%)
     - 1.22%, 1.34%, 0.10%
     - 1.21%, 1.34%, 0.10%
   * - Power at TT on the workload
     - 94.4 mW
     - 94.4 mW
   * - Own clock slew at SS (limit 60 ps)
     - 75.1 ps
     - 52.1 ps at ``clkbuf_slew_16722832/A``
   * - Cells in the final layout, SLVT share
     - 111,390, 13.5%
     - 111,871, 13.4%

Passed in the sign-off command: lock, rebuilt, size, design, structure, placement, crossings, bench, equiv, coverage, lvs, grid, power, parasitics, corners, macros, gatesim (every test from every start on the final netlist), mutants, drc (230 of 1,148 windows, 82,205 markers in the 16 rules that stock blocks break), ir, rtl, routing, clocks, exceptions, constrained, sdc and goals. The project's own final checks passed: the scan flush of all 16 chains (357 s), the four-state reset (48 s), the feedthrough latency of all 585 bits, the layout targets, the clock slew at every corner and mode, and the hand-over views.

The hold margin is thin at FF (+1.9 ps, from ``u_linebuf.read_address[0]`` to ``u_linebuf.write_address[0]``). The repair aimed at 10 ps before the whole block was routed again.

This run is the end-to-end ``make signoff`` of a clean checkout that a release needs, but its verdict is SIGNOFF FAIL, so no release is marked on it.
