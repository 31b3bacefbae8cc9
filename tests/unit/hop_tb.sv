`timescale 1ns / 1ps

module hop_tb;

  parameter int ENTRIES = 64;

  localparam logic [1:0] CMD_EXPLICIT = 2'd0;
  localparam logic [1:0] CMD_ACK = 2'd1;
  localparam logic [1:0] CMD_NAK = 2'd2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        session_up = 1'b0;
  logic        flush = 1'b0;
  logic [5:0]  cfg_hold_threshold = 6'd16;
  logic [15:0] cfg_hold_limit = 16'd256;
  logic [15:0] cfg_replay_timeout = 16'd60000;
  logic [15:0] cfg_nak_window = 16'd128;
  logic [2:0]  cfg_replay_limit = 3'd4;
  logic        rx_flit_valid = 1'b0;
  logic        rx_flit_good = 1'b0;
  logic        rx_flit_payload = 1'b0;
  logic [1:0]  rx_flit_cmd = 2'd0;
  logic [9:0]  rx_flit_seq = 10'd0;
  logic        rx_flit_slot_ok = 1'b0;
  logic        rx_store;
  logic [5:0]  occupancy = 6'd0;
  logic        tx_replay_req;
  logic [9:0]  tx_replay_seq;
  logic        tx_replay_first;
  logic        tx_new_ok;
  logic [9:0]  tx_next_seq;
  logic        tx_new_explicit;
  logic [1:0]  tx_ack_cmd;
  logic [9:0]  tx_ack_seq;
  logic        tx_sent_replay = 1'b0;
  logic        tx_sent_new = 1'b0;
  logic [9:0]  tx_sent_seq = 10'd0;
  logic        tx_dlp_taken = 1'b0;
  logic [8:0]  event_pulse;
  logic        replay_limit;
  logic        hold_back;
  logic        replaying;
  logic [6:0]  in_flight;

  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  int          events[9];
  int          limit_events = 0;
  bit          stored;

  frm_hop #(
      .IN_FLIGHT_ENTRIES(ENTRIES)
  ) dut (
      .clk               (clk),
      .rst               (rst),
      .scan_mode         (1'b0),
      .session_up        (session_up),
      .flush             (flush),
      .cfg_hold_threshold(cfg_hold_threshold),
      .cfg_hold_limit    (cfg_hold_limit),
      .cfg_replay_timeout(cfg_replay_timeout),
      .cfg_nak_window    (cfg_nak_window),
      .cfg_replay_limit  (cfg_replay_limit),
      .rx_flit_valid     (rx_flit_valid),
      .rx_flit_good      (rx_flit_good),
      .rx_flit_payload   (rx_flit_payload),
      .rx_flit_cmd       (rx_flit_cmd),
      .rx_flit_seq       (rx_flit_seq),
      .rx_flit_slot_ok   (rx_flit_slot_ok),
      .rx_store          (rx_store),
      .occupancy         (occupancy),
      .tx_replay_req     (tx_replay_req),
      .tx_replay_seq     (tx_replay_seq),
      .tx_replay_first   (tx_replay_first),
      .tx_new_ok         (tx_new_ok),
      .tx_next_seq       (tx_next_seq),
      .tx_new_explicit   (tx_new_explicit),
      .tx_ack_cmd        (tx_ack_cmd),
      .tx_ack_seq        (tx_ack_seq),
      .tx_sent_replay    (tx_sent_replay),
      .tx_sent_new       (tx_sent_new),
      .tx_sent_seq       (tx_sent_seq),
      .tx_dlp_taken      (tx_dlp_taken),
      .event_pulse       (event_pulse),
      .replay_limit      (replay_limit),
      .hold_back         (hold_back),
      .replaying         (replaying),
      .in_flight         (in_flight)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 9; i++) begin
      if (event_pulse[i]) begin
        events[i] <= events[i] + 1;
      end
    end
    if (replay_limit) begin
      limit_events <= limit_events + 1;
    end
  end

  // checks
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("HOP FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_value(input int actual, input int expected, input string what);
    check(actual == expected, $sformatf("%s is %0d, expected %0d", what, actual, expected));
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one flit end, then the rest of its eight-cycle slot
  task automatic rx(input bit good, input bit payload, input logic [1:0] cmd, input logic [9:0] seq,
                    input bit slot_ok);
    rx_flit_valid = 1'b1;
    rx_flit_good = good;
    rx_flit_payload = payload;
    rx_flit_cmd = cmd;
    rx_flit_seq = seq;
    rx_flit_slot_ok = slot_ok;
    #0.1;
    stored = rx_store;
    @(negedge clk);
    rx_flit_valid = 1'b0;
    idle(7);
  endtask

  task automatic rx_explicit(input logic [9:0] seq);
    rx(1'b1, 1'b1, CMD_EXPLICIT, seq, 1'b1);
  endtask

  task automatic rx_payload(input logic [1:0] cmd, input logic [9:0] seq);
    rx(1'b1, 1'b1, cmd, seq, 1'b1);
  endtask

  task automatic rx_nop(input logic [1:0] cmd, input logic [9:0] seq);
    rx(1'b1, 1'b0, cmd, seq, 1'b1);
  endtask

  task automatic rx_bad();
    rx(1'b0, 1'b1, CMD_ACK, 10'd0, 1'b1);
  endtask

  task automatic send_new();
    check(tx_new_ok, "a new flit is allowed");
    tx_sent_new = 1'b1;
    tx_sent_seq = tx_next_seq;
    @(negedge clk);
    tx_sent_new = 1'b0;
    idle(7);
  endtask

  task automatic send_replay_seq(input logic [9:0] seq);
    tx_sent_replay = 1'b1;
    tx_sent_seq = seq;
    @(negedge clk);
    tx_sent_replay = 1'b0;
    idle(7);
  endtask

  task automatic send_replay();
    check(tx_replay_req, "a replay flit is requested");
    send_replay_seq(tx_replay_seq);
  endtask

  task automatic dlp_taken();
    tx_dlp_taken = 1'b1;
    @(negedge clk);
    tx_dlp_taken = 1'b0;
  endtask

  task automatic new_session();
    flush = 1'b1;
    session_up = 1'b0;
    @(negedge clk);
    flush = 1'b0;
    idle(2);
    session_up = 1'b1;
    idle(2);
  endtask

  task automatic expect_ack(input logic [1:0] cmd, input int seq, input string what);
    check_value(int'(tx_ack_cmd), int'(cmd), {what, " ack command"});
    check_value(int'(tx_ack_seq), seq, {what, " ack sequence"});
  endtask

  // session start values
  task automatic test_session_start();
    check_value(int'(tx_next_seq), 1, "next sequence at start");
    check(tx_new_explicit, "first new flit is explicit");
    expect_ack(CMD_ACK, 0, "start");
    check_value(int'(in_flight), 0, "in flight at start");
    check(tx_new_ok, "new flits allowed at start");
    check(!tx_replay_req, "no replay at start");
    check(!hold_back, "no hold-back at start");
  endtask

  // in-order, duplicate, ahead and errored flits
  task automatic test_receive();
    int stores;
    stores = events[0];
    rx_payload(CMD_ACK, 10'd0);
    check(!stored, "implicit flit dropped while explicit flag set");
    check(tx_ack_cmd == CMD_NAK, "nak flag set by missing explicit number");
    check_value(events[4], 1, "nak events");
    rx_explicit(10'd1);
    check(stored, "explicit flit 1 stored");
    expect_ack(CMD_ACK, 1, "after flit 1");
    rx_payload(CMD_ACK, 10'd0);
    check(stored, "implicit flit 2 stored");
    rx_payload(CMD_ACK, 10'd0);
    check(stored, "implicit flit 3 stored");
    expect_ack(CMD_ACK, 3, "after flit 3");
    check_value(events[0] - stores, 3, "stored events");

    // duplicates keep the ack
    rx_explicit(10'd2);
    check(!stored, "duplicate 2 dropped");
    rx_payload(CMD_ACK, 10'd0);
    check(!stored, "duplicate 3 dropped");
    check_value(events[2], 2, "duplicate events");
    expect_ack(CMD_ACK, 3, "after duplicates");
    rx_payload(CMD_ACK, 10'd0);
    check(stored, "flit 4 after duplicates stored");

    // ahead of sequence
    rx_explicit(10'd7);
    check(!stored, "ahead flit dropped");
    expect_ack(CMD_NAK, 4, "after ahead flit");
    check_value(events[4], 2, "nak events after ahead");
    rx_payload(CMD_ACK, 10'd0);
    check(!stored, "implicit flit after ahead dropped");
    check_value(events[4], 2, "repeated nak not counted");
    rx_explicit(10'd5);
    check(stored, "flit 5 stored");
    expect_ack(CMD_ACK, 5, "after flit 5");

    // errored flit
    rx_bad();
    check_value(events[1], 1, "receive errors");
    expect_ack(CMD_NAK, 5, "after bad flit");
    rx_nop(CMD_ACK, 10'd0);
    expect_ack(CMD_NAK, 5, "after nop");
    rx_payload(CMD_ACK, 10'd0);
    check(!stored, "implicit flit after error dropped");
    rx_explicit(10'd6);
    check(stored, "flit 6 stored");
    rx_payload(CMD_NAK, 10'd0);
    check(stored, "flit 7 stored");
    expect_ack(CMD_ACK, 7, "after flit 7");

    // holding buffer full
    rx(1'b1, 1'b1, CMD_ACK, 10'd0, 1'b0);
    check(!stored, "flit 8 dropped when full");
    check_value(events[3], 1, "full drops");
    expect_ack(CMD_NAK, 7, "after full drop");
    rx_payload(CMD_ACK, 10'd0);
    check(!stored, "implicit flit after full drop dropped");
    rx_explicit(10'd8);
    check(stored, "flit 8 stored");
    expect_ack(CMD_ACK, 8, "after flit 8");

    // a bad flit with a payload bit carries nothing
    check_value(int'(in_flight), 0, "nothing in flight after receive tests");
  endtask

  // ack handling
  task automatic test_ack();
    for (int i = 0; i < 5; i++) begin
      check(tx_new_explicit == (i == 0), "only the first new flit is explicit");
      send_new();
    end
    check_value(int'(tx_next_seq), 6, "next sequence");
    check_value(int'(in_flight), 5, "in flight after 5");
    rx_nop(CMD_ACK, 10'd3);
    check_value(int'(in_flight), 2, "in flight after ack 3");
    rx_nop(CMD_ACK, 10'd2);
    check_value(int'(in_flight), 2, "stale ack ignored");
    rx_nop(CMD_ACK, 10'd9);
    check_value(int'(in_flight), 2, "ack beyond last sent ignored");
    rx_nop(CMD_ACK, 10'd600);
    check_value(int'(in_flight), 2, "far ack ignored");
    rx_bad();
    check_value(int'(in_flight), 2, "bad flit ack ignored");
    rx_nop(CMD_ACK, 10'd5);
    check_value(int'(in_flight), 0, "in flight after ack 5");
    check(!tx_replay_req, "no replay from acks");
  endtask

  // nak, replay order, acks during replay
  task automatic test_nak();
    int started;
    int nak_started;
    started = events[6];
    nak_started = events[5];
    for (int i = 0; i < 5; i++) begin
      send_new();
    end
    check_value(int'(tx_next_seq), 11, "next sequence before nak");
    rx_nop(CMD_ACK, 10'd5);
    check_value(int'(in_flight), 5, "ack of last acked ignored");
    rx_nop(CMD_NAK, 10'd7);
    check_value(int'(in_flight), 3, "nak acks up to its number");
    check(tx_replay_req, "nak starts replay");
    check_value(int'(tx_replay_seq), 8, "replay starts after nak");
    check(tx_replay_first, "first replayed flit explicit");
    check(!tx_new_ok, "no new flits while replaying");
    check(replaying, "replaying status");
    check_value(events[6] - started, 1, "replay started");
    check_value(events[5] - nak_started, 1, "nak started replay");
    send_replay();
    check_value(int'(tx_replay_seq), 9, "replay moves on");
    check(!tx_replay_first, "second replayed flit implicit");
    rx_nop(CMD_NAK, 10'd7);
    check_value(events[6] - started, 1, "repeated nak inside window ignored");
    rx_nop(CMD_ACK, 10'd8);
    check_value(int'(tx_replay_seq), 9, "ack behind pointer keeps replay pointer");
    check(!tx_replay_first, "no jump, no explicit number");
    rx_nop(CMD_ACK, 10'd9);
    check_value(int'(tx_replay_seq), 10, "ack of pointer moves replay on");
    check(tx_replay_first, "jumped replay flit explicit");
    send_replay();
    check(!tx_replay_req, "replay ends after last flit");
    check(!tx_new_explicit, "new flit continues after full replay");
    idle(2);
    check(tx_new_ok, "new flits after replay");
    rx_nop(CMD_ACK, 10'd10);
    check_value(int'(in_flight), 0, "all acked");

    // ack frees everything during a replay
    for (int i = 0; i < 4; i++) begin
      send_new();
    end
    rx_nop(CMD_NAK, 10'd10);
    check_value(int'(tx_replay_seq), 11, "second replay start");
    send_replay();
    rx_nop(CMD_ACK, 10'd14);
    check(!tx_replay_req, "replay ended by ack");
    check(tx_new_explicit, "new flit after cut replay explicit");
    idle(2);
    check(tx_new_ok, "new flits after cut replay");
    send_new();
    check(!tx_new_explicit, "explicit only once");
    rx_nop(CMD_ACK, 10'd15);

    // a replayed flit acked between sampling and sending
    for (int i = 0; i < 3; i++) begin
      send_new();
    end
    rx_nop(CMD_NAK, 10'd15);
    check_value(int'(tx_replay_seq), 16, "third replay start");
    rx_nop(CMD_ACK, 10'd16);
    check_value(int'(tx_replay_seq), 17, "pointer jumps past acked flit");
    send_replay_seq(10'd16);
    check_value(int'(tx_replay_seq), 17, "stale replayed flit leaves pointer");
    check(tx_replay_first, "pointer after stale flit still explicit");
    send_replay();
    send_replay();
    check(!tx_replay_req, "third replay done");
    rx_nop(CMD_ACK, 10'd18);
    check_value(int'(in_flight), 0, "all acked after third replay");

    // stale nak, then a nak of the last sent flit
    send_new();
    rx_nop(CMD_NAK, 10'd12);
    check(!tx_replay_req, "stale nak ignored");
    check_value(int'(in_flight), 1, "stale nak frees nothing");
    rx_nop(CMD_NAK, 10'd19);
    check(!tx_replay_req, "nak of the last sent flit starts no replay");
    check_value(int'(in_flight), 0, "nak of the last sent flit acks it");
  endtask

  // repeated nak window, measured from the last send of the flit after the nak
  task automatic test_nak_window();
    int started;
    int sent_cycle;
    cfg_nak_window = 16'd100;
    for (int i = 0; i < 3; i++) begin
      send_new();
    end
    rx_nop(CMD_NAK, 10'd19);
    started = events[6];
    sent_cycle = cycle;
    send_replay();
    send_replay();
    send_replay();
    check(!tx_replay_req, "window replay done");
    while (cycle < sent_cycle + 88) begin
      rx_nop(CMD_NAK, 10'd19);
      check_value(events[6] - started, 0, "repeated nak inside window");
    end
    idle(sent_cycle + 104 - cycle);
    rx_nop(CMD_NAK, 10'd19);
    check_value(events[6] - started, 1, "repeated nak after window");
    check_value(int'(tx_replay_seq), 20, "window replay from flit after nak");
    rx_nop(CMD_NAK, 10'd19);
    check_value(events[6] - started, 1, "nak before flit after it is resent");
    send_replay();
    send_replay();
    send_replay();
    rx_nop(CMD_NAK, 10'd20);
    check_value(events[6] - started, 2, "new nak number starts replay at once");
    check_value(int'(tx_replay_seq), 21, "new nak replay start");
    send_replay();
    send_replay();
    rx_nop(CMD_ACK, 10'd22);
    check_value(int'(in_flight), 0, "all acked after window test");
    cfg_nak_window = 16'd128;
  endtask

  // replay timer
  task automatic test_timer();
    int sent_cycle;
    int started;
    int timer_started;
    cfg_replay_timeout = 16'd200;
    started = events[6];
    timer_started = events[7];
    sent_cycle = cycle;
    send_new();
    while (!tx_replay_req && cycle < sent_cycle + 400) begin
      idle(1);
    end
    check(tx_replay_req, "timer starts a replay");
    idle(2);
    check(cycle >= sent_cycle + 200, $sformatf("timer not early (%0d cycles)", cycle - sent_cycle));
    check(cycle <= sent_cycle + 208, $sformatf("timer not late (%0d cycles)", cycle - sent_cycle));
    check_value(int'(tx_replay_seq), 23, "timer replays oldest");
    check(tx_replay_first, "timer replay explicit");
    check_value(events[7] - timer_started, 1, "timer replay event");
    check_value(events[6] - started, 1, "replay event");

    // a resend restarts the time
    sent_cycle = cycle;
    send_replay();
    while (!tx_replay_req && cycle < sent_cycle + 400) begin
      idle(1);
    end
    check(cycle >= sent_cycle + 200, "timer measured from the resend");
    send_replay();

    // an ack moves the timer to the next oldest
    send_new();
    idle(150);
    sent_cycle = cycle;
    send_new();
    rx_nop(CMD_ACK, 10'd24);
    while (!tx_replay_req && cycle < sent_cycle + 400) begin
      idle(1);
    end
    check(cycle >= sent_cycle + 200, "timer follows new oldest flit");
    check(cycle <= sent_cycle + 206, "timer follows new oldest flit, not late");
    check_value(int'(tx_replay_seq), 25, "timer replays new oldest");
    send_replay();
    rx_nop(CMD_ACK, 10'd25);
    idle(300);
    check(!tx_replay_req, "no timer with nothing in flight");
    cfg_replay_timeout = 16'd60000;
  endtask

  // replay limit from timer replays without ack progress
  task automatic run_to_limit(input int limit, input string what);
    int started;
    started = events[6];
    send_new();
    for (int i = 0; i < 20 && limit_events == 0; i++) begin
      while (!tx_replay_req && limit_events == 0) begin
        idle(1);
      end
      if (tx_replay_req) begin
        send_replay();
      end
    end
    check_value(limit_events, 1, {what, " limit event"});
    check_value(events[6] - started, limit - 1, {what, " replays before limit"});
    check(!tx_replay_req, {what, " replay stopped"});
    idle(3);
    check(!tx_new_ok, {what, " no new flits after limit"});
    idle(200);
    check_value(limit_events, 1, {what, " one limit event"});
  endtask

  task automatic test_limit();
    int started;
    cfg_replay_timeout = 16'd50;
    limit_events = 0;
    cfg_replay_limit = 3'd3;
    run_to_limit(3, "limit 3");
    new_session();
    test_session_start();
    limit_events = 0;
    cfg_replay_limit = 3'd0;
    run_to_limit(8, "limit 0");
    new_session();

    // ack progress resets the count
    limit_events = 0;
    cfg_replay_limit = 3'd3;
    started = events[6];
    send_new();
    send_new();
    for (int i = 0; i < 2; i++) begin
      while (!tx_replay_req) begin
        idle(1);
      end
      send_replay();
      send_replay();
    end
    rx_nop(CMD_ACK, 10'd1);
    for (int i = 0; i < 2; i++) begin
      while (!tx_replay_req) begin
        idle(1);
      end
      send_replay();
    end
    check_value(limit_events, 0, "progress resets replay count");
    check_value(events[6] - started, 4, "replays with progress");
    rx_nop(CMD_ACK, 10'd2);
    check_value(int'(in_flight), 0, "all acked after progress test");

    // repeated naks count toward the limit
    cfg_replay_timeout = 16'd60000;
    cfg_nak_window = 16'd20;
    limit_events = 0;
    send_new();
    send_new();
    rx_nop(CMD_NAK, 10'd2);
    for (int i = 0; i < 4; i++) begin
      if (tx_replay_req) begin
        send_replay();
      end
      idle(30);
      rx_nop(CMD_NAK, 10'd2);
    end
    check_value(limit_events, 1, "repeated naks reach the limit");
    cfg_nak_window = 16'd128;
    new_session();
  endtask

  // ack hold-back
  task automatic test_hold();
    int start_cycle;
    int released;
    cfg_hold_threshold = 6'd2;
    cfg_hold_limit = 16'd100;
    rx_explicit(10'd1);
    rx_payload(CMD_ACK, 10'd0);
    expect_ack(CMD_ACK, 2, "before hold-back");
    occupancy = 6'd2;
    idle(4);
    check(!hold_back, "no hold-back at threshold");
    occupancy = 6'd3;
    start_cycle = cycle;
    idle(3);
    check(hold_back, "hold-back above threshold");
    rx_payload(CMD_ACK, 10'd0);
    rx_payload(CMD_ACK, 10'd0);
    check(stored, "flits stored during hold-back");
    expect_ack(CMD_ACK, 2, "during hold-back");
    rx_payload(CMD_ACK, 10'd0);
    rx_explicit(10'd9);
    expect_ack(CMD_NAK, 2, "nak during hold-back names held ack");
    rx_explicit(10'd3);
    check(!stored, "duplicate during hold-back");
    expect_ack(CMD_NAK, 2, "duplicate answer during hold-back");
    rx_explicit(10'd6);
    check(stored, "flit 6 stored");
    expect_ack(CMD_ACK, 2, "held ack after nak clears");
    while (hold_back && cycle < start_cycle + 300) begin
      idle(1);
    end
    released = cycle - start_cycle;
    check(released >= 99 && released <= 103, $sformatf("hold-back limit (%0d cycles)", released));
    expect_ack(CMD_ACK, 6, "forced release");
    idle(20);
    check(!hold_back, "no new hold-back before a flit takes the release");
    expect_ack(CMD_ACK, 6, "release held for one flit");
    rx_payload(CMD_ACK, 10'd0);
    expect_ack(CMD_ACK, 7, "release follows stores");
    dlp_taken();
    idle(2);
    check(hold_back, "new hold-back after the released flit");
    rx_payload(CMD_ACK, 10'd0);
    expect_ack(CMD_ACK, 7, "new hold-back names released ack");
    occupancy = 6'd1;
    idle(3);
    check(!hold_back, "hold-back ends below threshold");
    expect_ack(CMD_ACK, 8, "ack follows after hold-back");
    cfg_hold_threshold = 6'd16;
    cfg_hold_limit = 16'd256;
    occupancy = 6'd0;
  endtask

  // full table
  task automatic test_full();
    for (int i = 0; i < ENTRIES; i++) begin
      send_new();
    end
    check_value(int'(in_flight), ENTRIES, "table full");
    check(!tx_new_ok, "no new flit with the table full");
    rx_nop(CMD_ACK, 10'd1);
    idle(2);
    check(tx_new_ok, "new flit after an ack");
    send_new();
    check(!tx_new_ok, "full again");
    rx_nop(CMD_NAK, 10'd2);
    check_value(int'(tx_replay_seq), 3, "replay of a full table");
    for (int i = 0; i < ENTRIES - 1; i++) begin
      send_replay();
    end
    check(!tx_replay_req, "full replay done");
    rx_nop(CMD_ACK, 10'(ENTRIES + 1));
    check_value(int'(in_flight), 0, "all acked after full table");
  endtask

  // sequence wrap on both sides
  task automatic test_wrap();
    int acked;
    int duplicates;
    acked = 0;
    while (acked < 1100) begin
      for (int i = 0; i < 7; i++) begin
        send_new();
      end
      acked += 7;
      if (acked % 140 == 0) begin
        rx_nop(CMD_NAK, 10'(acked - 4));
        for (int i = 0; i < 4; i++) begin
          send_replay();
        end
      end
      rx_nop(CMD_ACK, 10'(acked));
      check_value(int'(in_flight), 0, $sformatf("acked past %0d", acked));
    end
    check_value(int'(tx_next_seq), (acked + 1) % 1024, "next sequence after wrap");
    rx_explicit(10'd1);
    for (int i = 2; i < 1100; i++) begin
      rx_payload(CMD_ACK, 10'(acked));
      check(stored, $sformatf("in-order flit %0d stored", i));
    end
    expect_ack(CMD_ACK, 1099 % 1024, "ack after receive wrap");
    duplicates = events[2];
    rx_explicit(10'd1020);
    check(!stored, "duplicate across wrap");
    check_value(int'(tx_ack_cmd), int'(CMD_ACK), "duplicate across wrap sets no nak");
    rx_explicit(10'((1100 + 1024 - 511) % 1024));
    check(!stored, "duplicate 511 behind");
    check_value(int'(tx_ack_cmd), int'(CMD_ACK), "511 behind is a duplicate");
    check_value(events[2] - duplicates, 2, "duplicates across wrap");
    rx_explicit(10'((1100 + 1024 - 512) % 1024));
    check(!stored, "flit 512 behind dropped");
    check_value(int'(tx_ack_cmd), int'(CMD_NAK), "512 behind is ahead");
    rx_explicit(10'd76);
    check(stored, "flit 1100 stored after nak");
    rx_explicit(10'd90);
    check(!stored, "ahead across wrap");
    check_value(int'(tx_ack_cmd), int'(CMD_NAK), "ahead across wrap sets nak");
  endtask

  // a nak, an ack skip or a timer start in the cycle where the tx starts a flit, whose report follows
  task automatic boundary_report(input bit replayed, input logic [9:0] seq);
    @(negedge clk);
    tx_sent_replay = replayed;
    tx_sent_new = ~replayed;
    tx_sent_seq = seq;
    @(negedge clk);
    tx_sent_replay = 1'b0;
    tx_sent_new = 1'b0;
    idle(6);
  endtask

  task automatic rx_nop_at_boundary(input logic [1:0] cmd, input logic [9:0] seq, input bit replayed,
                                    input logic [9:0] sent);
    rx_flit_valid = 1'b1;
    rx_flit_good = 1'b1;
    rx_flit_payload = 1'b0;
    rx_flit_cmd = cmd;
    rx_flit_seq = seq;
    rx_flit_slot_ok = 1'b1;
    @(negedge clk);
    rx_flit_valid = 1'b0;
    boundary_report(replayed, sent);
  endtask

  task automatic test_boundary();
    int started;
    int sent_cycle;
    for (int i = 0; i < 8; i++) begin
      send_new();
    end
    rx_nop(CMD_NAK, 10'd1);
    send_replay();
    send_replay();
    check_value(int'(tx_replay_seq), 4, "boundary replay at flit 4");
    check(!tx_replay_first, "flit 4 goes plain");

    // nak of 3 while flit 4 starts plain
    started = events[6];
    rx_nop_at_boundary(CMD_NAK, 10'd3, 1'b1, 10'd4);
    check_value(events[6] - started, 1, "boundary nak starts a replay");
    check_value(int'(tx_replay_seq), 4, "plain flit 4 sent again after a boundary nak");
    check(tx_replay_first, "flit 4 sent again with its number");
    send_replay();
    check_value(int'(tx_replay_seq), 5, "replay goes on after flit 4");
    check(!tx_replay_first, "flit 5 follows implicit");

    // ack of 5 while flit 5 starts plain
    rx_nop_at_boundary(CMD_ACK, 10'd5, 1'b1, 10'd5);
    check_value(int'(tx_replay_seq), 6, "boundary ack skips flit 5");
    check(tx_replay_first, "flit 6 explicit after a boundary skip");
    send_replay();
    send_replay();
    send_replay();
    check(!tx_replay_req, "replay after boundary skip done");
    rx_nop(CMD_ACK, 10'd8);
    check_value(int'(in_flight), 0, "all acked after boundary cases");

    // timer start while a new flit starts plain
    cfg_replay_timeout = 16'd100;
    send_new();
    sent_cycle = cycle;
    while (!tx_replay_req && cycle < sent_cycle + 300) begin
      @(negedge clk);
    end
    check(tx_replay_req, "timer replay for the boundary case");
    boundary_report(1'b0, 10'd10);
    check_value(int'(tx_replay_seq), 9, "timer replay from the oldest");
    check(tx_replay_first, "timer replay explicit after a boundary new flit");
    send_replay();
    check(tx_replay_req, "replay covers the new flit of the boundary cycle");
    check_value(int'(tx_replay_seq), 10, "timer replay reaches flit 10");
    send_replay();
    check(!tx_replay_req, "timer replay done");
    cfg_replay_timeout = 16'd60000;
    rx_nop(CMD_ACK, 10'd10);
    check_value(int'(in_flight), 0, "all acked after boundary timer");
  endtask

  // repeated nak at every phase of the 8-cycle slots, while a long replay goes on and while new flits follow a
  // short one; the head's report sets the time from which NAK_WINDOW counts
  task automatic test_nak_phase();
    int started;
    int resent_cycle;
    int taken;
    cfg_nak_window = 16'd40;
    for (int long_replay = 0; long_replay < 2; long_replay++) begin
      for (int phase = 0; phase < 8; phase++) begin
        new_session();
        for (int i = 0; i < (long_replay != 0 ? 24 : 3); i++) begin
          send_new();
        end
        rx_nop(CMD_NAK, 10'd1);
        started = events[6];
        resent_cycle = cycle;
        taken = -1;
        fork
          begin
            while (events[6] == started) begin
              if (tx_replay_req) begin
                send_replay();
              end else if (tx_new_ok) begin
                send_new();
              end else begin
                idle(1);
              end
            end
          end
          begin
            idle(phase);
            while (events[6] == started && cycle < resent_cycle + 400) begin
              rx_nop(CMD_NAK, 10'd1);
            end
          end
          begin
            while (events[6] == started && cycle < resent_cycle + 400) begin
              idle(1);
            end
            if (events[6] == started + 1) begin
              taken = cycle - resent_cycle;
            end
          end
        join
        $display("repeated nak at phase %0d %s: taken %0d cycles after the head was sent again", phase,
                 long_replay != 0 ? "in a long replay" : "with new flits", taken);
        check(taken >= 40 && taken <= 40 + 16,
              $sformatf("repeated nak at phase %0d %s taken after %0d cycles, NAK_WINDOW 40", phase,
                        long_replay != 0 ? "in a long replay" : "with new flits", taken));
      end
    end
    cfg_nak_window = 16'd128;
  endtask

  initial begin
    idle(4);
    rst = 1'b0;
    idle(2);
    session_up = 1'b1;
    idle(3);
    test_session_start();
    test_receive();
    test_ack();
    test_nak();
    test_nak_window();
    test_timer();
    test_limit();
    test_hold();
    new_session();
    test_full();
    new_session();
    test_wrap();
    new_session();
    test_boundary();
    test_nak_phase();
    new_session();
    test_session_start();
    if (errors == 0 && checks > 100) begin
      $display("HOP PASS entries=%0d checks=%0d", ENTRIES, checks);
    end else begin
      $display("HOP FAIL entries=%0d errors=%0d checks=%0d", ENTRIES, errors, checks);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("HOP FAIL watchdog");
    $finish;
  end

endmodule
