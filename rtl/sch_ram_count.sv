module sch_ram_count (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // each port clocked only at its accesses
  sch_clock_gate u_read_gate (
    .clk    (clk),
    .enable (re),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  sch_clock_gate u_write_gate (
    .clk    (clk),
    .enable (we),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (re),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (we),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
