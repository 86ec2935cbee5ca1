// Linker per-queue flags

module bmu_linker_queues
  import bmu_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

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
  output logic            deq_pending_after,
  input  queue_t          query_queue,
  output logic            query_busy,
  output logic [255:0]    new_work,
  output logic [255:0]    rel_busy
);

  // Decode a queue number through two 16-way predecodes
  function automatic logic [255:0] decode(input queue_t queue);
    logic [15:0] upper;
    logic [15:0] lower;
    logic [255:0] select;
    upper = 16'b1 << queue[7:4];
    lower = 16'b1 << queue[3:0];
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
  logic [255:0]      enq_select;
  logic [255:0]      deq_select;
  logic [255:0]      empty_select;
  logic [255:0]      set_select;
  logic [255:0]      clear_select;

  // Decode the operations of the cycle
  always_comb begin
    enq_select = enq_write ? decode(enq_queue) : '0;
    deq_select = deq_write ? decode(deq_queue) : '0;
    empty_select = empty_write ? decode(empty_queue) : '0;
    set_select = busy_set ? decode(busy_set_queue) : '0;
    clear_select = busy_clear ? decode(busy_clear_queue) : '0;
    release_request = rel_valid ? decode(rel_queue) : '0;
    add = enq_last ? enq_select : '0;
    sub = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (take_valid[l])
        sub = sub | decode(take_queue[l]);
    end
  end

  // Decode the work of each queue
  always_comb begin
    for (int q = 0; q < 256; q++) begin
      new_work[q] = complete[q] != 9'd0;
      more[q] = new_work[q] | partial[q];
    end
  end

  // Count complete MPDUs
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (!rst_n)
        complete[q] <= '0;
      else if (add[q] != sub[q])
        complete[q] <= complete[q] + {{8{sub[q]}}, 1'b1};
    end
  end

  // Track the pending part and partial MPDUs
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (!rst_n) begin
        pending[q] <= 1'b0;
        partial[q] <= 1'b0;
        linked[q] <= 1'b0;
      end else begin
        if (enq_select[q]) begin
          pending[q] <= 1'b1;
          partial[q] <= !enq_last;
          linked[q] <= 1'b1;
        end else if (empty_select[q]) begin
          linked[q] <= 1'b0;
        end
        if (deq_select[q])
          pending[q] <= deq_continuing || more[q];
      end
    end
  end

  // Hold release work per queue
  always_ff @(posedge clk) begin
    for (int q = 0; q < 256; q++) begin
      if (!rst_n)
        busy[q] <= 1'b0;
      else if (set_select[q])
        busy[q] <= 1'b1;
      else if (clear_select[q])
        busy[q] <= 1'b0;
    end
  end

  // A request still waiting at the input already counts as work
  assign rel_busy = busy | release_request;

  assign enq_pending = pending[enq_queue];
  assign deq_pending_after = deq_continuing || more[deq_queue];

  // Answer the table query
  always_ff @(posedge clk) begin
    if (!rst_n)
      query_busy <= 1'b0;
    else
      query_busy <= linked[query_queue];
  end

  // Check the queue invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LINKS; l++) begin
        if (take_valid[l])
          assert (complete[take_queue[l]] != 9'd0)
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
        assert (!(enq_last && complete[enq_queue] == 9'd384))
          else $error("linker: complete count of queue %0d overflows", enq_queue);
      end
      if (deq_check)
        assert (pending[deq_check_queue])
          else $error("linker: dequeue on queue %0d with an empty pending part", deq_check_queue);
    end
  end

endmodule
