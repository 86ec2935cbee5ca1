// Frame-store write cases

  // The host sends at one beat a cycle to 24 stations in turn, alternately two-beat and 47- to 63-beat
  // MPDUs, while station s is awake only on link s mod 3 and each partner acknowledges every MPDU 40
  // cycles after its last TX beat. Acknowledgment order scrambles the free list, so consecutive cells
  // share a class and the host's beats meet three links reading one bank in step. tready must stay high
  // whenever no completion is waiting, and nothing may be discarded.
  int write_case_cycles = 10000;

  task automatic write_full_rate();
    int mpdu = 0;
    int refused = 0;
    int discards_before = model.discards;
    longint beats_before;
    longint start;
    longint seen_last [24];
    longint ack_due[$];
    int ack_station[$];
    real host_rate;
    void'($value$plusargs("write_cycles=%d", write_case_cycles));

    // Wake station s on link s mod 3 and answer on the bench's behalf
    set_all_mac(MAC_MANUAL);
    for (int s = 0; s < 24; s++) begin
      wake(s % LINKS, s);
      seen_last[s] = mac_last[s * 8];
    end
    wait_events_sent();
    $display("[%0d] write full rate: 24 stations awake, host at one beat a cycle for %0d cycles", cycle,
             write_case_cycles);

    start = cycle + 1;
    beats_before = host_beats_total;
    while (cycle < start + write_case_cycles) begin
      // Keep the host stream full
      while (host_queue.size() < 2) begin
        int length = (mpdu % 2 == 0) ? 1 + $urandom % 16 : 1500 + $urandom % 501;
        send_next(mpdu % 24, 0, length);
        mpdu++;
      end

      // Schedule a block-ack 40 cycles after each MPDU's last TX beat
      for (int s = 0; s < 24; s++) begin
        if (mac_last[s * 8] != seen_last[s]) begin
          seen_last[s] = mac_last[s * 8];
          ack_due.push_back(mac_last[s * 8] + 40);
          ack_station.push_back(s);
        end
      end

      // Acknowledge everything the station's TID 0 has delivered
      while (ack_due.size() > 0 && ack_due[0] <= cycle) begin
        int s = ack_station.pop_front();
        int q = s * 8;
        int start_sn = model.queues[q].window_start;
        sn_set delivered = mac_delivered[q];
        logic [63:0] bitmap = '0;
        int gone[$];
        void'(ack_due.pop_front());
        foreach (delivered.items[sn]) begin
          if (sn_diff(sn, start_sn) < 64)
            bitmap[sn_diff(sn, start_sn)] = 1'b1;
          else
            gone.push_back(sn);
        end
        foreach (gone[i])
          delivered.items.delete(gone[i]);
        block_ack(s % LINKS, s, 0, start_sn, bitmap);
      end

      // Check the host port for the next edge
      if (host_tvalid && !host_tready && !cpl_tvalid) begin
        refused++;
        if (refused <= 4)
          model.error($sformatf("write full rate: host tready low with no completion waiting, %0d cycles in",
                                cycle - start));
      end
      step(1);
    end

    host_rate = gbps(host_beats_total - beats_before, cycle - start);
    $display("[%0d] write full rate: %0d host beats in %0d cycles (%0.2f GB/s), %0d MPDUs, %0d refusals", cycle,
             host_beats_total - beats_before, cycle - start, host_rate, mpdu, refused);
    if (refused > 0)
      model.error($sformatf("write full rate: host refused in %0d cycles with no completion waiting", refused));
    if (model.discards != discards_before)
      model.error($sformatf("write full rate: %0d MPDUs discarded", model.discards - discards_before));

    // Let the bench's partners acknowledge the rest
    set_all_mac(MAC_ALL);
    for (int q = 0; q < QUEUES; q++)
      if (model.queues[q].held_mpdus() != 0)
        mac_dirty[q] = 1;
    wait_drained("write full rate");
    check_free("write full rate");
  endtask
