// March C- memory BIST controller

module bmu_mbist (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mbist_en,
  input  logic               start,
  input  logic [3:0]         group_fail,
  output bmu_pkg::bist_req_t bist_req,
  output logic               busy,
  output logic               done,
  output logic [3:0]         fail
);

  // Cycles from the last request to the fail sample. They cover the unit request stage, the
  // macro read, the collar check, a unit stage on the returned flag and the local sample.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] count;
  logic [2:0] drain_count;
  logic [3:0] fail_sample;

  logic       launch;
  logic       two_ops;
  logic       descending;
  logic       read_one;
  logic       address_done;
  logic       element_done;
  logic       march_end;
  logic       drain_end;
  logic       op_write;
  logic       op_data;
  logic [7:0] op_addr;

  // Decode the March element
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_one = (element == 3'd2) || (element == 3'd4);

  // Form the current operation
  assign op_write = (element == 3'd0) || second_op;
  assign op_data = read_one ^ second_op;
  assign op_addr = descending ? ~count : count;

  // Detect the step boundaries
  assign launch = test_mbist_en && start && (state == STATE_IDLE);
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && (count == 8'hff);
  assign march_end = (state == STATE_MARCH) && element_done && (element == 3'd5);
  assign drain_end = test_mbist_en && (state == STATE_DRAIN) && (drain_count == 3'(DRAIN_CYCLES - 1));

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n || !test_mbist_en)
      state <= STATE_IDLE;
    else if (launch)
      state <= STATE_MARCH;
    else if (march_end)
      state <= STATE_DRAIN;
    else if (drain_end)
      state <= STATE_IDLE;
  end

  // Walk addresses and elements
  always_ff @(posedge clk) begin
    if (!rst_n || (state != STATE_MARCH)) begin
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
    end else begin
      second_op <= !address_done;
      if (address_done)
        count <= count + 8'd1;
      if (element_done)
        element <= element + 3'd1;
    end
  end

  // Count the drain cycles
  always_ff @(posedge clk) begin
    if (!rst_n || (state != STATE_DRAIN))
      drain_count <= '0;
    else
      drain_count <= drain_count + 3'd1;
  end

  // The wrappers have no reset of their own, so the request carries clear whenever no run is
  // active. This also clears the collars before the first operation of a run.
  always_ff @(posedge clk) begin
    if (!rst_n || !test_mbist_en || (state == STATE_IDLE)) begin
      bist_req.ce <= 1'b0;
      bist_req.we <= 1'b0;
      bist_req.addr <= '0;
      bist_req.data <= 1'b0;
      bist_req.clear <= 1'b1;
    end else begin
      bist_req.ce <= state == STATE_MARCH;
      bist_req.we <= op_write;
      bist_req.addr <= op_addr;
      bist_req.data <= op_data;
      bist_req.clear <= 1'b0;
    end
  end

  // Report the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_sample <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      fail_sample <= group_fail;
      if (launch) begin
        done <= 1'b0;
        fail <= '0;
      end else if (drain_end) begin
        done <= 1'b1;
        fail <= fail_sample;
      end
    end
  end

  assign busy = state != STATE_IDLE;

endmodule
