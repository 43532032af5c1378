// Fit and ICI orders of each symbol, taken from the Doppler class at the symbol start.
module che_order_select (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_accept,
  input  logic [2:0] doppler_class,
  input  logic [2:0] fit_threshold,
  input  logic [2:0] ici_threshold,
  output logic       fit_order,
  output logic       ici_order
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_order <= 1'b0;
      ici_order <= 1'b0;
    end else if (start_accept) begin
      fit_order <= doppler_class >= fit_threshold;
      ici_order <= doppler_class >= ici_threshold;
    end
  end

endmodule
