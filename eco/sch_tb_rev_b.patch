--- a/tb/sch_tb.sv
+++ b/tb/sch_tb.sv
@@ -734,9 +734,9 @@
       return;
     end
     for (int o = 0; o < PORTS; o++) begin
-      if (cr_hist_en[o][edge0 % 32] == 1 && cr_hist_lo[o][edge0 % 32] >= 1) begin
+      if (cr_hist_en[o][edge0 % 32] == 1 && cr_hist_lo[o][edge0 % 32] >= credits_needed(o, at)) begin
         eligible[o] = 1'b1;
-      end else if (cr_hist_en[o][edge0 % 32] == 0 || cr_hist_hi[o][edge0 % 32] == 0) begin
+      end else if (cr_hist_en[o][edge0 % 32] == 0 || cr_hist_hi[o][edge0 % 32] < credits_needed(o, at)) begin
         eligible[o] = 1'b0;
       end else begin
         skipped_cells = skipped_cells + 1;
@@ -2237,9 +2237,9 @@
                        pulse_at, out_deq_cycle[3], out_deq_count[3] - count_before, od));
       end
       cells(4);
-      if (out_deq_count[3] != count_before + 2 || out_deq_cycle[3] != od + ((delta <= 3) ? 16 : 32)) begin
+      if (out_deq_count[3] != count_before + 2 || out_deq_cycle[3] != od + ((delta <= 3 && !revision_b()) ? 16 : 32)) begin
         fail($sformatf("pulse %0d cycles from the debit: second match at cycle %0d (%0d matches), cycle %0d expected",
-                       delta, out_deq_cycle[3], out_deq_count[3] - count_before, od + ((delta <= 3) ? 16 : 32)));
+                       delta, out_deq_cycle[3], out_deq_count[3] - count_before, od + ((delta <= 3 && !revision_b()) ? 16 : 32)));
       end
       reg_expect(credit_addr(3), 32'h100, "CREDIT after a pulse beside the debit");
     end
@@ -2808,6 +2808,7 @@
     $display("test %s, seed %0d, clk %.3f ns, TS_W %0d", test_name, seed, clk_ns, ts_w);
 
     case (test_name)
+      "revision_b": test_revision_b();
       "workload": test_workload();
       "permutation": test_permutation();
       "reserve": test_reserve();
@@ -2851,4 +2852,6 @@
     finish_run();
   end
 
+  `include "sch_tb_revision_b.svh"
+
 endmodule
--- /dev/null
+++ b/tb/sch_tb_revision_b.svh
@@ -0,0 +1,362 @@
+  // revision B eligibility
+
+  function automatic logic revision_b();
+    string revision;
+    return $value$plusargs("revision=%s", revision) && revision == "B";
+  endfunction
+
+  initial begin
+    string revision;
+    if ($value$plusargs("revision=%s", revision) && revision != "A" && revision != "B") begin
+      fail($sformatf("unknown revision %s, A or B expected", revision));
+    end
+  end
+
+  // dequeue words, outputs and selects of the last 256 cycles
+  logic [PORTS-1:0]   taken_at [256];
+  logic [DEQ_W-1:0]   word_at [256][PORTS];
+  logic [PORTS-1:0]   outputs_at [256];
+  logic [PORTS*5-1:0] xbar_at [256];
+  int                 predicted_at [256];
+
+  // the credit of each matching of one output comes back a fixed number of cycles after its dequeue word
+  int return_output = -1;
+  int return_delay = 0;
+
+  always @(posedge clk) begin
+    logic [PORTS-1:0] taken;
+    logic [PORTS-1:0] outputs;
+    logic [DEQ_W-1:0] word;
+    int               o;
+
+    outputs = '0;
+    for (int i = 0; i < PORTS; i++) begin
+      word = deq_data[DEQ_W*i +: DEQ_W];
+      taken[i] = deq_valid[i] === 1'b1 && deq_ready[i] === 1'b1 && !$isunknown(word);
+      word_at[cycle % 256][i] = word;
+      if (taken[i]) outputs[word[25:22]] = 1'b1;
+      if (taken[i] && int'(word[25:22]) == return_output) schedule_pulse(return_output, cycle + return_delay);
+    end
+    taken_at[cycle % 256] = taken;
+    outputs_at[cycle % 256] = outputs;
+    xbar_at[cycle % 256] = xbar_sel;
+    predicted_at[cycle % 256] = predicted_cells;
+
+    if (judge && revision_b()) begin
+      for (int i = 0; i < PORTS; i++) begin
+        o = word_at[cycle % 256][i][25:22];
+        if (taken[i] && outputs_at[(cycle + 240) % 256][o] && cr_hist_en[o][(cycle - 15) % 32] == 1 &&
+            cr_hist_hi[o][(cycle - 15) % 32] < 2) begin
+          fail($sformatf("output %0d matched to input %0d with one credit after its match in the previous cell time", o, i));
+        end
+      end
+    end
+  end
+
+  // credits that output o needs in the cell time whose dequeue words come at cycle at
+  function automatic int credits_needed(input int o, input int at);
+    if (revision_b() && outputs_at[(at + 240) % 256][o]) return 2;
+    return 1;
+  endfunction
+
+  function automatic int input_for(input int o, input int at);
+    for (int i = 0; i < PORTS; i++) begin
+      if (taken_at[at % 256][i] && word_at[at % 256][i][25:22] == o) return i;
+    end
+    return -1;
+  endfunction
+
+  function automatic int output_of(input int i, input int at);
+    return taken_at[at % 256][i] ? int'(word_at[at % 256][i][25:22]) : -1;
+  endfunction
+
+  // first dequeue cycle from a given cycle on, once the phase is known
+  function automatic int dequeue_cycle_from(input int from);
+    int at;
+    at = from;
+    while ((at + 2) % 16 != my_phase) at++;
+    return at;
+  endfunction
+
+  task automatic wait_cycle(input int at);
+    while (cycle < at) @(posedge clk);
+  endtask
+
+  task automatic wait_hclk(input int edge_number);
+    while (hcycle < edge_number) @(posedge hclk);
+    #0.1;
+  endtask
+
+  // Pattern character k tells whether output o goes to input i in the cell time whose words come at
+  // first + 16k. Both the dequeue words and the select shown in the next cell time are checked.
+  int case_count = 0;
+  int case_cells = 0;
+  int case_predicted = 0;
+
+  task automatic check_cells(input int o, input int i, input int first, input string pattern, input string what,
+                             input int busy_input, input int busy_output, output int predicted);
+    int    at;
+    int    got;
+    logic  expected;
+    logic [4:0] select;
+    string seen;
+
+    wait_cycle(first + 16 * pattern.len() + 10);
+    predicted = predicted_at[(first + 16 * pattern.len() - 2) % 256] - predicted_at[(first - 2) % 256];
+    seen = "";
+    for (int k = 0; k < pattern.len(); k++) begin
+      at = first + 16 * k;
+      expected = pattern[k] == "1";
+      got = input_for(o, at);
+      seen = {seen, (got >= 0) ? "1" : "0"};
+      if (expected && got != i) begin
+        fail($sformatf("%s: cell %0d of the case, output %0d went to input %0d, input %0d expected", what, k, o, got, i));
+      end else if (!expected && got >= 0) begin
+        fail($sformatf("%s: cell %0d of the case, output %0d granted to input %0d, no grant expected", what, k, o, got));
+      end
+      select = xbar_at[(at + 8) % 256][5*o +: 5];
+      if (select[4] !== expected || (expected && select[3:0] !== 4'(i))) begin
+        fail($sformatf("%s: cell %0d of the case, xbar_sel of output %0d reads %b, %s expected", what, k, o, select,
+                       expected ? $sformatf("input %0d", i) : "not valid"));
+      end
+      if (busy_input >= 0 && output_of(busy_input, at) != busy_output) begin
+        fail($sformatf("%s: cell %0d of the case, input %0d dequeued for output %0d, output %0d expected", what, k,
+                       busy_input, output_of(busy_input, at), busy_output));
+      end
+    end
+    $display("revision_b: %s: output %0d over %0d cell times %s, %s expected, %0d predicted", what, o, pattern.len(),
+             seen, pattern, predicted);
+    case_count = case_count + 1;
+    case_cells = case_cells + pattern.len();
+    case_predicted = case_predicted + predicted;
+  endtask
+
+  // Edge at which a CREDIT write posted after hclk edge h lands. Output o has nothing queued and a pulse in every
+  // cycle, and a load of zero drops the pulses before it, so the count read afterwards gives the landing edge.
+  task automatic measure_landing(input int o, input int h, output int landed);
+    int          first;
+    int          last;
+    int          id;
+    logic [31:0] rdata;
+
+    wait_hclk(h - 8);
+    first = cycle;
+    last = cycle + 100;
+    for (int at = first + 2; at <= last; at++) schedule_pulse(o, at);
+    wait_hclk(h);
+    id = ahb_post(make_req(1'b1, credit_addr(o), 32'h0, 3'd2), EXP_OKAY);
+    ahb_wait(id);
+    wait_cycle(last + 6);
+    reg_read(credit_addr(o), rdata);
+    landed = last + 2 - int'(rdata[7:0]);
+    if (rdata[7:0] == 0 || int'(rdata[7:0]) >= last - first - 1) begin
+      fail($sformatf("landing of a CREDIT write: count %0d after %0d pulses", rdata[7:0], last - first - 1));
+    end
+    load_credit(o, 0);
+    wait_all();
+  endtask
+
+  // clk cycles and hclk edges after which both clocks and the cell time line up again
+  int align_hclk = 0;
+  int align_cycles = 0;
+  int land_hclk = 0;
+  int land_cycle = 0;
+
+  // Finds an hclk edge whose CREDIT write lands between the debit of one cell time and the eligibility of the next,
+  // that is at one of the edges od - 2 to od + 1 around a dequeue cycle od. Successive hclk edges move the landing by
+  // three or four cycles, so one of five neighbours hits that window of four.
+  task automatic find_landing(input int o);
+    int clk_ps;
+    int base;
+    int h;
+    int landed;
+    int offset;
+
+    clk_ps = int'(clk_ns * 1000.0);
+    for (int n = 1; n <= 8000 && align_hclk == 0; n++) begin
+      if ((n * int'(HCLK_NS * 1000.0)) % clk_ps == 0 && ((n * int'(HCLK_NS * 1000.0)) / clk_ps) % 16 == 0) begin
+        align_hclk = n;
+        align_cycles = (n * int'(HCLK_NS * 1000.0)) / clk_ps;
+      end
+    end
+    if (align_hclk == 0) begin
+      fail($sformatf("revision_b: clk at %.3f ns never lines up with hclk and the cell time", clk_ns));
+      return;
+    end
+
+    base = hcycle + 40;
+    for (int d = 0; d < 6 && land_hclk == 0; d++) begin
+      h = base + d * (align_hclk + 1);
+      measure_landing(o, h, landed);
+      offset = ((landed - dequeue_cycle_from(landed)) % 16 + 16) % 16;
+      if (offset <= 1 || offset >= 14) begin
+        land_hclk = h;
+        land_cycle = landed;
+      end
+    end
+    if (land_hclk == 0) fail("revision_b: no CREDIT write landed between two cell times");
+    $display("revision_b: a CREDIT write posted at hclk edge %0d lands at cycle %0d, repeating every %0d hclk edges and %0d cycles",
+             land_hclk, land_cycle, align_hclk, align_cycles);
+  endtask
+
+  // One case on output o and its requester i: pulses before cell time n, optionally a pulse that meets the debit
+  // of cell time n, optionally a CREDIT load that lands after that debit and before cell time n + 1, and optionally
+  // the credit of every matching returned a given number of cycles after its dequeue word.
+  task automatic credit_case(input int o, input int i, input int pulses, input logic debit_pulse, input int load_value,
+                             input int delay, input string pattern_a, input string pattern_b, input string what,
+                             input int busy_input, input int busy_output);
+    int od;
+    int h;
+    int landed;
+    int k;
+    int mismatched_before;
+    int predicted;
+    int id;
+    string text;
+
+    if (busy_input >= 0) begin
+      load_credit(busy_output, 255);
+      wait_all();
+    end
+    cells(2);
+    if (load_value > 0) begin
+      k = (hcycle + 40 - land_hclk + align_hclk - 1) / align_hclk;
+      h = land_hclk + k * align_hclk;
+      landed = land_cycle + k * align_cycles;
+      od = dequeue_cycle_from(landed - 1);
+      if (od > landed + 2) fail($sformatf("%s: the CREDIT write lands at cycle %0d, not next to a debit", what, landed));
+    end else begin
+      od = dequeue_cycle_from(cycle + 48);
+    end
+
+    wait_cycle(od - 200);
+    for (int p = 0; p < pulses; p++) schedule_pulse(o, od - 17 - p);
+    if (debit_pulse) schedule_pulse(o, od - 4);
+    if (delay > 0) begin
+      return_output = o;
+      return_delay = delay;
+    end
+    mismatched_before = mismatched_cells;
+    if (load_value > 0) begin
+      wait_hclk(h);
+      id = ahb_post(make_req(1'b1, credit_addr(o), 32'(load_value), 3'd2), EXP_OKAY);
+    end
+
+    text = $sformatf("%s, iteration %0d", what, (busy_input >= 0) ? 2 : 1);
+    check_cells(o, i, od - 16, revision_b() ? pattern_b : pattern_a, text, busy_input, busy_output, predicted);
+    if (delay > 0) begin
+      return_output = -1;
+      cells(8);
+    end
+    wait_all();
+    reg_expect(credit_addr(o), 32'h100, {text, ", CREDIT afterwards"});
+
+    // the credit model keeps a range after a load that met a debit, so a load of the same zero makes it exact again
+    if (load_value > 0) begin
+      load_credit(o, 0);
+      wait_all();
+    end
+    if (mismatched_cells != mismatched_before) fail($sformatf("%s: the matching rules disagree with the design", text));
+  endtask
+
+  task automatic test_revision_b();
+    int got;
+    int od;
+    int start;
+    int count_before;
+    int output_b;
+    int output_a;
+    int input_y;
+    int input_x;
+    int predicted;
+
+    // output 9 serves input 11 alone, or input 11 in iteration 2 while input 6 accepts output 4 in iteration 1
+    output_b = 9;
+    output_a = 4;
+    input_y = 11;
+    input_x = 6;
+    traffic_defaults();
+    set_flow(input_y, 20, output_b, 2);
+    set_flow(input_x, 21, output_a, 0);
+    set_flow(input_x, 22, output_b, 1);
+    load_credit(output_b, 0);
+    load_credit(output_a, 0);
+    wait_all();
+    reg_write(REG_INEN, 32'h0000_ffff);
+
+    // one credit with no match before, which also gives the cell-time phase
+    push_enqueue(input_y, 20);
+    cells(3);
+    schedule_pulse(output_b, cycle + 1);
+    next_match(output_b, 4, got);
+    if (got != input_y) fail($sformatf("revision_b: first match of output %0d went to input %0d", output_b, got));
+    cells(2);
+    if (!my_locked) fail("revision_b: cell-time phase not known");
+    find_landing(output_b);
+
+    gen_flows[input_y].push_back(20);
+    gen_cap[input_y] = 6;
+    gen_on[input_y] = 1'b1;
+    cells(8);
+
+    for (int iteration = 1; iteration <= 2; iteration++) begin
+      int busy_input;
+      busy_input = -1;
+      if (iteration == 2) begin
+        push_enqueue(input_x, 22);
+        push_enqueue(input_x, 22);
+        gen_flows[input_x].push_back(21);
+        gen_cap[input_x] = 24;
+        gen_on[input_x] = 1'b1;
+        cells(4);
+        busy_input = input_x;
+      end
+      credit_case(output_b, input_y, 1, 1'b0, 0, 0, "01000", "01000", "one credit, no match before", busy_input, output_a);
+      credit_case(output_b, input_y, 2, 1'b0, 0, 0, "011000", "010100", "one credit after a match", busy_input, output_a);
+      credit_case(output_b, input_y, 3, 1'b0, 0, 0, "0111000", "0110100", "two credits after a match", busy_input, output_a);
+      credit_case(output_b, input_y, 1, 1'b1, 0, 0, "011000", "010100", "pulse in the debit cycle, one credit", busy_input, output_a);
+      credit_case(output_b, input_y, 2, 1'b1, 0, 0, "0111000", "0110100", "pulse in the debit cycle, two credits", busy_input, output_a);
+      credit_case(output_b, input_y, 1, 1'b0, 1, 0, "011000", "010100", "load of one between cell times", busy_input, output_a);
+      credit_case(output_b, input_y, 1, 1'b0, 2, 0, "0111000", "0110100", "load of two between cell times", busy_input, output_a);
+      credit_case(output_b, input_y, 2, 1'b0, 0, 6, "011111111", "010101010", "two credits, each back two cell times later",
+                  busy_input, output_a);
+      credit_case(output_b, input_y, 3, 1'b0, 0, 6, "011111111", "011111111", "three credits, each back two cell times later",
+                  busy_input, output_a);
+    end
+
+    // output 9 matched in the last cell time before a core reset, then two credits for the first match after it
+    gen_on[input_x] = 1'b0;
+    gen_on[input_y] = 1'b0;
+    while (enq_queue[input_x].size() > 0 || enq_queue[input_y].size() > 0) @(posedge clk);
+    load_credit(output_b, 100);
+    wait_all();
+    next_match(output_b, 4, got);
+    if (got != input_y) fail($sformatf("revision_b: match before the reset went to input %0d", got));
+    pulse_core_reset();
+    wait_all();
+    wait_ready(400);
+    set_flow(input_y, 20, output_b, 2);
+    load_credit(output_b, 0);
+    wait_all();
+    reg_write(REG_INEN, 32'h0000_ffff);
+    for (int n = 0; n < 3; n++) push_enqueue(input_y, 20);
+    cells(5);
+    count_before = out_deq_count[output_b];
+    start = cycle + 1;
+    schedule_pulse(output_b, start);
+    schedule_pulse(output_b, start + 1);
+    next_match(output_b, 4, got);
+    od = out_deq_cycle[output_b];
+    if (got != input_y || out_deq_count[output_b] != count_before + 1) begin
+      fail($sformatf("first match after the core reset: input %0d, %0d matches", got, out_deq_count[output_b] - count_before));
+    end else begin
+      if (od - 15 < start + 2 || od - 15 >= start + 18) begin
+        fail($sformatf("first match after the core reset at cycle %0d, pulses counted from cycle %0d", od, start + 2));
+      end
+      check_cells(output_b, input_y, od, revision_b() ? "1010" : "1100", "first match after a core reset", -1, 0, predicted);
+    end
+
+    $display("revision_b: revision %s, %0d cases over %0d cell times, %0d of them predicted by the matching rules",
+             revision_b() ? "B" : "A", case_count, case_cells, case_predicted);
+    drain(400);
+  endtask
