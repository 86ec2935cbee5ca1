  // Station limit against cells freed while a header waits

  // A header refused for the station limit waits in the ingress while the completion FIFO is full.
  // When its station's first MPDU is acknowledged meanwhile, the header fits exactly at the limit and
  // must be admitted and sent while the completion port is still held. The number of register reads
  // ahead of it that leaves the header waiting depends on the completion path's depth, so several are
  // tried, and one at least must show the late admission.
  task automatic limit_after_free();
    int station = 21;
    int q = station * 8;
    int late_before = model.limit_admitted_late;
    int late_rounds = 0;
    set_all_mac(MAC_ALL);
    mac_mode[2] = MAC_MANUAL;
    reg_write(ADDR_STATION_LIMIT + 8 * station, 64'd24);
    wake(2, station);
    for (int reads = 2; reads < 8; reads++) begin
      int first;
      int late = model.limit_admitted_late;

      // Fill the station to its limit with two MPDUs in flight
      send_next(station, 0, 1500, 2);
      wait_host_idle();
      wait_sent(q, gen_expected_sn[q]);
      settle_links();
      first = model.queues[q].window_start;

      // Hold the completion port behind register reads, then offer a header over the limit
      cpl_hold = 1;
      repeat (reads)
        push(register_packet(0, ADDR_ID, '0, take_tag()));
      send_mpdu(station, 0, gen_expected_sn[q], 1500);
      step(40);

      // Free the first MPDU's 12 cells while the header may still wait
      block_ack(2, station, 0, first, 64'd1);
      step(600);
      if (model.limit_admitted_late != late) begin
        late_rounds++;
        if (model.queues[q].next_sn != sn_add(gen_expected_sn[q], 1))
          model.error("limit after free: header admitted late but not sent while completions were held");
      end
      if (model.limit_admitted_late != late)
        $display("[%0d] limit after free: %0d reads ahead, header admitted and sent with completions held", cycle,
                 reads);
      else
        $display("[%0d] limit after free: %0d reads ahead, header not admitted while completions were held", cycle,
                 reads);

      // Release the completions; a header that waited behind the reads is judged afresh and may now be sent
      cpl_hold = 0;
      wait_host_idle();
      step(300);
      settle_links();

      // Acknowledge the rest and let every cell return before the next round
      gen_expected_sn[q] = model.queues[q].expected_sn;
      ack_all(2, q);
      wait_window(q, model.queues[q].next_sn);
      settle_links();
      step(2 * CELLS);
    end
    mac_mode[2] = MAC_ALL;
    wait_drained("limit after free");
    reg_write(ADDR_STATION_LIMIT + 8 * station, 64'd384);
    doze(2, station);
    $display("[%0d] limit after free: %0d of 6 rounds admitted the waiting header", cycle, late_rounds);
    if (late_rounds == 0)
      model.error("limit after free: no header waiting over the limit was admitted when its station's cells were freed");
  endtask
