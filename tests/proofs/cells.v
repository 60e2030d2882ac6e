// Kit clock gate as a wire, so that every register loads in every cycle
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  assign GCLK = CLK;
endmodule
