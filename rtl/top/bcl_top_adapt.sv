// Centroid adaptation accumulators and region close.
// Two accumulator sets, chosen by region bit 0, take up to four feature records a cycle and keep
// per class a count and the sums of lifetime and intensity; a dim record only counts toward closing.
// Records pass a slice and an addend stage, which forms each set's and class's sum of the cycle's
// records, so that the accumulators add one registered value. The slice also registers each record's
// decode (set hit, and class take per set), so that no single slice register fans out to every
// class adder of both sets. A set closes when each lane has
// delivered its 64 records of the region, or on a flush request once both stages are empty: its five
// class words go to the sums memory, the set is cleared and the region is queued for the update
// engine when CTRL.adapt is set.
module bcl_top_adapt (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // feature records from the lane slices
  input  logic [3:0]       ft_valid,
  input  logic [3:0]       ft_dim,
  input  logic [3:0][2:0]  ft_class,
  input  logic [3:0][4:0]  ft_region,
  input  logic [3:0][11:0] ft_lifetime,
  input  logic [3:0][11:0] ft_intensity,
  // configuration, read at each close
  input  logic             adapt_enable,
  input  logic [2:0]       avg_shift,
  // flush at a short frame or a start of running
  input  logic             flush_request,
  output logic             flush_busy,
  // sums memory write, the port's first priority
  output logic             sums_write,
  output logic [7:0]       sums_address,
  output logic [63:0]      sums_data,
  // update engine queue and centroid loader
  output logic             update_push,
  output logic [4:0]       update_region,
  output logic [2:0]       update_shift,
  input  logic             update_full,
  output logic             region_closed
);

  typedef enum logic [1:0] {
    C_IDLE,
    C_WRITE,
    C_CLEAR
  } close_state_t;

  // Long-wire slice from the lanes, with each record's decode: the set it hits and, per set and
  // class, whether it adds to that class (not dim)
  logic [3:0]            record_valid_q;
  logic [3:0][4:0]       record_region_q;
  logic [3:0][11:0]      record_lifetime_q;
  logic [3:0][11:0]      record_intensity_q;
  logic [1:0][3:0]       record_hit;
  logic [1:0][4:0][3:0]  record_take;
  logic [1:0][3:0]       record_hit_q;
  logic [1:0][4:0][3:0]  record_take_q;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < 4; lane++) begin
        record_hit[set][lane] = ft_valid[lane] && ft_region[lane][0] == 1'(set);
        for (int class_index = 0; class_index < 5; class_index++) begin
          record_take[set][class_index][lane] = record_hit[set][lane] && !ft_dim[lane]
                                             && ft_class[lane] == 3'(class_index);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      record_hit_q   <= '0;
      record_take_q  <= '0;
    end else begin
      record_valid_q <= ft_valid;
      record_hit_q   <= record_hit;
      record_take_q  <= record_take;
    end
  end

  always_ff @(posedge clk) begin
    record_region_q    <= ft_region;
    record_lifetime_q  <= ft_lifetime;
    record_intensity_q <= ft_intensity;
  end

  // Pair sums, shared by every class and set
  logic [1:0][12:0] pair_lifetime;
  logic [1:0][12:0] pair_intensity;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_lifetime[pair]  = 13'(record_lifetime_q[2 * pair]) + 13'(record_lifetime_q[2 * pair + 1]);
      pair_intensity[pair] = 13'(record_intensity_q[2 * pair]) + 13'(record_intensity_q[2 * pair + 1]);
    end
  end

  // Addend stage: per set, the lanes it took, their region and per class the sums of the cycle
  logic [1:0][4:0]        addend_region;
  logic [1:0][4:0][2:0]   addend_count;
  logic [1:0][4:0][13:0]  addend_lifetime;
  logic [1:0][4:0][13:0]  addend_intensity;
  logic [1:0][3:0]        addend_hit_q;
  logic [1:0][4:0]        addend_region_q;
  logic [1:0][4:0][2:0]   addend_count_q;
  logic [1:0][4:0][13:0]  addend_lifetime_q;
  logic [1:0][4:0][13:0]  addend_intensity_q;
  logic                   addend_clock;
  logic                   pipeline_empty;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      addend_region[set] = '0;
      for (int lane = 3; lane >= 0; lane--) begin
        if (record_hit_q[set][lane]) begin
          addend_region[set] = record_region_q[lane];
        end
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_addend
    for (genvar class_index = 0; class_index < 5; class_index++) begin : g_class
      logic [3:0]  take;
      logic [12:0] lifetime_low;
      logic [12:0] lifetime_high;
      logic [12:0] intensity_low;
      logic [12:0] intensity_high;

      // Each lane pair adds a single value, a lane's or the pair sum; then one add per pair
      always_comb begin
        take = record_take_q[set][class_index];
        unique case (take[1:0])
          2'b01:   {lifetime_low, intensity_low} = {13'(record_lifetime_q[0]), 13'(record_intensity_q[0])};
          2'b10:   {lifetime_low, intensity_low} = {13'(record_lifetime_q[1]), 13'(record_intensity_q[1])};
          2'b11:   {lifetime_low, intensity_low} = {pair_lifetime[0], pair_intensity[0]};
          default: {lifetime_low, intensity_low} = '0;
        endcase
        unique case (take[3:2])
          2'b01:   {lifetime_high, intensity_high} = {13'(record_lifetime_q[2]), 13'(record_intensity_q[2])};
          2'b10:   {lifetime_high, intensity_high} = {13'(record_lifetime_q[3]), 13'(record_intensity_q[3])};
          2'b11:   {lifetime_high, intensity_high} = {pair_lifetime[1], pair_intensity[1]};
          default: {lifetime_high, intensity_high} = '0;
        endcase
        addend_count[set][class_index]     = 3'(take[0]) + 3'(take[1]) + 3'(take[2]) + 3'(take[3]);
        addend_lifetime[set][class_index]  = 14'(lifetime_low) + 14'(lifetime_high);
        addend_intensity[set][class_index] = 14'(intensity_low) + 14'(intensity_high);
      end
    end
  end

  // The stage loads while records arrive and once more to return to zero, then holds its zeros
  bcl_clock_gate u_addend_gate (
    .clk      (clk),
    .enable   (record_valid_q != '0 || addend_hit_q != '0 || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(addend_clock)
  );

  always_ff @(posedge addend_clock or negedge rst_n) begin
    if (!rst_n) begin
      addend_hit_q       <= '0;
      addend_region_q    <= '0;
      addend_count_q     <= '0;
      addend_lifetime_q  <= '0;
      addend_intensity_q <= '0;
    end else begin
      addend_hit_q       <= record_hit_q;
      addend_region_q    <= addend_region;
      addend_count_q     <= addend_count;
      addend_lifetime_q  <= addend_lifetime;
      addend_intensity_q <= addend_intensity;
    end
  end

  assign pipeline_empty = record_valid_q == '0 && addend_hit_q == '0;

  // Accumulator sets
  logic [1:0]                  set_active_q;
  logic [1:0][4:0]             set_region_q;
  logic [1:0][3:0][6:0]        set_records_q;
  logic [1:0][4:0][15:0]       set_count_q;
  logic [1:0][4:0][23:0]       set_lifetime_q;
  logic [1:0][4:0][23:0]       set_intensity_q;
  logic [1:0]                  set_clear;
  logic [1:0]                  set_enable_q;
  logic [1:0]                  set_full;
  logic [1:0]                  set_clock;

  close_state_t close_state_q;
  logic         close_set_q;
  logic [2:0]   close_class_q;
  logic         flush_pending_q;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_clear[set] = close_state_q == C_CLEAR && close_set_q == 1'(set);
      set_full[set]  = set_records_q[set][0][6] && set_records_q[set][1][6]
                    && set_records_q[set][2][6] && set_records_q[set][3][6];
    end
  end

  // Each set's clock enable comes straight from a register, decoded a cycle ahead, because the
  // gate's latch is clocked at the root of its own tree, well ahead of the registers that decode
  // the close. Next cycle's addend_hit_q is record_hit_q (the addend stage loads whenever either
  // is non-zero), and the clear follows the last write of a close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_enable_q <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        set_enable_q[set] <= record_hit_q[set] != '0
                          || (close_state_q == C_WRITE && close_class_q == 3'd4 && close_set_q == 1'(set));
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic             active_q;
    logic [4:0]       region_q;
    logic [3:0][6:0]  records_q;
    logic [4:0][15:0] count_q;
    logic [4:0][13:0] lifetime_low_q;
    logic [4:0]       lifetime_carry_q;
    logic [4:0][9:0]  lifetime_high_q;
    logic [4:0][13:0] intensity_low_q;
    logic [4:0]       intensity_carry_q;
    logic [4:0][9:0]  intensity_high_q;
    logic [4:0]       region_next;
    logic [3:0][6:0]  records_next;
    logic [4:0][15:0] count_next;
    logic [4:0][14:0] lifetime_low_next;
    logic [4:0][9:0]  lifetime_high_next;
    logic [4:0][14:0] intensity_low_next;
    logic [4:0][9:0]  intensity_high_next;

    // The set's registers move only on a record, a clear or during reset
    bcl_clock_gate u_gate (
      .clk      (clk),
      .enable   (set_enable_q[set] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(set_clock[set])
    );

    // Add the addend stage; a clear and new records in one cycle keep the new records.
    // The clear selects after the adders, so that its decode and fanout do not lead the carry chains.
    // The sums split after bit 13, the addend's width: the carry out of the low part is registered
    // and added to the high part at the set's next clock, so no carry runs through all 24 bits in
    // one cycle. The sums are read with the pending carry added, so they are exact in every cycle.
    always_comb begin
      region_next = addend_hit_q[set] != '0 ? addend_region_q[set] : set_region_q[set];
      for (int lane = 0; lane < 4; lane++) begin
        records_next[lane] = (set_clear[set] ? 7'd0 : records_q[lane]) + 7'(addend_hit_q[set][lane]);
      end
      for (int class_index = 0; class_index < 5; class_index++) begin
        count_next[class_index]     = set_clear[set] ? 16'(addend_count_q[set][class_index])
                                    : count_q[class_index] + 16'(addend_count_q[set][class_index]);
        lifetime_low_next[class_index]   = set_clear[set] ? 15'(addend_lifetime_q[set][class_index])
                                         : 15'(lifetime_low_q[class_index]) + 15'(addend_lifetime_q[set][class_index]);
        lifetime_high_next[class_index]  = set_clear[set] ? 10'd0
                                         : lifetime_high_q[class_index] + 10'(lifetime_carry_q[class_index]);
        intensity_low_next[class_index]  = set_clear[set] ? 15'(addend_intensity_q[set][class_index])
                                         : 15'(intensity_low_q[class_index]) + 15'(addend_intensity_q[set][class_index]);
        intensity_high_next[class_index] = set_clear[set] ? 10'd0
                                         : intensity_high_q[class_index] + 10'(intensity_carry_q[class_index]);
      end
    end

    always_ff @(posedge set_clock[set] or negedge rst_n) begin
      if (!rst_n) begin
        active_q          <= 1'b0;
        region_q          <= '0;
        records_q         <= '0;
        count_q           <= '0;
        lifetime_low_q    <= '0;
        lifetime_carry_q  <= '0;
        lifetime_high_q   <= '0;
        intensity_low_q   <= '0;
        intensity_carry_q <= '0;
        intensity_high_q  <= '0;
      end else begin
        active_q    <= (active_q && !set_clear[set]) || addend_hit_q[set] != '0;
        region_q    <= region_next;
        records_q   <= records_next;
        count_q     <= count_next;
        for (int class_index = 0; class_index < 5; class_index++) begin
          lifetime_low_q[class_index]    <= lifetime_low_next[class_index][13:0];
          lifetime_carry_q[class_index]  <= lifetime_low_next[class_index][14];
          lifetime_high_q[class_index]   <= lifetime_high_next[class_index];
          intensity_low_q[class_index]   <= intensity_low_next[class_index][13:0];
          intensity_carry_q[class_index] <= intensity_low_next[class_index][14];
          intensity_high_q[class_index]  <= intensity_high_next[class_index];
        end
      end
    end

    for (genvar class_index = 0; class_index < 5; class_index++) begin : g_sum
      assign set_lifetime_q[set][class_index]  = {lifetime_high_q[class_index] + 10'(lifetime_carry_q[class_index]),
                                                  lifetime_low_q[class_index]};
      assign set_intensity_q[set][class_index] = {intensity_high_q[class_index] + 10'(intensity_carry_q[class_index]),
                                                  intensity_low_q[class_index]};
    end

    assign set_active_q[set]    = active_q;
    assign set_region_q[set]    = region_q;
    assign set_records_q[set]   = records_q;
    assign set_count_q[set]     = count_q;
  end

  // Close
  logic [1:0] close_request;
  logic       close_start;
  logic [4:0] close_region;

  // A flush closes a set only once no record of it is left in the slice or the addend stage
  assign close_request = set_full | (flush_pending_q && pipeline_empty ? set_active_q : 2'b00);
  assign close_start   = close_state_q == C_IDLE && close_request != 2'b00 && !(adapt_enable && update_full);
  assign close_region  = set_region_q[close_set_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state_q   <= C_IDLE;
      close_set_q     <= 1'b0;
      close_class_q   <= '0;
      flush_pending_q <= 1'b0;
    end else begin
      unique case (close_state_q)
        C_IDLE: begin
          close_class_q <= '0;
          if (close_start) begin
            close_set_q   <= !close_request[0];
            close_state_q <= C_WRITE;
          end
        end
        C_WRITE: begin
          close_class_q <= close_class_q + 1'b1;
          if (close_class_q == 3'd4) begin
            close_state_q <= C_CLEAR;
          end
        end
        C_CLEAR: begin
          close_state_q <= C_IDLE;
        end
        default: begin
          close_state_q <= C_IDLE;
        end
      endcase
      if (flush_request) begin
        flush_pending_q <= 1'b1;
      end else if (close_state_q == C_IDLE && set_active_q == 2'b00 && pipeline_empty) begin
        flush_pending_q <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_pending_q || close_state_q != C_IDLE;

  // Sums word: [15:0] count, [39:16] lifetime sum, [63:40] intensity sum
  always_comb begin
    sums_write   = close_state_q == C_WRITE;
    sums_address = {close_region, close_class_q};
    sums_data    = '0;
    for (int class_index = 0; class_index < 5; class_index++) begin
      if (close_class_q == 3'(class_index)) begin
        sums_data = {set_intensity_q[close_set_q][class_index],
                     set_lifetime_q[close_set_q][class_index],
                     set_count_q[close_set_q][class_index]};
      end
    end
  end

  assign update_push   = close_state_q == C_CLEAR && adapt_enable;
  assign update_region = close_region;
  assign update_shift  = avg_shift;
  assign region_closed = close_state_q == C_CLEAR;

endmodule
