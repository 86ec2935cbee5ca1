// Link reader context

module bmu_reader_context
  import bmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,

  input  logic         start_valid,
  input  queue_t       start_queue,
  input  logic         start_retry,
  input  logic [3:0]   start_retry_count,
  input  logic         start_wake,
  input  logic         bitmap_valid,
  input  logic [63:0]  bitmap,
  input  sn_t          bitmap_sn,
  input  logic [6:0]   bitmap_inflight,
  input  logic         stop,
  input  logic [31:0]  awake,
  input  logic [255:0] new_work,
  input  logic [6:0]   burst_limit,

  input  logic         look_done,
  input  cell_info_t   look_info,
  input  logic         walk_done,
  input  cell_info_t   walk_info,
  input  logic         deq_accept,
  input  logic         deq_done,
  input  logic         be_accept,
  input  logic         grant,

  output logic         read_request,
  output logic         read_priority,
  output cell_t        read_cell,
  output logic [1:0]   read_beat,
  output beat_side_t   read_side,

  output logic         take_valid,
  output logic         walk_valid,
  output cell_t        walk_cell,
  output logic         deq_valid,
  output cell_t        deq_cell,
  output logic         deq_continuing,

  output logic         ctx_active,
  output logic         ctx_draining,
  output queue_t       ctx_queue,
  output logic         ctx_retry,
  output sn_t          ctx_sn,
  output logic         be_valid,
  output logic         be_held,
  output queue_t       be_queue,
  output logic         be_retry,
  output logic [6:0]   be_sent,
  output logic         link_busy
);

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_LOOK,
    CONTEXT_RUN,
    CONTEXT_DRAIN
  } context_state_t;

  context_state_t state;
  logic           wake;
  logic           first_read;
  logic [6:0]     window_left;
  logic [6:0]     limit_left;
  cell_info_t     current;
  logic           current_first;
  logic           current_done;
  logic           skipping;
  logic [1:0]     beat;
  cell_info_t     following;
  logic           following_valid;
  logic           walk_wait;
  logic [63:0]    acked;
  logic           acked_clk;
  logic           window_known;
  logic [3:0]     retry_count;
  logic           stop_seen;
  logic           awake_q;
  logic           work_q;
  logic           take_settle;
  logic           ending;
  logic           granted;
  logic [2:0]     deq_outstanding;
  logic           end_hold;
  logic [2:0]     end_left;
  logic [6:0]     sent;

  // Next burst, started while this one ends
  logic           next_valid;
  queue_t         next_queue;
  logic           next_retry;
  logic [3:0]     next_retry_count;
  logic           next_wake;
  logic           next_looked;
  cell_info_t     next_info;
  logic           next_known;
  sn_t            next_start_sn;
  logic [6:0]     next_window_left;

  logic           begin_burst;
  logic           drain_done;
  logic           context_free;
  logic           launch_next;
  logic           launch_start;
  logic           launch_looked;
  queue_t         launch_queue;
  logic           launch_retry;
  logic           delivery_retry;
  logic           deliver_next;
  logic           deliver_context;
  logic [6:0]     delivered_left;
  logic           look_now;
  cell_info_t     read_info;
  logic [1:0]     read_index;
  logic           read_header;
  logic           cell_end;
  logic           beat_end;
  logic           last_read;
  logic           boundary;
  logic           last_grant;
  logic           mpdu_end;
  logic           new_ready;
  logic           advance;
  logic           work_known;
  logic           more_after;
  sn_t            next_sn;
  logic [63:0]    acked_after;
  logic           next_acked;
  logic           stop_new;
  logic           stop_retry;
  logic           end_new;
  logic           continue_new;
  logic           end_early;
  logic           deq_issue;
  logic           decide_retry;
  logic           skip_next;
  logic           send_next;
  logic           end_retry;
  logic           start_mpdu;

  // Start a burst when the context is free: the waiting next burst first, else a start of this cycle.
  // The burst end goes to its own register, where it waits for the burst's dequeues, so the context is
  // free as soon as its last dequeue is accepted.
  assign drain_done = (state == CONTEXT_DRAIN) && !granted && !deq_valid && !walk_wait && window_known
                   && !be_valid && !end_hold;
  assign context_free = (state == CONTEXT_IDLE) || drain_done;
  assign launch_next = context_free && next_valid;
  assign launch_start = context_free && !next_valid && start_valid;
  assign begin_burst = launch_next || launch_start;
  assign launch_looked = launch_next && (next_looked || look_done);
  assign launch_queue = next_valid ? next_queue : start_queue;
  assign launch_retry = next_valid ? next_retry : start_retry;
  assign ctx_active = state != CONTEXT_IDLE;
  assign ctx_draining = state == CONTEXT_DRAIN;
  assign be_held = end_hold;

  // Take the next start once this burst is ending. Its own delivery has arrived by then, because a
  // burst decides its end only once the window is known.
  assign link_busy = start_valid || next_valid
                  || !((state == CONTEXT_IDLE) || (state == CONTEXT_DRAIN) || ((state == CONTEXT_RUN) && ending));

  // A delivery belongs to the waiting burst while there is one, because this burst had its own
  // before it could end
  assign delivery_retry = next_valid ? next_retry : ctx_retry;
  assign deliver_next = bitmap_valid && next_valid && !launch_next;
  assign deliver_context = bitmap_valid && !deliver_next;
  assign delivered_left = delivery_retry ? bitmap_inflight - 7'd1 : 7'd63 - bitmap_inflight;

  // Select the beat to read, the first cell straight from the lookup
  assign look_now = (state == CONTEXT_LOOK) && look_done;
  assign read_info = look_now ? look_info : current;
  assign read_index = look_now ? 2'd0 : beat;
  assign read_header = current_first && (read_index == 2'd0);
  assign beat_end = beat == current.beats;
  assign cell_end = look_now ? (look_info.beats == 2'd0) : beat_end;

  // The MPDU at the window start is unacknowledged, so a retry burst reads it before its bitmap
  assign read_request = look_now || ((state == CONTEXT_RUN) && !current_done && !skipping);
  assign read_priority = wake && first_read;
  assign read_cell = read_info.id;
  assign read_beat = read_index;
  assign read_side.first = read_header;
  assign read_side.last = read_info.last && cell_end;
  assign read_side.retry = (read_header && ctx_retry) ? retry_count : 4'd0;

  // The work flag lags a take by two cycles. A retry walks on past its first MPDU before the claim's
  // delivery says how many are in flight.
  assign work_known = !take_valid && !take_settle;
  assign more_after = ctx_retry ? (!window_known || (window_left != 7'd0)) : (work_q && work_known);

  // Walk to the following cell once the current one is known
  assign walk_valid = (state == CONTEXT_RUN) && !following_valid && !walk_wait
                    && (!current.last || (more_after && !ending));
  assign walk_cell = current.id;

  // Decide at each MPDU boundary, once the claim has delivered the window. A lookup is never in the
  // run state, so the grant meets only flops here and not the lookup's macro output.
  assign boundary = (state == CONTEXT_RUN) && current_done && current.last;
  assign last_read = (state == CONTEXT_RUN) && current.last && beat_end;
  assign last_grant = grant && last_read;
  assign mpdu_end = boundary || last_grant;
  assign advance = (state == CONTEXT_RUN) && current_done && !current.last && following_valid;
  assign next_sn = ctx_sn + 12'd1;
  assign stop_new = stop_seen || !awake_q || (limit_left == 7'd0) || (window_left == 7'd0) || !work_q;
  assign stop_retry = stop_seen || !awake_q || (window_left == 7'd0);
  assign new_ready = !ctx_retry && !ending && !deq_valid && work_known && window_known;
  assign end_new = mpdu_end && ((new_ready && stop_new) || ending);
  assign continue_new = mpdu_end && new_ready && !stop_new && following_valid;

  // Index the bitmap rotated by one, so the next SN's bit needs no increment ahead of the select
  assign acked_after = {acked[0], acked[63:1]};
  assign next_acked = acked_after[ctx_sn[5:0]];

  // Dequeue the last MPDU of a new burst while its last cell is read, so the burst end follows its
  // last read
  assign end_early = (state == CONTEXT_RUN) && !ctx_retry && !ending && current.last && !current_done
                  && !deq_valid && work_known && window_known && stop_new;
  assign deq_issue = end_early || continue_new || (end_new && !ending);
  assign decide_retry = boundary && ctx_retry && window_known && (stop_retry || following_valid);
  assign skip_next = decide_retry && !stop_retry && next_acked;
  assign send_next = decide_retry && !stop_retry && !next_acked && (limit_left != 7'd0);
  assign end_retry = decide_retry && !skip_next && !send_next;
  assign start_mpdu = continue_new || send_next || skip_next;

  // Burst end once the last read has left the reader and every dequeue of the burst is done. Dequeues
  // finish in order, so the first ones done after the context moves on are the ended burst's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_valid <= 1'b0;
      end_hold <= 1'b0;
    end else if (drain_done) begin
      be_valid <= (deq_outstanding == 3'(deq_done));
      end_hold <= (deq_outstanding != 3'(deq_done));
    end else if (end_hold && deq_done && (end_left == 3'd1)) begin
      be_valid <= 1'b1;
      end_hold <= 1'b0;
    end else if (be_accept) begin
      be_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_done)
      end_left <= deq_outstanding - 3'(deq_done);
    else if (end_hold && deq_done)
      end_left <= end_left - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (drain_done) begin
      be_queue <= ctx_queue;
      be_retry <= ctx_retry;
      be_sent <= sent;
    end
  end

  // Hold the next start, its lookup and its delivery until the context is free
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (start_valid && !context_free)
      next_valid <= 1'b1;
    else if (launch_next)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start_valid && !context_free) begin
      next_queue <= start_queue;
      next_retry <= start_retry;
      next_retry_count <= start_retry_count;
      next_wake <= start_wake;
      next_looked <= 1'b0;
      next_known <= 1'b0;
    end else begin
      if (look_done && next_valid)
        next_looked <= 1'b1;
      if (deliver_next)
        next_known <= 1'b1;
    end
    if (look_done && next_valid)
      next_info <= look_info;
    if (deliver_next) begin
      next_start_sn <= bitmap_sn;
      next_window_left <= delivered_left;
    end
  end

  // Step the context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CONTEXT_IDLE;
    end else begin
      case (state)
        CONTEXT_LOOK:
          if (look_done)
            state <= CONTEXT_RUN;
        CONTEXT_RUN:
          if (end_new || end_retry)
            state <= CONTEXT_DRAIN;
        default:
          if (launch_looked)
            state <= CONTEXT_RUN;
          else if (begin_burst)
            state <= CONTEXT_LOOK;
          else if (drain_done)
            state <= CONTEXT_IDLE;
      endcase
    end
  end

  // Load the burst and count its MPDUs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_queue <= '0;
      ctx_retry <= 1'b0;
      ctx_sn <= '0;
      sent <= '0;
    end else begin
      if (begin_burst) begin
        ctx_queue <= launch_queue;
        ctx_retry <= launch_retry;
        sent <= {6'd0, !launch_retry};
      end else if (continue_new) begin
        sent <= sent + 7'd1;
      end
      if (launch_next && next_known)
        ctx_sn <= next_start_sn;
      else if (deliver_context)
        ctx_sn <= bitmap_sn;
      else if (start_mpdu)
        ctx_sn <= next_sn;
    end
  end

  // MPDUs the window and the burst limit still allow after the current one
  always_ff @(posedge clk) begin
    if (begin_burst) begin
      wake <= next_valid ? next_wake : start_wake;
      retry_count <= next_valid ? next_retry_count : start_retry_count;
      limit_left <= burst_limit - 7'd1;
    end else if (start_mpdu && !skip_next) begin
      limit_left <= limit_left - 7'd1;
    end
    if (launch_next && next_known)
      window_left <= next_window_left;
    else if (deliver_context)
      window_left <= delivered_left;
    else if (start_mpdu)
      window_left <= window_left - 7'd1;
  end

  // Take each new MPDU before its first read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_settle <= 1'b0;
      ending <= 1'b0;
    end else begin
      if (begin_burst)
        ending <= 1'b0;
      else if (end_early)
        ending <= 1'b1;
      take_valid <= (begin_burst && !launch_retry) || continue_new;
      take_settle <= take_valid;
    end
  end

  // Dequeue each new MPDU once it is decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
      deq_outstanding <= '0;
    end else begin
      if (deq_issue)
        deq_valid <= 1'b1;
      else if (deq_accept)
        deq_valid <= 1'b0;
      deq_outstanding <= deq_outstanding + 3'(deq_accept) - 3'(deq_done);
    end
    if (deq_issue) begin
      deq_cell <= current.id;
      deq_continuing <= continue_new;
    end
  end

  // Follow the chain one cell at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read <= 1'b0;
      granted <= 1'b0;
      current_first <= 1'b0;
      current_done <= 1'b0;
      skipping <= 1'b0;
      following_valid <= 1'b0;
      walk_wait <= 1'b0;
    end else begin
      walk_wait <= (walk_wait || walk_valid) && !walk_done;
      granted <= grant;
      if (walk_done)
        following_valid <= 1'b1;
      if (begin_burst) begin
        first_read <= 1'b1;
        current_first <= 1'b1;
        current_done <= 1'b0;
        skipping <= 1'b0;
        following_valid <= 1'b0;
      end
      if (grant) begin
        first_read <= 1'b0;
        if (!cell_end) begin
          current_done <= 1'b0;
        end else if (!look_now && !current.last && following_valid) begin
          current_first <= 1'b0;
          current_done <= 1'b0;
          following_valid <= 1'b0;
        end else begin
          current_done <= 1'b1;
        end
      end
      if (advance) begin
        current_first <= 1'b0;
        current_done <= skipping;
        following_valid <= 1'b0;
      end
      if (start_mpdu) begin
        current_first <= 1'b1;
        current_done <= skip_next;
        skipping <= skip_next;
        following_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_done)
      following <= walk_info;
    if (look_now || (launch_looked && !next_looked)) begin
      current <= look_info;
      beat <= 2'd0;
    end
    if (launch_looked && next_looked) begin
      current <= next_info;
      beat <= 2'd0;
    end
    if (grant) begin
      if (!cell_end) begin
        beat <= read_index + 2'd1;
      end else if (!look_now && !current.last && following_valid) begin
        current <= following;
        beat <= 2'd0;
      end
    end
    if (advance || start_mpdu) begin
      current <= following;
      beat <= 2'd0;
    end
  end

  // Keep the claim's bitmap
  bmu_clock_gate u_acked_gate (
    .clk         (clk),
    .enable      (bitmap_valid && delivery_retry),
    .test_enable (test_scan_en),
    .gated_clk   (acked_clk)
  );

  always_ff @(posedge acked_clk) begin
    acked <= bitmap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_known <= 1'b0;
    else if (begin_burst)
      window_known <= launch_next && (next_known || bitmap_valid);
    else if (deliver_context)
      window_known <= 1'b1;
  end

  // Sample the station's awake flag, the queue's work and stop requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake_q <= 1'b0;
      work_q <= 1'b0;
      stop_seen <= 1'b0;
    end else begin
      awake_q <= awake[ctx_queue[7:3]];
      work_q <= new_work[ctx_queue];
      if ((state == CONTEXT_IDLE) || begin_burst)
        stop_seen <= 1'b0;
      else if (stop)
        stop_seen <= 1'b1;
    end
  end

  // Check the handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start_valid && next_valid))
        else $error("reader: start while another start waits");
      assert (!(start_valid && !context_free && (state != CONTEXT_DRAIN) && !((state == CONTEXT_RUN) && ending)))
        else $error("reader: start while the burst is not ending");
      assert (!(next_valid && (state == CONTEXT_IDLE)))
        else $error("reader: start waits on an idle context");
      assert (!(look_done && (state != CONTEXT_LOOK) && !(next_valid && !next_looked)))
        else $error("reader: lookup result without a lookup");
      assert (!(bitmap_valid && !ctx_active))
        else $error("reader: delivery without a burst");
      assert (!(deliver_next && next_known) && !(deliver_context && window_known && !launch_next))
        else $error("reader: second delivery in one burst");
      assert (!(bitmap_valid && !delivery_retry && bitmap_inflight[6]))
        else $error("reader: new burst claimed a full window");
      assert (!(bitmap_valid && delivery_retry && bitmap_inflight == 7'd0 && !stop && !(stop_seen && !next_valid)))
        else $error("reader: retry claimed an empty window and was not stopped");
      assert (!((be_valid || end_hold) && drain_done))
        else $error("reader: burst end while the last one waits");
      assert (!(end_hold && ((end_left == 3'd0) || (end_left > deq_outstanding))))
        else $error("reader: burst end waits for dequeues that are not outstanding");
      assert (!(grant && !read_request))
        else $error("reader: read granted without a request");
      assert (!(deq_done && (deq_outstanding == 3'd0)))
        else $error("reader: dequeue done without one outstanding");
      assert (!(walk_done && !walk_wait))
        else $error("reader: walk done without one outstanding");
    end
  end

endmodule
