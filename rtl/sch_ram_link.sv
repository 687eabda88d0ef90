module sch_ram_link
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [7:0]             addr,
  input  logic [LINK_WORD_W-1:0] wdata,
  output logic [LINK_WORD_W-1:0] rdata
);

  fakeram7_256x34 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
