// ============================================================================
// miter.sv : posted buffer against its mutated copy
// ============================================================================

typedef struct packed {
  logic        bp_edge;
  logic        beat_valid;
  logic [31:0] beat_addr;
  logic [63:0] beat_data;
  logic [7:0]  beat_be;
  logic [3:0]  beat_cmd;
  logic [2:0]  beat_tag;
  logic        beat_last;
  logic        read_enable;
  logic        skip;
  logic [3:0]  header_slot;
  logic [3:0]  header_index;
  logic        header_last;
  logic        burst_end;
  logic        abort_valid;
  logic [4:0]  abort_pointer;
} buffer_inputs_t;

typedef struct packed {
  logic           burst_open;
  logic           beat_take;
  logic [4:0]     tail;
  logic [4:0]     accepted;
  logic           head_ready;
  logic [1:0]     head_target;
  logic           next_ready;
  logic [1:0]     next_target;
  logic [4:0]     head_pointer;
  logic [3:0]     head_index;
  logic           read_armed;
  logic           read_last;
  logic [31:0]    header_addr;
  logic [1:0]     header_target;
  logic [7:0]     header_be;
  logic [3:0]     header_cmd;
  logic [2:0]     header_tag;
  logic [63:0]    read_data;
  logic           error_valid;
  cx_pkg::error_t error_record;
} buffer_outputs_t;

module posted_buffer_miter (
  input logic           reset_pin,
  input logic           test_pin,
  input buffer_inputs_t free_inputs
);

  localparam int SLOTS = cx_pkg::PWB_SLOTS;

  logic            clk;
  logic            first;
  logic            rst_n;
  logic            test_mode;
  buffer_inputs_t  inputs;
  buffer_outputs_t original;
  buffer_outputs_t mutant;

  // Clock, reset, test mode and inputs
  miter_start #(
    .WIDTH ($bits(buffer_inputs_t))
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

  // Both copies
  cx_posted_buffer u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bp_edge       (inputs.bp_edge),
    .burst_open    (original.burst_open),
    .beat_valid    (inputs.beat_valid),
    .beat_addr     (inputs.beat_addr),
    .beat_data     (inputs.beat_data),
    .beat_be       (inputs.beat_be),
    .beat_cmd      (inputs.beat_cmd),
    .beat_tag      (inputs.beat_tag),
    .beat_last     (inputs.beat_last),
    .beat_take     (original.beat_take),
    .tail          (original.tail),
    .accepted      (original.accepted),
    .head_ready    (original.head_ready),
    .head_target   (original.head_target),
    .next_ready    (original.next_ready),
    .next_target   (original.next_target),
    .head_pointer  (original.head_pointer),
    .head_index    (original.head_index),
    .read_armed    (original.read_armed),
    .read_last     (original.read_last),
    .read_enable   (inputs.read_enable),
    .skip          (inputs.skip),
    .header_slot   (inputs.header_slot),
    .header_index  (inputs.header_index),
    .header_last   (inputs.header_last),
    .header_addr   (original.header_addr),
    .header_target (original.header_target),
    .header_be     (original.header_be),
    .header_cmd    (original.header_cmd),
    .header_tag    (original.header_tag),
    .read_data     (original.read_data),
    .burst_end     (inputs.burst_end),
    .abort_valid   (inputs.abort_valid),
    .abort_pointer (inputs.abort_pointer),
    .error_valid   (original.error_valid),
    .error_record  (original.error_record)
  );

  cx_posted_buffer_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bp_edge       (inputs.bp_edge),
    .burst_open    (mutant.burst_open),
    .beat_valid    (inputs.beat_valid),
    .beat_addr     (inputs.beat_addr),
    .beat_data     (inputs.beat_data),
    .beat_be       (inputs.beat_be),
    .beat_cmd      (inputs.beat_cmd),
    .beat_tag      (inputs.beat_tag),
    .beat_last     (inputs.beat_last),
    .beat_take     (mutant.beat_take),
    .tail          (mutant.tail),
    .accepted      (mutant.accepted),
    .head_ready    (mutant.head_ready),
    .head_target   (mutant.head_target),
    .next_ready    (mutant.next_ready),
    .next_target   (mutant.next_target),
    .head_pointer  (mutant.head_pointer),
    .head_index    (mutant.head_index),
    .read_armed    (mutant.read_armed),
    .read_last     (mutant.read_last),
    .read_enable   (inputs.read_enable),
    .skip          (inputs.skip),
    .header_slot   (inputs.header_slot),
    .header_index  (inputs.header_index),
    .header_last   (inputs.header_last),
    .header_addr   (mutant.header_addr),
    .header_target (mutant.header_target),
    .header_be     (mutant.header_be),
    .header_cmd    (mutant.header_cmd),
    .header_tag    (mutant.header_tag),
    .read_data     (mutant.read_data),
    .burst_end     (inputs.burst_end),
    .abort_valid   (inputs.abort_valid),
    .abort_pointer (inputs.abort_pointer),
    .error_valid   (mutant.error_valid),
    .error_record  (mutant.error_record)
  );

  // SRAM macro cut out
  // Both macros return the same data, which holds while both see the same
  // accesses, and the accesses are asserted equal below. The read data is
  // registered in the macro, so the two do not depend on each other in one
  // step.
  always_comb begin
    macro_read_same : assume (u_original.u_sram.macro_dout == u_mutant.u_sram.macro_dout);
  end

  // Same power-up state of the registers without reset
  always_comb begin
    if (first) begin
      open_addr_start    : assume (u_original.open_addr == u_mutant.open_addr);
      error_record_start : assume (u_original.error_record == u_mutant.error_record);
      read_data_start    : assume (u_original.u_sram.read_data == u_mutant.u_sram.read_data);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_start
    always_comb begin
      if (first) begin
        head_start  : assume (u_original.g_slot[s].head_fields == u_mutant.g_slot[s].head_fields);
        tail_start  : assume (u_original.g_slot[s].tail_fields == u_mutant.g_slot[s].tail_fields);
        error_start : assume (u_original.slot_error_index[s] == u_mutant.slot_error_index[s]);
      end
    end
  end

  // Every output in every cycle
  always_comb begin
    burst_open_equal    : assert (original.burst_open == mutant.burst_open);
    beat_take_equal     : assert (original.beat_take == mutant.beat_take);
    tail_equal          : assert (original.tail == mutant.tail);
    accepted_equal      : assert (original.accepted == mutant.accepted);
    head_ready_equal    : assert (original.head_ready == mutant.head_ready);
    head_target_equal   : assert (original.head_target == mutant.head_target);
    next_ready_equal    : assert (original.next_ready == mutant.next_ready);
    next_target_equal   : assert (original.next_target == mutant.next_target);
    head_pointer_equal  : assert (original.head_pointer == mutant.head_pointer);
    head_index_equal    : assert (original.head_index == mutant.head_index);
    read_armed_equal    : assert (original.read_armed == mutant.read_armed);
    read_last_equal     : assert (original.read_last == mutant.read_last);
    header_addr_equal   : assert (original.header_addr == mutant.header_addr);
    header_target_equal : assert (original.header_target == mutant.header_target);
    header_be_equal     : assert (original.header_be == mutant.header_be);
    header_cmd_equal    : assert (original.header_cmd == mutant.header_cmd);
    header_tag_equal    : assert (original.header_tag == mutant.header_tag);
    read_data_equal     : assert (original.read_data == mutant.read_data);
    error_valid_equal   : assert (original.error_valid == mutant.error_valid);
    error_record_equal  : assert (original.error_record == mutant.error_record);
  end

  // Macro accesses
  always_comb begin
    macro_enable_equal : assert (u_original.u_sram.macro_enable == u_mutant.u_sram.macro_enable);
    if (u_original.u_sram.macro_enable) begin
      macro_access_equal : assert ({u_original.u_sram.macro_write, u_original.u_sram.macro_read, u_original.u_sram.macro_address}
                                   == {u_mutant.u_sram.macro_write, u_mutant.u_sram.macro_read, u_mutant.u_sram.macro_address});
    end
    if (u_original.u_sram.macro_write) begin
      macro_data_equal : assert (u_original.u_sram.write_data == u_mutant.u_sram.write_data);
    end
  end

  // Register state, which makes the equality inductive
  always_comb begin
    writer_equal : assert ({u_original.open, u_original.open_slot, u_original.open_pointer, u_original.open_cmd,
                            u_original.write_index, u_original.discard, u_original.error_seen, u_original.open_addr}
                           == {u_mutant.open, u_mutant.open_slot, u_mutant.open_pointer, u_mutant.open_cmd,
                               u_mutant.write_index, u_mutant.discard, u_mutant.error_seen, u_mutant.open_addr});
    slots_equal  : assert ({u_original.slot_complete, u_original.slot_error} == {u_mutant.slot_complete, u_mutant.slot_error});
    reader_equal : assert ({u_original.read_head, u_original.read_index, u_original.u_sram.read_pending, u_original.u_sram.read_data}
                           == {u_mutant.read_head, u_mutant.read_index, u_mutant.u_sram.read_pending, u_mutant.u_sram.read_data});
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    always_comb begin
      descriptor_equal : assert ({u_original.g_slot[s].head_fields, u_original.g_slot[s].tail_fields, u_original.slot_error_index[s]}
                                 == {u_mutant.g_slot[s].head_fields, u_mutant.g_slot[s].tail_fields, u_mutant.slot_error_index[s]});
    end
  end

endmodule
