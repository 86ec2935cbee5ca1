// Burst-end turns in the window tracker

  // Links 0 and 1 change bursts every few cycles over 14 stations each while link 2 serves a single
  // station with eight one-MPDU bursts. Link 2's burst changes must stay short, so its bursts may not
  // wait for the other two links to run out of work.
  task automatic burst_end_turns();
    string what = "burst-end turns";
    int station = 28;
    int gap_limit = 12;
    int span_limit = 120;
    int sent = 0;
    int idle = 0;
    int worst_gap = 0;
    int waited = 0;
    longint wake_edge = -1;
    longint first_beat = -1;
    longint last_beat = -1;
    longint starts[$];
    bit valid_before = 0;
    string line;

    // Fill 29 stations with one 60-byte MPDU per TID
    do_reset(0);
    wait_open();
    set_all_mac(MAC_ALL);
    for (int t = 0; t < 8; t++)
      for (int s = 0; s <= station; s++)
        send_next(s, t, 60);
    wait_host_idle();
    step(20);
    $display("[%0d] %s: %0d MPDUs held", cycle, what, model.total_held_mpdus());

    // Wake stations 0, 14 and 28 together, then 1 to 13 and 15 to 27 one a cycle
    wake(0, 0);
    wake(1, 14);
    wake(2, station);
    for (int s = 1; s < 14; s++) begin
      wake(0, s);
      wake(1, 14 + s);
    end

    // Watch link 2 until its eight MPDUs are out
    while (sent < 8 && waited < 1200) begin
      if (wake_edge < 0 && ev_tvalid[2] && ev_tready[2])
        wake_edge = cycle + 1;
      if (tx_tvalid[2]) begin
        if (!valid_before) begin
          starts.push_back(cycle);
          if (first_beat < 0)
            first_beat = cycle;
        end
        if (tx_tready[2] && tx_tlast[2]) begin
          sent++;
          last_beat = cycle + 1;
        end
        idle = 0;
      end else if (first_beat >= 0) begin
        idle++;
        if (idle > worst_gap)
          worst_gap = idle;
      end
      valid_before = tx_tvalid[2];
      step(1);
      waited++;
    end

    // Report and check the gaps and the span
    line = "";
    foreach (starts[i])
      line = {line, $sformatf(" %0d", starts[i] - wake_edge)};
    $display("[%0d] %s: link 2 sent %0d MPDUs, TX valid rose at edges%s after the wakes", cycle, what, sent, line);
    $display("[%0d] %s: last beat %0d edges after the wakes, longest gap %0d cycles (limits %0d and %0d)",
             cycle, what, last_beat - wake_edge, worst_gap, span_limit, gap_limit);
    if (sent < 8)
      model.error($sformatf("%s: link 2 sent %0d of station %0d's 8 MPDUs in %0d cycles", what, sent, station,
                            waited));
    else if (last_beat - wake_edge > span_limit)
      model.error($sformatf("%s: link 2 sent its last MPDU %0d edges after the wakes, limit %0d", what,
                            last_beat - wake_edge, span_limit));
    if (worst_gap > gap_limit)
      model.error($sformatf("%s: link 2 TX valid low for %0d cycles between MPDUs, limit %0d", what, worst_gap,
                            gap_limit));

    // Drain, put the stations to sleep and count the cells back
    wait_drained(what, 4000);
    for (int s = 0; s <= station; s++)
      doze((s < 14) ? 0 : (s < station) ? 1 : 2, s);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, drained", what), CELLS);
  endtask
