// DS-Lite binding engine: header path, binding control and four binding pipes.
module acamar_nat
  import pipe_pkg::*;
  import nat_pkg::*;
  import header_pkg::*;
(
  input  logic         clk,
  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         ref_rst_n,
  input  logic         pipe_pwr_good,

  input  logic         us_in_valid,
  output logic         us_in_ready,
  input  logic [511:0] us_in_data,
  input  logic         ds_in_valid,
  output logic         ds_in_ready,
  input  logic [511:0] ds_in_data,
  input  logic         thru_in_valid,
  input  logic [511:0] thru_in_data,

  output logic         us_out_valid,
  input  logic         us_out_ready,
  output logic [223:0] us_out_data,
  output logic         ds_out_valid,
  input  logic         ds_out_ready,
  output logic [537:0] ds_out_data,
  output logic         frag_valid,
  input  logic         frag_ready,
  output logic [63:0]  frag_data,
  output logic         thru_out_valid,
  output logic [511:0] thru_out_data,

  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,
  output logic         punt_last,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out
);

  // Key store entries at the issue point. A move keeps its entry until its MOVE_OUT, and a mode
  // write starts moves faster than the move sequencer ends them, so with ten the moves held every
  // entry in the first 1,000 cycles of DRAIN and probes waited.
  localparam int KEYS = 12;

  // RESETS
  logic rst_sync_n;
  logic ref_rst_sync_n;
  logic ref_rst_clk_n;
  logic pipe23_release;
  logic pipe01_rst_n;
  logic pipe23_rst_n;
  logic [3:0] pipe_rst_n;        // as seen by the top's own logic
  logic [3:0] pipe_pin_rst_n;    // at the pipe pins
  logic [3:0] pipe_lost;         // clamped or in reset: the request register answers for the pipe
  logic test_enable;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_ref_rst_sync (
    .clk       (ref_clk),
    .rst_in_n  (ref_rst_n),
    .rst_out_n (ref_rst_sync_n)
  );

  reset_sync u_ref_rst_clk_sync (
    .clk       (clk),
    .rst_in_n  (ref_rst_n),
    .rst_out_n (ref_rst_clk_n)
  );

  assign test_enable = scan_en || test_mode;

  // CONFIGURATION
  logic         cfg_pace_half;
  logic         cfg_clamp;
  logic         cfg_flush;
  logic [23:0]  cfg_age_div;
  logic [7:0]   cfg_age_limit;
  logic         cfg_age_write;
  logic [127:0] cfg_aftr;
  logic [255:0] cfg_pub_ip;
  logic [127:0] cfg_pub_base;
  logic [15:0]  cfg_mtu;
  logic [12:0]  cfg_frag_unit;
  logic [7:0]   cfg_hop_limit;
  logic [1:0]   cfg_mode_dist;
  logic         cfg_upper_move;
  logic [1:0]   cfg_upper_queue;
  logic         cfg_upper_age;
  logic         cfg_upper_rob;
  logic [3:0]   in_service_queue;
  logic [3:0]   in_service_age;
  logic [3:0]   in_service_rob;
  logic [3:0]   in_service_dist;
  logic [3:0]   in_service_move;

  // Pipes 0 and 1 are always in service; pipes 2 and 3 in every mode but HALF. Each group of
  // users reads its own copy of that bit.
  assign in_service_queue = {cfg_upper_queue, 2'b11};
  assign in_service_age   = {{2{cfg_upper_age}}, 2'b11};
  assign in_service_rob   = {{2{cfg_upper_rob}}, 2'b11};
  assign in_service_dist  = cfg_mode_dist == MODE_HALF ? 4'b0011 : 4'b1111;
  assign in_service_move  = {{2{cfg_upper_move}}, 2'b11};

  // POWER AND EPOCH
  logic        pwr_good_sync;
  logic        pwr_good_stable;
  logic        clamp_en;
  logic [15:0] clamp_pass;
  logic [7:0]  epoch;

  pipe_power #(
    .COPIES (16)
  ) u_pipe_power (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .pipe_pwr_good   (pipe_pwr_good),
    .cfg_clamp       (cfg_clamp),
    .test_mode       (test_mode),
    .pwr_good_sync   (pwr_good_sync),
    .pwr_good_stable (pwr_good_stable),
    .clamp_en        (clamp_en),
    .clamp_pass      (clamp_pass),
    .pipe23_release  (pipe23_release),
    .pipe23_rst_n    (pipe23_rst_n)
  );

  age_tick u_age_tick (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .ref_rst_clk_n (ref_rst_clk_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_sync_n),
    .cfg_age_div   (cfg_age_div),
    .cfg_age_write (cfg_age_write),
    .epoch         (epoch)
  );

  // PIPE RESETS
  // Each pipe has a reset register of its own that drives only its rst_n pin, so that it is
  // placed there, because the pipe gates req_ready and rsp_valid with rst_n in the same cycle.
  // The top's own logic takes the same value from separate registers. All are kept, since
  // synthesis would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    pipe01_rst_n <= rst_sync_n;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pipe_reset
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        copy <= 1'b0;
      end else begin
        copy <= p < 2 ? 1'b1 : pipe23_release;
      end
    end

    assign pipe_pin_rst_n[p] = copy;

    // The same cycles as the clamp copies and the reset at the pins, from their own inputs, so
    // that it is a flop beside the request register.
    if (p < 2) begin : g_kept
      assign pipe_lost[p] = 1'b0;
    end else begin : g_switched
      logic lost;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          lost <= 1'b1;
        end else begin
          lost <= cfg_clamp || !pwr_good_sync || !pipe23_release;
        end
      end

      assign pipe_lost[p] = lost;
    end
  end

  assign pipe_rst_n = {pipe23_rst_n, pipe23_rst_n, pipe01_rst_n, pipe01_rst_n};

  // PIPES
  logic [3:0]   queue_valid;
  request_t     queue_data [4];
  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  response_t [3:0] rsp;
  logic [3:0]   raw_req_ready;
  logic [3:0]   raw_rsp_valid;
  logic [224:0] raw_rsp_data [4];
  logic [7:0]   raw_scan_out [4];
  logic [7:0]   pipe_scan_out [4];

  bind_pipe u_pipe0 (
    .clk       (clk),
    .rst_n     (pipe_pin_rst_n[0]),
    .req_valid (queue_valid[0]),
    .req_ready (raw_req_ready[0]),
    .req_data  (queue_data[0]),
    .rsp_valid (raw_rsp_valid[0]),
    .rsp_data  (raw_rsp_data[0]),
    .epoch     (epoch),
    .age_limit (cfg_age_limit),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (raw_scan_out[0])
  );

  bind_pipe u_pipe1 (
    .clk       (clk),
    .rst_n     (pipe_pin_rst_n[1]),
    .req_valid (queue_valid[1]),
    .req_ready (raw_req_ready[1]),
    .req_data  (queue_data[1]),
    .rsp_valid (raw_rsp_valid[1]),
    .rsp_data  (raw_rsp_data[1]),
    .epoch     (epoch),
    .age_limit (cfg_age_limit),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:8]),
    .scan_out  (raw_scan_out[1])
  );

  bind_pipe u_pipe2 (
    .clk       (clk),
    .rst_n     (pipe_pin_rst_n[2]),
    .req_valid (queue_valid[2]),
    .req_ready (raw_req_ready[2]),
    .req_data  (queue_data[2]),
    .rsp_valid (raw_rsp_valid[2]),
    .rsp_data  (raw_rsp_data[2]),
    .epoch     (epoch),
    .age_limit (cfg_age_limit),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:16]),
    .scan_out  (raw_scan_out[2])
  );

  bind_pipe u_pipe3 (
    .clk       (clk),
    .rst_n     (pipe_pin_rst_n[3]),
    .req_valid (queue_valid[3]),
    .req_ready (raw_req_ready[3]),
    .req_data  (queue_data[3]),
    .rsp_valid (raw_rsp_valid[3]),
    .rsp_data  (raw_rsp_data[3]),
    .epoch     (epoch),
    .age_limit (cfg_age_limit),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:24]),
    .scan_out  (raw_scan_out[3])
  );

  // CLAMPS ON PIPES 2 AND 3
  for (genvar p = 0; p < 2; p++) begin : g_open
    assign req_ready[p]     = raw_req_ready[p];
    assign rsp_valid[p]     = raw_rsp_valid[p];
    assign rsp[p]           = raw_rsp_data[p];
    assign pipe_scan_out[p] = raw_scan_out[p];
  end

  pipe_clamp #(
    .WIDTH  (235),
    .GROUPS (8)
  ) u_clamp2 (
    .pipe_out ({raw_req_ready[2], raw_rsp_valid[2], raw_rsp_data[2], raw_scan_out[2]}),
    .pass     (clamp_pass[7:0]),
    .clamped  ({req_ready[2], rsp_valid[2], rsp[2], pipe_scan_out[2]})
  );

  pipe_clamp #(
    .WIDTH  (235),
    .GROUPS (8)
  ) u_clamp3 (
    .pipe_out ({raw_req_ready[3], raw_rsp_valid[3], raw_rsp_data[3], raw_scan_out[3]}),
    .pass     (clamp_pass[15:8]),
    .clamped  ({req_ready[3], rsp_valid[3], rsp[3], pipe_scan_out[3]})
  );

  // SCAN
  // The chains of the top are stitched by the flow, so bits 40 to 32 are tied off here.
  assign scan_out = {9'd0, pipe_scan_out[3], pipe_scan_out[2], pipe_scan_out[1], pipe_scan_out[0]};

  // REQUEST AND RESPONSE REGISTERS
  // One of each next to every pipe. Offers and the key bus come from the issue point, and each
  // register tells it whether it took the offer.
  logic [3:0]   offer;
  logic [3:0]   offer_read;
  command_t     bus_command [4];
  logic [183:0] bus_key [4];
  logic [1:0]   read_way;
  logic [7:0]   read_index;
  logic [3:0]   throttle;
  logic [3:0]   queue_vacant;
  logic [3:0]   queue_empty;
  logic [3:0]   queue_open;
  logic [1:0]   last_read_pipe;
  logic         last_read_open;
  logic [3:0]   read_cleared;
  logic [3:0]   expect_read;
  logic [3:0]   read_match;
  logic [20:0]  expected_read;
  logic [3:0]   pipe_reply_valid;
  reply_t [3:0] pipe_reply;
  logic [3:0]   queue_busy;
  logic         flush_busy;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    req_queue #(
      .PIPE (2'(p))
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .test_enable    (test_enable),
      .lost           (pipe_lost[p]),
      .offer          (offer[p]),
      .offer_read     (offer_read[p]),
      .command        (bus_command[p]),
      .key            (bus_key[p]),
      .read_way       (read_way),
      .read_index     (read_index),
      .pace           (in_service_queue[p] && !flush_busy),
      .throttle       (throttle[p]),
      .vacant         (queue_vacant[p]),
      .empty          (queue_empty[p]),
      .open           (queue_open[p]),
      .last_read_pipe (last_read_pipe),
      .last_read_open (last_read_open),
      .read_cleared   (read_cleared),
      .clear_read     (read_cleared[p]),
      .req_valid      (queue_valid[p]),
      .req_ready      (req_ready[p]),
      .req_data       (queue_data[p]),
      .rsp_valid      (rsp_valid[p]),
      .rsp_data       (rsp[p]),
      .expected       (expected_read),
      .expect_read    (expect_read[p]),
      .read_match     (read_match[p]),
      .reply_valid    (pipe_reply_valid[p]),
      .reply          (pipe_reply[p]),
      .busy           (queue_busy[p])
    );
  end

  // HEADER PATH TO BINDING CONTROL
  logic         us_lk_valid;
  logic         us_lk_ready;
  logic [183:0] us_lk_key;
  logic         us_res_valid;
  logic         us_res_ready;
  logic         us_res_ok;
  logic [15:0]  us_res_pub_port;
  logic         ds_lk_valid;
  logic         ds_lk_ready;
  logic [2:0]   ds_lk_addr;
  logic [9:0]   ds_lk_slot;
  logic [7:0]   ds_lk_proto;
  logic         ds_res_valid;
  logic         ds_res_ready;
  logic         ds_res_ok;
  logic [127:0] ds_res_tunnel;
  logic [31:0]  ds_res_inner;
  logic [15:0]  ds_res_port;
  logic         init_done;
  logic         enable;

  // PORT ALLOCATOR
  logic [7:0]  pool_ready;
  logic [7:0]  pool_coming;
  logic [79:0] pool_head;
  logic        take_go;
  logic [2:0]  take_addr;
  logic        wait_valid;
  logic [2:0]  wait_addr;
  logic [7:0]  give_to;
  logic [2:0]  give_addr;
  logic [9:0]  give_slot;
  logic [7:0]  give_open;
  logic        free_valid;
  logic [2:0]  free_addr;
  logic [9:0]  free_slot;
  logic        free_room;
  logic        clear_start;
  logic        bitmap_clearing;
  logic        bitmap_idle;

  // Eight ports a pool, because in DRAIN and FILL a lookup holds its port through the probe and
  // the second lookup, and up to five lookups of one address are then in flight.
  port_alloc #(
    .POOL (8)
  ) u_port_alloc (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (test_enable),
    .clear_start (clear_start),
    .clear_busy  (bitmap_clearing),
    .idle        (bitmap_idle),
    .pool_ready  (pool_ready),
    .pool_coming (pool_coming),
    .pool_head   (pool_head),
    .take_go     (take_go),
    .take_addr   (take_addr),
    .wait_valid  (wait_valid),
    .wait_addr   (wait_addr),
    .give_to     (give_to),
    .give_addr   (give_addr),
    .give_slot   (give_slot),
    .give_open   (give_open),
    .free_valid  (free_valid),
    .free_addr   (free_addr),
    .free_slot   (free_slot),
    .free_room   (free_room)
  );

  // REVERSE MAP
  logic        map_request;
  logic [12:0] map_location;
  logic        map_urgent;
  logic        map_grant;
  pointer_t    map_pointer;
  logic        insert_valid;
  logic        insert_urgent;
  logic [12:0] insert_location;
  pointer_t    insert_pointer;
  logic        insert_ready;
  logic        move_map_valid;
  logic [12:0] move_map_location;
  pointer_t    move_map_pointer;
  logic        move_map_counted;
  logic        move_map_ready;
  logic        move_map_written;
  logic [51:0] age_location;
  logic [3:0]  age_hold;
  logic [3:0]  dist_age_hold;
  logic [3:0]  move_age_hold;
  logic [13*KEYS-1:0] entry_location;   // ports of the key store entries
  logic [KEYS-1:0] entry_conflict;
  logic        move_active;
  logic [3:0]  age_push;
  logic [3:0]  move_insert;
  logic        map_clearing;
  logic        map_idle;
  logic        cnt_ins_inc;
  logic        cnt_age_inc;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_push[p] = pipe_reply_valid[p] && pipe_reply[p].kind == KIND_AGE_OUT && in_service_age[p] && !flush_busy;
      move_insert[p] = pipe_reply_valid[p] && pipe_reply[p].kind == KIND_RESULT && pipe_reply[p].tag == TAG_MOVE_IN
                       && pipe_reply[p].inserted;
    end
  end

  rev_map #(
    .ENTRIES (KEYS)
  ) u_rev_map (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (test_enable),
    .clear_start     (clear_start),
    .clear_busy      (map_clearing),
    .idle            (map_idle),
    .ds_request      (map_request),
    .ds_location     (map_location),
    .ds_urgent       (map_urgent),
    .ds_grant        (map_grant),
    .ds_pointer      (map_pointer),
    .insert_valid    (insert_valid),
    .insert_urgent   (insert_urgent),
    .insert_location (insert_location),
    .insert_pointer  (insert_pointer),
    .insert_ready    (insert_ready),
    .move_valid      (move_map_valid),
    .move_location   (move_map_location),
    .move_pointer    (move_map_pointer),
    .move_counted    (move_map_counted),
    .move_ready      (move_map_ready),
    .move_written    (move_map_written),
    .age_location    (age_location),
    .age_hold        (age_hold),
    .entry_location  (entry_location),
    .entry_conflict  (entry_conflict),
    .age_push        (age_push),
    .move_insert     (move_insert),
    .age_report      (pipe_reply),
    .throttle        (throttle),
    .free_valid      (free_valid),
    .free_addr       (free_addr),
    .free_slot       (free_slot),
    .free_room       (free_room),
    .count_insert    (cnt_ins_inc),
    .count_age       (cnt_age_inc)
  );

  // UPSTREAM REORDER BUFFER
  // It takes sixteen headers, as does the hold, the most that the four-bit reorder index can name.
  // A header is held for half its latency in cycles. A probe that misses, its second lookup and a
  // wait for the map engine's insert reach 29 cycles in DRAIN and FILL, so the entries cover 32.
  logic       alloc_ready;
  logic [3:0] alloc_index;
  logic       alloc_valid;
  logic       alloc_held;
  logic [9:0] alloc_slot;
  logic [2:0] alloc_addr;
  logic       us_quiet;

  us_rob #(
    .DEPTH (16)
  ) u_us_rob (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (test_enable),
    .alloc_ready     (alloc_ready),
    .alloc_index     (alloc_index),
    .alloc_valid     (alloc_valid),
    .alloc_held      (alloc_held),
    .alloc_slot      (alloc_slot),
    .alloc_addr      (alloc_addr),
    .reply_valid     (pipe_reply_valid),
    .reply           (pipe_reply),
    .insert_valid    (insert_valid),
    .insert_urgent   (insert_urgent),
    .insert_location (insert_location),
    .insert_pointer  (insert_pointer),
    .insert_ready    (insert_ready),
    .give_to         (give_to),
    .give_addr       (give_addr),
    .give_slot       (give_slot),
    .give_open       (give_open),
    .us_res_valid    (us_res_valid),
    .us_res_ready    (us_res_ready),
    .us_res_ok       (us_res_ok),
    .us_res_pub_port (us_res_pub_port),
    .port_base       (cfg_pub_base),
    .empty           (us_quiet)
  );

  // DOWNSTREAM PATH
  logic       read_valid;
  logic [1:0] read_pipe;
  logic       read_grant;
  logic [2:0] unresolved_now;
  logic [3:0] reads_now;
  logic       resolve;
  logic       resolve_read;
  logic       answer;
  logic       move_seen;
  logic       ds_quiet;

  // The map engine gives the location of its op on free_addr and free_slot, which is the moved
  // port while move_map_written is high.
  ds_rob #(
    .DEPTH (5),
    .OPS   (8)
  ) u_ds_rob (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (test_enable),
    .enable          (enable),
    .in_service      (in_service_rob),
    .ds_lk_valid     (ds_lk_valid),
    .ds_lk_ready     (ds_lk_ready),
    .ds_lk_addr      (ds_lk_addr),
    .ds_lk_slot      (ds_lk_slot),
    .ds_lk_proto     (ds_lk_proto),
    .map_request     (map_request),
    .map_location    (map_location),
    .map_urgent      (map_urgent),
    .map_grant       (map_grant),
    .map_pointer     (map_pointer),
    .read_valid      (read_valid),
    .read_pipe       (read_pipe),
    .read_way        (read_way),
    .read_index      (read_index),
    .read_grant      (read_grant),
    .expected_now    (expected_read),
    .expect_read     (expect_read),
    .read_match      (read_match),
    .rsp             (rsp),
    .ds_res_valid    (ds_res_valid),
    .ds_res_ready    (ds_res_ready),
    .ds_res_ok       (ds_res_ok),
    .ds_res_tunnel   (ds_res_tunnel),
    .ds_res_inner    (ds_res_inner),
    .ds_res_port     (ds_res_port),
    .unresolved_now  (unresolved_now),
    .reads_now       (reads_now),
    .resolve         (resolve),
    .resolve_read    (resolve_read),
    .answer          (answer),
    .move_location   ({free_addr, free_slot}),
    .move_seen       (move_seen),
    .idle            (ds_quiet)
  );

  // READ ORDER
  // The last READ handed to a request register, and whether its pipe has accepted it yet.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_read_open <= 1'b0;
    end else if (read_grant) begin
      last_read_open <= 1'b1;
    end else if (read_cleared[last_read_pipe]) begin
      last_read_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      last_read_pipe <= read_pipe;
    end
  end

  // MOVES
  logic       move_valid;
  logic [1:0] move_pipe;
  command_t   move_command;
  logic       move_grant;
  logic       move_out_grant;
  logic       move_busy;
  logic       move_ready;
  logic [3:0] move_entry;
  logic [KEYS-1:0] move_done;
  logic       move_start;
  logic [3:0] move_start_entry;
  logic [2:0] move_addr;
  logic [9:0] move_slot;
  logic [1:0] move_old;
  logic [1:0] move_way;
  logic [7:0] move_row;
  logic       move_displaced;

  move_seq #(
    .SLOTS   (8),
    .ENTRIES (KEYS)
  ) u_move_seq (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (test_enable),
    .in_service      (in_service_move),
    .reply_valid     (pipe_reply_valid),
    .reply           (pipe_reply),
    .ready           (move_ready),
    .start           (move_start),
    .start_entry     (move_start_entry),
    .start_addr      (move_addr),
    .start_slot      (move_slot),
    .start_pipe      (move_old),
    .start_way       (move_way),
    .start_row       (move_row),
    .start_displaced (move_displaced),
    .request_valid   (move_valid),
    .request_pipe    (move_pipe),
    .request_entry   (move_entry),
    .request         (move_command),
    .request_grant   (move_grant),
    .out_grant       (move_out_grant),
    .map_valid       (move_map_valid),
    .map_location    (move_map_location),
    .map_pointer     (move_map_pointer),
    .map_counted     (move_map_counted),
    .map_ready       (move_map_ready),
    .map_written     (move_map_written),
    .age_location    (age_location),
    .age_hold        (move_age_hold),
    .unresolved_now  (unresolved_now),
    .reads_now       (reads_now),
    .resolve         (resolve),
    .resolve_read    (resolve_read),
    .answer          (answer),
    .port_seen       (move_seen),
    .finish          (move_done),
    .busy            (move_busy)
  );

  // ISSUE POINT
  distributor #(
    .ENTRIES (KEYS)
  ) u_dist (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .test_enable         (test_enable),
    .mode                (cfg_mode_dist),
    .in_service          (in_service_dist),
    .us_lk_valid         (us_lk_valid),
    .us_lk_ready         (us_lk_ready),
    .us_lk_key           (us_lk_key),
    .pool_ready          (pool_ready),
    .pool_coming         (pool_coming),
    .pool_head           (pool_head),
    .take_go             (take_go),
    .take_addr           (take_addr),
    .wait_valid          (wait_valid),
    .wait_addr           (wait_addr),
    .alloc_ready         (alloc_ready),
    .alloc_index         (alloc_index),
    .alloc_valid         (alloc_valid),
    .alloc_held          (alloc_held),
    .alloc_slot          (alloc_slot),
    .alloc_addr          (alloc_addr),
    .reply_valid         (pipe_reply_valid),
    .reply               (pipe_reply),
    .read_valid          (read_valid),
    .read_pipe           (read_pipe),
    .read_grant          (read_grant),
    .move_valid          (move_valid),
    .move_pipe           (move_pipe),
    .move_command        (move_command),
    .move_grant          (move_grant),
    .move_out_grant      (move_out_grant),
    .move_entry          (move_entry),
    .move_ready          (move_ready),
    .move_done           (move_done),
    .move_start          (move_start),
    .move_start_entry    (move_start_entry),
    .move_addr           (move_addr),
    .move_slot           (move_slot),
    .move_old            (move_old),
    .move_way            (move_way),
    .move_row            (move_row),
    .move_displaced      (move_displaced),
    .entry_location      (entry_location),
    .entry_conflict      (entry_conflict),
    .age_location        (age_location),
    .age_hold            (dist_age_hold),
    .move_active         (move_active),
    .queue_empty         (queue_empty),
    .queue_open          (queue_open),
    .queue_vacant        (queue_vacant),
    .queue_busy          (queue_busy),
    .req_ready           (req_ready | pipe_lost),
    .offer               (offer),
    .offer_read          (offer_read),
    .bus_command         (bus_command),
    .bus_key             (bus_key),
    .cfg_flush           (cfg_flush),
    .us_quiet            (us_quiet),
    .ds_quiet            (ds_quiet),
    .move_busy           (move_busy),
    .map_idle            (map_idle),
    .bitmap_idle         (bitmap_idle),
    .map_clearing        (map_clearing),
    .bitmap_clearing     (bitmap_clearing),
    .clear_start         (clear_start),
    .flush_busy          (flush_busy),
    .init_done           (init_done),
    .enable              (enable)
  );

  // COUNTS AND STATUS
  logic [43:0] pipe_valid_count;
  logic [43:0] pipe_displaced_count;
  logic        pend_p23;

  pipe_count u_pipe_count (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .pipe_rst_n      (pipe_rst_n),
    .reply_valid     (pipe_reply_valid),
    .reply           (pipe_reply),
    .age_taken       (age_push),
    .valid_count     (pipe_valid_count),
    .displaced_count (pipe_displaced_count)
  );

  assign age_hold = dist_age_hold | move_age_hold;

  // Every move has pipe 2 or 3 at one end.
  assign pend_p23 = queue_busy[2] || queue_busy[3] || move_busy;

  // HEADER PATH
  logic        us_hold_push;
  us_entry_t   us_hold_entry;
  logic        us_hold_full;
  logic        us_hold_empty;
  logic        cfg_word_valid;
  logic        cfg_word_ready;
  logic [15:0] cfg_word_id;
  logic [7:0]  cfg_word_op;
  logic [15:0] cfg_word_addr;
  logic [63:0] cfg_word_data;
  logic        early_valid;
  logic [2:0]  early_reason;
  logic [511:0] early_word;
  logic        early_done;
  logic        late_valid;
  logic [15:0] late_id;
  logic        late_start;
  logic        us_sent;
  logic        us_idle;
  logic        us_punt_idle;
  logic        ds_hold_push;
  ds_entry_t   ds_hold_entry;
  logic        ds_hold_full;
  logic        count_start;
  logic [12:0] count_remainder;
  logic [1:0]  count_quotient;
  logic        count_inexact;
  logic        count_free;
  logic        count_free_next;
  logic        plan_free;
  logic        plan_load;
  logic [15:0] plan_id;
  logic [15:0] plan_length;
  logic [12:0] plan_unit;
  logic        ds_punt_valid;
  logic [3:0]  ds_punt_reason;
  logic [511:0] ds_punt_word;
  logic        ds_punt_start;
  logic        ds_punt_done;
  logic        ds_sent;
  logic        reply_valid;
  logic        reply_start;
  logic        reply_refused;
  logic [15:0] reply_id;
  logic [15:0] reply_addr;
  logic [63:0] reply_data;
  logic        punt_sent;

  us_parse u_us_parse (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .cfg_pace_half  (cfg_pace_half),
    .cfg_aftr       (cfg_aftr),
    .cfg_pub_ip     (cfg_pub_ip),
    .us_in_valid    (us_in_valid),
    .us_in_ready    (us_in_ready),
    .us_in_data     (us_in_data),
    .us_lk_valid    (us_lk_valid),
    .us_lk_ready    (us_lk_ready),
    .us_lk_key      (us_lk_key),
    .hold_push      (us_hold_push),
    .hold_entry     (us_hold_entry),
    .hold_full      (us_hold_full),
    .hold_empty     (us_hold_empty),
    .cfg_word_valid (cfg_word_valid),
    .cfg_word_ready (cfg_word_ready),
    .cfg_word_id    (cfg_word_id),
    .cfg_word_op    (cfg_word_op),
    .cfg_word_addr  (cfg_word_addr),
    .cfg_word_data  (cfg_word_data),
    .early_valid    (early_valid),
    .early_reason   (early_reason),
    .early_word     (early_word),
    .early_done     (early_done)
  );

  us_rebuild #(
    .DEPTH (16)
  ) u_us_rebuild (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .cfg_pub_ip      (cfg_pub_ip),
    .hold_push       (us_hold_push),
    .hold_entry      (us_hold_entry),
    .hold_full       (us_hold_full),
    .hold_empty      (us_hold_empty),
    .us_res_valid    (us_res_valid),
    .us_res_ready    (us_res_ready),
    .us_res_ok       (us_res_ok),
    .us_res_pub_port (us_res_pub_port),
    .us_out_valid    (us_out_valid),
    .us_out_ready    (us_out_ready),
    .us_out_data     (us_out_data),
    .late_valid      (late_valid),
    .late_id         (late_id),
    .late_start      (late_start),
    .us_sent         (us_sent),
    .us_idle         (us_idle)
  );

  ds_parse u_ds_parse (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .cfg_pace_half   (cfg_pace_half),
    .cfg_pub_ip   (cfg_pub_ip),
    .cfg_pub_base (cfg_pub_base),
    .cfg_mtu         (cfg_mtu),
    .cfg_frag_unit   (cfg_frag_unit),
    .ds_in_valid     (ds_in_valid),
    .ds_in_ready     (ds_in_ready),
    .ds_in_data      (ds_in_data),
    .hold_push       (ds_hold_push),
    .hold_entry      (ds_hold_entry),
    .hold_full       (ds_hold_full),
    .count_start     (count_start),
    .count_remainder (count_remainder),
    .count_quotient  (count_quotient),
    .count_inexact   (count_inexact),
    .count_free      (count_free),
    .count_free_next (count_free_next)
  );

  // Sixteen headers. At the input rate the headers in flight take one entry for every two cycles
  // of latency, ten at most in DRAIN. The other six absorb READ cycles lost to lookups on the same
  // pipe until the request registers, which take two READs each, make them up.
  ds_rebuild #(
    .DEPTH (16)
  ) u_ds_rebuild (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .cfg_aftr      (cfg_aftr),
    .cfg_hop_limit (cfg_hop_limit),
    .hold_push     (ds_hold_push),
    .hold_entry    (ds_hold_entry),
    .hold_full       (ds_hold_full),
    .count_start     (count_start),
    .count_remainder (count_remainder),
    .count_quotient  (count_quotient),
    .count_inexact   (count_inexact),
    .count_free      (count_free),
    .count_free_next (count_free_next),
    .ds_lk_valid   (ds_lk_valid),
    .ds_lk_ready   (ds_lk_ready),
    .ds_lk_addr    (ds_lk_addr),
    .ds_lk_slot    (ds_lk_slot),
    .ds_lk_proto   (ds_lk_proto),
    .ds_res_valid  (ds_res_valid),
    .ds_res_ready  (ds_res_ready),
    .ds_res_ok     (ds_res_ok),
    .ds_res_tunnel (ds_res_tunnel),
    .ds_res_inner  (ds_res_inner),
    .ds_res_port   (ds_res_port),
    .ds_out_valid  (ds_out_valid),
    .ds_out_ready  (ds_out_ready),
    .ds_out_data   (ds_out_data),
    .plan_free     (plan_free),
    .plan_load     (plan_load),
    .plan_id       (plan_id),
    .plan_length   (plan_length),
    .plan_unit     (plan_unit),
    .punt_valid    (ds_punt_valid),
    .punt_reason   (ds_punt_reason),
    .punt_word     (ds_punt_word),
    .punt_start    (ds_punt_start),
    .punt_done     (ds_punt_done),
    .ds_sent       (ds_sent)
  );

  frag_plan u_frag_plan (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .plan_free   (plan_free),
    .plan_load   (plan_load),
    .plan_id     (plan_id),
    .plan_length (plan_length),
    .plan_unit   (plan_unit),
    .frag_valid  (frag_valid),
    .frag_ready  (frag_ready),
    .frag_data   (frag_data)
  );

  cfg_regs u_cfg_regs (
    .clk                  (clk),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .cfg_word_valid       (cfg_word_valid),
    .cfg_word_ready       (cfg_word_ready),
    .cfg_word_id          (cfg_word_id),
    .cfg_word_op          (cfg_word_op),
    .cfg_word_addr        (cfg_word_addr),
    .cfg_word_data        (cfg_word_data),
    .us_idle              (us_idle),
    .us_punt_idle         (us_punt_idle),
    .reply_valid          (reply_valid),
    .reply_start          (reply_start),
    .reply_refused        (reply_refused),
    .reply_id             (reply_id),
    .reply_addr           (reply_addr),
    .reply_data           (reply_data),
    .cfg_mode_dist        (cfg_mode_dist),
    .cfg_upper_move       (cfg_upper_move),
    .cfg_upper_queue      (cfg_upper_queue),
    .cfg_upper_age        (cfg_upper_age),
    .cfg_upper_rob        (cfg_upper_rob),
    .cfg_pace_half        (cfg_pace_half),
    .cfg_clamp            (cfg_clamp),
    .cfg_flush            (cfg_flush),
    .cfg_age_div          (cfg_age_div),
    .cfg_age_limit        (cfg_age_limit),
    .cfg_age_write        (cfg_age_write),
    .cfg_aftr             (cfg_aftr),
    .cfg_pub_ip           (cfg_pub_ip),
    .cfg_pub_base         (cfg_pub_base),
    .cfg_mtu              (cfg_mtu),
    .cfg_frag_unit        (cfg_frag_unit),
    .cfg_hop_limit        (cfg_hop_limit),
    .pipe_valid_count     (pipe_valid_count),
    .pipe_displaced_count (pipe_displaced_count),
    .pend_p23             (pend_p23),
    .move_busy            (move_active),
    .pwr_good_sync        (pwr_good_sync),
    .pwr_good_stable      (pwr_good_stable),
    .clamps_on            (clamp_en),
    .pipes23_running      (pipe23_rst_n),
    .flush_busy           (flush_busy),
    .epoch                (epoch),
    .cnt_us_inc           (us_sent),
    .cnt_ds_inc           (ds_sent),
    .cnt_punt_inc         (punt_sent),
    .cnt_ins_inc          (cnt_ins_inc),
    .cnt_age_inc          (cnt_age_inc)
  );

  punt_mux u_punt_mux (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .reply_valid     (reply_valid),
    .reply_start     (reply_start),
    .reply_refused   (reply_refused),
    .reply_id        (reply_id),
    .reply_addr      (reply_addr),
    .reply_data      (reply_data),
    .us_early_valid  (early_valid),
    .us_early_reason (early_reason),
    .us_early_word   (early_word),
    .us_early_done   (early_done),
    .us_late_valid   (late_valid),
    .us_late_id      (late_id),
    .us_late_start   (late_start),
    .ds_punt_valid   (ds_punt_valid),
    .ds_punt_reason  (ds_punt_reason),
    .ds_punt_word    (ds_punt_word),
    .ds_punt_start   (ds_punt_start),
    .ds_punt_done    (ds_punt_done),
    .punt_valid      (punt_valid),
    .punt_ready      (punt_ready),
    .punt_data       (punt_data),
    .punt_last       (punt_last),
    .us_punt_idle    (us_punt_idle),
    .punt_sent       (punt_sent)
  );

  // THROUGH BUS
  thru_bus u_thru_bus (
    .clk            (clk),
    .thru_in_valid  (thru_in_valid),
    .thru_in_data   (thru_in_data),
    .thru_out_valid (thru_out_valid),
    .thru_out_data  (thru_out_data)
  );

endmodule
