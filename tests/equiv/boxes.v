// stand-ins for the slang read, replaced by fakeram_256x64_free.v and
// ICGx1_ASAP7_75t_L_step.v before elaboration
module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
endmodule

module ICGx1_ASAP7_75t_L (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);
endmodule
