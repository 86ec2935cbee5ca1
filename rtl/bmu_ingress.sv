// Ingress writer

module bmu_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_scan_en,
  input  logic                ports_open,
  input  logic                mbist_mode,

  input  logic [255:0]        s_axis_host_tdata,
  input  logic                s_axis_host_tlast,
  input  logic                s_axis_host_tvalid,
  output logic                s_axis_host_tready,

  input  logic                alloc_valid,
  input  bmu_pkg::cell_t      alloc_cell,
  input  logic [8:0]          free_cells,
  output logic                alloc_ready,
  input  logic                freed_valid,
  input  logic [4:0]          freed_station,

  output logic                wr_valid,
  output bmu_pkg::cell_t      wr_cell,
  output logic [1:0]          wr_beat,
  output logic [255:0]        wr_data,
  input  logic                wr_ready,

  output logic                cm_valid,
  output bmu_pkg::cell_t      cm_cell,
  output bmu_pkg::queue_t     cm_queue,
  output logic                cm_first,
  output logic                cm_last,
  output logic [1:0]          cm_beats,
  input  logic                cm_ready,
  input  logic                enq_idle,

  output logic                reg_valid,
  output logic                reg_write,
  output logic [15:0]         reg_addr,
  output logic [63:0]         reg_wdata,
  output logic [15:0]         reg_tag,
  output logic [8:0]          reg_limit,
  input  logic                reg_ready,

  output logic                cpl_valid,
  output logic [63:0]         cpl_data,
  input  logic                cpl_ready,

  input  logic                sn_set_valid,
  input  bmu_pkg::queue_t     sn_set_queue,
  input  bmu_pkg::sn_t        sn_set_value,
  input  logic                sn_set_done,

  output logic                discard_pulse,
  output logic [8:0]          free_count
);

  import bmu_pkg::*;

  localparam int INPUT_DEPTH = 2;
  localparam int RING_DEPTH = 64;
  localparam int MPDU_DEPTH = 8;
  localparam int PREFETCH = 2;
  localparam logic [8:0] LIMIT_RESET = 9'd384;

  // Discard reasons
  localparam logic [3:0] REASON_CELLS = 4'd1;
  localparam logic [3:0] REASON_LIMIT = 4'd2;
  localparam logic [3:0] REASON_SN = 4'd3;
  localparam logic [3:0] REASON_FRAMING = 4'd4;
  localparam logic [3:0] REASON_MBIST = 4'd5;

  // Read flop tables through an AND-OR of two one-hot predecodes, about half the cells of a mux tree
  function automatic sn_t read_sn(input sn_t [255:0] rows, input logic [15:0] upper, input logic [15:0] lower);
    sn_t group;
    sn_t value;
    value = '0;
    for (int g = 0; g < 16; g++) begin
      group = '0;
      for (int i = 0; i < 16; i++)
        group = group | ({12{lower[i]}} & rows[16 * g + i]);
      value = value | ({12{upper[g]}} & group);
    end
    return value;
  endfunction

  function automatic logic [8:0] read_station(input logic [31:0][8:0] rows, input logic [31:0] select);
    logic [8:0] value;
    value = '0;
    for (int i = 0; i < 32; i++)
      value = value | ({9{select[i]}} & rows[i]);
    return value;
  endfunction

  function automatic logic [11:0] read_ring(input logic [63:0][11:0] rows, input logic [5:0] index);
    logic [7:0]  upper;
    logic [7:0]  lower;
    logic [11:0] group;
    logic [11:0] value;
    upper = 8'b1 << index[5:3];
    lower = 8'b1 << index[2:0];
    value = '0;
    for (int g = 0; g < 8; g++) begin
      group = '0;
      for (int i = 0; i < 8; i++)
        group = group | ({12{lower[i]}} & rows[8 * g + i]);
      value = value | ({12{upper[g]}} & group);
    end
    return value;
  endfunction

  // Input FIFO
  logic [INPUT_DEPTH-1:0][255:0] in_data;
  logic [INPUT_DEPTH-1:0]        in_last;
  logic                          in_head;
  logic                          in_tail;
  logic [1:0]                    in_count;
  logic [1:0]                    in_count_next;
  logic                          in_push;
  logic                          in_pop;
  logic [255:0]                  head_data;
  logic                          head_last;

  assign in_push = s_axis_host_tvalid && s_axis_host_tready;
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);
  assign head_data = in_data[in_head];
  assign head_last = in_last[in_head];

  // Form tready from the count after this cycle's pop, so two entries carry one beat a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head <= '0;
      in_tail <= '0;
      in_count <= '0;
    end else begin
      if (in_push)
        in_tail <= !in_tail;
      if (in_pop)
        in_head <= !in_head;
      in_count <= in_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      s_axis_host_tready <= 1'b0;
    else
      s_axis_host_tready <= ports_open && (in_count_next != 2'(INPUT_DEPTH));
  end

  for (genvar i = 0; i < INPUT_DEPTH; i++) begin : g_input
    logic         entry_clk;
    logic [255:0] entry_data;
    logic         entry_last;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_push && (in_tail == 1'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= s_axis_host_tdata;
      entry_last <= s_axis_host_tlast;
    end

    assign in_data[i] = entry_data;
    assign in_last[i] = entry_last;
  end

  // Decode stage state
  logic         s2_valid;
  logic [255:0] s2_data;
  logic         s2_last;
  logic         s2_load;
  logic         s2_go;
  logic         s2_sn_ok;
  logic [8:0]   s2_count;
  logic [8:0]   s2_limit;
  logic [7:0]   s2_payload;
  logic [5:0]   s2_cells;

  assign s2_load = !s2_valid || s2_go;
  assign in_pop = s2_load && (in_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (s2_load)
      s2_valid <= in_count != 2'd0;
  end

  logic s2_clk;

  bmu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (in_pop),
    .test_enable (test_scan_en),
    .gated_clk   (s2_clk)
  );

  logic [31:0] s2_station_select;

  always_ff @(posedge s2_clk) begin
    s2_data <= head_data;
    s2_last <= head_last;
  end

  // Decode the beat in the decision stage
  logic [3:0] s2_type;
  logic       s2_mpdu;
  logic       s2_register;
  logic [4:0] s2_station;
  logic [11:0] s2_length;
  logic [15:0] s2_address;
  logic       s2_address_aligned;
  logic       s2_limit_write;
  logic       s2_window_write;
  logic       limit_write_now;

  assign s2_type = s2_data[3:0];
  assign s2_mpdu = s2_type == 4'd1;
  assign s2_register = (s2_type == 4'd2) || (s2_type == 4'd3);
  assign s2_station = s2_data[12:8];
  assign s2_length = s2_data[43:32];
  assign s2_address = s2_data[31:16];
  assign s2_address_aligned = s2_address[2:0] == 3'd0;
  assign s2_limit_write = (s2_type == 4'd2) && s2_address_aligned && (s2_address[15:8] == 8'h04);
  assign s2_window_write = (s2_type == 4'd2) && s2_address_aligned && (s2_address[15:11] == 5'b00010);

  // Tables held beside admission
  sn_t  [255:0] expected_sn;
  logic [31:0][8:0] station_count;
  logic [31:0][8:0] station_limit;

  // Lookup keys of the FIFO head, held in flops. The next head is the entry after a pop, or the
  // beat being pushed when that entry is empty. The keys keep the in_head mux and the decoders
  // out of the table reads.
  typedef struct packed {
    queue_t      target;
    sn_t         sn;
    logic [4:0]  station;
    logic [15:0] upper;
    logic [15:0] lower;
    logic [31:0] station_select;
  } lookup_key_t;

  function automatic lookup_key_t key_of(input logic [255:0] beat);
    lookup_key_t key;
    logic        register_packet;
    register_packet = (beat[3:0] == 4'd2) || (beat[3:0] == 4'd3);
    key.target = {beat[12:8], beat[15:13]};
    key.sn = beat[27:16];
    key.station = register_packet ? beat[23:19] : beat[12:8];
    key.upper = 16'b1 << key.target[7:4];
    key.lower = 16'b1 << key.target[3:0];
    key.station_select = 32'b1 << key.station;
    return key;
  endfunction

  lookup_key_t head_key;
  lookup_key_t stay_key;
  lookup_key_t next_key;
  logic        push_at_head;

  assign push_at_head = in_push && (in_tail == in_head);
  assign stay_key = key_of(push_at_head ? s_axis_host_tdata : in_data[in_head]);
  assign next_key = key_of((in_push && !push_at_head) ? s_axis_host_tdata : in_data[!in_head]);

  always_ff @(posedge clk)
    head_key <= in_pop ? next_key : stay_key;

  always_ff @(posedge s2_clk)
    s2_station_select <= 32'b1 << head_key.target[7:3];

  // Look up the tables for the beat entering the decision stage
  queue_t       lookup_queue;
  logic [4:0]   lookup_station;
  sn_t          lookup_sn;
  sn_t          lookup_sn_less;
  sn_t          lookup_expected;
  logic [11:0]  lookup_length;
  logic [7:0]   lookup_payload;
  logic [8:0]   lookup_count;
  logic [8:0]   lookup_limit;

  assign lookup_queue = head_key.target;
  assign lookup_sn = head_key.sn;
  assign lookup_sn_less = head_key.sn - 12'd1;
  assign lookup_station = head_key.station;
  assign lookup_length = head_data[43:32];
  assign lookup_expected = read_sn(expected_sn, head_key.upper, head_key.lower);
  assign lookup_count = read_station(station_count, head_key.station_select);
  assign lookup_limit = read_station(station_limit, head_key.station_select);
  assign lookup_payload = 8'((13'(lookup_length) + 13'd31) >> 5);

  // Active MPDU state
  logic        active;
  logic        dropping;
  queue_t      mpdu_queue;
  sn_t         mpdu_sn;
  logic [15:0] mpdu_tag;
  logic [5:0]  mpdu_cells;
  logic [7:0]  remaining_beats;
  logic [5:0]  remaining_cells;
  logic [1:0]  beat_in_cell;
  cell_t       current_cell;
  logic        commit_now;
  logic        abort_now;
  logic        admit_now;

  // The beat leaving the decision stage may change the tables in the capture cycle. These
  // terms assume that it leaves, which holds whenever the capture is enabled.
  logic commit_candidate;
  logic abort_candidate;
  logic limit_candidate;
  logic sn_bump;
  logic sn_forward;
  logic limit_forward;
  logic count_forward;
  logic [8:0] count_sum;

  assign commit_candidate = s2_valid && active && !dropping && (remaining_beats == 8'd1) && s2_last;
  assign abort_candidate = s2_valid && active && !dropping && ((remaining_beats == 8'd1) != s2_last);
  assign limit_candidate = s2_valid && !active && !dropping && s2_last && (s2_data[3:0] == 4'd2)
                           && (s2_data[18:16] == 3'd0) && (s2_data[31:24] == 8'h04);
  assign sn_bump = commit_candidate && (mpdu_queue == lookup_queue);
  assign sn_forward = sn_set_valid && (sn_set_queue == lookup_queue);
  assign limit_forward = limit_candidate && (s2_data[23:19] == lookup_station);
  assign count_forward = abort_candidate && (mpdu_queue[7:3] == lookup_station);

  // Capture the lookups, and keep those of a waiting header current
  always_ff @(posedge clk) begin
    if (s2_load) begin
      if (sn_forward)
        s2_sn_ok <= sn_set_value == lookup_sn;
      else if (sn_bump)
        s2_sn_ok <= lookup_expected == lookup_sn_less;
      else
        s2_sn_ok <= lookup_expected == lookup_sn;
      s2_count <= count_forward ? count_sum : lookup_count;
      s2_limit <= limit_forward ? s2_data[72:64] : lookup_limit;
      s2_payload <= lookup_payload;
      s2_cells <= 6'((9'(lookup_payload) + 9'd4) >> 2);
    end else begin
      if (sn_set_valid && (sn_set_queue == {s2_data[12:8], s2_data[15:13]}))
        s2_sn_ok <= sn_set_value == s2_data[27:16];
      if (freed_valid && (freed_station == s2_data[12:8]) && (s2_count != 9'd0))
        s2_count <= s2_count - 9'd1;
    end
  end

  // Cell ring: committed, in use by the active MPDU, spare
  logic [RING_DEPTH-1:0][2:0]  ring_meta;
  logic [RING_DEPTH-1:0][11:0] ring_entry;
  logic [6:0]                  fill_pointer;
  logic [6:0]                  use_pointer;
  logic [6:0]                  commit_pointer;
  logic [6:0]                  enqueue_pointer;
  logic [6:0]                  spare;
  logic [6:0]                  ring_used;
  logic                        cell_ready;
  logic [11:0]                 spare_entry;
  cell_t                       spare_cell;
  logic                        take_cell;
  logic [2:0]                  take_meta;
  logic                        alloc_pop;

  assign spare = fill_pointer - use_pointer;
  assign ring_used = fill_pointer - enqueue_pointer;
  assign cell_ready = fill_pointer != use_pointer;
  assign spare_entry = read_ring(ring_entry, use_pointer[5:0]);
  assign spare_cell = spare_entry[8:0];
  assign alloc_pop = alloc_valid && alloc_ready;

  // Committed MPDU queues
  queue_t [MPDU_DEPTH-1:0] mpdu_fifo;
  logic [2:0]              mpdu_head;
  logic [2:0]              mpdu_tail;
  logic [3:0]              mpdu_count;
  logic                    mpdu_room;

  assign mpdu_room = mpdu_count != 4'(MPDU_DEPTH);

  // Window start writes in flight at the control block
  logic table_wait;
  logic table_block;
  logic drained;

  assign table_block = table_wait;

  // The linker's busy query does not see cells still in its enqueue FIFO, so a window start
  // write also waits out a quiet spell after the frame store has passed on its last cell.
  logic [4:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= '0;
    else if ((enqueue_pointer != commit_pointer) || cm_valid || !enq_idle)
      quiet_count <= '0;
    else if (!drained)
      quiet_count <= quiet_count + 5'd1;
  end

  assign drained = quiet_count == 5'd31;

  // Output availability
  logic wr_free;
  logic side_free;

  assign wr_free = !wr_valid || wr_ready;
  assign side_free = (!cpl_valid || cpl_ready) && (!reg_valid || reg_ready);

  // Admission on the header alone
  logic [9:0] avail;
  logic       fits_cells;
  logic       fits_limit;
  logic [3:0] reason;
  logic       header_bad;

  assign fits_cells = {4'd0, s2_cells} <= avail;
  assign fits_limit = (10'(s2_count) + 10'(s2_cells)) <= 10'(s2_limit);

  always_comb begin
    reason = '0;
    if (mbist_mode)
      reason = REASON_MBIST;
    else if (s2_last || (s2_length == 12'd0))
      reason = REASON_FRAMING;
    else if (!s2_sn_ok)
      reason = REASON_SN;
    else if (!fits_cells)
      reason = REASON_CELLS;
    else if (!fits_limit)
      reason = REASON_LIMIT;
  end

  assign header_bad = reason != 4'd0;

  // Decide what the beat in the decision stage does this cycle
  logic payload_final;
  logic write_beat;
  logic load_cpl;
  logic load_reg;
  logic [63:0] cpl_next;
  logic discard_next;

  assign payload_final = remaining_beats == 8'd1;

  always_comb begin
    s2_go = 1'b0;
    write_beat = 1'b0;
    admit_now = 1'b0;
    commit_now = 1'b0;
    abort_now = 1'b0;
    load_cpl = 1'b0;
    load_reg = 1'b0;
    discard_next = 1'b0;
    cpl_next = '0;
    if (s2_valid) begin
      if (dropping) begin
        s2_go = 1'b1;
      end else if (active) begin
        if (payload_final == s2_last) begin
          write_beat = 1'b1;
          s2_go = wr_free && (cell_ready || (beat_in_cell != 2'd0)) && (mpdu_room || !s2_last);
          commit_now = s2_go && s2_last;
        end else begin
          s2_go = side_free;
          abort_now = s2_go;
          load_cpl = s2_go;
          discard_next = 1'b1;
          cpl_next = {mpdu_tag, 20'd0, mpdu_sn, mpdu_queue[2:0], mpdu_queue[7:3], REASON_FRAMING, 4'd1};
        end
      end else if (s2_mpdu) begin
        cpl_next = {s2_data[63:48], 20'd0, s2_data[27:8], reason, 4'd1};
        if (!table_block) begin
          if (header_bad) begin
            s2_go = side_free;
            load_cpl = s2_go;
            discard_next = 1'b1;
          end else begin
            write_beat = 1'b1;
            s2_go = wr_free && cell_ready;
            admit_now = s2_go;
          end
        end
      end else if (s2_register && s2_last) begin
        s2_go = side_free && !table_block && (drained || !s2_window_write);
        load_reg = s2_go;
      end else begin
        cpl_next = {52'd0, s2_type, 4'd0, 4'd6};
        s2_go = side_free;
        load_cpl = s2_go;
      end
    end
  end

  // Drop the rest of a discarded packet at one beat a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      dropping <= 1'b0;
    else if (s2_go && !dropping && !active && !admit_now && !s2_last)
      dropping <= 1'b1;
    else if (s2_go && abort_now && !s2_last)
      dropping <= 1'b1;
    else if (s2_go && s2_last)
      dropping <= 1'b0;
  end

  // Cells of the beat being written
  logic [7:0] beats_left;
  logic       new_cell;

  assign beats_left = active ? remaining_beats : (s2_payload + 8'd1);
  assign new_cell = write_beat && (!active || (beat_in_cell == 2'd0));
  assign take_cell = s2_go && new_cell;
  assign take_meta = (beats_left <= 8'd4) ? {1'b1, 2'(beats_left - 8'd1)} : {1'b0, 2'd3};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining_beats <= '0;
      remaining_cells <= '0;
      beat_in_cell <= '0;
    end else if (admit_now) begin
      active <= 1'b1;
      remaining_beats <= s2_payload;
      remaining_cells <= s2_cells - 6'd1;
      beat_in_cell <= 2'd1;
    end else if (abort_now || commit_now) begin
      active <= 1'b0;
      remaining_beats <= '0;
      remaining_cells <= '0;
      beat_in_cell <= '0;
    end else if (s2_go && write_beat) begin
      remaining_beats <= remaining_beats - 8'd1;
      beat_in_cell <= beat_in_cell + 2'd1;
      if (take_cell)
        remaining_cells <= remaining_cells - 6'd1;
    end
  end

  logic [31:0] mpdu_station_select;

  always_ff @(posedge clk) begin
    if (admit_now) begin
      mpdu_station_select <= s2_station_select;
      mpdu_queue <= {s2_data[12:8], s2_data[15:13]};
      mpdu_sn <= s2_data[27:16];
      mpdu_tag <= s2_data[63:48];
      mpdu_cells <= s2_cells;
    end
    if (take_cell)
      current_cell <= spare_cell;
  end

  // Write stream register
  logic wr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else if (s2_go && write_beat)
      wr_valid <= 1'b1;
    else if (wr_ready)
      wr_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s2_go && write_beat) begin
      wr_cell <= new_cell ? spare_cell : current_cell;
      wr_beat <= active ? beat_in_cell : 2'd0;
    end
  end

  bmu_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (s2_go && write_beat),
    .test_enable (test_scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk)
    wr_data <= s2_data;

  // Completion and register registers to the control block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      reg_valid <= 1'b0;
      discard_pulse <= 1'b0;
    end else begin
      if (load_cpl)
        cpl_valid <= 1'b1;
      else if (cpl_ready)
        cpl_valid <= 1'b0;
      if (load_reg)
        reg_valid <= 1'b1;
      else if (reg_ready)
        reg_valid <= 1'b0;
      discard_pulse <= load_cpl && discard_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_cpl)
      cpl_data <= cpl_next;
    if (load_reg) begin
      reg_write <= s2_type == 4'd2;
      reg_addr <= s2_address;
      reg_wdata <= s2_data[127:64];
      reg_tag <= s2_data[63:48];
      reg_limit <= s2_limit;
    end
  end

  // Track window start writes until the control block has applied them
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_wait <= 1'b0;
    else if (load_reg && s2_window_write)
      table_wait <= 1'b1;
    else if (sn_set_done)
      table_wait <= 1'b0;
  end

  // Expected SN per TID, one write port and a clock gate per row. Reset opens every gate and loads
  // zero through the shared write data, so no bit needs a reset gate of its own. The gates use a
  // registered copy of the reset, which the gated rows sample like any other flop output.
  logic   table_reset;
  logic   sn_write;
  queue_t sn_write_queue;
  sn_t    sn_write_value;
  logic [15:0] sn_upper;
  logic [15:0] sn_lower;

  always_ff @(posedge clk)
    table_reset <= !rst_n;

  always_comb begin
    sn_write = sn_set_valid || commit_now;
    sn_write_queue = sn_set_valid ? sn_set_queue : mpdu_queue;
    if (table_reset)
      sn_write_value = '0;
    else if (sn_set_valid)
      sn_write_value = sn_set_value;
    else
      sn_write_value = mpdu_sn + 12'd1;
    sn_upper = (sn_write ? (16'b1 << sn_write_queue[7:4]) : 16'b0) | {16{table_reset}};
    sn_lower = (16'b1 << sn_write_queue[3:0]) | {16{table_reset}};
  end

  for (genvar q = 0; q < 256; q++) begin : g_expected
    logic row_clk;
    sn_t  row;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (sn_upper[q / 16] && sn_lower[q % 16]),
      .test_enable (test_scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row <= sn_write_value;

    assign expected_sn[q] = row;
  end

  // Station cell limits, written as the register packet leaves for the control block, with the
  // reset value loaded through the same gates and write data
  logic [8:0] limit_value;

  assign limit_write_now = load_reg && s2_limit_write;
  assign limit_value = table_reset ? LIMIT_RESET : s2_data[72:64];

  for (genvar i = 0; i < 32; i++) begin : g_limit
    logic       limit_clk;
    logic [8:0] limit;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (table_reset || (limit_write_now && (s2_address[7:3] == 5'(i)))),
      .test_enable (test_scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk)
      limit <= limit_value;

    assign station_limit[i] = limit;
  end

  // Station cell counts: admissions, aborts and reset on one port, frees on the other. An
  // admission only happens without an active MPDU and an abort only with one.
  logic        count_write;
  logic [4:0]  count_station;
  logic [31:0] count_select;
  logic [8:0]  count_value;
  logic [8:0]  freed_sum;
  logic        freed_at_count;

  assign count_write = admit_now || abort_now;
  assign count_station = active ? mpdu_queue[7:3] : s2_station;
  assign count_select = active ? mpdu_station_select : s2_station_select;
  assign freed_at_count = freed_valid && (freed_station == count_station);
  assign count_sum = read_station(station_count, count_select) + (active ? -9'(mpdu_cells) : 9'(s2_cells))
                     - 9'(freed_at_count);
  assign count_value = rst_n ? count_sum : '0;
  assign freed_sum = read_station(station_count, 32'b1 << freed_station) - 9'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (!rst_n || (count_write && count_select[s]))
        station_count[s] <= count_value;
      else if (freed_valid && (freed_station == 5'(s)))
        station_count[s] <= freed_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && s2_valid)
      assert (s2_station_select == (32'b1 << s2_station)) else $error("station select of the decision stage out of step");
    if (rst_n && active)
      assert (mpdu_station_select == (32'b1 << mpdu_queue[7:3])) else $error("station select of the active MPDU out of step");
    if (rst_n && freed_valid)
      assert (station_count[freed_station] != 9'd0) else $error("cell freed for station %0d with none counted", freed_station);
  end

  // Take cells from the free list ahead of need. The request uses this cycle's state without the
  // decision stage, so it can trail by a cycle, which the prefetch covers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_ready <= 1'b0;
    else
      alloc_ready <= ports_open && !mbist_mode
                     && ((spare + 7'(alloc_pop)) < (7'(remaining_cells) + 7'(PREFETCH)))
                     && ((ring_used + 7'(alloc_pop)) < 7'(RING_DEPTH - 1));
  end

  // Ring pointers
  logic cm_load;

  assign cm_load = (enqueue_pointer != commit_pointer) && (!cm_valid || cm_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      use_pointer <= '0;
      commit_pointer <= '0;
      enqueue_pointer <= '0;
    end else begin
      if (alloc_pop)
        fill_pointer <= fill_pointer + 7'd1;
      if (abort_now)
        use_pointer <= commit_pointer;
      else if (take_cell)
        use_pointer <= use_pointer + 7'd1;
      if (commit_now)
        commit_pointer <= use_pointer + 7'(take_cell);
      if (cm_load)
        enqueue_pointer <= enqueue_pointer + 7'd1;
    end
  end

  // Ring cells, a clock gate per entry
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    logic  entry_clk;
    cell_t entry;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_pop && (fill_pointer[5:0] == 6'(i))),
      .test_enable (test_scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= alloc_cell;

    assign ring_entry[i] = {ring_meta[i], entry};
  end

  always_ff @(posedge clk) begin
    if (take_cell)
      ring_meta[use_pointer[5:0]] <= take_meta;
  end

  // Record the queue of each committed MPDU
  logic mpdu_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mpdu_head <= '0;
      mpdu_tail <= '0;
      mpdu_count <= '0;
    end else begin
      if (commit_now)
        mpdu_tail <= mpdu_tail + 3'd1;
      if (mpdu_pop)
        mpdu_head <= mpdu_head + 3'd1;
      mpdu_count <= mpdu_count + 4'(commit_now) - 4'(mpdu_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now)
      mpdu_fifo[mpdu_tail] <= mpdu_queue;
  end

  // Commit stream to the frame store
  logic [11:0] enqueue_entry;
  logic [2:0] enqueue_meta;
  logic       next_first;

  assign enqueue_entry = read_ring(ring_entry, enqueue_pointer[5:0]);
  assign enqueue_meta = enqueue_entry[11:9];
  assign mpdu_pop = cm_load && enqueue_meta[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
      next_first <= 1'b1;
    end else begin
      if (cm_load)
        cm_valid <= 1'b1;
      else if (cm_ready)
        cm_valid <= 1'b0;
      if (cm_load)
        next_first <= enqueue_meta[2];
    end
  end

  always_ff @(posedge clk) begin
    if (cm_load) begin
      cm_cell <= enqueue_entry[8:0];
      cm_queue <= mpdu_fifo[mpdu_head];
      cm_first <= next_first;
      cm_last <= enqueue_meta[2];
      cm_beats <= enqueue_meta[1:0];
    end
  end

  // Cells open to new MPDUs. An abort hands the MPDU's cells back to the spares at this edge, and
  // the header behind it is judged in the next cycle, so count them as open already. The spares are
  // the difference of two ring pointers, taken in the pointers' seven bits before it is widened.
  always_ff @(posedge clk) begin
    if (!rst_n)
      avail <= '0;
    else if (abort_now)
      avail <= 10'(free_cells) + 10'(7'(fill_pointer - commit_pointer));
    else
      avail <= 10'(free_cells) + 10'(spare) - 10'(remaining_cells);
  end

  assign free_count = avail[8:0];

endmodule
