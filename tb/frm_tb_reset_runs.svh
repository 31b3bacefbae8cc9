  // misses gathered by kind, one failure line for each kind
  int miss_count [string];
  string miss_first [string];

  function automatic void miss(string kind, string msg);
    note({"miss: ", msg});
    if (!miss_count.exists(kind)) begin
      miss_count[kind] = 0;
      miss_first[kind] = msg;
    end
    miss_count[kind]++;
  endfunction

  function automatic void miss_report(string what, int trials);
    foreach (miss_count[kind])
      fail($sformatf("%s: %s in %0d of %0d trials, first: %s", what, kind, miss_count[kind], trials, miss_first[kind]));
    miss_count.delete();
    miss_first.delete();
  endfunction

  function automatic logic [31:0] cfg_mask(logic [11:0] addr);
    foreach (cfg_regs[i]) if (cfg_regs[i].addr == addr) return cfg_regs[i].mask;
    return 32'hFFFF_FFFF;
  endfunction

  // writes whose data phase fab_rst_n cuts, with the master in reset driving another value on ahb_hwdata
  task automatic ahb_cut_writes();
    logic [11:0] targets [] = '{cfg_addr(HOST, A_HOLD_LIMIT), cfg_addr(CABLE, A_HOLD_LIMIT),
                                cfg_addr(HOST, A_REPLAY_TIMEOUT), cfg_addr(CABLE, A_REPLAY_TIMEOUT),
                                cfg_addr(HOST, A_HOLD_THRESHOLD), cfg_addr(CABLE, A_NAK_WINDOW), A_IRQ_ENABLE};
    logic [31:0] bus_values [] = '{32'h0000_5A5A, 32'h0};
    logic [31:0] current [] = new[targets.size()];
    int trials = 0;
    int landed = 0;
    watchdog_cycles = cyc + 30000;
    foreach (targets[i]) reg_read(targets[i], current[i]);

    for (int step = 0; step < 8; step++)
      foreach (bus_values[b])
        foreach (targets[i]) begin
          real fall_ns = 0.7 + 0.4 * step;
          logic [31:0] mask = cfg_mask(targets[i]);
          logic [31:0] value = current[i] == (32'd300 & mask) ? 32'd700 & mask : 32'd300 & mask;
          logic [31:0] bus = bus_values[b] & mask;
          logic [31:0] got;
          ahb_req_t q [$];
          ahb_rsp_t rs [$];
          string what = $sformatf("write of %0d to %03h, fab_rst_n %.1f ns after the accepting edge, %08h on ahb_hwdata",
                                  value, targets[i], fall_ns, bus_values[b]);

          @(posedge fab_clk);
          #0.1 drive_addr(req(1, targets[i], value));
          @(posedge fab_clk);
          if (!ahb_hready) fail($sformatf("ahb: %s not accepted", what));
          #0.1 ahb_hwdata = value;
          #(fall_ns - 0.1);
          fab_rst_n = 0;
          ahb_hwdata = bus_values[b];
          drive_addr(idle_req());
          repeat (10) @(posedge fab_clk);

          // read back at the first edge after the release
          q.push_back(req(0, targets[i]));
          ahb_run(q, rs, 1);
          trials++;
          if (rs[0].error || rs[0].aborted) begin
            miss("read in the first fabric cycle after fab_rst_n rises not served", what);
            continue;
          end
          got = rs[0].rdata;
          if (got == value) landed++;
          if (got != value && got != current[i])
            miss(got == bus ? "register holds the value on ahb_hwdata during fabric reset" : "register holds an unwritten value",
                 $sformatf("%s: register reads %0d, expected %0d or %0d", what, got, current[i], value));
          current[i] = got;
        end
    ahb_hwdata = '0;
    note($sformatf("ahb: %0d writes cut by fabric reset, %0d of them landed", trials, landed));
    miss_report("ahb: write cut by fabric reset", trials);
  endtask

  function automatic string ending(ahb_rsp_t r);
    if (r.aborted) return "none";
    return r.error ? "ERROR" : "OKAY";
  endfunction

  // transfers from a master outside the fabric reset while fab_rst_n alone is low
  task automatic fab_reset_master_outside();
    logic [11:0] addr = cfg_addr(HOST, A_HOLD_LIMIT);
    logic [11:0] other = cfg_addr(CABLE, A_HOLD_LIMIT);
    int starts [] = '{3, 4, 6};
    int holds [] = '{40, 100, 160};
    int trials = 0;
    int outcomes [string];
    watchdog_cycles = cyc + 20000;

    foreach (starts[i])
      foreach (holds[j]) begin
        logic [31:0] v0 = 32'h2B5 + trials;
        logic [31:0] v1 = 32'h3C0 + trials;
        logic [31:0] other_value;
        logic [31:0] expected;
        logic [31:0] got;
        bit train_done = 0;
        bit read_at_release = 0;
        bit written;
        ahb_req_t q [$];
        ahb_rsp_t rs [$];
        ahb_rsp_t release_rsp [$];
        string what = $sformatf("fabric reset, train from fabric edge %0d, release after %0d core cycles",
                                starts[i], holds[j]);

        reg_write(addr, v0);
        reg_check(addr, v0, "resets: register before fabric reset");
        reg_read(other, other_value);
        q.push_back(req(1, addr, v1));
        q.push_back(req(0, A_ID));
        q.push_back(req(0, addr));

        @(posedge fab_clk);
        #0.7 fab_rst_n = 0;
        fork
          begin
            repeat (starts[i] - 2) @(posedge fab_clk);
            fab_master_outside = 1;
            ahb_run(q, rs, 0, 1);
            fab_master_outside = 0;
            train_done = 1;
          end
          begin
            wait_core(holds[j]);
            if (train_done) begin
              ahb_req_t r [$];
              r.push_back(req(0, addr));
              read_at_release = 1;
              ahb_run(r, release_rsp, 1);
            end else begin
              @(posedge fab_clk);
              #0.3 fab_rst_n = 1;
            end
          end
        join
        trials++;

        // both outcomes allowed: ERROR with nothing changed, or held and served in full
        written = !rs[0].error && !rs[0].aborted;
        expected = written ? v1 : v0;
        begin
          string key = $sformatf("%s %s %s", ending(rs[0]), ending(rs[1]), ending(rs[2]));
          outcomes[key] = outcomes.exists(key) ? outcomes[key] + 1 : 1;
          note($sformatf("resets: %s: write, ID read and read back end %s after %0d, %0d and %0d wait states",
                         what, key, rs[0].waits, rs[1].waits, rs[2].waits));
        end
        foreach (rs[k]) if (rs[k].aborted) miss("transfer presented in fabric reset never ended", what);
        if (!rs[1].error && rs[1].rdata != 32'h4446_0100)
          miss("read of ID presented in fabric reset ended OKAY with wrong data",
               $sformatf("%s: ID read gives %08h", what, rs[1].rdata));
        if (!rs[2].error && rs[2].rdata != expected)
          miss("read presented in fabric reset ended OKAY with wrong data",
               $sformatf("%s: read of %03h gives %0d, expected %0d", what, addr, rs[2].rdata, expected));
        if (read_at_release) begin
          if (release_rsp[0].error || release_rsp[0].aborted) begin
            miss("read in the first fabric cycle after fab_rst_n rises not served", what);
            reg_read(addr, got);
          end else got = release_rsp[0].rdata;
        end else reg_read(addr, got);
        if (got != expected)
          miss(written ? "write presented in fabric reset ended OKAY and was not performed"
                       : "write presented in fabric reset ended with ERROR and changed the register",
               $sformatf("%s: %03h reads %0d after the reset, %0d before and %0d written", what, addr, got, v0, v1));
        reg_read(other, got);
        if (got != other_value)
          miss("register changed without a write", $sformatf("%s: %03h reads %0d, was %0d", what, other, got, other_value));
      end
    foreach (outcomes[key]) note($sformatf("resets: transfers in fabric reset: %s in %0d trials", key, outcomes[key]));
    miss_report("resets: transfers in fabric reset", trials);
  endtask

  // repeated NAKs of one number while the far end takes nothing
  function automatic int hop_in_flight(int h);
    return h == HOST ? seq_diff(u_host.max_seq, u_host.ack_in_num) : seq_diff(u_cable.max_seq, u_cable.ack_in_num);
  endfunction

  // first NAK of the far end's frozen number taken after cycle from
  function automatic longint first_nak_at(int h, longint from);
    if (h == HOST) begin
      foreach (u_host.ack_events[i])
        if (u_host.ack_events[i].cmd == CMD_NAK && u_host.ack_events[i].at > from &&
            u_host.ack_events[i].num == u_host.ack_frozen) return u_host.ack_events[i].at;
    end else begin
      foreach (u_cable.ack_events[i])
        if (u_cable.ack_events[i].cmd == CMD_NAK && u_cable.ack_events[i].at > from &&
            u_cable.ack_events[i].num == u_cable.ack_frozen) return u_cable.ack_events[i].at;
    end
    return -1;
  endfunction

  task automatic naks_repeated(int h, int phases);
    string hop = h == HOST ? "host" : "cable";
    int src = 1 - h;
    int windows [] = '{0, 16, 60, 128, 200, 333};
    int trials = 0;
    int s0 = sessions[HOST];
    int worst [int];
    watchdog_cycles = cyc + 80000;
    reg_write(cfg_addr(h, A_REPLAY_TIMEOUT), 60000);
    reg_write(cfg_addr(h, A_REPLAY_LIMIT), 0);
    load_permille[src] = 1000;
    budget[src] = -1;
    wait_core(300);

    foreach (windows[w]) begin
      int window = windows[w];
      int depth = (window + 48) / 8 < 6 ? 6 : (window + 48) / 8 > 46 ? 46 : (window + 48) / 8;
      bit phase_seen [8] = '{default: 0};
      reg_write(cfg_addr(h, A_NAK_WINDOW), window);
      worst[window] = 0;
      for (int shift = 0; shift < 8; shift += 8 / phases) begin
        int first;
        int t;
        longint t0;
        longint nak_at;
        longint starts [$];
        longint longest;
        longint shortest;
        int phase;
        string what;

        // far end stops acking, then NAKs the frozen number in every flit
        // the gap reaches the port one wire delay after the partner sends it
        insert_gap[h] = shift == 0 ? 0 : 8 / phases;
        wait_core(24 + wire_delay[h]);
        ack_freeze[h] = 1;
        for (t = 0; hop_in_flight(h) < depth && t < 1000; t++) wait_core(1);
        t0 = cyc;
        reject_permille[h] = 1000;
        for (t = 0; first_nak_at(h, t0) < 0 && t < 400; t++) wait_core(1);
        nak_at = first_nak_at(h, t0);
        phase = int'(((nak_at - (h == HOST ? u_host.prev_sof_cyc : u_cable.prev_sof_cyc)) % 8 + 8) % 8);
        phase_seen[phase] = 1;
        what = $sformatf("%s hop, NAK_WINDOW %0d, far-end NAKs at slot phase %0d", hop, window, phase);

        // four replay starts, or a timeout well past a whole replay of a full table
        for (t = 0; t < 400 + 3 * (window + 500); t++) begin
          starts = {};
          foreach (replay_starts[h][k]) if (replay_starts[h][k] > nak_at) starts.push_back(replay_starts[h][k]);
          if (starts.size() >= 4) break;
          wait_core(1);
        end
        reject_permille[h] = 0;
        ack_freeze[h] = 0;
        trials++;
        longest = 0;
        shortest = 100000;
        for (int k = 1; k < starts.size() && k < 4; k++) begin
          longint dt = starts[k] - starts[k - 1];
          if (dt > longest) longest = dt;
          if (dt < shortest) shortest = dt;
        end
        if (starts.size() > 0 && starts.size() < 4 && cyc - starts[starts.size() - 1] > longest)
          longest = cyc - starts[starts.size() - 1];
        if (longest > worst[window]) worst[window] = int'(longest);
        note($sformatf("naks: %s: %0d replay starts, %0d to %0d cycles apart", what, starts.size(), shortest, longest));
        if (starts.size() < 2)
          miss("no repeated replay", $sformatf("%s: %0d replay starts", what, starts.size()));
        if (longest > window + 40)
          miss("replay restarted later than NAK_WINDOW + 40 cycles after the previous start",
               $sformatf("%s: replay started %0d cycles after the previous one", what, longest));
        if (shortest < window)
          miss("replay restarted within NAK_WINDOW of the previous start",
               $sformatf("%s: replay started %0d cycles after the previous one", what, shortest));

        // acks resume
        for (t = 0; ((h == HOST ? u_host.rx_nak : u_cable.rx_nak) || hop_in_flight(h) > 12) && t < 2000; t++)
          wait_core(1);
      end
      note($sformatf("naks: %s hop, NAK_WINDOW %0d: longest time between replay starts %0d cycles", hop, window, worst[window]));
      begin
        string missing = "";
        foreach (phase_seen[p]) if (!phase_seen[p]) missing = {missing, $sformatf(" %0d", p)};
        if (phases == 8 && missing != "")
          fail($sformatf("naks: %s hop, NAK_WINDOW %0d: far-end NAKs never reached slot phases%s", hop, window, missing));
      end
    end
    insert_gap[h] = 0;
    load_permille[src] = 0;
    if (sessions[HOST] != s0) fail($sformatf("naks: link restarted during repeated NAKs on the %s hop", hop));
    miss_report($sformatf("naks: repeated NAKs on the %s hop", hop), trials);
    reg_write(cfg_addr(h, A_REPLAY_TIMEOUT), h == HOST ? 256 : 1024);
    reg_write(cfg_addr(h, A_REPLAY_LIMIT), 4);
    reg_write(cfg_addr(h, A_NAK_WINDOW), h == HOST ? 128 : 576);
  endtask

  // a NAK of m - 1 that takes effect in the cycle in which the replayed flit m starts its slot
  task automatic naks_boundary();
    int m = 4;
    int trials = 0;
    watchdog_cycles = cyc + 20000;
    wire_delay[HOST] = 0;
    wire_delay[CABLE] = 0;
    manual[HOST] = 1;
    manual[CABLE] = 1;
    model_session();
    if (model_lead < 0) begin
      longint pushed;
      @(posedge core_clk);
      pushed = cyc;
      model_send(CABLE, model_flit(0, CMD_ACK, 0));
      model_lead = int'(u_cable.taken_at[0] - pushed);
    end

    for (int parity = 0; parity < 2; parity++)
      for (int delta = -3; delta <= 3; delta++) begin
        longint at;
        longint sof_m;
        int from;
        int k;
        int t = 0;
        int explicit_seen = 0;
        longint got_m = -1;
        string seen;
        string what;
        model_session();
        reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 4000);
        model_align(parity);
        model_host_flits(1, 6);
        model_wait_payloads(CABLE, 6);

        // K0 starts a replay of 1 to 6
        from = model_count(CABLE);
        at = model_sof(CABLE, from - 1) + 40;
        model_send_at(CABLE, '{model_flit(0, CMD_NAK, 0)}, at);
        k = -1;
        for (t = 0; k < 0 && t < 200; t++) begin
          for (int i = from; i < model_count(CABLE); i++)
            if (f_payload(u_cable.captured[i]) && f_cmd(u_cable.captured[i]) == CMD_EXPLICIT && f_num(u_cable.captured[i]) == 1) k = i;
          if (k < 0) @(posedge core_clk);
        end
        if (k < 0) begin
          fail($sformatf("naks: K0 started no replay on cable_tx: %s", model_slots(CABLE, from, 8)));
          continue;
        end

        // the NAK's last beat is taken delta cycles after four edges before the edge that loads beat 0 of flit m
        sof_m = model_sof(CABLE, k) + 8 * (m - 1);
        model_send_at(CABLE, '{model_flit(0, CMD_NAK, m - 1)}, sof_m - 5 + delta);
        wait_core(100);
        trials++;
        seen = model_slots(CABLE, k, 8);
        what = $sformatf("K%0d taken %0d cycles before the sof of replayed flit %0d (parity %0d), cable_tx sends %s",
                         m - 1, 5 - delta, m, parity, seen);
        if (model_count(CABLE) < k + 8 || model_sof(CABLE, k + m - 1) != sof_m || model_slots(CABLE, k, m - 1) != "E1 2 3") begin
          fail($sformatf("naks: replay not placed as planned: %s", what));
          continue;
        end

        // flit m or the payload flit after it is explicit
        for (int i = k + m - 1, n = 0; i < model_count(CABLE) && n < 2; i++)
          if (f_payload(u_cable.captured[i])) begin
            n++;
            if (f_cmd(u_cable.captured[i]) == CMD_EXPLICIT) explicit_seen++;
          end
        if (explicit_seen == 0) miss("neither flit m nor the next payload flit carries an explicit sequence number", what);

        // a far end that NAKed m - 1 expects m and needs an explicit number
        begin
          int rx_next = m;
          int rx_last = m - 1;
          bit need = 1;
          for (int i = k + 1; i < model_count(CABLE) && got_m < 0; i++) begin
            flit_t f = u_cable.captured[i];
            int s;
            if (!f_payload(f)) continue;
            if (f_cmd(f) == CMD_EXPLICIT) begin
              s = f_num(f);
              need = 0;
            end else if (need) continue;
            else s = seq_add(rx_last, 1);
            rx_last = s;
            if (s == rx_next) got_m = model_sof(CABLE, i);
            else if (!behind(s, rx_next)) need = 1;
          end
        end
        if (got_m < 0 || got_m > sof_m + 40)
          miss("the far end that NAKed m - 1 does not get flit m within 40 cycles",
               $sformatf("%s, flit %0d %s", what, m, got_m < 0 ? "never taken" : $sformatf("taken %0d cycles after its slot", got_m - sof_m)));
        note($sformatf("naks: %s", what));
        model_send(CABLE, model_flit(0, CMD_ACK, 6));
      end
    miss_report("naks: NAK in the boundary cycle of a replayed flit", trials);
  endtask
