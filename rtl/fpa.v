module fpa #(
  parameter LANES = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,

  input  wire         quad_valid,
  output wire         quad_ready,
  input  wire         quad_config,
  input  wire [12:0]  quad_x,
  input  wire [12:0]  quad_y,
  input  wire [31:0]  quad_coverage,
  input  wire [127:0] quad_color,

  output wire [7:0]   blend_valid,
  output wire [511:0] blend_data,
  output wire [239:0] blend_tag,

  output wire         fab_out_valid,
  output wire [255:0] fab_out_data,
  input  wire         fab_out_credit,
  input  wire         fab_in_valid,
  input  wire [255:0] fab_in_data,
  output wire         fab_in_credit
);

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  wire reset;

  fpa_reset_sync reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // intake and configuration
  wire         in_valid;
  wire         in_config;
  wire [12:0]  in_x;
  wire [12:0]  in_y;
  wire [31:0]  in_coverage;
  wire [127:0] head_color;
  wire [9:0]   head_sequence;
  wire         quad_take;
  wire         config_done;
  wire         push;
  wire         cancel;

  fpa_intake intake (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_config(quad_config),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_coverage(quad_coverage),
    .quad_color(quad_color),
    .in_take(quad_take | config_done),
    .retire(push | config_done),
    .cancel(cancel),
    .in_valid(in_valid),
    .in_config(in_config),
    .in_x(in_x),
    .in_y(in_y),
    .in_coverage(in_coverage),
    .head_color(head_color),
    .head_sequence(head_sequence)
  );

  wire        config_waiting;
  wire        config_ready;
  wire        flush_needed;
  wire [27:0] base;
  wire [11:0] pitch;
  wire [1:0]  swizzle;
  wire [7:0]  active_samples;

  fpa_config configuration (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .packet_base(head_color[27:0]),
    .packet_pitch(head_color[43:32]),
    .packet_samples(head_color[49:48]),
    .packet_swizzle(head_color[53:52]),
    .packet_flush(head_color[56]),
    .packet_waiting(config_waiting),
    .packet_ready(config_ready),
    .load(config_done),
    .flush_needed(flush_needed),
    .base(base),
    .pitch(pitch),
    .swizzle(swizzle),
    .active_samples(active_samples)
  );

  // tag arrays
  wire [21:0] in_tile = {in_y[12:2], in_x[12:2]};
  wire        index_hit;
  wire [5:0]  index_entry;
  wire [7:0]  color_hit;
  wire [47:0] color_entry;
  wire        index_dirty;
  wire [5:0]  index_dirty_entry;
  wire        index_fill;
  wire        color_fill;
  wire [5:0]  fill_entry;
  wire [24:0] fill_tag;
  wire        flush_clear;
  wire        index_victim_take;
  wire [5:0]  index_victim;
  wire        color_victim_take;
  wire [5:0]  color_victim;
  wire        color_victim_ready;
  wire [63:0] miss_exclude;
  wire [5:0]  read_entry;
  wire        index_read_valid;
  wire        index_read_dirty;
  wire [21:0] index_read_tile;
  wire        color_read_valid;
  wire        color_read_dirty;
  wire [24:0] color_read_tag;

  wire [LANES-1:0]    lane_valid;
  wire [8*LANES-1:0]  lane_bank;
  wire [8*LANES-1:0]  lane_address;
  wire [LANES-1:0]    lane_write;
  wire [64*LANES-1:0] lane_data;
  wire [30*LANES-1:0] lane_tag;
  wire [LANES-1:0]    lane_beat;
  wire [2*LANES-1:0]  lane_slot;

  fpa_index_tags index_tags (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_tile(in_tile),
    .hit(index_hit),
    .hit_entry(index_entry),
    .dirty_set(index_dirty),
    .dirty_entry(index_dirty_entry),
    .fill(index_fill),
    .fill_entry(fill_entry),
    .fill_tile(fill_tag[21:0]),
    .flush_clear(flush_clear),
    .victim_take(index_victim_take),
    .victim(index_victim),
    .read_entry(read_entry),
    .read_valid(index_read_valid),
    .read_dirty(index_read_dirty),
    .read_tile(index_read_tile)
  );

  fpa_color_tags #(
    .LANES(LANES)
  ) color_tags (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_tile(in_tile),
    .hit(color_hit),
    .hit_entry(color_entry),
    .lane_valid(lane_valid),
    .lane_write(lane_write),
    .lane_address(lane_address),
    .fill(color_fill),
    .fill_entry(fill_entry),
    .fill_tag(fill_tag),
    .flush_clear(flush_clear),
    .victim_take(color_victim_take),
    .victim_exclude(miss_exclude),
    .victim(color_victim),
    .victim_ready(color_victim_ready),
    .read_entry(read_entry),
    .read_valid(color_read_valid),
    .read_dirty(color_read_dirty),
    .read_tag(color_read_tag)
  );

  // allocator and write-back buffer
  wire [7:0]   read_banks;
  wire [7:0]   reserved_banks;
  wire [7:0]   read_offset;
  wire [511:0] index_read_data;
  wire         enqueue;
  wire [1:0]   enqueue_rows;
  wire [21:0]  enqueue_address;
  wire [127:0] enqueue_map;
  wire [1:0]   lookup_active;
  wire [21:0]  lookup_address;
  wire [1:0]   lookup_pending;
  wire [21:0]  forward_address;
  wire [127:0] forward_map;
  wire         buffer_room;
  wire         buffer_empty;
  wire [7:0]   drain_valid;
  wire [63:0]  drain_offset;
  wire [511:0] drain_data;
  wire [2:0]   queue_count;
  wire [127:0] push_map;
  wire [3:0]   push_covered;
  wire [11:0]  push_planes;
  wire [1:0]   push_split;
  wire [15:0]  push_access;
  wire [15:0]  push_write;
  wire [47:0]  push_color_entry;
  wire [1:0]   push_pair;
  wire [1:0]   push_offset;
  wire [15:0]  push_pending;
  wire [15:0]  push_select;
  wire         push_prefetch;
  wire         sequencer_busy;
  wire         index_miss;
  wire [21:0]  index_miss_tile;
  wire         hold;
  wire [2:0]   miss_plane;
  wire [21:0]  miss_tile;
  wire         refill;
  wire         allocator_ahead_busy;
  wire         allocator_busy;

  fpa_allocator #(
    .LANES(LANES)
  ) allocator (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .active_samples(active_samples),
    .pair_swap(swizzle[0]),
    .in_quad_valid(in_valid & ~in_config),
    .in_x(in_x),
    .in_y(in_y),
    .in_coverage(in_coverage),
    .in_index_hit(index_hit),
    .in_index_entry(index_entry),
    .in_color_hit(color_hit),
    .in_color_entry(color_entry),
    .in_take(quad_take),
    .read_banks(read_banks),
    .reserved_banks(reserved_banks),
    .read_offset(read_offset),
    .bank_data(index_read_data),
    .enqueue(enqueue),
    .enqueue_rows(enqueue_rows),
    .enqueue_address(enqueue_address),
    .enqueue_map(enqueue_map),
    .lookup_active(lookup_active),
    .lookup_address(lookup_address),
    .lookup_pending(lookup_pending),
    .forward_address(forward_address),
    .forward_map(forward_map),
    .buffer_room(buffer_room),
    .index_dirty(index_dirty),
    .index_dirty_entry(index_dirty_entry),
    .queue_count(queue_count),
    .push(push),
    .push_map(push_map),
    .push_covered(push_covered),
    .push_planes(push_planes),
    .push_split(push_split),
    .push_access(push_access),
    .push_write(push_write),
    .push_color_entry(push_color_entry),
    .push_pair(push_pair),
    .push_offset(push_offset),
    .push_pending(push_pending),
    .push_select(push_select),
    .push_prefetch(push_prefetch),
    .sequencer_busy(sequencer_busy),
    .index_miss(index_miss),
    .index_miss_tile(index_miss_tile),
    .index_refill(index_fill),
    .hold(hold),
    .cancel(cancel),
    .miss_plane(miss_plane),
    .miss_tile(miss_tile),
    .miss_exclude(miss_exclude),
    .refill(refill),
    .refill_plane(fill_tag[24:22]),
    .refill_entry(fill_entry),
    .ahead_busy(allocator_ahead_busy),
    .busy(allocator_busy)
  );

  fpa_writeback_buffer writeback_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enqueue(enqueue),
    .enqueue_rows(enqueue_rows),
    .enqueue_address(enqueue_address),
    .enqueue_map(enqueue_map),
    .lookup_active(lookup_active),
    .lookup_address(lookup_address),
    .lookup_pending(lookup_pending),
    .busy_banks(reserved_banks),
    .forward_address(forward_address),
    .forward_map(forward_map),
    .drain_valid(drain_valid),
    .drain_offset(drain_offset),
    .drain_data(drain_data),
    .room(buffer_room),
    .empty(buffer_empty)
  );

  // index-map banks
  wire         index_service;
  wire         color_service;
  wire [7:0]   service_index_enable;
  wire [7:0]   service_color_enable;
  wire         service_write;
  wire [7:0]   service_offset;
  wire [1:0]   service_swap;
  wire [255:0] fill_data;

  fpa_index_banks index_banks (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_banks(read_banks),
    .reserved_banks(reserved_banks),
    .read_offset(read_offset),
    .drain_valid(drain_valid),
    .drain_offset(drain_offset),
    .drain_data(drain_data),
    .service_active(index_service),
    .service_enable(service_index_enable),
    .service_write(service_write),
    .service_offset(service_offset),
    .service_swap(service_swap),
    .service_data(fill_data),
    .read_data(index_read_data)
  );

  // lanes, crossbar, color banks, blender ports
  wire         lanes_idle;
  wire [127:0] keep;

  fpa_lane_stage #(
    .LANES(LANES)
  ) lane_stage (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .active_samples(active_samples),
    .swizzle(swizzle),
    .push(push),
    .push_color(head_color),
    .push_sequence(head_sequence),
    .push_map(push_map),
    .push_covered(push_covered),
    .push_planes(push_planes),
    .push_split(push_split),
    .push_access(push_access),
    .push_write(push_write),
    .push_color_entry(push_color_entry),
    .push_pair(push_pair),
    .push_offset(push_offset),
    .push_pending(push_pending),
    .push_select(push_select),
    .push_prefetch(push_prefetch),
    .queue_count(queue_count),
    .idle(lanes_idle),
    .keep(keep),
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_address(lane_address),
    .lane_write(lane_write),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .lane_beat(lane_beat),
    .lane_slot(lane_slot)
  );

  wire [7:0]   access_enable;
  wire [7:0]   access_write;
  wire [63:0]  access_address;
  wire [511:0] access_data;
  wire [7:0]   access_beat;
  wire [239:0] access_tag;
  wire [15:0]  access_slot;

  fpa_crossbar #(
    .LANES(LANES)
  ) crossbar (
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_address(lane_address),
    .lane_write(lane_write),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .lane_beat(lane_beat),
    .lane_slot(lane_slot),
    .bank_enable(access_enable),
    .bank_write(access_write),
    .bank_address(access_address),
    .bank_data(access_data),
    .bank_beat(access_beat),
    .bank_tag(access_tag),
    .bank_slot(access_slot)
  );

  wire [511:0] color_read_data;
  wire [7:0]   out_beat;
  wire [7:0]   out_capture;
  wire [7:0]   out_write;
  wire [239:0] out_tag;
  wire [15:0]  out_slot;
  wire [511:0] out_word;
  wire         color_banks_busy;

  fpa_color_banks color_banks (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_beat(access_beat),
    .access_tag(access_tag),
    .access_slot(access_slot),
    .service_active(color_service),
    .service_enable(service_color_enable),
    .service_write(service_write),
    .service_offset(service_offset),
    .service_swap(service_swap),
    .service_data(fill_data),
    .read_data(color_read_data),
    .out_beat(out_beat),
    .out_capture(out_capture),
    .out_write(out_write),
    .out_tag(out_tag),
    .out_slot(out_slot),
    .out_word(out_word),
    .busy(color_banks_busy)
  );

  fpa_blend_ports blend_ports (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_data(color_read_data),
    .out_beat(out_beat),
    .out_capture(out_capture),
    .out_write(out_write),
    .out_tag(out_tag),
    .out_slot(out_slot),
    .out_word(out_word),
    .blend_valid(blend_valid),
    .blend_data(blend_data),
    .blend_tag(blend_tag),
    .keep(keep)
  );

  // misses, flush and the fabric link
  // The lanes, color banks and write-back buffer are judged a cycle early
  // from flops, because their idle terms reach the intake's head select and
  // the sequencer through long wires. Only a push from FL can refill them, so
  // idle at the end of a cycle without a push means idle in the next one.
  reg lanes_quiet_q;
  reg drained_q;

  always @(posedge clk) begin
    if (reset) begin
      lanes_quiet_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      lanes_quiet_q <= lanes_idle & ~color_banks_busy & ~push;
      drained_q <= lanes_idle & ~color_banks_busy & buffer_empty & ~push;
    end
  end

  wire service_ready = ~allocator_busy & drained_q & ~sequencer_busy;
  wire index_request = index_miss & ~allocator_ahead_busy & drained_q & ~sequencer_busy;
  wire color_request = hold & lanes_quiet_q & ~sequencer_busy;
  wire flush_done;

  assign config_waiting = in_valid & in_config & service_ready;
  assign config_done = (config_ready & ~flush_needed) | flush_done;

  wire         multiply_start;
  wire [21:0]  multiply_tile;
  wire [3:0]   multiply_block;
  wire         multiply_done;
  wire [27:0]  multiply_address;
  wire         credit_ready;
  wire         beats_idle;
  wire         fill_valid;
  wire         header_send;
  wire [28:0]  header;
  wire         beat_read;
  wire         beat_array;
  wire         beat_half;
  wire [1:0]   beat_swap;
  wire         fill_take;

  fpa_miss_sequencer miss_sequencer (
    .clk(clk),
    .reset(reset),
    .swizzle(swizzle),
    .index_request(index_request),
    .index_tile(index_miss_tile),
    .color_request(color_request),
    .color_tile(miss_tile),
    .color_plane(miss_plane),
    .flush_request(config_ready & flush_needed),
    .busy(sequencer_busy),
    .flush_done(flush_done),
    .index_victim_take(index_victim_take),
    .index_victim(index_victim),
    .color_victim_take(color_victim_take),
    .color_victim(color_victim),
    .color_victim_ready(color_victim_ready),
    .read_entry(read_entry),
    .index_read_valid(index_read_valid),
    .index_read_dirty(index_read_dirty),
    .index_read_tile(index_read_tile),
    .color_read_valid(color_read_valid),
    .color_read_dirty(color_read_dirty),
    .color_read_tag(color_read_tag),
    .index_fill(index_fill),
    .color_fill(color_fill),
    .fill_entry(fill_entry),
    .fill_tag(fill_tag),
    .flush_clear(flush_clear),
    .refill(refill),
    .multiply_start(multiply_start),
    .multiply_tile(multiply_tile),
    .multiply_block(multiply_block),
    .multiply_done(multiply_done),
    .multiply_address(multiply_address),
    .index_service(index_service),
    .color_service(color_service),
    .index_enable(service_index_enable),
    .color_enable(service_color_enable),
    .service_write(service_write),
    .service_offset(service_offset),
    .service_swap(service_swap),
    .credit_ready(credit_ready),
    .beats_idle(beats_idle),
    .fill_valid(fill_valid),
    .header_send(header_send),
    .header(header),
    .beat_read(beat_read),
    .beat_array(beat_array),
    .beat_half(beat_half),
    .beat_swap(beat_swap),
    .fill_take(fill_take)
  );

  fpa_address_multiplier address_multiplier (
    .clk(clk),
    .reset(reset),
    .start(multiply_start),
    .tile(multiply_tile),
    .block(multiply_block),
    .base(base),
    .pitch(pitch),
    .done(multiply_done),
    .address(multiply_address)
  );

  fpa_fabric_link fabric_link (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_credit(fab_out_credit),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_credit(fab_in_credit),
    .header_send(header_send),
    .header(header),
    .beat_read(beat_read),
    .beat_array(beat_array),
    .beat_half(beat_half),
    .beat_swap(beat_swap),
    .fill_take(fill_take),
    .index_read_data(index_read_data),
    .color_read_data(color_read_data),
    .credit_ready(credit_ready),
    .beats_idle(beats_idle),
    .fill_valid(fill_valid),
    .fill_data(fill_data)
  );

endmodule
