module rsm_reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,

  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic       cfg_core_reset_n,
  output logic [3:0] tile_reset_n,
  output logic       reporter_reset_n,

  input  logic [3:0] tile_up,
  input  logic [3:0] reporter_up_in,
  output logic       reporter_up,
  output logic       reset_done
);

  // synchronizers
  rsm_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .rst_out_n(core_reset_n)
  );

  rsm_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .rst_out_n(cfg_reset_n)
  );

  // the core reset also enters the configuration domain through its own
  // synchronizer, so that the AXI4-Lite side stops as soon as the core reset
  // is asserted and not only once the reset-done flag has crossed
  rsm_reset_sync u_cfg_core_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .rst_out_n(cfg_core_reset_n)
  );

  // partition resets
  // core_reset_n falls with core_rst_n at any moment of a core_clk cycle.
  // partition_reset_n alone samples it, so that every partition's reset
  // starts from the same edge and their order below holds at the assertion
  // as well as at the release. tile 0's copy takes one more flop in the
  // channel stage. the reporter's trails tile 0's by four cycles, so that a
  // list word sent by a tile just before its own reset still reaches the
  // reporter inside its reset
  logic       partition_reset_n;
  logic [5:0] reporter_delay_n;

  always_ff @(posedge core_clk) begin
    partition_reset_n <= core_reset_n;
    tile_reset_n <= {4{partition_reset_n}};
    reporter_delay_n <= {reporter_delay_n[4:0], partition_reset_n};
  end

  assign reporter_reset_n = reporter_delay_n[5];

  // reporter flags
  logic [3:0] reporter_up_q;

  always_ff @(posedge core_clk) begin
    reporter_up_q <= reporter_up_in;
  end

  assign reporter_up = &reporter_up_q;

  // reset done
  // a flag counts only once it has been seen low after the top's reset,
  // because every partition leaves reset later than the top
  logic [7:0] up_flags;
  logic [7:0] seen_low;

  assign up_flags = {reporter_up_q, tile_up};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      seen_low <= '0;
      reset_done <= 1'b0;
    end else begin
      seen_low <= seen_low | ~up_flags;
      reset_done <= &(seen_low & up_flags);
    end
  end

endmodule
