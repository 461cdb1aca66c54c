// Core register block

module core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_rst_n,
  input  logic             hresetn,
  input  logic             scan_en,

  // bus handshake
  input  logic             req_toggle,
  input  logic [15:0]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             ack_toggle,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,

  // configuration
  output logic             enable,
  output logic             arm_pulse,
  output logic             clear_skipped_pulse,
  output logic [7:0]       dwell,
  output logic [6:0]       spiral_len,
  output logic [2:0]       latency,
  output logic [7:0]       threshold,
  output logic [7:0]       gain_a,
  output logic [7:0]       gain_b,
  output logic [15:0]      att_r00,
  output logic [15:0]      att_r01,
  output logic [15:0]      att_r02,
  output logic [15:0]      att_r10,
  output logic [15:0]      att_r11,
  output logic [15:0]      att_r12,
  output logic [4:0]       seg_a,
  output logic [4:0]       seg_b,

  // table host ports
  output logic [3:0]       host_elem_en,
  output logic             host_we,
  output logic [7:0]       host_addr,
  output logic [63:0]      host_wdata,
  input  logic [3:0][63:0] host_elem_rdata,
  output logic             host_beam_req,
  output logic             host_beam_sel,
  input  logic             host_beam_done,
  input  logic [63:0]      host_beam_rdata,

  // status
  input  logic             pass_running,
  input  logic             epoch_ready,
  input  logic             engine_busy,
  input  logic [1:0]       search_state,
  input  logic             swap_armed,
  input  logic             serving,
  input  logic [6:0]       step,
  input  logic [2:0]       last_tag,
  input  logic [3:0]       search_id,
  input  logic [15:0]      frame,
  input  logic [15:0]      skipped,
  input  logic [15:0]      passes,
  input  logic [15:0]      epoch_u_a,
  input  logic [15:0]      epoch_v_a,
  input  logic [15:0]      epoch_u_b,
  input  logic [15:0]      epoch_v_b
);

  localparam logic [31:0] ID_VALUE = 32'h4253_4301;

  // Clear the core end of the handshake at clk edges only, while the fabric reset is seen through a
  // synchronizer. Its flip-flops then change together, so the sequencer never samples them part-way
  // through a clear, and a core reset alone leaves the acknowledge toggle where the slave saw it last.
  logic link_up;

  sync_2ff #(.WIDTH(1)) u_fabric_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (hresetn),
    .q    (link_up)
  );

  // synchronize the request toggle
  logic req_synced, req_seen;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (req_toggle),
    .q    (req_synced)
  );

  always_ff @(posedge clk) begin
    if (!link_up) req_seen <= 1'b0;
    else          req_seen <= req_synced;
  end

  // access sequencer
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXEC,
    ELEM,
    BEAM
  } state_t;

  state_t     state;
  logic       start;
  logic       finish;
  logic       finish_error;
  logic [31:0] finish_rdata;
  logic       ack_owed;
  logic       ack_due;
  logic [1:0] elem_count;

  // The fabric reset clears the request toggle at once, and that fall reaches req_seen one edge after
  // link_up at the earliest, so the link state gates the start. No access starts while its acknowledge
  // is still due.
  assign start = (state == IDLE) & link_up & ~ack_due & (req_seen != ack_toggle);

  // latch the request
  logic        clk_access;
  logic [15:2] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;

  clock_gate u_gate_access (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (clk_access)
  );

  always_ff @(posedge clk_access) begin
    acc_addr  <= req_addr[15:2];
    acc_write <= req_write;
    acc_wdata <= req_wdata;
  end

  // decode the address
  logic [4:0] reg_index;
  logic       reg_space;
  logic       reg_mapped;
  logic [2:0] table_index;
  logic       table_space;
  logic       elem_space;
  logic       upper;
  logic       stage_only;

  assign reg_index   = acc_addr[6:2];
  assign reg_space   = (acc_addr[15:7] == '0);
  assign reg_mapped  = reg_space & ((reg_index <= 5'd12) | (reg_index == 5'd16) | (reg_index == 5'd17));
  assign table_index = acc_addr[13:11];
  assign table_space = (acc_addr[15:14] == 2'b01) & (table_index <= 3'd5);
  assign elem_space  = table_space & ~table_index[2];
  assign upper       = acc_addr[2];
  assign stage_only  = acc_write & ~upper;

  // register writes from the execute cycle
  logic exec;
  logic reg_write;
  logic write_ctrl, write_acq, write_gain, write_att0, write_att1, write_att2, write_seg;
  logic write_commit;

  assign exec         = (state == EXEC);
  assign reg_write    = exec & acc_write & reg_space;
  assign write_ctrl   = reg_write & (reg_index == 5'd1);
  assign write_acq    = reg_write & (reg_index == 5'd3);
  assign write_gain   = reg_write & (reg_index == 5'd4);
  assign write_att0   = reg_write & (reg_index == 5'd8);
  assign write_att1   = reg_write & (reg_index == 5'd9);
  assign write_att2   = reg_write & (reg_index == 5'd10);
  assign write_seg    = reg_write & (reg_index == 5'd11);
  assign write_commit = reg_write & (reg_index == 5'd12);

  // control bits and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable              <= 1'b0;
      arm_pulse           <= 1'b0;
      clear_skipped_pulse <= 1'b0;
    end else begin
      if (write_ctrl) enable <= acc_wdata[0];
      arm_pulse           <= write_ctrl & acc_wdata[1];
      clear_skipped_pulse <= write_ctrl & acc_wdata[2];
    end
  end

  // acquisition settings
  logic clk_acq;

  clock_gate u_gate_acq (
    .clk    (clk),
    .enable (write_acq),
    .scan_en(scan_en),
    .gclk   (clk_acq)
  );

  always_ff @(posedge clk_acq or negedge rst_n) begin
    if (!rst_n) begin
      dwell      <= 8'h01;
      spiral_len <= 7'h00;
      latency    <= 3'd2;
      threshold  <= 8'h80;
    end else begin
      dwell      <= acc_wdata[7:0];
      spiral_len <= acc_wdata[14:8];
      latency    <= acc_wdata[18:16];
      threshold  <= acc_wdata[31:24];
    end
  end

  // gains
  logic clk_gain;

  clock_gate u_gate_gain (
    .clk    (clk),
    .enable (write_gain),
    .scan_en(scan_en),
    .gclk   (clk_gain)
  );

  always_ff @(posedge clk_gain or negedge rst_n) begin
    if (!rst_n) begin
      gain_a <= '0;
      gain_b <= '0;
    end else begin
      gain_a <= acc_wdata[7:0];
      gain_b <= acc_wdata[15:8];
    end
  end

  // shadow attitude rows and segments
  logic        clk_att0, clk_att1, clk_att2, clk_seg;
  logic [31:0] att0_shadow, att1_shadow, att2_shadow;
  logic [4:0]  seg_a_shadow, seg_b_shadow;

  clock_gate u_gate_att0 (
    .clk    (clk),
    .enable (write_att0),
    .scan_en(scan_en),
    .gclk   (clk_att0)
  );

  always_ff @(posedge clk_att0 or negedge rst_n) begin
    if (!rst_n) att0_shadow <= 32'h0000_7FFF;
    else        att0_shadow <= acc_wdata;
  end

  clock_gate u_gate_att1 (
    .clk    (clk),
    .enable (write_att1),
    .scan_en(scan_en),
    .gclk   (clk_att1)
  );

  always_ff @(posedge clk_att1 or negedge rst_n) begin
    if (!rst_n) att1_shadow <= '0;
    else        att1_shadow <= acc_wdata;
  end

  clock_gate u_gate_att2 (
    .clk    (clk),
    .enable (write_att2),
    .scan_en(scan_en),
    .gclk   (clk_att2)
  );

  always_ff @(posedge clk_att2 or negedge rst_n) begin
    if (!rst_n) att2_shadow <= 32'h0000_7FFF;
    else        att2_shadow <= acc_wdata;
  end

  clock_gate u_gate_seg (
    .clk    (clk),
    .enable (write_seg),
    .scan_en(scan_en),
    .gclk   (clk_seg)
  );

  always_ff @(posedge clk_seg or negedge rst_n) begin
    if (!rst_n) begin
      seg_a_shadow <= '0;
      seg_b_shadow <= '0;
    end else begin
      seg_a_shadow <= acc_wdata[4:0];
      seg_b_shadow <= acc_wdata[12:8];
    end
  end

  // copy the shadow set on COMMIT
  logic clk_active;

  clock_gate u_gate_active (
    .clk    (clk),
    .enable (write_commit),
    .scan_en(scan_en),
    .gclk   (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      att_r00 <= 16'h7FFF;
      att_r01 <= '0;
      att_r02 <= '0;
      att_r10 <= '0;
      att_r11 <= 16'h7FFF;
      att_r12 <= '0;
      seg_a   <= '0;
      seg_b   <= '0;
    end else begin
      att_r00 <= att0_shadow[15:0];
      att_r01 <= att0_shadow[31:16];
      att_r02 <= att1_shadow[15:0];
      att_r10 <= att1_shadow[31:16];
      att_r11 <= att2_shadow[15:0];
      att_r12 <= att2_shadow[31:16];
      seg_a   <= seg_a_shadow;
      seg_b   <= seg_b_shadow;
    end
  end

  // Decode the read select one cycle ahead. The sources of the read multiplexer lie across
  // the die, so only a registered one-hot select may drive it.
  logic [17:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                  read_select <= '0;
    else if (state == DECODE)    read_select <= reg_space ? 18'(1) << reg_index : '0;
  end

  // read the registers
  logic [31:0] reg_rdata;

  always_comb begin
    reg_rdata = '0;
    if (read_select[0])  reg_rdata |= ID_VALUE;
    if (read_select[1])  reg_rdata |= {31'd0, enable};
    if (read_select[2])  reg_rdata |= {8'd0, search_id, 1'b0, last_tag, 1'b0, step, serving, swap_armed,
                                       search_state, 1'b0, engine_busy, epoch_ready, pass_running};
    if (read_select[3])  reg_rdata |= {threshold, 5'd0, latency, 1'b0, spiral_len, dwell};
    if (read_select[4])  reg_rdata |= {16'd0, gain_b, gain_a};
    if (read_select[5])  reg_rdata |= {16'd0, frame};
    if (read_select[6])  reg_rdata |= {16'd0, skipped};
    if (read_select[7])  reg_rdata |= {16'd0, passes};
    if (read_select[8])  reg_rdata |= att0_shadow;
    if (read_select[9])  reg_rdata |= att1_shadow;
    if (read_select[10]) reg_rdata |= att2_shadow;
    if (read_select[11]) reg_rdata |= {19'd0, seg_b_shadow, 3'd0, seg_a_shadow};
    if (read_select[16]) reg_rdata |= {epoch_v_a, epoch_u_a};
    if (read_select[17]) reg_rdata |= {epoch_v_b, epoch_u_b};
  end

  // stage the lower half
  logic        clk_staging;
  logic [31:0] staging;

  // The staged half and the element enables reach the SRAM pins, so they take the core reset only at
  // clk edges.
  clock_gate u_gate_staging (
    .clk    (clk),
    .enable (~sync_rst_n | (exec & table_space & stage_only & ~(elem_space & pass_running))),
    .scan_en(scan_en),
    .gclk   (clk_staging)
  );

  always_ff @(posedge clk_staging) begin
    if (!sync_rst_n) staging <= '0;
    else             staging <= acc_wdata;
  end

  // table ports
  assign host_we       = acc_write;
  assign host_addr     = acc_addr[10:3];
  assign host_wdata    = {acc_wdata, staging};
  assign host_beam_sel = table_index[0];

  // Refuse an element table while a pass runs. A pass committed in the same cycle as the
  // request is harmless because its feeder starts reading one cycle after the host access.
  logic elem_go, beam_go;

  assign elem_go = exec & elem_space & ~pass_running & ~stage_only;
  assign beam_go = exec & table_space & table_index[2] & ~stage_only;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      host_elem_en <= '0;
    end else begin
      host_elem_en <= '0;
      if (elem_go) host_elem_en[table_index[1:0]] <= 1'b1;
    end
  end

  // sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      host_beam_req <= 1'b0;
      elem_count    <= '0;
    end else begin
      case (state)
        IDLE:   if (start) state <= DECODE;
        DECODE: state <= EXEC;
        EXEC: begin
          if (elem_go) begin
            elem_count <= '0;
            state      <= ELEM;
          end else if (beam_go) begin
            host_beam_req <= 1'b1;
            state         <= BEAM;
          end else begin
            state <= IDLE;
          end
        end
        ELEM: begin
          elem_count <= elem_count + 2'd1;
          if (elem_count == 2'd3) state <= IDLE;
        end
        BEAM: begin
          if (host_beam_done) begin
            host_beam_req <= 1'b0;
            state         <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // pick the response
  logic [63:0] elem_entry;

  assign elem_entry = host_elem_rdata[table_index[1:0]];

  // Register the selected half next to the response. The four feeders sit at the corners of the
  // tile array, so their read data may not share a cycle with the response logic.
  logic        clk_elem;
  logic [31:0] elem_half;

  clock_gate u_gate_elem (
    .clk    (clk),
    .enable ((state == ELEM) & (elem_count == 2'd2)),
    .scan_en(scan_en),
    .gclk   (clk_elem)
  );

  always_ff @(posedge clk_elem) elem_half <= upper ? elem_entry[63:32] : elem_entry[31:0];

  always_comb begin
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (state)
      EXEC: begin
        finish       = ~(elem_go | beam_go);
        finish_error = ~(reg_mapped | table_space) | (elem_space & pass_running);
        finish_rdata = reg_rdata;
      end
      ELEM: begin
        finish       = (elem_count == 2'd3);
        finish_rdata = elem_half;
      end
      BEAM: begin
        finish       = host_beam_done;
        finish_rdata = upper ? host_beam_rdata[63:32] : host_beam_rdata[31:0];
      end
      default: ;
    endcase
    if (acc_write) finish_rdata = '0;
  end

  // Acknowledge only an access whose request this side has seen since the fabric reset. One that was
  // running when the fabric reset arrived still finishes, but without a toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_owed <= 1'b0;
      ack_due  <= 1'b0;
    end else begin
      ack_due <= link_up & finish & ack_owed;
      if (!link_up)    ack_owed <= 1'b0;
      else if (start)  ack_owed <= 1'b1;
      else if (finish) ack_owed <= 1'b0;
    end
  end

  // Toggle the acknowledge one edge after the response is held. A core reset clears ack_due at once,
  // so the toggle either happens with a complete response or not at all, and the reset itself never
  // moves the toggle that the slave synchronizes.
  always_ff @(posedge clk) begin
    if (!link_up)     ack_toggle <= 1'b0;
    else if (ack_due) ack_toggle <= ~ack_toggle;
  end

  // hold the response for the fabric
  logic clk_response;

  clock_gate u_gate_response (
    .clk    (clk),
    .enable (finish & ack_owed),
    .scan_en(scan_en),
    .gclk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    ack_rdata <= finish_rdata;
    ack_error <= finish_error;
  end

endmodule
