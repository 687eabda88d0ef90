module fakeram7_256x34 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // a write returns the old word; a cycle without ce leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
