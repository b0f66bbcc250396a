bind fpa_allocator fpa_room_rules room_rules (
  .clk(clk),
  .reset(reset),
  .enqueue(enqueue),
  .enqueue_rows(enqueue_rows),
  .enqueue_address(enqueue_address),
  .busy_banks(reserved_banks),
  .room(buffer_room),
  .reset_seen(),
  .room_seen(),
  .busy_seen(),
  .held()
);
