module hop_ctrl
  import dfb_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  input  logic            beam_valid,
  output logic            beam_ready,
  input  logic            ping_start,
  input  logic [7:0]      ping_index,

  input  logic            write_done,

  input  logic            advance,
  output logic            step,
  output logic            read_start,
  output logic            read_data_frame,
  output logic [2:0]      read_pair,
  output logic            read_half,
  output logic [2:0]      read_first_bank,
  output logic [5:0]      read_first_row,
  output frame_t          read_frame,
  input  logic            cfar_done,
  input  frame_t          cfar_done_frame,

  input  logic            load_request,
  input  settings_t       load_data,
  output logic            load_grant,
  output settings_t [1:0] settings,
  output logic            configured
);

  localparam int RECORDS = 17;
  localparam logic [5:0] FIRST_HOP = 6'd63;

  typedef struct packed {
    logic [11:0] range_index;
    logic [7:0]  ping_index;
    logic        set;
  } hop_record_t;

  // word and hop counts at the port
  logic       accept;
  logic [5:0] word_count;
  logic [5:0] hop_count;
  logic       boundary;
  logic       push;

  assign accept = beam_valid && beam_ready;
  assign boundary = accept && word_count == 6'd63;
  assign push = boundary && hop_count == FIRST_HOP;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
      hop_count <= '0;
    end else begin
      if (accept) begin
        word_count <= word_count + 6'd1;
      end
      if (boundary && hop_count != FIRST_HOP) begin
        hop_count <= hop_count + 6'd1;
      end
    end
  end

  // port events one stage late
  // range, ping and the record queue follow the port a cycle later, which
  // keeps their loads off the port paths and words and strobes in order
  logic       boundary_late;
  logic       push_late;
  logic       ping_start_late;
  logic [7:0] ping_index_late;
  logic       newest;
  logic       newest_late;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      boundary_late <= 1'b0;
      push_late <= 1'b0;
      ping_start_late <= 1'b0;
      newest_late <= 1'b0;
    end else begin
      boundary_late <= boundary;
      push_late <= push;
      ping_start_late <= ping_start;
      newest_late <= newest;
    end
  end

  always_ff @(posedge clk) begin
    ping_index_late <= ping_index;
  end

  // range and ping
  logic [11:0] range_count;
  logic [7:0]  ping_register;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      range_count <= '0;
      ping_register <= '0;
    end else if (ping_start_late) begin
      range_count <= '0;
      ping_register <= ping_index_late;
    end else if (boundary_late) begin
      range_count <= range_count + 12'd1;
    end
  end

  // hop record queue
  // a record is written in the cycle after its boundary, when range and ping
  // still hold the values from before the boundary cycle
  hop_record_t      records [RECORDS];
  logic [4:0]       push_slot;
  logic [4:0]       start_slot;
  logic [4:0]       pending;
  logic             store_full;
  logic             store_last;
  logic             pop;
  logic             start_hop;
  logic             choose;
  logic             request;

  assign store_full = pending == 5'(RECORDS);
  assign store_last = pending == 5'(RECORDS - 1);

  always_ff @(posedge clk) begin
    if (push_late) begin
      records[push_slot] <= '{range_index: range_count, ping_index: ping_register, set: newest_late};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      push_slot <= '0;
      pending <= '0;
      beam_ready <= 1'b0;
    end else begin
      if (push_late) begin
        push_slot <= push_slot == 5'(RECORDS - 1) ? 5'd0 : push_slot + 5'd1;
      end
      if (push && !pop) begin
        pending <= pending + 5'd1;
      end else if (pop && !push) begin
        pending <= pending - 5'd1;
      end
      // the first request is granted at once, so it opens the input
      beam_ready <= (configured || request) && (pop || !(store_full || (store_last && push)));
    end
  end

  // hops whose last pair word is in the store
  logic [4:0] written_words;
  logic [5:0] written_hop;
  logic       hop_written;
  logic [4:0] ready;

  assign hop_written = write_done && written_words == 5'd31 && written_hop == FIRST_HOP;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_words <= '0;
      written_hop <= '0;
      ready <= '0;
    end else begin
      if (write_done) begin
        written_words <= written_words + 5'd1;
      end
      if (write_done && written_words == 5'd31 && written_hop != FIRST_HOP) begin
        written_hop <= written_hop + 6'd1;
      end
      ready <= ready + {4'd0, hop_written} - {4'd0, choose && start_hop};
    end
  end

  // frame sequencer
  logic        running;
  logic [7:0]  position;
  logic [4:0]  in_flight;
  logic [4:0]  flight_left;
  logic        frame_end;
  logic        continue_hop;
  logic        flush;
  logic        data_started;
  logic        data_done;
  logic        hop_done;
  logic [2:0]  next_bank;
  logic [5:0]  next_row;
  hop_record_t start_record;

  assign step = advance && running;
  assign frame_end = step && position == 8'd255;
  assign choose = frame_end || !running;
  assign continue_hop = read_frame.data && read_frame.beam != 4'd15;
  assign start_hop = !continue_hop && ready != 5'd0;
  assign data_started = step && read_start && read_frame.data;
  assign data_done = step && cfar_done && cfar_done_frame.data;
  assign hop_done = data_done && cfar_done_frame.hop_last;
  assign flight_left = in_flight - {4'd0, data_done};
  assign flush = !continue_hop && ready == 5'd0 && flight_left != 5'd0;
  assign pop = frame_end && read_frame.data && read_frame.beam == 4'd15;

  always_comb begin
    start_record = records[0];
    for (int i = 1; i < RECORDS; i++) begin
      if (start_slot == 5'(i)) begin
        start_record = records[i];
      end
    end
  end

  assign read_data_frame = read_frame.data;
  assign read_pair = read_frame.beam[3:1];
  assign read_half = read_frame.beam[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      position <= '0;
      read_start <= 1'b0;
      read_frame <= '0;
      read_first_bank <= '0;
      read_first_row <= '0;
      next_bank <= '0;
      next_row <= '0;
      start_slot <= '0;
      in_flight <= '0;
    end else begin
      in_flight <= flight_left + {4'd0, data_started};
      if (step) begin
        position <= position + 8'd1;
        read_start <= 1'b0;
      end
      if (choose) begin
        if (continue_hop) begin
          running <= 1'b1;
          read_start <= 1'b1;
          read_frame.beam <= read_frame.beam + 4'd1;
          read_frame.hop_first <= 1'b0;
          read_frame.hop_last <= read_frame.beam == 4'd14;
        end else if (start_hop) begin
          running <= 1'b1;
          read_start <= 1'b1;
          read_frame <= '{data: 1'b1, beam: 4'd0, range_index: start_record.range_index,
                          ping_index: start_record.ping_index, set: start_record.set,
                          hop_first: 1'b1, hop_last: 1'b0, exponent: 4'd0};
          read_first_bank <= next_bank;
          read_first_row <= next_row;
          // the next window starts four slots later
          if (next_bank == 3'd0) begin
            next_bank <= 3'd4;
          end else begin
            next_bank <= next_bank - 3'd1;
            next_row <= next_row + 6'd1;
          end
          start_slot <= start_slot == 5'(RECORDS - 1) ? 5'd0 : start_slot + 5'd1;
        end else if (flush) begin
          running <= 1'b1;
          read_start <= 1'b1;
          read_frame <= '0;
        end else begin
          running <= 1'b0;
        end
      end
    end
  end

  // settings sets
  // a set is in use from the boundary of a hop that takes it until the cfar
  // reports that hop's last spectrum
  logic [1:0][4:0] users;
  logic            load_taken;
  logic            newest_free;
  logic            other_free;
  logic            load_newest;
  logic            load_other;
  logic [1:0]      load_set;
  logic [1:0]      loading;
  logic [1:0]      taken;
  logic [1:0]      freed;

  assign taken[0] = push && !newest;
  assign taken[1] = push && newest;
  assign freed[0] = hop_done && !cfar_done_frame.set;
  assign freed[1] = hop_done && cfar_done_frame.set;
  assign request = load_request && !load_taken;
  assign newest_free = users[newest] == 5'd0;
  assign other_free = users[!newest] == 5'd0;
  assign load_newest = request && newest_free && !push;
  assign load_other = request && other_free && !(newest_free && !push);
  assign load_set[0] = newest ? load_other : load_newest;
  assign load_set[1] = newest ? load_newest : load_other;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      users <= '0;
      newest <= 1'b0;
      configured <= 1'b0;
      load_grant <= 1'b0;
      loading <= '0;
      load_taken <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (taken[s] && !freed[s]) begin
          users[s] <= users[s] + 5'd1;
        end else if (freed[s] && !taken[s]) begin
          users[s] <= users[s] - 5'd1;
        end
      end
      load_grant <= load_newest || load_other;
      loading <= load_set;
      if (load_other) begin
        newest <= !newest;
      end
      if (load_newest || load_other) begin
        configured <= 1'b1;
        load_taken <= 1'b1;
      end else if (!load_request) begin
        load_taken <= 1'b0;
      end
    end
  end

  // load_data is held until the grant is acknowledged, so the set is
  // written in the grant cycle, away from the port path through push
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (loading[s]) begin
        settings[s] <= load_data;
      end
    end
  end

  // queue and counter checks
  record_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(push && pending == 5'(RECORDS)));

  record_underflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(pop && pending == 5'd0));

  ready_bound : assert property (@(posedge clk) disable iff (!reset_n)
    ready <= pending);

  flight_underflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(data_done && in_flight == 5'd0));

  users_underflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(hop_done && users[cfar_done_frame.set] == 5'd0));

  first_load : assert property (@(posedge clk) disable iff (!reset_n)
    !(request && !configured && !load_newest));

  idle_at_frame_start : assert property (@(posedge clk) disable iff (!reset_n)
    !(!running && position != 8'd0));

endmodule
