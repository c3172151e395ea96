// ============================================================================
// ide_registers.sv  register port, key port handshake, counters
// ============================================================================

module ide_registers (
  // management domain
  input  logic           mgmt_clk,
  input  logic           mgmt_rst_n,
  input  logic           core_rst_mgmt_n,
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  input  logic           key_req,
  input  logic [3:0]     key_addr,
  output logic           key_ack,

  // core domain
  input  logic           group_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           mgmt_rst_core_n,

  // key expander
  output logic           key_write,
  output logic [3:0]     key_write_addr,
  input  logic           key_load_busy,
  input  logic           key_in_cur_valid,
  input  logic           key_in_pend_valid,
  input  logic           key_in_set,
  input  logic [7:0]     key_out_cur_valid,
  input  logic [7:0]     key_out_pend_valid,
  input  logic [7:0]     key_out_set,

  // flit path
  input  logic           engine_ready,
  output logic           cfg_enable,
  output logic [63:0]    cfg_route,
  output logic [7:0]     switch_request,
  input  logic [7:0]     switch_out,
  input  logic [10:0]    count_inc
);

  localparam logic [31:0] ID_VALUE      = 32'h1DE0_0100;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS   = 8'h02;
  localparam logic [7:0]  ADDR_KEY_STAT = 8'h03;
  localparam logic [7:0]  ADDR_SWITCH   = 8'h04;
  localparam logic [3:0]  PAGE_ROUTE    = 4'h1;
  localparam logic [3:0]  PAGE_COUNTER  = 4'h2;
  localparam int          COUNTERS      = 11;

  localparam int          REG_PORT      = 0;
  localparam int          KEY_PORT      = 1;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Both ports use a four-phase level handshake. The request level is raised
  // in the management domain and answered by a done level from the core
  // domain. Both halves are cleared by the management reset alone. A core
  // reset only stalls the core half, so an access taken before it is
  // acknowledged once, before the reset is seen here or after it ends.

  logic [1:0]  port_req;
  logic        core_running;
  logic [1:0]  request_level;
  logic [1:0]  request_sync;
  logic [1:0]  done_level;
  logic [1:0]  done_sync;
  logic [1:0]  answer;
  logic [1:0]  port_ack;
  logic [1:0]  take;
  logic [1:0]  execute;

  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  assign port_req = {key_req, reg_req};

  // management half
  ide_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_done_sync (
    .clk      (mgmt_clk),
    .rst_n    (mgmt_rst_n),
    .async_in (done_level),
    .sync_out (done_sync)
  );

  // The core reset seen here asserts asynchronously, so it passes two more
  // flops before it may stop an acknowledge. An acknowledge then changes only
  // at a mgmt_clk edge, and one that has started is always counted, because
  // the requester can take it as late as the edge that ends it.
  ide_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (mgmt_clk),
    .rst_n    (mgmt_rst_n),
    .async_in (core_rst_mgmt_n),
    .sync_out (core_running)
  );

  // The done level resets high here, so after a management reset a new
  // request waits until the core half is seen idle
  assign answer = request_level & done_sync & ~port_ack & {2{core_running}};

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request_level <= 2'b00;
      port_ack      <= 2'b00;
      read_hold     <= 32'd0;
    end else begin
      port_ack  <= answer;
      read_hold <= answer[REG_PORT] ? read_data : 32'd0;
      for (int port = 0; port < 2; port++) begin
        if (port_ack[port]) begin
          request_level[port] <= 1'b0;
        end else if (port_req[port] && !request_level[port] && !done_sync[port]) begin
          request_level[port] <= 1'b1;
        end
      end
    end
  end

  assign reg_ack   = port_ack[REG_PORT];
  assign key_ack   = port_ack[KEY_PORT];
  assign reg_rdata = read_hold;

  // core half
  ide_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_request_sync (
    .clk      (group_clk),
    .rst_n    (mgmt_rst_core_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  assign take[REG_PORT] = request_sync[REG_PORT] & ~done_level[REG_PORT] & ~execute[REG_PORT] & core_rst_n;
  assign take[KEY_PORT] = request_sync[KEY_PORT] & ~done_level[KEY_PORT] & ~execute[KEY_PORT] & core_rst_n
                        & ~key_load_busy;

  // Address and direction are sampled at the take. Write data are read from
  // the port one cycle later, still held by the requester.
  always_ff @(posedge group_clk) begin
    if (!mgmt_rst_core_n) begin
      execute        <= 2'b00;
      done_level     <= 2'b00;
      access_write   <= 1'b0;
      access_addr    <= 8'd0;
      key_write_addr <= 4'd0;
      read_data      <= 32'd0;
    end else begin
      execute <= take;
      for (int port = 0; port < 2; port++) begin
        if (execute[port]) begin
          done_level[port] <= 1'b1;
        end else if (!request_sync[port]) begin
          done_level[port] <= 1'b0;
        end
      end

      if (take[REG_PORT]) begin
        access_write <= reg_write;
        access_addr  <= reg_addr;
      end
      if (take[KEY_PORT]) begin
        key_write_addr <= key_addr;
      end

      if (execute[REG_PORT]) begin
        read_data <= access_write ? 32'd0 : read_value;
      end
    end
  end

  assign key_write = execute[KEY_PORT];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                 register_write;
  logic                 control_enable;
  logic [7:0]           key_switch;
  logic [63:0]          route;
  logic [3:0]           route_word [16];
  logic [31:0]          counter [COUNTERS];
  logic [26:0]          key_status;

  assign register_write = execute[REG_PORT] & access_write;

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      control_enable <= 1'b0;
      key_switch     <= 8'd0;
      route          <= '0;
    end else begin
      if (register_write && access_addr == ADDR_CONTROL) begin
        control_enable <= reg_wdata[0];
      end

      // a request written while one is taken stays for the next MAC flit
      key_switch <= (key_switch & ~switch_out)
                  | ((register_write && access_addr == ADDR_SWITCH) ? reg_wdata[7:0] : 8'd0);

      // One decoded write enable per entry. A variable part-select on the
      // left-hand side was read differently by the synthesis front end.
      for (int entry = 0; entry < 16; entry++) begin
        if (register_write && access_addr == {PAGE_ROUTE, 4'(entry)}) begin
          route[4 * entry +: 4] <= reg_wdata[3:0];
        end
      end
    end
  end

  // Counters saturate, and a write clears them even against an increment.
  // The pulses come from every part of the block, so they are registered
  // here first, and from the east column at their source as well. The
  // register needs no reset, because its sources are reset. A counter sits
  // behind a clock gate, which a reset opens.
  logic [10:0] count_step;

  always_ff @(posedge group_clk) begin
    count_step <= count_inc;
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        step;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = register_write && (access_addr == {PAGE_COUNTER, 4'(index)});
    assign step  = count_step[index] && (value != 32'hFFFF_FFFF);

    ide_register_gate u_gate (
      .clk       (group_clk),
      .enable    (!core_rst_n || clear || step),
      .scan_en   (scan_en),
      .clk_gated (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || clear) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter[index] = value;
  end

  assign cfg_enable     = control_enable;
  assign cfg_route      = route;

  for (genvar entry = 0; entry < 16; entry++) begin : g_route_word
    assign route_word[entry] = route[4 * entry +: 4];
  end
  assign switch_request = key_switch;

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  assign key_status = {key_in_set, key_out_set, key_in_pend_valid, key_in_cur_valid,
                       key_out_pend_valid, key_out_cur_valid};

  always_comb begin
    read_value = 32'd0;
    case (access_addr[7:4])
      4'h0: begin
        case (access_addr)
          ADDR_ID:       read_value = ID_VALUE;
          ADDR_CONTROL:  read_value = {31'd0, control_enable};
          ADDR_STATUS:   read_value = {30'd0, key_load_busy, engine_ready};
          ADDR_KEY_STAT: read_value = {5'd0, key_status};
          ADDR_SWITCH:   read_value = {24'd0, key_switch};
          default:       read_value = 32'd0;
        endcase
      end
      PAGE_ROUTE: begin
        read_value = {28'd0, route_word[access_addr[3:0]]};
      end
      PAGE_COUNTER: begin
        if (access_addr[3:0] < 4'(COUNTERS)) begin
          read_value = counter[access_addr[3:0]];
        end
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

endmodule
