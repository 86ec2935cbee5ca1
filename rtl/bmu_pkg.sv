// bmu shared types

package bmu_pkg;

  // MBIST request to the SRAM collars
  typedef struct packed {
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       clear;
  } bist_req_t;

  // Links
  localparam int LINKS = 3;

  // Cells, queues and sequence numbers
  typedef logic [8:0]  cell_t;
  typedef logic [7:0]  queue_t;
  typedef logic [11:0] sn_t;

  // Next-pointer entry, beats counts valid beats less one
  typedef struct packed {
    cell_t      id;
    logic       last;
    logic [1:0] beats;
  } cell_info_t;

  // Beat tag on the read path, first marks the header beat
  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] retry;
  } beat_side_t;

endpackage
