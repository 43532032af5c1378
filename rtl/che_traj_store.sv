// Trajectory store: seven banks holding three observations per column and branch.
module che_traj_store #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,              // registered core reset, falls only at a clock edge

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
    read_bank_delayed[0]    <= live_read ? live_bank : replay_bank;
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

  assign read_mask = (live_mask & {7{live_read}}) | (replay_mask & {7{replay_grant}});

  // BANKS
  logic [8:0]  bank_address [7];
  logic [31:0] bank_data [7];

  always_comb begin
    for (int bank = 0; bank < 7; bank++) begin
      if (write_mask[bank]) begin
        bank_address[bank] = queue_address[0];
      end else if (live_read) begin
        bank_address[bank] = live_bank_address[bank];
      end else begin
        bank_address[bank] = replay_bank_address[bank];
      end
    end
  end

  che_sram_512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[0] | write_mask[0]),
    .write      (write_mask[0]),
    .address    (bank_address[0]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[0])
  );

  che_sram_512x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[1] | write_mask[1]),
    .write      (write_mask[1]),
    .address    (bank_address[1]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[1])
  );

  che_sram_512x32 u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[2] | write_mask[2]),
    .write      (write_mask[2]),
    .address    (bank_address[2]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[2])
  );

  che_sram_512x32 u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[3] | write_mask[3]),
    .write      (write_mask[3]),
    .address    (bank_address[3]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[3])
  );

  che_sram_512x32 u_bank4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[4] | write_mask[4]),
    .write      (write_mask[4]),
    .address    (bank_address[4]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[4])
  );

  che_sram_512x32 u_bank5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[5] | write_mask[5]),
    .write      (write_mask[5]),
    .address    (bank_address[5]),
    .write_data (queue_data[0]),
    .read_data  (bank_data[5])
  );

  che_sram_512x32 u_bank6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (read_mask[6] | write_mask[6]),
    .write      (write_mask[6]),
    .address    (bank_address[6]),
    .write_data (queue_data[0]),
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

  // CHECKS
  always_ff @(posedge clk) begin
    assert (!(write_valid && queue_count == 2'd2 && !write_go));
  end

endmodule
