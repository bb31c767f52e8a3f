// Reset synchronizer, assertion and release both synchronous
module sod_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  always_ff @(posedge clk) begin
    meta      <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
