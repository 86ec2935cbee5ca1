// Admission behind a discarded MPDU

  // Read the free cells from STATUS
  task automatic expect_free_cells(string what, int expected);
    logic [63:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[24:16] != expected)
      model.error($sformatf("%s: STATUS free cells %0d, expected %0d", what, value[24:16], expected));
    else
      $display("[%0d] %s: %0d free cells", cycle, what, value[24:16]);
  endtask

  // Wait until the model counts every released cell as back on the free list
  task automatic wait_cells_returned(string what, int limit = 2000);
    int waited = 0;
    while (model.undrained() > 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited >= limit)
      model.error($sformatf("%s: released cells not returned after %0d cycles", what, limit));
  endtask

  // Send a 16-cell header of station 5 whose tlast falls on beat last_beat, then an 8-cell MPDU of
  // another queue gap cycles behind it. The first is discarded and the second must be admitted.
  task automatic abort_then_admit(string what, int last_beat, int gap, int station = 6, int tid = 0);
    int q = station * 8 + tid;
    host_packet first = mpdu_packet(5, 0, gen_expected_sn[5 * 8], 1900, take_tag());
    host_packet second = mpdu_packet(station, tid, gen_expected_sn[q], 880, take_tag());
    int discards = model.discards;

    // Cut or extend the first packet to its tlast
    while (first.beats.size() > last_beat) begin
      void'(first.beats.pop_back());
      void'(first.last.pop_back());
    end
    while (first.beats.size() < last_beat) begin
      first.beats.push_back(random_beat());
      first.last.push_back(1'b0);
    end
    foreach (first.last[i])
      first.last[i] = i == last_beat - 1;

    // Queue both, so tvalid stays high from the first header on
    second.gap_before = gap;
    push(first);
    push(second);
    gen_expected_sn[q] = sn_add(gen_expected_sn[q], 1);
    wait_host_idle();
    step(20);
    if (model.discards != discards + 1)
      model.error($sformatf("%s: %0d discards, expected 1", what, model.discards - discards));
    expect_free_cells($sformatf("%s, second MPDU stored", what), 12);

    // Send and acknowledge the second MPDU, so the next case starts from 20 free cells
    wake(0, station);
    wait_window(q, gen_expected_sn[q]);
    doze(0, station);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, cells returned", what), 20);
  endtask

  task automatic admission_behind_abort();
    set_all_mac(MAC_ALL);

    // Hold all but 20 cells in MPDUs of dozing stations
    for (int s = 20; s < 32; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    wait_events_sent();
    step(2 * LAG);
    for (int s = 20; s < 31; s++)
      send_next(s, 0, 4095, 1);
    send_next(31, 0, 1, 1);
    wait_host_idle();
    step(20);
    expect_free_cells("abort then admit, store filled", 20);

    // Early tlast on the 51st and the 2nd beat, then the controls
    abort_then_admit("abort then admit, tlast on beat 51", 51, 0);
    abort_then_admit("abort then admit, tlast on beat 2", 2, 0);
    abort_then_admit("abort then admit, tlast late", 62, 0);
    abort_then_admit("abort then admit, two idle cycles", 51, 2);

    // Same station behind the abort, with room for the second MPDU only
    reg_write(ADDR_STATION_LIMIT + 8 * 5, 64'd20);
    abort_then_admit("abort then admit, same station", 2, 0, 5, 1);
    reg_write(ADDR_STATION_LIMIT + 8 * 5, 64'd384);

    // Release the store
    for (int s = 20; s < 32; s++)
      wake(s % LINKS, s);
    wait_drained("abort then admit, release");
    for (int s = 20; s < 32; s++)
      doze(s % LINKS, s);
    wait_events_sent();
  endtask
