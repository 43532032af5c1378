// Dual-port view of a 256x32 SRAM macro, read-write port 0 and read port 1, with registered read data.
module che_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,        // registered core reset, selects held off while low
  input  logic        enable0,      // port 0 access in this cycle
  input  logic        write0,       // port 0 write when enabled, else read
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,   // valid from the second cycle after a read, held until the next read
  input  logic        enable1,      // port 1 read in this cycle
  input  logic [7:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_issued0;
  logic        read_issued1;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (~(enable0 & rst_n)),
    .web0   (~write0),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~(enable1 & rst_n)),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    read_issued0 <= enable0 & ~write0;
    read_issued1 <= enable1;
  end

  always_ff @(posedge clk) begin
    if (read_issued0) begin
      read_data0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued1) begin
      read_data1 <= macro_dout1;
    end
  end

endmodule
