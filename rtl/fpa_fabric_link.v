module fpa_fabric_link (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  output wire         fab_out_valid,
  output reg  [255:0] fab_out_data,
  input  wire         fab_out_credit,
  input  wire         fab_in_valid,
  input  wire [255:0] fab_in_data,
  output wire         fab_in_credit,

  input  wire         header_send,
  input  wire [28:0]  header,
  input  wire         beat_read,
  input  wire         beat_array,
  input  wire         beat_half,
  input  wire [1:0]   beat_swap,
  input  wire         fill_take,
  input  wire [511:0] index_read_data,
  input  wire [511:0] color_read_data,
  output wire         credit_ready,
  output wire         beats_idle,
  output reg          fill_valid,
  output reg  [255:0] fill_data
);

  // input registers
  reg credit_return;
  reg in_credit_q;
  wire fill_clk;

  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      fill_valid <= 1'b0;
      in_credit_q <= 1'b0;
    end else begin
      credit_return <= fab_out_credit;
      fill_valid <= fab_in_valid;
      in_credit_q <= fill_take;
    end
  end

  fpa_clock_gate fill_gate (
    .clk(clk),
    .enable(fab_in_valid | reset),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_data <= fab_in_data;
  end

  // fab_out credits
  reg  [2:0] credits_q;
  wire       spend = header_send | beat_read;

  always @(posedge clk) begin
    if (reset) begin
      credits_q <= 3'd4;
    end else begin
      credits_q <= credits_q - {2'd0, spend} + {2'd0, credit_return};
    end
  end

  assign credit_ready = credits_q != 3'd0;

  // write-back beats: bank inputs, then the macro, then the beat register
  reg       read1_valid;
  reg       read1_array;
  reg       read1_half;
  reg [1:0] read1_swap;
  reg       read2_valid;
  reg       read2_array;
  reg       read2_half;
  reg [1:0] read2_swap;

  always @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= beat_read;
      read2_valid <= read1_valid;
    end
  end

  always @(posedge clk) begin
    read1_array <= beat_array;
    read1_half <= beat_half;
    read1_swap <= beat_swap;
    read2_array <= read1_array;
    read2_half <= read1_half;
    read2_swap <= read1_swap;
  end

  assign beats_idle = ~read1_valid & ~read2_valid;

  wire [511:0] source = read2_array ? color_read_data : index_read_data;
  wire [255:0] source_half = read2_half ? source[511:256] : source[255:0];

  // slot j takes the bank whose low bits are j ^ swap
  wire [255:0] pairs_swapped = read2_swap[0] ? {source_half[191:128], source_half[255:192], source_half[63:0], source_half[127:64]} : source_half;
  wire [255:0] beat = read2_swap[1] ? {pairs_swapped[127:0], pairs_swapped[255:128]} : pairs_swapped;

  wire out_clk;

  fpa_clock_gate out_gate (
    .clk(clk),
    .enable(header_send | read2_valid | reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  reg out_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= header_send | read2_valid;
    end
  end

  // valid and credit are low from the first cycle of reset, since a register would fall one edge later
  assign fab_out_valid = out_valid_q & ~reset;
  assign fab_in_credit = in_credit_q & ~reset;

  always @(posedge out_clk) begin
    fab_out_data <= header_send ? {227'd0, header} : beat;
  end

endmodule
