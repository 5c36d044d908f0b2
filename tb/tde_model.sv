// Reference model of the transmit data engine
package tde_model;
  import tde_pkg::*;

  localparam int QUEUES = SLICES * QUEUES_PER_SLICE;
  localparam logic [15:0] VERSION = 16'h7DE1;
  localparam int SEQUENCES = 511;
  localparam logic [8:0] MALFORMED_SEQUENCE = 9'h1FF;
  localparam int KEYS = 1 << 18;

  typedef class WorkRequest;

  // Pseudo-random numbers
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      logic [31:0] bits;
      value = next();
      bits = value[51:20];
      if (limit <= 1) begin
        return 0;
      end
      return int'(bits % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) begin
        value[64*i +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // Host memory, a fixed function of the byte address
  function automatic logic [7:0] host_byte(logic [47:0] address);
    logic [63:0] mixed;
    mixed = {16'h0, address} * 64'h9E3779B97F4A7C15;
    return mixed[63:56] ^ mixed[45:38];
  endfunction

  // Entries are told apart by address bits 41 to 24
  function automatic int entry_key(logic [47:0] address);
    return int'(address[41:24]);
  endfunction

  // One gather entry and the reads that cover it
  class GatherEntry;
    logic [47:0] address;
    int length;
    int index;
    int first_row;
    int issued;
    WorkRequest owner;

    // Length of the next read: up to the entry's end or the slot's end
    function int next_read_length();
      int row;
      int room;
      int left;
      row = first_row + issued / 32;
      room = 32 * (ROWS_PER_SLOT - row % ROWS_PER_SLOT);
      left = length - issued;
      return left < room ? left : room;
    endfunction
  endclass

  // One work request, its beats and its expected packet
  class WorkRequest;
    int slice;
    int queue;
    int inline_length;
    int gather_count;
    logic [15:0] user;
    logic [47:0] address [MAX_GATHER];
    int length [MAX_GATHER];
    logic [7:0] inline_data [512];
    int tlast_beat;
    int extra_beats;
    int pause_after;
    int global_queue;
    int serial;

    logic [255:0] beats [$];
    bit lasts [$];
    logic [7:0] packet [$];
    GatherEntry entries [$];
    bit malformed;
    bit failed;
    int open_reads;
    longint accepted_cycle;
    longint first_valid_cycle;

    function new();
      slice = 0;
      queue = 0;
      inline_length = 0;
      gather_count = 0;
      user = 0;
      tlast_beat = -1;
      extra_beats = 0;
      pause_after = 0;
      global_queue = 0;
      serial = 0;
      malformed = 0;
      failed = 0;
      open_reads = 0;
      accepted_cycle = -1;
      first_valid_cycle = -1;
      for (int i = 0; i < MAX_GATHER; i++) begin
        address[i] = 0;
        length[i] = 0;
      end
    endfunction

    function int header_beats();
      return 1 + (gather_count != 0 ? 1 : 0) + (inline_length + 31) / 32;
    endfunction

    function int packet_length();
      int total;
      total = inline_length;
      for (int i = 0; i < gather_count && i < MAX_GATHER; i++) begin
        total += length[i];
      end
      return total;
    endfunction

    function bit reads_started();
      foreach (entries[i]) begin
        if (entries[i].issued > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Staging slots that the WR reserves
    function int staging_slots();
      int rows;
      rows = 0;
      for (int i = 0; i < gather_count && i < MAX_GATHER; i++) begin
        rows += (length[i] + 31) / 32;
      end
      return (rows + ROWS_PER_SLOT - 1) / ROWS_PER_SLOT;
    endfunction

    // Apply the malformed rules of the interface
    function void decide();
      int total;
      malformed = 0;
      if (queue >= QUEUES_PER_SLICE || inline_length > MAX_INLINE_BYTES || gather_count > MAX_GATHER) begin
        malformed = 1;
      end
      for (int i = 0; i < gather_count && i < MAX_GATHER; i++) begin
        if (length[i] == 0 || length[i] > MAX_PACKET_BYTES) begin
          malformed = 1;
        end
      end
      total = packet_length();
      if (total == 0 || total > MAX_PACKET_BYTES) begin
        malformed = 1;
      end
      if (tlast_beat >= 0 || extra_beats > 0) begin
        malformed = 1;
      end
    endfunction

    // Build the beats, with noise in every ignored bit
    function void build(Random random);
      logic [255:0] beat;
      int count;
      int inline_beats;
      beats.delete();
      lasts.delete();

      // Form the header
      beat = random.wide();
      beat[1:0] = 2'(slice);
      beat[7:2] = 6'(queue);
      beat[16:8] = 9'(inline_length);
      beat[19:17] = 3'(gather_count);
      beat[35:20] = user;
      beats.push_back(beat);

      // Form the gather beat
      if (gather_count != 0) begin
        beat = random.wide();
        for (int i = 0; i < gather_count && i < MAX_GATHER; i++) begin
          beat[64*i +: 64] = {16'(length[i]), address[i]};
        end
        beats.push_back(beat);
      end

      // Form the inline beats
      inline_beats = (inline_length + 31) / 32;
      for (int b = 0; b < inline_beats; b++) begin
        beat = random.wide();
        for (int k = 0; k < 32; k++) begin
          if (32 * b + k < inline_length) begin
            beat[8*k +: 8] = inline_data[32*b+k];
          end
        end
        beats.push_back(beat);
      end

      // Place tlast
      count = beats.size();
      if (tlast_beat >= 0 && tlast_beat < count - 1) begin
        while (beats.size() > tlast_beat + 1) begin
          void'(beats.pop_back());
        end
      end
      for (int b = 0; b < extra_beats; b++) begin
        beats.push_back(random.wide());
      end
      for (int b = 0; b < beats.size(); b++) begin
        lasts.push_back(b == beats.size() - 1 && (tlast_beat >= 0 || extra_beats > 0 || b == count - 1));
      end
    endfunction

    // Expected packet and staging layout
    function void expect_packet();
      int row;
      GatherEntry entry;
      packet.delete();
      entries.delete();
      if (malformed) begin
        return;
      end
      for (int j = 0; j < inline_length; j++) begin
        packet.push_back(inline_data[j]);
      end
      row = 0;
      for (int i = 0; i < gather_count; i++) begin
        entry = new();
        entry.address = address[i];
        entry.length = length[i];
        entry.index = i;
        entry.first_row = row;
        entry.issued = 0;
        entry.owner = this;
        entries.push_back(entry);
        row += (length[i] + 31) / 32;
        for (int j = 0; j < length[i]; j++) begin
          packet.push_back(host_byte(address[i] + 48'(j)));
        end
      end
    endfunction

    function string describe();
      return $sformatf("slice %0d queue %0d serial %0d (inline %0d, %0d entries, %0d bytes)",
                       slice, queue, serial, inline_length, gather_count, packet_length());
    endfunction
  endclass

  // Packets expected on egress, in order within each queue
  class Scoreboard;
    WorkRequest waiting [QUEUES][$];

    function void add(WorkRequest request);
      waiting[request.global_queue].push_back(request);
    endfunction

    function void clear();
      for (int q = 0; q < QUEUES; q++) begin
        waiting[q].delete();
      end
    endfunction

    // Take the WR that a packet with this user field must belong to
    function WorkRequest match(logic [15:0] user, output string problem);
      int queue;
      queue = int'(user[6:0]);
      problem = "";
      while (waiting[queue].size() > 0 && waiting[queue][0].failed) begin
        if (waiting[queue][0].user == user) begin
          problem = $sformatf("packet sent for %s, whose read failed", waiting[queue][0].describe());
          return null;
        end
        void'(waiting[queue].pop_front());
      end
      if (waiting[queue].size() == 0) begin
        problem = $sformatf("packet with user %h, but queue %0d has no WR waiting", user, queue);
        return null;
      end
      if (waiting[queue][0].user != user) begin
        problem = $sformatf("packet with user %h (serial %0d) out of order: queue %0d waits for serial %0d",
                            user, user[15:7], queue, waiting[queue][0].serial);
        return null;
      end
      return waiting[queue].pop_front();
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        foreach (waiting[q][i]) begin
          if (!waiting[q][i].failed) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function int outstanding_in_slice(int slice);
      int count;
      count = 0;
      for (int q = slice * QUEUES_PER_SLICE; q < (slice + 1) * QUEUES_PER_SLICE; q++) begin
        foreach (waiting[q][i]) begin
          if (!waiting[q][i].failed) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function string list_outstanding(int most);
      string text;
      int count;
      text = "";
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        foreach (waiting[q][i]) begin
          if (!waiting[q][i].failed && count < most) begin
            text = {text, count > 0 ? "; " : "", waiting[q][i].describe(), $sformatf(" accepted at %0d", waiting[q][i].accepted_cycle)};
            count++;
          end
        end
      end
      return text;
    endfunction
  endclass

  // Gather entries that reads may cover
  class ReadTracker;
    GatherEntry entries [int];

    function void add(WorkRequest request);
      foreach (request.entries[i]) begin
        entries[entry_key(request.entries[i].address)] = request.entries[i];
      end
    endfunction

    function void remove(WorkRequest request);
      foreach (request.entries[i]) begin
        entries.delete(entry_key(request.entries[i].address));
      end
    endfunction

    function void clear();
      entries.delete();
    endfunction

    // Check one read request against its entry and count it
    function GatherEntry claim(logic [63:0] address, int length, output string problem);
      GatherEntry entry;
      int key;
      problem = "";
      if (address[63:48] != 0) begin
        problem = $sformatf("read address %h has bits 63 to 48 set", address);
        return null;
      end
      if (length < 1 || length > MAX_READ_BYTES) begin
        problem = $sformatf("read length %0d at %h is outside 1 to 256", length, address);
        return null;
      end
      key = entry_key(address[47:0]);
      if (!entries.exists(key)) begin
        problem = $sformatf("read of %0d bytes at %h belongs to no accepted, well-formed WR", length, address);
        return null;
      end
      entry = entries[key];
      if (entry.issued >= entry.length) begin
        problem = $sformatf("read at %h past the end of entry %0d of %s", address, entry.index, entry.owner.describe());
        return null;
      end
      if (address[47:0] != entry.address + 48'(entry.issued)) begin
        problem = $sformatf("read at %h, expected %h (entry %0d of %s, %0d bytes read)", address,
                            entry.address + 48'(entry.issued), entry.index, entry.owner.describe(), entry.issued);
        return null;
      end
      if (length != entry.next_read_length()) begin
        problem = $sformatf("read of %0d bytes at %h, expected %0d (entry %0d of %s, logical row %0d)", length, address,
                            entry.next_read_length(), entry.index, entry.owner.describe(), entry.first_row + entry.issued / 32);
        return null;
      end
      entry.issued += length;
      return entry;
    endfunction
  endclass

  // One host read and its completion beats
  class HostRead;
    int tag;
    logic [47:0] address;
    int length;
    int beats;
    int next_beat;
    longint due;
    bit error;
    int error_beat;
    bit stale;
    bit withheld;
    bit kept_for_last;
    GatherEntry entry;
  endclass

  // A completion beat that belongs to no read
  class StrayBeat;
    int tag;
    int beat;
    HostRead target;
  endclass

  // Configuration registers
  class Registers;
    logic [3:0] slice_weight [SLICES];
    logic [7:0] quantum [SLICES][QUEUES_PER_SLICE];
    logic [6:0] staging_limit [SLICES][QUEUES_PER_SLICE];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        slice_weight[s] = 4'(DEFAULT_SLICE_WEIGHT);
        for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
          quantum[s][q] = 8'(DEFAULT_QUANTUM_BEATS);
          staging_limit[s][q] = 7'(DEFAULT_STAGING_LIMIT);
        end
      end
    endfunction

    function bit exists(int node, int address);
      if (node == 0) begin
        return address <= 'h001 || (address >= 'h004 && address <= 'h007) || (address >= 'h010 && address <= 'h012);
      end
      return address < QUEUES_PER_SLICE || (address >= 'h040 && address < 'h040 + QUEUES_PER_SLICE)
             || (address >= 'h080 && address <= 'h082);
    endfunction

    function bit is_config(int node, int address);
      if (node == 0) begin
        return address >= 'h004 && address <= 'h007;
      end
      return address < QUEUES_PER_SLICE || (address >= 'h040 && address < 'h040 + QUEUES_PER_SLICE);
    endfunction

    function bit is_counter(int node, int address);
      if (node == 0) begin
        return address >= 'h010 && address <= 'h012;
      end
      return address == 'h080 || address == 'h081;
    endfunction

    function logic [15:0] config_value(int node, int address);
      if (node == 0) begin
        return 16'(slice_weight[address - 'h004]);
      end
      if (address < 'h040) begin
        return 16'(quantum[node-1][address]);
      end
      return 16'(staging_limit[node-1][address - 'h040]);
    endfunction

    function void write(int node, int address, logic [15:0] data);
      if (!is_config(node, address)) begin
        return;
      end
      if (node == 0) begin
        slice_weight[address - 'h004] = data[3:0];
      end else if (address < 'h040) begin
        quantum[node-1][address] = data[7:0];
      end else begin
        staging_limit[node-1][address - 'h040] = data[6:0];
      end
    endfunction

    function int limit(int slice, int queue);
      return staging_limit[slice][queue] == 0 ? 1 : int'(staging_limit[slice][queue]);
    endfunction

    function int weight(int slice);
      return slice_weight[slice] == 0 ? 1 : int'(slice_weight[slice]);
    endfunction
  endclass

  // Event counters, as seen from the ports
  class Counters;
    int wr_malformed;
    int cpl_dropped;
    int packets_out;
    int packets_sent [SLICES];
    int wr_dropped [SLICES];

    function new();
      reset();
    endfunction

    function void reset();
      wr_malformed = 0;
      cpl_dropped = 0;
      packets_out = 0;
      for (int s = 0; s < SLICES; s++) begin
        packets_sent[s] = 0;
        wr_dropped[s] = 0;
      end
    endfunction

    function logic [15:0] value(int node, int address);
      int count;
      count = 0;
      if (node == 0) begin
        case (address)
          'h010: count = wr_malformed;
          'h011: count = cpl_dropped;
          'h012: count = packets_out;
          default: count = 0;
        endcase
      end else begin
        count = address == 'h080 ? packets_sent[node-1] : wr_dropped[node-1];
      end
      return count > 'hFFFF ? 16'hFFFF : 16'(count);
    endfunction

    function void set(int node, int address, int count);
      if (node == 0) begin
        case (address)
          'h010: wr_malformed = count;
          'h011: cpl_dropped = count;
          'h012: packets_out = count;
          default: ;
        endcase
      end else if (address == 'h080) begin
        packets_sent[node-1] = count;
      end else if (address == 'h081) begin
        wr_dropped[node-1] = count;
      end
    endfunction
  endclass

endpackage
