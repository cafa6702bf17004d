Specification
=============

Mainmast-CAC corrects lateral chromatic aberration in one UHD quadrant of an 8K120 camera processor. It takes 36-bit RGB pixels at one pixel per cycle, keeps six lines in SRAM and forms a 7 x 7 window around each pixel. It locates the red and blue edges in the window against green, blends the measured offset with a radial lens prediction, resamples red and blue at the corrected position and smooths the remaining colour difference with a joint bilateral filter. The block also carries the memory fabric's 585-bit feedthrough, a register ring client and a thermal and supply sensor. It is one flat block at 1.188 GHz, placed four times on the chip.

Ports, registers and packet formats are in :doc:`interface`. This page gives the data path bit-exactly, the pipeline, memories, clocks and resets. The reference model (``model/cac_model.py``) implements every formula here and is the arbiter where this text is unclear.

Frame geometry
--------------

A line is W = 3,856 pixels (x = 0 to 3,855), and a frame is H = ``FRAME_HEIGHT`` lines (y = 0 to H - 1). Pixel values are 12-bit unsigned per channel. P\ :sub:`c`\ (x, y) is channel c of input pixel (x, y). Outside the frame the nearest pixel is used: P\ :sub:`c`\ (x, y) = P\ :sub:`c`\ (clamp(x, 0, W - 1), clamp(y, 0, H - 1)).

All shifts below are arithmetic (floor for negative values), and clamp(v, lo, hi) limits v to the range.

Edge detector
-------------

The detector runs on two lines of seven pixels through the centre (x, y): the row (x + k, y) for the horizontal offset and the column (x, y + k) for the vertical one, k = -3 to 3. For each line and channel c:

- gradients g[i] = p[i + 1] - p[i - 1] for i = -2 to 2, and magnitudes a[i] = \|g[i]\|;
- the peak index k\ :sub:`c` is the i with the largest a[i]; on a tie, the first in the order 0, -1, 1, -2, 2 wins;
- for k\ :sub:`c` in -1 to 1, with l = a[k - 1], m = a[k], r = a[k + 1], d = 2m - l - r and n = r - l, the refinement is f = 0 if d = 0, else f = sign(n) floor((8\|n\| + d) / (2d)), which lies in -4 to 4; for k\ :sub:`c` = -2 or 2, f = 0;
- the peak position is q\ :sub:`c` = 8 k\ :sub:`c` + f in eighths of a pixel, and its strength is s\ :sub:`c` = a[k\ :sub:`c`].

For red (and likewise blue) the measured offset is meas = clamp(q\ :sub:`R` - q\ :sub:`G`, -16, 16) and the confidence is conf = min(15, min(s\ :sub:`R`, s\ :sub:`G`) >> 6). The row gives the x component and the column the y component, so the detector reports four offsets and four confidences.

Lens prediction
---------------

The prediction depends only on the pixel's position. With u = x - ``CENTER_X`` and v = y - ``CENTER_Y`` (14-bit signed), r2 = u\ :sup:`2` + v\ :sup:`2`, s = max(8, ``RADIUS_SHIFT``) and t = r2 >> (s - 8):

- idx = t >> 8 and frac = t & 255; if idx > 255, then idx = 255 and frac = 0;
- the table entry e = table[idx] holds mag = e[15:0] and slope = e[31:16], both signed;
- m = mag + ((slope x frac) >> 8), a 17-bit signed value;
- pred\ :sub:`x` = clamp((u x m) >> 16, -16, 16) and pred\ :sub:`y` = clamp((v x m) >> 16, -16, 16), in eighths.

Red uses ``LENS_RED`` and blue ``LENS_BLUE``. While ``tables_loaded`` is 0 every prediction is 0, because the table SRAMs power up with random contents.

Blend
-----

For each of the four components, with the detector's meas and conf and the prediction pred:

- alpha = min(16, (conf x ``BLEND_WEIGHT``) >> 3);
- o = clamp((alpha x meas + (16 - alpha) x pred + 8) >> 4, -16, 16).

The blended offset (o\ :sub:`x`, o\ :sub:`y`) of a channel is in eighths and lies in -2 to +2 pixels.

Resampler
---------

Red and blue are each resampled at (x + o\ :sub:`x` / 8, y + o\ :sub:`y` / 8) with a separable 4-tap filter. With i\ :sub:`x` = o\ :sub:`x` >> 3 and phase f\ :sub:`x` = o\ :sub:`x` & 7 (and likewise for y), the taps lie at i - 1, i, i + 1 and i + 2 from the centre, with these coefficients (Catmull-Rom, scaled to 128):

.. list-table::
   :header-rows: 1

   * - Phase
     - Tap i - 1
     - Tap i
     - Tap i + 1
     - Tap i + 2
   * - 0
     - 0
     - 128
     - 0
     - 0
   * - 1
     - -6
     - 123
     - 12
     - -1
   * - 2
     - -9
     - 111
     - 29
     - -3
   * - 3
     - -9
     - 93
     - 50
     - -6
   * - 4
     - -8
     - 72
     - 72
     - -8
   * - 5
     - -6
     - 50
     - 93
     - -9
   * - 6
     - -3
     - 29
     - 111
     - -9
   * - 7
     - -1
     - 12
     - 123
     - -6

The horizontal pass gives h[r] = sum over taps of K[f\ :sub:`x`][t] x P(x + i\ :sub:`x` - 1 + t, y + r) for the four rows r = i\ :sub:`y` - 1 to i\ :sub:`y` + 2. The vertical pass gives w = sum over taps of K[f\ :sub:`y`][t] x h[i\ :sub:`y` - 1 + t], and the result is clamp((w + 8192) >> 14, 0, 4095). At an offset of exactly +2 pixels the phase is 0, so the tap at +4, outside the window, has weight 0, and any value may stand there.

Smoother
--------

The smoother forms a weighted mean of the colour differences R - G and B - G over the centre and its neighbours (i, j) other than (0, 0), i = -h to h and j = -2 to 2, where h = (``SMOOTH_WIDTH`` - 1) / 2. ``SMOOTH_WIDTH`` is 3, set from the first synthesis (see runs/), so the neighbours span 3 columns and 5 rows.

Each neighbour takes red and blue at the centre's offset rounded to the whole pixel, so that the fringe that the resampler removed is not smoothed back in. For a channel with blended offset (o\ :sub:`x`, o\ :sub:`y`), r\ :sub:`x` = (o\ :sub:`x` + 4) >> 3 and r\ :sub:`y` = (o\ :sub:`y` + 4) >> 3, both in -2 to 2. Neighbour (i, j) then uses:

- the colour difference d = P\ :sub:`c`\ (x + i + r\ :sub:`x`, y + j + r\ :sub:`y`) - P\ :sub:`G`\ (x + i, y + j), where the row j + r\ :sub:`y` must lie in -3 to 3; a neighbour whose row falls outside is left out of that channel's sums;
- the weight w = (``SPATIAL``\ [\|i\|][\|j\|] x ``LUMA``\ [min(15, \|P\ :sub:`G`\ (x + i, y + j) - P\ :sub:`G`\ (x, y)\| >> ``LUM_SHIFT``)]) >> 8.

The centre has the weight w\ :sub:`c` = (``SPATIAL``\ [0][0] x ``LUMA``\ [0]) >> 8 and the difference d\ :sub:`c` = R' - P\ :sub:`G`\ (x, y), where R' is the resampled value. With num the sum of w x d and den the sum of w over the centre and the neighbours that are not left out:

- q = d\ :sub:`c` if den = 0, else q = sign(num) floor((2\|num\| + den) / (2 den));
- the output channel is clamp(P\ :sub:`G`\ (x, y) + q, 0, 4095).

Green leaves unchanged. The reset values of the weights are round(255 exp(-(a\ :sup:`2` + b\ :sup:`2`) / 4.5)) and round(255 exp(-k\ :sup:`2` / 32)):

.. list-table::
   :header-rows: 1

   * - ``SPATIAL``
     - b = 0
     - b = 1
     - b = 2
   * - a = 0
     - 255
     - 204
     - 105
   * - a = 1
     - 204
     - 164
     - 84
   * - a = 2
     - 105
     - 84
     - 43
   * - a = 3
     - 35
     - 28
     - 14

``LUMA``\ [0] to [15] reset to 255, 247, 225, 192, 155, 117, 83, 55, 35, 20, 11, 6, 3, 1, 1, 0.

Line buffers
------------

Six lines are held in twelve ``fakeram7_2048x39`` macros. Line buffer j (0 to 5) is a pair of macros addressed together: the even macro holds pixel 2k and the odd macro pixel 2k + 1 at address k (0 to 1,927). Each word is the 36-bit pixel and three even parity bits, one per colour: bit 36 over green, 37 over blue and 38 over red. Every write computes the parity afresh from the 36 data bits, in buffer 0 and along the cascade alike, and while ``parity_invert`` is 1 the written parity bits are inverted. During flush lines buffer 0 is written with whatever the input register holds, with its parity computed the same way.

The buffers form a cascade. Within a line, reads and writes alternate: in the cycle after beat 2k enters the input register every buffer reads address k, and three cycles later every buffer writes address k. Buffer 0 stores the incoming pair, and buffer j stores what buffer j - 1 read. Every read of a word therefore happens before any write to it. The cascade writes address 1,927 three cycles after the line's last beat enters the input register. Read data are registered next to the macro pins, and that register feeds the window, the next buffer's write data and the parity check.

Parity is checked only where a buffer holds real data. A flag for each buffer starts at 0 after reset. At the end of each complete line (real or flush), buffer 0's flag is set, and buffer j's flag is set if buffer j - 1's flag was already set when that line began. A line cut short by a protocol error sets no flag. An error while flushing ends the flush line at once, and it sets no flag. The parity error count grows, in each read cycle, by the number of macros of flagged buffers whose word fails the check.

The kit's behavioural model returns X after a cycle without a read and ORs writes into the array, so simulation uses the project's own model, which powers up with random contents.

Window and borders
------------------

The window holds the rows y - 3 to y + 3 around output row y. The incoming line is row y + 3, and buffer j holds row y + 2 - j. Rows outside the frame are replaced by the nearest real row, chosen once per line from the seven sources. After the last line of a frame the block runs three flush lines, each one measured line period after the one before, in which the cascade and window run as usual and the missing rows are replicated.

Columns enter the window one a cycle. After the last column of a line the entering column is held, so columns past 3,855 repeat column 3,855. When column 0 of a line enters, it is also copied into the older positions that are read left of column 0 (five for red and blue, three for green), one position a cycle as it moves, so columns left of 0 repeat column 0. The previous line must then have left the window, which sets the minimum horizontal blanking of 64 cycles.

The blended offset exists only after the detector and blend, so the resampler and the smoother take their pixels from positions of the same column shift register that lie that many columns behind the detector's centre. Red and blue are kept 11 columns wide there (x - 5 to x + 5), because the smoother's neighbours reach two columns and the rounded offset two more.

Pipeline and latency
--------------------

The pixel path has no stall. Output pixel (x, y) cannot be formed before input pixel (x + 5, y + 3) has arrived, which is three line periods and five cycles after input (x, y). ``LATENCY`` is the number of cycles from input beat (x, y + 3) to output beat (x, y), and must not exceed 64 (three line periods and 64 cycles). The table gives the cycle budget. Each unit's latency is exact, and the units are aligned by the window's column positions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Cycle of the beat's data
   * - Input register and checks
     - 1
     - 1
   * - Line buffer read, data register and pair to column
     - 3
     - 4
   * - Row replication into the window
     - 1
     - 5
   * - Window to the detector's centre (5 columns)
     - 5
     - 10
   * - Detector (``DETECT_LATENCY``)
     - 10
     - 20
   * - Blend (``BLEND_LATENCY``)
     - 2
     - 22
   * - Resampler (``RESAMPLE_LATENCY``), in parallel with the smoother
     - 6
     -
   * - Smoother (``SMOOTH_LATENCY``)
     - 24
     - 46
   * - Output register
     - 1
     - 47

``LATENCY`` is 47, which leaves 17 cycles for timing fixes. The lens prediction is computed from the pixel's coordinates ``LENS_LATENCY`` cycles ahead of the blend.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Line buffers
     - ``fakeram7_2048x39``
     - 12
     - Six lines of 1,928 pixel pairs, read and written on alternate cycles
   * - Lens tables
     - ``fakeram7_256x32``
     - 2
     - Red and blue, read every cycle of an output line, written between frames

Every macro sits behind a wrapper (``cac_sram_line``, ``cac_sram_lens``).

Size
----

The block is planned at about 101,000 standard cells, with the 14 SRAM macros and the sensor, at ``SMOOTH_WIDTH`` = 3. The requirements estimated about 50,000 cells (Requirements, Scope). That estimate assumed arithmetic shared between pixels, whereas the data path specified here forms every product in full for each pixel at 1.188 GHz, and the smoother alone takes more than a third of the block. Width 3 is the smallest width that the requirements accept, so the planned size is that of the function as specified, with nothing left out or added to meet the estimate.

The table gives each unit's size from a synthesis with the flow's settings that keeps the units apart (runs/synth-3). That synthesis cannot optimize across units, so its total is about 5% above the flow's flat synthesis of the same RTL, which gives 101,110 cells (runs/synth-2).

.. list-table::
   :header-rows: 1

   * - Unit
     - Standard cells
     - Flip-flops
   * - Input register and checks
     - 1,050
     - 205
   * - Line buffers (besides 12 macros)
     - 3,609
     - 737
   * - Window
     - 14,219
     - 5,388
   * - Edge detector
     - 13,298
     - 1,122
   * - Lens prediction (besides 2 macros)
     - 9,856
     - 604
   * - Blend and resampler
     - 19,833
     - 1,352
   * - Smoother
     - 36,978
     - 4,900
   * - Feedthrough
     - 2,369
     - 1,170
   * - Ring client and registers
     - 2,912
     - 455
   * - Output, crossings, reset synchronizers and clock gates
     - 2,391
     - 557
   * - Block, units kept apart
     - 106,515
     - 16,490

The locked ceiling of 100,000 cells stays, and sign-off's size check holds the synthesized netlist to 1.5 times it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup / hold uncertainty
     - Sinks
   * - ``clk_pix``
     - 841.75 ps
     - 10 ns
     - 25 / 8 ps
     - Pixel path and the 14 SRAMs
   * - ``clk_fab``
     - 1000 ps
     - 10 ns
     - 30 / 8 ps
     - Feedthrough registers
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - 300 / 8 ps
     - Ring client, register file, sensor

The clocks are mutually asynchronous. Signals cross only in ``cac_cdc``, through two-stage synchronizers (``cac_sync``): each reset into its peer domain, the shadow capture handshake and the pixel-domain request handshake. The multi-bit data of each handshake are held stable from the request until the acknowledge has been seen, so they are sampled without a synchronizer.

Shadow capture
  At each accepted start of frame the pixel domain raises a request. The ring domain stops writing the registers that the pixel path uses and answers with an acknowledge. When the pixel domain sees the acknowledge it copies the registers into its shadows and drops the request, and the ring domain then drops the acknowledge and resumes. The copy completes within about five ``clk_ring`` cycles, long before the first shadow is used three lines later. While the pixel domain sees the ring domain in reset, no capture starts and the shadows keep their values.

Pixel-domain request
  The ring client holds the request (a status read or a lens table write) with its address and data and raises a request. The pixel domain performs it, or refuses a table write outside the write window, places the status and data in a response register and raises an acknowledge. The ring client sends the response once it sees the acknowledge and drops the request.

The pixel path's registers are clocked through clock gates (``cac_clock_gate``), enabled from the first beat of a line (real or flush) until its last pixel has left the output register, that is for 3,856 + ``LATENCY`` cycles and a few more, and always while the pixel domain is in reset, so that a reset clears every gated register. The line buffer control, the lens table loader and the crossings are not gated. The feedthrough data registers are gated by the valid of the word that they load.

Every flip-flop has a synchronous reset or none, because the kit's scan flip-flops have no asynchronous reset. In ``shift`` mode ``scan_mode`` bypasses the reset synchronizers and ``scan_en`` enables every clock gate.

Feedthrough
-----------

The eastbound channel (576 data bits and valid) and the westbound credits (8 bits) each pass two register stages, the first next to the input edge and the second next to the output edge. The valid and credit stages are reset by the fabric domain reset, and the data stages have no reset. The delay is exactly two ``clk_fab`` cycles each way, as :doc:`interface` gives by sampling edge.

RTL freeze
----------

The RTL is frozen at commit 8439118. A later change to rtl/ needs a reason from a report, a review or a failing test, and the commit that makes it names that reason.
