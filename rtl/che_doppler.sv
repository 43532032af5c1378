// Doppler estimator: lag-one correlation of the continual pilots and the class decision.
module che_doppler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_rst_n,         // registered core reset for the memory port registers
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
  // The previous word of branch 0 is read with the branch 0 sample, so that it
  // is held for two product slots. Slots from the cycle after the branch 1
  // sample: 1 table read, 2 read of the branch 1 word, 3 and 4 writes, 1 to 6
  // products. Listed pilots are at least 6 samples apart, so jobs never overlap.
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
    end else if (job_slot == 3'd4) begin
      pilot_index   <= pilot_index + 7'd1;
      pilot_carrier <= next_entry;
      if (pilot_index[0]) begin
        pilot_high <= read_data[28:16];
      end
    end
  end

  // PORT 0 SCHEDULE
  // A symbol start drops the port slots of a job that it cuts short. Refresh
  // and ring writes also wait out every branch 0 sample, so that they never
  // depend on the carrier match of the sample.
  logic       first_read;
  logic       job_table;
  logic       job_second;
  logic       job_write0;
  logic       job_write1;
  logic       table_read;
  logic       second_read;
  logic       history_write0;
  logic       history_write1;
  logic       job_access;
  logic       port_free;
  logic       copy_stale;         // table word 0 not yet read after reset
  logic [2:0] refresh_pipe;
  logic       refresh_read;
  logic       ring_write;
  logic [6:0] history_index;
  logic [7:0] history_address;

  assign first_read     = pilot_match & ~samp_branch & (new_symbol | symbol_pairs);
  assign job_table      = (job_slot == 3'd1) & table_needed;
  assign job_second     = (job_slot == 3'd2) & job_pairs;
  assign job_write0     = (job_slot == 3'd3) & job_writes;
  assign job_write1     = (job_slot == 3'd4) & job_writes;
  assign table_read     = job_table & ~new_symbol;
  assign second_read    = job_second & ~new_symbol;
  assign history_write0 = job_write0 & ~new_symbol;
  assign history_write1 = job_write1 & ~new_symbol;
  assign job_access     = first_read | table_read | second_read | history_write0 | history_write1;
  assign port_free      = ~(job_table | job_second | job_write0 | job_write1) & ~(samp_valid & ~samp_branch);
  assign refresh_read   = copy_stale & port_free;
  assign ring_write     = mw_valid & mw_target & ~mw_done_cp & port_free
                        & ~copy_stale & (refresh_pipe == 3'd0);
  assign history_index   = new_symbol ? 7'd0 : pilot_index;
  assign history_address = HISTORY_BASE + {history_index, second_read | history_write1};

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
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
    .rst_n       (sram_rst_n),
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

  // TERM ISSUE
  // One term of two products a cycle: power, real and imaginary part of
  // branch 0 in slots 1 to 3, then of branch 1 in slots 4 to 6.
  logic        issue;
  logic        issue_power;
  logic        issue_real;
  logic        issue_imag;
  logic [12:0] issue_i;
  logic [12:0] issue_q;
  logic        mac_clk;
  logic        operand_power;
  logic        operand_real;
  logic        operand_imag;
  logic [12:0] left_a;
  logic [12:0] right_a;
  logic [12:0] left_b;
  logic [12:0] right_b;

  assign issue       = job_pairs & (job_slot != 3'd0);
  assign issue_power = issue & ((job_slot == 3'd1) | (job_slot == 3'd4));
  assign issue_real  = issue & ((job_slot == 3'd2) | (job_slot == 3'd5));
  assign issue_imag  = issue & ((job_slot == 3'd3) | (job_slot == 3'd6));
  assign issue_i     = job_slot[2] ? x1_i : x0_i;
  assign issue_q     = job_slot[2] ? x1_q : x0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_power <= 1'b0;
      operand_real  <= 1'b0;
      operand_imag  <= 1'b0;
    end else begin
      operand_power <= issue_power;
      operand_real  <= issue_real;
      operand_imag  <= issue_imag;
    end
  end

  // A = xi*xi, xi*pi or xq*pi and B = xq*xq, xq*pq or -xi*pq.
  always_ff @(posedge mac_clk) begin
    left_a  <= issue_imag ? issue_q : issue_i;
    right_a <= issue_power ? issue_i : read_data[28:16];
    left_b  <= issue_imag ? issue_i : issue_q;
    right_b <= issue_power ? issue_q : read_data[12:0];
  end

  // PRODUCTS
  // Radix-4 Booth rows reduced to sum and carry, modulo 2^25 like the term.
  localparam int WIDTH = 25;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 25'h1556000;   // minus the sign weights of the rows

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-2:0] majority;
    majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
             | (first[WIDTH-2:0] & third[WIDTH-2:0])
             | (second[WIDTH-2:0] & third[WIDTH-2:0]);
    compress = {first ^ second ^ third, majority, 1'b0};
  endfunction

  function automatic logic [2*WIDTH-1:0] booth_product(
    input logic [12:0] multiplicand,
    input logic [12:0] multiplier,
    input logic        negate
  );
    logic [14:0]          digits;
    logic [8*WIDTH-1:0]   rows;             // row r in bits r*WIDTH and up
    logic [2*WIDTH-1:0]   level1_a;
    logic [2*WIDTH-1:0]   level1_b;
    logic [2*WIDTH-1:0]   level2_a;
    logic [2*WIDTH-1:0]   level2_b;
    logic [2*WIDTH-1:0]   level3;
    logic                 one;
    logic                 two;
    logic                 negative;
    logic [13:0]          partial;
    digits = {multiplier[12], multiplier, 1'b0};
    rows = '0;
    rows[7*WIDTH +: WIDTH] = SIGN_CONSTANT;
    for (int row = 0; row < 7; row++) begin
      one      = digits[2 * row + 1] ^ digits[2 * row];
      two      = (digits[2 * row + 2] ^ digits[2 * row + 1]) & ~one;
      negative = digits[2 * row + 2] ^ negate;
      partial  = one ? {multiplicand[12], multiplicand} : (two ? {multiplicand, 1'b0} : 14'd0);
      partial  = partial ^ {14{negative}};
      rows[row * WIDTH +: WIDTH] = rows[row * WIDTH +: WIDTH]
                                 | (WIDTH'({~partial[13], partial[12:0]}) << (2 * row));
      if (row < 6) begin
        rows[(row + 1) * WIDTH + 2 * row] = negative;
      end else begin
        rows[7 * WIDTH + 2 * row] = negative;
      end
    end
    level1_a = compress(rows[0 +: WIDTH], rows[WIDTH +: WIDTH], rows[2*WIDTH +: WIDTH]);
    level1_b = compress(rows[3*WIDTH +: WIDTH], rows[4*WIDTH +: WIDTH], rows[5*WIDTH +: WIDTH]);
    level2_a = compress(level1_a[2*WIDTH-1:WIDTH], level1_a[WIDTH-1:0], level1_b[2*WIDTH-1:WIDTH]);
    level2_b = compress(level1_b[WIDTH-1:0], rows[6*WIDTH +: WIDTH], rows[7*WIDTH +: WIDTH]);
    level3   = compress(level2_a[2*WIDTH-1:WIDTH], level2_a[WIDTH-1:0], level2_b[2*WIDTH-1:WIDTH]);
    booth_product = compress(level3[2*WIDTH-1:WIDTH], level3[WIDTH-1:0], level2_b[WIDTH-1:0]);
  endfunction

  logic [2*WIDTH-1:0] product_a;
  logic [2*WIDTH-1:0] product_b;
  logic               product_power;
  logic               product_real;
  logic               product_imag;
  logic [WIDTH-1:0]   sum_a;
  logic [WIDTH-1:0]   carry_a;
  logic [WIDTH-1:0]   sum_b;
  logic [WIDTH-1:0]   carry_b;

  assign product_a = booth_product(left_a, right_a, 1'b0);
  assign product_b = booth_product(left_b, right_b, operand_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_power <= 1'b0;
      product_real  <= 1'b0;
      product_imag  <= 1'b0;
    end else begin
      product_power <= operand_power;
      product_real  <= operand_real;
      product_imag  <= operand_imag;
    end
  end

  always_ff @(posedge mac_clk) begin
    sum_a   <= product_a[2*WIDTH-1:WIDTH];
    carry_a <= product_a[WIDTH-1:0];
    sum_b   <= product_b[2*WIDTH-1:WIDTH];
    carry_b <= product_b[WIDTH-1:0];
  end

  che_clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (issue | operand_power | operand_real | operand_imag
                  | product_power | product_real | product_imag),
    .test_enable (test_enable),
    .gated_clk   (mac_clk)
  );

  // TERM
  logic [2*WIDTH-1:0] merge_first;
  logic [2*WIDTH-1:0] merge_second;
  logic [WIDTH-1:0]   term;
  logic               term_power;
  logic               term_real;
  logic               term_imag;

  assign merge_first  = compress(sum_a, carry_a, sum_b);
  assign merge_second = compress(merge_first[2*WIDTH-1:WIDTH], merge_first[WIDTH-1:0], carry_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_power <= 1'b0;
      term_real  <= 1'b0;
      term_imag  <= 1'b0;
    end else begin
      term_power <= product_power;
      term_real  <= product_real;
      term_imag  <= product_imag;
    end
  end

  always_ff @(posedge mac_clk) begin
    term <= merge_second[2*WIDTH-1:WIDTH] + merge_second[WIDTH-1:0];
  end

  // ACCUMULATORS
  // One adder serves the three sums, each on its own gated clock.
  logic               power_clk;
  logic               real_clk;
  logic               imag_clk;
  logic signed [31:0] correlation_re;
  logic signed [31:0] correlation_im;
  logic        [30:0] power;
  logic        [31:0] addend;
  logic        [31:0] accumulated;

  assign addend      = ({32{term_power}} & {1'b0, power})
                     | ({32{term_real}} & correlation_re)
                     | ({32{term_imag}} & correlation_im);
  assign accumulated = addend + {{7{term[WIDTH-1]}}, term};

  che_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (sym_valid | term_power | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (power_clk)
  );

  che_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (sym_valid | term_real | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (real_clk)
  );

  che_clock_gate u_imag_gate (
    .clk         (clk),
    .enable      (sym_valid | term_imag | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else if (sym_valid) begin
      power <= '0;
    end else begin
      power <= accumulated[30:0];
    end
  end

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_re <= '0;
    end else if (sym_valid) begin
      correlation_re <= '0;
    end else begin
      correlation_re <= accumulated;
    end
  end

  always_ff @(posedge imag_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_im <= '0;
    end else if (sym_valid) begin
      correlation_im <= '0;
    end else begin
      correlation_im <= accumulated;
    end
  end

  // DECISION SEQUENCE
  // Steps count from the trigger sample (Kmax - 16, branch 1). The last job can
  // start with it, so its sums are complete at step 10. rho is registered at
  // the end of step 21 and the class at the end of step 22, ten samples before
  // the symbol's last sample can arrive.
  logic [4:0] step;
  logic       decision_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (new_symbol) begin
      step <= 5'd0;
    end else if (trigger && symbol_pairs) begin
      step <= 5'd1;
    end else if (step == 5'd22) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // The decision registers load in every step, and each is read one step
  // after its inputs have settled.
  che_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (step != 5'd0),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  // MAGNITUDE
  // Both sums are formed beside the comparison, so that the larger one can
  // be loaded into the divider in the step after the absolute values.
  logic [30:0] absolute_re;
  logic [30:0] absolute_im;
  logic        real_larger;
  logic [31:0] magnitude_real;    // |Re| + |Im|/2
  logic [31:0] magnitude_imag;    // |Im| + |Re|/2
  logic [31:0] magnitude;

  assign real_larger    = absolute_re >= absolute_im;
  assign magnitude_real = {1'b0, absolute_re} + {2'b00, absolute_im[30:1]};
  assign magnitude_imag = {1'b0, absolute_im} + {2'b00, absolute_re[30:1]};
  assign magnitude      = real_larger ? magnitude_real : magnitude_imag;

  always_ff @(posedge decision_clk) begin
    absolute_re <= 31'(correlation_re[31] ? -correlation_re : correlation_re);
    absolute_im <= 31'(correlation_im[31] ? -correlation_im : correlation_im);
  end

  // DIVISION
  // Non-restoring division of 256*mag by P, one quotient bit a step. The
  // remainder is loaded with mag/2 so that the first step compares mag with
  // P, and that bit saturates rho at 255. Each quotient bit is the inverted
  // sign of the remainder that its step leaves, and it is shifted in from the
  // remainder register in the following step, off the adder path.
  logic signed [32:0] remainder;
  logic               remainder_low;
  logic [7:0]         quotient;
  logic [32:0]        divisor;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 0 only carries the increment of a subtraction into bit 1.
  logic [33:0]        division_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign divisor      = {2'b00, power} ^ {33{~remainder[32]}};
  assign division_sum = {remainder[31:0], remainder_low, 1'b1} + {divisor, ~remainder[32]};

  always_ff @(posedge decision_clk) begin
    if (step == 5'd11) begin
      remainder     <= {2'b00, magnitude[31:1]};
      remainder_low <= magnitude[0];
    end else begin
      remainder     <= division_sum[33:1];
      remainder_low <= 1'b0;
    end
    quotient <= {quotient[6:0], ~remainder[32]};
  end

  // CLASS
  logic [7:0] rho;
  logic [2:0] new_class;

  always_ff @(posedge decision_clk) begin
    if (step == 5'd21) begin
      rho <= quotient[7] ? 8'd255 : {quotient[6:0], ~remainder[32]};
    end
  end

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
    end else if (step == 5'd22 && power != 31'd0) begin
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
