// read data is left undriven and becomes a free input of the proof, so the
// proof holds for any contents of the banks
module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
endmodule
