module fft_scale (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            in_first,
  input  logic            in_data,
  input  logic [3:0]      in_beam,
  input  logic [7:0]      peak_valid,
  input  logic [7:0][3:0] peak_beam,
  input  logic [7:0][3:0] peak_level,
  output logic            entry_data,
  output logic [3:0]      entry_beam,
  output logic [7:0]      pattern,
  output logic [3:0]      exponent
);

  // per-beam state of the previous data frame
  // each stage keeps its peak length plus the number of earlier stages that scaled, less 14
  // and floored at 0, and now scales when this level exceeds the earlier stages that scale now
  logic [15:0]           seen;
  logic [15:0][7:0][3:0] level_store;

  // one stage decided per tick, stage 1 first
  logic            busy;
  logic [2:0]      stage;
  logic            row_seen;
  logic [7:0][3:0] row_level;
  logic            scale;

  assign scale = entry_data && (!row_seen || row_level[0] > exponent);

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
      pattern <= {scale, pattern[7:1]};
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
      row_level <= level_store[in_beam];
    end else if (busy) begin
      row_level <= row_level >> 4;
    end
  end

  // flush frames send no peaks
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      if (peak_valid[k])
        level_store[peak_beam[k]][k] <= peak_level[k];
  end

endmodule
