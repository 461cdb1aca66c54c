// Pointing engine

module pointing_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,

  // run request and role snapshot
  input  logic        run_start,
  input  logic [15:0] run_frame,
  input  logic        acq_active,
  input  logic        acq_beam,
  input  logic [6:0]  acq_step,
  input  logic [15:0] off_a_u,
  input  logic [15:0] off_a_v,
  input  logic [15:0] off_b_u,
  input  logic [15:0] off_b_v,

  // active configuration
  input  logic [7:0]  gain_a,
  input  logic [7:0]  gain_b,
  input  logic [15:0] att_r00,
  input  logic [15:0] att_r01,
  input  logic [15:0] att_r02,
  input  logic [15:0] att_r10,
  input  logic [15:0] att_r11,
  input  logic [15:0] att_r12,
  input  logic [4:0]  seg_a,
  input  logic [4:0]  seg_b,

  // host beam-table port
  input  logic        host_beam_req,
  input  logic        host_beam_sel,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [63:0] host_wdata,
  output logic        host_beam_done,
  output logic [63:0] host_beam_rdata,

  // beam A SRAM
  output logic        beam_a_men,
  output logic        beam_a_wen,
  output logic        beam_a_ren,
  output logic [7:0]  beam_a_addr,
  output logic [63:0] beam_a_din,
  input  logic [63:0] beam_a_dout,

  // beam B SRAM
  output logic        beam_b_men,
  output logic        beam_b_wen,
  output logic        beam_b_ren,
  output logic [7:0]  beam_b_addr,
  output logic [63:0] beam_b_din,
  input  logic [63:0] beam_b_dout,

  // result
  output logic        epoch_ready,
  output logic        engine_busy,
  output logic [15:0] u_a,
  output logic [15:0] v_a,
  output logic [15:0] u_b,
  output logic [15:0] v_b,
  output logic [15:0] used_off_a_u,
  output logic [15:0] used_off_a_v,
  output logic [15:0] used_off_b_u,
  output logic [15:0] used_off_b_v,
  output logic [7:0]  used_gain_a,
  output logic [7:0]  used_gain_b
);

  localparam logic [4:0] LAST_PHASE = 5'd22;

  // sequencer
  logic        running;
  logic        run_pending;
  logic        beam;
  logic [4:0]  phase;
  logic        epoch_done;

  // host access
  logic        host_active;
  logic        host_count;
  logic        host_select;
  logic        host_accept;

  // snapshot
  logic [15:0]        snap_frame;
  logic [4:0]         snap_seg_a;
  logic [4:0]         snap_seg_b;
  logic               snap_acq_active;
  logic               snap_acq_beam;
  logic [6:0]         snap_acq_step;
  logic signed [15:0] r00, r01, r02, r10, r11, r12;

  // memory side
  logic [63:0] capture_a;
  logic [63:0] capture_b;
  logic        capture_a_pending;
  logic        capture_b_pending;
  logic [47:0] word;
  logic        read_issue;
  logic [7:0]  read_addr;
  logic        issue_a;
  logic        issue_b;
  logic        write_a;
  logic        write_b;

  // datapath
  logic [11:0]        t;
  logic [15:0]        elapsed;
  logic               mul_load;
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic signed [31:0] product;
  logic signed [15:0] field;
  logic               field_c1;
  logic signed [16:0] horner_sum;
  logic signed [15:0] hx, hy, hz;
  logic [14:0]        acc_low;
  logic               acc_carry;
  logic signed [18:0] acc_high;
  logic signed [18:0] product_high;
  logic signed [15:0] rot;
  logic signed [15:0] addend;
  logic signed [16:0] final_sum;
  logic               acq_this;

  // clock gates
  logic snapshot_gclk;
  logic addr_a_gclk, addr_b_gclk, din_a_gclk, din_b_gclk;
  logic capture_a_gclk, capture_b_gclk;
  logic t_gclk, hx_gclk, hy_gclk, hz_gclk, acc_gclk, rot_gclk;
  logic off_a_gclk, off_b_gclk;
  logic u_a_gclk, v_a_gclk, u_b_gclk, v_b_gclk;

  function automatic logic [15:0] clamp17(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] clamp19(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Each beam takes 23 phases, beam A first. A read issued in phase p is in the capture register in
  // phase p + 3, and a product loaded in phase p leaves the multiplier in phase p + 3. The x, y and z
  // words are read three times, once for each coefficient, so that the one capture register always
  // holds the word that the current phase needs.
  // A waiting host access is also taken when a strobe restarts the run, and the new run then waits for
  // it. Strobes closer than one run would otherwise keep the host out for as long as they come.
  assign host_accept = host_beam_req && !host_active && !host_beam_done &&
                       (run_start || (!running && !run_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      run_pending    <= 1'b0;
      beam           <= 1'b0;
      phase          <= '0;
      epoch_done     <= 1'b0;
      host_active    <= 1'b0;
      host_count     <= 1'b0;
      host_select    <= 1'b0;
      host_beam_done <= 1'b0;
    end else begin
      if (run_start) begin
        epoch_done  <= 1'b0;
        running     <= !(host_active || host_accept);
        run_pending <= host_active || host_accept;
        beam        <= 1'b0;
        phase       <= '0;
      end else if (run_pending && !host_active) begin
        running     <= 1'b1;
        run_pending <= 1'b0;
      end else if (running) begin
        if (phase == LAST_PHASE) begin
          phase <= '0;
          beam  <= !beam;
          if (beam) begin
            running    <= 1'b0;
            epoch_done <= 1'b1;
          end
        end else begin
          phase <= phase + 5'd1;
        end
      end

      host_beam_done <= 1'b0;
      if (host_accept) begin
        host_active <= 1'b1;
        host_count  <= 1'b0;
        host_select <= host_beam_sel;
      end else if (host_active) begin
        host_count <= 1'b1;
        if (host_count) begin
          host_active    <= 1'b0;
          host_beam_done <= 1'b1;
        end
      end
    end
  end

  // report a run as started from the cycle that requests it
  assign epoch_ready     = epoch_done && !run_start;
  assign engine_busy     = running || run_pending || run_start;
  assign host_beam_rdata = host_select ? capture_b : capture_a;

  // take the snapshot
  clock_gate u_snapshot_gate (
    .clk(clk), .enable(run_start), .scan_en(scan_en), .gclk(snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snap_frame      <= run_frame;
    snap_seg_a      <= seg_a;
    snap_seg_b      <= seg_b;
    snap_acq_active <= acq_active;
    snap_acq_beam   <= acq_beam;
    snap_acq_step   <= acq_step;
    used_gain_a     <= gain_a;
    used_gain_b     <= gain_b;
    r00             <= att_r00;
    r01             <= att_r01;
    r02             <= att_r02;
    r10             <= att_r10;
    r11             <= att_r11;
    r12             <= att_r12;
  end

  // pick the read of this phase
  always_comb begin
    read_issue = running;
    read_addr  = {1'b1, snap_acq_step};
    unique case (phase)
      5'd0:              read_addr = {1'b0, beam ? snap_seg_b : snap_seg_a, 2'd3};
      5'd1, 5'd4, 5'd8:  read_addr = {1'b0, beam ? snap_seg_b : snap_seg_a, 2'd0};
      5'd2, 5'd5, 5'd9:  read_addr = {1'b0, beam ? snap_seg_b : snap_seg_a, 2'd1};
      5'd3, 5'd6, 5'd10: read_addr = {1'b0, beam ? snap_seg_b : snap_seg_a, 2'd2};
      5'd11:             ;
      default:           read_issue = 1'b0;
    endcase
  end

  assign issue_a = (read_issue && !beam) || (host_accept && !host_beam_sel);
  assign issue_b = (read_issue && beam) || (host_accept && host_beam_sel);
  assign write_a = host_accept && !host_beam_sel && host_we;
  assign write_b = host_accept && host_beam_sel && host_we;

  // Drive the SRAM pins from flops that take the core reset only at clk edges, so that the reset never
  // moves a pin inside the macro's setup and hold window.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      beam_a_men <= 1'b0;
      beam_a_wen <= 1'b0;
      beam_a_ren <= 1'b0;
      beam_b_men <= 1'b0;
      beam_b_wen <= 1'b0;
      beam_b_ren <= 1'b0;
    end else begin
      beam_a_men <= issue_a;
      beam_a_wen <= write_a;
      beam_a_ren <= issue_a && !write_a;
      beam_b_men <= issue_b;
      beam_b_wen <= write_b;
      beam_b_ren <= issue_b && !write_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a_pending <= 1'b0;
      capture_b_pending <= 1'b0;
    end else begin
      capture_a_pending <= beam_a_men && beam_a_ren;
      capture_b_pending <= beam_b_men && beam_b_ren;
    end
  end

  clock_gate u_addr_a_gate (.clk(clk), .enable(issue_a), .scan_en(scan_en), .gclk(addr_a_gclk));
  clock_gate u_addr_b_gate (.clk(clk), .enable(issue_b), .scan_en(scan_en), .gclk(addr_b_gclk));
  clock_gate u_din_a_gate  (.clk(clk), .enable(write_a), .scan_en(scan_en), .gclk(din_a_gclk));
  clock_gate u_din_b_gate  (.clk(clk), .enable(write_b), .scan_en(scan_en), .gclk(din_b_gclk));

  always_ff @(posedge addr_a_gclk) beam_a_addr <= host_accept ? host_addr : read_addr;
  always_ff @(posedge addr_b_gclk) beam_b_addr <= host_accept ? host_addr : read_addr;
  always_ff @(posedge din_a_gclk)  beam_a_din  <= host_wdata;
  always_ff @(posedge din_b_gclk)  beam_b_din  <= host_wdata;

  // capture each read straight from the pins
  clock_gate u_capture_a_gate (.clk(clk), .enable(capture_a_pending), .scan_en(scan_en), .gclk(capture_a_gclk));
  clock_gate u_capture_b_gate (.clk(clk), .enable(capture_b_pending), .scan_en(scan_en), .gclk(capture_b_gclk));

  always_ff @(posedge capture_a_gclk) capture_a <= beam_a_dout;
  always_ff @(posedge capture_b_gclk) capture_b <= beam_b_dout;

  assign word     = beam ? capture_b[47:0] : capture_a[47:0];
  assign acq_this = snap_acq_active && (snap_acq_beam == beam);

  // clamp the segment time
  assign elapsed = snap_frame - word[15:0];

  clock_gate u_t_gate (.clk(clk), .enable(running && phase == 5'd3), .scan_en(scan_en), .gclk(t_gclk));

  always_ff @(posedge t_gclk) t <= (elapsed > 16'd4095) ? 12'd4095 : elapsed[11:0];

  // feed the multiplier
  always_comb begin
    mul_load = 1'b1;
    mul_a    = r00;
    mul_b    = $signed({4'd0, t});
    unique case (phase)
      5'd4, 5'd5, 5'd6: mul_a = $signed(word[47:32]);
      5'd8:    mul_a = hx;
      5'd9:    mul_a = hy;
      5'd10:   mul_a = hz;
      5'd12:   begin mul_a = r00; mul_b = hx; end
      5'd13:   begin mul_a = r01; mul_b = hy; end
      5'd14:   begin mul_a = r02; mul_b = hz; end
      5'd15:   begin mul_a = r10; mul_b = hx; end
      5'd16:   begin mul_a = r11; mul_b = hy; end
      5'd17:   begin mul_a = r12; mul_b = hz; end
      default: mul_load = 1'b0;
    endcase
    mul_load = mul_load && running;
  end

  engine_multiplier u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (mul_load),
    .a      (mul_a),
    .b      (mul_b),
    .product(product)
  );

  // Decode the c1 phases one cycle early, to keep the phase decoder off the Horner adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_c1 <= 1'b0;
    end else begin
      field_c1 <= running && !run_start && (phase == 5'd6 || phase == 5'd7 || phase == 5'd8);
    end
  end

  // evaluate the polynomials
  assign field = field_c1 ? $signed(word[31:16]) : $signed(word[15:0]);

  // Add only product bits 27:12, because t stays below 2^12 and the shifted product fits in 16 bits.
  assign horner_sum = 17'(field) + 17'($signed(product[27:12]));

  clock_gate u_hx_gate (.clk(clk), .enable(running && (phase == 5'd7 || phase == 5'd11)), .scan_en(scan_en), .gclk(hx_gclk));
  clock_gate u_hy_gate (.clk(clk), .enable(running && (phase == 5'd8 || phase == 5'd12)), .scan_en(scan_en), .gclk(hy_gclk));
  clock_gate u_hz_gate (.clk(clk), .enable(running && (phase == 5'd9 || phase == 5'd13)), .scan_en(scan_en), .gclk(hz_gclk));

  always_ff @(posedge hx_gclk) hx <= clamp17(horner_sum);
  always_ff @(posedge hy_gclk) hy <= clamp17(horner_sum);
  always_ff @(posedge hz_gclk) hz <= clamp17(horner_sum);

  // Read the offset registers directly instead of a snapshot. They change only at a commit, and a
  // commit needs an idle engine.
  clock_gate u_off_a_gate (.clk(clk), .enable(running && !beam && phase == 5'd14), .scan_en(scan_en), .gclk(off_a_gclk));
  clock_gate u_off_b_gate (.clk(clk), .enable(running && beam && phase == 5'd14), .scan_en(scan_en), .gclk(off_b_gclk));

  always_ff @(posedge off_a_gclk or negedge rst_n) begin
    if (!rst_n) begin
      used_off_a_u <= '0;
      used_off_a_v <= '0;
    end else begin
      used_off_a_u <= acq_this ? word[15:0]  : off_a_u;
      used_off_a_v <= acq_this ? word[31:16] : off_a_v;
    end
  end

  always_ff @(posedge off_b_gclk or negedge rst_n) begin
    if (!rst_n) begin
      used_off_b_u <= '0;
      used_off_b_v <= '0;
    end else begin
      used_off_b_u <= acq_this ? word[15:0]  : off_b_u;
      used_off_b_v <= acq_this ? word[31:16] : off_b_v;
    end
  end

  // accumulate the rotation rows
  clock_gate u_acc_gate (.clk(clk), .enable(running && phase >= 5'd15 && phase <= 5'd20), .scan_en(scan_en), .gclk(acc_gclk));

  // Keep the carry out of bit 14 for one cycle to split the 33-bit sum into two short adds.
  assign product_high = 19'($signed(product[31:15]));

  always_ff @(posedge acc_gclk) begin
    if (phase == 5'd15 || phase == 5'd18) begin
      {acc_carry, acc_low} <= {1'b0, product[14:0]} + 16'h4000;
      acc_high             <= product_high;
    end else begin
      {acc_carry, acc_low} <= {1'b0, acc_low} + {1'b0, product[14:0]};
      acc_high             <= acc_high + product_high + 19'(acc_carry);
    end
  end

  clock_gate u_rot_gate (.clk(clk), .enable(running && (phase == 5'd18 || phase == 5'd21)), .scan_en(scan_en), .gclk(rot_gclk));

  always_ff @(posedge rot_gclk) begin
    rot <= clamp19(acc_high + 19'(acc_carry));
    if (phase == 5'd18) begin
      addend <= beam ? used_off_b_u : used_off_a_u;
    end else begin
      addend <= beam ? used_off_b_v : used_off_a_v;
    end
  end

  // add the offset
  assign final_sum = 17'(rot) + 17'(addend);

  clock_gate u_u_a_gate (.clk(clk), .enable(running && !beam && phase == 5'd19), .scan_en(scan_en), .gclk(u_a_gclk));
  clock_gate u_v_a_gate (.clk(clk), .enable(running && !beam && phase == LAST_PHASE), .scan_en(scan_en), .gclk(v_a_gclk));
  clock_gate u_u_b_gate (.clk(clk), .enable(running && beam && phase == 5'd19), .scan_en(scan_en), .gclk(u_b_gclk));
  clock_gate u_v_b_gate (.clk(clk), .enable(running && beam && phase == LAST_PHASE), .scan_en(scan_en), .gclk(v_b_gclk));

  always_ff @(posedge u_a_gclk or negedge rst_n) if (!rst_n) u_a <= '0; else u_a <= clamp17(final_sum);
  always_ff @(posedge v_a_gclk or negedge rst_n) if (!rst_n) v_a <= '0; else v_a <= clamp17(final_sum);
  always_ff @(posedge u_b_gclk or negedge rst_n) if (!rst_n) u_b <= '0; else u_b <= clamp17(final_sum);
  always_ff @(posedge v_b_gclk or negedge rst_n) if (!rst_n) v_b <= '0; else v_b <= clamp17(final_sum);

endmodule
