// Control registers and completion stream

module bmu_csr (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_scan_en,
  input  logic                mbist_mode,
  input  logic                init_done,

  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [63:0]         reg_wdata,
  input  logic [15:0]         reg_tag,
  input  logic [8:0]          reg_limit,
  output logic                reg_ready,

  input  logic                cpl_valid,
  input  logic [63:0]         cpl_data,
  output logic                cpl_ready,

  input  logic                discard_pulse,
  input  logic [8:0]          free_count,

  output logic                sn_set_valid,
  output bmu_pkg::queue_t     sn_set_queue,
  output bmu_pkg::sn_t        sn_set_value,
  output logic                sn_set_done,

  output logic                map_valid,
  output logic                map_write,
  output logic [1:0]          map_link,
  output logic [4:0]          map_station,
  output logic [7:0]          map_wdata,
  input  logic                map_done,
  input  logic [7:0]          map_rdata,

  output logic                tab_valid,
  output logic                tab_write,
  output bmu_pkg::queue_t     tab_queue,
  output bmu_pkg::sn_t        tab_wdata,
  input  logic                tab_done,
  input  logic [31:0]         tab_rdata,
  input  logic [3:0]          tab_status,
  output bmu_pkg::queue_t     query_queue,

  input  logic                wcpl_valid,
  input  logic [63:0]         wcpl_data,
  output logic                wcpl_ready,

  input  logic                ba_ignored_pulse,
  input  logic                ba_outside_pulse,
  input  logic [2:0]          unknown_pulse,

  output logic [3:0]          retry_limit,
  output logic [6:0]          burst_limit,

  output logic                mbist_start,
  input  logic                mbist_busy,
  input  logic                mbist_done,
  input  logic [3:0]          mbist_fail,

  output logic [63:0]         m_axis_cpl_tdata,
  output logic                m_axis_cpl_tlast,
  output logic                m_axis_cpl_tvalid,
  input  logic                m_axis_cpl_tready
);

  import bmu_pkg::*;

  localparam int FIFO_DEPTH = 8;
  localparam logic [63:0] ID_VALUE = 64'h0000_424d_5500_0001;

  // Register status codes
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_NONE = 4'd1;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_DECODE,
    OP_MAP,
    OP_TABLE
  } op_state_t;

  // Register operation
  op_state_t   op_state;
  op_state_t   op_state_next;
  logic        op_write;
  logic [15:0] op_addr;
  logic [14:0] op_wdata;
  logic [15:0] op_tag;
  logic [8:0]  op_limit;
  logic        reg_accept;
  logic        cpl_accept;

  assign reg_accept = reg_valid && reg_ready;
  assign cpl_accept = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (reg_accept) begin
      op_write <= reg_write;
      op_addr <= reg_addr;
      op_wdata <= reg_wdata[14:0];
      op_tag <= reg_tag;
      op_limit <= reg_limit;
    end
  end

  // Decode the address
  logic       addr_aligned;
  logic       hit_id;
  logic       hit_status;
  logic       hit_config;
  logic       hit_mbist_control;
  logic       hit_mbist_status;
  logic       hit_discards;
  logic       hit_ba_ignored;
  logic       hit_ba_outside;
  logic       hit_events;
  logic       hit_limit;
  logic       hit_map;
  logic       hit_window;
  logic       hit_local_read;
  logic       hit_table;

  assign addr_aligned = op_addr[2:0] == 3'd0;
  assign hit_id = addr_aligned && (op_addr == 16'h0000);
  assign hit_status = addr_aligned && (op_addr == 16'h0008);
  assign hit_config = addr_aligned && (op_addr == 16'h0010);
  assign hit_mbist_control = addr_aligned && (op_addr == 16'h0018);
  assign hit_mbist_status = addr_aligned && (op_addr == 16'h0020);
  assign hit_discards = addr_aligned && (op_addr == 16'h0028);
  assign hit_ba_ignored = addr_aligned && (op_addr == 16'h0030);
  assign hit_ba_outside = addr_aligned && (op_addr == 16'h0038);
  assign hit_events = addr_aligned && (op_addr == 16'h0040);
  assign hit_limit = addr_aligned && (op_addr[15:8] == 8'h04);
  assign hit_map = addr_aligned && (op_addr[15:10] == 6'b000010) && (op_addr[9:8] != 2'd3);
  assign hit_window = addr_aligned && (op_addr[15:11] == 5'b00010);
  assign hit_local_read = hit_id || hit_status || hit_config || hit_mbist_status || hit_discards
                          || hit_ba_ignored || hit_ba_outside || hit_events || hit_limit;

  // Tables are out of reach in MBIST mode
  assign hit_table = (hit_map || hit_window) && !mbist_mode;

  // Counters
  logic [31:0] count_discards;
  logic [31:0] count_ba_ignored;
  logic [31:0] count_ba_outside;
  logic [31:0] count_events;
  logic [15:0] mbist_cycles;
  logic [1:0]  event_step;

  assign event_step = 2'(unknown_pulse[0]) + 2'(unknown_pulse[1]) + 2'(unknown_pulse[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_discards <= '0;
      count_ba_ignored <= '0;
      count_ba_outside <= '0;
      count_events <= '0;
    end else begin
      if (discard_pulse && (count_discards != '1))
        count_discards <= count_discards + 32'd1;
      if (ba_ignored_pulse && (count_ba_ignored != '1))
        count_ba_ignored <= count_ba_ignored + 32'd1;
      if (ba_outside_pulse && (count_ba_outside != '1))
        count_ba_outside <= count_ba_outside + 32'd1;
      if (count_events > ~32'(event_step))
        count_events <= '1;
      else
        count_events <= count_events + 32'(event_step);
    end
  end

  // Count the cycles of an MBIST run
  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_cycles <= '0;
    else if (mbist_start)
      mbist_cycles <= '0;
    else if (mbist_busy && (mbist_cycles != '1))
      mbist_cycles <= mbist_cycles + 16'd1;
  end

  // Read the local registers
  logic [63:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (hit_id)
      local_rdata = ID_VALUE;
    if (hit_status)
      local_rdata = {39'd0, free_count, 14'd0, mbist_mode, init_done};
    if (hit_config)
      local_rdata = {49'd0, burst_limit, 4'd0, retry_limit};
    if (hit_mbist_status)
      local_rdata = {32'd0, mbist_cycles, 8'd0, mbist_fail, 2'd0, mbist_done, mbist_busy};
    if (hit_discards)
      local_rdata = {32'd0, count_discards};
    if (hit_ba_ignored)
      local_rdata = {32'd0, count_ba_ignored};
    if (hit_ba_outside)
      local_rdata = {32'd0, count_ba_outside};
    if (hit_events)
      local_rdata = {32'd0, count_events};
    if (hit_limit)
      local_rdata = {55'd0, op_limit};
  end

  // Step the register operation
  logic local_write_ok;

  assign local_write_ok = hit_config || hit_mbist_control || hit_limit;

  always_comb begin
    op_state_next = op_state;
    case (op_state)
      OP_IDLE:
        if (reg_accept)
          op_state_next = OP_DECODE;
      OP_DECODE:
        if (hit_table && hit_map)
          op_state_next = OP_MAP;
        else if (hit_table)
          op_state_next = OP_TABLE;
        else
          op_state_next = OP_IDLE;
      OP_MAP:
        if (map_done)
          op_state_next = OP_IDLE;
      OP_TABLE:
        if (tab_done)
          op_state_next = OP_IDLE;
      default:
        op_state_next = OP_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      op_state <= OP_IDLE;
    else
      op_state <= op_state_next;
  end

  // Form the response when the operation ends
  logic        respond;
  logic [3:0]  respond_status;
  logic [63:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_status = STATUS_DONE;
    respond_data = '0;
    case (op_state)
      OP_DECODE: begin
        respond = !hit_table;
        respond_data = local_rdata;
        if (op_write)
          respond_status = local_write_ok ? STATUS_DONE : STATUS_NONE;
        else
          respond_status = hit_local_read ? STATUS_DONE : STATUS_NONE;
      end
      OP_MAP: begin
        respond = map_done;
        respond_data = {56'd0, map_rdata};
      end
      OP_TABLE: begin
        respond = tab_done;
        respond_data = {32'd0, tab_rdata};
        respond_status = tab_status;
      end
      default: begin
      end
    endcase
  end

  // Apply local writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_limit <= 4'd7;
      burst_limit <= 7'd64;
    end else if ((op_state == OP_DECODE) && op_write && hit_config) begin
      retry_limit <= op_wdata[3:0];
      burst_limit <= op_wdata[14:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_start <= 1'b0;
    else
      mbist_start <= (op_state == OP_DECODE) && op_write && hit_mbist_control && op_wdata[0] && mbist_mode;
  end

  // Station map access
  always_ff @(posedge clk) begin
    if (!rst_n)
      map_valid <= 1'b0;
    else if ((op_state == OP_DECODE) && hit_table && hit_map)
      map_valid <= 1'b1;
    else if (map_done)
      map_valid <= 1'b0;
  end

  assign map_write = op_write;
  assign map_link = op_addr[9:8];
  assign map_station = op_addr[7:3];
  assign map_wdata = op_wdata[7:0];

  // Window table access
  always_ff @(posedge clk) begin
    if (!rst_n)
      tab_valid <= 1'b0;
    else if ((op_state == OP_DECODE) && hit_table && hit_window)
      tab_valid <= 1'b1;
    else if (tab_done)
      tab_valid <= 1'b0;
  end

  assign tab_write = op_write;
  assign tab_queue = op_addr[10:3];
  assign tab_wdata = op_wdata[11:0];
  assign query_queue = op_addr[10:3];

  // Expected SN follows a window start write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_set_valid <= 1'b0;
      sn_set_done <= 1'b0;
    end else begin
      sn_set_valid <= (op_state == OP_TABLE) && tab_done && op_write && (tab_status == STATUS_DONE);
      sn_set_done <= respond && op_write && hit_window;
    end
  end

  assign sn_set_queue = op_addr[10:3];
  assign sn_set_value = op_wdata[11:0];

  // Completion FIFO for the ingress and the register responses. A register operation reserves
  // its entries when accepted, so ingress completions behind it keep their order and need not
  // wait for the operation to finish.
  logic [FIFO_DEPTH-1:0][64:0] fifo_entry;
  logic [FIFO_DEPTH-1:0]       fifo_filled;
  logic [FIFO_DEPTH-1:0]       fifo_write;
  logic [2:0]                  fifo_head;
  logic [2:0]                  fifo_tail;
  logic [3:0]                  fifo_count;
  logic [3:0]                  fifo_count_claimed;
  logic [3:0]                  fifo_count_next;
  logic [2:0]                  fifo_claim;
  logic                        fifo_pop;
  logic [2:0]                  respond_slot;
  logic [2:0]                  data_slot;
  logic [64:0]                 respond_head;
  logic [64:0]                 respond_tail;

  assign fifo_claim = cpl_accept ? 3'd1 : (reg_accept ? (reg_write ? 3'd1 : 3'd2) : 3'd0);
  assign fifo_count_claimed = fifo_count + 4'(fifo_claim);
  assign fifo_count_next = fifo_pop ? fifo_count_claimed - 4'd1 : fifo_count_claimed;
  assign data_slot = respond_slot + 3'd1;
  assign respond_head = {op_write, op_tag, 16'd0, op_addr, 8'd0, respond_status, op_write ? 4'd4 : 4'd5};
  assign respond_tail = {1'b1, respond_data};

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++)
      fifo_write[i] = (cpl_accept && (fifo_tail == 3'(i)))
                      || (respond && (respond_slot == 3'(i)))
                      || (respond && !op_write && (data_slot == 3'(i)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fifo_filled <= '0;
      reg_ready <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      fifo_tail <= fifo_tail + fifo_claim;
      if (fifo_pop)
        fifo_head <= fifo_head + 3'd1;
      fifo_count <= fifo_count_next;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (fifo_write[i])
          fifo_filled[i] <= 1'b1;
        else if (fifo_pop && (fifo_head == 3'(i)))
          fifo_filled[i] <= 1'b0;
      end
      // Apply the pop last, because m_axis_cpl_tready arrives late in the cycle
      if (fifo_pop) begin
        reg_ready <= (op_state_next == OP_IDLE) && (fifo_count_claimed <= 4'(FIFO_DEPTH - 1));
        cpl_ready <= fifo_count_claimed <= 4'(FIFO_DEPTH);
      end else begin
        reg_ready <= (op_state_next == OP_IDLE) && (fifo_count_claimed <= 4'(FIFO_DEPTH - 2));
        cpl_ready <= fifo_count_claimed < 4'(FIFO_DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_accept)
      respond_slot <= fifo_tail;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(reg_accept && cpl_accept)) else $error("register packet and completion in one cycle");
      assert (fifo_count_next <= 4'(FIFO_DEPTH)) else $error("completion FIFO overflow");
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        entry_clk;
    logic [64:0] entry_q;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write[i]),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (cpl_accept && (fifo_tail == 3'(i)))
        entry_q <= {1'b1, cpl_data};
      else if (respond_slot == 3'(i))
        entry_q <= respond_head;
      else
        entry_q <= respond_tail;
    end

    assign fifo_entry[i] = entry_q;
  end

  // Window completions, two entries beside the merge
  // Bit 1 of a window completion is always one (wcpl_data of bmu_window), so it is not stored.
  logic [1:0][62:0] window_entry;
  logic             window_head;
  logic             window_tail;
  logic [1:0]       window_count;
  logic [1:0]       window_count_pushed;
  logic [1:0]       window_count_next;
  logic             window_push;
  logic             window_pop;

  assign window_push = wcpl_valid && wcpl_ready;
  assign window_count_pushed = window_count + 2'(window_push);
  assign window_count_next = window_pop ? window_count_pushed - 2'd1 : window_count_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_head <= 1'b0;
      window_tail <= 1'b0;
      window_count <= '0;
      wcpl_ready <= 1'b0;
    end else begin
      if (window_push)
        window_tail <= !window_tail;
      if (window_pop)
        window_head <= !window_head;
      window_count <= window_count_next;
      wcpl_ready <= window_pop ? (window_count_pushed < 2'd3) : (window_count_pushed < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (window_push)
      window_entry[window_tail] <= {wcpl_data[63:2], wcpl_data[0]};
  end

  // Merge whole messages into the output register
  logic        out_load;
  logic        fifo_ready;
  logic        window_ready;
  logic        in_message;
  logic        window_turn;
  logic        pick_window;
  logic [64:0] fifo_head_entry;

  assign fifo_head_entry = fifo_entry[fifo_head];
  assign out_load = !m_axis_cpl_tvalid || m_axis_cpl_tready;
  assign fifo_ready = fifo_filled[fifo_head];
  assign window_ready = window_count != 2'd0;
  assign pick_window = !in_message && window_ready && (!fifo_ready || window_turn);
  assign fifo_pop = out_load && fifo_ready && !pick_window;
  assign window_pop = out_load && pick_window;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      m_axis_cpl_tvalid <= 1'b0;
    else if (fifo_pop || window_pop)
      m_axis_cpl_tvalid <= 1'b1;
    else if (m_axis_cpl_tready)
      m_axis_cpl_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      window_turn <= 1'b0;
    end else begin
      if (fifo_pop)
        in_message <= !fifo_head_entry[64];
      if (fifo_pop && fifo_head_entry[64])
        window_turn <= 1'b1;
      else if (window_pop)
        window_turn <= 1'b0;
    end
  end

  // Select the message without the ready, which only enables the load
  always_ff @(posedge clk) begin
    if (out_load && (pick_window || fifo_ready))
      m_axis_cpl_tdata <= pick_window ? {window_entry[window_head][62:1], 1'b1, window_entry[window_head][0]}
                                      : fifo_head_entry[63:0];
  end

  // Reset tlast, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axis_cpl_tlast <= 1'b0;
    else if (out_load && (pick_window || fifo_ready))
      m_axis_cpl_tlast <= pick_window || fifo_head_entry[64];
  end

endmodule
