  // flits that are not stored, behind stored flits, with the transmit port stalled
  function automatic manual_t stall_flit(bit payload, int cmd, int num, int id, bit bad = 0);
    manual_t m = model_flit(payload, cmd, num, id);
    if (bad) m.f[80] = ~m.f[80];
    return m;
  endfunction

  function automatic int stall_token_count(string s, byte letter);
    int n = 0;
    for (int i = 0; i < s.len(); i++) if (s[i] == letter && (i == 0 || s[i-1] == " ")) n++;
    return n;
  endfunction

  function automatic string stall_last_token(string s);
    int i = s.len() - 1;
    while (i > 0 && s[i-1] != " ") i--;
    return i >= 0 ? s.substr(i, s.len() - 1) : "";
  endfunction

  task automatic stall_stream(int hop, string kind);
    int port = 1 - hop;
    string hop_name = hop == HOST ? "host" : "cable";
    string what = {"holdback: ", hop_name, " hop, ", kind};
    string rx_tx = hop == HOST ? "host_tx" : "cable_tx";
    string tx = port == HOST ? "host_tx" : "cable_tx";
    manual_t q [$];
    int lead = kind == "NOP flits" ? 10 : 20;
    int stored = 26;
    int errors_in = 0;
    int dups_in = 0;
    int naks_in = 0;
    int n0;
    int k0;
    int occupancy;
    logic [31:0] c [10];
    logic [31:0] irq_status;
    logic [31:0] d;
    string acks;
    flit_t cap [$];
    int got;
    int wrong;
    string slots;
    string miss = "";

    model_session();
    reg_write(cfg_addr(hop, A_HOLD_THRESHOLD), 32);
    reg_write(cfg_addr(port, A_REPLAY_TIMEOUT), 4000);
    ready_force[port] = 0;
    wait_core(16);

    // stored flits, then the stream
    for (int i = 1; i <= lead; i++)
      q.push_back(stall_flit(1, i == 1 ? CMD_EXPLICIT : CMD_ACK, i == 1 ? 1 : 0, 'h200 + i));
    case (kind)
      "bad CRC": begin
        for (int i = 21; i <= 30; i++) q.push_back(stall_flit(1, CMD_ACK, 0, 'h200 + i, 1));
        for (int i = 21; i <= 26; i++)
          q.push_back(stall_flit(1, i == 21 ? CMD_EXPLICIT : CMD_ACK, i == 21 ? 21 : 0, 'h200 + i));
        errors_in = 10;
        naks_in = 1;
      end
      "duplicates": begin
        for (int i = 11; i <= 20; i++) q.push_back(stall_flit(1, CMD_EXPLICIT, i, 'h200 + i));
        for (int i = 21; i <= 26; i++)
          q.push_back(stall_flit(1, i == 21 ? CMD_EXPLICIT : CMD_ACK, i == 21 ? 21 : 0, 'h200 + i));
        dups_in = 10;
      end
      "NOP flits": begin
        for (int i = 0; i < 12; i++) q.push_back(stall_flit(0, CMD_ACK, 0, 0));
        for (int i = 11; i <= 32; i++) q.push_back(stall_flit(1, CMD_ACK, 0, 'h200 + i));
        stored = 32;
      end
      "bad NOP and far-end replay": begin
        // the far end sends five implicit flits before the NAK reaches it, all lacking the explicit number
        // that they need after the bad flit, and then replays them
        q.push_back(stall_flit(0, CMD_ACK, 0, 0, 1));
        for (int i = 21; i <= 25; i++) q.push_back(stall_flit(1, CMD_ACK, 0, 'h200 + i));
        for (int i = 21; i <= 26; i++)
          q.push_back(stall_flit(1, i == 21 ? CMD_EXPLICIT : CMD_ACK, i == 21 ? 21 : 0, 'h200 + i));
        errors_in = 1;
        naks_in = 1;
      end
      default: fail({what, ": unknown stream"});
    endcase
    foreach (q[i]) model_push(hop, q[i]);
    while (model_taken(hop) < q.size()) @(posedge core_clk);
    wait_core(40);

    // registers and acks with the transmitter still stalled
    read_counters(hop, c);
    reg_read(A_IRQ_STATUS, irq_status);
    reg_read(A_LINK_STATUS, d);
    occupancy = hop == HOST ? d[13:8] : d[21:16];
    acks = model_acks(hop, 0);
    note($sformatf("%s: stored %0d, errors %0d, duplicates %0d, full drops %0d, NAK events %0d, occupancy %0d, IRQ_STATUS %03h",
                   what, c[C_STORED], c[C_RX_ERRORS], c[C_DUPLICATES], c[C_FULL_DROPS], c[C_NAK_EVENTS], occupancy,
                   irq_status));
    if (c[C_STORED] != stored || c[C_FULL_DROPS] != 0 || irq_status[6 + hop] || occupancy != stored)
      miss = $sformatf("%0d flits stored, %0d dropped as full, IRQ_STATUS %03h, LINK_STATUS occupancy %0d (expected %0d stored, none dropped, bit %0d clear)",
                       c[C_STORED], c[C_FULL_DROPS], irq_status, occupancy, stored, 6 + hop);
    if (c[C_RX_ERRORS] != errors_in || c[C_DUPLICATES] != dups_in || c[C_NAK_EVENTS] != naks_in)
      miss = {miss, miss.len() ? ", " : "", $sformatf("%0d receive errors, %0d duplicates, %0d NAK events (expected %0d, %0d, %0d)",
                                                      c[C_RX_ERRORS], c[C_DUPLICATES], c[C_NAK_EVENTS], errors_in, dups_in, naks_in)};
    if (stall_token_count(acks, "K") != naks_in || stall_last_token(acks) != $sformatf("A%0d", stored))
      miss = {miss, miss.len() ? ", " : "", $sformatf("%s sends %s (expected %0d NAK and a last ack of %0d)", rx_tx, acks, naks_in, stored)};

    // after the port drains, every slot carries a stored flit until none is left
    n0 = model_count(port);
    ready_force[port] = -1;
    wait_core(8 * stored + 60);
    cap = port == HOST ? u_host.captured : u_cable.captured;
    got = 0;
    wrong = 0;
    foreach (cap[i]) if (f_payload(cap[i])) begin
      got++;
      if (wrong == 0 && (f_id(cap[i]) != 'h200 + got || tlp_of(cap[i]) != tlp_of(model_tlp('h200 + got)))) wrong = got;
    end
    k0 = n0;
    while (k0 < cap.size() && !f_payload(cap[k0])) k0++;
    slots = model_slots(port, n0, stored + 2);
    if (got != stored || wrong != 0)
      miss = {miss, miss.len() ? ", " : "", $sformatf("%s sends %0d payload flits, the first wrong one number %0d (expected flits 1 to %0d intact)",
                                                      tx, got, wrong, stored)};
    if (k0 > n0 + 1 || stall_token_count(model_slots(port, k0, stored), "N") != 0)
      miss = {miss, miss.len() ? ", " : "", $sformatf("%s slots after the stall %s, a NOP where a stored flit was due", tx, slots)};
    if (miss.len()) fail({what, ": ", miss});
    else note($sformatf("%s: %s slots after the stall %s", what, tx, slots));
  endtask

  task automatic run_slot_streams();
    string kinds [] = '{"bad CRC", "duplicates", "NOP flits", "bad NOP and far-end replay"};
    watchdog_cycles = cyc + 30000;
    quiet();
    hold_check[HOST] = 0;
    hold_check[CABLE] = 0;
    wire_delay[HOST] = 0;
    wire_delay[CABLE] = 0;
    manual[HOST] = 1;
    manual[CABLE] = 1;
    for (int hop = 0; hop < 2; hop++)
      foreach (kinds[k]) stall_stream(hop, kinds[k]);
    ready_force[HOST] = -1;
    ready_force[CABLE] = -1;
  endtask

  // restart while a transmit port is stalled
  int stall_port = -1;
  int stall_beat = 0;
  int stall_delay = 0;
  int stall_len = 0;
  int stall_down = -1;
  longint stall_at = -1;
  longint stall_trigger = -1;
  longint stall_fall = -1;
  longint stall_rise = -1;
  int stall_taken = -1;
  int stall_new_flits = 0;
  bit stall_watch = 0;
  bit stall_watch_next = 0;
  bit stall_payload = 0;
  bit stall_restart_q = 0;
  flit_t port_flit [2];
  int port_beats [2] = '{0, 0};
  bit port_gap [2] = '{0, 0};
  longint port_beat_at [2] = '{-1, -1};
  int port_beat_index [2] = '{0, 0};

  // the flit under way at the restart must end with its own beats
  function automatic void stall_flit_done(int p);
    flit_t f = port_flit[p];
    string name = port_name[p];
    string where = $sformatf("stall after beat %0d, restart %0d cycles after tx_ready fell, tx_ready low %0d cycles",
                             stall_taken, stall_rise - stall_fall - 2, stall_len);
    int dir = p == CABLE ? H2C : C2H;
    stall_payload = f_payload(f);
    if (f_crc(f) != crc64(f))
      fail($sformatf("restart: %s: the flit under way at the restart ends with a bad CRC (%s)", name, where));
    if (f_payload(f))
      foreach (sb_q[dir][i])
        if (sb_q[dir][i].id == f_id(f)) begin
          string beats = "";
          for (int k = 0; k < 8; k++)
            if (tlp_of(f)[256*k +: 256] != sb_q[dir][i].tlp[256*k +: 256]) beats = {beats, $sformatf(" %0d", k)};
          if (beats.len())
            fail($sformatf("restart: %s: the flit under way at the restart, id %0h, ends with beats%s of another flit (%s)",
                           name, f_id(f), beats, where));
          break;
        end
  endfunction

  string port_name [2] = '{"host_tx", "cable_tx"};

  always @(posedge core_clk) begin
    bit restart_now;
    bit valid;
    bit ready;
    bit sof;
    logic [255:0] data;
    restart_now = host_link_restart | cable_link_restart;
    for (int p = 0; p < 2; p++) begin
      valid = p == HOST ? host_tx_valid : cable_tx_valid;
      ready = p == HOST ? host_tx_ready : cable_tx_ready;
      sof = p == HOST ? host_tx_sof : cable_tx_sof;
      data = p == HOST ? host_tx_data : cable_tx_data;
      if (core_in_reset) begin
        port_beats[p] = 0;
        continue;
      end
      if (port_beats[p] > 0 && !valid && !port_gap[p]) begin
        port_gap[p] = 1;
        fail($sformatf("%s: tx_valid low after beat %0d of a flit", port_name[p], port_beats[p] - 1));
      end

      // stall and restart placed against the beats of the port
      if (p == stall_port) begin
        if (stall_trigger < 0 && stall_down < 0 && cyc == stall_at - 1) begin
          stall_trigger = cyc;
          ready_force[p] <= 0;
        end
        if (stall_fall < 0 && stall_trigger >= 0 && !ready) begin
          stall_fall = cyc - 1;
          stall_taken = port_beat_at[p] == cyc - 1 ? port_beat_index[p] : -1;
          stall_watch = stall_taken >= 0 && stall_taken < 7;
          stall_watch_next = stall_taken == 7;
        end
        if (stall_rise < 0 && restart_now && !stall_restart_q) stall_rise = cyc - 1;
        if (stall_trigger >= 0 && cyc == stall_trigger + stall_delay && stall_down >= 0) force_down[stall_down] <= 1;
        if (stall_trigger >= 0 && cyc == stall_trigger + stall_len) ready_force[p] <= -1;
      end

      if (valid && ready) begin
        if (sof) begin
          port_beats[p] = 0;
          port_gap[p] = 0;
          if (p == stall_port && stall_watch_next) begin
            stall_watch_next = 0;
            stall_watch = 1;
          end
        end
        if (port_beats[p] < 8) port_flit[p][256*port_beats[p] +: 256] = data;
        port_beat_at[p] = cyc;
        port_beat_index[p] = port_beats[p];
        port_beats[p]++;
        // a payload flit carries its id in bytes 0 to 3, so beat 0 tells it from a NOP
        if (p == stall_port && stall_trigger < 0 && stall_down >= 0 && port_beats[p] - 1 == (stall_beat + 7) % 8 &&
            (stall_beat == 0 || stall_beat == 7 || port_flit[p][31:0] != 0)) begin
          stall_trigger = cyc;
          ready_force[p] <= 0;
          if (stall_down >= 0 && stall_delay == 0) force_down[stall_down] <= 1;
        end
        if (port_beats[p] == 8) begin
          if (p == stall_port && stall_watch) begin
            stall_watch = 0;
            stall_flit_done(p);
          end
          port_beats[p] = 0;
        end
      end
    end

    // new-session flits that reach the holding buffer behind the stalled port
    if (stall_port >= 0 && stall_rise >= 0 && !restart_now && ready_force[stall_port] == 0 &&
        (stall_port == CABLE ? host_rx_valid && host_rx_ready && host_rx_sof : cable_rx_valid && cable_rx_ready && cable_rx_sof))
      stall_new_flits++;
    stall_restart_q = restart_now;
  end

  typedef struct {
    int port;
    int down;
    int taken;
    int delay;
    int len;
    bit payload;
    int new_flits;
  } stall_rec_t;

  stall_rec_t stall_recs [$];
  string stall_cause [3] = '{"CONTROL", "host link down", "cable link down"};
  int stall_lag = 12;

  // delays 0 to 4 in bits 12 to 8, beats 0 to 7 in bits 7 to 0
  function automatic logic [12:0] stall_reached(int port, int down);
    logic [12:0] reached = 0;
    foreach (stall_recs[i])
      if (stall_recs[i].port == port && stall_recs[i].down == down && stall_recs[i].taken >= 0 &&
          stall_recs[i].delay >= 0 && stall_recs[i].delay <= 4) begin
        reached[stall_recs[i].taken] = 1;
        reached[8 + stall_recs[i].delay] = 1;
      end
    return reached;
  endfunction

  task automatic stall_wait_traffic();
    int t = 0;
    while (!(dll_up[HOST] && dll_up[CABLE] && !host_link_restart && !cable_link_restart) && t < 4000) begin
      @(posedge core_clk);
      t++;
    end
    if (t >= 4000) fail("restart: no link session after a stalled restart");
    wait_core(60);
  endtask

  task automatic stall_once(int port, int down, int beat, int delay, int len);
    int t = 0;
    longint driven;
    stall_rec_t r;
    stall_wait_traffic();
    if (down < 0) wait_core(rnd(8));
    @(posedge core_clk);
    #0.1;
    stall_trigger = -1;
    stall_fall = -1;
    stall_rise = -1;
    stall_taken = -1;
    stall_watch = 0;
    stall_watch_next = 0;
    stall_payload = 0;
    stall_new_flits = 0;
    stall_at = -1;
    stall_beat = beat;
    stall_delay = delay;
    stall_len = len;
    stall_down = down;
    stall_port = port;
    if (down < 0) begin
      fork
        reg_write(A_CONTROL, 1);
        begin
          wait (ahb_hsel && ahb_htrans[1]);
          driven = cyc;
          stall_at = driven + stall_lag - 2 - delay;
        end
      join
    end
    while (!(stall_rise >= 0 && stall_trigger >= 0 && cyc > stall_trigger + len + 2 && !stall_watch && !stall_watch_next) &&
           t < 3000) begin
      @(posedge core_clk);
      t++;
    end
    #0.1;
    stall_port = -1;
    if (t >= 3000) begin
      if (stall_trigger >= 0 || down >= 0)
        fail($sformatf("restart: stalled restart on %s not completed (stall at %0d, restart at %0d)",
                       port_name[port], stall_fall, stall_rise));
      ready_force[port] = -1;
      return;
    end
    // the crossing of the CONTROL write takes a cycle more or less with the clock phases, so the next
    // write is aimed with the delay that this one showed
    if (down < 0) stall_lag = int'(stall_rise - driven);
    r.port = port;
    r.down = down;
    r.taken = stall_taken;
    r.delay = int'(stall_rise - stall_fall) - 2;
    r.len = len;
    r.payload = stall_payload;
    r.new_flits = stall_new_flits;
    stall_recs.push_back(r);
    if (trace_on || r.taken < 0 || (down >= 0 && (r.taken != beat || r.delay != delay)))
      note($sformatf("restart: %s stall after beat %0d (planned %0d), restart %0d cycles later (planned %0d) by %s, %0d cycles, payload under way %0d, %0d new flits during the stall",
                     port_name[port], r.taken, beat, r.delay, delay, stall_cause[down + 1], len, r.payload, r.new_flits));
  endtask

  task automatic run_restart_stalls();
    watchdog_cycles = cyc + 150000;
    wire_delay[CABLE] = 10;
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 1000;
      budget[h] = -1;
      dllp_permille[h] = 100;
    end
    for (int port = 0; port < 2; port++) begin
      for (int beat = 0; beat < 8; beat++)
        for (int delay = 0; delay < 5; delay++) begin
          int len = 5 + rnd(146);
          stall_once(port, (beat + delay) % 2, beat, delay, len < delay + 4 ? delay + 4 : len);
        end

      // a CONTROL write lands with the clock phases, so writes go on until every beat and delay is reached
      for (int i = 0; i < 80 && stall_reached(port, -1) != 13'h1FFF; i++) begin
        int len = 5 + rnd(146);
        stall_once(port, -1, 0, i % 5, len < i % 5 + 4 ? i % 5 + 4 : len);
      end
    end
    drain();
    note($sformatf("restart: %0d stalled restarts, %0d h2c and %0d c2h flits delivered", stall_recs.size(), delivered[H2C], delivered[C2H]));

    // placements reached, with the restart 0 to 4 cycles after tx_ready fell
    for (int port = 0; port < 2; port++) begin
      int both = 0;
      for (int down = -1; down < 2; down++) begin
        logic [12:0] reached = stall_reached(port, down);
        if (reached != 13'h1FFF)
          fail($sformatf("restart: %s stalls with a restart by %s reached beats %b and delays %b, not every beat 0 to 7 and delay 0 to 4",
                         port_name[port], stall_cause[down + 1], reached[7:0], reached[12:8]));
      end
      foreach (stall_recs[i]) if (stall_recs[i].port == port && stall_recs[i].payload && stall_recs[i].new_flits > 0) both++;
      note($sformatf("restart: %s, %0d stalls with a payload flit under way and new-session flits stored behind it", port_name[port], both));
      if (both == 0)
        fail($sformatf("restart: %s stalls never met a payload flit under way and new-session flits together", port_name[port]));
    end
  endtask
