`timescale 1ns/1ps

// BLOCK names the level and CHAINS its number of chains; CFG_CLK and
// SCAN_MODE connect those ports; chain lengths and polarities come as plusargs
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MAX_BITS = 1 << 16;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              cfg_clk = 1'b0;
  logic              cfg_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `BLOCK u_block (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
`ifdef CFG_CLK
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
`endif
`ifdef SCAN_MODE
    .scan_mode (scan_mode),
`endif
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clocks at 100 MHz, in phase
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  int  length [CHAINS];
  int  invert [CHAINS];
  int  extra = 100;
  bit  pattern [CHAINS][MAX_BITS];
  int  errors [CHAINS];
  int  cycles = 0;

  initial begin
    logic [31:0] lfsr;
    int sent;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain])) begin
        $display("scan_shift_sim: FAIL, no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] + extra > MAX_BITS) begin
        $display("scan_shift_sim: FAIL, chain %0d is longer than the testbench takes", chain);
        $finish;
      end
      if (length[chain] + extra > cycles) begin
        cycles = length[chain] + extra;
      end
    end

    // a pseudo-random pattern, different in each chain
    lfsr = 32'hACE1_2357;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain] + extra; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // Drive at the falling edge, and read scan_out there before the next
    // rising edge: bit k then appears in slot k + length.
    for (int slot = 0; slot < 2 * cycles; slot++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent = slot - length[chain];
        if (sent >= 0 && sent < length[chain] + extra) begin
          if (scan_out[chain] !== (pattern[chain][sent] ^ invert[chain][0])) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("chain %0d: bit %0d came out as %b at slot %0d", chain, sent, scan_out[chain], slot);
            end
          end
        end
        scan_in[chain] = slot < length[chain] + extra ? pattern[chain][slot] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits shifted, %0d wrong",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               length[chain] + extra, errors[chain]);
    end
    if (errors.sum() == 0) begin
      $display("scan_shift_sim: PASS");
    end else begin
      $display("scan_shift_sim: FAIL");
    end
    $finish;
  end

endmodule
