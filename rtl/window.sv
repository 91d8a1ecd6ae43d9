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

  // coefficient lookup
  logic [17:0] table_value;

  hann_table u_table (
    .index       (in_index),
    .coefficient (table_value)
  );

  logic [17:0] raw;
  logic [31:0] sample_1;
  logic [7:0]  index_1;

  // flush frames multiply zero by zero
  always_ff @(posedge clk) begin
    if (step) begin
      raw <= in_frame.data ? table_value : 18'd0;
      sample_1 <= in_frame.data ? in_sample : 32'd0;
      index_1 <= in_index;
    end
  end

  // rounding to COEF_WIDTH
  logic [COEF_WIDTH-1:0] rounded;

  generate
    if (DROP == 0) begin : g_full_width
      assign rounded = raw;
    end else begin : g_narrow
      logic [18:0]            raw_sum;
      logic [COEF_WIDTH:0]    raw_shifted;

      assign raw_sum = {1'b0, raw} + 19'(1 << (DROP - 1));
      assign raw_shifted = raw_sum[18:DROP];
      assign rounded = raw_shifted[COEF_WIDTH] ? COEF_MAX : raw_shifted[COEF_WIDTH-1:0];
    end
  endgenerate

  logic [COEF_WIDTH-1:0] coefficient;
  logic [31:0]           sample_2;
  logic [7:0]            index_2;

  always_ff @(posedge clk) begin
    if (step) begin
      coefficient <= rounded;
      sample_2 <= sample_1;
      index_2 <= index_1;
    end
  end

  // products
  logic signed [COEF_WIDTH+16:0] product_i;
  logic signed [COEF_WIDTH+16:0] product_q;
  logic [7:0]                    index_3;

  always_ff @(posedge clk) begin
    if (step) begin
      product_i <= $signed(sample_2[15:0]) * $signed({1'b0, coefficient});
      product_q <= $signed(sample_2[31:16]) * $signed({1'b0, coefficient});
      index_3 <= index_2;
    end
  end

  // rounded result always fits 16 bits
  logic signed [COEF_WIDTH+16:0] sum_i;
  logic signed [COEF_WIDTH+16:0] sum_q;

  assign sum_i = product_i + (COEF_WIDTH+17)'(1 << (COEF_WIDTH - 1));
  assign sum_q = product_q + (COEF_WIDTH+17)'(1 << (COEF_WIDTH - 1));

  always_ff @(posedge clk) begin
    if (step) begin
      out_sample <= {sum_q[COEF_WIDTH+15:COEF_WIDTH], sum_i[COEF_WIDTH+15:COEF_WIDTH]};
      out_index <= index_3;
    end
  end

  // descriptor, latency 4 steps
  logic [2:0] first_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_delay <= '0;
      out_first <= 1'b0;
      out_frame <= '0;
    end else if (step) begin
      first_delay <= {first_delay[1:0], in_first};
      out_first <= first_delay[2];
      if (first_delay[2])
        out_frame <= in_frame;
    end
  end

endmodule
