// Idle scan cases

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

  task automatic test_wake_cases();
    idle_scan_case(0, 1, 4, 5, 0);
    idle_scan_case(2, 0, 6, 9, 0);
    idle_scan_case(0, 1, 7, 8, 1);
  endtask
