// Reset synchronizer with asynchronous assertion and a two-flop release, bypassed in test mode.
module che_reset_sync (
  input  logic clk,
  input  logic rst_n_in,     // asynchronous, active low
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_edge,   // asserted at the first clk edge after rst_n_in falls, released a cycle after rst_n_out
  output logic rst_n_entry   // asserted at the first clk edge after rst_n_in falls, released with rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic edge_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // No reset here, so that this copy falls only at a clock edge. It samples the second stage, since the first
  // stage of a synchronizer must feed nothing but the second, and is released one cycle after it.
  always_ff @(posedge clk) begin
    edge_stage <= second_stage;
  end

  // The entry copy stays high while the second stage falls between edges and goes low with the edge stage. A
  // new assertion within a cycle of a release can pass through at once, but then no register has left its
  // reset value yet. Scan controls every reset from the port, so the synchronizer is bypassed in test mode.
  assign rst_n_out   = scan_mode ? rst_n_in : second_stage;
  assign rst_n_edge  = scan_mode ? rst_n_in : edge_stage;
  assign rst_n_entry = scan_mode ? rst_n_in : second_stage | edge_stage;

endmodule
