// two sequencers on the same inputs, except that the second one's flush
// request is free while the first one is busy, as the mutant of
// packet_ready makes it. Every output and register must stay the same.
module fpa_sequencer_pair_top (
  input wire clk,
  input wire reset,
  input wire other_flush_request,
  input wire [1:0] swizzle,
  input wire index_request,
  input wire [21:0] index_tile,
  input wire color_request,
  input wire [21:0] color_tile,
  input wire [2:0] color_plane,
  input wire flush_request,
  input wire [5:0] index_victim,
  input wire [5:0] color_victim,
  input wire color_victim_ready,
  input wire index_read_valid,
  input wire index_read_dirty,
  input wire [21:0] index_read_tile,
  input wire color_read_valid,
  input wire color_read_dirty,
  input wire [24:0] color_read_tag,
  input wire multiply_done,
  input wire [27:0] multiply_address,
  input wire credit_ready,
  input wire beats_idle,
  input wire fill_valid
);

  wire busy_design;
  wire busy_mutant;
  wire flush_done_design;
  wire flush_done_mutant;
  wire index_victim_take_design;
  wire index_victim_take_mutant;
  wire color_victim_take_design;
  wire color_victim_take_mutant;
  wire [5:0] read_entry_design;
  wire [5:0] read_entry_mutant;
  wire index_fill_design;
  wire index_fill_mutant;
  wire color_fill_design;
  wire color_fill_mutant;
  wire [5:0] fill_entry_design;
  wire [5:0] fill_entry_mutant;
  wire [24:0] fill_tag_design;
  wire [24:0] fill_tag_mutant;
  wire flush_clear_design;
  wire flush_clear_mutant;
  wire refill_design;
  wire refill_mutant;
  wire multiply_start_design;
  wire multiply_start_mutant;
  wire [21:0] multiply_tile_design;
  wire [21:0] multiply_tile_mutant;
  wire [3:0] multiply_block_design;
  wire [3:0] multiply_block_mutant;
  wire index_service_design;
  wire index_service_mutant;
  wire color_service_design;
  wire color_service_mutant;
  wire [7:0] index_enable_design;
  wire [7:0] index_enable_mutant;
  wire [7:0] color_enable_design;
  wire [7:0] color_enable_mutant;
  wire service_write_design;
  wire service_write_mutant;
  wire [7:0] service_offset_design;
  wire [7:0] service_offset_mutant;
  wire [1:0] service_swap_design;
  wire [1:0] service_swap_mutant;
  wire header_send_design;
  wire header_send_mutant;
  wire [28:0] header_design;
  wire [28:0] header_mutant;
  wire beat_read_design;
  wire beat_read_mutant;
  wire beat_array_design;
  wire beat_array_mutant;
  wire beat_half_design;
  wire beat_half_mutant;
  wire [1:0] beat_swap_design;
  wire [1:0] beat_swap_mutant;
  wire fill_take_design;
  wire fill_take_mutant;

`ifdef ANY_FLUSH
  wire mutant_flush_request = other_flush_request;
`else
  wire mutant_flush_request = busy_design ? other_flush_request : flush_request;
`endif

  fpa_miss_sequencer as_designed (
    .clk(clk),
    .reset(reset),
    .swizzle(swizzle),
    .index_request(index_request),
    .index_tile(index_tile),
    .color_request(color_request),
    .color_tile(color_tile),
    .color_plane(color_plane),
    .flush_request(flush_request),
    .busy(busy_design),
    .flush_done(flush_done_design),
    .index_victim_take(index_victim_take_design),
    .index_victim(index_victim),
    .color_victim_take(color_victim_take_design),
    .color_victim(color_victim),
    .color_victim_ready(color_victim_ready),
    .read_entry(read_entry_design),
    .index_read_valid(index_read_valid),
    .index_read_dirty(index_read_dirty),
    .index_read_tile(index_read_tile),
    .color_read_valid(color_read_valid),
    .color_read_dirty(color_read_dirty),
    .color_read_tag(color_read_tag),
    .index_fill(index_fill_design),
    .color_fill(color_fill_design),
    .fill_entry(fill_entry_design),
    .fill_tag(fill_tag_design),
    .flush_clear(flush_clear_design),
    .refill(refill_design),
    .multiply_start(multiply_start_design),
    .multiply_tile(multiply_tile_design),
    .multiply_block(multiply_block_design),
    .multiply_done(multiply_done),
    .multiply_address(multiply_address),
    .index_service(index_service_design),
    .color_service(color_service_design),
    .index_enable(index_enable_design),
    .color_enable(color_enable_design),
    .service_write(service_write_design),
    .service_offset(service_offset_design),
    .service_swap(service_swap_design),
    .credit_ready(credit_ready),
    .beats_idle(beats_idle),
    .fill_valid(fill_valid),
    .header_send(header_send_design),
    .header(header_design),
    .beat_read(beat_read_design),
    .beat_array(beat_array_design),
    .beat_half(beat_half_design),
    .beat_swap(beat_swap_design),
    .fill_take(fill_take_design)
  );

  fpa_miss_sequencer as_mutated (
    .clk(clk),
    .reset(reset),
    .swizzle(swizzle),
    .index_request(index_request),
    .index_tile(index_tile),
    .color_request(color_request),
    .color_tile(color_tile),
    .color_plane(color_plane),
    .flush_request(mutant_flush_request),
    .busy(busy_mutant),
    .flush_done(flush_done_mutant),
    .index_victim_take(index_victim_take_mutant),
    .index_victim(index_victim),
    .color_victim_take(color_victim_take_mutant),
    .color_victim(color_victim),
    .color_victim_ready(color_victim_ready),
    .read_entry(read_entry_mutant),
    .index_read_valid(index_read_valid),
    .index_read_dirty(index_read_dirty),
    .index_read_tile(index_read_tile),
    .color_read_valid(color_read_valid),
    .color_read_dirty(color_read_dirty),
    .color_read_tag(color_read_tag),
    .index_fill(index_fill_mutant),
    .color_fill(color_fill_mutant),
    .fill_entry(fill_entry_mutant),
    .fill_tag(fill_tag_mutant),
    .flush_clear(flush_clear_mutant),
    .refill(refill_mutant),
    .multiply_start(multiply_start_mutant),
    .multiply_tile(multiply_tile_mutant),
    .multiply_block(multiply_block_mutant),
    .multiply_done(multiply_done),
    .multiply_address(multiply_address),
    .index_service(index_service_mutant),
    .color_service(color_service_mutant),
    .index_enable(index_enable_mutant),
    .color_enable(color_enable_mutant),
    .service_write(service_write_mutant),
    .service_offset(service_offset_mutant),
    .service_swap(service_swap_mutant),
    .credit_ready(credit_ready),
    .beats_idle(beats_idle),
    .fill_valid(fill_valid),
    .header_send(header_send_mutant),
    .header(header_mutant),
    .beat_read(beat_read_mutant),
    .beat_array(beat_array_mutant),
    .beat_half(beat_half_mutant),
    .beat_swap(beat_swap_mutant),
    .fill_take(fill_take_mutant)
  );

  // both start alike, whatever the start
  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @* begin
    if (first) begin
      assume (as_designed.state_q == as_mutated.state_q);
      assume (as_designed.array_q == as_mutated.array_q);
      assume (as_designed.entry_q == as_mutated.entry_q);
      assume (as_designed.tile_q == as_mutated.tile_q);
      assume (as_designed.plane_q == as_mutated.plane_q);
      assume (as_designed.beat_q == as_mutated.beat_q);
      assume (as_designed.flush_q == as_mutated.flush_q);
      assume (as_designed.scan_q == as_mutated.scan_q);
      assume (as_designed.multiply_start == as_mutated.multiply_start);
      assume (as_designed.multiply_tile == as_mutated.multiply_tile);
      assume (as_designed.multiply_block == as_mutated.multiply_block);
    end
  end

  always @* begin
    if (!first) begin
      assert (busy_design == busy_mutant);
      assert (flush_done_design == flush_done_mutant);
      assert (index_victim_take_design == index_victim_take_mutant);
      assert (color_victim_take_design == color_victim_take_mutant);
      assert (read_entry_design == read_entry_mutant);
      assert (index_fill_design == index_fill_mutant);
      assert (color_fill_design == color_fill_mutant);
      assert (fill_entry_design == fill_entry_mutant);
      assert (fill_tag_design == fill_tag_mutant);
      assert (flush_clear_design == flush_clear_mutant);
      assert (refill_design == refill_mutant);
      assert (multiply_start_design == multiply_start_mutant);
      assert (multiply_tile_design == multiply_tile_mutant);
      assert (multiply_block_design == multiply_block_mutant);
      assert (index_service_design == index_service_mutant);
      assert (color_service_design == color_service_mutant);
      assert (index_enable_design == index_enable_mutant);
      assert (color_enable_design == color_enable_mutant);
      assert (service_write_design == service_write_mutant);
      assert (service_offset_design == service_offset_mutant);
      assert (service_swap_design == service_swap_mutant);
      assert (header_send_design == header_send_mutant);
      assert (header_design == header_mutant);
      assert (beat_read_design == beat_read_mutant);
      assert (beat_array_design == beat_array_mutant);
      assert (beat_half_design == beat_half_mutant);
      assert (beat_swap_design == beat_swap_mutant);
      assert (fill_take_design == fill_take_mutant);
      assert (as_designed.state_q == as_mutated.state_q);
      assert (as_designed.array_q == as_mutated.array_q);
      assert (as_designed.entry_q == as_mutated.entry_q);
      assert (as_designed.tile_q == as_mutated.tile_q);
      assert (as_designed.plane_q == as_mutated.plane_q);
      assert (as_designed.beat_q == as_mutated.beat_q);
      assert (as_designed.flush_q == as_mutated.flush_q);
      assert (as_designed.scan_q == as_mutated.scan_q);
      assert (as_designed.multiply_start == as_mutated.multiply_start);
      assert (as_designed.multiply_tile == as_mutated.multiply_tile);
      assert (as_designed.multiply_block == as_mutated.multiply_block);
    end
  end

endmodule
