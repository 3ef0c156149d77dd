// ------------------------------------------------------------------
// fakeram_256x64.v: 256x64 macro model with plain writes
// ------------------------------------------------------------------

// The kit's model ORs each write into the old word. This one stores the
// written word and, like the kit's, returns the old word on a write and
// unknown data after a cycle without an access.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
