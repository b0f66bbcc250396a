package fpa_monitor_pkg;

  import fpa_model_pkg::*;

  function automatic string first_difference(block_t expected, block_t seen);
    for (int w = 0; w < 32; w++)
      if (expected[64*w +: 64] !== seen[64*w +: 64])
        return $sformatf("word %0d expected %016h seen %016h", w, expected[64*w +: 64], seen[64*w +: 64]);
    return "no difference outside tolerated pointer values";
  endfunction

  // every index-map bank write must be a fill word of the block being filled,
  // or a map that a row enqueued for its word, in order. The buffer may merge a
  // map into a pending entry of the same word, so older maps may be skipped.
  class IndexWrites;
    Reference reference;
    bit filling;
    address_t fill_address;
    block_t fill_data;
    int fill_entry;
    bit fill_seen[32];
    int fill_count;
    address_t entry_block[int];
    logic [63:0] last_written[logic [32:0]];
    longint map_writes;
    longint fill_writes;
    longint reset_writes;
    int corrupt_at;

    function new(Reference reference);
      this.reference = reference;
      map_writes = 0;
      fill_writes = 0;
      reset_writes = 0;
      corrupt_at = -1;
      reset();
    endfunction

    function void reset();
      filling = 0;
      entry_block.delete();
      last_written.delete();
    endfunction

    function longint writes();
      return map_writes + fill_writes;
    endfunction

    function void read_request(address_t address, block_t data);
      if (!reference.index_blocks.exists(address)) return;
      if (filling)
        fail($sformatf("read request for index map %07h while %0d words of the fill of %07h are still to be written",
                       address, 32 - fill_count, fill_address));
      filling = 1;
      fill_address = address;
      fill_data = data;
      fill_entry = -1;
      fill_count = 0;
      foreach (fill_seen[w]) fill_seen[w] = 0;
    endfunction

    // maps of finished quads must be in the banks before a fill or at the end.
    // Maps up to the newest one equal to the word's last write count as
    // written, because the buffer may have merged them into that write.
    function void check_written(string when, longint finished);
      foreach (reference.map_versions[key]) begin
        int merged;
        merged = -1;
        if (last_written.exists(key))
          foreach (reference.map_versions[key][i])
            if (reference.map_versions[key][i].quad <= finished && reference.map_versions[key][i].data === last_written[key])
              merged = i;
        for (int i = 0; i <= merged; i++) void'(reference.map_versions[key].pop_front());
        if (reference.map_versions[key].size() > 0 && reference.map_versions[key][0].quad <= finished) begin
          fail($sformatf("%s: index map %07h word %0d still lacks the map %016h of quad %0d, which has finished (Ordering)",
                         when, key[32:5], key[4:0], reference.map_versions[key][0].data, reference.map_versions[key][0].quad));
          return;
        end
      end
    endfunction

    function void write(int bank, logic [7:0] address, logic [63:0] data);
      int entry;
      int row;
      int pair;
      int word;
      logic [32:0] key;
      int found;

      entry = int'(address[7:2]);
      row = 2 * int'(address[1:0]) + bank / 4;
      pair = (bank % 4) ^ int'(address[1:0]);
      word = 4 * row + pair;

      // fill: one whole block into one entry
      if (filling) begin
        if (fill_entry < 0) begin
          check_written($sformatf("fill of index map %07h", fill_address), reference.completed);
          fill_entry = entry;
          foreach (entry_block[e]) if (entry_block[e] == fill_address) entry_block.delete(e);
          entry_block.delete(entry);
        end
        if (entry != fill_entry || fill_seen[word] || data !== fill_data[64*word +: 64]) begin
          fail($sformatf("index-map bank %0d address %02h written with %016h during the fill of %07h into entry %0d, which needs word %0d to be %016h%s (Service of a miss)",
                         bank, address, data, fill_address, fill_entry, word, fill_data[64*word +: 64],
                         fill_seen[word] ? " once" : ""));
          return;
        end
        fill_seen[word] = 1;
        last_written[{fill_address, 5'(word)}] = data;
        fill_count++;
        fill_writes++;
        if (fill_count == 32) begin
          filling = 0;
          entry_block[entry] = fill_address;
        end
        return;
      end

      // map write-back
      if (map_writes == longint'(corrupt_at)) data[0] = ~data[0];
      if (!entry_block.exists(entry)) begin
        fail($sformatf("index-map bank %0d address %02h written with %016h, but no tile was filled into entry %0d",
                       bank, address, data, entry));
        return;
      end
      key = {entry_block[entry], 5'(word)};
      found = -1;
      if (reference.map_versions.exists(key))
        foreach (reference.map_versions[key][i])
          if (found < 0 && reference.map_versions[key][i].data === data) found = i;
      if (found < 0) begin
        fail($sformatf("index-map bank %0d address %02h written with %016h, which is no map that a row left for index map %07h word %0d (%0d pending, the next %s) (Functional ECO, Ordering)",
                       bank, address, data, entry_block[entry], word,
                       reference.map_versions.exists(key) ? reference.map_versions[key].size() : 0,
                       reference.map_versions.exists(key) && reference.map_versions[key].size() > 0
                         ? $sformatf("%016h", reference.map_versions[key][0].data) : "none"));
        return;
      end
      for (int i = 0; i <= found; i++) void'(reference.map_versions[key].pop_front());
      last_written[key] = data;
      map_writes++;
    endfunction

    function void finish();
      if (filling) fail($sformatf("the fill of index map %07h ended with %0d of 32 words written", fill_address, fill_count));
      check_written("end of run", reference.count);
    endfunction
  endclass

  class Fabric;
    SparseMemory memory;
    Reference reference;
    Random random;

    // behaviour
    int credit_delay_min;
    int credit_delay_max;
    int fill_latency_min;
    int fill_latency_max;
    int fill_gap_percent;
    int starve_on;
    int starve_off;
    bit starving;
    longint starve_until;

    // credits
    int block_credits;
    longint credit_due[$];
    bit credit_driven;
    int fill_credits;

    // transfers
    bit writing;
    int write_beat;
    address_t write_address;
    block_t write_data;
    longint write_oldest;
    bit reading;
    bit read_closing;
    address_t read_address;
    block_t read_data;
    int read_beat;
    longint read_ready;

    // last quad finished when each block was last requested or written back;
    // a quad after it may still write the block
    longint settled[address_t];

    // fabric headers that a vector case expects, in order
    bit following;
    string following_name;
    logic [28:0] expected_headers[$];
    int headers_matched;
    int trailing_reads;

    longint last_busy;
    address_t requests[$];
    int read_requests;
    int writebacks;
    int starved_cycles;

    IndexWrites index_writes;

    function new(Reference reference, longint seed);
      this.reference = reference;
      index_writes = null;
      memory = new;
      random = new(seed ^ 64'h5eed_fab0);
      read_requests = 0;
      writebacks = 0;
      starved_cycles = 0;
      following = 0;
      last_busy = 0;
      set_mode(0);
      reset();
    endfunction

    // 0 prompt, 1 slow credits and fills, 2 long credit starvation
    function void set_mode(int mode);
      credit_delay_min = 1;
      credit_delay_max = 4;
      fill_latency_min = 4;
      fill_latency_max = 12;
      fill_gap_percent = 0;
      starve_on = 0;
      starve_off = 0;
      starving = 0;
      starve_until = now;
      if (mode == 1) begin
        credit_delay_min = 10;
        credit_delay_max = 60;
        fill_latency_min = 20;
        fill_latency_max = 90;
        fill_gap_percent = 40;
      end
      if (mode == 2) begin
        credit_delay_min = 1;
        credit_delay_max = 30;
        fill_latency_min = 10;
        fill_latency_max = 120;
        fill_gap_percent = 25;
        starve_on = 400;
        starve_off = 60;
      end
    endfunction

    function void reset();
      block_credits = 4;
      credit_due.delete();
      credit_driven = 0;
      fill_credits = 4;
      writing = 0;
      write_beat = 0;
      reading = 0;
      read_closing = 0;
      read_beat = 0;
      settled.delete();
    endfunction

    function void follow(string name, logic [28:0] headers[$]);
      following = 1;
      following_name = name;
      expected_headers = headers;
      headers_matched = 0;
      trailing_reads = 0;
    endfunction

    function string message_text(logic [28:0] header);
      return $sformatf("%s %07h", header[28] ? "W" : "R", header[27:0]);
    endfunction

    // the quad after a case's final flush misses the index map and at most
    // eight planes, and finds nothing to write back
    function void check_order(logic [28:0] header);
      logic [28:0] expected;
      if (expected_headers.size() == 0) begin
        if (header[28] || trailing_reads == 9)
          fail($sformatf("%s: fabric message %0d (%s) comes after the %0d that the vector file expects and the reads of the quad after the final flush (Configuration)",
                         following_name, headers_matched + trailing_reads + 1, message_text(header), headers_matched));
        trailing_reads++;
        return;
      end
      expected = expected_headers.pop_front();
      if (header !== expected)
        fail($sformatf("%s: fabric message %0d is %s, the vector file expects %s (Service of a miss, Configuration)",
                       following_name, headers_matched + 1, message_text(header), message_text(expected)));
      headers_matched++;
    endfunction

    // a flush scans both tag arrays and may pause between write-backs, so
    // the link counts as idle only after a long quiet spell
    function bit idle();
      return !writing && !reading && !read_closing && credit_due.size() == 0 && !credit_driven &&
             block_credits == 4 && fill_credits == 4 && now - last_busy > 160;
    endfunction

    function void receive(logic [255:0] beat);
      if (block_credits == 0) fail("fab_out beat sent without a credit (Fabric link, credits)");
      else block_credits--;
      credit_due.push_back(now + longint'(random.range(credit_delay_min, credit_delay_max)));

      if (writing) begin
        write_data[256*write_beat +: 256] = beat;
        write_beat++;
        if (write_beat == 8) begin
          writing = 0;
          writebacks++;
          if (!reference.writeback_matches(write_address, write_data, write_oldest))
            fail($sformatf("write-back of block %07h does not match the block as any quad from %0d on left it (Ordering): %s",
                           write_address, write_oldest, first_difference(reference.memory.read(write_address), write_data)));
          memory.write(write_address, write_data);
          if (watching && write_address == watched)
            for (int w = 0; w < 32; w++) $display("watch: cycle %0d write-back word %0d %016h", now, w, write_data[64*w +: 64]);
        end
        return;
      end

      if (beat[255:29] != 0) fail($sformatf("fab_out header with nonzero bits 255:29: %064h", beat));
      if (following) check_order(beat[28:0]);
      if (beat[28]) begin
        // only a block that a quad wrote since it was filled can be dirty
        if (!reference.last_writer.exists(beat[27:0]) ||
            (settled.exists(beat[27:0]) && reference.last_writer[beat[27:0]] <= settled[beat[27:0]]))
          fail($sformatf("write-back of block %07h, which no quad has written since it was last filled or written back (Service of a miss)",
                         beat[27:0]));
        settled[beat[27:0]] = reference.completed;
        writing = 1;
        write_beat = 0;
        write_address = beat[27:0];
        write_oldest = reference.completed;
      end else begin
        if (reading || read_closing)
          fail($sformatf("read request for block %07h while the read of %07h is outstanding (Fabric link)",
                         beat[27:0], read_address));
        reading = 1;
        read_requests++;
        read_address = beat[27:0];
        settled[read_address] = reference.completed;
        read_data = memory.read(read_address);
        if (index_writes != null && write_probes > 0) index_writes.read_request(read_address, read_data);
        read_beat = 0;
        read_ready = now + longint'(random.range(fill_latency_min, fill_latency_max));
        requests.push_back(read_address);
        if (watching && read_address == watched) $display("watch: cycle %0d read request", now);
      end
    endfunction

    function void step(bit out_valid, logic [255:0] out_data, bit in_credit,
                       output bit credit, output bit fill_valid, output logic [255:0] fill_data);
      if (out_valid) receive(out_data);
      read_closing = 0;
      if (credit_driven) block_credits++;
      if (in_credit) begin
        fill_credits++;
        if (fill_credits > 4) fail("fab_in_credit raised with no fill beat to return it for (Fabric link, credits)");
      end

      if (starve_on > 0 && now >= starve_until) begin
        starving = !starving;
        if (starving) starve_until = now + longint'(random.range(starve_on / 2, starve_on));
        else starve_until = now + longint'(random.range(starve_off / 2, starve_off));
      end
      if (starving) starved_cycles++;

      credit = 0;
      if (!starving && credit_due.size() > 0 && credit_due[0] <= now) begin
        credit = 1;
        void'(credit_due.pop_front());
      end
      credit_driven = credit;

      fill_valid = 0;
      fill_data = '0;
      if (reading && now >= read_ready && fill_credits > 0 && !random.chance(fill_gap_percent)) begin
        fill_valid = 1;
        fill_data = read_data[256*read_beat +: 256];
        fill_credits--;
        read_beat++;
        if (read_beat == 8) begin
          reading = 0;
          read_closing = 1;
        end
      end

      if (out_valid || fill_valid || writing || reading || block_credits < 4 || credit_due.size() > 0)
        last_busy = now;
    endfunction
  endclass

  class Blender;
    Reference reference;
    Fabric fabric;
    QuadRecord pending[$];
    int beats;
    int quads;
    int timed;
    int latency_max;

    // latency condition: no miss, multi-cycle or read-modify-write quad, no
    // configuration packet and no index-map bank conflict since the block
    // last held no quad
    bit tainted;
    bit carried;
    longint carried_from;

    function new(Reference reference, Fabric fabric);
      this.reference = reference;
      this.fabric = fabric;
      beats = 0;
      quads = 0;
      timed = 0;
      latency_max = 0;
      clear();
    endfunction

    function void clear();
      pending.delete();
      tainted = 0;
      carried = 0;
    endfunction

    // a configuration packet, or a quad without beats that may miss, is not
    // in the pending list, so its taint is carried until a quad with beats
    // accepted after it has finished
    function void carry(longint from);
      tainted = 1;
      carried = 1;
      carried_from = from;
    endfunction

    function void configuration();
      carry(reference.count);
    endfunction

    function void accept(QuadRecord record);
      if (pending.size() == 0 && !carried) tainted = 0;
      if (!(record.one_cycle && record.sure_hit) || record.conflict) tainted = 1;
      if (!record.sure_hit && record.beats.size() == 0) carry(record.index + 1);
      record.clean = !tainted;
      record.timed = record.clean && record.beats.size() > 0;
      pending.push_back(record);
      retire_empty();
    endfunction

    function void retire_empty();
      while (pending.size() > 0 && pending[0].beats.size() == 0) finish(pending.pop_front());
    endfunction

    function void finish(QuadRecord record);
      longint latency;
      record.finished = 1;
      quads++;
      reference.completed = record.index;
      if (carried && record.accesses > 0 && record.index >= carried_from) carried = 0;
      if (tracing)
        $display("trace: cycle %0d quad %0d finished, %0d cycles after acceptance", now, record.number,
                 now - record.accepted);
      if (!record.timed) return;
      latency = now - record.accepted;
      timed++;
      if (latency > latency_max) latency_max = int'(latency);
      if (latency > LATENCY_LIMIT)
        fall_short($sformatf("quad %0d (x %0d y %0d) is a one-cycle hit with no miss, multi-cycle or read-modify-write quad, configuration packet or index-map bank conflict since the block last held no quad, but its last beat left %0d cycles after acceptance at cycle %0d, limit %0d (Issue rule and throughput)",
                       record.number, record.x, record.y, latency, record.accepted, LATENCY_LIMIT));
    endfunction

    function string describe(QuadRecord record);
      string text;
      text = $sformatf("quad %0d (x %0d y %0d coverage %08h) still expects", record.number, record.x, record.y, record.coverage);
      foreach (record.beats[i])
        text = {text, $sformatf(" [port %0d row %0d plane %0d tag %08h data %016h]", record.beats[i].port,
                                record.beats[i].row, record.beats[i].plane, record.beats[i].tag, record.beats[i].data)};
      return text;
    endfunction

    function void step(logic [7:0] valid, logic [511:0] data, logic [239:0] tag);
      QuadRecord head;
      if (valid == 0) return;
      retire_empty();
      for (int port = 0; port < 8; port++) begin
        logic [29:0] seen_tag;
        logic [63:0] seen_data;
        int found;
        if (!valid[port]) continue;
        beats++;
        seen_tag = tag[30*port +: 30];
        seen_data = data[64*port +: 64];
        if (pending.size() == 0) begin
          fail($sformatf("beat on port %0d (tag %08h data %016h) with no quad outstanding", port, seen_tag, seen_data));
          return;
        end
        head = pending[0];
        if (int'(seen_tag[29:20]) != head.number) begin
          fail($sformatf("beat on port %0d tagged quad %0d row %0d plane %0d while quad %0d is unfinished (Accesses and beats): %s",
                         port, seen_tag[29:20], seen_tag[19], seen_tag[18:16], head.number, describe(head)));
          return;
        end
        found = -1;
        foreach (head.beats[i])
          if (head.beats[i].row == int'(seen_tag[19]) && head.beats[i].plane == int'(seen_tag[18:16])) found = i;
        if (found < 0) begin
          fail($sformatf("extra beat on port %0d for quad %0d row %0d plane %0d (tag %08h data %016h); %s",
                         port, head.number, seen_tag[19], seen_tag[18:16], seen_tag, seen_data, describe(head)));
          return;
        end
        if (head.beats[found].port != port)
          fail($sformatf("quad %0d row %0d plane %0d left on port %0d, its color bank is %0d (Color banks)",
                         head.number, seen_tag[19], seen_tag[18:16], port, head.beats[found].port));
        if (head.beats[found].tag !== seen_tag)
          fail($sformatf("quad %0d (x %0d y %0d coverage %08h) row %0d plane %0d tag %08h, expected %08h (Accesses and beats)",
                         head.number, head.x, head.y, head.coverage, seen_tag[19], seen_tag[18:16], seen_tag,
                         head.beats[found].tag));
        if (head.beats[found].data !== seen_data)
          fail($sformatf("quad %0d (x %0d y %0d coverage %08h) row %0d plane %0d %s data %016h, expected %016h (Accesses and beats)",
                         head.number, head.x, head.y, head.coverage, seen_tag[19], seen_tag[18:16],
                         head.beats[found].write ? "write" : "read", seen_data, head.beats[found].data));
        if (head.first_beat < 0) head.first_beat = now;
        head.last_beat = now;
        head.beats.delete(found);
      end
      if (head.beats.size() == 0) begin
        finish(pending.pop_front());
        retire_empty();
      end
    endfunction
  endclass

endpackage
