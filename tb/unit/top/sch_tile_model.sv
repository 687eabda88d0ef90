// behavioural stand-in for the tile: configuration port and walk flag only
module sch_tile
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

  logic       rst_q;
  logic       start_q;
  logic [3:0] phase;
  logic       valid_q;
  logic       write_q;
  logic [1:0] input_q;
  logic [5:0] flow_q;
  logic [5:0] wdata_q;
  logic       busy;
  logic       settle;
  logic [6:0] walk;

  // set by the testbench
  logic [5:0] flow_setting [TILE_INPUTS][FLOWS];
  logic       flow_active [TILE_INPUTS][FLOWS];
  int         accesses;

  assign scan_out = '0;
  assign enq_ready = '0;
  assign deq_valid = '0;
  assign deq_data = '0;
  assign req_valid = '0;
  assign req_key = '0;
  assign acc_valid = '0;
  assign acc_output = '0;
  assign ft_req_valid_out = ft_req_valid_in;
  assign ft_req_key_out = ft_req_key_in;
  assign ft_acc_valid_out = ft_acc_valid_in;
  assign ft_acc_output_out = ft_acc_output_in;
  assign ft_gnt_valid_out = ft_gnt_valid_in;

  initial begin
    accesses = 0;
    for (int i = 0; i < TILE_INPUTS; i++) begin
      for (int f = 0; f < FLOWS; f++) begin
        flow_setting[i][f] = 6'd0;
        flow_active[i][f] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    rst_q <= rst_n;
    start_q <= cell_start;
    valid_q <= cfg_valid;
    write_q <= cfg_write;
    input_q <= cfg_input;
    flow_q <= cfg_flow;
    wdata_q <= cfg_wdata;
  end

  // read at edge 7, write at edge 8, ready at edge 9
  always @(posedge clk) begin
    if (!rst_q) begin
      phase <= 4'd0;
      busy <= 1'b0;
      settle <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_error <= 1'b0;
      walk <= 7'd0;
      cfg_init_done <= 1'b0;
    end else begin
      phase <= start_q ? 4'd1 : phase + 4'd1;
      cfg_ready <= 1'b0;
      if (!cfg_init_done) begin
        walk <= walk + 7'd1;
        cfg_init_done <= walk == 7'd63;
      end
      if (settle && !valid_q) begin
        settle <= 1'b0;
      end
      if (cfg_init_done && valid_q && !busy && !settle && phase == 4'd6) begin
        busy <= 1'b1;
      end
      if (busy && phase == 4'd8) begin
        busy <= 1'b0;
        settle <= 1'b1;
        accesses <= accesses + 1;
        cfg_ready <= 1'b1;
        cfg_error <= write_q && flow_active[input_q][flow_q];
        cfg_rdata <= {flow_active[input_q][flow_q], 2'b00, flow_setting[input_q][flow_q]};
        if (write_q && !flow_active[input_q][flow_q]) begin
          flow_setting[input_q][flow_q] <= wdata_q;
        end
      end
    end
  end

endmodule
