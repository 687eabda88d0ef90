module tile_tb;
  import sch_pkg::*;

  localparam int M = 1 << TS_W;
  localparam int INPUTS = TILE_INPUTS;

  // dut
  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          cell_start;
  logic                          scan_en;
  logic                          test_mode;
  logic [TILE_CHAINS-1:0]        scan_in;
  logic [TILE_CHAINS-1:0]        scan_out;
  logic [INPUTS-1:0]             enq_valid;
  logic [INPUTS*ENQ_W-1:0]       enq_data;
  logic [INPUTS-1:0]             enq_ready;
  logic [INPUTS-1:0]             deq_valid;
  logic [INPUTS*DEQ_W-1:0]       deq_data;
  logic [INPUTS-1:0]             deq_ready;
  logic [TILE_REQS-1:0]          req_valid;
  logic [TILE_REQS*KEY_W-1:0]    req_key;
  logic [TILE_REQS-1:0]          gnt_valid;
  logic [INPUTS-1:0]             acc_valid;
  logic [INPUTS*4-1:0]           acc_output;
  logic [TILE_REQS-1:0]          ft_req_valid_in;
  logic [TILE_REQS*KEY_W-1:0]    ft_req_key_in;
  logic [INPUTS-1:0]             ft_acc_valid_in;
  logic [INPUTS*4-1:0]           ft_acc_output_in;
  logic [TILE_REQS-1:0]          ft_req_valid_out;
  logic [TILE_REQS*KEY_W-1:0]    ft_req_key_out;
  logic [INPUTS-1:0]             ft_acc_valid_out;
  logic [INPUTS*4-1:0]           ft_acc_output_out;
  logic [TILE_REQS-1:0]          ft_gnt_valid_in;
  logic [TILE_REQS-1:0]          ft_gnt_valid_out;
  logic                          cfg_valid;
  logic                          cfg_write;
  logic [1:0]                    cfg_input;
  logic [5:0]                    cfg_flow;
  logic [CFG_FLOW_W-1:0]         cfg_wdata;
  logic                          cfg_ready;
  logic                          cfg_error;
  logic [CFG_FLOW_RDATA_W-1:0]   cfg_rdata;
  logic [INPUTS-1:0]             cfg_input_enable;
  logic                          cfg_init_done;

  sch_tile dut (.*);

  always #5 clk = ~clk;

  // model of the queues, as the specification states them
  int unsigned flow_port   [INPUTS][64];
  int unsigned flow_prio   [INPUTS][64];
  bit          flow_active [INPUTS][64];
  int unsigned flow_stamp  [INPUTS][64];
  int unsigned fifo        [INPUTS][64][$];
  int unsigned list        [INPUTS][16][4][$];
  bit          nom_valid   [INPUTS][16];
  int unsigned nom_flow    [INPUTS][16];
  int unsigned nom_prio    [INPUTS][16];
  int unsigned nom_stamp   [INPUTS][16];
  bit          nom_aged    [INPUTS][16];
  int unsigned used        [INPUTS];
  int unsigned used_next   [INPUTS];

  // cell-time state
  int          cycle;
  int          phase;
  int          phase_next;
  int          cell_time;
  int unsigned ct;
  bit          reserved    [INPUTS];
  bit          enabled     [INPUTS];
  bit          enable_next [INPUTS];
  bit          enable_ask  [INPUTS];
  bit          seen_valid  [INPUTS][16];
  int unsigned seen_key    [INPUTS][16];
  int unsigned snap_flow   [INPUTS][16];
  int unsigned snap_prio   [INPUTS][16];
  bit          granted     [INPUTS][16];
  bit          matched     [INPUTS];
  int          match_round [INPUTS];
  int unsigned match_port  [INPUTS];
  bit          taken       [INPUTS];
  bit          offer       [INPUTS];
  int unsigned offer_flow  [INPUTS];
  bit          replaced    [INPUTS][16];
  bit          enqueued    [INPUTS][64];

  // ingress managers
  bit          buffer_full      [INPUTS];
  bit          buffer_full_next [INPUTS];
  int unsigned buffer_flow      [INPUTS];
  int unsigned buffer_desc      [INPUTS];
  int unsigned taken_flow       [INPUTS];
  int unsigned taken_desc       [INPUTS];
  int unsigned desc_serial;
  bit          init_done_now;
  bit          init_done_prev;
  bit          sent             [INPUTS];
  bit          reset_seen;
  int          reset_held;

  // configuration accesses, one at a time
  bit          cfg_busy;
  bit          cfg_served;
  bit          cfg_expect_error;
  int unsigned cfg_expect_rdata;
  int unsigned cfg_queue_word [$];

  // scenario knobs
  int          enqueue_percent [INPUTS];
  int          ready_percent   [INPUTS];
  int          grant_percent;
  int unsigned flows_of_input  [INPUTS][$];
  bit          running;
  int          start_wait;

  // results
  int          errors;
  int          count_case [4];
  int          count_none;
  int          count_higher;
  int          count_offer;
  int          count_shadow;
  int          count_aged;
  int          count_full;
  int          count_refused;
  int          count_written;
  int          count_same_cell;
  int          count_round2;
  int          count_deq;
  int          count_walk;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d cell_time %0d phase %0d: %s", cycle, cell_time, phase, text);
    end
  endfunction

  function automatic int unsigned rank_of(int i, int o);
    int unsigned age;
    age = (ct - nom_stamp[i][o]) % M;
    return nom_aged[i][o] ? 0 : M - 1 - age;
  endfunction

  function automatic int unsigned key_of(int i, int o);
    return (nom_prio[i][o] << TS_W) | rank_of(i, o);
  endfunction

  // head of the highest-priority non-empty list of (i, o)
  function automatic void best_list(int i, int o, output bit found, output int unsigned flow);
    found = 1'b0;
    flow = 0;
    for (int p = 3; p >= 0; p--) begin
      if (list[i][o][p].size() > 0) begin
        found = 1'b1;
        flow = list[i][o][p][0];
      end
    end
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < INPUTS; i++) begin
      for (int f = 0; f < 64; f++) begin
        flow_port[i][f] = 0;
        flow_prio[i][f] = 0;
        flow_active[i][f] = 1'b0;
        flow_stamp[i][f] = 0;
        fifo[i][f].delete();
      end
      for (int o = 0; o < 16; o++) begin
        for (int p = 0; p < 4; p++) begin
          list[i][o][p].delete();
        end
        nom_valid[i][o] = 1'b0;
        nom_aged[i][o] = 1'b0;
        granted[i][o] = 1'b0;
      end
      used[i] = 0;
      used_next[i] = 0;
      buffer_full[i] = 1'b0;
      buffer_full_next[i] = 1'b0;
      taken[i] = 1'b0;
      matched[i] = 1'b0;
      offer[i] = 1'b0;
      reserved[i] = 1'b0;
    end
    cfg_busy = 1'b0;
    cfg_served = 1'b0;
    cfg_queue_word.delete();
  endfunction

  // nominee consistency: always the head of the best list
  function automatic void check_nominees();
    bit found;
    int unsigned flow;
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < 16; o++) begin
        best_list(i, o, found, flow);
        if (found != nom_valid[i][o] || (found && flow != nom_flow[i][o])) begin
          fail($sformatf("model nominee of input %0d output %0d is not the head of its best list", i, o));
        end
      end
    end
  endfunction

  function automatic void queue_cfg(bit write, int i, int flow, int unsigned port, int unsigned prio);
    cfg_queue_word.push_back((write << 20) | (i << 16) | (flow << 8) | (prio << 4) | port);
  endfunction

  function automatic void configure_flow(int i, int flow, int unsigned port, int unsigned prio);
    queue_cfg(1'b1, i, flow, port, prio);
    flows_of_input[i].push_back(flow);
  endfunction

  // requests, against the model at the loads of edges 0 and 6
  task automatic check_requests(bit second);
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < 16; o++) begin
        bit          want;
        logic        valid;
        logic [KEY_W-1:0] key;
        want = nom_valid[i][o] && enabled[i] && reserved[i] && !(second && matched[i]);
        valid = req_valid[i*16 + o];
        key = req_key[(i*16 + o)*KEY_W +: KEY_W];
        if (valid !== want) begin
          fail($sformatf("req_valid input %0d output %0d is %0d, model %0d", i, o, valid, want));
        end
        if (nom_valid[i][o] && key !== key_of(i, o)) begin
          fail($sformatf("req_key input %0d output %0d is %h, model %h", i, o, key, key_of(i, o)));
        end
        if (valid && nom_aged[i][o]) begin
          count_aged++;
        end
        seen_valid[i][o] = valid;
        seen_key[i][o] = key;
      end
    end
  endtask

  // the arbiter's part: least key per output among the requests, ties to the lower input
  task automatic drive_grants(bit second);
    gnt_valid = '0;
    for (int o = 0; o < 16; o++) begin
      int  best;
      bit  out_taken;
      out_taken = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (second && matched[i] && match_port[i] == o) begin
          out_taken = 1'b1;
        end
      end
      best = -1;
      if (!out_taken && $urandom_range(99) < grant_percent) begin
        for (int i = 0; i < INPUTS; i++) begin
          if (seen_valid[i][o] && (best < 0 || seen_key[i][o] < seen_key[best][o])) begin
            best = i;
          end
        end
      end
      if (best >= 0) begin
        gnt_valid[best*16 + o] = 1'b1;
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      for (int o = 0; o < 16; o++) begin
        granted[i][o] = gnt_valid[i*16 + o];
      end
    end
  endtask

  task automatic check_accepts(int round);
    for (int i = 0; i < INPUTS; i++) begin
      int best;
      best = -1;
      for (int o = 0; o < 16; o++) begin
        if (granted[i][o] && (best < 0 || seen_key[i][o] < seen_key[i][best])) begin
          best = o;
        end
      end
      if (acc_valid[i] !== (best >= 0)) begin
        fail($sformatf("acc_valid input %0d is %0d, model %0d", i, acc_valid[i], best >= 0));
      end else if (best >= 0 && acc_output[i*4 +: 4] !== best) begin
        fail($sformatf("acc_output input %0d is %0d, model %0d", i, acc_output[i*4 +: 4], best));
      end
      if (best >= 0 && !matched[i]) begin
        matched[i] = 1'b1;
        match_round[i] = round;
        match_port[i] = best;
      end
    end
  endtask

  // enqueue taken at edge 0, with its activation
  task automatic model_enqueue(int i);
    int unsigned e;
    int unsigned port;
    int unsigned prio;
    e = taken_flow[i];
    port = flow_port[i][e];
    prio = flow_prio[i][e];
    fifo[i][e].push_back(taken_desc[i]);
    enqueued[i][e] = 1'b1;
    if (!flow_active[i][e]) begin
      bit was_empty;
      was_empty = list[i][port][prio].size() == 0;
      flow_active[i][e] = 1'b1;
      flow_stamp[i][e] = ct;
      list[i][port][prio].push_back(e);
      if (was_empty && (!nom_valid[i][port] || prio < nom_prio[i][port])) begin
        offer[i] = 1'b1;
        offer_flow[i] = e;
      end
    end
  endtask

  // nominee write of an activation at edge 7
  task automatic model_offer(int i);
    int unsigned e;
    int unsigned port;
    e = offer_flow[i];
    port = flow_port[i][e];
    replaced[i][port] = nom_valid[i][port];
    nom_valid[i][port] = 1'b1;
    nom_flow[i][port] = e;
    nom_prio[i][port] = flow_prio[i][e];
    nom_stamp[i][port] = ct;
    nom_aged[i][port] = 1'b0;
    count_offer++;
    offer[i] = 1'b0;
  endtask

  // dequeue and refresh of a matched input
  task automatic model_refresh(int i);
    int unsigned o;
    int unsigned f;
    int unsigned p;
    int unsigned desc;
    bit          last;
    bit          alone;
    bit          higher;
    bit          found;
    int unsigned head;
    int unsigned word;
    o = match_port[i];
    f = snap_flow[i][o];
    p = flow_prio[i][f];
    if (p != snap_prio[i][o] || list[i][o][p].size() == 0 || list[i][o][p][0] != f) begin
      fail($sformatf("model: served flow %0d of input %0d is not at the head of its list", f, i));
    end
    desc = fifo[i][f].pop_front();
    last = fifo[i][f].size() == 0;
    alone = list[i][o][p].size() == 1;
    void'(list[i][o][p].pop_front());
    if (!last) begin
      list[i][o][p].push_back(f);
      flow_stamp[i][f] = ct;
    end else begin
      flow_active[i][f] = 1'b0;
    end
    count_case[{last, alone}]++;
    if (match_round[i] == 2 && replaced[i][o]) begin
      count_shadow++;
    end
    if (enqueued[i][f]) begin
      count_same_cell++;
    end
    if (match_round[i] == 2) begin
      count_round2++;
    end
    higher = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (q < p && list[i][o][q].size() > 0) begin
        higher = 1'b1;
      end
    end
    if (higher) begin
      count_higher++;
    end else begin
      best_list(i, o, found, head);
      nom_valid[i][o] = found;
      nom_aged[i][o] = 1'b0;
      if (found) begin
        nom_flow[i][o] = head;
        nom_prio[i][o] = flow_prio[i][head];
        nom_stamp[i][o] = flow_stamp[i][head];
      end else begin
        count_none++;
      end
    end
    word = (o << 22) | (desc << 1) | last;
    if (deq_valid[i] !== 1'b1) begin
      fail($sformatf("no dequeue word on input %0d", i));
    end else if (deq_data[i*DEQ_W +: DEQ_W] !== word) begin
      fail($sformatf("deq_data input %0d is %h, model %h", i, deq_data[i*DEQ_W +: DEQ_W], word));
    end
    count_deq++;
  endtask

  // configuration access at edge 7
  task automatic model_cfg();
    int unsigned word;
    int          i;
    int          f;
    bit          write;
    word = cfg_queue_word[0];
    write = word[20];
    i = int'(word[17:16]);
    f = int'(word[13:8]);
    cfg_expect_rdata = (flow_active[i][f] << 8) | (flow_prio[i][f] << 4) | flow_port[i][f];
    cfg_expect_error = write && flow_active[i][f];
    if (write && !flow_active[i][f]) begin
      flow_port[i][f] = word[3:0];
      flow_prio[i][f] = word[5:4];
      count_written++;
    end
    if (cfg_expect_error) begin
      count_refused++;
    end
    cfg_served = 1'b1;
  endtask

  // one clock cycle, stepped at the falling edge
  task automatic tick();
    @(negedge clk);
    cycle++;
    phase = phase_next;
    for (int i = 0; i < INPUTS; i++) begin
      buffer_full[i] = buffer_full_next[i];
      used[i] = used_next[i];
    end

    init_done_prev = init_done_now;
    init_done_now = cfg_init_done;

    // every cycle
    if (reset_seen && $isunknown({enq_ready, deq_valid, req_valid, acc_valid, cfg_ready, cfg_init_done})) begin
      fail("a control output is unknown after the reset");
    end
    reset_held = rst_n ? 0 : reset_held + 1;
    reset_seen = reset_seen || reset_held >= 3;
    for (int i = 0; i < INPUTS; i++) begin
      bit ready_model;
      ready_model = !buffer_full[i] && init_done_prev && used[i] < 256;
      if (rst_n && enq_ready[i] !== ready_model) begin
        fail($sformatf("enq_ready input %0d is %0d, model %0d", i, enq_ready[i], ready_model));
      end
      if (reset_seen && phase != 14 && deq_valid[i] !== 1'b0) begin
        fail($sformatf("deq_valid input %0d outside phase 14", i));
      end
      if (used[i] == 256) begin
        count_full++;
      end
    end
    if (reset_seen && cfg_ready !== 1'b0 && !(phase == 9 && cfg_served)) begin
      fail("cfg_ready outside its slot");
    end
    if (reset_seen && !init_done_prev && init_done_now) begin
      count_walk++;
    end

    // cell-time events
    case (phase)
      0: begin
        cell_time++;
        ct = cell_time % M;
        for (int i = 0; i < INPUTS; i++) begin
          enabled[i] = enable_next[i];
        end
        check_requests(1'b0);
        for (int i = 0; i < INPUTS; i++) begin
          cfg_input_enable[i] = enable_ask[i];
          enable_next[i] = enable_ask[i];
          matched[i] = 1'b0;
          for (int o = 0; o < 16; o++) begin
            replaced[i][o] = 1'b0;
            snap_flow[i][o] = nom_flow[i][o];
            snap_prio[i][o] = nom_prio[i][o];
            if (nom_valid[i][o] && (ct - nom_stamp[i][o]) % M == M - 1) begin
              nom_aged[i][o] = 1'b1;
            end
          end
          for (int f = 0; f < 64; f++) begin
            enqueued[i][f] = 1'b0;
          end
        end
        if (!cfg_busy && cfg_queue_word.size() > 0) begin
          int unsigned word;
          word = cfg_queue_word[0];
          cfg_valid = 1'b1;
          cfg_write = word[20];
          cfg_input = word[17:16];
          cfg_flow = word[13:8];
          cfg_wdata = {word[5:4], word[3:0]};
          cfg_busy = 1'b1;
          cfg_served = 1'b0;
        end
      end
      3: drive_grants(1'b0);
      4: gnt_valid = '0;
      5: begin
        check_accepts(1);
        for (int i = 0; i < INPUTS; i++) begin
          if (taken[i]) begin
            model_enqueue(i);
            taken[i] = 1'b0;
          end
        end
      end
      6: begin
        check_requests(1'b1);
        for (int i = 0; i < INPUTS; i++) begin
          if (offer[i]) begin
            model_offer(i);
          end
        end
      end
      7: begin
        if (cfg_busy && !cfg_served && init_done_prev) begin
          model_cfg();
        end
      end
      9: begin
        if (cfg_served) begin
          if (cfg_ready !== 1'b1) begin
            fail("no cfg_ready at edge 9");
          end else if (cfg_rdata !== cfg_expect_rdata || cfg_error !== cfg_expect_error) begin
            fail($sformatf("cfg answer %h error %0d, model %h error %0d", cfg_rdata, cfg_error, cfg_expect_rdata, cfg_expect_error));
          end
          cfg_valid = 1'b0;
          cfg_busy = 1'b0;
          cfg_served = 1'b0;
          void'(cfg_queue_word.pop_front());
        end
        drive_grants(1'b1);
      end
      10: gnt_valid = '0;
      11: check_accepts(2);
      13: begin
        for (int i = 0; i < INPUTS; i++) begin
          if (matched[i]) begin
            used_next[i] = used[i] - 1;
          end
        end
      end
      14: begin
        for (int i = 0; i < INPUTS; i++) begin
          if (matched[i]) begin
            model_refresh(i);
          end
        end
        check_nominees();
      end
      15: begin
        for (int i = 0; i < INPUTS; i++) begin
          bit reserve;
          reserve = $urandom_range(99) < ready_percent[i];
          deq_ready[i] = reserve;
          reserved[i] = reserve;
          if (buffer_full[i]) begin
            taken[i] = 1'b1;
            taken_flow[i] = buffer_flow[i];
            taken_desc[i] = buffer_desc[i];
            buffer_full_next[i] = 1'b0;
            used_next[i] = used[i] + 1;
          end
        end
      end
      default: ;
    endcase

    // sequencer
    cell_start = 1'b0;
    if (phase >= 0) begin
      phase_next = (phase + 1) % 16;
      cell_start = phase == 15;
    end else if (running) begin
      start_wait--;
      if (start_wait == 0) begin
        cell_start = 1'b1;
        phase_next = 0;
        cell_time = -1;
      end
    end

    // managers: a word transfers when valid meets ready
    for (int i = 0; i < INPUTS; i++) begin
      if (sent[i]) begin
        enq_valid[i] = 1'b0;
        sent[i] = 1'b0;
      end
      if (!enq_valid[i] && flows_of_input[i].size() > 0 && $urandom_range(99) < enqueue_percent[i]) begin
        int unsigned f;
        f = flows_of_input[i][$urandom_range(flows_of_input[i].size() - 1)];
        desc_serial = (desc_serial * 1103515245 + 12345) & 32'h001f_ffff;
        enq_valid[i] = 1'b1;
        enq_data[i*ENQ_W +: ENQ_W] = {f[5:0], desc_serial[DESC_W-1:0]};
      end
      if (enq_valid[i] && enq_ready[i]) begin
        sent[i] = 1'b1;
        buffer_full_next[i] = 1'b1;
        buffer_flow[i] = enq_data[i*ENQ_W + DESC_W +: 6];
        buffer_desc[i] = enq_data[i*ENQ_W +: DESC_W];
      end
    end
  endtask

  task automatic run_cells(int cells);
    repeat (cells * 16) begin
      tick();
    end
  endtask

  // reset of the core, held for the specification's length
  task automatic core_reset(int length);
    rst_n = 1'b0;
    enq_valid = '0;
    cfg_valid = 1'b0;
    gnt_valid = '0;
    for (int i = 0; i < INPUTS; i++) begin
      sent[i] = 1'b0;
    end
    deq_ready = '0;
    running = 1'b0;
    phase_next = -1;
    repeat (length) begin
      tick();
    end
    model_reset();
    rst_n = 1'b1;
    running = 1'b1;
    start_wait = 16;
  endtask

  task automatic check_walk();
    int waited;
    waited = 0;
    while (!cfg_init_done) begin
      if (enq_ready != '0) begin
        fail("enq_ready high during the initialization walk");
      end
      tick();
      waited++;
    end
    if (waited != 65) begin
      fail($sformatf("walk ended %0d cycles after the reset, expected 65", waited));
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cell_start = 1'b0;
    enq_valid = '0;
    enq_data = '0;
    deq_ready = '0;
    gnt_valid = '0;
    ft_req_valid_in = '0;
    ft_req_key_in = '0;
    ft_acc_valid_in = '0;
    ft_acc_output_in = '0;
    ft_gnt_valid_in = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_input = '0;
    cfg_flow = '0;
    cfg_wdata = '0;
    cfg_input_enable = '1;
    for (int i = 0; i < INPUTS; i++) begin
      enable_next[i] = 1'b1;
      enable_ask[i] = 1'b1;
      sent[i] = 1'b0;
      enabled[i] = 1'b1;
      enqueue_percent[i] = 0;
      ready_percent[i] = 0;
    end
    grant_percent = 70;
    desc_serial = 1;
    cycle = 0;
    phase_next = -1;
    init_done_now = 1'b0;
    init_done_prev = 1'b0;
    reset_seen = 1'b0;
    reset_held = 0;

    // initialization walk, with a configuration read waiting behind it
    core_reset(32);
    queue_cfg(1'b0, 0, 5, 0, 0);
    check_walk();

    // flows: several per list on outputs 0 to 3 of input 0, and a spread on input 1
    for (int f = 0; f < 24; f++) begin
      configure_flow(0, f, f % 4, (f / 4) % 4);
    end
    for (int f = 0; f < 16; f++) begin
      configure_flow(1, 32 + f, (f * 5) % 16, f % 3);
    end
    run_cells(45);
    for (int f = 0; f < 24; f++) begin
      queue_cfg(1'b0, 0, f, 0, 0);
    end
    run_cells(26);

    // traffic on inputs 0 and 1
    enqueue_percent[0] = 40;
    enqueue_percent[1] = 30;
    ready_percent[0] = 85;
    ready_percent[1] = 85;
    ready_percent[2] = 50;
    run_cells(700);

    // input 1 holds its reservation back: descriptors fill and its nominees age past M - 1
    ready_percent[1] = 0;
    enqueue_percent[1] = 100;
    grant_percent = 50;
    run_cells(1100);
    ready_percent[1] = 90;
    enqueue_percent[1] = 20;
    run_cells(300);

    // refused and accepted writes, input 0 disabled for a while
    for (int f = 0; f < 24; f++) begin
      queue_cfg(1'b1, 0, f, f % 4, (f / 4) % 4);
    end
    enable_ask[0] = 1'b0;
    run_cells(30);
    enable_ask[0] = 1'b1;
    run_cells(200);

    // core reset in mid-traffic, then the walk again
    core_reset(32);
    for (int i = 0; i < INPUTS; i++) begin
      flows_of_input[i].delete();
    end
    check_walk();
    for (int f = 0; f < 8; f++) begin
      configure_flow(0, f, 3, f % 2);
    end
    run_cells(20);
    run_cells(100);

    $display("cases a %0d b %0d c %0d d %0d (none left %0d), higher list kept %0d, activations %0d",
             count_case[0], count_case[1], count_case[2], count_case[3], count_none, count_higher, count_offer);
    $display("iteration-2 matches %0d, of them after a replaced nominee %0d, enqueue to a served flow %0d",
             count_round2, count_shadow, count_same_cell);
    $display("aged requests %0d, cycles with all descriptors in use %0d, writes %0d, refused %0d, dequeues %0d, walks %0d",
             count_aged, count_full, count_written, count_refused, count_deq, count_walk);
    if (count_case[0] == 0 || count_case[1] == 0 || count_case[2] == 0 || count_case[3] == 0) begin
      fail("a refresh case was not reached");
    end
    if (count_none == 0 || count_higher == 0 || count_offer == 0 || count_shadow == 0 || count_same_cell == 0) begin
      fail("a nominee case was not reached");
    end
    if (count_aged == 0 || count_full == 0 || count_refused == 0 || count_written == 0 || count_walk != 2) begin
      fail("an aging, allocation, configuration or walk case was not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
