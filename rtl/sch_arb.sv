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

  // boundary registers
  logic reset_n;
  logic cell_start_q;
  logic [PORTS-1:0] credit_pulse;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cell_start_q <= 1'b0;
      credit_pulse <= '0;
    end else begin
      cell_start_q <= cell_start;
      credit_pulse <= egr_credit;
    end
  end

  // The counter parks at 15 until a cell start, so no bank loads before the
  // first cell time. In phase 0 it still reads 15 and cell_start_q marks it.
  logic [3:0] phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 4'd15;
    end else if (cell_start_q) begin
      phase <= 4'd1;
    end else if (phase != 4'd15) begin
      phase <= phase + 4'd1;
    end
  end

  // load strobes, high in the phase before their edge
  logic load_request;
  logic load_stage1;
  logic load_grant;
  logic load_accept;
  logic load_first;
  logic load_match;

  assign load_request = cell_start_q || phase == 4'd6;
  assign load_stage1 = phase == 4'd1 || phase == 4'd7;
  assign load_grant = phase == 4'd2 || phase == 4'd8;
  assign load_accept = phase == 4'd5 || phase == 4'd11;
  assign load_first = phase == 4'd6;
  assign load_match = phase == 4'd12;

  // gated banks run during reset so that their valid bits clear
  logic request_clock_enable;
  logic stage1_clock_enable;
  logic grant_clock_enable;
  logic accept_clock_enable;
  logic first_clock_enable;
  logic match_clock_enable;

  assign request_clock_enable = load_request | ~reset_n;
  assign stage1_clock_enable = load_stage1 | ~reset_n;
  assign grant_clock_enable = load_grant | ~reset_n;
  assign accept_clock_enable = load_accept | ~reset_n;
  assign first_clock_enable = load_first | load_match | ~reset_n;
  assign match_clock_enable = load_match | ~reset_n;

  // request capture, edges 1 and 7, one bank per input
  logic [PORTS*PORTS-1:0]       request_valid;
  logic [PORTS*PORTS*KEY_W-1:0] request_key;

  for (genvar i = 0; i < PORTS; i++) begin : g_request
    logic                   request_clk;
    logic [PORTS-1:0]       valid_q;
    logic [PORTS*KEY_W-1:0] key_q;

    sch_clock_gate u_gate (
      .clk    (clk),
      .enable (request_clock_enable),
      .scan_en(scan_en),
      .gclk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (!reset_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= req_valid[i*PORTS +: PORTS];
      end
    end

    always_ff @(posedge request_clk) begin
      key_q <= req_key[i*PORTS*KEY_W +: PORTS*KEY_W];
    end

    assign request_valid[i*PORTS +: PORTS] = valid_q;
    assign request_key[i*PORTS*KEY_W +: PORTS*KEY_W] = key_q;
  end

  // accept capture, edges 6 and 12
  logic accept_clk;
  logic [PORTS-1:0]   accept_valid;
  logic [PORTS*4-1:0] accept_output;

  sch_clock_gate u_accept_gate (
    .clk    (clk),
    .enable (accept_clock_enable),
    .scan_en(scan_en),
    .gclk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!reset_n) begin
      accept_valid <= '0;
    end else begin
      accept_valid <= acc_valid;
    end
  end

  always_ff @(posedge accept_clk) begin
    accept_output <= acc_output;
  end

  // accepted outputs
  logic [PORTS-1:0] accepted;

  always_comb begin
    accepted = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (accept_valid[i]) begin
        accepted[accept_output[i*4 +: 4]] = 1'b1;
      end
    end
  end

  // an input accepts only an output that granted it
  for (genvar i = 0; i < PORTS; i++) begin : g_accept_check
    assert property (@(posedge clk) disable iff (!reset_n)
      (load_first || load_match) && accept_valid[i] |-> gnt_valid[i*PORTS + int'(accept_output[i*4 +: 4])]);
  end

  // grant trees, one per output
  logic [PORTS-1:0] first_valid;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] grant_next [PORTS];
  logic [3:0]       grant_input_next [PORTS];
  logic [1:0]       grant_prio_next [PORTS];

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [PORTS-1:0]       tree_valid;
    logic [PORTS*KEY_W-1:0] tree_key;

    for (genvar i = 0; i < PORTS; i++) begin : g_input
      assign tree_valid[i] = request_valid[i*PORTS + o];
      assign tree_key[i*KEY_W +: KEY_W] = request_key[(i*PORTS + o)*KEY_W +: KEY_W];
    end

    sch_arb_tree u_tree (
      .clk                (clk),
      .rst_n              (reset_n),
      .scan_en            (scan_en),
      .stage1_clock_enable(stage1_clock_enable),
      .req_valid          (tree_valid),
      .req_key            (tree_key),
      .output_masked      (first_valid[o]),
      .eligible           (eligible[o]),
      .grant_next         (grant_next[o]),
      .grant_input_next   (grant_input_next[o]),
      .grant_prio_next    (grant_prio_next[o])
    );
  end

  // Grant registers, edges 3 and 9. They are banked by input rather than by
  // tree, so that each bank and its clock gate sit beside that input's pins.
  for (genvar i = 0; i < PORTS; i++) begin : g_grant
    logic             grant_clk;
    logic [PORTS-1:0] grant_q;

    sch_clock_gate u_gate (
      .clk    (clk),
      .enable (grant_clock_enable),
      .scan_en(scan_en),
      .gclk   (grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      if (!reset_n) begin
        grant_q <= '0;
      end else begin
        for (int o = 0; o < PORTS; o++) begin
          grant_q[o] <= grant_next[o][i];
        end
      end
    end

    assign gnt_valid[i*PORTS +: PORTS] = grant_q;
  end

  // Granted input and priority of each output, registered with the grants
  // at the tree roots. The match logic reads these rather than the grant
  // banks, which sit at the far edges.
  logic       record_clk;
  logic [3:0] grant_input [PORTS];
  logic [1:0] grant_prio [PORTS];

  sch_clock_gate u_record_gate (
    .clk    (clk),
    .enable (grant_clock_enable),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    grant_input <= grant_input_next;
    grant_prio <= grant_prio_next;
  end

  // Iteration-1 matches, held from edge 7 to edge 13. The valid bits also
  // mask the accepted outputs in the first tree stage of iteration 2.
  logic first_clk;
  logic [3:0] first_input [PORTS];
  logic [1:0] first_prio [PORTS];

  sch_clock_gate u_first_gate (
    .clk    (clk),
    .enable (first_clock_enable),
    .scan_en(scan_en),
    .gclk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!reset_n || load_match) begin
      first_valid <= '0;
    end else begin
      first_valid <= accepted;
    end
  end

  always_ff @(posedge first_clk) begin
    for (int o = 0; o < PORTS; o++) begin
      first_input[o] <= grant_input[o];
      first_prio[o] <= grant_prio[o];
    end
  end

  // final matching
  logic [PORTS-1:0]   match_valid_next;
  logic [PORTS*4-1:0] match_input_next;
  logic [PORTS*2-1:0] match_prio_next;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      match_valid_next[o] = first_valid[o] | accepted[o];
      if (first_valid[o]) begin
        match_input_next[o*4 +: 4] = first_input[o];
        match_prio_next[o*2 +: 2] = first_prio[o];
      end else if (accepted[o]) begin
        match_input_next[o*4 +: 4] = grant_input[o];
        match_prio_next[o*2 +: 2] = grant_prio[o];
      end else begin
        match_input_next[o*4 +: 4] = '0;
        match_prio_next[o*2 +: 2] = '0;
      end
    end
  end

  // match registers, edge 13
  logic match_clk;

  sch_clock_gate u_match_gate (
    .clk    (clk),
    .enable (match_clock_enable),
    .scan_en(scan_en),
    .gclk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (!reset_n) begin
      match_valid <= '0;
      match_input <= '0;
      match_prio <= '0;
    end else begin
      match_valid <= match_valid_next;
      match_input <= match_input_next;
      match_prio <= match_prio_next;
    end
  end

  // configuration port
  logic                cfg_valid_q;
  logic                cfg_valid_seen;
  logic                cfg_write_q;
  logic [3:0]          cfg_output_q;
  logic [CREDIT_W-1:0] cfg_wdata_q;
  logic                cfg_overflow_clear_q;
  logic                cfg_access;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
      cfg_valid_seen <= 1'b0;
      cfg_overflow_clear_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_valid_seen <= cfg_valid_q;
      cfg_overflow_clear_q <= cfg_overflow_clear;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_output_q <= cfg_output;
    cfg_wdata_q <= cfg_wdata;
  end

  // An access is taken on the rising edge of cfg_valid and answered at the
  // second edge after it, however long the top holds cfg_valid.
  assign cfg_access = cfg_valid_q & ~cfg_valid_seen;

  // credit counters
  logic [PORTS-1:0]    credit_enable;
  logic [CREDIT_W-1:0] credit_count [PORTS];
  logic [PORTS-1:0]    credit_overflow;

  for (genvar o = 0; o < PORTS; o++) begin : g_credit
    sch_arb_credit u_credit (
      .clk       (clk),
      .rst_n     (reset_n),
      .pulse     (credit_pulse[o]),
      .debit     (load_match & match_valid_next[o]),
      .load      (cfg_access && cfg_write_q && cfg_output_q == o),
      .load_value(cfg_wdata_q),
      .enable    (credit_enable[o]),
      .count     (credit_count[o]),
      .overflow  (credit_overflow[o])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= cfg_access;
      if (cfg_access) begin
        cfg_rdata <= {credit_enable[cfg_output_q], credit_count[cfg_output_q]};
      end
    end
  end

  // a new overflow wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_overflow <= 1'b0;
    end else if (|credit_overflow) begin
      cfg_overflow <= 1'b1;
    end else if (cfg_overflow_clear_q) begin
      cfg_overflow <= 1'b0;
    end
  end

  // eligibility, sampled at edge 1 for both iterations
  logic [PORTS-1:0] credit_ready;

  for (genvar o = 0; o < PORTS; o++) begin : g_eligible
    assign credit_ready[o] = credit_enable[o] && credit_count[o] >= CREDIT_W'(1);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '0;
    end else if (cell_start_q) begin
      eligible <= credit_ready;
    end
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
