module corner_turn
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        pair_valid,
  input  logic [63:0] pair_data,
  output logic        write_done,

  input  logic        step,
  input  logic        read_start,
  input  logic        read_data_frame,
  input  logic [2:0]  read_pair,
  input  logic        read_half,
  input  logic [2:0]  read_first_bank,
  input  logic [5:0]  read_first_row,
  input  frame_t      read_frame,

  output logic        out_first,
  output frame_t      out_frame,
  output logic [7:0]  out_index,
  output logic [31:0] out_sample
);

  // the word read on step n is loaded into out_* on step n + 2, a latency of 2 steps

  localparam int BANKS = 5;

  // read issue
  logic       active;
  logic       frame_data;
  logic [2:0] pair;
  logic       half;
  logic [2:0] bank;
  logic [5:0] row;
  logic [7:0] index;

  logic       issue;
  logic       issue_data;
  logic [2:0] issue_pair;
  logic       issue_half;
  logic [2:0] issue_bank;
  logic [5:0] issue_row;
  logic [7:0] issue_index;
  logic       read_now;

  assign issue = step && (read_start || active);
  assign issue_data = read_start ? read_data_frame : frame_data;
  assign issue_pair = read_start ? read_pair : pair;
  assign issue_half = read_start ? read_half : half;
  assign issue_bank = read_start ? read_first_bank : bank;
  assign issue_row = read_start ? read_first_row : row;
  assign issue_index = read_start ? 8'd0 : index;
  assign read_now = issue && issue_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      frame_data <= 1'b0;
      pair <= '0;
      half <= 1'b0;
      bank <= '0;
      row <= '0;
      index <= '0;
    end else if (issue) begin
      active <= issue_index != 8'd255;
      frame_data <= issue_data;
      pair <= issue_pair;
      half <= issue_half;
      index <= issue_index + 8'd1;
      if (issue_bank == 3'd4) begin
        bank <= '0;
        row <= issue_row + 6'd1;
      end else begin
        bank <= issue_bank + 3'd1;
        row <= issue_row;
      end
    end
  end

  // write buffer
  logic [1:0]       fill;
  logic [1:0][63:0] entries;
  logic             push_entry;
  logic             head_entry;
  logic [63:0]      head_data;
  logic [2:0]       write_pair;
  logic [2:0]       write_bank;
  logic [5:0]       write_row;
  logic             write_go;
  logic             write_blocked;

  assign head_data = entries[head_entry];
  assign write_go = fill != 2'd0 && !(read_now && issue_bank == write_bank);
  assign write_blocked = fill != 2'd0 && !write_go;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
      push_entry <= 1'b0;
      head_entry <= 1'b0;
      write_done <= 1'b0;
      write_pair <= '0;
      write_bank <= '0;
      write_row <= '0;
    end else begin
      fill <= fill + {1'b0, pair_valid} - {1'b0, write_go};
      write_done <= write_go;
      if (pair_valid) begin
        push_entry <= !push_entry;
      end
      if (write_go) begin
        head_entry <= !head_entry;
        write_pair <= write_pair + 3'd1;
        if (write_pair == 3'd7) begin
          if (write_bank == 3'd4) begin
            write_bank <= '0;
            write_row <= write_row + 6'd1;
          end else begin
            write_bank <= write_bank + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      entries[push_entry] <= pair_data;
    end
  end

  // banks
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][8:0]  bank_address;
  logic [BANKS-1:0][63:0] bank_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = read_now && issue_bank == 3'(b);
      bank_write[b] = write_go && write_bank == 3'(b);
      bank_enable[b] = bank_read[b] || bank_write[b];
      bank_address[b] = bank_read[b] ? {issue_pair, issue_row} : {write_pair, write_row};
    end
  end

  sram_sp_512x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .read       (bank_read[0]),
    .address    (bank_address[0]),
    .write_data (head_data),
    .read_data  (bank_data[0])
  );

  sram_sp_512x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .read       (bank_read[1]),
    .address    (bank_address[1]),
    .write_data (head_data),
    .read_data  (bank_data[1])
  );

  sram_sp_512x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .read       (bank_read[2]),
    .address    (bank_address[2]),
    .write_data (head_data),
    .read_data  (bank_data[2])
  );

  sram_sp_512x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .read       (bank_read[3]),
    .address    (bank_address[3]),
    .write_data (head_data),
    .read_data  (bank_data[3])
  );

  sram_sp_512x64 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .read       (bank_read[4]),
    .address    (bank_address[4]),
    .write_data (head_data),
    .read_data  (bank_data[4])
  );

  // pin capture
  // capture loads every cycle so that no logic sits between the macro pins
  // and the flops, and held keeps the first word of a bank that is read on
  // two steps in a row (at a window boundary) when the output stalls between
  logic [BANKS-1:0][63:0] capture;
  logic                   step_last;
  logic [63:0]            held;

  always_ff @(posedge clk) begin
    capture <= bank_data;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_last <= 1'b0;
    end else begin
      step_last <= step;
    end
  end

  // issue stage
  logic       issued_first;
  frame_t     issued_frame;
  logic [7:0] issued_index;
  logic       issued_data;
  logic       issued_half;
  logic [2:0] issued_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issued_first <= 1'b0;
      issued_frame <= '0;
      issued_index <= '0;
      issued_data <= 1'b0;
      issued_half <= 1'b0;
      issued_bank <= '0;
    end else if (step) begin
      issued_first <= issue && read_start;
      if (issue && read_start) begin
        issued_frame <= read_frame;
      end
      issued_index <= issue_index;
      issued_data <= read_now;
      issued_half <= issue_half;
      issued_bank <= issue_bank;
    end
  end

  // capture stage
  logic       captured_first;
  frame_t     captured_frame;
  logic [7:0] captured_index;
  logic       captured_data;
  logic       captured_half;
  logic [2:0] captured_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured_first <= 1'b0;
      captured_frame <= '0;
      captured_index <= '0;
      captured_data <= 1'b0;
      captured_half <= 1'b0;
      captured_bank <= '0;
    end else if (step) begin
      captured_first <= issued_first;
      if (issued_first) begin
        captured_frame <= issued_frame;
      end
      captured_index <= issued_index;
      captured_data <= issued_data;
      captured_half <= issued_half;
      captured_bank <= issued_bank;
    end
  end

  // the word read on step n - 2 is in capture only when step n directly
  // follows step n - 1, otherwise it is taken from held
  logic [63:0] bank_word;
  logic [63:0] read_word;
  logic [31:0] half_word;

  always_comb begin
    bank_word = capture[0];
    for (int b = 1; b < BANKS; b++) begin
      if (captured_bank == 3'(b)) begin
        bank_word = capture[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_last) begin
      held <= bank_word;
    end
  end

  assign read_word = step_last ? bank_word : held;
  assign half_word = captured_half ? read_word[63:32] : read_word[31:0];

  // bank and half select
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_first <= 1'b0;
      out_frame <= '0;
      out_index <= '0;
    end else if (step) begin
      out_first <= captured_first;
      if (captured_first) begin
        out_frame <= captured_frame;
      end
      out_index <= captured_index;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      out_sample <= captured_data ? half_word : '0;
    end
  end

  // buffer checks
  write_buffer_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(pair_valid && fill == 2'd2 && !write_go));

  write_wait_limit : assert property (@(posedge clk) disable iff (!reset_n)
    !(write_blocked && $past(write_blocked) && $past(write_blocked, 2)));

  read_outside_frame : assert property (@(posedge clk) disable iff (!reset_n)
    !(step && !read_start && !active));

endmodule
