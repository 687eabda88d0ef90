module sch_top_seq
  import sch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [TILES-1:0] tile_cell_start,
  output logic             arb_cell_start,
  output logic             capture_match,
  output logic             count_match,
  output logic             load_xbar,
  output logic [31:0]      cell_time
);

  logic [3:0] count;
  logic       start;
  logic       top_start;
  logic [3:0] phase;

  // cell-start pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      start <= 1'b0;
    end else begin
      count <= count + 4'd1;
      start <= count == 4'd15;
    end
  end

  // one register per partition, and the top's own copy at the same depth
  always_ff @(posedge clk) begin
    tile_cell_start <= {TILES{start}};
    arb_cell_start <= start;
    top_start <= start;
  end

  // phase copy, loaded where the partitions load their boundary register.
  // The reset value keeps it aligned with them before the first cell start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'd14;
    end else if (top_start) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // strobes, each high in the phase before the edge it names
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_match <= 1'b0;
      count_match <= 1'b0;
      load_xbar <= 1'b0;
    end else begin
      capture_match <= phase == 4'd12;
      count_match <= phase == 4'd13;
      load_xbar <= phase == 4'd14;
    end
  end

  // cell-time count, all ones until the first cell start makes it zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_time <= '1;
    end else if (top_start) begin
      cell_time <= cell_time + 32'd1;
    end
  end

endmodule
