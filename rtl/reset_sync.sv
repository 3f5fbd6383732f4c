// ---------------------------------------------------------------------------
// reset_sync.sv    Two-flop retiming of a synchronous reset
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_meta;

  always_ff @(posedge clk) begin
    reset_meta <= ~reset_n;
    reset      <= reset_meta;
  end

endmodule
