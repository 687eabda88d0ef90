module sch_tb;

  localparam int PORTS = 16;
  localparam int FLOWS = 64;
  localparam int ENQ_W = 27;
  localparam int DEQ_W = 26;
  localparam int CHAINS = 12;
  localparam real HCLK_NS = 4.0;
  localparam int NEVER = 32'h7fff_ffff;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_INEN = 16'h000c;
  localparam logic [15:0] REG_CTIME = 16'h0010;
  localparam logic [15:0] REG_CREDIT = 16'h0040;
  localparam logic [15:0] REG_FLOW = 16'h1000;
  localparam logic [15:0] REG_COUNT = 16'h2000;
  localparam logic [31:0] ID_BASE = 32'h5343_4800;

  localparam int KIND_NONE = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_CONTROL = 3;
  localparam int KIND_INEN = 4;
  localparam int KIND_CTIME = 5;
  localparam int KIND_CREDIT = 6;
  localparam int KIND_FLOW = 7;
  localparam int KIND_CNTL = 8;
  localparam int KIND_CNTH = 9;

  // expected responses
  localparam int EXP_AUTO = 0;
  localparam int EXP_OKAY = 1;
  localparam int EXP_ERROR = 2;
  localparam int EXP_ANY = 3;

  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_NOT_READY = 1;
  localparam int CORE_READY = 2;

  localparam int DEQ_HIGH = 0;
  localparam int DEQ_RANDOM = 1;
  localparam int DEQ_LOW = 2;

  // wait states of a counter read: 1 hclk to raise the request, 3 clk to synchronize it, 2 clk of register
  // decode, the counter unit's 3 cycles, 1 clk to raise the acknowledge, 3 hclk to synchronize it and 1 to
  // answer, plus the return to zero of the previous handshake (1 hclk, 3 clk, 1 clk, 3 hclk): 9 hclk and
  // 13 clk, 51.3 ns, under 13 hclk cycles. The bound adds 3 cycles for the phase of the two clocks.
  localparam int COUNT_READ_WAIT_BOUND = 16;
  localparam int HANG_WAIT = 200;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real  clk_ns = 1.176;
  real  core_reset_ns = 37.632;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
      clk_ns = 1.176;
    end
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  // the fabric clock starts off the core clock's grid and drifts against it
  initial begin
    #0.37;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // design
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
  logic [3:0]             ahb_hprot = 4'b0011;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [CHAINS-1:0]      scan_in = '0;
  logic [CHAINS-1:0]      scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // cycle count and error report
  int    cycle = 0;
  int    hcycle = 0;
  int    errors = 0;
  string test_name = "workload";
  logic  judge = 1'b0;
  logic  judge_fabric = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("BENCH ERROR at %0t ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int range);
    int unsigned value;
    value = next_random(state);
    return (range <= 1) ? 0 : int'(value % range);
  endfunction

  int unsigned rng_test = 32'h1234_5678;
  int unsigned rng_enq = 32'h9e37_79b9;
  int unsigned rng_deq = 32'h85eb_ca6b;
  int unsigned rng_egr = 32'hc2b2_ae35;

  // port checkers
  int   xbar_errors;
  int   ahb_errors;
  logic xb_locked;
  int   xb_phase;

  sch_tb_xbar_check u_xbar_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .judge    (judge),
    .cycle    (cycle),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data (deq_data),
    .xbar_sel (xbar_sel),
    .errors   (xbar_errors),
    .locked   (xb_locked),
    .phase    (xb_phase)
  );

  sch_tb_ahb_check u_ahb_check (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .judge    (judge_fabric),
    .hsel     (ahb_hsel),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .haddr    (ahb_haddr),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata),
    .errors   (ahb_errors)
  );

  // queue model

  int unsigned q_seq [PORTS*FLOWS][$];
  int          q_cycle [PORTS*FLOWS][$];
  int          q_taken [PORTS*FLOWS];
  logic        f_active [PORTS*FLOWS];
  int          f_act_cycle [PORTS*FLOWS];
  logic        f_fresh [PORTS*FLOWS];
  int          f_ts [PORTS*FLOWS];
  int          nominee_written [PORTS*PORTS];
  logic [3:0]  f_out [PORTS*FLOWS];
  logic [1:0]  f_prio [PORTS*FLOWS];
  int          f_idle_cycle [PORTS*FLOWS];
  logic        flow_busy [PORTS*FLOWS];
  int          pend_flow [PORTS][$];
  int          pend_cycle [PORTS][$];
  int          service_list [PORTS*64][$];
  int          outstanding [PORTS];
  int          last_enq_cell [PORTS];

  // configuration model
  logic [3:0]  cfg_out [PORTS*FLOWS];
  logic [1:0]  cfg_prio [PORTS*FLOWS];
  logic        cfg_known [PORTS*FLOWS];
  logic [15:0] inen = '0;
  logic        inen_known = 1'b1;
  int          inen_off_since [PORTS];
  int          inen_busy_from = -1;
  int          inen_busy_until = -1;

  // served counts
  longint unsigned count_model [64];
  logic            cnth_known = 1'b0;

  // credit model, as a range [lo, hi] of the counter after each edge
  int   cr_lo [PORTS];
  int   cr_hi [PORTS];
  int   cr_en [PORTS];
  int   cr_hist_lo [PORTS][32];
  int   cr_hist_hi [PORTS][32];
  int   cr_hist_en [PORTS][32];
  int   cr_load_pending [PORTS];
  logic cr_land_known [PORTS];
  int   cr_land_edge [PORTS];
  int   cr_land_value [PORTS];
  logic cr_window [PORTS];
  int   cr_save_lo [PORTS];
  int   cr_save_hi [PORTS];
  int   cr_save_en [PORTS];
  int   cr_win_pulses [PORTS];
  int   cr_win_debits [PORTS];
  int   cr_watch [PORTS];
  int   cr_watch_min [PORTS];
  int   cr_watch_max [PORTS];
  int   cr_watch_en_min [PORTS];
  int   cr_watch_en_max [PORTS];
  int   cr_event_output [$];
  int   cr_event_value [$];
  logic cr_event_ok [$];
  logic ovf_must = 1'b0;
  logic ovf_may = 1'b0;
  int   ovf_clear_pending = 0;
  logic ovf_may_in_clear = 1'b0;
  logic [PORTS-1:0] pulse_seen [4];

  // egress credit return
  logic egr_on = 1'b0;
  int   egr_min [PORTS];
  int   egr_max [PORTS];
  int   egr_due [PORTS][256];
  int   egr_pending [PORTS];

  // dequeue statistics
  int out_deq_count [PORTS];
  int out_deq_input [PORTS];
  int out_deq_cycle [PORTS];
  int out_order [PORTS][$];
  logic order_on = 1'b0;
  int in_deq_count [PORTS];
  int deq_total = 0;

  // core state as seen from the fabric
  int  core_state = CORE_UNKNOWN;
  int  reset_gen = 0;
  real core_fall_time = 0.0;
  int  core_release_cycle = 0;
  int  ts_w = 0;
  int  ts_range = 1024;

  function automatic int flow_index(input int i, input int f);
    return i * FLOWS + f;
  endfunction

  function automatic void model_reset();
    for (int k = 0; k < PORTS * FLOWS; k++) begin
      q_seq[k].delete();
      q_cycle[k].delete();
      q_taken[k] = 0;
      f_active[k] = 1'b0;
      f_act_cycle[k] = 0;
      f_fresh[k] = 1'b0;
      f_ts[k] = 0;
      f_idle_cycle[k] = cycle;
      cfg_out[k] = '0;
      cfg_prio[k] = '0;
      cfg_known[k] = 1'b1;
    end
    for (int i = 0; i < PORTS; i++) begin
      pend_flow[i].delete();
      pend_cycle[i].delete();
      outstanding[i] = 0;
      last_enq_cell[i] = -1;
      inen_off_since[i] = cycle;
    end
    for (int l = 0; l < PORTS * 64; l++) begin
      service_list[l].delete();
    end
    for (int c = 0; c < 64; c++) begin
      count_model[c] = 0;
    end
    for (int n = 0; n < PORTS * PORTS; n++) begin
      nominee_written[n] = 0;
    end
    inen_busy_from = -1;
    inen_busy_until = -1;
    inen = '0;
    inen_known = 1'b1;
    cnth_known = 1'b0;
  endfunction

  function automatic int cell_of(input int at);
    int first_edge;
    first_edge = (xb_phase + 15) % 16;
    return (at + 16 - first_edge) / 16;
  endfunction

  // cell times counted by the bench from the edge 0 that follows each dequeue cycle; only differences matter
  logic        my_locked = 1'b0;
  int          my_phase = 0;
  logic [PORTS-1:0] ready_seen [32];

  function automatic int edge0_cell(input int edge0);
    return (edge0 - (my_phase + 15) % 16) / 16;
  endfunction

  function automatic int taken_cell(input int at);
    return (at + 16 - (my_phase + 15) % 16) / 16;
  endfunction

  function automatic int wrap_range(input int value);
    return ((value % ts_range) + ts_range) % ts_range;
  endfunction

  function automatic int best_priority(input int i, input int o);
    for (int p = 0; p < 4; p++) begin
      if (service_list[i * 64 + o * 4 + p].size() > 0) return p;
    end
    return -1;
  endfunction

  function automatic void model_enqueue(input int i, input logic [26:0] word);
    int f;
    int k;
    int cell_number;
    int in_use;
    f = word[26:21];
    k = flow_index(i, f);
    // a descriptor freed by a dequeue seen at this same edge may already be taken again
    in_use = outstanding[i];
    if (deq_valid[i] === 1'b1 && deq_ready[i] === 1'b1) in_use = in_use - 1;
    if (in_use >= 256) begin
      fail($sformatf("input %0d: enqueue taken with all 256 descriptors in use", i));
    end
    if (xb_locked) begin
      cell_number = cell_of(cycle - 1);
      if (cell_number == last_enq_cell[i]) begin
        fail($sformatf("input %0d: two enqueue words in one cell time", i));
      end
      last_enq_cell[i] = cell_number;
    end
    q_seq[k].push_back(word[14:0]);
    q_cycle[k].push_back(cycle);
    pend_flow[i].push_back(f);
    pend_cycle[i].push_back(cycle);
    outstanding[i] = outstanding[i] + 1;
  endfunction

  // enqueue words taken by the pipeline at an edge 0 up to the given cycle activate their flows
  function automatic void apply_enqueues(input int i, input int upto);
    int f;
    int k;
    int at;
    int best;
    while (pend_flow[i].size() > 0 && pend_cycle[i][0] <= upto) begin
      f = pend_flow[i].pop_front();
      at = pend_cycle[i].pop_front();
      k = flow_index(i, f);
      if (!f_active[k]) begin
        best = best_priority(i, cfg_out[k]);
        f_active[k] = 1'b1;
        f_fresh[k] = 1'b1;
        f_act_cycle[k] = at;
        f_out[k] = cfg_out[k];
        f_prio[k] = cfg_prio[k];
        f_ts[k] = taken_cell(at);
        if (service_list[i * 64 + cfg_out[k] * 4 + cfg_prio[k]].size() == 0 && (best < 0 || cfg_prio[k] < best)) begin
          nominee_written[i * PORTS + cfg_out[k]] = f_ts[k];
        end
        service_list[i * 64 + cfg_out[k] * 4 + cfg_prio[k]].push_back(f);
      end
      q_taken[k] = q_taken[k] + 1;
    end
  endfunction

  function automatic void remove_from_list(input int list, input int f);
    for (int n = 0; n < service_list[list].size(); n++) begin
      if (service_list[list][n] == f) begin
        service_list[list].delete(n);
        return;
      end
    end
  endfunction

  function automatic void model_dequeue(input int i, input logic [25:0] word);
    int         o;
    int         f;
    int         k;
    int         p;
    int         list;
    int         found;
    logic       last_expected;
    logic [14:0] seq;

    o = word[25:22];
    f = word[21:16];
    seq = word[15:1];
    k = flow_index(i, f);
    apply_enqueues(i, cycle - 16);

    if (q_seq[k].size() == 0) begin
      fail($sformatf("input %0d: dequeue of descriptor %h of flow %0d, which holds none", i, word[21:1], f));
      return;
    end
    if (q_seq[k][0] != seq) begin
      found = -1;
      for (int n = 0; n < q_seq[k].size(); n++) begin
        if (q_seq[k][n] == seq) found = n;
      end
      fail($sformatf("input %0d flow %0d: descriptor %h dequeued, %h expected (position %0d)",
                     i, f, seq, q_seq[k][0], found));
      if (found < 0) return;
      for (int n = 0; n < found; n++) begin
        void'(q_seq[k].pop_front());
        void'(q_cycle[k].pop_front());
        q_taken[k] = q_taken[k] - 1;
        outstanding[i] = outstanding[i] - 1;
      end
    end
    if (q_taken[k] <= 0 || !f_active[k]) begin
      fail($sformatf("input %0d flow %0d: descriptor %h dequeued before the enqueue pipeline took it", i, f, seq));
      apply_enqueues(i, cycle);
    end
    if (inen_off_since[i] != NEVER && inen_off_since[i] + 32 <= cycle) begin
      fail($sformatf("input %0d: matched while disabled in INEN since cycle %0d", i, inen_off_since[i]));
    end
    if (o != f_out[k]) begin
      fail($sformatf("input %0d flow %0d: dequeue word names output %0d, the flow's output is %0d", i, f, o, f_out[k]));
    end
    p = f_prio[k];
    if (f_fresh[k] && cycle - f_act_cycle[k] < 32) begin
      fail($sformatf("input %0d flow %0d: served in the cell time of its activation", i, f));
    end
    f_fresh[k] = 1'b0;

    list = i * 64 + f_out[k] * 4 + p;
    if (service_list[list].size() == 0 || service_list[list][0] != f) begin
      fail($sformatf("input %0d flow %0d: served out of its service list's order (head %0d)",
                     i, f, (service_list[list].size() > 0) ? service_list[list][0] : -1));
      remove_from_list(list, f);
    end else begin
      void'(service_list[list].pop_front());
    end

    for (int g = 0; g < FLOWS; g++) begin
      int kg;
      kg = flow_index(i, g);
      if (f_active[kg] && f_out[kg] == f_out[k] && f_prio[kg] < p && f_act_cycle[kg] + 32 <= cycle) begin
        fail($sformatf("input %0d: flow %0d of priority %0d served while flow %0d of priority %0d waits for output %0d",
                       i, f, p, g, f_prio[kg], o));
      end
    end

    void'(q_seq[k].pop_front());
    void'(q_cycle[k].pop_front());
    q_taken[k] = q_taken[k] - 1;
    outstanding[i] = outstanding[i] - 1;
    last_expected = (q_taken[k] == 0);
    if (word[0] !== last_expected) begin
      fail($sformatf("input %0d flow %0d: last bit %b, expected %b", i, f, word[0], last_expected));
    end
    nominee_written[i * PORTS + f_out[k]] = edge0_cell(cycle - 15);
    if (last_expected) begin
      f_active[k] = 1'b0;
      f_idle_cycle[k] = cycle;
    end else begin
      f_ts[k] = edge0_cell(cycle - 15);
      service_list[list].push_back(f);
    end

    count_model[f_out[k] * 4 + p] = count_model[f_out[k] * 4 + p] + 1;
  endfunction

  // ingress managers

  logic [26:0] enq_queue [PORTS][$];
  logic        gen_on [PORTS];
  int          gen_cap [PORTS];
  int          gen_flows [PORTS][$];
  int          seq_next [PORTS];

  function automatic logic [26:0] make_word(input int i, input int f);
    logic [26:0] word;
    word = {f[5:0], f[5:0], seq_next[i][14:0]};
    seq_next[i] = seq_next[i] + 1;
    return word;
  endfunction

  function automatic void push_enqueue(input int i, input int f);
    enq_queue[i].push_back(make_word(i, f));
  endfunction

  always @(posedge clk) begin
    int f;
    for (int i = 0; i < PORTS; i++) begin
      if (enq_valid[i] && enq_ready[i] === 1'b1) begin
        model_enqueue(i, enq_queue[i][0]);
        void'(enq_queue[i].pop_front());
      end
      if (enq_queue[i].size() == 0 && gen_on[i] && gen_flows[i].size() > 0 && outstanding[i] < gen_cap[i]) begin
        f = gen_flows[i][pick(rng_enq, gen_flows[i].size())];
        if (!flow_busy[flow_index(i, f)]) begin
          push_enqueue(i, f);
        end
      end
      enq_valid[i] <= enq_queue[i].size() > 0;
      if (enq_queue[i].size() > 0) begin
        enq_data[ENQ_W*i +: ENQ_W] <= enq_queue[i][0];
      end
    end
  end

  int deq_mode [PORTS];
  int deq_low_percent [PORTS];
  int deq_low_max [PORTS];
  int deq_low_left [PORTS];

  // a manager lowers deq_ready only in the cycle after a transfer
  always @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (deq_ready[i]) begin
        if (deq_valid[i] === 1'b1) begin
          if (deq_mode[i] == DEQ_LOW) begin
            deq_ready[i] <= 1'b0;
          end else if (deq_mode[i] == DEQ_RANDOM && pick(rng_deq, 100) < deq_low_percent[i]) begin
            deq_ready[i] <= 1'b0;
            deq_low_left[i] = pick(rng_deq, deq_low_max[i] + 1);
          end
        end
      end else if (deq_mode[i] == DEQ_HIGH) begin
        deq_ready[i] <= 1'b1;
      end else if (deq_mode[i] == DEQ_RANDOM) begin
        if (deq_low_left[i] > 0) begin
          deq_low_left[i] = deq_low_left[i] - 1;
        end else begin
          deq_ready[i] <= 1'b1;
        end
      end
    end
  end

  // dequeues, credits, egress and served counts

  function automatic void credit_reset();
    for (int o = 0; o < PORTS; o++) begin
      cr_lo[o] = 0;
      cr_hi[o] = 0;
      cr_en[o] = 0;
      cr_window[o] = 1'b0;
    end
    ovf_must = 1'b0;
    ovf_may = 1'b0;
  endfunction

  // one edge of the counter: a pulse seen at cycle t-1 and a debit at edge t apply together
  function automatic void credit_edge(input int t, input logic [PORTS-1:0] pulse, input logic [PORTS-1:0] debit);
    for (int o = 0; o < PORTS; o++) begin
      if (cr_load_pending[o] > 0 && !cr_window[o] && !cr_land_known[o]) begin
        cr_window[o] = 1'b1;
        cr_save_lo[o] = cr_lo[o];
        cr_save_hi[o] = cr_hi[o];
        cr_save_en[o] = cr_en[o];
        cr_win_pulses[o] = 0;
        cr_win_debits[o] = 0;
      end
      // a load at a known edge wins over that edge's pulse and debit
      if (cr_land_known[o] && t == cr_land_edge[o]) begin
        cr_lo[o] = cr_land_value[o];
        cr_hi[o] = cr_land_value[o];
        cr_en[o] = 1;
      end else if (cr_window[o]) begin
        if (pulse[o]) cr_win_pulses[o] = cr_win_pulses[o] + 1;
        if (debit[o]) cr_win_debits[o] = cr_win_debits[o] + 1;
        if (pulse[o]) ovf_may = 1'b1;
        cr_lo[o] = 0;
        cr_hi[o] = 255;
        cr_en[o] = 2;
      end else if (cr_en[o] != 0) begin
        if (pulse[o] && !debit[o] && cr_lo[o] == 255) ovf_must = 1'b1;
        if (pulse[o] && !debit[o] && cr_hi[o] == 255) begin
          ovf_may = 1'b1;
          if (ovf_clear_pending > 0) ovf_may_in_clear = 1'b1;
        end
        if (debit[o]) begin
          if (cr_lo[o] < 1) cr_lo[o] = 1;
          cr_lo[o] = cr_lo[o] - 1;
          cr_hi[o] = cr_hi[o] - 1;
          if (cr_hi[o] < 0) cr_hi[o] = 0;
        end
        if (pulse[o]) begin
          cr_lo[o] = (cr_lo[o] >= 255) ? 255 : cr_lo[o] + 1;
          cr_hi[o] = (cr_hi[o] >= 255) ? 255 : cr_hi[o] + 1;
        end
      end
      cr_hist_lo[o][t % 32] = cr_lo[o];
      cr_hist_hi[o][t % 32] = cr_hi[o];
      cr_hist_en[o][t % 32] = cr_en[o];
      if (cr_watch[o] > 0) begin
        if (cr_lo[o] < cr_watch_min[o]) cr_watch_min[o] = cr_lo[o];
        if (cr_hi[o] > cr_watch_max[o]) cr_watch_max[o] = cr_hi[o];
        if (cr_en[o] < cr_watch_en_min[o]) cr_watch_en_min[o] = cr_en[o];
        if (cr_en[o] > cr_watch_en_max[o]) cr_watch_en_max[o] = cr_en[o];
      end
    end

    // completed loads
    while (cr_event_output.size() > 0) begin
      int   o;
      int   value;
      logic ok;
      o = cr_event_output.pop_front();
      value = cr_event_value.pop_front();
      ok = cr_event_ok.pop_front();
      cr_load_pending[o] = cr_load_pending[o] - 1;
      if (cr_land_known[o]) begin
        if (!ok || t <= cr_land_edge[o]) begin
          fail($sformatf("CREDIT %0d: the load stated for edge %0d was answered at edge %0d%s", o, cr_land_edge[o], t,
                         ok ? "" : " with ERROR"));
        end
        cr_land_known[o] = 1'b0;
      end else if (cr_load_pending[o] == 0 && cr_window[o]) begin
        cr_window[o] = 1'b0;
        if (ok) begin
          cr_en[o] = 1;
          cr_lo[o] = value - cr_win_debits[o];
          if (cr_lo[o] < 0) cr_lo[o] = 0;
          cr_hi[o] = value + cr_win_pulses[o];
          if (cr_hi[o] > 255) cr_hi[o] = 255;
        end else begin
          cr_en[o] = cr_save_en[o];
          if (cr_save_en[o] == 0) begin
            cr_lo[o] = 0;
            cr_hi[o] = 0;
          end else begin
            cr_lo[o] = cr_save_lo[o] - cr_win_debits[o];
            if (cr_lo[o] < 0) cr_lo[o] = 0;
            cr_hi[o] = cr_save_hi[o] + cr_win_pulses[o];
            if (cr_hi[o] > 255) cr_hi[o] = 255;
          end
        end
      end
    end
  endfunction

  // the matching that the rank and tree rules give, from the bench's own nominees, credits and reservations
  int predicted_cells = 0;
  int skipped_cells = 0;
  int mismatched_cells = 0;

  function automatic int nominee_key(input int i, input int o, input int n, output int flow);
    int g;
    int ts;
    int written;
    int aged_at;
    int rank;
    for (int p = 0; p < 4; p++) begin
      if (service_list[i * 64 + o * 4 + p].size() > 0) begin
        g = service_list[i * 64 + o * 4 + p][0];
        ts = f_ts[flow_index(i, g)];
        written = nominee_written[i * PORTS + o];
        aged_at = written + 1 + wrap_range(ts - 1 - (written + 1));
        rank = (aged_at <= n) ? 0 : ts_range - 1 - wrap_range(n - ts);
        flow = g;
        return p * ts_range + rank;
      end
    end
    flow = -1;
    return -1;
  endfunction

  function automatic void predict_cell(input int at, input logic [PORTS-1:0] taken);
    int   n;
    int   edge0;
    int   key [PORTS][PORTS];
    int   flow [PORTS][PORTS];
    logic eligible [PORTS];
    int   grant [PORTS];
    int   match_out [PORTS];
    logic out_taken [PORTS];
    int   best;
    int   actual;
    int   actual_flow;
    logic [25:0] word;
    string text;

    edge0 = at - 15;
    n = edge0_cell(edge0);
    for (int i = 0; i < PORTS; i++) apply_enqueues(i, at - 32);

    if (!inen_known || (inen_busy_from >= 0 && edge0 + 16 >= inen_busy_from && edge0 <= inen_busy_until) || $isunknown(deq_valid)) begin
      skipped_cells = skipped_cells + 1;
      return;
    end
    for (int o = 0; o < PORTS; o++) begin
      if (cr_hist_en[o][edge0 % 32] == 1 && cr_hist_lo[o][edge0 % 32] >= 1) begin
        eligible[o] = 1'b1;
      end else if (cr_hist_en[o][edge0 % 32] == 0 || cr_hist_hi[o][edge0 % 32] == 0) begin
        eligible[o] = 1'b0;
      end else begin
        skipped_cells = skipped_cells + 1;
        return;
      end
    end

    for (int i = 0; i < PORTS; i++) begin
      match_out[i] = -1;
      for (int o = 0; o < PORTS; o++) begin
        key[i][o] = -1;
        flow[i][o] = -1;
        if (inen[i] && ready_seen[edge0 % 32][i]) key[i][o] = nominee_key(i, o, n, flow[i][o]);
      end
    end
    for (int o = 0; o < PORTS; o++) out_taken[o] = 1'b0;

    // two request-grant-accept iterations
    for (int iteration = 0; iteration < 2; iteration++) begin
      for (int o = 0; o < PORTS; o++) begin
        grant[o] = -1;
        if (eligible[o] && !out_taken[o]) begin
          for (int i = 0; i < PORTS; i++) begin
            if (match_out[i] < 0 && key[i][o] >= 0 && (grant[o] < 0 || key[i][o] < key[grant[o]][o])) grant[o] = i;
          end
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        if (match_out[i] < 0) begin
          best = -1;
          for (int o = 0; o < PORTS; o++) begin
            if (grant[o] == i && (best < 0 || key[i][o] < key[i][best])) best = o;
          end
          if (best >= 0) begin
            match_out[i] = best;
            out_taken[best] = 1'b1;
          end
        end
      end
    end

    predicted_cells = predicted_cells + 1;
    text = "";
    for (int i = 0; i < PORTS; i++) begin
      actual = -1;
      actual_flow = -1;
      if (taken[i]) begin
        word = deq_data[DEQ_W*i +: DEQ_W];
        actual = word[25:22];
        actual_flow = word[21:16];
      end
      if (actual != match_out[i] || (actual >= 0 && actual_flow != flow[i][actual])) begin
        text = {text, $sformatf(" input %0d: output %0d flow %0d expected, output %0d flow %0d dequeued;", i, match_out[i],
                                (match_out[i] >= 0) ? flow[i][match_out[i]] : -1, actual, actual_flow)};
      end
    end
    if (text != "") begin
      mismatched_cells = mismatched_cells + 1;
      if (mismatched_cells <= 8) fail($sformatf("matching of cell time %0d differs from the rules:%s", n, text));
    end
  endfunction

  logic meas_on = 1'b0;
  int   meas_first = 0;
  int   meas_last = 0;
  int   meas_count = 0;
  int   meas_cells = 0;
  logic full_check = 1'b0;
  int   full_cells = 0;
  int   unknown_words = 0;
  int   unknown_cycles = 0;

  always @(posedge clk) begin
    logic [PORTS-1:0] taken;
    logic [PORTS-1:0] debit;
    logic [PORTS-1:0] drive;
    logic [25:0]      word;
    int               o;
    int               due;

    for (int i = 0; i < PORTS; i++) begin
      taken[i] = deq_valid[i] === 1'b1 && deq_ready[i] === 1'b1;
    end
    debit = '0;

    ready_seen[cycle % 32] = deq_ready;
    if (rst_n !== 1'b1) begin
      my_locked = 1'b0;
    end else if (judge && !my_locked && taken != '0) begin
      my_locked = 1'b1;
      my_phase = (cycle + 2) % 16;
    end
    if (judge && my_locked && (cycle + 2) % 16 == my_phase) predict_cell(cycle, taken);

    // eligibility at edge 0 of the cell time, 15 cycles before the word is seen
    for (int i = 0; i < PORTS; i++) begin
      if (taken[i] && judge && $isunknown(deq_data[DEQ_W*i +: DEQ_W])) begin
        unknown_words = unknown_words + 1;
        if (unknown_words == 1) fail($sformatf("input %0d: dequeue word %b has unknown bits", i, deq_data[DEQ_W*i +: DEQ_W]));
      end else if (taken[i] && judge) begin
        word = deq_data[DEQ_W*i +: DEQ_W];
        o = word[25:22];
        if (cr_hist_en[o][(cycle - 15) % 32] == 0) begin
          fail($sformatf("output %0d matched to input %0d while its credits were not loaded", o, i));
        end else if (cr_hist_hi[o][(cycle - 15) % 32] < 1) begin
          fail($sformatf("output %0d matched to input %0d with no credit", o, i));
        end
        if (debit[o]) begin
          fail($sformatf("output %0d matched twice in one cell time", o));
        end
        debit[o] = 1'b1;
        model_dequeue(i, word);
        out_deq_count[o] = out_deq_count[o] + 1;
        out_deq_input[o] = i;
        out_deq_cycle[o] = cycle;
        if (order_on) out_order[o].push_back(i);
        in_deq_count[i] = in_deq_count[i] + 1;
        deq_total = deq_total + 1;
        if (egr_on) begin
          due = cycle + egr_min[o] + pick(rng_egr, egr_max[o] - egr_min[o] + 1);
          egr_due[o][due % 256] = egr_due[o][due % 256] + 1;
        end
      end
    end

    if (rst_n !== 1'b1) begin
      credit_reset();
    end
    credit_edge(cycle - 2, pulse_seen[(cycle + 1) % 4], debit);
    pulse_seen[cycle % 4] = egr_credit;

    // credit pulses driven at this edge
    for (int k = 0; k < PORTS; k++) begin
      egr_pending[k] = egr_pending[k] + egr_due[k][cycle % 256];
      egr_due[k][cycle % 256] = 0;
      drive[k] = egr_pending[k] > 0;
      if (drive[k]) egr_pending[k] = egr_pending[k] - 1;
    end
    egr_credit <= drive;

    // matchings seen on the selects
    if (xb_locked && (cycle % 16) == xb_phase && rst_n === 1'b1) begin
      logic any;
      logic all;
      any = 1'b0;
      all = 1'b1;
      for (int k = 0; k < PORTS; k++) begin
        any = any | xbar_sel[5*k + 4];
        all = all & xbar_sel[5*k + 4];
      end
      if (meas_on) begin
        meas_cells = meas_cells + 1;
        if (any) begin
          if (meas_count == 0) meas_first = cycle;
          meas_last = cycle;
          meas_count = meas_count + 1;
        end
      end
      if (full_check) begin
        full_cells = full_cells + 1;
        if (!all) fail($sformatf("permutation traffic: matching %b is not complete", xbar_valid_bits()));
      end
    end
  end

  function automatic logic [PORTS-1:0] xbar_valid_bits();
    logic [PORTS-1:0] bits;
    for (int k = 0; k < PORTS; k++) bits[k] = xbar_sel[5*k + 4];
    return bits;
  endfunction

  // ports while the core is in reset and during the walks
  int rst_low_cycles = 0;
  int since_release = 0;
  logic [PORTS*DEQ_W-1:0] deq_data_held;
  int deq_hold_errors = 0;
  int deq_clear_errors = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rst_low_cycles = rst_low_cycles + 1;
      since_release = 0;
    end else begin
      rst_low_cycles = 0;
      since_release = since_release + 1;
    end
    if (judge) begin
      if ($isunknown({enq_ready, deq_valid, xbar_sel})) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles == 1) begin
          fail($sformatf("first unknown output: enq_ready %b deq_valid %b xbar_sel %h", enq_ready, deq_valid, xbar_sel));
        end
      end
      if ((rst_n === 1'b0 && rst_low_cycles >= 8) || (rst_n === 1'b1 && since_release <= 64)) begin
        if (enq_ready !== '0 || deq_valid !== '0 || xbar_sel !== '0) begin
          fail($sformatf("core in reset or walk: enq_ready %h deq_valid %h xbar_sel %h", enq_ready, deq_valid, xbar_sel));
        end
        if (deq_data !== '0) begin
          deq_clear_errors = deq_clear_errors + 1;
          if (deq_clear_errors == 1) fail($sformatf("core in reset or walk: deq_data %h", deq_data));
        end
      end
    end
  end

  // deq_data holds between words and is cleared by the core reset
  always @(posedge clk) begin
    logic [DEQ_W-1:0] word;
    for (int i = 0; i < PORTS; i++) begin
      word = deq_data[DEQ_W*i +: DEQ_W];
      if (judge && deq_valid[i] === 1'b0 && word !== deq_data_held[DEQ_W*i +: DEQ_W]
          && !(rst_n !== 1'b1 && word === '0)) begin
        deq_hold_errors = deq_hold_errors + 1;
        if (deq_hold_errors == 1) begin
          fail($sformatf("input %0d: deq_data moved from %h to %h with deq_valid low", i,
                         deq_data_held[DEQ_W*i +: DEQ_W], word));
        end
      end
    end
    deq_data_held = deq_data;
  end

  always @(negedge rst_n) begin
    core_state = CORE_UNKNOWN;
    reset_gen = reset_gen + 1;
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    model_reset();
  end

  always @(posedge hclk) begin
    if (rst_n === 1'b0 && core_state == CORE_UNKNOWN && $realtime - core_fall_time >= 24.0) begin
      core_state = CORE_NOT_READY;
    end
    if (rst_n === 1'b1 && core_state == CORE_NOT_READY && cycle - core_release_cycle >= 128) begin
      core_state = CORE_UNKNOWN;
    end
  end

  // AHB-Lite master

  typedef struct packed {
    logic        sel;
    logic [2:0]  burst;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } ahb_req_t;

  localparam int SLOTS = 4096;

  ahb_req_t    ahb_queue [$];
  int          ahb_queue_id [$];
  int          ahb_next_id = 0;
  int          ahb_gap = 0;
  byte         ahb_status [SLOTS];
  logic        ahb_accepted [SLOTS];
  logic        ahb_err [SLOTS];
  logic [31:0] ahb_rdata [SLOTS];
  int          ahb_waits [SLOTS];
  int          ahb_expect [SLOTS];
  ahb_req_t    ahb_req [SLOTS];
  int          ahb_accept_cycle [SLOTS];
  int          ahb_done_cycle [SLOTS];
  int          ahb_accept_state [SLOTS];
  int          ahb_accept_gen [SLOTS];
  int          ahb_flow_expect [SLOTS];
  int          ahb_active_expect [SLOTS];
  logic        ahb_ovf_must [SLOTS];
  longint unsigned ahb_count_low [SLOTS];
  int          ahb_max_waits = 0;

  logic     addr_busy = 1'b0;
  int       addr_id = 0;
  ahb_req_t addr_req;
  logic     data_busy = 1'b0;
  int       data_id = 0;
  ahb_req_t data_req;
  int       data_waits = 0;
  int       idle_count = 0;

  function automatic int reg_kind(input logic [15:0] addr);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    if (a == REG_ID) return KIND_ID;
    if (a == REG_STATUS) return KIND_STATUS;
    if (a == REG_CONTROL) return KIND_CONTROL;
    if (a == REG_INEN) return KIND_INEN;
    if (a == REG_CTIME) return KIND_CTIME;
    if (a >= REG_CREDIT && a < REG_CREDIT + 16'h40) return KIND_CREDIT;
    if (a >= REG_FLOW && a < REG_FLOW + 16'h1000) return KIND_FLOW;
    if (a >= REG_COUNT && a < REG_COUNT + 16'h200) return a[2] ? KIND_CNTH : KIND_CNTL;
    return KIND_NONE;
  endfunction

  function automatic int map_expect(input ahb_req_t r, input int flow_expect);
    int kind;
    if (r.size != 3'd2 || r.addr[1:0] != 2'b00) return EXP_ERROR;
    kind = reg_kind(r.addr);
    case (kind)
      KIND_ID, KIND_STATUS, KIND_CTIME, KIND_CNTL, KIND_CNTH: return r.write ? EXP_ERROR : EXP_OKAY;
      KIND_CONTROL, KIND_INEN, KIND_CREDIT: return EXP_OKAY;
      KIND_FLOW: return r.write ? flow_expect : EXP_OKAY;
      default: return EXP_ERROR;
    endcase
  endfunction

  function automatic logic word_waiting(input int i, input int f);
    for (int n = 0; n < enq_queue[i].size(); n++) begin
      if (enq_queue[i][n][26:21] == f) return 1'b1;
    end
    return 1'b0;
  endfunction

  // 1 when the flow is surely active for a whole access, 0 when surely idle, 2 otherwise
  function automatic int flow_state(input int i, input int f);
    int k;
    k = flow_index(i, f);
    if (q_seq[k].size() == 0 && !word_waiting(i, f) && cycle - f_idle_cycle[k] >= 40) return 0;
    if (q_seq[k].size() > 0 && cycle - q_cycle[k][0] >= 40) begin
      if (q_seq[k].size() >= 8) return 1;
      if (inen_known && !inen[i] && inen_off_since[i] != NEVER && inen_off_since[i] + 32 <= cycle) return 1;
    end
    return 2;
  endfunction

  function automatic void ahb_on_accept(input int id);
    ahb_req_t r;
    int       s;
    int       kind;
    int       o;
    int       state;
    s = id % SLOTS;
    r = ahb_req[s];
    ahb_accepted[s] = 1'b1;
    ahb_accept_cycle[s] = cycle;
    ahb_accept_state[s] = core_state;
    ahb_accept_gen[s] = reset_gen;
    ahb_flow_expect[s] = EXP_ANY;
    ahb_active_expect[s] = 2;
    if (!r.sel || !r.trans[1]) return;
    kind = reg_kind(r.addr);
    o = r.addr[5:2];
    if (kind == KIND_FLOW) begin
      state = flow_state(r.addr[11:8], r.addr[7:2]);
      ahb_flow_expect[s] = (state == 0) ? EXP_OKAY : (state == 1) ? EXP_ERROR : EXP_ANY;
      ahb_active_expect[s] = state;
    end
    if (r.size != 3'd2 || r.addr[1:0] != 2'b00) return;
    if (kind == KIND_CNTL) ahb_count_low[s] = count_model[r.addr[8:3]];
    if (kind == KIND_STATUS) ahb_ovf_must[s] = ovf_must && ovf_clear_pending == 0;
    if (kind == KIND_CREDIT && r.write) cr_load_pending[o] = cr_load_pending[o] + 1;
    if (kind == KIND_CREDIT && !r.write) begin
      if (cr_watch[o] == 0) begin
        cr_watch_min[o] = cr_lo[o];
        cr_watch_max[o] = cr_hi[o];
        cr_watch_en_min[o] = cr_en[o];
        cr_watch_en_max[o] = cr_en[o];
      end
      cr_watch[o] = cr_watch[o] + 1;
    end
    if (kind == KIND_CONTROL && r.write && r.wdata[1]) begin
      ovf_clear_pending = ovf_clear_pending + 1;
      ovf_may_in_clear = 1'b0;
    end
    if (kind == KIND_INEN && r.write) begin
      for (int i = 0; i < PORTS; i++) begin
        if (r.wdata[i]) inen_off_since[i] = NEVER;
      end
      inen_busy_from = cycle;
      inen_busy_until = NEVER;
    end
  endfunction

  function automatic void check_read(input int s, input logic [31:0] value);
    ahb_req_t r;
    int       kind;
    int       o;
    int       k;
    int       low;
    int       high;
    logic     judged;
    r = ahb_req[s];
    kind = reg_kind(r.addr);
    o = r.addr[5:2];
    judged = ahb_accept_gen[s] == reset_gen && ahb_accept_state[s] == CORE_READY;
    case (kind)
      KIND_ID: begin
        if (ts_w == 0) begin
          ts_w = value - ID_BASE;
          ts_range = 1 << ts_w;
          if (value[31:8] != ID_BASE[31:8] || ts_w < 8 || ts_w > 12) begin
            fail($sformatf("ID reads %h, not 0x5343_4800 plus a TS_W of 8 to 12", value));
            ts_w = 10;
            ts_range = 1024;
          end
        end else if (value != ID_BASE + ts_w) begin
          fail($sformatf("ID reads %h, first read %h", value, ID_BASE + ts_w));
        end
      end
      KIND_STATUS: begin
        if (value[31:2] != 0) fail($sformatf("STATUS reads %h, bits 31:2 are not zero", value));
        if (!value[0]) fail("STATUS.READY is low in an OKAY response");
        if (judged && ahb_ovf_must[s] && !value[1]) fail("STATUS.OVF is clear after a credit overflow");
        if (judged && value[1] && !ovf_may) fail("STATUS.OVF is set with no credit overflow");
      end
      KIND_CONTROL: begin
        if (value != 0) fail($sformatf("CONTROL reads %h", value));
      end
      KIND_INEN: begin
        if (value[31:16] != 0) fail($sformatf("INEN reads %h, bits 31:16 are not zero", value));
        if (inen_known && judged && value[15:0] != inen) begin
          fail($sformatf("INEN reads %h, %h expected", value, inen));
        end
        if (!inen_known && ahb_accept_gen[s] == reset_gen) begin
          inen = value[15:0];
          inen_known = 1'b1;
        end
      end
      KIND_CTIME: begin
        if (judged) begin
          low = (ahb_accept_cycle[s] - core_release_cycle - 48) / 16 - 1;
          high = (cycle - core_release_cycle) / 16 + 1;
          if (int'(value) < low || int'(value) > high) begin
            fail($sformatf("CTIME reads %0d, %0d to %0d expected from the cycles since the core reset", value, low, high));
          end
        end
      end
      KIND_CREDIT: begin
        if (value[31:9] != 0) fail($sformatf("CREDIT %0d reads %h, bits 31:9 are not zero", o, value));
        if (judged) begin
          if (value[8] && cr_watch_en_max[o] == 0) fail($sformatf("CREDIT %0d reads enabled before any load", o));
          if (!value[8] && cr_watch_en_min[o] == 1) fail($sformatf("CREDIT %0d reads disabled after its load", o));
          if (value[7:0] < cr_watch_min[o] || value[7:0] > cr_watch_max[o]) begin
            fail($sformatf("CREDIT %0d reads count %0d, %0d to %0d expected", o, value[7:0], cr_watch_min[o], cr_watch_max[o]));
          end
        end
      end
      KIND_FLOW: begin
        k = flow_index(r.addr[11:8], r.addr[7:2]);
        if (value[31:9] != 0 || value[7:6] != 0) fail($sformatf("FLOW %0d/%0d reads %h, reserved bits set", r.addr[11:8], r.addr[7:2], value));
        if (judged && cfg_known[k] && value[5:0] != {cfg_prio[k], cfg_out[k]}) begin
          fail($sformatf("FLOW %0d/%0d reads output %0d priority %0d, %0d and %0d expected",
                         r.addr[11:8], r.addr[7:2], value[3:0], value[5:4], cfg_out[k], cfg_prio[k]));
        end
        if (!cfg_known[k] && ahb_accept_gen[s] == reset_gen) begin
          cfg_out[k] = value[3:0];
          cfg_prio[k] = value[5:4];
          cfg_known[k] = 1'b1;
        end
        if (judged && ahb_active_expect[s] != 2 && value[8] != ahb_active_expect[s][0]) begin
          fail($sformatf("FLOW %0d/%0d reads active %b, %0d expected", r.addr[11:8], r.addr[7:2], value[8], ahb_active_expect[s]));
        end
      end
      KIND_CNTL: begin
        if (judged && (longint'(value) < ahb_count_low[s] || longint'(value) > count_model[r.addr[8:3]])) begin
          fail($sformatf("CNTL of output %0d priority %0d reads %0d, %0d to %0d expected",
                         r.addr[8:5], r.addr[4:3], value, ahb_count_low[s], count_model[r.addr[8:3]]));
        end
        cnth_known = judged;
      end
      KIND_CNTH: begin
        if (judged && cnth_known && value != 0) fail($sformatf("CNTH reads %h, zero expected", value));
      end
      default: ;
    endcase
  endfunction

  function automatic void ahb_on_done(input int id, input logic resp, input logic [31:0] rdata, input int waits);
    ahb_req_t r;
    int       s;
    int       e;
    int       kind;
    int       o;
    int       k;
    logic     real_transfer;
    logic     aligned;
    s = id % SLOTS;
    r = ahb_req[s];
    ahb_status[s] = 1;
    ahb_err[s] = resp;
    ahb_rdata[s] = rdata;
    ahb_waits[s] = waits;
    ahb_done_cycle[s] = cycle;
    if (waits > ahb_max_waits) ahb_max_waits = waits;
    real_transfer = r.sel && r.trans[1];
    aligned = r.size == 3'd2 && r.addr[1:0] == 2'b00;
    kind = reg_kind(r.addr);
    o = r.addr[5:2];

    e = ahb_expect[s];
    if (e == EXP_AUTO) begin
      if (!real_transfer) e = EXP_OKAY;
      else if (ahb_accept_gen[s] != reset_gen) e = EXP_ANY;
      else if (ahb_accept_state[s] == CORE_NOT_READY) e = EXP_ERROR;
      else if (ahb_accept_state[s] != CORE_READY) e = EXP_ANY;
      else e = map_expect(r, ahb_flow_expect[s]);
    end
    if (resp === 1'bx) begin
      fail($sformatf("unknown hresp for %s %h", r.write ? "write" : "read", r.addr));
    end else if (e == EXP_OKAY && resp) begin
      fail($sformatf("%s of %h (size %0d) got ERROR, OKAY expected", r.write ? "write" : "read", r.addr, r.size));
    end else if (e == EXP_ERROR && !resp) begin
      fail($sformatf("%s of %h (size %0d) got OKAY, ERROR expected", r.write ? "write" : "read", r.addr, r.size));
    end

    if (real_transfer && !resp && !r.write && kind == KIND_STATUS && ahb_accept_gen[s] == reset_gen && rdata[0] === 1'b1) begin
      core_state = CORE_READY;
    end

    // effects of an access that the core took
    if (real_transfer && aligned && r.write && kind == KIND_CREDIT) begin
      cr_event_output.push_back(o);
      cr_event_value.push_back(r.wdata[7:0]);
      cr_event_ok.push_back(!resp);
    end
    if (real_transfer && aligned && r.write && kind == KIND_CONTROL && r.wdata[1]) begin
      ovf_clear_pending = ovf_clear_pending - 1;
      if (!resp) begin
        ovf_must = 1'b0;
        ovf_may = ovf_may_in_clear;
      end
    end
    if (real_transfer && aligned && !r.write && kind == KIND_CREDIT) begin
      if (!resp) check_read(s, rdata);
      cr_watch[o] = cr_watch[o] - 1;
    end else if (real_transfer && aligned && !r.write && !resp) begin
      check_read(s, rdata);
    end
    if (real_transfer && aligned && r.write && kind == KIND_INEN) begin
      if (!resp) begin
        inen = r.wdata[15:0];
        inen_known = 1'b1;
      end
      for (int i = 0; i < PORTS; i++) begin
        if (!inen[i] && inen_off_since[i] == NEVER) inen_off_since[i] = cycle;
      end
      inen_busy_until = cycle + 16;
    end
    if (real_transfer && aligned && r.write && kind == KIND_FLOW) begin
      k = flow_index(r.addr[11:8], r.addr[7:2]);
      flow_busy[k] = 1'b0;
      if (!resp) begin
        cfg_out[k] = r.wdata[3:0];
        cfg_prio[k] = r.wdata[5:4];
        cfg_known[k] = 1'b1;
      end
    end
  endfunction

  // an access cut by the fabric reset may or may not have reached the core
  function automatic void ahb_on_abandon(input int id);
    ahb_req_t r;
    int       s;
    int       kind;
    s = id % SLOTS;
    r = ahb_req[s];
    ahb_status[s] = 2;
    ahb_done_cycle[s] = cycle;
    if (!r.sel || !r.trans[1] || r.size != 3'd2 || r.addr[1:0] != 2'b00) return;
    kind = reg_kind(r.addr);
    if (!ahb_accepted[s]) return;
    if (r.write && kind == KIND_INEN) inen_known = 1'b0;
    if (r.write && kind == KIND_FLOW) begin
      cfg_known[flow_index(r.addr[11:8], r.addr[7:2])] = 1'b0;
      flow_busy[flow_index(r.addr[11:8], r.addr[7:2])] = 1'b0;
    end
    if (r.write && kind == KIND_CREDIT) fail("bench: a CREDIT write was cut by the fabric reset");
    if (r.write && kind == KIND_CONTROL) fail("bench: a CONTROL write was cut by the fabric reset");
    if (!r.write && kind == KIND_CREDIT) cr_watch[r.addr[5:2]] = cr_watch[r.addr[5:2]] - 1;
  endfunction

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (addr_busy) ahb_on_abandon(addr_id);
      if (data_busy) ahb_on_abandon(data_id);
      addr_busy = 1'b0;
      data_busy = 1'b0;
      idle_count = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (ahb_hready === 1'b1) begin
      if (data_busy) begin
        ahb_on_done(data_id, ahb_hresp, ahb_hrdata, data_waits);
      end
      data_busy = addr_busy;
      data_id = addr_id;
      data_req = addr_req;
      data_waits = 0;
      if (addr_busy) begin
        ahb_on_accept(addr_id);
        ahb_hwdata <= addr_req.wdata;
      end
      addr_busy = 1'b0;
      if (ahb_queue.size() > 0 && idle_count >= ahb_gap) begin
        addr_req = ahb_queue.pop_front();
        addr_id = ahb_queue_id.pop_front();
        addr_busy = 1'b1;
        idle_count = 0;
        ahb_hsel <= addr_req.sel;
        ahb_htrans <= addr_req.trans;
        ahb_hwrite <= addr_req.write;
        ahb_hsize <= addr_req.size;
        ahb_haddr <= addr_req.addr;
        ahb_hburst <= addr_req.burst;
      end else begin
        idle_count = idle_count + 1;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end else if (data_busy) begin
      data_waits = data_waits + 1;
      if (data_waits == HANG_WAIT) begin
        fail($sformatf("%s of %h: hreadyout low for %0d hclk cycles", data_req.write ? "write" : "read", data_req.addr, HANG_WAIT));
      end
    end
  end

  function automatic ahb_req_t make_req(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                        input logic [2:0] size);
    ahb_req_t r;
    r.sel = 1'b1;
    r.burst = 3'd0;
    r.trans = 2'b10;
    r.write = write;
    r.size = size;
    r.addr = addr;
    r.wdata = wdata;
    return r;
  endfunction

  function automatic int ahb_post(input ahb_req_t r, input int expect_code);
    int id;
    int s;
    id = ahb_next_id;
    ahb_next_id = ahb_next_id + 1;
    s = id % SLOTS;
    ahb_req[s] = r;
    ahb_status[s] = 0;
    ahb_accepted[s] = 1'b0;
    ahb_expect[s] = expect_code;
    ahb_queue.push_back(r);
    ahb_queue_id.push_back(id);
    if (r.sel && r.trans[1] && r.write && r.size == 3'd2 && reg_kind(r.addr) == KIND_FLOW) begin
      flow_busy[flow_index(r.addr[11:8], r.addr[7:2])] = 1'b1;
    end
    return id;
  endfunction

  task automatic ahb_wait(input int id);
    while (ahb_status[id % SLOTS] == 0) @(posedge hclk);
  endtask

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input int expect_code,
                            output logic [31:0] rdata, output logic err);
    int id;
    id = ahb_post(make_req(write, addr, wdata, size), expect_code);
    ahb_wait(id);
    rdata = ahb_rdata[id % SLOTS];
    err = ahb_err[id % SLOTS] || ahb_status[id % SLOTS] != 1;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b1, addr, wdata, 3'd2, EXP_AUTO, rdata, err);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic err;
    reg_access(1'b0, addr, 32'h0, 3'd2, EXP_AUTO, rdata, err);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        err;
    reg_access(1'b0, addr, 32'h0, 3'd2, EXP_OKAY, rdata, err);
    if (!err && rdata !== value) fail($sformatf("%s: %h reads %h, %h expected", what, addr, rdata, value));
  endtask

  function automatic logic [15:0] flow_addr(input int i, input int f);
    return REG_FLOW + 16'(i * 256 + f * 4);
  endfunction

  function automatic logic [15:0] credit_addr(input int o);
    return REG_CREDIT + 16'(o * 4);
  endfunction

  function automatic logic [15:0] count_addr(input int o, input int p);
    return REG_COUNT + 16'((o * 4 + p) * 8);
  endfunction

  task automatic wait_all();
    if (ahb_next_id > 0) ahb_wait(ahb_next_id - 1);
  endtask

  // helpers

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic cells(input int n);
    repeat (16 * n) @(posedge clk);
  endtask

  task automatic wait_ready(input int limit);
    logic [31:0] rdata;
    logic        err;
    int          start;
    start = cycle;
    err = 1'b1;
    while (err && cycle - start < limit) begin
      reg_access(1'b0, REG_STATUS, 32'h0, 3'd2, EXP_AUTO, rdata, err);
    end
    if (err) fail($sformatf("the core did not become ready within %0d cycles", limit));
    else if (!rdata[0]) fail("STATUS read OKAY with READY low");
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    hresetn = 1'b0;
    #(8.0 * HCLK_NS);
    hresetn = 1'b1;
  endtask

  task automatic set_flow(input int i, input int f, input int o, input int p);
    int id;
    id = ahb_post(make_req(1'b1, flow_addr(i, f), {26'd0, 2'(p), 4'(o)}, 3'd2), EXP_OKAY);
  endtask

  task automatic load_credit(input int o, input int value);
    int id;
    id = ahb_post(make_req(1'b1, credit_addr(o), 32'(value), 3'd2), EXP_OKAY);
  endtask

  task automatic traffic_defaults();
    for (int i = 0; i < PORTS; i++) begin
      gen_on[i] = 1'b0;
      gen_cap[i] = 24;
      gen_flows[i].delete();
      deq_mode[i] = DEQ_HIGH;
      deq_low_percent[i] = 0;
      deq_low_max[i] = 0;
      egr_min[i] = 20;
      egr_max[i] = 60;
    end
  endtask

  // a few flows on each input, spread over outputs and priorities
  // a few flows on each input, two or more in most service lists
  task automatic random_flows(input int per_input, input int lists);
    int   f;
    int   n;
    int   list_out [8];
    int   list_prio [8];
    logic used [FLOWS];
    for (int i = 0; i < PORTS; i++) begin
      gen_flows[i].delete();
      for (int g = 0; g < FLOWS; g++) used[g] = 1'b0;
      for (int l = 0; l < lists; l++) begin
        list_out[l] = (i + 5 * l + pick(rng_test, 3)) % PORTS;
        list_prio[l] = pick(rng_test, 4);
      end
      for (int k = 0; k < per_input; k++) begin
        f = pick(rng_test, FLOWS);
        while (used[f]) f = (f + 1) % FLOWS;
        used[f] = 1'b1;
        n = (k < lists) ? k : pick(rng_test, lists);
        set_flow(i, f, list_out[n], list_prio[n]);
        gen_flows[i].push_back(f);
      end
    end
    wait_all();
  endtask

  // every flow of every input, one for each output and priority
  task automatic all_flows();
    logic [31:0] rdata;
    for (int i = 0; i < PORTS; i++) begin
      gen_flows[i].delete();
      for (int f = 0; f < FLOWS; f++) begin
        set_flow(i, f, (f + 5 * i) % PORTS, (f / 16 + i) % 4);
        gen_flows[i].push_back(f);
      end
    end
    wait_all();
    for (int n = 0; n < 64; n++) reg_read(flow_addr(n % PORTS, pick(rng_test, FLOWS)), rdata);
  endtask

  // keeps a flow out of the random traffic, for a run that writes it directly
  function automatic void keep_flow(input int i, input int f);
    for (int n = gen_flows[i].size() - 1; n >= 0; n--) begin
      if (gen_flows[i][n] == f) gen_flows[i].delete(n);
    end
  endfunction

  task automatic start_traffic(input int credits);
    for (int o = 0; o < PORTS; o++) load_credit(o, credits);
    wait_all();
    egr_on = 1'b1;
    reg_write(REG_INEN, 32'h0000_ffff);
    for (int i = 0; i < PORTS; i++) gen_on[i] = 1'b1;
  endtask

  function automatic int total_outstanding();
    int sum;
    sum = 0;
    for (int i = 0; i < PORTS; i++) sum = sum + outstanding[i] + enq_queue[i].size();
    return sum;
  endfunction

  // every queued descriptor leaves exactly once
  task automatic drain(input int limit_cells);
    int waited;
    for (int i = 0; i < PORTS; i++) begin
      gen_on[i] = 1'b0;
      deq_mode[i] = DEQ_HIGH;
    end
    egr_on = 1'b1;
    reg_write(REG_INEN, 32'h0000_ffff);
    for (int o = 0; o < PORTS; o++) begin
      if (cr_en[o] != 1 || cr_hi[o] < 4) load_credit(o, 16);
    end
    wait_all();
    waited = 0;
    while (total_outstanding() > 0 && waited < limit_cells) begin
      cells(2);
      waited = waited + 2;
      for (int o = 0; o < PORTS; o++) begin
        if (cr_en[o] == 1 && cr_hi[o] == 0 && egr_pending[o] == 0 && !pulses_due(o)) load_credit(o, 16);
      end
    end
    if (total_outstanding() > 0) begin
      for (int i = 0; i < PORTS; i++) begin
        if (outstanding[i] > 0) fail($sformatf("input %0d: %0d descriptors not dequeued after the drain", i, outstanding[i]));
      end
    end
    cells(3);
  endtask

  function automatic logic pulses_due(input int o);
    for (int n = 0; n < 256; n++) begin
      if (egr_due[o][n] > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic read_all_counts();
    logic [31:0] rdata;
    for (int c = 0; c < 64; c++) begin
      reg_read(count_addr(c / 4, c % 4), rdata);
    end
    reg_read(count_addr(15, 3) + 16'h4, rdata);
  endtask

  task automatic expect_no_dequeue(input int o, input int n, input string what);
    int count_before;
    count_before = out_deq_count[o];
    cells(n);
    if (out_deq_count[o] != count_before) fail($sformatf("%s: output %0d matched %0d times", what, o, out_deq_count[o] - count_before));
  endtask

  // waits for the next match of an output and gives the input, or -1
  task automatic next_match(input int o, input int limit_cells, output int input_number);
    int count_before;
    int start;
    count_before = out_deq_count[o];
    start = cycle;
    while (out_deq_count[o] == count_before && cycle - start < 16 * limit_cells) @(posedge clk);
    input_number = (out_deq_count[o] == count_before) ? -1 : out_deq_input[o];
  endtask

  task automatic schedule_pulse(input int o, input int at);
    egr_due[o][at % 256] = egr_due[o][at % 256] + 1;
  endtask

  // runs

  task automatic test_workload();
    int cells_run;
    int start_total;
    real interval;
    logic [31:0] rdata;

    traffic_defaults();
    all_flows();
    for (int i = 0; i < PORTS; i++) gen_cap[i] = 48;
    start_traffic(8);
    cells(24);

    cells_run = 480;
    start_total = deq_total;
    meas_on = 1'b1;
    $display("FIGURE traffic_start_ns %.3f", $realtime);
    for (int n = 0; n < cells_run / 16; n++) begin
      cells(16);
      reg_read(count_addr(pick(rng_test, 16), pick(rng_test, 4)), rdata);
    end
    meas_on = 1'b0;
    $display("FIGURE traffic_end_ns %.3f", $realtime);

    interval = (meas_count > 1) ? real'(meas_last - meas_first) / real'(meas_count - 1) : 16.0 * meas_cells;
    $display("workload: %0d cell times measured, %0d with a matching, %0d dequeue words (%.2f per cell time)",
             meas_cells, meas_count, deq_total - start_total, real'(deq_total - start_total) / real'(meas_cells));
    $display("FIGURE match_interval_cycles %.2f", interval);
    $display("FIGURE traffic_dequeue_words_per_cell %.2f", real'(deq_total - start_total) / real'(meas_cells));
    if (meas_count < meas_cells - 1) fail($sformatf("workload: %0d of %0d cell times had no matching", meas_cells - meas_count, meas_cells));

    drain(400);
    read_all_counts();
  endtask

  task automatic test_permutation();
    int target [PORTS];
    int reads;
    int o;
    int p;
    int id_low;
    int id_high;
    int start;

    traffic_defaults();
    for (int i = 0; i < PORTS; i++) begin
      target[i] = (5 * i + 3) % PORTS;
      set_flow(i, 0, target[i], 0);
      set_flow(i, 1, target[i], 2);
      gen_flows[i].push_back(0);
      gen_flows[i].push_back(1);
      gen_cap[i] = 8;
      egr_min[i] = 16;
      egr_max[i] = 40;
      gen_on[i] = 1'b1;
    end
    for (int k = 0; k < PORTS; k++) load_credit(k, 8);
    wait_all();
    egr_on = 1'b1;
    cells(10);
    reg_write(REG_INEN, 32'h0000_ffff);
    cells(6);

    full_check = 1'b1;
    start = cycle;
    reads = 0;
    while (cycle - start < 16 * 240) begin
      o = pick(rng_test, PORTS);
      p = pick(rng_test, 4);
      id_low = ahb_post(make_req(1'b0, count_addr(o, p), 32'h0, 3'd2), EXP_OKAY);
      id_high = ahb_post(make_req(1'b0, count_addr(o, p) + 16'h4, 32'h0, 3'd2), EXP_OKAY);
      ahb_wait(id_high);
      for (int id = id_low; id <= id_high; id++) begin
        if (ahb_waits[id % SLOTS] > COUNT_READ_WAIT_BOUND) begin
          fail($sformatf("counter read waited %0d hclk cycles, bound %0d", ahb_waits[id % SLOTS], COUNT_READ_WAIT_BOUND));
        end
      end
      reads = reads + 2;
    end
    full_check = 1'b0;
    $display("permutation: %0d complete matchings, %0d counter reads under full load, longest wait %0d hclk cycles",
             full_cells, reads, ahb_max_waits);

    drain(200);
    read_all_counts();
  endtask

  task automatic test_reserve();
    int low_count;
    int full;

    // every input fills its 256 descriptors while no manager reserves
    traffic_defaults();
    random_flows(12, 4);
    for (int i = 0; i < PORTS; i++) begin
      deq_mode[i] = DEQ_LOW;
      gen_cap[i] = 300;
      egr_min[i] = 20;
      egr_max[i] = 100;
    end
    start_traffic(32);
    cells(272);
    full = 0;
    for (int i = 0; i < PORTS; i++) begin
      if (outstanding[i] == 256) full = full + 1;
      else fail($sformatf("input %0d holds %0d descriptors, 256 expected", i, outstanding[i]));
    end
    low_count = in_deq_count[15];

    // reservations of every kind while the descriptor maps stay nearly full
    for (int i = 0; i < 15; i++) begin
      deq_mode[i] = (i < 12) ? DEQ_RANDOM : DEQ_HIGH;
      deq_low_percent[i] = (i < 4) ? 50 : 15;
      deq_low_max[i] = (i < 4) ? 60 : 20;
    end
    for (int i = 8; i < 12; i++) deq_mode[i] = DEQ_HIGH;

    // inputs 8 to 11 keep their reservation through stretches with nothing queued
    for (int n = 0; n < 6; n++) begin
      for (int i = 8; i < 12; i++) begin
        gen_on[i] = n % 2 == 1;
        gen_cap[i] = (n % 2 == 1) ? 300 : 0;
      end
      cells(40);
    end
    if (in_deq_count[15] != low_count) fail("input 15 was matched after its manager lowered deq_ready");
    $display("reserve: %0d inputs filled to 256 descriptors, %0d dequeue words under random reservations", full, deq_total);

    drain(1200);
  endtask

  task automatic test_wrap();
    int a;
    int b;
    int c;
    int d;
    int got;
    int expect_order [6];
    int start;
    int t_a;

    traffic_defaults();
    a = 5;
    b = 2;
    c = 9;
    d = 12;
    set_flow(a, 0, 0, 1);
    set_flow(b, 0, 0, 1);
    set_flow(c, 0, 0, 1);
    set_flow(d, 0, 0, 0);
    set_flow(3, 0, 1, 2);
    set_flow(7, 0, 1, 2);
    load_credit(0, 0);
    load_credit(1, 0);
    wait_all();
    reg_write(REG_INEN, 32'h0000_ffff);
    cells(2);

    // equal keys go to the lower input
    push_enqueue(7, 0);
    push_enqueue(3, 0);
    cells(4);
    if (q_cycle[flow_index(3, 0)].size() != 1 || q_cycle[flow_index(7, 0)].size() != 1 ||
        q_cycle[flow_index(3, 0)][0] != q_cycle[flow_index(7, 0)][0]) begin
      fail("wrap: the two equal enqueues did not transfer in one cycle");
    end
    schedule_pulse(1, cycle + 1);
    next_match(1, 6, got);
    if (got != 3) fail($sformatf("wrap: equal keys granted to input %0d, input 3 expected", got));
    cells(3);
    schedule_pulse(1, cycle + 1);
    next_match(1, 6, got);
    if (got != 7) fail($sformatf("wrap: second grant of output 1 to input %0d, input 7 expected", got));

    // an aged nominee against younger ones across the wrap of the timestamp
    push_enqueue(a, 0);
    push_enqueue(a, 0);
    while (q_cycle[flow_index(a, 0)].size() == 0) @(posedge clk);
    t_a = q_cycle[flow_index(a, 0)][0];
    while (cycle < t_a + 16 * (ts_range - 100)) @(posedge clk);
    push_enqueue(b, 0);
    push_enqueue(b, 0);
    while (cycle < t_a + 16 * (ts_range + 20)) @(posedge clk);
    push_enqueue(c, 0);
    push_enqueue(c, 0);
    while (cycle < t_a + 16 * (ts_range + 60)) @(posedge clk);
    if (out_deq_count[0] != 0) fail("wrap: output 0 matched without credits");

    expect_order = '{a, b, c, a, b, c};
    for (int n = 0; n < 6; n++) begin
      schedule_pulse(0, cycle + 1);
      next_match(0, 6, got);
      if (got != expect_order[n]) begin
        fail($sformatf("wrap: grant %0d of output 0 went to input %0d, input %0d expected by the rank rule",
                       n + 1, got, expect_order[n]));
      end
      cells(3);
    end

    // priority before age
    push_enqueue(b, 0);
    cells(40);
    push_enqueue(d, 0);
    cells(4);
    schedule_pulse(0, cycle + 1);
    next_match(0, 6, got);
    if (got != d) fail($sformatf("wrap: priority 0 lost to input %0d", got));
    cells(3);
    schedule_pulse(0, cycle + 1);
    next_match(0, 6, got);
    if (got != b) fail($sformatf("wrap: last grant to input %0d, input %0d expected", got, b));
    $display("wrap: TS_W %0d, aged nominee held for %0d cell times, %0d grants checked", ts_w, ts_range + 60, 10);
    cells(4);

    list_stamp_rounds();
  endtask

  // flow j of input i in the list rounds: bits 5:3 follow j, bits 2:0 the input
  function automatic int round_flow(input int i, input int j);
    return 8 * j + (5 * i + 3 * j) % 7 + 1;
  endfunction

  function automatic int round_output(input int pair);
    return (5 * pair + 2) % PORTS;
  endfunction

  // Inputs 2k and 2k+1 share one output and each fill a priority-2 list of three flows behind a priority-1 flow.
  // The priority-1 lists empty while the lower lists wait, whose heads then meet at equal age, or with input 2k one
  // cell time younger when late is set.
  task automatic stamp_round(input int start, input int late, input int set);
    int flows [4];
    int a;
    int b;
    int o;
    int expect_third;

    if (set == 0) flows = '{0, 3, 1, 2};
    else flows = '{4, 7, 5, 6};
    for (int k = 0; k < PORTS; k++) out_order[k].delete();
    order_on = 1'b1;
    while (cycle < start) @(posedge clk);

    // priority-2 heads, one cell time apart when late
    for (int k = 0; k < 8; k++) begin
      push_enqueue(2 * k + 1, round_flow(2 * k + 1, flows[1]));
      if (late == 0) push_enqueue(2 * k, round_flow(2 * k, flows[1]));
    end
    clocks(16);
    if (late != 0) begin
      for (int k = 0; k < 8; k++) push_enqueue(2 * k, round_flow(2 * k, flows[1]));
    end
    clocks(16);

    // two more flows join each non-empty list, then the priority-1 flow and a second word for the head
    for (int n = 2; n <= 4; n++) begin
      for (int i = 0; i < PORTS; i++) push_enqueue(i, round_flow(i, flows[n % 4]));
      clocks(16);
    end
    for (int i = 0; i < PORTS; i++) push_enqueue(i, round_flow(i, flows[1]));
    cells(2);

    // ten credits for the ten words of each pair
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 10; n++) schedule_pulse(round_output(k), cycle + 2 + n);
    end
    for (int n = 0; n < 20 && total_outstanding() > 0; n++) cells(1);
    cells(1);
    order_on = 1'b0;

    for (int k = 0; k < 8; k++) begin
      a = 2 * k;
      b = 2 * k + 1;
      o = round_output(k);
      expect_third = (late != 0) ? b : a;
      if (out_order[o].size() != 10) begin
        fail($sformatf("list round: output %0d matched %0d times, 10 expected", o, out_order[o].size()));
      end else if (out_order[o][0] != a || out_order[o][1] != b || out_order[o][2] != expect_third) begin
        fail($sformatf("list round (late %0d): output %0d served inputs %0d, %0d, %0d first, %0d, %0d, %0d expected",
                       late, o, out_order[o][0], out_order[o][1], out_order[o][2], a, b, expect_third));
      end
    end
  endtask

  // six rounds whose first timestamps lie a third of the timestamp range apart, so every timestamp bit is seen at 0
  // and at 1 in the rounds of either kind
  task automatic list_stamp_rounds();
    int base;
    int third;
    int gap;

    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < 8; j++) set_flow(i, round_flow(i, j), round_output(i / 2), (j % 4 == 0) ? 1 : 2);
    end
    for (int k = 0; k < 8; k++) load_credit(round_output(k), 0);
    wait_all();
    cells(2);

    // pushes six cycles after a cell-time boundary, so every word transfers mid-cell
    base = cycle + 32;
    while ((base - xb_phase + 32) % 16 != 6) base++;
    third = ts_range / 3;
    gap = 32;
    for (int r = 0; r < 6; r++) begin
      stamp_round(base + 16 * ((r / 2) * third + (r % 2) * gap), r % 2, (r / 2) % 2);
    end
    if (total_outstanding() != 0) fail($sformatf("list rounds: %0d words left", total_outstanding()));
    $display("wrap: 6 list rounds, a priority-1 list emptied in front of a waiting list on 8 outputs in each");
  endtask

  // a FLOW write repeated back to back from inside the reset until the core takes it; one more always waits in
  // the queue, so the first access after READY follows the last ERROR without a gap
  task automatic poll_flow_write(input int i, input int f, input int value, output int taken_cycle);
    int id;
    int next_id;
    int tries;
    id = ahb_post(make_req(1'b1, flow_addr(i, f), 32'(value), 3'd2), EXP_AUTO);
    tries = 0;
    taken_cycle = -1;
    while (taken_cycle < 0 && tries < 400) begin
      next_id = ahb_post(make_req(1'b1, flow_addr(i, f), 32'(value), 3'd2), EXP_AUTO);
      ahb_wait(id);
      if (ahb_status[id % SLOTS] == 1 && !ahb_err[id % SLOTS]) taken_cycle = ahb_accept_cycle[id % SLOTS];
      id = next_id;
      tries = tries + 1;
    end
    ahb_wait(id);
    if (taken_cycle < 0) fail("no FLOW write was taken after the core reset");
  endtask

  task automatic check_after_core_reset(input int i, input int f, input int value);
    logic [31:0] rdata;
    reg_expect(flow_addr(i, f), 32'(value), "FLOW write made right after READY");
    reg_expect(REG_INEN, 32'h0, "INEN after the core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after the core reset");
    for (int o = 0; o < PORTS; o = o + 5) reg_expect(credit_addr(o), 32'h0, "CREDIT after the core reset");
    for (int n = 0; n < 4; n++) reg_expect(count_addr(pick(rng_test, 16), pick(rng_test, 4)), 32'h0, "CNTL after the core reset");
  endtask

  task automatic reset_in_traffic(input logic core, input logic fabric);
    int   offset_ps;
    int   first_id;
    int   taken;
    int   first_ready;
    int   count_before;
    logic [31:0] rdata;

    // accesses in flight when the reset comes
    void'(ahb_post(make_req(1'b0, count_addr(1, 1), 32'h0, 3'd2), EXP_AUTO));
    void'(ahb_post(make_req(1'b1, REG_INEN, 32'h0000_ffff, 3'd2), EXP_AUTO));
    void'(ahb_post(make_req(1'b0, REG_CTIME, 32'h0, 3'd2), EXP_AUTO));
    offset_ps = pick(rng_test, 8000);
    #(offset_ps * 0.001);
    for (int i = 0; i < PORTS; i++) gen_on[i] = 1'b0;
    count_before = deq_total;
    if (fabric) begin
      fork
        pulse_fabric_reset();
      join_none
    end
    fork
      pulse_core_reset();
    join_none
    #1;
    if (fabric) begin
      first_id = ahb_post(make_req(1'b0, REG_STATUS, 32'h0, 3'd2), EXP_ERROR);
      ahb_wait(first_id);
      if (ahb_status[first_id % SLOTS] != 1) fail("the access in the first cycle after the fabric reset got no response");
    end
    wait (rst_n === 1'b1);
    wait_all();

    // the first accesses come during the walk and get ERROR until READY
    poll_flow_write(3, 9, 32'h27, taken);
    if (taken - core_release_cycle < 128) fail("FLOW write taken before the walks could end");
    $display("core reset at %.3f ns: first access taken %0d cycles after rst_n rose", core_fall_time, taken - core_release_cycle);
    check_after_core_reset(3, 9, 32'h27);
    expect_no_dequeue(0, 6, "credits disabled after the core reset");
    if (deq_total != count_before) fail("dequeue words after the core reset with credits disabled");
  endtask

  task automatic test_reset_core();
    traffic_defaults();
    random_flows(4, 2);
    for (int i = 0; i < PORTS; i++) begin
      deq_mode[i] = DEQ_RANDOM;
      deq_low_percent[i] = 10;
      deq_low_max[i] = 12;
    end
    for (int r = 0; r < 2; r++) begin
      if (r > 0) random_flows(4, 2);
      keep_flow(3, 9);
      start_traffic(8);
      cells(40 + pick(rng_test, 16));
      reset_in_traffic(1'b1, 1'b0);
      drain(200);
    end
    $display("reset_core: 2 core resets of %.3f ns in traffic, %0d dequeue words", core_reset_ns, deq_total);
  endtask

  task automatic test_reset_both();
    traffic_defaults();
    random_flows(4, 2);
    keep_flow(3, 9);
    start_traffic(8);
    cells(48);
    reset_in_traffic(1'b1, 1'b1);
    drain(200);
    $display("reset_both: core and fabric resets of %.3f ns in traffic, %0d dequeue words", core_reset_ns, deq_total);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] rdata;
    logic        err;
    int          id_write;
    int          id_read;
    int          count_before;
    int          waits;
    logic        completed;
    int          old_value;
    int          new_value;

    traffic_defaults();
    random_flows(4, 2);
    for (int f = 40; f < 52; f++) begin
      keep_flow(5, f);
      set_flow(5, f, f - 40, 1);
    end
    start_traffic(8);
    cells(20);
    count_before = deq_total;

    for (int j = 0; j < 12; j++) begin
      old_value = 32'h10 + (j % 16);
      new_value = 32'h30 + 15 - (j % 16);
      id_write = ahb_post(make_req(1'b1, flow_addr(5, 40 + j), new_value, 3'd2), EXP_OKAY);
      while (!ahb_accepted[id_write % SLOTS]) begin
        @(posedge hclk);
        #0.01;
      end
      repeat (j) @(posedge hclk);
      #0.5;
      completed = ahb_status[id_write % SLOTS] == 1;
      waits = j;
      hresetn = 1'b0;
      id_read = ahb_post(make_req(1'b0, flow_addr(5, 40 + j), 32'h0, 3'd2), EXP_OKAY);
      #(8.0 * HCLK_NS);
      hresetn = 1'b1;
      ahb_wait(id_read);
      rdata = ahb_rdata[id_read % SLOTS];
      if (ahb_status[id_read % SLOTS] != 1 || ahb_err[id_read % SLOTS]) begin
        fail($sformatf("fabric reset at wait %0d: the read in the first cycle after it got no OKAY", j));
        reg_access(1'b0, flow_addr(5, 40 + j), 32'h0, 3'd2, EXP_OKAY, rdata, err);
      end
      if ((completed || waits >= 4) && rdata[5:0] != new_value[5:0]) begin
        fail($sformatf("fabric reset at wait %0d: FLOW reads %h, the write already passed was lost", j, rdata));
      end else if (rdata[5:0] != new_value[5:0] && rdata[5:0] != old_value[5:0]) begin
        fail($sformatf("fabric reset at wait %0d: FLOW reads %h, neither %h nor %h", j, rdata, old_value, new_value));
      end
      reg_write(REG_INEN, 32'h0000_ffff);
      cells(2);
    end

    // a read cut by the reset, then one in the first cycle after it
    for (int j = 0; j < 6; j++) begin
      id_read = ahb_post(make_req(1'b0, count_addr(j, 0), 32'h0, 3'd2), EXP_OKAY);
      while (!ahb_accepted[id_read % SLOTS]) begin
        @(posedge hclk);
        #0.01;
      end
      repeat (j) @(posedge hclk);
      #1.3;
      hresetn = 1'b0;
      id_read = ahb_post(make_req(1'b0, REG_INEN, 32'h0, 3'd2), EXP_OKAY);
      #(8.0 * HCLK_NS);
      hresetn = 1'b1;
      ahb_wait(id_read);
      if (ahb_status[id_read % SLOTS] != 1 || ahb_err[id_read % SLOTS] || ahb_rdata[id_read % SLOTS] != 32'hffff) begin
        fail($sformatf("fabric reset in a read at wait %0d: the read in the first cycle after it got %s %h", j,
                       ahb_err[id_read % SLOTS] ? "ERROR" : "OKAY", ahb_rdata[id_read % SLOTS]));
        reg_expect(REG_INEN, 32'h0000_ffff, "INEN after a fabric reset");
      end
    end
    if (deq_total - count_before < 100) fail($sformatf("traffic stalled during the fabric resets: %0d dequeue words", deq_total - count_before));
    $display("reset_fabric: 18 fabric resets during transfers, %0d dequeue words meanwhile", deq_total - count_before);
    drain(200);
  endtask

  // the core reset in every cycle of one access, in core and in fabric cycles
  task automatic cross_case(input logic write, input logic fabric_steps, input int step);
    int          id;
    logic [31:0] rdata;
    int          start;
    if (core_state != CORE_READY) wait_ready(400);
    reg_write(REG_INEN, 32'h0000_00a5);
    if (write) begin
      id = ahb_post(make_req(1'b1, flow_addr(2, 5), 32'h19, 3'd2), EXP_ANY);
    end else begin
      id = ahb_post(make_req(1'b0, REG_INEN, 32'h0, 3'd2), EXP_ANY);
    end
    while (!ahb_accepted[id % SLOTS]) begin
      @(posedge hclk);
      #0.01;
    end
    if (fabric_steps) begin
      repeat (step) @(posedge hclk);
      #0.3;
    end else begin
      repeat (step) @(posedge clk);
      #0.1;
    end
    pulse_core_reset();
    start = hcycle;
    while (ahb_status[id % SLOTS] == 0 && hcycle - start < 100) @(posedge hclk);
    if (ahb_status[id % SLOTS] == 0) begin
      fail($sformatf("core reset at step %0d of a %s: no response", step, write ? "write" : "read"));
      ahb_wait(id);
    end
    rdata = ahb_rdata[id % SLOTS];
    if (!write && !ahb_err[id % SLOTS] && rdata != 32'h0000_00a5) begin
      fail($sformatf("core reset at step %0d of a read: OKAY with %h", step, rdata));
    end
    wait_ready(400);
    reg_expect(flow_addr(2, 5), 32'h0, "FLOW after a core reset during its write");
    reg_expect(REG_INEN, 32'h0, "INEN after a core reset");
  endtask

  task automatic test_reset_cross();
    int cases;
    cases = 0;
    for (int step = 0; step <= 44; step++) begin
      cross_case(1'b1, 1'b0, step);
      cases++;
    end
    for (int step = 0; step <= 30; step++) begin
      cross_case(1'b0, 1'b0, step);
      cases++;
    end
    for (int step = 0; step <= 13; step++) begin
      cross_case(1'b1, 1'b1, step);
      cases++;
    end
    for (int step = 0; step <= 9; step++) begin
      cross_case(1'b0, 1'b1, step);
      cases++;
    end
    $display("reset_cross: %0d core resets placed across writes and reads", cases);
  endtask

  task automatic test_credits();
    int got;
    int previous;
    int reads;
    int od;
    int first_edge;
    int pulse_at;
    int count_before;
    logic [31:0] rdata;

    traffic_defaults();
    for (int i = 0; i < 4; i++) set_flow(i, 0, i, 0);
    wait_all();
    for (int n = 0; n < 20; n++) begin
      for (int i = 0; i < 4; i++) push_enqueue(i, 0);
    end
    reg_write(REG_INEN, 32'h0000_ffff);

    // pulses before any load are ignored
    for (int o = 0; o < 5; o++) begin
      for (int n = 0; n < 3; n++) schedule_pulse(o, cycle + 2 + n);
    end
    cells(8);
    for (int o = 0; o < 5; o++) reg_expect(credit_addr(o), 32'h0, "CREDIT before its load");
    if (deq_total != 0) fail("outputs matched before their credit load");

    // zero, one and two credits
    load_credit(0, 0);
    wait_all();
    reg_expect(credit_addr(0), 32'h100, "CREDIT loaded with 0");
    expect_no_dequeue(0, 6, "output loaded with 0 credits");
    count_before = out_deq_count[1];
    load_credit(1, 1);
    wait_all();
    cells(6);
    if (out_deq_count[1] != count_before + 1) fail($sformatf("output 1 loaded with 1 credit matched %0d times", out_deq_count[1] - count_before));
    expect_no_dequeue(1, 6, "output 1 after its only credit");
    reg_expect(credit_addr(1), 32'h100, "CREDIT after its only credit");
    load_credit(2, 2);
    wait_all();
    cells(6);
    if (out_deq_count[2] != 2) fail($sformatf("output 2 loaded with 2 credits matched %0d times", out_deq_count[2]));
    reg_expect(credit_addr(2), 32'h100, "CREDIT after two matches");

    // a pulse at each edge around the debit
    load_credit(3, 0);
    wait_all();
    cells(2);
    if (!xb_locked) fail("credits: cell-time phase not known");
    for (int delta = -4; delta <= 4; delta++) begin
      first_edge = (xb_phase + 15) % 16;
      pulse_at = cycle + 40;
      while ((pulse_at + 6) % 16 != first_edge) pulse_at++;
      od = pulse_at + 6 + 15;
      count_before = out_deq_count[3];
      schedule_pulse(3, pulse_at);
      schedule_pulse(3, od - 4 + delta);
      while (cycle <= od) @(posedge clk);
      if (out_deq_count[3] != count_before + 1 || out_deq_cycle[3] != od) begin
        fail($sformatf("credit pulse at cycle %0d: match at cycle %0d (%0d matches), cycle %0d expected",
                       pulse_at, out_deq_cycle[3], out_deq_count[3] - count_before, od));
      end
      cells(4);
      if (out_deq_count[3] != count_before + 2 || out_deq_cycle[3] != od + ((delta <= 3) ? 16 : 32)) begin
        fail($sformatf("pulse %0d cycles from the debit: second match at cycle %0d (%0d matches), cycle %0d expected",
                       delta, out_deq_cycle[3], out_deq_count[3] - count_before, od + ((delta <= 3) ? 16 : 32)));
      end
      reg_expect(credit_addr(3), 32'h100, "CREDIT after a pulse beside the debit");
    end

    // pulses at the debits of a full counter
    for (int n = 0; n < 8; n++) push_enqueue(3, 0);
    reg_write(REG_INEN, 32'h0000_fff7);
    cells(10);
    load_credit(3, 255);
    wait_all();
    count_before = out_deq_count[3];
    reg_write(REG_INEN, 32'h0000_ffff);
    while (out_deq_count[3] == count_before) @(posedge clk);
    od = out_deq_cycle[3];
    schedule_pulse(3, od + 4);
    for (int k = 1; k <= 3; k++) schedule_pulse(3, od + 16 * k - 4);
    while (cycle <= od + 48) @(posedge clk);
    if (out_deq_count[3] != count_before + 4) fail($sformatf("output 3 at 255 credits matched %0d times in 4 cell times", out_deq_count[3] - count_before));
    reg_write(REG_INEN, 32'h0000_fff7);
    cells(3);
    reg_expect(credit_addr(3), 32'h100 | 32'(255 - (out_deq_count[3] - count_before - 4)), "CREDIT after pulses at the debits at 255");
    reg_expect(REG_STATUS, 32'h1, "STATUS after pulses at the debits at 255");
    reg_write(REG_INEN, 32'h0000_ffff);
    load_credit(3, 0);
    wait_all();

    // saturation and overflow
    load_credit(4, 250);
    wait_all();
    reg_expect(credit_addr(4), 32'h1fa, "CREDIT loaded with 250");
    for (int n = 0; n < 5; n++) schedule_pulse(4, cycle + 2 + n);
    cells(1);
    reg_expect(credit_addr(4), 32'h1ff, "CREDIT at 255");
    reg_expect(REG_STATUS, 32'h1, "STATUS at 255 credits");
    schedule_pulse(4, cycle + 2);
    cells(1);
    reg_expect(credit_addr(4), 32'h1ff, "CREDIT past 255");
    reg_expect(REG_STATUS, 32'h3, "STATUS after a lost credit");
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the OVF clear");
    for (int n = 0; n < 3; n++) schedule_pulse(4, cycle + 2 + n);
    cells(1);
    reg_expect(REG_STATUS, 32'h3, "STATUS after a second overflow");
    reg_write(REG_CONTROL, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the second clear");

    // reads while a pulse arrives in every cycle, with nothing queued for output 6
    load_credit(6, 0);
    wait_all();
    for (int n = 0; n < 200; n++) schedule_pulse(6, cycle + 2 + n);
    previous = 0;
    reads = 0;
    while (reads < 2 || egr_pending[6] > 0 || pulses_due(6)) begin
      reg_read(credit_addr(6), rdata);
      if (rdata[7:0] < previous) fail($sformatf("CREDIT 6 reads %0d after %0d with pulses only", rdata[7:0], previous));
      previous = rdata[7:0];
      reads++;
    end
    cells(1);
    reg_expect(credit_addr(6), 32'h100 | 32'd200, "CREDIT after 200 pulses in consecutive cycles");
    $display("credits: loads of 0, 1, 2 and 250, pulses at %0d positions around a debit, saturation, OVF, %0d reads under pulses",
             9, reads);
    zero_load_cases();
    drain(200);
  endtask

  // loads of zero at stated edges of a matched cell time

  int zero_period_hclk = 0;
  int zero_period_cycles = 0;
  int zero_post [16];
  int zero_land [16];
  int zero_output = 0;
  int zero_post_hclk = 0;
  int zero_edge = 0;

  // phase of credit edge t in its cell time, counted from the edge whose count the eligibility sample reads
  function automatic int credit_phase(input int t);
    return ((t + 17 - my_phase) % 16 + 16) % 16;
  endfunction

  task automatic wait_hclk_edge(input int h);
    while (hcycle < h) @(posedge hclk);
    #0.1;
  endtask

  // Edge at which a CREDIT write of 0, posted after hclk edge h, lands on output o, which has nothing queued. A pulse
  // counts at every edge around it, and the count read back holds those after the load.
  task automatic zero_landing(input int o, input int h, output int landed);
    int          first;
    int          last;
    logic [31:0] rdata;

    if (hcycle >= h - 10) fail($sformatf("load landing: hclk edge %0d has passed", h - 10));
    wait_hclk_edge(h - 10);
    first = cycle;
    last = first + 100;
    for (int at = first + 2; at <= last; at++) schedule_pulse(o, at);
    wait_hclk_edge(h);
    load_credit(o, 0);
    wait_all();
    while (cycle < last + 6) @(posedge clk);
    reg_read(credit_addr(o), rdata);
    landed = last + 2 - int'(rdata[7:0]);
    if (rdata[7:0] == 0 || int'(rdata[7:0]) >= last - first - 1) begin
      fail($sformatf("load landing: CREDIT %0d reads %0d after %0d pulses", o, rdata[7:0], last - first - 1));
    end
  endtask

  // Successive candidates are posted a little less than one core cycle later in the cell time, so their landings
  // step through every phase. A write posted whole periods later, when hclk, clk and the cell time line up again,
  // lands the same number of periods later.
  task automatic find_zero_landings(input int o, input int stated [4]);
    int   hclk_ps;
    int   clk_ps;
    int   cell_ps;
    int   step;
    int   h;
    int   landed;
    int   phase;
    logic missing;

    hclk_ps = int'(HCLK_NS * 1000.0);
    clk_ps = int'(clk_ns * 1000.0);
    cell_ps = 16 * clk_ps;
    zero_period_hclk = 0;
    for (int n = 1; n <= 20000 && zero_period_hclk == 0; n++) begin
      if ((n * hclk_ps) % cell_ps == 0) zero_period_hclk = n;
    end
    // one measurement takes about 40 hclk edges
    step = 48;
    while (step < 2000 && ((step * hclk_ps) % cell_ps == 0 || (step * hclk_ps) % cell_ps >= clk_ps)) step++;
    if (zero_period_hclk == 0 || step >= 2000) begin
      fail($sformatf("load landing: clk at %.3f ns never lines up with hclk and the cell time", clk_ns));
      return;
    end
    zero_period_cycles = zero_period_hclk * hclk_ps / clk_ps;

    for (int e = 0; e < 16; e++) zero_post[e] = -1;
    h = hcycle + 20;
    missing = 1'b1;
    for (int d = 0; d < 20 && missing; d++) begin
      zero_landing(o, h, landed);
      phase = credit_phase(landed);
      if (zero_post[phase] < 0) begin
        zero_post[phase] = h;
        zero_land[phase] = landed;
      end
      h = h + step;
      missing = 1'b0;
      for (int c = 0; c < 4; c++) missing = missing | (zero_post[stated[c]] < 0);
    end
    for (int c = 0; c < 4; c++) begin
      if (zero_post[stated[c]] < 0) fail($sformatf("load landing: no CREDIT write landed at edge %0d", stated[c]));
    end
  endtask

  task automatic post_zero_load();
    wait_hclk_edge(zero_post_hclk);
    if (cr_load_pending[zero_output] != 0) fail("load_zero: a CREDIT write is still in flight at the stated load");
    cr_land_edge[zero_output] = zero_edge;
    cr_land_value[zero_output] = 0;
    cr_land_known[zero_output] = 1'b1;
    load_credit(zero_output, 0);
  endtask

  // Output o serves input y in iteration 2 of every cell time, since input x, which also requests o, accepts output a
  // in iteration 1. A load of 0 lands at edge edge_number of cell time n with a pulse at the same edge, but for
  // edge 13, where it meets the debit alone. Cell times n - 2 to n + 3 are checked.
  task automatic zero_load_case(input int o, input int a, input int y, input int x, input int edge_number, input int h,
                                input int landed);
    int    first_at;
    int    at;
    int    got;
    int    predicted_from;
    logic  expected;
    string seen;
    string pattern;
    string label;

    load_credit(a, 255);
    wait_all();
    load_credit(o, 100);
    wait_all();
    first_at = landed + 15 - edge_number - 32;
    if (hcycle >= h || cycle >= first_at - 16) begin
      fail($sformatf("load_zero: setup for edge %0d ended at cycle %0d, too late for cycle %0d", edge_number, cycle, first_at));
    end
    while (cycle < landed - 200) @(posedge clk);
    if (edge_number != 13) schedule_pulse(o, landed - 2);
    zero_output = o;
    zero_post_hclk = h;
    zero_edge = landed;
    fork
      post_zero_load();
    join_none

    while (cycle < first_at - 1) @(posedge clk);
    predicted_from = predicted_cells;
    seen = "";
    pattern = "";
    for (int m = 0; m < 6; m++) begin
      at = first_at + 16 * m;
      expected = m < 2 || (m == 2 && edge_number != 0);
      while (cycle <= at) @(posedge clk);
      got = (out_deq_cycle[o] == at) ? out_deq_input[o] : -1;
      label = (m < 2) ? $sformatf("n-%0d", 2 - m) : (m == 2) ? "n" : $sformatf("n+%0d", m - 2);
      seen = {seen, (got >= 0) ? "1" : "0"};
      pattern = {pattern, expected ? "1" : "0"};
      if (expected && got != y) begin
        fail($sformatf("load_zero at edge %0d: cell time %s, output %0d went to input %0d, input %0d expected",
                       edge_number, label, o, got, y));
      end else if (!expected && got >= 0) begin
        fail($sformatf("load_zero at edge %0d: cell time %s, output %0d matched to input %0d with no credit",
                       edge_number, label, o, got));
      end
      if (out_deq_cycle[a] != at || out_deq_input[a] != x) begin
        fail($sformatf("load_zero at edge %0d: cell time %s, input %0d did not take output %0d in iteration 1",
                       edge_number, label, x, a));
      end
    end
    if (predicted_cells - predicted_from != 6) begin
      fail($sformatf("load_zero at edge %0d: %0d of 6 cell times predicted", edge_number, predicted_cells - predicted_from));
    end
    wait_all();
    reg_expect(credit_addr(o), 32'h100, $sformatf("CREDIT after a load of 0 at edge %0d", edge_number));
    $display("load_zero: load of 0 at edge %0d of cell time n (cycle %0d), output %0d over n-2 to n+3 %s, %s expected",
             edge_number, landed, o, seen, pattern);
  endtask

  task automatic zero_load_cases();
    int   o;
    int   a;
    int   y;
    int   x;
    int   got;
    int   stated [4];
    logic done [4];
    int   best;
    int   best_landed;
    int   best_periods;
    int   periods;
    int   landed;

    o = 10;
    a = 13;
    y = 12;
    x = 7;
    stated = '{0, 1, 7, 13};
    egr_on = 1'b0;
    set_flow(y, 40, o, 2);
    set_flow(x, 41, a, 0);
    set_flow(x, 42, o, 1);
    load_credit(o, 0);
    load_credit(a, 0);
    wait_all();

    // a first match gives the cell-time phase
    push_enqueue(y, 40);
    cells(3);
    schedule_pulse(o, cycle + 1);
    next_match(o, 4, got);
    if (got != y || !my_locked) fail($sformatf("load_zero: first match of output %0d went to input %0d", o, got));
    cells(2);
    find_zero_landings(o, stated);
    for (int c = 0; c < 4; c++) begin
      if (zero_period_cycles == 0 || zero_post[stated[c]] < 0) return;
    end

    gen_flows[y].push_back(40);
    gen_cap[y] = 6;
    gen_on[y] = 1'b1;
    push_enqueue(x, 42);
    push_enqueue(x, 42);
    gen_flows[x].push_back(41);
    gen_cap[x] = 24;
    gen_on[x] = 1'b1;

    // the cases in the order of their next landing
    for (int c = 0; c < 4; c++) done[c] = 1'b0;
    for (int n = 0; n < 4; n++) begin
      best = -1;
      for (int c = 0; c < 4; c++) begin
        periods = (cycle + 320 - zero_land[stated[c]] + zero_period_cycles - 1) / zero_period_cycles;
        landed = zero_land[stated[c]] + periods * zero_period_cycles;
        if (!done[c] && (best < 0 || landed < best_landed)) begin
          best = c;
          best_landed = landed;
          best_periods = periods;
        end
      end
      done[best] = 1'b1;
      while (cycle < best_landed - 320) @(posedge clk);
      zero_load_case(o, a, y, x, stated[best], zero_post[stated[best]] + best_periods * zero_period_hclk, best_landed);
    end
    gen_on[x] = 1'b0;
    gen_on[y] = 1'b0;
    $display("load_zero: period %0d hclk edges and %0d cycles, 4 loads of 0 while output %0d is matched in iteration 2",
             zero_period_hclk, zero_period_cycles, o);
  endtask

  task automatic test_load_zero();
    traffic_defaults();
    reg_write(REG_INEN, 32'h0000_ffff);
    zero_load_cases();
    drain(200);
  endtask

  task automatic test_config();
    logic [31:0] rdata;
    logic [31:0] first;
    logic        err;
    int          start;
    int          ticks;
    logic [15:0] bad [$];
    ahb_req_t    r;
    int          id;

    traffic_defaults();

    // reset values and plain registers
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    reg_expect(REG_INEN, 32'h0, "INEN at reset");
    reg_write(REG_INEN, 32'hffff_ffff);
    reg_expect(REG_INEN, 32'h0000_ffff, "INEN");
    reg_write(REG_INEN, 32'h0000_1234);
    reg_expect(REG_INEN, 32'h0000_1234, "INEN");
    reg_expect(credit_addr(7), 32'h0, "CREDIT at reset");
    reg_write(credit_addr(7), 32'h0000_00ab);
    reg_expect(credit_addr(7), 32'h0000_01ab, "CREDIT");
    reg_expect(flow_addr(4, 17), 32'h0, "FLOW at reset");
    reg_write(flow_addr(4, 17), 32'h0000_003b);
    reg_expect(flow_addr(4, 17), 32'h0000_003b, "FLOW");
    for (int pass = 0; pass < 2; pass++) begin
      for (int o = 0; o < PORTS; o++) begin
        reg_write(credit_addr(o), 32'((pass == 0) ? (8'h5a ^ (o * 17)) : ~(8'h5a ^ (o * 17))) & 32'hff);
      end
      for (int o = 0; o < PORTS; o++) begin
        reg_expect(credit_addr(o), 32'h100 | (32'((pass == 0) ? (8'h5a ^ (o * 17)) : ~(8'h5a ^ (o * 17))) & 32'hff),
                   "CREDIT pattern");
      end
    end
    for (int i = 0; i < PORTS; i++) reg_write(flow_addr(i, 20 + 2 * i), 32'((i % 4) * 16 + 15 - i));
    for (int i = 0; i < PORTS; i++) reg_expect(flow_addr(i, 20 + 2 * i), 32'((i % 4) * 16 + 15 - i), "FLOW pattern");
    reg_expect(count_addr(9, 2), 32'h0, "CNTL at reset");
    reg_expect(count_addr(9, 2) + 16'h4, 32'h0, "CNTH at reset");

    // one cell time every 16 cycles
    reg_read(REG_CTIME, first);
    start = ahb_done_cycle[(ahb_next_id - 1) % SLOTS];
    clocks(1600);
    reg_read(REG_CTIME, rdata);
    ticks = (ahb_done_cycle[(ahb_next_id - 1) % SLOTS] - start) / 16;
    if (int'(rdata - first) < ticks - 3 || int'(rdata - first) > ticks + 3) begin
      fail($sformatf("CTIME advanced by %0d in %0d cell times", rdata - first, ticks));
    end

    // ERROR responses that change nothing
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        reg_access(1'b1, REG_INEN, 32'h0000_ffff, 3'(size), EXP_ERROR, rdata, err);
        reg_access(1'b0, REG_INEN, 32'h0, 3'(size), EXP_ERROR, rdata, err);
      end
    end
    bad = '{16'h000d, 16'h000e, 16'h000f, 16'h0042, 16'h1001, 16'h2002};
    foreach (bad[n]) begin
      reg_access(1'b1, bad[n], 32'h0000_ffff, 3'd2, EXP_ERROR, rdata, err);
      reg_access(1'b0, bad[n], 32'h0, 3'd2, EXP_ERROR, rdata, err);
    end
    bad = '{16'h0014, 16'h0018, 16'h003c, 16'h0080, 16'h00fc, 16'h0100, 16'h0ffc, 16'h2200, 16'h3000, 16'h8000, 16'hfffc};
    foreach (bad[n]) begin
      reg_access(1'b1, bad[n], 32'h0000_ffff, 3'd2, EXP_ERROR, rdata, err);
      reg_access(1'b0, bad[n], 32'h0, 3'd2, EXP_ERROR, rdata, err);
    end
    bad = '{REG_ID, REG_STATUS, REG_CTIME, count_addr(0, 0), count_addr(9, 2) + 16'h4, count_addr(15, 3)};
    foreach (bad[n]) begin
      reg_access(1'b1, bad[n], 32'h0000_0003, 3'd2, EXP_ERROR, rdata, err);
    end
    reg_expect(REG_INEN, 32'h0000_1234, "INEN after refused writes");
    reg_expect(REG_ID, ID_BASE + ts_w, "ID after a refused write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a refused write");

    // transfers that are not for this slave, or not transfers
    r = make_req(1'b1, REG_INEN, 32'h0000_0001, 3'd2);
    r.sel = 1'b0;
    id = ahb_post(r, EXP_OKAY);
    r = make_req(1'b1, REG_INEN, 32'h0000_0002, 3'd2);
    r.trans = 2'b00;
    id = ahb_post(r, EXP_OKAY);
    r.trans = 2'b01;
    id = ahb_post(r, EXP_OKAY);
    ahb_wait(id);
    for (int n = id - 2; n <= id; n++) begin
      if (ahb_waits[n % SLOTS] != 0) fail("wait states on an idle or deselected transfer");
    end
    reg_expect(REG_INEN, 32'h0000_1234, "INEN after idle transfers");

    // an incrementing burst is taken beat by beat
    for (int n = 0; n < 4; n++) begin
      r = make_req(1'b0, 16'(4 * n), 32'h0, 3'd2);
      r.burst = 3'b011;
      r.trans = (n == 0) ? 2'b10 : 2'b11;
      id = ahb_post(r, EXP_OKAY);
    end
    ahb_wait(id);
    if (ahb_rdata[(id - 3) % SLOTS] != ID_BASE + ts_w || ahb_rdata[(id - 2) % SLOTS] != 32'h1 ||
        ahb_rdata[(id - 1) % SLOTS] != 32'h0 || ahb_rdata[id % SLOTS] != 32'h0000_1234) begin
      fail("INCR4 burst of reads over ID, STATUS, CONTROL and INEN returned other data");
    end
    reg_write(REG_CONTROL, 32'h0000_0002);

    // FLOW writes are refused while the flow is active
    set_flow(6, 3, 2, 1);
    load_credit(2, 16);
    wait_all();
    reg_write(REG_INEN, 32'h0000_ffbf);
    cells(3);
    for (int n = 0; n < 3; n++) push_enqueue(6, 3);
    cells(6);
    reg_access(1'b1, flow_addr(6, 3), 32'h0000_0015, 3'd2, EXP_ERROR, rdata, err);
    reg_expect(flow_addr(6, 3), 32'h0000_0112, "FLOW of an active flow");
    cells(4);
    if (in_deq_count[6] != 0) fail("input 6 matched while disabled");
    reg_write(REG_INEN, 32'h0000_ffff);
    cells(8);
    if (in_deq_count[6] != 3) fail($sformatf("input 6 dequeued %0d of 3 words once enabled", in_deq_count[6]));
    reg_access(1'b1, flow_addr(6, 3), 32'h0000_0015, 3'd2, EXP_OKAY, rdata, err);
    reg_expect(flow_addr(6, 3), 32'h0000_0015, "FLOW rewritten when idle");
    push_enqueue(6, 3);
    load_credit(5, 4);
    wait_all();
    cells(6);
    if (out_deq_count[5] != 1) fail("flow on its new output was not served");
    $display("config: register map, %0d refused accesses, INEN, CTIME over %0d cell times, FLOW refusal", 60, ticks);
    drain(100);
  endtask

  task automatic test_random();
    int          per_input;
    logic [31:0] rdata;
    int          action;
    int          i;
    int          f;
    int          o;
    logic [15:0] enables;

    traffic_defaults();
    per_input = 4 + pick(rng_test, 9);
    random_flows(per_input, 2 + pick(rng_test, per_input / 2));
    for (int k = 0; k < PORTS; k++) begin
      egr_min[k] = 8 + pick(rng_test, 40);
      egr_max[k] = egr_min[k] + pick(rng_test, 80);
      deq_mode[k] = pick(rng_test, 2) == 0 ? DEQ_HIGH : DEQ_RANDOM;
      deq_low_percent[k] = pick(rng_test, 60);
      deq_low_max[k] = pick(rng_test, 40);
      gen_cap[k] = 4 + pick(rng_test, 40);
    end
    start_traffic(2 + pick(rng_test, 12));

    for (int n = 0; n < 120; n++) begin
      cells(1 + pick(rng_test, 4));
      action = pick(rng_test, 10);
      case (action)
        0: reg_read(count_addr(pick(rng_test, 16), pick(rng_test, 4)), rdata);
        1: reg_read(credit_addr(pick(rng_test, 16)), rdata);
        2: reg_read(flow_addr(pick(rng_test, 16), pick(rng_test, 8)), rdata);
        3: reg_read(REG_STATUS, rdata);
        4: begin
          enables = 16'hffff;
          for (int b = 0; b < 3; b++) enables[pick(rng_test, 16)] = 1'b0;
          reg_write(REG_INEN, {16'h0, enables});
        end
        5: load_credit(pick(rng_test, 16), pick(rng_test, 20));
        6: begin
          i = pick(rng_test, 16);
          f = pick(rng_test, FLOWS);
          if (flow_state(i, f) == 0) begin
            set_flow(i, f, pick(rng_test, 16), pick(rng_test, 4));
            wait_all();
            gen_flows[i].push_back(f);
          end
        end
        7: reg_write(REG_CONTROL, 32'h2);
        8: begin
          i = pick(rng_test, 16);
          deq_mode[i] = pick(rng_test, 3);
          if (deq_mode[i] == DEQ_LOW && pick(rng_test, 2) == 0) deq_mode[i] = DEQ_RANDOM;
        end
        default: begin
          i = pick(rng_test, 16);
          gen_on[i] = !gen_on[i];
        end
      endcase
      wait_all();
    end
    $display("random: 120 actions, %0d dequeue words", deq_total);
    drain(400);
    read_all_counts();
  endtask

  // main

  real watchdog_ns = 200000.0;

  initial begin
    int unsigned seed;
    logic [31:0] rdata;

    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_test = rng_test ^ (seed * 32'h9e37_79b9);
    rng_enq = rng_enq ^ (seed * 32'h85eb_ca6b);
    rng_deq = rng_deq ^ (seed * 32'hc2b2_ae35);
    rng_egr = rng_egr ^ (seed * 32'h27d4_eb2f);
    core_reset_ns = (32.0 * clk_ns > 8.0 * HCLK_NS) ? 32.0 * clk_ns : 8.0 * HCLK_NS;

    for (int k = 0; k < PORTS * FLOWS; k++) flow_busy[k] = 1'b0;
    for (int o = 0; o < PORTS; o++) begin
      cr_load_pending[o] = 0;
      cr_land_known[o] = 1'b0;
      cr_land_edge[o] = 0;
      cr_land_value[o] = 0;
      cr_watch[o] = 0;
      egr_pending[o] = 0;
      out_deq_count[o] = 0;
      out_deq_input[o] = -1;
      out_deq_cycle[o] = 0;
      in_deq_count[o] = 0;
      seq_next[o] = 0;
      deq_low_left[o] = 0;
      for (int n = 0; n < 256; n++) egr_due[o][n] = 0;
      for (int n = 0; n < 32; n++) begin
        cr_hist_lo[o][n] = 0;
        cr_hist_hi[o][n] = 0;
        cr_hist_en[o][n] = 0;
      end
    end
    for (int n = 0; n < 4; n++) pulse_seen[n] = '0;
    for (int n = 0; n < 32; n++) ready_seen[n] = '0;
    traffic_defaults();
    credit_reset();
    model_reset();

    case (test_name)
      "wrap": watchdog_ns = 40000.0 + 16.0 * clk_ns * 2400.0;
      "reset_cross": watchdog_ns = 400000.0;
      "credits": watchdog_ns = 60000.0;
      default: watchdog_ns = 200000.0;
    endcase

    // both resets from the start, longer than their minimum
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(10.0 * HCLK_NS + 1.1);
    hresetn = 1'b1;
    judge_fabric = 1'b1;
    #(core_reset_ns + 3.0);
    rst_n = 1'b1;
    judge = 1'b1;

    wait_ready(400);
    reg_read(REG_ID, rdata);
    $display("test %s, seed %0d, clk %.3f ns, TS_W %0d", test_name, seed, clk_ns, ts_w);

    case (test_name)
      "workload": test_workload();
      "permutation": test_permutation();
      "reserve": test_reserve();
      "wrap": test_wrap();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_cross": test_reset_cross();
      "credits": test_credits();
      "load_zero": test_load_zero();
      "config": test_config();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + xbar_errors + ahb_errors;
    $display("%0d cell times checked against the matching rules, %0d left out while INEN or a credit count was uncertain",
             predicted_cells, skipped_cells);
    if (unknown_cycles > 0 || unknown_words > 0) begin
      $display("%0d cycles with unknown control outputs, %0d dequeue words with unknown bits", unknown_cycles, unknown_words);
    end
    $display("%0d cycles, %0d dequeue words, %0d register accesses, %0d errors", cycle, deq_total, ahb_next_id, total);
    $display("FIGURE run_start_ns %.3f", 0.0);
    $display("FIGURE run_end_ns %.3f", $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total);
    end
    $finish;
  endtask

  initial begin
    #1000.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: run %s still going at %.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
