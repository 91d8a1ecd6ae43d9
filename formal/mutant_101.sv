// stage 2, its twiddle multiplier and stage 3 of the FFT, the twiddle and stage 3 against their copies with
// mutant 101; stage 2 is shared and its delay macro cut, so its samples are free and only its tag timing holds.
// The twiddle's tag_beam goes to stage 3 alone, so it counts through stage 3's outputs
module mutant_101 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sync,
  input  logic [31:0] in_sample,
  input  logic        in_data,
  input  logic [3:0]  in_beam,
  input  logic [7:0]  in_pattern
);

  logic [31:0] stage_2_sample;
  logic        stage_2_data;
  logic [3:0]  stage_2_beam;
  logic [7:0]  stage_2_pattern;
  logic        stage_2_peak_valid;
  logic [3:0]  stage_2_peak_beam;
  logic [3:0]  stage_2_peak_level;
  logic        stage_2_saturated;

  fft_butterfly #(.STAGE(2), .START(8'd127)) stage_2 (
    .clk, .reset_n, .sync, .in_sample, .in_data, .in_beam, .in_pattern,
    .out_sample (stage_2_sample), .tag_data (stage_2_data), .tag_beam (stage_2_beam), .tag_pattern (stage_2_pattern),
    .peak_valid (stage_2_peak_valid), .peak_beam (stage_2_peak_beam), .peak_level (stage_2_peak_level),
    .saturated (stage_2_saturated));

  logic [31:0] twiddle_sample [2];
  logic        twiddle_data [2];
  logic [3:0]  twiddle_beam [2];
  logic [7:0]  twiddle_pattern [2];
  logic        twiddle_saturated [2];

  fft_twiddle #(.STAGE(2), .COEF_WIDTH(14), .START(8'd62)) golden_twiddle (
    .clk, .reset_n, .sync, .in_sample (stage_2_sample), .in_data (stage_2_data), .in_beam (stage_2_beam),
    .in_pattern (stage_2_pattern), .out_sample (twiddle_sample[0]), .tag_data (twiddle_data[0]),
    .tag_beam (twiddle_beam[0]), .tag_pattern (twiddle_pattern[0]), .saturated (twiddle_saturated[0]));

  m_fft_twiddle #(.STAGE(2), .COEF_WIDTH(14), .START(8'd62)) mutant_twiddle (
    .clk, .reset_n, .sync, .in_sample (stage_2_sample), .in_data (stage_2_data), .in_beam (stage_2_beam),
    .in_pattern (stage_2_pattern), .out_sample (twiddle_sample[1]), .tag_data (twiddle_data[1]),
    .tag_beam (twiddle_beam[1]), .tag_pattern (twiddle_pattern[1]), .saturated (twiddle_saturated[1]));

  logic [31:0] out_sample [2];
  logic        tag_data [2];
  logic [3:0]  tag_beam [2];
  logic [7:0]  tag_pattern [2];
  logic        peak_valid [2];
  logic [3:0]  peak_beam [2];
  logic [3:0]  peak_level [2];
  logic        saturated [2];

  fft_butterfly #(.STAGE(3), .START(8'd59)) golden_stage_3 (
    .clk, .reset_n, .sync, .in_sample (twiddle_sample[0]), .in_data (twiddle_data[0]), .in_beam (twiddle_beam[0]),
    .in_pattern (twiddle_pattern[0]),
    .out_sample (out_sample[0]), .tag_data (tag_data[0]), .tag_beam (tag_beam[0]), .tag_pattern (tag_pattern[0]),
    .peak_valid (peak_valid[0]), .peak_beam (peak_beam[0]), .peak_level (peak_level[0]), .saturated (saturated[0]));

  m_fft_butterfly #(.STAGE(3), .START(8'd59)) mutant_stage_3 (
    .clk, .reset_n, .sync, .in_sample (twiddle_sample[1]), .in_data (twiddle_data[1]), .in_beam (twiddle_beam[1]),
    .in_pattern (twiddle_pattern[1]),
    .out_sample (out_sample[1]), .tag_data (tag_data[1]), .tag_beam (tag_beam[1]), .tag_pattern (tag_pattern[1]),
    .peak_valid (peak_valid[1]), .peak_beam (peak_beam[1]), .peak_level (peak_level[1]), .saturated (saturated[1]));

  always_comb begin
    assert (twiddle_sample[0] == twiddle_sample[1] && twiddle_data[0] == twiddle_data[1]);
    assert (twiddle_pattern[0] == twiddle_pattern[1] && twiddle_saturated[0] == twiddle_saturated[1]);
    assert (out_sample[0] == out_sample[1]);
    assert (tag_data[0] == tag_data[1] && tag_beam[0] == tag_beam[1] && tag_pattern[0] == tag_pattern[1]);
    assert (peak_valid[0] == peak_valid[1] && peak_beam[0] == peak_beam[1] && peak_level[0] == peak_level[1]);
    assert (saturated[0] == saturated[1]);
  end

endmodule
