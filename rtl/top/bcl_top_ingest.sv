// Readout ingest: pin capture, skid queue, frame control and dispatch into the lane slices.
// Beats are captured at the pins and queued with CTRL.enable as it stood when each was taken,
// and frame control decides starts and stops with that bit. The dispatcher splits each beat of a
// running frame into two well-frames, lanes 0 and 1 on even beats and lanes 2 and 3 on odd beats.
// At a frame start it holds beat 0 until no lane holds a well-frame of the new frame's parity
// and that configuration copy is written; at a start of running and after a short frame it
// first drains the lanes, flushes the adaptation and has the centroid sets cleared and reloaded.
module bcl_top_ingest (
  input  logic             clk,
  input  logic             rst_n,
  // readout pins
  input  logic             rd_valid,
  output logic             rd_ready,
  input  logic [63:0]      rd_data,
  input  logic             rd_sof,
  // control and configuration; enable is CTRL.enable from the axi_clk register file
  input  logic             enable,
  input  logic             centroids_valid,
  input  logic [3:0][31:0] config_words,
  output logic             running,
  output logic             init_done,
  // lane slices and lane status
  input  logic [3:0]       lane_init_done,
  input  logic [3:0][1:0]  lane_pending,
  input  logic [3:0]       slice_free,
  input  logic [3:0][1:0]  slice_holds,
  input  logic [3:0][1:0]  slice_accepted,
  output logic [3:0]       slice_load,
  output logic [10:0]      wf_index,
  output logic [31:0]      wf_counts_even,
  output logic [31:0]      wf_counts_odd,
  output logic [8:0]       wf_frame,
  output logic             wf_cset,
  output logic             cfg_valid,
  output logic             cfg_copy,
  output logic [1:0]       cfg_addr,
  output logic [31:0]      cfg_data,
  // adaptation and centroid loader
  output logic             flush_request,
  input  logic             flush_busy,
  output logic             clear_request,
  input  logic             loader_busy,
  input  logic             loader_first_done,
  // counting pulses
  output logic             count_frame,
  output logic             count_beat,
  output logic             count_short,
  output logic             count_overrun,
  output logic             count_stall
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_DRAIN,
    S_FLUSH,
    S_CLEAR,
    S_LOAD,
    S_PARITY,
    S_CONFIG,
    S_RELEASE,
    S_RUN
  } state_t;

  localparam int QUEUE_LOG2 = 2;

  // CTRL.enable, registered in the clk domain: the register file sits in the axi_clk tree, and a
  // path from it through frame control into the counters loses the skew between the two trees.
  // A beat is pushed one cycle after the pins take it, so enable_q then holds the enable of the
  // take cycle. The write answer rises with the register, so this is the enable that the host
  // saw when the beat was taken, and the beat carries it through the queue.
  logic enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // Pin capture: no logic in front of these registers
  logic        pin_valid_q;
  logic        pin_sof_q;
  logic [63:0] pin_data_q;
  logic        pin_ready_q;
  logic        rd_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= rd_valid;
      pin_ready_q <= rd_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_sof_q  <= rd_sof;
    pin_data_q <= rd_data;
  end

  // Skid queue
  logic                push;
  logic                pop;
  logic [65:0]         head;
  logic                head_valid;
  logic [QUEUE_LOG2:0] queue_count;
  logic [QUEUE_LOG2:0] queue_count_next;
  logic                head_enable;
  logic                head_sof;
  logic [63:0]         head_data;

  assign push = pin_valid_q && pin_ready_q;

  bcl_top_queue #(
    .WIDTH     (66),
    .DEPTH_LOG2(QUEUE_LOG2)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data({enable_q, pin_sof_q, pin_data_q}),
    .pop      (pop),
    .head     (head),
    .not_empty(head_valid),
    .count    (queue_count)
  );

  assign head_enable = head[65];
  assign head_sof    = head[64];
  assign head_data   = head[63:0];

  // Ready promises room for this cycle's beat and the one already at the pins
  assign queue_count_next = queue_count + (QUEUE_LOG2 + 1)'(push) - (QUEUE_LOG2 + 1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready_q <= 1'b0;
    end else begin
      rd_ready_q <= init_done && (queue_count_next + (QUEUE_LOG2 + 1)'(rd_ready_q) < (QUEUE_LOG2 + 1)'(1 << QUEUE_LOG2));
    end
  end

  assign rd_ready  = rd_ready_q;
  assign init_done = &lane_init_done;

  // Lane drain and parity guards
  logic [3:0] drain_cycles_q;
  logic [3:0] guard_even_q;
  logic [3:0] guard_odd_q;
  logic       lanes_empty;
  logic       drained;
  logic [1:0] accepted_any;
  logic [1:0] pending_any;
  logic [1:0] holds_any;

  always_comb begin
    accepted_any = 2'b00;
    pending_any  = 2'b00;
    holds_any    = 2'b00;
    for (int lane = 0; lane < 4; lane++) begin
      accepted_any = accepted_any | slice_accepted[lane];
      pending_any  = pending_any | lane_pending[lane];
      holds_any    = holds_any | slice_holds[lane];
    end
  end

  assign lanes_empty = pending_any == 2'b00 && holds_any == 2'b00;
  assign drained     = drain_cycles_q == 4'hF;

  // The lane raises st_pending a few cycles after it takes a well-frame; the guards cover that gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_cycles_q <= '0;
      guard_even_q   <= '0;
      guard_odd_q    <= '0;
    end else begin
      if (!lanes_empty || accepted_any != 2'b00) begin
        drain_cycles_q <= '0;
      end else if (!drained) begin
        drain_cycles_q <= drain_cycles_q + 1'b1;
      end
      if (accepted_any[0]) begin
        guard_even_q <= 4'hF;
      end else if (guard_even_q != '0) begin
        guard_even_q <= guard_even_q - 1'b1;
      end
      if (accepted_any[1]) begin
        guard_odd_q <= 4'hF;
      end else if (guard_odd_q != '0) begin
        guard_odd_q <= guard_odd_q - 1'b1;
      end
    end
  end

  // Frame control
  state_t      state_q;
  logic        running_q;
  logic        stop_q;
  logic        complete_q;
  logic [11:0] beat_q;
  logic [8:0]  frame_q;
  logic [1:0]  config_word_q;
  logic        parity_busy;
  logic        pair_free;
  logic        dispatch;

  assign parity_busy = frame_q[0] ? (pending_any[1] || holds_any[1] || guard_odd_q != '0)
                                  : (pending_any[0] || holds_any[0] || guard_even_q != '0);
  assign pair_free   = beat_q[0] ? (slice_free[2] && slice_free[3]) : (slice_free[0] && slice_free[1]);

  always_comb begin
    pop           = 1'b0;
    dispatch      = 1'b0;
    count_frame   = 1'b0;
    count_beat    = 1'b0;
    count_short   = 1'b0;
    count_overrun = 1'b0;
    flush_request = 1'b0;
    clear_request = 1'b0;
    unique case (state_q)
      // centroids_valid is read at the head, not carried. Between resets it only rises, and no
      // later than the answer to the 160th centroid write, so any rd_sof taken after that answer
      // finds it high here as well.
      S_IDLE: begin
        if (head_valid && !(head_sof && head_enable && centroids_valid)) begin
          pop = 1'b1;
        end
        count_frame = head_valid && head_sof && head_enable && centroids_valid;
      end
      S_DRAIN: begin
        flush_request = drained;
      end
      S_CLEAR: begin
        clear_request = !loader_busy;
      end
      S_RELEASE: begin
        dispatch = head_valid && pair_free;
      end
      S_RUN: begin
        if (head_valid) begin
          if (head_sof) begin
            count_short = !complete_q;
            count_frame = head_enable;
          end else if (complete_q) begin
            pop           = 1'b1;
            count_overrun = 1'b1;
          end else begin
            dispatch = pair_free;
          end
        end
      end
      default: begin
      end
    endcase
    if (dispatch) begin
      pop        = 1'b1;
      count_beat = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_IDLE;
      running_q     <= 1'b0;
      stop_q        <= 1'b0;
      complete_q    <= 1'b0;
      beat_q        <= '0;
      frame_q       <= '0;
      config_word_q <= '0;
    end else begin
      unique case (state_q)
        S_IDLE: begin
          if (count_frame) begin
            running_q <= 1'b1;
            stop_q    <= 1'b0;
            frame_q   <= '0;
            state_q   <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            state_q <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (!flush_busy) begin
            if (stop_q) begin
              running_q <= 1'b0;
              state_q   <= S_IDLE;
            end else begin
              state_q <= S_CLEAR;
            end
          end
        end
        S_CLEAR: begin
          if (!loader_busy) begin
            state_q <= S_LOAD;
          end
        end
        S_LOAD: begin
          if (loader_first_done) begin
            state_q <= S_PARITY;
          end
        end
        S_PARITY: begin
          config_word_q <= '0;
          if (!parity_busy) begin
            state_q <= S_CONFIG;
          end
        end
        S_CONFIG: begin
          config_word_q <= config_word_q + 1'b1;
          if (config_word_q == 2'd3) begin
            beat_q  <= '0;
            state_q <= S_RELEASE;
          end
        end
        S_RELEASE: begin
          if (dispatch) begin
            complete_q <= 1'b0;
            beat_q     <= 12'd1;
            state_q    <= S_RUN;
          end
        end
        S_RUN: begin
          if (head_valid && head_sof) begin
            if (complete_q) begin
              if (head_enable) begin
                frame_q <= frame_q + 1'b1;
                state_q <= S_PARITY;
              end else begin
                running_q <= 1'b0;
                state_q   <= S_IDLE;
              end
            end else begin
              // Short frame: drain and flush, then restart at region 0 or stop. The rd_sof stays
              // at the head, so after a stop S_IDLE finds its enable low again and discards it.
              stop_q  <= !head_enable;
              frame_q <= frame_q + 9'(head_enable);
              state_q <= S_DRAIN;
            end
          end else if (dispatch) begin
            beat_q <= beat_q + 1'b1;
            if (beat_q == 12'd4095) begin
              complete_q <= 1'b1;
              if (!head_enable) begin
                running_q <= 1'b0;
                state_q   <= S_IDLE;
              end
            end
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Well-frame fields: both wells of beat k have local index k >> 1 and region k >> 7
  assign slice_load     = dispatch ? (beat_q[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign wf_index       = beat_q[11:1];
  assign wf_counts_even = head_data[31:0];
  assign wf_counts_odd  = head_data[63:32];
  assign wf_frame       = frame_q;
  // The set bit toggles at every region change and restarts at 0, so it equals region bit 0.
  assign wf_cset        = beat_q[7];

  // Configuration copy write, one word a cycle, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= state_q == S_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    cfg_copy <= frame_q[0];
    cfg_addr <= config_word_q;
    cfg_data <= config_words[config_word_q];
  end

  // Stall: a beat offered at the pins and not taken while running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stall <= 1'b0;
    end else begin
      count_stall <= pin_valid_q && !pin_ready_q && running_q;
    end
  end

  assign running = running_q;

endmodule
