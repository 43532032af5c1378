// Doppler estimator: lag-one correlation of the continual pilots and the class decision.
module che_doppler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        samp_valid,
  input  logic        samp_branch,
  input  logic [12:0] samp_carrier,
  input  logic [11:0] samp_i,
  input  logic [11:0] samp_q,
  input  logic        samp_pilot_bit,
  input  logic        samp_last,

  input  logic        sym_valid,
  input  logic [1:0]  sym_type,
  input  logic [12:0] sym_kmax,
  input  logic        sym_cp_valid,
  input  logic        sym_restart,
  input  logic [55:0] sym_bounds,

  input  logic        mw_valid,
  input  logic        mw_target,
  input  logic [7:0]  mw_addr,
  input  logic [31:0] mw_data,
  output logic        mw_done_cp,

  output logic [2:0]  doppler_class
);

  localparam logic [7:0] HISTORY_BASE = 8'd64;

  // SYMBOL SETTINGS
  // Gated registers with a reset value keep their clock open during reset, so
  // that the reset is applied on a clock edge in simulation as well.
  logic        new_writes;
  logic        new_pairs;
  logic        settings_clk;
  logic        symbol_writes;     // data symbol with the table valid
  logic        symbol_pairs;
  logic [12:0] trigger_carrier;   // Kmax - 16
  logic [55:0] bounds;

  assign new_writes = (sym_type == 2'd0) & sym_cp_valid;
  assign new_pairs  = new_writes & symbol_writes & ~sym_restart;

  che_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (sym_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_writes   <= 1'b0;
      symbol_pairs    <= 1'b0;
      trigger_carrier <= '1;
    end else begin
      symbol_writes   <= new_writes;
      symbol_pairs    <= new_pairs;
      trigger_carrier <= sym_kmax - 13'd16;
    end
  end

  always_ff @(posedge settings_clk) begin
    bounds <= sym_bounds;
  end

  // SAMPLE MATCH
  // The first sample of a symbol comes one cycle before its record, so the
  // table walk restarts on carrier 0 itself and a job starting with the record
  // takes the new settings straight from the record.
  logic        new_symbol;
  logic        trigger;
  logic [12:0] word0_low;         // copy of table word 0
  logic [12:0] word0_high;
  logic [6:0]  pilot_index;
  logic [12:0] pilot_carrier;
  logic [12:0] pilot_high;        // next entry while pilot_index is even
  logic        list_active;
  logic        pilot_match;
  logic        job_start;
  logic        writes_now;
  logic        pairs_now;
  logic [12:0] sample_i;
  logic [12:0] sample_q;

  assign new_symbol  = samp_valid & (samp_carrier == 13'd0) & ~samp_branch;
  assign trigger     = samp_valid & samp_branch & (samp_carrier == trigger_carrier);
  assign pilot_match = samp_valid
                     & (new_symbol ? (word0_low == 13'd0) : (list_active & (samp_carrier == pilot_carrier)));
  assign writes_now  = sym_valid ? new_writes : symbol_writes;
  assign pairs_now   = sym_valid ? new_pairs : symbol_pairs;
  assign job_start   = pilot_match & samp_branch & writes_now;

  assign sample_i = samp_pilot_bit ? -{samp_i[11], samp_i} : {samp_i[11], samp_i};
  assign sample_q = samp_pilot_bit ? -{samp_q[11], samp_q} : {samp_q[11], samp_q};

  // PILOT SAMPLES
  logic [12:0] x0_i;
  logic [12:0] x0_q;
  logic [12:0] x1_i;
  logic [12:0] x1_q;

  always_ff @(posedge clk) begin
    if (pilot_match && !samp_branch) begin
      x0_i <= sample_i;
      x0_q <= sample_q;
    end
    if (pilot_match && samp_branch) begin
      x1_i <= sample_i;
      x1_q <= sample_q;
    end
  end

  // PILOT JOB
  // Slots from the cycle after the branch 1 sample: 1 table read, 2 and 3
  // reads of the previous words, 4 and 5 writes, 4 to 6 products. Listed
  // pilots are at least 6 samples apart, so jobs never overlap.
  logic [2:0]  job_slot;
  logic        job_pairs;
  logic        job_writes;
  logic        table_needed;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 31:29 and 15:13 only repeat the signs of the stored samples.
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] next_entry;
  logic        entry_ok;

  assign table_needed = pilot_index[0] & (pilot_index != 7'd95);
  assign next_entry   = pilot_index[0] ? read_data[12:0] : pilot_high;
  assign entry_ok     = (next_entry >= pilot_carrier + 13'd3) & (pilot_index != 7'd95);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_slot <= 3'd0;
    end else if (new_symbol) begin
      job_slot <= 3'd0;
    end else if (job_start) begin
      job_slot <= 3'd1;
    end else if (job_slot == 3'd6) begin
      job_slot <= 3'd0;
    end else if (job_slot != 3'd0) begin
      job_slot <= job_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_pairs  <= pairs_now;
      job_writes <= writes_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_active <= 1'b0;
    end else if (new_symbol) begin
      list_active <= 1'b1;
    end else if (trigger) begin
      list_active <= 1'b0;
    end else if (job_slot == 3'd4) begin
      list_active <= list_active & entry_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (new_symbol) begin
      pilot_index   <= 7'd0;
      pilot_carrier <= word0_low;
      pilot_high    <= word0_high;
    end else begin
      if (job_slot == 3'd4) begin
        pilot_carrier <= next_entry;
        if (pilot_index[0]) begin
          pilot_high <= read_data[28:16];
        end
      end
      if (job_slot == 3'd5) begin
        pilot_index <= pilot_index + 7'd1;
      end
    end
  end

  // PORT 0 SCHEDULE
  logic       table_read;
  logic       history_read0;
  logic       history_read1;
  logic       history_write0;
  logic       history_write1;
  logic       job_access;
  logic       copy_stale;         // table word 0 not yet read after reset
  logic [2:0] refresh_pipe;
  logic       refresh_read;
  logic       ring_write;
  logic [7:0] history_address;

  assign table_read     = (job_slot == 3'd1) & table_needed;
  assign history_read0  = (job_slot == 3'd2) & job_pairs;
  assign history_read1  = (job_slot == 3'd3) & job_pairs;
  assign history_write0 = (job_slot == 3'd4) & job_writes;
  assign history_write1 = (job_slot == 3'd5) & job_writes;
  assign job_access     = table_read | history_read0 | history_read1 | history_write0 | history_write1;
  assign refresh_read   = copy_stale & ~job_access;
  assign ring_write     = mw_valid & mw_target & ~mw_done_cp & ~job_access
                        & ~copy_stale & (refresh_pipe == 3'd0);
  assign history_address = HISTORY_BASE + {pilot_index, history_read1 | history_write1};

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable  <= 1'b0;
      port_write   <= 1'b0;
      mw_done_cp   <= 1'b0;
      copy_stale   <= 1'b1;
      refresh_pipe <= 3'd0;
    end else begin
      port_enable  <= job_access | refresh_read | ring_write;
      port_write   <= history_write0 | history_write1 | ring_write;
      mw_done_cp   <= ring_write;
      refresh_pipe <= {refresh_pipe[1:0], refresh_read};
      if (refresh_read) begin
        copy_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      port_address <= {2'b00, pilot_index[6:1] + 6'd1};
    end else if (refresh_read) begin
      port_address <= 8'd0;
    end else if (ring_write) begin
      port_address <= mw_addr;
    end else begin
      port_address <= history_address;
    end

    if (ring_write) begin
      port_data <= mw_data;
    end else if (history_write1) begin
      port_data <= {{3{x1_i[12]}}, x1_i, {3{x1_q[12]}}, x1_q};
    end else begin
      port_data <= {{3{x0_i[12]}}, x0_i, {3{x0_q[12]}}, x0_q};
    end
  end

  // TABLE WORD 0
  always_ff @(posedge clk) begin
    if (refresh_pipe[2]) begin
      word0_low  <= read_data[12:0];
      word0_high <= read_data[28:16];
    end else if (ring_write && mw_addr == 8'd0) begin
      word0_low  <= mw_data[12:0];
      word0_high <= mw_data[28:16];
    end
  end

  // MEMORY
  /* verilator lint_off PINCONNECTEMPTY */
  // Port 1 is not used, and its read data is left open.
  che_sram_256x32 u_mem (
    .clk         (clk),
    .enable0     (port_enable),
    .write0      (port_write),
    .address0    (port_address),
    .write_data0 (port_data),
    .read_data0  (read_data),
    .enable1     (1'b0),
    .address1    (8'd0),
    .read_data1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PRODUCT OPERANDS
  // Squares of both branches in slot 4, then the correlation of branch 0 and
  // of branch 1 as their previous words arrive in slots 5 and 6.
  logic        op_square;
  logic        op_correlate;
  logic [12:0] corr_i;
  logic [12:0] corr_q;
  logic [12:0] previous_i;
  logic [12:0] previous_q;
  logic [12:0] left_a;
  logic [12:0] left_b;
  logic [12:0] left_c;
  logic [12:0] left_d;
  logic [12:0] right_a;
  logic [12:0] right_b;
  logic [12:0] right_c;
  logic [12:0] right_d;

  assign op_square    = (job_slot == 3'd4) & job_pairs;
  assign op_correlate = ((job_slot == 3'd5) | (job_slot == 3'd6)) & job_pairs;
  assign corr_i       = (job_slot == 3'd6) ? x1_i : x0_i;
  assign corr_q       = (job_slot == 3'd6) ? x1_q : x0_q;
  assign previous_i   = read_data[28:16];
  assign previous_q   = read_data[12:0];

  assign left_a  = op_square ? x0_i : corr_i;
  assign right_a = op_square ? x0_i : previous_i;
  assign left_b  = op_square ? x0_q : corr_q;
  assign right_b = op_square ? x0_q : previous_q;
  assign left_c  = op_square ? x1_i : corr_q;
  assign right_c = op_square ? x1_i : previous_i;
  assign left_d  = op_square ? x1_q : corr_i;
  assign right_d = op_square ? x1_q : previous_q;

  // PARTIAL PRODUCTS
  // Each product is split on the right operand into bits 6:0 and 12:7 so
  // that a stage holds only half a multiplier.
  logic               stage1_square;
  logic               stage1_correlate;
  logic signed [20:0] low_a;
  logic signed [20:0] low_b;
  logic signed [20:0] low_c;
  logic signed [20:0] low_d;
  logic signed [18:0] high_a;
  logic signed [18:0] high_b;
  logic signed [18:0] high_c;
  logic signed [18:0] high_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_square    <= 1'b0;
      stage1_correlate <= 1'b0;
    end else begin
      stage1_square    <= op_square;
      stage1_correlate <= op_correlate;
    end
  end

  always_ff @(posedge clk) begin
    if (op_square || op_correlate) begin
      low_a  <= $signed(left_a) * $signed({1'b0, right_a[6:0]});
      low_b  <= $signed(left_b) * $signed({1'b0, right_b[6:0]});
      low_c  <= $signed(left_c) * $signed({1'b0, right_c[6:0]});
      low_d  <= $signed(left_d) * $signed({1'b0, right_d[6:0]});
      high_a <= $signed(left_a) * $signed(right_a[12:7]);
      high_b <= $signed(left_b) * $signed(right_b[12:7]);
      high_c <= $signed(left_c) * $signed(right_c[12:7]);
      high_d <= $signed(left_d) * $signed(right_d[12:7]);
    end
  end

  // TERM SUMS
  logic signed [26:0] product_a;
  logic signed [26:0] product_b;
  logic signed [26:0] product_c;
  logic signed [26:0] product_d;
  logic               stage2_square;
  logic               stage2_correlate;
  logic signed [24:0] first_term;     // xi*pi + xq*pq, or the branch 0 power
  logic signed [24:0] second_term;    // xq*pi - xi*pq, or the branch 1 power

  assign product_a = (27'(high_a) <<< 7) + 27'(low_a);
  assign product_b = (27'(high_b) <<< 7) + 27'(low_b);
  assign product_c = (27'(high_c) <<< 7) + 27'(low_c);
  assign product_d = (27'(high_d) <<< 7) + 27'(low_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_square    <= 1'b0;
      stage2_correlate <= 1'b0;
    end else begin
      stage2_square    <= stage1_square;
      stage2_correlate <= stage1_correlate;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_square || stage1_correlate) begin
      first_term <= 25'(product_a + product_b);
      if (stage1_square) begin
        second_term <= 25'(product_c + product_d);
      end else begin
        second_term <= 25'(product_c - product_d);
      end
    end
  end

  // ACCUMULATORS
  logic               accumulator_clk;
  logic signed [31:0] correlation_re;
  logic signed [31:0] correlation_im;
  logic        [30:0] power;

  che_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sym_valid | stage2_square | stage2_correlate | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_re <= '0;
      correlation_im <= '0;
      power          <= '0;
    end else if (sym_valid) begin
      correlation_re <= '0;
      correlation_im <= '0;
      power          <= '0;
    end else if (stage2_square) begin
      power <= power + 31'(first_term) + 31'(second_term);
    end else begin
      correlation_re <= correlation_re + 32'(first_term);
      correlation_im <= correlation_im + 32'(second_term);
    end
  end

  // DECISION SEQUENCE
  // Steps count from the trigger sample (Kmax - 16, branch 1). The last job can
  // start just after it, so its sums are complete at step 9. The class is
  // committed at the end of step 20, three cycles before the limit.
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (new_symbol) begin
      step <= 5'd0;
    end else if (trigger && symbol_pairs) begin
      step <= 5'd1;
    end else if (step == 5'd20) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // MAGNITUDE
  logic [30:0] absolute_re;
  logic [30:0] absolute_im;
  logic        power_zero;
  logic [30:0] larger;
  logic [29:0] half_smaller;
  logic [31:0] magnitude_sum;

  assign magnitude_sum = {1'b0, larger} + {2'b00, half_smaller};

  always_ff @(posedge clk) begin
    if (step == 5'd9) begin
      absolute_re <= 31'(correlation_re[31] ? -correlation_re : correlation_re);
      absolute_im <= 31'(correlation_im[31] ? -correlation_im : correlation_im);
      power_zero  <= power == 31'd0;
    end
    if (step == 5'd10) begin
      larger       <= (absolute_re >= absolute_im) ? absolute_re : absolute_im;
      half_smaller <= (absolute_re >= absolute_im) ? absolute_im[30:1] : absolute_re[30:1];
    end
  end

  // DIVISION
  // Restoring division of 256*mag by P, one quotient bit a cycle, with
  // mag >= P saturating rho at 255.
  logic [31:0] remainder;
  logic [7:0]  quotient;
  logic        saturate;
  logic [32:0] trial;

  assign trial = {remainder, 1'b0} - {2'b00, power};

  always_ff @(posedge clk) begin
    if (step == 5'd11) begin
      remainder <= magnitude_sum;
      quotient  <= 8'd0;
      saturate  <= magnitude_sum >= {1'b0, power};
    end else if (step >= 5'd12 && step <= 5'd19) begin
      if (!trial[32]) begin
        remainder <= trial[31:0];
        quotient  <= {quotient[6:0], 1'b1};
      end else begin
        remainder <= {remainder[30:0], 1'b0};
        quotient  <= {quotient[6:0], 1'b0};
      end
    end
  end

  // CLASS
  logic [7:0] rho;
  logic [2:0] new_class;

  assign rho = saturate ? 8'd255 : quotient;

  always_comb begin
    new_class = 3'd0;
    for (int bound = 0; bound < 7; bound++) begin
      new_class = new_class + 3'(rho < bounds[8 * bound +: 8]);
    end
  end

  // A decision waits for its symbol's last sample, so a symbol cut short never
  // changes the class. The class is passed through in that sample's cycle,
  // which is the earliest cycle in which the next symbol start can be taken.
  logic [2:0] held_class;
  logic [2:0] pending_class;
  logic       pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_class <= 3'd0;
      pending_valid <= 1'b0;
    end else if (new_symbol || (samp_valid && samp_last)) begin
      pending_valid <= 1'b0;
    end else if (step == 5'd20 && !power_zero) begin
      pending_class <= new_class;
      pending_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_class <= 3'd0;
    end else if (samp_valid && samp_last && pending_valid) begin
      held_class <= pending_class;
    end
  end

  assign doppler_class = (samp_valid && samp_last && pending_valid) ? pending_class : held_class;

endmodule
