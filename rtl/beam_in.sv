module beam_in (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        beam_valid,
  input  logic        beam_ready,
  input  logic [31:0] beam_data,
  output logic        pair_valid,
  output logic [63:0] pair_data
);

  logic accept;
  logic odd;

  assign accept = beam_valid && beam_ready;

  // beam parity and pair strobe
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      odd <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= accept && odd;
      if (accept) begin
        odd <= !odd;
      end
    end
  end

  // port register, one half per beam
  always_ff @(posedge clk) begin
    if (accept && !odd) begin
      pair_data[31:0] <= beam_data;
    end
    if (accept && odd) begin
      pair_data[63:32] <= beam_data;
    end
  end

endmodule
