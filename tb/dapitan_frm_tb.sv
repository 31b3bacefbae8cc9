`timescale 1ns/1ps

module dapitan_frm_tb;
  import frm_tb_pkg::*;

  // clocks and resets
  real period_ns = 0.925;
  real core_high = 0.462;
  real core_low = 0.463;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.925;
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    #0.2;
    forever begin
      #(core_high) core_clk = 1;
      #(core_low) core_clk = 0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0 fab_clk = 1;
      #2.0 fab_clk = 0;
    end
  end

  always @(posedge core_clk) cyc <= cyc + 1;

  // lane ports
  logic [255:0] host_rx_data, cable_rx_data, host_tx_data, cable_tx_data;
  logic host_rx_valid, host_rx_sof, host_rx_uncorr, host_rx_ready;
  logic cable_rx_valid, cable_rx_sof, cable_rx_uncorr, cable_rx_ready;
  logic host_tx_valid, host_tx_sof, host_tx_ready;
  logic cable_tx_valid, cable_tx_sof, cable_tx_ready;
  logic host_link_up, host_link_restart, cable_link_up, cable_link_restart;
  logic irq;
  logic [3:0] status_host, status_cable;

  // ahb-lite
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'h3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_busy = 0;
  wire         ahb_hready = ahb_hreadyout & ~other_busy;

  // scan held off
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dapitan_frm dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .host_rx_data      (host_rx_data),
    .host_rx_valid     (host_rx_valid),
    .host_rx_sof       (host_rx_sof),
    .host_rx_uncorr    (host_rx_uncorr),
    .host_rx_ready     (host_rx_ready),
    .host_tx_data      (host_tx_data),
    .host_tx_valid     (host_tx_valid),
    .host_tx_sof       (host_tx_sof),
    .host_tx_ready     (host_tx_ready),
    .host_link_up      (host_link_up),
    .host_link_restart (host_link_restart),
    .cable_rx_data     (cable_rx_data),
    .cable_rx_valid    (cable_rx_valid),
    .cable_rx_sof      (cable_rx_sof),
    .cable_rx_uncorr   (cable_rx_uncorr),
    .cable_rx_ready    (cable_rx_ready),
    .cable_tx_data     (cable_tx_data),
    .cable_tx_valid    (cable_tx_valid),
    .cable_tx_sof      (cable_tx_sof),
    .cable_tx_ready    (cable_tx_ready),
    .cable_link_up     (cable_link_up),
    .cable_link_restart(cable_link_restart),
    .irq               (irq),
    .status_host       (status_host),
    .status_cable      (status_cable),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  frm_partner #(.HOP(HOST)) u_host (
    .clk         (core_clk),
    .rx_data     (host_rx_data),
    .rx_valid    (host_rx_valid),
    .rx_sof      (host_rx_sof),
    .rx_uncorr   (host_rx_uncorr),
    .rx_ready    (host_rx_ready),
    .tx_data     (host_tx_data),
    .tx_valid    (host_tx_valid),
    .tx_sof      (host_tx_sof),
    .tx_ready    (host_tx_ready),
    .link_up     (host_link_up),
    .link_restart(host_link_restart),
    .status      (status_host)
  );

  frm_partner #(.HOP(CABLE)) u_cable (
    .clk         (core_clk),
    .rx_data     (cable_rx_data),
    .rx_valid    (cable_rx_valid),
    .rx_sof      (cable_rx_sof),
    .rx_uncorr   (cable_rx_uncorr),
    .rx_ready    (cable_rx_ready),
    .tx_data     (cable_tx_data),
    .tx_valid    (cable_tx_valid),
    .tx_sof      (cable_tx_sof),
    .tx_ready    (cable_tx_ready),
    .link_up     (cable_link_up),
    .link_restart(cable_link_restart),
    .status      (status_cable)
  );

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_IRQ_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_LINK_STATUS = 12'h010;
  localparam logic [11:0] A_CABLE_IN_FLIGHT = 12'h014;
  localparam logic [11:0] A_HOLD_THRESHOLD = 12'h020;
  localparam logic [11:0] A_HOLD_LIMIT = 12'h024;
  localparam logic [11:0] A_REPLAY_TIMEOUT = 12'h028;
  localparam logic [11:0] A_NAK_WINDOW = 12'h02C;
  localparam logic [11:0] A_REPLAY_LIMIT = 12'h030;
  localparam logic [11:0] A_COUNTERS = 12'h100;

  localparam int C_STORED = 0;
  localparam int C_RX_ERRORS = 1;
  localparam int C_DUPLICATES = 2;
  localparam int C_FULL_DROPS = 3;
  localparam int C_NAK_EVENTS = 4;
  localparam int C_NAKS_REPLAYED = 5;
  localparam int C_REPLAYS = 6;
  localparam int C_TIMER_REPLAYS = 7;
  localparam int C_NEW_SENT = 8;
  localparam int C_DLLP_DROPS = 9;

  function automatic logic [11:0] cfg_addr(int hop, logic [11:0] a);
    return a + (hop == CABLE ? 12'h020 : 12'h000);
  endfunction

  function automatic logic [11:0] cnt_addr(int hop, int index);
    return A_COUNTERS + (hop == CABLE ? 12'h080 : 12'h000) + 12'(4 * index);
  endfunction

  // configuration registers with their reset values and writable bits
  typedef struct {
    logic [11:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;
  } reg_t;

  reg_t cfg_regs [11] = '{
    '{A_IRQ_ENABLE, 32'h0, 32'h1FF},
    '{12'h020, 32'd16, 32'h3F},
    '{12'h024, 32'd256, 32'hFFFF},
    '{12'h028, 32'd256, 32'hFFFF},
    '{12'h02C, 32'd128, 32'hFFFF},
    '{12'h030, 32'd4, 32'h7},
    '{12'h040, 32'd16, 32'h3F},
    '{12'h044, 32'd512, 32'hFFFF},
    '{12'h048, 32'd1024, 32'hFFFF},
    '{12'h04C, 32'd576, 32'hFFFF},
    '{12'h050, 32'd4, 32'h7}
  };

  // ahb-lite master
  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
  } ahb_req_t;

  typedef struct {
    bit error;
    bit aborted;
    logic [31:0] rdata;
    int waits;
  } ahb_rsp_t;

  int ahb_wait_max = 0;
  int ahb_wait_min = 1000;
  int ahb_transfers = 0;

  function automatic ahb_req_t req(bit write, logic [11:0] addr, logic [31:0] wdata = 0,
                                   logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    ahb_req_t r;
    r.sel = 1;
    r.trans = trans;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    return r;
  endfunction

  function automatic ahb_req_t idle_req(bit sel = 0, logic [1:0] trans = 2'b00, logic [11:0] addr = 12'h0);
    ahb_req_t r = req(0, addr);
    r.sel = sel;
    r.trans = trans;
    return r;
  endfunction

  task automatic drive_addr(ahb_req_t r);
    ahb_hsel <= r.sel;
    ahb_htrans <= r.trans;
    ahb_hwrite <= r.write;
    ahb_haddr <= r.addr;
    ahb_hsize <= r.size;
    ahb_hburst <= 3'(r.trans == 2'b11 ? 1 : 0);
  endtask

  // transfers back to back, with release_fab raising fab_rst_n after the first address phase
  // through_reset keeps the master going while fab_rst_n is low, as a master outside that reset does
  task automatic ahb_run(input ahb_req_t reqs[$], output ahb_rsp_t rsps[$], input bit release_fab = 0,
                         input bit through_reset = 0);
    int next = 1;
    int addr_idx = 0;
    int data_idx = -1;
    bit err_first = 0;
    int waits = 0;
    int guard = 0;
    bit ready;
    bit resp;
    bit bus_ready;
    logic [31:0] rdata;
    ahb_rsp_t r;
    rsps = {};
    foreach (reqs[i]) rsps.push_back('{error: 0, aborted: 1, rdata: 'x, waits: 0});
    @(posedge fab_clk);
    #0.1;
    drive_addr(reqs[0]);
    if (release_fab) begin
      #1.0 fab_rst_n = 1;
    end
    while (addr_idx >= 0 || data_idx >= 0) begin
      @(posedge fab_clk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      bus_ready = ahb_hready;
      // drive after the edge, so that the slave samples only the address phase of its own cycle
      #0.1;
      if (ahb_trace) note($sformatf("engine: ready %0d resp %0d rdata %08h addr_idx %0d data_idx %0d", ready, resp, rdata, addr_idx, data_idx));
      if (!fab_rst_n && !through_reset) begin
        drive_addr(idle_req());
        return;
      end
      if (++guard > 400) begin
        fail("AHB transfer did not end within 400 fabric cycles");
        drive_addr(idle_req());
        return;
      end
      if (data_idx >= 0) begin
        if (!ready) begin
          if (resp) err_first = 1;
          else if (err_first) fail("AHB ERROR response: hresp fell in its second cycle");
          else waits++;
        end else begin
          if (resp && !err_first) fail("AHB ERROR response without its first cycle (hreadyout low, hresp high)");
          if (!resp && err_first) fail("AHB ERROR response: hresp low in its second cycle");
          r.error = resp;
          r.aborted = 0;
          r.rdata = rdata;
          r.waits = waits + (resp ? 1 : 0);
          rsps[data_idx] = r;
          if (!resp) begin
            ahb_transfers++;
            if (waits > ahb_wait_max) ahb_wait_max = waits;
            if (waits < ahb_wait_min) ahb_wait_min = waits;
            if (waits == 0) fail($sformatf("AHB transfer to %03h ended without wait states", reqs[data_idx].addr));
          end
          data_idx = -1;
          err_first = 0;
          waits = 0;
        end
      end else if (!ready || resp)
        fail($sformatf("AHB slave shows hreadyout %0d hresp %0d with no transfer in its data phase", ready, resp));
      if (bus_ready && addr_idx >= 0) begin
        if (reqs[addr_idx].sel && reqs[addr_idx].trans[1]) begin
          data_idx = addr_idx;
          ahb_hwdata <= reqs[addr_idx].wdata;
        end else rsps[addr_idx].aborted = 0;
        addr_idx = -1;
        if (next < reqs.size()) begin
          drive_addr(reqs[next]);
          addr_idx = next++;
        end else begin
          ahb_hsel <= 0;
          ahb_htrans <= 0;
        end
      end
    end
  endtask

  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output ahb_rsp_t rsp,
                            input logic [2:0] size = 3'd2);
    ahb_req_t q [$];
    ahb_rsp_t r [$];
    q.push_back(req(write, addr, wdata, size));
    ahb_run(q, r);
    rsp = r[0];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_rsp_t r;
    ahb_access(1, addr, data, r);
    if (r.error || r.aborted) fail($sformatf("AHB write to %03h ended with ERROR", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_rsp_t r;
    ahb_access(0, addr, 0, r);
    if (r.error || r.aborted) fail($sformatf("AHB read of %03h ended with ERROR", addr));
    data = r.rdata;
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] d;
    reg_read(addr, d);
    if (d !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, d, expected));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    ahb_rsp_t r;
    ahb_access(write, addr, 32'hFFFF_FFFF, r, size);
    if (!r.error) fail($sformatf("%s: %s of %03h size %0d ended OKAY, expected ERROR",
                                 what, write ? "write" : "read", addr, size));
  endtask

  // ahb protocol watch
  bit prev_err_first = 0;
  bit ahb_trace = 0;
  bit fab_master_outside = 0;
  always @(posedge fab_clk) begin
    if (ahb_trace)
      note($sformatf("ahb sel %0d trans %0d write %0d addr %03h size %0d wdata %08h ready %0d readyout %0d resp %0d rdata %08h",
                     ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hready,
                     ahb_hreadyout, ahb_hresp, ahb_hrdata));
    if (fab_rst_n || fab_master_outside) begin
      if (prev_err_first && !(ahb_hreadyout && ahb_hresp))
        fail("AHB ERROR response not followed by hreadyout and hresp high");
      if (ahb_hresp && ahb_hreadyout && !prev_err_first)
        fail("AHB hresp high with hreadyout high outside an ERROR response");
    end
    prev_err_first = (fab_rst_n || fab_master_outside) && ahb_hresp && !ahb_hreadyout;
  end

  // reset behaviour at the ports
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_reset = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 4) begin
      core_was_reset = 1;
      if (host_rx_ready || cable_rx_ready || host_tx_valid || cable_tx_valid || irq ||
          status_host != 0 || status_cable != 0 || !host_link_restart || !cable_link_restart)
        fail($sformatf("core reset: ports show rx_ready %0d/%0d tx_valid %0d/%0d irq %0d status %h/%h restart %0d/%0d",
                       host_rx_ready, cable_rx_ready, host_tx_valid, cable_tx_valid, irq,
                       status_host, status_cable, host_link_restart, cable_link_restart));
    end
    if (core_was_reset && core_high_edges >= 4 && (!host_rx_ready || !cable_rx_ready))
      fail($sformatf("rx_ready low (%0d/%0d) with the core out of reset", host_rx_ready, cable_rx_ready));
  end

  int fab_low_edges = 0;
  bit fab_err_first = 0;
  always @(posedge fab_clk) begin
    fab_low_edges = fab_rst_n ? 0 : fab_low_edges + 1;
    // an ERROR response under way gets its second cycle, also one that a power-up state started
    if (fab_low_edges >= 4 && !fab_master_outside && (!ahb_hreadyout || ahb_hresp) &&
        !(fab_err_first && ahb_hreadyout && ahb_hresp))
      fail($sformatf("fabric reset: hreadyout %0d hresp %0d, expected idle", ahb_hreadyout, ahb_hresp));
    fab_err_first = ahb_hresp && !ahb_hreadyout;
  end

  // irq follows the enabled status bits, checked after register reads
  task automatic check_irq(string what);
    logic [31:0] st;
    logic [31:0] en;
    reg_read(A_IRQ_STATUS, st);
    reg_read(A_IRQ_ENABLE, en);
    repeat (3) @(posedge core_clk);
    if (irq !== |(st & en)) fail($sformatf("%s: irq %0d with IRQ_STATUS %03h and IRQ_ENABLE %03h", what, irq, st, en));
  endtask

  // common steps
  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic core_reset(int cycles);
    #0.31 core_rst_n = 0;
    core_in_reset = 1;
    wait_core(cycles);
    #0.17 core_rst_n = 1;
    wait_core(4);
    core_in_reset = 0;
  endtask

  task automatic wait_sessions(int limit = 3000);
    int t = 0;
    while (!(dll_up[HOST] && dll_up[CABLE])) begin
      @(posedge core_clk);
      if (++t > limit) begin
        fail($sformatf("link session not up within %0d cycles (host %0d, cable %0d)", limit,
                       dll_up[HOST], dll_up[CABLE]));
        return;
      end
    end
  endtask

  task automatic wait_new_session(int hop, int base, int limit = 4000);
    int t = 0;
    while (!(sessions[hop] > base && dll_up[HOST] && dll_up[CABLE])) begin
      @(posedge core_clk);
      if (++t > limit) begin
        fail($sformatf("no new link session within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic quiet();
    for (int h = 0; h < 2; h++) begin
      gap_permille[h] = 0;
      ready_low_permille[h] = 0;
      load_permille[h] = 0;
      budget[h] = 0;
      dllp_permille[h] = 0;
      crc_err_permille[h] = 0;
      uncorr_permille[h] = 0;
      cmd3_permille[h] = 0;
      frame_err_permille[h] = 0;
      reject_permille[h] = 0;
      reject_seq[h] = -1;
      reject_once_seq[h] = -1;
      lose_seq[h] = -1;
      ack_freeze[h] = 0;
      nop_only_dllp[h] = 0;
      dllp_flits[h] = 0;
      ready_force[h] = -1;
    end
  endtask

  function automatic int pending(int dir);
    int n = 0;
    foreach (sb_q[dir][i]) if (!sb_q[dir][i].may_lose) n++;
    return n;
  endfunction

  // stop new traffic and wait until every payload flit and DLLP has arrived
  task automatic drain(int limit = 8000);
    int t = 0;
    int calm = 0;
    quiet();
    while (calm < 300) begin
      @(posedge core_clk);
      calm = (pending(H2C) == 0 && pending(C2H) == 0 && !u_host.replaying && !u_cable.replaying &&
              u_host.outstanding() == 0 && u_cable.outstanding() == 0) ? calm + 1 : 0;
      if (++t > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles: %0d h2c and %0d c2h payload flits missing (first %0h, %0h)",
                       limit, pending(H2C), pending(C2H),
                       sb_q[H2C].size() ? sb_q[H2C][0].id : 0, sb_q[C2H].size() ? sb_q[C2H][0].id : 0));
        return;
      end
    end
    for (int d = 0; d < 2; d++) begin
      foreach (dl_q[d][i])
        if (dl_q[d][i].may_lose) dl_lost[d]++;
        else dl_skipped[d]++;
      dl_q[d].delete();
      foreach (sb_q[d][i]) sb_lost[d]++;
      sb_q[d].delete();
    end
  endtask

  task automatic read_counters(int hop, output logic [31:0] c [10]);
    for (int i = 0; i < 10; i++) reg_read(cnt_addr(hop, i), c[i]);
  endtask

  task automatic clear_counters();
    for (int h = 0; h < 2; h++)
      for (int i = 0; i < 10; i++) reg_write(cnt_addr(h, i), 32'h5A5A_0000 + i);
    reg_write(A_IRQ_STATUS, 32'h1FF);
    reset_counts();
  endtask

  // counters against what the bench saw; exact where no restart ran
  // a replay whose every flit is acked before its slot sends nothing, so hidden bounds those
  task automatic check_counters(string what, bit exact, int hidden = 4);
    logic [31:0] c [10];
    for (int h = 0; h < 2; h++) begin
      string hop = h == HOST ? "host" : "cable";
      int other = 1 - h;
      read_counters(h, c);
      note($sformatf("%s counters %s: stored %0d errors %0d dups %0d full %0d nak %0d nakrep %0d replays %0d timer %0d new %0d dllpdrop %0d",
                     what, hop, c[0], c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9]));
      if (c[C_NEW_SENT] != seen_new[h])
        fail($sformatf("%s: %s new payload flits sent counter %0d, %0d seen on %s_tx", what, hop,
                       c[C_NEW_SENT], seen_new[h], hop));
      if (c[C_REPLAYS] < seen_replays[h])
        fail($sformatf("%s: %s replays counter %0d, %0d replays seen on %s_tx", what, hop,
                       c[C_REPLAYS], seen_replays[h], hop));
      if (c[C_NAKS_REPLAYED] + c[C_TIMER_REPLAYS] != c[C_REPLAYS])
        fail($sformatf("%s: %s replays %0d are not NAK-started %0d plus timer %0d", what, hop,
                       c[C_REPLAYS], c[C_NAKS_REPLAYED], c[C_TIMER_REPLAYS]));
      if (c[C_DUPLICATES] < sent_dups[h])
        fail($sformatf("%s: %s duplicates counter %0d, %0d duplicates sent", what, hop, c[C_DUPLICATES], sent_dups[h]));
      if (exact) begin
        if (c[C_STORED] != seen_new[other])
          fail($sformatf("%s: %s stored counter %0d, %0d flits forwarded", what, hop, c[C_STORED], seen_new[other]));
        if (c[C_RX_ERRORS] < sent_errors[h] || c[C_RX_ERRORS] > sent_errors[h] + sent_frames[h])
          fail($sformatf("%s: %s receive error counter %0d, %0d bad flits sent (%0d of them cut short)",
                         what, hop, c[C_RX_ERRORS], sent_errors[h], sent_frames[h]));
        if (c[C_DLLP_DROPS] != dl_skipped[h])
          fail($sformatf("%s: %s DLLP drop counter %0d, %0d DLLPs missing", what, hop, c[C_DLLP_DROPS], dl_skipped[h]));
        if (c[C_REPLAYS] > seen_replays[h] + hidden)
          fail($sformatf("%s: %s replays counter %0d, only %0d replays seen", what, hop, c[C_REPLAYS], seen_replays[h]));
      end
      if (sent_errors[h] > 0 && c[C_NAK_EVENTS] == 0)
        fail($sformatf("%s: %s NAK event counter zero after %0d bad flits", what, hop, sent_errors[h]));
    end
  endtask

  task automatic link_status_check(string what);
    logic [31:0] d;
    logic [31:0] f;
    reg_read(A_LINK_STATUS, d);
    reg_read(A_CABLE_IN_FLIGHT, f);
    if (d[31] || d[15:14] != 0 || d[23:22] != 0 || d[13:8] > 32 || d[21:16] > 32 || d[30:24] > 64)
      fail($sformatf("%s: LINK_STATUS %08h out of range", what, d));
    if (f[31:7] != 0 || f[6:0] > 64) fail($sformatf("%s: CABLE_IN_FLIGHT %08h out of range", what, f));
  endtask

  task automatic print_figures();
    real worst = 0.0;
    for (int p = 0; p < 4; p++) begin
      real v;
      if (port_flits[p] == 0) continue;
      v = 8.0 * real'(port_cycles[p]) / real'(port_flits[p]);
      note($sformatf("port %0d: %0d cycles, %0d beats, %.3f cycles per flit", p, port_cycles[p], port_flits[p], v));
      if (v > worst) worst = v;
    end
    begin
      string h = "";
      for (int i = 0; i < 64; i++) if (lat_hist[i] != 0) h = {h, $sformatf(" %0d:%0d", i, lat_hist[i])};
      note($sformatf("gap-free latency, cycles:count%s", h));
    end
    $display("FIGURE flit_interval_cycles %.2f", worst);
    $display("FIGURE forward_latency_cycles %0d", lat_worst);
    if (lat_count_gap > 0) begin
      $display("FIGURE forward_latency_gaps_cycles %0d", lat_worst_gap);
      $display("FIGURE forward_latency_gaps_net_cycles %0d", lat_worst_gap_net);
    end
    if (worst > 8.0) fail($sformatf("flit interval %.3f cycles, more than 8", worst));
    if (lat_count == 0) fail("no payload flit qualified for the gap-free latency figure");
  endtask

  `include "frm_tb_reset_runs.svh"
  `include "frm_tb_runs.svh"
  `include "frm_tb_stall_runs.svh"

  // one process per run keeps the generated code in separate functions
  bit go = 0;
  bit done = 0;
  string runs [] = '{"workload", "resets", "ahb", "sequence", "holdback", "inflight", "slots", "credits",
                     "naks", "restart", "cases", "model"};

  initial begin
    bit known = 0;
    wait (go);
    foreach (runs[i]) if (runs[i] == test_name) known = 1;
    if (!known) begin
      fail($sformatf("unknown run %s", test_name));
      done = 1;
    end
  end
  initial begin wait (go); if (test_name == "workload") begin run_workload(); done = 1; end end
  initial begin wait (go); if (test_name == "resets") begin run_resets(); done = 1; end end
  initial begin wait (go); if (test_name == "ahb") begin run_ahb(); done = 1; end end
  initial begin wait (go); if (test_name == "sequence") begin run_sequence(); done = 1; end end
  initial begin wait (go); if (test_name == "holdback") begin run_holdback(); done = 1; end end
  initial begin wait (go); if (test_name == "inflight") begin run_inflight(); done = 1; end end
  initial begin wait (go); if (test_name == "slots") begin run_slots(); done = 1; end end
  initial begin wait (go); if (test_name == "credits") begin run_credits(); done = 1; end end
  initial begin wait (go); if (test_name == "naks") begin run_naks(); done = 1; end end
  initial begin wait (go); if (test_name == "restart") begin run_restart(); done = 1; end end
  initial begin wait (go); if (test_name == "cases") begin run_cases(); done = 1; end end
  initial begin wait (go); if (test_name == "model") begin run_model(); done = 1; end end

  // watchdog
  longint watchdog_cycles = 60000;
  initial begin
    wait_core(10);
    while (cyc < watchdog_cycles) wait_core(100);
    $display("BENCH FAIL watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles);
    $finish;
  end

  initial begin
    int seed = 1;
    crc_init();
    foreach (lat_hist[i]) lat_hist[i] = 0;
    foreach (phase_seen[d, p]) phase_seen[d][p] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ahb_trace = $test$plusargs("ahb_trace");
    trace_on = $test$plusargs("trace");
    if ($value$plusargs("selftest=%s", selftest)) note($sformatf("bench self-test %s: this run must fail", selftest));
    if (selftest == "window") begin
      skip_window_lo++;
      skip_window_hi++;
    end
    if ($value$plusargs("seed=%d", seed)) rng_state ^= longint'(seed) * 64'hD6E8_FEB8_6659_FD93;
    foreach (test_name[i]) rng_state = rng_state * 33 + longint'(test_name[i]);
    quiet();
    note($sformatf("run %s, core period %.3f ns", test_name, period_ns));
    repeat (6) @(posedge fab_clk);
    #0.4 fab_rst_n = 1;
    wait_core(6);
    #0.2 core_rst_n = 1;
    wait_core(4);
    core_in_reset = 0;
    begin
      ahb_rsp_t r;
      int tries = 0;
      do begin
        ahb_access(0, A_ID, 0, r);
        tries++;
      end while (r.error && tries < 30);
      if (r.error || r.rdata != 32'h4446_0100) fail($sformatf("first OKAY read of ID after reset gives %08h", r.rdata));
    end
    go = 1;
    wait (done);
    wait_core(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
