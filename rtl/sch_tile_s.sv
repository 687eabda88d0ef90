module sch_tile_s
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cell_start,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,
  input  logic [TILE_INPUTS-1:0]        enq_valid,
  input  logic [TILE_INPUTS*ENQ_W-1:0]  enq_data,
  output logic [TILE_INPUTS-1:0]        enq_ready,
  output logic [TILE_INPUTS-1:0]        deq_valid,
  output logic [TILE_INPUTS*DEQ_W-1:0]  deq_data,
  input  logic [TILE_INPUTS-1:0]        deq_ready,
  output logic [TILE_REQS-1:0]          req_valid,
  output logic [TILE_REQS*KEY_W-1:0]    req_key,
  input  logic [TILE_REQS-1:0]          gnt_valid,
  output logic [TILE_INPUTS-1:0]        acc_valid,
  output logic [TILE_INPUTS*4-1:0]      acc_output,
  input  logic [TILE_REQS-1:0]          ft_req_valid_in,
  input  logic [TILE_REQS*KEY_W-1:0]    ft_req_key_in,
  input  logic [TILE_INPUTS-1:0]        ft_acc_valid_in,
  input  logic [TILE_INPUTS*4-1:0]      ft_acc_output_in,
  output logic [TILE_REQS-1:0]          ft_req_valid_out,
  output logic [TILE_REQS*KEY_W-1:0]    ft_req_key_out,
  output logic [TILE_INPUTS-1:0]        ft_acc_valid_out,
  output logic [TILE_INPUTS*4-1:0]      ft_acc_output_out,
  input  logic [TILE_REQS-1:0]          ft_gnt_valid_in,
  output logic [TILE_REQS-1:0]          ft_gnt_valid_out,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [1:0]                    cfg_input,
  input  logic [5:0]                    cfg_flow,
  input  logic [CFG_FLOW_W-1:0]         cfg_wdata,
  output logic                          cfg_ready,
  output logic                          cfg_error,
  output logic [CFG_FLOW_RDATA_W-1:0]   cfg_rdata,
  input  logic [TILE_INPUTS-1:0]        cfg_input_enable,
  output logic                          cfg_init_done
);

  sch_tile u_tile (.*);

endmodule
