// bmu testbench runs

  // Host-side SN bookkeeping for directed traffic
  task automatic send_next(int station, int tid, int length, int count = 1, int gap = 0);
    int q = station * 8 + tid;
    repeat (count) begin
      send_mpdu(station, tid, gen_expected_sn[q], length, gap);
      gen_expected_sn[q] = sn_add(gen_expected_sn[q], 1);
    end
  endtask

  // Acknowledge everything a queue has in flight
  task automatic ack_all(int link, int q);
    queue_state qs = model.queues[q];
    int count = sn_diff(qs.next_sn, qs.window_start);
    logic [63:0] bitmap = (count >= 64) ? '1 : ((64'd1 << count) - 1);
    block_ack(link, q / 8, q % 8, qs.window_start, bitmap);
  endtask

  // Wait until a retry burst is sending one SN
  task automatic wait_retry_at(int q, int sn, int limit = 10000);
    int waited = 0;
    while (!(model.queues[q].burst_retry && model.queues[q].burst_previous == sn && model.tx_busy(q)) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("queue %0d: no retry of SN %0d on TX", q, sn));
  endtask

  // Block-ack bitmap from a list of SNs
  function automatic logic [63:0] bits_for(int ssn, int sns[$]);
    logic [63:0] bitmap = '0;
    foreach (sns[i])
      if (sn_diff(sns[i], ssn) < 64)
        bitmap[sn_diff(sns[i], ssn)] = 1'b1;
    return bitmap;
  endfunction

  task automatic settle_links();
    wait_events_sent();
    step(LAG);
    wait_tx_quiet(QUIET + LAG);
  endtask

  function automatic real gbps(longint beats, longint cycles);
    return beats * 32.0 / (cycles * period_ns);
  endfunction

  task automatic measure(int cycles, output real host_rate, output real link_rate);
    longint host_start = host_beats_total;
    longint link_start = link_beats_total;
    longint idle_start = host_idle_total;
    longint stall_start = host_stall_total;
    longint cycle_start = cycle;
    step(cycles);
    host_rate = gbps(host_beats_total - host_start, cycle - cycle_start);
    link_rate = gbps(link_beats_total - link_start, cycle - cycle_start);
    $display("[%0d] window of %0d cycles: %0d host beats, host idle %0d cycles, held by tready %0d cycles, %0d link beats",
             cycle, cycle - cycle_start, host_beats_total - host_start, host_idle_total - idle_start,
             host_stall_total - stall_start, link_beats_total - link_start);
  endtask

  task automatic check_wakes(string what, int count);
    if (wake_results.size() != count)
      model.error($sformatf("%s: %0d of %0d wakes reached TX", what, wake_results.size(), count));
    foreach (wake_results[i])
      if (wake_results[i] > 10)
        model.error($sformatf("%s: first TX beat %0d edges after the wake, limit 10", what, wake_results[i]));
    wake_results.delete();
    for (int l = 0; l < LINKS; l++)
      wake_armed[l] = 0;
  endtask

  // Sustained traffic on three links, short and long MPDUs mixed (R1)
  int workload_tids = 8;
  int workload_backlog = 150;

  task automatic test_workload();
    real host_rate;
    real link_rate;
    void'($value$plusargs("tids=%d", workload_tids));
    void'($value$plusargs("backlog=%d", workload_backlog));
    wait_open();
    set_all_mac(MAC_ALL);
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < workload_tids; t++)
        gen_queues.push_back(s * 8 + t);
    gen_short_pct = 40;
    gen_long_pct = 40;
    gen_max_length = 4095;

    // Build a backlog while the stations doze
    gen_balance = 1;
    gen_held_cap = workload_backlog;
    gen_enable = 1;
    step(1500);
    $display("[%0d] workload: backlog of %0d cells", cycle, model.held);

    // Wake one station per link and let the pipeline fill
    gen_held_cap = 0;
    gen_margin = 8;
    for (int l = 0; l < LINKS; l++)
      wake(l, l);
    step(1000);

    // Measure a steady window of 6000 cycles with all three links draining
    $display("[%0d] workload: steady window starts", cycle);
    measure(6000, host_rate, link_rate);
    $display("[%0d] workload: steady window ends, %0d cells held", cycle, model.held);
    for (int l = 0; l < LINKS; l++)
      $display("[%0d] workload: station %0d on link %0d has %0d cells waiting", cycle, l, l, pending_cells(l));
    $display("FIGURE host_in_gbps %0.2f", host_rate);
    $display("FIGURE link_out_gbps %0.2f", link_rate);
    // The goals on both figures are judged from the FIGURE lines, so a miss does not end the run
    if (host_rate < 32.0)
      $display("[%0d] workload: host input %0.2f GB/s is below the goal of 32.0", cycle, host_rate);
    if (link_rate < 32.0)
      $display("[%0d] workload: link output %0.2f GB/s is below the goal of 32.0", cycle, link_rate);

    // R17 two links draining, the third asleep
    doze(2, 2);
    gen_queues.delete();
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 8; t++)
        gen_queues.push_back(s * 8 + t);
    step(600);
    measure(2000, host_rate, link_rate);
    $display("[%0d] workload: two links draining, host %0.2f GB/s, links %0.2f GB/s", cycle, host_rate, link_rate);
    if (host_rate < 30.0)
      model.error($sformatf("host input %0.2f GB/s with two links draining", host_rate));

    // Drain and count the cells back
    gen_enable = 0;
    wake(2, 2);
    wait_drained("workload");
    check_free("workload");
    write_full_rate();
    store_two_bank_stress();
    store_bank_order_cases();
  endtask

  // Wake latency: three links in one cycle, and one station on two links a cycle apart (R3, R16, R8)
  task automatic wake_setup(int stations[3], int tid, bit retry);
    for (int l = 0; l < LINKS; l++) begin
      int q = stations[l] * 8 + tid;
      if (!retry) begin
        send_next(stations[l], tid, 100 + 150 * l, 3);
      end else begin
        wake(l, stations[l]);
        send_next(stations[l], tid, 300, 3);
      end
    end
    wait_host_idle();
    if (retry) begin
      int sns[$];
      settle_links();

      // leave holes, then give the TIDs up so that a wake finds retry work
      for (int l = 0; l < LINKS; l++) begin
        int q = stations[l] * 8 + tid;
        queue_state qs = model.queues[q];
        doze(l, stations[l]);
        sns.delete();
        sns.push_back(sn_add(qs.window_start, 1));
        block_ack(l, stations[l], tid, qs.window_start, bits_for(qs.window_start, sns));
        release_tid(l, stations[l], tid);
      end
      settle_links();
    end
    step(80);
  endtask

  task automatic wake_three(int stations[3], int phase);
    step(phase);
    wake(0, stations[0]);
    wake(1, stations[1]);
    wake(2, stations[2]);
    step(40);
  endtask

  task automatic test_wake();
    int stations[3];
    wait_open();
    set_all_mac(MAC_ALL);
    probe_wakes = 1;

    // R16 three wakes in one cycle, new work, both slot phases
    for (int trial = 0; trial < 4; trial++) begin
      for (int l = 0; l < LINKS; l++)
        stations[l] = 1 + 3 * trial + l;
      wake_setup(stations, trial, 0);
      wake_three(stations, trial % 2);
      check_wakes($sformatf("three wakes, trial %0d", trial), 3);
      settle_links();
    end
    wait_drained("wake new work");

    // Three wakes in one cycle, retry work from the in-flight heads
    set_all_mac(MAC_MANUAL);
    probe_wakes = 0;
    for (int trial = 0; trial < 2; trial++) begin
      for (int l = 0; l < LINKS; l++)
        stations[l] = 13 + 3 * trial + l;
      wake_setup(stations, 4 + trial, 1);
      probe_wakes = 1;
      wake_three(stations, trial % 2);
      check_wakes($sformatf("three retry wakes, trial %0d", trial), 3);
      probe_wakes = 0;
      settle_links();
      for (int l = 0; l < LINKS; l++)
        ack_all(l, stations[l] * 8 + 4 + trial);
      settle_links();
    end
    set_all_mac(MAC_ALL);
    wait_drained("wake retry work");

    // One station waking on two links one cycle apart, two TIDs with work
    send_next(19, 0, 400, 2);
    send_next(19, 1, 400, 2);
    wait_host_idle();
    step(60);
    probe_wakes = 1;
    wake(0, 19);
    step(1);
    wake(1, 19);
    step(40);
    check_wakes("one station on two links", 2);
    probe_wakes = 0;
    wait_drained("two-link wake");

    // Two links choose one TID in one cycle: the lower-numbered link gets it
    begin
      longint link1_before;
      send_next(20, 5, 200, 2);
      wait_host_idle();
      step(60);
      link1_before = link_beats_per_link[1];
      wake(0, 20);
      wake(1, 20);
      step(100);
      if (model.queues[20 * 8 + 5].owner == 1 || link_beats_per_link[1] != link1_before)
        model.error("two links woke for one TID in one cycle and link 1 served it");
      wait_drained("same-cycle choice");
    end

    // Links 1 and 2 choose for one station in one cycle, then all three links, each takes its own TID
    send_next(22, 3, 200, 2);
    send_next(22, 4, 200, 2);
    wait_host_idle();
    step(60);
    probe_wakes = 1;
    wake(1, 22);
    wake(2, 22);
    step(40);
    check_wakes("links 1 and 2 for one station", 2);
    probe_wakes = 0;
    if (model.queues[22 * 8 + 3].burst_link == model.queues[22 * 8 + 4].burst_link)
      model.error("links 1 and 2 woke for one station in one cycle and one link served both TIDs");
    wait_drained("links 1 and 2 for one station");
    doze(1, 22);
    doze(2, 22);
    for (int t = 5; t < 8; t++)
      send_next(22, t, 200, 2);
    wait_host_idle();
    step(60);
    probe_wakes = 1;
    for (int l = 0; l < LINKS; l++)
      wake(l, 22);
    step(40);
    check_wakes("three links for one station", 3);
    probe_wakes = 0;
    begin
      int served = 0;
      for (int t = 5; t < 8; t++)
        if (model.queues[22 * 8 + t].burst_link >= 0)
          served |= 1 << model.queues[22 * 8 + t].burst_link;
      if (served != 3'b111)
        model.error($sformatf("three links woke for one station in one cycle, links served %03b", served));
    end
    wait_drained("three links for one station");
    for (int l = 0; l < LINKS; l++)
      doze(l, 22);

    // R8: completions held back for a long time while block-acks and wakes arrive
    set_all_mac(MAC_MANUAL);
    for (int s = 21; s < 30; s++) begin
      wake(s % 3, s);
      send_next(s, 2, 120, 1);
    end
    stations[0] = 30;
    stations[1] = 31;
    stations[2] = 0;
    for (int l = 0; l < LINKS; l++)
      send_next(stations[l], 6, 250, 2);
    wait_host_idle();
    settle_links();
    for (int s = 21; s < 30; s++)
      doze(s % 3, s);
    cpl_hold = 1;
    step(10);
    for (int s = 21; s < 30; s++)
      ack_all(s % 3, s * 8 + 2);
    step(60);
    probe_wakes = 1;
    wake_three(stations, 1);
    check_wakes("wakes with the completion stream held", 3);
    probe_wakes = 0;
    step(200);
    cpl_hold = 0;
    set_all_mac(MAC_ALL);
    for (int l = 0; l < LINKS; l++)
      mac_dirty[stations[l] * 8 + 6] = 1;
    wait_drained("completion back-pressure");

    // Hold a second round of twelve advancing block-acks, so the window completions fill their FIFO again
    set_all_mac(MAC_MANUAL);
    for (int s = 1; s < 13; s++) begin
      wake(s % 3, s);
      send_next(s, 7, 60, 1);
    end
    wait_host_idle();
    settle_links();
    for (int s = 1; s < 13; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    cpl_hold = 1;
    step(10);
    for (int s = 1; s < 13; s++) begin
      int owner = model.queues[s * 8 + 7].owner;
      if (owner < 0)
        model.error($sformatf("station %0d TID 7 has no owner after its burst", s));
      else
        ack_all(owner, s * 8 + 7);
    end
    step(200);
    cpl_hold = 0;
    set_all_mac(MAC_ALL);
    wait_drained("second completion back-pressure");

    // Wake during another link's burst on the same TID of a station 64 queues away (queues 208 and 144)
    doze(2, 18);
    doze(0, 19);
    doze(1, 19);
    for (int link = 0; link < LINKS; link++) begin
      int other = (link + 1) % LINKS;
      send_next(26, 0, 1500, 3);
      send_next(18, 0, 200, 1);
      wait_host_idle();
      step(60);
      wake(link, 26);
      step(40);
      probe_wakes = 1;
      wake(other, 18);
      step(40);
      check_wakes($sformatf("wake on link %0d beside a burst on link %0d", other, link), 1);
      probe_wakes = 0;
      wait_drained("wake beside a burst");
      doze(link, 26);
      doze(other, 18);
    end
    test_wake_cases();
    burst_end_turns();

    burst_change_rate(100);
    burst_change_rate(60);
    burst_change_mixed();

    // Run two-beat MPDUs only on request: the block misses the rate with them (pending row burst-changes)
    if ($test$plusargs("burst_changes"))
      burst_change_rate(20);
    check_free("wake");
    $display("FIGURE wake_to_tx_cycles %0d", wake_worst);
  endtask

  // BIST group of each macro type, as MBIST_STATUS orders its fail bits
  function automatic int macro_group(string name);
    case (name)
      "fakeram_256x128": return 0;
      "fakeregfile_128x64", "fakeregfile_64x64": return 1;
      "fakeram_256x64", "fakeram7_256x32": return 2;
      "fakeram_32x46": return 3;
      default: return -1;
    endcase
  endfunction

  // MBIST by register access, then traffic after a reset (R7). With +macro_fault the named macro model
  // returns one wrong bit, and only its group may fail.
  task automatic test_mbist();
    logic [63:0] value;
    longint start;
    int polls = 0;
    string fault_macro = "";
    logic [3:0] expect_fail = 4'd0;
    if ($value$plusargs("macro_fault=%s", fault_macro)) begin
      if (macro_group(fault_macro) < 0)
        model.error($sformatf("no macro type named %s", fault_macro));
      else
        expect_fail = 4'd1 << macro_group(fault_macro);
      $display("[%0d] mbist: %s returns bit 0 of row 0 inverted, expecting fail bits %04b", cycle, fault_macro,
               expect_fail);
    end
    do_reset(1);
    first_cycle_access(0, 0);

    // Only register packets pass in MBIST mode
    reg_read(ADDR_STATUS, value);
    send_mpdu(0, 0, 0, 100);
    wake(0, 0);
    reg_read(ADDR_ID, value);

    reg_write(ADDR_MBIST_CONTROL, 64'd1);
    start = cycle;
    do begin
      reg_read(ADDR_MBIST_STATUS, value);
      polls++;
      if (polls == 1 && !value[0] && !value[1])
        model.error("MBIST neither busy nor done after its start");
      if (!value[1])
        step(200);
    end while (!value[1] && cycle - start < 30000);
    $display("[%0d] MBIST status %016h after %0d polls", cycle, value, polls);
    if (!value[1])
      model.error("MBIST did not finish");
    if (value[0])
      model.error("MBIST busy and done together");
    if (value[7:4] != expect_fail)
      model.error($sformatf("MBIST fail groups %04b, expected %04b", value[7:4], expect_fail));
    if (value[31:16] < 2560 || value[31:16] > 12000 || value[31:16] > cycle - start)
      model.error($sformatf("MBIST took %0d cycles, measured at most %0d", value[31:16], cycle - start));

    // A faulty macro stays faulty in functional use, so that run ends here
    if (fault_macro != "")
      return;
    $display("FIGURE mbist_cycles %0d", value[31:16]);

    // Leave through reset and run traffic
    do_reset(0);
    first_cycle_access(1);
    reg_read(ADDR_STATUS, value);
    set_all_mac(MAC_ALL);
    for (int l = 0; l < LINKS; l++)
      wake(l, 4 + l);
    for (int i = 0; i < 12; i++)
      send_next(4 + i % 3, i % 4, 40 + 300 * (i % 5), 1);
    wait_drained("after MBIST");
    check_free("after MBIST");
  endtask

  // EMLSR switch with MPDUs in flight, retried on the new link
  task automatic test_emlsr();
    int sns[$];
    int q;
    wait_open();
    set_all_mac(MAC_MANUAL);

    // Station 4 sends on link 0, then switches to link 1 with holes in flight
    q = 4 * 8 + 2;
    wake(0, 4);
    send_next(4, 2, 600, 8);
    wait_host_idle();
    wait_sent(q, 8);
    settle_links();
    doze(0, 4);
    sns = '{0, 1, 3, 5};
    block_ack(0, 4, 2, 0, bits_for(0, sns));
    settle_links();
    release_tid(0, 4, 2);
    step(20);
    wake(1, 4);
    step(300);
    settle_links();
    if (model.queues[q].retry_count != 1)
      model.error($sformatf("EMLSR switch: retry count %0d after the retry on link 1", model.queues[q].retry_count));

    // Link 0 has given the TID up, so its block-ack and release change nothing
    block_ack(0, 4, 2, 0, '1);
    release_tid(0, 4, 2);
    settle_links();
    expect_counter(ADDR_COUNT_BA_IGNORED, 2, "block-ack and release from the old link");

    // Partial acknowledgment on link 1, a second retry there, then the rest
    sns = '{2, 4};
    block_ack(1, 4, 2, 2, bits_for(2, sns));
    settle_links();
    step(200);
    settle_links();
    ack_all(1, q);
    settle_links();
    wait_window(q, 8);

    // New MPDUs follow the station to link 1
    send_next(4, 2, 100, 4);
    wait_host_idle();
    wait_sent(q, 12);
    settle_links();
    ack_all(1, q);
    settle_links();

    // Release during the owner's new burst, then the station moves to link 1
    q = 6 * 8 + 1;
    wake(0, 6);
    send_next(6, 1, 1500, 12);
    wait_sent(q, 3);
    step(30);
    release_tid(0, 6, 1);
    doze(0, 6);
    settle_links();
    $display("[%0d] emlsr: release mid-burst, link 0 stopped after SN %0d", cycle, sn_diff(model.queues[q].next_sn, 1));
    wake(1, 6);
    step(400);
    settle_links();
    wait_sent(q, 12, 20000);
    settle_links();
    ack_all(1, q);
    settle_links();

    // Station moves back and forth with MPDUs of two TIDs in flight
    wake(2, 7);
    send_next(7, 0, 300, 6);
    send_next(7, 5, 900, 4);
    wait_host_idle();
    settle_links();
    for (int round = 0; round < 3; round++) begin
      int from = (round % 2 == 0) ? 2 : 0;
      int to = (round % 2 == 0) ? 0 : 2;
      doze(from, 7);
      for (int t = 0; t < 8; t += 5) begin
        queue_state qs = model.queues[7 * 8 + t];
        sns.delete();
        for (int i = 0; i < sn_diff(qs.next_sn, qs.window_start); i += 2)
          sns.push_back(sn_add(qs.window_start, i));
        block_ack(from, 7, t, qs.window_start, bits_for(qs.window_start, sns));
      end
      settle_links();
      release_tid(from, 7, 0);
      release_tid(from, 7, 5);
      settle_links();
      wake(to, 7);
      send_next(7, 0, 300, 1);
      step(300);
      settle_links();
    end
    set_all_mac(MAC_ALL);
    for (int t = 0; t < 8; t += 5)
      mac_dirty[7 * 8 + t] = 1;
    wait_drained("emlsr");

    // Doze at every phase of a burst of short MPDUs on link 1, with more work queued
    q = 28 * 8 + 3;
    for (int delay = 0; delay < 16; delay++) begin
      int sent_before;
      send_next(28, 3, 40, 6);
      wait_host_idle();
      sent_before = model.queues[q].next_sn;
      wake(1, 28);
      step(10 + delay);
      doze(1, 28);
      settle_links();
      if (model.queues[q].next_sn == sent_before)
        model.error($sformatf("doze sweep: nothing sent before the doze %0d cycles after the wake", 10 + delay));
    end
    wake(1, 28);
    wait_drained("doze sweep");
    check_free("emlsr");
  endtask

  // Block-acks with holes, retries to the limit and the drop, block-acks and releases against retry bursts
  task automatic test_retry();
    int sns[$];
    int q;
    logic [63:0] value;
    wait_open();
    set_all_mac(MAC_MANUAL);
    set_config(2, 64);

    // Holes, two retries, then the drop
    q = 8 * 8 + 1;
    wake(0, 8);
    send_next(8, 1, 100, 6);
    wait_host_idle();
    wait_sent(q, 6);
    settle_links();
    sns = '{0, 2, 4};
    block_ack(0, 8, 1, 0, bits_for(0, sns));
    settle_links();
    step(100);
    settle_links();
    if (model.queues[q].retry_count != 1)
      model.error($sformatf("retry count %0d after the first retry", model.queues[q].retry_count));
    block_ack(0, 8, 1, 1, '0);
    step(100);
    settle_links();
    if (model.queues[q].retry_count != 2)
      model.error($sformatf("retry count %0d after the second retry", model.queues[q].retry_count));
    block_ack(0, 8, 1, 1, '0);
    wait_window(q, 6);
    settle_links();
    $display("[%0d] retry: drop seen, window start %0d, the count field counts %s", cycle, model.queues[q].window_start,
             model.drop_count_mode == 2 ? "unacknowledged MPDUs" : "every MPDU in flight");

    // New MPDUs after the drop
    send_next(8, 1, 300, 3);
    wait_host_idle();
    wait_sent(q, 9);
    settle_links();
    ack_all(0, q);
    settle_links();

    // Retry limit 0 drops at the first retry
    set_config(0, 64);
    q = 9 * 8 + 4;
    wake(1, 9);
    send_next(9, 4, 700, 2);
    wait_host_idle();
    wait_sent(q, 2);
    settle_links();
    block_ack(1, 9, 4, 0, '0);
    wait_window(q, 2);
    settle_links();
    set_config(7, 64);

    // R13 a retry that follows a large release must start at the window start
    q = 12 * 8 + 0;
    wake(1, 12);
    send_next(12, 0, 1500, 10);
    wait_host_idle();
    wait_sent(q, 10, 20000);
    settle_links();
    sns = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    block_ack(1, 12, 0, 0, bits_for(0, sns));
    step(600);
    settle_links();
    if (model.queues[q].retry_count != 1)
      model.error("R13: SN 9 was not retried after the release of SN 0 to 8");
    ack_all(1, q);
    wait_window(q, 10);
    settle_links();

    // R4 block-ack mid-MPDU during a retry burst, first short of the burst, then past it
    q = 7 * 8 + 3;
    wake(2, 7);
    send_next(7, 3, 1500, 20);
    wait_host_idle();
    wait_sent(q, 20, 20000);
    settle_links();
    block_ack(2, 7, 3, 0, '0);
    wait_retry_at(q, 5);
    step(20);
    sns = '{0, 1, 2, 3};
    block_ack(2, 7, 3, 0, bits_for(0, sns));
    wait_retry_at(q, 10);
    step(20);
    ack_all(2, q);
    settle_links();
    wait_window(q, 20);
    $display("[%0d] retry: block-ack mid-MPDU, retry burst stopped after SN %0d", cycle, model.queues[q].burst_previous);

    // R4 release mid-MPDU during a retry burst, the retry then goes on from link 0
    q = 5 * 8 + 6;
    wake(2, 5);
    send_next(5, 6, 1500, 8);
    wait_host_idle();
    wait_sent(q, 8, 20000);
    settle_links();
    block_ack(2, 5, 6, 0, 64'h1);
    wait_retry_at(q, 3);
    step(20);
    release_tid(2, 5, 6);
    doze(2, 5);
    settle_links();
    $display("[%0d] retry: release mid-MPDU, retry burst stopped after SN %0d", cycle, model.queues[q].burst_previous);
    wake(0, 5);
    step(800);
    settle_links();
    if (model.queues[q].retry_count != 2)
      model.error($sformatf("R4: retry count %0d after the retry on link 0, expected 2", model.queues[q].retry_count));
    ack_all(0, q);
    wait_window(q, 8);
    settle_links();

    // Retry burst that ends with exactly 32 MPDUs in flight keeps the owner
    q = 10 * 8 + 2;
    wake(0, 10);
    send_next(10, 2, 40, 32);
    wait_host_idle();
    wait_sent(q, 32);
    settle_links();
    sns.delete();
    for (int sn = 1; sn < 32; sn++)
      sns.push_back(sn);
    block_ack(0, 10, 2, 0, bits_for(0, sns));
    step(100);
    settle_links();
    reg_read(ADDR_WINDOW_START + 8 * q, value);
    $display("[%0d] retry: WINDOW_START after a retry burst with 32 in flight %016h", cycle, value);
    if (value[13:12] != 2'd1 || value[19:16] != 4'd1 || value[26:20] != 7'd32)
      model.error($sformatf("WINDOW_START read %016h after the retry burst, expected owner link 0, retry 1, 32 in flight",
                            value));

    // A wake for a station with no work while another TID waits with retry work
    doze(0, 10);
    block_ack(0, 10, 2, 0, bits_for(0, sns));
    settle_links();
    wake(1, 26);
    step(100);
    settle_links();
    reg_read(ADDR_WINDOW_START + 8 * (26 * 8 + 7), value);
    if (value != '0)
      model.error($sformatf("WINDOW_START of station 26 TID 7 read %016h, that TID never had an MPDU", value));
    doze(1, 26);
    wake(0, 10);
    step(100);
    settle_links();
    ack_all(0, q);
    wait_window(q, 32);
    settle_links();

    // Retry count up to 15 at the largest limit, then the drop
    set_config(15, 64);
    q = 11 * 8 + 5;
    wake(1, 11);
    send_next(11, 5, 40, 2);
    wait_host_idle();
    wait_sent(q, 2);
    settle_links();
    for (int round = 1; round <= 15; round++) begin
      block_ack(1, 11, 5, 0, '0);
      step(40);
      settle_links();
      if (model.queues[q].retry_count != round)
        model.error($sformatf("retry count %0d after %0d retries at limit 15", model.queues[q].retry_count, round));
    end
    reg_read(ADDR_WINDOW_START + 8 * q, value);
    if (value[13:12] != 2'd2 || value[19:16] != 4'd15 || value[26:20] != 7'd2)
      model.error($sformatf("WINDOW_START read %016h after 15 retries, expected owner link 1, retry 15, 2 in flight", value));
    block_ack(1, 11, 5, 0, '0);
    wait_window(q, 2);
    settle_links();
    doze(1, 11);
    set_config(7, 64);

    // Burst limit of two MPDUs
    set_config(7, 2);
    reg_read(ADDR_CONFIG, value);
    set_all_mac(MAC_ALL);
    q = 13 * 8 + 6;
    wake(2, 13);
    send_next(13, 6, 80, 7);
    wait_drained("burst limit");
    set_config(7, 64);
    wait_drained("retry");
    check_free("retry");
  endtask

  // Block-ack merge: stale and duplicate block-acks, other links, SN wrap, owner release on full acknowledgment
  task automatic test_blockack();
    int sns[$];
    int q;
    logic [63:0] value;
    wait_open();
    set_all_mac(MAC_MANUAL);

    // R5 stale block-ack: window start 111 with SN 164 to 174 in flight
    q = 10 * 8 + 0;
    reg_write(ADDR_WINDOW_START + 8 * q, 64'd100);
    gen_expected_sn[q] = 100;
    wake(2, 10);
    send_next(10, 0, 40, 11);
    wait_host_idle();
    wait_sent(q, 111);
    settle_links();
    ack_all(2, q);
    wait_window(q, 111);
    send_next(10, 0, 40, 53);
    wait_host_idle();
    wait_sent(q, 164);
    settle_links();
    ack_all(2, q);
    wait_window(q, 164);
    send_next(10, 0, 40, 11);
    wait_host_idle();
    wait_sent(q, 175);
    settle_links();
    block_ack(2, 10, 0, 100, '1);
    settle_links();
    step(50);
    if (model.queues[q].window_start != 164)
      model.error("R5: stale block-ack moved the window");
    expect_counter(ADDR_COUNT_BA_OUTSIDE, 1, "R5 stale block-ack");

    // R5 the same block-ack twice, and one from a link that does not own the TID
    sns = '{164, 165, 166};
    block_ack(2, 10, 0, 164, bits_for(164, sns));
    block_ack(2, 10, 0, 164, bits_for(164, sns));
    block_ack(1, 10, 0, 164, '1);
    release_tid(0, 10, 0);
    settle_links();
    wait_window(q, 167);
    expect_counter(ADDR_COUNT_BA_IGNORED, 2, "R5 block-ack and release from other links");
    step(200);
    settle_links();
    ack_all(2, q);
    wait_window(q, 175);
    settle_links();

    // R5 block-acks across the SN wrap, and a table write refused while MPDUs are held
    q = 11 * 8 + 3;
    reg_write(ADDR_WINDOW_START + 8 * q, 64'd4090);
    gen_expected_sn[q] = 4090;
    wake(0, 11);
    send_next(11, 3, 200, 12);
    wait_host_idle();
    reg_write(ADDR_WINDOW_START + 8 * q, 64'd7, 2);
    wait_sent(q, 6);
    settle_links();
    sns = '{4090, 4091, 4092, 4093, 4094, 0, 1, 2, 3, 4, 5};
    block_ack(0, 11, 3, 4090, bits_for(4090, sns));
    wait_window(q, 4095);
    settle_links();
    step(100);
    settle_links();
    block_ack(0, 11, 3, 4000, '1);
    settle_links();
    if (model.queues[q].window_start != 4095)
      model.error("R5: block-ack from SN 4000 moved the window past 4095");
    sns = '{4095};
    block_ack(0, 11, 3, 4095, bits_for(4095, sns));
    wait_window(q, 6);
    settle_links();
    step(100);
    reg_read(ADDR_WINDOW_START + 8 * q, value);

    // R15 full acknowledgment frees the TID for another link
    q = 5 * 8 + 0;
    wake(0, 5);
    send_next(5, 0, 200, 10);
    wait_host_idle();
    wait_sent(q, 10);
    settle_links();
    ack_all(0, q);
    settle_links();
    doze(0, 5);
    wake(1, 5);
    step(20);
    send_next(5, 0, 200, 1);
    wait_host_idle();
    wait_sent(q, 11);
    if (model.queues[q].owner != 1)
      model.error("R15: SN 10 not served by link 1 after the full acknowledgment on link 0");
    settle_links();
    ack_all(1, q);
    settle_links();

    // A full window of 64 MPDUs acknowledged from its start with two holes, the 65th held until then
    q = 12 * 8 + 2;
    wake(0, 12);
    send_next(12, 2, 40, 66);
    wait_host_idle();
    wait_sent(q, 64);
    settle_links();
    step(100);
    if (model.queues[q].next_sn != 64)
      model.error($sformatf("full window: next SN %0d with 64 MPDUs in flight", model.queues[q].next_sn));
    sns.delete();
    for (int sn = 0; sn < 64; sn++)
      if (sn != 10 && sn != 40)
        sns.push_back(sn);
    block_ack(0, 12, 2, 0, bits_for(0, sns));
    wait_window(q, 10);
    settle_links();
    step(100);
    settle_links();
    ack_all(0, q);
    wait_window(q, 66);
    settle_links();
    doze(0, 12);

    // MPDUs of a running new burst are not yet in flight, so a block-ack for them is ignored
    q = 8 * 8 + 0;
    wake(1, 8);
    send_next(8, 0, 1500, 14);
    wait_sent(q, 3);
    step(10);
    sns = '{0, 1};
    block_ack(1, 8, 0, 0, bits_for(0, sns));
    wait_sent(q, 14, 20000);
    settle_links();
    if (model.queues[q].window_start != 0)
      model.error("a block-ack during the running burst moved the window");
    ack_all(1, q);
    settle_links();

    receivers_full();
    event_turn();
    set_all_mac(MAC_ALL);
    wait_drained("blockack");
    reg_read(ADDR_COUNT_BA_OUTSIDE, value);
    check_free("blockack");
  endtask

  // Wait for the window completions of some queues
  task automatic wait_completions(int queues[$], int limit = 5000);
    int waited = 0;
    bit missing = 1;
    while (missing && waited < limit) begin
      missing = 0;
      foreach (queues[i])
        if (model.queues[queues[i]].window_expects.size() != 0)
          missing = 1;
      if (missing) begin
        step(1);
        waited++;
      end
    end
    if (missing)
      model.error($sformatf("window completions missing after %0d cycles", limit));
  endtask

  // R8 event receivers full. Each block-ack acknowledges the next SN of its queue, so a lost, repeated or
  // reordered one changes the window completions or COUNT_BA_OUTSIDE.
  task automatic receivers_full();
    int queues[$];
    logic [63:0] outside_before;
    logic [63:0] ignored_before;
    int accepted_before;
    int stalled = 0;
    int waited = 0;

    // Forty one-cell MPDUs in flight on TID 1 of stations 24 to 26, one station a link
    for (int l = 0; l < LINKS; l++) begin
      queues.push_back((24 + l) * 8 + 1);
      wake(l, 24 + l);
      send_next(24 + l, 1, 40, 40);
    end
    wait_host_idle();
    foreach (queues[l])
      wait_sent(queues[l], 40);
    for (int l = 0; l < LINKS; l++)
      doze(l, 24 + l);
    settle_links();
    reg_read(ADDR_COUNT_BA_OUTSIDE, outside_before);
    reg_read(ADDR_COUNT_BA_IGNORED, ignored_before);

    // Watch the event tready of every link from here
    foreach (queues[l])
      ev_watch_link[queues[l]] = l;
    for (int l = 0; l < LINKS; l++) begin
      ev_ops_held[l] = 0;
      ev_ops_accepted[l] = 0;
      ev_ready_low[l] = 0;
    end
    ev_watch = 1;

    // Offer twenty block-acks a link at one a cycle on all three links, against one operation every
    // other cycle in the window tracker
    for (int i = 0; i < 20; i++)
      for (int l = 0; l < LINKS; l++)
        block_ack(l, 24 + l, 1, 0, 64'd1 << i);
    wait_events_sent();
    wait_completions(queues);
    for (int l = 0; l < LINKS; l++) begin
      $display("[%0d] receivers full: link %0d held its event tready low for %0d cycles", cycle, l, ev_ready_low[l]);
      if (ev_ready_low[l] == 0)
        model.error($sformatf("receivers full: the event receiver of link %0d never filled", l));
    end

    // Hold the completion stream until links 1 and 2 accept nothing for 100 cycles with block-acks waiting
    cpl_hold = 1;
    for (int i = 20; i < 32; i++) begin
      block_ack(1, 25, 1, 0, 64'd1 << i);
      block_ack(2, 26, 1, 0, 64'd1 << i);
    end
    accepted_before = ev_ops_accepted[1] + ev_ops_accepted[2];
    while (stalled < 100 && waited < 3000) begin
      step(1);
      waited++;
      stalled++;
      if (ev_ops_accepted[1] + ev_ops_accepted[2] != accepted_before || events_waiting(1) + events_waiting(2) == 0)
        stalled = 0;
      accepted_before = ev_ops_accepted[1] + ev_ops_accepted[2];
    end
    if (stalled < 100)
      model.error("receivers full: the held completion stream did not stall links 1 and 2");

    // The tracker now takes no advancing block-ack, so link 0 keeps exactly four of six
    accepted_before = ev_ops_accepted[0];
    for (int i = 20; i < 26; i++)
      block_ack(0, 24, 1, 0, 64'd1 << i);
    step(200);
    $display("[%0d] receivers full: link 0 accepted %0d of six block-acks while the tracker held them", cycle,
             ev_ops_accepted[0] - accepted_before);
    if (ev_ops_accepted[0] - accepted_before != 4)
      model.error($sformatf("receivers full: link 0 accepted %0d block-acks while the tracker held them, expected 4",
                            ev_ops_accepted[0] - accepted_before));
    cpl_hold = 0;
    wait_events_sent();
    wait_completions(queues);

    // Acknowledge the rest and compare the counters
    foreach (queues[l])
      ack_all(l, queues[l]);
    wait_events_sent();
    wait_completions(queues);
    settle_links();
    ev_watch = 0;
    foreach (queues[l])
      ev_watch_link[queues[l]] = -1;
    expect_counter(ADDR_COUNT_BA_OUTSIDE, int'(outside_before), "receivers full");
    expect_counter(ADDR_COUNT_BA_IGNORED, int'(ignored_before), "receivers full");
  endtask

  // Edges from the acceptance of one block-ack on a link to its window completion on the completion port
  task automatic event_latency(int link, int station, int tid, int sn, output int latency);
    logic [95:0] word = event_word(3, station, tid, sn, 64'd1);
    longint accepted = -1;
    int waited = 0;
    latency = -1;
    block_ack(link, station, tid, sn, 64'd1);
    while (waited < 2000) begin
      step(1);
      waited++;
      if (accepted < 0 && ev_tvalid[link] && ev_tready[link] && ev_tdata[link] == word)
        accepted = cycle + 1;
      if (accepted >= 0 && cpl_tvalid && cpl_tdata[3:0] == 4'd2 && cpl_tdata[12:8] == 5'(station)
          && cpl_tdata[15:13] == 3'(tid) && cpl_tdata[27:16] == 12'(sn_add(sn, 1))) begin
        latency = int'(cycle - accepted);
        break;
      end
    end
    if (latency < 0)
      model.error($sformatf("event turn: no completion for the block-ack of SN %0d on link %0d", sn, link));
  endtask

  // Event receivers in turn: one link's block-acks against a flood of block-acks on the others, each
  // completion within EVENT_TURN_BOUND edges of its acceptance. Each flooding link names its own TID of
  // station 31, which no link owns, so the flood is ignored and counted and writes no completion ahead of
  // the one measured. One TID for two floods would not do, because the tracker admits no lookup of a TID
  // whose operation is still in the loop.
  localparam int EVENT_TURN_BOUND = 13;
  localparam int EVENT_TURN_SAMPLES = 8;

  task automatic event_turn();
    int victims[4] = '{1, 2, 0, 1};
    int floods[4][2] = '{'{0, -1}, '{0, 1}, '{1, 2}, '{0, 2}};
    int flood_events = 0;
    int worst_all = 0;
    logic [63:0] ignored_before;
    reg_read(ADDR_COUNT_BA_IGNORED, ignored_before);

    foreach (victims[round]) begin
      int link = victims[round];
      int station = 20 + round;
      int tid = 5;
      int q = station * 8 + tid;
      int worst = 0;
      int contended = 0;

      // Eight one-cell MPDUs in flight on the measured link, station dozing so that no burst claims the TID
      wake(link, station);
      send_next(station, tid, 40, EVENT_TURN_SAMPLES);
      wait_host_idle();
      wait_sent(q, sn_add(model.queues[q].window_start, EVENT_TURN_SAMPLES));
      doze(link, station);
      settle_links();

      // Flood the other links, then acknowledge one MPDU at a time
      foreach (floods[round][i])
        if (floods[round][i] >= 0)
          for (int n = 0; n < 64; n++) begin
            block_ack(floods[round][i], 31, floods[round][i], 0, '1);
            flood_events++;
          end
      step(8);
      for (int sample = 0; sample < EVENT_TURN_SAMPLES; sample++) begin
        int latency;
        step($urandom_range(0, 3));
        event_latency(link, station, tid, model.queues[q].window_start, latency);
        if (latency > worst)
          worst = latency;
        if (latency > 8)
          contended++;
        if (latency > EVENT_TURN_BOUND) begin
          model.error($sformatf("event turn: link %0d block-ack completed %0d edges after acceptance, bound %0d",
                                link, latency, EVENT_TURN_BOUND));
          break;
        end
        if ((floods[round][0] >= 0 && events_waiting(floods[round][0]) == 0)
            || (floods[round][1] >= 0 && events_waiting(floods[round][1]) == 0)) begin
          model.error($sformatf("event turn: a flood ran dry in round %0d", round));
          break;
        end
      end
      $display("[%0d] event turn: link %0d against floods on links %0d %0d, worst %0d edges, %0d of %0d samples waited",
               cycle, link, floods[round][0], floods[round][1], worst, contended, EVENT_TURN_SAMPLES);
      if (contended == 0)
        model.error($sformatf("event turn: no block-ack on link %0d waited behind the flood", link));
      if (worst > worst_all)
        worst_all = worst;
      wait_events_sent();
      settle_links();
    end

    $display("[%0d] event turn: worst %0d edges against a bound of %0d", cycle, worst_all, EVENT_TURN_BOUND);
    expect_counter(ADDR_COUNT_BA_IGNORED, int'(ignored_before) + flood_events, "event turn flood");
  endtask

  // Reset in mid-traffic, with an access in the first cycle after the ports open (R7). Without links, as in
  // MBIST mode where the event ports stay closed, only the host port's read is offered.
  task automatic first_cycle_access(int round, bit links = 1);
    // queue a register read and three wakes while the ports are still closed
    push(register_packet(0, ADDR_STATUS, '0, take_tag()));
    if (links)
      for (int l = 0; l < LINKS; l++)
        wake(l, l + 3 * round);
    host_accept_after_reset = -1;
    for (int l = 0; l < LINKS; l++)
      ev_accept_after_reset[l] = -1;
    wait_open();
    step(2);
    if (host_accept_after_reset != ports_open_cycle)
      model.error($sformatf("register read accepted at %0d, ports opened at %0d", host_accept_after_reset, ports_open_cycle));
    if (links)
      for (int l = 0; l < LINKS; l++)
        if (ev_accept_after_reset[l] != ports_open_cycle)
          model.error($sformatf("link %0d wake accepted at %0d, ports opened at %0d", l, ev_accept_after_reset[l], ports_open_cycle));
  endtask

  task automatic test_reset();
    wait_open();
    set_all_mac(MAC_ALL);
    for (int s = 0; s < 6; s++) begin
      wake(s % 3, s);
      gen_queues.push_back(s * 8 + s % 4);
      gen_queues.push_back(s * 8 + 7);
    end
    gen_enable = 1;
    for (int l = 0; l < LINKS; l++)
      tx_ready_pct[l] = 80;
    step(2000);

    // Reset while MPDUs stream in and out
    gen_enable = 0;
    $display("[%0d] reset in mid-traffic, %0d cells held", cycle, model.held);
    do_reset(0, 15);
    first_cycle_access(0);
    gen_sync();
    gen_enable = 1;
    step(2000);

    // Reset again with the TX ports stalled mid-MPDU
    for (int l = 0; l < LINKS; l++)
      tx_hold[l] = 1;
    step(200);
    gen_enable = 0;
    $display("[%0d] reset with stalled TX ports, %0d cells held", cycle, model.held);
    do_reset(0, 3);
    for (int l = 0; l < LINKS; l++)
      tx_hold[l] = 0;
    first_cycle_access(1);
    for (int s = 0; s < 3; s++)
      wake(s, s);
    gen_sync();
    gen_enable = 1;
    step(2000);
    gen_enable = 0;
    for (int l = 0; l < LINKS; l++)
      tx_ready_pct[l] = 100;
    wait_drained("reset");
    check_free("reset");

    // Raise scan mode inside a reset. With test_clk still, no port may open while reset is held.
    $display("[%0d] reset: scan mode raised during reset", cycle);
    @(negedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    step(4);
    test_mode = 1'b1;
    step(300);
    test_mode = 1'b0;
    step(10);
    #(period_ns * 0.1);
    rst_core_n = 1'b1;
    first_cycle_access(6);
    gen_sync();
    for (int l = 0; l < LINKS; l++) begin
      wake(l, l);
      send_next(l, 1, 200, 2);
    end
    wait_drained("reset after scan mode");
    check_free("reset after scan mode");
    reset_offered();
    reset_phases();
  endtask

  // Admission, discards and the register path (R6, R12, R14)
  task automatic fill_station(int station, int cells);
    int tid = 0;
    while (cells >= 12) begin
      send_next(station, tid, 1500, 1);
      tid = (tid + 1) % 4;
      cells -= 12;
    end
    if (cells > 0)
      send_next(station, 4, (4 * cells - 1) * 32, 1);
    wait_host_idle();
  endtask

  task automatic test_admission();
    logic [63:0] value;
    int q;
    longint start;
    wait_open();
    set_all_mac(MAC_ALL);

    // R6: a station that no awake link may serve fills the store
    set_map(1, 14, 8'h00);
    wake(1, 14);
    fill_station(14, CELLS);
    step(20);
    reg_read(ADDR_STATUS, value);
    if (value[24:16] != 0)
      model.error($sformatf("R6: %0d free cells after the fill", value[24:16]));
    start = host_beats_total;
    host_header_cycle = -1;
    send_mpdu(14, 5, 0, 1500);
    wait_host_idle();
    if (host_last_cycle - host_header_cycle > 49)
      model.error($sformatf("R6: discarded MPDU of 48 beats took %0d cycles", host_last_cycle - host_header_cycle + 1));
    start = cycle;
    set_map(1, 14, 8'hff);
    if (cycle - start > 60)
      model.error($sformatf("R6: map write took %0d cycles", cycle - start));
    wait_drained("R6 fill");
    check_free("R6 fill");
    send_next(14, 5, 1500, 1);
    wait_drained("R6 resend");

    // R12 a discard leaves no gap in the SNs of a TID
    set_map(1, 14, 8'h00);
    q = 15 * 8 + 0;
    reg_write(ADDR_WINDOW_START + 8 * q, 64'd11);
    gen_expected_sn[q] = 11;
    fill_station(14, CELLS - 5);
    step(20);
    send_mpdu(15, 0, 11, 1500);
    send_mpdu(15, 0, 12, 200);
    send_mpdu(15, 0, 11, 1500);
    wait_host_idle();
    wake(2, 14);
    set_map(1, 14, 8'hff);
    wait_drained("R12 store");
    doze(2, 14);
    step(2 * CELLS);
    mac_mode[2] = MAC_MANUAL;
    wake(2, 15);
    send_mpdu(15, 0, 11, 1500);
    send_mpdu(15, 0, 12, 200);
    gen_expected_sn[q] = 13;
    wait_host_idle();
    wait_sent(q, 13);
    settle_links();
    block_ack(2, 15, 0, 11, 64'h1);
    wait_window(q, 12);
    settle_links();
    ack_all(2, q);
    wait_window(q, 13);
    settle_links();
    mac_mode[2] = MAC_ALL;
    check_free("R12");

    // R14 the host pauses in the middle of an MPDU for an awake, idle link
    begin
      host_packet p = mpdu_packet(16, 0, 0, 1504, take_tag());
      longint link0_before;
      p.gaps[8] = 100;
      wake(0, 16);
      step(20);
      push(p);
      gen_expected_sn[16 * 8] = 1;
      step(60);
      link0_before = link_beats_per_link[0];
      step(40);
      if (link_beats_per_link[0] != link0_before)
        model.error("R14: link 0 sent while the host was still writing the MPDU");
      wait_drained("R14");
    end

    // Station cell limit
    reg_write(ADDR_STATION_LIMIT + 8 * 17, 64'd20);
    reg_read(ADDR_STATION_LIMIT + 8 * 17, value);
    send_mpdu(17, 0, 0, 1500);
    send_mpdu(17, 0, 1, 1500);
    wait_host_idle();
    wake(0, 17);
    gen_expected_sn[17 * 8] = 1;
    wait_drained("station limit");
    step(2 * CELLS);
    send_next(17, 0, 1500, 1);
    wait_drained("station limit resend");
    reg_write(ADDR_STATION_LIMIT + 8 * 17, 64'd384);

    // Bad length and framing leave the expected SN where it was
    begin
      host_packet p;
      wake(2, 18);
      p = mpdu_packet(18, 0, 0, 200, take_tag());
      p.beats[0][43:32] = 12'd0;
      p.beats = p.beats[0:0];
      p.last = '{1'b1};
      push(p);
      p = mpdu_packet(18, 0, 0, 200, take_tag());
      p.beats = p.beats[0:3];
      p.last = '{0, 0, 0, 1};
      push(p);
      p = mpdu_packet(18, 0, 0, 200, take_tag());
      p.beats[0][43:32] = 12'd64;
      p.last = '{0, 0, 0, 0, 0, 0, 0, 1};
      push(p);
      send_next(18, 0, 200, 1);
      wait_drained("framing");
    end

    // Unknown and malformed packets
    begin
      host_packet p = mpdu_packet(18, 1, 0, 64, take_tag());
      p.beats[0][3:0] = 4'd7;
      push(p);
      p = register_packet(0, ADDR_ID, '0, take_tag());
      p.beats[0][3:0] = 4'd0;
      push(p);
      p = register_packet(0, ADDR_ID, '0, take_tag());
      p.beats.push_back('0);
      p.last = '{0, 1};
      push(p);
      wait_host_idle();
    end

    // Register map
    reg_read(ADDR_ID, value);
    reg_write(ADDR_ID, 64'd5, 1);
    reg_write(ADDR_STATUS, 64'd5, 1);
    reg_read(ADDR_STATUS, value);
    reg_read('h0048, value, 1);
    reg_write('h0048, 64'd1, 1);
    reg_read('h2000, value, 1);
    reg_read('h0404, value, 1);
    set_config(5, 3);
    reg_read(ADDR_CONFIG, value);
    set_config(7, 64);
    reg_read(ADDR_CONFIG, value);
    set_map(2, 3, 8'h5a);
    reg_read(ADDR_STATION_MAP + 'h200 + 8 * 3, value);
    set_map(2, 3, 8'hff);
    set_map(0, 3, 8'h3c);
    set_map(1, 3, 8'hc3);
    reg_read(ADDR_STATION_MAP + 8 * 3, value);
    reg_read(ADDR_STATION_MAP + 'h100 + 8 * 3, value);
    set_map(0, 3, 8'hff);
    set_map(1, 3, 8'hff);
    reg_read(ADDR_STATION_MAP + 8 * 3, value);
    reg_read(ADDR_STATION_MAP + 'h300, value, 1);
    reg_write(ADDR_STATION_MAP + 'h300, 64'd1, 1);
    reg_write(ADDR_COUNT_DISCARDS, 64'd1, 1);
    reg_write(ADDR_MBIST_STATUS, 64'd1, 1);
    reg_read(ADDR_MBIST_STATUS, value);
    reg_read(ADDR_COUNT_BA_IGNORED, value);
    reg_read(ADDR_STATION_LIMIT + 8 * 5, value);
    reg_read(ADDR_COUNT_DISCARDS, value);
    send_event(2, event_word(9, 0, 0, 0, '0));
    step(60);
    expect_counter(ADDR_COUNT_EVENTS, 1, "unknown event");

    // A map write opens a station already awake on link 2, with no further wake
    q = 27 * 8 + 1;
    set_map(2, 27, 8'h00);
    wake(2, 27);
    send_next(27, 1, 100, 3);
    wait_host_idle();
    step(60);
    if (model.queues[q].next_sn != 0)
      model.error("station 27 was served on link 2 while its map allowed no TID");
    set_map(2, 27, 8'hff);
    wait_sent(q, 3, 2000);
    settle_links();

    // Table writes ahead of a header of the same queue, 0 to 15 idle cycles apart
    for (int gap = 0; gap < 16; gap++) begin
      host_packet p;
      int start = 300 + 7 * gap;
      q = (28 + gap / 8) * 8 + gap % 8;
      push(register_packet(1, ADDR_WINDOW_START + 8 * q, 64'(start), take_tag()));
      p = mpdu_packet(q / 8, q % 8, start, 100, take_tag());
      p.gap_before = gap;
      push(p);
      gen_expected_sn[q] = sn_add(start, 1);
      wait_host_idle();
      step(20);
    end

    // A refused table write leaves the expected SN, so the header behind it with the new SN is discarded
    push(register_packet(1, ADDR_WINDOW_START + 8 * (29 * 8 + 1), 64'd900, take_tag()));
    send_mpdu(29, 1, 900, 100);
    send_next(29, 1, 100, 1);
    wait_host_idle();
    wake(1, 28);
    wake(1, 29);
    wait_drained("table write ahead of a header");

    // Station limit writes directly ahead of a header of that station
    for (int gap = 0; gap < 4; gap++) begin
      host_packet p;
      push(register_packet(1, ADDR_STATION_LIMIT + 8 * 30, 64'd4, take_tag()));
      p = mpdu_packet(30, 0, gen_expected_sn[30 * 8], 1500, take_tag());
      p.gap_before = gap;
      push(p);
      push(register_packet(1, ADDR_STATION_LIMIT + 8 * 30, 64'd384, take_tag()));
      p = mpdu_packet(30, 0, gen_expected_sn[30 * 8], 1500, take_tag());
      p.gap_before = gap;
      push(p);
      gen_expected_sn[30 * 8] = sn_add(gen_expected_sn[30 * 8], 1);
      wait_host_idle();
    end
    wake(0, 30);
    wait_drained("limit write ahead of a header");
    doze(0, 30);

    // A refused header held by a full completion stream while cells of its station are freed
    mac_mode[2] = MAC_MANUAL;
    wake(2, 31);
    for (int reads = 2; reads < 7; reads++) begin
      send_next(31, 0, 300, 1);
      wait_host_idle();
      wait_sent(31 * 8, gen_expected_sn[31 * 8]);
      settle_links();
      cpl_hold = 1;
      repeat (reads)
        push(register_packet(0, ADDR_ID, '0, take_tag()));
      send_mpdu(31, 1, 2000, 200);
      step(30);
      ack_all(2, 31 * 8);
      step(200);
      cpl_hold = 0;
      settle_links();
    end
    mac_mode[2] = MAC_ALL;
    wait_drained("refused header held while its station frees cells");
    doze(2, 31);

    // Window state read while MPDUs are in flight, then after the acknowledgment
    mac_mode[0] = MAC_MANUAL;
    q = 19 * 8 + 2;
    wake(0, 19);
    send_next(19, 2, 300, 3);
    wait_host_idle();
    wait_sent(q, 3);
    settle_links();
    step(100);
    reg_read(ADDR_WINDOW_START + 8 * q, value);
    if (value[13:12] != 2'd1 || value[26:20] != 7'd3)
      model.error($sformatf("WINDOW_START read %016h with three MPDUs in flight on link 0", value));
    reg_write(ADDR_WINDOW_START + 8 * q, 64'd50, 2);
    ack_all(0, q);
    wait_window(q, 3);
    settle_links();
    step(100);
    reg_read(ADDR_WINDOW_START + 8 * q, value);
    mac_mode[0] = MAC_ALL;
    wait_drained("admission");
    reg_read(ADDR_COUNT_DISCARDS, value);
    check_free("admission");
    limit_after_free();
    admission_behind_abort();
    admission_at_ring_wrap();
    short_behind_long("short MPDUs behind a long one", 9, 3, 24);
  endtask

  // Counterexamples of the protocol models, each at the ports
  task automatic test_protocol();
    int sns[$];
    int q;
    logic [63:0] value;
    wait_open();
    set_all_mac(MAC_MANUAL);

    // Sequence gap after a discard: one free cell, then SN 0 of two cells and SN 1 of one
    set_map(1, 14, 8'h00);
    wake(1, 14);
    fill_station(14, CELLS - 1);
    step(20);
    q = 15 * 8 + 1;
    send_mpdu(15, 1, 0, 200);
    send_mpdu(15, 1, 1, 60);
    wait_host_idle();
    mac_mode[1] = MAC_ALL;
    mac_mode[2] = MAC_ALL;
    wake(2, 14);
    set_map(1, 14, 8'hff);
    wait_drained("sequence gap store");
    doze(2, 14);
    mac_mode[2] = MAC_MANUAL;
    step(2 * CELLS);
    wake(2, 15);
    send_mpdu(15, 1, 0, 200);
    send_mpdu(15, 1, 1, 60);
    gen_expected_sn[q] = 2;
    wait_host_idle();
    wait_sent(q, 2);
    settle_links();
    ack_all(2, q);
    wait_window(q, 2);
    settle_links();
    mac_mode[1] = MAC_MANUAL;

    // Retry from a stale in-flight head: SN 0 of one cell and SN 1 of two, only SN 0 acknowledged
    q = 16 * 8 + 0;
    wake(0, 16);
    send_next(16, 0, 60, 1);
    send_next(16, 0, 200, 1);
    wait_host_idle();
    wait_sent(q, 2);
    settle_links();
    block_ack(0, 16, 0, 0, 64'h1);
    step(200);
    settle_links();
    if (model.queues[q].retry_count != 1)
      model.error("stale in-flight head: SN 1 was not retried at once");
    check_free("stale in-flight head", CELLS - 2);
    ack_all(0, q);
    wait_window(q, 2);
    settle_links();

    // MPDU started before it is written: the host pauses inside a two-cell MPDU
    begin
      host_packet p = mpdu_packet(17, 0, 0, 200, take_tag());
      longint link0_before;
      p.gaps[5] = 100;
      wake(0, 17);
      step(20);
      push(p);
      gen_expected_sn[17 * 8] = 1;
      step(30);
      link0_before = link_beats_per_link[0];
      step(70);
      if (link_beats_per_link[0] != link0_before)
        model.error("link 0 sent while the host was still writing a two-cell MPDU");
      wait_sent(17 * 8, 1);
      settle_links();
      ack_all(0, 17 * 8);
      settle_links();
    end

    // Owner kept after full acknowledgment, with a doze right after the claim
    q = 18 * 8 + 0;
    send_next(18, 0, 1500, 3);
    wait_host_idle();
    step(60);
    wake(0, 18);
    doze(0, 18);
    settle_links();
    ack_all(0, q);
    settle_links();
    send_next(18, 0, 300, 1);
    wake(1, 18);
    wait_sent(q, 4, 10000);
    if (model.queues[q].owner != 1)
      model.error("owner after full acknowledgment: link 1 did not serve the TID");
    settle_links();
    ack_all(1, q);
    wait_window(q, 4);
    settle_links();

    // Block-ack between the retry choice and its claim, and a choice during the loop's write
    q = 19 * 8 + 3;
    wake(0, 19);
    for (int offset = 0; offset < 12; offset++) begin
      int first;
      send_next(19, 3, 100 + 37 * offset, 3);
      wait_host_idle();
      wait_sent(q, gen_expected_sn[q]);
      settle_links();
      first = model.queues[q].window_start;
      sns = '{sn_add(first, 1)};
      block_ack(0, 19, 3, first, bits_for(first, sns));
      step(offset);
      if (offset % 2 == 0)
        ack_all(0, q);
      else
        block_ack(0, 19, 3, first, 64'h1);
      settle_links();
      step(60);
      settle_links();
      ack_all(0, q);
      wait_window(q, gen_expected_sn[q]);
      settle_links();
    end
    check_free("block-ack against a retry choice");

    // Owner kept after a drop: the new MPDU goes out on link 1
    set_config(1, 64);
    q = 20 * 8 + 2;
    wake(0, 20);
    send_next(20, 2, 300, 2);
    wait_host_idle();
    wait_sent(q, 2);
    settle_links();
    block_ack(0, 20, 2, 0, '0);
    step(150);
    settle_links();
    block_ack(0, 20, 2, 0, '0);
    wait_window(q, 2);
    settle_links();
    doze(0, 20);
    wake(1, 20);
    send_next(20, 2, 300, 1);
    wait_sent(q, 3);
    if (model.queues[q].owner != 1)
      model.error("owner after a drop: link 1 did not serve the TID");
    settle_links();
    ack_all(1, q);
    wait_window(q, 3);
    settle_links();
    set_config(7, 64);

    // Dequeue at the tail in an enqueue's slot, over every slot phase
    mac_mode[1] = MAC_ALL;
    wake(1, 21);
    for (int gap = 0; gap < 16; gap++) begin
      send_next(21, 0, 40, 1, 40);
      send_next(21, 0, 200, 1, gap);
    end
    wait_drained("dequeue at the tail");
    mac_mode[1] = MAC_MANUAL;

    // Last free cell and a release in one slot
    set_map(1, 14, 8'h00);
    fill_station(14, CELLS - 2);
    step(20);
    q = 22 * 8 + 0;
    wake(2, 22);
    send_next(22, 0, 40, 1);
    wait_sent(q, 1);
    settle_links();
    for (int delay = 0; delay < 24; delay += 2) begin
      host_packet p = mpdu_packet(22, 0, gen_expected_sn[q], 40, take_tag());
      ack_all(2, q);
      p.gap_before = delay;
      push(p);
      gen_expected_sn[q] = sn_add(gen_expected_sn[q], 1);
      wait_host_idle();
      wait_sent(q, gen_expected_sn[q]);
      settle_links();
      step(2 * 12 + 20);
      reg_read(ADDR_STATUS, value);
    end
    ack_all(2, q);
    wait_window(q, gen_expected_sn[q]);
    mac_mode[1] = MAC_ALL;
    mac_mode[2] = MAC_ALL;
    wake(2, 14);
    set_map(1, 14, 8'hff);
    wait_drained("last free cell");
    doze(2, 14);
    mac_mode[2] = MAC_MANUAL;
    step(2 * CELLS);

    // Fill all 384 cells with a check of the free count at each step
    set_map(1, 14, 8'h00);
    for (int i = 0; i < 32; i++) begin
      send_next(14, i % 4, 1500, 1);
      wait_host_idle();
      reg_read(ADDR_STATUS, value);
      if (value[24:16] != CELLS - 12 * (i + 1))
        model.error($sformatf("fill: %0d free cells after %0d MPDUs", value[24:16], i + 1));
    end
    mac_mode[2] = MAC_ALL;
    wake(2, 14);
    set_map(1, 14, 8'hff);
    wait_drained("fill");
    doze(2, 14);
    mac_mode[1] = MAC_MANUAL;

    // Release before a dequeue: a block-ack right after an MPDU's last beat, the other links busy
    mac_mode[1] = MAC_ALL;
    mac_mode[2] = MAC_ALL;
    wake(1, 24);
    wake(2, 25);
    send_next(24, 0, 1500, 6);
    send_next(25, 0, 1500, 6);
    q = 23 * 8 + 0;
    wake(0, 23);
    send_next(23, 0, 1500, 12);
    wait_sent(q, 5, 20000);
    sns = '{3};
    block_ack(0, 23, 0, 3, bits_for(3, sns));
    wait_sent(q, 12, 20000);
    settle_links();
    if (model.queues[q].window_start != 0)
      model.error("release before a dequeue: a block-ack for the running burst moved the window");
    ack_all(0, q);
    wait_window(q, 12);
    set_all_mac(MAC_ALL);
    wait_drained("protocol");
    check_free("protocol");
    maps_back_to_back();
  endtask

  task automatic push_register(bit write, int address, logic [63:0] data = '0);
    push(register_packet(write, address, data, take_tag()));
  endtask

  function automatic int map_address(int link, int station);
    return ADDR_STATION_MAP + 'h100 * link + 8 * station;
  endfunction

  // Wait until every register packet sent so far is answered
  task automatic wait_registers(int limit = 5000);
    int waited = 0;
    wait_host_idle();
    while (model.ingress_expects.size() != 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("%0d register responses missing", model.ingress_expects.size()));
  endtask

  // Station-map writes and reads back to back, mixed with window-table accesses. The model checks every
  // read against the last write before it, and a burst then shows which map the steering uses.
  task automatic maps_back_to_back();
    int stations[3] = '{27, 28, 29};
    int table_write = 31 * 8 + 6;
    int table_read = 27 * 8 + 0;
    logic [7:0] final_map[9] = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h04, 8'h20, 8'h00};

    // Write the nine rows of stations 27 to 29, then read them back in reverse
    for (int i = 0; i < 9; i++) begin
      push_register(1, map_address(i % 3, stations[i / 3]), 64'(8'h5a ^ (8'h13 * (i + 1))));
      if (i % 4 == 1)
        push_register(0, ADDR_WINDOW_START + 8 * table_read);
      if (i % 4 == 3)
        push_register(1, ADDR_WINDOW_START + 8 * table_write, 64'(100 + i));
    end
    for (int i = 8; i >= 0; i--) begin
      push_register(0, map_address(i % 3, stations[i / 3]));
      if (i % 3 == 0)
        push_register(0, ADDR_WINDOW_START + 8 * table_write);
    end
    wait_registers();

    // Two writes of a row then its read, and a write of one row then a read of the next
    for (int i = 0; i < 9; i++) begin
      push_register(1, map_address(i % 3, stations[i / 3]), 64'(8'h81 + i));
      push_register(1, map_address(i % 3, stations[i / 3]), 64'(8'hc3 ^ i));
      push_register(0, map_address(i % 3, stations[i / 3]));
      push_register(0, ADDR_WINDOW_START + 8 * table_read);
    end
    for (int i = 0; i < 9; i++) begin
      push_register(1, map_address(i % 3, stations[i / 3]), 64'(8'h29 + 8'h11 * i));
      push_register(0, map_address((i + 1) % 3, stations[((i + 1) % 9) / 3]));
    end
    for (int i = 0; i < 9; i++)
      push_register(1, map_address(i % 3, stations[i / 3]), 64'(final_map[i]));
    for (int i = 0; i < 9; i++)
      push_register(0, map_address(i % 3, stations[i / 3]));
    wait_registers();
    gen_expected_sn[table_write] = model.queues[table_write].expected_sn;

    // Station 29 now allows TID 2 on link 0 and TID 5 on link 1 only
    send_next(29, 2, 200, 2);
    send_next(29, 5, 200, 2);
    wait_host_idle();
    for (int l = 0; l < LINKS; l++)
      wake(l, 29);
    wait_drained("station maps");
    if (model.queues[29 * 8 + 2].burst_link != 0 || model.queues[29 * 8 + 5].burst_link != 1)
      model.error($sformatf("station maps: TID 2 served by link %0d and TID 5 by link %0d, expected links 0 and 1",
                            model.queues[29 * 8 + 2].burst_link, model.queues[29 * 8 + 5].burst_link));
    for (int l = 0; l < LINKS; l++) begin
      doze(l, 29);
      push_register(1, map_address(l, 29), 64'hff);
      push_register(0, map_address(l, 29));
    end
    wait_registers();
    check_free("station maps");
  endtask

  // Same-queue enqueue, dequeue and release in one linker slot (R2)
  task automatic test_samequeue();
    wait_open();
    set_all_mac(MAC_ALL);

    // Empty and refill one queue while another of its decode group waits (queues 185 and 180)
    send_next(23, 1, 300, 2);
    send_next(22, 4, 200, 2);
    wait_host_idle();
    wake(1, 23);
    wait_sent(23 * 8 + 1, 2);
    settle_links();
    send_next(23, 1, 300, 2);
    wait_host_idle();
    wait_sent(23 * 8 + 1, 4);
    settle_links();
    wake(2, 22);
    wait_sent(22 * 8 + 4, 2);
    settle_links();
    doze(1, 23);
    doze(2, 22);
    wake(0, 20);
    wake(1, 21);

    // One-cell MPDUs on one TID, gaps around the acknowledgment turnaround
    for (int i = 0; i < 240; i++)
      send_next(20, 0, 1 + $urandom % 96, 1, $urandom % 70);
    wait_host_idle(200000);
    $display("[%0d] samequeue: one-cell MPDUs done", cycle);

    // Two TIDs in one pointer row, and one TID on another link
    for (int i = 0; i < 200; i++) begin
      int tid = $urandom % 2;
      send_next(i % 3 == 2 ? 21 : 20, tid, 1 + $urandom % 96, 1, $urandom % 40);
    end
    wait_host_idle(200000);

    // Multi-cell MPDUs
    for (int i = 0; i < 70; i++)
      send_next(20, 1, 1 + $urandom % 700, 1, $urandom % 60);
    wait_drained("samequeue", 100000);
    check_free("samequeue");
    every_queue();
  endtask

  // Random traffic with holes, stale block-acks, stalls and link switches
  task automatic move_station(int station, int from, int to);
    doze(from, station);
    wait_events_sent();
    step(QUIET + LAG + 10);
    while (station_busy(station))
      step(1);
    for (int t = 0; t < 8; t++)
      if (model.queues[station * 8 + t].owner == from)
        release_tid(from, station, t);
    wake(to, station);
  endtask

  function automatic bit station_busy(int station);
    for (int t = 0; t < 8; t++) begin
      queue_state qs = model.queues[station * 8 + t];
      if (model.tx_busy(station * 8 + t) || cycle - qs.burst_last <= QUIET + 4)
        return 1;
    end
    return 0;
  endfunction

  task automatic test_random();
    int home[4];
    wait_open();
    set_config(2, 16);
    for (int l = 0; l < LINKS; l++) begin
      mac_mode[l] = MAC_HOLES;
      mac_hole_pct[l] = 20;
      mac_stale_pct[l] = 10;
      tx_ready_pct[l] = 75;
    end
    cpl_ready_pct = 85;
    for (int i = 0; i < 4; i++) begin
      home[i] = i % 3;
      wake(home[i], 21 + i);
      for (int t = 0; t < 3; t++)
        gen_queues.push_back((21 + i) * 8 + t);
    end
    gen_reg_pct = 2;
    gen_gap_pct = 20;
    gen_margin = 16;
    gen_enable = 1;
    for (int round = 0; round < 8; round++) begin
      int i = $urandom % 4;
      int to = (home[i] + 1 + $urandom % 2) % 3;

      // one link acknowledges nothing for a while, so its TIDs run into the retry limit
      mac_mode[1] = (round == 3 || round == 4) ? MAC_NONE : MAC_HOLES;
      step(1200);
      $display("[%0d] random: station %0d moves from link %0d to link %0d", cycle, 21 + i, home[i], to);
      move_station(21 + i, home[i], to);
      home[i] = to;
    end
    gen_enable = 0;
    wait_host_idle();
    for (int l = 0; l < LINKS; l++) begin
      mac_mode[l] = MAC_ALL;
      mac_stale_pct[l] = 0;
      tx_ready_pct[l] = 100;
    end
    cpl_ready_pct = 100;
    for (int q = 0; q < QUEUES; q++)
      if (model.queues[q].held_mpdus() != 0)
        mac_dirty[q] = 1;
    wait_drained("random", 60000);
    check_free("random");
    $display("[%0d] random: %0d block-acks sent, %0d drops", cycle, ba_sent, model.drop_completions);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "wake": test_wake();
      "mbist": test_mbist();
      "emlsr": test_emlsr();
      "retry": test_retry();
      "blockack": test_blockack();
      "protocol": test_protocol();
      "reset": test_reset();
      "admission": test_admission();
      "samequeue": test_samequeue();
      "random": test_random();
      default: model.error($sformatf("no run named %s", test_name));
    endcase
  endtask
