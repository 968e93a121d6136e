// ============================================================================
// front_inputs.sv : inputs of a master front end in a miter
// ============================================================================

package front_inputs_pkg;

  typedef struct packed {
    logic            bp_edge;
    logic            ports_open;
    cx_pkg::config_t core_config;
    logic            mst_req_valid;
    logic [31:0]     mst_req_addr;
    logic [63:0]     mst_req_data;
    logic [7:0]      mst_req_be;
    logic [3:0]      mst_req_cmd;
    logic [2:0]      mst_req_tag;
    logic            mst_req_last;
    logic            mst_cpl_ready;
    logic [3:0]      arb_grant;
    logic [3:0]      tag_ready;
    logic [15:0]     entry_tagged;
    logic [3:0]      xbar_take;
    logic [3:0]      xbar_abort;
    logic            cpl_valid;
    logic [3:0]      cpl_entry;
    logic [3:0]      cpl_status;
    logic [63:0]     cpl_data;
    logic            cpl_last;
  } front_inputs_t;

endpackage
