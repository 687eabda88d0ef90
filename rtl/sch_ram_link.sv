module sch_ram_link
  import sch_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   ce,
  input  logic                   we,
  input  logic [7:0]             addr,
  input  logic [LINK_WORD_W-1:0] wdata,
  output logic [LINK_WORD_W-1:0] rdata
);

  logic ram_clk;

  // clocked only at its accesses, since the macro's view charges every edge
  sch_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (ce),
    .scan_en(scan_en),
    .gclk   (ram_clk)
  );

  fakeram7_256x34 u_ram (
    .clk    (ram_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
