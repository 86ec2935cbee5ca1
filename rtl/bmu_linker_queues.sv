// Linker per-queue flags

module bmu_linker_queues
  import bmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_scan_en,
  input  logic            init_valid,
  input  logic [6:0]      init_pair,

  input  logic            enq_start,
  input  queue_t          enq_start_queue,
  input  logic            enq_write,
  input  queue_t          enq_queue,
  input  logic            enq_first,
  input  logic            enq_last,
  input  logic            enq_empty,
  input  logic            deq_write,
  input  queue_t          deq_queue,
  input  logic            deq_continuing,
  input  logic            deq_check,
  input  queue_t          deq_check_queue,
  input  logic            empty_write,
  input  queue_t          empty_queue,
  input  logic [2:0]      take_valid,
  input  logic [2:0][7:0] take_queue,

  input  logic            busy_set,
  input  queue_t          busy_set_queue,
  input  logic            busy_clear,
  input  queue_t          busy_clear_queue,
  input  logic            rel_valid,
  input  queue_t          rel_queue,

  output logic            enq_pending,
  output logic            enq_linked,
  output logic            deq_pending_after,
  input  queue_t          query_queue,
  output logic            query_busy,
  output logic [255:0]    new_work,
  output logic [255:0]    rel_busy
);

  // Complete counts step through a 9-bit LFSR sequence (x^9 + x^5 + 1) instead of binary, so a
  // step up or down is a shift of each queue's own register. Only the empty state and the full
  // state are ever compared.
  localparam logic [8:0] COUNT_EMPTY = 9'h001;
  localparam logic [8:0] COUNT_FULL = 9'h1f8;

  function automatic logic [8:0] count_up(input logic [8:0] count);
    return {count[7:0], count[8] ^ count[4]};
  endfunction

  function automatic logic [8:0] count_down(input logic [8:0] count);
    return {count[0] ^ count[5], count[8:1]};
  endfunction

  // Decode a queue number through two 16-way predecodes, the enable on the upper one; a pair sweep
  // selects both queues of a pair
  function automatic logic [255:0] decode(input logic enable, input queue_t queue, input logic pair);
    logic [15:0] upper;
    logic [15:0] lower;
    logic [255:0] select;
    upper = enable ? (16'b1 << queue[7:4]) : 16'b0;
    lower = (16'b1 << queue[3:0]) | (pair ? (16'b1 << {queue[3:1], 1'b1}) : 16'b0);
    for (int q = 0; q < 256; q++)
      select[q] = upper[q / 16] && lower[q % 16];
    return select;
  endfunction

  logic [255:0][8:0] complete;
  logic [255:0]      pending;
  logic [255:0]      partial;
  logic [255:0]      linked;
  logic [255:0]      busy;
  logic [255:0]      release_request;
  logic [255:0]      more;
  logic [255:0]      add;
  logic [255:0]      sub;
  logic [255:0]      write_select;
  logic [255:0]      clear_queue;
  logic [255:0]      deq_select;
  logic [255:0]      empty_select;
  logic [255:0]      set_select;
  logic [255:0]      clear_select;
  queue_t            write_queue;
  logic              write_enable;
  logic              write_full;
  logic              write_partial;

  // Predecode the queues of the enqueue and dequeue writes in their read cycles, so the write
  // cycle starts from one-hot flops. The upper halves are zero outside a write cycle.
  logic [15:0] enq_upper;
  logic [15:0] enq_lower;
  logic [15:0] deq_upper;
  logic [15:0] deq_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_upper <= '0;
      deq_upper <= '0;
    end else begin
      enq_upper <= enq_start ? (16'b1 << enq_start_queue[7:4]) : 16'b0;
      deq_upper <= deq_check ? (16'b1 << deq_check_queue[7:4]) : 16'b0;
    end
    enq_lower <= 16'b1 << enq_start_queue[3:0];
    deq_lower <= 16'b1 << deq_check_queue[3:0];
  end

  logic [255:0] enq_select;

  always_comb begin
    for (int q = 0; q < 256; q++) begin
      enq_select[q] = enq_upper[q / 16] && enq_lower[q % 16];
      deq_select[q] = deq_upper[q / 16] && deq_lower[q % 16];
    end
  end

  // Share the enqueue port with the initialization sweep, two queues a cycle
  assign write_queue = init_valid ? {init_pair, 1'b0} : enq_queue;
  assign write_enable = init_valid || enq_write;
  assign write_full = !init_valid;
  assign write_partial = !init_valid && !enq_last;

  // Decode the operations of the cycle
  always_comb begin
    clear_queue = decode(init_valid, {init_pair, 1'b0}, 1'b1);
    write_select = init_valid ? clear_queue : enq_select;
    empty_select = decode(empty_write, empty_queue, 1'b0);
    set_select = decode(busy_set, busy_set_queue, 1'b0);
    clear_select = decode(busy_clear, busy_clear_queue, 1'b0);
    release_request = decode(rel_valid, rel_queue, 1'b0);
    add = enq_last ? enq_select : '0;
    sub = '0;
    for (int l = 0; l < LINKS; l++)
      sub = sub | decode(take_valid[l], take_queue[l], 1'b0);
  end

  // Decode the work of each queue
  always_comb begin
    for (int q = 0; q < 256; q++) begin
      new_work[q] = complete[q] != COUNT_EMPTY;
      more[q] = new_work[q] | partial[q];
    end
  end

  // Count complete MPDUs, a clock gate per queue. The next state is an AND-OR of the two shifts,
  // which maps to one complex gate a bit.
  for (genvar q = 0; q < 256; q++) begin : g_complete
    logic       count_clk;
    logic [8:0] count;
    logic       step_up;
    logic       step_down;
    logic [8:0] count_next;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_queue[q] || (add[q] != sub[q])),
      .test_enable (test_scan_en),
      .gated_clk   (count_clk)
    );

    assign step_up = add[q] && !clear_queue[q];
    assign step_down = !add[q] && !clear_queue[q];

    assign count_next = ({9{step_up}} & count_up(count)) | ({9{step_down}} & count_down(count))
                        | (clear_queue[q] ? COUNT_EMPTY : 9'd0);

    always_ff @(posedge count_clk)
      count <= count_next;

    assign complete[q] = count;
  end

  // Track the pending part and partial MPDUs
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (write_select[q]) begin
        pending[q] <= write_full;
        partial[q] <= write_partial;
        linked[q] <= write_full;
      end else if (empty_select[q]) begin
        linked[q] <= 1'b0;
      end
      if (deq_select[q])
        pending[q] <= deq_pending_after;
    end
  end

  // Hold release work per queue
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (set_select[q])
        busy[q] <= 1'b1;
      else if (clear_select[q] || clear_queue[q])
        busy[q] <= 1'b0;
    end
  end

  // A request still waiting at the input already counts as work
  assign rel_busy = busy | release_request;

  // Read the flags of the written queues through their write selects, which are valid in the
  // write cycles where these results are used
  assign enq_pending = |(pending & enq_select);
  assign enq_linked = |(linked & enq_select);
  assign deq_pending_after = deq_continuing || (|(more & deq_select));

  // Answer the table query
  always_ff @(posedge clk) begin
    if (!rst_n)
      query_busy <= 1'b0;
    else
      query_busy <= |(linked & decode(1'b1, query_queue, 1'b0));
  end

  // Check the queue invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (write_select == decode(write_enable, write_queue, init_valid))
        else $error("linker: write select of queue %0d out of step", write_queue);
      assert (deq_select == decode(deq_write, deq_queue, 1'b0))
        else $error("linker: dequeue select of queue %0d out of step", deq_queue);
      assert (add == decode(enq_write && enq_last, enq_queue, 1'b0))
        else $error("linker: complete-count step of queue %0d out of step", enq_queue);
    end
    if (rst_n && !init_valid) begin
      for (int l = 0; l < LINKS; l++) begin
        if (take_valid[l])
          assert (complete[take_queue[l]] != COUNT_EMPTY)
            else $error("linker: take on queue %0d without a complete MPDU", take_queue[l]);
        for (int m = l + 1; m < LINKS; m++)
          assert (!(take_valid[l] && take_valid[m] && (take_queue[l] == take_queue[m])))
            else $error("linker: two takes on queue %0d in one cycle", take_queue[l]);
      end
      if (enq_write) begin
        assert (enq_first == !partial[enq_queue])
          else $error("linker: first-cell flag of queue %0d out of step", enq_queue);
        assert (enq_empty == !linked[enq_queue])
          else $error("linker: cell count of queue %0d disagrees with its linked flag", enq_queue);
        assert (!(pending[enq_queue] && enq_empty))
          else $error("linker: queue %0d has a pending part but no cells", enq_queue);
        assert (!(enq_last && complete[enq_queue] == COUNT_FULL))
          else $error("linker: complete count of queue %0d overflows", enq_queue);
      end
      if (deq_check)
        assert (pending[deq_check_queue])
          else $error("linker: dequeue on queue %0d with an empty pending part", deq_check_queue);
    end
  end

endmodule
