`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.714;

  // CLOCKS
  logic clk;
  logic ctl_clk;

  initial begin
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic         rst_n;
  logic         ctl_rst_n;
  logic         tok_in_valid;
  logic [2:0]   tok_in_head;
  logic [1:0]   tok_in_kind;
  logic [6:0]   tok_in_index;
  logic [255:0] tok_in_data;
  logic         tok_out_valid;
  logic [2:0]   tok_out_head;
  logic [1:0]   tok_out_kind;
  logic [6:0]   tok_out_index;
  logic [255:0] tok_out_data;
  logic         res_in_valid;
  logic [2:0]   res_in_head;
  logic [6:0]   res_in_index;
  logic         res_in_half;
  logic [255:0] res_in_data;
  logic         res_out_valid;
  logic [2:0]   res_out_head;
  logic [6:0]   res_out_index;
  logic         res_out_half;
  logic [255:0] res_out_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [15:0]  scan_out;

`ifdef ONE_PIPE
  cisticola_attn_p1 dut (
`else
  cisticola_attn dut (
`endif
    .clk           (clk),
    .ctl_clk       (ctl_clk),
    .rst_n         (rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .tok_in_valid  (tok_in_valid),
    .tok_in_head   (tok_in_head),
    .tok_in_kind   (tok_in_kind),
    .tok_in_index  (tok_in_index),
    .tok_in_data   (tok_in_data),
    .tok_out_valid (tok_out_valid),
    .tok_out_head  (tok_out_head),
    .tok_out_kind  (tok_out_kind),
    .tok_out_index (tok_out_index),
    .tok_out_data  (tok_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_head   (res_in_head),
    .res_in_index  (res_in_index),
    .res_in_half   (res_in_half),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_head  (res_out_head),
    .res_out_index (res_out_index),
    .res_out_half  (res_out_half),
    .res_out_data  (res_out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECK
  // Data fields of idle beats and the SRAM contents stay unknown on purpose, so only the control outputs are judged.
  int  errors;
  bit  judging;
  int  cycles_judged;

  always @(negedge clk) begin
    if (judging) begin
      cycles_judged = cycles_judged + 1;
      if ($isunknown({tok_out_valid, res_out_valid, irq})) begin
        errors = errors + 1;
        if (errors <= 20) $display("XCHECK FAIL %0t: tok_out_valid %b res_out_valid %b irq %b", $time, tok_out_valid, res_out_valid, irq);
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp})) begin
        errors = errors + 1;
        if (errors <= 20) $display("XCHECK FAIL %0t: AXI outputs aw %b w %b b %b/%b ar %b r %b/%b data %h", $time,
                                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                                   s_axi_rvalid, s_axi_rresp, s_axi_rdata);
      end
    end
  end

  // AXI ACCESS
  task automatic ctl_wait();
    @(negedge clk);
    while (ctl_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int tries;
    bit aw_fire;
    bit w_fire;
    ctl_wait();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    tries = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && tries < 50) begin
      #(PERIOD_NS / 4.0);
      aw_fire = s_axi_awready === 1'b1;
      w_fire = s_axi_wready === 1'b1;
      ctl_wait();
      if (aw_fire) s_axi_awvalid = 1'b0;
      if (w_fire) s_axi_wvalid = 1'b0;
      tries = tries + 1;
    end
    while (s_axi_bvalid !== 1'b1 && tries < 50) begin
      ctl_wait();
      tries = tries + 1;
    end
    ctl_wait();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (tries >= 50) begin
      errors = errors + 1;
      $display("XCHECK FAIL: write to %h not answered", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    int tries;
    bit ar_fire;
    ctl_wait();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    tries = 0;
    while (s_axi_arvalid && tries < 50) begin
      #(PERIOD_NS / 4.0);
      ar_fire = s_axi_arready === 1'b1;
      ctl_wait();
      if (ar_fire) s_axi_arvalid = 1'b0;
      tries = tries + 1;
    end
    while (s_axi_rvalid !== 1'b1 && tries < 50) begin
      ctl_wait();
      tries = tries + 1;
    end
    ctl_wait();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (tries >= 50) begin
      errors = errors + 1;
      $display("XCHECK FAIL: read of %h not answered", address);
    end
  endtask

  // TOKENS
  // Idle beats carry unknown fields, as a bus with nothing to send may.
  task automatic send_window(input int head);
    for (int kind = 0; kind < 3; kind++) begin
      for (int index = 0; index < 128; index++) begin
        @(negedge clk);
        tok_in_valid = 1'b1;
        tok_in_head = 3'(head);
        tok_in_kind = 2'(kind);
        tok_in_index = 7'(index);
        tok_in_data = {8{$urandom}} & {32{8'h3F}};
      end
    end
    @(negedge clk);
    tok_in_valid = 1'b0;
    tok_in_head = 'x;
    tok_in_kind = 'x;
    tok_in_index = 'x;
    tok_in_data = 'x;
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    judging = 1'b0;
    cycles_judged = 0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    tok_in_valid = 1'b0;
    tok_in_head = 'x;
    tok_in_kind = 'x;
    tok_in_index = 'x;
    tok_in_data = 'x;
    res_in_valid = 1'b0;
    res_in_head = 'x;
    res_in_index = 'x;
    res_in_half = 'x;
    res_in_data = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;

    repeat (16) @(negedge clk);
    ctl_wait();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    judging = 1'b1;

    axi_read(12'h000);
    axi_read(12'h004);
    axi_read(12'h04C);
    axi_read(12'h3F0);
    for (int row = 0; row < 45; row++) begin
      axi_write(12'h030, 32'(row));
      axi_write(12'h030, 32'(256 + row));
    end
    axi_write(12'h048, 32'h1052);
    axi_write(12'h058, 32'h1052);
    axi_write(12'h044, 32'h3);
    axi_write(12'h054, 32'h6);
    axi_write(12'h008, 32'hFF);
    axi_write(12'h040, 32'h1);
    axi_write(12'h050, 32'h1);
    send_window(3);
    send_window(6);
    send_window(1);
    @(negedge clk);
    res_in_valid = 1'b1;
    res_in_head = 3'h1;
    res_in_index = 7'h5;
    res_in_half = 1'b0;
    res_in_data = 'x;
    @(negedge clk);
    res_in_valid = 1'b0;
    res_in_head = 'x;
    res_in_index = 'x;
    res_in_half = 'x;
    repeat (1200) @(negedge clk);
    axi_read(12'h004);
    axi_read(12'h04C);
    axi_read(12'h05C);

    $display("control outputs judged in %0d cycles", cycles_judged);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
