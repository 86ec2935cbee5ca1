// Completion port view for the output-register proof

module cpl_view (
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

  logic [63:0] tdata_raw;

  bmu_csr u_csr (
    .*,
    .m_axis_cpl_tdata (tdata_raw)
  );

  // Compare the data only in cycles with tvalid high
  assign m_axis_cpl_tdata = m_axis_cpl_tvalid ? tdata_raw : 64'd0;

endmodule

// The kit's clock gate as the AND of clock and enables. Each gated register's enable is then a signal of its
// own in both designs, so the proof covers the gating too.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  assign GCLK = CLK & (ENA | SE);

endmodule
