// Frame-store write buffer cases

  // The host writes banks 2 and 3 alternately (two-beat MPDUs in class-2 cells) while the three links read
  // the same two banks in step, which is the pattern that takes the most write buffer slots. The case starts
  // from reset, so the free list is in cell order, and takes every cell once so that only class-2 cells are
  // free for the host's stream. Every beat must reach its bank and every cell must come back.
  task automatic store_two_bank_stress();
    int link_pairs = 21;
    int errors_before;

    // Start from the free list in cell order
    do_reset(0);
    wait_open();
    set_all_mac(MAC_ALL);

    // Take every cell with a two-beat MPDU, classes 0 and 1 for station 8 and class 2 for stations 0 to 5
    $display("[%0d] two-bank stress: taking all %0d cells", cycle, CELLS);
    for (int pair = 0; pair < CELLS / 3; pair++) begin
      send_next(8, pair % 4, 1, 2);
      send_next((pair < link_pairs) ? pair % 3 : 3 + pair % 3, 0, 1);
    end
    wait_host_idle();
    step(20);
    expect_free_cells("two-bank stress, store filled", 0);

    // Return the class-2 cells of stations 3 to 5
    for (int l = 0; l < LINKS; l++)
      wake(l, 3 + l);
    for (int s = 3; s < 6; s++)
      wait_window(s * 8, gen_expected_sn[s * 8]);
    for (int l = 0; l < LINKS; l++)
      doze(l, 3 + l);
    wait_events_sent();
    wait_cells_returned("two-bank stress");
    expect_free_cells("two-bank stress, class-2 cells returned", CELLS / 3 - link_pairs);

    // Write banks 2 and 3 alternately while stations 0 to 2 read them on all three links
    $display("[%0d] two-bank stress: host and links on banks 2 and 3", cycle);
    errors_before = model.errors;
    // Lead with three three-beat MPDUs so that the fifth slot is first taken by a bank-3 beat
    send_next(6, 0, 33, 3);
    send_next(6, 0, 1, 24);
    step(4);
    for (int l = 0; l < LINKS; l++)
      wake(l, l);

    // Stop early on a beat that never reaches its bank, because its cell then blocks every later enqueue
    wait_host_idle(1000);
    if (model.errors != errors_before)
      return;
    $display("[%0d] two-bank stress: host done, %0d cells held", cycle, model.held);

    // Send and acknowledge the rest
    for (int l = 0; l < LINKS; l++)
      wake(l, 8);
    wake(0, 6);
    wait_drained("two-bank stress", 4000);
    if (model.errors != errors_before)
      return;
    wait_cells_returned("two-bank stress, drain");
    expect_free_cells("two-bank stress, drained", CELLS);
  endtask
