// Register port driver

`timescale 1ns/1ps

module gse_reg_driver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import gse_tb_pkg::*;

  bit busy = 0;
  bit ack_seen = 0;
  longint first_sample_cycle;
  int unsigned late_allowed = 0;

  // Judge reset values from the second edge, because the reset may fall at the first
  logic reset_seen = 1'b0;

  always @(negedge core_clk)
    reset_seen <= (core_rst_n !== 1'b1);

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Check every acknowledge
  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (reg_ack === 1'b1 && reset_seen && !gse_score_pkg::scan_active)
        gse_score_pkg::fault("reg_ack high while core_rst_n is low");
    end else if (!gse_score_pkg::scan_active) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        gse_score_pkg::fault("reg_ack unknown");
      if (reg_ack === 1'b1 && !busy)
        gse_score_pkg::fault("reg_ack without a request");
    end
  end

  // Drive random register requests while scan_mode is 1
  bit scrambled = 0;

  always @(negedge core_clk) begin
    if (gse_score_pkg::scan_active && gse_score_pkg::scan_traffic) begin
      reg_req = 1'(random32());
      reg_write = 1'(random32());
      reg_addr = {2'b00, 4'(random32()), 2'b00};
      reg_wdata = random32();
      scrambled = 1;
    end else if (scrambled) begin
      reg_req = 1'b0;
      scrambled = 0;
    end
  end

  // Run one register access
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge core_clk);
    busy = 1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    first_sample_cycle = cycle;
    waited = 0;
    forever begin
      @(negedge core_clk);
      waited++;
      if (reg_ack === 1'b1)
        break;
      if (waited > 2 + late_allowed) begin
        gse_score_pkg::fault($sformatf("no reg_ack %0d cycles after request to %02h", waited, addr));
        if (waited > 1000)
          break;
      end
    end
    rdata = reg_rdata;
    if (write && reg_rdata !== 32'h0)
      gse_score_pkg::fault($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));

    // Drop the request after the acknowledge
    @(negedge core_clk);
    if (reg_ack === 1'b1)
      gse_score_pkg::fault("reg_ack high for more than one cycle");
    reg_req = 1'b0;
    reg_write = 1'(random32());
    reg_addr = 8'(random32());
    reg_wdata = random32();
    busy = 0;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    access(0, addr, '0, rdata);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1, addr, wdata, ignored);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      gse_score_pkg::fault($sformatf("register %02h read %08h expected %08h under mask %08h",
                                     addr, rdata, value, mask));
  endtask

endmodule
