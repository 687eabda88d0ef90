module sch_desc_map
  import sch_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       alloc,
  input  logic       release_valid,
  input  logic [7:0] release_index,
  output logic [7:0] alloc_index,
  output logic       full_next
);

  localparam int GROUPS = DESCS / 16;

  logic              map_clk;
  logic [DESCS-1:0]  in_use;
  logic [DESCS-1:0]  in_use_next;
  logic [DESCS-1:0]  set_mask;
  logic [DESCS-1:0]  clear_mask;
  logic [GROUPS-1:0] group_free;
  logic [3:0]        group_first [GROUPS];
  logic [3:0]        first_group;

  // map, loaded only on an allocation, a release or the reset
  sch_clock_gate u_map_gate (
    .clk    (clk),
    .enable (alloc | release_valid | !reset_n),
    .scan_en(scan_en),
    .gclk   (map_clk)
  );

  always_comb begin
    set_mask = '0;
    clear_mask = '0;
    set_mask[alloc_index] = alloc;
    clear_mask[release_index] = release_valid;
  end

  assign in_use_next = (in_use | set_mask) & ~clear_mask;
  assign full_next = &in_use_next;

  always_ff @(posedge map_clk) begin
    if (!reset_n) begin
      in_use <= '0;
    end else begin
      in_use <= in_use_next;
    end
  end

  // lowest free descriptor, one cycle behind the map
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_free[g] = !(&in_use[g*16 +: 16]);

    always_comb begin
      group_first[g] = '0;
      for (int k = 15; k >= 0; k--) begin
        if (!in_use[g*16 + k]) begin
          group_first[g] = 4'(k);
        end
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_index <= {first_group, group_first[first_group]};
  end

endmodule
