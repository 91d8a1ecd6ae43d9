module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan drives the reset pin directly
  assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
