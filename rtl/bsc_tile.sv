// Beam weight tile

module bsc_tile
  import bsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        bc_load,
  input  logic [15:0] bc_u_a,
  input  logic [15:0] bc_v_a,
  input  logic [15:0] bc_u_b,
  input  logic [15:0] bc_v_b,
  input  logic [7:0]  bc_gain_a,
  input  logic [7:0]  bc_gain_b,
  input  logic        bc_serving,
  input  logic [2:0]  bc_tag,
  input  logic        stall,
  output logic        wt_valid,
  output logic [31:0] wt_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // leave the scan chains to the flow
  assign scan_out = '0;

  // synchronize reset
  logic rst_core_n;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  // Keep stall to a single inverter in front of the gate enables, because the path from the lane
  // ready registers is the tightest one into the tile.
  logic run;

  assign run = ~stall;

  logic clk_front, clk_back, clk_epoch;
  logic [LANES-1:0] clk_lane;

  clock_gate u_gate_front (
    .clk    (clk),
    .enable (run),
    .scan_en(scan_en),
    .gclk   (clk_front)
  );

  clock_gate u_gate_back (
    .clk    (clk),
    .enable (run),
    .scan_en(scan_en),
    .gclk   (clk_back)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gate
    clock_gate u_gate_lane (
      .clk    (clk),
      .enable (run),
      .scan_en(scan_en),
      .gclk   (clk_lane[lane])
    );
  end

  // The epoch gate is clocked by the front gate, so the epoch loads on bc_load without a stall
  // while stall still reaches only the inverter.
  clock_gate u_gate_epoch (
    .clk    (clk_front),
    .enable (bc_load),
    .scan_en(scan_en),
    .gclk   (clk_epoch)
  );

  // hold the epoch of the pass
  logic [15:0] u_a, v_a, u_b, v_b;
  logic [7:0]  gain_a, gain_b;
  logic        serving;
  logic [2:0]  tag;

  always_ff @(posedge clk_epoch) begin
    u_a     <= bc_u_a;
    v_a     <= bc_v_a;
    u_b     <= bc_u_b;
    v_b     <= bc_v_b;
    gain_a  <= bc_gain_a;
    gain_b  <= bc_gain_b;
    serving <= bc_serving;
    tag     <= bc_tag;
  end

  // register the record
  record_t record;

  always_ff @(posedge clk_front) record <= rec_data;

  // track valid through the five stages
  logic valid_in, valid_tree, valid_sum, valid_pack;

  always_ff @(posedge clk_front or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_in   <= 1'b0;
      valid_tree <= 1'b0;
      valid_sum  <= 1'b0;
      valid_pack <= 1'b0;
    end else begin
      valid_in   <= rec_valid;
      valid_tree <= valid_in;
      valid_sum  <= valid_tree;
      valid_pack <= valid_sum;
    end
  end

  always_ff @(posedge clk_back or negedge rst_core_n) begin
    if (!rst_core_n) wt_valid <= 1'b0;
    else             wt_valid <= valid_pack;
  end

  // route the beam values to each datapath
  logic [15:0] lane_u [LANES];
  logic [15:0] lane_v [LANES];
  logic [7:0]  lane_gain [LANES];
  logic [7:0]  lane_cal [LANES];
  logic        lane_enable [LANES];

  if (LANES == 2) begin : g_select
    assign lane_u[0]      = u_a;
    assign lane_v[0]      = v_a;
    assign lane_gain[0]   = gain_a;
    assign lane_cal[0]    = record.cal_a;
    assign lane_enable[0] = record.en_a;
    assign lane_u[1]      = u_b;
    assign lane_v[1]      = v_b;
    assign lane_gain[1]   = gain_b;
    assign lane_cal[1]    = record.cal_b;
    assign lane_enable[1] = record.en_b;
  end else begin : g_select
    // Take beam A in the first cycle of a record and beam B in the second. The beam's epoch values
    // are selected one cycle early into registers to keep the mux and its fanout out of the tree.
    logic        second_in;
    logic [15:0] beam_u, beam_v;
    logic [7:0]  beam_gain;

    always_ff @(posedge clk_front or negedge rst_core_n) begin
      if (!rst_core_n) second_in <= 1'b0;
      else             second_in <= valid_in;
    end

    always_ff @(posedge clk_front) begin
      beam_u    <= valid_in ? u_b : u_a;
      beam_v    <= valid_in ? v_b : v_a;
      beam_gain <= valid_in ? gain_b : gain_a;
    end

    assign lane_u[0]      = beam_u;
    assign lane_v[0]      = beam_v;
    assign lane_gain[0]   = beam_gain;
    assign lane_cal[0]    = second_in ? record.cal_b : record.cal_a;
    assign lane_enable[0] = second_in ? record.en_b : record.en_a;
  end

  // weight datapaths
  logic [6:0] lane_phase_sum [LANES];
  logic [6:0] lane_level [LANES];
  logic       lane_enable_out [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    weight_unit u_weight (
      .clk       (clk_lane[lane]),
      .x         (record.x),
      .y         (record.y),
      .u         (lane_u[lane]),
      .v         (lane_v[lane]),
      .cal       (lane_cal[lane]),
      .taper     (record.taper),
      .gain      (lane_gain[lane]),
      .enable    (lane_enable[lane]),
      .phase_sum (lane_phase_sum[lane]),
      .level     (lane_level[lane]),
      .enable_out(lane_enable_out[lane])
    );
  end

  // round phase half up with wrap, round attenuation half up and saturate at 31
  function automatic weight_t round_weight(logic [6:0] phase_sum, logic [6:0] level, logic enable,
                                           logic role, logic [2:0] pass_tag);
    logic [5:0] phase;
    logic [4:0] atten;
    phase = phase_sum[6:1] + 6'(phase_sum[0]);
    atten = (level >= 7'd63) ? 5'd31 : level[5:1] + 5'(level[0]);
    return make_weight(phase, atten, enable, role, pass_tag);
  endfunction

  if (LANES == 2) begin : g_pack
    word_t word_pack;

    always_ff @(posedge clk_back) begin
      word_pack.a <= round_weight(lane_phase_sum[0], lane_level[0], lane_enable_out[0], !serving, tag);
      word_pack.b <= round_weight(lane_phase_sum[1], lane_level[1], lane_enable_out[1], serving, tag);
      wt_data     <= word_pack;
    end
  end else begin : g_pack
    // Beam B reaches the sum register one cycle after beam A, so it is rounded straight into the
    // output register next to beam A's held weight.
    weight_t held_a;

    always_ff @(posedge clk_back) begin
      held_a  <= round_weight(lane_phase_sum[0], lane_level[0], lane_enable_out[0], !serving, tag);
      wt_data <= {round_weight(lane_phase_sum[0], lane_level[0], lane_enable_out[0], serving, tag),
                  held_a};
    end
  end

endmodule
