// the rules on the sequencer's own ports, with the steps that make them
// inductive: a flush runs with flush_q set through the write-back states, and
// a miss service never reaches SCAN or CLEAR
module fpa_packet_sequencer_proof (
  input wire       clk,
  input wire       reset,
  input wire       busy,
  input wire       flush_done,
  input wire       index_request,
  input wire       color_request,
  input wire       flush_request,
  input wire [3:0] state,
  input wire       flush
);

  wire reset_seen;
  wire flushing;

  fpa_packet_rules rules (
    .clk(clk),
    .reset(reset),
    .busy(busy),
    .flush_done(flush_done),
    .index_request(index_request),
    .color_request(color_request),
    .flush_request(flush_request),
    .lanes_idle(1'b1),
    .color_banks_busy(1'b0),
    .buffer_empty(1'b1),
    .push(1'b0),
    .enqueue(1'b0),
    .reset_seen(reset_seen),
    .flushing(flushing)
  );

  always @* begin
    if (reset_seen && !reset) begin
      assert (state == 4'd0 || flushing == flush);
      assert (!(state == 4'd10 || state == 4'd11) || flush);
      assert (!flush || state == 4'd0 || state == 4'd3 || state == 4'd4 || state == 4'd5 || state == 4'd10 || state == 4'd11);
    end
  end

endmodule

bind fpa_miss_sequencer fpa_packet_sequencer_proof packet_sequencer_proof (
  .clk(clk),
  .reset(reset),
  .busy(busy),
  .flush_done(flush_done),
  .index_request(index_request),
  .color_request(color_request),
  .flush_request(flush_request),
  .state(state_q),
  .flush(flush_q)
);
