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

  logic [TILES-1:0] tile_rst_n;
  logic             arb_rst_n;
  logic             core_rst_n;
  logic             slave_rst_n;
  logic             core_rst_n_hclk;

  logic [TILES-1:0] tile_cell_start;
  logic             arb_cell_start;
  logic             capture_match;
  logic             count_match;
  logic             load_xbar;
  logic [31:0]      cell_time;

  // request bus at the arbiter, in global input order
  logic [PORTS*PORTS-1:0]       arb_req_valid;
  logic [PORTS*PORTS*KEY_W-1:0] arb_req_key;
  logic [PORTS*PORTS-1:0]       arb_gnt_valid;
  logic [PORTS-1:0]             arb_acc_valid;
  logic [PORTS*4-1:0]           arb_acc_output;

  // buses of the outer tiles, carried by the feedthrough of the inner ones
  logic [TILE_REQS-1:0]         west_req_valid;
  logic [TILE_REQS*KEY_W-1:0]   west_req_key;
  logic [TILE_REQS-1:0]         west_gnt_valid;
  logic [TILE_INPUTS-1:0]       west_acc_valid;
  logic [TILE_INPUTS*4-1:0]     west_acc_output;
  logic [TILE_REQS-1:0]         south_req_valid;
  logic [TILE_REQS*KEY_W-1:0]   south_req_key;
  logic [TILE_REQS-1:0]         south_gnt_valid;
  logic [TILE_INPUTS-1:0]       south_acc_valid;
  logic [TILE_INPUTS*4-1:0]     south_acc_output;

  logic [PORTS-1:0]             match_valid;
  logic [PORTS*4-1:0]           match_input;
  logic [PORTS*2-1:0]           match_prio;
  logic [PORTS-1:0]             served_valid;
  logic [PORTS*2-1:0]           served_prio;

  logic        xfer_req;
  logic [13:0] xfer_addr;
  logic        xfer_write;
  logic [15:0] xfer_wdata;
  logic        xfer_ack;
  logic        xfer_busy;
  logic [31:0] xfer_rdata;
  logic        xfer_error;
  logic        core_ready;

  logic                              count_read;
  logic [5:0]                        count_pair;
  logic                              count_done;
  logic [63:0]                       count_value;
  logic                              count_walk_done;

  logic [TILES-1:0]                  tile_cfg_valid;
  logic                              cfg_write;
  logic [1:0]                        tile_cfg_input;
  logic [5:0]                        tile_cfg_flow;
  logic [CFG_FLOW_W-1:0]             tile_cfg_wdata;
  logic [TILES-1:0]                  tile_cfg_ready;
  logic [TILES-1:0]                  tile_cfg_error;
  logic [TILES*CFG_FLOW_RDATA_W-1:0] tile_cfg_rdata;
  logic [TILES-1:0]                  tile_init_done;
  logic [PORTS-1:0]                  input_enable;

  logic                              arb_cfg_valid;
  logic [3:0]                        arb_cfg_output;
  logic [CREDIT_W-1:0]               arb_cfg_wdata;
  logic                              arb_cfg_ready;
  logic [CREDIT_W:0]                 arb_cfg_rdata;
  logic                              overflow_clear;
  logic                              overflow;

  // resets and sequencer
  sch_top_reset u_reset (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .tile_rst_n     (tile_rst_n),
    .arb_rst_n      (arb_rst_n),
    .core_rst_n     (core_rst_n),
    .slave_rst_n    (slave_rst_n),
    .core_rst_n_hclk(core_rst_n_hclk)
  );

  sch_top_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_cell_start(tile_cell_start),
    .arb_cell_start (arb_cell_start),
    .capture_match  (capture_match),
    .count_match    (count_match),
    .load_xbar      (load_xbar),
    .cell_time      (cell_time)
  );

  // register access
  sch_ahb_slave u_slave (
    .hclk         (hclk),
    .rst_n        (slave_rst_n),
    .core_rst_n   (core_rst_n_hclk),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .xfer_req     (xfer_req),
    .xfer_addr    (xfer_addr),
    .xfer_write   (xfer_write),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_busy    (xfer_busy),
    .xfer_rdata   (xfer_rdata),
    .xfer_error   (xfer_error),
    .core_ready   (core_ready)
  );

  sch_reg_bank u_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .xfer_req       (xfer_req),
    .xfer_addr      (xfer_addr),
    .xfer_write     (xfer_write),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_busy      (xfer_busy),
    .xfer_rdata     (xfer_rdata),
    .xfer_error     (xfer_error),
    .core_ready     (core_ready),
    .cell_time      (cell_time),
    .count_read     (count_read),
    .count_pair     (count_pair),
    .count_done     (count_done),
    .count_value    (count_value),
    .count_walk_done(count_walk_done),
    .tile_cfg_valid (tile_cfg_valid),
    .cfg_write      (cfg_write),
    .tile_cfg_input (tile_cfg_input),
    .tile_cfg_flow  (tile_cfg_flow),
    .tile_cfg_wdata (tile_cfg_wdata),
    .tile_cfg_ready (tile_cfg_ready),
    .tile_cfg_error (tile_cfg_error),
    .tile_cfg_rdata (tile_cfg_rdata),
    .tile_init_done (tile_init_done),
    .input_enable   (input_enable),
    .arb_cfg_valid  (arb_cfg_valid),
    .arb_cfg_output (arb_cfg_output),
    .arb_cfg_wdata  (arb_cfg_wdata),
    .arb_cfg_ready  (arb_cfg_ready),
    .arb_cfg_rdata  (arb_cfg_rdata),
    .overflow_clear (overflow_clear),
    .overflow       (overflow)
  );

  // matching, crossbar selects and served counts
  sch_xbar_sel u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .capture_match(capture_match),
    .load_xbar    (load_xbar),
    .match_valid  (match_valid),
    .match_input  (match_input),
    .match_prio   (match_prio),
    .served_valid (served_valid),
    .served_prio  (served_prio),
    .xbar_sel     (xbar_sel)
  );

  sch_count u_count (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .count_match (count_match),
    .served_valid(served_valid),
    .served_prio (served_prio),
    .read_valid  (count_read),
    .read_pair   (count_pair),
    .read_done   (count_done),
    .read_count  (count_value),
    .walk_done   (count_walk_done)
  );

  // west arm, tile 0 outermost

  sch_tile_w u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .cell_start       (tile_cell_start[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[0*TILE_CHAINS +: TILE_CHAINS]),
    .enq_valid        (enq_valid[0*TILE_INPUTS +: TILE_INPUTS]),
    .enq_data         (enq_data[0*TILE_INPUTS*ENQ_W +: TILE_INPUTS*ENQ_W]),
    .enq_ready        (enq_ready[0*TILE_INPUTS +: TILE_INPUTS]),
    .deq_valid        (deq_valid[0*TILE_INPUTS +: TILE_INPUTS]),
    .deq_data         (deq_data[0*TILE_INPUTS*DEQ_W +: TILE_INPUTS*DEQ_W]),
    .deq_ready        (deq_ready[0*TILE_INPUTS +: TILE_INPUTS]),
    .req_valid        (west_req_valid),
    .req_key          (west_req_key),
    .gnt_valid        (west_gnt_valid),
    .acc_valid        (west_acc_valid),
    .acc_output       (west_acc_output),
    .ft_req_valid_in  ('0),
    .ft_req_key_in    ('0),
    .ft_acc_valid_in  ('0),
    .ft_acc_output_in ('0),
    .ft_req_valid_out (),
    .ft_req_key_out   (),
    .ft_acc_valid_out (),
    .ft_acc_output_out(),
    .ft_gnt_valid_in  ('0),
    .ft_gnt_valid_out (),
    .cfg_valid        (tile_cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_input        (tile_cfg_input),
    .cfg_flow         (tile_cfg_flow),
    .cfg_wdata        (tile_cfg_wdata),
    .cfg_ready        (tile_cfg_ready[0]),
    .cfg_error        (tile_cfg_error[0]),
    .cfg_rdata        (tile_cfg_rdata[0*CFG_FLOW_RDATA_W +: CFG_FLOW_RDATA_W]),
    .cfg_input_enable (input_enable[0*TILE_INPUTS +: TILE_INPUTS]),
    .cfg_init_done    (tile_init_done[0])
  );

  sch_tile_w u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .cell_start       (tile_cell_start[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[1*TILE_CHAINS +: TILE_CHAINS]),
    .enq_valid        (enq_valid[1*TILE_INPUTS +: TILE_INPUTS]),
    .enq_data         (enq_data[1*TILE_INPUTS*ENQ_W +: TILE_INPUTS*ENQ_W]),
    .enq_ready        (enq_ready[1*TILE_INPUTS +: TILE_INPUTS]),
    .deq_valid        (deq_valid[1*TILE_INPUTS +: TILE_INPUTS]),
    .deq_data         (deq_data[1*TILE_INPUTS*DEQ_W +: TILE_INPUTS*DEQ_W]),
    .deq_ready        (deq_ready[1*TILE_INPUTS +: TILE_INPUTS]),
    .req_valid        (arb_req_valid[1*TILE_REQS +: TILE_REQS]),
    .req_key          (arb_req_key[1*TILE_REQS*KEY_W +: TILE_REQS*KEY_W]),
    .gnt_valid        (arb_gnt_valid[1*TILE_REQS +: TILE_REQS]),
    .acc_valid        (arb_acc_valid[1*TILE_INPUTS +: TILE_INPUTS]),
    .acc_output       (arb_acc_output[1*TILE_INPUTS*4 +: TILE_INPUTS*4]),
    .ft_req_valid_in  (west_req_valid),
    .ft_req_key_in    (west_req_key),
    .ft_acc_valid_in  (west_acc_valid),
    .ft_acc_output_in (west_acc_output),
    .ft_req_valid_out (arb_req_valid[0*TILE_REQS +: TILE_REQS]),
    .ft_req_key_out   (arb_req_key[0*TILE_REQS*KEY_W +: TILE_REQS*KEY_W]),
    .ft_acc_valid_out (arb_acc_valid[0*TILE_INPUTS +: TILE_INPUTS]),
    .ft_acc_output_out(arb_acc_output[0*TILE_INPUTS*4 +: TILE_INPUTS*4]),
    .ft_gnt_valid_in  (arb_gnt_valid[0*TILE_REQS +: TILE_REQS]),
    .ft_gnt_valid_out (west_gnt_valid),
    .cfg_valid        (tile_cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_input        (tile_cfg_input),
    .cfg_flow         (tile_cfg_flow),
    .cfg_wdata        (tile_cfg_wdata),
    .cfg_ready        (tile_cfg_ready[1]),
    .cfg_error        (tile_cfg_error[1]),
    .cfg_rdata        (tile_cfg_rdata[1*CFG_FLOW_RDATA_W +: CFG_FLOW_RDATA_W]),
    .cfg_input_enable (input_enable[1*TILE_INPUTS +: TILE_INPUTS]),
    .cfg_init_done    (tile_init_done[1])
  );

  // south arm, tile 3 outermost

  sch_tile_s u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .cell_start       (tile_cell_start[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[2*TILE_CHAINS +: TILE_CHAINS]),
    .enq_valid        (enq_valid[2*TILE_INPUTS +: TILE_INPUTS]),
    .enq_data         (enq_data[2*TILE_INPUTS*ENQ_W +: TILE_INPUTS*ENQ_W]),
    .enq_ready        (enq_ready[2*TILE_INPUTS +: TILE_INPUTS]),
    .deq_valid        (deq_valid[2*TILE_INPUTS +: TILE_INPUTS]),
    .deq_data         (deq_data[2*TILE_INPUTS*DEQ_W +: TILE_INPUTS*DEQ_W]),
    .deq_ready        (deq_ready[2*TILE_INPUTS +: TILE_INPUTS]),
    .req_valid        (arb_req_valid[2*TILE_REQS +: TILE_REQS]),
    .req_key          (arb_req_key[2*TILE_REQS*KEY_W +: TILE_REQS*KEY_W]),
    .gnt_valid        (arb_gnt_valid[2*TILE_REQS +: TILE_REQS]),
    .acc_valid        (arb_acc_valid[2*TILE_INPUTS +: TILE_INPUTS]),
    .acc_output       (arb_acc_output[2*TILE_INPUTS*4 +: TILE_INPUTS*4]),
    .ft_req_valid_in  (south_req_valid),
    .ft_req_key_in    (south_req_key),
    .ft_acc_valid_in  (south_acc_valid),
    .ft_acc_output_in (south_acc_output),
    .ft_req_valid_out (arb_req_valid[3*TILE_REQS +: TILE_REQS]),
    .ft_req_key_out   (arb_req_key[3*TILE_REQS*KEY_W +: TILE_REQS*KEY_W]),
    .ft_acc_valid_out (arb_acc_valid[3*TILE_INPUTS +: TILE_INPUTS]),
    .ft_acc_output_out(arb_acc_output[3*TILE_INPUTS*4 +: TILE_INPUTS*4]),
    .ft_gnt_valid_in  (arb_gnt_valid[3*TILE_REQS +: TILE_REQS]),
    .ft_gnt_valid_out (south_gnt_valid),
    .cfg_valid        (tile_cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_input        (tile_cfg_input),
    .cfg_flow         (tile_cfg_flow),
    .cfg_wdata        (tile_cfg_wdata),
    .cfg_ready        (tile_cfg_ready[2]),
    .cfg_error        (tile_cfg_error[2]),
    .cfg_rdata        (tile_cfg_rdata[2*CFG_FLOW_RDATA_W +: CFG_FLOW_RDATA_W]),
    .cfg_input_enable (input_enable[2*TILE_INPUTS +: TILE_INPUTS]),
    .cfg_init_done    (tile_init_done[2])
  );

  sch_tile_s u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .cell_start       (tile_cell_start[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out         (scan_out[3*TILE_CHAINS +: TILE_CHAINS]),
    .enq_valid        (enq_valid[3*TILE_INPUTS +: TILE_INPUTS]),
    .enq_data         (enq_data[3*TILE_INPUTS*ENQ_W +: TILE_INPUTS*ENQ_W]),
    .enq_ready        (enq_ready[3*TILE_INPUTS +: TILE_INPUTS]),
    .deq_valid        (deq_valid[3*TILE_INPUTS +: TILE_INPUTS]),
    .deq_data         (deq_data[3*TILE_INPUTS*DEQ_W +: TILE_INPUTS*DEQ_W]),
    .deq_ready        (deq_ready[3*TILE_INPUTS +: TILE_INPUTS]),
    .req_valid        (south_req_valid),
    .req_key          (south_req_key),
    .gnt_valid        (south_gnt_valid),
    .acc_valid        (south_acc_valid),
    .acc_output       (south_acc_output),
    .ft_req_valid_in  ('0),
    .ft_req_key_in    ('0),
    .ft_acc_valid_in  ('0),
    .ft_acc_output_in ('0),
    .ft_req_valid_out (),
    .ft_req_key_out   (),
    .ft_acc_valid_out (),
    .ft_acc_output_out(),
    .ft_gnt_valid_in  ('0),
    .ft_gnt_valid_out (),
    .cfg_valid        (tile_cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_input        (tile_cfg_input),
    .cfg_flow         (tile_cfg_flow),
    .cfg_wdata        (tile_cfg_wdata),
    .cfg_ready        (tile_cfg_ready[3]),
    .cfg_error        (tile_cfg_error[3]),
    .cfg_rdata        (tile_cfg_rdata[3*CFG_FLOW_RDATA_W +: CFG_FLOW_RDATA_W]),
    .cfg_input_enable (input_enable[3*TILE_INPUTS +: TILE_INPUTS]),
    .cfg_init_done    (tile_init_done[3])
  );

  // arbiter
  sch_arb u_arb (
    .clk               (clk),
    .rst_n             (arb_rst_n),
    .cell_start        (arb_cell_start),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4*TILE_CHAINS +: ARB_CHAINS]),
    .scan_out          (scan_out[4*TILE_CHAINS +: ARB_CHAINS]),
    .req_valid         (arb_req_valid),
    .req_key           (arb_req_key),
    .gnt_valid         (arb_gnt_valid),
    .acc_valid         (arb_acc_valid),
    .acc_output        (arb_acc_output),
    .egr_credit        (egr_credit),
    .match_valid       (match_valid),
    .match_input       (match_input),
    .match_prio        (match_prio),
    .cfg_valid         (arb_cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_output        (arb_cfg_output),
    .cfg_wdata         (arb_cfg_wdata),
    .cfg_ready         (arb_cfg_ready),
    .cfg_rdata         (arb_cfg_rdata),
    .cfg_overflow_clear(overflow_clear),
    .cfg_overflow      (overflow)
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:TOP_CHAINS-2] = 2'b00;

endmodule
