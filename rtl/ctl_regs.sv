// AXI4-Lite register slave on the control clock.
module ctl_regs #(
  parameter int PIPES = 2
) (
  input  logic                     ctl_clk,
  input  logic                     ctl_rst,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [11:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [11:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     irq,

  output logic [PIPES-1:0]         cfg_enable,
  output logic [PIPES-1:0]         cfg_hold,
  output logic [PIPES-1:0]         pipe_stopped,
  output logic [PIPES-1:0][2:0]    cfg_head,
  output logic [PIPES-1:0][15:0]   cfg_scale,
  output logic [5:0]               bias_row,
  output logic [239:0]             bias_data,

  output logic                     request,
  output logic                     request_clear,
  output logic                     request_pipe,
  output logic [4*PIPES-1:0]       request_mask,
  input  logic                     acknowledge,
  input  logic                     core_ready,
  input  logic [4*PIPES-1:0]       error,
  input  logic [PIPES-1:0]         pipe_busy,
  input  logic [PIPES-1:0]         pipe_full_waiting,
  input  logic [PIPES-1:0]         pipe_filling
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] INFO_ADDRESS = 12'h000;
  localparam logic [11:0] ERROR_ADDRESS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h030;
  localparam logic [11:0] ERROR_STOP_ADDRESS = 12'h080;

  localparam logic [31:0] INFO_VALUE = {16'h4341, 12'd0, 4'(PIPES)};
  localparam int LAST_BIAS_ROW = 44;

  // REGISTERS
  logic [7:0]   irq_enable;
  logic [239:0] bias_stage;
  logic [PIPES-1:0] cfg_stop;
  logic [PIPES-1:0] idle;

  assign bias_data = bias_stage;

  for (genvar p = 0; p < PIPES; p++) begin : g_idle
    assign pipe_stopped[p] = cfg_stop[p] & (|error[4*p +: 4]);
    assign idle[p] = !pipe_busy[p] & (cfg_hold[p] | !cfg_enable[p] | pipe_stopped[p]);
  end

  // SLAVE STATE
  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    REQUEST,
    WRITE_RESPONSE,
    READ,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic address_held;
  logic data_held;
  logic read_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:0] read_address;
  logic write_error;
  logic read_error;
  logic [31:0] read_data;

  logic accepting;
  logic address_fire;
  logic data_fire;
  logic read_fire;
  logic write_complete;
  logic read_alone;

  assign accepting = !ctl_rst & (state == IDLE);
  assign s_axi_awready = accepting & !address_held;
  assign s_axi_wready = accepting & !data_held;
  // A read is taken only while no half of a write is held, so that it waits for every write whose address or
  // data was presented before it; one presented in the same cycle is served after that write.
  assign s_axi_arready = accepting & !read_held & !address_held & !data_held;

  assign address_fire = s_axi_awvalid & s_axi_awready;
  assign data_fire = s_axi_wvalid & s_axi_wready;
  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign write_complete = (address_held | address_fire) & (data_held | data_fire);
  assign read_alone = (read_held | read_fire) & !(address_held | address_fire) & !(data_held | data_fire);

  assign s_axi_bvalid = (state == WRITE_RESPONSE);
  assign s_axi_bresp = write_error ? SLVERR : OKAY;
  assign s_axi_rvalid = (state == READ_RESPONSE);
  assign s_axi_rresp = read_error ? SLVERR : OKAY;
  assign s_axi_rdata = read_data;

  // The holding registers load while their channel is ready, not on valid,
  // to keep the late AXI inputs off their enables.
  always_ff @(posedge ctl_clk) begin
    if (s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // WRITE DECODE
  logic write_legal;
  logic write_crosses;
  logic write_is_clear;
  logic write_irq_enable;
  logic write_error_stop;
  logic [7:0] write_stage;
  logic [PIPES-1:0] write_control;
  logic [PIPES-1:0] write_head;
  logic [PIPES-1:0] write_scale;
  logic commit_pipe_legal;

  if (PIPES == 1) begin : g_commit_single
    assign commit_pipe_legal = !write_data[8] & idle[0];
  end else begin : g_commit_pair
    assign commit_pipe_legal = idle[write_data[8]];
  end

  always_comb begin
    write_legal = 1'b0;
    write_crosses = 1'b0;
    write_is_clear = 1'b0;
    write_irq_enable = 1'b0;
    write_error_stop = 1'b0;
    write_stage = '0;
    write_control = '0;
    write_head = '0;
    write_scale = '0;

    case (write_address)
      INFO_ADDRESS: begin
        write_legal = 1'b1;
      end
      ERROR_ADDRESS: begin
        write_legal = core_ready;
        write_crosses = 1'b1;
        write_is_clear = 1'b1;
      end
      IRQ_ENABLE_ADDRESS: begin
        write_legal = 1'b1;
        write_irq_enable = 1'b1;
      end
      STATUS_ADDRESS: begin
        write_legal = 1'b1;
      end
      COMMIT_ADDRESS: begin
        write_legal = core_ready && write_data[5:0] <= 6'(LAST_BIAS_ROW) && commit_pipe_legal;
        write_crosses = 1'b1;
      end
      ERROR_STOP_ADDRESS: begin
        write_legal = 1'b1;
        write_error_stop = 1'b1;
      end
      default: begin
      end
    endcase

    for (int k = 0; k < 8; k++) begin
      if (write_address == 12'h010 + 12'(4 * k)) begin
        write_legal = 1'b1;
        write_stage[k] = 1'b1;
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      if (write_address == 12'h040 + 12'(16 * p)) begin
        write_legal = 1'b1;
        write_control[p] = 1'b1;
      end
      if (write_address == 12'h044 + 12'(16 * p)) begin
        write_legal = !cfg_enable[p];
        write_head[p] = 1'b1;
      end
      if (write_address == 12'h048 + 12'(16 * p)) begin
        write_legal = core_ready & idle[p];
        write_scale[p] = 1'b1;
      end
      if (write_address == 12'h04C + 12'(16 * p)) begin
        write_legal = core_ready;
      end
    end

    if (write_strobe != 4'hF) begin
      write_legal = 1'b0;
    end
  end

  logic write_now;

  assign write_now = (state == WRITE) & write_legal & !write_crosses;

  // REGISTER WRITES
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq_enable <= '0;
      bias_stage <= '0;
      cfg_enable <= '0;
      cfg_hold <= '0;
      cfg_stop <= '0;
      cfg_head <= '0;
      cfg_scale <= '0;
    end else if (write_now) begin
      if (write_irq_enable) begin
        irq_enable <= write_data[7:0];
      end
      if (write_error_stop) begin
        cfg_stop <= write_data[PIPES-1:0];
      end
      for (int k = 0; k < 7; k++) begin
        if (write_stage[k]) begin
          bias_stage[32*k +: 32] <= write_data;
        end
      end
      if (write_stage[7]) begin
        bias_stage[239:224] <= write_data[15:0];
      end
      for (int p = 0; p < PIPES; p++) begin
        if (write_control[p]) begin
          cfg_enable[p] <= write_data[0];
          cfg_hold[p] <= write_data[1];
        end
        if (write_head[p]) begin
          cfg_head[p] <= write_data[2:0];
        end
        if (write_scale[p]) begin
          cfg_scale[p] <= write_data[15:0];
        end
      end
    end
  end

  // CROSSING REQUEST
  assign bias_row = write_data[5:0];
  assign request_pipe = write_data[8];
  assign request_mask = write_data[4*PIPES-1:0];

  // READ DECODE
  logic read_legal;
  logic [31:0] read_value;

  always_comb begin
    read_legal = 1'b0;
    read_value = '0;

    case (read_address)
      INFO_ADDRESS: begin
        read_legal = 1'b1;
        read_value = INFO_VALUE;
      end
      ERROR_ADDRESS: begin
        read_legal = core_ready;
        read_value = 32'(error);
      end
      IRQ_ENABLE_ADDRESS: begin
        read_legal = 1'b1;
        read_value = 32'(irq_enable);
      end
      STATUS_ADDRESS: begin
        read_legal = 1'b1;
        read_value = 32'(core_ready);
      end
      ERROR_STOP_ADDRESS: begin
        read_legal = 1'b1;
        read_value = 32'(cfg_stop);
      end
      COMMIT_ADDRESS: begin
        read_legal = core_ready;
      end
      default: begin
      end
    endcase

    for (int k = 0; k < 7; k++) begin
      if (read_address == 12'h010 + 12'(4 * k)) begin
        read_legal = 1'b1;
        read_value = bias_stage[32*k +: 32];
      end
    end
    if (read_address == 12'h02C) begin
      read_legal = 1'b1;
      read_value = 32'(bias_stage[239:224]);
    end

    for (int p = 0; p < PIPES; p++) begin
      if (read_address == 12'h040 + 12'(16 * p)) begin
        read_legal = 1'b1;
        read_value = {30'd0, cfg_hold[p], cfg_enable[p]};
      end
      if (read_address == 12'h044 + 12'(16 * p)) begin
        read_legal = 1'b1;
        read_value = 32'(cfg_head[p]);
      end
      if (read_address == 12'h048 + 12'(16 * p)) begin
        read_legal = core_ready;
        read_value = 32'(cfg_scale[p]);
      end
      if (read_address == 12'h04C + 12'(16 * p)) begin
        read_legal = core_ready;
        read_value = {28'd0, pipe_filling[p], pipe_full_waiting[p], pipe_busy[p], idle[p]};
      end
    end
  end

  // TRANSACTIONS
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      state <= IDLE;
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      request <= 1'b0;
      request_clear <= 1'b0;
      write_error <= 1'b0;
      read_error <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (address_fire) begin
            address_held <= 1'b1;
          end
          if (data_fire) begin
            data_held <= 1'b1;
          end
          if (read_fire) begin
            read_held <= 1'b1;
          end
          if (write_complete) begin
            state <= WRITE;
          end else if (read_alone) begin
            state <= READ;
          end
        end

        WRITE: begin
          address_held <= 1'b0;
          data_held <= 1'b0;
          if (!write_legal) begin
            write_error <= 1'b1;
            state <= WRITE_RESPONSE;
          end else if (!write_crosses) begin
            write_error <= 1'b0;
            state <= WRITE_RESPONSE;
          end else if (!acknowledge) begin
            request <= 1'b1;
            request_clear <= write_is_clear;
            state <= REQUEST;
          end
        end

        // An acknowledge outranks a core reset seen at the same edge, since the core has then already acted.
        REQUEST: begin
          if (acknowledge) begin
            request <= 1'b0;
            write_error <= 1'b0;
            state <= WRITE_RESPONSE;
          end else if (!core_ready) begin
            request <= 1'b0;
            write_error <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= read_held ? READ : IDLE;
          end
        end

        READ: begin
          read_held <= 1'b0;
          read_data <= read_legal ? read_value : '0;
          read_error <= !read_legal;
          state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // INTERRUPT
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(8'(error) & irq_enable);
    end
  end

endmodule
