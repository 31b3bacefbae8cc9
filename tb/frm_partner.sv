module frm_partner
  import frm_tb_pkg::*;
#(
  parameter int HOP = 0
) (
  input  logic         clk,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sof,
  output logic         rx_uncorr,
  input  logic         rx_ready,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sof,
  output logic         tx_ready,
  output logic         link_up,
  input  logic         link_restart,
  input  logic [3:0]   status
);

  localparam int TXD = HOP;
  localparam int RXD = 1 - HOP;
  localparam string NAME = HOP == HOST ? "host" : "cable";

  initial begin
    foreach (good_seen[i]) begin
      good_seen[i] = 0;
      seq_sent[i] = 0;
      last_sent[i] = 0;
      out_cyc[i] = 0;
      last_out[i] = 0;
      rbuf[i] = '0;
      out_tlp[i] = '0;
    end
    rx_data = '0;
    rx_valid = 0;
    rx_sof = 0;
    rx_uncorr = 0;
    tx_ready = 1;
    link_up = 0;
    ack_hist_cyc.push_back(0);
    ack_hist_num.push_back(0);
  end

  // lane logic
  int down_hold = 4;
  int lower_in = -1;
  int restart_low = 0;

  // partner transmit state
  int tx_next = 1;
  int tx_acked = 0;
  bit tx_first = 1;
  bit need_explicit = 0;
  flit_t rbuf [1024];
  longint last_sent [1024];
  bit replaying = 0;
  int replay_ptr = 0;
  bit replay_first = 0;
  int last_nak_num = -1;
  int last_payload_seq = 0;
  int next_id = 1;
  int dllp_count = 1;

  // partner receive state
  int rx_next = 1;
  int rx_last = 0;
  bit rx_exp = 1;
  bit rx_nak = 0;
  int ack_frozen = 0;
  bit frozen = 0;
  longint ack_hist_cyc [$];
  int ack_hist_num [$];
  bit dll_active = 0;
  int min_session = 1;

  // flit under way towards the dut
  typedef struct {
    longint due;
    logic [255:0] data;
    bit sof;
    bit uncorr;
    int beat;
    int last;
    int id;
    bit clean;
    bit payload;
    int cmd;
    int num;
    int seq;
  } wbeat_t;

  wbeat_t to_dut [$];
  wbeat_t shown;
  bit showing = 0;
  flit_t cur;
  int cur_beat = -1;
  int cur_len = 8;
  bit cur_uncorr = 0;
  bit cur_clean = 1;
  int cur_id = -1;
  int cur_seq = -1;

  manual_t manual_q [$];
  int cur_gaps = 0;
  bit cur_stray = 0;

  // receive-side bookkeeping at the dut port
  longint in_t0 = 0;
  int in_gaps = 0;
  int good_upto = 0;
  bit good_seen [1024];
  bit seq_sent [1024];
  int ack_in_num = 0;

  // acks and naks at the dut receive port, first arrival of each ack value and every nak
  typedef struct {
    longint at;
    int cmd;
    int num;
  } ack_event_t;

  ack_event_t ack_events [$];

  // transmit-side monitor at the dut port
  bit prev_valid = 0;
  bit prev_ready = 1;
  bit prev_sof = 0;
  logic [255:0] prev_data = '0;
  flit_t mon_flit = '0;
  int mon_beats = 0;
  longint mon_t0 = 0;
  longint restart_rose = -100;
  longint prev_sof_cyc = -100;
  bit restart_q = 0;
  bit link_q = 0;
  int link_low_cycles = 0;
  int restart_stable = 0;
  int mon_session = 0;
  int dll_reset_session = 0;
  bit have_last = 0;
  int unexplained_explicit = 0;
  int last_seq = 0;
  bit have_max = 0;
  int max_seq = 0;
  flit_t out_tlp [1024];
  longint out_cyc [1024];
  bit have_ack = 0;
  int last_ack = 0;
  longint last_ack_change = -100000;
  longint holdback_since = -1;
  longint last_ready_low = -100;
  longint last_status_replay = -100;
  longint sof_hist [8] = '{default: -100};
  int replay_status_due = 0;
  longint replay_status_by = 0;
  int ready_low_left = 0;
  bit mid_flit = 0;
  longint prev_new_out = -1000;
  longint restart_last_high = -100;
  longint sof_shown = 0;
  bit sof_late = 0;
  bit sof_new_session = 0;
  longint mon_first = 0;
  longint last_first = 0;
  longint last_out [1024];

  typedef struct {
    longint due;
    flit_t f;
    int session;
    bit crc_ok;
    int seq;
  } wflit_t;

  wflit_t from_dut [$];

  // case replay capture, with the sof cycle of each sent flit and the last-beat cycle of each taken one
  flit_t captured [$];
  longint captured_at [$];
  longint taken_at [$];

  function automatic int outstanding();
    return seq_diff(tx_next, tx_acked) - 1;
  endfunction

  function automatic void dll_reset();
    sb_mark_lost(TXD);
    dl_mark_lost(TXD);
    dl_mark_lost(RXD);
    tx_next = 1;
    tx_acked = 0;
    tx_first = 1;
    need_explicit = 0;
    replaying = 0;
    last_nak_num = -1;
    last_payload_seq = 0;
    rx_next = 1;
    rx_last = 0;
    rx_exp = 1;
    rx_nak = 0;
    frozen = 0;
    ack_hist_cyc = '{cyc};
    ack_hist_num = '{0};
    ack_events.delete();
    dll_active = 0;
    dll_up[HOP] = 0;
    to_dut.delete();
    from_dut.delete();
    showing = 0;
    cur_beat = -1;
    good_upto = 0;
    foreach (good_seen[i]) good_seen[i] = 0;
    foreach (seq_sent[i]) seq_sent[i] = 0;
    min_session = mon_session + 1;
    dll_reset_session = mon_session;
  endfunction

  function automatic void go_down();
    link_up <= 0;
    link_q = 0;
    down_hold = 8 + rnd(24);
    lower_in = -1;
    dll_reset();
  endfunction

  function automatic flit_t make_tlp();
    flit_t t = '0;
    t[31:0] = {4'(TXD), 28'(next_id)};
    next_id++;
    for (int j = 1; j < 59; j++) t[32*j +: 32] = rnd(32'hFFFF_FFFF) ^ (rnd(4) << 30);
    return t;
  endfunction

  function automatic void start_replay();
    replaying = 1;
    replay_ptr = seq_add(tx_acked, 1);
    replay_first = 1;
    partner_replays[HOP]++;
  endfunction

  function automatic bit in_flight(int n);
    int d = seq_diff(n, tx_acked);
    return d >= 1 && d <= outstanding();
  endfunction

  function automatic void take_ack(int n);
    if (n == tx_acked || !in_flight(n)) return;
    tx_acked = n;
    if (replaying && behind(replay_ptr, seq_add(n, 1))) replay_ptr = seq_add(n, 1);
    if (replaying && replay_ptr == tx_next) replaying = 0;
  endfunction

  function automatic void take_nak(int n);
    if (n != tx_acked && !in_flight(n)) return;
    take_ack(n);
    if (outstanding() == 0) return;
    if (n == last_nak_num && cyc - last_sent[seq_add(n, 1)] < partner_nak_window[HOP]) return;
    last_nak_num = n;
    start_replay();
  endfunction

  // ack as it stood ack_lag cycles ago
  function automatic int lagged_ack();
    while (ack_hist_cyc.size() > 1 && ack_hist_cyc[1] <= cyc - ack_lag[HOP]) begin
      void'(ack_hist_cyc.pop_front());
      void'(ack_hist_num.pop_front());
    end
    return ack_hist_num[0];
  endfunction

  // next flit of the partner
  function automatic void build_flit();
    flit_t tlp = '0;
    bit payload = 0;
    bit explicit = 0;
    int s = 0;
    int cmd;
    int num;
    int dtype = 0;
    logic [31:0] dllp = '0;
    int err = 0;
    bit bogus = 0;

    cur_id = -1;
    cur_seq = -1;
    if (!replaying && outstanding() > 0 &&
        cyc - last_sent[seq_add(tx_acked, 1)] >= partner_timeout[HOP])
      start_replay();

    if (inject_dup[HOP] && seq_diff(tx_acked, 0) > 4 && !replaying) begin
      inject_dup[HOP] = 0;
      s = seq_diff(tx_acked, rnd(4));
      tlp = rbuf[s];
      payload = 1;
      explicit = 1;
      need_explicit = 1;
      sent_dups[HOP]++;
    end else if (inject_ahead[HOP] && !replaying) begin
      inject_ahead[HOP] = 0;
      s = seq_add(tx_next, 3 + rnd(8));
      tlp = '0;
      tlp[31:0] = 32'hFFFF_0000 | 16'(rnd(65536));
      payload = 1;
      explicit = 1;
      bogus = 1;
    end else if (replaying) begin
      s = replay_ptr;
      tlp = rbuf[s];
      payload = 1;
      explicit = replay_first | need_explicit;
      replay_first = 0;
      need_explicit = 0;
      last_sent[s] = cyc;
      replay_ptr = seq_add(s, 1);
      if (replay_ptr == tx_next) replaying = 0;
      cur_id = f_id(tlp);
    end else if (dll_active && budget[HOP] != 0 && outstanding() < partner_window[HOP] &&
                 !nop_only_dllp[HOP] && chance(load_permille[HOP])) begin
      s = tx_next;
      tx_next = seq_add(tx_next, 1);
      if (budget[HOP] > 0) budget[HOP]--;
      tlp = make_tlp();
      sb_push(TXD, tlp);
      rbuf[s] = tlp;
      last_sent[s] = cyc;
      good_seen[s] = 0;
      seq_sent[s] = 1;
      payload = 1;
      explicit = tx_first | need_explicit | inject_explicit[HOP];
      tx_first = 0;
      need_explicit = 0;
      inject_explicit[HOP] = 0;
      sent_new[HOP]++;
      cur_id = f_id(tlp);
    end

    if (payload && s != seq_add(last_payload_seq, 1)) explicit = 1;
    if (payload && !bogus) last_payload_seq = s;
    if (explicit) begin
      cmd = CMD_EXPLICIT;
      num = s;
    end else begin
      cmd = rx_nak ? CMD_NAK : CMD_ACK;
      num = frozen ? ack_frozen : seq_add(rx_next, 1023);
      if (cmd == CMD_ACK && !frozen && ack_lag[HOP] > 0) num = lagged_ack();
    end
    if (ack_freeze[HOP] && !frozen) begin
      frozen = 1;
      ack_frozen = seq_add(rx_next, 1023);
    end else if (!ack_freeze[HOP]) frozen = 0;

    if (chance(dllp_permille[HOP]) || (nop_only_dllp[HOP] && chance(900)) || dllp_flits[HOP] > 0) begin
      dtype = 1 + rnd(3);
      dllp = {4'(HOP + 1), 28'(dllp_count)};
      dllp_count++;
    end
    if (dllp_flits[HOP] > 0) dllp_flits[HOP]--;

    if (chance(crc_err_permille[HOP])) err = 1;
    else if (chance(uncorr_permille[HOP])) err = 2;
    else if (chance(cmd3_permille[HOP])) err = 3;
    else if (chance(frame_err_permille[HOP])) err = 4;

    cur = seal(tlp, num, err == 3 ? 3 : cmd, payload, dtype, dllp);
    cur_len = 8;
    cur_uncorr = 0;
    case (err)
      1: begin
        int b = 8 * rnd(250) + rnd(8);
        cur[b] = ~cur[b];
      end
      2: cur_uncorr = 1;
      4: cur_len = 1 + rnd(7);
      default: ;
    endcase
    cur_clean = err == 0;
    if (err == 4) sent_frames[HOP]++;
    if (err != 0) sent_errors[HOP]++;
    else if (dtype != 0) dl_push(TXD, dtype, dllp);
    cur_seq = payload ? s : -1;
    cur_gaps = 0;
    if (trace_on)
      note($sformatf("%s partner sends %s seq %0d id %0h cmd %0d num %0d err %0d acked %0d next %0d%s", NAME,
                     payload ? "payload" : "NOP", s, f_id(tlp), cmd, num, err, tx_acked, tx_next,
                     replaying ? " replaying" : ""));
  endfunction

  // judged after the wire delay, with the receive rules of the block
  function automatic void partner_receive(wflit_t w);
    flit_t f = w.f;
    bit reject;
    int s;
    int cmd = f_cmd(f);

    if (!link_q || w.session < min_session || manual[HOP]) return;
    if (!dll_active) begin
      dll_active = 1;
      dll_up[HOP] = 1;
      sessions[HOP]++;
    end

    // a lost flit leaves no trace at the far end, so neither its ack nor a NAK follows
    if (f_payload(f) && w.seq >= 0 && w.seq == lose_seq[HOP]) begin
      if (--lose_times[HOP] <= 0) lose_seq[HOP] = -1;
      if (trace_on) note($sformatf("%s partner loses flit seq %0d", NAME, w.seq));
      if (f_dtype(f) != 0) dl_mark_one(RXD, f_dtype(f), f_dllp(f));
      return;
    end

    reject = !w.crc_ok || cmd == 3;
    if (f_payload(f) && w.seq >= 0) begin
      if (w.seq == reject_seq[HOP]) reject = 1;
      if (w.seq == reject_once_seq[HOP]) begin
        reject = 1;
        if (--reject_times[HOP] <= 0) reject_once_seq[HOP] = -1;
      end
    end
    if (chance(reject_permille[HOP])) reject = 1;
    if (reject_next[HOP]) begin
      reject = 1;
      reject_next[HOP] = 0;
    end
    if (reject) begin
      if (trace_on) note($sformatf("%s partner rejects flit seq %0d", NAME, w.seq));
      if (!rx_nak) partner_naks[HOP]++;
      rx_nak = 1;
      rx_exp = 1;
      rejected[HOP]++;
      if (f_dtype(f) != 0) dl_mark_one(RXD, f_dtype(f), f_dllp(f));
      return;
    end

    if (trace_on && (f_payload(f) || cmd == CMD_NAK))
      note($sformatf("%s partner gets %s cmd %0d num %0d id %0h rx_next %0d", NAME,
                     f_payload(f) ? "payload" : "NOP", cmd, f_num(f), f_id(f), rx_next));
    if (cmd == CMD_ACK) take_ack(f_num(f));
    else if (cmd == CMD_NAK) take_nak(f_num(f));
    if (f_dtype(f) != 0) dl_deliver(RXD, f_dtype(f), f_dllp(f));
    if (!f_payload(f)) return;

    if (cmd == CMD_EXPLICIT) s = f_num(f);
    else if (rx_exp) begin
      if (!rx_nak) partner_naks[HOP]++;
      rx_nak = 1;
      return;
    end else s = seq_add(rx_last, 1);
    if (cmd == CMD_EXPLICIT) rx_exp = 0;
    rx_last = s;
    if (s == rx_next) begin
      if (selftest == "drop" && HOP == CABLE && delivered[RXD] == 100) delivered[RXD]++;
      else sb_deliver(RXD, f);
      if (selftest == "dup" && HOP == CABLE && delivered[RXD] == 100) sb_deliver(RXD, f);
      rx_next = seq_add(rx_next, 1);
      rx_nak = 0;
      ack_hist_cyc.push_back(cyc);
      ack_hist_num.push_back(seq_add(rx_next, 1023));
      if (ack_hist_cyc.size() > 256) begin
        void'(ack_hist_cyc.pop_front());
        void'(ack_hist_num.pop_front());
      end
    end else if (!behind(s, rx_next)) begin
      if (!rx_nak) partner_naks[HOP]++;
      rx_nak = 1;
      rx_exp = 1;
    end
  endfunction

  function automatic bit ack_arrived(int cmd, int num, longint from, longint upto);
    foreach (ack_events[i])
      if (ack_events[i].num == num && ack_events[i].at >= from && ack_events[i].at <= upto &&
          ack_events[i].cmd == cmd)
        return 1;
    return 0;
  endfunction

  function automatic bit nak_arrived_behind(int num, longint from, longint upto);
    foreach (ack_events[i])
      if (ack_events[i].cmd == CMD_NAK && behind(ack_events[i].num, num) && ack_events[i].at >= from &&
          ack_events[i].at <= upto)
        return 1;
    return 0;
  endfunction

  // a nak of the previous flit restarts the replay after it when its last beat arrives no earlier than five
  // cycles before that flit's sof, which is after the flit's commit. An ack of the previous flit whose last
  // beat falls in the skip window reaches the hop after the commit and before the hop records the flit as
  // sent, so it is taken as a skip. Any other ack either turns the slot into a NOP or finds the flit sent.
  function automatic bit replay_restarted(int s, longint t_first);
    int d = seq_diff(s, last_seq);
    if (d == 0 || d > 511) return 1;
    if (ack_arrived(CMD_NAK, seq_add(s, 1023), last_first - 5, t_first - 5)) return 1;
    // a nak of an earlier flit restarted the replay, and an ack of the previous flit then skipped it to this one
    if (d == 1 && nak_arrived_behind(last_seq, last_first - 5, t_first - 5) &&
        ack_arrived(CMD_ACK, last_seq, last_first - 5, t_first - 5)) return 1;
    if (d == 1 && !ack_arrived(CMD_ACK, last_seq, last_first - skip_window_hi, last_first - skip_window_lo)) begin
      string msg = $sformatf("%s_tx: replayed flit %0d follows %0d with an explicit number, and neither a NAK of %0d restarted the replay nor an ack of %0d fell in its skip window",
                             NAME, s, last_seq, last_seq, last_seq);
      if (unexplained_explicit++ == 0) fail(msg);
      else note(msg);
    end
    return 0;
  endfunction

  // checks of every flit that the block sends
  function automatic void check_out_flit(flit_t f, longint t_sof);
    int cmd = f_cmd(f);
    int n = f_num(f);
    int s;
    seen_flits[HOP]++;
    if (trace_on)
      note($sformatf("%s_tx flit %s cmd %0d num %0d id %0h status %h", NAME, f_payload(f) ? "payload" : "NOP",
                     cmd, n, f_id(f), status));
    if (f_crc(f) != crc64(f))
      fail($sformatf("%s_tx: flit with bad CRC (sent %016h, computed %016h)", NAME, f_crc(f), crc64(f)));
    if (f[8*250 +: 48] != '0) fail($sformatf("%s_tx: FEC bytes not zero", NAME));
    if (f_reserved(f)) fail($sformatf("%s_tx: reserved DLP bit set", NAME));
    if (cmd == 3) fail($sformatf("%s_tx: reserved replay command 3", NAME));
    if (manual[HOP]) begin
      captured.push_back(f);
      captured_at.push_back(t_sof);
    end

    if (!f_payload(f)) begin
      if (tlp_of(f) != '0) fail($sformatf("%s_tx: NOP flit with non-zero TLP bytes", NAME));
      if (cmd == CMD_EXPLICIT) fail($sformatf("%s_tx: NOP flit with an explicit sequence number", NAME));
    end else begin
      if (cmd == CMD_EXPLICIT) s = n;
      else begin
        if (!have_last)
          fail($sformatf("%s_tx: first payload flit of a session without explicit sequence number", NAME));
        s = seq_add(last_seq, 1);
      end
      if (!have_last && s != 1)
        fail($sformatf("%s_tx: first payload flit of a session carries sequence %0d, not 1", NAME, s));
      if (!have_max || s == seq_add(max_seq, 1)) begin
        have_max = 1;
        max_seq = s;
        out_tlp[s] = tlp_of(f);
        out_cyc[s] = t_sof;
        seen_new[HOP]++;
        last_new_cyc[HOP] = t_sof;
        latency(f, t_sof);
      end else if (seq_diff(max_seq, s) < 64) begin
        if (out_tlp[s] != tlp_of(f))
          fail($sformatf("%s_tx: replayed flit %0d differs from its first transmission", NAME, s));
        seen_replay_flits[HOP]++;
        last_replay_cyc[HOP] = cyc;
        if (cmd == CMD_EXPLICIT && replay_restarted(s, mon_first)) begin
          seen_replays[HOP]++;
          if (timer_check[HOP] > 0 && (t_sof - last_out[s] < timer_check[HOP] || t_sof - last_out[s] > timer_check[HOP] + 24))
            fail($sformatf("%s_tx: timer replay from %0d started %0d cycles after its last transmission, REPLAY_TIMEOUT %0d",
                           NAME, s, t_sof - last_out[s], timer_check[HOP]));
          replay_starts[HOP].push_back(t_sof);
          last_replay_first[HOP] = s;
          if (replay_status_due == 0 && last_status_replay < t_sof - 8) begin
            replay_status_due = 1;
            replay_status_by = cyc + 24;
          end
        end
      end else
        fail($sformatf("%s_tx: payload sequence %0d after %0d is neither new nor a replay", NAME, s, max_seq));
      last_seq = s;
      last_first = mon_first;
      last_out[s] = t_sof;
      have_last = 1;
    end

    // acks and naks against what the block has received
    if (cmd == CMD_ACK || cmd == CMD_NAK) begin
      if (mon_session > dll_reset_session) begin
        if (!manual[HOP] && n != good_upto && !behind(n, good_upto))
          fail($sformatf("%s_tx: %s %0d names a flit that the block has not received (good up to %0d)",
                         NAME, cmd == CMD_ACK ? "ack" : "NAK", n, good_upto));
        if (have_ack && behind(n, last_ack))
          fail($sformatf("%s_tx: ack moves back from %0d to %0d", NAME, last_ack, n));
        if (have_ack && n != last_ack) begin
          if (hold_check[HOP] && holdback_since >= 0 && last_ack_change - holdback_since > 24 &&
              cyc - last_ack_change < hold_limit[HOP] - 16)
            fail($sformatf("%s_tx: ack moved from %0d to %0d during hold-back after %0d cycles (HOLD_LIMIT %0d)",
                           NAME, last_ack, n, cyc - last_ack_change, hold_limit[HOP]));
          last_ack_change = cyc;
        end
        have_ack = 1;
        last_ack = n;
      end
    end
  endfunction

  function automatic void latency(flit_t f, longint t_out);
    int id = f_id(f);
    lat_rec_t r;
    longint slot = -1;
    int lat;
    if (!lat_in[RXD].exists(id)) return;
    r = lat_in[RXD][id];
    lat_in[RXD].delete(id);
    if (r.sends != 1 || !r.clean) return;
    if (last_ready_low >= r.t_in || last_status_replay >= r.t_in - 8) return;
    if (last_replay_cyc[HOP] >= r.t_in - 8) return;
    if (prev_new_out > r.t_in + 10 && !lat_all) return;
    if (seq_diff(max_seq, ack_in_num) > 40) return;
    lat = int'(t_out - r.t_in);
    if (r.gaps == 0 && lat >= 0 && lat < 64) lat_hist[lat]++;
    foreach (sof_hist[i])
      if (sof_hist[i] <= r.t_in && sof_hist[i] > slot) slot = sof_hist[i];
    if (slot >= 0 && last_ready_low < slot && r.gaps == 0) phase_seen[RXD][int'(r.t_in - slot) % 8] = 1;
    if (r.gaps == 0) begin
      lat_count++;
      if (lat > lat_worst) lat_worst = lat;
      if (lat < lat_min[RXD]) lat_min[RXD] = lat;
      if (lat > lat_max[RXD]) lat_max[RXD] = lat;
      if (lat > 20)
        fail($sformatf("%s: forward latency %0d cycles for flit %0h, gap-free input, more than 20",
                       RXD == H2C ? "h2c" : "c2h", lat, id));
    end else begin
      lat_count_gap++;
      if (lat > lat_worst_gap) lat_worst_gap = lat;
      if (lat - r.gaps > lat_worst_gap_net) lat_worst_gap_net = lat - r.gaps;
      if (lat - r.gaps > 20)
        fail($sformatf("%s: forward latency %0d cycles with %0d input gap cycles, more than 20 plus gaps",
                       RXD == H2C ? "h2c" : "c2h", lat, r.gaps));
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit tx_acc;
    bit next_ready;

    // dut receive port, the beat shown in the last cycle
    accepted = showing && rx_ready;
    if (measure && !core_in_reset && showing) begin
      port_cycles[2*HOP]++;
      if (accepted) port_flits[2*HOP]++;
    end
    if (accepted) begin
      if (shown.beat == 0) begin
        in_t0 = cyc;
        in_gaps = 0;
      end
      if (shown.beat == shown.last) begin
        in_gaps = int'(cyc - in_t0) - shown.last;
        if (manual[HOP]) taken_at.push_back(cyc);
        if (trace_on)
          note($sformatf("%s_rx took flit id %0h seq %0d cmd %0d num %0d clean %0d beats %0d gaps %0d", NAME,
                         shown.id, shown.seq, shown.cmd, shown.num, shown.clean, shown.last + 1, in_gaps));
        if (shown.id != -1 && shown.last == 7) begin
          lat_rec_t r;
          if (lat_in[TXD].exists(shown.id)) r = lat_in[TXD][shown.id];
          else r.sends = 0;
          r.sends++;
          r.t_in = in_t0;
          r.gaps = in_gaps;
          r.clean = shown.clean;
          lat_in[TXD][shown.id] = r;
        end
        if (shown.clean && shown.last == 7) begin
          if (shown.payload && shown.seq >= 0 && seq_sent[shown.seq]) begin
            good_seen[shown.seq] = 1;
            while (good_seen[seq_add(good_upto, 1)] && seq_add(good_upto, 1) != tx_next)
              good_upto = seq_add(good_upto, 1);
          end
          if (shown.cmd == CMD_ACK || shown.cmd == CMD_NAK) begin
            if (shown.cmd == CMD_NAK || shown.num != ack_in_num)
              ack_events.push_back('{at: cyc, cmd: shown.cmd, num: shown.num});
            if (ack_events.size() > 300) void'(ack_events.pop_front());
            ack_in_num = shown.num;
          end
        end
      end
      showing = 0;
    end

    // dut transmit port, hold and beats
    tx_acc = tx_valid && tx_ready && !core_in_reset;
    if (tx_valid && tx_sof && !(prev_valid && !prev_ready)) sof_shown = cyc;
    if (!core_in_reset && prev_valid && !prev_ready &&
        (!tx_valid || tx_sof != prev_sof || tx_data != prev_data))
      fail($sformatf("%s_tx: valid, sof or data changed while tx_ready was low", NAME));
    prev_valid = tx_valid && !core_in_reset;
    prev_ready = tx_ready;
    prev_sof = tx_sof;
    prev_data = tx_data;
    if (selftest == "hold" && HOP == HOST && prev_valid && !prev_ready && cyc > 3000) prev_data[5] = ~prev_data[5];
    if (!tx_ready) last_ready_low = cyc;
    if (status[2]) last_status_replay = cyc;
    if (measure && !core_in_reset) begin
      if (tx_ready) port_cycles[2*HOP+1]++;
      if (tx_acc) port_flits[2*HOP+1]++;
    end
    if (!core_in_reset) begin
      restart_stable = (link_restart == restart_q) ? restart_stable + 1 : 0;
      if (restart_stable >= 3 && status[3] != link_restart)
        fail($sformatf("status_%s bit 3 is %0d while %s_link_restart has been %0d for 3 cycles",
                       NAME, status[3], NAME, link_restart));
    end
    if (link_restart && !restart_q) restart_rose = cyc;
    if (link_restart) restart_last_high = cyc;
    restart_q = link_restart;

    // a sof shown before a restart cannot be withdrawn, so a flit is judged by the cycle its sof was first shown
    if (tx_valid && tx_sof && sof_shown == cyc) begin
      sof_late = link_restart && cyc - restart_rose >= 3;
      sof_new_session = !(link_restart || restart_rose >= cyc - 1) && restart_last_high >= prev_sof_cyc;
    end
    if (core_in_reset) begin
      mon_beats = 0;
      mid_flit = 0;
    end
    if (tx_acc) begin
      if (tx_sof) begin
        if (mon_beats != 0) fail($sformatf("%s_tx: sof after %0d beats of a flit", NAME, mon_beats));
        if (sof_late)
          fail($sformatf("%s_tx: flit started %0d cycles into a link restart", NAME, sof_shown - restart_rose));
        // a one-cycle restart can fall on the sof of the last flit of the session
        if (sof_new_session) begin
          mon_session++;
          have_last = 0;
          have_max = 0;
          have_ack = 0;
          holdback_since = -1;
        end
        for (int i = 7; i > 0; i--) sof_hist[i] = sof_hist[i-1];
        sof_hist[0] = cyc;
        prev_sof_cyc = sof_shown;
        mon_t0 = cyc;
        mon_first = sof_shown;
        mon_beats = 0;
        mid_flit = 1;
      end else if (mon_beats == 0)
        fail($sformatf("%s_tx: beat without sof outside a flit", NAME));
      if (mid_flit) begin
        mon_flit[256*mon_beats +: 256] = tx_data;
        mon_beats++;
        if (mon_beats == 8) begin
          wflit_t w;
          int s;
          bit was_new;
          s = -1;
          if (selftest == "crc" && HOP == CABLE && seen_flits[HOP] == 300) mon_flit[8*17] = ~mon_flit[8*17];
          if (selftest == "dllp" && HOP == CABLE && f_dtype(mon_flit) != 0 && dllp_seen[RXD] == 50)
            mon_flit = seal(mon_flit, f_num(mon_flit), f_cmd(mon_flit), f_payload(mon_flit), f_dtype(mon_flit),
                            f_dllp(mon_flit) ^ 32'h1);
          check_out_flit(mon_flit, mon_t0);
          was_new = f_payload(mon_flit) && last_new_cyc[HOP] == mon_t0;
          if (was_new) prev_new_out = mon_t0;
          if (f_payload(mon_flit) && have_last) s = last_seq;
          w.due = cyc + wire_delay[HOP];
          w.f = mon_flit;
          w.session = mon_session;
          w.crc_ok = f_crc(mon_flit) == crc64(mon_flit);
          w.seq = s;
          from_dut.push_back(w);
          mon_beats = 0;
          mid_flit = 0;
        end
      end
    end

    // status outputs
    if (!core_in_reset) begin
      link_low_cycles = link_q ? 0 : link_low_cycles + 1;
      if (link_low_cycles >= 4 && status[0])
        fail($sformatf("status_%s bit 0 shows a session while %s_link_up is low", NAME, NAME));
      if (replay_status_due && status[2]) replay_status_due = 0;
      if (replay_status_due && cyc > replay_status_by) begin
        replay_status_due = 0;
        fail($sformatf("status_%s bit 2 not raised during a replay on %s_tx", NAME, NAME));
      end
      if (status[1]) begin
        holdback_cycles[HOP]++;
        if (holdback_since < 0) holdback_since = cyc;
      end else holdback_since = -1;
    end

    // partner receive side, after the wire delay
    while (from_dut.size() > 0 && from_dut[0].due <= cyc)
      partner_receive(from_dut.pop_front());
    if (outstanding() > max_outstanding[HOP]) max_outstanding[HOP] = outstanding();

    // lane logic
    if (link_force_up[HOP]) begin
      link_q = 1;
      link_up <= 1;
    end else if (link_q) begin
      if (force_down[HOP]) begin
        force_down[HOP] = 0;
        go_down();
      end else if (link_restart) begin
        if (lower_in < 0) lower_in = 1 + rnd(3);
        else if (--lower_in == 0) go_down();
      end
    end else begin
      if (down_hold > 0) down_hold--;
      restart_low = link_restart ? 0 : restart_low + 1;
      if (!hold_down[HOP] && down_hold == 0 && restart_low >= 2 && !core_in_reset) begin
        link_q = 1;
        link_up <= 1;
      end
    end

    // partner transmit side
    if (link_q && cur_beat < 0 && !link_force_up[HOP]) begin
      if (manual[HOP]) begin
        if (manual_q.size() > 0) begin
          manual_t m;
          m = manual_q.pop_front();
          cur = m.f;
          cur_len = m.len;
          cur_uncorr = m.uncorr;
          cur_gaps = m.gaps;
          cur_stray = m.stray;
          cur_clean = 1;
          cur_id = f_payload(m.f) ? f_id(m.f) : -1;
          cur_seq = -1;
          cur_beat = 0;
        end
      end else if (dll_active) begin
        build_flit();
        cur_beat = 0;
      end
    end
    if (link_q && cur_beat == 0 && insert_gap[HOP] > 0) insert_gap[HOP]--;
    else if (link_q && cur_beat >= 0) begin
      bit gap;
      gap = manual[HOP] ? (cur_gaps > 0 && cur_beat > 0 && cur_beat < 8 && rnd(2) == 1)
                        : chance(gap_permille[HOP]);
      if (gap && manual[HOP]) cur_gaps--;
      if (!gap) begin
        wbeat_t b;
        b.due = cyc + wire_delay[HOP];
        b.data = cur[256*cur_beat +: 256];
        b.sof = cur_beat == 0 && !(manual[HOP] && cur_stray);
        b.uncorr = cur_uncorr && cur_beat == 7;
        b.beat = cur_beat;
        b.last = cur_len - 1;
        b.id = cur_id;
        b.clean = cur_clean;
        b.payload = f_payload(cur);
        b.cmd = f_cmd(cur);
        b.num = f_num(cur);
        b.seq = cur_seq;
        if (b.payload && b.seq < 0 && b.cmd == CMD_EXPLICIT) b.seq = b.num;
        to_dut.push_back(b);
        cur_beat++;
        if (cur_beat == cur_len) cur_beat = -1;
      end
    end

    if (!showing && poke_beat[HOP]) begin
      poke_beat[HOP] = 0;
      shown = '{due: cyc, data: {8{32'hA5A5_0001}}, sof: 1, uncorr: 0, beat: 0, last: 0, id: -1,
                clean: 0, payload: 0, cmd: 0, num: 0, seq: -1};
      showing = 1;
    end
    if (!showing && to_dut.size() > 0 && to_dut[0].due <= cyc) begin
      shown = to_dut.pop_front();
      showing = 1;
    end
    rx_valid <= showing;
    rx_sof <= showing && shown.sof;
    rx_uncorr <= showing && shown.uncorr;
    rx_data <= showing ? shown.data : '0;

    // back-pressure on the dut transmit port
    if (ready_low_left > 0) begin
      ready_low_left--;
      next_ready = 0;
    end else if (ready_force[HOP] >= 0) next_ready = ready_force[HOP] != 0;
    else if (ready_low_beat[HOP] >= 0 && tx_acc && mon_beats == ready_low_beat[HOP] &&
             mid_flit == (ready_low_beat[HOP] != 0)) begin
      ready_low_left = ready_low_len[HOP] - 1;
      next_ready = 0;
      ready_low_beat[HOP] = -1;
    end else next_ready = !chance(ready_low_permille[HOP]);
    tx_ready <= next_ready;
  end

endmodule
