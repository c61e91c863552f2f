module rsm_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // record stream
  input  logic        rec_tvalid,
  output logic        rec_tready,
  input  logic [63:0] rec_tdata,
  input  logic [7:0]  rec_tkeep,
  input  logic        rec_tlast,

  // report stream
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,

  // AXI4-Lite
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

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int LANES = rsm_pkg::LANES;

  // resets
  logic       core_reset_n;
  logic       cfg_reset_n;
  logic       cfg_core_reset_n;
  logic [3:0] tile_reset_n;
  logic       tile0_reset_n;
  logic       reporter_reset_n;
  logic [3:0] tile_up;
  logic [3:0] reporter_up_flags;
  logic       reporter_up;
  logic       reset_done;

  rsm_reset_control u_reset_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_reset_n    (core_reset_n),
    .cfg_reset_n     (cfg_reset_n),
    .cfg_core_reset_n(cfg_core_reset_n),
    .tile_reset_n    (tile_reset_n),
    .reporter_reset_n(reporter_reset_n),
    .tile_up         (tile_up),
    .reporter_up_in  (reporter_up_flags),
    .reporter_up     (reporter_up),
    .reset_done      (reset_done)
  );

  // record input
  logic        dist_en;
  logic        align_start;
  logic        running;
  logic        discarding;
  logic [31:0] records;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [31:0] beat_number;

  rsm_record_input u_record_input (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .rec_tkeep   (rec_tkeep),
    .rec_tlast   (rec_tlast),
    .dist_en     (dist_en),
    .align_start (align_start),
    .running     (running),
    .discarding  (discarding),
    .records     (records),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_last   (beat_last),
    .beat_number (beat_number)
  );

  // distributor
  logic [3:0]  bus_valid;
  logic [63:0] bus_data;
  logic [7:0]  bus_keep;
  logic        bus_last;
  logic [3:0]  rec_credit;
  logic [3:0]  rec_up;

  rsm_distributor u_distributor (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_number   (beat_number),
    .bus_valid     (bus_valid),
    .bus_data      (bus_data),
    .bus_keep      (bus_keep),
    .bus_last      (bus_last),
    .tile_credit_in(rec_credit),
    .tile_up_in    (rec_up),
    .tile_up       (tile_up)
  );

  // configuration
  logic        request;
  logic        request_write;
  logic [17:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  rsm_config_axil u_config_axil (
    .cfg_clk        (cfg_clk),
    .cfg_reset_n    (cfg_reset_n),
    .cfg_core_reset_n(cfg_core_reset_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_done      (reset_done)
  );

  // register bus
  logic             reg_we;
  logic [13:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       tile_req;
  logic [3:0][31:0] tile_rdata;
  logic [3:0]       tile_ack;
  logic [3:0]       tile_err;
  logic [3:0][LANES-1:0] tile_idle;
  logic             reporter_req;
  logic [31:0]      reporter_rdata;
  logic             reporter_ack;
  logic             reporter_err;
  logic             block_req;
  logic [31:0]      block_rdata;
  logic             block_ack;
  logic             block_err;

  rsm_register_master u_register_master (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .reset_done       (reset_done),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .bus_we           (reg_we),
    .bus_addr         (reg_addr),
    .bus_wdata        (reg_wdata),
    .tile_req         (tile_req),
    .tile_rdata_in    (tile_rdata),
    .tile_ack_in      (tile_ack),
    .tile_err_in      (tile_err),
    .tile_idle_in     (tile_idle),
    .reporter_req     (reporter_req),
    .reporter_rdata_in(reporter_rdata),
    .reporter_ack_in  (reporter_ack),
    .reporter_err_in  (reporter_err),
    .block_req        (block_req),
    .block_rdata      (block_rdata),
    .block_ack        (block_ack),
    .block_err        (block_err)
  );

  logic report_stall;

  rsm_block_registers u_block_registers (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .reg_req     (block_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr[12:0]),
    .reg_wdata   (reg_wdata[1:0]),
    .reg_rdata   (block_rdata),
    .reg_ack     (block_ack),
    .reg_err     (block_err),
    .dist_en     (dist_en),
    .align_start (align_start),
    .running     (running),
    .discarding  (discarding),
    .tile_up     (tile_up),
    .reporter_up (reporter_up),
    .report_stall(report_stall),
    .records     (records)
  );

  // report output
  logic        word_valid;
  logic [47:0] word_data;
  logic        word_credit;
  logic        word_up;

  rsm_report_output u_report_output (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .word_valid_in(word_valid),
    .word_data_in (word_data),
    .word_credit  (word_credit),
    .word_up      (word_up),
    .reporter_up  (reporter_up),
    .report_stall (report_stall),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data)
  );

  // tile 0 channel stage
  logic        tile0_rec_valid;
  logic [63:0] tile0_rec_data;
  logic [7:0]  tile0_rec_keep;
  logic        tile0_rec_last;
  logic        tile0_reg_req;
  logic        tile0_reg_we;
  logic [13:0] tile0_reg_addr;
  logic [31:0] tile0_reg_wdata;
  logic        tile0_id_credit;
  logic        tile0_id_up;
  logic        tile0_rec_credit;
  logic        tile0_rec_up;
  logic [31:0] tile0_reg_rdata;
  logic        tile0_reg_ack;
  logic        tile0_reg_err;
  logic [LANES-1:0] tile0_reg_idle;
  logic        tile0_id_valid;
  logic [53:0] tile0_id_data;

  // reporter side of the list-word links
  logic [3:0]  list_valid;
  logic [3:0][53:0] list_data;
  logic [3:0]  list_credit;
  logic [3:0]  list_up;

  rsm_channel_stage u_channel_stage (
    .core_clk      (core_clk),
    .reset_n_in    (tile_reset_n[0]),
    .reset_n_out   (tile0_reset_n),
    .rec_valid_in  (bus_valid[0]),
    .rec_data_in   (bus_data),
    .rec_keep_in   (bus_keep),
    .rec_last_in   (bus_last),
    .rec_valid_out (tile0_rec_valid),
    .rec_data_out  (tile0_rec_data),
    .rec_keep_out  (tile0_rec_keep),
    .rec_last_out  (tile0_rec_last),
    .reg_req_in    (tile_req[0]),
    .reg_we_in     (reg_we),
    .reg_addr_in   (reg_addr),
    .reg_wdata_in  (reg_wdata),
    .reg_req_out   (tile0_reg_req),
    .reg_we_out    (tile0_reg_we),
    .reg_addr_out  (tile0_reg_addr),
    .reg_wdata_out (tile0_reg_wdata),
    .id_credit_in  (list_credit[0]),
    .id_up_in      (list_up[0]),
    .id_credit_out (tile0_id_credit),
    .id_up_out     (tile0_id_up),
    .rec_credit_in (tile0_rec_credit),
    .rec_up_in     (tile0_rec_up),
    .rec_credit_out(rec_credit[0]),
    .rec_up_out    (rec_up[0]),
    .reg_rdata_in  (tile0_reg_rdata),
    .reg_ack_in    (tile0_reg_ack),
    .reg_err_in    (tile0_reg_err),
    .reg_idle_in   (tile0_reg_idle),
    .reg_rdata_out (tile_rdata[0]),
    .reg_ack_out   (tile_ack[0]),
    .reg_err_out   (tile_err[0]),
    .reg_idle_out  (tile_idle[0]),
    .id_valid_in   (tile0_id_valid),
    .id_data_in    (tile0_id_data),
    .id_valid_out  (list_valid[0]),
    .id_data_out   (list_data[0])
  );

  // tiles
  rsm_tile u_tile0 (
    .core_clk  (core_clk),
    .core_rst_n(tile0_reset_n),
    .rec_valid (tile0_rec_valid),
    .rec_data  (tile0_rec_data),
    .rec_keep  (tile0_rec_keep),
    .rec_last  (tile0_rec_last),
    .rec_credit(tile0_rec_credit),
    .rec_up    (tile0_rec_up),
    .id_valid  (tile0_id_valid),
    .id_data   (tile0_id_data),
    .id_credit (tile0_id_credit),
    .id_up     (tile0_id_up),
    .reg_req   (tile0_reg_req),
    .reg_we    (tile0_reg_we),
    .reg_addr  (tile0_reg_addr),
    .reg_wdata (tile0_reg_wdata),
    .reg_rdata (tile0_reg_rdata),
    .reg_ack   (tile0_reg_ack),
    .reg_err   (tile0_reg_err),
    .reg_idle  (tile0_reg_idle),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  rsm_tile u_tile1 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[1]),
    .rec_valid (bus_valid[1]),
    .rec_data  (bus_data),
    .rec_keep  (bus_keep),
    .rec_last  (bus_last),
    .rec_credit(rec_credit[1]),
    .rec_up    (rec_up[1]),
    .id_valid  (list_valid[1]),
    .id_data   (list_data[1]),
    .id_credit (list_credit[1]),
    .id_up     (list_up[1]),
    .reg_req   (tile_req[1]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (tile_rdata[1]),
    .reg_ack   (tile_ack[1]),
    .reg_err   (tile_err[1]),
    .reg_idle  (tile_idle[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  rsm_tile u_tile2 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[2]),
    .rec_valid (bus_valid[2]),
    .rec_data  (bus_data),
    .rec_keep  (bus_keep),
    .rec_last  (bus_last),
    .rec_credit(rec_credit[2]),
    .rec_up    (rec_up[2]),
    .id_valid  (list_valid[2]),
    .id_data   (list_data[2]),
    .id_credit (list_credit[2]),
    .id_up     (list_up[2]),
    .reg_req   (tile_req[2]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (tile_rdata[2]),
    .reg_ack   (tile_ack[2]),
    .reg_err   (tile_err[2]),
    .reg_idle  (tile_idle[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  rsm_tile u_tile3 (
    .core_clk  (core_clk),
    .core_rst_n(tile_reset_n[3]),
    .rec_valid (bus_valid[3]),
    .rec_data  (bus_data),
    .rec_keep  (bus_keep),
    .rec_last  (bus_last),
    .rec_credit(rec_credit[3]),
    .rec_up    (rec_up[3]),
    .id_valid  (list_valid[3]),
    .id_data   (list_data[3]),
    .id_credit (list_credit[3]),
    .id_up     (list_up[3]),
    .reg_req   (tile_req[3]),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (tile_rdata[3]),
    .reg_ack   (tile_ack[3]),
    .reg_err   (tile_err[3]),
    .reg_idle  (tile_idle[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  // reporter
  rsm_reporter u_reporter (
    .core_clk  (core_clk),
    .core_rst_n(reporter_reset_n),
    .t0_valid  (list_valid[0]),
    .t0_data   (list_data[0]),
    .t0_credit (list_credit[0]),
    .t0_up     (list_up[0]),
    .t1_valid  (list_valid[1]),
    .t1_data   (list_data[1]),
    .t1_credit (list_credit[1]),
    .t1_up     (list_up[1]),
    .t2_valid  (list_valid[2]),
    .t2_data   (list_data[2]),
    .t2_credit (list_credit[2]),
    .t2_up     (list_up[2]),
    .t3_valid  (list_valid[3]),
    .t3_data   (list_data[3]),
    .t3_credit (list_credit[3]),
    .t3_up     (list_up[3]),
    .rpt_valid (word_valid),
    .rpt_data  (word_data),
    .rpt_credit(word_credit),
    .rpt_up    (word_up),
    .reg_req   (reporter_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr[12:0]),
    .reg_wdata (reg_wdata),
    .reg_rdata (reporter_rdata),
    .reg_ack   (reporter_ack),
    .reg_err   (reporter_err),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  assign reporter_up_flags = list_up;

  // the top's own chains are stitched at insertion
  logic unused_scan;

  assign unused_scan = ^scan_in[1:0];
  assign scan_out[1:0] = 2'b00;

endmodule
