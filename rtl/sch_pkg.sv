package sch_pkg;

  // sizing
  localparam int TS_W = 8;
  localparam int KEY_W = 2 + TS_W;
  localparam int PORTS = 16;
  localparam int TILES = 4;
  localparam int TILE_INPUTS = 4;
  localparam int FLOWS = 64;
  localparam int DESCS = 256;
  localparam int PRIOS = 4;

  // ingress words
  localparam int DESC_W = 21;
  localparam int ENQ_W = 27;
  localparam int DEQ_W = 26;

  // tile bus, per tile
  localparam int TILE_REQS = TILE_INPUTS * PORTS;

  // configuration port
  localparam int CFG_FLOW_W = 6;
  localparam int CFG_FLOW_RDATA_W = 9;
  localparam int CREDIT_W = 8;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int ARB_CHAINS = 2;
  localparam int TOP_CHAINS = 12;

  // flow word
  localparam int FLOW_WORD_W = 46;
  localparam int LINK_WORD_W = 34;
  localparam int LIST_WORD_W = 28;

endpackage
