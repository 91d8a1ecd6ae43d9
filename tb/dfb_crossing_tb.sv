`timescale 1ns / 1ps

// The settings that a hop ran with cannot be read at the ports, so its records are compared with those of
// reference hops run with each ALPHA. Every try starts at its own phase of hclk against sclk, so that the
// tries sweep the crossings at either sclk period.
module dfb_crossing_tb;
  import dfb_tb_pkg::*;

  localparam int COMMIT_TRIES = 24;
  localparam int OPEN_COMMIT_TRIES = 21;
  localparam int WAITING_COMMIT_TRIES = 6;
  localparam int STATUS_TRIES = 64;

  localparam logic [31:0] EARLY_ALPHA = 32'h072;
  localparam logic [31:0] LATE_ALPHA = 32'h1DC;
  localparam logic [31:0] BASE_ALPHA = 32'h100;
  localparam logic [31:0] BACKLOG_ALPHA = 32'h180;
  localparam logic [31:0] CUT_ALPHA = 32'h0C0;
  localparam logic [31:0] CURRENT_ALPHA = 32'h2A0;

  localparam int RECORD_WAIT = 5800;
  localparam int SECOND_HOP_WAIT = BINS_PER_HOP + 16 + RECORD_WAIT;
  localparam int READ_LIMIT = 2000;
  localparam int READY_LIMIT = 20_000;
  localparam real LONG_RESET = 400.0;
  localparam longint CYCLE_LIMIT = 4_000_000;
  localparam logic [63:0] RANGE_FIELD = 64'hFFF << 40;

  // ports
  logic        sclk = 1'b0;
  logic        sresetn = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        beam_valid = 1'b0;
  logic [31:0] beam_data = '0;
  logic        beam_ready;
  logic        ping_start = 1'b0;
  logic [7:0]  ping_index = '0;
  logic        det_valid;
  logic [63:0] det_data;
  logic        det_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dfb dut (.*);

  // clocks. Outputs are sampled just before each rising edge and inputs driven just after it.
  localparam real SAMPLE_SKEW = 0.1;
  localparam real DRIVE_SKEW = 0.5;
  localparam real HCLK_PERIOD = 20.0;

  real  sclk_period = 8.138;
  real  sclk_rise = 0.0;
  real  hclk_rise = 0.0;
  real  sclk_drive_time = -1.0;
  real  hclk_drive_time = -1.0;
  event sclk_sample;
  event sclk_drive;
  event hclk_sample;
  event hclk_drive;

  initial begin
    void'($value$plusargs("period_ns=%f", sclk_period));
    forever begin
      #(sclk_period / 2.0 - SAMPLE_SKEW);
      -> sclk_sample;
      #(SAMPLE_SKEW);
      sclk = 1'b1;
      sclk_rise = $realtime;
      #(DRIVE_SKEW);
      sclk_drive_time = $realtime;
      -> sclk_drive;
      #(sclk_period / 2.0 - DRIVE_SKEW);
      sclk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      hclk = 1'b1;
      hclk_rise = $realtime;
      #(DRIVE_SKEW);
      hclk_drive_time = $realtime;
      -> hclk_drive;
      #(HCLK_PERIOD / 2.0 - DRIVE_SKEW);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0 - SAMPLE_SKEW);
      -> hclk_sample;
      #(SAMPLE_SKEW);
    end
  end

  string  test_name = "";
  longint cycle = 0;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (at %0.3f ns, sclk cycle %0d)", test_name, reason, $realtime, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  // a low-discrepancy point of the unit cube for each try
  function automatic real sweep(int try_index, int axis);
    real step [3] = '{0.7548776662, 0.5698402910, 0.4301597090};
    return wrap(0.5 + try_index * step[axis], 1.0);
  endfunction

  // every hop repeats the same four samples of each beam, so from hop 64 on all hops have the same
  // spectra and their records depend on the settings alone
  bit          overflow_data = 1'b0;
  logic [63:0] bfp_case [8192];
  int          bfp_words = 0;

  function automatic logic [31:0] tone_word(int index);
    int beam = index % 16;
    int slot = (index / 16) % 4;
    int main_level = 2000 + 700 * beam;
    int side_level = 1500 + 300 * (15 - beam);
    int half_level = (beam % 4) * 800;
    int in_phase [4] = '{main_level + side_level + half_level + 500, -half_level + 500,
                         -main_level - side_level + half_level + 500, -half_level + 500};
    int quadrature [4] = '{half_level - 500, main_level - side_level - half_level - 500,
                           half_level - 500, -main_level + side_level - half_level - 500};
    return {16'(quadrature[slot]), 16'(in_phase[slot])};
  endfunction

  // beam 15 of the bfp case saturates stage 6 in hop 64, the other beams are silent
  function automatic logic [31:0] word_value(int index);
    if (!overflow_data) return tone_word(index);
    if (index % 16 != 15 || index >= bfp_words) return 32'h0;
    return bfp_case[1 + index][31:0];
  endfunction

  task automatic load_bfp_case();
    string name = "tests/cases/bfp/stimulus.hex";
    int file = $fopen(name, "r");
    if (file == 0) fail({"cannot open ", name});
    $fclose(file);
    for (int i = 0; i < 8192; i++) bfp_case[i] = EMPTY_ENTRY;
    $readmemh(name, bfp_case);
    bfp_words = (FIRST_SPECTRUM_HOP + 2) * WORDS_PER_HOP;
    if ($isunknown(bfp_case[0]) || bfp_case[0] < 64'(bfp_words) || bfp_case[0] > 64'd8190)
      fail($sformatf("%s holds %0d entries, fewer than the %0d words of hops 0 to 64", name, bfp_case[0], bfp_words));
    for (int i = 1; i <= bfp_words; i++)
      if (bfp_case[i][63:56] !== OP_WORD)
        fail($sformatf("%s entry %0d is no word: %016h", name, i, bfp_case[i]));
    overflow_data = 1'b1;
  endtask

  // sclk side, counted from the last sclk reset
  int          words = 0;
  int          hops = 0;
  longint      boundary_cycle [128];
  real         boundary_time [128];
  logic [63:0] records [$];
  logic        sampled_beam_ready = 1'b0;

  always @(sclk_sample) begin
    cycle++;
    sampled_beam_ready = beam_ready;
    if (beam_valid && beam_ready === 1'b1) begin
      words++;
      if (words % WORDS_PER_HOP == 0 && hops < 128) begin
        boundary_cycle[hops] = cycle;
        boundary_time[hops] = $realtime + SAMPLE_SKEW;
        hops++;
      end
    end
    if (det_valid === 1'b1 && det_ready) records.push_back(det_data);
    if (cycle > CYCLE_LIMIT) fail($sformatf("run longer than %0d sclk cycles", CYCLE_LIMIT));
  end

  logic [31:0] sampled_hrdata = '0;

  always @(hclk_sample) sampled_hrdata = ahb_hrdata;

  task automatic sclk_align();
    if ($realtime != sclk_drive_time) @(sclk_drive);
  endtask

  task automatic hclk_align();
    if ($realtime != hclk_drive_time) @(hclk_drive);
  endtask

  task automatic sclk_cycles(int count);
    repeat (count) @(sclk_drive);
  endtask

  // an hclk drive point whose edge lies in the given fraction of the sclk period after an sclk edge
  task automatic hclk_at_phase(real fraction, real width);
    forever begin
      real offset;
      @(hclk_drive);
      offset = wrap(hclk_rise - sclk_rise, sclk_period) / sclk_period;
      if (wrap(offset - fraction, 1.0) < width) return;
    end
  endtask

  // an sclk drive point whose edge lies in the given fraction of the hclk period after an hclk edge
  task automatic sclk_at_phase(real fraction, real width);
    forever begin
      real offset;
      @(sclk_drive);
      offset = wrap(sclk_rise - hclk_rise, HCLK_PERIOD) / HCLK_PERIOD;
      if (wrap(offset - fraction, 1.0) < width) return;
    end
  endtask

  // AHB master: transfers back to back, each address phase beside the previous data phase
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t transfers [$];

  function automatic transfer_t write_transfer(logic [11:0] address, logic [31:0] data);
    return '{write: 1'b1, address: address, data: data};
  endfunction

  function automatic transfer_t read_transfer(logic [11:0] address);
    return '{write: 1'b0, address: address, data: '0};
  endfunction

  task automatic address_phase(bit write, logic [11:0] address);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
  endtask

  task automatic idle_phase();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_execute();
    hclk_align();
    for (int i = 0; i <= transfers.size(); i++) begin
      if (i < transfers.size()) address_phase(transfers[i].write, transfers[i].address);
      else idle_phase();
      if (i > 0 && transfers[i - 1].write) ahb_hwdata <= transfers[i - 1].data;
      @(hclk_drive);
      if (i > 0 && !transfers[i - 1].write) transfers[i - 1].data = sampled_hrdata;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    transfers = {write_transfer(address, data)};
    ahb_execute();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    transfers = {read_transfer(address)};
    ahb_execute();
    data = transfers[0].data;
  endtask

  task automatic wait_status(logic [31:0] mask, bit value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (((status & mask) != 0) == value) return;
    end
    fail($sformatf("%s: STATUS %08h after %0d reads", what, status, limit));
  endtask

  task automatic commit_settled(logic [31:0] alpha);
    transfers = {write_transfer(ADDR_ALPHA, alpha), write_transfer(ADDR_COMMIT, 32'h1)};
    ahb_execute();
    wait_status(STATUS_COMMIT_BUSY, 1'b0, READ_LIMIT, $sformatf("commit of ALPHA %03h", alpha));
  endtask

  // sclk domain
  task automatic sclk_reset(real length);
    sresetn = 1'b0;
    words = 0;
    hops = 0;
    records = {};
    sampled_beam_ready = 1'b0;
    #(length);
    sresetn = 1'b1;
  endtask

  task automatic wait_ready(string after);
    int waited = 0;
    sclk_align();
    while (sampled_beam_ready !== 1'b1) begin
      @(sclk_drive);
      if (++waited > READY_LIMIT) fail({"beam_ready did not rise after ", after});
    end
  endtask

  task automatic feed_hops(int count);
    int target = words + count * WORDS_PER_HOP;
    int stalled = 0;
    sclk_align();
    while (words < target) begin
      int taken = words;
      beam_valid <= 1'b1;
      beam_data <= word_value(words);
      @(sclk_drive);
      stalled = (words == taken) ? stalled + 1 : 0;
      if (stalled > READY_LIMIT) fail($sformatf("input stalled at word %0d", words));
    end
    beam_valid <= 1'b0;
  endtask

  task automatic wait_after_boundary(int hop, int count);
    sclk_align();
    while (cycle < boundary_cycle[hop] + count) @(sclk_drive);
  endtask

  function automatic void hop_records(int hop, ref logic [63:0] list [$]);
    list = {};
    foreach (records[i])
      if (record_range(records[i]) == hop) list.push_back(records[i]);
  endfunction

  // the first difference of two hops' records, range aside, or "" when they agree
  function automatic string difference(logic [63:0] received [$], logic [63:0] wanted [$]);
    int count = received.size() < wanted.size() ? received.size() : wanted.size();
    for (int i = 0; i < count; i++)
      if ((received[i] & ~RANGE_FIELD) !== (wanted[i] & ~RANGE_FIELD))
        return $sformatf("record %0d is %s, expected %s", i, record_text(received[i]), record_text(wanted[i]));
    if (received.size() != wanted.size())
      return $sformatf("%0d records, expected %0d", received.size(), wanted.size());
    return "";
  endfunction

  // both resets fall after time zero, so that they act on registers that start at random values
  task automatic power_up();
    #1.0;
    sresetn = 1'b0;
    hresetn = 1'b0;
    sclk_cycles(6);
    sresetn <= 1'b1;
    hclk_align();
    repeat (4) @(hclk_drive);
    hresetn <= 1'b1;
    wait_status(STATUS_SCLK_CONFIGURED, 1'b1, READ_LIMIT, "sclk_configured not set after the resets");
    wait_status(STATUS_COMMIT_BUSY, 1'b0, READ_LIMIT, "commit_busy not clear after the resets");
  endtask

  // commit after busy

  // ALPHA and COMMIT, STATUS read back to back until commit_busy reads 0, and in the next two data phases
  // a second COMMIT and a write of ALPHA. The bench looks at hrdata early in each read's data phase to
  // place the commit's address phase beside it, and then checks the value at the end of the phase.
  task automatic commit_after_busy(output int reads);
    logic [31:0] early;
    hclk_align();
    address_phase(1'b1, ADDR_ALPHA);
    @(hclk_drive);
    address_phase(1'b1, ADDR_COMMIT);
    ahb_hwdata <= EARLY_ALPHA;
    @(hclk_drive);
    address_phase(1'b0, ADDR_STATUS);
    ahb_hwdata <= 32'h1;
    @(hclk_drive);
    reads = 1;
    forever begin
      early = ahb_hrdata;
      if ((early & STATUS_COMMIT_BUSY) == 0) break;
      if (reads >= READ_LIMIT) fail($sformatf("commit_busy did not fall: STATUS %08h", early));
      @(hclk_drive);
      reads++;
    end

    address_phase(1'b1, ADDR_COMMIT);
    @(hclk_drive);
    if (sampled_hrdata !== early)
      fail($sformatf("STATUS read %08h early in its data phase and %08h at its end", early, sampled_hrdata));
    address_phase(1'b1, ADDR_ALPHA);
    ahb_hwdata <= 32'h1;
    @(hclk_drive);
    idle_phase();
    ahb_hwdata <= LATE_ALPHA;
    @(hclk_drive);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, READ_LIMIT, "second commit");
  endtask

  task automatic run_hop(ref logic [63:0] list [$]);
    int hop = hops;
    feed_hops(1);
    wait_after_boundary(hop, RECORD_WAIT);
    hop_records(hop, list);
  endtask

  task automatic run_commit_after_busy();
    logic [63:0] early [$];
    logic [63:0] late [$];
    logic [63:0] again [$];
    logic [63:0] received [$];
    string       mismatch;

    power_up();
    feed_hops(FIRST_SPECTRUM_HOP);

    // reference hops, committed with the bus idle, after a first hop whose stages all scale
    commit_settled(EARLY_ALPHA);
    run_hop(received);
    run_hop(early);
    run_hop(again);
    mismatch = difference(again, early);
    if (mismatch != "") fail({"two hops with ALPHA 072 differ: ", mismatch});
    commit_settled(LATE_ALPHA);
    run_hop(late);
    run_hop(again);
    mismatch = difference(again, late);
    if (mismatch != "") fail({"two hops with ALPHA 1dc differ: ", mismatch});
    if (difference(late, early) == "") fail("hops with ALPHA 072 and 1dc give the same records");
    $display("reference hops: %0d records with ALPHA 072, %0d with ALPHA 1dc", early.size(), late.size());

    for (int try_index = 0; try_index < COMMIT_TRIES; try_index++) begin
      real phase = real'(try_index) / COMMIT_TRIES;
      int  reads;
      int  hop;

      hclk_at_phase(phase, 1.0 / COMMIT_TRIES);
      commit_after_busy(reads);
      hop = hops;
      run_hop(received);
      mismatch = difference(received, early);
      if (mismatch != "") begin
        if (difference(received, late) == "")
          fail($sformatf("try %0d (hclk %0.2f of sclk): hop %0d ran with ALPHA 1dc, written after the commit that followed commit_busy 0",
                         try_index, phase, hop));
        fail($sformatf("try %0d: hop %0d matches neither ALPHA: %s", try_index, hop, mismatch));
      end
      $display("try %0d: hclk at %0.2f of sclk, commit_busy read 0 at read %0d, hop %0d ran with ALPHA 072",
               try_index, phase, reads, hop);
    end
  endtask

  // sclk reset with an open transfer

  task automatic run_after_reset(ref logic [63:0] first [$], ref logic [63:0] second [$]);
    wait_ready("the sclk reset");
    feed_hops(FIRST_SPECTRUM_HOP + 2);
    wait_after_boundary(FIRST_SPECTRUM_HOP + 1, SECOND_HOP_WAIT);
    hop_records(FIRST_SPECTRUM_HOP, first);
    hop_records(FIRST_SPECTRUM_HOP + 1, second);
  endtask

  logic [63:0] cut_first [$];
  logic [63:0] cut_second [$];
  logic [63:0] current_first [$];
  logic [63:0] current_second [$];

  task automatic reference_after_reset(logic [31:0] alpha, ref logic [63:0] first [$], ref logic [63:0] second [$]);
    commit_settled(alpha);
    sclk_reset(LONG_RESET);
    run_after_reset(first, second);
  endtask

  // the first two hops after a reset against the references of the current and the cut ALPHA
  task automatic check_after_reset(string try_text);
    logic [63:0] first [$];
    logic [63:0] second [$];
    string       mismatch;

    run_after_reset(first, second);
    mismatch = difference(first, current_first);
    if (mismatch == "") mismatch = difference(second, current_second);
    if (mismatch == "") return;
    if (difference(first, cut_first) == "" || difference(second, cut_second) == "")
      fail($sformatf("%s: a hop after the sclk reset ran with ALPHA %03h, not the current ALPHA %03h", try_text,
                     CUT_ALPHA, CURRENT_ALPHA));
    fail($sformatf("%s: hops after the sclk reset match neither ALPHA: %s", try_text, mismatch));
  endtask

  task automatic run_sreset_open_transfer();
    power_up();

    reference_after_reset(CUT_ALPHA, cut_first, cut_second);
    reference_after_reset(CURRENT_ALPHA, current_first, current_second);
    if (difference(cut_first, current_first) == "" || difference(cut_second, current_second) == "")
      fail("hops 63 and 64 do not tell the two ALPHA values apart");
    $display("reference hops 63 and 64: %0d and %0d records with ALPHA %03h, %0d and %0d with ALPHA %03h",
             cut_first.size(), cut_second.size(), CUT_ALPHA, current_first.size(), current_second.size(), CURRENT_ALPHA);

    // a commit in flight, then the register written again, and the reset 0 to 6 hclk cycles later
    for (int try_index = 0; try_index < OPEN_COMMIT_TRIES; try_index++) begin
      int  delay = try_index % 7;
      real fraction = 0.3 + 19.4 * sweep(try_index, 0);
      real length = 2.0 + 198.0 * sweep(try_index, 1) ** 2;
      real phase = sweep(try_index, 2);
      string try_text = $sformatf("open try %0d (reset %0d hclk cycles and %0.1f ns after the commit, %0.1f ns long)",
                                  try_index, delay, fraction, length);

      commit_settled(BASE_ALPHA);
      hclk_at_phase(phase, 0.05);
      fork
        begin
          transfers = {write_transfer(ADDR_ALPHA, CUT_ALPHA), write_transfer(ADDR_COMMIT, 32'h1),
                       write_transfer(ADDR_ALPHA, CURRENT_ALPHA)};
          ahb_execute();
        end
        begin
          // the commit's data phase ends at the third edge
          repeat (3 + delay) @(posedge hclk);
          #(fraction);
          sclk_reset(length);
        end
      join
      check_after_reset(try_text);
      $display("%s: hops 63 and 64 ran with ALPHA %03h", try_text, CURRENT_ALPHA);
    end

    // a commit waiting behind a backlog that holds both sets, then the register written again
    for (int try_index = 0; try_index < WAITING_COMMIT_TRIES; try_index++) begin
      int    gap = (try_index * 5) % 11;
      int    length = 1 + (try_index * 7) % 10;
      string try_text = $sformatf("waiting try %0d (reset %0d sclk cycles after det_ready rose, %0d cycles long)",
                                  try_index, gap, length);
      logic [31:0] status;

      ahb_write(ADDR_ALPHA, BASE_ALPHA);
      sclk_reset(LONG_RESET);
      wait_ready("the sclk reset");
      det_ready <= 1'b0;
      feed_hops(FIRST_SPECTRUM_HOP + 1);
      commit_settled(BACKLOG_ALPHA);
      feed_hops(1);
      transfers = {write_transfer(ADDR_ALPHA, CUT_ALPHA), write_transfer(ADDR_COMMIT, 32'h1)};
      ahb_execute();
      repeat (300) @(hclk_drive);
      ahb_read(ADDR_STATUS, status);
      if ((status & STATUS_COMMIT_BUSY) == 0)
        fail($sformatf("%s: STATUS %08h, the commit did not wait although hops 63 and 64 hold both sets", try_text, status));
      ahb_write(ADDR_ALPHA, CURRENT_ALPHA);

      sclk_align();
      det_ready <= 1'b1;
      sclk_cycles(gap);
      #(sclk_period / 4.0);
      sclk_reset(length * sclk_period);
      check_after_reset(try_text);
      $display("%s: hops 63 and 64 ran with ALPHA %03h", try_text, CURRENT_ALPHA);
    end
  endtask

  // sclk reset while an overflow is reported

  // STATUS cleared after a long sclk reset, then hops 0 to 64 started at a chosen hclk phase
  task automatic status_pass(real phase);
    logic [31:0] status;

    // the reset's event may arrive after beam_ready, so the bit must not be left set by an earlier reset
    ahb_write(ADDR_STATUS, STATUS_SCLK_RESET);
    sclk_reset(LONG_RESET);
    wait_ready("a long sclk reset");
    wait_status(STATUS_SCLK_RESET, 1'b1, READ_LIMIT, "sclk_reset not set by a long sclk reset");
    transfers = {write_transfer(ADDR_STATUS, STATUS_FFT_OVERFLOW | STATUS_SCLK_RESET), read_transfer(ADDR_STATUS)};
    ahb_execute();
    if ((transfers[1].data & (STATUS_FFT_OVERFLOW | STATUS_SCLK_RESET)) != 0)
      fail($sformatf("STATUS %08h after a write of 3", transfers[1].data));
    sclk_at_phase(phase, 0.05);
    feed_hops(FIRST_SPECTRUM_HOP + 2);
  endtask

  // from hop 64's boundary to the first STATUS read that shows fft_overflow
  task automatic overflow_delay(real phase, output real delay);
    logic [31:0] status;
    real         boundary;
    status_pass(phase);
    boundary = boundary_time[FIRST_SPECTRUM_HOP + 1];
    for (int reads = 0; ; reads++) begin
      if (reads > 3 * SECOND_HOP_WAIT) fail("fft_overflow not set by hops 63 and 64 of beam 15");
      ahb_read(ADDR_STATUS, status);
      if ((status & STATUS_FFT_OVERFLOW) != 0) break;
    end
    delay = hclk_drive_time - DRIVE_SKEW - SAMPLE_SKEW - boundary;
  endtask

  task automatic run_sreset_status();
    real first;
    real second;
    real shown;

    load_bfp_case();
    power_up();
    overflow_delay(0.0, first);
    overflow_delay(0.5, second);
    shown = first < second ? first : second;
    $display("fft_overflow read %0.1f and %0.1f ns after the boundary of hop 64", first, second);

    for (int try_index = 0; try_index < STATUS_TRIES; try_index++) begin
      real         lead = 60.0 + 40.0 * sweep(try_index, 0);
      real         length = 1.5 + 14.5 * sweep(try_index, 1);
      real         phase = sweep(try_index, 2);
      logic [31:0] status;

      status_pass(phase);
      if ($realtime > boundary_time[FIRST_SPECTRUM_HOP + 1] + shown - lead)
        fail($sformatf("try %0d: hop 64 ended too late for a reset %0.1f ns before fft_overflow shows", try_index, lead));
      #(boundary_time[FIRST_SPECTRUM_HOP + 1] + shown - lead - $realtime);
      sclk_reset(length);
      wait_ready("a short sclk reset");
      hclk_align();
      repeat (150) @(hclk_drive);
      ahb_read(ADDR_STATUS, status);
      if ((status & STATUS_SCLK_RESET) == 0)
        fail($sformatf("try %0d: STATUS %08h, sclk_reset clear after an sclk reset of %0.1f ns taken %0.1f ns before fft_overflow shows",
                       try_index, status, length, lead));
      $display("try %0d: reset of %0.1f ns, %0.1f ns before fft_overflow shows, STATUS %08h", try_index, length, lead, status);
    end
  endtask

  // two sclk resets close together

  // The runs on the RTL bind tb/dfb_cfg_sync_probe.sv into cfg_sync, which reports its ports here. The
  // bench itself reads only the ports of the block, so that it still builds on a flat netlist.
  localparam int TWICE_TRIES = 48;
  localparam logic [15:0] TWICE_ALPHA = 16'h140;
  localparam int ALPHA_WRITE_LIMIT = 200;

  bit          probe_bound = 1'b0;
  bit          load_watch = 1'b0;
  string       twice_try = "";
  real         snapshot_time = 0.0;
  real         closest_load = 0.0;
  real         last_release = 0.0;
  bit          release_watch = 1'b0;
  bit          released_load = 1'b0;
  real         released_load_time = 0.0;
  logic [15:0] released_alpha = '0;
  real         alpha_time [$];
  logic [15:0] alpha_value [$];

  function automatic void probe_attached();
    probe_bound = 1'b1;
  endfunction

  function automatic void snapshot_changed();
    snapshot_time = $realtime;
  endfunction

  // the margin of 1 ps keeps an sclk edge that meets the hclk edge of the snapshot from failing on rounding
  function automatic void settings_loaded(logic [15:0] alpha);
    real age = $realtime - snapshot_time;
    if (!load_watch) return;
    if (age < 2.0 * sclk_period - 0.001)
      fail($sformatf("%s: load_data changed at %0.3f ns and was loaded %0.3f ns later, at %0.3f ns",
                     twice_try, snapshot_time, age, $realtime));
    if (age < closest_load) closest_load = age;
    if (release_watch && !released_load) begin
      released_load = 1'b1;
      released_load_time = $realtime;
      released_alpha = alpha;
    end
  endfunction

  // a new ALPHA in every hclk cycle until the first load after the last sclk reset
  task automatic write_alpha_until_load();
    alpha_time = {};
    alpha_value = {};
    hclk_align();
    address_phase(1'b1, ADDR_ALPHA);
    @(hclk_drive);
    forever begin
      logic [15:0] value;
      bit          last;
      value = TWICE_ALPHA + 16'(alpha_value.size());
      last = released_load;
      if (last) idle_phase();
      ahb_hwdata <= 32'(value);
      @(hclk_drive);
      alpha_time.push_back(hclk_rise);
      alpha_value.push_back(value);
      if (last) break;
      if (alpha_value.size() >= ALPHA_WRITE_LIMIT)
        fail($sformatf("%s: no load in %0d hclk cycles after the first ALPHA write", twice_try, ALPHA_WRITE_LIMIT));
    end
  endtask

  // the ALPHA held when sresetn last rose, or a later one, counted in writes after the rise
  task automatic check_released_alpha(output int later);
    int index = int'(released_alpha) - int'(TWICE_ALPHA);
    int held = 0;
    foreach (alpha_time[i])
      if (alpha_time[i] <= last_release) held = i;
    if (index < 0 || index >= alpha_value.size())
      fail($sformatf("%s: the first load after sresetn rose at %0.3f ns, at %0.3f ns, took ALPHA %03h, not written in this try",
                     twice_try, last_release, released_load_time, released_alpha));
    if (index < held)
      fail($sformatf("%s: the first load after sresetn rose at %0.3f ns, at %0.3f ns, took ALPHA %03h, which the register lost at %0.3f ns",
                     twice_try, last_release, released_load_time, released_alpha, alpha_time[index + 1]));
    later = index - held;
  endtask

  task automatic run_sreset_twice();
    logic [63:0] list [$];

    power_up();
    if (!probe_bound) fail("no cfg_sync probe: the run needs tb/dfb_cfg_sync_probe.sv and the RTL");
    load_watch = 1'b1;

    for (int try_index = 0; try_index < TWICE_TRIES; try_index++) begin
      real phase = sweep(try_index, 2);
      real lead = HCLK_PERIOD * sweep(try_index, 0);
      real first_length = 2.0 + 28.0 * sweep(try_index, 1);
      real spacing = 40.0 + 60.0 * real'(try_index) / TWICE_TRIES;
      real second_length = 1.0 + 11.0 * wrap(0.3 + try_index * 0.618034, 1.0);
      int  later;

      twice_try = $sformatf("try %0d (hclk at %0.2f of sclk, resets of %0.1f and %0.1f ns, %0.1f ns apart)",
                            try_index, phase, first_length, second_length, spacing);
      commit_settled(BASE_ALPHA);
      hclk_at_phase(phase, 0.02);
      closest_load = 1.0e9;
      release_watch = 1'b0;
      released_load = 1'b0;
      fork
        write_alpha_until_load();
        begin
          repeat (2) @(hclk_drive);
          #(lead);
          sclk_reset(first_length);
          #(spacing);
          sclk_reset(second_length);
          last_release = $realtime;
          release_watch = 1'b1;
        end
      join
      check_released_alpha(later);

      wait_ready("the second sclk reset");
      feed_hops(FIRST_SPECTRUM_HOP + 1);
      wait_after_boundary(FIRST_SPECTRUM_HOP, RECORD_WAIT);
      hop_records(FIRST_SPECTRUM_HOP, list);
      if (list.size() == 0) fail($sformatf("%s: no record from hop %0d", twice_try, FIRST_SPECTRUM_HOP));
      $display("%s: ALPHA %03h, %0d writes after the rise, loaded %0.1f ns after it, loads at least %0.1f ns after a snapshot, %0d records in hop %0d",
               twice_try, released_alpha, later, released_load_time - last_release, closest_load, list.size(), FIRST_SPECTRUM_HOP);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    case (test_name)
      "commit_after_busy":    run_commit_after_busy();
      "sreset_open_transfer": run_sreset_open_transfer();
      "sreset_status":        run_sreset_status();
      "sreset_twice":         run_sreset_twice();
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
