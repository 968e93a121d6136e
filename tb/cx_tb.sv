// ============================================================================
// cx_tb.sv : top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module cx_tb;

  import cx_tb_pkg::*;
  import cx_scoreboard_pkg::cx_scoreboard;
  import cx_scoreboard_pkg::scoreboard;

  // ==========================================================================
  // Clocks, phase and resets
  // ==========================================================================

  real    period_ns    = 7.5;
  logic   clk_core     = 1'b0;
  logic   clk_fabric   = 1'b0;
  logic   backplane    = 1'b0;
  logic   phase_slip   = 1'b0;
  int     phase_fault  = 0;
  int     phase_count  = 0;
  logic   bp_phase;
  logic   closing      = 1'b0;
  logic   rst_core_n   = 1'b1;
  logic   rst_fabric_n = 1'b1;
  logic   core_reset;
  logic   released     = 1'b0;
  longint edge_number  = 0;
  longint bp_cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #10.0 clk_fabric = ~clk_fabric;

  // Backplane phase and counters
  always @(posedge clk_core) begin
    backplane   <= phase_slip ? backplane : ~backplane;
    edge_number <= edge_number + 1;
    if (!rst_core_n) begin
      bp_cycle <= 0;
    end else if (backplane) begin
      bp_cycle <= bp_cycle + 1;
    end
  end

  // Faults on bp_phase
  localparam int PHASE_GOOD     = 0;
  localparam int PHASE_LOW      = 1;
  localparam int PHASE_HIGH     = 2;
  localparam int PHASE_DOUBLED  = 3;
  localparam int PHASE_GLITCH   = 4;
  localparam int PHASE_STUTTER  = 5;

  always @(posedge clk_core) begin
    phase_count <= (phase_count + 1) % 3;
  end

  always_comb begin
    case (phase_fault)
      PHASE_LOW:     bp_phase = 1'b0;
      PHASE_HIGH:    bp_phase = 1'b1;
      PHASE_DOUBLED: bp_phase = phase_count != 2;
      PHASE_GLITCH:  bp_phase = ~backplane;
      PHASE_STUTTER: bp_phase = edge_number[0] ^ edge_number[2];
      default:       bp_phase = backplane;
    endcase
  end

  // Faults change just after a core edge, so that the switch samples them a whole cycle
  task automatic set_phase(int fault);
    @(posedge clk_core);
    #0.5 phase_fault = fault;
  endtask

  // One backplane cycle of three core cycles moves the phase by one core cycle
  task automatic slip_phase();
    @(posedge clk_core);
    #0.5 phase_slip = 1'b1;
    @(posedge clk_core);
    #0.5 phase_slip = 1'b0;
  endtask
  assign core_reset = !rst_core_n;

  // ==========================================================================
  // Links
  // ==========================================================================

  logic        mst_req_valid[4];
  logic        mst_req_ready[4];
  logic [31:0] mst_req_addr[4];
  logic [63:0] mst_req_data[4];
  logic [7:0]  mst_req_be[4];
  logic [3:0]  mst_req_cmd[4];
  logic [2:0]  mst_req_tag[4];
  logic        mst_req_last[4];

  logic        mst_cpl_valid[4];
  logic        mst_cpl_ready[4];
  logic [31:0] mst_cpl_addr[4];
  logic [63:0] mst_cpl_data[4];
  logic [7:0]  mst_cpl_be[4];
  logic [3:0]  mst_cpl_cmd[4];
  logic [2:0]  mst_cpl_tag[4];
  logic        mst_cpl_last[4];

  logic        tgt_req_valid[4];
  logic        tgt_req_ready[4];
  logic [31:0] tgt_req_addr[4];
  logic [63:0] tgt_req_data[4];
  logic [7:0]  tgt_req_be[4];
  logic [3:0]  tgt_req_cmd[4];
  logic [2:0]  tgt_req_tag[4];
  logic        tgt_req_last[4];

  logic        tgt_cpl_valid[4];
  logic        tgt_cpl_ready[4];
  logic [31:0] tgt_cpl_addr[4];
  logic [63:0] tgt_cpl_data[4];
  logic [7:0]  tgt_cpl_be[4];
  logic [3:0]  tgt_cpl_cmd[4];
  logic [2:0]  tgt_cpl_tag[4];
  logic        tgt_cpl_last[4];

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [15:0] scan_out;

  // ==========================================================================
  // Switch under test
  // ==========================================================================

`define CX_LINK(port, side, k) \
  .port``k``_``side``_valid (port``_``side``_valid[k]), \
  .port``k``_``side``_ready (port``_``side``_ready[k]), \
  .port``k``_``side``_addr  (port``_``side``_addr[k]),  \
  .port``k``_``side``_data  (port``_``side``_data[k]),  \
  .port``k``_``side``_be    (port``_``side``_be[k]),    \
  .port``k``_``side``_cmd   (port``_``side``_cmd[k]),   \
  .port``k``_``side``_tag   (port``_``side``_tag[k]),   \
  .port``k``_``side``_last  (port``_``side``_last[k])

  cerium_xbar dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .bp_phase      (bp_phase),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    `CX_LINK(mst, req, 0),
    `CX_LINK(mst, cpl, 0),
    `CX_LINK(mst, req, 1),
    `CX_LINK(mst, cpl, 1),
    `CX_LINK(mst, req, 2),
    `CX_LINK(mst, cpl, 2),
    `CX_LINK(mst, req, 3),
    `CX_LINK(mst, cpl, 3),
    `CX_LINK(tgt, req, 0),
    `CX_LINK(tgt, cpl, 0),
    `CX_LINK(tgt, req, 1),
    `CX_LINK(tgt, cpl, 1),
    `CX_LINK(tgt, req, 2),
    `CX_LINK(tgt, cpl, 2),
    `CX_LINK(tgt, req, 3),
    `CX_LINK(tgt, cpl, 3),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq)
  );

`undef CX_LINK

  // ==========================================================================
  // Masters, targets and monitors
  // ==========================================================================

`define CX_MONITOR(kind, port, side) \
  cx_link_monitor #(.KIND(kind), .INDEX(i)) u_``port``_``side ( \
    .clk         (clk_core),                                     \
    .backplane   (backplane),                                    \
    .core_reset  (core_reset),                                   \
    .closing     (closing),                                      \
    .released    (released),                                     \
    .edge_number (edge_number),                                  \
    .bp_cycle    (bp_cycle),                                     \
    .valid       (port``_``side``_valid[i]),                     \
    .ready       (port``_``side``_ready[i]),                     \
    .addr        (port``_``side``_addr[i]),                      \
    .data        (port``_``side``_data[i]),                      \
    .be          (port``_``side``_be[i]),                        \
    .cmd         (port``_``side``_cmd[i]),                       \
    .tag         (port``_``side``_tag[i]),                       \
    .last        (port``_``side``_last[i])                       \
  )

  for (genvar i = 0; i < 4; i++) begin : g_port
    cx_master_bfm #(.MASTER(i)) u_master (
      .clk         (clk_core),
      .backplane   (backplane),
      .core_reset  (core_reset),
      .edge_number (edge_number),
      .req_valid   (mst_req_valid[i]),
      .req_ready   (mst_req_ready[i]),
      .req_addr    (mst_req_addr[i]),
      .req_data    (mst_req_data[i]),
      .req_be      (mst_req_be[i]),
      .req_cmd     (mst_req_cmd[i]),
      .req_tag     (mst_req_tag[i]),
      .req_last    (mst_req_last[i]),
      .cpl_valid   (mst_cpl_valid[i]),
      .cpl_ready   (mst_cpl_ready[i]),
      .cpl_addr    (mst_cpl_addr[i]),
      .cpl_data    (mst_cpl_data[i]),
      .cpl_be      (mst_cpl_be[i]),
      .cpl_cmd     (mst_cpl_cmd[i]),
      .cpl_tag     (mst_cpl_tag[i]),
      .cpl_last    (mst_cpl_last[i])
    );

    cx_target_bfm #(.TARGET(i)) u_target (
      .clk         (clk_core),
      .backplane   (backplane),
      .core_reset  (core_reset),
      .req_valid   (tgt_req_valid[i]),
      .req_ready   (tgt_req_ready[i]),
      .req_addr    (tgt_req_addr[i]),
      .req_data    (tgt_req_data[i]),
      .req_be      (tgt_req_be[i]),
      .req_cmd     (tgt_req_cmd[i]),
      .req_tag     (tgt_req_tag[i]),
      .req_last    (tgt_req_last[i]),
      .cpl_valid   (tgt_cpl_valid[i]),
      .cpl_ready   (tgt_cpl_ready[i]),
      .cpl_addr    (tgt_cpl_addr[i]),
      .cpl_data    (tgt_cpl_data[i]),
      .cpl_be      (tgt_cpl_be[i]),
      .cpl_cmd     (tgt_cpl_cmd[i]),
      .cpl_tag     (tgt_cpl_tag[i]),
      .cpl_last    (tgt_cpl_last[i])
    );

    `CX_MONITOR(MST_REQ, mst, req);
    `CX_MONITOR(MST_CPL, mst, cpl);
    `CX_MONITOR(TGT_REQ, tgt, req);
    `CX_MONITOR(TGT_CPL, tgt, cpl);
  end

`undef CX_MONITOR

  cx_ahb_bfm u_ahb (
    .clk       (clk_fabric),
    .bp_cycle  (bp_cycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Transfers and waits
  // ==========================================================================

  cx_transfer   sent[$];
  cx_ahb_access ahb_sent[$];
  int           serial = 0;

  function automatic void fail(string text);
    scoreboard.fail(text);
  endfunction

  function automatic logic [31:0] address(int target, int master, int offset);
    return {2'(target), 14'd0, 4'(master), 12'(offset)};
  endfunction

  function automatic logic [63:0] unique_data(int master);
    serial++;
    return {4'hD, 4'(master), 24'(serial), 32'(serial) * 32'h9E37_79B9};
  endfunction

  function automatic cx_transfer posted(int master, logic [31:0] addr, int beats, logic [7:0] first_be = 8'hFF,
                                        logic [7:0] last_be = 8'hFF, logic [3:0] cmd = MEM_WRITE);
    cx_transfer item;
    item        = new();
    item.master = master;
    item.posted = 1'b1;
    item.addr   = addr;
    item.cmd    = cmd;
    item.tag    = 3'(master);
    for (int i = 0; i < beats; i++) begin
      item.data.push_back(unique_data(master));
      item.be.push_back(i == 0 ? first_be : i == beats - 1 ? last_be : 8'hFF);
    end
    return item;
  endfunction

  function automatic cx_transfer delayed(int master, logic [31:0] addr, logic [3:0] cmd, int tag,
                                         logic [7:0] be = 8'hFF, outcome_t outcome = EXPECT_OK);
    cx_transfer item;
    item         = new();
    item.master  = master;
    item.posted  = 1'b0;
    item.addr    = addr;
    item.cmd     = cmd;
    item.tag     = 3'(tag);
    item.outcome = outcome;
    item.be.push_back(be);
    if (!is_read(cmd)) begin
      item.data.push_back(unique_data(master));
    end
    return item;
  endfunction

  function automatic void send(cx_transfer item);
    master_queue[item.master].push_back(item);
    sent.push_back(item);
  endfunction

  task automatic backplane_cycles(int count);
    repeat (count) begin
      @(posedge clk_core iff backplane);
    end
  endtask

  task automatic wait_done(cx_transfer item, int limit = 2000);
    int waited;
    waited = 0;
    while (!item.done && waited < limit) begin
      backplane_cycles(1);
      waited++;
    end
    if (!item.done) begin
      fail($sformatf("%s not done after %0d backplane cycles", item.text(), limit));
    end
  endtask

  function automatic bit quiet_ports();
    for (int i = 0; i < 4; i++) begin
      if (master_busy[i] != 0 || target_busy[i] != 0 || master_queue[i].size() != 0) begin
        return 1'b0;
      end
    end
    return scoreboard.model.posted_left() == 0 && scoreboard.model.delayed_left() == 0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    int still;
    waited = 0;
    still  = 0;
    while (still < 8 && waited < limit) begin
      backplane_cycles(1);
      waited++;
      still = quiet_ports() ? still + 1 : 0;
    end
    if (still < 8) begin
      fail($sformatf("traffic did not drain in %0d backplane cycles", limit));
    end
  endtask

  function automatic bit ports_ready();
    for (int i = 0; i < 4; i++) begin
      if (!mst_req_ready[i] || !tgt_cpl_ready[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The ports open at most 1 us after the core reset ends, or after a phase fault is gone
  realtime opening_from = 0.0;

  task automatic wait_open(int limit = 400);
    int waited;
    waited = 0;
    while (!ports_ready() && waited < limit) begin
      backplane_cycles(1);
      waited++;
    end
    if (!ports_ready()) begin
      fail($sformatf("ports still closed %0d backplane cycles after reset", limit));
      stop_run();
    end
    if ($realtime - opening_from > 1000.0 + 4.0 * period_ns) begin
      fail($sformatf("ports opened %0.1f ns after the core reset ended", $realtime - opening_from));
    end
  endtask

  task automatic wait_all(cx_transfer items[$]);
    foreach (items[i]) begin
      wait_done(items[i]);
    end
  endtask

  task automatic wait_withdrawn(int count, int limit = 400);
    int waited;
    waited = 0;
    while (scoreboard.withdrawals < count && waited < limit) begin
      backplane_cycles(1);
      waited++;
    end
    if (scoreboard.withdrawals < count) begin
      fail($sformatf("no beat withdrawn within %0d backplane cycles", limit));
    end
  endtask

  // Wait for target requests
  task automatic wait_requests(int target, int count, bit distinct = 1'b0, int limit = 400);
    int waited;
    int seen;
    waited = 0;
    seen   = distinct ? target_distinct[target] : target_requests[target];
    while (seen < count && waited < limit) begin
      backplane_cycles(1);
      waited++;
      seen = distinct ? target_distinct[target] : target_requests[target];
    end
    if (seen < count) begin
      fail($sformatf("target %0d took %0d requests, expected %0d", target, seen, count));
    end
  endtask

  // A request stall ends the beat after the limit, within the tolerance of the programmed times
  function automatic void check_stood(int target, int limit);
    if (scoreboard.stood[target] < limit - 2 || scoreboard.stood[target] > limit + 3) begin
      fail($sformatf("target %0d beat withdrawn after %0d backplane cycles, limit %0d", target,
                     scoreboard.stood[target], limit));
    end
  endfunction

  function automatic cx_answer scripted(int target, logic [31:0] addr, int delay = 2, bit silent = 1'b0);
    cx_answer answer;
    answer        = new();
    answer.delay  = delay;
    answer.silent = silent;
    target_plan[target].script[addr] = answer;
    return answer;
  endfunction

  function automatic void expect_tag(int target, int tag, string what);
    if (target_last_tag[target] != tag) begin
      fail($sformatf("%s: target %0d saw tag %0d, expected %0d", what, target, target_last_tag[target], tag));
    end
  endfunction

  // ==========================================================================
  // AHB-Lite accesses
  // ==========================================================================

  function automatic cx_ahb_access ahb_access(bit write, logic [11:0] addr, logic [31:0] data = '0,
                                              logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10);
    cx_ahb_access access;
    access       = new();
    access.write = write;
    access.addr  = addr;
    access.wdata = data;
    access.size  = size;
    access.trans = trans;
    ahb_queue.push_back(access);
    ahb_sent.push_back(access);
    return access;
  endfunction

  task automatic ahb_wait(cx_ahb_access access, int limit = 64);
    int waited;
    waited = 0;
    while (!access.done && waited < limit) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (!access.done) begin
      fail($sformatf("AHB access to %03h not done after %0d fabric cycles", access.addr, limit));
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_wait(ahb_access(1'b1, addr, data));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    cx_ahb_access access;
    access = ahb_access(1'b0, addr);
    ahb_wait(access);
    data = access.rdata;
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, real limit_ns, string what);
    realtime     start;
    logic [31:0] status;
    start = $realtime;
    ahb_read(REG_STATUS, status);
    while ((status & mask) != (expected & mask) && $realtime - start < limit_ns) begin
      ahb_read(REG_STATUS, status);
    end
    if ((status & mask) != (expected & mask)) begin
      fail($sformatf("%s: STATUS reads %08h after %0.0f ns", what, status, limit_ns));
    end
  endtask

  // At most 1 us after a write
  task automatic config_taken();
    wait_status(CONFIG_BUSY, 32'd0, 1100.0, "configuration not taken");
  endtask

  task automatic set_timeout(int target, int cycles);
    ahb_write(REG_TARGET_TIMEOUT + 12'(4 * target), 32'(cycles));
  endtask

  task automatic set_master(int master, int level, int fairness);
    ahb_write(REG_MASTER_CONFIG + 12'(4 * master), {16'd0, 8'(fairness), 6'd0, 2'(level)});
    for (int t = 0; t < 4; t++) begin
      scoreboard.model.arbiter[t].level[master]    = level;
      scoreboard.model.arbiter[t].fairness[master] = fairness;
    end
  endtask

  task automatic set_burst_cap(int cap);
    ahb_write(REG_BURST_CAP, 32'(cap));
    for (int t = 0; t < 4; t++) begin
      scoreboard.model.arbiter[t].burst_cap = cap;
    end
  endtask

  // ==========================================================================
  // Error capture
  // ==========================================================================

  function automatic logic [31:0] error_info(logic [2:0] cause, int master, int target, logic [3:0] command);
    return {13'd0, cause, 4'd0, command, 2'd0, 2'(target), 2'd0, 2'(master)};
  endfunction

  // A captured error is visible at most 1 us after it occurs; the capture is cleared after the check
  task automatic expect_error(logic [2:0] cause, int master, int target, logic [3:0] command, logic [31:0] addr,
                              int overflow = -1);
    logic [31:0] status;
    wait_status(ERROR_VALID, ERROR_VALID, 1100.0, $sformatf("error cause %0d not captured", cause));
    ahb_expect(REG_ERROR_INFO, error_info(cause, master, target, command));
    ahb_expect(REG_ERROR_ADDRESS, addr);
    ahb_read(REG_STATUS, status);
    if (overflow >= 0 && status[1] != overflow[0]) begin
      fail($sformatf("ERROR_OVERFLOW is %0d, expected %0d", status[1], overflow));
    end
    clear_errors();
  endtask

  // When several waits end together only the source of the first error is fixed
  task automatic expect_error_from(int master, int target, int overflow);
    logic [31:0] info;
    logic [31:0] status;
    wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "error not captured");
    ahb_read(REG_ERROR_INFO, info);
    ahb_read(REG_STATUS, status);
    if (info[1:0] != 2'(master) || info[5:4] != 2'(target)) begin
      fail($sformatf("ERROR_INFO reads %08h, expected master %0d and target %0d", info, master, target));
    end
    if (status[1] != overflow[0]) begin
      fail($sformatf("ERROR_OVERFLOW is %0d, expected %0d", status[1], overflow));
    end
    clear_errors();
  endtask

  task automatic clear_errors();
    ahb_write(REG_STATUS, ERROR_VALID | ERROR_OVERFLOW);
    ahb_expect(REG_STATUS, 32'd0, ERROR_VALID | ERROR_OVERFLOW);
    ahb_expect(REG_ERROR_INFO, 32'd0);
    ahb_expect(REG_ERROR_ADDRESS, 32'd0);
  endtask

  task automatic expect_no_error();
    ahb_expect(REG_STATUS, 32'd0, ERROR_VALID | ERROR_OVERFLOW);
  endtask

  // Capture against the model
  task automatic check_capture();
    capture_t first;
    if (scoreboard.model.errors.size() == 0) begin
      expect_no_error();
      return;
    end
    first = scoreboard.model.errors[0];
    expect_error(first.cause, first.master, first.target, first.command, first.address,
                 scoreboard.model.errors.size() > 1);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets fall only after their synchronizers have settled released, so that registers
  // behind a stopped clock gate see an asynchronous reset edge
  task automatic power_down();
    repeat (4) @(posedge clk_fabric);
    #2.2;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
  endtask

  // Power-up of the slave alone on its bus, from the random starting values that the run asks for, as in
  // silicon. ahb_hready is taken from ahb_hreadyout from the start, so no fabric edge may find the slave out
  // of reset before rst_fabric_n falls: both resets fall before the first clock edge, as at a power-up. Each is released for two edges of its own clock, so that its synchronizer's
  // output rises while that output still holds the block in reset, and falls again, so that registers behind a
  // stopped clock gate see an asynchronous reset edge, whatever their starting values.
  task automatic power_down_alone();
    #1.0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #1.0;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk_core);
        #1.0 rst_core_n = 1'b0;
      end
      begin
        repeat (2) @(posedge clk_fabric);
        #3.3 rst_fabric_n = 1'b0;
      end
    join
  endtask

  // Alone on the bus, a write in the first fabric cycle after rst_fabric_n rises, and the count of
  // ahb_hwdata words driven until then
  cx_ahb_access first_write;
  int           noise_released = 0;

  // Release both resets
  task automatic power_on();
    repeat (4) @(posedge clk_fabric);
    #3.1 rst_fabric_n = 1'b1;
    if (ahb_alone) begin
      first_write    = ahb_access(1'b1, REG_BURST_CAP, 32'd7);
      noise_released = ahb_noise.size();
    end
    repeat (6) @(posedge clk_core);
    #1.3 rst_core_n = 1'b1;
    opening_from = $realtime;
    released     = 1'b1;
    wait_open();
    config_taken();
  endtask

  // ==========================================================================
  // Outcomes
  // ==========================================================================

  function automatic void check_outcomes();
    foreach (sent[i]) begin
      cx_transfer item;
      item = sent[i];
      if (!item.done) begin
        fail($sformatf("%s never finished", item.text()));
      end else if (item.lost) begin
        continue;
      end else if (!item.posted && item.outcome == EXPECT_OK && item.status != OK) begin
        fail($sformatf("%s ended with status %0d, expected OK", item.text(), item.status));
      end else if (!item.posted && item.outcome == EXPECT_ERROR && item.status != ERROR) begin
        fail($sformatf("%s ended with status %0d, expected ERROR", item.text(), item.status));
      end
    end
  endfunction

  // AHB responses
  bit ahb_waits_allowed = 1'b0;

  function automatic void check_ahb();
    foreach (ahb_sent[i]) begin
      if (ahb_sent[i].resp != 1'b0) begin
        fail($sformatf("AHB access to %03h answered with ERROR", ahb_sent[i].addr));
      end
      if (ahb_sent[i].waits != 0 && !ahb_waits_allowed) begin
        fail($sformatf("AHB access to %03h took %0d wait states", ahb_sent[i].addr, ahb_sent[i].waits));
      end
    end
  endfunction

  function automatic void expect_data(cx_transfer item, logic [63:0] expected, int index = 0);
    if (item.read_data.size() <= index) begin
      fail($sformatf("%s returned %0d beats", item.text(), item.read_data.size()));
    end else if (item.read_data[index] != expected) begin
      fail($sformatf("%s beat %0d returned %016h, expected %016h", item.text(), index, item.read_data[index],
                     expected));
    end
  endfunction

  // ==========================================================================
  // test=basic
  // ==========================================================================

  // Queued before the core reset ends, so each master presents in the first cycle after it
  cx_transfer first_reads[4];

  task automatic first_transfers();
    for (int m = 0; m < 4; m++) begin
      send(posted(m, address(m, m, 'hA00), 4));
      first_reads[m] = delayed(m, address(m, m, 'hA00), MEM_READ, 0);
      send(first_reads[m]);
    end
  endtask

  task automatic test_basic();
    cx_transfer  writes[4][4];
    cx_transfer  reads[4][4];
    cx_transfer  item;
    cx_answer    answer;
    logic [3:0]  codes[$];
    logic [31:0] addr;

    drain();
    for (int m = 0; m < 4; m++) begin
      expect_data(first_reads[m], sent[2 * m].data[0]);
    end

    // Configuration
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_HOLD_WINDOW, 32'd10);
    ahb_write(REG_DISCARD_TIME, 32'h200);
    ahb_write(REG_BURST_CAP, 32'd3);
    for (int i = 0; i < 4; i++) begin
      set_timeout(i, 'h180);
      set_master(i, 1, 96);
    end
    ahb_expect(REG_HOLD_WINDOW, 32'd10);
    ahb_expect(REG_DISCARD_TIME, 32'h200);
    ahb_expect(REG_BURST_CAP, 32'd3);
    for (int i = 0; i < 4; i++) begin
      ahb_expect(REG_TARGET_TIMEOUT + 12'(4 * i), 32'h180);
      ahb_expect(REG_MASTER_CONFIG + 12'(4 * i), 32'h6001);
    end
    config_taken();

    // Posted bursts, every length
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        writes[m][t] = posted(m, address(t, m, 'h100), 1 + 4 * m + t, 8'hF0, 8'h0F,
                              t % 2 == 0 ? MEM_WRITE : MEM_WRITE_INV);
        send(writes[m][t]);
      end
    end

    // Twenty beats without last
    item = posted(2, address(3, 2, 'h600), 20);
    send(item);

    // Stray fields and wrapping bursts
    item = posted(1, address(2, 1, 'h700), 8);
    item.scatter = 1'b1;
    send(item);
    send(posted(0, 32'h3FFF_FFC0, 16));
    send(posted(3, 32'hFFFF_FFC8, 16));

    // Crossbar isolation: one master leaves a posted and then a delayed beat of all ones in its beat
    // register, and the other masters send beats of zeros to every target, which arrive without a one
    for (int ones = 0; ones < 4; ones++) begin
      for (int kind = 0; kind < 2; kind++) begin
        if (kind == 0) begin
          item = posted(ones, {2'(ones), 30'h3FFF_FFFF}, 1, 8'hFF, 8'hFF, MEM_WRITE_INV);
        end else begin
          item = delayed(ones, {2'(ones), 30'h3FFF_FFF8}, IO_WRITE, 7);
        end
        item.data[0] = '1;
        item.tag     = 3'd7;
        send(item);
        drain();
        for (int m = 1; m < 4; m++) begin
          for (int t = 0; t < 4; t++) begin
            item = posted((ones + m) % 4, {2'(t), 30'd0}, 2, 8'h00, 8'hFF);
            item.data = '{64'd0, 64'd0};
            item.tag  = 3'd0;
            send(item);
          end
        end
        drain();
      end
    end

    // Slots reused by longer bursts. Each long burst is sent alone, so that
    // its beats are forwarded while its master is still sending them.
    for (int b = 0; b < 2 * POSTED_SLOTS; b++) begin
      for (int m = 0; m < 4; m++) begin
        send(posted(m, address(m, m, 'hE00), b < POSTED_SLOTS ? 1 : BURST_BEATS));
      end
      if (b >= POSTED_SLOTS) begin
        drain();
      end
    end

    // Every delayed command
    codes = '{INTERRUPT_ACK, SPECIAL_CYCLE, IO_READ, IO_WRITE, 4'h4, 4'h5, MEM_READ, 4'h8, 4'h9, CONFIG_READ,
              CONFIG_WRITE, MEM_READ_MULT, 4'hD, MEM_READ_LINE};
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        foreach (codes[c]) begin
          addr = is_read(codes[c]) ? address(t, m, 'h100) : address(t, m, 'h800 + 8 * c);
          item = delayed(m, addr, codes[c], c % 8, is_read(codes[c]) ? 8'hFF : 8'h3C);
          if (codes[c] == MEM_READ) begin
            reads[m][t] = item;
          end
          send(item);
        end
      end
    end
    drain(6000);
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        expect_data(reads[m][t], merge(pattern(address(t, m, 'h100)), writes[m][t].data[0], 8'hF0));
      end
    end

    // Answer in pieces
    item = delayed(3, address(1, 3, 'hC00), MEM_READ_MULT, 2);
    answer = scripted(1, item.addr, 3);
    answer.stall_after  = 5;
    answer.stall_cycles = 12;
    send(item);
    drain();
    if (item.read_data.size() != 16) begin
      fail($sformatf("%s returned %0d beats", item.text(), item.read_data.size()));
    end
    check_capture();
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================

  // Four disjoint pairs, steady window
  localparam int WORKLOAD_BURSTS = 64;
  localparam int WORKLOAD_WINDOW = 640;

  task automatic test_workload();
    realtime start;
    realtime stop;
    real     mbytes;
    bit      warm;

    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b < WORKLOAD_BURSTS; b++) begin
        send(posted(m, address(m, m, 128 * b), 16));
      end
    end

    warm = 1'b0;
    while (!warm) begin
      backplane_cycles(1);
      warm = 1'b1;
      for (int t = 0; t < 4; t++) begin
        warm &= scoreboard.beats[TGT_REQ][t] >= 64;
      end
    end

    @(posedge clk_core iff !backplane);
    start = $realtime;
    scoreboard.window_open = 1'b1;
    backplane_cycles(WORKLOAD_WINDOW);
    @(posedge clk_core iff !backplane);
    scoreboard.window_open = 1'b0;
    stop = $realtime;

    for (int m = 0; m < 4; m++) begin
      if (master_queue[m].size() == 0) begin
        fail($sformatf("master %0d ran out of bursts inside the window", m));
      end
    end
    mbytes = real'(scoreboard.window_bytes) * 1000.0 / (stop - start);
    $display("FIGURE mbytes_per_s %0.1f", mbytes);
    drain();
    check_capture();
  endtask

  // ==========================================================================
  // test=latency
  // ==========================================================================

  longint write_worst      = 0;
  longint completion_worst = 0;

  task automatic write_latency(string label, cx_transfer item);
    longint cycles;
    cycles = scoreboard.write_latency(item.data[0]);
    $display("LATENCY write %s %0d", label, cycles);
    if (cycles > write_worst) begin
      write_worst = cycles;
    end
  endtask

  // Answer to a held repeat
  task automatic completion_latency(int master, int target, logic [3:0] cmd);
    cx_transfer item;
    cx_answer   answer;
    logic [31:0] addr;
    longint     cycles;

    addr          = address(target, master, 'h700 + 16 * int'(cmd == MEM_READ_MULT));
    answer        = new();
    answer.delay  = 5;
    target_plan[target].script[addr] = answer;
    item = delayed(master, addr, cmd, 4);
    send(item);
    wait_done(item);
    drain();

    if (item.attempts < 2 || item.read_data.size() == 0) begin
      fail($sformatf("%s took %0d attempts, no held repeat to measure", item.text(), item.attempts));
      return;
    end
    if (item.last_edge >= scoreboard.east_handshake[item.read_data[0]]) begin
      fail($sformatf("%s: the repeat arrived after the data, not a held repeat", item.text()));
      return;
    end
    cycles = scoreboard.completion_latency(item.read_data[0]);
    $display("LATENCY completion master %0d target %0d cmd %h %0d", master, target, cmd, cycles);
    if (cycles > completion_worst) begin
      completion_worst = cycles;
    end
  endtask

  task automatic test_latency();
    cx_transfer first;
    cx_transfer second;

    // Closing beats owed since the reset
    for (int t = 0; t < 4; t++) begin
      send(posted(0, address(t, 0, 'hF00), 1));
    end
    drain();

    // Every pair, alone
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        first = posted(m, address(t, m, 'h000), 4);
        send(first);
        drain();
        write_latency($sformatf("master %0d target %0d", m, t), first);
      end
    end

    // Back-to-back and target switch
    for (int m = 0; m < 4; m++) begin
      first  = posted(m, address(m, m, 'h200), 16);
      second = posted(m, address(m, m, 'h280), 16);
      send(first);
      send(second);
      drain();
      write_latency($sformatf("master %0d back-to-back first", m), first);
      write_latency($sformatf("master %0d back-to-back second", m), second);

      first  = posted(m, address(m, m, 'h300), 16);
      second = posted(m, address((m + 1) % 4, m, 'h300), 16);
      send(first);
      send(second);
      drain();
      write_latency($sformatf("master %0d switch to target %0d", m, (m + 1) % 4), second);
    end

    // Held repeats
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t < 4; t++) begin
        completion_latency(m, t, MEM_READ);
      end
      completion_latency(m, (m + 3) % 4, MEM_READ_MULT);
    end

    $display("FIGURE write_latency_cycles %0d", write_worst);
    $display("FIGURE completion_latency_cycles %0d", completion_worst);
    check_capture();
  endtask

  // ==========================================================================
  // test=ahb
  // ==========================================================================

  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  register_t registers[$];

  function automatic void list_registers();
    registers.push_back('{REG_CONTROL, 32'h0, 32'h1});
    for (int i = 0; i < 4; i++) begin
      registers.push_back('{REG_MASTER_CONFIG + 12'(4 * i), 32'h4000, 32'hFF03});
    end
    registers.push_back('{REG_BURST_CAP, 32'h4, 32'hF});
    for (int i = 0; i < 4; i++) begin
      registers.push_back('{REG_TARGET_TIMEOUT + 12'(4 * i), 32'h100, 32'hFFFF});
    end
    registers.push_back('{REG_HOLD_WINDOW, 32'h8, 32'hFF});
    registers.push_back('{REG_DISCARD_TIME, 32'h400, 32'hFFFF});
  endfunction

  task automatic ahb_check_reads(cx_ahb_access reads[$], logic [31:0] expected[$]);
    ahb_wait(reads[$]);
    foreach (reads[i]) begin
      if (reads[i].rdata != expected[i]) begin
        fail($sformatf("register %03h reads %08h, expected %08h", reads[i].addr, reads[i].rdata, expected[i]));
      end
    end
  endtask

  // Byte-enable error
  task automatic byte_enable_error(int master, logic [31:0] addr);
    cx_transfer item;
    item = posted(master, addr, 3);
    item.be[1] = 8'h0F;
    send(item);
    drain();
  endtask

  task automatic test_ahb();
    cx_ahb_access reads[$];
    logic [31:0]  expected[$];
    logic [11:0]  unused[$];
    logic [31:0]  value;
    logic [31:0]  first_addr;

    list_registers();
    unused = '{12'h00C, 12'h024, 12'h02C, 12'h048, 12'h04C, 12'h058, 12'h100, 12'hFFC};

    // Reset values
    reads = '{ahb_access(1'b0, REG_ID), ahb_access(1'b0, REG_STATUS), ahb_access(1'b0, REG_ERROR_INFO),
              ahb_access(1'b0, REG_ERROR_ADDRESS)};
    expected = '{ID_VALUE, PORTS_OPEN, 32'h0, 32'h0};
    foreach (registers[i]) begin
      reads.push_back(ahb_access(1'b0, registers[i].addr));
      expected.push_back(registers[i].reset_value);
    end
    ahb_check_reads(reads, expected);

    // All ones back to back
    reads.delete();
    expected.delete();
    foreach (registers[i]) begin
      void'(ahb_access(1'b1, registers[i].addr, '1));
    end
    foreach (registers[i]) begin
      reads.push_back(ahb_access(1'b0, registers[i].addr));
      expected.push_back(registers[i].mask);
    end
    ahb_check_reads(reads, expected);

    // Write then read
    reads.delete();
    expected.delete();
    foreach (registers[i]) begin
      value = 32'h5A3C_96E1 ^ (32'(i) * 32'h0101_0101);
      void'(ahb_access(1'b1, registers[i].addr, value));
      reads.push_back(ahb_access(1'b0, registers[i].addr));
      expected.push_back(value & registers[i].mask);
    end
    ahb_check_reads(reads, expected);

    // Read-only and unused offsets
    reads.delete();
    expected.delete();
    foreach (unused[i]) begin
      void'(ahb_access(1'b1, unused[i], '1));
      reads.push_back(ahb_access(1'b0, unused[i]));
      expected.push_back(32'h0);
    end
    void'(ahb_access(1'b1, REG_ID, '0));
    void'(ahb_access(1'b1, REG_ERROR_INFO, '1));
    void'(ahb_access(1'b1, REG_ERROR_ADDRESS, '1));
    void'(ahb_access(1'b1, REG_STATUS, 32'hFFFF_FFFC));
    reads.push_back(ahb_access(1'b0, REG_ID));
    reads.push_back(ahb_access(1'b0, REG_ERROR_INFO));
    reads.push_back(ahb_access(1'b0, REG_ERROR_ADDRESS));
    expected.push_back(ID_VALUE);
    expected.push_back(32'h0);
    expected.push_back(32'h0);
    ahb_check_reads(reads, expected);
    ahb_expect(REG_STATUS, 32'h0, ~(CONFIG_BUSY | PORTS_OPEN));

    // Ignored write sizes
    reads.delete();
    expected.delete();
    void'(ahb_access(1'b1, REG_HOLD_WINDOW, 32'h21));
    void'(ahb_access(1'b1, REG_HOLD_WINDOW, 32'h55, 3'b000));
    void'(ahb_access(1'b1, REG_HOLD_WINDOW, 32'h66, 3'b001));
    void'(ahb_access(1'b1, REG_HOLD_WINDOW + 12'd2, 32'h77));
    reads.push_back(ahb_access(1'b0, REG_HOLD_WINDOW));
    reads.push_back(ahb_access(1'b0, REG_ID + 12'd1, '0, 3'b000));
    reads.push_back(ahb_access(1'b0, REG_ID + 12'd2, '0, 3'b001));
    expected = '{32'h21, ID_VALUE, ID_VALUE};
    ahb_check_reads(reads, expected);

    // Transfer types
    void'(ahb_access(1'b1, REG_BURST_CAP, 32'h5));
    void'(ahb_access(1'b1, REG_DISCARD_TIME, 32'h123));
    void'(ahb_access(1'b1, REG_HOLD_WINDOW, 32'h31, 3'b010, 2'b11));
    void'(ahb_access(1'b1, REG_BURST_CAP, 32'h9, 3'b010, 2'b01));
    void'(ahb_access(1'b1, REG_DISCARD_TIME, 32'h77, 3'b010, 2'b00));
    reads    = '{ahb_access(1'b0, REG_HOLD_WINDOW, '0, 3'b010, 2'b11), ahb_access(1'b0, REG_BURST_CAP),
                 ahb_access(1'b0, REG_DISCARD_TIME)};
    expected = '{32'h31, 32'h5, 32'h123};
    ahb_check_reads(reads, expected);

    // CONFIG_BUSY right after a write
    config_taken();
    reads    = '{ahb_access(1'b1, REG_DISCARD_TIME, 32'hA5), ahb_access(1'b0, REG_STATUS)};
    ahb_wait(reads[1]);
    if ((reads[1].rdata & CONFIG_BUSY) == 32'd0) begin
      fail("CONFIG_BUSY clear in the transfer after a configuration write");
    end
    config_taken();
    reads    = '{ahb_access(1'b1, REG_CONTROL, 32'd0), ahb_access(1'b0, REG_STATUS)};
    ahb_wait(reads[1]);
    if ((reads[1].rdata & CONFIG_BUSY) != 32'd0) begin
      fail("CONFIG_BUSY set by a write to CONTROL");
    end

    // Restore reset values
    foreach (registers[i]) begin
      void'(ahb_access(1'b1, registers[i].addr, registers[i].reset_value));
    end
    config_taken();

    // Interrupt
    first_addr = address(0, 0, 'h200);
    byte_enable_error(0, first_addr);
    wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "byte-enable error not captured");
    repeat (3) @(posedge clk_fabric);
    if (ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE clear");
    end
    ahb_write(REG_CONTROL, IRQ_ENABLE);
    repeat (3) @(posedge clk_fabric);
    if (!ahb_irq) begin
      fail("ahb_irq low with ERROR_VALID and IRQ_ENABLE set");
    end
    byte_enable_error(1, address(2, 1, 'h200));
    wait_status(ERROR_OVERFLOW, ERROR_OVERFLOW, 1100.0, "second error did not set ERROR_OVERFLOW");
    ahb_expect(REG_ERROR_INFO, error_info(CAUSE_BYTE_ENABLE, 0, 0, MEM_WRITE));
    ahb_expect(REG_ERROR_ADDRESS, first_addr + 32'd8);
    ahb_write(REG_STATUS, ERROR_OVERFLOW);
    ahb_expect(REG_STATUS, ERROR_VALID, ERROR_VALID | ERROR_OVERFLOW);
    repeat (3) @(posedge clk_fabric);
    if (!ahb_irq) begin
      fail("ahb_irq fell when only ERROR_OVERFLOW was cleared");
    end
    clear_errors();
    repeat (3) @(posedge clk_fabric);
    if (ahb_irq) begin
      fail("ahb_irq still high after ERROR_VALID was cleared");
    end
    ahb_write(REG_CONTROL, 32'h0);
  endtask

  // ==========================================================================
  // test=timeout
  // ==========================================================================

  localparam int LIMIT          = 24;
  localparam int RETIRE_LIMIT   = 60;
  localparam int TOGETHER_LIMIT = 60;
  localparam int DROP_LIMIT     = 80;

  // Master 0's read times out at its target, and master 1's read after it must not take the retired tag
  task automatic retired_read(int target, int offset, int tag, int delay, bit silent, output cx_transfer first,
                              output int retired_tag);
    cx_transfer other;
    first = delayed(0, address(target, 0, offset), MEM_READ, tag, 8'hFF, EXPECT_ERROR);
    void'(scripted(target, first.addr, delay, silent));
    send(first);
    wait_requests(target, target_requests[target] + 1);
    retired_tag = target_last_tag[target];
    wait_done(first);
    other = delayed(1, address(target, 1, offset), MEM_READ, tag);
    send(other);
    wait_done(other);
    if (target_last_tag[target] == retired_tag) begin
      fail($sformatf("target %0d retired tag %0d given out again while retired", target, retired_tag));
    end
  endtask

  // Master 2's read takes the freed tag, the lowest
  task automatic freed_tag(int target, int offset, int tag, int retired_tag, string what);
    cx_transfer later;
    later = delayed(2, address(target, 2, offset), MEM_READ, tag);
    send(later);
    wait_done(later);
    expect_tag(target, retired_tag, what);
  endtask

  // Masters 0 and 1 fill their entries with reads that the target never answers, until the six that
  // the tag reservation allows hold tags there
  task automatic unanswered_reads(int target, int offset, output cx_transfer reads[$], output int distinct);
    cx_transfer item;
    distinct = target_distinct[target];
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < DTT_ENTRIES; i++) begin
        item = delayed(m, address(target, m, offset + 8 * i), MEM_READ, i, 8'hFF, EXPECT_ERROR);
        void'(scripted(target, item.addr, 0, 1'b1));
        reads.push_back(item);
        send(item);
      end
    end
    wait_requests(target, distinct + DTT_ENTRIES + 2, 1'b1);
  endtask

  // A posted burst of two beats whose second beat leaves its master gap backplane cycles after the first, with
  // the limit of its target near that gap. Near the limit either outcome is correct, but only one: the burst
  // goes on without a closing beat, or it ends with one closing beat, BURST_STALL is captured, and its second
  // beat never reaches the target. Another master's write follows, so that an owed closing beat goes out.
  task automatic stall_near_limit(int limit, int gap, logic [31:0] addr);
    cx_transfer item;
    cx_transfer next;
    int         closings;
    int         taken;
    bit         closed;
    bit         shown;

    closings = scoreboard.model.closing_beats;
    taken    = scoreboard.beats[TGT_REQ][1];
    item = posted(1, addr, 2);
    item.tag          = 3'd3;
    item.pause_after  = 1;
    item.pause_cycles = gap - 1;
    send(item);
    wait_done(item, 100);
    backplane_cycles(limit + 8);
    next = posted(2, addr + 32'h100, 1);
    send(next);
    drain(400);
    if (item.request_edges.size() != 1 || item.done_edge - item.request_edges[0] != 2 * gap) begin
      fail($sformatf("%s: second beat taken %0d core cycles after the first, expected %0d", item.text(),
                     item.done_edge - item.request_edges[0], 2 * gap));
    end
    closed = scoreboard.model.closing_beats != closings;
    shown  = scoreboard.east_shown.exists(item.data[1]);
    $display("BURST_STALL limit %0d gap %0d: %0d closing beats, second beat %s", limit, gap,
             scoreboard.model.closing_beats - closings, shown ? "presented" : "not presented");
    if (closed == shown || scoreboard.model.closing_beats > closings + 1 || scoreboard.beats[TGT_REQ][1] != taken + 3 ||
        !scoreboard.east_shown.exists(next.data[0])) begin
      fail($sformatf("%s with its second beat %0d backplane cycles after the first and a limit of %0d: %0d closing beats, second beat %s, %0d beats taken by target 1; expected its two beats, or its first beat and one closing beat, and then the next write",
                     item.text(), gap, limit, scoreboard.model.closing_beats - closings,
                     shown ? "presented" : "not presented", scoreboard.beats[TGT_REQ][1] - taken));
      clear_errors();
    end else if (closed) begin
      expect_error(CAUSE_BURST_STALL, 1, 1, MEM_WRITE, addr, 0);
    end else begin
      expect_no_error();
    end
  endtask

  task automatic test_timeout();
    int         requests;
    logic [7:0] pair_sets[$];
    cx_transfer first;
    cx_transfer other;
    cx_transfer later;
    cx_transfer last;
    cx_transfer reads[$];
    cx_transfer writes[$];
    cx_answer   answer;
    int         withdrawals;
    int         closings;
    int         discarded;
    int         retired_tag;
    int         distinct;
    longint     written_edge;
    int         stall_limits[$];

    stall_limits = '{16, 2, 3, 5};
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, LIMIT);
    end
    config_taken();
    scoreboard.model.allow_timeouts = 1'b1;

    // Stall on first beat, for every master at every target
    for (int t = 0; t < 4; t++) begin
      for (int m = 0; m < 4; m++) begin
        withdrawals = scoreboard.withdrawals;
        target_plan[t].ready_hold = 1'b1;
        first = posted(m, address(t, m, 'h000), 4);
        send(first);
        wait_withdrawn(withdrawals + 1);
        check_stood(t, LIMIT);
        target_plan[t].ready_hold = 1'b0;
        send(posted((m + 1) % 4, address(t, (m + 1) % 4, 'h000), 4));
        drain();
        expect_error(CAUSE_REQUEST_STALL, m, t, MEM_WRITE, first.addr, 0);
      end
    end

    // Stall on middle beat
    withdrawals = scoreboard.withdrawals;
    closings    = scoreboard.model.closing_beats;
    target_plan[2].ready_stall_after = 6;
    first = posted(0, address(2, 0, 'h200), 16);
    send(first);
    wait_withdrawn(withdrawals + 1);
    target_plan[2].ready_stall_after = -1;
    send(posted(3, address(2, 3, 'h200), 4));
    drain();
    if (scoreboard.model.closing_beats != closings + 1) begin
      fail("a burst cut after a middle beat stall was not closed exactly once");
    end
    expect_error(CAUSE_REQUEST_STALL, 0, 2, MEM_WRITE, first.addr, 0);

    // Stalled closing beat at every target: it waits off the link for the next granted transaction, and
    // is taken once the target recovers
    for (int t = 0; t < 4; t++) begin
      withdrawals = scoreboard.withdrawals;
      closings    = scoreboard.model.closing_beats;
      target_plan[t].ready_stall_after = 6;
      first = posted(0, address(t, 0, 'h100), 16);
      send(first);
      wait_withdrawn(withdrawals + 1);
      send(posted(3, address(t, 3, 'h100), 4));
      wait_withdrawn(withdrawals + 2);
      for (int i = 0; i < 2 * LIMIT; i++) begin
        backplane_cycles(1);
        if (tgt_req_valid[t]) begin
          fail($sformatf("target %0d presented a beat after its closing beat timed out, with nothing granted", t));
          break;
        end
      end
      target_plan[t].ready_stall_after = -1;
      send(posted(1, address(t, 1, 'h100), 4));
      drain();
      if (scoreboard.model.closing_beats != closings + 1) begin
        fail($sformatf("a closing beat that timed out at target %0d was not taken once it recovered", t));
      end
      expect_error(CAUSE_REQUEST_STALL, 0, t, MEM_WRITE, first.addr, 1);
    end

    // Stopped target with a closing beat owed and posted writes behind it
    withdrawals = scoreboard.withdrawals;
    target_plan[3].ready_stall_after = 4;
    first = posted(0, address(3, 0, 'h400), 16);
    send(first);
    wait_withdrawn(withdrawals + 1);
    for (int b = 0; b < 3; b++) begin
      send(posted(0, address(3, 0, 'h500 + 64 * b), 4));
    end
    later = posted(0, address(1, 0, 'h500), 4);
    send(later);
    wait_done(later);
    drain();
    if (scoreboard.write_latency(later.data[0]) > 2 * (3 * (LIMIT + 4) + 16)) begin
      fail($sformatf("a burst behind three bursts to a stopped target waited %0d core cycles",
                     scoreboard.write_latency(later.data[0])));
    end
    target_plan[3].ready_stall_after = -1;
    send(posted(2, address(3, 2, 'h500), 4));
    drain();
    expect_error(CAUSE_REQUEST_STALL, 0, 3, MEM_WRITE, first.addr, 1);

    // Master pause
    closings = scoreboard.model.closing_beats;
    first = posted(0, address(3, 0, 'h200), 16);
    first.pause_after  = 6;
    first.pause_cycles = 3 * LIMIT;
    other = posted(1, address(3, 1, 'h200), 4);
    other.gap = 10;
    later = posted(0, address(3, 0, 'h300), 4);
    send(first);
    send(other);
    send(later);
    drain();
    if (scoreboard.model.closing_beats != closings + 1) begin
      fail("a burst cut by a master pause was not closed");
    end
    if (scoreboard.write_latency(other.data[0]) > 2 * (LIMIT + 16)) begin
      fail($sformatf("master 1 waited %0d core cycles behind a stalled burst", scoreboard.write_latency(other.data[0])));
    end
    expect_error(CAUSE_BURST_STALL, 0, 3, MEM_WRITE, first.addr, 0);

    // Abandoned burst
    first = posted(2, address(0, 2, 'h400), 16);
    first.pause_after  = 4;
    first.pause_cycles = -1;
    other = posted(3, address(0, 3, 'h400), 4);
    other.gap = 10;
    later = posted(2, address(1, 2, 'h400), 12);
    later.gap = 3 * LIMIT;
    last  = posted(2, address(1, 2, 'h500), 4);
    send(first);
    send(other);
    send(later);
    send(last);
    drain();
    if (scoreboard.write_latency(other.data[0]) > 2 * (LIMIT + 16)) begin
      fail($sformatf("master 3 waited %0d core cycles behind an abandoned burst",
                     scoreboard.write_latency(other.data[0])));
    end
    expect_error(CAUSE_BURST_STALL, 2, 0, MEM_WRITE, first.addr, 0);

    // Write ordering wait is not a burst stall
    set_timeout(0, 200);
    config_taken();
    target_plan[0].ready_stall_after = 15;
    first = posted(0, address(0, 0, 'h600), 16);
    other = posted(0, address(1, 0, 'h600), 16);
    send(first);
    send(other);
    backplane_cycles(3 * LIMIT);
    target_plan[0].ready_stall_after = -1;
    drain();
    if (!scoreboard.east_shown.exists(other.data[15])) begin
      fail("a burst held back for write ordering was discarded");
    end
    expect_no_error();

    // Stall against a limit with bit 7 set
    target_plan[0].ready_hold = 1'b1;
    first = delayed(1, address(0, 1, 'h600), MEM_READ, 1, 8'hFF, EXPECT_ERROR);
    send(first);
    wait_done(first, 400);
    check_stood(0, 200);
    target_plan[0].ready_hold = 1'b0;
    expect_error(CAUSE_REQUEST_STALL, 1, 0, MEM_READ, first.addr, 0);
    set_timeout(0, LIMIT);
    config_taken();

    // Stall on delayed request at every target, with another master's request granted behind it and the
    // tags below both held by reads that are answered later: the ended request frees only its own tag, and
    // the one behind keeps its tag, whichever it is, and is answered
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, DROP_LIMIT);
      config_taken();
      for (int below = 0; below < 7; below++) begin
        requests = target_requests[t];
        reads.delete();
        for (int f = 0; f < below; f++) begin
          first = delayed(2 + f % 2, address(t, 2 + f % 2, 'hF00 + 8 * f), MEM_READ, 3);
          void'(scripted(t, first.addr, DROP_LIMIT / 2));
          reads.push_back(first);
          send(first);
        end
        wait_requests(t, requests + below);
        withdrawals = scoreboard.withdrawals;
        target_plan[t].ready_hold = 1'b1;
        first = delayed(0, address(t, 0, 'h6C0 + 8 * below), MEM_READ, 1, 8'hFF, EXPECT_ERROR);
        send(first);
        for (int i = 0; i < 100 && !(tgt_req_valid[t] && tgt_req_cmd[t] == MEM_READ); i++) begin
          backplane_cycles(1);
        end
        other = delayed(1, address(t, 1, 'h6C0 + 8 * below), MEM_READ, 1);
        send(other);
        wait_withdrawn(withdrawals + 1);
        check_stood(t, DROP_LIMIT);
        target_plan[t].ready_hold = 1'b0;
        wait_done(first);
        wait_done(other);
        wait_all(reads);
        expect_error(CAUSE_REQUEST_STALL, 0, t, MEM_READ, first.addr, 0);
      end
      set_timeout(t, LIMIT);
      config_taken();
    end

    // Nine stalls, then a read
    target_plan[1].ready_hold = 1'b1;
    for (int i = 0; i < 9; i++) begin
      first = delayed(0, address(1, 0, 'h700 + 8 * i), MEM_READ, i % 8, 8'hFF, EXPECT_ERROR);
      first.wait_done = 1'b1;
      send(first);
    end
    drain(1000);
    target_plan[1].ready_hold = 1'b0;
    first = delayed(2, address(1, 2, 'h700), MEM_READ, 0);
    send(first);
    wait_done(first);
    expect_error(CAUSE_REQUEST_STALL, 0, 1, MEM_READ, address(1, 0, 'h700), 1);

    // Completion stalls
    for (int beats = 1; beats < 16; beats += 14) begin
      first = delayed(3, address(2, 3, 'hA00 + 'h100 * beats), MEM_READ_MULT, 5, 8'hFF, EXPECT_ERROR);
      answer = scripted(2, first.addr);
      answer.stall_after  = beats;
      answer.stall_cycles = -1;
      send(first);
      wait_done(first);
      if (first.read_data.size() > beats) begin
        fail($sformatf("%s returned %0d data beats, its target sent %0d", first.text(), first.read_data.size(),
                       beats));
      end
      expect_error(CAUSE_COMPLETION_STALL, 3, 2, MEM_READ_MULT, first.addr, 0);
    end
    backplane_cycles(8 * LIMIT);

    // Tag reservation and tag wait at every target: masters 0 and 1 take six tags, because two stay free for
    // masters 2 and 3. Every tag there has been freed after the reset, so the wait counts. Repeat grants are
    // off, so that the two masters alternate and only the last read of master 1 waits for a tag; with
    // repeats, master 0 takes four tags, and the second waiting read of master 1 meets a freed tag within
    // the tolerance of its own wait.
    set_burst_cap(0);
    config_taken();
    for (int t = 0; t < 4; t++) begin
      unanswered_reads(t, 'hB00, reads, distinct);
      backplane_cycles(LIMIT / 2);
      if (target_distinct[t] != distinct + DTT_ENTRIES + 2) begin
        fail($sformatf("%0d reads took tags at target %0d, expected %0d with two tags kept for masters 2 and 3",
                       target_distinct[t] - distinct, t, DTT_ENTRIES + 2));
      end
      later = delayed(2, address(t, 2, 'hB00), MEM_READ, 0);
      send(later);
      wait_done(later);
      wait_all(reads);

      // The first tag wait ends a limit before the first retired tag frees, so that read never reaches
      // the target
      if (target_distinct[t] > distinct + DTT_ENTRIES + 3) begin
        fail($sformatf("%0d reads reached target %0d, expected a read of master 1 ended by its tag wait",
                       target_distinct[t] - distinct, t));
      end
      expect_error_from(0, t, 1);
      backplane_cycles(3 * LIMIT);
    end
    set_burst_cap(4);
    config_taken();

    // Retired tags at every target, with a longer limit so that a late answer falls well inside
    // the retirement period
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, RETIRE_LIMIT);
    end
    config_taken();
    for (int t = 0; t < 4; t++) begin

      // Late answer frees the retired tag at once
      discarded = scoreboard.model.discarded_completions;
      retired_read(t, 'h800, 2, RETIRE_LIMIT + 40, 1'b0, first, retired_tag);
      for (int i = 0; i < 2 * RETIRE_LIMIT && scoreboard.model.discarded_completions == discarded; i++) begin
        backplane_cycles(1);
      end
      if (scoreboard.model.discarded_completions != discarded + 1) begin
        fail($sformatf("the late answer to a timed-out read at target %0d was not dropped", t));
      end
      freed_tag(t, 'h800, 2, retired_tag, "tag freed by a late answer");
      expect_error(CAUSE_COMPLETION_STALL, 0, t, MEM_READ, first.addr, 0);

      // No answer, so the tag frees one limit after its timeout
      retired_read(t, 'h900, 3, 0, 1'b1, first, retired_tag);
      backplane_cycles(2 * RETIRE_LIMIT);
      freed_tag(t, 'h900, 3, retired_tag, "tag freed one limit after its timeout");
      expect_error(CAUSE_COMPLETION_STALL, 0, t, MEM_READ, first.addr, 0);
    end
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, LIMIT);
    end
    config_taken();

    // Tag wait ending as a tag frees: holders answered around the limit while master 1's last two
    // reads wait for a tag
    for (int delay = LIMIT - 4; delay <= LIMIT + 1; delay++) begin
      reads.delete();
      for (int m = 0; m < 2; m++) begin
        for (int i = 0; i < DTT_ENTRIES; i++) begin
          first = delayed(m, address(3, m, 'h800 + 'h40 * (delay - LIMIT + 4) + 8 * i), MEM_READ, i, 8'hFF,
                          EXPECT_EITHER);
          answer = scripted(3, first.addr, delay);
          reads.push_back(first);
          send(first);
        end
      end
      wait_all(reads);
      drain();
      backplane_cycles(3 * LIMIT);
    end
    clear_errors();
    reads.delete();
    for (int i = 0; i < 8; i++) begin
      first = delayed(i % 4, address(3, i % 4, 'hE00 + 8 * i), MEM_READ, i / 4);
      answer = scripted(3, first.addr, 6);
      reads.push_back(first);
      send(first);
    end
    wait_all(reads);

    // Lowered limit
    set_timeout(3, 400);
    config_taken();
    first = delayed(0, address(3, 0, 'hF80), MEM_READ, 6, 8'hFF, EXPECT_ERROR);
    answer = scripted(3, first.addr, 0, 1'b1);
    send(first);
    wait_requests(3, target_requests[3] + 1);
    backplane_cycles(3 * LIMIT);
    written_edge = edge_number;
    set_timeout(3, LIMIT);
    wait_done(first);
    if (real'(first.done_edge - written_edge) * period_ns > 1000.0 + 40.0 * period_ns) begin
      fail($sformatf("lowered limit ended the wait %0d core cycles after the write", first.done_edge - written_edge));
    end
    expect_error(CAUSE_COMPLETION_STALL, 0, 3, MEM_READ, first.addr, 0);
    backplane_cycles(3 * LIMIT);

    // A tag wait and a completion stall past a lowered limit end one backplane cycle apart at every target,
    // so the second end is an error of its own and sets ERROR_OVERFLOW before the next stall ends
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 1000);
      config_taken();
      unanswered_reads(t, 'hC80, reads, distinct);
      backplane_cycles(2 * TOGETHER_LIMIT);
      set_timeout(t, TOGETHER_LIMIT);
      wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "tag wait past a lowered limit not captured");
      repeat (15) @(posedge clk_fabric);
      ahb_expect(REG_ERROR_INFO, error_info(CAUSE_TAG_WAIT, 0, t, 4'h0), 32'h0007_0030);
      ahb_expect(REG_STATUS, ERROR_VALID | ERROR_OVERFLOW, ERROR_VALID | ERROR_OVERFLOW);
      wait_all(reads);
      clear_errors();
      set_timeout(t, LIMIT);
      config_taken();
      backplane_cycles(3 * LIMIT);
    end

    // Tag wait of a read whose entry index is also that of another master's tag. Master 0 holds tags 0 to 3
    // and master 1 two more; master 2 holds the last tag it may take through its second entry, so its next
    // read takes entry 0 again and waits. Past a lowered limit the capture names that read, ahead of the
    // completion stalls that end in the next cycles.
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 1000);
      config_taken();
      reads.delete();
      distinct = target_distinct[t];
      for (int i = 0; i < DTT_ENTRIES + 2; i++) begin
        first = delayed(i / DTT_ENTRIES, address(t, i / DTT_ENTRIES, 'hC00 + 8 * i), MEM_READ, i, 8'hFF,
                        EXPECT_ERROR);
        void'(scripted(t, first.addr, 0, 1'b1));
        reads.push_back(first);
        send(first);
        wait_requests(t, distinct + i + 1, 1'b1);
      end
      other = delayed(2, address(t, 2, 'hC00), MEM_READ, 0);
      void'(scripted(t, other.addr, 2));
      first = delayed(2, address(t, 2, 'hC08), MEM_READ, 1, 8'hFF, EXPECT_ERROR);
      void'(scripted(t, first.addr, 0, 1'b1));
      reads.push_back(first);
      send(other);
      send(first);
      wait_done(other);
      wait_requests(t, distinct + DTT_ENTRIES + 4, 1'b1);
      later = delayed(2, address(t, 2, 'hC10), MEM_READ, 2, 8'hFF, EXPECT_ERROR);
      void'(scripted(t, later.addr, 0, 1'b1));
      reads.push_back(later);
      send(later);
      backplane_cycles(2 * TOGETHER_LIMIT);
      if (target_distinct[t] != distinct + DTT_ENTRIES + 4) begin
        fail($sformatf("%0d reads reached target %0d, expected %0d with master 2's last read waiting for a tag",
                       target_distinct[t] - distinct, t, DTT_ENTRIES + 4));
      end
      set_timeout(t, TOGETHER_LIMIT);
      wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "tag wait of master 2 past a lowered limit not captured");
      repeat (15) @(posedge clk_fabric);
      ahb_expect(REG_ERROR_INFO, error_info(CAUSE_TAG_WAIT, 2, t, MEM_READ));
      ahb_expect(REG_ERROR_ADDRESS, later.addr);
      ahb_expect(REG_STATUS, ERROR_VALID | ERROR_OVERFLOW, ERROR_VALID | ERROR_OVERFLOW);
      wait_all(reads);
      clear_errors();
      set_timeout(t, LIMIT);
      config_taken();
      backplane_cycles(3 * LIMIT);
    end

    // A read that holds a tag and waits to be sent again after RETRY is not waiting for a tag, even while
    // none is available to its master. Master 3's read takes tag 3 and is retried without end, masters 0
    // and 1 hold five more tags, and a paused burst of master 3 at the next target keeps its read from
    // being sent again. Past a lowered limit the first error is the completion stall of the oldest read.
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 1000);
      set_timeout((t + 1) % 4, 1000);
      config_taken();
      reads.delete();
      distinct = target_distinct[t];
      for (int i = 0; i < 7; i++) begin
        first = delayed(i == 3 ? 3 : i / 5, address(t, i == 3 ? 3 : i / 5, 'hC40 + 8 * i), MEM_READ, i, 8'hFF,
                        EXPECT_ERROR);
        answer = scripted(t, first.addr, i == 3 ? 10 : 0, i != 3);
        answer.retries = 1000;
        reads.push_back(first);
        send(first);
        wait_requests(t, distinct + i + 1, 1'b1);
      end
      backplane_cycles(2 * TOGETHER_LIMIT);
      later = posted(3, address((t + 1) % 4, 3, 'hC40), 4);
      later.pause_after  = 1;
      later.pause_cycles = 300;
      send(later);
      backplane_cycles(40);
      set_timeout(t, TOGETHER_LIMIT);
      wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "completion stall past a lowered limit not captured");
      ahb_expect(REG_ERROR_INFO, error_info(CAUSE_COMPLETION_STALL, 0, t, MEM_READ));
      ahb_expect(REG_ERROR_ADDRESS, reads[0].addr);
      wait_all(reads);
      wait_done(later);
      clear_errors();
      set_timeout(t, LIMIT);
      set_timeout((t + 1) % 4, LIMIT);
      config_taken();
      backplane_cycles(3 * LIMIT);
    end

    // Eight unanswered reads at every target, two from each master, end one after another as the oldest,
    // each with its own ERROR
    for (int t = 0; t < 4; t++) begin
      reads.delete();
      for (int i = 0; i < 8; i++) begin
        first = delayed(i % 4, address(t, i % 4, 'hD40 + 8 * i), MEM_READ, i / 4, 8'hFF, EXPECT_ERROR);
        void'(scripted(t, first.addr, 0, 1'b1));
        reads.push_back(first);
        send(first);
      end
      wait_all(reads);
      backplane_cycles(3 * LIMIT);
      clear_errors();
    end

    // Unanswered reads on a chosen set of tags, the reads on the tags between them answered: each ends
    // with its own ERROR as it becomes the oldest, at every target, for every pair of tags two or more
    // apart within some set
    pair_sets = '{8'h55, 8'hAA, 8'h49, 8'h92, 8'h24, 8'h11, 8'h22, 8'h44, 8'h88, 8'h21, 8'h42, 8'h84, 8'h41,
                  8'h82, 8'h81};
    for (int t = 0; t < 4; t++) begin
      foreach (pair_sets[k]) begin
        reads.delete();
        requests = target_requests[t];
        target_plan[t].silent_tags  = pair_sets[k];
        target_plan[t].hold_answers = 1'b1;
        for (int i = 0; i < 8 && pair_sets[k] >> i != 8'd0; i++) begin
          first = delayed(i % 4, address(t, i % 4, 'h400 + 'h40 * k + 8 * i), MEM_READ, 7, 8'hFF, EXPECT_EITHER);
          void'(scripted(t, first.addr, 2));
          reads.push_back(first);
          send(first);
        end
        wait_requests(t, requests + reads.size());
        target_plan[t].hold_answers = 1'b0;
        wait_all(reads);
        backplane_cycles(2 * LIMIT + 4);
        target_plan[t].silent_tags = 8'h00;
        clear_errors();
      end
    end

    // A low tag taken again after tag 4 was freed, by the youngest read, is the last oldest: it ends with
    // its own ERROR and frees one limit later, at every target and for each of the tags 0 to 3
    for (int t = 0; t < 4; t++) begin
      for (int low = 0; low < 4; low++) begin
        reads.delete();
        target_plan[t].silent_tags = 8'h1F & ~(8'h10 | 8'(1 << low));
        requests = target_requests[t];
        for (int i = 0; i <= 4; i++) begin
          first = delayed(i % 4, address(t, i % 4, 'hD80 + 'h40 * low + 8 * i), MEM_READ, 4, 8'hFF,
                          EXPECT_EITHER);
          void'(scripted(t, first.addr, 16));
          reads.push_back(first);
          send(first);
        end
        wait_requests(t, requests + 5);
        for (int i = 0; i < 40 && target_busy[t] > 0; i++) begin
          backplane_cycles(1);
        end
        later = delayed(1, address(t, 1, 'hDC0 + 'h40 * low), MEM_READ, 5, 8'hFF, EXPECT_ERROR);
        void'(scripted(t, later.addr, 0, 1'b1));
        send(later);
        wait_requests(t, target_requests[t] + 1);
        target_plan[t].silent_tags = 8'h00;
        expect_tag(t, low, "youngest read after tag 4 was freed");
        wait_all(reads);
        wait_done(later);
        backplane_cycles(3 * LIMIT);
        clear_errors();
        freed_tag(t, 'hDC0 + 'h40 * low, 6, 0, "tag 0 freed after the last oldest");
      end
    end

    // Four monitors at once
    reads.delete();
    for (int t = 0; t < 4; t++) begin
      target_plan[t].ready_hold = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      first = delayed(m, address(m, m, 'hD00), MEM_READ, 7, 8'hFF, EXPECT_ERROR);
      reads.push_back(first);
      send(first);
    end
    wait_all(reads);
    for (int t = 0; t < 4; t++) begin
      target_plan[t].ready_hold = 1'b0;
    end
    expect_error(CAUSE_REQUEST_STALL, 0, 0, MEM_READ, reads[0].addr, 1);

    // Partial middle byte enables
    first = posted(1, address(0, 1, 'hE00), 6);
    first.be[2] = 8'h0F;
    send(first);
    drain();
    expect_error(CAUSE_BYTE_ENABLE, 1, 0, MEM_WRITE, first.addr + 32'd16, 0);

    // Two partial middle beats in one burst: the first is the one error, and
    // it and every later beat reach the target with all byte enables low
    first = posted(2, address(1, 2, 'hE40), 6);
    first.be[1] = 8'hF0;
    first.be[3] = 8'h0F;
    send(first);
    drain();
    expect_error(CAUSE_BYTE_ENABLE, 2, 1, MEM_WRITE, first.addr + 32'd8, 0);

    // Burst stall near the limit, target 1 always ready: gaps from one below the limit to three above it
    foreach (stall_limits[k]) begin
      set_timeout(1, stall_limits[k]);
      config_taken();
      for (int gap = stall_limits[k] - 1; gap <= stall_limits[k] + 3; gap++) begin
        stall_near_limit(stall_limits[k], gap, 32'h7444_FA00 + 32'('h400 * k + 'h10 * (gap - stall_limits[k])));
      end
    end
    set_timeout(1, LIMIT);
    config_taken();
  endtask

  // ==========================================================================
  // test=retry
  // ==========================================================================

  // Hold duration
  function automatic longint held_for(cx_transfer item, int attempt);
    if (item.request_edges.size() <= attempt || item.answer_edges.size() <= attempt) begin
      fail($sformatf("%s has no attempt %0d", item.text(), attempt));
      return 0;
    end
    return item.answer_edges[attempt] - item.request_edges[attempt];
  endfunction

  // Read with a late answer
  task automatic read_answered(int offset, int delay, int retries, int attempts, string what,
                               output cx_transfer item);
    cx_answer answer;
    item = delayed(0, address(1, 0, offset), MEM_READ, 1);
    answer = scripted(1, item.addr, delay);
    answer.retries = retries;
    send(item);
    wait_done(item);
    if (attempts > 0 && item.attempts != attempts) begin
      fail($sformatf("%s took %0d attempts with %s", item.text(), item.attempts, what));
    end
  endtask

  // Late collection
  task automatic collect_late(int offset, logic [3:0] cmd, int gap, int expected, string what);
    cx_transfer item;
    int         requests;
    requests = target_requests[2];
    item = delayed(3, address(2, 3, offset), cmd, 4);
    item.repeat_gaps = '{gap};
    void'(scripted(2, item.addr, 2));
    send(item);
    wait_done(item);
    if (target_requests[2] != requests + expected) begin
      fail($sformatf("%s reached its target %0d times", what, target_requests[2] - requests));
    end
  endtask

  // A repeat taken inside the discard time while the master's answer path is busy. Master m's delayed write X
  // to target a and its 16-beat read Y from target b are recorded and completed, and their repeats are held
  // back. The repeat of Y is then taken so that its 16 OK beats go out on m's completion link while the
  // repeat of X is taken, taken_at backplane cycles after the handshake of X's completion on target a's link.
  // With behind set, another read Z of m is taken between them, so that the repeat of X waits in the second
  // entry of the request buffer; with stalled set, m holds its completion ready low from before Y's answer
  // until past the discard time. The time that counts is the handshake of the repeat, so X's repeat gets
  // one OK beat and X reaches its target once, however long its answer waits.
  localparam int LATE_DISCARD = 80;

  task automatic wait_edge(longint last_edge);
    while (edge_number < last_edge) begin
      @(posedge clk_core);
    end
  endtask

  task automatic repeat_behind(int m, int taken_at, bit behind, bit stalled, int offset);
    cx_transfer write;
    cx_transfer line;
    cx_transfer other;
    int         a;
    int         b;
    int         requests;
    int         answers;
    int         line_beats;
    int         waited;
    longint     completed;
    longint     taken;
    string      what;

    a = (m + 1) % 4;
    b = (m + 2) % 4;
    what = stalled ? "completion ready held low" : "16 OK beats going out";
    if (behind) begin
      what = {"behind another request, ", what};
    end
    write = delayed(m, address(a, m, offset), IO_WRITE, 1);
    line  = delayed(m, address(b, m, offset), MEM_READ_LINE, 2);
    other = delayed(m, address((m + 3) % 4, m, offset), MEM_READ, 3);
    void'(scripted(a, write.addr, 1));
    void'(scripted(b, line.addr, 1));
    void'(scripted((m + 3) % 4, other.addr, 1));
    write.repeat_hold = 1'b1;
    line.repeat_hold  = 1'b1;
    requests   = target_requests[a];
    answers    = scoreboard.beats[TGT_CPL][a];
    line_beats = scoreboard.beats[TGT_CPL][b];
    send(write);
    send(line);

    // Both recorded, sent and completed
    waited = 0;
    while ((scoreboard.beats[TGT_CPL][a] == answers || scoreboard.beats[TGT_CPL][b] < line_beats + 16) &&
           waited < 200) begin
      backplane_cycles(1);
      waited++;
    end
    completed = scoreboard.handshake_edge[TGT_CPL][a];
    backplane_cycles(4);
    if (write.attempts != 1 || line.attempts != 1 || target_requests[a] != requests + 1 ||
        scoreboard.beats[TGT_CPL][b] != line_beats + 16) begin
      fail($sformatf("master %0d: %s and %s were not both recorded and completed", m, write.text(), line.text()));
    end

    // Y's repeat three backplane cycles ahead of X's, and Z between them
    if (stalled) begin
      master_ready_percent[m] = 0;
    end
    wait_edge(completed + 2 * longint'(taken_at - 3) - 3);
    line.repeat_hold = 1'b0;
    if (behind) begin
      send(other);
    end
    wait_edge(completed + 2 * longint'(taken_at) - 3);
    write.repeat_hold = 1'b0;
    if (stalled) begin
      wait_edge(completed + 2 * longint'(LATE_DISCARD + 20));
      master_ready_percent[m] = 100;
    end
    wait_done(line);
    wait_done(write);
    if (behind) begin
      wait_done(other);
    end

    // The case is the one described: X's repeat taken inside the discard time while the answer path is busy
    if (write.request_edges.size() < 2 || line.request_edges.size() < 2) begin
      fail($sformatf("master %0d: no repeats of %s and %s", m, write.text(), line.text()));
      return;
    end
    taken = write.request_edges[1];
    if ((taken - completed) / 2 > LATE_DISCARD - 3 || line.request_edges[1] >= taken || line.done_edge <= taken ||
        (behind && (other.request_edges.size() == 0 || other.request_edges[0] >= taken ||
                    other.answer_edges.size() == 0 || other.answer_edges[0] <= taken))) begin
      fail($sformatf("master %0d: repeat of %s taken %0d backplane cycles after its completion, not inside a discard time of %0d behind another answer (%s)",
                     m, write.text(), (taken - completed) / 2, LATE_DISCARD, what));
    end
    $display("DISCARD master %0d repeat taken %0d backplane cycles after the completion, answer path free %0d (%s)",
             m, (taken - completed) / 2, (line.done_edge - completed) / 2, what);

    // One OK beat to the repeat, and one write at the target
    if (write.attempts != 2 || write.status != OK || write.answer_edges.size() != 2 ||
        target_requests[a] != requests + 1) begin
      fail($sformatf("repeat of %s taken %0d backplane cycles after its completion, inside a discard time of %0d (%s): answered %s, %0d attempts in all, and the write reached target %0d %0d times; expected one OK beat to the repeat and one write",
                     write.text(), (taken - completed) / 2, LATE_DISCARD, what, write.attempts > 2 ? "RETRY" : "OK",
                     write.attempts, a, target_requests[a] - requests));
    end
  endtask

  // A repeat taken as its entry is freed, with a discard time and a hold window of 0. Master 3 holds its
  // completion ready low and sends an interrupt acknowledge to target 0 with its first repeat right behind it,
  // so the RETRY to the repeat waits in the answer path behind the RETRY to the request while the target's OK
  // beat arrives. Master 3 raises its ready settle backplane cycles after that beat, and its second repeat,
  // sent without waiting for an answer, is released lead backplane cycles after the ready. At a lead of 0 the
  // second repeat is taken at the edge at which the first RETRY is taken and the answer path frees the entry.
  // It is answered with the OK beat or, matching no entry, with RETRY and sent again.
  localparam int FREED_DELAY  = 12;
  localparam int RESENT_DELAY = 100;

  // Changes just after a backplane edge, so that every BFM sees them from its next edge on
  task automatic past_edges(int count);
    backplane_cycles(count);
    #1;
  endtask

  task automatic freed_repeat(int settle, int lead, int offset);
    cx_transfer item;
    cx_answer   answer;
    int         requests;
    int         answers;
    int         waited;
    int         sends;
    bit         held;
    string      what;

    what = $sformatf("ready raised %0d backplane cycles after the target's OK beat, second repeat released %0d after the ready",
                     settle, lead);
    item = delayed(3, address(0, 3, offset), INTERRUPT_ACK, 5);
    item.early_gaps = '{0, 4};
    answer = scripted(0, item.addr, FREED_DELAY);
    requests = target_requests[0];
    answers  = scoreboard.beats[TGT_CPL][0];
    master_ready_percent[3] = 0;
    send(item);

    // Request and first repeat taken, second repeat held back
    waited = 0;
    while (item.attempts < 2 && waited < 100) begin
      backplane_cycles(1);
      waited++;
    end
    item.repeat_hold = 1'b1;

    // A late answer to a second send
    waited = 0;
    while (target_requests[0] == requests && waited < 100) begin
      backplane_cycles(1);
      waited++;
    end
    answer.delay = RESENT_DELAY;

    // Target OK beat, then ready and second repeat
    waited = 0;
    while (scoreboard.beats[TGT_CPL][0] == answers && waited < 100) begin
      backplane_cycles(1);
      waited++;
    end
    held = item.attempts == 2 && item.answer_beats.size() == 0;
    if (lead < 0) begin
      past_edges(settle + lead);
      item.repeat_hold = 1'b0;
      past_edges(-lead);
      master_ready_percent[3] = 100;
    end else begin
      past_edges(settle);
      master_ready_percent[3] = 100;
      past_edges(lead);
      item.repeat_hold = 1'b0;
    end

    // A request sent again needs a discard time to be collected
    waited = 0;
    while (item.answer_beats.size() < 3 && waited < 100) begin
      backplane_cycles(1);
      waited++;
    end
    if (!item.done) begin
      ahb_write(REG_DISCARD_TIME, 32'd16);
      config_taken();
      wait_done(item, 400);
      ahb_write(REG_DISCARD_TIME, 32'd0);
      config_taken();
    end

    // The case is the one described: both RETRY beats still in the switch at the target's OK beat, and at a
    // lead of 0 the second repeat taken with the first RETRY
    if (!held) begin
      fail($sformatf("%s: first repeat not taken, or an answer already taken, at the target's OK beat (%s)",
                     item.text(), what));
    end
    if (lead == 0 && (item.request_edges.size() < 3 || item.answer_edges.size() == 0 ||
                      item.request_edges[2] != item.answer_edges[0])) begin
      fail($sformatf("%s: second repeat not taken with the first RETRY (%s)", item.text(), what));
    end

    // Every beat of a one-beat answer with last high
    foreach (item.answer_beats[i]) begin
      if (!item.answer_beats[i].last) begin
        fail($sformatf("%s with %s: answer beat %0d %s has last low", item.text(), what, i,
                       beat_text(item.answer_beats[i])));
      end
    end

    // One OK beat, or RETRY and sent again
    sends = target_requests[0] - requests;
    $display("FREED master 3 settle %0d lead %0d: %0d attempts, sent to target 0 %0d times", settle, lead,
             item.attempts, sends);
    if (!item.done || item.status != OK || item.read_data.size() != 1 || sends < 1 || sends > 2 ||
        (sends == 1) != (item.attempts == 3)) begin
      fail($sformatf("%s with %s: %0d attempts, %0d OK beats, status %h, sent to target 0 %0d times; expected the OK beat on the third attempt or RETRY and a second send",
                     item.text(), what, item.attempts, item.read_data.size(), item.status, sends));
    end
  endtask

  localparam int HOLDER_RETRIES = 8;

  task automatic test_retry();
    cx_transfer reads[$];
    cx_transfer holders[$];
    cx_transfer writes[$];
    cx_transfer write;
    cx_transfer item;
    cx_answer   answer;
    int         entries;
    logic [31:0] common_addr;
    int         late_repeats[6];

    late_repeats = '{69, 69, 69, 77, 77, 77};

    // Repeats matched on tag
    reads.delete();
    for (int m = 1; m < 4; m++) begin
      item = delayed(m, address(0, m, 'h000), MEM_READ, 2);
      answer = scripted(0, item.addr, 3);
      answer.retries = 2;
      reads.push_back(item);
      send(item);
    end
    common_addr = address(0, 0, 'h040);
    answer = scripted(0, common_addr, 3);
    answer.retries = 2;
    for (int m = 1; m < 4; m++) begin
      item = delayed(m, common_addr, MEM_READ_MULT, 3);
      reads.push_back(item);
      send(item);
    end
    wait_all(reads);
    drain();

    // Hold window of 8
    read_answered('h100, 5, 0, 2, "answer inside the hold window", item);
    read_answered('h108, 16, 0, 0, "answer after the hold window", item);
    if (item.attempts < 3) begin
      fail($sformatf("%s took %0d attempts with its answer after the hold window", item.text(), item.attempts));
    end else if (held_for(item, 1) != 2 * 8 + 6 + 2) begin
      fail($sformatf("RETRY to a held repeat taken %0d core cycles after it, expected 2 x 8 + 6 + 2",
                     held_for(item, 1)));
    end

    // Hold window of 20
    ahb_write(REG_HOLD_WINDOW, 32'd20);
    config_taken();
    read_answered('h110, 16, 0, 2, "answer inside a hold window of 20", item);
    read_answered('h118, 4, 1, 2, "target RETRY inside the hold", item);
    ahb_write(REG_HOLD_WINDOW, 32'd8);
    config_taken();

    // Discard time of 16
    ahb_write(REG_DISCARD_TIME, 32'd16);
    config_taken();
    collect_late('h200, MEM_READ, 40, 2, "a read collected after its discard time");
    collect_late('h208, IO_WRITE, 40, 2, "a delayed write collected after its discard time");
    collect_late('h210, IO_WRITE, 6, 1, "a delayed write collected inside its discard time");

    // Discard time of 80, repeats taken inside it while the answer path is busy
    ahb_write(REG_DISCARD_TIME, 32'(LATE_DISCARD));
    foreach (late_repeats[k]) begin
      ahb_write(REG_HOLD_WINDOW, 32'(k < 3 ? 8 : 30));
      config_taken();
      repeat_behind(k % 4, late_repeats[k], k % 3 == 1, k % 3 == 2, 'hA00 + 'h40 * k);
    end

    // Discard time and hold window of 0, repeats around the freeing of the entry
    drain();
    ahb_write(REG_HOLD_WINDOW, 32'd0);
    ahb_write(REG_DISCARD_TIME, 32'd0);
    config_taken();
    for (int k = 0; k < 2; k++) begin
      for (int lead = -1; lead < 3; lead++) begin
        freed_repeat(1 + 3 * k, lead, 'hC00 + 8 * (4 * k + lead + 1));
      end
    end
    ahb_write(REG_HOLD_WINDOW, 32'd8);
    ahb_write(REG_DISCARD_TIME, 32'h400);
    config_taken();

    // No free entry
    reads.delete();
    entries = 0;
    for (int t = 1; t < 4; t++) begin
      target_plan[t].hold_answers = 1'b1;
      entries -= target_distinct[t];
    end
    for (int i = 0; i < 13; i++) begin
      item = delayed(0, address(1 + i % 3, 0, 'h300 + 8 * i), MEM_READ, i % 8);
      item.repeat_gaps = '{130};
      reads.push_back(item);
      send(item);
    end
    backplane_cycles(120);
    for (int t = 1; t < 4; t++) begin
      entries += target_distinct[t];
      target_plan[t].hold_answers = 1'b0;
    end
    $display("DTT entries seen at the ports: %0d", entries);
    if (entries != DTT_ENTRIES) begin
      fail($sformatf("%0d delayed requests of one master reached the targets, expected %0d entries", entries,
                     DTT_ENTRIES));
    end
    foreach (reads[i]) begin
      if (reads[i].attempts == 0) begin
        fail($sformatf("%s was not taken while every entry was in use", reads[i].text()));
      end
    end
    wait_all(reads);

    // Changed repeat data
    write = delayed(2, address(3, 2, 'h380), CONFIG_WRITE, 6, 8'hC3);
    write.scatter = 1'b1;
    answer = scripted(3, write.addr, 30);
    send(write);
    wait_done(write);

    // One tag available to a master at every target: two masters hold three tags each across RETRY, the
    // third master holds the seventh and has its other entries without a tag, with posted writes behind
    // them. Its tagged read and its writes go on while the other two still hold their tags.
    for (int t = 0; t < 4; t++) begin
      holders.delete();
      reads.delete();
      writes.delete();
      for (int k = 1; k < 3; k++) begin
        for (int i = 0; i < 3; i++) begin
          item = delayed((t + k) % 4, address(t, (t + k) % 4, 'h600 + 8 * i), MEM_READ, i);
          answer = scripted(t, item.addr, 4);
          answer.retries = HOLDER_RETRIES;
          holders.push_back(item);
          send(item);
        end
      end
      wait_requests(t, target_distinct[t] + 6, 1'b1);
      for (int i = 0; i < DTT_ENTRIES; i++) begin
        item = delayed(t, address(t, t, 'h600 + 8 * i), MEM_READ, i);
        if (i == 0) begin
          answer = scripted(t, item.addr, 3);
          answer.retries = 2;
        end
        reads.push_back(item);
        send(item);
      end
      for (int b = 0; b < 3; b++) begin
        writes.push_back(posted(t, address((t + 1) % 4, t, 'h600 + 64 * b), 4));
        send(writes[b]);
      end
      wait_done(reads[0]);
      wait_all(writes);
      for (int i = 0; i < 100 && !scoreboard.east_shown.exists(writes[2].data[3]); i++) begin
        backplane_cycles(1);
      end
      foreach (holders[i]) begin
        if (holders[i].done) begin
          fail($sformatf("target %0d: %s answered before the tagged read and the writes of master %0d went on",
                         t, holders[i].text(), t));
          break;
        end
      end
      foreach (writes[b]) begin
        if (!scoreboard.east_shown.exists(writes[b].data[3])) begin
          fail($sformatf("master %0d posted burst %0d waited behind a read that had no tag", t, b));
        end
      end
      wait_all(holders);
      wait_all(reads);
    end

    // Retried entries keep their tags at every target: a master's four reads, each retried once, take the
    // tags above those that another master's slower reads hold, and every repeat carries its first tag
    for (int t = 0; t < 4; t++) begin
      for (int m = 0; m < 4; m++) begin
        for (int below = 0; below <= 4; below++) begin
          reads.delete();
          for (int f = 0; f < below; f++) begin
            item = delayed((m + 1) % 4, address(t, (m + 1) % 4, 'hF00 + 8 * f), MEM_READ, 6);
            void'(scripted(t, item.addr, 30));
            reads.push_back(item);
            send(item);
          end
          wait_requests(t, target_requests[t] + below);
          for (int e = 0; e < DTT_ENTRIES; e++) begin
            item = delayed(m, address(t, m, 'hF40 + 8 * e), MEM_READ, 6);
            answer = scripted(t, item.addr, 2);
            answer.retries = 1;
            reads.push_back(item);
            send(item);
          end
          wait_all(reads);
        end
      end
    end

    // A repeat goes out while the master's previous burst waits on its last beat at another target, and
    // the burst still counts as taken for the read that follows it
    for (int m = 0; m < 4; m++) begin
      item = delayed(m, address((m + 1) % 4, m, 'h680), MEM_READ, 5);
      answer = scripted((m + 1) % 4, item.addr, 2);
      answer.retries = 6;
      send(item);
      wait_requests((m + 1) % 4, target_requests[(m + 1) % 4] + 1);
      target_plan[m].ready_stall_after = 2;
      write = posted(m, address(m, m, 'h680), 4);
      send(write);
      backplane_cycles(30);
      target_plan[m].ready_stall_after = -1;
      reads = '{item, delayed(m, address(m, m, 'h680), MEM_READ, 6)};
      send(reads[1]);
      wait_all(reads);
    end

    // Target ERROR and unknown status
    item = delayed(1, address(3, 1, 'h400), CONFIG_READ, 5, 8'hFF, EXPECT_ERROR);
    answer = scripted(3, item.addr, 2);
    answer.status = ERROR;
    send(item);
    item = delayed(1, address(3, 1, 'h408), CONFIG_WRITE, 5, 8'h0F, EXPECT_ERROR);
    answer = scripted(3, item.addr, 2);
    answer.status = 4'h5;
    send(item);
    drain();
    check_capture();

    // Endlessly retried reads filling a master's entries at every target, then another master's write
    scoreboard.model.allow_timeouts = 1'b1;
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 40);
      config_taken();
      reads.delete();
      for (int i = 0; i < DTT_ENTRIES; i++) begin
        item = delayed(0, address(t, 0, 'h500 + 8 * i), MEM_READ, i, 8'hFF, EXPECT_ERROR);
        answer = scripted(t, item.addr, 2);
        answer.retries = 1 << 30;
        reads.push_back(item);
        send(item);
      end
      wait_requests(t, target_distinct[t] + DTT_ENTRIES, 1'b1);
      write = delayed(1, address(t, 1, 'h500), IO_WRITE, 0);
      send(write);
      wait_done(write, 60);
      wait_all(reads);
      drain();
      expect_error_from(0, t, 1);
      backplane_cycles(120);

      // A retried read that cannot go out again before its time runs out, because a burst that pauses
      // under the limit holds the link, is ended while it waits
      item = delayed(0, address(t, 0, 'h540), MEM_READ, 5, 8'hFF, EXPECT_ERROR);
      answer = scripted(t, item.addr, 8);
      answer.retries = 1 << 30;
      send(item);
      wait_requests(t, target_requests[t] + 1);
      write = posted(1, address(t, 1, 'h540), 16);
      write.pause_after  = 2;
      write.pause_cycles = 30;
      send(write);
      wait_done(item);
      drain();
      expect_error(CAUSE_COMPLETION_STALL, 0, t, MEM_READ, item.addr, 0);
      set_timeout(t, DEFAULT_TIMEOUT);
      config_taken();
    end
    scoreboard.model.allow_timeouts = 1'b0;
  endtask

  // ==========================================================================
  // test=ordering
  // ==========================================================================

  // Grant order at a target
  function automatic string grant_text(int target, int from);
    string text;
    text = "";
    for (int i = from; i < scoreboard.model.burst_order[target].size(); i++) begin
      text = {text, $sformatf("%0d", scoreboard.model.burst_order[target][i])};
    end
    return text;
  endfunction

  // Expired masters follow in round-robin order
  function automatic bit expired_follow(string grants, int top);
    string name;
    string after;
    int    served;
    name   = $sformatf("%0d", top);
    after  = $sformatf("%0d%0d%0d", (top + 1) % 4, (top + 2) % 4, (top + 3) % 4);
    served = 0;
    for (int i = 0; i + 3 < grants.len(); i++) begin
      if (grants.substr(i, i) == name) begin
        if (grants.substr(i + 1, i + 3) != after) begin
          return 1'b0;
        end
        served++;
      end
    end
    return served >= 2;
  endfunction

  task automatic queue_bursts(int master, int target, int offset, int count, int beats);
    for (int b = 0; b < count; b++) begin
      send(posted(master, address(target, master, offset + 128 * b), beats));
    end
  endtask

  // Master 3 is granted alone first and its burst is held while the others
  // queue, so the later decisions see every master with bursts left
  task automatic level_order(int target, int bursts[4], int offset, string expected);
    int    from;
    string grants;
    from = scoreboard.model.burst_order[target].size();
    target_plan[target].ready_hold = 1'b1;
    queue_bursts(3, target, offset, bursts[3], 4);
    backplane_cycles(8);
    for (int m = 0; m < 3; m++) begin
      queue_bursts(m, target, offset, bursts[m], 4);
    end
    backplane_cycles(16);
    target_plan[target].ready_hold = 1'b0;
    drain();
    grants = grant_text(target, from);
    if (grants != expected) begin
      fail($sformatf("grants at target %0d ran %s, expected %s", target, grants, expected));
    end
  endtask

  localparam int STREAM_LIMIT = 150;

  task automatic test_ordering();
    cx_transfer reads[$];
    cx_transfer writes[$];
    cx_transfer item;
    cx_answer   answer;
    int         requests;
    int         from;
    string      grants;

    // Reads behind 16 bursts
    target_plan[0].ready_hold = 1'b1;
    writes.delete();
    for (int b = 0; b < 16; b++) begin
      item = posted(0, address(0, 0, 64 * b), 4);
      writes.push_back(item);
      send(item);
    end
    reads = '{delayed(0, address(1, 0, 'h000), MEM_READ, 0), delayed(0, address(0, 0, 'h000), MEM_READ, 1)};
    send(reads[0]);
    send(reads[1]);
    requests = target_requests[1];
    backplane_cycles(60);
    if (target_requests[1] != requests) begin
      fail("a read reached target 1 while its master's 16 bursts waited at target 0");
    end
    target_plan[0].ready_hold = 1'b0;
    drain();
    expect_data(reads[1], merge(pattern(address(0, 0, 0)), writes[0].data[0], 8'hFF));

    // Retried read, writes draining
    item = delayed(1, address(1, 1, 'h100), MEM_READ, 0);
    answer = scripted(1, item.addr, 4);
    answer.retries = 3;
    send(item);
    queue_bursts(1, 1, 'h400, 12, 16);
    wait_done(item, 600);
    drain();

    // Writes pass a slow read
    item = delayed(2, address(2, 2, 'h100), MEM_READ, 0);
    void'(scripted(2, item.addr, 100));
    send(item);
    writes.delete();
    for (int b = 0; b < 6; b++) begin
      writes.push_back(posted(2, address(2 + b % 2, 2, 'h800 + 64 * b), 4));
      send(writes[b]);
    end
    wait_done(item, 400);
    foreach (writes[b]) begin
      if (!scoreboard.east_shown.exists(writes[b].data[3]) || scoreboard.east_shown[writes[b].data[3]] >= item.done_edge)
      begin
        fail($sformatf("posted burst %0d did not pass the slow read of its master", b));
      end
    end
    drain();

    // Reads that their target retried once go out again between the posted bursts that their master
    // streams to another target, since the two kinds take turns and the entries go round robin, so every
    // entry is answered well inside the limit. The master repeats only after its stream.
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, STREAM_LIMIT);
    end
    config_taken();
    for (int m = 0; m < 4; m++) begin
      reads.delete();
      for (int i = 0; i < DTT_ENTRIES; i++) begin
        item = delayed(m, address((m + 1) % 4, m, 'h180 + 8 * i), MEM_READ, i);
        item.repeat_gaps = '{300};
        answer = scripted((m + 1) % 4, item.addr, 2);
        answer.retries = 1;
        reads.push_back(item);
        send(item);
      end
      queue_bursts(m, m, 'h400, 16, 16);
      wait_all(reads);
      foreach (reads[i]) begin
        if (reads[i].status != OK) begin
          fail($sformatf("%s ended with status %0d while its master streamed posted bursts", reads[i].text(),
                         reads[i].status));
        end
      end
      drain();
    end
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, DEFAULT_TIMEOUT);
    end
    config_taken();

    // Two targets, one master
    master_ready_percent[0]    = 60;
    target_plan[1].hold_answers = 1'b1;
    target_plan[2].hold_answers = 1'b1;
    reads = '{delayed(0, address(1, 0, 'hC00), MEM_READ_MULT, 6), delayed(0, address(2, 0, 'hC00), MEM_READ_LINE, 7)};
    send(reads[0]);
    send(reads[1]);
    wait_requests(1, target_requests[1] + 1);
    wait_requests(2, target_requests[2] + 1);
    target_plan[1].hold_answers = 1'b0;
    target_plan[2].hold_answers = 1'b0;
    drain();
    foreach (reads[i]) begin
      if (reads[i].read_data.size() != 16) begin
        fail($sformatf("%s returned %0d beats", reads[i].text(), reads[i].read_data.size()));
      end
    end
    master_ready_percent[0] = 100;

    // Three targets, short limit
    for (int t = 1; t < 4; t++) begin
      set_timeout(t, 4);
    end
    config_taken();
    reads.delete();
    for (int t = 1; t < 4; t++) begin
      item = delayed(1, address(t, 1, 'hD00), MEM_READ_MULT, t);
      void'(scripted(t, item.addr, 0));
      reads.push_back(item);
      send(item);
    end
    wait_all(reads);
    for (int t = 1; t < 4; t++) begin
      set_timeout(t, DEFAULT_TIMEOUT);
    end
    config_taken();
    expect_no_error();

    // Priority levels without repeat grants. A level's round ends with one
    // slot for the levels below, which goes to the highest level that
    // requests and is skipped when none does. With no level 0, level 1 skips
    // its slot from its second grant on, level 2 once master 3 is done and
    // level 3 once master 2 is done.
    set_burst_cap(0);
    set_master(0, 3, 255);
    set_master(1, 3, 255);
    set_master(2, 2, 255);
    set_master(3, 1, 255);
    config_taken();
    for (int t = 0; t < 4; t++) begin
      level_order(t, '{6, 6, 3, 2}, 'h800, "30120130120120101");
    end

    // Slots passed down, one master at each level
    set_master(1, 2, 255);
    set_master(2, 1, 255);
    set_master(3, 0, 255);
    config_taken();
    for (int t = 0; t < 4; t++) begin
      level_order(t, '{4, 2, 1, 2}, 'hC00, "301020103");
    end
    set_burst_cap(4);

    // Fairness expiries
    set_master(3, 3, 255);
    for (int m = 0; m < 3; m++) begin
      set_master(m, 0, 8);
    end
    config_taken();
    from = scoreboard.model.burst_order[0].size();
    target_plan[0].ready_hold = 1'b1;
    queue_bursts(3, 0, 'h2000, 3, 16);
    for (int m = 0; m < 3; m++) begin
      queue_bursts(m, 0, 'h2000, 3, 2);
    end
    backplane_cycles(20);
    target_plan[0].ready_hold = 1'b0;
    drain();
    grants = grant_text(0, from);
    if (!expired_follow(grants, 3)) begin
      fail($sformatf("grants at target 0 ran %s, expected expired masters 0, 1 and 2 after each burst of 3",
                     grants));
    end

    // Expired lower level at every target and for every master: three masters at level 3 stream bursts,
    // and the fourth, at level 0, expires while the first burst waits, so it takes the next decision
    // ahead of the level 3 round
    for (int t = 0; t < 4; t++) begin
      for (int low = 0; low < 4; low++) begin
        for (int m = 0; m < 4; m++) begin
          set_master(m, m == low ? 0 : 3, m == low ? 8 : 255);
        end
        config_taken();
        from = scoreboard.model.burst_order[t].size();
        target_plan[t].ready_hold = 1'b1;
        for (int k = 1; k < 4; k++) begin
          queue_bursts((low + k) % 4, t, 'h300, 2, 16);
        end
        backplane_cycles(4);
        queue_bursts(low, t, 'h300, 1, 2);
        backplane_cycles(20);
        target_plan[t].ready_hold = 1'b0;
        drain();
        grants = grant_text(t, from);
        if (grants.substr(1, 1) != $sformatf("%0d", low)) begin
          fail($sformatf("grants at target %0d ran %s, expected expired master %0d second", t, grants, low));
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      set_master(m, 0, 64);
    end
    config_taken();
    check_capture();
  endtask

  // ==========================================================================
  // test=repeat
  // ==========================================================================

  // Longest run of one master ahead of the last grant of another
  function automatic int longest_run(string grants, int master, int other);
    int run;
    int longest;
    int last_other;
    last_other = -1;
    for (int i = 0; i < grants.len(); i++) begin
      if (grants.substr(i, i) == $sformatf("%0d", other)) begin
        last_other = i;
      end
    end
    run     = 0;
    longest = 0;
    for (int i = 0; i < last_other; i++) begin
      run     = grants.substr(i, i) == $sformatf("%0d", master) ? run + 1 : 0;
      longest = run > longest ? run : longest;
    end
    return longest;
  endfunction

  // The first master streams bursts to a held target, and the others queue
  // behind its first grant, or the late master once late_after bursts have
  // begun. The grant order must be the model's, which runs the fairness
  // timers when burst_cycles is set. The first burst is held for 24
  // backplane cycles after the others queue.
  task automatic stream_group(int target, int first, int bursts[4], int beats, int offset, output string grants,
                              input int burst_cycles = 0, input int late = -1, input int late_after = 0);
    int    from;
    string expected;

    from = scoreboard.model.burst_order[target].size();
    target_plan[target].ready_hold = 1'b1;
    queue_bursts(first, target, offset, bursts[first], beats);
    backplane_cycles(8);
    for (int m = 0; m < 4; m++) begin
      if (m != first && m != late) begin
        queue_bursts(m, target, offset, bursts[m], beats);
      end
    end
    backplane_cycles(24);
    target_plan[target].ready_hold = 1'b0;
    if (late >= 0) begin
      while (scoreboard.model.burst_order[target].size() - from < late_after) begin
        backplane_cycles(1);
      end
      queue_bursts(late, target, offset, bursts[late], beats);
    end
    drain();

    expected = scoreboard.model.arbiter[target].stream_order(bursts, first, burst_cycles, 24, late, late_after);
    grants   = grant_text(target, from);
    $display("REPEAT target %0d cap %0d levels %0d/%0d/%0d/%0d fairness %0d/%0d/%0d/%0d grants %s", target,
             scoreboard.model.arbiter[target].burst_cap,
             scoreboard.model.arbiter[target].level[0], scoreboard.model.arbiter[target].level[1],
             scoreboard.model.arbiter[target].level[2], scoreboard.model.arbiter[target].level[3],
             scoreboard.model.arbiter[target].fairness[0], scoreboard.model.arbiter[target].fairness[1],
             scoreboard.model.arbiter[target].fairness[2], scoreboard.model.arbiter[target].fairness[3], grants);
    if (grants != expected) begin
      fail($sformatf("grants at target %0d ran %s, expected %s", target, grants, expected));
    end
  endtask

  // One master streams against another, and its runs must stay within the
  // cap while the other waits
  task automatic stream_against(int target, int streamer, int waiter, int stream_bursts, int wait_bursts,
                                int offset, int longest);
    int    bursts[4];
    int    seen;
    string grants;

    bursts           = '{default: 0};
    bursts[streamer] = stream_bursts;
    bursts[waiter]   = wait_bursts;
    stream_group(target, streamer, bursts, 4, offset, grants);
    seen = longest_run(grants, streamer, waiter);
    if (seen != longest) begin
      fail($sformatf("master %0d had %0d consecutive grants at target %0d while master %0d waited, expected %0d",
                     streamer, seen, target, waiter, longest));
    end
  endtask

  localparam int WAITER_LIMIT = 40;

  task automatic test_repeat();
    int    from;
    int    first;
    int    count;
    int    bursts[4];
    string grants;
    string runs;

    for (int m = 0; m < 4; m++) begin
      set_master(m, 0, 255);
    end

    // Caps 0, 1 and 4, each at its own target from reset
    set_burst_cap(0);
    config_taken();
    stream_against(0, 0, 1, 8, 4, 'h000, 1);
    set_burst_cap(1);
    config_taken();
    stream_against(1, 1, 2, 8, 4, 'h000, 1);
    set_burst_cap(4);
    config_taken();
    stream_against(2, 2, 3, 10, 6, 'h000, 4);

    // A higher level waiting ends a lower level's repeats at once, while the
    // higher level repeats up to the cap and then gives the lower its slot
    set_master(1, 0, 255);
    set_master(0, 3, 255);
    config_taken();
    stream_against(1, 1, 0, 6, 6, 'h400, 1);
    stream_against(1, 0, 1, 6, 3, 'h800, 4);
    set_master(0, 0, 255);
    set_master(1, 0, 255);

    // Fairness expiry inside a repeat sequence. Bursts of 16 beats take 16
    // backplane cycles, so the waiting master expires inside the streamer's
    // third burst and takes the decision after it.
    set_master(0, 0, WAITER_LIMIT);
    config_taken();
    from = scoreboard.model.burst_order[3].size();
    queue_bursts(3, 3, 'h000, 10, 16);
    backplane_cycles(8);
    queue_bursts(0, 3, 'h000, 8, 16);
    drain();
    grants = grant_text(3, from);
    runs   = "";
    first  = 0;
    for (int i = 1; i <= grants.len(); i++) begin
      if (i == grants.len() || grants[i] != grants[first]) begin
        runs  = {runs, $sformatf("%0d", i - first)};
        first = i;
      end
    end
    $display("REPEAT target 3 cap 4 fairness %0d grants %s, runs %s", WAITER_LIMIT, grants, runs);
    count = 0;
    for (int r = 1; r + 1 < runs.len(); r++) begin
      if (runs.substr(r, r) != ((grants[0] == "3") == (r % 2 == 0) ? "3" : "4")) begin
        fail($sformatf("grants at target 3 ran %s, expected inner runs of 3 for master 3 and 4 for master 0",
                       grants));
        count = -1;
        break;
      end
      count++;
    end
    if (count >= 0 && count < 3) begin
      fail($sformatf("grants at target 3 ran %s, too few runs to check", grants));
    end

    // A master's own grant is not counted as waiting, so a level 0 master
    // with a short limit is forced once after each burst of level 3, and is
    // not repeated past level 3, with repeats on and off
    set_master(0, 0, 10);
    set_master(1, 3, 255);
    config_taken();
    bursts = '{6, 6, 0, 0};
    stream_group(0, 1, bursts, 16, 'h400, grants, 16);
    set_burst_cap(0);
    config_taken();
    stream_group(2, 1, bursts, 16, 'h400, grants, 16);

    // A master left out by the cap joins the round that starts then, and is
    // served in it ahead of the slot for the level below, which requests
    // from the third burst on
    set_burst_cap(2);
    set_master(0, 3, 255);
    set_master(1, 3, 255);
    set_master(2, 0, 255);
    config_taken();
    bursts = '{6, 6, 3, 0};
    stream_group(1, 0, bursts, 16, 'hC00, grants, 0, 2, 3);

    // A level 3 master granted alone has begun a round whose slot is still
    // pending when the others start to request, so level 0 goes first
    set_burst_cap(2);
    set_master(2, 3, 255);
    set_master(3, 0, 255);
    config_taken();
    bursts = '{6, 4, 4, 4};
    stream_group(0, 0, bursts, 4, 'hC00, grants);
    for (int i = 0; i < grants.len() && grants[i] != "3"; i++) begin
      if (grants[i] != "0") begin
        fail($sformatf("grants at target 0 ran %s, expected the pending slot of master 3 ahead of masters 1 and 2",
                       grants));
        break;
      end
    end
    set_master(2, 0, 255);
    set_master(3, 0, 255);

    // Forced grants inside rounds at a cap of 1
    set_burst_cap(1);
    set_master(1, 3, 10);
    config_taken();
    bursts = '{6, 6, 6, 0};
    stream_group(2, 0, bursts, 16, 'hC00, grants, 16);
    set_burst_cap(4);

    for (int m = 0; m < 4; m++) begin
      set_master(m, 0, 64);
    end
    config_taken();
    check_capture();
  endtask

  // ==========================================================================
  // test=reset_core
  // ==========================================================================

  // Core reset at a phase
  task automatic core_assert(real offset_ns);
    @(posedge clk_core iff backplane);
    #(offset_ns) rst_core_n = 1'b0;
    scoreboard.model.ports_closed();
  endtask

  task automatic core_release(int cycles = 6);
    repeat (cycles) @(posedge clk_core);
    #1.3 rst_core_n = 1'b1;
    opening_from = $realtime;
  endtask

  // Request stall at a limit
  task automatic stall_target(int target, int limit);
    int withdrawals;
    withdrawals = scoreboard.withdrawals;
    scoreboard.model.allow_timeouts = 1'b1;
    target_plan[target].ready_hold   = 1'b1;
    send(posted(3, address(target, 3, 'hF00), 2));
    wait_withdrawn(withdrawals + 1, limit + 100);
    check_stood(target, limit);
    target_plan[target].ready_hold = 1'b0;
    drain();
    expect_error(CAUSE_REQUEST_STALL, 3, target, MEM_WRITE, address(target, 3, 'hF00));
    scoreboard.model.allow_timeouts = 1'b0;
  endtask

  // One read from each master is taken by target 0 before a core reset and answered late, which frees
  // four tags; a read after the reset, answered after them, must take the lowest and get its own data.
  // With a held release the old answers wait until that many backplane cycles after the ports open.
  task automatic late_answers(int limit, int delay, int held, int new_delay, int offset);
    cx_transfer item;
    int         discarded;
    set_timeout(0, limit);
    config_taken();
    target_plan[0].hold_answers = held > 0;
    for (int m = 0; m < 4; m++) begin
      item = delayed(m, address(0, m, offset + 'h80), MEM_READ, 1);
      void'(scripted(0, item.addr, delay));
      send(item);
    end
    wait_requests(0, target_requests[0] + 4);
    core_assert(held > 0 ? 4.25 : 0.5);
    core_release();
    wait_open();
    discarded = scoreboard.model.discarded_completions;
    item = delayed(1, address(0, 1, offset), MEM_READ, 1);
    void'(scripted(0, item.addr, new_delay));
    send(item);
    backplane_cycles(held);
    target_plan[0].hold_answers = 1'b0;
    wait_done(item, 1000);
    if (scoreboard.model.discarded_completions != discarded + 4) begin
      fail($sformatf("answers from before the core reset were not dropped with a limit of %0d", limit));
    end
    expect_tag(0, 0, $sformatf("tag freed by late answers with a limit of %0d", limit));
  endtask

  task automatic mixed_traffic(int round);
    for (int m = 0; m < 4; m++) begin
      queue_bursts(m, (m + round) % 4, 'h100 * round, 2, 16);
      send(delayed(m, address((m + round + 1) % 4, m, 'h800 + 'h10 * round), MEM_READ_MULT, round % 8));
      send(delayed(m, address((m + round + 2) % 4, m, 'h900 + 'h10 * round), IO_WRITE, round % 8));
    end
  endtask

  task automatic test_reset_core();
    cx_transfer item;
    cx_transfer reads[$];
    longint     opened;
    real        offsets[4];
    int         discarded;
    int         tags_from;
    int         tags[$];
    int         even_tags[$];

    offsets = '{0.5, 3.0, 4.25, 6.75};
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 48);
    end
    ahb_write(REG_HOLD_WINDOW, 32'd12);
    config_taken();

    // Core reset alone
    core_assert(2.0);
    wait_status(PORTS_OPEN, 32'd0, 400.0, "ports still open in core reset");
    void'(ahb_access(1'b1, REG_TARGET_TIMEOUT + 12'd4, 32'd30));
    void'(ahb_access(1'b1, REG_DISCARD_TIME, 32'h300));
    ahb_expect(REG_STATUS, CONFIG_BUSY, CONFIG_BUSY | PORTS_OPEN);
    ahb_expect(REG_TARGET_TIMEOUT + 12'd4, 32'd30);
    ahb_expect(REG_DISCARD_TIME, 32'h300);
    ahb_expect(REG_HOLD_WINDOW, 32'd12);
    core_release(40);
    wait_open();
    config_taken();
    stall_target(1, 30);
    set_timeout(1, 48);
    ahb_write(REG_DISCARD_TIME, 32'h400);
    ahb_write(REG_HOLD_WINDOW, 32'd8);
    config_taken();

    // Core reset at four phases
    for (int k = 0; k < 4; k++) begin
      mixed_traffic(k);
      backplane_cycles(12 + 5 * k);
      core_assert(offsets[k]);
      mixed_traffic(k + 4);
      core_release();
      wait_open();
      drain();
    end

    // Raised limit, late answers
    late_answers(500, 300, 0, 100, 'hA00);

    // Lowered limit after reset
    set_timeout(0, 32);
    config_taken();
    core_assert(3.0);
    core_release();
    wait_open();
    opened = edge_number;
    item = delayed(2, address(0, 2, 'hA00), MEM_READ, 1);
    send(item);
    wait_done(item, 1000);
    if (item.done_edge - opened > 2 * (2 * 32 + 40)) begin
      fail($sformatf("a read after the core reset took %0d core cycles with a limit of 32",
                     item.done_edge - opened));
    end

    // Late answers in the second period
    late_answers(160, 2, 240, 130, 'hE00);

    // Reset inside a partly taken burst
    set_timeout(0, 48);
    config_taken();
    target_plan[1].ready_stall_after = 5;
    send(posted(0, address(1, 0, 'hD00), 16));
    backplane_cycles(20);
    core_assert(2.0);
    target_plan[1].ready_stall_after = -1;
    core_release();
    wait_open();
    item = delayed(2, address(1, 2, 'hD00), MEM_READ, 3);
    send(item);
    wait_done(item, 1000);

    // Reset after odd errors
    for (int errors = 1; errors <= 3; errors += 2) begin
      for (int i = 0; i < errors; i++) begin
        byte_enable_error(0, address(1, 0, 'hB00 + 'h40 * i));
      end
      wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "byte-enable error not captured");
      clear_errors();
      core_assert(4.25);
      core_release();
      wait_open();
      backplane_cycles(100);
      expect_no_error();
    end
    byte_enable_error(2, address(3, 2, 'hC00));
    expect_error(CAUSE_BYTE_ENABLE, 2, 3, MEM_WRITE, address(3, 2, 'hC08), 0);

    // Core reset just after each fabric edge that may take an error: one error is captured at most once,
    // so ERROR_OVERFLOW stays clear whether the error was taken before the reset or lost
    for (int edges = 1; edges <= 6; edges++) begin
      item = posted(1, address(2, 1, 'hB00 + 'h40 * edges), 3);
      item.be[1] = 8'h0F;
      send(item);
      wait_done(item);
      repeat (edges) @(posedge clk_fabric);
      #0.5 rst_core_n = 1'b0;
      scoreboard.model.ports_closed();
      core_release();
      wait_open();
      backplane_cycles(100);
      ahb_expect(REG_STATUS, 32'd0, ERROR_OVERFLOW);
      clear_errors();
    end

    // Late answers to the even tags only, at every target: each frees its own tag at once and the odd
    // tags stay retired, so four new reads take exactly the even tags
    even_tags = '{0, 2, 4, 6};
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 200);
    end
    config_taken();
    for (int t = 0; t < 4; t++) begin
      target_plan[t].hold_answers = 1'b1;
      target_plan[t].silent_tags  = 8'hAA;
      for (int i = 0; i < 8; i++) begin
        send(delayed(i % 4, address(t, i % 4, 'h580 + 8 * i), MEM_READ, i / 4));
      end
      wait_requests(t, target_requests[t] + 8);
      core_assert(3.0);
      core_release();
      wait_open();
      discarded = scoreboard.model.discarded_completions;
      target_plan[t].hold_answers = 1'b0;
      for (int i = 0; i < 100 && scoreboard.model.discarded_completions < discarded + 4; i++) begin
        backplane_cycles(1);
      end
      target_plan[t].silent_tags = 8'h00;
      tags_from = target_tags[t].size();
      reads.delete();
      for (int m = 0; m < 4; m++) begin
        reads.push_back(delayed(m, address(t, m, 'h5C0), MEM_READ, 2));
        void'(scripted(t, reads[m].addr, 20));
        send(reads[m]);
      end
      wait_all(reads);
      tags = target_tags[t][tags_from:$];
      tags.sort();
      if (tags != even_tags) begin
        fail($sformatf("target %0d gave tags %p after late answers to the even tags", t, tags));
      end
    end
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, DEFAULT_TIMEOUT);
    end
    config_taken();
  endtask

  // ==========================================================================
  // test=reset_fabric
  // ==========================================================================

  task automatic fabric_assert();
    @(posedge clk_fabric);
    #3.3 rst_fabric_n = 1'b0;
  endtask

  // The release passes two synchronizer stages, and ahb_hreadyout rises one fabric cycle after them
  always @(posedge rst_fabric_n) begin
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_fabric);
      #1.0;

      // A release cut short by the reset
      if (!rst_fabric_n) begin
        break;
      end
      if (ahb_hreadyout != (edge_count == 3)) begin
        fail($sformatf("ahb_hreadyout is %0d at fabric edge %0d after the fabric reset ends", ahb_hreadyout,
                       edge_count));
      end
    end
  end

  task automatic fabric_release();
    @(posedge clk_fabric);
    #7.1 rst_fabric_n = 1'b1;
  endtask

  // Bus data of the cycles around the release that a register holds
  function automatic string noise_text(logic [31:0] value, logic [31:0] mask);
    for (int i = noise_released + 2; i >= 0; i--) begin
      if (i < ahb_noise.size() && (ahb_noise[i] & mask) == value) begin
        return $sformatf(", the ahb_hwdata %08h driven at fabric edge %0d after rst_fabric_n rose", ahb_noise[i],
                         i - noise_released + 1);
      end
    end
    return "";
  endfunction

  task automatic test_reset_fabric();
    cx_ahb_access held;
    cx_ahb_access first;
    cx_ahb_access reads[$];
    logic [31:0]  expected[$];
    cx_transfer   item;

    // The slave holds transfers that meet its reset with hreadyout low
    ahb_waits_allowed = 1'b1;

    // Power-up alone on the bus, from random starting values: while rst_fabric_n was asserted, ahb_hready
    // followed ahb_hreadyout, ahb_htrans was IDLE and ahb_hwdata changed in every fabric cycle. Nothing was
    // written but BURST_CAP, in the first cycle after the release, so every other register holds its reset value.
    ahb_wait(first_write, 16);
    list_registers();
    reads.delete();
    expected.delete();
    foreach (registers[i]) begin
      reads.push_back(ahb_access(1'b0, registers[i].addr));
      expected.push_back(registers[i].addr == REG_BURST_CAP ? 32'd7 : registers[i].reset_value);
    end
    ahb_wait(reads[$]);
    foreach (reads[i]) begin
      if (reads[i].rdata != expected[i]) begin
        fail($sformatf("after a power-up alone on the bus, register %03h reads %08h, expected %08h%s", reads[i].addr,
                       reads[i].rdata, expected[i], noise_text(reads[i].rdata, registers[i].mask)));
      end
    end

    // Back to reset values, and to a bus shared with other slaves
    foreach (registers[i]) begin
      void'(ahb_access(1'b1, registers[i].addr, registers[i].reset_value));
    end
    config_taken();
    ahb_alone = 1'b0;

    // Fabric reset in traffic
    ahb_write(REG_HOLD_WINDOW, 32'd12);
    ahb_write(REG_CONTROL, IRQ_ENABLE);
    set_timeout(1, 30);
    config_taken();
    byte_enable_error(0, address(2, 0, 'h000));
    wait_status(ERROR_VALID, ERROR_VALID, 1100.0, "byte-enable error not captured");
    mixed_traffic(0);
    backplane_cycles(20);
    fabric_assert();
    #1.0;
    if (ahb_irq || ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'd0) begin
      fail("the AHB outputs did not fall with the fabric reset");
    end
    repeat (5) @(posedge clk_fabric);
    fabric_release();
    drain();
    ahb_expect(REG_HOLD_WINDOW, 32'd8);
    ahb_expect(REG_CONTROL, 32'd0);
    ahb_expect(REG_TARGET_TIMEOUT + 12'd4, 32'h100);
    ahb_expect(REG_STATUS, 32'd0, ERROR_VALID | ERROR_OVERFLOW);
    ahb_expect(REG_ERROR_INFO, 32'd0);
    config_taken();
    stall_target(1, DEFAULT_TIMEOUT);

    // Reset after a write
    ahb_write(REG_HOLD_WINDOW, 32'd20);
    fabric_assert();
    repeat (3) @(posedge clk_fabric);
    fabric_release();
    set_timeout(2, 40);
    config_taken();
    stall_target(2, 40);
    set_timeout(2, DEFAULT_TIMEOUT);

    // A write started in reset ends after the release without effect
    fabric_assert();
    held = ahb_access(1'b1, REG_HOLD_WINDOW, 32'd16);
    repeat (4) @(posedge clk_fabric);
    fabric_release();
    ahb_wait(held, 16);
    ahb_expect(REG_HOLD_WINDOW, 32'd8);
    ahb_write(REG_HOLD_WINDOW, 32'd16);

    // The next fabric reset restores the reset value of HOLD_WINDOW
    fabric_assert();
    repeat (4) @(posedge clk_fabric);
    @(posedge clk_fabric);
    #7.1 rst_fabric_n = 1'b1;
    first = ahb_access(1'b1, REG_BURST_CAP, 32'd7);
    ahb_wait(first, 16);
    ahb_expect(REG_HOLD_WINDOW, 32'd8);
    ahb_expect(REG_BURST_CAP, 32'd7);
    ahb_write(REG_HOLD_WINDOW, 32'd8);
    ahb_write(REG_BURST_CAP, 32'd4);
    config_taken();

    // Errors around the release
    fabric_assert();
    byte_enable_error(1, address(3, 1, 'h100));
    fabric_release();
    backplane_cycles(100);
    expect_no_error();

    // Error between the core's and the slave's release: the middle beat is taken six core cycles
    // after rst_fabric_n rises
    fabric_assert();
    repeat (4) @(posedge clk_fabric);
    item = posted(1, address(0, 1, 'h300), 3);
    item.be[1] = 8'h0F;
    @(posedge clk_core iff backplane);
    send(item);
    #0.8 rst_fabric_n = 1'b1;
    drain();
    expect_error(CAUSE_BYTE_ENABLE, 1, 0, MEM_WRITE, address(0, 1, 'h308), 0);
    fabric_assert();
    repeat (4) @(posedge clk_fabric);
    item = posted(1, address(0, 1, 'h200), 3);
    item.be[1] = 8'h0F;
    @(posedge clk_fabric);
    #7.1 rst_fabric_n = 1'b1;
    send(item);
    drain();
    expect_error(CAUSE_BYTE_ENABLE, 1, 0, MEM_WRITE, address(0, 1, 'h208), 0);
  endtask

  // ==========================================================================
  // test=phase
  // ==========================================================================

  function automatic bit ports_quiet();
    for (int i = 0; i < 4; i++) begin
      if (mst_req_ready[i] || tgt_cpl_ready[i] || mst_cpl_valid[i] || tgt_req_valid[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_closed(int cycles, string what);
    repeat (cycles) begin
      @(posedge clk_core);
      if (!ports_quiet()) begin
        fail($sformatf("a port moved %s", what));
        return;
      end
    end
  endtask

  task automatic test_phase();
    int faults[4];
    faults = '{PHASE_LOW, PHASE_HIGH, PHASE_DOUBLED, PHASE_STUTTER};
    ahb_write(REG_CONTROL, IRQ_ENABLE);

    // Stuck, doubled and stuttering phase
    foreach (faults[i]) begin
      core_assert(1.0);
      set_phase(faults[i]);
      mixed_traffic(i);
      core_release();
      expect_closed(300, $sformatf("while bp_phase fault %0d lasted", faults[i]));
      ahb_expect(REG_STATUS, 32'd0, PORTS_OPEN | PHASE_ERROR);
      set_phase(PHASE_GOOD);
      opening_from = $realtime;
      wait_open();
      drain();
    end

    // Phase moved during the reset
    core_assert(1.0);
    slip_phase();
    mixed_traffic(4);
    core_release();
    wait_open();
    drain();

    // Phase error in traffic
    mixed_traffic(5);
    backplane_cycles(15);
    set_phase(PHASE_GLITCH);
    set_phase(PHASE_GOOD);
    closing            = 1'b1;
    scoreboard.closing = 1'b1;
    backplane_cycles(4);
    scoreboard.model.ports_closed();
    expect_closed(200, "after a phase error");
    wait_status(PHASE_ERROR, PHASE_ERROR, 500.0, "phase error not flagged");
    repeat (3) @(posedge clk_fabric);
    if (!ahb_irq) begin
      fail("ahb_irq low after a phase error with IRQ_ENABLE set");
    end
    core_assert(1.0);
    core_release();
    closing            = 1'b0;
    scoreboard.closing = 1'b0;
    wait_open();
    ahb_expect(REG_STATUS, 32'd0, PHASE_ERROR);
    repeat (3) @(posedge clk_fabric);
    if (ahb_irq) begin
      fail("ahb_irq still high after the core reset that cleared the phase error");
    end
    drain();
    ahb_write(REG_CONTROL, 32'd0);
  endtask

  // ==========================================================================
  // test=random
  // ==========================================================================

  localparam int RANDOM_TRANSFERS = 120;

  task automatic test_random();
    cx_random    random;
    cx_transfer  item;
    logic [3:0]  delayed_codes[$];
    logic [7:0]  first_be;
    logic [7:0]  last_be;

    random = new(1);
    delayed_codes = '{INTERRUPT_ACK, SPECIAL_CYCLE, IO_READ, IO_WRITE, MEM_READ, CONFIG_READ, CONFIG_WRITE,
                      MEM_READ_MULT, MEM_READ_LINE};

    // Random configuration
    for (int m = 0; m < 4; m++) begin
      set_master(m, random.below(4), 16 + random.below(240));
      master_ready_percent[m] = 50 + random.below(51);
    end
    ahb_write(REG_BURST_CAP, 32'(random.below(16)));
    ahb_write(REG_HOLD_WINDOW, 32'(4 + random.below(16)));
    for (int t = 0; t < 4; t++) begin
      set_timeout(t, 2000);
      target_plan[t].ready_percent = 50 + random.below(51);
      target_plan[t].delay_min     = 1;
      target_plan[t].delay_max     = 2 + random.below(14);
      target_plan[t].retry_percent = random.below(20);
      target_plan[t].pause_percent = random.below(30);
    end
    config_taken();

    // Random transfers
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < RANDOM_TRANSFERS; i++) begin
        if (random.chance(55)) begin
          first_be = random.chance(70) ? 8'hFF : 8'(random.below(256));
          last_be  = random.chance(70) ? 8'hFF : 8'(random.below(256));
          item = posted(m, address(random.below(4), m, 8 * random.below(64)), 1 + random.below(16), first_be,
                        last_be, random.chance(50) ? MEM_WRITE : MEM_WRITE_INV);
          if (item.data.size() > 2 && random.chance(4)) begin
            item.be[1 + random.below(item.data.size() - 2)] = 8'(random.below(255));
          end
        end else begin
          item = delayed(m, address(random.below(4), m, 8 * random.below(64)),
                         delayed_codes[random.below(delayed_codes.size())], random.below(8),
                         random.chance(80) ? 8'hFF : 8'(random.below(256)));
        end
        item.gap = random.below(3);
        send(item);
      end
    end
    drain(8000);
    check_capture();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void stop_run();
    scoreboard.report();
    $display("%s", scoreboard.failures == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  endfunction

  string test_name = "basic";
  int    watchdog_us = 600;

  initial begin
    int unsigned seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      run_seed = seed;
    end
    scoreboard = new();
    for (int t = 0; t < 4; t++) begin
      target_plan[t] = new();
    end

    $timeformat(-9, 1, " ns", 0);
    ahb_alone = test_name == "reset_fabric";
    if (ahb_alone) begin
      power_down_alone();
    end else begin
      power_down();
    end
    if (test_name == "basic") begin
      first_transfers();
    end
    power_on();
    case (test_name)
      "basic":    test_basic();
      "workload": test_workload();
      "latency":  test_latency();
      "ahb":      test_ahb();
      "timeout":  test_timeout();
      "retry":    test_retry();
      "repeat":   test_repeat();

      // The bench is held to twelve runs, so the repeat grants run from
      // reset ahead of the ordering test, in the same run
      "ordering": begin
        test_repeat();
        test_ordering();
      end
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "phase":    test_phase();
      "random":   test_random();
      default:    fail($sformatf("no test named %s", test_name));
    endcase

    drain();
    check_outcomes();
    check_ahb();
    scoreboard.final_check();
    stop_run();
  end

  // Watchdog
  initial begin
    #(watchdog_us * 1000.0);
    scoreboard.report();
    $display("BENCH FAIL watchdog after %0d us in test %s", watchdog_us, test_name);
    $finish;
  end

endmodule
