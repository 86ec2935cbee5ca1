// Frame-store write order cases

  // Watch the host port until the given beats are taken: tready must stay high while no completion waits
  task automatic watch_host_rate(string what, int beats, int delay, longint beats_before);
    int discards_before = model.discards;
    int refused = 0;
    int taken = 0;
    longint first_header = -1;
    longint span;

    while (host_beats_total - beats_before < beats && taken < 4 * beats) begin
      if (host_tvalid && !host_tready && !cpl_tvalid) begin
        refused++;
        if (refused == 1)
          model.error($sformatf("%s: host tready low with no completion waiting, edge %0d after the wakes, beat %0d",
                                what, cycle + 1 - wake_accept[0], host_beats_total - beats_before));
      end
      step(1);
      taken++;
      if (first_header < 0 && host_beats_total > beats_before)
        first_header = host_header_cycle;
    end
    span = host_last_cycle - first_header + 1;
    $display("[%0d] %s: %0d host beats in %0d cycles, %0d refusals, wakes at %0d %0d %0d, first header at %0d",
             cycle, what, host_beats_total - beats_before, span, refused, wake_accept[0], wake_accept[1],
             wake_accept[2], first_header);

    for (int l = 0; l < LINKS; l++)
      if (first_header - wake_accept[l] != delay)
        model.error($sformatf("%s: wake on link %0d taken %0d cycles before the first header", what, l,
                              first_header - wake_accept[l]));
    probe_wakes = 0;
    wake_results.delete();
    for (int l = 0; l < LINKS; l++)
      wake_armed[l] = 0;
    if (host_beats_total - beats_before != beats || span != beats || refused > 0)
      model.error($sformatf("%s: %0d host beats in %0d cycles with %0d refusals, expected %0d in %0d", what,
                            host_beats_total - beats_before, span, refused, beats, beats));
    if (model.discards != discards_before)
      model.error($sformatf("%s: %0d MPDUs discarded", what, model.discards - discards_before));
  endtask

  // Fill the store with one-cell MPDUs in groups of three, the class-1 cell of group k for the given station
  task automatic fill_by_class(string what, int station_of_group[]);
    do_reset(0);
    wait_open();
    set_all_mac(MAC_ALL);
    $display("[%0d] %s: taking all %0d cells", cycle, what, CELLS);
    for (int group = 0; group < CELLS / 3; group++) begin
      send_next(0, group % 8, 1 + $urandom % 16);
      send_next(station_of_group[group], (station_of_group[group] == 2) ? group / 64 : 0, 1 + $urandom % 16);
      send_next(1, group % 8, 1 + $urandom % 16);
    end
    wait_host_idle();
    step(20);
    expect_free_cells($sformatf("%s, store filled", what), 0);
  endtask

  // Send station 2's MPDUs on link 0, so that its class-1 cells come back to the free list
  task automatic return_station2(string what, int cells);
    wake(0, 2);
    wait_window(2 * 8, gen_expected_sn[2 * 8]);
    wait_window(2 * 8 + 1, gen_expected_sn[2 * 8 + 1]);
    doze(0, 2);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, class-1 cells returned", what), cells);
  endtask

  // Send and acknowledge the rest
  task automatic drain_order_case(string what);
    for (int s = 0; s < 24; s++)
      wake(s % LINKS, s);
    wait_drained(what, 6000);
    wait_cells_returned($sformatf("%s, drain", what));
    expect_free_cells($sformatf("%s, drained", what), CELLS);
  endtask

  // The host writes banks 4 and 5 alternately (two-beat MPDUs in class-1 cells) while the three links read
  // class-1 cells of three stations woken together, with the host's first header 0 to 2 cycles after the
  // wakes. The case starts from reset and takes every cell once, so that only class-1 cells are free for the
  // host's stream. tready must stay high while no completion waits, 128 beats in 128 cycles.
  task automatic store_bank_order(int delay);
    string what = $sformatf("bank order, host %0d cycles after the wakes", delay);
    int station_of_group[] = new[CELLS / 3];
    longint beats_before;

    for (int group = 0; group < CELLS / 3; group++)
      station_of_group[group] = (group < 64) ? 2 : 3 + (group - 64) % 3;
    fill_by_class(what, station_of_group);
    return_station2(what, 64);

    // Wake stations 3 to 5 on links 0 to 2 and start the host's stream to dozing stations
    probe_wakes = 1;
    for (int l = 0; l < LINKS; l++)
      wake(l, 3 + l);
    step(delay);
    beats_before = host_beats_total;
    for (int i = 0; i < 64; i++)
      send_next(8 + i % 16, 0, 1 + $urandom % 16);
    watch_host_rate(what, 128, delay, beats_before);
    drain_order_case(what);
  endtask

  // The same host stream while the three links read class-1 MPDUs in step. Long MPDUs read each of banks 0, 1,
  // 4 and 5 three cycles in a row, so each bank must write the host's beats in nine cycles of twelve. Five-beat
  // MPDUs (100 bytes, a one-beat second cell) read bank 4 six cycles in a row, so that its beats pile up behind
  // the held bank register.
  task automatic store_bank_runs(int delay, int bytes = 1500);
    string what = $sformatf("bank runs, %0d-byte reads, host %0d cycles after the wakes", bytes, delay);
    int cells_each = (bytes + 32 + 127) / 128;
    int station_of_group[] = new[CELLS / 3];
    longint beats_before;

    for (int group = 0; group < CELLS / 3; group++)
      station_of_group[group] = 2;
    fill_by_class(what, station_of_group);
    return_station2(what, CELLS / 3);

    // 72 class-1 cells for stations 3 to 5 in turn, 56 cells left
    for (int i = 0; i < 72 / cells_each; i++)
      send_next(3 + i % 3, 0, bytes);
    wait_host_idle();
    step(20);
    expect_free_cells($sformatf("%s, long MPDUs stored", what), 56);

    probe_wakes = 1;
    for (int l = 0; l < LINKS; l++)
      wake(l, 3 + l);
    step(delay);
    beats_before = host_beats_total;
    for (int i = 0; i < 56; i++)
      send_next(8 + i % 16, 0, 1 + $urandom % 16);
    watch_host_rate(what, 112, delay, beats_before);
    drain_order_case(what);
  endtask

  task automatic store_bank_order_cases();
    for (int delay = 0; delay < 3; delay++)
      store_bank_order(delay);
    for (int delay = 0; delay < 3; delay++)
      store_bank_runs(delay);
    for (int delay = 0; delay < 3; delay++)
      store_bank_runs(delay, 100);
  endtask
