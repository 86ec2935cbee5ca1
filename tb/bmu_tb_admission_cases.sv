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

  // An MPDU right behind one whose tlast comes early, with the free count of the cycle after the
  // discard taken across the wrap of the ingress's cell ring. From a quiet store with every cell
  // free, one-cell MPDUs of station 24, sent and acknowledged, bring the cells stored since reset to
  // a multiple of 128. `fill` one-cell MPDUs of stations 0 to 23 then leave the ring's commit pointer
  // at `fill` modulo 128 and CELLS - fill cells free, none promised. A 96-byte MPDU of station 28 whose
  // tlast comes on its second payload beat is followed back to back by a `length`-byte MPDU of
  // station 31 and a STATUS read (with read_first, by the read and then the MPDU). The MPDU must be
  // admitted exactly when its cells are free, and the read answered with the free cells.
  task automatic abort_at_ring_wrap(string what, int fill, int length, bit read_first = 0);
    int free_before = CELLS - fill;
    int cells = mpdu_cells(length);
    bit fits = cells <= free_before;
    int pad = int'((128 - model.cells_admitted % 128) % 128);
    int q = 31 * 8 + 2;
    host_packet first = mpdu_packet(28, 2, gen_expected_sn[28 * 8 + 2], 96, take_tag());
    host_packet second = mpdu_packet(31, 2, gen_expected_sn[q], length, take_tag());
    int read_tag = take_tag();
    int discards;
    int waited = 0;
    int expected;
    logic [63:0] value;

    // Bring the cells stored since reset to a multiple of 128
    if (pad > 0) begin
      wake(0, 24);
      for (int i = 0; i < pad; i++)
        send_next(24, i % 8, 1 + i % 16);
      wait_drained($sformatf("%s, ring aligned by %0d cells", what, pad));
      doze(0, 24);
      wait_events_sent();
      wait_cells_returned(what);
    end
    if (model.cells_admitted % 128 != 0)
      model.error($sformatf("%s: %0d cells stored since reset, not a multiple of 128", what, model.cells_admitted));

    // Fill with two-beat MPDUs of dozing stations
    for (int i = 0; i < fill; i++)
      send_next(i % 24, (i / 24) % 8, 1 + i % 16);
    wait_host_idle();
    step(40);
    expect_free_cells($sformatf("%s, store filled", what), free_before);

    // The discarded MPDU, then the MPDU under test and the read, with tvalid high throughout
    void'(first.beats.pop_back());
    void'(first.last.pop_back());
    first.last[2] = 1'b1;
    discards = model.discards;
    model.reg_done.delete(read_tag);
    push(first);
    if (read_first)
      push(register_packet(0, ADDR_STATUS, '0, read_tag));
    push(second);
    if (!read_first)
      push(register_packet(0, ADDR_STATUS, '0, read_tag));
    if (fits)
      gen_expected_sn[q] = sn_add(gen_expected_sn[q], 1);
    while (!model.reg_done.exists(read_tag) && waited < 1500 + second.beats.size()) begin
      step(1);
      waited++;
    end
    expected = (fits && !read_first) ? free_before - cells : free_before;
    if (!model.reg_done.exists(read_tag)) begin
      model.error($sformatf("%s: STATUS read behind the MPDU not answered within %0d cycles", what, waited));
    end else begin
      value = model.reg_data[read_tag];
      if (value[24:16] != expected)
        model.error($sformatf("%s: STATUS free cells %0d, expected %0d", what, value[24:16], expected));
      else
        $display("[%0d] %s: %0d-cell MPDU %s, STATUS %0d free cells", cycle, what, cells,
                 fits ? "admitted" : "discarded", value[24:16]);
    end

    // Release the store; this frees the cells of an MPDU wrongly admitted, so the host stream ends
    for (int s = 0; s < 24; s++)
      wake(s % LINKS, s);
    wake(1, 31);
    wait_host_idle();
    step(20);
    if (model.discards != discards + (fits ? 1 : 2))
      model.error($sformatf("%s: %0d discards, expected %0d", what, model.discards - discards, fits ? 1 : 2));
    wait_drained($sformatf("%s, release", what));
    for (int s = 0; s < 24; s++)
      doze(s % LINKS, s);
    doze(1, 31);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, cells returned", what), CELLS);
  endtask

  // The cases of the ring wrap, from a quiet store with every station dozing: 130 and 129 free cells
  // with a 33-cell MPDU behind the discard, 2 and 1 free with a 3- and a 2-cell MPDU, the read right
  // behind the discard, and 128 free as a control whose ring has not wrapped
  task automatic admission_at_ring_wrap();
    wait_drained("ring wrap, start");
    for (int s = 0; s < 32; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    wait_events_sent();
    wait_cells_returned("ring wrap, start");
    expect_free_cells("ring wrap, start", CELLS);
    abort_at_ring_wrap("ring wrap, 130 free, 33 cells", 254, 4095);
    abort_at_ring_wrap("ring wrap, 129 free, 33 cells", 255, 4095);
    abort_at_ring_wrap("ring wrap, 2 free, 3 cells", 382, 352);
    abort_at_ring_wrap("ring wrap, 1 free, 2 cells", 383, 224);
    abort_at_ring_wrap("ring wrap, read behind the discard", 254, 4095, 1);
    abort_at_ring_wrap("ring wrap, control with 128 free", 256, 4095);
  endtask

  // Short MPDUs of many queues right behind a long one. The long MPDU's 33 cells become ready for the
  // frame store only at its tlast, and the linker enqueues one cell every second cycle, so the two-beat
  // MPDUs that follow are stored while the long MPDU's cells still wait: more MPDUs are stored than the
  // ingress has recorded queues for, and the host waits for a free record. Each MPDU must leave on its
  // own queue, whole; the cycles that the host waited are printed.
  task automatic short_behind_long(string what, int station, int tid, int shorts);
    longint stall_start;
    int waited;

    wait_drained($sformatf("%s, start", what));
    for (int s = 0; s < 32; s++)
      for (int l = 0; l < LINKS; l++)
        doze(l, s);
    wait_events_sent();
    wait_cells_returned(what);

    // The long MPDU, then the short ones of other queues, with tvalid high throughout
    stall_start = host_stall_total;
    send_next(station, tid, 4095);
    for (int i = 0; i < shorts; i++)
      send_next((station + 1 + i) % 32, (tid + 1 + i) % 8, 1 + i % 32);
    wait_host_idle();
    waited = int'(host_stall_total - stall_start);
    $display("[%0d] %s: one 33-cell MPDU and %0d two-beat MPDUs stored, host waited %0d cycles",
             cycle, what, shorts, waited);
    step(40);
    expect_free_cells($sformatf("%s, stored", what), CELLS - 33 - shorts);

    // Send them all
    for (int s = 0; s < 32; s++)
      wake(s % LINKS, s);
    wait_drained($sformatf("%s, release", what));
    for (int s = 0; s < 32; s++)
      doze(s % LINKS, s);
    wait_events_sent();
    wait_cells_returned(what);
    expect_free_cells($sformatf("%s, cells returned", what), CELLS);
  endtask
