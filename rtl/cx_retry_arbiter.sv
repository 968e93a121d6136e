// ============================================================================
// cx_retry_arbiter.sv : priority, round-robin and fairness arbiter
// ============================================================================

module cx_retry_arbiter #(
  parameter int DTT_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bp_edge,

  // Configuration
  input  logic [3:0][1:0]             priority_level,
  input  logic [3:0][7:0]             fairness_limit,
  input  logic [3:0]                  burst_cap,

  // Requests of the four front ends for this target
  input  logic [3:0]                  request,
  input  logic [3:0]                  request_delayed,
  input  logic [3:0][3:0]             request_entry,
  input  logic [3:0]                  release_grant,

  // Entries that hold a target tag, tags available to each master, and
  // ERRORs still on their way
  input  logic [3:0][DTT_ENTRIES-1:0] entry_tagged,
  input  logic [3:0]                  tag_grantable,
  input  logic [3:0]                  error_owed,

  // Grant
  output logic [3:0]                  grant,
  output logic                        grant_start,
  output logic                        grant_delayed,
  output logic [3:0]                  grant_entry,
  output logic                        grant_tag_held
);

  logic [3:0]      tag_held;
  logic [3:0]      eligible;
  logic            decide;
  logic [1:0]      last_master;
  logic [3:0]      last_onehot;
  logic [3:0]      cap_count;
  logic            capped;
  logic [3:0]      candidates;
  logic [3:0][7:0] fairness_count;
  logic [3:0]      expired;
  logic [3:0]      expired_candidates;
  logic            forced;
  logic [3:0]      higher_active;
  logic            repeated;
  logic            round_decision;

  logic [3:0][3:0] round_mask;
  logic [3:0]      slot_pending;
  logic [3:0][3:0] level_candidates;
  logic [3:0][3:0] level_requests;
  logic [3:0]      level_active;
  logic [3:0]      lower_active;
  logic [3:0]      in_round;
  logic [3:0]      reach;
  logic [3:0]      pass;
  logic [3:0]      serve;
  logic [3:0]      round_pool;
  logic            searching;

  logic [3:0]      pool;
  logic [3:0]      winner;
  logic [1:0]      winner_index;

  // Requests that may take part. A delayed request needs a tag held by its
  // entry, or one available to its master by the registered level that its
  // front end also sees, so that no grant meets a withdrawal. It also waits
  // while an ERROR from this target is on its way to its master.
  // Tags are looked up in the registered level of the target, one cycle
  // late, which keeps the tag table off this path. The level is stale only in
  // the cycle after a tag leaves its entry, and then an ERROR is owed to that
  // master, which holds its delayed requests back.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tag_held[m] = entry_tagged[m][request_entry[m]];
    end
  end

  assign eligible = request & (~request_delayed | ~error_owed & (tag_held | tag_grantable));
  assign decide   = ~|grant | |(grant & release_grant);

  // Burst cap on consecutive grants
  always_comb begin
    last_onehot              = '0;
    last_onehot[last_master] = 1'b1;
  end

  assign capped     = burst_cap != 4'd0 && cap_count >= burst_cap && |(eligible & ~last_onehot);
  assign candidates = capped ? eligible & ~last_onehot : eligible;

  // Fairness expiry, a limit of 0 acting as 1
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      expired[m] = fairness_count[m] != 8'd0 && fairness_count[m] >= fairness_limit[m];
    end
  end

  assign expired_candidates = candidates & expired;
  assign forced             = |expired_candidates;

  // Priority rounds, descending from the highest requesting level
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int m = 0; m < 4; m++) begin
        level_requests[level][m]   = eligible[m] && priority_level[m] == 2'(level);
        level_candidates[level][m] = candidates[m] && priority_level[m] == 2'(level);
      end
      level_active[level] = |level_candidates[level];
      in_round[level]     = |(round_mask[level] & level_candidates[level]);
    end
  end

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      lower_active[level]  = |(level_active & 4'((1 << level) - 1));
      higher_active[level] = |(level_active & ~4'((2 << level) - 1));
    end
  end

  // Repeat request. The master whose grant is released now and that
  // requests here again is granted again, unless the cap is 0, it has
  // reached the cap, a timer has expired or a higher level requests.
  assign repeated       = |(grant & release_grant & candidates) & burst_cap != 4'd0 & ~forced
                        & ~higher_active[priority_level[last_master]];
  assign round_decision = ~forced & ~repeated;

  always_comb begin
    searching  = 1'b1;
    round_pool = '0;
    for (int level = 3; level >= 0; level--) begin
      reach[level] = searching & level_active[level];
      pass[level]  = reach[level] & ~in_round[level] & slot_pending[level] & lower_active[level];
      serve[level] = reach[level] & ~pass[level];
      searching    = searching & ~serve[level];
      if (serve[level]) begin
        round_pool = in_round[level] ? round_mask[level] & level_candidates[level] : level_candidates[level];
      end
    end
  end

  // One pick from the last master onwards
  assign pool = forced ? expired_candidates : repeated ? last_onehot : round_pool;

  cx_round_robin u_pick (
    .request (pool),
    .last    (last_master),
    .grant   (winner),
    .winner  (winner_index)
  );

  // Grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant       <= '0;
      grant_start <= 1'b0;
    end else begin
      grant_start <= decide & |candidates;
      if (decide) begin
        grant <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && |candidates) begin
      grant_delayed  <= request_delayed[winner_index];
      grant_entry    <= request_entry[winner_index];
      grant_tag_held <= tag_held[winner_index];
    end
  end

  // Last master, consecutive grants and rounds. Only a round decision starts
  // a round, and every grant to a lower level uses the slot of the levels
  // above it, so that a capped or forced grant is not followed by the slot.
  // A master left out by the cap still joins the round that starts then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_master  <= 2'd3;
      cap_count    <= 4'd0;
      round_mask   <= '0;
      slot_pending <= '0;
    end else if (decide && |candidates) begin
      last_master <= winner_index;

      if (winner_index != last_master) begin
        cap_count <= 4'd1;
      end else if (cap_count != 4'hF) begin
        cap_count <= cap_count + 4'd1;
      end

      for (int level = 0; level < 4; level++) begin
        if (2'(level) > priority_level[winner_index]) begin
          slot_pending[level] <= 1'b0;
        end
        if (serve[level] && !in_round[level] && round_decision) begin
          round_mask[level]   <= level_requests[level] & ~winner;
          slot_pending[level] <= level != 0;
        end else begin
          round_mask[level] <= round_mask[level] & ~winner;
        end
      end
    end
  end

  // Fairness timers count backplane cycles of waiting. A master's own grant
  // restarts its timer, so the master released at a decision never arrives
  // there expired. The timer of a master just picked is cleared one cycle
  // later by its grant, which keeps the pick off this path. No decision
  // falls in that cycle, because no grant is released in the cycle after it
  // starts (no_release_after_grant below).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fairness_count <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (!eligible[m] || grant[m]) begin
          fairness_count[m] <= 8'd0;
        end else if (bp_edge && fairness_count[m] != 8'hFF) begin
          fairness_count[m] <= fairness_count[m] + 8'd1;
        end
      end
    end
  end

  // Registered requests reach a registered grant in one core cycle
  // verilator lint_off SYNCASYNCNET
  request_to_grant : assert property (
    @(posedge clk) disable iff (!rst_n)
    (decide && |eligible) |=> (grant_start && $onehot(grant) && |(grant & $past(eligible)))
  );

  // The tag level is cleared for the cycle after a tag is given, which
  // covers the next decision only while no grant is released in that cycle
  no_release_after_grant : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(grant_start && |(grant & release_grant))
  );
  // verilator lint_on SYNCASYNCNET

endmodule
