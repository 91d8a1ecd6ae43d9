module window
  import dfb_pkg::*;
#(
  parameter int COEF_WIDTH = 16
) (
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
  output logic [31:0] out_sample
);

  localparam int DROP = 18 - COEF_WIDTH;
  localparam logic [COEF_WIDTH-1:0] COEF_MAX = '1;

  // coefficient lookup and rounding to COEF_WIDTH
  logic [17:0]           table_value;
  logic [COEF_WIDTH-1:0] rounded;

  hann_table u_table (
    .index       (in_index),
    .coefficient (table_value)
  );

  generate
    if (DROP == 0) begin : g_full_width
      assign rounded = table_value;
    end else begin : g_narrow
      logic [18:0]         table_sum;
      logic [COEF_WIDTH:0] table_shifted;

      assign table_sum = {1'b0, table_value} + 19'(1 << (DROP - 1));
      assign table_shifted = table_sum[18:DROP];
      assign rounded = table_shifted[COEF_WIDTH] ? COEF_MAX : table_shifted[COEF_WIDTH-1:0];
    end
  endgenerate

  // flush frames multiply zero by zero
  logic [COEF_WIDTH-1:0] coefficient;
  logic [31:0]           sample;
  logic [7:0]            index;

  always_ff @(posedge clk) begin
    if (step) begin
      coefficient <= in_frame.data ? rounded : '0;
      sample <= in_frame.data ? in_sample : 32'd0;
      index <= in_index;
    end
  end

  // rounded products always fit 16 bits
  localparam logic signed [COEF_WIDTH+16:0] HALF = (COEF_WIDTH+17)'(1 << (COEF_WIDTH - 1));

  logic signed [COEF_WIDTH+16:0] product_i;
  logic signed [COEF_WIDTH+16:0] product_q;

  assign product_i = $signed(sample[15:0]) * $signed({1'b0, coefficient}) + HALF;
  assign product_q = $signed(sample[31:16]) * $signed({1'b0, coefficient}) + HALF;

  always_ff @(posedge clk) begin
    if (step) begin
      out_sample <= {product_q[COEF_WIDTH+15:COEF_WIDTH], product_i[COEF_WIDTH+15:COEF_WIDTH]};
      out_index <= index;
    end
  end

  // descriptor, latency 2 steps
  logic first;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first <= 1'b0;
      out_first <= 1'b0;
      out_frame <= '0;
    end else if (step) begin
      first <= in_first;
      out_first <= first;
      if (first)
        out_frame <= in_frame;
    end
  end

endmodule
