module frm_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        fab_req,
    output logic [11:2] fab_addr,
    output logic        fab_write,
    output logic [31:0] fab_wdata,
    input  logic        fab_ack,
    input  logic [31:0] fab_rdata,
    input  logic        fab_error,
    input  logic        fab_core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    WAIT,
    REQUEST,
    ERROR,
    HOLD,
    SETTLE
  } state_t;

  state_t state;
  logic   size_error;
  logic   accept;
  logic   captured;
  logic   held;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;

  // address phase
  always_ff @(posedge clk) begin
    if (accept) begin
      fab_addr <= ahb_haddr[11:2];
      fab_write <= ahb_hwrite & (ahb_hsize == 3'd2);
      size_error <= ahb_hsize != 3'd2;
    end
  end

  // data phase, sampled once at its first edge and held from there
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      fab_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == REQUEST) && fab_ack) begin
      ahb_hrdata <= fab_rdata;
    end
  end

  // transfer control
  // The request rises at the fourth edge after the address phase at the
  // earliest. fab_rst_n reaches the state machine two or three edges after
  // it falls, so a reset that came before the write data was sampled ends
  // the transfer before the request, and a value that the master drives in
  // its reset never reaches the core.
  // A transfer accepted in reset is held for two edges, when the
  // synchronised reset shows fab_rst_n as it was at the accepting edge. It
  // then ends with ERROR if that was low and is served otherwise. The two
  // flags live outside the state so that reset never reads an unknown state.
  always_ff @(posedge clk) begin
    captured <= accept & rst;
    held <= captured;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      state <= CAPTURE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (captured) begin
      state <= HOLD;
    end else if (rst) begin
      fab_req <= 1'b0;
      if (held) begin
        state <= ERROR;
        ahb_hresp <= 1'b1;
      end else begin
        // an ERROR response under way still gets its second cycle
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= ahb_hresp & ~ahb_hreadyout;
      end
    end else begin
      case (state)
        CAPTURE: begin
          state <= HOLD;
        end
        HOLD: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (!fab_ack) begin
            if (fab_core_ready) begin
              state <= REQUEST;
              fab_req <= 1'b1;
            end else begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end
        REQUEST: begin
          if (fab_ack) begin
            fab_req <= 1'b0;
            if (fab_error || size_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (!fab_core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
            fab_req <= 1'b0;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        // idle, and the unused codes
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          fab_req <= 1'b0;
        end
      endcase
    end
  end

endmodule
