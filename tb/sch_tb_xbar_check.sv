module sch_tb_xbar_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  int           cycle,
  input  logic [15:0]  deq_valid,
  input  logic [15:0]  deq_ready,
  input  logic [415:0] deq_data,
  input  logic [79:0]  xbar_sel,
  output int           errors,
  output logic         locked,
  output int           phase
);

  logic [15:0] ready_history [16];
  logic [79:0] last_sel;
  logic [15:0] expect_valid;
  logic [3:0]  expect_input [16];
  int          expect_cycle;

  initial begin
    errors = 0;
    locked = 1'b0;
    phase = 0;
    last_sel = '0;
    expect_valid = '0;
    expect_cycle = -100;
    for (int i = 0; i < 16; i++) begin
      ready_history[i] = '0;
      expect_input[i] = '0;
    end
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // the cell-time boundary is learned from the first dequeue word or select change after each core reset
  always @(posedge clk) begin
    logic [15:0] taken;
    logic [15:0] named;
    logic [4:0]  sel;
    logic        expected;
    logic [3:0]  output_number;

    taken = deq_valid & deq_ready;

    if (rst_n !== 1'b1 || judge !== 1'b1) begin
      locked = 1'b0;
      expect_valid = '0;
      expect_cycle = -100;
    end else if ($isunknown(deq_valid) || $isunknown(xbar_sel)) begin
      fail($sformatf("unknown value on deq_valid (%b) or xbar_sel", deq_valid));
    end else begin

      // words only to reserved managers
      for (int i = 0; i < 16; i++) begin
        if (deq_valid[i] && !deq_ready[i]) begin
          fail($sformatf("input %0d: deq_valid while deq_ready is low", i));
        end
        if (taken[i] && ready_history[i][14:0] != 15'h7fff) begin
          fail($sformatf("input %0d: dequeue word although deq_ready was low at the sample of this cell time (history %b)",
                         i, ready_history[i]));
        end
        if (taken[i] && $isunknown(deq_data[26*i +: 26])) begin
          fail($sformatf("input %0d: unknown deq_data", i));
        end
      end

      // phase
      if (!locked) begin
        if (taken != '0) begin
          locked = 1'b1;
          phase = (cycle + 2) % 16;
        end else if (xbar_sel != last_sel) begin
          locked = 1'b1;
          phase = cycle % 16;
        end else if (xbar_sel != '0) begin
          fail("xbar_sel is not zero before the first matching");
        end
      end

      // selects against the dequeues two cycles earlier
      if (locked && (cycle % 16) == phase) begin
        named = '0;
        for (int o = 0; o < 16; o++) begin
          sel = xbar_sel[5*o +: 5];
          expected = (expect_cycle == cycle - 2) && expect_valid[o];
          if (sel[4] && !expected) begin
            fail($sformatf("output %0d: xbar_sel names input %0d with no dequeue word two cycles before", o, sel[3:0]));
          end else if (!sel[4] && expected) begin
            fail($sformatf("output %0d: dequeue word of input %0d has no xbar_sel", o, expect_input[o]));
          end else if (sel[4] && sel[3:0] != expect_input[o]) begin
            fail($sformatf("output %0d: xbar_sel names input %0d, dequeue word came from input %0d",
                           o, sel[3:0], expect_input[o]));
          end
          if (sel[4]) begin
            if (named[sel[3:0]]) begin
              fail($sformatf("xbar_sel names input %0d for two outputs", sel[3:0]));
            end
            named[sel[3:0]] = 1'b1;
          end
        end
      end else if (locked && xbar_sel != last_sel) begin
        fail("xbar_sel changed inside a cell time");
      end

      // dequeue words of this cycle
      if (taken != '0) begin
        if (locked && ((cycle + 2) % 16) != phase) begin
          fail($sformatf("dequeue words (%b) outside the dequeue cycle of the cell time", taken));
        end
        expect_valid = '0;
        expect_cycle = cycle;
        for (int i = 0; i < 16; i++) begin
          if (taken[i]) begin
            output_number = deq_data[26*i + 22 +: 4];
            if (expect_valid[output_number]) begin
              fail($sformatf("inputs %0d and %0d both dequeue for output %0d", expect_input[output_number], i, output_number));
            end
            expect_valid[output_number] = 1'b1;
            expect_input[output_number] = i[3:0];
          end
        end
      end
    end

    last_sel = xbar_sel;
    for (int i = 0; i < 16; i++) begin
      ready_history[i] = {ready_history[i][14:0], deq_ready[i] === 1'b1};
    end
  end

endmodule
