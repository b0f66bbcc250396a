// the design under a clock that the proof toggles, with every input changed
// only at a rising edge, where no flip-flop samples it yet
module fpa_proof_top (
  input wire         rst_n,
  input wire         scan_en,
  input wire [15:0]  scan_in,
  input wire         quad_valid,
  input wire         quad_config,
  input wire [12:0]  quad_x,
  input wire [12:0]  quad_y,
  input wire [31:0]  quad_coverage,
  input wire [127:0] quad_color,
  input wire         fab_out_credit,
  input wire         fab_in_valid,
  input wire [255:0] fab_in_data
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  reg         rst_n_q;
  reg         quad_valid_q;
  reg         quad_config_q;
  reg [12:0]  quad_x_q;
  reg [12:0]  quad_y_q;
  reg [31:0]  quad_coverage_q;
  reg [127:0] quad_color_q;
  reg         fab_out_credit_q;
  reg         fab_in_valid_q;
  reg [255:0] fab_in_data_q;

  always @($global_clock) begin
    if (!clk) begin
      rst_n_q <= rst_n;
      quad_valid_q <= quad_valid;
      quad_config_q <= quad_config;
      quad_x_q <= quad_x;
      quad_y_q <= quad_y;
      quad_coverage_q <= quad_coverage;
      quad_color_q <= quad_color;
      fab_out_credit_q <= fab_out_credit;
      fab_in_valid_q <= fab_in_valid;
      fab_in_data_q <= fab_in_data;
    end
  end

  // functional mode, and rst_n low for the first four cycles
  reg [3:0] steps = 4'd0;

  always @($global_clock) if (steps != 4'd15) steps <= steps + 4'd1;

  always @* begin
    assume (!scan_en);
    if (steps < 4'd9) assume (!rst_n);
  end

  fpa dut (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .quad_valid(quad_valid_q),
    .quad_ready(),
    .quad_config(quad_config_q),
    .quad_x(quad_x_q),
    .quad_y(quad_y_q),
    .quad_coverage(quad_coverage_q),
    .quad_color(quad_color_q),
    .blend_valid(),
    .blend_data(),
    .blend_tag(),
    .fab_out_valid(),
    .fab_out_data(),
    .fab_out_credit(fab_out_credit_q),
    .fab_in_valid(fab_in_valid_q),
    .fab_in_data(fab_in_data_q),
    .fab_in_credit()
  );

endmodule

