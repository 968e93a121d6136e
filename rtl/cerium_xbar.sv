// ============================================================================
// cerium_xbar.sv : four-port bridge switch core, top level
// ============================================================================

module cerium_xbar #(
  parameter int DTT_ENTRIES = 4
) (
  // Core clock, reset and backplane phase
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bp_phase,

  // Fabric clock and reset
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // Master 0 request (west)
  input  logic        mst0_req_valid,
  output logic        mst0_req_ready,
  input  logic [31:0] mst0_req_addr,
  input  logic [63:0] mst0_req_data,
  input  logic [7:0]  mst0_req_be,
  input  logic [3:0]  mst0_req_cmd,
  input  logic [2:0]  mst0_req_tag,
  input  logic        mst0_req_last,

  // Master 0 completion (west)
  output logic        mst0_cpl_valid,
  input  logic        mst0_cpl_ready,
  output logic [31:0] mst0_cpl_addr,
  output logic [63:0] mst0_cpl_data,
  output logic [7:0]  mst0_cpl_be,
  output logic [3:0]  mst0_cpl_cmd,
  output logic [2:0]  mst0_cpl_tag,
  output logic        mst0_cpl_last,

  // Master 1 request (west)
  input  logic        mst1_req_valid,
  output logic        mst1_req_ready,
  input  logic [31:0] mst1_req_addr,
  input  logic [63:0] mst1_req_data,
  input  logic [7:0]  mst1_req_be,
  input  logic [3:0]  mst1_req_cmd,
  input  logic [2:0]  mst1_req_tag,
  input  logic        mst1_req_last,

  // Master 1 completion (west)
  output logic        mst1_cpl_valid,
  input  logic        mst1_cpl_ready,
  output logic [31:0] mst1_cpl_addr,
  output logic [63:0] mst1_cpl_data,
  output logic [7:0]  mst1_cpl_be,
  output logic [3:0]  mst1_cpl_cmd,
  output logic [2:0]  mst1_cpl_tag,
  output logic        mst1_cpl_last,

  // Master 2 request (west)
  input  logic        mst2_req_valid,
  output logic        mst2_req_ready,
  input  logic [31:0] mst2_req_addr,
  input  logic [63:0] mst2_req_data,
  input  logic [7:0]  mst2_req_be,
  input  logic [3:0]  mst2_req_cmd,
  input  logic [2:0]  mst2_req_tag,
  input  logic        mst2_req_last,

  // Master 2 completion (west)
  output logic        mst2_cpl_valid,
  input  logic        mst2_cpl_ready,
  output logic [31:0] mst2_cpl_addr,
  output logic [63:0] mst2_cpl_data,
  output logic [7:0]  mst2_cpl_be,
  output logic [3:0]  mst2_cpl_cmd,
  output logic [2:0]  mst2_cpl_tag,
  output logic        mst2_cpl_last,

  // Master 3 request (west)
  input  logic        mst3_req_valid,
  output logic        mst3_req_ready,
  input  logic [31:0] mst3_req_addr,
  input  logic [63:0] mst3_req_data,
  input  logic [7:0]  mst3_req_be,
  input  logic [3:0]  mst3_req_cmd,
  input  logic [2:0]  mst3_req_tag,
  input  logic        mst3_req_last,

  // Master 3 completion (west)
  output logic        mst3_cpl_valid,
  input  logic        mst3_cpl_ready,
  output logic [31:0] mst3_cpl_addr,
  output logic [63:0] mst3_cpl_data,
  output logic [7:0]  mst3_cpl_be,
  output logic [3:0]  mst3_cpl_cmd,
  output logic [2:0]  mst3_cpl_tag,
  output logic        mst3_cpl_last,

  // Target 0 request (east)
  output logic        tgt0_req_valid,
  input  logic        tgt0_req_ready,
  output logic [31:0] tgt0_req_addr,
  output logic [63:0] tgt0_req_data,
  output logic [7:0]  tgt0_req_be,
  output logic [3:0]  tgt0_req_cmd,
  output logic [2:0]  tgt0_req_tag,
  output logic        tgt0_req_last,

  // Target 0 completion (east)
  input  logic        tgt0_cpl_valid,
  output logic        tgt0_cpl_ready,
  input  logic [31:0] tgt0_cpl_addr,
  input  logic [63:0] tgt0_cpl_data,
  input  logic [7:0]  tgt0_cpl_be,
  input  logic [3:0]  tgt0_cpl_cmd,
  input  logic [2:0]  tgt0_cpl_tag,
  input  logic        tgt0_cpl_last,

  // Target 1 request (east)
  output logic        tgt1_req_valid,
  input  logic        tgt1_req_ready,
  output logic [31:0] tgt1_req_addr,
  output logic [63:0] tgt1_req_data,
  output logic [7:0]  tgt1_req_be,
  output logic [3:0]  tgt1_req_cmd,
  output logic [2:0]  tgt1_req_tag,
  output logic        tgt1_req_last,

  // Target 1 completion (east)
  input  logic        tgt1_cpl_valid,
  output logic        tgt1_cpl_ready,
  input  logic [31:0] tgt1_cpl_addr,
  input  logic [63:0] tgt1_cpl_data,
  input  logic [7:0]  tgt1_cpl_be,
  input  logic [3:0]  tgt1_cpl_cmd,
  input  logic [2:0]  tgt1_cpl_tag,
  input  logic        tgt1_cpl_last,

  // Target 2 request (east)
  output logic        tgt2_req_valid,
  input  logic        tgt2_req_ready,
  output logic [31:0] tgt2_req_addr,
  output logic [63:0] tgt2_req_data,
  output logic [7:0]  tgt2_req_be,
  output logic [3:0]  tgt2_req_cmd,
  output logic [2:0]  tgt2_req_tag,
  output logic        tgt2_req_last,

  // Target 2 completion (east)
  input  logic        tgt2_cpl_valid,
  output logic        tgt2_cpl_ready,
  input  logic [31:0] tgt2_cpl_addr,
  input  logic [63:0] tgt2_cpl_data,
  input  logic [7:0]  tgt2_cpl_be,
  input  logic [3:0]  tgt2_cpl_cmd,
  input  logic [2:0]  tgt2_cpl_tag,
  input  logic        tgt2_cpl_last,

  // Target 3 request (east)
  output logic        tgt3_req_valid,
  input  logic        tgt3_req_ready,
  output logic [31:0] tgt3_req_addr,
  output logic [63:0] tgt3_req_data,
  output logic [7:0]  tgt3_req_be,
  output logic [3:0]  tgt3_req_cmd,
  output logic [2:0]  tgt3_req_tag,
  output logic        tgt3_req_last,

  // Target 3 completion (east)
  input  logic        tgt3_cpl_valid,
  output logic        tgt3_cpl_ready,
  input  logic [31:0] tgt3_cpl_addr,
  input  logic [63:0] tgt3_cpl_data,
  input  logic [7:0]  tgt3_cpl_be,
  input  logic [3:0]  tgt3_cpl_cmd,
  input  logic [2:0]  tgt3_cpl_tag,
  input  logic        tgt3_cpl_last,

  // AHB-Lite slave (north)
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq
);

  import cx_pkg::*;

  // ==========================================================================
  // Control slave, resets and phase
  // ==========================================================================

  // Phase copies, one for each unit that uses the phase
  localparam int EDGE_FRONT    = 0;
  localparam int EDGE_BACK     = 4;
  localparam int EDGE_ARBITER  = 8;
  localparam int EDGE_CROSSBAR = 12;
  localparam int EDGE_COPIES   = 13;

  logic                   core_rst_n;
  logic [EDGE_COPIES-1:0] bp_edge;
  logic                   ports_open;
  config_t                core_config;
  error_t [7:0]           error_record;
  logic [7:0]             error_valid;

  cx_control #(
    .EDGE_COPIES (EDGE_COPIES)
  ) u_control (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .bp_phase      (bp_phase),
    .test_mode     (test_mode),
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
    .ahb_irq       (ahb_irq),
    .core_rst_n    (core_rst_n),
    .bp_edge       (bp_edge),
    .ports_open    (ports_open),
    .core_config   (core_config),
    .error_record  (error_record),
    .error_valid   (error_valid)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Switch signals, indexed [master] on the west side and [target] on the east
  // ==========================================================================

  // Arbitration
  logic [3:0][3:0]  fe_request;
  logic [3:0]       fe_request_delayed;
  logic [3:0][3:0]  fe_request_entry;
  logic [3:0][31:0] fe_request_addr;
  logic [3:0][3:0]  fe_request_cmd;
  logic [3:0]       fe_release;
  logic [3:0][3:0]  arb_grant;
  logic [3:0][3:0]  target_request;
  logic [3:0][3:0]  grant;
  logic [3:0]       grant_start;
  logic [3:0]       grant_delayed;
  logic [3:0][3:0]  grant_entry;
  logic [3:0]       grant_tag_held;
  logic [3:0][3:0]  tag_grantable;
  logic [3:0][3:0]  error_owed;

  // Tag levels for the front ends and the arbiters
  logic [3:0][3:0]                  tag_ready;
  logic [3:0][3:0][DTT_ENTRIES-1:0] entry_tagged;
  logic [3:0][3:0]                  fe_tag_ready;
  logic [3:0][15:0]                 fe_entry_tagged;

  // Request beats
  logic [3:0]       fe_beat_valid;
  logic [3:0][3:0]  fe_beat_select;
  logic [3:0][31:0] fe_beat_addr;
  logic [3:0][63:0] fe_beat_data;
  logic [3:0][7:0]  fe_beat_be;
  logic [3:0][3:0]  fe_beat_cmd;
  logic [3:0][2:0]  fe_beat_tag;
  logic [3:0]       fe_beat_last;
  logic [3:0]       fe_beat_delayed;
  logic [3:0][3:0]  fe_beat_entry;
  logic [3:0]       beat_valid;
  logic [3:0][1:0]  beat_master;
  logic [3:0][31:0] beat_addr;
  logic [3:0][63:0] beat_data;
  logic [3:0][7:0]  beat_be;
  logic [3:0][3:0]  beat_cmd;
  logic [3:0][2:0]  beat_tag;
  logic [3:0]       beat_last;
  logic [3:0]       beat_delayed;
  logic [3:0][3:0]  beat_entry;
  logic [3:0]       fe_issue_valid;
  logic [3:0][1:0]  fe_issue_target;
  logic [3:0]       fe_issue_delayed;
  logic [3:0][3:0]  fe_issue_entry;
  logic [3:0]       issue_valid;
  logic [3:0][1:0]  issue_master;
  logic [3:0]       issue_delayed;
  logic [3:0][3:0]  issue_entry;
  logic [3:0]       xbar_take;
  logic [3:0][3:0]  target_abort;
  logic [3:0][3:0]  xbar_abort;

  // Completions
  logic [3:0]       lookup_valid;
  logic [3:0][1:0]  lookup_master;
  logic [3:0][3:0]  lookup_entry;
  logic [3:0][3:0]  lookup_status;
  logic [3:0][63:0] lookup_data;
  logic [3:0]       lookup_last;
  logic [3:0]       lookup_taken;
  logic [3:0]       cpl_valid;
  logic [3:0][3:0]  cpl_entry;
  logic [3:0][3:0]  cpl_status;
  logic [3:0][63:0] cpl_data;
  logic [3:0]       cpl_last;

  // Requests, grants and aborts between the master and target views
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int m = 0; m < 4; m++) begin
        target_request[t][m] = fe_request[m][t];
        arb_grant[m][t]      = grant[t][m];
        xbar_abort[m][t]     = target_abort[t][m];
        fe_tag_ready[m][t]   = tag_ready[t][m];
      end
    end
  end

  // An entry holds a tag only at its own target, so the targets' levels merge
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fe_entry_tagged[m] = 16'd0;
      for (int t = 0; t < 4; t++) begin
        fe_entry_tagged[m][DTT_ENTRIES-1:0] = fe_entry_tagged[m][DTT_ENTRIES-1:0] | entry_tagged[t][m];
      end
    end
  end

  // ==========================================================================
  // Master front ends
  // ==========================================================================

  cx_master_front #(
    .DTT_ENTRIES (DTT_ENTRIES),
    .MASTER      (0)
  ) u_front_0 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bp_edge            (bp_edge[EDGE_FRONT + 0]),
    .ports_open         (ports_open),
    .core_config        (core_config),
    .mst_req_valid      (mst0_req_valid),
    .mst_req_ready      (mst0_req_ready),
    .mst_req_addr       (mst0_req_addr),
    .mst_req_data       (mst0_req_data),
    .mst_req_be         (mst0_req_be),
    .mst_req_cmd        (mst0_req_cmd),
    .mst_req_tag        (mst0_req_tag),
    .mst_req_last       (mst0_req_last),
    .mst_cpl_valid      (mst0_cpl_valid),
    .mst_cpl_ready      (mst0_cpl_ready),
    .mst_cpl_addr       (mst0_cpl_addr),
    .mst_cpl_data       (mst0_cpl_data),
    .mst_cpl_be         (mst0_cpl_be),
    .mst_cpl_cmd        (mst0_cpl_cmd),
    .mst_cpl_tag        (mst0_cpl_tag),
    .mst_cpl_last       (mst0_cpl_last),
    .fe_request         (fe_request[0]),
    .fe_request_delayed (fe_request_delayed[0]),
    .fe_request_entry   (fe_request_entry[0]),
    .fe_request_addr    (fe_request_addr[0]),
    .fe_request_cmd     (fe_request_cmd[0]),
    .fe_release         (fe_release[0]),
    .arb_grant          (arb_grant[0]),
    .tag_ready          (fe_tag_ready[0]),
    .entry_tagged       (fe_entry_tagged[0]),
    .fe_beat_valid      (fe_beat_valid[0]),
    .fe_beat_select     (fe_beat_select[0]),
    .fe_beat_addr       (fe_beat_addr[0]),
    .fe_beat_data       (fe_beat_data[0]),
    .fe_beat_be         (fe_beat_be[0]),
    .fe_beat_cmd        (fe_beat_cmd[0]),
    .fe_beat_tag        (fe_beat_tag[0]),
    .fe_beat_last       (fe_beat_last[0]),
    .fe_beat_delayed    (fe_beat_delayed[0]),
    .fe_beat_entry      (fe_beat_entry[0]),
    .xbar_take          (xbar_take),
    .xbar_abort         (xbar_abort[0]),
    .fe_issue_valid     (fe_issue_valid[0]),
    .fe_issue_target    (fe_issue_target[0]),
    .fe_issue_delayed   (fe_issue_delayed[0]),
    .fe_issue_entry     (fe_issue_entry[0]),
    .cpl_valid          (cpl_valid[0]),
    .cpl_entry          (cpl_entry[0]),
    .cpl_status         (cpl_status[0]),
    .cpl_data           (cpl_data[0]),
    .cpl_last           (cpl_last[0]),
    .error_valid        (error_valid[4]),
    .error_record       (error_record[4])
  );

  cx_master_front #(
    .DTT_ENTRIES (DTT_ENTRIES),
    .MASTER      (1)
  ) u_front_1 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bp_edge            (bp_edge[EDGE_FRONT + 1]),
    .ports_open         (ports_open),
    .core_config        (core_config),
    .mst_req_valid      (mst1_req_valid),
    .mst_req_ready      (mst1_req_ready),
    .mst_req_addr       (mst1_req_addr),
    .mst_req_data       (mst1_req_data),
    .mst_req_be         (mst1_req_be),
    .mst_req_cmd        (mst1_req_cmd),
    .mst_req_tag        (mst1_req_tag),
    .mst_req_last       (mst1_req_last),
    .mst_cpl_valid      (mst1_cpl_valid),
    .mst_cpl_ready      (mst1_cpl_ready),
    .mst_cpl_addr       (mst1_cpl_addr),
    .mst_cpl_data       (mst1_cpl_data),
    .mst_cpl_be         (mst1_cpl_be),
    .mst_cpl_cmd        (mst1_cpl_cmd),
    .mst_cpl_tag        (mst1_cpl_tag),
    .mst_cpl_last       (mst1_cpl_last),
    .fe_request         (fe_request[1]),
    .fe_request_delayed (fe_request_delayed[1]),
    .fe_request_entry   (fe_request_entry[1]),
    .fe_request_addr    (fe_request_addr[1]),
    .fe_request_cmd     (fe_request_cmd[1]),
    .fe_release         (fe_release[1]),
    .arb_grant          (arb_grant[1]),
    .tag_ready          (fe_tag_ready[1]),
    .entry_tagged       (fe_entry_tagged[1]),
    .fe_beat_valid      (fe_beat_valid[1]),
    .fe_beat_select     (fe_beat_select[1]),
    .fe_beat_addr       (fe_beat_addr[1]),
    .fe_beat_data       (fe_beat_data[1]),
    .fe_beat_be         (fe_beat_be[1]),
    .fe_beat_cmd        (fe_beat_cmd[1]),
    .fe_beat_tag        (fe_beat_tag[1]),
    .fe_beat_last       (fe_beat_last[1]),
    .fe_beat_delayed    (fe_beat_delayed[1]),
    .fe_beat_entry      (fe_beat_entry[1]),
    .xbar_take          (xbar_take),
    .xbar_abort         (xbar_abort[1]),
    .fe_issue_valid     (fe_issue_valid[1]),
    .fe_issue_target    (fe_issue_target[1]),
    .fe_issue_delayed   (fe_issue_delayed[1]),
    .fe_issue_entry     (fe_issue_entry[1]),
    .cpl_valid          (cpl_valid[1]),
    .cpl_entry          (cpl_entry[1]),
    .cpl_status         (cpl_status[1]),
    .cpl_data           (cpl_data[1]),
    .cpl_last           (cpl_last[1]),
    .error_valid        (error_valid[5]),
    .error_record       (error_record[5])
  );

  cx_master_front #(
    .DTT_ENTRIES (DTT_ENTRIES),
    .MASTER      (2)
  ) u_front_2 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bp_edge            (bp_edge[EDGE_FRONT + 2]),
    .ports_open         (ports_open),
    .core_config        (core_config),
    .mst_req_valid      (mst2_req_valid),
    .mst_req_ready      (mst2_req_ready),
    .mst_req_addr       (mst2_req_addr),
    .mst_req_data       (mst2_req_data),
    .mst_req_be         (mst2_req_be),
    .mst_req_cmd        (mst2_req_cmd),
    .mst_req_tag        (mst2_req_tag),
    .mst_req_last       (mst2_req_last),
    .mst_cpl_valid      (mst2_cpl_valid),
    .mst_cpl_ready      (mst2_cpl_ready),
    .mst_cpl_addr       (mst2_cpl_addr),
    .mst_cpl_data       (mst2_cpl_data),
    .mst_cpl_be         (mst2_cpl_be),
    .mst_cpl_cmd        (mst2_cpl_cmd),
    .mst_cpl_tag        (mst2_cpl_tag),
    .mst_cpl_last       (mst2_cpl_last),
    .fe_request         (fe_request[2]),
    .fe_request_delayed (fe_request_delayed[2]),
    .fe_request_entry   (fe_request_entry[2]),
    .fe_request_addr    (fe_request_addr[2]),
    .fe_request_cmd     (fe_request_cmd[2]),
    .fe_release         (fe_release[2]),
    .arb_grant          (arb_grant[2]),
    .tag_ready          (fe_tag_ready[2]),
    .entry_tagged       (fe_entry_tagged[2]),
    .fe_beat_valid      (fe_beat_valid[2]),
    .fe_beat_select     (fe_beat_select[2]),
    .fe_beat_addr       (fe_beat_addr[2]),
    .fe_beat_data       (fe_beat_data[2]),
    .fe_beat_be         (fe_beat_be[2]),
    .fe_beat_cmd        (fe_beat_cmd[2]),
    .fe_beat_tag        (fe_beat_tag[2]),
    .fe_beat_last       (fe_beat_last[2]),
    .fe_beat_delayed    (fe_beat_delayed[2]),
    .fe_beat_entry      (fe_beat_entry[2]),
    .xbar_take          (xbar_take),
    .xbar_abort         (xbar_abort[2]),
    .fe_issue_valid     (fe_issue_valid[2]),
    .fe_issue_target    (fe_issue_target[2]),
    .fe_issue_delayed   (fe_issue_delayed[2]),
    .fe_issue_entry     (fe_issue_entry[2]),
    .cpl_valid          (cpl_valid[2]),
    .cpl_entry          (cpl_entry[2]),
    .cpl_status         (cpl_status[2]),
    .cpl_data           (cpl_data[2]),
    .cpl_last           (cpl_last[2]),
    .error_valid        (error_valid[6]),
    .error_record       (error_record[6])
  );

  cx_master_front #(
    .DTT_ENTRIES (DTT_ENTRIES),
    .MASTER      (3)
  ) u_front_3 (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .bp_edge            (bp_edge[EDGE_FRONT + 3]),
    .ports_open         (ports_open),
    .core_config        (core_config),
    .mst_req_valid      (mst3_req_valid),
    .mst_req_ready      (mst3_req_ready),
    .mst_req_addr       (mst3_req_addr),
    .mst_req_data       (mst3_req_data),
    .mst_req_be         (mst3_req_be),
    .mst_req_cmd        (mst3_req_cmd),
    .mst_req_tag        (mst3_req_tag),
    .mst_req_last       (mst3_req_last),
    .mst_cpl_valid      (mst3_cpl_valid),
    .mst_cpl_ready      (mst3_cpl_ready),
    .mst_cpl_addr       (mst3_cpl_addr),
    .mst_cpl_data       (mst3_cpl_data),
    .mst_cpl_be         (mst3_cpl_be),
    .mst_cpl_cmd        (mst3_cpl_cmd),
    .mst_cpl_tag        (mst3_cpl_tag),
    .mst_cpl_last       (mst3_cpl_last),
    .fe_request         (fe_request[3]),
    .fe_request_delayed (fe_request_delayed[3]),
    .fe_request_entry   (fe_request_entry[3]),
    .fe_request_addr    (fe_request_addr[3]),
    .fe_request_cmd     (fe_request_cmd[3]),
    .fe_release         (fe_release[3]),
    .arb_grant          (arb_grant[3]),
    .tag_ready          (fe_tag_ready[3]),
    .entry_tagged       (fe_entry_tagged[3]),
    .fe_beat_valid      (fe_beat_valid[3]),
    .fe_beat_select     (fe_beat_select[3]),
    .fe_beat_addr       (fe_beat_addr[3]),
    .fe_beat_data       (fe_beat_data[3]),
    .fe_beat_be         (fe_beat_be[3]),
    .fe_beat_cmd        (fe_beat_cmd[3]),
    .fe_beat_tag        (fe_beat_tag[3]),
    .fe_beat_last       (fe_beat_last[3]),
    .fe_beat_delayed    (fe_beat_delayed[3]),
    .fe_beat_entry      (fe_beat_entry[3]),
    .xbar_take          (xbar_take),
    .xbar_abort         (xbar_abort[3]),
    .fe_issue_valid     (fe_issue_valid[3]),
    .fe_issue_target    (fe_issue_target[3]),
    .fe_issue_delayed   (fe_issue_delayed[3]),
    .fe_issue_entry     (fe_issue_entry[3]),
    .cpl_valid          (cpl_valid[3]),
    .cpl_entry          (cpl_entry[3]),
    .cpl_status         (cpl_status[3]),
    .cpl_data           (cpl_data[3]),
    .cpl_last           (cpl_last[3]),
    .error_valid        (error_valid[7]),
    .error_record       (error_record[7])
  );

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  cx_request_crossbar u_request_crossbar (
    .fe_beat_select   (fe_beat_select),
    .fe_beat_addr     (fe_beat_addr),
    .fe_beat_data     (fe_beat_data),
    .fe_beat_be       (fe_beat_be),
    .fe_beat_cmd      (fe_beat_cmd),
    .fe_beat_tag      (fe_beat_tag),
    .fe_beat_last     (fe_beat_last),
    .fe_beat_delayed  (fe_beat_delayed),
    .fe_beat_entry    (fe_beat_entry),
    .fe_issue_valid   (fe_issue_valid),
    .fe_issue_target  (fe_issue_target),
    .fe_issue_delayed (fe_issue_delayed),
    .fe_issue_entry   (fe_issue_entry),
    .beat_valid       (beat_valid),
    .beat_master      (beat_master),
    .beat_addr        (beat_addr),
    .beat_data        (beat_data),
    .beat_be          (beat_be),
    .beat_cmd         (beat_cmd),
    .beat_tag         (beat_tag),
    .beat_last        (beat_last),
    .beat_delayed     (beat_delayed),
    .beat_entry       (beat_entry),
    .issue_valid      (issue_valid),
    .issue_master     (issue_master),
    .issue_delayed    (issue_delayed),
    .issue_entry      (issue_entry)
  );

  cx_completion_crossbar u_completion_crossbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .bp_edge       (bp_edge[EDGE_CROSSBAR]),
    .lookup_valid  (lookup_valid),
    .lookup_master (lookup_master),
    .lookup_entry  (lookup_entry),
    .lookup_status (lookup_status),
    .lookup_data   (lookup_data),
    .lookup_last   (lookup_last),
    .lookup_taken  (lookup_taken),
    .cpl_valid     (cpl_valid),
    .cpl_entry     (cpl_entry),
    .cpl_status    (cpl_status),
    .cpl_data      (cpl_data),
    .cpl_last      (cpl_last)
  );

  // ==========================================================================
  // Retry arbiters
  // ==========================================================================

  cx_retry_arbiter #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_arbiter_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bp_edge         (bp_edge[EDGE_ARBITER + 0]),
    .priority_level  (core_config.priority_level),
    .fairness_limit  (core_config.fairness_limit),
    .burst_cap       (core_config.burst_cap),
    .request         (target_request[0]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .release_grant   (fe_release),
    .entry_tagged    (entry_tagged[0]),
    .tag_grantable   (tag_grantable[0]),
    .error_owed      (error_owed[0]),
    .grant           (grant[0]),
    .grant_start     (grant_start[0]),
    .grant_delayed   (grant_delayed[0]),
    .grant_entry     (grant_entry[0]),
    .grant_tag_held  (grant_tag_held[0])
  );

  cx_retry_arbiter #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_arbiter_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bp_edge         (bp_edge[EDGE_ARBITER + 1]),
    .priority_level  (core_config.priority_level),
    .fairness_limit  (core_config.fairness_limit),
    .burst_cap       (core_config.burst_cap),
    .request         (target_request[1]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .release_grant   (fe_release),
    .entry_tagged    (entry_tagged[1]),
    .tag_grantable   (tag_grantable[1]),
    .error_owed      (error_owed[1]),
    .grant           (grant[1]),
    .grant_start     (grant_start[1]),
    .grant_delayed   (grant_delayed[1]),
    .grant_entry     (grant_entry[1]),
    .grant_tag_held  (grant_tag_held[1])
  );

  cx_retry_arbiter #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_arbiter_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bp_edge         (bp_edge[EDGE_ARBITER + 2]),
    .priority_level  (core_config.priority_level),
    .fairness_limit  (core_config.fairness_limit),
    .burst_cap       (core_config.burst_cap),
    .request         (target_request[2]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .release_grant   (fe_release),
    .entry_tagged    (entry_tagged[2]),
    .tag_grantable   (tag_grantable[2]),
    .error_owed      (error_owed[2]),
    .grant           (grant[2]),
    .grant_start     (grant_start[2]),
    .grant_delayed   (grant_delayed[2]),
    .grant_entry     (grant_entry[2]),
    .grant_tag_held  (grant_tag_held[2])
  );

  cx_retry_arbiter #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_arbiter_3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bp_edge         (bp_edge[EDGE_ARBITER + 3]),
    .priority_level  (core_config.priority_level),
    .fairness_limit  (core_config.fairness_limit),
    .burst_cap       (core_config.burst_cap),
    .request         (target_request[3]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .release_grant   (fe_release),
    .entry_tagged    (entry_tagged[3]),
    .tag_grantable   (tag_grantable[3]),
    .error_owed      (error_owed[3]),
    .grant           (grant[3]),
    .grant_start     (grant_start[3]),
    .grant_delayed   (grant_delayed[3]),
    .grant_entry     (grant_entry[3]),
    .grant_tag_held  (grant_tag_held[3])
  );

  // ==========================================================================
  // Target back ends
  // ==========================================================================

  cx_target_back #(
    .TARGET      (0),
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_back_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bp_edge         (bp_edge[EDGE_BACK + 0]),
    .ports_open      (ports_open),
    .timeout_limit   (core_config.timeout_limit[0]),
    .tgt_req_valid   (tgt0_req_valid),
    .tgt_req_ready   (tgt0_req_ready),
    .tgt_req_addr    (tgt0_req_addr),
    .tgt_req_data    (tgt0_req_data),
    .tgt_req_be      (tgt0_req_be),
    .tgt_req_cmd     (tgt0_req_cmd),
    .tgt_req_tag     (tgt0_req_tag),
    .tgt_req_last    (tgt0_req_last),
    .tgt_cpl_valid   (tgt0_cpl_valid),
    .tgt_cpl_ready   (tgt0_cpl_ready),
    .tgt_cpl_data    (tgt0_cpl_data),
    .tgt_cpl_cmd     (tgt0_cpl_cmd),
    .tgt_cpl_tag     (tgt0_cpl_tag),
    .tgt_cpl_last    (tgt0_cpl_last),
    .beat_valid      (beat_valid[0]),
    .beat_master     (beat_master[0]),
    .beat_addr       (beat_addr[0]),
    .beat_data       (beat_data[0]),
    .beat_be         (beat_be[0]),
    .beat_cmd        (beat_cmd[0]),
    .beat_tag        (beat_tag[0]),
    .beat_last       (beat_last[0]),
    .beat_delayed    (beat_delayed[0]),
    .beat_entry      (beat_entry[0]),
    .xbar_take       (xbar_take[0]),
    .xbar_abort      (target_abort[0]),
    .issue_valid     (issue_valid[0]),
    .issue_master    (issue_master[0]),
    .issue_delayed   (issue_delayed[0]),
    .issue_entry     (issue_entry[0]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .request_addr    (fe_request_addr),
    .request_cmd     (fe_request_cmd),
    .grant           (grant[0]),
    .grant_start     (grant_start[0]),
    .grant_delayed   (grant_delayed[0]),
    .grant_entry     (grant_entry[0]),
    .grant_tag_held  (grant_tag_held[0]),
    .tag_grantable   (tag_grantable[0]),
    .error_owed      (error_owed[0]),
    .tag_ready       (tag_ready[0]),
    .entry_tagged    (entry_tagged[0]),
    .lookup_valid    (lookup_valid[0]),
    .lookup_master   (lookup_master[0]),
    .lookup_entry    (lookup_entry[0]),
    .lookup_status   (lookup_status[0]),
    .lookup_data     (lookup_data[0]),
    .lookup_last     (lookup_last[0]),
    .lookup_taken    (lookup_taken[0]),
    .error_valid     (error_valid[0]),
    .error_record    (error_record[0])
  );

  cx_target_back #(
    .TARGET      (1),
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_back_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bp_edge         (bp_edge[EDGE_BACK + 1]),
    .ports_open      (ports_open),
    .timeout_limit   (core_config.timeout_limit[1]),
    .tgt_req_valid   (tgt1_req_valid),
    .tgt_req_ready   (tgt1_req_ready),
    .tgt_req_addr    (tgt1_req_addr),
    .tgt_req_data    (tgt1_req_data),
    .tgt_req_be      (tgt1_req_be),
    .tgt_req_cmd     (tgt1_req_cmd),
    .tgt_req_tag     (tgt1_req_tag),
    .tgt_req_last    (tgt1_req_last),
    .tgt_cpl_valid   (tgt1_cpl_valid),
    .tgt_cpl_ready   (tgt1_cpl_ready),
    .tgt_cpl_data    (tgt1_cpl_data),
    .tgt_cpl_cmd     (tgt1_cpl_cmd),
    .tgt_cpl_tag     (tgt1_cpl_tag),
    .tgt_cpl_last    (tgt1_cpl_last),
    .beat_valid      (beat_valid[1]),
    .beat_master     (beat_master[1]),
    .beat_addr       (beat_addr[1]),
    .beat_data       (beat_data[1]),
    .beat_be         (beat_be[1]),
    .beat_cmd        (beat_cmd[1]),
    .beat_tag        (beat_tag[1]),
    .beat_last       (beat_last[1]),
    .beat_delayed    (beat_delayed[1]),
    .beat_entry      (beat_entry[1]),
    .xbar_take       (xbar_take[1]),
    .xbar_abort      (target_abort[1]),
    .issue_valid     (issue_valid[1]),
    .issue_master    (issue_master[1]),
    .issue_delayed   (issue_delayed[1]),
    .issue_entry     (issue_entry[1]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .request_addr    (fe_request_addr),
    .request_cmd     (fe_request_cmd),
    .grant           (grant[1]),
    .grant_start     (grant_start[1]),
    .grant_delayed   (grant_delayed[1]),
    .grant_entry     (grant_entry[1]),
    .grant_tag_held  (grant_tag_held[1]),
    .tag_grantable   (tag_grantable[1]),
    .error_owed      (error_owed[1]),
    .tag_ready       (tag_ready[1]),
    .entry_tagged    (entry_tagged[1]),
    .lookup_valid    (lookup_valid[1]),
    .lookup_master   (lookup_master[1]),
    .lookup_entry    (lookup_entry[1]),
    .lookup_status   (lookup_status[1]),
    .lookup_data     (lookup_data[1]),
    .lookup_last     (lookup_last[1]),
    .lookup_taken    (lookup_taken[1]),
    .error_valid     (error_valid[1]),
    .error_record    (error_record[1])
  );

  cx_target_back #(
    .TARGET      (2),
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_back_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bp_edge         (bp_edge[EDGE_BACK + 2]),
    .ports_open      (ports_open),
    .timeout_limit   (core_config.timeout_limit[2]),
    .tgt_req_valid   (tgt2_req_valid),
    .tgt_req_ready   (tgt2_req_ready),
    .tgt_req_addr    (tgt2_req_addr),
    .tgt_req_data    (tgt2_req_data),
    .tgt_req_be      (tgt2_req_be),
    .tgt_req_cmd     (tgt2_req_cmd),
    .tgt_req_tag     (tgt2_req_tag),
    .tgt_req_last    (tgt2_req_last),
    .tgt_cpl_valid   (tgt2_cpl_valid),
    .tgt_cpl_ready   (tgt2_cpl_ready),
    .tgt_cpl_data    (tgt2_cpl_data),
    .tgt_cpl_cmd     (tgt2_cpl_cmd),
    .tgt_cpl_tag     (tgt2_cpl_tag),
    .tgt_cpl_last    (tgt2_cpl_last),
    .beat_valid      (beat_valid[2]),
    .beat_master     (beat_master[2]),
    .beat_addr       (beat_addr[2]),
    .beat_data       (beat_data[2]),
    .beat_be         (beat_be[2]),
    .beat_cmd        (beat_cmd[2]),
    .beat_tag        (beat_tag[2]),
    .beat_last       (beat_last[2]),
    .beat_delayed    (beat_delayed[2]),
    .beat_entry      (beat_entry[2]),
    .xbar_take       (xbar_take[2]),
    .xbar_abort      (target_abort[2]),
    .issue_valid     (issue_valid[2]),
    .issue_master    (issue_master[2]),
    .issue_delayed   (issue_delayed[2]),
    .issue_entry     (issue_entry[2]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .request_addr    (fe_request_addr),
    .request_cmd     (fe_request_cmd),
    .grant           (grant[2]),
    .grant_start     (grant_start[2]),
    .grant_delayed   (grant_delayed[2]),
    .grant_entry     (grant_entry[2]),
    .grant_tag_held  (grant_tag_held[2]),
    .tag_grantable   (tag_grantable[2]),
    .error_owed      (error_owed[2]),
    .tag_ready       (tag_ready[2]),
    .entry_tagged    (entry_tagged[2]),
    .lookup_valid    (lookup_valid[2]),
    .lookup_master   (lookup_master[2]),
    .lookup_entry    (lookup_entry[2]),
    .lookup_status   (lookup_status[2]),
    .lookup_data     (lookup_data[2]),
    .lookup_last     (lookup_last[2]),
    .lookup_taken    (lookup_taken[2]),
    .error_valid     (error_valid[2]),
    .error_record    (error_record[2])
  );

  cx_target_back #(
    .TARGET      (3),
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_back_3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bp_edge         (bp_edge[EDGE_BACK + 3]),
    .ports_open      (ports_open),
    .timeout_limit   (core_config.timeout_limit[3]),
    .tgt_req_valid   (tgt3_req_valid),
    .tgt_req_ready   (tgt3_req_ready),
    .tgt_req_addr    (tgt3_req_addr),
    .tgt_req_data    (tgt3_req_data),
    .tgt_req_be      (tgt3_req_be),
    .tgt_req_cmd     (tgt3_req_cmd),
    .tgt_req_tag     (tgt3_req_tag),
    .tgt_req_last    (tgt3_req_last),
    .tgt_cpl_valid   (tgt3_cpl_valid),
    .tgt_cpl_ready   (tgt3_cpl_ready),
    .tgt_cpl_data    (tgt3_cpl_data),
    .tgt_cpl_cmd     (tgt3_cpl_cmd),
    .tgt_cpl_tag     (tgt3_cpl_tag),
    .tgt_cpl_last    (tgt3_cpl_last),
    .beat_valid      (beat_valid[3]),
    .beat_master     (beat_master[3]),
    .beat_addr       (beat_addr[3]),
    .beat_data       (beat_data[3]),
    .beat_be         (beat_be[3]),
    .beat_cmd        (beat_cmd[3]),
    .beat_tag        (beat_tag[3]),
    .beat_last       (beat_last[3]),
    .beat_delayed    (beat_delayed[3]),
    .beat_entry      (beat_entry[3]),
    .xbar_take       (xbar_take[3]),
    .xbar_abort      (target_abort[3]),
    .issue_valid     (issue_valid[3]),
    .issue_master    (issue_master[3]),
    .issue_delayed   (issue_delayed[3]),
    .issue_entry     (issue_entry[3]),
    .request_delayed (fe_request_delayed),
    .request_entry   (fe_request_entry),
    .request_addr    (fe_request_addr),
    .request_cmd     (fe_request_cmd),
    .grant           (grant[3]),
    .grant_start     (grant_start[3]),
    .grant_delayed   (grant_delayed[3]),
    .grant_entry     (grant_entry[3]),
    .grant_tag_held  (grant_tag_held[3]),
    .tag_grantable   (tag_grantable[3]),
    .error_owed      (error_owed[3]),
    .tag_ready       (tag_ready[3]),
    .entry_tagged    (entry_tagged[3]),
    .lookup_valid    (lookup_valid[3]),
    .lookup_master   (lookup_master[3]),
    .lookup_entry    (lookup_entry[3]),
    .lookup_status   (lookup_status[3]),
    .lookup_data     (lookup_data[3]),
    .lookup_last     (lookup_last[3]),
    .lookup_taken    (lookup_taken[3]),
    .error_valid     (error_valid[3]),
    .error_record    (error_record[3])
  );

endmodule
