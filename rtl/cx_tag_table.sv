// ============================================================================
// cx_tag_table.sv : target tag owners, ages and retirement
// ============================================================================

module cx_tag_table #(
  parameter int DTT_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Tags held by the requesting entries, and tags available to each master
  input  logic [3:0][3:0]             request_entry,
  output logic [3:0]                  tag_held,
  output logic [3:0]                  tag_available,
  output logic [3:0]                  tag_ready,
  output logic [3:0]                  tag_grantable,
  output logic [3:0][DTT_ENTRIES-1:0] entry_tagged,

  // Tag of a delayed beat on its way to the port register
  input  logic [1:0]                  beat_master,
  input  logic [3:0]                  beat_entry,
  output logic [2:0]                  beat_tag,
  output logic                        beat_tag_found,
  output logic                        beat_tag_expired,
  input  logic                        recall,

  // Grant of a delayed request, which takes a tag or sends its own again
  input  logic                        allocate,
  input  logic                        resend,
  input  logic [1:0]                  grant_master,
  input  logic [3:0]                  grant_entry,

  // Delayed request taken by the target
  input  logic                        accept,
  input  logic [2:0]                  accept_tag,
  input  logic [31:0]                 accept_address,
  input  logic [3:0]                  accept_command,

  // Completion beat taken from the input buffer
  input  logic                        consume,
  input  logic [2:0]                  consume_tag,
  input  logic                        consume_last,
  input  logic                        consume_retry,
  output logic                        consume_outstanding,
  output logic                        consume_oldest,
  output logic [1:0]                  consume_master,
  output logic [3:0]                  consume_entry,
  output logic                        consume_expired,

  // Timeout ends
  input  logic                        drop,
  input  logic [2:0]                  drop_tag,
  input  logic                        retire_oldest,
  input  logic                        retire_expire,
  output logic                        retire_restart,

  // Requests timed across RETRY
  output logic [7:0]                  retry_timed,
  input  logic [7:0]                  retry_expired,
  output logic                        hold_valid,
  output logic                        hold_armed,
  output logic [1:0]                  hold_master,
  output logic [3:0]                  hold_entry,
  input  logic                        held_end,
  output logic [31:0]                 ended_address,
  output logic [3:0]                  ended_command,

  // Oldest outstanding request and retirement state
  output logic                        any_outstanding,
  output logic [2:0]                  oldest_tag,
  output logic [1:0]                  oldest_master,
  output logic [3:0]                  oldest_entry,
  output logic [31:0]                 oldest_address,
  output logic [3:0]                  oldest_command,
  output logic                        any_retired,
  output logic                        wait_counted
);

  typedef enum logic [1:0] {
    TAG_FREE        = 2'd0,
    TAG_OWNED       = 2'd1,
    TAG_OUTSTANDING = 2'd2,
    TAG_RETIRED     = 2'd3
  } tag_state_t;

  tag_state_t [7:0]            state;
  logic [7:0][1:0]             owner_master;
  logic [7:0][3:0]             owner_entry;
  logic [7:0]                  aged;
  logic [7:0]                  retired_at_reset;
  logic [27:0]                 older;
  logic [7:0][35:0]            request_record;
  logic [7:0]                  owned;
  logic [7:0]                  outstanding;
  logic [7:0]                  retired;
  logic [7:0]                  oldest;
  logic [7:0]                  discard_retired;
  logic [7:0]                  others_retired;
  logic [2:0]                  free_tag;
  logic [3:0]                  free_count;
  logic [3:0]                  holds_tag;
  logic [3:0][1:0]             others_tagless;
  logic [3:0][DTT_ENTRIES-1:0] tagged_now;
  logic [7:0]                  beat_match;
  logic [7:0]                  retried;
  logic [7:0]                  resent;
  logic [7:0]                  unsent;
  logic [7:0]                  stopping;
  logic [2:0]                  stop_tag;
  logic [2:0]                  hold_tag;
  logic [2:0]                  ended_tag;

  // Position of the pair i < j in the age order
  function automatic int pair(int i, int j);
    return i * 7 - (i * (i - 1)) / 2 + j - i - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      owned[i]       = state[i] == TAG_OWNED || state[i] == TAG_OUTSTANDING;
      outstanding[i] = state[i] == TAG_OUTSTANDING;
      retired[i]     = state[i] == TAG_RETIRED;
    end
  end

  // Lookups by owner
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tag_held[m] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (owned[i] && owner_master[i] == 2'(m) && owner_entry[i] == request_entry[m]) begin
          tag_held[m] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    beat_tag = 3'd0;
    for (int i = 0; i < 8; i++) begin
      beat_match[i] = owned[i] && owner_master[i] == beat_master && owner_entry[i] == beat_entry;
      if (beat_match[i]) begin
        beat_tag = beat_tag | 3'(i);
      end
    end
  end

  assign beat_tag_found   = |beat_match;
  assign beat_tag_expired = |(beat_match & retry_expired);

  // Lowest free tag
  always_comb begin
    free_tag = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (state[i] == TAG_FREE) begin
        free_tag = 3'(i);
      end
    end
  end

  // Each master keeps a tag: a master may take a free tag only while every
  // other master that holds none would still find one free
  always_comb begin
    free_count = 4'd0;
    holds_tag  = 4'd0;
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + {3'd0, state[i] == TAG_FREE};
      if (owned[i]) begin
        holds_tag[owner_master[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      others_tagless[m] = 2'd0;
      for (int n = 0; n < 4; n++) begin
        if (n != m && !holds_tag[n]) begin
          others_tagless[m] = others_tagless[m] + 2'd1;
        end
      end
      tag_available[m] = free_count > {2'd0, others_tagless[m]};
    end
  end

  // Entries that hold a tag
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < DTT_ENTRIES; e++) begin
        tagged_now[m][e] = 1'b0;
        for (int i = 0; i < 8; i++) begin
          if (owned[i] && owner_master[i] == 2'(m) && owner_entry[i] == 4'(e)) begin
            tagged_now[m][e] = 1'b1;
          end
        end
      end
    end
  end

  // Levels for the front ends and the arbiter. Only a tag given out or a tag
  // retired can make a tag unavailable, so the arbiter's copy is cleared for
  // the cycle after either and is never stale when set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ready     <= '0;
      tag_grantable <= '0;
      entry_tagged  <= '0;
    end else begin
      tag_ready     <= tag_available;
      tag_grantable <= tag_available & {4{~allocate & ~retire_oldest}};
      entry_tagged  <= tagged_now;
    end
  end

  // Oldest outstanding tag, older holding one bit for each pair i < j
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      oldest[i] = outstanding[i];
      for (int j = 0; j < i; j++) begin
        if (outstanding[j] && older[pair(j, i)]) begin
          oldest[i] = 1'b0;
        end
      end
      for (int j = i + 1; j < 8; j++) begin
        if (outstanding[j] && !older[pair(i, j)]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_tag = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (oldest[i]) begin
        oldest_tag = oldest_tag | 3'(i);
      end
    end
  end

  assign any_outstanding = |outstanding;
  assign oldest_master   = owner_master[oldest_tag];
  assign oldest_entry    = owner_entry[oldest_tag];
  assign oldest_address  = request_record[oldest_tag][35:4];
  assign oldest_command  = request_record[oldest_tag][3:0];
  assign any_retired     = |retired;

  // A tag wait counts once some unavailable tag is not one retired at reset
  always_comb begin
    wait_counted = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (state[i] != TAG_FREE && !retired_at_reset[i]) begin
        wait_counted = 1'b1;
      end
    end
  end

  // Completion routing
  assign consume_outstanding = outstanding[consume_tag];
  assign consume_oldest      = oldest[consume_tag];
  assign consume_master      = owner_master[consume_tag];
  assign consume_entry       = owner_entry[consume_tag];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      discard_retired[i] = consume && consume_tag == 3'(i) && retired[i];
      others_retired[i]  = |(retired & ~(8'd1 << i));
    end
  end

  // A RETRY that finds the request's time expired ends it
  assign consume_expired = consume && consume_last && consume_retry && outstanding[consume_tag]
                         && retry_expired[consume_tag];

  // A retirement or a discarded beat with no other tag retired restarts the common period
  assign retire_restart = (retire_oldest && !any_retired) || |(discard_retired & ~others_retired & {8{!consume_last}});

  // Tag states. A tag retired by a core reset starts unaged, so it stays
  // retired for two periods of the retirement timer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= {8{TAG_RETIRED}};
      aged             <= '0;
      retired_at_reset <= '1;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (allocate && free_tag == 3'(i)) begin
          state[i] <= TAG_OWNED;
        end else if (accept && accept_tag == 3'(i)) begin
          state[i] <= TAG_OUTSTANDING;
        end else if (consume && consume_tag == 3'(i) && consume_last && outstanding[i]) begin
          state[i] <= consume_retry && !retry_expired[i] ? TAG_OWNED : TAG_FREE;
        end else if (held_end && hold_tag == 3'(i)) begin
          state[i] <= TAG_FREE;
        end else if (discard_retired[i] && consume_last) begin
          state[i]            <= TAG_FREE;
          retired_at_reset[i] <= 1'b0;
        end else if (discard_retired[i]) begin
          aged[i] <= !others_retired[i];
        end else if (drop && drop_tag == 3'(i) && state[i] == TAG_OWNED) begin
          state[i] <= TAG_FREE;
        end else if (retire_oldest && oldest[i]) begin
          state[i] <= TAG_RETIRED;
          aged[i]  <= !any_retired;
        end else if (retire_expire && retired[i] && aged[i]) begin
          state[i]            <= TAG_FREE;
          retired_at_reset[i] <= 1'b0;
        end else if (retire_expire && retired[i]) begin
          aged[i] <= 1'b1;
        end
      end
    end
  end

  // Owners
  always_ff @(posedge clk) begin
    if (allocate) begin
      owner_master[free_tag] <= grant_master;
      owner_entry[free_tag]  <= grant_entry;
    end
  end

  // ==========================================================================
  // Requests timed across RETRY
  // ==========================================================================

  // Timed from the first take at the target until the tag leaves its owner.
  // The level falls one cycle after the tag leaves, straight from its
  // register, so the monitor's count clears one cycle late. A new owner
  // cannot meet the stale expiry: it holds the tag at the earliest in that
  // cycle, unretried, and its request is not yet taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_timed <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (accept && accept_tag == 3'(i)) begin
          retry_timed[i] <= 1'b1;
        end else if (!owned[i]) begin
          retry_timed[i] <= 1'b0;
        end
      end
    end
  end

  // An owned tag is retried while its request waits to be sent again after
  // a RETRY, or after it was stopped at the port once its time ran out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retried <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (consume && consume_tag == 3'(i) && consume_last && outstanding[i] && consume_retry) begin
          retried[i] <= 1'b1;
        end else if (recall && beat_match[i]) begin
          retried[i] <= 1'b1;
        end else if (resent[i] || (allocate && free_tag == 3'(i))) begin
          retried[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      resent[i]   = resend && state[i] == TAG_OWNED && retried[i] && owner_master[i] == grant_master
                  && owner_entry[i] == grant_entry;
      unsent[i]   = state[i] == TAG_OWNED && retried[i] && !resent[i];
      stopping[i] = unsent[i] && retry_expired[i];
    end
  end

  always_comb begin
    stop_tag = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (stopping[i]) begin
        stop_tag = 3'(i);
      end
    end
  end

  // An expired request that waits to be sent again is held first, which
  // stops its master's delayed grants at this target. Only a grant registered
  // with the hold can still take it, and that grant shows in the first held
  // cycle. A hold that outlives that cycle is armed, and the request is ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_armed <= 1'b0;
    end else if (held_end) begin
      hold_valid <= 1'b0;
      hold_armed <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= hold_armed | unsent[hold_tag];
      hold_armed <= hold_armed | unsent[hold_tag];
    end else begin
      hold_valid <= |stopping;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_tag    <= stop_tag;
      hold_master <= owner_master[stop_tag];
      hold_entry  <= owner_entry[stop_tag];
    end
  end

  // Address and command of the request ended, held or answered RETRY
  assign ended_tag     = hold_armed ? hold_tag : consume_tag;
  assign ended_address = request_record[ended_tag][35:4];
  assign ended_command = request_record[ended_tag][3:0];

  // Age order, the taken request becoming the youngest
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          if (3'(j) == accept_tag) begin
            older[pair(i, j)] <= 1'b1;
          end
          if (3'(i) == accept_tag) begin
            older[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Request address and command, for the error capture
  for (genvar i = 0; i < 8; i++) begin : g_record
    cx_gated_register #(
      .WIDTH (36)
    ) u_record (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (accept && accept_tag == 3'(i)),
      .d         ({accept_address, accept_command}),
      .q         (request_record[i])
    );
  end

endmodule
