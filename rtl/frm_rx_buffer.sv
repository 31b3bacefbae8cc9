module frm_rx_buffer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         flush,

    input  logic         alloc,
    output logic         alloc_ok,
    output logic [4:0]   alloc_slot,

    input  logic         write,
    input  logic [4:0]   write_slot,
    input  logic [1:0]   write_pair,
    input  logic [511:0] write_data,

    input  logic         resolve,
    input  logic         resolve_commit,

    output logic         head_valid,
    output logic [4:0]   head_slot,
    output logic         head_committed,
    output logic         head_commit_now,
    output logic [4:0]   newest_slot,
    output logic [2:0]   newest_pairs,
    input  logic         take,
    input  logic         release_valid,
    input  logic [4:0]   release_slot,

    input  logic         read,
    input  logic [4:0]   read_slot,
    input  logic [1:0]   read_pair,
    output logic [511:0] read_data,

    output logic [5:0]   occupancy
);

  logic        phase;
  logic [31:0] free;
  logic [31:0] alloc_onehot;
  logic [31:0] release_onehot;
  logic [31:0] drop_onehot;
  logic [31:0] keep_onehot;
  logic [4:0]  pending_slot [4];
  logic [2:0]  settled;
  logic [2:0]  tail;
  logic [4:0]  resolve_slot;
  logic [4:0]  queue_slot [32];
  logic [5:0]  head;
  logic [5:0]  queue_tail;
  logic        head_take;
  logic        taken;
  logic [4:0]  taken_slot;
  logic        ram_write;
  logic        ram_enable;
  logic [6:0]  ram_address;

  // free list
  always_comb begin
    alloc_ok = 1'b0;
    alloc_slot = '0;
    for (int i = 31; i >= 0; i--) begin
      if (free[i]) begin
        alloc_ok = 1'b1;
        alloc_slot = 5'(i);
      end
    end
  end

  assign alloc_onehot = (alloc & alloc_ok) ? (32'd1 << alloc_slot) : '0;
  assign release_onehot = release_valid ? (32'd1 << release_slot) : '0;
  assign drop_onehot = (resolve & ~resolve_commit) ? (32'd1 << resolve_slot) : '0;

  // a restart keeps the slot that the transmitter still reads, which its release then frees
  assign keep_onehot = head_take ? (32'd1 << head_slot) : (taken ? (32'd1 << taken_slot) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else if (flush) begin
      free <= ~keep_onehot | release_onehot;
    end else begin
      free <= (free & ~alloc_onehot) | release_onehot | drop_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= head_take | (taken & ~release_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      taken_slot <= head_slot;
    end
  end

  // flits awaiting their judgement, in allocation order. A flit is judged two cycles after its end, so at
  // most three wait at once: the one arriving and two cut short by a sof in the cycles before.
  assign resolve_slot = pending_slot[settled[1:0]];

  always_ff @(posedge clk) begin
    if (alloc & alloc_ok) begin
      pending_slot[tail[1:0]] <= alloc_slot;
    end
  end

  // committed flits in order. The entry is written on every resolve to keep the late commit off the
  // write enables. A flit that resolves holds a slot, so the queue is never full at that point.
  always_ff @(posedge clk) begin
    if (resolve) begin
      queue_slot[queue_tail[4:0]] <= resolve_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      settled <= '0;
      tail <= '0;
      head <= '0;
      queue_tail <= '0;
    end else begin
      if (alloc & alloc_ok) begin
        tail <= tail + 3'd1;
      end
      if (resolve) begin
        settled <= settled + 3'd1;
      end
      if (resolve & resolve_commit) begin
        queue_tail <= queue_tail + 6'd1;
      end
      if (head_take) begin
        head <= head + 6'd1;
      end
    end
  end

  // the head is the oldest committed flit, else the oldest flit still arriving
  assign head_committed = head != queue_tail;
  assign head_valid = head_committed | (settled != tail);
  assign head_slot = head_committed ? queue_slot[head[4:0]] : resolve_slot;
  assign head_commit_now = resolve & resolve_commit & ~head_committed;
  assign head_take = take & head_committed;

  // committed flits not yet taken
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      occupancy <= '0;
    end else if ((resolve & resolve_commit) & ~head_take) begin
      occupancy <= occupancy + 6'd1;
    end else if (~(resolve & resolve_commit) & head_take) begin
      occupancy <= occupancy - 6'd1;
    end
  end

  // write progress of the newest flit
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      newest_slot <= '0;
      newest_pairs <= 3'd4;
    end else if (alloc & alloc_ok) begin
      newest_slot <= alloc_slot;
      newest_pairs <= '0;
    end else if (write & (write_slot == newest_slot)) begin
      newest_pairs <= {1'b0, write_pair} + 3'd1;
    end
  end

  // write port on even cycles, read port on odd cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign ram_write = ~phase;
  assign ram_enable = phase ? read : write;
  assign ram_address = phase ? {read_slot, read_pair} : {write_slot, write_pair};

  frm_sram_128x64 u_ram_0 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[63:0]),
      .rdata  (read_data[63:0])
  );

  frm_sram_128x64 u_ram_1 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[127:64]),
      .rdata  (read_data[127:64])
  );

  frm_sram_128x64 u_ram_2 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[191:128]),
      .rdata  (read_data[191:128])
  );

  frm_sram_128x64 u_ram_3 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[255:192]),
      .rdata  (read_data[255:192])
  );

  frm_sram_128x64 u_ram_4 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[319:256]),
      .rdata  (read_data[319:256])
  );

  frm_sram_128x64 u_ram_5 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[383:320]),
      .rdata  (read_data[383:320])
  );

  frm_sram_128x64 u_ram_6 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[447:384]),
      .rdata  (read_data[447:384])
  );

  frm_sram_128x64 u_ram_7 (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_address),
      .wdata  (write_data[511:448]),
      .rdata  (read_data[511:448])
  );

endmodule
