// Link egress

module bmu_egress #(
  parameter int STAGE_DEPTH = 4,
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_scan_en,
  input  logic                ports_open,

  input  logic                fs_valid,
  input  logic [1:0]          fs_link,
  input  logic [255:0]        fs_data,
  input  bmu_pkg::beat_side_t fs_side,
  output logic                pop,

  output logic [127:0]        m_axis_tx_tdata,
  output logic [15:0]         m_axis_tx_tkeep,
  output logic                m_axis_tx_tlast,
  output logic                m_axis_tx_tvalid,
  input  logic                m_axis_tx_tready
);

  import bmu_pkg::*;

  localparam int POINTER_BITS = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);

  typedef struct packed {
    beat_side_t   side;
    logic [255:0] data;
  } stage_entry_t;

  // Beats for this link
  logic arrive;

  assign arrive = fs_valid && (fs_link == 2'(LINK));

  // Register the port opening beside the egress
  // The opening comes from the mode flops at the top level, far from the east edge, so a local copy keeps
  // that wire off the pop and the serializer's load enables. The egress opens and closes one cycle after
  // the other ports, and a wake needs eight cycles to bring it a beat.
  logic open_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_q <= 1'b0;
    else
      open_q <= ports_open;
  end

  // Staging FIFO state
  stage_entry_t [STAGE_DEPTH-1:0] stage;
  logic [POINTER_BITS-1:0]        stage_head;
  logic [POINTER_BITS-1:0]        stage_tail;
  logic [COUNT_BITS-1:0]          stage_count;
  logic                           stage_empty;
  logic                           stage_push;
  logic                           stage_pop;

  assign stage_empty = stage_count == '0;

  // Serializer state
  logic [127:0] upper_data;
  logic         upper_pending;
  logic [15:0]  upper_keep;
  logic         upper_last;
  logic [8:0]   halves_left;
  logic [15:0]  keep_last;

  // Skid register behind the TX register
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_clk;
  logic         skid_load;
  logic         tx_load;

  // Next 256-bit beat, from the FIFO or straight from the frame store
  stage_entry_t source;
  logic         source_valid;
  logic         out_free;
  logic         take;
  logic         send_upper;
  logic         half_valid;
  logic [127:0] half_data;
  logic [15:0]  half_keep;
  logic         half_last;

  // The serializer hands on a half whenever the skid register is empty, so tready reaches only the
  // TX and skid load enables and never the pop or the reader's credit.
  assign source = stage_empty ? '{side: fs_side, data: fs_data} : stage[stage_head];
  assign source_valid = open_q && (!stage_empty || arrive);
  assign out_free = !skid_valid;
  assign send_upper = out_free && upper_pending;
  assign take = out_free && !upper_pending && source_valid;
  assign half_valid = send_upper || take;

  assign pop = take;
  assign stage_pop = take && !stage_empty;
  assign stage_push = arrive && !(take && stage_empty);

  // Decode the beat being taken
  logic [11:0] header_length;
  logic [8:0]  header_halves;
  logic [15:0] header_keep;
  logic        payload_last_low;
  logic        payload_last_high;

  assign header_length = source.data[43:32];
  assign header_halves = 9'((13'(header_length) + 13'd15) >> 4);
  assign header_keep = (header_length[3:0] == 4'd0) ? 16'hffff : 16'((17'd1 << header_length[3:0]) - 17'd1);
  assign payload_last_low = halves_left == 9'd1;
  assign payload_last_high = halves_left == 9'd2;

  // Staging FIFO pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      stage_count <= '0;
    end else begin
      if (stage_push)
        stage_tail <= (stage_tail == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : stage_tail + 1'b1;
      if (stage_pop)
        stage_head <= (stage_head == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : stage_head + 1'b1;
      stage_count <= stage_count + COUNT_BITS'(stage_push) - COUNT_BITS'(stage_pop);
    end
  end

  // Reader credits never overfill the staging
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!stage_push || stage_pop || (stage_count != COUNT_BITS'(STAGE_DEPTH)))
        else $error("egress %0d staging overflow", LINK);
  end

  // Staging storage, one gated clock per entry
  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic entry_clk;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_push && (stage_tail == POINTER_BITS'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    stage_entry_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q.side <= fs_side;
      entry_q.data <= fs_data;
    end

    assign stage[i] = entry_q;
  end

  // Form the half handed to the output
  always_comb begin
    if (upper_pending) begin
      half_data = upper_data;
      half_keep = upper_keep;
      half_last = upper_last;
    end else if (source.side.first) begin
      half_data = {source.data[127:8], source.side.retry, source.data[3:0]};
      half_keep = 16'hffff;
      half_last = 1'b0;
    end else begin
      half_data = source.data[127:0];
      half_keep = payload_last_low ? keep_last : 16'hffff;
      half_last = payload_last_low;
    end
  end

  // Keep the upper half and the frame's length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_pending <= 1'b0;
    end else begin
      if (send_upper)
        upper_pending <= 1'b0;
      else if (take)
        upper_pending <= source.side.first || !payload_last_low;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      upper_data <= source.data[255:128];
      if (source.side.first) begin
        upper_keep <= 16'hffff;
        upper_last <= 1'b0;
        halves_left <= header_halves;
        keep_last <= header_keep;
      end else begin
        upper_keep <= payload_last_high ? keep_last : 16'hffff;
        upper_last <= payload_last_high;
        halves_left <= payload_last_low ? 9'd0 : halves_left - 9'd2;
      end
    end
  end

  // Load the TX register from the skid first, else from the serializer
  assign tx_load = skid_valid ? m_axis_tx_tready : (half_valid && (!m_axis_tx_tvalid || m_axis_tx_tready));
  assign skid_load = half_valid && m_axis_tx_tvalid && !m_axis_tx_tready;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      m_axis_tx_tvalid <= 1'b0;
    else if (half_valid || skid_valid)
      m_axis_tx_tvalid <= 1'b1;
    else if (m_axis_tx_tready)
      m_axis_tx_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (m_axis_tx_tready)
      skid_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (tx_load) begin
      if (skid_valid) begin
        m_axis_tx_tdata <= skid_data;
        m_axis_tx_tkeep <= skid_keep;
      end else begin
        m_axis_tx_tdata <= half_data;
        m_axis_tx_tkeep <= half_keep;
      end
    end
  end

  // Reset tlast, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axis_tx_tlast <= 1'b0;
    else if (tx_load)
      m_axis_tx_tlast <= skid_valid ? skid_last : half_last;
  end

  // Capture a half that meets a stalled TX register
  bmu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= half_data;
    skid_keep <= half_keep;
    skid_last <= half_last;
  end

  // The skid register fills only behind a stalled TX beat
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!skid_valid || m_axis_tx_tvalid) else $error("egress %0d skid full with the TX register empty", LINK);
  end

  // The stored frame and the header length agree
  always_ff @(posedge clk) begin
    if (rst_n && take && !source.side.first)
      assert (source.side.last == (halves_left <= 9'd2)) else $error("egress %0d length and last beat differ", LINK);
  end

endmodule
