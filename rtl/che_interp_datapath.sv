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

  localparam int META           = 19;  // branch, carrier, orders, class
  localparam int VALUE_WIDTH    = (TAPS == 8) ? 31 : 30;
  localparam int SLOPE_WIDTH    = 29;
  localparam int ROTATION_WIDTH = 28;
  localparam int EARLY_LEVELS   = 4;   // carry-save levels in the multiply stages

  // STAGE VALIDS
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // STAGE CLOCKS
  logic stage1_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;

  che_clock_gate u_stage1_gate (.clk(clk), .enable(in_valid),     .test_enable(test_enable), .gated_clk(stage1_clock));
  che_clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clk(stage2_clock));
  che_clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clk(stage3_clock));
  che_clock_gate u_stage4_gate (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clk(stage4_clock));
  che_clock_gate u_stage5_gate (.clk(clk), .enable(stage4_valid), .test_enable(test_enable), .gated_clk(stage5_clock));

  // ESTIMATE FIELDS
  logic [META-1:0] stage1_meta;
  logic [META-1:0] stage2_meta;
  logic [META-1:0] stage3_meta;
  logic [META-1:0] stage4_meta;
  logic [META-1:0] stage5_meta;
  logic [9:0]      stage1_angle;

  always_ff @(posedge stage1_clock) begin
    stage1_meta  <= {in_branch, in_carrier, in_fit_order, in_ici_order, in_doppler_class};
    stage1_angle <= in_angle;
  end

  always_ff @(posedge stage2_clock) begin
    stage2_meta <= stage1_meta;
  end

  always_ff @(posedge stage3_clock) begin
    stage3_meta <= stage2_meta;
  end

  always_ff @(posedge stage4_clock) begin
    stage4_meta <= stage3_meta;
  end

  always_ff @(posedge stage5_clock) begin
    stage5_meta <= stage4_meta;
  end

  // PHASOR
  // The table is read in the second filter stage and its Booth digits are registered in the third.
  logic [11:0] table_cosine;
  logic [11:0] table_sine;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [17:0] cosine_digits;
  logic [17:0] sine_digits;

  che_phasor_rom u_phasor (
    .angle  (stage1_angle),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge stage2_clock) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

  always_ff @(posedge stage3_clock) begin
    cosine_digits <= booth_digits(cosine);
    sine_digits   <= booth_digits(sine);
  end

  // FILTER TREES
  // Trees 0 and 1 sum the value taps of I and Q, trees 2 and 3 the slope taps. Every product is a
  // radix-4 Booth product of the 12-bit coefficient, reduced in carry-save form over two stages.
  // The second stage also takes the carry out of the ten bits below the rounding point, and the
  // third adds the rest.
  logic [20:0] filter_sum [4];
  logic [15:0] filter_out [4];

  for (genvar tree = 0; tree < 4; tree++) begin : g_filter
    localparam int PRODUCTS = (tree < 2) ? TAPS : 2;
    localparam int WIDTH    = (tree < 2) ? VALUE_WIDTH : SLOPE_WIDTH;
    localparam int ROWS     = 6 * PRODUCTS + 1;
    localparam int HELD     = rows_left(ROWS, EARLY_LEVELS);
    localparam int LATE     = levels_to_two(HELD);
    localparam logic [WIDTH-1:0] BIAS = WIDTH'(512 - PRODUCTS * 1365 * 65536);

    logic [ROWS*WIDTH-1:0] partials;
    logic [7:0]            top_negative;
    logic [3:0]            top_count;
    logic [HELD*WIDTH-1:0] held;
    logic [WIDTH-11:0]     high_first;
    logic [WIDTH-11:0]     high_second;
    logic                  low_carry;
    logic [WIDTH-11:0]     high_sum;

    for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
      localparam int COLUMN = (tree < 2) ? product : TAPS + product;
      localparam int LANE   = (tree % 2 == 0) ? 16 : 0;
      logic [15:0] data;
      logic [17:0] digits;

      if (tree < 2) begin : g_value
        assign data = in_values[32*product+LANE +: 16];
      end else begin : g_slope
        assign data = in_slopes[32*product+LANE +: 16];
      end
      assign digits = booth_digits(in_coefficients[12*COLUMN +: 12]);
      assign top_negative[product] = digits[17];

      for (genvar digit = 0; digit < 6; digit++) begin : g_row
        logic [16:0] partial;

        assign partial = booth_partial(data, digits[digit], digits[6+digit], digits[12+digit]);
        if (digit == 0) begin : g_low
          assign partials[WIDTH*(6*product+digit) +: WIDTH] = WIDTH'(partial);
        end else begin : g_carry_in
          assign partials[WIDTH*(6*product+digit) +: WIDTH] = (WIDTH'(partial) << (2 * digit))
                                                             | (WIDTH'(digits[12+digit-1]) << (2 * digit - 2));
        end
      end
    end

    for (genvar product = PRODUCTS; product < 8; product++) begin : g_unused
      assign top_negative[product] = 1'b0;
    end

    // The top digits' carry-ins are counted into free bits of the bias row, which goes last so
    // that it skips the first level.
    assign top_count = count_ones(top_negative);
    assign partials[WIDTH*(ROWS-1) +: WIDTH] = BIAS | (WIDTH'(top_count) << 10);

    for (genvar level = 0; level <= EARLY_LEVELS; level++) begin : g_early
      localparam int COUNT = rows_left(ROWS, level);
      logic [COUNT*WIDTH-1:0] rows;

      if (level == 0) begin : g_input
        assign rows = partials;
      end else begin : g_level
        localparam int PREVIOUS = rows_left(ROWS, level - 1);
        logic [PREVIOUS*WIDTH-1:0] previous;

        assign previous = g_early[level-1].rows;
        always_comb begin
          rows = '0;
          for (int group = 0; group < PREVIOUS / 3; group++) begin
            rows[WIDTH*(2*group) +: WIDTH]   = WIDTH'(carry_save_sum(previous[WIDTH*(3*group) +: WIDTH],
                                                                     previous[WIDTH*(3*group+1) +: WIDTH],
                                                                     previous[WIDTH*(3*group+2) +: WIDTH]));
            rows[WIDTH*(2*group+1) +: WIDTH] = WIDTH'(carry_save_carry(previous[WIDTH*(3*group) +: WIDTH],
                                                                       previous[WIDTH*(3*group+1) +: WIDTH],
                                                                       previous[WIDTH*(3*group+2) +: WIDTH]));
          end
          for (int row = 0; row < PREVIOUS % 3; row++) begin
            rows[WIDTH*(2*(PREVIOUS/3)+row) +: WIDTH] = previous[WIDTH*(3*(PREVIOUS/3)+row) +: WIDTH];
          end
        end
      end
    end

    always_ff @(posedge stage1_clock) begin
      held <= g_early[EARLY_LEVELS].rows;
    end

    for (genvar level = 0; level <= LATE; level++) begin : g_late
      localparam int COUNT = rows_left(HELD, level);
      logic [COUNT*WIDTH-1:0] rows;

      if (level == 0) begin : g_input
        assign rows = held;
      end else begin : g_level
        localparam int PREVIOUS = rows_left(HELD, level - 1);
        logic [PREVIOUS*WIDTH-1:0] previous;

        assign previous = g_late[level-1].rows;
        always_comb begin
          rows = '0;
          for (int group = 0; group < PREVIOUS / 3; group++) begin
            rows[WIDTH*(2*group) +: WIDTH]   = WIDTH'(carry_save_sum(previous[WIDTH*(3*group) +: WIDTH],
                                                                     previous[WIDTH*(3*group+1) +: WIDTH],
                                                                     previous[WIDTH*(3*group+2) +: WIDTH]));
            rows[WIDTH*(2*group+1) +: WIDTH] = WIDTH'(carry_save_carry(previous[WIDTH*(3*group) +: WIDTH],
                                                                       previous[WIDTH*(3*group+1) +: WIDTH],
                                                                       previous[WIDTH*(3*group+2) +: WIDTH]));
          end
          for (int row = 0; row < PREVIOUS % 3; row++) begin
            rows[WIDTH*(2*(PREVIOUS/3)+row) +: WIDTH] = previous[WIDTH*(3*(PREVIOUS/3)+row) +: WIDTH];
          end
        end
      end
    end

    // The rounding half rides in the bias, so the shift floors.
    always_ff @(posedge stage2_clock) begin
      high_first  <= g_late[LATE].rows[WIDTH-1:10];
      high_second <= g_late[LATE].rows[2*WIDTH-1:WIDTH+10];
      low_carry   <= 1'((11'(g_late[LATE].rows[9:0]) + 11'(g_late[LATE].rows[WIDTH+9:WIDTH])) >> 10);
    end

    // The carry enters below the lowest bit, so that one prefix adder takes it.
    assign high_sum = (WIDTH-10)'(({high_first, 1'b1} + {high_second, low_carry}) >> 1);

    always_ff @(posedge stage3_clock) begin
      filter_sum[tree] <= 21'($signed(high_sum));
    end

    assign filter_out[tree] = saturate_value(filter_sum[tree]);
  end

  // DE-ROTATION TREES
  // Trees 0 to 3 give Hw_i*C + Hw_q*S, Hw_q*C - Hw_i*S and the same with Gw. The sine's digits are
  // negated for the second term of the imaginary parts.
  logic [14:0] rotated_first  [4];
  logic [14:0] rotated_second [4];
  logic        rotated_carry  [4];
  logic [14:0] rotated        [4];

  for (genvar tree = 0; tree < 4; tree++) begin : g_rotation
    localparam int WIDTH = ROTATION_WIDTH;
    localparam int ROWS  = 13;
    localparam int HELD  = rows_left(ROWS, EARLY_LEVELS);
    localparam int LATE  = levels_to_two(HELD);
    localparam logic [WIDTH-1:0] BIAS = WIDTH'(4096 - 2 * 1365 * 65536);
    localparam int FIRST  = (tree < 2) ? 0 : 2;           // Hw or Gw
    localparam int SECOND = (tree % 2 == 0) ? FIRST + 1 : FIRST;
    localparam int OWN    = (tree % 2 == 0) ? FIRST : FIRST + 1;

    logic [ROWS*WIDTH-1:0] partials;
    logic [17:0]           second_digits;
    logic [7:0]            top_negative;
    logic [3:0]            top_count;
    logic [HELD*WIDTH-1:0] held;

    if (tree % 2 == 0) begin : g_real
      assign second_digits = sine_digits;
    end else begin : g_imaginary
      assign second_digits = {~sine_digits[17:12], sine_digits[11:0]};
    end

    for (genvar digit = 0; digit < 6; digit++) begin : g_row
      logic [16:0] cosine_partial;
      logic [16:0] sine_partial;

      assign cosine_partial = booth_partial(filter_out[OWN], cosine_digits[digit], cosine_digits[6+digit],
                                            cosine_digits[12+digit]);
      assign sine_partial   = booth_partial(filter_out[SECOND], second_digits[digit], second_digits[6+digit],
                                            second_digits[12+digit]);
      if (digit == 0) begin : g_low
        assign partials[WIDTH*digit +: WIDTH]     = WIDTH'(cosine_partial);
        assign partials[WIDTH*(6+digit) +: WIDTH] = WIDTH'(sine_partial);
      end else begin : g_carry_in
        assign partials[WIDTH*digit +: WIDTH]     = (WIDTH'(cosine_partial) << (2 * digit))
                                                  | (WIDTH'(cosine_digits[12+digit-1]) << (2 * digit - 2));
        assign partials[WIDTH*(6+digit) +: WIDTH] = (WIDTH'(sine_partial) << (2 * digit))
                                                  | (WIDTH'(second_digits[12+digit-1]) << (2 * digit - 2));
      end
    end

    assign top_negative = {6'd0, second_digits[17], cosine_digits[17]};
    assign top_count    = count_ones(top_negative);
    assign partials[WIDTH*(ROWS-1) +: WIDTH] = BIAS | (WIDTH'(top_count) << 10);

    for (genvar level = 0; level <= EARLY_LEVELS; level++) begin : g_early
      localparam int COUNT = rows_left(ROWS, level);
      logic [COUNT*WIDTH-1:0] rows;

      if (level == 0) begin : g_input
        assign rows = partials;
      end else begin : g_level
        localparam int PREVIOUS = rows_left(ROWS, level - 1);
        logic [PREVIOUS*WIDTH-1:0] previous;

        assign previous = g_early[level-1].rows;
        always_comb begin
          rows = '0;
          for (int group = 0; group < PREVIOUS / 3; group++) begin
            rows[WIDTH*(2*group) +: WIDTH]   = WIDTH'(carry_save_sum(previous[WIDTH*(3*group) +: WIDTH],
                                                                     previous[WIDTH*(3*group+1) +: WIDTH],
                                                                     previous[WIDTH*(3*group+2) +: WIDTH]));
            rows[WIDTH*(2*group+1) +: WIDTH] = WIDTH'(carry_save_carry(previous[WIDTH*(3*group) +: WIDTH],
                                                                       previous[WIDTH*(3*group+1) +: WIDTH],
                                                                       previous[WIDTH*(3*group+2) +: WIDTH]));
          end
          for (int row = 0; row < PREVIOUS % 3; row++) begin
            rows[WIDTH*(2*(PREVIOUS/3)+row) +: WIDTH] = previous[WIDTH*(3*(PREVIOUS/3)+row) +: WIDTH];
          end
        end
      end
    end

    always_ff @(posedge stage4_clock) begin
      held <= g_early[EARLY_LEVELS].rows;
    end

    for (genvar level = 0; level <= LATE; level++) begin : g_late
      localparam int COUNT = rows_left(HELD, level);
      logic [COUNT*WIDTH-1:0] rows;

      if (level == 0) begin : g_input
        assign rows = held;
      end else begin : g_level
        localparam int PREVIOUS = rows_left(HELD, level - 1);
        logic [PREVIOUS*WIDTH-1:0] previous;

        assign previous = g_late[level-1].rows;
        always_comb begin
          rows = '0;
          for (int group = 0; group < PREVIOUS / 3; group++) begin
            rows[WIDTH*(2*group) +: WIDTH]   = WIDTH'(carry_save_sum(previous[WIDTH*(3*group) +: WIDTH],
                                                                     previous[WIDTH*(3*group+1) +: WIDTH],
                                                                     previous[WIDTH*(3*group+2) +: WIDTH]));
            rows[WIDTH*(2*group+1) +: WIDTH] = WIDTH'(carry_save_carry(previous[WIDTH*(3*group) +: WIDTH],
                                                                       previous[WIDTH*(3*group+1) +: WIDTH],
                                                                       previous[WIDTH*(3*group+2) +: WIDTH]));
          end
          for (int row = 0; row < PREVIOUS % 3; row++) begin
            rows[WIDTH*(2*(PREVIOUS/3)+row) +: WIDTH] = previous[WIDTH*(3*(PREVIOUS/3)+row) +: WIDTH];
          end
        end
      end
    end

    // The carry out of the dropped bits is taken here and the upper add is left to the estimate
    // register's stage.
    always_ff @(posedge stage5_clock) begin
      rotated_first[tree]  <= g_late[LATE].rows[WIDTH-1:13];
      rotated_second[tree] <= g_late[LATE].rows[2*WIDTH-1:WIDTH+13];
      rotated_carry[tree]  <= 1'((14'(g_late[LATE].rows[12:0]) + 14'(g_late[LATE].rows[WIDTH+12:WIDTH])) >> 13);
    end

    assign rotated[tree] = 15'(({rotated_first[tree], 1'b1} + {rotated_second[tree], rotated_carry[tree]}) >> 1);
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
    end else if (stage5_valid) begin
      est_valid         <= 1'b1;
      est_h_i           <= saturate_estimate(16'($signed(rotated[0])));
      est_h_q           <= saturate_estimate(16'($signed(rotated[1])));
      est_slope_i       <= saturate_slope(16'($signed(rotated[2])));
      est_slope_q       <= saturate_slope(16'($signed(rotated[3])));
      {est_branch, est_carrier, est_fit_order, est_ici_order, est_doppler_class} <= stage5_meta;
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

  // BOOTH DIGITS
  // Digit j of a 12-bit coefficient is -2*c[2j+1] + c[2j] + c[2j-1], as {negative, two, one} fields.
  function automatic logic [17:0] booth_digits(input logic [11:0] coefficient);
    logic [12:0] bits;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  negative;
    bits = {coefficient, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      one[digit]      = bits[2*digit+1] ^ bits[2*digit];
      two[digit]      = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                      | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negative[digit] = bits[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  // Partial product with its sign bit inverted. The inversions are paid back in the bias and the
  // negative digits' carry-ins are added one row up.
  function automatic logic [16:0] booth_partial(input logic [15:0] data, input logic one, input logic two,
                                                input logic negative);
    logic [16:0] magnitude;
    logic [16:0] signed_partial;
    magnitude      = ({17{one}} & {data[15], data}) | ({17{two}} & {data, 1'b0});
    signed_partial = magnitude ^ {17{negative}};
    return {~signed_partial[16], signed_partial[15:0]};
  endfunction

  // CARRY-SAVE ADDER
  function automatic logic [31:0] carry_save_sum(input logic [31:0] first, input logic [31:0] second,
                                                 input logic [31:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [31:0] carry_save_carry(input logic [31:0] first, input logic [31:0] second,
                                                   input logic [31:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int position = 0; position < 8; position++) begin
      count = count + 4'(bits[position]);
    end
    return count;
  endfunction

  // TREE SIZES
  function automatic int rows_left(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (count > 2) begin
        count  = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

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
