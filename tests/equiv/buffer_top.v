// the write-back buffer alone under a clock that the proof toggles, with its
// inputs free apart from the allocator's rules
module fpa_buffer_top (
  input wire         reset,
  input wire         enqueue,
  input wire [1:0]   enqueue_rows,
  input wire [21:0]  enqueue_address,
  input wire [127:0] enqueue_map,
  input wire [1:0]   lookup_active,
  input wire [21:0]  lookup_address,
  input wire [7:0]   busy_banks,
  input wire [21:0]  forward_address
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  reg         reset_q;
  reg         enqueue_q;
  reg [1:0]   enqueue_rows_q;
  reg [21:0]  enqueue_address_q;
  reg [127:0] enqueue_map_q;
  reg [1:0]   lookup_active_q;
  reg [21:0]  lookup_address_q;
  reg [7:0]   busy_banks_q;
  reg [21:0]  forward_address_q;

  always @($global_clock) begin
    if (!clk) begin
      reset_q <= reset;
      enqueue_q <= enqueue;
      enqueue_rows_q <= enqueue_rows;
      enqueue_address_q <= enqueue_address;
      enqueue_map_q <= enqueue_map;
      lookup_active_q <= lookup_active;
      lookup_address_q <= lookup_address;
      busy_banks_q <= busy_banks;
      forward_address_q <= forward_address;
    end
  end

  fpa_writeback_buffer writeback_buffer (
    .clk(clk),
    .reset(reset_q),
    .scan_en(1'b0),
    .enqueue(enqueue_q),
    .enqueue_rows(enqueue_rows_q),
    .enqueue_address(enqueue_address_q),
    .enqueue_map(enqueue_map_q),
    .lookup_active(lookup_active_q),
    .lookup_address(lookup_address_q),
    .lookup_pending(),
    .busy_banks(busy_banks_q),
    .forward_address(forward_address_q),
    .forward_map(),
    .drain_valid(),
    .drain_offset(),
    .drain_data(),
    .room(),
    .empty()
  );

endmodule
