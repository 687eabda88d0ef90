module sch_count
  import sch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               count_match,
  input  logic [PORTS-1:0]   served_valid,
  input  logic [PORTS*2-1:0] served_prio,
  input  logic               read_valid,
  input  logic [5:0]         read_pair,
  output logic               read_done,
  output logic [63:0]        read_count,
  output logic               walk_done
);

  localparam int PAIRS = PORTS * PRIOS;
  localparam int HIGH_W = 60;
  localparam int HALF_W = HIGH_W / 2;

  logic [PAIRS-1:0][3:0] low;
  logic [PAIRS-1:0]      bump;
  logic [PAIRS-1:0]      pending;
  logic [PAIRS-1:0]      pending_set;
  logic [PAIRS-1:0]      pending_clear;

  logic       carry_any;
  logic [5:0] carry_pick;
  logic       carry_start;
  logic       carry_fetch;
  logic       carry_store;
  logic [5:0] carry_pair;

  logic [6:0] walk_addr;

  logic              ram_re;
  logic [6:0]        ram_raddr;
  logic [63:0]       ram_rdata;
  logic              ram_we;
  logic [6:0]        ram_waddr;
  logic [63:0]       ram_wdata;
  logic              word_load;
  logic [HIGH_W-1:0] word;
  logic              word_low_full;
  logic [HIGH_W-1:0] word_next;

  logic       read_fetch;
  logic       read_add;
  logic [3:0] read_low;
  logic       read_pending;

  // low bits, at edge 15 from the matching captured at edge 14
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      bump[pair] = count_match & served_valid[pair / PRIOS] & (served_prio[(pair / PRIOS) * 2 +: 2] == 2'(pair % PRIOS));
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!rst_n) begin
        low[pair] <= 4'd0;
      end else if (bump[pair]) begin
        low[pair] <= low[pair] + 4'd1;
      end
    end
  end

  // pending carries
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pending_set[pair] = bump[pair] & (low[pair] == 4'd15);
      pending_clear[pair] = carry_store & (carry_pair == 6'(pair));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // carry engine: read, capture, write back plus one. A register read takes
  // the read port first, and the engine waits for the count walk.
  always_comb begin
    carry_any = |pending;
    carry_pick = 6'd0;
    for (int pair = PAIRS - 1; pair >= 0; pair--) begin
      if (pending[pair]) begin
        carry_pick = 6'(pair);
      end
    end
  end

  assign carry_start = carry_any & walk_done & ~read_valid & ~carry_fetch & ~carry_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_fetch <= 1'b0;
      carry_store <= 1'b0;
    end else begin
      carry_fetch <= carry_start;
      carry_store <= carry_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_start) begin
      carry_pair <= carry_pick;
    end
  end

  // count walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_addr <= 7'd0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_addr <= walk_addr + 7'd1;
      walk_done <= walk_addr == 7'd127;
    end
  end

  // count RAM, idle in test mode
  assign ram_re = (read_valid | carry_start) & ~test_mode;
  assign ram_raddr = {1'b0, read_valid ? read_pair : carry_pick};
  assign ram_we = (~walk_done | carry_store) & ~test_mode;
  assign ram_waddr = walk_done ? {1'b0, carry_pair} : walk_addr;
  assign ram_wdata = walk_done ? {4'd0, word_next} : 64'd0;

  sch_ram_count u_ram_count (
    .clk    (clk),
    .scan_en(scan_en),
    .re     (ram_re),
    .raddr  (ram_raddr),
    .rdata  (ram_rdata),
    .we     (ram_we),
    .waddr  (ram_waddr),
    .wdata  (ram_wdata)
  );

  // one word register serves both the engine and register reads, which
  // never fetch in the same cycle
  always_ff @(posedge clk) begin
    word_load <= ram_re;
  end

  // the carry out of the low half is found at capture, which splits the
  // increment into two short halves
  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= ram_rdata[HIGH_W-1:0];
      word_low_full <= &ram_rdata[HALF_W-1:0];
    end
  end

  assign word_next = {word[HIGH_W-1:HALF_W] + HALF_W'(word_low_full), word[HALF_W-1:0] + HALF_W'(1)};

  // register read: low and pending sampled at the edge of the RAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_add <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_fetch <= read_valid;
      read_add <= read_fetch;
      read_done <= read_add;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_low <= low[read_pair];
      read_pending <= pending[read_pair];
    end
  end

  always_ff @(posedge clk) begin
    if (read_add) begin
      read_count <= {read_pending ? word_next : word, read_low};
    end
  end

endmodule
