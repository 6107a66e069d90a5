// ----------------------------------------------------------------------------
// dfe_nco.v  Split-accumulator NCO with interpolated quarter-wave table
// ----------------------------------------------------------------------------

module dfe_nco (
  input                    clock,
  input                    reset,
  input             [31:0] frequency,
  output reg signed [15:0] nco_i,
  output reg signed [15:0] nco_q
);

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  reg  [31:0] frequency_capture;
  reg  [15:0] accumulator_low;
  reg         carry;
  reg  [15:0] frequency_high;
  reg  [15:0] accumulator_high;
  wire [16:0] sum_low;

  assign sum_low = {1'b0, accumulator_low} + {1'b0, frequency_capture[15:0]};

  // frequency_capture takes the clk_q register every clk_f cycle
  always @(posedge clock) begin
    frequency_capture <= frequency;
  end

  // The upper half runs one cycle behind the lower half, on the registered
  // carry and a delayed copy of the upper frequency bits.
  always @(posedge clock) begin
    if (reset) begin
      accumulator_low  <= 16'd0;
      carry            <= 1'b0;
      frequency_high   <= 16'd0;
      accumulator_high <= 16'd0;
    end else begin
      accumulator_low  <= sum_low[15:0];
      carry            <= sum_low[16];
      frequency_high   <= frequency_capture[31:16];
      accumulator_high <= accumulator_high + frequency_high + {15'd0, carry};
    end
  end

  // ==========================================================================
  // Table read and slope
  // ==========================================================================

  wire        [1:0]  quadrant;
  wire        [6:0]  address;
  wire        [6:0]  address_mirror;
  wire        [14:0] sine_value;
  wire        [14:0] cosine_value;
  wire signed [7:0]  offset;
  wire signed [16:0] slope_full;

  assign quadrant       = accumulator_high[15:14];
  assign address        = accumulator_high[13:7];
  assign address_mirror = ~accumulator_high[13:7];

  dfe_nco_table u_table_sine (
    .address (address),
    .value   (sine_value)
  );

  dfe_nco_table u_table_cosine (
    .address (address_mirror),
    .value   (cosine_value)
  );

  // offset = 2 * fine - 127, slope = offset * pi scaled by 64, rounded
  assign offset     = {~accumulator_high[6], accumulator_high[5:0], 1'b1};
  assign slope_full = offset * 17'sd201 + 17'sd32;

  reg        [14:0] sine_base;
  reg        [14:0] cosine_base;
  reg        [1:0]  quadrant_table;
  reg signed [9:0]  slope;

  always @(posedge clock) begin
    sine_base      <= sine_value;
    cosine_base    <= cosine_value;
    quadrant_table <= quadrant;
    slope          <= slope_full[15:6];
  end

  // ==========================================================================
  // Slope products, split in three parts of the slope
  // ==========================================================================

  wire signed [10:0] cosine_upper;
  wire signed [10:0] sine_upper;
  wire signed [4:0]  slope_low;
  wire signed [4:0]  slope_middle;
  wire signed [1:0]  slope_high;

  assign cosine_upper = {1'b0, cosine_base[14:5]};
  assign sine_upper   = {1'b0, sine_base[14:5]};
  assign slope_low    = {1'b0, slope[3:0]};
  assign slope_middle = {1'b0, slope[7:4]};
  assign slope_high   = slope[9:8];

  reg signed [14:0] sine_product_low;
  reg signed [14:0] sine_product_middle;
  reg signed [12:0] sine_product_high;
  reg signed [14:0] cosine_product_low;
  reg signed [14:0] cosine_product_middle;
  reg signed [12:0] cosine_product_high;
  reg        [14:0] sine_base_product;
  reg        [14:0] cosine_base_product;
  reg        [1:0]  quadrant_product;

  always @(posedge clock) begin
    sine_product_low      <= cosine_upper * slope_low;
    sine_product_middle   <= cosine_upper * slope_middle;
    sine_product_high     <= cosine_upper * slope_high;
    cosine_product_low    <= sine_upper * slope_low;
    cosine_product_middle <= sine_upper * slope_middle;
    cosine_product_high   <= sine_upper * slope_high;
    sine_base_product     <= sine_base;
    cosine_base_product   <= cosine_base;
    quadrant_product      <= quadrant_table;
  end

  // ==========================================================================
  // Linear correction
  // ==========================================================================

  wire signed [26:0] sine_scaled;
  wire signed [26:0] cosine_scaled;
  wire signed [27:0] sine_sum;
  wire signed [27:0] cosine_sum;

  assign sine_scaled   = {1'b0, sine_base_product, 11'd0};
  assign cosine_scaled = {1'b0, cosine_base_product, 11'd0};
  assign sine_sum      = sine_scaled + (sine_product_high <<< 8) + (sine_product_middle <<< 4) + sine_product_low + 28'sd1024;
  assign cosine_sum    = cosine_scaled - (cosine_product_high <<< 8) - (cosine_product_middle <<< 4) - cosine_product_low + 28'sd1024;

  reg [14:0] sine_magnitude;
  reg [14:0] cosine_magnitude;
  reg [1:0]  quadrant_magnitude;

  always @(posedge clock) begin
    sine_magnitude     <= sine_sum[25:11];
    cosine_magnitude   <= cosine_sum[25:11];
    quadrant_magnitude <= quadrant_product;
  end

  // ==========================================================================
  // Quadrant folding
  // ==========================================================================

  // (nco_i, nco_q) = (cos, -sin) of the full phase
  wire signed [15:0] select_i;
  wire signed [15:0] select_q;
  wire               negate_i;
  wire               negate_q;

  assign select_i = quadrant_magnitude[0] ? {1'b0, sine_magnitude} : {1'b0, cosine_magnitude};
  assign select_q = quadrant_magnitude[0] ? {1'b0, cosine_magnitude} : {1'b0, sine_magnitude};
  assign negate_i = quadrant_magnitude[0] ^ quadrant_magnitude[1];
  assign negate_q = !quadrant_magnitude[1];

  always @(posedge clock) begin
    nco_i <= negate_i ? -select_i : select_i;
    nco_q <= negate_q ? -select_q : select_q;
  end

endmodule
