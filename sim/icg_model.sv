// ---------------------------------------------------------------------------
// icg_model.sv    Behavioural clock gate for bench builds
// ---------------------------------------------------------------------------

// The kit's model samples delayed copies of its inputs that only a timing
// simulator drives, so the bench builds in Verilator use this latch instead.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
