module fakeram7_256x34 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] mem [0:255];

  // a write returns the old word; a cycle without ce leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

  // a read after 16 busy cycles is outside the slot table, since every cell
  // time leaves idle slots and only the initialization walk, which writes,
  // runs longer. the clock pin is gated by the accesses, so idle cycles show
  // as gaps between edges and are counted in time. the core clock period is
  // taken as the least of the spacings between rising edges and of twice the
  // high pulses, since the gate passes the high phase whole and a first pulse
  // already gives the period
  realtime last_rise = -1.0;
  realtime period = 0.0;
  integer  busy_cycles = 0;
  reg      slot_reported = 1'b0;

  always @(negedge clk) begin
    if (last_rise >= 0.0 && $realtime > last_rise && (period == 0.0 || 2.0 * ($realtime - last_rise) < period)) begin
      period = 2.0 * ($realtime - last_rise);
    end
  end

  always @(posedge clk) begin
    if (last_rise >= 0.0 && $realtime > last_rise && (period == 0.0 || $realtime - last_rise < period)) begin
      period = $realtime - last_rise;
    end
    if (last_rise < 0.0 || $realtime - last_rise > 1.5 * period) begin
      busy_cycles = 0;
    end
    if (busy_cycles >= 16 && ce_in === 1'b1 && we_in !== 1'b1 && !slot_reported) begin
      slot_reported = 1'b1;
      $error("%m: read after 16 busy cycles, outside the slots of a cell time");
    end
    busy_cycles = (ce_in === 1'b1) ? busy_cycles + 1 : 0;
    last_rise = $realtime;
  end

endmodule
