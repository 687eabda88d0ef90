`timescale 1ns/1ps

module sch_trace_tb;
  import sch_pkg::*;

  localparam int QUIET_CELLS = 32;
  localparam int SATURATED_OUTPUT = 15;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic running = 1'b1;

  // the run ends when the clocks stop, which prints nothing after END
  initial while (running) #0.588 clk = ~clk;
  initial while (running) #2.0 hclk = ~hclk;

  logic [PORTS-1:0]       enq_valid = '0;
  logic [PORTS*ENQ_W-1:0] enq_data = '0;
  logic [PORTS-1:0]       enq_ready;
  logic [PORTS-1:0]       deq_valid;
  logic [PORTS*DEQ_W-1:0] deq_data;
  logic [PORTS-1:0]       deq_ready = '0;
  logic [PORTS-1:0]       egr_credit = '0;
  logic [PORTS*5-1:0]     xbar_sel;

  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = '0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]  scan_in = '0;
  logic [TOP_CHAINS-1:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  sch_top dut (.*);

  // settings

  int unsigned seed = 1;
  int traffic_cells = 3000;
  int flows_per_input = 16;
  longint cycle_limit;

  // configuration takes up to 3200 cell times and the drain up to 300
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cells=%d", traffic_cells));
    void'($value$plusargs("flows=%d", flows_per_input));
    if (flows_per_input < 1 || flows_per_input > FLOWS) flows_per_input = 16;
    cycle_limit = 64'(16 * (traffic_cells + 6000));
    void'($value$plusargs("cycles=%d", cycle_limit));
  end

  // xorshift generator, the same sequence in every simulator

  logic [63:0] random_state;

  function automatic int unsigned pick(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % range);
  endfunction

  // cycle count and arbiter phase

  longint cycle = 0;
  int cell_time = -1;
  int phase = -1;
  logic start_seen = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // AHB-Lite master

  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, address, data, rdata, error);
    if (error) $display("ERROR write to 0x%h refused", address);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, '0, data, error);
    if (error) $display("ERROR read of 0x%h refused", address);
  endtask

  // flows and credits

  int flow_number [PORTS][FLOWS];
  int flow_output [PORTS][FLOWS];
  int flow_priority [PORTS][FLOWS];
  int credit_load [PORTS];

  task automatic configure();
    logic [31:0] rdata;
    logic error;
    int credit_choices [8] = '{1, 2, 4, 8, 12, 16, 32, 64};

    forever begin
      ahb_access(1'b0, 16'h0004, '0, rdata, error);
      if (!error && rdata[0]) break;
    end

    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < flows_per_input; k++) begin
        flow_number[i][k] = (k * 37 + i) % FLOWS;
        flow_output[i][k] = pick(3) == 0 ? int'(pick(4)) : int'(pick(PORTS));
        flow_priority[i][k] = pick(PRIOS);
        register_write(16'h1000 + 16'(i * 256 + flow_number[i][k] * 4),
                       32'(flow_priority[i][k] * 16 + flow_output[i][k]));
        $display("STIM %0d FLOW %0d %0d %0d %0d", cycle, i, flow_number[i][k],
                 flow_output[i][k], flow_priority[i][k]);
      end
    end

    for (int o = 0; o < PORTS; o++) begin
      credit_load[o] = o == SATURATED_OUTPUT ? 250 : credit_choices[pick(8)];
      register_write(16'h0040 + 16'(o * 4), 32'(credit_load[o]));
      $display("STIM %0d CREDIT %0d %0d", cycle, o, credit_load[o]);
    end

    register_write(16'h000C, 32'hFFFF);
    $display("STIM %0d INEN %h", cycle, 16'hFFFF);
  endtask

  // traffic state

  logic traffic = 1'b0;
  logic draining = 1'b0;
  int quiet_from = -1;
  int traffic_start_cell = 0;
  int last_match_cell = -1;
  int match_total = 0;

  logic [PORTS*PORTS*KEY_W-1:0] first_keys;
  logic [PORTS*PORTS*KEY_W-1:0] second_keys;

  logic [PORTS-1:0] word_pending = '0;
  int word_count [PORTS];
  int word_gap [PORTS];
  logic [PORTS-1:0] transferred = '0;
  int ready_hold [PORTS];
  logic [PORTS-1:0] ready_previous = '0;

  longint credit_due [PORTS][$];

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      word_count[i] = 0;
      word_gap[i] = 0;
      ready_hold[i] = 0;
    end
  end

  task automatic print_matches(input int iteration, input logic [PORTS*PORTS*KEY_W-1:0] keys);
    logic [3:0] output_number;
    logic [KEY_W-1:0] key;
    for (int i = 0; i < PORTS; i++) begin
      if (dut.u_arb.acc_valid[i]) begin
        output_number = dut.u_arb.acc_output[i*4 +: 4];
        key = keys[(i*PORTS + int'(output_number))*KEY_W +: KEY_W];
        $display("MATCH %0d %0d %0d %0d %h %0d", cell_time, iteration, i, output_number, key,
                 iteration == 1 ? 5 : 11);
        last_match_cell = cell_time;
        match_total++;
      end
    end
  endtask

  // a word now and then comes late, so transfers fall in every phase
  task automatic drive_enqueue();
    logic [5:0] flow;
    logic [DESC_W-1:0] descriptor;
    for (int i = 0; i < PORTS; i++) begin
      if (word_gap[i] > 0) word_gap[i]--;
      if (traffic && !word_pending[i] && word_gap[i] == 0) begin
        flow = 6'(flow_number[i][pick(flows_per_input)]);
        descriptor = {i[3:0], 17'(word_count[i])};
        word_count[i]++;
        enq_data[i*ENQ_W +: ENQ_W] = {flow, descriptor};
        word_pending[i] = 1'b1;
      end
      enq_valid[i] = word_pending[i];
      if (word_pending[i] && enq_ready[i]) begin
        $display("STIM %0d ENQ %0d %0d %h", cycle, i, enq_data[i*ENQ_W+DESC_W +: 6],
                 enq_data[i*ENQ_W +: DESC_W]);
        word_pending[i] = 1'b0;
        if (pick(4) == 0) word_gap[i] = 1 + pick(24);
      end
    end
  endtask

  // a manager may lower its reservation only in the cycle after a transfer
  task automatic drive_deq_ready();
    for (int i = 0; i < PORTS; i++) begin
      if (!traffic) begin
        deq_ready[i] = 1'b0;
      end else if (!deq_ready[i]) begin
        if (ready_hold[i] > 0) ready_hold[i]--;
        if (ready_hold[i] == 0) deq_ready[i] = 1'b1;
      end else if (transferred[i] && pick(8) == 0) begin
        deq_ready[i] = 1'b0;
        ready_hold[i] = 1 + pick(32);
      end
      transferred[i] = deq_valid[i] && deq_ready[i];
      if (deq_valid[i] && !deq_ready[i]) $display("ERROR cycle %0d: dequeue offered to input %0d without reservation", cycle, i);
    end
    if (deq_ready != ready_previous) $display("STIM %0d DEQRDY %h", cycle, deq_ready);
    ready_previous = deq_ready;
  endtask

  task automatic print_dequeues();
    logic [DEQ_W-1:0] word;
    for (int i = 0; i < PORTS; i++) begin
      if (deq_valid[i]) begin
        word = deq_data[i*DEQ_W +: DEQ_W];
        $display("DEQ %0d %0d %0d %0d %h %0d", cell_time, phase, i, word[25:22], word[21:1], word[0]);
      end
    end
  endtask

  // credits come back after a random delay, in order, one pulse a cycle
  task automatic drive_credits();
    longint due;
    if (traffic && !draining && phase == 8) begin
      for (int o = 0; o < PORTS; o++) begin
        if (xbar_sel[o*5 + 4]) begin
          due = cycle + 20 + 64'(pick(130));
          if (credit_due[o].size() > 0 && credit_due[o][$] >= due) due = credit_due[o][$] + 1;
          credit_due[o].push_back(due);
        end
      end
      if (cell_time % 40 == 0) begin
        due = cycle + 1 + 64'(pick(10));
        if (credit_due[SATURATED_OUTPUT].size() > 0 && credit_due[SATURATED_OUTPUT][$] >= due)
          due = credit_due[SATURATED_OUTPUT][$] + 1;
        credit_due[SATURATED_OUTPUT].push_back(due);
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      egr_credit[o] = 1'b0;
      if (draining) begin
        credit_due[o].delete();
      end else if (credit_due[o].size() > 0 && credit_due[o][0] <= cycle) begin
        egr_credit[o] = 1'b1;
        void'(credit_due[o].pop_front());
      end
    end
    if (egr_credit != 0) $display("STIM %0d EGR %h", cycle, egr_credit);
  endtask

  // per-cycle sampling and drive, in the middle of the cycle

  always @(negedge clk) begin
    if (start_seen) begin
      cell_time = cell_time + 1;
      phase = 0;
      $display("STIM %0d CELL %0d", cycle, cell_time);
    end else if (cell_time >= 0) begin
      phase = phase + 1;
    end
    start_seen = dut.u_arb.cell_start;

    if (cell_time >= 0) begin
      if (phase == 0) first_keys = dut.u_arb.req_key;
      if (phase == 6) second_keys = dut.u_arb.req_key;
      if (phase == 5) print_matches(1, first_keys);
      if (phase == 11) print_matches(2, second_keys);
    end

    print_dequeues();
    drive_enqueue();
    drive_deq_ready();
    drive_credits();

    if (cycle > cycle_limit) begin
      $display("ERROR cycle limit %0d reached at cell %0d", cycle_limit, cell_time);
      running = 1'b0;
    end
  end

  // sequence

  initial begin
    logic [31:0] low;
    logic [31:0] high;

    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int k = 0; k < 8; k++) void'(pick(2));
    $display("INFO seed %0d, %0d traffic cells, %0d flows per input", seed, traffic_cells, flows_per_input);

    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    configure();

    @(negedge clk);
    traffic = 1'b1;
    traffic_start_cell = cell_time;

    wait (cell_time >= traffic_start_cell + traffic_cells);
    @(negedge clk);
    draining = 1'b1;
    $display("INFO draining credits from cell %0d, %0d matches", cell_time, match_total);

    wait (cell_time >= last_match_cell + QUIET_CELLS);
    quiet_from = last_match_cell;
    $display("INFO last match in cell %0d", quiet_from);

    for (int o = 0; o < PORTS; o++) begin
      for (int p = 0; p < PRIOS; p++) begin
        register_read(16'h2000 + 16'(8 * (4 * o + p)), low);
        register_read(16'h2004 + 16'(8 * (4 * o + p)), high);
        $display("COUNT %0d %0d %0d", o, p, {high, low});
      end
    end

    // the counts stand only if nothing matched while they were read
    repeat (16 * QUIET_CELLS) @(negedge clk);
    if (last_match_cell != quiet_from) $display("ERROR match in cell %0d after the counters were read", last_match_cell);

    wait (phase == 15);
    $display("STIM %0d END", cycle);
    running = 1'b0;
  end

endmodule
