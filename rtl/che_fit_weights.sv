// Weight engine of the trajectory fit: phase records, ages, reciprocal and the weight set of each column.
module che_fit_weights (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SYMBOL
  input  logic        sym_begin,          // cycle S+2, records advance or empty
  input  logic        sym_restart,
  input  logic        sym_valid,          // cycle S+3, fields below held for the symbol
  input  logic [1:0]  sym_type,
  input  logic [3:0]  sym_index,          // l mod 16 is enough for every Dy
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
  assign pilot_phase = sym_index & dy_mask;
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
  // Records 0 to 15 are the phases, 16 is E0 and 17 is E1.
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
      walking     <= launch_column != sym_cmax;
      walk_column <= launch_column + 10'd1;
      walk_slot   <= (launch_slot == 2'(DIVIDERS - 1)) ? 2'd0 : launch_slot + 2'd1;
    end
  end

  // LOOKUP
  // The record of the launched column is registered first, and its ages are formed in the next cycle.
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
    if (launch_column == 10'd0) begin
      record_index = 5'd16;
    end else if (launch_column == sym_cmax) begin
      record_index = 5'd17;
    end else begin
      record_index = {1'b0, launch_column[3:0] & dy_mask};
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
    lookup_edge   <= record_index[4];
    lookup_phase  <= launch_column[3:0] & dy_mask;
    lookup_newest <= record_newest[record_index];
    lookup_count  <= record_count[record_index];
    for (int slot = 0; slot < 3; slot++) begin
      lookup_time[slot] <= record_time[record_index][slot];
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

  // DENOMINATOR
  descriptor_t first_descriptor;
  logic        first_valid;
  logic [1:0]  first_slot;
  descriptor_t second_descriptor;
  logic        second_valid;
  logic [1:0]  second_slot;
  logic [11:0] second_product;      // (a1-a0)*(a2-a0)
  logic [13:0] second_product3;     // 3*(a1-a0)*(a2-a0)
  logic [5:0]  second_difference;   // a2-a1
  logic [7:0]  second_sum;          // S1
  logic [9:0]  second_sum3;         // 3*S1
  logic [13:0] second_square_sum;   // S2

  logic [5:0]  difference10;
  logic [5:0]  difference20;
  logic [5:0]  difference21;
  logic [7:0]  age_sum;
  logic [13:0] square_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= lookup_valid & ~sym_valid;
      second_valid <= first_valid & ~sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_descriptor <= launch_descriptor;
    first_slot       <= lookup_slot;
  end

  assign difference10 = first_descriptor.age1 - first_descriptor.age0;
  assign difference20 = first_descriptor.age2 - first_descriptor.age0;
  assign difference21 = first_descriptor.age2 - first_descriptor.age1;

  always_comb begin
    age_sum    = 8'd0;
    square_sum = 14'd0;
    if (first_descriptor.points >= 3'd1) begin
      age_sum    = age_sum + 8'(first_descriptor.age0);
      square_sum = square_sum + 14'(first_descriptor.age0) * 14'(first_descriptor.age0);
    end
    if (first_descriptor.points >= 3'd2) begin
      age_sum    = age_sum + 8'(first_descriptor.age1);
      square_sum = square_sum + 14'(first_descriptor.age1) * 14'(first_descriptor.age1);
    end
    if (first_descriptor.points >= 3'd3) begin
      age_sum    = age_sum + 8'(first_descriptor.age2);
      square_sum = square_sum + 14'(first_descriptor.age2) * 14'(first_descriptor.age2);
    end
    if (first_descriptor.points >= 3'd4) begin
      age_sum    = age_sum + 8'(first_descriptor.age3);
      square_sum = square_sum + 14'(first_descriptor.age3) * 14'(first_descriptor.age3);
    end
  end

  always_ff @(posedge clk) begin
    second_descriptor <= first_descriptor;
    second_slot       <= first_slot;
    second_product    <= difference10 * difference20;
    second_product3   <= 14'(difference10) * (14'(difference20) + 14'({difference20, 1'b0}));
    second_difference <= difference21;
    second_sum        <= age_sum;
    second_sum3       <= 10'(age_sum) + 10'({age_sum, 1'b0});
    second_square_sum <= square_sum;
  end

  // D and 3D are formed side by side, so that the division starts with its first digits.
  logic [15:0] denominator;
  logic [17:0] denominator3;
  logic [15:0] scaled_square_sum;
  logic [17:0] scaled_square_sum3;

  assign scaled_square_sum  = 16'(second_square_sum) * 16'(second_descriptor.points);
  assign scaled_square_sum3 = 18'(second_square_sum) * (18'(second_descriptor.points) * 18'd3);

  always_comb begin
    if (second_descriptor.quadratic) begin
      denominator  = 16'(second_product) * 16'(second_difference);
      denominator3 = 18'(second_product3) * 18'(second_difference);
    end else if (second_descriptor.points >= 3'd2) begin
      denominator  = scaled_square_sum - 16'(second_sum) * 16'(second_sum);
      denominator3 = scaled_square_sum3 - 18'(second_sum) * 18'(second_sum3);
    end else begin
      denominator  = 16'd1;
      denominator3 = 18'd3;
    end
  end

  // RECIPROCAL
  // Four dividers work on consecutive columns, so that the first four columns of a symbol are ready in time.
  // Each gives R = floor(P_A / D) by restoring division, two radix-4 digits a cycle.
  logic        slot_take;
  logic [1:0]  take_slot;
  logic [DIVIDERS-1:0] slot_done;
  logic [30:0] slot_reciprocal [DIVIDERS];
  descriptor_t slot_descriptor [DIVIDERS];

  // The new remainder is below D, so bits 17:16 of each difference are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [17:0] radix4_step(input logic [15:0] remainder, input logic [1:0] bits,
                                              input logic [15:0] divisor, input logic [17:0] divisor3);
    logic [18:0] partial;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;
    partial = {1'b0, remainder, bits};
    minus1  = partial - {3'd0, divisor};
    minus2  = partial - {2'd0, divisor, 1'b0};
    minus3  = partial - {1'b0, divisor3};
    if (!minus3[18]) begin
      radix4_step = {2'd3, minus3[15:0]};
    end else if (!minus2[18]) begin
      radix4_step = {2'd2, minus2[15:0]};
    end else if (!minus1[18]) begin
      radix4_step = {2'd1, minus1[15:0]};
    end else begin
      radix4_step = {2'd0, remainder[13:0], bits};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] boost_numerator(input logic [1:0] boost);
    case (boost)
      2'd0:    boost_numerator = 32'd1610612736;
      2'd1:    boost_numerator = 32'd1227133513;
      default: boost_numerator = 32'd920350135;
    endcase
  endfunction

  logic [31:0] dividend;

  assign dividend = boost_numerator(symbol_boost);

  for (genvar slot = 0; slot < DIVIDERS; slot++) begin : g_divider
    logic        divider_clock;
    logic        loading;
    logic        running;
    logic [3:0]  step;              // 1 to 8, four quotient bits each
    logic [15:0] divisor;
    logic [17:0] divisor3;
    logic [15:0] remainder;
    logic [30:0] quotient;          // P_A is below 2^31
    descriptor_t descriptor;
    logic [31:0] dividend_rest;     // dividend bits still to come, next digits on top
    logic [17:0] high_step;
    logic [17:0] low_step;

    assign loading = second_valid & ~sym_valid & (second_slot == 2'(slot));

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
        end else if (running && step == 4'd8) begin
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

    assign high_step = radix4_step(remainder, dividend_rest[31:30], divisor, divisor3);
    assign low_step  = radix4_step(high_step[15:0], dividend_rest[29:28], divisor, divisor3);

    always_ff @(posedge divider_clock) begin
      if (loading) begin
        step          <= 4'd1;
        divisor       <= denominator;
        divisor3      <= denominator3;
        remainder     <= 16'd0;
        dividend_rest <= dividend;
        descriptor    <= second_descriptor;
      end else begin
        step          <= step + 4'd1;
        remainder     <= low_step[15:0];
        dividend_rest <= {dividend_rest[27:0], 4'd0};
        quotient  <= {quotient[26:0], high_step[17:16], low_step[17:16]};
      end
    end

    assign slot_reciprocal[slot] = quotient;
    assign slot_descriptor[slot] = descriptor;
  end

  // NUMERATORS
  descriptor_t numerator_descriptor;
  logic        numerator_valid;
  logic [30:0] numerator_reciprocal;
  logic        point_valid;
  logic        point_advance;
  logic        source_valid;
  logic        weight_start;
  logic        numerator_advance;

  assign slot_take         = slot_done[take_slot] & (~numerator_valid | numerator_advance);
  assign numerator_advance = numerator_valid & (~point_valid | point_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_slot       <= 2'd0;
      numerator_valid <= 1'b0;
    end else if (sym_valid) begin
      take_slot       <= 2'd0;
      numerator_valid <= 1'b0;
    end else begin
      if (slot_take) begin
        take_slot <= (take_slot == 2'(DIVIDERS - 1)) ? 2'd0 : take_slot + 2'd1;
      end
      if (slot_take) begin
        numerator_valid <= 1'b1;
      end else if (numerator_advance) begin
        numerator_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      numerator_descriptor <= slot_descriptor[take_slot];
      numerator_reciprocal <= slot_reciprocal[take_slot];
    end
  end

  // Products of ages, for the quadratic and the linear numerators
  logic [5:0]  ages [4];
  logic [11:0] product12;
  logic [11:0] product02;
  logic [11:0] product01;
  logic [6:0]  sum12;
  logic [6:0]  sum02;
  logic [6:0]  sum01;
  logic [7:0]  numerator_sum;
  logic [13:0] numerator_square_sum;

  assign ages[0]   = numerator_descriptor.age0;
  assign ages[1]   = numerator_descriptor.age1;
  assign ages[2]   = numerator_descriptor.age2;
  assign ages[3]   = numerator_descriptor.age3;
  assign product12 = ages[1] * ages[2];
  assign product02 = ages[0] * ages[2];
  assign product01 = ages[0] * ages[1];
  assign sum12     = 7'(ages[1]) + 7'(ages[2]);
  assign sum02     = 7'(ages[0]) + 7'(ages[2]);
  assign sum01     = 7'(ages[0]) + 7'(ages[1]);

  always_comb begin
    numerator_sum        = 8'd0;
    numerator_square_sum = 14'd0;
    for (int point = 0; point < 4; point++) begin
      if (numerator_descriptor.points > 3'(point)) begin
        numerator_sum        = numerator_sum + 8'(ages[point]);
        numerator_square_sum = numerator_square_sum + 14'(ages[point]) * 14'(ages[point]);
      end
    end
  end

  // Second numerator stage, point order
  descriptor_t point_descriptor;
  logic [30:0] point_reciprocal;
  logic [11:0] point_product12;
  logic [11:0] point_product02;
  logic [11:0] point_product01;
  logic [6:0]  point_sum12;
  logic [6:0]  point_sum02;
  logic [6:0]  point_sum01;
  logic [7:0]  point_sum;
  logic [13:0] point_square_sum;
  assign point_advance = point_valid & (~source_valid | weight_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else if (sym_valid) begin
      point_valid <= 1'b0;
    end else if (numerator_advance) begin
      point_valid <= 1'b1;
    end else if (point_advance) begin
      point_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (numerator_advance) begin
      point_descriptor <= numerator_descriptor;
      point_reciprocal <= numerator_reciprocal;
      point_product12  <= product12;
      point_product02  <= product02;
      point_product01  <= product01;
      point_sum12      <= sum12;
      point_sum02      <= sum02;
      point_sum01      <= sum01;
      point_sum        <= numerator_sum;
      point_square_sum <= numerator_square_sum;
    end
  end

  logic signed [16:0] point_value [4];
  logic signed [14:0] point_slope [4];
  logic [5:0]         point_ages [4];
  logic [5:0]         point_difference10;
  logic [5:0]         point_difference20;
  logic [5:0]         point_difference21;

  assign point_ages[0]      = point_descriptor.age0;
  assign point_ages[1]      = point_descriptor.age1;
  assign point_ages[2]      = point_descriptor.age2;
  assign point_ages[3]      = point_descriptor.age3;
  assign point_difference10 = point_ages[1] - point_ages[0];
  assign point_difference20 = point_ages[2] - point_ages[0];
  assign point_difference21 = point_ages[2] - point_ages[1];

  always_comb begin
    for (int point = 0; point < 4; point++) begin
      point_value[point] = 17'sd0;
      point_slope[point] = 15'sd0;
    end
    if (point_descriptor.quadratic) begin
      point_value[0] = $signed(17'(point_product12) * 17'(point_difference21));
      point_value[1] = -$signed(17'(point_product02) * 17'(point_difference20));
      point_value[2] = $signed(17'(point_product01) * 17'(point_difference10));
      point_slope[0] = $signed(15'(point_sum12) * 15'(point_difference21));
      point_slope[1] = -$signed(15'(point_sum02) * 15'(point_difference20));
      point_slope[2] = $signed(15'(point_sum01) * 15'(point_difference10));
    end else if (point_descriptor.points >= 3'd2) begin
      for (int point = 0; point < 4; point++) begin
        if (point_descriptor.points > 3'(point)) begin
          point_value[point] = $signed(17'(point_square_sum) - 17'(point_sum) * 17'(point_ages[point]));
          point_slope[point] = $signed(15'(point_sum) - 15'(point_descriptor.points) * 15'(point_ages[point]));
        end
      end
    end else if (point_descriptor.points == 3'd1) begin
      point_value[0] = 17'sd1;
    end
  end

  // Third numerator stage, numerators registered before they are put in source order
  logic signed [16:0] numerator_value [4];
  logic signed [14:0] numerator_slope [4];
  logic               source_pilot;
  logic [1:0]         source_newest;
  logic [1:0]         source_valid_slots;
  logic [9:0]         source_column;
  logic [30:0]        source_reciprocal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
    end else if (sym_valid) begin
      source_valid <= 1'b0;
    end else if (point_advance) begin
      source_valid <= 1'b1;
    end else if (weight_start) begin
      source_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (point_advance) begin
      numerator_value    <= point_value;
      numerator_slope    <= point_slope;
      source_pilot       <= point_descriptor.pilot;
      source_newest      <= point_descriptor.newest;
      source_valid_slots <= point_descriptor.valid_slots;
      source_column      <= point_descriptor.column;
      source_reciprocal  <= point_reciprocal;
    end
  end

  // Source order: new observation, then slots 0 to 2. Slot s has rank (newest - s) mod 3.
  logic signed [16:0] source_value [4];
  logic signed [14:0] source_slope [4];
  logic [3:0]         source_mask;
  logic [1:0]         slot_rank [3];
  logic [2:0]         slot_point [3];

  always_comb begin
    source_value[0] = source_pilot ? numerator_value[0] : 17'sd0;
    source_slope[0] = source_pilot ? numerator_slope[0] : 15'sd0;
    source_mask[0]  = source_pilot;
    for (int slot = 0; slot < 3; slot++) begin
      slot_rank[slot]        = back_mod3(source_newest, 2'(slot));
      slot_point[slot]       = {1'b0, slot_rank[slot]} + {2'd0, source_pilot};
      source_mask[slot + 1]  = slot_rank[slot] < source_valid_slots;
      source_value[slot + 1] = source_mask[slot + 1] ? numerator_value[slot_point[slot][1:0]] : 17'sd0;
      source_slope[slot + 1] = source_mask[slot + 1] ? numerator_slope[slot_point[slot][1:0]] : 15'sd0;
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
  assign issue_free   = ~issue_valid | (issue_index == 2'd3);
  assign weight_start = source_valid & issue_free & (3'(queue_count) + 3'(weight_sets) < 3'd3);

  always_ff @(posedge clk) begin
    if (weight_start) begin
      for (int point = 0; point < 4; point++) begin
        weight_value[point] <= source_value[point];
        weight_slope[point] <= source_slope[point];
      end
      weight_mask       <= source_mask;
      weight_write_slot <= (source_newest == 2'd2) ? 2'd0 : source_newest + 2'd1;
      weight_column     <= source_column;
      weight_reciprocal <= source_reciprocal;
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
      if (weight_start) begin
        issue_valid <= 1'b1;
        issue_index <= 2'd0;
      end else if (issue_valid) begin
        issue_index <= issue_index + 2'd1;
        if (issue_index == 2'd3) begin
          issue_valid <= 1'b0;
        end
      end
      weight_sets   <= weight_sets + 2'(weight_start) - 2'(round_last);
      product_valid <= issue_valid;
      round_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= issue_index;
    round_index   <= product_index;
  end

  logic signed [33:0] value_low;
  logic signed [32:0] value_high;
  logic signed [31:0] slope_low;
  logic signed [30:0] slope_high;

  always_ff @(posedge clk) begin
    value_low  <= weight_value[0] * $signed({1'b0, weight_reciprocal[15:0]});
    value_high <= weight_value[0] * $signed({1'b0, weight_reciprocal[30:16]});
    slope_low  <= weight_slope[0] * $signed({1'b0, weight_reciprocal[15:0]});
    slope_high <= weight_slope[0] * $signed({1'b0, weight_reciprocal[30:16]});
  end

  // ROUNDING
  // Only bits 47:19 of num*R + 2^18 are kept, and saturation follows in the next stage.
  // The low 19 bits only carry into bit 19.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0] value_sum;
  logic signed [47:0] slope_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [28:0] value_rounded;
  logic signed [28:0] slope_rounded;

  assign value_sum = (48'(value_high) <<< 16) + 48'(value_low) + 48'sd262144;
  assign slope_sum = (48'(slope_high) <<< 16) + 48'(slope_low) + 48'sd262144;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
