`timescale 1ns/1ps

package wqs_model_pkg;

  localparam int FUNCTIONS = 128;
  localparam int QUEUE_PAIRS = 1024;
  localparam int EXCHANGE_IDS = 4096;
  localparam int TRACKER_RECORDS = 192;
  localparam int SWEEP_CYCLES = 2048;
  localparam int SWEEP_SLACK = 12;

  // error register bits
  localparam int ERROR_READ = 0;
  localparam int ERROR_WRITE = 1;
  localparam int ERROR_STALE = 2;
  localparam int ERROR_BAD_XID = 3;
  localparam int ERROR_CQ_DROP = 4;

  // register addresses
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CONFIG = 16'h004;
  localparam bit [15:0] REG_STATUS = 16'h008;
  localparam bit [15:0] REG_CONTROL = 16'h00C;
  localparam bit [15:0] REG_ERROR = 16'h010;
  localparam bit [15:0] REG_STALE_COUNT = 16'h014;
  localparam bit [15:0] REG_BAD_XID_COUNT = 16'h018;
  localparam bit [15:0] REG_CQ_DROP_COUNT = 16'h01C;
  localparam bit [15:0] REG_ROUND = 16'h020;
  localparam bit [15:0] REG_BIST_PASS = 16'h024;
  localparam bit [15:0] REG_BIST_FAIL = 16'h028;
  localparam bit [15:0] REG_CTX_SELECT = 16'h030;
  localparam bit [15:0] REG_CTX_COMMAND = 16'h034;
  localparam bit [15:0] REG_CTX_DATA = 16'h040;

  localparam bit [31:0] ID_VALUE = 32'h0057_5153;

  // context targets
  localparam int TARGET_SQ = 0;
  localparam int TARGET_CQ = 1;
  localparam int TARGET_FUNCTION_A = 2;
  localparam int TARGET_FUNCTION_B = 3;
  localparam int TARGET_MODERATION = 4;

  // ring regions in host memory, one window a queue pair
  localparam bit [63:0] SQ_REGION = 64'hA500_0000_0000_0000;
  localparam bit [63:0] CQ_REGION = 64'h5A00_0000_0000_0000;

  function automatic bit [63:0] sq_base_of(int q);
    return SQ_REGION | (64'(q) << 22) | (64'((q * 37) % 61) << 12) | (64'(q % 5) << 6);
  endfunction

  function automatic bit [63:0] cq_base_of(int q);
    return CQ_REGION | (64'(q) << 20) | (64'((q * 11) % 13) << 12) | (64'(q % 3) << 4);
  endfunction

  function automatic int vector_of(int q);
    return (q * 7 + 3) % 2048;
  endfunction

  // timer interrupt window, in clk cycles from the write response to the handshake on irq_
  function automatic longint timer_earliest(int threshold);
    return longint'(threshold) * 256;
  endfunction

  function automatic longint timer_latest(int threshold);
    return longint'(threshold) * 256 + (threshold >= 128 ? 8192 : 7680);
  endfunction

  function automatic int charge_of(bit [31:0] length);
    longint units;
    units = (longint'(length) + 63) / 64;
    if (units < 1) units = 1;
    if (units > (1 << 22)) units = 1 << 22;
    return int'(units);
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class entry_record;
    int q;
    int slot;
    bit [511:0] data;
    bit read_error;
    bit complete;
    bit discarded;
    longint fetch_cycle;
  endclass

  class submission_queue;
    int index;
    bit [63:0] base;
    int size_log2;
    bit enable;
    bit error;
    int tail;
    int fetch_head;
    int credit;
    bit [511:0] slot_data[int];
    bit slot_written[int];
    entry_record fetched[$];
    longint host_produced;
    longint retired;
    longint error_cycle;

    function new(int q);
      index = q;
      base = sq_base_of(q);
      size_log2 = 4;
    endfunction

    function int size();
      return 1 << size_log2;
    endfunction

    function int mask();
      return size() - 1;
    endfunction

    function int undelivered();
      int count;
      count = 0;
      foreach (fetched[i])
        if (!fetched[i].discarded) count++;
      return count;
    endfunction

    function int unfetched();
      return (tail - fetch_head) & mask();
    endfunction

    function bit [127:0] context_word();
      bit [127:0] word;
      word = '0;
      word[63:0] = base;
      word[79:64] = 16'(fetch_head);
      word[95:80] = 16'(tail);
      word[100:96] = 5'(size_log2);
      word[101] = enable;
      word[102] = error;
      word[119:103] = 17'(credit);
      return word;
    endfunction
  endclass

  class completion_queue;
    int index;
    bit [63:0] base;
    int size_log2;
    bit enable;
    bit error;
    bit phase;
    int tail;
    int head;
    int vector;
    bit irq_enable;
    int count_threshold;
    int timer_threshold;
    int pending_count;
    int irq_expected;
    // slot -> phase and data, claimed and not yet posted
    bit claimed[int];
    bit [127:0] claimed_data[int];
    longint last_write_cycle;
    longint last_irq_cycle;
    longint oldest_unreported;
    longint ready_low_at_oldest;
    // slot -> phase, posted and acknowledged
    bit visible[int];
    int host_head;
    bit host_phase;
    int host_consumed_unrung;
    longint host_last_ring;
    longint posts;
    longint drops;
    int writes_open;

    function new(int q);
      index = q;
      base = cq_base_of(q);
      size_log2 = 4;
      vector = vector_of(q);
      oldest_unreported = -1;
      last_write_cycle = -1000000;
      last_irq_cycle = -1000000;
    endfunction

    function int size();
      return 1 << size_log2;
    endfunction

    function int mask();
      return size() - 1;
    endfunction

    function bit timed();
      return timer_threshold != 0;
    endfunction

    function bit full();
      return ((tail + 1) & mask()) == head;
    endfunction

    function bit [127:0] context_word();
      bit [127:0] word;
      word = '0;
      word[63:0] = base;
      word[79:64] = 16'(tail);
      word[95:80] = 16'(head);
      word[100:96] = 5'(size_log2);
      word[101] = enable;
      word[102] = phase;
      word[103] = error;
      word[114:104] = 11'(vector);
      word[115] = irq_enable;
      return word;
    endfunction

    function bit [31:0] moderation_word();
      bit [31:0] word;
      word = '0;
      word[7:0] = 8'(count_threshold);
      word[15:8] = 8'(timer_threshold);
      return word;
    endfunction
  endclass

  class function_state;
    int index;
    int quota;
    int quota_limit;
    int weight_log2;
    int outstanding;
    longint units_delivered;
    longint fetches;

    function new(int f);
      index = f;
      quota = 0;
      quota_limit = 0;
      weight_log2 = 0;
    endfunction
  endclass

  class post_record;
    int q;
    int slot;
    bit phase;
  endclass

  class wqs_model;
    submission_queue sq[QUEUE_PAIRS];
    completion_queue cq[QUEUE_PAIRS];
    function_state fs[FUNCTIONS];
    entry_record reads[int];
    entry_record exchanges[int];
    entry_record delivery_order[$];
    int race_window;
    int disable_window;
    int timer_slack;
    longint irq_ready_low_cycles;
    int vector_owner[int];
    int stale_count;
    int bad_xid_count;
    int cq_drop_count;
    bit [4:0] error_bits;
    bit grants_allowed;
    longint cycle;
    int reads_in_flight_peak;
    longint deliveries;
    longint completions;
    longint posts;
    longint interrupts;

    function new();
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        sq[q] = new(q);
        cq[q] = new(q);
        vector_owner[cq[q].vector] = q;
      end
      for (int f = 0; f < FUNCTIONS; f++) fs[f] = new(f);
      race_window = 256;
      disable_window = 32;
      timer_slack = 0;
    endfunction

    // state lost by a core reset, where contexts keep every field but the enables
    function void core_reset();
      reads.delete();
      exchanges.delete();
      delivery_order.delete();
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        sq[q].enable = 0;
        sq[q].fetched.delete();
        cq[q].enable = 0;
        cq[q].claimed.delete();
        cq[q].claimed_data.delete();
        cq[q].pending_count = 0;
        cq[q].irq_expected = 0;
        cq[q].oldest_unreported = -1;
        cq[q].writes_open = 0;
      end
      for (int f = 0; f < FUNCTIONS; f++) fs[f].outstanding = 0;
      stale_count = 0;
      bad_xid_count = 0;
      cq_drop_count = 0;
      error_bits = '0;
      grants_allowed = 0;
    endfunction

    // host rings are abandoned as well, as after a reset with the neighbours
    function void forget_queue(int q);
      sq[q].tail = 0;
      sq[q].fetch_head = 0;
      sq[q].credit = 0;
      sq[q].error = 0;
      sq[q].slot_data.delete();
      sq[q].slot_written.delete();
      sq[q].host_produced = 0;
      sq[q].retired = 0;
      cq[q].tail = 0;
      cq[q].head = 0;
      cq[q].error = 0;
      cq[q].visible.delete();
      cq[q].host_head = 0;
      cq[q].host_phase = 1;
      cq[q].host_consumed_unrung = 0;
    endfunction

    function void configure_sq(int q, int size_log2, int credit, bit enable);
      sq[q].size_log2 = size_log2;
      sq[q].tail = 0;
      sq[q].fetch_head = 0;
      sq[q].credit = credit;
      sq[q].enable = enable;
      sq[q].error = 0;
      sq[q].slot_data.delete();
      sq[q].slot_written.delete();
      sq[q].host_produced = 0;
      sq[q].retired = 0;
    endfunction

    function void configure_cq(int q, int size_log2, bit irq_enable, int count_threshold,
                               int timer_threshold);
      cq[q].size_log2 = size_log2;
      cq[q].tail = 0;
      cq[q].head = 0;
      cq[q].phase = 1;
      cq[q].enable = 1;
      cq[q].error = 0;
      cq[q].irq_enable = irq_enable;
      cq[q].count_threshold = count_threshold;
      cq[q].timer_threshold = timer_threshold;
      cq[q].pending_count = 0;
      cq[q].oldest_unreported = -1;
      cq[q].claimed.delete();
      cq[q].claimed_data.delete();
      cq[q].visible.delete();
      cq[q].host_head = 0;
      cq[q].host_phase = 1;
      cq[q].host_consumed_unrung = 0;
    endfunction

    // a moderation write sets the pending count and timer to the written zeros
    function void configure_moderation(int q, int count_threshold, int timer_threshold);
      cq[q].count_threshold = count_threshold;
      cq[q].timer_threshold = timer_threshold;
      cq[q].pending_count = 0;
      cq[q].oldest_unreported = -1;
    endfunction

    function void configure_function(int f, int quota, int weight_log2);
      fs[f].quota = quota;
      fs[f].quota_limit = quota;
      fs[f].weight_log2 = weight_log2;
    endfunction

    // host writes one entry at its producer index and returns the new tail
    function int host_write_entry(int q, bit [511:0] data);
      int slot;
      slot = int'(sq[q].host_produced % sq[q].size());
      sq[q].slot_data[slot] = data;
      sq[q].slot_written[slot] = 1;
      sq[q].host_produced++;
      return int'(sq[q].host_produced % sq[q].size());
    endfunction

    function int host_free_slots(int q);
      return sq[q].size() - 1 - int'(sq[q].host_produced - sq[q].retired);
    endfunction

    // doorbell link, one call per accepted pair
    function string doorbell(bit [31:0] offset, bit [31:0] value);
      int f;
      int q;
      int count;
      if (offset[31:14] != 0 || offset[2:0] != 0) return "";
      f = offset[12:6];
      q = f * 8 + offset[5:3];
      if (offset[13] == 0) begin
        sq[q].tail = value[15:0] & sq[q].mask();
        return "";
      end
      count = (int'(value[15:0]) - cq[q].head) & cq[q].mask();
      cq[q].head = value[15:0] & cq[q].mask();
      sq[q].credit += count;
      return "";
    endfunction

    function int decode_sq(bit [63:0] address);
      int q;
      q = int'((address >> 22) & 64'h3FF);
      if ((address & 64'hFF00_0000_0000_0000) != SQ_REGION) return -1;
      if (address < sq[q].base) return -1;
      if (address - sq[q].base >= 64'(sq[q].size()) * 64) return -1;
      return q;
    endfunction

    function int decode_cq(bit [63:0] address);
      int q;
      q = int'((address >> 20) & 64'h3FF);
      if ((address & 64'hFF00_0000_0000_0000) != CQ_REGION) return -1;
      if (address < cq[q].base) return -1;
      if (address - cq[q].base >= 64'(cq[q].size()) * 16) return -1;
      return q;
    endfunction

    function string read_address(bit [63:0] address, int id);
      int q;
      int f;
      int slot;
      entry_record record;
      if (reads.exists(id)) return $sformatf("ARID %0d reused while its read is in flight", id);
      if (address[5:0] != 0) return $sformatf("address %h not aligned to an entry", address);
      q = decode_sq(address);
      if (q < 0) return $sformatf("address %h lies in no submission ring", address);
      f = q / 8;
      slot = int'((address - sq[q].base) >> 6);
      if (!grants_allowed) return $sformatf("fetch of queue %0d while grants are stopped", q);
      // a grant that passed its head read before a read error disabled the queue still fetches
      if ((!sq[q].enable || sq[q].error) && !(sq[q].error && cycle - sq[q].error_cycle <= disable_window))
        return $sformatf("fetch of queue %0d, which is disabled (enable %0d, error %0d)", q,
                         sq[q].enable, sq[q].error);
      if (sq[q].unfetched() == 0)
        return $sformatf("fetch of queue %0d slot %0d but head %0d equals tail", q, slot,
                         sq[q].fetch_head);
      if (slot != sq[q].fetch_head)
        return $sformatf("fetch of queue %0d slot %0d, expected head slot %0d (tail %0d)", q, slot,
                         sq[q].fetch_head, sq[q].tail);
      if (sq[q].credit <= 0)
        return $sformatf("fetch of queue %0d slot %0d without completion credit", q, slot);
      if (fs[f].outstanding + 1 > fs[f].quota_limit)
        return $sformatf("fetch for function %0d with %0d exchanges outstanding at quota %0d", f,
                         fs[f].outstanding, fs[f].quota_limit);
      if (!sq[q].slot_written.exists(slot))
        return $sformatf("fetch of queue %0d slot %0d, which the host never wrote", q, slot);
      record = new;
      record.q = q;
      record.slot = slot;
      record.data = sq[q].slot_data[slot];
      record.fetch_cycle = cycle;
      sq[q].fetched.push_back(record);
      delivery_order.push_back(record);
      sq[q].fetch_head = (slot + 1) & sq[q].mask();
      sq[q].credit--;
      fs[f].outstanding++;
      fs[f].fetches++;
      reads[id] = record;
      if (reads.num() > reads_in_flight_peak) reads_in_flight_peak = reads.num();
      if (reads.num() > TRACKER_RECORDS)
        return $sformatf("%0d reads in flight, above the tracker's %0d", reads.num(),
                         TRACKER_RECORDS);
      return "";
    endfunction

    // one R beat, with stale set for a beat that names no read in flight
    function string read_beat(int id, bit [1:0] response, bit last, output bit stale);
      entry_record record;
      int q;
      stale = 0;
      if (!reads.exists(id)) begin
        stale = 1;
        if (stale_count < 16'hFFFF) stale_count++;
        error_bits[ERROR_STALE] = 1;
        return "";
      end
      record = reads[id];
      if (response != 0) record.read_error = 1;
      if (!last) return "";
      reads.delete(id);
      record.complete = 1;
      if (!record.read_error) return "";
      q = record.q;
      record.discarded = 1;
      sq[q].enable = 0;
      sq[q].error = 1;
      sq[q].error_cycle = cycle;
      sq[q].credit++;
      sq[q].retired++;
      fs[q / 8].outstanding--;
      error_bits[ERROR_READ] = 1;
      if (cq[q].irq_enable) cq[q].irq_expected++;
      return "";
    endfunction

    function string deliver(int xid, int f, int queue, bit [511:0] data);
      int q;
      entry_record record;
      q = f * 8 + queue;
      while (sq[q].fetched.size() > 0 && sq[q].fetched[0].discarded) void'(sq[q].fetched.pop_front());
      if (sq[q].fetched.size() == 0)
        return $sformatf("entry delivered for function %0d queue %0d, which has no fetched entry",
                         f, queue);
      record = sq[q].fetched[0];
      if (!record.complete)
        return $sformatf("entry of queue %0d slot %0d delivered before its read data returned", q,
                         record.slot);
      if (data[255:0] != record.data[255:0])
        return $sformatf("queue %0d slot %0d delivered %h... in its first beat, expected %h...", q, record.slot,
                         data[95:0], record.data[95:0]);
      if (data[511:256] != record.data[511:256])
        return $sformatf("queue %0d slot %0d delivered %h... in its second beat, expected %h...", q, record.slot,
                         data[351:256], record.data[351:256]);
      if (exchanges.exists(xid))
        return $sformatf("exchange ID %0d handed out again while queue %0d slot %0d holds it", xid,
                         exchanges[xid].q, exchanges[xid].slot);
      while (delivery_order.size() > 0 && delivery_order[0].discarded) void'(delivery_order.pop_front());
      if (delivery_order.size() > 0 && delivery_order[0] != record)
        return $sformatf("queue %0d slot %0d delivered ahead of queue %0d slot %0d, whose AR came first", q,
                         record.slot, delivery_order[0].q, delivery_order[0].slot);
      if (delivery_order.size() > 0) void'(delivery_order.pop_front());
      void'(sq[q].fetched.pop_front());
      exchanges[xid] = record;
      sq[q].retired++;
      fs[f].units_delivered += charge_of(data[95:64]);
      deliveries++;
      return "";
    endfunction

    function string completion(int xid, bit [127:0] data);
      entry_record record;
      int q;
      completions++;
      if (!exchanges.exists(xid)) begin
        if (bad_xid_count < 16'hFFFF) bad_xid_count++;
        error_bits[ERROR_BAD_XID] = 1;
        return "";
      end
      record = exchanges[xid];
      exchanges.delete(xid);
      q = record.q;
      fs[q / 8].outstanding--;
      if (!cq[q].enable || cq[q].error || cq[q].full()) begin
        if (cq_drop_count < 16'hFFFF) cq_drop_count++;
        error_bits[ERROR_CQ_DROP] = 1;
        cq[q].drops++;
        return "";
      end
      cq[q].claimed[cq[q].tail] = cq[q].phase;
      cq[q].claimed_data[cq[q].tail] = data;
      cq[q].tail = (cq[q].tail + 1) & cq[q].mask();
      if (cq[q].tail == 0) cq[q].phase = !cq[q].phase;
      return "";
    endfunction

    // one AW with its W beat, the entry already taken from its half
    function string post(bit [63:0] address, bit [127:0] data, output post_record record);
      int q;
      int slot;
      bit phase;
      record = null;
      if (address[3:0] != 0) return $sformatf("completion address %h not aligned to 16 bytes", address);
      q = decode_cq(address);
      if (q < 0) return $sformatf("completion written to %h, outside every completion ring", address);
      slot = int'((address - cq[q].base) >> 4);
      if (!cq[q].claimed.exists(slot))
        return $sformatf("completion written to queue %0d slot %0d, which no completion claimed (tail %0d)",
                         q, slot, cq[q].tail);
      phase = cq[q].claimed[slot];
      if (data[127] != phase)
        return $sformatf("completion in queue %0d slot %0d carries phase %0d, expected %0d", q, slot,
                         data[127], phase);
      if (cq[q].claimed_data[slot][126:0] != data[126:0])
        return $sformatf("completion in queue %0d slot %0d holds %h, expected %h", q, slot, data[126:0],
                         cq[q].claimed_data[slot][126:0]);
      cq[q].claimed_data.delete(slot);
      cq[q].claimed.delete(slot);
      cq[q].posts++;
      cq[q].writes_open++;
      posts++;
      record = new;
      record.q = q;
      record.slot = slot;
      record.phase = phase;
      return "";
    endfunction

    function string write_response(post_record record, bit [1:0] response);
      completion_queue queue;
      queue = cq[record.q];
      queue.writes_open--;
      if (response != 0) begin
        queue.error = 1;
        error_bits[ERROR_WRITE] = 1;
        if (queue.irq_enable) queue.irq_expected++;
        return "";
      end
      queue.visible[record.slot] = record.phase;
      queue.last_write_cycle = cycle;
      if (queue.oldest_unreported < 0) begin
        queue.oldest_unreported = cycle;
        queue.ready_low_at_oldest = irq_ready_low_cycles;
      end
      queue.pending_count++;
      if (queue.timed()) return "";
      if (queue.pending_count >= (queue.count_threshold > 1 ? queue.count_threshold : 1)) begin
        if (queue.irq_enable) queue.irq_expected++;
        queue.pending_count = 0;
      end
      return "";
    endfunction

    function string interrupt(int f, int vector);
      int q;
      interrupts++;
      if (!vector_owner.exists(vector)) return $sformatf("interrupt on vector %0d, which no queue uses", vector);
      q = vector_owner[vector];
      if (q / 8 != f)
        return $sformatf("interrupt on vector %0d for function %0d, the vector of function %0d queue %0d",
                         vector, f, q / 8, q % 8);
      if (!cq[q].irq_enable)
        return $sformatf("interrupt for queue %0d, whose interrupts are disabled", q);
      if (cq[q].irq_expected > 0) begin
        cq[q].irq_expected--;
        return "";
      end
      if (!cq[q].timed())
        return $sformatf("interrupt for queue %0d that neither its count nor an error explains", q);
      // with a timer the counts clear inside the block, so any write acknowledged since
      // shortly before the previous interrupt justifies this one
      if (cq[q].last_write_cycle <= cq[q].last_irq_cycle - race_window)
        return $sformatf("interrupt for queue %0d with no completion acknowledged since the previous one", q);
      if (cq[q].oldest_unreported >= 0 && cycle - cq[q].oldest_unreported > timer_limit(q)) begin
        string message;
        message = $sformatf("timer interrupt for queue %0d %0d cycles after a completion, beyond %0d (timer threshold %0d)",
                            q, cycle - cq[q].oldest_unreported, timer_limit(q), cq[q].timer_threshold);
        cq[q].last_irq_cycle = cycle;
        cq[q].oldest_unreported = -1;
        cq[q].pending_count = 0;
        return message;
      end
      cq[q].last_irq_cycle = cycle;
      cq[q].oldest_unreported = -1;
      cq[q].pending_count = 0;
      return "";
    endfunction

    // the latest time moves out by the cycles in which irq_ready is low
    function longint timer_limit(int q);
      return timer_latest(cq[q].timer_threshold) + timer_slack +
             (irq_ready_low_cycles - cq[q].ready_low_at_oldest);
    endfunction

    // every acknowledged completion of a timed queue is followed by an interrupt in time
    function string timer_deadline(int q);
      longint limit;
      if (!cq[q].timed() || cq[q].oldest_unreported < 0) return "";
      limit = timer_limit(q);
      if (cycle - cq[q].oldest_unreported <= limit) return "";
      cq[q].oldest_unreported = -1;
      if (!cq[q].irq_enable) return "";
      return $sformatf("no interrupt for queue %0d within %0d cycles of a completion (timer threshold %0d)", q,
                       limit, cq[q].timer_threshold);
    endfunction

    // host side of the completion ring, taking posted entries in slot order
    function int host_consume(int q);
      int taken;
      completion_queue queue;
      queue = cq[q];
      taken = 0;
      while (queue.visible.exists(queue.host_head) && queue.visible[queue.host_head] == queue.host_phase) begin
        queue.visible.delete(queue.host_head);
        queue.host_head = (queue.host_head + 1) & queue.mask();
        if (queue.host_head == 0) queue.host_phase = !queue.host_phase;
        queue.host_consumed_unrung++;
        taken++;
      end
      return taken;
    endfunction

    function int open_exchanges(int q);
      int count;
      count = 0;
      foreach (exchanges[xid])
        if (exchanges[xid].q == q) count++;
      return count;
    endfunction

    // one queue pair has nothing left in flight
    function bit pair_quiet(int q);
      return sq[q].undelivered() == 0 && cq[q].claimed.num() == 0 && cq[q].writes_open == 0 &&
             cq[q].irq_expected == 0 && open_exchanges(q) == 0;
    endfunction

    function string summary();
      return $sformatf("%0d reads and %0d exchanges open", reads.num(), exchanges.num());
    endfunction

    function bit quiet();
      if (reads.num() != 0 || exchanges.num() != 0) return 0;
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        if (sq[q].undelivered() != 0) return 0;
        if (cq[q].claimed.num() != 0 || cq[q].irq_expected != 0) return 0;
      end
      return 1;
    endfunction

    // everything that was predicted and has not been seen
    function void leftovers(ref string lines[$]);
      for (int q = 0; q < QUEUE_PAIRS; q++) begin
        foreach (sq[q].fetched[i])
          if (!sq[q].fetched[i].discarded)
            lines.push_back($sformatf("queue %0d slot %0d fetched in cycle %0d and never delivered", q,
                                      sq[q].fetched[i].slot, sq[q].fetched[i].fetch_cycle));
        if (sq[q].enable && !sq[q].error && sq[q].unfetched() != 0 && sq[q].credit > 0 &&
            fs[q / 8].quota_limit > fs[q / 8].outstanding && grants_allowed)
          lines.push_back($sformatf("queue %0d has %0d entries that were never fetched (head %0d tail %0d)",
                                    q, sq[q].unfetched(), sq[q].fetch_head, sq[q].tail));
        foreach (cq[q].claimed[slot])
          lines.push_back($sformatf("completion for queue %0d slot %0d never posted", q, slot));
        if (cq[q].irq_expected != 0)
          lines.push_back($sformatf("%0d interrupts for queue %0d (function %0d vector %0d) never sent",
                                    cq[q].irq_expected, q, q / 8, cq[q].vector));
      end
      foreach (reads[id])
        lines.push_back($sformatf("read ARID %0d of queue %0d slot %0d never completed", id, reads[id].q,
                                  reads[id].slot));
      foreach (exchanges[xid])
        lines.push_back($sformatf("exchange ID %0d of queue %0d slot %0d never completed", xid,
                                  exchanges[xid].q, exchanges[xid].slot));
    endfunction
  endclass

endpackage
