module rsm_block_registers (
  input  logic        core_clk,
  input  logic        core_reset_n,

  // register bus
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [12:0] reg_addr,
  input  logic [1:0]  reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        reg_err,

  // control and status
  output logic        dist_en,
  output logic        align_start,
  input  logic        running,
  input  logic        discarding,
  input  logic [3:0]  tile_up,
  input  logic        reporter_up,
  input  logic        report_stall,
  input  logic [31:0] records
);

  localparam logic [12:0] CTRL = 13'h0;
  localparam logic [12:0] STATUS = 13'h1;
  localparam logic [12:0] RECORDS = 13'h2;

  logic align;
  logic write_ctrl;

  assign write_ctrl = reg_req & reg_we & (reg_addr == CTRL);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dist_en <= 1'b0;
      align <= 1'b0;
      align_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        dist_en <= reg_wdata[0];
        align <= reg_wdata[1];
      end
      align_start <= write_ctrl & reg_wdata[0] & reg_wdata[1] & ~dist_en;
    end
  end

  // answer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        case (reg_addr)
          CTRL: begin
            if (!reg_we) begin
              reg_rdata <= {30'd0, align, dist_en};
            end
          end
          STATUS: begin
            if (reg_we) begin
              reg_err <= 1'b1;
            end else begin
              // bit 2 REPORT_STALL: a report word offered and not taken in
              // the serving cycle (Interface, Block registers)
              reg_rdata <= {23'd0, reporter_up, tile_up, 1'b0, report_stall, discarding, running};
            end
          end
          RECORDS: begin
            if (reg_we) begin
              reg_err <= 1'b1;
            end else begin
              reg_rdata <= records;
            end
          end
          default: begin
            reg_err <= 1'b1;
          end
        endcase
      end
    end
  end

endmodule
