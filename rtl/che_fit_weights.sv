// Weight engine of the trajectory fit: phase records, ages, reciprocal and the weight set of each column.
module che_fit_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,         // registered core reset for the set queue, which steers replay reads
  input  logic        test_enable,

  // SYMBOL
  input  logic        sym_begin,          // cycle S+2, records advance or empty
  input  logic        sym_restart,
  input  logic        sym_valid,          // cycle S+3, fields below held for the symbol
  input  logic [1:0]  sym_type,
  input  logic [3:0]  sym_pilot_phase,    // mod 16 is enough for every Dy
  input  logic [4:0]  sym_dy,
  input  logic [9:0]  sym_cmax,
  input  logic [1:0]  sym_boost,
  input  logic [7:0]  sym_time,
  input  logic        sym_fit_order,

  // WEIGHT SET OF THE CURRENT COLUMN
  input  logic        set_take,           // the current set has been used for both branches
  output logic        set_valid,
  output logic [9:0]  set_column,
  output logic [3:0]  set_mask,           // new observation, slots 0 to 2
  output logic [1:0]  set_write_slot,
  output logic [63:0] set_value_weights,  // 16 bits each, new observation in [15:0]
  output logic [63:0] set_slope_weights
);

  localparam int DIVIDERS = 4;

  // SYMBOL CONSTANTS
  logic       previous_data;
  logic [3:0] previous_phase;
  logic [7:0] previous_time;
  logic [3:0] dy_mask;
  logic [3:0] pilot_phase;
  logic       data_symbol;

  assign dy_mask     = 4'(sym_dy - 5'd1);
  assign pilot_phase = sym_pilot_phase & dy_mask;
  assign data_symbol = sym_type == 2'd0;

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      previous_data  <= data_symbol;
      previous_phase <= pilot_phase;
      previous_time  <= sym_time;
    end
  end

  // Local copies of the symbol record, valid from the cycle after sym_valid
  logic       symbol_data;
  logic [3:0] symbol_phase;
  logic [7:0] symbol_time;
  logic       symbol_order;
  logic [1:0] symbol_boost;

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      symbol_data  <= data_symbol;
      symbol_phase <= pilot_phase;
      symbol_time  <= sym_time;
      symbol_order <= sym_fit_order;
      symbol_boost <= sym_boost;
    end
  end

  // PHASE RECORDS
  // Records 0 to 15 are kept by c mod Dy, 16 is E0 and 17 is E1. In 8K extended mode the column phase
  // is (c - 48/Dx) mod Dy, so the pilot phase is moved by 48/Dx instead. The records then pair the same
  // columns, because a change of mode restarts them.
  logic       record_clock;
  logic [1:0] record_newest [18];
  logic [1:0] record_count [18];
  logic [7:0] record_time [18][3];

  che_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (sym_begin),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    for (int record = 0; record < 18; record++) begin
      if (sym_restart) begin
        record_newest[record] <= 2'd2;
        record_count[record]  <= 2'd0;
      end else if (previous_data && (record >= 16 || 4'(record) == previous_phase)) begin
        record_newest[record] <= (record_newest[record] == 2'd2) ? 2'd0 : record_newest[record] + 2'd1;
        record_count[record]  <= (record_count[record] == 2'd3) ? 2'd3 : record_count[record] + 2'd1;
        for (int slot = 0; slot < 3; slot++) begin
          if (((record_newest[record] == 2'd2) ? 2'd0 : record_newest[record] + 2'd1) == 2'(slot)) begin
            record_time[record][slot] <= previous_time;
          end
        end
      end
    end
  end

  // COLUMN WALK
  // Column 0 of a symbol is launched in its sym_valid cycle, which also clears the previous symbol's work.
  logic       walking;
  logic [9:0] walk_column;
  logic [1:0] walk_slot;
  logic [9:0] launch_column;
  logic [1:0] launch_slot;
  logic       launch;
  logic [DIVIDERS-1:0] slot_busy;

  assign launch_column = sym_valid ? 10'd0 : walk_column;
  assign launch_slot   = sym_valid ? 2'd0 : walk_slot;
  assign launch        = sym_valid | (walking & ~slot_busy[walk_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking     <= 1'b0;
      walk_column <= 10'd0;
      walk_slot   <= 2'd0;
    end else if (launch) begin
      walking     <= sym_valid ? (sym_cmax != 10'd0) : (walk_column != sym_cmax);
      walk_column <= launch_column + 10'd1;
      walk_slot   <= (launch_slot == 2'(DIVIDERS - 1)) ? 2'd0 : launch_slot + 2'd1;
    end
  end

  // LOOKUP
  // The record of the launched column is registered first, and its ages are formed in the next cycle.
  // The record is looked up for the walk column, and sym_valid picks E0 only at the end, because it comes
  // from the far side of the core.
  logic [4:0] record_index;
  logic       lookup_valid;
  logic [9:0] lookup_column;
  logic [1:0] lookup_slot;
  logic       lookup_edge;
  logic [3:0] lookup_phase;
  logic [1:0] lookup_newest;
  logic [1:0] lookup_count;
  logic [7:0] lookup_time [3];

  always_comb begin
    if (walk_column == 10'd0) begin
      record_index = 5'd16;
    end else if (walk_column == sym_cmax) begin
      record_index = 5'd17;
    end else begin
      record_index = {1'b0, walk_column[3:0] & dy_mask};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    lookup_column <= launch_column;
    lookup_slot   <= launch_slot;
    lookup_edge   <= sym_valid | record_index[4];
    lookup_phase  <= launch_column[3:0] & dy_mask;
    lookup_newest <= sym_valid ? record_newest[16] : record_newest[record_index];
    lookup_count  <= sym_valid ? record_count[16] : record_count[record_index];
    for (int slot = 0; slot < 3; slot++) begin
      lookup_time[slot] <= sym_valid ? record_time[16][slot] : record_time[record_index][slot];
    end
  end

  // POINTS
  // Point 0 is the new observation of a pilot column, then the valid slots newest first.
  logic       column_pilot;
  logic [1:0] newest;
  logic [1:0] count;
  logic [7:0] age [3];              // by rank, newest first
  logic [2:0] rank_valid;
  logic [1:0] valid_slots;
  logic [7:0] slot_time [3];

  // (value - step) mod 3 for values 0 to 2
  function automatic logic [1:0] back_mod3(input logic [1:0] value, input logic [1:0] step);
    logic [2:0] difference;
    difference = {1'b0, value} + 3'd3 - {1'b0, step};
    back_mod3  = (difference >= 3'd3) ? 2'(difference - 3'd3) : difference[1:0];
  endfunction

  assign column_pilot = symbol_data & (lookup_edge | (lookup_phase == symbol_phase));
  assign newest       = lookup_newest;
  assign count        = lookup_count;
  assign slot_time    = lookup_time;

  always_comb begin
    for (int rank = 0; rank < 3; rank++) begin
      age[rank] = symbol_time - slot_time[back_mod3(newest, 2'(rank))];
    end
    rank_valid[0] = (count >= 2'd1) & (age[0] <= 8'd63);
    rank_valid[1] = rank_valid[0] & (count >= 2'd2) & (age[1] <= 8'd63);
    rank_valid[2] = rank_valid[1] & (count >= 2'd3) & (age[2] <= 8'd63);
    valid_slots   = 2'(rank_valid[0]) + 2'(rank_valid[1]) + 2'(rank_valid[2]);
  end

  // Descriptor of one column's points, carried to the numerators
  typedef struct packed {
    logic [9:0] column;
    logic       pilot;
    logic [1:0] newest;
    logic [1:0] valid_slots;
    logic [2:0] points;
    logic       quadratic;
    logic [5:0] age0;
    logic [5:0] age1;
    logic [5:0] age2;
    logic [5:0] age3;
  } descriptor_t;

  descriptor_t launch_descriptor;

  always_comb begin
    launch_descriptor.column      = lookup_column;
    launch_descriptor.pilot       = column_pilot;
    launch_descriptor.newest      = newest;
    launch_descriptor.valid_slots = valid_slots;
    launch_descriptor.points      = {2'd0, column_pilot} + {1'b0, valid_slots};
    launch_descriptor.quadratic   = symbol_order & (launch_descriptor.points >= 3'd3);
    launch_descriptor.age0        = column_pilot ? 6'd0 : age[0][5:0];
    launch_descriptor.age1        = column_pilot ? age[0][5:0] : age[1][5:0];
    launch_descriptor.age2        = column_pilot ? age[1][5:0] : age[2][5:0];
    launch_descriptor.age3        = column_pilot ? age[2][5:0] : 6'd0;
  end

  // AGE TERMS
  // Denominator and numerators are formed side by side over three stages, so that a weight set is
  // complete when its division ends.
  descriptor_t first_descriptor;
  logic        first_valid;
  logic [1:0]  first_slot;
  logic [5:0]  first_ages [4];
  logic [5:0]  difference10;
  logic [5:0]  difference20;
  logic [5:0]  difference21;
  logic [7:0]  age_sum;
  logic [11:0] age_square [4];
  logic        second_valid;
  logic        third_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else begin
      first_valid  <= lookup_valid & ~sym_valid;
      second_valid <= first_valid & ~sym_valid;
      third_valid  <= second_valid & ~sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_descriptor <= launch_descriptor;
    first_slot       <= lookup_slot;
  end

  assign first_ages[0] = first_descriptor.age0;
  assign first_ages[1] = first_descriptor.age1;
  assign first_ages[2] = first_descriptor.age2;
  assign first_ages[3] = first_descriptor.age3;
  assign difference10  = first_ages[1] - first_ages[0];
  assign difference20  = first_ages[2] - first_ages[0];
  assign difference21  = first_ages[2] - first_ages[1];

  // Points beyond the count add nothing to S1 and S2
  always_comb begin
    age_sum = 8'd0;
    for (int point = 0; point < 4; point++) begin
      age_square[point] = 12'd0;
      if (first_descriptor.points > 3'(point)) begin
        age_sum           = age_sum + 8'(first_ages[point]);
        age_square[point] = first_ages[point] * first_ages[point];
      end
    end
  end

  // Second stage, products of two ages
  descriptor_t second_descriptor;
  logic [1:0]  second_slot;
  logic [5:0]  second_ages [4];
  logic [11:0] second_square [4];
  logic [7:0]  second_sum;
  logic [11:0] second_product12;
  logic [11:0] second_product02;
  logic [11:0] second_product01;
  logic [11:0] second_product;      // (a1-a0)*(a2-a0)
  logic [6:0]  second_sum12;
  logic [6:0]  second_sum02;
  logic [6:0]  second_sum01;
  logic [5:0]  second_difference10;
  logic [5:0]  second_difference20;
  logic [5:0]  second_difference21;

  assign second_ages[0] = second_descriptor.age0;
  assign second_ages[1] = second_descriptor.age1;
  assign second_ages[2] = second_descriptor.age2;
  assign second_ages[3] = second_descriptor.age3;

  always_ff @(posedge clk) begin
    second_descriptor   <= first_descriptor;
    second_slot         <= first_slot;
    second_square       <= age_square;
    second_sum          <= age_sum;
    second_product12    <= first_ages[1] * first_ages[2];
    second_product02    <= first_ages[0] * first_ages[2];
    second_product01    <= first_ages[0] * first_ages[1];
    second_product      <= difference10 * difference20;
    second_sum12        <= 7'(first_ages[1]) + 7'(first_ages[2]);
    second_sum02        <= 7'(first_ages[0]) + 7'(first_ages[2]);
    second_sum01        <= 7'(first_ages[0]) + 7'(first_ages[1]);
    second_difference10 <= difference10;
    second_difference20 <= difference20;
    second_difference21 <= difference21;
  end

  // Third stage, products of three ages, S2 and S1 products
  logic [9:0]         third_column;
  logic               third_pilot;
  logic [1:0]         third_newest;
  logic [1:0]         third_valid_slots;
  logic [2:0]         third_points;
  logic               third_quadratic;
  logic [1:0]         third_slot;
  logic [13:0]        third_square_sum;         // S2
  logic [7:0]         third_sum;                // S1
  logic [15:0]        third_sum_square;         // S1^2
  logic [15:0]        third_quadratic_divisor;
  logic [16:0]        third_value_product [3];  // quadratic value numerators, unsigned
  logic [14:0]        third_slope_product [3];
  logic [16:0]        third_sum_age [4];        // S1*a_j
  logic [14:0]        third_count_age [4];      // m*a_j

  always_ff @(posedge clk) begin
    third_column            <= second_descriptor.column;
    third_pilot             <= second_descriptor.pilot;
    third_newest            <= second_descriptor.newest;
    third_valid_slots       <= second_descriptor.valid_slots;
    third_points            <= second_descriptor.points;
    third_quadratic         <= second_descriptor.quadratic;
    third_slot              <= second_slot;
    third_square_sum        <= 14'(second_square[0]) + 14'(second_square[1]) + 14'(second_square[2]) +
                               14'(second_square[3]);
    third_sum               <= second_sum;
    third_sum_square        <= 16'(second_sum) * 16'(second_sum);
    third_quadratic_divisor <= 16'(second_product) * 16'(second_difference21);
    third_value_product[0]  <= 17'(second_product12) * 17'(second_difference21);
    third_value_product[1]  <= 17'(second_product02) * 17'(second_difference20);
    third_value_product[2]  <= 17'(second_product01) * 17'(second_difference10);
    third_slope_product[0]  <= 15'(second_sum12) * 15'(second_difference21);
    third_slope_product[1]  <= 15'(second_sum02) * 15'(second_difference20);
    third_slope_product[2]  <= 15'(second_sum01) * 15'(second_difference10);
    for (int point = 0; point < 4; point++) begin
      third_sum_age[point]   <= 17'(second_sum) * 17'(second_ages[point]);
      third_count_age[point] <= 15'(second_descriptor.points) * 15'(second_ages[point]);
    end
  end

  // DENOMINATOR AND NUMERATORS
  logic [15:0]        denominator;
  logic [15:0]        scaled_square_sum;
  logic signed [16:0] point_value [4];
  logic signed [14:0] point_slope [4];

  assign scaled_square_sum = 16'(third_square_sum) * 16'(third_points);

  always_comb begin
    if (third_quadratic) begin
      denominator = third_quadratic_divisor;
    end else if (third_points >= 3'd2) begin
      denominator = scaled_square_sum - third_sum_square;
    end else begin
      denominator = 16'd1;
    end
  end

  always_comb begin
    for (int point = 0; point < 4; point++) begin
      point_value[point] = 17'sd0;
      point_slope[point] = 15'sd0;
    end
    if (third_quadratic) begin
      point_value[0] = $signed(third_value_product[0]);
      point_value[1] = -$signed(third_value_product[1]);
      point_value[2] = $signed(third_value_product[2]);
      point_slope[0] = $signed(third_slope_product[0]);
      point_slope[1] = -$signed(third_slope_product[1]);
      point_slope[2] = $signed(third_slope_product[2]);
    end else if (third_points >= 3'd2) begin
      for (int point = 0; point < 4; point++) begin
        if (third_points > 3'(point)) begin
          point_value[point] = $signed(17'(third_square_sum) - third_sum_age[point]);
          point_slope[point] = $signed(15'(third_sum) - third_count_age[point]);
        end
      end
    end else if (third_points == 3'd1) begin
      point_value[0] = 17'sd1;
    end
  end

  // Source order: new observation, then slots 0 to 2. Slot s has rank (newest - s) mod 3.
  logic signed [16:0] source_value [4];
  logic signed [14:0] source_slope [4];
  logic [3:0]         source_mask;
  logic [1:0]         slot_rank [3];
  logic [2:0]         slot_point [3];

  always_comb begin
    source_value[0] = third_pilot ? point_value[0] : 17'sd0;
    source_slope[0] = third_pilot ? point_slope[0] : 15'sd0;
    source_mask[0]  = third_pilot;
    for (int slot = 0; slot < 3; slot++) begin
      slot_rank[slot]        = back_mod3(third_newest, 2'(slot));
      slot_point[slot]       = {1'b0, slot_rank[slot]} + {2'd0, third_pilot};
      source_mask[slot + 1]  = slot_rank[slot] < third_valid_slots;
      source_value[slot + 1] = source_mask[slot + 1] ? point_value[slot_point[slot][1:0]] : 17'sd0;
      source_slope[slot + 1] = source_mask[slot + 1] ? point_slope[slot_point[slot][1:0]] : 15'sd0;
    end
  end

  // RECIPROCAL
  // Four dividers work on consecutive columns, so that the first four columns of a symbol are ready in time.
  // Each gives R = floor(P_A / D) by restoring division, one radix-8 digit a cycle. The first cycle takes
  // bit 30 alone, which needs no multiple of D, and registers 3D, 5D and 7D for the ten digits that follow.
  logic                slot_take;
  logic [1:0]          take_slot;
  logic [DIVIDERS-1:0] slot_done;
  logic [30:0]         slot_reciprocal [DIVIDERS];
  logic signed [16:0]  slot_value [DIVIDERS][4];
  logic signed [14:0]  slot_slope [DIVIDERS][4];
  logic [3:0]          slot_mask [DIVIDERS];
  logic [1:0]          slot_write_slot [DIVIDERS];
  logic [9:0]          slot_column [DIVIDERS];

  function automatic logic [30:0] boost_numerator(input logic [1:0] boost);
    case (boost)
      2'd0:    boost_numerator = 31'd1610612736;
      2'd1:    boost_numerator = 31'd1227133513;
      default: boost_numerator = 31'd920350135;
    endcase
  endfunction

  // Dividend bits of digit step, 1 to 10
  function automatic logic [2:0] dividend_digit(input logic [1:0] boost, input logic [3:0] step);
    logic [30:0] numerator;
    numerator      = boost_numerator(boost);
    dividend_digit = 3'd0;
    for (int position = 1; position <= 10; position++) begin
      if (step == 4'(position)) begin
        dividend_digit = numerator[3 * (10 - position) +: 3];
      end
    end
  endfunction

  // Quotient digit and new remainder, the remainder staying below D
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [18:0] radix8_step(input logic [15:0] remainder, input logic [2:0] bits,
                                              input logic [15:0] divisor, input logic [17:0] divisor3,
                                              input logic [18:0] divisor5, input logic [18:0] divisor7);
    logic [19:0] partial;
    logic [19:0] difference [8];
    logic [7:0]  fits;
    logic [15:0] rest;
    logic [2:0]  digit;
    partial       = {1'b0, remainder, bits};
    difference[0] = partial;
    difference[1] = partial - {4'd0, divisor};
    difference[2] = partial - {3'd0, divisor, 1'b0};
    difference[3] = partial - {2'd0, divisor3};
    difference[4] = partial - {2'd0, divisor, 2'b0};
    difference[5] = partial - {1'b0, divisor5};
    difference[6] = partial - {1'b0, divisor3, 1'b0};
    difference[7] = partial - {1'b0, divisor7};
    fits[0] = 1'b1;
    for (int multiple = 1; multiple < 8; multiple++) begin
      fits[multiple] = ~difference[multiple][19];
    end
    rest  = 16'd0;
    digit = 3'd0;
    for (int multiple = 0; multiple < 8; multiple++) begin
      if (fits[multiple] && (multiple == 7 || !fits[(multiple + 1) % 8])) begin
        rest  = rest | difference[multiple][15:0];
        digit = digit | 3'(multiple);
      end
    end
    radix8_step = {digit, rest};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic dividend_top;                 // bit 30 of P_A

  assign dividend_top = boost_numerator(symbol_boost) >= 31'h40000000;

  for (genvar slot = 0; slot < DIVIDERS; slot++) begin : g_divider
    logic               divider_clock;
    logic               loading;
    logic               running;
    logic [3:0]         step;       // 0 for bit 30, then 1 to 10, three quotient bits each
    logic [15:0]        divisor;
    logic [17:0]        divisor3;
    logic [18:0]        divisor5;
    logic [18:0]        divisor7;
    logic [15:0]        remainder;
    logic [30:0]        quotient;
    logic [2:0]         digit_bits;
    logic [18:0]        digit_step;
    logic               first_bit;
    logic signed [16:0] value [4];
    logic signed [14:0] slope [4];
    logic [3:0]         mask;
    logic [1:0]         write_slot;
    logic [9:0]         column;

    assign loading = third_valid & ~sym_valid & (third_slot == 2'(slot));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
        running         <= 1'b0;
      end else if (sym_valid) begin
        slot_busy[slot] <= slot == 0;
        slot_done[slot] <= 1'b0;
        running         <= 1'b0;
      end else begin
        if (launch && launch_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end
        if (slot_take && take_slot == 2'(slot)) begin
          slot_busy[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
        end
        // A divider stopped by a symbol start keeps its step count, so only a running divider may finish.
        if (loading) begin
          running <= 1'b1;
        end else if (running && step == 4'd10) begin
          running         <= 1'b0;
          slot_done[slot] <= 1'b1;
        end
      end
    end

    che_clock_gate u_divider_gate (
      .clk         (clk),
      .enable      (loading | running),
      .test_enable (test_enable),
      .gated_clk   (divider_clock)
    );

    // Bit 30 of the quotient is 1 for D of 0, and for D of 1 when bit 30 of P_A is set
    assign first_bit  = (divisor == 16'd0) | ((divisor == 16'd1) & dividend_top);
    assign digit_step = radix8_step(remainder, digit_bits, divisor, divisor3, divisor5, divisor7);

    always_ff @(posedge divider_clock) begin
      if (loading) begin
        step       <= 4'd0;
        divisor    <= denominator;
        remainder  <= 16'd0;
        value      <= source_value;
        slope      <= source_slope;
        mask       <= source_mask;
        write_slot <= (third_newest == 2'd2) ? 2'd0 : third_newest + 2'd1;
        column     <= third_column;
      end else if (step == 4'd0) begin
        step       <= 4'd1;
        divisor3   <= 18'(divisor) + {1'b0, divisor, 1'b0};
        divisor5   <= 19'(divisor) + {1'b0, divisor, 2'b0};
        divisor7   <= {divisor, 3'b0} - 19'(divisor);
        remainder  <= {15'd0, dividend_top & (divisor != 16'd1)};
        quotient   <= {30'd0, first_bit};
      end else begin
        step       <= step + 4'd1;
        remainder  <= digit_step[15:0];
        quotient   <= {quotient[27:0], digit_step[18:16]};
      end
      digit_bits <= dividend_digit(symbol_boost, loading ? 4'd1 : step + 4'd1);
    end

    assign slot_reciprocal[slot] = quotient;
    assign slot_value[slot]      = value;
    assign slot_slope[slot]      = slope;
    assign slot_mask[slot]       = mask;
    assign slot_write_slot[slot] = write_slot;
    assign slot_column[slot]     = column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot <= 2'd0;
    end else if (sym_valid) begin
      take_slot <= 2'd0;
    end else if (slot_take) begin
      take_slot <= (take_slot == 2'(DIVIDERS - 1)) ? 2'd0 : take_slot + 2'd1;
    end
  end

  // WEIGHTS
  // Two multipliers form the value and slope weights of one source a cycle, w = sat16((num*R + 2^18) >>> 19).
  // The sources shift down, so that the multipliers always read the first one. Sets follow back to back.
  logic signed [16:0] weight_value [4];
  logic signed [14:0] weight_slope [4];
  logic [3:0]         weight_mask;
  logic [1:0]         weight_write_slot;
  logic [9:0]         weight_column;
  logic [30:0]        weight_reciprocal;
  logic [1:0]         issue_index;
  logic               issue_valid;
  logic               issue_free;
  logic [1:0]         queue_count;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [1:0]         weight_sets;      // sets started and not yet in the queue
  logic               round_last;

  // A set reserves its queue entry when its weights start.
  assign issue_free = ~issue_valid | (issue_index == 2'd3);
  assign slot_take  = slot_done[take_slot] & issue_free & (3'(queue_count) + 3'(weight_sets) < 3'd3);

  always_ff @(posedge clk) begin
    if (slot_take) begin
      weight_value      <= slot_value[take_slot];
      weight_slope      <= slot_slope[take_slot];
      weight_mask       <= slot_mask[take_slot];
      weight_write_slot <= slot_write_slot[take_slot];
      weight_column     <= slot_column[take_slot];
      weight_reciprocal <= slot_reciprocal[take_slot];
    end else if (issue_valid) begin
      for (int point = 0; point < 3; point++) begin
        weight_value[point] <= weight_value[point + 1];
        weight_slope[point] <= weight_slope[point + 1];
      end
    end
  end

  logic       product_valid;
  logic [1:0] product_index;
  logic       round_valid;
  logic [1:0] round_index;
  logic [1:0] product_entry;

  assign round_last = round_valid & (round_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_sets   <= 2'd0;
      issue_valid   <= 1'b0;
      issue_index   <= 2'd0;
      product_valid <= 1'b0;
      round_valid   <= 1'b0;
    end else if (sym_valid) begin
      weight_sets   <= 2'd0;
      issue_valid   <= 1'b0;
      issue_index   <= 2'd0;
      product_valid <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      if (slot_take) begin
        issue_valid <= 1'b1;
        issue_index <= 2'd0;
      end else if (issue_valid) begin
        issue_index <= issue_index + 2'd1;
        if (issue_index == 2'd3) begin
          issue_valid <= 1'b0;
        end
      end
      weight_sets   <= weight_sets + 2'(slot_take) - 2'(round_last);
      product_valid <= issue_valid;
      round_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= issue_index;
    round_index   <= product_index;
  end

  // WEIGHT PRODUCTS
  // Each product num*R + 2^18 is a radix-4 Booth array over the numerator, reduced to a sum and a carry
  // row here and added in the next stage. Rows are written as in the fit multiply: the inverted sign of
  // each 33-bit row, the increment of a negative digit in the next row, and one constant for the sign
  // extensions and the rounding bit.
  localparam int PRODUCT_WIDTH = 48;

  typedef logic [10:0][PRODUCT_WIDTH-1:0] product_rows_t;

  function automatic product_rows_t weight_rows(input logic [17:0] numerator, input logic [30:0] reciprocal,
                                                input int digits);
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic        last_negative;
    logic [32:0] magnitude;
    logic [32:0] row;
    logic [47:0] constant;
    weight_rows   = '0;
    last_negative = 1'b0;
    constant      = 48'd262144;
    for (int position = 0; position < 9; position++) begin
      if (position < digits) begin
        digit     = {numerator[2 * position +: 2], (position == 0) ? 1'b0 : numerator[2 * position - 1]};
        one       = digit[1] ^ digit[0];
        two       = (digit == 3'b100) | (digit == 3'b011);
        negative  = digit[2];
        magnitude = ({33{one}} & {2'b0, reciprocal}) | ({33{two}} & {1'b0, reciprocal, 1'b0});
        row       = magnitude ^ {33{negative}};
        weight_rows[position] = (PRODUCT_WIDTH'({~row[32], row[31:0]}) << (2 * position)) |
                                (PRODUCT_WIDTH'(last_negative) << ((position == 0) ? 0 : 2 * position - 2));
        constant      = constant - (48'd1 << (32 + 2 * position));
        last_negative = negative;
      end
    end
    weight_rows[9]  = PRODUCT_WIDTH'(last_negative) << (2 * digits - 2);
    weight_rows[10] = constant;
  endfunction

  function automatic product_rows_t reduce_rows(input product_rows_t rows, input int row_count);
    logic [PRODUCT_WIDTH-1:0] first;
    logic [PRODUCT_WIDTH-1:0] second;
    logic [PRODUCT_WIDTH-1:0] third;
    reduce_rows = '0;
    for (int group = 0; group < 3; group++) begin
      if (group < row_count / 3) begin
        first  = rows[3 * group];
        second = rows[3 * group + 1];
        third  = rows[3 * group + 2];
        reduce_rows[2 * group]     = first ^ second ^ third;
        reduce_rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < row_count % 3) begin
        reduce_rows[2 * (row_count / 3) + rest] = rows[3 * (row_count / 3) + rest];
      end
    end
  endfunction

  // Only rows 0 and 1 are left after the last reduction.
  /* verilator lint_off UNUSEDSIGNAL */
  product_rows_t            value_rows;
  product_rows_t            slope_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] value_partial [2];
  logic [PRODUCT_WIDTH-1:0] slope_partial [2];

  // The slope numerator has 15 bits and eight digits. Rows 9 and 10 are the last increment and the constant.
  always_comb begin
    value_rows = reduce_rows(reduce_rows(reduce_rows(reduce_rows(reduce_rows(
                   weight_rows(18'(weight_value[0]), weight_reciprocal, 9), 11), 8), 6), 4), 3);
    slope_rows = reduce_rows(reduce_rows(reduce_rows(reduce_rows(reduce_rows(
                   weight_rows(18'(weight_slope[0]), weight_reciprocal, 8), 11), 8), 6), 4), 3);
  end

  always_ff @(posedge clk) begin
    value_partial[0] <= value_rows[0];
    value_partial[1] <= value_rows[1];
    slope_partial[0] <= slope_rows[0];
    slope_partial[1] <= slope_rows[1];
  end

  // ROUNDING
  // Only bits 47:19 of num*R + 2^18 are kept, and saturation follows in the next stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_WIDTH-1:0] value_sum;
  logic [PRODUCT_WIDTH-1:0] slope_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [28:0] value_rounded;
  logic signed [28:0] slope_rounded;

  assign value_sum = value_partial[0] + value_partial[1];
  assign slope_sum = slope_partial[0] + slope_partial[1];

  always_ff @(posedge clk) begin
    value_rounded <= value_sum[47:19];
    slope_rounded <= slope_sum[47:19];
  end

  function automatic logic [15:0] saturate_weight(input logic signed [28:0] rounded);
    if (rounded > 29'sd32767) begin
      saturate_weight = 16'h7fff;
    end else if (rounded < -29'sd32768) begin
      saturate_weight = 16'h8000;
    end else begin
      saturate_weight = rounded[15:0];
    end
  endfunction

  logic [15:0] value_weight;
  logic [15:0] slope_weight;

  assign value_weight = saturate_weight(value_rounded);
  assign slope_weight = saturate_weight(slope_rounded);

  // SET QUEUE
  // Three sets: the head serves the current column, the others wait, so that the weights keep running
  // ahead while the first columns of a symbol are replayed.
  logic [3:0]  queue_mask [3];
  logic [1:0]  queue_write_slot [3];
  logic [9:0]  queue_column [3];
  logic [63:0] queue_value_weights [3];
  logic [63:0] queue_slope_weights [3];

  assign product_entry = queue_tail;

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic        entry_clock;
    logic        entry_write;
    logic [3:0]  mask;
    logic [1:0]  write_slot;
    logic [9:0]  column;
    logic [63:0] value_weights;
    logic [63:0] slope_weights;

    assign entry_write = round_valid & (product_entry == 2'(entry));

    che_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    // The word is decoded to constant selects. Yosys writes a variable part-select as a select at a
    // negative offset, which Verilator reads as offset zero.
    always_ff @(posedge entry_clock) begin
      for (int word = 0; word < 4; word++) begin
        if (round_index == 2'(word)) begin
          value_weights[16 * word +: 16] <= value_weight;
          slope_weights[16 * word +: 16] <= slope_weight;
        end
      end
      if (round_index == 2'd0) begin
        mask       <= weight_mask;
        write_slot <= weight_write_slot;
        column     <= weight_column;
      end
    end

    assign queue_mask[entry]          = mask;
    assign queue_write_slot[entry]    = write_slot;
    assign queue_column[entry]        = column;
    assign queue_value_weights[entry] = value_weights;
    assign queue_slope_weights[entry] = slope_weights;
  end

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
    end else if (sym_valid) begin
      queue_count <= 2'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(round_last) - 2'(set_take);
      if (round_last) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (set_take) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  assign set_valid         = queue_count != 2'd0;
  assign set_mask          = queue_mask[queue_head];
  assign set_write_slot    = queue_write_slot[queue_head];
  assign set_column        = queue_column[queue_head];
  assign set_value_weights = queue_value_weights[queue_head];
  assign set_slope_weights = queue_slope_weights[queue_head];

endmodule
