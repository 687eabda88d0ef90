module sch_ram_count (
  input  logic        clk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  fakeregfile_128x64 u_ram (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (we),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
