// the mutant ANDs a zero in place of group_least[10] with group_least[15], the
// term that counts five pending entries from two of entries 6 to 8 and all of
// 9 to 11. Entry 11 is taken only by an enqueue that leaves all twelve entries
// pending, which the room rule never allows, so the term is always 0 and the
// mutant changes nothing. The fault task asks the same of the term with
// group_least[12] (two of entries 6 to 8), which the room-limit case of the
// pileup run reaches.
// The allocator's color check (missing) is left free, so a hold may come in
// any cycle and the maps drop out of the proof.
module fpa_room_limit_proof (
  input wire         clk,
  input wire         reset,
  input wire [15:0]  group_least,
  input wire [11:0]  pending,
  input wire [131:0] addresses
);

`ifdef REACHED_TERM
  wire term = group_least[10] & group_least[12];
`else
  wire term = group_least[10] & group_least[15];
`endif

  // judged from the first reset on
  reg reset_seen = 1'b0;

  always @(posedge clk) if (reset) reset_seen <= 1'b1;

  always @* if (reset_seen) assert (!term);

  // pending entries hold distinct words, because an enqueue merges into the
  // pending entry of its word. Asserted as a step of the proof.
  reg distinct;
  integer a;
  integer b;

  always @* begin
    distinct = 1'b1;
    for (a = 0; a < 12; a = a + 1)
      for (b = a + 1; b < 12; b = b + 1)
        if (pending[a] && pending[b] && addresses[11*a +: 11] == addresses[11*b +: 11]) distinct = 1'b0;
  end

  always @* if (reset_seen) assert (distinct);

endmodule

bind fpa_writeback_buffer fpa_room_limit_proof room_limit_proof (
  .clk(clk),
  .reset(reset),
  .group_least(group_least),
  .pending(pending_q),
  .addresses(address_all)
);
