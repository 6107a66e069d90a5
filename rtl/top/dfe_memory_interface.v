// ----------------------------------------------------------------------------
// dfe_memory_interface.v  Context and coefficient memories, partition ctl_
// ----------------------------------------------------------------------------
`include "dfe_params.vh"

module dfe_memory_interface (
  input              clk_q,
  input              test_enable,
  input              reset,
  input      [7:0]   channel_hold,
  input      [7:0]   burst_start,
  input      [63:0]  burst_modem,
  input      [127:0] burst_length,
  input              context_go,
  input              context_write,
  input      [2:0]   context_channel,
  input      [7:0]   context_address,
  input      [31:0]  context_data,
  output     [31:0]  context_read_data,
  input              register_go,
  input      [2:0]   register_channel,
  input      [1:0]   register_index,
  input      [255:0] copy_frequency,
  input      [23:0]  copy_ratio,
  input      [199:0] copy_step,
  input              coef_write_go,
  input      [5:0]   coef_word,
  input      [2:0]   coef_slice,
  input      [31:0]  coef_data,
  input              load_go,
  input      [2:0]   load_channel,
  input      [5:0]   load_set,
  output reg         coef_busy,
  output reg [5:0]   coef_busy_word,
  output     [7:0]   load_active,
  output reg [7:0]   ctl_valid,
  output     [47:0]  ctl_addr,
  output     [255:0] ctl_data
);

  localparam integer PAIRS      = `SHAPING_TAPS / 4;
  localparam integer LAST_PAIR  = PAIRS - 1;
  localparam         TWO_WORDS  = (`SHAPING_TAPS > 32);
  localparam integer SETTLE     = `SHAPING_TAPS / 2 + 2;

  localparam [1:0] ENGINE_IDLE   = 2'd0;
  localparam [1:0] ENGINE_READ   = 2'd1;
  localparam [1:0] ENGINE_WRITE  = 2'd2;
  localparam [1:0] ENGINE_COMMIT = 2'd3;

  genvar g;
  integer k;

  // --------------------------------------------------------------------------
  // Context SRAMs
  // --------------------------------------------------------------------------

  wire [255:0] context_words;

  generate
    for (g = 0; g < 8; g = g + 1) begin : context_bank
      wire decoder_here = context_go & (context_channel == g);

      dfe_context_ram u_ram (
        .clock        (clk_q),
        .enable       (burst_start[g] | decoder_here),
        .write_enable (decoder_here & context_write),
        .address      (burst_start[g] ? burst_modem[8*g+7:8*g] : context_address),
        .write_data   (context_data),
        .read_data    (context_words[32*g+31:32*g])
      );
    end
  endgenerate

  reg [2:0] read_channel;

  always @(posedge clk_q) begin
    if (context_go)
      read_channel <= context_channel;
  end

  assign context_read_data = context_words[32*read_channel +: 32];

  // second cycle of a burst start, when the context word is read out
  reg [7:0] burst_second;

  always @(posedge clk_q) begin
    if (reset)
      burst_second <= 8'd0;
    else
      burst_second <= burst_start & ~channel_hold;
  end

  // --------------------------------------------------------------------------
  // Coefficient staging and store
  // --------------------------------------------------------------------------

  // slice 7 goes straight from the packet to the store
  wire [223:0] staging;

  generate
    for (g = 0; g < 7; g = g + 1) begin : staging_slice
      wire slice_clock;

      dfe_clock_gate u_gate (
        .clock       (clk_q),
        .enable      (coef_write_go & (coef_slice == g)),
        .test_enable (test_enable),
        .gated_clock (slice_clock)
      );

      reg [31:0] slice_data;

      always @(posedge slice_clock) begin
        slice_data <= coef_data;
      end

      assign staging[32*g+31:32*g] = slice_data;
    end
  endgenerate

  always @(posedge clk_q) begin
    if (reset) begin
      coef_busy      <= 1'b0;
      coef_busy_word <= 6'd0;
    end
    else if (coef_write_go) begin
      coef_busy      <= (coef_slice != 3'd7);
      coef_busy_word <= coef_word;
    end
  end

  reg [1:0] engine_state;
  reg [2:0] engine_channel;
  reg [5:0] engine_set;
  reg [3:0] engine_index;

  wire       store_write = coef_write_go & (coef_slice == 3'd7);
  wire [5:0] engine_word = engine_set + {5'd0, engine_index[3]};
  wire       engine_hold = channel_hold[engine_channel];

  // A store write to the set being loaded restarts the load, so that the
  // partition never receives part of the old and part of the new set.
  wire store_hit = store_write & ((engine_state == ENGINE_READ) | (engine_state == ENGINE_WRITE)) &
                   ((coef_word == engine_set) | (TWO_WORDS & (coef_word == engine_set + 6'd1)));

  wire engine_read = (engine_state == ENGINE_READ) & ~engine_hold & ~store_write;

  wire [255:0] store_word;

  dfe_coef_ram u_coef_ram (
    .clock        (clk_q),
    .enable       (store_write | engine_read),
    .write_enable (store_write),
    .address      (store_write ? coef_word : engine_word),
    .write_data   ({coef_data, staging}),
    .read_data    (store_word)
  );

  wire [31:0] engine_slice = store_word[32*engine_index[2:0] +: 32];

  // --------------------------------------------------------------------------
  // Pending loads
  // --------------------------------------------------------------------------

  reg [7:0] load_pending;
  reg [5:0] pending_set [0:7];

  reg [7:0] load_ready;
  reg [2:0] load_pick;
  reg       load_found;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      load_ready[k] = load_pending[k] & ~channel_hold[k] &
                      ~(coef_busy & ((coef_busy_word == pending_set[k]) |
                                     (TWO_WORDS & (coef_busy_word == pending_set[k] + 6'd1))));
    end
    load_found = 1'b0;
    load_pick  = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (load_ready[k]) begin
        load_found = 1'b1;
        load_pick  = k[2:0];
      end
    end
  end

  // A partition takes a commit at its next FIR output boundary and must see
  // no shadow write before that, so the engine rests after each commit.
  reg [4:0] settle;

  wire engine_take = (engine_state == ENGINE_IDLE) & (settle == 5'd0) & load_found;

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset | channel_hold[k])
        load_pending[k] <= 1'b0;
      else if (load_go & (load_channel == k[2:0]))
        load_pending[k] <= 1'b1;
      else if (engine_take & (load_pick == k[2:0]))
        load_pending[k] <= 1'b0;
      if (load_go & (load_channel == k[2:0]))
        pending_set[k] <= load_set;
    end
  end

  // --------------------------------------------------------------------------
  // Register writes waiting for ctl_
  // --------------------------------------------------------------------------

  // One bit per channel register; the data is the top's copy at send time.
  reg [2:0] register_pending [0:7];

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset | channel_hold[k]) begin
        register_pending[k] <= 3'd0;
      end
      else begin
        if (register_go & (register_channel == k[2:0]) & (register_index == 2'd0))
          register_pending[k][0] <= 1'b1;
        else if (~burst_start[k] & ~burst_second[k])
          register_pending[k][0] <= 1'b0;
        if (register_go & (register_channel == k[2:0]) & (register_index == 2'd1))
          register_pending[k][1] <= 1'b1;
        else if (~burst_start[k] & ~burst_second[k] & ~register_pending[k][0])
          register_pending[k][1] <= 1'b0;
        if (register_go & (register_channel == k[2:0]) & (register_index == 2'd2))
          register_pending[k][2] <= 1'b1;
        else if (~burst_start[k] & ~burst_second[k] & (register_pending[k][1:0] == 2'd0))
          register_pending[k][2] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // ctl_ arbitration
  // --------------------------------------------------------------------------

  reg [7:0] engine_free;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      engine_free[k] = ~burst_start[k] & ~burst_second[k] & (register_pending[k] == 3'd0) & ~channel_hold[k];
    end
  end

  wire engine_free_here = engine_free[engine_channel];
  wire engine_writes    = (engine_state == ENGINE_WRITE) & ~engine_hold & ~store_hit & engine_free_here;
  wire engine_commits   = (engine_state == ENGINE_COMMIT) & ~engine_hold & engine_free_here;

  reg [7:0] ctl_load;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      ctl_load[k] = ~channel_hold[k] &
                    (burst_start[k] | burst_second[k] | (register_pending[k] != 3'd0) |
                     ((engine_writes | engine_commits) & (engine_channel == k[2:0])));
    end
  end

  always @(posedge clk_q) begin
    if (reset)
      ctl_valid <= 8'd0;
    else
      ctl_valid <= ctl_load;
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : ctl_register
      wire ctl_clock;

      dfe_clock_gate u_gate (
        .clock       (clk_q),
        .enable      (ctl_load[g]),
        .test_enable (test_enable),
        .gated_clock (ctl_clock)
      );

      reg [5:0]  address;
      reg [31:0] data;

      always @(posedge ctl_clock) begin
        if (burst_start[g]) begin
          address <= 6'h03;
          data    <= {16'd0, burst_length[16*g+15:16*g]};
        end
        else if (burst_second[g]) begin
          address <= 6'h04;
          data    <= context_words[32*g+31:32*g];
        end
        else if (register_pending[g][0]) begin
          address <= 6'h00;
          data    <= copy_frequency[32*g+31:32*g];
        end
        else if (register_pending[g][1]) begin
          address <= 6'h01;
          data    <= {29'd0, copy_ratio[3*g+2:3*g]};
        end
        else if (register_pending[g][2]) begin
          address <= 6'h02;
          data    <= {7'd0, copy_step[25*g+24:25*g]};
        end
        else if (engine_commits) begin
          address <= 6'h14;
          data    <= 32'd0;
        end
        else begin
          address <= 6'h08 + {2'd0, engine_index};
          data    <= engine_slice;
        end
      end

      assign ctl_addr[6*g+5:6*g]    = address;
      assign ctl_data[32*g+31:32*g] = data;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Load engine
  // --------------------------------------------------------------------------

  always @(posedge clk_q) begin
    if (reset) begin
      engine_state   <= ENGINE_IDLE;
      engine_channel <= 3'd0;
      engine_set     <= 6'd0;
      engine_index   <= 4'd0;
    end
    else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_take) begin
            engine_state   <= ENGINE_READ;
            engine_channel <= load_pick;
            engine_set     <= pending_set[load_pick];
            engine_index   <= 4'd0;
          end
        end
        ENGINE_READ: begin
          if (engine_hold)
            engine_state <= ENGINE_IDLE;
          else if (store_hit)
            engine_index <= 4'd0;
          else if (engine_read)
            engine_state <= ENGINE_WRITE;
        end
        ENGINE_WRITE: begin
          if (engine_hold) begin
            engine_state <= ENGINE_IDLE;
          end
          else if (store_hit) begin
            engine_state <= ENGINE_READ;
            engine_index <= 4'd0;
          end
          else if (engine_writes) begin
            if (engine_index == LAST_PAIR[3:0]) begin
              engine_state <= ENGINE_COMMIT;
            end
            else begin
              engine_state <= ENGINE_READ;
              engine_index <= engine_index + 4'd1;
            end
          end
          else begin
            engine_state <= ENGINE_READ;
          end
        end
        default: begin
          if (engine_hold | engine_commits)
            engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk_q) begin
    if (reset)
      settle <= 5'd0;
    else if (engine_commits)
      settle <= SETTLE[4:0];
    else if (settle != 5'd0)
      settle <= settle - 5'd1;
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : active
      assign load_active[g] = load_pending[g] | ((engine_state != ENGINE_IDLE) & (engine_channel == g));
    end
  endgenerate

endmodule
