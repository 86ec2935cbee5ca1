// Frame store

module bmu_frame_store (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mbist_en,
  input  logic                    test_scan_en,
  input  bmu_pkg::bist_req_t      bist_req,
  output logic                    bist_fail,

  input  logic                    wr_valid,
  input  bmu_pkg::cell_t          wr_cell,
  input  logic [1:0]              wr_beat,
  input  logic [255:0]            wr_data,
  output logic                    wr_ready,

  input  logic                    cm_valid,
  input  bmu_pkg::cell_t          cm_cell,
  input  bmu_pkg::queue_t         cm_queue,
  input  logic                    cm_first,
  input  logic                    cm_last,
  input  logic [1:0]              cm_beats,
  output logic                    cm_ready,

  output logic                    enq_valid,
  output bmu_pkg::queue_t         enq_queue,
  output bmu_pkg::cell_t          enq_cell,
  output logic                    enq_first,
  output logic                    enq_last,
  output logic [1:0]              enq_beats,
  input  logic                    enq_ready,
  output logic                    enq_idle,

  input  logic                    rd_valid,
  input  logic [1:0]              rd_link,
  input  bmu_pkg::cell_t          rd_cell,
  input  logic [1:0]              rd_beat,
  input  bmu_pkg::beat_side_t     rd_side,

  output logic                    fs_valid,
  output logic [1:0]              fs_link,
  output logic [255:0]            fs_data,
  output bmu_pkg::beat_side_t     fs_side
);

  import bmu_pkg::*;

  localparam int BANKS = 6;
  localparam int SLOTS = 6;

  typedef struct packed {
    cell_t      id;
    queue_t     target;
    logic       first;
    logic       last;
    logic [1:0] beats;
  } commit_t;

  // Bank and row bit of beat j of a cell of class k
  function automatic logic [3:0] beat_place(input logic [1:0] cell_class, input logic [1:0] beat);
    logic [3:0] place;
    case ({cell_class, beat})
      4'b00_00: place = {3'd0, 1'b0};
      4'b00_01: place = {3'd1, 1'b0};
      4'b00_10: place = {3'd2, 1'b0};
      4'b00_11: place = {3'd3, 1'b0};
      4'b01_00: place = {3'd4, 1'b0};
      4'b01_01: place = {3'd5, 1'b0};
      4'b01_10: place = {3'd0, 1'b1};
      4'b01_11: place = {3'd1, 1'b1};
      4'b10_00: place = {3'd2, 1'b1};
      4'b10_01: place = {3'd3, 1'b1};
      4'b10_10: place = {3'd4, 1'b1};
      4'b10_11: place = {3'd5, 1'b1};
      default:  place = {3'd0, 1'b0};
    endcase
    return place;
  endfunction

  function automatic logic [BANKS-1:0] bank_onehot(input logic [2:0] bank);
    logic [BANKS-1:0] onehot;
    onehot = '0;
    for (int b = 0; b < BANKS; b++)
      onehot[b] = (bank == 3'(b));
    return onehot;
  endfunction

  // MBIST request stage
  bist_req_t        bist_req_q;
  logic [2*BANKS-1:0] collar_fail;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_req_q <= '0;
    else
      bist_req_q <= bist_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= |collar_fail;
  end

  // Decode the read request
  logic [3:0]       read_place;
  logic [BANKS-1:0] read_bank;
  logic [7:0]       read_row;

  assign read_place = beat_place(rd_cell[1:0], rd_beat);
  assign read_bank = rd_valid ? bank_onehot(read_place[3:1]) : '0;
  assign read_row = {rd_cell[8:2], read_place[0]};

  // Write buffer state
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][BANKS-1:0] slot_bank;
  logic [SLOTS-1:0][7:0]       slot_row;
  cell_t [SLOTS-1:0]           slot_cell;
  logic [SLOTS-1:0][255:0]     slot_data;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;

  logic                        push;
  logic [SLOTS-1:0]            push_slot;
  logic [3:0]                  push_place;
  logic [BANKS-1:0]            write_valid;
  logic [BANKS-1:0]            write_held;
  logic [BANKS-1:0]            write_load;
  logic [BANKS-1:0]            write_room;
  logic                        lane0_loaded;
  logic                        lane1_loaded;
  logic [SLOTS-1:0]            slot_loaded;
  logic [SLOTS-1:0]            bank_waits;
  logic [SLOTS-1:0]            eligible;
  logic [SLOTS-1:0]            lane0_pick;
  logic [SLOTS-1:0]            lane1_pick;
  logic                        lane0_keep;
  logic                        lane1_keep;
  logic [SLOTS-1:0]            behind0;
  logic [SLOTS-1:0]            behind1;
  logic [SLOTS-1:0]            beside0_pick;
  logic [SLOTS-1:0]            beside1_pick;
  logic [BANKS-1:0]            beside0_bank;
  logic [BANKS-1:0]            beside1_bank;
  logic [BANKS-1:0]            lane0_bank;
  logic [BANKS-1:0]            lane1_bank;
  logic [SLOTS-1:0]            lane0_slot;
  logic [SLOTS-1:0]            lane1_slot;
  logic [BANKS-1:0]            lane0_target;
  logic [BANKS-1:0]            lane1_target;
  logic [7:0]                  lane0_row;
  logic [7:0]                  lane1_row;
  cell_t                       lane0_cell;
  cell_t                       lane1_cell;
  logic [255:0]                lane0_data;
  logic [255:0]                lane1_data;
  logic [SLOTS-1:0]            slot_valid_next;

  // Oldest and second oldest of a set of slots
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] members);
    logic [SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = members[i];
      for (int j = 0; j < SLOTS; j++)
        if (j != i && members[j] && slot_older[j][i])
          result[i] = 1'b0;
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] second_oldest(input logic [SLOTS-1:0] members);
    logic [SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) begin
      result[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++)
        if (j != i && members[j] && slot_older[j][i])
          result[i] = members[i];
      for (int j = 0; j < SLOTS; j++)
        for (int k = j + 1; k < SLOTS; k++)
          if (j != i && k != i && members[j] && slot_older[j][i] && members[k] && slot_older[k][i])
            result[i] = 1'b0;
    end
    return result;
  endfunction

  assign push = wr_valid && wr_ready;
  assign push_place = beat_place(wr_cell[1:0], wr_beat);

  // Take the lowest free slot
  always_comb begin
    push_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        push_slot = '0;
        push_slot[i] = push;
      end
    end
  end

  // A bank write register keeps its beat while the read takes the bank
  assign write_held = write_valid & read_bank;

  // Each bank takes its beats in age order: a beat waits while an older beat for its bank is buffered and not on
  // a lane. A lane keeps its beat until the bank register loads it, so a beat picked behind one on a lane
  // follows it in the next cycle.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      bank_waits[i] = 1'b0;
      for (int j = 0; j < SLOTS; j++)
        if (j != i && slot_valid[j] && !lane0_slot[j] && !lane1_slot[j] && slot_older[j][i]
            && ((slot_bank[j] & slot_bank[i]) != '0))
          bank_waits[i] = 1'b1;
      eligible[i] = slot_valid[i] && !lane0_slot[i] && !lane1_slot[i] && !bank_waits[i];
      behind0[i] = (slot_bank[i] & lane0_target) != '0;
      behind1[i] = (slot_bank[i] & lane1_target) != '0;
    end
  end

  // Pick for each case of the lanes at once, so that the read request only selects among the picks. Eligible
  // beats lie in different banks, so the second oldest needs no bank test. A free lane beside a lane that keeps
  // its beat takes the oldest beat that is not for the kept beat's bank.
  always_comb begin
    lane0_pick = oldest(eligible);
    lane1_pick = second_oldest(eligible);
    beside0_pick = oldest(eligible & ~behind0);
    beside1_pick = oldest(eligible & ~behind1);
    lane0_bank = '0;
    lane1_bank = '0;
    beside0_bank = '0;
    beside1_bank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (lane0_pick[i])
        lane0_bank = lane0_bank | slot_bank[i];
      if (lane1_pick[i])
        lane1_bank = lane1_bank | slot_bank[i];
      if (beside0_pick[i])
        beside0_bank = beside0_bank | slot_bank[i];
      if (beside1_pick[i])
        beside1_bank = beside1_bank | slot_bank[i];
    end
  end

  // Keep a lane's beat until its bank register loads it
  assign lane0_keep = (lane0_target & ~write_room) != '0;
  assign lane1_keep = (lane1_target & ~write_room) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane0_slot <= '0;
      lane1_slot <= '0;
      lane0_target <= '0;
      lane1_target <= '0;
    end else begin
      case ({lane1_keep, lane0_keep})
        2'b00: begin
          lane0_slot <= lane0_pick;
          lane0_target <= lane0_bank;
          lane1_slot <= lane1_pick;
          lane1_target <= lane1_bank;
        end
        2'b01: begin
          lane1_slot <= beside0_pick;
          lane1_target <= beside0_bank;
        end
        2'b10: begin
          lane0_slot <= beside1_pick;
          lane0_target <= beside1_bank;
        end
        default: ;
      endcase
    end
  end

  // Carry the picked beats on two lanes to the bank registers
  always_comb begin
    lane0_row = '0;
    lane0_cell = '0;
    lane0_data = '0;
    lane1_row = '0;
    lane1_cell = '0;
    lane1_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (lane0_slot[i]) begin
        lane0_row = lane0_row | slot_row[i];
        lane0_cell = lane0_cell | slot_cell[i];
        lane0_data = lane0_data | slot_data[i];
      end
      if (lane1_slot[i]) begin
        lane1_row = lane1_row | slot_row[i];
        lane1_cell = lane1_cell | slot_cell[i];
        lane1_data = lane1_data | slot_data[i];
      end
    end
  end

  // Load a bank register that is empty or writes in this cycle
  assign write_room = ~write_valid | ~read_bank;
  assign write_load = (lane0_target | lane1_target) & write_room;
  assign lane0_loaded = (lane0_target & write_room) != '0;
  assign lane1_loaded = (lane1_target & write_room) != '0;
  assign slot_loaded = (lane0_loaded ? lane0_slot : '0) | (lane1_loaded ? lane1_slot : '0);

  // Free a slot once its beat is in a bank register
  assign slot_valid_next = (slot_valid & ~slot_loaded) | push_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      wr_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      wr_ready <= !(&slot_valid_next);
    end
  end

  // Record the age order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_older <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (push_slot[j])
            slot_older[i][j] <= (i != j) && slot_valid[i];
          else if (push_slot[i])
            slot_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Capture the address part of each beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (push_slot[i]) begin
        slot_bank[i] <= bank_onehot(push_place[3:1]);
        slot_row[i] <= {wr_cell[8:2], push_place[0]};
        slot_cell[i] <= wr_cell;
      end
    end
  end

  // Hold the beat data on a gated clock per slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    bmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_slot[i]),
      .test_enable (test_scan_en),
      .gated_clk   (slot_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge slot_clk)
      data_q <= wr_data;

    assign slot_data[i] = data_q;
  end

  // Drive the banks
  logic                    read_valid_d1;
  logic [BANKS-1:0]        read_bank_d1;
  logic [BANKS-1:0][255:0] bank_rdata;
  logic [BANKS-1:0]        bank_write;
  cell_t [BANKS-1:0]       write_cell;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             write_clk;
    logic [7:0]       write_row;
    cell_t            cell_q;
    logic [255:0]     write_data;
    logic             bank_read;
    logic             bank_ce;
    logic             bank_we;
    logic [7:0]       bank_addr;
    logic [255:0]     bank_rdata_raw;

    // Write register beside the bank, loaded from the lane that carries its beat
    always_ff @(posedge clk) begin
      if (!rst_n)
        write_valid[b] <= 1'b0;
      else
        write_valid[b] <= write_load[b] || write_held[b];
    end

    bmu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load[b]),
      .test_enable (test_scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_row <= lane0_target[b] ? lane0_row : lane1_row;
      cell_q <= lane0_target[b] ? lane0_cell : lane1_cell;
      write_data <= lane0_target[b] ? lane0_data : lane1_data;
    end

    assign write_cell[b] = cell_q;

    // Read first, then the registered write
    assign bank_read = read_bank[b];
    assign bank_ce = bank_read || write_valid[b];
    assign bank_we = !bank_read;
    assign bank_addr = bank_read ? read_row : write_row;
    assign bank_write[b] = bank_ce && bank_we;

    bmu_sram_256x128 u_half_lo (
      .clk           (clk),
      .test_mbist_en (test_mbist_en),
      .ce            (bank_ce),
      .we            (bank_we),
      .addr          (bank_addr),
      .wdata         (write_data[127:0]),
      .rdata         (bank_rdata_raw[127:0]),
      .bist_req      (bist_req_q),
      .bist_fail     (collar_fail[2*b])
    );

    bmu_sram_256x128 u_half_hi (
      .clk           (clk),
      .test_mbist_en (test_mbist_en),
      .ce            (bank_ce),
      .we            (bank_we),
      .addr          (bank_addr),
      .wdata         (write_data[255:128]),
      .rdata         (bank_rdata_raw[255:128]),
      .bist_req      (bist_req_q),
      .bist_fail     (collar_fail[2*b+1])
    );

    assign bank_rdata[b] = bank_rdata_raw;
  end

  // One read or two writes never share a bank
  always_comb begin
    assert ((lane0_target & lane1_target) == '0) else $error("write lanes share a bank");
    assert ((bank_write & read_bank) == '0) else $error("write meets the read bank");
    assert ((write_load & write_valid & read_bank) == '0) else $error("write register loaded while the read holds it");
  end

  // Select the bank that was read
  logic [255:0] read_select;
  logic [255:0] read_q;
  logic         read_clk;

  always_comb begin
    read_select = '0;
    for (int b = 0; b < BANKS; b++)
      if (read_bank_d1[b])
        read_select = read_select | bank_rdata[b];
  end

  // One read register after the bank select holds 256 flops where one per bank would hold 1,536.
  bmu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid_d1),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_q <= read_select;

  // Carry the read tag along the bank pipeline
  logic [1:0]       read_link_d1;
  beat_side_t       read_side_d1;
  logic             read_valid_d2;
  logic [BANKS-1:0] read_bank_d2;
  logic [1:0]       read_link_d2;
  beat_side_t       read_side_d2;
  logic [255:0]     east_data;
  logic             east_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_d1 <= 1'b0;
      read_bank_d1 <= '0;
      read_valid_d2 <= 1'b0;
      read_bank_d2 <= '0;
      fs_valid <= 1'b0;
    end else begin
      read_valid_d1 <= rd_valid;
      read_bank_d1 <= read_bank;
      read_valid_d2 <= read_valid_d1;
      read_bank_d2 <= read_bank_d1;
      fs_valid <= read_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    read_link_d1 <= rd_link;
    read_side_d1 <= rd_side;
    read_link_d2 <= read_link_d1;
    read_side_d2 <= read_side_d1;
    fs_link <= read_link_d2;
    fs_side <= read_side_d2;
  end

  // Pass the read register to the east register
  assign east_data = read_q;

  bmu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (read_valid_d2),
    .test_enable (test_scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk)
    fs_data <= east_data;

  // Commit queue ahead of the enqueue
  commit_t [1:0] pend;
  logic [1:0]    pend_count;
  logic          pend_head;
  logic          pend_tail;
  logic          pend_push;
  logic          pend_pop;
  logic          head_writing;
  commit_t       head;

  assign head = pend[pend_head];

  // A cell waits while any of its beats is on its way in, buffered or in a bank register
  always_comb begin
    head_writing = wr_valid && (wr_cell == head.id);
    for (int i = 0; i < SLOTS; i++)
      if (slot_valid[i] && (slot_cell[i] == head.id))
        head_writing = 1'b1;
    for (int b = 0; b < BANKS; b++)
      if (write_valid[b] && (write_cell[b] == head.id))
        head_writing = 1'b1;
  end

  assign pend_push = cm_valid && cm_ready;
  assign pend_pop = (pend_count != 2'd0) && !head_writing && (!enq_valid || enq_ready);
  assign cm_ready = pend_count != 2'd2;
  assign enq_idle = (pend_count == 2'd0) && !enq_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_count <= '0;
      pend_head <= 1'b0;
      pend_tail <= 1'b0;
    end else begin
      pend_count <= pend_count + 2'(pend_push) - 2'(pend_pop);
      if (pend_push)
        pend_tail <= !pend_tail;
      if (pend_pop)
        pend_head <= !pend_head;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_push) begin
      pend[pend_tail].id <= cm_cell;
      pend[pend_tail].target <= cm_queue;
      pend[pend_tail].first <= cm_first;
      pend[pend_tail].last <= cm_last;
      pend[pend_tail].beats <= cm_beats;
    end
  end

  // Enqueue register to the linker
  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_valid <= 1'b0;
    else if (pend_pop)
      enq_valid <= 1'b1;
    else if (enq_ready)
      enq_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pend_pop) begin
      enq_cell <= head.id;
      enq_queue <= head.target;
      enq_first <= head.first;
      enq_last <= head.last;
      enq_beats <= head.beats;
    end
  end

endmodule
