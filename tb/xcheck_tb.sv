`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #5.4685 core_clk = ~core_clk;

  initial begin
    #4.321;
    forever #18.5185 ring_clk = ~ring_clk;
  end

  // DUT
  logic        in_valid = 1'b0;
  logic        in_symbol_start = 1'b0;
  logic        in_branch = 1'b0;
  logic [12:0] in_carrier = '0;
  logic [15:0] in_mode = '0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         est_valid;
  wire  [11:0] est_h_i;
  wire  [11:0] est_h_q;
  wire  [9:0]  est_slope_i;
  wire  [9:0]  est_slope_q;
  wire  [12:0] est_carrier;
  wire         est_branch;
  wire         est_fit_order;
  wire         est_ici_order;
  wire  [2:0]  est_doppler_class;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [8:0]  scan_out;

  hagen_che dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .in_valid          (in_valid),
    .in_i              (in_i),
    .in_q              (in_q),
    .in_branch         (in_branch),
    .in_carrier        (in_carrier),
    .in_symbol_start   (in_symbol_start),
    .in_mode           (in_mode),
    .est_valid         (est_valid),
    .est_h_i           (est_h_i),
    .est_h_q           (est_h_q),
    .est_slope_i       (est_slope_i),
    .est_slope_q       (est_slope_q),
    .est_carrier       (est_carrier),
    .est_branch        (est_branch),
    .est_fit_order     (est_fit_order),
    .est_ici_order     (est_ici_order),
    .est_doppler_class (est_doppler_class),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUT CHECK
  bit checking = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int estimates = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ((^{est_valid, est_fit_order, est_ici_order, est_branch, scan_out}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("unknown at %0.1f ns: est_valid %b est_fit_order %b est_ici_order %b est_branch %b scan_out %b",
                   $realtime, est_valid, est_fit_order, est_ici_order, est_branch, scan_out);
        end
      end
      if (est_valid === 1'b1) estimates++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)) begin
      unknowns++;
      if (unknowns <= 10) $display("unknown at %0.1f ns: ring_out_valid %b", $realtime, ring_out_valid);
    end
  end

  // RING FRAMES
  logic [7:0] returned[8];
  int         returned_count;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && returned_count < 8) begin
      returned[returned_count] = ring_out_data;
      returned_count++;
    end
  end

  task automatic send_frame(input logic read, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    logic [7:0] bytes[8];
    bytes[0] = 8'h00;
    bytes[1] = {7'd0, read};
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
    returned_count = 0;
    for (int index = 0; index < 8; index++) begin
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
    end
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    repeat (3) @(posedge ring_clk);
    result = {returned[4], returned[5], returned[6], returned[7]};
  endtask

  // SEQUENCE
  // A 1K PP4 data symbol: 853 carriers, two samples each.
  localparam int KMAX = 852;
  localparam logic [15:0] MODE = 16'h0018;

  initial begin : sequence_main
    logic [31:0] status;
    int polls;

    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    checking = 1'b1;

    // inputs idle after reset
    repeat (200) @(posedge core_clk);

    // ring frames until the core has its register map
    polls = 0;
    status = 32'h1;
    while (status[0] !== 1'b0 && polls < 40) begin
      send_frame(1'b1, 16'h0001, 32'h0, status);
      polls++;
    end
    $display("STATUS %h after %0d reads", status, polls);
    send_frame(1'b0, 16'h0010, 32'h0000_0021, status);
    send_frame(1'b1, 16'h0000, 32'h0, status);
    $display("INFO %h", status);

    // one short symbol on the carrier input
    for (int sample = 0; sample < 2 * (KMAX + 1); sample++) begin
      @(posedge core_clk);
      #0.1;
      in_valid = 1'b1;
      in_symbol_start = sample == 0;
      in_mode = MODE;
      in_branch = sample[0];
      in_carrier = sample / 2;
      in_i = 12'(sample * 37);
      in_q = 12'(-sample * 11);
    end
    @(posedge core_clk);
    #0.1;
    in_valid = 1'b0;
    in_symbol_start = 1'b0;
    repeat (300) @(posedge core_clk);

    $display("%0d core cycles checked, %0d estimates, %0d unknown samples", core_samples, estimates, unknowns);
    if (estimates == 0) $display("no estimate came from the symbol");
    if (status[3:0] !== 4'h6) $display("INFO read back %h", status);
    if (unknowns == 0 && estimates > 0 && status[3:0] === 4'h6) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
