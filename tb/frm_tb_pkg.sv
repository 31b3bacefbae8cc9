package frm_tb_pkg;

  typedef logic [2047:0] flit_t;

  localparam int HOST = 0;
  localparam int CABLE = 1;
  localparam int H2C = 0;
  localparam int C2H = 1;

  localparam int CMD_EXPLICIT = 0;
  localparam int CMD_ACK = 1;
  localparam int CMD_NAK = 2;

  // run state
  longint cyc = 0;
  int errors = 0;
  bit core_in_reset = 1;
  string test_name = "";
  bit trace_on = 0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd(int unsigned n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    if (n == 0) return 0;
    return int'(rng_state[62:0] % longint'(n));
  endfunction

  function automatic bit chance(int permille);
    return rnd(1000) < permille;
  endfunction

  // crc-64/ecma-182, zero initial value, no reflection
  logic [63:0] crc_table [256];

  function automatic void crc_init();
    for (int i = 0; i < 256; i++) begin
      logic [63:0] c = 64'(i) << 56;
      for (int b = 0; b < 8; b++)
        c = c[63] ? ((c << 1) ^ 64'h42F0_E1EB_A9EA_3693) : (c << 1);
      crc_table[i] = c;
    end
  endfunction

  function automatic logic [63:0] crc64(flit_t f);
    logic [63:0] c = '0;
    for (int i = 0; i < 242; i++)
      c = (c << 8) ^ crc_table[c[63:56] ^ f[8*i +: 8]];
    return c;
  endfunction

  // flit fields
  function automatic logic [7:0] fbyte(flit_t f, int j);
    return f[8*j +: 8];
  endfunction

  function automatic int f_num(flit_t f);
    return {f[8*237 +: 2], f[8*236 +: 8]};
  endfunction

  function automatic int f_cmd(flit_t f);
    return f[8*237 + 2 +: 2];
  endfunction

  function automatic int f_dtype(flit_t f);
    return f[8*237 + 4 +: 2];
  endfunction

  function automatic bit f_payload(flit_t f);
    return f[8*237 + 6];
  endfunction

  function automatic bit f_reserved(flit_t f);
    return f[8*237 + 7];
  endfunction

  function automatic logic [31:0] f_dllp(flit_t f);
    return f[8*238 +: 32];
  endfunction

  function automatic logic [63:0] f_crc(flit_t f);
    logic [63:0] c;
    for (int b = 0; b < 8; b++) c[63 - 8*b -: 8] = f[8*(242 + b) +: 8];
    return c;
  endfunction

  function automatic flit_t tlp_of(flit_t f);
    flit_t t = '0;
    t[8*236-1:0] = f[8*236-1:0];
    return t;
  endfunction

  function automatic int f_id(flit_t f);
    return f[31:0];
  endfunction

  // dlp bytes and crc
  function automatic flit_t seal(flit_t tlp, int num, int cmd, bit payload, int dtype,
                                 logic [31:0] dllp);
    flit_t f = tlp_of(tlp);
    logic [63:0] c;
    f[8*236 +: 8] = num[7:0];
    f[8*237 +: 8] = {1'b0, payload, 2'(dtype), 2'(cmd), num[9:8]};
    f[8*238 +: 32] = dtype == 0 ? 32'h0 : dllp;
    c = crc64(f);
    for (int b = 0; b < 8; b++) f[8*(242 + b) +: 8] = c[63 - 8*b -: 8];
    return f;
  endfunction

  // sequence arithmetic
  function automatic int seq_add(int a, int b);
    return (a + b) & 1023;
  endfunction

  function automatic int seq_diff(int m, int n);
    return (m - n) & 1023;
  endfunction

  function automatic bit behind(int n, int m);
    int d = seq_diff(m, n);
    return d >= 1 && d <= 511;
  endfunction

  // partner settings, one entry per hop
  int gap_permille [2] = '{0, 0};
  int ready_low_permille [2] = '{0, 0};
  int load_permille [2] = '{0, 0};
  int budget [2] = '{0, 0};
  int dllp_permille [2] = '{0, 0};
  int crc_err_permille [2] = '{0, 0};
  int uncorr_permille [2] = '{0, 0};
  int cmd3_permille [2] = '{0, 0};
  int frame_err_permille [2] = '{0, 0};
  int reject_permille [2] = '{0, 0};
  int reject_seq [2] = '{-1, -1};
  int reject_once_seq [2] = '{-1, -1};
  int lose_seq [2] = '{-1, -1};
  int lose_times [2] = '{0, 0};
  int wire_delay [2] = '{2, 2};
  int partner_timeout [2] = '{600, 1400};
  int partner_nak_window [2] = '{64, 400};
  int partner_window [2] = '{64, 64};
  bit ack_freeze [2] = '{0, 0};
  bit hold_down [2] = '{0, 0};
  bit force_down [2] = '{0, 0};
  bit inject_dup [2] = '{0, 0};
  bit inject_ahead [2] = '{0, 0};
  bit inject_explicit [2] = '{0, 0};
  bit nop_only_dllp [2] = '{0, 0};
  int dllp_flits [2] = '{0, 0};
  int ready_force [2] = '{-1, -1};
  int ready_low_beat [2] = '{-1, -1};
  int ready_low_len [2] = '{0, 0};
  int hold_limit [2] = '{256, 512};
  bit hold_check [2] = '{0, 0};
  bit manual [2] = '{0, 0};
  bit link_force_up [2] = '{0, 0};
  int insert_gap [2] = '{0, 0};
  bit poke_beat [2] = '{0, 0};
  int reject_times [2] = '{0, 0};
  bit reject_next [2] = '{0, 0};
  int ack_lag [2] = '{0, 0};
  int timer_check [2] = '{0, 0};

  // skip window of a replayed flit, in cycles from an ack's last beat to the flit's sof
  int skip_window_lo = 5;
  int skip_window_hi = 5;

  // partner counts, one entry per hop
  int sent_new [2] = '{0, 0};
  int sent_errors [2] = '{0, 0};
  int sent_dups [2] = '{0, 0};
  int sent_frames [2] = '{0, 0};
  longint replay_starts [2][$];
  int seen_new [2] = '{0, 0};
  int seen_replays [2] = '{0, 0};
  int seen_replay_flits [2] = '{0, 0};
  int seen_flits [2] = '{0, 0};
  int rejected [2] = '{0, 0};
  int partner_replays [2] = '{0, 0};
  int partner_naks [2] = '{0, 0};
  int delivered [2] = '{0, 0};
  int dllp_sent [2] = '{0, 0};
  int dllp_seen [2] = '{0, 0};
  int sessions [2] = '{0, 0};
  int max_outstanding [2] = '{0, 0};
  int holdback_cycles [2] = '{0, 0};
  bit dll_up [2] = '{0, 0};
  int last_replay_first [2] = '{-1, -1};
  longint last_replay_cyc [2] = '{-1, -1};
  longint last_new_cyc [2] = '{-1, -1};

  // interval and latency figures
  bit measure = 0;
  longint port_cycles [4] = '{0, 0, 0, 0};
  longint port_flits [4] = '{0, 0, 0, 0};
  int lat_worst = -1;
  int lat_worst_gap = -1;
  int lat_worst_gap_net = -1;
  int lat_count = 0;
  int lat_count_gap = 0;
  int lat_min [2] = '{1000, 1000};
  int lat_max [2] = '{-1, -1};
  bit phase_seen [2][8];
  bit lat_all = 0;
  int lat_hist [64];
  string selftest = "";

  // flits that the case replay sends as they are
  typedef struct {
    flit_t f;
    int len;
    bit uncorr;
    int gaps;
    bit stray;
  } manual_t;

  typedef struct {
    longint t_in;
    int gaps;
    int sends;
    bit clean;
    int phase;
  } lat_rec_t;

  lat_rec_t lat_in [2][int];

  // payload scoreboard, one queue per direction
  typedef struct {
    int id;
    flit_t tlp;
    bit may_lose;
  } sb_entry_t;

  sb_entry_t sb_q [2][$];
  int sb_lost [2] = '{0, 0};

  function automatic void sb_push(int dir, flit_t tlp);
    sb_entry_t e;
    e.id = f_id(tlp);
    e.tlp = tlp_of(tlp);
    e.may_lose = 0;
    sb_q[dir].push_back(e);
  endfunction

  function automatic void sb_mark_lost(int dir);
    foreach (sb_q[dir][i]) sb_q[dir][i].may_lose = 1;
  endfunction

  function automatic void sb_deliver(int dir, flit_t f);
    int id = f_id(f);
    int at = -1;
    foreach (sb_q[dir][i])
      if (sb_q[dir][i].id == id) begin
        at = i;
        break;
      end
    if (at < 0) begin
      fail($sformatf("%s: payload flit id %0h delivered but not outstanding (duplicate or never sent)",
                     dir == H2C ? "h2c" : "c2h", id));
      return;
    end
    for (int i = 0; i < at; i++)
      if (!sb_q[dir][0].may_lose) begin
        fail($sformatf("%s: payload flit id %0h lost inside a session, id %0h arrived instead",
                       dir == H2C ? "h2c" : "c2h", sb_q[dir][0].id, id));
        void'(sb_q[dir].pop_front());
      end else begin
        sb_lost[dir]++;
        void'(sb_q[dir].pop_front());
      end
    if (sb_q[dir][0].tlp != tlp_of(f))
      fail($sformatf("%s: payload flit id %0h arrived with changed TLP bytes",
                     dir == H2C ? "h2c" : "c2h", id));
    void'(sb_q[dir].pop_front());
    delivered[dir]++;
  endfunction

  // dllp scoreboard, one queue per direction
  typedef struct {
    logic [33:0] v;
    bit may_lose;
  } dl_entry_t;

  dl_entry_t dl_q [2][$];
  int dl_skipped [2] = '{0, 0};
  int dl_lost [2] = '{0, 0};
  logic [33:0] dl_sent_log [2][$];
  logic [33:0] dl_seen_log [2][$];

  function automatic void dl_push(int dir, int dtype, logic [31:0] dllp);
    dl_entry_t e;
    e.v = {2'(dtype), dllp};
    e.may_lose = 0;
    dl_q[dir].push_back(e);
    dl_sent_log[dir].push_back(e.v);
    dllp_sent[dir]++;
  endfunction

  function automatic void dl_mark_lost(int dir);
    foreach (dl_q[dir][i]) dl_q[dir][i].may_lose = 1;
  endfunction

  function automatic void dl_mark_one(int dir, int dtype, logic [31:0] dllp);
    foreach (dl_q[dir][i])
      if (dl_q[dir][i].v == {2'(dtype), dllp}) begin
        dl_q[dir][i].may_lose = 1;
        return;
      end
  endfunction

  function automatic void dl_deliver(int dir, int dtype, logic [31:0] dllp);
    int at = -1;
    dl_seen_log[dir].push_back({2'(dtype), dllp});
    foreach (dl_q[dir][i])
      if (dl_q[dir][i].v == {2'(dtype), dllp}) begin
        at = i;
        break;
      end
    if (at < 0) begin
      fail($sformatf("%s: DLLP %0d:%08h forwarded but not queued (duplicate, changed or never sent)",
                     dir == H2C ? "h2c" : "c2h", dtype, dllp));
      return;
    end
    for (int i = 0; i < at; i++) begin
      if (dl_q[dir][0].may_lose) dl_lost[dir]++;
      else dl_skipped[dir]++;
      void'(dl_q[dir].pop_front());
    end
    void'(dl_q[dir].pop_front());
    dllp_seen[dir]++;
  endfunction

  // bench-side session marks, used to allow losses
  function automatic void reset_counts();
    for (int h = 0; h < 2; h++) begin
      sent_new[h] = 0;
      sent_errors[h] = 0;
      sent_dups[h] = 0;
      sent_frames[h] = 0;
      replay_starts[h].delete();
      seen_new[h] = 0;
      seen_replays[h] = 0;
      seen_replay_flits[h] = 0;
      seen_flits[h] = 0;
      rejected[h] = 0;
      partner_replays[h] = 0;
      partner_naks[h] = 0;
      delivered[h] = 0;
      dllp_sent[h] = 0;
      dllp_seen[h] = 0;
      dl_skipped[h] = 0;
      dl_lost[h] = 0;
      sb_lost[h] = 0;
      max_outstanding[h] = 0;
      holdback_cycles[h] = 0;
    end
  endfunction

endpackage
