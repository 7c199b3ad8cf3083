// Downstream binding path: reverse-map read, pipe READ in header order, check and results in order.
module ds_rob
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter int DEPTH = 4,   // READs issued and not yet taken by the header path
  parameter int OPS   = 8    // lookups between acceptance and result
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         enable,
  input  logic [3:0]   in_service,

  // LOOKUPS FROM THE HEADER PATH
  input  logic         ds_lk_valid,
  output logic         ds_lk_ready,
  input  logic [2:0]   ds_lk_addr,
  input  logic [9:0]   ds_lk_slot,
  input  logic [7:0]   ds_lk_proto,

  // REVERSE MAP
  output logic         map_request,
  output logic [12:0]  map_location,
  output logic         map_urgent,      // the input FIFO is full
  input  logic         map_grant,
  input  pointer_t     map_pointer,

  // READ ISSUE
  output logic         read_valid,
  output logic [1:0]   read_pipe,
  output logic [1:0]   read_way,
  output logic [7:0]   read_index,
  input  logic         read_grant,

  // READ ANSWERS
  output logic [20:0]  expected_now,    // the binding that the next answer must hold
  input  logic [3:0]   expect_read,
  input  logic [3:0]   read_match,      // a cycle after the answer: it held the expected binding
  input  response_t [3:0] rsp,

  // RESULTS TO THE HEADER PATH
  output logic         ds_res_valid,
  input  logic         ds_res_ready,
  output logic         ds_res_ok,
  output logic [127:0] ds_res_tunnel,
  output logic [31:0]  ds_res_inner,
  output logic [15:0]  ds_res_port,

  // PROGRESS FOR THE MOVE SEQUENCER
  output logic [2:0]   unresolved_now,
  output logic [3:0]   reads_now,
  output logic         resolve,
  output logic         resolve_read,
  output logic         answer,
  input  logic [12:0]  move_location,   // port whose map entry a move writes in this cycle
  output logic         move_seen,       // a lookup in flight may hold its old pointer
  output logic         idle
);

  localparam int RW = $clog2(DEPTH);
  localparam int OW = $clog2(OPS);

  function automatic logic [RW-1:0] next_slot(logic [RW-1:0] slot);
    return slot == RW'(DEPTH - 1) ? '0 : slot + RW'(1);
  endfunction

  logic [OW:0] op_count;
  logic        result_taken;
  logic        accept;

  // INPUT FIFO
  logic [20:0] in_data [2];
  logic        in_read;
  logic        in_write;
  logic [1:0]  in_count;
  logic        launch;

  assign ds_lk_ready = enable && in_count != 2'd2 && op_count != (OW+1)'(OPS);
  assign accept      = ds_lk_valid && ds_lk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_count <= '0;
      in_read  <= 1'b0;
      in_write <= 1'b0;
      in_count <= 2'd0;
    end else begin
      op_count <= op_count + (OW+1)'(accept) - (OW+1)'(result_taken);
      if (accept) begin
        in_write <= !in_write;
      end
      if (launch) begin
        in_read <= !in_read;
      end
      in_count <= in_count + 2'(accept) - 2'(launch);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_in
    logic        gated_clk;
    logic [20:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && in_write == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {ds_lk_addr, ds_lk_slot, ds_lk_proto};
    end

    assign in_data[i] = value;
  end

  // MAP READ
  // A read is launched only when the check stage has room for it, because the macro output
  // lasts one cycle.
  logic        d1_valid;
  logic [20:0] d1_data;
  logic [33:0] d2_data [2];
  logic        d2_read;
  logic        d2_write;
  logic [1:0]  d2_count;
  logic [1:0]  d2_count_next;

  assign map_request  = in_count != 2'd0 && {1'b0, d2_count} + 3'(d1_valid) < 3'd2;
  assign map_location = in_data[in_read][20:8];
  assign map_urgent   = in_count == 2'd2;
  assign launch       = map_request && map_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= launch;
    end
  end

  logic d1_clk;

  clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_data <= in_data[in_read];
  end

  // CHECK STAGE
  // The pointer of the head entry is also kept in a register of its own, loaded with the entry
  // that is at the head after each edge, so that the READ offer starts from flops.
  logic        read_bound;
  logic [RW:0] issued;      // READs issued and not yet taken by the header path
  logic [RW:0] in_flight;   // READs issued and not yet answered
  pointer_t    d2_pointer;
  logic        d2_present;
  logic        d2_read_next;

  assign read_bound    = d2_present && d2_pointer.valid && in_service[d2_pointer.pipe];
  assign read_valid    = read_bound && issued != (RW+1)'(DEPTH);
  assign read_pipe     = d2_pointer.pipe;
  assign read_way      = d2_pointer.way;
  assign read_index    = d2_pointer.index;
  assign resolve       = d2_present && (!read_bound || read_grant);
  assign resolve_read  = resolve && read_bound;
  assign d2_count_next = d2_count + 2'(d1_valid) - 2'(resolve);
  assign d2_read_next  = d2_read ^ resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_read    <= 1'b0;
      d2_write   <= 1'b0;
      d2_count   <= 2'd0;
      d2_present <= 1'b0;
    end else begin
      if (d1_valid) begin
        d2_write <= !d2_write;
      end
      d2_read    <= d2_read_next;
      d2_count   <= d2_count_next;
      d2_present <= d2_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid && d2_write == d2_read_next) begin
      d2_pointer <= map_pointer;
    end else begin
      d2_pointer <= d2_data[d2_read_next][33:21];
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_d2
    logic        gated_clk;
    logic [33:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (d1_valid && d2_write == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {map_pointer, d1_data};
    end

    assign d2_data[i] = value;
  end

  assign unresolved_now = 3'(d1_valid) + {1'b0, d2_count};

  // ORDER FIFO (1 = READ, 0 = no binding)
  logic [OPS-1:0] order;
  logic [OW-1:0]  order_read;
  logic [OW-1:0]  order_write;
  logic [OW:0]    order_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (resolve) begin
        order_write <= order_write + OW'(1);
      end
      if (result_taken) begin
        order_read <= order_read + OW'(1);
      end
      order_count <= order_count + (OW+1)'(resolve) - (OW+1)'(result_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      order[order_write] <= read_bound;
    end
  end

  // READ RING
  // An entry takes the expected address, port slot and protocol when its READ is issued, the
  // binding when the answer arrives, and the check result a cycle later. READs are accepted in
  // order, so the answers arrive in order, at most one a cycle, in slots known from the
  // acceptance.
  logic [20:0]   expected [DEPTH];
  logic [175:0]  data [DEPTH];
  logic [DEPTH-1:0] data_ok;
  logic [RW-1:0] issue_pointer;
  logic [RW-1:0] answer_pointer;
  logic [RW-1:0] checked_pointer;
  logic          checked;        // the answer of the last cycle is being checked
  logic [RW-1:0] result_pointer;
  logic [RW:0]   answered;
  logic [RW:0]   reads_next;
  logic          data_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer  <= '0;
      answer_pointer <= '0;
      result_pointer <= '0;
      issued         <= '0;
      in_flight      <= '0;
      answered       <= '0;
      checked        <= 1'b0;
    end else begin
      checked <= answer;
      if (read_grant) begin
        issue_pointer <= next_slot(issue_pointer);
      end
      if (answer) begin
        answer_pointer <= next_slot(answer_pointer);
      end
      if (data_pop) begin
        result_pointer <= next_slot(result_pointer);
      end
      issued    <= issued + (RW+1)'(read_grant) - (RW+1)'(data_pop);
      in_flight <= reads_next;
      answered  <= answered + (RW+1)'(checked) - (RW+1)'(data_pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_expected
    logic        gated_clk;
    logic [20:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_grant && issue_pointer == RW'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= d2_data[d2_read][20:0];
    end

    assign expected[i] = value;
  end

  assign answer     = expect_read != 4'd0;
  assign reads_next = in_flight + (RW+1)'(read_grant) - (RW+1)'(answer);
  assign reads_now  = 4'(in_flight);

  // ANSWERS
  // Each request register checks the answer of its pipe against the expected binding beside the
  // pipe pins and registers the result, so that the check never crosses the spine. A result is
  // taken only once its check is in.
  logic [183:0] merged_key;

  always_comb begin
    merged_key = '0;
    for (int p = 0; p < 4; p++) begin
      merged_key = merged_key | ({184{expect_read[p]}} & rsp[p].key);
    end
  end

  assign expected_now = expected[answer_pointer];

  always_ff @(posedge clk) begin
    if (answer) begin
      checked_pointer <= answer_pointer;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (checked && checked_pointer == RW'(i)) begin
        data_ok[i] <= read_match != 4'd0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_data
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (answer && answer_pointer == RW'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [175:0] value;

    always_ff @(posedge gated_clk) begin
      value <= merged_key[183:8];
    end

    assign data[i] = value;
  end

  // RESULTS
  logic         head_read;
  logic [175:0] head_data;

  assign head_read     = order[order_read];
  assign head_data     = data[result_pointer];
  assign ds_res_valid  = order_count != '0 && (!head_read || answered != '0);
  assign ds_res_ok     = head_read && data_ok[result_pointer];
  assign ds_res_tunnel = head_data[175:48];
  assign ds_res_inner  = head_data[47:16];
  assign ds_res_port   = head_data[15:0];
  assign result_taken  = ds_res_valid && ds_res_ready;
  assign data_pop      = result_taken && head_read;

  // LOOKUPS OF A MOVING PORT
  // A lookup that read the map before the write is still in d1 or the check stage, or its READ
  // is in the ring. Places that hold no lookup keep old locations and are compared as well,
  // which at worst makes the move wait for the lookups in flight as before.
  always_comb begin
    move_seen = d1_valid && d1_data[20:8] == move_location;
    for (int i = 0; i < 2; i++) begin
      move_seen = move_seen || d2_data[i][20:8] == move_location;
    end
    for (int i = 0; i < DEPTH; i++) begin
      move_seen = move_seen || expected[i][20:8] == move_location;
    end
  end

  assign idle = in_count == 2'd0 && !d1_valid && d2_count == 2'd0 && in_flight == '0 && !checked;

endmodule
