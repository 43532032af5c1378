// Pilot extractor: input register, symbol control, carrier count, reference sequence and pilot rotation.
module che_pilot_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,         // registered core reset for the flops that drive SRAM pins

  // CARRIER INPUT
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_branch,
  input  logic [12:0] in_carrier,
  input  logic        in_symbol_start,
  input  logic [15:0] in_mode,

  // SETTINGS AND STATUS
  input  logic        settings_loaded,
  input  logic [9:0]  set_centring,
  input  logic [1:0]  set_coef_class,
  input  logic [55:0] set_bounds,
  input  logic        set_cp_valid,
  input  logic        clear_stream_err,
  input  logic        clear_mode_err,
  input  logic        tail_drop,          // tail of a symbol dropped by the interpolator
  input  logic [2:0]  doppler_class,
  input  logic        fit_order,
  input  logic        ici_order,
  output logic        stream_err,
  output logic        mode_err,
  output logic        start_accept,       // cycle S+1, combinational

  // SAMPLE STREAM
  output logic        samp_valid,
  output logic        samp_tag,
  output logic        samp_branch,
  output logic [12:0] samp_carrier,
  output logic [11:0] samp_i,
  output logic [11:0] samp_q,
  output logic        samp_pilot_bit,
  output logic        samp_last,

  // SYMBOL RECORD
  output logic        sym_begin,          // cycle S+2
  output logic        sym_valid,          // cycle S+3, fields held until the next record
  output logic        sym_tag,
  output logic [2:0]  sym_fft,
  output logic [2:0]  sym_pattern,
  output logic        sym_extended,
  output logic [1:0]  sym_type,
  output logic [3:0]  sym_pilot_phase,    // (l + 48/Dx) mod 16 in 8K extended, else l mod 16
  output logic        sym_pn,
  output logic [4:0]  sym_dx,
  output logic [4:0]  sym_dy,
  output logic [9:0]  sym_cmax,
  output logic [12:0] sym_kmax,
  output logic [1:0]  sym_boost,
  output logic        sym_restart,
  output logic        sym_cut,
  output logic [7:0]  sym_time,
  output logic [9:0]  sym_centring,
  output logic        sym_sweep,          // history rotated to the new delay in this symbol
  output logic [9:0]  sym_sweep_angle,    // d_new - d_old
  output logic [1:0]  sym_coef_class,
  output logic        sym_cp_valid,
  output logic [55:0] sym_bounds,
  output logic        sym_fit_order,
  output logic        sym_ici_order,
  output logic [2:0]  sym_class,

  // COLUMN STREAM
  output logic        column_read,        // cycle T+1, combinational, running symbol only
  output logic        column_read_first,  // cycle S+2, a symbol started
  output logic        column_read_branch,
  output logic [9:0]  column_read_index,
  output logic        column_valid,       // cycle T+2
  output logic        column_tag,
  output logic        column_branch,
  output logic [9:0]  column_index,
  output logic [15:0] obs_i,              // cycle T+3
  output logic [15:0] obs_q
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN  = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  // Reference sequence state at carrier 0, all ones advanced by the 8K normal offset of 48.
  localparam logic [10:0] PRBS_START        = 11'h7ff;
  localparam logic [10:0] PRBS_START_OFFSET = 11'h7f6;

  // MODE TABLES
  function automatic logic [11:0] pattern_spacing(input logic [2:0] pattern);
    case (pattern)
      3'd0:    pattern_spacing = {5'd3, 5'd4, 2'd0};
      3'd1:    pattern_spacing = {5'd6, 5'd2, 2'd0};
      3'd2:    pattern_spacing = {5'd6, 5'd4, 2'd1};
      3'd3:    pattern_spacing = {5'd12, 5'd2, 2'd1};
      3'd4:    pattern_spacing = {5'd12, 5'd4, 2'd2};
      3'd5:    pattern_spacing = {5'd24, 5'd2, 2'd2};
      3'd6:    pattern_spacing = {5'd24, 5'd4, 2'd2};
      default: pattern_spacing = {5'd6, 5'd16, 2'd2};
    endcase
  endfunction

  function automatic logic mode_supported(input logic [2:0] fft, input logic [2:0] pattern, input logic extended,
                                           input logic [1:0] kind);
    mode_supported = 1'b1;
    if (fft > 3'd3 || kind == 2'd3 || pattern == 3'd0) begin
      mode_supported = 1'b0;
    end
    if (extended && fft != 3'd3) begin
      mode_supported = 1'b0;
    end
    // Dx 6 in 8K (PP2, PP3, PP8) and Dx 24 in 1K (PP6, PP7)
    if (fft == 3'd3 && (pattern == 3'd1 || pattern == 3'd2 || pattern == 3'd7)) begin
      mode_supported = 1'b0;
    end
    if (fft == 3'd0 && (pattern == 3'd5 || pattern == 3'd6)) begin
      mode_supported = 1'b0;
    end
  endfunction

  // INPUT REGISTER
  // The mode is checked on its way in, so that a start is accepted from registered bits alone. The valid
  // bit, the state and the symbol strobes reach the bank selects and addresses through logic, so they take
  // the registered reset and never change between clock edges.
  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        input_branch;
  logic [12:0] input_carrier;
  logic        input_start;
  logic [15:0] input_mode;
  logic        input_supported;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i         <= in_i;
    input_q         <= in_q;
    input_branch    <= in_branch;
    input_carrier   <= in_carrier;
    input_start     <= in_symbol_start;
    input_mode      <= in_mode;
    input_supported <= mode_supported(in_mode[2:0], in_mode[5:3], in_mode[6], in_mode[9:8]);
  end

  // MODE DECODE
  logic [2:0]  mode_fft;
  logic [2:0]  mode_pattern;
  logic        mode_extended;
  logic        mode_pn;
  logic [1:0]  mode_type;
  logic [4:0]  mode_dx;
  logic [4:0]  mode_dy;
  logic [1:0]  mode_boost;
  logic [12:0] mode_kmax;
  logic [9:0]  mode_cmax;
  logic        mode_offset;
  logic [3:0]  mode_pilot_origin;   // 48/Dx in 8K extended

  assign mode_fft      = input_mode[2:0];
  assign mode_pattern  = input_mode[5:3];
  assign mode_extended = input_mode[6];
  assign mode_pn       = input_mode[7];
  assign mode_type     = input_mode[9:8];
  assign mode_offset   = (mode_fft == 3'd3) & ~mode_extended;

  assign {mode_dx, mode_dy, mode_boost} = pattern_spacing(mode_pattern);

  always_comb begin
    case ({mode_extended, mode_fft})
      4'b0000: mode_kmax = 13'd852;
      4'b0001: mode_kmax = 13'd1704;
      4'b0010: mode_kmax = 13'd3408;
      4'b0011: mode_kmax = 13'd6816;
      4'b1011: mode_kmax = 13'd6912;
      default: mode_kmax = 13'd0;
    endcase
  end

  // Cmax = Kmax/Dx of the supported combinations
  always_comb begin
    case ({mode_extended, mode_fft[1:0], mode_dx})
      {3'b000, 5'd6}:  mode_cmax = 10'd142;
      {3'b000, 5'd12}: mode_cmax = 10'd71;
      {3'b001, 5'd6}:  mode_cmax = 10'd284;
      {3'b001, 5'd12}: mode_cmax = 10'd142;
      {3'b001, 5'd24}: mode_cmax = 10'd71;
      {3'b010, 5'd6}:  mode_cmax = 10'd568;
      {3'b010, 5'd12}: mode_cmax = 10'd284;
      {3'b010, 5'd24}: mode_cmax = 10'd142;
      {3'b011, 5'd12}: mode_cmax = 10'd568;
      {3'b011, 5'd24}: mode_cmax = 10'd284;
      {3'b111, 5'd12}: mode_cmax = 10'd576;
      {3'b111, 5'd24}: mode_cmax = 10'd288;
      default:         mode_cmax = 10'd0;
    endcase
  end

  always_comb begin
    mode_pilot_origin = 4'd0;
    if (mode_extended && mode_fft == 3'd3) begin
      mode_pilot_origin = (mode_dx == 5'd24) ? 4'd2 : 4'd4;
    end
  end

  // SYMBOL CONTROL
  logic [1:0]  state;
  logic        history_ok;          // previous accepted symbol was supported and clean
  logic [7:0]  symbol_time;
  logic        symbol_tag;
  logic [9:0]  history_centring;    // delay of the stored observations once this symbol's sweep is done

  logic        start_taken;
  logic        run_sample;
  logic        extra_sample;
  logic        mismatch;
  logic        cut;
  logic        restart;
  logic        take;
  logic        last_sample;
  logic [9:0]  start_centring;
  logic        sweep;

  // Expected position and per-symbol constants
  logic [12:0] carrier;
  logic        branch;
  logic [4:0]  column_phase;        // carrier mod Dx
  logic [9:0]  column_count;
  logic [4:0]  current_dx_last;     // Dx - 1

  assign start_taken  = input_valid & input_start & settings_loaded;
  assign start_accept = start_taken & input_supported;
  assign run_sample   = input_valid & ~input_start & (state == RUN);
  assign extra_sample = input_valid & ~input_start & (state == DONE);
  assign cut          = start_taken & (state == RUN);
  assign take         = run_sample | start_accept;
  assign last_sample  = run_sample & branch & (carrier == sym_kmax);

  always_comb begin
    mismatch = 1'b0;
    if (run_sample && (input_carrier != carrier || input_branch != branch)) begin
      mismatch = 1'b1;
    end
    if (start_accept && (input_carrier != 13'd0 || input_branch)) begin
      mismatch = 1'b1;
    end
  end

  assign restart = ~history_ok | cut | (input_mode[6:0] != {sym_extended, sym_pattern, sym_fft});

  // A new centring delay without a restart keeps the old one for this symbol, while the store rotates the
  // history to the new one. A later write waits for the next symbol start.
  assign start_centring = restart ? set_centring : history_centring;
  assign sweep          = ~restart & (set_centring != history_centring);

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      state <= IDLE;
    end else if (start_taken) begin
      state <= input_supported ? RUN : IDLE;
    end else if (last_sample) begin
      state <= DONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ok  <= 1'b0;
      symbol_time <= 8'd0;
      symbol_tag  <= 1'b0;
      stream_err  <= 1'b0;
      mode_err    <= 1'b0;
    end else begin
      if (start_taken) begin
        symbol_time <= symbol_time + 8'd1;
      end
      if (start_accept) begin
        symbol_tag <= ~symbol_tag;
      end

      if (start_taken) begin
        history_ok <= input_supported;
      end
      if (mismatch || extra_sample) begin
        history_ok <= 1'b0;
      end

      if (cut || mismatch || extra_sample || tail_drop) begin
        stream_err <= 1'b1;
      end else if (clear_stream_err) begin
        stream_err <= 1'b0;
      end

      if (start_taken && !input_supported) begin
        mode_err <= 1'b1;
      end else if (clear_mode_err) begin
        mode_err <= 1'b0;
      end
    end
  end

  // CURRENT SYMBOL
  // The record fields double as the running symbol's constants, so they change at S+2 and sym_valid follows.
  always_ff @(posedge clk) begin
    if (start_accept) begin
      current_dx_last <= mode_dx - 5'd1;

      sym_tag        <= ~symbol_tag;
      sym_fft        <= mode_fft;
      sym_pattern    <= mode_pattern;
      sym_extended   <= mode_extended;
      sym_type       <= mode_type;
      sym_pilot_phase <= input_mode[13:10] + mode_pilot_origin;
      sym_pn         <= mode_pn;
      sym_dx         <= mode_dx;
      sym_dy         <= mode_dy;
      sym_cmax       <= mode_cmax;
      sym_kmax       <= mode_kmax;
      sym_boost      <= mode_boost;
      sym_restart    <= restart;
      sym_cut        <= cut;
      sym_time       <= symbol_time + 8'd1;
      sym_centring   <= start_centring;
      sym_sweep      <= sweep;
      sym_sweep_angle <= set_centring - history_centring;
      sym_coef_class <= set_coef_class;
      sym_cp_valid   <= set_cp_valid;
      sym_bounds     <= set_bounds;
      sym_class      <= doppler_class;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      history_centring <= set_centring;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_begin) begin
      sym_fit_order <= fit_order;
      sym_ici_order <= ici_order;
    end
  end

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      sym_begin <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      sym_begin <= start_accept;
      sym_valid <= sym_begin;
    end
  end

  // CARRIER COUNT
  logic [10:0] prbs;                // bit i holds x[i+1], output x[11]
  logic [10:0] prbs_next;
  logic [9:0]  angle_ahead;         // centring angle of the next carrier
  logic        pilot_bit;
  logic        start_pilot_bit;
  logic        advance;
  logic        column_end;

  assign start_pilot_bit = mode_pn ^ 1'b1;  // the first output of the sequence is 1 at either offset
  assign pilot_bit       = start_accept ? start_pilot_bit : (prbs[10] ^ sym_pn);
  assign prbs_next       = {prbs[9:0], prbs[10] ^ prbs[8]};
  assign advance         = run_sample & branch;
  assign column_end      = column_phase == current_dx_last;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      carrier      <= 13'd0;
      branch       <= 1'b1;
      column_phase <= 5'd0;
      column_count <= 10'd0;
      prbs         <= mode_offset ? PRBS_START_OFFSET : PRBS_START;
    end else if (run_sample) begin
      branch <= ~branch;
      if (advance) begin
        carrier      <= carrier + 13'd1;
        column_phase <= column_end ? 5'd0 : column_phase + 5'd1;
        column_count <= column_count + {9'd0, column_end};
        prbs         <= prbs_next;
      end
    end
  end

  // The reset is there only to keep synthesis from merging the angle register into the table read, which
  // would move the angle adder in front of the table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ahead <= 10'd0;
    end else if (start_accept) begin
      angle_ahead <= start_centring;
    end else if (advance) begin
      angle_ahead <= angle_ahead + sym_centring;
    end
  end

  // SAMPLE STREAM
  logic is_column;

  assign column_read        = run_sample & (column_phase == 5'd0);
  assign column_read_first  = sym_begin;
  assign column_read_branch = branch;
  assign column_read_index  = column_count;
  assign is_column          = start_accept | column_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samp_valid   <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      samp_valid   <= take;
      column_valid <= is_column;
    end
  end

  always_ff @(posedge clk) begin
    samp_tag       <= start_accept ? ~symbol_tag : symbol_tag;
    samp_branch    <= branch & ~start_accept;
    samp_carrier   <= start_accept ? 13'd0 : carrier;
    samp_i         <= input_i;
    samp_q         <= input_q;
    samp_pilot_bit <= pilot_bit;
    samp_last      <= last_sample;
    column_tag     <= start_accept ? ~symbol_tag : symbol_tag;
    column_branch  <= branch & ~start_accept;
    column_index   <= start_accept ? 10'd0 : column_count;
  end

  // PHASOR
  // The next carrier's phasor is kept as radix-4 Booth digits of its first-quadrant magnitudes, with the
  // quadrant and the pilot sign in the digit signs. A start on in_ loads the phasor of carrier 0 straight
  // from the port, so the rotation has no start select. A start that is then refused only overwrites the
  // phasor of a symbol that it ends anyway.
  logic        [1:0]  quadrant;
  logic               next_pilot_bit;
  // The table is read in its first quadrant, where both values are 0 to 1024 and bit 11 is clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] rom_cosine;
  logic signed [11:0] rom_sine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [10:0] cosine_magnitude;
  logic        [10:0] sine_magnitude;
  logic               cosine_negative;
  logic               sine_negative;
  logic        [17:0] cosine_digits;  // {one, two, negative} of six digits
  logic        [17:0] sine_digits;

  function automatic logic [17:0] booth_digits(input logic [10:0] magnitude, input logic negative);
    logic [12:0] bits;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  sign;
    bits = {1'b0, magnitude, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      one[digit]  = bits[2*digit+1] ^ bits[2*digit];
      two[digit]  = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) |
                    (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      sign[digit] = bits[2*digit+2] ^ negative;
    end
    booth_digits = {one, two, sign};
  endfunction

  che_phasor_rom u_phasor_rom (
    .angle  ({2'b00, angle_ahead[7:0]}),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  assign quadrant         = angle_ahead[9:8];
  assign next_pilot_bit   = prbs[9] ^ sym_pn;
  assign cosine_magnitude = quadrant[0] ? rom_sine[10:0] : rom_cosine[10:0];
  assign sine_magnitude   = quadrant[0] ? rom_cosine[10:0] : rom_sine[10:0];
  assign cosine_negative  = quadrant[1] ^ quadrant[0] ^ next_pilot_bit;
  assign sine_negative    = quadrant[1] ^ next_pilot_bit;

  always_ff @(posedge clk) begin
    if (in_valid && in_symbol_start) begin
      cosine_digits <= {6'b100000, 6'd0, ~in_mode[7], 5'd0};
      sine_digits   <= 18'd0;
    end else if (advance) begin
      cosine_digits <= booth_digits(cosine_magnitude, cosine_negative);
      sine_digits   <= booth_digits(sine_magnitude, sine_negative);
    end
  end

  // ROTATION
  // oi = yi*C - yq*S and oq = yi*S + yq*C, each as twelve Booth rows and the rounding constant, reduced
  // to carry-save form in T+1 and added in T+2. Rows are kept modulo 2^23, since bits 22:7 are the result.
  // A negative digit row is the inverted multiple, and its +1 sits in a free low bit of the next row.
  function automatic logic [22:0] booth_row(input logic [11:0] sample, input logic [17:0] digits, input int digit,
                                            input logic carry_in);
    logic [12:0] multiple;
    multiple = 13'd0;
    if (digits[12+digit]) begin
      multiple = {sample[11], sample};
    end
    if (digits[6+digit]) begin
      multiple = {sample, 1'b0};
    end
    booth_row = 23'($signed(multiple ^ {13{digits[digit]}})) << (2 * digit);
    if (digit > 0) begin
      booth_row[2*digit-2] = carry_in;
    end
  endfunction

  function automatic logic [45:0] carry_save(input logic [22:0] first, input logic [22:0] second,
                                             input logic [22:0] third);
    logic [21:0] majority;
    majority   = (first[21:0] & second[21:0]) | (first[21:0] & third[21:0]) | (second[21:0] & third[21:0]);
    carry_save = {first ^ second ^ third, majority, 1'b0};
  endfunction

  function automatic logic [45:0] reduce(input logic [11:0] first_sample, input logic [17:0] first_digits,
                                         input logic [11:0] second_sample, input logic [17:0] second_digits);
    logic [22:0] rows [13];
    logic [22:0] level1 [9];
    logic [22:0] level2 [6];
    logic [22:0] level3 [4];
    logic [22:0] level4 [3];
    for (int digit = 0; digit < 6; digit++) begin
      rows[digit]     = booth_row(first_sample, first_digits, digit, digit > 0 ? first_digits[digit-1] : 1'b0);
      rows[6 + digit] = booth_row(second_sample, second_digits, digit, digit > 0 ? second_digits[digit-1] : 1'b0);
    end
    rows[12]     = 23'd64;
    rows[12][10] = first_digits[5] ^ second_digits[5];
    rows[12][11] = first_digits[5] & second_digits[5];
    for (int group = 0; group < 4; group++) begin
      {level1[2*group], level1[2*group+1]} = carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {level2[2*group], level2[2*group+1]} = carry_save(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    {level3[0], level3[1]} = carry_save(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = carry_save(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    reduce = carry_save(level4[0], level4[1], level4[2]);
  endfunction

  logic [17:0] negated_sine_digits;
  logic [22:0] partial_i [2];
  logic [22:0] partial_q [2];
  // The shift drops bits 6:0, which only pass their carry on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] sum_i;
  logic [22:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign negated_sine_digits = {sine_digits[17:6], ~sine_digits[5:0]};

  always_ff @(posedge clk) begin
    {partial_i[0], partial_i[1]} <= reduce(input_i, cosine_digits, input_q, negated_sine_digits);
    {partial_q[0], partial_q[1]} <= reduce(input_i, sine_digits, input_q, cosine_digits);
  end

  assign sum_i = partial_i[0] + partial_i[1];
  assign sum_q = partial_q[0] + partial_q[1];

  always_ff @(posedge clk) begin
    obs_i <= sum_i[22:7];
    obs_q <= sum_q[22:7];
  end

endmodule
