// East-edge lane ports

module lane_ports (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_rst_n,
  input  logic             scan_en,

  // tile words
  input  logic [3:0]       wt_valid,
  input  logic [3:0][31:0] wt_data,

  // link
  input  logic [3:0]       lane_ready,
  output logic [3:0]       lane_valid,
  output logic [3:0][31:0] lane_data,

  // flow control
  output logic             stall,
  output logic             pass_done
);

  // register the stall
  // The readies are combined ahead of the register, so that stall leaves a flip-flop directly on its long
  // way to the tiles, the feeders and the SRAM enables. It gates the element SRAM enables, so it is set
  // by the core reset only at clk edges.
  logic stall_q;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) stall_q <= 1'b1;
    else             stall_q <= ~&lane_ready;
  end

  assign stall = stall_q;

  // load the port registers every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_valid <= '0;
    else        lane_valid <= wt_valid & {4{~stall}};
  end

  always_ff @(posedge clk) lane_data <= wt_data;

  // count lane 0 transfers
  logic       clk_count;
  logic [7:0] count;

  clock_gate u_gate_count (
    .clk    (clk),
    .enable (lane_valid[0]),
    .scan_en(scan_en),
    .gclk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else        count <= count + 8'd1;
  end

  assign pass_done = lane_valid[0] & (count == 8'd255);

endmodule
