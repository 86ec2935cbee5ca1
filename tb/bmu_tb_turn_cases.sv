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

  // Time the store beats on the TX ports until the links have been quiet for 200 cycles. Each 256-bit
  // store beat leaves as two 128-bit TX beats, or one at an MPDU's end, so a store beat is counted at
  // every second TX beat of an MPDU and at its last. The middle half of the store beats must leave at
  // one a cycle (32 GB/s).
  task automatic store_beat_rate(string what);
    longint beat_cycle[$];
    int index[LINKS];
    int quiet = 0;
    int waited = 0;
    int first;
    int last;
    int beats;
    longint span;

    for (int l = 0; l < LINKS; l++)
      index[l] = 0;
    while (quiet < 200 && waited < 8000) begin
      bit any = 0;
      for (int l = 0; l < LINKS; l++)
        if (tx_tvalid[l] && tx_tready[l]) begin
          if (index[l] % 2 == 1 || tx_tlast[l])
            beat_cycle.push_back(cycle);
          index[l] = tx_tlast[l] ? 0 : index[l] + 1;
          any = 1;
        end
      quiet = (any || beat_cycle.size() == 0) ? 0 : quiet + 1;
      step(1);
      waited++;
    end

    first = beat_cycle.size() / 4;
    last = beat_cycle.size() - 1 - beat_cycle.size() / 4;
    beats = last - first + 1;
    span = (beat_cycle.size() > 0) ? beat_cycle[last] - beat_cycle[first] + 1 : 0;
    $display("[%0d] %s: %0d store beats, the middle %0d in %0d cycles (%.1f GB/s)", cycle, what,
             beat_cycle.size(), beats, span, (span > 0) ? 32.0 * beats / span : 0.0);
    if (beat_cycle.size() < 4 || span > beats)
      model.error($sformatf("%s: the middle %0d store beats took %0d cycles", what, beats, span));
  endtask

  // Frame-store rate while the three links change short bursts together (review row R37). From reset,
  // one `length`-byte MPDU on each TID of stations 3, 4 and 5, TID by TID, then links 0, 1 and 2 take
  // the wakes of stations 3, 4 and 5 at one edge.
  task automatic burst_change_rate(int length);
    string what = $sformatf("burst changes, %0d-byte MPDUs", length);

    do_reset(0);
    wait_open();
    set_all_mac(MAC_ALL);
    for (int t = 0; t < 8; t++)
      for (int s = 3; s <= 5; s++)
        send_next(s, t, length);
    wait_host_idle();
    step(20);
    for (int l = 0; l < LINKS; l++)
      wake(l, 3 + l);
    store_beat_rate(what);
    wait_drained(what, 4000);
    for (int l = 0; l < LINKS; l++)
      doze(l, 3 + l);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, drained", what), CELLS);
  endtask

  // The same with 360 cells of MPDUs of 1 to 2,000 bytes on random TIDs of 24 stations, each awake on
  // all three links, so that bursts of every length end on the three links in every order
  task automatic burst_change_mixed();
    string what = "burst changes, mixed lengths";
    int cells = 0;

    do_reset(0);
    wait_open();
    set_all_mac(MAC_ALL);
    while (cells < 360) begin
      int length = 1 + $urandom % 2000;
      if (cells + mpdu_cells(length) > 360)
        length = 1;
      send_next($urandom % 24, $urandom % 8, length);
      cells += mpdu_cells(length);
    end
    wait_host_idle();
    step(20);
    for (int s = 0; s < 24; s++)
      for (int l = 0; l < LINKS; l++)
        wake(l, s);
    store_beat_rate(what);
    wait_drained(what, 8000);
    for (int s = 0; s < 24; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, drained", what), CELLS);
  endtask
