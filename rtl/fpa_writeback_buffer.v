module fpa_writeback_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         enqueue,
  input  wire [1:0]   enqueue_rows,
  input  wire [21:0]  enqueue_address,
  input  wire [127:0] enqueue_map,
  input  wire [1:0]   lookup_active,
  input  wire [21:0]  lookup_address,
  output wire [1:0]   lookup_pending,
  input  wire [7:0]   busy_banks,
  input  wire [21:0]  forward_address,
  output wire [127:0] forward_map,
  output wire [7:0]   drain_valid,
  output wire [63:0]  drain_offset,
  output wire [511:0] drain_data,
  output wire         room,
  output wire         empty
);

  localparam ENTRIES = 12;

  reg  [ENTRIES-1:0]    pending_q;
  reg  [ENTRIES-1:0]    draining_q;
  wire [11*ENTRIES-1:0] address_all;
  wire [64*ENTRIES-1:0] map_all;

  // address compares
  // An entry that a row of the quad in FL maps to stays pending while that quad is in FL, whether or not it leaves.
  reg [ENTRIES-1:0] merge0;
  reg [ENTRIES-1:0] merge1;
  reg [ENTRIES-1:0] blocked;
  reg [ENTRIES-1:0] lookup_hit0;
  reg [ENTRIES-1:0] lookup_hit1;
  reg [ENTRIES-1:0] forward_pending0;
  reg [ENTRIES-1:0] forward_pending1;
  reg [ENTRIES-1:0] forward_draining0;
  reg [ENTRIES-1:0] forward_draining1;
  reg [10:0]        entry_address;
  integer e;

  always @* begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      entry_address = address_all[11*e +: 11];
      merge0[e] = pending_q[e] && entry_address == enqueue_address[10:0];
      merge1[e] = pending_q[e] && entry_address == enqueue_address[21:11];
      lookup_hit0[e] = pending_q[e] && entry_address == lookup_address[10:0];
      lookup_hit1[e] = pending_q[e] && entry_address == lookup_address[21:11];
      forward_pending0[e] = pending_q[e] && entry_address == forward_address[10:0];
      forward_pending1[e] = pending_q[e] && entry_address == forward_address[21:11];
      forward_draining0[e] = draining_q[e] && entry_address == forward_address[10:0];
      forward_draining1[e] = draining_q[e] && entry_address == forward_address[21:11];
      blocked[e] = (lookup_active[0] && entry_address == lookup_address[10:0])
                || (lookup_active[1] && entry_address == lookup_address[21:11])
                || (enqueue_rows[0] && merge0[e])
                || (enqueue_rows[1] && merge1[e]);
    end
  end

  assign lookup_pending = {|lookup_hit1, |lookup_hit0};

  // forwarding: a pending entry is newer than a draining one of the same word
  wire [ENTRIES-1:0] forward_select0 = (|forward_pending0) ? forward_pending0 : forward_draining0;
  wire [ENTRIES-1:0] forward_select1 = (|forward_pending1) ? forward_pending1 : forward_draining1;

  // The slot is chosen from the MS quad's words and read by slot in MR, so no
  // address compare precedes the merge. The entry cannot be reused in between,
  // because the MA pin keeps it pending into MS and an entry drained at the end
  // of MS frees only at the end of MR.
  reg [ENTRIES-1:0] forward_slot0;
  reg [ENTRIES-1:0] forward_slot1;

  always @(posedge clk) begin
    forward_slot0 <= forward_select0;
    forward_slot1 <= forward_select1;
  end

  reg [63:0] forward_word0;
  reg [63:0] forward_word1;

  always @* begin
    forward_word0 = 64'd0;
    forward_word1 = 64'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      forward_word0 = forward_word0 | ({64{forward_slot0[e]}} & map_all[64*e +: 64]);
      forward_word1 = forward_word1 | ({64{forward_slot1[e]}} & map_all[64*e +: 64]);
    end
  end

  assign forward_map = {forward_word1, forward_word0};

  // enqueue: merge into the pending entry of the same word, else take a free one
  // The targets are chosen from the rows of the quad in FL before it is known to leave.
  wire [ENTRIES-1:0] free = ~pending_q;
  wire [ENTRIES-1:0] allocate0 = free & (~free + 1'b1);
  wire               new0 = enqueue_rows[0] & ~(|merge0);
  wire [ENTRIES-1:0] free1 = free & ~(new0 ? allocate0 : {ENTRIES{1'b0}});
  wire [ENTRIES-1:0] allocate1 = free1 & (~free1 + 1'b1);
  wire [ENTRIES-1:0] target0 = (|merge0) ? merge0 : allocate0;
  wire [ENTRIES-1:0] target1 = (|merge1) ? merge1 : allocate1;
  wire [ENTRIES-1:0] write0 = {ENTRIES{enqueue & enqueue_rows[0]}} & target0;
  wire [ENTRIES-1:0] write1 = {ENTRIES{enqueue & enqueue_rows[1]}} & target1;

  // drain one entry per bank into banks that MA leaves idle
  // A quad reads and writes back the same two banks, and each bank drains at
  // most one entry a cycle, so every idle bank takes one. Each bank picks its
  // entry without MA's read, which arrives late and only cancels that bank's drain.
  wire [ENTRIES-1:0] candidate = pending_q & ~blocked;

  reg [ENTRIES-1:0] bank_candidate;
  reg [ENTRIES-1:0] bank_select;
  reg [ENTRIES-1:0] drain_select;
  reg [7:0]         bank_valid;
  reg [63:0]        bank_offset;
  reg [511:0]       bank_data;
  integer bank;

  always @* begin
    drain_select = {ENTRIES{1'b0}};
    for (bank = 0; bank < 8; bank = bank + 1) begin
      for (e = 0; e < ENTRIES; e = e + 1) begin
        bank_candidate[e] = candidate[e] && address_all[11*e +: 3] == bank[2:0];
      end
      bank_select = bank_candidate & (~bank_candidate + 1'b1);
      drain_select = drain_select | ({ENTRIES{~busy_banks[bank]}} & bank_select);
      bank_valid[bank] = (|bank_candidate) & ~busy_banks[bank];
      bank_offset[8*bank +: 8] = 8'd0;
      bank_data[64*bank +: 64] = 64'd0;
      for (e = 0; e < ENTRIES; e = e + 1) begin
        bank_offset[8*bank +: 8] = bank_offset[8*bank +: 8] | ({8{bank_select[e]}} & address_all[11*e+3 +: 8]);
        bank_data[64*bank +: 64] = bank_data[64*bank +: 64] | ({64{bank_select[e]}} & map_all[64*e +: 64]);
      end
    end
  end

  assign drain_valid = bank_valid;
  assign drain_offset = bank_offset;
  assign drain_data = bank_data;

  // entry states
  always @(posedge clk) begin
    if (reset) begin
      pending_q <= {ENTRIES{1'b0}};
      draining_q <= {ENTRIES{1'b0}};
    end else begin
      pending_q <= (pending_q & ~drain_select) | write0 | write1;
      draining_q <= drain_select;
    end
  end

  // room: at most four entries pending, so that eight are free
  // A draining entry counts as free because it leaves at the next edge. The
  // count is merged from thermometer codes of groups of three instead of an
  // adder, because MA's advance and the intake wait for it.
  reg [15:0] group_least;
  reg [13:0] half_least;
  reg        over_four;
  integer i;
  integer j;
  integer h;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      group_least[4*i +: 4] = {&pending_q[3*i +: 3],
                               (pending_q[3*i] & pending_q[3*i+1]) | (pending_q[3*i] & pending_q[3*i+2]) | (pending_q[3*i+1] & pending_q[3*i+2]),
                               |pending_q[3*i +: 3],
                               1'b1};
    end
    half_least = 14'd0;
    for (h = 0; h < 2; h = h + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
          half_least[7*h+i+j] = half_least[7*h+i+j] | (group_least[8*h+i] & group_least[8*h+4+j]);
        end
      end
    end
    over_four = 1'b0;
    for (i = 0; i < 6; i = i + 1) begin
      over_four = over_four | (half_least[i] & half_least[12-i]);
    end
  end

  assign room = ~over_four;
  assign empty = ~(|(pending_q | draining_q));

  // entry registers
  // One gate, open on any enqueue, clocks every entry, and an entry that is
  // not written keeps its value. A gate for each entry sat about 230 ps ahead
  // of its flip-flops in the clock tree, too early for the slot choice.
  wire entries_clk;

  fpa_clock_gate gate (
    .clk(clk),
    .enable((enqueue & (|enqueue_rows)) | reset),
    .scan_en(scan_en),
    .gated_clk(entries_clk)
  );

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : entry
      reg [10:0] address_q;
      reg [63:0] map_q;

      always @(posedge entries_clk) begin
        if (write0[g] | write1[g]) begin
          address_q <= write0[g] ? enqueue_address[10:0] : enqueue_address[21:11];
          map_q <= write0[g] ? enqueue_map[63:0] : enqueue_map[127:64];
        end
      end

      assign address_all[11*g +: 11] = address_q;
      assign map_all[64*g +: 64] = map_q;
    end
  endgenerate

endmodule
