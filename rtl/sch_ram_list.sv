module sch_ram_list
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [5:0]             addr,
  input  logic [LIST_WORD_W-1:0] wdata,
  output logic [LIST_WORD_W-1:0] rdata
);

  fakeram7_64x28 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
