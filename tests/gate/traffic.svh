// Header and configuration traffic for the gate-level testbenches, included inside the bench module.

  localparam int WAIT_LIMIT = 2000;
  localparam int BOUND_LIMIT = 256;

  logic [15:0] reply_reason [256];
  logic [63:0] reply_data   [256];
  logic        reply_seen   [256];
  logic        punt_first = 1'b1;
  logic [15:0] bound_port  [BOUND_LIMIT];
  logic [7:0]  bound_proto [BOUND_LIMIT];
  int          bound = 0;
  int          errors = 0;

  // The first error ends the run, because later waits would only time out.
  task automatic fail(input string message);
    $display("ERROR %s", message);
    errors++;
    $display("DONE errors %0d", errors);
    $finish;
  endtask

  // WORDS
  function automatic logic [511:0] upstream_header(input logic [15:0] id, input logic [127:0] tunnel,
                                                   input logic [31:0] inner, input logic [15:0] port,
                                                   input logic [7:0] proto);
    logic [511:0] word;
    word = '0;
    word[511:496] = id;
    word[479:464] = 16'd100;       // IPv6 payload length
    word[463:456] = 8'd4;          // next header
    word[455:448] = 8'd64;
    word[447:320] = tunnel;
    word[319:192] = '0;            // AFTR address after reset
    word[191:184] = 8'h45;
    word[175:160] = 16'd100;       // IPv4 total length
    word[127:120] = 8'd64;         // TTL
    word[119:112] = proto;
    word[95:64]   = inner;
    word[63:32]   = 32'h0a000001;
    word[31:16]   = port;
    word[15:0]    = 16'd80;
    return word;
  endfunction

  function automatic logic [511:0] config_word(input logic [15:0] id, input logic write,
                                               input logic [15:0] address, input logic [63:0] data);
    logic [511:0] word;
    word = '0;
    word[511:496] = id;
    word[495]     = 1'b1;
    word[479:472] = write ? 8'd1 : 8'd0;
    word[471:456] = address;
    word[455:392] = data;
    return word;
  endfunction

  // Every public address is 0.0.0.0 with port base 0 after reset, so these
  // match address 0.
  function automatic logic [511:0] downstream_header(input logic [15:0] id, input logic [15:0] port,
                                                     input logic [7:0] proto, input logic [15:0] length);
    logic [511:0] word;
    word = '0;
    word[511:496] = id;
    word[351:344] = 8'h45;
    word[335:320] = length;
    word[287:280] = 8'd64;
    word[279:272] = proto;
    word[255:224] = 32'hc6336401;
    word[223:192] = 32'h00000000;
    word[191:176] = 16'd443;
    word[175:160] = port;
    return word;
  endfunction

  // HANDSHAKES
  // Inputs change at the falling edge and a word moves at the rising edge.
  task automatic send_upstream(input logic [511:0] word);
    int waited;
    @(negedge clk);
    us_in_valid = 1'b1;
    us_in_data  = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (us_in_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("us_in_ready stayed low for %0d cycles", WAIT_LIMIT));
    end
    @(negedge clk);
    us_in_valid = 1'b0;
  endtask

  task automatic send_downstream(input logic [511:0] word);
    int waited;
    @(negedge clk);
    ds_in_valid = 1'b1;
    ds_in_data  = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ds_in_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("ds_in_ready stayed low for %0d cycles", WAIT_LIMIT));
    end
    @(negedge clk);
    ds_in_valid = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while ((us_in_ready !== 1'b1 || ds_in_ready !== 1'b1) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("inputs not ready %0d cycles after reset", WAIT_LIMIT));
    end
  endtask

  // WORDS MOVED
  // A netlist shifts its chains onto the output ports while scan_en is high,
  // and in the cycle after it falls, and what it shows then is not a word.
  logic shift_over = 1'b1;

  always @(posedge clk) begin
    shift_over <= scan_en === 1'b0;
  end

  wire functional   = scan_en === 1'b0 && shift_over;
  wire us_out_moves = us_out_valid === 1'b1 && us_out_ready === 1'b1 && functional;
  wire ds_out_moves = ds_out_valid === 1'b1 && ds_out_ready === 1'b1 && functional;
  wire frag_moves   = frag_valid === 1'b1 && frag_ready === 1'b1 && functional;
  wire punt_moves   = punt_valid === 1'b1 && punt_ready === 1'b1 && functional;

  int moved_us = 0;
  int moved_ds = 0;
  int moved_frag = 0;
  int moved_punt = 0;

  always @(posedge clk) begin
    moved_us   <= moved_us + us_out_moves;
    moved_ds   <= moved_ds + ds_out_moves;
    moved_frag <= moved_frag + frag_moves;
    moved_punt <= moved_punt + punt_moves;
  end

  // BOUND PORTS
  always @(posedge clk) begin
    if (us_out_moves && bound < BOUND_LIMIT) begin
      bound_port[bound]  <= us_out_data[63:48];
      bound_proto[bound] <= us_out_data[151:144];
      bound <= bound + 1;
    end
  end

  // BURST COUNTS
  // Words of the current burst at the outputs, found by the id they carry.
  // In HALF pipe 0 serves homes 0 and 2 and pipe 1 serves homes 1 and 3.
  int          burst_first = -1000;
  logic [1:0]  burst_home [8];
  int          burst_translated [2];
  int          burst_keys [4];
  int          burst_by_home [4];
  int          burst_punted_us = 0;
  int          burst_punted_ds = 0;
  int          burst_returned = 0;

  function automatic int burst_offset(input logic [15:0] id);
    return int'(id) - burst_first;
  endfunction

  function automatic logic burst_upstream(input logic [15:0] id);
    return burst_offset(id) >= 0 && burst_offset(id) < 8;
  endfunction

  function automatic logic burst_downstream(input logic [15:0] id);
    return burst_offset(id) >= 99 && burst_offset(id) < 164;
  endfunction

  always @(posedge clk) begin : count_burst
    logic [1:0] home;
    if (us_out_moves && burst_upstream(us_out_data[15:0])) begin
      home = burst_home[burst_offset(us_out_data[15:0])];
      burst_by_home[home] <= burst_by_home[home] + 1;
      if (home[0]) begin
        burst_translated[1] <= burst_translated[1] + 1;
      end else begin
        burst_translated[0] <= burst_translated[0] + 1;
      end
    end
    if (ds_out_moves && burst_downstream(ds_out_data[15:0])) begin
      burst_returned <= burst_returned + 1;
    end
    if (punt_moves && punt_first) begin
      if (punt_data[127:126] === 2'd1 && burst_upstream(punt_data[119:104])) begin
        burst_punted_us <= burst_punted_us + 1;
      end
      if (punt_data[127:126] === 2'd2 && burst_downstream(punt_data[119:104])) begin
        burst_punted_ds <= burst_punted_ds + 1;
      end
    end
  end

  // CONFIGURATION REPLIES
  // The first beat of every punt message is its descriptor, and a reset ends
  // any message.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      punt_first <= 1'b1;
    end else if (punt_moves) begin
      if (punt_first && punt_data[127:126] === 2'd0) begin
        reply_seen[punt_data[111:104]]   <= 1'b1;
        reply_reason[punt_data[111:104]] <= {10'd0, punt_data[125:120]};
        reply_data[punt_data[111:104]]   <= punt_data[87:24];
      end
      punt_first <= punt_last;
    end
  end

  task automatic configure(input logic [7:0] id, input logic write, input logic [15:0] address,
                           input logic [63:0] data, output logic [15:0] reason, output logic [63:0] value);
    int waited;
    reply_seen[id] = 1'b0;
    send_upstream(config_word({8'hc0, id}, write, address, data));
    waited = 0;
    while (reply_seen[id] !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("no reply to configuration word %0d", id));
    end
    reason = reply_reason[id];
    value  = reply_data[id];
  endtask

  // KEY HASH
  // The 16-bit fold of the binding key. Bits 1:0 are the home pipe and bits
  // 9:2 the row.
  function automatic logic [15:0] key_hash(input logic [127:0] tunnel, input logic [31:0] inner,
                                           input logic [15:0] port, input logic [7:0] proto);
    logic [191:0] key;
    logic [15:0]  hash;
    key  = {8'd0, tunnel, inner, port, proto};
    hash = '0;
    for (int i = 0; i < 12; i++) begin
      hash ^= key[16 * i +: 16];
    end
    return hash;
  endfunction

  // New flows on every pipe home, downstream headers back to them (one long
  // enough to be fragmented, one to a port that is not bound) and a register
  // read. The tunnel sources fold to public address 0.
  // Tunnel, inner address and port must not step together, because their steps
  // cancel in the hash fold and every flow then lands in the same two rows. The
  // third octet of the inner address moves the row and the port moves the home,
  // so every burst covers each home twice and no two flows of a run share a row.
  task automatic traffic(input int first);
    logic [15:0]  reason;
    logic [63:0]  value;
    logic [127:0] tunnel;
    logic [31:0]  inner;
    logic [15:0]  port;
    logic [7:0]   proto;
    logic [15:0]  hash;
    int           start;
    start = bound;
    burst_first         = first;
    burst_translated[0] = 0;
    burst_translated[1] = 0;
    burst_punted_us     = 0;
    burst_punted_ds     = 0;
    burst_returned      = 0;
    for (int home = 0; home < 4; home++) begin
      burst_keys[home]    = 0;
      burst_by_home[home] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      tunnel = {96'h20010db8_00000000_00000000, 32'((first + n) * 8 + 1)};
      inner  = 32'hc0a80002 + 32'((first + n) * 256 + n);
      port   = 16'(1024 + 128 * n);
      proto  = n[0] ? 8'd17 : 8'd6;
      hash   = key_hash(tunnel, inner, port, proto);
      burst_home[n] = hash[1:0];
      burst_keys[hash[1:0]]++;
      $display("key %0d: home %0d row %0d", first + n, hash[1:0], hash[9:2]);
      send_upstream(upstream_header(16'(first + n), tunnel, inner, port, proto));
    end
    // The first burst after power-on waits for the pools to fill, so the
    // downstream headers follow only once the burst has left or 400 cycles
    // have passed.
    repeat (40) @(posedge clk);
    for (int waited = 40; bound - start < 8 && waited < 400; waited++) begin
      @(posedge clk);
    end
    for (int n = start; n < bound; n++) begin
      send_downstream(downstream_header(16'(first + 100 + n - start), bound_port[n], bound_proto[n],
                                        n == start ? 16'd3000 : 16'd60));
    end
    send_downstream(downstream_header(16'(first + 99), 16'd1000, 8'd6, 16'd60));
    configure(8'(first), 1'b0, 16'h0012, 64'd0, reason, value);
    repeat (50) @(posedge clk);
    $display("burst %0d: translated pipe 0 %0d pipe 1 %0d, punted %0d, returned %0d, punted back %0d",
             first, burst_translated[0], burst_translated[1], burst_punted_us, burst_returned, burst_punted_ds);
    $display("burst %0d by home: keys %0d %0d %0d %0d, translated %0d %0d %0d %0d", first, burst_keys[0],
             burst_keys[1], burst_keys[2], burst_keys[3], burst_by_home[0], burst_by_home[1], burst_by_home[2],
             burst_by_home[3]);
    burst_first = -1000;
  endtask
