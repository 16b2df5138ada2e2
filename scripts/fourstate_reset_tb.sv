// Four-state reset check of the top
`timescale 1ns/1ps
module fourstate_reset_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_FROM_CYCLE = 3;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 9;

  // Ports of the top
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         idx_tvalid = 1'b0;
  logic [63:0]  idx_tdata = '0;
  logic         idx_tlast = 1'b0;
  logic         tup_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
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
  logic         rx_parity0 = 1'b1;
  logic         rx_parity1 = 1'b1;
  logic         rx_parity2 = 1'b1;
  logic         rx_parity3 = 1'b1;
  logic         rx_fclk0 = 1'b0;
  logic         rx_fclk1 = 1'b0;
  logic         rx_fclk2 = 1'b0;
  logic         rx_fclk3 = 1'b0;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         rx_rst_n3 = 1'b0;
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

  // Core clock at 800 MHz, receive clocks at 1 GHz on their own phases
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #0.11;
    forever #0.5 rx_fclk0 = ~rx_fclk0;
  end
  initial begin
    #0.37;
    forever #0.5 rx_fclk1 = ~rx_fclk1;
  end
  initial begin
    #0.23;
    forever #0.5 rx_fclk2 = ~rx_fclk2;
  end
  initial begin
    #0.41;
    forever #0.5 rx_fclk3 = ~rx_fclk3;
  end

  // Drive idle beats with odd parity, centred between receive clock edges
  always @(rx_fclk0) begin
    #0.25 rx_data0 = $urandom;
    rx_parity0 = ~(^rx_data0 ^ rx_frame0);
  end
  always @(rx_fclk1) begin
    #0.25 rx_data1 = $urandom;
    rx_parity1 = ~(^rx_data1 ^ rx_frame1);
  end
  always @(rx_fclk2) begin
    #0.25 rx_data2 = $urandom;
    rx_parity2 = ~(^rx_data2 ^ rx_frame2);
  end
  always @(rx_fclk3) begin
    #0.25 rx_data3 = $urandom;
    rx_parity3 = ~(^rx_data3 ^ rx_frame3);
  end

  // Drive the core inputs with known random values
  always @(posedge core_clk) begin
    #0.2;
    idx_tvalid = $urandom_range(1);
    idx_tdata = {$urandom, $urandom};
    idx_tlast = $urandom_range(7) == 0;
    tup_tready = $urandom_range(3) != 0;
    scan_in = $urandom;
    for (int word = 0; word < 16; word++) begin
      pt_in[32 * word +: 32] = $urandom;
    end
  end

  // Run register reads and writes by the port's handshake
  // The first access reads STATUS, so that reg_rdata shows ERROR straight after the reset.
  bit first_access = 1'b1;
  always @(posedge core_clk) begin
    #0.2;
    if (reg_req && reg_ack) begin
      reg_req = 1'b0;
    end else if (!reg_req && $urandom_range(3) == 0) begin
      reg_req = 1'b1;
      reg_write = first_access ? 1'b0 : 1'($urandom_range(1));
      reg_addr = first_access ? 8'h08 : 8'(4 * $urandom_range(12));
      reg_wdata = $urandom;
      first_access = 1'b0;
    end
  end

  // Hold every reset for its minimum length, then release them together
  int seed;
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #(RESET_CYCLES * CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    {rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = 4'b1111;
    $display("reset released at %0.3f ns after %0d core_clk cycles", $realtime, RESET_CYCLES);
  end

  // Sample the control outputs and the read data in both phases of core_clk
  // The read data counts as wrong when unknown, or when not 0 outside the ack cycle.
  string names [OUTPUTS] = '{"idx_tready", "tup_tvalid", "tup_tlast", "tup_tuser", "reg_ack", "tx_fclk", "tx_data",
                              "scan_out", "reg_rdata"};
  int samples;
  int unknown [OUTPUTS];
  int reported;

  task automatic sample();
    logic unknown_now [OUTPUTS];
    unknown_now[0] = $isunknown(idx_tready);
    unknown_now[1] = $isunknown(tup_tvalid);
    unknown_now[2] = $isunknown(tup_tlast);
    unknown_now[3] = $isunknown(tup_tuser);
    unknown_now[4] = $isunknown(reg_ack);
    unknown_now[5] = $isunknown(tx_fclk);
    unknown_now[6] = $isunknown(tx_data);
    unknown_now[7] = $isunknown(scan_out);
    unknown_now[8] = $isunknown(reg_rdata) || (reg_ack !== 1'b1 && reg_rdata !== 32'd0);
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_now[index]) begin
        unknown[index]++;
        if (reported < 10) begin
          $display("UNKNOWN %s at %0.3f ns", names[index], $realtime);
          reported++;
        end
      end
    end
  endtask

  initial begin
    repeat (CHECK_FROM_CYCLE) @(posedge core_clk);
    $display("checking from core_clk cycle %0d of the reset", CHECK_FROM_CYCLE);
    repeat (RESET_CYCLES - CHECK_FROM_CYCLE + RUN_CYCLES) begin
      #0.3 sample();
      @(negedge core_clk);
      #0.3 sample();
      @(posedge core_clk);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s samples %0d unknown %0d", names[index], samples, unknown[index]);
    end
    if (unknown.sum() == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL: %0d unknown samples", unknown.sum());
    end
    $finish;
  end

endmodule
