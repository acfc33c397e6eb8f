// Function of the kit's clock gate cell, for the proof tool, which cannot read the kit's primitive tables.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // The latch is open while CLK is low, as in the kit's statetable.
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
