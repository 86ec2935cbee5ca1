  // Every queue in turn

  // Two one-cell MPDUs wait on each TID of sixteen dozing stations, which then wake together on the
  // three links and drain. A window start write on every idle queue follows, then a second round from
  // the new SNs, so each queue's flags, shadow row and list pointers are set, cleared and used again.
  task automatic every_queue_round(int round);
    for (int half = 0; half < 2; half++) begin
      for (int s = 16 * half; s < 16 * half + 16; s++)
        for (int t = 0; t < 8; t++)
          send_next(s, t, 40 + 8 * t, 2);
      wait_host_idle();
      for (int s = 16 * half; s < 16 * half + 16; s++)
        wake(s % LINKS, s);
      wait_drained($sformatf("every queue, round %0d, stations %0d to %0d", round, 16 * half, 16 * half + 15));
      for (int s = 16 * half; s < 16 * half + 16; s++)
        doze(s % LINKS, s);
      wait_events_sent();
    end
  endtask

  task automatic every_queue();
    set_all_mac(MAC_ALL);
    for (int s = 0; s < STATIONS; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    wait_events_sent();
    every_queue_round(0);
    check_free("every queue, round 0");

    // Move every window start while the queue is idle
    for (int q = 0; q < QUEUES; q++) begin
      int start = sn_add(gen_expected_sn[q], 100 + q);
      reg_write(ADDR_WINDOW_START + 8 * q, 64'(start));
      gen_expected_sn[q] = start;
    end
    $display("[%0d] every queue: 256 window starts written", cycle);

    // Read every window start back, so that two queues that share a row of the state memory show
    for (int q = 0; q < QUEUES; q++) begin
      logic [63:0] value;
      reg_read(ADDR_WINDOW_START + 8 * q, value);
      if (value[11:0] != 12'(gen_expected_sn[q]) || value[26:20] != 7'd0)
        model.error($sformatf("every queue: queue %0d reads window start %0d and %0d in flight, wrote %0d", q,
                              value[11:0], value[26:20], gen_expected_sn[q]));
    end
    $display("[%0d] every queue: 256 window starts read back", cycle);

    every_queue_round(1);
    check_free("every queue, round 1");
  endtask
