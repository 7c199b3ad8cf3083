// Request registers next to one pipe, its response register and the record of requests in flight.
module req_queue
  import pipe_pkg::*;
  import nat_pkg::*;
#(
  parameter logic [1:0] PIPE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         lost,            // the pipe is clamped or in reset, so it takes and answers nothing

  // OFFERS FROM THE ISSUE POINT
  input  logic         offer,
  input  logic         offer_read,      // the offer is the READ below, not the bus word
  input  command_t     command,
  input  logic [183:0] key,
  input  logic [1:0]   read_way,
  input  logic [7:0]   read_index,
  input  logic         pace,            // pipe in service: pace its sweep
  input  logic         throttle,        // an age-out report waits in the top
  output logic         vacant,          // an offer is taken at this edge
  output logic         empty,
  output logic         open,            // a READ may be offered

  // READ ORDER
  input  logic [1:0]   last_read_pipe,
  input  logic         last_read_open,  // the READ issued last is not yet accepted
  input  logic [3:0]   read_cleared,    // pipe p accepted the last READ of its queue at this edge
  output logic         clear_read,

  // PIPE
  output logic         req_valid,
  input  logic         req_ready,
  output request_t     req_data,
  input  logic         rsp_valid,
  input  response_t    rsp_data,

  // RESPONSES
  input  logic [20:0]  expected,        // address, slot and protocol that the READ answer must hold
  output logic         expect_read,     // the response in this cycle answers a READ
  output logic         read_match,      // the READ answered in the last cycle held the expected binding
  output logic         reply_valid,
  output reply_t       reply,
  output logic         busy
);

  logic [2:0]   idle_history;   // no request accepted 1 to 3 cycles ago
  logic         report;
  logic         report_seen;
  logic         throttle_seen;
  logic         hold;
  logic         ready;
  logic         accept;
  logic         dequeue;
  logic         taken;
  command_t     incoming;

  // HEAD AND SPARE
  // The head drives the pipe. The spare takes an offer while the head is still presenting, so
  // that vacant, empty and open are flops, and req_ready of the pipe steers only the registers
  // here. Every offer is also written into the spare, where it counts only if the head stays
  // full. Head and spare are two slots and a pointer. A word is written only into the slot that
  // is not the head, and the head moves over to it when it empties, so that the pipe's late
  // req_ready reaches the pointer and the flags but no word register.
  logic         head_valid;
  logic         head_read;      // the head holds a READ
  command_t     head_word;
  logic [183:0] head_key;
  logic         head_free;      // the head empties at this edge
  logic         head_load;
  logic         spare_valid;
  logic         spare_read;
  command_t     spare_word;
  logic         head_slot;
  command_t     slot_word [2];
  logic [183:0] slot_key [2];
  logic         holds_read;     // a READ is in the head or the spare
  logic         waiting;        // the first READ waits for the READ issued before it
  logic         accept_read;
  logic [1:0]   previous;
  logic         blocked;

  // SWEEP PACING
  // The top keeps two age-out reports per pipe, and the pipe cannot be held back on reports. So
  // after every cycle in which the pipe accepts nothing, and so may start a sweep visit, the
  // next three cycles carry a request, a no-op if nothing else. A report held in the top then
  // holds the no-ops on until the top has taken it. An idle pipe so sweeps one entry every four
  // cycles. The report of a visit comes in the fourth cycle after it, which is free, so a second
  // visit can start there before the first report stops the sweep. That is the second report.
  assign report = rsp_valid && rsp_data.kind == KIND_AGE_OUT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_history  <= 3'b111;
      report_seen   <= 1'b0;
      throttle_seen <= 1'b0;
    end else begin
      idle_history  <= {idle_history[1:0], !accept};
      report_seen   <= report;
      throttle_seen <= throttle;
    end
  end

  assign hold = pace && (throttle_seen || report_seen || idle_history != 3'd0);

  // PRESENTATION
  // A READ waits until the READ issued before it is accepted, so that READs reach the pipes in
  // order and their answers come back in order. While it waits in the head, a no-op goes out in
  // its place when the sweep is held. A queue holds at most two READs, the second only behind a
  // first in the head that was issued last and waits for nothing, so the second needs no wait flag
  // of its own and the READ before a waiting one is always the last of its queue.
  //
  // A lost pipe takes every request at once, and the record of requests in flight answers it. So
  // nothing waits for a pipe without power, and READs still leave in order.
  assign ready       = req_ready || lost;
  assign blocked     = head_read && waiting;
  assign req_valid   = head_valid && (!blocked || hold);
  assign req_data    = {blocked ? OP_NOOP : head_word.op, head_word.insert, head_word.refresh,
                        head_word.displaced, blocked ? TAG_NOOP : head_word.tag, head_word.way,
                        head_word.index, head_word.pub_addr, 6'd0, head_word.slot, head_key};
  assign accept      = req_valid && ready;
  assign dequeue     = accept && !blocked;
  assign accept_read = dequeue && head_read;
  assign clear_read  = accept_read && !(spare_valid && spare_read);

  // LOADING
  // A filler no-op is loaded only into an emptying head, when nothing else comes and the next
  // cycle must carry a request. The pipe's req_ready comes late, so it enters last. An empty
  // head takes a filler whenever pacing is on, and a dequeued head only while a request is
  // still due.
  logic presenting;     // the head offers its own word to the pipe
  logic refill;         // a word for a head that is dequeued at this edge
  logic fill_empty;     // a word for an empty head

  assign vacant     = !spare_valid;
  assign empty      = !head_valid;
  assign open       = !holds_read || (head_read && !waiting && !spare_valid && last_read_open
                                        && last_read_pipe == PIPE);
  assign taken      = offer && vacant;
  assign presenting = head_valid && !blocked;
  assign refill     = spare_valid || taken || (pace && (throttle || idle_history[1:0] != 2'd0));
  assign fill_empty = spare_valid || taken || pace;
  assign head_free  = !head_valid || dequeue;
  assign head_load  = (!head_valid && fill_empty) || (presenting && ready && refill);

  always_comb begin
    incoming = command;
    if (offer_read) begin
      incoming.op    = OP_READ;
      incoming.tag   = TAG_DS;
      incoming.way   = read_way;
      incoming.index = read_index;
    end else if (!taken) begin
      incoming.op  = OP_NOOP;
      incoming.tag = TAG_NOOP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_read   <= 1'b0;
      spare_valid <= 1'b0;
      holds_read  <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      head_valid  <= !head_free || head_load;
      spare_valid <= !head_free && (spare_valid || taken);
      if (head_load) begin
        head_read <= spare_valid ? spare_read : taken && offer_read;
      end else if (head_free) begin
        head_read <= 1'b0;
      end
      if (taken && offer_read) begin
        holds_read <= 1'b1;
      end else if (clear_read) begin
        holds_read <= 1'b0;
      end
      if (taken && offer_read && !holds_read) begin
        waiting <= last_read_open && !read_cleared[last_read_pipe];
      end else if (read_cleared[previous]) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken && offer_read && !holds_read) begin
      previous <= last_read_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      spare_read <= offer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= 1'b0;
    end else if (head_load) begin
      head_slot <= !head_slot;
    end
  end

  // The spare slot loads whenever it is vacant, so the late offer from the issue point reaches
  // its data pins only, never a gate enable.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         word_clk;
    logic         key_clk;
    command_t     word;
    logic [183:0] key_value;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (vacant && head_slot != 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (vacant && head_slot != 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= incoming;
    end

    always_ff @(posedge key_clk) begin
      key_value <= key;
    end

    assign slot_word[i] = word;
    assign slot_key[i]  = key_value;
  end

  assign head_word  = slot_word[head_slot];
  assign head_key   = slot_key[head_slot];
  assign spare_word = slot_word[!head_slot];

  // REQUESTS IN FLIGHT
  // The pipe answers every request exactly four edges after it accepts it, so the kind of each
  // response slot is known ahead. A request that meets a lost pipe in any cycle up to its answer
  // is answered here in its own slot, as a miss, an empty READ or an ACK without a hit, because
  // the pipe reset drops it. Answers then keep their order. No-ops are left out of the busy flag.
  logic [3:0] flight;
  logic [3:0] flight_read;
  logic [3:0] flight_lost;
  logic [5:0] flight_tag [4];
  logic       head_real;
  logic       spare_real;
  logic       stand_in;     // the answer of this slot is made here

  assign head_real  = head_word.op != OP_NOOP;
  assign spare_real = spare_word.op != OP_NOOP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight      <= 4'd0;
      flight_read <= 4'd0;
      flight_lost <= 4'd0;
    end else begin
      flight      <= {flight[2:0], dequeue && head_real};
      flight_read <= {flight_read[2:0], accept_read};
      flight_lost <= {flight_lost[2:0] | {3{lost}}, lost};
    end
  end

  always_ff @(posedge clk) begin
    flight_tag[0] <= head_word.tag;
    for (int i = 1; i < 4; i++) begin
      flight_tag[i] <= flight_tag[i-1];
    end
  end

  assign stand_in    = flight[3] && (flight_lost[3] || lost);
  assign expect_read = flight_read[3];
  assign busy        = (head_valid && head_real) || (spare_valid && spare_real) || flight != 4'd0;

  // READ CHECK
  // Made here beside the pipe pins and registered, so that the check never crosses the spine.
  always_ff @(posedge clk) begin
    read_match <= expect_read && !stand_in && rsp_data.valid && rsp_data.pub_addr == expected[20:18]
                  && rsp_data.pub_port == {6'd0, expected[17:8]} && rsp_data.key[7:0] == expected[7:0];
  end

  // RESPONSE REGISTER
  logic   reply_clk;
  reply_t answer;

  always_comb begin
    answer = {rsp_data.kind, rsp_data.tag, rsp_data.hit, rsp_data.inserted, rsp_data.way, rsp_data.index,
              rsp_data.valid, rsp_data.displaced, rsp_data.pub_addr, rsp_data.pub_port[9:0]};
    if (stand_in) begin
      answer      = '0;
      answer.tag  = flight_tag[3];
      answer.kind = expect_read ? KIND_READ
                  : move_out_tag(flight_tag[3]) || flight_tag[3] == TAG_FLUSH ? KIND_ACK : KIND_RESULT;
    end
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (rsp_valid || stand_in),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge clk) begin
    reply_valid <= rst_n && (rsp_valid || stand_in);
  end

  always_ff @(posedge reply_clk) begin
    reply <= answer;
  end

endmodule
