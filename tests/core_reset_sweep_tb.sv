`timescale 1ns/1ps

module core_reset_sweep_tb;

  // address map
  localparam logic [19:0] CTRL = 20'h00000;
  localparam logic [19:0] STATUS = 20'h00004;
  localparam logic [19:0] TILE0_LANE0_CLASS = 20'h10000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // swept table entry
  // CLASS['A'] of tile 0, lane 0, behind the channel stage. every point
  // writes the old class first, so that the readback shows whether the
  // swept write took effect
  localparam logic [19:0] CLASS_ENTRY = TILE0_LANE0_CLASS + 20'h41 * 20'd4;
  localparam logic [31:0] OLD_CLASS = 32'h0000_000A;
  localparam logic [31:0] NEW_CLASS = 32'h0000_0015;

  // limits
  localparam int OKAY_CYCLES = 3;
  localparam int ACCESS_CYCLES = 400;
  localparam int RESET_CYCLES = 3;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real core_half = 0.625;
  real cfg_half = 1.25;
  real cfg_offset = 0.37;

  // ports
  logic        rec_tready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [19:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [19:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [11:0] scan_out;

  // both response channels are always ready, so that every response is
  // taken in the cycle in which it rises and is counted once
  rsm_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rec_tvalid  (1'b0),
    .rec_tready  (rec_tready),
    .rec_tdata   (64'h0),
    .rec_tkeep   (8'h00),
    .rec_tlast   (1'b0),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b1),
    .rpt_data    (rpt_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (1'b1),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (1'b1),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  initial begin
    real period;
    void'($value$plusargs("cfg_offset_ns=%f", cfg_offset));
    if ($value$plusargs("core_period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
  end

  initial begin
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(cfg_offset);
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  // edge and rise times
  // a valid output rises after the flops at a cfg_clk edge, so the edge
  // count taken at its rise includes that edge
  realtime core_edge = 0.0;
  realtime cfg_edge = 0.0;
  int cfg_edges = 0;
  realtime response_rise = -1.0;
  int response_edges = 0;
  realtime ready_rise = -1.0;

  always @(posedge core_clk) core_edge = $realtime;

  always @(posedge cfg_clk) begin
    cfg_edge = $realtime;
    cfg_edges++;
  end

  always @(posedge axil_bvalid or posedge axil_rvalid) begin
    response_rise = $realtime;
    response_edges = cfg_edges;
  end

  always @(posedge rec_tready) ready_rise = $realtime;

  // errors
  int errors = 0;
  string case_name = "status";
  string point_name = "setup";

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s %s: %s", $realtime, case_name, point_name, message);
  endfunction

  // AXI4-Lite master
  // inputs change at the falling edge of cfg_clk and outputs are read at the
  // rising edge, because an input changed at the rising edge races the flops
  task automatic offer(input bit write, input logic [19:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    if (write) begin
      axil_awvalid = 1'b1;
      axil_awaddr = address;
      axil_wvalid = 1'b1;
      axil_wdata = data;
      axil_wstrb = 4'hF;
    end else begin
      axil_arvalid = 1'b1;
      axil_araddr = address;
    end
  endtask

  function automatic bit address_taken();
    return (axil_awvalid && axil_awready && axil_wvalid && axil_wready) || (axil_arvalid && axil_arready);
  endfunction

  task automatic withdraw();
    @(negedge cfg_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
  endtask

  task automatic wait_taken(output bit taken);
    taken = 1'b0;
    for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
      @(posedge cfg_clk);
      if (address_taken()) begin
        taken = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_response(output bit answered, output logic [1:0] response, output logic [31:0] data);
    answered = 1'b0;
    response = 2'bxx;
    data = 'x;
    for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
      @(posedge cfg_clk);
      if (axil_bvalid) begin
        answered = 1'b1;
        response = axil_bresp;
        return;
      end
      if (axil_rvalid) begin
        answered = 1'b1;
        response = axil_rresp;
        data = axil_rdata;
        return;
      end
    end
  endtask

  // an access outside the sweep, which must be answered OKAY
  task automatic access(input bit write, input logic [19:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output realtime taken_at, output realtime answered_at);
    bit taken;
    bit answered;
    logic [1:0] response;
    offer(write, address, data);
    wait_taken(taken);
    taken_at = $realtime;
    withdraw();
    if (!taken) begin
      fail($sformatf("access to %05h not taken in %0d cycles", address, ACCESS_CYCLES));
      return;
    end
    wait_response(answered, response, read_data);
    answered_at = response_rise;
    if (!answered || response != OKAY) begin
      fail($sformatf("access to %05h answers %s", address, answered ? $sformatf("%b", response) : "nothing"));
    end
  endtask

  // sweep settings
  // offsets end in 3 ps, so that no assertion meets a clock edge at the
  // phases that the runner uses, where the event order would decide
  real first_offset = 0.013;
  real offset_step = 0.05;
  real last_offset = -1.0;
  int points;
  bit write_case;
  logic [19:0] swept_address;
  logic [31:0] swept_data;

  // one point
  // the core reset falls at the offset after the address handshake of the
  // swept transaction, and the next transaction is offered at the first
  // falling edge of cfg_clk after the reset ends
  task automatic sweep_point(input real offset);
    logic [31:0] previous;
    logic [31:0] ignored;
    realtime ignored_time;
    realtime taken_at;
    realtime asserted_at = 0.0;
    int asserted_edges = 0;
    int rise_edges = 0;
    real assert_cfg_phase = 0.0;
    real assert_core_phase = 0.0;
    bit released = 1'b0;
    bit taken;
    int responses = 0;
    logic [1:0] response = 2'bxx;
    logic [31:0] data = 'x;
    bit wrong_channel = 1'b0;
    realtime rise = -1.0;
    bit next_offered = 1'b0;
    bit next_taken = 1'b0;
    bit next_answered = 1'b0;
    logic [1:0] next_response = 2'bxx;
    logic [31:0] next_data = 'x;
    real delay;
    bit caught;
    string response_name;
    string effect = "-";
    logic [19:0] next_address;

    point_name = $sformatf("offset %0.3f ns", offset);

    // block up and idle, register value before the reset
    access(1'b0, write_case ? STATUS : swept_address, 32'h0, previous, ignored_time, ignored_time);
    if (case_name == "class") begin
      access(1'b1, CLASS_ENTRY, OLD_CLASS, ignored, ignored_time, ignored_time);
    end
    repeat (8) @(posedge cfg_clk);

    // swept transaction
    offer(write_case, swept_address, swept_data);
    wait_taken(taken);
    taken_at = $realtime;
    if (!taken) begin
      fail("the swept transaction is not taken");
      return;
    end

    fork
      begin
        #(offset);
        core_rst_n = 1'b0;
        asserted_at = $realtime;
        asserted_edges = cfg_edges;
        assert_cfg_phase = asserted_at - cfg_edge;
        assert_core_phase = asserted_at - core_edge;
        #(RESET_CYCLES * 2.0 * core_half);
        core_rst_n = 1'b1;
        released = 1'b1;
      end
    join_none

    withdraw();

    // responses until the next transaction is answered
    next_address = case_name == "class" ? CLASS_ENTRY : swept_address;
    for (int cycle = 0; cycle < ACCESS_CYCLES && !next_answered; cycle++) begin
      @(posedge cfg_clk);
      if (axil_bvalid || axil_rvalid) begin
        if (next_taken) begin
          next_answered = 1'b1;
          next_response = axil_rvalid ? axil_rresp : 2'bxx;
          next_data = axil_rdata;
        end else begin
          responses++;
          if (responses == 1) begin
            rise = response_rise;
            rise_edges = response_edges;
            wrong_channel = write_case ? !axil_bvalid || axil_rvalid : !axil_rvalid || axil_bvalid;
            response = write_case ? axil_bresp : axil_rresp;
            data = axil_rdata;
          end
        end
      end
      if (next_offered && !next_taken && address_taken()) begin
        next_taken = 1'b1;
      end
      @(negedge cfg_clk);
      if (next_taken) begin
        axil_arvalid = 1'b0;
      end
      if (released && !next_offered) begin
        axil_arvalid = 1'b1;
        axil_araddr = next_address;
        next_offered = 1'b1;
      end
    end
    axil_arvalid = 1'b0;

    // swept transaction
    delay = rise - asserted_at;
    caught = responses == 0 || delay > 0.0;
    if (!released) begin
      fail("the core reset was not released, the point timed out");
    end
    if (asserted_at - taken_at > offset + 0.0005 || asserted_at - taken_at < offset - 0.0005) begin
      fail($sformatf("the core reset fell %0.4f ns after the address handshake", asserted_at - taken_at));
    end
    if (responses != 1) begin
      fail($sformatf("%0d responses to the swept transaction", responses));
    end
    if (responses > 0 && wrong_channel) begin
      fail("the response comes on the wrong channel");
    end
    if (responses > 0 && response != OKAY && response != SLVERR) begin
      fail($sformatf("response code %b", response));
    end
    if (responses > 0 && caught && response == OKAY && delay > OKAY_CYCLES * 2.0 * cfg_half + 0.0005) begin
      fail($sformatf("OKAY rising %0.3f ns after the assertion, later than three cfg_clk cycles", delay));
    end
    if (responses > 0 && !write_case && response == OKAY && data !== previous) begin
      fail($sformatf("OKAY read gives %08h, the register held %08h before the reset", data, previous));
    end
    if (responses > 0 && !write_case && response == SLVERR && data !== 32'h0) begin
      fail($sformatf("SLVERR read gives data %08h", data));
    end

    // next transaction
    if (!next_taken) begin
      fail("the transaction after the reset is not taken");
    end else if (!next_answered || next_response !== OKAY) begin
      fail($sformatf("the read after the reset answers %s", next_answered ? $sformatf("%b", next_response) : "nothing"));
    end else begin
      case (case_name)
        "status": begin
          if (next_data !== previous) begin
            fail($sformatf("STATUS reads %08h after the reset and %08h before it", next_data, previous));
          end
        end
        "ctrl": begin
          if (next_data !== 32'h0) begin
            fail($sformatf("CTRL reads %08h after the core reset", next_data));
          end
          effect = ready_rise > taken_at && ready_rise < asserted_at ? "seen" : "unseen";
        end
        "class": begin
          if (next_data === NEW_CLASS) begin
            effect = "new";
          end else if (next_data === OLD_CLASS) begin
            effect = "old";
          end else begin
            effect = "other";
            fail($sformatf("CLASS reads %08h, neither the old %08h nor the new %08h", next_data, OLD_CLASS, NEW_CLASS));
          end
          if (responses > 0 && response == OKAY && effect != "new") begin
            fail($sformatf("OKAY CLASS write reads back %08h", next_data));
          end
        end
        default: begin
        end
      endcase
    end

    if (responses == 0) begin
      response_name = "none";
    end else if (response == OKAY) begin
      response_name = "OKAY";
    end else if (response == SLVERR) begin
      response_name = "SLVERR";
    end else begin
      response_name = "other";
    end
    $display("point %s %0.3f %0.3f %0.3f %s %s %s %s %s %0d %s",
             case_name, offset, assert_cfg_phase, assert_core_phase, response_name,
             responses == 0 ? "-" : $sformatf("%0.3f", delay),
             responses == 0 ? "-" : $sformatf("%0d", rise_edges - asserted_edges),
             responses == 0 || write_case ? "-" : $sformatf("%08h", data),
             effect, responses, caught ? "caught" : "before");
  endtask

  initial begin
    logic [31:0] ignored;
    realtime taken_at;
    realtime answered_at;

    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "core_reset_sweep: FAIL, no +case=status|ctrl|class");
    end
    void'($value$plusargs("first_ns=%f", first_offset));
    void'($value$plusargs("step_ns=%f", offset_step));
    void'($value$plusargs("last_ns=%f", last_offset));
    case (case_name)
      "status": begin
        write_case = 1'b0;
        swept_address = STATUS;
        swept_data = 32'h0;
      end
      "ctrl": begin
        write_case = 1'b1;
        swept_address = CTRL;
        swept_data = 32'h1;
      end
      "class": begin
        write_case = 1'b1;
        swept_address = CLASS_ENTRY;
        swept_data = NEW_CLASS;
      end
      default: begin
        $fatal(1, "core_reset_sweep: FAIL, unknown case %s", case_name);
      end
    endcase

    // clock periods as set, since a simulator that rounds delays to whole
    // units would sweep other offsets than it prints
    @(posedge core_clk);
    taken_at = $realtime;
    @(posedge core_clk);
    if ($realtime - taken_at > 2.0 * core_half + 0.0005 || $realtime - taken_at < 2.0 * core_half - 0.0005) begin
      fail($sformatf("core_clk period %0.4f ns", $realtime - taken_at));
    end
    @(posedge cfg_clk);
    taken_at = $realtime;
    @(posedge cfg_clk);
    if ($realtime - taken_at > 2.0 * cfg_half + 0.0005 || $realtime - taken_at < 2.0 * cfg_half - 0.0005) begin
      fail($sformatf("cfg_clk period %0.4f ns", $realtime - taken_at));
    end

    // both resets from power-up
    repeat (16) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // the swept transaction once without a reset
    if (case_name == "class") begin
      access(1'b1, CLASS_ENTRY, OLD_CLASS, ignored, taken_at, answered_at);
    end
    access(write_case, swept_address, swept_data, ignored, taken_at, answered_at);
    $display("reference %s %0.3f", case_name, answered_at - taken_at);
    if (case_name == "ctrl") begin
      access(1'b1, CTRL, 32'h0, ignored, taken_at, answered_at);
    end

    // by default up to one cfg_clk cycle past the response without a reset
    if (last_offset < 0.0) begin
      last_offset = answered_at - taken_at + 2.0 * cfg_half;
    end
    points = int'($floor((last_offset - first_offset) / offset_step + 0.001)) + 1;
    $display("sweep %s %0d", case_name, points);

    for (int point = 0; point < points; point++) begin
      sweep_point(first_offset + point * offset_step);
    end

    if (errors == 0) begin
      $display("core_reset_sweep: PASS, %s, %0d points", case_name, points);
    end else begin
      $display("core_reset_sweep: FAIL, %s, %0d errors", case_name, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000.0);
    $display("core_reset_sweep: FAIL, %s, the run passed 1 ms", case_name);
    $finish;
  end

endmodule
