module fft_delay_sram #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  position,
  input  logic [7:0]  position_next,
  input  logic [31:0] delay_in,
  output logic [31:0] delay_out
);

  localparam int WORDS = DEPTH / 2;
  localparam int ADDRESS_BITS = $clog2(WORDS);

  // two samples a word
  logic [31:0] pair_low;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!position[0])
      pair_low <= delay_in;
    else
      write_data <= {delay_in, pair_low};
  end

  // odd positions write the word packed before, even positions read two words ahead
  logic [ADDRESS_BITS-1:0] word_next;
  logic [ADDRESS_BITS-1:0] word_address;
  logic [5:0]              address_next;

  assign word_next = position_next[ADDRESS_BITS:1];
  assign word_address = position_next[0] ? word_next - 1'b1 : word_next + 1'b1;

  always_comb begin
    address_next = '0;
    address_next[ADDRESS_BITS-1:0] = word_address;
  end

  logic       enable;
  logic       write;
  logic       read;
  logic [5:0] address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
    end else begin
      enable <= 1'b1;
      write <= position_next[0];
      read <= !position_next[0];
      address <= address_next;
    end
  end

  logic [63:0] read_data;

  generate
    if (DEPTH == 128) begin : g_128
      sram_sp_64x64 u_delay_128 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .read       (read),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end else begin : g_64
      sram_sp_64x64 u_delay_64 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .read       (read),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end
  endgenerate

  // the macro holds its output until the next read, so the capture sees each word twice
  logic [63:0] capture;

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  assign delay_out = position[0] ? capture[63:32] : capture[31:0];

endmodule
