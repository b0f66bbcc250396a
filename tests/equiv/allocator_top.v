// the allocator alone under a clock that the proof toggles, with the write-back
// buffer's answers and everything else around it left free
module fpa_allocator_top (
  input wire         reset,
  input wire [7:0]   active_samples,
  input wire         pair_swap,
  input wire         in_quad_valid,
  input wire [12:0]  in_x,
  input wire [12:0]  in_y,
  input wire [31:0]  in_coverage,
  input wire         in_index_hit,
  input wire [5:0]   in_index_entry,
  input wire [7:0]   in_color_hit,
  input wire [47:0]  in_color_entry,
  input wire [511:0] bank_data,
  input wire [2:0]   queue_count,
  input wire         sequencer_busy,
  input wire         index_refill,
  input wire         refill,
  input wire [2:0]   refill_plane,
  input wire [5:0]   refill_entry,
  input wire [1:0]   lookup_pending,
  input wire [127:0] forward_map,
  input wire         buffer_room
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  reg         reset_q;
  reg [7:0]   active_samples_q;
  reg         pair_swap_q;
  reg         in_quad_valid_q;
  reg [12:0]  in_x_q;
  reg [12:0]  in_y_q;
  reg [31:0]  in_coverage_q;
  reg         in_index_hit_q;
  reg [5:0]   in_index_entry_q;
  reg [7:0]   in_color_hit_q;
  reg [47:0]  in_color_entry_q;
  reg [511:0] bank_data_q;
  reg [2:0]   queue_count_q;
  reg         sequencer_busy_q;
  reg         index_refill_q;
  reg         refill_q;
  reg [2:0]   refill_plane_q;
  reg [5:0]   refill_entry_q;
  reg [1:0]   lookup_pending_q;
  reg [127:0] forward_map_q;
  reg         buffer_room_q;

  always @($global_clock) begin
    if (!clk) begin
      reset_q <= reset;
      active_samples_q <= active_samples;
      pair_swap_q <= pair_swap;
      in_quad_valid_q <= in_quad_valid;
      in_x_q <= in_x;
      in_y_q <= in_y;
      in_coverage_q <= in_coverage;
      in_index_hit_q <= in_index_hit;
      in_index_entry_q <= in_index_entry;
      in_color_hit_q <= in_color_hit;
      in_color_entry_q <= in_color_entry;
      bank_data_q <= bank_data;
      queue_count_q <= queue_count;
      sequencer_busy_q <= sequencer_busy;
      index_refill_q <= index_refill;
      refill_q <= refill;
      refill_plane_q <= refill_plane;
      refill_entry_q <= refill_entry;
      lookup_pending_q <= lookup_pending;
      forward_map_q <= forward_map;
      buffer_room_q <= buffer_room;
    end
  end

  // LANES = 6 is set when the allocator is read
  fpa_allocator allocator (
    .clk(clk),
    .reset(reset_q),
    .scan_en(1'b0),
    .active_samples(active_samples_q),
    .pair_swap(pair_swap_q),
    .in_quad_valid(in_quad_valid_q),
    .in_x(in_x_q),
    .in_y(in_y_q),
    .in_coverage(in_coverage_q),
    .in_index_hit(in_index_hit_q),
    .in_index_entry(in_index_entry_q),
    .in_color_hit(in_color_hit_q),
    .in_color_entry(in_color_entry_q),
    .in_take(),
    .read_banks(),
    .reserved_banks(),
    .read_offset(),
    .bank_data(bank_data_q),
    .enqueue(),
    .enqueue_rows(),
    .enqueue_address(),
    .enqueue_map(),
    .lookup_active(),
    .lookup_address(),
    .lookup_pending(lookup_pending_q),
    .forward_address(),
    .forward_map(forward_map_q),
    .buffer_room(buffer_room_q),
    .index_dirty(),
    .index_dirty_entry(),
    .queue_count(queue_count_q),
    .push(),
    .push_map(),
    .push_covered(),
    .push_planes(),
    .push_split(),
    .push_access(),
    .push_write(),
    .push_color_entry(),
    .push_pair(),
    .push_offset(),
    .push_pending(),
    .push_select(),
    .push_prefetch(),
    .sequencer_busy(sequencer_busy_q),
    .index_miss(),
    .index_miss_tile(),
    .index_refill(index_refill_q),
    .hold(),
    .cancel(),
    .miss_plane(),
    .miss_tile(),
    .miss_exclude(),
    .refill(refill_q),
    .refill_plane(refill_plane_q),
    .refill_entry(refill_entry_q),
    .ahead_busy(),
    .busy()
  );

endmodule
