module frm_hop #(
    parameter int IN_FLIGHT_ENTRIES = 64
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,
    input  logic        session_up,
    input  logic        flush,
    input  logic [5:0]  cfg_hold_threshold,
    input  logic [15:0] cfg_hold_limit,
    input  logic [15:0] cfg_replay_timeout,
    input  logic [15:0] cfg_nak_window,
    input  logic [2:0]  cfg_replay_limit,
    input  logic        rx_flit_valid,
    input  logic        rx_flit_good,
    input  logic        rx_flit_payload,
    input  logic [1:0]  rx_flit_cmd,
    input  logic [9:0]  rx_flit_seq,
    input  logic        rx_flit_slot_ok,
    output logic        rx_store,
    input  logic [5:0]  occupancy,
    output logic        tx_replay_req,
    output logic [9:0]  tx_replay_seq,
    output logic        tx_replay_first,
    output logic        tx_new_ok,
    output logic [9:0]  tx_next_seq,
    output logic        tx_new_explicit,
    output logic [1:0]  tx_ack_cmd,
    output logic [9:0]  tx_ack_seq,
    input  logic        tx_sent_replay,
    input  logic        tx_sent_new,
    input  logic [9:0]  tx_sent_seq,
    input  logic        tx_dlp_taken,
    output logic [8:0]  event_pulse,
    output logic        replay_limit,
    output logic        hold_back,
    output logic        replaying,
    output logic [6:0]  in_flight
);

  localparam logic [6:0] ENTRIES = 7'(IN_FLIGHT_ENTRIES);
  localparam logic [1:0] CMD_EXPLICIT = 2'd0;
  localparam logic [1:0] CMD_ACK = 2'd1;
  localparam logic [1:0] CMD_NAK = 2'd2;

  logic        clear;

  // receive state
  logic [9:0]  rx_next;
  logic [9:0]  rx_done;
  logic [9:0]  rx_expect;
  logic        explicit_flag;
  logic        nak_flag;
  logic [9:0]  ack_wire;

  // flit judgement
  logic        rx_take;
  logic        rx_bad;
  logic        rx_good_payload;
  logic        rx_explicit;
  logic        rx_numbered;
  logic        rx_unnumbered;
  logic [9:0]  rx_number;
  logic        rx_behind;
  logic        rx_in_order;
  logic        rx_duplicate;
  logic        rx_ahead;
  logic        rx_full_drop;
  logic        nak_set;
  logic        explicit_set;
  logic        nak_event;
  logic [9:0]  rx_done_next;
  logic        stored;
  logic        numbered;
  logic [9:0]  expect_next;

  // hold-back
  logic        over_threshold;
  logic        hold_active;
  logic        release_pending;
  logic [15:0] hold_age;
  logic        hold_start;
  logic        hold_force;
  logic        hold_active_next;

  // transmit state
  logic [9:0]  next_seq;
  logic [9:0]  last_sent;
  logic [9:0]  last_acked;
  logic [9:0]  head_seq;
  logic [IN_FLIGHT_ENTRIES-1:0] write_slot;
  logic [15:0] now;
  logic        explicit_due;
  logic [9:0]  replay_seq;
  logic        head_resent;
  logic        halted;
  logic [9:0]  nak_last;
  logic        nak_last_valid;
  logic [3:0]  replay_count;

  // ack pipeline
  logic        ack_take;
  logic [9:0]  ack_span;
  logic        ack_sent;
  logic        apply_valid;
  logic        apply_nak;
  logic        apply_frees;
  logic        apply_repeat;
  logic [9:0]  apply_seq;
  logic [9:0]  apply_next;
  logic [6:0]  apply_count;

  // replay decisions
  logic        apply;
  logic        progress;
  logic        nak_accept;
  logic        timer_fire;
  logic        replay_trigger;
  logic [3:0]  replay_count_next;
  logic [3:0]  replay_limit_value;
  logic        limit_hit;
  logic        replay_start;
  logic [9:0]  replay_from;
  logic        sent_match;
  logic        head_sent;
  logic        restart_plain;
  logic        sent_last;
  logic [9:0]  replay_gap;
  logic        pointer_acked;
  logic        jump;
  logic        all_acked;
  logic        write_new;
  logic        replaying_next;
  logic        halted_next;
  logic [6:0]  freed;

  // in-flight table
  logic                  table_clk;
  logic                  table_enable;
  logic [IN_FLIGHT_ENTRIES-1:0]       entry_valid;
  logic [IN_FLIGHT_ENTRIES-1:0][9:0]  entry_seq;
  logic [IN_FLIGHT_ENTRIES-1:0][15:0] entry_stamp;
  logic                  restamp_valid;
  logic [9:0]            restamp_seq;
  logic [IN_FLIGHT_ENTRIES-1:0]       restamp;
  logic [IN_FLIGHT_ENTRIES-1:0]       head_match;
  logic [15:0]           head_stamp;

  // replay timer pipeline
  logic        head_change;
  logic [15:0] head_stamp_q;
  logic [15:0] elapsed;
  logic        timeout_reached;
  logic        window_open;
  logic [3:0]  fresh;
  logic        timer_due;
  logic        window_ok;

  assign clear = rst | flush;

  // flit judgement
  assign rx_take = rx_flit_valid & session_up & ~flush;
  assign rx_bad = rx_take & ~rx_flit_good;
  assign rx_good_payload = rx_take & rx_flit_good & rx_flit_payload;
  assign rx_explicit = rx_flit_cmd == CMD_EXPLICIT;
  assign rx_numbered = rx_good_payload & (rx_explicit | ~explicit_flag);
  assign rx_unnumbered = rx_good_payload & ~rx_explicit & explicit_flag;
  assign rx_number = rx_explicit ? rx_flit_seq : rx_expect;
  assign rx_in_order = rx_number == rx_next;
  assign rx_behind = (rx_next - rx_number) < 10'd512;
  assign rx_duplicate = rx_numbered & ~rx_in_order & rx_behind;
  assign rx_ahead = rx_numbered & ~rx_in_order & ~rx_behind;
  assign rx_store = rx_numbered & rx_in_order & rx_flit_slot_ok;
  assign rx_full_drop = rx_numbered & rx_in_order & ~rx_flit_slot_ok;

  // a payload flit refused for want of an explicit number sets the nak flag too, so the far end replays
  assign nak_set = rx_bad | rx_full_drop | rx_ahead | rx_unnumbered;
  assign explicit_set = rx_bad | rx_full_drop | rx_ahead;
  assign nak_event = nak_set & ~nak_flag;
  assign rx_done_next = stored ? rx_next : rx_done;

  // the sequence counters follow a stored flit one cycle late, to keep them off the input path;
  // good flits are eight cycles apart and errored ones never read them
  always_ff @(posedge clk) begin
    if (clear) begin
      stored <= 1'b0;
      numbered <= 1'b0;
    end else begin
      stored <= rx_store;
      numbered <= rx_numbered;
    end
  end

  always_ff @(posedge clk) begin
    expect_next <= rx_number + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rx_next <= 10'd1;
      rx_done <= 10'd0;
      rx_expect <= 10'd1;
      explicit_flag <= 1'b1;
      nak_flag <= 1'b0;
    end else begin
      if (stored) begin
        rx_next <= rx_next + 10'd1;
      end
      rx_done <= rx_done_next;
      if (numbered) begin
        rx_expect <= expect_next;
      end
      if (explicit_set) begin
        explicit_flag <= 1'b1;
      end else if (rx_numbered & rx_explicit) begin
        explicit_flag <= 1'b0;
      end
      // cleared with the stored flit's late counter update, so the nak and the new ack_wire leave in one flit
      if (nak_set) begin
        nak_flag <= 1'b1;
      end else if (stored) begin
        nak_flag <= 1'b0;
      end
    end
  end

  // hold-back
  assign hold_start = session_up & ~flush & ~hold_active & ~release_pending & over_threshold;
  assign hold_force = hold_active & over_threshold & (hold_age >= cfg_hold_limit);
  assign hold_active_next = hold_start | (hold_active & over_threshold & ~hold_force);

  always_ff @(posedge clk) begin
    if (clear) begin
      over_threshold <= 1'b0;
      hold_active <= 1'b0;
      release_pending <= 1'b0;
      hold_age <= 16'd0;
      ack_wire <= 10'd0;
    end else begin
      over_threshold <= occupancy > cfg_hold_threshold;
      hold_active <= hold_active_next;
      if (hold_force) begin
        release_pending <= 1'b1;
      end else if (tx_dlp_taken) begin
        release_pending <= 1'b0;
      end
      if (hold_start) begin
        hold_age <= 16'd1;
      end else if (hold_active) begin
        hold_age <= hold_age + 16'd1;
      end
      if (!hold_active_next) begin
        ack_wire <= rx_done_next;
      end
    end
  end

  assign tx_ack_cmd = nak_flag ? CMD_NAK : CMD_ACK;
  assign tx_ack_seq = ack_wire;
  assign hold_back = hold_active;

  // ack and nak capture
  assign ack_take = rx_take & rx_flit_good & (rx_flit_cmd == CMD_ACK | rx_flit_cmd == CMD_NAK);
  assign ack_span = rx_flit_seq - last_acked;
  assign ack_sent = (last_sent - rx_flit_seq) < 10'd512;

  always_ff @(posedge clk) begin
    if (clear) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= ack_take & ~ack_span[9] & ack_sent;
    end
  end

  // the span of a known ack never exceeds the in-flight count, so seven bits hold it
  always_ff @(posedge clk) begin
    apply_nak <= rx_flit_cmd == CMD_NAK;
    apply_frees <= ack_span != 10'd0;
    apply_repeat <= nak_last_valid & (rx_flit_seq == nak_last);
    apply_seq <= rx_flit_seq;
    apply_next <= rx_flit_seq + 10'd1;
    apply_count <= ack_span[6:0];
  end

  // replay decisions
  assign apply = apply_valid & session_up & ~flush;
  assign progress = apply & apply_frees;
  assign nak_accept = apply & apply_nak & (apply_seq != last_sent) & (~apply_repeat | window_ok) & ~halted;
  assign timer_fire = timer_due & ~apply & ~replaying & ~halted & session_up & ~flush & (in_flight != 7'd0);
  assign replay_trigger = nak_accept | timer_fire;
  assign replay_count_next = (progress ? 4'd0 : replay_count) + 4'd1;
  assign replay_limit_value = (cfg_replay_limit == 3'd0) ? 4'd8 : {1'b0, cfg_replay_limit};
  assign limit_hit = replay_trigger & (replay_count_next == replay_limit_value);
  assign replay_start = replay_trigger & ~limit_hit;
  assign replay_from = nak_accept ? apply_next : head_seq;

  // a replayed flit that the tx took before an ack moved the pointer no longer matches it. A plain flit
  // started in the cycle of a replay start is left out of the new replay, so it goes again with its number.
  assign write_new = tx_sent_new & session_up & ~flush;
  assign sent_match = tx_sent_replay & replaying & ~restart_plain & (tx_sent_seq == replay_seq);
  assign head_sent = tx_sent_replay & (tx_sent_seq == head_seq);
  assign sent_last = tx_sent_seq == last_sent;
  assign replay_gap = apply_seq - replay_seq;
  assign pointer_acked = ~replay_gap[9] & (~sent_match | replay_gap != 10'd0);
  assign jump = progress & replaying & pointer_acked;
  assign all_acked = progress & (apply_seq == last_sent);
  assign halted_next = halted | limit_hit;
  assign replaying_next = replay_start | (replaying & ~limit_hit & ~all_acked & ~(sent_match & sent_last));
  assign freed = progress ? apply_count : 7'd0;

  // transmit state
  always_ff @(posedge clk) begin
    if (clear) begin
      next_seq <= 10'd1;
      last_sent <= 10'd0;
      last_acked <= 10'd0;
      head_seq <= 10'd1;
      in_flight <= 7'd0;
      write_slot <= IN_FLIGHT_ENTRIES'(1);
      explicit_due <= 1'b1;
      replaying <= 1'b0;
      replay_seq <= 10'd1;
      head_resent <= 1'b0;
      restart_plain <= 1'b0;
      halted <= 1'b0;
      nak_last <= 10'd0;
      nak_last_valid <= 1'b0;
      replay_count <= 4'd0;
      tx_new_ok <= 1'b0;
    end else begin
      if (write_new) begin
        next_seq <= next_seq + 10'd1;
        last_sent <= next_seq;
        write_slot <= {write_slot[IN_FLIGHT_ENTRIES-2:0], write_slot[IN_FLIGHT_ENTRIES-1]};
      end
      if (progress) begin
        last_acked <= apply_seq;
        head_seq <= apply_next;
      end
      in_flight <= in_flight + {6'd0, write_new} - freed;

      // replay pointer
      replaying <= replaying_next;
      halted <= halted_next;
      if (replay_start) begin
        replay_seq <= replay_from;
        explicit_due <= 1'b1;
      end else if (jump) begin
        replay_seq <= apply_next;
        explicit_due <= 1'b1;
      end else if (sent_match) begin
        replay_seq <= replay_seq + 10'd1;
        explicit_due <= 1'b0;
      end else if (write_new & ~replaying) begin
        explicit_due <= 1'b0;
      end
      restart_plain <= replay_start & replaying & ~explicit_due;
      if (replay_start) begin
        head_resent <= 1'b0;
      end else if (head_sent & ~restart_plain) begin
        head_resent <= 1'b1;
      end

      // repeated nak and replay count
      if (nak_accept) begin
        nak_last <= apply_seq;
      end
      if (nak_accept) begin
        nak_last_valid <= 1'b1;
      end else if (progress) begin
        nak_last_valid <= 1'b0;
      end
      if (replay_trigger) begin
        replay_count <= replay_count_next;
      end else if (progress) begin
        replay_count <= 4'd0;
      end

      // the table may fill with the flit being reported now
      tx_new_ok <= session_up & ~halted_next & ~replaying_next & (in_flight != ENTRIES)
                   & ~(write_new & (in_flight == ENTRIES - 7'd1));
    end
  end

  assign tx_replay_req = replaying;
  assign tx_replay_seq = replay_seq;
  assign tx_replay_first = explicit_due;
  assign tx_next_seq = next_seq;
  assign tx_new_explicit = explicit_due;

  // cycle count for send stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // in-flight table
  assign table_enable = clear | write_new | restamp_valid;

  frm_clock_gate u_table_gate (
      .clk        (clk),
      .enable     (table_enable),
      .test_enable(scan_mode),
      .gated_clk  (table_clk)
  );

  // the restamp of a replayed flit lands one cycle after its report, to keep the compare off the input path
  always_ff @(posedge clk) begin
    if (clear) begin
      restamp_valid <= 1'b0;
    end else begin
      restamp_valid <= tx_sent_replay & session_up;
    end
  end

  always_ff @(posedge clk) begin
    restamp_seq <= tx_sent_seq;
  end

  always_comb begin
    for (int i = 0; i < IN_FLIGHT_ENTRIES; i++) begin
      restamp[i] = restamp_valid & entry_valid[i] & (entry_seq[i] == restamp_seq);
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < IN_FLIGHT_ENTRIES; i++) begin
      if (clear) begin
        entry_valid[i] <= 1'b0;
      end else if (write_new & write_slot[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < IN_FLIGHT_ENTRIES; i++) begin
      if (write_new & write_slot[i]) begin
        entry_seq[i] <= next_seq;
        entry_stamp[i] <= now;
      end else if (restamp[i]) begin
        entry_stamp[i] <= now;
      end
    end
  end

  // replay timer and nak window
  always_ff @(posedge clk) begin
    for (int i = 0; i < IN_FLIGHT_ENTRIES; i++) begin
      head_match[i] <= entry_valid[i] & (entry_seq[i] == head_seq);
    end
  end

  always_comb begin
    head_stamp = 16'd0;
    for (int i = 0; i < IN_FLIGHT_ENTRIES; i++) begin
      head_stamp = head_stamp | (head_match[i] ? entry_stamp[i] : 16'd0);
    end
  end

  // only a change of the head entry restarts the four-stage pipeline, so other writes never hold off a
  // repeated nak. The head's report restarts it one cycle ahead of its late restamp, which it still reads.
  assign head_change = clear | progress | head_sent | (write_new & (in_flight == 7'd0));

  always_ff @(posedge clk) begin
    head_stamp_q <= head_stamp;
    elapsed <= now - head_stamp_q;
    timeout_reached <= elapsed >= cfg_replay_timeout;
    window_open <= elapsed >= cfg_nak_window;
  end

  always_ff @(posedge clk) begin
    if (head_change) begin
      fresh <= 4'b0000;
    end else begin
      fresh <= {fresh[2:0], 1'b1};
    end
  end

  assign timer_due = fresh[3] & timeout_reached;
  assign window_ok = fresh[3] & window_open & head_resent;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= 9'd0;
      replay_limit <= 1'b0;
    end else begin
      event_pulse[0] <= rx_store;
      event_pulse[1] <= rx_bad;
      event_pulse[2] <= rx_duplicate;
      event_pulse[3] <= rx_full_drop;
      event_pulse[4] <= nak_event;
      event_pulse[5] <= replay_start & nak_accept;
      event_pulse[6] <= replay_start;
      event_pulse[7] <= replay_start & timer_fire;
      event_pulse[8] <= write_new;
      replay_limit <= limit_hit;
    end
  end

endmodule
