// stage 6 of the FFT against its copy with mutant 95; peak_beam counts only with peak_valid,
// because the scale unit reads it for nothing else
module mutant_95 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sync,
  input  logic [31:0] in_sample,
  input  logic        in_data,
  input  logic [3:0]  in_beam,
  input  logic [7:0]  in_pattern
);

  logic [31:0] out_sample [2];
  logic        tag_data [2];
  logic [3:0]  tag_beam [2];
  logic [7:0]  tag_pattern [2];
  logic        peak_valid [2];
  logic [3:0]  peak_beam [2];
  logic [3:0]  peak_level [2];
  logic        saturated [2];

  fft_butterfly #(.STAGE(6), .START(8'd253)) golden (
    .clk, .reset_n, .sync, .in_sample, .in_data, .in_beam, .in_pattern,
    .out_sample (out_sample[0]), .tag_data (tag_data[0]), .tag_beam (tag_beam[0]), .tag_pattern (tag_pattern[0]),
    .peak_valid (peak_valid[0]), .peak_beam (peak_beam[0]), .peak_level (peak_level[0]), .saturated (saturated[0]));

  m_fft_butterfly #(.STAGE(6), .START(8'd253)) mutant (
    .clk, .reset_n, .sync, .in_sample, .in_data, .in_beam, .in_pattern,
    .out_sample (out_sample[1]), .tag_data (tag_data[1]), .tag_beam (tag_beam[1]), .tag_pattern (tag_pattern[1]),
    .peak_valid (peak_valid[1]), .peak_beam (peak_beam[1]), .peak_level (peak_level[1]), .saturated (saturated[1]));

  always_comb begin
    assert (out_sample[0] == out_sample[1]);
    assert (tag_data[0] == tag_data[1] && tag_beam[0] == tag_beam[1] && tag_pattern[0] == tag_pattern[1]);
    assert (peak_valid[0] == peak_valid[1] && peak_level[0] == peak_level[1] && saturated[0] == saturated[1]);
    if (peak_valid[0])
      assert (peak_beam[0] == peak_beam[1]);
  end

endmodule
