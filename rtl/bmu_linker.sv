// Cell linker

module bmu_linker
  import bmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mbist_en,
  input  logic            test_scan_en,
  input  bist_req_t       bist_req,
  output logic            bist_fail,
  output logic            init_done,

  output logic            alloc_valid,
  output cell_t           alloc_cell,
  input  logic            alloc_ready,
  output logic [8:0]      free_cells,
  output logic            freed_valid,
  output logic [4:0]      freed_station,

  input  logic            enq_valid,
  input  queue_t          enq_queue,
  input  cell_t           enq_cell,
  input  logic            enq_first,
  input  logic            enq_last,
  input  logic [1:0]      enq_beats,
  output logic            enq_ready,

  input  logic            rel_valid,
  input  queue_t          rel_queue,
  input  logic [6:0]      rel_mpdus,
  output logic            rel_ready,
  output logic [255:0]    rel_busy,
  output logic [255:0]    new_work,

  input  logic [2:0]      take_valid,
  input  logic [2:0][7:0] take_queue,

  input  logic [2:0]      look_valid,
  input  logic [2:0][7:0] look_queue,
  input  logic [2:0]      look_retry,
  output logic [2:0]      look_done,
  output cell_info_t      look_info,

  input  logic [2:0]      walk_valid,
  input  logic [2:0][8:0] walk_cell,
  output logic [2:0]      walk_done,
  output cell_info_t      walk_info,

  input  logic [2:0]      deq_valid,
  input  logic [2:0][7:0] deq_queue,
  input  logic [2:0][8:0] deq_cell,
  input  logic [2:0]      deq_continuing,
  output logic [2:0]      deq_accept,
  output logic [2:0]      deq_done,

  input  queue_t          query_queue,
  output logic            query_busy
);

  localparam int CELLS = 384;
  localparam int ENQ_DEPTH = 4;
  localparam int REL_DEPTH = 2;
  localparam int DEQ_DEPTH = 4;

  // Tails word of one queue: cell count, tail, in-flight head
  typedef struct packed {
    logic [1:0] spare;
    logic [8:0] count;
    cell_t      tail;
    cell_info_t head;
  } tails_entry_t;

  typedef struct packed {
    queue_t     target;
    cell_t      id;
    logic       first;
    logic       last;
    logic [1:0] beats;
  } enq_entry_t;

  typedef struct packed {
    queue_t     target;
    logic [6:0] mpdus;
  } rel_entry_t;

  typedef struct packed {
    logic [1:0] link;
    queue_t     target;
    cell_t      id;
    logic       continuing;
  } deq_entry_t;

  typedef enum logic [1:0] {
    RELEASE_IDLE,
    RELEASE_FETCH,
    RELEASE_RUN
  } release_state_t;

  // Pick the lowest requester
  function automatic logic [1:0] lowest(input logic [2:0] request);
    if (request[0])
      return 2'd0;
    else if (request[1])
      return 2'd1;
    else
      return 2'd2;
  endfunction

  // Pick the next requester after the last one served
  function automatic logic [1:0] rotate(input logic [2:0] request, input logic [1:0] last);
    logic [1:0] first;
    logic [1:0] second;
    first = (last == 2'd2) ? 2'd0 : last + 2'd1;
    second = (first == 2'd2) ? 2'd0 : first + 2'd1;
    if (request[first])
      return first;
    else if (request[second])
      return second;
    else
      return last;
  endfunction

  function automatic cell_info_t next_entry(input logic [63:0] row, input logic [1:0] slot);
    case (slot)
      2'd1:    return row[32:21];
      2'd2:    return row[53:42];
      default: return row[11:0];
    endcase
  endfunction

  // Initial free chain of one pair row: {p,0} -> {p,1} -> {p,2} -> {p+1,0}
  function automatic logic [63:0] free_chain(input logic [6:0] pair);
    return {1'b0, 9'd0, pair + 7'd1, 2'd0, 3'd0, 9'd0, pair, 2'd2, 3'd0, 9'd0, pair, 2'd1, 3'd0};
  endfunction

  // MBIST request stage and fail flag
  bist_req_t      bist_req_q;
  logic           fail_next_a;
  logic           fail_next_b;
  logic           fail_heads;
  logic           fail_tails;

  // Initialization and slot phase
  logic [6:0]     init_row;
  logic           queue_clear;
  logic           slot_c1;

  // Macro ports
  logic           next_a_ren;
  logic [6:0]     next_a_raddr;
  logic [63:0]    next_a_rdata;
  logic           next_b_ren;
  logic [6:0]     next_b_raddr;
  logic [63:0]    next_b_rdata;
  logic           next_wen;
  logic [6:0]     next_waddr;
  logic [1:0]     next_wslot;
  cell_info_t     next_winfo;
  logic           next_macro_wen;
  logic [6:0]     next_macro_waddr;
  logic [63:0]    next_macro_wdata;
  logic [63:0]    next_macro_wmask;

  logic           heads_ren;
  logic [5:0]     heads_raddr;
  logic [63:0]    heads_rdata;
  logic           heads_wen;
  logic [5:0]     heads_waddr;
  logic [1:0]     heads_wslot;
  logic           heads_wvalid;
  cell_info_t     heads_winfo;
  logic           heads_macro_wen;
  logic [5:0]     heads_macro_waddr;
  logic [63:0]    heads_macro_wdata;
  logic [63:0]    heads_macro_wmask;

  logic           tails_ren;
  logic [6:0]     tails_raddr;
  logic [63:0]    tails_rdata;
  logic           tails_wen;
  logic [6:0]     tails_waddr;
  logic           tails_wslot;
  logic [2:0]     tails_wfields;
  tails_entry_t   tails_wentry;
  logic           tails_macro_wen;
  logic [6:0]     tails_macro_waddr;
  logic [63:0]    tails_macro_wdata;
  logic [63:0]    tails_macro_wmask;
  logic [31:0]    tails_field_mask;

  // Read slots and forwarding of same-cycle writes
  logic [1:0]     next_a_rslot;
  logic [1:0]     next_b_rslot;
  logic [1:0]     heads_rslot;
  logic           tails_rslot;
  logic [1:0]     next_a_slot_q;
  logic [1:0]     next_b_slot_q;
  logic [1:0]     heads_slot_q;
  logic           tails_slot_q;
  logic           forward_next_a;
  logic           forward_next_b;
  cell_info_t     forward_next_info;
  logic           forward_tails;
  logic [2:0]     forward_tails_fields;
  tails_entry_t   forward_tails_entry;

  // Read results after forwarding
  cell_info_t     next_a_info;
  cell_info_t     next_b_info;
  logic           heads_valid;
  cell_info_t     heads_info;
  tails_entry_t   tails_entry;

  // Lookups
  logic [2:0]     look_wait;
  logic [2:0][7:0] look_wait_queue;
  logic [2:0]     look_wait_retry;
  logic           look_go;
  logic [1:0]     look_link;
  queue_t         look_pick_queue;
  logic           look_pick_retry;
  logic           tails_look;
  logic           heads_look;
  logic           look_read_q;
  logic [1:0]     look_link_q;
  logic           look_retry_q;

  // Walks
  logic [2:0]     walk_wait;
  logic [2:0][8:0] walk_wait_cell;
  logic [2:0]     walk_request;
  logic [1:0]     walk_last;
  logic           walk_go;
  logic [1:0]     walk_link;
  cell_t          walk_pick_cell;
  logic           walk_read_q;
  logic [1:0]     walk_link_q;

  // Enqueue
  enq_entry_t [ENQ_DEPTH-1:0] enq_store;
  logic [1:0]     enq_rd;
  logic [1:0]     enq_wr;
  logic [2:0]     enq_count;
  logic           enq_push;
  enq_entry_t     enq_head;
  logic           enq_go;
  logic           enq_write;
  enq_entry_t     enq_entry_q;
  cell_info_t     enq_info;
  logic           enq_empty;
  logic           enq_pending;

  // Release
  rel_entry_t [REL_DEPTH-1:0] rel_store;
  logic           rel_rd;
  logic           rel_wr;
  logic [1:0]     rel_count;
  logic           rel_push;
  rel_entry_t     rel_head_entry;
  logic           rel_load;
  release_state_t rel_state;
  queue_t         rel_queue_q;
  logic [6:0]     rel_left;
  cell_info_t     rel_head;
  logic           release_go;
  logic           release_fetch;
  logic           release_write;
  logic           release_finish;
  logic           release_empty;
  logic           release_queued;

  // Dequeue
  deq_entry_t [DEQ_DEPTH-1:0] deq_store;
  logic [1:0]     deq_rd;
  logic [1:0]     deq_wr;
  logic [2:0]     deq_count;
  logic [1:0]     deq_last;
  logic [1:0]     deq_link;
  logic           deq_push;
  deq_entry_t     deq_head;
  logic           deq_go;
  logic           deq_write;
  deq_entry_t     deq_entry_q;
  logic           deq_after;

  // Free list and allocation prefetch
  cell_t          free_head;
  cell_t          free_tail;
  logic [8:0]     list_count;
  logic           alloc_go;
  logic           alloc_read_q;
  cell_t [1:0]    prefetch;
  logic [1:0]     prefetch_count;
  logic           alloc_pop;

  // Register the MBIST request and fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_req_q <= '0;
      bist_fail <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
      bist_fail <= fail_next_a | fail_next_b | fail_heads | fail_tails;
    end
  end

  // Write every pointer row after reset, and clear the per-queue state two queues a row. The
  // queue clear also runs in MBIST mode, where the pointer rows are skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
      queue_clear <= 1'b1;
    end else if (queue_clear) begin
      init_row <= init_row + 7'd1;
      if (test_mbist_en || (init_row == 7'd127))
        init_done <= 1'b1;
      if (init_row == 7'd127)
        queue_clear <= 1'b0;
    end
  end

  // Alternate the slot cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !init_done)
      slot_c1 <= 1'b0;
    else
      slot_c1 <= !slot_c1;
  end

  // Choose a lookup, waiting ones first. The waiting and the new pick are formed side by side, so
  // the tails read choice is a short path from the link inputs.
  logic [1:0] wait_link;
  logic [1:0] new_link;

  always_comb begin
    wait_link = lowest(look_wait);
    new_link = lowest(look_valid);
    look_go = init_done && (|(look_wait | look_valid));
    if (|look_wait) begin
      look_link = wait_link;
      look_pick_queue = look_wait_queue[wait_link];
      look_pick_retry = look_wait_retry[wait_link];
    end else begin
      look_link = new_link;
      look_pick_queue = look_queue[new_link];
      look_pick_retry = look_retry[new_link];
    end
    tails_look = look_go && look_pick_retry;
    heads_look = look_go && !look_pick_retry;
  end

  // Hold lookups that lose the cycle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (!rst_n)
        look_wait[l] <= 1'b0;
      else
        look_wait[l] <= (look_wait[l] || look_valid[l]) && !(look_go && (look_link == 2'(l)));
      if (look_valid[l] && !look_wait[l]) begin
        look_wait_queue[l] <= look_queue[l];
        look_wait_retry[l] <= look_retry[l];
      end
    end
  end

  // Choose a walk, round robin
  assign walk_request = walk_wait | walk_valid;
  assign walk_link = rotate(walk_request, walk_last);
  assign walk_pick_cell = walk_wait[walk_link] ? walk_wait_cell[walk_link] : walk_cell[walk_link];
  assign walk_go = init_done && (|walk_request) && !(slot_c1 && deq_go);

  // Hold walks that lose the cycle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (!rst_n)
        walk_wait[l] <= 1'b0;
      else
        walk_wait[l] <= (walk_wait[l] || walk_valid[l]) && !(walk_go && (walk_link == 2'(l)));
      if (walk_valid[l] && !walk_wait[l])
        walk_wait_cell[l] <= walk_cell[l];
    end
    if (!rst_n)
      walk_last <= 2'd2;
    else if (walk_go)
      walk_last <= walk_link;
  end

  // Enqueue FIFO
  assign enq_ready = enq_count != 3'(ENQ_DEPTH);
  assign enq_push = enq_valid && enq_ready;
  assign enq_head = enq_store[enq_rd];

  for (genvar i = 0; i < ENQ_DEPTH; i++) begin : g_enq_entry
    logic       entry_clk;
    enq_entry_t entry;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enq_push && (enq_wr == 2'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {enq_queue, enq_cell, enq_first, enq_last, enq_beats};

    assign enq_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_rd <= '0;
      enq_wr <= '0;
      enq_count <= '0;
    end else begin
      if (enq_push)
        enq_wr <= enq_wr + 2'd1;
      if (enq_go)
        enq_rd <= enq_rd + 2'd1;
      enq_count <= enq_count + 3'(enq_push) - 3'(enq_go);
    end
  end

  // Release FIFO
  assign rel_ready = rel_count != 2'(REL_DEPTH);
  assign rel_push = rel_valid && rel_ready;
  assign rel_head_entry = rel_store[rel_rd];

  for (genvar i = 0; i < REL_DEPTH; i++) begin : g_rel_entry
    logic       entry_clk;
    rel_entry_t entry;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rel_push && (rel_wr == 1'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {rel_queue, rel_mpdus};

    assign rel_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_rd <= 1'b0;
      rel_wr <= 1'b0;
      rel_count <= '0;
    end else begin
      if (rel_push)
        rel_wr <= !rel_wr;
      if (rel_load)
        rel_rd <= !rel_rd;
      rel_count <= rel_count + 2'(rel_push) - 2'(rel_load);
    end
  end

  // Dequeue FIFO, one link accepted a cycle
  assign deq_link = rotate(deq_valid, deq_last);
  assign deq_push = (deq_count != 3'(DEQ_DEPTH)) && (|deq_valid);
  assign deq_accept = deq_push ? (3'b001 << deq_link) : 3'b000;
  assign deq_head = deq_store[deq_rd];

  for (genvar i = 0; i < DEQ_DEPTH; i++) begin : g_deq_entry
    logic       entry_clk;
    deq_entry_t entry;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (deq_push && (deq_wr == 2'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {deq_link, deq_queue[deq_link], deq_cell[deq_link], deq_continuing[deq_link]};

    assign deq_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_rd <= '0;
      deq_wr <= '0;
      deq_count <= '0;
      deq_last <= 2'd2;
    end else begin
      if (deq_push) begin
        deq_wr <= deq_wr + 2'd1;
        deq_last <= deq_link;
      end
      if (deq_go)
        deq_rd <= deq_rd + 2'd1;
      deq_count <= deq_count + 3'(deq_push) - 3'(deq_go);
    end
  end

  // Start the operations of the slot
  assign enq_go = init_done && !slot_c1 && (enq_count != 3'd0) && !tails_look;
  assign alloc_go = init_done && !slot_c1 && (list_count != 9'd0) && (prefetch_count != 2'd2);
  assign release_go = init_done && slot_c1 && (rel_state != RELEASE_IDLE) && !tails_look;
  assign deq_go = init_done && slot_c1 && (deq_count != 3'd0);

  // Address the reads
  always_comb begin
    next_a_ren = alloc_go || (release_go && (rel_state == RELEASE_RUN));
    next_a_raddr = slot_c1 ? rel_head.id[8:2] : free_head[8:2];
    next_a_rslot = slot_c1 ? rel_head.id[1:0] : free_head[1:0];

    next_b_ren = walk_go || deq_go;
    next_b_raddr = deq_go ? deq_head.id[8:2] : walk_pick_cell[8:2];
    next_b_rslot = deq_go ? deq_head.id[1:0] : walk_pick_cell[1:0];

    heads_ren = heads_look;
    heads_raddr = look_pick_queue[7:2];
    heads_rslot = look_pick_queue[1:0];

    tails_ren = tails_look || enq_go || release_go;
    if (tails_look) begin
      tails_raddr = look_pick_queue[7:1];
      tails_rslot = look_pick_queue[0];
    end else if (slot_c1) begin
      tails_raddr = rel_queue_q[7:1];
      tails_rslot = rel_queue_q[0];
    end else begin
      tails_raddr = enq_head.target[7:1];
      tails_rslot = enq_head.target[0];
    end
  end

  // Track what each read was for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_read_q <= 1'b0;
      walk_read_q <= 1'b0;
      enq_write <= 1'b0;
      release_fetch <= 1'b0;
      release_write <= 1'b0;
      deq_write <= 1'b0;
      alloc_read_q <= 1'b0;
    end else begin
      look_read_q <= look_go;
      walk_read_q <= walk_go;
      enq_write <= enq_go;
      release_fetch <= release_go && (rel_state == RELEASE_FETCH);
      release_write <= release_go && (rel_state == RELEASE_RUN);
      deq_write <= deq_go;
      alloc_read_q <= alloc_go;
    end
    look_link_q <= look_link;
    look_retry_q <= look_pick_retry;
    walk_link_q <= walk_link;
    next_a_slot_q <= next_a_rslot;
    next_b_slot_q <= next_b_rslot;
    heads_slot_q <= heads_rslot;
    tails_slot_q <= tails_rslot;
    if (enq_go)
      enq_entry_q <= enq_head;
    if (deq_go)
      deq_entry_q <= deq_head;
  end

  // Compare the tails write with each read source apart, and let the late lookup choice pick one
  logic tails_hit;
  logic tails_look_hit;
  logic tails_enq_hit;
  logic tails_release_hit;

  assign tails_look_hit = ({tails_waddr, tails_wslot} == look_pick_queue);
  assign tails_enq_hit = init_done && (enq_count != 3'd0) && ({tails_waddr, tails_wslot} == enq_head.target);
  assign tails_release_hit = init_done && (rel_state != RELEASE_IDLE) && ({tails_waddr, tails_wslot} == rel_queue_q);
  assign tails_hit = tails_look ? tails_look_hit : (slot_c1 ? tails_release_hit : tails_enq_hit);

  // Register same-slot writes for the next cycle's read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_next_a <= 1'b0;
      forward_next_b <= 1'b0;
      forward_tails <= 1'b0;
    end else begin
      forward_next_a <= next_wen && next_a_ren && (next_waddr == next_a_raddr) && (next_wslot == next_a_rslot);
      forward_next_b <= next_wen && next_b_ren && (next_waddr == next_b_raddr) && (next_wslot == next_b_rslot);
      forward_tails <= tails_wen && tails_hit;
    end
    forward_next_info <= next_winfo;
    forward_tails_fields <= tails_wfields;
    forward_tails_entry <= tails_wentry;
  end

  // Merge the forwarded words into the read data
  always_comb begin
    if (forward_next_a)
      next_a_info = forward_next_info;
    else
      next_a_info = next_entry(next_a_rdata, next_a_slot_q);

    if (forward_next_b)
      next_b_info = forward_next_info;
    else
      next_b_info = next_entry(next_b_rdata, next_b_slot_q);

    // Heads reads take no forwarding. A lookup of a new burst never meets a write of its own
    // slot, because a queue with work has a valid PH and no burst on it, and the check below
    // holds this.
    {heads_valid, heads_info} = heads_rdata[16 * heads_slot_q +: 13];

    tails_entry = tails_slot_q ? tails_rdata[63:32] : tails_rdata[31:0];
    if (forward_tails) begin
      if (forward_tails_fields[0])
        tails_entry.head = forward_tails_entry.head;
      if (forward_tails_fields[1])
        tails_entry.tail = forward_tails_entry.tail;
      if (forward_tails_fields[2])
        tails_entry.count = forward_tails_entry.count;
    end
  end

  // Enqueue write cycle. The empty test uses the queue's linked flag, which the checks below and
  // in the queue flags hold equal to a zero cell count, to keep the tails read out of the write enables.
  logic enq_linked;
  logic tails_empty;

  assign enq_info = '{id: enq_entry_q.id, last: enq_entry_q.last, beats: enq_entry_q.beats};
  assign tails_empty = tails_entry.count == 9'd0;
  assign enq_empty = !enq_linked;

  // Form the next-pointer write: free-list append in c0, tail link in c1
  always_comb begin
    next_wen = 1'b0;
    next_waddr = free_tail[8:2];
    next_wslot = free_tail[1:0];
    next_winfo = '{id: rel_head.id, last: 1'b0, beats: 2'd0};
    if (release_write)
      next_wen = list_count != 9'd0;
    if (enq_write) begin
      next_wen = !enq_empty;
      next_waddr = tails_entry.tail[8:2];
      next_wslot = tails_entry.tail[1:0];
      next_winfo = enq_info;
    end
  end

  // Form the heads write: new PH in c0, PH of a pending part that was empty in c1
  always_comb begin
    heads_wen = 1'b0;
    heads_waddr = deq_entry_q.target[7:2];
    heads_wslot = deq_entry_q.target[1:0];
    heads_wvalid = deq_after;
    heads_winfo = next_b_info;
    if (deq_write)
      heads_wen = 1'b1;
    if (enq_write) begin
      heads_wen = !enq_pending;
      heads_waddr = enq_entry_q.target[7:2];
      heads_wslot = enq_entry_q.target[1:0];
      heads_wvalid = 1'b1;
      heads_winfo = enq_info;
    end
  end

  // Form the tails write: IH and count in c0, tail and count in c1
  always_comb begin
    tails_wen = release_write || enq_write;
    tails_waddr = rel_queue_q[7:1];
    tails_wslot = rel_queue_q[0];
    tails_wfields = 3'b101;
    tails_wentry = '{spare: 2'd0, count: tails_entry.count - 9'd1, tail: tails_entry.tail, head: next_a_info};
    if (enq_write) begin
      tails_waddr = enq_entry_q.target[7:1];
      tails_wslot = enq_entry_q.target[0];
      tails_wfields = {2'b11, enq_empty};
      tails_wentry = '{spare: 2'd0, count: tails_entry.count + 9'd1, tail: enq_entry_q.id, head: enq_info};
    end
  end

  // Drive the macros, whole rows while initializing
  always_comb begin
    tails_field_mask = {2'b00, {9{tails_wfields[2]}}, {9{tails_wfields[1]}}, {12{tails_wfields[0]}}};

    next_macro_wen = next_wen || !init_done;
    next_macro_waddr = init_done ? next_waddr : init_row;
    next_macro_wdata = init_done ? {1'b0, {3{9'd0, next_winfo}}} : free_chain(init_row);
    next_macro_wmask = init_done ? (64'h1f_ffff << (21 * next_wslot)) : '1;

    heads_macro_wen = heads_wen || !init_done;
    heads_macro_waddr = init_done ? heads_waddr : init_row[5:0];
    heads_macro_wdata = init_done ? {4{3'd0, heads_wvalid, heads_winfo}} : '0;
    heads_macro_wmask = init_done ? (64'hffff << (16 * heads_wslot)) : '1;

    tails_macro_wen = tails_wen || !init_done;
    tails_macro_waddr = init_done ? tails_waddr : init_row;
    tails_macro_wdata = init_done ? {2{tails_wentry}} : '0;
    tails_macro_wmask = init_done ? (tails_wslot ? {tails_field_mask, 32'd0} : {32'd0, tails_field_mask}) : '1;
  end

  bmu_sram_128x64 u_next_a (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ren           (next_a_ren),
    .raddr         (next_a_raddr),
    .rdata         (next_a_rdata),
    .wen           (next_macro_wen),
    .waddr         (next_macro_waddr),
    .wdata         (next_macro_wdata),
    .wmask         (next_macro_wmask),
    .bist_req      (bist_req_q),
    .bist_fail     (fail_next_a)
  );

  bmu_sram_128x64 u_next_b (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ren           (next_b_ren),
    .raddr         (next_b_raddr),
    .rdata         (next_b_rdata),
    .wen           (next_macro_wen),
    .waddr         (next_macro_waddr),
    .wdata         (next_macro_wdata),
    .wmask         (next_macro_wmask),
    .bist_req      (bist_req_q),
    .bist_fail     (fail_next_b)
  );

  bmu_sram_128x64 u_tails (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ren           (tails_ren),
    .raddr         (tails_raddr),
    .rdata         (tails_rdata),
    .wen           (tails_macro_wen),
    .waddr         (tails_macro_waddr),
    .wdata         (tails_macro_wdata),
    .wmask         (tails_macro_wmask),
    .bist_req      (bist_req_q),
    .bist_fail     (fail_tails)
  );

  bmu_sram_64x64 u_heads (
    .clk           (clk),
    .test_mbist_en (test_mbist_en),
    .ren           (heads_ren),
    .raddr         (heads_raddr),
    .rdata         (heads_rdata),
    .wen           (heads_macro_wen),
    .waddr         (heads_macro_waddr),
    .wdata         (heads_macro_wdata),
    .wmask         (heads_macro_wmask),
    .bist_req      (bist_req_q),
    .bist_fail     (fail_heads)
  );

  // Return lookups and walks the cycle after the read
  assign look_done = look_read_q ? (3'b001 << look_link_q) : 3'b000;
  assign look_info = look_retry_q ? tails_entry.head : heads_info;
  assign walk_done = walk_read_q ? (3'b001 << walk_link_q) : 3'b000;
  assign walk_info = next_b_info;

  // Report finished dequeues
  always_ff @(posedge clk) begin
    if (!rst_n)
      deq_done <= '0;
    else
      deq_done <= deq_write ? (3'b001 << deq_entry_q.link) : 3'b000;
  end

  // Run the release engine
  assign rel_load = (rel_state == RELEASE_IDLE) && (rel_count != 2'd0);
  assign release_empty = release_write && (tails_entry.count == 9'd1);
  assign release_finish = (release_fetch && (rel_left == 7'd0))
                       || (release_write && rel_head.last && (rel_left == 7'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_state <= RELEASE_IDLE;
    end else if (rel_load) begin
      rel_state <= RELEASE_FETCH;
    end else if (release_fetch) begin
      rel_state <= (rel_left == 7'd0) ? RELEASE_IDLE : RELEASE_RUN;
    end else if (release_finish) begin
      rel_state <= RELEASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_load) begin
      rel_queue_q <= rel_head_entry.target;
      rel_left <= rel_head_entry.mpdus;
    end
    if (release_fetch)
      rel_head <= tails_entry.head;
    if (release_write) begin
      rel_head <= next_a_info;
      if (rel_head.last)
        rel_left <= rel_left - 7'd1;
    end
  end

  // Keep the busy flag while another request of the queue waits
  always_comb begin
    release_queued = 1'b0;
    for (int i = 0; i < REL_DEPTH; i++) begin
      if ((rel_count > 2'(i)) && (rel_store[rel_rd ^ 1'(i)].target == rel_queue_q))
        release_queued = 1'b1;
    end
  end

  // Report each freed cell to the admission counts
  always_ff @(posedge clk) begin
    if (!rst_n)
      freed_valid <= 1'b0;
    else
      freed_valid <= release_write;
    freed_station <= rel_queue_q[7:3];
  end

  // Pop the free head in c0, append released cells in c0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= {7'd127, 2'd2};
      list_count <= 9'(CELLS);
    end else begin
      list_count <= list_count + 9'(release_write) - 9'(alloc_go);
      if (release_write) begin
        free_tail <= rel_head.id;
        if (list_count == 9'd0)
          free_head <= rel_head.id;
      end
      if (alloc_read_q)
        free_head <= next_a_info.id;
    end
  end

  // Prefetch free cells toward the ingress
  assign alloc_valid = prefetch_count != 2'd0;
  assign alloc_cell = prefetch[0];
  assign alloc_pop = alloc_valid && alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 2'(alloc_go) - 2'(alloc_pop);
    end
    if (alloc_pop)
      prefetch[0] <= prefetch[1];
    if (alloc_go && (prefetch_count == 2'(alloc_pop)))
      prefetch[0] <= free_head;
    if (alloc_go && (prefetch_count != 2'(alloc_pop)))
      prefetch[1] <= free_head;
  end

  // Count cells not yet handed to the ingress
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_cells <= 9'(CELLS);
    else
      free_cells <= free_cells + 9'(release_write) - 9'(alloc_pop);
  end

  bmu_linker_queues u_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_scan_en      (test_scan_en),
    .init_valid        (queue_clear),
    .init_pair         (init_row),
    .enq_start         (enq_go),
    .enq_start_queue   (enq_head.target),
    .enq_write         (enq_write),
    .enq_queue         (enq_entry_q.target),
    .enq_first         (enq_entry_q.first),
    .enq_last          (enq_entry_q.last),
    .enq_empty         (tails_empty),
    .deq_write         (deq_write),
    .deq_queue         (deq_entry_q.target),
    .deq_continuing    (deq_entry_q.continuing),
    .deq_check         (deq_go),
    .deq_check_queue   (deq_head.target),
    .empty_write       (release_empty),
    .empty_queue       (rel_queue_q),
    .take_valid        (take_valid),
    .take_queue        (take_queue),
    .busy_set          (rel_push),
    .busy_set_queue    (rel_queue),
    .busy_clear        (release_finish && !release_queued),
    .busy_clear_queue  (rel_queue_q),
    .rel_valid         (rel_valid),
    .rel_queue         (rel_queue),
    .enq_pending       (enq_pending),
    .enq_linked        (enq_linked),
    .deq_pending_after (deq_after),
    .query_queue       (query_queue),
    .query_busy        (query_busy),
    .new_work          (new_work),
    .rel_busy          (rel_busy)
  );

  // Check the free list and the queue words
  always_ff @(posedge clk) begin
    if (rst_n && init_done) begin
      assert (list_count <= 9'(CELLS))
        else $error("linker: free list count %0d above %0d", list_count, CELLS);
      assert (free_cells <= 9'(CELLS))
        else $error("linker: free cell count %0d above %0d", free_cells, CELLS);
      assert (!(alloc_pop && (free_cells == 9'd0)))
        else $error("linker: free cell count underflows");
      if (release_write) begin
        assert (tails_entry.count != 9'd0)
          else $error("linker: release on empty queue %0d", rel_queue_q);
        assert (tails_entry.head == rel_head)
          else $error("linker: in-flight head of queue %0d differs from the release engine", rel_queue_q);
        assert (!((list_count != 9'd0) && (rel_head.id == free_head)))
          else $error("linker: released cell %0d is the free head", rel_head.id);
        assert (!((prefetch_count != 2'd0) && (rel_head.id == prefetch[0])))
          else $error("linker: released cell %0d waits for allocation", rel_head.id);
        assert (!((prefetch_count == 2'd2) && (rel_head.id == prefetch[1])))
          else $error("linker: released cell %0d waits for allocation", rel_head.id);
        assert (!release_empty || release_finish)
          else $error("linker: release of queue %0d runs past its last cell", rel_queue_q);
      end
      if (enq_write)
        assert (enq_empty == tails_empty)
          else $error("linker: linked flag of queue %0d disagrees with its cell count", enq_entry_q.target);
      assert (!(heads_wen && heads_ren && (heads_waddr == heads_raddr) && (heads_wslot == heads_rslot)))
        else $error("linker: lookup of queue %0d meets a write of its PH", look_pick_queue);
      if (look_read_q && !look_retry_q)
        assert (heads_valid)
          else $error("linker: lookup of an empty pending part");
      for (int l = 0; l < LINKS; l++) begin
        assert (!(look_valid[l] && look_wait[l]))
          else $error("linker: second lookup of link %0d before the first was served", l);
        assert (!(walk_valid[l] && walk_wait[l]))
          else $error("linker: second walk of link %0d before the first was served", l);
      end
    end
  end

endmodule
