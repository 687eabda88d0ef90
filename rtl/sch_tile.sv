module sch_tile
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cell_start,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out,

  // ingress managers, inputs 4t to 4t+3
  input  logic [TILE_INPUTS-1:0]        enq_valid,
  input  logic [TILE_INPUTS*ENQ_W-1:0]  enq_data,
  output logic [TILE_INPUTS-1:0]        enq_ready,
  output logic [TILE_INPUTS-1:0]        deq_valid,
  output logic [TILE_INPUTS*DEQ_W-1:0]  deq_data,
  input  logic [TILE_INPUTS-1:0]        deq_ready,

  // own bus to and from the arbiter
  output logic [TILE_REQS-1:0]          req_valid,
  output logic [TILE_REQS*KEY_W-1:0]    req_key,
  input  logic [TILE_REQS-1:0]          gnt_valid,
  output logic [TILE_INPUTS-1:0]        acc_valid,
  output logic [TILE_INPUTS*4-1:0]      acc_output,

  // feedthrough of the next tile outward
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

  // configuration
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

  logic                         reset_n;
  logic                         cell_start_q;
  logic [15:1]                  phase_late;
  logic [15:0]                  phase;
  logic [TS_W-1:0]              ct;
  logic [6:0]                   walk_count;
  logic                         walking;

  logic                         cfg_valid_q;
  logic                         cfg_write_q;
  logic [1:0]                   cfg_input_q;
  logic [5:0]                   cfg_flow_q;
  logic [CFG_FLOW_W-1:0]        cfg_wdata_q;
  logic [TILE_INPUTS-1:0]       input_enable;
  logic                         cfg_active;
  logic [TILE_INPUTS-1:0]       cfg_read_input;
  logic [TILE_INPUTS-1:0]       cfg_write_input;
  logic [6:0]                   cfg_status [TILE_INPUTS];
  logic [6:0]                   cfg_selected;
  logic [6:0]                   cfg_result;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // feedthrough
  assign ft_req_valid_out = ft_req_valid_in;
  assign ft_req_key_out = ft_req_key_in;
  assign ft_acc_valid_out = ft_acc_valid_in;
  assign ft_acc_output_out = ft_acc_output_in;
  assign ft_gnt_valid_out = ft_gnt_valid_in;

  // boundary reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // cell-time phase, one-hot; phase 0 is the registered cell start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_start_q <= 1'b0;
      phase_late <= '0;
    end else begin
      cell_start_q <= cell_start;
      phase_late <= {phase_late[14:1], cell_start_q};
    end
  end

  assign phase = {phase_late, cell_start_q};

  // ct steps at edge 15, so the request load at edge 0 and every timestamp
  // written in phases 0 to 14 of a cell time see the same count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ct <= '0;
    end else if (phase[14]) begin
      ct <= ct + 1'b1;
    end
  end

  // initialization walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_count <= '0;
    end else if (walking) begin
      walk_count <= walk_count + 1'b1;
    end
  end

  assign walking = !walk_count[6];
  assign cfg_init_done = walk_count[6];

  // configuration port
  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_input_q <= cfg_input;
    cfg_flow_q <= cfg_flow;
    cfg_wdata_q <= cfg_wdata;
    input_enable <= cfg_input_enable;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
      cfg_active <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      if (phase[6]) begin
        cfg_active <= cfg_valid_q & !walking;
      end
    end
  end

  for (genvar i = 0; i < TILE_INPUTS; i++) begin : g_cfg_select
    assign cfg_read_input[i] = cfg_valid_q & !walking & (cfg_input_q == i);
    assign cfg_write_input[i] = cfg_active & cfg_write_q & (cfg_input_q == i);
  end

  assign cfg_selected = cfg_status[cfg_input_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_result <= '0;
      cfg_error <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (phase[7] & cfg_active) begin
        cfg_result <= cfg_selected;
        cfg_error <= cfg_write_q & cfg_selected[6];
      end
      cfg_ready <= phase[8] & cfg_active;
    end
  end

  assign cfg_rdata = {cfg_result[6], 2'b00, cfg_result[5:0]};

  // inputs
  for (genvar i = 0; i < TILE_INPUTS; i++) begin : g_input
    sch_tile_input u_input (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .phase         (phase),
      .ct            (ct),
      .walking       (walking),
      .walk_index    (walk_count[5:0]),
      .enq_valid     (enq_valid[i]),
      .enq_data      (enq_data[i*ENQ_W +: ENQ_W]),
      .enq_ready     (enq_ready[i]),
      .deq_valid     (deq_valid[i]),
      .deq_data      (deq_data[i*DEQ_W +: DEQ_W]),
      .deq_ready     (deq_ready[i]),
      .req_valid     (req_valid[i*PORTS +: PORTS]),
      .req_key       (req_key[i*PORTS*KEY_W +: PORTS*KEY_W]),
      .gnt_valid     (gnt_valid[i*PORTS +: PORTS]),
      .acc_valid     (acc_valid[i]),
      .acc_output    (acc_output[i*4 +: 4]),
      .input_enable  (input_enable[i]),
      .cfg_read      (cfg_read_input[i]),
      .cfg_write     (cfg_write_input[i]),
      .cfg_flow      (cfg_flow_q),
      .cfg_wdata     (cfg_wdata_q),
      .cfg_status    (cfg_status[i])
    );
  end

endmodule
