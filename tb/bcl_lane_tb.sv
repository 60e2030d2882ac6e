// Lane bench: plays one generated case into bcl_lane and compares calls, feature records and status totals
`timescale 1ns/1ps

module bcl_lane_tb;

  localparam int STIM_DEPTH = 1 << 20;
  localparam int CALL_DEPTH = 1 << 18;
  localparam int FEAT_DEPTH = 1 << 20;
  localparam int MAX_ERRORS = 8;
  localparam longint WATCHDOG_BASE_CYCLES = 200_000;
  // Spec: the initial sweep takes 512 cycles plus at most 8.
  localparam int INIT_CYCLES_MAX = 520;
  localparam int WAIT_CYCLES_MAX = 100_000;
  localparam int DRAIN_CYCLES_MAX = 50_000;
  localparam logic [63:0] STIM_UNSET = 64'hF000_0000_0000_0000;
  localparam logic [31:0] COUNT_UNSET = 32'hFFFF_FFFF;

  // Clock and reset
  logic clk = 1'b0;
  logic clock_stopped = 1'b0;
  logic rst_n = 1'b1;
  real period_ns = 8.5;

  // Test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic [3:0] scan_out;

  // Well-frame input
  logic wf_valid = 1'b0;
  logic wf_ready;
  logic [10:0] wf_index = '0;
  logic [31:0] wf_counts = '0;
  logic [8:0] wf_frame = '0;
  logic wf_cset = 1'b0;

  // Centroid load
  logic cl_valid = 1'b0;
  logic cl_clear = 1'b0;
  logic cl_set = 1'b0;
  logic [2:0] cl_word = '0;
  logic [31:0] cl_data = '0;

  // Configuration copy
  logic cfg_valid = 1'b0;
  logic cfg_copy = 1'b0;
  logic [1:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;

  // Calls
  logic lc_valid;
  logic lc_ready = 1'b0;
  logic [29:0] lc_data;

  // Feature records
  logic ft_valid;
  logic ft_dim;
  logic [2:0] ft_class;
  logic [4:0] ft_region;
  logic [11:0] ft_lifetime;
  logic [11:0] ft_intensity;

  // Status
  logic st_init_done;
  logic [1:0] st_pending;
  logic st_unconverged;
  logic st_clamped;
  logic st_dim;
  logic st_short_pulse;

  bcl_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wf_valid      (wf_valid),
    .wf_ready      (wf_ready),
    .wf_index      (wf_index),
    .wf_counts     (wf_counts),
    .wf_frame      (wf_frame),
    .wf_cset       (wf_cset),
    .cl_valid      (cl_valid),
    .cl_clear      (cl_clear),
    .cl_set        (cl_set),
    .cl_word       (cl_word),
    .cl_data       (cl_data),
    .cfg_valid     (cfg_valid),
    .cfg_copy      (cfg_copy),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .lc_valid      (lc_valid),
    .lc_ready      (lc_ready),
    .lc_data       (lc_data),
    .ft_valid      (ft_valid),
    .ft_dim        (ft_dim),
    .ft_class      (ft_class),
    .ft_region     (ft_region),
    .ft_lifetime   (ft_lifetime),
    .ft_intensity  (ft_intensity),
    .st_init_done  (st_init_done),
    .st_pending    (st_pending),
    .st_unconverged(st_unconverged),
    .st_clamped    (st_clamped),
    .st_dim        (st_dim),
    .st_short_pulse(st_short_pulse)
  );

  // Case files
  logic [63:0] stim [0:STIM_DEPTH-1];
  logic [31:0] calls_expected [0:CALL_DEPTH-1];
  logic [32:0] feat_expected [0:FEAT_DEPTH-1];
  logic [31:0] stats_expected [0:3];
  string case_name = "";
  int seed = 0;
  int call_total = 0;
  int feat_total = 0;

  // Bench state
  logic monitoring = 1'b0;
  int errors = 0;
  longint cycle = 0;
  int ready_percent256 = 255;
  int calls_seen = 0;
  int feats_seen = 0;
  int unconverged_seen = 0;
  int clamped_seen = 0;
  int dim_seen = 0;
  int short_pulse_seen = 0;
  logic call_stalled = 1'b0;
  logic [29:0] call_stalled_data = '0;
  int well_frames_sent = 0;
  int cfg_writes_sent = 0;
  int resets_applied = 0;
  int centroid_words_sent = 0;
  int stim_lines = 0;

  task automatic report_error(input string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clock, held low while stopped
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_stopped || clk) begin
        clk = ~clk;
      end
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
    watchdog_cycles = WATCHDOG_BASE_CYCLES + 50 * lines;
    void'($value$plusargs("max_cycles=%d", watchdog_cycles));
  endtask

  // Call and feature monitors, lc_ready pattern, status pulse totals
  always @(negedge clk) begin
    if (ready_percent256 >= 255) begin
      lc_ready = 1'b1;
    end else begin
      lc_ready = ($urandom_range(255) < ready_percent256);
    end
    if (monitoring) begin
      // Outputs known after reset
      assert (!$isunknown({wf_ready, lc_valid, ft_valid, st_init_done, st_pending,
                           st_unconverged, st_clamped, st_dim, st_short_pulse}))
      else report_error("X on wf_ready, lc_valid, ft_valid or st_*");
      // lc_data held while stalled
      if (call_stalled) begin
        assert (lc_valid && lc_data == call_stalled_data)
        else report_error($sformatf("call %h withdrawn or changed to %h while lc_ready was low",
                                    call_stalled_data, lc_data));
      end
      // Calls in order
      if (lc_valid && lc_ready) begin
        if (calls_seen >= call_total) begin
          report_error($sformatf("extra call %h (expected %0d calls)", lc_data, call_total));
        end else if (lc_data !== calls_expected[1 + calls_seen][29:0]) begin
          report_error($sformatf("call %0d is %h, expected %h", calls_seen, lc_data,
                                 calls_expected[1 + calls_seen][29:0]));
        end
        calls_seen++;
      end
      call_stalled = lc_valid && !lc_ready;
      call_stalled_data = lc_data;
      // Feature records in order
      if (ft_valid) begin
        if (feats_seen >= feat_total) begin
          report_error($sformatf("extra feature record %h (expected %0d)",
                                 {ft_dim, ft_class, ft_region, ft_lifetime, ft_intensity}, feat_total));
        end else if ({ft_dim, ft_class, ft_region, ft_lifetime, ft_intensity} !== feat_expected[1 + feats_seen]) begin
          report_error($sformatf("feature record %0d is %h, expected %h", feats_seen,
                                 {ft_dim, ft_class, ft_region, ft_lifetime, ft_intensity},
                                 feat_expected[1 + feats_seen]));
        end
        feats_seen++;
      end
      // Status pulses
      unconverged_seen += int'(st_unconverged);
      clamped_seen += int'(st_clamped);
      dim_seen += int'(st_dim);
      short_pulse_seen += int'(st_short_pulse);
    end
  end

  // Idle payloads carry noise, which a correct lane ignores.
  task automatic scramble_idle_inputs();
    if (!wf_valid) begin
      wf_index = 11'($urandom);
      wf_counts = $urandom;
      wf_frame = 9'($urandom);
      wf_cset = 1'($urandom);
    end
    if (!cl_valid) begin
      cl_set = 1'($urandom);
      cl_word = 3'($urandom);
      cl_data = $urandom;
    end
    if (!cfg_valid) begin
      cfg_copy = 1'($urandom);
      cfg_addr = 2'($urandom);
      cfg_data = $urandom;
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    scramble_idle_inputs();
  endtask

  task automatic send_well_frame(input logic [63:0] word);
    int waited;
    wf_valid = 1'b1;
    wf_index = word[52:42];
    wf_cset = word[41];
    wf_frame = word[40:32];
    wf_counts = word[31:0];
    waited = 0;
    while (!wf_ready) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_CYCLES_MAX) begin
        report_error($sformatf("well-frame %0d not accepted in %0d cycles", well_frames_sent, WAIT_CYCLES_MAX));
        $display("BENCH FAIL");
        $finish;
      end
    end
    @(negedge clk);
    wf_valid = 1'b0;
    scramble_idle_inputs();
    well_frames_sent++;
  endtask

  task automatic wait_lane_empty();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      quiet = (st_pending == 2'b00) ? quiet + 1 : 0;
      next_cycle();
      waited++;
      if (waited > WAIT_CYCLES_MAX) begin
        report_error($sformatf("st_pending not 0 within %0d cycles", WAIT_CYCLES_MAX));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Reset for the given cycles, then wait for the initial sweep. A stopped clock stays low from the fall of
  // rst_n until three quarters of a period after its rise, so only the asynchronous resets act. The rise of
  // rst_n and the restart sit between the clock process's steps, clear of races with it.
  task automatic reset_and_sweep(input int cycles, input logic stopped);
    int waited;
    if (stopped) begin
      clock_stopped = 1'b1;
      rst_n = 1'b0;
      #(((cycles < 1) ? 1 : cycles) * period_ns + period_ns / 4.0);
      rst_n = 1'b1;
      #(period_ns / 2.0);
      clock_stopped = 1'b0;
      next_cycle();
    end else begin
      rst_n = 1'b0;
      repeat ((cycles < 1) ? 1 : cycles) next_cycle();
      rst_n = 1'b1;
    end
    monitoring = 1'b1;
    resets_applied++;
    waited = 0;
    while (!st_init_done) begin
      next_cycle();
      waited++;
      if (waited > 4 * INIT_CYCLES_MAX) begin
        report_error("st_init_done did not rise");
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (waited > INIT_CYCLES_MAX) begin
      report_error($sformatf("st_init_done rose %0d cycles after reset, over %0d", waited, INIT_CYCLES_MAX));
    end
    $display("st_init_done %0d cycles after reset %0d", waited, resets_applied);
  endtask

  // Reset with clk running, from a cycle in which st_clamped is high. rst_n falls a quarter cycle after the
  // falling edge, once the monitor has counted the pulse and its record, and before the next rising edge.
  task automatic reset_at_clamp(input int cycles);
    int waited;
    waited = 0;
    while (!st_clamped) begin
      next_cycle();
      waited++;
      if (waited > WAIT_CYCLES_MAX) begin
        report_error($sformatf("st_clamped did not rise within %0d cycles", WAIT_CYCLES_MAX));
        $display("BENCH FAIL");
        $finish;
      end
    end
    #(period_ns / 4.0);
    reset_and_sweep(cycles, 1'b0);
  endtask

  task automatic load_case();
    string stem;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = STIM_UNSET;
    end
    calls_expected[0] = COUNT_UNSET;
    feat_expected[0] = {1'b0, COUNT_UNSET};
    for (int i = 0; i < 4; i++) begin
      stats_expected[i] = COUNT_UNSET;
    end
    stem = {"tests/cases/lane_", case_name};
    $readmemh({stem, ".stim"}, stim);
    $readmemh({stem, ".calls"}, calls_expected);
    $readmemh({stem, ".feat"}, feat_expected);
    $readmemh({stem, ".stats"}, stats_expected);
    if (stim[0] === STIM_UNSET || calls_expected[0] === COUNT_UNSET || feat_expected[0][31:0] === COUNT_UNSET
        || stats_expected[3] === COUNT_UNSET) begin
      $display("ERROR case %s: a case file is missing or empty (%s.stim, .calls, .feat, .stats)", case_name, stem);
      $display("BENCH FAIL");
      $finish;
    end
    call_total = int'(calls_expected[0]);
    feat_total = int'(feat_expected[0][31:0]);
    if (call_total >= CALL_DEPTH || feat_total >= FEAT_DEPTH) begin
      $display("ERROR case %s: %0d calls or %0d records exceed the bench's depth", case_name, call_total, feat_total);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Stimulus
  initial begin
    logic [63:0] word;
    int line;
    int waited;
    logic playing;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case();
    set_watchdog();
    $display("case %s: %0d calls, %0d feature records expected", case_name, call_total, feat_total);

    // Reset, then the initial sweep
    next_cycle();
    reset_and_sweep(8, 1'b0);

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
      case (word[63:60])
        4'h0: begin
          playing = 1'b0;
        end
        4'h1: begin
          cfg_valid = 1'b1;
          cfg_copy = word[34];
          cfg_addr = word[33:32];
          cfg_data = word[31:0];
          cfg_writes_sent++;
          @(negedge clk);
          cfg_valid = 1'b0;
          scramble_idle_inputs();
        end
        4'h2: begin
          cl_valid = 1'b1;
          cl_set = word[36];
          cl_word = word[34:32];
          cl_data = word[31:0];
          centroid_words_sent++;
          @(negedge clk);
          cl_valid = 1'b0;
          scramble_idle_inputs();
        end
        4'h3: begin
          cl_clear = 1'b1;
          next_cycle();
          cl_clear = 1'b0;
        end
        4'h4: begin
          send_well_frame(word);
        end
        4'h5: begin
          repeat (int'(word[15:0])) next_cycle();
        end
        4'h6: begin
          wait_lane_empty();
        end
        4'h7: begin
          ready_percent256 = int'(word[7:0]);
        end
        4'h8: begin
          reset_and_sweep(int'(word[15:0]), word[16]);
        end
        4'h9: begin
          reset_at_clamp(int'(word[15:0]));
        end
        default: begin
          report_error($sformatf("stimulus line %0d has op %h (no op 0 before it?)", line, word[63:60]));
          playing = 1'b0;
        end
      endcase
    end
    stim_lines = line;

    // Drain, then look for extra output
    waited = 0;
    while ((calls_seen < call_total || feats_seen < feat_total) && waited < DRAIN_CYCLES_MAX) begin
      next_cycle();
      waited++;
    end
    repeat (64) next_cycle();

    // Totals
    if (calls_seen != call_total) begin
      report_error($sformatf("%0d calls received, %0d expected", calls_seen, call_total));
    end
    if (feats_seen != feat_total) begin
      report_error($sformatf("%0d feature records received, %0d expected", feats_seen, feat_total));
    end
    if (unconverged_seen != int'(stats_expected[0])) begin
      report_error($sformatf("st_unconverged pulsed %0d times, expected %0d", unconverged_seen, stats_expected[0]));
    end
    if (clamped_seen != int'(stats_expected[1])) begin
      report_error($sformatf("st_clamped pulsed %0d times, expected %0d", clamped_seen, stats_expected[1]));
    end
    if (dim_seen != int'(stats_expected[2])) begin
      report_error($sformatf("st_dim pulsed %0d times, expected %0d", dim_seen, stats_expected[2]));
    end
    if (short_pulse_seen != int'(stats_expected[3])) begin
      report_error($sformatf("st_short_pulse pulsed %0d times, expected %0d", short_pulse_seen, stats_expected[3]));
    end

    $display("case %s checked: %0d stimulus lines (%0d well-frames, %0d configuration writes, %0d centroid words, %0d resets), %0d calls, %0d feature records, status totals unconverged %0d clamped %0d dim %0d short_pulse %0d, %0d clk cycles",
             case_name, stim_lines, well_frames_sent, cfg_writes_sent, centroid_words_sent, resets_applied, calls_seen, feats_seen,
             unconverged_seen, clamped_seen, dim_seen, short_pulse_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
