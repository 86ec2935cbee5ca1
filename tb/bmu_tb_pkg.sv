// bmu testbench model and scoreboard

`timescale 1ns / 1ps

package bmu_tb_pkg;

  localparam int CELLS = 384;
  localparam int QUEUES = 256;
  localparam int STATIONS = 32;
  localparam int LINKS = 3;

  // A TID that shows no TX activity on its link for QUIET cycles has ended its burst. An event
  // takes up to LAG cycles to reach the TX ports, because the reader runs ahead of the egress
  // staging by up to eight beats.
  localparam longint QUIET = 24;
  localparam longint LAG = 40;

  // Freed cells are counted as free no sooner than FREE_LATENCY cycles after the completion that
  // reports them, then at one cell per two-cycle linker slot.
  localparam longint FREE_LATENCY = 128;

  localparam logic [63:0] ID_VALUE = 64'h0000_424D_5500_0001;

  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_STATUS = 'h0008;
  localparam int ADDR_CONFIG = 'h0010;
  localparam int ADDR_MBIST_CONTROL = 'h0018;
  localparam int ADDR_MBIST_STATUS = 'h0020;
  localparam int ADDR_COUNT_DISCARDS = 'h0028;
  localparam int ADDR_COUNT_BA_IGNORED = 'h0030;
  localparam int ADDR_COUNT_BA_OUTSIDE = 'h0038;
  localparam int ADDR_COUNT_EVENTS = 'h0040;
  localparam int ADDR_STATION_LIMIT = 'h0400;
  localparam int ADDR_STATION_MAP = 'h0800;
  localparam int ADDR_WINDOW_START = 'h1000;

  localparam int REASON_CELLS = 1;
  localparam int REASON_LIMIT = 2;
  localparam int REASON_SN = 3;
  localparam int REASON_FRAMING = 4;
  localparam int REASON_MBIST = 5;

  typedef logic [255:0] beat_t;

  // Sequence number arithmetic
  function automatic int sn_add(int a, int b);
    return (a + b) & 12'hfff;
  endfunction

  function automatic int sn_diff(int a, int b);
    return (a - b) & 12'hfff;
  endfunction

  function automatic bit sn_in(int sn, int first, int last_excl);
    return sn_diff(sn, first) < sn_diff(last_excl, first);
  endfunction

  // MPDU sizes
  function automatic int payload_beats(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int mpdu_cells(int length);
    return (1 + payload_beats(length) + 3) / 4;
  endfunction

  function automatic int tx_beats(int length);
    return 2 + (length + 15) / 16;
  endfunction

  function automatic logic [15:0] last_keep(int length);
    if (length % 16 == 0)
      return 16'hffff;
    return 16'((32'd1 << (length % 16)) - 1);
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 8; i++)
      value[i * 32 +: 32] = $urandom;
    return value;
  endfunction

  // Containers held per link or per queue. Verilator mishandles queue methods called on an
  // element of an unpacked array, so every access goes through a handle in a local variable.
  class event_queue;
    logic [95:0] items[$];
  endclass

  class tx_capture;
    logic [127:0] data[$];
    logic [15:0] keep[$];
    bit last[$];
    bit started;
    longint start_cycle;
  endclass

  class sn_set;
    bit items[int];
  endclass

  // One MPDU as the host sent it
  class mpdu_item;
    int station;
    int tid;
    int queue;
    int sn;
    int length;
    int tag;
    int cells;
    beat_t beats[$];
    bit complete;
    bit released;
    longint released_cycle;
    int sends;
  endclass

  // One packet as offered to the host port
  class host_packet;
    beat_t beats[$];
    bit last[$];
    int gap_before;
    int tag;
    int cells;
    int gaps[int];        // idle cycles before a beat
  endclass

  // Expected completion from the ingress and register path
  class ingress_expect;
    int kind;
    int tag;
    int address;
    int reasons;          // bit per allowed discard reason, kind 1
    int station;
    int tid;
    int sn;
    int type_seen;
    int statuses;         // bit per allowed register status
    bit check_data;
    logic [63:0] data_mask;
    logic [63:0] data_value;
    bit range_check;
    int range_low;
    int range_high;
    int range_lsb;
    int range_width;
    int promised_before;
    string name;
    longint cycle;
    mpdu_item item;
    bit either;           // station-limit discard, or admitted late by a header held in the ingress
    int write_queue;      // WINDOW_START write target
    int write_value;
    bit map_write;
    int map_link;
    int map_station;
    logic [7:0] map_value;
  endclass

  // Expected window completion (kind 2)
  class window_expect;
    int start;
    int count;
    longint cycle;
  endclass

  // Cells on their way back to the free list
  class free_batch;
    int cells;
    longint start;
    bit reported;
    int wait_queue;
    int station;
    int queue;
  endclass

  // Counter increments with their cycles
  class counter_log;
    longint cycles[$];

    function void add(longint cycle);
      cycles.push_back(cycle);
    endfunction

    function int count_before(longint cycle);
      int count = 0;
      foreach (cycles[i])
        if (cycles[i] < cycle)
          count++;
      return count;
    endfunction

    function int total();
      return cycles.size();
    endfunction
  endclass

  // Retry state of a TID before one block-ack or release
  class retry_state;
    longint cycle;
    bit armed;
    int count;
    int alternative;
    int start;
    bit acked[int];
  endclass

  // Window and ownership state of one TID
  class queue_state;
    int queue;
    int expected_sn;
    int window_start;
    int next_sn;          // next new SN to send
    int committed_sn;     // end of the in-flight window as the block sees it
    bit acked[int];
    mpdu_item items[int];
    int owner;            // -1 none, else link
    int retry_count;
    int retry_alternative;    // the count had the claim come after a window move, else -1
    bit retry_armed;
    bit retry_maybe;      // armed or not, depending on when a burst ended
    longint retry_armed_cycle;
    bit release_pending;

    // burst on a link, open while it may still run
    bit burst_open;
    int burst_link;
    bit burst_retry;
    int burst_previous;
    int burst_retry_value;
    int burst_count;
    longint burst_last;
    retry_state snapshots[$];   // bitmaps the running retry burst may have been given
    longint event_cycle;        // latest block-ack or release from the owner
    longint new_cycle;          // latest first transmission of an MPDU
    longint stop_cycle;
    int previous_start;
    window_expect window_expects[$];

    // states before recent block-acks and releases, for a claim made before them
    retry_state priors[$];

    function new(int q);
      queue = q;
      reset();
    endfunction

    function void reset();
      expected_sn = 0;
      window_start = 0;
      next_sn = 0;
      committed_sn = 0;
      acked.delete();
      items.delete();
      owner = -1;
      retry_count = 0;
      retry_alternative = -1;
      retry_armed = 0;
      retry_maybe = 0;
      retry_armed_cycle = 0;
      release_pending = 0;
      burst_open = 0;
      burst_link = -1;
      burst_retry = 0;
      burst_previous = 0;
      burst_retry_value = 0;
      burst_count = 0;
      burst_last = -1000;
      snapshots.delete();
      event_cycle = -1000;
      new_cycle = -1000;
      stop_cycle = -1;
      previous_start = 0;
      window_expects.delete();
      priors.delete();
    endfunction

    function int in_flight();
      return sn_diff(committed_sn, window_start);
    endfunction

    function int held_mpdus();
      return sn_diff(expected_sn, window_start);
    endfunction
  endclass

  // Reference model and scoreboard
  class bmu_model;
    longint now;
    int errors;
    int error_limit;
    bit trace;
    bit mbist_mode;
    bit drop_counts_all;
    int drop_count_mode;  // 0 not seen, 1 in flight, 2 unacknowledged
    string test_name;

    int retry_limit;
    int burst_limit;
    int station_limit[STATIONS];
    logic [7:0] map_now[LINKS][STATIONS];
    logic [7:0] map_old[LINKS][STATIONS];
    longint map_cycle[LINKS][STATIONS];
    bit awake[LINKS][STATIONS];
    longint doze_cycle[LINKS][STATIONS];

    queue_state queues[QUEUES];
    int station_held[STATIONS];
    int held;
    int promised_total;
    ingress_expect limit_open;
    int undecided_cells;
    int limit_admitted_late;
    int released_log[$];
    longint released_log_cycle[$];
    free_batch batches[$];

    ingress_expect ingress_expects[$];
    int discards;
    counter_log ba_ignored;
    counter_log ba_outside;
    counter_log unknown_events;

    // register results for the test sequence
    logic [63:0] reg_data[int];
    int reg_status[int];
    bit reg_done[int];

    // host packet being received
    beat_t rx_beats[$];
    bit rx_active;
    longint rx_header_cycle;
    int rx_type;
    int rx_verdict;
    bit rx_decided;
    mpdu_item rx_item;

    // TX MPDUs in progress per link
    mpdu_item tx_item[LINKS];
    int tx_retry[LINKS];

    // statistics
    int mpdus_admitted;
    longint cells_admitted;  // cells of every MPDU stored since reset: the ingress's commit pointer, unwrapped
    int mpdus_sent;
    int mpdus_retried;
    int mpdus_acked;
    int mpdus_dropped;
    int window_completions;
    int drop_completions;
    int register_responses;

    function new();
      errors = 0;
      error_limit = 10;
      drop_count_mode = 0;
      mpdus_admitted = 0;
      mpdus_sent = 0;
      mpdus_retried = 0;
      mpdus_acked = 0;
      mpdus_dropped = 0;
      window_completions = 0;
      drop_completions = 0;
      register_responses = 0;
      ba_ignored = new();
      ba_outside = new();
      unknown_events = new();
      for (int q = 0; q < QUEUES; q++)
        queues[q] = new(q);
      reset(0);
    endfunction

    // Reset state
    function void reset(bit mbist);
      mbist_mode = mbist;
      retry_limit = 7;
      burst_limit = 64;
      for (int s = 0; s < STATIONS; s++) begin
        station_limit[s] = CELLS;
        station_held[s] = 0;
        for (int l = 0; l < LINKS; l++) begin
          map_now[l][s] = 8'hff;
          map_old[l][s] = 8'hff;
          map_cycle[l][s] = -1000;
          awake[l][s] = 0;
          doze_cycle[l][s] = -1000;
        end
      end
      for (int q = 0; q < QUEUES; q++)
        queues[q].reset();
      held = 0;
      cells_admitted = 0;
      promised_total = 0;
      limit_open = null;
      undecided_cells = 0;
      limit_admitted_late = 0;
      batches.delete();
      ingress_expects.delete();
      discards = 0;
      ba_ignored = new();
      ba_outside = new();
      unknown_events = new();
      rx_active = 0;
      rx_beats.delete();
      for (int l = 0; l < LINKS; l++)
        tx_item[l] = null;
    endfunction

    function void error(string message);
      errors++;
      $display("[%0d] ERROR %s", now, message);
      if (errors >= error_limit) begin
        $display("[%0d] too many errors, stopping", now);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // Free-cell bounds
    function int free_optimistic();
      return CELLS - held;
    endfunction

    function int undrained(int station = -1);
      longint server = -1000;
      int cells = 0;
      foreach (batches[i]) begin
        longint start;
        longint finish;
        free_batch b = batches[i];
        if (!b.reported) begin
          if (station < 0 || b.station == station)
            cells += b.cells;
          continue;
        end
        // owed cells are freed by the end of the retry burst that was running
        if (b.wait_queue >= 0)
          settle(queues[b.wait_queue]);
        start = b.start + FREE_LATENCY;
        if (b.wait_queue >= 0 && now + FREE_LATENCY > start)
          start = now + FREE_LATENCY;
        if (server > start)
          start = server;
        finish = start + 2 * b.cells;
        server = finish;
        if (station >= 0 && b.station != station)
          continue;
        if (now < start)
          cells += b.cells;
        else if (now < finish)
          cells += int'((finish - now + 1) / 2);
      end
      return cells;
    endfunction

    // The linker may still be freeing the queue's acknowledged cells, which holds its retry back (plan,
    // Waking); the batches are served in order at two cycles a cell, as undrained() counts them
    function bit queue_releasing(int q);
      longint server = -1000;
      foreach (batches[i]) begin
        longint start;
        free_batch b = batches[i];
        if (!b.reported || b.wait_queue >= 0) begin
          if (b.queue == q)
            return 1;
          continue;
        end
        start = b.start + FREE_LATENCY;
        if (server > start)
          start = server;
        server = start + 2 * b.cells;
        if (b.queue == q && now < server + LAG)
          return 1;
      end
      return 0;
    endfunction

    function void prune_batches();
      longint server = -1000;
      while (batches.size() > 0) begin
        free_batch b = batches[0];
        longint start;
        if (!b.reported || b.wait_queue >= 0)
          break;
        start = b.start + FREE_LATENCY;
        if (server > start)
          start = server;
        if (start + 2 * b.cells + 4 < now)
          void'(batches.pop_front());
        else
          break;
        server = start + 2 * b.cells;
      end
    endfunction

    function int free_pessimistic();
      prune_batches();
      return CELLS - held - undrained() - undecided_cells;
    endfunction

    function int released_since(longint cycle);
      int count = 0;
      for (int i = released_log.size() - 1; i >= 0; i--) begin
        if (released_log_cycle[i] < cycle)
          break;
        count += released_log[i];
      end
      return count;
    endfunction

    // Release MPDUs from the window start
    function void release_range(queue_state qs, int first, int count, bit owed);
      free_batch b = new();
      b.cells = 0;
      b.reported = 0;
      b.start = now;
      b.wait_queue = owed ? qs.queue : -1;
      b.station = qs.queue / 8;
      b.queue = qs.queue;
      for (int i = 0; i < count; i++) begin
        int sn = sn_add(first, i);
        if (!qs.items.exists(sn)) begin
          error($sformatf("model: queue %0d releases SN %0d, which it does not hold", qs.queue, sn));
          continue;
        end
        if (qs.items[sn].released)
          continue;
        qs.items[sn].released = 1;
        qs.items[sn].released_cycle = now;
        b.cells += qs.items[sn].cells;
        held -= qs.items[sn].cells;
        station_held[qs.queue / 8] -= qs.items[sn].cells;
        qs.acked.delete(sn);
      end
      batches.push_back(b);
      limit_reopen(qs.queue / 8);
      released_log.push_back(b.cells);
      released_log_cycle.push_back(now);
      if (released_log.size() > 4096) begin
        void'(released_log.pop_front());
        void'(released_log_cycle.pop_front());
      end
    endfunction

    // The completion for the oldest unreported batch has been seen
    function void report_batch();
      foreach (batches[i])
        if (!batches[i].reported) begin
          batches[i].reported = 1;
          batches[i].start = now;
          return;
        end
    endfunction

    function void prune_items(queue_state qs);
      int gone[$];
      foreach (qs.items[sn])
        if (qs.items[sn].released && now - qs.items[sn].released_cycle > 8 * LAG)
          gone.push_back(sn);
      foreach (gone[i])
        qs.items.delete(gone[i]);
    endfunction

    // Burst bookkeeping
    function void end_burst(queue_state qs);
      if (!qs.burst_open)
        return;
      qs.burst_open = 0;
      foreach (batches[i]) begin
        free_batch b = batches[i];
        if (b.wait_queue == qs.queue) begin
          b.wait_queue = -1;
          if (b.start < now)
            b.start = now;
        end
      end
      qs.committed_sn = qs.next_sn;
      if (qs.release_pending) begin
        qs.release_pending = 0;
        qs.owner = -1;
        if (qs.window_start != qs.committed_sn)
          arm_retry(qs);
      end else if (qs.window_start == qs.committed_sn) begin
        qs.owner = -1;
      end
    endfunction

    function void settle(queue_state qs);
      if (qs.burst_open && now - qs.burst_last > QUIET && !tx_busy(qs.queue))
        end_burst(qs);
    endfunction

    // An MPDU of the queue is on a TX port
    function bit tx_busy(int q);
      for (int l = 0; l < LINKS; l++) begin
        mpdu_item item = tx_item[l];
        if (item != null)
          if (item.queue == q)
            return 1;
      end
      return 0;
    endfunction

    function void tx_activity(int link);
      if (tx_item[link] != null)
        queues[tx_item[link].queue].burst_last = now;
    endfunction

    function void arm_retry(queue_state qs);
      if (!qs.retry_armed)
        qs.retry_armed_cycle = now;
      qs.retry_armed = 1;
    endfunction

    function int first_unacked(queue_state qs, int from);
      int sn = from;
      while (sn != qs.committed_sn && qs.acked.exists(sn))
        sn = sn_add(sn, 1);
      return sn;
    endfunction

    // A new burst with more whole MPDUs queued than the reader can be ahead is still running
    function bit burst_surely_running(queue_state qs);
      int beats = 0;
      int count = 0;
      int sn = qs.next_sn;
      if (!qs.burst_open || qs.burst_retry)
        return 0;
      if (!awake[qs.burst_link][qs.queue / 8])
        return 0;
      while (sn != qs.expected_sn && count < 8) begin
        if (!qs.items.exists(sn) || !qs.items[sn].complete)
          break;
        beats += 1 + payload_beats(qs.items[sn].length);
        count++;
        sn = sn_add(sn, 1);
      end
      if (qs.burst_count + count + 1 > burst_limit)
        return 0;
      if (sn_diff(qs.next_sn, qs.window_start) + 3 > 64)
        return 0;
      return (count >= 2) && (beats >= 24);
    endfunction

    // Host beats, in acceptance order
    function void host_beat(beat_t data, bit last);
      if (!rx_active) begin
        rx_active = 1;
        rx_beats.delete();
        rx_header_cycle = now;
        rx_type = data[3:0];
        rx_item = null;
        if (rx_type == 1)
          mpdu_header(data);
      end
      rx_beats.push_back(data);
      if (rx_type == 1 && rx_item != null)
        rx_item.beats.push_back(data);

      // A missing tlast on the last payload beat is known at that beat
      if (rx_type == 1 && rx_item != null)
        if (!rx_decided && !last && rx_item.length > 0 && rx_beats.size() == 1 + payload_beats(rx_item.length)) begin
          rx_decided = 1;
          if (rx_verdict == 1) begin
            held -= rx_item.cells;
            station_held[rx_item.station] -= rx_item.cells;
          end
          expect_discard(rx_item, 1 << REASON_FRAMING);
        end
      if (last) begin
        rx_active = 0;
        packet_end();
      end
    endfunction

    function void mpdu_header(beat_t data);
      int station = data[12:8];
      int tid = data[15:13];
      int sn = data[27:16];
      int length = data[43:32];
      int q = station * 8 + tid;
      queue_state qs = queues[q];
      mpdu_item item = new();
      int free_low = free_pessimistic();
      int free_high = free_optimistic();
      bit freeing = 0;
      item.station = station;
      item.tid = tid;
      item.queue = q;
      item.sn = sn;
      item.length = length;
      item.tag = data[63:48];
      item.cells = (length > 0) ? mpdu_cells(length) : 1;
      rx_item = item;
      rx_verdict = 0;
      if (mbist_mode)
        rx_verdict = 1 << REASON_MBIST;
      else if (length == 0)
        rx_verdict = 1 << REASON_FRAMING;
      else if (sn != qs.expected_sn)
        rx_verdict = 1 << REASON_SN;
      else if (item.cells > free_high)
        rx_verdict = 1 << REASON_CELLS;
      else if (item.cells > free_low)
        rx_verdict = (1 << REASON_CELLS) | 1;
      else if (station_held[station] + item.cells > station_limit[station])
        rx_verdict = 1 << REASON_LIMIT;
      else if (station_held[station] + undrained(station) + item.cells > station_limit[station]) begin
        rx_verdict = 1 << REASON_LIMIT;
        freeing = 1;
      end else
        rx_verdict = 1;
      rx_decided = 0;
      if (limit_open != null && limit_open.either && limit_open.station == station)
        error($sformatf("bench: MPDU tag %0d of station %0d sent behind a header whose admission is still open",
                        item.tag, station));
      if (rx_verdict == 1) begin
        // promise the cells at the header, as the ingress does
        promised_total += item.cells;
        held += item.cells;
        station_held[station] += item.cells;
      end else if ((rx_verdict & 1) == 0) begin
        // the ingress decides on the header, so its completion can come before the packet ends
        rx_decided = 1;
        expect_discard(item, rx_verdict);
        if (rx_verdict == 1 << REASON_LIMIT) begin
          limit_open = ingress_expects[$];
          if (freeing)
            limit_either(limit_open);
        end
      end else begin
        error($sformatf("bench: MPDU tag %0d (queue %0d SN %0d, %0d cells) sent with %0d to %0d cells free, admission is timing dependent",
                        item.tag, q, sn, item.cells, free_low, free_high));
      end
    endfunction

    // Station limit against cells being freed. The ingress judges a header again in every cycle it waits
    // in its decision stage, with the cells of its station freed meanwhile no longer counted. A header
    // that fits only once cells still on their way back are freed, or that waits behind a full
    // completion FIFO while they are freed, is either discarded for the limit or admitted late, as
    // the ports then show.
    function void limit_either(ingress_expect e);
      e.either = 1;
      undecided_cells += e.item.cells;
    endfunction

    function void limit_reopen(int station);
      if (limit_open == null || limit_open.either || limit_open.station != station)
        return;
      if (station_held[station] + limit_open.item.cells <= station_limit[station])
        limit_either(limit_open);
    endfunction

    function void admit_late(ingress_expect e);
      mpdu_item item = e.item;
      queue_state qs = queues[item.queue];
      if (e == limit_open)
        limit_open = null;
      undecided_cells -= item.cells;
      if (item.sn != qs.expected_sn)
        error($sformatf("%s: admitted late with the expected SN at %0d", e.name, qs.expected_sn));
      promised_total += item.cells;
      held += item.cells;
      station_held[item.station] += item.cells;
      item.complete = 1;
      qs.items[item.sn] = item;
      qs.expected_sn = sn_add(qs.expected_sn, 1);
      mpdus_admitted++;
      cells_admitted += item.cells;
      limit_admitted_late++;
    endfunction

    function void admit_undecided(int q, int sn);
      foreach (ingress_expects[i]) begin
        ingress_expect e = ingress_expects[i];
        if (e.either && e.item.queue == q && e.item.sn == sn) begin
          ingress_expects.delete(i);
          admit_late(e);
          return;
        end
      end
    endfunction

    function void expect_discard(mpdu_item item, int verdict);
      ingress_expect e = new();
      e.cycle = now;
      e.tag = item.tag;
      e.kind = 1;
      e.reasons = verdict & ~1;
      e.station = item.station;
      e.tid = item.tid;
      e.sn = item.sn;
      e.item = item;
      e.name = $sformatf("discard of tag %0d (queue %0d SN %0d)", item.tag, item.queue, item.sn);
      ingress_expects.push_back(e);
    endfunction

    function void packet_end();
      ingress_expect e = new();
      int kind = rx_type;
      e.cycle = rx_header_cycle;
      e.tag = rx_beats[0][63:48];
      if (kind == 1) begin
        mpdu_item item = rx_item;
        int expected_beats = (item.length > 0) ? 1 + payload_beats(item.length) : -1;
        bit framing_bad = (item.length == 0) || (rx_beats.size() != expected_beats);
        int verdict = rx_verdict;
        if (rx_decided)
          return;
        if (framing_bad) begin
          if (verdict == 1) begin
            held -= item.cells;
            station_held[item.station] -= item.cells;
          end
          verdict = 1 << REASON_FRAMING;
        end
        if (verdict == 1) begin
          queue_state qs = queues[item.queue];
          item.complete = 1;
          qs.items[item.sn] = item;
          qs.expected_sn = sn_add(qs.expected_sn, 1);
          mpdus_admitted++;
          cells_admitted += item.cells;
          return;
        end
        expect_discard(item, verdict);
        return;
      end
      if ((kind == 2 || kind == 3) && rx_beats.size() == 1) begin
        register_packet(rx_beats[0]);
        return;
      end
      if (kind == 2 || kind == 3) begin
        // a register packet longer than one beat is an error packet
        e.kind = -1;
        e.type_seen = kind;
        e.address = rx_beats[0][31:16];
        e.name = $sformatf("long register packet tag %0d", e.tag);
        ingress_expects.push_back(e);
        return;
      end
      e.kind = 6;
      e.type_seen = kind;
      e.name = $sformatf("unknown packet type %0d", kind);
      ingress_expects.push_back(e);
    endfunction

    // Register packets
    function void register_packet(beat_t data);
      ingress_expect e = new();
      int address = data[31:16];
      logic [63:0] value = data[127:64];
      bit write = (data[3:0] == 2);
      e.kind = write ? 4 : 5;
      e.tag = data[63:48];
      e.address = address;
      e.cycle = now;
      e.statuses = 1;
      e.name = $sformatf("%s of 0x%04h tag %0d", write ? "write" : "read", address, e.tag);
      e.write_queue = -1;
      if (write)
        register_write(e, address, value);
      else
        register_read(e, address);
      ingress_expects.push_back(e);
    endfunction

    function void register_write(ingress_expect e, int address, logic [63:0] value);
      if (address == ADDR_CONFIG) begin
        retry_limit = value[3:0];
        burst_limit = value[14:8];
      end else if (address == ADDR_MBIST_CONTROL) begin
        e.statuses = 1;
      end else if (address >= ADDR_STATION_LIMIT && address < ADDR_STATION_LIMIT + 8 * STATIONS && address % 8 == 0) begin
        station_limit[(address - ADDR_STATION_LIMIT) / 8] = value[8:0];
      end else if (address >= ADDR_STATION_MAP && address < ADDR_STATION_MAP + 'h300 && address % 8 == 0
                   && ((address - ADDR_STATION_MAP) % 'h100) < 8 * STATIONS) begin
        e.map_write = 1;
        e.map_link = (address - ADDR_STATION_MAP) / 'h100;
        e.map_station = ((address - ADDR_STATION_MAP) % 'h100) / 8;
        e.map_value = value[7:0];
      end else if (address >= ADDR_WINDOW_START && address < ADDR_WINDOW_START + 8 * QUEUES && address % 8 == 0) begin
        int q = (address - ADDR_WINDOW_START) / 8;
        queue_state qs = queues[q];
        settle(qs);
        if (qs.held_mpdus() != 0 || (rx_active && rx_type == 1)) begin
          e.statuses = 1 << 2;
        end else if (queue_undrained(q)) begin
          e.statuses = (1 << 2) | 1;
          e.write_queue = q;
          e.write_value = value[11:0];
        end else begin
          e.write_queue = q;
          e.write_value = value[11:0];
          apply_window_write(q, value[11:0]);
        end
      end else begin
        e.statuses = 1 << 1;
      end
    endfunction

    function bit queue_undrained(int q);
      queue_state qs = queues[q];
      foreach (qs.items[sn])
        if (qs.items[sn].released && now - qs.items[sn].released_cycle < 4 * LAG + 2 * CELLS)
          return 1;
      return 0;
    endfunction

    function void apply_window_write(int q, int value);
      queue_state qs = queues[q];
      qs.window_start = value;
      qs.expected_sn = value;
      qs.next_sn = value;
      qs.committed_sn = value;
      qs.acked.delete();
      qs.retry_count = 0;
      qs.retry_alternative = -1;
      qs.retry_armed = 0;
      qs.retry_maybe = 0;
    endfunction

    function void register_read(ingress_expect e, int address);
      e.check_data = 0;
      e.range_check = 0;
      if (address == ADDR_ID) begin
        e.check_data = 1;
        e.data_mask = '1;
        e.data_value = ID_VALUE;
      end else if (address == ADDR_STATUS) begin
        e.check_data = 1;
        e.data_mask = mbist_mode ? 64'h2 : 64'h3;
        e.data_value = mbist_mode ? 64'h2 : 64'h1;
        if (!mbist_mode) begin
          e.range_check = 1;
          e.range_lsb = 16;
          e.range_width = 9;
          e.range_low = free_pessimistic();
          e.range_high = free_optimistic();
          e.promised_before = promised_total;
          if (rx_active && rx_type == 1 && rx_item != null)
            e.range_low -= rx_item.cells;
        end
      end else if (address == ADDR_CONFIG) begin
        e.check_data = 1;
        e.data_mask = 64'h7f0f;
        e.data_value = {49'd0, 7'(burst_limit), 4'd0, 4'(retry_limit)};
      end else if (address == ADDR_MBIST_CONTROL) begin
        e.statuses = 3;
      end else if (address == ADDR_MBIST_STATUS) begin
        e.check_data = 0;
      end else if (address == ADDR_COUNT_DISCARDS) begin
        e.check_data = 1;
        e.data_mask = '1;
        e.data_value = discards_before_now();
      end else if (address == ADDR_COUNT_BA_IGNORED || address == ADDR_COUNT_BA_OUTSIDE || address == ADDR_COUNT_EVENTS) begin
        counter_log log = (address == ADDR_COUNT_BA_IGNORED) ? ba_ignored :
                          (address == ADDR_COUNT_BA_OUTSIDE) ? ba_outside : unknown_events;
        e.range_check = 1;
        e.range_lsb = 0;
        e.range_width = 32;
        e.range_low = log.count_before(now - 4 * LAG);
        e.range_high = log.total();
        e.check_data = 1;
        e.data_mask = 64'hffff_ffff_0000_0000;
        e.data_value = 0;
      end else if (address >= ADDR_STATION_LIMIT && address < ADDR_STATION_LIMIT + 8 * STATIONS && address % 8 == 0) begin
        e.check_data = 1;
        e.data_mask = 64'h1ff;
        e.data_value = station_limit[(address - ADDR_STATION_LIMIT) / 8];
      end else if (address >= ADDR_STATION_MAP && address < ADDR_STATION_MAP + 'h300 && address % 8 == 0
                   && ((address - ADDR_STATION_MAP) % 'h100) < 8 * STATIONS) begin
        int l = (address - ADDR_STATION_MAP) / 'h100;
        int s = ((address - ADDR_STATION_MAP) % 'h100) / 8;
        e.check_data = 1;
        e.data_mask = 64'hff;
        e.data_value = map_pending_value(l, s);
      end else if (address >= ADDR_WINDOW_START && address < ADDR_WINDOW_START + 8 * QUEUES && address % 8 == 0) begin
        int q = (address - ADDR_WINDOW_START) / 8;
        queue_state qs = queues[q];
        settle(qs);
        if (queue_quiet(qs)) begin
          e.check_data = 1;
          e.data_mask = 64'h7ff_3fff;
          e.data_value = {37'd0, 7'(qs.in_flight()), 4'(qs.retry_count), 2'd0, 2'(qs.owner + 1), 12'(qs.window_start)};
        end
      end else begin
        e.statuses = 1 << 1;
      end
    endfunction

    // A map write takes effect when its completion is sent, so a read sees the last write before it
    function logic [7:0] map_pending_value(int l, int s);
      for (int i = ingress_expects.size() - 1; i >= 0; i--)
        if (ingress_expects[i].map_write && ingress_expects[i].map_link == l && ingress_expects[i].map_station == s)
          return ingress_expects[i].map_value;
      return map_now[l][s];
    endfunction

    function int discards_before_now();
      int count = discards;
      foreach (ingress_expects[i])
        if (ingress_expects[i].kind == 1)
          count++;
      return count;
    endfunction

    function bit queue_quiet(queue_state qs);
      if (qs.burst_open || now - qs.burst_last < 2 * LAG)
        return 0;
      if (qs.window_expects.size() != 0)
        return 0;
      if (qs.retry_armed || qs.retry_maybe || qs.retry_alternative >= 0)
        return 0;
      return 1;
    endfunction

    // Completions, one message at a time
    function void completion(logic [63:0] beat0, logic [63:0] beat1, int beats);
      int kind = beat0[3:0];
      if (kind == 2 || kind == 3) begin
        if (beats != 1)
          error($sformatf("completion kind %0d has %0d beats", kind, beats));
        window_completion(beat0);
        return;
      end
      ingress_completion(beat0, beat1, beats);
    endfunction

    function void ingress_completion(logic [63:0] beat0, logic [63:0] beat1, int beats);
      ingress_expect e;
      int kind = beat0[3:0];
      if (ingress_expects.size() == 0) begin
        error($sformatf("unexpected completion kind %0d (%016h)", kind, beat0));
        return;
      end
      e = ingress_expects.pop_front();
      while (e.either && !(kind == 1 && beat0[63:48] == 16'(e.tag))) begin
        admit_late(e);
        if (ingress_expects.size() == 0) begin
          error($sformatf("unexpected completion kind %0d (%016h)", kind, beat0));
          return;
        end
        e = ingress_expects.pop_front();
      end
      if (e == limit_open)
        limit_open = null;
      if (e.either)
        undecided_cells -= e.item.cells;
      if (e.kind == -1) begin
        // long register packet: an error completion of any kind but a clean register status
        if (!((kind == 6) || ((kind == 4 || kind == 5) && beat0[7:4] != 0) || kind == 1))
          error($sformatf("%s: answered by %016h, expected an error completion", e.name, beat0));
        if ((kind == 5) != (beats == 2))
          error($sformatf("%s: completion of %0d beats", e.name, beats));
        return;
      end
      if (kind != e.kind) begin
        error($sformatf("%s: completion kind %0d (%016h), expected kind %0d", e.name, kind, beat0, e.kind));
        return;
      end
      case (kind)
        1: begin
          int reason = beat0[7:4];
          if (((e.reasons >> reason) & 1) == 0)
            error($sformatf("%s: discard reason %0d, expected one of mask 0x%0h", e.name, reason, e.reasons));
          if (beat0[12:8] != e.station || beat0[15:13] != e.tid || beat0[27:16] != e.sn || beat0[63:48] != e.tag)
            error($sformatf("%s: completion %016h has wrong station, TID, SN or tag", e.name, beat0));
          if (beats != 1)
            error($sformatf("%s: completion of %0d beats", e.name, beats));
          discards++;
        end
        4, 5: begin
          int status = beat0[7:4];
          register_responses++;
          if (beat0[31:16] != e.address || beat0[63:48] != 16'(e.tag))
            error($sformatf("%s: completion %016h has wrong address or tag", e.name, beat0));
          if (((e.statuses >> status) & 1) == 0)
            error($sformatf("%s: status %0d, expected one of mask 0x%0h", e.name, status, e.statuses));
          if ((kind == 5) != (beats == 2))
            error($sformatf("%s: completion of %0d beats", e.name, beats));
          if (kind == 4)
            write_done(e, status);
          if (kind == 5 && status == 0)
            read_done(e, beat1);
          reg_status[e.tag] = status;
          reg_data[e.tag] = (kind == 5) ? beat1 : '0;
          reg_done[e.tag] = 1;
        end
        6: begin
          if (beat0[11:8] != e.type_seen)
            error($sformatf("%s: completion %016h reports type %0d", e.name, beat0, beat0[11:8]));
          if (beats != 1)
            error($sformatf("%s: completion of %0d beats", e.name, beats));
        end
        default: error($sformatf("completion of unknown kind %0d", kind));
      endcase
    endfunction

    function void write_done(ingress_expect e, int status);
      if (e.map_write) begin
        map_old[e.map_link][e.map_station] = map_now[e.map_link][e.map_station];
        map_now[e.map_link][e.map_station] = e.map_value;
        map_cycle[e.map_link][e.map_station] = now;
      end
      if (e.write_queue >= 0 && status == 0 && ((e.statuses >> 2) & 1) == 1)
        apply_window_write(e.write_queue, e.write_value);
    endfunction

    function void read_done(ingress_expect e, logic [63:0] data);
      if (e.check_data && ((data & e.data_mask) != (e.data_value & e.data_mask)))
        error($sformatf("%s: read 0x%016h, expected 0x%016h under mask 0x%016h", e.name, data, e.data_value, e.data_mask));
      if (e.range_check) begin
        longint field = (data >> e.range_lsb) & ((64'd1 << e.range_width) - 1);
        int high = e.range_high;
        int low = e.range_low;

        // the free count may be sampled after the headers that follow the read
        if (e.address == ADDR_STATUS) begin
          high = e.range_high + released_since(e.cycle);
          low = e.range_low - (promised_total - e.promised_before);
        end
        if (field < low || field > high)
          error($sformatf("%s: field %0d outside %0d to %0d", e.name, field, low, high));
      end
    endfunction

    // Window completions
    function void window_completion(logic [63:0] beat0);
      int kind = beat0[3:0];
      int station = beat0[12:8];
      int tid = beat0[15:13];
      int q = station * 8 + tid;
      int start = beat0[27:16];
      int count = beat0[38:32];
      queue_state qs = queues[q];
      report_batch_for(kind);
      if (kind == 2) begin
        window_expect w;
        window_completions++;
        if (qs.window_expects.size() == 0) begin
          error($sformatf("unexpected window completion %016h for queue %0d (window start %0d)", beat0, q, qs.window_start));
          return;
        end
        w = qs.window_expects.pop_front();
        if (w.start != start || w.count != count)
          error($sformatf("window completion for queue %0d: start %0d count %0d, expected start %0d count %0d (block-ack at %0d)",
                          q, start, count, w.start, w.count, w.cycle));
        held_events(w.cycle);
        return;
      end
      drop_completion(qs, start, count, beat0);
    endfunction

    // An advancing block-ack waits for a free completion and release entry, and the events behind it in
    // its receiver wait too, so every event since its acceptance may have taken effect only now.
    function void held_events(longint accepted);
      for (int q = 0; q < QUEUES; q++) begin
        queue_state qs = queues[q];
        if (qs.event_cycle < accepted)
          continue;
        qs.event_cycle = now;
        if (qs.retry_armed && qs.retry_armed_cycle >= accepted)
          qs.retry_armed_cycle = now;
        if (qs.new_cycle >= accepted)
          qs.retry_maybe = 1;
        foreach (qs.priors[i])
          if (qs.priors[i].cycle >= accepted)
            qs.priors[i].cycle = now;
        foreach (qs.items[sn])
          if (qs.items[sn].released && qs.items[sn].released_cycle >= accepted)
            qs.items[sn].released_cycle = now;
      end
    endfunction

    function void report_batch_for(int kind);
      if (kind == 2)
        report_batch();
    endfunction

    function void drop_completion(queue_state qs, int start, int count, logic [63:0] beat0);
      int unacked;
      int in_flight;
      int last;
      bit later_burst = 0;
      retry_state basis = new();
      settle(qs);
      drop_completions++;
      if (qs.burst_open && qs.burst_retry)
        end_burst(qs);
      basis.armed = qs.retry_armed || qs.retry_maybe;
      basis.count = qs.retry_count;
      basis.alternative = qs.retry_alternative;
      basis.start = qs.window_start;
      basis.acked = qs.acked;

      // A block-ack still waiting for its completion may come after the drop and then changes nothing
      if (start != qs.window_start && qs.window_expects.size() > 0)
        foreach (qs.priors[i])
          if (qs.priors[i].start == start) begin
            basis = qs.priors[i];
            qs.window_expects.delete();
            break;
          end

      // The drop is chosen while no burst of the TID runs, so the end of a new burst seen on TX comes first
      last = qs.committed_sn;
      if (qs.burst_open) begin
        for (int n = qs.committed_sn; ; n = sn_add(n, 1)) begin
          int flight = sn_diff(n, basis.start);
          int open = unacked_in(qs, basis, n);
          if ((count == flight && drop_count_mode != 2) || (count == open && drop_count_mode != 1)) begin
            last = n;
            break;
          end
          if (n == qs.next_sn)
            break;
        end
        qs.committed_sn = last;
        if (last == qs.next_sn)
          qs.burst_open = 0;
        else
          later_burst = 1;
      end
      in_flight = sn_diff(qs.committed_sn, basis.start);
      unacked = unacked_in(qs, basis, qs.committed_sn);
      if (!basis.armed && !later_burst)
        error($sformatf("drop %016h for queue %0d without retry work", beat0, qs.queue));
      if (basis.count != retry_limit && basis.alternative != retry_limit)
        error($sformatf("drop %016h for queue %0d at retry count %0d, limit %0d", beat0, qs.queue, basis.count, retry_limit));
      if (start != basis.start)
        error($sformatf("drop %016h for queue %0d: first SN %0d, window start %0d", beat0, qs.queue, start, qs.window_start));
      if (count == in_flight && count == unacked) begin
      end else if (count == in_flight && drop_count_mode != 2) begin
        drop_count_mode = 1;
      end else if (count == unacked && drop_count_mode != 1) begin
        drop_count_mode = 2;
      end else begin
        error($sformatf("drop %016h for queue %0d: count %0d, in flight %0d, unacknowledged %0d", beat0, qs.queue, count,
                        in_flight, unacked));
      end
      mpdus_dropped += unacked;
      release_range(qs, qs.window_start, sn_diff(qs.committed_sn, qs.window_start), 0);
      report_batch();
      qs.window_start = qs.committed_sn;
      qs.retry_count = 0;
      qs.retry_alternative = -1;
      qs.retry_armed = 0;
      qs.retry_maybe = 0;
      qs.acked.delete();
      if (!later_burst)
        qs.owner = -1;
    endfunction

    function int unacked_in(queue_state qs, retry_state basis, int last_excl);
      int count = 0;
      for (int sn = basis.start; sn != last_excl; sn = sn_add(sn, 1))
        if (!basis.acked.exists(sn))
          count++;
      return count;
    endfunction

    // Events, at acceptance
    function void event_in(int link, logic [95:0] data);
      int kind = data[3:0];
      int station = data[8:4];
      case (kind)
        1: awake[link][station] = 1;
        2: begin
          awake[link][station] = 0;
          doze_cycle[link][station] = now;
        end
        3: block_ack(link, station * 8 + data[11:9], data[27:16], data[95:32]);
        4: release_event(link, station * 8 + data[11:9]);
        default: unknown_events.add(now);
      endcase
    endfunction

    // 0 no burst, 1 running, 2 a new burst that may have ended
    function int burst_state(queue_state qs);
      settle(qs);
      if (!qs.burst_open)
        return 0;
      if (qs.burst_retry || qs.next_sn == qs.committed_sn || burst_surely_running(qs))
        return 1;
      return 2;
    endfunction

    // Keep the states of the last LAG cycles, which a claim already on its way may have seen
    function void keep_prior(queue_state qs);
      retry_state state = new();
      qs.event_cycle = now;
      while (qs.priors.size() > 0 && now - qs.priors[0].cycle > LAG && qs.window_expects.size() == 0)
        void'(qs.priors.pop_front());
      state.cycle = now;
      state.armed = qs.retry_armed || qs.retry_maybe;
      state.count = qs.retry_count;
      state.alternative = qs.retry_alternative;
      state.start = qs.window_start;
      state.acked = qs.acked;
      qs.priors.push_back(state);
    endfunction

    function int first_unacked_in(queue_state qs, int from, bit acked[int]);
      int sn = from;
      while (sn != qs.committed_sn && acked.exists(sn))
        sn = sn_add(sn, 1);
      return sn;
    endfunction

    function void block_ack(int link, int q, int ssn, logic [63:0] bitmap);
      queue_state qs = queues[q];
      int state = burst_state(qs);
      bit running = state != 0;
      bit outside = 0;
      int moved = 0;
      int old_start = qs.window_start;
      if (qs.owner != link) begin
        // with no owner, a claim on its way may make this link the owner before the block-ack is taken
        if (qs.owner < 0)
          qs.event_cycle = now;
        ba_ignored.add(now);
        return;
      end
      if (state == 2)
        for (int i = 0; i < 64; i++)
          if (bitmap[i] && sn_in(sn_add(ssn, i), qs.committed_sn, qs.next_sn))
            error($sformatf("bench: block-ack for queue %0d acknowledges MPDUs of a burst that may be ending", q));
      keep_prior(qs);
      qs.retry_maybe = 0;
      for (int i = 0; i < 64; i++) begin
        if (bitmap[i]) begin
          int sn = sn_add(ssn, i);
          if (sn_in(sn, qs.window_start, qs.committed_sn))
            qs.acked[sn] = 1;
          else
            outside = 1;
        end
      end
      if (outside)
        ba_outside.add(now);
      while (qs.window_start != qs.committed_sn && qs.acked.exists(qs.window_start)) begin
        qs.window_start = sn_add(qs.window_start, 1);
        moved++;
      end
      if (moved > 0) begin
        window_expect w = new();
        w.start = qs.window_start;
        w.count = moved;
        w.cycle = now;
        qs.window_expects.push_back(w);
        qs.retry_count = 0;
        qs.retry_alternative = -1;
      qs.retry_alternative = -1;
        mpdus_acked += moved;
        release_range(qs, old_start, moved, running && qs.burst_retry);
        if (running && qs.burst_retry && !sn_in(qs.burst_previous, qs.window_start, qs.committed_sn))
          qs.stop_cycle = now;
      end
      if (qs.window_start == qs.committed_sn) begin
        qs.retry_armed = 0;
        if (!running)
          qs.owner = -1;
        if (state == 2 && qs.next_sn != qs.committed_sn)
          qs.retry_maybe = 1;
      end else begin
        arm_retry(qs);
      end
    endfunction

    function void release_event(int link, int q);
      queue_state qs = queues[q];
      bit running = burst_state(qs) != 0;
      if (qs.owner != link) begin
        ba_ignored.add(now);
        return;
      end
      keep_prior(qs);
      if (running && qs.burst_link == link) begin
        qs.release_pending = 1;
        qs.stop_cycle = now;
        return;
      end
      qs.owner = -1;
      if (qs.window_start != qs.committed_sn)
        arm_retry(qs);
    endfunction

    // TX MPDU start, at its first valid beat
    function void tx_start(int link, logic [127:0] beat0);
      int station = beat0[12:8];
      int tid = beat0[15:13];
      int q = station * 8 + tid;
      int sn = beat0[27:16];
      int retry = beat0[7:4];
      queue_state qs = queues[q];
      mpdu_item item;
      string where = $sformatf("link %0d queue %0d SN %0d retry %0d", link, q, sn, retry);
      tx_item[link] = null;
      tx_retry[link] = retry;
      if (beat0[3:0] != 1)
        error($sformatf("%s: TX header type %0d", where, beat0[3:0]));
      if (!qs.items.exists(sn))
        admit_undecided(q, sn);
      if (!qs.items.exists(sn)) begin
        error($sformatf("%s: no such MPDU is held (window start %0d, next SN %0d, expected SN %0d)", where,
                        qs.window_start, qs.next_sn, qs.expected_sn));
        return;
      end
      item = qs.items[sn];

      // settle the TID's previous burst before this MPDU counts as on the port
      settle(qs);
      tx_item[link] = item;
      if (!item.complete)
        error($sformatf("%s: MPDU sent before the host finished writing it", where));
      if (item.released && now - item.released_cycle > LAG && qs.window_expects.size() == 0)
        error($sformatf("%s: MPDU sent %0d cycles after it was freed", where, now - item.released_cycle));
      if (!awake[link][station] && now - doze_cycle[link][station] > LAG)
        error($sformatf("%s: station %0d is not awake on link %0d", where, station, link));
      if (retry == 0)
        tx_new(link, qs, item, where);
      else
        tx_repeat(link, qs, item, retry, where);
      item.sends++;
      qs.burst_last = now;
      if (item.sends > 1 && retry == 0)
        error($sformatf("%s: MPDU sent again without a retry count", where));
    endfunction

    function void check_claim(int link, queue_state qs, string where);
      int station = qs.queue / 8;
      int tid = qs.queue % 8;
      bit allowed = map_now[link][station][tid] || (now - map_cycle[link][station] < LAG && map_old[link][station][tid]);
      if (!allowed)
        error($sformatf("%s: station map of link %0d does not allow TID %0d", where, link, tid));
      if (qs.owner != -1 && qs.owner != link)
        error($sformatf("%s: burst started while link %0d owns the TID", where, qs.owner));
    endfunction

    function void tx_new(int link, queue_state qs, mpdu_item item, string where);
      bit continuing = qs.burst_open && !qs.burst_retry && qs.burst_link == link
                       && item.sn == sn_add(qs.burst_previous, 1) && now - qs.burst_last <= QUIET;
      if (item.sn != qs.next_sn) begin
        error($sformatf("%s: new MPDU out of order, next SN to send is %0d", where, qs.next_sn));
        return;
      end
      if (!continuing) begin
        end_burst(qs);
        check_claim(link, qs, where);
        if (qs.retry_armed && now - qs.retry_armed_cycle > LAG && qs.window_expects.size() == 0
            && !queue_releasing(qs.queue))
          error($sformatf("%s: new burst while retry work waits since cycle %0d", where, qs.retry_armed_cycle));
        // a block-ack taken after this burst's end may have found its MPDUs unacknowledged
        if (now - qs.event_cycle <= LAG)
          qs.retry_maybe = 1;
        qs.owner = link;
        qs.burst_open = 1;
        qs.burst_link = link;
        qs.burst_retry = 0;
        qs.burst_count = 0;
        qs.stop_cycle = -1;
      end else if (qs.stop_cycle >= 0 && now - qs.stop_cycle > LAG) begin
        error($sformatf("%s: burst not stopped after the release at cycle %0d", where, qs.stop_cycle));
      end
      if (sn_diff(item.sn, qs.window_start) >= 64)
        error($sformatf("%s: window full, window start %0d", where, qs.window_start));
      qs.next_sn = sn_add(qs.next_sn, 1);
      qs.burst_count++;
      qs.burst_previous = item.sn;
      qs.new_cycle = now;
      mpdus_sent++;
    endfunction

    function int next_in(queue_state qs, retry_state state, int after);
      int sn = sn_add(after, 1);
      while (sn != qs.committed_sn && state.acked.exists(sn))
        sn = sn_add(sn, 1);
      return sn;
    endfunction

    // The nearest next MPDU over every bitmap the burst may hold
    function int next_in_snapshot(queue_state qs, int after);
      int best = qs.committed_sn;
      foreach (qs.snapshots[i]) begin
        int next = next_in(qs, qs.snapshots[i], after);
        if (sn_diff(next, after) < sn_diff(best, after))
          best = next;
      end
      return best;
    endfunction

    function bit snapshot_allows(queue_state qs, int after, int sn);
      foreach (qs.snapshots[i])
        if (next_in(qs, qs.snapshots[i], after) == sn)
          return 1;
      return 0;
    endfunction

    function void snapshot_keep(queue_state qs, int after, int sn);
      retry_state kept[$];
      foreach (qs.snapshots[i])
        if (next_in(qs, qs.snapshots[i], after) == sn)
          kept.push_back(qs.snapshots[i]);
      qs.snapshots = kept;
    endfunction

    function void tx_repeat(int link, queue_state qs, mpdu_item item, int retry, string where);
      bit continuing;
      bit fresh;
      retry_state chosen;
      settle(qs);

      // A retry burst goes on through walks longer than QUIET, so a burst that fits both readings continues
      continuing = qs.burst_retry && qs.burst_link == link && retry == qs.burst_retry_value
                   && sn_diff(item.sn, qs.burst_previous) != 0 && sn_diff(item.sn, qs.burst_previous) < 64
                   && snapshot_allows(qs, qs.burst_previous, item.sn);
      fresh = (qs.retry_armed || qs.retry_maybe)
              && (retry == qs.retry_count + 1 || (qs.retry_alternative >= 0 && retry == qs.retry_alternative + 1))
              && item.sn == first_unacked(qs, qs.window_start);
      mpdus_retried++;
      if (continuing && (qs.burst_open || !fresh)) begin
        if (qs.stop_cycle >= 0 && now - qs.stop_cycle > LAG)
          error($sformatf("%s: retry burst not stopped after the event at cycle %0d", where, qs.stop_cycle));
        if (!sn_in(item.sn, qs.window_start, qs.committed_sn) && !(item.released && now - item.released_cycle <= LAG)
            && qs.window_expects.size() == 0)
          error($sformatf("%s: retry outside the window %0d to %0d", where, qs.window_start, qs.committed_sn));
        snapshot_keep(qs, qs.burst_previous, item.sn);
        qs.burst_open = 1;
        qs.burst_previous = item.sn;
        qs.burst_count++;
        return;
      end

      // a new claim means the TID's previous burst has ended
      end_burst(qs);
      qs.stop_cycle = -1;
      chosen = new();
      chosen.cycle = now;
      chosen.armed = qs.retry_armed || qs.retry_maybe;
      chosen.count = qs.retry_count;
      chosen.alternative = qs.retry_alternative;
      chosen.start = qs.window_start;
      chosen.acked = qs.acked;
      if (!retry_fits(qs, chosen, item.sn, retry)) begin
        // the claim may have come before one of the latest block-acks or releases
        for (int i = qs.priors.size() - 1; i >= 0; i--) begin
          retry_state prior = qs.priors[i];
          if ((now - prior.cycle <= LAG || qs.window_expects.size() > 0) && retry_fits(qs, prior, item.sn, retry)) begin
            chosen = prior;
            if (!sn_in(item.sn, qs.window_start, qs.committed_sn))
              qs.stop_cycle = prior.cycle;
            break;
          end
        end
      end
      if (!sn_in(item.sn, chosen.start, qs.committed_sn)) begin
        error($sformatf("%s: retry outside the window %0d to %0d", where, qs.window_start, qs.committed_sn));
        return;
      end
      check_claim(link, qs, where);
      if (!chosen.armed)
        error($sformatf("%s: retry burst without retry work", where));
      if (!count_fits(chosen, retry))
        error($sformatf("%s: retry count %0d, expected %0d", where, retry, chosen.count + 1));
      if (retry > retry_limit)
        error($sformatf("%s: retry past the limit %0d, the MPDUs should have been dropped", where, retry_limit));
      if (item.sn != first_unacked_in(qs, chosen.start, chosen.acked))
        error($sformatf("%s: retry burst does not start at the first unacknowledged SN %0d", where,
                        first_unacked_in(qs, chosen.start, chosen.acked)));

      // the claim delivered the bitmap of its own time, before or after the latest events
      qs.snapshots.delete();
      qs.snapshots.push_back(chosen);
      foreach (qs.priors[i])
        if ((now - qs.priors[i].cycle <= LAG || qs.window_expects.size() > 0) && qs.priors[i] != chosen)
          qs.snapshots.push_back(qs.priors[i]);
      if (chosen.cycle != now) begin
        retry_state current = new();
        current.acked = qs.acked;
        qs.snapshots.push_back(current);
      end

      // A window move between the choice and the claim leaves the count at 0 or at this burst's count,
      // depending on the order in which the loop takes the two
      if (chosen.start == qs.window_start) begin
        qs.retry_count = retry;
        qs.retry_alternative = -1;
      end else begin
        qs.retry_alternative = retry;
      end
      qs.retry_armed = 0;

      // a block-ack or release taken after the claim may have armed the retry again
      qs.retry_maybe = now - qs.event_cycle <= LAG;
      qs.owner = link;
      qs.burst_open = 1;
      qs.burst_link = link;
      qs.burst_retry = 1;
      qs.burst_retry_value = retry;
      qs.burst_previous = item.sn;
      qs.burst_count = 1;
    endfunction

    function bit retry_fits(queue_state qs, retry_state state, int sn, int retry);
      return sn_in(sn, state.start, qs.committed_sn) && state.armed && count_fits(state, retry)
             && sn == first_unacked_in(qs, state.start, state.acked);
    endfunction

    function bit count_fits(retry_state state, int retry);
      return retry == state.count + 1 || (state.alternative >= 0 && retry == state.alternative + 1);
    endfunction

    // TX MPDU end: every byte against what the host sent
    function void tx_end(int link, logic [127:0] data[$], logic [15:0] keep[$], bit last[$]);
      mpdu_item item = tx_item[link];
      int beats;
      string where;
      tx_item[link] = null;
      if (item == null)
        return;
      queues[item.queue].burst_last = now;
      where = $sformatf("link %0d queue %0d SN %0d", link, item.queue, item.sn);
      beats = tx_beats(item.length);
      if (data.size() != beats) begin
        error($sformatf("%s: %0d TX beats, expected %0d for %0d bytes", where, data.size(), beats, item.length));
        return;
      end
      for (int k = 0; k < beats; k++) begin
        logic [127:0] expected;
        logic [15:0] expected_keep = (k == beats - 1) ? last_keep(item.length) : 16'hffff;
        logic [127:0] byte_mask;
        if (k == 0) begin
          expected = item.beats[0][127:0];
          expected[7:4] = 4'(tx_retry[link]);
        end else if (k == 1) begin
          expected = item.beats[0][255:128];
        end else begin
          expected = item.beats[1 + (k - 2) / 2][((k - 2) % 2) * 128 +: 128];
        end
        for (int b = 0; b < 16; b++)
          byte_mask[b * 8 +: 8] = {8{expected_keep[b]}};
        if (keep[k] != expected_keep)
          error($sformatf("%s: beat %0d tkeep %04h, expected %04h", where, k, keep[k], expected_keep));
        if (last[k] != (k == beats - 1))
          error($sformatf("%s: beat %0d tlast %0d", where, k, last[k]));
        if ((data[k] & byte_mask) != (expected & byte_mask)) begin
          error($sformatf("%s: beat %0d data %032h, expected %032h", where, k, data[k], expected));
          break;
        end
      end
    endfunction

    // End-of-test checks
    function void check_drained(string phase);
      for (int q = 0; q < QUEUES; q++) begin
        queue_state qs = queues[q];
        settle(qs);
        if (qs.held_mpdus() != 0)
          error($sformatf("%s: queue %0d still holds %0d MPDUs (window start %0d, next SN %0d, expected SN %0d, owner %0d)",
                          phase, q, qs.held_mpdus(), qs.window_start, qs.next_sn, qs.expected_sn, qs.owner));
        if (qs.window_expects.size() != 0)
          error($sformatf("%s: queue %0d misses %0d window completions", phase, q, qs.window_expects.size()));
      end
      if (ingress_expects.size() != 0)
        error($sformatf("%s: %0d completions missing, first: %s", phase, ingress_expects.size(), ingress_expects[0].name));
    endfunction

    function bit all_sent();
      for (int q = 0; q < QUEUES; q++) begin
        queue_state qs = queues[q];
        if (qs.held_mpdus() != 0 || qs.window_expects.size() != 0)
          return 0;
      end
      return ingress_expects.size() == 0;
    endfunction

    function int total_held_mpdus();
      int count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        queue_state qs = queues[q];
        count += qs.held_mpdus();
      end
      return count;
    endfunction
  endclass

endpackage
