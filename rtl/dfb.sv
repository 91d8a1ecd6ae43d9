module dfb
  import dfb_pkg::*;
#(
  parameter int COEF_WIDTH = 14
) (
  input  logic        sclk,
  input  logic        sresetn,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        beam_valid,
  input  logic [31:0] beam_data,
  output logic        beam_ready,

  input  logic        ping_start,
  input  logic [7:0]  ping_index,

  output logic        det_valid,
  output logic [63:0] det_data,
  input  logic        det_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // sclk reset
  logic sreset_n;

  reset_sync u_reset_sync (
    .clk         (sclk),
    .reset_n_in  (sresetn),
    .test_mode   (test_mode),
    .reset_n_out (sreset_n)
  );

  // the sclk reset as the hclk side of the settings transfer sees it
  logic sreset_n_hclk;

  reset_sync u_sreset_hclk_sync (
    .clk         (hclk),
    .reset_n_in  (sresetn),
    .test_mode   (test_mode),
    .reset_n_out (sreset_n_hclk)
  );

  // pipeline enable and gated clocks
  logic step;
  logic advance;
  logic fft_clk;
  logic cfar_clk;

  clock_gate u_fft_clock_gate (
    .clk         (sclk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  clock_gate u_cfar_clock_gate (
    .clk         (sclk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (cfar_clk)
  );

  // input
  logic        pair_valid;
  logic [63:0] pair_data;

  beam_in u_beam_in (
    .clk        (sclk),
    .reset_n    (sreset_n),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .beam_data  (beam_data),
    .pair_valid (pair_valid),
    .pair_data  (pair_data)
  );

  // hop control
  logic        write_done;
  logic        read_start;
  logic        read_data_frame;
  logic [2:0]  read_pair;
  logic        read_half;
  logic [2:0]  read_first_bank;
  logic [5:0]  read_first_row;
  frame_t      read_frame;
  settings_t [1:0] settings;
  logic        load_request;
  settings_t   load_data;
  logic        load_grant;
  logic        sclk_configured;
  logic        cfar_done;
  frame_t      cfar_done_frame;

  hop_ctrl u_hop_ctrl (
    .clk             (sclk),
    .reset_n         (sreset_n),
    .beam_valid      (beam_valid),
    .beam_ready      (beam_ready),
    .ping_start      (ping_start),
    .ping_index      (ping_index),
    .write_done      (write_done),
    .advance         (advance),
    .step            (step),
    .read_start      (read_start),
    .read_data_frame (read_data_frame),
    .read_pair       (read_pair),
    .read_half       (read_half),
    .read_first_bank (read_first_bank),
    .read_first_row  (read_first_row),
    .read_frame      (read_frame),
    .cfar_done       (cfar_done),
    .cfar_done_frame (cfar_done_frame),
    .load_request    (load_request),
    .load_data       (load_data),
    .load_grant      (load_grant),
    .settings        (settings),
    .configured      (sclk_configured)
  );

  // corner-turn store
  logic        ct_first;
  frame_t      ct_frame;
  logic [7:0]  ct_index;
  logic [31:0] ct_sample;

  corner_turn u_corner_turn (
    .clk             (sclk),
    .reset_n         (sreset_n),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .write_done      (write_done),
    .step            (step),
    .read_start      (read_start),
    .read_data_frame (read_data_frame),
    .read_pair       (read_pair),
    .read_half       (read_half),
    .read_first_bank (read_first_bank),
    .read_first_row  (read_first_row),
    .read_frame      (read_frame),
    .out_first       (ct_first),
    .out_frame       (ct_frame),
    .out_index       (ct_index),
    .out_sample      (ct_sample)
  );

  // window
  logic        win_first;
  frame_t      win_frame;
  logic [7:0]  win_index;
  logic [31:0] win_sample;

  window #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_window (
    .clk        (sclk),
    .reset_n    (sreset_n),
    .step       (step),
    .in_first   (ct_first),
    .in_frame   (ct_frame),
    .in_index   (ct_index),
    .in_sample  (ct_sample),
    .out_first  (win_first),
    .out_frame  (win_frame),
    .out_index  (win_index),
    .out_sample (win_sample)
  );

  // fft on the gated clock
  logic        fft_first;
  frame_t      fft_frame;
  logic [7:0]  fft_index;
  logic [31:0] fft_sample;
  logic        fft_overflow;

  fft256 #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_fft (
    .clk        (fft_clk),
    .reset_n    (sreset_n),
    .in_first   (win_first),
    .in_frame   (win_frame),
    .in_index   (win_index),
    .in_sample  (win_sample),
    .out_first  (fft_first),
    .out_frame  (fft_frame),
    .out_index  (fft_index),
    .out_sample (fft_sample),
    .overflow   (fft_overflow)
  );

  // bin power
  logic        pow_first;
  frame_t      pow_frame;
  logic [7:0]  pow_index;
  logic [30:0] pow_value;

  bin_power u_bin_power (
    .clk       (sclk),
    .reset_n   (sreset_n),
    .step      (step),
    .in_first  (fft_first),
    .in_frame  (fft_frame),
    .in_index  (fft_index),
    .in_sample (fft_sample),
    .out_first (pow_first),
    .out_frame (pow_frame),
    .out_index (pow_index),
    .out_power (pow_value)
  );

  // ridge tracker and notch
  logic        rdg_first;
  frame_t      rdg_frame;
  logic [7:0]  rdg_index;
  logic [30:0] rdg_power;
  logic        rdg_notch;

  ridge u_ridge (
    .clk       (sclk),
    .reset_n   (sreset_n),
    .step      (step),
    .settings  (settings),
    .in_first  (pow_first),
    .in_frame  (pow_frame),
    .in_index  (pow_index),
    .in_power  (pow_value),
    .out_first (rdg_first),
    .out_frame (rdg_frame),
    .out_index (rdg_index),
    .out_power (rdg_power),
    .out_notch (rdg_notch)
  );

  // cfar on the gated clock
  logic        cand_valid;
  frame_t      cand_frame;
  logic [7:0]  cand_bin;
  logic [30:0] cand_power;
  logic [40:0] cand_threshold;

  cfar u_cfar (
    .clk            (cfar_clk),
    .reset_n        (sreset_n),
    .settings       (settings),
    .in_first       (rdg_first),
    .in_frame       (rdg_frame),
    .in_index       (rdg_index),
    .in_power       (rdg_power),
    .in_notch       (rdg_notch),
    .cand_valid     (cand_valid),
    .cand_frame     (cand_frame),
    .cand_bin       (cand_bin),
    .cand_power     (cand_power),
    .cand_threshold (cand_threshold),
    .done           (cfar_done),
    .done_frame     (cfar_done_frame)
  );

  // record output
  det_out u_det_out (
    .clk            (sclk),
    .reset_n        (sreset_n),
    .step           (step),
    .cand_valid     (cand_valid),
    .cand_frame     (cand_frame),
    .cand_bin       (cand_bin),
    .cand_power     (cand_power),
    .cand_threshold (cand_threshold),
    .advance        (advance),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .det_ready      (det_ready)
  );

  // control port and crossings
  settings_t settings_regs;
  logic      commit;
  logic      commit_busy;
  logic      configured_hclk;
  logic      status_overflow;
  logic      status_sclk_reset;

  ahb_regs u_ahb_regs (
    .clk               (hclk),
    .reset_n           (hresetn),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hburst            (ahb_hburst),
    .hprot             (ahb_hprot),
    .hmastlock         (ahb_hmastlock),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hrdata            (ahb_hrdata),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .settings_regs     (settings_regs),
    .commit            (commit),
    .commit_busy       (commit_busy),
    .configured        (configured_hclk),
    .status_overflow   (status_overflow),
    .status_sclk_reset (status_sclk_reset)
  );

  cfg_sync u_cfg_sync (
    .hclk            (hclk),
    .hreset_n        (hresetn),
    .commit          (commit),
    .settings_regs   (settings_regs),
    .commit_busy     (commit_busy),
    .configured_hclk (configured_hclk),
    .sreset_n_hclk   (sreset_n_hclk),
    .sclk            (sclk),
    .sreset_n        (sreset_n),
    .load_request    (load_request),
    .load_data       (load_data),
    .load_grant      (load_grant),
    .configured      (sclk_configured)
  );

  status_sync u_status_sync (
    .sclk              (sclk),
    .sreset_n          (sreset_n),
    .fft_overflow      (fft_overflow & step),
    .hclk              (hclk),
    .hreset_n          (hresetn),
    .status_overflow   (status_overflow),
    .status_sclk_reset (status_sclk_reset)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
