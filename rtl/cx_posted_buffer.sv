// ============================================================================
// cx_posted_buffer.sv : posted-write buffer, slots and descriptors
// ============================================================================

module cx_posted_buffer #(
  parameter int MASTER = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           bp_edge,

  // Beat at the head of the request buffer
  output logic           burst_open,
  input  logic           beat_valid,
  input  logic [31:0]    beat_addr,
  input  logic [63:0]    beat_data,
  input  logic [7:0]     beat_be,
  input  logic [3:0]     beat_cmd,
  input  logic [2:0]     beat_tag,
  input  logic           beat_last,
  output logic           beat_take,

  // Pointers for the ordering check
  output logic [4:0]     tail,
  output logic [4:0]     accepted,

  // Head burst
  output logic           head_ready,
  output logic [1:0]     head_target,
  output logic           next_ready,
  output logic [1:0]     next_target,
  output logic [4:0]     head_pointer,
  output logic [3:0]     head_index,
  output logic           read_armed,
  output logic           read_last,
  input  logic           read_enable,
  input  logic           skip,

  // Header of a beat already read
  input  logic [3:0]     header_slot,
  input  logic [3:0]     header_index,
  input  logic           header_last,
  output logic [31:0]    header_addr,
  output logic [1:0]     header_target,
  output logic [7:0]     header_be,
  output logic [3:0]     header_cmd,
  output logic [2:0]     header_tag,
  output logic [63:0]    read_data,

  // Bursts ended at the targets, one at a time and in order
  input  logic           burst_end,
  input  logic           abort_valid,
  input  logic [4:0]     abort_pointer,

  // Byte enable errors
  output logic           error_valid,
  output cx_pkg::error_t error_record
);

  localparam int SLOTS = cx_pkg::PWB_SLOTS;

  // Slot descriptors
  logic [31:0]      slot_addr        [SLOTS];
  logic             slot_invalidate  [SLOTS];
  logic [2:0]       slot_tag         [SLOTS];
  logic [7:0]       slot_first_be    [SLOTS];
  logic [7:0]       slot_last_be     [SLOTS];
  logic [3:0]       slot_last_index  [SLOTS];
  logic [3:0]       slot_error_index [SLOTS];
  logic [SLOTS-1:0] slot_error;
  logic [SLOTS-1:0] slot_complete;

  // Writer
  logic             open;
  logic [3:0]       open_slot;
  logic [4:0]       open_pointer;
  logic [31:0]      open_addr;
  logic [3:0]       open_cmd;
  logic [3:0]       write_index;
  logic             discard;
  logic             error_seen;
  logic             full;
  logic [3:0]       write_slot;
  logic [3:0]       write_beat;
  logic             write_last;
  logic             write_enable;
  logic             start_burst;
  logic             close_burst;
  logic             partial_middle;
  logic [4:0]       tail_after;
  logic [4:0]       tail_next;

  // Reader
  logic [4:0]       read_head;
  logic [3:0]       read_index;
  logic [4:0]       after_head;
  logic             head_available;
  logic             head_last;
  logic             header_zero;

  // Write side, a slot is free again once its last beat has been read
  assign burst_open     = open;
  assign full           = (tail[3:0] == read_head[3:0]) & (tail[4] != read_head[4]);
  assign beat_take      = beat_valid & ~bp_edge & (open | ~full);
  assign write_slot     = open ? open_slot : tail[3:0];
  assign write_beat     = open ? write_index : 4'd0;
  assign write_last     = beat_last | (write_beat == 4'd15);
  assign write_enable   = beat_take & ~(open & discard);
  assign start_burst    = beat_take & ~open;
  assign close_burst    = write_enable & write_last;
  assign partial_middle = write_enable & open & ~write_last & (beat_be != 8'hFF) & ~error_seen;
  assign tail_after     = tail + 5'd1;
  assign tail_next      = start_burst ? tail_after : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= 5'd0;
      open         <= 1'b0;
      open_slot    <= 4'd0;
      open_pointer <= 5'd0;
      open_cmd     <= 4'd0;
      write_index  <= 4'd0;
      discard      <= 1'b0;
      error_seen   <= 1'b0;
    end else begin
      if (start_burst) begin
        tail         <= tail_next;
        open_slot    <= tail[3:0];
        open_pointer <= tail;
        open_cmd     <= beat_cmd;
        discard      <= 1'b0;
        error_seen   <= 1'b0;
      end else if (open && abort_valid && abort_pointer == open_pointer) begin
        discard <= 1'b1;
      end
      if (beat_take) begin
        open        <= ~write_last;
        write_index <= write_beat + 4'd1;
      end
      if (partial_middle) begin
        error_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_burst) begin
      open_addr <= beat_addr;
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_complete <= '0;
      slot_error    <= '0;
      accepted      <= 5'd0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (start_burst && write_slot == 4'(s)) begin
          slot_complete[s] <= write_last;
          slot_error[s]    <= 1'b0;
        end else begin
          if (close_burst && write_slot == 4'(s)) begin
            slot_complete[s] <= 1'b1;
          end
          if (partial_middle && write_slot == 4'(s)) begin
            slot_error[s] <= 1'b1;
          end
        end
      end
      if (burst_end) begin
        accepted <= accepted + 5'd1;
      end
    end
  end

  // Descriptors, loaded at the first and last beat
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [43:0] head_fields;
    logic [11:0] tail_fields;

    cx_gated_register #(
      .WIDTH (44)
    ) u_head (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (start_burst && tail[3:0] == 4'(s)),
      .d         ({beat_addr, beat_cmd[3], beat_tag, beat_be}),
      .q         (head_fields)
    );

    cx_gated_register #(
      .WIDTH (12)
    ) u_tail (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (close_burst && write_slot == 4'(s)),
      .d         ({beat_be, write_beat}),
      .q         (tail_fields)
    );

    assign {slot_addr[s], slot_invalidate[s], slot_tag[s], slot_first_be[s]} = head_fields;
    assign {slot_last_be[s], slot_last_index[s]}                      = tail_fields;

    always_ff @(posedge clk) begin
      if (partial_middle && write_slot == 4'(s)) begin
        slot_error_index[s] <= write_beat;
      end
    end
  end

  // Head burst for the dispatch logic. The head is compared with the tail
  // before and after a starting burst, so that the late start only selects.
  assign after_head   = read_head + 5'd1;
  assign head_pointer = read_head;
  assign head_index   = read_index;
  assign head_ready   = start_burst ? (read_head != tail_after) : (read_head != tail);
  assign next_ready   = head_ready & (start_burst ? (after_head != tail_after) : (after_head != tail));
  assign head_target  = (read_head == tail) ? beat_addr[31:30] : slot_addr[read_head[3:0]][31:30];
  assign next_target  = (after_head == tail) ? beat_addr[31:30] : slot_addr[after_head[3:0]][31:30];

  // A beat written at a middle edge is readable from the next backplane edge
  assign head_available = (read_head != tail) & (slot_complete[read_head[3:0]] | (read_index < write_index));
  assign head_last      = (read_index == 4'd15) | (slot_complete[read_head[3:0]] & (read_index == slot_last_index[read_head[3:0]]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
      read_last  <= 1'b0;
    end else if (!bp_edge) begin
      read_armed <= head_available & ~skip;
      read_last  <= head_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head  <= 5'd0;
      read_index <= 4'd0;
    end else if (skip || (read_enable && read_last)) begin
      read_head  <= after_head;
      read_index <= 4'd0;
    end else if (read_enable) begin
      read_index <= read_index + 4'd1;
    end
  end

  // Beat header
  assign header_addr   = slot_addr[header_slot] + {25'd0, header_index, 3'd0};
  assign header_target = slot_addr[header_slot][31:30];
  // The two posted commands differ only in bit 3
  assign header_cmd    = {slot_invalidate[header_slot], 3'b111};
  assign header_tag    = slot_tag[header_slot];
  assign header_zero   = slot_error[header_slot] & (header_index >= slot_error_index[header_slot]);

  always_comb begin
    if (header_zero) begin
      header_be = 8'h00;
    end else if (header_index == 4'd0) begin
      header_be = slot_first_be[header_slot];
    end else if (header_last) begin
      header_be = slot_last_be[header_slot];
    end else begin
      header_be = 8'hFF;
    end
  end

  // Burst data
  cx_sram_256x64 u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_slot     (bp_edge),
    .write_enable  (write_enable),
    .write_address ({write_slot, write_beat}),
    .write_data    (beat_data),
    .read_enable   (read_enable),
    .read_address  ({read_head[3:0], read_index}),
    .read_data     (read_data)
  );

  // Byte enable error capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= partial_middle;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_middle) begin
      error_record.master  <= 2'(MASTER);
      error_record.target  <= open_addr[31:30];
      error_record.command <= open_cmd;
      error_record.cause   <= cx_pkg::CAUSE_BYTE_ENABLE;
      error_record.address <= open_addr + {25'd0, write_beat, 3'd0};
    end
  end

endmodule
