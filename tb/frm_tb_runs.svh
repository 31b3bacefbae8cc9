  // full load both ways with errors on both hops
  task automatic run_workload();
    watchdog_cycles = 70000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 60;
    partner_nak_window[CABLE] = 200;
    wait_sessions();
    for (int h = 0; h < 2; h++) begin
      gap_permille[h] = 30;
      ready_low_permille[h] = 25;
      load_permille[h] = 1000;
      budget[h] = -1;
      dllp_permille[h] = 300;
      crc_err_permille[h] = 5;
      uncorr_permille[h] = 3;
      cmd3_permille[h] = 1;
      frame_err_permille[h] = 2;
      reject_permille[h] = 4;
    end
    wait_core(1500);
    measure = 1;
    for (int i = 0; i < 20; i++) begin
      wait_core(2000);
      link_status_check("workload");
    end
    measure = 0;
    drain();
    if (sessions[HOST] != 1 || sessions[CABLE] != 1)
      fail($sformatf("workload: link restarted (%0d host and %0d cable sessions)", sessions[HOST], sessions[CABLE]));
    note($sformatf("workload: %0d h2c and %0d c2h flits delivered, replays %0d/%0d, rejected %0d/%0d, errors sent %0d/%0d",
                   delivered[H2C], delivered[C2H], seen_replays[HOST], seen_replays[CABLE],
                   rejected[HOST], rejected[CABLE], sent_errors[HOST], sent_errors[CABLE]));
    if (delivered[H2C] < 4000 || delivered[C2H] < 4000) fail("workload: too few flits delivered");
    if (lat_count_gap == 0) fail("workload: no flit with input gaps qualified for the latency figure");
    if (seen_replays[HOST] == 0 || seen_replays[CABLE] == 0) fail("workload: no replay on one of the hops");
    check_counters("workload", 1);
    begin
      logic [31:0] st;
      reg_read(A_IRQ_STATUS, st);
      if (st[5:4] != 2'b11) fail($sformatf("workload: IRQ_STATUS %03h lacks the CRC error bits", st));
    end
    print_figures();
  endtask

  // core reset and fabric reset, each alone in mid-traffic
  task automatic run_resets();
    ahb_rsp_t r;
    logic [31:0] d;
    int s_host;
    int tries;
    watchdog_cycles = 30000;
    wait_sessions();
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 700;
      budget[h] = -1;
      dllp_permille[h] = 200;
      gap_permille[h] = 20;
      ready_low_permille[h] = 20;
    end
    reg_write(cfg_addr(HOST, A_HOLD_THRESHOLD), 12);
    reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 2000);
    wait_core(1500);

    // core reset, links held down until the reset values are read
    s_host = sessions[HOST];
    hold_down[HOST] = 1;
    hold_down[CABLE] = 1;
    fork
      begin
        #0.31 core_rst_n = 0;
        core_in_reset = 1;
        wait_core(12);
        poke_beat[HOST] = 1;
        poke_beat[CABLE] = 1;
        reset_counts();
        wait_core(18);
        #0.17 core_rst_n = 1;
        wait_core(4);
        core_in_reset = 0;
      end
      begin
        wait (core_in_reset == 1);
        wait (core_rst_n == 1);
        ahb_access(0, A_ID, 0, r);
        note($sformatf("resets: first access after core reset: %s", r.error ? "ERROR" : "OKAY"));
        if (!r.error && r.rdata != 32'h4446_0100) fail("resets: first OKAY read of ID after core reset wrong");
      end
    join
    wait_core(2);
    if (host_rx_ready !== 1 || cable_rx_ready !== 1) fail("resets: rx_ready not high after core reset");
    if (poke_beat[HOST] || poke_beat[CABLE]) fail("resets: beat shown at the end of core reset not taken");
    tries = 0;
    do begin
      ahb_access(0, A_ID, 0, r);
      tries++;
    end while (r.error && tries < 30);
    if (r.error) fail("resets: AHB still ends with ERROR long after core reset");
    else if (r.rdata != 32'h4446_0100) fail($sformatf("resets: ID reads %08h after core reset", r.rdata));
    reg_check(cfg_addr(HOST, A_HOLD_THRESHOLD), 16, "resets: HOLD_THRESHOLD back to reset value");
    reg_check(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 1024, "resets: REPLAY_TIMEOUT back to reset value");
    reg_check(cnt_addr(CABLE, C_NEW_SENT), 0, "resets: counter after core reset");
    reg_check(A_LINK_STATUS, 32'h0, "resets: LINK_STATUS with both links down after core reset");
    hold_down[HOST] = 0;
    hold_down[CABLE] = 0;
    wait_sessions();
    if (sessions[HOST] != s_host + 1) fail("resets: no new session after core reset");
    wait_core(1500);

    // fabric reset in mid-access, traffic goes on
    s_host = sessions[HOST];
    reg_write(cfg_addr(HOST, A_HOLD_LIMIT), 300);
    fork
      begin
        ahb_access(0, A_LINK_STATUS, 0, r);
      end
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        @(posedge fab_clk);
        #0.7 fab_rst_n = 0;
      end
    join
    repeat (6) @(posedge fab_clk);
    begin
      ahb_req_t q [$];
      ahb_rsp_t rs [$];
      q.push_back(req(0, cfg_addr(HOST, A_HOLD_LIMIT)));
      ahb_run(q, rs, 1);
      if (rs[0].error || rs[0].aborted)
        fail("resets: access in the first fabric cycle after fab_rst_n rises not served");
      else if (rs[0].rdata != 300)
        fail($sformatf("resets: first read after fabric reset gives %0d, expected 300", rs[0].rdata));
    end
    reg_check(cfg_addr(HOST, A_HOLD_LIMIT), 300, "resets: configuration kept through fabric reset");
    fab_reset_master_outside();
    wait_core(1500);
    if (sessions[HOST] != s_host) fail("resets: fabric reset restarted the link");
    drain();
    check_counters("resets", 1);
  endtask

  // back-to-back transfers with core_clk slowed down, so that a transfer waits for the core's acknowledge
  // of the one before it to fall
  task automatic ahb_slow_core();
    real periods [] = '{4.3, 6.1, 8.9, 12.7};
    logic [11:0] targets [] = '{cfg_addr(HOST, A_HOLD_LIMIT), cfg_addr(CABLE, A_HOLD_LIMIT),
                                cfg_addr(HOST, A_NAK_WINDOW), cfg_addr(CABLE, A_REPLAY_TIMEOUT)};
    real high = core_high;
    real low = core_low;
    int waits = 0;

    foreach (periods[p]) begin
      ahb_req_t q [$];
      ahb_rsp_t rs [$];
      @(posedge core_clk);
      core_high = periods[p] / 2.0;
      core_low = periods[p] - core_high;
      foreach (targets[i]) q.push_back(req(1, targets[i], 32'h300 + 32'(16 * p + i)));
      foreach (targets[i]) q.push_back(req(0, targets[i]));
      ahb_run(q, rs);
      foreach (rs[i]) begin
        int k = i % targets.size();
        string kind = i < targets.size() ? "write" : "read";
        string what = $sformatf("ahb: core_clk at %.1f ns, %s of %03h", periods[p], kind, targets[k]);
        if (rs[i].error || rs[i].aborted) fail($sformatf("%s ended with %s", what, ending(rs[i])));
        else if (i >= targets.size() && rs[i].rdata != 32'h300 + 32'(16 * p + k))
          fail($sformatf("%s reads %0d, expected %0d", what, rs[i].rdata, 32'h300 + 32'(16 * p + k)));
        if (rs[i].waits > waits) waits = rs[i].waits;
      end
    end
    @(posedge core_clk);
    core_high = high;
    core_low = low;
    wait_core(4);
    foreach (targets[i]) reg_check(targets[i], 32'h300 + 32'(16 * (periods.size() - 1) + i), "ahb: register after the slow core clock");
    note($sformatf("ahb: %0d transfers with core_clk at %.1f to %.1f ns, at most %0d wait states", 2 * targets.size() * periods.size(),
                   periods[0], periods[periods.size() - 1], waits));
    foreach (cfg_regs[i]) reg_write(cfg_regs[i].addr, cfg_regs[i].reset);
  endtask

  // ahb-lite slave
  task automatic run_ahb();
    ahb_rsp_t r;
    logic [31:0] d;
    ahb_req_t q [$];
    ahb_rsp_t rs [$];
    logic [11:0] unlisted [] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h058, 12'h05C,
                                 12'h060, 12'h0FC, 12'h128, 12'h17C, 12'h1A8, 12'h1FC, 12'h200, 12'h800,
                                 12'hFFC};
    watchdog_cycles = 40000;

    // reset values, with both links held up so that both restarts stay pending
    link_force_up[HOST] = 1;
    link_force_up[CABLE] = 1;
    wait_core(4);
    core_reset(20);
    begin
      tries_loop: for (int t = 0; t < 30; t++) begin
        ahb_access(0, A_ID, 0, r);
        if (!r.error) break;
      end
    end
    reg_check(A_ID, 32'h4446_0100, "ahb: ID");
    reg_check(A_CONTROL, 0, "ahb: CONTROL reset value");
    reg_check(A_IRQ_STATUS, 0, "ahb: IRQ_STATUS reset value");
    reg_check(A_LINK_STATUS, 32'h88, "ahb: LINK_STATUS reset value");
    reg_check(A_CABLE_IN_FLIGHT, 0, "ahb: CABLE_IN_FLIGHT reset value");
    foreach (cfg_regs[i]) reg_check(cfg_regs[i].addr, cfg_regs[i].reset, "ahb: reset value");
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < 10; i++) reg_check(cnt_addr(h, i), 0, "ahb: counter reset value");

    // writable bits, read-only and write-only registers
    foreach (cfg_regs[i]) begin
      reg_write(cfg_regs[i].addr, 32'hFFFF_FFFF);
      reg_check(cfg_regs[i].addr, cfg_regs[i].mask, "ahb: writable bits");
      reg_write(cfg_regs[i].addr, 32'hA5A5_5A5A);
      reg_check(cfg_regs[i].addr, 32'hA5A5_5A5A & cfg_regs[i].mask, "ahb: written pattern");
      reg_write(cfg_regs[i].addr, cfg_regs[i].reset);
    end
    reg_write(A_ID, 32'h0);
    reg_check(A_ID, 32'h4446_0100, "ahb: ID after a write");
    reg_write(A_LINK_STATUS, 32'hFFFF_FFFF);
    reg_check(A_LINK_STATUS, 32'h88, "ahb: LINK_STATUS after a write");
    reg_write(A_CABLE_IN_FLIGHT, 32'hFFFF_FFFF);
    reg_check(A_CABLE_IN_FLIGHT, 0, "ahb: CABLE_IN_FLIGHT after a write");
    reg_check(A_CONTROL, 0, "ahb: CONTROL reads 0");
    reg_check(12'h003, 32'h4446_0100, "ahb: address bits 1 and 0 ignored");
    reg_write(12'h022, 21);
    reg_check(A_HOLD_THRESHOLD, 21, "ahb: write with address bits 1 and 0 set");
    reg_write(A_HOLD_THRESHOLD, 16);

    // address and control are valid in the address phase only
    q = {};
    q.push_back(req(1, A_IRQ_ENABLE, 32'h055));
    q.push_back(idle_req(0, 2'b00, A_ID));
    q.push_back(req(0, A_IRQ_ENABLE));
    q.push_back(idle_req(1, 2'b00, cfg_addr(CABLE, A_HOLD_LIMIT)));
    ahb_run(q, rs);
    if (rs[2].error || rs[2].rdata != 32'h055)
      fail($sformatf("ahb: read of IRQ_ENABLE followed by an idle address phase at %03h gives %08h, expected 00000055",
                     cfg_addr(CABLE, A_HOLD_LIMIT), rs[2].rdata));
    reg_write(A_IRQ_ENABLE, 0);

    // error responses
    foreach (unlisted[i]) begin
      expect_error(0, unlisted[i], 3'd2, "ahb: unlisted address");
      expect_error(1, unlisted[i], 3'd2, "ahb: unlisted address");
    end
    for (int sz = 0; sz < 8; sz++) begin
      if (sz == 2) continue;
      expect_error(0, A_ID, 3'(sz), "ahb: size");
      expect_error(1, A_HOLD_THRESHOLD, 3'(sz), "ahb: size");
      expect_error(1, cnt_addr(HOST, 0), 3'(sz), "ahb: size");
    end
    reg_check(A_HOLD_THRESHOLD, 16, "ahb: write with ERROR changed nothing");

    // back to back, idle, busy and seq transfers, and another slave holding hready
    q = {};
    q.push_back(req(1, A_IRQ_ENABLE, 32'h0AA));
    q.push_back(req(0, A_IRQ_ENABLE));
    q.push_back(idle_req(1, 2'b00));
    q.push_back(req(1, cfg_addr(CABLE, A_NAK_WINDOW), 600));
    q.push_back(idle_req(1, 2'b01));
    q.push_back(req(0, cfg_addr(CABLE, A_NAK_WINDOW), 0, 3'd2, 2'b11));
    q.push_back(req(0, 12'h018));
    q.push_back(req(0, A_ID, 0, 3'd2, 2'b11));
    q.push_back(req(1, cfg_addr(CABLE, A_NAK_WINDOW), 576, 3'd2, 2'b11));
    q.push_back(idle_req(0));
    q.push_back(req(0, cfg_addr(CABLE, A_NAK_WINDOW)));
    q.push_back(req(1, A_IRQ_ENABLE, 32'h0));
    ahb_run(q, rs);
    if (rs[1].error || rs[1].rdata != 32'h0AA) fail($sformatf("ahb: back-to-back read gives %08h", rs[1].rdata));
    if (rs[5].error || rs[5].rdata != 600) fail($sformatf("ahb: SEQ read gives %08h", rs[5].rdata));
    if (!rs[6].error) fail("ahb: unlisted address in a back-to-back train ended OKAY");
    if (rs[7].error || rs[7].rdata != 32'h4446_0100) fail("ahb: read after an ERROR in a train");
    if (rs[10].error || rs[10].rdata != 576) fail($sformatf("ahb: read after IDLE gives %08h", rs[10].rdata));
    foreach (rs[i]) if (rs[i].aborted) fail($sformatf("ahb: transfer %0d of the train not completed", i));
    fork
      ahb_access(0, A_ID, 0, r);
      begin
        other_busy <= 1;
        repeat (3) @(posedge fab_clk);
        other_busy <= 0;
      end
    join
    if (r.error || r.rdata != 32'h4446_0100) fail("ahb: read while another slave held hready low");

    // traffic for counters and interrupts
    link_force_up[HOST] = 0;
    link_force_up[CABLE] = 0;
    wait_sessions();
    budget[HOST] = 12;
    load_permille[HOST] = 500;
    budget[CABLE] = 6;
    load_permille[CABLE] = 500;
    wait_core(100);
    crc_err_permille[HOST] = 1000;
    wait_core(8);
    crc_err_permille[HOST] = 0;
    wait_core(400);
    reg_read(A_IRQ_STATUS, d);
    if (!d[4]) fail($sformatf("ahb: IRQ_STATUS %03h lacks the host CRC error bit", d));
    check_irq("ahb: irq disabled");
    reg_write(A_IRQ_ENABLE, 32'h010);
    check_irq("ahb: irq enabled");
    if (!irq) fail("ahb: irq low with an enabled status bit");
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_read(A_IRQ_STATUS, d);
    if (!d[4]) fail("ahb: writing 0 to IRQ_STATUS cleared a bit");
    reg_write(A_IRQ_STATUS, 32'h010);
    reg_read(A_IRQ_STATUS, d);
    if (d[4]) fail("ahb: writing 1 to IRQ_STATUS did not clear the bit");
    check_irq("ahb: irq after clear");
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_read(cnt_addr(HOST, C_STORED), d);
    if (d == 0) fail("ahb: host stored counter did not count");
    reg_read(cnt_addr(CABLE, C_NEW_SENT), d);
    if (d == 0) fail("ahb: cable new-flit counter did not count");
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < 10; i++) begin
        reg_write(cnt_addr(h, i), 32'hDEAD_BEEF);
        reg_check(cnt_addr(h, i), 0, "ahb: counter after a write");
      end

    // control restart
    begin
      int s_host = sessions[HOST];
      int s_cable = sessions[CABLE];
      reg_write(A_CONTROL, 1);
      wait_new_session(HOST, s_host);
      if (sessions[CABLE] <= s_cable) fail("ahb: writing CONTROL bit 0 did not restart the cable hop");
    end

    // core reset in mid-access
    for (int k = 0; k < 8; k++) begin
      bit in_data_phase = 0;
      fork
        ahb_access(0, cfg_addr(CABLE, A_HOLD_LIMIT), 0, r);
        begin
          @(posedge fab_clk);
          @(posedge fab_clk);
          repeat (k) @(posedge fab_clk);
          #0.5;
          in_data_phase = !ahb_hreadyout;
          core_rst_n = 0;
          core_in_reset = 1;
        end
      join
      if (k == 0 && !r.error) fail("ahb: core reset right after the address phase, access ended OKAY");
      if (k > 0 && !r.error && r.rdata != 512)
        fail($sformatf("ahb: access cut by core reset ended OKAY with %0d", r.rdata));
      note($sformatf("ahb: core reset %0d fabric cycles into the data phase (%s), access ended %s", k,
                     in_data_phase ? "waiting" : "done", r.error ? "ERROR" : "OKAY"));
      expect_error(0, A_ID, 3'd2, "ahb: access during core reset");
      expect_error(1, A_IRQ_ENABLE, 3'd2, "ahb: access during core reset");
      wait_core(10);
      #0.17 core_rst_n = 1;
      fork
        begin
          int t = 0;
          do begin
            ahb_access(0, cfg_addr(CABLE, A_HOLD_LIMIT), 0, r);
            t++;
          end while (r.error && t < 40);
          if (r.error) fail("ahb: no OKAY after core reset");
          else if (r.rdata != 512) fail($sformatf("ahb: first OKAY after core reset reads %0d", r.rdata));
        end
        begin
          wait_core(4);
          core_in_reset = 0;
        end
      join
    end

    // fabric reset alone keeps the configuration
    foreach (cfg_regs[i]) reg_write(cfg_regs[i].addr, (cfg_regs[i].reset + 32'd3 + i) & cfg_regs[i].mask);
    @(posedge fab_clk);
    #0.6 fab_rst_n = 0;
    repeat (5) @(posedge fab_clk);
    q = {};
    q.push_back(req(0, cfg_regs[2].addr));
    ahb_run(q, rs, 1);
    if (rs[0].error || rs[0].aborted) fail("ahb: access in the first fabric cycle after fab_rst_n rises failed");
    else if (rs[0].rdata != ((cfg_regs[2].reset + 32'd5) & cfg_regs[2].mask))
      fail($sformatf("ahb: first read after fabric reset gives %0d", rs[0].rdata));
    foreach (cfg_regs[i]) reg_check(cfg_regs[i].addr, (cfg_regs[i].reset + 32'd3 + i) & cfg_regs[i].mask,
                                    "ahb: configuration after fabric reset");

    // fabric reset in the middle of an access
    fork
      ahb_access(0, A_ID, 0, r);
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        #0.9 fab_rst_n = 0;
      end
    join
    repeat (4) @(posedge fab_clk);
    q = {};
    q.push_back(req(0, A_IRQ_ENABLE));
    q.push_back(req(0, A_ID));
    ahb_run(q, rs, 1);
    if (rs[0].error || rs[0].rdata != ((32'd3) & 32'h1FF)) fail($sformatf("ahb: read after a cut access gives %08h", rs[0].rdata));
    if (rs[1].error || rs[1].rdata != 32'h4446_0100) fail("ahb: second read after a cut access");
    foreach (cfg_regs[i]) reg_write(cfg_regs[i].addr, cfg_regs[i].reset);
    $display("FIGURE ahb_wait_cycles_max %0d", ahb_wait_max);
    note($sformatf("ahb: %0d transfers, %0d to %0d wait states", ahb_transfers, ahb_wait_min, ahb_wait_max));
    if (ahb_wait_max > 16) fail($sformatf("ahb: %0d wait states in one transfer", ahb_wait_max));
    ahb_cut_writes();
    ahb_slow_core();
  endtask

  // sequence numbers past 1023, duplicates, flits ahead and explicit numbers
  task automatic run_sequence();
    int k = 0;
    watchdog_cycles = 30000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 40;
    wait_sessions();
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 1000;
      budget[h] = -1;
      gap_permille[h] = 5;
      dllp_permille[h] = 100;
    end
    while (seen_new[HOST] < 1100 || seen_new[CABLE] < 1100) begin
      wait_core(150);
      k++;
      case (k % 6)
        0: inject_dup[HOST] = 1;
        1: inject_dup[CABLE] = 1;
        2: inject_explicit[HOST] = 1;
        3: inject_explicit[CABLE] = 1;
        4: if (k % 12 == 4) inject_ahead[HOST] = 1;
        5: if (k % 12 == 5) inject_ahead[CABLE] = 1;
      endcase
      if (cyc > 26000) begin
        fail($sformatf("sequence: only %0d and %0d new flits sent", seen_new[HOST], seen_new[CABLE]));
        break;
      end
    end
    drain();
    if (sessions[HOST] != 1 || sessions[CABLE] != 1) fail("sequence: link restarted");
    note($sformatf("sequence: %0d/%0d new flits, %0d/%0d duplicates sent", seen_new[HOST], seen_new[CABLE],
                   sent_dups[HOST], sent_dups[CABLE]));
    if (sent_dups[HOST] == 0 || sent_dups[CABLE] == 0) fail("sequence: no duplicate sent");
    check_counters("sequence", 1);
  endtask

  // holding buffer full, hold-back, long cable replay and far-end timer during hold-back
  task automatic run_holdback();
    logic [31:0] c [10];
    logic [31:0] d;
    int full0;
    int replays0;
    int dups0;
    watchdog_cycles = 45000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 30;
    hold_check[HOST] = 1;
    hold_check[CABLE] = 1;
    wait_sessions();
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 1000;
      budget[h] = -1;
      dllp_permille[h] = 100;
    end
    wait_core(500);

    // cable transmitter stalled, host at full rate
    ready_force[CABLE] = 0;
    wait_core(1400);
    reg_read(A_LINK_STATUS, d);
    if (d[13:8] < 17) fail($sformatf("holdback: h2c holding buffer holds %0d flits with cable_tx stalled", d[13:8]));
    if (!d[1]) fail($sformatf("holdback: LINK_STATUS %08h shows no host hold-back", d));
    ready_force[CABLE] = -1;
    wait_core(1500);
    read_counters(HOST, c);
    if (c[C_FULL_DROPS] == 0) fail("holdback: no flit dropped at a full holding buffer");
    if (holdback_cycles[HOST] == 0) fail("holdback: status_host never showed hold-back");
    reg_read(A_IRQ_STATUS, d);
    if (!d[6]) fail($sformatf("holdback: IRQ_STATUS %03h lacks the host full-buffer bit", d));

    // host transmitter stalled, cable at full rate
    ready_force[HOST] = 0;
    wait_core(1400);
    reg_read(A_LINK_STATUS, d);
    if (d[21:16] < 17) fail($sformatf("holdback: c2h holding buffer holds %0d flits with host_tx stalled", d[21:16]));
    if (!d[5]) fail($sformatf("holdback: LINK_STATUS %08h shows no cable hold-back", d));
    ready_force[HOST] = -1;
    wait_core(1500);
    read_counters(CABLE, c);
    if (c[C_FULL_DROPS] == 0) fail("holdback: no flit dropped at a full c2h holding buffer");
    if (holdback_cycles[CABLE] == 0) fail("holdback: status_cable never showed hold-back");
    reg_read(A_IRQ_STATUS, d);
    if (!d[7]) fail($sformatf("holdback: IRQ_STATUS %03h lacks the cable full-buffer bit", d));

    // a replay of every in-flight cable flit under full host traffic
    reg_write(cfg_addr(CABLE, A_NAK_WINDOW), 1200);
    reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 2500);
    ack_freeze[CABLE] = 1;
    wait_core(700);
    reg_read(A_CABLE_IN_FLIGHT, d);
    note($sformatf("holdback: %0d cable flits in flight with acks frozen", d));
    if (d < 48 || d > 64) fail($sformatf("holdback: CABLE_IN_FLIGHT %0d, expected 48 to 64", d));
    replays0 = seen_replay_flits[CABLE];
    reject_next[CABLE] = 1;
    wait_core(700);
    ack_freeze[CABLE] = 0;
    wait_core(1200);
    note($sformatf("holdback: long replay sent %0d flits", seen_replay_flits[CABLE] - replays0));
    if (seen_replay_flits[CABLE] - replays0 < d) fail($sformatf("holdback: cable replay of %0d flits, %0d were in flight",
                                                             seen_replay_flits[CABLE] - replays0, d));
    reg_write(cfg_addr(CABLE, A_NAK_WINDOW), 576);
    reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 1024);
    drain();
    check_counters("holdback", 1);

    // far-end replay timer expiry during hold-back
    read_counters(HOST, c);
    full0 = c[C_FULL_DROPS];
    dups0 = c[C_DUPLICATES];
    reg_write(cfg_addr(HOST, A_HOLD_LIMIT), 2000);
    hold_limit[HOST] = 2000;
    partner_timeout[HOST] = 500;
    partner_window[HOST] = 12;
    replays0 = partner_replays[HOST];
    load_permille[HOST] = 1000;
    budget[HOST] = -1;
    ready_force[CABLE] = 0;
    wait_core(1600);
    ready_force[CABLE] = -1;
    wait_core(400);
    drain();
    read_counters(HOST, c);
    note($sformatf("holdback: far-end replays %0d, duplicates %0d, full drops %0d", partner_replays[HOST] - replays0,
                   c[C_DUPLICATES] - dups0, c[C_FULL_DROPS] - full0));
    if (partner_replays[HOST] == replays0) fail("holdback: far-end replay timer did not expire during hold-back");
    if (c[C_DUPLICATES] == dups0) fail("holdback: far-end timer replay gave no duplicates");
    if (c[C_FULL_DROPS] != full0) fail("holdback: holding buffer overflowed with a 12-flit far-end window");
    partner_timeout[HOST] = 600;
    partner_window[HOST] = 64;
    run_slot_streams();
  endtask

  // a flit that the far end loses without a NAK while it is the only one outstanding, and then its replay
  task automatic inflight_lost_flit(int h, int timeout, output int late_new, output int late_replay);
    string hop = h == HOST ? "host" : "cable";
    string what = $sformatf("inflight: %s hop, REPLAY_TIMEOUT %0d", hop, timeout);
    int src = 1 - h;
    int r0 = seen_replays[h];
    int s;
    int t;
    longint sent_at;
    longint first;
    longint second;
    logic [31:0] replays0;
    logic [31:0] timer0;
    logic [31:0] replays;
    logic [31:0] timer;

    late_new = -1;
    late_replay = -1;
    reg_write(cfg_addr(h, A_REPLAY_TIMEOUT), timeout);
    reg_read(cnt_addr(h, C_REPLAYS), replays0);
    reg_read(cnt_addr(h, C_TIMER_REPLAYS), timer0);
    if (hop_in_flight(h) != 0) fail($sformatf("%s: %0d flits outstanding before the lost flit", what, hop_in_flight(h)));
    s = seq_add(h == HOST ? u_host.max_seq : u_cable.max_seq, 1);
    lose_seq[h] = s;
    lose_times[h] = 2;
    budget[src] = 1;
    load_permille[src] = 1000;
    for (t = 0; seen_replays[h] < r0 + 2 && t < 2 * timeout + 400; t++) wait_core(1);
    load_permille[src] = 0;
    if (seen_replays[h] < r0 + 2) begin
      fail($sformatf("%s: %0d timer replays of flit %0d, lost at the far end once new and once replayed",
                     what, seen_replays[h] - r0, s));
      lose_seq[h] = -1;
      return;
    end

    // the timer expires REPLAY_TIMEOUT + 3 cycles after a new flit's beat 0 and + 4 after a replayed one's.
    // The replay takes the first slot that starts at least 4 cycles after the expiry, or 5 at the other
    // parity of the phase bit, so its beat 0 follows the expiry by 4 to 12 cycles.
    sent_at = h == HOST ? u_host.out_cyc[s] : u_cable.out_cyc[s];
    first = replay_starts[h][r0] - sent_at;
    second = replay_starts[h][r0 + 1] - replay_starts[h][r0];
    late_new = int'(first) - timeout - 3;
    late_replay = int'(second) - timeout - 4;
    note($sformatf("%s: flit %0d replayed %0d cycles after it was sent, and again %0d cycles after the replay",
                   what, s, first, second));
    if (late_new < 4 || late_new > 12)
      fail($sformatf("%s: lost flit %0d replayed %0d cycles after it was sent, expected %0d to %0d",
                     what, s, first, timeout + 7, timeout + 15));
    if (late_replay < 4 || late_replay > 12)
      fail($sformatf("%s: lost replay of flit %0d sent again %0d cycles after it, expected %0d to %0d",
                     what, s, second, timeout + 8, timeout + 16));

    // the far end takes the second replay, and its ack ends the timer
    while (cyc < replay_starts[h][r0 + 1] + timeout + 20) wait_core(1);
    reg_read(cnt_addr(h, C_REPLAYS), replays);
    reg_read(cnt_addr(h, C_TIMER_REPLAYS), timer);
    if (seen_replays[h] != r0 + 2 || hop_in_flight(h) != 0)
      fail($sformatf("%s: %0d replays and %0d flits outstanding after the far end took flit %0d",
                     what, seen_replays[h] - r0, hop_in_flight(h), s));
    if (replays - replays0 != 2 || timer - timer0 != 2)
      fail($sformatf("%s: replay counter moved by %0d and timer replay counter by %0d, expected 2 and 2",
                     what, replays - replays0, timer - timer0));
  endtask

  // full in-flight table and replay timer
  task automatic run_inflight();
    logic [31:0] d;
    logic [31:0] c [10];
    int n;
    int replays0;
    longint t_sent;
    watchdog_cycles = 75000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 20;
    wait_sessions();
    reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 700);
    reg_write(cfg_addr(CABLE, A_REPLAY_LIMIT), 0);
    reg_write(cfg_addr(HOST, A_REPLAY_TIMEOUT), 900);
    reg_write(cfg_addr(HOST, A_REPLAY_LIMIT), 0);
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 1000;
      budget[h] = -1;
    end
    wait_core(300);

    for (int h = 0; h < 2; h++) begin
      string hop = h == HOST ? "host" : "cable";
      int seen0;
      int timeout = h == HOST ? 900 : 700;
      replays0 = seen_replays[h];
      ack_freeze[h] = 1;
      wait_core(650);
      if (h == HOST) begin
        reg_read(A_LINK_STATUS, d);
        d = d[30:24];
      end else reg_read(A_CABLE_IN_FLIGHT, d);
      n = h == HOST ? seq_diff(u_host.max_seq, u_host.ack_in_num) : seq_diff(u_cable.max_seq, u_cable.ack_in_num);
      note($sformatf("inflight: %s in flight %0d by register, %0d by the bench", hop, d, n));
      if (d < 48 || d > 64) fail($sformatf("inflight: %s in-flight count %0d, expected 48 to 64", hop, d));
      if (n != d) fail($sformatf("inflight: %s in-flight register %0d, %0d sent and not acked", hop, d, n));
      seen0 = seen_new[h];
      wait_core(100);
      if (seen_new[h] != seen0) fail($sformatf("inflight: %s sent new flits with a full in-flight table", hop));
      t_sent = h == HOST ? u_host.out_cyc[seq_add(u_host.ack_in_num, 1)] : u_cable.out_cyc[seq_add(u_cable.ack_in_num, 1)];
      wait_core(timeout + 400);
      if (seen_replays[h] == replays0) fail($sformatf("inflight: %s replay timer did not expire", hop));
      else begin
        longint dt = replay_starts[h][replays0] - t_sent;
        note($sformatf("inflight: %s timer replay %0d cycles after the oldest flit was sent", hop, dt));
        if (dt < timeout || dt > timeout + 24)
          fail($sformatf("inflight: %s timer replay %0d cycles after the oldest flit, REPLAY_TIMEOUT %0d", hop, dt, timeout));
      end
      ack_freeze[h] = 0;
      wait_core(600);
      read_counters(h, c);
      if (c[C_TIMER_REPLAYS] == 0) fail($sformatf("inflight: %s timer replay not counted", hop));
    end
    drain();
    check_counters("inflight", 1);

    // acks that trail their flits by more than REPLAY_TIMEOUT, bursts of 13 flits on both hops
    reg_write(cfg_addr(HOST, A_REPLAY_TIMEOUT), 100);
    reg_write(cfg_addr(CABLE, A_REPLAY_TIMEOUT), 100);
    clear_counters();
    for (int h = 0; h < 2; h++) timer_check[h] = 100;
    for (int i = 0; i < 80; i++) begin
      for (int h = 0; h < 2; h++) begin
        ack_lag[h] = i < 16 ? (h == HOST ? 78 : 44) + 4 * (i % 4) : 300;
        insert_gap[h] = 1;
        budget[h] = 13;
        load_permille[h] = 1000;
      end
      wait_core(i < 16 ? 400 : 520);
    end
    for (int h = 0; h < 2; h++) begin
      ack_lag[h] = 0;
      timer_check[h] = 0;
    end
    drain();
    note($sformatf("inflight: replays with trailing acks, %0d host and %0d cable", seen_replays[HOST], seen_replays[CABLE]));
    for (int h = 0; h < 2; h++)
      if (seen_replays[h] < 64) fail($sformatf("inflight: only %0d timer replays with trailing acks on the %s hop", seen_replays[h], h == HOST ? "host" : "cable"));
    check_counters("inflight trailing acks", 1, 80);

    // lost flit and lost replay, with the expiry at every slot phase and both phase-bit parities
    watchdog_cycles = cyc + 30000;
    for (int h = 0; h < 2; h++)
      for (int parity = 0; parity < 2; parity++) begin
        string hop = h == HOST ? "host" : "cable";
        string side = parity == 0 ? "first" : "other";
        logic [15:0] reached_new = 0;
        logic [15:0] reached_replay = 0;
        if (parity == 1) begin
          ready_low_len[h] = 1;
          ready_low_beat[h] = 3;
          wait_core(30);
        end
        for (int k = 0; k < 8; k++) begin
          int late_new;
          int late_replay;
          inflight_lost_flit(h, 100 + k, late_new, late_replay);
          if (late_new >= 0 && late_new < 16) reached_new[late_new] = 1;
          if (late_replay >= 0 && late_replay < 16) reached_replay[late_replay] = 1;
        end
        note($sformatf("inflight: %s hop, %s phase-bit parity: replays of a lost flit %0b and of a lost replay %0b cycles after the expiry",
                       hop, side, reached_new, reached_replay));
        if ($countones(reached_new) != 8 || $countones(reached_replay) != 8)
          fail($sformatf("inflight: %s hop, %s phase-bit parity: replays of a lost flit %0b and of a lost replay %0b cycles after the expiry, not 8 slot phases each",
                         hop, side, reached_new, reached_replay));
      end
    drain();
    check_counters("inflight lost flits", 1, 80);
  endtask

  // single and back-to-back flits at every slot phase, and tx_ready low at every beat
  task automatic run_slots();
    int sent = 0;
    watchdog_cycles = 30000;
    wire_delay[HOST] = 2;
    wire_delay[CABLE] = 2;
    wait_sessions();
    wait_core(100);
    lat_all = 1;
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < 40; i++) begin
        int k = i < 16 ? 1 : 2 + (i % 4);
        insert_gap[h] = 1 + (i % 3);
        budget[h] = k;
        load_permille[h] = 1000;
        sent += k;
        wait_core(8 * k + 60);
        load_permille[h] = 0;
      end
    wait_core(100);
    lat_all = 0;
    note($sformatf("slots: h2c %0d to %0d cycles, c2h %0d to %0d cycles, %0d of %0d flits measured",
                   lat_min[H2C], lat_max[H2C], lat_min[C2H], lat_max[C2H], lat_count, sent));
    if (lat_count != sent) fail($sformatf("slots: %0d of %0d gap-free flits went out later than a clear slot allows",
                                         sent - lat_count, sent));
    for (int d = 0; d < 2; d++)
      for (int p = 0; p < 8; p++)
        if (!phase_seen[d][p]) fail($sformatf("slots: %s input never started at slot phase %0d",
                                             d == H2C ? "h2c" : "c2h", p));

    // ready low at every beat position, then random back-pressure
    for (int h = 0; h < 2; h++) begin
      load_permille[h] = 600;
      budget[h] = -1;
      dllp_permille[h] = 200;
    end
    measure = 1;
    for (int len = 1; len <= 3; len++)
      for (int b = 0; b < 8; b++)
        for (int h = 0; h < 2; h++) begin
          ready_low_len[h] = len;
          ready_low_beat[h] = b;
          wait_core(30);
          if (ready_low_beat[h] >= 0) fail($sformatf("slots: tx_ready drop at beat %0d never placed", b));
          ready_low_beat[h] = -1;
        end
    for (int h = 0; h < 2; h++) ready_low_permille[h] = 300;
    wait_core(2000);
    measure = 0;
    drain();
    check_counters("slots", 1);
    print_figures();
  endtask

  function automatic string dllp_names(logic [33:0] list [$], logic [33:0] sent [$]);
    string s = "";
    foreach (list[i]) begin
      string name = $sformatf("%0d:%08h", list[i][33:32], list[i][31:0]);
      foreach (sent[j])
        if (sent[j] == list[i]) begin
          name = $sformatf("%c", "A" + j);
          break;
        end
      s = s == "" ? name : {s, " ", name};
    end
    return s == "" ? "none" : s;
  endfunction

  // ten DLLPs A to J into the queue of src, with the other port stalled after beat 3 of a flit and released
  // delay cycles after J was sent
  task automatic dllp_queue_meet(int src, int delay, output int dropped);
    int stalled = 1 - src;
    string dir = src == CABLE ? "c2h" : "h2c";
    string port = stalled == HOST ? "host_tx" : "cable_tx";
    logic [31:0] count0;
    logic [31:0] count1;
    logic [31:0] st;
    logic [33:0] sent [$];
    logic [33:0] seen [$];
    logic [33:0] expected [$];
    string wrong = "";

    reg_read(cnt_addr(src, C_DLLP_DROPS), count0);
    reg_write(A_IRQ_STATUS, 32'h100);

    // ready_force is set before the next edge, so the one-cycle drop after beat 3 lasts until the release
    ready_low_len[stalled] = 1;
    ready_low_beat[stalled] = 3;
    wait (ready_low_beat[stalled] == -1);
    ready_force[stalled] = 0;
    dl_sent_log[src].delete();
    dl_seen_log[src].delete();

    dllp_flits[src] = 10;
    wait (dllp_flits[src] == 0);
    wait_core(delay);
    ready_force[stalled] = -1;
    wait_core(80 + wire_delay[stalled]);

    reg_read(cnt_addr(src, C_DLLP_DROPS), count1);
    reg_read(A_IRQ_STATUS, st);
    dropped = count1 - count0;
    sent = dl_sent_log[src];
    seen = dl_seen_log[src];
    if (sent.size() != 10) begin
      fail($sformatf("credits: %s, %0d DLLPs sent into the stalled queue instead of 10", dir, sent.size()));
      return;
    end

    // the dropped ones are the oldest, and every other one goes out in order
    foreach (sent[j]) begin
      string name = $sformatf("%c", "A" + j);
      bit out = sent[j] inside {seen};
      if (j < dropped && out) wrong = {wrong, ", ", name, " went out although counted as dropped"};
      if (j >= dropped) begin
        expected.push_back(sent[j]);
        if (!out) wrong = {wrong, ", ", name, " was lost without being counted"};
      end
    end
    if (dropped < 5 || dropped > 6 || seen != expected)
      fail($sformatf("credits: %s, %s released %0d cycles after DLLP J was sent: %s carried %s with %0d counted as dropped%s",
                     dir, port, delay, port, dllp_names(seen, sent), dropped, wrong));
    if (!st[8]) fail($sformatf("credits: %s, IRQ_STATUS %03h lacks the DLLP drop bit after %0d drops", dir, st, dropped));
    if (trace_on) note($sformatf("credits: %s, release after %0d cycles: %s with %0d dropped", dir, delay,
                                 dllp_names(seen, sent), dropped));
  endtask

  // dllps carried back in nop flits of the idle direction
  task automatic run_credits();
    logic [31:0] d;
    watchdog_cycles = 30000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 30;
    wait_sessions();
    for (int pass = 0; pass < 2; pass++) begin
      int src = pass == 0 ? HOST : CABLE;
      int idle = 1 - src;
      int seen0 = dllp_seen[idle];
      int new0 = seen_new[src];
      load_permille[src] = 1000;
      budget[src] = -1;
      dllp_permille[src] = 300;
      nop_only_dllp[idle] = 1;
      wait_core(3000);
      if (seen_new[src] != new0) fail("credits: payload flits sent on the idle direction");
      if (dllp_seen[idle] - seen0 < 250) fail($sformatf("credits: only %0d DLLPs returned in NOP flits", dllp_seen[idle] - seen0));
      reg_read(cnt_addr(idle, C_DLLP_DROPS), d);
      if (d != 0) fail($sformatf("credits: %0d DLLPs dropped without back-pressure", d));
      ready_low_permille[src] = 350;
      wait_core(2000);
      ready_low_permille[src] = 0;
      wait_core(200);
      reg_read(cnt_addr(idle, C_DLLP_DROPS), d);
      if (d == 0) fail("credits: no DLLP dropped from a full queue under back-pressure");
      quiet();
      wait_core(300);
    end
    reg_read(A_IRQ_STATUS, d);
    if (!d[8]) fail($sformatf("credits: IRQ_STATUS %03h lacks the DLLP drop bit", d));
    drain();
    note($sformatf("credits: DLLPs sent %0d/%0d, seen %0d/%0d, dropped %0d/%0d", dllp_sent[0], dllp_sent[1],
                   dllp_seen[0], dllp_seen[1], dl_skipped[0], dl_skipped[1]));
    check_counters("credits", 1);

    // the meeting of J with beat 0 lies between a release that drops five and one that drops six, so the
    // sweep must see both
    watchdog_cycles = cyc + 17000;
    for (int src = 0; src < 2; src++) begin
      string dir = src == CABLE ? "c2h" : "h2c";
      int first = wire_delay[src];
      int last = first + 15;
      int outcome [7] = '{default: 0};
      for (int delay = first; delay <= last; delay++) begin
        int dropped;
        dllp_queue_meet(src, delay, dropped);
        if (dropped >= 0 && dropped <= 6) outcome[dropped]++;
      end
      note($sformatf("credits: %s, %0d releases %0d to %0d cycles after DLLP J was sent, %0d with five DLLPs dropped and %0d with six",
                     dir, last - first + 1, first, last, outcome[5], outcome[6]));
      if (outcome[5] == 0 || outcome[6] == 0)
        fail($sformatf("credits: %s, the releases never crossed the arrival of the tenth DLLP", dir));
    end
    drain();
    check_counters("credits after the queue meetings", 1);
  endtask

  // nak train on the cable hop
  task automatic send_one(int h);
    budget[h] = 1;
    load_permille[h] = 1000;
    wait_core(40);
    load_permille[h] = 0;
  endtask

  task automatic run_naks();
    logic [31:0] c [10];
    int r0;
    watchdog_cycles = 30000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 100;
    wait_sessions();
    for (int i = 0; i < 4; i++) begin
      send_one(HOST);
      wait_core(300);
    end

    // one flit lost, a long nak train, one replay
    r0 = seen_replays[CABLE];
    reject_once_seq[CABLE] = seq_add(u_cable.max_seq, 1);
    reject_times[CABLE] = 1;
    send_one(HOST);
    wait_core(1500);
    read_counters(CABLE, c);
    note($sformatf("naks: %0d flits rejected by the cable end", rejected[CABLE]));
    if (seen_replays[CABLE] - r0 != 1)
      fail($sformatf("naks: %0d replays for one lost flit under a NAK train", seen_replays[CABLE] - r0));
    if (c[C_NAKS_REPLAYED] != 1 || c[C_REPLAYS] != 1 || c[C_TIMER_REPLAYS] != 0)
      fail($sformatf("naks: counters NAK-started %0d, replays %0d, timer %0d, expected 1, 1, 0",
                     c[C_NAKS_REPLAYED], c[C_REPLAYS], c[C_TIMER_REPLAYS]));

    // the retry lost too, for two window settings
    for (int k = 0; k < 2; k++) begin
      int window = k == 0 ? 576 : 300;
      longint dt;
      reg_write(cfg_addr(CABLE, A_NAK_WINDOW), window);
      r0 = seen_replays[CABLE];
      reject_once_seq[CABLE] = seq_add(u_cable.max_seq, 1);
      reject_times[CABLE] = 2;
      send_one(HOST);
      wait_core(1800);
      if (seen_replays[CABLE] - r0 != 2) begin
        fail($sformatf("naks: %0d replays for a flit lost twice (NAK_WINDOW %0d)", seen_replays[CABLE] - r0, window));
        continue;
      end
      dt = replay_starts[CABLE][r0 + 1] - replay_starts[CABLE][r0];
      note($sformatf("naks: second replay %0d cycles after the first (NAK_WINDOW %0d)", dt, window));
      if (dt < window || dt > window + 64)
        fail($sformatf("naks: repeated NAK restarted the replay after %0d cycles, NAK_WINDOW %0d", dt, window));
    end
    read_counters(CABLE, c);
    if (c[C_REPLAYS] != 5 || c[C_NAKS_REPLAYED] != 5)
      fail($sformatf("naks: counters replays %0d, NAK-started %0d, expected 5 and 5", c[C_REPLAYS], c[C_NAKS_REPLAYED]));
    drain();
    check_counters("naks", 1);

    // repeated NAKs on both hops, then a NAK in the boundary cycle of a replayed flit
    // the partner pauses while the beats queued for the longer wire drain, or they would keep its delay
    wire_delay[CABLE] = 20;
    insert_gap[CABLE] = 100;
    wait_core(150);
    naks_repeated(CABLE, 8);
    naks_repeated(HOST, 4);
    drain();
    check_counters("naks: repeated NAKs", 1);
    naks_boundary();
  endtask

  // replay limit, core reset and link down, each followed by a new session
  task automatic run_restart();
    logic [31:0] d;
    int s0;
    int r0;
    int limit_seq;
    watchdog_cycles = 40000;
    wire_delay[HOST] = 3;
    wire_delay[CABLE] = 40;
    wait_sessions();
    reg_write(A_IRQ_ENABLE, 32'h1FF);
    load_permille[HOST] = 300;
    budget[HOST] = -1;
    load_permille[CABLE] = 300;
    budget[CABLE] = -1;
    wait_core(800);

    // the far end rejects one flit on every replay
    s0 = sessions[CABLE];
    r0 = seen_replays[CABLE];
    limit_seq = seq_add(u_cable.max_seq, 4);
    reject_seq[CABLE] = limit_seq;
    begin
      int t = 0;
      while (!cable_link_restart && t < 9000) begin
        wait_core(1);
        t++;
      end
      if (!cable_link_restart) fail("restart: no link restart at the replay limit");
    end
    reject_seq[CABLE] = -1;
    wait_core(3);
    if (!host_link_restart) fail("restart: replay limit on the cable hop did not restart the host hop");
    note($sformatf("restart: %0d replays before the replay limit", seen_replays[CABLE] - r0));
    if (seen_replays[CABLE] - r0 < 3 || seen_replays[CABLE] - r0 > 4)
      fail($sformatf("restart: %0d replays of flit %0d before the limit of 4", seen_replays[CABLE] - r0, limit_seq));
    wait_core(4);
    if (!irq) fail("restart: irq low after the replay limit");
    wait_new_session(CABLE, s0);
    reg_read(A_IRQ_STATUS, d);
    if (!d[1]) fail($sformatf("restart: IRQ_STATUS %03h lacks the cable replay-limit bit", d));
    reg_write(A_IRQ_STATUS, 32'h1FF);
    check_irq("restart: irq after clearing");
    wait_core(1000);

    // core reset in mid-traffic
    load_permille[HOST] = 1000;
    load_permille[CABLE] = 1000;
    s0 = sessions[HOST];
    core_reset(25);
    reset_counts();
    wait_new_session(HOST, s0);
    reg_write(A_IRQ_ENABLE, 32'h1FF);
    wait_core(1000);

    // link down on one hop, then the other
    for (int h = 0; h < 2; h++) begin
      int other = 1 - h;
      int t = 0;
      s0 = sessions[other];
      force_down[h] = 1;
      while (!(other == HOST ? host_link_restart : cable_link_restart) && t < 40) begin
        wait_core(1);
        t++;
      end
      if (t >= 40) fail($sformatf("restart: %s link down did not restart the other hop", h == HOST ? "host" : "cable"));
      wait_new_session(other, s0);
      reg_read(A_IRQ_STATUS, d);
      if (!d[2 + h]) fail($sformatf("restart: IRQ_STATUS %03h lacks the link-down bit of the %s hop", d,
                                     h == HOST ? "host" : "cable"));
      wait_core(800);
    end

    // control restart written twice
    s0 = sessions[HOST];
    reg_write(A_CONTROL, 1);
    reg_write(A_CONTROL, 1);
    wait_new_session(HOST, s0);
    wait_core(800);
    drain();
    if (delivered[H2C] == 0 || delivered[C2H] == 0) fail("restart: no traffic after the restarts");
    run_restart_stalls();
  endtask

  `include "frm_case_player.svh"
  `include "frm_model_run.svh"
