module bin_power
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        step,
  input  logic        in_first,
  input  frame_t      in_frame,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_sample,
  output logic        out_first,
  output frame_t      out_frame,
  output logic [7:0]  out_index,
  output logic [30:0] out_power
);

  // squares
  logic signed [31:0] full_i;
  logic signed [31:0] full_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic [7:0]         index_1;

  assign full_i = $signed(in_sample[15:0]) * $signed(in_sample[15:0]);
  assign full_q = $signed(in_sample[31:16]) * $signed(in_sample[31:16]);

  always_ff @(posedge clk) begin
    if (step) begin
      square_i <= full_i[30:0];
      square_q <= full_q[30:0];
      index_1 <= in_index;
    end
  end

  // only I = Q = -32768 reaches 2^31
  logic [31:0] sum;

  assign sum = {1'b0, square_i} + {1'b0, square_q};

  always_ff @(posedge clk) begin
    if (step) begin
      out_power <= sum[31] ? 31'h7fffffff : sum[30:0];
      out_index <= index_1;
    end
  end

  // descriptor, latency 2 steps
  logic first_1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_1 <= 1'b0;
      out_first <= 1'b0;
      out_frame <= '0;
    end else if (step) begin
      first_1 <= in_first;
      out_first <= first_1;
      if (first_1)
        out_frame <= in_frame;
    end
  end

endmodule
