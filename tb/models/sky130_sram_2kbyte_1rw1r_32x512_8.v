module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input         clk0;
  input         csb0;    // active low
  input         web0;    // active low
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;    // active low
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg [31:0] dout0;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  reg [31:0] dout1;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // PORT 0
  // Writes are nonblocking so that a port 1 read at the same edge returns the old word.
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // PORT 1
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

  // PIN TIMING
  // The macro latches its pins at the rising edge, so a pin that moves between edges could break setup or
  // hold on silicon. In the zero-delay bench a flop changes in the time step of its edge, so any other time is
  // an error. A change is judged at the next edge, because in the edge's time step it may be seen before the
  // edge itself. Nothing is judged before a port's first edge, when the macro holds nothing yet. Yosys reads
  // this file for its ports only, and its Verilog parser takes neither realtime variables nor $error.
`ifndef SYNTHESIS
  reg      port0_clocked = 1'b0;
  reg      port0_moved = 1'b0;
  realtime port0_edge_time = 0.0;
  realtime port0_move_time = 0.0;
  reg      port1_clocked = 1'b0;
  reg      port1_moved = 1'b0;
  realtime port1_edge_time = 0.0;
  realtime port1_move_time = 0.0;

  always @(csb0 or web0 or wmask0 or addr0 or din0) begin
    if (port0_clocked && !port0_moved && $realtime != port0_edge_time) begin
      port0_moved = 1'b1;
      port0_move_time = $realtime;
    end
  end

  always @(posedge clk0) begin
    if (port0_moved && port0_move_time != $realtime) begin
      $error("%m: a port 0 pin moved at %0.3f ns, between rising edges of clk0", port0_move_time);
    end
    port0_moved = 1'b0;
    port0_clocked = 1'b1;
    port0_edge_time = $realtime;
  end

  always @(csb1 or addr1) begin
    if (port1_clocked && !port1_moved && $realtime != port1_edge_time) begin
      port1_moved = 1'b1;
      port1_move_time = $realtime;
    end
  end

  always @(posedge clk1) begin
    if (port1_moved && port1_move_time != $realtime) begin
      $error("%m: a port 1 pin moved at %0.3f ns, between rising edges of clk1", port1_move_time);
    end
    port1_moved = 1'b0;
    port1_clocked = 1'b1;
    port1_edge_time = $realtime;
  end
`endif

endmodule
