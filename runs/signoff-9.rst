Sign-off 9: release 1.1, built and judged from a clean checkout
================================================================

``make signoff`` with no options (no ``--record``) ran in a fresh clone of commit d8c4a72, with an empty build folder behind the ``build`` link and no file changed or added beside that link. Every stage ran, none came from a cache. ``signoff/pending`` was empty, and ``runs/signoff.csv`` held the figures of :doc:`signoff-8` (commit 7850cc3). The run took 22,439 s (6 h 14 min) on eight threads. CI ran on another fresh clone of the same commit during its first 1,193 s.

.. code-block:: text

   SIGNOFF PASS cac: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff: failed checks: none
   8 passed, 0 failed

The ``record`` check compared this run's figures with the commit's ``runs/signoff.csv`` and passed, 19 of 19. ``lock`` was not applicable because the clone has no locked limits beside it to compare, as in CI. Every figure in the sign-off report equals that of :doc:`signoff-8`, the RTL simulation's run time aside (18.2 s against 25.7 s).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Notes
   * - Synthesis
     - 303
     -
   * - Floorplan
     - 97
     -
   * - Global placement
     - 584
     -
   * - Detailed placement
     - 170
     -
   * - Clock trees and repair
     - 1,020
     -
   * - Global routing and repair
     - 1,633
     -
   * - Detailed routing and fill
     - 6,575
     - detailed routing 100 min, peak 34.8 GB, 0 violations after eight rounds (25,453, 4,936, 4,118, 139, 15, 1, 1, 0); 1,083,347 um and 1,205,080 vias, as in :doc:`route-4`
   * - Routed repair (``make eco``)
     - 8,244
     - its own extraction of the routed database (not reused), 938 hold endpoints lifted, 1,602 cells added, six ``scan_en`` delay buffers; the whole block routed again in 112 min, peak 38.5 GB, 0 violations after eight rounds (25,561, 5,065, 4,056, 168, 19, 3, 3, 0); 1,084,845 um, 1,211,460 vias
   * - SLVT swaps (``make vt``)
     - 673
     - its own extraction; 32 setup misses, 170 cells swapped in one round, none undone for hold; after: setup +3.12 ps, hold +3.03 ps
   * - Final layout (``make finish``)
     - 430
     -
   * - Project's checks, sign-off command and views beside each other
     - 2,710
     - the sign-off command 2,710 s, the views 2,061 s

Results
-------

The figures are those of :doc:`signoff-8`: setup +3.1, +188.3 and +248.9 ps at SS, TT and FF; hold +35.6, +15.8 and +3.0 ps in both modes; setup in ``shift`` +1,763.2 ps at SS; 82,275 timed endpoints; ``clk_pix`` port skew 15.6, 9.1 and 5.9 ps at SS, TT and FF (limit 42.1 ps), ``clk_fab`` 18.2 ps at SS (limit 50 ps); drop 1.343% on ``VSS``, the worst net; 94.5 mW at TT on the workload; 112,992 cells, 13.5% SLVT; 1,084,846 um of routed wire; no router or DRC violation.

The project's own checks passed, 8 of 8: scan flush of all 16 chains (243 s), four-state reset (33 s), feedthrough latency of all 585 bits (35 s), layout targets (40 s), a timing path at every register data pin and clock gate enable in both modes (125 s; 15,899 of 15,899 scan data pins in ``shift``), clock slew (518 s; 54.0 ps at SS) and the views. The views matched the derated block within 0.2 ps for every latest model and every pair of latest and early models, in both modes at every corner. The latest model alone reads the earliest clock-to-output up to 97.3 ps late in ``func`` and 115.8 ps in ``shift`` at SS, as :doc:`views-2` describes.

Notes from the sign-off command
-------------------------------

- The DRC deck ran on 230 of the die's 1,148 windows. 82,296 markers lie in 16 rules that stock blocks break too and are not judged.
- Paths that touch the SRAMs or the sensor are estimates, since their timing views are typical only, and so are the power and the drop of those macros.

Release bars
------------

After the run, ``signoff run signoff/cac.toml --release`` with its own output folder, in the same clone and on the same build, applied the release bars, under which nothing may be open, and compared the figures with the commit's ``runs/signoff.csv`` (2,497 s for its longest check):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cac: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock was again not applicable in the clone, which has no locked limits beside it; in the working checkout, where they are, the release bars passed with the lock compared (30 passed, :doc:`signoff-8`). The run took 2,520 s. Release 1.1 is commit d8c4a72.
