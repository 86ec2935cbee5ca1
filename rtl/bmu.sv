// Multi-link power-save buffer manager

module bmu #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  input  logic [255:0]   s_axis_host_tdata,
  input  logic [31:0]    s_axis_host_tkeep,
  input  logic           s_axis_host_tlast,
  input  logic           s_axis_host_tvalid,
  output logic           s_axis_host_tready,

  output logic [63:0]    m_axis_cpl_tdata,
  output logic           m_axis_cpl_tlast,
  output logic           m_axis_cpl_tvalid,
  input  logic           m_axis_cpl_tready,

  output logic [127:0]   m_axis_tx0_tdata,
  output logic [15:0]    m_axis_tx0_tkeep,
  output logic           m_axis_tx0_tlast,
  output logic           m_axis_tx0_tvalid,
  input  logic           m_axis_tx0_tready,
  output logic [127:0]   m_axis_tx1_tdata,
  output logic [15:0]    m_axis_tx1_tkeep,
  output logic           m_axis_tx1_tlast,
  output logic           m_axis_tx1_tvalid,
  input  logic           m_axis_tx1_tready,
  output logic [127:0]   m_axis_tx2_tdata,
  output logic [15:0]    m_axis_tx2_tkeep,
  output logic           m_axis_tx2_tlast,
  output logic           m_axis_tx2_tvalid,
  input  logic           m_axis_tx2_tready,

  input  logic [95:0]    s_axis_ev0_tdata,
  input  logic           s_axis_ev0_tvalid,
  output logic           s_axis_ev0_tready,
  input  logic [95:0]    s_axis_ev1_tdata,
  input  logic           s_axis_ev1_tvalid,
  output logic           s_axis_ev1_tready,
  input  logic [95:0]    s_axis_ev2_tdata,
  input  logic           s_axis_ev2_tvalid,
  output logic           s_axis_ev2_tready,

  input  logic           test_clk,
  input  logic           test_mode,
  input  logic           test_scan_en,
  input  logic           test_mbist_en,
  input  logic [15:0]    test_scan_in,
  output logic [15:0]    test_scan_out
);

  import bmu_pkg::*;

  // Scan chains are stitched after placement
  assign test_scan_out = '0;

  // Clock and reset
  logic clk;
  logic rst_n;

  bmu_clock_mux u_clock_mux (
    .clk_core  (clk_core),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  bmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  // Two reset stages to each region
  logic [1:0] west_reset_pipe;
  logic [1:0] centre_reset_pipe;
  logic [1:0] east_reset_pipe;
  logic       west_rst_n;
  logic       centre_rst_n;
  logic       east_rst_n;

  always_ff @(posedge clk) begin
    west_reset_pipe <= {west_reset_pipe[0], rst_n};
    centre_reset_pipe <= {centre_reset_pipe[0], rst_n};
    east_reset_pipe <= {east_reset_pipe[0], rst_n};
  end

  assign west_rst_n = west_reset_pipe[1];
  assign centre_rst_n = centre_reset_pipe[1];
  assign east_rst_n = east_reset_pipe[1];

  // Reset the ports' ready and valid registers from the first stage, so that they are low at the edge where
  // the logic behind them enters reset and a transfer at that edge cannot be lost.
  logic west_port_rst_n;
  logic east_port_rst_n;

  assign west_port_rst_n = west_reset_pipe[0] && west_reset_pipe[1];
  assign east_port_rst_n = east_reset_pipe[0] && east_reset_pipe[1];

  // Mode and port opening
  logic mbist_mode;
  logic ports_open;
  logic ports_opening;
  logic links_open;
  logic linker_init_done;
  logic window_init_done;
  logic wake_init_done;

  assign ports_opening = centre_rst_n && (test_mbist_en || (linker_init_done && window_init_done && wake_init_done));

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      mbist_mode <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      mbist_mode <= test_mbist_en;
      ports_open <= ports_opening;
    end
  end

  assign links_open = ports_open && !mbist_mode;

  // MBIST
  bist_req_t  bist_req;
  logic [3:0] group_fail;
  logic       mbist_start;
  logic       mbist_busy;
  logic       mbist_done;
  logic [3:0] mbist_fail;

  bmu_mbist u_mbist (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .test_mbist_en (test_mbist_en),
    .start         (mbist_start),
    .group_fail    (group_fail),
    .bist_req      (bist_req),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail)
  );

  // Ingress to linker, frame store and control
  logic            alloc_valid;
  cell_t           alloc_cell;
  logic [8:0]      free_cells;
  logic            alloc_ready;
  logic            freed_valid;
  logic [4:0]      freed_station;
  logic            wr_valid;
  cell_t           wr_cell;
  logic [1:0]      wr_beat;
  logic [255:0]    wr_data;
  logic            wr_ready;
  logic            cm_valid;
  cell_t           cm_cell;
  queue_t          cm_queue;
  logic            cm_first;
  logic            cm_last;
  logic [1:0]      cm_beats;
  logic            cm_ready;
  logic            enq_idle;
  logic            reg_valid;
  logic            reg_write;
  logic [15:0]     reg_addr;
  logic [63:0]     reg_wdata;
  logic [15:0]     reg_tag;
  logic [8:0]      reg_limit;
  logic            reg_ready;
  logic            cpl_valid;
  logic [63:0]     cpl_data;
  logic            cpl_ready;
  logic            sn_set_valid;
  queue_t          sn_set_queue;
  sn_t             sn_set_value;
  logic            sn_set_done;
  logic            discard_pulse;
  logic [8:0]      free_count;

  // Frame store to linker and egress
  logic            enq_valid;
  queue_t          enq_queue;
  cell_t           enq_cell;
  logic            enq_first;
  logic            enq_last;
  logic [1:0]      enq_beats;
  logic            enq_ready;
  logic            rd_valid;
  logic [1:0]      rd_link;
  cell_t           rd_cell;
  logic [1:0]      rd_beat;
  beat_side_t      rd_side;
  logic            fs_valid;
  logic [1:0]      fs_link;
  logic [255:0]    fs_data;
  beat_side_t      fs_side;

  // Control to tables
  logic            map_valid;
  logic            map_write;
  logic [1:0]      map_link;
  logic [4:0]      map_station;
  logic [7:0]      map_wdata;
  logic            map_done;
  logic [7:0]      map_rdata;
  logic            tab_valid;
  logic            tab_write;
  queue_t          tab_queue;
  sn_t             tab_wdata;
  logic            tab_done;
  logic [31:0]     tab_rdata;
  logic [3:0]      tab_status;
  queue_t          query_queue;
  logic            query_busy;
  logic            window_tab_valid;
  logic            window_tab_write;
  queue_t          window_tab_queue;
  sn_t             window_tab_wdata;
  queue_t          window_query_queue;
  logic            wcpl_valid;
  logic [63:0]     wcpl_data;
  logic            wcpl_ready;
  logic            ba_ignored_pulse;
  logic            ba_outside_pulse;
  logic [2:0]      unknown_pulse;
  logic [3:0]      retry_limit;
  logic [6:0]      burst_limit;

  // Linker, reader, window and steering
  logic            rel_valid;
  queue_t          rel_queue;
  logic [6:0]      rel_mpdus;
  logic            rel_ready;
  logic [255:0]    rel_busy;
  logic [255:0]    new_work;
  logic [2:0]      take_valid;
  logic [2:0][7:0] take_queue;
  logic [2:0]      look_valid;
  logic [2:0][7:0] look_queue;
  logic [2:0]      look_retry;
  logic [2:0]      look_done;
  cell_info_t      look_info;
  logic [2:0]      walk_valid;
  logic [2:0][8:0] walk_cell;
  logic [2:0]      walk_done;
  cell_info_t      walk_info;
  logic [2:0]      deq_valid;
  logic [2:0][7:0] deq_queue;
  logic [2:0][8:0] deq_cell;
  logic [2:0]      deq_continuing;
  logic [2:0]      deq_accept;
  logic [2:0]      deq_done;

  logic [2:0]       start_valid;
  queue_t [2:0]     start_queue;
  logic [2:0]       start_retry;
  logic [2:0][3:0]  start_retry_count;
  logic [2:0]       start_wake;
  logic             bitmap_valid;
  logic [1:0]       bitmap_link;
  logic [63:0]      bitmap;
  sn_t              bitmap_sn;
  logic [6:0]       bitmap_inflight;
  logic [2:0]       stop;
  logic [2:0]       ctx_active;
  logic [2:0]       ctx_draining;
  queue_t [2:0]     ctx_queue;
  logic [2:0]       ctx_retry;
  sn_t [2:0]        ctx_sn;
  logic [2:0]       be_valid;
  logic [2:0]       be_held;
  queue_t [2:0]     be_queue;
  logic [2:0]       be_retry;
  logic [2:0][6:0]  be_sent;
  logic [2:0]       be_accept;
  logic [2:0]       pop;
  logic [2:0][31:0] awake;
  logic [2:0]       link_busy;

  logic [255:0][1:0] owner;
  logic [255:0]      window_full;
  logic [255:0][3:0] retry_count;
  logic [255:0]      tid_busy;
  logic [255:0]      retry_ready;
  logic [255:0]      retry_exhausted;
  logic [2:0]        choose_valid;
  queue_t [2:0]      choose_queue;
  logic [2:0]        choose_retry;
  logic [2:0]        choose_drop;
  logic [2:0]        choose_ready;

  logic [2:0]        wake_valid;
  logic [2:0]        doze_valid;
  logic [2:0][4:0]   event_station;
  logic [2:0]        op_valid;
  logic [2:0]        op_release;
  queue_t [2:0]      op_queue;
  sn_t [2:0]         op_ssn;
  logic [2:0][63:0]  op_bitmap;
  logic [2:0]        op_accept;

  // West: ingress writer and control
  bmu_ingress u_ingress (
    .clk                (clk),
    .rst_n              (west_rst_n),
    .port_rst_n         (west_port_rst_n),
    .test_scan_en       (test_scan_en),
    .ports_open         (ports_opening),
    .mbist_mode         (mbist_mode),
    .s_axis_host_tdata  (s_axis_host_tdata),
    .s_axis_host_tlast  (s_axis_host_tlast),
    .s_axis_host_tvalid (s_axis_host_tvalid),
    .s_axis_host_tready (s_axis_host_tready),
    .alloc_valid        (alloc_valid),
    .alloc_cell         (alloc_cell),
    .free_cells         (free_cells),
    .alloc_ready        (alloc_ready),
    .freed_valid        (freed_valid),
    .freed_station      (freed_station),
    .wr_valid           (wr_valid),
    .wr_cell            (wr_cell),
    .wr_beat            (wr_beat),
    .wr_data            (wr_data),
    .wr_ready           (wr_ready),
    .cm_valid           (cm_valid),
    .cm_cell            (cm_cell),
    .cm_queue           (cm_queue),
    .cm_first           (cm_first),
    .cm_last            (cm_last),
    .cm_beats           (cm_beats),
    .cm_ready           (cm_ready),
    .enq_idle           (enq_idle),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_tag            (reg_tag),
    .reg_limit          (reg_limit),
    .reg_ready          (reg_ready),
    .cpl_valid          (cpl_valid),
    .cpl_data           (cpl_data),
    .cpl_ready          (cpl_ready),
    .sn_set_valid       (sn_set_valid),
    .sn_set_queue       (sn_set_queue),
    .sn_set_value       (sn_set_value),
    .sn_set_done        (sn_set_done),
    .discard_pulse      (discard_pulse),
    .free_count         (free_count)
  );

  bmu_csr u_csr (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .port_rst_n        (west_port_rst_n),
    .test_scan_en      (test_scan_en),
    .mbist_mode        (mbist_mode),
    .init_done         (ports_open),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_tag           (reg_tag),
    .reg_limit         (reg_limit),
    .reg_ready         (reg_ready),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_ready         (cpl_ready),
    .discard_pulse     (discard_pulse),
    .free_count        (free_count),
    .sn_set_valid      (sn_set_valid),
    .sn_set_queue      (sn_set_queue),
    .sn_set_value      (sn_set_value),
    .sn_set_done       (sn_set_done),
    .map_valid         (map_valid),
    .map_write         (map_write),
    .map_link          (map_link),
    .map_station       (map_station),
    .map_wdata         (map_wdata),
    .map_done          (map_done),
    .map_rdata         (map_rdata),
    .tab_valid         (tab_valid),
    .tab_write         (tab_write),
    .tab_queue         (tab_queue),
    .tab_wdata         (tab_wdata),
    .tab_done          (tab_done),
    .tab_rdata         (tab_rdata),
    .tab_status        (tab_status),
    .query_queue       (query_queue),
    .wcpl_valid        (wcpl_valid),
    .wcpl_data         (wcpl_data),
    .wcpl_ready        (wcpl_ready),
    .ba_ignored_pulse  (ba_ignored_pulse),
    .ba_outside_pulse  (ba_outside_pulse),
    .unknown_pulse     (unknown_pulse),
    .retry_limit       (retry_limit),
    .burst_limit       (burst_limit),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .m_axis_cpl_tdata  (m_axis_cpl_tdata),
    .m_axis_cpl_tlast  (m_axis_cpl_tlast),
    .m_axis_cpl_tvalid (m_axis_cpl_tvalid),
    .m_axis_cpl_tready (m_axis_cpl_tready)
  );

  // Centre: frame store
  bmu_frame_store u_frame_store (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .test_mbist_en (test_mbist_en),
    .test_scan_en  (test_scan_en),
    .bist_req      (bist_req),
    .bist_fail     (group_fail[0]),
    .wr_valid      (wr_valid),
    .wr_cell       (wr_cell),
    .wr_beat       (wr_beat),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .cm_valid      (cm_valid),
    .cm_cell       (cm_cell),
    .cm_queue      (cm_queue),
    .cm_first      (cm_first),
    .cm_last       (cm_last),
    .cm_beats      (cm_beats),
    .cm_ready      (cm_ready),
    .enq_valid     (enq_valid),
    .enq_queue     (enq_queue),
    .enq_cell      (enq_cell),
    .enq_first     (enq_first),
    .enq_last      (enq_last),
    .enq_beats     (enq_beats),
    .enq_ready     (enq_ready),
    .enq_idle      (enq_idle),
    .rd_valid      (rd_valid),
    .rd_link       (rd_link),
    .rd_cell       (rd_cell),
    .rd_beat       (rd_beat),
    .rd_side       (rd_side),
    .fs_valid      (fs_valid),
    .fs_link       (fs_link),
    .fs_data       (fs_data),
    .fs_side       (fs_side)
  );

  // Register the window table request and the queue query in the east. The request is dropped with its
  // completion because the control block lowers tab_valid only a cycle after it sees tab_done.
  always_ff @(posedge clk) begin
    if (!east_rst_n)
      window_tab_valid <= 1'b0;
    else
      window_tab_valid <= tab_valid && !tab_done;
  end

  always_ff @(posedge clk) begin
    window_tab_write <= tab_write;
    window_tab_queue <= tab_queue;
    window_tab_wdata <= tab_wdata;
    window_query_queue <= query_queue;
  end

  always_ff @(posedge clk) begin
    if (east_rst_n)
      assert (!(window_tab_valid && $past(tab_done))) else $error("window table request still up after its completion");
  end

  // East: linker, reader, window and steering
  bmu_linker u_linker (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .test_mbist_en  (test_mbist_en),
    .test_scan_en   (test_scan_en),
    .bist_req       (bist_req),
    .bist_fail      (group_fail[1]),
    .init_done      (linker_init_done),
    .alloc_valid    (alloc_valid),
    .alloc_cell     (alloc_cell),
    .alloc_ready    (alloc_ready),
    .free_cells     (free_cells),
    .freed_valid    (freed_valid),
    .freed_station  (freed_station),
    .enq_valid      (enq_valid),
    .enq_queue      (enq_queue),
    .enq_cell       (enq_cell),
    .enq_first      (enq_first),
    .enq_last       (enq_last),
    .enq_beats      (enq_beats),
    .enq_ready      (enq_ready),
    .rel_valid      (rel_valid),
    .rel_queue      (rel_queue),
    .rel_mpdus      (rel_mpdus),
    .rel_ready      (rel_ready),
    .rel_busy       (rel_busy),
    .new_work       (new_work),
    .take_valid     (take_valid),
    .take_queue     (take_queue),
    .look_valid     (look_valid),
    .look_queue     (look_queue),
    .look_retry     (look_retry),
    .look_done      (look_done),
    .look_info      (look_info),
    .walk_valid     (walk_valid),
    .walk_cell      (walk_cell),
    .walk_done      (walk_done),
    .walk_info      (walk_info),
    .deq_valid      (deq_valid),
    .deq_queue      (deq_queue),
    .deq_cell       (deq_cell),
    .deq_continuing (deq_continuing),
    .deq_accept     (deq_accept),
    .deq_done       (deq_done),
    .query_queue    (window_query_queue),
    .query_busy     (query_busy)
  );

  bmu_reader #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_reader (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .test_scan_en   (test_scan_en),
    .start_valid    (start_valid),
    .start_queue    (start_queue),
    .start_retry    (start_retry),
    .start_retry_count (start_retry_count),
    .start_wake     (start_wake),
    .bitmap_valid   (bitmap_valid),
    .bitmap_link    (bitmap_link),
    .bitmap         (bitmap),
    .bitmap_sn      (bitmap_sn),
    .bitmap_inflight (bitmap_inflight),
    .stop           (stop),
    .ctx_active     (ctx_active),
    .ctx_draining   (ctx_draining),
    .ctx_queue      (ctx_queue),
    .ctx_retry      (ctx_retry),
    .ctx_sn         (ctx_sn),
    .be_valid       (be_valid),
    .be_held        (be_held),
    .be_queue       (be_queue),
    .be_retry       (be_retry),
    .be_sent        (be_sent),
    .be_accept      (be_accept),
    .take_valid     (take_valid),
    .take_queue     (take_queue),
    .look_valid     (look_valid),
    .look_queue     (look_queue),
    .look_retry     (look_retry),
    .look_done      (look_done),
    .look_info      (look_info),
    .walk_valid     (walk_valid),
    .walk_cell      (walk_cell),
    .walk_done      (walk_done),
    .walk_info      (walk_info),
    .deq_valid      (deq_valid),
    .deq_queue      (deq_queue),
    .deq_cell       (deq_cell),
    .deq_continuing (deq_continuing),
    .deq_accept     (deq_accept),
    .deq_done       (deq_done),
    .new_work       (new_work),
    .rd_valid       (rd_valid),
    .rd_link        (rd_link),
    .rd_cell        (rd_cell),
    .rd_beat        (rd_beat),
    .rd_side        (rd_side),
    .pop            (pop),
    .awake          (awake),
    .burst_limit    (burst_limit),
    .link_busy      (link_busy)
  );

  bmu_window u_window (
    .clk              (clk),
    .rst_n            (east_rst_n),
    .test_scan_en     (test_scan_en),
    .test_mbist_en    (test_mbist_en),
    .bist_req         (bist_req),
    .bist_fail        (group_fail[2]),
    .init_done        (window_init_done),
    .choose_valid     (choose_valid),
    .choose_queue     (choose_queue),
    .choose_retry     (choose_retry),
    .choose_drop      (choose_drop),
    .choose_ready     (choose_ready),
    .owner            (owner),
    .window_full      (window_full),
    .retry_count      (retry_count),
    .tid_busy         (tid_busy),
    .retry_ready      (retry_ready),
    .retry_exhausted  (retry_exhausted),
    .ctx_active       (ctx_active),
    .ctx_draining     (ctx_draining),
    .ctx_queue        (ctx_queue),
    .ctx_retry        (ctx_retry),
    .ctx_sn           (ctx_sn),
    .be_valid         (be_valid),
    .be_held          (be_held),
    .be_queue         (be_queue),
    .be_retry         (be_retry),
    .be_sent          (be_sent),
    .be_accept        (be_accept),
    .bitmap_valid     (bitmap_valid),
    .bitmap_link      (bitmap_link),
    .bitmap           (bitmap),
    .bitmap_sn        (bitmap_sn),
    .bitmap_inflight  (bitmap_inflight),
    .stop             (stop),
    .op_valid         (op_valid),
    .op_release       (op_release),
    .op_queue         (op_queue),
    .op_ssn           (op_ssn),
    .op_bitmap        (op_bitmap),
    .op_accept        (op_accept),
    .rel_valid        (rel_valid),
    .rel_queue        (rel_queue),
    .rel_mpdus        (rel_mpdus),
    .rel_ready        (rel_ready),
    .tab_valid        (window_tab_valid),
    .tab_write        (window_tab_write),
    .tab_queue        (window_tab_queue),
    .tab_wdata        (window_tab_wdata),
    .query_busy       (query_busy),
    .tab_done         (tab_done),
    .tab_rdata        (tab_rdata),
    .tab_status       (tab_status),
    .wcpl_valid       (wcpl_valid),
    .wcpl_data        (wcpl_data),
    .wcpl_ready       (wcpl_ready),
    .ba_ignored_pulse (ba_ignored_pulse),
    .ba_outside_pulse (ba_outside_pulse),
    .retry_limit      (retry_limit)
  );

  bmu_wake u_wake (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .test_mbist_en   (test_mbist_en),
    .bist_req        (bist_req),
    .bist_fail       (group_fail[3]),
    .init_done       (wake_init_done),
    .wake_valid      (wake_valid),
    .doze_valid      (doze_valid),
    .event_station   (event_station),
    .map_valid       (map_valid),
    .map_write       (map_write),
    .map_link        (map_link),
    .map_station     (map_station),
    .map_wdata       (map_wdata),
    .map_done        (map_done),
    .map_rdata       (map_rdata),
    .owner           (owner),
    .window_full     (window_full),
    .retry_count     (retry_count),
    .tid_busy        (tid_busy),
    .retry_ready     (retry_ready),
    .retry_exhausted (retry_exhausted),
    .new_work        (new_work),
    .rel_busy        (rel_busy),
    .link_busy       (link_busy),
    .choose_valid    (choose_valid),
    .choose_queue    (choose_queue),
    .choose_retry    (choose_retry),
    .choose_drop     (choose_drop),
    .choose_ready    (choose_ready),
    .start_valid     (start_valid),
    .start_queue     (start_queue),
    .start_retry     (start_retry),
    .start_retry_count (start_retry_count),
    .start_wake      (start_wake),
    .awake           (awake)
  );

  // East: one egress and one event receiver per link
  logic [2:0][127:0] tx_tdata;
  logic [2:0][15:0]  tx_tkeep;
  logic [2:0]        tx_tlast;
  logic [2:0]        tx_tvalid;
  logic [2:0]        tx_tready;
  logic [2:0][95:0]  ev_tdata;
  logic [2:0]        ev_tvalid;
  logic [2:0]        ev_tready;

  assign m_axis_tx0_tdata = tx_tdata[0];
  assign m_axis_tx0_tkeep = tx_tkeep[0];
  assign m_axis_tx0_tlast = tx_tlast[0];
  assign m_axis_tx0_tvalid = tx_tvalid[0];
  assign m_axis_tx1_tdata = tx_tdata[1];
  assign m_axis_tx1_tkeep = tx_tkeep[1];
  assign m_axis_tx1_tlast = tx_tlast[1];
  assign m_axis_tx1_tvalid = tx_tvalid[1];
  assign m_axis_tx2_tdata = tx_tdata[2];
  assign m_axis_tx2_tkeep = tx_tkeep[2];
  assign m_axis_tx2_tlast = tx_tlast[2];
  assign m_axis_tx2_tvalid = tx_tvalid[2];
  assign tx_tready = {m_axis_tx2_tready, m_axis_tx1_tready, m_axis_tx0_tready};

  assign ev_tdata = {s_axis_ev2_tdata, s_axis_ev1_tdata, s_axis_ev0_tdata};
  assign ev_tvalid = {s_axis_ev2_tvalid, s_axis_ev1_tvalid, s_axis_ev0_tvalid};
  assign s_axis_ev0_tready = ev_tready[0];
  assign s_axis_ev1_tready = ev_tready[1];
  assign s_axis_ev2_tready = ev_tready[2];

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    bmu_egress #(
      .STAGE_DEPTH (STAGE_DEPTH),
      .LINK        (link)
    ) u_egress (
      .clk              (clk),
      .rst_n            (east_rst_n),
      .port_rst_n       (east_port_rst_n),
      .test_scan_en     (test_scan_en),
      .ports_open       (links_open),
      .fs_valid         (fs_valid),
      .fs_link          (fs_link),
      .fs_data          (fs_data),
      .fs_side          (fs_side),
      .pop              (pop[link]),
      .m_axis_tx_tdata  (tx_tdata[link]),
      .m_axis_tx_tkeep  (tx_tkeep[link]),
      .m_axis_tx_tlast  (tx_tlast[link]),
      .m_axis_tx_tvalid (tx_tvalid[link]),
      .m_axis_tx_tready (tx_tready[link])
    );

    bmu_event_rx u_event_rx (
      .clk              (clk),
      .rst_n            (east_rst_n),
      .port_rst_n       (east_port_rst_n),
      .test_scan_en     (test_scan_en),
      .ports_open       (ports_opening),
      .mbist_mode       (test_mbist_en),
      .s_axis_ev_tdata  (ev_tdata[link]),
      .s_axis_ev_tvalid (ev_tvalid[link]),
      .s_axis_ev_tready (ev_tready[link]),
      .wake_valid       (wake_valid[link]),
      .doze_valid       (doze_valid[link]),
      .event_station    (event_station[link]),
      .op_valid         (op_valid[link]),
      .op_release       (op_release[link]),
      .op_queue         (op_queue[link]),
      .op_ssn           (op_ssn[link]),
      .op_bitmap        (op_bitmap[link]),
      .op_accept        (op_accept[link]),
      .unknown_pulse    (unknown_pulse[link])
    );
  end

endmodule
