module fft_butterfly #(
  parameter int         STAGE = 1,
  parameter logic [7:0] START = 8'd0,
  parameter logic [7:0] TAG_POSITION = 8'd0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sync,
  input  logic [31:0] in_sample,
  input  logic        in_data,
  input  logic [3:0]  in_beam,
  input  logic [7:0]  in_pattern,
  output logic [31:0] out_sample,
  output logic        tag_data,
  output logic [3:0]  tag_beam,
  output logic [7:0]  tag_pattern,
  output logic        peak_valid,
  output logic [3:0]  peak_beam,
  output logic [3:0]  peak_level,
  output logic        saturated
);

  localparam int SPAN = 256 >> STAGE;
  localparam int SHIFT = 8 - STAGE;
  localparam bit ROTATE = (STAGE % 2) == 0;
  localparam logic [8:0] ROTATE_MASK = 9'(3 << SHIFT);
  localparam logic [7:0] EARLIER_MASK = 8'((1 << (STAGE - 1)) - 1);

  function automatic logic [16:0] scale_part(input logic signed [16:0] value, input logic halve);
    logic signed [17:0] rounded;
    logic signed [16:0] shifted;
    rounded = value + $signed({17'd0, halve});
    shifted = halve ? rounded[17:1] : rounded[16:0];
    if (shifted[16] != shifted[15])
      return {1'b1, shifted[16] ? 16'h8000 : 16'h7fff};
    return {1'b0, shifted[15:0]};
  endfunction

  function automatic logic [16:0] magnitude(input logic signed [16:0] value);
    return value[16] ? 17'(-value) : 17'(value);
  endfunction

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 17; i++)
      if (value[i])
        length = 5'(i + 1);
    return length;
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] value);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++)
      count = count + 4'(value[i]);
    return count;
  endfunction

  // position of the sample at the input
  logic [7:0] position;
  logic [7:0] position_next;

  assign position_next = sync ? START : position + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      position <= '0;
    else
      position <= position_next;
  end

  // frame tag
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_data <= 1'b0;
      tag_beam <= '0;
      tag_pattern <= '0;
    end else if (position_next == TAG_POSITION) begin
      tag_data <= in_data;
      tag_beam <= in_beam;
      tag_pattern <= in_pattern;
    end
  end

  // delay line
  logic [31:0] delay_in;
  logic [31:0] u;

  generate
    if (SPAN >= 64) begin : g_delay_sram
      fft_delay_sram #(
        .DEPTH (SPAN)
      ) u_delay (
        .clk           (clk),
        .reset_n       (reset_n),
        .position      (position),
        .position_next (position_next),
        .delay_in      (delay_in),
        .delay_out     (u)
      );
    end else begin : g_delay_registers
      logic [SPAN-1:0][31:0] line;

      always_ff @(posedge clk) begin
        line[0] <= delay_in;
        for (int i = 1; i < SPAN; i++)
          line[i] <= line[i-1];
      end

      assign u = line[SPAN-1];
    end
  endgenerate

  // -j on the odd blocks of even stages, folded into the adders
  // v.I becomes v.Q, and v.Q becomes -v.I clipped, which is ~v.I plus one unless v.I = -32768
  logic        rotate;
  logic        clip;
  logic [15:0] operand_i;
  logic [15:0] operand_sum_q;
  logic [15:0] operand_difference_q;
  logic        carry_sum_q;
  logic        carry_difference_q;

  assign rotate = ROTATE && ((position & ROTATE_MASK[7:0]) == ROTATE_MASK[7:0]);
  assign clip = in_sample[15:0] == 16'h8000;
  assign operand_i = rotate ? in_sample[31:16] : in_sample[15:0];
  assign operand_sum_q = rotate ? ~in_sample[15:0] : in_sample[31:16];
  assign operand_difference_q = rotate ? in_sample[15:0] : ~in_sample[31:16];
  assign carry_sum_q = rotate && !clip;
  assign carry_difference_q = rotate ? clip : 1'b1;

  // butterfly on the second half of every block
  logic               compute;
  logic               halve;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [16:0]        p_i;
  logic [16:0]        p_q;
  logic [16:0]        q_i;
  logic [16:0]        q_q;

  assign compute = position[SHIFT];
  assign halve = tag_pattern[STAGE-1];
  assign sum_i = $signed(u[15:0]) + $signed(operand_i);
  assign difference_i = $signed(u[15:0]) - $signed(operand_i);
  assign sum_q = $signed(u[31:16]) + $signed(operand_sum_q) + $signed({16'd0, carry_sum_q});
  assign difference_q = $signed(u[31:16]) + $signed(operand_difference_q) + $signed({16'd0, carry_difference_q});
  assign p_i = scale_part(sum_i, halve);
  assign p_q = scale_part(sum_q, halve);
  assign q_i = scale_part(difference_i, halve);
  assign q_q = scale_part(difference_q, halve);

  assign delay_in = compute ? {q_q[15:0], q_i[15:0]} : in_sample;

  always_ff @(posedge clk) begin
    out_sample <= compute ? {p_q[15:0], p_i[15:0]} : u;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      saturated <= 1'b0;
    else
      saturated <= tag_data && compute && (p_i[16] || p_q[16] || q_i[16] || q_q[16] || (rotate && clip));
  end

  // peak of the frame, as the bit length of the OR of all magnitudes
  logic [16:0] magnitudes;
  logic [16:0] peak;

  assign magnitudes = magnitude(sum_i) | magnitude(sum_q) | magnitude(difference_i) | magnitude(difference_q);

  always_ff @(posedge clk) begin
    if (compute)
      peak <= (position == 8'(SPAN)) ? magnitudes : peak | magnitudes;
  end

  // level for the next frame of the beam
  logic       done_data;
  logic [3:0] done_beam;
  logic [3:0] done_earlier;
  logic [5:0] level;

  assign level = 6'(bit_length(peak)) + 6'(done_earlier);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_data <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      if (position_next == 8'd0)
        done_data <= tag_data;
      peak_valid <= done_data && position == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (position_next == 8'd0) begin
      done_beam <= tag_beam;
      done_earlier <= count_ones(tag_pattern & EARLIER_MASK);
    end
    peak_beam <= done_beam;
    peak_level <= (level > 6'd14) ? 4'(level - 6'd14) : 4'd0;
  end

endmodule
