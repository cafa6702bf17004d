Sign-off 8: ``shift`` timed on every register, with the ``scan_en`` delay in the routed repair
==============================================================================================

``SIGNOFF_ARGS=--record make signoff`` ran in the working build at commit 040f853 (with this record's documents not yet written), on the layout that the flow of commit 6c5f4d3 and the extraction fix of commit 040f853 build: route 4, the routed repair of ``flow/eco.tcl`` with six BUFx2 ahead of the ``scan_en`` port's buffer (:doc:`shift-1`), and the SLVT swaps of ``make vt``. ``signoff/pending`` was empty. The run took 3,113 s, the sign-off command 3,022 s of it, with the project's checks and the hand-over views beside it.

.. code-block:: text

   SIGNOFF PASS cac: 29 passed; not applicable: frozen, antenna, levels, faults, record
   signoff: failed checks: none
   8 passed, 0 failed

How the layout was built
------------------------

The constraint files that the flow reads did not change, so the stages from synthesis to detailed routing were not run again. Their stamps changed only because each stage now hashes the constraint files that it reads (commit 568ff6b), and they were written again with the stages' commands replaced by ``true`` (``make route ORFS=true``) and, for the routed repair of the 1.0 flow, by hand from the Makefile's own hash line. The build of release 1.1 from an empty folder runs every stage. ``make eco`` then ran in 6,961 s: the same repairs as :doc:`eco-3` (938 hold endpoints lifted, 1,602 cells added), the six buffers, and the whole block routed again from its guides, clean after six rounds in 104 minutes at a peak of 38.5 GB.

The first ``make vt`` of this layout swapped cells on the extraction of the 1.0 repair. Sign-off refused the extraction's output folder because it held the stage's hash file, and the Makefile went on with the old parasitics. Commit 040f853 empties the folder first and stops the stage when the extraction fails. With the fresh extraction, ``make vt`` took setup at SS from -42.9 ps (32 endpoints) to +3.1 ps with 170 SLVT swaps, and undid none for hold. ``make finish`` then wrote the final layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - :doc:`signoff-7` (release 1.0)
     - This layout
   * - Setup in ``func`` at SS, TT and FF
     - +2.4, +186.7 and +250.0 ps
     - +3.1, +188.3 and +248.9 ps
   * - Hold at SS, TT and FF
     - +35.8, +15.9 and +3.1 ps in both modes, ``shift`` on 2,542 of 15,899 scan data pins
     - +35.6, +15.8 and +3.0 ps in both modes, ``shift`` on every register
   * - Setup in ``shift`` at SS
     - not comparable (most registers untimed)
     - +1,763.2 ps, ``scan_en`` to ``u_fabric.g_slice[0].east_second_data[10]``
   * - Timed endpoints
     - 66,356
     - 82,275
   * - ``clk_pix`` port skew at SS, TT and FF (limit 42.1 ps)
     - 16.4, 9.6 and 6.3 ps
     - 15.6, 9.1 and 5.9 ps
   * - ``clk_fab`` port skew at SS (limit 50 ps)
     - 18.1 ps
     - 18.2 ps
   * - Mean clock arrival at SS: ``clk_pix``, ``clk_fab``, ``clk_ring``
     - 558.9, 454.7, 269.8 ps
     - 558.8, 454.6, 269.4 ps
   * - Drop on ``VDD``, ``VSS`` and ``VDD_TS`` (limit 2%)
     - 1.215%, 1.343%, 0.101%
     - 1.215%, 1.343%, 0.101%
   * - Power at TT on the workload
     - 94.5 mW
     - 94.5 mW
   * - Own clock slew at SS (limit 60 ps)
     - 52.7 ps
     - 54.0 ps
   * - Cells in the final layout, SLVT share
     - 112,986, 13.4%
     - 112,992, 13.5%
   * - Routed wire length
     - 1,084,831 um
     - 1,084,846 um

The worst hold path in both modes is still the line buffer's ``u_linebuf.read_address[0]`` to ``u_linebuf.write_address[0]``, +3.0 ps at FF. No path from ``scan_en`` is among the worst hold paths of any group. The worst setup path at SS runs from ``u_smooth/digit_one_4[25]`` to ``u_smooth/partial_sums_5[484]``. In ``shift`` every scan flip-flop is a port register of ``scan_en``, so the port skew of ``clk_pix`` there reads 107.6 ps at SS against that mode's limit of 500 ps.

The project's own checks passed, the new one among them: ``scripts/check_timed_pins.sh`` found a setup path at every one of 16,609 data pins in ``func`` and setup and hold paths at all 15,899 scan data pins in ``shift``, and at the enables of all 20 clock gates in both modes (134 s). The scan flush took 343 s and the clock slew check 560 s (54.0 ps at SS, 44.8 ps at FF).

The hand-over views were built beside it in 2,387 s, with the ``shift`` models and the derates of :doc:`views-2`. Every latest model and every pair matched the derated block within 0.2 ps in both modes at every corner. In the ``shift`` models the hold of ``scan_en`` against ``clk_pix`` is now 412.3 ps at SS, 329.8 ps at TT and 280.5 ps at FF (566.2 ps at SS before the chain), below the mean clock arrival from which its budget counts.

Notes from the sign-off command
-------------------------------

- The DRC deck ran on 230 of the die's 1,148 windows. 82,296 markers lie in rules that stock blocks break too and are not judged.
- Paths that touch the SRAMs or the sensor are estimates, since their timing views are typical only, and so are the power and the drop of those macros.
- ``--record`` wrote the figures to ``runs/signoff.csv``. This run was not made from a clean checkout with an empty build folder, so it does not release 1.1.

Release bars
------------

After the figures were committed (commit 7850cc3), ``signoff run signoff/cac.toml --release`` with its own output folder, on the same build, applied the release bars and compared the figures with that commit's ``runs/signoff.csv`` (2,259 s for its longest check):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cac: 30 passed; not applicable: frozen, antenna, levels, faults

This does not replace the plain ``make signoff`` from a clean checkout with an empty build folder that release 1.1 still needs.
