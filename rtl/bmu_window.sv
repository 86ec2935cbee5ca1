// Window tracker

module bmu_window (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_scan_en,
  input  logic                   test_mbist_en,
  input  bmu_pkg::bist_req_t     bist_req,
  output logic                   bist_fail,
  output logic                   init_done,

  input  logic [2:0]             choose_valid,
  input  bmu_pkg::queue_t [2:0]  choose_queue,
  input  logic [2:0]             choose_retry,
  input  logic [2:0]             choose_drop,
  output logic [2:0]             choose_ready,

  output logic [255:0][1:0]      owner,
  output logic [255:0]           window_full,
  output logic [255:0][3:0]      retry_count,
  output logic [255:0]           tid_busy,
  output logic [255:0]           retry_ready,
  output logic [255:0]           retry_exhausted,

  input  logic [2:0]             ctx_active,
  input  logic [2:0]             ctx_draining,
  input  bmu_pkg::queue_t [2:0]  ctx_queue,
  input  logic [2:0]             ctx_retry,
  input  bmu_pkg::sn_t [2:0]     ctx_sn,
  input  logic [2:0]             be_valid,
  input  logic [2:0]             be_held,
  input  bmu_pkg::queue_t [2:0]  be_queue,
  input  logic [2:0]             be_retry,
  input  logic [2:0][6:0]        be_sent,
  output logic [2:0]             be_accept,
  output logic                   bitmap_valid,
  output logic [1:0]             bitmap_link,
  output logic [63:0]            bitmap,
  output bmu_pkg::sn_t           bitmap_sn,
  output logic [6:0]             bitmap_inflight,
  output logic [2:0]             stop,

  input  logic [2:0]             op_valid,
  input  logic [2:0]             op_release,
  input  bmu_pkg::queue_t [2:0]  op_queue,
  input  bmu_pkg::sn_t [2:0]     op_ssn,
  input  logic [2:0][63:0]       op_bitmap,
  output logic [2:0]             op_accept,

  output logic                   rel_valid,
  output bmu_pkg::queue_t        rel_queue,
  output logic [6:0]             rel_mpdus,
  input  logic                   rel_ready,

  input  logic                   tab_valid,
  input  logic                   tab_write,
  input  bmu_pkg::queue_t        tab_queue,
  input  bmu_pkg::sn_t           tab_wdata,
  input  logic                   query_busy,
  output logic                   tab_done,
  output logic [31:0]            tab_rdata,
  output logic [3:0]             tab_status,

  output logic                   wcpl_valid,
  output logic [63:0]            wcpl_data,
  input  logic                   wcpl_ready,
  output logic                   ba_ignored_pulse,
  output logic                   ba_outside_pulse,
  input  logic [3:0]             retry_limit
);

  // Operation kinds
  localparam logic [2:0] OP_CLAIM   = 3'd0;
  localparam logic [2:0] OP_DROP    = 3'd1;
  localparam logic [2:0] OP_END     = 3'd2;
  localparam logic [2:0] OP_ACK     = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam logic [2:0] OP_READ    = 3'd5;
  localparam logic [2:0] OP_WRITE   = 3'd6;

  // Sources: claim registers in link order, burst ends and event operations in turn, table last
  localparam int SOURCES = 10;
  localparam int SRC_END = 3;
  localparam int SRC_OP  = 6;
  localparam int SRC_TAB = 9;

  // Shadow fields of the lookup
  typedef struct packed {
    logic [1:0]  owner;
    logic [11:0] wstart;
  } shadow_t;

  // Shadow rows in groups of 32
  localparam int GROUPS = 8;

  // State word: {spare, next SN to send mod 128, retry, owner, wstart}
  typedef struct packed {
    logic [6:0]  spare;
    logic [6:0]  next;
    logic [3:0]  retry;
    logic [1:0]  owner;
    logic [11:0] wstart;
  } state_t;

  // Completion entry: kind 3 flag, queue, SN, count
  typedef struct packed {
    logic        dropped;
    logic [7:0]  queue_id;
    logic [11:0] sn;
    logic [6:0]  count;
  } completion_t;

  // First set bit over two laps of positions
  function automatic logic [127:0] prefix_or128(input logic [127:0] value);
    logic [127:0] result;
    result = value;
    result = result | (result << 1);
    result = result | (result << 2);
    result = result | (result << 4);
    result = result | (result << 8);
    result = result | (result << 16);
    result = result | (result << 32);
    result = result | (result << 64);
    return result;
  endfunction

  // Event receivers ranked ahead of each receiver when the given link has the first turn
  function automatic logic [2:0][2:0] event_rank(input logic [1:0] first);
    logic [2:0][2:0] ahead;
    for (int link = 0; link < 3; link++)
      for (int other = 0; other < 3; other++)
        ahead[link][other] = ((other + 3 - int'(first)) % 3) < ((link + 3 - int'(first)) % 3);
    return ahead;
  endfunction

  // Index of the first set bit, found per group of eight and then across the groups
  function automatic logic [6:0] first_index128(input logic [127:0] value);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_index;
    logic [15:0]      group_first;
    logic [6:0]       index;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |value[g*8 +: 8];
      group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (value[g*8 + i])
          group_index[g] = 3'(i);
    end
    for (int g = 0; g < 16; g++)
      group_first[g] = group_any[g] & ~|(group_any & ((16'd1 << g) - 16'd1));
    index = '0;
    for (int g = 0; g < 16; g++)
      if (group_first[g])
        index = index | {4'(g), group_index[g]};
    return index;
  endfunction

  // Seven-bit sum with a parallel-prefix carry, for the late operands of the write cycle
  function automatic logic [6:0] add7(input logic [6:0] a, input logic [6:0] b, input logic carry_in);
    logic [6:0] generate_bits;
    logic [6:0] propagate_bits;
    logic [6:0] g;
    logic [6:0] p;
    logic [6:0] carry;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    g = generate_bits;
    p = propagate_bits;
    for (int span = 1; span < 7; span = span * 2)
      for (int i = 6; i >= span; i--) begin
        g[i] = g[i] | (p[i] & g[i - span]);
        p[i] = p[i] & p[i - span];
      end
    carry[0] = carry_in;
    for (int i = 1; i < 7; i++)
      carry[i] = g[i - 1] | (p[i - 1] & carry_in);
    return propagate_bits ^ carry;
  endfunction

  // Circular run of positions from one position up to, not including, another; equal ends mean all
  function automatic logic [63:0] circular_run(input logic [5:0] from, input logic [5:0] to);
    logic [63:0] from_mask;
    logic [63:0] to_mask;
    from_mask = at_or_above(from);
    to_mask = at_or_above(to);
    if (from < to)
      return from_mask & ~to_mask;
    else
      return from_mask | ~to_mask;
  endfunction

  function automatic logic [63:0] at_or_above(input logic [5:0] position);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = (6'(i) >= position);
    return mask;
  endfunction

  // One-hot queue from two 16-way predecodes, the enable applied to the upper one
  function automatic logic [255:0] queue_hot(input logic [7:0] queue_id, input logic enable);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] hot;
    for (int i = 0; i < 16; i++) begin
      high[i] = enable & (queue_id[7:4] == 4'(i));
      low[i] = (queue_id[3:0] == 4'(i));
    end
    for (int i = 0; i < 256; i++)
      hot[i] = high[i / 16] & low[i % 16];
    return hot;
  endfunction

  logic              init_busy;
  logic [7:0]        init_row;
  logic [GROUPS-1:0] init_group;

  shadow_t           shadow [256];
  logic [6:0]        inflight_row [256];
  logic [3:0]        retry_row [256];
  logic [255:0]      exhausted_row;
  logic [255:0]      ready_row;
  logic [255:0]      claimed;
  logic [255:0]      blocked;
  logic [255:0]      early_hot;
  logic [255:0]      row_hot;
  logic [7:0]        late_addr;
  logic [255:0]      late_hot;
  logic [255:0]      written_hot;
  logic [255:0]      release_waiting;

  logic [2:0]        claim_valid;
  bmu_pkg::queue_t [2:0] claim_queue;
  logic [2:0]        claim_retry;
  logic [2:0]        claim_drop;
  logic [2:0][1:0]   burst_active;
  bmu_pkg::queue_t [2:0][1:0] burst_queue;
  logic [2:0][1:0]   burst_retry;
  logic [2:0][1:0]   burst_stop;
  logic [2:0][1:0]   release_seen;
  logic [2:0]        record_fill;
  logic [2:0]        sn_pending;
  logic [2:0][1:0][6:0] owed;
  logic [SOURCES-1:0] hold;
  logic              table_settle;

  // Pipeline registers (L lookup, R read, W write, D after the write)
  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] in_pipe;
  logic [SOURCES-1:0] grant;
  logic [2:0][2:0]   end_ahead;
  logic [2:0][2:0]   event_ahead;
  logic [SOURCES-1:0][2:0] source_kind;
  logic [SOURCES-1:0][1:0] source_link;
  bmu_pkg::queue_t [SOURCES-1:0] source_queue;
  bmu_pkg::sn_t [SOURCES-1:0] source_sn;
  logic [SOURCES-1:0] source_retry;
  logic              admit;
  logic [3:0]        admit_source;
  logic [2:0]        admit_kind;
  logic [1:0]        admit_link;
  bmu_pkg::queue_t   admit_queue;
  bmu_pkg::sn_t      admit_sn;
  logic              admit_retry;
  logic [15:0]       admit_high;
  logic [15:0]       admit_low;
  logic [SOURCES-1:0] slow;
  logic [2:0]        ack_early;
  logic              slow_waiting;
  logic [2:0][2:0]   end_turn;

  logic              l_valid;
  logic [3:0]        l_source;
  logic [2:0]        l_kind;
  logic [1:0]        l_link;
  bmu_pkg::queue_t   l_queue;
  bmu_pkg::sn_t      l_sn;
  logic              l_retry;
  logic [15:0]       l_high;
  logic [15:0]       l_low;
  shadow_t           l_row;
  logic [6:0]        l_inflight;
  logic [3:0]        l_count;
  logic              l_slow;

  logic              r_valid;
  logic [3:0]        r_source;
  logic [2:0]        r_kind;
  logic [1:0]        r_link;
  bmu_pkg::queue_t   r_queue;
  bmu_pkg::sn_t      r_sn;
  logic              r_retry;
  logic              r_slow;
  logic [3:0]        r_count;
  logic              r_memory_read;
  shadow_t           r_row;
  logic [6:0]        r_inflight;
  logic [11:0]       r_distance;
  logic [11:0]       r_next;
  logic              r_ctx_hit;
  logic [11:0]       r_ctx_distance;
  logic [63:0]       r_bits;

  logic              w_valid;
  logic [3:0]        w_source;
  logic [2:0]        w_kind;
  logic [1:0]        w_link;
  bmu_pkg::queue_t   w_queue;
  bmu_pkg::sn_t      w_sn;
  logic              w_retry;
  logic [3:0]        w_count;
  logic              w_memory_read;
  shadow_t           w_row;
  logic [6:0]        w_inflight;
  logic [11:0]       w_next;
  logic              w_owner_ok;
  logic [63:0]       w_acked;
  logic [63:0]       w_outside;
  logic              w_advance;
  logic [6:0]        w_limit;
  logic [5:0]        w_upper_next;
  logic [63:0]       w_upper;
  logic [63:0]       w_window_mask;
  logic [63:0]       w_limit_mask;
  logic              w_limit_on;
  logic              w_retry_burst;
  logic              w_burst_link;
  logic              w_record;
  logic              w_burst_any;
  logic              w_needs_completion;
  logic              w_needs_release;
  logic              w_abort;
  logic [6:0]        w_end_next;
  logic              w_end_empty;

  logic              d_valid;
  logic              d_write;
  logic [2:0]        d_kind;
  logic [1:0]        d_link;
  logic              d_record;
  bmu_pkg::queue_t   d_queue;
  logic [11:0]       d_wstart;
  logic [1:0]        d_owner;
  logic [6:0]        d_old_start;
  logic [6:0]        d_next;
  logic              d_advance;
  logic              d_past_limit;
  logic [6:0]        d_limit;
  logic [6:0]        d_dropped;
  logic [11:0]       d_drop_sn;
  logic [3:0]        d_retry;
  logic              d_ready;

  // Read-cycle terms
  logic              r_owner_ok;
  logic [1:0]        r_burst_hit;
  logic              r_record;
  logic              r_burst_link;
  logic              r_retry_burst;
  logic              r_burst_any;
  logic [6:0]        r_limit;
  logic [5:0]        r_ctx_position;
  logic [5:0]        r_low;
  logic              r_range_low;
  logic              r_range_high;
  logic              r_overlap;
  logic              r_case_start;
  logic              r_case_wrap;
  logic              r_case_late;
  logic [5:0]        r_from;
  logic [5:0]        r_to;
  logic [63:0]       r_mask;
  logic [63:0]       r_upper;
  logic [63:0]       r_start_hot;
  logic [63:0]       r_window_mask;
  logic [63:0]       r_current_mask;
  logic              r_advance;
  logic              r_needs_completion;
  logic              r_needs_release;

  // Write-cycle terms
  logic              w_fire;
  state_t            state_read;
  state_t            state_memory;
  logic [63:0]       bitmap_read;
  logic [63:0]       merged;
  logic [63:0]       sentinel;
  logic [127:0]      search;
  logic [127:0]      search_prefix;
  logic [6:0]        reach;
  logic [63:0]       passed;
  logic              all_acked;
  logic              past_limit;
  logic [11:0]       start_ack;
  logic              table_ok;
  logic              state_write;
  logic              bitmap_write;
  state_t            state_new;
  logic [63:0]       bitmap_new;
  logic              ready_write;
  logic              ready_new;
  logic              ready_kept;
  logic              inflight_write;

  // Cycle after the write
  logic [6:0]        d_inflight;
  logic              d_exhausted;
  logic [6:0]        advanced;
  logic [6:0]        freed;
  logic              release_push;
  logic [6:0]        release_count;
  logic              completion_push;
  completion_t       completion_new;

  // Memories
  logic              state_ce;
  logic              state_we;
  logic              bitmap_ce;
  logic              bitmap_we;
  logic [7:0]        memory_addr;
  state_t            state_wdata;
  logic [63:0]       bitmap_wdata;
  logic [31:0]       state_rdata;
  logic              state_fail;
  logic              bitmap_fail;

  // Completion FIFO
  localparam int CPL_ENTRIES = 7;
  completion_t       cpl_entry [CPL_ENTRIES];
  logic [2:0]        cpl_head;
  logic [2:0]        cpl_tail;
  logic [2:0]        cpl_fill;
  logic              cpl_out_valid;
  completion_t       cpl_out;
  logic [3:0]        cpl_count;
  logic              cpl_full;
  logic              cpl_out_free;
  logic              cpl_bypass;
  logic              cpl_buffer_push;
  logic              cpl_buffer_pop;
  logic              bitmap_clk;
  logic              delivery_clk;
  logic              claim_fire;
  logic [6:0]        claim_inflight;
  logic              claim_carry;
  bmu_pkg::sn_t      claim_next_sn;

  // Initialize both memories and the shadows after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255)
        init_done <= 1'b1;
    end
  end

  assign init_busy = ~init_done;

  // Each group of shadow rows has its own clear flag, so that the write data reaches the 256 rows
  // through one driver per group. A group's flag falls once the sweep has passed its rows.
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_group <= '1;
    else
      for (int g = 0; g < GROUPS; g++)
        if (init_row == 8'(g * 32 + 31))
          init_group[g] <= 1'b0;
  end

  // Claim registers and burst records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= '0;
      burst_active <= '0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        if (choose_valid[link])
          claim_valid[link] <= 1'b1;
        else if (w_fire && w_source == 4'(link))
          claim_valid[link] <= 1'b0;
        for (int record = 0; record < 2; record++) begin
          if (choose_valid[link] && !choose_drop[link] && record_fill[link] == 1'(record))
            burst_active[link][record] <= 1'b1;
          else if (w_fire && w_kind == OP_END && w_link == 2'(link) && w_record == 1'(record))
            burst_active[link][record] <= 1'b0;
        end
      end
    end
  end

  // A new choice takes the first free record
  always_comb begin
    for (int link = 0; link < 3; link++)
      record_fill[link] = burst_active[link][0];
  end

  // Follow the choice while the link holds no claim, and in every free burst record. The steering
  // chooses only then, so the late choice drives no load enable, and a value taken without a choice
  // is never used.
  always_ff @(posedge clk) begin
    for (int link = 0; link < 3; link++) begin
      if (choose_ready[link]) begin
        claim_queue[link] <= choose_queue[link];
        claim_retry[link] <= choose_retry[link];
        claim_drop[link] <= choose_drop[link];
      end
      for (int record = 0; record < 2; record++)
        if (!burst_active[link][record]) begin
          burst_queue[link][record] <= choose_queue[link];
          burst_retry[link][record] <= choose_retry[link] & ~choose_drop[link];
        end
    end
  end

  // Each link has two burst records, so that the steering can choose the next TID while the burst
  // end of the last one still waits for the loop
  always_comb begin
    for (int link = 0; link < 3; link++)
      choose_ready[link] = ~claim_valid[link] & ~&burst_active[link];
  end

  // Claim pending: a queue is held from its choice until the drop or the burst end is written, which is
  // exactly while its link's claim register or one of its burst records holds it
  always_comb begin
    claimed = '0;
    for (int link = 0; link < 3; link++) begin
      claimed = claimed | queue_hot(claim_queue[link], claim_valid[link]);
      for (int record = 0; record < 2; record++)
        claimed = claimed | queue_hot(burst_queue[link][record], burst_active[link][record]);
    end
  end

  // Block the steering on a queue that the loop is working on, from lookup to the cycle after the
  // write, because every shadow of the row is written from registered values one cycle after the
  // memory
  assign early_hot = queue_hot(l_queue, l_valid) | queue_hot(r_queue, r_valid);
  assign row_hot = queue_hot(w_queue, w_valid);
  assign late_hot = queue_hot(d_queue, d_write);

  // Select the shadow rows to write, swept during initialization
  assign late_addr = init_busy ? init_row : d_queue;
  assign written_hot = queue_hot(late_addr, init_busy | d_write);

  assign blocked = early_hot | row_hot | late_hot;
  assign release_waiting = queue_hot(rel_queue, rel_valid);

  always_comb begin
    for (int q = 0; q < 256; q++) begin
      owner[q] = shadow[q].owner;
      retry_count[q] = retry_row[q];
      window_full[q] = inflight_row[q][6];
    end
  end

  assign retry_exhausted = exhausted_row;
  assign tid_busy = claimed | blocked;

  // Offer no retry while a release for the queue still waits here
  assign retry_ready = ready_row & ~release_waiting;

  // Arbitrate: one operation a cycle
  always_comb begin
    in_pipe = '0;
    if (l_valid)
      in_pipe[l_source] = 1'b1;
    if (r_valid)
      in_pipe[r_source] = 1'b1;
    if (w_valid)
      in_pipe[w_source] = 1'b1;
  end

  // Only a new burst's claim and burst end take no memory read and push nothing in the cycle after their
  // write, so only they may follow another operation in the next cycle. Every other operation reads the
  // row in its read cycle, which the write of an operation one cycle ahead would take.
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      slow[link] = claim_drop[link] | claim_retry[link];
      slow[SRC_END + link] = be_retry[link];
      slow[SRC_OP + link] = 1'b1;
    end
    slow[SRC_TAB] = 1'b1;
  end

  // Hold a block-ack whose queue's burst has ended at a reader but whose burst end is not yet written,
  // because the window does not count that burst's MPDUs in flight until then and would take the
  // block-ack as outside it. A burst end can wait behind a retry burst's end, which waits for room
  // in the release path.
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      ack_early[link] = 1'b0;
      for (int other = 0; other < 3; other++)
        ack_early[link] = ack_early[link]
                        | ((be_valid[other] | be_held[other]) & (be_queue[other] == op_queue[link]))
                        | (ctx_draining[other] & (ctx_queue[other] == op_queue[link]));
      ack_early[link] = ack_early[link] & ~op_release[link];
    end
  end

  // An operation waits until any other one on its queue has written its shadow row
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      candidate[link] = claim_valid[link] & ~(l_valid & (l_queue == claim_queue[link]))
                      & ~(r_valid & (r_queue == claim_queue[link])) & ~(w_valid & (w_queue == claim_queue[link]));
      candidate[SRC_END + link] = be_valid[link] & ~(l_valid & (l_queue == be_queue[link]))
                                & ~(r_valid & (r_queue == be_queue[link])) & ~(w_valid & (w_queue == be_queue[link]));
      candidate[SRC_OP + link] = op_valid[link] & ~ack_early[link] & ~(l_valid & (l_queue == op_queue[link]))
                               & ~(r_valid & (r_queue == op_queue[link])) & ~(w_valid & (w_queue == op_queue[link]));
    end
    candidate[SRC_TAB] = tab_valid & ~tab_done & ~table_settle & ~(l_valid & (l_queue == tab_queue))
                       & ~(r_valid & (r_queue == tab_queue)) & ~(w_valid & (w_queue == tab_queue));
    candidate = candidate & ~in_pipe & ~hold & {SOURCES{init_done}};

    // Admit nothing behind a lookup while a slow operation waits, so that it finds the next cycle free
    slow_waiting = l_valid & |(candidate & slow);
    candidate = candidate & ~({SOURCES{l_valid}} & (slow | {SOURCES{slow_waiting}}));

    for (int i = 0; i < SRC_END; i++)
      grant[i] = candidate[i] & ~|(candidate & ((SOURCES'(1) << i) - SOURCES'(1)));
    for (int link = 0; link < 3; link++) begin
      grant[SRC_END + link] = candidate[SRC_END + link] & ~|candidate[SRC_END-1:0]
                            & ~|(candidate[SRC_END +: 3] & end_turn[link]);
      grant[SRC_OP + link] = candidate[SRC_OP + link] & ~|candidate[SRC_OP-1:0]
                           & ~|(candidate[SRC_OP +: 3] & event_ahead[link]);
    end
    grant[SRC_TAB] = candidate[SRC_TAB] & ~|candidate[SRC_TAB-1:0];
  end

  // Pass each turn to the link after the burst end or event operation admitted last. A turn follows
  // the lookup cycle rather than the grant, to keep the grant's load unchanged. A burst end can be
  // admitted behind another one in its lookup cycle, so that cycle takes the new turn from the lookup.
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_ahead <= event_rank(2'd0);
    else if (l_valid && l_kind == OP_END)
      end_ahead <= event_rank((l_link == 2'd2) ? 2'd0 : l_link + 2'd1);
  end

  assign end_turn = (l_valid && l_kind == OP_END) ? event_rank((l_link == 2'd2) ? 2'd0 : l_link + 2'd1) : end_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_ahead <= event_rank(2'd0);
    else if (l_valid && (l_kind == OP_ACK || l_kind == OP_RELEASE))
      event_ahead <= event_rank((l_link == 2'd2) ? 2'd0 : l_link + 2'd1);
  end

  assign admit = |candidate;

  // Operation of each source
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      source_kind[link] = claim_drop[link] ? OP_DROP : OP_CLAIM;
      source_link[link] = 2'(link);
      source_queue[link] = claim_queue[link];
      source_sn[link] = '0;
      source_retry[link] = claim_retry[link];
      source_kind[SRC_END + link] = OP_END;
      source_link[SRC_END + link] = 2'(link);
      source_queue[SRC_END + link] = be_queue[link];
      source_sn[SRC_END + link] = '0;
      source_retry[SRC_END + link] = be_retry[link];
      source_kind[SRC_OP + link] = op_release[link] ? OP_RELEASE : OP_ACK;
      source_link[SRC_OP + link] = 2'(link);
      source_queue[SRC_OP + link] = op_queue[link];
      source_sn[SRC_OP + link] = op_ssn[link];
      source_retry[SRC_OP + link] = 1'b0;
    end
    source_kind[SRC_TAB] = tab_write ? OP_WRITE : OP_READ;
    source_link[SRC_TAB] = '0;
    source_queue[SRC_TAB] = tab_queue;
    source_sn[SRC_TAB] = tab_wdata;
    source_retry[SRC_TAB] = 1'b0;
  end

  // Select the granted operation. The grant is one-hot, so an AND-OR replaces a priority chain, and
  // each source's queue is predecoded beside the arbiter for the lookup's row select.
  always_comb begin
    admit_source = '0;
    admit_kind = '0;
    admit_link = '0;
    admit_queue = '0;
    admit_sn = '0;
    admit_retry = 1'b0;
    admit_high = '0;
    admit_low = '0;
    for (int i = 0; i < SOURCES; i++) begin
      admit_source = admit_source | ({4{grant[i]}} & 4'(i));
      admit_kind = admit_kind | ({3{grant[i]}} & source_kind[i]);
      admit_link = admit_link | ({2{grant[i]}} & source_link[i]);
      admit_queue = admit_queue | ({8{grant[i]}} & source_queue[i]);
      admit_sn = admit_sn | ({12{grant[i]}} & source_sn[i]);
      admit_retry = admit_retry | (grant[i] & source_retry[i]);
      for (int j = 0; j < 16; j++) begin
        admit_high[j] = admit_high[j] | (grant[i] & (source_queue[i][7:4] == 4'(j)));
        admit_low[j] = admit_low[j] | (grant[i] & (source_queue[i][3:0] == 4'(j)));
      end
    end
  end

  // Lookup cycle: shadow row of the queue
  always_ff @(posedge clk) begin
    if (!rst_n)
      l_valid <= 1'b0;
    else
      l_valid <= admit;
  end

  // Pipeline registers load without an enable, because every use is qualified by the stage's valid
  always_ff @(posedge clk) begin
    l_source <= admit_source;
    l_kind <= admit_kind;
    l_link <= admit_link;
    l_queue <= admit_queue;
    l_sn <= admit_sn;
    l_retry <= admit_retry;
    l_high <= admit_high;
    l_low <= admit_low;
    l_slow <= |(grant & slow);
  end

  // Select the row with the predecoded queue, so that no queue bit fans out to every row
  always_comb begin
    logic row_select;
    l_row = '0;
    l_inflight = '0;
    l_count = '0;
    for (int q = 0; q < 256; q++) begin
      row_select = l_high[q / 16] & l_low[q % 16];
      l_row = l_row | ({$bits(shadow_t){row_select}} & shadow[q]);
      l_inflight = l_inflight | ({7{row_select}} & inflight_row[q]);
      l_count = l_count | ({4{row_select}} & retry_row[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= l_valid;
  end

  always_ff @(posedge clk) begin
    r_source <= l_source;
    r_kind <= l_kind;
    r_link <= l_link;
    r_queue <= l_queue;
    r_retry <= l_retry;
    r_slow <= l_slow;
  end

  // Lookup results
  always_ff @(posedge clk) begin
    r_sn <= l_sn;
    r_row <= l_row;
    r_inflight <= l_inflight;
    r_count <= l_count;
    r_distance <= l_row.wstart - l_sn;
    r_next <= l_row.wstart + 12'(l_inflight);
    r_ctx_hit <= ctx_active[l_link] & ctx_retry[l_link] & (ctx_queue[l_link] == l_queue);
    r_ctx_distance <= sn_pending[l_link] ? 12'd0 : ctx_sn[l_link] - l_row.wstart;
    r_ctx_position <= ctx_sn[l_link][5:0];
    // The event receiver holds its head until the write accepts it, so this is the read cycle's bitmap
    r_bits <= op_bitmap[l_link];
  end

  // Read cycle: ownership, burst, free limit and block-ack mask
  assign r_owner_ok = (r_row.owner == 2'(r_link) + 2'd1);

  // The records of one link hold different queues, so at most one of them matches
  always_comb begin
    r_burst_any = 1'b0;
    for (int link = 0; link < 3; link++)
      for (int record = 0; record < 2; record++)
        r_burst_any = r_burst_any | (burst_active[link][record] & (burst_queue[link][record] == r_queue));
    for (int record = 0; record < 2; record++)
      r_burst_hit[record] = burst_active[r_link][record] & (burst_queue[r_link][record] == r_queue);
  end

  assign r_record = r_burst_hit[1];
  assign r_burst_link = |r_burst_hit;
  assign r_retry_burst = |(r_burst_hit & burst_retry[r_link]);

  // A retry burst bounds the free to its current MPDU, else nothing is bounded
  always_comb begin
    if (!r_retry_burst)
      r_limit = 7'd64;
    else if (r_ctx_hit && r_ctx_distance[11:7] == 5'd0 && r_ctx_distance[6:0] <= r_inflight)
      r_limit = r_ctx_distance[6:0];
    else
      r_limit = 7'd0;
  end

  // Positions whose SN lies in the block-ack range and in the window
  assign r_low = r_row.wstart[5:0];
  assign r_range_low = (r_distance[11:6] == 6'd0);
  assign r_range_high = (r_distance[11:6] == 6'd63);
  assign r_overlap = ({1'b0, r_inflight} + 8'(r_distance[5:0])) > 8'd64;
  assign r_case_start = r_range_low & ~r_overlap & (r_inflight != 7'd0);
  assign r_case_wrap = r_range_low & r_overlap;
  assign r_case_late = r_range_high & r_overlap;
  assign r_from = r_case_late ? r_sn[5:0] : r_low;
  assign r_to = r_case_wrap ? r_sn[5:0] : r_next[5:0];

  always_comb begin
    logic [63:0] from_mask;
    logic [63:0] to_mask;
    from_mask = at_or_above(r_from);
    to_mask = at_or_above(r_to);
    if (r_case_start && r_inflight[6])
      r_mask = '1;
    else if (!(r_case_start || r_case_wrap || r_case_late))
      r_mask = '0;
    else if (r_from >= r_to)
      r_mask = from_mask | ~to_mask;
    else
      r_mask = from_mask & ~to_mask;
  end

  // Masks of the write cycle from the window start: positions at or above it, the MPDUs in flight,
  // and the positions up to the burst's current MPDU, or the window start alone when nothing is free
  assign r_upper = at_or_above(r_low);
  assign r_start_hot = 64'd1 << r_low;
  assign r_window_mask = (r_inflight == 7'd0) ? '0 : circular_run(r_low, r_next[5:0]);
  assign r_current_mask = circular_run(r_low, r_ctx_position + 6'd1);

  assign r_advance = (r_kind == OP_ACK) & r_owner_ok & (r_inflight != 7'd0) & r_range_low & r_bits[r_low];

  // Operations that push a completion or a release in the cycle after their write
  assign r_needs_completion = r_advance | ((r_kind == OP_DROP) & (r_inflight != 7'd0));
  assign r_needs_release = r_needs_completion | ((r_kind == OP_END) & r_retry_burst);

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_valid <= 1'b0;
    else
      w_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    w_source <= r_source;
    w_kind <= r_kind;
    w_link <= r_link;
    w_queue <= r_queue;
    w_sn <= r_sn;
    w_retry <= r_retry;
    w_count <= r_count;
    w_memory_read <= r_memory_read;
    w_row <= r_row;
    w_inflight <= r_inflight;
    w_next <= r_next;
    w_owner_ok <= r_owner_ok;
    w_acked <= r_bits & r_mask;
    w_outside <= r_bits & ~r_mask;
    w_advance <= r_advance;
    w_limit <= r_limit;
    w_upper_next <= r_row.wstart[11:6] + 6'd1;
    w_upper <= r_upper;
    w_window_mask <= r_window_mask;
    w_limit_mask <= (r_limit == 7'd0) ? r_start_hot : r_current_mask;
    w_limit_on <= r_retry_burst & ~r_limit[6];
    w_retry_burst <= r_retry_burst;
    w_burst_link <= r_burst_link;
    w_record <= r_record;
    w_burst_any <= r_burst_any;
    w_needs_completion <= r_needs_completion;
    w_needs_release <= r_needs_release;
    w_end_next <= r_next[6:0] + be_sent[r_link];
    w_end_empty <= (r_inflight == 7'd0) & (be_sent[r_link] == 7'd0);
  end

  // Hold an operation whose completion or release will find no room in the cycle after the write
  assign w_abort = (w_needs_completion & cpl_full) | (w_needs_release & rel_valid & ~rel_ready);

  // Write cycle: merge, find the first unacknowledged SN, advance and clear
  assign w_fire = w_valid & ~w_abort;

  // Take the row's state from its shadows, which match the state memory
  assign state_memory = state_t'(state_rdata);
  assign state_read = '{spare: '0, next: w_next[6:0], retry: w_count, owner: w_row.owner, wstart: w_row.wstart};

  // The read cycle of an operation reads the memory unless an operation ahead of it writes in that cycle
  assign r_memory_read = r_valid & ~w_valid;

  assign merged = bitmap_read | w_acked;
  // Search the first clear bit from the window start over two laps: positions at or above the
  // start, then the lower positions plus 64, with a stop one full lap on. The index found is the
  // new start's position plus 64 when it wrapped.
  assign sentinel = w_upper & ~{w_upper[62:0], 1'b0};
  assign search = {(~merged & ~w_upper) | sentinel, ~merged & w_upper};
  assign search_prefix = prefix_or128(search);
  assign reach = first_index128(search);

  always_comb begin
    for (int i = 0; i < 64; i++)
      passed[i] = w_upper[i] ? ~search_prefix[i] : ~search_prefix[64 + i];
  end

  assign start_ack = {reach[6] ? w_upper_next : w_row.wstart[11:6], reach[5:0]};

  // Everything in flight acknowledged, found beside the search
  assign all_acked = &(merged | ~w_window_mask);

  // MPDUs past the retry burst's current one are owed until its end
  assign past_limit = w_limit_on & (&(merged | ~w_limit_mask));

  assign table_ok = (w_inflight == 7'd0) & ~query_busy;

  always_comb begin
    state_write = 1'b0;
    bitmap_write = 1'b0;
    ready_write = 1'b0;
    ready_new = 1'b0;
    inflight_write = 1'b0;
    state_new = state_read;
    state_new.spare = '0;
    bitmap_new = bitmap_read;
    case (w_kind)
      OP_CLAIM: begin
        state_write = 1'b1;
        state_new.owner = 2'(w_link) + 2'd1;
        if (w_retry) begin
          state_new.retry = (state_read.retry == 4'd15) ? 4'd15 : state_read.retry + 4'd1;
          ready_write = 1'b1;
        end
      end
      OP_DROP: begin
        state_write = 1'b1;
        bitmap_write = 1'b1;
        inflight_write = 1'b1;
        state_new.wstart = w_next;
        state_new.retry = '0;
        state_new.owner = '0;
        bitmap_new = '0;
        ready_write = 1'b1;
      end
      OP_END: begin
        state_write = 1'b1;
        inflight_write = 1'b1;
        state_new.next = w_end_next;
        if (w_end_empty || release_seen[w_link][w_record])
          state_new.owner = '0;
        ready_write = release_seen[w_link][w_record] & ~w_end_empty;
        ready_new = 1'b1;
      end
      OP_ACK: begin
        state_write = w_owner_ok;
        bitmap_write = w_owner_ok;
        inflight_write = w_owner_ok;
        state_new.wstart = start_ack;
        if (w_advance)
          state_new.retry = '0;
        if (all_acked && !w_burst_any)
          state_new.owner = '0;
        bitmap_new = merged & ~passed;
        ready_write = w_owner_ok;
        ready_new = ~all_acked;
      end
      OP_RELEASE: begin
        state_write = w_owner_ok & ~w_burst_link;
        state_new.owner = '0;
        ready_write = w_owner_ok & ~w_burst_link;
        ready_new = (w_inflight != 7'd0);
      end
      OP_WRITE: begin
        state_write = table_ok;
        bitmap_write = table_ok;
        inflight_write = table_ok;
        state_new.wstart = w_sn;
        state_new.next = w_sn[6:0];
        state_new.retry = '0;
        bitmap_new = '0;
        ready_write = table_ok;
      end
      default: begin
      end
    endcase
  end

  // Keep the retry flag of a write that does not set it
  assign ready_kept = ready_write ? ready_new : ready_row[w_queue];

  // Cycle after the write: shadow rows, releases and completions from registered
  // values. Every state write refreshes the MPDUs in flight, which are unchanged unless inflight_write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_write <= 1'b0;
    end else begin
      d_valid <= w_fire & inflight_write;
      d_write <= w_fire & state_write;
    end
  end

  always_ff @(posedge clk) begin
    if (w_fire && state_write) begin
      d_retry <= state_new.retry;
      d_ready <= ready_kept;
      d_kind <= w_kind;
      d_link <= w_link;
      d_record <= w_record;
      d_queue <= w_queue;
      d_wstart <= state_new.wstart;
      d_owner <= state_new.owner;
      d_old_start <= w_row.wstart[6:0];
      d_next <= state_new.next;
      d_advance <= w_advance;
      d_past_limit <= past_limit;
      d_limit <= w_limit;
      d_dropped <= w_inflight;
      d_drop_sn <= w_row.wstart;
    end
  end

  assign d_inflight = d_next - d_wstart[6:0];
  assign d_exhausted = (d_retry >= retry_limit);
  assign advanced = d_wstart[6:0] - d_old_start;
  assign freed = d_past_limit ? d_limit : advanced;

  // MPDUs owed to the release by each retry burst
  always_ff @(posedge clk) begin
    if (!rst_n)
      owed <= '0;
    else if (d_valid && d_kind == OP_END)
      owed[d_link][d_record] <= '0;
    else if (d_valid && d_kind == OP_ACK && d_past_limit)
      owed[d_link][d_record] <= owed[d_link][d_record] + advanced - d_limit;
  end

  // Memory ports: read in R, write in W, rows cleared during initialization
  assign memory_addr = init_busy ? init_row : (w_valid ? w_queue : r_queue);
  assign state_we = init_busy | (w_fire & state_write);
  assign bitmap_we = init_busy | (w_fire & bitmap_write);
  assign state_ce = state_we | r_valid;
  assign bitmap_ce = bitmap_we | r_valid;
  assign state_wdata = init_busy ? '0 : state_new;
  assign bitmap_wdata = init_busy ? '0 : bitmap_new;

  bmu_sram_256x64 u_bitmap (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ce            (bitmap_ce),
    .we            (bitmap_we),
    .addr          (memory_addr),
    .wdata         (bitmap_wdata),
    .rdata         (bitmap_read),
    .bist_req      (bist_req),
    .bist_fail     (bitmap_fail)
  );

  bmu_sram_256x32 u_state (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ce            (state_ce),
    .we            (state_we),
    .addr          (memory_addr),
    .wdata         (state_wdata),
    .rdata         (state_rdata),
    .bist_req      (bist_req),
    .bist_fail     (state_fail)
  );

  assign bist_fail = state_fail | bitmap_fail;

  // Shadow rows by group, all fields written in the cycle after the memory write. The write data
  // leaves the loop through the D registers, so the search result drives only the memory and those.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    shadow_t    group_new;
    logic [6:0] group_inflight;
    logic [3:0] group_retry;
    logic       group_exhausted;
    logic       group_ready;

    assign group_new = init_group[g] ? '0 : shadow_t'{owner: d_owner, wstart: d_wstart};
    assign group_inflight = init_group[g] ? '0 : d_inflight;
    assign group_retry = init_group[g] ? '0 : d_retry;
    assign group_exhausted = ~init_group[g] & d_exhausted;
    assign group_ready = ~init_group[g] & d_ready;

    for (genvar i = 0; i < 32; i++) begin : g_row
      localparam int Q = g * 32 + i;
      logic       row_clk;
      shadow_t    row;
      logic [6:0] count;
      logic [3:0] retry;
      logic       exhausted;
      logic       ready;

      bmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (written_hot[Q]),
        .test_enable (test_scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row <= group_new;
        count <= group_inflight;
        retry <= group_retry;
        exhausted <= group_exhausted;
        ready <= group_ready;
      end

      assign shadow[Q] = row;
      assign inflight_row[Q] = count;
      assign retry_row[Q] = retry;
      assign exhausted_row[Q] = exhausted;
      assign ready_row[Q] = ready;
    end
  end

  // Check each lookup against the shadows as written, and the memory against the lookup
  always_ff @(posedge clk) begin
    if (rst_n && w_valid) begin
      assert (state_read.wstart == shadow[w_queue].wstart) else $error("window: wstart lookup of queue %0d is stale", w_queue);
      assert (state_read.owner == shadow[w_queue].owner) else $error("window: owner lookup of queue %0d is stale", w_queue);
      assert (state_read.retry == retry_row[w_queue]) else $error("window: retry lookup of queue %0d is stale", w_queue);
      assert (state_read.next == 7'(shadow[w_queue].wstart[6:0] + inflight_row[w_queue]))
        else $error("window: inflight lookup of queue %0d is stale", w_queue);
      if (w_memory_read)
        assert (state_memory == state_read) else $error("window: state memory differs from the shadows of queue %0d", w_queue);
    end
    if (rst_n && r_valid && r_slow)
      assert (!w_valid) else $error("window: read cycle of queue %0d meets a write", r_queue);
  end

  // Burst flags: stop, release during a burst, holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_stop <= '0;
      release_seen <= '0;
    end else if (w_fire) begin
      for (int link = 0; link < 3; link++)
        for (int record = 0; record < 2; record++)
          if (w_link == 2'(link) && w_record == 1'(record)) begin
            if (w_kind == OP_END) begin
              burst_stop[link][record] <= 1'b0;
              release_seen[link][record] <= 1'b0;
            end
            if (w_kind == OP_ACK && w_owner_ok && w_retry_burst && past_limit)
              burst_stop[link][record] <= 1'b1;
            if (w_kind == OP_RELEASE && w_owner_ok && w_burst_link) begin
              burst_stop[link][record] <= 1'b1;
              release_seen[link][record] <= 1'b1;
            end
          end
    end
  end

  // The reader cannot tell the two bursts of a link apart, so either record stops the link's
  // context. A stop left over from the ending burst only shortens the next one.
  always_comb begin
    for (int link = 0; link < 3; link++)
      stop[link] = |burst_stop[link];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= '0;
    else if (w_valid && w_abort)
      hold[w_source] <= 1'b1;
    else if (!cpl_full && !rel_valid)
      hold <= '0;
  end

  // Handshakes back to the sources
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      be_accept[link] = w_fire & (w_source == 4'(SRC_END + link));
      op_accept[link] = w_fire & (w_source == 4'(SRC_OP + link));
    end
  end

  // Table access results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_done <= 1'b0;
      table_settle <= 1'b0;
    end else begin
      tab_done <= w_fire & (w_source == 4'(SRC_TAB));
      table_settle <= tab_done;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && w_source == 4'(SRC_TAB)) begin
      tab_rdata <= {5'd0, 7'(state_memory.next - state_memory.wstart[6:0]), state_memory.retry, 2'd0,
                    state_memory.owner, state_memory.wstart};
      tab_status <= (w_kind == OP_WRITE && !table_ok) ? 4'd2 : 4'd0;
    end
  end

  // Deliver the claimed row to the burst: window start of a retry or next SN of a new burst, the MPDUs
  // in flight, and a retry's bitmap
  assign claim_fire = w_fire & (w_kind == OP_CLAIM);
  assign claim_inflight = state_read.next - state_read.wstart[6:0];
  assign claim_carry = state_read.next < state_read.wstart[6:0];
  assign claim_next_sn = {state_read.wstart[11:7] + 5'(claim_carry), state_read.next};

  always_ff @(posedge clk) begin
    if (!rst_n)
      bitmap_valid <= 1'b0;
    else
      bitmap_valid <= claim_fire;
  end

  bmu_clock_gate u_delivery_gate (
    .clk         (clk),
    .enable      (claim_fire),
    .test_enable (test_scan_en),
    .gated_clk   (delivery_clk)
  );

  always_ff @(posedge delivery_clk) begin
    bitmap_link <= w_link;
    bitmap_sn <= w_retry ? state_read.wstart : claim_next_sn;
    bitmap_inflight <= claim_inflight;
  end

  bmu_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (claim_fire && w_retry),
    .test_enable (test_scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    bitmap <= bitmap_read;
  end

  // A context learns its SN from the delivery. Until then its current MPDU is the one at the window
  // start, so the window takes its own start in place of the context's SN.
  always_comb begin
    for (int link = 0; link < 3; link++)
      sn_pending[link] = claim_valid[link] | (bitmap_valid & (bitmap_link == 2'(link)));
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ba_ignored_pulse <= 1'b0;
      ba_outside_pulse <= 1'b0;
    end else begin
      ba_ignored_pulse <= w_fire & (w_kind == OP_ACK || w_kind == OP_RELEASE) & ~w_owner_ok;
      ba_outside_pulse <= w_fire & (w_kind == OP_ACK) & w_owner_ok & (|w_outside);
    end
  end

  // Release requests to the linker
  always_comb begin
    release_push = 1'b0;
    release_count = '0;
    case (d_kind)
      OP_ACK: begin
        release_push = (freed != 7'd0);
        release_count = freed;
      end
      OP_DROP: begin
        release_push = (d_dropped != 7'd0);
        release_count = d_dropped;
      end
      OP_END: begin
        release_push = (owed[d_link][d_record] != 7'd0);
        release_count = owed[d_link][d_record];
      end
      default: begin
      end
    endcase
    release_push = release_push & d_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_valid <= 1'b0;
    else if (release_push)
      rel_valid <= 1'b1;
    else if (rel_ready)
      rel_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (release_push) begin
      rel_queue <= d_queue;
      rel_mpdus <= release_count;
    end
  end

  // Completions: seven buffered entries and the output register
  assign completion_push = d_valid & ((d_kind == OP_ACK && d_advance) || (d_kind == OP_DROP && d_dropped != 7'd0));

  always_comb begin
    completion_new.dropped = (d_kind == OP_DROP);
    completion_new.queue_id = d_queue;
    completion_new.sn = (d_kind == OP_DROP) ? d_drop_sn : d_wstart;
    completion_new.count = (d_kind == OP_DROP) ? d_dropped : advanced;
  end

  assign cpl_count = 4'(cpl_fill) + 4'(cpl_out_valid);
  assign cpl_full = (cpl_count == 4'd8);
  assign cpl_out_free = ~cpl_out_valid | wcpl_ready;
  assign cpl_bypass = completion_push & cpl_out_free & (cpl_fill == 3'd0);
  assign cpl_buffer_push = completion_push & ~cpl_bypass;
  assign cpl_buffer_pop = cpl_out_free & (cpl_fill != 3'd0);

  for (genvar i = 0; i < CPL_ENTRIES; i++) begin : g_cpl
    logic        entry_clk;
    completion_t entry;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cpl_buffer_push && cpl_tail == 3'(i)),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= completion_new;
    end

    assign cpl_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_head <= '0;
      cpl_tail <= '0;
      cpl_fill <= '0;
      cpl_out_valid <= 1'b0;
    end else begin
      if (cpl_buffer_push)
        cpl_tail <= (cpl_tail == 3'(CPL_ENTRIES - 1)) ? 3'd0 : cpl_tail + 3'd1;
      if (cpl_buffer_pop)
        cpl_head <= (cpl_head == 3'(CPL_ENTRIES - 1)) ? 3'd0 : cpl_head + 3'd1;
      cpl_fill <= cpl_fill + 3'(cpl_buffer_push) - 3'(cpl_buffer_pop);
      if (cpl_out_free)
        cpl_out_valid <= cpl_buffer_pop | cpl_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_buffer_pop)
      cpl_out <= cpl_entry[cpl_head];
    else if (cpl_bypass)
      cpl_out <= completion_new;
  end

  assign wcpl_valid = cpl_out_valid;
  assign wcpl_data = {25'd0, cpl_out.count, 4'd0, cpl_out.sn, cpl_out.queue_id[2:0], cpl_out.queue_id[7:3],
                      4'd0, 2'd0, 1'b1, cpl_out.dropped};

  // Check the loop's bookkeeping, and that no choice saw MPDUs in flight while they were written
  logic              d_seen_valid;
  bmu_pkg::queue_t   d_seen_queue;

  always_ff @(posedge clk) begin
    d_seen_valid <= rst_n & d_write;
    d_seen_queue <= d_queue;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int link = 0; link < 3; link++) begin
        assert (!(choose_valid[link] && (!choose_ready[link] || claimed[choose_queue[link]])))
          else $error("window: claim on link %0d without room or on a busy queue", link);
        assert (!(choose_valid[link] && ((d_write && d_queue == choose_queue[link])
                                         || (d_seen_valid && d_seen_queue == choose_queue[link]))))
          else $error("window: choice on link %0d saw a stale in-flight count", link);
      end
      for (int q = 0; q < 256; q++)
        assert (!(init_done && retry_ready[q] && !tid_busy[q] && inflight_row[q] == 7'd0))
          else $error("window: queue %0d offers a retry with nothing in flight", q);
      assert (!(release_push && rel_valid && !rel_ready)) else $error("window: release request overrun");
      assert (!(completion_push && cpl_full)) else $error("window: completion FIFO overrun");
      for (int link = 0; link < 3; link++)
        assert (!(&burst_active[link] && burst_queue[link][0] == burst_queue[link][1]))
          else $error("window: both burst records of link %0d hold queue %0d", link, burst_queue[link][0]);
      if (w_fire && w_kind == OP_END)
        assert (w_burst_link && be_queue[w_link] == burst_queue[w_link][w_record])
          else $error("window: burst end on link %0d does not match its claim", w_link);
      if (w_fire && w_kind == OP_END && owed[w_link][w_record] != 7'd0)
        assert (w_retry_burst) else $error("window: owed MPDUs without a retry burst");
      if (w_fire && w_kind == OP_END && w_retry_burst)
        assert (!d_valid) else $error("window: retry burst end meets the cycle after another write");
      if (w_valid && w_kind == OP_END)
        assert (w_retry == w_retry_burst) else $error("window: burst end on link %0d disagrees with its record", w_link);
      if (w_fire && w_kind == OP_CLAIM)
        assert (state_read.owner == 2'd0 || state_read.owner == 2'(w_link) + 2'd1)
          else $error("window: claim of queue %0d owned by another link", w_queue);
    end
  end

endmodule
