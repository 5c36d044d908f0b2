// Work request generator
package tde_stimulus;
  import tde_pkg::*;
  import tde_model::*;

  class Generator;
    Random random;
    static int next_serial [QUEUES];
    static int next_key = 1;
    bit drop_next_tlast;

    static function void restart();
      next_key = 1;
      for (int q = 0; q < QUEUES; q++) begin
        next_serial[q] = 0;
      end
    endfunction

    function new(Random source);
      random = source;
      drop_next_tlast = 0;
    endfunction

    // Fields of a WR, with random inline bytes and entry addresses
    function WorkRequest request(int global_queue, int inline_length, int gather_count, int lengths [4]);
      WorkRequest result;
      longint unsigned word;
      result = new();
      result.global_queue = global_queue;
      result.slice = global_queue / QUEUES_PER_SLICE;
      result.queue = global_queue % QUEUES_PER_SLICE;
      result.inline_length = inline_length;
      result.gather_count = gather_count;
      for (int j = 0; j < 512; j++) begin
        if (j % 8 == 0) begin
          word = random.next();
        end
        result.inline_data[j] = word[8*(j%8) +: 8];
      end
      for (int i = 0; i < MAX_GATHER; i++) begin
        result.length[i] = lengths[i];
        result.address[i] = {6'(random.below(64)), 18'(next_key), 24'(random.below((1 << 24) - 4097))};
        next_key = (next_key + 1) % KEYS;
      end
      return result;
    endfunction

    // Number it, decide it and lay out its beats
    function void finish(WorkRequest result);
      result.decide();
      if (result.malformed) begin
        result.serial = -1;
        result.user = {MALFORMED_SEQUENCE, 7'(result.global_queue)};
      end else begin
        result.serial = next_serial[result.global_queue];
        next_serial[result.global_queue] = (result.serial + 1) % SEQUENCES;
        result.user = {9'(result.serial), 7'(result.global_queue)};
      end
      result.build(random);
      result.expect_packet();

      // Drop tlast from a good WR's beats, as a faulty source would
      if (drop_next_tlast && !result.malformed && result.beats.size() > 1) begin
        drop_next_tlast = 0;
        result.lasts[result.lasts.size() - 1] = 1'b0;
        result.beats.push_back(random.wide());
        result.lasts.push_back(1'b1);
      end
    endfunction

    function WorkRequest inline_only(int global_queue, int inline_length);
      WorkRequest result;
      int none [4];
      none = '{0, 0, 0, 0};
      result = request(global_queue, inline_length, 0, none);
      finish(result);
      return result;
    endfunction

    function WorkRequest gathered(int global_queue, int inline_length, int gather_count, int lengths [4]);
      WorkRequest result;
      result = request(global_queue, inline_length, gather_count, lengths);
      finish(result);
      return result;
    endfunction

    // Split a byte count into entries of at least one byte
    function void split(int total, int count, output int lengths [4]);
      int cuts [$];
      int previous;
      int cut;
      bit taken;
      lengths = '{0, 0, 0, 0};
      if (count > total) begin
        count = total;
      end
      while (cuts.size() < count - 1) begin
        cut = random.range(1, total - 1);
        taken = 0;
        foreach (cuts[i]) begin
          taken |= cuts[i] == cut;
        end
        if (!taken) begin
          cuts.push_back(cut);
        end
      end
      cuts.sort();
      previous = 0;
      for (int i = 0; i < count - 1; i++) begin
        lengths[i] = cuts[i] - previous;
        previous = cuts[i];
      end
      lengths[count-1] = total - previous;
    endfunction

    // One WR of the sustained workload: half inline-only, half gathered
    function WorkRequest workload(int slice);
      int global_queue;
      int total;
      int inline_length;
      int count;
      int lengths [4];
      global_queue = slice < 0 ? random.below(QUEUES) : slice * QUEUES_PER_SLICE + random.below(QUEUES_PER_SLICE);
      if (random.chance(50)) begin
        return inline_only(global_queue, 32 * random.range(2, 8));
      end
      total = 32 * random.range(16, 128);
      inline_length = random.range(0, 64);
      count = random.range(1, 4);
      split(total - inline_length, count, lengths);
      return gathered(global_queue, inline_length, count, lengths);
    endfunction

    // Gathered WR of a total length split at random
    function WorkRequest gathered_total(int global_queue, int inline_length, int total);
      int count;
      int lengths [4];
      count = random.range(1, 4);
      split(total - inline_length, count, lengths);
      return gathered(global_queue, inline_length, count, lengths);
    endfunction

    // Malformed WR of one kind
    function WorkRequest malformed(int kind, int global_queue);
      WorkRequest result;
      int lengths [4];
      lengths = '{64, 64, 64, 64};
      case (kind)
        0: begin
          result = request(global_queue, 64, 0, lengths);
          result.queue = QUEUES_PER_SLICE + random.below(64 - QUEUES_PER_SLICE);
        end
        1: result = request(global_queue, random.range(MAX_INLINE_BYTES + 1, 511), 0, lengths);
        2: result = request(global_queue, 32, random.range(MAX_GATHER + 1, 7), lengths);
        3: begin
          lengths = '{100, 0, 50, 0};
          result = request(global_queue, 0, 3, lengths);
        end
        4: begin
          lengths[0] = random.range(MAX_PACKET_BYTES + 1, 65535);
          result = request(global_queue, 0, 1, lengths);
        end
        5: result = request(global_queue, 0, 0, lengths);
        6: begin
          lengths = '{2000, 1900, 0, 0};
          result = request(global_queue, 200, 2, lengths);
        end
        7: begin
          result = request(global_queue, 64, 0, lengths);
          result.tlast_beat = 0;
        end
        8: begin
          lengths = '{100, 0, 0, 0};
          result = request(global_queue, 40, 1, lengths);
          result.tlast_beat = 1;
        end
        9: begin
          result = request(global_queue, MAX_INLINE_BYTES, 0, lengths);
          result.tlast_beat = random.range(1, 7);
        end
        10: begin
          result = request(global_queue, 64, 0, lengths);
          result.extra_beats = random.range(1, 3);
        end
        default: begin
          lengths = '{300, 500, 0, 0};
          result = request(global_queue, 0, 2, lengths);
          result.extra_beats = 2;
        end
      endcase
      finish(result);
      return result;
    endfunction
  endclass

endpackage
