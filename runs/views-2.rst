Views 2: shift models and sign-off derates in the timing models
===============================================================

The hand-over views were built with ``make views`` from the signed-off final layout, route 4 with the routed repair and SLVT swaps of :doc:`eco-3`, which :doc:`signoff-7` judged. The database is that layout's ``6_final.odb`` (sha256 17fa67411c59c584..., as ``scripts/views.sh`` printed it), and the parasitics are sign-off's SS, TT and FF extraction of it, kept in ``/var/cache/mainmast-cac/s8/spef10``:

.. code-block:: sh

   make views VIEWS_RESULTS=/var/cache/mainmast-cac/build/cac/results/asap7/cac/base \
       VIEWS_SPEF=/var/cache/mainmast-cac/s8/spef10 \
       VIEWS_DIR=/var/cache/mainmast-cac/build-views2/views_out

The record run was made at commit 51fcac8. Its README says "with local changes", which were the edits of ``README.rst`` and ``doc/integration.rst`` that go with this record, and no script. Commit 0ef4df2 after it only folds two helpers of ``scripts/views_model.py`` into one. Run on the record run's native models and figures, it wrote the same twelve models byte for byte. The constraints are those of commit 595aaab, in which ``cac_shift.sdc`` leaves ``scan_en`` free.

Cause
-----

:doc:`views-1` left two gaps. There was no ``shift`` model, because ``scan_en`` held at 1 by case analysis disabled the CLK to GCLK arcs of the 20 ICGx1 clock gates, and the registers behind them had no clock. Commit 595aaab leaves ``scan_en`` free in ``shift``, and the clock now passes the gates.

The models also carried no derates. OpenSTA's ``write_timing_model`` moves the port delays, the port loads and the derating factors to a side copy of the constraints while it writes a model, and puts them back afterwards (``MakeTimingModel::saveSdc`` in its source). A design of one flip-flop and three buffers, written once without derates and once after ``set_timing_derate -early 0.95`` and ``-late 1.05``, gave two models that differ only in their library name. No option of the command brings the derates in. Against the block with sign-off's derates (5% on every cell and net, 10% on the cells of the SRAMs and the sensor), the ``func`` pair of the run just before at commit 595aaab, on the same layout, read:

.. list-table:: Pair of commit 595aaab against the derated block, largest difference of model less block, in ps
   :header-rows: 1

   * - Corner
     - Setup (1,330 arcs)
     - Hold (1,324 arcs)
     - Latest clock-to-output (1,284 arcs)
     - Earliest clock-to-output
   * - SS
     - -48.1 (``ring_in_data[15]`` rise)
     - -38.1 (``scan_in[11]`` fall)
     - -38.5 (``pix_out_tdata[25]`` fall)
     - +37.4 (``pix_out_tdata[25]`` fall)
   * - TT
     - -34.2
     - -27.8
     - -28.0
     - +27.2
   * - FF
     - -26.4
     - -22.0
     - -22.0
     - +21.5

Every figure is on the optimistic side: setup and hold too small, the latest arrival too early and the earliest too late.

Fix
---

``scripts/views.sh`` now writes a latest and an early model of each mode at SS, TT and FF, named ``cac_top_{func,shift}_{ss,tt,ff}.lib`` and ``..._early.lib``. ``shift`` takes all three corners like ``func``. At 10 ns its setup is loose, but its hold arcs differ from corner to corner (``scan_en`` against ``clk_pix``: 566.2 ps at SS, 354.2 ps at FF), and a top that times both modes at the same corners needs a model at each. Each model's session writes the model with ``write_timing_model`` and keeps it as ``work/native_<mode>_<corner>.lib``. In the same session it measures the block with its derates: setup and hold at every input for each edge and clock, and the latest and earliest clock-to-output at seven loads from 0 to 46.08 fF outside each output. ``scripts/views_model.py`` puts these figures into the model's arcs, and it scales the clock tree arcs (``max_clock_tree_path`` and ``min_clock_tree_path``) by 1.05 and 0.95, the SDC's global factors, which scale the clock trees exactly because they hold no SRAM or sensor cell. The block's port timing for the comparison is measured in a session of its own, with the derates, and the models are read without derates, as a top reads them.

The model's session now reads the comparison SDC, whose input delays start at their clock's edge, because the setup and hold figures are taken in those terms. ``write_timing_model`` ignores port delays, and the 2,666 setup, hold and clock tree values of each ``func`` model came out the same as those written from the SDC with reference pins at commit 595aaab, at every corner.

In ``shift`` the native models held four hold arcs that the block does not check: ``rst_pix_n`` against ``clk_ring`` and ``rst_ring_n`` against ``clk_pix``, each for both edges. These are the reset crossings into the other domain's synchronizer, which ``cac_shift.sdc`` bounds with ``set_max_delay`` and frees of hold with ``set_false_path -hold -from [get_clocks ...]``. ``write_timing_model`` launches each input from no clock, so the exceptions by launching clock do not reach it. The first ``shift`` model at FF stopped on them (``views_model: rst_pix_n: no hold figure for its rise edge against clk_ring``). ``scripts/views_model.py`` now drops a hold arc for which the block has no figure while it has the setup figure of the same input, edge and clock, and prints each one. Any other arc without a figure stops the script.

Two changes keep the run short. The inputs' setup and hold were one search for each input and edge, about 0.2 s each, mostly the fixed cost of a search from a pin. ``flow/views_arcs.tcl`` now groups the inputs so that no endpoint is reached from two inputs of a group (by ``get_fanout -endpoints_only`` over every arc), and one search from a group gives each endpoint's worst path from its one input. The 667 inputs form 14 groups. On the block with the ``shift`` SDC at FF the grouped searches wrote the same 2,676 figures as the searches for each input, byte for byte, in 10.1 s instead of 247.7 s, and with the ``func`` SDC at SS the same 2,654 figures in 13.8 s instead of 240.6 s. Second, the two modes' models are written side by side, each mode's sessions one after the other, so that two sessions of about 1.5 GB each run at once.

Results
-------

Every model and every pair passed against the derated block. Setup and hold agree exactly. What is left at the outputs is the tables' linear interpolation at the SDC's 5 fF, as in :doc:`views-1`.

.. list-table:: Pair against the derated block, largest difference of model less block, in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Latest clock-to-output
     - Earliest clock-to-output
   * - ``func``
     - SS
     - 0.00 (1,330 arcs)
     - 0.00 (1,324 arcs)
     - +0.13 (``fab_out_data[427]`` fall, 602.40 against 602.27)
     - +0.12 (``fab_out_data[214]`` rise, 531.47 against 531.35)
   * - ``func``
     - TT
     - 0.00
     - 0.00
     - +0.16 (``fab_out_data[214]`` fall)
     - +0.14 (``fab_out_data[427]`` fall)
   * - ``func``
     - FF
     - 0.00
     - 0.00
     - +0.15 (``fab_out_data[427]`` fall)
     - +0.14 (``fab_out_data[214]`` fall)
   * - ``shift``
     - SS
     - 0.00 (1,340 arcs)
     - 0.00 (1,336 arcs)
     - +0.13 (``fab_out_data[427]`` fall, 1,316 arcs)
     - +0.12 (``fab_out_data[214]`` rise)
   * - ``shift``
     - TT
     - 0.00
     - 0.00
     - +0.16 (``fab_out_data[214]`` fall)
     - +0.14 (``fab_out_data[427]`` fall)
   * - ``shift``
     - FF
     - 0.00
     - 0.00
     - +0.15 (``fab_out_data[427]`` fall)
     - +0.14 (``fab_out_data[214]`` fall)

.. code-block:: text

   views_model: rst_pix_n rise: hold against clk_ring dropped, the block does not check it
   views_model: 2676 setup and hold arcs from the block, 4 dropped, 6 clock tree arcs scaled by 0.95 and 1.05
   views_compare: shift FF: Clock to output, latest: 1316 arcs, largest difference +0.2 ps at fab_out_data[427] fall, 0 on one side only
   views_compare: shift FF: Clock to output, earliest: 1316 arcs, largest difference +0.1 ps at fab_out_data[214] fall, 0 on one side only
   views_compare: shift FF: passed (tolerance 1.0 ps on setup, hold, latest and earliest clock to output)
   views_check: timing views: passed: latest and early models of func and shift at SS, TT and FF with the LEF's pins, SDC of func and shift, SPEF at SS, TT and FF, sensor views

The ``shift`` models have clock-to-output arcs on all 658 outputs, ``scan_out`` among them, and setup and hold arcs on 666 of the 667 data inputs, all but ``scan_mode``, which is held at 1 (``func``: 642 outputs and 665 inputs). The latest model alone reads the earliest clock-to-output up to 97.3 ps late in ``func`` at SS (``pix_out_tdata[35]`` fall), 71.3 ps at TT and 55.4 ps at FF, and 115.8, 85.2 and 67.4 ps in ``shift`` (``scan_out``), since the pair now spans the early and the late derate.

In ``shift`` the hold arc of ``scan_en`` against ``clk_pix`` is 566.2 ps at SS, 433.7 ps at TT and 354.2 ps at FF. That is later than the mean ``clk_pix`` arrival of 558.9 ps at SS (:doc:`signoff-7`), from which the ``shift`` budget counts its minimum of 0, and the integration notes now tell the top to time ``scan_en`` against the models.

A top that derates globally also derates the models' cell arcs. The SS ``func`` pair read with ``set_timing_derate -early 0.95`` and ``-late 1.05`` gave a latest clock-to-output up to 40.3 ps later than the block's (``pix_out_tdata[25]`` fall) and an earliest up to 35.6 ps earlier, with setup and hold unchanged, since they are checks. With ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_lib_cells */cac_top]`` after that, it passed the comparison at 0.13 ps. The integration notes give the two lines.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - Commit 595aaab
     - Commit 51fcac8
   * - Models
     - ``func`` at SS, TT and FF, latest and early, without derates
     - ``func`` and ``shift`` at SS, TT and FF, latest and early, with the block's derates
   * - Pair against the derated block at SS (``func``)
     - setup -48.1, hold -38.1, latest -38.5, earliest +37.4 ps
     - setup 0.00, hold 0.00, latest +0.13, earliest +0.12 ps
   * - ``make views`` with ``VIEWS_SPEF``
     - 1,011 s
     - 986 s
   * - Setup and hold of the inputs in one session
     - 241 to 256 s
     - 17 to 34 s, two sessions side by side (10.1 and 13.8 s alone)
   * - Memory
     - 2.2 GB, one session at a time
     - 2.2 GB for the largest session, 3.1 GB for the two at once

Both runs shared the machine: the run at 595aaab with a test session of three threads beside it, the run at 51fcac8 with other work at a load of 5 to 11. The layout and the two constraint sessions take 3.3 minutes, and the models about 4 minutes for each corner, the two modes side by side. Three earlier runs of the derated models gave the same figures. At commit 366d32e, with the model's session and the block's side by side for each corner and mode, the run took 1,146 s. At commit 456209c, with the two constraint sessions side by side as well, it took 858 s, but reading the database twice at once took 4.3 GB, so commit 51fcac8 runs them one after the other again. The models of that run and of the record run are the same byte for byte.

Two abutted blocks
------------------

``scripts/views_top.sh`` read the derated SS and FF ``func`` models of the record run as two blocks abutted on their fabric links, with ``clk_fab`` propagated and no derates of its own (see :doc:`views-1` for the method). It passed at both corners. It reads the latest models alone, so it corrects hold by the models' earliest clock-to-output against the block's, now 69.2 to 78.1 ps at SS and 39.2 to 44.6 ps at FF, where the models of route 3, without derates, needed 18.5 to 26.8 and 9.6 to 14.0 ps.

.. code-block:: text

   views_top: FF: east +0 ps: words setup 704.0 (east/fab_in_valid), hold 118.8, corrected 75.2 (east/fab_in_data[501]); credits setup 781.3 (west/fab_crd_in[7]), hold 107.2, corrected 67.3 (west/fab_crd_in[6])
   views_top: FF: the links hold with the east block clocked from -67.3 to 75.2 ps against the west block

At SS the east block may be clocked from 186.2 ps early to 154.3 ps late, and at FF from 67.3 ps early to 75.2 ps late, which keeps the 8 ps of the integration notes with room to spare.

Bad inputs
----------

Each comparison that this change adds was seen to fail once. Each bad model was read by ``flow/views_ports.tcl`` and compared with the derated block's figures of the run at ``ef36f92`` (the same figures as the record run):

- The ``shift`` SS latest model with the ``cell_rise`` table of ``scan_out[3]`` raised by 2 ps: ``views_compare: shift SS: FAILED: output_max: scan_out[3] rise differs by +2.0 ps``.
- The ``shift`` FF pair with the early model's ``cell_fall`` table of ``fab_out_data[100]`` raised by 2 ps: ``FAILED: output_min: fab_out_data[100] fall differs by +2.0 ps``.
- The ``func`` SS latest model with the setup of ``fab_in_data[7]`` rise raised by 2 ps: ``FAILED: setup: fab_in_data[7] rise differs by +2.0 ps``.
- The ``shift`` TT latest model with the hold of ``scan_en`` fall raised by 2 ps against each clock: ``FAILED: hold: scan_en fall differs by +2.0 ps``. Read as a pair with the unchanged early model, it passed, because OpenSTA takes hold checks from the ``-min`` library. The early model raised in the same way fails the pair.
- The ``func`` SS pair written from figures without the hold of ``fab_in_data[7]`` rise, which ``scripts/views_model.py`` dropped beside its setup: ``FAILED: hold: fab_in_data[7] rise clk_fab only in the block``. The same figures without the setup instead stop ``scripts/views_model.py`` (``no setup figure for its rise edge against clk_fab``).
- ``scripts/views_model.py`` given an SDC without the global late derate stops: ``global derates {'early': 0.95}, expected one early and one late``.

``scripts/views.sh`` turns a failed comparison into a failure of the target at its end, as before. That path was not run end to end with a bad model.

What was not checked
--------------------

- The models' setup and hold come from the model's own session and the comparison's from the block's session, by the same procedure (``flow/views_arcs.tcl``) with the same timer. The comparison shows that the figures reach the Liberty files and are read back correctly, not that OpenSTA times the block correctly. The grouped search was held against the search for each input in ``shift`` at FF and in ``func`` at SS only.
- The clock tree arcs are used only by a top with an ideal clock, and the comparison propagates the clock, so their scaling is not compared.
- The comparison loads each output with 5 fF, and slews are not compared.
- ``make signoff`` has not run with these changes, nor sign-off's own ``shift`` timing with the constraints of commit 595aaab.
- The SRAM views are typical only, so their arcs in the models are estimates at SS and FF, derated by 10% like the block's.
