// the mutant ANDs a zero in place of group_least[10] with group_least[15],
// the term of two or more of entries 6 to 8 with all of 9 to 11. Entry 11 is
// taken only when entries 0 to 10 are all pending, which the allocator's rules
// never allow, so the term stays 0. The fault task asks the same of the term
// with group_least[12] (two of entries 6 to 8), which is reached.
module fpa_room_buffer_proof (
  input wire         clk,
  input wire         reset,
  input wire         enqueue,
  input wire [1:0]   enqueue_rows,
  input wire [11:0]  pending,
  input wire [15:0]  group_least,
  input wire [131:0] addresses,
  input wire [21:0]  enqueue_address,
  input wire [7:0]   busy_banks,
  input wire         room
);

  wire       reset_seen;
  wire [3:1] room_seen;
  wire       busy_seen;
  wire       held;

  fpa_room_rules rules (
    .clk(clk),
    .reset(reset),
    .enqueue(enqueue),
    .enqueue_rows(enqueue_rows),
    .enqueue_address(enqueue_address),
    .busy_banks(busy_banks),
    .room(room),
    .reset_seen(reset_seen),
    .room_seen(room_seen),
    .busy_seen(busy_seen),
    .held(held)
  );

`ifdef REACHED_TERM
  wire term = group_least[10] & group_least[12];
`else
  wire term = group_least[10] & group_least[15];
`endif

  reg [3:0] count;
  reg       distinct;
  integer a;
  integer b;

  always @* begin
    count = 4'd0;
    distinct = 1'b1;
    for (a = 0; a < 12; a = a + 1) begin
      count = count + {3'd0, pending[a]};
      for (b = a + 1; b < 12; b = b + 1)
        if (pending[a] && pending[b] && addresses[11*a +: 11] == addresses[11*b +: 11]) distinct = 1'b0;
    end
  end

  // Pending entries hold distinct words, so an address match keeps at most
  // four entries from draining (two MA rows, two FL rows). Each bound below
  // follows from the one before it and a cycle of the rules.
  always @* begin
    if (reset_seen) begin
      assert (!term);
      assert (!pending[11]);
      assert (distinct);
      assert (!room_seen[1] || count <= 4'd6);
      assert (!room_seen[2] || count <= 4'd7 || (count == 4'd8 && busy_seen && !room_seen[1]));
      assert (!room_seen[3] || count <= 4'd9);
      assert (!held || count <= 4'd9);
    end
  end

endmodule

bind fpa_writeback_buffer fpa_room_buffer_proof room_buffer_proof (
  .clk(clk),
  .reset(reset),
  .enqueue(enqueue),
  .enqueue_rows(enqueue_rows),
  .pending(pending_q),
  .group_least(group_least),
  .addresses(address_all),
  .enqueue_address(enqueue_address),
  .busy_banks(busy_banks),
  .room(room)
);
