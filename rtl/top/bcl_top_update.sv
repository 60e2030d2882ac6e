// Centroid update engine.
// Closed regions wait in a two-entry queue. For each class with a non-zero count the engine
// reads the sums word, forms the means with the shared multiplier and the reciprocal table,
// and steps the centroid word by the rounded shift k. The centroid read holds the word in the
// store until the engine writes it back, so each update is indivisible.
module bcl_top_update (
  input  logic        clk,
  input  logic        rst_n,
  // queue of closed regions
  input  logic        push,
  input  logic [4:0]  push_region,
  input  logic [2:0]  push_shift,
  output logic        full,
  output logic        busy,
  input  logic [4:0]  query_region,
  output logic        query_busy,
  // sums memory read
  output logic        sums_request,
  output logic [7:0]  sums_address,
  input  logic        sums_grant,
  input  logic        sums_response,
  input  logic [63:0] sums_read_data,
  // centroid memory read and write
  output logic        centroid_request,
  output logic        centroid_write,
  output logic [7:0]  centroid_address,
  output logic [31:0] centroid_write_data,
  input  logic        centroid_grant,
  input  logic        centroid_response,
  input  logic [31:0] centroid_read_data
);

  typedef enum logic [3:0] {
    E_IDLE,
    E_SUMS,
    E_SUMS_WAIT,
    E_CHECK,
    E_LOOKUP,
    E_MULTIPLY_LIFETIME,
    E_MULTIPLY_INTENSITY,
    E_CENTROID,
    E_WAIT,
    E_STEP,
    E_WRITE,
    E_NEXT
  } engine_state_t;

  // Queue of closed regions
  logic [1:0]      entry_valid_q;
  logic [1:0][4:0] entry_region_q;
  logic [1:0][2:0] entry_shift_q;
  logic            pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 2'b00;
    end else begin
      if (pop) begin
        entry_valid_q <= {push && entry_valid_q[1], entry_valid_q[1] || push};
      end else if (push) begin
        entry_valid_q <= {entry_valid_q[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_region_q[0] <= entry_valid_q[1] ? entry_region_q[1] : push_region;
      entry_shift_q[0]  <= entry_valid_q[1] ? entry_shift_q[1] : push_shift;
      entry_region_q[1] <= push_region;
      entry_shift_q[1]  <= push_shift;
    end else if (push) begin
      if (entry_valid_q[0]) begin
        entry_region_q[1] <= push_region;
        entry_shift_q[1]  <= push_shift;
      end else begin
        entry_region_q[0] <= push_region;
        entry_shift_q[0]  <= push_shift;
      end
    end
  end

  assign full = entry_valid_q[1];

  // Engine
  engine_state_t state_q;
  logic          active_q;
  logic [4:0]    region_q;
  logic [2:0]    shift_q;
  logic [2:0]    class_q;
  logic [15:0]   count_q;
  logic [23:0]   sum_lifetime_q;
  logic [23:0]   sum_intensity_q;
  logic [7:0]    table_index;
  logic [7:0]    table_index_q;
  logic [24:0]   table_value;
  logic [24:0]   reciprocal_q;
  logic [31:0]   centroid_q;
  logic          centroid_seen_q;
  logic [15:0]   mean_lifetime_q;
  logic [15:0]   mean_intensity_q;
  logic          mean_lifetime_seen_q;
  logic          mean_intensity_seen_q;
  logic [31:0]   write_data_q;

  assign pop = state_q == E_IDLE && entry_valid_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= E_IDLE;
      active_q <= 1'b0;
      class_q  <= '0;
    end else begin
      unique case (state_q)
        E_IDLE: begin
          class_q <= '0;
          if (pop) begin
            active_q <= 1'b1;
            state_q  <= E_SUMS;
          end
        end
        E_SUMS: begin
          if (sums_grant) begin
            state_q <= E_SUMS_WAIT;
          end
        end
        E_SUMS_WAIT: begin
          if (sums_response) begin
            state_q <= E_CHECK;
          end
        end
        E_CHECK: begin
          state_q <= count_q == '0 ? E_NEXT : E_LOOKUP;
        end
        E_LOOKUP: begin
          state_q <= E_MULTIPLY_LIFETIME;
        end
        E_MULTIPLY_LIFETIME: begin
          state_q <= E_MULTIPLY_INTENSITY;
        end
        E_MULTIPLY_INTENSITY: begin
          state_q <= E_CENTROID;
        end
        E_CENTROID: begin
          if (centroid_grant) begin
            state_q <= E_WAIT;
          end
        end
        E_WAIT: begin
          if (centroid_seen_q && mean_lifetime_seen_q && mean_intensity_seen_q) begin
            state_q <= E_STEP;
          end
        end
        E_STEP: begin
          state_q <= E_WRITE;
        end
        E_WRITE: begin
          if (centroid_grant) begin
            state_q <= E_NEXT;
          end
        end
        E_NEXT: begin
          class_q <= class_q + 1'b1;
          if (class_q == 3'd4) begin
            active_q <= 1'b0;
            state_q  <= E_IDLE;
          end else begin
            state_q <= E_SUMS;
          end
        end
        default: begin
          state_q <= E_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      region_q <= entry_region_q[0];
      shift_q  <= entry_shift_q[0];
    end
    if (sums_response && state_q == E_SUMS_WAIT) begin
      count_q         <= sums_read_data[15:0];
      sum_lifetime_q  <= sums_read_data[39:16];
      sum_intensity_q <= sums_read_data[63:40];
    end
    if (centroid_response) begin
      centroid_q <= centroid_read_data;
    end
    table_index_q <= table_index;
    reciprocal_q  <= table_value;
  end

  // Reciprocal of min(count, 256). The index is registered in E_CHECK and the table is read in
  // E_LOOKUP, because the decrement and the 256-word table together do not fit one clk period.
  assign table_index = count_q > 16'd256 ? 8'd255 : 8'(count_q - 16'd1);

  bcl_top_reciprocal_table u_table (
    .index(table_index_q),
    .value(table_value)
  );

  // Shared multiplier: lifetime sum first, intensity sum next. A mean is ready one cycle for the
  // operand registers and three for the multiplier after its multiply state.
  localparam int PIPE = 4;

  logic [23:0]     multiplicand_q;
  logic [24:0]     multiplier_q;
  logic [PIPE-1:0] lifetime_pipe_q;
  logic [PIPE-1:0] intensity_pipe_q;
  logic [48:0]     product;
  logic [28:0]     mean_wide;
  logic [15:0]     mean;

  always_ff @(posedge clk) begin
    multiplicand_q <= state_q == E_MULTIPLY_INTENSITY ? sum_intensity_q : sum_lifetime_q;
    multiplier_q   <= reciprocal_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lifetime_pipe_q       <= '0;
      intensity_pipe_q      <= '0;
      centroid_seen_q       <= 1'b0;
      mean_lifetime_seen_q  <= 1'b0;
      mean_intensity_seen_q <= 1'b0;
    end else begin
      lifetime_pipe_q  <= {lifetime_pipe_q[PIPE-2:0], state_q == E_MULTIPLY_LIFETIME};
      intensity_pipe_q <= {intensity_pipe_q[PIPE-2:0], state_q == E_MULTIPLY_INTENSITY};
      if (state_q == E_CHECK) begin
        centroid_seen_q       <= 1'b0;
        mean_lifetime_seen_q  <= 1'b0;
        mean_intensity_seen_q <= 1'b0;
      end else begin
        if (centroid_response) begin
          centroid_seen_q <= 1'b1;
        end
        if (lifetime_pipe_q[PIPE-1]) begin
          mean_lifetime_seen_q <= 1'b1;
        end
        if (intensity_pipe_q[PIPE-1]) begin
          mean_intensity_seen_q <= 1'b1;
        end
      end
    end
  end

  bcl_top_multiplier u_multiplier (
    .clk         (clk),
    .multiplicand(multiplicand_q),
    .multiplier  (multiplier_q),
    .product     (product)
  );

  // Mean = min(65535, (sum * RTAB + 2**19) >> 20), unsigned 12.4
  assign mean_wide = 29'((product + 49'h80000) >> 20);
  assign mean      = mean_wide > 29'd65535 ? 16'hFFFF : mean_wide[15:0];

  always_ff @(posedge clk) begin
    if (lifetime_pipe_q[PIPE-1]) begin
      mean_lifetime_q <= mean;
    end
    if (intensity_pipe_q[PIPE-1]) begin
      mean_intensity_q <= mean;
    end
  end

  // Rounded step toward the mean by shift k = min(avg_shift, 4)
  function automatic logic [15:0] step(input logic [15:0] centroid, input logic [15:0] target,
                                       input logic [2:0] shift);
    logic signed [18:0] difference;
    logic signed [18:0] moved;
    logic signed [18:0] result;
    difference = signed'({3'b000, target}) - signed'({3'b000, centroid});
    unique case (shift)
      3'd0:    moved = difference;
      3'd1:    moved = (difference + 19'sd1) >>> 1;
      3'd2:    moved = (difference + 19'sd2) >>> 2;
      3'd3:    moved = (difference + 19'sd4) >>> 3;
      default: moved = (difference + 19'sd8) >>> 4;
    endcase
    result = signed'({3'b000, centroid}) + moved;
    if (result < 19'sd0) begin
      step = 16'd0;
    end else if (result > 19'sd65535) begin
      step = 16'hFFFF;
    end else begin
      step = result[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (state_q == E_STEP) begin
      write_data_q <= {step(centroid_q[31:16], mean_intensity_q, shift_q),
                       step(centroid_q[15:0], mean_lifetime_q, shift_q)};
    end
  end

  // Memory requests
  assign sums_request        = state_q == E_SUMS;
  assign sums_address        = {region_q, class_q};
  assign centroid_request    = state_q == E_CENTROID || state_q == E_WRITE;
  assign centroid_write      = state_q == E_WRITE;
  assign centroid_address    = {region_q, class_q};
  assign centroid_write_data = write_data_q;

  // Queued or active regions, for the loader
  assign busy       = active_q || entry_valid_q[0];
  assign query_busy = (active_q && region_q == query_region)
                   || (entry_valid_q[0] && entry_region_q[0] == query_region)
                   || (entry_valid_q[1] && entry_region_q[1] == query_region);

endmodule
