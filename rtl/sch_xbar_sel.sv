module sch_xbar_sel
  import sch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               capture_match,
  input  logic               load_xbar,
  input  logic [PORTS-1:0]   match_valid,
  input  logic [PORTS*4-1:0] match_input,
  input  logic [PORTS*2-1:0] match_prio,
  output logic [PORTS-1:0]   served_valid,
  output logic [PORTS*2-1:0] served_prio,
  output logic [PORTS*5-1:0] xbar_sel
);

  logic               capture_clk;
  logic               xbar_clk;
  logic [PORTS*4-1:0] served_input;

  // both banks load once a cell time. The gates stay open in reset so that
  // the synchronous reset reaches the registers.
  sch_clock_gate u_gate_capture (
    .clk    (clk),
    .enable (capture_match | ~rst_n),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  sch_clock_gate u_gate_xbar (
    .clk    (clk),
    .enable (load_xbar | ~rst_n),
    .scan_en(scan_en),
    .gclk   (xbar_clk)
  );

  // match capture at edge 14
  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      served_valid <= '0;
    end else begin
      served_valid <= match_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    served_input <= match_input;
    served_prio <= match_prio;
  end

  // crossbar selects at edge 16, input number zero where not matched
  always_ff @(posedge xbar_clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (!rst_n) begin
        xbar_sel[o*5 +: 5] <= 5'd0;
      end else begin
        xbar_sel[o*5 +: 5] <= {served_valid[o], served_input[o*4 +: 4] & {4{served_valid[o]}}};
      end
    end
  end

endmodule
