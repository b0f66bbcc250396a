package fpa_model_pkg;

  localparam int LANES = 6;
  localparam int LATENCY_LIMIT = 11;

  typedef logic [2047:0] block_t;
  typedef logic [27:0] address_t;

  longint now;
  string failure = "";

  // +watch=ADDRESS traces every quad and transfer that touches one block, and
  // +trace every acceptance, beat cycle and fabric beat
  bit watching = 0;
  bit tracing = 0;
  address_t watched;

  // a missed latency or throughput target is reported at the end of the run,
  // so that the run still checks every beat and block after it
  string shortfall = "";
  int shortfalls = 0;

  // index-map bank writes as the macro inputs show them, gathered by a probe
  // that only the bank-write build binds into the SRAM wrappers
  typedef struct {
    int bank;
    logic [7:0] address;
    logic [63:0] data;
  } bank_write_t;

  bank_write_t bank_writes[$];
  int write_probes = 0;
  bit eco_revision = 0;

  function automatic void note_bank_write(int bank, logic [7:0] address, logic [63:0] data);
    bank_write_t write;
    write.bank = bank;
    write.address = address;
    write.data = data;
    bank_writes.push_back(write);
  endfunction

  function automatic void fail(string message);
    if (failure == "") failure = $sformatf("cycle %0d: %s", now, message);
  endfunction

  function automatic void fall_short(string message);
    if (shortfall == "") shortfall = $sformatf("cycle %0d: %s", now, message);
    shortfalls++;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // every ninth block reads as a cleared index map (all pointers 15), so a
  // base that is a multiple of 9 gives a cleared surface and any other base
  // gives index maps that already point to planes; the reference vectors
  // start instead from memory that is all ones
  bit blank_memory = 0;

  function automatic block_t initial_block(address_t address);
    block_t data;
    if (blank_memory || address % 9 == 0) return '1;
    for (int w = 0; w < 32; w++) data[64*w +: 64] = mix64({32'(address), 32'(w)});
    return data;
  endfunction

  function automatic int color_bank(int row, int pair, int plane, logic [1:0] swizzle);
    logic [2:0] r;
    logic [2:0] p;
    logic [1:0] column;
    logic [2:0] g;
    logic [2:0] bank;
    r = 3'(row);
    p = 3'(plane);
    column = 2'(pair) ^ (swizzle[1] ? r[2:1] : 2'b00);
    g = swizzle[0] ? {p[0], p[2:1]} : p;
    bank = {r[0], column} ^ g;
    return int'(bank);
  endfunction

  function automatic int sample_count(logic [1:0] samples);
    return 1 << samples;
  endfunction

  function automatic logic [127:0] config_packet(logic [27:0] base, logic [11:0] pitch, logic [1:0] samples,
                                                  logic [1:0] swizzle, bit flush);
    logic [127:0] packet;
    packet = '0;
    packet[27:0] = base;
    packet[43:32] = pitch;
    packet[49:48] = samples;
    packet[53:52] = swizzle;
    packet[56] = flush;
    return packet;
  endfunction

  class Random;
    logic [63:0] state;

    function new(longint seed);
      state = mix64(64'(seed)) | 64'd1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class SparseMemory;
    block_t blocks[address_t];

    function block_t read(address_t address);
      if (blocks.exists(address)) return blocks[address];
      return initial_block(address);
    endfunction

    function void write(address_t address, block_t data);
      blocks[address] = data;
    endfunction

    function logic [63:0] read_word(address_t address, int word);
      block_t data;
      data = read(address);
      return data[64*word +: 64];
    endfunction

    function void write_word(address_t address, int word, logic [63:0] value);
      block_t data;
      data = read(address);
      data[64*word +: 64] = value;
      blocks[address] = data;
    endfunction

    function void copy_from(SparseMemory other);
      blocks.delete();
      foreach (other.blocks[address]) blocks[address] = other.blocks[address];
    endfunction
  endclass

  class Beat;
    int port;
    int row;
    int plane;
    bit write;
    logic [63:0] data;
    logic [29:0] tag;
  endclass

  class QuadRecord;
    longint index;
    int number;
    longint accepted;
    int x;
    int y;
    logic [31:0] coverage;
    Beat beats[$];
    int accesses;
    bit read_modify_write;
    bit one_cycle;
    bit sure_hit;
    bit color_miss;
    bit finished;
    bit timed;
    bit conflict;
    bit clean;
    longint first_beat;
    longint last_beat;

    function new();
      accesses = 0;
      read_modify_write = 0;
      one_cycle = 0;
      sure_hit = 0;
      color_miss = 0;
      finished = 0;
      timed = 0;
      conflict = 0;
      clean = 0;
      first_beat = -1;
      last_beat = -1;
    endfunction
  endclass

  // index-map words that one quad wrote, all in its bank pair
  class MapWrites;
    int bank_pair;
    logic [4:0] words[$];
  endclass

  // a map that a row leaves for the write-back buffer
  class MapVersion;
    longint quad;
    logic [63:0] data;
  endclass

  class BlockHistory;
    longint created[$];
    block_t data[$];
  endclass

  class Reference;
    SparseMemory memory;
    logic [27:0] base;
    logic [11:0] pitch;
    logic [1:0] samples;
    logic [1:0] swizzle;
    int next_number;
    longint count;
    longint completed;
    longint keep_from;

    // write-back check
    BlockHistory history[address_t];
    logic [511:0] lenient[address_t];

    // the last quad that wrote each block, by acceptance count
    longint last_writer[address_t];

    // maps enqueued for each index-map word {block, word}, oldest first, and
    // the blocks that hold index maps of the tiles quads went to
    MapVersion map_versions[logic [32:0]][$];
    bit index_blocks[address_t];
    longint rows_enqueued;

    // an item touched since the caches were emptied is held while no more than
    // 64 were touched, and an item not touched since is missing
    bit sure_tiles[logic [21:0]];
    bit maybe_tiles[logic [21:0]];
    bit touched_planes[logic [24:0]];
    bit tiles_overflow;
    bit planes_overflow;

    int read_modify_writes;
    int multi_cycle_quads;
    int conflicts;

    // the last eight quads accepted, for index-map bank conflicts
    MapWrites recent[$];

    function new();
      memory = new;
      count = 0;
      rows_enqueued = 0;
      read_modify_writes = 0;
      multi_cycle_quads = 0;
      conflicts = 0;
      reset();
    endfunction

    function void reset();
      base = '0;
      pitch = '0;
      samples = '0;
      swizzle = '0;
      next_number = 0;
      completed = count - 1;
      keep_from = completed;
      history.delete();
      lenient.delete();
      last_writer.delete();
      map_versions.delete();
      index_blocks.delete();
      recent.delete();
      empty_caches();
    endfunction

    function void empty_caches();
      sure_tiles.delete();
      maybe_tiles.delete();
      touched_planes.delete();
      tiles_overflow = 0;
      planes_overflow = 0;
    endfunction

    function address_t tile_address(int tx, int ty);
      longint tile;
      tile = longint'(ty) * longint'(pitch) + longint'(tx);
      return address_t'(longint'(base) + 9 * tile);
    endfunction

    function bit apply_config(logic [127:0] packet);
      bit changed;
      changed = packet[27:0] != base || packet[43:32] != pitch || packet[49:48] != samples ||
                packet[53:52] != swizzle;
      if (changed || packet[56]) empty_caches();
      base = packet[27:0];
      pitch = packet[43:32];
      samples = packet[49:48];
      swizzle = packet[53:52];
      return changed || packet[56];
    endfunction

    function void add_once(ref address_t list[$], input address_t address);
      foreach (list[i]) if (list[i] == address) return;
      list.push_back(address);
    endfunction

    function void note_write(address_t address, block_t previous);
      BlockHistory entry;
      if (!history.exists(address)) begin
        entry = new;
        entry.created.push_back(-1);
        entry.data.push_back(previous);
        history[address] = entry;
      end
    endfunction

    function void close_versions(address_t touched[$]);
      BlockHistory entry;
      foreach (touched[i]) begin
        entry = history[touched[i]];
        entry.created.push_back(count);
        entry.data.push_back(memory.read(touched[i]));
        while (entry.created.size() > 1 && entry.created[1] <= keep_from) begin
          void'(entry.created.pop_front());
          void'(entry.data.pop_front());
        end
      end
    endfunction

    function bit blocks_match(address_t address, block_t expected, block_t seen);
      logic [511:0] loose;
      logic [3:0] e;
      logic [3:0] s;
      if (expected === seen) return 1;
      if (!lenient.exists(address)) return 0;
      loose = lenient[address];
      for (int i = 0; i < 512; i++) begin
        e = expected[4*i +: 4];
        s = seen[4*i +: 4];
        if (e != s && !(loose[i] && e >= 8 && s >= 8)) return 0;
      end
      return 1;
    endfunction

    // a written-back block must be the block as some quad at or after the
    // oldest unfinished one left it
    function bit writeback_matches(address_t address, block_t seen, longint oldest);
      BlockHistory entry;
      if (!history.exists(address)) return blocks_match(address, memory.read(address), seen);
      entry = history[address];
      for (int i = entry.created.size() - 1; i >= 0; i--) begin
        if (blocks_match(address, entry.data[i], seen)) return 1;
        if (entry.created[i] <= oldest) break;
      end
      return 0;
    endfunction

    function void adopt(SparseMemory written);
      memory.copy_from(written);
    endfunction

    function QuadRecord apply_quad(int x, int y, logic [31:0] coverage, logic [127:0] color);
      QuadRecord record;
      int tx;
      int ty;
      int pair;
      int count_of_samples;
      logic [7:0] sample_mask;
      address_t map_address;
      address_t touched[$];
      logic [21:0] tile_key;
      bit any_coverage;
      int banks_used;
      MapWrites writes_of_quad;
      logic [4:0] own_words[2];

      record = new;
      record.index = count;
      record.number = next_number;
      record.x = x;
      record.y = y;
      record.coverage = coverage;
      tx = x >> 2;
      ty = y >> 2;
      pair = x & 3;
      count_of_samples = sample_count(samples);
      sample_mask = 8'((1 << count_of_samples) - 1);
      map_address = tile_address(tx, ty);
      index_blocks[map_address] = 1;
      tile_key = {11'(tx), 11'(ty)};
      any_coverage = 0;
      writes_of_quad = new;
      writes_of_quad.bank_pair = (x ^ y) & 3;
      own_words[0] = 5'(8 * (y & 3) + pair);
      own_words[1] = 5'(8 * (y & 3) + 4 + pair);

      for (int bottom = 0; bottom < 2; bottom++) begin
        int row;
        int word;
        logic [7:0] covered[2];
        logic [31:0] pixel_color[2];
        logic [63:0] map;
        logic [63:0] merged;
        logic [7:0] used;
        int chosen[2];
        bit writes[8];
        logic [63:0] written_word[8];
        logic [7:0] planes;

        row = 2 * (y & 3) + bottom;
        word = 4 * row + pair;
        covered[0] = coverage[16*bottom +: 8] & sample_mask;
        covered[1] = coverage[16*bottom + 8 +: 8] & sample_mask;
        pixel_color[0] = color[64*bottom +: 32];
        pixel_color[1] = color[64*bottom + 32 +: 32];
        if (covered[0] == 0 && covered[1] == 0) continue;
        any_coverage = 1;
        writes_of_quad.words.push_back(own_words[bottom]);

        map = memory.read_word(map_address, word);
        used = '0;
        for (int pixel = 0; pixel < 2; pixel++)
          for (int s = 0; s < count_of_samples; s++)
            if (!covered[pixel][s] && map[32*pixel + 4*s + 3] == 1'b0) used[map[32*pixel + 4*s +: 3]] = 1'b1;

        // unchanged pointers of 8 to 14 may come back as 15
        for (int pixel = 0; pixel < 2; pixel++)
          for (int s = 0; s < count_of_samples; s++)
            if (!covered[pixel][s] && map[32*pixel + 4*s +: 4] inside {[8:14]}) begin
              if (!lenient.exists(map_address)) lenient[map_address] = '0;
              lenient[map_address][16*word + 8*pixel + s] = 1'b1;
            end

        for (int p = 0; p < 8; p++) writes[p] = 0;
        merged = map;
        chosen[0] = -1;
        chosen[1] = -1;
        if (used != 8'hff) begin
          int plane;
          plane = 0;
          while (used[plane]) plane++;
          for (int pixel = 0; pixel < 2; pixel++)
            for (int s = 0; s < count_of_samples; s++)
              if (covered[pixel][s]) merged[32*pixel + 4*s +: 4] = 4'(plane);
          writes[plane] = 1;
          written_word[plane] = {pixel_color[1], pixel_color[0]};
        end else begin
          record.read_modify_write = 1;
          for (int pixel = 0; pixel < 2; pixel++) begin
            logic [7:0] own;
            int plane;
            if (covered[pixel] == 0) continue;
            own = '0;
            for (int s = 0; s < count_of_samples; s++)
              if (!covered[pixel][s] && map[32*pixel + 4*s + 3] == 1'b0) own[map[32*pixel + 4*s +: 3]] = 1'b1;
            plane = 0;
            while (own[plane]) plane++;
            chosen[pixel] = plane;
            for (int s = 0; s < count_of_samples; s++)
              if (covered[pixel][s]) merged[32*pixel + 4*s +: 4] = 4'(plane);
          end
          for (int pixel = 0; pixel < 2; pixel++)
            if (chosen[pixel] >= 0) begin
              logic [63:0] value;
              value = memory.read_word(map_address + 28'(1 + chosen[pixel]), word);
              value[32*pixel +: 32] = pixel_color[pixel];
              writes[chosen[pixel]] = 1;
              written_word[chosen[pixel]] = value;
            end
        end

        // the ECO revision enqueues only a row whose map changed
        if (!eco_revision || merged != map) begin
          MapVersion version;
          version = new;
          version.quad = count;
          version.data = merged;
          map_versions[{map_address, 5'(word)}].push_back(version);
          rows_enqueued++;
        end

        note_write(map_address, memory.read(map_address));
        memory.write_word(map_address, word, merged);
        add_once(touched, map_address);
        last_writer[map_address] = count;

        planes = '0;
        for (int pixel = 0; pixel < 2; pixel++)
          if (covered[pixel] != 0)
            for (int s = 0; s < count_of_samples; s++)
              if (merged[32*pixel + 4*s + 3] == 1'b0) planes[merged[32*pixel + 4*s +: 3]] = 1'b1;

        for (int p = 0; p < 8; p++) begin
          Beat beat;
          address_t color_address;
          logic [7:0] mask[2];
          if (!planes[p]) continue;
          color_address = map_address + 28'(1 + p);
          if (writes[p]) begin
            note_write(color_address, memory.read(color_address));
            memory.write_word(color_address, word, written_word[p]);
            add_once(touched, color_address);
            last_writer[color_address] = count;
          end
          for (int pixel = 0; pixel < 2; pixel++) begin
            mask[pixel] = '0;
            if (covered[pixel] != 0)
              for (int s = 0; s < count_of_samples; s++)
                if (merged[32*pixel + 4*s +: 4] == 4'(p)) mask[pixel][s] = 1'b1;
          end
          beat = new;
          beat.row = bottom;
          beat.plane = p;
          beat.write = writes[p];
          beat.data = memory.read_word(color_address, word);
          beat.tag = {10'(next_number), 1'(bottom), 3'(p), mask[1], mask[0]};
          beat.port = color_bank(row, pair, p, swizzle);
          record.beats.push_back(beat);
          record.accesses++;
        end
      end

      // hit prediction
      record.sure_hit = !tiles_overflow && !planes_overflow && sure_tiles.exists(tile_key);
      record.color_miss = 0;
      foreach (record.beats[i])
        if (!touched_planes.exists({tile_key, 3'(record.beats[i].plane)})) begin
          record.sure_hit = 0;
          record.color_miss = 1;
        end
      if (tiles_overflow || !sure_tiles.exists(tile_key)) record.color_miss = 0;
      maybe_tiles[tile_key] = 1;
      if (any_coverage) sure_tiles[tile_key] = 1;
      foreach (record.beats[i]) touched_planes[{tile_key, 3'(record.beats[i].plane)}] = 1;
      if (maybe_tiles.num() > 64) tiles_overflow = 1;
      if (touched_planes.num() > 64) planes_overflow = 1;

      banks_used = 0;
      record.one_cycle = !record.read_modify_write && record.accesses <= LANES;
      foreach (record.beats[i]) begin
        if ((banks_used & (1 << record.beats[i].port)) != 0) record.one_cycle = 0;
        banks_used |= 1 << record.beats[i].port;
      end
      if (record.read_modify_write) read_modify_writes++;
      if (!record.one_cycle) multi_cycle_quads++;

      // bank conflict: one of the eight quads before wrote another word of this
      // bank pair. Words are told apart by their number w, so word w of another
      // tile does not count, as in raster order and in columns of quads.
      foreach (recent[i])
        if (recent[i].bank_pair == writes_of_quad.bank_pair)
          foreach (recent[i].words[j])
            if (recent[i].words[j] != own_words[0] && recent[i].words[j] != own_words[1]) record.conflict = 1;
      if (record.conflict) conflicts++;
      recent.push_back(writes_of_quad);
      if (recent.size() > 8) void'(recent.pop_front());

      if (watching)
        foreach (touched[i])
          if (touched[i] == watched) begin
            $display("watch: cycle %0d quad %0d x %0d y %0d coverage %08h color %032h writes block %07h",
                     now, record.number, x, y, coverage, color, watched);
            foreach (record.beats[j])
              $display("watch:   beat port %0d row %0d plane %0d tag %08h data %016h", record.beats[j].port,
                       record.beats[j].row, record.beats[j].plane, record.beats[j].tag, record.beats[j].data);
          end
      close_versions(touched);
      next_number = (next_number + 1) % 1024;
      count++;
      return record;
    endfunction
  endclass

endpackage
