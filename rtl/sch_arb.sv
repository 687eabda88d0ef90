module sch_arb
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cell_start,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ARB_CHAINS-1:0]         scan_in,
  output logic [ARB_CHAINS-1:0]         scan_out,

  // requests, grants and accepts of all sixteen inputs
  input  logic [PORTS*PORTS-1:0]        req_valid,
  input  logic [PORTS*PORTS*KEY_W-1:0]  req_key,
  output logic [PORTS*PORTS-1:0]        gnt_valid,
  input  logic [PORTS-1:0]              acc_valid,
  input  logic [PORTS*4-1:0]            acc_output,

  // egress credits
  input  logic [PORTS-1:0]              egr_credit,

  // final matching to the top
  output logic [PORTS-1:0]              match_valid,
  output logic [PORTS*4-1:0]            match_input,
  output logic [PORTS*2-1:0]            match_prio,

  // credit registers
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [3:0]                    cfg_output,
  input  logic [CREDIT_W-1:0]           cfg_wdata,
  output logic                          cfg_ready,
  output logic [CREDIT_W:0]             cfg_rdata,
  input  logic                          cfg_overflow_clear,
  output logic                          cfg_overflow
);

endmodule
