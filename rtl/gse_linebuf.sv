// Line buffer banks and port arbitration
module gse_linebuf (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_mode,
  output logic         init_busy,

  // Stage 1 tag read
  input  logic         head_valid,
  input  logic         head_bank,
  input  logic [7:0]   head_set,
  output logic [1:0]   tag_port_busy,
  output logic [23:0]  tag_word0,
  output logic [23:0]  tag_word1,

  // Fill write
  input  logic         fill_request,
  input  logic         fill_bank,
  input  logic [7:0]   fill_set,
  input  logic [22:0]  fill_tag,
  input  logic [511:0] fill_data,
  output logic         fill_grant,

  // Stage 3 hit read
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_set,

  // Release line read
  input  logic         line_request,
  input  logic         line_bank,
  input  logic [7:0]   line_set,
  output logic         line_grant,

  // Stage 2 hold per bank
  output logic [1:0]   bank_busy,

  // Data macro outputs per bank
  output logic [511:0] data_word0,
  output logic [511:0] data_word1
);

  localparam logic [8:0] INIT_LAST = 9'd383;
  localparam int SLICE_BITS = gse_data_pkg::SLICE_BITS;
  localparam int SLICES = 512 / SLICE_BITS;

  logic [8:0]   init_count;
  logic         sweep_busy;
  logic [7:0]   sweep_address;
  logic [1:0]   hit_read;
  logic [1:0]   fill_write;
  logic [1:0]   line_read;
  logic [1:0]   tag_enable;
  logic [7:0]   tag_address [2];
  logic [31:0]  tag_write_data;
  logic [31:0]  tag_read_data [2];
  logic [1:0]   data_enable;
  logic [7:0]   data_address [2];
  logic [511:0] data_read_data [2];

  // Clear every tag word after reset, then wait
  // Generations restart at a core reset, so an answer to a request sent before it could fill a new entry.
  // The chiplet answers within 300 ns, so the fill drops frames and ingress refuses indices for 384 cycles
  // in all, which is 384 ns at a 1.0 ns core clock and leaves room for the frame and the lane crossing.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      init_busy <= 1'b1;
      sweep_busy <= 1'b1;
      init_count <= '0;
    end else if (init_busy) begin
      init_count <= init_count + 9'd1;
      init_busy <= (init_count != INIT_LAST);
      sweep_busy <= sweep_busy & (init_count[7:0] != 8'd255);
    end
  end

  assign sweep_address = init_count[7:0];

  // Arbitrate the data ports: hit read, then fill, then release
  assign fill_grant = fill_request & ~(read_valid & (read_bank == fill_bank));
  assign line_grant = line_request & ~(read_valid & (read_bank == line_bank)) & ~(fill_grant & (fill_bank == line_bank));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign hit_read[bank] = read_valid & (read_bank == 1'(bank));
    assign fill_write[bank] = fill_grant & (fill_bank == 1'(bank));
    assign line_read[bank] = line_grant & (line_bank == 1'(bank));

    // Hold stage 2 while a fill or a line read of the bank waits, and while a fill writes it
    assign bank_busy[bank] = (fill_request & (fill_bank == 1'(bank))) | (line_request & (line_bank == 1'(bank)) & ~line_grant);

    // Give the tag port to the sweep, then the fill, then stage 1
    assign tag_port_busy[bank] = sweep_busy | fill_write[bank];
    assign tag_enable[bank] = tag_port_busy[bank] | (head_valid & (head_bank == 1'(bank)));
    assign tag_address[bank] = sweep_busy ? sweep_address : (fill_write[bank] ? fill_set : head_set);

    gse_sram_tag u_tag (
      .core_clk   (core_clk),
      .scan_mode  (scan_mode),
      .enable     (tag_enable[bank]),
      .write      (tag_port_busy[bank]),
      .address    (tag_address[bank]),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[bank])
    );

    // Read or write the data macros of the bank together
    // The slices keep the block name g_quarter with either macro kind, so the 256x128 build keeps its instance
    // names; with the 256x256 the bank has two slices, line bits 255:0 and 511:256.
    assign data_enable[bank] = hit_read[bank] | fill_write[bank] | line_read[bank];
    assign data_address[bank] = hit_read[bank] ? read_set : (fill_write[bank] ? fill_set : line_set);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_quarter
      gse_sram_data u_data (
        .core_clk   (core_clk),
        .scan_mode  (scan_mode),
        .enable     (data_enable[bank]),
        .write      (fill_write[bank]),
        .address    (data_address[bank]),
        .write_data (fill_data[SLICE_BITS*slice +: SLICE_BITS]),
        .read_data  (data_read_data[bank][SLICE_BITS*slice +: SLICE_BITS])
      );
    end
  end

  // Form the tag word: valid bit above the tag, zero while sweeping
  assign tag_write_data = sweep_busy ? 32'd0 : {8'd0, 1'b1, fill_tag};

  assign tag_word0 = tag_read_data[0][23:0];
  assign tag_word1 = tag_read_data[1][23:0];
  assign data_word0 = data_read_data[0];
  assign data_word1 = data_read_data[1];

endmodule
