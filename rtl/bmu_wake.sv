// Wake steering

module bmu_wake (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mbist_en,
  input  bmu_pkg::bist_req_t     bist_req,
  output logic                   bist_fail,
  output logic                   init_done,

  input  logic [2:0]             wake_valid,
  input  logic [2:0]             doze_valid,
  input  logic [2:0][4:0]        event_station,

  input  logic                   map_valid,
  input  logic                   map_write,
  input  logic [1:0]             map_link,
  input  logic [4:0]             map_station,
  input  logic [7:0]             map_wdata,
  output logic                   map_done,
  output logic [7:0]             map_rdata,

  input  logic [255:0][1:0]      owner,
  input  logic [255:0]           window_full,
  input  logic [255:0][3:0]      retry_count,
  input  logic [255:0]           tid_busy,
  input  logic [255:0]           retry_ready,
  input  logic [255:0]           retry_exhausted,
  input  logic [255:0]           new_work,
  input  logic [255:0]           rel_busy,
  input  logic [2:0]             link_busy,

  output logic [2:0]             choose_valid,
  output bmu_pkg::queue_t [2:0]  choose_queue,
  output logic [2:0]             choose_retry,
  output logic [2:0]             choose_drop,
  input  logic [2:0]             choose_ready,

  output logic [2:0]             start_valid,
  output bmu_pkg::queue_t [2:0]  start_queue,
  output logic [2:0]             start_retry,
  output logic [2:0][3:0]        start_retry_count,
  output logic [2:0]             start_wake,
  output logic [2:0][31:0]       awake
);

  // Inclusive prefix OR and lowest set bit over 32 stations
  function automatic logic [31:0] prefix_or(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    result = result | (result << 16);
    return result;
  endfunction

  function automatic logic [31:0] first_set(input logic [31:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  // First TID in priority order, retries before new work, with some TIDs skipped
  function automatic logic [15:0] first_of(input logic [7:0] retry_tids, input logic [7:0] new_tids,
                                           input logic [7:0] skip);
    logic [15:0] value;
    logic [15:0] earlier;
    value = {new_tids & ~skip, retry_tids & ~skip};
    earlier = value;
    earlier = earlier | (earlier << 1);
    earlier = earlier | (earlier << 2);
    earlier = earlier | (earlier << 4);
    earlier = earlier | (earlier << 8);
    return value & ~(earlier << 1);
  endfunction

  function automatic logic [7:0] tids_of(input logic [15:0] pick);
    return pick[7:0] | pick[15:8];
  endfunction

  function automatic logic [4:0] encode32(input logic [31:0] hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++)
      if (hot[i])
        index = index | 5'(i);
    return index;
  endfunction

  logic [4:0]        init_row;
  logic [255:0]      queue_retry;
  logic [255:0]      queue_new;
  logic [31:0]       station_work;
  logic [2:0]        fail;
  logic [2:0][7:0]   offer_retry;
  logic [2:0][7:0]   offer_new;
  logic [2:0][2:0]   same_station;
  logic [2:0][15:0]  pick;
  logic [7:0]        pick_tids0;
  logic [7:0]        pick_tids1;
  logic [7:0]        skip01;
  logic [7:0]        skip02;
  logic [7:0]        skip12;
  logic [8:0][7:0]   skip_one;
  logic [8:0][15:0]  first_by;
  logic [8:0][15:0]  second_by;
  logic [15:0]       first2;
  logic [15:0]       second2;
  logic [2:0][4:0]   look_station;
  logic [2:0]        look_valid;
  logic [2:0]        table_look;
  logic [2:0]        table_read;
  logic [2:0][7:0]   map_tids;
  logic              table_busy;
  logic [2:0][4:0]   fetch_station;
  logic              request_valid;
  logic              request_write;
  logic [1:0]        request_link;
  logic [4:0]        request_station;
  logic [7:0]        request_wdata;

  // Initialize the maps after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 5'd1;
      if (init_row == 5'd31)
        init_done <= 1'b1;
    end
  end

  // Form the work of every queue that no link has chosen. A retry waits for the release of the
  // queue's acknowledged cells, because it starts at the in-flight head. New work starts at the
  // pending head, which a release never moves, so it does not wait. A retry flag implies MPDUs in
  // flight, which the window tracker checks.
  for (genvar q = 0; q < 256; q++) begin : g_queue
    assign queue_retry[q] = retry_ready[q] & ~tid_busy[q] & ~rel_busy[q];
    assign queue_new[q] = new_work[q] & ~window_full[q] & ~tid_busy[q];
  end

  for (genvar s = 0; s < 32; s++) begin : g_station
    assign station_work[s] = |(queue_retry[s*8 +: 8] | queue_new[s*8 +: 8]);
  end

  // Register the control block's map request beside the maps. The request is dropped with its completion
  // because the control block lowers map_valid only a cycle after it sees map_done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= map_valid && !map_done;
  end

  always_ff @(posedge clk) begin
    request_write <= map_write;
    request_link <= map_link;
    request_station <= map_station;
    request_wdata <= map_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(request_valid && $past(map_done))) else $error("wake: map request still up after its completion");
  end

  // A table access holds until its completion has been seen
  assign table_busy = |table_look | map_done;

  for (genvar link = 0; link < 3; link++) begin : g_map
    logic          map_ce;
    logic          map_we;
    logic [4:0]    map_addr;
    logic [45:0]   map_wdata_row;
    logic [45:0]   map_row;
    logic          wake_go;
    logic          scan_go;
    logic          table_go;
    logic          table_request;
    logic          link_idle;
    logic [31:0]   scan_candidates;
    logic [31:0]   scan_upper;
    logic [31:0]   scan_pick;
    logic          scan_valid;
    logic [31:0]   scan_hot;
    logic [4:0]    scan_station;
    logic [31:0]   scan_above;
    logic          scan_last;
    logic [31:0]   fetch_select;
    logic [7:0]    fetch_retry;
    logic [7:0]    fetch_new;
    logic [7:0]    fetch_exhausted;
    logic [7:0][1:0] fetch_owner;
    logic [7:0]    fetch_owner_ok;
    logic [31:0]   look_select;
    logic          look_wake;
    logic [7:0]    look_retry;
    logic [7:0]    look_new;
    logic [7:0]    look_exhausted;
    logic [31:0]   awake_next;
    logic          look_awake;
    logic          gate;
    logic [7:0][3:0]  pick_retry;
    logic [7:0][3:0]  offer_count;
    logic [7:0]    recent_next;
    logic [7:0]    recent;
    logic [2:0]    same_next;
    logic [15:0]   first;
    logic [7:0]    tid_hot;
    logic [2:0]    tid;
    logic          is_retry;
    logic          is_drop;
    logic [3:0]    sel_count;

    // Station map of this link
    bmu_sram_32x46 u_map (
      .clk           (clk),
      .test_mbist_en (test_mbist_en),
      .ce            (map_ce),
      .we            (map_we),
      .addr          (map_addr),
      .wdata         (map_wdata_row),
      .rdata         (map_row),
      .bist_req      (bist_req),
      .bist_fail     (fail[link])
    );

    assign map_tids[link] = map_row[7:0];

    // Pick the next awake station with work, round robin, one cycle ahead of its lookup
    assign scan_candidates = awake[link] & station_work;
    assign scan_upper = scan_candidates & scan_above;
    assign scan_pick = (scan_upper != '0) ? first_set(scan_upper) : first_set(scan_candidates);

    always_ff @(posedge clk) begin
      if (!rst_n)
        scan_valid <= 1'b0;
      else
        scan_valid <= (scan_candidates != '0) & ~scan_go;
    end

    always_ff @(posedge clk) begin
      scan_hot <= scan_pick;
      scan_station <= encode32(scan_pick);
    end

    // Choose the map access: wake, then scan, then table
    assign link_idle = ~link_busy[link] & choose_ready[link];
    assign table_request = request_valid & (request_link == 2'(link)) & ~table_busy;
    assign wake_go = init_done & wake_valid[link];
    assign scan_go = init_done & ~wake_go & scan_valid & link_idle & ~look_valid[link]
                   & ~(table_request & scan_last);
    assign table_go = init_done & ~wake_go & ~scan_go & table_request;

    assign map_ce = ~init_done | wake_go | scan_go | table_go;
    assign map_we = ~init_done | (table_go & request_write);

    assign fetch_station[link] = map_addr;

    always_comb begin
      if (!init_done)
        map_addr = init_row;
      else if (wake_go)
        map_addr = event_station[link];
      else if (scan_go)
        map_addr = scan_station;
      else
        map_addr = request_station;
    end

    assign map_wdata_row = init_done ? {38'd0, request_wdata} : {38'd0, 8'hFF};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        look_valid[link] <= 1'b0;
        table_look[link] <= 1'b0;
        table_read[link] <= 1'b0;
        scan_above <= '1;
        scan_last <= 1'b0;
      end else begin
        look_valid[link] <= wake_go | scan_go;
        table_look[link] <= table_go;
        table_read[link] <= table_go & ~request_write;
        if (scan_go)
          scan_above <= prefix_or(scan_hot) << 1;
        scan_last <= scan_go;
      end
    end

    // Take the station's TID flags while its map row is read. The row is decoded from each source, so that
    // the choice of source comes last.
    always_comb begin
      for (int s = 0; s < 32; s++) begin
        if (wake_go)
          fetch_select[s] = (event_station[link] == 5'(s));
        else if (scan_go)
          fetch_select[s] = scan_hot[s];
        else
          fetch_select[s] = (request_station == 5'(s));
      end
      fetch_retry = '0;
      fetch_new = '0;
      fetch_exhausted = '0;
      fetch_owner = '0;
      for (int s = 0; s < 32; s++) begin
        fetch_retry = fetch_retry | ({8{fetch_select[s]}} & queue_retry[s*8 +: 8]);
        fetch_new = fetch_new | ({8{fetch_select[s]}} & queue_new[s*8 +: 8]);
        fetch_exhausted = fetch_exhausted | ({8{fetch_select[s]}} & retry_exhausted[s*8 +: 8]);
        fetch_owner = fetch_owner | ({16{fetch_select[s]}} & owner[s*8 +: 8]);
      end
      for (int t = 0; t < 8; t++)
        fetch_owner_ok[t] = (fetch_owner[t] == 2'd0) | (fetch_owner[t] == 2'(link + 1));
    end

    // Note the TIDs of the station chosen in this cycle, which the snapshot cannot show yet
    always_comb begin
      recent_next = '0;
      for (int other = 0; other < 3; other++)
        if (choose_valid[other] && choose_queue[other][7:3] == map_addr)
          recent_next[choose_queue[other][2:0]] = 1'b1;
      for (int other = 0; other < 3; other++)
        same_next[other] = (fetch_station[other] == map_addr);
    end

    always_ff @(posedge clk) begin
      look_station[link] <= map_addr;
      look_select <= fetch_select;
      recent <= recent_next;
      same_station[link] <= same_next;
      look_wake <= wake_go;
      look_retry <= fetch_owner_ok & fetch_retry;
      look_new <= fetch_owner_ok & fetch_new;
      look_exhausted <= fetch_exhausted;
    end

    // Awake flags
    always_comb begin
      for (int s = 0; s < 32; s++) begin
        if (wake_valid[link] && event_station[link] == 5'(s))
          awake_next[s] = 1'b1;
        else if (doze_valid[link] && event_station[link] == 5'(s))
          awake_next[s] = 1'b0;
        else
          awake_next[s] = awake[link][s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        awake[link] <= '0;
      else
        awake[link] <= awake_next;
    end

    // Take the looked-up station's awake flag as it stands in the lookup cycle
    always_ff @(posedge clk) begin
      if (!rst_n)
        look_awake <= 1'b0;
      else
        look_awake <= |(fetch_select & awake_next);
    end

    // Retry counts of the station's TIDs, beside the map read
    always_comb begin
      pick_retry = '0;
      for (int s = 0; s < 32; s++)
        pick_retry = pick_retry | ({32{look_select[s]}} & retry_count[s*8 +: 8]);
    end

    // Raised count of every possible retry pick
    always_comb begin
      for (int t = 0; t < 8; t++)
        offer_count[t] = (pick_retry[t] == 4'd15) ? 4'd15 : pick_retry[t] + 4'd1;
    end

    // TIDs this link may take, before the other links' picks of this cycle are removed
    assign gate = look_valid[link] & look_awake & link_idle;
    assign offer_retry[link] = {8{gate}} & map_tids[link] & look_retry & ~recent;
    assign offer_new[link] = {8{gate}} & map_tids[link] & look_new & ~recent;

    assign first = pick[link];
    assign tid_hot = first[7:0] | first[15:8];
    assign is_retry = |first[7:0];
    assign is_drop = |(first[7:0] & look_exhausted);

    always_comb begin
      tid = '0;
      sel_count = '0;
      for (int t = 0; t < 8; t++) begin
        if (tid_hot[t])
          tid = tid | 3'(t);
        sel_count = sel_count | ({4{first[t]}} & offer_count[t]);
      end
    end

    assign choose_valid[link] = |tid_hot;
    assign choose_queue[link] = {look_station[link], tid};
    assign choose_retry[link] = is_retry;
    assign choose_drop[link] = is_drop;

    // Start the reader
    always_ff @(posedge clk) begin
      if (!rst_n)
        start_valid[link] <= 1'b0;
      else
        start_valid[link] <= (|tid_hot) & ~is_drop;
    end

    always_ff @(posedge clk) begin
      if (|tid_hot) begin
        start_queue[link] <= {look_station[link], tid};
        start_retry[link] <= is_retry;
        start_retry_count[link] <= sel_count;
        start_wake[link] <= look_wake;
      end
    end

    // Check the choice against the window's ready
    always_ff @(posedge clk) begin
      if (rst_n)
        assert (!(choose_valid[link] && !choose_ready[link])) else $error("wake: choice without a free claim register");
    end
  end

  // Resolve the links' picks in link order. Only links reading the same station can meet, so
  // each later link forms its pick for every TID an earlier link may take and selects one.
  always_comb begin
    pick[0] = first_of(offer_retry[0], offer_new[0], 8'd0);
    pick_tids0 = tids_of(pick[0]);

    skip01 = {8{same_station[1][0]}} & pick_tids0;
    pick[1] = {16{~|skip01}} & first_of(offer_retry[1], offer_new[1], 8'd0);
    for (int t = 0; t < 8; t++)
      pick[1] = pick[1] | ({16{skip01[t]}} & first_of(offer_retry[1], offer_new[1], 8'd1 << t));
    pick_tids1 = tids_of(pick[1]);

    // Link 2 keeps a first and a second pick for each of link 0's TIDs, and takes the second when
    // link 1 holds the first
    skip02 = {8{same_station[2][0]}} & pick_tids0;
    skip12 = {8{same_station[2][1]}} & pick_tids1;
    for (int e = 0; e < 9; e++) begin
      skip_one[e] = (e < 8) ? 8'd1 << e : 8'd0;
      first_by[e] = first_of(offer_retry[2], offer_new[2], skip_one[e]);
      second_by[e] = first_of(offer_retry[2], offer_new[2], skip_one[e] | tids_of(first_by[e]));
    end
    first2 = {16{~|skip02}} & first_by[8];
    second2 = {16{~|skip02}} & second_by[8];
    for (int t = 0; t < 8; t++) begin
      first2 = first2 | ({16{skip02[t]}} & first_by[t]);
      second2 = second2 | ({16{skip02[t]}} & second_by[t]);
    end
    pick[2] = (|(tids_of(first2) & skip12)) ? second2 : first2;
  end

  assign bist_fail = |fail;

  // Return table reads
  always_ff @(posedge clk) begin
    if (!rst_n)
      map_done <= 1'b0;
    else
      map_done <= |table_look;
  end

  always_ff @(posedge clk) begin
    if (table_read[0])
      map_rdata <= map_tids[0];
    else if (table_read[1])
      map_rdata <= map_tids[1];
    else if (table_read[2])
      map_rdata <= map_tids[2];
  end

endmodule
