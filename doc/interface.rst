Interface
=========

Mainmast-CAC has three clock domains, each with its own clock and reset port, and one scan interface. This page gives every port and register, the packet formats of the register ring and the outcome wherever two requests can meet on one resource. Numbers that a testbench needs are given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 8 54

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk_pix``
     - in
     - north
     -
     - Pixel clock, 841.75 ps (1.188 GHz)
   * - ``rst_pix_n``
     - in
     - north
     -
     - Pixel domain reset, active low, asynchronous at the port
   * - ``pix_in_tdata[35:0]``
     - in
     - north
     - ``clk_pix``
     - Input pixel, green in 11:0, blue in 23:12, red in 35:24
   * - ``pix_in_tvalid``
     - in
     - north
     - ``clk_pix``
     - Input beat valid (no ``tready``)
   * - ``pix_in_tuser``
     - in
     - north
     - ``clk_pix``
     - Start of frame, on the first beat of a frame
   * - ``pix_in_tlast``
     - in
     - north
     - ``clk_pix``
     - End of line, on the last beat of a line
   * - ``pix_out_tdata[35:0]``
     - out
     - south
     - ``clk_pix``
     - Corrected pixel, same bit order
   * - ``pix_out_tvalid``
     - out
     - south
     - ``clk_pix``
     - Output beat valid
   * - ``pix_out_tuser``
     - out
     - south
     - ``clk_pix``
     - Start of frame, on output pixel (0, 0)
   * - ``pix_out_tlast``
     - out
     - south
     - ``clk_pix``
     - End of line, on output pixel (3855, y)
   * - ``clk_fab``
     - in
     - west
     -
     - Fabric clock, 1000 ps
   * - ``rst_fab_n``
     - in
     - west
     -
     - Fabric domain reset, active low, asynchronous at the port
   * - ``fab_in_data[575:0]``
     - in
     - west
     - ``clk_fab``
     - Eastbound word (512 data, 64 ECC and sideband)
   * - ``fab_in_valid``
     - in
     - west
     - ``clk_fab``
     - Eastbound word valid
   * - ``fab_out_data[575:0]``
     - out
     - east
     - ``clk_fab``
     - Eastbound word, two cycles later, same bit order
   * - ``fab_out_valid``
     - out
     - east
     - ``clk_fab``
     - Eastbound word valid
   * - ``fab_crd_in[7:0]``
     - in
     - east
     - ``clk_fab``
     - Westbound credit return
   * - ``fab_crd_out[7:0]``
     - out
     - west
     - ``clk_fab``
     - Westbound credit return, two cycles later
   * - ``clk_ring``
     - in
     - north
     -
     - Register ring clock, 10 ns
   * - ``rst_ring_n``
     - in
     - north
     -
     - Ring domain reset, active low, asynchronous at the port
   * - ``ring_in_data[15:0]``
     - in
     - north
     - ``clk_ring``
     - Ring flit from the previous node
   * - ``ring_in_valid``
     - in
     - north
     - ``clk_ring``
     - Flit valid
   * - ``ring_in_sop``
     - in
     - north
     - ``clk_ring``
     - First flit of a packet
   * - ``ring_node_id[3:0]``
     - in
     - north
     - static
     - This node's number on the ring, 1 to 15, strapped at the chip level
   * - ``ring_out_data[15:0]``
     - out
     - north
     - ``clk_ring``
     - Ring flit to the next node
   * - ``ring_out_valid``
     - out
     - north
     - ``clk_ring``
     - Flit valid
   * - ``ring_out_sop``
     - out
     - north
     - ``clk_ring``
     - First flit of a packet
   * - ``scan_en``
     - in
     - north
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - north
     -
     - Test mode: reset synchronizers bypassed, scan outputs enabled
   * - ``scan_in[15:0]``
     - in
     - north
     -
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - south
     -
     - Scan chain outputs, 0 while ``scan_mode`` is 0

Data, user, last and sop inputs are ignored while their valid is 0.

The supplies are ``VDD`` (0.7 V), ``VSS`` and ``VDD_TS`` (0.7 V, sensor only), all on M9 bump pads.

Fabric bit *i* of ``fab_in_data`` and ``fab_out_data`` sits at the same height on the west and east edges, and so do the credit bits.

Resets
------

Each reset port is sampled by a two-stage synchronizer in its own domain and drives synchronous resets from there. The registers of the domain take their reset values at the third rising edge of its clock after the port falls, and hold them until the third rising edge after the port rises. Each reset is also passed, from its own synchronizer output, through a second synchronizer into the domain that it shares handshakes with (pixel and ring).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_pix_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - The ring domain must sample the pixel domain's reset at least once (two ``clk_ring`` edges after it asserts) and abandon its half of each handshake before the pixel domain leaves reset.
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - The ring domain's own synchronizer needs one full period to sample the port and one more to assert. The pixel domain sees the ring's internal reset within three ``clk_pix`` cycles and clears its half of each handshake long before the ring domain resumes.
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles (4 ns)
     - Two edges of synchronizer delay and one cycle of synchronous reset on the valid and credit stages.

The first transfer that a domain accepts after its reset rises at the port is the one presented at the third rising edge of its clock after the release (edges counted from the first edge at least 50 ps after the release). A transfer presented at an earlier edge is dropped. Outputs can still carry one transfer at the first two edges after the port falls.

While a domain is in reset, it accepts nothing from its ports, and its valid outputs are 0, except the ring forwarding stage (see below). The other domains keep running.

Pixel domain in reset
  Input beats are dropped. ``pix_out_tvalid``, ``pix_out_tuser`` and ``pix_out_tlast`` are 0. Status counters return to 0, and the shadow registers to their reset values. After the reset the input stage waits for the next start of frame. A pixel-domain request (a ``STATUS`` read or a lens table write) is answered with status ``01`` while the ring domain sees the pixel domain in reset, and no handshake is started. A request already in progress when the pixel reset comes is answered with status ``01`` too, and a lens table write so answered may or may not have been performed.

Fabric domain in reset
  Words and credits presented at ``fab_in_*`` and ``fab_crd_in`` are dropped, and ``fab_out_valid`` and ``fab_crd_out`` are 0. The data stages have no reset, so ``fab_out_data`` keeps its last value. The chip holds the fabric idle for four ``clk_fab`` cycles around a fabric reset, since words are dropped in it without notice.

Ring domain in reset
  The forwarding stage keeps running, so packets for other nodes pass through unchanged. A request addressed to this node that starts (``sop``) while the client is in reset is forwarded unanswered. A request whose header was consumed before the reset is discarded to its end (the next ``sop``), and no flit of it is forwarded. A response that has started is always sent to its end. A pixel-domain request that the ring reset cuts gets no response, and a lens table write so cut may or may not have been performed. The register file returns to its reset values. A start of frame that the pixel domain sees while the ring domain is in reset keeps the previous shadow registers.

Pixel stream
------------

A line is 3,856 beats with ``pix_in_tvalid`` high in every cycle, the last with ``pix_in_tlast``. A frame is ``FRAME_HEIGHT`` lines, the first beat of its first line with ``pix_in_tuser``. Between lines ``pix_in_tvalid`` is 0. Cycles are counted in rising edges of ``clk_pix``: a beat is presented at the edge that samples it, and an output beat leaves at the edge at which the receiver samples it.

.. list-table::
   :header-rows: 1

   * - Timing rule
     - Value
   * - Minimum line period (first beat to first beat)
     - 3,920 cycles (3,856 beats and 64 cycles of horizontal blanking)
   * - Flush lines after the last line of a frame
     - 3, each one measured line period after the one before
   * - Minimum time from the first beat of a frame's last line to the next start of frame
     - 3 measured line periods and 3,920 cycles
   * - Line period measured for the flush
     - the cycles between the first beats of the frame's last two lines, saturating at 65,535
   * - ``FRAME_HEIGHT``
     - 4 to 4,095; smaller values act as 4

The output carries the same frame, 3,856 beats a line and ``FRAME_HEIGHT`` lines, with ``pix_out_tuser`` on pixel (0, 0) and ``pix_out_tlast`` on the last pixel of each line. Output pixel (x, y) leaves exactly ``LATENCY`` cycles after the input beat (x, y + 3) was presented, where ``LATENCY`` is given in the specification. For y + 3 at or past the frame height, the flush line takes the place of that input line.

Protocol errors
^^^^^^^^^^^^^^^

The input stage is in one of five states: waiting for a start of frame, in a line, between lines, flushing, and frame done. Every offending beat or gap increments the protocol error counter once (saturating at 255), sets the sticky flag of every error kind that it meets in ``STATUS``, drops the offending beat and returns the input stage to waiting for a start of frame. Output beats that would leave at or after cycle t\ :sub:`e` + 4 are suppressed until the output's next start of frame, where t\ :sub:`e` is the cycle of the offending beat or gap. The current frame is abandoned and the line buffers are not cleared.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Error
     - Condition at the input port
   * - 19
     - Gap
     - ``pix_in_tvalid`` is 0 inside a line
   * - 20
     - Line length
     - ``pix_in_tlast`` on beat x < 3,855, or missing on beat 3,855. Outside a line every beat counts as beat 0, except a beat without ``pix_in_tuser`` in the waiting state, which is dropped silently.
   * - 21
     - Early start of frame
     - ``pix_in_tuser`` inside a line, between the lines of a frame, while flushing, or less than 3,920 cycles after the last line start
   * - 22
     - Short blanking
     - a beat without ``pix_in_tuser`` begins a line less than 3,920 cycles after the previous one began
   * - 23
     - Extra line
     - a beat without ``pix_in_tuser`` while flushing or after the frame is done

While the input stage waits for a start of frame, beats without ``pix_in_tuser`` are dropped silently. This is the state after reset and after an error.

Feedthrough
-----------

A word that the first stage samples from ``fab_in_data`` and ``fab_in_valid`` at rising edge *n* of ``clk_fab`` is sampled by the second stage at edge *n* + 1, is on ``fab_out_*`` from just after edge *n* + 1 and is sampled by the neighbour at edge *n* + 2. Credits travel westward from ``fab_crd_in`` to ``fab_crd_out`` in the same way. The data registers load only with a valid word, so ``fab_out_data`` holds the last valid word between words.

Register ring
-------------

The ring carries 16-bit flits. A packet starts with a header flit marked by ``sop``, and its flits follow in consecutive cycles with no empty cycle between them. The client keeps that rule for every packet that it forwards or sends. The client forwards every flit that it does not consume one cycle after it arrives, so the ring keeps its order. It consumes a request addressed to ``ring_node_id``, performs it and sends a response of three flits. It takes one request at a time. The client is busy from the edge at which a request's header is sampled up to, but not including, the edge at which the next node samples the last flit of its response. A request cut short ends the busy time at the header that cuts it. A request for this node whose header is sampled while the client is busy is forwarded unanswered, as is one whose header is sampled while the client is in reset.

Packet formats
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Content
   * - Request header
     - 15:12
     - Destination node
   * -
     - 11:10
     - ``00`` read, ``01`` write (``10`` and ``11`` are responses)
   * -
     - 9:0
     - Word address
   * - Write data
     - 15:0
     - Data bits 15:0, then a second flit with bits 31:16
   * - Response header
     - 15:12
     - ``0000``, the ring master
   * -
     - 11:10
     - ``10`` read response, ``11`` write response
   * -
     - 9:8
     - Status: ``00`` done, ``01`` pixel domain in reset, ``10`` lens table busy, ``11`` address not writable or not readable
   * -
     - 7:4
     - ``ring_node_id``
   * -
     - 3:0
     - ``0000``
   * - Response data
     - 15:0
     - Read data bits 15:0, then bits 31:16 (0 for a write or an error)

A read request is the header alone. A write request is the header and two data flits. A request that the next ``sop`` cuts short is discarded without a response, and flits of a request beyond its length are discarded.

A response is sent whole in three consecutive cycles. It starts only where the ring is between packets: in a cycle in which the flit that would be forwarded is empty, consumed or a header. Flits that arrive while the response is sent wait in a bypass buffer of three flits and follow it in order. The next response starts only once that buffer is empty. The buffer drains in cycles in which no flit arrives or the arriving flit is consumed.

Power-up
^^^^^^^^

The forwarding stage, the bypass buffer and the response sender have no reset, so after power-up the client can send flits that no node sent. This ends at the latest seven cycles after the ring input is first idle, and the chip holds every node in reset until then.

Registers
^^^^^^^^^

Registers are 32 bits wide, and bits that the table does not name read as 0. The pixel path uses shadow copies, which it takes at each start of frame through a request and acknowledge handshake with the ring domain (see the specification). A register write acts from a frame if its last request flit is sampled at ``ring_in`` at least two ``clk_ring`` cycles before the frame's first beat is presented, and from the next frame if it is sampled more than six ``clk_ring`` cycles after it. In between it acts from either frame. ``parity_invert`` is the exception: it passes through a synchronizer and acts on every line buffer write from the fourth ``clk_pix`` cycle after the write's response has been sent, so that you can set it in the blanking before a frame and have it cover the whole frame with its flush lines.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0xCAC00100
     - Block identifier and version
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``tables_loaded``, 1 ``parity_invert``, 2 ``sensor_enable``, 3 ``sensor_select`` (0 thermal, 1 supply)
   * - 0x002
     - ``FRAME_HEIGHT``
     - RW
     - 2160
     - 11:0 lines a frame
   * - 0x003
     - ``CENTER_X``
     - RW
     - 1928
     - 12:0 optical centre column, two's complement
   * - 0x004
     - ``CENTER_Y``
     - RW
     - 1080
     - 12:0 optical centre row, two's complement
   * - 0x005
     - ``RADIUS_SHIFT``
     - RW
     - 15
     - 4:0 squared-radius scale; values below 8 act as 8
   * - 0x006
     - ``BLEND_WEIGHT``
     - RW
     - 9
     - 3:0 weight of the measured offset
   * - 0x007
     - ``LUM_SHIFT``
     - RW
     - 4
     - 3:0 luminance difference scale of the smoother
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - 18:0 parity error count, 23:19 sticky error flags, 31:24 protocol error count (pixel domain)
   * - 0x009
     - ``SENSOR``
     - R
     - 0
     - 11:0 sensor code, sampled at every ``clk_ring`` edge while ``sensor_enable`` is 1
   * - 0x010 + 3a + b
     - ``SPATIAL[a][b]``
     - RW
     - see specification
     - 7:0 smoother weight for a column distance a (0 to 3) and row distance b (0 to 2)
   * - 0x020 + k
     - ``LUMA[k]``
     - RW
     - see specification
     - 7:0 smoother weight for luminance difference class k (0 to 15)
   * - 0x100 + i
     - ``LENS_RED[i]``
     - W
     -
     - Red lens table entry i: 15:0 magnification error, 31:16 slope
   * - 0x200 + i
     - ``LENS_BLUE[i]``
     - W
     -
     - Blue lens table entry i, same fields

A read of ``STATUS`` and a write of a lens table entry are pixel-domain requests. They cross to the pixel domain, and while the ring domain sees the pixel domain in reset they are answered at once with status ``01``. A lens table entry is written only while the pixel path is idle: from the cycle after the frame's last output pixel has left to the next accepted start of frame, or from the end of the pixel reset to the first start of frame. A frame abandoned by a protocol error before the end of its third flush line keeps the window shut until a later frame's last output pixel has left, or until a pixel reset. An error after the third flush line has ended does not change the window: it opens in the cycle after the frame's last output pixel would have left, as for a complete frame, and stays open until the next accepted start of frame. A start of frame refused as a protocol error leaves the window as it was, also once the window has opened. A write that arrives in the pixel domain outside that window is not performed and is answered with status ``10``. A write that meets a start of frame is either performed before the frame or refused, and the response says which. Reads of a lens table address, writes of ``ID``, ``STATUS`` and ``SENSOR``, and every other address are answered with status ``11`` and change nothing.

The counters in ``STATUS`` saturate (at 524,287 and 255) and return to 0 only at a pixel reset. The parity error count grows by the number of line buffer macros whose read word fails its parity check in each read cycle (0 to 12). A word is checked only once the buffer has been written with a whole line of real data since reset (see the specification).

Sensor
------

The thermal and supply sensor ``cac_tsense`` is a 14 x 14 um black box clocked by ``clk_ring``. ``EN`` and ``SEL`` come from ``CONTROL`` bits 2 and 3, and ``CODE`` is sampled into ``SENSOR`` at every ``clk_ring`` edge while ``EN`` is 1. The behavioural model returns 0x7A3 for temperature and 0x9C4 for supply from the second edge after ``EN`` rises, and 0 while ``EN`` is 0.

Scan
----

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and every clock runs at 100 MHz. Every flip-flop is on one of sixteen chains, and no chain mixes clock domains. The chains invert, because the scan flip-flop has only an inverting output: ``scan_out[i]`` shows ``scan_in[i]`` inverted once for every flip-flop on the chain. With ``scan_mode`` at 0 the reset synchronizers work normally and ``scan_out`` is 0.
