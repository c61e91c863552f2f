module rsm_report_output (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // words from the reporter
  input  logic        word_valid_in,
  input  logic [47:0] word_data_in,
  output logic        word_credit,
  output logic        word_up,
  input  logic        reporter_up,

  // STATUS.REPORT_STALL: a word offered and not taken in this cycle
  output logic        report_stall,

  // report stream pins
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  localparam int QUEUE_WORDS = rsm_pkg::REPORT_CREDITS - 2;
  localparam int POINTER_WIDTH = $clog2(QUEUE_WORDS);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(QUEUE_WORDS - 1);
  localparam int SELECT_COPIES = 4;

  logic [2:0]               settle_count;
  logic                     seen_low;
  logic                     live;
  logic                     in_valid;
  logic [47:0]              in_data;
  logic [47:0]              queue [QUEUE_WORDS];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   level;
  logic                     queue_empty;
  logic [47:0]              out_data [2];
  logic [SELECT_COPIES-1:0] select;
  logic [SELECT_COPIES-1:0] select_n;
  logic [47:0]              out_word;
  logic                     offered;
  logic                     waiting;
  logic                     taken;
  logic                     fill;
  logic                     fill_offered;
  logic                     fill_waiting;
  logic [1:0]               fill_register;
  logic [47:0]              fill_word;
  logic                     push;
  logic                     shift;

  // reporter epoch
  // words are taken only after the reporter's flag has been seen low and then
  // high, which drops words sent before the reporter's own reset. rpt_up
  // follows the same state, because the reporter leaves reset after this
  // stage and must still see rpt_up low once it is out.
  // a low counts only from the eighth cycle after reset. reporter_up follows
  // this stage's reset ten cycles late, so after two core resets a few cycles
  // apart, the low seen just after the second can still be that of the first
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      settle_count <= '0;
      seen_low <= 1'b0;
      live <= 1'b0;
      in_valid <= 1'b0;
      word_credit <= 1'b0;
      word_up <= 1'b0;
    end else begin
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      if (!reporter_up && settle_count == 3'd7) begin
        seen_low <= 1'b1;
      end
      if (seen_low && reporter_up) begin
        live <= 1'b1;
      end
      in_valid <= word_valid_in & live;
      word_credit <= taken;
      word_up <= live;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= word_data_in;
  end

  // queue and output registers
  // the two output registers hold two of the eight credited words, so the
  // queue has six. They take turns, and select points at the one on the pins.
  // select turns at every rpt_ready high, and a word that arrives while both
  // registers are empty goes into both, so that it is on the pins whichever
  // way select turns. rpt_ready then reaches only the select copies, offered,
  // waiting and word_credit
  assign queue_empty = level == '0;
  assign fill = (~queue_empty | in_valid) & ~(offered & waiting);
  assign fill_offered = fill & ~offered;
  assign fill_waiting = fill & offered;
  assign fill_word = queue_empty ? in_data : queue[read_pointer];
  assign shift = fill & ~queue_empty;
  assign push = in_valid & ~(fill & queue_empty);
  assign taken = offered & rpt_ready;
  // offered is low whenever the output reset holds rpt_valid low, so this is
  // rpt_valid high and rpt_ready low
  assign report_stall = offered & ~rpt_ready;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      fill_register[i] = fill_offered | fill_waiting & (select[0] != 1'(i));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      offered <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (shift) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      level <= level + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(shift);

      if (taken) begin
        offered <= waiting | fill_waiting;
        waiting <= 1'b0;
      end else begin
        offered <= offered | fill_offered;
        waiting <= waiting | fill_waiting;
      end
    end
  end

  // select copies
  // each copy and its complement drive 12 bits of the output select, because
  // one flop for all 48 bits needs a buffer tree that the output paths cannot
  // afford. The copies take the value of select[0] whenever no word is
  // offered, which also sets them after reset, so they need no reset gate and
  // rpt_ready meets only the final exclusive OR
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < SELECT_COPIES; k++) begin
      select[k] <= (offered ? select[k] : select[0]) ^ rpt_ready;
      select_n[k] <= (offered ? select_n[k] : ~select[0]) ^ rpt_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      queue[write_pointer] <= in_data;
    end
    for (int i = 0; i < 2; i++) begin
      if (fill_register[i]) begin
        out_data[i] <= fill_word;
      end
    end
  end

  // output reset
  // a reset synchronizer of its own beside the pins, so that rpt_valid's
  // reset gate is not driven across the band. It clears at once with the
  // core reset and releases two cycles after it, while offered is still low,
  // since a word is offered no earlier than the ninth cycle after reset
  logic output_reset_n;

  rsm_reset_sync u_output_reset (
    .clk      (core_clk),
    .rst_in_n (core_reset_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .rst_out_n(output_reset_n)
  );

  // report word
  // rpt_valid has only the reset gate after its flop, and rpt_data an AND-OR
  // of the two registers
  assign rpt_valid = offered & output_reset_n;
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      out_word[i] = out_data[1][i] & select[i / 12] | out_data[0][i] & select_n[i / 12];
    end
  end

  assign rpt_data = {out_word[47:12], 16'd0, out_word[11:0]};

endmodule
