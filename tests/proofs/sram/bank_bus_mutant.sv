// Mutant 101: bank 2 on bcl_sram_512x64_mutant, whose A_REN is stuck (sram_mutant.sv, or sram_sanity.sv)
// Bank bus: one registered request per cycle to the four state SRAMs (bank = index[10:9]).
// The request register feeds a register at each SRAM's pins; each SRAM's output goes straight into a capture
// register, because the read takes 6.4 ns of the 8.5 ns period. A register in each band between the SRAMs
// selects between its two banks, and one in the main band between the bands, so a read word is valid five
// cycles after its request register. The initial sweep writes all four banks at once.
module bcl_lane_bank_bus_mutant
  import bcl_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Initial sweep
  input  logic        sweep_write,
  input  logic [8:0]  sweep_address,
  // Read of an issued well-frame
  input  logic        read_request,
  input  logic [10:0] read_index,
  // Write-back
  input  logic        write_request,
  input  logic [10:0] write_index,
  input  logic [63:0] write_word,
  // Read word, valid five cycles after the request register
  output logic [63:0] read_word
);

  // Request register
  logic        request_valid_q;
  logic        request_write_q;
  logic        request_broadcast_q;
  logic [1:0]  request_bank_q;
  logic [8:0]  request_address_q;
  logic [63:0] request_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q     <= 1'b0;
      request_write_q     <= 1'b0;
      request_broadcast_q <= 1'b0;
    end else begin
      request_valid_q     <= sweep_write | read_request | write_request;
      request_write_q     <= sweep_write | !read_request;
      request_broadcast_q <= sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write) begin
      request_bank_q    <= '0;
      request_address_q <= sweep_address;
      request_data_q    <= INITIAL_WORD;
    end else if (read_request) begin
      request_bank_q    <= read_index[10:9];
      request_address_q <= read_index[8:0];
      request_data_q    <= write_word;
    end else begin
      request_bank_q    <= write_index[10:9];
      request_address_q <= write_index[8:0];
      request_data_q    <= write_word;
    end
  end

  // Bank select of a read, from the pin registers to the main band
  logic [1:0] pin_bank_q;
  logic [1:0] access_bank_q;
  logic [1:0] capture_bank_q;
  logic       band_upper_q;

  always_ff @(posedge clk) begin
    pin_bank_q     <= request_bank_q;
    access_bank_q  <= pin_bank_q;
    capture_bank_q <= access_bank_q;
    band_upper_q   <= capture_bank_q[1];
  end

  // Banks
  logic [3:0][63:0] capture_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        selected;
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [63:0] data_q;
    logic [63:0] read_data;
    logic        pin_clk;

    assign selected = request_valid_q & (request_broadcast_q | (request_bank_q == 2'(bank)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= selected;
        write_q  <= request_write_q;
      end
    end

    // Address and data pins load only for an access of this bank, which also keeps each bank's pin
    // registers apart from the other banks' in synthesis
    bcl_clock_gate u_pin_gate (
      .clk      (clk),
      .enable   (selected),
      .scan_en  (scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      address_q <= request_address_q;
      data_q    <= request_data_q;
    end

    if (bank == 2) begin : g_mutant
      bcl_sram_512x64_mutant u_sram (
        .clk       (clk),
        .enable    (enable_q),
        .write     (write_q),
        .address   (address_q),
        .write_data(data_q),
        .read_data (read_data)
      );
    end else begin : g_plain
      bcl_sram_512x64 u_sram (
        .clk       (clk),
        .enable    (enable_q),
        .write     (write_q),
        .address   (address_q),
        .write_data(data_q),
        .read_data (read_data)
      );
    end

    // Capture register at the SRAM output, nothing in between
    always_ff @(posedge clk) begin
      capture_q[bank] <= read_data;
    end
  end

  // Band registers, banks 0 and 1 in band A, banks 2 and 3 in band B
  logic [63:0] band_a_q;
  logic [63:0] band_b_q;

  always_ff @(posedge clk) begin
    band_a_q <= capture_bank_q[0] ? capture_q[1] : capture_q[0];
    band_b_q <= capture_bank_q[0] ? capture_q[3] : capture_q[2];
  end

  // Main band
  always_ff @(posedge clk) begin
    read_word <= band_upper_q ? band_b_q : band_a_q;
  end

endmodule
