module sch_reg_bank
  import sch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // crossing from the slave
  input  logic                             xfer_req,
  input  logic [13:0]                      xfer_addr,
  input  logic                             xfer_write,
  input  logic [15:0]                      xfer_wdata,
  output logic                             xfer_ack,
  output logic                             xfer_busy,
  output logic [31:0]                      xfer_rdata,
  output logic                             xfer_error,
  output logic                             core_ready,

  // sequencer and served counts
  input  logic [31:0]                      cell_time,
  output logic                             count_read,
  output logic [5:0]                       count_pair,
  input  logic                             count_done,
  input  logic [63:0]                      count_value,
  input  logic                             count_walk_done,

  // flow configuration of the tiles
  output logic [TILES-1:0]                 tile_cfg_valid,
  output logic                             cfg_write,
  output logic [1:0]                       tile_cfg_input,
  output logic [5:0]                       tile_cfg_flow,
  output logic [CFG_FLOW_W-1:0]            tile_cfg_wdata,
  input  logic [TILES-1:0]                 tile_cfg_ready,
  input  logic [TILES-1:0]                 tile_cfg_error,
  input  logic [TILES*CFG_FLOW_RDATA_W-1:0] tile_cfg_rdata,
  input  logic [TILES-1:0]                 tile_init_done,
  output logic [PORTS-1:0]                 input_enable,

  // credit registers of the arbiter
  output logic                             arb_cfg_valid,
  output logic [3:0]                       arb_cfg_output,
  output logic [CREDIT_W-1:0]              arb_cfg_wdata,
  input  logic                             arb_cfg_ready,
  input  logic [CREDIT_W:0]                arb_cfg_rdata,
  output logic                             overflow_clear,
  input  logic                             overflow
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4800 + 32'(TS_W);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    ACK
  } state_t;

  state_t state;

  logic        req_sync;
  logic [1:0]  cmd_block;
  logic [9:0]  cmd_index;
  logic        cmd_write;
  logic [15:0] cmd_wdata;
  logic [1:0]  cmd_tile;

  logic sel_id;
  logic sel_status;
  logic sel_control;
  logic sel_inen;
  logic sel_ctime;
  logic sel_credit;
  logic sel_flow;
  logic sel_cntl;
  logic sel_cnth;
  logic sel_local;

  logic [TILES-1:0]            init_done;
  logic                        overflow_seen;
  logic                        credit_ready;
  logic [CREDIT_W:0]           credit_rdata;
  logic                        flow_ready;
  logic                        flow_error;
  logic [CFG_FLOW_RDATA_W-1:0] flow_rdata;
  logic [31:0]                 count_high;

  logic        answer;
  logic        done;
  logic [31:0] rdata_next;

  // request from the slave
  sch_sync u_sync_req (
    .clk(clk),
    .d  (xfer_req),
    .q  (req_sync)
  );

  // the slave holds address and data while its request is high, and the
  // command registers take them once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      cmd_block <= xfer_addr[11:10];
      cmd_index <= xfer_addr[9:0];
      cmd_write <= xfer_write;
      cmd_wdata <= xfer_wdata;
    end
  end

  assign cmd_tile = cmd_index[9:8];

  // register select, partial since the slave passes only legal transfers
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      sel_id <= cmd_block == 2'd0 && !cmd_index[4] && cmd_index[2:0] == 3'd0;
      sel_status <= cmd_block == 2'd0 && !cmd_index[4] && cmd_index[2:0] == 3'd1;
      sel_control <= cmd_block == 2'd0 && !cmd_index[4] && cmd_index[2:0] == 3'd2;
      sel_inen <= cmd_block == 2'd0 && !cmd_index[4] && cmd_index[2:0] == 3'd3;
      sel_ctime <= cmd_block == 2'd0 && !cmd_index[4] && cmd_index[2:0] == 3'd4;
      sel_credit <= cmd_block == 2'd0 && cmd_index[4];
      sel_flow <= cmd_block == 2'd1;
      sel_cntl <= cmd_block == 2'd2 && !cmd_index[0];
      sel_cnth <= cmd_block == 2'd2 && cmd_index[0];
    end
  end

  assign sel_local = ~(sel_credit | sel_flow | sel_cntl);

  // transfer sequence. Busy stays high from the capture until the core is
  // idle again, so a slave that was reset during a transfer waits for the
  // old transfer to finish before it raises a new request.
  assign answer = (sel_credit & credit_ready) | (sel_flow & flow_ready) | (sel_cntl & count_done);
  assign done = (state == ISSUE && sel_local) || (state == WAIT && answer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xfer_ack <= 1'b0;
      xfer_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
            xfer_busy <= 1'b1;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          state <= sel_local ? ACK : WAIT;
          xfer_ack <= sel_local;
        end
        WAIT: begin
          if (answer) begin
            state <= ACK;
            xfer_ack <= 1'b1;
          end
        end
        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            xfer_ack <= 1'b0;
            xfer_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          xfer_ack <= 1'b0;
          xfer_busy <= 1'b0;
        end
      endcase
    end
  end

  // answer to the slave, held while the acknowledge is high
  always_comb begin
    rdata_next = 32'd0;
    rdata_next |= {32{sel_id}} & ID_VALUE;
    rdata_next |= {32{sel_status}} & {30'd0, overflow_seen, core_ready};
    rdata_next |= {32{sel_inen}} & {16'd0, input_enable};
    rdata_next |= {32{sel_ctime}} & cell_time;
    rdata_next |= {32{sel_cnth}} & count_high;
    rdata_next |= {32{sel_credit}} & {{(31 - CREDIT_W){1'b0}}, credit_rdata};
    rdata_next |= {32{sel_flow}} & {{(32 - CFG_FLOW_RDATA_W){1'b0}}, flow_rdata};
    rdata_next |= {32{sel_cntl}} & count_value[31:0];
  end

  always_ff @(posedge clk) begin
    if (done) begin
      xfer_rdata <= rdata_next;
      xfer_error <= sel_flow & flow_error;
    end
  end

  // local registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_enable <= '0;
      overflow_clear <= 1'b0;
    end else begin
      if (state == ISSUE && sel_inen && cmd_write) begin
        input_enable <= cmd_wdata;
      end
      overflow_clear <= state == ISSUE && sel_control && cmd_write && cmd_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_high <= 32'd0;
    end else if (state == WAIT && sel_cntl && count_done) begin
      count_high <= count_value[63:32];
    end
  end

  // served-count read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_read <= 1'b0;
    end else begin
      count_read <= state == DECODE && cmd_block == 2'd2 && !cmd_index[0];
    end
  end

  assign count_pair = cmd_index[6:1];

  // partition configuration ports. Each valid is held until the partition
  // answers and is dropped at that edge, so the partition's input register
  // shows it for one cycle after its ready pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_valid <= '0;
      arb_cfg_valid <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (state == ISSUE && sel_flow && cmd_tile == 2'(t)) begin
          tile_cfg_valid[t] <= 1'b1;
        end else if (tile_cfg_ready[t]) begin
          tile_cfg_valid[t] <= 1'b0;
        end
      end
      if (state == ISSUE && sel_credit) begin
        arb_cfg_valid <= 1'b1;
      end else if (arb_cfg_ready) begin
        arb_cfg_valid <= 1'b0;
      end
    end
  end

  assign cfg_write = cmd_write;
  assign tile_cfg_input = cmd_index[7:6];
  assign tile_cfg_flow = cmd_index[5:0];
  assign tile_cfg_wdata = cmd_wdata[CFG_FLOW_W-1:0];
  assign arb_cfg_output = cmd_index[3:0];
  assign arb_cfg_wdata = cmd_wdata[CREDIT_W-1:0];

  // partition answers, captured at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
      flow_ready <= 1'b0;
    end else begin
      credit_ready <= arb_cfg_ready & arb_cfg_valid;
      flow_ready <= tile_cfg_ready[cmd_tile] & tile_cfg_valid[cmd_tile];
    end
  end

  always_ff @(posedge clk) begin
    credit_rdata <= arb_cfg_rdata;
    flow_error <= tile_cfg_error[cmd_tile];
    flow_rdata <= tile_cfg_rdata[cmd_tile*CFG_FLOW_RDATA_W +: CFG_FLOW_RDATA_W];
  end

  // status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= '0;
      overflow_seen <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      init_done <= tile_init_done;
      overflow_seen <= overflow;
      core_ready <= &init_done & count_walk_done;
    end
  end

endmodule
