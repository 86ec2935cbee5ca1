// Link event receiver

module bmu_event_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_scan_en,
  input  logic             ports_open,
  input  logic             mbist_mode,

  input  logic [95:0]      s_axis_ev_tdata,
  input  logic             s_axis_ev_tvalid,
  output logic             s_axis_ev_tready,

  output logic             wake_valid,
  output logic             doze_valid,
  output logic [4:0]       event_station,

  output logic             op_valid,
  output logic             op_release,
  output bmu_pkg::queue_t  op_queue,
  output bmu_pkg::sn_t     op_ssn,
  output logic [63:0]      op_bitmap,
  input  logic             op_accept,

  output logic             unknown_pulse
);

  localparam logic [3:0] KIND_WAKE    = 4'd1;
  localparam logic [3:0] KIND_DOZE    = 4'd2;
  localparam logic [3:0] KIND_ACK     = 4'd3;
  localparam logic [3:0] KIND_RELEASE = 4'd4;

  logic               accept;
  logic               accept_op;
  logic               event_valid;
  logic [3:0]         event_kind;
  logic [2:0]         event_tid;
  bmu_pkg::sn_t       event_ssn;
  logic [63:0]        event_bitmap;
  logic               event_op;
  logic [127:0]       bitmap_doubled;
  logic [63:0]        bitmap_aligned;

  logic [2:0]         entry_release;
  bmu_pkg::queue_t    entry_queue [3];
  bmu_pkg::sn_t       entry_ssn [3];
  logic [63:0]        entry_bitmap [3];
  logic [1:0]         head;
  logic [1:0]         tail;
  logic [1:0]         stored;
  logic               stored_empty;
  logic               refill;
  logic               push;
  logic               take;
  logic               load;
  logic               output_clk;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic [3:0]         promised;

  // Take an event
  assign accept = s_axis_ev_tvalid & s_axis_ev_tready;
  assign accept_op = accept & ((s_axis_ev_tdata[3:0] == KIND_ACK) | (s_axis_ev_tdata[3:0] == KIND_RELEASE));

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= accept;
  end

  // Port register on the plain clock, so its capture never races the port's driver
  always_ff @(posedge clk) begin
    if (accept) begin
      event_kind <= s_axis_ev_tdata[3:0];
      event_station <= s_axis_ev_tdata[8:4];
      event_tid <= s_axis_ev_tdata[11:9];
      event_ssn <= s_axis_ev_tdata[27:16];
      event_bitmap <= s_axis_ev_tdata[95:32];
    end
  end

  // Decode
  assign wake_valid = event_valid & (event_kind == KIND_WAKE);
  assign doze_valid = event_valid & (event_kind == KIND_DOZE);
  assign event_op = event_valid & ((event_kind == KIND_ACK) | (event_kind == KIND_RELEASE));

  always_ff @(posedge clk) begin
    if (!rst_n)
      unknown_pulse <= 1'b0;
    else
      unknown_pulse <= event_valid & ~wake_valid & ~doze_valid & ~event_op;
  end

  // Rotate the bitmap so that bit p stands for the SN with p in its low six bits
  assign bitmap_doubled = {event_bitmap, event_bitmap} << event_ssn[5:0];
  assign bitmap_aligned = bitmap_doubled[127:64];

  // Operation FIFO
  // Three entries and the output register hold the four operations that the ready rule allows. An
  // event is written into the entry at the tail even when it goes straight to the output register,
  // because that entry is free then and the entry clock gates stay off the accept from the window.
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic            entry_clk;
    logic            release_flag;
    bmu_pkg::queue_t queue_id;
    bmu_pkg::sn_t    ssn;
    logic [63:0]     aligned;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_op && (tail == 2'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      release_flag <= (event_kind == KIND_RELEASE);
      queue_id <= {event_station, event_tid};
      ssn <= event_ssn;
      aligned <= bitmap_aligned;
    end

    assign entry_release[i] = release_flag;
    assign entry_queue[i] = queue_id;
    assign entry_ssn[i] = ssn;
    assign entry_bitmap[i] = aligned;
  end

  // Refill the output register when it is empty or accepted
  assign stored_empty = (stored == 2'd0);
  assign refill = ~op_valid | op_accept;
  assign take = refill & ~stored_empty;
  assign push = event_op & ~(refill & stored_empty);
  assign load = refill & (~stored_empty | event_op);

  assign count_next = count + 3'(event_op) - 3'(op_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      if (take)
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      stored <= stored + 2'(push) - 2'(take);
      count <= count_next;
    end
  end

  // Output register toward the window tracker
  always_ff @(posedge clk) begin
    if (!rst_n)
      op_valid <= 1'b0;
    else if (refill)
      op_valid <= ~stored_empty | event_op;
  end

  bmu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_scan_en),
    .gated_clk   (output_clk)
  );

  // An empty FIFO passes the new event straight through, so an operation is offered in the same
  // cycle as before
  always_ff @(posedge output_clk) begin
    if (stored_empty) begin
      op_release <= (event_kind == KIND_RELEASE);
      op_queue <= {event_station, event_tid};
      op_ssn <= event_ssn;
      op_bitmap <= bitmap_aligned;
    end else begin
      op_release <= entry_release[head];
      op_queue <= entry_queue[head];
      op_ssn <= entry_ssn[head];
      op_bitmap <= entry_bitmap[head];
    end
  end

  // Ready only while the FIFO can take every operation already promised
  assign promised = 4'(count_next) + 4'(accept_op);

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      s_axis_ev_tready <= 1'b0;
    else
      s_axis_ev_tready <= ports_open & ~mbist_mode & (promised < 4'd4);
  end

  // Check the FIFO bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_accept && !op_valid)) else $error("event_rx: accept with an empty FIFO");
      assert (!(event_op && !op_accept && count == 3'd4)) else $error("event_rx: push into a full FIFO");
      assert (op_valid || stored_empty) else $error("event_rx: entry waiting behind an empty output register");
      assert (!(push && !take && stored == 2'd3)) else $error("event_rx: push into full entries");
    end
  end

endmodule
