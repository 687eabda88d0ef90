`timescale 1ns/1ps

module sch_reset_x_tb;

  localparam int PORTS = 16;
  localparam int ENQ_W = 27;
  localparam int DEQ_W = 26;
  localparam int CHAINS = 12;
  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int READY_LIMIT = 2000;

  logic                     clk = 1'b0;
  logic                     hclk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     hresetn = 1'b0;
  logic [PORTS-1:0]         enq_valid = '0;
  logic [PORTS*ENQ_W-1:0]   enq_data = '0;
  logic [PORTS-1:0]         enq_ready;
  logic [PORTS-1:0]         deq_valid;
  logic [PORTS*DEQ_W-1:0]   deq_data;
  logic [PORTS-1:0]         deq_ready = '0;
  logic [PORTS-1:0]         egr_credit = '0;
  logic [PORTS*5-1:0]       xbar_sel;
  logic                     ahb_hsel = 1'b0;
  logic [15:0]              ahb_haddr = '0;
  logic [1:0]               ahb_htrans = 2'b00;
  logic                     ahb_hwrite = 1'b0;
  logic [2:0]               ahb_hsize = 3'd2;
  logic [2:0]               ahb_hburst = 3'd0;
  logic [3:0]               ahb_hprot = 4'd0;
  logic [31:0]              ahb_hwdata = '0;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [31:0]              ahb_hrdata;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [CHAINS-1:0]        scan_in = '0;
  logic [CHAINS-1:0]        scan_out;

  sch_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .enq_valid    (enq_valid),
    .enq_data     (enq_data),
    .enq_ready    (enq_ready),
    .deq_valid    (deq_valid),
    .deq_data     (deq_data),
    .deq_ready    (deq_ready),
    .egr_credit   (egr_credit),
    .xbar_sel     (xbar_sel),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, the fabric clock at an offset since the two are asynchronous
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.25;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs
  logic [PORTS-1:0] xbar_valid;
  int               faults = 0;
  bit               released = 1'b0;
  int               clk_edges = 0;
  int               hclk_edges = 0;
  int               core_known_edge = -1;
  int               slave_known_edge = -1;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      xbar_valid[o] = xbar_sel[o*5+4];
    end
  end

  // each kind of fault is shown at its first sample and counted after that
  int repeats[string];

  task automatic fault(input string kind, input string text);
    faults++;
    if (!repeats.exists(kind)) begin
      repeats[kind] = 0;
      $display("FAULT at %0.3f ns: %s", $realtime, text);
    end else begin
      repeats[kind]++;
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  always @(negedge clk) begin
    if ($isunknown({enq_ready, deq_valid, xbar_valid})) begin
      core_known_edge = -1;
      if (released) begin
        if ($isunknown(enq_ready)) fault("enq_ready", $sformatf("enq_ready unknown (%b)", enq_ready));
        if ($isunknown(deq_valid)) fault("deq_valid", $sformatf("deq_valid unknown (%b)", deq_valid));
        if ($isunknown(xbar_valid)) fault("xbar_sel", $sformatf("xbar_sel valid bits unknown (%b)", xbar_valid));
      end
    end else if (core_known_edge < 0) begin
      core_known_edge = clk_edges;
    end
  end

  always @(negedge hclk) begin
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      slave_known_edge = -1;
      if (released) begin
        fault("ahb", $sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end else if (slave_known_edge < 0) begin
      slave_known_edge = hclk_edges;
    end
  end

  // one AHB-Lite read; the bus signals change at the falling edge and a
  // phase ends at the rising edge that follows a falling edge with
  // hreadyout high
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error, output bit answered);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 1000) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1 && waited < 1000) begin
      @(negedge hclk);
      waited++;
    end
    answered = waited < 1000;
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic check_read(input logic [15:0] address, input string name, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic        error;
    bit          answered;
    ahb_read(address, data, error, answered);
    if (!answered) begin
      fault(name, $sformatf("%s (0x%04h) not answered in 1000 hclk cycles", name, address));
    end else if (error !== 1'b0) begin
      fault(name, $sformatf("%s (0x%04h) answered ERROR (%b)", name, address, error));
    end else if ($isunknown(data)) begin
      fault(name, $sformatf("%s (0x%04h) reads %b", name, address, data));
    end else if ((data & mask) !== (expected & mask)) begin
      fault(name, $sformatf("%s (0x%04h) reads 0x%08h, 0x%08h expected under mask 0x%08h", name, address, data, expected, mask));
    end else begin
      $display("read %-28s 0x%04h: 0x%08h", name, address, data);
    end
  endtask

  realtime release_time;
  int      ready_cycles;
  int      release_edge;

  initial begin
    logic [31:0] data;
    logic        error;
    bit          answered;

    // both resets together for the longer of the two minimum lengths,
    // both clocks running
    #(RESET_CLK_CYCLES * CLK_PERIOD > RESET_HCLK_CYCLES * HCLK_PERIOD ?
      RESET_CLK_CYCLES * CLK_PERIOD : RESET_HCLK_CYCLES * HCLK_PERIOD);
    if (clk_edges < RESET_CLK_CYCLES || hclk_edges < RESET_HCLK_CYCLES) begin
      fault("length", $sformatf("%0d clk and %0d hclk edges in the reset", clk_edges, hclk_edges));
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    release_time = $realtime;
    release_edge = clk_edges;
    $display("reset: rst_n and hresetn low for %0d clk and %0d hclk rising edges (%0.3f ns)",
             clk_edges, hclk_edges, release_time);
    if (core_known_edge < 0 || slave_known_edge < 0) begin
      fault("release", "a control output is unknown when the reset ends");
    end else begin
      $display("control outputs known from clk edge %0d and hclk edge %0d of the reset", core_known_edge, slave_known_edge);
    end

    // the core is ready once the initialization walks have ended
    ready_cycles = -1;
    while (ready_cycles < 0 && clk_edges - release_edge < READY_LIMIT) begin
      ahb_read(16'h0004, data, error, answered);
      if (!answered) begin
        fault("poll", "a read of STATUS not answered in 1000 hclk cycles");
        break;
      end
      if (error === 1'b0 && data[0] === 1'b1) begin
        ready_cycles = clk_edges - release_edge;
      end
    end
    if (ready_cycles < 0) begin
      fault("ready", $sformatf("STATUS.READY not read as 1 within %0d clk cycles of the reset", READY_LIMIT));
    end else begin
      $display("STATUS.READY read 1, %0d clk cycles after the reset", ready_cycles);

      // registers and memory words that the reset and the walks clear
      check_read(16'h0004, "STATUS", 32'h0000_0001, 32'hffff_ffff);
      check_read(16'h0000, "ID", 32'h5343_4800, 32'hffff_ff00);
      check_read(16'h000c, "INEN", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h0010, "CTIME", 32'h0000_0000, 32'h0000_0000);
      check_read(16'h0040, "CREDIT of output 0", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h007c, "CREDIT of output 15", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h1000, "FLOW 0 of input 0", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h1ffc, "FLOW 63 of input 15", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h2004, "CNTH before any CNTL read", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h2000, "CNTL of output 0, priority 0", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h2004, "CNTH", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h21f8, "CNTL of output 15, priority 3", 32'h0000_0000, 32'hffff_ffff);
      check_read(16'h21fc, "CNTH", 32'h0000_0000, 32'hffff_ffff);
    end

    // outputs of an idle scheduler that is ready
    @(negedge clk);
    if (enq_ready !== {PORTS{1'b1}}) fault("idle enq_ready", $sformatf("enq_ready %b at the end", enq_ready));
    if (deq_valid !== '0) fault("idle deq_valid", $sformatf("deq_valid %b with no traffic", deq_valid));
    if (xbar_sel !== '0) fault("idle xbar_sel", $sformatf("xbar_sel %h before any matching", xbar_sel));

    foreach (repeats[kind]) begin
      if (repeats[kind] > 0) begin
        $display("FAULT %s: %0d more samples", kind, repeats[kind]);
      end
    end
    $display("reset x: %0d clk cycles after the reset, %0d faults", clk_edges - release_edge, faults);
    if (faults == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL");
    end
    $finish;
  end

  initial begin
    #50000;
    $error("RESET X FAIL: watchdog at 50 us");
    $finish;
  end

endmodule
