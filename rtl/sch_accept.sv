module sch_accept
  import sch_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     order_load,
  input  logic                     grant_load,
  input  logic                     accept_load,
  input  logic [PORTS*KEY_W-1:0]   key,
  input  logic [PORTS-1:0]         gnt_valid,
  output logic                     acc_valid,
  output logic [3:0]               acc_output
);

  localparam int GROUPS = PORTS / 4;

  logic                 order_clk;
  logic                 grant_clk;
  logic [5:0]           order [GROUPS];
  logic [PORTS-1:0]     grant;
  logic [3:0]           beats [GROUPS][4];
  logic [3:0]           winner [GROUPS];
  logic [GROUPS-1:0]    group_valid;
  logic [KEY_W-1:0]     group_key [GROUPS];
  logic [1:0]           group_index [GROUPS];
  logic [3:0]           group_beats [GROUPS];
  logic [GROUPS-1:0]    final_winner;
  logic [1:0]           final_index;
  logic                 accept_any;
  logic [3:0]           accept_output;

  function automatic int pair(input int a, input int b);
    return a * (5 - a) / 2 + b - 1;
  endfunction

  // keys hold from their load at edge 0 to the accept at edge 11, so the
  // order inside each group of four is found a cycle after the load and
  // only the grants are left for the accept cycle
  sch_clock_gate u_order_gate (
    .clk    (clk),
    .enable (order_load),
    .scan_en(scan_en),
    .gclk   (order_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_order
    for (genvar a = 0; a < 4; a++) begin : g_first
      for (genvar b = a + 1; b < 4; b++) begin : g_second
        always_ff @(posedge order_clk) begin
          order[g][pair(a, b)] <= (key[(4*g + a)*KEY_W +: KEY_W] <= key[(4*g + b)*KEY_W +: KEY_W]);
        end
      end
    end
  end

  // grant capture
  sch_clock_gate u_grant_gate (
    .clk    (clk),
    .enable (grant_load),
    .scan_en(scan_en),
    .gclk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant <= gnt_valid;
  end

  // least key in each group, ties to the lower output
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar a = 0; a < 4; a++) begin : g_candidate
      for (genvar b = 0; b < 4; b++) begin : g_rival
        if (a < b) begin : g_below
          assign beats[g][a][b] = order[g][pair(a, b)];
        end else if (a > b) begin : g_above
          assign beats[g][a][b] = !order[g][pair(b, a)];
        end else begin : g_self
          assign beats[g][a][b] = 1'b1;
        end
      end

      assign winner[g][a] = grant[4*g + a] & (&(beats[g][a] | ~grant[4*g +: 4]));
    end

    assign group_valid[g] = |grant[4*g +: 4];
    assign group_index[g] = {winner[g][3] | winner[g][2], winner[g][3] | winner[g][1]};

    always_comb begin
      group_key[g] = '0;
      for (int a = 0; a < 4; a++) begin
        group_key[g] = group_key[g] | ({KEY_W{winner[g][a]}} & key[(4*g + a)*KEY_W +: KEY_W]);
      end
    end
  end

  // least key among the group winners
  for (genvar g = 0; g < GROUPS; g++) begin : g_final
    for (genvar h = 0; h < GROUPS; h++) begin : g_rival
      if (g < h) begin : g_below
        assign group_beats[g][h] = group_key[g] <= group_key[h];
      end else if (g > h) begin : g_above
        assign group_beats[g][h] = !group_beats[h][g];
      end else begin : g_self
        assign group_beats[g][h] = 1'b1;
      end
    end

    assign final_winner[g] = group_valid[g] & (&(group_beats[g] | ~group_valid));
  end

  always_comb begin
    final_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      final_index = final_index | ({2{final_winner[g]}} & group_index[g]);
    end
  end

  assign accept_any = |grant;
  assign accept_output = {final_winner[3] | final_winner[2], final_winner[3] | final_winner[1], final_index};

  // accept registers, edges 5 and 11
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acc_valid <= 1'b0;
      acc_output <= '0;
    end else if (accept_load) begin
      acc_valid <= accept_any;
      acc_output <= accept_output;
    end
  end

endmodule
