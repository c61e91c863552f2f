module rsm_config_axil (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        cfg_core_reset_n,

  // AXI4-Lite pins
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [19:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [19:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // crossing to the core side
  output logic        request,
  output logic        request_write,
  output logic [17:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_done
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t     state;
  logic       core_down;
  logic       acknowledge_sync;
  logic       core_up;
  logic       core_seen_down;
  logic       core_ready;
  logic [1:0] quiet;
  logic       can_take;
  logic       write_ready;
  logic       read_ready;
  logic       write_valid;
  logic       read_valid;
  logic       response_taken;
  logic       unused_address;

  assign unused_address = ^{axil_awaddr[1:0], axil_araddr[1:0]};

  // synchronizers
  rsm_sync u_acknowledge_sync (
    .clk     (cfg_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  rsm_sync u_core_up_sync (
    .clk     (cfg_clk),
    .data_in (core_done),
    .data_out(core_up)
  );

  // core reset, registered once
  // cfg_core_reset_n falls with core_rst_n at any moment of a cfg_clk cycle.
  // This flop alone samples it, so that every decision below and the ready
  // pins see the same value: a transfer is either refused at the pins and
  // dropped, or taken and answered from WAIT_CORE. The ready pins fall at the
  // first or second rising edge of cfg_clk after the assertion.
  always_ff @(posedge cfg_clk) begin
    core_down <= ~cfg_core_reset_n;
  end

  // core readiness
  // cleared while the core reset is seen and set again only after the
  // reset-done flag has been seen low and then high, because the flag
  // arrives here later than the reset itself
  always_ff @(posedge cfg_clk) begin
    if (core_down) begin
      core_seen_down <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!core_up) begin
        core_seen_down <= 1'b1;
      end
      if (core_seen_down && core_up) begin
        core_ready <= 1'b1;
      end
    end
  end

  // request spacing
  // a request is raised only after four low cycles and with the acknowledge
  // seen low. after a configuration reset the core side may still be serving
  // the dropped access, and the low period makes sure that it sees the
  // request fall and drops that answer
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      quiet <= '0;
    end else if (request) begin
      quiet <= '0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  assign can_take = (state == IDLE) & core_ready & ~acknowledge_sync & (quiet == 2'd3);

  // transaction state
  assign response_taken = (axil_bvalid & axil_bready) | (axil_rvalid & axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;

      case (state)
        IDLE: begin
          if (can_take && axil_awvalid && axil_wvalid) begin
            state <= TAKE_WRITE;
            write_ready <= 1'b1;
          end else if (can_take && axil_arvalid) begin
            state <= TAKE_READ;
            read_ready <= 1'b1;
          end
        end

        // the ready pins are also gated by core_down, which can rise after
        // the ready flop has risen. the access counts only when the pins
        // were high, otherwise the master still offers it. a transfer taken
        // while core_down is low goes on to WAIT_CORE, which answers SLVERR
        // once core_ready has fallen, or the core's answer if it came first
        TAKE_WRITE: begin
          if (core_down) begin
            state <= IDLE;
          end else if (axil_wstrb != 4'hF) begin
            state <= RESPOND;
            write_valid <= 1'b1;
          end else begin
            state <= WAIT_CORE;
            request <= 1'b1;
          end
        end

        TAKE_READ: begin
          if (core_down) begin
            state <= IDLE;
          end else begin
            state <= WAIT_CORE;
            request <= 1'b1;
          end
        end

        WAIT_CORE: begin
          if (acknowledge_sync || !core_ready) begin
            state <= RESPOND;
            request <= 1'b0;
            write_valid <= request_write;
            read_valid <= ~request_write;
          end
        end

        RESPOND: begin
          if (response_taken) begin
            state <= IDLE;
            write_valid <= 1'b0;
            read_valid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address and data, held while the request is up
  always_ff @(posedge cfg_clk) begin
    if (state == TAKE_WRITE) begin
      request_write <= 1'b1;
      request_address <= axil_awaddr[19:2];
      request_data <= axil_wdata;
    end else if (state == TAKE_READ) begin
      request_write <= 1'b0;
      request_address <= axil_araddr[19:2];
    end
  end

  // response
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      axil_bresp <= OKAY;
      axil_rresp <= OKAY;
    end else if (state == TAKE_WRITE) begin
      axil_bresp <= axil_wstrb == 4'hF ? OKAY : SLVERR;
    end else if (state == WAIT_CORE) begin
      if (acknowledge_sync && !response_error) begin
        axil_bresp <= OKAY;
        axil_rresp <= OKAY;
      end else begin
        axil_bresp <= SLVERR;
        axil_rresp <= SLVERR;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == WAIT_CORE) begin
      if (acknowledge_sync && !response_error) begin
        axil_rdata <= response_data;
      end else begin
        axil_rdata <= '0;
      end
    end
  end

  // pins
  // the configuration reset resets this whole block with the port, so its
  // gate at the pins only holds them low at once; the interface lets the
  // dropped transaction's access stand or not (Interface, Resets)
  assign axil_awready = write_ready & cfg_reset_n & ~core_down;
  assign axil_wready = write_ready & cfg_reset_n & ~core_down;
  assign axil_arready = read_ready & cfg_reset_n & ~core_down;
  assign axil_bvalid = write_valid & cfg_reset_n;
  assign axil_rvalid = read_valid & cfg_reset_n;

endmodule
