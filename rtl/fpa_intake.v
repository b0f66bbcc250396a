module fpa_intake (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         quad_valid,
  output wire         quad_ready,
  input  wire         quad_config,
  input  wire [12:0]  quad_x,
  input  wire [12:0]  quad_y,
  input  wire [31:0]  quad_coverage,
  input  wire [127:0] quad_color,
  input  wire         in_take,
  input  wire         retire,
  input  wire         cancel,
  output reg          in_valid,
  output reg          in_config,
  output reg  [12:0]  in_x,
  output reg  [12:0]  in_y,
  output reg  [31:0]  in_coverage,
  output wire [127:0] head_color,
  output wire [9:0]   head_sequence
);

  localparam ENTRY = 197;

  // replay buffer: head is the oldest quad not yet past FL, read the next one for IN
  reg  [3:0] head_q;
  reg  [3:0] read_q;
  reg  [3:0] write_q;
  reg  [9:0] sequence_q;
  wire [8*ENTRY-1:0] entry_all;
  wire       in_clk;
  reg        ready_q;

  // low from the first cycle of reset, since the register falls one edge later
  assign quad_ready = ready_q & ~reset;

  wire accept = quad_valid & ready_q;
  wire [ENTRY-1:0] accept_entry = {sequence_q, quad_color, quad_coverage, quad_y, quad_x, quad_config};

  wire [3:0] count = write_q - head_q;
  wire [3:0] count_kept = count + {3'd0, accept};

  wire in_free = ~in_valid | in_take;
  wire waiting = read_q != write_q;
  wire from_buffer = in_free & waiting & ~cancel;
  wire from_port = in_free & ~waiting & accept & ~cancel;
  wire in_load = from_buffer | from_port;

  // IN takes position and coverage; color and number are read at the head as the quad leaves FL
  // The read and head pointers also run one-hot, so that each select bit only
  // gates its own entry's flip-flops: the encoded 8:1 muxes put a select bit on
  // over a thousand inputs spread across the buffer, which placement could only
  // reach through long buffer chains.
  reg  [7:0]   read_hot_q;
  reg  [7:0]   head_hot_q;
  wire [7:0]   head_after_hot = {head_hot_q[6:0], head_hot_q[7]};
  wire [2:0]   head_slot = head_q[2:0];
  wire [2:0]   head_after = head_q[2:0] + 3'd1;
  reg  [58:0]  read_fields;
  reg  [137:0] stay_stored;
  reg  [137:0] move_stored;
  integer index;

  always @* begin
    read_fields = 59'd0;
    stay_stored = 138'd0;
    move_stored = 138'd0;
    for (index = 0; index < 8; index = index + 1) begin
      read_fields = read_fields | ({59{read_hot_q[index]}} & entry_all[ENTRY*index +: 59]);
      stay_stored = stay_stored | ({138{head_hot_q[index]}} & entry_all[ENTRY*index+59 +: 138]);
      move_stored = move_stored | ({138{head_after_hot[index]}} & entry_all[ENTRY*index+59 +: 138]);
    end
  end

  wire [58:0]  load_fields = from_buffer ? read_fields : accept_entry[58:0];

  // head fields registered a cycle ahead
  // The head's color and number go to the lanes as the quad leaves FL, so both
  // candidates for the next head are read from the registered pointers and the
  // late retire decision only picks between them.
  wire [137:0] stay_fields = (accept & (write_q[2:0] == head_slot)) ? accept_entry[196:59] : stay_stored;
  wire [137:0] move_fields = (accept & (write_q[2:0] == head_after)) ? accept_entry[196:59] : move_stored;
  reg  [137:0] head_fields_q;

  always @(posedge clk) begin
    head_fields_q <= retire ? move_fields : stay_fields;
  end

  assign head_color = head_fields_q[127:0];
  assign head_sequence = head_fields_q[137:128];

  always @(posedge clk) begin
    if (reset) begin
      head_q <= 4'd0;
      read_q <= 4'd0;
      head_hot_q <= 8'd1;
      read_hot_q <= 8'd1;
      write_q <= 4'd0;
      sequence_q <= 10'd0;
      ready_q <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      head_q <= head_q + {3'd0, retire};
      if (retire) begin
        head_hot_q <= head_after_hot;
      end
      write_q <= write_q + {3'd0, accept};
      if (accept & ~quad_config) begin
        sequence_q <= sequence_q + 10'd1;
      end
      // retire arrives late, so it only picks between two precomputed limits
      ready_q <= retire ? count_kept <= 4'd7 : count_kept <= 4'd6;
      // a color miss sends the read pointer back to the quad after the held one
      if (cancel) begin
        read_q <= head_q + 4'd1;
        read_hot_q <= head_after_hot;
      end else begin
        read_q <= read_q + {3'd0, in_load};
        if (in_load) begin
          read_hot_q <= {read_hot_q[6:0], read_hot_q[7]};
        end
      end
      in_valid <= ~cancel & (in_load | (in_valid & ~in_take));
    end
  end

  fpa_clock_gate in_gate (
    .clk(clk),
    .enable(in_load | reset),
    .scan_en(scan_en),
    .gated_clk(in_clk)
  );

  always @(posedge in_clk) begin
    in_config <= load_fields[0];
    in_x <= load_fields[13:1];
    in_y <= load_fields[26:14];
    in_coverage <= load_fields[58:27];
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : slot
      wire            entry_clk;
      reg [ENTRY-1:0] entry_q;

      fpa_clock_gate gate (
        .clk(clk),
        .enable((accept & (write_q[2:0] == g)) | reset),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= accept_entry;
      end

      assign entry_all[ENTRY*g +: ENTRY] = entry_q;
    end
  endgenerate

endmodule
