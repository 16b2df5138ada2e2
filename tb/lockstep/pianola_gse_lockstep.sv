// Lockstep comparison with the reference RTL

`timescale 1ns/1ps

// The checker is bound into the design rather than wrapped around it, because the alignment monitor
// reaches into the design by hierarchical names below gse_bench_top.tb.dut, which a wrapper would hide.
//
// Compared, and masked where the interface specification gives the port no value:
//   idx_tready, tup_tvalid, reg_ack, reg_rdata  every cycle, outside the scan window
//   tup_tdata                                    while the reference's tup_tvalid is high, outside the scan window
//   tup_tuser, tup_tlast                         as tup_tdata, and also in reset and until the first tuple after it
//   pt_out                                       every cycle after two edges with scan_en low
//   scan_out                                     every cycle
//   tx_data                                      both phases of every cycle, except from a core reset's fall to
//                                                the next high phase, which may still show an old half word
//   tx_fclk                                      both phases of every cycle
// The scan window runs from the first cycle with scan_mode high to the next cycle in reset with scan_mode
// low, because chain flops show chain data in shift and a core reset must follow every scan test.
module pianola_gse_lockstep #(
  parameter int ENTRIES = 44
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         idx_tvalid,
  input  logic         idx_tready,
  input  logic [63:0]  idx_tdata,
  input  logic         idx_tlast,
  input  logic         tup_tvalid,
  input  logic         tup_tready,
  input  logic [511:0] tup_tdata,
  input  logic [22:0]  tup_tuser,
  input  logic         tup_tlast,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  input  logic [15:0]  scan_out,
  input  logic [511:0] pt_in,
  input  logic [511:0] pt_out,
  input  logic [31:0]  rx_data0,
  input  logic [31:0]  rx_data1,
  input  logic [31:0]  rx_data2,
  input  logic [31:0]  rx_data3,
  input  logic         rx_frame0,
  input  logic         rx_frame1,
  input  logic         rx_frame2,
  input  logic         rx_frame3,
  input  logic         rx_parity0,
  input  logic         rx_parity1,
  input  logic         rx_parity2,
  input  logic         rx_parity3,
  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  input  logic         rx_fclk2,
  input  logic         rx_fclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [31:0]  tx_data,
  input  logic         tx_fclk
);

  // Sample 10 ps after each core_clk edge, once every zero-delay output has settled
  localparam real SAMPLE_DELAY_NS = 0.010;
  localparam int ERRORS_SHOWN = 20;
  localparam int MASKED_SHOWN = 5;

  // Reasons for a port to have no value
  localparam string SCAN = "in the scan window";
  localparam string NO_TUPLE = "while the reference's tup_tvalid is low";
  localparam string SHIFTED = "within two edges of the start or of scan_en high";
  localparam string RESET_FALL = "between a core reset's fall and the next high phase";

  typedef enum int {
    IDX_TREADY, TUP_TVALID, TUP_TDATA, TUP_TUSER, TUP_TLAST, REG_ACK, REG_RDATA, SCAN_OUT, PT_OUT,
    TX_DATA_HIGH, TX_DATA_LOW, TX_FCLK_HIGH, TX_FCLK_LOW, PORTS
  } port_t;

  string port_name [PORTS] = '{"idx_tready", "tup_tvalid", "tup_tdata", "tup_tuser", "tup_tlast", "reg_ack",
                               "reg_rdata", "scan_out", "pt_out", "tx_data high phase", "tx_data low phase",
                               "tx_fclk high phase", "tx_fclk low phase"};

  // Outputs of the reference
  logic         ref_idx_tready;
  logic         ref_tup_tvalid;
  logic [511:0] ref_tup_tdata;
  logic [22:0]  ref_tup_tuser;
  logic         ref_tup_tlast;
  logic         ref_reg_ack;
  logic [31:0]  ref_reg_rdata;
  logic [15:0]  ref_scan_out;
  logic [511:0] ref_pt_out;
  logic [31:0]  ref_tx_data;
  logic         ref_tx_fclk;

  pianola_gse_ref #(
    .ENTRIES (ENTRIES)
  ) u_ref (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .idx_tvalid (idx_tvalid),
    .idx_tready (ref_idx_tready),
    .idx_tdata  (idx_tdata),
    .idx_tlast  (idx_tlast),
    .tup_tvalid (ref_tup_tvalid),
    .tup_tready (tup_tready),
    .tup_tdata  (ref_tup_tdata),
    .tup_tuser  (ref_tup_tuser),
    .tup_tlast  (ref_tup_tlast),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (ref_reg_ack),
    .reg_rdata  (ref_reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out),
    .pt_in      (pt_in),
    .pt_out     (ref_pt_out),
    .rx_data0   (rx_data0),
    .rx_data1   (rx_data1),
    .rx_data2   (rx_data2),
    .rx_data3   (rx_data3),
    .rx_frame0  (rx_frame0),
    .rx_frame1  (rx_frame1),
    .rx_frame2  (rx_frame2),
    .rx_frame3  (rx_frame3),
    .rx_parity0 (rx_parity0),
    .rx_parity1 (rx_parity1),
    .rx_parity2 (rx_parity2),
    .rx_parity3 (rx_parity3),
    .rx_fclk0   (rx_fclk0),
    .rx_fclk1   (rx_fclk1),
    .rx_fclk2   (rx_fclk2),
    .rx_fclk3   (rx_fclk3),
    .rx_rst_n0  (rx_rst_n0),
    .rx_rst_n1  (rx_rst_n1),
    .rx_rst_n2  (rx_rst_n2),
    .rx_rst_n3  (rx_rst_n3),
    .tx_data    (ref_tx_data),
    .tx_fclk    (ref_tx_fclk)
  );

  // Counts
  longint cycles = 0;
  longint compared [PORTS];
  longint masked [PORTS];
  longint mismatches [PORTS];
  longint masked_differences [PORTS];
  longint mismatch_total = 0;
  longint masked_difference_total = 0;
  longint reason_differences [string];

  initial begin
    foreach (compared[port]) begin
      compared[port] = 0;
      masked[port] = 0;
      mismatches[port] = 0;
      masked_differences[port] = 0;
    end
  end

  // Compare one port, or count a difference under the reason that the port has no value
  // An empty reason compares.
  function automatic void judge(port_t port, string reason, logic [511:0] current, logic [511:0] reference);
    string text;
    if (reason == "") begin
      compared[port]++;
      if (current !== reference) begin
        mismatches[port]++;
        mismatch_total++;
        text = $sformatf("lockstep mismatch in cycle %0d at %0.3f ns: %s current %0h, reference %0h",
                         cycles, $realtime, port_name[port], current, reference);
        if (mismatch_total <= ERRORS_SHOWN)
          $error("%s", text);
        gse_score_pkg::fault(text);
      end
    end else begin
      masked[port]++;
      if (current !== reference) begin
        masked_differences[port]++;
        masked_difference_total++;
        reason_differences[reason] = reason_differences.exists(reason) ? reason_differences[reason] + 1 : 1;
        if (masked_difference_total <= MASKED_SHOWN)
          $display("- lockstep: masked difference (%s) in cycle %0d at %0.3f ns: %s current %0h, reference %0h",
                   reason, cycles, $realtime, port_name[port], current, reference);
      end
    end
  endfunction

  // Track the windows without a value
  bit scan_window = 0;
  bit tuple_since_reset = 0;
  int pass_edges = 0;
  realtime reset_fall_ns = 0.0;
  realtime high_sample_ns = -1.0;

  always @(negedge core_rst_n)
    reset_fall_ns = $realtime;

  // Compare the cycle that starts at this edge, and the high phase of the link
  always @(posedge core_clk) begin
    string chain;
    string tuple_data;
    string tuple_side;
    string pass;
    string link;
    #(SAMPLE_DELAY_NS);
    cycles++;
    if (scan_mode !== 1'b0)
      scan_window = 1;
    else if (core_rst_n === 1'b0)
      scan_window = 0;
    if (core_rst_n === 1'b0)
      tuple_since_reset = 0;
    pass_edges = (scan_en === 1'b0) ? ((pass_edges < 2) ? pass_edges + 1 : 2) : 0;

    // Name the reason for each group of ports to have no value
    chain = scan_window ? SCAN : "";
    tuple_data = (chain != "") ? chain : (ref_tup_tvalid !== 1'b1) ? NO_TUPLE : "";
    tuple_side = (tuple_data == NO_TUPLE && !tuple_since_reset) ? "" : tuple_data;
    pass = (pass_edges < 2) ? SHIFTED : "";
    link = (reset_fall_ns > high_sample_ns) ? RESET_FALL : "";

    judge(IDX_TREADY, chain, 512'(idx_tready), 512'(ref_idx_tready));
    judge(TUP_TVALID, chain, 512'(tup_tvalid), 512'(ref_tup_tvalid));
    judge(TUP_TDATA, tuple_data, tup_tdata, ref_tup_tdata);
    judge(TUP_TUSER, tuple_side, 512'(tup_tuser), 512'(ref_tup_tuser));
    judge(TUP_TLAST, tuple_side, 512'(tup_tlast), 512'(ref_tup_tlast));
    judge(REG_ACK, chain, 512'(reg_ack), 512'(ref_reg_ack));
    judge(REG_RDATA, chain, 512'(reg_rdata), 512'(ref_reg_rdata));
    judge(SCAN_OUT, "", 512'(scan_out), 512'(ref_scan_out));
    judge(PT_OUT, pass, pt_out, ref_pt_out);
    judge(TX_DATA_HIGH, link, 512'(tx_data), 512'(ref_tx_data));
    judge(TX_FCLK_HIGH, "", 512'(tx_fclk), 512'(ref_tx_fclk));

    if (tuple_data == "")
      tuple_since_reset = 1;
    high_sample_ns = $realtime;
  end

  // Compare the low phase of the link
  always @(negedge core_clk) begin
    #(SAMPLE_DELAY_NS);
    if (high_sample_ns >= 0.0) begin
      judge(TX_DATA_LOW, (reset_fall_ns > high_sample_ns) ? RESET_FALL : "", 512'(tx_data), 512'(ref_tx_data));
      judge(TX_FCLK_LOW, "", 512'(tx_fclk), 512'(ref_tx_fclk));
    end
  end

  // Report the counts after the bench's verdict
  // Every line starts with "- ", so the verdict stays the last other line of the log.
  final begin
    string counts;
    string separator;
    counts = "";
    separator = "";
    foreach (compared[port]) begin
      counts = {counts, separator, $sformatf("%s %0d", port_name[port], compared[port])};
      separator = ", ";
    end
    $display("- lockstep: %0d core cycles compared, %0d mismatches, %0d masked differences",
             cycles, mismatch_total, masked_difference_total);
    $display("- lockstep: compared per port: %s", counts);
    counts = "";
    separator = "";
    foreach (masked[port]) begin
      counts = {counts, separator, $sformatf("%s %0d", port_name[port], masked[port])};
      separator = ", ";
    end
    $display("- lockstep: masked per port: %s", counts);
    foreach (mismatches[port])
      if (mismatches[port] != 0)
        $display("- lockstep: %0d mismatches at %s", mismatches[port], port_name[port]);
    foreach (masked_differences[port])
      if (masked_differences[port] != 0)
        $display("- lockstep: %0d masked differences at %s", masked_differences[port], port_name[port]);
    foreach (reason_differences[reason])
      $display("- lockstep: %0d masked differences %s", reason_differences[reason], reason);
    if (cycles == 0)
      $display("BENCH FAIL: lockstep compared no core cycles");
  end

endmodule

// Check every instance of the design against the reference
bind pianola_gse pianola_gse_lockstep #(.ENTRIES(ENTRIES)) u_lockstep (.*);
