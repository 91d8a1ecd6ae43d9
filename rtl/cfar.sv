module cfar
  import dfb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  settings_t [1:0] settings,
  input  logic            in_first,
  input  frame_t          in_frame,
  input  logic [7:0]      in_index,
  input  logic [30:0]     in_power,
  input  logic            in_notch,
  output logic            cand_valid,
  output frame_t          cand_frame,
  output logic [7:0]      cand_bin,
  output logic [30:0]     cand_power,
  output logic [40:0]     cand_threshold,
  output logic            done,
  output frame_t          done_frame
);

  // the largest G + R, the centre tap and the delay line length
  localparam int SPAN = 19;
  localparam int CENTRE = SPAN + 1;
  localparam int LENGTH = 2 * SPAN + 2;
  localparam int LAST_BASE = 256 - SPAN;

  // a spectrum is read from position 0 of the next frame on, and its
  // bin k reaches the centre tap 22 steps after it is addressed
  localparam logic [7:0] CENTRE_DELAY = 8'd22;

  function automatic logic [7:0] bitrev(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bitrev[i] = value[7 - i];
  endfunction

  function automatic logic legal_span(input int span);
    legal_span = (span >= 4 && span <= 11) || span >= 16;
  endfunction

  function automatic logic [4:0] reference_cells(input logic [1:0] code);
    case (code)
      2'd0: reference_cells = 5'd4;
      2'd1: reference_cells = 5'd8;
      default: reference_cells = 5'd16;
    endcase
  endfunction

  // position in the frame
  // it is counted here from first rather than taken from in_index, so that
  // every control decision is known from reset on
  logic [7:0] count;
  logic [7:0] position;
  logic [7:0] bin;
  logic [7:0] count_bin;

  assign position = in_first ? 8'd0 : count;
  assign bin = bitrev(position);
  assign count_bin = bitrev(count);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      count <= '0;
    else
      count <= position + 8'd1;

  // buffer roles
  frame_t last_frame;
  frame_t read_frame;
  frame_t read_frame_next;
  logic   write_bank;
  logic   bank;

  assign bank = write_bank ^ in_first;
  assign read_frame_next = in_first ? last_frame : read_frame;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_bank <= 1'b0;
      last_frame <= '0;
      read_frame <= '0;
    end else begin
      write_bank <= bank;
      last_frame <= in_frame;
      read_frame <= read_frame_next;
    end

  // ping-pong buffers
  logic [1:0]  write_next;
  logic [1:0]  read_next;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [7:0]  address_0;
  logic [7:0]  address_1;
  logic [31:0] buffer_data;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;
  logic [31:0] capture_0;
  logic [31:0] capture_1;

  assign write_next[0] = !bank && in_frame.data;
  assign write_next[1] = bank && in_frame.data;
  assign read_next[0] = bank && read_frame_next.data;
  assign read_next[1] = !bank && read_frame_next.data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      buffer_enable <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      buffer_enable <= write_next | read_next;
      buffer_write <= write_next;
      buffer_read <= read_next;
    end

  always_ff @(posedge clk) begin
    address_0 <= bank ? position : bin;
    address_1 <= bank ? bin : position;
    buffer_data <= {in_notch, in_power};
  end

  sram_sp_256x32 u_buffer_0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .read       (buffer_read[0]),
    .address    (address_0),
    .write_data (buffer_data),
    .read_data  (read_data_0)
  );

  sram_sp_256x32 u_buffer_1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .read       (buffer_read[1]),
    .address    (address_1),
    .write_data (buffer_data),
    .read_data  (read_data_1)
  );

  // read capture at the macro pins
  always_ff @(posedge clk) begin
    capture_0 <= read_data_0;
    capture_1 <= read_data_1;
  end

  // delay line
  logic [2:0]  read_select;
  logic [31:0] head;
  logic [30:0] delay [1:LENGTH-1];
  logic        delay_notch [1:CENTRE];

  assign head = read_select[2] ? capture_1 : capture_0;

  always_ff @(posedge clk) begin
    read_select <= {read_select[1:0], !bank};
    delay[1] <= head[30:0];
    for (int i = 2; i < LENGTH; i++)
      delay[i] <= delay[i - 1];
    delay_notch[1] <= head[31];
    for (int i = 2; i <= CENTRE; i++)
      delay_notch[i] <= delay_notch[i - 1];
  end

  // sum bounds of the spectrum being written
  logic [1:0] write_guard;
  logic [4:0] write_reference;
  logic [7:0] lag_low;
  logic [7:0] lag_high;
  logic [7:0] lead_low;
  logic [7:0] lead_high;
  logic       lag_member;
  logic       lead_member;

  // the bounds load with the first sample, which is bin 0 and in neither
  // sum, so the compares can run from the counter alone
  assign lag_member = !in_first && count_bin >= lag_low && count_bin <= lag_high;
  assign lead_member = !in_first && count_bin >= lead_low && count_bin <= lead_high;
  assign write_guard = settings[in_frame.set].guard;
  assign write_reference = reference_cells(settings[in_frame.set].reference_code);

  always_ff @(posedge clk)
    if (in_first) begin
      lag_low <= 8'd0 - 8'(write_guard) - 8'(write_reference);
      lag_high <= 8'd255 - 8'(write_guard);
      lead_low <= 8'(write_guard) + 8'd1;
      lead_high <= 8'(write_guard) + 8'(write_reference);
    end

  // starting sums, accumulated while the spectrum is written
  logic [34:0] lag_total;
  logic [34:0] lead_total;
  logic [34:0] start_lag;
  logic [34:0] start_lead;

  always_ff @(posedge clk) begin
    lag_total <= (in_first ? 35'd0 : lag_total) + (lag_member ? 35'(in_power) : 35'd0);
    lead_total <= (in_first ? 35'd0 : lead_total) + (lead_member ? 35'(in_power) : 35'd0);
    if (in_first) begin
      start_lag <= lag_total;
      start_lead <= lead_total;
    end
  end

  // last bins, captured as the spectrum is written
  //
  // the next spectrum's writes replace them while the first cells of this
  // spectrum still take them as lag values. with the centre 22 steps behind
  // the read address, bin b is last picked at position b - 234 + G + R of
  // the next frame, and the next spectrum rewrites it at position
  // bitrev(b). only bin 240 (rewritten at 15, last picked at up to 25) and
  // bin 248 (rewritten at 31, last picked at up to 33) go too early, so
  // these two are copied into holding registers at the frame boundary.
  // bin 244 (47 against 29) and bin 252 (63 against 37) need none.
  logic [30:0] last_bins [SPAN];
  logic [30:0] held_bin_240;
  logic [30:0] held_bin_248;
  logic [30:0] last_view [SPAN];

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPAN; j++)
      if (in_frame.data && !in_first && count_bin == 8'(LAST_BASE + j))
        last_bins[j] <= in_power;
    if (in_first) begin
      held_bin_240 <= last_bins[240 - LAST_BASE];
      held_bin_248 <= last_bins[248 - LAST_BASE];
    end
  end

  always_comb
    for (int j = 0; j < SPAN; j++)
      if (LAST_BASE + j == 240)
        last_view[j] = held_bin_240;
      else if (LAST_BASE + j == 248)
        last_view[j] = held_bin_248;
      else
        last_view[j] = last_bins[j];

  // spectrum at the centre tap, settled one step ahead
  frame_t      ahead_frame;
  logic [1:0]  ahead_guard;
  logic [4:0]  ahead_reference;
  logic [1:0]  ahead_reference_code;
  logic [15:0] ahead_alpha;
  logic [4:0]  ahead_span;
  logic [7:0]  cell_next;

  assign ahead_span = 5'(ahead_guard) + ahead_reference;
  assign cell_next = position - CENTRE_DELAY;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      ahead_frame <= '0;
    else if (position == CENTRE_DELAY - 8'd1)
      ahead_frame <= read_frame;

  always_ff @(posedge clk)
    if (position == CENTRE_DELAY - 8'd1) begin
      ahead_guard <= settings[read_frame.set].guard;
      ahead_reference <= reference_cells(settings[read_frame.set].reference_code);
      ahead_reference_code <= settings[read_frame.set].reference_code;
      ahead_alpha <= settings[read_frame.set].alpha;
    end

  // wrap values for the next cell
  logic [7:0]  lead_leave_index;
  logic [7:0]  lag_enter_bin;
  logic [7:0]  lag_leave_bin;
  logic [30:0] lead_leave_pick;
  logic [30:0] lag_enter_pick;
  logic [30:0] lag_leave_pick;
  logic [30:0] first_bins [SPAN];
  logic [30:0] first_guard_bins [3];

  assign lead_leave_index = cell_next + 8'(ahead_guard) + 8'd1;
  assign lag_enter_bin = cell_next - 8'(ahead_guard);
  assign lag_leave_bin = cell_next - 8'(ahead_span);

  always_comb begin
    lead_leave_pick = '0;
    lag_enter_pick = '0;
    lag_leave_pick = '0;
    for (int j = 0; j < 3; j++) begin
      lead_leave_pick |= {31{lead_leave_index == 8'(j)}} & first_guard_bins[j];
      lag_enter_pick |= {31{lag_enter_bin == 8'(253 + j)}} & last_view[SPAN - 3 + j];
    end
    for (int j = 0; j < SPAN; j++)
      lag_leave_pick |= {31{lag_leave_bin == 8'(LAST_BASE + j)}} & last_view[j];
  end

  frame_t        centre_frame;
  logic [15:0]   centre_alpha;
  logic [1:0]    centre_reference_code;
  logic [7:0]    centre_cell;
  logic [SPAN:0] lead_select;
  logic [SPAN:1] lag_select;
  logic [3:0]    guard_select;
  logic          load_start;
  logic          lead_enter_wrap;
  logic          lead_leave_wrap;
  logic          lag_enter_wrap;
  logic          lag_leave_wrap;
  logic [30:0]   lead_leave_value;
  logic [30:0]   lag_enter_value;
  logic [30:0]   lag_leave_value;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      centre_frame <= '0;
    else
      centre_frame <= ahead_frame;

  always_ff @(posedge clk) begin
    for (int i = 0; i <= SPAN; i++)
      lead_select[i] <= ahead_span == 5'(SPAN - i);
    for (int i = 1; i <= SPAN; i++)
      lag_select[i] <= ahead_span == 5'(i);
    for (int g = 0; g < 4; g++)
      guard_select[g] <= ahead_guard == 2'(g);
    centre_reference_code <= ahead_reference_code;
    centre_alpha <= ahead_alpha;
    centre_cell <= cell_next;
    load_start <= cell_next == 8'd255;
    lead_enter_wrap <= cell_next != 8'd255 && 9'(cell_next) + 9'(ahead_span) >= 9'd255;
    lead_leave_wrap <= cell_next != 8'd255 && 9'(cell_next) + 9'(ahead_guard) >= 9'd255;
    lag_enter_wrap <= cell_next < 8'(ahead_guard);
    lag_leave_wrap <= cell_next < 8'(ahead_span);
    lead_leave_value <= lead_leave_pick;
    lag_enter_value <= lag_enter_pick;
    lag_leave_value <= lag_leave_pick;
  end

  // first bins
  //
  // the chain shifts in the centre tap over cells 0 to 18 and shifts out
  // one bin per cell while the last cells of the same spectrum take them
  // as lead values, so first_bins[0] is always the next one due. both
  // happen at the centre tap, after the previous spectrum is done with
  // the chain. the guard bins are kept apart because they leave the lead
  // sum R cells after they entered it.
  always_ff @(posedge clk) begin
    if (centre_cell < 8'(SPAN) || lead_enter_wrap) begin
      for (int j = 0; j < SPAN - 1; j++)
        first_bins[j] <= first_bins[j + 1];
      first_bins[SPAN - 1] <= delay[CENTRE];
    end
    for (int j = 0; j < 3; j++)
      if (centre_cell == 8'(j))
        first_guard_bins[j] <= delay[CENTRE];
  end

  // running sums
  logic [30:0] lead_tap;
  logic [30:0] lead_guard_tap;
  logic [30:0] lag_guard_tap;
  logic [30:0] lag_tap;
  logic [30:0] lead_enter;
  logic [30:0] lead_leave;
  logic [30:0] lag_enter;
  logic [30:0] lag_leave;
  logic [34:0] sum_lead;
  logic [34:0] sum_lag;

  always_comb begin
    lead_tap = {31{lead_select[0]}} & head[30:0];
    for (int i = 1; i <= SPAN; i++)
      if (legal_span(SPAN - i))
        lead_tap |= {31{lead_select[i]}} & delay[i];
    lag_tap = '0;
    for (int i = 1; i <= SPAN; i++)
      if (legal_span(i))
        lag_tap |= {31{lag_select[i]}} & delay[CENTRE + i];
    lead_guard_tap = '0;
    lag_guard_tap = '0;
    for (int g = 0; g < 4; g++) begin
      lead_guard_tap |= {31{guard_select[g]}} & delay[SPAN - g];
      lag_guard_tap |= {31{guard_select[g]}} & delay[CENTRE + g];
    end
  end

  assign lead_enter = lead_enter_wrap ? first_bins[0] : lead_tap;
  assign lead_leave = lead_leave_wrap ? lead_leave_value : lead_guard_tap;
  assign lag_enter = lag_enter_wrap ? lag_enter_value : lag_guard_tap;
  assign lag_leave = lag_leave_wrap ? lag_leave_value : lag_tap;

  always_ff @(posedge clk)
    if (load_start) begin
      sum_lead <= start_lead;
      sum_lag <= start_lag;
    end else begin
      sum_lead <= sum_lead + 35'(lead_enter) - 35'(lead_leave);
      sum_lag <= sum_lag + 35'(lag_enter) - 35'(lag_leave);
    end

  // threshold and compare
  frame_t      frame_1;
  frame_t      frame_2;
  frame_t      frame_3;
  logic [35:0] total;
  logic [30:0] power_1;
  logic [30:0] power_2;
  logic [30:0] power_3;
  logic        notch_1;
  logic        notch_2;
  logic        notch_3;
  logic [7:0]  cell_1;
  logic [7:0]  cell_2;
  logic [7:0]  cell_3;
  logic [15:0] alpha_1;
  logic [1:0]  reference_code_1;
  logic [1:0]  reference_code_2;
  logic [39:0] digit_product [4];
  logic [51:0] product;
  logic [40:0] threshold;
  logic        last;

  assign product = 52'(digit_product[0]) + 52'({digit_product[1], 4'd0}) + 52'({digit_product[2], 8'd0}) + {digit_product[3], 12'd0};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      frame_1 <= '0;
      frame_2 <= '0;
      frame_3 <= '0;
    end else begin
      frame_1 <= centre_frame;
      frame_2 <= frame_1;
      frame_3 <= frame_2;
    end

  always_ff @(posedge clk) begin
    total <= 36'(sum_lag) + 36'(sum_lead);
    power_1 <= delay[CENTRE];
    notch_1 <= delay_notch[CENTRE];
    cell_1 <= centre_cell;
    alpha_1 <= centre_alpha;
    reference_code_1 <= centre_reference_code;

    for (int d = 0; d < 4; d++)
      digit_product[d] <= total * alpha_1[4 * d +: 4];
    power_2 <= power_1;
    notch_2 <= notch_1;
    cell_2 <= cell_1;
    reference_code_2 <= reference_code_1;

    case (reference_code_2)
      2'd0: threshold <= product[51:11];
      2'd1: threshold <= 41'(product[51:12]);
      default: threshold <= 41'(product[51:13]);
    endcase
    power_3 <= power_2;
    notch_3 <= notch_2;
    cell_3 <= cell_2;
  end

  // candidate of cell k leaves 282 + k steps after the spectrum's first
  // sample entered. done follows the candidate of cell 255 by one step, so
  // that the output has taken every candidate once the sequencer sees done
  // and may stop stepping.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_frame <= '0;
      last <= 1'b0;
      done <= 1'b0;
      done_frame <= '0;
    end else begin
      cand_valid <= frame_3.data && !notch_3 && 41'(power_3) > threshold;
      cand_frame <= frame_3;
      last <= frame_3.data && cell_3 == 8'd255;
      done <= last;
      done_frame <= cand_frame;
    end

  always_ff @(posedge clk) begin
    cand_bin <= cell_3;
    cand_power <= power_3;
    cand_threshold <= threshold;
  end

endmodule
