// what the write-back buffer needs from the allocator for its room count to
// hold. The buffer's proof assumes these rules and the allocator's proof
// asserts them, so both read this one text.
module fpa_room_rules (
  input wire        clk,
  input wire        reset,
  input wire        enqueue,
  input wire [1:0]  enqueue_rows,
  input wire [21:0] enqueue_address,
  input wire [7:0]  busy_banks,
  input wire        room,
  output reg        reset_seen = 1'b0,
  output reg  [3:1] room_seen,
  output reg        busy_seen,
  output reg        held
);

  // history since the last reset
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      room_seen <= 3'b000;
      busy_seen <= 1'b0;
      held <= 1'b0;
    end else begin
      room_seen <= {room_seen[2:1], room};
      busy_seen <= |busy_banks;
      held <= (|enqueue_rows) & ~enqueue;
    end
  end

  wire judged = reset_seen & ~reset;

  // the two rows of a quad are two words
  wire rows_apart = ~(&enqueue_rows) | (enqueue_address[10:0] != enqueue_address[21:11]);

  // banks are kept from draining two cycles running only after room was given
`ifdef RULES_FAULT
  wire busy_rule = ~(busy_seen & (|busy_banks));
`else
  wire busy_rule = ~(busy_seen & (|busy_banks)) | room_seen[1];
`endif

  // rows offered anew were given room three cycles before, and rows held
  // over from the last cycle are the same quad's
  wire fresh_rule = ~((|enqueue_rows) & ~held) | room_seen[3];

`ifdef RULES_ASSUMED
  always @* if (judged) assume (rows_apart & busy_rule & fresh_rule);
`else
  always @* begin
    if (judged) begin
      assert (rows_apart);
      assert (busy_rule);
      assert (fresh_rule);
    end
  end
`endif

endmodule
