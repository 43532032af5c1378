// Frequency interpolator: column window, coefficient memory and estimate schedule.
module che_freq_interp #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,         // registered core reset for the memory port registers
  input  logic        test_enable,

  // SYMBOL RECORD
  input  logic        sym_valid,
  input  logic        sym_tag,
  input  logic [4:0]  sym_dx,
  input  logic [9:0]  sym_cmax,
  input  logic [9:0]  sym_centring,
  input  logic [1:0]  sym_coef_class,
  input  logic        sym_fit_order,
  input  logic        sym_ici_order,
  input  logic [2:0]  sym_class,

  // FIT STREAM
  input  logic        fit_valid,
  input  logic        fit_tag,
  input  logic        fit_branch,
  input  logic [9:0]  fit_column,
  input  logic [15:0] fit_h_i,
  input  logic [15:0] fit_h_q,
  input  logic [15:0] fit_g_i,
  input  logic [15:0] fit_g_q,

  // MEMORY WRITES
  input  logic        mw_valid,
  input  logic        mw_target,
  input  logic [7:0]  mw_addr,
  input  logic [31:0] mw_data,
  output logic        mw_done_coef,

  // ESTIMATES
  output logic        est_valid,
  output logic [11:0] est_h_i,
  output logic [11:0] est_h_q,
  output logic [9:0]  est_slope_i,
  output logic [9:0]  est_slope_q,
  output logic [12:0] est_carrier,
  output logic        est_branch,
  output logic        est_fit_order,
  output logic        est_ici_order,
  output logic [2:0]  est_doppler_class,
  output logic        tail_cut
);

  localparam int HALF       = TAPS / 2;
  localparam int WORDS      = (TAPS == 8) ? 4 : 3;   // coefficient words per phase
  localparam int COEF_WIDTH = (TAPS + 2) * 12;
  localparam int LANES      = (TAPS == 8) ? 2 : 1;   // ports that load the head phases
  localparam int LOADS      = 2 * WORDS / LANES;     // head words per lane
  localparam int FIRST_WIDTH = (TAPS == 8) ? 64 : 32; // first-part words held for a fetched phase

  typedef struct packed {
    logic [4:0] dx;
    logic [9:0] cmax;
    logic [9:0] centring;
    logic [1:0] coef_class;
    logic       fit_order;
    logic       ici_order;
    logic [2:0] doppler_class;
  } settings_t;

  // SYMBOL RECORDS
  settings_t record0;
  settings_t record1;
  settings_t record_new;
  settings_t window_settings;  // symbol whose columns are arriving
  settings_t output_settings;  // symbol whose spans are leaving

  assign record_new = {sym_dx, sym_cmax, sym_centring, sym_coef_class, sym_fit_order, sym_ici_order, sym_class};

  always_ff @(posedge clk) begin
    if (sym_valid && !sym_tag) begin
      record0 <= record_new;
    end
    if (sym_valid && sym_tag) begin
      record1 <= record_new;
    end
  end

  // COLUMN ENTRIES
  logic entry_first;
  logic entry_early0;
  logic entry_early1;
  logic entry_arm;
  logic entry_shift0;
  logic entry_shift1;
  logic entry_last;
  logic armed;            // column TAPS/2 of branch 0 is held, span 0 starts with branch 1
  logic span_zero_start;
  logic span_next_start;
  logic span_start;

  assign entry_first     = fit_valid & ~fit_branch & (fit_column == 10'd0);
  assign entry_early0    = fit_valid & ~fit_branch & (fit_column <= 10'(HALF));
  assign entry_early1    = fit_valid &  fit_branch & (fit_column <  10'(HALF));
  assign entry_arm       = fit_valid & ~fit_branch & (fit_column == 10'(HALF));
  assign entry_shift0    = fit_valid & ~fit_branch & (fit_column >  10'(HALF));
  assign entry_shift1    = fit_valid &  fit_branch & (fit_column >  10'(HALF));
  assign entry_last      = fit_column == window_settings.cmax;
  assign span_zero_start = armed & fit_valid & fit_branch;
  assign span_next_start = entry_shift1;
  assign span_start      = span_zero_start | span_next_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (fit_valid) begin
      armed <= entry_arm;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_first) begin
      window_settings <= fit_tag ? record1 : record0;
    end
  end

  // SCHEDULE
  logic        active;        // an estimate is in the filter's first stage
  logic        branch;
  logic [4:0]  phase;
  logic [12:0] carrier;
  logic [9:0]  angle;
  logic        in_tail;
  logic [2:0]  tail_left;     // tail spans after the current one
  logic        last_phase;
  logic        final_span;
  logic        span_end;
  logic        dup0;
  logic        dup1;
  logic        dup0_pending;  // the window moves one cycle after the estimate that last read it
  logic        dup1_pending;

  assign last_phase = phase == output_settings.dx - 5'd1;
  assign final_span = in_tail & (tail_left == 3'd0);
  assign span_end   = last_phase | final_span;
  assign dup0       = active & ~branch & last_phase & in_tail & (tail_left != 3'd0);
  assign dup1       = active &  branch & last_phase & in_tail & (tail_left != 3'd0);

  logic        next_active;
  logic        next_branch;
  logic [4:0]  next_phase;
  logic [12:0] next_carrier;
  logic [9:0]  next_angle;
  logic        next_in_tail;
  logic [2:0]  next_tail_left;
  settings_t   next_settings;

  always_comb begin
    next_active    = active;
    next_branch    = branch;
    next_phase     = phase;
    next_carrier   = carrier;
    next_angle     = angle;
    next_in_tail   = in_tail;
    next_tail_left = tail_left;
    next_settings  = output_settings;
    if (span_start) begin
      next_active    = 1'b1;
      next_branch    = 1'b1;
      next_phase     = 5'd0;
      next_settings  = window_settings;
      next_in_tail   = span_next_start & entry_last;
      next_tail_left = (span_next_start & entry_last) ? 3'(HALF) : 3'd0;
      if (span_zero_start) begin
        next_carrier = 13'd0;
        next_angle   = 10'd0;
      end
    end else if (active) begin
      next_branch = ~branch;
      if (branch) begin
        next_carrier = carrier + 13'd1;
        next_angle   = angle + output_settings.centring;
        next_phase   = phase + 5'd1;
        if (span_end) begin
          next_phase = 5'd0;
          if (tail_left != 3'd0) begin
            next_tail_left = tail_left - 3'd1;
          end else begin
            next_active  = 1'b0;
            next_in_tail = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      branch    <= 1'b0;
      phase     <= '0;
      in_tail   <= 1'b0;
      tail_left <= '0;
      tail_cut  <= 1'b0;
      dup0_pending <= 1'b0;
      dup1_pending <= 1'b0;
    end else begin
      active    <= next_active;
      branch    <= next_branch;
      phase     <= next_phase;
      in_tail   <= next_in_tail;
      tail_left <= next_tail_left;
      tail_cut  <= span_start & active;
      dup0_pending <= dup0 & ~span_start;
      dup1_pending <= dup1 & ~span_start;
    end
  end

  always_ff @(posedge clk) begin
    carrier         <= next_carrier;
    angle           <= next_angle;
    output_settings <= next_settings;
  end

  // EARLY COLUMNS
  // The first columns of a symbol wait here while the previous symbol's tail still reads the window.
  logic [63:0] entry;
  logic [63:0] early0 [HALF+1];  // columns 0 to TAPS/2 of branch 0
  logic [63:0] early1 [HALF];    // columns 0 to TAPS/2-1 of branch 1
  logic        early0_clock;
  logic        early1_clock;

  assign entry = {fit_h_i, fit_h_q, fit_g_i, fit_g_q};

  che_clock_gate u_early0_gate (.clk(clk), .enable(entry_early0), .test_enable(test_enable), .gated_clk(early0_clock));
  che_clock_gate u_early1_gate (.clk(clk), .enable(entry_early1), .test_enable(test_enable), .gated_clk(early1_clock));

  always_ff @(posedge early0_clock) begin
    for (int column = 0; column < HALF; column++) begin
      early0[column] <= early0[column+1];
    end
    early0[HALF] <= entry;
  end

  always_ff @(posedge early1_clock) begin
    for (int column = 0; column < HALF - 1; column++) begin
      early1[column] <= early1[column+1];
    end
    early1[HALF-1] <= entry;
  end

  // WINDOW
  // Position p holds column c-TAPS/2+1+p of the span being filtered. Slopes are kept for positions
  // TAPS/2-1 and up only, since the slope filter reads columns c and c+1.
  logic [31:0] window_value0 [TAPS];
  logic [31:0] window_value1 [TAPS];
  logic [31:0] window_slope0 [HALF+1];
  logic [31:0] window_slope1 [HALF+1];
  logic [31:0] start_value0  [TAPS];   // span 0 window built from the early columns
  logic [31:0] start_value1  [TAPS];
  logic [31:0] start_slope0  [HALF+1];
  logic [31:0] start_slope1  [HALF+1];
  logic        window0_clock;
  logic        window1_clock;

  for (genvar position = 0; position < TAPS; position++) begin : g_start_value
    localparam int SOURCE = (position < HALF - 1) ? 0 : position - HALF + 1;

    assign start_value0[position] = early0[SOURCE][63:32];
    if (position < TAPS - 1) begin : g_early
      assign start_value1[position] = early1[SOURCE][63:32];
    end else begin : g_entry
      assign start_value1[position] = entry[63:32];
    end
  end

  for (genvar position = 0; position <= HALF; position++) begin : g_start_slope
    assign start_slope0[position] = early0[position][31:0];
    if (position < HALF) begin : g_early
      assign start_slope1[position] = early1[position][31:0];
    end else begin : g_entry
      assign start_slope1[position] = entry[31:0];
    end
  end

  che_clock_gate u_window0_gate (
    .clk         (clk),
    .enable      (span_zero_start | entry_shift0 | dup0_pending),
    .test_enable (test_enable),
    .gated_clk   (window0_clock)
  );

  che_clock_gate u_window1_gate (
    .clk         (clk),
    .enable      (span_zero_start | entry_shift1 | dup1_pending),
    .test_enable (test_enable),
    .gated_clk   (window1_clock)
  );

  always_ff @(posedge window0_clock) begin
    if (span_zero_start) begin
      for (int position = 0; position < TAPS; position++) begin
        window_value0[position] <= start_value0[position];
      end
      for (int position = 0; position <= HALF; position++) begin
        window_slope0[position] <= start_slope0[position];
      end
    end else begin
      for (int position = 0; position < TAPS - 1; position++) begin
        window_value0[position] <= window_value0[position+1];
      end
      for (int position = 0; position < HALF; position++) begin
        window_slope0[position] <= window_slope0[position+1];
      end
      // A tail span repeats column Cmax at the top.
      if (!dup0_pending) begin
        window_value0[TAPS-1] <= entry[63:32];
        window_slope0[HALF]   <= entry[31:0];
      end
    end
  end

  always_ff @(posedge window1_clock) begin
    if (span_zero_start) begin
      for (int position = 0; position < TAPS; position++) begin
        window_value1[position] <= start_value1[position];
      end
      for (int position = 0; position <= HALF; position++) begin
        window_slope1[position] <= start_slope1[position];
      end
    end else begin
      for (int position = 0; position < TAPS - 1; position++) begin
        window_value1[position] <= window_value1[position+1];
      end
      for (int position = 0; position < HALF; position++) begin
        window_slope1[position] <= window_slope1[position+1];
      end
      if (!dup1_pending) begin
        window_value1[TAPS-1] <= entry[63:32];
        window_slope1[HALF]   <= entry[31:0];
      end
    end
  end

  // COEFFICIENT MEMORY
  logic        port0_enable;
  logic        port0_write;
  logic [7:0]  port0_address;
  logic        port1_enable;
  logic [7:0]  port1_address;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  che_sram_256x32 u_coef (
    .clk         (clk),
    .rst_n       (sram_rst_n),
    .enable0     (port0_enable),
    .write0      (port0_write),
    .address0    (port0_address),
    .write_data0 (mw_data),
    .read_data0  (read_data0),
    .enable1     (port1_enable),
    .address1    (port1_address),
    .read_data1  (read_data1)
  );

  // PHASE FETCH
  // Phases 0 and 1 of a span come from the head registers. Phase f >= 2 is read in two parts, in the
  // cycles of phase f-2 branch 1 and phase f-1 branch 0, and is used straight from the read data in
  // phase f branch 0. Port controls are registered, so the next cycle's reads are planned here.
  logic       next_final;
  logic       fetch_first;
  logic       fetch_second;
  logic [3:0] first_slot;
  logic [3:0] second_slot;
  logic       fetch0;
  logic       fetch1;
  logic [7:0] fetch0_address;
  logic [7:0] fetch1_address;

  assign next_final   = next_in_tail & (next_tail_left == 3'd0);
  assign fetch_first  = next_active & next_branch & (next_phase + 5'd3 <= next_settings.dx) & ~next_final;
  assign fetch_second = next_active & ~next_branch & (next_phase != 5'd0) & (next_phase + 5'd2 <= next_settings.dx);
  assign first_slot   = phase_slot(next_phase + 5'd2, next_settings.dx);
  assign second_slot  = phase_slot(next_phase + 5'd1, next_settings.dx);

  if (TAPS == 8) begin : g_fetch_four
    assign fetch0         = fetch_first | fetch_second;
    assign fetch1         = fetch_first | fetch_second;
    assign fetch0_address = fetch_first ? {next_settings.coef_class, first_slot, 2'd0}
                                        : {next_settings.coef_class, second_slot, 2'd2};
    assign fetch1_address = fetch_first ? {next_settings.coef_class, first_slot, 2'd1}
                                        : {next_settings.coef_class, second_slot, 2'd3};
  end else begin : g_fetch_three
    assign fetch0         = fetch_second;
    assign fetch1         = fetch_first | fetch_second;
    assign fetch0_address = {next_settings.coef_class, second_slot, 2'd1};
    assign fetch1_address = fetch_first ? {next_settings.coef_class, first_slot, 2'd0}
                                        : {next_settings.coef_class, second_slot, 2'd2};
  end

  // HEAD LOADER
  // A new record loads phases 0 and 1 of its class into the head registers in free port cycles.
  // The first word lands four cycles after the record, after any span 0 of the previous symbol has
  // copied the head registers.
  logic [1:0] loader_class;
  logic [2:0] loader_count [LANES];
  logic       loader_issue [LANES];
  logic [7:0] loader_address [LANES];
  logic [2:0] loader_word [LANES];
  logic       lane_busy [LANES];

  assign lane_busy[0] = fetch0;
  if (LANES == 2) begin : g_lane_busy
    assign lane_busy[1] = fetch1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_loader
    assign loader_word[lane]    = 3'(LANES * loader_count[lane] + lane);
    assign loader_issue[lane]   = (loader_count[lane] < 3'(LOADS)) & ~lane_busy[lane];
    assign loader_address[lane] = {loader_class, 3'd0, loader_word[lane] >= 3'(WORDS),
                                   2'(loader_word[lane] >= 3'(WORDS) ? loader_word[lane] - 3'(WORDS)
                                                                     : loader_word[lane])};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loader_count[lane] <= 3'(LOADS);
      end else if (sym_valid) begin
        loader_count[lane] <= 3'd0;
      end else if (loader_issue[lane]) begin
        loader_count[lane] <= loader_count[lane] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      loader_class <= sym_coef_class;
    end
  end

  // PORT PLAN
  logic next_write;
  logic write_recent;  // ring write in the previous cycle

  assign next_write = mw_valid & ~mw_target & ~fetch0 & ~loader_issue[0] & ~mw_done_coef & ~write_recent;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      port0_enable <= 1'b0;
      port0_write  <= 1'b0;
      port1_enable <= 1'b0;
      mw_done_coef <= 1'b0;
      write_recent <= 1'b0;
    end else begin
      port0_enable <= fetch0 | loader_issue[0] | next_write;
      port0_write  <= next_write;
      port1_enable <= fetch1 | ((LANES == 2) & loader_issue[LANES-1]);
      mw_done_coef <= next_write;
      write_recent <= mw_done_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch0) begin
      port0_address <= fetch0_address;
    end else if (loader_issue[0]) begin
      port0_address <= loader_address[0];
    end else begin
      port0_address <= mw_addr;
    end
    if (fetch1) begin
      port1_address <= fetch1_address;
    end else begin
      port1_address <= loader_address[LANES-1];
    end
  end

  // READ RETURN
  logic       first_issued;
  logic       first_read;
  logic       first_returned;
  logic       load_issued   [LANES];
  logic       load_read     [LANES];
  logic       load_returned [LANES];
  logic [2:0] load_word     [LANES];
  logic [2:0] load_word_read     [LANES];
  logic [2:0] load_word_returned [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_issued   <= 1'b0;
      first_read     <= 1'b0;
      first_returned <= 1'b0;
    end else begin
      first_issued   <= fetch_first;
      first_read     <= first_issued;
      first_returned <= first_read;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_issued[lane]   <= 1'b0;
        load_read[lane]     <= 1'b0;
        load_returned[lane] <= 1'b0;
      end else begin
        load_issued[lane]   <= loader_issue[lane];
        load_read[lane]     <= load_issued[lane];
        load_returned[lane] <= load_read[lane];
      end
    end

    always_ff @(posedge clk) begin
      load_word[lane]          <= loader_word[lane];
      load_word_read[lane]     <= load_word[lane];
      load_word_returned[lane] <= load_word_read[lane];
    end
  end

  // FETCHED PHASE
  logic [FIRST_WIDTH-1:0] first_words;
  logic                  first_clock;
  logic [COEF_WIDTH-1:0] fetched;
  logic [COEF_WIDTH-1:0] fetched_mirror;
  logic [COEF_WIDTH-1:0] fetched_coefficients;

  che_clock_gate u_first_gate (.clk(clk), .enable(first_returned), .test_enable(test_enable), .gated_clk(first_clock));

  if (TAPS == 8) begin : g_first_four
    always_ff @(posedge first_clock) begin
      first_words <= {read_data1, read_data0};
    end
    assign fetched = COEF_WIDTH'({read_data1, read_data0, first_words});
  end else begin : g_first_three
    always_ff @(posedge first_clock) begin
      first_words <= read_data1;
    end
    assign fetched = COEF_WIDTH'({read_data1, read_data0, first_words});
  end

  // Phases above Dx/2 use slot Dx-m with the taps reversed.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_mirror_value
    assign fetched_mirror[12*tap +: 12] = fetched[12*(TAPS-1-tap) +: 12];
  end
  assign fetched_mirror[12*TAPS +: 12]     = fetched[12*(TAPS+1) +: 12];
  assign fetched_mirror[12*(TAPS+1) +: 12] = fetched[12*TAPS +: 12];

  assign fetched_coefficients = (phase > {1'b0, output_settings.dx[4:1]}) ? fetched_mirror : fetched;

  // HEAD REGISTERS
  logic [COEF_WIDTH-1:0] head_next0;   // phases 0 and 1 of the newest record's class
  logic [COEF_WIDTH-1:0] head_next1;
  logic [COEF_WIDTH-1:0] head_out0;    // phases 0 and 1 of the symbol whose spans are leaving
  logic [COEF_WIDTH-1:0] head_out1;
  logic                  head_out_clock;

  for (genvar word = 0; word < 2 * WORDS; word++) begin : g_head_word
    localparam int LANE  = (LANES == 2) ? word % 2 : 0;
    localparam int LOW   = 32 * (word % WORDS);
    localparam int WIDTH = (COEF_WIDTH - LOW < 32) ? COEF_WIDTH - LOW : 32;
    logic             word_load;
    logic             word_clock;
    logic [WIDTH-1:0] stored;

    assign word_load = load_returned[LANE] & (load_word_returned[LANE] == 3'(word));

    che_clock_gate u_word_gate (.clk(clk), .enable(word_load), .test_enable(test_enable), .gated_clk(word_clock));

    always_ff @(posedge word_clock) begin
      stored <= (LANE == 1) ? read_data1[WIDTH-1:0] : read_data0[WIDTH-1:0];
    end

    if (word < WORDS) begin : g_phase0
      assign head_next0[LOW +: WIDTH] = stored;
    end else begin : g_phase1
      assign head_next1[LOW +: WIDTH] = stored;
    end
  end

  che_clock_gate u_head_out_gate (.clk(clk), .enable(span_zero_start), .test_enable(test_enable), .gated_clk(head_out_clock));

  always_ff @(posedge head_out_clock) begin
    head_out0 <= head_next0;
    head_out1 <= head_next1;
  end

  // OPERAND REGISTERS
  // The filter reads its operands one cycle after the schedule picks them. Span 0 loads both windows
  // in its first cycle, so the windows alone serve every estimate. Coefficients are loaded with each
  // branch 0 estimate and held for branch 1.
  logic                  direct;
  logic                  coefficient_load;
  logic                  coefficient_clock;
  logic                  operand_clock;
  logic                  operand_valid;
  logic                  operand_branch;
  logic [12:0]           operand_carrier;
  logic [9:0]            operand_angle;
  logic                  operand_fit_order;
  logic                  operand_ici_order;
  logic [2:0]            operand_doppler_class;
  logic [COEF_WIDTH-1:0] operand_coefficients;
  logic [TAPS*32-1:0]    operand_values;
  logic [63:0]           operand_slopes;

  assign direct           = active & ~branch & (phase >= 5'd2);
  assign coefficient_load = span_start | (active & ~branch);

  che_clock_gate u_operand_gate (.clk(clk), .enable(active | span_start), .test_enable(test_enable), .gated_clk(operand_clock));
  che_clock_gate u_coefficient_gate (.clk(clk), .enable(coefficient_load), .test_enable(test_enable), .gated_clk(coefficient_clock));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= active | span_start;
    end
  end

  always_ff @(posedge operand_clock) begin
    operand_branch        <= branch & ~span_start;
    operand_carrier       <= span_zero_start ? 13'd0 : carrier;
    operand_angle         <= span_zero_start ? 10'd0 : angle;
    operand_fit_order     <= span_start ? window_settings.fit_order     : output_settings.fit_order;
    operand_ici_order     <= span_start ? window_settings.ici_order     : output_settings.ici_order;
    operand_doppler_class <= span_start ? window_settings.doppler_class : output_settings.doppler_class;
  end

  always_ff @(posedge coefficient_clock) begin
    if (span_zero_start) begin
      operand_coefficients <= head_next0;
    end else if (direct) begin
      operand_coefficients <= fetched_coefficients;
    end else if (active & ~branch & (phase == 5'd1)) begin
      operand_coefficients <= head_out1;
    end else begin
      operand_coefficients <= head_out0;
    end
  end

  for (genvar position = 0; position < TAPS; position++) begin : g_operand_value
    assign operand_values[32*position +: 32] = operand_branch ? window_value1[position] : window_value0[position];
  end

  for (genvar position = 0; position < 2; position++) begin : g_operand_slope
    assign operand_slopes[32*position +: 32] = operand_branch ? window_slope1[position] : window_slope0[position];
  end

  che_interp_datapath #(
    .TAPS (TAPS)
  ) u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .in_valid          (operand_valid),
    .in_values         (operand_values),
    .in_slopes         (operand_slopes),
    .in_coefficients   (operand_coefficients),
    .in_branch         (operand_branch),
    .in_carrier        (operand_carrier),
    .in_angle          (operand_angle),
    .in_fit_order      (operand_fit_order),
    .in_ici_order      (operand_ici_order),
    .in_doppler_class  (operand_doppler_class),
    .est_valid         (est_valid),
    .est_h_i           (est_h_i),
    .est_h_q           (est_h_q),
    .est_slope_i       (est_slope_i),
    .est_slope_q       (est_slope_q),
    .est_carrier       (est_carrier),
    .est_branch        (est_branch),
    .est_fit_order     (est_fit_order),
    .est_ici_order     (est_ici_order),
    .est_doppler_class (est_doppler_class)
  );

  // SLOT OF A PHASE
  function automatic logic [3:0] phase_slot(input logic [4:0] phase_index, input logic [4:0] dx);
    return 4'((phase_index > {1'b0, dx[4:1]}) ? dx - phase_index : phase_index);
  endfunction

endmodule
