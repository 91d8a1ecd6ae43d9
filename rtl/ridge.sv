module ridge
  import dfb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            step,
  input  settings_t [1:0] settings,
  input  logic            in_first,
  input  frame_t          in_frame,
  input  logic [7:0]      in_index,
  input  logic [30:0]     in_power,
  output logic            out_first,
  output frame_t          out_frame,
  output logic [7:0]      out_index,
  output logic [30:0]     out_power,
  output logic            out_notch
);

  function automatic logic [7:0] bitrev(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bitrev[i] = value[7 - i];
  endfunction

  function automatic logic close_to(input logic [7:0] a, input logic [7:0] b, input logic [6:0] width);
    logic [7:0] offset;
    offset = a - b;
    close_to = 9'(offset) <= 9'(width) || 9'(offset) >= 9'd256 - 9'(width);
  endfunction

  // sample pipeline
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        first_4;
  logic [7:0]  index_1;
  logic [7:0]  index_2;
  logic [7:0]  index_3;
  logic [7:0]  index_4;
  logic [30:0] power_1;
  logic [30:0] power_2;
  logic [30:0] power_3;
  logic [30:0] power_4;
  frame_t      frame_hold;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      frame_hold <= '0;
    end else if (step) begin
      first_1 <= in_first;
      first_2 <= first_1;
      first_3 <= first_2;
      first_4 <= first_3;
      if (in_first)
        frame_hold <= in_frame;
    end

  always_ff @(posedge clk)
    if (step) begin
      index_1 <= in_index;
      index_2 <= index_1;
      index_3 <= index_2;
      index_4 <= index_3;
      power_1 <= in_power;
      power_2 <= power_1;
      power_3 <= power_2;
      power_4 <= power_3;
    end

  // frame settings, taken with the first sample
  logic        data_1;
  logic [3:0]  beam_1;
  logic [15:0] speed_1;
  logic [15:0] cosine_1;
  logic [15:0] scale_1;
  logic [6:0]  search_1;
  logic [6:0]  width_1;
  logic        enable_1;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      data_1 <= 1'b0;
    else if (step && in_first)
      data_1 <= in_frame.data;

  always_ff @(posedge clk)
    if (step && in_first) begin
      beam_1 <= in_frame.beam;
      speed_1 <= settings[in_frame.set].speed;
      cosine_1 <= settings[in_frame.set].beam_cos[in_frame.beam];
      scale_1 <= settings[in_frame.set].doppler_scale;
      search_1 <= settings[in_frame.set].search_width;
      width_1 <= settings[in_frame.set].notch_width;
      enable_1 <= settings[in_frame.set].notch_enable;
    end

  // prediction, modulo 256 throughout, so only bits 30:15 of the first
  // product and the low 16 bits of the second are kept
  logic        data_2;
  logic [3:0]  beam_2;
  logic [31:0] product;
  logic [15:0] quotient;
  logic [15:0] scale_2;
  logic [6:0]  search_2;
  logic [6:0]  width_2;
  logic        enable_2;
  logic        data_3;
  logic [3:0]  beam_3;
  logic [15:0] scaled;
  logic [7:0]  prediction;
  logic [6:0]  search_3;
  logic [6:0]  width_3;
  logic        enable_3;

  assign product = $signed(speed_1) * $signed(cosine_1);
  assign scaled = quotient * scale_2;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      data_2 <= 1'b0;
      data_3 <= 1'b0;
    end else if (step) begin
      if (first_1)
        data_2 <= data_1;
      if (first_2)
        data_3 <= data_2;
    end

  always_ff @(posedge clk)
    if (step) begin
      if (first_1) begin
        beam_2 <= beam_1;
        quotient <= product[30:15];
        scale_2 <= scale_1;
        search_2 <= search_1;
        width_2 <= width_1;
        enable_2 <= enable_1;
      end
      if (first_2) begin
        beam_3 <= beam_2;
        prediction <= scaled[15:8];
        search_3 <= search_2;
        width_3 <= width_2;
        enable_3 <= enable_2;
      end
    end

  // peak search near the prediction, ties to the lowest bin
  logic [15:0] peak_valid;
  logic [7:0]  peak [16];
  logic [7:0]  bin_3;
  logic        in_window;
  logic        found;
  logic [30:0] best_power;
  logic [7:0]  best_bin;
  logic        better;
  logic        take;
  logic        store;

  assign bin_3 = bitrev(index_3);
  assign in_window = close_to(bin_3, prediction, search_3);
  assign better = first_3 || !found || power_3 > best_power || (power_3 == best_power && bin_3 < best_bin);
  assign take = in_window && better;
  assign store = data_3 && index_3 == 8'd255;

  always_ff @(posedge clk)
    if (step) begin
      found <= (found && !first_3) || in_window;
      if (take) begin
        best_power <= power_3;
        best_bin <= bin_3;
      end
    end

  // the peak is stored on the frame's last sample, one step before the
  // next frame's centre reads it
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      peak_valid <= '0;
    else if (step && store)
      peak_valid[beam_3] <= 1'b1;

  always_ff @(posedge clk)
    if (step && store)
      peak[beam_3] <= take ? bin_3 : best_bin;

  // notch centre
  logic       data_4;
  logic [7:0] centre;
  logic [6:0] width_4;
  logic       enable_4;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      data_4 <= 1'b0;
    else if (step && first_3)
      data_4 <= data_3;

  always_ff @(posedge clk)
    if (step && first_3) begin
      if (peak_valid[beam_3] && close_to(peak[beam_3], prediction, search_3))
        centre <= peak[beam_3];
      else
        centre <= prediction;
      width_4 <= width_3;
      enable_4 <= enable_3;
    end

  // notch flag, latency 5 steps
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_first <= 1'b0;
      out_frame <= '0;
    end else if (step) begin
      out_first <= first_4;
      if (first_4)
        out_frame <= frame_hold;
    end

  always_ff @(posedge clk)
    if (step) begin
      out_index <= index_4;
      out_power <= power_4;
      out_notch <= data_4 && enable_4 && close_to(bitrev(index_4), centre, width_4);
    end

endmodule
