module fpa_index_banks (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire [7:0]   read_banks,
  input  wire [7:0]   reserved_banks,
  input  wire [7:0]   read_offset,

  input  wire [7:0]   drain_valid,
  input  wire [63:0]  drain_offset,
  input  wire [511:0] drain_data,

  input  wire         service_active,
  input  wire [7:0]   service_enable,
  input  wire         service_write,
  input  wire [7:0]   service_offset,
  input  wire [1:0]   service_swap,
  input  wire [255:0] service_data,

  output wire [511:0] read_data
);

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : bank
      reg        enable_q;
      reg        write_q;
      reg [7:0]  address_q;
      reg [63:0] data_q;

      wire        by_service = service_enable[g];
      wire        by_drain = drain_valid[g];
      localparam [2:0] INDEX = g;
      wire [1:0]  fill_slot = INDEX[1:0] ^ service_swap;
      wire        write_next = by_service ? service_write : by_drain;
      wire [63:0] data_next = service_active ? service_data[64*fill_slot +: 64] : drain_data[64*g +: 64];

      always @(posedge clk) begin
        if (reset) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
        end else begin
          enable_q <= by_service | read_banks[g] | by_drain;
          write_q <= write_next;
        end
      end

      always @(posedge clk) begin
        if (service_active) begin
          address_q <= service_offset;
        end else if (reserved_banks[g]) begin
          address_q <= read_offset;
        end else begin
          address_q <= drain_offset[8*g +: 8];
        end
      end

      // write data is loaded every cycle and used only with write_q, because
      // a gate on the drain choice would be clocked too early for it
      always @(posedge clk) begin
        data_q <= data_next;
      end

      fpa_sram_256x64 sram (
        .rd_out(read_data[64*g +: 64]),
        .addr_in(address_q),
        .we_in(write_q),
        .wd_in(data_q),
        .clk(clk),
        .ce_in(enable_q)
      );
    end
  endgenerate

endmodule
