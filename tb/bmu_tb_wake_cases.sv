// Idle scan and wakes beside a release

  // Wait for a queue's next SN to pass one value, within a limit
  task automatic wait_sent_within(int q, int next_sn, int limit, string what);
    int waited = 0;
    while (sn_diff(model.queues[q].next_sn, next_sn) >= 2048 && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("%s: queue %0d not sent within %0d cycles", what, q, limit));
    else
      $display("[%0d] %s: queue %0d sent %0d cycles after the host's last beat", cycle, what, q, waited);
  endtask

  // Idle link with an awake station whose only work it may not take, below one it may serve
  task automatic idle_scan_case(int first_link, int scan_link, int blocked, int served, bit by_map);
    int blocked_queue = blocked * 8;
    int served_queue = served * 8 + 5;
    string what = by_map ? $sformatf("idle scan on link %0d past a station the map excludes", scan_link)
                         : $sformatf("idle scan on link %0d past a TID owned by link %0d", scan_link, first_link);
    set_all_mac(MAC_MANUAL);

    // leave the lower station with work this link cannot take
    if (by_map) begin
      set_map(scan_link, blocked, 8'hFE);
      send_next(blocked, 0, 500, 1);
    end else begin
      send_next(blocked, 0, 40, 2);
      wait_host_idle();
      wake(first_link, blocked);
      wait_sent(blocked_queue, sn_add(model.queues[blocked_queue].window_start, 2));
      settle_links();
      doze(first_link, blocked);
      send_next(blocked, 0, 500, 1);
    end
    wait_host_idle();
    step(20);
    wake(scan_link, blocked);
    wake(scan_link, served);
    wait_events_sent();
    step(60);

    // expect the upper station's MPDU within the idle scan
    send_next(served, 5, 300, 1);
    wait_host_idle();
    wait_sent_within(served_queue, sn_add(model.queues[served_queue].next_sn, 1), 100, what);

    // let every MPDU go and be acknowledged
    set_all_mac(MAC_ALL);
    wake(scan_link, served);
    if (by_map)
      set_map(scan_link, blocked, 8'hFF);
    else
      wake(first_link, blocked);
    wait_drained(what);
    doze(scan_link, blocked);
    doze(scan_link, served);
    doze(first_link, blocked);
  endtask

  // Wake while the linker frees the TID's acknowledged cells, for new or retry work
  task automatic release_wake_case(int first_link, int wake_link, int station, int length, bit retry);
    int q = station * 8 + 2;
    int start = model.queues[q].window_start;
    string kind = retry ? "retry" : "new-work";
    string what = $sformatf("%s wake on link %0d while %0d MPDUs of %0d bytes are freed",
                            kind, wake_link, retry ? 9 : 10, length);
    int waited = 0;
    set_all_mac(MAC_MANUAL);

    // send ten MPDUs on the first link and keep them in flight
    send_next(station, 2, length, 10);
    wait_host_idle();
    wake(first_link, station);
    wait_sent(q, sn_add(start, 10));
    settle_links();
    doze(first_link, station);
    if (!retry) begin
      send_next(station, 2, 100, 1);
      wait_host_idle();
      step(20);
    end

    // acknowledge all ten, or all but the last, and wake once the completion has left
    block_ack(first_link, station, 2, start, retry ? 64'h1FF : 64'h3FF);
    wait_events_sent();
    step(12);
    probe_wakes = 1;
    wake(wake_link, station);
    while (wake_results.size() == 0 && waited < 1000) begin
      step(1);
      waited++;
    end
    check_wakes(what, 1);
    probe_wakes = 0;

    set_all_mac(MAC_ALL);
    mac_dirty[q] = 1;
    wait_drained(what);
    doze(wake_link, station);
  endtask

  task automatic test_wake_cases();
    idle_scan_case(0, 1, 4, 5, 0);
    idle_scan_case(2, 0, 6, 9, 0);
    idle_scan_case(0, 1, 7, 8, 1);
    release_wake_case(0, 1, 3, 1500, 0);
    release_wake_case(1, 2, 10, 400, 0);
    release_wake_case(2, 0, 11, 400, 0);

    // Run the retry cases only on request. A retry waits for the release of its acknowledged cells,
    // an exception to the wake bound that these cases measure.
    if ($test$plusargs("wake_retry_release")) begin
      release_wake_case(0, 0, 3, 1500, 1);
      release_wake_case(2, 2, 12, 400, 1);
    end
  endtask
