// ============================================================================
// front_miter.sv : mutated posted buffer beside a master front end
// ============================================================================

// The mutant runs beside the front's own posted buffer on the same inputs.
// The front reads read_armed only through armed, and only while its current
// transaction is a posted burst, so read_armed is compared in those cycles
// and every other output in every cycle. Where they agree, a front built
// with the mutant moves through the same states as this one, cycle by cycle.
module posted_buffer_front_miter #(
  parameter int DTT_ENTRIES = 4
) (
  input logic                            reset_pin,
  input logic                            test_pin,
  input front_inputs_pkg::front_inputs_t free_inputs
);

  import front_inputs_pkg::*;

  localparam int SLOTS = cx_pkg::PWB_SLOTS;

  logic           clk;
  logic           first;
  logic           rst_n;
  logic           test_mode;
  front_inputs_t  inputs;
  logic           posted_current;
  logic           loaded;

  // Clock, reset, test mode and inputs
  miter_start #(
    .WIDTH ($bits(front_inputs_t))
  ) u_start (
    .reset_pin   (reset_pin),
    .test_pin    (test_pin),
    .free_inputs (free_inputs),
    .clk         (clk),
    .first       (first),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .inputs      (inputs)
  );

  // Front end with the original posted buffer, outputs left open
  cx_master_front #(
    .DTT_ENTRIES (DTT_ENTRIES),
    .MASTER      (0)
  ) u_front (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bp_edge            (inputs.bp_edge),
    .ports_open         (inputs.ports_open),
    .core_config        (inputs.core_config),
    .mst_req_valid      (inputs.mst_req_valid),
    .mst_req_ready      (),
    .mst_req_addr       (inputs.mst_req_addr),
    .mst_req_data       (inputs.mst_req_data),
    .mst_req_be         (inputs.mst_req_be),
    .mst_req_cmd        (inputs.mst_req_cmd),
    .mst_req_tag        (inputs.mst_req_tag),
    .mst_req_last       (inputs.mst_req_last),
    .mst_cpl_valid      (),
    .mst_cpl_ready      (inputs.mst_cpl_ready),
    .mst_cpl_addr       (),
    .mst_cpl_data       (),
    .mst_cpl_be         (),
    .mst_cpl_cmd        (),
    .mst_cpl_tag        (),
    .mst_cpl_last       (),
    .fe_request         (),
    .fe_request_delayed (),
    .fe_request_entry   (),
    .fe_request_addr    (),
    .fe_request_cmd     (),
    .fe_release         (),
    .arb_grant          (inputs.arb_grant),
    .tag_ready          (inputs.tag_ready),
    .entry_tagged       (inputs.entry_tagged),
    .fe_beat_valid      (),
    .fe_beat_select     (),
    .fe_beat_addr       (),
    .fe_beat_data       (),
    .fe_beat_be         (),
    .fe_beat_cmd        (),
    .fe_beat_tag        (),
    .fe_beat_last       (),
    .fe_beat_delayed    (),
    .fe_beat_entry      (),
    .xbar_take          (inputs.xbar_take),
    .xbar_abort         (inputs.xbar_abort),
    .fe_issue_valid     (),
    .fe_issue_target    (),
    .fe_issue_delayed   (),
    .fe_issue_entry     (),
    .cpl_valid          (inputs.cpl_valid),
    .cpl_entry          (inputs.cpl_entry),
    .cpl_status         (inputs.cpl_status),
    .cpl_data           (inputs.cpl_data),
    .cpl_last           (inputs.cpl_last),
    .error_valid        (),
    .error_record       ()
  );

  // Mutant on the inputs of the front's posted buffer
  cx_posted_buffer_mutant #(
    .MASTER (0)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bp_edge       (u_front.u_posted_buffer.bp_edge),
    .burst_open    (),
    .beat_valid    (u_front.u_posted_buffer.beat_valid),
    .beat_addr     (u_front.u_posted_buffer.beat_addr),
    .beat_data     (u_front.u_posted_buffer.beat_data),
    .beat_be       (u_front.u_posted_buffer.beat_be),
    .beat_cmd      (u_front.u_posted_buffer.beat_cmd),
    .beat_tag      (u_front.u_posted_buffer.beat_tag),
    .beat_last     (u_front.u_posted_buffer.beat_last),
    .beat_take     (),
    .tail          (),
    .accepted      (),
    .head_ready    (),
    .head_target   (),
    .next_ready    (),
    .next_target   (),
    .head_pointer  (),
    .head_index    (),
    .read_armed    (),
    .read_last     (),
    .read_enable   (u_front.u_posted_buffer.read_enable),
    .skip          (u_front.u_posted_buffer.skip),
    .header_slot   (u_front.u_posted_buffer.header_slot),
    .header_index  (u_front.u_posted_buffer.header_index),
    .header_last   (u_front.u_posted_buffer.header_last),
    .header_addr   (),
    .header_target (),
    .header_be     (),
    .header_cmd    (),
    .header_tag    (),
    .read_data     (),
    .burst_end     (u_front.u_posted_buffer.burst_end),
    .abort_valid   (u_front.u_posted_buffer.abort_valid),
    .abort_pointer (u_front.u_posted_buffer.abort_pointer),
    .error_valid   (),
    .error_record  ()
  );

  // SRAM macro cut out
  // The two posted-write macros return the same data, which holds while both
  // see the same accesses, asserted below. The completion macro reads free
  // data, which covers every value the real one can return.
  always_comb begin
    macro_read_same : assume (u_front.u_posted_buffer.u_sram.macro_dout == u_mutant.u_sram.macro_dout);
  end

  // Same power-up state of the registers without reset
  always_comb begin
    if (first) begin
      open_addr_start    : assume (u_front.u_posted_buffer.open_addr == u_mutant.open_addr);
      error_record_start : assume (u_front.u_posted_buffer.error_record == u_mutant.error_record);
      read_data_start    : assume (u_front.u_posted_buffer.u_sram.read_data == u_mutant.u_sram.read_data);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_start
    always_comb begin
      if (first) begin
        head_start  : assume (u_front.u_posted_buffer.g_slot[s].head_fields == u_mutant.g_slot[s].head_fields);
        tail_start  : assume (u_front.u_posted_buffer.g_slot[s].tail_fields == u_mutant.g_slot[s].tail_fields);
        error_start : assume (u_front.u_posted_buffer.slot_error_index[s] == u_mutant.slot_error_index[s]);
      end
    end
  end

  // Outputs as the front reads them
  assign posted_current = u_front.current_valid & ~u_front.current_delayed;

  always_comb begin
    if (posted_current) begin
      read_armed_read : assert (u_front.u_posted_buffer.read_armed == u_mutant.read_armed);
    end
    outputs_equal : assert ({u_front.u_posted_buffer.burst_open, u_front.u_posted_buffer.beat_take,
                             u_front.u_posted_buffer.tail, u_front.u_posted_buffer.accepted,
                             u_front.u_posted_buffer.head_ready, u_front.u_posted_buffer.head_target,
                             u_front.u_posted_buffer.next_ready, u_front.u_posted_buffer.next_target,
                             u_front.u_posted_buffer.head_pointer, u_front.u_posted_buffer.head_index,
                             u_front.u_posted_buffer.read_last, u_front.u_posted_buffer.header_addr,
                             u_front.u_posted_buffer.header_target, u_front.u_posted_buffer.header_be,
                             u_front.u_posted_buffer.header_cmd, u_front.u_posted_buffer.header_tag,
                             u_front.u_posted_buffer.read_data, u_front.u_posted_buffer.error_valid,
                             u_front.u_posted_buffer.error_record}
                            == {u_mutant.burst_open, u_mutant.beat_take, u_mutant.tail, u_mutant.accepted,
                                u_mutant.head_ready, u_mutant.head_target, u_mutant.next_ready, u_mutant.next_target,
                                u_mutant.head_pointer, u_mutant.head_index, u_mutant.read_last, u_mutant.header_addr,
                                u_mutant.header_target, u_mutant.header_be, u_mutant.header_cmd, u_mutant.header_tag,
                                u_mutant.read_data, u_mutant.error_valid, u_mutant.error_record});
  end

  // Macro accesses
  always_comb begin
    macro_enable_equal : assert (u_front.u_posted_buffer.u_sram.macro_enable == u_mutant.u_sram.macro_enable);
    if (u_mutant.u_sram.macro_enable) begin
      macro_access_equal : assert ({u_front.u_posted_buffer.u_sram.macro_write, u_front.u_posted_buffer.u_sram.macro_read,
                                    u_front.u_posted_buffer.u_sram.macro_address}
                                   == {u_mutant.u_sram.macro_write, u_mutant.u_sram.macro_read, u_mutant.u_sram.macro_address});
    end
  end

  // Register state, which makes the comparison inductive
  always_comb begin
    writer_equal : assert ({u_front.u_posted_buffer.open, u_front.u_posted_buffer.open_slot,
                            u_front.u_posted_buffer.open_pointer, u_front.u_posted_buffer.open_cmd,
                            u_front.u_posted_buffer.write_index, u_front.u_posted_buffer.discard,
                            u_front.u_posted_buffer.error_seen, u_front.u_posted_buffer.open_addr}
                           == {u_mutant.open, u_mutant.open_slot, u_mutant.open_pointer, u_mutant.open_cmd,
                               u_mutant.write_index, u_mutant.discard, u_mutant.error_seen, u_mutant.open_addr});
    slots_equal  : assert ({u_front.u_posted_buffer.slot_complete, u_front.u_posted_buffer.slot_error}
                           == {u_mutant.slot_complete, u_mutant.slot_error});
    reader_equal : assert ({u_front.u_posted_buffer.read_head, u_front.u_posted_buffer.read_index,
                            u_front.u_posted_buffer.u_sram.read_pending, u_front.u_posted_buffer.u_sram.read_data}
                           == {u_mutant.read_head, u_mutant.read_index, u_mutant.u_sram.read_pending, u_mutant.u_sram.read_data});
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    always_comb begin
      descriptor_equal : assert ({u_front.u_posted_buffer.g_slot[s].head_fields, u_front.u_posted_buffer.g_slot[s].tail_fields,
                                  u_front.u_posted_buffer.slot_error_index[s]}
                                 == {u_mutant.g_slot[s].head_fields, u_mutant.g_slot[s].tail_fields, u_mutant.slot_error_index[s]});
    end
  end

  // read_armed since reset
  // Both copies load read_armed at every edge out of reset with bp_edge low,
  // from equal state. Before the first such edge no burst has started, so
  // the front has no posted burst to read it for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (!u_front.bp_edge) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (loaded) begin
      read_armed_loaded : assert (u_front.u_posted_buffer.read_armed == u_mutant.read_armed);
    end else begin
      no_burst_started : assert (u_front.u_posted_buffer.tail == u_front.u_posted_buffer.read_head);
      no_posted_next   : assert (!(u_front.after_any_held && !u_front.after_delayed_held));
      no_posted_read   : assert (!posted_current);
    end
  end

endmodule
