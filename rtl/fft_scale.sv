module fft_scale (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            in_first,
  input  logic            in_data,
  input  logic [3:0]      in_beam,
  input  logic [7:0]      peak_valid,
  input  logic [7:0][3:0] peak_beam,
  input  logic [7:0][4:0] peak_length,
  output logic            entry_data,
  output logic [3:0]      entry_beam,
  output logic [7:0]      pattern,
  output logic [3:0]      exponent
);

  // per-beam state of the previous data frame
  logic [15:0]           seen;
  logic [15:0][7:0]      scale_store;
  logic [15:0][7:0][4:0] length_store;

  // one stage decided per tick, stage 1 first
  logic                  busy;
  logic [2:0]            stage;
  logic                  row_seen;
  logic [7:0]            row_scale;
  logic [7:0][4:0]       row_length;
  logic signed [4:0]     delta;
  logic signed [5:0]     corrected;
  logic                  scale;
  logic [7:0]            pattern_next;

  assign corrected = $signed({1'b0, row_length[0]}) + delta;
  assign scale = entry_data && (!row_seen || corrected >= 6'sd15);
  assign pattern_next = {scale, pattern[7:1]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      stage <= '0;
      entry_data <= 1'b0;
      entry_beam <= '0;
      pattern <= '0;
      exponent <= '0;
      seen <= '0;
    end else if (in_first) begin
      busy <= 1'b1;
      stage <= '0;
      entry_data <= in_data;
      entry_beam <= in_beam;
      pattern <= '0;
      exponent <= '0;
    end else if (busy) begin
      stage <= stage + 3'd1;
      pattern <= pattern_next;
      exponent <= exponent + 4'(scale);
      if (stage == 3'd7) begin
        busy <= 1'b0;
        if (entry_data)
          seen[entry_beam] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      row_seen <= seen[in_beam];
      row_scale <= scale_store[in_beam];
      row_length <= length_store[in_beam];
      delta <= '0;
    end else if (busy) begin
      row_scale <= row_scale >> 1;
      row_length <= row_length >> 5;
      delta <= delta + $signed({4'd0, row_scale[0]}) - $signed({4'd0, scale});
    end
  end

  // flush frames leave the store alone
  always_ff @(posedge clk) begin
    if (!in_first && busy && stage == 3'd7 && entry_data)
      scale_store[entry_beam] <= pattern_next;
    for (int k = 0; k < 8; k++)
      if (peak_valid[k])
        length_store[peak_beam[k]][k] <= peak_length[k];
  end

endmodule
