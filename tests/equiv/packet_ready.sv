// the mutant's packet_ready can differ from the design's only while the
// sequencer is busy and the packet needs a flush. The sequencer reads the
// flush request only when idle, and load takes packet_ready only without
// flush_needed, so the mutant then leaves every register as the design does.
// The outputs of the tag arrays, banks, lanes, buffer and sequencer are cut,
// and the packet rules stand for the last four.
module fpa_packet_ready_proof (
  input wire       clk,
  input wire       reset,
  input wire       waiting,
  input wire       waited,
  input wire       flush_needed,
  input wire       busy,
  input wire       flushing,
  input wire       reset_seen,
  input wire       load,
  input wire       flush_done,
  input wire       in_valid,
  input wire       in_config,
  input wire       allocator_busy,
  input wire [3:0] issued,
  input wire [3:0] stages,
  input wire [3:0] count,
  input wire       quad_ready,
  input wire [7:0] head_hot,
  input wire [2:0] head_slot
);

`ifdef WAITED_STUCK
  wire mutant_ready = waiting;
`else
  wire mutant_ready = waited;
`endif

  wire ready = waiting & waited;

  // in a cycle with reset every register that packet_ready reaches is reset
  // or reloaded before it is used, so only the cycles without it are judged
  always @* begin
    if (reset_seen && !reset) begin
      assert (mutant_ready == ready || (flush_needed && busy));
      assert (((mutant_ready & ~flush_needed) | flush_done) == load);
    end
  end

  // Every entry from the intake's head to its read pointer is in IN or in
  // the allocator, so a packet waiting at IN with the allocator idle is the
  // head, and no accept overwrites it.
  always @* begin
    if (reset_seen && !reset) begin
      assert (issued == stages);
      assert (issued <= count);
      assert (count <= 4'd7);
      assert (!quad_ready || count <= 4'd6);
      assert (head_hot == 8'd1 << head_slot);
      assert (!flushing || (in_valid && in_config && !allocator_busy));
    end
  end

endmodule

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

bind fpa fpa_packet_ready_proof packet_ready_proof (
  .clk(clk),
  .reset(reset),
  .waiting(config_waiting),
  .waited(configuration.waited_q),
  .flush_needed(flush_needed),
  .busy(sequencer_busy),
  .flushing(packet_rules.flushing),
  .reset_seen(packet_rules.reset_seen),
  .load(config_done),
  .flush_done(flush_done),
  .in_valid(in_valid),
  .in_config(in_config),
  .allocator_busy(allocator_busy),
  .issued(intake.read_q - intake.head_q),
  .stages({3'd0, in_valid} + {3'd0, allocator.ma_valid} + {3'd0, allocator.ms_valid} + {3'd0, allocator.mr_valid} + {3'd0, allocator.fl_valid}),
  .count(intake.write_q - intake.head_q),
  .quad_ready(quad_ready),
  .head_hot(intake.head_hot_q),
  .head_slot(intake.head_q[2:0])
);
