module frm_flit_tx
  import frm_crc_pkg::*;
(
    input  logic         clk,
    input  logic         rst,
    input  logic         session_up,
    input  logic         flush,

    input  logic         head_valid,
    input  logic [4:0]   head_slot,
    input  logic         head_committed,
    input  logic         head_commit_now,
    input  logic [4:0]   newest_slot,
    input  logic [2:0]   newest_pairs,
    output logic         take,
    output logic         release_valid,
    output logic [4:0]   release_slot,
    output logic         hold_read,
    output logic [4:0]   hold_read_slot,
    output logic [1:0]   hold_read_pair,
    input  logic [511:0] hold_read_data,

    output logic         replay_write,
    output logic [5:0]   replay_write_index,
    output logic [1:0]   replay_write_pair,
    output logic [511:0] replay_write_data,
    output logic         replay_read,
    output logic [5:0]   replay_read_index,
    output logic [1:0]   replay_read_pair,
    input  logic [511:0] replay_read_data,

    input  logic         tx_replay_req,
    input  logic [9:0]   tx_replay_seq,
    input  logic         tx_replay_first,
    input  logic         tx_new_ok,
    input  logic [9:0]   tx_next_seq,
    input  logic         tx_new_explicit,
    input  logic [1:0]   tx_ack_cmd,
    input  logic [9:0]   tx_ack_seq,
    output logic         tx_sent_replay,
    output logic         tx_sent_new,
    output logic [9:0]   tx_sent_seq,
    output logic         tx_dlp_taken,

    input  logic         dllp_valid,
    input  logic [1:0]   dllp_type,
    input  logic [31:0]  dllp_data,
    output logic         dllp_pop,

    output logic [255:0] tx_data,
    output logic         tx_valid,
    output logic         tx_sof,
    input  logic         tx_ready
);

  logic         phase;

  logic         reader_valid;
  logic         reader_replay;
  logic [4:0]   reader_slot;
  logic [9:0]   reader_seq;
  logic [1:0]   reader_pair;
  logic         reader_sent;
  logic         read_busy;
  logic         readable;
  logic         room;
  logic         read_request;
  logic         capture;
  logic         done;
  logic         abandon;
  logic         reader_free;
  logic         replay_match;
  logic         head_match;

  logic [511:0] entry_0;
  logic [511:0] entry_1;
  logic [1:0]   fifo_count;
  logic         fifo_read_ptr;
  logic         fifo_write_ptr;
  logic [1:0]   candidate_count;
  logic [511:0] fifo_head;
  logic [511:0] read_data;

  logic [2:0]   out_index;
  logic         current_nop;
  logic         current_new;
  logic         advance;
  logic         mid;
  logic         start;
  logic         start_replay;
  logic         start_new;
  logic         start_flit;
  logic         start_nop;
  logic         candidate_ready;
  logic         load_mid;
  logic         load;
  logic         pop;
  logic         will_pop;
  logic         nop_beat;
  logic [255:0] beat_plain;
  logic [255:0] load_value;

  logic         explicit;
  logic [9:0]   own_seq;
  logic [9:0]   seq_field;
  logic [1:0]   replay_cmd;
  logic [47:0]  dlp_new;
  logic [47:0]  dlp_old;
  logic [47:0]  dlp_delta;
  logic [63:0]  crc_old;
  logic [63:0]  crc_delta;
  logic [63:0]  crc_new;
  logic [63:0]  crc_field;
  logic         replay_pending;
  logic         dllp_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // slot decision at the flit boundary
  assign advance = ~tx_valid | tx_ready;
  assign mid = out_index != 3'd0;
  assign replay_match = reader_replay & tx_replay_req & (tx_replay_seq == reader_seq);
  assign head_match = head_valid & (head_slot == reader_slot);
  assign candidate_ready = reader_valid & ~reader_sent & (candidate_count != 2'd0);
  assign start = advance & ~mid & session_up & ~flush;
  assign start_replay = start & candidate_ready & replay_match;
  assign start_new = start & candidate_ready & ~reader_replay & ~tx_replay_req & tx_new_ok & head_match & (head_committed | head_commit_now);
  assign start_flit = start_replay | start_new;
  assign start_nop = start & ~start_flit;
  assign load_mid = advance & mid & (current_nop | (fifo_count != 2'd0));
  assign load = load_mid | start;
  assign pop = load_mid & ~current_nop & out_index[0];
  assign will_pop = mid & ~current_nop & out_index[0] & (fifo_count != 2'd0);

  // beat selection and beat 7 rewrite
  assign fifo_head = fifo_read_ptr ? entry_1 : entry_0;
  assign nop_beat = mid ? current_nop : start_nop;
  assign beat_plain = nop_beat ? '0 : (out_index[0] ? fifo_head[511:256] : fifo_head[255:0]);

  for (genvar k = 0; k < 8; k++) begin : g_crc_bytes
    assign crc_field[8*k+:8] = crc_new[56-8*k+:8];
    assign crc_old[56-8*k+:8] = fifo_head[400+8*k+:8];
  end

  assign load_value = (out_index == 3'd7) ? {48'd0, crc_field, dlp_new, beat_plain[95:0]} : beat_plain;

  // output register, held while tx_ready is low
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_sof <= 1'b0;
      out_index <= '0;
      current_nop <= 1'b0;
      current_new <= 1'b0;
    end else if (advance) begin
      tx_valid <= load;
      tx_sof <= start;
      if (load) begin
        out_index <= out_index + 3'd1;
      end
      if (start) begin
        current_nop <= start_nop;
        current_new <= start_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tx_data <= load_value;
    end
  end

  // dlp of the next flit
  assign explicit = start_new ? tx_new_explicit : (start_replay & tx_replay_first);
  assign own_seq = start_new ? tx_next_seq : reader_seq;
  assign seq_field = explicit ? own_seq : tx_ack_seq;
  assign replay_cmd = explicit ? 2'd0 : tx_ack_cmd;

  // the dllp is taken from the queue head one cycle after the start, and popped at that same edge, so a
  // push that meets the take sees the pop. An empty queue shows type 0 and zero bytes.
  assign dllp_pop = dllp_take & dllp_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      dlp_new[9:0] <= seq_field;
      dlp_new[11:10] <= replay_cmd;
      dlp_new[14] <= start_flit;
      dlp_new[15] <= 1'b0;
    end
    if (dllp_take) begin
      dlp_new[13:12] <= dllp_type;
      dlp_new[47:16] <= dllp_data;
    end
    if (start_flit) begin
      tx_sent_seq <= own_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_sent_replay <= 1'b0;
      tx_sent_new <= 1'b0;
      tx_dlp_taken <= 1'b0;
      dllp_take <= 1'b0;
      take <= 1'b0;
    end else begin
      tx_sent_replay <= start_replay;
      tx_sent_new <= start_new;
      tx_dlp_taken <= start & ~explicit;
      dllp_take <= start;
      take <= start_new;
    end
  end

  // incremental crc, ready before beat 7 is loaded
  assign dlp_old = current_nop ? 48'd0 : fifo_head[399:352];
  assign dlp_delta = dlp_old ^ dlp_new;

  for (genvar i = 0; i < 64; i++) begin : g_dlp_crc
    assign crc_delta[i] = ^(dlp_delta & DLP_TAPS[i]);
  end

  always_ff @(posedge clk) begin
    if (out_index == 3'd6) begin
      crc_new <= (current_nop ? 64'd0 : crc_old) ^ crc_delta;
    end
  end

  // read-ahead of the next flit
  assign readable = reader_replay | (reader_slot != newest_slot) | ({1'b0, reader_pair} < newest_pairs);
  assign room = ~fifo_count[1] | will_pop;
  assign abandon = reader_valid & ~reader_sent & (flush | (reader_replay ? ~replay_match : (tx_replay_req | ~head_match)));
  assign read_request = phase & reader_valid & ~abandon & readable & room;
  assign capture = read_busy & ~fifo_count[1] & ~abandon;
  assign done = capture & (reader_pair == 2'd3);
  assign reader_free = ~reader_valid | abandon | done;
  assign read_data = reader_replay ? replay_read_data : hold_read_data;

  assign hold_read = read_request & ~reader_replay;
  assign hold_read_slot = reader_slot;
  assign hold_read_pair = reader_pair;
  assign replay_read = read_request & reader_replay;
  assign replay_read_index = reader_seq[5:0];
  assign replay_read_pair = reader_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_valid <= 1'b0;
      reader_replay <= 1'b0;
      reader_sent <= 1'b0;
      reader_pair <= '0;
      read_busy <= 1'b0;
    end else begin
      read_busy <= read_request;
      if (reader_free) begin
        reader_valid <= ~flush & (tx_replay_req | head_valid);
        reader_replay <= tx_replay_req;
        reader_sent <= 1'b0;
        reader_pair <= '0;
      end else begin
        if (start_flit) begin
          reader_sent <= 1'b1;
        end
        if (capture) begin
          reader_pair <= reader_pair + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reader_free) begin
      reader_slot <= head_slot;
      reader_seq <= tx_replay_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= done & ~reader_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      release_slot <= reader_slot;
    end
  end

  // two-pair read-ahead fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_read_ptr <= 1'b0;
      fifo_write_ptr <= 1'b0;
      candidate_count <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, capture} - {1'b0, pop} - (abandon ? candidate_count : 2'd0);
      fifo_read_ptr <= fifo_read_ptr ^ pop;
      fifo_write_ptr <= fifo_write_ptr ^ capture ^ (abandon & candidate_count[0]);
      if (start_flit | abandon) begin
        candidate_count <= '0;
      end else if (capture & ~reader_sent) begin
        candidate_count <= candidate_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture & ~fifo_write_ptr) begin
      entry_0 <= read_data;
    end
    if (capture & fifo_write_ptr) begin
      entry_1 <= read_data;
    end
  end

  // replay-buffer copy of every new flit as sent
  always_ff @(posedge clk) begin
    if (mid & out_index[0] & current_new) begin
      replay_write_data <= {load_value, fifo_head[255:0]};
      replay_write_pair <= out_index[2:1];
      replay_write_index <= tx_sent_seq[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pending <= 1'b0;
    end else begin
      replay_pending <= (pop & current_new) | (replay_pending & phase);
    end
  end

  assign replay_write = replay_pending & ~phase;

endmodule
