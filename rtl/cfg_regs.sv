// Configuration registers, written and read in band from the upstream stream.
module cfg_regs (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  input  logic         cfg_word_valid,
  output logic         cfg_word_ready,
  input  logic [15:0]  cfg_word_id,
  input  logic [7:0]   cfg_word_op,
  input  logic [15:0]  cfg_word_addr,
  input  logic [63:0]  cfg_word_data,
  input  logic         us_idle,
  input  logic         us_punt_idle,

  output logic         reply_valid,
  input  logic         reply_start,
  output logic         reply_refused,
  output logic [15:0]  reply_id,
  output logic [15:0]  reply_addr,
  output logic [63:0]  reply_data,

  output logic [1:0]   cfg_mode_dist,   // copy for the distributor
  output logic         cfg_upper_move,  // pipes 2 and 3 in service: copy for the move sequencer
  output logic [1:0]   cfg_upper_queue, // copies for the queues of pipes 2 and 3
  output logic         cfg_upper_age,   // copy for the age reports
  output logic         cfg_upper_rob,   // copy for the downstream reorder buffer
  output logic         cfg_pace_half,
  output logic         cfg_clamp,
  output logic         cfg_flush,
  output logic [23:0]  cfg_age_div,
  output logic [7:0]   cfg_age_limit,
  output logic         cfg_age_write,
  output logic [127:0] cfg_aftr,
  output logic [255:0] cfg_pub_ip,
  output logic [127:0] cfg_pub_base,
  output logic [15:0]  cfg_mtu,
  output logic [12:0]  cfg_frag_unit,
  output logic [7:0]   cfg_hop_limit,

  input  logic [43:0]  pipe_valid_count,
  input  logic [43:0]  pipe_displaced_count,
  input  logic         pend_p23,
  input  logic         move_busy,
  input  logic         pwr_good_sync,
  input  logic         pwr_good_stable,
  input  logic         clamps_on,
  input  logic         pipes23_running,
  input  logic         flush_busy,
  input  logic [7:0]   epoch,

  input  logic         cnt_us_inc,
  input  logic         cnt_ds_inc,
  input  logic         cnt_punt_inc,
  input  logic         cnt_ins_inc,
  input  logic         cnt_age_inc
);

  localparam logic [1:0] MODE_FULL  = 2'd0;
  localparam logic [1:0] MODE_HALF  = 2'd2;
  localparam logic [1:0] MODE_FILL  = 2'd3;

  // ACCEPT
  // A word is offered for its reply once every earlier upstream header has left the block,
  // and takes effect by the edge at which the reply starts on the punt stream. The reply is
  // built from the word in the input register, so it needs no register of its own.
  logic take;
  logic is_write;

  assign reply_valid    = cfg_word_valid & us_idle & us_punt_idle;
  assign take           = reply_start;
  assign cfg_word_ready = take;
  assign is_write       = (cfg_word_op == 8'd1);

  // ADDRESS DECODE
  logic       at_ctrl;
  logic       at_aftr_hi;
  logic       at_aftr_lo;
  logic       at_pub;
  logic       at_tunnel;
  logic       at_age;
  logic       at_status;
  logic       at_pipe;
  logic       at_count;
  logic       known;
  logic       read_only;
  logic [2:0] low_index;

  assign at_ctrl    = (cfg_word_addr == 16'h0000);
  assign at_aftr_hi = (cfg_word_addr == 16'h0001);
  assign at_aftr_lo = (cfg_word_addr == 16'h0002);
  assign at_pub     = (cfg_word_addr[15:3] == 13'h0001);
  assign at_tunnel  = (cfg_word_addr == 16'h0010);
  assign at_age     = (cfg_word_addr == 16'h0011);
  assign at_status  = (cfg_word_addr == 16'h0012);
  assign at_pipe    = (cfg_word_addr[15:2] == 14'h0008);
  assign at_count   = (cfg_word_addr[15:3] == 13'h0006) && (cfg_word_addr[2:0] <= 3'd4);
  assign known      = at_ctrl | at_aftr_hi | at_aftr_lo | at_pub | at_tunnel | at_age | at_status | at_pipe
                      | at_count;
  assign read_only  = at_status | at_pipe | at_count;
  assign low_index  = cfg_word_addr[2:0];

  // REGISTERS
  logic [1:0]  mode;
  logic        clamp;
  logic [63:0] aftr_high;
  logic [63:0] aftr_low;
  logic [31:0] pub_ip [8];
  logic [15:0] pub_base [8];
  logic [15:0] mtu;
  logic [12:0] frag_unit;
  logic [7:0]  hop_limit;
  logic [23:0] age_div;
  logic [7:0]  age_limit;
  logic [31:0] counter [5];

  // CTRL WRITE CHECK
  // A write that changes neither mode nor clamp and does not flush counts as a write of the
  // current mode, and is refused.
  logic [1:0] new_mode;
  logic       new_clamp;
  logic       flush_bit;
  logic       mode_change;
  logic       clamp_change;
  logic       ctrl_refused;

  // The pipe counts are registered first. In DRAIN the valid counts of pipes 2 and 3 only
  // fall, and in FILL the displaced counts of pipes 0 and 1 only fall, so a count one cycle
  // old never lets a refused step through.
  logic drain_blocked;
  logic fill_blocked;

  always_ff @(posedge clk) begin
    drain_blocked <= (pipe_valid_count[32:22] != 11'd0) || (pipe_valid_count[43:33] != 11'd0);
    fill_blocked  <= (pipe_displaced_count[10:0] != 11'd0) || (pipe_displaced_count[21:11] != 11'd0);
  end

  assign new_mode     = cfg_word_data[1:0];
  assign new_clamp    = cfg_word_data[2];
  assign flush_bit    = cfg_word_data[3];
  assign mode_change  = (new_mode != mode);
  assign clamp_change = (new_clamp != clamp);

  always_comb begin
    if (mode_change && clamp_change) begin
      ctrl_refused = 1'b1;
    end else if (mode_change) begin
      if (new_mode != mode + 2'd1 || move_busy) begin
        ctrl_refused = 1'b1;
      end else if (new_mode == MODE_HALF) begin
        ctrl_refused = drain_blocked;
      end else if (new_mode == MODE_FULL) begin
        ctrl_refused = fill_blocked;
      end else if (new_mode == MODE_FILL) begin
        ctrl_refused = clamps_on;
      end else begin
        ctrl_refused = 1'b0;
      end
    end else if (clamp_change) begin
      if (new_clamp) begin
        ctrl_refused = (mode != MODE_HALF) || pend_p23;
      end else begin
        ctrl_refused = ~pwr_good_stable;
      end
    end else begin
      ctrl_refused = ~flush_bit;
    end
  end

  logic refused;
  logic write_ok;
  logic write_open;

  assign refused  = ~known | (is_write & read_only) | (is_write & at_ctrl & ctrl_refused);
  assign write_ok = take & is_write & ~refused;

  // A write to a register without refusal rules loads in every cycle in which its word waits only
  // for the punt stream, so those gates need not wait for the punt arbitration. No upstream header
  // is in the block then, and downstream headers in flight may see either value.
  assign write_open = reply_valid & is_write;

  // READ VALUE
  logic [63:0] current_value;

  always_comb begin
    current_value = 64'd0;
    if (at_ctrl) begin
      current_value = {61'd0, clamp, mode};
    end else if (at_aftr_hi) begin
      current_value = aftr_high;
    end else if (at_aftr_lo) begin
      current_value = aftr_low;
    end else if (at_pub) begin
      current_value = {16'd0, pub_ip[low_index], pub_base[low_index]};
    end else if (at_tunnel) begin
      current_value = {40'd0, hop_limit, mtu};
    end else if (at_age) begin
      current_value = {32'd0, age_limit, age_div};
    end else if (at_status) begin
      current_value = {52'd0, epoch, flush_busy, pipes23_running, clamps_on, pwr_good_sync};
    end else if (at_pipe) begin
      current_value = {37'd0, pipe_displaced_count[11*low_index[1:0] +: 11], 5'd0,
                       pipe_valid_count[11*low_index[1:0] +: 11]};
    end else if (at_count) begin
      current_value = {32'd0, counter[low_index]};
    end
  end

  // Write data as the register will read it back.
  logic [63:0] write_value;

  always_comb begin
    write_value = cfg_word_data;
    if (at_ctrl) begin
      write_value = {61'd0, new_clamp, new_mode};
    end else if (at_pub) begin
      write_value = {16'd0, cfg_word_data[47:0]};
    end else if (at_tunnel) begin
      write_value = {40'd0, cfg_word_data[23:0]};
    end else if (at_age) begin
      write_value = {32'd0, cfg_word_data[31:0]};
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode          <= MODE_HALF;
      clamp         <= 1'b1;
      cfg_flush     <= 1'b0;
      cfg_age_write <= 1'b0;
    end else begin
      if (write_ok && at_ctrl) begin
        mode  <= new_mode;
        clamp <= new_clamp;
      end
      cfg_flush     <= write_ok & at_ctrl & flush_bit;
      cfg_age_write <= write_ok & at_age;
    end
  end

  // MODE COPIES
  // The mode's users stand 150 to 290 um east of the control register, and the mode reached the
  // distributor's entry states through the move sequencer in about 300 ps of wire (run top-21).
  // Each group of users takes a copy loaded with the control register, so every copy always holds
  // the same value as the mode. All but the distributor use the mode only as whether pipes 2
  // and 3 are in service (every mode but HALF), so their copies hold that bit alone, and each
  // queue of those pipes has its own, which the placer can put beside it (run top-24 lost 100 to
  // 150 ps of wire from one shared copy). The copies are kept, since synthesis would otherwise
  // merge them.
  logic [1:0] mode_dist;
  logic       upper_move;
  logic [1:0] upper_queue;
  logic       upper_age;
  logic       upper_rob;
  logic       new_upper;

  assign new_upper = new_mode != MODE_HALF;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode_dist   <= MODE_HALF;
      upper_move  <= 1'b0;
      upper_queue <= 2'b00;
      upper_age   <= 1'b0;
      upper_rob   <= 1'b0;
    end else if (write_ok && at_ctrl) begin
      mode_dist   <= new_mode;
      upper_move  <= new_upper;
      upper_queue <= {2{new_upper}};
      upper_age   <= new_upper;
      upper_rob   <= new_upper;
    end
  end

  // WIDE REGISTERS
  logic aftr_high_clk;
  logic aftr_low_clk;
  logic tunnel_clk;
  logic age_clk;

  clock_gate u_aftr_high_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | (write_open & at_aftr_hi)),
    .test_enable (scan_en),
    .gated_clk   (aftr_high_clk)
  );

  clock_gate u_aftr_low_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | (write_open & at_aftr_lo)),
    .test_enable (scan_en),
    .gated_clk   (aftr_low_clk)
  );

  clock_gate u_tunnel_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | (write_open & at_tunnel)),
    .test_enable (scan_en),
    .gated_clk   (tunnel_clk)
  );

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (~rst_sync_n | (write_ok & at_age)),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge aftr_high_clk) begin
    if (!rst_sync_n) begin
      aftr_high <= 64'd0;
    end else begin
      aftr_high <= cfg_word_data;
    end
  end

  always_ff @(posedge aftr_low_clk) begin
    if (!rst_sync_n) begin
      aftr_low <= 64'd0;
    end else begin
      aftr_low <= cfg_word_data;
    end
  end

  // The fragment size in 8-byte units, (MTU - 48) / 8 or 0, is kept beside the MTU so that
  // the downstream checks need no subtraction.
  logic [12:0] unit_eighths;

  assign unit_eighths = 13'((cfg_word_data[15:0] - 16'd48) >> 3);

  always_ff @(posedge tunnel_clk) begin
    if (!rst_sync_n) begin
      mtu       <= 16'd1500;
      frag_unit <= 13'd181;
      hop_limit <= 8'd64;
    end else begin
      mtu       <= cfg_word_data[15:0];
      frag_unit <= (cfg_word_data[15:0] >= 16'd48) ? unit_eighths : 13'd0;
      hop_limit <= cfg_word_data[23:16];
    end
  end

  // age tick
  always_ff @(posedge age_clk) begin
    if (!rst_sync_n) begin
      age_div   <= 24'd12_500_000;
      age_limit <= 8'd120;
    end else begin
      age_div   <= cfg_word_data[23:0];
      age_limit <= cfg_word_data[31:24];
    end
  end

  for (genvar a = 0; a < 8; a++) begin : g_pub
    logic        pub_clk;
    logic [31:0] ip;
    logic [15:0] base;

    clock_gate u_pub_gate (
      .clk         (clk),
      .enable      (~rst_sync_n | (write_open && at_pub && low_index == 3'(a))),
      .test_enable (scan_en),
      .gated_clk   (pub_clk)
    );

    always_ff @(posedge pub_clk) begin
      if (!rst_sync_n) begin
        ip   <= 32'd0;
        base <= 16'd0;
      end else begin
        ip   <= cfg_word_data[47:16];
        base <= cfg_word_data[15:0];
      end
    end

    assign pub_ip[a]                = ip;
    assign pub_base[a]              = base;
    assign cfg_pub_ip[32*a +: 32]   = ip;
    assign cfg_pub_base[16*a +: 16] = base;
  end

  // COUNTERS
  // The event strobes are registered before they open the counter gates. A counter reads as its
  // value plus the event still pending, which is the count a counter without the delay would hold.
  logic [4:0] count_pending;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_pending <= 5'd0;
    end else begin
      count_pending <= {cnt_age_inc, cnt_ins_inc, cnt_punt_inc, cnt_ds_inc, cnt_us_inc};
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_count
    logic        count_clk;
    logic [31:0] value;
    logic [31:0] total;

    assign total = count_pending[c] ? value + 32'd1 : value;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (~rst_sync_n | count_pending[c]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_sync_n) begin
        value <= 32'd0;
      end else begin
        value <= total;
      end
    end

    assign counter[c] = total;
  end

  // REPLY
  assign reply_refused = refused;
  assign reply_id      = cfg_word_id;
  assign reply_addr    = cfg_word_addr;
  assign reply_data    = (is_write & ~refused) ? write_value : current_value;

  // OUTPUTS
  // The input pacing follows the mode of the next cycle, so that HALF pacing holds from the
  // first cycle in HALF.
  assign cfg_pace_half = (write_ok && at_ctrl) ? (new_mode == MODE_HALF) : (mode == MODE_HALF);
  assign cfg_mode_dist  = mode_dist;
  assign cfg_upper_move  = upper_move;
  assign cfg_upper_queue = upper_queue;
  assign cfg_upper_age   = upper_age;
  assign cfg_upper_rob   = upper_rob;
  assign cfg_clamp     = clamp;
  assign cfg_aftr      = {aftr_high, aftr_low};
  assign cfg_mtu       = mtu;
  assign cfg_frag_unit = frag_unit;
  assign cfg_hop_limit = hop_limit;
  assign cfg_age_div   = age_div;
  assign cfg_age_limit = age_limit;

endmodule
