`timescale 1ns / 1ps

module regs_tb;

  localparam real CORE_HALF = 0.4625;
  localparam real FAB_HALF = 2.0;
  localparam real DRIVE_DELAY = 0.5;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;
  localparam logic [31:0] ID_VALUE = 32'h4446_0100;
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst;
  logic        fab_rst;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_slave_ready = 1'b1;

  logic        fab_req;
  logic [11:2] fab_addr;
  logic        fab_write;
  logic [31:0] fab_wdata;
  logic        fab_ack;
  logic [31:0] fab_rdata;
  logic        fab_error;
  logic        fab_core_ready;
  logic        core_req;
  logic [11:2] core_addr;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  logic [9:0]  host_event = '0;
  logic [9:0]  cable_event = '0;
  logic        host_replay_limit = 1'b0;
  logic        cable_replay_limit = 1'b0;
  logic        host_link_down = 1'b0;
  logic        cable_link_down = 1'b0;
  logic [3:0]  host_status = 4'h8;
  logic [3:0]  cable_status = 4'h8;
  logic [5:0]  h2c_occupancy = 6'd3;
  logic [5:0]  c2h_occupancy = 6'd4;
  logic [6:0]  host_in_flight = 7'd5;
  logic [6:0]  cable_in_flight = 7'd6;
  logic [5:0]  host_cfg_hold_threshold;
  logic [15:0] host_cfg_hold_limit;
  logic [15:0] host_cfg_replay_timeout;
  logic [15:0] host_cfg_nak_window;
  logic [2:0]  host_cfg_replay_limit;
  logic [5:0]  cable_cfg_hold_threshold;
  logic [15:0] cable_cfg_hold_limit;
  logic [15:0] cable_cfg_replay_timeout;
  logic [15:0] cable_cfg_nak_window;
  logic [2:0]  cable_cfg_replay_limit;
  logic        ctrl_restart;
  logic        irq;
  logic [3:0]  status_host;
  logic [3:0]  status_cable;

  int          errors = 0;
  int          monitor_violations;
  int          restarts = 0;
  int          max_wait = 0;
  int          min_wait = 1000;

  logic        core_clock_run = 1'b1;
  logic        rst_n_at_edge = 1'b0;
  logic        rst_at_edge = 1'b1;

  always #(CORE_HALF) core_clk = core_clock_run ? ~core_clk : core_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // fab_rst_n as the slave's edge sees it, for transfers presented in reset
  always @(posedge fab_clk) begin
    rst_n_at_edge = fab_rst_n;
    rst_at_edge = fab_rst;
  end

  // both cycles of every ERROR response, in reset too
  logic error_first = 1'b0;
  always @(posedge fab_clk) begin
    if (error_first) begin
      check(ahb_hresp && ahb_hreadyout, "ERROR response without its second cycle");
    end else if (ahb_hresp === 1'b1 && ahb_hreadyout) begin
      check(1'b0, "hresp high outside an ERROR response");
    end
    error_first = (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
  end

  // single slave on the bus, another slave may stretch its own data phase
  assign ahb_hready = ahb_hreadyout & other_slave_ready;

  frm_reset_sync u_core_rst (
      .clk      (core_clk),
      .rst_n_in (core_rst_n),
      .scan_mode(scan_mode),
      .rst      (core_rst)
  );

  frm_reset_sync u_fab_rst (
      .clk      (fab_clk),
      .rst_n_in (fab_rst_n),
      .scan_mode(scan_mode),
      .rst      (fab_rst)
  );

  frm_regs u_regs (
      .clk           (fab_clk),
      .rst           (fab_rst),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata),
      .fab_req       (fab_req),
      .fab_addr      (fab_addr),
      .fab_write     (fab_write),
      .fab_wdata     (fab_wdata),
      .fab_ack       (fab_ack),
      .fab_rdata     (fab_rdata),
      .fab_error     (fab_error),
      .fab_core_ready(fab_core_ready)
  );

  frm_cdc u_cdc (
      .core_clk      (core_clk),
      .core_rst      (core_rst),
      .fab_clk       (fab_clk),
      .fab_req       (fab_req),
      .fab_addr      (fab_addr),
      .fab_write     (fab_write),
      .fab_wdata     (fab_wdata),
      .fab_ack       (fab_ack),
      .fab_rdata     (fab_rdata),
      .fab_error     (fab_error),
      .fab_core_ready(fab_core_ready),
      .core_req      (core_req),
      .core_addr     (core_addr),
      .core_write    (core_write),
      .core_wdata    (core_wdata),
      .core_ack      (core_ack),
      .core_rdata    (core_rdata),
      .core_error    (core_error)
  );

  frm_counters u_counters (
      .clk                     (core_clk),
      .rst                     (core_rst),
      .scan_mode               (scan_mode),
      .core_req                (core_req),
      .core_addr               (core_addr),
      .core_write              (core_write),
      .core_wdata              (core_wdata),
      .core_ack                (core_ack),
      .core_rdata              (core_rdata),
      .core_error              (core_error),
      .host_event              (host_event),
      .cable_event             (cable_event),
      .host_replay_limit       (host_replay_limit),
      .cable_replay_limit      (cable_replay_limit),
      .host_link_down          (host_link_down),
      .cable_link_down         (cable_link_down),
      .host_status             (host_status),
      .cable_status            (cable_status),
      .h2c_occupancy           (h2c_occupancy),
      .c2h_occupancy           (c2h_occupancy),
      .host_in_flight          (host_in_flight),
      .cable_in_flight         (cable_in_flight),
      .host_cfg_hold_threshold (host_cfg_hold_threshold),
      .host_cfg_hold_limit     (host_cfg_hold_limit),
      .host_cfg_replay_timeout (host_cfg_replay_timeout),
      .host_cfg_nak_window     (host_cfg_nak_window),
      .host_cfg_replay_limit   (host_cfg_replay_limit),
      .cable_cfg_hold_threshold(cable_cfg_hold_threshold),
      .cable_cfg_hold_limit    (cable_cfg_hold_limit),
      .cable_cfg_replay_timeout(cable_cfg_replay_timeout),
      .cable_cfg_nak_window    (cable_cfg_nak_window),
      .cable_cfg_replay_limit  (cable_cfg_replay_limit),
      .ctrl_restart            (ctrl_restart),
      .irq                     (irq),
      .status_host             (status_host),
      .status_cable            (status_cable)
  );

  cdc_monitor u_monitor (
      .core_clk  (core_clk),
      .fab_clk   (fab_clk),
      .fab_req   (fab_req),
      .fab_addr  (fab_addr),
      .fab_write (fab_write),
      .fab_wdata (fab_wdata),
      .fab_ack   (fab_ack),
      .core_ack  (core_ack),
      .core_rdata(core_rdata),
      .core_error(core_error),
      .violations(monitor_violations)
  );

  always @(posedge core_clk) begin
    if (ctrl_restart) begin
      restarts++;
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %s at %0t", what, $time);
    end
  endtask

  // pipelined master
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    int          response;
    logic [31:0] rdata;
    int          waits;
    bit          in_reset;
    bit          in_release;
  } result_t;

  transfer_t transfers[$];
  result_t   results[$];

  function automatic transfer_t make(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                                     input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ,
                                     input logic sel = 1'b1);
    transfer_t t;
    t.sel = sel;
    t.trans = trans;
    t.addr = addr;
    t.write = write;
    t.size = size;
    t.wdata = wdata;
    return t;
  endfunction

  function automatic bit active(input transfer_t t);
    return t.sel && t.trans[1];
  endfunction

  task automatic drive_address(input transfer_t t);
    ahb_hsel = t.sel;
    ahb_htrans = t.trans;
    ahb_haddr = t.addr;
    ahb_hwrite = t.write;
    ahb_hsize = t.size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 12'hFFF;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd7;
  endtask

  // Runs the transfers, one result per entry. Inputs change just after the
  // rising edge, and the slave outputs are read there for the cycle that
  // follows. Every entry is presented until the bus is ready.
  task automatic run_program();
    int          next = 0;
    int          address_index = -1;
    int          data_index = -1;
    int          waits = 0;
    logic        ready_before = 1'b1;
    logic        resp_before = 1'b0;
    logic        readyout_before = 1'b1;
    logic        readyout_two_before = 1'b1;
    logic        resp_two_before = 1'b0;
    logic [31:0] rdata_before = '0;
    results.delete();
    foreach (transfers[i]) begin
      results.push_back('{RESPONSE_OKAY, 32'h0, 0, 1'b0, 1'b0});
    end
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    while (next < transfers.size() || address_index >= 0 || data_index >= 0) begin
      if (ready_before) begin
        if (data_index >= 0) begin
          results[data_index].response = resp_before ? RESPONSE_ERROR : RESPONSE_OKAY;
          results[data_index].rdata = rdata_before;
          results[data_index].waits = waits;
          if (resp_before) begin
            check(resp_two_before && !readyout_two_before, $sformatf("entry %0d ERROR without its first cycle", data_index));
          end
          if (active(transfers[data_index])) begin
            check(waits > 0, $sformatf("entry %0d ended without a wait state", data_index));
            if (waits > max_wait && !resp_before) max_wait = waits;
            if (waits < min_wait && !resp_before) min_wait = waits;
          end else begin
            check(waits == 0 && !resp_before, $sformatf("idle entry %0d was not answered OKAY at once", data_index));
          end
        end
        data_index = address_index;
        address_index = -1;
        waits = 0;
        if (data_index >= 0) begin
          results[data_index].in_reset = !rst_n_at_edge;
          results[data_index].in_release = rst_n_at_edge && rst_at_edge;
          ahb_hwdata = transfers[data_index].wdata;
        end else begin
          ahb_hwdata = $urandom();
        end
        if (next < transfers.size()) begin
          drive_address(transfers[next]);
          address_index = next;
          next++;
        end else begin
          drive_idle();
        end
      end else begin
        waits++;
        check(waits < 40, "data phase does not end");
      end
      resp_two_before = resp_before;
      readyout_two_before = readyout_before;
      readyout_before = ahb_hreadyout;
      ready_before = ahb_hready;
      resp_before = ahb_hresp;
      rdata_before = ahb_hrdata;
      if (!ahb_hreadyout) begin
        check(data_index >= 0 && active(transfers[data_index]), "slave waits with no transfer of its own");
      end
      if (!ready_before && ahb_hreadyout && data_index >= 0) begin
        check(!active(transfers[data_index]), "ready from another slave taken as this one's");
      end
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    transfers.delete();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output int response);
    transfers.push_back(make(addr, 1'b0, 32'h0));
    run_program();
    rdata = results[0].rdata;
    response = results[0].response;
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    int          response;
    ahb_read(addr, rdata, response);
    check(response == RESPONSE_OKAY && rdata == expected,
          $sformatf("read %03h = %08h response %0d, expected %08h", addr, rdata, response, expected));
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] wdata);
    transfers.push_back(make(addr, 1'b1, wdata));
    run_program();
    check(results[0].response == RESPONSE_OKAY, $sformatf("write %03h not OKAY", addr));
  endtask

  task automatic error_check(input logic [11:0] addr, input logic write, input logic [2:0] size = WORD);
    transfers.push_back(make(addr, write, 32'hFFFF_FFFF, size));
    run_program();
    check(results[0].response == RESPONSE_ERROR, $sformatf("access %03h write %0b size %0d not ERROR", addr, write, size));
  endtask

  task automatic wait_core_ready();
    int cycles = 0;
    while (!fab_core_ready) begin
      @(posedge fab_clk);
      cycles++;
      check(cycles < 50, "core never ready");
    end
    #(DRIVE_DELAY);
  endtask

  task automatic host_pulse(input int index);
    @(posedge core_clk);
    #0.1;
    host_event[index] = 1'b1;
    @(posedge core_clk);
    #0.1;
    host_event[index] = 1'b0;
  endtask

  localparam logic [11:0] CONFIG_ADDR [10] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                                              12'h040, 12'h044, 12'h048, 12'h04C, 12'h050};
  localparam logic [31:0] CONFIG_RESET [10] = '{32'd16, 32'd256, 32'd256, 32'd128, 32'd4,
                                               32'd16, 32'd512, 32'd1024, 32'd576, 32'd4};
  localparam logic [31:0] CONFIG_MASK [10] = '{32'h3F, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h7,
                                              32'h3F, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'h7};

  logic [31:0] config_value [10];
  int          host_count [10];

  task automatic test_registers();
    logic [31:0] value;
    read_check(12'h000, ID_VALUE);
    read_check(12'h004, 32'h0);
    read_check(12'h008, 32'h0);
    read_check(12'h00C, 32'h0);
    read_check(12'h010, {1'b0, 7'd5, 2'b00, 6'd4, 2'b00, 6'd3, 4'h8, 4'h8});
    read_check(12'h014, 32'd6);
    for (int i = 0; i < 10; i++) begin
      read_check(CONFIG_ADDR[i], CONFIG_RESET[i]);
      read_check(12'h100 + 12'(4 * i), 32'h0);
      read_check(12'h180 + 12'(4 * i), 32'h0);
    end
    for (int i = 0; i < 10; i++) begin
      value = $urandom();
      write_check(CONFIG_ADDR[i], value);
      config_value[i] = value & CONFIG_MASK[i];
    end
    for (int i = 0; i < 10; i++) begin
      read_check(CONFIG_ADDR[i], config_value[i]);
    end
    check(host_cfg_hold_limit == config_value[1][15:0] && cable_cfg_nak_window == config_value[8][15:0],
          "configuration outputs follow the writes");
    write_check(12'h00C, 32'hFFFF_FE00);
    read_check(12'h00C, 32'h0);
    write_check(12'h00C, 32'h0000_0155);
    read_check(12'h00C, 32'h155);
    write_check(12'h000, 32'h0);
    read_check(12'h000, ID_VALUE);
    write_check(12'h010, 32'hFFFF_FFFF);
    write_check(12'h014, 32'hFFFF_FFFF);
    read_check(12'h014, 32'd6);

    // control
    write_check(12'h004, 32'h1);
    read_check(12'h004, 32'h0);
    check(restarts == 1, "one restart from CONTROL");
    write_check(12'h004, 32'h2);
    check(restarts == 1, "CONTROL bit 1 starts nothing");

    // counters
    for (int i = 0; i < 10; i++) begin
      host_count[i] = 0;
      repeat (i + 2) host_pulse(i);
      host_count[i] = i + 2;
      cable_event[i] = 1'b1;
      @(posedge core_clk);
      #0.1;
      cable_event[i] = 1'b0;
    end
    for (int i = 0; i < 10; i++) begin
      read_check(12'h100 + 12'(4 * i), 32'(host_count[i]));
      read_check(12'h180 + 12'(4 * i), 32'h1);
    end
    write_check(12'h104, 32'h0);
    read_check(12'h104, 32'h0);
    host_count[1] = 0;
    write_check(12'h1A0, 32'h55);
    read_check(12'h1A0, 32'h0);

    // interrupt status
    read_check(12'h008, 32'h1F0);
    write_check(12'h008, 32'h0F0);
    read_check(12'h008, 32'h100);
    repeat (2) @(posedge fab_clk);
    check(irq, "irq from an enabled status bit");
    write_check(12'h008, 32'h100);
    read_check(12'h008, 32'h0);
    repeat (2) @(posedge fab_clk);
    check(!irq, "irq cleared");
  endtask

  task automatic test_errors();
    int restarts_before;
    restarts_before = restarts;
    error_check(12'h000, 1'b0, 3'd0);
    error_check(12'h000, 1'b0, 3'd1);
    error_check(12'h000, 1'b0, 3'd3);
    error_check(12'h020, 1'b1, 3'd0);
    error_check(12'h024, 1'b1, 3'd1);
    error_check(12'h100, 1'b1, 3'd1);
    error_check(12'h004, 1'b1, 3'd0);
    error_check(12'h018, 1'b0);
    error_check(12'h034, 1'b1);
    error_check(12'h054, 1'b0);
    error_check(12'h128, 1'b1);
    error_check(12'h1A8, 1'b0);
    error_check(12'hFFC, 1'b1);
    error_check(12'h200, 1'b1);
    read_check(12'h020, config_value[0]);
    read_check(12'h024, config_value[1]);
    read_check(12'h100, 32'(host_count[0]));
    check(restarts == restarts_before, "refused writes change nothing");
    // the byte lanes of a word address are ignored
    read_check(12'h003, ID_VALUE);
    write_check(12'h026, 32'h1234);
    read_check(12'h025, 32'h1234);
    config_value[1] = 32'h1234;
  endtask

  task automatic test_pipeline();
    logic [31:0] value;
    value = $urandom();
    transfers.push_back(make(12'h02C, 1'b1, value));
    transfers.push_back(make(12'h02C, 1'b0, 32'h0));
    transfers.push_back(make(12'h000, 1'b0, 32'h0, WORD, SEQ));
    transfers.push_back(make(12'h000, 1'b0, 32'h0, WORD, IDLE));
    transfers.push_back(make(12'h018, 1'b0, 32'h0));
    transfers.push_back(make(12'h048, 1'b1, 32'hABCD, WORD, BUSY));
    transfers.push_back(make(12'h048, 1'b1, 32'hABCD, WORD, NONSEQ, 1'b0));
    transfers.push_back(make(12'h048, 1'b0, 32'h0));
    transfers.push_back(make(12'h02C, 1'b1, ~value, 3'd1));
    transfers.push_back(make(12'h02C, 1'b0, 32'h0, WORD, SEQ));
    transfers.push_back(make(12'h02C, 1'b1, 32'h77, WORD, SEQ));
    transfers.push_back(make(12'h02C, 1'b0, 32'h0, WORD, IDLE));
    transfers.push_back(make(12'h02C, 1'b0, 32'h0, WORD, NONSEQ));
    run_program();
    check(results[0].response == RESPONSE_OKAY, "pipelined write");
    check(results[1].response == RESPONSE_OKAY && results[1].rdata == (value & 32'hFFFF), "pipelined read after write");
    check(results[2].response == RESPONSE_OKAY && results[2].rdata == ID_VALUE, "SEQ read");
    check(results[3].response == RESPONSE_OKAY, "IDLE");
    check(results[4].response == RESPONSE_ERROR, "unmapped read in a pipeline");
    check(results[5].response == RESPONSE_OKAY, "BUSY");
    check(results[6].response == RESPONSE_OKAY, "unselected");
    check(results[7].response == RESPONSE_OKAY && results[7].rdata == config_value[7], "BUSY and unselected write nothing");
    check(results[8].response == RESPONSE_ERROR, "halfword write after a read");
    check(results[9].response == RESPONSE_OKAY && results[9].rdata == (value & 32'hFFFF), "read after ERROR");
    check(results[10].response == RESPONSE_OKAY, "write after read");
    check(results[12].response == RESPONSE_OKAY && results[12].rdata == 32'h77, "read after IDLE");
    config_value[3] = 32'h77;

    // another slave stretches its data phase, nothing is taken meanwhile
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    other_slave_ready = 1'b0;
    drive_address(make(12'h02C, 1'b1, 32'h0));
    ahb_hwdata = 32'h0;
    repeat (4) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      check(ahb_hreadyout && !fab_req, "transfer taken while the bus was not ready");
    end
    drive_idle();
    other_slave_ready = 1'b1;
    read_check(12'h02C, 32'h77);

    // a master that ignores the wait states is not taken either
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_address(make(12'h02C, 1'b0, 32'h0));
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    force ahb_hready = 1'b1;
    drive_address(make(12'h02C, 1'b1, 32'h0));
    ahb_hwdata = 32'h0;
    while (!ahb_hreadyout) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    release ahb_hready;
    check(ahb_hrdata == 32'h77, "read with a forced ready");
    drive_idle();
    repeat (2) @(posedge fab_clk);
    #(DRIVE_DELAY);
    read_check(12'h02C, 32'h77);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    int          response;
    int          errors_seen = 0;
    int          okays_seen = 0;

    // access during core reset
    core_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    check(!fab_core_ready, "fabric still sees the core ready");
    error_check(12'h000, 1'b0);
    error_check(12'h020, 1'b1);
    transfers.push_back(make(12'h000, 1'b0, 32'h0));
    transfers.push_back(make(12'h004, 1'b1, 32'h1));
    transfers.push_back(make(12'h000, 1'b0, 32'h0, WORD, IDLE));
    transfers.push_back(make(12'h100, 1'b0, 32'h0));
    run_program();
    check(results[0].response == RESPONSE_ERROR && results[1].response == RESPONSE_ERROR
          && results[2].response == RESPONSE_OKAY && results[3].response == RESPONSE_ERROR,
          "back-to-back accesses during core reset");
    check(!irq && status_host == 0 && status_cable == 0, "outputs low in core reset");
    core_rst_n = 1'b1;

    // accesses before the fabric sees the core ready end with ERROR, and
    // the first one after it completes
    while (!fab_core_ready) begin
      ahb_read(12'h000, rdata, response);
      if (!fab_core_ready) begin
        check(response == RESPONSE_ERROR, "access before core ready");
      end
    end
    read_check(12'h000, ID_VALUE);
    for (int i = 0; i < 10; i++) begin
      config_value[i] = CONFIG_RESET[i];
      host_count[i] = 0;
      read_check(CONFIG_ADDR[i], CONFIG_RESET[i]);
    end
    read_check(12'h100, 32'h0);

    // core reset at every point of a crossing
    for (int offset = 0; offset < 320; offset++) begin
      logic [31:0] value;
      value = $urandom();
      fork
        begin
          transfers.push_back(make(12'h024, 1'b1, value));
          transfers.push_back(make(12'h024, 1'b0, 32'h0));
          run_program();
        end
        begin
          @(posedge fab_clk);
          #(0.1 * offset);
          core_rst_n = 1'b0;
          repeat (1 + offset % 7) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b1;
        end
      join
      if (results[0].response == RESPONSE_ERROR) begin
        errors_seen++;
      end else begin
        okays_seen++;
      end
      if (results[1].response == RESPONSE_OKAY) begin
        check(results[1].rdata == (value & 32'hFFFF) || results[1].rdata == 32'd256,
              $sformatf("read after a reset at offset %0d", offset));
      end
      wait_core_ready();
      if (results[0].response == RESPONSE_ERROR) begin
        read_check(12'h024, 32'd256);
      end
      wait_core_ready();
      read_check(12'h000, ID_VALUE);
    end
    $display("core reset during a crossing: %0d ERROR, %0d OKAY", errors_seen, okays_seen);
    check(errors_seen > 0, "no crossing was cut short");
    check(okays_seen > 0, "every crossing was cut short");
    read_check(12'h024, 32'd256);
    config_value[1] = 32'd256;

    // reset held while a request waits for the core
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_address(make(12'h000, 1'b0, 32'h0));
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_idle();
    while (!fab_req) begin
      @(posedge fab_clk);
    end
    #0.1;
    core_rst_n = 1'b0;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    while (!ahb_hreadyout) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    check(ahb_hresp == 1'b1 || ahb_hrdata == ID_VALUE, "request cut short by core reset");
    repeat (8) @(posedge fab_clk);
    core_rst_n = 1'b1;
    wait_core_ready();
    read_check(12'h000, ID_VALUE);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    value = 32'h0000_0FED;

    // fabric reset alone keeps the core's values
    write_check(12'h044, value);
    config_value[6] = value;
    host_pulse(4);
    host_count[4]++;
    write_check(12'h00C, 32'h001);
    host_replay_limit = 1'b1;
    @(posedge core_clk);
    #0.1;
    host_replay_limit = 1'b0;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    check(ahb_hreadyout && !ahb_hresp, "slave idle in fabric reset");
    check(irq, "irq kept through fabric reset");
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    for (int i = 0; i < 10; i++) begin
      read_check(CONFIG_ADDR[i], config_value[i]);
      read_check(12'h100 + 12'(4 * i), 32'(host_count[i]));
    end
    read_check(12'h008, 32'h001);
    read_check(12'h00C, 32'h001);
    write_check(12'h008, 32'h001);
    write_check(12'h00C, 32'h000);

    // a transfer accepted at the first edge after fab_rst_n rises
    for (int kind = 0; kind < 3; kind++) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      fab_rst_n = 1'b0;
      repeat (4) @(posedge fab_clk);
      #(DRIVE_DELAY);
      fab_rst_n = 1'b1;
      if (kind == 0) begin
        drive_address(make(12'h000, 1'b0, 32'h0));
      end else if (kind == 1) begin
        drive_address(make(12'h04C, 1'b1, 32'h0));
      end else begin
        drive_address(make(12'h04C, 1'b0, 32'h0));
      end
      check(ahb_hreadyout, "slave ready in fabric reset");
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      drive_idle();
      ahb_hwdata = 32'h0000_BEEF;
      check(fab_rst && !ahb_hreadyout, "first transfer not held");
      while (!ahb_hreadyout) begin
        @(posedge fab_clk);
        #(DRIVE_DELAY);
      end
      ahb_hwdata = 32'h0;
      check(!fab_rst && !ahb_hresp, "first transfer after fabric reset not OKAY");
      if (kind == 0) begin
        check(ahb_hrdata == ID_VALUE, "first read after fabric reset");
      end else if (kind == 2) begin
        check(ahb_hrdata == 32'h0000_BEEF, "first write after fabric reset");
      end
    end
    config_value[8] = 32'h0000_BEEF;

    // An acknowledge left high by a stopped core clock must fall before the
    // first request after a fabric reset.
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_address(make(12'h000, 1'b0, 32'h0));
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_idle();
    wait (core_ack);
    @(negedge core_clk);
    core_clock_run = 1'b0;
    while (!ahb_hreadyout) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    check(!ahb_hresp && ahb_hrdata == ID_VALUE, "read before the core clock stops");
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b1;
    drive_address(make(12'h04C, 1'b0, 32'h0));
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_idle();
    repeat (10) @(posedge fab_clk);
    #(DRIVE_DELAY);
    check(!fab_req && !ahb_hreadyout, "request raised while the acknowledge was high");
    core_clock_run = 1'b1;
    while (!ahb_hreadyout) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    check(!ahb_hresp && ahb_hrdata == 32'h0000_BEEF, "first read after the acknowledge fell");

    // fabric reset in the middle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      drive_address(make(12'h04C, 1'b0, 32'h0));
      @(posedge fab_clk);
      #(DRIVE_DELAY);
      drive_idle();
      repeat (offset) @(posedge fab_clk);
      #(DRIVE_DELAY);
      fab_rst_n = 1'b0;
      repeat (3) @(posedge fab_clk);
      #(DRIVE_DELAY);
      check(ahb_hreadyout && !ahb_hresp, "slave returns to idle in fabric reset");
      fab_rst_n = 1'b1;
      repeat (2) @(posedge fab_clk);
      read_check(12'h04C, 32'h0000_BEEF);
    end
  endtask

  // A write is accepted, and fab_rst_n falls in its data phase while the
  // master, now in reset, drives another value. The register must keep its
  // old value or take the written one.
  task automatic cut_transfer(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] bus_value,
                           input real fall_ns, input logic write = 1'b1);
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    check(ahb_hreadyout && !fab_rst, "slave not idle before a cut transfer");
    drive_address(make(addr, write, 32'h0));
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    drive_idle();
    ahb_hwdata = value;
    #(fall_ns - DRIVE_DELAY);
    fab_rst_n = 1'b0;
    ahb_hwdata = bus_value;
    repeat (40) @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    ahb_hwdata = $urandom();
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic test_cut_writes();
    localparam logic [31:0] BUS_VALUE [3] = '{32'h0000_5A5A, 32'h0, 32'hFFFF_FFFF};
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] bus_value;
    logic [31:0] rdata;
    int          response;
    int          landed = 0;
    int          kept = 0;
    int          wrong = 0;
    int          trial = 0;
    int          restarts_before;

    // every configuration register and IRQ_ENABLE, with the fall in each
    // cycle of the data phase
    for (int target = 0; target < 11; target++) begin
      for (int cycle = 0; cycle < 7; cycle++) begin
        for (int step = 0; step < (cycle == 0 ? 8 : 3); step++) begin
          logic [31:0] old_value;
          if (target < 10) begin
            addr = CONFIG_ADDR[target];
            mask = CONFIG_MASK[target];
          end else begin
            addr = 12'h00C;
            mask = 32'h1FF;
          end
          ahb_read(addr, old_value, response);
          bus_value = BUS_VALUE[trial % 3];
          do value = $urandom() & mask; while (value == old_value || value == (bus_value & mask));
          cut_transfer(addr, value, bus_value, 4.0 * cycle + 0.7 + (cycle == 0 ? 0.4 * step : 1.2 * step));
          ahb_read(addr, rdata, response);
          check(response == RESPONSE_OKAY, $sformatf("read after a cut write to %03h", addr));
          if (rdata == value) begin
            landed++;
          end else if (rdata == old_value) begin
            kept++;
          end else begin
            wrong++;
            check(1'b0, $sformatf("write of %08h to %03h cut by fabric reset %0d cycles into its data phase reads %08h",
                                  value, addr, cycle, rdata));
          end
          trial++;
        end
      end
      if (target < 10) begin
        write_check(addr, CONFIG_RESET[target]);
        config_value[target] = CONFIG_RESET[target];
      end else begin
        write_check(addr, 32'h0);
      end
    end
    $display("writes cut by fabric reset: %0d landed, %0d kept the old value, %0d wrong", landed, kept, wrong);
    check(landed > 0 && kept > 0, "cut writes did not show both outcomes");

    // CONTROL written with 0 and IRQ_STATUS with 0 while the bus shows ones
    restarts_before = restarts;
    for (int step = 0; step < 16; step++) begin
      cut_transfer(12'h004, 32'h0, 32'hFFFF_FFFF, 0.7 + 0.2 * step);
    end
    check(restarts == restarts_before, "a cut CONTROL write of 0 restarted the link");
    write_check(12'h008, 32'h1FF);
    host_replay_limit = 1'b1;
    @(posedge core_clk);
    #0.1;
    host_replay_limit = 1'b0;
    for (int step = 0; step < 16; step++) begin
      cut_transfer(12'h008, 32'h0, 32'hFFFF_FFFF, 0.7 + 0.2 * step);
    end
    read_check(12'h008, 32'h001);
    write_check(12'h008, 32'h001);

    // ERROR responses at every point of a fabric reset, for the monitor
    for (int step = 0; step < 32; step++) begin
      cut_transfer(12'h018, 32'h0, 32'h0, 0.7 + 1.3 * step, 1'b0);
    end
    read_check(12'h000, ID_VALUE);
  endtask

  // Transfers presented while fab_rst_n is low end with ERROR and change
  // nothing. Those accepted once it has risen are served.
  task automatic test_transfers_in_fabric_reset();
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] expected;
    int          refused = 0;
    int          served = 0;
    int          held = 0;

    for (int trial = 0; trial < 30; trial++) begin
      old_value = $urandom() & 32'hFFFF;
      do value = $urandom() & 32'hFFFF; while (value == old_value);
      write_check(12'h024, old_value);
      read_check(12'h024, old_value);
      @(posedge fab_clk);
      #0.3;
      fab_rst_n = 1'b0;
      repeat (2) @(posedge fab_clk);
      fork
        begin
          transfers.push_back(make(12'h024, 1'b1, value));
          transfers.push_back(make(12'h000, 1'b0, 32'h0));
          transfers.push_back(make(12'h024, 1'b0, 32'h0));
          transfers.push_back(make(12'h02C, 1'b0, 32'h0));
          run_program();
        end
        begin
          repeat (trial < 24 ? 2 + trial : 40) @(posedge fab_clk);
          #(0.3 + 0.5 * (trial % 7));
          fab_rst_n = 1'b1;
        end
      join
      expected = (results[0].response == RESPONSE_OKAY) ? value : old_value;
      for (int i = 0; i < 4; i++) begin
        if (results[i].in_reset) begin
          refused++;
          check(results[i].response == RESPONSE_ERROR,
                $sformatf("transfer %0d presented in fabric reset ended OKAY (trial %0d)", i, trial));
        end else begin
          served++;
          if (results[i].in_release) held++;
          check(results[i].response == RESPONSE_OKAY,
                $sformatf("transfer %0d accepted after fab_rst_n rose ended with ERROR (trial %0d)", i, trial));
        end
      end
      if (!results[1].in_reset) check(results[1].rdata == ID_VALUE, "ID read after fab_rst_n rose");
      if (!results[2].in_reset) check(results[2].rdata == expected, "HOLD_LIMIT read after fab_rst_n rose");
      if (!results[3].in_reset) check(results[3].rdata == config_value[3], "NAK_WINDOW read after fab_rst_n rose");
      repeat (3) @(posedge fab_clk);
      read_check(12'h024, expected);
    end
    $display("transfers around a fabric reset: %0d presented in reset, %0d after it, %0d of them at the first edge",
             refused, served, held);
    check(refused > 0 && held > 0, "the release never fell among the transfers");
    write_check(12'h024, config_value[1]);
  endtask

  initial begin
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    check(ahb_hreadyout && !ahb_hresp, "slave idle in reset");
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    wait_core_ready();

    test_registers();
    test_errors();
    test_pipeline();
    test_core_reset();
    test_fabric_reset();
    test_transfers_in_fabric_reset();
    test_cut_writes();
    read_check(12'h000, ID_VALUE);

    $display("wait states of an OKAY transfer: %0d to %0d fabric cycles", min_wait, max_wait);
    check(monitor_violations == 0, "crossing monitor");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
