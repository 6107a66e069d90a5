// ----------------------------------------------------------------------------
// dfe_config_decoder.v  Configuration packets, responses and registers
// ----------------------------------------------------------------------------
`include "dfe_params.vh"

module dfe_config_decoder (
  input              clk_q,
  input              test_enable,
  input              reset,
  input      [31:0]  cfg_in_data,
  input              cfg_in_valid,
  output reg         cfg_in_ready,
  output     [31:0]  cfg_out_data,
  output             cfg_out_valid,
  input              cfg_out_ready,
  input      [31:0]  timestamp,
  input      [23:0]  queue_count,
  input      [7:0]   burst_start,
  input      [7:0]   partition_reset,
  input      [31:0]  context_read_data,
  input      [7:0]   dropped,
  input      [7:0]   late,
  input      [7:0]   load_active,
  input              coef_busy,
  input      [5:0]   coef_busy_word,
  output reg [7:0]   channel_reset,
  output     [7:0]   channel_hold,
  output             context_go,
  output             context_write,
  output     [2:0]   context_channel,
  output     [7:0]   context_address,
  output     [31:0]  context_data,
  output             register_go,
  output     [2:0]   register_channel,
  output     [1:0]   register_index,
  output     [255:0] copy_frequency,
  output reg [23:0]  copy_ratio,
  output     [199:0] copy_step,
  output             coef_write_go,
  output     [5:0]   coef_word,
  output     [2:0]   coef_slice,
  output     [31:0]  coef_data,
  output             load_go,
  output     [2:0]   load_channel,
  output     [5:0]   load_set,
  output     [7:0]   burst_push,
  output     [31:0]  burst_push_start,
  output     [7:0]   burst_push_modem,
  output     [15:0]  burst_push_length
);

  localparam [3:0] OP_WRITE         = 4'h1;
  localparam [3:0] OP_READ          = 4'h2;
  localparam [3:0] OP_CONTEXT_WRITE = 4'h3;
  localparam [3:0] OP_CONTEXT_READ  = 4'h4;
  localparam [3:0] OP_COEF_WRITE    = 4'h5;
  localparam [3:0] OP_COEF_LOAD     = 4'h6;
  localparam [3:0] OP_BURST         = 4'h7;

  localparam [3:0] STATUS_OK        = 4'd0;
  localparam [3:0] STATUS_IN_RESET  = 4'd1;
  localparam [3:0] STATUS_FULL      = 4'd2;
  localparam [3:0] STATUS_LATE      = 4'd3;
  localparam [3:0] STATUS_BAD       = 4'd4;

  localparam [31:0] IDENTIFIER      = {16'hDFE0, 8'd8, 8'd`SHAPING_TAPS};
  localparam [31:0] MINIMUM_LEAD    = 32'd8;

  // partition reset values, which the copies take with every reset
  localparam [31:0] FREQUENCY_RESET = 32'd0;
  localparam [2:0]  RATIO_RESET     = 3'd7;
  localparam [24:0] STEP_RESET      = 25'h1000000;

  integer k;
  genvar  g;

  assign channel_hold = channel_reset | partition_reset;

  // --------------------------------------------------------------------------
  // Packet assembly
  // --------------------------------------------------------------------------

  reg [31:0] assembly_header;
  reg [31:0] assembly_data;
  reg        assembly_open;
  reg        assembly_complete;

  reg [31:0] command_header;
  reg [31:0] command_data;
  reg        command_valid;
  wire       command_done;

  wire take          = cfg_in_valid & cfg_in_ready;
  wire [3:0] take_op = cfg_in_data[31:28];
  wire take_payload  = (take_op == OP_WRITE) | (take_op == OP_CONTEXT_WRITE) |
                       (take_op == OP_COEF_WRITE) | (take_op == OP_BURST);

  wire        arriving        = take & (assembly_open | ~take_payload);
  wire [31:0] arriving_header = assembly_open ? assembly_header : cfg_in_data;
  wire [31:0] arriving_data   = assembly_open ? cfg_in_data : 32'd0;
  wire        command_free    = ~command_valid | command_done;
  wire        complete_next   = (assembly_complete | arriving) & ~command_free;

  always @(posedge clk_q) begin
    if (reset) begin
      assembly_open     <= 1'b0;
      assembly_complete <= 1'b0;
      cfg_in_ready      <= 1'b0;
    end
    else begin
      if (take)
        assembly_open <= ~assembly_open & take_payload;
      assembly_complete <= complete_next;
      cfg_in_ready      <= ~complete_next;
    end
  end

  wire header_clock;
  wire data_clock;

  dfe_clock_gate u_header_gate (
    .clock       (clk_q),
    .enable      (take & ~assembly_open),
    .test_enable (test_enable),
    .gated_clock (header_clock)
  );

  dfe_clock_gate u_data_gate (
    .clock       (clk_q),
    .enable      (take & assembly_open),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always @(posedge header_clock) begin
    assembly_header <= cfg_in_data;
  end

  always @(posedge data_clock) begin
    assembly_data <= cfg_in_data;
  end

  always @(posedge clk_q) begin
    if (reset)
      command_valid <= 1'b0;
    else if (command_free)
      command_valid <= assembly_complete | arriving;
  end

  wire command_clock;

  dfe_clock_gate u_command_gate (
    .clock       (clk_q),
    .enable      (command_free & (assembly_complete | arriving)),
    .test_enable (test_enable),
    .gated_clock (command_clock)
  );

  always @(posedge command_clock) begin
    if (assembly_complete) begin
      command_header <= assembly_header;
      command_data   <= assembly_data;
    end
    else begin
      command_header <= arriving_header;
      command_data   <= arriving_data;
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  wire [3:0]  op      = command_header[31:28];
  wire [2:0]  channel = command_header[26:24];
  wire [7:0]  address = command_header[23:16];
  wire [15:0] value   = command_header[15:0];

  wire global_address  = (address[7:4] == 4'h0);
  wire channel_address = (address[7:2] == 6'b000100) & (address[1:0] != 2'd3);
  wire channel_held    = channel_hold[channel];

  wire known   = (op >= OP_WRITE) & (op <= OP_BURST);
  wire exempt  = (((op == OP_WRITE) | (op == OP_READ)) & global_address) | (op == OP_COEF_WRITE) | ~known;

  wire write_global_ok = (address == 8'h01) | (address == 8'h02) | ((address >= 8'h04) & (address <= 8'h07));
  wire read_global_ok  = (address <= 8'h08);
  wire coef_ok         = (address[7:6] == 2'd0);
  wire slice_ok        = (value[15:3] == 13'd0);

  wire [2:0]  channel_count = queue_count[3*channel +: 3];
  wire [31:0] start_margin  = command_data - timestamp;
  wire        too_late      = start_margin[31] | (start_margin < MINIMUM_LEAD);

  reg [3:0] status;

  always @(*) begin
    status = STATUS_OK;
    if (~known)
      status = STATUS_BAD;
    else if (~exempt & channel_held)
      status = STATUS_IN_RESET;
    else begin
      case (op)
        OP_WRITE:      status = (global_address ? write_global_ok : channel_address) ? STATUS_OK : STATUS_BAD;
        OP_READ:       status = (global_address ? read_global_ok : channel_address) ? STATUS_OK : STATUS_BAD;
        OP_COEF_WRITE: status = (coef_ok & slice_ok) ? STATUS_OK : STATUS_BAD;
        OP_COEF_LOAD:  status = coef_ok ? STATUS_OK : STATUS_BAD;
        OP_BURST: begin
          if (value == 16'd0)
            status = STATUS_BAD;
          else if (channel_count == 3'd4)
            status = STATUS_FULL;
          else if (too_late)
            status = STATUS_LATE;
        end
        default:       status = STATUS_OK;
      endcase
    end
  end

  wire ok           = (status == STATUS_OK);
  wire context_op   = (op == OP_CONTEXT_WRITE) | (op == OP_CONTEXT_READ);
  wire two_words    = (op == OP_READ) | (op == OP_CONTEXT_READ);

  // The burst-start read wins the context SRAM, so the command waits a cycle.
  wire sram_conflict = context_op & ok & burst_start[channel];

  wire response_free;

  assign command_done = command_valid & response_free & ~sram_conflict;

  wire act = command_done & ok;

  // --------------------------------------------------------------------------
  // Actions
  // --------------------------------------------------------------------------

  assign context_go       = act & context_op;
  assign context_write    = (op == OP_CONTEXT_WRITE);
  assign context_channel  = channel;
  assign context_address  = address;
  assign context_data     = command_data;

  assign register_go      = act & (op == OP_WRITE) & ~global_address;
  assign register_channel = channel;
  assign register_index   = address[1:0];

  assign coef_write_go    = act & (op == OP_COEF_WRITE);
  assign coef_word        = address[5:0];
  assign coef_slice       = value[2:0];
  assign coef_data        = command_data;

  assign load_go          = act & (op == OP_COEF_LOAD);
  assign load_channel     = channel;
  assign load_set         = address[5:0];

  generate
    for (g = 0; g < 8; g = g + 1) begin : push
      assign burst_push[g] = act & (op == OP_BURST) & (channel == g);
    end
  endgenerate

  assign burst_push_start  = command_data;
  assign burst_push_modem  = address;
  assign burst_push_length = value;

  wire write_global = act & (op == OP_WRITE) & global_address;

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------

  reg [7:0] overflow_sticky;
  reg [7:0] late_sticky;
  reg [7:0] drop_count [0:7];
  reg [7:0] late_count [0:7];

  always @(posedge clk_q) begin
    if (reset)
      channel_reset <= 8'd0;
    else if (write_global & (address == 8'h01))
      channel_reset <= command_data[7:0];
  end

  wire clear_status = write_global & (address == 8'h02);

  always @(posedge clk_q) begin
    if (reset) begin
      overflow_sticky <= 8'd0;
      late_sticky     <= 8'd0;
    end
    else begin
      overflow_sticky <= (overflow_sticky & ~({8{clear_status}} & command_data[7:0])) | dropped;
      late_sticky     <= (late_sticky & ~({8{clear_status}} & command_data[15:8])) | late;
    end
  end

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset | (write_global & (address == (k < 4 ? 8'h04 : 8'h05))))
        drop_count[k] <= 8'd0;
      else if (dropped[k] & (drop_count[k] != 8'hff))
        drop_count[k] <= drop_count[k] + 8'd1;
      if (reset | (write_global & (address == (k < 4 ? 8'h06 : 8'h07))))
        late_count[k] <= 8'd0;
      else if (late[k] & (late_count[k] != 8'hff))
        late_count[k] <= late_count[k] + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Channel register copies
  // --------------------------------------------------------------------------

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset | channel_hold[k])
        copy_ratio[3*k +: 3] <= RATIO_RESET;
      else if (register_go & (channel == k[2:0]) & (address[1:0] == 2'd1))
        copy_ratio[3*k +: 3] <= command_data[2:0];
    end
  end

  // The wide copies sit behind one clock gate each, opened for a write and
  // for every reset cycle.
  generate
    for (g = 0; g < 8; g = g + 1) begin : copy
      wire frequency_clock;
      wire step_clock;
      wire restore = reset | channel_hold[g];

      dfe_clock_gate u_frequency_gate (
        .clock       (clk_q),
        .enable      (restore | (register_go & (channel == g) & (address[1:0] == 2'd0))),
        .test_enable (test_enable),
        .gated_clock (frequency_clock)
      );

      dfe_clock_gate u_step_gate (
        .clock       (clk_q),
        .enable      (restore | (register_go & (channel == g) & (address[1:0] == 2'd2))),
        .test_enable (test_enable),
        .gated_clock (step_clock)
      );

      reg [31:0] frequency;
      reg [24:0] step;

      always @(posedge frequency_clock) begin
        if (restore)
          frequency <= FREQUENCY_RESET;
        else
          frequency <= command_data;
      end

      always @(posedge step_clock) begin
        if (restore)
          step <= STEP_RESET;
        else
          step <= command_data[24:0];
      end

      assign copy_frequency[32*g+31:32*g] = frequency;
      assign copy_step[25*g+24:25*g]      = step;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (ok & (op == OP_READ)) begin
      case (address)
        8'h00:   read_data = IDENTIFIER;
        8'h01:   read_data = {24'd0, channel_reset};
        8'h02:   read_data = {channel_hold, load_active, late_sticky, overflow_sticky};
        8'h03:   read_data = timestamp;
        8'h04:   read_data = {drop_count[3], drop_count[2], drop_count[1], drop_count[0]};
        8'h05:   read_data = {drop_count[7], drop_count[6], drop_count[5], drop_count[4]};
        8'h06:   read_data = {late_count[3], late_count[2], late_count[1], late_count[0]};
        8'h07:   read_data = {late_count[7], late_count[6], late_count[5], late_count[4]};
        8'h08:   read_data = {23'd0, coef_busy, 2'd0, coef_busy_word};
        8'h10:   read_data = copy_frequency[32*channel +: 32];
        8'h11:   read_data = {29'd0, copy_ratio[3*channel +: 3]};
        8'h12:   read_data = {7'd0, copy_step[25*channel +: 25]};
        default: read_data = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Response stage
  // --------------------------------------------------------------------------

  reg [31:0] response_first;
  reg [31:0] response_second;
  reg [1:0]  response_left;
  reg        response_capture;

  reg [31:0] queue_word  [0:2];
  reg [2:0]  queue_valid;

  wire response_push = (response_left != 2'd0) & ~queue_valid[2];

  assign response_free = (response_left == 2'd0) | ((response_left == 2'd1) & response_push);

  always @(posedge clk_q) begin
    if (reset) begin
      response_left    <= 2'd0;
      response_capture <= 1'b0;
    end
    else if (command_done) begin
      response_left    <= two_words ? 2'd2 : 2'd1;
      response_capture <= (op == OP_CONTEXT_READ) & ok;
    end
    else begin
      if (response_push)
        response_left <= response_left - 2'd1;
      response_capture <= 1'b0;
    end
  end

  // A context word is on the SRAM output for one cycle only, so it is
  // captured in that cycle even while the response queue is full.
  always @(posedge clk_q) begin
    if (command_done) begin
      response_first  <= {op, 1'b0, channel, address, 12'd0, status};
      response_second <= read_data;
    end
    else if (response_capture & response_push) begin
      response_first <= context_read_data;
    end
    else if (response_capture) begin
      response_second <= context_read_data;
    end
    else if (response_push) begin
      response_first <= response_second;
    end
  end

  // --------------------------------------------------------------------------
  // Response queue
  // --------------------------------------------------------------------------

  wire pop = queue_valid[0] & cfg_out_ready;

  wire [31:0] shifted_word  [0:2];
  wire [2:0]  shifted_valid;
  wire [2:0]  insert;

  assign shifted_word[0]  = pop ? queue_word[1] : queue_word[0];
  assign shifted_word[1]  = pop ? queue_word[2] : queue_word[1];
  assign shifted_word[2]  = queue_word[2];
  assign shifted_valid    = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign insert           = {3{response_push}} & ~shifted_valid & {shifted_valid[1:0], 1'b1};

  always @(posedge clk_q) begin
    if (reset)
      queue_valid <= 3'd0;
    else
      queue_valid <= shifted_valid | insert;
  end

  always @(posedge clk_q) begin
    for (k = 0; k < 3; k = k + 1) begin
      if (reset)
        queue_word[k] <= 32'd0;
      else if (insert[k])
        queue_word[k] <= response_first;
      else
        queue_word[k] <= shifted_word[k];
    end
  end

  assign cfg_out_valid = queue_valid[0];
  assign cfg_out_data  = queue_word[0];

endmodule
