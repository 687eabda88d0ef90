module fakeram_32x46 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output reg  [45:0] rd_out
);

  reg [45:0] mem [0:31];

  // a write returns the old word; a cycle without ce leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

  // a read after 16 busy cycles is outside the slot table, since every cell
  // time leaves idle slots and only the initialization walk, which writes,
  // runs longer
  reg [15:0] busy_cycles = 16'h0000;
  reg        slot_reported = 1'b0;

  always @(posedge clk) begin
    busy_cycles <= {busy_cycles[14:0], ce_in === 1'b1};
    if (&busy_cycles && ce_in === 1'b1 && we_in !== 1'b1 && !slot_reported) begin
      slot_reported <= 1'b1;
      $error("%m: read after 16 busy cycles, outside the slots of a cell time");
    end
  end

endmodule
