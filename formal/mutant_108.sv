// the FFT's output stage and the bin power against its copy with mutant 108. The FFT's stages, twiddle
// multipliers and scale unit are cut, so their outputs are free. The ridge unit reads the descriptor only
// with the first sample, so out_frame counts only with out_first. Every register here loads only on step,
// the FFT's through its clock gate, so step is held high and a cycle of the proof is one step.
module mutant_108
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_first,
  input  frame_t      in_frame,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_sample
);

  logic        fft_first;
  frame_t      fft_frame;
  logic [7:0]  fft_index;
  logic [31:0] fft_sample;
  logic        fft_overflow;

  fft256 #(.COEF_WIDTH(14)) fft (
    .clk, .reset_n, .in_first, .in_frame, .in_index, .in_sample,
    .out_first (fft_first), .out_frame (fft_frame), .out_index (fft_index), .out_sample (fft_sample),
    .overflow (fft_overflow));

  logic        out_first [2];
  frame_t      out_frame [2];
  logic [7:0]  out_index [2];
  logic [30:0] out_power [2];

  bin_power golden (
    .clk, .reset_n, .step (1'b1), .in_first (fft_first), .in_frame (fft_frame), .in_index (fft_index),
    .in_sample (fft_sample), .out_first (out_first[0]), .out_frame (out_frame[0]), .out_index (out_index[0]),
    .out_power (out_power[0]));

  m_bin_power mutant (
    .clk, .reset_n, .step (1'b1), .in_first (fft_first), .in_frame (fft_frame), .in_index (fft_index),
    .in_sample (fft_sample), .out_first (out_first[1]), .out_frame (out_frame[1]), .out_index (out_index[1]),
    .out_power (out_power[1]));

  always_comb begin
    assert (out_first[0] == out_first[1] && out_index[0] == out_index[1] && out_power[0] == out_power[1]);
    if (out_first[0])
      assert (out_frame[0] == out_frame[1]);
  end

endmodule
