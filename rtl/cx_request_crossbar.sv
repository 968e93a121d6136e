// ============================================================================
// cx_request_crossbar.sv : front end beats to target port registers
// ============================================================================

module cx_request_crossbar (
  // Beat registers of the front ends
  input  logic [3:0][3:0]  fe_beat_select,
  input  logic [3:0][31:0] fe_beat_addr,
  input  logic [3:0][63:0] fe_beat_data,
  input  logic [3:0][7:0]  fe_beat_be,
  input  logic [3:0][3:0]  fe_beat_cmd,
  input  logic [3:0][2:0]  fe_beat_tag,
  input  logic [3:0]       fe_beat_last,
  input  logic [3:0]       fe_beat_delayed,
  input  logic [3:0][3:0]  fe_beat_entry,

  // Dispatch registers of the front ends
  input  logic [3:0]       fe_issue_valid,
  input  logic [3:0][1:0]  fe_issue_target,
  input  logic [3:0]       fe_issue_delayed,
  input  logic [3:0][3:0]  fe_issue_entry,

  // One beat for each target
  output logic [3:0]       beat_valid,
  output logic [3:0][1:0]  beat_master,
  output logic [3:0][31:0] beat_addr,
  output logic [3:0][63:0] beat_data,
  output logic [3:0][7:0]  beat_be,
  output logic [3:0][3:0]  beat_cmd,
  output logic [3:0][2:0]  beat_tag,
  output logic [3:0]       beat_last,
  output logic [3:0]       beat_delayed,
  output logic [3:0][3:0]  beat_entry,

  // One dispatch for each target
  output logic [3:0]       issue_valid,
  output logic [3:0][1:0]  issue_master,
  output logic [3:0]       issue_delayed,
  output logic [3:0][3:0]  issue_entry
);

  logic [3:0][3:0] select;
  logic [3:0][3:0] issue_select;

  // The grant leaves at most one front end presenting to each target
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int m = 0; m < 4; m++) begin
        select[t][m]       = fe_beat_select[m][t];
        issue_select[t][m] = fe_issue_valid[m] && fe_issue_target[m] == 2'(t);
      end
    end
  end

  // AND-OR select keeps the cross-die path short
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      beat_valid[t]   = |select[t];
      beat_master[t]  = 2'd0;
      beat_addr[t]    = 32'd0;
      beat_data[t]    = 64'd0;
      beat_be[t]      = 8'd0;
      beat_cmd[t]     = 4'd0;
      beat_tag[t]     = 3'd0;
      beat_last[t]    = 1'b0;
      beat_delayed[t] = 1'b0;
      beat_entry[t]   = 4'd0;
      for (int m = 0; m < 4; m++) begin
        beat_master[t]  = beat_master[t]  | ({2{select[t][m]}} & 2'(m));
        beat_addr[t]    = beat_addr[t]    | ({32{select[t][m]}} & fe_beat_addr[m]);
        beat_data[t]    = beat_data[t]    | ({64{select[t][m]}} & fe_beat_data[m]);
        beat_be[t]      = beat_be[t]      | ({8{select[t][m]}} & fe_beat_be[m]);
        beat_cmd[t]     = beat_cmd[t]     | ({4{select[t][m]}} & fe_beat_cmd[m]);
        beat_tag[t]     = beat_tag[t]     | ({3{select[t][m]}} & fe_beat_tag[m]);
        beat_last[t]    = beat_last[t]    | (select[t][m] & fe_beat_last[m]);
        beat_delayed[t] = beat_delayed[t] | (select[t][m] & fe_beat_delayed[m]);
        beat_entry[t]   = beat_entry[t]   | ({4{select[t][m]}} & fe_beat_entry[m]);
      end
    end
  end

  // Dispatches, with the entry of a posted beat shown as 0 as on the beat
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      issue_valid[t]   = |issue_select[t];
      issue_master[t]  = 2'd0;
      issue_delayed[t] = 1'b0;
      issue_entry[t]   = 4'd0;
      for (int m = 0; m < 4; m++) begin
        issue_master[t]  = issue_master[t]  | ({2{issue_select[t][m]}} & 2'(m));
        issue_delayed[t] = issue_delayed[t] | (issue_select[t][m] & fe_issue_delayed[m]);
        issue_entry[t]   = issue_entry[t]   | ({4{issue_select[t][m] & fe_issue_delayed[m]}} & fe_issue_entry[m]);
      end
    end
  end

endmodule
