module sch_ram_flow
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [4:0]             addr,
  input  logic [FLOW_WORD_W-1:0] wdata,
  output logic [FLOW_WORD_W-1:0] rdata
);

  fakeram_32x46 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
