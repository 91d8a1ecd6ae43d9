package dfb_pkg;

  typedef struct packed {
    logic              notch_enable;
    logic [15:0]       speed;
    logic [15:0]       doppler_scale;
    logic [6:0]        search_width;
    logic [6:0]        notch_width;
    logic [1:0]        reference_code;
    logic [1:0]        guard;
    logic [15:0]       alpha;
    logic [15:0][15:0] beam_cos;
  } settings_t;

  typedef struct packed {
    logic        data;
    logic [3:0]  beam;
    logic [11:0] range_index;
    logic [7:0]  ping_index;
    logic        set;
    logic        hop_first;
    logic        hop_last;
    logic [3:0]  exponent;
  } frame_t;

  localparam int SETTINGS_BITS = $bits(settings_t);
  localparam int FRAME_BITS = $bits(frame_t);

endpackage
