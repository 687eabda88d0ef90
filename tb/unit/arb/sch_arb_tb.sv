`timescale 1ps/1ps

module sch_arb_tb;
  import sch_pkg::*;

  localparam int PERIOD_PS = 1176;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          cell_start = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [ARB_CHAINS-1:0]         scan_in = '0;
  logic [ARB_CHAINS-1:0]         scan_out;
  logic [PORTS*PORTS-1:0]        req_valid = '0;
  logic [PORTS*PORTS*KEY_W-1:0]  req_key = '0;
  logic [PORTS*PORTS-1:0]        gnt_valid;
  logic [PORTS-1:0]              acc_valid = '0;
  logic [PORTS*4-1:0]            acc_output = '0;
  logic [PORTS-1:0]              egr_credit = '0;
  logic [PORTS-1:0]              match_valid;
  logic [PORTS*4-1:0]            match_input;
  logic [PORTS*2-1:0]            match_prio;
  logic                          cfg_valid = 1'b0;
  logic                          cfg_write = 1'b0;
  logic [3:0]                    cfg_output = '0;
  logic [CREDIT_W-1:0]           cfg_wdata = '0;
  logic                          cfg_ready;
  logic [CREDIT_W:0]             cfg_rdata;
  logic                          cfg_overflow_clear = 1'b0;
  logic                          cfg_overflow;

  sch_arb dut (.*);

  always #(PERIOD_PS/2) clk = ~clk;

  int errors = 0;
  int checks = 0;
  int match_count = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("MISS t=%0t %s", $time, what);
    end
  endtask

  // cell-time plan, filled by each test before run_cell
  bit               plan_valid [2][PORTS][PORTS];
  bit [KEY_W-1:0]   plan_key [2][PORTS][PORTS];
  bit [PORTS-1:0]   plan_credit [16];
  int               plan_clear_phase;
  int               random_pulse_percent = 0;

  // configuration accesses, issued in order
  typedef struct {
    bit      write;
    int      out;
    int      data;
    int      phase;
    int      hold;
    int      expect_rdata;
  } cfg_op_t;

  cfg_op_t cfg_queue [$];

  // reference state
  int          model_count [PORTS];
  bit          model_enable [PORTS];
  bit          model_overflow;
  bit          model_eligible [PORTS];
  bit [PORTS-1:0] model_pulse_q;
  bit          model_clear_q;
  bit [PORTS-1:0] driven_credit;
  bit          driven_clear;

  int          grant_expect [2][PORTS];
  bit [PORTS*PORTS-1:0] grant_vector [2];
  int          accept_expect [2][PORTS];
  bit          first_valid [PORTS];
  bit          cell_match_valid [PORTS];
  int          cell_match_input [PORTS];
  int          cell_match_prio [PORTS];
  bit          held_match_valid [PORTS];
  int          held_match_input [PORTS];
  int          held_match_prio [PORTS];

  // observed grants of the last cell, for directed checks
  int          grant_seen [2][PORTS];

  // configuration engine state
  bit          cfg_busy;
  longint      cfg_ready_due;
  longint      cfg_load_due;
  longint      cfg_release;
  cfg_op_t     cfg_current;
  int          cfg_gap;
  int          expected_rdata;

  longint      now = 0;
  int          phase = 15;

  task automatic model_edge();
    bit load_now;
    bit overflow_event;

    // values sampled at this edge come from the previous phase
    if (phase == 1) begin
      for (int o = 0; o < PORTS; o++) begin
        model_eligible[o] = model_enable[o] && model_count[o] >= 1;
      end
    end
    if (cfg_busy && now == cfg_ready_due) begin
      expected_rdata = {23'd0, model_enable[cfg_current.out], model_count[cfg_current.out][7:0]};
    end

    // counters
    load_now = cfg_busy && now == cfg_load_due && cfg_current.write;
    overflow_event = 1'b0;
    for (int o = 0; o < PORTS; o++) begin
      bit gain;
      bit debit;

      gain = model_pulse_q[o] && model_enable[o];
      debit = phase == 13 && cell_match_valid[o];
      if (load_now && cfg_current.out == o) begin
        model_count[o] = cfg_current.data;
        model_enable[o] = 1'b1;
      end else if (gain && !debit) begin
        if (model_count[o] == 255) begin
          overflow_event = 1'b1;
        end else begin
          model_count[o]++;
        end
      end else if (debit && !gain && model_count[o] > 0) begin
        model_count[o]--;
      end
    end
    if (overflow_event) begin
      model_overflow = 1'b1;
    end else if (model_clear_q) begin
      model_overflow = 1'b0;
    end

    model_pulse_q = driven_credit;
    model_clear_q = driven_clear;

    // match registers
    if (phase == 13) begin
      for (int o = 0; o < PORTS; o++) begin
        held_match_valid[o] = cell_match_valid[o];
        held_match_input[o] = cell_match_valid[o] ? cell_match_input[o] : 0;
        held_match_prio[o] = cell_match_valid[o] ? cell_match_prio[o] : 0;
      end
    end
  endtask

  task automatic check_outputs();
    int grant_set;

    checks++;
    if (cfg_overflow !== model_overflow) begin
      fail($sformatf("overflow %b, expected %b", cfg_overflow, model_overflow));
    end
    for (int o = 0; o < PORTS; o++) begin
      if (match_valid[o] !== held_match_valid[o]
          || match_input[o*4 +: 4] !== 4'(held_match_input[o])
          || match_prio[o*2 +: 2] !== 2'(held_match_prio[o])) begin
        fail($sformatf("match of output %0d is %b/%0d/%0d, expected %b/%0d/%0d", o,
                       match_valid[o], match_input[o*4 +: 4], match_prio[o*2 +: 2],
                       held_match_valid[o], held_match_input[o], held_match_prio[o]));
      end
    end

    // grants hold from edge 3 to edge 9 and from edge 9 to the next edge 3
    grant_set = (phase >= 3 && phase < 9) ? 0 : 1;
    if (gnt_valid !== grant_vector[grant_set]) begin
      fail($sformatf("grants in phase %0d differ from iteration %0d", phase, grant_set + 1));
    end
    if (phase == 3 || phase == 9) begin
      for (int o = 0; o < PORTS; o++) begin
        grant_seen[grant_set][o] = -1;
        for (int i = 0; i < PORTS; i++) begin
          if (gnt_valid[i*PORTS + o] === 1'b1) begin
            grant_seen[grant_set][o] = i;
          end
        end
      end
    end

    if (cfg_busy && now == cfg_ready_due) begin
      if (cfg_ready !== 1'b1) begin
        fail("cfg_ready missing");
      end
      if (!cfg_current.write && cfg_rdata !== 9'(expected_rdata)) begin
        fail($sformatf("read of output %0d gave %h, expected %h", cfg_current.out, cfg_rdata, expected_rdata));
      end
      if (!cfg_current.write && cfg_current.expect_rdata >= 0 && cfg_rdata !== 9'(cfg_current.expect_rdata)) begin
        fail($sformatf("read of output %0d gave %h, test expects %h", cfg_current.out, cfg_rdata,
                       cfg_current.expect_rdata));
      end
    end else if (cfg_ready !== 1'b0) begin
      fail("cfg_ready out of turn");
    end
  endtask

  // the reference grant: least key, ties to the lower input
  task automatic expect_grants(int iteration);
    grant_vector[iteration] = '0;
    for (int o = 0; o < PORTS; o++) begin
      int best;

      best = -1;
      if (model_eligible[o] && !(iteration == 1 && first_valid[o])) begin
        for (int i = 0; i < PORTS; i++) begin
          if (plan_valid[iteration][i][o] && !(iteration == 1 && input_matched(i))) begin
            if (best < 0 || plan_key[iteration][i][o] < plan_key[iteration][best][o]) begin
              best = i;
            end
          end
        end
      end
      grant_expect[iteration][o] = best;
      if (best >= 0) begin
        grant_vector[iteration][best*PORTS + o] = 1'b1;
      end
    end
  endtask

  function automatic bit input_matched(int i);
    return accept_expect[0][i] >= 0;
  endfunction

  // the tile's accept: least granted key, ties to the lower output
  task automatic drive_accepts(int iteration);
    for (int i = 0; i < PORTS; i++) begin
      int best;

      best = -1;
      for (int o = 0; o < PORTS; o++) begin
        if (grant_expect[iteration][o] == i) begin
          if (best < 0 || plan_key[iteration][i][o] < plan_key[iteration][i][best]) begin
            best = o;
          end
        end
      end
      accept_expect[iteration][i] = best;
      acc_valid[i] = best >= 0;
      acc_output[i*4 +: 4] = best >= 0 ? 4'(best) : 4'($urandom);
      if (best >= 0) begin
        match_count++;
        cell_match_valid[best] = 1'b1;
        cell_match_input[best] = i;
        cell_match_prio[best] = int'(plan_key[iteration][i][best][KEY_W-1 -: 2]);
        if (iteration == 0) begin
          first_valid[best] = 1'b1;
        end
      end
    end
  endtask

  // requests as the tile sends them, with random keys behind invalid bits
  task automatic drive_requests(int iteration);
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        bit valid;

        valid = plan_valid[iteration][i][o] && !(iteration == 1 && input_matched(i));
        req_valid[i*PORTS + o] = valid;
        req_key[(i*PORTS + o)*KEY_W +: KEY_W] = valid ? plan_key[iteration][i][o] : KEY_W'($urandom);
      end
    end
  endtask

  task automatic drive_credits();
    bit [PORTS-1:0] pulses;

    pulses = plan_credit[phase];
    for (int o = 0; o < PORTS; o++) begin
      if ($urandom_range(99) < random_pulse_percent) begin
        pulses[o] = 1'b1;
      end
    end
    egr_credit = pulses;
    driven_credit = pulses;
    cfg_overflow_clear = phase == plan_clear_phase;
    driven_clear = cfg_overflow_clear;
  endtask

  task automatic drive_cfg();
    if (cfg_busy) begin
      if (now == cfg_ready_due) begin
        cfg_release = now + longint'(cfg_current.hold);
      end
      if (now >= cfg_ready_due && now >= cfg_release) begin
        cfg_valid = 1'b0;
        cfg_busy = 1'b0;
        cfg_gap = 1;
      end
      return;
    end
    if (cfg_gap > 0) begin
      cfg_gap--;
      return;
    end
    if (cfg_queue.size() == 0) begin
      return;
    end
    if (cfg_queue[0].phase >= 0 && cfg_queue[0].phase != phase) begin
      return;
    end
    cfg_current = cfg_queue.pop_front();
    cfg_busy = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = cfg_current.write;
    cfg_output = 4'(cfg_current.out);
    cfg_wdata = 8'(cfg_current.data);
    cfg_ready_due = now + 2;
    cfg_load_due = now + 2;
    cfg_release = now + 2;
  endtask

  // the cell engine runs once a cycle, and tests wait for the end of a cell
  event cell_done;
  event tick_done;
  bit   engine_on = 1'b0;

  always @(negedge clk) begin
    if (engine_on) begin
      if (phase == 15) begin
        for (int o = 0; o < PORTS; o++) begin
          cell_match_valid[o] = 1'b0;
          first_valid[o] = 1'b0;
        end
        for (int i = 0; i < PORTS; i++) begin
          accept_expect[0][i] = -1;
          accept_expect[1][i] = -1;
        end
      end
      now++;
      phase = (phase + 1) % 16;
      model_edge();
      check_outputs();
      case (phase)
        0: drive_requests(0);
        1: expect_grants(0);
        5: drive_accepts(0);
        6: drive_requests(1);
        7: expect_grants(1);
        11: drive_accepts(1);
        default: ;
      endcase
      cell_start = phase == 15;
      drive_credits();
      drive_cfg();
      ->tick_done;
      if (phase == 15) begin
        ->cell_done;
      end
    end
  end

  task automatic run_cell();
    @(cell_done);
  endtask

  // called in a cycle with rst_n high for two cycles or more
  task automatic start_cells();
    cell_start = 1'b1;
    phase = 15;
    @(posedge clk);
    engine_on = 1'b1;
  endtask

  task automatic model_reset();
    for (int o = 0; o < PORTS; o++) begin
      model_count[o] = 0;
      model_enable[o] = 1'b0;
      model_eligible[o] = 1'b0;
      held_match_valid[o] = 1'b0;
      held_match_input[o] = 0;
      held_match_prio[o] = 0;
      cell_match_valid[o] = 1'b0;
      first_valid[o] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      grant_vector[n] = '0;
    end
    model_overflow = 1'b0;
    model_pulse_q = '0;
    model_clear_q = 1'b0;
    cfg_busy = 1'b0;
    cfg_gap = 0;
  endtask

  task automatic clear_plan();
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++) begin
          plan_valid[n][i][o] = 1'b0;
          plan_key[n][i][o] = '0;
        end
      end
    end
    for (int p = 0; p < 16; p++) begin
      plan_credit[p] = '0;
    end
    plan_clear_phase = -1;
  endtask

  function automatic bit [KEY_W-1:0] make_key(int prio, int rank);
    return {2'(prio), (KEY_W-2)'(rank)};
  endfunction

  task automatic request(int iteration, int i, int o, int prio, int rank);
    plan_valid[iteration][i][o] = 1'b1;
    plan_key[iteration][i][o] = make_key(prio, rank);
  endtask

  task automatic request_both(int i, int o, int prio, int rank);
    request(0, i, o, prio, rank);
    request(1, i, o, prio, rank);
  endtask

  task automatic cfg_write_credit(int out, int data, int phase_at = -1, int hold = 0);
    cfg_op_t op;

    op.write = 1'b1;
    op.out = out;
    op.data = data;
    op.phase = phase_at;
    op.hold = hold;
    op.expect_rdata = -1;
    cfg_queue.push_back(op);
  endtask

  task automatic cfg_read_credit(int out, int expect_rdata = -1, int phase_at = -1);
    cfg_op_t op;

    op.write = 1'b0;
    op.out = out;
    op.data = 0;
    op.phase = phase_at;
    op.hold = 0;
    op.expect_rdata = expect_rdata;
    cfg_queue.push_back(op);
  endtask

  task automatic run_until_cfg_done();
    while (cfg_queue.size() != 0 || cfg_busy) begin
      run_cell();
    end
  endtask

  task automatic expect_match(string name, int o, bit valid, int i = 0, int prio = 0);
    if (match_valid[o] !== valid || (valid && (match_input[o*4 +: 4] !== 4'(i) || match_prio[o*2 +: 2] !== 2'(prio)))) begin
      fail($sformatf("%s: output %0d matched %b/%0d/%0d, test expects %b/%0d/%0d", name, o,
                     match_valid[o], match_input[o*4 +: 4], match_prio[o*2 +: 2], valid, i, prio));
    end
  endtask

  task automatic expect_grant(string name, int iteration, int o, int i);
    if (grant_seen[iteration][o] != i) begin
      fail($sformatf("%s: iteration %0d granted output %0d to %0d, test expects %0d", name, iteration + 1,
                     o, grant_seen[iteration][o], i));
    end
  endtask

  // tests
  task automatic test_credit_load();
    for (int o = 0; o < 15; o++) begin
      cfg_write_credit(o, 100);
    end
    cfg_read_credit(15, 'h000);
    cfg_read_credit(3, 'h164);
    clear_plan();
    run_until_cfg_done();
  endtask

  task automatic test_least_key();
    clear_plan();
    request_both(3, 0, 1, 40);
    request_both(5, 0, 1, 40);
    request_both(9, 0, 1, 40);
    request_both(4, 1, 2, 7);
    request_both(12, 1, 2, 7);
    request_both(13, 1, 2, 8);
    request_both(1, 2, 0, 900);
    request_both(2, 2, 0, 900);
    request_both(6, 3, 3, 0);
    request_both(7, 3, 1, 1000);
    request_both(8, 4, 1, 10);
    request_both(15, 4, 0, 1010);
    run_cell();
    expect_grant("ties across groups", 0, 0, 3);
    expect_grant("ties in stage 2", 0, 1, 4);
    expect_grant("ties in stage 1", 0, 2, 1);
    expect_grant("priority over rank", 0, 3, 7);
    expect_grant("priority over rank", 0, 4, 15);
    expect_match("least key", 0, 1'b1, 3, 1);
    expect_match("least key", 1, 1'b1, 4, 2);
    expect_match("least key", 2, 1'b1, 1, 0);
    expect_match("least key", 3, 1'b1, 7, 1);
    expect_match("least key", 4, 1'b1, 15, 0);
  endtask

  task automatic test_second_iteration();
    clear_plan();
    request_both(0, 1, 2, 5);
    request_both(2, 1, 2, 6);
    request(1, 2, 2, 3, 9);
    request_both(4, 5, 1, 3);
    request_both(4, 6, 1, 2);
    request_both(8, 5, 2, 50);
    run_cell();
    expect_grant("iteration 1", 0, 1, 0);
    expect_grant("iteration 1", 0, 5, 4);
    expect_grant("iteration 1", 0, 6, 4);
    expect_grant("accepted output masked", 1, 1, -1);
    expect_grant("iteration 2", 1, 2, 2);
    expect_grant("granted, not accepted", 1, 5, 8);
    expect_grant("accepted output masked", 1, 6, -1);
    expect_match("iteration 1", 1, 1'b1, 0, 2);
    expect_match("iteration 1", 6, 1'b1, 4, 1);
    expect_match("iteration 2", 2, 1'b1, 2, 3);
    expect_match("iteration 2", 5, 1'b1, 8, 2);
    expect_match("unmatched", 0, 1'b0);
  endtask

  task automatic test_eligibility();
    clear_plan();
    cfg_write_credit(4, 0);
    cfg_write_credit(5, 1);
    cfg_write_credit(6, 3);
    run_until_cfg_done();

    clear_plan();
    request_both(0, 4, 0, 1);
    request_both(1, 5, 0, 1);
    request_both(2, 15, 0, 1);
    plan_credit[3][15] = 1'b1;
    run_cell();
    expect_grant("credits at 0", 0, 4, -1);
    expect_grant("credits at 1", 0, 5, 1);
    expect_grant("never loaded", 0, 15, -1);
    expect_match("credits at 0", 4, 1'b0);
    expect_match("credits at 1", 5, 1'b1, 1, 0);

    // the debit leaves output 5 at 0
    run_cell();
    expect_grant("debited to 0", 0, 5, -1);
    cfg_read_credit(5, 'h100);
    cfg_read_credit(15, 'h000);

    // a pulse in phase 14 counts for the next cell time
    plan_credit[14][5] = 1'b1;
    run_cell();
    expect_grant("pulse in phase 14 not yet", 0, 5, -1);
    plan_credit[14][5] = 1'b0;
    run_cell();
    expect_grant("pulse in phase 14", 0, 5, 1);

    // a pulse in phase 15 counts one cell time later
    plan_credit[15][5] = 1'b1;
    run_cell();
    expect_grant("debited again", 0, 5, -1);
    plan_credit[15][5] = 1'b0;
    run_cell();
    expect_grant("pulse in phase 15 too late", 0, 5, -1);
    run_cell();
    expect_grant("pulse in phase 15", 0, 5, 1);
    clear_plan();
    run_until_cfg_done();
    cfg_read_credit(5, 'h100);
    run_until_cfg_done();
  endtask

  task automatic test_debit_with_pulse();
    clear_plan();
    request_both(3, 6, 1, 1);
    plan_credit[11][6] = 1'b1;
    run_cell();
    expect_match("debit with pulse", 6, 1'b1, 3, 1);
    clear_plan();
    cfg_read_credit(6, 'h103);
    run_until_cfg_done();

    // a load at edge 13 wins over the debit
    cfg_write_credit(6, 9, 11);
    request_both(3, 6, 1, 1);
    run_cell();
    clear_plan();
    cfg_read_credit(6, 'h109);
    run_until_cfg_done();
  endtask

  task automatic test_saturation();
    clear_plan();
    cfg_write_credit(7, 253);
    run_until_cfg_done();
    plan_credit[2][7] = 1'b1;
    plan_credit[3][7] = 1'b1;
    run_cell();
    if (cfg_overflow !== 1'b0) begin
      fail("overflow at 255");
    end
    clear_plan();
    plan_credit[4][7] = 1'b1;
    run_cell();
    if (cfg_overflow !== 1'b1) begin
      fail("no overflow above 255");
    end
    clear_plan();
    cfg_read_credit(7, 'h1ff);
    run_until_cfg_done();

    // the clear is lost against a new overflow at the same edge
    plan_credit[6][7] = 1'b1;
    plan_clear_phase = 6;
    run_cell();
    if (cfg_overflow !== 1'b1) begin
      fail("overflow cleared by a clear that met a new overflow");
    end
    clear_plan();
    plan_clear_phase = 2;
    run_cell();
    if (cfg_overflow !== 1'b0) begin
      fail("overflow not cleared");
    end

    // a pulse that meets the debit at 255 is no overflow
    clear_plan();
    request_both(9, 7, 0, 0);
    plan_credit[11][7] = 1'b1;
    run_cell();
    expect_match("at 255", 7, 1'b1, 9, 0);
    clear_plan();
    cfg_read_credit(7, 'h1ff);
    run_until_cfg_done();
    if (cfg_overflow !== 1'b0) begin
      fail("overflow from a pulse that met a debit");
    end
  endtask

  task automatic test_load_with_pulse();
    clear_plan();
    cfg_write_credit(8, 20, 4);
    plan_credit[4][8] = 1'b1;
    run_until_cfg_done();
    clear_plan();
    cfg_read_credit(8, 'h114);
    run_until_cfg_done();

    // one access per rising cfg_valid, however long it is held
    cfg_write_credit(9, 10, 2, 6);
    plan_credit[5][9] = 1'b1;
    plan_credit[7][9] = 1'b1;
    run_cell();
    clear_plan();
    run_cell();
    cfg_read_credit(9, 'h10c);
    run_until_cfg_done();
  endtask

  // a load of 0 after edge 1 leaves a matched output at 0, with no wrap
  task automatic test_debit_at_zero();
    clear_plan();
    cfg_write_credit(10, 1);
    run_until_cfg_done();
    cfg_write_credit(10, 0, 3);
    request_both(11, 10, 2, 3);
    run_cell();
    expect_match("credit loaded 0 after eligibility", 10, 1'b1, 11, 2);
    clear_plan();
    cfg_read_credit(10, 'h100);
    cfg_write_credit(10, 100);
    run_until_cfg_done();
  endtask

  // reset in mid-traffic, between the iteration-1 accepts and edge 13
  task automatic test_reset_mid_traffic();
    clear_plan();
    request_both(0, 0, 1, 1);
    request_both(1, 1, 1, 1);
    request_both(2, 2, 1, 1);
    run_cell();
    while (phase != 9) begin
      @(tick_done);
    end
    engine_on = 1'b0;
    rst_n = 1'b0;
    cell_start = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    repeat (2) @(negedge clk);
    start_cells();

    // the first cells after reset match nothing, credits are disabled
    cfg_write_credit(0, 5);
    run_cell();
    for (int o = 0; o < PORTS; o++) begin
      expect_match("after reset", o, 1'b0);
    end
    cfg_read_credit(1, 'h000);
    for (int o = 0; o < PORTS; o++) begin
      cfg_write_credit(o, 100);
    end
    run_until_cfg_done();
    run_cell();
    expect_match("after reset and load", 0, 1'b1, 0, 1);
    expect_match("after reset and load", 1, 1'b1, 1, 1);
  endtask

  task automatic test_random(int cells);
    for (int o = 0; o < PORTS; o++) begin
      cfg_write_credit(o, $urandom_range(3));
    end
    clear_plan();
    run_until_cfg_done();
    random_pulse_percent = 3;
    for (int n = 0; n < cells; n++) begin
      clear_plan();
      for (int i = 0; i < PORTS; i++) begin
        int density;

        density = $urandom_range(60);
        for (int o = 0; o < PORTS; o++) begin
          if ($urandom_range(99) < density) begin
            request_both(i, o, $urandom_range(3), $urandom_range(3));
          end
        end
      end
      if (n % 5 == 0) begin
        cfg_read_credit($urandom_range(15));
      end
      if (n % 17 == 3) begin
        cfg_write_credit($urandom_range(15), $urandom_range(2));
      end
      run_cell();
    end
    random_pulse_percent = 0;
    clear_plan();
    run_until_cfg_done();
  endtask

  initial begin
    for (int o = 0; o < PORTS; o++) begin
      held_match_valid[o] = 1'b0;
      held_match_input[o] = 0;
      held_match_prio[o] = 0;
    end
    for (int n = 0; n < 2; n++) begin
      grant_vector[n] = '0;
    end
    clear_plan();

    // reset, then the first cell start
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    start_cells();

    test_credit_load();
    test_least_key();
    test_second_iteration();
    test_eligibility();
    test_debit_with_pulse();
    test_saturation();
    test_load_with_pulse();
    test_debit_at_zero();
    test_reset_mid_traffic();
    test_random(80);

    if (scan_out !== '0) begin
      fail("scan_out not tied low");
    end
    $display("%0d cycles, %0d checks, %0d matches, %0d misses", now, checks, match_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD_PS * 20000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
