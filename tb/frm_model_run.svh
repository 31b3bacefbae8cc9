  // counterexamples of the protocol model, replayed at the ports
  typedef struct {
    int kind;
    int num;
    longint at;
  } model_event_t;

  localparam int EV_TIMER = 3;

  typedef struct {
    int acked;
    int next;
    int last_pay;
    int news;
    bit replaying;
    bit first;
    int ptr;
  } model_tx_t;

  int model_lead = -1;
  int ack_reach_lo [2] = '{-1000, -1000};
  int ack_reach_hi [2] = '{1000, 1000};
  int timer_reach_lo [2] = '{-1000, -1000};
  int timer_reach_hi [2] = '{1000, 1000};
  int commit_lo [2] = '{-1000, -1000};
  int commit_hi [2] = '{1000, 1000};
  int sent_lo [2] = '{-1000, -1000};
  int sent_hi [2] = '{1000, 1000};
  longint model_release = 0;
  bit model_bad = 0;

  function automatic flit_t model_tlp(int id);
    flit_t t = tlp_from_seed(64'h4D4F_0000 + id);
    t[31:0] = id;
    return t;
  endfunction

  function automatic manual_t model_flit(bit payload, int cmd, int num, int id = 0, int len = 8, bit stray = 0);
    manual_t m;
    m.f = seal(payload ? model_tlp(id) : '0, num, cmd, payload, 0, 0);
    m.len = len;
    m.uncorr = 0;
    m.gaps = 0;
    m.stray = stray;
    return m;
  endfunction

  task automatic model_push(int port, manual_t m);
    if (port == HOST) u_host.manual_q.push_back(m);
    else u_cable.manual_q.push_back(m);
  endtask

  function automatic int model_taken(int port);
    return port == HOST ? u_host.taken_at.size() : u_cable.taken_at.size();
  endfunction

  // flits back to back, the last beat of the first taken by the block in cycle last
  task automatic model_send_at(int port, manual_t m [$], longint last);
    int n = model_taken(port);
    if (cyc > last - model_lead) fail($sformatf("model: flit planned for cycle %0d, too late at %0d", last, cyc));
    while (cyc < last - model_lead) @(posedge core_clk);
    foreach (m[i]) model_push(port, m[i]);
    while (model_taken(port) < n + m.size()) @(posedge core_clk);
    foreach (m[i]) begin
      longint got = port == HOST ? u_host.taken_at[n + i] : u_cable.taken_at[n + i];
      if (got != last + 8 * i) fail($sformatf("model: last beat taken in cycle %0d, planned for %0d", got, last + 8 * i));
    end
  endtask

  task automatic model_send(int port, manual_t m);
    int n = model_taken(port);
    int t = 0;
    model_push(port, m);
    while (model_taken(port) == n && t < 200) begin
      @(posedge core_clk);
      t++;
    end
    if (t >= 200) fail("model: flit not taken by the block");
  endtask

  task automatic model_host_flits(int first, int count);
    for (int i = first; i < first + count; i++)
      model_push(HOST, model_flit(1, i == 1 ? CMD_EXPLICIT : CMD_ACK, i == 1 ? 1 : 0, 'h100 + i));
  endtask

  function automatic int model_count(int port);
    return port == HOST ? u_host.captured.size() : u_cable.captured.size();
  endfunction

  function automatic longint model_sof(int port, int i);
    return port == HOST ? u_host.captured_at[i] : u_cable.captured_at[i];
  endfunction

  task automatic model_wait_payloads(int port, int count, int limit = 600);
    int t = 0;
    while (t < limit) begin
      int n = 0;
      flit_t cap [$];
      cap = port == HOST ? u_host.captured : u_cable.captured;
      foreach (cap[i]) if (f_payload(cap[i])) n++;
      if (n >= count) return;
      @(posedge core_clk);
      t++;
    end
    fail($sformatf("model: fewer than %0d payload flits on %s_tx", count, port == HOST ? "host" : "cable"));
  endtask

  function automatic bit model_has_id(int port, int id);
    flit_t cap [$];
    cap = port == HOST ? u_host.captured : u_cable.captured;
    foreach (cap[i]) if (f_payload(cap[i]) && f_id(cap[i]) == id) return 1;
    return 0;
  endfunction

  task automatic model_wait_id(int port, int id, int limit = 400);
    for (int t = 0; t < limit; t++) begin
      flit_t cap [$];
      cap = port == HOST ? u_host.captured : u_cable.captured;
      foreach (cap[i]) if (f_payload(cap[i]) && f_id(cap[i]) == id) return;
      @(posedge core_clk);
    end
    fail($sformatf("model: payload flit %0h not sent on %s_tx", id, port == HOST ? "host" : "cable"));
  endtask

  // one token for each flit sent from capture index from: "N" for a NOP, "E3" or "4" for payload
  function automatic string model_slots(int port, int from, int count);
    string s = "";
    int last = 0;
    flit_t cap [$];
    cap = port == HOST ? u_host.captured : u_cable.captured;
    for (int i = 0; i < cap.size() && i < from + count; i++) begin
      string token = "N";
      if (f_payload(cap[i])) begin
        bit explicit = f_cmd(cap[i]) == CMD_EXPLICIT;
        int seq = explicit ? f_num(cap[i]) : seq_add(last, 1);
        last = seq;
        token = explicit ? $sformatf("E%0d", seq) : $sformatf("%0d", seq);
      end
      if (i >= from) s = {s, s.len() ? " " : "", token};
    end
    return s;
  endfunction

  // payload flits sent on a port from capture index from, as "E1/101 2/102"
  function automatic string model_payloads(int port, int from);
    string s = "";
    int last = 0;
    flit_t cap [$];
    cap = port == HOST ? u_host.captured : u_cable.captured;
    foreach (cap[i]) begin
      if (!f_payload(cap[i])) continue;
      begin
        bit explicit = f_cmd(cap[i]) == CMD_EXPLICIT;
        int seq = explicit ? f_num(cap[i]) : seq_add(last, 1);
        last = seq;
        if (i >= from) s = {s, s.len() ? " " : "", explicit ? $sformatf("E%0d/%0h", seq, f_id(cap[i])) : $sformatf("%0d/%0h", seq, f_id(cap[i]))};
      end
    end
    return s;
  endfunction

  // acks and naks sent on a port from capture index from, repeats merged
  function automatic string model_acks(int port, int from);
    string s = "";
    string prev = "";
    flit_t cap [$];
    cap = port == HOST ? u_host.captured : u_cable.captured;
    for (int i = from; i < cap.size(); i++) begin
      int cmd = f_cmd(cap[i]);
      string token;
      if (cmd != CMD_ACK && cmd != CMD_NAK) continue;
      token = $sformatf("%s%0d", cmd == CMD_NAK ? "K" : "A", f_num(cap[i]));
      if (token != prev) s = {s, s.len() ? " " : "", token};
      prev = token;
    end
    return s;
  endfunction

  // the far end's receive rules over the payload flits of a port: the ids it delivers, and its duplicates
  function automatic string model_far_end(int port, output int dups);
    string s = "";
    int rx_next = 1;
    int rx_last = 0;
    bit need = 1;
    flit_t cap [$];
    cap = port == HOST ? u_host.captured : u_cable.captured;
    dups = 0;
    foreach (cap[i]) begin
      int seq;
      if (!f_payload(cap[i])) continue;
      if (f_cmd(cap[i]) == CMD_EXPLICIT) begin
        seq = f_num(cap[i]);
        need = 0;
      end else if (need) continue;
      else seq = seq_add(rx_last, 1);
      rx_last = seq;
      if (seq == rx_next) begin
        s = {s, s.len() ? " " : "", $sformatf("%0h", f_id(cap[i]))};
        rx_next = seq_add(rx_next, 1);
      end else if (behind(seq, rx_next)) dups++;
      else need = 1;
    end
    return s;
  endfunction

  // sequence number of the payload flit before the one marked with id, and whether that one is explicit
  function automatic string model_before(string seen, string id);
    string prev = "";
    string word = "";
    for (int i = 0; i <= seen.len(); i++) begin
      if (i == seen.len() || seen[i] == " ") begin
        string tail = word.len() >= id.len() ? word.substr(word.len() - id.len(), word.len() - 1) : "";
        if (tail == id) return prev;
        prev = "";
        for (int j = 0; j < word.len() && word[j] != "/"; j++) if (word[j] != "E") prev = {prev, word.substr(j, j)};
        word = "";
      end else word = {word, seen.substr(i, i)};
    end
    return "none";
  endfunction

  function automatic bit model_explicit(string seen, string id);
    string word = "";
    for (int i = 0; i <= seen.len(); i++) begin
      if (i == seen.len() || seen[i] == " ") begin
        string tail = word.len() >= id.len() ? word.substr(word.len() - id.len(), word.len() - 1) : "";
        if (tail == id) return word[0] == "E";
        word = "";
      end else word = {word, seen.substr(i, i)};
    end
    return 0;
  endfunction

  function automatic void model_take(inout model_tx_t s, input model_event_t e);
    int outstanding = seq_diff(s.next, s.acked) - 1;
    bit known = seq_diff(e.num, s.acked) >= 1 && seq_diff(e.num, s.acked) <= outstanding;
    if (e.kind == EV_TIMER) begin
      if (!s.replaying && outstanding > 0) begin
        s.replaying = 1;
        s.first = 1;
        s.ptr = seq_add(s.acked, 1);
      end
      return;
    end
    if (known) begin
      s.acked = e.num;
      if (s.replaying && behind(s.ptr, seq_add(e.num, 1))) s.ptr = seq_add(e.num, 1);
      if (s.replaying && s.ptr == s.next) s.replaying = 0;
    end
    if (e.kind == CMD_NAK && (known || e.num == s.acked) && seq_diff(s.next, s.acked) > 1) begin
      s.replaying = 1;
      s.first = 1;
      s.ptr = seq_add(s.acked, 1);
    end
  endfunction

  // sequence number of the flit that the slot would carry, -1 for a NOP
  function automatic int model_pick(model_tx_t s);
    if (s.replaying) return s.ptr;
    if (s.news > 0) return s.next;
    return -1;
  endfunction

  // transmit rules, one token per slot
  // an event joins the choice of slot at[i]. With late[i] set it took effect after the read-ahead of the slot
  // before and ahead of that slot's commit, which then sends a NOP if the event changes its choice.
  function automatic string model_rules(model_tx_t s, model_event_t events [$], int at [$], bit late [$], int slots);
    string out = "";
    for (int k = 0; k < slots; k++) begin
      string token = "N";
      int pick;
      model_tx_t after;
      foreach (events[i]) if (at[i] == k) model_take(s, events[i]);
      pick = model_pick(s);
      after = s;
      foreach (events[i]) if (at[i] == k + 1 && late[i]) model_take(after, events[i]);
      if (pick >= 0 && model_pick(after) == pick) begin
        if (s.replaying) begin
          token = s.first || s.ptr != seq_add(s.last_pay, 1) ? $sformatf("E%0d", s.ptr) : $sformatf("%0d", s.ptr);
          s.last_pay = s.ptr;
          s.first = 0;
          s.ptr = seq_add(s.ptr, 1);
          if (s.ptr == s.next) s.replaying = 0;
        end else begin
          token = s.next != seq_add(s.last_pay, 1) ? $sformatf("E%0d", s.next) : $sformatf("%0d", s.next);
          s.last_pay = s.next;
          s.next = seq_add(s.next, 1);
          s.news--;
        end
      end
      out = {out, out.len() ? " " : "", token};
    end
    return out;
  endfunction

  int model_misses = 0;
  string model_first_miss = "";

  // an event joins the choice of the first slot whose sof lies more than reach cycles after it. It is late
  // for the slot before if that sof lies at least commit cycles after it.
  function automatic void model_place(int from, model_event_t e, longint shift, output int at, output bit late);
    int p = model_parity();
    int reach = e.kind == EV_TIMER ? timer_reach_lo[p] : ack_reach_lo[p];
    int commit = e.kind == EV_TIMER ? commit_lo[p] - ack_reach_lo[p] + timer_reach_lo[p] : commit_lo[p];
    longint t = e.at + shift;
    if (model_bad) reach += 8;
    at = 0;
    while (from + at < model_count(CABLE) && model_sof(CABLE, from + at) <= t + reach) at++;
    late = at > 0 && model_sof(CABLE, from + at - 1) - t >= commit;
  endfunction

  task automatic model_compare(string what, int from, int acked, int next, int last_pay, int news,
                               model_event_t events [$], int slots);
    model_tx_t start = '{acked: acked, next: next, last_pay: last_pay, news: news, replaying: 0, first: 0, ptr: 0};
    int at [$];
    bit late [$];
    string seen;
    string expected;
    foreach (events[i]) begin
      int k;
      bit l;
      model_place(from, events[i], 0, k, l);
      at.push_back(k);
      late.push_back(l);
    end
    seen = model_slots(CABLE, from, slots);
    expected = model_rules(start, events, at, late, slots);

    // the timer may act up to 24 cycles late, as the timer replay check allows, so later cycles are tried too
    foreach (events[i])
      if (events[i].kind == EV_TIMER)
        for (int delay = 1; delay <= 24 && seen != expected; delay++) begin
          int moved [$] = at;
          bit moved_late [$] = late;
          model_place(from, events[i], delay, moved[i], moved_late[i]);
          if (model_rules(start, events, moved, moved_late, slots) == seen) expected = seen;
        end
    if (seen != expected) begin
      string msg = $sformatf("%s: cable_tx sends %s, the transmit rules give %s", what, seen, expected);
      note({"model: miss: ", msg});
      if (model_misses++ == 0) model_first_miss = msg;
    end
    if (trace_on) for (int k = 0; k < slots && from + k < model_count(CABLE); k++) note($sformatf("slot %0d sof at event + %0d", k, model_sof(CABLE, from + k) - events[0].at));
    else note($sformatf("model: %s: cable_tx sends %s", what, seen));
  endtask

  function automatic void model_miss(string msg);
    note({"model: miss: ", msg});
    if (model_misses++ == 0) model_first_miss = msg;
  endfunction

  task automatic model_tally(string what, int runs);
    if (model_misses > 0)
      fail($sformatf("model: %s: %0d misses in %0d phases, first %s", what, model_misses, runs, model_first_miss));
    model_misses = 0;
  endtask

  task automatic model_session(bit cable_late = 0);
    int t = 0;
    if (cable_late) hold_down[CABLE] = 1;
    core_reset(20);
    model_release = cyc;
    begin
      ahb_rsp_t rsp;
      int tries = 0;
      do begin
        ahb_access(0, A_ID, 0, rsp);
        tries++;
      end while (rsp.error && tries < 30);
    end
    u_host.captured.delete();
    u_host.captured_at.delete();
    u_host.taken_at.delete();
    u_cable.captured.delete();
    u_cable.captured_at.delete();
    u_cable.taken_at.delete();
    if (cable_late) return;
    while (!(status_host[0] && status_cable[0]) && t < 2000) begin
      @(posedge core_clk);
      t++;
    end
    if (t >= 2000) fail("model: no link session");
    wait_core(20);
  endtask

  // slot boundaries keep their parity against the free-running phase bit until tx_ready stalls a slot
  function automatic int model_parity();
    return int'((model_sof(CABLE, model_count(CABLE) - 1) - model_release) & 1);
  endfunction

  task automatic model_align(int parity);
    int n;
    if (model_parity() == parity) return;
    ready_low_len[CABLE] = 1;
    ready_low_beat[CABLE] = 3;
    n = model_count(CABLE);
    while (model_count(CABLE) < n + 3) @(posedge core_clk);
    if (model_parity() != parity) fail("model: slot parity not moved by a one-cycle stall");
  endtask

  task automatic model_reach(int kind, longint event_at, int from, string what);
    int k = from;
    int lo;
    int hi;
    int p = model_parity();
    while (k < model_count(CABLE) && !f_payload(u_cable.captured[k])) k++;
    if (k >= model_count(CABLE) || k == from) begin
      fail($sformatf("model: %s: no replay on cable_tx after it", what));
      return;
    end
    lo = int'(model_sof(CABLE, k - 1) - event_at);
    if (trace_on) note($sformatf("reach %s: slot sofs at %0d and %0d", what, lo, model_sof(CABLE, k) - event_at));
    hi = int'(model_sof(CABLE, k) - event_at) - 1;
    if (kind == EV_TIMER) begin
      timer_reach_lo[p] = lo > timer_reach_lo[p] ? lo : timer_reach_lo[p];
      timer_reach_hi[p] = hi < timer_reach_hi[p] ? hi : timer_reach_hi[p];
    end else begin
      ack_reach_lo[p] = lo > ack_reach_lo[p] ? lo : ack_reach_lo[p];
      ack_reach_hi[p] = hi < ack_reach_hi[p] ? hi : ack_reach_hi[p];
    end
  endtask

  task automatic run_model();
    int nops;
    int dups;
    model_bad = selftest == "model";
    watchdog_cycles = 80000;
    wire_delay[HOST] = 0;
    wire_delay[CABLE] = 0;
    manual[HOST] = 1;
    manual[CABLE] = 1;

    // lead from push to the last beat at the port
    model_session();
    begin
      longint pushed;
      @(posedge core_clk);
      pushed = cyc;
      model_send(CABLE, model_flit(0, CMD_ACK, 0));
      model_lead = int'(u_cable.taken_at[0] - pushed);
    end

    // case 1 at the host hop: the host's timer replay ends at the block's ack, and its next flit is explicit
    model_session();
    model_host_flits(1, 2);
    model_wait_payloads(CABLE, 2);
    wait_core(40);
    model_send(HOST, model_flit(1, CMD_EXPLICIT, 1, 'h101));
    model_send(HOST, model_flit(1, selftest == "skip" ? CMD_ACK : CMD_EXPLICIT, selftest == "skip" ? 0 : 3, 'h103));
    model_send(HOST, model_flit(1, CMD_ACK, 0, 'h104));
    model_wait_payloads(CABLE, 4);
    wait_core(60);
    model_send(CABLE, model_flit(0, CMD_ACK, 4));
    wait_core(40);
    begin
      string seen = model_payloads(CABLE, 0);
      string expected = model_bad ? "E1/101 2/102 3/104 4/103" : "E1/101 2/102 3/103 4/104";
      if (seen != expected) fail($sformatf("model: ack skip at the host hop: cable_tx sends %s, expected %s", seen, expected));
      else note($sformatf("model: ack skip at the host hop: cable_tx sends %s, host_tx acks %s", seen, model_acks(HOST, 0)));
    end
    reg_check(cnt_addr(HOST, C_STORED), 4, "model: ack skip at the host hop, stored flits");
    reg_check(cnt_addr(HOST, C_DUPLICATES), model_bad ? 2 : 1, "model: ack skip at the host hop, duplicates");

    // how many cycles after an ack's last beat the first slot that it changes starts
    for (int phase = 0; phase < 16; phase++) begin
      longint at;
      int from;
      model_session();
      reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 4000);
      model_host_flits(1, 1);
      model_wait_payloads(CABLE, 1);
      model_align(phase / 8);
      from = model_count(CABLE);
      at = model_sof(CABLE, from - 1) + 40 + phase % 8;
      model_send_at(CABLE, '{model_flit(0, CMD_NAK, 0)}, at);
      wait_core(40);
      model_reach(CMD_NAK, at + (model_bad && phase == 3 ? 8 : 0), from, "K0");
      model_send(CABLE, model_flit(0, CMD_ACK, 1));
    end
    for (int p = 0; p < 2; p++) begin
      note($sformatf("model: an ack or NAK changes the first slot of parity %0d whose sof lies %0d to %0d cycles after its last beat",
                     p, ack_reach_lo[p] + 1, ack_reach_hi[p] + 1));
      if (ack_reach_lo[p] > ack_reach_hi[p])
        fail($sformatf("model: an ack or NAK reaches the slot choice after %0d to %0d cycles, not a fixed delay",
                       ack_reach_lo[p] + 1, ack_reach_hi[p] + 1));
    end

    // how many cycles before a slot's sof an ack that frees its flit still turns the slot into a NOP:
    // K0 starts a replay of 1 to 4, and A3 follows three flits later, when flit 3 is read ahead
    for (int phase = 0; phase < 16; phase++) begin
      longint at;
      int from;
      int k;
      int d;
      string token;
      string rules;
      model_session();
      reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 4000);
      model_host_flits(1, 4);
      model_wait_payloads(CABLE, 4);
      model_align(phase / 8);
      from = model_count(CABLE);
      at = model_sof(CABLE, from - 1) + 40 + phase % 8;
      model_send_at(CABLE, '{model_flit(0, CMD_NAK, 0), model_flit(0, CMD_ACK, 0), model_flit(0, CMD_ACK, 0),
                             model_flit(0, CMD_ACK, 3)}, at);
      wait_core(40);
      model_send(CABLE, model_flit(0, CMD_ACK, 4));
      k = from;
      while (k < model_count(CABLE) && !f_payload(u_cable.captured[k])) k++;
      if (k + 2 >= model_count(CABLE) || model_slots(CABLE, k, 2) != "E1 2") begin
        fail($sformatf("model: A3 during a replay: cable_tx sends %s", model_slots(CABLE, from, 6)));
        continue;
      end
      d = int'(model_sof(CABLE, k + 2) - at - 24) + (model_bad && phase == 3 ? 8 : 0);
      token = model_slots(CABLE, k + 2, 1);
      if (trace_on) note($sformatf("commit A3: slot of flit 3 at %0d carries %s", d, model_slots(CABLE, k, 4)));
      if (token == "3") commit_lo[model_parity()] = d + 1 > commit_lo[model_parity()] ? d + 1 : commit_lo[model_parity()];
      else if (token == "N") commit_hi[model_parity()] = d < commit_hi[model_parity()] ? d : commit_hi[model_parity()];
      else fail($sformatf("model: A3 %0d cycles before the slot of flit 3: cable_tx sends %s", d, model_slots(CABLE, k, 4)));

      // below the skip window an ack of flit 3 finds it recorded as sent
      if (token == "3") begin
        int p = model_parity();
        bit skipped = model_slots(CABLE, k + 3, 1) == "E4";
        if (skipped) sent_hi[p] = d < sent_hi[p] ? d : sent_hi[p];
        else sent_lo[p] = d + 1 > sent_lo[p] ? d + 1 : sent_lo[p];
      end

      // flit 4 is explicit only where the ack skipped flit 3 or fell in its skip window
      if (token == "N") rules = "E1 2 N E4";
      else if (d >= skip_window_lo && d <= skip_window_hi) rules = "E1 2 3 E4";
      else rules = "E1 2 3 4";
      if ((model_slots(CABLE, k, 4) == rules) == model_bad)
        model_miss($sformatf("A3 %0d cycles before the slot of flit 3: cable_tx sends %s, the transmit rules give %s",
                             d, model_slots(CABLE, k, 4), rules));
      if (phase == 15) model_tally("A3 during a replay", 16);
    end
    for (int p = 0; p < 2; p++) begin
      note($sformatf("model: an ack turns a slot of parity %0d into a NOP if its last beat lies %0d to %0d cycles before the sof",
                     p, commit_lo[p], ack_reach_lo[p]));
      if (commit_lo[p] > commit_hi[p] || commit_lo[p] < 0 || commit_hi[p] > ack_reach_lo[p])
        fail($sformatf("model: an ack turns the slot into a NOP from %0d to %0d cycles before its sof, not a fixed delay",
                       commit_lo[p], commit_hi[p]));
      note($sformatf("model: an ack of the flit in a slot of parity %0d is taken as a skip if its last beat lies %0d to %0d cycles before the sof",
                     p, sent_hi[p], commit_lo[p] - 1));
      if (sent_lo[p] > sent_hi[p])
        fail($sformatf("model: an ack finds the flit sent from %0d cycles before its sof and skips it from %0d, not a fixed window",
                       sent_lo[p] - 1, sent_hi[p]));

      // the partners check explicit numbers against the same window
      if (skip_window_lo < sent_lo[p] || skip_window_lo > sent_hi[p] ||
          skip_window_hi + 1 < commit_lo[p] || skip_window_hi + 1 > commit_hi[p])
        fail($sformatf("model: skip window of parity %0d measured at %0d to %0d cycles, the partners take %0d to %0d",
                       p, sent_hi[p], commit_lo[p] - 1, skip_window_lo, skip_window_hi));
    end

    // same for the replay timer, from the sof of the oldest flit
    for (int phase = 0; phase < 16; phase++) begin
      longint at;
      int from;
      model_session();
      reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 200 + phase % 8);
      while (model_count(CABLE) < 2) @(posedge core_clk);
      model_align(phase / 8);
      model_host_flits(1, 1);
      model_wait_payloads(CABLE, 1);
      from = model_count(CABLE);
      at = model_sof(CABLE, from - 1) + 200 + phase % 8;
      wait_core(260);
      model_reach(EV_TIMER, at + (model_bad && phase == 3 ? 8 : 0), from, "replay timer");
      model_send(CABLE, model_flit(0, CMD_ACK, 1));
    end
    for (int p = 0; p < 2; p++) begin
      note($sformatf("model: the replay timer changes the first slot of parity %0d whose sof lies %0d to %0d cycles after REPLAY_TIMEOUT",
                     p, timer_reach_lo[p] + 1, timer_reach_hi[p] + 1));
      if (timer_reach_lo[p] > timer_reach_hi[p])
        fail($sformatf("model: the replay timer reaches the slot choice after %0d to %0d cycles, not a fixed delay",
                       timer_reach_lo[p] + 1, timer_reach_hi[p] + 1));
    end

    // cases 1 and 2 at the cable hop: K0 starts a replay of 1 to 4, and A2 or A4 follows in the next flit
    for (int ends = 0; ends < 2; ends++)
      for (int phase = 0; phase < 16; phase++) begin
        model_event_t events [$];
        longint at;
        int from;
        int last = ends ? 4 : 2;
        model_session();
        reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 4000);
        model_host_flits(1, 4);
        model_wait_payloads(CABLE, 4);
        model_align(phase / 8);
        at = model_sof(CABLE, model_count(CABLE) - 1) + 40 + phase % 8;
        events.push_back('{kind: CMD_NAK, num: 0, at: at});
        events.push_back('{kind: CMD_ACK, num: last, at: at + 8});
        model_send_at(CABLE, '{model_flit(0, CMD_NAK, 0), model_flit(0, CMD_ACK, last)}, at);
        from = model_count(CABLE);
        while (model_sof(CABLE, from - 1) > at - 8) from--;
        wait_core(80);
        model_send(CABLE, model_flit(0, CMD_ACK, 4));
        model_compare($sformatf("K0 and A%0d %0d cycles after a sof of parity %0d", last, 40 + phase % 8, phase / 8), from, 0, 5, 4, 0, events, 6);
        model_push(HOST, model_flit(1, CMD_ACK, 4, 'h105));
        model_wait_id(CABLE, 'h105);
        begin
          string seen = model_payloads(CABLE, 0);
          string far = model_far_end(CABLE, dups);
          string prior = model_before(seen, "5/105");
          bit explicit = model_explicit(seen, "5/105");
          if (far != "101 102 103 104 105") model_miss($sformatf("K0 and A%0d: the far end delivers %s from %s", last, far, seen));
          if (!explicit && (prior != "4") != model_bad)
            model_miss($sformatf("K0 and A%0d: flit 5 implicit after flit %s in %s", last, prior, seen));
        end
        wait_core(40);
        if (phase == 15) model_tally(ends ? "K0 then A4" : "K0 then A2", 16);
      end


    // case 2 with new flits: K2 or the replay timer takes effect while a new flit is read ahead
    for (int timer = 0; timer < 2; timer++)
      for (int phase = 0; phase < 16; phase++) begin
        model_event_t events [$];
        longint at;
        int from;
        int sent = 0;
        string far;
        model_session();
        reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), timer ? 40 + phase % 8 : 4000);
        while (model_count(CABLE) < 2) @(posedge core_clk);
        model_align(phase / 8);
        model_host_flits(1, 10);
        if (timer) begin
          model_wait_payloads(CABLE, 1);
          for (int i = 0; i < model_count(CABLE); i++) if (f_payload(u_cable.captured[i])) at = model_sof(CABLE, i);
          at += 40 + phase % 8;
          events.push_back('{kind: EV_TIMER, num: 0, at: at});
          while (cyc < at + 8) @(posedge core_clk);
        end else begin
          model_wait_payloads(CABLE, 3);
          at = model_sof(CABLE, model_count(CABLE) - 1) + 24 + phase % 8;
          events.push_back('{kind: CMD_NAK, num: 2, at: at});
          model_send_at(CABLE, '{model_flit(0, CMD_NAK, 2)}, at);
        end
        from = model_count(CABLE);
        while (model_sof(CABLE, from - 1) > at - 8) from--;
        for (int i = 0; i < from; i++) if (f_payload(u_cable.captured[i])) sent++;
        while (cyc < at + 50) @(posedge core_clk);
        for (int t = 0; t < 20 && !model_has_id(CABLE, 'h10A); t++) begin
          int top = 0;
          for (int i = 0; i < model_count(CABLE); i++)
            if (f_payload(u_cable.captured[i]) && f_id(u_cable.captured[i]) - 'h100 > top) top = f_id(u_cable.captured[i]) - 'h100;
          model_send(CABLE, model_flit(0, CMD_ACK, top));
          wait_core(30);
        end
        model_send(CABLE, model_flit(0, CMD_ACK, 10));
        model_compare(timer ? $sformatf("replay timer %0d cycles after the first sof, parity %0d", 40 + phase % 8, phase / 8)
                            : $sformatf("K2 %0d cycles after a sof of parity %0d", 24 + phase % 8, phase / 8),
                      from, 0, sent + 1, sent, 10 - sent, events, 6);
        model_wait_id(CABLE, 'h10A);
        far = model_far_end(CABLE, dups);
        if (far != "101 102 103 104 105 106 107 108 109 10a")
          model_miss($sformatf("%s: the far end delivers %s from %s", timer ? "replay timer" : "K2", far, model_payloads(CABLE, 0)));
        if (phase == 15) model_tally(timer ? "replay timer during new flits" : "K2 during new flits", 16);
      end

    // case 3: the host hop's session starts first, and the host's implicit flit after the block's session start is NAKed
    model_session(1);
    while (!u_host.link_q) @(posedge core_clk);
    wait_core(10);
    model_send(HOST, model_flit(1, CMD_EXPLICIT, 1, 'h101));
    hold_down[CABLE] = 0;
    begin
      int t = 0;
      while (!(status_host[0] && status_cable[0]) && t < 2000) begin
        @(posedge core_clk);
        t++;
      end
    end
    wait_core(40);
    begin
      int from = model_count(HOST);
      string acks;
      model_send(HOST, model_flit(1, CMD_ACK, 0, 'h102));
      wait_core(60);
      acks = model_acks(HOST, from);
      if (acks != (model_bad ? "A0" : "A0 K0")) fail($sformatf("model: implicit flit at session start: host_tx sends %s, expected A0 K0", acks));
      else note($sformatf("model: implicit flit at session start: host_tx sends %s", acks));
      reg_check(cnt_addr(HOST, C_NAK_EVENTS), 1, "model: implicit flit at session start, NAK events");
      reg_check(cnt_addr(HOST, C_RX_ERRORS), 0, "model: implicit flit at session start, receive errors");
      reg_check(cnt_addr(HOST, C_STORED), 0, "model: implicit flit at session start, stored flits");
      model_send(HOST, model_flit(1, CMD_EXPLICIT, 1, 'h101));
      model_send(HOST, model_flit(1, CMD_ACK, 0, 'h102));
      model_wait_id(CABLE, 'h102);
      wait_core(20);
      acks = model_acks(HOST, from);
      if (acks != "A0 K0 A1 A2") fail($sformatf("model: implicit flit at session start: host_tx sends %s after the replay, expected A0 K0 A1 A2", acks));
      if (model_payloads(CABLE, 0) != "E1/101 2/102")
        fail($sformatf("model: implicit flit at session start: cable_tx sends %s, expected E1/101 2/102", model_payloads(CABLE, 0)));
    end

    // a beat without sof right after a complete flit
    model_session();
    begin
      logic [31:0] d;
      string acks;
      model_push(HOST, model_flit(1, CMD_EXPLICIT, 1, 'h101));
      model_push(HOST, model_flit(0, CMD_ACK, 0, 0, 1, 1));
      while (model_taken(HOST) < 2) @(posedge core_clk);
      if (u_host.taken_at[1] != u_host.taken_at[0] + 1) fail("model: stray beat not right after the flit");
      wait_core(40);
      model_send(HOST, model_flit(1, CMD_ACK, 0, 'h102));
      wait_core(40);
      model_send(HOST, model_flit(1, CMD_EXPLICIT, 2, 'h102));
      model_wait_id(CABLE, 'h102);
      wait_core(20);
      acks = model_acks(HOST, 0);
      if (acks != "A0 A1 K1 A2" && acks != "A0 K1 A2") fail($sformatf("model: stray beat: host_tx sends %s, expected A0 K1 A2", acks));
      else note($sformatf("model: stray beat: host_tx sends %s", acks));
      if (model_payloads(CABLE, 0) != "E1/101 2/102")
        fail($sformatf("model: stray beat: cable_tx sends %s, expected E1/101 2/102", model_payloads(CABLE, 0)));
      reg_check(cnt_addr(HOST, C_RX_ERRORS), model_bad ? 0 : 1, "model: stray beat, receive errors");
      reg_check(cnt_addr(HOST, C_STORED), 2, "model: stray beat, stored flits");
      reg_check(cnt_addr(HOST, C_NAK_EVENTS), 1, "model: stray beat, NAK events");
      reg_read(A_IRQ_STATUS, d);
      if (d[4] == model_bad) fail($sformatf("model: stray beat: IRQ_STATUS %03h, expected bit 4", d));
    end

    // beat 7 of a flit cut by a restart, first in the next session
    // discarded without a count, as is every beat before the first sof of a session
    for (int port = 0; port < 2; port++) begin
      string rx = port == HOST ? "host_rx" : "cable_rx";
      string tx = port == HOST ? "host_tx" : "cable_tx";
      int other = 1 - port;
      manual_t cut;
      manual_t tail;
      logic [31:0] count_old [10];
      logic [31:0] count_new [10];
      logic [31:0] irq_before;
      logic [31:0] irq_after;
      string names [10] = '{"stored", "rx_errors", "duplicates", "full_drops", "nak_events", "naks_replayed",
                            "replays", "timer_replays", "new_sent", "dllp_drops"};
      string acks;
      string moved = "";
      string seen;
      int from;
      int t = 0;
      model_session();
      cut = model_flit(1, CMD_EXPLICIT, 1, 'h101, 7);
      tail = cut;
      tail.f = cut.f >> (256 * 7);
      tail.len = 1;
      tail.stray = 1;
      model_send(port, cut);
      wait_core(10);
      force_down[other] = 1;
      while ((status_host[0] || status_cable[0]) && t < 100) begin
        @(posedge core_clk);
        t++;
      end
      if (t >= 100) fail($sformatf("model: beat 7 after a restart on %s: the session did not end", rx));
      t = 0;
      while (!(status_host[0] && status_cable[0]) && t < 2000) begin
        @(posedge core_clk);
        t++;
      end
      if (t >= 2000) fail($sformatf("model: beat 7 after a restart on %s: no new session", rx));
      wait_core(20);
      for (int c = 0; c < 10; c++) reg_read(cnt_addr(port, c), count_old[c]);
      reg_read(A_IRQ_STATUS, irq_before);
      from = model_count(port);
      model_send(port, tail);
      wait_core(40);
      for (int c = 0; c < 10; c++) begin
        reg_read(cnt_addr(port, c), count_new[c]);
        if (count_new[c] !== count_old[c]) moved = {moved, $sformatf(" %s from %0d to %0d", names[c], count_old[c], count_new[c])};
      end
      reg_read(A_IRQ_STATUS, irq_after);
      if (irq_after !== irq_before) moved = {moved, $sformatf(" IRQ_STATUS from %03h to %03h", irq_before, irq_after)};
      acks = model_acks(port, from);
      if (acks != "A0") moved = {moved, $sformatf(" %s sends %s", tx, acks)};
      if ((moved == "") == model_bad)
        fail($sformatf("model: beat 7 after a restart on %s:%s, expected no count and A0 alone on %s", rx,
                       moved == "" ? " nothing changed" : moved, tx));
      else note($sformatf("model: beat 7 after a restart on %s: %s sends %s, no counter or IRQ_STATUS bit changed", rx,
                          tx, acks));
      model_send(port, model_flit(1, CMD_EXPLICIT, 1, 'h101));
      model_send(port, model_flit(1, CMD_ACK, 0, 'h102));
      model_wait_id(other, 'h102);
      wait_core(20);
      seen = model_payloads(other, 0);
      if (seen != "E1/101 2/102")
        fail($sformatf("model: beat 7 after a restart on %s: %s sends %s, expected E1/101 2/102", rx,
                       other == HOST ? "host_tx" : "cable_tx", seen));
      reg_check(cnt_addr(port, C_STORED), count_old[C_STORED] + 2, $sformatf("model: beat 7 after a restart on %s, stored flits", rx));
    end
  endtask
