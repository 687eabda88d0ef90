module sch_arb_tree
  import sch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    stage1_clock_enable,

  input  logic [PORTS-1:0]        req_valid,
  input  logic [PORTS*KEY_W-1:0]  req_key,
  input  logic                    output_masked,
  input  logic                    eligible,

  output logic [PORTS-1:0]        grant_next,
  output logic [3:0]              grant_input_next,
  output logic [1:0]              grant_prio_next
);

  // first stage, four groups of four inputs
  logic [3:0]       group_found;
  logic [3:0]       group_pick [4];
  logic [1:0]       group_index [4];
  logic [KEY_W-1:0] group_key [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    sch_arb_select u_select (
      .valid(req_valid[g*4 +: 4]),
      .key  (req_key[g*4*KEY_W +: 4*KEY_W]),
      .found(group_found[g]),
      .pick (group_pick[g])
    );

    assign group_index[g][1] = group_pick[g][2] | group_pick[g][3];
    assign group_index[g][0] = group_pick[g][1] | group_pick[g][3];

    always_comb begin
      group_key[g] = '0;
      for (int k = 0; k < 4; k++) begin
        group_key[g] = group_key[g] | ({KEY_W{group_pick[g][k]}} & req_key[(g*4 + k)*KEY_W +: KEY_W]);
      end
    end
  end

  // first stage registers, edges 2 and 8
  logic stage1_clk;

  sch_clock_gate u_stage1_gate (
    .clk    (clk),
    .enable (stage1_clock_enable),
    .scan_en(scan_en),
    .gclk   (stage1_clk)
  );

  logic [3:0]       stage1_valid;
  logic [1:0]       stage1_index [4];
  logic [KEY_W-1:0] stage1_key [4];

  always_ff @(posedge stage1_clk) begin
    if (!rst_n) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= group_found & {4{~output_masked}};
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int g = 0; g < 4; g++) begin
      stage1_index[g] <= group_index[g];
      stage1_key[g] <= group_key[g];
    end
  end

  // second stage
  logic [4*KEY_W-1:0] stage2_key;
  logic               stage2_found;
  logic [3:0]         stage2_pick;

  for (genvar g = 0; g < 4; g++) begin : g_stage2_key
    assign stage2_key[g*KEY_W +: KEY_W] = stage1_key[g];
  end

  sch_arb_select u_select (
    .valid(stage1_valid),
    .key  (stage2_key),
    .found(stage2_found),
    .pick (stage2_pick)
  );

  // eligibility at the root
  logic granted;

  assign granted = stage2_found & eligible;

  // one-hot grant
  for (genvar g = 0; g < 4; g++) begin : g_decode_group
    for (genvar j = 0; j < 4; j++) begin : g_decode_input
      assign grant_next[g*4 + j] = granted && stage2_pick[g] && stage1_index[g] == j;
    end
  end

  // granted input and its priority, for the match registers
  always_comb begin
    grant_input_next = '0;
    grant_prio_next = '0;
    for (int g = 0; g < 4; g++) begin
      grant_input_next = grant_input_next | ({4{stage2_pick[g]}} & {2'(g), stage1_index[g]});
      grant_prio_next = grant_prio_next | ({2{stage2_pick[g]}} & stage1_key[g][KEY_W-1 -: 2]);
    end
  end

endmodule
