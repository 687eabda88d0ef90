module sch_arb_credit
  import sch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pulse,
  input  logic                 debit,
  input  logic                 load,
  input  logic [CREDIT_W-1:0]  load_value,
  output logic                 enable,
  output logic [CREDIT_W-1:0]  count,
  output logic                 overflow
);

  localparam logic [CREDIT_W-1:0] COUNT_MAX = '1;

  logic gain;
  logic at_max;
  logic at_zero;

  assign gain = pulse & enable;
  assign at_max = count == COUNT_MAX;
  assign at_zero = count == '0;

  // A pulse lost at the top of the range sets overflow. A pulse that meets
  // a debit cancels it, so 255 with both stays 255 and loses nothing.
  assign overflow = gain & ~debit & at_max & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (load) begin
      enable <= 1'b1;
    end
  end

  // a register load wins over a pulse and a debit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (load) begin
      count <= load_value;
    end else if (gain && !debit && !at_max) begin
      count <= count + 1'b1;
    end else if (debit && !gain && !at_zero) begin
      count <= count - 1'b1;
    end
  end

endmodule
