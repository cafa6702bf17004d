Verification
============

Mainmast-CAC is verified at three levels. Unit benches (``tests/unit/``) drive single RTL units, the top-level testbench (``tb/``) drives ``cac_top`` through its ports with all three clocks running, and netlist simulations (``tests/netlist/``) check the final layout's netlist for what the top-level testbench cannot see there. The reference model (``model/cac_model.py``) gives every expected output pixel. This page tells you how the top-level testbench works, which run covers each reset case of the interface, and how the netlist checks confirm the two-cycle feedthrough.

Top-level testbench
-------------------

The testbench ``cac_tb`` runs the three clocks at their functional periods with a random phase between them and straps the block to a random node number. Every run keeps the three interfaces busy at once:

- The pixel stream plays a case from ``tests/cases`` (written by ``model/gen_cases.py``), and every output beat is compared with the model's pixel and with the cycle in which it is due, ``LATENCY`` cycles after its input beat.
- A register ring master sends requests to the block among packets for other nodes, and a ring model checks every flit that leaves, in order, and every response.
- The fabric side presents a word and a credit in most cycles, and every value at ``fab_out_*`` is checked against what was presented two edges earlier, or against a drop where a fabric reset falls between.

A run passes when its last line is ``BENCH PASS``. Each run has a watchdog. The runs are listed in ``tb/runs.txt``, and the sign-off command runs the first twelve (its limit) from ``design.json`` on the RTL and on the synthesized and final netlists. The two ``power_up`` runs are listed in ``signoff/cac.toml`` as an extra bench, which the sign-off command's coverage and mutant checks run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Run
     - What it does
     - Time (s)
   * - ``test=workload``
     - Two natural frames at the workload's timing; prints the pixel rate, latency and feedthrough figures
     - 1.1
   * - ``test=fringe``
     - A frame of fringe regions, offsets up to two pixels either way, registers rewritten in mid-frame
     - 1.0
   * - ``test=tables``
     - A frame without lens tables, then tables loaded; a table write swept across a start of frame
     - 1.4
   * - ``test=parity``
     - Parity inverted on one frame, then up to the count's ceiling
     - 2.2
   * - ``test=weights``
     - Non-default smoother weights and lens settings
     - 0.9
   * - ``test=minimum``
     - Minimum line period and vertical blanking
     - 0.9
   * - ``test=protocol``
     - Every protocol error kind, and ``FRAME_HEIGHT`` below 4
     - 4.2
   * - ``test=reset_pixel``
     - Pixel resets in mid-frame, at the minimum length, in each cycle of a handshake and around its end
     - 2.2
   * - ``test=reset_ring``
     - Ring resets around starts of frame, requests and passing packets
     - 1.8
   * - ``test=reset_all``
     - Fabric resets in traffic, then all three resets together at their minimum lengths
     - 0.9
   * - ``test=random_start``
     - Random power-up state and random inputs while the resets are held, released one by one
     - 0.7
   * - ``test=ring``
     - Every register, unreadable and unwritable addresses, busy client, cut requests, trains of packets
     - 0.3
   * - ``test=power_up`` (random and all-ones start)
     - Every reset at its minimum length from power-up, first accesses at each edge after release, then a frame
     - 0.6 and 0.7

To run the testbench on the RTL, use ``make bench``, or ``tb/run_bench.sh reset`` for the runs whose arguments contain ``reset``. ``BENCH_BUILD`` moves the build folder. Verilator compiles the bench into one large C++ file, which takes 10 to 30 minutes, and the runs then take a few seconds each. The times above are from one pass of ``tb/runs.txt`` on the frozen RTL, three runs at a time on a shared machine, in which all fourteen runs passed. The twelve runs of ``design.json`` took 17.5 s together, within the sign-off command's 40 s.

Reset tests
-----------

The interface defines each reset by its minimum low time (four ``clk_ring`` cycles for ``rst_pix_n`` and ``rst_ring_n``, four ``clk_fab`` cycles for ``rst_fab_n``) and by edges: a domain's registers take their reset values at the third rising edge of its clock after the port falls, and the first transfer that it accepts after the port rises is the one presented at the third rising edge. The testbench holds each reset port low for a stated range of sampling edges, so every expectation below is set by edge counts and not by delays.

Each reset case of the specification is run as shown here. A pixel reset of minimum length is 48 ``clk_pix`` cycles (40.4 ns). At power-up the ring reset is held for eight ``clk_ring`` cycles, because the chip must hold it until seven cycles after the ring input is first idle.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Case
     - ``rst_pix_n``
     - ``rst_fab_n``
     - ``rst_ring_n``
   * - Alone, in mid-traffic
     - ``reset_pixel``: 2 us in mid-frame with ring requests answered 01 during it and fabric traffic running
     - ``reset_all``: four resets of 4 to 12 cycles during a frame, among words and credits in every cycle
     - ``reset_ring``: 100 cycles over a start of frame, among passing packets
   * - Access in the first cycles after the reset ends
     - ``reset_pixel``, ``power_up``: starts of frame at the last edge in reset and the first two after it are dropped, the one at the third edge is taken. ``reset_pixel``: STATUS reads and lens table writes completed at each ``clk_ring`` edge from three before to eight after the release
     - ``reset_all``, ``power_up``: a word and a credit at every edge from three before the fall to five after the release, each checked as delivered or dropped
     - ``reset_ring``, ``reset_all``, ``power_up``: reads at the second and third edge after release; ``reset_ring``: release at each flit of a passing packet and of a write
   * - Minimum length, alone
     - ``reset_pixel``: before a frame that starts at the first edge accepted, and in every trial of the handshake sweeps
     - ``reset_all``: the first fabric reset of the frame is exactly four cycles
     - ``reset_ring``: every reset of its sweeps is four to six cycles
   * - Minimum length, together
     - ``reset_all``: all three fall together at their minimum lengths; ``power_up``: all three from power-up
     - as for ``rst_pix_n``
     - as for ``rst_pix_n``
   * - From a random start
     - ``random_start``, ``power_up`` (random and all-ones starts); on netlists every run from three random starts and all ones (sign-off gate simulation) and the four-state simulation
     - as for ``rst_pix_n``
     - as for ``rst_pix_n``
   * - In each cycle of a transfer between clocks
     - ``reset_pixel``: the reset acting in each of the 100 ``clk_pix`` cycles after a start of frame (shadow capture), and falling in each ``clk_pix`` cycle of a STATUS read and of a lens table write; ``cac_cdc`` unit bench
     - No transfer crosses into or out of the fabric domain
     - ``reset_ring``: falling at each ``clk_ring`` edge from four before to eight after a start of frame (shadow capture), and from three before to 16 after the header of a read, a write, a STATUS read and a lens table write; ``cac_cdc`` unit bench

The checks after a reset are the same in every run: outputs and the ring model as above, ``STATUS`` cleared after a pixel reset, every register back at its reset value after a ring reset, and a whole frame against the model at the end of each run. A shadow capture that a reset left open would hold every later register write, so each trial of the capture sweep writes ``CENTER_X`` and reads it back. The sweep around the end of a pixel reset counts from the edge at which a request's last flit is sampled (the header of a read, the second data flit of a write), since the request is complete only then. It requires 01 for a request completed while the port is still low and 00 for one completed from the third ``clk_ring`` edge after the first edge that follows the release, since the ring domain sees the pixel domain through two synchronizers, and it requires that the answers never go back from 00 to 01. On the RTL the answer changes between the first and the second edge after the release, for reads and writes alike.

The unit bench ``tests/unit/cdc_tb.sv`` drives ``cac_cdc`` alone with a reset of minimum length every 1.7 ns across each handshake (capture, table write inside and outside the window, STATUS read), for each of the two resets, and then checks that both halves complete a clean capture and request.

Feedthrough on the final netlist
--------------------------------

The specification requires exactly two ``clk_fab`` cycles on each of the 585 feedthrough bits (576 data, valid and 8 credits), on the RTL and on the final netlist. The top-level testbench checks every word in every run, and the sign-off gate simulation runs it on the final netlist. Its words carry their own number in bits 31:0, however, and no run sends more than about 170,000 words, so data bits 18 to 31 are 0 in every word and a wrong delay on them would pass. ``tests/netlist/run_feedthrough.sh`` closes that gap on a netlist:

.. code-block:: text

   tests/netlist/run_feedthrough.sh build/cac/results/asap7/cac/base/6_final.v

It simulates the netlist in Icarus with the ASAP7 cell models (typical corner, no delay), with ``clk_pix`` and ``clk_ring`` stopped and their resets held. After a fabric reset of four cycles it sends 720 words back to back (every bit toggling in each cycle, then a single one walking across all 576 bits, then random words) and 512 cycles of random valids and credits. For each bit it finds every delay from 0 to 6 cycles at which the output follows the input, and it passes only if that delay is 2 and no other, for every bit, and if the data holds the last valid word between words. ``make signoff`` runs it on the final netlist beside the other own checks.

On the final netlist of route 2 (runs/route-2) it passed in 29 s:

.. code-block:: text

   result: fab_out_data 576 of 576 bits, fab_crd_out 8 of 8 bits and fab_out_valid are exactly 2 cycles behind
   result: fab_out_data held the last word through 265 cycles without a valid word
   bench: all 585 feedthrough bits exactly 2 clk_fab cycles

Timed register pins
-------------------

The scan flush and the netlist simulations run without delays, so they say nothing of the timing of the scan paths. ``scripts/check_timed_pins.sh`` holds the constraints to cover every register instead. It reads a database in OpenROAD with the typical corner's Liberty, once for each mode, and fails on any flip-flop D pin or SRAM or sensor data pin without a setup path in ``func``, on any scan flip-flop SI pin without a setup and a hold path in ``shift``, and on any clock gate enable without both in either mode. ``make signoff`` runs it on the final database, and CI on the placed one:

.. code-block:: text

   scripts/check_timed_pins.sh build/cac/results/asap7/cac/base/6_final.odb

A clock gate whose clock arc the timer disables under case analysis leaves the registers behind it without a timed path and without any warning from ``check_setup``. That hid most of the ``shift`` paths of release 1.0 (runs/shift-1).

Faults seen by the new checks
-----------------------------

Each new check was seen to fail once on a bad input. The RTL faults were planted in a scratch copy of the RTL, each behind its own plusarg, and the runs were repeated with each plusarg on. Without a plusarg the scratch copy passed the same runs. The RTL itself is unchanged. The last two rows come from one build of a scratch copy of the current RTL, in which all fourteen runs of ``tb/runs.txt`` were repeated with each plusarg. The clock-gate fault of the row above them was planted again in that build (pixel path clock enable held low through the pixel reset), and no run caught it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - Feedthrough on the netlist
     - ``run_feedthrough.sh --fault skip``: the second stage behind ``fab_out_data[300]`` takes the first stage's input
     - ``bit fab_out_data[300]: delay 1 cycles, expected 2``, FAIL
   * - Feedthrough on the netlist
     - Testbench expecting 3 cycles
     - all 585 bits reported at 2 cycles, FAIL
   * - Timed register pins (``scripts/check_timed_pins.sh``)
     - The shift constraints of release 1.0, with ``scan_en`` held at 1, on the final layout of release 1.0
     - ``RESULT FAIL judged=15899 missing=13357`` in ``shift``, FAIL. With ``scan_en`` free it passes (runs/shift-1)
   * - Driver check of the routed repair (``flow/check_drivers.tcl``)
     - The repaired database of runs/eco-1, in which 27 slow nets were split with their driver behind the new buffer
     - ``the repair left 54 nets without exactly one driver`` (27 without a driver, 27 with two), FAIL. On the routed database of route 4 it passes with none
   * - ``reset_all``: first fabric reset exactly four cycles
     - Fabric reset ignored unless the port stays low for five cycles (``cac_fabric``)
     - ``fab_out_valid 1 at edge 72448, expected 0`` in the four-cycle reset, FAIL
   * - ``reset_pixel``: pixel reset in each cycle of a shadow capture
     - The ring domain drops the capture acknowledge only when it sees the request fall outside a pixel reset (``cac_cdc``)
     - ``write 003 got no response`` in this phase, FAIL; the older sweeps of the run passed with this fault
   * - ``reset_pixel``: requests around the end of a pixel reset
     - The ring domain sees the pixel reset four ``clk_ring`` cycles longer (``cac_cdc``)
     - STATUS reads completed 3 and 4 edges and a lens table write 3 edges after the first edge answered 01, FAIL
   * - ``reset_pixel``: starts of frame from the last edge in reset
     - Pixel reset synchronizer one stage short (``cac_top``)
     - the frame after the minimum reset is lost and ``STATUS`` shows an early start of frame, FAIL
   * - ``reset_ring``: ring reset from four edges before to eight after a start of frame
     - The pixel domain keeps its capture request through a ring reset (``cac_cdc``)
     - the frame after the sweep shows other pixels than the model, FAIL
   * - ``power_up``: first start of frame after a reset from power-up
     - Pixel reset synchronizer one stage short (``cac_top``)
     - ``STATUS is 01200000, expected 01080000`` (an early start of frame in place of a gap), FAIL
   * - ``power_up`` and ``random_start``: random start
     - Pixel path clock gates closed during the reset (``cac_input``)
     - PASS, not caught: the valid flags of the pixel path are in ungated registers, so the random data left in the gated ones never reaches an output
   * - ``power_up`` and ``random_start``: random start
     - Parity error count of ``STATUS`` left out of the pixel reset (``cac_linebuf``)
     - ``random_start``: ``STATUS is 00051d70, expected 00000000``. ``power_up``: ``STATUS is 010d527a, expected 01080000`` from the random start and ``010fffff`` from all ones. FAIL in all three, and the eleven runs from the all-zero start passed, since the count powers up at its reset value there
   * - ``power_up`` and ``random_start``: random start
     - ``SENSOR`` register left out of the ring reset (``cac_ring``)
     - ``power_up`` from the random start: ``read 009 returned 000007a3, expected 00000000``, FAIL. ``random_start`` and ``power_up`` from all ones: PASS, not caught. ``CONTROL`` powered up with the sensor enabled in all three runs, so the register sampled the sensor before the reset cleared ``CONTROL``, and the sensor reads 0 until it has settled

Open points
-----------

- After a frame that a protocol error abandons, a lens table write can be refused with status 10 although the pixel path is idle (the write window is given in the interface, Registers). ``power_up`` resets the pixel domain again before it loads the tables for this reason.
- Which frame a register write acts from near a start of frame is not tested (design review C2).
- The testbench sees a shadow capture that a reset cut only through later register writes and the next frame. It cannot read the shadow registers.
- The random starts are seen to fail on power-up contents that reach ``STATUS``, but not on those left in the gated registers of the pixel path, and on an unreset ``SENSOR`` register only when the sensor has settled before the reset, as in one of the three random-start runs.
- The sign-off command runs the two ``power_up`` runs only in its coverage and mutant checks, not on the netlists.
- The feedthrough simulation stops ``clk_pix`` and ``clk_ring`` and uses cells without delay. Timing of the feedthrough is left to the sign-off timing checks.
- The ``cac_cdc`` unit bench moves its reset in steps of 1.7 ns, which is every second ``clk_pix`` cycle. The top-level runs sweep every ``clk_pix`` cycle for the pixel reset.
