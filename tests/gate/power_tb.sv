// Power testbench: VDD_PIPE taken down and brought up again in the host's order, with pipes 2 and 3 unknown while it is off.
`timescale 1ns/10ps

module power_tb;

  // The regulator turns the rail off this many clk edges after power good falls.
  localparam int RAIL_DELAY = 4;
  localparam int POLL_LIMIT = 40;

  localparam logic [63:0] CTRL_FULL  = 64'd0;
  localparam logic [63:0] CTRL_DRAIN = 64'd1;
  localparam logic [63:0] CTRL_HALF  = 64'd2;
  localparam logic [63:0] CTRL_FILL  = 64'd3;
  localparam logic [63:0] CTRL_CLAMP = 64'd6;    // HALF with the clamp request

  logic         clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         pipe_pwr_good = 1'b1;
  logic         rail_on = 1'b1;
  logic         rail_off_value = 1'bx;

  logic         us_in_valid = 1'b0;
  logic [511:0] us_in_data = '0;
  logic         ds_in_valid = 1'b0;
  logic [511:0] ds_in_data = '0;
  logic         thru_in_valid = 1'b0;
  logic [511:0] thru_in_data = '0;
  logic         us_out_ready = 1'b1;
  logic         ds_out_ready = 1'b1;
  logic         frag_ready = 1'b1;
  logic         punt_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [40:0]  scan_in = '0;

  `include "dut.svh"

  `include "traffic.svh"

  `include "trace.svh"

  always #0.5 clk = ~clk;
  always #20 ref_clk = ~ref_clk;

  // THROUGH BUS
  always @(negedge clk) begin
    thru_in_valid <= $random;
    thru_in_data  <= {16{$random}};
  end

  // ERRORS THAT DO NOT END THE RUN
  task automatic complain(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  // UNKNOWN OUTPUTS
  // From the end of the first reset: control outputs known in every cycle,
  // data known in every cycle in which its valid is high. Each port is tested
  // on its own, because Icarus 13 can report a concatenation of known values
  // as unknown.
  logic checking = 1'b0;
  int   checked = 0;
  int   unknown_seen = 0;

  task automatic unknown_port(input string name);
    if (unknown_seen < 10) begin
      complain($sformatf("%s unknown in cycle %0d (%s)", name, cycle, phase));
    end
    unknown_seen++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(us_in_ready)) unknown_port("us_in_ready");
      if ($isunknown(ds_in_ready)) unknown_port("ds_in_ready");
      if ($isunknown(us_out_valid)) unknown_port("us_out_valid");
      if ($isunknown(ds_out_valid)) unknown_port("ds_out_valid");
      if ($isunknown(frag_valid)) unknown_port("frag_valid");
      if ($isunknown(thru_out_valid)) unknown_port("thru_out_valid");
      if ($isunknown(punt_valid)) unknown_port("punt_valid");
      if ($isunknown(scan_out)) unknown_port("scan_out");
      if (us_out_valid === 1'b1 && $isunknown(us_out_data)) unknown_port("us_out_data");
      if (ds_out_valid === 1'b1 && $isunknown(ds_out_data)) unknown_port("ds_out_data");
      if (frag_valid === 1'b1 && $isunknown(frag_data)) unknown_port("frag_data");
      if (thru_out_valid === 1'b1 && $isunknown(thru_out_data)) unknown_port("thru_out_data");
      if (punt_valid === 1'b1 && $isunknown(punt_last)) unknown_port("punt_last");
      if (punt_valid === 1'b1 && $isunknown(punt_data)) unknown_port("punt_data");
    end
  end

  // PUBLIC PORTS
  // A flow keeps its public port through the moves and the power cycle.
  logic [15:0] flow_port [256];
  logic        flow_seen [256];
  int          ports_checked = 0;

  initial begin
    for (int id = 0; id < 256; id++) begin
      flow_seen[id] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (us_out_moves && us_out_data[15:8] === 8'd0) begin
      if (!flow_seen[us_out_data[7:0]]) begin
        flow_seen[us_out_data[7:0]] <= 1'b1;
        flow_port[us_out_data[7:0]] <= us_out_data[63:48];
      end else begin
        ports_checked <= ports_checked + 1;
        if (flow_port[us_out_data[7:0]] !== us_out_data[63:48]) begin
          complain($sformatf("flow %0d translated with port %0d, first with %0d (%s)", us_out_data[7:0],
                             us_out_data[63:48], flow_port[us_out_data[7:0]], phase));
        end
      end
    end
  end

  // REGISTER ACCESS
  logic [7:0] next_id = 8'd128;

  task automatic write_ctrl(input logic [63:0] data, input logic [15:0] expected, input string step);
    logic [15:0] reason;
    logic [63:0] value;
    configure(next_id, 1'b1, 16'h0000, data, reason, value);
    next_id++;
    $display("step %s: CTRL %0d, reason %0d", step, data, reason);
    if (reason !== expected) begin
      fail($sformatf("%s answered with reason %0d, expected %0d", step, reason, expected));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    logic [15:0] reason;
    configure(next_id, 1'b0, address, 64'd0, reason, value);
    next_id++;
    if (reason !== 16'd0) begin
      fail($sformatf("read of register %h refused", address));
    end
  endtask

  // POLLS
  task automatic wait_status(input int bit_index, input logic wanted, input string what);
    logic [63:0] value;
    int          polls;
    polls = 0;
    do begin
      read_register(16'h0012, value);
      polls++;
    end while (value[bit_index] !== wanted && polls < POLL_LIMIT);
    $display("step %s: STATUS %h after %0d reads", what, value[3:0], polls);
    if (value[bit_index] !== wanted) begin
      fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", what, bit_index, wanted, polls));
    end
  endtask

  task automatic wait_counts(input int first, input int field, input string what);
    logic [63:0] low;
    logic [63:0] high;
    int          polls;
    polls = 0;
    do begin
      read_register(16'h0020 + 16'(first), low);
      read_register(16'h0021 + 16'(first), high);
      polls++;
    end while ((low[field +: 11] !== 11'd0 || high[field +: 11] !== 11'd0) && polls < POLL_LIMIT);
    $display("step %s: pipe %0d %0d, pipe %0d %0d after %0d reads", what, first, low[field +: 11], first + 1,
             high[field +: 11], polls);
    if (low[field +: 11] !== 11'd0 || high[field +: 11] !== 11'd0) begin
      fail($sformatf("%s: counts of pipes %0d and %0d not zero after %0d reads", what, first, first + 1, polls));
    end
  endtask

  int valid [4];
  int displaced [4];

  task automatic show_pipes(input string what);
    logic [63:0] value;
    for (int p = 0; p < 4; p++) begin
      read_register(16'h0020 + 16'(p), value);
      valid[p]     = int'(value[10:0]);
      displaced[p] = int'(value[26:16]);
    end
    $display("step %s: valid %0d %0d %0d %0d, displaced %0d %0d %0d %0d", what, valid[0], valid[1], valid[2],
             valid[3], displaced[0], displaced[1], displaced[2], displaced[3]);
  endtask

  // TRAFFIC
  // Every header of a burst must leave translated, each downstream header
  // to a bound port must come back, and only the one to an unbound port is
  // punted.
  int bursts = 0;

  task automatic burst(input int first);
    traffic(first);
    bursts++;
    for (int home = 0; home < 4; home++) begin
      if (burst_by_home[home] != burst_keys[home]) begin
        complain($sformatf("burst %0d (%s): home %0d translated %0d of %0d headers", first, phase, home,
                           burst_by_home[home], burst_keys[home]));
      end
    end
    if (burst_punted_us != 0 || burst_returned != 8 || burst_punted_ds != 1) begin
      complain($sformatf("burst %0d (%s): %0d punted, %0d returned, %0d punted back", first, phase,
                         burst_punted_us, burst_returned, burst_punted_ds));
    end
  endtask

  // RAIL
  task automatic rail_down();
    @(negedge clk);
    pipe_pwr_good = 1'b0;
    repeat (RAIL_DELAY) @(posedge clk);
    #0.2;
    rail_on = 1'b0;
  endtask

  task automatic rail_up();
    rail_on = 1'b1;
    #3.3;
    pipe_pwr_good = 1'b1;
  endtask

  // A pipe whose rail has been off must hold nothing, or the clear after the
  // power-up would prove nothing.
  task automatic state_lost();
    if ($test$plusargs("unknown")) begin
      if (!$isunknown(dut.u_pipe2.u_pipe.\g_way[0].u_way.u_low.u_macro .mem[0])
          || !$isunknown(dut.u_pipe3.u_pipe.\g_way[3].u_way.u_high.u_macro .mem[255])) begin
        fail("pipe memories still known with the rail off");
      end
    end
  endtask

  // SEQUENCE
  initial begin
    rail_off_value = $test$plusargs("unknown") ? 1'bx : 1'b0;

    // Power-on with both rails up: HALF, clamps on
    phase = "reset";
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #200;
    ref_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    wait_ready();

    // Pipes 2 and 3 into service
    phase = "bring_up";
    wait_status(0, 1'b1, "power good at power-on");
    write_ctrl(CTRL_HALF, 16'd0, "clamp release at power-on");
    wait_status(2, 1'b1, "pipes 2 and 3 out of reset");
    write_ctrl(CTRL_FILL, 16'd0, "FILL at power-on");
    write_ctrl(CTRL_FULL, 16'd0, "FULL at power-on");

    // Traffic on four pipes
    phase = "full";
    burst(0);
    burst(20);
    show_pipes("FULL");
    if (valid[2] == 0 || valid[3] == 0) begin
      complain("no bindings in pipe 2 or 3 in FULL");
    end

    // Power-down: DRAIN, HALF, clamp request, rail off
    phase = "drain";
    write_ctrl(CTRL_DRAIN, 16'd0, "DRAIN");
    write_ctrl(CTRL_HALF, 16'd1, "HALF with bindings in pipes 2 and 3");
    burst(0);
    burst(20);
    wait_counts(2, 0, "pipes 2 and 3 drained");
    phase = "half";
    write_ctrl(CTRL_HALF, 16'd0, "HALF");
    burst(40);
    write_ctrl(CTRL_CLAMP, 16'd0, "clamp request");
    wait_status(1, 1'b1, "clamps on");

    phase = "rail_off";
    rail_down();
    wait_status(0, 1'b0, "power good lost");
    write_ctrl(CTRL_HALF, 16'd1, "clamp release with the rail off");
    burst(60);
    burst(0);
    state_lost();

    // Power-up: rail, synchronized power good, pipes 2 and 3 in reset, release, FILL, FULL
    phase = "rail_up";
    rail_up();
    wait_status(0, 1'b1, "power good back");
    if (dut.u_pipe2.rst_n !== 1'b0 || dut.u_pipe3.rst_n !== 1'b0) begin
      complain("pipes 2 and 3 not held in reset with the rail up and the clamps on");
    end
    write_ctrl(CTRL_FILL, 16'd1, "FILL with the clamps on");
    repeat (16) @(posedge clk);
    write_ctrl(CTRL_HALF, 16'd0, "clamp release");
    wait_status(2, 1'b1, "pipes 2 and 3 out of reset");
    phase = "fill";
    write_ctrl(CTRL_FILL, 16'd0, "FILL");
    burst(0);
    burst(20);
    burst(40);
    burst(60);
    wait_counts(0, 16, "pipes 0 and 1 without displaced entries");
    write_ctrl(CTRL_FULL, 16'd0, "FULL");

    // Traffic on four pipes again
    phase = "full_again";
    burst(80);
    burst(0);
    show_pipes("FULL again");
    if (valid[2] == 0 || valid[3] == 0) begin
      complain("no bindings in pipe 2 or 3 after the power-up");
    end

    repeat (20) @(posedge clk);
    $display("checked %0d cycles, %0d unknown outputs", checked, unknown_seen);
    $display("bursts %0d, public ports compared %0d", bursts, ports_checked);
    $display("moved us_out %0d ds_out %0d frag %0d punt %0d", moved_us, moved_ds, moved_frag, moved_punt);
    $display("DONE errors %0d", errors);
    $fclose(trace);
    $finish;
  end

  initial begin
    #400000;
    fail("time limit");
  end

endmodule
