module ahb_regs
  import dfb_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output settings_t   settings_regs,
  output logic        commit,
  input  logic        commit_busy,
  input  logic        configured,
  input  logic        status_overflow,
  input  logic        status_sclk_reset
);

  // word addresses
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CONTROL_WORD       = 10'h001;
  localparam logic [9:0] COMMIT_WORD        = 10'h002;
  localparam logic [9:0] STATUS_WORD        = 10'h003;
  localparam logic [9:0] SPEED_WORD         = 10'h004;
  localparam logic [9:0] DOPPLER_SCALE_WORD = 10'h005;
  localparam logic [9:0] RIDGE_WORD         = 10'h006;
  localparam logic [9:0] CFAR_WORD          = 10'h007;
  localparam logic [9:0] ALPHA_WORD         = 10'h008;
  localparam logic [5:0] BEAM_COS_BLOCK     = 6'h01;

  localparam logic [31:0] BLOCK_ID = 32'h4446_4201;

  logic        transfer;
  logic [3:0]  lanes;
  logic        data_write;
  logic        data_read;
  logic [9:0]  data_word;
  logic [3:0]  data_lanes;
  logic [31:0] lane_mask;
  logic [31:0] current_word;
  logic [31:0] written_word;
  logic        beam_cos_word;
  logic [3:0]  beam_index;
  logic        status_write;
  logic        overflow_flag;
  logic        sclk_reset_flag;

  settings_t regs;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_word <= '0;
      data_lanes <= '0;
    end else begin
      data_write <= transfer && hwrite;
      data_read <= transfer && !hwrite;
      if (transfer) begin
        data_word <= haddr[11:2];
        data_lanes <= lanes;
      end
    end
  end

  // data phase
  assign lane_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};
  assign beam_cos_word = data_word[9:4] == BEAM_COS_BLOCK;
  assign beam_index = data_word[3:0];
  assign commit = data_write && data_word == COMMIT_WORD && data_lanes[0] && hwdata[0];

  assign written_word = (current_word & ~lane_mask) | (hwdata & lane_mask);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      regs.notch_enable <= 1'b1;
      regs.speed <= 16'h0000;
      regs.doppler_scale <= 16'h0100;
      regs.search_width <= 7'd4;
      regs.notch_width <= 7'd2;
      regs.reference_code <= 2'd1;
      regs.guard <= 2'd1;
      regs.alpha <= 16'h0800;
      regs.beam_cos <= '0;
    end else if (data_write) begin
      case (data_word)
        CONTROL_WORD: begin
          regs.notch_enable <= written_word[0];
        end
        SPEED_WORD: begin
          regs.speed <= written_word[15:0];
        end
        DOPPLER_SCALE_WORD: begin
          regs.doppler_scale <= written_word[15:0];
        end
        RIDGE_WORD: begin
          regs.search_width <= written_word[6:0];
          regs.notch_width <= written_word[22:16];
        end
        CFAR_WORD: begin
          regs.reference_code <= written_word[1:0];
          regs.guard <= written_word[5:4];
        end
        ALPHA_WORD: begin
          regs.alpha <= written_word[15:0];
        end
        default: begin
          if (beam_cos_word) begin
            regs.beam_cos[beam_index] <= written_word[15:0];
          end
        end
      endcase
    end
  end

  assign settings_regs = regs;

  // status, a new event wins over a clear in the same cycle
  assign status_write = data_write && data_word == STATUS_WORD && data_lanes[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_flag <= 1'b0;
      sclk_reset_flag <= 1'b0;
    end else begin
      if (status_overflow) begin
        overflow_flag <= 1'b1;
      end else if (status_write && hwdata[0]) begin
        overflow_flag <= 1'b0;
      end
      if (status_sclk_reset) begin
        sclk_reset_flag <= 1'b1;
      end else if (status_write && hwdata[1]) begin
        sclk_reset_flag <= 1'b0;
      end
    end
  end

  // register view of the data phase address
  always_comb begin
    current_word = '0;
    case (data_word)
      ID_WORD: current_word = BLOCK_ID;
      CONTROL_WORD: current_word[0] = regs.notch_enable;
      STATUS_WORD: current_word[3:0] = {configured, commit_busy, sclk_reset_flag, overflow_flag};
      SPEED_WORD: current_word[15:0] = regs.speed;
      DOPPLER_SCALE_WORD: current_word[15:0] = regs.doppler_scale;
      RIDGE_WORD: begin
        current_word[6:0] = regs.search_width;
        current_word[22:16] = regs.notch_width;
      end
      CFAR_WORD: begin
        current_word[1:0] = regs.reference_code;
        current_word[5:4] = regs.guard;
      end
      ALPHA_WORD: current_word[15:0] = regs.alpha;
      default: begin
        if (beam_cos_word) begin
          current_word[15:0] = regs.beam_cos[beam_index];
        end
      end
    endcase
  end

  assign hrdata = data_read ? current_word : 32'h0;

endmodule
