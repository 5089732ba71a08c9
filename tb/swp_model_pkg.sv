// Switch reference model
package swp_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 16;
  localparam int PARTS = 4;
  localparam int ENTRIES = 512;
  localparam int HARD_STOP = 1519;
  localparam int QUEUE_DEPTH = 64;
  localparam int FREE_CELLS_IDLE = 512 - 32;
  localparam int FREE_DESCS_IDLE = 256 - 16;
  localparam int CONST_RESET = 32'h0300_0000;
  localparam int QUOTA_RESET = 32;
  localparam int TICK_DIV_RESET = 124999;
  localparam int ID_VALUE = 32'h5357_0001;

  // Ingress counters
  localparam int IC_FRAMES = 0;
  localparam int IC_CRC = 1;
  localparam int IC_LENGTH = 2;
  localparam int IC_VL = 3;
  localparam int IC_POLICER = 4;
  localparam int IC_OVERFLOW = 5;
  localparam int IC_MAC = 6;
  localparam int IC_HIGH_WATER = 7;

  // Egress counters
  localparam int EC_FRAMES = 0;
  localparam int EC_UNDERRUN = 1;
  localparam int EC_QUEUE_FULL = 2;
  localparam int EC_QUOTA = 3;

  // A copy that the lane may already have released, in bytes not yet sent
  localparam int RELEASE_MARGIN = 176;

  // Commits this close together may reach the queues in either order
  localparam int COMMIT_WINDOW = 32;

  typedef byte unsigned byte_queue_t[$];

  // CRC-32 of IEEE 802.3, reflected
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    bit [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  function automatic string ic_name(int counter);
    case (counter)
      IC_FRAMES: return "frames";
      IC_CRC: return "crc";
      IC_LENGTH: return "length";
      IC_VL: return "vl";
      IC_POLICER: return "policer";
      IC_OVERFLOW: return "overflow";
      IC_MAC: return "mac_error";
      default: return "high_water";
    endcase
  endfunction

  function automatic string ec_name(int counter);
    case (counter)
      EC_FRAMES: return "frames";
      EC_UNDERRUN: return "underrun";
      EC_QUEUE_FULL: return "queue_full";
      default: return "quota";
    endcase
  endfunction

  function automatic string set_name(bit [6:0] outcomes);
    string text;
    text = "";
    for (int c = 0; c < 7; c++)
      if (outcomes[c])
        text = {text, (text == "") ? "" : "|", ic_name(c)};
    return text;
  endfunction

  class swp_frame;
    int unsigned id;
    int src;
    byte unsigned data[$];
    int user_at;
    int gap_before;
    int pause_at;
    int pause_len;
    int t_first;
    int t_last;
    bit ended;
    bit lost;
    bit [6:0] outcomes;
    bit [6:0] possible;
    int vl;
    bit prio;
    bit [15:0] mask;
    bit committed;
    int delivered_copies;

    function new();
      user_at = -1;
      gap_before = 0;
      pause_at = -1;
      pause_len = 0;
      t_first = -1;
      t_last = -1;
      ended = 0;
      lost = 0;
      outcomes = 0;
      possible = 0;
      vl = -1;
      prio = 0;
      mask = 0;
      committed = 0;
      delivered_copies = 0;
    endfunction

    function int len();
      return data.size();
    endfunction

    function string name();
      return $sformatf("frame %0d (port %0d, %0d bytes, VL %0d)", id, src, data.size(), vl);
    endfunction
  endclass

  class swp_copy;
    swp_frame frame;
    int port;
    bit prio;
    int cells;
    int seq;
    int t_enq;
    int held_hi;
    int queue_hi;
    int held_lo;
    int queue_lo;
    bit certain;
    bit [1:0] drop_reasons;
    bit delivered;
    bit dropped;

    function new(swp_frame f, int p);
      frame = f;
      port = p;
      prio = f.prio;
      cells = (f.len() + 63) / 64;
      seq = 0;
      t_enq = 0;
      held_hi = 0;
      queue_hi = 0;
      certain = 0;
      drop_reasons = 0;
      delivered = 0;
      dropped = 0;
    endfunction
  endclass

  class swp_entry;
    int mask;
    int max_len;
    int bag;
    int prio;
    int ceiling;
    int acc_lo;
    int acc_hi;

    function new();
      clear();
    endfunction

    function void clear();
      mask = 0;
      max_len = 0;
      bag = 0;
      prio = 0;
      ceiling = 0;
      acc_lo = 0;
      acc_hi = 0;
    endfunction

    function bit [31:0] word0();
      return {1'b0, prio[0], bag[2:0], max_len[10:0], mask[15:0]};
    endfunction
  endclass

  class swp_model;
    bit [31:0] const_field[PARTS];
    int quota[PARTS];
    int tick_div;
    swp_entry table_[PARTS][ENTRIES];
    bit refill_open[PARTS];

    swp_frame by_id[int unsigned];
    swp_frame ended_frames[$];
    swp_copy live[PORTS][$];
    swp_copy closed_copies[$];
    int rx_done[PORTS];
    int ic_exact[PORTS][7];
    int ec_exact[PORTS][4];
    int delivered[PORTS];
    int tx_partial[PORTS];
    int next_seq;
    int unsigned next_id;

    bit overflow_window;
    int overflow_until;
    bit zero_entry_any_length;
    int now;
    int errors;
    int max_errors;
    bit verbose;

    // The last count of copies still expected, kept until a live queue changes, because the drains ask for it
    // every cycle and a thousand copies can wait in stalled queues
    int counted_outstanding;
    bit counted_certain_only;
    bit [15:0] counted_ignored;

    function new();
      for (int q = 0; q < PARTS; q++)
        for (int e = 0; e < ENTRIES; e++)
          table_[q][e] = new();
      next_id = 1;
      errors = 0;
      max_errors = 20;
      verbose = 0;
      reset_all();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL cycle %0d: %s", now, text);
      if (errors == max_errors)
        $display("BENCH FAIL: further failures are counted but not printed");
    endfunction

    // Return the switch to its state after a functional reset
    function void reset_all();
      counted_outstanding = -1;
      for (int q = 0; q < PARTS; q++) begin
        const_field[q] = CONST_RESET;
        quota[q] = QUOTA_RESET;
        refill_open[q] = 0;
        for (int e = 0; e < ENTRIES; e++)
          table_[q][e].clear();
      end
      tick_div = TICK_DIV_RESET;
      foreach (by_id[id])
        if (by_id[id].t_first >= 0)
          by_id[id].lost = 1;
      ended_frames.delete();
      closed_copies.delete();
      for (int p = 0; p < PORTS; p++) begin
        live[p].delete();
        rx_done[p] = 0;
        delivered[p] = 0;
        tx_partial[p] = 0;
        for (int c = 0; c < 7; c++)
          ic_exact[p][c] = 0;
        for (int c = 0; c < 4; c++)
          ec_exact[p][c] = 0;
      end
      next_seq = 0;
      overflow_window = 0;
      overflow_until = -1;
    endfunction

    // Drop frames that have no more use, after the counters were checked
    function void forget_old();
      int unsigned ids[$];
      foreach (by_id[id])
        if (by_id[id].lost || by_id[id].ended)
          ids.push_back(id);
      foreach (ids[i])
        by_id.delete(ids[i]);
    endfunction

    // Build a frame with its tag: source port and identifier in bytes 6 to 11
    function swp_frame make_frame(int src, int vl, int len, bit bad_fcs = 0, int q_const = -1);
      swp_frame f;
      bit [31:0] crc;
      bit [31:0] field;
      int body;
      f = new();
      f.id = next_id++;
      f.src = src;
      field = const_field[(q_const < 0) ? (src % PARTS) : q_const];
      body = (len >= 4) ? len - 4 : len;
      for (int i = 0; i < body; i++) begin
        byte unsigned value;
        case (i)
          0: value = field[31:24];
          1: value = field[23:16];
          2: value = field[15:8];
          3: value = field[7:0];
          4: value = vl[15:8];
          5: value = vl[7:0];
          6: value = 8'h02;
          7: value = src[7:0];
          8: value = f.id[31:24];
          9: value = f.id[23:16];
          10: value = f.id[15:8];
          11: value = f.id[7:0];
          12: value = len[15:8];
          13: value = len[7:0];
          default: value = $urandom_range(255, 0);
        endcase
        f.data.push_back(value);
      end
      if (len >= 4) begin
        crc = 32'hFFFF_FFFF;
        foreach (f.data[i])
          crc = crc32_byte(crc, f.data[i]);
        crc = ~crc;
        if (bad_fcs)
          crc[$urandom_range(31, 0)] ^= 1'b1;
        for (int i = 0; i < 4; i++)
          f.data.push_back(crc[8 * i +: 8]);
      end
      by_id[f.id] = f;
      return f;
    endfunction

    // Recompute the FCS after a test has changed the frame
    function void fix_fcs(swp_frame f);
      bit [31:0] crc;
      int body;
      body = f.len() - 4;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < body; i++)
        crc = crc32_byte(crc, f.data[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++)
        f.data[body + i] = crc[8 * i +: 8];
    endfunction

    function bit fcs_ok(swp_frame f);
      bit [31:0] crc;
      crc = 32'hFFFF_FFFF;
      foreach (f.data[i])
        crc = crc32_byte(crc, f.data[i]);
      return crc == 32'hDEBB_20E3;
    endfunction

    // Write of an entry word through the register port
    function void entry_write(int q, int e, int word, bit [31:0] value);
      swp_entry entry;
      entry = table_[q][e];
      case (word)
        0: begin
          entry.mask = value[15:0];
          entry.max_len = value[26:16];
          entry.bag = value[29:27];
          entry.prio = value[30];
        end
        1: entry.ceiling = value[15:0];
        2: begin
          entry.acc_lo = value[15:0];
          entry.acc_hi = value[15:0];
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] entry_read(int q, int e, int word);
      swp_entry entry;
      entry = table_[q][e];
      case (word)
        0: return entry.word0();
        1: return entry.ceiling;
        2: return entry.acc_lo;
        default: return 0;
      endcase
    endfunction

    // Decide a frame at its last byte
    function void frame_end(swp_frame f, int cycle);
      int q;
      int reason;
      bit commit_possible;
      bit commit_certain;
      bit [6:0] outcomes;
      swp_entry entry;
      int len;

      counted_outstanding = -1;
      q = f.src % PARTS;
      len = f.len();
      f.t_last = cycle;
      f.ended = 1;
      rx_done[f.src]++;
      outcomes = 0;
      reason = -1;
      entry = null;

      // Find the first reason in the order of the specification
      if (f.user_at >= 0)
        reason = IC_MAC;
      else if (len >= HARD_STOP)
        reason = IC_LENGTH;
      else if (len < 6 || {f.data[0], f.data[1], f.data[2], f.data[3]} != const_field[q] ||
               {f.data[4], f.data[5]} >= ENTRIES)
        reason = IC_VL;
      else begin
        f.vl = {f.data[4], f.data[5]};
        entry = table_[q][f.vl];
        if (!fcs_ok(f))
          reason = IC_CRC;
        else if (len < 64 || len > entry.max_len) begin
          reason = IC_LENGTH;
          if (entry.max_len == 0 && entry.mask == 0 && len >= 64)
            outcomes[IC_POLICER] = 1;
        end
        else if (entry.mask == 0)
          reason = IC_POLICER;
      end

      if (reason >= 0)
        outcomes[reason] = 1;
      else if (entry.acc_lo >= len)
        outcomes[IC_FRAMES] = 1;
      else if (entry.acc_hi < len)
        outcomes[IC_POLICER] = 1;
      else begin
        outcomes[IC_FRAMES] = 1;
        outcomes[IC_POLICER] = 1;
      end
      if (overflow_window || (overflow_until >= 0 && f.t_first <= overflow_until))
        outcomes[IC_OVERFLOW] = 1;

      f.outcomes = outcomes;
      f.possible = outcomes;
      commit_possible = outcomes[IC_FRAMES];
      commit_certain = (outcomes == 7'b1);

      // Debit the account, or widen its bounds when the outcome is open
      if (commit_possible) begin
        int lo;
        int hi;
        int kept;
        lo = entry.acc_lo;
        hi = entry.acc_hi;
        if (commit_certain) begin
          lo -= len;
          hi -= len;
        end
        else begin
          kept = (outcomes == 7'b0010001) ? len - 1 : hi;
          lo = (lo >= len) ? lo - len : 0;
          hi = (hi - len > kept) ? hi - len : kept;
        end
        if (refill_open[q] && entry.ceiling > hi)
          hi = entry.ceiling;
        entry.acc_lo = lo;
        entry.acc_hi = hi;
      end
      if (commit_certain) begin
        f.committed = 1;
        ic_exact[f.src][IC_FRAMES]++;
      end
      else if ($countones(outcomes) == 1) begin
        for (int c = 0; c < 7; c++)
          if (outcomes[c])
            ic_exact[f.src][c]++;
      end
      ended_frames.push_back(f);
      if (verbose)
        $display("model %0d: %s ends, %s", cycle, f.name(), set_name(outcomes));

      // Enqueue a copy at every port of the mask
      if (commit_possible) begin
        f.prio = entry.prio[0];
        f.mask = entry.mask[15:0];
        for (int d = 0; d < PORTS; d++)
          if (f.mask[d])
            enqueue(f, d, commit_certain);
      end
    endfunction

    // Decide the copy at the queue of port d, bounding what the hardware may already have sent
    function void enqueue(swp_frame f, int d, bit commit_certain);
      swp_copy c;
      int held_hi;
      int held_lo;
      int queue_hi;
      int queue_lo;
      int first_seen[2];
      bit full_hi;
      bit full_lo;
      bit quota_hi;
      bit quota_lo;
      int q;

      c = new(f, d);
      c.seq = next_seq++;
      q = d % PARTS;
      held_hi = 0;
      held_lo = 0;
      queue_hi = 0;
      queue_lo = 0;
      first_seen[0] = 0;
      first_seen[1] = 0;
      for (int i = 0; i < live[d].size(); i++) begin
        swp_copy x;
        bit near_head;
        bit concurrent;
        x = live[d][i];
        near_head = first_seen[x.prio] < 2;
        concurrent = now - x.t_enq <= COMMIT_WINDOW;
        first_seen[x.prio]++;
        held_hi += x.cells;
        if (x.prio == c.prio)
          queue_hi++;
        if (x.certain && !concurrent && !(near_head && x.frame.len() <= tx_partial[d] + RELEASE_MARGIN))
          held_lo += x.cells;
        if (x.certain && !concurrent && x.prio == c.prio && !near_head)
          queue_lo++;

        // An earlier copy may have come after this one
        if (concurrent) begin
          x.held_hi += c.cells;
          if (x.prio == c.prio)
            x.queue_hi++;
          if (x.held_hi >= quota[q] || x.queue_hi >= QUEUE_DEPTH) begin
            x.certain = 0;
            x.drop_reasons |= {x.held_hi >= quota[q], x.queue_hi >= QUEUE_DEPTH};
          end
        end
      end
      full_hi = queue_hi >= QUEUE_DEPTH;
      full_lo = queue_lo >= QUEUE_DEPTH;
      quota_hi = held_hi >= quota[q];
      quota_lo = held_lo >= quota[q];
      c.drop_reasons = {quota_hi, full_hi};
      c.t_enq = now;
      c.held_lo = held_lo;
      c.queue_lo = queue_lo;
      c.held_hi = held_hi;
      c.queue_hi = queue_hi;

      if (full_lo || quota_lo) begin
        // Dropped for sure when the frame commits
        c.dropped = 1;
        closed_copies.push_back(c);
        if (verbose)
          $display("model: copy of frame %0d for port %0d dropped (held %0d..%0d, queue %0d..%0d)",
                   f.id, d, held_lo, held_hi, queue_lo, queue_hi);
        return;
      end
      c.certain = commit_certain && !(full_hi || quota_hi);
      c.t_enq = now;
      c.held_hi = held_hi;
      c.queue_hi = queue_hi;
      live[d].push_back(c);
    endfunction

    // Check one frame seen on a tx stream
    function void tx_frame(int d, byte_queue_t bytes, int cycle);
      int unsigned id;
      int src;
      swp_frame f;
      swp_copy c;
      int index;

      counted_outstanding = -1;
      tx_partial[d] = 0;
      if (bytes.size() < 12) begin
        fail($sformatf("port %0d sent a frame of %0d bytes, too short to carry a tag", d, bytes.size()));
        return;
      end
      src = bytes[7];
      id = {bytes[8], bytes[9], bytes[10], bytes[11]};
      if (!by_id.exists(id)) begin
        fail($sformatf("port %0d sent an unknown frame (tag port %0d, id %0d, %0d bytes)", d, src, id, bytes.size()));
        return;
      end
      f = by_id[id];
      if (f.src != src) begin
        fail($sformatf("port %0d sent %s with source tag %0d", d, f.name(), src));
        return;
      end
      if (f.lost) begin
        fail($sformatf("port %0d sent %s, which was lost in a reset", d, f.name()));
        return;
      end
      if (!f.ended) begin
        fail($sformatf("port %0d sent %s before its last byte arrived", d, f.name()));
        return;
      end
      index = -1;
      for (int i = 0; i < live[d].size(); i++)
        if (live[d][i].frame == f) begin
          index = i;
          break;
        end
      if (index < 0) begin
        string why;
        why = "";
        foreach (closed_copies[i])
          if (closed_copies[i].frame == f && closed_copies[i].port == d)
            why = $sformatf(", dropped at enqueue in cycle %0d with %0d to %0d cells held and %0d to %0d queued",
                            closed_copies[i].t_enq, closed_copies[i].held_lo, closed_copies[i].held_hi,
                            closed_copies[i].queue_lo, closed_copies[i].queue_hi);
        fail($sformatf("port %0d sent %s, which the model drops or does not send there (%s, mask %h%s)",
                       d, f.name(), set_name(f.outcomes), f.mask, why));
        return;
      end
      c = live[d][index];

      // Compare every byte
      if (bytes.size() != f.len())
        fail($sformatf("port %0d sent %s with %0d bytes", d, f.name(), bytes.size()));
      else
        foreach (bytes[i])
          if (bytes[i] != f.data[i]) begin
            fail($sformatf("port %0d sent %s with byte %0d = %h, expected %h", d, f.name(), i, bytes[i], f.data[i]));
            break;
          end

      // Keep the order of one ingress port, egress port and priority
      for (int i = 0; i < index; i++) begin
        swp_copy x;
        x = live[d][i];
        if (x.frame.src == src && x.prio == c.prio && !x.delivered) begin
          if (x.certain)
            fail($sformatf("port %0d sent %s ahead of %s, which was lost or is out of order",
                           d, f.name(), x.frame.name()));
          x.dropped = 1;
        end
      end
      c.delivered = 1;
      f.delivered_copies++;
      f.committed = 1;
      delivered[d]++;
      live[d].delete(index);
      for (int i = live[d].size() - 1; i >= 0; i--)
        if (live[d][i].dropped) begin
          closed_copies.push_back(live[d][i]);
          live[d].delete(i);
        end
      if (verbose)
        $display("model %0d: port %0d sent %s", cycle, d, f.name());
    endfunction

    // Copies that the model still expects
    function int outstanding(bit certain_only = 1, bit [15:0] ignored = 0);
      int count;
      if (counted_outstanding >= 0 && certain_only == counted_certain_only && ignored == counted_ignored)
        return counted_outstanding;
      count = 0;
      for (int d = 0; d < PORTS; d++)
        for (int i = 0; i < live[d].size(); i++)
          if ((!certain_only || live[d][i].certain) && !ignored[live[d][i].frame.src])
            count++;
      counted_outstanding = count;
      counted_certain_only = certain_only;
      counted_ignored = ignored;
      return count;
    endfunction

    function void report_outstanding();
      for (int d = 0; d < PORTS; d++)
        for (int i = 0; i < live[d].size(); i++)
          if (live[d][i].certain)
            fail($sformatf("port %0d never sent %s", d, live[d][i].frame.name()));
    endfunction

    // Close every copy at quiescence: what was not sent was dropped
    function void settle();
      counted_outstanding = -1;
      for (int d = 0; d < PORTS; d++) begin
        int missing;
        missing = 0;
        for (int i = 0; i < live[d].size(); i++) begin
          if (live[d][i].certain) begin
            if (missing < 2)
              fail($sformatf("port %0d never sent %s", d, live[d][i].frame.name()));
            missing++;
          end
          live[d][i].dropped = 1;
          closed_copies.push_back(live[d][i]);
        end
        if (missing > 2)
          fail($sformatf("port %0d never sent %0d more frames", d, missing - 2));
        live[d].delete();
      end
    endfunction

    // Check the counters read from the switch against the model
    function void check_counters(int ic_hw[PORTS][8], int ec_hw[PORTS][4]);
      int lo[7];
      int hi[7];
      int sum;
      int elo[4];
      int ehi[4];
      bit [6:0] left;

      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 7; c++) begin
          lo[c] = ic_exact[p][c];
          hi[c] = ic_exact[p][c];
        end
        foreach (ended_frames[i]) begin
          swp_frame f;
          f = ended_frames[i];
          if (f.src != p || f.lost || $countones(f.outcomes) == 1)
            continue;
          left = f.outcomes;
          if (f.delivered_copies > 0)
            left = 7'b1;
          else if (left[IC_FRAMES] && copies_would_show(f))
            left[IC_FRAMES] = 0;
          if ($countones(left) == 1) begin
            for (int c = 0; c < 7; c++)
              if (left[c]) begin
                lo[c]++;
                hi[c]++;
              end
          end
          else
            for (int c = 0; c < 7; c++)
              if (left[c])
                hi[c]++;
        end
        sum = 0;
        for (int c = 0; c < 7; c++) begin
          if (ic_hw[p][c] < 0) begin
            sum = -1 << 20;
            continue;
          end
          sum += ic_hw[p][c];
          if (ic_hw[p][c] < lo[c] || ic_hw[p][c] > hi[c]) begin
            if (lo[c] == hi[c])
              fail($sformatf("port %0d ingress counter %s is %0d, expected %0d", p, ic_name(c), ic_hw[p][c], lo[c]));
            else
              fail($sformatf("port %0d ingress counter %s is %0d, expected %0d to %0d", p, ic_name(c), ic_hw[p][c], lo[c], hi[c]));
          end
        end
        if (sum >= 0 && sum != rx_done[p])
          fail($sformatf("port %0d ingress counters add up to %0d, but %0d frames ended", p, sum, rx_done[p]));

        // Egress
        for (int c = 0; c < 4; c++) begin
          elo[c] = ec_exact[p][c];
          ehi[c] = ec_exact[p][c];
        end
        elo[EC_FRAMES] = delivered[p];
        ehi[EC_FRAMES] = delivered[p];
        foreach (closed_copies[i]) begin
          swp_copy x;
          x = closed_copies[i];
          if (x.port != p || x.delivered)
            continue;
          if (x.frame.committed && x.drop_reasons == 0 && !x.certain)
            fail($sformatf("port %0d never sent %s", p, x.frame.name()));
          else if (x.frame.committed && $countones(x.drop_reasons) == 1) begin
            elo[x.drop_reasons[0] ? EC_QUEUE_FULL : EC_QUOTA]++;
            ehi[x.drop_reasons[0] ? EC_QUEUE_FULL : EC_QUOTA]++;
          end
          else begin
            if (x.drop_reasons[0])
              ehi[EC_QUEUE_FULL]++;
            if (x.drop_reasons[1])
              ehi[EC_QUOTA]++;
          end
        end
        for (int c = 0; c < 4; c++)
          if (ec_hw[p][c] >= 0 && (ec_hw[p][c] < elo[c] || ec_hw[p][c] > ehi[c])) begin
            if (elo[c] == ehi[c])
              fail($sformatf("port %0d egress counter %s is %0d, expected %0d", p, ec_name(c), ec_hw[p][c], elo[c]));
            else
              fail($sformatf("port %0d egress counter %s is %0d, expected %0d to %0d", p, ec_name(c), ec_hw[p][c], elo[c], ehi[c]));
          end
      end
    endfunction

    // A frame that was committed would have shown on a port where no drop was possible
    function bit copies_would_show(swp_frame f);
      bit shown;
      shown = 0;
      foreach (closed_copies[i])
        if (closed_copies[i].frame == f && closed_copies[i].drop_reasons == 0)
          shown = 1;
      return shown;
    endfunction

    // Bounds of the top drop counter from the counters read
    function void top_drop_bounds(int ic_hw[PORTS][8], int ec_hw[PORTS][4], output int lo, output int hi);
      lo = 0;
      hi = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 1; c < 7; c++) begin
          hi += ic_hw[p][c];
          if (c != IC_OVERFLOW)
            lo += ic_hw[p][c];
        end
        hi += ec_hw[p][EC_QUEUE_FULL] + ec_hw[p][EC_QUOTA];
      end
    endfunction
  endclass

endpackage
