// Reset skew check of bsc_top

`timescale 1ns/1ps

module reset_skew_tb;

  localparam real CLK_PERIOD = 7.52;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HOLD_NS = 160.0;
  localparam real CLEAR_SKEW_NS = 0.3;
  localparam real ACK_SKEW_NS = 1.0;
  localparam real SRAM_LEAD_NS = 1.0;

  // Both clocks start together, so their phase repeats every 940 ns (125 clk and 47 hclk periods).
  localparam real SLOT_NS = 940.0;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4253_4301;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  realtime clk_rise = -1.0;

  always begin
    #(CLK_PERIOD / 2);
    clk_rise = $realtime;
    clk = 1'b1;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  function automatic realtime clk_rise_before(input realtime moment);
    return CLK_PERIOD / 2 + $floor((moment - CLK_PERIOD / 2) / CLK_PERIOD) * CLK_PERIOD;
  endfunction

  // ports
  logic        rst_n;
  logic        hresetn;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        modem_frame = 1'b0;
  logic        modem_qual_valid = 1'b0;
  logic        modem_qual_beam = 1'b0;
  logic [7:0]  modem_qual_level = '0;
  logic        modem_handover_req = 1'b0;
  logic [3:0]  lane_ready = 4'hF;

  wire        hreadyout, hresp;
  wire [31:0] hrdata;
  wire [31:0] lane_data [4];
  wire [3:0]  lane_valid;
  wire [9:0]  scan_out;

  bsc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .modem_frame       (modem_frame),
    .modem_qual_valid  (modem_qual_valid),
    .modem_qual_beam   (modem_qual_beam),
    .modem_qual_level  (modem_qual_level),
    .modem_handover_req(modem_handover_req),
    .lane0_data        (lane_data[0]),
    .lane0_valid       (lane_valid[0]),
    .lane0_ready       (lane_ready[0]),
    .lane1_data        (lane_data[1]),
    .lane1_valid       (lane_valid[1]),
    .lane1_ready       (lane_ready[1]),
    .lane2_data        (lane_data[2]),
    .lane2_valid       (lane_valid[2]),
    .lane2_ready       (lane_ready[2]),
    .lane3_data        (lane_data[3]),
    .lane3_valid       (lane_valid[3]),
    .lane3_ready       (lane_ready[3]),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // error count and run label
  int errors = 0;
  int run_errors = 0;
  string run_name = "";

  task automatic error(input string text);
    errors++;
    run_errors++;
    $display("%10.3f ns  ERROR %s: %s", $realtime, run_name, text);
  endtask

  // AHB-Lite master, driving and sampling at falling hclk edges
  typedef enum {OKAY, FAILED, HUNG} response_t;

  localparam int ACCESS_LIMIT = 200;

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output response_t response, output logic [31:0] rdata);
    bit error_first;
    int cycles;

    // address phase
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;

    // data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    error_first = 1'b0;
    cycles = 0;
    while (hreadyout !== 1'b1 && cycles < ACCESS_LIMIT) begin
      if (hreadyout !== 1'b0) error($sformatf("hreadyout is %b in the data phase", hreadyout));
      error_first = (hresp === 1'b1);
      @(negedge hclk);
      cycles++;
    end

    rdata = hrdata;
    if (cycles >= ACCESS_LIMIT) begin
      response = HUNG;
    end else if (hresp === 1'b1) begin
      response = FAILED;
      if (!error_first) error("ERROR response without its first cycle (hreadyout low, hresp high)");
    end else begin
      response = OKAY;
      if (hresp !== 1'b0) error($sformatf("hresp is %b at the end of the transfer", hresp));
    end
    @(posedge hclk);
  endtask

  function automatic string describe(input response_t response, input logic [31:0] rdata);
    case (response)
      OKAY:    return $sformatf("OKAY with hrdata %h", rdata);
      FAILED:  return "ERROR";
      default: return $sformatf("no response within %0d hclk cycles", ACCESS_LIMIT);
    endcase
  endfunction

  // reset both domains at a rising clk edge and wait for both synchronizers
  task automatic reset_both();
    @(posedge clk);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(HOLD_NS + 5.0);
    @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // count ARM pulses
  int arm_pulses = 0;

  always @(negedge clk) if (dut.u_core_regs.arm_pulse === 1'b1) arm_pulses++;

  // A handshake flop that drops to 0 in the time step of the fabric reset's fall is cleared at once.
  // The flop under test is then forced back to its old value for CLEAR_SKEW_NS, as if its clear
  // arrived that much later than the others.
  localparam int FLOPS = 5;

  string   flop_names [FLOPS] = '{"req_seen", "ack_toggle", "ack_owed", "u_req_sync.meta", "u_req_sync.q"};
  bit      watch_clear = 1'b0;
  realtime fall_time = -1.0;
  int      skew_flop = -1;
  logic    flops_before [FLOPS];
  bit [FLOPS-1:0] cleared;
  bit [FLOPS-1:0] skewed;

  `define CLEAR_SKEW(INDEX, FLOP) \
    always @(FLOP) \
      if (watch_clear && $realtime == fall_time && FLOP === 1'b0 && flops_before[INDEX] === 1'b1 && \
          !cleared[INDEX]) begin \
        cleared[INDEX] = 1'b1; \
        if (skew_flop == INDEX) begin \
          force FLOP = 1'b1; \
          skewed[INDEX] = 1'b1; \
          #(CLEAR_SKEW_NS) force FLOP = 1'b0; \
          release FLOP; \
        end \
      end

  `CLEAR_SKEW(0, dut.u_core_regs.req_seen)
  `CLEAR_SKEW(1, dut.u_core_regs.ack_toggle)
  `CLEAR_SKEW(2, dut.u_core_regs.ack_owed)
  `CLEAR_SKEW(3, dut.u_core_regs.u_req_sync.meta)
  `CLEAR_SKEW(4, dut.u_core_regs.u_req_sync.q)

  function automatic logic [FLOPS-1:0] handshake_flops();
    return {dut.u_core_regs.u_req_sync.q, dut.u_core_regs.u_req_sync.meta, dut.u_core_regs.ack_owed,
            dut.u_core_regs.ack_toggle, dut.u_core_regs.req_seen};
  endfunction

  function automatic string flop_list(input bit [FLOPS-1:0] chosen);
    string text = "none";
    for (int i = 0; i < FLOPS; i++) begin
      if (!chosen[i]) continue;
      if (text == "none") text = flop_names[i];
      else text = {text, ", ", flop_names[i]};
    end
    return text;
  endfunction

  // fabric reset alone after an ARM write
  task automatic fabric_run(input real lead, input int flop);
    response_t response;
    logic [31:0] rdata;
    logic [FLOPS-1:0] values;

    if (flop < 0) run_name = $sformatf("fabric %.1f ns, no skew", lead);
    else run_name = $sformatf("fabric %.1f ns, %s late", lead, flop_names[flop]);
    run_errors = 0;
    reset_both();
    arm_pulses = 0;

    // ENABLE and ARM
    bus_access(1'b1, CTRL, 32'h0000_0003, response, rdata);
    if (response != OKAY) error($sformatf("CTRL write ended %s", describe(response, rdata)));
    repeat (4) @(posedge hclk);

    // drop hresetn shortly before a clk edge
    @(posedge clk);
    #(CLK_PERIOD - lead);
    values = handshake_flops();
    for (int i = 0; i < FLOPS; i++) flops_before[i] = values[i];
    cleared = '0;
    skewed = '0;
    skew_flop = flop;
    fall_time = $realtime;
    watch_clear = 1'b1;
    hresetn = 1'b0;
    #(HOLD_NS);
    watch_clear = 1'b0;
    skew_flop = -1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);

    // nothing may have been performed again
    bus_access(1'b0, STATUS, '0, response, rdata);
    repeat (10) @(posedge clk);
    if (response != OKAY) error($sformatf("STATUS read after the fabric reset ended %s", describe(response, rdata)));
    else if (rdata[23:20] !== 4'd1)
      error($sformatf("search number is %0d after one ARM write, the write was performed again", rdata[23:20]));
    if (arm_pulses != 1) error($sformatf("arm_pulse was high in %0d cycles, expected 1", arm_pulses));

    $display("%10.3f ns  %-36s flops %b before the fall, cleared at once: %s; skewed: %s; %s", $realtime,
             run_name, values, flop_list(cleared), flop_list(skewed), run_errors == 0 ? "pass" : "FAIL");
    $fflush();
  endtask

  // Hold the slave's core_rst_n input high for core_skew after it falls, or keep its ack_toggle
  // input at the old value for ACK_SKEW_NS after it changes in the time step of the core reset.
  // Either order of the two arrivals can occur in the layout.
  real  core_skew = 0.0;
  bit   skew_ack = 1'b0;
  bit   core_delayed;
  bit   ack_delayed;
  logic ack_before;

  always @(dut.u_ahb_slave.core_rst_n)
    if (core_skew > 0.0 && fall_time >= 0.0 && !core_delayed && dut.u_ahb_slave.core_rst_n === 1'b0) begin
      core_delayed = 1'b1;
      force dut.u_ahb_slave.core_rst_n = 1'b1;
      #(core_skew) release dut.u_ahb_slave.core_rst_n;
    end

  always @(dut.u_ahb_slave.ack_toggle)
    if (skew_ack && $realtime == fall_time && !ack_delayed) begin
      ack_delayed = 1'b1;
      force dut.u_ahb_slave.ack_toggle = ack_before;
      #(ACK_SKEW_NS) release dut.u_ahb_slave.ack_toggle;
    end

  // count acknowledges at the slave and accesses started by the core
  int acknowledges = 0;
  int starts = 0;

  always @(dut.u_ahb_slave.ack_toggle) if (fall_time < 0.0) acknowledges++;
  always @(posedge dut.u_core_regs.ack_owed) if (fall_time < 0.0) starts++;

  // core reset alone while a read waits
  task automatic core_run(input real lead, input real delay, input bit ack_late);
    response_t response;
    logic [31:0] rdata;
    realtime toggle;
    real gap;
    logic seen_before;
    string skew;

    if (ack_late) skew = $sformatf("ack_toggle %.1f ns late", ACK_SKEW_NS);
    else if (delay > 0.0) skew = $sformatf("core_rst_n %.1f ns late", delay);
    else skew = "no skew";
    run_name = $sformatf("core %.1f ns, %s", lead, skew);
    run_errors = 0;
    fall_time = -1.0;
    reset_both();
    arm_pulses = 0;

    // ID
    bus_access(1'b0, ID, '0, response, rdata);
    if (response != OKAY || rdata !== ID_VALUE) error($sformatf("ID read ended %s", describe(response, rdata)));

    // Start the read where the core takes the request more than one hclk period after it toggles.
    // The first clk edge after the toggle must then come at least 5 ns later.
    do begin
      @(negedge hclk);
      toggle = $realtime + 2.5 * HCLK_PERIOD;
      gap = clk_rise_before(toggle) + CLK_PERIOD - toggle;
    end while (gap < 5.0 || gap > 7.0);

    seen_before = dut.u_core_regs.req_seen;
    fork
      bus_access(1'b0, STATUS, '0, response, rdata);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        #(HCLK_PERIOD - lead);
        if (hreadyout !== 1'b0) error("the STATUS read is not waiting when rst_n falls");
        if (dut.u_core_regs.req_seen !== seen_before) error("the core took the request before rst_n fell");
        core_skew = delay;
        skew_ack = ack_late;
        core_delayed = 1'b0;
        ack_delayed = 1'b0;
        ack_before = dut.u_ahb_slave.ack_toggle;
        fall_time = $realtime;
        rst_n = 1'b0;
        #(HOLD_NS);
        core_skew = 0.0;
        skew_ack = 1'b0;
        @(negedge hclk);
        rst_n = 1'b1;
      end
    join
    if (response != FAILED) error($sformatf("STATUS read waiting at the core reset ended %s, expected ERROR",
                                            describe(response, rdata)));

    // nothing may start before the next request
    repeat (8) @(posedge hclk);
    fall_time = -1.0;
    acknowledges = 0;
    starts = 0;
    repeat (20) @(posedge hclk);
    if (starts != 0) error($sformatf("the core started %0d accesses without a request", starts));
    if (acknowledges != 0) error($sformatf("the slave saw %0d acknowledges without a request", acknowledges));

    // a new access works
    bus_access(1'b0, ID, '0, response, rdata);
    repeat (10) @(posedge hclk);
    if (response != OKAY || rdata !== ID_VALUE)
      error($sformatf("ID read after the core reset ended %s", describe(response, rdata)));
    if (acknowledges != 1 || starts != 1)
      error($sformatf("one read gave %0d starts and %0d acknowledges", starts, acknowledges));
    if (arm_pulses != 0) error($sformatf("arm_pulse was high in %0d cycles without an ARM write", arm_pulses));

    $display("%10.3f ns  %-36s core_rst_n %s at the slave, ack_toggle %s; %s", $realtime, run_name,
             core_delayed ? "delayed" : "on time", ack_delayed ? "delayed" : "on time",
             run_errors == 0 ? "pass" : "FAIL");
    $fflush();
  endtask

  // SRAM inputs may change only in the time step of a rising clk edge
  localparam int PINS = 30;

  bit      watch_sram = 1'b0;
  bit      sram_offended;
  bit [PINS-1:0] sram_pins_off;
  realtime sram_time;
  realtime sram_last_change;

  function automatic string pin_name(input int pin);
    string instances [6];
    string inputs [5];

    instances = '{"u_elem0", "u_elem1", "u_elem2", "u_elem3", "u_beam_a", "u_beam_b"};
    inputs = '{"men", "wen", "ren", "addr", "din"};
    return {instances[pin / 5], ".", inputs[pin % 5]};
  endfunction

  // keep every pin that changes at the first time off an edge
  task automatic sram_changed(input int pin);
    if (!watch_sram) return;
    sram_last_change = $realtime;
    if ($realtime == clk_rise) return;
    if (!sram_offended) begin
      sram_offended = 1'b1;
      sram_time = $realtime;
    end
    if ($realtime == sram_time) sram_pins_off[pin] = 1'b1;
  endtask

  function automatic string pin_list(input bit [PINS-1:0] chosen);
    string text = "";
    for (int pin = 0; pin < PINS; pin++) begin
      if (!chosen[pin]) continue;
      if (text == "") text = pin_name(pin);
      else text = {text, ", ", pin_name(pin)};
    end
    return text;
  endfunction

  `define WATCH_SRAM(NAME, FIRST) \
    always @(dut.NAME.men)  sram_changed(FIRST); \
    always @(dut.NAME.wen)  sram_changed(FIRST + 1); \
    always @(dut.NAME.ren)  sram_changed(FIRST + 2); \
    always @(dut.NAME.addr) sram_changed(FIRST + 3); \
    always @(dut.NAME.din)  sram_changed(FIRST + 4);

  `WATCH_SRAM(u_elem0, 0)
  `WATCH_SRAM(u_elem1, 5)
  `WATCH_SRAM(u_elem2, 10)
  `WATCH_SRAM(u_elem3, 15)
  `WATCH_SRAM(u_beam_a, 20)
  `WATCH_SRAM(u_beam_b, 25)

  // count the cycles in which each SRAM is selected, and written
  int sram_reads [6];
  int sram_writes [6];

  function automatic logic [1:0] sram_pins(input int index);
    case (index)
      0:       return {dut.u_elem0.men, dut.u_elem0.wen};
      1:       return {dut.u_elem1.men, dut.u_elem1.wen};
      2:       return {dut.u_elem2.men, dut.u_elem2.wen};
      3:       return {dut.u_elem3.men, dut.u_elem3.wen};
      4:       return {dut.u_beam_a.men, dut.u_beam_a.wen};
      default: return {dut.u_beam_b.men, dut.u_beam_b.wen};
    endcase
  endfunction

  always @(negedge clk)
    for (int i = 0; i < 6; i++) begin
      if (sram_pins(i) === 2'b10) sram_reads[i]++;
      if (sram_pins(i) === 2'b11) sram_writes[i]++;
    end

  // host and modem activity around the SRAMs
  localparam int ELEM_WRITE = 0;
  localparam int BEAM_WRITE = 1;
  localparam int PASS = 2;

  bit activity_done;
  int activity_errors;

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    response_t response;
    logic [31:0] rdata;

    bus_access(1'b1, address, data, response, rdata);
    if (response != OKAY) activity_errors++;
  endtask

  task automatic sram_activity(input int kind);
    case (kind)
      ELEM_WRITE: begin
        write_word(16'h4928, 32'h1357_9BDF);
        write_word(16'h492C, 32'h2468_ACE0);
        repeat (8) @(posedge clk);
      end
      BEAM_WRITE: begin
        write_word(16'h62F8, 32'h0F1E_2D3C);
        write_word(16'h62FC, 32'h4B5A_6978);
        repeat (8) @(posedge clk);
      end
      default: begin
        write_word(CTRL, 32'h0000_0001);
        repeat (80) @(posedge clk);
        @(negedge clk);
        modem_frame = 1'b1;
        @(negedge clk);
        modem_frame = 1'b0;
        repeat (320) @(posedge clk);
      end
    endcase
    activity_done = 1'b1;
  endtask

  // Start each trial at the same phase of both clocks, so that cycle N of the activity is the same
  // cycle in every trial.
  task automatic wait_slot();
    int slot;

    slot = $ceil(($realtime + 2.0 - CLK_PERIOD / 2) / SLOT_NS);
    #(CLK_PERIOD / 2 + slot * SLOT_NS - $realtime - 1.0);
    @(posedge clk);
  endtask

  // run the activity with rst_n falling before its edge number cycle, or with no reset for cycle 0
  task automatic sram_trial(input int kind, input int cycle, output int span);
    realtime start;

    run_errors = 0;
    sram_offended = 1'b0;
    sram_pins_off = '0;
    activity_done = 1'b0;
    activity_errors = 0;
    wait_slot();
    watch_sram = 1'b1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(HOLD_NS + 5.0);
    @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    @(posedge clk);
    start = $realtime;
    sram_last_change = start;
    for (int i = 0; i < 6; i++) begin
      sram_reads[i] = 0;
      sram_writes[i] = 0;
    end
    fork
      sram_activity(kind);
    join_none

    if (cycle == 0) begin
      wait (activity_done);
    end else begin
      #(cycle * CLK_PERIOD - SRAM_LEAD_NS);
      fall_time = $realtime;
      rst_n = 1'b0;
      #(HOLD_NS);
      @(negedge hclk);
      rst_n = 1'b1;
      repeat (6) @(posedge clk);
      disable fork;
      hsel = 1'b0;
      htrans = 2'b00;
      modem_frame = 1'b0;
    end
    span = $rtoi((sram_last_change - start) / CLK_PERIOD + 0.5);
  endtask

  // core reset in each cycle of an SRAM activity
  int shown_trials = 0;
  bit [PINS-1:0] shown_pins;
  int first_pins [PINS];

  task automatic sram_run(input int kind);
    string names [3];
    int span;
    int last;
    int failed = 0;

    names = '{"element table write", "beam SRAM write", "ENABLE, strobe and pass"};
    for (int pin = 0; pin < PINS; pin++) first_pins[pin] = 0;
    run_name = $sformatf("%s, no reset", names[kind]);
    sram_trial(kind, 0, span);
    if (activity_errors > 0) error($sformatf("%0d host writes failed", activity_errors));
    if (sram_offended) error($sformatf("%s changed at %.3f ns, between clk edges", pin_list(sram_pins_off), sram_time));
    $display("%10.3f ns  %s: SRAM inputs last change %0d cycles after the start", $realtime, names[kind], span);
    $display("             cycles with men high (read, write): elem0 %0d %0d, elem1 %0d %0d, elem2 %0d %0d, elem3 %0d %0d, beam_a %0d %0d, beam_b %0d %0d",
             sram_reads[0], sram_writes[0], sram_reads[1], sram_writes[1], sram_reads[2], sram_writes[2],
             sram_reads[3], sram_writes[3], sram_reads[4], sram_writes[4], sram_reads[5], sram_writes[5]);
    case (kind)
      ELEM_WRITE: if (sram_writes[1] != 1) error("element table 1 was not written once");
      BEAM_WRITE: if (sram_writes[4] != 1) error("beam A SRAM was not written once");
      default: begin
        for (int i = 0; i < 4; i++)
          if (sram_reads[i] < 256) error($sformatf("element SRAM %0d was read in %0d cycles, no pass ran", i, sram_reads[i]));
        if (sram_reads[4] + sram_reads[5] == 0) error("the engine read no beam SRAM");
      end
    endcase

    last = span + 2;
    for (int cycle = 1; cycle <= last; cycle++) begin
      run_name = $sformatf("%s, rst_n %.1f ns before edge %0d", names[kind], SRAM_LEAD_NS, cycle);
      sram_trial(kind, cycle, span);
      if (sram_offended) begin
        failed++;
        for (int pin = 0; pin < PINS; pin++) first_pins[pin] += sram_pins_off[pin];
        if (shown_trials < 40 && (shown_trials < 4 || sram_pins_off != shown_pins)) begin
          shown_pins = sram_pins_off;
          if (sram_time == fall_time)
            error($sformatf("%s changed as rst_n fell, at %.3f ns, %.3f ns after a clk edge",
                            pin_list(sram_pins_off), sram_time, sram_time - clk_rise_before(sram_time)));
          else
            error($sformatf("%s changed at %.3f ns, %.3f ns after a clk edge (rst_n fell at %.3f ns)",
                            pin_list(sram_pins_off), sram_time, sram_time - clk_rise_before(sram_time), fall_time));
          shown_trials++;
        end else begin
          errors++;
        end
      end
      if (cycle % 50 == 0 || cycle == last)
        $display("%10.3f ns  %s: %0d of %0d cycles done, %0d changed an SRAM input between clk edges",
                 $realtime, names[kind], cycle, last, failed);
      $fflush();
    end

    // tally the pins changed off an edge
    for (int pin = 0; pin < PINS; pin++)
      if (first_pins[pin] > 0)
        $display("             %-14s changed off an edge in %0d cycles", pin_name(pin), first_pins[pin]);
  endtask

  logic [8*8-1:0] scenario;

  initial begin
    real leads [];
    real delays [];

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "none";
    rst_n = 1'b0;
    hresetn = 1'b0;

    // run the scenario
    if (scenario == "fabric") begin
      leads = '{0.2, 0.5, 1.5, 3.0, 5.0, 7.0};
      foreach (leads[i])
        for (int flop = -1; flop < FLOPS; flop++) fabric_run(leads[i], flop);
    end else if (scenario == "core") begin
      leads = '{0.2, 0.5, 2.0, 7.0, 13.0, 19.5};
      delays = '{0.0, 0.3, 1.0};
      foreach (leads[i]) begin
        foreach (delays[j]) core_run(leads[i], delays[j], 1'b0);
        core_run(leads[i], 0.0, 1'b1);
      end
    end else if (scenario == "elem") begin
      sram_run(ELEM_WRITE);
    end else if (scenario == "beam") begin
      sram_run(BEAM_WRITE);
    end else if (scenario == "pass") begin
      sram_run(PASS);
    end else begin
      $display("RESET-SKEW FAIL: unknown scenario %0s", scenario);
      $fatal(1);
    end

    // verdict
    if (errors > 0) begin
      $display("RESET-SKEW FAIL: %0s, %0d errors", scenario, errors);
      $fatal(1);
    end
    $display("RESET-SKEW PASS: %0s", scenario);
    $finish;
  end

endmodule
