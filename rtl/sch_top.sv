module sch_top
  import sch_pkg::*;
(
  // clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          hresetn,

  // ingress managers
  input  logic [PORTS-1:0]              enq_valid,
  input  logic [PORTS*ENQ_W-1:0]        enq_data,
  output logic [PORTS-1:0]              enq_ready,
  output logic [PORTS-1:0]              deq_valid,
  output logic [PORTS*DEQ_W-1:0]        deq_data,
  input  logic [PORTS-1:0]              deq_ready,

  // egress and crossbar
  input  logic [PORTS-1:0]              egr_credit,
  output logic [PORTS*5-1:0]            xbar_sel,

  // AHB-Lite slave
  input  logic                          ahb_hsel,
  input  logic [15:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_CHAINS-1:0]         scan_in,
  output logic [TOP_CHAINS-1:0]         scan_out
);

endmodule
