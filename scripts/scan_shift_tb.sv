// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  // Ports of the netlist
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         idx_tvalid = 1'b0;
  logic [63:0]  idx_tdata = '0;
  logic         idx_tlast = 1'b0;
  logic         tup_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [511:0] pt_in = '0;
  logic [31:0]  rx_data0 = '0;
  logic [31:0]  rx_data1 = '0;
  logic [31:0]  rx_data2 = '0;
  logic [31:0]  rx_data3 = '0;
  logic         rx_frame0 = 1'b0;
  logic         rx_frame1 = 1'b0;
  logic         rx_frame2 = 1'b0;
  logic         rx_frame3 = 1'b0;
  logic         rx_parity0 = 1'b0;
  logic         rx_parity1 = 1'b0;
  logic         rx_parity2 = 1'b0;
  logic         rx_parity3 = 1'b0;
  logic         rx_fclk0 = 1'b0;
  logic         rx_fclk1 = 1'b0;
  logic         rx_fclk2 = 1'b0;
  logic         rx_fclk3 = 1'b0;
  logic         rx_rst_n0 = 1'b1;
  logic         rx_rst_n1 = 1'b1;
  logic         rx_rst_n2 = 1'b1;
  logic         rx_rst_n3 = 1'b1;
  wire          idx_tready;
  wire          tup_tvalid;
  wire  [511:0] tup_tdata;
  wire  [22:0]  tup_tuser;
  wire          tup_tlast;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;
  wire  [511:0] pt_out;
  wire  [31:0]  tx_data;
  wire          tx_fclk;

  pianola_gse dut (.*);

  // Shift clock, 10 ns
  always #5 core_clk = ~core_clk;

  // Shift the pattern in and print scan_out
  // Each word goes in 2.5 ns after a rising edge and scan_out is read 1 ns before the next one.
  logic [15:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +pattern= and +cycles= are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: at most %0d cycles", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5 scan_in = pattern[cycle];
      #6.5 $display("SO %0d %b", cycle, scan_out);
      @(posedge core_clk);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
