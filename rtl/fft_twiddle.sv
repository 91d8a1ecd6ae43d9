module fft_twiddle #(
  parameter int         STAGE = 2,
  parameter int         COEF_WIDTH = 16,
  parameter logic [7:0] START = 8'd0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sync,
  input  logic [31:0] in_sample,
  input  logic        in_data,
  input  logic [3:0]  in_beam,
  input  logic [7:0]  in_pattern,
  output logic [31:0] out_sample,
  output logic        tag_data,
  output logic [3:0]  tag_beam,
  output logic [7:0]  tag_pattern,
  output logic        saturated
);

  localparam int SHIFT = STAGE - 2;
  localparam int LOW_BITS = 6 - SHIFT;
  localparam logic [7:0] LOW_MASK = 8'((1 << LOW_BITS) - 1);

  // lead runs three positions ahead of the register x, which holds the input of the tick before
  logic [7:0] lead;
  logic [7:0] lead_next;

  assign lead_next = sync ? START + 8'd2 : lead + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      lead <= '0;
    else
      lead <= lead_next;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_data <= 1'b0;
      tag_beam <= '0;
      tag_pattern <= '0;
    end else if (lead_next == 8'd3) begin
      tag_data <= in_data;
      tag_beam <= in_beam;
      tag_pattern <= in_pattern;
    end
  end

  // exponent of the position two ahead of x
  logic [7:0] low;
  logic [1:0] block;
  logic [7:0] exponent_next;
  logic [7:0] exponent;

  assign low = lead & LOW_MASK;
  assign block = lead[LOW_BITS +: 2];
  assign exponent_next = 8'((low * {block[0], block[1]}) << SHIFT);

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
  end

  // table and rounding to COEF_WIDTH, one ahead of x
  logic [17:0]                  cosine_value;
  logic [17:0]                  sine_value;
  logic signed [COEF_WIDTH-1:0] cosine_rounded;
  logic signed [COEF_WIDTH-1:0] sine_rounded;

  twiddle_table u_table (
    .exponent (exponent),
    .cosine   (cosine_value),
    .sine     (sine_value)
  );

  generate
    if (COEF_WIDTH == 18) begin : g_full_width
      assign cosine_rounded = cosine_value;
      assign sine_rounded = sine_value;
    end else begin : g_narrow
      localparam int DROP = 18 - COEF_WIDTH;
      localparam logic signed [18:0] ROUND = 19'(1 << (DROP - 1));

      logic signed [18:0]         cosine_sum;
      logic signed [18:0]         sine_sum;
      logic signed [COEF_WIDTH:0] cosine_shifted;
      logic signed [COEF_WIDTH:0] sine_shifted;

      assign cosine_sum = $signed(cosine_value) + ROUND;
      assign sine_sum = $signed(sine_value) + ROUND;
      assign cosine_shifted = cosine_sum[18:DROP];
      assign sine_shifted = sine_sum[18:DROP];

      // only +2^(W-1) needs the clamp
      assign cosine_rounded = (cosine_shifted[COEF_WIDTH] != cosine_shifted[COEF_WIDTH-1]) ? {1'b0, {(COEF_WIDTH-1){1'b1}}} : cosine_shifted[COEF_WIDTH-1:0];
      assign sine_rounded = (sine_shifted[COEF_WIDTH] != sine_shifted[COEF_WIDTH-1]) ? {1'b0, {(COEF_WIDTH-1){1'b1}}} : sine_shifted[COEF_WIDTH-1:0];
    end
  endgenerate

  logic signed [COEF_WIDTH-1:0] cosine_ahead;
  logic signed [COEF_WIDTH-1:0] sine_ahead;
  logic                         trivial_ahead;

  always_ff @(posedge clk) begin
    cosine_ahead <= cosine_rounded;
    sine_ahead <= sine_rounded;
    trivial_ahead <= exponent == 8'd0;
  end

  // three products: c (a + b), b (s - c) and a (c + s)
  // the products are registered before they are summed, so the multiply and the sum
  // each take one tick and the latency stays three ticks
  localparam logic signed [COEF_WIDTH+16:0] HALF = (COEF_WIDTH+17)'(1 << (COEF_WIDTH - 2));

  logic signed [16:0]            in_sum;
  logic signed [COEF_WIDTH:0]    ahead_less;
  logic signed [COEF_WIDTH:0]    ahead_plus;
  logic signed [COEF_WIDTH+16:0] shared;
  logic signed [COEF_WIDTH+16:0] real_product;
  logic signed [COEF_WIDTH+16:0] imaginary_product;
  logic                          coefficient_trivial;
  logic [31:0]                   x;

  assign in_sum = $signed(in_sample[15:0]) + $signed(in_sample[31:16]);
  assign ahead_less = sine_ahead - cosine_ahead;
  assign ahead_plus = sine_ahead + cosine_ahead;

  always_ff @(posedge clk) begin
    shared <= in_sum * cosine_ahead;
    real_product <= $signed(in_sample[31:16]) * ahead_less;
    imaginary_product <= $signed(in_sample[15:0]) * ahead_plus;
    coefficient_trivial <= trivial_ahead;
    x <= in_sample;
  end

  logic signed [COEF_WIDTH+16:0] real_sum;
  logic signed [COEF_WIDTH+16:0] imaginary_sum;
  logic signed [17:0]            real_shifted;
  logic signed [17:0]            imaginary_shifted;
  logic [31:0]                   x_product;
  logic                          product_trivial;
  logic                          product_data;

  assign real_sum = shared + real_product + HALF;
  assign imaginary_sum = shared - imaginary_product + HALF;

  always_ff @(posedge clk) begin
    real_shifted <= real_sum[COEF_WIDTH+16:COEF_WIDTH-1];
    imaginary_shifted <= imaginary_sum[COEF_WIDTH+16:COEF_WIDTH-1];
    x_product <= x;
    product_trivial <= coefficient_trivial;
  end

  // saturation, latency 3 ticks
  logic        real_clip;
  logic        imaginary_clip;
  logic [15:0] real_part;
  logic [15:0] imaginary_part;

  assign real_clip = real_shifted[17:15] != 3'b000 && real_shifted[17:15] != 3'b111;
  assign imaginary_clip = imaginary_shifted[17:15] != 3'b000 && imaginary_shifted[17:15] != 3'b111;
  assign real_part = real_clip ? (real_shifted[17] ? 16'h8000 : 16'h7fff) : real_shifted[15:0];
  assign imaginary_part = imaginary_clip ? (imaginary_shifted[17] ? 16'h8000 : 16'h7fff) : imaginary_shifted[15:0];

  always_ff @(posedge clk) begin
    out_sample <= product_trivial ? x_product : {imaginary_part, real_part};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_data <= 1'b0;
      saturated <= 1'b0;
    end else begin
      product_data <= tag_data;
      saturated <= product_data && !product_trivial && (real_clip || imaginary_clip);
    end
  end

endmodule
