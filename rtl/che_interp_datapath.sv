// Value and slope filter, de-rotation and estimate register of the frequency interpolator.
module che_interp_datapath #(
  parameter int TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       in_valid,
  input  logic [TAPS*32-1:0]         in_values,        // {h_i, h_q} per window column, oldest lowest
  input  logic [63:0]                in_slopes,        // {g_i, g_q} of columns c and c+1
  input  logic [(TAPS+2)*12-1:0]     in_coefficients,  // value taps, then slope taps, in window order
  input  logic                       in_branch,
  input  logic [12:0]                in_carrier,
  input  logic [9:0]                 in_angle,
  input  logic                       in_fit_order,
  input  logic                       in_ici_order,
  input  logic [2:0]                 in_doppler_class,

  output logic                       est_valid,
  output logic [11:0]                est_h_i,
  output logic [11:0]                est_h_q,
  output logic [9:0]                 est_slope_i,
  output logic [9:0]                 est_slope_q,
  output logic [12:0]                est_carrier,
  output logic                       est_branch,
  output logic                       est_fit_order,
  output logic                       est_ici_order,
  output logic [2:0]                 est_doppler_class
);

  localparam int HALF = TAPS / 2;
  localparam int META = 19;  // branch, carrier, orders, class

  // STAGE VALIDS
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  logic       stage5_valid;
  logic       stage6_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
    end
  end

  // STAGE CLOCKS
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;
  logic stage6_clock;

  che_clock_gate u_stage1_gate (.clk(clk), .enable(in_valid),     .test_enable(test_enable), .gated_clk(stage1_clock));
  che_clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clk(stage2_clock));
  che_clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clk(stage3_clock));
  che_clock_gate u_stage4_gate (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clk(stage4_clock));
  che_clock_gate u_stage5_gate (.clk(clk), .enable(stage4_valid), .test_enable(test_enable), .gated_clk(stage5_clock));
  che_clock_gate u_stage6_gate (.clk(clk), .enable(stage5_valid), .test_enable(test_enable), .gated_clk(stage6_clock));

  // ESTIMATE FIELDS
  logic [META-1:0] stage0_meta;
  logic [META-1:0] stage1_meta;
  logic [META-1:0] stage2_meta;
  logic [META-1:0] stage3_meta;
  logic [META-1:0] stage4_meta;
  logic [META-1:0] stage5_meta;
  logic [META-1:0] stage6_meta;
  logic [9:0]      stage1_angle;
  logic [9:0]      stage2_angle;
  logic [9:0]      stage3_angle;

  assign stage0_meta = {in_branch, in_carrier, in_fit_order, in_ici_order, in_doppler_class};

  always_ff @(posedge stage1_clock) begin
    stage1_meta  <= stage0_meta;
    stage1_angle <= in_angle;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_meta  <= stage1_meta;
    stage2_angle <= stage1_angle;
  end

  always_ff @(posedge stage3_clock) begin
    stage3_meta  <= stage2_meta;
    stage3_angle <= stage2_angle;
  end

  always_ff @(posedge stage4_clock) begin
    stage4_meta <= stage3_meta;
  end

  always_ff @(posedge stage5_clock) begin
    stage5_meta <= stage4_meta;
  end

  always_ff @(posedge stage6_clock) begin
    stage6_meta <= stage5_meta;
  end

  // FILTER PRODUCTS
  // Each 16x12 product is split at coefficient bit 6 and finished in the next stage.
  logic signed [15:0] value_i     [TAPS];
  logic signed [15:0] value_q     [TAPS];
  logic signed [11:0] value_coef  [TAPS];
  logic signed [15:0] slope_i     [2];
  logic signed [15:0] slope_q     [2];
  logic signed [11:0] slope_coef  [2];
  logic signed [21:0] value_i_low  [TAPS];
  logic signed [21:0] value_i_high [TAPS];
  logic signed [21:0] value_q_low  [TAPS];
  logic signed [21:0] value_q_high [TAPS];
  logic signed [21:0] slope_i_low  [2];
  logic signed [21:0] slope_i_high [2];
  logic signed [21:0] slope_q_low  [2];
  logic signed [21:0] slope_q_high [2];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_value_tap
    assign value_i[tap]    = in_values[32*tap+16 +: 16];
    assign value_q[tap]    = in_values[32*tap +: 16];
    assign value_coef[tap] = in_coefficients[12*tap +: 12];

    always_ff @(posedge stage1_clock) begin
      value_i_low[tap]  <= value_i[tap] * $signed({1'b0, value_coef[tap][5:0]});
      value_i_high[tap] <= value_i[tap] * $signed(value_coef[tap][11:6]);
      value_q_low[tap]  <= value_q[tap] * $signed({1'b0, value_coef[tap][5:0]});
      value_q_high[tap] <= value_q[tap] * $signed(value_coef[tap][11:6]);
    end
  end

  for (genvar tap = 0; tap < 2; tap++) begin : g_slope_tap
    assign slope_i[tap]    = in_slopes[32*tap+16 +: 16];
    assign slope_q[tap]    = in_slopes[32*tap +: 16];
    assign slope_coef[tap] = in_coefficients[12*(TAPS+tap) +: 12];

    always_ff @(posedge stage1_clock) begin
      slope_i_low[tap]  <= slope_i[tap] * $signed({1'b0, slope_coef[tap][5:0]});
      slope_i_high[tap] <= slope_i[tap] * $signed(slope_coef[tap][11:6]);
      slope_q_low[tap]  <= slope_q[tap] * $signed({1'b0, slope_coef[tap][5:0]});
      slope_q_high[tap] <= slope_q[tap] * $signed(slope_coef[tap][11:6]);
    end
  end

  // PAIR SUMS
  logic signed [27:0] value_i_product [TAPS];
  logic signed [27:0] value_q_product [TAPS];
  logic signed [27:0] slope_i_product [2];
  logic signed [27:0] slope_q_product [2];
  logic signed [28:0] value_i_pair [HALF];
  logic signed [28:0] value_q_pair [HALF];
  logic signed [28:0] slope_i_pair;
  logic signed [28:0] slope_q_pair;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_value_product
    assign value_i_product[tap] = (28'(value_i_high[tap]) <<< 6) + 28'(value_i_low[tap]);
    assign value_q_product[tap] = (28'(value_q_high[tap]) <<< 6) + 28'(value_q_low[tap]);
  end

  for (genvar tap = 0; tap < 2; tap++) begin : g_slope_product
    assign slope_i_product[tap] = (28'(slope_i_high[tap]) <<< 6) + 28'(slope_i_low[tap]);
    assign slope_q_product[tap] = (28'(slope_q_high[tap]) <<< 6) + 28'(slope_q_low[tap]);
  end

  // The rounding half (512) of the filter output rides on the first pair.
  for (genvar pair = 0; pair < HALF; pair++) begin : g_value_pair
    localparam logic signed [28:0] HALF_STEP = (pair == 0) ? 29'sd512 : 29'sd0;

    always_ff @(posedge stage2_clock) begin
      value_i_pair[pair] <= 29'(value_i_product[2*pair]) + 29'(value_i_product[2*pair+1]) + HALF_STEP;
      value_q_pair[pair] <= 29'(value_q_product[2*pair]) + 29'(value_q_product[2*pair+1]) + HALF_STEP;
    end
  end

  always_ff @(posedge stage2_clock) begin
    slope_i_pair <= 29'(slope_i_product[0]) + 29'(slope_i_product[1]) + 29'sd512;
    slope_q_pair <= 29'(slope_q_product[0]) + 29'(slope_q_product[1]) + 29'sd512;
  end

  // FILTER SUMS
  logic signed [30:0] value_i_sum;
  logic signed [30:0] value_q_sum;
  logic signed [30:0] value_i_total;
  logic signed [30:0] value_q_total;
  logic signed [28:0] slope_i_sum;
  logic signed [28:0] slope_q_sum;

  always_comb begin
    value_i_total = '0;
    value_q_total = '0;
    for (int pair = 0; pair < HALF; pair++) begin
      value_i_total = value_i_total + 31'(value_i_pair[pair]);
      value_q_total = value_q_total + 31'(value_q_pair[pair]);
    end
  end

  always_ff @(posedge stage3_clock) begin
    value_i_sum <= value_i_total;
    value_q_sum <= value_q_total;
    slope_i_sum <= slope_i_pair;
    slope_q_sum <= slope_q_pair;
  end

  // FILTER OUTPUT AND PHASOR
  logic signed [15:0] filter_h_i;
  logic signed [15:0] filter_h_q;
  logic signed [15:0] filter_g_i;
  logic signed [15:0] filter_g_q;
  logic signed [11:0] table_cosine;
  logic signed [11:0] table_sine;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  che_phasor_rom u_phasor (
    .angle  (stage3_angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge stage4_clock) begin
    filter_h_i <= saturate_value(21'(value_i_sum >>> 10));
    filter_h_q <= saturate_value(21'(value_q_sum >>> 10));
    filter_g_i <= saturate_value(21'(slope_i_sum >>> 10));
    filter_g_q <= saturate_value(21'(slope_q_sum >>> 10));
    cosine     <= table_cosine;
    sine       <= table_sine;
  end

  // DE-ROTATION PRODUCTS
  // Split at phasor bit 6 like the filter products.
  logic signed [21:0] h_i_cos_low;
  logic signed [21:0] h_i_cos_high;
  logic signed [21:0] h_i_sin_low;
  logic signed [21:0] h_i_sin_high;
  logic signed [21:0] h_q_cos_low;
  logic signed [21:0] h_q_cos_high;
  logic signed [21:0] h_q_sin_low;
  logic signed [21:0] h_q_sin_high;
  logic signed [21:0] g_i_cos_low;
  logic signed [21:0] g_i_cos_high;
  logic signed [21:0] g_i_sin_low;
  logic signed [21:0] g_i_sin_high;
  logic signed [21:0] g_q_cos_low;
  logic signed [21:0] g_q_cos_high;
  logic signed [21:0] g_q_sin_low;
  logic signed [21:0] g_q_sin_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  sine_low;
  logic signed [5:0]  sine_high;

  assign cosine_low  = $signed({1'b0, cosine[5:0]});
  assign cosine_high = cosine[11:6];
  assign sine_low    = $signed({1'b0, sine[5:0]});
  assign sine_high   = sine[11:6];

  always_ff @(posedge stage5_clock) begin
    h_i_cos_low  <= filter_h_i * cosine_low;
    h_i_cos_high <= filter_h_i * cosine_high;
    h_i_sin_low  <= filter_h_i * sine_low;
    h_i_sin_high <= filter_h_i * sine_high;
    h_q_cos_low  <= filter_h_q * cosine_low;
    h_q_cos_high <= filter_h_q * cosine_high;
    h_q_sin_low  <= filter_h_q * sine_low;
    h_q_sin_high <= filter_h_q * sine_high;
    g_i_cos_low  <= filter_g_i * cosine_low;
    g_i_cos_high <= filter_g_i * cosine_high;
    g_i_sin_low  <= filter_g_i * sine_low;
    g_i_sin_high <= filter_g_i * sine_high;
    g_q_cos_low  <= filter_g_q * cosine_low;
    g_q_cos_high <= filter_g_q * cosine_high;
    g_q_sin_low  <= filter_g_q * sine_low;
    g_q_sin_high <= filter_g_q * sine_high;
  end

  // DE-ROTATION SUMS
  logic signed [28:0] real_h;
  logic signed [28:0] imag_h;
  logic signed [28:0] real_g;
  logic signed [28:0] imag_g;
  logic [11:0]        rotated_h_i;
  logic [11:0]        rotated_h_q;
  logic [9:0]         rotated_g_i;
  logic [9:0]         rotated_g_q;

  assign real_h = (29'(h_i_cos_high) <<< 6) + 29'(h_i_cos_low) + (29'(h_q_sin_high) <<< 6) + 29'(h_q_sin_low)
                + 29'sd4096;
  assign imag_h = (29'(h_q_cos_high) <<< 6) + 29'(h_q_cos_low) - (29'(h_i_sin_high) <<< 6) - 29'(h_i_sin_low)
                + 29'sd4096;
  assign real_g = (29'(g_i_cos_high) <<< 6) + 29'(g_i_cos_low) + (29'(g_q_sin_high) <<< 6) + 29'(g_q_sin_low)
                + 29'sd4096;
  assign imag_g = (29'(g_q_cos_high) <<< 6) + 29'(g_q_cos_low) - (29'(g_i_sin_high) <<< 6) - 29'(g_i_sin_low)
                + 29'sd4096;

  always_ff @(posedge stage6_clock) begin
    rotated_h_i <= saturate_estimate(16'(real_h >>> 13));
    rotated_h_q <= saturate_estimate(16'(imag_h >>> 13));
    rotated_g_i <= saturate_slope(16'(real_g >>> 13));
    rotated_g_q <= saturate_slope(16'(imag_g >>> 13));
  end

  // ESTIMATE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid         <= 1'b0;
      est_h_i           <= '0;
      est_h_q           <= '0;
      est_slope_i       <= '0;
      est_slope_q       <= '0;
      est_branch        <= 1'b0;
      est_carrier       <= '0;
      est_fit_order     <= 1'b0;
      est_ici_order     <= 1'b0;
      est_doppler_class <= '0;
    end else if (stage6_valid) begin
      est_valid         <= 1'b1;
      est_h_i           <= rotated_h_i;
      est_h_q           <= rotated_h_q;
      est_slope_i       <= rotated_g_i;
      est_slope_q       <= rotated_g_q;
      {est_branch, est_carrier, est_fit_order, est_ici_order, est_doppler_class} <= stage6_meta;
    end else begin
      est_valid         <= 1'b0;
      est_h_i           <= '0;
      est_h_q           <= '0;
      est_slope_i       <= '0;
      est_slope_q       <= '0;
      est_branch        <= 1'b0;
      est_carrier       <= '0;
      est_fit_order     <= 1'b0;
      est_ici_order     <= 1'b0;
      est_doppler_class <= '0;
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate_value(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [11:0] saturate_estimate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end else if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [9:0] saturate_slope(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'h1ff;
    end else if (value < -16'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

endmodule
