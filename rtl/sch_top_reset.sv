module sch_top_reset
  import sch_pkg::*;
(
  input  logic             clk,
  input  logic             hclk,
  input  logic             rst_n,
  input  logic             hresetn,
  input  logic             test_mode,
  output logic [TILES-1:0] tile_rst_n,
  output logic             arb_rst_n,
  output logic             core_rst_n,
  output logic             slave_rst_n,
  output logic             core_rst_n_hclk
);

  logic core_sync;
  logic core_source;
  logic core_stage;
  logic slave_sync;
  logic core_hclk_sync;

  // core reset
  sch_sync u_sync_core (
    .clk(clk),
    .d  (rst_n),
    .q  (core_sync)
  );

  sch_reset_mux u_bypass_core (
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .sync_reset_n(core_sync),
    .reset_n     (core_source)
  );

  // the top's own logic sees the reset through two registers, as the
  // partitions do through this register and their boundary register
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{core_source}};
    arb_rst_n <= core_source;
    core_stage <= core_source;
    core_rst_n <= core_stage;
  end

  // slave reset
  sch_sync u_sync_slave (
    .clk(hclk),
    .d  (hresetn),
    .q  (slave_sync)
  );

  sch_reset_mux u_bypass_slave (
    .test_mode   (test_mode),
    .test_reset_n(hresetn),
    .sync_reset_n(slave_sync),
    .reset_n     (slave_rst_n)
  );

  // core reset seen by the slave
  sch_sync u_sync_core_hclk (
    .clk(hclk),
    .d  (rst_n),
    .q  (core_hclk_sync)
  );

  sch_reset_mux u_bypass_core_hclk (
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .sync_reset_n(core_hclk_sync),
    .reset_n     (core_rst_n_hclk)
  );

endmodule
