Sign-off 7: route 4 with its third routed repair and SLVT swaps, from a clean checkout
======================================================================================

``SIGNOFF_ARGS=--record make signoff`` ran end to end in the checkout of commit fd91334, with no file changed or added beside the build folder's link. Every stage checked its inputs' hashes and matched the build cache, so ``make signoff`` ran the project's final checks, the hand-over views and ``signoff run signoff/cac.toml --record`` on the layout of :doc:`eco-3`: route 4 with the routed repair of commit 39aa89d and the SLVT swaps of commit 8f03fcc, finished by ``make finish`` just before. ``signoff/pending`` was empty. The run took 2,509 s (the sign-off command 2,508 s of it, with the project's checks and the views beside it), while CI ran on a clean clone of the same commit on the same machine.

.. code-block:: text

   SIGNOFF PASS cac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: failed checks: none
   7 passed, 0 failed

Every check of the sign-off command passed, and so did the project's own final checks: the scan flush of all 16 chains (368 s), the four-state reset (47 s), the feedthrough latency of all 585 bits on the final netlist, the layout targets, the clock slew at every corner and mode, and the hand-over views. Of the five items that were not applicable, four have no input in this design (nothing is frozen by the configuration, the kit has no antenna rules, no macro is a hardened block and no fault is listed), and the record wrote its 17 figures to ``runs/signoff.csv`` without comparing them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`signoff-6` (layout of :doc:`eco-2`)
     - This layout
   * - Setup at SS, TT and FF
     - -134.8 ps at SS (90 endpoints), +164.5, +254.9 ps
     - +2.4, +186.7 and +250.0 ps
   * - Hold at SS, TT and FF, both modes
     - +19.0, +14.4 and +1.9 ps
     - +35.8, +15.9 and +3.1 ps
   * - Slew and capacitance, worst at SS
     - 518.6 ps, 27.07 fF (limits 320 ps, 23.04 fF)
     - 268.3 ps, 11.12 fF
   * - ``clk_pix`` port skew at SS, TT and FF (limit 42.1 ps)
     - 16.9, 10.0 and 6.7 ps
     - 16.4, 9.6 and 6.3 ps
   * - ``clk_fab`` port skew at SS (limit 50 ps)
     - 19.1 ps
     - 18.1 ps
   * - Mean clock arrival at SS: ``clk_pix``, ``clk_fab``, ``clk_ring``
     - 558.7, 455.1, 269.6 ps
     - 558.9, 454.7, 269.8 ps
   * - Drop on ``VDD``, ``VSS`` and ``VDD_TS`` (limit 2%)
     - 1.21%, 1.34%, 0.10%
     - 1.215%, 1.343%, 0.101%
   * - Power at TT on the workload
     - 94.4 mW
     - 94.5 mW
   * - Own clock slew at SS (limit 60 ps)
     - 52.1 ps
     - 52.7 ps at ``clkbuf_slew_16722832/A``
   * - Cells in the final layout, SLVT share
     - 111,871, 13.4%
     - 112,986, 13.4%
   * - Routed wire length
     - 1,083,439 um
     - 1,084,831 um

The worst setup path at SS runs from ``u_shift.whole_select[1][4]`` to ``u_shift.u_red.patch[56]``. The worst hold path at TT and FF is the one of :doc:`signoff-6`, from ``u_linebuf.read_address[0]`` to ``u_linebuf.write_address[0]``, at +3.1 ps at FF. The repair's step that lifts hold endpoints to 15 ps before routing did not reach it, and the second route of the block took its margin again.

Notes from the sign-off command
-------------------------------

- The DRC deck ran on 230 of the die's 1,148 windows. 82,155 markers lie in 16 rules that stock blocks break too and are not judged.
- Paths that touch the SRAMs or the sensor are estimates, since their timing views are typical only, and so are the power and the drop of those macros.
- The register-by-register proof against the RTL rests on 20,000 random cycles for 66 of its 49,929 compare points.
- Four mutants survive the design's own bench, which kills 96.7% of all mutants and 85.0% of the control mutants.

Views
-----

The hand-over views were built from this layout in 2,263 s. Each latest model matches the block within 0.2 ps in setup, hold and latest clock-to-output at every corner, and each pair of latest and early models matches the earliest clock-to-output within 0.2 ps (the latest model alone is 21.9, 16.4 and 12.1 ps late at SS, TT and FF). The abstract's pins match the interface document, and the GDS, netlist and timing file checks passed.

This is the end-to-end ``make signoff`` of a clean checkout that a release needs, and its verdict is SIGNOFF PASS. Release 1.0 is commit fd91334. At commit fd91334, however, ``runs/signoff.csv`` still held the figures of :doc:`signoff-6`, which this run wrote into the working copy with ``--record``. The first commit that carries this run's figures is 7197f02, which differs from fd91334 only in runs/ and documents, and the project's README names it as release 1.0.

Release bars
------------

After the run, ``signoff run signoff/cac.toml --release`` (with its own output folder, on the same build and the same commit, 1,696 s for its longest check) applied the release bars, under which nothing may be open, and compared the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, faults
