// ============================================================================
// tag_table_miter.sv : tag table against an edited copy
// ============================================================================

module tag_table_miter (
  input logic              clk,
  input logic              rst_n,
  input logic              test_mode,
  input logic [3:0][3:0]   request_entry,
  input logic [1:0]        beat_master,
  input logic [3:0]        beat_entry,
  input logic              recall,
  input logic              allocate,
  input logic              resend,
  input logic [1:0]        grant_master,
  input logic [3:0]        grant_entry,
  input logic              accept,
  input logic [2:0]        accept_tag,
  input logic [31:0]       accept_address,
  input logic [3:0]        accept_command,
  input logic              consume,
  input logic [2:0]        consume_tag,
  input logic              consume_last,
  input logic              consume_retry,
  input logic              drop,
  input logic [2:0]        drop_tag,
  input logic              retire_oldest,
  input logic              retire_expire,
  input logic [7:0]        retry_expired,
  input logic              held_end
);

  localparam int DTT_ENTRIES = 4;
  localparam logic [1:0] OWNED = 2'd1;

  logic       started = 1'b0;
  logic       answer_open;
  logic [2:0] answer_tag;

  cx_tag_table #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) original (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .request_entry  (request_entry),
    .beat_master    (beat_master),
    .beat_entry     (beat_entry),
    .recall         (recall),
    .allocate       (allocate),
    .resend         (resend),
    .grant_master   (grant_master),
    .grant_entry    (grant_entry),
    .accept         (accept),
    .accept_tag     (accept_tag),
    .accept_address (accept_address),
    .accept_command (accept_command),
    .consume        (consume),
    .consume_tag    (consume_tag),
    .consume_last   (consume_last),
    .consume_retry  (consume_retry),
    .drop           (drop),
    .drop_tag       (drop_tag),
    .retire_oldest  (retire_oldest),
    .retire_expire  (retire_expire),
    .retry_expired  (retry_expired),
    .held_end       (held_end)
  );

  cx_tag_table_mutant #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .request_entry  (request_entry),
    .beat_master    (beat_master),
    .beat_entry     (beat_entry),
    .recall         (recall),
    .allocate       (allocate),
    .resend         (resend),
    .grant_master   (grant_master),
    .grant_entry    (grant_entry),
    .accept         (accept),
    .accept_tag     (accept_tag),
    .accept_address (accept_address),
    .accept_command (accept_command),
    .consume        (consume),
    .consume_tag    (consume_tag),
    .consume_last   (consume_last),
    .consume_retry  (consume_retry),
    .drop           (drop),
    .drop_tag       (drop_tag),
    .retire_oldest  (retire_oldest),
    .retire_expire  (retire_expire),
    .retry_expired  (retry_expired),
    .held_end       (held_end)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both copies leave reset with the same power-up values in their registers
  // without reset, as one table would
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (original.owner_master == mutant.owner_master);
      assume (original.owner_entry == mutant.owner_entry);
      assume (original.older == mutant.older);
      assume (original.hold_tag == mutant.hold_tag);
      assume (original.hold_master == mutant.hold_master);
      assume (original.hold_entry == mutant.hold_entry);
      assume (original.request_record == mutant.request_record);
    end
  end

  // ==========================================================================
  // Target back end
  // ==========================================================================

  // Open answer: the tag of a completion whose beat without last was taken
  // last, cleared by its beat with last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_open <= 1'b0;
    end else if (consume) begin
      answer_open <= !consume_last;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      answer_tag <= consume_tag;
    end
  end

  // A target answers each request with one whole completion and never
  // interleaves two completions (interface specification, sections 4.5 and
  // 4.6). A grant takes a tag only while one is available to its master,
  // and the target takes a delayed request only as the block presents it,
  // with the tag that it holds (section 4.6).
  always_comb begin
    if (consume && answer_open) begin
      assume (consume_tag == answer_tag);
    end
    if (allocate) begin
      assume (original.tag_available[grant_master]);
    end
    if (accept) begin
      assume (original.state[accept_tag] == OWNED);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // cx_target_back reads wait_counted only with a master that finds no tag
  // available (tag_waiting), so it is compared in those cycles alone
  always_comb begin
    assert (original.tag_held == mutant.tag_held);
    assert (original.tag_available == mutant.tag_available);
    assert (original.tag_ready == mutant.tag_ready);
    assert (original.tag_grantable == mutant.tag_grantable);
    assert (original.entry_tagged == mutant.entry_tagged);
    assert (original.beat_tag == mutant.beat_tag);
    assert (original.beat_tag_found == mutant.beat_tag_found);
    assert (original.beat_tag_expired == mutant.beat_tag_expired);
    assert (original.consume_outstanding == mutant.consume_outstanding);
    assert (original.consume_oldest == mutant.consume_oldest);
    assert (original.consume_master == mutant.consume_master);
    assert (original.consume_entry == mutant.consume_entry);
    assert (original.consume_expired == mutant.consume_expired);
    assert (original.retire_restart == mutant.retire_restart);
    assert (original.retry_timed == mutant.retry_timed);
    assert (original.hold_valid == mutant.hold_valid);
    assert (original.hold_armed == mutant.hold_armed);
    assert (original.hold_master == mutant.hold_master);
    assert (original.hold_entry == mutant.hold_entry);
    assert (original.ended_address == mutant.ended_address);
    assert (original.ended_command == mutant.ended_command);
    assert (original.any_outstanding == mutant.any_outstanding);
    assert (original.oldest_tag == mutant.oldest_tag);
    assert (original.oldest_master == mutant.oldest_master);
    assert (original.oldest_entry == mutant.oldest_entry);
    assert (original.oldest_address == mutant.oldest_address);
    assert (original.oldest_command == mutant.oldest_command);
    assert (original.any_retired == mutant.any_retired);
    if (!(&original.tag_available)) begin
      assert (original.wait_counted == mutant.wait_counted);
    end
  end

  // ==========================================================================
  // Cover
  // ==========================================================================

  // The copy keeps the reset flag of a tag that is given out, while some
  // master finds no tag available
  always_comb begin
    cover (|((original.retired_at_reset ^ mutant.retired_at_reset) & original.owned)
           && !(&original.tag_available));
  end

endmodule
