// Clock multiplexer
module gse_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Decode the select
  INVx2_ASAP7_75t_R select_inverter (
    .A (select),
    .Y (select_n)
  );

  // Select clk0 when select is low and clk1 when it is high. The select is a
  // static mode pin, so the and-or cell needs no glitch protection.
  AO22x2_ASAP7_75t_R mux_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
