// Link reader

module bmu_reader
  import bmu_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,

  input  logic [2:0]       start_valid,
  input  logic [2:0][7:0]  start_queue,
  input  logic [2:0]       start_retry,
  input  logic [2:0][3:0]  start_retry_count,
  input  logic [2:0]       start_wake,

  input  logic             bitmap_valid,
  input  logic [1:0]       bitmap_link,
  input  logic [63:0]      bitmap,
  input  logic [11:0]      bitmap_sn,
  input  logic [6:0]       bitmap_inflight,
  input  logic [2:0]       stop,
  output logic [2:0]       ctx_active,
  output logic [2:0]       ctx_draining,
  output logic [2:0][7:0]  ctx_queue,
  output logic [2:0]       ctx_retry,
  output logic [2:0][11:0] ctx_sn,
  output logic [2:0]       be_valid,
  output logic [2:0]       be_held,
  output logic [2:0][7:0]  be_queue,
  output logic [2:0]       be_retry,
  output logic [2:0][6:0]  be_sent,
  input  logic [2:0]       be_accept,

  output logic [2:0]       take_valid,
  output logic [2:0][7:0]  take_queue,
  output logic [2:0]       look_valid,
  output logic [2:0][7:0]  look_queue,
  output logic [2:0]       look_retry,
  input  logic [2:0]       look_done,
  input  cell_info_t       look_info,
  output logic [2:0]       walk_valid,
  output logic [2:0][8:0]  walk_cell,
  input  logic [2:0]       walk_done,
  input  cell_info_t       walk_info,
  output logic [2:0]       deq_valid,
  output logic [2:0][7:0]  deq_queue,
  output logic [2:0][8:0]  deq_cell,
  output logic [2:0]       deq_continuing,
  input  logic [2:0]       deq_accept,
  input  logic [2:0]       deq_done,
  input  logic [255:0]     new_work,

  output logic             rd_valid,
  output logic [1:0]       rd_link,
  output cell_t            rd_cell,
  output logic [1:0]       rd_beat,
  output beat_side_t       rd_side,
  input  logic [2:0]       pop,

  input  logic [2:0][31:0] awake,
  input  logic [6:0]       burst_limit,
  output logic [2:0]       link_busy
);

  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH + 1);

  logic [2:0]                  request;
  logic [2:0]                  urgent;
  logic [2:0]                  eligible;
  logic [2:0]                  grant;
  logic [1:0]                  pick;
  logic [1:0]                  last_pick;
  logic [2:0][CREDIT_BITS-1:0] credit;
  logic [2:0][8:0]             read_cell;
  logic [2:0][1:0]             read_beat;
  beat_side_t [2:0]            read_side;

  // Pick the lowest requester
  function automatic logic [1:0] lowest(input logic [2:0] bits);
    if (bits[0])
      return 2'd0;
    else if (bits[1])
      return 2'd1;
    else
      return 2'd2;
  endfunction

  // Pick the next requester after the last one served
  function automatic logic [1:0] rotate(input logic [2:0] bits, input logic [1:0] last);
    logic [1:0] first;
    logic [1:0] second;
    first = (last == 2'd2) ? 2'd0 : last + 2'd1;
    second = (first == 2'd2) ? 2'd0 : first + 2'd1;
    if (bits[first])
      return first;
    else if (bits[second])
      return second;
    else
      return last;
  endfunction

  // The lookup goes out with the start registered by the steering
  assign look_valid = start_valid;
  assign look_queue = start_queue;
  assign look_retry = start_retry;

  for (genvar l = 0; l < LINKS; l++) begin : g_context
    bmu_reader_context u_context (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_scan_en   (test_scan_en),
      .start_valid    (start_valid[l]),
      .start_queue    (start_queue[l]),
      .start_retry    (start_retry[l]),
      .start_retry_count (start_retry_count[l]),
      .start_wake     (start_wake[l]),
      .bitmap_valid   (bitmap_valid && (bitmap_link == 2'(l))),
      .bitmap         (bitmap),
      .bitmap_sn      (bitmap_sn),
      .bitmap_inflight (bitmap_inflight),
      .stop           (stop[l]),
      .awake          (awake[l]),
      .new_work       (new_work),
      .burst_limit    (burst_limit),
      .look_done      (look_done[l]),
      .look_info      (look_info),
      .walk_done      (walk_done[l]),
      .walk_info      (walk_info),
      .deq_accept     (deq_accept[l]),
      .deq_done       (deq_done[l]),
      .be_accept      (be_accept[l]),
      .grant          (grant[l]),
      .read_request   (request[l]),
      .read_priority  (urgent[l]),
      .read_cell      (read_cell[l]),
      .read_beat      (read_beat[l]),
      .read_side      (read_side[l]),
      .take_valid     (take_valid[l]),
      .walk_valid     (walk_valid[l]),
      .walk_cell      (walk_cell[l]),
      .deq_valid      (deq_valid[l]),
      .deq_cell       (deq_cell[l]),
      .deq_continuing (deq_continuing[l]),
      .ctx_active     (ctx_active[l]),
      .ctx_draining   (ctx_draining[l]),
      .ctx_queue      (ctx_queue[l]),
      .ctx_retry      (ctx_retry[l]),
      .ctx_sn         (ctx_sn[l]),
      .be_valid       (be_valid[l]),
      .be_held        (be_held[l]),
      .be_queue       (be_queue[l]),
      .be_retry       (be_retry[l]),
      .be_sent        (be_sent[l]),
      .link_busy      (link_busy[l])
    );
  end

  assign take_queue = ctx_queue;
  assign deq_queue = ctx_queue;

  // Grant one read a cycle: a waking link's first read, else round robin. A pop counts in its
  // own cycle, which closes the credit loop in four cycles, so two staging entries keep a link
  // at half a beat a cycle.
  always_comb begin
    for (int l = 0; l < LINKS; l++)
      eligible[l] = request[l] && ((credit[l] != '0) || pop[l]);
    if (|(eligible & urgent))
      pick = lowest(eligible & urgent);
    else
      pick = rotate(eligible, last_pick);
    grant = (|eligible) ? (3'b001 << pick) : 3'b000;
  end

  // Register the frame-store read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      last_pick <= 2'd2;
    end else begin
      rd_valid <= |eligible;
      if (|eligible)
        last_pick <= pick;
    end
    rd_link <= pick;
    rd_cell <= read_cell[pick];
    rd_beat <= read_beat[pick];
    rd_side <= read_side[pick];
  end

  // Count free staging entries per link, reads in flight included
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (!rst_n)
        credit[l] <= CREDIT_BITS'(STAGE_DEPTH);
      else
        credit[l] <= credit[l] + CREDIT_BITS'(pop[l]) - CREDIT_BITS'(grant[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LINKS; l++)
        assert (credit[l] <= CREDIT_BITS'(STAGE_DEPTH))
          else $error("reader: link %0d has more credits than staging entries", l);
    end
  end

endmodule
