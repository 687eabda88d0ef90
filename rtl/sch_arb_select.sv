module sch_arb_select
  import sch_pkg::*;
(
  input  logic [3:0]          valid,
  input  logic [4*KEY_W-1:0]  key,
  output logic                found,
  output logic [3:0]          pick
);

  // A pair with an invalid candidate is decided by the valid bits alone,
  // because the key of an invalid request is not defined and must never
  // reach a pick.
  logic [KEY_W-1:0] candidate [4];

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign candidate[k] = key[k*KEY_W +: KEY_W];
  end

  // All six pairs are compared at once, to keep one compare on the path
  // instead of two compares with a key mux between them.
  logic first_01;
  logic first_02;
  logic first_03;
  logic first_12;
  logic first_13;
  logic first_23;

  assign first_01 = ~valid[1] | (valid[0] & (candidate[0] <= candidate[1]));
  assign first_02 = ~valid[2] | (valid[0] & (candidate[0] <= candidate[2]));
  assign first_03 = ~valid[3] | (valid[0] & (candidate[0] <= candidate[3]));
  assign first_12 = ~valid[2] | (valid[1] & (candidate[1] <= candidate[2]));
  assign first_13 = ~valid[3] | (valid[1] & (candidate[1] <= candidate[3]));
  assign first_23 = ~valid[3] | (valid[2] & (candidate[2] <= candidate[3]));

  // one-hot winner, ties to the lower input
  assign pick[0] = first_01 & first_02 & first_03;
  assign pick[1] = ~first_01 & first_12 & first_13;
  assign pick[2] = ~first_02 & ~first_12 & first_23;
  assign pick[3] = ~first_03 & ~first_13 & ~first_23;
  assign found = |valid;

endmodule
