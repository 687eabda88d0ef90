module sch_nominee
  import sch_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [TS_W-1:0]          ct,

  // activation, written at edge 7 if it beats the current nominee
  input  logic                     offer_valid,
  input  logic [3:0]               offer_output,
  input  logic [5:0]               offer_flow,
  input  logic [1:0]               offer_prio,

  // refresh, written at edge 14
  input  logic                     refresh_write,
  input  logic [3:0]               refresh_output,
  input  logic                     refresh_valid,
  input  logic [5:0]               refresh_flow,
  input  logic [1:0]               refresh_prio,
  input  logic [TS_W-1:0]          refresh_stamp,

  // request registers, loaded at edges 0 and 6
  input  logic                     load_first,
  input  logic                     load_second,
  input  logic                     input_enable,
  input  logic                     deq_ready,
  input  logic                     matched,
  output logic [PORTS-1:0]         req_valid,
  output logic [PORTS*KEY_W-1:0]   req_key,

  // flow of the accepted output as it stood at the request load
  input  logic                     shadow_clear,
  input  logic [3:0]               lookup_output,
  output logic [5:0]               lookup_flow
);

  localparam int ENTRY_W = 1 + 6 + 2 + TS_W;

  logic                 offer_better;
  logic                 offer_write;
  logic [PORTS-1:0]     write_select;
  logic [PORTS-1:0]     write_enable;
  logic [ENTRY_W-1:0]   write_entry;

  logic [ENTRY_W-1:0]   entry [PORTS];
  logic [PORTS-1:0]     nominee_valid;
  logic [5:0]           nominee_flow [PORTS];
  logic [1:0]           nominee_prio [PORTS];
  logic [TS_W-1:0]      nominee_stamp [PORTS];
  logic [PORTS-1:0]     aged;

  logic [TS_W-1:0]      rank_raw [PORTS];
  logic [PORTS-1:0]     rank_zero;
  logic [TS_W-1:0]      rank [PORTS];

  logic                 request_clk;
  logic                 key_clk;
  logic                 requesting;
  logic                 request_open;

  logic                 shadow_valid;
  logic [3:0]           shadow_output;
  logic [5:0]           shadow_flow;
  logic [PORTS-1:0]     lookup_select;
  logic [5:0]           lookup_entry;

  // activation against the current nominee
  assign offer_better = !nominee_valid[offer_output] | (offer_prio < nominee_prio[offer_output]);
  assign offer_write = offer_valid & offer_better;

  always_comb begin
    write_select = '0;
    if (offer_write) begin
      write_select[offer_output] = 1'b1;
    end
    if (refresh_write) begin
      write_select[refresh_output] = 1'b1;
    end
  end

  always_comb begin
    if (!reset_n) begin
      write_entry = '0;
    end else if (offer_valid) begin
      write_entry = {1'b1, offer_flow, offer_prio, ct};
    end else begin
      write_entry = {refresh_valid, refresh_flow, refresh_prio, refresh_stamp};
    end
  end

  // nominee entries, one gated bank per output
  for (genvar o = 0; o < PORTS; o++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    assign write_enable[o] = write_select[o] | !reset_n;

    sch_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (write_enable[o]),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_entry;
    end

    assign entry[o] = entry_q;

    assign nominee_valid[o] = entry[o][ENTRY_W-1];
    assign nominee_flow[o] = entry[o][TS_W+2 +: 6];
    assign nominee_prio[o] = entry[o][TS_W +: 2];
    assign nominee_stamp[o] = entry[o][TS_W-1:0];

    // rank = M - 1 - age = stamp - ct - 1
    assign rank_raw[o] = nominee_stamp[o] + ~ct;
    assign rank_zero[o] = rank_raw[o] == '0;
    assign rank[o] = aged[o] ? '0 : rank_raw[o];
  end

  // aged from the first request load at age M - 1 until the next write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aged <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (write_select[o]) begin
          aged[o] <= 1'b0;
        end else if (load_first & rank_zero[o]) begin
          aged[o] <= 1'b1;
        end
      end
    end
  end

  // request registers
  sch_clock_gate u_request_gate (
    .clk    (clk),
    .enable (load_first | load_second | !reset_n),
    .scan_en(scan_en),
    .gclk   (request_clk)
  );

  sch_clock_gate u_key_gate (
    .clk    (clk),
    .enable (load_first | !reset_n),
    .scan_en(scan_en),
    .gclk   (key_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requesting <= 1'b0;
    end else if (load_first) begin
      requesting <= input_enable & deq_ready;
    end
  end

  assign request_open = load_first ? (input_enable & deq_ready) : (requesting & !matched);

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= nominee_valid & {PORTS{request_open}};
    end
  end

  // keys load at edge 0 only: nominees are written at edges 7 and 14 and
  // ct steps at edge 15, so the key of edge 6 would be the same
  for (genvar o = 0; o < PORTS; o++) begin : g_key
    always_ff @(posedge key_clk) begin
      req_key[o*KEY_W +: KEY_W] <= {nominee_prio[o], rank[o]};
    end
  end

  // a nominee replaced by an activation at edge 7 may have been requested
  // at edge 6 and be accepted at edge 11, so its flow is kept until edge 12
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_valid <= 1'b0;
    end else if (offer_write) begin
      shadow_valid <= 1'b1;
    end else if (shadow_clear) begin
      shadow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_write) begin
      shadow_output <= offer_output;
      shadow_flow <= nominee_flow[offer_output];
    end
  end

  always_comb begin
    lookup_select = '0;
    lookup_select[lookup_output] = 1'b1;
    lookup_entry = '0;
    for (int o = 0; o < PORTS; o++) begin
      lookup_entry = lookup_entry | ({6{lookup_select[o]}} & nominee_flow[o]);
    end
  end

  assign lookup_flow = (shadow_valid & (shadow_output == lookup_output)) ? shadow_flow : lookup_entry;

endmodule
