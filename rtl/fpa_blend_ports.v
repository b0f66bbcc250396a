module fpa_blend_ports (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire [511:0] read_data,
  input  wire [7:0]   out_beat,
  input  wire [7:0]   out_capture,
  input  wire [7:0]   out_write,
  input  wire [239:0] out_tag,
  input  wire [15:0]  out_slot,
  input  wire [511:0] out_word,
  output wire [7:0]   blend_valid,
  output wire [511:0] blend_data,
  output wire [239:0] blend_tag,
  output reg  [127:0] keep
);

  reg [7:0] valid_q;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 8'd0;
    end else begin
      valid_q <= out_beat;
    end
  end

  // low from the first cycle of reset, since a register would fall one edge later
  assign blend_valid = valid_q & {8{~reset}};

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : port
      wire       port_clk;
      reg [63:0] data_q;
      reg [29:0] tag_q;

      fpa_clock_gate gate (
        .clk(clk),
        .enable(out_beat[g] | reset),
        .scan_en(scan_en),
        .gated_clk(port_clk)
      );

      always @(posedge port_clk) begin
        data_q <= out_write[g] ? out_word[64*g +: 64] : read_data[64*g +: 64];
        tag_q <= out_tag[30*g +: 30];
      end

      assign blend_data[64*g +: 64] = data_q;
      assign blend_tag[30*g +: 30] = tag_q;
    end
  endgenerate

  // partner halves read ahead of a split row's writes
  reg [3:0]   capture_hit;
  reg [127:0] captured;
  integer     j;
  integer     b;

  always @* begin
    capture_hit = 4'd0;
    captured = 128'd0;
    for (j = 0; j < 4; j = j + 1) begin
      for (b = 0; b < 8; b = b + 1) begin
        if (out_capture[b] && out_slot[2*b +: 2] == j[1:0]) begin
          capture_hit[j] = 1'b1;
          captured[32*j +: 32] = captured[32*j +: 32] | (j[0] ? read_data[64*b +: 32] : read_data[64*b+32 +: 32]);
        end
      end
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : keep_slot
      always @(posedge clk) begin
        if (capture_hit[g]) begin
          keep[32*g +: 32] <= captured[32*g +: 32];
        end
      end
    end
  endgenerate

endmodule
