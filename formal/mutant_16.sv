// the 64-sample FFT delay against its copy with mutant 16, the macro cut. The macro's model accesses the
// array only with A_MEN and one of A_WEN or A_REN high, so what counts at its pins is each access with its
// address and data. Both macros start alike and return the same words while they see the same accesses,
// which the proof assumes and then asserts
module mutant_16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  position,
  input  logic [7:0]  position_next,
  input  logic [31:0] delay_in
);

  logic [31:0] delay_out [2];

  fft_delay_sram #(.DEPTH(64)) golden (
    .clk, .reset_n, .position, .position_next, .delay_in, .delay_out (delay_out[0]));

  m_fft_delay_sram #(.DEPTH(64)) mutant (
    .clk, .reset_n, .position, .position_next, .delay_in, .delay_out (delay_out[1]));

  logic        enable [2];
  logic        write [2];
  logic        read [2];
  logic [5:0]  address [2];
  logic [63:0] write_data [2];
  logic [63:0] read_data [2];

  assign enable[0] = golden.g_64.u_delay_64.enable;
  assign write[0] = golden.g_64.u_delay_64.write;
  assign read[0] = golden.g_64.u_delay_64.read;
  assign address[0] = golden.g_64.u_delay_64.address;
  assign write_data[0] = golden.g_64.u_delay_64.write_data;
  assign read_data[0] = golden.g_64.u_delay_64.read_data;
  assign enable[1] = mutant.g_64.u_delay_64.enable;
  assign write[1] = mutant.g_64.u_delay_64.write;
  assign read[1] = mutant.g_64.u_delay_64.read;
  assign address[1] = mutant.g_64.u_delay_64.address;
  assign write_data[1] = mutant.g_64.u_delay_64.write_data;
  assign read_data[1] = mutant.g_64.u_delay_64.read_data;

  always_comb begin
    assume (read_data[0] == read_data[1]);
    assert (delay_out[0] == delay_out[1]);
    assert ((enable[0] && write[0]) == (enable[1] && write[1]));
    assert ((enable[0] && read[0]) == (enable[1] && read[1]));
    if (enable[0] && (write[0] || read[0]))
      assert (address[0] == address[1]);
    if (enable[0] && write[0])
      assert (write_data[0] == write_data[1]);
  end

endmodule
