module rsm_tb;

  // address map
  localparam logic [19:0] CTRL = 20'h00000;
  localparam logic [19:0] STATUS = 20'h00004;
  localparam logic [19:0] RECORDS = 20'h00008;
  localparam logic [19:0] REPORTER = 20'h08000;
  localparam logic [19:0] QUEUE_LEVELS = 20'h08040;
  localparam logic [19:0] BROADCAST = 20'h80000;
  localparam logic [19:0] LANE_EN = 20'h0F000;
  localparam logic [19:0] LANE_IDLE = 20'h0F004;
  localparam logic [19:0] CLASS_TABLE = 20'h00000;
  localparam logic [19:0] POINTER_TABLE = 20'h00800;
  localparam logic [19:0] LIST_TABLE = 20'h01000;
  localparam logic [19:0] NEXT_TABLE = 20'h02000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // case file codes
  localparam logic [3:0] FLAG_HOLD = 4'h1;
  localparam logic [3:0] FLAG_MARK = 4'h2;
  localparam logic [3:0] FLAG_END = 4'hF;
  localparam logic [3:0] KIND_MATCH = 4'h1;
  localparam logic [3:0] KIND_END = 4'h2;

  localparam int MAX_BEATS = 20480;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_EXPECT = 65536;
  localparam int MAX_NUMBERS = 4096;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real core_half = 0.625;
  real cfg_half = 1.25;
  real cfg_offset = 0.37;

  // ports
  logic        rec_tvalid = 1'b0;
  logic        rec_tready;
  logic [63:0] rec_tdata = '0;
  logic [7:0]  rec_tkeep = '0;
  logic        rec_tlast = 1'b0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [19:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [19:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic [11:0] scan_out;

  rsm_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tkeep   (rec_tkeep),
    .rec_tlast   (rec_tlast),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr (axil_awaddr),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_bresp  (axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr (axil_araddr),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_half = period / 2.0;
    end
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(cfg_offset);
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  // drive points
  // Every input changes at the falling edge of its clock, and outputs are
  // read at the rising edge. An input changed at the rising edge races the
  // flops that sample it, in Verilator with timing as in a zero-delay netlist
  // run. A task that is already at a drive point drives at once, so that
  // back-to-back accesses and records lose no cycle.
  realtime core_drive_time = -1.0;
  realtime cfg_drive_time = -1.0;

  task automatic core_drive_point();
    if ($realtime != core_drive_time) begin
      @(negedge core_clk);
      core_drive_time = $realtime;
    end
  endtask

  task automatic cfg_drive_point();
    if ($realtime != cfg_drive_time) begin
      @(negedge cfg_clk);
      cfg_drive_time = $realtime;
    end
  endtask

  // errors
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  // a fault in the bulk records can repeat a million times, so only the first errors are shown
  function automatic void fail(input string message);
    errors++;
    if (errors <= 1000) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end else if (errors == 1001) begin
      $display("further errors are counted and not shown");
    end
  endfunction

  // random numbers that do not depend on the simulator's seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // cases
  logic [79:0] beat_memory [0:MAX_BEATS-1];
  logic [15:0] expect_memory [0:MAX_EXPECT-1];
  logic [63:0] rules_memory [0:8191];
  logic [15:0] stall_memory [0:MAX_RECORDS-1];
  int record_first_beat [0:MAX_RECORDS];
  int record_bytes [0:MAX_RECORDS-1];
  int record_of_beat [0:MAX_BEATS-1];
  int expect_start [0:3*MAX_RECORDS-1];
  int record_total = 0;
  int beat_total = 0;

  task automatic load_case(input string name);
    int beat;
    int position;
    $readmemh({"tests/cases/rec_", name, ".hex"}, beat_memory);
    $readmemh({"tests/cases/exp_", name, ".hex"}, expect_memory);
    record_total = 0;
    beat = 0;
    while (beat_memory[beat][79:76] != FLAG_END) begin
      if (beat == 0 || beat_memory[beat-1][72]) begin
        record_first_beat[record_total] = beat;
        record_total++;
      end
      record_of_beat[beat] = record_total - 1;
      beat++;
      if (beat >= MAX_BEATS) begin
        $fatal(1, "case %s has no end beat", name);
      end
    end
    beat_total = beat;
    record_first_beat[record_total] = beat;
    for (int record = 0; record < record_total; record++) begin
      record_bytes[record] = 0;
      for (int index = record_first_beat[record]; index < record_first_beat[record+1]; index++) begin
        record_bytes[record] += $countones(beat_memory[index][71:64]);
      end
    end
    position = 0;
    for (int record = 0; record < record_total; record++) begin
      for (int mask = 0; mask < 3; mask++) begin
        expect_start[3*record+mask] = position;
        while (expect_memory[position][15:12] == KIND_MATCH) begin
          position++;
        end
        if (expect_memory[position][15:12] != KIND_END) begin
          $fatal(1, "expectations of case %s end early at record %0d", name, record);
        end
        position++;
      end
    end
    $display("case %s: %0d records, %0d beats", name, record_total, beat_total);
  endtask

  // scoreboard, indexed by record number since the last core reset
  localparam int RECORD_FREE = 0;
  localparam int RECORD_OPEN = 1;
  localparam int RECORD_DONE = 2;

  int number_state [0:MAX_NUMBERS-1];
  int number_record [0:MAX_NUMBERS-1];
  int number_mask [0:MAX_NUMBERS-1];
  int number_position [0:MAX_NUMBERS-1];
  int number_tile [0:MAX_NUMBERS-1];
  int number_start_cycle [0:MAX_NUMBERS-1];
  int number_end_cycle [0:MAX_NUMBERS-1];
  int numbers_used = 0;
  int numbers_open = 0;
  int number_base = 0;
  int match_words [0:3];
  int end_words [0:3];
  int lane_mask = 0;

  function automatic void clear_scoreboard();
    for (int number = 0; number < MAX_NUMBERS; number++) begin
      number_state[number] = RECORD_FREE;
    end
    numbers_used = 0;
    numbers_open = 0;
    number_base = 0;
    for (int tile = 0; tile < 4; tile++) begin
      match_words[tile] = 0;
      end_words[tile] = 0;
    end
  endfunction

  function automatic void register_record(input int record, input int cycle);
    if (numbers_used >= MAX_NUMBERS) begin
      fail("too many records since the last core reset for the scoreboard");
      return;
    end
    number_state[numbers_used] = RECORD_OPEN;
    number_record[numbers_used] = record;
    number_mask[numbers_used] = lane_mask;
    number_position[numbers_used] = 0;
    number_tile[numbers_used] = -1;
    number_start_cycle[numbers_used] = cycle;
    number_end_cycle[numbers_used] = 0;
    numbers_used++;
    numbers_open++;
  endfunction

  function automatic logic [15:0] expected_word(input int number);
    int mask = number_mask[number];
    if (mask == 0) begin
      return {KIND_END, 12'd0};
    end
    return expect_memory[expect_start[3*number_record[number]+mask-1] + number_position[number]];
  endfunction

  function automatic void check_report(input logic [63:0] word, input int cycle);
    logic [1:0] kind = word[63:62];
    int tile = int'(word[61:60]);
    logic [31:0] offset = word[59:28] - 32'(number_base);
    int number = int'(offset);
    logic [11:0] value = word[11:0];
    logic [15:0] wanted;
    if (word[27:12] != 16'h0000) begin
      fail($sformatf("report word %016h has nonzero bits 27:12", word));
    end
    if (kind != 2'b01 && kind != 2'b10) begin
      fail($sformatf("report word %016h has kind %b", word, kind));
      return;
    end
    if (offset >= 32'(numbers_used) || number_state[number] == RECORD_FREE) begin
      fail($sformatf("report word %016h for record %0d, which was never sent", word, word[59:28]));
      return;
    end
    if (number_state[number] == RECORD_DONE) begin
      fail($sformatf("report word %016h for record %0d after its end word", word, word[59:28]));
      return;
    end
    if (number_tile[number] < 0) begin
      number_tile[number] = tile;
    end else if (number_tile[number] != tile) begin
      fail($sformatf("record %0d: word %016h from tile %0d, earlier words from tile %0d",
                     number, word, tile, number_tile[number]));
    end
    wanted = expected_word(number);
    if (kind == 2'b01) begin
      match_words[tile]++;
      if (wanted[15:12] != KIND_MATCH || wanted[11:0] != value) begin
        fail($sformatf("record %0d (case record %0d, lanes %0d): match ID %0d, expected %s %0d",
                       number, number_record[number], number_mask[number], value,
                       wanted[15:12] == KIND_MATCH ? "match ID" : "end word with count", wanted[11:0]));
        return;
      end
      number_position[number]++;
    end else begin
      end_words[tile]++;
      if (wanted[15:12] != KIND_END || wanted[11:0] != value) begin
        fail($sformatf("record %0d (case record %0d, lanes %0d): end word with count %0d, expected %s %0d",
                       number, number_record[number], number_mask[number], value,
                       wanted[15:12] == KIND_MATCH ? "match ID" : "end word with count", wanted[11:0]));
      end
      number_state[number] = RECORD_DONE;
      number_end_cycle[number] = cycle;
      numbers_open--;
    end
  endfunction

  // bulk records, with no lane enabled, are only counted and each must end once
  localparam int BULK_RECORDS = 1 << 20;

  bit bulk = 1'b0;
  int bulk_accepted = 0;
  int bulk_ended = 0;
  bit bulk_seen [0:BULK_RECORDS-1];

  function automatic void check_bulk_report(input logic [63:0] word);
    logic [31:0] number = word[59:28];
    if (word[63:62] != 2'b10 || word[27:0] != 28'd0) begin
      fail($sformatf("report word %016h, expected an end word with count 0", word));
    end else if (number >= 32'(bulk_accepted) || bulk_seen[number]) begin
      fail($sformatf("end word %016h for record %0d, which was never sent or has already ended", word, number));
    end else begin
      bulk_seen[number] = 1'b1;
      end_words[int'(word[61:60])]++;
      bulk_ended++;
    end
  endfunction

  // core-side monitor, report sink and record acceptance
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  int core_cycle = 0;
  int core_resets = 0;
  int core_resets_seen = 0;
  int cfg_resets = 0;
  bit checking = 1'b0;
  bit report_held = 1'b0;
  logic [63:0] report_held_word = '0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int source_beat = 0;
  bit source_discard = 1'b0;
  longint bytes_accepted = 0;
  int beats_accepted = 0;
  int mark_count = 0;
  int mark_cycle [0:15];
  int mark_number [0:15];
  longint mark_bytes [0:15];
  int mark_reports [0:15];
  int report_count = 0;
  int input_blocked_cycles = 0;

  always @(negedge core_rst_n) core_resets++;
  always @(negedge cfg_rst_n) cfg_resets++;

  // Digests of the outputs at every rising edge of their clock: the handshake
  // outputs in every cycle, and the data and response outputs in the cycles
  // where their valid is high (elsewhere a register without a reset may hold
  // a random start value). Two netlists that give the same digests on the same
  // run drive every output in the same cycle with the same value, which is how
  // revision B is shown to add no cycle to the base (make check-revb-latency).
  logic [63:0] core_digest = 64'hcbf29ce484222325;
  logic [63:0] cfg_digest = 64'hcbf29ce484222325;
  function automatic logic [63:0] digest_step(logic [63:0] digest, logic [63:0] word);
    return (digest ^ word) * 64'h00000100000001b3;
  endfunction
  initial forever begin
    @(posedge core_clk);
    core_digest = digest_step(core_digest, {62'h0, rec_tready, rpt_valid});
    if (rpt_valid) begin
      core_digest = digest_step(core_digest, rpt_data);
    end
  end
  initial forever begin
    @(posedge cfg_clk);
    cfg_digest = digest_step(cfg_digest, {59'h0, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid});
    if (axil_bvalid) begin
      cfg_digest = digest_step(cfg_digest, {62'h0, axil_bresp});
    end
    if (axil_rvalid) begin
      cfg_digest = digest_step(cfg_digest, {30'h0, axil_rresp, axil_rdata});
    end
  end

  initial forever begin
    bit reset_event;
    @(posedge core_clk);
    core_cycle++;
    reset_event = core_resets != core_resets_seen;
    core_resets_seen = core_resets;

    if (checking) begin
      // nothing is offered or accepted while the core is in reset
      if (!core_rst_n) begin
        if (rpt_valid) begin
          fail("rpt_valid is high during a core reset");
        end
        if (rec_tready) begin
          fail("rec_tready is high during a core reset");
        end
      end

      // a report word stays unchanged until taken
      if (report_held && core_rst_n && !reset_event) begin
        if (!rpt_valid) begin
          fail("rpt_valid fell before the word was taken");
        end else if (rpt_data != report_held_word) begin
          fail($sformatf("rpt_data changed from %016h to %016h before it was taken", report_held_word, rpt_data));
        end
      end

      if (rpt_valid && rpt_ready) begin
        if (bulk) begin
          check_bulk_report(rpt_data);
        end else begin
          check_report(rpt_data, core_cycle);
        end
        report_count++;
      end

      if (rec_tvalid && rec_tready && core_rst_n && !reset_event) begin
        beats_accepted++;
        bytes_accepted += longint'($countones(rec_tkeep));
        if (bulk) begin
          bulk_accepted++;
        end else if (!source_discard && record_first_beat[record_of_beat[source_beat]] == source_beat) begin
          register_record(record_of_beat[source_beat], core_cycle);
        end
        if (!bulk && beat_memory[source_beat][79:76] == FLAG_MARK && mark_count < 16) begin
          mark_cycle[mark_count] = core_cycle;
          mark_number[mark_count] = numbers_used - 1;
          mark_bytes[mark_count] = bytes_accepted;
          mark_reports[mark_count] = report_count;
          mark_count++;
        end
      end
      if (rec_tvalid && !rec_tready) begin
        input_blocked_cycles++;
      end else begin
        input_blocked_cycles = 0;
      end
    end

    if (reset_event) begin
      clear_scoreboard();
    end
    report_held = rpt_valid && !rpt_ready && core_rst_n;
    report_held_word = rpt_data;

    // report sink
    core_drive_point();
    case (ready_mode)
      READY_HIGH: rpt_ready = 1'b1;
      READY_LOW: rpt_ready = 1'b0;
      default: rpt_ready = random_below(100) < ready_percent;
    endcase
  end

  // configuration-side monitor
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;

  function automatic bit axil_ready_high();
    return axil_awready || axil_wready || axil_arready;
  endfunction

  // cfg_clk edges since core_rst_n fell: a transfer may still be taken at the
  // first two (Interface, AXI4-Lite port)
  int cfg_edges_in_core_reset = 0;

  initial forever begin
    @(posedge cfg_clk);
    if (core_rst_n) begin
      cfg_edges_in_core_reset = 0;
    end else begin
      cfg_edges_in_core_reset++;
    end
    if (checking) begin
      if (!cfg_rst_n && axil_ready_high()) begin
        fail("an AXI4-Lite ready output is high during a configuration reset");
      end
      if (!core_rst_n && cfg_edges_in_core_reset > 2 && axil_ready_high()) begin
        fail("an AXI4-Lite ready output is high after the second cfg_clk edge of a core reset");
      end
      if (!cfg_rst_n && (axil_bvalid || axil_rvalid)) begin
        fail("an AXI4-Lite response is offered during a configuration reset");
      end
      if (cfg_rst_n && axil_bvalid && !write_waiting) begin
        fail("bvalid with no write waiting for its response");
      end
      if (cfg_rst_n && axil_rvalid && !read_waiting) begin
        fail("rvalid with no read waiting for its response");
      end
    end
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    int resets = cfg_resets;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    response = 2'b11;
    dropped = 1'b0;
    cfg_drive_point();
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge cfg_clk);
      if (cycle == 4000) begin
        fail($sformatf("write to %05h not answered in 4000 cycles", address));
        dropped = 1'b1;
        break;
      end
      if (cfg_resets != resets || !cfg_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (address_done && data_done && axil_bvalid) begin
        response = axil_bresp;
        break;
      end
      address_done |= axil_awready;
      data_done |= axil_wready;
      cfg_drive_point();
      axil_awvalid = !address_done;
      axil_wvalid = !data_done;
      write_waiting = address_done && data_done;
    end
    cfg_drive_point();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    write_waiting = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int resets = cfg_resets;
    bit address_done = 1'b0;
    response = 2'b11;
    data = '0;
    dropped = 1'b0;
    cfg_drive_point();
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge cfg_clk);
      if (cycle == 4000) begin
        fail($sformatf("read of %05h not answered in 4000 cycles", address));
        dropped = 1'b1;
        break;
      end
      if (cfg_resets != resets || !cfg_rst_n) begin
        dropped = 1'b1;
        break;
      end
      if (address_done && axil_rvalid) begin
        response = axil_rresp;
        data = axil_rdata;
        if (response == SLVERR && data != 32'h0) begin
          fail($sformatf("read of %05h answers SLVERR with data %08h", address, data));
        end
        break;
      end
      address_done |= axil_arready;
      cfg_drive_point();
      axil_arvalid = !address_done;
      read_waiting = address_done;
    end
    cfg_drive_point();
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    read_waiting = 1'b0;
  endtask

  task automatic write_expect(input logic [19:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] wanted);
    logic [1:0] response;
    bit dropped;
    axi_write(address, data, strobe, response, dropped);
    if (dropped || response != wanted) begin
      fail($sformatf("write %08h to %05h (strobe %b) answers %b, expected %b", data, address, strobe, response, wanted));
    end
  endtask

  task automatic write_register(input logic [19:0] address, input logic [31:0] data);
    write_expect(address, data, 4'b1111, OKAY);
  endtask

  task automatic read_expect(input logic [19:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                             input logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (dropped || response != wanted_response || (data & mask) != (wanted & mask)) begin
      fail($sformatf("read of %05h gives %08h %b, expected %08h (mask %08h) %b",
                     address, data, response, wanted, mask, wanted_response));
    end
  endtask

  task automatic read_register(input logic [19:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (dropped || response != OKAY) begin
      fail($sformatf("read of %05h answers %b", address, response));
    end
  endtask

  function automatic logic [19:0] tile_address(input int tile, input logic [19:0] offset);
    return 20'h10000 + 20'h10000 * 20'(tile) + offset;
  endfunction

  function automatic logic [19:0] lane_address(input int tile, input int lane, input logic [19:0] offset);
    return (tile < 0 ? BROADCAST : tile_address(tile, 20'h0)) + 20'h4000 * 20'(lane) + offset;
  endfunction

  function automatic logic [31:0] readable(input logic [19:0] offset, input logic [31:0] data);
    return offset[13:0] < 14'h0800 ? {27'h0, data[4:0]} : data;
  endfunction

  // rules and enables
  task automatic load_rules(input string name);
    int line = 0;
    $readmemh({"tests/cases/rules_", name, ".hex"}, rules_memory);
    while (rules_memory[line][63:60] == 4'h1) begin
      write_register(rules_memory[line][51:32], rules_memory[line][31:0]);
      line++;
    end
    if (rules_memory[line][63:60] != 4'hF) begin
      $fatal(1, "rule set %s has no end line", name);
    end
    $display("rules %s: %0d writes at %0.1f ns", name, line, $realtime);
  endtask

  task automatic readback_rules(input int stride);
    int line = 0;
    int reads = 0;
    while (rules_memory[line][63:60] == 4'h1) begin
      for (int tile = 0; tile < 4; tile++) begin
        logic [19:0] address = rules_memory[line][51:32] - BROADCAST + tile_address(tile, 20'h0);
        read_expect(address, readable(rules_memory[line][51:32], rules_memory[line][31:0]), 32'hFFFF_FFFF, OKAY);
        reads++;
      end
      line += stride;
    end
    $display("readback: %0d reads", reads);
  endtask

  task automatic enable_lanes(input int mask);
    write_register(BROADCAST + LANE_EN, 32'(mask));
    lane_mask = mask;
  endtask

  task automatic wait_lanes_idle(input int limit);
    logic [31:0] value;
    int polls = 0;
    for (int tile = 0; tile < 4; tile++) begin
      do begin
        read_register(tile_address(tile, LANE_IDLE), value);
        polls++;
        if (polls > limit) begin
          fail($sformatf("tile %0d: LANE_IDLE stays %b", tile, value[1:0]));
          return;
        end
      end while (value[1:0] != 2'b11);
    end
  endtask

  task automatic start_block(input int mask);
    enable_lanes(mask);
    write_register(CTRL, 32'h1);
  endtask

  // record source
  task automatic send(inout int beat, input int stop, input int gap_percent, output bit aborted);
    int resets = core_resets;
    aborted = 1'b0;
    core_drive_point();
    while (beat < stop) begin
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        rec_tvalid = 1'b0;
        @(posedge core_clk);
        core_drive_point();
        if (core_resets != resets) begin
          aborted = 1'b1;
          return;
        end
        continue;
      end
      rec_tvalid = 1'b1;
      rec_tdata = beat_memory[beat][63:0];
      rec_tkeep = beat_memory[beat][71:64];
      rec_tlast = beat_memory[beat][72];
      source_beat = beat;
      do begin
        @(posedge core_clk);
        if (core_resets != resets) begin
          core_drive_point();
          rec_tvalid = 1'b0;
          aborted = 1'b1;
          return;
        end
      end while (!rec_tready);
      core_drive_point();
      beat++;
      if (source_discard && beat_memory[beat-1][72]) begin
        source_discard = 1'b0;
      end
      if (beat_memory[beat-1][79:76] == FLAG_HOLD) begin
        rec_tvalid = 1'b0;
        return;
      end
    end
    rec_tvalid = 1'b0;
  endtask

  task automatic send_records(input int first, input int last, input int gap_percent);
    int beat = record_first_beat[first];
    bit aborted;
    while (beat < record_first_beat[last+1]) begin
      send(beat, record_first_beat[last+1], gap_percent, aborted);
      if (aborted) begin
        fail("record source stopped by an unexpected core reset");
        return;
      end
    end
  endtask

  function automatic int next_boundary(input int beat);
    if (beat >= beat_total || record_first_beat[record_of_beat[beat]] == beat) begin
      return beat;
    end
    return record_first_beat[record_of_beat[beat] + 1];
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    int shown = 0;
    while (numbers_open != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d records still open after %0d cycles", numbers_open, limit));
        for (int number = 0; number < numbers_used; number++) begin
          if (number_state[number] == RECORD_OPEN && shown < 8) begin
            $display("  record %0d (case record %0d, lanes %0d) has %0d of its words", number,
                     number_record[number], number_mask[number], number_position[number]);
            shown++;
          end
        end
        return;
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_expect(RECORDS, 32'(number_base + numbers_used), 32'hFFFF_FFFF, OKAY);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(REPORTER + 20'(8 * tile), 32'(match_words[tile]), 32'hFFFF_FFFF, OKAY);
      read_expect(REPORTER + 20'(8 * tile + 4), 32'(end_words[tile]), 32'hFFFF_FFFF, OKAY);
    end
    read_register(QUEUE_LEVELS, value);
    if (value != 32'h0) begin
      fail($sformatf("QUEUE_LEVELS is %08h on an idle block", value));
    end
  endtask

  // resets
  // rec_tready and rpt_valid must fall with the core reset pin itself and not at
  // the next clock edge, so every pulse checks them a quarter cycle after it
  // asserts the reset. The AXI4-Lite ready outputs fall by the second rising
  // edge of cfg_clk after the core reset's assertion (Interface, AXI4-Lite port),
  // so a process of its own checks them half a cfg_clk cycle after that edge. The
  // counts record pulses that found an output high, without which the check
  // shows nothing.
  int core_reset_hits_ready = 0;
  int core_reset_hits_valid = 0;
  int core_reset_hits_axil = 0;
  int cfg_reset_hits_axil = 0;

  task automatic pulse_core_reset(input int cycles);
    core_drive_point();
    core_reset_hits_ready += int'(rec_tready);
    core_reset_hits_valid += int'(rpt_valid);
    core_reset_hits_axil += int'(axil_ready_high());
    core_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        #(cfg_half);
        if (axil_ready_high()) begin
          fail($sformatf("after the second cfg_clk edge since core_rst_n fell: AXI4-Lite ready %b%b%b",
                         axil_awready, axil_wready, axil_arready));
        end
      end
    join_none
    #(core_half / 2.0);
    if (rec_tready || rpt_valid) begin
      fail($sformatf("a quarter cycle after core_rst_n fell: rec_tready %b, rpt_valid %b",
                     rec_tready, rpt_valid));
    end
    // zero cycles leaves a quarter-cycle pulse, which the synchronizer stretches to two
    if (cycles > 0) begin
      repeat (cycles) @(posedge core_clk);
      core_drive_point();
    end
    core_rst_n = 1'b1;
    lane_mask = 0;
  endtask

  // an AXI4-Lite ready output is high for one cycle of an access, and a reset
  // asserted at the drive point where this returns finds it high
  task automatic wait_axil_ready(input bit core_side);
    for (int cycle = 0; cycle < 200; cycle++) begin
      if (core_side) begin
        @(posedge core_clk);
        core_drive_point();
      end else begin
        @(posedge cfg_clk);
        cfg_drive_point();
      end
      if (axil_ready_high()) begin
        return;
      end
    end
    fail("no AXI4-Lite ready output rose in 200 cycles");
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    cfg_drive_point();
    cfg_reset_hits_axil += int'(axil_ready_high());
    cfg_rst_n = 1'b0;
    #(cfg_half / 2.0);
    if (axil_ready_high() || axil_bvalid || axil_rvalid) begin
      fail($sformatf("a quarter cycle after cfg_rst_n fell: AXI4-Lite ready %b%b%b, bvalid %b, rvalid %b",
                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
    end
    repeat (cycles) @(posedge cfg_clk);
    cfg_drive_point();
    cfg_rst_n = 1'b1;
  endtask

  // tests
  // The tiles cannot be seen from the ports, so each tile's rate is taken
  // from its end words. A tile that scans without a gap ends each record
  // exactly that record's byte count of cycles after the one before, so the
  // end cycle less the tile's running byte count grows only by the cycles
  // that the tile lost. The arbiter and the report queues can delay an end
  // word by a few cycles, so that difference is taken as its smallest value
  // over the first and over the last records of the tile between the marks.
  function automatic real tile_rate(input int first_mark, input int last_mark, input int group);
    real rate = 0.0;
    for (int tile = 0; tile < 4; tile++) begin
      longint running = 0;
      longint first_bytes = 0;
      longint last_bytes = 0;
      int first_cycle = 0;
      int last_cycle = 0;
      int first_slack = 0;
      int last_slack = 0;
      int count = 0;
      int total = 0;
      for (int number = mark_number[first_mark]; number <= mark_number[last_mark]; number++) begin
        total += number_tile[number] == tile ? 1 : 0;
      end
      for (int number = mark_number[first_mark]; number <= mark_number[last_mark]; number++) begin
        int slack;
        if (number_tile[number] != tile) begin
          continue;
        end
        running += longint'(record_bytes[number_record[number]]);
        slack = number_end_cycle[number] - int'(running);
        if (count < group && (count == 0 || slack < first_slack)) begin
          first_slack = slack;
          first_bytes = running;
          first_cycle = number_end_cycle[number];
        end
        if (count >= total - group && (count == total - group || slack < last_slack)) begin
          last_slack = slack;
          last_bytes = running;
          last_cycle = number_end_cycle[number];
        end
        count++;
      end
      if (total < 2 * group + 8 || last_cycle <= first_cycle) begin
        fail($sformatf("tile %0d took %0d records between marks %0d and %0d, too few to measure",
                       tile, total, first_mark, last_mark));
        continue;
      end
      rate += 800.0 * real'(last_bytes - first_bytes) / real'(last_cycle - first_cycle);
      $display("marks %0d to %0d, tile %0d: %0d records, %0d bytes in %0d cycles", first_mark, last_mark, tile,
               total, last_bytes - first_bytes, last_cycle - first_cycle);
    end
    return rate;
  endfunction

  // input-side rate, blurred by the buffers filling differently at the two marks
  function automatic real input_rate(input int first_mark, input int last_mark);
    return 800.0 * real'(mark_bytes[last_mark] - mark_bytes[first_mark]) / real'(mark_cycle[last_mark] - mark_cycle[first_mark]);
  endfunction

  function automatic real port_words(input int first_mark, input int last_mark);
    return real'(mark_reports[last_mark] - mark_reports[first_mark]) / real'(mark_cycle[last_mark] - mark_cycle[first_mark]);
  endfunction

  // Marks 0 to 3 take the 128, 16, 16, 16 pattern and the random mix, after
  // about 4 KB of warm-up. Marks 4 and 5 take records whose report words
  // need 0.89 of the report port at the full rate, marks 6 and 7 records
  // that need 1.4 of it, after the queues have filled, and marks 8 and 9
  // short records that need 3.
  task automatic test_workload();
    real window_rate;
    real under_rate;
    real over_rate;
    real busy_rate;
    load_case("workload");
    load_rules("w");
    start_block(3);
    send_records(0, record_total - 1, 0);
    drain(20000);
    if (mark_count != 10) begin
      fail($sformatf("%0d window marks seen, expected 10", mark_count));
      return;
    end

    window_rate = tile_rate(0, 3, 8);
    under_rate = tile_rate(4, 5, 16);
    over_rate = input_rate(6, 7);
    busy_rate = input_rate(8, 9);
    $display("FIGURE scan_mbps %0d", int'($floor(window_rate + 0.001)));
    $display("FIGURE scan_mbps_input_pattern %0d", int'(input_rate(0, 1)));
    $display("FIGURE scan_mbps_input_mix %0d", int'(input_rate(2, 3)));
    $display("FIGURE scan_mbps_under_report_limit %0d", int'($floor(under_rate + 0.001)));
    $display("FIGURE scan_mbps_input_under_report_limit %0d", int'(input_rate(4, 5)));
    $display("FIGURE scan_mbps_over_report_limit %0d", int'(over_rate));
    $display("FIGURE scan_mbps_report_bound %0d", int'(busy_rate));
    $display("report words per cycle: %0.2f under the report port limit, %0.2f over it, %0.2f far over it",
             port_words(4, 5), port_words(6, 7), port_words(8, 9));
    if (window_rate < 3199.999) begin
      fail($sformatf("scan rate %0.3f MB/s is below 3200 MB/s", window_rate));
    end
    if (under_rate < 3199.999) begin
      fail($sformatf("scan rate %0.3f MB/s just under the report port limit is below 3200 MB/s", under_rate));
    end
    if (over_rate >= 3200.0 || busy_rate >= 3200.0) begin
      fail("records over the report port limit are scanned at the full rate, so words must be missing");
    end
    check_counters();
  endtask

  // Records sent alone on an idle block, in groups of four that the round robin
  // gives one to each tile. Such a record is scanned at one byte a cycle, so its end
  // word comes its byte count plus the stall cycles that the specification gives for
  // it after its first beat, plus a fixed delay of the tile. Stalls count on first
  // entries only. The first group of the stalls run measures each tile's delay, and
  // every record must then end exactly on time.
  int alone_delay [0:3] = '{-1, -1, -1, -1};

  task automatic send_alone(input int first, input int groups, input bit measure);
    int base_number = numbers_used;
    int tile;
    int late;
    int tiles;
    bit aborted;
    int beat = record_first_beat[first];
    for (int record = first; record < first + 4 * groups; record++) begin
      send(beat, record_first_beat[record+1], 0, aborted);
      drain(2000);
    end
    for (int group = 0; group < groups; group++) begin
      tiles = 0;
      for (int number = base_number + 4 * group; number < base_number + 4 * group + 4; number++) begin
        tile = number_tile[number];
        if (tile < 0) begin
          continue;
        end
        tiles |= 1 << tile;
        late = number_end_cycle[number] - number_start_cycle[number] - record_bytes[number_record[number]]
               - int'(stall_memory[number_record[number]]);
        if (measure && group == 0) begin
          alone_delay[tile] = late;
        end
        if (alone_delay[tile] < 0) begin
          fail($sformatf("tile %0d has no measured delay", tile));
        end else if (late != alone_delay[tile]) begin
          fail($sformatf("record %0d (case record %0d) on tile %0d ends %0d cycles after its expected end",
                         number, number_record[number], tile, late - alone_delay[tile]));
        end
      end
      if (tiles != 4'hF) begin
        fail($sformatf("group of case records %0d to %0d reached tiles %b, expected all four",
                       first + 4 * group, first + 4 * group + 3, 4'(tiles)));
      end
    end
    if (measure) begin
      $display("delay of a record alone beyond its bytes and stalls, tiles 0 to 3: %0d %0d %0d %0d cycles",
               alone_delay[0], alone_delay[1], alone_delay[2], alone_delay[3]);
    end
  endtask

  localparam int STALL_GROUPS = 8;
  localparam int VISIT_GROUPS = 256;

  task automatic test_stalls();
    load_case("stalls");
    $readmemh("tests/cases/stall_stalls.hex", stall_memory);
    load_rules("s");
    start_block(3);

    // one byte of a long list, the first group with no stall
    send_alone(0, STALL_GROUPS, 1'b1);

    // mixed records streamed
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_records(4 * STALL_GROUPS, record_total - 1, 10);
    ready_mode = READY_HIGH;
    drain(20000);
    check_counters();

    // Every state of both lanes entered on 127 bytes in a row, on every tile. Only
    // the first entry sends a state's IDs and costs its stall, so these records keep
    // the full rate (22 of 128 cycles of the tile's report channel). A state whose
    // IDs were sent on every entry would take four IDs a byte from lane 0, past the
    // reporter's one a cycle, and stall every byte for lane 1's second list word.
    enable_lanes(0);
    wait_lanes_idle(50);
    load_case("visits");
    $readmemh("tests/cases/stall_visits.hex", stall_memory);
    load_rules("v");
    enable_lanes(3);
    send_alone(0, VISIT_GROUPS, 1'b0);
    check_counters();
  endtask

  // Records whose IDs, with a start and an end word each, need 0.9 of a tile's
  // dedup rate must keep the full scan rate. Most IDs repeat within their record,
  // so the report port stays far below its limit. Then records of eight IDs a
  // byte drive every tile past the dedup rate with the reports held.
  task automatic test_backpressure();
    logic [31:0] levels;
    bit full;
    real limit_rate;
    load_case("dedup_limit");
    load_rules("chain");
    start_block(3);
    send_records(0, record_total - 1, 0);
    drain(20000);
    if (mark_count != 2) begin
      fail($sformatf("%0d window marks seen, expected 2", mark_count));
    end else begin
      limit_rate = tile_rate(0, 1, 8);
      $display("scan rate at 0.9 of the dedup rate: %0d MB/s, %0.2f report words a cycle",
               int'($floor(limit_rate + 0.001)), port_words(0, 1));
      if (limit_rate < 3199.999) begin
        fail($sformatf("scan rate %0.3f MB/s at 0.9 of the dedup rate is below 3200 MB/s", limit_rate));
      end
    end
    enable_lanes(0);
    wait_lanes_idle(50);

    load_case("backpressure");
    load_rules("s");
    enable_lanes(3);
    ready_mode = READY_LOW;
    fork
      send_records(0, record_total - 1, 0);
      begin
        // the queues fill and the input stops
        while (input_blocked_cycles <= 200) @(posedge core_clk);
        read_register(QUEUE_LEVELS, levels);
        full = 1'b0;
        for (int tile = 0; tile < 4; tile++) begin
          if (levels[8*tile +: 8] > 8'd128) begin
            fail($sformatf("QUEUE_LEVELS %08h holds more than 128 words", levels));
          end
          full |= levels[8*tile +: 8] == 8'd128;
        end
        if (!full) begin
          fail($sformatf("input stalled with rpt_ready low but QUEUE_LEVELS is %08h", levels));
        end
        repeat (1500) @(posedge core_clk);
        if (input_blocked_cycles < 1500) begin
          fail("records were accepted while every report was held");
        end
        ready_mode = READY_RANDOM;
        ready_percent = 20;
        repeat (3000) @(posedge core_clk);
        ready_mode = READY_LOW;
        repeat (2000) @(posedge core_clk);
        ready_mode = READY_HIGH;
      end
    join
    drain(40000);
    check_counters();
  endtask

  task automatic test_tables();
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit dropped;
    bit read_dropped;
    int busy_tile;
    int beat;
    bit aborted;
    load_case("tables");
    load_rules("s");
    readback_rules(9);

    // one tile alone
    write_register(lane_address(2, 1, CLASS_TABLE + 4 * 20'h7E), 32'h0000_0015);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(lane_address(tile, 1, CLASS_TABLE + 4 * 20'h7E), tile == 2 ? 32'h15 : 32'h0, 32'hFFFF_FFFF, OKAY);
    end
    write_register(lane_address(-1, 1, CLASS_TABLE + 4 * 20'h7E), 32'h0000_0000);

    // stored and ignored bits
    write_register(lane_address(0, 0, CLASS_TABLE + 4 * 20'hFE), 32'hFFFF_FFE0);
    read_expect(lane_address(0, 0, CLASS_TABLE + 4 * 20'hFE), 32'h0, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address(0, 0, POINTER_TABLE + 4 * 100), 32'hFFF8_0A05);
    write_register(lane_address(0, 0, POINTER_TABLE + 4 * 101), 32'hABC8_0102);
    read_expect(lane_address(0, 0, POINTER_TABLE + 4 * 100), 32'hFFF8_0A05, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(0, 0, POINTER_TABLE + 4 * 101), 32'hABC8_0102, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address(0, 1, LIST_TABLE + 8 * 200), 32'h7FFF_F123);
    write_register(lane_address(0, 1, LIST_TABLE + 8 * 200 + 4), 32'h3456_C789);
    read_expect(lane_address(0, 1, LIST_TABLE + 8 * 200), 32'h7FFF_F123, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(0, 1, LIST_TABLE + 8 * 200 + 4), 32'h3456_C789, 32'hFFFF_FFFF, OKAY);

    // staging: nothing changes before the last part
    for (int part = 0; part < 8; part++) begin
      write_register(lane_address(0, 0, NEXT_TABLE + 32 * 101 + 20'(4 * part)), 32'hA0A0_A000 + 32'(part));
    end
    for (int part = 0; part < 7; part++) begin
      write_register(lane_address(0, 0, NEXT_TABLE + 32 * 101 + 20'(4 * part)), 32'hB0B0_B000 + 32'(part));
    end
    for (int part = 0; part < 8; part++) begin
      read_expect(lane_address(0, 0, NEXT_TABLE + 32 * 101 + 20'(4 * part)), 32'hA0A0_A000 + 32'(part), 32'hFFFF_FFFF, OKAY);
    end
    write_register(lane_address(0, 0, NEXT_TABLE + 32 * 102 + 4 * 7), 32'hC0C0_C007);
    for (int part = 0; part < 8; part++) begin
      read_expect(lane_address(0, 0, NEXT_TABLE + 32 * 102 + 20'(4 * part)),
                  part == 7 ? 32'hC0C0_C007 : 32'hB0B0_B000 + 32'(part), 32'hFFFF_FFFF, OKAY);
      read_expect(lane_address(0, 0, NEXT_TABLE + 32 * 101 + 20'(4 * part)), 32'hA0A0_A000 + 32'(part), 32'hFFFF_FFFF, OKAY);
    end
    write_register(lane_address(0, 0, POINTER_TABLE + 4 * 100), 32'h0000_0301);
    read_expect(lane_address(0, 0, POINTER_TABLE + 4 * 100), 32'hFFF8_0A05, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address(0, 0, POINTER_TABLE + 4 * 101), 32'h0000_0402);
    read_expect(lane_address(0, 0, POINTER_TABLE + 4 * 100), 32'h0000_0301, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(0, 0, POINTER_TABLE + 4 * 101), 32'h0000_0402, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address(0, 1, LIST_TABLE + 8 * 200), 32'h8001_8002);
    read_expect(lane_address(0, 1, LIST_TABLE + 8 * 200), 32'h7FFF_F123, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address(0, 1, LIST_TABLE + 8 * 200 + 4), 32'h8003_8004);
    read_expect(lane_address(0, 1, LIST_TABLE + 8 * 200), 32'h8001_8002, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(0, 1, LIST_TABLE + 8 * 200 + 4), 32'h8003_8004, 32'hFFFF_FFFF, OKAY);

    // the staging register is shared by tables and lanes
    write_register(lane_address(1, 1, LIST_TABLE + 8 * 201), 32'h8055_8066);
    write_register(lane_address(1, 0, POINTER_TABLE + 4 * 103), 32'h0000_0577);
    read_expect(lane_address(1, 0, POINTER_TABLE + 4 * 102), 32'h8055_8066, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(1, 0, POINTER_TABLE + 4 * 103), 32'h0000_0577, 32'hFFFF_FFFF, OKAY);

    // broadcast reaches all four tiles
    for (int part = 0; part < 8; part++) begin
      write_register(lane_address(-1, 1, NEXT_TABLE + 32 * 110 + 20'(4 * part)), 32'h0102_0304 * 32'(part + 1));
    end
    for (int tile = 0; tile < 4; tile++) begin
      for (int part = 0; part < 8; part++) begin
        read_expect(lane_address(tile, 1, NEXT_TABLE + 32 * 110 + 20'(4 * part)), 32'h0102_0304 * 32'(part + 1), 32'hFFFF_FFFF, OKAY);
      end
    end

    // a write and a read waiting together: the write goes first
    @(posedge cfg_clk);
    fork
      axi_write(lane_address(3, 1, CLASS_TABLE + 4 * 20'h10), 32'h0000_000B, 4'b1111, response, dropped);
      axi_read(lane_address(3, 1, CLASS_TABLE + 4 * 20'h10), value, read_response, read_dropped);
    join
    if (response != OKAY || read_response != OKAY || value != 32'hB) begin
      fail($sformatf("write and read together: write %b, read %b with %08h, expected the new value 0000000b",
                     response, read_response, value));
    end
    write_register(lane_address(3, 1, CLASS_TABLE + 4 * 20'h10), 32'h0);

    // SLVERR cases
    write_expect(20'h50000, 32'h1, 4'b1111, SLVERR);
    read_expect(20'h50000, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(20'h90000, 32'h1, 4'b1111, SLVERR);
    read_expect(20'hFFFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(tile_address(0, 20'h8000), 32'h1, 4'b1111, SLVERR);
    read_expect(tile_address(1, 20'h8000), 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(20'h0000C, 32'h1, 4'b1111, SLVERR);
    read_expect(20'h0000C, 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(CTRL, 32'h1, 4'b0001, SLVERR);
    read_expect(CTRL, 32'h0, 32'hFFFF_FFFF, OKAY);
    write_expect(lane_address(2, 0, CLASS_TABLE + 4 * 20'h61), 32'h0000_001E, 4'b0111, SLVERR);
    read_expect(lane_address(2, 0, CLASS_TABLE + 4 * 20'h61), readable(20'h0, 32'h1), 32'hFFFF_FFFF, OKAY);
    write_expect(STATUS, 32'h0, 4'b1111, SLVERR);
    write_expect(RECORDS, 32'h5, 4'b1111, SLVERR);
    write_expect(REPORTER, 32'h5, 4'b1111, SLVERR);
    write_expect(QUEUE_LEVELS, 32'h5, 4'b1111, SLVERR);
    write_expect(tile_address(1, LANE_IDLE), 32'h0, 4'b1111, SLVERR);
    read_expect(BROADCAST + LANE_EN, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(lane_address(-1, 0, CLASS_TABLE), 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(RECORDS, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(STATUS, 32'h0000_01F0, 32'h0000_01F3, OKAY);
    write_register(tile_address(3, LANE_EN), 32'hFFFF_FFFF);
    read_expect(tile_address(3, LANE_EN), 32'h3, 32'hFFFF_FFFF, OKAY);
    read_expect(tile_address(2, LANE_EN), 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(lane_address(3, 1, CLASS_TABLE + 4 * 20'h62), 32'h0, 32'hFFFF_FFFF, SLVERR);
    write_expect(lane_address(3, 1, CLASS_TABLE + 4 * 20'h62), 32'h7, 4'b1111, SLVERR);
    write_expect(lane_address(-1, 1, CLASS_TABLE + 4 * 20'h62), 32'h7, 4'b1111, SLVERR);
    write_register(tile_address(3, LANE_EN), 32'h0);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(lane_address(tile, 1, CLASS_TABLE + 4 * 20'h62), readable(20'h0, 32'h2), 32'hFFFF_FFFF, OKAY);
    end

    // broadcast refused while one tile's lane is busy
    start_block(1);
    beat = 0;
    send(beat, beat_total, 0, aborted);
    repeat (40) @(posedge core_clk);
    write_register(BROADCAST + LANE_EN, 32'h0);
    busy_tile = -1;
    for (int tile = 0; tile < 4; tile++) begin
      read_register(tile_address(tile, LANE_IDLE), value);
      if (value[1:0] == 2'b10) begin
        if (busy_tile >= 0) begin
          fail("more than one tile holds the record");
        end
        busy_tile = tile;
      end else if (value[1:0] != 2'b11) begin
        fail($sformatf("tile %0d: LANE_IDLE is %b, expected 11 or 10", tile, value[1:0]));
      end
    end
    if (busy_tile < 0) begin
      fail("no tile shows lane 0 busy with the held record");
      busy_tile = 0;
    end
    write_expect(lane_address(-1, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0000_0011, 4'b1111, SLVERR);
    write_expect(lane_address(busy_tile, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0000_0011, 4'b1111, SLVERR);
    read_expect(lane_address(busy_tile, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0, 32'hFFFF_FFFF, SLVERR);
    for (int tile = 0; tile < 4; tile++) begin
      if (tile != busy_tile) begin
        read_expect(lane_address(tile, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0, 32'hFFFF_FFFF, OKAY);
      end
    end
    write_register(lane_address((busy_tile + 1) % 4, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0000_0012);
    read_expect(lane_address((busy_tile + 1) % 4, 0, CLASS_TABLE + 4 * 20'h7A), 32'h12, 32'hFFFF_FFFF, OKAY);
    write_register(lane_address((busy_tile + 1) % 4, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0);
    write_register(lane_address(-1, 1, CLASS_TABLE + 4 * 20'h7A), 32'h0000_0013);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(lane_address(tile, 1, CLASS_TABLE + 4 * 20'h7A), 32'h13, 32'hFFFF_FFFF, OKAY);
    end
    write_register(lane_address(-1, 1, CLASS_TABLE + 4 * 20'h7A), 32'h0);

    // finish the record, then a record with no lane enabled
    lane_mask = 0;
    send(beat, beat_total, 0, aborted);
    drain(4000);
    wait_lanes_idle(50);
    write_register(lane_address(-1, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0000_0014);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(lane_address(tile, 0, CLASS_TABLE + 4 * 20'h7A), 32'h14, 32'hFFFF_FFFF, OKAY);
    end
    write_register(lane_address(-1, 0, CLASS_TABLE + 4 * 20'h7A), 32'h0);
    read_expect(STATUS, 32'h0000_01F1, 32'h0000_01F3, OKAY);
    check_counters();
  endtask

  localparam int LONG_RECORDS = 8;
  localparam int CREDIT_PULSES = 16;
  localparam int SHORT_PULSES = 10;
  localparam int PAIRED_PULSES = 6;

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    bit aborted;
    int beat;
    int long_first;
    load_case("core_reset");
    load_rules("w");
    start_block(3);

    // the case ends with records longer than a record buffer, kept for the last part
    long_first = 0;
    while (long_first < record_total && record_first_beat[long_first + 1] - record_first_beat[long_first] <= 32) begin
      long_first++;
    end
    if (long_first < 40 || record_total - long_first < LONG_RECORDS) begin
      $fatal(1, "case core_reset has %0d short and %0d long records", long_first, record_total - long_first);
    end

    // a core reset in mid-traffic and mid-read
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    beat = 0;
    fork
      send(beat, record_first_beat[long_first], 5, aborted);
      begin
        repeat (400) @(posedge core_clk);
        fork
          axi_read(RECORDS, value, response, dropped);
          begin
            while (!read_waiting) @(posedge cfg_clk);
            repeat (2) @(posedge core_clk);
            pulse_core_reset(16);
          end
        join
        if (response != SLVERR || value != 32'h0) begin
          fail($sformatf("read caught by a core reset answers %b with %08h, expected SLVERR", response, value));
        end
      end
    join
    if (!aborted) begin
      fail("the source finished before the core reset");
    end

    // an access and a beat in the first cycle after the reset ends
    beat = next_boundary(beat);
    fork
      begin
        @(posedge cfg_clk);
        write_register(CTRL, 32'h1);
      end
      begin
        @(posedge core_clk);
        send(beat, record_first_beat[record_of_beat[beat] + 1], 0, aborted);
      end
    join
    drain(4000);
    for (int tile = 0; tile < 4; tile++) begin
      read_expect(tile_address(tile, LANE_EN), 32'h0, 32'hFFFF_FFFF, OKAY);
    end
    read_expect(CTRL, 32'h1, 32'hFFFF_FFFF, OKAY);
    check_counters();

    // a table write caught by a core reset may or may not take effect
    wait_lanes_idle(50);
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [19:0] address = lane_address(1, 0, CLASS_TABLE + 4 * 20'h7E);
      fork
        axi_write(address, 32'h0000_0003, 4'b1111, response, dropped);
        begin
          while (!write_waiting) @(posedge cfg_clk);
          repeat (attempt == 0 ? 0 : 5) @(posedge core_clk);
          pulse_core_reset(4);
        end
      join
      if (dropped || response != SLVERR) begin
        fail($sformatf("table write caught by a core reset answers %b, expected SLVERR", response));
      end
      read_register(address, value);
      if (value != 32'h0 && value != 32'h3) begin
        fail($sformatf("table entry reads %08h after a write caught by a core reset, expected 0 or 3", value));
      end
      write_register(address, 32'h0);
    end

    // a core reset while a read's ready output is high, so that the read is either
    // answered SLVERR or served after the reset
    fork
      axi_read(RECORDS, value, response, dropped);
      begin
        wait_axil_ready(1'b1);
        pulse_core_reset(4);
      end
    join
    if (dropped || value != 32'h0 || (response != OKAY && response != SLVERR)) begin
      fail($sformatf("read whose ready output met a core reset answers %b with %08h", response, value));
    end

    // one-cycle core resets in traffic with the reports held
    for (int pulse = 0; pulse < 3; pulse++) begin
      read_expect(RECORDS, 32'h0, 32'hFFFF_FFFF, OKAY);
      start_block(pulse == 1 ? 1 : 3);
      ready_mode = READY_LOW;
      fork
        send(beat, record_first_beat[long_first], 0, aborted);
        begin
          repeat (150 + 90 * pulse) @(posedge core_clk);
          pulse_core_reset(1);
        end
      join
      beat = next_boundary(beat);
    end
    ready_mode = READY_RANDOM;
    start_block(3);
    send_records(record_of_beat[beat], long_first - 1, 5);
    ready_mode = READY_HIGH;
    drain(20000);
    check_counters();

    // One- and two-cycle core resets in traffic that starts the same way each time, at
    // consecutive cycles, so that some reset meets every credit that a tile returns in
    // that span. Each is followed by records longer than a record buffer, which the
    // distributor can send only as credits return, so a credit of the old epoch counted
    // after the reset overfills the buffer and the tile reads a later beat in place of
    // the oldest one.
    ready_mode = READY_HIGH;
    for (int pulse = 0; pulse < CREDIT_PULSES; pulse++) begin
      start_block(3);
      beat = 0;
      fork
        send(beat, record_first_beat[long_first], 0, aborted);
        begin
          repeat (80 + pulse) @(posedge core_clk);
          pulse_core_reset(1 + pulse % 2);
        end
      join
      if (!aborted) begin
        fail("the source finished before a short core reset");
      end
      start_block(3);
      send_records(long_first, long_first + LONG_RECORDS - 1, 0);
      drain(8000);
    end
    check_counters();

    // core reset pulses shorter than a cycle, which reset every partition for two
    // cycles only, then pairs of them five to ten cycles apart, where the second
    // reset starts while the reporter is still in or just out of the first
    for (int pulse = 0; pulse < SHORT_PULSES + PAIRED_PULSES; pulse++) begin
      start_block(3);
      beat = 0;
      fork
        send(beat, record_first_beat[long_first], 0, aborted);
        begin
          repeat (80 + pulse) @(posedge core_clk);
          pulse_core_reset(0);
          if (pulse >= SHORT_PULSES) begin
            repeat (pulse - SHORT_PULSES + 5) @(posedge core_clk);
            pulse_core_reset(0);
          end
        end
      join
      if (!aborted) begin
        fail("the source finished before a short core reset");
      end
      start_block(3);
      send_records(long_first, long_first + LONG_RECORDS - 1, 0);
      drain(8000);
    end
    check_counters();
    $display("core resets that found rec_tready, rpt_valid and an AXI4-Lite ready high: %0d, %0d, %0d",
             core_reset_hits_ready, core_reset_hits_valid, core_reset_hits_axil);
    if (core_reset_hits_ready == 0 || core_reset_hits_valid == 0 || core_reset_hits_axil == 0) begin
      fail($sformatf("core resets found rec_tready high %0d times, rpt_valid %0d and an AXI4-Lite ready %0d, expected each",
                     core_reset_hits_ready, core_reset_hits_valid, core_reset_hits_axil));
    end
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    logic [19:0] target;
    load_case("cfg_reset");
    load_rules("w");
    start_block(1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    fork
      send_records(0, record_total - 1, 10);
      begin
        for (int attempt = 0; attempt < 6; attempt++) begin
          // a table read in flight, a one-cycle reset, then a write at once
          target = lane_address(0, 1, CLASS_TABLE + 4 * 20'(8'h30 + attempt));
          fork
            axi_read(lane_address(0, 1, CLASS_TABLE + 4 * 20'h20), value, response, dropped);
            begin
              while (!read_waiting) @(posedge cfg_clk);
              repeat (attempt) @(posedge cfg_clk);
              pulse_cfg_reset(1);
            end
          join
          if (!dropped) begin
            fail("a read caught by a configuration reset was answered");
          end
          @(posedge cfg_clk);
          write_expect(target, 32'(5'h11 + attempt), 4'b1111, OKAY);
          read_expect(target, 32'(5'h11 + attempt), 32'hFFFF_FFFF, OKAY);
        end

        // a long configuration reset in mid-write
        target = lane_address(2, 1, CLASS_TABLE + 4 * 20'h40);
        fork
          axi_write(target, 32'h0000_001C, 4'b1111, response, dropped);
          begin
            while (!write_waiting) @(posedge cfg_clk);
            pulse_cfg_reset(16);
          end
        join
        if (!dropped) begin
          fail("a write caught by a configuration reset was answered");
        end
        @(posedge cfg_clk);
        read_register(target, value);
        if (value != 32'h0 && value != 32'h1C) begin
          fail($sformatf("entry reads %08h after a write dropped by a configuration reset", value));
        end

        // a configuration reset while the write's ready outputs are high
        fork
          axi_write(CTRL, 32'h1, 4'b1111, response, dropped);
          begin
            wait_axil_ready(1'b0);
            pulse_cfg_reset(2);
          end
        join
        if (!dropped) begin
          fail("a write whose ready outputs met a configuration reset was answered");
        end

        // a configuration reset with no access, then a read at once
        pulse_cfg_reset(3);
        @(posedge cfg_clk);
        read_expect(CTRL, 32'h1, 32'hFFFF_FFFF, OKAY);
      end
    join
    ready_mode = READY_HIGH;
    drain(20000);
    check_counters();
    $display("configuration resets that found an AXI4-Lite ready high: %0d", cfg_reset_hits_axil);
    if (cfg_reset_hits_axil == 0) begin
      fail("no configuration reset found an AXI4-Lite ready output high");
    end
  endtask

  task automatic test_lanes();
    bit aborted;
    int beat;
    load_case("lanes");

    // a table load right after reset, read back
    load_rules("w");
    readback_rules(31);
    start_block(3);

    // lane enables changed in mid-record take effect at the next record
    beat = 0;
    for (int round = 0; round < 2; round++) begin
      send(beat, beat_total, 0, aborted);
      repeat (30) @(posedge core_clk);
      enable_lanes(round == 0 ? 1 : 3);
      send(beat, beat_total, 0, aborted);
    end
    drain(4000);

    // a record after an idle gap, with a gap in its middle
    repeat (600) @(posedge core_clk);
    send(beat, beat_total, 0, aborted);
    repeat (300) @(posedge core_clk);
    send(beat, beat_total, 0, aborted);
    drain(4000);
    check_counters();
  endtask

  task automatic test_framing();
    load_case("framing");
    load_rules("w");
    start_block(3);
    send_records(0, record_total - 1, 0);
    drain(4000);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_records(0, record_total - 1, 30);
    ready_mode = READY_HIGH;
    drain(4000);
    check_counters();
  endtask

  task automatic test_dedup();
    load_case("dedup");
    load_rules("s");
    start_block(3);
    send_records(0, record_total - 1, 0);
    drain(4000);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_records(0, record_total - 1, 20);
    ready_mode = READY_HIGH;
    drain(4000);
    check_counters();

    // 2,048 distinct IDs in one record, then records that meet each of them
    // twice, over the lower and then the upper half of the ID space
    enable_lanes(0);
    wait_lanes_idle(50);
    load_case("dedup_big");
    load_rules("big");
    enable_lanes(3);
    send_records(0, record_total - 1, 0);
    drain(40000);
    enable_lanes(0);
    wait_lanes_idle(50);
    load_case("dedup_high");
    load_rules("big_high");
    enable_lanes(3);
    send_records(0, record_total - 1, 0);
    drain(40000);
    check_counters();
  endtask

  task automatic test_align();
    logic [31:0] value;
    bit aborted;
    int beat;
    load_case("align");
    load_rules("w");
    start_block(3);

    // a core reset while the source holds the rest of a record
    beat = 0;
    send(beat, beat_total, 0, aborted);
    repeat (20) @(posedge core_clk);
    pulse_core_reset(5);
    @(posedge cfg_clk);
    enable_lanes(3);
    read_expect(STATUS, 32'h0, 32'h3, OKAY);
    source_discard = 1'b1;
    write_register(CTRL, 32'h3);
    send(beat, beat_total, 0, aborted);
    drain(4000);
    write_register(CTRL, 32'h1);
    check_counters();

    // with the source at a boundary, ALIGN discards the next whole record
    pulse_core_reset(2);
    @(posedge cfg_clk);
    enable_lanes(3);
    beat = record_first_beat[1];
    source_discard = 1'b1;
    write_register(CTRL, 32'h3);
    send(beat, beat_total, 0, aborted);
    drain(4000);
    write_register(CTRL, 32'h1);
    check_counters();
  endtask

  task automatic test_random();
    int first = 0;
    int last;
    load_case("random");
    load_rules("w");
    start_block(3);
    while (first < record_total) begin
      last = first + 20 + random_below(60);
      if (last >= record_total) begin
        last = record_total - 1;
      end
      ready_mode = seed % 2 ? READY_RANDOM : (random_below(4) == 0 ? READY_LOW : READY_RANDOM);
      ready_percent = 10 + random_below(91);
      fork
        send_records(first, last, random_below(40));
        begin
          repeat (random_below(400)) @(posedge core_clk);
          ready_mode = READY_RANDOM;
        end
      join
      ready_mode = READY_HIGH;
      drain(20000);
      enable_lanes(random_below(4));
      first = last + 1;
    end
    check_counters();
  endtask

  // Record numbers set bit 20 only after a million records, and each record takes
  // two cycles of the record bus at the least, its header beat and its own beat.
  // This run takes about 2.6 ms of simulated time, far longer than the others, so
  // it is started by hand and is not among the sign-off runs.
  task automatic test_numbers();
    int sent = 0;
    int waited = 0;
    load_case("framing");
    load_rules("w");

    // empty records with every lane disabled
    foreach (bulk_seen[number]) begin
      bulk_seen[number] = 1'b0;
    end
    write_register(CTRL, 32'h1);
    bulk = 1'b1;
    core_drive_point();
    rec_tdata = '0;
    rec_tkeep = '0;
    rec_tlast = 1'b1;
    rec_tvalid = 1'b1;
    while (sent < BULK_RECORDS) begin
      @(posedge core_clk);
      sent += int'(rec_tready);
    end
    core_drive_point();
    rec_tvalid = 1'b0;
    rec_tlast = 1'b0;
    while (bulk_ended < BULK_RECORDS && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (bulk_ended != BULK_RECORDS || bulk_accepted != BULK_RECORDS) begin
      fail($sformatf("%0d empty records accepted and %0d ended, expected %0d", bulk_accepted, bulk_ended, BULK_RECORDS));
    end
    repeat (40) @(posedge core_clk);
    bulk = 1'b0;
    number_base = BULK_RECORDS;
    $display("%0d empty records ended at %0.1f ns", bulk_ended, $realtime);

    // records numbered from 2^20, with the words held in both output registers
    start_block(3);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_records(0, record_total - 1, 20);
    ready_mode = READY_HIGH;
    drain(4000);
    check_counters();
  endtask

  // report stall over a read's window
  // A read's window runs from the cfg_clk edge that accepts its address to the
  // edge at which axil_rvalid rises. A core_clk edge at the same time as either
  // end is counted in the window whichever process runs first, so that no read
  // is classified on fewer cycles than it had.
  bit window_open = 1'b0;
  realtime window_close_time = -1.0;
  int windows_closed = 0;
  int window_cycles = 0;
  int window_stalled = 0;
  int window_taken = 0;
  int window_empty = 0;
  int window_arrivals = 0;
  realtime report_sample_time = -1.0;
  bit report_sample_valid = 1'b0;
  bit report_sample_ready = 1'b0;
  bit report_sample_arrival = 1'b0;

  function automatic void count_window_cycle(input bit valid, input bit ready, input bit arrival);
    window_cycles++;
    window_stalled += int'(valid && !ready);
    window_taken += int'(valid && ready);
    window_empty += int'(!valid && !ready);
    window_arrivals += int'(arrival);
  endfunction

  initial forever begin
    @(posedge core_clk);
    report_sample_arrival = rpt_valid && !report_sample_valid;
    report_sample_time = $realtime;
    report_sample_valid = rpt_valid;
    report_sample_ready = rpt_ready;
    if (window_open || window_close_time == $realtime) begin
      count_window_cycle(rpt_valid, rpt_ready, report_sample_arrival);
    end
  end

  initial forever begin
    @(posedge cfg_clk);
    if (window_open && axil_rvalid) begin
      window_open = 1'b0;
      window_close_time = $realtime;
      windows_closed++;
    end else if (!window_open && axil_arvalid && axil_arready) begin
      window_open = 1'b1;
      window_cycles = 0;
      window_stalled = 0;
      window_taken = 0;
      window_empty = 0;
      window_arrivals = 0;
      if (report_sample_time == $realtime) begin
        count_window_cycle(report_sample_valid, report_sample_ready, report_sample_arrival);
      end
    end
  end

  // STATUS reads by the class of their window
  int stall_reads_stalled = 0;
  int stall_reads_free = 0;
  int stall_reads_taken = 0;
  int stall_reads_arrival = 0;
  int stall_reads_empty = 0;
  int stall_reads_reset = 0;
  int stall_reads_mixed_one = 0;
  int stall_reads_mixed_zero = 0;

  task automatic read_status_stall(input bit running, input bit after_reset);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    int closed = windows_closed;
    logic [31:0] expected = {23'h0, 1'b1, 4'hF, 3'b000, running};
    axi_read(STATUS, value, response, dropped);
    if (dropped || response != OKAY) begin
      fail($sformatf("read of STATUS answers %b", response));
      return;
    end
    if (windows_closed != closed + 1 || window_cycles == 0) begin
      fail($sformatf("read of STATUS: %0d windows closed, %0d core_clk cycles in the last", windows_closed - closed,
                     window_cycles));
      return;
    end
    if ((value & ~32'h4) != expected) begin
      fail($sformatf("STATUS reads %08h, expected %08h apart from bit 2", value, expected));
    end
    if (after_reset) begin
      stall_reads_reset++;
      if (value[2]) begin
        fail($sformatf("STATUS reads %08h in the first read after a core reset, expected bit 2 at 0", value));
      end
    end
    if (window_stalled == window_cycles) begin
      stall_reads_stalled++;
      if (!value[2]) begin
        fail($sformatf("STATUS reads %08h, expected bit 2 at 1: a word offered and not taken in all %0d cycles of the read",
                       value, window_cycles));
      end
    end else if (window_stalled == 0) begin
      stall_reads_free++;
      stall_reads_taken += int'(window_taken == window_cycles);
      stall_reads_arrival += int'(window_arrivals > 0);
      stall_reads_empty += int'(window_empty == window_cycles);
      if (value[2]) begin
        fail($sformatf("STATUS reads %08h, expected bit 2 at 0: no word offered and not taken in the %0d cycles of the read (%0d taken, %0d with rpt_ready low and none offered)",
                       value, window_cycles, window_taken, window_empty));
      end
    end else if (value[2]) begin
      stall_reads_mixed_one++;
    end else begin
      stall_reads_mixed_zero++;
    end
  endtask

  task automatic wait_report_offered();
    int waited = 0;
    while (!rpt_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail("no report word offered in 4000 cycles");
        return;
      end
    end
  endtask

  localparam int STALL_READS = 8;
  localparam int TOGGLE_READS = 32;
  localparam int SPARSE_READS = 96;
  localparam int STALL_RESETS = 4;

  // Rule set s, whose records send many IDs a byte. Every read is classified
  // by its window and bit 2 checked against the class. The other bits are
  // checked in every read.
  task automatic test_status_stall();
    bit aborted;
    bit reads_done;
    int beat;
    int waited;
    int mixed;
    load_case("backpressure");
    load_rules("s");

    // rpt_ready low with nothing offered
    ready_mode = READY_LOW;
    repeat (4) read_status_stall(1'b0, 1'b0);
    start_block(3);
    repeat (4) read_status_stall(1'b1, 1'b0);

    fork
      send_records(0, record_total - 1, 0);
      begin
        // words held from the first one on
        wait_report_offered();
        repeat (STALL_READS) read_status_stall(1'b1, 1'b0);

        // held with the queues full and the input stopped
        waited = 0;
        while (input_blocked_cycles <= 200 && waited < 20000) begin
          @(posedge core_clk);
          waited++;
        end
        if (input_blocked_cycles <= 200) begin
          fail("the input never stopped with rpt_ready low");
        end
        repeat (4) read_status_stall(1'b1, 1'b0);

        // rpt_ready turned once in each read, from before its window to after it
        for (int step = 0; step < TOGGLE_READS; step++) begin
          fork
            read_status_stall(1'b1, 1'b0);
            begin
              repeat (step) @(posedge core_clk);
              ready_mode = ready_mode == READY_LOW ? READY_HIGH : READY_LOW;
            end
          join
        end

        // words taken at once
        ready_mode = READY_HIGH;
        repeat (STALL_READS) read_status_stall(1'b1, 1'b0);

        // rpt_ready random in every cycle
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        repeat (STALL_READS) read_status_stall(1'b1, 1'b0);
        ready_mode = READY_HIGH;
      end
    join
    drain(20000);
    check_counters();

    // Short records with source gaps, so that most words follow a cycle with
    // none offered. A stall taken from the last cycle's handshake would read 1
    // for such a word.
    load_case("dedup");
    ready_mode = READY_HIGH;
    reads_done = 1'b0;
    fork
      while (!reads_done) begin
        send_records(0, record_total - 1, 85);
      end
      begin
        repeat (SPARSE_READS) read_status_stall(1'b1, 1'b0);
        reads_done = 1'b1;
      end
    join
    drain(20000);
    check_counters();

    // rpt_ready low on the idle block after traffic
    ready_mode = READY_LOW;
    repeat (4) read_status_stall(1'b1, 1'b0);

    // the first read after a core reset, with a word held before the reset and
    // rpt_ready low throughout
    load_case("backpressure");
    beat = 0;
    for (int pulse = 0; pulse < STALL_RESETS; pulse++) begin
      start_block(3);
      fork
        send(beat, beat_total, 0, aborted);
        begin
          wait_report_offered();
          read_status_stall(1'b1, 1'b0);
          pulse_core_reset(pulse == STALL_RESETS - 1 ? 0 : 1 << (2 * pulse));
          @(posedge cfg_clk);
          read_status_stall(1'b0, 1'b1);
        end
      join
      if (!aborted) begin
        fail("the source finished before the core reset");
      end
      beat = next_boundary(beat);
      if (beat >= beat_total) begin
        beat = 0;
      end
    end
    ready_mode = READY_HIGH;
    start_block(3);
    send_records(0, 7, 0);
    drain(20000);
    check_counters();

    mixed = stall_reads_mixed_one + stall_reads_mixed_zero;
    $display("STATUS_STALL reads: stalled %0d (1), free %0d (0), mixed %0d (%0d read 1, %0d read 0)",
             stall_reads_stalled, stall_reads_free, mixed, stall_reads_mixed_one, stall_reads_mixed_zero);
    $display("STATUS_STALL free reads: %0d with a word taken in every cycle, %0d with a word after a cycle with none, %0d with rpt_ready low and none offered, %0d first after a core reset",
             stall_reads_taken, stall_reads_arrival, stall_reads_empty, stall_reads_reset);
    if (stall_reads_stalled < 8 || stall_reads_taken < 8 || stall_reads_arrival < 8 || stall_reads_empty < 8
        || stall_reads_reset < STALL_RESETS || mixed < 8) begin
      fail("too few STATUS reads of some class to show REPORT_STALL");
    end
  endtask

  // watchdog
  initial begin
    string name;
    real limit = 2_000_000.0;
    if ($value$plusargs("test=%s", name) && name == "numbers") begin
      limit = 4_000_000.0;
    end
    #(limit);
    fail($sformatf("watchdog: the run did not finish in %0.0f ms of simulated time", limit / 1.0e6));
    $display("  %0d marks, %0d beats accepted, input blocked for %0d cycles, %0d records open, %0d report words", mark_count,
             beats_accepted, input_blocked_cycles, numbers_open, report_count);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    clear_scoreboard();

    // both resets from time zero, then checks once the resets have acted
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);
    core_drive_point();
    core_rst_n = 1'b1;
    cfg_drive_point();
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "lanes": test_lanes();
      "framing": test_framing();
      "dedup": test_dedup();
      "align": test_align();
      "random": test_random();
      "numbers": test_numbers();
      "status_stall": test_status_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ready_mode = READY_HIGH;
    drain(20000);
    if (numbers_open != 0) begin
      fail($sformatf("%0d records never ended", numbers_open));
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("DIGEST ports core %016h cfg %016h", core_digest, cfg_digest);

    // In the ECO revisions the backpressure run goes on with the STATUS bit 2
    // test after a core reset, once the release 1.0 run has printed the
    // figures that the latency check compares, so that the bench keeps twelve
    // runs and the new test also runs on every gate-level netlist.
    if (test_name == "backpressure") begin
      pulse_core_reset(4);
      test_status_stall();
      ready_mode = READY_HIGH;
      drain(20000);
    end
    $display("%s: %0d report words, %0d beats, %0d errors", test_name, report_count, beats_accepted, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
