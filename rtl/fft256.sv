module fft256
  import dfb_pkg::*;
#(
  parameter int COEF_WIDTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_first,
  input  frame_t      in_frame,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_sample,
  output logic        out_first,
  output frame_t      out_frame,
  output logic [7:0]  out_index,
  output logic [31:0] out_sample,
  output logic        overflow
);

  // ticks from stage 1 taking position 0 at its input to each block taking it
  localparam int OFFSET_1 = 0;
  localparam int OFFSET_2 = OFFSET_1 + 128 + 1;
  localparam int OFFSET_TWIDDLE_2 = OFFSET_2 + 64 + 1;
  localparam int OFFSET_3 = OFFSET_TWIDDLE_2 + 3;
  localparam int OFFSET_4 = OFFSET_3 + 32 + 1;
  localparam int OFFSET_TWIDDLE_4 = OFFSET_4 + 16 + 1;
  localparam int OFFSET_5 = OFFSET_TWIDDLE_4 + 3;
  localparam int OFFSET_6 = OFFSET_5 + 8 + 1;
  localparam int OFFSET_TWIDDLE_6 = OFFSET_6 + 4 + 1;
  localparam int OFFSET_7 = OFFSET_TWIDDLE_6 + 3;
  localparam int OFFSET_8 = OFFSET_7 + 2 + 1;
  localparam int OFFSET_OUT = OFFSET_8 + 1 + 1;

  // stage 1 takes its tag once the scale pattern is decided
  localparam logic [7:0] STAGE_1_TAG_POSITION = 8'd32;

  // input register, flush frames enter as zeros
  logic [31:0] stage_in;

  always_ff @(posedge clk) begin
    stage_in <= in_frame.data ? in_sample : 32'd0;
  end

  // block floating point
  logic       entry_data;
  logic [3:0] entry_beam;
  logic [7:0] entry_pattern;
  logic [3:0] entry_exponent;

  logic [7:0]      peak_valid;
  logic [7:0][3:0] peak_beam;
  logic [7:0][3:0] peak_level;

  fft_scale u_scale (
    .clk         (clk),
    .reset_n     (reset_n),
    .in_first    (in_first),
    .in_data     (in_frame.data),
    .in_beam     (in_frame.beam),
    .peak_valid  (peak_valid),
    .peak_beam   (peak_beam),
    .peak_level  (peak_level),
    .entry_data  (entry_data),
    .entry_beam  (entry_beam),
    .pattern     (entry_pattern),
    .exponent    (entry_exponent)
  );

  // stages and twiddles
  logic [31:0] stage_out [1:8];
  logic        stage_data [1:8];
  logic [3:0]  stage_beam [1:8];
  logic [7:0]  stage_pattern [1:8];
  logic        stage_saturated [1:8];

  logic [31:0] twiddle_out [1:3];
  logic        twiddle_data [1:3];
  logic [3:0]  twiddle_beam [1:3];
  logic [7:0]  twiddle_pattern [1:3];
  logic        twiddle_saturated [1:3];

  fft_butterfly #(
    .STAGE        (1),
    .START        (8'(-OFFSET_1)),
    .TAG_POSITION (STAGE_1_TAG_POSITION)
  ) u_stage_1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_in),
    .in_data     (entry_data),
    .in_beam     (entry_beam),
    .in_pattern  (entry_pattern),
    .out_sample  (stage_out[1]),
    .tag_data    (stage_data[1]),
    .tag_beam    (stage_beam[1]),
    .tag_pattern (stage_pattern[1]),
    .peak_valid  (peak_valid[0]),
    .peak_beam   (peak_beam[0]),
    .peak_level  (peak_level[0]),
    .saturated   (stage_saturated[1])
  );

  fft_butterfly #(
    .STAGE (2),
    .START (8'(-OFFSET_2))
  ) u_stage_2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[1]),
    .in_data     (stage_data[1]),
    .in_beam     (stage_beam[1]),
    .in_pattern  (stage_pattern[1]),
    .out_sample  (stage_out[2]),
    .tag_data    (stage_data[2]),
    .tag_beam    (stage_beam[2]),
    .tag_pattern (stage_pattern[2]),
    .peak_valid  (peak_valid[1]),
    .peak_beam   (peak_beam[1]),
    .peak_level  (peak_level[1]),
    .saturated   (stage_saturated[2])
  );

  fft_twiddle #(
    .STAGE      (2),
    .COEF_WIDTH (COEF_WIDTH),
    .START      (8'(-OFFSET_TWIDDLE_2))
  ) u_twiddle_2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[2]),
    .in_data     (stage_data[2]),
    .in_beam     (stage_beam[2]),
    .in_pattern  (stage_pattern[2]),
    .out_sample  (twiddle_out[1]),
    .tag_data    (twiddle_data[1]),
    .tag_beam    (twiddle_beam[1]),
    .tag_pattern (twiddle_pattern[1]),
    .saturated   (twiddle_saturated[1])
  );

  fft_butterfly #(
    .STAGE (3),
    .START (8'(-OFFSET_3))
  ) u_stage_3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (twiddle_out[1]),
    .in_data     (twiddle_data[1]),
    .in_beam     (twiddle_beam[1]),
    .in_pattern  (twiddle_pattern[1]),
    .out_sample  (stage_out[3]),
    .tag_data    (stage_data[3]),
    .tag_beam    (stage_beam[3]),
    .tag_pattern (stage_pattern[3]),
    .peak_valid  (peak_valid[2]),
    .peak_beam   (peak_beam[2]),
    .peak_level  (peak_level[2]),
    .saturated   (stage_saturated[3])
  );

  fft_butterfly #(
    .STAGE (4),
    .START (8'(-OFFSET_4))
  ) u_stage_4 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[3]),
    .in_data     (stage_data[3]),
    .in_beam     (stage_beam[3]),
    .in_pattern  (stage_pattern[3]),
    .out_sample  (stage_out[4]),
    .tag_data    (stage_data[4]),
    .tag_beam    (stage_beam[4]),
    .tag_pattern (stage_pattern[4]),
    .peak_valid  (peak_valid[3]),
    .peak_beam   (peak_beam[3]),
    .peak_level  (peak_level[3]),
    .saturated   (stage_saturated[4])
  );

  fft_twiddle #(
    .STAGE      (4),
    .COEF_WIDTH (COEF_WIDTH),
    .START      (8'(-OFFSET_TWIDDLE_4))
  ) u_twiddle_4 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[4]),
    .in_data     (stage_data[4]),
    .in_beam     (stage_beam[4]),
    .in_pattern  (stage_pattern[4]),
    .out_sample  (twiddle_out[2]),
    .tag_data    (twiddle_data[2]),
    .tag_beam    (twiddle_beam[2]),
    .tag_pattern (twiddle_pattern[2]),
    .saturated   (twiddle_saturated[2])
  );

  fft_butterfly #(
    .STAGE (5),
    .START (8'(-OFFSET_5))
  ) u_stage_5 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (twiddle_out[2]),
    .in_data     (twiddle_data[2]),
    .in_beam     (twiddle_beam[2]),
    .in_pattern  (twiddle_pattern[2]),
    .out_sample  (stage_out[5]),
    .tag_data    (stage_data[5]),
    .tag_beam    (stage_beam[5]),
    .tag_pattern (stage_pattern[5]),
    .peak_valid  (peak_valid[4]),
    .peak_beam   (peak_beam[4]),
    .peak_level  (peak_level[4]),
    .saturated   (stage_saturated[5])
  );

  fft_butterfly #(
    .STAGE (6),
    .START (8'(-OFFSET_6))
  ) u_stage_6 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[5]),
    .in_data     (stage_data[5]),
    .in_beam     (stage_beam[5]),
    .in_pattern  (stage_pattern[5]),
    .out_sample  (stage_out[6]),
    .tag_data    (stage_data[6]),
    .tag_beam    (stage_beam[6]),
    .tag_pattern (stage_pattern[6]),
    .peak_valid  (peak_valid[5]),
    .peak_beam   (peak_beam[5]),
    .peak_level  (peak_level[5]),
    .saturated   (stage_saturated[6])
  );

  fft_twiddle #(
    .STAGE      (6),
    .COEF_WIDTH (COEF_WIDTH),
    .START      (8'(-OFFSET_TWIDDLE_6))
  ) u_twiddle_6 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[6]),
    .in_data     (stage_data[6]),
    .in_beam     (stage_beam[6]),
    .in_pattern  (stage_pattern[6]),
    .out_sample  (twiddle_out[3]),
    .tag_data    (twiddle_data[3]),
    .tag_beam    (twiddle_beam[3]),
    .tag_pattern (twiddle_pattern[3]),
    .saturated   (twiddle_saturated[3])
  );

  fft_butterfly #(
    .STAGE (7),
    .START (8'(-OFFSET_7))
  ) u_stage_7 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (twiddle_out[3]),
    .in_data     (twiddle_data[3]),
    .in_beam     (twiddle_beam[3]),
    .in_pattern  (twiddle_pattern[3]),
    .out_sample  (stage_out[7]),
    .tag_data    (stage_data[7]),
    .tag_beam    (stage_beam[7]),
    .tag_pattern (stage_pattern[7]),
    .peak_valid  (peak_valid[6]),
    .peak_beam   (peak_beam[6]),
    .peak_level  (peak_level[6]),
    .saturated   (stage_saturated[7])
  );

  fft_butterfly #(
    .STAGE (8),
    .START (8'(-OFFSET_8))
  ) u_stage_8 (
    .clk         (clk),
    .reset_n     (reset_n),
    .sync        (in_first),
    .in_sample   (stage_out[7]),
    .in_data     (stage_data[7]),
    .in_beam     (stage_beam[7]),
    .in_pattern  (stage_pattern[7]),
    .out_sample  (stage_out[8]),
    .tag_data    (stage_data[8]),
    .tag_beam    (stage_beam[8]),
    .tag_pattern (stage_pattern[8]),
    .peak_valid  (peak_valid[7]),
    .peak_beam   (peak_beam[7]),
    .peak_level  (peak_level[7]),
    .saturated   (stage_saturated[8])
  );

  // descriptor queue
  // a frame leaves 273 ticks after it enters, so at most two are in flight
  // and the one leaving is always the one before the newest
  frame_t pending;
  frame_t decided;
  frame_t flight;
  logic   pending_valid;
  logic   flight_valid;

  always_comb begin
    decided = pending;
    decided.exponent = entry_exponent;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      flight <= '0;
      pending_valid <= 1'b0;
      flight_valid <= 1'b0;
    end else if (in_first) begin
      pending <= in_frame;
      flight <= decided;
      pending_valid <= 1'b1;
      flight_valid <= pending_valid;
    end
  end

  // output position, latency 273 ticks
  // no first leaves before a real frame, as the pipeline holds only junk after reset
  logic [7:0] out_position_next;

  assign out_position_next = in_first ? 8'(-OFFSET_OUT) : out_index + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_index <= '0;
      out_first <= 1'b0;
      out_frame <= '0;
    end else begin
      out_index <= out_position_next;
      out_first <= flight_valid && out_position_next == 8'd0;
      if (out_position_next == 8'd0)
        out_frame <= flight;
    end
  end

  // flush and junk frames leave as zeros
  assign out_sample = out_frame.data ? stage_out[8] : 32'd0;

  // saturation anywhere in the last tick, each block keeps its own flag register
  always_comb begin
    overflow = 1'b0;
    for (int k = 1; k <= 8; k++)
      overflow = overflow | stage_saturated[k];
    for (int k = 1; k <= 3; k++)
      overflow = overflow | twiddle_saturated[k];
  end

endmodule
