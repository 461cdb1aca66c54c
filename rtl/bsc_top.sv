// Ponoka-BSC top level

module bsc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // modem
  input  logic        modem_frame,
  input  logic        modem_qual_valid,
  input  logic        modem_qual_beam,
  input  logic [7:0]  modem_qual_level,
  input  logic        modem_handover_req,

  // weight lanes
  output logic [31:0] lane0_data,
  output logic        lane0_valid,
  output logic [31:0] lane1_data,
  output logic        lane1_valid,
  output logic [31:0] lane2_data,
  output logic        lane2_valid,
  output logic [31:0] lane3_data,
  output logic        lane3_valid,
  input  logic        lane0_ready,
  input  logic        lane1_ready,
  input  logic        lane2_ready,
  input  logic        lane3_ready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // synchronize the resets
  logic core_rst_n, fabric_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n_in (hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // Give the registers that drive SRAM inputs a core reset that is asserted at clk edges too. An
  // asynchronous clear would move an SRAM input between the macro's clock edge, which runs 1.0 ns
  // ahead, and the registers' edge, inside the macro's setup and hold window.
  logic sync_rst_n;

  sync_2ff #(.WIDTH(1)) u_sync_reset (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (sync_rst_n)
  );

  // bus handshake
  logic        req_toggle, req_write, ack_toggle, ack_error;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, ack_rdata;

  ahb_slave u_ahb_slave (
    .hclk      (hclk),
    .hresetn   (fabric_rst_n),
    .scan_en   (scan_en),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .core_rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error)
  );

  // configuration and status
  logic        enable, arm_pulse, clear_skipped_pulse;
  logic [7:0]  dwell, threshold, gain_a, gain_b;
  logic [6:0]  spiral_len;
  logic [2:0]  latency;
  logic [15:0] att_r00, att_r01, att_r02, att_r10, att_r11, att_r12;
  logic [4:0]  seg_a, seg_b;

  logic        pass_running, epoch_ready, engine_busy, swap_armed, serving;
  logic [1:0]  search_state;
  logic [6:0]  step;
  logic [2:0]  last_tag;
  logic [3:0]  search_id;
  logic [15:0] frame, skipped, passes;
  logic [15:0] epoch_u_a, epoch_v_a, epoch_u_b, epoch_v_b;

  // table host ports
  logic [3:0]       host_elem_en;
  logic             host_we;
  logic [7:0]       host_addr;
  logic [63:0]      host_wdata;
  logic [3:0][63:0] host_elem_rdata;
  logic             host_beam_req, host_beam_sel, host_beam_done;
  logic [63:0]      host_beam_rdata;

  core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sync_rst_n         (sync_rst_n),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .enable             (enable),
    .arm_pulse          (arm_pulse),
    .clear_skipped_pulse(clear_skipped_pulse),
    .dwell              (dwell),
    .spiral_len         (spiral_len),
    .latency            (latency),
    .threshold          (threshold),
    .gain_a             (gain_a),
    .gain_b             (gain_b),
    .att_r00            (att_r00),
    .att_r01            (att_r01),
    .att_r02            (att_r02),
    .att_r10            (att_r10),
    .att_r11            (att_r11),
    .att_r12            (att_r12),
    .seg_a              (seg_a),
    .seg_b              (seg_b),
    .host_elem_en       (host_elem_en),
    .host_we            (host_we),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_elem_rdata    (host_elem_rdata),
    .host_beam_req      (host_beam_req),
    .host_beam_sel      (host_beam_sel),
    .host_beam_done     (host_beam_done),
    .host_beam_rdata    (host_beam_rdata),
    .pass_running       (pass_running),
    .epoch_ready        (epoch_ready),
    .engine_busy        (engine_busy),
    .search_state       (search_state),
    .swap_armed         (swap_armed),
    .serving            (serving),
    .step               (step),
    .last_tag           (last_tag),
    .search_id          (search_id),
    .frame              (frame),
    .skipped            (skipped),
    .passes             (passes),
    .epoch_u_a          (epoch_u_a),
    .epoch_v_a          (epoch_v_a),
    .epoch_u_b          (epoch_u_b),
    .epoch_v_b          (epoch_v_b)
  );

  // engine request and result
  logic        run_start, acq_active, acq_beam;
  logic [15:0] run_frame;
  logic [6:0]  acq_step;
  logic [15:0] off_a_u, off_a_v, off_b_u, off_b_v;
  logic [15:0] u_a, v_a, u_b, v_b;
  logic [15:0] used_off_a_u, used_off_a_v, used_off_b_u, used_off_b_v;
  logic [7:0]  used_gain_a, used_gain_b;

  // beam SRAM pins
  logic        beam_a_men, beam_a_wen, beam_a_ren;
  logic [7:0]  beam_a_addr;
  logic [63:0] beam_a_din, beam_a_dout;
  logic        beam_b_men, beam_b_wen, beam_b_ren;
  logic [7:0]  beam_b_addr;
  logic [63:0] beam_b_din, beam_b_dout;

  pointing_engine u_pointing_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .run_frame      (run_frame),
    .acq_active     (acq_active),
    .acq_beam       (acq_beam),
    .acq_step       (acq_step),
    .off_a_u        (off_a_u),
    .off_a_v        (off_a_v),
    .off_b_u        (off_b_u),
    .off_b_v        (off_b_v),
    .gain_a         (gain_a),
    .gain_b         (gain_b),
    .att_r00        (att_r00),
    .att_r01        (att_r01),
    .att_r02        (att_r02),
    .att_r10        (att_r10),
    .att_r11        (att_r11),
    .att_r12        (att_r12),
    .seg_a          (seg_a),
    .seg_b          (seg_b),
    .host_beam_req  (host_beam_req),
    .host_beam_sel  (host_beam_sel),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_beam_done (host_beam_done),
    .host_beam_rdata(host_beam_rdata),
    .beam_a_men     (beam_a_men),
    .beam_a_wen     (beam_a_wen),
    .beam_a_ren     (beam_a_ren),
    .beam_a_addr    (beam_a_addr),
    .beam_a_din     (beam_a_din),
    .beam_a_dout    (beam_a_dout),
    .beam_b_men     (beam_b_men),
    .beam_b_wen     (beam_b_wen),
    .beam_b_ren     (beam_b_ren),
    .beam_b_addr    (beam_b_addr),
    .beam_b_din     (beam_b_din),
    .beam_b_dout    (beam_b_dout),
    .epoch_ready    (epoch_ready),
    .engine_busy    (engine_busy),
    .u_a            (u_a),
    .v_a            (v_a),
    .u_b            (u_b),
    .v_b            (v_b),
    .used_off_a_u   (used_off_a_u),
    .used_off_a_v   (used_off_a_v),
    .used_off_b_u   (used_off_b_u),
    .used_off_b_v   (used_off_b_v),
    .used_gain_a    (used_gain_a),
    .used_gain_b    (used_gain_b)
  );

  sram_256x64 u_beam_a (
    .clk (clk),
    .men (beam_a_men),
    .wen (beam_a_wen),
    .ren (beam_a_ren),
    .addr(beam_a_addr),
    .din (beam_a_din),
    .dout(beam_a_dout)
  );

  sram_256x64 u_beam_b (
    .clk (clk),
    .men (beam_b_men),
    .wen (beam_b_wen),
    .ren (beam_b_ren),
    .addr(beam_b_addr),
    .din (beam_b_din),
    .dout(beam_b_dout)
  );

  // frames, roles and the epoch broadcast
  logic        stall, pass_done, pass_start;
  logic        bc_load, bc_serving;
  logic [15:0] bc_u_a, bc_v_a, bc_u_b, bc_v_b;
  logic [7:0]  bc_gain_a, bc_gain_b;
  logic [2:0]  bc_tag;

  handover_ctrl u_handover_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .modem_frame        (modem_frame),
    .modem_qual_valid   (modem_qual_valid),
    .modem_qual_beam    (modem_qual_beam),
    .modem_qual_level   (modem_qual_level),
    .modem_handover_req (modem_handover_req),
    .stall              (stall),
    .pass_done          (pass_done),
    .enable             (enable),
    .arm_pulse          (arm_pulse),
    .clear_skipped_pulse(clear_skipped_pulse),
    .dwell              (dwell),
    .spiral_len         (spiral_len),
    .latency            (latency),
    .threshold          (threshold),
    .run_start          (run_start),
    .run_frame          (run_frame),
    .acq_active         (acq_active),
    .acq_beam           (acq_beam),
    .acq_step           (acq_step),
    .off_a_u            (off_a_u),
    .off_a_v            (off_a_v),
    .off_b_u            (off_b_u),
    .off_b_v            (off_b_v),
    .epoch_ready        (epoch_ready),
    .u_a                (u_a),
    .v_a                (v_a),
    .u_b                (u_b),
    .v_b                (v_b),
    .used_off_a_u       (used_off_a_u),
    .used_off_a_v       (used_off_a_v),
    .used_off_b_u       (used_off_b_u),
    .used_off_b_v       (used_off_b_v),
    .used_gain_a        (used_gain_a),
    .used_gain_b        (used_gain_b),
    .pass_start         (pass_start),
    .bc_load            (bc_load),
    .bc_u_a             (bc_u_a),
    .bc_v_a             (bc_v_a),
    .bc_u_b             (bc_u_b),
    .bc_v_b             (bc_v_b),
    .bc_gain_a          (bc_gain_a),
    .bc_gain_b          (bc_gain_b),
    .bc_serving         (bc_serving),
    .bc_tag             (bc_tag),
    .pass_running       (pass_running),
    .search_state       (search_state),
    .swap_armed         (swap_armed),
    .serving            (serving),
    .step               (step),
    .last_tag           (last_tag),
    .search_id          (search_id),
    .frame              (frame),
    .skipped            (skipped),
    .passes             (passes),
    .epoch_u_a          (epoch_u_a),
    .epoch_v_a          (epoch_v_a),
    .epoch_u_b          (epoch_u_b),
    .epoch_v_b          (epoch_v_b)
  );

  // quadrants: element SRAM, feeder and tile
  logic [3:0]       elem_men, elem_wen, elem_ren;
  logic [3:0][7:0]  elem_addr;
  logic [3:0][63:0] elem_din, elem_dout;
  logic [3:0]       rec_valid;
  logic [3:0][63:0] rec_data;
  logic [3:0]       wt_valid;
  logic [3:0][31:0] wt_data;

  sram_256x64 u_elem0 (
    .clk (clk),
    .men (elem_men[0]),
    .wen (elem_wen[0]),
    .ren (elem_ren[0]),
    .addr(elem_addr[0]),
    .din (elem_din[0]),
    .dout(elem_dout[0])
  );

  sram_256x64 u_elem1 (
    .clk (clk),
    .men (elem_men[1]),
    .wen (elem_wen[1]),
    .ren (elem_ren[1]),
    .addr(elem_addr[1]),
    .din (elem_din[1]),
    .dout(elem_dout[1])
  );

  sram_256x64 u_elem2 (
    .clk (clk),
    .men (elem_men[2]),
    .wen (elem_wen[2]),
    .ren (elem_ren[2]),
    .addr(elem_addr[2]),
    .din (elem_din[2]),
    .dout(elem_dout[2])
  );

  sram_256x64 u_elem3 (
    .clk (clk),
    .men (elem_men[3]),
    .wen (elem_wen[3]),
    .ren (elem_ren[3]),
    .addr(elem_addr[3]),
    .din (elem_din[3]),
    .dout(elem_dout[3])
  );

  feeder u_feeder0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en   (scan_en),
    .pass_start(pass_start),
    .stall     (stall),
    .host_en   (host_elem_en[0]),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_elem_rdata[0]),
    .sram_men  (elem_men[0]),
    .sram_wen  (elem_wen[0]),
    .sram_ren  (elem_ren[0]),
    .sram_addr (elem_addr[0]),
    .sram_din  (elem_din[0]),
    .sram_dout (elem_dout[0]),
    .rec_valid (rec_valid[0]),
    .rec_data  (rec_data[0])
  );

  feeder u_feeder1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en   (scan_en),
    .pass_start(pass_start),
    .stall     (stall),
    .host_en   (host_elem_en[1]),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_elem_rdata[1]),
    .sram_men  (elem_men[1]),
    .sram_wen  (elem_wen[1]),
    .sram_ren  (elem_ren[1]),
    .sram_addr (elem_addr[1]),
    .sram_din  (elem_din[1]),
    .sram_dout (elem_dout[1]),
    .rec_valid (rec_valid[1]),
    .rec_data  (rec_data[1])
  );

  feeder u_feeder2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en   (scan_en),
    .pass_start(pass_start),
    .stall     (stall),
    .host_en   (host_elem_en[2]),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_elem_rdata[2]),
    .sram_men  (elem_men[2]),
    .sram_wen  (elem_wen[2]),
    .sram_ren  (elem_ren[2]),
    .sram_addr (elem_addr[2]),
    .sram_din  (elem_din[2]),
    .sram_dout (elem_dout[2]),
    .rec_valid (rec_valid[2]),
    .rec_data  (rec_data[2])
  );

  feeder u_feeder3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en   (scan_en),
    .pass_start(pass_start),
    .stall     (stall),
    .host_en   (host_elem_en[3]),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_elem_rdata[3]),
    .sram_men  (elem_men[3]),
    .sram_wen  (elem_wen[3]),
    .sram_ren  (elem_ren[3]),
    .sram_addr (elem_addr[3]),
    .sram_din  (elem_din[3]),
    .sram_dout (elem_dout[3]),
    .rec_valid (rec_valid[3]),
    .rec_data  (rec_data[3])
  );

  // Tile N takes top chains 2N + 2 and 2N + 3. Chains 0 and 1 are stitched by the flow.
  bsc_tile u_tile0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid[0]),
    .rec_data  (rec_data[0]),
    .bc_load   (bc_load),
    .bc_u_a    (bc_u_a),
    .bc_v_a    (bc_v_a),
    .bc_u_b    (bc_u_b),
    .bc_v_b    (bc_v_b),
    .bc_gain_a (bc_gain_a),
    .bc_gain_b (bc_gain_b),
    .bc_serving(bc_serving),
    .bc_tag    (bc_tag),
    .stall     (stall),
    .wt_valid  (wt_valid[0]),
    .wt_data   (wt_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  bsc_tile u_tile1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid[1]),
    .rec_data  (rec_data[1]),
    .bc_load   (bc_load),
    .bc_u_a    (bc_u_a),
    .bc_v_a    (bc_v_a),
    .bc_u_b    (bc_u_b),
    .bc_v_b    (bc_v_b),
    .bc_gain_a (bc_gain_a),
    .bc_gain_b (bc_gain_b),
    .bc_serving(bc_serving),
    .bc_tag    (bc_tag),
    .stall     (stall),
    .wt_valid  (wt_valid[1]),
    .wt_data   (wt_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  bsc_tile u_tile2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid[2]),
    .rec_data  (rec_data[2]),
    .bc_load   (bc_load),
    .bc_u_a    (bc_u_a),
    .bc_v_a    (bc_v_a),
    .bc_u_b    (bc_u_b),
    .bc_v_b    (bc_v_b),
    .bc_gain_a (bc_gain_a),
    .bc_gain_b (bc_gain_b),
    .bc_serving(bc_serving),
    .bc_tag    (bc_tag),
    .stall     (stall),
    .wt_valid  (wt_valid[2]),
    .wt_data   (wt_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  bsc_tile u_tile3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rec_valid (rec_valid[3]),
    .rec_data  (rec_data[3]),
    .bc_load   (bc_load),
    .bc_u_a    (bc_u_a),
    .bc_v_a    (bc_v_a),
    .bc_u_b    (bc_u_b),
    .bc_v_b    (bc_v_b),
    .bc_gain_a (bc_gain_a),
    .bc_gain_b (bc_gain_b),
    .bc_serving(bc_serving),
    .bc_tag    (bc_tag),
    .stall     (stall),
    .wt_valid  (wt_valid[3]),
    .wt_data   (wt_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  assign scan_out[1:0] = '0;

  // east-edge lane ports
  logic [3:0]       lane_valid;
  logic [3:0][31:0] lane_data;

  lane_ports u_lane_ports (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en   (scan_en),
    .wt_valid  (wt_valid),
    .wt_data   (wt_data),
    .lane_ready({lane3_ready, lane2_ready, lane1_ready, lane0_ready}),
    .lane_valid(lane_valid),
    .lane_data (lane_data),
    .stall     (stall),
    .pass_done (pass_done)
  );

  assign {lane3_valid, lane2_valid, lane1_valid, lane0_valid} = lane_valid;
  assign lane0_data = lane_data[0];
  assign lane1_data = lane_data[1];
  assign lane2_data = lane_data[2];
  assign lane3_data = lane_data[3];

endmodule
