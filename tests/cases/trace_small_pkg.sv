package sch_pkg;

  // the small trace cases were worked by hand at this width
  localparam int TS_W = 10;

endpackage
