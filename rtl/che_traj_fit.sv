// Trajectory fit: value and slope of every column and branch from the new and the stored observations.
module che_traj_fit #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SYMBOL RECORD
  input  logic        sym_begin,
  input  logic        sym_valid,
  input  logic        sym_restart,
  input  logic [1:0]  sym_type,
  input  logic [3:0]  sym_index,          // l mod 16
  input  logic [4:0]  sym_dy,
  input  logic [9:0]  sym_cmax,
  input  logic [1:0]  sym_boost,
  input  logic [7:0]  sym_time,
  input  logic        sym_fit_order,

  // COLUMN STREAM
  input  logic        column_valid,       // cycle T+2
  input  logic        column_tag,
  input  logic        column_branch,
  input  logic [9:0]  column_index,
  input  logic [15:0] obs_i,              // cycle T+3
  input  logic [15:0] obs_q,

  // STORE
  output logic        replay_request,
  output logic [1:0]  replay_column,
  output logic        replay_branch,
  input  logic        replay_grant,
  output logic        write_valid,
  output logic [1:0]  write_slot,
  output logic [31:0] write_data,
  input  logic [31:0] slot_data0,
  input  logic [31:0] slot_data1,
  input  logic [31:0] slot_data2,

  // FIT STREAM
  output logic        fit_valid,
  output logic        fit_tag,
  output logic        fit_branch,
  output logic [9:0]  fit_column,
  output logic [15:0] fit_h_i,
  output logic [15:0] fit_h_q,
  output logic [15:0] fit_g_i,
  output logic [15:0] fit_g_q
);

  localparam int EARLY_COLUMNS = TAPS / 2;
  localparam int EARLY_SAMPLES = 2 * EARLY_COLUMNS;

  // WEIGHT ENGINE
  logic        set_take;
  logic        set_valid;
  logic [9:0]  set_column;
  logic [3:0]  set_mask;
  logic [1:0]  set_write_slot;
  logic [63:0] set_value_weights;
  logic [63:0] set_slope_weights;

  che_fit_weights u_weights (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .sym_begin         (sym_begin),
    .sym_restart       (sym_restart),
    .sym_valid         (sym_valid),
    .sym_type          (sym_type),
    .sym_index         (sym_index),
    .sym_dy            (sym_dy),
    .sym_cmax          (sym_cmax),
    .sym_boost         (sym_boost),
    .sym_time          (sym_time),
    .sym_fit_order     (sym_fit_order),
    .set_take          (set_take),
    .set_valid         (set_valid),
    .set_column        (set_column),
    .set_mask          (set_mask),
    .set_write_slot    (set_write_slot),
    .set_value_weights (set_value_weights),
    .set_slope_weights (set_slope_weights)
  );

  // LIVE COLUMNS
  logic       live_pending;         // column sample of cycle T, now in cycle T+3
  logic       live_tag;
  logic       live_branch;
  logic [9:0] live_column;
  logic       live_valid;
  logic       early_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_pending <= 1'b0;
    end else begin
      live_pending <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    live_tag    <= column_tag;
    live_branch <= column_branch;
    live_column <= column_index;
  end

  assign live_valid  = live_pending & (live_column >= 10'(EARLY_COLUMNS));
  assign early_valid = live_pending & (live_column < 10'(EARLY_COLUMNS));

  // EARLY COLUMNS
  // The first columns of a symbol wait for their weights. Their new observations are held here and their
  // slots are read again when the weights are ready.
  logic [31:0]              early_observation [EARLY_SAMPLES];
  logic [EARLY_SAMPLES-1:0] early_arrived;
  logic                     early_tag;
  logic [3:0]               early_position;     // next column and branch to replay
  logic [2:0]               live_position;
  logic                     replay_read;
  logic                     replay_delayed;
  logic [2:0]               replay_delayed_position;
  logic                     replay_valid;
  logic [2:0]               replay_position;

  assign live_position = {live_column[1:0], live_branch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_arrived <= '0;
    end else begin
      if (sym_valid) begin
        early_arrived <= '0;
      end
      if (early_valid) begin
        early_arrived[live_position] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_valid) begin
      early_observation[live_position] <= {obs_i, obs_q};
      early_tag                        <= live_tag;
    end
  end

  assign replay_column  = early_position[2:1];
  assign replay_branch  = early_position[0];
  assign replay_request = (early_position < 4'(EARLY_SAMPLES)) & early_arrived[early_position[2:0]] & set_valid &
                          (set_column == 10'(early_position[3:1])) & ~sym_valid;
  assign replay_read    = replay_request & replay_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_position <= 4'd0;
      replay_delayed <= 1'b0;
      replay_valid   <= 1'b0;
    end else if (sym_valid) begin
      early_position <= 4'd0;
      replay_delayed <= 1'b0;
      replay_valid   <= 1'b0;
    end else begin
      if (replay_read) begin
        early_position <= early_position + 4'd1;
      end
      replay_delayed <= replay_read;
      replay_valid   <= replay_delayed;
    end
  end

  always_ff @(posedge clk) begin
    replay_delayed_position <= early_position[2:0];
    replay_position         <= replay_delayed_position;
  end

  // OPERANDS
  logic        operand_valid;
  logic        operand_tag;
  logic        operand_branch;
  logic [9:0]  operand_column;
  logic [31:0] operand_observation;
  logic [31:0] source [4];

  assign operand_valid       = live_valid | replay_valid;
  assign operand_tag         = replay_valid ? early_tag : live_tag;
  assign operand_branch      = replay_valid ? replay_position[0] : live_branch;
  assign operand_column      = replay_valid ? 10'(replay_position[2:1]) : live_column;
  assign operand_observation = replay_valid ? early_observation[replay_position] : {obs_i, obs_q};
  assign set_take            = operand_valid & operand_branch;

  assign write_valid = operand_valid & set_mask[0];
  assign write_slot  = set_write_slot;
  assign write_data  = operand_observation;

  // Invalid points are masked to zero, since their stored words may be stale or never written.
  assign source[0] = operand_observation & {32{set_mask[0]}};
  assign source[1] = slot_data0 & {32{set_mask[1]}};
  assign source[2] = slot_data1 & {32{set_mask[2]}};
  assign source[3] = slot_data2 & {32{set_mask[3]}};

  // MULTIPLY
  // Each product is split at bit 8 of the observation, so that one stage holds a 16x8 multiply.
  // Accumulators: 0 value I, 1 value Q, 2 slope I, 3 slope Q.
  logic                      multiply_clock;
  logic                      multiply_valid;
  logic                      multiply_tag;
  logic                      multiply_branch;
  logic [9:0]                multiply_column;
  logic signed [23:0]        product_low [4][4];
  logic signed [23:0]        product_high [4][4];

  che_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    multiply_tag    <= operand_tag;
    multiply_branch <= operand_branch;
    multiply_column <= operand_column;
    for (int point = 0; point < 4; point++) begin
      for (int accumulator = 0; accumulator < 4; accumulator++) begin
        product_low[accumulator][point]  <= $signed(accumulator < 2 ? set_value_weights[16 * point +: 16] : set_slope_weights[16 * point +: 16]) *
                                            $signed({1'b0, source[point][16 * (1 - accumulator % 2) +: 8]});
        product_high[accumulator][point] <= $signed(accumulator < 2 ? set_value_weights[16 * point +: 16] : set_slope_weights[16 * point +: 16]) *
                                            $signed(source[point][16 * (1 - accumulator % 2) + 8 +: 8]);
      end
    end
  end

  // SUM
  logic               sum_clock;
  logic               sum_valid;
  logic               sum_tag;
  logic               sum_branch;
  logic [9:0]         sum_column;
  logic signed [25:0] sum_low [4];
  logic signed [25:0] sum_high [4];

  che_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_tag    <= multiply_tag;
    sum_branch <= multiply_branch;
    sum_column <= multiply_column;
    for (int accumulator = 0; accumulator < 4; accumulator++) begin
      sum_low[accumulator]  <= 26'(product_low[accumulator][0]) + 26'(product_low[accumulator][1]) +
                               26'(product_low[accumulator][2]) + 26'(product_low[accumulator][3]);
      sum_high[accumulator] <= 26'(product_high[accumulator][0]) + 26'(product_high[accumulator][1]) +
                               26'(product_high[accumulator][2]) + 26'(product_high[accumulator][3]);
    end
  end

  // ACCUMULATE
  // All 34 bits stay in the netlist, because rounding and saturation are added to the format stage later.
  logic                                accumulate_clock;
  logic                                accumulate_valid;
  logic                                accumulate_tag;
  logic                                accumulate_branch;
  logic [9:0]                          accumulate_column;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic signed [33:0]       accumulator_value_i;
  (* keep *) logic signed [33:0]       accumulator_value_q;
  (* keep *) logic signed [33:0]       accumulator_slope_i;
  (* keep *) logic signed [33:0]       accumulator_slope_q;
  /* verilator lint_on UNUSEDSIGNAL */

  che_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulate_tag    <= sum_tag;
    accumulate_branch <= sum_branch;
    accumulate_column <= sum_column;
    accumulator_value_i <= (34'(sum_high[0]) <<< 8) + 34'(sum_low[0]);
    accumulator_value_q <= (34'(sum_high[1]) <<< 8) + 34'(sum_low[1]);
    accumulator_slope_i <= (34'(sum_high[2]) <<< 8) + 34'(sum_low[2]);
    accumulator_slope_q <= (34'(sum_high[3]) <<< 8) + 34'(sum_low[3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid   <= 1'b0;
      sum_valid        <= 1'b0;
      accumulate_valid <= 1'b0;
      fit_valid        <= 1'b0;
    end else begin
      multiply_valid   <= operand_valid;
      sum_valid        <= multiply_valid;
      accumulate_valid <= sum_valid;
      fit_valid        <= accumulate_valid;
    end
  end

  // FORMAT
  // Truncation only, so this stage keeps its slack for the rounding carry.
  logic format_clock;

  che_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (test_enable),
    .gated_clk   (format_clock)
  );

  always_ff @(posedge format_clock) begin
    fit_tag    <= accumulate_tag;
    fit_branch <= accumulate_branch;
    fit_column <= accumulate_column;
    fit_h_i    <= accumulator_value_i[27:12];
    fit_h_q    <= accumulator_value_q[27:12];
    fit_g_i    <= accumulator_slope_i[27:12];
    fit_g_q    <= accumulator_slope_q[27:12];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      assert (set_valid && set_column == operand_column);
    end
  end

endmodule
