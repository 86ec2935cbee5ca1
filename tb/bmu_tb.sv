// bmu top-level testbench

`timescale 1ns / 1ps

module bmu_tb;

  import bmu_tb_pkg::*;

  // Clocks and reset
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic test_clk = 1'b0;
  logic rst_core_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Ports
  logic [255:0] host_tdata;
  logic [31:0]  host_tkeep;
  logic         host_tlast;
  logic         host_tvalid;
  logic         host_tready;
  logic [63:0]  cpl_tdata;
  logic         cpl_tlast;
  logic         cpl_tvalid;
  logic         cpl_tready;
  logic [127:0] tx_tdata [LINKS];
  logic [15:0]  tx_tkeep [LINKS];
  logic         tx_tlast [LINKS];
  logic         tx_tvalid [LINKS];
  logic         tx_tready [LINKS];
  logic [95:0]  ev_tdata [LINKS];
  logic         ev_tvalid [LINKS];
  logic         ev_tready [LINKS];
  logic         test_mode;
  logic         test_scan_en;
  logic         test_mbist_en;
  logic [15:0]  test_scan_in;
  logic [15:0]  test_scan_out;

  bmu dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .s_axis_host_tdata  (host_tdata),
    .s_axis_host_tkeep  (host_tkeep),
    .s_axis_host_tlast  (host_tlast),
    .s_axis_host_tvalid (host_tvalid),
    .s_axis_host_tready (host_tready),
    .m_axis_cpl_tdata   (cpl_tdata),
    .m_axis_cpl_tlast   (cpl_tlast),
    .m_axis_cpl_tvalid  (cpl_tvalid),
    .m_axis_cpl_tready  (cpl_tready),
    .m_axis_tx0_tdata   (tx_tdata[0]),
    .m_axis_tx0_tkeep   (tx_tkeep[0]),
    .m_axis_tx0_tlast   (tx_tlast[0]),
    .m_axis_tx0_tvalid  (tx_tvalid[0]),
    .m_axis_tx0_tready  (tx_tready[0]),
    .m_axis_tx1_tdata   (tx_tdata[1]),
    .m_axis_tx1_tkeep   (tx_tkeep[1]),
    .m_axis_tx1_tlast   (tx_tlast[1]),
    .m_axis_tx1_tvalid  (tx_tvalid[1]),
    .m_axis_tx1_tready  (tx_tready[1]),
    .m_axis_tx2_tdata   (tx_tdata[2]),
    .m_axis_tx2_tkeep   (tx_tkeep[2]),
    .m_axis_tx2_tlast   (tx_tlast[2]),
    .m_axis_tx2_tvalid  (tx_tvalid[2]),
    .m_axis_tx2_tready  (tx_tready[2]),
    .s_axis_ev0_tdata   (ev_tdata[0]),
    .s_axis_ev0_tvalid  (ev_tvalid[0]),
    .s_axis_ev0_tready  (ev_tready[0]),
    .s_axis_ev1_tdata   (ev_tdata[1]),
    .s_axis_ev1_tvalid  (ev_tvalid[1]),
    .s_axis_ev1_tready  (ev_tready[1]),
    .s_axis_ev2_tdata   (ev_tdata[2]),
    .s_axis_ev2_tvalid  (ev_tvalid[2]),
    .s_axis_ev2_tready  (ev_tready[2]),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .test_scan_en       (test_scan_en),
    .test_mbist_en      (test_mbist_en),
    .test_scan_in       (test_scan_in),
    .test_scan_out      (test_scan_out)
  );

  // Bench state, every variable initialized because gate-level runs fill the others at random
  bmu_model model;
  longint cycle = 0;
  string test_name;
  bit trace_on = 0;
  int seed = 1;

  host_packet host_queue[$];
  host_packet host_current;
  int host_beat_index = 0;
  int host_gap = 0;
  int next_tag = 1;

  event_queue ev_queue [LINKS];

  int tx_ready_pct [LINKS] = '{default: 0};
  bit tx_hold [LINKS] = '{default: 0};
  int cpl_ready_pct = 0;
  bit cpl_hold = 0;

  tx_capture    tx_capture_of [LINKS];
  logic [127:0] tx_previous_data [LINKS] = '{default: 0};
  bit           tx_previous_stall [LINKS] = '{default: 0};
  longint       tx_last_valid [LINKS] = '{default: 0};

  logic [63:0] cpl_beats[$];
  logic [63:0] cpl_previous_data = 0;
  bit          cpl_previous_stall = 0;

  // reset observation
  bit      prev_rst_n = 0;
  realtime reset_fall_time = -1.0;
  longint reset_assert_cycle = 0;
  longint reset_release_cycle = 0;
  longint ports_open_cycle = 0;
  bit     ports_open = 0;
  bit     mbist_mode = 0;

  // wake probes
  bit     probe_wakes = 0;
  bit     wake_armed [LINKS] = '{default: 0};
  longint wake_accept [LINKS] = '{default: 0};
  int     wake_results[$];
  int     wake_worst = 0;

  // throughput counters
  longint host_idle_total = 0;
  longint host_stall_total = 0;
  longint host_beats_total = 0;
  longint link_beats_total = 0;
  longint link_beats_per_link [LINKS] = '{default: 0};

  // generator
  bit gen_enable = 0;
  int gen_queues[$];
  int gen_expected_sn [QUEUES] = '{default: 0};
  int gen_short_pct = 0;
  int gen_long_pct = 0;
  int gen_max_length = 0;
  int gen_gap_pct = 0;
  int gen_reg_pct = 0;
  int gen_margin = 0;
  int gen_count = 0;
  int gen_held_cap = 0;
  bit gen_balance = 0;

  // event receiver watch: block-acks and releases accepted on a link and not yet seen to complete
  bit ev_watch = 0;
  int ev_watch_link [QUEUES] = '{default: -1};
  int ev_ops_held [LINKS] = '{default: 0};
  int ev_ops_accepted [LINKS] = '{default: 0};
  int ev_ready_low [LINKS] = '{default: 0};

  // host and event acceptance after a reset
  longint host_accept_after_reset = 0;
  longint ev_accept_after_reset [LINKS] = '{default: 0};
  longint host_header_cycle = 0;
  longint host_last_cycle = 0;

  // link MAC models
  int mac_mode [LINKS] = '{default: 0};          // 0 manual, 1 all, 2 holes, 3 none
  int mac_hole_pct [LINKS] = '{default: 0};
  int mac_stale_pct [LINKS] = '{default: 0};
  sn_set mac_delivered [QUEUES];
  bit mac_dirty [QUEUES] = '{default: 0};
  int mac_link [QUEUES] = '{default: 0};
  longint mac_last [QUEUES] = '{default: 0};
  logic [95:0] mac_stale_event[$];
  int mac_stale_link[$];
  longint mac_stale_due[$];
  int ba_sent = 0;

  localparam int MAC_MANUAL = 0;
  localparam int MAC_ALL = 1;
  localparam int MAC_HOLES = 2;
  localparam int MAC_NONE = 3;

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  // Events
  function automatic logic [95:0] event_word(int kind, int station, int tid, int ssn, logic [63:0] bitmap);
    logic [95:0] word = '0;
    word[3:0] = 4'(kind);
    word[8:4] = 5'(station);
    word[11:9] = 3'(tid);
    word[27:16] = 12'(ssn);
    word[95:32] = bitmap;
    return word;
  endfunction

  // Packets
  function automatic host_packet mpdu_packet(int station, int tid, int sn, int length, int tag);
    host_packet p = new();
    beat_t header = random_beat();
    int beats = 1 + payload_beats(length);
    header[3:0] = 4'd1;
    header[7:4] = 4'd0;
    header[12:8] = 5'(station);
    header[15:13] = 3'(tid);
    header[27:16] = 12'(sn);
    header[31:28] = 4'd0;
    header[43:32] = 12'(length);
    header[47:44] = 4'd0;
    header[63:48] = 16'(tag);
    p.tag = tag;
    p.beats.push_back(header);
    p.last.push_back(beats == 1);
    for (int i = 1; i < beats; i++) begin
      p.beats.push_back(random_beat());
      p.last.push_back(i == beats - 1);
    end
    p.cells = (length > 0) ? mpdu_cells(length) : 0;
    return p;
  endfunction

  function automatic host_packet register_packet(bit write, int address, logic [63:0] data, int tag);
    host_packet p = new();
    beat_t beat = '0;
    beat[3:0] = write ? 4'd2 : 4'd3;
    beat[31:16] = 16'(address);
    beat[63:48] = 16'(tag);
    beat[127:64] = write ? data : '0;
    p.tag = tag;
    p.beats.push_back(beat);
    p.last.push_back(1'b1);
    return p;
  endfunction

  function automatic int take_tag();
    int tag = next_tag;
    next_tag = (next_tag % 65535) + 1;
    return tag;
  endfunction

  // Traffic generator
  function automatic int gen_length();
    int roll = $urandom % 100;
    if (roll < gen_short_pct)
      return 1 + $urandom % 160;
    if (roll < gen_short_pct + gen_long_pct)
      return 1000 + $urandom % 600;
    return 161 + $urandom % (gen_max_length - 160);
  endfunction

  function automatic host_packet gen_next();
    int q;
    int length;
    int need;
    host_packet p;
    if (gen_queues.size() == 0)
      return null;
    if (gen_held_cap > 0 && model.held >= gen_held_cap)
      return null;
    if (gen_reg_pct > 0 && chance(gen_reg_pct)) begin
      p = register_packet(0, ADDR_STATUS, '0, take_tag());
      return p;
    end
    q = gen_balance ? balanced_queue() : gen_queues[$urandom % gen_queues.size()];
    length = gen_length();
    need = mpdu_cells(length);
    if (model.free_pessimistic() < need + gen_margin)
      return null;
    if (model.station_held[q / 8] + need + model.undrained() > model.station_limit[q / 8])
      return null;
    if (sn_diff(gen_expected_sn[q], model.queues[q].window_start) >= 200)
      return null;
    p = mpdu_packet(q / 8, q % 8, gen_expected_sn[q], length, take_tag());
    p.gap_before = chance(gen_gap_pct) ? 1 + $urandom % 8 : 0;
    gen_expected_sn[q] = sn_add(gen_expected_sn[q], 1);
    gen_count++;
    return p;
  endfunction

  // Feed the station with the least work waiting, so that every link keeps draining
  function automatic int pending_cells(int station);
    int cells = 0;
    for (int t = 0; t < 8; t++) begin
      queue_state qs = model.queues[station * 8 + t];
      for (int sn = qs.next_sn; sn != qs.expected_sn; sn = sn_add(sn, 1))
        if (qs.items.exists(sn))
          cells += qs.items[sn].cells;
    end
    return cells;
  endfunction

  function automatic int balanced_queue();
    int best = gen_queues[0] / 8;
    int best_cells = pending_cells(best);
    int choices[$];
    foreach (gen_queues[i]) begin
      int cells = pending_cells(gen_queues[i] / 8);
      if (cells < best_cells) begin
        best = gen_queues[i] / 8;
        best_cells = cells;
      end
    end
    foreach (gen_queues[i])
      if (gen_queues[i] / 8 == best)
        choices.push_back(gen_queues[i]);
    return choices[$urandom % choices.size()];
  endfunction

  function automatic void gen_sync();
    for (int q = 0; q < QUEUES; q++)
      gen_expected_sn[q] = model.queues[q].expected_sn;
  endfunction

  // Link MAC: answer MPDUs with block-acks once their burst has gone quiet
  function automatic void mac_receive(int link, mpdu_item item);
    int q = item.queue;
    mac_link[q] = link;
    mac_last[q] = cycle;
    mac_dirty[q] = (mac_mode[link] != MAC_MANUAL);
    if (mac_mode[link] == MAC_HOLES && chance(mac_hole_pct[link]))
      return;
    if (mac_mode[link] == MAC_NONE)
      return;
    begin
      sn_set delivered = mac_delivered[q];
      delivered.items[item.sn] = 1;
    end
  endfunction

  function automatic void mac_step();
    for (int q = 0; q < QUEUES; q++) begin
      queue_state qs;
      int link;
      logic [63:0] bitmap;
      logic [95:0] word;
      int gone[$];
      sn_set delivered;
      event_queue events;
      if (!mac_dirty[q])
        continue;
      qs = model.queues[q];
      link = (qs.owner >= 0) ? qs.owner : mac_link[q];
      if (mac_mode[link] == MAC_MANUAL) begin
        mac_dirty[q] = 0;
        continue;
      end
      if (cycle - qs.burst_last <= QUIET + 2 || cycle - mac_last[q] <= QUIET + 2 || model.tx_busy(q))
        continue;

      // a retry burst may still be walking through acknowledged MPDUs towards its next hole
      if (qs.burst_retry && model.next_in_snapshot(qs, qs.burst_previous) != qs.committed_sn
          && cycle - qs.burst_last < 400)
        continue;
      model.settle(qs);
      bitmap = '0;
      delivered = mac_delivered[q];
      foreach (delivered.items[sn]) begin
        if (sn_in(sn, qs.window_start, qs.committed_sn))
          bitmap[sn_diff(sn, qs.window_start)] = 1'b1;
        else if (!sn_in(sn, qs.window_start, qs.next_sn))
          gone.push_back(sn);
      end
      foreach (gone[i])
        delivered.items.delete(gone[i]);
      word = event_word(3, q / 8, q % 8, qs.window_start, bitmap);
      events = ev_queue[link];
      events.items.push_back(word);
      ba_sent++;
      mac_dirty[q] = 0;
      if (mac_stale_pct[link] > 0 && chance(mac_stale_pct[link])) begin
        mac_stale_event.push_back(word);
        mac_stale_link.push_back(link);
        mac_stale_due.push_back(cycle + 100 + $urandom % 400);
      end
    end
    for (int i = 0; i < mac_stale_due.size(); i++) begin
      int stale_queue = mac_stale_event[i][8:4] * 8 + mac_stale_event[i][11:9];
      if (mac_stale_due[i] <= cycle && !model.tx_busy(stale_queue)
          && cycle - model.queues[stale_queue].burst_last > QUIET + 2) begin
        // R5 duplicate block-ack, sent again after the window has moved
        event_queue events = ev_queue[mac_stale_link[i]];
        events.items.push_back(mac_stale_event[i]);
        mac_stale_event.delete(i);
        mac_stale_link.delete(i);
        mac_stale_due.delete(i);
        break;
      end
    end
  endfunction

  function automatic void mac_reset();
    for (int q = 0; q < QUEUES; q++) begin
      sn_set delivered = mac_delivered[q];
      delivered.items.delete();
      mac_dirty[q] = 0;
      mac_link[q] = 0;
      mac_last[q] = 0;
    end
    mac_stale_event.delete();
    mac_stale_link.delete();
    mac_stale_due.delete();
  endfunction

  // Trace lines for the model check
  function automatic void trace_tx(int link);
    tx_capture capture = tx_capture_of[link];
    string line;
    line = $sformatf("TRACE X %0d %0d %0d %0d", capture.start_cycle, cycle, link, capture.data.size());
    foreach (capture.data[i])
      line = {line, $sformatf(" %032h/%04h/%0d", capture.data[i], capture.keep[i], capture.last[i])};
    $display("%s", line);
  endfunction

  function automatic int events_waiting(int link);
    event_queue events = ev_queue[link];
    return events.items.size();
  endfunction

  function automatic bit tx_in_progress(int link);
    tx_capture capture = tx_capture_of[link];
    return capture.started;
  endfunction

  // Monitors and drivers, sampled at the clock edge
  always @(posedge clk_core) begin
    cycle++;
    model.now = cycle;

    if (!rst_core_n) begin
      on_reset();
    end else begin
      if (!prev_rst_n) begin
        reset_release_cycle = cycle;
        if (trace_on)
          $display("TRACE R %0d 1 %0d", cycle, test_mbist_en);
      end
      check_closed_ports();
      if (test_scan_out != '0)
        model.error($sformatf("test_scan_out %04h in functional mode", test_scan_out));
      for (int l = 0; l < LINKS; l++)
        tx_monitor(l);
      cpl_monitor();
      ev_ready_check();
      for (int l = 0; l < LINKS; l++)
        ev_driver(l);
      host_driver();
      mac_step();
      drive_readies();
    end
    prev_rst_n = rst_core_n;
  end

  task automatic on_reset();
    if (prev_rst_n) begin
      reset_assert_cycle = cycle;
      if (trace_on)
        $display("TRACE R %0d 0 %0d", cycle, test_mbist_en);
    end
    if (cycle - reset_assert_cycle >= 8) begin
      if (host_tready || cpl_tvalid)
        model.error("host port or completion port active during reset");
      for (int l = 0; l < LINKS; l++)
        if (tx_tvalid[l] || ev_tready[l])
          model.error($sformatf("link %0d port active during reset", l));
    end
    mbist_mode = test_mbist_en;
    model.reset(test_mbist_en);
    ports_open = 0;
    host_queue.delete();
    host_current = null;
    host_tvalid <= 1'b0;
    host_tlast <= 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      event_queue events = ev_queue[l];
      tx_capture capture = tx_capture_of[l];
      events.items.delete();
      ev_tvalid[l] <= 1'b0;
      capture.data.delete();
      capture.keep.delete();
      capture.last.delete();
      capture.started = 0;
      tx_previous_stall[l] = 0;
      wake_armed[l] = 0;
    end
    cpl_beats.delete();
    cpl_previous_stall = 0;
    mac_reset();
    gen_sync();
    drive_readies();
  endtask

  // Ports stay closed through initialization and open together
  task automatic check_closed_ports();
    if (!ports_open) begin
      if (host_tready) begin
        ports_open = 1;
        ports_open_cycle = cycle;
        if (!mbist_mode)
          for (int l = 0; l < LINKS; l++)
            if (!ev_tready[l])
              model.error($sformatf("link %0d event port closed in the cycle the host port opens", l));
        if (!mbist_mode && cycle - reset_release_cycle != 262)
          model.error($sformatf("ports opened %0d cycles after the first edge with reset released, expected 262",
                                cycle - reset_release_cycle));
        if (mbist_mode && cycle - reset_release_cycle > 262)
          model.error($sformatf("MBIST-mode ports opened %0d cycles after reset", cycle - reset_release_cycle));
      end else begin
        for (int l = 0; l < LINKS; l++)
          if (ev_tready[l])
            model.error($sformatf("link %0d event port open before the host port", l));
      end
      for (int l = 0; l < LINKS; l++)
        if (tx_tvalid[l])
          model.error($sformatf("link %0d TX valid during initialization", l));
      if (cpl_tvalid && !ports_open)
        model.error("completion valid during initialization");
    end
    if (mbist_mode)
      for (int l = 0; l < LINKS; l++)
        if (tx_tvalid[l] || ev_tready[l])
          model.error($sformatf("link %0d port open in MBIST mode", l));
  endtask

  task automatic tx_monitor(int l);
    tx_capture capture = tx_capture_of[l];
    if (tx_previous_stall[l]) begin
      if (!tx_tvalid[l])
        model.error($sformatf("link %0d TX valid fell before its beat moved", l));
      else if (tx_tdata[l] != tx_previous_data[l])
        model.error($sformatf("link %0d TX data changed while stalled", l));
    end
    tx_previous_stall[l] = tx_tvalid[l] && !tx_tready[l];
    tx_previous_data[l] = tx_tdata[l];
    if (!tx_tvalid[l])
      return;
    tx_last_valid[l] = cycle;
    if (!capture.started) begin
      capture.started = 1;
      capture.start_cycle = cycle;
      model.tx_start(l, tx_tdata[l]);
      if (probe_wakes && wake_armed[l]) begin
        int latency = int'(cycle - 1 - wake_accept[l]);
        wake_armed[l] = 0;
        wake_results.push_back(latency);
        if (latency > wake_worst)
          wake_worst = latency;
        $display("[%0d] wake on link %0d: first TX beat valid %0d edges after acceptance", cycle, l, latency);
      end
    end
    model.tx_activity(l);
    if (!tx_tready[l])
      return;
    if (capture.data.size() % 2 == 0) begin
      link_beats_total++;
      link_beats_per_link[l]++;
    end
    capture.data.push_back(tx_tdata[l]);
    capture.keep.push_back(tx_tkeep[l]);
    capture.last.push_back(tx_tlast[l]);
    if (capture.data.size() > 300) begin
      model.error($sformatf("link %0d sent over 300 beats without tlast", l));
      capture.data.delete();
    end
    if (!tx_tlast[l])
      return;
    if (trace_on)
      trace_tx(l);
    begin
      mpdu_item item = model.tx_item[l];
      model.tx_end(l, capture.data, capture.keep, capture.last);
      if (item != null)
        mac_receive(l, item);
    end
    capture.data.delete();
    capture.keep.delete();
    capture.last.delete();
    capture.started = 0;
  endtask

  task automatic cpl_monitor();
    if (cpl_previous_stall) begin
      if (!cpl_tvalid)
        model.error("completion valid fell before its beat moved");
      else if (cpl_tdata != cpl_previous_data)
        model.error("completion data changed while stalled");
    end
    cpl_previous_stall = cpl_tvalid && !cpl_tready;
    cpl_previous_data = cpl_tdata;
    if (!(cpl_tvalid && cpl_tready))
      return;
    cpl_beats.push_back(cpl_tdata);
    if (!cpl_tlast) begin
      if (cpl_beats.size() > 2) begin
        model.error("completion message longer than two beats");
        cpl_beats.delete();
      end
      return;
    end
    if (trace_on)
      $display("TRACE C %0d %0d %016h %016h", cycle, cpl_beats.size(), cpl_beats[0],
               (cpl_beats.size() > 1) ? cpl_beats[1] : 64'd0);
    model.completion(cpl_beats[0], (cpl_beats.size() > 1) ? cpl_beats[1] : 64'd0, cpl_beats.size());
    if (ev_watch && cpl_beats[0][3:0] == 4'd2) begin
      int link = ev_watch_link[{cpl_beats[0][12:8], cpl_beats[0][15:13]}];
      if (link >= 0)
        ev_ops_held[link]--;
    end
    cpl_beats.delete();
  endtask

  // An event receiver keeps up to four block-acks and releases, so its tready may fall only while it
  // holds four. A completion is seen only after its block-ack has left the receiver, so the count held
  // here is never below the receiver's own.
  task automatic ev_ready_check();
    if (!ev_watch || !ports_open || mbist_mode)
      return;
    for (int l = 0; l < LINKS; l++) begin
      if (ev_tready[l])
        continue;
      if (events_waiting(l) > 0)
        ev_ready_low[l]++;
      if (ev_ops_held[l] < 4)
        model.error($sformatf("link %0d event tready low with %0d block-acks and releases held", l, ev_ops_held[l]));
    end
  endtask

  task automatic ev_driver(int l);
    event_queue events = ev_queue[l];
    if (ev_tvalid[l] && ev_tready[l]) begin
      logic [95:0] word = ev_tdata[l];
      if (trace_on)
        $display("TRACE E %0d %0d %024h", cycle, l, word);
      model.event_in(l, word);
      if (ev_watch && (word[3:0] == 4'd3 || word[3:0] == 4'd4)) begin
        ev_ops_held[l]++;
        ev_ops_accepted[l]++;
      end
      if (ev_accept_after_reset[l] < 0)
        ev_accept_after_reset[l] = cycle;
      if (word[3:0] == 4'd1 && probe_wakes) begin
        wake_armed[l] = 1;
        wake_accept[l] = cycle;
      end
      void'(events.items.pop_front());
      ev_tvalid[l] <= 1'b0;
      if (events.items.size() > 0) begin
        ev_tdata[l] <= events.items[0];
        ev_tvalid[l] <= 1'b1;
      end
    end else if (!ev_tvalid[l] && events.items.size() > 0) begin
      ev_tdata[l] <= events.items[0];
      ev_tvalid[l] <= 1'b1;
    end
  endtask

  task automatic host_driver();
    bit presenting = host_tvalid;
    if (!host_tvalid)
      host_idle_total++;
    else if (!host_tready)
      host_stall_total++;
    if (host_tvalid && host_tready) begin
      host_beats_total++;
      if (trace_on)
        $display("TRACE H %0d %0d %064h", cycle, host_tlast, host_tdata);
      if (host_accept_after_reset < 0)
        host_accept_after_reset = cycle;
      if (host_beat_index == 0)
        host_header_cycle = cycle;
      if (host_tlast)
        host_last_cycle = cycle;
      model.host_beat(host_tdata, host_tlast);
      presenting = 0;
      host_beat_index++;
      if (host_beat_index >= host_current.beats.size())
        host_current = null;
      else if (host_current.gaps.exists(host_beat_index))
        host_gap = host_current.gaps[host_beat_index];
    end
    if (presenting)
      return;
    host_tvalid <= 1'b0;
    if (host_current == null) begin
      if (host_queue.size() == 0 && gen_enable && mbist_mode == 0) begin
        host_packet p = gen_next();
        if (p != null)
          host_queue.push_back(p);
      end
      if (host_queue.size() == 0)
        return;
      host_current = host_queue.pop_front();
      host_beat_index = 0;
      host_gap = host_current.gap_before;
    end
    if (host_gap > 0) begin
      host_gap--;
      return;
    end
    host_tdata <= host_current.beats[host_beat_index];
    host_tlast <= host_current.last[host_beat_index];
    host_tkeep <= host_current.last[host_beat_index] ? 32'h0000_ffff : 32'hffff_ffff;
    host_tvalid <= 1'b1;
  endtask

  task automatic drive_readies();
    for (int l = 0; l < LINKS; l++)
      tx_tready[l] <= !tx_hold[l] && chance(tx_ready_pct[l]);
    cpl_tready <= !cpl_hold && chance(cpl_ready_pct);
  endtask

  // Test sequence tasks, all on the falling edge
  task automatic step(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic push(host_packet p);
    host_queue.push_back(p);
  endtask

  task automatic send_mpdu(int station, int tid, int sn, int length, int gap = 0);
    host_packet p = mpdu_packet(station, tid, sn, length, take_tag());
    p.gap_before = gap;
    push(p);
  endtask

  task automatic send_event(int link, logic [95:0] word);
    event_queue events = ev_queue[link];
    events.items.push_back(word);
  endtask

  task automatic wake(int link, int station);
    send_event(link, event_word(1, station, 0, 0, '0));
  endtask

  task automatic doze(int link, int station);
    send_event(link, event_word(2, station, 0, 0, '0));
  endtask

  task automatic block_ack(int link, int station, int tid, int ssn, logic [63:0] bitmap);
    send_event(link, event_word(3, station, tid, ssn, bitmap));
  endtask

  task automatic release_tid(int link, int station, int tid);
    send_event(link, event_word(4, station, tid, 0, '0));
  endtask

  task automatic wait_host_idle(int limit = 20000);
    int waited = 0;
    while ((host_queue.size() > 0 || host_current != null || host_tvalid) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error("host stream did not drain");
  endtask

  task automatic wait_events_sent(int limit = 5000);
    int waited = 0;
    while (waited < limit && (events_waiting(0) + events_waiting(1) + events_waiting(2) > 0)) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error("event queues did not drain");
  endtask

  task automatic reg_access(bit write, int address, logic [63:0] data, output logic [63:0] value, output int status);
    int tag = take_tag();
    int waited = 0;
    push(register_packet(write, address, data, tag));
    model.reg_done.delete(tag);
    while (!model.reg_done.exists(tag) && waited < 20000) begin
      step(1);
      waited++;
    end
    if (waited >= 20000) begin
      model.error($sformatf("no response to register %s of 0x%04h", write ? "write" : "read", address));
      value = '0;
      status = -1;
      return;
    end
    value = model.reg_data[tag];
    status = model.reg_status[tag];
  endtask

  task automatic reg_write(int address, logic [63:0] data, int expect_status = 0);
    logic [63:0] value;
    int status;
    reg_access(1, address, data, value, status);
    if (status != expect_status && expect_status >= 0)
      model.error($sformatf("register write of 0x%04h: status %0d, expected %0d", address, status, expect_status));
  endtask

  task automatic reg_read(int address, output logic [63:0] value, input int expect_status = 0);
    int status;
    reg_access(0, address, '0, value, status);
    if (status != expect_status && expect_status >= 0)
      model.error($sformatf("register read of 0x%04h: status %0d, expected %0d", address, status, expect_status));
  endtask

  // Wait until every MPDU has been sent and acknowledged and every completion seen
  task automatic wait_drained(string phase, int limit = 40000);
    int waited = 0;
    wait_host_idle(limit);
    while (waited < limit) begin
      if (model.all_sent() && host_queue.size() == 0 && host_current == null
          && events_waiting(0) + events_waiting(1) + events_waiting(2) == 0
          && !tx_in_progress(0) && !tx_in_progress(1) && !tx_in_progress(2) && mac_idle())
        break;
      step(1);
      waited++;
    end
    if (waited >= limit) begin
      model.error($sformatf("%s: not drained after %0d cycles, %0d MPDUs held", phase, limit, model.total_held_mpdus()));
      model.check_drained(phase);
    end
    $display("[%0d] %s: drained", cycle, phase);
  endtask

  function automatic bit mac_idle();
    for (int q = 0; q < QUEUES; q++)
      if (mac_dirty[q])
        return 0;
    return 1;
  endfunction

  // Free cells must all return once the block is quiet
  task automatic check_free(string phase, int expected = CELLS);
    logic [63:0] value;
    int waited = 0;
    step(2 * CELLS + 100);
    reg_read(ADDR_STATUS, value);
    if (value[24:16] != expected)
      model.error($sformatf("%s: STATUS free cells %0d, expected %0d", phase, value[24:16], expected));
    else
      $display("[%0d] %s: %0d free cells", cycle, phase, value[24:16]);
  endtask

  task automatic do_reset(bit mbist, int hold = 20);
    @(negedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    test_mbist_en = mbist;
    step(hold);
    #(period_ns * 0.1);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_open(int limit = 400);
    int waited = 0;
    while (!ports_open && waited < limit) begin
      step(1);
      waited++;
    end
    if (!ports_open)
      model.error("ports did not open after reset");
    else
      $display("[%0d] ports open %0d cycles after reset release", cycle, ports_open_cycle - reset_release_cycle);
  endtask

  task automatic set_config(int retry_limit, int burst_limit);
    reg_write(ADDR_CONFIG, 64'(retry_limit) | (64'(burst_limit) << 8));
  endtask

  task automatic set_map(int link, int station, logic [7:0] mask);
    reg_write(ADDR_STATION_MAP + 'h100 * link + 8 * station, 64'(mask));
  endtask

  task automatic set_all_mac(int mode);
    for (int l = 0; l < LINKS; l++)
      mac_mode[l] = mode;
  endtask

  task automatic expect_counter(int address, int expected, string what);
    logic [63:0] value;
    reg_read(address, value);
    if (value != 64'(expected))
      model.error($sformatf("%s: counter 0x%04h reads %0d, expected %0d", what, address, value, expected));
  endtask

  // Wait for the window start of one queue
  task automatic wait_window(int q, int start, int limit = 5000);
    int waited = 0;
    while (model.queues[q].window_start != start && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("queue %0d: window start %0d, waited for %0d", q, model.queues[q].window_start, start));
  endtask

  // Wait until the MPDUs of one queue before an SN have been sent
  task automatic wait_sent(int q, int next_sn, int limit = 5000);
    int waited = 0;
    while (sn_diff(model.queues[q].next_sn, next_sn) >= 2048 && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("queue %0d: next SN %0d, waited for %0d", q, model.queues[q].next_sn, next_sn));
  endtask

  task automatic wait_tx_quiet(int quiet = QUIET + 8, int limit = 10000);
    int waited = 0;
    while (waited < limit) begin
      if (cycle - tx_last_valid[0] > quiet && cycle - tx_last_valid[1] > quiet && cycle - tx_last_valid[2] > quiet)
        break;
      step(1);
      waited++;
    end
  endtask

  `include "bmu_tb_tests.sv"
  `include "bmu_tb_closed.sv"
  `include "bmu_tb_limit.sv"
  `include "bmu_tb_sweep.sv"
  `include "bmu_tb_wake_cases.sv"
  `include "bmu_tb_admission_cases.sv"
  `include "bmu_tb_write_cases.sv"
  `include "bmu_tb_store_cases.sv"
  `include "bmu_tb_order_cases.sv"
  `include "bmu_tb_turn_cases.sv"

  // Watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    model.error($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin
    model = new();
    for (int l = 0; l < LINKS; l++) begin
      ev_queue[l] = new();
      tx_capture_of[l] = new();
    end
    for (int q = 0; q < QUEUES; q++)
      mac_delivered[q] = new();
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist_en = 1'b0;
    test_scan_in = '0;
    host_tvalid = 1'b0;
    host_tdata = '0;
    host_tkeep = '0;
    host_tlast = 1'b0;
    cpl_tready = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      tx_tready[l] = 1'b0;
      ev_tvalid[l] = 1'b0;
      ev_tdata[l] = '0;
      tx_ready_pct[l] = 100;
      tx_hold[l] = 0;
      mac_mode[l] = MAC_ALL;
      mac_hole_pct[l] = 0;
      mac_stale_pct[l] = 0;
      tx_last_valid[l] = 0;
    end
    cpl_ready_pct = 100;
    cpl_hold = 0;
    prev_rst_n = 0;
    gen_short_pct = 40;
    gen_long_pct = 40;
    gen_max_length = 4095;
    gen_gap_pct = 0;
    gen_reg_pct = 0;
    gen_margin = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));
    model.trace = trace_on;
    model.test_name = test_name;
    $display("[0] run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    if (trace_on)
      $display("TRACE T %s", test_name);
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    step(10);
    rst_core_n = 1'b1;
    run_test();
    finish_run();
  end

  task automatic finish_run();
    $display("[%0d] %s: %0d MPDUs admitted, %0d sent, %0d retried, %0d acknowledged, %0d dropped, %0d discards, %0d completions",
             cycle, test_name, model.mpdus_admitted, model.mpdus_sent, model.mpdus_retried, model.mpdus_acked,
             model.mpdus_dropped, model.discards, model.window_completions + model.drop_completions + model.register_responses);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d errors", cycle, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
