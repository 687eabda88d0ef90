module sch_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the core
  output logic        xfer_req,
  output logic [13:0] xfer_addr,
  output logic        xfer_write,
  output logic [15:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        xfer_busy,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    PEND,
    ANSWER,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;

  logic ack_sync;
  logic busy_sync;
  logic ready_sync;
  logic available;
  logic start;
  logic format_ok;
  logic answer_error;
  logic [2:0] held_start;
  logic held;

  logic low_block;
  logic credit_block;
  logic flow_block;
  logic count_block;
  logic mapped;
  logic read_only;
  logic refused;

  // core side handshake and status
  sch_sync u_sync_ack (
    .clk(hclk),
    .d  (xfer_ack),
    .q  (ack_sync)
  );

  sch_sync u_sync_busy (
    .clk(hclk),
    .d  (xfer_busy),
    .q  (busy_sync)
  );

  sch_sync u_sync_ready (
    .clk(hclk),
    .d  (core_ready),
    .q  (ready_sync)
  );

  assign available = ready_sync & core_rst_n;

  // address phase
  assign start = ahb_hsel && ahb_hready && ahb_htrans[1] && (state == IDLE || state == ERROR2);

  always_ff @(posedge hclk) begin
    if (start) begin
      xfer_addr <= ahb_haddr[15:2];
      xfer_write <= ahb_hwrite;
      format_ok <= ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;
    end
  end

  // register map
  assign low_block = xfer_addr[13:3] == 11'd0 && xfer_addr[2:0] <= 3'd4;
  assign credit_block = xfer_addr[13:4] == 10'd1;
  assign flow_block = xfer_addr[13:10] == 4'd1;
  assign count_block = xfer_addr[13:7] == 7'd16;
  assign mapped = low_block | credit_block | flow_block | count_block;
  assign read_only = count_block | (low_block & (xfer_addr[2:0] == 3'd0 | xfer_addr[2:0] == 3'd1 | xfer_addr[2:0] == 3'd4));
  assign refused = ~format_ok | ~mapped | (xfer_write & read_only);

  // The synchronizer holds the reset for up to three cycles after hresetn
  // rises. A transfer that starts then is kept in its data phase and taken
  // when the reset ends, so an access in the first cycle is not lost.
  always_ff @(posedge hclk) begin
    held_start <= {held_start[1:0], start} & {3{~rst_n}};
  end

  assign held = |held_start;

  // data phase
  always_ff @(posedge hclk) begin
    if (state == DATA && xfer_write) begin
      xfer_wdata <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      xfer_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start || held) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (refused || !available) begin
            state <= ERROR1;
          end else begin
            state <= PEND;
          end
        end
        PEND: begin
          if (!available) begin
            state <= ERROR1;
            xfer_req <= 1'b0;
          end else if (!xfer_req && !ack_sync && !busy_sync) begin
            xfer_req <= 1'b1;
          end else if (xfer_req && ack_sync) begin
            state <= ANSWER;
            xfer_req <= 1'b0;
          end
        end
        ANSWER: begin
          state <= answer_error ? ERROR1 : IDLE;
        end
        ERROR1: begin
          state <= ERROR2;
        end
        ERROR2: begin
          state <= start ? DATA : IDLE;
        end
        default: begin
          state <= IDLE;
          xfer_req <= 1'b0;
        end
      endcase
    end
  end

  // answer, held by the core while its acknowledge is high
  always_ff @(posedge hclk) begin
    if (state == PEND && available && xfer_req && ack_sync) begin
      ahb_hrdata <= xfer_rdata;
      answer_error <= xfer_error;
    end
  end

  assign ahb_hreadyout = (state == IDLE || state == ERROR2) && !held;
  assign ahb_hresp = state == ERROR1 || state == ERROR2;

endmodule
