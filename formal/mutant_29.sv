// the FFT against its copy with mutant 29, the four delay macros cut. Both copies' macros see the same
// pins, which the proof asserts, so they return the same words, which it assumes
module mutant_29
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_first,
  input  frame_t      in_frame,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_sample
);

  logic        out_first [2];
  frame_t      out_frame [2];
  logic [7:0]  out_index [2];
  logic [31:0] out_sample [2];
  logic        overflow [2];

  fft256 #(.COEF_WIDTH(14)) golden (
    .clk, .reset_n, .in_first, .in_frame, .in_index, .in_sample,
    .out_first (out_first[0]), .out_frame (out_frame[0]), .out_index (out_index[0]), .out_sample (out_sample[0]),
    .overflow (overflow[0]));

  m_fft256 #(.COEF_WIDTH(14)) mutant (
    .clk, .reset_n, .in_first, .in_frame, .in_index, .in_sample,
    .out_first (out_first[1]), .out_frame (out_frame[1]), .out_index (out_index[1]), .out_sample (out_sample[1]),
    .overflow (overflow[1]));

  logic [78:0] pins_128 [2];
  logic [78:0] pins_64 [2];
  logic [63:0] words_128 [2];
  logic [63:0] words_64 [2];

  assign pins_128[0] = {golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.enable,
                        golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.write,
                        golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.read,
                        golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.address,
                        golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.write_data};
  assign pins_128[1] = {mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.enable,
                        mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.write,
                        mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.read,
                        mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.address,
                        mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.write_data};
  assign pins_64[0] = {golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.enable,
                       golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.write,
                       golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.read,
                       golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.address,
                       golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.write_data};
  assign pins_64[1] = {mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.enable,
                       mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.write,
                       mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.read,
                       mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.address,
                       mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.write_data};
  assign words_128[0] = golden.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.read_data;
  assign words_128[1] = mutant.u_stage_1.g_delay_sram.u_delay.g_128.u_delay_128.read_data;
  assign words_64[0] = golden.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.read_data;
  assign words_64[1] = mutant.u_stage_2.g_delay_sram.u_delay.g_64.u_delay_64.read_data;

  always_comb begin
    assume (words_128[0] == words_128[1] && words_64[0] == words_64[1]);
    assert (pins_128[0] == pins_128[1] && pins_64[0] == pins_64[1]);
    assert (out_first[0] == out_first[1] && out_frame[0] == out_frame[1] && out_index[0] == out_index[1]);
    assert (out_sample[0] == out_sample[1] && overflow[0] == overflow[1]);
  end

endmodule
