// ============================================================================
// cx_model.sv : transaction-level reference model of the switch
// ============================================================================

`timescale 1ns / 1ps

package cx_model_pkg;

  import cx_tb_pkg::*;

  // Expected posted beat
  typedef struct {
    int    seq;
    int    burst;
    int    index;
    int    target;
    bit    first;
    beat_t beat;
  } posted_t;

  // A master's delayed transactions are told apart by address, byte enables and tag
  typedef logic [42:0] key_t;

  function automatic key_t key_of(beat_t beat);
    return {beat.addr, beat.be, beat.tag};
  endfunction

  // Delayed transaction
  class cx_delayed;
    int          master;
    int          target;
    logic [2:0]  tag;
    logic [31:0] addr;
    logic [3:0]  cmd;
    logic [7:0]  be;
    logic [63:0] wdata;
    int          first_seq;
    int          target_tag      = -1;
    bit          outstanding     = 1'b0;
    int          sends           = 0;
    logic [63:0] sent_data       = '0;
    bit          target_ok       = 1'b0;
    bit          target_error    = 1'b0;
    logic [63:0] target_data[$];
    int          west_beats      = 0;
    bit          predicted_valid = 1'b0;
    logic [63:0] predicted[$];
    bit          ended           = 1'b0;

    function string text();
      return $sformatf("master %0d tag %0d addr %08h cmd %h", master, tag, addr, cmd);
    endfunction
  endclass

  // ==========================================================================
  // Arbitration decisions at one target
  // ==========================================================================

  class cx_arbiter_model;
    int       burst_cap;
    int       level[4];
    int       fairness[4];
    int       last;
    int       run;
    bit [3:0] round[4];
    bit       slot[4];

    function new();
      burst_cap = 4;
      last      = 3;
      run       = 0;
      for (int i = 0; i < 4; i++) begin
        level[i]    = 0;
        fairness[i] = 255;
        round[i]    = '0;
        slot[i]     = 1'b0;
      end
    endfunction

    // Nearest requester after the last master
    function int next_after(bit [3:0] pool);
      for (int step = 1; step <= 4; step++) begin
        if (pool[(last + step) % 4]) begin
          return (last + step) % 4;
        end
      end
      return -1;
    endfunction

    function bit [3:0] at_level(bit [3:0] requesting, int value);
      bit [3:0] found;
      found = '0;
      for (int m = 0; m < 4; m++) begin
        found[m] = requesting[m] && level[m] == value;
      end
      return found;
    endfunction

    // One decision. released is set when it follows the release of the last
    // master's grant, and clear when the arbiter was parked.
    function int decide(bit [3:0] requesting, bit [3:0] expired, bit released);
      bit [3:0] asking;
      bit [3:0] others;
      bit [3:0] pool;
      bit       higher;
      int       winner;
      int       top;

      if (requesting == '0) begin
        return -1;
      end
      asking = requesting;
      others = requesting & ~(4'b0001 << last);

      // Cap
      if (burst_cap != 0 && run >= burst_cap && others != '0) begin
        requesting = others;
      end

      // Fairness
      if ((requesting & expired) != '0) begin
        return grant(next_after(requesting & expired));
      end

      // Repeat
      higher = 1'b0;
      for (int m = 0; m < 4; m++) begin
        higher |= requesting[m] && level[m] > level[last];
      end
      if (released && requesting[last] && burst_cap != 0 && !higher) begin
        return grant(last);
      end

      // Rounds from the highest level, each ending with one slot for the levels below
      top = -1;
      for (int l = 3; l >= 0; l--) begin
        bit [3:0] members;
        bit       lower;
        members = at_level(requesting, l);
        if (members == '0) begin
          continue;
        end
        lower = 1'b0;
        for (int k = 0; k < l; k++) begin
          lower |= at_level(requesting, k) != '0;
        end
        if ((round[l] & members) == '0 && slot[l] && lower) begin
          continue;
        end
        top = l;
        break;
      end
      pool = at_level(requesting, top);
      if ((round[top] & pool) != '0) begin
        winner = next_after(round[top] & pool);
      end else begin
        winner     = next_after(pool);
        round[top] = at_level(asking, top);
        slot[top]  = top != 0;
      end
      return grant(winner);
    endfunction

    // A granted master leaves every round, and a grant to a lower level
    // uses the slot of every level above it
    function int grant(int winner);
      for (int l = 0; l < 4; l++) begin
        round[l][winner] = 1'b0;
        if (l > level[winner]) begin
          slot[l] = 1'b0;
        end
      end
      run  = winner == last ? run + 1 : 1;
      last = winner;
      return winner;
    endfunction

    // Grant order of posted streams. Every master named in bursts queues that
    // many bursts, and each requests again at its own release while it has
    // bursts left. Only the first master requests at the first decision.
    // With burst_cycles set, fairness timers run: the others have waited
    // first_wait backplane cycles at the first release, every grant lasts
    // burst_cycles, and a master's own grant never counts as waiting. A
    // late master requests only after late_after grants.
    function string stream_order(int bursts[4], int first, int burst_cycles = 0, int first_wait = 0,
                                 int late = -1, int late_after = 0);
      int       left[4];
      int       waited[4];
      bit [3:0] requesting;
      bit [3:0] expired;
      bit       released;
      int       winner;
      string    order;
      left       = bursts;
      requesting = 4'b0001 << first;
      released   = 1'b0;
      order      = "";
      winner     = decide(requesting, '0, released);
      for (int m = 0; m < 4; m++) begin
        waited[m] = m == first ? 0 : first_wait;
      end
      while (winner >= 0) begin
        order = {order, $sformatf("%0d", winner)};
        left[winner]--;
        waited[winner] = 0;
        requesting     = '0;
        expired        = '0;
        for (int m = 0; m < 4; m++) begin
          requesting[m] = left[m] > 0 && (m != late || order.len() >= late_after);
          if (burst_cycles > 0 && m != winner && requesting[m] && order.len() > 1) begin
            waited[m] += burst_cycles;
          end
          expired[m] = burst_cycles > 0 && requesting[m] && waited[m] >= (fairness[m] > 0 ? fairness[m] : 1);
        end
        released = 1'b1;
        winner   = decide(requesting, expired, released);
      end
      return order;
    endfunction
  endclass

  class cx_model;

    // Master side
    int          west_seq[4];
    posted_t     pending[4][$];
    bit          open_burst[4];
    bit          open_aborted[4];
    int          open_index[4];
    int          open_target[4];
    int          open_number[4];
    bit          open_zero[4];
    logic [31:0] open_addr[4];
    logic [3:0]  open_cmd[4];
    logic [2:0]  open_tag[4];
    cx_delayed   active[4][key_t];
    cx_delayed   answer_order[4][$];

    // Target side
    int          east_master[4];
    int          east_burst[4];
    int          east_count[4];
    beat_t       east_first[4];
    bit          close_expected[4];
    beat_t       close_beat[4];
    bit          reset_close[4];
    bit          follow_check[4];
    logic [31:0] follow_addr[4];
    cx_delayed   bound[4][8];
    int          burst_order[4][$];
    cx_arbiter_model arbiter[4];

    // Written data per master
    logic [63:0] image[4][logic [31:0]];
    int          written_seq[4][logic [31:0]];
    int          writers[logic [31:0]];
    bit          uncertain[logic [31:0]];

    // Timeouts and counts
    bit          allow_timeouts;
    capture_t    errors[$];
    int          byte_enable_errors;
    int          closing_beats;
    int          aborted_beats;
    int          discarded_completions;

    function new();
      for (int i = 0; i < 4; i++) begin
        west_seq[i]    = 0;
        open_number[i] = 0;
        east_master[i] = -1;
        reset_close[i] = 1'b1;
        arbiter[i]     = new();
      end
      allow_timeouts        = 1'b0;
      byte_enable_errors    = 0;
      closing_beats         = 0;
      aborted_beats         = 0;
      discarded_completions = 0;
    endfunction

    // ========================================================================
    // West request handshake
    // ========================================================================

    // Open burst takes every beat
    function string west_request(int m, beat_t beat);
      int seq;
      seq = west_seq[m];
      west_seq[m]++;
      if (open_burst[m] || is_posted(beat.cmd)) begin
        west_posted(m, beat, seq);
        return "";
      end
      return west_delayed(m, beat, seq);
    endfunction

    function void west_posted(int m, beat_t beat, int seq);
      posted_t entry;
      bit      closes;
      bit      middle;

      if (!open_burst[m]) begin
        open_burst[m]   = 1'b1;
        open_aborted[m] = 1'b0;
        open_index[m]   = 0;
        open_zero[m]    = 1'b0;
        open_addr[m]    = beat.addr;
        open_cmd[m]     = beat.cmd;
        open_tag[m]     = beat.tag;
        open_target[m]  = target_of(beat.addr);
        open_number[m]++;
      end

      closes = beat.last || open_index[m] == BURST_BEATS - 1;
      middle = open_index[m] != 0 && !closes;

      // Partial middle byte enables
      if (middle && beat.be != 8'hFF && !open_zero[m]) begin
        open_zero[m] = 1'b1;
        byte_enable_errors++;
        errors.push_back('{CAUSE_BYTE_ENABLE, 2'(m), 2'(open_target[m]), open_cmd[m],
                           open_addr[m] + 32'(8 * open_index[m])});
      end

      entry.seq       = seq;
      entry.burst     = open_number[m];
      entry.index     = open_index[m];
      entry.target    = open_target[m];
      entry.first     = open_index[m] == 0;
      entry.beat      = beat;
      entry.beat.addr = open_addr[m] + 32'(8 * open_index[m]);
      entry.beat.cmd  = open_cmd[m];
      entry.beat.tag  = open_tag[m];
      entry.beat.last = closes;
      if (open_zero[m]) begin
        entry.beat.be = 8'h00;
      end

      if (!open_aborted[m]) begin
        pending[m].push_back(entry);
        note_write(m, entry.beat, seq);
      end

      open_index[m]++;
      if (closes) begin
        open_burst[m] = 1'b0;
      end
    endfunction

    function void note_write(int m, beat_t beat, int seq);
      if (beat.be == 8'h00) begin
        return;
      end
      if (!image[m].exists(beat.addr)) begin
        image[m][beat.addr] = pattern(beat.addr);
      end
      image[m][beat.addr]       = merge(image[m][beat.addr], beat.data, beat.be);
      written_seq[m][beat.addr] = seq;
      if (!writers.exists(beat.addr)) begin
        writers[beat.addr] = 0;
      end
      writers[beat.addr] = writers[beat.addr] | (1 << m);
    endfunction

    function string west_delayed(int m, beat_t beat, int seq);
      cx_delayed entry;
      key_t      key;
      key = key_of(beat);
      if (active[m].exists(key)) begin
        entry = active[m][key];
        if (entry.cmd != beat.cmd) begin
          return $sformatf("bench sent master %0d tag %0d addr %08h with two commands", m, beat.tag, beat.addr);
        end
        answer_order[m].push_back(entry);
        return "";
      end

      // A delayed write lands whenever its target takes it, so reads of its word are no longer predicted
      if (!is_read(beat.cmd)) begin
        uncertain[beat.addr]      = 1'b1;
        written_seq[m][beat.addr] = seq;
      end

      entry           = new();
      entry.master    = m;
      entry.target    = target_of(beat.addr);
      entry.tag       = beat.tag;
      entry.addr      = beat.addr;
      entry.cmd       = beat.cmd;
      entry.be        = beat.be;
      entry.wdata     = beat.data;
      entry.first_seq = seq;
      predict(entry);
      active[m][key] = entry;
      answer_order[m].push_back(entry);
      return "";
    endfunction

    // Read data prediction
    function void predict(cx_delayed entry);
      logic [31:0] addr;
      if (!is_read(entry.cmd)) begin
        return;
      end
      entry.predicted_valid = 1'b1;
      for (int i = 0; i < completion_beats(entry.cmd); i++) begin
        addr = entry.addr + 32'(8 * i);
        if (uncertain.exists(addr)) begin
          entry.predicted_valid = 1'b0;
        end else if (writers.exists(addr) && writers[addr] != (1 << entry.master)) begin
          entry.predicted_valid = 1'b0;
        end
        entry.predicted.push_back(image[entry.master].exists(addr) ? image[entry.master][addr] : pattern(addr));
      end
    endfunction

    // ========================================================================
    // East request handshake
    // ========================================================================

    function string target_request(int t, beat_t beat);
      if (follow_check[t]) begin
        follow_check[t] = 1'b0;
        if (beat.addr != follow_addr[t]) begin
          return $sformatf("target %0d took %s after a closing beat at %08h", t, beat_text(beat), follow_addr[t]);
        end
      end

      // After a core reset the first beat at each target closes whatever burst it had open
      if (reset_close[t]) begin
        reset_close[t]  = 1'b0;
        follow_check[t] = 1'b1;
        follow_addr[t]  = beat.addr;
        if (!beat.last || beat.be != 8'h00 || beat.data != 64'd0 || beat.cmd != MEM_WRITE || beat.tag != 3'd0) begin
          return $sformatf("target %0d got %s, expected the closing beat owed after a core reset", t,
                           beat_text(beat));
        end
        return "";
      end
      if (close_expected[t]) begin
        close_expected[t] = 1'b0;
        closing_beats++;
        if (beat != close_beat[t]) begin
          return $sformatf("target %0d got %s, expected closing beat %s", t, beat_text(beat),
                           beat_text(close_beat[t]));
        end
        return "";
      end
      if (east_master[t] >= 0) begin
        return continue_burst(t, beat);
      end
      if (!is_posted(beat.cmd)) begin
        return target_delayed(t, beat);
      end
      return start_burst(t, beat);
    endfunction

    function int burst_master(int t, beat_t beat, int depth);
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < pending[m].size() && i <= depth; i++) begin
          if (pending[m][i].target == t && pending[m][i].first && same_posted(pending[m][i].beat, beat)) begin
            return m;
          end
        end
      end
      return -1;
    endfunction

    function string start_burst(int t, beat_t beat);
      int found;
      found = burst_master(t, beat, 0);

      // A timeout may have ended earlier bursts before any beat left
      if (found < 0 && allow_timeouts) begin
        found = burst_master(t, beat, 1 << 20);
        if (found >= 0) begin
          while (!(pending[found][0].first && pending[found][0].target == t &&
                   same_posted(pending[found][0].beat, beat))) begin
            void'(pending[found].pop_front());
            aborted_beats++;
          end
        end
      end

      if (found < 0) begin
        return $sformatf("target %0d received posted beat %s that starts no burst in order", t, beat_text(beat));
      end
      burst_order[t].push_back(found);
      east_master[t] = found;
      east_burst[t]  = pending[found][0].burst;
      east_first[t]  = pending[found][0].beat;
      east_count[t]  = 0;
      return take_beat(t, found, beat);
    endfunction

    function string continue_burst(int t, beat_t beat);
      int m;
      bit more;
      m    = east_master[t];
      more = pending[m].size() > 0 && pending[m][0].burst == east_burst[t];

      // Closing beat of a cut burst
      if (allow_timeouts && beat.last && beat.be == 8'h00) begin
        if (!more || !same_posted(pending[m][0].beat, beat)) begin
          cut_burst(t);
          return target_request(t, beat);
        end
      end
      if (!more) begin
        return $sformatf("target %0d received %s inside no open burst", t, beat_text(beat));
      end
      return take_beat(t, m, beat);
    endfunction

    // Expected closing beat
    function void cut_burst(int t);
      close_expected[t]    = 1'b1;
      close_beat[t]        = east_first[t];
      close_beat[t].addr   = east_first[t].addr + 32'(8 * east_count[t]);
      close_beat[t].data   = 64'd0;
      close_beat[t].be     = 8'h00;
      close_beat[t].last   = 1'b1;
      abort_burst(east_master[t], east_burst[t]);
      east_master[t] = -1;
    endfunction

    // Withdrawn beat
    function string target_withdrawn(int t, beat_t beat);
      int m;
      if (close_expected[t] || reset_close[t]) begin
        end_granted(t, reset_close[t] ? beat.addr : 32'd0, reset_close[t]);
        return "";
      end
      if (east_master[t] >= 0) begin
        cut_burst(t);
        return "";
      end
      if (is_posted(beat.cmd)) begin
        m = burst_master(t, beat, 0);
        if (m >= 0) begin
          abort_burst(m, pending[m][0].burst);
        end
      end
      return "";
    endfunction

    function void abort_burst(int m, int burst);
      while (pending[m].size() > 0 && pending[m][0].burst == burst) begin
        uncertain[pending[m][0].beat.addr] = 1'b1;
        void'(pending[m].pop_front());
        aborted_beats++;
      end
      if (open_burst[m] && open_number[m] == burst) begin
        open_aborted[m] = 1'b1;
      end
    endfunction

    // A closing beat that times out stays owed and ends the transaction granted with it, which is
    // the one its address names after a core reset, else the only burst at a master's head for it
    function void end_granted(int t, logic [31:0] addr, bit named);
      int found;
      int count;
      found = -1;
      count = 0;
      for (int m = 0; m < 4; m++) begin
        if (pending[m].size() > 0 && pending[m][0].first && pending[m][0].target == t &&
            (!named || pending[m][0].beat.addr == addr)) begin
          found = m;
          count++;
        end
      end
      if (count == 1) begin
        abort_burst(found, pending[found][0].burst);
      end
    endfunction

    function string take_beat(int t, int m, beat_t beat);
      posted_t entry;
      entry = pending[m].pop_front();
      east_count[t]++;
      if (entry.beat.last) begin
        east_master[t] = -1;
      end
      if (!same_posted(entry.beat, beat)) begin
        return $sformatf("target %0d beat %0d of master %0d burst %0d: got %s, expected %s", t, entry.index, m,
                         entry.burst, beat_text(beat), beat_text(entry.beat));
      end
      return "";
    endfunction

    function bit same_posted(beat_t expected, beat_t actual);
      if (expected.addr != actual.addr || expected.be != actual.be || expected.cmd != actual.cmd ||
          expected.tag != actual.tag || expected.last != actual.last) begin
        return 1'b0;
      end
      return expected.be == 8'h00 || expected.data == actual.data;
    endfunction

    // Transaction behind a request
    function cx_delayed find_delayed(int t, beat_t beat, output cx_delayed moved);
      cx_delayed entry;
      cx_delayed other;
      entry = null;
      other = null;
      moved = null;
      for (int m = 0; m < 4; m++) begin
        foreach (active[m][key]) begin
          cx_delayed candidate;
          candidate = active[m][key];
          if (!same_request(candidate, t, beat)) begin
            continue;
          end
          if (candidate.target_tag == int'(beat.tag)) begin
            entry = candidate;
          end else if (candidate.target_tag >= 0) begin
            moved = candidate;
          end else if (other == null) begin
            other = candidate;
          end else if (candidate.first_seq < other.first_seq) begin
            other = candidate;
          end
        end
      end
      return entry != null ? entry : other;
    endfunction

    function bit same_request(cx_delayed candidate, int t, beat_t beat);
      return !candidate.ended && candidate.target == t && candidate.addr == beat.addr &&
             candidate.cmd == beat.cmd && candidate.be == beat.be;
    endfunction

    function bit holds_tag(cx_delayed holder, cx_delayed entry);
      if (holder == null) begin
        return 1'b0;
      end
      return holder != entry && !holder.ended;
    endfunction

    function string target_delayed(int t, beat_t beat);
      cx_delayed entry;
      cx_delayed moved;
      entry = find_delayed(t, beat, moved);
      if (entry == null && moved != null) begin
        return $sformatf("target %0d saw a repeat of %s with tag %0d, first sent with tag %0d", t, moved.text(),
                         beat.tag, moved.target_tag);
      end
      if (entry == null) begin
        return $sformatf("target %0d received delayed request %s that no master has open", t, beat_text(beat));
      end
      if (holds_tag(bound[t][beat.tag], entry)) begin
        return $sformatf("target %0d tag %0d given to %s while %s still holds it", t, beat.tag, entry.text(),
                         bound[t][beat.tag].text());
      end
      if (!beat.last) begin
        return $sformatf("target %0d delayed request %s without last", t, beat_text(beat));
      end

      // A transaction sent again after its answer was discarded starts afresh
      if (entry.target_ok || entry.target_error) begin
        entry.target_ok    = 1'b0;
        entry.target_error = 1'b0;
        entry.target_data.delete();
        entry.sends        = 0;
      end
      if (entry.target_tag >= 0 && entry.sends > 0 && beat.data != entry.sent_data) begin
        return $sformatf("target %0d repeat of %s carries data %016h, first sent %016h", t, entry.text(),
                         beat.data, entry.sent_data);
      end
      if (!is_read(beat.cmd) && beat.data != entry.wdata) begin
        return $sformatf("target %0d delayed write %s carries data %016h", t, entry.text(), beat.data);
      end

      bound[t][beat.tag] = entry;
      entry.target_tag   = int'(beat.tag);
      entry.outstanding  = 1'b1;
      entry.sent_data    = beat.data;
      entry.sends++;
      return ordering(entry);
    endfunction

    // Delayed request ordering
    function string ordering(cx_delayed entry);
      int m;
      int burst;
      m = entry.master;
      if (pending[m].size() == 0 || pending[m][0].seq > entry.first_seq) begin
        return "";
      end

      // Under timeouts those bursts must have been ended, so none may arrive later
      if (allow_timeouts) begin
        for (int t = 0; t < 4; t++) begin
          if (east_master[t] == m) begin
            cut_burst(t);
          end
        end
        while (pending[m].size() > 0 && pending[m][0].seq < entry.first_seq) begin
          burst = pending[m][0].burst;
          abort_burst(m, burst);
        end
        return "";
      end
      return $sformatf("%s reached target %0d ahead of posted beat %s of burst %0d", entry.text(), entry.target,
                       beat_text(pending[m][0].beat), pending[m][0].burst);
    endfunction

    // ========================================================================
    // East presentation
    // ========================================================================

    function string target_presented(int t, beat_t beat);
      cx_delayed entry;
      cx_delayed moved;
      int        m;
      if (east_master[t] >= 0 || allow_timeouts || close_expected[t] || reset_close[t]) begin
        return "";
      end

      // Delayed request order
      if (!is_posted(beat.cmd)) begin
        entry = find_delayed(t, beat, moved);
        if (entry == null) begin
          return "";
        end
        m = entry.master;
        if (pending[m].size() > 0 && pending[m][0].seq < entry.first_seq) begin
          return $sformatf("target %0d shows %s ahead of posted beat %s", t, entry.text(),
                           beat_text(pending[m][0].beat));
        end
        return "";
      end

      // Posted burst order
      m = burst_master(t, beat, 1 << 20);
      if (m >= 0 && burst_master(t, beat, 0) != m) begin
        return $sformatf("target %0d shows %s while master %0d still has earlier posted beats", t,
                         beat_text(beat), m);
      end
      return "";
    endfunction

    // ========================================================================
    // East completion handshake
    // ========================================================================

    function string target_completion(int t, beat_t beat);
      cx_delayed entry;
      entry = bound[t][beat.tag];

      // Discarded answers
      if (!outstanding(entry)) begin
        discarded_completions++;
        return "";
      end

      case (beat.cmd)
        OK: begin
          entry.target_data.push_back(beat.data);
          if (beat.last) begin
            entry.target_ok = 1'b1;
            release_tag(t, entry);
          end
        end
        RETRY: begin
          entry.outstanding = 1'b0;
        end
        default: begin
          entry.target_error = 1'b1;
          release_tag(t, entry);
        end
      endcase
      return "";
    endfunction

    function bit outstanding(cx_delayed entry);
      if (entry == null) begin
        return 1'b0;
      end
      return entry.outstanding && !entry.ended;
    endfunction

    function void release_tag(int t, cx_delayed entry);
      bound[t][entry.target_tag] = null;
      entry.target_tag  = -1;
      entry.outstanding = 1'b0;
    endfunction

    // ========================================================================
    // West completion handshake
    // ========================================================================

    // Identical requests of two masters look alike at the target, so the switch's routing names
    // the master that a target answer belongs to
    function void claim(cx_delayed entry, int index, logic [3:0] status);
      cx_delayed twin;
      if (index < entry.target_data.size() || (status == ERROR && entry.target_error)) begin
        return;
      end
      for (int m = 0; m < 4; m++) begin
        foreach (active[m][key]) begin
          twin = active[m][key];
          if (twin == entry || twin.ended || twin.target != entry.target || twin.addr != entry.addr ||
              twin.cmd != entry.cmd || twin.be != entry.be) begin
            continue;
          end
          if ((status == OK && twin.target_data.size() > index) || (status == ERROR && twin.target_error)) begin
            swap(entry, twin);
            return;
          end
        end
      end
    endfunction

    function void swap(cx_delayed first, cx_delayed second);
      cx_delayed spare;
      spare = new();
      copy_target_side(spare, first);
      copy_target_side(first, second);
      copy_target_side(second, spare);
      if (first.target_tag >= 0) begin
        bound[first.target][first.target_tag] = first;
      end
      if (second.target_tag >= 0) begin
        bound[second.target][second.target_tag] = second;
      end
    endfunction

    function void copy_target_side(cx_delayed to, cx_delayed from);
      to.target_tag     = from.target_tag;
      to.outstanding    = from.outstanding;
      to.sends          = from.sends;
      to.sent_data      = from.sent_data;
      to.target_ok      = from.target_ok;
      to.target_error   = from.target_error;
      to.target_data    = from.target_data;
    endfunction

    // Answers in request order
    function string master_completion(int m, beat_t beat);
      cx_delayed entry;
      if (answer_order[m].size() == 0) begin
        return $sformatf("master %0d received completion %s for no open request", m, beat_text(beat));
      end
      entry = answer_order[m][0];
      if (key_of(beat) != {entry.addr, entry.be, entry.tag}) begin
        return $sformatf("master %0d completion %s, expected the answer to %s", m, beat_text(beat), entry.text());
      end
      if (beat.cmd != OK && beat.data != 64'd0) begin
        return $sformatf("master %0d status %h beat carries data %016h", m, beat.cmd, beat.data);
      end
      claim(entry, entry.west_beats, beat.cmd);

      case (beat.cmd)
        RETRY: begin
          void'(answer_order[m].pop_front());
          if (!beat.last || entry.west_beats != 0) begin
            return $sformatf("master %0d RETRY %s inside a data answer", m, beat_text(beat));
          end
          return "";
        end
        ERROR: begin
          void'(answer_order[m].pop_front());
          finish(entry);
          if (!beat.last) begin
            return $sformatf("master %0d ERROR %s without last", m, beat_text(beat));
          end
          if (!entry.target_error && !allow_timeouts) begin
            return $sformatf("master %0d ERROR for %s, which its target never refused", m, entry.text());
          end
          return "";
        end
        OK: begin
          return data_beat(entry, beat);
        end
        default: begin
          void'(answer_order[m].pop_front());
          return $sformatf("master %0d completion %s has no status code", m, beat_text(beat));
        end
      endcase
    endfunction

    function string data_beat(cx_delayed entry, beat_t beat);
      int    index;
      int    length;
      string problem;
      index   = entry.west_beats;
      length  = is_read(entry.cmd) ? completion_beats(entry.cmd) : 1;
      problem = "";
      entry.west_beats++;

      if (index >= entry.target_data.size()) begin
        problem = $sformatf("master %0d OK beat %0d for %s before its target sent it", entry.master, index,
                            entry.text());
      end else if (!is_read(entry.cmd) && beat.data != 64'd0) begin
        problem = $sformatf("master %0d delayed write %s acknowledged with data %016h", entry.master, entry.text(),
                            beat.data);
      end else if (is_read(entry.cmd) && beat.data != entry.target_data[index]) begin
        problem = $sformatf("master %0d beat %0d of %s: data %016h, target sent %016h", entry.master, index,
                            entry.text(), beat.data, entry.target_data[index]);
      end else if (is_read(entry.cmd) && entry.predicted_valid && !written_after(entry) &&
                   beat.data != entry.predicted[index]) begin
        problem = $sformatf("master %0d beat %0d of %s: data %016h, written %016h", entry.master, index,
                            entry.text(), beat.data, entry.predicted[index]);
      end
      if (problem == "" && beat.last != (index == length - 1)) begin
        problem = $sformatf("master %0d beat %0d of %s has last %0d", entry.master, index, entry.text(),
                            beat.last);
      end
      if (beat.last || index == length - 1) begin
        void'(answer_order[entry.master].pop_front());
        finish(entry);
      end
      return problem;
    endfunction

    function bit written_after(cx_delayed entry);
      logic [31:0] addr;
      for (int i = 0; i < completion_beats(entry.cmd); i++) begin
        addr = entry.addr + 32'(8 * i);
        if (written_seq[entry.master].exists(addr) && written_seq[entry.master][addr] > entry.first_seq) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void finish(cx_delayed entry);
      entry.ended = 1'b1;
      active[entry.master].delete({entry.addr, entry.be, entry.tag});
    endfunction

    // ========================================================================
    // Closed ports
    // ========================================================================

    // Everything in flight lost
    function void ports_closed();
      for (int m = 0; m < 4; m++) begin
        foreach (pending[m][i]) begin
          uncertain[pending[m][i].beat.addr] = 1'b1;
        end
        pending[m].delete();
        open_burst[m] = 1'b0;
        foreach (active[m][key]) begin
          active[m][key].ended = 1'b1;
        end
        active[m].delete();
        answer_order[m].delete();
      end
      for (int t = 0; t < 4; t++) begin
        east_master[t]    = -1;
        close_expected[t] = 1'b0;
        reset_close[t]    = 1'b1;
        follow_check[t]   = 1'b0;
      end
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    function int posted_left();
      int count;
      count = 0;
      for (int m = 0; m < 4; m++) begin
        count += pending[m].size();
      end
      return count;
    endfunction

    function int delayed_left();
      int count;
      count = 0;
      for (int m = 0; m < 4; m++) begin
        count += active[m].num();
      end
      return count;
    endfunction

  endclass

endpackage
