// Element table feeder

module feeder
  import bsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // pass control
  input  logic        pass_start,
  input  logic        stall,

  // host port
  input  logic        host_en,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic [63:0] host_rdata,

  // element SRAM
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout,

  // record stream to the tile
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  // read sequencing
  logic       fetch;
  logic [7:0] address;
  logic       last;

  assign last = (address == 8'd255);

  // The read sequence drives the SRAM enable and address, so it takes the core reset only at clk edges.
  if (LANES == 2) begin : g_rate
    // one read every cycle
    always_ff @(posedge clk) begin
      if (!sync_rst_n) fetch <= 1'b0;
      else if (!stall) fetch <= pass_start | (fetch & ~last);
    end
  end else begin : g_rate
    // one read every other cycle, so the record stays on rec_data for the tile's second beam
    logic streaming;

    always_ff @(posedge clk) begin
      if (!sync_rst_n) begin
        fetch     <= 1'b0;
        streaming <= 1'b0;
      end else if (!stall) begin
        fetch     <= pass_start | (streaming & ~fetch);
        streaming <= pass_start | (streaming & ~(fetch & last));
      end
    end
  end

  // step the address
  logic clk_address;

  clock_gate u_gate_address (
    .clk    (clk),
    .enable (~stall & (pass_start | fetch)),
    .scan_en(scan_en),
    .gclk   (clk_address)
  );

  // Each pass starts the address at 0, so it needs no reset.
  always_ff @(posedge clk_address) begin
    if (pass_start) address <= '0;
    else            address <= address + 8'd1;
  end

  // drive the SRAM
  logic host_write;

  assign host_write = host_en & host_we;

  assign sram_men  = (fetch & ~stall) | host_en;
  assign sram_wen  = host_write;
  assign sram_ren  = ~host_write;
  assign sram_addr = host_en ? host_addr : address;
  assign sram_din  = host_wdata;

  // track reads through the macro
  logic issued;
  logic host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= 1'b0;
      rec_valid <= 1'b0;
    end else if (!stall) begin
      issued    <= fetch;
      rec_valid <= issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) host_read <= 1'b0;
    else        host_read <= host_en & ~host_we;
  end

  // Capture A_DOUT with nothing in front of the flops. During a stall the gate holds the
  // record while the macro holds its output, and a host read opens the gate in any case.
  logic clk_capture;

  clock_gate u_gate_capture (
    .clk    (clk),
    .enable (~stall | host_read),
    .scan_en(scan_en),
    .gclk   (clk_capture)
  );

  always_ff @(posedge clk_capture) rec_data <= sram_dout;

  assign host_rdata = rec_data;

endmodule
