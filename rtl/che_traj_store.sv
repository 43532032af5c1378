// Trajectory store: seven banks holding three observations per column and branch.
module che_traj_store #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,              // registered core reset, falls only at a clock edge
  input  logic        test_enable,

  // SYMBOL, from column_read_first
  input  logic        sym_restart,
  input  logic        sym_sweep,
  // Bit 9 drops out of Dx*(d_new - d_old) mod 1024, because Dx is even.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  sym_sweep_angle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  sym_dx,
  input  logic [9:0]  sym_cmax,

  // COLUMN READS, cycle T+1
  input  logic        column_read,        // column sample of a running symbol
  input  logic        column_read_first,  // cycle S+2, a symbol started
  input  logic        column_read_branch,
  input  logic [9:0]  column_read_index,

  // REPLAYS OF THE FIRST COLUMNS
  input  logic        replay_request,
  input  logic [1:0]  replay_column,
  input  logic        replay_branch,
  output logic        replay_grant,

  // NEW OBSERVATION, for the read issued two cycles before
  input  logic        write_valid,
  input  logic [1:0]  write_slot,
  input  logic [31:0] write_data,

  // SLOTS, two cycles after the read
  output logic [31:0] slot_data0,
  output logic [31:0] slot_data1,
  output logic [31:0] slot_data2
);

  localparam int EARLY_COLUMNS = TAPS / 2;
  localparam int LIVE_ENTRY    = 6 * EARLY_COLUMNS;

  // Bank j holds one of the three slots when it is 0 to 2 banks above the first
  function automatic logic holds_slot(input logic [2:0] bank, input logic [2:0] first);
    logic [3:0] distance;
    distance   = {1'b0, bank} + 4'd7 - {1'b0, first};
    holds_slot = (distance >= 4'd7) ? (distance - 4'd7 < 4'd3) : (distance < 4'd3);
  endfunction

  function automatic logic [11:0] step_entry(input logic [2:0] bank, input logic [8:0] address, input logic [2:0] entries);
    logic [3:0] sum;
    sum = {1'b0, bank} + {1'b0, entries};
    if (sum >= 4'd7) begin
      step_entry = {3'(sum - 4'd7), address + 9'd1};
    end else begin
      step_entry = {sum[2:0], address};
    end
  endfunction

  function automatic logic [2:0] step_bank(input logic [2:0] bank, input logic [2:0] entries);
    logic [3:0] sum;
    sum = {1'b0, bank} + {1'b0, entries};
    step_bank = (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // LIVE READS
  // Entry 3*(2c+b) sits in bank (entry mod 7) at address (entry div 7). Live reads come in entry order from
  // column EARLY_COLUMNS on, so the first entry of the next one is kept as a bank and address pair that
  // steps by three entries, and its banks and addresses are ready before the read is known. The start
  // strobe comes a cycle after the start sample, so a read in that cycle belongs to column 0 and is never
  // live.
  logic       live_columns;         // the next column read is a live one
  logic       live_read;
  logic [2:0] live_bank;
  logic [8:0] live_address;
  logic [6:0] live_mask;
  logic [8:0] live_bank_address [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_columns <= 1'b0;
    end else if (column_read_first) begin
      live_columns <= 1'b0;
    end else if (column_read && column_read_branch && column_read_index == 10'(EARLY_COLUMNS - 1)) begin
      live_columns <= 1'b1;
    end
  end

  assign live_read = column_read & live_columns & ~column_read_first;

  always_ff @(posedge clk) begin
    if (column_read_first) begin
      live_bank    <= 3'(LIVE_ENTRY % 7);
      live_address <= 9'(LIVE_ENTRY / 7);
    end else if (live_read) begin
      {live_bank, live_address} <= step_entry(live_bank, live_address, 3'd3);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      live_mask[bank]         = holds_slot(3'(bank), live_bank);
      live_bank_address[bank] = (3'(bank) < live_bank) ? live_address + 9'd1 : live_address;
    end
  end

  // REPLAYS
  logic [4:0] replay_entry;
  logic [2:0] replay_bank;
  logic [8:0] replay_address;
  logic [6:0] replay_mask;
  logic [8:0] replay_bank_address [7];

  assign replay_entry   = 5'd6 * {3'd0, replay_column} + (replay_branch ? 5'd3 : 5'd0);
  assign replay_bank    = 3'(replay_entry % 5'd7);
  assign replay_address = 9'(replay_entry / 5'd7);

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      replay_mask[bank]         = holds_slot(3'(bank), replay_bank);
      replay_bank_address[bank] = (3'(bank) < replay_bank) ? replay_address + 9'd1 : replay_address;
    end
  end

  // SWEEP POINTERS
  logic [2:0] sweep_read_bank;
  logic [8:0] sweep_read_address;
  logic [2:0] sweep_write_bank;
  logic [8:0] sweep_write_address;
  logic       sweep_read;
  logic       sweep_write;
  logic       replays_done;         // every first column of this symbol has been replayed

  // WRITE QUEUE
  // The queue takes the new observation when its slots have been read and writes it in a cycle in which
  // its bank is not read. Every pending write leaves within a few cycles, long before its column is read
  // again in the next symbol, so no read can see a stale word. The head bank is kept one-hot.
  localparam int QUEUE_DEPTH = 2;

  logic [2:0]  read_bank_delayed [2];
  logic [8:0]  read_address_delayed [2];
  logic [6:0]  queue_select [QUEUE_DEPTH];
  logic [8:0]  queue_address [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic        queue_busy;
  logic [11:0] write_target;
  logic [6:0]  write_target_select;
  logic        head_live;
  logic        head_replay;
  logic        write_go;
  logic [6:0]  write_mask;

  assign write_target = step_entry(read_bank_delayed[1], read_address_delayed[1], {1'b0, write_slot});
  assign queue_busy   = queue_count != 2'd0;
  assign head_live    = |(live_mask & queue_select[0]);
  assign head_replay  = |(replay_mask & queue_select[0]);
  assign write_go     = queue_busy & ~(live_read & head_live);
  assign write_mask   = queue_select[0] & {7{write_go}};

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      write_target_select[bank] = write_target[11:9] == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    read_bank_delayed[0]    <= live_read ? live_bank : (replays_done ? sweep_read_bank : replay_bank);
    read_address_delayed[0] <= live_read ? live_address : replay_address;
    read_bank_delayed[1]    <= read_bank_delayed[0];
    read_address_delayed[1] <= read_address_delayed[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, write_valid} - {1'b0, write_go};
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      queue_select[0]  <= queue_select[1];
      queue_address[0] <= queue_address[1];
      queue_data[0]    <= queue_data[1];
    end
    if (write_valid) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && write_go)) begin
        queue_select[0]  <= write_target_select;
        queue_address[0] <= write_target[8:0];
        queue_data[0]    <= write_data;
      end else begin
        queue_select[1]  <= write_target_select;
        queue_address[1] <= write_target[8:0];
        queue_data[1]    <= write_data;
      end
    end
  end

  // REPLAY GRANT
  // A replay takes a cycle without a live read whose banks leave the queue head free.
  assign replay_grant = replay_request & ~live_read & ~(queue_busy & head_replay);

  // READ SELECTION
  logic [6:0] read_mask;
  logic [6:0] sweep_read_mask;
  logic [6:0] sweep_write_mask;

  assign read_mask = (live_mask & {7{live_read}}) | (replay_mask & {7{replay_grant}});

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      sweep_read_mask[bank]  = sweep_read & (sweep_read_bank == 3'(bank));
      sweep_write_mask[bank] = sweep_write & (sweep_write_bank == 3'(bank));
    end
  end

  // BANKS
  // The sweep writes only while the queue is empty, so one data bus serves both writers.
  logic [8:0]  bank_address [7];
  logic [31:0] bank_data [7];
  logic [6:0]  bank_enable;
  logic [6:0]  bank_write;
  logic [31:0] bank_write_data;
  logic [31:0] sweep_word;

  assign bank_enable     = read_mask | write_mask | sweep_read_mask | sweep_write_mask;
  assign bank_write      = write_mask | sweep_write_mask;
  assign bank_write_data = queue_busy ? queue_data[0] : sweep_word;

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      if (write_mask[bank]) begin
        bank_address[bank] = queue_address[0];
      end else if (live_read) begin
        bank_address[bank] = live_bank_address[bank];
      end else if (!replays_done) begin
        bank_address[bank] = replay_bank_address[bank];
      end else if (sweep_write_bank == 3'(bank)) begin
        bank_address[bank] = sweep_write_address;
      end else begin
        bank_address[bank] = sweep_read_address;
      end
    end
  end

  che_sram_512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  che_sram_512x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  che_sram_512x32 u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_data[2])
  );

  che_sram_512x32 u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_data[3])
  );

  che_sram_512x32 u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_data[4])
  );

  che_sram_512x32 u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (bank_data[5])
  );

  che_sram_512x32 u_bank6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (bank_data[6])
  );

  // SLOT SELECT
  logic [6:0] slot_select [3];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int bank = 0; bank < 7; bank++) begin
        slot_select[slot][bank] <= step_bank(read_bank_delayed[0], 3'(slot)) == 3'(bank);
      end
    end
  end

  always_comb begin
    slot_data0 = 32'd0;
    slot_data1 = 32'd0;
    slot_data2 = 32'd0;
    for (int bank = 0; bank < 7; bank++) begin
      slot_data0 = slot_data0 | (bank_data[bank] & {32{slot_select[0][bank]}});
      slot_data1 = slot_data1 | (bank_data[bank] & {32{slot_select[1][bank]}});
      slot_data2 = slot_data2 | (bank_data[bank] & {32{slot_select[2][bank]}});
    end
  end

  // CENTRING SWEEP
  // In a sweep symbol every stored word is read again, rotated by (k*(d_new - d_old)) mod 1024 and written
  // back, one entry at a time in entry order. An entry is read only after the fit has read its column and
  // branch in this symbol and the write queue has drained, so the fit still sees the old delay and the new
  // observation is rotated too. The sweep takes only cycles without a live read or a queued write, once the
  // first columns of the symbol have been replayed.
  // At most SWEEP_DEPTH entries are between read and write-back, fewer than seven, so the entry read and
  // the entry written in one cycle are always in different banks.
  localparam int SWEEP_DEPTH = 5;

  logic        sweep_request;        // a sweep symbol has begun and its sweep waits for the last one
  logic        sweep_running;
  logic        sweep_trailing;       // the running sweep belongs to the current symbol
  logic        sweep_start;
  logic        sweep_free;
  logic [9:0]  sweep_last_column;
  logic [9:0]  sweep_step;           // Dx*(d_new - d_old) mod 1024
  logic [8:0]  sweep_triple;

  assign sweep_start  = sweep_request & ~sweep_running & ~column_read_first;
  assign sweep_free   = ~live_read & replays_done & ~queue_busy;
  assign sweep_triple = {sym_sweep_angle[7:0], 1'b0} + sym_sweep_angle[8:0];

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_last_column <= sym_cmax;
      case (sym_dx)
        5'd6:    sweep_step <= {sweep_triple[8:0], 1'b0};
        5'd12:   sweep_step <= {sweep_triple[7:0], 2'b0};
        default: sweep_step <= {sweep_triple[6:0], 3'b0};
      endcase
    end
  end

  // A registered flag keeps the sweep off the banks until the replays are over, because the replay request
  // comes late in the cycle from the weight engine.
  logic [2:0] replay_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_count <= 3'd0;
      replays_done <= 1'b0;
    end else if (column_read_first) begin
      replay_count <= 3'd0;
      replays_done <= 1'b0;
    end else if (replay_grant) begin
      replay_count <= replay_count + 3'd1;
      replays_done <= replay_count == 3'(2 * EARLY_COLUMNS - 1);
    end
  end

  // Fit reads of this symbol, also counted three cycles late, when their new observation is in the queue
  logic [10:0] fit_reads;
  logic [10:0] fit_units;
  logic [2:0]  fit_read_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_reads        <= 11'd0;
      fit_units        <= 11'd0;
      fit_read_delayed <= 3'd0;
    end else if (column_read_first) begin
      fit_reads        <= 11'd0;
      fit_units        <= 11'd0;
      fit_read_delayed <= 3'd0;
    end else begin
      fit_reads        <= fit_reads + 11'(live_read | replay_grant);
      fit_units        <= fit_units + 11'(fit_read_delayed[2]);
      fit_read_delayed <= {fit_read_delayed[1:0], live_read | replay_grant};
    end
  end

  // ISSUE
  logic [9:0]  issue_column;
  logic [2:0]  issue_position;       // entry within the column, branch 0 slots then branch 1 slots
  logic        issue_done;
  logic [10:0] issue_unit;
  logic [2:0]  sweep_in_flight;      // read and not yet written back
  logic        issue_ready;
  logic        issue_last;

  assign issue_unit  = {issue_column, issue_position >= 3'd3};
  assign issue_last  = (issue_column == sweep_last_column) & (issue_position == 3'd5);
  assign issue_ready = sweep_running & ~issue_done & (sweep_in_flight < 3'(SWEEP_DEPTH)) &
                       (~sweep_trailing | (issue_unit < fit_units));
  assign sweep_read  = issue_ready & sweep_free;

  // WRITE-BACK
  logic [2:0]  result_count;
  logic [2:0]  result_head;
  logic [2:0]  result_tail;
  logic [31:0] result_word [SWEEP_DEPTH];
  logic [9:0]  written_column;
  logic [2:0]  written_position;

  assign sweep_write = sweep_running & (result_count != 3'd0) & sweep_free;

  always_comb begin
    sweep_word = result_word[0];
    for (int entry = 1; entry < SWEEP_DEPTH; entry++) begin
      if (result_head == 3'(entry)) begin
        sweep_word = result_word[entry];
      end
    end
  end

  function automatic logic [2:0] next_result(input logic [2:0] index);
    next_result = (index == 3'(SWEEP_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // SWEEP CONTROL
  // A restart drops a sweep under way, since the history it works on will not be used again.
  logic [1:0] capture_pending;
  logic       feed_valid;
  logic       partial_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request  <= 1'b0;
      sweep_running  <= 1'b0;
      sweep_trailing <= 1'b0;
    end else if (column_read_first) begin
      sweep_request  <= sym_sweep;
      sweep_trailing <= 1'b0;
      if (sym_restart) begin
        sweep_running <= 1'b0;
      end
    end else if (sweep_start) begin
      sweep_request  <= 1'b0;
      sweep_running  <= 1'b1;
      sweep_trailing <= 1'b1;
    end else if (issue_done && sweep_in_flight == 3'd0) begin
      sweep_running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_column        <= 10'd0;
      issue_position      <= 3'd0;
      issue_done          <= 1'b0;
      sweep_read_bank     <= 3'd0;
      sweep_read_address  <= 9'd0;
      sweep_write_bank    <= 3'd0;
      sweep_write_address <= 9'd0;
      written_column      <= 10'd0;
      written_position    <= 3'd0;
      sweep_in_flight     <= 3'd0;
      result_count        <= 3'd0;
      result_head         <= 3'd0;
      result_tail         <= 3'd0;
      capture_pending     <= 2'd0;
      feed_valid          <= 1'b0;
      partial_valid       <= 1'b0;
    end else if (sweep_start || (column_read_first && sym_restart)) begin
      issue_column        <= 10'd0;
      issue_position      <= 3'd0;
      issue_done          <= 1'b0;
      sweep_read_bank     <= 3'd0;
      sweep_read_address  <= 9'd0;
      sweep_write_bank    <= 3'd0;
      sweep_write_address <= 9'd0;
      written_column      <= 10'd0;
      written_position    <= 3'd0;
      sweep_in_flight     <= 3'd0;
      result_count        <= 3'd0;
      result_head         <= 3'd0;
      result_tail         <= 3'd0;
      capture_pending     <= 2'd0;
      feed_valid          <= 1'b0;
      partial_valid       <= 1'b0;
    end else begin
      if (sweep_read) begin
        {sweep_read_bank, sweep_read_address} <= step_entry(sweep_read_bank, sweep_read_address, 3'd1);
        issue_position <= (issue_position == 3'd5) ? 3'd0 : issue_position + 3'd1;
        issue_column   <= issue_column + 10'(issue_position == 3'd5);
        issue_done     <= issue_last;
      end
      if (sweep_write) begin
        {sweep_write_bank, sweep_write_address} <= step_entry(sweep_write_bank, sweep_write_address, 3'd1);
        written_position <= (written_position == 3'd5) ? 3'd0 : written_position + 3'd1;
        written_column   <= written_column + 10'(written_position == 3'd5);
        result_head      <= next_result(result_head);
      end
      if (partial_valid) begin
        result_tail <= next_result(result_tail);
      end
      sweep_in_flight <= sweep_in_flight + 3'(sweep_read) - 3'(sweep_write);
      result_count    <= result_count + 3'(partial_valid) - 3'(sweep_write);
      capture_pending <= {capture_pending[0], sweep_read};
      feed_valid      <= capture_pending[1];
      partial_valid   <= feed_valid;
    end
  end

  // SWEEP PHASOR
  // The angle steps by Dx*(d_new - d_old) after the last entry of each column is captured. The phasor
  // register follows it a cycle later, when the next column's first entry reaches the multiply.
  logic        [9:0]  sweep_angle;
  logic        [2:0]  capture_position;
  // The table is read in its first quadrant, where both values are 0 to 1024 and bit 11 is clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [11:0] sweep_rom_cosine;
  logic signed [11:0] sweep_rom_sine;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [17:0] sweep_cosine_digits;
  logic        [17:0] sweep_sine_digits;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_angle      <= 10'd0;
      capture_position <= 3'd0;
    end else if (sweep_start) begin
      sweep_angle      <= 10'd0;
      capture_position <= 3'd0;
    end else if (capture_pending[1]) begin
      capture_position <= (capture_position == 3'd5) ? 3'd0 : capture_position + 3'd1;
      if (capture_position == 3'd5) begin
        sweep_angle <= sweep_angle + sweep_step;
      end
    end
  end

  che_phasor_rom u_sweep_rom (
    .angle  ({2'b00, sweep_angle[7:0]}),
    .cosine (sweep_rom_cosine),
    .sine   (sweep_rom_sine)
  );

  always_ff @(posedge clk) begin
    sweep_cosine_digits <= booth_digits(sweep_angle[8] ? sweep_rom_sine[10:0] : sweep_rom_cosine[10:0],
                                        sweep_angle[9] ^ sweep_angle[8]);
    sweep_sine_digits   <= booth_digits(sweep_angle[8] ? sweep_rom_cosine[10:0] : sweep_rom_sine[10:0],
                                        sweep_angle[9]);
  end

  // SWEEP ROTATION
  // oi' = sat16((oi*C - oq*S + 512) >>> 10) and oq' = sat16((oi*S + oq*C + 512) >>> 10), as twelve Booth
  // rows and one constant row reduced to carry-save form in one cycle and added in the next. Rows are kept
  // modulo 2^28, which holds every sum of two products exactly.
  // Each 17-bit row is written as its low 16 bits and the inverted sign at bit 16, less 2^16, so that the
  // sign extensions of all twelve rows and the rounding 512 add up to SWEEP_CONSTANT.
  localparam logic [27:0] SWEEP_CONSTANT = 28'h5560200;

  function automatic logic [27:0] sweep_row(input logic [15:0] sample, input logic [17:0] digits, input int digit,
                                            input logic carry_in);
    logic [16:0] multiple;
    logic [16:0] row;
    multiple = 17'd0;
    if (digits[12+digit]) begin
      multiple = {sample[15], sample};
    end
    if (digits[6+digit]) begin
      multiple = {sample, 1'b0};
    end
    row       = multiple ^ {17{digits[digit]}};
    sweep_row = 28'({~row[16], row[15:0]}) << (2 * digit);
    if (digit > 0) begin
      sweep_row[2*digit-2] = carry_in;
    end
  endfunction

  function automatic logic [55:0] sweep_carry_save(input logic [27:0] first, input logic [27:0] second,
                                                   input logic [27:0] third);
    logic [26:0] majority;
    majority         = (first[26:0] & second[26:0]) | (first[26:0] & third[26:0]) | (second[26:0] & third[26:0]);
    sweep_carry_save = {first ^ second ^ third, majority, 1'b0};
  endfunction

  function automatic logic [55:0] sweep_reduce(input logic [15:0] first_sample, input logic [17:0] first_digits,
                                               input logic [15:0] second_sample, input logic [17:0] second_digits);
    logic [27:0] rows [13];
    logic [27:0] level1 [9];
    logic [27:0] level2 [6];
    logic [27:0] level3 [4];
    logic [27:0] level4 [3];
    for (int digit = 0; digit < 6; digit++) begin
      rows[digit]     = sweep_row(first_sample, first_digits, digit, digit > 0 ? first_digits[digit-1] : 1'b0);
      rows[6 + digit] = sweep_row(second_sample, second_digits, digit, digit > 0 ? second_digits[digit-1] : 1'b0);
    end
    rows[12]     = SWEEP_CONSTANT;
    rows[12][10] = first_digits[5] ^ second_digits[5];
    rows[12][11] = first_digits[5] & second_digits[5];
    for (int group = 0; group < 4; group++) begin
      {level1[2*group], level1[2*group+1]} = sweep_carry_save(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[8] = rows[12];
    for (int group = 0; group < 3; group++) begin
      {level2[2*group], level2[2*group+1]} = sweep_carry_save(level1[3*group], level1[3*group+1],
                                                              level1[3*group+2]);
    end
    {level3[0], level3[1]} = sweep_carry_save(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = sweep_carry_save(level2[3], level2[4], level2[5]);
    {level4[0], level4[1]} = sweep_carry_save(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    sweep_reduce = sweep_carry_save(level4[0], level4[1], level4[2]);
  endfunction

  // Bits 9:0 only pass their carry on.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] sweep_saturate(input logic [27:0] sum);
    if (sum[27:25] == 3'b000 || sum[27:25] == 3'b111) begin
      sweep_saturate = sum[25:10];
    end else begin
      sweep_saturate = sum[27] ? 16'h8000 : 16'h7fff;
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        feed_clock;
  logic        partial_clock;
  logic [31:0] sweep_feed;
  logic [17:0] sweep_negated_sine_digits;
  logic [27:0] sweep_partial_i [2];
  logic [27:0] sweep_partial_q [2];
  logic [27:0] sweep_sum_i;
  logic [27:0] sweep_sum_q;
  logic [31:0] sweep_result;

  assign sweep_negated_sine_digits = {sweep_sine_digits[17:6], ~sweep_sine_digits[5:0]};

  che_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (capture_pending[1]),
    .test_enable (test_enable),
    .gated_clk   (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    sweep_feed <= slot_data0;
  end

  che_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    {sweep_partial_i[0], sweep_partial_i[1]} <= sweep_reduce(sweep_feed[31:16], sweep_cosine_digits,
                                                             sweep_feed[15:0], sweep_negated_sine_digits);
    {sweep_partial_q[0], sweep_partial_q[1]} <= sweep_reduce(sweep_feed[31:16], sweep_sine_digits,
                                                             sweep_feed[15:0], sweep_cosine_digits);
  end

  assign sweep_sum_i  = sweep_partial_i[0] + sweep_partial_i[1];
  assign sweep_sum_q  = sweep_partial_q[0] + sweep_partial_q[1];
  assign sweep_result = {sweep_saturate(sweep_sum_i), sweep_saturate(sweep_sum_q)};

  for (genvar entry = 0; entry < SWEEP_DEPTH; entry++) begin : g_result
    logic        result_clock;
    logic [31:0] word;

    che_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (partial_valid & (result_tail == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
      word <= sweep_result;
    end

    assign result_word[entry] = word;
  end

  // CHECKS
  // A sweep keeps pace with the columns. A requested sweep has started before the next symbol begins, and
  // a sweep left from the last symbol has written a column and branch back before the fit reads it again.
  always_ff @(posedge clk) begin
    assert (!(write_valid && queue_count == 2'd2 && !write_go));
    assert (!(replay_request && replays_done));
    if (column_read_first) begin
      assert (!sweep_request);
    end
    if (sweep_running && !sweep_trailing && (live_read || replay_grant)) begin
      assert (fit_reads < {written_column, written_position >= 3'd3});
    end
  end

endmodule
