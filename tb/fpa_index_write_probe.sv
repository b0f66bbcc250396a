// only tb/checks.sh compiles this file, because the sign-off bench must
// not reach inside the design
module fpa_index_write_probe (
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [7:0]  addr_in,
  input wire [63:0] wd_in
);

  import fpa_model_pkg::*;

  int bank = -1;

  // bank number from the instance path, index_banks.bank[N].sram
  initial begin
    string path;
    string marker;
    path = $sformatf("%m");
    marker = "index_banks.bank[";
    for (int i = 0; i + marker.len() < path.len(); i++)
      if (path.substr(i, i + marker.len() - 1) == marker) bank = path[i + marker.len()] - "0";
    if (bank >= 0) write_probes++;
  end

  always @(posedge clk)
    if (bank >= 0 && ce_in === 1'b1 && we_in === 1'b1) note_bank_write(bank, addr_in, wd_in);

endmodule

bind fpa_sram_256x64 fpa_index_write_probe index_write_probe (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in)
);
