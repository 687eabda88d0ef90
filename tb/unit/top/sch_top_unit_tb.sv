// unit testbench of the top: AHB-Lite slave, register crossing and bank,
// crossbar selects and served counts, with the tiles and the arbiter
// replaced by the behavioural models beside this file
module sch_top_unit_tb;
  import sch_pkg::*;

  localparam int CLK_HALF_PS = 588;
  localparam int HCLK_HALF_PS = 2000;
  localparam int DRIVE_PS = 300;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_INEN = 16'h000C;
  localparam logic [15:0] ADDR_CTIME = 16'h0010;
  localparam logic [15:0] ADDR_CREDIT = 16'h0040;
  localparam logic [15:0] ADDR_FLOW = 16'h1000;
  localparam logic [15:0] ADDR_CNTL = 16'h2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [PORTS-1:0]       enq_valid = '0;
  logic [PORTS*ENQ_W-1:0] enq_data = '0;
  logic [PORTS-1:0]       enq_ready;
  logic [PORTS-1:0]       deq_valid;
  logic [PORTS*DEQ_W-1:0] deq_data;
  logic [PORTS-1:0]       deq_ready = '0;
  logic [PORTS-1:0]       egr_credit = '0;
  logic [PORTS*5-1:0]     xbar_sel;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  int errors = 0;
  int checks = 0;

  // registers may start anywhere, so the monitors judge only once the
  // first reset has acted
  logic judge = 1'b0;

  always #(CLK_HALF_PS) clk = ~clk;
  always #(HCLK_HALF_PS) hclk = ~hclk;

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

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISS %0t ps: %s", $time, message);
    end
  endtask

  // watchdog
  initial begin
    #(2_000_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // AHB-Lite master, pipelined: the next address phase goes out in the
  // last cycle of the previous data phase
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    logic        error;
    int          waits;
  } transfer_t;

  transfer_t batch[$];
  logic      abort_master = 1'b0;

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_address(input transfer_t item);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = item.addr;
    ahb_hwrite = item.write;
    ahb_hsize = item.size;
  endtask

  task automatic run_batch();
    int next_item;
    int data_item;
    int address_item;
    logic ready;
    logic response;
    logic [31:0] rdata;
    next_item = 0;
    data_item = -1;
    address_item = -1;
    @(posedge hclk);
    #(DRIVE_PS);
    while (!abort_master) begin
      if (address_item < 0 && next_item < batch.size()) begin
        drive_address(batch[next_item]);
        address_item = next_item;
        next_item++;
      end
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      if (data_item >= 0 && !ready) begin
        batch[data_item].waits++;
      end
      @(posedge hclk);
      #(DRIVE_PS);
      if (ready) begin
        if (data_item >= 0) begin
          batch[data_item].error = response;
          batch[data_item].rdata = rdata;
        end
        data_item = address_item;
        address_item = -1;
        if (data_item >= 0) begin
          ahb_hwdata = batch[data_item].wdata;
        end
        if (next_item < batch.size()) begin
          drive_address(batch[next_item]);
          address_item = next_item;
          next_item++;
        end else begin
          drive_idle();
        end
        if (data_item < 0 && address_item < 0) begin
          break;
        end
      end
    end
    drive_idle();
  endtask

  task automatic ahb_single(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    transfer_t item;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.rdata = '0;
    item.error = 1'b0;
    item.waits = 0;
    batch.delete();
    batch.push_back(item);
    run_batch();
    rdata = batch[0].rdata;
    error = batch[0].error;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb_single(1'b1, addr, wdata, 3'd2, rdata, error);
    check(!error, $sformatf("write 0x%04h got ERROR", addr));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    ahb_single(1'b0, addr, '0, 3'd2, rdata, error);
    check(!error, $sformatf("read 0x%04h got ERROR", addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read_ok(addr, rdata);
    check(rdata === value, $sformatf("read 0x%04h: 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    logic error;
    ahb_single(write, addr, 32'hFFFF_FFFF, size, rdata, error);
    check(error, $sformatf("%s at 0x%04h was not refused", what, addr));
  endtask

  // ERROR is two cycles: hresp high with hreadyout low, then both high
  logic last_resp = 1'b0;
  logic last_ready = 1'b1;
  int   error_responses = 0;

  always @(negedge hclk) begin
    if (judge && hresetn) begin
      if (ahb_hresp && ahb_hreadyout) begin
        check(last_resp && !last_ready, "second ERROR cycle without the first");
        error_responses++;
      end
      if (last_resp && !last_ready) begin
        check(ahb_hresp && ahb_hreadyout, "first ERROR cycle not followed by the second");
      end
    end
    last_resp = ahb_hresp;
    last_ready = ahb_hreadyout;
  end

  int held_cycles = 0;

  always @(negedge hclk) begin
    if (dut.u_slave.held) begin
      held_cycles++;
    end
  end

  // four-phase handshake and held data, watched at both ends
  logic        last_req = 1'b0;
  logic [13:0] last_addr;
  logic        last_write;
  logic [15:0] last_wdata;
  int          requests = 0;

  always @(negedge hclk) begin
    if (judge && hresetn && dut.u_reset.slave_rst_n) begin
      if (dut.xfer_req && !last_req) begin
        check(!dut.u_slave.ack_sync, "request raised while the acknowledge is high");
        requests++;
      end
      if (dut.xfer_req && last_req) begin
        check(dut.xfer_addr == last_addr && dut.xfer_write == last_write && dut.xfer_wdata == last_wdata,
              "request data changed while the request is high");
      end
      if (!dut.xfer_req && last_req) begin
        check(dut.u_slave.ack_sync || !dut.u_slave.available, "request dropped before the acknowledge");
      end
    end
    last_req = dut.xfer_req;
    last_addr = dut.xfer_addr;
    last_write = dut.xfer_write;
    last_wdata = dut.xfer_wdata;
  end

  logic        last_ack = 1'b0;
  logic [31:0] last_answer;
  logic        last_answer_error;

  // after a slave reset the acknowledge of the old transfer may rise with
  // the request already low, so the rule is one acknowledge per request
  logic request_seen = 1'b0;

  always @(negedge clk) begin
    if (judge && dut.u_reset.core_rst_n) begin
      if (dut.xfer_ack && !last_ack) begin
        check(request_seen, "acknowledge raised without a request");
      end
      if (!dut.xfer_ack && last_ack) begin
        check(!dut.u_bank.req_sync, "acknowledge dropped while the request is high");
      end
      if (dut.xfer_ack && last_ack) begin
        check(dut.xfer_rdata == last_answer && dut.xfer_error == last_answer_error,
              "answer changed while the acknowledge is high");
      end
    end
    if (!dut.u_reset.core_rst_n || (!dut.xfer_ack && last_ack)) begin
      request_seen = 1'b0;
    end else if (dut.u_bank.req_sync) begin
      request_seen = 1'b1;
    end
    last_ack = dut.xfer_ack;
    last_answer = dut.xfer_rdata;
    last_answer_error = dut.xfer_error;
  end

  // crossbar selects against the arbiter model's match registers: they
  // change where the model's phase returns to 0, and hold for the cell time
  logic [PORTS*5-1:0] expected_xbar = '0;
  logic [63:0]        served_model [PORTS*PRIOS];
  logic               xbar_checking = 1'b0;
  int                 xbar_checks = 0;

  initial begin
    for (int pair = 0; pair < PORTS * PRIOS; pair++) begin
      served_model[pair] = 64'd0;
    end
  end

  always @(negedge clk) begin
    if (dut.u_arb.rst_q && dut.u_arb.phase == 4'd0) begin
      for (int o = 0; o < PORTS; o++) begin
        expected_xbar[o*5 +: 5] = {dut.u_arb.match_valid[o],
                                   dut.u_arb.match_input[o*4 +: 4] & {4{dut.u_arb.match_valid[o]}}};
      end
    end
    if (judge && dut.u_arb.rst_q && dut.u_arb.phase == 4'd13) begin
      for (int o = 0; o < PORTS; o++) begin
        if (dut.u_arb.match_valid[o]) begin
          served_model[o*4 + int'(dut.u_arb.match_prio[o*2 +: 2])]++;
        end
      end
    end
    if (xbar_checking) begin
      xbar_checks++;
      check(xbar_sel == expected_xbar, $sformatf("xbar_sel 0x%020h, expected 0x%020h", xbar_sel, expected_xbar));
    end
  end

  // served-count unit on its own, for reads in exact cycles
  logic               unit_rst_n = 1'b0;
  logic               unit_match = 1'b0;
  logic [PORTS-1:0]   unit_valid = '0;
  logic [PORTS*2-1:0] unit_prio = '0;
  logic               unit_read = 1'b0;
  logic [5:0]         unit_pair = '0;
  logic               unit_done;
  logic [63:0]        unit_count;
  logic               unit_walk_done;
  logic [63:0]        unit_model [PORTS*PRIOS];

  sch_count u_count_unit (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .test_mode   (1'b0),
    .count_match (unit_match),
    .served_valid(unit_valid),
    .served_prio (unit_prio),
    .read_valid  (unit_read),
    .read_pair   (unit_pair),
    .read_done   (unit_done),
    .read_count  (unit_count),
    .walk_done   (unit_walk_done)
  );

  // one cycle of the unit: at the falling edge the answers of earlier reads
  // are checked and the inputs for the next rising edge are driven. An
  // answer is due in the fourth call after the read's, 3 cycles later.
  logic [63:0] unit_before [$];
  logic [63:0] unit_after [$];
  int          unit_due [$];
  int          unit_cycles = 0;
  int          unit_reads = 0;

  task automatic unit_cycle(input logic [PORTS-1:0] valid, input logic [PORTS*2-1:0] prio,
                            input logic read, input logic [5:0] pair);
    @(negedge clk);
    unit_cycles++;
    if (unit_due.size() > 0 && unit_due[0] == unit_cycles) begin
      check(unit_done, "served-count read not answered in 3 cycles");
      check(unit_count == unit_before[0] || unit_count == unit_after[0],
            $sformatf("served-count read 0x%016h, expected 0x%016h or 0x%016h", unit_count, unit_before[0], unit_after[0]));
      void'(unit_due.pop_front());
      void'(unit_before.pop_front());
      void'(unit_after.pop_front());
      unit_reads++;
    end else begin
      check(!unit_done, "served-count answer without a read");
    end
    unit_match = |valid;
    unit_valid = valid;
    unit_prio = prio;
    unit_read = read;
    unit_pair = pair;
    for (int o = 0; o < PORTS; o++) begin
      if (valid[o]) begin
        unit_model[o*4 + int'(prio[o*2 +: 2])]++;
      end
    end
  endtask

  // a read in the cycle of an update may see the value before or after it
  task automatic unit_read_pair(input logic [5:0] pair, input logic [PORTS-1:0] valid,
                                input logic [PORTS*2-1:0] prio);
    logic [63:0] old_value;
    old_value = unit_model[pair];
    unit_cycle(valid, prio, 1'b1, pair);
    unit_before.push_back(old_value);
    unit_after.push_back(unit_model[pair]);
    unit_due.push_back(unit_cycles + 3);
  endtask

  task automatic unit_idle(input int cycles);
    repeat (cycles) begin
      unit_cycle('0, '0, 1'b0, '0);
    end
  endtask

  function automatic logic [PORTS*2-1:0] prio_of(input int output_number, input int priority_number);
    logic [PORTS*2-1:0] value;
    value = '0;
    value[output_number*2 +: 2] = 2'(priority_number);
    return value;
  endfunction

  task automatic test_count_unit();
    int pair;
    logic [PORTS-1:0] one;
    logic [PORTS*2-1:0] prio;

    // garbage in every word before the reset, zero after the walk
    for (int word = 0; word < 128; word++) begin
      u_count_unit.u_ram_count.u_ram.mem[word] = {32'hDEAD_BEEF, 25'd0, 7'(word)};
    end
    for (int p = 0; p < PORTS * PRIOS; p++) begin
      unit_model[p] = 64'd0;
    end
    unit_rst_n = 1'b0;
    unit_idle(8);
    unit_rst_n = 1'b1;
    unit_idle(130);
    check(unit_walk_done, "count walk not done after 128 cycles");
    for (int word = 0; word < 128; word++) begin
      check(u_count_unit.u_ram_count.u_ram.mem[word] == 64'd0, $sformatf("count word %0d not cleared", word));
    end
    for (int p = 0; p < PORTS * PRIOS; p += 5) begin
      unit_read_pair(6'(p), '0, '0);
      unit_idle(2);
    end

    // across 2^32, with a read in each cycle around the wrap and its carry
    pair = 5 * 4 + 2;
    one = 16'h0020;
    prio = prio_of(5, 2);
    u_count_unit.u_ram_count.u_ram.mem[pair] = 64'h0000_0000_0FFF_FFFF;
    unit_model[pair] = 64'h0000_0000_FFFF_FFF0;
    for (int offset = -2; offset <= 6; offset++) begin
      while (unit_model[pair][3:0] != 4'd15) begin
        unit_cycle(one, prio, 1'b0, '0);
      end
      if (offset < 0) begin
        unit_read_pair(6'(pair), '0, '0);
        repeat (-offset - 1) begin
          unit_cycle('0, '0, 1'b0, '0);
        end
        unit_cycle(one, prio, 1'b0, '0);
      end else if (offset == 0) begin
        unit_read_pair(6'(pair), one, prio);
      end else begin
        unit_cycle(one, prio, 1'b0, '0);
        repeat (offset - 1) begin
          unit_cycle('0, '0, 1'b0, '0);
        end
        unit_read_pair(6'(pair), '0, '0);
      end
      unit_idle(6);
    end
    check(unit_model[pair][63:32] == 32'd1, "boundary test did not cross 2^32");

    // sixteen carries at once, read while the engine drains them
    for (int o = 0; o < PORTS; o++) begin
      u_count_unit.u_ram_count.u_ram.mem[o*4 + o % 4] = 64'h0000_0000_0FFF_FFFF;
      unit_model[o*4 + o % 4] = 64'h0000_0000_FFFF_FFF0 + {60'd0, unit_model[o*4 + o % 4][3:0]};
    end
    prio = '0;
    for (int o = 0; o < PORTS; o++) begin
      prio[o*2 +: 2] = 2'(o % 4);
    end
    for (int step = 0; step < 15; step++) begin
      unit_cycle(16'hFFFF, prio, 1'b0, '0);
    end
    for (int o = 0; o < PORTS; o++) begin
      check(unit_model[o*4 + o % 4][3:0] == 4'd15, "outputs not lined up for a common carry");
    end
    unit_cycle(16'hFFFF, prio, 1'b0, '0);
    unit_idle(1);
    check($countones(u_count_unit.pending) == 16, "sixteen pending carries expected");
    for (int o = PORTS - 1; o >= 0; o--) begin
      unit_read_pair(6'(o*4 + o % 4), '0, '0);
      unit_idle(1);
    end
    unit_idle(60);
    check(u_count_unit.pending == '0, "carries still pending after 60 cycles");
    for (int o = 0; o < PORTS; o++) begin
      unit_read_pair(6'(o*4 + o % 4), '0, '0);
      unit_idle(2);
    end
    unit_idle(6);
    check(unit_due.size() == 0, "served-count reads left unanswered");
  endtask

  // drive the arbiter model's next matching
  task automatic set_matching(input logic [PORTS-1:0] valid, input logic [PORTS*4-1:0] inputs,
                              input logic [PORTS*2-1:0] prio);
    dut.u_arb.next_valid = valid;
    dut.u_arb.next_input = inputs;
    dut.u_arb.next_prio = prio;
  endtask

  task automatic wait_cell_times(input int count);
    repeat (count * 16) @(posedge clk);
  endtask

  task automatic read_count(input int pair, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_ok(ADDR_CNTL + 16'(pair * 8), low);
    read_ok(ADDR_CNTL + 16'(pair * 8 + 4), high);
    value = {high, low};
  endtask

  task automatic wait_ready(output int cycles);
    logic [31:0] rdata;
    logic error;
    cycles = 0;
    error = 1'b1;
    while (error && cycles < 400) begin
      ahb_single(1'b0, ADDR_STATUS, '0, 3'd2, rdata, error);
      cycles++;
    end
    check(!error && rdata[0], "core never became ready");
  endtask

  task automatic reset_core(input int clk_cycles);
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #(DRIVE_PS);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] first;
    logic        error;
    logic [63:0] value;
    logic [63:0] low_bound;
    int          ready_polls;
    int          pair;
    int          start_errors;

    // both resets together, from memories full of garbage
    for (int word = 0; word < 128; word++) begin
      dut.u_count.u_ram_count.u_ram.mem[word] = {32'hBAD0_0000, 25'd0, 7'(word)};
    end
    repeat (40) @(posedge clk);
    #(DRIVE_PS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    judge = 1'b1;

    // an access in the first cycle after the reset, refused until ready
    start_errors = error_responses;
    ahb_single(1'b0, ADDR_ID, '0, 3'd2, rdata, error);
    check(error, "ID read right after the reset was not refused");
    ahb_single(1'b1, ADDR_INEN, 32'hFFFF, 3'd2, rdata, error);
    check(error, "INEN write before ready was not refused");
    wait_ready(ready_polls);
    check(ready_polls > 3, "core ready too early");
    check(error_responses - start_errors == ready_polls + 1, "not every early transfer was answered ERROR");
    check(dut.u_slave.xfer_req == 1'b0 && requests == 1, "requests raised before ready");
    $display("ready after %0d STATUS polls", ready_polls);

    // identity, status and the write that came too early
    expect_read(ADDR_ID, 32'h5343_4800 + 32'(TS_W));
    expect_read(ADDR_STATUS, 32'h0000_0001);
    expect_read(ADDR_INEN, 32'h0000_0000);
    for (int word = 0; word < 128; word++) begin
      check(dut.u_count.u_ram_count.u_ram.mem[word] == 64'd0, "count walk left a word");
    end

    // CNTH reads zero after the reset until the first CNTL read, whatever
    // the count unit's read register held from its start, random or unknown
    expect_read(ADDR_CNTL + 16'(9 * 8 + 4), 32'h0000_0000);

    // IDLE and BUSY get zero-wait OKAY and raise no request
    start_errors = requests;
    @(posedge hclk);
    #(DRIVE_PS);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_INEN;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "IDLE not answered OKAY");
    @(posedge hclk);
    #(DRIVE_PS);
    ahb_htrans = 2'b01;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "BUSY not answered OKAY");
    @(posedge hclk);
    #(DRIVE_PS);
    drive_idle();
    repeat (4) @(negedge hclk) begin
      check(ahb_hreadyout && !ahb_hresp, "IDLE and BUSY left a wait state");
    end
    check(requests == start_errors, "IDLE or BUSY raised a request");

    // refused transfers change nothing
    write_ok(ADDR_INEN, 32'h0000_A5A5);
    expect_error(1'b1, ADDR_INEN, 3'd1, "halfword write");
    expect_error(1'b1, ADDR_INEN, 3'd0, "byte write");
    expect_error(1'b0, ADDR_INEN, 3'd3, "doubleword read");
    expect_error(1'b1, ADDR_INEN + 16'd2, 3'd2, "unaligned write");
    expect_error(1'b0, ADDR_ID + 16'd1, 3'd2, "unaligned read");
    expect_error(1'b0, 16'h0014, 3'd2, "read above CTIME");
    expect_error(1'b0, 16'h0080, 3'd2, "read above CREDIT");
    expect_error(1'b0, 16'h0020, 3'd2, "read below CREDIT");
    expect_error(1'b0, 16'h0800, 3'd2, "read below FLOW");
    expect_error(1'b0, 16'h2200, 3'd2, "read above the counts");
    expect_error(1'b0, 16'h3000, 3'd2, "read in an empty block");
    expect_error(1'b0, 16'hFFFC, 3'd2, "read at the top of the map");
    expect_error(1'b1, ADDR_ID, 3'd2, "ID write");
    expect_error(1'b1, ADDR_STATUS, 3'd2, "STATUS write");
    expect_error(1'b1, ADDR_CTIME, 3'd2, "CTIME write");
    expect_error(1'b1, ADDR_CNTL, 3'd2, "CNTL write");
    expect_error(1'b1, ADDR_CNTL + 16'h01FC, 3'd2, "CNTH write");
    expect_read(ADDR_INEN, 32'h0000_A5A5);
    check(dut.u_tile0.cfg_input_enable == 4'h5 && dut.u_tile1.cfg_input_enable == 4'hA &&
          dut.u_tile2.cfg_input_enable == 4'h5 && dut.u_tile3.cfg_input_enable == 4'hA,
          "INEN not at the tiles' input enables");
    write_ok(ADDR_INEN, 32'hFFFF_1234);
    expect_read(ADDR_INEN, 32'h0000_1234);

    // CONTROL reads zero; STATUS.OVF is sticky until CONTROL bit 1
    expect_read(ADDR_CONTROL, 32'h0);
    @(negedge clk);
    dut.u_arb.overflow_event = 1'b1;
    @(negedge clk);
    dut.u_arb.overflow_event = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0003);
    write_ok(ADDR_CONTROL, 32'h0000_0001);
    expect_read(ADDR_STATUS, 32'h0000_0003);
    write_ok(ADDR_CONTROL, 32'h0000_0002);
    expect_read(ADDR_STATUS, 32'h0000_0001);

    // credit registers through the arbiter's port
    for (int o = 0; o < PORTS; o += 5) begin
      expect_read(ADDR_CREDIT + 16'(o * 4), 32'h0);
      write_ok(ADDR_CREDIT + 16'(o * 4), 32'hFFFF_FF00 | 32'(o + 7));
      expect_read(ADDR_CREDIT + 16'(o * 4), 32'h0000_0100 | 32'(o + 7));
    end
    expect_read(ADDR_CREDIT + 16'h4, 32'h0);

    // flow configuration through each tile, refused on an active flow
    for (int i = 0; i < PORTS; i += 3) begin
      write_ok(ADDR_FLOW + 16'(i * 256 + 63 * 4), 32'((i + 17) % 64));
      expect_read(ADDR_FLOW + 16'(i * 256 + 63 * 4), 32'((i + 17) % 64));
    end
    dut.u_tile2.u_tile.flow_active[1][9] = 1'b1;
    ahb_single(1'b1, ADDR_FLOW + 16'(9 * 256 + 9 * 4), 32'h3F, 3'd2, rdata, error);
    check(error, "write to an active flow not refused");
    expect_read(ADDR_FLOW + 16'(9 * 256 + 9 * 4), 32'h0000_0100);
    dut.u_tile2.u_tile.flow_active[1][9] = 1'b0;
    write_ok(ADDR_FLOW + 16'(9 * 256 + 9 * 4), 32'h2B);
    expect_read(ADDR_FLOW + 16'(9 * 256 + 9 * 4), 32'h0000_002B);

    // cell-time count
    read_ok(ADDR_CTIME, first);
    wait_cell_times(10);
    read_ok(ADDR_CTIME, rdata);
    check(rdata - first >= 10 && rdata - first <= 14, $sformatf("CTIME moved by %0d over 10 cell times", rdata - first));

    // pipelined transfers, an error among them
    batch.delete();
    for (int k = 0; k < 5; k++) begin
      transfer_t item;
      item.write = k == 1 || k == 2;
      item.addr = k == 2 ? ADDR_ID : ADDR_INEN;
      item.wdata = 32'h0000_0F0F;
      item.size = 3'd2;
      item.rdata = '0;
      item.error = 1'b0;
      item.waits = 0;
      batch.push_back(item);
    end
    run_batch();
    check(!batch[0].error && batch[0].rdata == 32'h0000_1234, "pipelined read 0");
    check(!batch[1].error, "pipelined write 1");
    check(batch[2].error, "pipelined ID write not refused");
    check(!batch[3].error && batch[3].rdata == 32'h0000_0F0F, "pipelined read after an error");
    check(!batch[4].error && batch[4].rdata == 32'h0000_0F0F, "pipelined read 4");
    for (int k = 0; k < 5; k++) begin
      check(batch[k].waits >= 1, "transfer completed without a wait state");
    end

    // served counts and crossbar selects over changing matchings
    xbar_checking = 1'b1;
    for (int round = 0; round < 40; round++) begin
      logic [PORTS-1:0] valid;
      logic [PORTS*4-1:0] inputs;
      logic [PORTS*2-1:0] prio;
      valid = 16'($urandom);
      inputs = {$urandom, $urandom};
      prio = round < 20 ? '0 : {$urandom};
      @(negedge clk);
      wait (dut.u_arb.phase == 4'd5);
      set_matching(valid, inputs, prio);
      wait (dut.u_arb.phase == 4'd14);
    end
    @(negedge clk);
    wait (dut.u_arb.phase == 4'd5);
    set_matching('0, '0, '0);
    wait_cell_times(3);
    for (int p = 0; p < PORTS * PRIOS; p += 3) begin
      read_count(p, value);
      check(value == served_model[p], $sformatf("served count %0d: %0d, expected %0d", p, value, served_model[p]));
    end

    // a count across 2^32, read through the slave
    pair = 7 * 4 + 3;
    dut.u_count.u_ram_count.u_ram.mem[pair] = 64'h0000_0000_0FFF_FFFF;
    served_model[pair] = 64'h0000_0000_FFFF_FFF0 + {60'd0, served_model[pair][3:0]};
    while (served_model[pair][3:0] != 4'd15) begin
      @(negedge clk);
      wait (dut.u_arb.phase == 4'd5);
      set_matching(16'h0080, '0, 32'h0000_C000);
      wait (dut.u_arb.phase == 4'd14);
    end
    set_matching('0, '0, '0);
    wait_cell_times(2);
    read_count(pair, value);
    check(value == 64'h0000_0000_FFFF_FFFF, $sformatf("count before 2^32: 0x%016h", value));
    @(negedge clk);
    wait (dut.u_arb.phase == 4'd5);
    set_matching(16'h0080, '0, 32'h0000_C000);
    wait (dut.u_arb.phase == 4'd14);
    set_matching('0, '0, '0);
    wait_cell_times(2);
    read_count(pair, value);
    check(value == 64'h0000_0001_0000_0000, $sformatf("count after 2^32: 0x%016h", value));

    // CNTH returns the high word of the last CNTL read of any counter
    read_ok(ADDR_CNTL + 16'(pair * 8), rdata);
    expect_read(ADDR_CNTL + 16'(5 * 8 + 4), 32'h0000_0001);

    // reads while the counter keeps moving lie between the bounds
    for (int k = 0; k < 12; k++) begin
      @(negedge clk);
      wait (dut.u_arb.phase == 4'd5);
      set_matching(16'h0080, '0, 32'h0000_C000);
      low_bound = served_model[pair];
      read_count(pair, value);
      check(value >= low_bound && value <= served_model[pair],
            $sformatf("moving count 0x%016h outside 0x%016h..0x%016h", value, low_bound, served_model[pair]));
    end
    set_matching('0, '0, '0);
    wait_cell_times(2);
    xbar_checking = 1'b0;

    // the last CNTL read before the core reset below captured a high word
    // of 1, which the core reset must not leave readable through CNTH
    expect_read(ADDR_CNTL + 16'(2 * 8 + 4), 32'h0000_0001);
    check(xbar_checks > 500, "crossbar selects hardly checked");

    // core reset alone while a transfer waits for a tile: ERROR, then
    // ERROR until ready, then the core's registers are back at reset
    dut.u_tile3.u_tile.accesses = 0;
    begin
      logic stalled_error;
      stalled_error = 1'b0;
      force dut.u_tile3.u_tile.valid_q = 1'b0;
      fork
        begin
          ahb_single(1'b0, ADDR_FLOW + 16'(13 * 256), '0, 3'd2, rdata, stalled_error);
        end
        begin
          wait (int'(dut.u_bank.state) == 3);
          repeat (20) @(posedge clk);
          reset_core(40);
        end
      join
      release dut.u_tile3.u_tile.valid_q;
      check(stalled_error, "transfer waiting at the core reset not refused");
    end
    ahb_single(1'b0, ADDR_ID, '0, 3'd2, rdata, error);
    check(error, "read right after the core reset not refused");
    wait_ready(ready_polls);
    expect_read(ADDR_INEN, 32'h0);
    expect_read(ADDR_CREDIT, 32'h0);
    expect_read(ADDR_CNTL + 16'(pair * 8 + 4), 32'h0000_0000);
    read_count(pair, value);
    check(value == 64'd0, "served count not cleared by the core reset");
    for (int p = 0; p < PORTS * PRIOS; p++) begin
      served_model[p] = 64'd0;
    end

    // slave reset alone after the request went out: the write still lands
    // and its late acknowledge is dropped. INEN differs from the late
    // answer, so a read that took that answer would show it.
    write_ok(ADDR_INEN, 32'h0000_00C3);
    force dut.u_tile1.u_tile.valid_q = 1'b0;
    fork
      begin
        ahb_single(1'b1, ADDR_FLOW + 16'(5 * 256 + 20 * 4), 32'h19, 3'd2, rdata, error);
      end
      begin
        wait (int'(dut.u_bank.state) == 3);
        @(posedge hclk);
        #(DRIVE_PS);
        hresetn = 1'b0;
        abort_master = 1'b1;
        repeat (8) @(posedge hclk);
        #(DRIVE_PS);
        hresetn = 1'b1;
        abort_master = 1'b0;
      end
    join
    drive_idle();
    release dut.u_tile1.u_tile.valid_q;

    // the synchronizer holds the slave in reset for two more cycles, and an
    // access in the first cycle after hresetn rises waits for it
    batch.delete();
    begin
      transfer_t item;
      item.write = 1'b0;
      item.addr = ADDR_INEN;
      item.wdata = '0;
      item.size = 3'd2;
      item.rdata = '1;
      item.error = 1'b1;
      item.waits = 0;
      batch.push_back(item);
    end
    held_cycles = 0;
    run_batch();
    check(held_cycles > 0, "the access after the slave reset did not start in the reset");
    check(!batch[0].error && batch[0].rdata == 32'h0000_00C3, "access in the first cycle after the slave reset");
    check(ahb_hreadyout && !ahb_hresp, "slave not idle after its reset");
    expect_read(ADDR_FLOW + 16'(5 * 256 + 20 * 4), 32'h19);
    expect_read(ADDR_INEN, 32'h0000_00C3);

    // served-count unit on its own
    test_count_unit();

    $display("%0d checks, %0d misses, %0d requests, %0d ERROR responses, %0d exact-cycle count reads",
             checks, errors, requests, error_responses, unit_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
