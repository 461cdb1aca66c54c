// Handover controller

module handover_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // modem inputs, unregistered
  input  logic        modem_frame,
  input  logic        modem_qual_valid,
  input  logic        modem_qual_beam,
  input  logic [7:0]  modem_qual_level,
  input  logic        modem_handover_req,

  // flow control
  input  logic        stall,
  input  logic        pass_done,

  // configuration
  input  logic        enable,
  input  logic        arm_pulse,
  input  logic        clear_skipped_pulse,
  input  logic [7:0]  dwell,
  input  logic [6:0]  spiral_len,
  input  logic [2:0]  latency,
  input  logic [7:0]  threshold,

  // engine request
  output logic        run_start,
  output logic [15:0] run_frame,
  output logic        acq_active,
  output logic        acq_beam,
  output logic [6:0]  acq_step,
  output logic [15:0] off_a_u,
  output logic [15:0] off_a_v,
  output logic [15:0] off_b_u,
  output logic [15:0] off_b_v,

  // engine result
  input  logic        epoch_ready,
  input  logic [15:0] u_a,
  input  logic [15:0] v_a,
  input  logic [15:0] u_b,
  input  logic [15:0] v_b,
  input  logic [15:0] used_off_a_u,
  input  logic [15:0] used_off_a_v,
  input  logic [15:0] used_off_b_u,
  input  logic [15:0] used_off_b_v,
  input  logic [7:0]  used_gain_a,
  input  logic [7:0]  used_gain_b,

  // pass start and epoch broadcast
  output logic        pass_start,
  output logic        bc_load,
  output logic [15:0] bc_u_a,
  output logic [15:0] bc_v_a,
  output logic [15:0] bc_u_b,
  output logic [15:0] bc_v_b,
  output logic [7:0]  bc_gain_a,
  output logic [7:0]  bc_gain_b,
  output logic        bc_serving,
  output logic [2:0]  bc_tag,

  // status
  output logic        pass_running,
  output logic [1:0]  search_state,
  output logic        swap_armed,
  output logic        serving,
  output logic [6:0]  step,
  output logic [2:0]  last_tag,
  output logic [3:0]  search_id,
  output logic [15:0] frame,
  output logic [15:0] skipped,
  output logic [15:0] passes,
  output logic [15:0] epoch_u_a,
  output logic [15:0] epoch_v_a,
  output logic [15:0] epoch_u_b,
  output logic [15:0] epoch_v_b
);

  localparam logic [1:0] PARKED = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] HOLD   = 2'd2;

  // history entry: step, acquiring beam, active
  typedef struct packed {
    logic [6:0] step;
    logic       beam;
    logic       active;
  } entry_t;

  // modem input registers
  logic        frame_q;
  logic        frame_prev;
  logic        qual_valid_q;
  logic        qual_beam_q;
  logic [7:0]  qual_level_q;
  logic        handover_req_q;

  // strobe and commit
  logic        strobe_pending;
  logic        strobe_seen;
  logic        strobe_taken;
  logic        commit;
  logic        skip;
  logic        enable_q;

  // search state
  logic [1:0]  state;
  logic [7:0]  dwell_count;
  logic [7:0]  dwell_target;
  logic [7:0]  spiral_end;
  logic [6:0]  step_after;
  logic [6:0]  step_after_next;
  logic [1:0]  state_next;
  logic [6:0]  step_next;
  logic [7:0]  dwell_next;
  logic [3:0]  search_id_next;
  logic        swap_armed_next;
  logic        search_write;

  // reports and requests
  entry_t      measured;
  logic        report_used;
  logic        report_pass;
  logic        request_taken;
  logic        arm_taken;
  logic        hold_taken;
  logic        hold_released;
  logic        dwell_counts;
  logic        release_counts;

  // run snapshot
  logic        snap_swap;
  logic [6:0]  snap_step;
  logic        snap_beam;
  logic        snap_active;
  logic [6:0]  sent_step;
  logic        sent_beam;
  logic        sent_active;
  entry_t      snap_entry;
  entry_t      last_sent;
  entry_t      history_entry;

  // committed gains
  logic [7:0]  commit_gain_a;
  logic [7:0]  commit_gain_b;

  // clock gates
  logic frame_gclk, skipped_gclk, passes_gclk, commit_gclk, snapshot_gclk, search_gclk, broadcast_gclk;

  // register the modem inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q        <= 1'b0;
      frame_prev     <= 1'b0;
      qual_valid_q   <= 1'b0;
      qual_beam_q    <= 1'b0;
      qual_level_q   <= '0;
      handover_req_q <= 1'b0;
    end else begin
      frame_q        <= modem_frame;
      frame_prev     <= frame_q;
      qual_valid_q   <= modem_qual_valid;
      qual_beam_q    <= modem_qual_beam;
      qual_level_q   <= modem_qual_level;
      handover_req_q <= modem_handover_req;
    end
  end

  // take a strobe in a cycle without stall
  assign strobe_seen  = (frame_q && !frame_prev) || strobe_pending;
  assign strobe_taken = strobe_seen && !stall;
  assign commit       = strobe_taken && enable && epoch_ready && !pass_running;
  assign skip         = strobe_taken && enable && !commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_pending <= 1'b0;
      enable_q       <= 1'b0;
      run_start      <= 1'b0;
      pass_running   <= 1'b0;
      pass_start     <= 1'b0;
      bc_load        <= 1'b0;
      last_tag       <= '0;
    end else begin
      strobe_pending <= strobe_seen && stall;
      enable_q       <= enable;
      run_start      <= strobe_taken || (enable && !enable_q);

      if (commit) begin
        pass_running <= 1'b1;
      end else if (pass_done) begin
        pass_running <= 1'b0;
      end

      pass_start <= commit || (pass_start && stall);
      bc_load    <= (pass_start && !stall) || (bc_load && stall);

      if (commit) begin
        last_tag <= passes[2:0];
      end
    end
  end

  // count frames, skipped strobes and passes
  clock_gate u_frame_gate   (.clk(clk), .enable(strobe_taken), .scan_en(scan_en), .gclk(frame_gclk));
  clock_gate u_skipped_gate (.clk(clk), .enable(skip || clear_skipped_pulse), .scan_en(scan_en), .gclk(skipped_gclk));
  clock_gate u_passes_gate  (.clk(clk), .enable(commit), .scan_en(scan_en), .gclk(passes_gclk));

  always_ff @(posedge frame_gclk or negedge rst_n) begin
    if (!rst_n) frame <= '0;
    else        frame <= frame + 16'd1;
  end

  always_ff @(posedge skipped_gclk or negedge rst_n) begin
    if (!rst_n)                   skipped <= '0;
    else if (clear_skipped_pulse) skipped <= '0;
    else                          skipped <= skipped + 16'd1;
  end

  always_ff @(posedge passes_gclk or negedge rst_n) begin
    if (!rst_n) passes <= '0;
    else        passes <= passes + 16'd1;
  end

  // request a run for the next frame
  assign run_frame  = frame + 16'd1;
  assign acq_active = state != PARKED;
  assign acq_beam   = !serving;
  assign acq_step   = step;

  clock_gate u_snapshot_gate (.clk(clk), .enable(run_start), .scan_en(scan_en), .gclk(snapshot_gclk));

  always_ff @(posedge snapshot_gclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_swap <= 1'b0;
      snap_step <= '0;
      snap_beam <= 1'b0;
    end else begin
      snap_swap <= swap_armed;
      snap_step <= step;
      snap_beam <= !serving;
    end
  end

  // An accepted ARM retires the snapshot and the last pass sent, so that no entry written before it is
  // used after it, however often the 4-bit search number wraps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         snap_active <= 1'b0;
    else if (run_start) snap_active <= (state != PARKED) && !arm_taken;
    else if (arm_taken) snap_active <= 1'b0;
  end

  assign snap_entry = {snap_step, snap_beam, snap_active};

  // commit the epoch and the offsets
  clock_gate u_commit_gate (.clk(clk), .enable(commit), .scan_en(scan_en), .gclk(commit_gclk));

  always_ff @(posedge commit_gclk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_u_a     <= '0;
      epoch_v_a     <= '0;
      epoch_u_b     <= '0;
      epoch_v_b     <= '0;
      commit_gain_a <= '0;
      commit_gain_b <= '0;
      off_a_u       <= '0;
      off_a_v       <= '0;
      off_b_u       <= '0;
      off_b_v       <= '0;
      sent_step     <= '0;
      sent_beam     <= 1'b0;
    end else begin
      epoch_u_a     <= u_a;
      epoch_v_a     <= v_a;
      epoch_u_b     <= u_b;
      epoch_v_b     <= v_b;
      commit_gain_a <= used_gain_a;
      commit_gain_b <= used_gain_b;
      off_a_u       <= used_off_a_u;
      off_a_v       <= used_off_a_v;
      off_b_u       <= used_off_b_u;
      off_b_v       <= used_off_b_v;
      sent_step     <= snap_step;
      sent_beam     <= snap_beam;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)         sent_active <= 1'b0;
    else if (arm_taken) sent_active <= 1'b0;
    else if (commit)    sent_active <= snap_active;
  end

  assign last_sent = {sent_step, sent_beam, sent_active};

  // log what each frame sends
  assign history_entry = commit ? snap_entry : last_sent;

  handover_history u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (strobe_taken),
    .clear      (arm_taken),
    .write_index(run_frame[2:0]),
    .write_entry(history_entry),
    .read_index (frame[2:0] - latency),
    .read_entry (measured)
  );

  // judge reports and requests
  assign report_used   = qual_valid_q && !swap_armed && state != PARKED && measured.active &&
                         measured.beam == qual_beam_q && (state == SEARCH || measured.step == step);
  assign report_pass   = qual_level_q >= threshold;
  assign request_taken = handover_req_q && state == HOLD && !swap_armed;
  assign arm_taken     = arm_pulse && (!swap_armed || (commit && snap_swap));
  assign hold_taken    = report_used && state == SEARCH && report_pass;
  assign hold_released = report_used && state == HOLD && !report_pass && !request_taken;

  // step after the current one, wrapping at the spiral length
  assign dwell_target    = (dwell == 8'd0) ? 8'd1 : dwell;
  assign spiral_end      = (spiral_len == 7'd0) ? 8'd128 : {1'b0, spiral_len};
  assign step_after      = ({1'b0, step} + 8'd1 >= spiral_end) ? 7'd0 : step + 7'd1;
  assign step_after_next = ({1'b0, step_after} + 8'd1 >= spiral_end) ? 7'd0 : step_after + 7'd1;

  // A committed pass counts toward the dwell at the step that the other events of its cycle leave, and
  // only if its epoch was computed for that step since the last ARM.
  assign dwell_counts   = commit && state == SEARCH && !swap_armed && !arm_taken && !hold_taken &&
                          snap_entry.active && snap_entry.step == step;
  assign release_counts = commit && hold_released && snap_entry.active && snap_entry.step == step_after;

  // Apply the events of one cycle in order: the commit of a swap, a handover request, ARM, a report and
  // the advance of the dwell.
  always_comb begin
    state_next      = state;
    step_next       = step;
    dwell_next      = dwell_count;
    search_id_next  = search_id;
    swap_armed_next = swap_armed;
    if (commit && snap_swap) begin
      state_next      = PARKED;
      swap_armed_next = 1'b0;
    end
    if (request_taken) begin
      swap_armed_next = 1'b1;
    end else if (arm_taken) begin
      state_next     = SEARCH;
      step_next      = '0;
      dwell_next     = '0;
      search_id_next = search_id + 4'd1;
    end else if (hold_taken) begin
      state_next = HOLD;
      step_next  = measured.step;
    end else if (hold_released) begin
      state_next = SEARCH;
      if (release_counts && dwell_target == 8'd1) begin
        step_next  = step_after_next;
        dwell_next = '0;
      end else begin
        step_next  = step_after;
        dwell_next = {7'd0, release_counts};
      end
    end else if (dwell_counts) begin
      if (dwell_count + 8'd1 >= dwell_target) begin
        step_next  = step_after;
        dwell_next = '0;
      end else begin
        dwell_next = dwell_count + 8'd1;
      end
    end
  end

  assign search_write = arm_taken || hold_taken || hold_released || dwell_counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= PARKED;
      swap_armed <= 1'b0;
      serving    <= 1'b0;
    end else begin
      state      <= state_next;
      swap_armed <= swap_armed_next;
      if (commit && snap_swap) begin
        serving <= !serving;
      end
    end
  end

  clock_gate u_search_gate (.clk(clk), .enable(search_write), .scan_en(scan_en), .gclk(search_gclk));

  always_ff @(posedge search_gclk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= '0;
      dwell_count <= '0;
      search_id   <= '0;
    end else begin
      step        <= step_next;
      dwell_count <= dwell_next;
      search_id   <= search_id_next;
    end
  end

  assign search_state = state;

  // load the broadcast register with the pass start
  clock_gate u_broadcast_gate (.clk(clk), .enable(pass_start && !stall), .scan_en(scan_en), .gclk(broadcast_gclk));

  always_ff @(posedge broadcast_gclk or negedge rst_n) begin
    if (!rst_n) begin
      bc_u_a     <= '0;
      bc_v_a     <= '0;
      bc_u_b     <= '0;
      bc_v_b     <= '0;
      bc_gain_a  <= '0;
      bc_gain_b  <= '0;
      bc_serving <= 1'b0;
      bc_tag     <= '0;
    end else begin
      bc_u_a     <= epoch_u_a;
      bc_v_a     <= epoch_v_a;
      bc_u_b     <= epoch_u_b;
      bc_v_b     <= epoch_v_b;
      bc_gain_a  <= commit_gain_a;
      bc_gain_b  <= commit_gain_b;
      bc_serving <= serving;
      bc_tag     <= last_tag;
    end
  end

endmodule
