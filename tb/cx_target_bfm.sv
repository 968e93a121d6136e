// ============================================================================
// cx_target_bfm.sv : backplane target on one east port
// ============================================================================

`timescale 1ns / 1ps

module cx_target_bfm
  import cx_tb_pkg::*;
#(
  parameter int TARGET = 0
) (
  input  logic        clk,
  input  logic        backplane,
  input  logic        core_reset,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [7:0]  req_be,
  input  logic [3:0]  req_cmd,
  input  logic [2:0]  req_tag,
  input  logic        req_last,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_addr,
  output logic [63:0] cpl_data,
  output logic [7:0]  cpl_be,
  output logic [3:0]  cpl_cmd,
  output logic [2:0]  cpl_tag,
  output logic        cpl_last
);

  // Completion answer
  typedef struct {
    beat_t  beats[$];
    longint due;
    int     stall_after;
    int     stall_cycles;
  } answer_t;

  cx_random    random;
  logic [63:0] memory[logic [31:0]];
  int          retried[logic [34:0]];
  bit          seen[logic [31:0]];
  answer_t     answers[$];
  int          active        = -1;
  int          sent          = 0;
  int          burst_beats   = 0;
  int          idle          = 0;
  bit          reset_seen    = 1'b0;
  longint      cycle         = 0;
  logic        req_offered   = 1'b0;
  logic        cpl_offered   = 1'b0;

  initial begin
    req_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_addr  = '0;
    cpl_data  = '0;
    cpl_be    = '0;
    cpl_cmd   = '0;
    cpl_tag   = '0;
    cpl_last  = 1'b0;
  end

  function automatic logic [63:0] read_word(logic [31:0] addr);
    return memory.exists(addr) ? memory[addr] : pattern(addr);
  endfunction

  function automatic void write_word(logic [31:0] addr, logic [63:0] data, logic [7:0] be);
    memory[addr] = merge(read_word(addr), data, be);
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic bit offer_ready();
    cx_target_plan plan;
    plan = target_plan[TARGET];
    if (plan.ready_hold) begin
      return 1'b0;
    end
    if (plan.ready_stall_after >= 0 && burst_beats >= plan.ready_stall_after) begin
      return 1'b0;
    end
    return random.chance(plan.ready_percent);
  endfunction

  function automatic void take_request();
    cx_target_plan plan;
    cx_answer      script;
    answer_t       answer;
    beat_t         beat;
    logic [3:0]    status;
    int            length;

    plan = target_plan[TARGET];
    if (is_posted(req_cmd)) begin
      write_word(req_addr, req_data, req_be);
      burst_beats = req_last ? 0 : burst_beats + 1;
      return;
    end
    target_requests[TARGET]++;
    target_last_tag[TARGET] = int'(req_tag);
    target_tags[TARGET].push_back(int'(req_tag));
    if (!seen.exists(req_addr)) begin
      seen[req_addr] = 1'b1;
      target_distinct[TARGET]++;
    end

    if (plan.silent_tags[req_tag]) begin
      return;
    end

    // Scripted or default answer
    status              = OK;
    answer.due          = cycle + longint'(plan.delay_min + random.below(plan.delay_max - plan.delay_min + 1));
    answer.stall_after  = -1;
    answer.stall_cycles = 0;
    if (plan.script.exists(req_addr)) begin
      script = plan.script[req_addr];
      if (script.silent) begin
        return;
      end
      // Repeats are matched on tag, so a repeat with another tag counts as a new request
      if (!retried.exists({req_tag, req_addr})) begin
        retried[{req_tag, req_addr}] = 0;
      end
      status              = retried[{req_tag, req_addr}] < script.retries ? RETRY : script.status;
      answer.due          = cycle + longint'(script.delay);
      answer.stall_after  = script.stall_after;
      answer.stall_cycles = script.stall_cycles;
      if (status == RETRY) begin
        retried[{req_tag, req_addr}]++;
      end
    end else if (random.chance(plan.retry_percent)) begin
      status = RETRY;
    end else begin
      status = plan.default_status;
    end

    beat.addr = req_addr;
    beat.be   = req_be;
    beat.cmd  = status;
    beat.tag  = req_tag;
    beat.data = 64'd0;
    beat.last = 1'b1;
    length    = status == OK && is_read(req_cmd) ? completion_beats(req_cmd) : 1;
    for (int i = 0; i < length; i++) begin
      if (status == OK && is_read(req_cmd)) begin
        beat.data = read_word(req_addr + 32'(8 * i));
      end
      beat.last = i == length - 1;
      answer.beats.push_back(beat);
    end
    if (status == OK && !is_read(req_cmd)) begin
      write_word(req_addr, req_data, req_be);
    end
    answers.push_back(answer);
  endfunction

  // ==========================================================================
  // Completions
  // ==========================================================================

  // Next answer by due cycle
  function automatic void choose_answer();
    if (active >= 0 || target_plan[TARGET].hold_answers) begin
      return;
    end
    foreach (answers[i]) begin
      if (answers[i].due <= cycle && (active < 0 || answers[i].due < answers[active].due)) begin
        active = i;
      end
    end
  endfunction

  function automatic void answer_taken();
    sent++;
    if (sent == answers[active].beats.size() ||
        (sent == answers[active].stall_after && answers[active].stall_cycles < 0)) begin
      answers.delete(active);
      active = -1;
      sent   = 0;
    end else if (sent == answers[active].stall_after) begin
      idle = answers[active].stall_cycles;
    end else if (random.chance(target_plan[TARGET].pause_percent)) begin
      idle = 1 + random.below(3);
    end
  endfunction

  // ==========================================================================
  // Link timing
  // ==========================================================================

  always @(posedge clk) begin
    if (random == null) begin
      random = new(200 + TARGET);
    end

    if (!backplane) begin
      req_offered <= req_ready;
      cpl_offered <= cpl_ready;
      req_ready   <= offer_ready();
    end else begin
      cycle++;

      // The link outputs are undefined until the first core reset, so beats
      // offered before it are left on the link
      if (core_reset) begin
        reset_seen = 1'b1;
      end
      if (req_valid && req_offered && !core_reset && reset_seen) begin
        take_request();
      end
      if (cpl_valid && cpl_offered && !core_reset) begin
        answer_taken();
      end

      // Core reset drops answer
      if (core_reset) begin
        if (active >= 0) begin
          answers.delete(active);
        end
        active    = -1;
        sent      = 0;
        idle      = 0;
        cpl_valid <= 1'b0;
      end else if (!cpl_valid || cpl_offered) begin
        if (idle > 0) begin
          idle--;
          cpl_valid <= 1'b0;
        end else begin
          choose_answer();
          cpl_valid <= active >= 0;
          if (active >= 0) begin
            {cpl_addr, cpl_data, cpl_be, cpl_cmd, cpl_tag, cpl_last} <= answers[active].beats[sent];
          end
        end
      end
    end
    target_busy[TARGET] = answers.size();
  end

endmodule
