// Macro access guard

`timescale 1ns/1ps

module gse_macro_guard #(
  parameter string KIND = "macro"
) (
  input  logic clock,
  input  logic enable
);

  // Register with the scoreboard
  initial
    gse_score_pkg::guards_bound[KIND] = gse_score_pkg::guards_bound.exists(KIND)
                                        ? gse_score_pkg::guards_bound[KIND] + 1 : 1;

  // Check every edge while the bench holds scan_mode at 1
  always @(posedge clock) begin
    if (gse_score_pkg::scan_guard) begin
      gse_score_pkg::guard_edges[KIND] = gse_score_pkg::guard_edges.exists(KIND)
                                         ? gse_score_pkg::guard_edges[KIND] + 1 : 1;
      if (enable !== 1'b0)
        gse_score_pkg::fault($sformatf("%m: macro enable %b at a clock edge while scan_mode is 1", enable));
    end
  end

endmodule

// Guard every enable of the four macros, in the RTL and in the netlists, with either data macro kind
bind fakeram_256x128 gse_macro_guard #(.KIND("fakeram_256x128 ce_in")) u_guard_enable (.clock(clk), .enable(ce_in));
bind fakeram_256x128 gse_macro_guard #(.KIND("fakeram_256x128 we_in")) u_guard_write (.clock(clk), .enable(we_in));
bind fakeram7_256x256 gse_macro_guard #(.KIND("fakeram7_256x256 ce_in")) u_guard_enable (.clock(clk), .enable(ce_in));
bind fakeram7_256x256 gse_macro_guard #(.KIND("fakeram7_256x256 we_in")) u_guard_write (.clock(clk), .enable(we_in));
bind fakeram7_256x32 gse_macro_guard #(.KIND("fakeram7_256x32 ce_in")) u_guard_enable (.clock(clk), .enable(ce_in));
bind fakeram7_256x32 gse_macro_guard #(.KIND("fakeram7_256x32 we_in")) u_guard_write (.clock(clk), .enable(we_in));
bind fakeregfile_32x46 gse_macro_guard #(.KIND("fakeregfile_32x46 wen_in")) u_guard_write (.clock(wclk), .enable(wen_in));
bind fakeregfile_32x46 gse_macro_guard #(.KIND("fakeregfile_32x46 ren_in")) u_guard_read (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 gse_macro_guard #(.KIND("fakeregfile_128x64 wen_in")) u_guard_write (.clock(wclk), .enable(wen_in));
bind fakeregfile_128x64 gse_macro_guard #(.KIND("fakeregfile_128x64 ren_in")) u_guard_read (.clock(rclk), .enable(ren_in));
