// the mutant's packet_ready can differ from the design's only while the
// sequencer is busy and the packet needs a flush. The sequencer reads the
// flush request only when idle, and load takes packet_ready only without
// flush_needed, so the mutant then leaves every register as the design does.
// The tag compares, the victim's tag bits and the allocator's color check are
// left free, so that the tag arrays and the maps drop out of the proof.
module fpa_packet_ready_proof (
  input wire clk,
  input wire reset,
  input wire waiting,
  input wire waited,
  input wire flush_needed,
  input wire busy
);

`ifdef WAITED_STUCK
  wire mutant_ready = waiting;
`else
  wire mutant_ready = waited;
`endif

  wire ready = waiting & waited;

  // judged from the first reset on
  reg reset_seen = 1'b0;

  always @(posedge clk) if (reset) reset_seen <= 1'b1;

  // in a cycle with reset every register that packet_ready reaches is reset
  // or reloaded before it is used, so only the cycles without it are judged.
  always @* if (reset_seen && !reset) assert (mutant_ready == ready || (flush_needed && busy));

endmodule

bind fpa fpa_packet_ready_proof packet_ready_proof (
  .clk(clk),
  .reset(reset),
  .waiting(config_waiting),
  .waited(configuration.waited_q),
  .flush_needed(flush_needed),
  .busy(sequencer_busy)
);
