// ============================================================================
// cx_target_back.sv : target port, tags and timeouts
// ============================================================================

module cx_target_back #(
  parameter int TARGET      = 0,
  parameter int DTT_ENTRIES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        bp_edge,
  input  logic                        ports_open,
  input  logic [15:0]                 timeout_limit,

  // East request link
  output logic                        tgt_req_valid,
  input  logic                        tgt_req_ready,
  output logic [31:0]                 tgt_req_addr,
  output logic [63:0]                 tgt_req_data,
  output logic [7:0]                  tgt_req_be,
  output logic [3:0]                  tgt_req_cmd,
  output logic [2:0]                  tgt_req_tag,
  output logic                        tgt_req_last,

  // East completion link
  input  logic                        tgt_cpl_valid,
  output logic                        tgt_cpl_ready,
  input  logic [63:0]                 tgt_cpl_data,
  input  logic [3:0]                  tgt_cpl_cmd,
  input  logic [2:0]                  tgt_cpl_tag,
  input  logic                        tgt_cpl_last,

  // Beat selected by the request crossbar
  input  logic                        beat_valid,
  input  logic [1:0]                  beat_master,
  input  logic [31:0]                 beat_addr,
  input  logic [63:0]                 beat_data,
  input  logic [7:0]                  beat_be,
  input  logic [3:0]                  beat_cmd,
  input  logic [2:0]                  beat_tag,
  input  logic                        beat_last,
  input  logic                        beat_delayed,
  input  logic [3:0]                  beat_entry,
  output logic                        xbar_take,
  output logic [3:0]                  xbar_abort,

  // Dispatch of the front end that presents next
  input  logic                        issue_valid,
  input  logic [1:0]                  issue_master,
  input  logic                        issue_delayed,
  input  logic [3:0]                  issue_entry,

  // Arbitration
  input  logic [3:0]                  request_delayed,
  input  logic [3:0][3:0]             request_entry,
  input  logic [3:0][31:0]            request_addr,
  input  logic [3:0][3:0]             request_cmd,
  input  logic [3:0]                  grant,
  input  logic                        grant_start,
  input  logic                        grant_delayed,
  input  logic [3:0]                  grant_entry,
  input  logic                        grant_tag_held,
  output logic [3:0]                  tag_grantable,
  output logic [3:0]                  error_owed,

  // Tags shown to the front ends
  output logic [3:0]                  tag_ready,
  output logic [3:0][DTT_ENTRIES-1:0] entry_tagged,

  // Completion beat towards the completion crossbar
  output logic                        lookup_valid,
  output logic [1:0]                  lookup_master,
  output logic [3:0]                  lookup_entry,
  output logic [3:0]                  lookup_status,
  output logic [63:0]                 lookup_data,
  output logic                        lookup_last,
  input  logic                        lookup_taken,

  // Error capture
  output logic                        error_valid,
  output cx_pkg::error_t              error_record
);

  import cx_pkg::*;

  function automatic logic [1:0] lowest_master(logic [3:0] masters);
    lowest_master = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (masters[m]) begin
        lowest_master = 2'(m);
      end
    end
  endfunction

  // Monitor ends and tag state
  logic        wait_counted;
  logic        any_outstanding;
  logic [2:0]  oldest_tag;
  logic [1:0]  oldest_master;
  logic [3:0]  oldest_entry;
  logic [31:0] oldest_address;
  logic [3:0]  oldest_command;
  logic        any_retired;
  logic        retire_restart;
  logic        retire_expire;
  logic        request_timeout;
  logic        tag_timeout;
  logic        completion_timeout;
  logic        delayed_end;
  logic        closing_delayed_end;
  logic        allocate;
  logic        resend;
  logic [3:0]  tag_available;
  logic [1:0]  waiter_master;

  // Requests timed across RETRY
  logic [7:0]  retry_timed;
  logic [7:0]  retry_expired;
  logic        hold_valid;
  logic        hold_armed;
  logic [1:0]  hold_master;
  logic [3:0]  hold_entry;
  logic        held_end;
  logic        answer_end;
  logic [31:0] ended_address;
  logic [3:0]  ended_command;

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic        out_valid;
  logic [31:0] out_addr;
  logic [63:0] out_data;
  logic [7:0]  out_be;
  logic [3:0]  out_cmd;
  logic [2:0]  out_tag;
  logic        out_last;
  logic [1:0]  out_master;
  logic        out_delayed;
  logic [3:0]  out_entry;
  logic        out_closing;
  logic        ready_sampled;

  logic [1:0]  offer_master;
  logic [3:0]  offer_entry;
  logic        offer_delayed;
  logic        accepted;
  logic        beat_load;
  logic [2:0]  owned_tag;
  logic        owned_tag_found;
  logic        owned_tag_expired;
  logic        recall;
  logic        stream_open;
  logic [31:0] burst_address;
  logic        in_burst;
  logic        in_burst_after;
  logic        take_block;
  logic        closing_owed;
  logic        closing_reset;
  logic        closing_look;
  logic        closing_load;
  logic        swallow;

  logic [1:0]  holder;
  logic        request_stall;
  logic        burst_stall;
  logic        stall_end;
  logic        burst_end;
  logic        posted_end;
  logic        closing_end;

  // Master, entry and kind of the beat on offer, held on this side of the
  // die. The front end that presents next shows its dispatch one cycle
  // before its beat register loads, and no other front end presents here
  // until that beat has left, so these hold the crossbar's fields whenever
  // a beat is offered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_master  <= 2'd0;
      offer_entry   <= 4'd0;
      offer_delayed <= 1'b0;
    end else if (issue_valid) begin
      offer_master  <= issue_master;
      offer_entry   <= issue_entry;
      offer_delayed <= issue_delayed;
    end
  end

  // An owed closing beat waits on the link register for the first beat of
  // the next transaction. While it is owed and not presented, backplane edges
  // alternate between offering a take, so that a granted front end can read
  // its first beat, and looking for that beat without a take. A take then
  // never depends on a beat arriving in the same cycle.
  assign xbar_take    = bp_edge & ports_open
                      & (swallow | ~take_block & (out_valid ? ready_sampled : ~(closing_owed & closing_look)));
  assign accepted     = bp_edge & out_valid & ready_sampled;
  assign beat_load    = xbar_take & beat_valid & ~swallow;
  assign closing_load = bp_edge & ports_open & ~take_block & ~swallow & closing_owed & closing_look & ~out_valid
                      & beat_valid;

  assign in_burst_after = accepted ? ~out_last : in_burst;

  // A retried request whose time ran out on its way to the port is taken
  // from the crossbar but not presented, and is ended like one still waiting
  assign recall = beat_load & offer_delayed & owned_tag_expired;

  always_comb begin
    holder = 2'd0;
    for (int m = 0; m < 4; m++) begin
      if (grant[m]) begin
        holder = holder | 2'(m);
      end
    end
  end

  // Counted request waits. Only a burst whose first beat has reached the port
  // waits for its master, since a first beat waits only inside the block.
  assign request_stall = out_valid & ~ready_sampled;
  assign burst_stall   = |grant & ~grant_delayed & stream_open & ~take_block
                       & (~out_valid | ready_sampled) & ~beat_valid;

  // The front end of an ended burst drops its remaining beats on the abort
  assign stall_end   = request_timeout & request_stall;
  assign burst_end   = request_timeout & ~request_stall;
  assign posted_end  = stall_end & ~out_delayed & ~out_closing;
  assign closing_end = stall_end & out_closing;

  always_ff @(posedge clk) begin
    ready_sampled <= tgt_req_ready;
  end

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!ports_open) begin
      out_valid <= 1'b0;
    end else if (bp_edge) begin
      if (stall_end) begin
        out_valid <= 1'b0;
      end else if (closing_load || (beat_load && !recall)) begin
        out_valid <= 1'b1;
      end else if (accepted) begin
        out_valid <= 1'b0;
      end
    end
  end

  // A closing beat keeps the cut burst's command, tag and master. The one
  // owed after a core reset takes the address of the request that follows.
  always_ff @(posedge clk) begin
    if (posted_end || (burst_end && in_burst_after)) begin
      out_data    <= 64'd0;
      out_be      <= 8'd0;
      out_last    <= 1'b1;
      out_delayed <= 1'b0;
      out_closing <= 1'b1;
      if (burst_end) begin
        out_addr <= out_addr + 32'd8;
      end
    end else if (closing_load && closing_reset) begin
      out_addr    <= beat_addr;
      out_data    <= 64'd0;
      out_be      <= 8'd0;
      out_cmd     <= CMD_MEM_WRITE;
      out_tag     <= 3'd0;
      out_last    <= 1'b1;
      out_delayed <= 1'b0;
      out_closing <= 1'b1;
    end else if (beat_load) begin
      out_addr    <= beat_addr;
      out_data    <= beat_data;
      out_be      <= beat_be;
      out_cmd     <= beat_cmd;
      out_tag     <= offer_delayed ? owned_tag : beat_tag;
      out_last    <= beat_last;
      out_master  <= offer_master;
      out_delayed <= offer_delayed;
      out_entry   <= offer_entry;
      out_closing <= 1'b0;
    end
  end

  assign tgt_req_valid = out_valid;
  assign tgt_req_addr  = out_addr;
  assign tgt_req_data  = out_data;
  assign tgt_req_be    = out_be;
  assign tgt_req_cmd   = out_cmd;
  assign tgt_req_tag   = out_tag;
  assign tgt_req_last  = out_last;

  // First address of the burst on the port
  always_ff @(posedge clk) begin
    if (beat_load && !stream_open) begin
      burst_address <= beat_addr;
    end
  end

  // Burst, closing and discard state. A burst may have been cut by the core
  // reset, so every target is owed a closing beat after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open   <= 1'b0;
      in_burst      <= 1'b0;
      take_block    <= 1'b0;
      closing_owed  <= 1'b1;
      closing_reset <= 1'b1;
      closing_look  <= 1'b1;
      swallow       <= 1'b0;
      xbar_abort    <= '0;
    end else begin
      xbar_abort <= '0;

      if (bp_edge) begin
        take_block   <= request_timeout | (swallow & beat_valid & ~offer_delayed);
        swallow      <= closing_end;
        closing_look <= ~(ports_open & ~take_block & ~swallow & closing_owed & closing_look & ~out_valid
                          & ~beat_valid);

        if ((posted_end && in_burst) || (burst_end && in_burst_after)) begin
          closing_owed <= 1'b1;
        end else if (accepted && out_closing) begin
          closing_owed  <= 1'b0;
          closing_reset <= 1'b0;
        end

        if (request_timeout) begin
          stream_open <= 1'b0;
        end else if (beat_load) begin
          stream_open <= ~beat_last;
        end

        if (stall_end) begin
          in_burst <= in_burst & ~out_delayed;
        end else begin
          in_burst <= in_burst_after;
        end

        if (posted_end) begin
          xbar_abort[out_master] <= 1'b1;
        end
        if (burst_end) begin
          xbar_abort[holder] <= 1'b1;
        end

        // The first beat waiting behind a timed-out closing beat is taken and
        // dropped, and a posted burst is aborted as if that beat had stalled
        if (swallow && beat_valid && !offer_delayed) begin
          xbar_abort[offer_master] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion side
  // ==========================================================================

  logic        buffer_valid;
  logic [71:0] buffer_beat;
  logic        buffer_take;
  logic [2:0]  buffer_tag;
  logic [3:0]  buffer_status;
  logic [63:0] buffer_data;
  logic        buffer_last;
  logic        lookup_free;
  logic        lookup_injected;
  logic        inject_load;
  logic [1:0]  inject_master;
  logic        routed;
  logic [3:0]  error_sent;

  logic        consume_outstanding;
  logic        consume_oldest;
  logic [1:0]  consume_master;
  logic [3:0]  consume_entry;
  logic        consume_expired;

  logic [3:0]       inject_pending;
  logic [3:0][3:0]  inject_entry;
  logic [3:0]       wanted_set;
  logic [3:0]       tag_wanted;
  logic [3:0][3:0]  wanted_entry;
  logic [3:0][35:0] wanted_record;
  logic [3:0]       tag_waiters;
  logic [3:0]       tag_held;
  logic [3:0]       tag_held_level;
  logic [3:0]       tag_request_here;
  logic [3:0]       tag_ended;

  cx_link_buffer #(
    .WIDTH (72)
  ) u_completion_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .bp_edge    (bp_edge),
    .ports_open (ports_open),
    .in_valid   (tgt_cpl_valid),
    .in_ready   (tgt_cpl_ready),
    .in_data    ({tgt_cpl_tag, tgt_cpl_cmd, tgt_cpl_data, tgt_cpl_last}),
    .out_valid  (buffer_valid),
    .out_data   (buffer_beat),
    .out_take   (buffer_take)
  );

  assign buffer_tag  = buffer_beat[71:69];
  assign buffer_data = buffer_beat[64:1];
  assign buffer_last = buffer_beat[0];

  // A status outside the three codes is taken as ERROR
  always_comb begin
    case (buffer_beat[68:65])
      STATUS_OK:    buffer_status = STATUS_OK;
      STATUS_RETRY: buffer_status = STATUS_RETRY;
      default:      buffer_status = STATUS_ERROR;
    endcase
  end

  // Injected ERROR beats go ahead of the buffer, lowest master first
  assign inject_master = lowest_master(inject_pending);

  assign lookup_free = ~bp_edge & ~lookup_valid;
  assign inject_load = lookup_free & |inject_pending;
  assign buffer_take = lookup_free & buffer_valid & ~|inject_pending & ~hold_armed;
  assign routed      = buffer_take & consume_outstanding;

  // A RETRY for a request whose time has expired goes on as its ERROR
  assign answer_end = buffer_take & consume_expired;

  // Registered tag lookup, loaded at middle edges and taken at backplane edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (inject_load || routed) begin
      lookup_valid <= 1'b1;
    end else if (bp_edge && lookup_taken) begin
      lookup_valid <= 1'b0;
    end
  end

  // Injected beats leave the data as it was, the front end ignores it for ERROR
  always_ff @(posedge clk) begin
    if (inject_load) begin
      lookup_master   <= inject_master;
      lookup_entry    <= inject_entry[inject_master];
      lookup_status   <= STATUS_ERROR;
      lookup_last     <= 1'b1;
      lookup_injected <= 1'b1;
    end else if (routed) begin
      lookup_master   <= consume_master;
      lookup_entry    <= consume_entry;
      lookup_status   <= answer_end ? STATUS_ERROR : buffer_status;
      lookup_data     <= buffer_data;
      lookup_last     <= buffer_last;
      lookup_injected <= answer_end;
    end
  end

  // An entry ended by the monitor is not granted before its front end has
  // taken the ERROR. The front end withdraws the entry's request at the
  // backplane edge after the ERROR leaves the lookup register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sent <= '0;
    end else if (bp_edge) begin
      for (int m = 0; m < 4; m++) begin
        error_sent[m] <= lookup_valid & lookup_taken & lookup_injected & (lookup_master == 2'(m));
      end
    end
  end

  always_comb begin
    error_owed = inject_pending | error_sent;
    if (lookup_valid && lookup_injected) begin
      error_owed[lookup_master] = 1'b1;
    end
    if (hold_valid) begin
      error_owed[hold_master] = 1'b1;
    end
  end

  // ==========================================================================
  // Tags and timeouts
  // ==========================================================================

  assign allocate = grant_start & grant_delayed & ~grant_tag_held;
  assign resend   = grant_start & grant_delayed & grant_tag_held;

  cx_tag_table #(
    .DTT_ENTRIES (DTT_ENTRIES)
  ) u_tag_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .request_entry       (request_entry),
    .tag_held            (tag_held),
    .tag_available       (tag_available),
    .tag_ready           (tag_ready),
    .tag_grantable       (tag_grantable),
    .entry_tagged        (entry_tagged),
    .beat_master         (offer_master),
    .beat_entry          (offer_entry),
    .beat_tag            (owned_tag),
    .beat_tag_found      (owned_tag_found),
    .beat_tag_expired    (owned_tag_expired),
    .recall              (recall),
    .allocate            (allocate),
    .resend              (resend),
    .grant_master        (holder),
    .grant_entry         (grant_entry),
    .accept              (accepted & out_delayed),
    .accept_tag          (out_tag),
    .accept_address      (out_addr),
    .accept_command      (out_cmd),
    .consume             (buffer_take),
    .consume_tag         (buffer_tag),
    .consume_last        (buffer_last),
    .consume_retry       (buffer_status == STATUS_RETRY),
    .consume_outstanding (consume_outstanding),
    .consume_oldest      (consume_oldest),
    .consume_master      (consume_master),
    .consume_entry       (consume_entry),
    .consume_expired     (consume_expired),
    .drop                (delayed_end | closing_delayed_end),
    .drop_tag            (closing_delayed_end ? owned_tag : out_tag),
    .retire_oldest       (completion_timeout),
    .retire_expire       (retire_expire),
    .retire_restart      (retire_restart),
    .retry_timed         (retry_timed),
    .retry_expired       (retry_expired),
    .hold_valid          (hold_valid),
    .hold_armed          (hold_armed),
    .hold_master         (hold_master),
    .hold_entry          (hold_entry),
    .held_end            (held_end),
    .ended_address       (ended_address),
    .ended_command       (ended_command),
    .any_outstanding     (any_outstanding),
    .oldest_tag          (oldest_tag),
    .oldest_master       (oldest_master),
    .oldest_entry        (oldest_entry),
    .oldest_address      (oldest_address),
    .oldest_command      (oldest_command),
    .any_retired         (any_retired),
    .wait_counted        (wait_counted)
  );

  // A delayed request that finds no tag available to its master is recorded
  // as waiting, because its front end withdraws it or does not raise it. The
  // front end shows the entry and address of the selected request either way.
  // A master that holds the grant or is owed an ERROR is not recorded, so no
  // end meets a grant or a pending end.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tag_request_here[m] = request_addr[m][31:30] == 2'(TARGET);
      tag_held_level[m]   = entry_tagged[m][request_entry[m]];
      wanted_set[m]       = request_delayed[m] & tag_request_here[m] & ~tag_held[m]
                          & ~tag_available[m] & ~grant[m] & ~error_owed[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wanted <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (tag_timeout && tag_ended[m]) begin
          tag_wanted[m] <= 1'b0;
        end else if (wanted_set[m]) begin
          tag_wanted[m] <= 1'b1;
        end else if (allocate && holder == 2'(m)) begin
          tag_wanted[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (wanted_set[m]) begin
        wanted_entry[m] <= request_entry[m];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_wanted
    cx_gated_register #(
      .WIDTH (36)
    ) u_record (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (wanted_set[m]),
      .d         ({request_addr[m], request_cmd[m]}),
      .q         (wanted_record[m])
    );
  end

  // A master that holds the grant may be taking a tag, so its wait is ended
  // only once the grant has moved on
  assign tag_waiters = tag_wanted & ~tag_available;
  assign tag_ended   = tag_waiters & ~grant;

  cx_timeout_monitor u_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .bp_edge            (bp_edge),
    .ports_open         (ports_open),
    .limit              (timeout_limit),
    .request_waiting    (request_stall | burst_stall),
    .request_progress   (accepted | beat_load | closing_load),
    .tag_waiting        (|tag_waiters & wait_counted),
    .tag_endable        (|tag_ended),
    .tag_given          (allocate),
    .completion_active  (any_outstanding),
    .completion_waiting (any_outstanding & ~buffer_valid),
    .oldest_served      (routed & consume_oldest),
    .oldest_tag         (oldest_tag),
    .retire_active      (any_retired),
    .retire_restart     (retire_restart),
    .end_blocked        (|inject_pending),
    .retry_timed        (retry_timed),
    .answer_held        (buffer_valid),
    .retry_expired      (retry_expired),
    .request_timeout    (request_timeout),
    .tag_timeout        (tag_timeout),
    .completion_timeout (completion_timeout),
    .retire_expire      (retire_expire)
  );

  // A delayed request waiting behind a timed-out closing beat ends at once.
  // Its beat is dropped from the crossbar at the next backplane edge.
  assign delayed_end         = stall_end & out_delayed;
  assign closing_delayed_end = closing_end & beat_valid & offer_delayed;

  assign waiter_master = lowest_master(tag_ended);

  // A held request is ended at a middle edge, where no other wait ends and
  // no completion is taken, so it is the only error of its cycle
  assign held_end = ~bp_edge & ports_open & hold_armed & ~|inject_pending;

  // ERROR completions owed to delayed entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_pending <= '0;
    end else begin
      if (inject_load) begin
        inject_pending[inject_master] <= 1'b0;
      end
      if (held_end) begin
        inject_pending[hold_master] <= 1'b1;
      end
      if (delayed_end) begin
        inject_pending[out_master] <= 1'b1;
      end
      if (closing_delayed_end) begin
        inject_pending[offer_master] <= 1'b1;
      end
      if (tag_timeout) begin
        inject_pending <= tag_ended;
      end
      if (completion_timeout) begin
        inject_pending[oldest_master] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (held_end && hold_master == 2'(m)) begin
        inject_entry[m] <= hold_entry;
      end
      if (delayed_end && out_master == 2'(m)) begin
        inject_entry[m] <= out_entry;
      end
      if (closing_delayed_end && offer_master == 2'(m)) begin
        inject_entry[m] <= offer_entry;
      end
      if (tag_timeout && tag_ended[m]) begin
        inject_entry[m] <= wanted_entry[m];
      end
      if (completion_timeout && oldest_master == 2'(m)) begin
        inject_entry[m] <= oldest_entry;
      end
    end
  end

  // ==========================================================================
  // Error capture
  // ==========================================================================

  logic   error_load;
  error_t request_record;
  error_t error_next;

  assign error_load = request_timeout | tag_timeout | completion_timeout | held_end | answer_end;

  // The request record is chosen from registers, so the late request end
  // only selects it
  always_comb begin
    request_record        = '0;
    request_record.target = 2'(TARGET);
    if (request_stall && out_closing) begin
      request_record.master  = offer_master;
      request_record.command = beat_cmd;
      request_record.cause   = CAUSE_REQUEST_STALL;
      request_record.address = out_addr;
    end else if (request_stall) begin
      request_record.master  = out_master;
      request_record.command = out_cmd;
      request_record.cause   = CAUSE_REQUEST_STALL;
      request_record.address = burst_address;
    end else begin
      request_record.master  = holder;
      request_record.command = out_cmd;
      request_record.cause   = CAUSE_BURST_STALL;
      request_record.address = burst_address;
    end
  end

  // Retried requests end at middle edges and every other wait at backplane
  // edges, so the phase rather than a late end selects between their records
  always_comb begin
    error_next        = '0;
    error_next.target = 2'(TARGET);
    if (request_timeout) begin
      error_next = request_record;
    end else if (tag_timeout) begin
      error_next.master  = waiter_master;
      error_next.command = wanted_record[waiter_master][3:0];
      error_next.cause   = CAUSE_TAG_WAIT;
      error_next.address = wanted_record[waiter_master][35:4];
    end else if (bp_edge) begin
      error_next.master  = oldest_master;
      error_next.command = oldest_command;
      error_next.cause   = CAUSE_COMPLETION_STALL;
      error_next.address = oldest_address;
    end else begin
      error_next.master  = hold_armed ? hold_master : consume_master;
      error_next.command = ended_command;
      error_next.cause   = CAUSE_COMPLETION_STALL;
      error_next.address = ended_address;
    end
  end

  // The record is loaded through a data enable, not a clock gate, because
  // error_load is late and a gate's enable must arrive a tree level earlier
  always_ff @(posedge clk) begin
    if (error_load) begin
      error_record <= error_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_load;
    end
  end

  // verilator lint_off SYNCASYNCNET
  offer_matches_beat : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(beat_valid && {offer_master, offer_entry, offer_delayed} != {beat_master, beat_entry, beat_delayed})
  );

  // The arbiter looks tags up in the registered level, one cycle late. It
  // differs from the table only in the cycle after a tag leaves its entry,
  // and every such leave also makes an ERROR owed to that master at once.
  arbiter_level_current : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(|(request_delayed & ~error_owed & tag_request_here
        & (tag_held ^ tag_held_level)))
  );

  // A delayed beat reaches the port only after its grant gave the entry a tag
  delayed_beat_tagged : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(beat_load && offer_delayed && !owned_tag_found)
  );

  // An owed closing beat goes out only ahead of a waiting first beat, and an
  // offered take never finds a beat that would pass it
  closing_ahead_of_beat : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(closing_end && !beat_valid)
  );

  closing_offer_empty : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(xbar_take && closing_owed && !out_valid && !swallow && beat_valid)
  );

  // An armed hold has stopped every delayed grant of its master here
  held_not_granted : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hold_armed && grant_start && grant_delayed && holder == hold_master)
  );
  // verilator lint_on SYNCASYNCNET

endmodule
