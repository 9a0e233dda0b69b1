// Flit records, random numbers and the reference model of the flit buffer testbench
package psb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int CLASSES = 4;
  localparam int REQ = 0;
  localparam int RWD = 1;
  localparam int NDR = 2;
  localparam int DRS = 3;
  localparam int TRACKER_ENTRIES = 32;

  // Flit states
  localparam int OFFERED = 0;
  localparam int IN_BLOCK = 1;
  localparam int LEAVING = 2;
  localparam int DELIVERED = 3;
  localparam int LOST_IN_RESET = 4;
  localparam int REPORTED = 5;

  function automatic string class_name(int cls);
    case (cls)
      REQ: return "REQ";
      RWD: return "RWD";
      NDR: return "NDR";
      default: return "DRS";
    endcase
  endfunction

  // xorshift64, so that every simulator draws the same sequence
  class psb_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low) begin
        return low;
      end
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [255:0] beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  class psb_flit;
    int         id;
    int         src;
    int         cls;
    bit [3:0]   host;
    bit [15:0]  tag;
    int         dest;
    bit [39:0]  addr;
    bit         nocpl;
    bit [255:0] data0;
    bit [255:0] data1;
    int         port;
    int         state;
    bit         held;
    bit         measure;
    int         waiters;
    int         response_delay;
    longint     offered;
    longint     arrived;
    longint     sent;
    longint     left;
    longint     completed;
    longint     due;

    function new(int id);
      this.id = id;
      src = 0;
      cls = 0;
      host = 0;
      tag = 0;
      dest = 0;
      addr = 0;
      nocpl = 0;
      data0 = 0;
      data1 = 0;
      port = -1;
      state = OFFERED;
      held = 0;
      measure = 0;
      waiters = 0;
      response_delay = -1;
      offered = -1;
      arrived = -1;
      sent = -1;
      left = -1;
      completed = -1;
      due = 0;
    endfunction

    function bit is_request();
      return cls == REQ || cls == RWD;
    endfunction

    function bit holds_entry();
      return is_request() && !(cls == REQ && nocpl);
    endfunction

    function longint hazard_key();
      return longint'({src[2:0], host, addr});
    endfunction

    function int request_key();
      return int'({src[2:0], host, tag});
    endfunction

    function string describe();
      return $sformatf("flit %0d (%s from port %0d to port %0d, host %0d, tag 0x%04h, addr 0x%010h%s, taken at edge %0d)",
                       id, class_name(cls), src, port, host, tag, is_request() ? addr : 40'h0,
                       (cls == REQ && nocpl) ? ", nocpl" : "", arrived);
    endfunction
  endclass

  // Reference model: expected port, fields, order, holds and tracker use of every flit in the block
  class psb_scoreboard;
    psb_flit by_id [int];
    psb_flit live [int];
    psb_flit order_queue [PORTS][CLASSES][PORTS][$];
    psb_flit writes [longint][$];
    longint  quiet_until [longint];
    longint  release_end [PORTS];
    psb_flit requests [int];
    int      in_use [PORTS][2];
    int      reserved [PORTS][2];
    bit      in_reset;
    string   errors [$];
    int      arrivals;
    int      deliveries;
    int      held_count;
    int      lost_in_reset;

    function new();
      in_reset = 0;
      arrivals = 0;
      deliveries = 0;
      held_count = 0;
      lost_in_reset = 0;
      for (int p = 0; p < PORTS; p++) begin
        release_end[p] = 0;
        for (int c = 0; c < 2; c++) begin
          in_use[p][c] = 0;
          reserved[p][c] = 8;
        end
      end
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function void set_reservation(int p, int req_entries, int rwd_entries);
      reserved[p][REQ] = req_entries;
      reserved[p][RWD] = rwd_entries;
    endfunction

    function int pending();
      return live.num();
    endfunction

    function int shared_in_use(int p);
      int used;
      used = 0;
      for (int c = 0; c < 2; c++) begin
        if (in_use[p][c] > reserved[p][c]) begin
          used += in_use[p][c] - reserved[p][c];
        end
      end
      return used;
    endfunction

    // A first beat was taken at the receive side
    function void arrive(psb_flit f, longint stamp);
      longint key;
      f.arrived = stamp;
      f.state = IN_BLOCK;
      by_id[f.id] = f;
      live[f.id] = f;
      arrivals++;
      order_queue[f.src][f.cls][f.port].push_back(f);
      if (!f.is_request()) begin
        return;
      end

      // hold on the youngest outstanding write of this host and line
      key = f.hazard_key();
      f.held = 0;
      if (writes.exists(key) && writes[key].size() > 0) begin
        f.held = 1;
        writes[key][writes[key].size() - 1].waiters++;
      end else if (quiet_until.exists(key) && stamp <= quiet_until[key]) begin
        f.held = 1;
        if (release_end[f.src] < stamp) begin
          release_end[f.src] = stamp;
        end
        release_end[f.src] += 2;
        quiet_until[key] = release_end[f.src] + 16;
      end
      if (f.held) begin
        held_count++;
      end
      if (f.cls == RWD) begin
        writes[key].push_back(f);
      end

      // tracker entry
      if (f.holds_entry()) begin
        int shared_total;
        shared_total = TRACKER_ENTRIES - reserved[f.src][REQ] - reserved[f.src][RWD];
        if (!(in_use[f.src][f.cls] < reserved[f.src][f.cls] || shared_in_use(f.src) < shared_total)) begin
          error($sformatf("port %0d took a %s with no tracker entry free (REQ %0d, RWD %0d in use, reserved %0d/%0d of %0d): %s",
                          f.src, class_name(f.cls), in_use[f.src][REQ], in_use[f.src][RWD],
                          reserved[f.src][REQ], reserved[f.src][RWD], TRACKER_ENTRIES, f.describe()));
        end
        in_use[f.src][f.cls]++;
        if (requests.exists(f.request_key())) begin
          error($sformatf("testbench reused tag 0x%04h of host %0d at port %0d", f.tag, f.host, f.src));
        end
        requests[f.request_key()] = f;
      end
    endfunction

    // First beat seen at a transmit port; returns the flit or null
    function psb_flit depart(int p, int cls, bit [3:0] host, bit [15:0] tag, bit [39:0] addr,
                             bit [255:0] data, longint stamp);
      psb_flit f;
      psb_flit queue_ref [$];
      int position;
      int id;
      id = int'(data[31:0]);
      if (!by_id.exists(id)) begin
        error($sformatf("port %0d sent a flit that was never taken: %s host %0d tag 0x%04h addr 0x%010h data[31:0] 0x%08h",
                        p, class_name(cls), host, tag, addr, data[31:0]));
        return null;
      end
      f = by_id[id];
      case (f.state)
        LEAVING, DELIVERED: begin
          error($sformatf("port %0d sent %s a second time", p, f.describe()));
          return null;
        end
        LOST_IN_RESET: begin
          error($sformatf("port %0d sent %s, which was in the block at a core reset", p, f.describe()));
          return null;
        end
        REPORTED: begin
          error($sformatf("port %0d sent %s after it was reported missing", p, f.describe()));
          return null;
        end
        default: begin
        end
      endcase

      // header and first beat
      if (f.port != p) begin
        error($sformatf("port %0d sent %s, expected at port %0d", p, f.describe(), f.port));
      end
      if (cls != f.cls || host != f.host || tag != f.tag) begin
        error($sformatf("port %0d sent class %s host %0d tag 0x%04h for %s", p, class_name(cls), host, tag, f.describe()));
      end
      if (addr != (f.is_request() ? f.addr : 40'h0)) begin
        error($sformatf("port %0d sent address 0x%010h for %s", p, addr, f.describe()));
      end
      if (data != f.data0) begin
        error($sformatf("port %0d sent first beat 0x%064h for %s, expected 0x%064h", p, data, f.describe(), f.data0));
      end

      // order against earlier flits of its class, source and destination
      position = -1;
      for (int i = 0; i < order_queue[f.src][f.cls][f.port].size(); i++) begin
        if (order_queue[f.src][f.cls][f.port][i] == f) begin
          position = i;
          break;
        end
      end
      for (int i = 0; i < position; i++) begin
        psb_flit earlier;
        earlier = order_queue[f.src][f.cls][f.port][i];
        if (!(earlier.is_request() && earlier.held && earlier.hazard_key() != f.hazard_key())) begin
          error($sformatf("port %0d sent %s ahead of earlier %s", p, f.describe(), earlier.describe()));
        end
      end
      if (position >= 0) begin
        order_queue[f.src][f.cls][f.port].delete(position);
      end

      // a request leaves only after every earlier write of its host to its line has completed
      if (f.is_request()) begin
        longint key;
        key = f.hazard_key();
        if (writes.exists(key)) begin
          psb_flit open_writes [$];
          open_writes = writes[key];
          for (int i = 0; i < open_writes.size(); i++) begin
            if (open_writes[i].arrived < f.arrived) begin
              error($sformatf("port %0d sent %s before the NDR of earlier write %s left port %0d",
                              p, f.describe(), open_writes[i].describe(), f.src));
            end
          end
        end
      end

      // a completion frees its request's tracker entry at the host's port
      if (!f.is_request()) begin
        int key;
        key = int'({p[2:0], host, tag});
        if (requests.exists(key)) begin
          complete(requests[key], stamp);
        end
      end

      f.state = LEAVING;
      f.sent = stamp;
      return f;
    endfunction

    function void remove_write(longint key, psb_flit w);
      psb_flit open_writes [$];
      if (!writes.exists(key)) begin
        return;
      end
      open_writes = writes[key];
      for (int i = 0; i < open_writes.size(); i++) begin
        if (open_writes[i] == w) begin
          open_writes.delete(i);
          break;
        end
      end
      if (open_writes.size() == 0) begin
        writes.delete(key);
      end else begin
        writes[key] = open_writes;
      end
    endfunction

    function void complete(psb_flit r, longint stamp);
      longint key;
      requests.delete(r.request_key());
      in_use[r.src][r.cls]--;
      r.completed = stamp;
      if (r.cls != RWD) begin
        return;
      end
      key = r.hazard_key();
      remove_write(key, r);

      // waiters of this write are linked one a slot, behind those of other writes
      if (release_end[r.src] < stamp) begin
        release_end[r.src] = stamp;
      end
      release_end[r.src] += 2 * r.waiters;
      quiet_until[key] = release_end[r.src] + 16;
    endfunction

    // Second beat seen at a transmit port
    function void finish(psb_flit f, int p, bit [255:0] data, longint stamp);
      if (data != f.data1) begin
        error($sformatf("port %0d sent second beat 0x%064h for %s, expected 0x%064h", p, data, f.describe(), f.data1));
      end
      f.state = DELIVERED;
      f.left = stamp;
      deliveries++;
      live.delete(f.id);
    endfunction

    function void core_reset_begin();
      in_reset = 1;
    endfunction

    // Every flit still in the block at the end of a core reset is lost, and the tracker is empty
    function void core_reset_end();
      foreach (live[id]) begin
        live[id].state = LOST_IN_RESET;
        lost_in_reset++;
      end
      live.delete();
      for (int s = 0; s < PORTS; s++) begin
        release_end[s] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          for (int d = 0; d < PORTS; d++) begin
            order_queue[s][c][d].delete();
          end
        end
        for (int c = 0; c < 2; c++) begin
          in_use[s][c] = 0;
        end
      end
      writes.delete();
      quiet_until.delete();
      requests.delete();
      in_reset = 0;
    endfunction

    // Report flits that never left, and take them out of the model
    function int report_missing(string when);
      int count;
      count = 0;
      foreach (live[id]) begin
        psb_flit f;
        f = live[id];
        if (count < 12) begin
          error($sformatf("%s: %s never left", when, f.describe()));
        end
        count++;
        f.state = REPORTED;
        for (int i = 0; i < order_queue[f.src][f.cls][f.port].size(); i++) begin
          if (order_queue[f.src][f.cls][f.port][i] == f) begin
            order_queue[f.src][f.cls][f.port].delete(i);
            break;
          end
        end
        if (f.holds_entry() && requests.exists(f.request_key()) && requests[f.request_key()] == f) begin
          complete(f, 0);
        end else if (f.cls == RWD) begin
          remove_write(f.hazard_key(), f);
        end
      end
      if (count > 12) begin
        error($sformatf("%s: %0d flits in all never left", when, count));
      end
      live.delete();
      return count;
    endfunction

    function int open_requests_at(int p, int cls);
      return in_use[p][cls];
    endfunction
  endclass

endpackage
