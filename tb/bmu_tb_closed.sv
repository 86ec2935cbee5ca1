  // Closed ports through reset and initialization

  // The logic behind the ports enters reset at the third rising edge after rst_core_n falls, so every
  // port must be closed from that edge. A transfer at one of the two edges before is lost with everything
  // else the block holds. A fall at the very time of an edge may be seen one edge later, so that edge is
  // not counted, whatever order the simulator runs the two events in.
  localparam int CLOSE_EDGES = 3;

  int     closed_edge = 0;
  bit     closed_release = 0;
  int     closed_handshakes = 0;
  int     closed_offers = 0;
  int     entry_transfers = 0;
  longint closed_cycles = 0;

  always @(posedge clk_core) begin
    bit closed;
    bit in_reset;
    in_reset = !rst_core_n && (reset_fall_time != $realtime);
    if (in_reset) begin
      if (closed_release || closed_edge == 0)
        closed_edge = 0;
      closed_release = 0;
      closed_edge++;
      closed = closed_edge >= CLOSE_EDGES;
    end else begin
      if (closed_edge > 0 && !closed_release)
        closed_release = 1;
      if (closed_release && host_tready)
        closed_release = 0;
      closed = closed_release;
      if (!closed)
        closed_edge = 0;
    end

    if (in_reset && !closed) begin
      if (host_tvalid && host_tready)
        entry_transfers++;
      for (int l = 0; l < LINKS; l++)
        if ((ev_tvalid[l] && ev_tready[l]) || (tx_tvalid[l] && tx_tready[l]))
          entry_transfers++;
    end

    if (closed) begin
      closed_cycles++;
      if (host_tvalid)
        closed_offers++;

      // Every ready and valid output low
      if (host_tready || cpl_tvalid)
        model.error($sformatf("host tready %0d, completion tvalid %0d while the block is in reset or initialization",
                              host_tready, cpl_tvalid));
      for (int l = 0; l < LINKS; l++)
        if (ev_tready[l] || tx_tvalid[l])
          model.error($sformatf("link %0d event tready %0d, TX tvalid %0d while the block is in reset or initialization",
                                l, ev_tready[l], tx_tvalid[l]));

      // No transfer completes
      if ((host_tvalid && host_tready) || (cpl_tvalid && cpl_tready)) begin
        closed_handshakes++;
        model.error("host or completion transfer while the block is in reset or initialization");
      end
      for (int l = 0; l < LINKS; l++)
        if ((ev_tvalid[l] && ev_tready[l]) || (tx_tvalid[l] && tx_tready[l])) begin
          closed_handshakes++;
          model.error($sformatf("link %0d transfer while the block is in reset or initialization", l));
        end
    end
  end

  // Keep a register read, a wake on every link and every ready offered through a reset. The bench
  // drops its own valids at each edge in reset, so they are raised again at each falling edge. With a
  // phase, reset falls that fraction of a period after a rising edge, at the edge itself for 0.
  task automatic offer_through_reset(int hold, real phase = -1.0);
    host_packet p = register_packet(0, ADDR_STATUS, '0, 0);
    if (phase < 0.0) begin
      @(negedge clk_core);
      #(period_ns * 0.3);
    end else begin
      @(posedge clk_core);
      if (phase > 0.0)
        #(period_ns * phase);
    end
    rst_core_n = 1'b0;
    reset_fall_time = $realtime;
    for (int i = 0; i < hold; i++) begin
      @(negedge clk_core);
      host_tdata = p.beats[0];
      host_tlast = 1'b1;
      host_tvalid = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        ev_tdata[l] = event_word(1, l, 0, 0, '0);
        ev_tvalid[l] = 1'b1;
        tx_tready[l] = 1'b1;
      end
      cpl_tready = 1'b1;
    end
    #(period_ns * 0.1);
    rst_core_n = 1'b1;

    // Hand the sources back to the bench's drivers, which start from idle after a reset
    host_tvalid = 1'b0;
    host_tlast = 1'b0;
    for (int l = 0; l < LINKS; l++)
      ev_tvalid[l] = 1'b0;
  endtask

  // Reset twice in mid-traffic with every source offering through the reset and the initialization,
  // then make an access in the cycle the ports open (R7)
  task automatic reset_offered();
    int offers_before = closed_offers;
    longint cycles_before = closed_cycles;
    for (int round = 0; round < 2; round++) begin
      set_all_mac(MAC_ALL);

      // Stall two register reads at the completion port, so its valid is high as the reset enters
      cpl_hold = 1;
      for (int i = 0; i < 2; i++)
        push(register_packet(0, ADDR_STATUS, '0, take_tag()));

      for (int s = 0; s < 3; s++) begin
        wake(s, 9 + s);
        send_next(9 + s, round, 1500, 3);
      end
      step(200 + 37 * round);
      $display("[%0d] reset offered: reset %0d with sources offering, %0d cells held", cycle, round, model.held);
      if (!cpl_tvalid)
        model.error("reset offered: no completion waiting at the port as the reset enters");
      offer_through_reset(10 + 5 * round);
      cpl_hold = 0;
      first_cycle_access(round);
      gen_sync();
      wait_drained("reset offered");
    end
    $display("[%0d] reset offered: %0d closed cycles, host valid in %0d of them, %0d transfers completed", cycle,
             closed_cycles - cycles_before, closed_offers - offers_before, closed_handshakes);
    $display("[%0d] reset offered: %0d transfers in the first %0d edges of the resets of this run", cycle,
             entry_transfers, CLOSE_EDGES - 1);
    if (closed_offers - offers_before < 500)
      model.error("reset offered: the host port was not offered a beat through the closed cycles");
    check_free("reset offered");
  endtask

  // Reset with its fall at a rising edge, just after one, inside the cycle and just before the next, each
  // in mid-traffic with every source offering, then an access in the cycle the ports open
  task automatic reset_phases();
    real phases[4] = '{0.0, 0.001, 0.4, 0.999};
    for (int i = 0; i < 4; i++) begin
      set_all_mac(MAC_ALL);
      for (int s = 0; s < 3; s++) begin
        wake(s, 12 + s);
        send_next(12 + s, i, 700, 2);
      end
      step(150 + 7 * i);
      $display("[%0d] reset phases: reset falls %0.3f of a period after a rising edge, %0d cells held", cycle,
               phases[i], model.held);
      offer_through_reset(6, phases[i]);
      first_cycle_access(2 + i);
      gen_sync();
      wait_drained("reset phases");
    end
    check_free("reset phases");
  endtask
