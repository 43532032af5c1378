// Trajectory fit: value and slope of every column and branch from the new and the stored observations.
module che_traj_fit #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,         // registered core reset for the flops behind the replay reads
  input  logic        test_enable,

  // SYMBOL RECORD
  input  logic        sym_begin,
  input  logic        sym_valid,
  input  logic        sym_restart,
  input  logic [1:0]  sym_type,
  input  logic [3:0]  sym_pilot_phase,    // record phase of the pilot columns, mod 16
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
    .sram_rst_n        (sram_rst_n),
    .test_enable       (test_enable),
    .sym_begin         (sym_begin),
    .sym_restart       (sym_restart),
    .sym_valid         (sym_valid),
    .sym_type          (sym_type),
    .sym_pilot_phase   (sym_pilot_phase),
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

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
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

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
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
  // A replayed observation is picked one cycle early, so that the operand stage sees registers only.
  logic        operand_valid;
  logic        operand_tag;
  logic        operand_branch;
  logic [9:0]  operand_column;
  logic [31:0] operand_observation;
  logic [31:0] replay_observation;
  logic [31:0] source [4];

  always_ff @(posedge clk) begin
    replay_observation <= early_observation[replay_delayed_position];
  end

  assign operand_valid       = live_valid | replay_valid;
  assign operand_tag         = replay_valid ? early_tag : live_tag;
  assign operand_branch      = replay_valid ? replay_position[0] : live_branch;
  assign operand_column      = replay_valid ? 10'(replay_position[2:1]) : live_column;
  assign operand_observation = replay_valid ? replay_observation : {obs_i, obs_q};
  assign set_take            = operand_valid & operand_branch;

  assign write_valid = operand_valid & set_mask[0];
  assign write_slot  = set_write_slot;
  assign write_data  = operand_observation;

  // Invalid points are masked to zero, since their stored words may be stale or never written.
  assign source[0] = operand_observation & {32{set_mask[0]}};
  assign source[1] = slot_data0 & {32{set_mask[1]}};
  assign source[2] = slot_data1 & {32{set_mask[2]}};
  assign source[3] = slot_data2 & {32{set_mask[3]}};

  // OPERAND REGISTERS
  // Weights 0 value and 1 slope, samples 0 I and 1 Q, each by point.
  logic        operand_clock;
  logic        multiply_valid;
  logic        multiply_tag;
  logic        multiply_branch;
  logic [9:0]  multiply_column;
  // Each accumulator has its own copy of the digits and samples that it reads, so that a register drives
  // the rows of one accumulator only: with shared copies a sample bit fed 32 row selects across two arrays,
  // and its buffer tree took about 2.3 ns at the slow corner. Accumulator a takes kind a / 2 and sample a % 2.
  // The copies are packed and kept, so that synthesis neither makes them a memory nor merges them.
  // Index order: [accumulator][point][position or bit].
  (* keep *) logic [3:0][3:0][7:0]  multiply_one;       // Booth digits of each weight
  (* keep *) logic [3:0][3:0][7:0]  multiply_two;
  (* keep *) logic [3:0][3:0][7:0]  multiply_negative;
  (* keep *) logic [3:0][3:0][15:0] multiply_sample;
  logic [15:0] operand_weight [2][4];

  // The weights are recoded to radix-4 Booth digits before the register, so that the multiply stage
  // starts with its row selects.
  function automatic logic [2:0] booth_digit(input logic [15:0] weight, input int position);
    booth_digit = {weight[2 * position +: 2], (position == 0) ? 1'b0 : weight[2 * position - 1]};
  endfunction

  // Digit selects one times the sample for 001, 010, 101 and 110
  function automatic logic booth_single(input logic [2:0] digit);
    booth_single = digit[0] ^ digit[1];
  endfunction

  // Digit selects two times the sample for 011 and 100
  function automatic logic booth_double(input logic [2:0] digit);
    booth_double = (digit == 3'b011) | (digit == 3'b100);
  endfunction

  for (genvar point = 0; point < 4; point++) begin : g_operand_weight
    assign operand_weight[0][point] = set_value_weights[16 * point +: 16];
    assign operand_weight[1][point] = set_slope_weights[16 * point +: 16];
  end

  che_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    multiply_tag    <= operand_tag;
    multiply_branch <= operand_branch;
    multiply_column <= operand_column;
    for (int accumulator = 0; accumulator < 4; accumulator++) begin
      for (int point = 0; point < 4; point++) begin
        multiply_sample[accumulator][point] <= (accumulator % 2 == 0) ? source[point][31:16] : source[point][15:0];
        for (int position = 0; position < 8; position++) begin
          multiply_one[accumulator][point][position] <=
            booth_single(booth_digit(operand_weight[accumulator / 2][point], position));
          multiply_two[accumulator][point][position] <=
            booth_double(booth_digit(operand_weight[accumulator / 2][point], position));
          multiply_negative[accumulator][point][position] <=
            booth_digit(operand_weight[accumulator / 2][point], position) >= 3'b100;
        end
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each accumulator sums four 16x16 products as 32 radix-4 Booth rows, the sign bits of the last digits
  // and one constant row that carries every sign extension. Accumulators: 0 value I, 1 value Q, 2 slope I,
  // 3 slope Q. The rows are reduced by carry-save adders, six levels in this stage and two in the next.
  localparam int ROWS       = 37;
  localparam int WIDTH      = 34;
  localparam int HELD_ROWS  = 4;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

  // Each 17-bit row is written as its low 16 bits and the inverted sign at bit 16, less 2^16, so that
  // all the sign extensions add up to this constant: -4 * 2^16 * (4^8 - 1) / 3.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(64'd17179869184 - 64'd5726535680);

  function automatic rows_t booth_rows(input logic [3:0][7:0] digit_one, input logic [3:0][7:0] digit_two,
                                       input logic [3:0][7:0] digit_negative, input logic [3:0][15:0] sample);
    logic        one;
    logic        two;
    logic        negative;
    logic        last_negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    booth_rows = '0;
    for (int point = 0; point < 4; point++) begin
      last_negative = 1'b0;
      for (int position = 0; position < 8; position++) begin
        one       = digit_one[point][position];
        two       = digit_two[point][position];
        negative  = digit_negative[point][position];
        magnitude = ({17{one}} & {sample[point][15], sample[point]}) | ({17{two}} & {sample[point], 1'b0});
        row       = magnitude ^ {17{negative}};
        booth_rows[8 * point + position] = (WIDTH'({~row[16], row[15:0]}) << (2 * position)) |
                                           (WIDTH'(last_negative) << (2 * position - 2 + ((position == 0) ? 2 : 0)));
        last_negative = negative;
      end
      booth_rows[32 + point] = WIDTH'(last_negative) << 14;
    end
    booth_rows[36] = ROW_CONSTANT;
  endfunction

  // One level of 3:2 adders over the first count rows
  function automatic rows_t compress(input rows_t rows, input int count);
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    compress = '0;
    for (int group = 0; group < ROWS / 3; group++) begin
      if (group < count / 3) begin
        first  = rows[3 * group];
        second = rows[3 * group + 1];
        third  = rows[3 * group + 2];
        compress[2 * group]     = first ^ second ^ third;
        compress[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < count % 3) begin
        compress[2 * (count / 3) + rest] = rows[3 * (count / 3) + rest];
      end
    end
  endfunction

  logic                            partial_clock;
  logic                            sum_valid;
  logic                            sum_tag;
  logic                            sum_branch;
  logic [9:0]                      sum_column;
  logic [HELD_ROWS-1:0][WIDTH-1:0] partial [4];
  rows_t                           multiply_rows [4];

  always_comb begin
    for (int accumulator = 0; accumulator < 4; accumulator++) begin
      multiply_rows[accumulator] = compress(compress(compress(compress(compress(compress(
                                     booth_rows(multiply_one[accumulator], multiply_two[accumulator],
                                                multiply_negative[accumulator], multiply_sample[accumulator]),
                                     37), 25), 17), 12), 8), 6);
    end
  end

  che_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    sum_tag    <= multiply_tag;
    sum_branch <= multiply_branch;
    sum_column <= multiply_column;
    for (int accumulator = 0; accumulator < 4; accumulator++) begin
      partial[accumulator] <= multiply_rows[accumulator][HELD_ROWS-1:0];
    end
  end

  // ACCUMULATE
  // All 34 bits stay in the netlist, because rounding and saturation are added to the format stage later.
  logic                                accumulate_clock;
  logic                                accumulate_valid;
  logic                                accumulate_tag;
  logic                                accumulate_branch;
  logic [9:0]                          accumulate_column;
  logic signed [WIDTH-1:0]             total [4];
  rows_t                               sum_rows [4];
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic signed [33:0]       accumulator_value_i;
  (* keep *) logic signed [33:0]       accumulator_value_q;
  (* keep *) logic signed [33:0]       accumulator_slope_i;
  (* keep *) logic signed [33:0]       accumulator_slope_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int accumulator = 0; accumulator < 4; accumulator++) begin
      sum_rows[accumulator] = compress(compress(rows_t'(partial[accumulator]), 4), 3);
      total[accumulator]    = sum_rows[accumulator][0] + sum_rows[accumulator][1];
    end
  end

  che_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulate_tag      <= sum_tag;
    accumulate_branch   <= sum_branch;
    accumulate_column   <= sum_column;
    accumulator_value_i <= total[0];
    accumulator_value_q <= total[1];
    accumulator_slope_i <= total[2];
    accumulator_slope_q <= total[3];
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
