// Block bench: plays one generated case into kinnow_bcl through the readout and AXI4-Lite ports and compares the calls
`timescale 1ns/1ps

module kinnow_bcl_tb;

  localparam int STIM_DEPTH = 1 << 19;
  localparam int CALL_DEPTH = 1 << 18;
  localparam int MAX_ERRORS = 8;
  localparam longint WATCHDOG_BASE_CYCLES = 200_000;
  localparam int BEAT_WAIT_MAX = 200_000;
  localparam int AXI_WAIT_MAX = 4_000;
  localparam int POLL_CYCLES_MAX = 200_000;
  localparam int CALL_WAIT_MAX = 400_000;
  localparam int CALL_QUIET_CYCLES = 2_000;
  localparam int WELLS = 8192;
  localparam logic [95:0] STIM_UNSET = {4'hF, 92'b0};
  localparam logic [31:0] COUNT_UNSET = 32'hFFFF_FFFF;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;

  // Clocks and reset
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 8.5;
  real link_period_ns = 10.0;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'b0;
  logic [7:0] scan_out;

  // Readout
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic [63:0] rd_data = '0;
  logic rd_sof = 1'b0;

  // Calls
  logic call_valid;
  logic call_ready = 1'b0;
  logic [31:0] call_data;

  // AXI4-Lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  kinnow_bcl dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .link_clk     (link_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_sof       (rd_sof),
    .call_valid   (call_valid),
    .call_ready   (call_ready),
    .call_data    (call_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp)
  );

  // Case files
  logic [95:0] stim [0:STIM_DEPTH-1];
  logic [31:0] calls_expected [0:CALL_DEPTH-1];
  string case_name = "";
  int seed = 0;
  int call_total = 0;

  // Bench state
  int errors = 0;
  longint cycle = 0;
  logic reset_seen = 1'b0;
  realtime reset_asserted_at = 0.0;
  logic monitoring = 1'b0;
  int clk_edges_since_release = 0;
  int axi_edges_since_release = 0;
  int link_edges_since_release = 0;
  int ready_percent256 = 255;
  logic call_stalled = 1'b0;
  logic [31:0] call_stalled_data = '0;
  int unsigned calls_received [$];
  int calls_total_seen = 0;
  longint last_call_cycle = 0;
  int order_epoch = 1;
  int well_epoch [WELLS];
  int well_frame [WELLS];
  logic well_restarted [WELLS];
  logic enable_written = 1'b0;
  longint sof_cycles [$];
  int beats_sent = 0;
  int axi_writes = 0;
  int axi_reads_compared = 0;
  int axi_reads_printed = 0;
  int axi_reads_either = 0;
  int axi_reads_second = 0;
  int status_polls = 0;
  int resets_applied = 0;
  int resets_asserted = 0;
  int accesses_dropped = 0;
  logic access_dropped = 1'b0;
  int stim_lines = 0;

  task automatic report_error(input string text);
    errors++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic give_up(input string text);
    report_error(text);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Core and AXI clocks: axi_clk is clk divided by two, rising with every other clk rising edge.
  // Both change in one blocking step, so neither domain sees the other's edge first.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Link clock, asynchronous, with a phase offset
  initial begin
    real link_ps;
    link_ps = 10_000.0;
    void'($value$plusargs("link_ps=%f", link_ps));
    link_period_ns = link_ps / 1000.0;
    #(1.37);
    forever begin
      #(link_period_ns / 2.0);
      link_clk = ~link_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog: scaled to the case once it is read, so that a hung design fails in seconds
  longint watchdog_cycles = WATCHDOG_BASE_CYCLES;

  initial begin
    wait (cycle >= watchdog_cycles);
    $display("ERROR watchdog: %0d clk cycles without a verdict", watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic set_watchdog();
    longint lines;
    lines = 0;
    while (lines < STIM_DEPTH && stim[lines][$bits(stim[0]) - 1 -: 4] != 4'h0) begin
      lines++;
    end
    watchdog_cycles = WATCHDOG_BASE_CYCLES + 20 * lines;
    void'($value$plusargs("max_cycles=%d", watchdog_cycles));
  endtask

  // Edges since the last reset release
  always @(posedge clk) begin
    clk_edges_since_release <= rst_n ? clk_edges_since_release + 1 : 0;
  end

  always @(posedge axi_clk) begin
    axi_edges_since_release <= rst_n ? axi_edges_since_release + 1 : 0;
  end

  always @(posedge link_clk) begin
    link_edges_since_release <= rst_n ? link_edges_since_release + 1 : 0;
  end

  // Reset has acted once it was low at an earlier time step; outputs before that are not judged.
  function automatic logic reset_acted();
    return reset_seen && $realtime > reset_asserted_at;
  endfunction

  function automatic logic quiet_window(input int edges_since_release);
    return reset_acted() && (!rst_n || edges_since_release < 2);
  endfunction

  // Core and AXI outputs: known after reset, quiet in reset and for two cycles after it
  always @(negedge clk) begin
    if (reset_acted()) begin
      assert (!$isunknown({rd_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      else report_error("X on rd_ready or an AXI ready or valid output");
    end
    if (quiet_window(clk_edges_since_release)) begin
      assert (!rd_ready)
      else report_error("rd_ready high in reset or within two clk cycles of its release");
    end
    if (quiet_window(axi_edges_since_release)) begin
      assert (!s_axi_awready && !s_axi_wready && !s_axi_bvalid && !s_axi_arready && !s_axi_rvalid)
      else report_error("an AXI ready or valid output high in reset or within two axi_clk cycles of its release");
    end
  end

  // Per-well frame order: strictly rising frame numbers, allowing one restart after a reset or a new enable
  task automatic check_call_order(input logic [31:0] word);
    int well;
    int frame;
    well = int'(word[12:0]);
    frame = int'(word[31:23]);
    if (well_epoch[well] != order_epoch) begin
      well_epoch[well] = order_epoch;
      well_restarted[well] = 1'b0;
    end else if (frame <= well_frame[well]) begin
      if (well_restarted[well] || frame == well_frame[well]) begin
        report_error($sformatf("call %h for well %0d in frame %0d after one in frame %0d", word, well, frame,
                               well_frame[well]));
      end
      well_restarted[well] = 1'b1;
    end
    well_frame[well] = frame;
  endtask

  // Call receiver with the call_ready pattern
  always @(negedge link_clk) begin
    if (ready_percent256 >= 255) begin
      call_ready = 1'b1;
    end else begin
      call_ready = ($urandom_range(255) < ready_percent256);
    end
    if (reset_acted()) begin
      assert (!$isunknown(call_valid))
      else report_error("X on call_valid");
    end
    if (quiet_window(link_edges_since_release)) begin
      assert (!call_valid)
      else report_error("call_valid high in reset or within two link_clk cycles of its release");
      call_stalled = 1'b0;
    end else if (monitoring) begin
      // call_data held while stalled
      if (call_stalled) begin
        assert (call_valid && call_data == call_stalled_data)
        else report_error($sformatf("call %h withdrawn or changed to %h while call_ready was low",
                                    call_stalled_data, call_data));
      end
      if (call_valid && call_ready) begin
        calls_received.push_back(call_data);
        calls_total_seen++;
        last_call_cycle = cycle;
        check_call_order(call_data);
      end
      call_stalled = call_valid && !call_ready;
      call_stalled_data = call_data;
    end
  end

  // Idle payloads carry noise, which a correct block ignores.
  task automatic scramble_idle_inputs();
    if (!rd_valid) begin
      rd_data = {$urandom, $urandom};
      rd_sof = 1'($urandom);
    end
    if (!s_axi_awvalid) begin
      s_axi_awaddr = 12'($urandom);
    end
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (!s_axi_arvalid) begin
      s_axi_araddr = 12'($urandom);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    scramble_idle_inputs();
  endtask

  // AXI inputs change at the clk falling edge before an axi_clk rising edge, and outputs are read there.
  task automatic next_axi_cycle();
    do begin
      @(negedge clk);
    end while (axi_clk);
    scramble_idle_inputs();
  endtask

  // A reset that fell during an AXI access ends it: the access is dropped unchecked, once the
  // reset is released.
  task automatic drop_access(input logic [11:0] address);
    wait (resets_applied == resets_asserted);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    access_dropped = 1'b1;
    accesses_dropped++;
    $display("access to %h dropped by a reset at clk cycle %0d", address, cycle);
  endtask

  task automatic send_beat(input logic [95:0] word);
    int waited;
    rd_valid = 1'b1;
    rd_sof = word[64];
    rd_data = word[63:0];
    waited = 0;
    while (!rd_ready) begin
      @(negedge clk);
      waited++;
      if (waited > BEAT_WAIT_MAX) begin
        give_up($sformatf("beat %0d not taken in %0d cycles", beats_sent, BEAT_WAIT_MAX));
      end
    end
    if (word[64]) begin
      sof_cycles.push_back(cycle);
    end
    @(negedge clk);
    rd_valid = 1'b0;
    scramble_idle_inputs();
    beats_sent++;
  endtask

  // Write: address and data offered together, bready raised 0 to 2 axi_clk cycles after both are taken
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input logic expect_error);
    int waited;
    int ready_delay;
    logic done;
    logic held;
    logic [1:0] held_resp;
    logic [1:0] expected_resp;
    int resets_at_start;
    access_dropped = 1'b0;
    next_axi_cycle();
    if (s_axi_bvalid || s_axi_rvalid) begin
      report_error("an AXI response without a request");
    end
    resets_at_start = resets_asserted;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = (strobes == 4'h0) ? 4'hF : strobes;
    s_axi_bready = 1'b0;
    ready_delay = $urandom_range(2);
    expected_resp = expect_error ? RESP_SLVERR : RESP_OKAY;
    waited = 0;
    done = 1'b0;
    held = 1'b0;
    held_resp = RESP_OKAY;
    while (!done) begin
      logic aw_taken;
      logic w_taken;
      logic b_taken;
      if (s_axi_bvalid && (s_axi_awvalid || s_axi_wvalid)) begin
        report_error($sformatf("write response to %h before its address and data were taken", address));
      end
      if (held && !(s_axi_bvalid && s_axi_bresp == held_resp)) begin
        report_error($sformatf("write response to %h withdrawn or changed while bready was low", address));
      end
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      b_taken = s_axi_bvalid && s_axi_bready;
      held = s_axi_bvalid && !s_axi_bready;
      held_resp = s_axi_bresp;
      if (b_taken && s_axi_bresp !== expected_resp) begin
        report_error($sformatf("write of %h to %h answered %0d, expected %0d", data, address, s_axi_bresp,
                               expected_resp));
      end
      next_axi_cycle();
      if (resets_asserted != resets_at_start) begin
        drop_access(address);
        return;
      end
      if (aw_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (b_taken) begin
        s_axi_bready = 1'b0;
        done = 1'b1;
      end else if (!s_axi_awvalid && !s_axi_wvalid) begin
        if (ready_delay == 0) begin
          s_axi_bready = 1'b1;
        end else begin
          ready_delay--;
        end
      end
      waited++;
      if (waited > AXI_WAIT_MAX) begin
        give_up($sformatf("write to %h not answered in %0d axi_clk cycles", address, AXI_WAIT_MAX));
      end
      scramble_idle_inputs();
    end
    axi_writes++;
    if (address[11:2] == ADDRESS_CTRL[11:2] && !expect_error) begin
      // A new start of running numbers frames from 0 again.
      if (!enable_written && data[0] && s_axi_wstrb[0]) begin
        order_epoch++;
      end
      if (s_axi_wstrb[0]) begin
        enable_written = data[0];
      end
    end
  endtask

  // Read: rready raised 0 to 2 axi_clk cycles after the address is taken
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int ready_delay;
    logic done;
    logic held;
    logic [33:0] held_answer;
    int resets_at_start;
    access_dropped = 1'b0;
    next_axi_cycle();
    if (s_axi_bvalid || s_axi_rvalid) begin
      report_error("an AXI response without a request");
    end
    resets_at_start = resets_asserted;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b0;
    ready_delay = $urandom_range(2);
    waited = 0;
    done = 1'b0;
    held = 1'b0;
    held_answer = '0;
    data = '0;
    response = RESP_OKAY;
    while (!done) begin
      logic ar_taken;
      logic r_taken;
      if (s_axi_rvalid && s_axi_arvalid) begin
        report_error($sformatf("read data for %h before its address was taken", address));
      end
      if (held && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == held_answer)) begin
        report_error($sformatf("read data for %h withdrawn or changed while rready was low", address));
      end
      ar_taken = s_axi_arvalid && s_axi_arready;
      r_taken = s_axi_rvalid && s_axi_rready;
      held = s_axi_rvalid && !s_axi_rready;
      held_answer = {s_axi_rresp, s_axi_rdata};
      data = s_axi_rdata;
      response = s_axi_rresp;
      next_axi_cycle();
      if (resets_asserted != resets_at_start) begin
        drop_access(address);
        return;
      end
      if (ar_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (r_taken) begin
        s_axi_rready = 1'b0;
        done = 1'b1;
      end else if (!s_axi_arvalid) begin
        if (ready_delay == 0) begin
          s_axi_rready = 1'b1;
        end else begin
          ready_delay--;
        end
      end
      waited++;
      if (waited > AXI_WAIT_MAX) begin
        give_up($sformatf("read of %h not answered in %0d axi_clk cycles", address, AXI_WAIT_MAX));
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    start = cycle;
    forever begin
      axi_read(ADDRESS_STATUS, data, response);
      status_polls++;
      if (response !== RESP_OKAY) begin
        report_error($sformatf("STATUS read answered %0d", response));
      end
      if ((data & mask) == value) begin
        break;
      end
      if (cycle - start > POLL_CYCLES_MAX) begin
        give_up($sformatf("STATUS %h never matched %h under mask %h in %0d clk cycles", data, value, mask,
                          POLL_CYCLES_MAX));
      end
    end
  endtask

  task automatic wait_calls(input int count);
    longint start;
    start = cycle;
    while (calls_received.size() < count) begin
      next_cycle();
      if (cycle - start > CALL_WAIT_MAX) begin
        give_up($sformatf("%0d calls received, %0d awaited, after %0d clk cycles", calls_received.size(), count,
                          CALL_WAIT_MAX));
      end
    end
    while (cycle - last_call_cycle < CALL_QUIET_CYCLES) begin
      next_cycle();
    end
    if (calls_received.size() != count) begin
      report_error($sformatf("%0d calls received, %0d awaited", calls_received.size(), count));
    end
  endtask

  task automatic apply_reset(input int length_ns, input logic clear_calls);
    rst_n = 1'b0;
    resets_asserted++;
    reset_seen = 1'b1;
    reset_asserted_at = $realtime;
    rd_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    #(length_ns * 1.0);
    @(negedge clk);
    rst_n = 1'b1;
    resets_applied++;
    order_epoch++;
    enable_written = 1'b0;
    if (clear_calls) begin
      calls_received.delete();
    end
  endtask

  task automatic load_case();
    string stem;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = STIM_UNSET;
    end
    calls_expected[0] = COUNT_UNSET;
    stem = {"tests/cases/top_", case_name};
    $readmemh({stem, ".stim"}, stim);
    $readmemh({stem, ".calls"}, calls_expected);
    if (stim[0] === STIM_UNSET || calls_expected[0] === COUNT_UNSET) begin
      give_up($sformatf("case %s: a case file is missing or empty (%s.stim, .calls)", case_name, stem));
    end
    call_total = int'(calls_expected[0]);
    if (call_total >= CALL_DEPTH) begin
      give_up($sformatf("case %s: %0d calls exceed the bench's depth", case_name, call_total));
    end
  endtask

  // Multiset comparison: sort both lists
  task automatic compare_calls();
    int unsigned expected [$];
    int unsigned received [$];
    int shown;
    int e;
    int r;
    for (int i = 0; i < call_total; i++) begin
      expected.push_back(calls_expected[1 + i]);
    end
    received = calls_received;
    expected.sort();
    received.sort();
    shown = 0;
    e = 0;
    r = 0;
    while (e < expected.size() || r < received.size()) begin
      if (r >= received.size() || (e < expected.size() && expected[e] < received[r])) begin
        if (shown < 4) $display("missing call %h", expected[e]);
        shown++;
        e++;
      end else if (e >= expected.size() || received[r] < expected[e]) begin
        if (shown < 4) $display("unexpected call %h", received[r]);
        shown++;
        r++;
      end else begin
        e++;
        r++;
      end
    end
    if (shown != 0) begin
      report_error($sformatf("%0d calls differ between the %0d received and the %0d expected", shown,
                             received.size(), expected.size()));
    end
  endtask

  function automatic logic is_workload(input string name);
    for (int i = 0; i + 8 <= name.len(); i++) begin
      if (name.substr(i, i + 7) == "workload") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic print_rate();
    real cycles_per_frame;
    real frames_per_s;
    int frames;
    frames = sof_cycles.size();
    if (frames < 3) begin
      report_error($sformatf("workload: %0d frame starts, at least 3 needed to measure the rate", frames));
      return;
    end
    // Steady state: frames after the first, which waits for the centroid load.
    cycles_per_frame = real'(sof_cycles[frames - 1] - sof_cycles[1]) / real'(frames - 2);
    frames_per_s = 1.0e9 / (cycles_per_frame * period_ns);
    $display("workload: %0d frame starts, %0.1f clk cycles per frame after the first", frames, cycles_per_frame);
    $display("FIGURE frames_per_s %0.1f", frames_per_s);
    $display("FIGURE cycles %0d", longint'(cycles_per_frame));
  endtask

  // Stimulus
  initial begin
    logic [95:0] word;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] expected_resp;
    int line;
    logic playing;
    for (int i = 0; i < WELLS; i++) begin
      well_epoch[i] = 0;
      well_frame[i] = 0;
      well_restarted[i] = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      give_up("no +case=NAME given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case();
    set_watchdog();
    $display("case %s: %0d calls expected, clk %0.3f ns, link_clk %0.3f ns", case_name, call_total, period_ns,
             link_period_ns);

    // Reset long enough for four cycles of every clock, then the initial sweep
    next_cycle();
    apply_reset((link_period_ns > 25.0) ? int'(6.0 * link_period_ns) : 150, 1'b1);
    monitoring = 1'b1;
    wait_status(32'h1, 32'h1);
    $display("init_done at clk cycle %0d", cycle);

    // Play
    line = 0;
    playing = 1'b1;
    while (playing) begin
      if (line >= STIM_DEPTH) begin
        report_error("stimulus runs past the bench's depth");
        break;
      end
      word = stim[line];
      line++;
      case (word[95:92])
        4'h0: begin
          playing = 1'b0;
        end
        4'h1: begin
          send_beat(word);
        end
        4'h2: begin
          for (longint i = 0; i < longint'(word[31:0]); i++) begin
            next_cycle();
          end
        end
        4'h3: begin
          axi_write(word[75:64], word[31:0], word[35:32], word[80]);
        end
        4'h4: begin
          axi_read(word[75:64], data, response);
          expected_resp = word[80] ? RESP_SLVERR : RESP_OKAY;
          if (access_dropped) begin
            // Reset during the read (op 0x9): nothing to compare
          end else if (word[81]) begin
            $display("read %h = %h (%0d), response %0d", word[75:64], data, data, response);
            axi_reads_printed++;
          end else if (word[82]) begin
            // Either outcome of a host write that met an update: [31:0] or [63:32]
            if ((data !== word[31:0] && data !== word[63:32]) || response !== expected_resp) begin
              report_error($sformatf("read of %h (line %0d) gave %h, response %0d; expected %h or %h, response %0d",
                                     word[75:64], line, data, response, word[31:0], word[63:32], expected_resp));
            end
            axi_reads_compared++;
            axi_reads_either++;
            if (data === word[63:32] && data !== word[31:0]) begin
              axi_reads_second++;
            end
          end else begin
            if (data !== word[31:0] || response !== expected_resp) begin
              report_error($sformatf("read of %h (line %0d) gave %h, response %0d; expected %h, response %0d",
                                     word[75:64], line, data, response, word[31:0], expected_resp));
            end
            axi_reads_compared++;
          end
        end
        4'h5: begin
          wait_status(word[63:32], word[31:0]);
        end
        4'h6: begin
          wait_calls(int'(word[31:0]));
        end
        4'h7: begin
          ready_percent256 = int'(word[7:0]);
        end
        4'h8: begin
          apply_reset(int'(word[15:0]), word[16]);
        end
        4'h9: begin
          // rst_n falls the given number of clk cycles into the next op, which plays meanwhile. With
          // bit 50 set it waits on for a clk cycle count since the release of rst_n of [49:48] modulo 4.
          // The fields are copied here, because the forked process starts once word holds the next op.
          automatic int delay = int'(word[47:32]);
          automatic logic align = word[50];
          automatic int window = int'(word[49:48]);
          automatic int length_ns = int'(word[15:0]);
          automatic logic clear = word[16];
          fork
            begin
              repeat (delay) @(negedge clk);
              while (align && clk_edges_since_release % 4 != window) begin
                @(negedge clk);
              end
              apply_reset(length_ns, clear);
            end
          join_none
        end
        default: begin
          report_error($sformatf("stimulus line %0d has op %h (no op 0 before it?)", line, word[95:92]));
          playing = 1'b0;
        end
      endcase
    end
    stim_lines = line;

    // Calls still in flight
    if (calls_received.size() < call_total) begin
      wait_calls(call_total);
    end
    compare_calls();
    if (is_workload(case_name)) begin
      print_rate();
    end

    $display("case %s checked: %0d stimulus lines (%0d beats, %0d AXI writes, %0d STATUS polls, %0d resets), %0d AXI reads compared, %0d printed, %0d accesses dropped by a reset, %0d calls compared as a multiset (%0d received in all, frame order per well checked), %0d clk cycles",
             case_name, stim_lines, beats_sent, axi_writes, status_polls, resets_applied, axi_reads_compared,
             axi_reads_printed, accesses_dropped, calls_received.size(), calls_total_seen, cycle);
    if (axi_reads_either != 0) begin
      $display("case %s: %0d reads after host writes that met an update accepted either outcome; %0d gave the host's value, %0d the engine's step of it",
               case_name, axi_reads_either, axi_reads_either - axi_reads_second, axi_reads_second);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
