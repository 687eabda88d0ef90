module fakeram7_64x28 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [5:0]  addr_in,
  input  wire [27:0] wd_in,
  output reg  [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // a write returns the old word; a cycle without ce leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
