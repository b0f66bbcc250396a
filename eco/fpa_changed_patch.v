// Change flag of one row, as the patched merge computes it. Each pointer bit
// comes in forced to one where its sample is not covered, which is how the
// base already holds it for the merge, so a zero needs no coverage term.
module fpa_changed_patch (
  input  wire [63:0] pointers,
  input  wire [7:0]  even_coverage,
  input  wire [7:0]  odd_coverage,
  input  wire [2:0]  even_plane,
  input  wire [2:0]  odd_plane,
  output wire        changed
);

  reg [3:0] even_ones;
  reg [2:0] even_all;
  reg [3:0] odd_ones;
  reg [2:0] odd_all;
  integer s;

  always @* begin
    even_ones = 4'd0;
    even_all = 3'b111;
    odd_ones = 4'd0;
    odd_all = 3'b111;
    for (s = 0; s < 8; s = s + 1) begin
      if (even_coverage[s]) begin
        even_ones = even_ones | pointers[4*s+3 -: 4];
      end
      if (odd_coverage[s]) begin
        odd_ones = odd_ones | pointers[32+4*s+3 -: 4];
      end
      even_all = even_all & pointers[4*s+2 -: 3];
      odd_all = odd_all & pointers[32+4*s+2 -: 3];
    end
  end

  wire [2:0] even_pick = (even_plane & ~even_all) | (~even_plane & even_ones[2:0]);
  wire [2:0] odd_pick = (odd_plane & ~odd_all) | (~odd_plane & odd_ones[2:0]);
  wire even_changed = even_ones[3] | (|even_pick);
  wire odd_changed = odd_ones[3] | (|odd_pick);
  assign changed = even_changed | odd_changed;

endmodule
