module sch_tile_input
  import sch_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              phase,
  input  logic [TS_W-1:0]          ct,
  input  logic                     walking,
  input  logic [5:0]               walk_index,

  // ingress manager
  input  logic                     enq_valid,
  input  logic [ENQ_W-1:0]         enq_data,
  output logic                     enq_ready,
  output logic                     deq_valid,
  output logic [DEQ_W-1:0]         deq_data,
  input  logic                     deq_ready,

  // bus
  output logic [PORTS-1:0]         req_valid,
  output logic [PORTS*KEY_W-1:0]   req_key,
  input  logic [PORTS-1:0]         gnt_valid,
  output logic                     acc_valid,
  output logic [3:0]               acc_output,

  // configuration
  input  logic                     input_enable,
  input  logic                     cfg_read,
  input  logic                     cfg_write,
  input  logic [5:0]               cfg_flow,
  input  logic [CFG_FLOW_W-1:0]    cfg_wdata,
  output logic [6:0]               cfg_status
);

  // flow word
  localparam int HEAD = 0;
  localparam int TAIL = 8;
  localparam int NEXT = 16;
  localparam int PORT = 22;
  localparam int PRIO = 26;
  localparam int ACTIVE = 28;
  localparam int STAMP = 29;
  localparam int FLOW_USED_W = STAMP + TS_W;

  // list word
  localparam int LIST_HEAD = 0;
  localparam int LIST_TAIL = 6;
  localparam int LIST_STAMP = 12;

  // link word
  localparam int LINK_NEXT = 26;

  // memory ports
  logic                     flow_ce;
  logic                     flow_we;
  logic [5:0]               flow_addr;
  logic [FLOW_WORD_W-1:0]   flow_wdata;
  logic [FLOW_WORD_W-1:0]   flow_rdata_low;
  logic [FLOW_WORD_W-1:0]   flow_rdata_high;
  logic [FLOW_WORD_W-1:0]   flow_rdata;
  logic                     flow_bank;
  logic                     link_ce;
  logic                     link_we;
  logic [7:0]               link_addr;
  logic [LINK_WORD_W-1:0]   link_wdata;
  logic [LINK_WORD_W-1:0]   link_rdata;
  logic                     list_ce;
  logic                     list_we;
  logic [5:0]               list_addr;
  logic [LIST_WORD_W-1:0]   list_wdata;
  logic [LIST_WORD_W-1:0]   list_rdata;

  // fields of the words just read
  logic [7:0]               read_head;
  logic [7:0]               read_tail;
  logic [5:0]               read_next;
  logic [3:0]               read_port;
  logic [1:0]               read_prio;
  logic                     read_active;
  logic [TS_W-1:0]          read_stamp;
  logic [5:0]               list_head;
  logic [5:0]               list_tail;
  logic [TS_W-1:0]          list_stamp;

  // enqueue buffer and pipeline
  logic                     buffer_clk;
  logic                     buffer_full;
  logic [ENQ_W-1:0]         buffer_data;
  logic                     transfer;
  logic                     take;
  logic                     buffer_full_next;
  logic                     map_full_next;
  logic [7:0]               alloc_index;
  logic                     enqueue_clk;
  logic                     enqueue_valid;
  logic [5:0]               enqueue_flow;
  logic [DESC_W-1:0]        enqueue_desc;
  logic [7:0]               enqueue_index;
  logic                     enqueue_word_clk;
  logic [7:0]               e_head;
  logic [7:0]               e_tail;
  logic [5:0]               e_next;
  logic [3:0]               e_port;
  logic [1:0]               e_prio;
  logic                     e_active;
  logic [TS_W-1:0]          e_stamp;
  logic                     activation;
  logic                     enqueue_list_clk;
  logic                     e_listed;
  logic [5:0]               e_list_head;
  logic [TS_W-1:0]          e_list_stamp;
  logic                     enqueue_link_clk;
  logic [DESC_W-1:0]        tail_desc;
  logic [FLOW_WORD_W-1:0]   enqueue_word;
  logic [LIST_WORD_W-1:0]   activation_list;

  // list tail update, shared by the activation and refresh case a
  logic                     tail_read_enqueue;
  logic                     tail_read_refresh;
  logic                     tail_pending;
  logic [5:0]               tail_flow;
  logic [5:0]               tail_new_next;
  logic                     tail_word_clk;
  logic [NEXT-1:0]          tail_links;
  logic [FLOW_USED_W-1:PORT] tail_fields;
  logic [FLOW_WORD_W-1:0]   tail_update;
  logic                     tail_write;

  // configuration
  logic                     cfg_write_now;
  logic [FLOW_WORD_W-1:0]   cfg_word;

  // non-empty map
  logic                     list_map_clk;
  logic [PORTS*PRIOS-1:0]   list_nonempty;
  logic                     list_set;
  logic                     list_clear;

  // accept and served flow
  logic [5:0]               lookup_flow;
  logic                     serve_clk;
  logic                     serve_valid;
  logic [5:0]               serve_flow;
  logic [3:0]               serve_port;
  logic                     refresh_go;
  logic [5:0]               refresh_flow;

  // refresh pipeline
  logic                     f_backlog;
  logic                     f_alone;
  logic [PRIOS-1:0]         port_lists;
  logic [PRIOS-1:0]         higher_lists;
  logic [PRIOS-1:0]         other_lists;
  logic [1:0]               other_prio;
  logic                     refresh_clk;
  logic                     f_backlog_q;
  logic                     f_alone_q;
  logic                     higher_q;
  logic                     other_found_q;
  logic [1:0]               f_prio_q;
  logic [1:0]               other_prio_q;
  logic [7:0]               f_head_q;
  logic [7:0]               f_tail_q;
  logic [5:0]               f_next_q;
  logic                     case_d;
  logic [7:0]               f_new_head;
  logic [FLOW_WORD_W-1:0]   refresh_word;
  logic [LIST_WORD_W-1:0]   refresh_list;
  logic                     nominee_write;
  logic                     nominee_valid;
  logic [5:0]               nominee_flow;
  logic [1:0]               nominee_prio;
  logic [TS_W-1:0]          nominee_stamp;
  logic                     deq_clk;

  // slot owners
  logic                     flow_walk;
  logic                     flow_tail_write;
  logic                     flow_enqueue_read;
  logic                     flow_tail_read;
  logic                     flow_enqueue_write;
  logic                     flow_cfg_read;
  logic                     flow_cfg_write;
  logic                     flow_refresh_read;
  logic                     flow_next_read;
  logic                     flow_refresh_write;
  logic                     link_tail_read;
  logic                     link_new_write;
  logic                     link_tail_write;
  logic                     link_head_read;
  logic                     list_walk;
  logic                     list_enqueue_read;
  logic                     list_enqueue_write;
  logic                     list_refresh_read;
  logic                     list_refresh_write;

  // memories
  sch_ram_flow u_flow_low (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (flow_ce & !flow_addr[5] & !test_mode),
    .we     (flow_we),
    .addr   (flow_addr[4:0]),
    .wdata  (flow_wdata),
    .rdata  (flow_rdata_low)
  );

  sch_ram_flow u_flow_high (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (flow_ce & flow_addr[5] & !test_mode),
    .we     (flow_we),
    .addr   (flow_addr[4:0]),
    .wdata  (flow_wdata),
    .rdata  (flow_rdata_high)
  );

  sch_ram_link u_link (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (link_ce & !test_mode),
    .we     (link_we),
    .addr   (link_addr),
    .wdata  (link_wdata),
    .rdata  (link_rdata)
  );

  sch_ram_list u_list (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (list_ce & !test_mode),
    .we     (list_we),
    .addr   (list_addr),
    .wdata  (list_wdata),
    .rdata  (list_rdata)
  );

  always_ff @(posedge clk) begin
    flow_bank <= flow_addr[5];
  end

  assign flow_rdata = flow_bank ? flow_rdata_high : flow_rdata_low;

  assign read_head = flow_rdata[HEAD +: 8];
  assign read_tail = flow_rdata[TAIL +: 8];
  assign read_next = flow_rdata[NEXT +: 6];
  assign read_port = flow_rdata[PORT +: 4];
  assign read_prio = flow_rdata[PRIO +: 2];
  assign read_active = flow_rdata[ACTIVE];
  assign read_stamp = flow_rdata[STAMP +: TS_W];
  assign list_head = list_rdata[LIST_HEAD +: 6];
  assign list_tail = list_rdata[LIST_TAIL +: 6];
  assign list_stamp = list_rdata[LIST_STAMP +: TS_W];

  assign cfg_status = {read_active, read_prio, read_port};

  // enqueue buffer
  assign transfer = enq_valid & enq_ready;
  assign take = phase[15] & buffer_full;
  assign buffer_full_next = (buffer_full & !take) | transfer;

  sch_clock_gate u_buffer_gate (
    .clk    (clk),
    .enable (transfer),
    .scan_en(scan_en),
    .gclk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= enq_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      enq_ready <= !buffer_full_next & !walking & !map_full_next;
    end
  end

  // descriptors
  sch_desc_map u_desc_map (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .alloc        (take),
    .release_valid(phase[13] & serve_valid),
    .release_index(f_head_q),
    .alloc_index  (alloc_index),
    .full_next    (map_full_next)
  );

  // edge 0: the pipeline takes the buffered word and its descriptor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enqueue_valid <= 1'b0;
    end else if (phase[15]) begin
      enqueue_valid <= buffer_full;
    end
  end

  sch_clock_gate u_enqueue_gate (
    .clk    (clk),
    .enable (take),
    .scan_en(scan_en),
    .gclk   (enqueue_clk)
  );

  always_ff @(posedge enqueue_clk) begin
    enqueue_flow <= buffer_data[DESC_W +: 6];
    enqueue_desc <= buffer_data[DESC_W-1:0];
    enqueue_index <= alloc_index;
  end

  // edge 2: flow word of e
  sch_clock_gate u_enqueue_word_gate (
    .clk    (clk),
    .enable (phase[1] & enqueue_valid),
    .scan_en(scan_en),
    .gclk   (enqueue_word_clk)
  );

  always_ff @(posedge enqueue_word_clk) begin
    e_head <= read_head;
    e_tail <= read_tail;
    e_next <= read_next;
    e_port <= read_port;
    e_prio <= read_prio;
    e_active <= read_active;
    e_stamp <= read_stamp;
  end

  assign activation = enqueue_valid & !e_active;

  // edge 3: list word of an idle e, link word of the tail of an active e
  sch_clock_gate u_enqueue_list_gate (
    .clk    (clk),
    .enable (phase[2] & activation),
    .scan_en(scan_en),
    .gclk   (enqueue_list_clk)
  );

  always_ff @(posedge enqueue_list_clk) begin
    e_listed <= list_nonempty[{e_port, e_prio}];
    e_list_head <= list_head;
    e_list_stamp <= list_stamp;
  end

  sch_clock_gate u_enqueue_link_gate (
    .clk    (clk),
    .enable (phase[2] & enqueue_valid & e_active),
    .scan_en(scan_en),
    .gclk   (enqueue_link_clk)
  );

  always_ff @(posedge enqueue_link_clk) begin
    tail_desc <= link_rdata[DESC_W-1:0];
  end

  // edge 4: e with its new tail, or e activated
  always_comb begin
    enqueue_word = '0;
    enqueue_word[PORT +: 4] = e_port;
    enqueue_word[PRIO +: 2] = e_prio;
    enqueue_word[ACTIVE] = 1'b1;
    enqueue_word[TAIL +: 8] = enqueue_index;
    if (e_active) begin
      enqueue_word[HEAD +: 8] = e_head;
      enqueue_word[NEXT +: 6] = e_next;
      enqueue_word[STAMP +: TS_W] = e_stamp;
    end else begin
      enqueue_word[HEAD +: 8] = enqueue_index;
      enqueue_word[NEXT +: 6] = enqueue_flow;
      enqueue_word[STAMP +: TS_W] = ct;
    end
  end

  // edge 5: list word after the activation
  always_comb begin
    activation_list = '0;
    activation_list[LIST_TAIL +: 6] = enqueue_flow;
    if (e_listed) begin
      activation_list[LIST_HEAD +: 6] = e_list_head;
      activation_list[LIST_STAMP +: TS_W] = e_list_stamp;
    end else begin
      activation_list[LIST_HEAD +: 6] = enqueue_flow;
      activation_list[LIST_STAMP +: TS_W] = ct;
    end
  end

  // list tail: read at edge 3 or 14, written back with its new next at edge 5 or 0
  assign tail_read_enqueue = phase[2] & activation & list_nonempty[{e_port, e_prio}];
  assign tail_read_refresh = phase[13] & serve_valid & f_backlog_q & !f_alone_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_pending <= 1'b0;
    end else if (phase[2] | phase[13]) begin
      tail_pending <= tail_read_enqueue | tail_read_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_read_enqueue | tail_read_refresh) begin
      tail_flow <= list_tail;
      tail_new_next <= phase[2] ? enqueue_flow : serve_flow;
    end
  end

  sch_clock_gate u_tail_word_gate (
    .clk    (clk),
    .enable ((phase[3] | phase[14]) & tail_pending),
    .scan_en(scan_en),
    .gclk   (tail_word_clk)
  );

  always_ff @(posedge tail_word_clk) begin
    tail_links <= flow_rdata[NEXT-1:0];
    tail_fields <= flow_rdata[FLOW_USED_W-1:PORT];
  end

  assign tail_write = (phase[4] | phase[15]) & tail_pending;

  always_comb begin
    tail_update = '0;
    tail_update[FLOW_USED_W-1:PORT] = tail_fields;
    tail_update[NEXT +: 6] = tail_new_next;
    tail_update[NEXT-1:0] = tail_links;
  end

  // configuration: read at edge 7, write of an idle flow at edge 8
  assign cfg_write_now = phase[7] & cfg_write & !read_active;

  always_comb begin
    cfg_word = '0;
    cfg_word[FLOW_USED_W-1:0] = flow_rdata[FLOW_USED_W-1:0];
    cfg_word[PORT +: 4] = cfg_wdata[3:0];
    cfg_word[PRIO +: 2] = cfg_wdata[5:4];
  end

  // non-empty map
  assign list_set = phase[4] & activation & !e_listed;
  assign list_clear = phase[13] & serve_valid & case_d;

  sch_clock_gate u_list_map_gate (
    .clk    (clk),
    .enable (list_set | list_clear | !reset_n),
    .scan_en(scan_en),
    .gclk   (list_map_clk)
  );

  always_ff @(posedge list_map_clk) begin
    if (!reset_n) begin
      list_nonempty <= '0;
    end else if (list_set) begin
      list_nonempty[{e_port, e_prio}] <= 1'b1;
    end else begin
      list_nonempty[{serve_port, f_prio_q}] <= 1'b0;
    end
  end

  // nominees and requests
  sch_nominee u_nominee (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .ct            (ct),
    .offer_valid   (phase[6] & activation & !e_listed),
    .offer_output  (e_port),
    .offer_flow    (enqueue_flow),
    .offer_prio    (e_prio),
    .refresh_write (nominee_write),
    .refresh_output(serve_port),
    .refresh_valid (nominee_valid),
    .refresh_flow  (nominee_flow),
    .refresh_prio  (nominee_prio),
    .refresh_stamp (nominee_stamp),
    .load_first    (phase[15]),
    .load_second   (phase[5]),
    .input_enable  (input_enable),
    .deq_ready     (deq_ready),
    .matched       (acc_valid),
    .req_valid     (req_valid),
    .req_key       (req_key),
    .shadow_clear  (phase[11]),
    .lookup_output (acc_output),
    .lookup_flow   (lookup_flow)
  );

  sch_accept u_accept (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .order_load (phase[0]),
    .grant_load (phase[3] | phase[9]),
    .accept_load(phase[4] | phase[10]),
    .key        (req_key),
    .gnt_valid  (gnt_valid),
    .acc_valid  (acc_valid),
    .acc_output (acc_output)
  );

  // served flow, kept from edge 6 for a match in iteration 1 or from edge 12
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_valid <= 1'b0;
    end else if (phase[5]) begin
      serve_valid <= acc_valid;
    end else if (phase[11]) begin
      serve_valid <= refresh_go;
    end
  end

  sch_clock_gate u_serve_gate (
    .clk    (clk),
    .enable ((phase[5] | (phase[11] & !serve_valid)) & acc_valid),
    .scan_en(scan_en),
    .gclk   (serve_clk)
  );

  always_ff @(posedge serve_clk) begin
    serve_flow <= lookup_flow;
    serve_port <= acc_output;
  end

  assign refresh_go = serve_valid | acc_valid;
  assign refresh_flow = serve_valid ? serve_flow : lookup_flow;

  // edge 13: served flow f read at edge 12
  assign f_backlog = read_head != read_tail;
  assign f_alone = read_next == serve_flow;
  assign port_lists = list_nonempty[serve_port*PRIOS +: PRIOS];

  always_comb begin
    higher_lists = '0;
    for (int p = 0; p < PRIOS; p++) begin
      higher_lists[p] = port_lists[p] & (p < read_prio);
    end
  end

  always_comb begin
    other_lists = port_lists;
    other_lists[read_prio] = 1'b0;
    other_prio = '0;
    for (int p = PRIOS - 1; p >= 0; p--) begin
      if (other_lists[p]) begin
        other_prio = 2'(p);
      end
    end
  end

  sch_clock_gate u_refresh_gate (
    .clk    (clk),
    .enable (phase[12] & serve_valid),
    .scan_en(scan_en),
    .gclk   (refresh_clk)
  );

  always_ff @(posedge refresh_clk) begin
    f_backlog_q <= f_backlog;
    f_alone_q <= f_alone;
    higher_q <= |higher_lists;
    other_found_q <= |other_lists;
    f_prio_q <= read_prio;
    other_prio_q <= other_prio;
    f_head_q <= read_head;
    f_tail_q <= read_tail;
    f_next_q <= read_next;
  end

  assign case_d = !f_backlog_q & f_alone_q;

  // edge 14: dequeue word, list word, nominee, released descriptor
  always_comb begin
    refresh_list = '0;
    refresh_list[LIST_HEAD +: 6] = f_alone_q ? serve_flow : f_next_q;
    refresh_list[LIST_TAIL +: 6] = f_backlog_q ? serve_flow : list_tail;
    refresh_list[LIST_STAMP +: TS_W] = f_alone_q ? ct : read_stamp;
  end

  assign nominee_write = phase[13] & serve_valid & !higher_q;
  assign nominee_valid = !case_d | other_found_q;
  assign nominee_prio = case_d ? other_prio_q : f_prio_q;

  always_comb begin
    if (!f_alone_q) begin
      nominee_flow = f_next_q;
      nominee_stamp = read_stamp;
    end else if (f_backlog_q) begin
      nominee_flow = serve_flow;
      nominee_stamp = ct;
    end else begin
      nominee_flow = list_head;
      nominee_stamp = list_stamp;
    end
  end

  sch_clock_gate u_deq_gate (
    .clk    (clk),
    .enable ((phase[13] & serve_valid) | !reset_n),
    .scan_en(scan_en),
    .gclk   (deq_clk)
  );

  always_ff @(posedge deq_clk) begin
    if (!reset_n) begin
      deq_data <= '0;
      f_new_head <= '0;
    end else begin
      deq_data <= {serve_port, link_rdata[DESC_W-1:0], !f_backlog_q};
      f_new_head <= link_rdata[LINK_NEXT +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deq_valid <= 1'b0;
    end else begin
      deq_valid <= phase[13] & serve_valid;
    end
  end

  // edge 15: f with its new head, moved to the tail or idle
  always_comb begin
    refresh_word = '0;
    refresh_word[HEAD +: 8] = f_new_head;
    refresh_word[TAIL +: 8] = f_tail_q;
    refresh_word[NEXT +: 6] = serve_flow;
    refresh_word[PORT +: 4] = serve_port;
    refresh_word[PRIO +: 2] = f_prio_q;
    refresh_word[ACTIVE] = f_backlog_q;
    refresh_word[STAMP +: TS_W] = ct;
  end

  // flow RAM slots, one access an edge
  assign flow_walk = walking;
  assign flow_tail_write = tail_write;
  assign flow_enqueue_read = phase[0] & enqueue_valid;
  assign flow_tail_read = tail_read_enqueue | tail_read_refresh;
  assign flow_enqueue_write = phase[3] & enqueue_valid;
  assign flow_cfg_read = phase[6] & cfg_read;
  assign flow_cfg_write = cfg_write_now;
  assign flow_refresh_read = phase[11] & refresh_go;
  assign flow_next_read = phase[12] & serve_valid & !f_alone;
  assign flow_refresh_write = phase[14] & serve_valid;

  assign flow_ce = flow_walk | flow_tail_write | flow_enqueue_read | flow_tail_read | flow_enqueue_write | flow_cfg_read | flow_cfg_write | flow_refresh_read | flow_next_read | flow_refresh_write;
  assign flow_we = flow_walk | flow_tail_write | flow_enqueue_write | flow_cfg_write | flow_refresh_write;

  assign flow_addr = ({6{flow_walk}} & walk_index)
                   | ({6{flow_tail_write}} & tail_flow)
                   | ({6{flow_enqueue_read | flow_enqueue_write}} & enqueue_flow)
                   | ({6{flow_tail_read}} & list_tail)
                   | ({6{flow_cfg_read | flow_cfg_write}} & cfg_flow)
                   | ({6{flow_refresh_read}} & refresh_flow)
                   | ({6{flow_next_read}} & read_next)
                   | ({6{flow_refresh_write}} & serve_flow);

  assign flow_wdata = ({FLOW_WORD_W{flow_tail_write}} & tail_update)
                    | ({FLOW_WORD_W{flow_enqueue_write}} & enqueue_word)
                    | ({FLOW_WORD_W{flow_cfg_write}} & cfg_word)
                    | ({FLOW_WORD_W{flow_refresh_write}} & refresh_word);

  // link RAM slots
  assign link_tail_read = phase[1] & enqueue_valid & read_active;
  assign link_new_write = phase[2] & enqueue_valid;
  assign link_tail_write = phase[3] & enqueue_valid & e_active;
  assign link_head_read = phase[12] & serve_valid;

  assign link_ce = link_tail_read | link_new_write | link_tail_write | link_head_read;
  assign link_we = link_new_write | link_tail_write;

  assign link_addr = ({8{link_tail_read}} & read_tail)
                   | ({8{link_new_write}} & enqueue_index)
                   | ({8{link_tail_write}} & e_tail)
                   | ({8{link_head_read}} & read_head);

  assign link_wdata = {link_tail_write ? enqueue_index : 8'd0, 5'd0, link_tail_write ? tail_desc : enqueue_desc};

  // list RAM slots
  assign list_walk = walking;
  assign list_enqueue_read = phase[1] & enqueue_valid & !read_active;
  assign list_enqueue_write = phase[4] & activation;
  assign list_refresh_read = phase[12] & serve_valid & (f_alone ? !f_backlog & (|other_lists) : 1'b1);
  assign list_refresh_write = phase[13] & serve_valid & !case_d;

  assign list_ce = list_walk | list_enqueue_read | list_enqueue_write | list_refresh_read | list_refresh_write;
  assign list_we = list_walk | list_enqueue_write | list_refresh_write;

  assign list_addr = ({6{list_walk}} & walk_index)
                   | ({6{list_enqueue_read}} & {read_port, read_prio})
                   | ({6{list_enqueue_write}} & {e_port, e_prio})
                   | ({6{list_refresh_read}} & {serve_port, f_alone ? other_prio : read_prio})
                   | ({6{list_refresh_write}} & {serve_port, f_prio_q});

  assign list_wdata = ({LIST_WORD_W{list_enqueue_write}} & activation_list)
                    | ({LIST_WORD_W{list_refresh_write}} & refresh_list);

endmodule
