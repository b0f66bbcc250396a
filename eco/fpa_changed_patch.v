// Change flags of one row, one for each pixel, as the patched merge computes
// them. Each pointer bit comes in forced to one where its sample is not
// covered, which is how the base already holds it for the merge, or as the
// inverse of that where INVERTED marks it, whichever the base gives at less
// cost. The coverage comes in both polarities, which the base's coverage
// registers give. The plane ends the allocator loop, so only the last two
// levels read it.
module fpa_changed_summary #(
  parameter [31:0] INVERTED = 32'd0
) (
  input  wire [31:0] pointers,
  input  wire [7:0]  coverage,
  input  wire [7:0]  coverage_n,
  output wire [2:0]  ones,
  output wire [2:0]  zeros
);

  reg [3:0] any_one;
  reg [2:0] any_zero;
  integer s;
  integer b;

  always @* begin
    any_one = 4'd0;
    any_zero = 3'd0;
    for (s = 0; s < 8; s = s + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        if (INVERTED[4*s+b]) begin
          any_one[b] = any_one[b] | ~(coverage_n[s] | pointers[4*s+b]);
        end else begin
          any_one[b] = any_one[b] | (coverage[s] & pointers[4*s+b]);
        end
        if (b < 3) begin
          any_zero[b] = any_zero[b] | (INVERTED[4*s+b] ? pointers[4*s+b] : ~pointers[4*s+b]);
        end
      end
    end
  end

  // a covered sample without a fragment changes the map whatever the
  // plane, so it joins bit 0 on both sides of the pick
  assign ones = any_one[2:0] | {2'b00, any_one[3]};
  assign zeros = any_zero | {2'b00, any_one[3]};

endmodule

// the pick by plane, by hand in two inverting levels: a bit of the covered
// samples is the plane's where the plane bit is one and no sample holds a
// zero, or zero and no sample holds a one
module fpa_changed_pick (
  input  wire [2:0] ones,
  input  wire [2:0] zeros,
  input  wire [2:0] plane,
  input  wire [2:0] plane_n,
  output wire       changed
);

  wire [2:0] same;

  genvar b;
  generate
    for (b = 0; b < 3; b = b + 1) begin : bit_compare
      AOI22x1_ASAP7_75t_SL compare (
        .A1(plane[b]), .A2(zeros[b]),
        .B1(plane_n[b]), .B2(ones[b]),
        .Y(same[b])
      );
    end
  endgenerate

  NAND3x1_ASAP7_75t_SL differs (
    .A(same[0]), .B(same[1]), .C(same[2]),
    .Y(changed)
  );

endmodule

module fpa_changed_patch #(
  parameter [63:0] INVERTED = 64'd0
) (
  input  wire [63:0] pointers,
  input  wire [7:0]  even_coverage,
  input  wire [7:0]  even_coverage_n,
  input  wire [7:0]  odd_coverage,
  input  wire [7:0]  odd_coverage_n,
  input  wire [2:0]  even_plane,
  input  wire [2:0]  even_plane_n,
  input  wire [2:0]  odd_plane,
  input  wire [2:0]  odd_plane_n,
  output wire [1:0]  changed
);

  wire [2:0] even_ones;
  wire [2:0] even_zeros;
  wire [2:0] odd_ones;
  wire [2:0] odd_zeros;

  fpa_changed_summary #(
    .INVERTED(INVERTED[31:0])
  ) even_summary (
    .pointers(pointers[31:0]),
    .coverage(even_coverage),
    .coverage_n(even_coverage_n),
    .ones(even_ones),
    .zeros(even_zeros)
  );

  fpa_changed_summary #(
    .INVERTED(INVERTED[63:32])
  ) odd_summary (
    .pointers(pointers[63:32]),
    .coverage(odd_coverage),
    .coverage_n(odd_coverage_n),
    .ones(odd_ones),
    .zeros(odd_zeros)
  );

  fpa_changed_pick even_pick (
    .ones(even_ones),
    .zeros(even_zeros),
    .plane(even_plane),
    .plane_n(even_plane_n),
    .changed(changed[0])
  );

  fpa_changed_pick odd_pick (
    .ones(odd_ones),
    .zeros(odd_zeros),
    .plane(odd_plane),
    .plane_n(odd_plane_n),
    .changed(changed[1])
  );

endmodule
