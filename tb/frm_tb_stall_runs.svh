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

