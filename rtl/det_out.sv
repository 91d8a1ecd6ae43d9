module det_out
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        step,
  input  logic        cand_valid,
  input  frame_t      cand_frame,
  input  logic [7:0]  cand_bin,
  input  logic [30:0] cand_power,
  input  logic [40:0] cand_threshold,
  output logic        advance,
  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready
);

  localparam int DEPTH = 4;

  function automatic logic [5:0] bit_length(input logic [40:0] value);
    bit_length = '0;
    for (int i = 0; i < 41; i++)
      if (value[i] && (value >> (i + 1)) == '0)
        bit_length |= 6'(i + 1);
  endfunction

  function automatic logic [15:0] record_float(input logic [56:0] value, input logic [5:0] length);
    logic [5:0] exponent;
    exponent = length > 6'd10 ? length - 6'd10 : 6'd0;
    record_float = {exponent, 10'(value >> exponent)};
  endfunction

  // candidate taken on a step, scaled by 4^E with its bit length
  // from here on every register runs on each cycle, not on step, so that
  // the records of a hop still drain after the sequencer has stopped
  logic        taken;
  logic [23:0] taken_tag;
  logic [7:0]  taken_bin;
  logic [46:0] power_value;
  logic [56:0] threshold_value;
  logic [5:0]  power_length;
  logic [5:0]  threshold_length;
  logic        take;
  logic [4:0]  scale;

  assign take = step && cand_valid;
  assign scale = {cand_frame.exponent, 1'b0};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      taken <= 1'b0;
    else
      taken <= take;

  always_ff @(posedge clk)
    if (take) begin
      taken_tag <= {cand_frame.beam, cand_frame.ping_index, cand_frame.range_index};
      taken_bin <= cand_bin;
      power_value <= 47'(cand_power) << scale;
      threshold_value <= 57'(cand_threshold) << scale;
      power_length <= cand_power == '0 ? 6'd0 : bit_length(41'(cand_power)) + 6'(scale);
      threshold_length <= cand_threshold == '0 ? 6'd0 : bit_length(cand_threshold) + 6'(scale);
    end

  // record
  logic [63:0] record;

  assign record = {taken_tag, taken_bin,
                   record_float(57'(power_value), power_length),
                   record_float(threshold_value, threshold_length)};

  // output queue, entry 0 drives the port
  // a record reaches det_data two cycles after the step that takes it
  // when the queue is empty
  logic [DEPTH-1:0] valid;
  logic [63:0]      entry [DEPTH];
  logic             pop;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] slot;
  logic [63:0]      moved [DEPTH];

  assign pop = valid[0] && det_ready;
  assign det_valid = valid[0];
  assign det_data = entry[0];
  assign kept = pop ? valid >> 1 : valid;
  assign slot = {DEPTH{taken}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++)
      moved[i] = pop ? entry[i + 1] : entry[i];
    moved[DEPTH - 1] = entry[DEPTH - 1];
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      valid <= '0;
    else
      valid <= kept | slot;

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      entry[i] <= slot[i] ? record : moved[i];

  // room for one more record on the next step, counting the record in the
  // take register, so the pipeline never overruns the queue
  logic [2:0] held;
  logic [2:0] incoming;

  always_comb begin
    held = 3'(taken);
    for (int i = 0; i < DEPTH; i++)
      held += 3'(valid[i]);
  end

  assign incoming = held + 3'(take);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      advance <= 1'b0;
    else
      advance <= incoming < 3'(DEPTH) || (incoming == 3'(DEPTH) && det_ready);

endmodule
