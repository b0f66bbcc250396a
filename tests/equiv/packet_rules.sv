// what the configuration decoder needs from the miss sequencer and from the
// units that drained_q reads. The packet_ready proof assumes these rules, and
// the sequencer and drain proofs assert them on their own units, so all three
// read this one text.
module fpa_packet_rules (
  input wire clk,
  input wire reset,
  input wire busy,
  input wire flush_done,
  input wire index_request,
  input wire color_request,
  input wire flush_request,
  input wire lanes_idle,
  input wire color_banks_busy,
  input wire buffer_empty,
  input wire push,
  input wire enqueue,
  output reg reset_seen = 1'b0,
  output reg flushing
);

  wire idle = lanes_idle & ~color_banks_busy & buffer_empty;

`ifdef RULES_FAULT
  wire request = flush_request;
  wire filled = 1'b0;
`else
  wire request = index_request | color_request | flush_request;
  wire filled = push | enqueue;
`endif

  // history since the last reset
  reg busy_seen;
  reg request_seen;
  reg idle_seen;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      busy_seen <= 1'b0;
      request_seen <= 1'b0;
      idle_seen <= 1'b0;
      flushing <= 1'b0;
    end else begin
      busy_seen <= busy;
      request_seen <= request;
      idle_seen <= idle & ~filled;
      if (!busy) begin
        flushing <= flush_request & ~index_request & ~color_request;
      end else begin
        flushing <= flushing & ~flush_done;
      end
    end
  end

  wire judged = reset_seen & ~reset;

  // the sequencer starts only on a request, and a flush ends only a flush
  wire start_rule = busy_seen | request_seen | ~busy;
  wire flush_rule = (~flush_done | flushing) & (~flushing | busy);

  // the lanes, color banks and buffer fill only from a push or an enqueue
  wire drain_rule = ~idle_seen | idle;

`ifdef SEQUENCER_ASSUMED
  always @* if (judged) assume (start_rule & flush_rule);
`endif
`ifdef SEQUENCER_ASSERTED
  always @* begin
    if (judged) begin
      assert (start_rule);
      assert (flush_rule);
    end
  end
`endif
`ifdef DRAIN_ASSUMED
  always @* if (judged) assume (drain_rule);
`endif
`ifdef DRAIN_ASSERTED
  always @* if (judged) assert (drain_rule);
`endif

endmodule
