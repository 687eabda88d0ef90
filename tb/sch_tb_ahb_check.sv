module sch_tb_ahb_check (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        judge,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [15:0] haddr,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          errors
);

  logic data_phase;
  logic data_write;
  logic [15:0] data_addr;
  logic error_first;
  int   hcycle;

  initial begin
    errors = 0;
    data_phase = 1'b0;
    data_write = 1'b0;
    data_addr = '0;
    error_first = 1'b0;
    hcycle = 0;
  end

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t ns, hclk cycle %0d: %s", $realtime, hcycle, text);
    end
  endfunction

  // hready is hreadyout: the slave is alone on the bus
  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    if (hresetn !== 1'b1) begin
      data_phase = 1'b0;
      error_first = 1'b0;
    end else begin
      if (judge === 1'b1) begin
        if ($isunknown({hreadyout, hresp})) begin
          fail("unknown hreadyout or hresp");
        end else begin
          if (error_first && !(hresp && hreadyout)) begin
            fail("ERROR response not completed in its second cycle");
          end
          if (!data_phase && (!hreadyout || hresp)) begin
            fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
          end
          if (data_phase && hresp && hreadyout && !error_first) begin
            fail("ERROR response without its first cycle");
          end
          if (data_phase && hreadyout && !hresp && !data_write && $isunknown(hrdata)) begin
            fail($sformatf("unknown hrdata on an OKAY read of %h", data_addr));
          end
        end
      end
      error_first = data_phase && hresp === 1'b1 && hreadyout === 1'b0;
      if (hreadyout === 1'b1) begin
        data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
        data_write = hwrite;
        data_addr = haddr;
      end
    end
  end

endmodule
