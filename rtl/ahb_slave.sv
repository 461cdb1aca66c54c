// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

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

  // core handshake
  input  logic        core_rst_n,
  output logic        req_toggle,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // The state code carries hreadyout in bit 2 and hresp in bit 1, so both leave from flops.
  typedef enum logic [2:0] {
    IDLE  = 3'b100,
    DATA  = 3'b000,
    WAIT  = 3'b001,
    ERROR = 3'b010,
    LAST  = 3'b110
  } state_t;

  state_t state;

  assign hreadyout = state[2];
  assign hresp     = state[1];

  // Synchronize the core reset next to a constant 1. The constant tells when the core bit has
  // passed both stages since the fabric reset, and until then an access waits.
  logic primed, core_up, core_down;

  sync_2ff #(.WIDTH(2)) u_core_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    ({1'b1, core_rst_n}),
    .q    ({primed, core_up})
  );

  assign core_down = primed & ~core_up;

  // synchronize the acknowledge toggle
  logic ack_seen;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (ack_toggle),
    .q    (ack_seen)
  );

  // decode the address phase
  logic accept, word;

  assign accept = hreadyout & hsel & hready & htrans[1];
  assign word   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  // step the transfer
  logic issue, answered;

  assign issue    = (state == DATA) & core_up;
  assign answered = (state == WAIT) & (ack_seen == req_toggle);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, LAST: begin
          if (!accept)                state <= IDLE;
          else if (!word || core_down) state <= ERROR;
          else                        state <= DATA;
        end
        DATA: begin
          if (core_down)  state <= ERROR;
          else if (issue) state <= WAIT;
        end
        WAIT: begin
          if (core_down || (answered && ack_error)) state <= ERROR;
          else if (answered)                        state <= IDLE;
        end
        ERROR:   state <= LAST;
        default: state <= IDLE;
      endcase
    end
  end

  // Withdraw the request while the core is seen in reset by setting the toggle to the acknowledge.
  // A core reset leaves the acknowledge toggle as it was, so the core finds no request when it
  // leaves reset and never answers one that the slave has ended with ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)       req_toggle <= 1'b0;
    else if (core_down) req_toggle <= ack_seen;
    else if (issue)     req_toggle <= ~req_toggle;
  end

  // hold the request fields
  logic clk_address, clk_wdata;

  clock_gate u_gate_address (
    .clk    (hclk),
    .enable (accept),
    .scan_en(scan_en),
    .gclk   (clk_address)
  );

  always_ff @(posedge clk_address) begin
    req_addr  <= haddr;
    req_write <= hwrite;
  end

  clock_gate u_gate_wdata (
    .clk    (hclk),
    .enable (issue),
    .scan_en(scan_en),
    .gclk   (clk_wdata)
  );

  always_ff @(posedge clk_wdata) req_wdata <= hwdata;

  // return read data
  logic clk_rdata;

  clock_gate u_gate_rdata (
    .clk    (hclk),
    .enable (answered),
    .scan_en(scan_en),
    .gclk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge hresetn) begin
    if (!hresetn) hrdata <= '0;
    else          hrdata <= ack_rdata;
  end

endmodule
