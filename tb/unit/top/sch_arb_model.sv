// behavioural stand-in for the arbiter: credit port, overflow flag and the
// match registers, loaded at edge 13 from what the testbench sets
module sch_arb
  import sch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cell_start,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [ARB_CHAINS-1:0]         scan_in,
  output logic [ARB_CHAINS-1:0]         scan_out,
  input  logic [PORTS*PORTS-1:0]        req_valid,
  input  logic [PORTS*PORTS*KEY_W-1:0]  req_key,
  output logic [PORTS*PORTS-1:0]        gnt_valid,
  input  logic [PORTS-1:0]              acc_valid,
  input  logic [PORTS*4-1:0]            acc_output,
  input  logic [PORTS-1:0]              egr_credit,
  output logic [PORTS-1:0]              match_valid,
  output logic [PORTS*4-1:0]            match_input,
  output logic [PORTS*2-1:0]            match_prio,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [3:0]                    cfg_output,
  input  logic [CREDIT_W-1:0]           cfg_wdata,
  output logic                          cfg_ready,
  output logic [CREDIT_W:0]             cfg_rdata,
  input  logic                          cfg_overflow_clear,
  output logic                          cfg_overflow
);

  logic                rst_q;
  logic                start_q;
  logic [3:0]          phase;
  logic                valid_q;
  logic                write_q;
  logic [3:0]          output_q;
  logic [CREDIT_W-1:0] wdata_q;
  logic                clear_q;
  logic [1:0]          busy;
  logic                settle;
  logic [CREDIT_W-1:0] credit [PORTS];
  logic                enabled [PORTS];

  // set by the testbench
  logic [PORTS-1:0]    next_valid;
  logic [PORTS*4-1:0]  next_input;
  logic [PORTS*2-1:0]  next_prio;
  logic                overflow_event;
  int                  matchings;

  assign scan_out = '0;
  assign gnt_valid = '0;

  initial begin
    next_valid = '0;
    next_input = '0;
    next_prio = '0;
    overflow_event = 1'b0;
    matchings = 0;
  end

  always @(posedge clk) begin
    rst_q <= rst_n;
    start_q <= cell_start;
    valid_q <= cfg_valid;
    write_q <= cfg_write;
    output_q <= cfg_output;
    wdata_q <= cfg_wdata;
    clear_q <= cfg_overflow_clear;
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      phase <= 4'd0;
      match_valid <= '0;
      match_input <= '0;
      match_prio <= '0;
      cfg_overflow <= 1'b0;
      cfg_ready <= 1'b0;
      busy <= 2'd0;
      settle <= 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        credit[o] <= '0;
        enabled[o] <= 1'b0;
      end
    end else begin
      phase <= start_q ? 4'd1 : phase + 4'd1;
      if (phase == 4'd12) begin
        match_valid <= next_valid;
        match_input <= next_input;
        match_prio <= next_prio;
        matchings <= matchings + 1;
      end
      if (overflow_event) begin
        cfg_overflow <= 1'b1;
      end else if (clear_q) begin
        cfg_overflow <= 1'b0;
      end
      cfg_ready <= 1'b0;
      if (settle && !valid_q) begin
        settle <= 1'b0;
      end
      if (valid_q && busy == 2'd0 && !settle) begin
        busy <= 2'd1;
      end else if (busy == 2'd1) begin
        busy <= 2'd2;
      end else if (busy == 2'd2) begin
        busy <= 2'd0;
        settle <= 1'b1;
        cfg_ready <= 1'b1;
        cfg_rdata <= {enabled[output_q], credit[output_q]};
        if (write_q) begin
          credit[output_q] <= wdata_q;
          enabled[output_q] <= 1'b1;
        end
      end
    end
  end

endmodule
