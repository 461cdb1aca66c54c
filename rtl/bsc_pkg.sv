// Ponoka-BSC shared definitions

`ifndef BSC_LANES
`define BSC_LANES 2
`endif

package bsc_pkg;

  // weight datapaths per tile
  localparam int LANES = `BSC_LANES;

  // element record
  typedef struct packed {
    logic [5:0]  reserved;
    logic        en_b;
    logic        en_a;
    logic [7:0]  taper;
    logic [7:0]  cal_b;
    logic [7:0]  cal_a;
    logic [15:0] y;
    logic [15:0] x;
  } record_t;

  // beam weight
  typedef struct packed {
    logic [2:0] tag;
    logic       serving;
    logic       enable;
    logic [4:0] atten;
    logic [5:0] phase;
  } weight_t;

  // lane word, beam B in the upper half
  typedef struct packed {
    weight_t b;
    weight_t a;
  } word_t;

  function automatic weight_t make_weight(logic [5:0] phase, logic [4:0] atten, logic enable,
                                          logic serving, logic [2:0] tag);
    weight_t w;
    w.tag     = tag;
    w.serving = serving;
    w.enable  = enable;
    w.atten   = atten;
    w.phase   = phase;
    return w;
  endfunction

endpackage
