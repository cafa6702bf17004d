// Register ring client

module cac_ring
  import cac_pkg::*;
(
  input  logic          clk_ring,
  input  logic          rst_ring,
  input  logic [3:0]    ring_node_id,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_sop,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid,
  output logic          ring_out_sop,
  output logic          sensor_enable,
  output logic          sensor_select,
  input  logic [11:0]   sensor_code,
  output pixel_config_t ring_config,
  input  logic          capture_busy,
  output logic          request_valid,
  output logic          request_is_write,
  output logic [8:0]    request_index,
  output logic [31:0]   request_data,
  input  logic          request_done,
  input  logic [1:0]    response_status,
  input  logic [31:0]   response_data,
  input  logic          pixel_in_reset
);

  // Register map
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_FRAME_HEIGHT = 10'h002;
  localparam logic [9:0] ADDRESS_CENTER_X = 10'h003;
  localparam logic [9:0] ADDRESS_CENTER_Y = 10'h004;
  localparam logic [9:0] ADDRESS_RADIUS_SHIFT = 10'h005;
  localparam logic [9:0] ADDRESS_BLEND_WEIGHT = 10'h006;
  localparam logic [9:0] ADDRESS_LUM_SHIFT = 10'h007;
  localparam logic [9:0] ADDRESS_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_SENSOR = 10'h009;

  localparam logic [31:0] BLOCK_ID = 32'hCAC00100;

  // Response status codes
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_PIXEL_RESET = 2'b01;
  localparam logic [1:0] STATUS_INVALID = 2'b11;

  // Smoother weights at reset, entry 3a + b and entry k
  localparam logic [11:0][7:0] SPATIAL_RESET = {
    8'd14, 8'd28, 8'd35,
    8'd43, 8'd84, 8'd105,
    8'd84, 8'd164, 8'd204,
    8'd105, 8'd204, 8'd255
  };

  localparam logic [15:0][7:0] LUMA_RESET = {
    8'd0, 8'd1, 8'd1, 8'd3, 8'd6, 8'd11, 8'd20, 8'd35,
    8'd55, 8'd83, 8'd117, 8'd155, 8'd192, 8'd225, 8'd247, 8'd255
  };

  typedef enum logic [2:0] {
    CLIENT_IDLE,
    CLIENT_DATA_LOW,
    CLIENT_DATA_HIGH,
    CLIENT_EXECUTE,
    CLIENT_PIXEL,
    CLIENT_RESPOND
  } client_state_t;

  client_state_t client_state;

  // Register file
  logic [3:0]        control;
  logic [11:0]       frame_height;
  logic [12:0]       center_x;
  logic [12:0]       center_y;
  logic [4:0]        radius_shift;
  logic [3:0]        blend_weight;
  logic [3:0]        lum_shift;
  logic [11:0][7:0]  spatial;
  logic [15:0][7:0]  luma;
  logic [11:0]       sensor_value;

  // Request held for execution
  logic [9:0]  request_address;
  logic        request_write;
  logic [15:0] write_low;
  logic [15:0] write_high;

  // Response held for sending
  logic [15:0] reply_header;
  logic [31:0] reply_data;
  logic        send_low;
  logic        send_high;
  logic        send_active;

  // Bypass buffer, entry 0 leaves first
  // Occupancy is a thermometer code, bit i set while entry i holds a flit. Emptying it shifts in
  // zeros, so that it settles from an unknown power-up state in simulation as in silicon.
  logic [2:0][16:0] buffer_flit;
  logic [2:0]       buffer_full;
  logic [2:0]       buffer_last;
  logic [2:0]       buffer_next;
  logic             buffer_empty;
  logic             buffer_push;
  logic             buffer_pop;

  logic        header_in;
  logic        header_for_node;
  logic        client_free;
  logic        take_header;
  logic        consume_packet;
  logic        payload_consumed;
  logic        flit_consumed;
  logic        flit_forward;
  logic        slot_free;
  logic        response_start;

  logic        is_spatial;
  logic        is_luma;
  logic        is_lens;
  logic        is_writable;
  logic        is_readable;
  logic        pixel_request;
  logic        local_request;
  logic        write_enable;
  logic        execute_done;
  logic [31:0] read_value;

  // Classify the arriving flit
  assign header_in = ring_in_valid && ring_in_sop;
  assign header_for_node = header_in && ring_in_data[15:12] == ring_node_id && !ring_in_data[11];
  assign send_active = send_low || send_high;
  assign client_free = !rst_ring && !send_active && (client_state == CLIENT_IDLE || client_state == CLIENT_DATA_LOW || client_state == CLIENT_DATA_HIGH);
  assign take_header = header_for_node && client_free;

  // Decide at each header whether the packet is ours. Keep the decision through a reset so that a consumed request is never forwarded in part.
  always_ff @(posedge clk_ring) begin
    if (header_in) begin
      consume_packet <= take_header;
    end
  end

  assign payload_consumed = ring_in_valid && !ring_in_sop && consume_packet;
  assign flit_consumed = take_header || payload_consumed;
  assign flit_forward = ring_in_valid && !flit_consumed;

  // Decode the address
  assign is_spatial = request_address[9:4] == 6'h01 && request_address[3:0] < 4'd12;
  assign is_luma = request_address[9:4] == 6'h02;
  assign is_lens = request_address[9:8] == 2'b01 || request_address[9:8] == 2'b10;

  always_comb begin
    case (request_address)
      ADDRESS_CONTROL,
      ADDRESS_FRAME_HEIGHT,
      ADDRESS_CENTER_X,
      ADDRESS_CENTER_Y,
      ADDRESS_RADIUS_SHIFT,
      ADDRESS_BLEND_WEIGHT,
      ADDRESS_LUM_SHIFT: is_writable = 1'b1;
      default: is_writable = is_spatial || is_luma;
    endcase
  end

  assign is_readable = is_writable || request_address == ADDRESS_ID || request_address == ADDRESS_SENSOR;
  assign pixel_request = request_write ? is_lens : request_address == ADDRESS_STATUS;
  assign local_request = request_write ? is_writable : is_readable;

  // Hold register writes while the pixel domain copies the registers
  assign write_enable = client_state == CLIENT_EXECUTE && request_write && is_writable && !capture_busy;
  assign execute_done = client_state == CLIENT_EXECUTE && !pixel_request && !(local_request && request_write && capture_busy);

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value[3:0] = control;
      ADDRESS_FRAME_HEIGHT: read_value[11:0] = frame_height;
      ADDRESS_CENTER_X: read_value[12:0] = center_x;
      ADDRESS_CENTER_Y: read_value[12:0] = center_y;
      ADDRESS_RADIUS_SHIFT: read_value[4:0] = radius_shift;
      ADDRESS_BLEND_WEIGHT: read_value[3:0] = blend_weight;
      ADDRESS_LUM_SHIFT: read_value[3:0] = lum_shift;
      ADDRESS_SENSOR: read_value[11:0] = sensor_value;
      default: begin
        if (is_spatial) begin
          read_value[7:0] = spatial[request_address[3:0]];
        end
        if (is_luma) begin
          read_value[7:0] = luma[request_address[3:0]];
        end
      end
    endcase
  end

  // Collect and execute one request at a time
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      client_state <= CLIENT_IDLE;
      request_valid <= 1'b0;
    end else if (take_header) begin
      client_state <= ring_in_data[10] ? CLIENT_DATA_LOW : CLIENT_EXECUTE;
    end else begin
      case (client_state)
        CLIENT_DATA_LOW: begin
          if (header_in) begin
            client_state <= CLIENT_IDLE;
          end else if (payload_consumed) begin
            client_state <= CLIENT_DATA_HIGH;
          end
        end

        CLIENT_DATA_HIGH: begin
          if (header_in) begin
            client_state <= CLIENT_IDLE;
          end else if (payload_consumed) begin
            client_state <= CLIENT_EXECUTE;
          end
        end

        CLIENT_EXECUTE: begin
          if (pixel_request && pixel_in_reset) begin
            client_state <= CLIENT_RESPOND;
          end else if (pixel_request) begin
            request_valid <= 1'b1;
            client_state <= CLIENT_PIXEL;
          end else if (execute_done) begin
            client_state <= CLIENT_RESPOND;
          end
        end

        CLIENT_PIXEL: begin
          if (request_done) begin
            request_valid <= 1'b0;
            client_state <= CLIENT_RESPOND;
          end
        end

        CLIENT_RESPOND: begin
          if (response_start) begin
            client_state <= CLIENT_IDLE;
          end
        end

        default: begin
          client_state <= CLIENT_IDLE;
        end
      endcase
    end
  end

  // Capture the header and write data
  always_ff @(posedge clk_ring) begin
    if (take_header) begin
      request_address <= ring_in_data[9:0];
      request_write <= ring_in_data[10];
    end
    if (payload_consumed && client_state == CLIENT_DATA_LOW) begin
      write_low <= ring_in_data;
    end
    if (payload_consumed && client_state == CLIENT_DATA_HIGH) begin
      write_high <= ring_in_data;
    end
  end

  assign request_is_write = request_write;
  assign request_index = {request_address[9], request_address[7:0]};
  assign request_data = {write_high, write_low};

  // Build the response
  always_ff @(posedge clk_ring) begin
    if (!rst_ring && client_state == CLIENT_EXECUTE && pixel_request && pixel_in_reset) begin
      reply_header <= {4'b0000, 1'b1, request_write, STATUS_PIXEL_RESET, ring_node_id, 4'b0000};
      reply_data <= 32'd0;
    end else if (!rst_ring && execute_done) begin
      reply_header <= {4'b0000, 1'b1, request_write, local_request ? STATUS_DONE : STATUS_INVALID, ring_node_id, 4'b0000};
      reply_data <= local_request && !request_write ? read_value : 32'd0;
    end else if (!rst_ring && client_state == CLIENT_PIXEL && request_done) begin
      reply_header <= {4'b0000, 1'b1, request_write, response_status, ring_node_id, 4'b0000};
      reply_data <= request_write ? 32'd0 : response_data;
    end
  end

  // Write the registers
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      control <= 4'd0;
      frame_height <= 12'd2160;
      center_x <= 13'd1928;
      center_y <= 13'd1080;
      radius_shift <= 5'd15;
      blend_weight <= 4'd9;
      lum_shift <= 4'd4;
      spatial <= SPATIAL_RESET;
      luma <= LUMA_RESET;
    end else if (write_enable) begin
      case (request_address)
        ADDRESS_CONTROL: control <= write_low[3:0];
        ADDRESS_FRAME_HEIGHT: frame_height <= write_low[11:0];
        ADDRESS_CENTER_X: center_x <= write_low[12:0];
        ADDRESS_CENTER_Y: center_y <= write_low[12:0];
        ADDRESS_RADIUS_SHIFT: radius_shift <= write_low[4:0];
        ADDRESS_BLEND_WEIGHT: blend_weight <= write_low[3:0];
        ADDRESS_LUM_SHIFT: lum_shift <= write_low[3:0];
        default: begin
          if (is_spatial) begin
            spatial[request_address[3:0]] <= write_low[7:0];
          end
          if (is_luma) begin
            luma[request_address[3:0]] <= write_low[7:0];
          end
        end
      endcase
    end
  end

  // Sample the sensor
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      sensor_value <= 12'd0;
    end else if (sensor_enable) begin
      sensor_value <= sensor_code;
    end
  end

  assign sensor_enable = control[2];
  assign sensor_select = control[3];

  // Drive the pixel path copy
  always_comb begin
    ring_config.tables_loaded = control[0];
    ring_config.parity_invert = control[1];
    ring_config.frame_height = frame_height;
    ring_config.center_x = center_x;
    ring_config.center_y = center_y;
    ring_config.radius_shift = radius_shift;
    ring_config.blend_weight = blend_weight;
    ring_config.lum_shift = lum_shift;
    ring_config.spatial = spatial;
    ring_config.luma = luma;
  end

  // Start a response only between packets and behind every buffered flit
  assign buffer_empty = !buffer_full[0];
  assign slot_free = !ring_in_valid || flit_consumed || ring_in_sop;
  assign response_start = !rst_ring && client_state == CLIENT_RESPOND && !send_active && buffer_empty && slot_free;

  // Send the response to its end, also through a reset
  // The two data flits follow the header through a shift register rather than a state register,
  // because synthesis re-encodes a state register without reset and the re-encoded one can power
  // up in a state that it never leaves.
  always_ff @(posedge clk_ring) begin
    send_low <= response_start;
    send_high <= send_low;
  end

  // Queue flits that meet a response or a waiting flit
  // The buffer shifts in every cycle without a response, also when empty.
  assign buffer_pop = !response_start && !send_active;
  assign buffer_push = flit_forward && (response_start || send_active || !buffer_empty);

  // Mark the last full entry and the first free one
  assign buffer_last = buffer_full & ~{1'b0, buffer_full[2:1]};
  assign buffer_next = ~buffer_full & {buffer_full[1:0], 1'b1};

  always_ff @(posedge clk_ring) begin
    if (buffer_pop) begin
      buffer_flit[0] <= buffer_flit[1];
      buffer_flit[1] <= buffer_flit[2];
    end
    for (int entry = 0; entry < 3; entry++) begin
      if (buffer_push && buffer_pop && buffer_last[entry]) begin
        buffer_flit[entry] <= {ring_in_sop, ring_in_data};
      end else if (buffer_push && !buffer_pop && buffer_next[entry]) begin
        buffer_flit[entry] <= {ring_in_sop, ring_in_data};
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (buffer_push && !buffer_pop && !buffer_full[2]) begin
      buffer_full <= {buffer_full[1:0], 1'b1};
    end else if (buffer_pop && !buffer_push) begin
      buffer_full <= {1'b0, buffer_full[2:1]};
    end
  end

  // Forwarding stage, running through a reset
  always_ff @(posedge clk_ring) begin
    if (response_start) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b1;
      ring_out_data <= reply_header;
    end else if (send_low) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= reply_data[15:0];
    end else if (send_high) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= reply_data[31:16];
    end else if (!buffer_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= buffer_flit[0][16];
      ring_out_data <= buffer_flit[0][15:0];
    end else begin
      ring_out_valid <= flit_forward;
      ring_out_sop <= flit_forward && ring_in_sop;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
