bind fpa fpa_packet_rules packet_rules (
  .clk(clk),
  .reset(reset),
  .busy(sequencer_busy),
  .flush_done(flush_done),
  .index_request(index_request),
  .color_request(color_request),
  .flush_request(config_ready & flush_needed),
  .lanes_idle(lanes_idle),
  .color_banks_busy(color_banks_busy),
  .buffer_empty(buffer_empty),
  .push(push),
  .enqueue(enqueue),
  .reset_seen(),
  .flushing()
);
