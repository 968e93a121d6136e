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
  logic            higher_active;
  logic            repeated;
  logic            round_decision;

  logic [3:0][3:0] round_mask;
  logic [3:0]      slot_pending;
  logic [3:0][3:0] level_candidates;
  logic [3:0][3:0] level_requests;
  logic [3:0]      level_active;
  logic [3:0]      lower_active;
  logic [3:0]      in_round;
  logic [3:0]      pass;
  logic [3:0]      serve;

  logic [3:0][3:0] nearer;
  logic [3:0]      expired_winner;
  logic [3:0][3:0] level_winner;
  logic [3:0][3:0] in_round_winner;
  logic [3:0]      round_winner;
  logic [3:0]      winner;
  logic [1:0]      winner_index;
  logic            winner_delayed;
  logic [3:0]      winner_entry;
  logic            winner_tag_held;
  logic [1:0]      winner_level;

  // Nearest member of a pool after the last master, the last master itself
  // coming last
  function automatic logic [3:0] pick(logic [3:0] pool, logic [3:0][3:0] ahead);
    for (int m = 0; m < 4; m++) begin
      pick[m] = pool[m] & ~|(pool & ahead[m]);
    end
  endfunction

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

  // Lower levels are summed over the candidates rather than over the level
  // sums, which saves two gates on the decision path
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      lower_active[level] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        lower_active[level] = lower_active[level] | candidates[m] & (priority_level[m] < 2'(level));
      end
    end
  end

  // Candidates above the level of the last master
  always_comb begin
    higher_active = 1'b0;
    for (int m = 0; m < 4; m++) begin
      higher_active = higher_active | candidates[m] & (priority_level[m] > priority_level[last_master]);
    end
  end

  // Repeat request. The master whose grant is released now and that
  // requests here again is granted again, unless the cap is 0, it has
  // reached the cap, a timer has expired or a higher level requests.
  assign repeated       = |(grant & release_grant & candidates) & burst_cap != 4'd0 & ~forced
                        & ~higher_active;
  assign round_decision = ~forced & ~repeated;

  // An active level passes when its round is over, its slot is pending and a
  // lower level requests. The highest active level that does not pass is
  // served.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      pass[level] = level_active[level] & ~in_round[level] & slot_pending[level] & lower_active[level];
    end
    for (int level = 0; level < 4; level++) begin
      serve[level] = level_active[level] & ~pass[level];
      for (int above = level + 1; above < 4; above++) begin
        serve[level] = serve[level] & (~level_active[above] | pass[above]);
      end
    end
  end

  // Picks from the last master onwards. Every pool is picked at once and the
  // winner is selected afterwards, so that no pick waits for the decision.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int other = 0; other < 4; other++) begin
        nearer[m][other] = 2'(other) - last_master - 2'd1 < 2'(m) - last_master - 2'd1;
      end
    end
  end

  always_comb begin
    expired_winner = pick(expired_candidates, nearer);
    for (int level = 0; level < 4; level++) begin
      level_winner[level]    = pick(level_candidates[level], nearer);
      in_round_winner[level] = pick(round_mask[level] & level_candidates[level], nearer);
    end
  end

  always_comb begin
    round_winner = '0;
    for (int level = 0; level < 4; level++) begin
      if (serve[level]) begin
        round_winner = round_winner | (in_round[level] ? in_round_winner[level] : level_winner[level]);
      end
    end
  end

  assign winner       = forced ? expired_winner : repeated ? last_onehot : round_winner;
  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};

  // Winner's request, selected by the one-hot winner
  always_comb begin
    winner_delayed  = 1'b0;
    winner_entry    = '0;
    winner_tag_held = 1'b0;
    winner_level    = '0;
    for (int m = 0; m < 4; m++) begin
      if (winner[m]) begin
        winner_delayed  = winner_delayed | request_delayed[m];
        winner_entry    = winner_entry | request_entry[m];
        winner_tag_held = winner_tag_held | tag_held[m];
        winner_level    = winner_level | priority_level[m];
      end
    end
  end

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
      grant_delayed  <= winner_delayed;
      grant_entry    <= winner_entry;
      grant_tag_held <= winner_tag_held;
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

      if (!winner[last_master]) begin
        cap_count <= 4'd1;
      end else if (cap_count != 4'hF) begin
        cap_count <= cap_count + 4'd1;
      end

      for (int level = 0; level < 4; level++) begin
        if (2'(level) > winner_level) begin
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
