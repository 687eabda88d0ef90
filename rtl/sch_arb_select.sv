module sch_arb_select
  import sch_pkg::*;
(
  input  logic [3:0]          valid,
  input  logic [4*KEY_W-1:0]  key,
  output logic                found,
  output logic [1:0]          index
);

  // An invalid candidate carries a set top bit, so it loses to every valid
  // one and the compares need no separate valid logic.
  logic [KEY_W:0] candidate [4];

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign candidate[k] = {~valid[k], key[k*KEY_W +: KEY_W]};
  end

  // pairs, ties to the lower input
  logic           take_one;
  logic           take_three;
  logic [KEY_W:0] lower_pair;
  logic [KEY_W:0] upper_pair;

  assign take_one = candidate[1] < candidate[0];
  assign take_three = candidate[3] < candidate[2];
  assign lower_pair = take_one ? candidate[1] : candidate[0];
  assign upper_pair = take_three ? candidate[3] : candidate[2];

  // final compare
  logic take_upper;

  assign take_upper = upper_pair < lower_pair;
  assign index[1] = take_upper;
  assign index[0] = take_upper ? take_three : take_one;
  assign found = |valid;

endmodule
