// Pixel stream, case data and output checks

  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_HEIGHT = 16;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_GAP = 1;
  localparam int ERROR_EARLY_LAST = 2;
  localparam int ERROR_MISSING_LAST = 3;
  localparam int ERROR_USER_IN_LINE = 4;
  localparam int ERROR_USER_AT_LINE = 5;
  localparam int ERROR_SHORT_BLANKING = 6;

  localparam int FLAG_GAP = 0;
  localparam int FLAG_LENGTH = 1;
  localparam int FLAG_EARLY_START = 2;
  localparam int FLAG_SHORT_BLANKING = 3;
  localparam int FLAG_EXTRA_LINE = 4;

  // Case data, with a top bit that stays set where the file gave no word
  logic [36:0] case_input [CASE_WORDS];
  logic [36:0] case_expected [CASE_WORDS];
  logic [48:0] case_setup [4096];
  logic [32:0] case_meta [64];
  string case_name = "";
  int case_frames = 0;
  int case_height = 0;
  int case_period = 0;
  int case_gap = 0;
  int case_protocol_errors = 0;
  int case_setup_count = 0;

  // Expected frames at the output
  int frame_case [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_period [MAX_FRAMES];
  longint frame_line [MAX_FRAMES][MAX_HEIGHT];
  longint frame_flush_period [MAX_FRAMES];
  longint frame_cutoff [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_mismatches [MAX_FRAMES];
  longint frame_start_edge [MAX_FRAMES];
  int frame_total = 0;
  int monitor_frame = 0;
  int monitor_index = 0;

  // Output statistics
  logic pixel_port [HISTORY];
  longint pixel_check_from = 4;
  longint pixel_line_first = 0;
  real pixel_rate_min = 2.0;
  longint latency_excess_min = NEVER;
  longint latency_excess_max = -NEVER;
  longint pixels_checked = 0;
  int pixel_lines_measured = 0;
  bit scan_reported = 1'b0;

  // Input side
  longint pixel_last_line_start = 0;
  longint frame_abandon_edge = NEVER;
  bit pixel_random_mode = 1'b0;

  // Expected STATUS
  int expected_protocol_count = 0;
  logic [4:0] expected_flags = '0;

  initial
    for (int i = 0; i < HISTORY; i++)
      pixel_port[i] = 1'b0;

  always @(posedge clk_pix)
    pixel_port[slot(pix_edge)] = rst_pix_n;

  always @(negedge clk_pix)
    if (clocks_running) begin
      rst_pix_n = !(pix_edge + 1 >= pixel_reset_fall && pix_edge + 1 < pixel_reset_rise);
      pixel_monitor(pix_edge + 1);
    end

  function automatic bit file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int pixels;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_input[i]) begin
      case_input[i] = {1'b1, 36'h0};
      case_expected[i] = {1'b1, 36'h0};
    end
    foreach (case_setup[i])
      case_setup[i] = {1'b1, 48'h0};
    foreach (case_meta[i])
      case_meta[i] = {1'b1, 32'h0};

    if (!file_present({folder, "setup.hex"}) || !file_present({folder, "input.hex"}) ||
        !file_present({folder, "expected.hex"}) || !file_present({folder, "meta.hex"})) begin
      fail($sformatf("case %s: a file is missing in %s", name, folder));
      return 1'b0;
    end
    $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "meta.hex"}, case_meta);

    if (case_meta[4][32]) begin
      fail($sformatf("case %s: meta.hex is too short", name));
      return 1'b0;
    end
    case_frames = int'(case_meta[0][31:0]);
    case_height = int'(case_meta[1][31:0]);
    case_period = int'(case_meta[2][31:0]);
    case_gap = int'(case_meta[3][31:0]);
    case_protocol_errors = int'(case_meta[4][31:0]);
    if (case_frames < 1 || case_frames > 8 || case_height < 4 || case_height > MAX_HEIGHT || case_meta[4 + case_frames][32]) begin
      fail($sformatf("case %s: meta.hex gives %0d frames of %0d lines, which this bench cannot run", name, case_frames, case_height));
      return 1'b0;
    end
    if (case_period < MIN_LINE_PERIOD || case_gap < 3 * case_period + MIN_LINE_PERIOD)
      fail($sformatf("case %s: line period %0d or frame gap %0d breaks the interface rules", name, case_period, case_gap));

    pixels = case_frames * case_height * LINE_WIDTH;
    if (pixels > CASE_WORDS - 1 || case_input[pixels - 1][36] || !case_input[pixels][36] ||
        case_expected[pixels - 1][36] || !case_expected[pixels][36]) begin
      fail($sformatf("case %s: input.hex or expected.hex does not hold exactly %0d pixels", name, pixels));
      return 1'b0;
    end

    case_setup_count = 0;
    while (case_setup_count < 4095 && !case_setup[case_setup_count][48] && case_setup[case_setup_count][47:44] != 4'hF)
      case_setup_count++;
    if (case_setup[case_setup_count][48] || case_setup[case_setup_count][47:44] != 4'hF) begin
      fail($sformatf("case %s: setup.hex does not end with a frame F word", name));
      return 1'b0;
    end
    note($sformatf("case %s: %0d frames of %0d lines, line period %0d, next frame %0d cycles after the last line, %0d register writes",
                   name, case_frames, case_height, case_period, case_gap, case_setup_count));
    return 1'b1;
  endfunction

  // STATUS holds the parity error count saturated to 19 bits
  function automatic int case_parity_count(int frame);
    return case_meta[5 + frame][31:0] > 32'h7FFFF ? 32'h7FFFF : int'(case_meta[5 + frame][31:0]);
  endfunction

  // Edge at which the next block samples output pixel index of frame d
  function automatic longint frame_schedule(int d, int index);
    int row;
    int height;
    longint base;
    row = index / LINE_WIDTH + 3;
    height = frame_height[d];
    if (row < height) begin
      base = frame_line[d][row];
    end else begin
      if (frame_line[d][height - 1] == NEVER || frame_flush_period[d] == NEVER)
        return NEVER;
      base = frame_line[d][height - 1] + longint'(row - height + 1) * frame_flush_period[d];
    end
    if (base == NEVER)
      return NEVER;
    return base + index % LINE_WIDTH + LATENCY;
  endfunction

  function automatic void frame_report(int d);
    string cut;
    cut = frame_cutoff[d] == NEVER ? "" : $sformatf(", cut from edge %0d", frame_cutoff[d]);
    note($sformatf("output frame %0d (case frame %0d): %0d pixels, %0d mismatches%s",
                   d, frame_case[d], frame_beats[d], frame_mismatches[d], cut));
  endfunction

  // Retire frames whose output is complete and report beats that never came
  function automatic void pixel_retire(longint now);
    int d;
    longint due;
    int total;
    while (monitor_frame < frame_total) begin
      d = monitor_frame;
      total = frame_height[d] * LINE_WIDTH;
      if (monitor_index < total) begin
        due = frame_schedule(d, monitor_index);
        if (due < frame_cutoff[d] && due != NEVER && due + 8 < now) begin
          fail($sformatf("pixel: frame %0d pixel (%0d, %0d) due at edge %0d never came",
                         d, monitor_index % LINE_WIDTH, monitor_index / LINE_WIDTH, due));
          frame_mismatches[d]++;
          monitor_index = (monitor_index / LINE_WIDTH + 1) * LINE_WIDTH;
          continue;
        end
        if (!(due >= frame_cutoff[d] && now >= frame_cutoff[d]))
          break;
      end
      frame_report(d);
      monitor_frame++;
      monitor_index = 0;
    end
  endfunction

  function automatic void pixel_check_beat(longint now);
    int d;
    int x;
    int y;
    longint due;
    longint excess;
    logic [35:0] expected;

    if (monitor_frame >= frame_total) begin
      fail($sformatf("pixel: unexpected output beat at edge %0d (data %h, tuser %b, tlast %b)",
                     now, pix_out_tdata, pix_out_tuser, pix_out_tlast));
      return;
    end
    d = monitor_frame;
    x = monitor_index % LINE_WIDTH;
    y = monitor_index / LINE_WIDTH;
    due = frame_schedule(d, monitor_index);
    expected = case_expected[frame_case[d] * frame_height[d] * LINE_WIDTH + monitor_index][35:0];

    if (due >= frame_cutoff[d])
      fail($sformatf("pixel: frame %0d pixel (%0d, %0d) left at edge %0d but output is suppressed from edge %0d",
                     d, x, y, now, frame_cutoff[d]));
    if (pix_out_tdata !== expected) begin
      frame_mismatches[d]++;
      fail($sformatf("pixel: frame %0d (case frame %0d) pixel (%0d, %0d) is %h, expected %h",
                     d, frame_case[d], x, y, pix_out_tdata, expected), frame_mismatches[d] <= 5);
    end
    if (pix_out_tuser !== (monitor_index == 0) || pix_out_tlast !== (x == LINE_WIDTH - 1))
      fail($sformatf("pixel: frame %0d pixel (%0d, %0d) has tuser %b tlast %b", d, x, y, pix_out_tuser, pix_out_tlast));
    if (now != due)
      fail($sformatf("pixel: frame %0d pixel (%0d, %0d) left at edge %0d, expected at edge %0d (%0d cycles after its input line %0d)",
                     d, x, y, now, due, now - due + LATENCY, y + 3));

    // Latency beyond three input line periods
    if (frame_line[d][y] != NEVER) begin
      excess = now - (frame_line[d][y] + x) - 3 * frame_period[d];
      if (excess > latency_excess_max)
        latency_excess_max = excess;
      if (excess < latency_excess_min)
        latency_excess_min = excess;
    end

    // Pixels per cycle over each whole line
    if (x == 0)
      pixel_line_first = now;
    if (x == LINE_WIDTH - 1) begin
      pixel_lines_measured++;
      if (real'(LINE_WIDTH) / real'(now - pixel_line_first + 1) < pixel_rate_min)
        pixel_rate_min = real'(LINE_WIDTH) / real'(now - pixel_line_first + 1);
    end

    frame_beats[d]++;
    pixels_checked++;
    monitor_index++;
  endfunction

  function automatic void pixel_monitor(longint now);
    if (now < pixel_check_from)
      return;
    if (scan_mode === 1'b0 && scan_out !== 16'h0000 && !scan_reported) begin
      fail($sformatf("scan_out is %h with scan_mode 0", scan_out));
      scan_reported = 1'b1;
    end

    // Outputs stay 0 from the cycle after the reset acts
    if (!pixel_port[slot(now - 3)]) begin
      if (pix_out_tvalid !== 1'b0 || pix_out_tuser !== 1'b0 || pix_out_tlast !== 1'b0)
        fail($sformatf("pixel: output valid %b tuser %b tlast %b at edge %0d in reset",
                       pix_out_tvalid, pix_out_tuser, pix_out_tlast, now));
      for (int d = monitor_frame; d < frame_total; d++)
        if (frame_cutoff[d] > now && frame_start_edge[d] < now - 1)
          frame_cutoff[d] = now;
    end

    pixel_retire(now);
    if (pix_out_tvalid === 1'b1)
      pixel_check_beat(now);
    pixel_retire(now);
  endfunction

  // Wait for the negedge before sample edge target
  task automatic pixel_wait(longint target);
    do
      @(negedge clk_pix);
    while (pix_edge + 1 < target);
    if (pix_edge + 1 > target)
      fail($sformatf("pixel driver: edge %0d was planned but edge %0d came first", target, pix_edge + 1));
  endtask

  function automatic void pixel_present(bit valid, logic [35:0] data, bit user, bit last);
    pix_in_tvalid = valid;
    pix_in_tdata = valid ? data : 36'(random32(STREAM_PIXEL)) ^ {random32(STREAM_PIXEL), 4'h0};
    pix_in_tuser = user;
    pix_in_tlast = last;
  endfunction

  function automatic void pixel_idle();
    pixel_present(1'b0, 36'h0, 1'b0, 1'b0);
  endfunction

  // Record a protocol error and suppress output from four cycles later
  function automatic void protocol_error(longint offending, int flag);
    for (int d = monitor_frame; d < frame_total; d++)
      if (frame_cutoff[d] > offending + 4)
        frame_cutoff[d] = offending + 4;
    if (expected_protocol_count < 255)
      expected_protocol_count++;
    expected_flags[flag] = 1'b1;
  endfunction

  task automatic drive_frame(input int case_frame, input longint start, input int period,
                             input int error_kind, input int error_line, input int error_x, output int d);
    int height;
    int base;
    int x;
    longint cycle;
    longint line_start;
    bit user;
    bit last;
    bit error_here;
    bit gap_done;

    height = case_height;
    d = frame_total;
    if (d >= MAX_FRAMES) begin
      fail("pixel driver: too many frames in one run");
      return;
    end
    frame_case[d] = case_frame;
    frame_height[d] = height;
    frame_period[d] = period;
    frame_flush_period[d] = NEVER;
    frame_cutoff[d] = NEVER;
    frame_beats[d] = 0;
    frame_mismatches[d] = 0;
    frame_start_edge[d] = start;
    for (int y = 0; y < MAX_HEIGHT; y++)
      frame_line[d][y] = NEVER;
    frame_total++;
    base = case_frame * height * LINE_WIDTH;

    for (int y = 0; y < height; y++) begin
      line_start = start + longint'(y) * period;
      if (error_kind == ERROR_SHORT_BLANKING && y == error_line)
        line_start = frame_line[d][y - 1] + MIN_LINE_PERIOD - 1;
      frame_line[d][y] = line_start;
      pixel_last_line_start = line_start;
      if (y == height - 1)
        frame_flush_period[d] = line_start - frame_line[d][y - 1] > 65535 ? 65535 : line_start - frame_line[d][y - 1];
      error_here = error_kind != ERROR_NONE && y == error_line;
      gap_done = 1'b0;
      x = 0;
      cycle = line_start;
      while (x < LINE_WIDTH && cycle < frame_abandon_edge) begin
        pixel_wait(cycle);
        user = y == 0 && x == 0;
        last = x == LINE_WIDTH - 1;
        if (error_here) begin
          if (error_kind == ERROR_GAP && x == error_x && !gap_done) begin
            pixel_idle();
            protocol_error(cycle, FLAG_GAP);
            gap_done = 1'b1;
            cycle++;
            continue;
          end
          if (error_kind == ERROR_EARLY_LAST && x == error_x) begin
            last = 1'b1;
            protocol_error(cycle, FLAG_LENGTH);
          end
          if (error_kind == ERROR_MISSING_LAST && x == LINE_WIDTH - 1) begin
            last = 1'b0;
            protocol_error(cycle, FLAG_LENGTH);
          end
          if (error_kind == ERROR_USER_IN_LINE && x == error_x) begin
            user = 1'b1;
            protocol_error(cycle, FLAG_EARLY_START);
          end
          if (error_kind == ERROR_USER_AT_LINE && x == 0) begin
            user = 1'b1;
            protocol_error(cycle, FLAG_EARLY_START);
          end
          if (error_kind == ERROR_SHORT_BLANKING && x == 0)
            protocol_error(cycle, FLAG_SHORT_BLANKING);
        end
        pixel_present(1'b1, case_input[base + y * LINE_WIDTH + x][35:0], user, last);
        x++;
        cycle++;
      end
      pixel_wait(cycle);
      pixel_idle();
      if (error_here || cycle >= frame_abandon_edge)
        break;
    end
  endtask

  // One beat outside any line, then idle
  task automatic drive_stray(longint at, bit user, int flag);
    pixel_wait(at);
    pixel_present(1'b1, 36'(random32(STREAM_PIXEL)), user, 1'b0);
    protocol_error(at, flag);
    if (at > pixel_last_line_start)
      pixel_last_line_start = at;
    pixel_wait(at + 1);
    pixel_idle();
  endtask

  // Wait until the monitor has retired output frame d
  task automatic wait_output(int d);
    longint limit;
    limit = pix_edge + 20 * 65536;
    while (monitor_frame <= d && pix_edge < limit)
      @(negedge clk_pix);
    if (monitor_frame <= d) begin
      fail($sformatf("pixel: output frame %0d never completed", d));
      finish_run();
    end
  endtask

  function automatic longint edges_for_ns(real nanoseconds);
    return longint'($ceil(nanoseconds / pix_period));
  endfunction

  function automatic void pixel_summary();
    if (pixels_checked == 0)
      note("pixel: no output pixels expected or seen");
    else
      note($sformatf("pixel: %0d output pixels checked in %0d frames, latency beyond three line periods %0d to %0d cycles, %0d whole lines, lowest %0.4f pixels per cycle",
                     pixels_checked, monitor_frame, latency_excess_min, latency_excess_max, pixel_lines_measured,
                     pixel_lines_measured > 0 ? pixel_rate_min : 0.0));
    if (monitor_frame < frame_total)
      fail($sformatf("pixel: %0d output frames still incomplete at the end", frame_total - monitor_frame));
  endfunction
