// Single-port view of a 512x32 SRAM macro with its read data registered beside the macro.
module che_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,       // registered core reset, select held off while low
  input  logic        enable,      // access in this cycle
  input  logic        write,       // write when enabled, else read
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data    // valid from the second cycle after a read, held until the next read
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_issued;

  // MACRO
  // Port 1 is not used, so its select is tied off and its address tied low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~(enable & rst_n)),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout1)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_dout0;
    end
  end

endmodule
