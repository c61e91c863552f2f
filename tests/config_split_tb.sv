`timescale 1ns / 1ps

module config_split_tb;

  `include "config_split_list.svh"

  localparam real CFG_PERIOD = 2.5;
  localparam real CORE_PERIOD = 1.25;
  localparam real CORE_PHASE = 0.3;
  localparam real OUTPUT_DELAY = 0.2;
  localparam real SETUP_WINDOW = 0.4;
  localparam int SERVE_LIMIT = 200;
  localparam int TAKE_LIMIT = 200;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int CORE_DONE_CYCLES = 8;
  localparam int SERVE_CYCLES = 3;
  localparam int EXHAUSTIVE_BITS = 12;
  localparam int SAMPLED_CASES = 1024;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // host pins, in the order of SPLIT_PIN_MASK
  localparam int AWREADY = 0;
  localparam int WREADY = 1;
  localparam int BVALID = 2;
  localparam int ARREADY = 3;
  localparam int RVALID = 4;

  localparam int WRITE_FULL = 0;
  localparam int WRITE_PARTIAL = 1;
  localparam int READ = 2;
  localparam int REFERENCE = 0;
  localparam int EDGE_ENDS_TAKE = 1;
  localparam int EDGE_STARTS_TAKE = 2;

  localparam logic [19:0] FIRST_ADDRESS = 20'h01230;
  localparam logic [19:0] NEXT_ADDRESS = 20'h00458;
  localparam logic [31:0] WRITE_DATA = 32'h6c3a_91e5;

  logic        cfg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_reset_n;
  logic        cfg_core_reset_n;
  logic        core_reset_n;
  logic        core_done;

  logic        axil_awvalid;
  logic        axil_awready;
  logic [19:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [19:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic        request;
  logic        request_write;
  logic [17:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  logic [SPLIT_COUNT-1:0] split_d;
  logic [SPLIT_COUNT-1:0] split_q;
  logic [SPLIT_COUNT-1:0] split_value;
  logic                   split_forced;
  logic [4:0]             pin_value;
  logic                   pin_forced;

  rsm_config_axil dut (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .cfg_core_reset_n(cfg_core_reset_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_done       (core_done),
    .split_d         (split_d),
    .split_q         (split_q)
  );

  // clocks
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  initial begin
    #(CORE_PHASE);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // the flops that take cfg_core_reset_n are held here, so that at the split
  // edge each can be given the value it would take with the reset seen or not
  always @(posedge cfg_clk) begin
    split_q <= split_forced ? split_value : split_d;
  end

  function automatic logic [31:0] register_value(input logic [17:0] address);
    return {14'h2d1b, address} ^ 32'h0f0f_0000;
  endfunction

  // case record
  int    case_failures;
  string case_message;
  int    core_first_accesses;
  int    core_next_accesses;
  int    core_other_accesses;
  logic  core_write_wrong;

  task automatic fail(input string message);
    case_failures++;
    if (case_failures == 1) begin
      case_message = message;
    end
  endtask

  // register master
  logic request_stage1;
  logic request_stage2;
  int   serve_count;

  always @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_stage1 <= 1'b0;
      request_stage2 <= 1'b0;
      acknowledge <= 1'b0;
      serve_count <= 0;
    end else begin
      request_stage1 <= request;
      request_stage2 <= request_stage1;
      if (!acknowledge && request_stage2) begin
        if (serve_count == SERVE_CYCLES) begin
          acknowledge <= 1'b1;
          response_data <= request_write ? 32'h0 : register_value(request_address);
          response_error <= 1'b0;
          serve_count <= 0;
          if (request_address == FIRST_ADDRESS[19:2]) begin
            core_first_accesses++;
          end else if (request_address == NEXT_ADDRESS[19:2]) begin
            core_next_accesses++;
          end else begin
            core_other_accesses++;
          end
          if (request_write && request_data !== WRITE_DATA) begin
            core_write_wrong = 1'b1;
          end
        end else begin
          serve_count <= serve_count + 1;
        end
      end else if (acknowledge && !request_stage2) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // host
  // valid is held until the transfer counts, across the core reset as well
  logic        write_address_taken;
  logic        write_data_taken;
  int          writes_counted;
  int          writes_answered;
  int          reads_counted;
  int          reads_answered;
  logic [19:0] read_address_counted;
  logic [1:0]  last_response;
  logic        reset_window;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic        seen_arready;
  logic        seen_rvalid;

  always @(posedge cfg_clk) begin
    seen_awready = pin_forced && SPLIT_PIN_MASK[AWREADY] ? pin_value[AWREADY] : axil_awready;
    seen_wready = pin_forced && SPLIT_PIN_MASK[WREADY] ? pin_value[WREADY] : axil_wready;
    seen_bvalid = pin_forced && SPLIT_PIN_MASK[BVALID] ? pin_value[BVALID] : axil_bvalid;
    seen_arready = pin_forced && SPLIT_PIN_MASK[ARREADY] ? pin_value[ARREADY] : axil_arready;
    seen_rvalid = pin_forced && SPLIT_PIN_MASK[RVALID] ? pin_value[RVALID] : axil_rvalid;

    // address and data
    if (axil_awvalid && axil_wvalid && (seen_awready !== seen_wready)) begin
      fail("write address and data taken apart");
    end
    if (reset_window && ((axil_awvalid && seen_awready) || (axil_wvalid && seen_wready)
                         || (axil_arvalid && seen_arready))) begin
      fail("transfer taken during the core reset");
    end
    if (axil_awvalid && seen_awready) begin
      write_address_taken = 1'b1;
      axil_awvalid <= #(OUTPUT_DELAY) 1'b0;
    end
    if (axil_wvalid && seen_wready) begin
      write_data_taken = 1'b1;
      axil_wvalid <= #(OUTPUT_DELAY) 1'b0;
    end
    if (write_address_taken && write_data_taken) begin
      writes_counted++;
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
    end
    if (axil_arvalid && seen_arready) begin
      reads_counted++;
      read_address_counted = axil_araddr;
      axil_arvalid <= #(OUTPUT_DELAY) 1'b0;
    end

    // responses
    if (seen_bvalid && axil_bready) begin
      if (writes_answered >= writes_counted) begin
        fail("write response without a counted write");
      end else begin
        writes_answered++;
        last_response = axil_bresp;
      end
    end
    if (seen_rvalid && axil_rready) begin
      if (reads_answered >= reads_counted) begin
        fail("read response without a counted read");
      end else begin
        reads_answered++;
        last_response = axil_rresp;
        if (axil_rresp === OKAY && axil_rdata !== register_value(read_address_counted[19:2])) begin
          fail("read data differs from the register");
        end
        if (axil_rresp === SLVERR && axil_rdata !== 32'h0) begin
          fail("read data not zero with SLVERR");
        end
        if (axil_rresp !== OKAY && axil_rresp !== SLVERR) begin
          fail("unknown read response");
        end
      end
    end
  end

  task automatic offer_write(input logic [19:0] address, input logic [3:0] strobe);
    @(posedge cfg_clk);
    #(OUTPUT_DELAY);
    axil_awaddr = address;
    axil_wdata = WRITE_DATA;
    axil_wstrb = strobe;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
  endtask

  task automatic offer_read(input logic [19:0] address);
    @(posedge cfg_clk);
    #(OUTPUT_DELAY);
    axil_araddr = address;
    axil_arvalid = 1'b1;
  endtask

  // both domains reset, then released as their synchronizers would
  task automatic reset_all();
    #(OUTPUT_DELAY);
    cfg_reset_n = 1'b0;
    cfg_core_reset_n = 1'b0;
    core_reset_n = 1'b0;
    core_done = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    split_forced = 1'b0;
    pin_forced = 1'b0;
    reset_window = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #0.05;
    cfg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #0.05;
    cfg_core_reset_n = 1'b1;
    repeat (CORE_DONE_CYCLES) @(posedge core_clk);
    core_done = 1'b1;

    case_failures = 0;
    case_message = "";
    core_first_accesses = 0;
    core_next_accesses = 0;
    core_other_accesses = 0;
    core_write_wrong = 1'b0;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    writes_counted = 0;
    writes_answered = 0;
    reads_counted = 0;
    reads_answered = 0;
    last_response = OKAY;
  endtask

  function automatic logic [4:0] case_pins(input int kind);
    return SPLIT_PIN_MASK & (kind == READ ? 5'b11000 : 5'b00111);
  endfunction

  function automatic int pin_count(input int kind);
    logic [4:0] pins;
    pins = case_pins(kind);
    return pins[0] + pins[1] + pins[2] + pins[3] + pins[4];
  endfunction

  function automatic string pin_name(input int pin);
    case (pin)
      AWREADY: return "awready";
      WREADY: return "wready";
      BVALID: return "bvalid";
      ARREADY: return "arready";
      default: return "rvalid";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      WRITE_FULL: return "write 1111";
      WRITE_PARTIAL: return "write 0011";
      default: return "read";
    endcase
  endfunction

  function automatic string group_name(input int group);
    case (group)
      REFERENCE: return "no reset";
      EDGE_ENDS_TAKE: return "edge ending take";
      default: return "edge starting take";
    endcase
  endfunction

  // bit i of a combination below SPLIT_COUNT is 1 when flop i saw the reset,
  // and the bits above it are the host's samples of the case's pins in order
  function automatic string seen_list(input int kind, input logic [63:0] combination);
    string text;
    int    bit_index;
    logic [4:0] pins;
    text = "";
    for (int i = 0; i < SPLIT_COUNT; i++) begin
      if (combination[i]) begin
        text = {text, " ", split_name(i)};
      end
    end
    pins = case_pins(kind);
    bit_index = SPLIT_COUNT;
    for (int pin = 0; pin < 5; pin++) begin
      if (pins[pin]) begin
        if (combination[bit_index]) begin
          text = {text, " host:", pin_name(pin)};
        end
        bit_index++;
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  function automatic logic [63:0] state_split(input int kind);
    logic [63:0] all;
    all = (64'd1 << (SPLIT_COUNT + pin_count(kind))) - 64'd1;
    return {{(64 - SPLIT_COUNT){1'b0}}, SPLIT_STATE_MASK} & all;
  endfunction

  function automatic string case_tag(input int kind, input logic [63:0] combination);
    logic [63:0] all;
    all = (64'd1 << (SPLIT_COUNT + pin_count(kind))) - 64'd1;
    if (combination == all) begin
      return " [all saw the reset]";
    end else if (combination == 64'd0) begin
      return " [none saw the reset]";
    end else if (combination == state_split(kind)) begin
      return " [state saw the reset, the rest did not]";
    end else if (combination == (all & ~state_split(kind))) begin
      return " [state did not see the reset, the rest did]";
    end
    return "";
  endfunction

  // reset falling in the setup window
  task automatic split_edge(input int kind, input logic [63:0] combination);
    logic [SPLIT_COUNT-1:0] next_held;
    logic [SPLIT_COUNT-1:0] next_reset;
    logic [4:0] pins_held;
    logic [4:0] pins_reset;
    logic [4:0] pins;
    int         bit_index;

    next_held = split_d;
    pins_held = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready};
    cfg_core_reset_n = 1'b0;
    #0.01;
    next_reset = split_d;
    pins_reset = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready};

    for (int i = 0; i < SPLIT_COUNT; i++) begin
      split_value[i] = combination[i] ? next_reset[i] : next_held[i];
    end
    pins = case_pins(kind);
    pin_value = pins_held;
    bit_index = SPLIT_COUNT;
    for (int pin = 0; pin < 5; pin++) begin
      if (pins[pin]) begin
        pin_value[pin] = combination[bit_index] ? pins_reset[pin] : pins_held[pin];
        bit_index++;
      end
    end
    split_forced = 1'b1;
    pin_forced = 1'b1;
    core_reset_n = 1'b0;
    core_done = 1'b0;

    @(posedge cfg_clk);
    #0.1;
    split_forced = 1'b0;
    pin_forced = 1'b0;

    // the pins may still take a transfer at the next edge, from a decision
    // made before the reset was registered
    @(posedge cfg_clk);
    #0.1;
    reset_window = 1'b1;
  endtask

  function automatic logic case_pins_high(input int kind);
    return kind == READ ? axil_arready : (axil_awready | axil_wready);
  endfunction

  int take_edges [3];
  int cases_run;
  int cases_failed;
  int group_run;
  int group_failed;

  task automatic run_case(input int kind, input int group, input logic [63:0] combination);
    int    edges;
    int    cycles;
    logic  first_counted;
    logic  first_done;
    logic  next_offered;
    logic  next_done;
    string outcome;
    string verdict;
    logic  taken_before_reset;

    reset_all();

    // the first transaction, up to the split edge
    if (kind == READ) begin
      offer_read(FIRST_ADDRESS);
    end else begin
      offer_write(FIRST_ADDRESS, kind == WRITE_FULL ? 4'b1111 : 4'b0011);
    end
    edges = 0;
    if (group == EDGE_STARTS_TAKE) begin
      repeat (take_edges[kind] - 1) @(posedge cfg_clk);
      #(CFG_PERIOD - SETUP_WINDOW);
      if (case_pins_high(kind)) begin
        fail("ready already high before the edge starting take");
      end
    end else begin
      do begin
        @(posedge cfg_clk);
        #(CFG_PERIOD - SETUP_WINDOW);
        edges++;
      end while (!case_pins_high(kind) && edges < TAKE_LIMIT);
      if (!case_pins_high(kind)) begin
        fail("setup: the slave never raised ready for the first transaction");
      end
      if (group == REFERENCE) begin
        take_edges[kind] = edges;
      end
    end

    if (group != REFERENCE) begin
      split_edge(kind, combination);
      taken_before_reset = kind == READ ? reads_counted != 0 : writes_counted != 0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      core_reset_n = 1'b1;
      fork
        begin
          repeat (2) @(posedge cfg_clk);
          #0.05;
          cfg_core_reset_n = 1'b1;
        end
        begin
          repeat (CORE_DONE_CYCLES) @(posedge core_clk);
          core_done = 1'b1;
          reset_window = 1'b0;
        end
      join_none
    end

    // the first transaction answered once, then the next one served
    first_counted = 1'b0;
    first_done = 1'b0;
    next_offered = 1'b0;
    next_done = 1'b0;
    for (cycles = 0; cycles < SERVE_LIMIT && !next_done; cycles++) begin
      @(posedge cfg_clk);
      #(OUTPUT_DELAY + 0.1);
      if (kind == READ) begin
        first_counted = reads_counted >= 1;
        first_done = reads_answered >= 1;
        next_done = reads_answered >= 2;
      end else begin
        first_counted = writes_counted >= 1;
        first_done = writes_answered >= 1;
        next_done = reads_answered >= 1;
      end
      if (first_done && !next_offered) begin
        outcome = last_response === OKAY ? "OKAY" : "SLVERR";
        if (group != REFERENCE && !taken_before_reset) begin
          outcome = {"not taken, served after the reset, ", outcome};
        end
        offer_read(NEXT_ADDRESS);
        next_offered = 1'b1;
      end
    end
    wait (!reset_window);
    repeat (20) @(posedge cfg_clk);

    // checks at the end
    if (!first_counted) begin
      fail("first transaction never taken after the reset");
    end else if (!first_done) begin
      fail("first transaction taken and never answered");
    end else if (!next_done) begin
      fail("next transaction after the reset not served");
    end
    if (core_first_accesses > (kind == WRITE_PARTIAL ? 0 : 1)) begin
      fail($sformatf("first transaction reached the register bus %0d times", core_first_accesses));
    end
    if (core_next_accesses > 1) begin
      fail($sformatf("next transaction reached the register bus %0d times", core_next_accesses));
    end
    if (core_other_accesses != 0) begin
      fail("register access to an address never offered");
    end
    if (core_write_wrong) begin
      fail("register write with data never offered");
    end
    if (kind != READ && reads_counted + writes_counted != 2) begin
      fail("transfers counted differ from those offered");
    end
    if (kind == READ && reads_counted != 2) begin
      fail("transfers counted differ from those offered");
    end

    cases_run++;
    group_run++;
    if (case_failures != 0) begin
      cases_failed++;
      group_failed++;
    end
    if (case_failures == 0) begin
      verdict = {"PASS ", outcome};
    end else begin
      verdict = {"FAIL ", case_message};
    end
    if (group == REFERENCE) begin
      $display("config_split: case %0d %s, %s: %s", cases_run, group_name(group), kind_name(kind), verdict);
    end else begin
      $display("config_split: case %0d %s, %s, saw the reset:%s%s: %s", cases_run, group_name(group),
               kind_name(kind), seen_list(kind, combination), case_tag(kind, combination), verdict);
    end
  endtask

  task automatic run_group(input int kind, input int group);
    int          bits;
    logic [63:0] all;
    int          seed;
    logic [63:0] sample;

    group_run = 0;
    group_failed = 0;
    bits = SPLIT_COUNT + pin_count(kind);
    all = (64'd1 << bits) - 64'd1;
    if (bits <= EXHAUSTIVE_BITS) begin
      for (longint combination = 0; combination <= all; combination++) begin
        run_case(kind, group, combination);
      end
    end else begin
      // the four named splits first, then a fixed random sample
      run_case(kind, group, 64'd0);
      run_case(kind, group, all);
      run_case(kind, group, state_split(kind));
      run_case(kind, group, all & ~state_split(kind));
      seed = 7;
      for (int i = 0; i < SAMPLED_CASES; i++) begin
        sample = {$random(seed), $random(seed)};
        run_case(kind, group, sample & all);
      end
    end
    $display("config_split: group %s, %s: %0d cases, %0d failed", group_name(group), kind_name(kind),
             group_run, group_failed);
  endtask

  initial begin
    cases_run = 0;
    cases_failed = 0;
    for (int kind = WRITE_FULL; kind <= READ; kind++) begin
      group_run = 0;
      group_failed = 0;
      run_case(kind, REFERENCE, 64'd0);
      if (case_failures != 0 || take_edges[kind] < 1) begin
        $display("config_split: FAIL, %0d of %0d cases failed, the reference case of %s failed",
                 cases_failed, cases_run, kind_name(kind));
        $fatal(1);
      end
      run_group(kind, EDGE_ENDS_TAKE);
      run_group(kind, EDGE_STARTS_TAKE);
    end
    if (cases_failed != 0) begin
      $display("config_split: FAIL, %0d of %0d cases failed", cases_failed, cases_run);
      $fatal(1);
    end
    $display("config_split: PASS, %0d cases", cases_run);
    $finish;
  end

endmodule
