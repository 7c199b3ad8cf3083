`timescale 1ns/1ps
// Self-checking top-level testbench of acamar_nat.
module acamar_nat_tb;
  import acamar_nat_ref_pkg::*;

  // PORTS

  logic         clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         pipe_pwr_good = 1'b1;
  logic         us_in_valid = 1'b0;
  logic         us_in_ready;
  logic [511:0] us_in_data = '0;
  logic         ds_in_valid = 1'b0;
  logic         ds_in_ready;
  logic [511:0] ds_in_data = '0;
  logic         thru_in_valid = 1'b0;
  logic [511:0] thru_in_data = '0;
  logic         us_out_valid;
  logic         us_out_ready = 1'b0;
  logic [223:0] us_out_data;
  logic         ds_out_valid;
  logic         ds_out_ready = 1'b0;
  logic [537:0] ds_out_data;
  logic         frag_valid;
  logic         frag_ready = 1'b0;
  logic [63:0]  frag_data;
  logic         thru_out_valid;
  logic [511:0] thru_out_data;
  logic         punt_valid;
  logic         punt_ready = 1'b0;
  logic [127:0] punt_data;
  logic         punt_last;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [40:0]  scan_in = '0;
  logic [40:0]  scan_out;

  acamar_nat dut (
    .clk            (clk),
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .ref_rst_n      (ref_rst_n),
    .pipe_pwr_good  (pipe_pwr_good),
    .us_in_valid    (us_in_valid),
    .us_in_ready    (us_in_ready),
    .us_in_data     (us_in_data),
    .ds_in_valid    (ds_in_valid),
    .ds_in_ready    (ds_in_ready),
    .ds_in_data     (ds_in_data),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .us_out_valid   (us_out_valid),
    .us_out_ready   (us_out_ready),
    .us_out_data    (us_out_data),
    .ds_out_valid   (ds_out_valid),
    .ds_out_ready   (ds_out_ready),
    .ds_out_data    (ds_out_data),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (frag_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_data      (punt_data),
    .punt_last      (punt_last),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS

  real period_ns = 0.943;
  string test = "workload";
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ref_clk is 40 ns with an odd start, so its edges walk across the clk cycle
  initial begin
    #13.37;
    forever #20.0 ref_clk = ~ref_clk;
  end

  // BENCH STATE

  localparam int DEAD = 0;
  localparam int LIVE = 1;
  localparam int IDLE = 2;
  localparam int NEW  = 3;
  localparam int MAX_FLOWS = 6144;
  localparam int CLEAR_LIMIT = 300;
  localparam int KIND_HEADER = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_FLEX = 2;

  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;

  // register model, in upstream order
  int           mode;
  bit           clamp;
  logic [127:0] aftr;
  logic [47:0]  pub [8];
  logic [23:0]  tunnel_reg;
  logic [31:0]  age_reg;
  longint       flush_cycle = -100000;
  longint       pg_change_cycle = -100000;
  longint       count_us, count_ds, count_punt, count_ins;

  // flows
  logic [183:0] flow_key [MAX_FLOWS];
  int           flow_state [MAX_FLOWS];
  int           flow_port [MAX_FLOWS];      // offset from the port base, as the pipe keeps it
  int           flow_addr [MAX_FLOWS];
  int           flow_pipe [MAX_FLOWS];
  bit           flow_displaced [MAX_FLOWS];
  longint       flow_learned [MAX_FLOWS];
  int           flows = 0;
  int           port_owner [8][1024];
  int           slot_use [1024];
  int           addr_bound [8];
  bit           half_rule = 1'b0;
  int           live_list [$];
  int           known_list [$];
  int           live_set [$];

  // sources
  typedef struct {
    logic [511:0] word;
    int           flow;
    int           kind;
    logic [63:0]  mask;
    int           epoch_low;
    int           epoch_high;
    int           serial;
  } us_item_t;
  us_item_t     us_source [$];
  logic [511:0] ds_source [$];
  int           us_idle_pct = 0;
  int           ds_idle_pct = 0;
  int           ready_pct = 100;
  bit           ds_hold_out = 1'b0;   // ds_out_ready held low
  int           thru_valid_pct = 100;
  logic [15:0]  next_id = 16'h0100;
  int           next_serial = 0;

  // expectations
  typedef struct {
    logic [511:0] word;
    int           flow;
    bit           fresh;          // the lookup inserts a new binding
    logic [31:0]  pub_address;
    logic [15:0]  base;
  } us_expect_t;
  typedef struct {
    logic [511:0] word;
    logic [5:0]   reason;
  } punt_expect_t;
  typedef struct {
    logic [15:0] id;
    logic [15:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    logic [5:0]  reason;
    int          epoch_low;
    int          epoch_high;
    int          serial;
  } reply_expect_t;
  us_expect_t    us_expect [$];
  punt_expect_t  us_punt_expect [$];
  punt_expect_t  ds_punt_expect [$];
  logic [537:0]  ds_expect [$];
  logic [63:0]   frag_expect [$];
  reply_expect_t reply_expect [$];
  logic [63:0]   reply_data [int];
  logic [5:0]    reply_reason [int];
  logic [19:0]   identification;
  bit            flex_pending = 1'b0;
  us_expect_t    flex_item;
  int            flex_result;
  bit            sequence_locked;
  logic [23:0]   sequence_next;

  // upstream headers whose rebuilt checksum and L4 delta are checked on their own
  bit            sums_checked [logic [15:0]];

  // downstream headers that may meet an expired entry: translated or punted with reason 10
  bit            ds_either_id [logic [15:0]];
  logic [537:0]  ds_either_word [logic [15:0]];
  logic [511:0]  ds_either_input [logic [15:0]];

  // moves the test holds open, during which mode steps are refused
  int            moves_open = 0;

  // Inserts and moves of DRAIN and FILL, by row. Their requests can reach a pipe out of header
  // order, so on the last free way of a row the bench's outcome may be exchanged with another one.
  typedef struct {
    logic [511:0] word;
    int           flow;
    bit           move;
    int           pipe;
    int           row;
    int           from_pipe;      // old home of a move
    bit           wins;           // inserted, or moved
    bit           open;           // insert with no outcome seen
    bit           free_spent;     // the move's late MOVE_OUT has explained a punt
    longint       accepted;
  } claim_t;
  claim_t        claims [$];
  us_expect_t    us_race_out [logic [15:0]];
  longint        race_turns = 0;
  bit            us_race_punt [logic [15:0]];

  // monitors
  int           punt_beat = 0;
  logic [127:0] punt_descriptor;
  logic [511:0] punt_word;
  longint       us_out_count = 0;
  bit           timing_words = 1'b0;
  longint       us_times [$];
  longint       ds_times [$];
  longint       ds_out_count = 0;
  longint       frag_count = 0;
  longint       punt_count = 0;
  longint       last_progress = 0;
  int           reset_edges = 0;
  realtime      rst_fall_time = -1.0;   // set by each task that drops rst_n
  bit           in_clear = 1'b0;
  longint       release_cycle = 0;
  int           reset_serial = 0;
  bit           thru_checking = 1'b0;
  logic [512:0] thru_history [2];
  bit           thru_history_valid [2];

  // paced sources and the held-rate window
  bit           paced = 1'b0;           // each source offers one word every two cycles
  longint       us_offered = 0;
  longint       ds_offered = 0;
  longint       us_taken = 0;
  longint       ds_taken = 0;
  bit           tracking = 1'b0;
  bit           window_open = 1'b0;
  longint       us_accepted_at [logic [15:0]];
  longint       us_accept_times [$];
  longint       ds_accept_times [$];
  longint       us_leave_times [$];
  int           us_latencies [$];

  // stability of outputs
  bit           held_us, held_ds, held_frag, held_punt;
  logic [223:0] held_us_data;
  logic [537:0] held_ds_data;
  logic [63:0]  held_frag_data;
  logic [128:0] held_punt_data;
  int           held_serial;

  // outcomes matched by packet id: every upstream header accepted while the watch is on must leave
  // once, on us_out or the punt stream, within OUTCOME_LIMIT cycles
  localparam int OUTCOME_LIMIT = 2000;
  bit           outcome_watch = 1'b0;
  longint       outcome_open [logic [15:0]];
  bit           outcome_late_id [logic [15:0]];
  int           outcome_late = 0;

  // upstream headers of flows homed in pipe either_home or above, which a lost VDD_PIPE may leave
  // translated under any free port or punted with any reason
  int           either_home = 4;
  int           us_either_flow [logic [15:0]];
  logic [511:0] us_either_word [logic [15:0]];

  // configuration replies whose reason and data the test checks itself
  bit           reply_free [int];
  longint       cfg_accepted [int];   // acceptance cycle of each configuration word

  // FAILURES

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM HELPERS

  function automatic logic [31:0] random32();
    return $urandom;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int chance(input int percent);
    return int'($urandom_range(99, 0) < percent);
  endfunction

  // BENCH MODEL RESET

  function automatic void model_reset();
    mode = HALF;
    clamp = 1'b1;
    aftr = '0;
    for (int a = 0; a < 8; a++) pub[a] = '0;
    tunnel_reg = 24'h4005DC;
    age_reg = 32'h78BEBC20;
    count_us = 0;
    count_ds = 0;
    count_punt = 0;
    count_ins = 0;
    identification = '0;
    sequence_locked = 1'b0;
    sequence_next = '0;
    for (int f = 0; f < flows; f++) begin
      if (flow_state[f] != DEAD) kill_flow(f);
    end
    us_expect.delete();
    us_punt_expect.delete();
    ds_punt_expect.delete();
    ds_expect.delete();
    frag_expect.delete();
    reply_expect.delete();
    flex_pending = 1'b0;
    ds_either_id.delete();
    ds_either_word.delete();
    ds_either_input.delete();
    outcome_open.delete();
    outcome_late_id.delete();
    either_home = 4;
    us_either_flow.delete();
    us_either_word.delete();
    moves_open = 0;
    claims.delete();
    us_race_out.delete();
    us_race_punt.delete();
    punt_beat = 0;
    live_list.delete();
    known_list.delete();
  endfunction

  // FLOWS

  function automatic int slot_of(input logic [183:0] key);
    logic [15:0] h;
    h = fold16(key);
    return int'(h[9:0]);
  endfunction

  function automatic bit slot_free(input logic [183:0] key);
    int slot;
    slot = slot_of(key);
    if (half_rule) return slot_use[slot] + slot_use[slot ^ 2] < 2;
    return slot_use[slot] < 2;
  endfunction

  function automatic logic [127:0] tunnel_for(input int address_index);
    logic [127:0] tunnel;
    logic [2:0] now;
    tunnel = random128();
    if (address_index >= 0) begin
      now = 3'(pub_index(tunnel));
      tunnel[2:0] = tunnel[2:0] ^ now ^ 3'(address_index);
    end
    return tunnel;
  endfunction

  // port that moves the key hash into a chosen slot (hash bits 9:0)
  function automatic logic [15:0] port_for_slot(input logic [127:0] tunnel, input logic [31:0] inner,
                                                 input logic [15:0] port, input logic [7:0] proto,
                                                 input int slot);
    logic [15:0] h;
    logic [9:0] diff;
    h = fold16(make_key(tunnel, inner, port, proto));
    diff = h[9:0] ^ 10'(slot);
    return port ^ {diff[7:0], 6'd0, diff[9:8]};
  endfunction

  function automatic int add_flow(input logic [183:0] key);
    int f;
    f = flows;
    if (flows >= MAX_FLOWS) begin
      fail("bench: flow table full");
      return 0;
    end
    flows++;
    flow_key[f] = key;
    flow_state[f] = NEW;
    flow_port[f] = -1;
    flow_addr[f] = pub_index(key[183:56]);
    flow_pipe[f] = -1;
    flow_displaced[f] = 1'b0;
    flow_learned[f] = 0;
    slot_use[slot_of(key)]++;
    live_list.push_back(f);
    return f;
  endfunction

  // a new flow with a free slot; address_index -1 for any of 0 to 6
  function automatic int new_flow(input int address_index, input int proto);
    logic [183:0] key;
    logic [7:0] protocol;
    int index;
    for (int attempt = 0; attempt < 200; attempt++) begin
      index = address_index >= 0 ? address_index : int'($urandom_range(6, 0));
      protocol = proto >= 0 ? 8'(proto) : (chance(50) ? TCP : UDP);
      key = make_key(tunnel_for(index), {8'd10, 24'(random32())}, 16'(random32()), protocol);
      if (slot_free(key)) return add_flow(key);
    end
    fail("bench: no free slot for a new flow");
    return add_flow(key);
  endfunction

  function automatic logic [15:0] public_port(input int f);
    return pub[flow_addr[f]][15:0] + 16'(flow_port[f]);
  endfunction

  function automatic int clone_flow(input int f);
    return add_flow(flow_key[f]);
  endfunction

  function automatic void kill_flow(input int f);
    if (flow_state[f] == DEAD) return;
    slot_use[slot_of(flow_key[f])]--;
    if (flow_state[f] == LIVE || flow_state[f] == IDLE) addr_bound[flow_addr[f]]--;
    if (flow_port[f] >= 0 && port_owner[flow_addr[f]][flow_port[f]] == f) port_owner[flow_addr[f]][flow_port[f]] = -1;
    flow_state[f] = DEAD;
  endfunction

  function automatic int pipe_valid(input int pipe);
    int n;
    n = 0;
    for (int f = 0; f < flows; f++) if ((flow_state[f] == LIVE || flow_state[f] == IDLE) && flow_pipe[f] == pipe) n++;
    return n;
  endfunction

  function automatic int pipe_displaced(input int pipe);
    int n;
    n = 0;
    for (int f = 0; f < flows; f++)
      if ((flow_state[f] == LIVE || flow_state[f] == IDLE) && flow_pipe[f] == pipe && flow_displaced[f]) n++;
    return n;
  endfunction

  localparam int WAYS = 4;

  function automatic int row_fill(input int pipe, input int row);
    int n;
    n = 0;
    for (int f = 0; f < flows; f++)
      if ((flow_state[f] == LIVE || flow_state[f] == IDLE) && flow_pipe[f] == pipe && key_row(flow_key[f]) == row) n++;
    return n;
  endfunction

  // pipe that takes a new binding of the key in the current mode
  function automatic int insert_pipe(input logic [183:0] key);
    int home;
    home = home_pipe(key);
    if (mode == HALF) return home & 1;
    if (mode == DRAIN && home >= 2) return home - 2;
    return home;
  endfunction

  // where a key lives after a translated lookup in the current mode
  function automatic void place_flow(input int f, input bit is_new);
    int home;
    home = home_pipe(flow_key[f]);
    // a move into a full row is given up, and the binding stays in its old home
    if (!is_new && (mode == DRAIN || mode == FILL) && home >= 2 && flow_pipe[f] >= 0 &&
        flow_pipe[f] != insert_pipe(flow_key[f]) && row_fill(insert_pipe(flow_key[f]), key_row(flow_key[f])) >= WAYS)
      return;
    if (home < 2 || mode == FULL) begin
      if (is_new || flow_pipe[f] != home) begin
        if (!is_new && mode == FULL && flow_pipe[f] != home) fail($sformatf("bench: flow %0d away from home in FULL", f));
      end
      flow_pipe[f] = home;
      flow_displaced[f] = 1'b0;
      return;
    end
    case (mode)
      HALF: begin
        flow_pipe[f] = home & 1;
        flow_displaced[f] = 1'b1;
      end
      DRAIN: begin
        flow_pipe[f] = home - 2;
        flow_displaced[f] = 1'b1;
      end
      default: begin
        flow_pipe[f] = home;
        flow_displaced[f] = 1'b0;
      end
    endcase
  endfunction

  // HEADERS

  function automatic logic [15:0] take_id();
    next_id++;
    return next_id;
  endfunction

  function automatic logic [511:0] upstream_word(input int f, input logic [15:0] total_len);
    logic [183:0] key;
    logic [159:0] header;
    logic [15:0] length;
    key = flow_key[f];
    length = total_len != 0 ? total_len : 16'($urandom_range(1400, 40));
    header = make_ipv4(key[55:24], random32(), key[7:0], 8'($urandom_range(255, 2)), 8'(random32()), length,
                       16'(random32()), {1'b0, 1'($urandom), 1'b0}, 13'd0);
    // a share of headers carry a wrong checksum, which the update must carry along
    if (chance(10)) header[79:64] = 16'(random32());
    return make_upstream(take_id(), key[183:56], aftr, header, key[23:8], 16'(random32()), length, 8'd4,
                         8'(random32()), 15'(random32()));
  endfunction

  function automatic logic [511:0] downstream_to(input logic [31:0] address, input logic [15:0] port,
                                                 input logic [7:0] proto, input logic [15:0] total_len,
                                                 input bit df);
    logic [159:0] header;
    header = make_ipv4(random32(), address, proto, 8'($urandom_range(255, 2)), 8'(random32()), total_len,
                       16'(random32()), {1'b0, df, 1'b0}, 13'd0);
    if (chance(10)) header[79:64] = 16'(random32());
    return make_downstream(take_id(), header, 16'(random32()), port, {random128(), 16'(random32())},
                           {random128(), random32()});
  endfunction

  function automatic logic [511:0] downstream_word(input int f, input logic [15:0] total_len, input bit df);
    logic [15:0] length;
    length = total_len != 0 ? total_len : 16'($urandom_range(int'(tunnel_reg[15:0]) - 40, 28));
    return downstream_to(pub[flow_addr[f]][47:16], public_port(f), flow_key[f][7:0], length, df);
  endfunction

  // SOURCES

  function automatic void us_push(input logic [511:0] word, input int f);
    us_item_t item;
    item.word = word;
    item.flow = f;
    item.kind = KIND_HEADER;
    item.mask = '0;
    item.epoch_low = -1;
    item.epoch_high = -1;
    item.serial = -1;
    us_source.push_back(item);
  endfunction

  function automatic int cfg_push(input logic [7:0] op, input logic [15:0] address, input logic [63:0] data,
                                  input logic [63:0] mask, input int epoch_low = -1, input int epoch_high = -1);
    us_item_t item;
    item.word = make_config(take_id(), op, address, data, random512());
    item.flow = -1;
    item.kind = KIND_CONFIG;
    item.mask = mask;
    item.epoch_low = epoch_low;
    item.epoch_high = epoch_high;
    item.serial = next_serial++;
    us_source.push_back(item);
    return item.serial;
  endfunction

  task automatic cfg_wait(input int serial, output logic [63:0] data, output logic [5:0] reason);
    longint start;
    start = cycle;
    while (!reply_data.exists(serial)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("no reply to configuration word %0d", serial));
        data = '0;
        reason = '0;
        return;
      end
    end
    data = reply_data[serial];
    reason = reply_reason[serial];
  endtask

  // write or read and wait for the reply; expected reason given by the register model
  task automatic cfg(input logic [7:0] op, input logic [15:0] address, input logic [63:0] data,
                     input logic [63:0] mask = '1, input int epoch_low = -1, input int epoch_high = -1);
    logic [63:0] value;
    logic [5:0] reason;
    cfg_wait(cfg_push(op, address, data, mask, epoch_low, epoch_high), value, reason);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [63:0] value);
    logic [5:0] reason;
    cfg_wait(cfg_push(8'd0, address, '0, '0), value, reason);
  endtask

  // a CTRL write whose outcome the test states
  task automatic ctrl(input logic [3:0] value, input bit refused);
    logic [63:0] data;
    logic [5:0] reason;
    cfg_wait(cfg_push(8'd1, REG_CTRL, 64'(value), '1), data, reason);
    if (reason != 6'(refused))
      fail($sformatf("CTRL write %h: reason %0d, test expects %0d", value, reason, refused));
  endtask

  // ACCEPTANCE: expectations in the order of acceptance

  function automatic logic [63:0] register_value(input logic [15:0] address, output bit known);
    known = 1'b1;
    if (address == REG_CTRL) return {61'd0, clamp, 2'(mode)};
    if (address == REG_AFTR_HI) return aftr[127:64];
    if (address == REG_AFTR_LO) return aftr[63:0];
    if (address >= REG_PUB && address < REG_PUB + 8) return {16'd0, pub[address - REG_PUB]};
    if (address == REG_TUNNEL) return {40'd0, tunnel_reg};
    if (address == REG_AGE) return {32'd0, age_reg};
    if (address == REG_STATUS) begin
      bit power_good;
      bit settled;
      power_good = pipe_pwr_good;
      settled = cycle - pg_change_cycle > 16 + 8;
      return {60'd0, 1'b0, 1'(power_good && settled && !clamp), 1'(clamp || !power_good), 1'(power_good)};
    end
    if (address >= REG_PIPE && address < REG_PIPE + 4)
      return {37'd0, 11'(pipe_displaced(address - REG_PIPE)), 5'd0, 11'(pipe_valid(address - REG_PIPE))};
    if (address == REG_CNT_US) return {32'd0, 32'(count_us)};
    if (address == REG_CNT_DS) return {32'd0, 32'(count_ds)};
    if (address == REG_CNT_PUNT) return {32'd0, 32'(count_punt)};
    if (address == REG_CNT_INS) return {32'd0, 32'(count_ins)};
    if (address == REG_CNT_AGE) return '0;
    known = 1'b0;
    return '0;
  endfunction

  function automatic bit ctrl_refused(input logic [3:0] value);
    int next_mode;
    bit next_clamp;
    bit mode_change;
    bit clamp_change;
    next_mode = int'(value[1:0]);
    next_clamp = value[2];
    mode_change = next_mode != mode;
    clamp_change = next_clamp != clamp;
    if (mode_change && clamp_change) return 1'b1;
    if (mode_change) begin
      if (moves_open != 0) return 1'b1;
      if (!((mode == FULL && next_mode == DRAIN) || (mode == DRAIN && next_mode == HALF) ||
            (mode == HALF && next_mode == FILL) || (mode == FILL && next_mode == FULL))) return 1'b1;
      if (next_mode == HALF && (pipe_valid(2) != 0 || pipe_valid(3) != 0)) return 1'b1;
      if (next_mode == FULL && (pipe_displaced(0) != 0 || pipe_displaced(1) != 0)) return 1'b1;
      if (next_mode == FILL && clamp) return 1'b1;
      return 1'b0;
    end
    if (clamp_change) begin
      if (next_clamp) return mode != HALF;
      if (!pipe_pwr_good) return 1'b1;
      if (cycle - pg_change_cycle < 16 + 3 + 8) fail("bench: clamp release too close to power good");
      return 1'b0;
    end
    return !value[3];
  endfunction

  function automatic void flush_flows();
    for (int f = 0; f < flows; f++)
      if (flow_state[f] != DEAD && (mode != HALF || flow_pipe[f] < 2)) kill_flow(f);
  endfunction

  function automatic void config_accept(input us_item_t item);
    reply_expect_t due;
    logic [7:0] op;
    logic [15:0] address;
    logic [63:0] data;
    bit known;
    bit refused;
    op = item.word[479:472];
    address = item.word[471:456];
    data = item.word[455:392];
    void'(register_value(address, known));
    refused = !known;
    if (known && op == 8'd1) begin
      if (address == REG_STATUS || (address >= REG_PIPE && address < REG_PIPE + 4) ||
          (address >= REG_CNT_US && address <= REG_CNT_AGE)) refused = 1'b1;
      else if (address == REG_CTRL) begin
        refused = ctrl_refused(data[3:0]);
        if (!refused) begin
          if (data[3]) begin
            flush_flows();
            flush_cycle = cycle;
          end
          mode = int'(data[1:0]);
          clamp = data[2];
        end
      end
      else if (address == REG_AFTR_HI) aftr[127:64] = data;
      else if (address == REG_AFTR_LO) aftr[63:0] = data;
      else if (address >= REG_PUB && address < REG_PUB + 8) pub[address - REG_PUB] = data[47:0];
      else if (address == REG_TUNNEL) tunnel_reg = data[23:0];
      else if (address == REG_AGE) age_reg = data[31:0];
    end
    due.id = item.word[511:496];
    due.address = address;
    due.data = register_value(address, known);
    due.mask = known ? item.mask : '0;
    if (address == REG_STATUS) due.mask &= (cycle - pg_change_cycle > 16 + 8) ? 64'hFF7 : 64'hFF0;
    if (address == REG_STATUS && cycle - flush_cycle < 400) due.mask &= ~64'h8;
    if (address == REG_STATUS) due.mask &= 64'hF;
    due.reason = 6'(refused);
    due.epoch_low = item.epoch_low;
    due.epoch_high = item.epoch_high;
    due.serial = item.serial;
    cfg_accepted[item.serial] = cycle;
    reply_expect.push_back(due);
  endfunction

  function automatic void upstream_accept(input us_item_t item);
    us_expect_t due;
    punt_expect_t punt;
    logic [5:0] reason;
    int f;
    int pipe_before;
    bit is_new;
    bit was_new;
    bit row_full;
    if (item.kind == KIND_CONFIG) begin
      config_accept(item);
      return;
    end
    if (outcome_watch) outcome_open[item.word[511:496]] = cycle;
    f = item.flow;
    if (f >= 0 && home_pipe(flow_key[f]) >= either_home) begin
      us_either_flow[item.word[511:496]] = f;
      us_either_word[item.word[511:496]] = item.word;
      return;
    end
    reason = upstream_reason(item.word, aftr);
    if (reason == 0 && f < 0) fail("bench: translatable header without a flow");
    is_new = 1'b0;
    was_new = 1'b0;
    row_full = 1'b0;
    pipe_before = -1;
    if (reason == 0 && f >= 0) begin
      pipe_before = flow_pipe[f];
      if (flow_state[f] == IDLE) fail($sformatf("bench: header of idle flow %0d", f));
      if (flow_state[f] == NEW || flow_state[f] == DEAD) begin
        was_new = 1'b1;
        if (flow_state[f] == DEAD) slot_use[slot_of(flow_key[f])]++;
        row_full = item.kind != KIND_FLEX && row_fill(insert_pipe(flow_key[f]), key_row(flow_key[f])) >= WAYS;
        if (addr_bound[flow_addr[f]] >= 1024 || row_full) begin
          reason = 6'd7;
          slot_use[slot_of(flow_key[f])]--;
          flow_state[f] = DEAD;
        end
        else begin
          is_new = 1'b1;
          flow_state[f] = LIVE;
          flow_port[f] = -1;
          addr_bound[flow_addr[f]]++;
          count_ins++;
        end
      end
    end
    due.word = item.word;
    due.flow = f;
    due.fresh = is_new;
    if (reason == 0) begin
      place_flow(f, is_new);
      due.pub_address = pub[flow_addr[f]][47:16];
      due.base = pub[flow_addr[f]][15:0];
    end
    if (item.kind == KIND_HEADER && f >= 0 && (mode == DRAIN || mode == FILL)) begin
      if (was_new && (reason == 0 || (row_full && addr_bound[flow_addr[f]] < 1024)))
        add_claim(item.word, f, 1'b0, -1, is_new);
      else if (!was_new && reason == 0 && home_pipe(flow_key[f]) >= 2 && pipe_before >= 0 &&
               pipe_before != insert_pipe(flow_key[f]))
        add_claim(item.word, f, 1'b1, pipe_before, flow_pipe[f] == insert_pipe(flow_key[f]));
    end
    if (item.kind == KIND_FLEX) begin
      if (reason != 0 || us_expect.size() != 0 || us_punt_expect.size() != 0) fail("bench: flex header not alone");
      flex_item = due;
      flex_pending = 1'b1;
      count_us++;
      return;
    end
    if (reason != 0) begin
      punt.word = item.word;
      punt.reason = reason;
      us_punt_expect.push_back(punt);
      count_punt++;
    end
    else begin
      us_expect.push_back(due);
      count_us++;
    end
  endfunction

  function automatic void downstream_accept(input logic [511:0] word);
    punt_expect_t punt;
    logic [159:0] header;
    logic [5:0] reason;
    int index;
    int f;
    int plan_reason, count, chunk, last;
    header = word[351:192];
    reason = header_reason(header);
    f = -1;
    if (reason == 0) begin
      index = -1;
      for (int a = 7; a >= 0; a--)
        if (pub[a][47:16] == header[31:0] && {1'b0, word[175:160]} >= {1'b0, pub[a][15:0]} &&
            {1'b0, word[175:160]} <= {1'b0, pub[a][15:0]} + 17'd1023) index = a;
      if (index < 0) reason = 6'd9;
      else begin
        f = port_owner[index][int'(word[175:160]) - int'(pub[index][15:0])];
        if (f < 0 || flow_state[f] != LIVE || flow_key[f][7:0] != header[87:80]) reason = 6'd10;
      end
    end
    if (reason == 0) begin
      fragment_plan(int'(header[143:128]), int'(tunnel_reg[15:0]), header[110], plan_reason, count, chunk, last);
      reason = 6'(plan_reason);
    end
    if (reason != 0) begin
      punt.word = word;
      punt.reason = reason;
      ds_punt_expect.push_back(punt);
      count_punt++;
      return;
    end
    if (ds_either_id.exists(word[511:496])) begin
      ds_either_id.delete(word[511:496]);
      if (count != 0) fail("bench: a downstream header that may be punted must not fragment");
      ds_either_word[word[511:496]] = downstream_translate(word, flow_key[f], aftr, tunnel_reg[23:16], 6'(count));
      ds_either_input[word[511:496]] = word;
      return;
    end
    ds_expect.push_back(downstream_translate(word, flow_key[f], aftr, tunnel_reg[23:16], 6'(count)));
    for (int i = 0; i < count; i++)
      frag_expect.push_back(fragment_descriptor(word[511:496], i < count - 1 ? chunk : last, i * chunk / 8,
                                                i < count - 1, identification));
    if (count > 0) identification++;
    count_ds++;
  endfunction

  // OUTPUT CHECKS

  function automatic void learn(input int f, input int port, input logic [15:0] base);
    int owner;
    int a;
    a = flow_addr[f];
    if (port < int'(base) || port > int'(base) + 1023) begin
      fail($sformatf("flow %0d: public port %0d outside %0d..%0d", f, port, base, int'(base) + 1023));
      port = int'(base);
    end
    port -= int'(base);
    owner = port_owner[a][port];
    if (owner >= 0 && owner != f) begin
      if (flow_state[owner] == LIVE)
        fail($sformatf("R1: flows %0d and %0d share public address %0d port %0d", owner, f, a, port));
      else if (flow_state[owner] == IDLE) kill_flow(owner);
    end
    port_owner[a][port] = f;
    flow_port[f] = port;
    flow_learned[f] = cycle;
    known_list.push_back(f);
  endfunction

  function automatic void check_us_out();
    us_expect_t due;
    logic [223:0] want;
    int f;
    if (us_either_flow.exists(us_out_data[15:0])) begin
      check_either_out();
      return;
    end
    race_before_out(us_out_data[15:0]);
    close_claim(us_out_data[15:0]);
    if (us_race_out.exists(us_out_data[15:0])) begin
      due = us_race_out[us_out_data[15:0]];
      us_race_out.delete(us_out_data[15:0]);
      if (us_expect.size() != 0 && older(us_expect[0].word[511:496], us_out_data[15:0]))
        fail($sformatf("us_out word %h ahead of header %h", us_out_data[15:0], us_expect[0].word[511:496]));
    end
    else if (us_expect.size() == 0) begin
      if (!flex_pending) begin
        fail($sformatf("us_out word with no upstream header due: %h", us_out_data));
        return;
      end
      due = flex_item;
      flex_pending = 1'b0;
      flex_result = 1;
    end
    else due = us_expect.pop_front();
    f = due.flow;
    if (flow_port[f] < 0) learn(f, int'(us_out_data[63:48]), due.base);
    if (sums_checked.exists(us_out_data[15:0])) begin
      check_sums(due.word, us_out_data);
      sums_checked.delete(us_out_data[15:0]);
    end
    want = upstream_translate(due.word, due.pub_address, 16'(int'(due.base) + flow_port[f]));
    if (us_out_data !== want)
      fail($sformatf("us_out flow %0d\n  got  %h\n  want %h\n  from %h", f, us_out_data, want, due.word));
  endfunction

  // A header that came in with a good checksum leaves with one, and the L4 delta turns the old
  // pseudo-header and port sum into the new one.
  function automatic void check_sums(input logic [511:0] word, input logic [223:0] out);
    logic [159:0] header;
    logic [15:0] old_sum, moved, new_sum;
    header = out[223:64];
    if (ipv4_checksum(header) !== header[79:64])
      fail($sformatf("us_out id %h: IPv4 checksum %h, the header sums to %h", out[15:0], header[79:64],
                     ipv4_checksum(header)));
    old_sum = ones_fold({16'd0, word[95:80]} + {16'd0, word[79:64]} + {16'd0, word[31:16]});
    new_sum = ones_fold({16'd0, header[63:48]} + {16'd0, header[47:32]} + {16'd0, out[63:48]});
    moved = ones_fold({16'd0, old_sum} + {16'd0, out[31:16]});
    // 0000 and FFFF are both zero in one's complement
    if (moved != new_sum && !(moved == 16'h0000 && new_sum == 16'hFFFF) && !(moved == 16'hFFFF && new_sum == 16'h0000))
      fail($sformatf("us_out id %h: L4 delta %h takes the sum %h to %h, want %h", out[15:0], out[31:16], old_sum, moved,
                     new_sum));
  endfunction

  function automatic void check_ds_out();
    logic [537:0] want;
    if (ds_either_word.exists(ds_out_data[15:0])) begin
      want = ds_either_word[ds_out_data[15:0]];
      ds_either_word.delete(ds_out_data[15:0]);
      ds_either_input.delete(ds_out_data[15:0]);
      count_ds++;
      if (ds_out_data !== want) fail($sformatf("ds_out\n  got  %h\n  want %h", ds_out_data, want));
      return;
    end
    if (ds_expect.size() == 0) begin
      fail($sformatf("ds_out word with no downstream header due: %h", ds_out_data));
      return;
    end
    want = ds_expect.pop_front();
    if (ds_out_data !== want) fail($sformatf("ds_out\n  got  %h\n  want %h", ds_out_data, want));
  endfunction

  function automatic void check_frag();
    logic [63:0] want;
    if (frag_expect.size() == 0) begin
      fail($sformatf("fragment descriptor with none due: %h", frag_data));
      return;
    end
    want = frag_expect.pop_front();
    if (frag_data !== want) fail($sformatf("frag_data got %h want %h", frag_data, want));
  endfunction

  function automatic void check_reply(input logic [127:0] descriptor);
    reply_expect_t due;
    logic [63:0] data;
    int epoch;
    if (reply_expect.size() == 0) begin
      fail($sformatf("configuration reply with none due: %h", descriptor));
      return;
    end
    due = reply_expect.pop_front();
    data = descriptor[87:24];
    reply_data[due.serial] = data;
    reply_reason[due.serial] = descriptor[125:120];
    if (reply_free.exists(due.serial)) begin
      reply_free.delete(due.serial);
      if (descriptor[119:104] !== due.id) fail($sformatf("reply to %h: id %h, want %h", due.address, descriptor[119:104], due.id));
      return;
    end
    if (descriptor[119:104] !== due.id || descriptor[103:88] !== due.address ||
        descriptor[125:120] !== due.reason || (data & due.mask) !== (due.data & due.mask))
      fail($sformatf("reply to %h: got id %h address %h reason %0d data %h, want id %h address %h reason %0d data %h mask %h",
                     due.address, descriptor[119:104], descriptor[103:88], descriptor[125:120], data,
                     due.id, due.address, due.reason, due.data, due.mask));
    if (due.epoch_low >= 0) begin
      epoch = int'(data[11:4]);
      if (epoch < due.epoch_low || epoch > due.epoch_high)
        fail($sformatf("STATUS epoch %0d outside %0d..%0d", epoch, due.epoch_low, due.epoch_high));
    end
  endfunction

  // RACES ON THE LAST FREE WAY

  function automatic void add_claim(input logic [511:0] word, input int f, input bit move, input int from_pipe,
                                    input bit wins);
    claim_t claim;
    for (int k = claims.size() - 1; k >= 0; k--)
      if (!claims[k].open && (!claims[k].move || cycle - claims[k].accepted > 2 * OUTCOME_LIMIT)) claims.delete(k);
    claim.word = word;
    claim.flow = f;
    claim.move = move;
    claim.pipe = insert_pipe(flow_key[f]);
    claim.row = key_row(flow_key[f]);
    claim.from_pipe = from_pipe;
    claim.wins = wins;
    claim.open = !move;
    claim.free_spent = 1'b0;
    claim.accepted = cycle;
    claims.push_back(claim);
  endfunction

  // upstream ids are taken in the order of the source
  function automatic bit older(input logic [15:0] id, input logic [15:0] than);
    return $signed(id - than) < 0;
  endfunction

  function automatic int open_claim(input logic [15:0] id);
    foreach (claims[k]) if (claims[k].open && claims[k].word[511:496] == id) return k;
    return -1;
  endfunction

  function automatic void close_claim(input logic [15:0] id);
    int k;
    k = open_claim(id);
    if (k >= 0) claims[k].open = 1'b0;
  endfunction

  // The move's outcome cannot be seen at the ports, so a move may take part in a race until
  // OUTCOME_LIMIT cycles after its header.
  function automatic bit move_overlaps(input int k, input int c);
    return claims[k].accepted + OUTCOME_LIMIT >= claims[c].accepted;
  endfunction

  // another claim on the row of claim c that can take the opposite outcome
  function automatic int race_partner(input int c, input bit won);
    int f;
    foreach (claims[k]) begin
      if (k == c || claims[k].pipe != claims[c].pipe || claims[k].row != claims[c].row || claims[k].wins != won)
        continue;
      f = claims[k].flow;
      if (!claims[k].move && claims[k].open) return k;
      if (claims[k].move && move_overlaps(k, c) && flow_state[f] == LIVE &&
          (flow_pipe[f] == claims[k].pipe) == won) return k;
    end
    return -1;
  endfunction

  // a MOVE_OUT from the row of claim c that the bench counted at its header and may not yet have
  // reached the pipe
  function automatic int late_free(input int c);
    foreach (claims[k])
      if (claims[k].move && claims[k].wins && !claims[k].free_spent && claims[k].from_pipe == claims[c].pipe &&
          claims[k].row == claims[c].row && claims[k].accepted < claims[c].accepted && move_overlaps(k, c) &&
          flow_pipe[claims[k].flow] == claims[k].pipe) return k;
    return -1;
  endfunction

  function automatic void withdraw_expect(input logic [15:0] id);
    foreach (us_expect[i]) if (us_expect[i].word[511:496] == id) begin
      us_expect.delete(i);
      break;
    end
    foreach (us_punt_expect[i]) if (us_punt_expect[i].word[511:496] == id) begin
      us_punt_expect.delete(i);
      break;
    end
    if (us_race_out.exists(id)) us_race_out.delete(id);
    if (us_race_punt.exists(id)) us_race_punt.delete(id);
  endfunction

  function automatic void turn_insert(input int k, input bit won);
    us_expect_t due;
    logic [15:0] id;
    int f;
    f = claims[k].flow;
    id = claims[k].word[511:496];
    withdraw_expect(id);
    if (won) begin
      slot_use[slot_of(flow_key[f])]++;
      flow_state[f] = LIVE;
      flow_port[f] = -1;
      addr_bound[flow_addr[f]]++;
      place_flow(f, 1'b1);
      count_ins++;
      count_us++;
      count_punt--;
      due.word = claims[k].word;
      due.flow = f;
      due.fresh = 1'b1;
      due.pub_address = pub[flow_addr[f]][47:16];
      due.base = pub[flow_addr[f]][15:0];
      us_race_out[id] = due;
    end
    else begin
      kill_flow(f);
      count_ins--;
      count_us--;
      count_punt++;
      us_race_punt[id] = 1'b1;
    end
    claims[k].wins = won;
  endfunction

  function automatic void turn_move(input int k, input bit won);
    int f;
    f = claims[k].flow;
    flow_pipe[f] = won ? claims[k].pipe : claims[k].from_pipe;
    flow_displaced[f] = flow_pipe[f] != home_pipe(flow_key[f]);
    claims[k].wins = won;
  endfunction

  // Claim c came out the other way. That is the outcome of a race when another claim on its row
  // takes the opposite one, when a punt meets a MOVE_OUT still on its way, or when an earlier turn
  // has left a way free. Anything else fails, and the model follows the block so that the run
  // stays in step.
  function automatic void race_turn(input int c, input bit won);
    int k, f, pipe, row;
    string outcome, other, other_outcome;
    f = claims[c].flow;
    pipe = claims[c].pipe;
    row = claims[c].row;
    k = race_partner(c, won);
    if (k >= 0) begin
      if (claims[k].move) turn_move(k, !won);
      else turn_insert(k, !won);
      race_turns++;
      outcome = won ? "inserted" : "punted";
      other = claims[k].move ? "moving" : "new";
      if (claims[k].move) other_outcome = won ? "gives up its move" : "moves";
      else other_outcome = won ? "is punted" : "is inserted";
      step($sformatf("race on pipe %0d row %0d: header %h of new flow %0d %s, header %h of %s flow %0d, %0d cycles apart, %s",
                     pipe, row, claims[c].word[511:496], f, outcome, claims[k].word[511:496], other, claims[k].flow,
                     claims[k].accepted - claims[c].accepted, other_outcome));
    end
    else if (!won && late_free(c) >= 0) begin
      step($sformatf("race on pipe %0d row %0d: new flow %0d punted before the MOVE_OUT of flow %0d", pipe, row, f,
                     claims[late_free(c)].flow));
      claims[late_free(c)].free_spent = 1'b1;
      race_turns++;
    end
    else if (won && row_fill(pipe, row) < WAYS) race_turns++;
    else if (won)
      fail($sformatf("new flow %0d inserted: pipe %0d row %0d holds %0d of %0d ways and no other request on it was in flight",
                     f, pipe, row, row_fill(pipe, row), WAYS));
    else
      fail($sformatf("new flow %0d punted with reason 7: address %0d has %0d of 1024 ports bound, pipe %0d row %0d holds %0d of %0d ways",
                     f, flow_addr[f], addr_bound[flow_addr[f]] - 1, pipe, row, row_fill(pipe, row) - 1, WAYS));
    turn_insert(c, won);
    claims[c].open = 1'b0;
  endfunction

  // Claims ahead of this header in one output stream whose words have not come there took the
  // other stream, and a claim due on the other stream that comes here is turned.
  function automatic void race_before_out(input logic [15:0] id);
    int c, k;
    bit listed;
    c = open_claim(id);
    listed = 1'b0;
    foreach (us_expect[i]) if (us_expect[i].word[511:496] == id) listed = 1'b1;
    if (c < 0 && !listed) return;
    while (us_expect.size() != 0 && older(us_expect[0].word[511:496], id)) begin
      k = open_claim(us_expect[0].word[511:496]);
      if (k < 0) break;
      race_turn(k, 1'b0);
    end
    if (c >= 0 && !claims[c].wins) race_turn(c, 1'b1);
  endfunction

  function automatic void race_before_punt(input logic [15:0] id);
    int c, k;
    bit listed;
    c = open_claim(id);
    listed = 1'b0;
    foreach (us_punt_expect[i]) if (us_punt_expect[i].word[511:496] == id) listed = 1'b1;
    if (c < 0 && !listed) return;
    while (us_punt_expect.size() != 0 && older(us_punt_expect[0].word[511:496], id)) begin
      k = open_claim(us_punt_expect[0].word[511:496]);
      if (k < 0) break;
      race_turn(k, 1'b1);
    end
    if (c >= 0 && claims[c].wins) race_turn(c, 1'b0);
  endfunction

  // An upstream header due on us_out that comes back as a reason 7 punt is named with the state
  // of its address and row, and its expectation is withdrawn so that the run stays in step.
  function automatic bit punted_instead(input logic [15:0] id);
    us_expect_t due;
    int f, a, pipe, row;
    race_before_punt(id);
    close_claim(id);
    if (us_race_punt.exists(id)) begin
      us_race_punt.delete(id);
      if (us_punt_expect.size() != 0 && older(us_punt_expect[0].word[511:496], id))
        fail($sformatf("upstream punt %h ahead of the punt of header %h", id, us_punt_expect[0].word[511:496]));
      return 1'b1;
    end
    if (us_punt_expect.size() != 0 && us_punt_expect[0].word[511:496] == id) return 1'b0;
    foreach (us_expect[i]) begin
      if (us_expect[i].word[511:496] != id) continue;
      due = us_expect[i];
      us_expect.delete(i);
      f = due.flow;
      a = flow_addr[f];
      pipe = flow_pipe[f];
      row = key_row(flow_key[f]);
      if (due.fresh)
        fail($sformatf("new flow %0d punted with reason 7: address %0d has %0d of 1024 ports bound, pipe %0d row %0d holds %0d of %0d ways",
                       f, a, addr_bound[a] - 1, pipe, row, row_fill(pipe, row) - 1, WAYS));
      else
        fail($sformatf("established flow %0d on address %0d punted with reason 7", f, a));
      count_us--;
      count_punt++;
      if (due.fresh) begin
        count_ins--;
        kill_flow(f);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_punt_message(input bit whole = 1'b1);
    punt_expect_t due;
    logic [1:0] source;
    logic [15:0] id;
    source = punt_descriptor[127:126];
    id = punt_descriptor[119:104];
    if (source == 2'd1 && us_either_flow.exists(id)) begin
      if (whole && punt_word !== us_either_word[id])
        fail($sformatf("upstream punt id %h reason %0d: word %h, want %h", id, punt_descriptor[125:120], punt_word,
                       us_either_word[id]));
      us_either_flow.delete(id);
      us_either_word.delete(id);
      return;
    end
    if (source == 2'd1 && punt_descriptor[125:120] == 6'd7 && punted_instead(punt_descriptor[119:104])) return;
    if (source == 2'd1) begin
      if (us_punt_expect.size() == 0) begin
        if (!flex_pending) begin
          fail($sformatf("upstream punt with none due: %h", punt_descriptor));
          return;
        end
        due.word = flex_item.word;
        due.reason = 6'd7;
        flex_pending = 1'b0;
        flex_result = 2;
        count_us--;
        count_punt++;
        if (flow_state[flex_item.flow] == LIVE) begin
          count_ins--;
          kill_flow(flex_item.flow);
        end
      end
      else due = us_punt_expect.pop_front();
    end
    else if (ds_either_input.exists(punt_descriptor[119:104])) begin
      due.word = ds_either_input[punt_descriptor[119:104]];
      due.reason = 6'd10;
      ds_either_word.delete(punt_descriptor[119:104]);
      ds_either_input.delete(punt_descriptor[119:104]);
      count_punt++;
    end
    else begin
      if (ds_punt_expect.size() == 0) begin
        fail($sformatf("downstream punt with none due: %h", punt_descriptor));
        return;
      end
      due = ds_punt_expect.pop_front();
    end
    if (source == 2'd2) begin
      due.word[495:352] = '0;
      due.word[159:0] = '0;
    end
    if (source == 2'd1 && due.reason == 6'd7) punt_word = due.word;
    if (punt_descriptor[125:120] !== due.reason || punt_descriptor[119:104] !== due.word[511:496] ||
        punt_word !== due.word)
      fail($sformatf("punt from %0d: got reason %0d id %h word %h, want reason %0d id %h word %h", source,
                     punt_descriptor[125:120], punt_descriptor[119:104], punt_word, due.reason,
                     due.word[511:496], due.word));
  endfunction

  function automatic void punt_beat_in();
    if (punt_beat == 0) begin
      punt_descriptor = punt_data;
      if (!sequence_locked) begin
        if (punt_data[23:0] > 24'd1) fail($sformatf("first punt sequence number %0d", punt_data[23:0]));
        sequence_locked = 1'b1;
        sequence_next = punt_data[23:0];
      end
      if (punt_data[23:0] !== sequence_next)
        fail($sformatf("punt sequence number %0d, want %0d", punt_data[23:0], sequence_next));
      sequence_next = punt_data[23:0] + 24'd1;
      case (punt_data[127:126])
        2'd0: begin
          if (!punt_last) fail("configuration reply without punt_last");
          check_reply(punt_data);
        end
        2'd1, 2'd2: begin
          // a reason 7 punt comes after the lookup, when only the rebuilt bytes are left
          if (punt_data[127:126] == 2'd1 && punt_data[125:120] == 6'd7) begin
            if (!punt_last) fail("reason 7 punt longer than its descriptor");
            check_punt_message(1'b0);
          end
          else if (punt_data[127:126] == 2'd1 && punt_last && us_either_flow.exists(punt_data[119:104])) begin
            check_punt_message(1'b0);
          end
          else begin
            if (punt_last) fail("punted header ends at its descriptor");
            punt_beat = 1;
          end
        end
        default: fail($sformatf("punt source 3: %h", punt_data));
      endcase
    end
    else begin
      punt_word[511 - 128 * (punt_beat - 1) -: 128] = punt_data;
      if (punt_beat == 4) begin
        if (!punt_last) fail("punt_last missing on the fourth word beat");
        punt_beat = 0;
        check_punt_message();
      end
      else begin
        if (punt_last) fail("punt_last before the fourth word beat");
        punt_beat++;
      end
    end
  endfunction

  function automatic bit work_pending();
    return us_source.size() != 0 || ds_source.size() != 0 || us_expect.size() != 0 || ds_expect.size() != 0 ||
           us_punt_expect.size() != 0 || ds_punt_expect.size() != 0 || frag_expect.size() != 0 ||
           reply_expect.size() != 0 || flex_pending || punt_beat != 0 || ds_either_word.size() != 0 ||
           us_either_flow.size() != 0 || us_race_out.size() != 0 || us_race_punt.size() != 0;
  endfunction

  function automatic void upstream_left(input logic [15:0] id);
    us_leave_times.push_back(cycle);
    if (!us_accepted_at.exists(id)) return;
    us_latencies.push_back(int'(cycle - us_accepted_at[id]));
    us_accepted_at.delete(id);
  endfunction

  // OUTCOMES BY PACKET ID

  function automatic void outcome_seen(input logic [15:0] id, input string where);
    if (outcome_late_id.exists(id)) outcome_late_id.delete(id);
    else if (!outcome_open.exists(id)) fail($sformatf("upstream header %h leaves on %s with no outcome due", id, where));
    else outcome_open.delete(id);
  endfunction

  function automatic void outcomes_due();
    logic [15:0] late [$];
    foreach (outcome_open[id]) if (cycle - outcome_open[id] > OUTCOME_LIMIT) late.push_back(id);
    foreach (late[i]) begin
      outcome_late++;
      if (outcome_late <= 4)
        fail($sformatf("upstream header %h accepted at cycle %0d has no outcome after %0d cycles", late[i],
                       outcome_open[late[i]], OUTCOME_LIMIT));
      outcome_late_id[late[i]] = 1'b1;
      outcome_open.delete(late[i]);
    end
  endfunction

  // a header whose binding may have been lost leaves under a port of its own address
  function automatic void check_either_out();
    logic [15:0] id;
    logic [223:0] want;
    int f, a, port, owner;
    id = us_out_data[15:0];
    f = us_either_flow[id];
    a = flow_addr[f];
    port = int'(us_out_data[63:48]) - int'(pub[a][15:0]);
    if (port < 0 || port > 1023) fail($sformatf("us_out flow %0d: public port %0d outside %0d..%0d", f,
                                                us_out_data[63:48], pub[a][15:0], int'(pub[a][15:0]) + 1023));
    else begin
      owner = port_owner[a][port];
      if (owner >= 0 && owner != f && flow_state[owner] == LIVE && home_pipe(flow_key[owner]) < either_home)
        fail($sformatf("R1: flow %0d leaves on the port of flow %0d, address %0d port %0d", f, owner, a, port));
    end
    want = upstream_translate(us_either_word[id], pub[a][47:16], us_out_data[63:48]);
    if (us_out_data !== want)
      fail($sformatf("us_out flow %0d\n  got  %h\n  want %h\n  from %h", f, us_out_data, want, us_either_word[id]));
    us_either_flow.delete(id);
    us_either_word.delete(id);
  endfunction

  // headers in flight of flows homed in the given pipe or above may now leave either way
  function automatic void loosen(input int home);
    either_home = home;
    for (int i = us_expect.size() - 1; i >= 0; i--) begin
      if (home_pipe(flow_key[us_expect[i].flow]) < home) continue;
      us_either_flow[us_expect[i].word[511:496]] = us_expect[i].flow;
      us_either_word[us_expect[i].word[511:496]] = us_expect[i].word;
      if (us_expect[i].fresh) count_ins--;
      count_us--;
      us_expect.delete(i);
    end
  endfunction

  // CYCLE

  always @(posedge clk) begin
    bit us_moved;
    bit ds_moved;
    cycle++;
    us_moved = 1'b0;
    ds_moved = 1'b0;

    if (!rst_n) begin
      // An edge in the time step that rst_n fell is not counted, because this block may run there
      // before the readies have followed rst_n. The readies are then judged from the next edge, and
      // the outputs from the one after.
      if ($realtime != rst_fall_time) reset_edges++;
      if (reset_edges >= 1 && (us_in_ready || ds_in_ready)) fail("input ready while rst_n is low");
      if (reset_edges >= 2 && (us_out_valid || ds_out_valid || frag_valid || punt_valid))
        fail("output word while rst_n is low");
      held_us = 1'b0;
      held_ds = 1'b0;
      held_frag = 1'b0;
      held_punt = 1'b0;
      in_clear = 1'b1;
      last_progress = cycle;
    end
    else begin
      reset_edges = 0;
      if (in_clear) begin
        if (us_out_valid || ds_out_valid || frag_valid || punt_valid) fail("output word before the clear has finished");
        if (us_in_ready || ds_in_ready) in_clear = 1'b0;
        else if (cycle - release_cycle > CLEAR_LIMIT + 3)
          fail($sformatf("inputs not ready %0d cycles after rst_n release", cycle - release_cycle));
        last_progress = cycle;
      end

      // stability of words offered and not taken
      if (held_us && (!us_out_valid || us_out_data !== held_us_data)) fail("us_out word changed before it moved");
      if (held_ds && (!ds_out_valid || ds_out_data !== held_ds_data)) fail("ds_out word changed before it moved");
      if (held_frag && (!frag_valid || frag_data !== held_frag_data)) fail("frag word changed before it moved");
      if (held_punt && (!punt_valid || {punt_last, punt_data} !== held_punt_data)) fail("punt beat changed before it moved");

      if (us_in_valid && us_in_ready) begin
        if (window_open) begin
          us_accepted_at[us_source[0].word[511:496]] = cycle;
          us_accept_times.push_back(cycle);
        end
        upstream_accept(us_source.pop_front());
        us_moved = 1'b1;
        us_taken++;
        last_progress = cycle;
      end
      if (ds_in_valid && ds_in_ready) begin
        if (window_open) ds_accept_times.push_back(cycle);
        downstream_accept(ds_source.pop_front());
        ds_moved = 1'b1;
        ds_taken++;
        last_progress = cycle;
      end
      if (us_out_valid && us_out_ready) begin
        if (tracking) upstream_left(us_out_data[15:0]);
        if (outcome_watch) outcome_seen(us_out_data[15:0], "us_out");
        check_us_out();
        us_out_count++;
        if (timing_words) us_times.push_back(cycle);
        last_progress = cycle;
      end
      if (ds_out_valid && ds_out_ready) begin
        check_ds_out();
        ds_out_count++;
        if (timing_words) ds_times.push_back(cycle);
        last_progress = cycle;
      end
      if (frag_valid && frag_ready) begin
        check_frag();
        frag_count++;
        last_progress = cycle;
      end
      if (punt_valid && punt_ready) begin
        if (tracking && punt_beat == 0 && punt_data[127:126] == 2'd1) upstream_left(punt_data[119:104]);
        if (outcome_watch && punt_beat == 0 && punt_data[127:126] == 2'd1) outcome_seen(punt_data[119:104], "the punt stream");
        punt_beat_in();
        punt_count++;
        last_progress = cycle;
      end

      held_us = us_out_valid && !us_out_ready;
      held_us_data = us_out_data;
      held_ds = ds_out_valid && !ds_out_ready;
      held_ds_data = ds_out_data;
      held_frag = frag_valid && !frag_ready;
      held_frag_data = frag_data;
      held_punt = punt_valid && !punt_ready;
      held_punt_data = {punt_last, punt_data};
    end

    // through bus, in reset too
    if (thru_checking && thru_history_valid[1] &&
        {thru_out_valid, thru_out_data} !== thru_history[1])
      fail($sformatf("thru_out %b %h, want %b %h", thru_out_valid, thru_out_data, thru_history[1][512],
                     thru_history[1][511:0]));
    thru_history[1] = thru_history[0];
    thru_history_valid[1] = thru_history_valid[0];
    thru_history[0] = {thru_in_valid, thru_in_data};
    thru_history_valid[0] = 1'b1;

    // watchdogs
    if (work_pending() && cycle - last_progress > 5000) begin
      fail("no progress for 5000 cycles");
      last_progress = cycle;
    end
    if (outcome_watch && cycle % 16 == 0) outcomes_due();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end

    // next inputs
    if (paced && cycle % 2 == 0) begin
      us_offered++;
      ds_offered++;
    end
    if (!us_in_valid || us_moved || us_source.size() == 0) begin
      if (us_source.size() != 0 && !chance(us_idle_pct) && (!paced || us_offered > us_taken)) begin
        us_in_valid <= 1'b1;
        us_in_data <= us_source[0].word;
      end
      else begin
        us_in_valid <= 1'b0;
        us_in_data <= random512();
      end
    end
    if (!ds_in_valid || ds_moved || ds_source.size() == 0) begin
      if (ds_source.size() != 0 && !chance(ds_idle_pct) && (!paced || ds_offered > ds_taken)) begin
        ds_in_valid <= 1'b1;
        ds_in_data <= ds_source[0];
      end
      else begin
        ds_in_valid <= 1'b0;
        ds_in_data <= random512();
      end
    end
    thru_in_valid <= 1'(chance(thru_valid_pct));
    thru_in_data <= random512();
    us_out_ready <= 1'(chance(ready_pct));
    ds_out_ready <= !ds_hold_out && 1'(chance(ready_pct));
    frag_ready <= 1'(chance(ready_pct));
    punt_ready <= 1'(chance(ready_pct));
  end

  // SEQUENCES

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ref_clocks(input int n);
    repeat (n) @(posedge ref_clk);
  endtask

  // assert rst_n between edges; the model forgets every word in flight
  task automatic assert_rst();
    @(negedge clk);
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    reset_serial++;
    model_reset();
  endtask

  task automatic release_rst();
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic wait_ready();
    @(posedge clk);
    while (in_clear || !rst_n) @(posedge clk);
  endtask

  task automatic set_pg(input bit value);
    #0.217;
    pipe_pwr_good = value;
    pg_change_cycle = cycle;
  endtask

  task automatic wait_quiet(input int extra = 20);
    int still;
    still = 0;
    while (still < extra) begin
      @(posedge clk);
      still = work_pending() || us_in_valid || ds_in_valid ? 0 : still + 1;
    end
  endtask

  task automatic wait_us_quiet();
    while (us_source.size() != 0 || us_expect.size() != 0 || us_punt_expect.size() != 0 ||
           reply_expect.size() != 0 || flex_pending || us_in_valid) @(posedge clk);
  endtask

  logic [127:0] aftr_setting;
  logic [63:0]  pub_setting [8];
  bit           settings_made = 1'b0;

  // one AFTR address and one set of public addresses per run; bases 4 to 7 are not multiples of 1,024
  task automatic configure();
    logic [63:0] value;
    logic [5:0] reason;
    int base;
    int last;
    if (!settings_made) begin
      aftr_setting = random128();
      for (int a = 0; a < 8; a++) begin
        base = a < 4 ? 1024 * (4 + 3 * a) : 1000 + 7000 * a + int'($urandom_range(500, 0));
        pub_setting[a] = {16'd0, 8'd198, 8'd18, 8'(a * 16 + $urandom_range(15, 0)), 8'($urandom_range(254, 1)),
                          16'(base)};
      end
      settings_made = 1'b1;
    end
    void'(cfg_push(8'd1, REG_AFTR_HI, aftr_setting[127:64], '1));
    void'(cfg_push(8'd1, REG_AFTR_LO, aftr_setting[63:0], '1));
    for (int a = 0; a < 8; a++) void'(cfg_push(8'd1, REG_PUB + 16'(a), pub_setting[a], '1));
    last = cfg_push(8'd1, REG_TUNNEL, {40'd0, 8'd64, 16'd1500}, '1);
    cfg_wait(last, value, reason);
  endtask

  task automatic power_up_reset();
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    model_reset();
    // ref_rst_n is held for its minimum of 4 ref_clk cycles and released after rst_n, so that the
    // clk timeline of the timed cases stays as it was with a shorter ref_rst_n.
    fork
      #160.002 ref_rst_n = 1'b1;
    join_none
    clocks(12);
    release_rst();
    thru_checking = 1'b1;
    wait_ready();
    wait (ref_rst_n);
  endtask

  // from reset to the given mode with every pipe powered
  task automatic bring_up(input int target);
    configure();
    if (target == HALF) return;
    clocks(30);
    ctrl(4'h2, 1'b0);
    ctrl(4'h3, 1'b0);
    if (target == FILL) return;
    ctrl(4'h0, 1'b0);
  endtask

  // TRAFFIC

  function automatic int pick_live();
    int f;
    for (int attempt = 0; attempt < 8 && live_list.size() != 0; attempt++) begin
      int i;
      i = int'($urandom_range(live_list.size() - 1, 0));
      f = live_list[i];
      if (flow_state[f] == LIVE || flow_state[f] == NEW) return f;
      live_list.delete(i);
    end
    return -1;
  endfunction

  function automatic int pick_known();
    int f;
    for (int attempt = 0; attempt < 8 && known_list.size() != 0; attempt++) begin
      int i;
      i = int'($urandom_range(known_list.size() - 1, 0));
      f = known_list[i];
      if (flow_state[f] == LIVE && flow_port[f] >= 0 && cycle - flow_learned[f] > 24) return f;
      if (flow_state[f] != LIVE) known_list.delete(i);
    end
    return -1;
  endfunction

  // keep both header sources busy for a number of cycles
  task automatic traffic(input int n, input int new_pct, input bit upstream, input bit downstream,
                         input int address_index = -1);
    int f;
    repeat (n) begin
      @(posedge clk);
      while (upstream && us_source.size() < 4) begin
        f = chance(new_pct) || live_list.size() == 0 ? new_flow(address_index, -1) : pick_live();
        if (f < 0) f = new_flow(address_index, -1);
        us_push(upstream_word(f, 0), f);
      end
      while (downstream && ds_source.size() < 4) begin
        f = pick_known();
        if (f < 0) break;
        ds_source.push_back(downstream_word(f, 0, 1'(chance(50))));
      end
    end
  endtask

  // round robin over a fixed set, so that every flow is refreshed in time while aging runs
  int refresh_next = 0;

  task automatic refresh_traffic(input int n);
    repeat (n) begin
      @(posedge clk);
      while (us_source.size() < 4 && live_set.size() != 0) begin
        refresh_next = refresh_next % live_set.size();
        us_push(upstream_word(live_set[refresh_next], 0), live_set[refresh_next]);
        refresh_next++;
      end
      while (ds_source.size() < 2) begin
        int f;
        f = pick_known();
        if (f < 0) break;
        ds_source.push_back(downstream_word(f, 0, 1'b0));
      end
    end
  endtask

  // the rate is taken between the first and the last word of the window, so that the window's
  // edges cannot cut a word off a steady stream
  function automatic real stream_rate(ref longint times [$]);
    if (times.size() < 2) return 0.0;
    return real'(times.size() - 1) / (real'(times[$] - times[0]) * period_ns) * 1000.0;
  endfunction

  function automatic int stream_gaps(ref longint times [$], input int spacing);
    int gaps;
    gaps = 0;
    for (int i = 1; i < times.size(); i++) if (times[i] - times[i - 1] > spacing) gaps++;
    return gaps;
  endfunction

  task automatic measure(input string name, input int window, input int spacing = 2);
    us_times.delete();
    ds_times.delete();
    timing_words = 1'b1;
    traffic(window, 10, 1'b1, 1'b1);
    timing_words = 1'b0;
    $display("FIGURE %supstream_mpps %0.1f", name, stream_rate(us_times));
    $display("FIGURE %sdownstream_mpps %0.1f", name, stream_rate(ds_times));
    step($sformatf("%0d upstream and %0d downstream words, %0d and %0d spaced wider than %0d cycles", us_times.size(),
                   ds_times.size(), stream_gaps(us_times, spacing), stream_gaps(ds_times, spacing), spacing));
  endtask

  function automatic real window_rate(input longint words, input longint cycles);
    return real'(words) / (real'(cycles) * period_ns) * 1000.0;
  endfunction

  // The held rate is the rate at which the block takes words while each source offers one every
  // two cycles. A word not taken stays offered, so a rate below the offer shows as a growing
  // backlog. Words are counted at the input, where latency does not enter the count. Over the same
  // window shifted by the mean latency, the upstream words that leave may fall short of those
  // taken by at most the thirteen headers that the hold keeps.
  task automatic measure_held(input string name, input int window);
    longint start, stop, us_backlog, ds_backlog, left;
    longint latency_sum;
    int latency_min, latency_max, shift;
    int us_words, ds_words;
    real held, output_rate;
    paced = 1'b1;
    us_offered = us_taken;
    ds_offered = ds_taken;
    traffic(400, 10, 1'b1, 1'b1);
    us_accepted_at.delete();
    us_accept_times.delete();
    ds_accept_times.delete();
    us_leave_times.delete();
    us_latencies.delete();
    us_backlog = us_offered - us_taken;
    ds_backlog = ds_offered - ds_taken;
    tracking = 1'b1;
    window_open = 1'b1;
    start = cycle;
    traffic(window, 10, 1'b1, 1'b1);
    window_open = 1'b0;
    stop = cycle;
    us_words = us_accept_times.size();
    ds_words = ds_accept_times.size();
    step($sformatf("%s window: backlog %0d and %0d words at the start, %0d and %0d at the end", name, us_backlog,
                   ds_backlog, us_offered - us_taken, ds_offered - ds_taken));
    traffic(300, 10, 1'b1, 1'b1);
    paced = 1'b0;
    tracking = 1'b0;

    // latency of the window's upstream words, and the words that leave in the shifted window
    latency_sum = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    foreach (us_latencies[i]) begin
      latency_sum += us_latencies[i];
      if (us_latencies[i] < latency_min) latency_min = us_latencies[i];
      if (us_latencies[i] > latency_max) latency_max = us_latencies[i];
    end
    if (us_latencies.size() != us_words || us_accepted_at.size() != 0)
      fail($sformatf("%s window: %0d of %0d upstream words left within 300 cycles of its end", name,
                     us_latencies.size(), us_words));
    shift = us_latencies.size() != 0 ? int'((latency_sum + us_latencies.size() / 2) / us_latencies.size()) : 0;
    left = 0;
    foreach (us_leave_times[i]) if (us_leave_times[i] >= start + shift && us_leave_times[i] < stop + shift) left++;
    if (left < us_words - 13)
      fail($sformatf("%s window: %0d upstream words taken, %0d left in the window shifted by %0d cycles", name,
                     us_words, left, shift));
    held = window_rate(us_words, stop - start);
    output_rate = window_rate(left, stop - start);
    $display("FIGURE %supstream_held_mpps %0.1f", name, held);
    $display("FIGURE %sdownstream_held_mpps %0.1f", name, window_rate(ds_words, stop - start));
    $display("FIGURE %supstream_output_mpps %0.1f", name, output_rate);
    us_times.delete();
    foreach (us_leave_times[i]) if (us_leave_times[i] >= start && us_leave_times[i] < stop) us_times.push_back(us_leave_times[i]);
    step($sformatf("%s window of %0d cycles: %0d upstream and %0d downstream words taken, %0d upstream words left in the window shifted by %0d cycles (latency %0d to %0d), first to last output %0.1f, %0d flows",
                   name, stop - start, us_words, ds_words, left, shift, latency_min, latency_max, stream_rate(us_times), flows));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [63:0] want, input string what);
    logic [63:0] value;
    cfg_read(address, value);
    if (value !== want) fail($sformatf("%s: register %h reads %h, want %h", what, address, value, want));
  endtask

  // moves finish after their headers have left, so the counts are polled until they settle
  task automatic check_pipes(input string what);
    logic [63:0] value [4];
    logic [63:0] want [4];
    bit known;
    bit settled;
    longint start;
    start = cycle;
    settled = 1'b0;
    while (!settled) begin
      settled = 1'b1;
      for (int p = 0; p < 4; p++) begin
        want[p] = register_value(REG_PIPE + 16'(p), known);
        cfg_read(REG_PIPE + 16'(p), value[p]);
        if ((value[p] & 64'h07FF_07FF) !== want[p]) settled = 1'b0;
      end
      if (!settled && cycle - start > 3000) begin
        for (int p = 0; p < 4; p++)
          if ((value[p] & 64'h07FF_07FF) !== want[p])
            fail($sformatf("%s: PIPE %0d reads %0d valid %0d displaced, want %0d and %0d", what, p, value[p][10:0],
                           value[p][26:16], want[p][10:0], want[p][26:16]));
        settled = 1'b1;
      end
      if (!settled) clocks(50);
    end
    if (cycle - start > 200) step($sformatf("%s: PIPE counts settled after %0d cycles", what, cycle - start));
  endtask

  task automatic read_epoch(output int epoch);
    logic [63:0] value;
    cfg_read(REG_STATUS, value);
    epoch = int'(value[11:4]);
  endtask

  // A flow counts from its first header on. One whose header still waits in the bench would
  // otherwise be bound a little later, never refreshed, and age out under a live expectation.
  function automatic void collect_live();
    live_set.delete();
    for (int f = 0; f < flows; f++) if (flow_state[f] == LIVE || flow_state[f] == NEW) live_set.push_back(f);
  endfunction

  // idle flows age out while the live set keeps refreshing; returns when the pipes hold only the live set
  task automatic age_out_idle(input int divider, input int limit);
    logic [63:0] value;
    logic [5:0] reason;
    int want [4];
    int serial [4];
    int saved_ready;
    bit done;
    longint start;
    string counts;
    saved_ready = ready_pct;
    ready_pct = 100;

    // every live stamp is brought up to the current epoch before the tick speeds up
    refresh_traffic(2 * live_set.size() + 20);
    wait_us_quiet();
    for (int p = 0; p < 4; p++) want[p] = 0;
    for (int f = 0; f < flows; f++) if (flow_state[f] == LIVE) want[flow_pipe[f]]++;
    void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'(limit), 24'(divider)}, '1));
    start = cycle;
    done = 1'b0;
    while (!done) begin
      for (int p = 0; p < 4; p++) serial[p] = cfg_push(8'd0, REG_PIPE + 16'(p), '0, '0);
      refresh_traffic(100);
      done = 1'b1;
      counts = "";
      for (int p = 0; p < 4; p++) begin
        while (!reply_data.exists(serial[p])) refresh_traffic(1);
        value = reply_data[serial[p]];
        counts = {counts, $sformatf(" %0d of %0d", value[10:0], want[p])};
        if (int'(value[10:0]) != want[p]) done = 1'b0;
        if (int'(value[10:0]) < want[p]) begin
          fail($sformatf("pipe %0d holds %0d bindings, fewer than the %0d live ones", p, value[10:0], want[p]));
          done = 1'b1;
        end
      end
      if (cycle - start > 30000) begin
        fail($sformatf("idle bindings did not age out: pipes hold%s live bindings", counts));
        done = 1'b1;
      end
    end
    void'(cfg_push(8'd1, REG_AGE, 64'h78BEBC20, '1));
    for (int f = 0; f < flows; f++) if (flow_state[f] == IDLE) kill_flow(f);
    ready_pct = saved_ready;
  endtask

  function automatic void make_idle(input int f);
    if (flow_state[f] == LIVE) flow_state[f] = IDLE;
  endfunction

  // TESTS

  bit verbose = 1'b0;

  function automatic void step(input string name);
    if (verbose) $display("[%0d] %s", cycle, name);
  endfunction

  task automatic test_workload();
    power_up_reset();
    bring_up(FULL);
    thru_valid_pct = 100;
    traffic(600, 50, 1'b1, 1'b1);
    traffic(600, 10, 1'b1, 1'b1);
    measure("", 2000);
    wait_quiet();
    read_expect(REG_CNT_US, {32'd0, 32'(count_us)}, "workload");
    read_expect(REG_CNT_DS, {32'd0, 32'(count_ds)}, "workload");
    read_expect(REG_CNT_INS, {32'd0, 32'(count_ins)}, "workload");
    read_expect(REG_CNT_PUNT, {32'd0, 32'(count_punt)}, "workload");
    check_pipes("workload");
  endtask

  task automatic test_half();
    half_rule = 1'b1;
    power_up_reset();
    bring_up(HALF);
    traffic(600, 50, 1'b1, 1'b1);
    traffic(600, 10, 1'b1, 1'b1);
    measure("half_", 2000, 4);
    wait_quiet();
    step("the clamp simulation's bursts on address 0: reason 7 only where the row is full");
    clamp_bursts();
    check_pipes("half");
    read_expect(REG_CNT_US, {32'd0, 32'(count_us)}, "half");
  endtask

  task automatic test_modes();
    int f;
    int first_held;
    half_rule = 1'b1;
    power_up_reset();
    bring_up(FULL);

    step("long-lived flows in every pipe, and idle ones homed in pipes 2 and 3");
    for (int i = 0; i < 96; i++) begin
      f = new_flow(-1, -1);
      while (i >= 64 && home_pipe(flow_key[f]) < 2) begin
        kill_flow(f);
        f = new_flow(-1, -1);
      end
      us_push(upstream_word(f, 0), f);
      traffic(1, 0, 1'b0, 1'b1);
    end
    traffic(400, 5, 1'b1, 1'b1);
    wait_quiet();
    check_pipes("full");
    for (int g = 64; g < 96; g++) make_idle(g);
    collect_live();

    step("FULL to DRAIN amid traffic, then the held peak");
    ctrl(4'h1, 1'b0);

    step("back-to-back hits in the old home each move their binding");
    begin
      int moved;
      moved = 0;
      foreach (live_set[i]) if (moved < 12 && home_pipe(flow_key[live_set[i]]) >= 2) begin
        us_push(upstream_word(live_set[i], 0), live_set[i]);
        moved++;
      end
      wait_quiet();
      check_pipes("back-to-back moves");
    end
    refresh_traffic(300);
    measure("drain_", 1000);
    first_held = flows;
    measure_held("drain_", 4000);
    collect_live();
    refresh_traffic(2 * live_set.size() + 50);
    wait_quiet();
    check_pipes("drain");

    // The bindings made in the held window age out with the idle ones, since the refresh below
    // could not keep every one of them young.
    for (int g = first_held; g < flows; g++) make_idle(g);
    collect_live();

    // A tick every second ref_clk cycle, because at one a cycle the epoch wraps about as often as
    // the refresh load lets the sweep of pipes 0 and 1 finish a pass, and an entry can then meet
    // the sweep young on every pass.
    step("idle bindings in pipes 2 and 3 hold DRAIN until they age out");
    ctrl(4'h2, 1'b1);
    age_out_idle(2, 12);
    wait_quiet();
    check_pipes("drain aged");
    ctrl(4'h2, 1'b0);

    step("HALF, then the power cycle of pipes 2 and 3 with pipes 0 and 1 loaded");
    traffic(300, 10, 1'b1, 1'b1);
    wait_us_quiet();
    ctrl(4'h6, 1'b0);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    set_pg(1'b0);
    traffic(200, 10, 1'b1, 1'b1);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    ctrl(4'h2, 1'b1);
    ctrl(4'h7, 1'b1);
    ctrl(4'h3, 1'b1);
    traffic(100, 10, 1'b1, 1'b1);
    set_pg(1'b1);
    traffic(60, 10, 1'b1, 1'b1);
    wait_us_quiet();
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    ctrl(4'h2, 1'b0);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    traffic(300, 10, 1'b1, 1'b1);

    step("FILL: FULL is refused while displaced bindings remain, then traffic moves them home");
    wait_quiet();
    ctrl(4'h3, 1'b0);
    ctrl(4'h0, 1'b1);
    collect_live();
    refresh_traffic(2 * live_set.size() + 50);
    measure("fill_", 1000);
    measure_held("fill_", 4000);
    collect_live();
    refresh_traffic(2 * live_set.size() + 50);
    wait_quiet();
    check_pipes("fill");
    ctrl(4'h0, 1'b0);
    traffic(400, 10, 1'b1, 1'b1);
    wait_quiet();
    check_pipes("full again");
    read_expect(REG_CNT_US, {32'd0, 32'(count_us)}, "modes");
  endtask

  // both resets at their minimum lengths, or rst_n alone, at a chosen clk offset from a ref_clk edge
  task automatic reset_at(input int offset, input bit main, input bit reference, input bit main_long);
    @(posedge ref_clk);
    clocks(offset);
    #(period_ns * 0.37);
    if (main) begin
      rst_fall_time = $realtime;
      rst_n = 1'b0;
      reset_serial++;
      model_reset();
    end
    if (reference) ref_rst_n = 1'b0;
    fork
      begin
        if (main) begin
          #(period_ns * (main_long ? 200.0 : 8.0) + 0.002);
          rst_n = 1'b1;
          release_cycle = cycle;
        end
      end
      begin
        if (reference) begin
          #160.002;
          ref_rst_n = 1'b1;
        end
      end
    join
  endtask

  // after rst_n alone a tick of the old divider may still land, so the epoch may read up to epoch_high
  task automatic first_access_after_reset(input int epoch_high = 0);
    step("words wait at both inputs from the first cycle after release");
    void'(cfg_push(8'd0, REG_STATUS, '0, 64'hFFF, 0, epoch_high));
    ds_source.push_back(downstream_to(32'd0, 16'($urandom_range(1023, 0)), TCP, 16'd60, 1'b0));
  endtask

  task automatic test_resets();
    int epoch, earlier;
    int f;
    half_rule = 1'b1;
    power_up_reset();
    bring_up(FULL);
    thru_valid_pct = 50;
    ready_pct = 80;
    traffic(500, 30, 1'b1, 1'b1);

    step("rst_n alone in mid-traffic; old ports must no longer translate");
    fork
      traffic(100, 10, 1'b1, 1'b1);
      begin
        clocks(37);
        assert_rst();
        first_access_after_reset();
        clocks(8);
        release_rst();
      end
    join
    wait_ready();
    wait_quiet();
    begin
      int old [$];
      for (int g = 0; g < flows; g++) old.push_back(g);
      bring_up(FULL);
      for (int i = 0; i < 40 && i < old.size(); i++) begin
        f = old[i];
        if (flow_port[f] >= 0)
          ds_source.push_back(downstream_to(pub[flow_addr[f]][47:16], public_port(f), flow_key[f][7:0],
                                            16'd80, 1'b0));
      end
      wait_quiet();
      for (int i = 0; i < 40 && i < old.size(); i++) begin
        f = clone_flow(old[i]);
        us_push(upstream_word(f, 0), f);
      end
      traffic(300, 10, 1'b1, 1'b1);
    end

    step("ref_rst_n alone in mid-traffic; nothing else notices");
    fork
      traffic(400, 10, 1'b1, 1'b1);
      begin
        clocks(50);
        ref_rst_n = 1'b0;
        #160.002;
        ref_rst_n = 1'b1;
      end
    join
    wait_quiet();

    step("R12: each reset alone with the tick toggle at 1 leaves the epoch alone");
    reset_at(5, 1'b1, 1'b1, 1'b0);
    wait_ready();
    wait_quiet();
    bring_up(FULL);
    void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd255, 24'd32}, '1));
    epoch = 0;
    while (epoch == 0) begin
      clocks(200);
      read_epoch(epoch);
    end
    if (epoch != 1) fail($sformatf("epoch %0d after the first tick", epoch));
    ref_rst_n = 1'b0;
    #160.002;
    ref_rst_n = 1'b1;
    ref_clocks(8);
    cfg(8'd0, REG_STATUS, '0, 64'h7, 1, 1);
    while (epoch == 1) begin
      clocks(200);
      read_epoch(epoch);
    end
    if (epoch != 2) fail($sformatf("epoch %0d after ref_rst_n and one tick", epoch));
    traffic(100, 10, 1'b1, 1'b1);
    assert_rst();
    clocks(8);
    release_rst();
    wait_ready();
    cfg(8'd0, REG_STATUS, '0, 64'h7, 0, 0);
    clocks(1500);
    cfg(8'd0, REG_STATUS, '0, 64'h7, 0, 0);

    step("both resets together, at each clk cycle of a tick transfer, with traffic running");
    for (int offset = 0; offset < 44; offset++) begin
      configure();
      void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd255, 24'd1}, '1));
      fork
        traffic(60 + offset % 5, 20, 1'b1, 1'b1);
        reset_at(offset, 1'b1, 1'b1, offset % 4 == 3);
      join
      first_access_after_reset();
      wait_ready();
      wait_quiet();
      cfg(8'd0, REG_STATUS, '0, 64'hFFF, 0, 0);
    end

    step("rst_n alone and ref_rst_n alone across the transfer");
    for (int offset = 0; offset < 44; offset += 3) begin
      configure();
      void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd255, 24'd1}, '1));
      traffic(100, 20, 1'b1, 1'b1);
      read_epoch(earlier);
      fork
        traffic(60, 20, 1'b1, 1'b1);
        reset_at(offset, 1'b0, 1'b1, 1'b0);
      join
      wait_quiet();
      read_epoch(epoch);
      if (((epoch - earlier) & 255) > 20) fail($sformatf("epoch %0d to %0d across ref_rst_n", earlier, epoch));
      fork
        traffic(60, 20, 1'b1, 1'b1);
        reset_at(offset, 1'b1, 1'b0, 1'b0);
      join
      first_access_after_reset(2);
      wait_ready();
      wait_quiet();
      read_epoch(epoch);
      if (epoch > 2) fail($sformatf("epoch %0d after rst_n alone", epoch));
      clocks(200);
      read_epoch(earlier);
      if (earlier != epoch) fail($sformatf("epoch moved from %0d to %0d with the divider at its reset value", epoch, earlier));
    end
    bring_up(FULL);
    traffic(400, 20, 1'b1, 1'b1);
    wait_quiet();
  endtask

  task automatic test_config();
    logic [63:0] value;
    int f;
    int flows_before;
    power_up_reset();
    ready_pct = 70;

    step("reset values");
    read_expect(REG_CTRL, 64'h6, "reset");
    read_expect(REG_AFTR_HI, 64'h0, "reset");
    read_expect(REG_AFTR_LO, 64'h0, "reset");
    for (int a = 0; a < 8; a++) read_expect(REG_PUB + 16'(a), 64'h0, "reset");
    read_expect(REG_TUNNEL, 64'h4005DC, "reset");
    read_expect(REG_AGE, 64'h78BEBC20, "reset");
    read_expect(REG_STATUS, 64'h3, "reset");
    for (int p = 0; p < 4; p++) read_expect(REG_PIPE + 16'(p), 64'h0, "reset");
    for (int c = 0; c < 5; c++) read_expect(REG_CNT_US + 16'(c), 64'h0, "reset");

    step("unknown addresses and refused writes");
    for (int i = 0; i < 8; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h03 : i == 1 ? 16'h07 : i == 2 ? 16'h13 : i == 3 ? 16'h1F :
                i == 4 ? 16'h24 : i == 5 ? 16'h35 : i == 6 ? 16'h80 : 16'hFFFF;
      cfg(8'd0, address, '0);
      cfg(8'd1, address, {random32(), random32()});
    end
    cfg(8'd1, REG_STATUS, '1);
    cfg(8'h5A, REG_TUNNEL, '1);
    cfg(8'hFF, REG_CTRL, 64'h3);
    for (int p = 0; p < 4; p++) cfg(8'd1, REG_PIPE + 16'(p), '1);
    for (int c = 0; c < 5; c++) cfg(8'd1, REG_CNT_US + 16'(c), {random32(), random32()});

    step("every writable register, with bits beyond its fields set");
    cfg(8'd1, REG_AFTR_HI, '1);
    cfg(8'd1, REG_AFTR_LO, {random32(), random32()});
    for (int a = 0; a < 8; a++) cfg(8'd1, REG_PUB + 16'(a), {random32(), random32()});
    cfg(8'd1, REG_TUNNEL, '1);
    cfg(8'd1, REG_TUNNEL, {random32(), random32()});
    cfg(8'd1, REG_AGE, {random32(), random32()});
    cfg(8'd1, REG_AGE, 64'h78BEBC20);
    for (int a = 0; a < 8; a++) cfg(8'd0, REG_PUB + 16'(a), '0);

    step("CTRL steps from reset (HALF, clamps on)");
    ctrl(4'h6, 1'b1);
    ctrl(4'h7, 1'b1);
    ctrl(4'h3, 1'b1);
    ctrl(4'h4, 1'b1);
    ctrl(4'h0, 1'b1);
    ctrl(4'h5, 1'b1);
    set_pg(1'b0);
    clocks(40);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    ctrl(4'h2, 1'b1);
    set_pg(1'b1);
    clocks(40);
    ctrl(4'h2, 1'b0);
    ctrl(4'h2, 1'b1);
    ctrl(4'h0, 1'b1);
    ctrl(4'h1, 1'b1);
    ctrl(4'h3, 1'b0);
    ctrl(4'h2, 1'b1);
    ctrl(4'h1, 1'b1);
    ctrl(4'h7, 1'b1);
    ctrl(4'h0, 1'b0);
    ctrl(4'h4, 1'b1);
    ctrl(4'h2, 1'b1);
    ctrl(4'h3, 1'b1);
    ctrl(4'h5, 1'b1);
    ctrl(4'h0, 1'b1);
    ctrl(4'h1, 1'b0);
    ctrl(4'h0, 1'b1);
    ctrl(4'h3, 1'b1);
    ctrl(4'h2, 1'b0);
    ctrl(4'h1, 1'b1);
    ctrl(4'h0, 1'b1);
    ctrl(4'h6, 1'b0);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    ctrl(4'h6, 1'b1);
    ctrl(4'h2, 1'b0);
    ctrl(4'h3, 1'b0);
    ctrl(4'h0, 1'b0);

    step("traffic to load every pipe");
    configure();
    traffic(600, 40, 1'b1, 1'b1);
    wait_quiet();
    check_pipes("config load");
    for (int c = 0; c < 4; c++) cfg(8'd0, REG_CNT_US + 16'(c), '0, 64'hFFFF_FFFF);

    step("write against traffic: headers before a PUB write see the old address, after it the new one");
    for (int round = 0; round < 3; round++) begin
      int a;
      a = int'($urandom_range(6, 0));
      fork
        traffic(200, 5, 1'b1, 1'b0, a);
        begin
          clocks(60);
          void'(cfg_push(8'd1, REG_PUB + 16'(a), {16'd0, 8'd203, 8'd0, 8'(113 + round), 8'(random32()), pub[a][15:0]}, '1));
          clocks(20);
          void'(cfg_push(8'd0, REG_CNT_US, '0, 64'hFFFF_FFFF));
          clocks(20);
          void'(cfg_push(8'd0, REG_CNT_INS, '0, 64'hFFFF_FFFF));
        end
      join
      wait_quiet();
    end

    step("hop limit and MTU, with downstream quiet around the write");
    cfg(8'd1, REG_TUNNEL, {40'd0, 8'd17, 16'd1400});
    traffic(300, 10, 1'b1, 1'b1);
    wait_quiet();
    cfg(8'd1, REG_TUNNEL, {40'd0, 8'd255, 16'd1500});

    step("counters once quiet");
    traffic(300, 10, 1'b1, 1'b1);
    wait_quiet();
    for (int c = 0; c < 4; c++) cfg(8'd0, REG_CNT_US + 16'(c), '0, 64'hFFFF_FFFF);
    check_pipes("config counters");

    step("the age tick: a short divider moves the epoch at the ref_clk rate");
    begin
      int e0, e1;
      cfg(8'd1, REG_AGE, {32'd0, 8'd255, 24'd3});
      read_epoch(e0);
      ref_clocks(60);
      read_epoch(e1);
      if (((e1 - e0) & 255) < 17 || ((e1 - e0) & 255) > 22)
        fail($sformatf("epoch moved %0d ticks in 60 ref_clk cycles with divider 3", (e1 - e0) & 255));
      cfg(8'd1, REG_AGE, 64'h78BEBC20);
    end

    step("age-outs counted, ports freed, no downstream translation afterwards");
    begin
      int aged;
      logic [63:0] age0, age1;
      cfg_read(REG_CNT_AGE, age0);
      aged = 0;
      for (int g = 0; g < flows; g++) if (flow_state[g] == LIVE && aged < 12) begin
        make_idle(g);
        aged++;
      end
      collect_live();
      age_out_idle(1, 12);
      wait_quiet();
      cfg_read(REG_CNT_AGE, age1);
      if (age1 - age0 != 64'(aged)) fail($sformatf("CNT_AGE moved by %0d for %0d idle bindings", age1 - age0, aged));
      check_pipes("after aging");
    end

    step("flush: every binding goes, downstream to the old ports is punted, the flows bind again");
    begin
      int old [$];
      for (int g = 0; g < flows; g++) if (flow_state[g] == LIVE && flow_port[g] >= 0) old.push_back(g);
      wait_quiet();
      void'(cfg_push(8'd1, REG_CTRL, 64'h8, '1));
      void'(cfg_push(8'd0, REG_STATUS, '0, 64'h7));
      wait_quiet(300);
      check_pipes("flush");
      read_expect(REG_CTRL, 64'h0, "flush");
      foreach (old[i]) if (i < 30)
        ds_source.push_back(downstream_to(pub[flow_addr[old[i]]][47:16], public_port(old[i]),
                                          flow_key[old[i]][7:0], 16'd100, 1'b0));
      wait_quiet();
      foreach (old[i]) if (i < 30) begin
        f = clone_flow(old[i]);
        us_push(upstream_word(f, 0), f);
      end
      traffic(300, 10, 1'b1, 1'b1);
      wait_quiet();
      check_pipes("after flush");
    end
  endtask

  task automatic test_punts();
    logic [1023:0] up [96];
    logic [1535:0] down [96];
    int f;
    power_up_reset();
    bring_up(FULL);
    ready_pct = 90;
    traffic(300, 50, 1'b1, 1'b1);

    step("the model's upstream vectors, against the configured AFTR");
    $readmemh("tests/cases/upstream_vectors.hex", up);
    for (int i = 0; i < 96; i++) begin
      logic [511:0] word;
      logic [127:0] vector_aftr;
      word = up[i][1023:512];
      vector_aftr = up[i][511:384];
      word[319:192] = aftr ^ (word[319:192] ^ vector_aftr);
      word[511:496] = take_id();
      if (up[i][335:328] == 0) begin
        if (!slot_free(upstream_key(word))) continue;
        f = add_flow(upstream_key(word));
        us_push(word, f);
      end
      else us_push(word, -1);
      if (i % 3 == 0) traffic(1, 10, 1'b0, 1'b1);
    end
    wait_quiet();

    step("the model's downstream vectors that fail on the header alone");
    $readmemh("tests/cases/downstream_vectors.hex", down);
    for (int i = 0; i < 96; i++) begin
      int reason;
      reason = int'(down[i][687:680]);
      if (reason == 2 || reason == 3 || reason == 4 || reason == 6) ds_source.push_back(down[i][1535:1024]);
    end
    traffic(100, 10, 1'b1, 1'b1);
    wait_quiet();

    step("downstream 9 and 10, R13");
    for (int i = 0; i < 24; i++) begin
      int a;
      f = pick_known();
      if (f < 0) break;
      a = flow_addr[f];
      ds_source.push_back(downstream_to(pub[a][47:16] ^ 32'h0100_0000, public_port(f), flow_key[f][7:0], 16'd60, 1'b0));
      ds_source.push_back(downstream_to(pub[a][47:16], pub[a][15:0] - 16'd1, flow_key[f][7:0], 16'd60, 1'b0));
      ds_source.push_back(downstream_to(pub[a][47:16], pub[a][15:0] + 16'd1024, flow_key[f][7:0], 16'd60, 1'b0));
      ds_source.push_back(downstream_to(pub[a][47:16], public_port(f), flow_key[f][7:0] == TCP ? UDP : TCP,
                                        16'd60, 1'b0));
      ds_source.push_back(downstream_to(pub[(a + 1) % 8][47:16], pub[(a + 1) % 8][15:0] + 16'(flow_port[f]),
                                        flow_key[f][7:0], 16'd60, 1'b0));
      ds_source.push_back(downstream_word(f, 0, 1'b0));
    end
    wait_quiet();

    step("fragments with MTU 1500 and DF");
    for (int i = 0; i < 40; i++) begin
      f = pick_known();
      if (f < 0) break;
      ds_source.push_back(downstream_word(f, i % 4 == 0 ? 16'd1460 : i % 4 == 1 ? 16'd1461 : 16'($urandom_range(9000, 1461)),
                                          i % 8 == 5));
    end
    wait_quiet();

    step("MTU 100: 63 fragments fit, 64 are punted");
    cfg(8'd1, REG_TUNNEL, {40'd0, 8'd64, 16'd100});
    for (int i = 0; i < 12; i++) begin
      f = pick_known();
      if (f < 0) break;
      ds_source.push_back(downstream_word(f, i % 3 == 0 ? 16'd3024 : i % 3 == 1 ? 16'd3025 : 16'($urandom_range(3024, 61)), 1'b0));
    end
    wait_quiet();

    // Each pair arrives back to back, so that the second header is counted while the first is.
    step("fragment counts at whole multiples of the fragment size and one byte on either side");
    for (int m = 0; m < 4; m++) begin
      int mtu, chunk, length;
      mtu = m == 0 ? 1500 : m == 1 ? 1280 : m == 2 ? 576 : 100;
      chunk = (mtu - 48) / 8 * 8;
      cfg(8'd1, REG_TUNNEL, {40'd0, 8'd64, 16'(mtu)});
      for (int k = 2; k <= 63; k = k < 8 ? k + 1 : 2 * k - 1) begin
        for (int side = 0; side < 3; side++) begin
          length = k * chunk + (side == 0 ? 0 : side == 1 ? 1 : -8);
          if (length > 65535 || length + 40 <= mtu) continue;
          f = pick_known();
          if (f < 0) break;
          ds_source.push_back(downstream_word(f, 16'(length), 1'b0));
          ds_source.push_back(downstream_word(f, 16'(length), 1'b0));
          wait_quiet(4);
        end
      end
    end

    step("MTUs too small for a fragment: punted with 12, or with 11 under DF");
    for (int m = 0; m < 2; m++) begin
      cfg(8'd1, REG_TUNNEL, {40'd0, 8'd64, m == 0 ? 16'd40 : 16'd52});
      for (int i = 0; i < 6; i++) begin
        f = pick_known();
        if (f < 0) break;
        ds_source.push_back(downstream_word(f, 16'(60 + 100 * i), 1'(i % 2)));
      end
      wait_quiet();
    end
    cfg(8'd1, REG_TUNNEL, {40'd0, 8'd64, 16'd1500});

    step("reason 7: a row fills; the number of ways is learned from the first refusal");
    begin
      int target;
      int ways;
      bit refused;
      logic [127:0] tunnel;
      logic [31:0] inner;
      target = -1;
      for (int s = 0; s < 1024 && target < 0; s++) if (slot_use[s] == 0) target = s;
      tunnel = tunnel_for(-1);
      inner = {8'd10, 24'(random32())};
      ways = 0;
      refused = 1'b0;
      for (int i = 0; i < 6; i++) begin
        logic [15:0] port;
        // bits 7:2 of the port stay as given, so that every key differs
        port = port_for_slot(tunnel, inner, {8'(random32()), 6'(i), 2'(random32())}, TCP, target);
        f = add_flow(make_key(tunnel, inner, port, TCP));
        wait_us_quiet();
        flex_result = 0;
        begin
          us_item_t item;
          item.word = upstream_word(f, 0);
          item.flow = f;
          item.kind = KIND_FLEX;
          item.serial = -1;
          item.mask = '0;
          item.epoch_low = -1;
          item.epoch_high = -1;
          us_source.push_back(item);
        end
        while (flex_result == 0) @(posedge clk);
        if (flex_result == 1) begin
          if (refused) fail("row took a binding after refusing one");
          ways++;
        end
        else if (!refused) begin
          refused = 1'b1;
          if (ways < 2 || ways > 4) fail($sformatf("row full after %0d bindings", ways));
        end
      end
      if (!refused) fail("row never full");
      step($sformatf("a row holds %0d bindings", ways));
    end
    wait_quiet();
    read_expect(REG_CNT_PUNT, {32'd0, 32'(count_punt)}, "punts");

    step("pairs of lookups at every spacing up to 40 cycles, the second on another address");
    lookup_pairs(40);
    read_expect(REG_CNT_US, {32'd0, 32'(count_us)}, "lookup pairs");
  endtask

  // The hold pops its head while the sums of the entry behind it are still on their way into
  // the entry. One of these spacings puts that pop in the very cycle in which the sums land.
  task automatic lookup_pairs(input int widest);
    int saved_ready;
    int first, second;
    logic [511:0] word;
    saved_ready = ready_pct;
    ready_pct = 100;
    for (int gap = 0; gap <= widest; gap++) begin
      first = -1;
      second = -1;
      for (int attempt = 0; attempt < 20 && first < 0; attempt++) first = pick_known();
      for (int attempt = 0; attempt < 40 && (second < 0 || flow_addr[second] == flow_addr[first]); attempt++)
        second = pick_known();
      if (first < 0 || second < 0 || flow_addr[second] == flow_addr[first]) begin
        fail("bench: no two known flows on different addresses");
        break;
      end
      wait_quiet(4);
      word = upstream_word(first, 0);
      word[111:96] = ipv4_checksum(word[191:32]);
      sums_checked[word[511:496]] = 1'b1;
      us_push(word, first);
      while (us_source.size() != 0 || us_in_valid) @(posedge clk);
      clocks(gap);
      word = upstream_word(second, 0);
      word[111:96] = ipv4_checksum(word[191:32]);
      sums_checked[word[511:496]] = 1'b1;
      us_push(word, second);
    end
    wait_quiet();
    if (sums_checked.size() != 0) fail($sformatf("lookup pairs: %0d headers did not leave", sums_checked.size()));
    ready_pct = saved_ready;
  endtask

  // PORT ALLOCATION

  // a new flow in a slot that no flow of the run uses, so that its row has room in FULL
  function automatic int empty_slot_flow(input int address_index);
    int slot;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      slot = int'($urandom_range(1023, 0));
      if (slot_use[slot] == 0) return slot_flow(address_index, slot);
    end
    fail("bench: no empty slot");
    return slot_flow(address_index, slot);
  endfunction

  // every flow of a burst bound, and the counters moved by exactly its new flows
  task automatic expect_bound(input int burst [$], input logic [63:0] inserted, input logic [63:0] punted,
                              input string what);
    int lost;
    lost = 0;
    foreach (burst[i]) begin
      if (flow_state[burst[i]] == LIVE && flow_port[burst[i]] >= 0) continue;
      if (lost == 0)
        fail($sformatf("%s: flow %0d not bound with %0d ports of address %0d free", what, burst[i],
                       1024 - addr_bound[flow_addr[burst[i]]], flow_addr[burst[i]]));
      lost++;
    end
    read_expect(REG_CNT_INS, inserted + 64'(burst.size()), what);
    read_expect(REG_CNT_PUNT, punted, what);
    step($sformatf("%s: %0d of %0d new flows bound", what, burst.size() - lost, burst.size()));
  endtask

  // No row fills and every address keeps most of its ports free, so every new flow must be bound.
  // Every fourth header of a later burst on the one address repeats an earlier flow, whose hit gives
  // its port back. The burst over all addresses makes the refills take turns, so pools run dry.
  // The flows on the lowest 64 ports then age out while the others are refreshed, and the last
  // burst is larger than the freed ports, so it must pass over the bound ones to the free ports.
  task automatic port_bursts(input int address_index);
    int burst [$];
    int gaps [6] = '{0, 3, 10, 40, 150, 1};
    logic [63:0] inserted, punted;
    cfg_read(REG_CNT_INS, inserted);
    cfg_read(REG_CNT_PUNT, punted);
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < 48; i++) begin
        burst.push_back(empty_slot_flow(address_index));
        send(burst[$]);
        if (b > 0 && i % 4 == 3) send(burst[$urandom_range(48 * b - 1, 0)]);
      end
      while (us_source.size() != 0) @(posedge clk);
      clocks(gaps[b]);
    end
    wait_quiet();
    expect_bound(burst, inserted, punted, "port bursts");

    cfg_read(REG_CNT_INS, inserted);
    begin
      int spread [$];
      for (int i = 0; i < 96; i++) begin
        spread.push_back(empty_slot_flow(int'($urandom_range(7, 0))));
        send(spread[$]);
      end
      wait_quiet();
      expect_bound(spread, inserted, punted, "burst over every address");
    end

    live_set.delete();
    for (int f = 0; f < flows; f++) begin
      if (flow_state[f] != LIVE) continue;
      if (flow_addr[f] == address_index && flow_port[f] < 64) make_idle(f);
      else live_set.push_back(f);
    end
    age_out_idle(1, 24);
    wait_quiet();
    cfg_read(REG_CNT_INS, inserted);
    cfg_read(REG_CNT_PUNT, punted);
    burst.delete();
    for (int i = 0; i < 96; i++) begin
      burst.push_back(empty_slot_flow(address_index));
      send(burst[$]);
    end
    wait_quiet();
    expect_bound(burst, inserted, punted, "burst over the low ports freed");
  endtask

  // The upstream traffic of the four-state clamp simulation, in HALF: six bursts of eight new flows
  // on address 0. Their keys fall in rows 187 and 190 of pipes 0 and 1, four ways each, so the later
  // bursts are punted with reason 7 for full rows while the address has its ports free.
  task automatic clamp_bursts();
    int held [int];
    int burst [$];
    int place, want_punts, punts, full_rows;
    logic [127:0] tunnel;
    logic [63:0] punted;
    int f;
    cfg_read(REG_CNT_PUNT, punted);
    want_punts = 0;
    for (int b = 0; b < 6; b++) begin
      for (int n = 0; n < 8; n++) begin
        tunnel = {96'h20010DB8_00000000_00000000, 32'((20 * b + n) * 8 + 1)};
        f = add_flow(make_key(tunnel, 32'hC0A8_0002 + 32'(n), 16'(1024 + n), n % 2 == 1 ? UDP : TCP));
        if (flow_addr[f] != 0) fail($sformatf("bench: clamp burst flow on address %0d", flow_addr[f]));
        place = 256 * insert_pipe(flow_key[f]) + key_row(flow_key[f]);
        if (!held.exists(place)) held[place] = row_fill(insert_pipe(flow_key[f]), key_row(flow_key[f]));
        if (held[place] >= WAYS) want_punts++;
        else held[place]++;
        burst.push_back(f);
        send(f);
      end
      wait_quiet();
    end
    punts = 0;
    full_rows = 0;
    foreach (burst[i]) if (flow_state[burst[i]] == DEAD) punts++;
    foreach (held[k]) if (held[k] >= WAYS) full_rows++;
    if (punts != want_punts)
      fail($sformatf("clamp bursts: %0d of 48 new flows punted, %0d found full rows", punts, want_punts));
    read_expect(REG_CNT_PUNT, punted + 64'(want_punts), "clamp bursts");
    step($sformatf("clamp bursts: %0d bound, %0d punted with reason 7 in %0d full rows, %0d ports of address 0 bound",
                   48 - punts, punts, full_rows, addr_bound[0]));
  endtask

  task automatic test_pool();
    int first [$];
    int full_set [$];
    logic [127:0] tunnel;
    logic [31:0] inner;
    int a, b;
    int f;
    power_up_reset();
    bring_up(FULL);
    ready_pct = 100;

    step("bursts of new flows on address 0 with its ports free are all bound");
    port_bursts(0);
    void'(cfg_push(8'd1, REG_CTRL, 64'h8, '1));
    wait_quiet(300);
    check_pipes("port bursts flushed");

    step("R1: new keys from one tunnel source in consecutive words, with a repeated key among them");
    tunnel = tunnel_for(1);
    for (int i = 0; i < 64; i++) begin
      f = add_flow(make_key(tunnel, 32'h0A00_0001, port_for_slot(tunnel, 32'h0A00_0001, 16'(i), UDP, 4 * i + i % 4), UDP));
      us_push(upstream_word(f, 0), f);
      if (i % 8 == 3) us_push(upstream_word(f, 0), f);
      first.push_back(f);
    end
    wait_quiet();
    traffic(200, 10, 1'b1, 1'b1, 1);
    wait_quiet();

    step("one address with every port bound");
    a = 5;
    tunnel = tunnel_for(a);
    inner = 32'h0A01_0203;
    for (int s = 0; s < 1024; s++) begin
      f = add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), TCP, s), TCP));
      us_push(upstream_word(f, 0), f);
      full_set.push_back(f);
      while (us_source.size() > 8) @(posedge clk);
    end
    wait_quiet();
    if (addr_bound[a] != 1024) fail($sformatf("bench: %0d bindings on the full address", addr_bound[a]));

    step("new keys on it are punted with 7; established flows, other addresses and config carry on");
    for (int i = 0; i < 64; i++) begin
      if (i % 4 == 0) begin
        logic [183:0] key;
        key = make_key(tunnel, 32'h0A09_0000 + 32'(i), 16'(random32()), UDP);
        f = add_flow(key);
        us_push(upstream_word(f, 0), f);
      end
      f = full_set[$urandom_range(1023, 0)];
      us_push(upstream_word(f, 0), f);
      ds_source.push_back(downstream_word(f, 0, 1'b0));
      b = (a + 1 + i % 6) % 8;
      f = new_flow(b == 7 ? 0 : b, -1);
      us_push(upstream_word(f, 0), f);
      if (i % 16 == 0) void'(cfg_push(8'd0, REG_CNT_US, '0, 64'hFFFF_FFFF));
      clocks(2);
    end
    wait_quiet();
    read_expect(REG_CNT_PUNT, {32'd0, 32'(count_punt)}, "pool");

    step("every binding ages out, the ports come free and are bound again");
    begin
      int old [$];
      logic [63:0] age0, age1;
      int bound;
      cfg_read(REG_CNT_AGE, age0);
      bound = 0;
      for (int g = 0; g < flows; g++) if (flow_state[g] == LIVE) begin
        make_idle(g);
        bound++;
      end
      foreach (full_set[i]) if (i < 48) old.push_back(full_set[i]);
      live_set.delete();
      age_out_idle(1, 2);
      wait_quiet();
      cfg_read(REG_CNT_AGE, age1);
      if (age1 - age0 != 64'(bound)) fail($sformatf("CNT_AGE moved by %0d for %0d bindings", age1 - age0, bound));
      foreach (old[i])
        ds_source.push_back(downstream_to(pub[a][47:16], public_port(old[i]), TCP, 16'd60, 1'b0));
      wait_quiet();
      foreach (old[i]) begin
        f = clone_flow(old[i]);
        us_push(upstream_word(f, 0), f);
      end
      traffic(300, 20, 1'b1, 1'b1, a);
      wait_quiet();
      check_pipes("pool end");
    end

    // The pipe commits one write in four cycles at most while requests keep coming, so a burst
    // into one pipe fills its pending table.
    step("bursts of new keys into one pipe, each pipe in turn, then a hit and a READ of each");
    for (int p = 0; p < 4; p++) begin
      int burst [$];
      for (int i = 0; i < 24; i++) begin
        burst.push_back(slot_flow(-1, 4 * fresh_row() + p));
        send(burst[$]);
      end
      wait_quiet();
      foreach (burst[i]) begin
        send(burst[i]);
        send_down(burst[i], 1);
      end
      wait_quiet();
    end
    check_pipes("bursts");

    step("FLUSH with every port of one address bound frees them all");
    begin
      int old [$];
      a = 3;
      tunnel = tunnel_for(a);
      inner = 32'h0A02_0304;
      for (int s = 0; s < 1024; s++) begin
        f = add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), UDP, s), UDP));
        us_push(upstream_word(f, 0), f);
        if (s < 32) old.push_back(f);
        while (us_source.size() > 8) @(posedge clk);
      end
      wait_quiet();
      if (addr_bound[a] != 1024) fail($sformatf("bench: %0d bindings on the full address", addr_bound[a]));
      void'(cfg_push(8'd1, REG_CTRL, 64'h8, '1));
      wait_quiet(300);
      check_pipes("flush of a full address");
      for (int s = 0; s < 1024; s++) begin
        f = add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), TCP, s), TCP));
        us_push(upstream_word(f, 0), f);
        while (us_source.size() > 8) @(posedge clk);
      end
      foreach (old[i]) send_down(old[i], 1);
      wait_quiet();
      if (addr_bound[a] != 1024) fail($sformatf("bench: %0d bindings after the flush", addr_bound[a]));
      check_pipes("full address after the flush");
    end

    step("FLUSH, then every port of address 0 handed out exactly once, and the next new flow punted");
    flush_fill_address(0);
  endtask

  // Address 0 owns the first rows of the bitmap, which the clear after FLUSH writes first.
  task automatic flush_fill_address(input int address_index);
    int burst [$];
    int owner [1024];
    int missing [$];
    int f, newcomer, handed;
    logic [127:0] tunnel;
    logic [31:0] inner;
    logic [63:0] inserted, punted;
    string list;
    void'(cfg_push(8'd1, REG_CTRL, 64'h8, '1));
    wait_quiet(300);
    check_pipes("flush before the fill");
    cfg_read(REG_CNT_INS, inserted);
    cfg_read(REG_CNT_PUNT, punted);

    // one flow in each slot, so that no row fills
    tunnel = tunnel_for(address_index);
    inner = 32'h0A03_0405;
    for (int s = 0; s < 1024; s++) begin
      f = add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), UDP, s), UDP));
      send(f);
      burst.push_back(f);
      while (us_source.size() > 8) @(posedge clk);
    end
    wait_quiet();

    for (int p = 0; p < 1024; p++) owner[p] = -1;
    handed = 0;
    foreach (burst[i]) begin
      f = burst[i];
      if (flow_state[f] != LIVE || flow_port[f] < 0) continue;
      if (owner[flow_port[f]] >= 0)
        fail($sformatf("fill: port %0d of address %0d handed to flows %0d and %0d", flow_port[f], address_index,
                       owner[flow_port[f]], f));
      owner[flow_port[f]] = f;
      handed++;
    end
    // ports never handed out, as ranges
    list = "";
    for (int p = 0; p < 1024; p++) if (owner[p] < 0) begin
      missing.push_back(p);
      if (p == 1023 || owner[p + 1] >= 0) begin
        int low;
        low = p;
        while (low > 0 && owner[low - 1] < 0) low--;
        list = {list, low == p ? $sformatf(" %0d", p) : $sformatf(" %0d-%0d", low, p)};
      end
    end
    if (missing.size() != 0)
      fail($sformatf("fill: %0d of 1024 ports of address %0d handed out, never handed:%s", handed, address_index, list));
    read_expect(REG_CNT_INS, inserted + 64'd1024, "fill");
    read_expect(REG_CNT_PUNT, punted, "fill");

    // the address is full: a new key is punted with reason 7, and the bound flows still translate
    newcomer = add_flow(make_key(tunnel, inner + 32'd1, 16'(random32()), TCP));
    send(newcomer);
    for (int i = 0; i < 16; i++) begin
      send(burst[i * 64 + 63]);
      send_down(burst[i * 64], 1);
    end
    wait_quiet();
    read_expect(REG_CNT_PUNT, punted + 64'd1, "fill: new flow on the full address");
    step($sformatf("fill: %0d of 1024 ports of address %0d handed out", handed, address_index));
  endtask

  // MOVES AND PORT OWNERSHIP

  // a new flow on a chosen address whose key hashes to a chosen slot, so to a chosen home pipe and row
  function automatic int slot_flow(input int address_index, input int slot);
    logic [127:0] tunnel;
    logic [31:0] inner;
    tunnel = tunnel_for(address_index);
    inner = {8'd10, 24'(random32())};
    return add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), TCP, slot), TCP));
  endfunction

  // a row that no flow of the run uses in any pipe
  function automatic int fresh_row();
    int row;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      row = int'($urandom_range(255, 0));
      if (slot_use[4 * row] + slot_use[4 * row + 1] + slot_use[4 * row + 2] + slot_use[4 * row + 3] == 0) return row;
    end
    fail("bench: no free row");
    return 0;
  endfunction

  task automatic send(input int f);
    us_push(upstream_word(f, 0), f);
  endtask

  // Short headers, so that none fragments. With either set the binding may expire before the
  // READ, and a punt with reason 10 is then accepted instead of the translation.
  task automatic send_down(input int f, input int count, input bit either = 1'b0);
    logic [511:0] word;
    for (int i = 0; i < count; i++) begin
      word = downstream_word(f, 16'd60, 1'b0);
      if (either) ds_either_id[word[511:496]] = 1'b1;
      ds_source.push_back(word);
    end
  endtask

  task automatic send_all(ref int chosen [$]);
    foreach (chosen[i]) begin
      send(chosen[i]);
      while (us_source.size() > 8) @(posedge clk);
    end
    wait_quiet();
  endtask

  task automatic refresh_all();
    collect_live();
    send_all(live_set);
  endtask

  // The divider at its largest value stops the epoch. A tick already on its way may still land,
  // so the epoch is read after a few ref_clk cycles.
  task automatic hold_epoch(input int limit, output int epoch);
    cfg(8'd1, REG_AGE, {32'd0, 8'(limit), 24'hFF_FFFF});
    ref_clocks(6);
    read_epoch(epoch);
  endtask

  // one tick every ref_clk cycle until the epoch has moved on by at least the given number of ticks
  task automatic run_epoch(input int ticks, input int limit, output int epoch);
    int previous, now, moved;
    read_epoch(previous);
    cfg(8'd1, REG_AGE, {32'd0, 8'(limit), 24'd1});
    moved = 0;
    while (moved < ticks) begin
      clocks(20);
      read_epoch(now);
      moved += (now - previous) & 255;
      previous = now;
    end
    hold_epoch(limit, epoch);
  endtask

  task automatic poll_register(input logic [15:0] address, input logic [63:0] mask, input logic [63:0] want,
                               input int limit, input string what);
    logic [63:0] value;
    longint start;
    start = cycle;
    cfg_read(address, value);
    while ((value & mask) !== want) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: register %h reads %h after %0d cycles, want %h under mask %h", what, address, value,
                       cycle - start, want, mask));
        return;
      end
      clocks(40);
      cfg_read(address, value);
    end
  endtask

  task automatic expect_age_count(input logic [63:0] reports_before, input int reports, input string what);
    logic [63:0] value;
    cfg_read(REG_CNT_AGE, value);
    if (value - reports_before != 64'(reports))
      fail($sformatf("%s: CNT_AGE moved by %0d, want %0d", what, value - reports_before, reports));
  endtask

  // R18: MOVE_IN into a full row. The binding stays and keeps translating, but lookups in its old
  // home never refresh it, so it ages out with a report while its headers keep coming.
  task automatic r18_full_row(input int old_pipe, input int new_pipe, input bit fill);
    int row, flow, epoch, stamp;
    int blockers [$];
    logic [63:0] reports;
    string name;
    name = fill ? "R18 in FILL" : "R18 in DRAIN";
    row = fresh_row();
    read_epoch(stamp);
    flow = slot_flow(-1, 4 * row + (fill ? new_pipe : old_pipe));
    send(flow);
    wait_quiet();
    if (fill) ctrl(4'h3, 1'b0);
    for (int i = 0; i < WAYS; i++) begin
      blockers.push_back(slot_flow(-1, 4 * row + new_pipe));
      send(blockers[$]);
    end
    wait_quiet();
    if (!fill) ctrl(4'h1, 1'b0);
    if (flow_pipe[flow] != old_pipe || row_fill(new_pipe, row) != WAYS)
      fail($sformatf("bench: %s set-up in pipes %0d and %0d", name, flow_pipe[flow], row_fill(new_pipe, row)));
    send_down(flow, 3);
    for (int i = 0; i < 4; i++) begin
      send(flow);
      clocks(30);
      send_down(flow, 2);
      wait_quiet();
    end
    check_pipes({name, ": binding after the given-up moves"});
    if (fill) ctrl(4'h0, 1'b1);

    // every other binding is refreshed after the epoch has moved, the one in the old home is not
    fork
      run_epoch(6, 255, epoch);
      repeat (6) begin
        send(flow);
        clocks(60);
      end
    join
    wait_quiet();
    refresh_all();
    send(flow);
    wait_quiet();
    cfg_read(REG_CNT_AGE, reports);
    hold_epoch(((epoch - stamp) & 255) - 1, epoch);
    poll_register(REG_PIPE + 16'(old_pipe), 64'h7FF, 64'(pipe_valid(old_pipe) - 1), 9000,
                  {name, ": the binding held in its old home did not age out"});
    kill_flow(flow);
    expect_age_count(reports, 1, name);
    hold_epoch(255, epoch);
    check_pipes({name, ": after the age-out"});

    // the step that the binding held back is taken, and the port is free
    ctrl(fill ? 4'h0 : 4'h2, 1'b0);
    send_down(flow, 2);
    wait_quiet();
    send(flow);
    wait_quiet();
  endtask

  // R19: downstream headers of a binding in a move. Those that read the map before it was
  // pointed at the new entry hold the MOVE_OUT back until their READs have been answered, so
  // every header is translated.
  task automatic r19_reads(input int flows_held [$], input int flows_streamed [$], input string name);
    foreach (flows_held[i]) begin
      ds_hold_out = 1'b1;
      send_down(flows_held[i], 32);
      clocks(60);
      send(flows_held[i]);
      clocks(120 + 60 * i);
      send_down(flows_held[i], 3);
      clocks(40);
      ds_hold_out = 1'b0;
      wait_quiet();
    end
    foreach (flows_streamed[i]) begin
      send_down(flows_streamed[i], 40);
      clocks(2 + 5 * i);
      send(flows_streamed[i]);
      wait_quiet();
    end
    check_pipes({name, ": after the moves"});
    foreach (flows_held[i]) send_down(flows_held[i], 2);
    foreach (flows_streamed[i]) send_down(flows_streamed[i], 2);
    wait_quiet();
  endtask

  task automatic test_moves();
    int epoch;
    int held [$];
    int streamed [$];
    half_rule = 1'b1;
    power_up_reset();
    bring_up(FULL);
    hold_epoch(255, epoch);

    step("R18: MOVE_IN into a full row in DRAIN, then HALF once the binding aged out");
    r18_full_row(2, 0, 1'b0);
    step("R18: MOVE_IN into a full row in FILL, then FULL once the binding aged out");
    r18_full_row(1, 3, 1'b1);

    step("R19 in DRAIN: downstream headers before, during and after each move");
    for (int i = 0; i < 6; i++) begin
      int f;
      f = slot_flow(-1, 4 * fresh_row() + 2 + i % 2);
      send(f);
      if (i < 3) held.push_back(f);
      else streamed.push_back(f);
    end
    wait_quiet();
    ctrl(4'h1, 1'b0);
    r19_reads(held, streamed, "R19 in DRAIN");

    step("R19 in FILL: the same flows move back home");
    refresh_all();
    check_pipes("DRAIN before HALF");
    ctrl(4'h2, 1'b0);
    ctrl(4'h3, 1'b0);
    r19_reads(held, streamed, "R19 in FILL");
    refresh_all();
    ctrl(4'h0, 1'b0);
    traffic(300, 20, 1'b1, 1'b1);
    wait_quiet();
    check_pipes("moves end");

    // Stamps from just before the epoch wraps are young just after it, while the epoch is still
    // below the age limit. A full sweep pass runs before the bindings are looked at again.
    step("young bindings in every way of every pipe across the wrap of the epoch");
    for (int p = 0; p < 4; p++) begin
      int row;
      row = fresh_row();
      for (int w = 0; w < WAYS; w++) send(slot_flow(-1, 4 * row + p));
    end
    wait_quiet();
    read_epoch(epoch);
    run_epoch((236 - epoch) & 255, 255, epoch);
    refresh_all();
    read_epoch(epoch);
    run_epoch((260 - epoch) & 255, 255, epoch);
    hold_epoch(100, epoch);
    if (epoch > 40) fail($sformatf("bench: epoch %0d too far past the wrap", epoch));
    begin
      logic [63:0] reports;
      cfg_read(REG_CNT_AGE, reports);
      clocks(4 * 256 * WAYS + 500);
      expect_age_count(reports, 0, "young bindings across the wrap");
    end
    check_pipes("across the wrap");
    refresh_all();
    collect_live();
    foreach (live_set[i]) if (flow_port[live_set[i]] >= 0) send_down(live_set[i], 1);
    wait_quiet();
    hold_epoch(255, epoch);
  endtask

  // A move is held open by downstream headers that read the old pointer and cannot finish while
  // ds_out is not ready. Its old entry expires meanwhile, so the count that would block the mode
  // step is zero and only the move refuses the step (R20).
  task automatic r20_step(input int flow, input int old_pipe, input int stamp, input bit fill);
    int epoch;
    logic [63:0] reports;
    string name;
    name = fill ? "R20 in FILL" : "R20 in DRAIN";
    ds_hold_out = 1'b1;
    send_down(flow, 32, 1'b1);
    clocks(80);
    moves_open = 1;
    send(flow);
    clocks(200);
    cfg_read(REG_CNT_AGE, reports);
    read_epoch(epoch);
    hold_epoch(((epoch - stamp) & 255) - 1, epoch);
    if (fill) poll_register(REG_PIPE + 16'(old_pipe), 64'h07FF_0000, 64'h0, 9000, {name, ": old entry not aged out"});
    else poll_register(REG_PIPE + 16'(old_pipe), 64'h7FF, 64'h0, 9000, {name, ": old entry not aged out"});
    ctrl(fill ? 4'h0 : 4'h2, 1'b1);
    read_expect(REG_CTRL, fill ? 64'h3 : 64'h1, name);
    ds_hold_out = 1'b0;
    moves_open = 0;
    wait_quiet();
    expect_age_count(reports, 1, name);
    hold_epoch(255, epoch);
    check_pipes({name, ": after the move"});
    ctrl(fill ? 4'h0 : 4'h2, 1'b0);
    send_down(flow, 2);
    wait_quiet();
  endtask

  task automatic test_ownership();
    int epoch, start, stamp;
    int address;
    int row;
    int flow, flow_fill, flow_drain, newcomer;
    int slots [$];
    logic [63:0] reports;
    half_rule = 1'b1;
    power_up_reset();
    configure();
    clocks(30);
    ctrl(4'h2, 1'b0);
    hold_epoch(255, start);
    address = 5;

    step("R20 in FILL: FULL refused during a move whose old entry has aged out");
    flow_fill = slot_flow(1, 4 * fresh_row() + 3);
    send(flow_fill);
    wait_quiet();
    ctrl(4'h3, 1'b0);
    run_epoch(10, 255, stamp);
    r20_step(flow_fill, 1, start, 1'b1);

    step("R20 in DRAIN: HALF refused during a move whose old entry has aged out");
    flow_drain = slot_flow(2, 4 * fresh_row() + 2);
    send(flow_drain);
    wait_quiet();
    ctrl(4'h1, 1'b0);
    run_epoch(10, 255, epoch);
    send(flow_fill);
    wait_quiet();
    r20_step(flow_drain, 2, stamp, 1'b0);

    step("R21 and R22: one address with every port bound, and a displaced binding on it");
    row = fresh_row();
    read_epoch(stamp);
    flow = slot_flow(address, 4 * row + 2);
    send(flow);
    wait_quiet();
    ctrl(4'h3, 1'b0);
    for (int s = 0; s < 1024; s++) begin
      int r;
      r = s / 4;
      if (s % 4 < 2 && slot_use[4 * r] + slot_use[4 * r + 1] + slot_use[4 * r + 2] + slot_use[4 * r + 3] == 0)
        slots.push_back(s);
    end
    for (int i = 0; i < 1023; i++) begin
      send(slot_flow(address, slots[i % slots.size()]));
      while (us_source.size() > 8) @(posedge clk);
    end
    wait_quiet();
    if (addr_bound[address] != 1024) fail($sformatf("bench: %0d bindings on the full address", addr_bound[address]));
    newcomer = slot_flow(address, 4 * row + 3);
    send(newcomer);
    wait_quiet();

    step("R21: the new entry of a held move ages out while the old one is young; its port stays bound");
    run_epoch(64, 255, epoch);
    ds_hold_out = 1'b1;
    send_down(flow, 32, 1'b1);
    clocks(80);
    send(flow);
    clocks(200);
    cfg_read(REG_CNT_AGE, reports);
    // through the wrap of the epoch, so that the old entry reads young and the new one old
    run_epoch(256 - ((epoch - stamp) & 255) + 2, 255, epoch);
    hold_epoch(100, epoch);
    if (((epoch - stamp) & 255) > 20) fail($sformatf("bench: epoch %0d too far past the wrap", epoch));
    poll_register(REG_PIPE + 16'd2, 64'h7FF, 64'h0, 9000, "R21: new entry of the move not aged out");
    newcomer = slot_flow(address, 4 * row + 3);
    send(newcomer);
    wait_us_quiet();

    step("R22: a hit in the old home while the report of its port waits starts no second move");
    send(flow);
    wait_us_quiet();
    clocks(300);
    ds_hold_out = 1'b0;
    wait_quiet();
    kill_flow(flow);
    expect_age_count(reports, 1, "R21");
    hold_epoch(255, epoch);
    check_pipes("R21 and R22: after the move");

    step("the freed port goes to one new flow, and the old key is refused on the full address");
    newcomer = slot_flow(address, 4 * row + 3);
    send(newcomer);
    wait_quiet();
    send(flow);
    send_down(newcomer, 2);
    wait_quiet();
    check_pipes("ownership end");

    step("stale report against a second move of the flow");
    stale_report_second_move();

    step("rail of the old home lost under a held move");
    rail_lost_move();
  endtask

  // A second move of one flow starts while the first is held open. The new entry of the first
  // move is old by then (the epoch has wrapped since it was stamped), and the sweep must report it
  // after the second move has started but before the second MOVE_IN puts the binding back into the
  // same way. With the bus idle the MOVE_IN follows the start within a few cycles, so the header is
  // timed from the sweep itself. A marker binding in pipe 2, MARKER_ROWS rows ahead of the new entry
  // in way 0 of its row, ages out alone, and CNT_AGE is read every second cycle until its report
  // shows. The idle pipe then reaches the new entry after a fixed number of cycles, and the header
  // goes in STALE_DELAY cycles after the read that saw the report. Every other ordering is told
  // apart from the ports and fails the case: no report means the MOVE_IN came first, and a lost
  // PIPE 2 entry means the report came before the second move.
  localparam int MARKER_ROWS = 8;
  localparam int STALE_DELAY = 116;   // the report order holds from 113 to 120

  task automatic stale_report_second_move();
    int epoch, stamp, marked, moved, row, flow, marker, limit, seen;
    int reads [$];
    logic [63:0] reports, pipe2;
    longint start;
    power_up_reset();
    configure();
    clocks(30);
    ctrl(4'h2, 1'b0);
    hold_epoch(255, stamp);
    row = fresh_row();
    while (slot_use[4 * ((row + 256 - MARKER_ROWS) % 256) + 2] != 0) row = fresh_row();
    flow = slot_flow(-1, 4 * row + 2);
    marker = slot_flow(-1, 4 * ((row + 256 - MARKER_ROWS) % 256) + 2);
    send(flow);
    wait_quiet();
    ctrl(4'h3, 1'b0);

    // the marker is stamped between the old entry and the new one
    run_epoch(32, 255, marked);
    send(marker);
    wait_quiet();
    run_epoch(32, 255, moved);

    step("stale report: first move held open by downstream headers that read the old pointer");
    ds_hold_out = 1'b1;
    send_down(flow, 32);
    clocks(80);
    send(flow);
    clocks(200);
    run_epoch(256 - ((moved - stamp) & 255) + 2, 255, epoch);
    if (((epoch - stamp) & 255) > 20) fail($sformatf("bench: epoch %0d too far past the wrap", epoch));

    step("stale report: the marker ages out ahead of the new entry");
    limit = (((epoch - moved) & 255) + ((epoch - marked) & 255)) / 2;
    cfg_read(REG_CNT_AGE, reports);
    cfg_read(REG_PIPE + 16'd2, pipe2);
    cfg(8'd1, REG_AGE, {32'd0, 8'(limit), 24'hFF_FFFF});
    start = cycle;
    seen = -1;
    while (seen < 0 && cycle - start < 4 * 256 * WAYS + 500) begin
      if (cycle % 2 == 0) reads.push_back(cfg_push(8'd0, REG_CNT_AGE, '0, '0));
      while (seen < 0 && reads.size() != 0 && reply_data.exists(reads[0])) begin
        if (reply_data[reads[0]] != reports) seen = reads[0];
        void'(reads.pop_front());
      end
      @(posedge clk);
    end
    if (seen < 0) fail("stale report: the marker never aged out");
    else if (reply_data[seen] != reports + 64'd1)
      fail($sformatf("stale report: marker reports %0d, want 1", reply_data[seen] - reports));
    kill_flow(marker);
    reports = reports + 64'd1;

    step("stale report: second move timed so that the sweep reports the new entry before its MOVE_IN");
    void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd100, 24'hFF_FFFF}, '1));
    while (cycle < cfg_accepted[seen] + STALE_DELAY) @(posedge clk);
    if (us_source.size() != 0 || us_in_valid) fail("bench: upstream input busy when the second header is due");
    send(flow);
    wait_us_quiet();
    clocks(100);
    ds_hold_out = 1'b0;
    wait_quiet();
    expect_age_count(reports, 1, "stale report");
    read_expect(REG_PIPE + 16'd2, pipe2 - 64'd1, "stale report: new entry put back by the second MOVE_IN");
    check_pipes("stale report: after the moves");

    step("stale report: the binding keeps its port and its translation");
    send_down(flow, 4);
    send(flow);
    wait_quiet();
    hold_epoch(255, epoch);
    check_pipes("stale report end");
  endtask

  // A move in DRAIN is held open by downstream headers that read the old pointer, and the rail
  // of its old home is lost. The pipe reset empties pipes 2 and 3, so only the move refuses HALF.
  // The top answers the READs and the MOVE_OUT for pipe 2 while the rail is down, so the move ends
  // and HALF is taken before the rail returns.
  task automatic rail_lost_move();
    int epoch, flow;
    int lost [$];
    logic [63:0] inserted;
    longint punted, translated;
    // between edges, so that the monitor never samples rst_n low with the ready of the cycle before
    @(negedge clk);
    power_up_reset();
    bring_up(FULL);
    hold_epoch(255, epoch);

    step("rail lost: bindings in every pipe, and one homed in pipe 2 to be moved");
    flow = slot_flow(-1, 4 * fresh_row() + 2);
    send(flow);
    for (int i = 0; i < 24; i++) send(slot_flow(-1, 4 * fresh_row() + i % 4));
    wait_quiet();
    ctrl(4'h1, 1'b0);
    check_pipes("rail lost: DRAIN");

    step("rail lost: the move waits for the READs of the held headers");
    ds_hold_out = 1'b1;
    send_down(flow, 32, 1'b1);
    clocks(80);
    moves_open = 1;
    send(flow);
    clocks(200);
    wait_us_quiet();

    step("rail lost: pipes 2 and 3 reset under the move, and HALF is still refused");
    set_pg(1'b0);
    for (int f = 0; f < flows; f++)
      if ((flow_state[f] == LIVE || flow_state[f] == IDLE) && flow_pipe[f] >= 2) begin
        kill_flow(f);
        lost.push_back(f);
      end
    if (flow_state[flow] != LIVE || flow_pipe[flow] != 0) fail("bench: rail lost before the move reached pipe 0");
    clocks(40);
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    check_pipes("rail lost: pipes 2 and 3 reset");
    ctrl(4'h2, 1'b1);

    step("rail lost: the held headers go on, the top answers their READs, and the move ends");
    punted = count_punt;
    translated = ds_out_count;
    ds_hold_out = 1'b0;
    wait_quiet();
    moves_open = 0;
    step($sformatf("rail lost: %0d held headers translated, %0d punted", ds_out_count - translated,
                   count_punt - punted));
    ctrl(4'h2, 1'b0);

    step("rail back: the pipes clear in HALF, and the lost flows have no binding");
    set_pg(1'b1);
    poll_register(REG_STATUS, 64'h4, 64'h4, 200, "rail back: pipes 2 and 3 out of reset");
    clocks(CLEAR_LIMIT);
    wait_quiet();
    cfg(8'd0, REG_STATUS, '0, 64'h7);
    check_pipes("rail back");
    foreach (lost[i]) if (i < 8)
      ds_source.push_back(downstream_to(pub[flow_addr[lost[i]]][47:16], pub[flow_addr[lost[i]]][15:0] +
                                        16'(flow_port[lost[i]]), flow_key[lost[i]][7:0], 16'd60, 1'b0));
    wait_quiet();

    // CNT_INS counts the MOVE_IN inserts too, so it is read around each step
    step("rail back: the moved binding is found once, translates, and moves home through FILL");
    cfg_read(REG_CNT_INS, inserted);
    send_down(flow, 2);
    send(flow);
    wait_quiet();
    read_expect(REG_CNT_INS, inserted, "rail back: a hit in HALF");
    check_pipes("rail back: HALF");
    ctrl(4'h3, 1'b0);
    send(flow);
    wait_quiet();
    read_expect(REG_CNT_INS, inserted + 64'd1, "rail back: the move home");
    check_pipes("rail back: FILL");
    ctrl(4'h0, 1'b0);
    send_down(flow, 2);
    send(flow);
    foreach (lost[i]) if (i < 8) send(clone_flow(lost[i]));
    wait_quiet();
    read_expect(REG_CNT_INS, inserted + 64'd1 + 64'(lost.size() < 8 ? lost.size() : 8), "rail back: FULL");
    check_pipes("rail back: FULL");
  endtask

  logic [1023:0] vectors_up [96];

  task automatic test_random();
    int f;
    half_rule = 1'b0;
    power_up_reset();
    bring_up(FULL);
    us_idle_pct = int'($urandom_range(30, 0));
    ds_idle_pct = int'($urandom_range(30, 0));
    ready_pct = int'($urandom_range(100, 50));
    thru_valid_pct = int'($urandom_range(100, 0));
    $readmemh("tests/cases/upstream_vectors.hex", vectors_up);
    for (int round = 0; round < 12; round++) begin
      int choice;
      choice = int'($urandom_range(9, 0));
      case (choice)
        0, 1, 2, 3: traffic(int'($urandom_range(500, 100)), int'($urandom_range(40, 2)), 1'b1, 1'b1);
        4: begin
          for (int i = 0; i < 20; i++) begin
            logic [1023:0] record;
            logic [511:0] word;
            record = vectors_up[$urandom_range(95, 0)];
            word = record[1023:512];
            word[319:192] = aftr ^ (word[319:192] ^ record[511:384]);
            if (record[335:328] != 0) us_push(word, -1);
            f = pick_known();
            if (f >= 0) ds_source.push_back(downstream_word(f, 16'($urandom_range(4000, 28)), 1'(chance(30))));
          end
          traffic(50, 10, 1'b1, 1'b1);
        end
        5: begin
          for (int i = 0; i < 8; i++) begin
            void'(cfg_push(8'd0, 16'($urandom_range(16'h34, 0)), '0, '0));
            traffic(int'($urandom_range(20, 1)), 10, 1'b1, 1'b1);
          end
        end
        6: begin
          for (int i = 0; i < 16; i++) begin
            f = pick_known();
            if (f < 0) break;
            ds_source.push_back(downstream_to(pub[7][47:16], pub[7][15:0] + 16'($urandom_range(1023, 0)), TCP, 16'd60, 1'b0));
            ds_source.push_back(downstream_to(pub[flow_addr[f]][47:16], public_port(f),
                                              flow_key[f][7:0] == TCP ? UDP : TCP, 16'd60, 1'b0));
          end
          traffic(100, 10, 1'b1, 1'b1);
        end
        7: begin
          wait_quiet();
          cfg(8'd1, REG_TUNNEL, {40'd0, 8'(random32()), 16'($urandom_range(9000, 576))});
          traffic(200, 10, 1'b1, 1'b1);
        end
        8: begin
          wait_quiet();
          cfg(8'd1, REG_CTRL, 64'h8);
          wait_quiet(300);
          check_pipes("random flush");
          traffic(200, 30, 1'b1, 1'b1);
        end
        default: begin
          ready_pct = int'($urandom_range(100, 20));
          us_idle_pct = int'($urandom_range(50, 0));
          traffic(200, 10, 1'b1, 1'b1);
        end
      endcase
    end
    wait_quiet();
    for (int c = 0; c < 4; c++) cfg(8'd0, REG_CNT_US + 16'(c), '0, 64'hFFFF_FFFF);
    check_pipes("random end");
  endtask

  // AGE SETTING

  // 12 ref_clk plus 8 clk cycles from the write, and up to 92 clk cycles for the word to reach it
  localparam real AGE_FOLLOW_NS = 12 * 40.0 + 100 * 0.943;

  // ticks in 30 ref_clk cycles, counted from AGE_FOLLOW_NS after the given time
  task automatic ticks_after(input realtime since, output int ticks);
    int first, last;
    if ($realtime < since + AGE_FOLLOW_NS) #(since + AGE_FOLLOW_NS - $realtime);
    read_epoch(first);
    ref_clocks(30);
    read_epoch(last);
    ticks = (last - first) & 255;
  endtask

  // three AGE writes, the third a given number of idle clk cycles after the second
  task automatic age_writes(input logic [23:0] first, input logic [23:0] second, input int gap);
    int ticks;
    cfg(8'd1, REG_AGE, {32'd0, 8'd250, first});
    #(AGE_FOLLOW_NS);
    void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd250, second}, '1));
    if (gap > 0) begin
      while (us_source.size() != 0) @(posedge clk);
      clocks(gap);
    end
    void'(cfg_push(8'd1, REG_AGE, {32'd0, 8'd250, 24'd2}, '1));
    while (us_source.size() != 0) @(posedge clk);
    ticks_after($realtime, ticks);
    if (ticks < 14 || ticks > 16)
      fail($sformatf("age: dividers %0h, %0h, then 2 after %0d cycles: %0d ticks in 30 ref_clk cycles, want 15",
                     first, second, gap, ticks));
  endtask

  task automatic test_age();
    int gaps [10] = '{0, 1, 2, 4, 8, 12, 20, 28, 35, 40};
    int offsets [3] = '{5, 20, 35};
    int epoch;
    string seen;
    bit moved;
    power_up_reset();

    step("age: a third AGE write close behind the second");
    foreach (gaps[i]) begin
      age_writes(24'hFF_FFFF, 24'd7, gaps[i]);
      age_writes(24'd7, 24'hFF_FFFF, gaps[i]);
    end

    // Two writes before each reset leave the request toggle where the release puts it.
    step("age: rst_n alone restores the reset divider, and the epoch stays at 0");
    foreach (offsets[i]) begin
      cfg(8'd1, REG_AGE, {32'd0, 8'd250, 24'hFF_FFFF});
      #(AGE_FOLLOW_NS);
      cfg(8'd1, REG_AGE, {32'd0, 8'd250, 24'd1});
      #(AGE_FOLLOW_NS);
      clocks(500);
      reset_at(offsets[i], 1'b1, 1'b0, 1'b0);
      wait_ready();
      read_expect(REG_AGE, 64'h78BEBC20, "age: after rst_n");
      seen = "";
      moved = 1'b0;
      for (int k = 0; k < 10; k++) begin
        read_epoch(epoch);
        seen = {seen, $sformatf(" %0d", epoch)};
        if (epoch != 0) moved = 1'b1;
        clocks(400);
      end
      if (moved)
        fail($sformatf("age: rst_n %0d clk cycles after a ref_clk edge, epoch every 400 cycles reads%s, want 0",
                       offsets[i], seen));
    end
  endtask

  // LOST VDD_PIPE

  // flows homed in pipes 0 to 3 in turn, one to a pair of slots that share a row in HALF and DRAIN
  function automatic void spread_flows(input int count, ref int chosen [$]);
    int slot;
    for (int i = 0; i < count; i++) begin
      slot = -1;
      for (int attempt = 0; attempt < 4000 && slot < 0; attempt++) begin
        slot = 4 * int'($urandom_range(255, 0)) + i % 4;
        if (slot_use[slot] + slot_use[slot ^ 2] != 0) slot = -1;
      end
      if (slot < 0) begin
        fail("bench: no free pair of slots");
        slot = i % 4;
      end
      chosen.push_back(slot_flow(int'($urandom_range(6, 0)), slot));
    end
  endfunction

  // Waits until every accepted word has left. A block that does not settle is reported and reset,
  // and the words still offered are withdrawn under the reset.
  task automatic settle(input int limit, input string what);
    longint start;
    int still;
    start = cycle;
    still = 0;
    while (still < 20 && cycle - start < limit) begin
      @(posedge clk);
      still = work_pending() || us_in_valid || ds_in_valid ? 0 : still + 1;
    end
    if (outcome_late > 4) fail($sformatf("%s: %0d upstream headers in all had no outcome after %0d cycles", what,
                                         outcome_late, OUTCOME_LIMIT));
    outcome_late = 0;
    if (still >= 20) return;
    fail($sformatf("%s: not settled after %0d cycles, %0d upstream headers offered, %0d accepted without an outcome",
                   what, limit, us_source.size(), outcome_open.size() + outcome_late_id.size()));
    assert_rst();
    us_source.delete();
    ds_source.delete();
    clocks(8);
    release_rst();
    wait_ready();
  endtask

  // pipes 0 and 1 serve alone: one header every four cycles, HALF's rate each way
  task automatic near_traffic(ref int near [$], input int n, input string what);
    longint taken, sent;
    int offered;
    taken = us_taken;
    sent = us_out_count;
    offered = 0;
    for (int c = 0; c < n; c++) begin
      @(posedge clk);
      if (c % 4 == 0) begin
        send(near[$urandom_range(near.size() - 1, 0)]);
        offered++;
      end
    end
    step($sformatf("%s: %0d headers offered, %0d taken, %0d sent", what, offered, us_taken - taken, us_out_count - sent));
    if (us_taken - taken < offered - 8)
      fail($sformatf("%s: %0d headers of pipes 0 and 1 offered in %0d cycles, %0d taken, %0d sent", what, offered, n,
                     us_taken - taken, us_out_count - sent));
  endtask

  // VDD_PIPE lost in DRAIN with lookups in flight to pipes 2 and 3
  task automatic pwrloss_drain();
    int group [$];
    int near [$];
    half_rule = 1'b0;
    power_up_reset();
    outcome_watch = 1'b1;
    bring_up(FULL);
    ready_pct = 100;
    spread_flows(200, group);
    send_all(group);
    foreach (group[i]) if (home_pipe(flow_key[group[i]]) < 2) near.push_back(group[i]);
    ctrl(4'h1, 1'b0);

    step("pwrloss DRAIN: power good falls under upstream traffic of every home");
    for (int i = 0; i < 150; i++) send(group[$urandom_range(group.size() - 1, 0)]);
    clocks(100);
    set_pg(1'b0);
    loosen(2);
    repeat (200) begin
      @(posedge clk);
      while (us_source.size() < 4) send(group[$urandom_range(group.size() - 1, 0)]);
    end
    set_pg(1'b1);
    clocks(100);

    step("pwrloss DRAIN: flows homed in pipes 0 and 1 alone");
    near_traffic(near, 5000, "pwrloss DRAIN");
    settle(OUTCOME_LIMIT + 500, "pwrloss DRAIN");
  endtask

  // VDD_PIPE lost around the CTRL write of FILL, with the clamps released
  task automatic pwrloss_fill(input int after);
    int group [$];
    int near [$];
    int serial;
    half_rule = 1'b1;
    power_up_reset();
    outcome_watch = 1'b1;
    configure();
    ready_pct = 100;
    spread_flows(100, group);
    send_all(group);
    foreach (group[i]) if (home_pipe(flow_key[group[i]]) < 2) near.push_back(group[i]);
    ctrl(4'h2, 1'b0);
    poll_register(REG_STATUS, 64'h4, 64'h4, 2000, "pwrloss FILL: pipes 2 and 3 out of reset");
    clocks(300);

    // The step is let in or refused by the synchronized power good when the write takes effect,
    // a few cycles after the word is taken, so the fall is placed around that point.
    step($sformatf("pwrloss FILL: power good falls %0d cycles after the CTRL write is offered", after));
    @(negedge clk);
    serial = cfg_push(8'd1, REG_CTRL, 64'h3, '1);
    repeat (after + 1) @(posedge clk);
    set_pg(1'b0);
    reply_free[serial] = 1'b1;
    loosen(2);
    for (int c = 0; c < 5000; c++) begin
      @(posedge clk);
      if (c % 4 == 0) send(group[$urandom_range(group.size() - 1, 0)]);
    end
    set_pg(1'b1);
    settle(OUTCOME_LIMIT + 500, $sformatf("pwrloss FILL, power good falling %0d cycles after the CTRL write", after));
    if (reply_data.exists(serial)) begin
      if (reply_data[serial][2:0] != (reply_reason[serial] == 6'd0 ? 3'd3 : 3'd2))
        fail($sformatf("pwrloss FILL: CTRL reply reason %0d with CTRL %h", reply_reason[serial], reply_data[serial]));
      step($sformatf("pwrloss FILL: the step to FILL answered with reason %0d", reply_reason[serial]));
    end
  endtask

  task automatic test_pwrloss();
    pwrloss_drain();
    for (int after = 0; after <= 4; after++) pwrloss_fill(after);
    outcome_watch = 1'b0;
  endtask

  // HELD RATE IN DRAIN AND FILL

  // once every flow is dead, the table starts again from its first entry
  function automatic void forget_flows();
    for (int f = 0; f < flows; f++) if (flow_state[f] != DEAD) fail($sformatf("bench: live flow %0d forgotten", f));
    flows = 0;
    live_list.delete();
    known_list.delete();
  endfunction

  // one address's share of the rate windows' upstream headers, and the share of new flows in it
  int crowd_addr = -1;
  int crowd_pct = 0;
  int crowd_new_pct = 0;
  int crowd_limit = 0;      // bindings of the address beyond which its headers repeat bound flows
  int crowd [$];

  // new flows in a row among the upstream headers after a mode write, from a header given by mode
  int burst_length = 0;
  int burst_at [int];

  // any new flow of the subscribers' addresses but the crowded one, whether or not its row has a free way
  function automatic int random_flow();
    int index;
    index = int'($urandom_range(6, 0));
    while (index == crowd_addr) index = int'($urandom_range(6, 0));
    return add_flow(make_key(tunnel_for(index), {8'd10, 24'(random32())}, 16'(random32()), chance(50) ? TCP : UDP));
  endfunction

  task automatic flush_all();
    wait_quiet();
    ctrl(4'(8 + mode), 1'b0);
    wait_quiet(300);
    forget_flows();
  endtask

  task automatic bind_keys(ref logic [183:0] keys [$], ref int base [$]);
    base.delete();
    foreach (keys[i]) base.push_back(add_flow(keys[i]));
    send_all(base);
  endtask

  // Cycles with no word taken beyond the one in two that the parsers allow, by cycle after the
  // write. Those before the input's first acceptance are shown and not judged.
  function automatic void lost_cycles(ref longint mark [$], input int zero, input int first, input string what);
    int early, late, last;
    string list;
    early = 0;
    late = 0;
    last = -1;
    list = "";
    for (int c = zero < 1 ? 2 : zero + 1; c < mark.size(); c++) begin
      if (mark[c] != mark[c - 2]) continue;
      if (c < first) begin
        early++;
        last = c - zero;
      end
      else begin
        late++;
        if (late <= 12) list = {list, $sformatf(" %0d", c - zero)};
      end
    end
    if (late > 12) list = {list, " ..."};
    if (late > 0) list = {" at", list};
    $display("%s cycles lost: %0d before the first acceptance (the last at %0d), %0d after%s", what, early, last,
             late, list);
  endfunction

  // mark[c] counts the words taken up to and including cycle c
  function automatic int first_taken(ref longint mark [$], input int from);
    for (int c = from > 0 ? from : 1; c < mark.size(); c++) if (mark[c] != mark[c - 1]) return c;
    return -1;
  endfunction

  function automatic int worst_window(ref longint mark [$], input int first, input int window, output int at);
    int count, worst;
    worst = window;
    at = -1;
    if (first < 1 || first + window > mark.size()) return 0;
    for (int start = first; start + window <= mark.size(); start++) begin
      count = int'(mark[start + window - 1] - mark[start - 1]);
      if (count < worst) begin
        worst = count;
        at = start;
      end
    end
    return worst;
  endfunction

  // Both inputs valid in every cycle, from the mode write on when there is one. From each input's
  // first acceptance at or after the write, the accepted words are counted in the 4,000-cycle window
  // that starts at every cycle, since one lost cycle shifts the phase of the stream and shows only
  // in windows that start on the other phase. Upstream, the first acceptance is the write itself.
  // Without a write, the count starts at its first cycle.
  task automatic rate_windows(ref int base [$], input string name, input int next_mode = -1);
    localparam int WINDOW = 4000;
    localparam int SPAN = 37000;
    longint us_mark [$], ds_mark [$];
    longint written, origin;
    int zero, us_first, ds_first;
    int us_min, ds_min, us_at, ds_at, idle;
    longint inserts, punts, turns;
    int f, serial, headers, burst_first;
    idle = 0;
    headers = 0;
    burst_first = next_mode >= 0 && burst_at.exists(next_mode) ? burst_at[next_mode] : -1;
    inserts = count_ins;
    punts = count_punt;
    turns = race_turns;
    serial = -1;
    written = cycle;
    zero = 0;
    origin = 0;
    if (next_mode >= 0) begin
      serial = cfg_push(8'd1, REG_CTRL, 64'(next_mode), '1);
      written = -1;
      zero = -1;
    end

    // one mark a cycle from the first, so that the write's own cycle is counted
    while (zero < 0 || us_mark.size() <= zero + SPAN) begin
      @(posedge clk);
      if (us_mark.size() == 0) origin = cycle;
      us_mark.push_back(us_taken);
      ds_mark.push_back(ds_taken);
      if (written < 0 && cfg_accepted.exists(serial)) begin
        written = cfg_accepted[serial];
        zero = int'(written - origin);
      end
      if (written >= 0 && cycle - written > 2 && (!us_in_valid || !ds_in_valid)) idle++;
      while (us_source.size() < 4) begin
        if (burst_first >= 0 && headers >= burst_first && headers < burst_first + burst_length) f = random_flow();
        else if (crowd_addr >= 0 && chance(crowd_pct))
          f = chance(crowd_new_pct) && addr_bound[crowd_addr] < crowd_limit ? new_flow(crowd_addr, -1)
                                                                           : crowd[$urandom_range(crowd.size() - 1, 0)];
        else f = chance(10) ? random_flow() : base[$urandom_range(base.size() - 1, 0)];
        us_push(upstream_word(f, 0), f);
        headers++;
      end
      while (ds_source.size() < 4) begin
        f = pick_known();
        if (f < 0) break;
        ds_source.push_back(downstream_word(f, 0, 1'(chance(50))));
      end
    end
    if (idle != 0) fail($sformatf("bench: rate %s: an input idle in %0d cycles", name, idle));
    if (serial >= 0 && mode != next_mode) fail($sformatf("rate %s: the step to mode %0d was refused", name, next_mode));

    // windows from each input's first acceptance
    us_first = first_taken(us_mark, zero);
    ds_first = first_taken(ds_mark, zero);
    us_min = worst_window(us_mark, us_first, WINDOW, us_at);
    ds_min = worst_window(ds_mark, ds_first, WINDOW, ds_at);
    $display("rate %s: first acceptance upstream at cycle %0d, downstream at cycle %0d", name,
             us_first < 0 ? -1 : us_first - zero, ds_first < 0 ? -1 : ds_first - zero);
    $display("rate %s: worst window upstream %0d from cycle %0d, downstream %0d from cycle %0d", name, us_min,
             us_at < 0 ? -1 : us_at - zero, ds_min, ds_at < 0 ? -1 : ds_at - zero);
    lost_cycles(us_mark, zero, us_first, {"rate ", name, ": upstream"});
    lost_cycles(ds_mark, zero, ds_first, {"rate ", name, ": downstream"});
    $display("rate %s: %0d new bindings, %0d headers punted, %0d outcomes exchanged in races", name,
             count_ins - inserts, count_punt - punts, race_turns - turns);
    $display("FIGURE %s_upstream_window_min %0d", name, us_min);
    $display("FIGURE %s_downstream_window_min %0d", name, ds_min);
    if (us_min < 2000 || ds_min < 2000)
      fail($sformatf("rate %s: worst 4,000-cycle window takes %0d upstream and %0d downstream words, want 2,000 each",
                     name, us_min, ds_min));
    settle(OUTCOME_LIMIT + 500, {"rate ", name});
  endtask

  task automatic test_rate(input string prefix = "");
    int base [$];
    logic [183:0] keys [$];
    half_rule = 1'b0;
    power_up_reset();
    outcome_watch = 1'b1;
    bring_up(FULL);
    ready_pct = 100;
    us_idle_pct = 0;
    ds_idle_pct = 0;
    spread_flows(400, base);
    foreach (base[i]) keys.push_back(flow_key[base[i]]);
    send_all(base);
    flush_all();
    bind_keys(keys, base);
    rate_windows(base, {prefix, "full"});

    flush_all();
    bind_keys(keys, base);
    flush_all();
    bind_keys(keys, base);
    rate_windows(base, {prefix, "drain"}, DRAIN);

    flush_all();
    ctrl(4'h2, 1'b0);
    bind_keys(keys, base);
    rate_windows(base, {prefix, "fill"}, FILL);
    outcome_watch = 1'b0;
  endtask

  // HELD RATE THROUGH A RUN OF NEW FLOWS

  // The rate run with eleven new flows in a row among the upstream headers, after the first 48
  // that follow the write to DRAIN and after the first 72 that follow the write to FILL, while the
  // moves that the write started still take the reverse map. The rate run's one new flow in ten
  // draws such a run once in about 10^11 headers, and the rest of the stream stays random.
  task automatic test_burst();
    burst_length = 11;
    burst_at[DRAIN] = 48;
    burst_at[FILL] = 72;
    test_rate("burst_");
    burst_length = 0;
    burst_at.delete();
  endtask

  // HELD RATE ON A CROWDED ADDRESS

  // Address 2 is bound on its lowest 800 or so ports, so its pool refills from its highest ports
  // only. Half the upstream headers are of that address, a fifth of them new flows, and the block
  // must still take one header each way every two cycles. New flows stop at 990 bindings, so that
  // every one of them finds a port.
  task automatic test_scarce();
    int base [$];
    logic [127:0] tunnel;
    logic [31:0] inner;
    int f;
    half_rule = 1'b0;
    power_up_reset();
    outcome_watch = 1'b1;
    bring_up(FULL);
    ready_pct = 100;
    us_idle_pct = 0;
    ds_idle_pct = 0;
    crowd_addr = 2;
    crowd_pct = 50;
    crowd_new_pct = 20;
    crowd_limit = 990;
    spread_flows(200, base);
    send_all(base);

    // one flow in each of slots 0 to 767, so that no row fills
    tunnel = tunnel_for(crowd_addr);
    inner = 32'h0A04_0506;
    crowd.delete();
    for (int s = 0; s < 768; s++) begin
      f = add_flow(make_key(tunnel, inner, port_for_slot(tunnel, inner, 16'(random32()), TCP, s), TCP));
      crowd.push_back(f);
      send(f);
      while (us_source.size() > 8) @(posedge clk);
    end
    wait_quiet();
    step($sformatf("scarce: %0d ports of address %0d bound", addr_bound[crowd_addr], crowd_addr));

    rate_windows(base, "scarce");
    step($sformatf("scarce: %0d ports of address %0d bound", addr_bound[crowd_addr], crowd_addr));
    crowd_addr = -1;
    outcome_watch = 1'b0;
  endtask

  // MAIN

  function automatic void self_check_reference();
    logic [1023:0] up [96];
    logic [1535:0] down [96];
    logic [127:0] frag [64];
    logic [255:0] hashes [64];
    int reason, count, chunk, last;
    $readmemh("tests/cases/upstream_vectors.hex", up);
    $readmemh("tests/cases/downstream_vectors.hex", down);
    $readmemh("tests/cases/fragment_vectors.hex", frag);
    $readmemh("tests/cases/hash_vectors.hex", hashes);
    for (int i = 0; i < 96; i++) begin
      logic [511:0] word;
      word = up[i][1023:512];
      if (upstream_reason(word, up[i][511:384]) !== up[i][333:328])
        fail($sformatf("reference: upstream vector %0d reason", i));
      if (up[i][335:328] == 0 && upstream_translate(word, up[i][383:352], up[i][351:336]) !== up[i][223:0])
        fail($sformatf("reference: upstream vector %0d translation", i));
    end
    for (int i = 0; i < 96; i++) begin
      logic [511:0] word;
      word = down[i][1535:1024];
      reason = int'(header_reason(word[351:192]));
      if (reason == 0) begin
        fragment_plan(int'(word[335:320]), int'(down[i][703:688]), word[302], reason, count, chunk, last);
      end
      else count = 0;
      if (reason != int'(down[i][687:680]) || count != int'(down[i][679:672]))
        fail($sformatf("reference: downstream vector %0d reason %0d count %0d", i, reason, count));
      if (reason == 0 && downstream_translate(word, down[i][1023:840], down[i][839:712], down[i][711:704],
                                              6'(count)) !== down[i][537:0])
        fail($sformatf("reference: downstream vector %0d translation", i));
    end
    for (int i = 0; i < 64; i++) begin
      fragment_plan(int'(frag[i][127:112]), int'(frag[i][111:96]), frag[i][88], reason, count, chunk, last);
      if (reason != int'(frag[i][87:80]) || count != int'(frag[i][79:72]) ||
          (count != 0 && (chunk != int'(frag[i][71:56]) || last != int'(frag[i][55:40]))))
        fail($sformatf("reference: fragment vector %0d", i));
    end
    for (int i = 0; i < 64; i++) begin
      logic [183:0] key;
      key = hashes[i][223:40];
      if (fold16(key) !== hashes[i][39:24] || fold20(key) !== hashes[i][23:4] ||
          pub_index(key[183:56]) != int'(hashes[i][3:0]))
        fail($sformatf("reference: hash vector %0d", i));
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": begin cycle_limit = cycle + 60000; test_workload(); end
      "half":     begin cycle_limit = cycle + 60000; test_half(); end
      "modes":    begin cycle_limit = cycle + 200000; test_modes(); end
      "resets":   begin cycle_limit = cycle + 300000; test_resets(); end
      "config":   begin cycle_limit = cycle + 200000; test_config(); end
      "punts":    begin cycle_limit = cycle + 100000; test_punts(); end
      "pool":     begin cycle_limit = cycle + 200000; test_pool(); end
      "random":   begin cycle_limit = cycle + 200000; test_random(); end
      "moves":    begin cycle_limit = cycle + 200000; test_moves(); end
      "ownership": begin cycle_limit = cycle + 200000; test_ownership(); end
      "age":      begin cycle_limit = cycle + 100000; test_age(); end
      "pwrloss":  begin cycle_limit = cycle + 120000; test_pwrloss(); end
      "rate":     begin cycle_limit = cycle + 300000; test_rate(); end
      "burst":    begin cycle_limit = cycle + 300000; test_burst(); end
      "scarce":   begin cycle_limit = cycle + 100000; test_scarce(); end
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_quiet();
  endtask

  initial begin
    for (int a = 0; a < 8; a++) for (int p = 0; p < 1024; p++) port_owner[a][p] = -1;
    for (int s = 0; s < 1024; s++) slot_use[s] = 0;
    for (int a = 0; a < 8; a++) addr_bound[a] = 0;
    #0.05;
    void'($urandom(seed));
    self_check_reference();
    // a comma-separated list runs its tests one after the other
    begin
      string rest;
      int comma;
      rest = test;
      while (rest.len() != 0) begin
        comma = rest.len();
        for (int i = rest.len() - 1; i >= 0; i--) if (rest.getc(i) == ",") comma = i;
        run_test(rest.substr(0, comma - 1));
        rest = comma < rest.len() ? rest.substr(comma + 1, rest.len() - 1) : "";
      end
    end
    wait_quiet();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
