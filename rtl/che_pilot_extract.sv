// Pilot extractor: input register, symbol control, carrier count, reference sequence and pilot rotation.
module che_pilot_extract (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic [5:0]  sym_index,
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
  output logic [1:0]  sym_coef_class,
  output logic        sym_cp_valid,
  output logic [55:0] sym_bounds,
  output logic        sym_fit_order,
  output logic        sym_ici_order,
  output logic [2:0]  sym_class,

  // COLUMN STREAM
  output logic        column_read,        // cycle T+1, combinational
  output logic        column_read_first,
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

  // INPUT REGISTER
  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        input_branch;
  logic [12:0] input_carrier;
  logic        input_start;
  logic [15:0] input_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_i       <= in_i;
    input_q       <= in_q;
    input_branch  <= in_branch;
    input_carrier <= in_carrier;
    input_start   <= in_symbol_start;
    input_mode    <= in_mode;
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
  logic        mode_supported;
  logic        mode_offset;

  assign mode_fft      = input_mode[2:0];
  assign mode_pattern  = input_mode[5:3];
  assign mode_extended = input_mode[6];
  assign mode_pn       = input_mode[7];
  assign mode_type     = input_mode[9:8];
  assign mode_offset   = (mode_fft == 3'd3) & ~mode_extended;

  always_comb begin
    case (mode_pattern)
      3'd0:    {mode_dx, mode_dy, mode_boost} = {5'd3, 5'd4, 2'd0};
      3'd1:    {mode_dx, mode_dy, mode_boost} = {5'd6, 5'd2, 2'd0};
      3'd2:    {mode_dx, mode_dy, mode_boost} = {5'd6, 5'd4, 2'd1};
      3'd3:    {mode_dx, mode_dy, mode_boost} = {5'd12, 5'd2, 2'd1};
      3'd4:    {mode_dx, mode_dy, mode_boost} = {5'd12, 5'd4, 2'd2};
      3'd5:    {mode_dx, mode_dy, mode_boost} = {5'd24, 5'd2, 2'd2};
      3'd6:    {mode_dx, mode_dy, mode_boost} = {5'd24, 5'd4, 2'd2};
      default: {mode_dx, mode_dy, mode_boost} = {5'd6, 5'd16, 2'd2};
    endcase
  end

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
    mode_supported = 1'b1;
    if (mode_fft > 3'd3 || mode_type == 2'd3 || mode_pattern == 3'd0) begin
      mode_supported = 1'b0;
    end
    if (mode_extended && mode_fft != 3'd3) begin
      mode_supported = 1'b0;
    end
    if (mode_fft == 3'd3 && mode_dx == 5'd6) begin
      mode_supported = 1'b0;
    end
    if (mode_fft == 3'd0 && mode_dx == 5'd24) begin
      mode_supported = 1'b0;
    end
  end

  // SYMBOL CONTROL
  logic [1:0]  state;
  logic        history_ok;          // previous accepted symbol was supported and clean
  logic [6:0]  previous_mode;
  logic [9:0]  previous_centring;
  logic [7:0]  symbol_time;
  logic        symbol_tag;

  logic        start_taken;
  logic        run_sample;
  logic        extra_sample;
  logic        mismatch;
  logic        cut;
  logic        restart;
  logic        take;
  logic        last_sample;

  // Expected position and per-symbol constants
  logic [12:0] carrier;
  logic        branch;
  logic [4:0]  column_phase;        // carrier mod Dx
  logic [9:0]  column_count;
  logic [12:0] current_kmax;
  logic [4:0]  current_dx_last;     // Dx - 1
  logic        current_pn;
  logic [9:0]  current_centring;

  assign start_taken  = input_valid & input_start & settings_loaded;
  assign start_accept = start_taken & mode_supported;
  assign run_sample   = input_valid & ~input_start & (state == RUN);
  assign extra_sample = input_valid & ~input_start & (state == DONE);
  assign cut          = start_taken & (state == RUN);
  assign take         = run_sample | start_accept;
  assign last_sample  = run_sample & branch & (carrier == current_kmax);

  always_comb begin
    mismatch = 1'b0;
    if (run_sample && (input_carrier != carrier || input_branch != branch)) begin
      mismatch = 1'b1;
    end
    if (start_accept && (input_carrier != 13'd0 || input_branch)) begin
      mismatch = 1'b1;
    end
  end

  assign restart = ~history_ok | cut | (input_mode[6:0] != previous_mode) | (set_centring != previous_centring);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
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
        state <= mode_supported ? RUN : IDLE;
      end else if (last_sample) begin
        state <= DONE;
      end

      if (start_taken) begin
        history_ok <= mode_supported;
      end
      if (mismatch || extra_sample) begin
        history_ok <= 1'b0;
      end

      if (cut || mismatch || extra_sample || tail_drop) begin
        stream_err <= 1'b1;
      end else if (clear_stream_err) begin
        stream_err <= 1'b0;
      end

      if (start_taken && !mode_supported) begin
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
      previous_mode     <= input_mode[6:0];
      previous_centring <= set_centring;
      current_kmax      <= mode_kmax;
      current_dx_last   <= mode_dx - 5'd1;
      current_pn        <= mode_pn;
      current_centring  <= set_centring;

      sym_tag        <= ~symbol_tag;
      sym_fft        <= mode_fft;
      sym_pattern    <= mode_pattern;
      sym_extended   <= mode_extended;
      sym_type       <= mode_type;
      sym_index      <= input_mode[15:10];
      sym_pn         <= mode_pn;
      sym_dx         <= mode_dx;
      sym_dy         <= mode_dy;
      sym_cmax       <= mode_cmax;
      sym_kmax       <= mode_kmax;
      sym_boost      <= mode_boost;
      sym_restart    <= restart;
      sym_cut        <= cut;
      sym_time       <= symbol_time + 8'd1;
      sym_centring   <= set_centring;
      sym_coef_class <= set_coef_class;
      sym_cp_valid   <= set_cp_valid;
      sym_bounds     <= set_bounds;
      sym_class      <= doppler_class;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_begin) begin
      sym_fit_order <= fit_order;
      sym_ici_order <= ici_order;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  logic signed [11:0] rom_cosine;
  logic signed [11:0] rom_sine;
  logic signed [11:0] phasor_cosine;
  logic signed [11:0] phasor_sine;

  assign start_pilot_bit = mode_pn ^ 1'b1;  // the first output of the sequence is 1 at either offset
  assign pilot_bit       = start_accept ? start_pilot_bit : (prbs[10] ^ current_pn);
  assign prbs_next       = {prbs[9:0], prbs[10] ^ prbs[8]};
  assign advance         = run_sample & branch;
  assign column_end      = column_phase == current_dx_last;

  che_phasor_rom u_phasor_rom (
    .angle  ({angle_ahead[9] ^ prbs[9] ^ current_pn, angle_ahead[8:0]}),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    if (start_accept) begin
      carrier       <= 13'd0;
      branch        <= 1'b1;
      column_phase  <= 5'd0;
      column_count  <= 10'd0;
      prbs          <= mode_offset ? PRBS_START_OFFSET : PRBS_START;
      angle_ahead   <= set_centring;
      phasor_cosine <= start_pilot_bit ? -12'sd1024 : 12'sd1024;
      phasor_sine   <= 12'sd0;
    end else if (run_sample) begin
      branch <= ~branch;
      if (advance) begin
        carrier       <= carrier + 13'd1;
        column_phase  <= column_end ? 5'd0 : column_phase + 5'd1;
        column_count  <= column_count + {9'd0, column_end};
        prbs          <= prbs_next;
        angle_ahead   <= angle_ahead + current_centring;
        phasor_cosine <= rom_cosine;
        phasor_sine   <= rom_sine;
      end
    end
  end

  // SAMPLE STREAM
  logic is_column;

  assign is_column          = start_accept | (run_sample & (column_phase == 5'd0));
  assign column_read        = is_column;
  assign column_read_first  = start_accept;
  assign column_read_branch = start_accept ? 1'b0 : branch;
  assign column_read_index  = start_accept ? 10'd0 : column_count;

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
    samp_branch    <= column_read_branch;
    samp_carrier   <= start_accept ? 13'd0 : carrier;
    samp_i         <= input_i;
    samp_q         <= input_q;
    samp_pilot_bit <= pilot_bit;
    samp_last      <= last_sample;
    column_tag     <= start_accept ? ~symbol_tag : symbol_tag;
    column_branch  <= column_read_branch;
    column_index   <= column_read_index;
  end

  // ROTATION
  // The pilot sign is folded into the phasor, so one complex multiply strips it and centres the channel.
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [22:0] product_ic;
  logic signed [22:0] product_qs;
  logic signed [22:0] product_is;
  logic signed [22:0] product_qc;
  // The shift drops bits 6:0, and bit 23 repeats bit 22 because the observation stays below 23,200.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cosine = start_accept ? (start_pilot_bit ? -12'sd1024 : 12'sd1024) : phasor_cosine;
  assign sine   = start_accept ? 12'sd0 : phasor_sine;

  always_ff @(posedge clk) begin
    product_ic <= $signed(input_i) * cosine;
    product_qs <= $signed(input_q) * sine;
    product_is <= $signed(input_i) * sine;
    product_qc <= $signed(input_q) * cosine;
  end

  assign sum_i = 24'(product_ic) - 24'(product_qs) + 24'sd64;
  assign sum_q = 24'(product_is) + 24'(product_qc) + 24'sd64;

  always_ff @(posedge clk) begin
    obs_i <= sum_i[22:7];
    obs_q <= sum_q[22:7];
  end

endmodule
