// Change flag of one row, as the patched merge computes it. Each pointer bit
// comes in forced to one where its sample is not covered, which is how the
// base already holds it for the merge, so a zero needs no coverage term.
// The plane ends the allocator loop, so only the last two levels read it.
module fpa_changed_summary (
  input  wire [63:0] pointers,
  input  wire [7:0]  even_coverage,
  input  wire [7:0]  odd_coverage,
  output wire [2:0]  even_none,
  output reg  [2:0]  even_all,
  output wire [2:0]  odd_none,
  output reg  [2:0]  odd_all,
  output wire        valid
);

  reg [3:0] even_any;
  reg [3:0] odd_any;
  integer s;

  always @* begin
    even_any = 4'd0;
    even_all = 3'b111;
    odd_any = 4'd0;
    odd_all = 3'b111;
    for (s = 0; s < 8; s = s + 1) begin
      if (even_coverage[s]) begin
        even_any = even_any | pointers[4*s+3 -: 4];
      end
      if (odd_coverage[s]) begin
        odd_any = odd_any | pointers[32+4*s+3 -: 4];
      end
      even_all = even_all & pointers[4*s+2 -: 3];
      odd_all = odd_all & pointers[32+4*s+2 -: 3];
    end
  end

  assign even_none = ~even_any[2:0];
  assign odd_none = ~odd_any[2:0];
  assign valid = ~(even_any[3] | odd_any[3]);

endmodule

// the pick by plane, by hand in three inverting levels: a pointer bit of
// the covered samples differs from the plane's bit where the plane bit is
// one and not all of them are, or zero and any of them is one
module fpa_changed_pick (
  input  wire [2:0] even_none,
  input  wire [2:0] even_all,
  input  wire [2:0] odd_none,
  input  wire [2:0] odd_all,
  input  wire       valid,
  input  wire [2:0] even_plane,
  input  wire [2:0] even_plane_n,
  input  wire [2:0] odd_plane,
  input  wire [2:0] odd_plane_n,
  output wire       changed
);

  wire [2:0] even_differs;
  wire [2:0] odd_differs;
  wire       even_same;
  wire       odd_same;

  genvar b;
  generate
    for (b = 0; b < 3; b = b + 1) begin : bit_compare
      OAI22x1_ASAP7_75t_SL even_compare (
        .A1(even_plane_n[b]), .A2(even_all[b]),
        .B1(even_plane[b]), .B2(even_none[b]),
        .Y(even_differs[b])
      );

      OAI22x1_ASAP7_75t_SL odd_compare (
        .A1(odd_plane_n[b]), .A2(odd_all[b]),
        .B1(odd_plane[b]), .B2(odd_none[b]),
        .Y(odd_differs[b])
      );
    end
  endgenerate

  NOR3x1_ASAP7_75t_SL even_bits (
    .A(even_differs[0]), .B(even_differs[1]), .C(even_differs[2]),
    .Y(even_same)
  );

  NOR3x1_ASAP7_75t_SL odd_bits (
    .A(odd_differs[0]), .B(odd_differs[1]), .C(odd_differs[2]),
    .Y(odd_same)
  );

  NAND3x2_ASAP7_75t_SL any (
    .A(even_same), .B(odd_same), .C(valid),
    .Y(changed)
  );

endmodule

module fpa_changed_patch (
  input  wire [63:0] pointers,
  input  wire [7:0]  even_coverage,
  input  wire [7:0]  odd_coverage,
  input  wire [2:0]  even_plane,
  input  wire [2:0]  even_plane_n,
  input  wire [2:0]  odd_plane,
  input  wire [2:0]  odd_plane_n,
  output wire        changed
);

  wire [2:0] even_none;
  wire [2:0] even_all;
  wire [2:0] odd_none;
  wire [2:0] odd_all;
  wire       valid;

  fpa_changed_summary summary (
    .pointers(pointers),
    .even_coverage(even_coverage),
    .odd_coverage(odd_coverage),
    .even_none(even_none),
    .even_all(even_all),
    .odd_none(odd_none),
    .odd_all(odd_all),
    .valid(valid)
  );

  fpa_changed_pick pick (
    .even_none(even_none),
    .even_all(even_all),
    .odd_none(odd_none),
    .odd_all(odd_all),
    .valid(valid),
    .even_plane(even_plane),
    .even_plane_n(even_plane_n),
    .odd_plane(odd_plane),
    .odd_plane_n(odd_plane_n),
    .changed(changed)
  );

endmodule
