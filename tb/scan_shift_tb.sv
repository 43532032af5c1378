`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD = 20.0;   // 25 MHz shift clocks

  // CLOCKS AND SCAN PORTS
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // DUT
  // Functional inputs are held low, since every flop takes its scan input while scan_en is high.
  hagen_che dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .in_valid          (1'b0),
    .in_i              (12'd0),
    .in_q              (12'd0),
    .in_branch         (1'b0),
    .in_carrier        (13'd0),
    .in_symbol_start   (1'b0),
    .in_mode           (16'd0),
    .est_valid         (),
    .est_h_i           (),
    .est_h_q           (),
    .est_slope_i       (),
    .est_slope_q       (),
    .est_carrier       (),
    .est_branch        (),
    .est_fit_order     (),
    .est_ici_order     (),
    .est_doppler_class (),
    .ring_clk          (ring_clk),
    .ring_rst_n        (1'b1),
    .ring_in_valid     (1'b0),
    .ring_in_data      (8'd0),
    .ring_out_valid    (),
    .ring_out_data     (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // PATTERN
  logic [8:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      dump_file;
  int         cycles;
  int         dump;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN SHIFT ERROR: +pattern, +dump and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT ERROR: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $display("SCAN SHIFT ERROR: cannot write %s", dump_file);
      $finish;
    end

    // SHIFT
    // Each scan output is sampled 1 ns before the rising edge, after the unit delay of the last flop
    // and the zero-delay buffers behind it have settled.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD - 1.0);
      $fdisplay(dump, "%b", scan_out);
      #1.0;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fdisplay(dump, "done %0d", cycles);
    $fclose(dump);
    $finish;
  end

endmodule
