module fpa_tb;

  import fpa_model_pkg::*;
  import fpa_monitor_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUAD = 0;
  localparam int CONFIG = 1;
  localparam int PHASE_BEGIN = 2;
  localparam int PHASE_END = 3;
  localparam int DRAIN = 4;
  localparam int FABRIC_MODE = 5;
  localparam int BUBBLES = 6;
  localparam int PROBE = 7;
  localparam int PROBE_CHECK = 8;
  localparam int STREAM_END = 9;
  localparam int FINISH = 10;
  localparam int IDLE = 11;
  localparam int VECTOR_CASE = 12;
  localparam int VECTOR_CHECK = 13;
  localparam int CASE_BEGIN = 14;
  localparam int CASE_END = 15;
  localparam int CASE_PLAN = 16;
  localparam int RESET = 17;
  localparam int IDLE_RESET = 18;
  localparam int CASE_TRANSFER = 100;

  // steps of the eviction case
  localparam int MARK_LINK = 0;
  localparam int PLAN_EVICTION = 1;
  localparam int AWAIT_READ = 2;

  // phase judgement: measured only, one quad per clock where the latency
  // condition holds, or the same with the condition holding for most quads
  localparam int MEASURED = 0;
  localparam int JUDGED = 1;
  localparam int PROMISED = 2;

  localparam logic [127:0] IGNORED_CONFIG_BITS = ~128'h0000_0000_0000_0000_0133_0fff_0fff_ffff;

  typedef struct packed {
    logic [4:0] kind;
    logic [12:0] x;
    logic [12:0] y;
    logic [31:0] coverage;
    logic [127:0] color;
    logic [31:0] argument;
  } item_t;

  // offer: cycles from the reset's start for which quad_valid stays high
  typedef struct {
    int kind;
    int value;
    int offer;
  } trigger_t;

  class VectorBeat;
    int number;
    int row;
    int plane;
    logic [7:0] mask_odd;
    logic [7:0] mask_even;
    int bank;
    logic [63:0] data;
  endclass

  // the transfers of a directed case are accepted in consecutive cycles, and
  // its tiles' index maps are written back as the model has them
  class DirectedCase;
    string title;
    string section;
    bit timed;
    int transfers;
    int latency[$];
    int tile_x[$];
    int tile_y[$];
  endclass

  class VectorCase;
    string name;
    VectorBeat beats[$];
    logic [28:0] headers[$];
    block_t memory[address_t];
    int quads;
  endclass

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic quad_valid;
  logic quad_ready;
  logic quad_config;
  logic [12:0] quad_x;
  logic [12:0] quad_y;
  logic [31:0] quad_coverage;
  logic [127:0] quad_color;
  logic [7:0] blend_valid;
  logic [511:0] blend_data;
  logic [239:0] blend_tag;
  logic fab_out_valid;
  logic [255:0] fab_out_data;
  logic fab_out_credit;
  logic fab_in_valid;
  logic [255:0] fab_in_data;
  logic fab_in_credit;

  fpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_config(quad_config),
    .quad_x(quad_x),
    .quad_y(quad_y),
    .quad_coverage(quad_coverage),
    .quad_color(quad_color),
    .blend_valid(blend_valid),
    .blend_data(blend_data),
    .blend_tag(blend_tag),
    .fab_out_valid(fab_out_valid),
    .fab_out_data(fab_out_data),
    .fab_out_credit(fab_out_credit),
    .fab_in_valid(fab_in_valid),
    .fab_in_data(fab_in_data),
    .fab_in_credit(fab_in_credit)
  );

  string test;
  string revision;
  int seed;
  real period_ns;
  longint cycle_limit;
  Random random;
  Random noise;
  Reference reference;
  Fabric fabric;
  Blender blender;
  IndexWrites index_writes;
  bit bank_write_check;

  // stimulus plan
  item_t items[$];
  string phase_names[$];
  int phase_strict[$];
  logic [27:0] plan_base;
  int plan_pitch;
  int plan_samples;
  int plan_swizzle;
  int last_x;
  int last_y;
  trigger_t reset_plan[$];

  // driver
  longint cycle;
  item_t offered;
  bit offering;
  longint hold_until;
  bit draining;
  bit idling;
  int bubble_percent;
  logic [127:0] stream_config;
  bit stream_configured;
  bit stream_active;
  longint last_config;
  longint last_progress;

  // reset
  bit in_reset;
  int reset_left;
  longint reset_start;
  longint release_cycle;
  bit awaiting_ready;
  int resets_done;
  bit trigger_armed;
  longint trigger_start;
  longint reset_offer_end;
  bit reset_idle;
  int resets_offered_idle;
  int resets_offered_in_traffic;
  int reset_transfers_lost;
  int reset_fill_beats;

  // phases
  bit phase_active;
  int phase_id;
  int phase_quads;
  longint phase_first;
  longint phase_last;
  realtime phase_first_time;
  realtime phase_last_time;
  longint phase_cycles;
  bit phase_break;
  int phase_judged_quads;
  longint phase_judged_cycles;
  bit phase_previous_clean;

  // reference vectors
  VectorCase vector_cases[$];
  VectorCase vector_case;
  int vector_cases_checked;

  // probe after the final flush
  address_t probe_address;

  // directed cases
  DirectedCase directed[$];
  DirectedCase current_case;
  QuadRecord case_records[$];
  longint case_accepted[$];
  address_t writeback_log[$];
  int writeback_mark;
  int read_mark;
  bit awaiting_read;
  int fill_tx;
  int fill_ty;

  // stream counters
  int stream_writebacks;
  int stream_reads;
  int stream_read_modify_writes;
  int configs_accepted;
  QuadRecord previous[2];
  int replays_on_shared_pixels;

  // stimulus helpers

  function automatic void put(int kind, int x = 0, int y = 0, logic [31:0] coverage = '0,
                              logic [127:0] color = '0, int argument = 0);
    item_t item;
    item.kind = 5'(kind);
    item.x = 13'(x);
    item.y = 13'(y);
    item.coverage = coverage;
    item.color = color;
    item.argument = 32'(argument);
    items.push_back(item);
  endfunction

  function automatic logic [127:0] random_colors();
    return {random.next(), random.next()};
  endfunction

  function automatic void quad(int x, int y, logic [31:0] coverage);
    put(QUAD, x, y, coverage, random_colors());
    last_x = x;
    last_y = y;
  endfunction

  function automatic void configure(logic [27:0] base, int pitch, int samples, int swizzle, bit flush = 0,
                                    bit junk = 0);
    logic [127:0] packet;
    packet = config_packet(base, 12'(pitch), 2'(samples), 2'(swizzle), flush);
    if (junk) packet |= random_colors() & IGNORED_CONFIG_BITS;
    put(CONFIG, junk ? random.below(8192) : 0, junk ? random.below(8192) : 0, junk ? 32'(random.next()) : '0, packet);
    plan_base = base;
    plan_pitch = pitch;
    plan_samples = samples;
    plan_swizzle = swizzle;
  endfunction

  function automatic void flush_caches(bit junk = 0);
    configure(plan_base, plan_pitch, plan_samples, plan_swizzle, 1, junk);
  endfunction

  // wait until the block holds no quad, then offer eight quads without
  // coverage on a cached tile: they write no index-map word, so the quads
  // after them meet no bank conflict with the quads before
  function automatic void settle();
    put(IDLE);
    for (int i = 0; i < 8; i++) put(QUAD, last_x, last_y, '0, random_colors(), 1);
  endfunction

  function automatic void phase(string name, int strict);
    phase_names.push_back(name);
    phase_strict.push_back(strict);
    put(PHASE_BEGIN, 0, 0, '0, '0, phase_names.size() - 1);
  endfunction

  function automatic logic [27:0] cleared_base();
    return 28'(9 * random.range(1, 20_000_000));
  endfunction

  function automatic logic [27:0] any_base();
    if (random.chance(20)) return 28'((1 << 28) - random.range(1, 4000));
    return 28'(random.next());
  endfunction

  function automatic logic [31:0] spread(logic [7:0] mask);
    return {mask, mask, mask, mask};
  endfunction

  function automatic logic [7:0] random_mask(int samples);
    logic [7:0] mask;
    int count;
    count = sample_count(2'(samples));
    case (random.below(6))
      0: mask = '0;
      1: mask = '1;
      2: mask = 8'(1 << random.below(count));
      default: mask = 8'(random.next());
    endcase
    return mask;
  endfunction

  function automatic logic [31:0] random_coverage(int samples);
    logic [31:0] coverage;
    if (random.chance(30)) return '1;
    for (int pixel = 0; pixel < 4; pixel++) coverage[8*pixel +: 8] = random_mask(samples);
    return coverage;
  endfunction

  function automatic void raster(int tx, int ty, int width, int height, logic [31:0] coverage);
    for (int y = 4 * ty; y < 4 * (ty + height); y++)
      for (int x = 4 * tx; x < 4 * (tx + width); x++) quad(x, y, coverage);
  endfunction

  function automatic void random_quads(int count, int tx, int ty, int width, int height, int samples);
    int x;
    int y;
    x = 4 * tx;
    y = 4 * ty;
    for (int i = 0; i < count; i++) begin
      case (random.below(10))
        0, 1: begin
          x = 4 * tx + random.below(4 * width);
          y = 4 * ty + random.below(4 * height);
        end
        2: x = 4 * tx + (x - 4 * tx + 1) % (4 * width);
        3: y = 4 * ty + (y - 4 * ty + 1) % (4 * height);
        4: ;
        default: begin
          x = 4 * tx + (x - 4 * tx + random.range(-3, 3) + 4 * width) % (4 * width);
          y = 4 * ty + (y - 4 * ty + random.range(-3, 3) + 4 * height) % (4 * height);
        end
      endcase
      quad(x, y, random_coverage(samples));
    end
  endfunction

  // sample positions in sixteenths of a pixel
  function automatic void sample_position(int count, int s, output real sx, output real sy);
    int table_x[15] = '{8, 12, 4, 6, 14, 2, 10, 9, 7, 13, 5, 3, 1, 11, 15};
    int table_y[15] = '{8, 12, 4, 2, 6, 10, 14, 5, 11, 9, 3, 13, 7, 15, 1};
    sx = real'(table_x[count - 1 + s]) / 16.0;
    sy = real'(table_y[count - 1 + s]) / 16.0;
  endfunction

  function automatic int mesh_owner(real px, real py, real cell_size);
    int cx;
    int cy;
    real u;
    real v;
    bit first;
    logic [63:0] hash;
    cx = int'($floor(px / cell_size));
    cy = int'($floor(py / cell_size));
    u = px / cell_size - real'(cx);
    v = py / cell_size - real'(cy);
    hash = mix64(64'(cx * 7919 + cy));
    if (hash[0]) first = u + v < 1.0;
    else first = u > v;
    return (cy * 4096 + cx) * 2 + (first ? 0 : 1);
  endfunction

  // two triangles per cell, cells not aligned to quads, drawn triangle by
  // triangle in raster order
  function automatic void draw_mesh(int x0, int y0, int width, int height, real cell_size, int samples);
    int count;
    count = sample_count(2'(samples));
    for (int cy = int'($floor(real'(y0) / cell_size)); real'(cy) * cell_size < real'(y0 + height); cy++)
      for (int cx = int'($floor(real'(x0) / cell_size)); real'(cx) * cell_size < real'(x0 + width); cx++)
        for (int triangle = 0; triangle < 2; triangle++) begin
          int owner;
          int qx0;
          int qx1;
          int qy0;
          int qy1;
          owner = (cy * 4096 + cx) * 2 + triangle;
          qx0 = int'($floor(real'(cx) * cell_size)) / 2;
          qx1 = int'($floor(real'(cx + 1) * cell_size)) / 2;
          qy0 = int'($floor(real'(cy) * cell_size)) / 2;
          qy1 = int'($floor(real'(cy + 1) * cell_size)) / 2;
          for (int qy = qy0; qy <= qy1; qy++)
            for (int qx = qx0; qx <= qx1; qx++) begin
              logic [31:0] coverage;
              coverage = '0;
              for (int pixel = 0; pixel < 4; pixel++)
                for (int s = 0; s < count; s++) begin
                  real sx;
                  real sy;
                  int px;
                  int py;
                  px = 2 * qx + pixel % 2;
                  py = 2 * qy + pixel / 2;
                  sample_position(count, s, sx, sy);
                  if (px >= x0 && px < x0 + width && py >= y0 && py < y0 + height &&
                      mesh_owner(real'(px) + sx, real'(py) + sy, cell_size) == owner)
                    coverage[8 * pixel + s] = 1'b1;
                end
              if (coverage != 0) quad(qx, qy, coverage);
            end
        end
  endfunction

  // parallel strips at an angle, each drawn whole before the next, so that
  // every edge pixel is split between two strips only
  function automatic void draw_strips(int x0, int y0, int width, int height, real angle, real spacing,
                                      int samples);
    int count;
    real along_x;
    real along_y;
    int first;
    int last;
    count = sample_count(2'(samples));
    along_x = $cos(angle * 3.14159265358979 / 180.0) / spacing;
    along_y = $sin(angle * 3.14159265358979 / 180.0) / spacing;
    first = 1 << 30;
    last = -(1 << 30);
    for (int corner = 0; corner < 4; corner++) begin
      int strip;
      strip = int'($floor(real'(x0 + (corner % 2) * width) * along_x + real'(y0 + (corner / 2) * height) * along_y));
      if (strip < first) first = strip;
      if (strip > last) last = strip;
    end
    for (int strip = first; strip <= last; strip++)
      for (int qy = y0 / 2; qy <= (y0 + height - 1) / 2; qy++)
        for (int qx = x0 / 2; qx <= (x0 + width - 1) / 2; qx++) begin
          logic [31:0] coverage;
          coverage = '0;
          for (int pixel = 0; pixel < 4; pixel++)
            for (int s = 0; s < count; s++) begin
              real sx;
              real sy;
              int px;
              int py;
              px = 2 * qx + pixel % 2;
              py = 2 * qy + pixel / 2;
              sample_position(count, s, sx, sy);
              if (px >= x0 && px < x0 + width && py >= y0 && py < y0 + height &&
                  int'($floor((real'(px) + sx) * along_x + (real'(py) + sy) * along_y)) == strip)
                coverage[8 * pixel + s] = 1'b1;
            end
          if (coverage != 0) quad(qx, qy, coverage);
        end
  endfunction

  // six triangles around one vertex, each drawn whole before the next
  function automatic void draw_fan(real vx, real vy, real radius, real turn, int samples);
    int count;
    count = sample_count(2'(samples));
    for (int wedge = 0; wedge < 6; wedge++)
      for (int qy = int'($floor((vy - radius) / 2.0)); real'(2 * qy) < vy + radius; qy++)
        for (int qx = int'($floor((vx - radius) / 2.0)); real'(2 * qx) < vx + radius; qx++) begin
          logic [31:0] coverage;
          coverage = '0;
          for (int pixel = 0; pixel < 4; pixel++)
            for (int s = 0; s < count; s++) begin
              real sx;
              real sy;
              real dx;
              real dy;
              real angle;
              sample_position(count, s, sx, sy);
              dx = real'(2 * qx + pixel % 2) + sx - vx;
              dy = real'(2 * qy + pixel / 2) + sy - vy;
              angle = $atan2(dy, dx) * 180.0 / 3.14159265358979 + 360.0 - turn;
              while (angle >= 360.0) angle -= 360.0;
              if (dx * dx + dy * dy < radius * radius && int'($floor(angle / 60.0)) == wedge)
                coverage[8 * pixel + s] = 1'b1;
            end
          if (coverage != 0) quad(qx, qy, coverage);
        end
  endfunction

  // test programs

  function automatic void program_workload();
    int tx;
    int ty;
    configure(cleared_base(), 64, 2, random.below(4));
    tx = random.range(0, 56);
    ty = random.range(0, 2000);
    raster(tx, ty, 8, 4, '1);
    put(DRAIN);
    settle();
    phase("hit_pixels_per_clock", PROMISED);
    for (int pass = 0; pass < 6; pass++)
      for (int y = 4 * ty; y < 4 * ty + 16; y++)
        for (int x = 4 * tx; x < 4 * tx + 32; x++) begin
          quad(x, y, '1);
          if (random.chance(4))
            for (int i = random.range(1, 6); i > 0; i--) quad(x, y, '1);
        end
    put(PHASE_END);
  endfunction

  function automatic void program_miss();
    int tx;
    int ty;
    int samples;
    samples = random.range(2, 3);
    configure(random.chance(50) ? cleared_base() : any_base(), 40, samples, random.below(4));
    tx = random.range(0, 16);
    ty = random.range(0, 2000);
    raster(tx, ty, 24, 1, '1);
    random_quads(700, tx, ty, 24, 12, samples);
    configure(any_base(), 40, 3 - samples + 2, random.below(4));
    random_quads(300, tx, ty, 24, 12, 3 - samples + 2);

    // tiles filled by quads without coverage below the sample count stay
    // clean, and map writes on another tile must not make them dirty
    flush_caches();
    for (int i = 0; i < 12; i++)
      quad(4 * (tx + i), 4 * (ty + 12) + i % 4, i % 2 == 0 ? '0 : spread(8'(8'hff << sample_count(2'(plan_samples)))));
    raster(tx + 12, ty + 12, 1, 1, '1);

    // after a flush entries fill from 0, so the clean tile lands in entry 40
    // while written tiles sit in the entries below and around it
    flush_caches();
    for (int i = 0; i < 40; i++) quad(4 * (tx + i % 20), 4 * (ty + 13 + i / 20), '1);
    quad(4 * (tx + 20), 4 * (ty + 13), '0);
    for (int i = 0; i < 8; i++) quad(4 * (tx + 3 * i) + 1, 4 * (ty + 13 + i % 2) + 2, '1);
    flush_caches();
  endfunction

  function automatic void program_config();
    for (int segment = 0; segment < 8; segment++) begin
      int pitch;
      int width;
      int tx;
      int ty;
      int samples;
      pitch = random.chance(30) ? random.range(1, 8) : random.range(1, 4095);
      width = pitch < 6 ? pitch : 6;
      tx = random.range(0, (pitch < 2048 ? pitch : 2048) - width);
      ty = random.range(0, 2044);
      samples = random.below(4);
      configure(segment % 3 == 0 ? cleared_base() : any_base(), pitch, samples, random.below(4), random.chance(30),
                random.chance(50));
      for (int part = 0; part < 3; part++) begin
        random_quads(random.range(15, 40), tx, ty, width, 3, plan_samples);
        case (random.below(8))
          0: configure(plan_base, plan_pitch, plan_samples, plan_swizzle, 0, 1);
          1: flush_caches(random.chance(50));
          2: configure(plan_base, plan_pitch, random.below(4), plan_swizzle, 0, random.chance(50));
          3: configure(plan_base, plan_pitch, plan_samples, random.below(4), 0, random.chance(50));
          4: configure(any_base(), plan_pitch, plan_samples, plan_swizzle, 0, random.chance(50));
          5: configure(plan_base, random.range(tx + width, 4095), plan_samples, plan_swizzle, 0, random.chance(50));
          6: begin
            configure(plan_base, plan_pitch, random.below(4), random.below(4));
            flush_caches();
            configure(plan_base, plan_pitch, plan_samples, plan_swizzle, 0, 1);
          end
          default: ;
        endcase
      end
    end
  endfunction

  function automatic void program_starve();
    int tx;
    int ty;
    configure(any_base(), 48, 2, random.below(4));
    tx = random.range(0, 28);
    ty = random.range(0, 2000);
    put(FABRIC_MODE, 0, 0, '0, '0, 2);
    random_quads(150, tx, ty, 20, 10, 2);
    put(FABRIC_MODE, 0, 0, '0, '0, 1);
    random_quads(100, tx, ty, 20, 10, 2);
    put(FABRIC_MODE, 0, 0, '0, '0, 2);
    flush_caches();
    random_quads(120, tx, ty, 20, 10, 2);
  endfunction

  function automatic void program_reset();
    int tx;
    int ty;
    int samples;
    reset_plan.push_back('{0, 200, 4});
    reset_plan.push_back('{1, 3, 3});
    reset_plan.push_back('{2, 5, 3});
    reset_plan.push_back('{3, 2, 5});
    reset_plan.push_back('{1, 7, 0});
    reset_plan.push_back('{0, 700, 0});
    reset_plan.push_back('{1, 0, 6});
    samples = random.range(1, 3);
    configure(any_base(), 40, samples, random.below(4));
    tx = random.range(0, 16);
    ty = random.range(0, 2000);
    for (int segment = 0; segment < 6; segment++) begin
      random_quads(160, tx, ty, 24, 8, samples);

      // idle resets with dirty tiles cached and a quad on offer
      if (segment == 1 || segment == 3) put(IDLE_RESET, 0, 0, '0, '0, segment == 1 ? 3 : 5);

      // a reset while hits stream, with beats leaving and room at the port
      if (segment == 2) begin
        raster(tx, ty, 2, 1, '1);
        put(DRAIN);
        raster(tx, ty, 2, 1, '1);
        put(RESET, 0, 0, '0, '0, 4);
      end
      flush_caches();
    end
  endfunction

  function automatic void program_read_modify_write();
    int tx;
    int ty;
    configure(cleared_base(), 32, 3, random.below(4));
    tx = random.range(0, 28);
    ty = random.range(0, 2000);
    for (int position = 0; position < 10; position++) begin
      int x;
      int y;
      int other_x;
      x = 4 * tx + random.below(16);
      y = 4 * ty + random.below(8);
      other_x = x ^ 1;
      for (int s = 0; s < 8; s++) quad(x, y, spread(8'(1 << s)));
      quad(x, y, 32'h0001_0001);
      quad(x, y, 32'h0800_0800);
      quad(x, y, 32'h2004_0201);
      quad(x, y, 32'h2004_0201);
      quad(other_x, y, spread(8'h0f));
      quad(x, y, 32'h0240_0180);
      quad(other_x, y, spread(8'hf0));
      quad(other_x ^ 2, y, spread(8'h3c));
      quad(x, y, 32'h4000_0010);
      quad(x, y, '1);
    end
    for (int i = 0; i < 500; i++) begin
      logic [31:0] coverage;
      if (i == 250) configure(any_base(), 32, 3, random.below(4));
      for (int pixel = 0; pixel < 4; pixel++)
        coverage[8*pixel +: 8] = random.chance(40) ? 8'h00 : 8'(1 << random.below(8)) | 8'(1 << random.below(8));
      quad(4 * tx + random.below(8), 4 * ty + random.below(4), coverage);
    end
  endfunction

  // back-to-back map writes to new words of one bank pair keep those banks
  // read by MA, so their write-back entries cannot drain and the buffer keeps
  // reaching its room limit. Quads with one covered row leave odd counts.
  function automatic void crowd_writeback_buffer(int tx, int ty, int pair, int rounds);
    logic [31:0] rows[4] = '{32'h0000_ffff, 32'hffff_0000, '1, '1};
    logic [31:0] next_coverage[16];
    for (int i = 0; i < 16; i++) next_coverage[i] = 32'h00ff_00ff;
    for (int row = 0; row < 4; row++)
      for (int tile = 0; tile < 4; tile++) quad(4 * (tx + tile) + (pair ^ row), 4 * ty + row, '1);
    put(DRAIN);

    // every covered row flips between both pixels and the even pixel only, so
    // each row written changes its map word and uses one plane
    for (int round = 0; round < rounds; round++)
      for (int row = 0; row < 4; row++)
        for (int tile = 0; tile < 4; tile++) begin
          logic [31:0] rows_covered;
          rows_covered = rows[random.below(4)];
          quad(4 * (tx + tile) + (pair ^ row), 4 * ty + row, next_coverage[4 * row + tile] & rows_covered);
          next_coverage[4 * row + tile] ^= rows_covered & 32'hff00_ff00;
        end
  endfunction

  function automatic void program_pileup();
    int tx;
    int ty;
    int x;
    int y;
    logic [31:0] patterns[3];
    patterns[0] = '1;
    patterns[1] = spread(8'h03);
    patterns[2] = spread(8'h0c);
    configure(cleared_base(), 32, 2, random.below(2) * 2);
    tx = random.range(0, 28);
    ty = random.range(0, 2000);
    x = 4 * tx + random.range(4, 11);
    y = 4 * ty + random.range(4, 11);

    // one position
    quad(x, y, '1);
    quad(x, y, patterns[1]);
    quad(x, y, patterns[2]);
    put(DRAIN);
    settle();
    phase("pixels_per_clock_one_position", PROMISED);
    for (int i = 0; i < 240; i++) quad(x, y, patterns[random.below(3)]);
    put(PHASE_END);

    // six triangles around one vertex
    for (int pass = 0; pass < 2; pass++)
      for (int vertex = 0; vertex < 4; vertex++)
        draw_fan(real'(8 * tx + 6 + 4 * vertex), real'(8 * ty + 6 + 3 * vertex), 3.5, 15.0 * vertex, 2);
    put(DRAIN);
    settle();
    phase("pixels_per_clock_six_triangles", JUDGED);
    for (int pass = 0; pass < 6; pass++)
      for (int vertex = 0; vertex < 4; vertex++)
        draw_fan(real'(8 * tx + 6 + 4 * vertex), real'(8 * ty + 6 + 3 * vertex), 3.5, 15.0 * vertex, 2);
    put(PHASE_END);

    // a word read one, two and three quads after its write
    for (int i = 0; i < 3; i++) begin
      quad(x, y + i, patterns[1]);
      quad(x, y + i, patterns[2]);
      quad(x + 4, y + i, patterns[1]);
      quad(x + 4, y + i, patterns[2]);
      quad(x + 1, y + i, patterns[1]);
    end
    put(DRAIN);
    settle();
    phase("pixels_per_clock_read_after_write", JUDGED);
    for (int i = 0; i < 60; i++) begin
      quad(x, y, patterns[random.below(3)]);
      quad(x, y, patterns[random.below(3)]);
    end
    for (int i = 0; i < 60; i++) begin
      quad(x, y, patterns[random.below(3)]);
      quad(x, y + 1, patterns[random.below(3)]);
    end
    for (int i = 0; i < 60; i++) begin
      quad(x, y, patterns[random.below(3)]);
      quad(x + 4, y, patterns[random.below(3)]);
      quad(x, y + 2, patterns[random.below(3)]);
    end
    for (int i = 0; i < 60; i++) begin
      quad(x, y, patterns[random.below(3)]);
      quad(x + 1, y, patterns[random.below(3)]);
      quad(x + 1, y + 1, patterns[random.below(3)]);
    end
    put(PHASE_END);

    for (int pair = 0; pair < 4; pair++) crowd_writeback_buffer(tx + 4, ty + 4, pair, 12);

    program_directed();
  endfunction

  // directed cases

  // caches planes 0 to 3 of the tile and leaves the position's samples on plane 0
  function automatic void warm(int x, int y);
    quad(x, y, '1);
    quad(x, y, spread(8'h01));
    quad(x, y, spread(8'h02));
    quad(x, y, spread(8'h04));
    quad(x, y, '1);
  endfunction

  function automatic DirectedCase open_case(string title, bit timed, string section = "Configuration");
    DirectedCase entry;
    entry = new;
    entry.title = title;
    entry.section = section;
    entry.timed = timed;
    entry.transfers = 0;
    directed.push_back(entry);
    put(CASE_BEGIN, 0, 0, '0, '0, directed.size() - 1);
    return entry;
  endfunction

  function automatic void case_quad(DirectedCase entry, int x, int y, logic [31:0] coverage,
                                   int latency = LATENCY_LIMIT);
    put(QUAD, x, y, coverage, random_colors(), CASE_TRANSFER + entry.transfers);
    entry.transfers++;
    entry.latency.push_back(latency);
    last_x = x;
    last_y = y;
  endfunction

  function automatic void case_tile(DirectedCase entry, int tx, int ty);
    entry.tile_x.push_back(tx);
    entry.tile_y.push_back(ty);
  endfunction

  // the tiles' maps reach memory by a flush before the check
  function automatic void close_case(bit flush = 1);
    put(DRAIN);
    if (flush) begin
      flush_caches();
      put(DRAIN);
    end
    put(CASE_END);
  endfunction

  // tile of the index-map fill in the eviction case
  function automatic void fill_tile(int k, output int tx, output int ty);
    tx = fill_tx + k % 16;
    ty = fill_ty + k / 16;
  endfunction

  // quads at (4tx + j, 4ty + j) write their top row to word 9j, which lies in
  // index-map bank 0 for every j
  function automatic void bank_zero_quads(DirectedCase entry, int tx, int ty);
    for (int j = 0; j < 4; j++) case_quad(entry, 4 * tx + j, 4 * ty + j, 32'h0000_ffff);
  endfunction

  function automatic void program_directed();
    DirectedCase entry;
    int tx;
    int ty;
    int x;
    int y;

    // 4 samples, no plane swizzle, so that every case quad issues in one cycle
    configure(cleared_base(), 64, 2, random.below(2) * 2);
    tx = random.range(0, 40);
    ty = random.range(0, 2000);

    // a map forwarded from a pending entry while the entry's bank is idle
    x = 4 * tx;
    y = 4 * ty;
    warm(x, y);
    put(DRAIN);
    settle();
    entry = open_case("case 1, forward from an entry that could drain", 1);
    case_quad(entry, x, y, spread(8'h03));
    case_quad(entry, x + 1, y, '1);
    case_quad(entry, x + 2, y, '1);
    case_quad(entry, x + 3, y, '1);
    case_quad(entry, x, y, spread(8'h04));
    case_tile(entry, tx, ty);
    close_case();

    // an unchanged row in FL ahead of a partial cover of its word; samples 4
    // to 7 keep their clear pointers, so a merge into a zero map shows in memory
    x = 4 * (tx + 1);
    warm(x, y);
    put(DRAIN);
    settle();
    entry = open_case("case 2, unchanged row on plane 0 ahead of a partial cover", 1);
    case_quad(entry, x, y, '1);
    case_quad(entry, x + 1, y, '1);
    case_quad(entry, x + 2, y, '1);
    case_quad(entry, x, y, spread(8'h01));
    case_tile(entry, tx + 1, ty);
    close_case();

    // the same with the even pixels on plane 1 and the odd pixels on plane 0,
    // so that a merge into a zero map also shows in the beats
    x = 4 * (tx + 2);
    warm(x, y);
    quad(x, y, 32'h000f_000f);
    put(DRAIN);
    settle();
    entry = open_case("case 2, unchanged row on planes 1 and 0 ahead of a partial cover", 1);
    case_quad(entry, x, y, 32'h000f_000f);
    case_quad(entry, x + 1, y, '1);
    case_quad(entry, x + 2, y, '1);
    case_quad(entry, x, y, 32'h0100_0100);
    case_tile(entry, tx + 2, ty);
    close_case();

    // two partial covers of one pixel back to back, and no reader of the bank after them
    x = 4 * (tx + 3);
    warm(x, y);
    put(DRAIN);
    settle();
    entry = open_case("case 4, merge into an entry that could drain", 1);
    case_quad(entry, x, y, 32'h0001_0001);
    case_quad(entry, x, y, 32'h0002_0002);
    settle();
    quad(x, y, 32'h0000_0004);
    case_tile(entry, tx + 3, ty);
    close_case();

    // thirteen quads in bank pair 3, each row changing its map so that both
    // revisions enqueue alike, leave entries 0, 1, 2, 6 and 7 of the write-back
    // buffer pending when the tenth reaches MA. It waits for room, then idles a
    // cycle as the allocator does after every wait for room, so it and the
    // quads behind it leave 16 cycles after acceptance.
    for (int tile = 4; tile < 8; tile++) warm(4 * (tx + tile), y + 3);
    put(DRAIN);
    settle();
    x = 4 * (tx + 4);
    entry = open_case("write-back buffer at its room limit", 1, "Forwarding and the write-back buffer");
    case_quad(entry, x + 3, y, '1);
    case_quad(entry, x + 1, y + 2, '1);
    case_quad(entry, x + 6, y + 1, 32'hffff_00ff);
    case_quad(entry, x + 1, y + 2, 32'h00ff_0000);
    case_quad(entry, x + 1, y + 2, 32'h0000_00ff);
    case_quad(entry, x + 15, y, 32'hffff_00ff);
    case_quad(entry, x + 10, y + 1, 32'hffff_00ff);
    case_quad(entry, x + 5, y + 2, 32'hffff_0000);
    case_quad(entry, x + 1, y + 2, '1);
    case_quad(entry, x + 6, y + 1, 32'h00ff_ffff, 16);
    case_quad(entry, x + 2, y + 1, 32'h00ff_ffff, 16);
    case_quad(entry, x + 7, y, 32'hffff_0000, 16);
    case_quad(entry, x + 2, y + 1, 32'hffff_0000, 16);
    for (int tile = 4; tile < 8; tile++) case_tile(entry, tx + tile, ty);
    close_case();

    // fill all 64 index-map entries with dirty tiles in order, then miss once
    // so that the victim shows where the round-robin pointer stands
    fill_tx = tx;
    fill_ty = ty + 1;
    flush_caches();
    put(DRAIN);
    for (int k = 0; k < 64; k++) begin
      int fx;
      int fy;
      fill_tile(k, fx, fy);
      quad(4 * fx + 1, 4 * fy, '1);
    end
    put(DRAIN);
    put(CASE_PLAN, 0, 0, '0, '0, MARK_LINK);
    quad(4 * fill_tx, 4 * (fill_ty + 4), '0);
    put(CASE_PLAN, 0, 0, '0, '0, AWAIT_READ);
    put(DRAIN);
    put(CASE_PLAN, 0, 0, '0, '0, PLAN_EVICTION);
  endfunction

  // eight map writes to index-map bank 0 pending when the next victim is
  // chosen, and again when a flush packet follows them
  function automatic void plan_eviction_cases();
    item_t later[$];
    DirectedCase entry;
    int victim;
    int tile_x[6];
    int tile_y[6];
    logic [127:0] packet;

    victim = -1;
    if (writeback_log.size() != writeback_mark + 1) begin
      fail($sformatf("bench: case 3: the miss on a full index-map tag array gave %0d write-backs, one expected",
                     writeback_log.size() - writeback_mark));
      return;
    end
    for (int k = 0; k < 64; k++) begin
      int fx;
      int fy;
      fill_tile(k, fx, fy);
      if (reference.tile_address(fx, fy) == writeback_log[writeback_mark]) victim = k;
    end
    if (victim < 0) begin
      fail($sformatf("bench: case 3: the miss on a full index-map tag array wrote back block %07h, no tile of the fill",
                     writeback_log[writeback_mark]));
      return;
    end
    $display("note: the index-map round-robin pointer stood at entry %0d", victim);
    for (int i = 0; i < 6; i++) fill_tile((victim + 1 + i) % 64, tile_x[i], tile_y[i]);

    later = items;
    items.delete();

    // a quad with beats behind each miss without them lets the block count as empty again
    quad(4 * tile_x[4] + 1, 4 * tile_y[4], '1);
    put(DRAIN);

    // the next victim takes the newest writes
    last_x = 4 * tile_x[0];
    last_y = 4 * tile_y[0];
    settle();
    entry = open_case("case 3, eviction with writes pending in bank 0", 0, "Caches and misses");
    bank_zero_quads(entry, tile_x[1], tile_y[1]);
    bank_zero_quads(entry, tile_x[0], tile_y[0]);
    put(CASE_PLAN, 0, 0, '0, '0, MARK_LINK);
    case_quad(entry, 4 * (fill_tx + 1), 4 * (fill_ty + 4), '0);
    put(CASE_PLAN, 0, 0, '0, '0, AWAIT_READ);
    case_tile(entry, tile_x[0], tile_y[0]);
    close_case(0);

    quad(4 * tile_x[5] + 1, 4 * tile_y[5], '1);
    put(DRAIN);
    last_x = 4 * tile_x[2];
    last_y = 4 * tile_y[2];
    settle();
    entry = open_case("case 3, flush packet with writes pending in bank 0", 0);
    bank_zero_quads(entry, tile_x[3], tile_y[3]);
    bank_zero_quads(entry, tile_x[2], tile_y[2]);
    packet = config_packet(plan_base, 12'(plan_pitch), 2'(plan_samples), 2'(plan_swizzle), 1);
    put(CONFIG, 0, 0, '0, packet, CASE_TRANSFER + entry.transfers);
    entry.transfers++;
    case_tile(entry, tile_x[2], tile_y[2]);
    case_tile(entry, tile_x[3], tile_y[3]);
    close_case(0);

    items = {items, later};
  endfunction

  function automatic void program_replay();
    int tx;
    int ty;
    configure(cleared_base(), 64, 2, random.below(4));
    tx = random.range(0, 56);
    ty = random.range(0, 2000);
    for (int round = 0; round < 3; round++)
      for (int tile = 0; tile < 40; tile++) begin
        int x;
        int y;
        x = 4 * (tx + tile % 8) + random.below(4);
        y = 4 * (ty + tile / 8) + random.below(4);
        if (round == 0) quad(x, y, '1);
        quad(x, y, random_coverage(2) & ~(random.chance(50) ? 32'h00ff_00ff : 32'hff00_ff00));
        quad(x, y, random_coverage(2));
        quad(x, y, random_coverage(2));
        if (random.chance(30)) quad(x ^ 1, y, random_coverage(2));
      end
  endfunction

  function automatic void program_edge();
    for (int round = 0; round < 3; round++) begin
      int tx;
      int ty;
      int swizzle;
      int x0;
      int y0;
      real cell_size;
      real angle;
      real spacing;
      swizzle = random.below(2) * 2;
      tx = random.range(0, 56);
      ty = random.range(0, 2000);

      configure(cleared_base(), 64, 0, swizzle);
      x0 = 8 * tx + random.below(2);
      cell_size = real'(random.range(30, 50)) / 10.0;
      for (int pass = 0; pass < 2; pass++) draw_mesh(x0, 8 * ty, 30, 32, cell_size, 0);
      put(DRAIN);
      settle();
      phase($sformatf("pixels_per_clock_edges_1x_%0d", round), JUDGED);
      for (int pass = 0; pass < 3; pass++) draw_mesh(x0, 8 * ty, 30, 32, cell_size, 0);
      put(PHASE_END);

      configure(cleared_base(), 64, 2, 2 - swizzle);
      x0 = 8 * tx + random.below(4);
      y0 = 8 * ty + random.below(4);
      angle = real'(random.below(180));
      spacing = real'(random.range(30, 90)) / 10.0;
      for (int pass = 0; pass < 2; pass++) draw_strips(x0, y0, 28, 24, angle, spacing, 2);
      put(DRAIN);
      settle();
      phase($sformatf("pixels_per_clock_edges_4x_%0d", round), JUDGED);
      for (int pass = 0; pass < 3; pass++) draw_strips(x0, y0, 28, 24, angle, spacing, 2);
      put(PHASE_END);
    end

    configure(cleared_base(), 64, 2, 1 + 2 * random.below(2));
    draw_mesh(8, 8, 24, 24, 7.0, 2);
    put(DRAIN);
    phase("pixels_per_clock_edges_4x_plane_swizzle", MEASURED);
    for (int pass = 0; pass < 2; pass++) draw_mesh(8, 8, 24, 24, 7.0, 2);
    put(PHASE_END);
  endfunction

  function automatic void program_order();
    int tx;
    int ty;
    configure(cleared_base(), 64, 2, random.below(4));
    tx = random.range(0, 56);
    ty = random.range(0, 2000);
    raster(tx, ty, 8, 8, '1);
    put(DRAIN);
    settle();
    phase("pixels_per_clock_raster", PROMISED);
    raster(tx, ty, 8, 8, '1);
    put(PHASE_END);

    // a row or a column of quads alone meets no bank conflict
    phase("pixels_per_clock_raster_rows", PROMISED);
    for (int y = 4 * ty; y < 4 * ty + 32; y++) begin
      settle();
      for (int x = 4 * tx; x < 4 * tx + 32; x++) quad(x, y, '1);
    end
    put(PHASE_END);
    phase("pixels_per_clock_column", PROMISED);
    for (int x = 4 * tx; x < 4 * tx + 32; x++) begin
      settle();
      for (int y = 4 * ty; y < 4 * ty + 32; y++) quad(x, y, '1);
    end
    put(PHASE_END);
    phase("pixels_per_clock_random", MEASURED);
    for (int i = 0; i < 1024; i++) quad(4 * tx + random.below(32), 4 * ty + random.below(32), '1);
    put(PHASE_END);

    // many distinct words quickly, all in one pair of index-map banks
    phase("pixels_per_clock_distinct_words", MEASURED);
    for (int pass = 0; pass < 2; pass++)
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 16; row++) quad(4 * tx + 4 * column + 1, 4 * ty + row, '1);
    for (int i = 0; i < 200; i++)
      quad(4 * tx + random.below(16), 4 * ty + random.below(16), random.chance(50) ? '1 : spread(8'h03));
    put(PHASE_END);
  endfunction

  function automatic void program_mixed();
    for (int segment = 0; segment < 5; segment++) begin
      int width;
      int height;
      int tx;
      int ty;
      int pitch;
      width = random.range(3, 12);
      height = random.range(2, 10);
      pitch = random.range(width, 700);
      tx = random.range(0, pitch - width);
      ty = random.range(0, 2000);
      configure(any_base(), pitch, random.below(4), random.below(4), random.chance(20), random.chance(30));
      put(FABRIC_MODE, 0, 0, '0, '0, random.below(2));
      put(BUBBLES, 0, 0, '0, '0, random.chance(50) ? 0 : random.range(5, 40));
      for (int part = 0; part < 4; part++) begin
        case (random.below(4))
          0: random_quads(60, tx, ty, width, height, plan_samples);
          1: draw_mesh(8 * tx + random.below(8), 8 * ty + random.below(8), 16, 16, 4.0 + real'(random.below(5)), plan_samples);
          2: draw_fan(real'(8 * tx + random.range(4, 12)), real'(8 * ty + random.range(4, 12)), 4.0,
                      real'(random.below(60)), plan_samples);
          default: raster(tx, ty, width < 3 ? width : 3, 1, random_coverage(plan_samples));
        endcase
        if (random.chance(25)) flush_caches(1);
      end
    end
  endfunction

  // each case starts from reset with memory all ones and ends with a flush
  function automatic void read_vectors(string name);
    VectorCase entry;
    int file;
    int index;
    string line;
    entry = new;
    entry.name = name;
    entry.quads = 0;
    index = vector_cases.size();
    vector_cases.push_back(entry);

    file = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot read tests/cases/%s.stim", name));
      return;
    end
    put(DRAIN);
    put(VECTOR_CASE, 0, 0, '0, '0, index);
    while ($fgets(line, file) > 0) begin
      int kind;
      logic [12:0] x;
      logic [12:0] y;
      logic [31:0] coverage;
      logic [127:0] color;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h %h %h", kind, x, y, coverage, color) != 5) begin
        fail($sformatf("bench: unreadable line in %s.stim: %s", name, line));
        break;
      end
      put(kind != 0 ? CONFIG : QUAD, int'(x), int'(y), coverage, color);
      if (kind == 0) begin
        entry.quads++;
        last_x = int'(x);
        last_y = int'(y);
      end
    end
    $fclose(file);

    // a quad after the final flush waits until the flush has finished
    put(QUAD, last_x, last_y, '1, random_colors(), 2);
    put(DRAIN);
    put(VECTOR_CHECK, 0, 0, '0, '0, index);

    file = $fopen({"tests/cases/", name, ".beats"}, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot read tests/cases/%s.beats", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      VectorBeat beat;
      if (line.len() < 2 || line[0] == "#") continue;
      beat = new;
      if ($sscanf(line, "%h %h %h %h %h %h %h", beat.number, beat.row, beat.plane, beat.mask_odd, beat.mask_even,
                  beat.bank, beat.data) != 7) begin
        fail($sformatf("bench: unreadable line in %s.beats: %s", name, line));
        break;
      end
      entry.beats.push_back(beat);
    end
    $fclose(file);

    file = $fopen({"tests/cases/", name, ".mem"}, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot read tests/cases/%s.mem", name));
      return;
    end
    while ($fgets(line, file) > 0) begin
      address_t address;
      logic [255:0] beat[8];
      block_t data;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", address, beat[0], beat[1], beat[2], beat[3], beat[4], beat[5],
                  beat[6], beat[7]) != 9) begin
        fail($sformatf("bench: unreadable line in %s.mem: %s", name, line));
        break;
      end
      for (int k = 0; k < 8; k++) data[256*k +: 256] = beat[k];
      entry.memory[address] = data;
    end
    $fclose(file);

    file = $fopen({"tests/cases/", name, revision == "eco" ? ".eco.fab" : ".fab"}, "r");
    if (file == 0) begin
      fail($sformatf("bench: cannot read the fabric messages of %s for revision %s", name, revision));
      return;
    end
    while ($fgets(line, file) > 0) begin
      byte kind;
      address_t address;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%c %h", kind, address) != 2 || !(kind inside {"R", "W"})) begin
        fail($sformatf("bench: unreadable line in the fabric messages of %s: %s", name, line));
        break;
      end
      entry.headers.push_back({kind == "W", address});
    end
    $fclose(file);
  endfunction

  function automatic void program_vectors();
    blank_memory = 1;
    read_vectors("vec_raster");
    read_vectors("vec_rmw");
    read_vectors("vec_config");
  endfunction

  function automatic void program_end();
    put(STREAM_END);
    put(FABRIC_MODE);
    put(BUBBLES);
    put(DRAIN);
    flush_caches();
    put(DRAIN);
    put(PROBE, last_x, last_y);
    quad(last_x, last_y, '1);
    put(DRAIN);
    put(PROBE_CHECK);
    flush_caches();
    put(DRAIN);
    put(FINISH);
  endfunction

  // driver and checks

  function automatic void start_reset(int length, int offer);
    item_t probe;
    bit held;
    held = offering;
    if (offering) items.push_front(offered);
    offering = 0;
    if (stream_configured) begin
      item_t restore;
      restore = '0;
      restore.kind = 5'(CONFIG);
      restore.color = stream_config;
      items.push_front(restore);
    end
    probe = '0;
    probe.kind = 5'(QUAD);
    probe.x = 13'(random.below(8192));
    probe.y = 13'(random.below(8192));
    probe.coverage = random_coverage(0);
    probe.color = random_colors();
    items.push_front(probe);

    // the quad on offer stays on the port into the reset, and is queued again
    // as well, because a transfer taken before reset is asserted is lost
    if (!held) offered = probe;
    reset_offer_end = cycle + offer;
    reset_idle = blender.pending.size() == 0 && fabric.idle();
    in_reset = 1;
    reset_left = length;
    reset_start = cycle;
    draining = 0;
    idling = 0;
    hold_until = 0;
    previous[0] = null;
    previous[1] = null;
    reference.reset();
    reference.adopt(fabric.memory);
    index_writes.reset();
    blender.clear();
    fabric.reset();
    resets_done++;
  endfunction

  function automatic void vector_reset();
    in_reset = 1;
    reset_left = 10;
    reset_start = cycle;
    draining = 0;
    idling = 0;
    hold_until = 0;
    previous[0] = null;
    previous[1] = null;
    reference.reset();
    reference.memory.blocks.delete();
    fabric.memory.blocks.delete();
    index_writes.reset();
    blender.clear();
    fabric.reset();
    resets_done++;
  endfunction

  function automatic string describe_vector(VectorBeat beat);
    return $sformatf("[seq %03h row %0d plane %0d masks %02h %02h bank %0d data %016h]", beat.number, beat.row,
                     beat.plane, beat.mask_odd, beat.mask_even, beat.bank, beat.data);
  endfunction

  // the quad's beats become those of the vector file, and the bench's own
  // model of the quad must agree with them
  function automatic void match_vectors(QuadRecord record);
    Beat expected[$];
    while (vector_case.beats.size() > 0 && vector_case.beats[0].number == record.number) begin
      VectorBeat line;
      Beat beat;
      bit found;
      line = vector_case.beats.pop_front();
      beat = new;
      beat.port = line.bank;
      beat.row = line.row;
      beat.plane = line.plane;
      beat.data = line.data;
      beat.tag = {10'(line.number), 1'(line.row), 3'(line.plane), line.mask_odd, line.mask_even};
      beat.write = 0;
      found = 0;
      foreach (record.beats[i])
        if (record.beats[i].row == beat.row && record.beats[i].plane == beat.plane) begin
          found = record.beats[i].port == beat.port && record.beats[i].tag === beat.tag &&
                  record.beats[i].data === beat.data;
          beat.write = record.beats[i].write;
        end
      if (!found)
        fail($sformatf("bench: %s quad %0d (x %0d y %0d coverage %08h): the vector file expects %s, which the bench's model does not give",
                       vector_case.name, record.number, record.x, record.y, record.coverage, describe_vector(line)));
      expected.push_back(beat);
    end
    if (expected.size() != record.beats.size())
      fail($sformatf("bench: %s quad %0d (x %0d y %0d coverage %08h): the vector file has %0d beats, the bench's model %0d",
                     vector_case.name, record.number, record.x, record.y, record.coverage, expected.size(),
                     record.beats.size()));
    record.beats = expected;
  endfunction

  function automatic void check_vector_memory();
    int compared;
    if (vector_case.beats.size() != 0) begin
      fail($sformatf("%s: the vector file expects beats of quad %0d, which was never sent: %s", vector_case.name,
                     vector_case.beats[0].number, describe_vector(vector_case.beats[0])));
      return;
    end
    if (fabric.expected_headers.size() != 0) begin
      fail($sformatf("%s: %0d fabric messages matched the vector file, which expects %0d more, the next %s (Service of a miss, Configuration)",
                     vector_case.name, fabric.headers_matched, fabric.expected_headers.size(),
                     fabric.message_text(fabric.expected_headers[0])));
      return;
    end
    fabric.following = 0;
    compared = 0;
    foreach (vector_case.memory[address]) begin
      if (fabric.memory.read(address) !== vector_case.memory[address]) begin
        fail($sformatf("%s: memory block %07h after the final flush differs from the vector file: %s (Configuration, Caches and misses)",
                       vector_case.name, address, first_difference(vector_case.memory[address], fabric.memory.read(address))));
        return;
      end
      compared++;
    end
    foreach (fabric.memory.blocks[address])
      if (!vector_case.memory.exists(address) && fabric.memory.blocks[address] !== '1) begin
        fail($sformatf("%s: block %07h was written, but the vector file leaves it all ones: %s (Configuration, Caches and misses)",
                       vector_case.name, address, first_difference('1, fabric.memory.blocks[address])));
        return;
      end
    $display("note: vector case %s: %0d quads, %0d blocks and %0d fabric messages (%s) match the vector file",
             vector_case.name, vector_case.quads, compared, fabric.headers_matched, revision);
    vector_cases_checked++;
    vector_case = null;
  endfunction

  function automatic void begin_case(int index);
    current_case = directed[index];
    case_records.delete();
    case_accepted.delete();
    writeback_mark = writeback_log.size();
  endfunction

  function automatic void end_case();
    string detail;
    longint latency;
    if (case_accepted.size() != current_case.transfers) begin
      fail($sformatf("bench: %s: %0d of %0d transfers accepted", current_case.title, case_accepted.size(),
                     current_case.transfers));
      return;
    end

    // every beat leaves exactly as many cycles after acceptance as the case expects
    if (current_case.timed)
      foreach (case_records[i])
        if (case_records[i].first_beat != case_records[i].accepted + current_case.latency[i] ||
            case_records[i].last_beat != case_records[i].accepted + current_case.latency[i]) begin
          fail($sformatf("bench: %s: quad %0d accepted at cycle %0d gave its beats in cycles %0d to %0d, %0d cycles after acceptance expected, so the quads did not meet in the stages that the case needs",
                         current_case.title, case_records[i].number, case_records[i].accepted,
                         case_records[i].first_beat, case_records[i].last_beat, current_case.latency[i]));
          return;
        end

    foreach (current_case.tile_x[i]) begin
      address_t address;
      bit written;
      address = reference.tile_address(current_case.tile_x[i], current_case.tile_y[i]);
      written = 0;
      for (int w = writeback_mark; w < writeback_log.size(); w++) if (writeback_log[w] == address) written = 1;
      if (!written) begin
        fail($sformatf("%s: index map %07h of tile %0d %0d was not written back within the case (%s)",
                       current_case.title, address, current_case.tile_x[i], current_case.tile_y[i],
                       current_case.section));
        return;
      end
      if (!reference.blocks_match(address, reference.memory.read(address), fabric.memory.read(address))) begin
        fail($sformatf("%s: index map %07h of tile %0d %0d as written back differs from the model: %s (Ordering)",
                       current_case.title, address, current_case.tile_x[i], current_case.tile_y[i],
                       first_difference(reference.memory.read(address), fabric.memory.read(address))));
        return;
      end
    end

    detail = $sformatf("transfers accepted in cycles %0d to %0d", case_accepted[0],
                       case_accepted[case_accepted.size() - 1]);
    latency = 0;
    foreach (case_records[i])
      if (case_records[i].last_beat - case_records[i].accepted > latency) latency = case_records[i].last_beat - case_records[i].accepted;
    if (current_case.timed) begin
      latency = 0;
      foreach (current_case.latency[i]) if (current_case.latency[i] > latency) latency = current_case.latency[i];
      if (latency == LATENCY_LIMIT) detail = {detail, ", beats 11 cycles after each"};
      else detail = {detail, $sformatf(", beats 11 to %0d cycles after each, as the case expects", latency)};
    end else detail = {detail, $sformatf(", last beat %0d cycles after acceptance", latency)};
    $display("%s: pass, %s, written-back index maps as the model has them (%0d)", current_case.title, detail,
             current_case.tile_x.size());
    current_case = null;
  endfunction

  function automatic void accept_case_transfer(QuadRecord record);
    int offset;
    offset = int'(offered.argument) - CASE_TRANSFER;
    if (current_case == null) begin
      fail("bench: a case transfer outside a case");
      return;
    end
    if (case_accepted.size() != offset || (offset > 0 && cycle - case_accepted[0] != offset))
      fail($sformatf("bench: %s: transfer %0d accepted at cycle %0d, %0d cycles after transfer 0 at cycle %0d, the case needs them back to back",
                     current_case.title, offset, cycle, case_accepted.size() == 0 ? 0 : cycle - case_accepted[0],
                     case_accepted.size() == 0 ? cycle : case_accepted[0]));
    case_accepted.push_back(cycle);
    if (record != null) case_records.push_back(record);
  endfunction

  function automatic void accept();
    QuadRecord record;
    last_progress = cycle;
    if (offered.kind == 5'(CONFIG) && offered.argument >= CASE_TRANSFER) accept_case_transfer(null);
    if (offered.kind == 5'(CONFIG)) begin
      void'(reference.apply_config(offered.color));
      if (tracing) $display("trace: cycle %0d configuration %032h", cycle, offered.color);
      last_config = cycle;
      blender.configuration();
      configs_accepted++;
      return;
    end
    record = reference.apply_quad(int'(offered.x), int'(offered.y), offered.coverage, offered.color);
    record.accepted = cycle;
    if (offered.argument >= CASE_TRANSFER) accept_case_transfer(record);
    // the promised orders meet no index-map bank conflict (Issue rule and throughput)
    if (phase_active && phase_strict[phase_id] == PROMISED) record.conflict = 0;
    if (vector_case != null && offered.argument != 2) match_vectors(record);
    blender.accept(record);
    if (previous[1] != null && previous[1].color_miss && !previous[1].finished && previous[1].x == record.x &&
        previous[1].y == record.y && previous[0].x == record.x && previous[0].y == record.y)
      replays_on_shared_pixels++;
    previous[1] = previous[0];
    previous[0] = record;
    if (tracing)
      $display("trace: cycle %0d quad %0d x %0d y %0d coverage %08h accesses %0d one-cycle %b hit %b conflict %b judged %b",
               cycle, record.number, offered.x, offered.y, offered.coverage, record.accesses, record.one_cycle,
               record.sure_hit, record.conflict, record.timed);
    if (phase_active && offered.argument == 0) begin
      if (phase_quads == 0) begin
        phase_first = cycle;
        phase_first_time = $realtime;
      end
      if (phase_quads == 0 || phase_break) begin
        phase_cycles++;
        phase_previous_clean = 0;
        phase_break = 0;
      end else phase_cycles += cycle - phase_last;
      if (record.clean && phase_previous_clean) begin
        phase_judged_quads++;
        phase_judged_cycles += cycle - phase_last;
      end
      phase_quads++;
      phase_last = cycle;
      phase_last_time = $realtime;
      phase_previous_clean = record.clean;
    end
  endfunction

  function automatic void end_phase();
    real rate;
    string name;
    name = phase_names[phase_id];
    phase_active = 0;
    if (phase_quads == 0) begin
      fail($sformatf("phase %s accepted no quads", name));
      return;
    end
    rate = real'(phase_quads) / real'(phase_cycles);
    $display("FIGURE %s %0.4f", name, 4.0 * rate);
    if (name == "hit_pixels_per_clock") begin
      $display("FIGURE sustained_start_ns %0.3f", phase_first_time);
      $display("FIGURE sustained_end_ns %0.3f", phase_last_time);
    end
    $display("note: phase %s took %0d quads in %0d cycles, %0d of them right behind a quad under the latency condition, in %0d cycles",
             name, phase_quads, phase_cycles, phase_judged_quads, phase_judged_cycles);
    if (phase_strict[phase_id] == MEASURED) return;

    // one quad per clock is judged only between quads that meet the latency condition
    if (phase_strict[phase_id] == PROMISED && phase_judged_quads < phase_quads / 2) begin
      fail($sformatf("bench: phase %s: only %0d of %0d quads follow a quad under the latency condition, too few to judge",
                     name, phase_judged_quads, phase_quads));
      return;
    end
    if (phase_judged_quads == 0) return;
    rate = real'(phase_judged_quads) / real'(phase_judged_cycles);
    if (4.0 * rate < 3.96)
      fall_short($sformatf("phase %s: %0d quads under the latency condition took %0d cycles, %0.4f pixels per clock against 3.96 (Issue rule and throughput)",
                     name, phase_judged_quads, phase_judged_cycles, 4.0 * rate));
  endfunction

  function automatic void check_expectations();
    int expected_timed;
    expected_timed = 0;
    if (test == "workload") expected_timed = 2000;
    if (test == "edge") expected_timed = 30;
    if (test == "pileup") expected_timed = 500;
    if (test == "order") expected_timed = 1500;
    if (blender.timed < expected_timed)
      fail($sformatf("bench: only %0d quads had their latency judged, %0d expected", blender.timed, expected_timed));
    if (test == "miss" && (stream_writebacks < 50 || stream_reads < 200))
      fail($sformatf("bench: the miss run saw %0d write-backs and %0d reads", stream_writebacks, stream_reads));
    if (test == "read_modify_write" && stream_read_modify_writes < 50)
      fail($sformatf("bench: only %0d quads took the read-modify-write path", stream_read_modify_writes));
    if (test == "reset" && resets_done < 10)
      fail($sformatf("bench: only %0d resets were applied", resets_done));
    if (test == "reset" && (resets_offered_idle < 2 || resets_offered_in_traffic < 4 || reset_fill_beats < 1))
      fail($sformatf("bench: quad_valid was high in the first cycle of reset in %0d idle resets and %0d in traffic, and %0d fill beats were sent as a reset started",
                     resets_offered_idle, resets_offered_in_traffic, reset_fill_beats));
    if (test == "starve" && fabric.starved_cycles < 2000)
      fail($sformatf("bench: credits were withheld for only %0d cycles", fabric.starved_cycles));
    if (test == "vectors" && vector_cases_checked != 3)
      fail($sformatf("bench: only %0d of 3 vector cases were checked", vector_cases_checked));
    if (test == "replay" && replays_on_shared_pixels < 20)
      fail($sformatf("bench: only %0d color misses had two quads on the same pixels right behind them",
                     replays_on_shared_pixels));
  endfunction

  function automatic void finish_run();
    address_t addresses[$];
    int compared;
    if (blender.pending.size() != 0) begin
      fail($sformatf("missing beats at the end: %s", blender.describe(blender.pending[0])));
      return;
    end
    foreach (reference.memory.blocks[address]) addresses.push_back(address);
    foreach (fabric.memory.blocks[address]) if (!reference.memory.blocks.exists(address)) addresses.push_back(address);
    compared = 0;
    foreach (addresses[i]) begin
      block_t expected;
      block_t seen;
      expected = reference.memory.read(addresses[i]);
      seen = fabric.memory.read(addresses[i]);
      if (!reference.blocks_match(addresses[i], expected, seen)) begin
        fail($sformatf("memory block %07h after the final flush differs from the reference: %s (Configuration, Caches and misses)",
                       addresses[i], first_difference(expected, seen)));
        return;
      end
      compared++;
    end
    if (write_probes > 0) begin
      index_writes.finish();
      $display("note: %0d index-map bank writes in the %s revision: %0d maps of %0d rows enqueued, %0d fill words, %0d in the cycles after a reset began",
               index_writes.writes(), revision, index_writes.map_writes, reference.rows_enqueued,
               index_writes.fill_writes, index_writes.reset_writes);
      $display("FIGURE index_map_writes %0d", index_writes.writes());
    end else $display("note: index-map bank writes are not observed in this build");
    check_expectations();
    $display("note: %0d quads, %0d beats, %0d configuration packets, %0d resets", blender.quads, blender.beats,
             configs_accepted, resets_done);
    $display("note: quad_valid high in the first cycle of reset in %0d idle resets and %0d in traffic, %0d transfers lost to reset, %0d fill beats sent as a reset started",
             resets_offered_idle, resets_offered_in_traffic, reset_transfers_lost, reset_fill_beats);
    $display("note: %0d read requests, %0d write-backs, %0d blocks compared, %0d read-modify-write quads, %0d multi-cycle quads",
             fabric.read_requests, fabric.writebacks, compared, reference.read_modify_writes, reference.multi_cycle_quads);
    $display("note: %0d quads had their latency judged, longest %0d cycles", blender.timed, blender.latency_max);
    $display("note: %0d color misses with two quads on the same pixels accepted behind them", replays_on_shared_pixels);
    $display("FIGURE hit_latency_max_cycles %0d", blender.latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (shortfall != "") fail($sformatf("%0d latency or throughput targets missed, the first at %s", shortfalls, shortfall));
    if (failure == "") begin
      $display("BENCH PASS");
      $finish;
    end
  endfunction

  function automatic void next_item();
    item_t item;
    while (!offering) begin
      // a flush shows nothing on the link until it starts, so a drain also
      // waits out a quiet spell after the last configuration packet
      if (draining) begin
        if (blender.pending.size() != 0 || !fabric.idle() || cycle - last_config < 300) return;
        draining = 0;
      end
      if (idling) begin
        if (blender.pending.size() != 0 || blender.carried) return;
        idling = 0;
      end

      // a quad without beats that misses shows only on the link
      if (awaiting_read) begin
        if (fabric.read_requests == read_mark) return;
        awaiting_read = 0;
      end
      if (items.size() == 0) return;
      item = items.pop_front();
      case (int'(item.kind))
        QUAD, CONFIG: begin
          offering = 1;
          offered = item;
          hold_until = cycle;
          if (bubble_percent > 0 && cycle > release_cycle + 8 && random.chance(bubble_percent))
            hold_until = cycle + longint'(random.range(1, 4));
          if (item.kind == 5'(CONFIG) && stream_active) begin
            stream_config = item.color;
            stream_configured = 1;
          end
        end
        PHASE_BEGIN: begin
          phase_active = 1;
          phase_id = int'(item.argument);
          phase_quads = 0;
          phase_cycles = 0;
          phase_break = 0;
          phase_judged_quads = 0;
          phase_judged_cycles = 0;
          phase_previous_clean = 0;
        end
        PHASE_END: end_phase();
        DRAIN: draining = 1;
        IDLE: begin
          idling = 1;
          if (phase_active) phase_break = 1;
        end
        VECTOR_CASE: begin
          int index;
          index = int'(item.argument);
          vector_case = vector_cases[index];
          vector_reset();
          fabric.follow(vector_case.name, vector_case.headers);
          return;
        end
        VECTOR_CHECK: check_vector_memory();
        CASE_BEGIN: begin_case(int'(item.argument));
        CASE_END: end_case();
        CASE_PLAN: begin
          case (int'(item.argument))
            MARK_LINK: begin
              writeback_mark = writeback_log.size();
              read_mark = fabric.read_requests;
            end
            AWAIT_READ: awaiting_read = 1;
            default: plan_eviction_cases();
          endcase
        end
        RESET: begin
          start_reset(random.range(8, 24), int'(item.argument));
          return;
        end
        IDLE_RESET: begin
          // a reset on a trigger ends a drain early, so the block is drained again here
          if (blender.pending.size() != 0 || !fabric.idle()) begin
            items.push_front(item);
            draining = 1;
            return;
          end
          start_reset(random.range(8, 24), int'(item.argument));
          return;
        end
        FABRIC_MODE: fabric.set_mode(int'(item.argument));
        BUBBLES: bubble_percent = int'(item.argument);
        PROBE: begin
          probe_address = reference.tile_address(int'(item.x) >> 2, int'(item.y) >> 2);
          fabric.requests.delete();
        end
        PROBE_CHECK: begin
          bit seen;
          seen = 0;
          foreach (fabric.requests[i]) if (fabric.requests[i] == probe_address) seen = 1;
          if (!seen)
            fail($sformatf("no read of index-map block %07h for the first quad after a flush; the flush must clear every valid bit (Configuration)",
                           probe_address));
        end
        STREAM_END: begin
          stream_active = 0;
          stream_writebacks = fabric.writebacks;
          stream_reads = fabric.read_requests;
          stream_read_modify_writes = reference.read_modify_writes;
        end
        FINISH: finish_run();
        default: fail("bench: unknown item");
      endcase
    end
  endfunction

  function automatic bit trigger_fires();
    trigger_t trigger;
    if (!stream_active || reset_plan.size() == 0 || in_reset) return 0;
    if (!trigger_armed) begin
      trigger_armed = 1;
      trigger_start = cycle + longint'(random.range(1000, 6000));
    end
    trigger = reset_plan[0];
    if (cycle < trigger_start) return 0;
    if (cycle - trigger_start > 4000 ||
        (trigger.kind == 0 && cycle - trigger_start >= trigger.value) ||
        (trigger.kind == 1 && fabric.writing && fabric.write_beat == trigger.value) ||
        (trigger.kind == 2 && fabric.reading && fabric.read_beat == trigger.value) ||
        (trigger.kind == 3 && cycle - last_config == trigger.value && cycle > trigger_start)) begin
      $display("note: reset at cycle %0d on trigger %0d (%0d), fabric writing %b beat %0d, reading %b beat %0d",
               cycle, trigger.kind, trigger.value, fabric.writing, fabric.write_beat, fabric.reading, fabric.read_beat);
      void'(reset_plan.pop_front());
      trigger_armed = 0;
      start_reset(random.range(8, 24), trigger.offer);
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    bit credit;
    bit fill_valid;
    logic [255:0] fill_data;
    bit presenting;
    cycle++;
    now = cycle;
    if (cycle == 1 && bank_write_check && write_probes != 8)
      fail($sformatf("bench: +bank_writes needs the write probe in all eight index-map banks, %0d found", write_probes));

    // rst_n is driven low from edge reset_start, so the synchronizer reads it
    // low at reset_start + 1 and asserts reset at reset_start + 2. The values
    // read at reset_start + 3 are those of the first cycle of reset, and a
    // transfer read at + 1 or + 2 is an ordinary one that the reset then loses.
    if (in_reset) begin
      if (cycle - reset_start >= 3) begin
        if (quad_valid && quad_ready)
          fail($sformatf("quad port transfer in cycle %0d of reset (Reset)", cycle - reset_start - 2));
        if (quad_ready || blend_valid != 0 || fab_out_valid || fab_in_credit)
          fail($sformatf("outputs active in cycle %0d of reset: quad_ready %b blend_valid %b fab_out_valid %b fab_in_credit %b (Reset)",
                         cycle - reset_start - 2, quad_ready, blend_valid, fab_out_valid, fab_in_credit));
        if (cycle - reset_start == 3 && quad_valid) begin
          if (reset_idle) resets_offered_idle++;
          else resets_offered_in_traffic++;
        end
      end else if (quad_valid && quad_ready) reset_transfers_lost++;
      fabric.reset();
      while (bank_writes.size() > 0) begin
        bank_write_t write;
        write = bank_writes.pop_front();
        if (cycle - reset_start >= 5)
          fail($sformatf("index-map bank %0d written %0d cycles into reset (Reset)", write.bank, cycle - reset_start));
        index_writes.reset_writes++;
      end
      fab_out_credit <= 0;
      fab_in_valid <= 0;
      fab_in_data <= 256'(noise.next());
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1;
        in_reset = 0;
        release_cycle = cycle;
        awaiting_ready = 1;
        last_progress = cycle;
      end else rst_n <= 0;
    end else begin
      if (cycle <= release_cycle + 2 && (quad_ready || blend_valid != 0 || fab_out_valid || fab_in_credit))
        fail($sformatf("outputs active %0d cycles after rst_n rose, inside the synchronizer delay (Reset)",
                       cycle - release_cycle));
      if (awaiting_ready) begin
        if (quad_ready) awaiting_ready = 0;
        else if (cycle >= release_cycle + 5) fail("quad_ready did not rise within four cycles after rst_n rose (Reset)");
      end

      if (quad_valid && quad_ready) begin
        accept();
        offering = 0;
      end
      if (tracing && blend_valid != 0) $display("trace: cycle %0d beats %08b", cycle, blend_valid);
      if (tracing && fab_out_valid) $display("trace: cycle %0d fab_out %h", cycle, fab_out_data[28:0]);
      blender.step(blend_valid, blend_data, blend_tag);

      if (fab_out_valid && !fabric.writing && fab_out_data[28]) writeback_log.push_back(fab_out_data[27:0]);
      while (bank_writes.size() > 0) begin
        bank_write_t write;
        write = bank_writes.pop_front();
        index_writes.write(write.bank, write.address, write.data);
      end
      fabric.step(fab_out_valid, fab_out_data, fab_in_credit, credit, fill_valid, fill_data);
      reference.keep_from = fabric.writing && fabric.write_oldest < reference.completed ? fabric.write_oldest
                                                                                         : reference.completed;
      fab_out_credit <= credit;
      fab_in_valid <= fill_valid;
      fab_in_data <= fill_valid ? fill_data : 256'(noise.next());
      if (blend_valid != 0 || fab_out_valid || fill_valid) last_progress = cycle;
      if (trigger_fires()) begin
        rst_n <= 0;
        fab_out_credit <= 0;
      end
    end

    if (!in_reset) next_item();
    if (in_reset) begin
      rst_n <= 0;
      fab_out_credit <= 0;

      // when a reset starts with a quad on offer, the fill beat just sent is
      // kept, so that the block's credit for it falls in the first cycle of reset
      if (cycle == reset_start && reset_offer_end > cycle) begin
        if (fill_valid) reset_fill_beats++;
      end else fab_in_valid <= 0;
    end
    presenting = offering || (in_reset && cycle < reset_offer_end);
    quad_valid <= presenting && (in_reset || cycle >= hold_until);
    quad_config <= presenting ? offered.kind == 5'(CONFIG) : noise.next() % 2 == 0;
    quad_x <= presenting ? offered.x : 13'(noise.next());
    quad_y <= presenting ? offered.y : 13'(noise.next());
    quad_coverage <= presenting ? offered.coverage : 32'(noise.next());
    quad_color <= presenting ? offered.color : {noise.next(), noise.next()};
    scan_in <= 16'(noise.next());

    if (cycle - last_progress > 40000)
      fail($sformatf("watchdog: nothing moved for 40000 cycles (%0d quads outstanding, %0d items left, fabric writing %b reading %b holding %0d credits)",
                     blender.pending.size(), items.size(), fabric.writing, fabric.reading, fabric.block_credits));
    if (cycle > cycle_limit) fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    if (failure != "") begin
      if (current_case != null) $display("%s: FAIL", current_case.title);
      $display("BENCH FAIL %s: %s", test, failure);
      $finish;
    end
  end

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("revision=%s", revision)) revision = "base";
    if (revision != "base" && revision != "eco") fail($sformatf("bench: unknown revision %s", revision));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if ($value$plusargs("watch=%h", watched)) watching = 1;
    tracing = $test$plusargs("trace");
    random = new(longint'(seed) * 1000003 + longint'(test.len()) * 7 + longint'(test[0]));
    noise = new(longint'(seed) + 77);
    eco_revision = revision == "eco";
    reference = new;
    fabric = new(reference, longint'(seed));
    blender = new(reference, fabric);
    index_writes = new(reference);
    fabric.index_writes = index_writes;
    bank_write_check = $test$plusargs("bank_writes");
    if (!$value$plusargs("corrupt_index_write=%d", index_writes.corrupt_at)) index_writes.corrupt_at = -1;

    cycle = 0;
    now = 0;
    offering = 0;
    offered = '0;
    hold_until = 0;
    draining = 0;
    idling = 0;
    vector_case = null;
    vector_cases_checked = 0;
    current_case = null;
    awaiting_read = 0;
    bubble_percent = 0;
    stream_configured = 0;
    stream_active = 1;
    last_config = -1000;
    last_progress = 0;
    resets_done = 0;
    awaiting_ready = 0;
    trigger_armed = 0;
    reset_offer_end = 0;
    reset_idle = 0;
    resets_offered_idle = 0;
    resets_offered_in_traffic = 0;
    reset_transfers_lost = 0;
    reset_fill_beats = 0;
    phase_active = 0;
    configs_accepted = 0;
    replays_on_shared_pixels = 0;
    last_x = 0;
    last_y = 0;
    cycle_limit = 400_000;

    // the first quad is offered from the cycle rst_n rises
    quad(random.below(8192), random.below(8192), random_coverage(0));
    case (test)
      "workload": program_workload();
      "miss": program_miss();
      "config": program_config();
      "starve": program_starve();
      "reset": program_reset();
      "read_modify_write": program_read_modify_write();
      "pileup": program_pileup();
      "replay": program_replay();
      "edge": program_edge();
      "order": program_order();
      "mixed": program_mixed();
      "vectors": program_vectors();
      "directed": program_directed();
      default: fail($sformatf("bench: unknown test %s", test));
    endcase
    program_end();

    in_reset = 1;
    reset_left = 10;
    reset_start = 0;
    release_cycle = -10;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    quad_valid = 0;
    quad_config = 0;
    quad_x = '0;
    quad_y = '0;
    quad_coverage = '0;
    quad_color = '0;
    fab_out_credit = 0;
    fab_in_valid = 0;
    fab_in_data = '0;

    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

endmodule
