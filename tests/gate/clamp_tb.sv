// Clamp testbench: pipes 2 and 3 as stubs whose outputs are unknown while VDD_PIPE is off.
`timescale 1ns/10ps

module clamp_tb;

  // The rail is taken to collapse this many clk edges after power good falls,
  // which leaves room for the two-stage synchronizer and the clamp register.
  localparam int RAIL_DELAY = 4;

  logic         clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         pipe_pwr_good = 1'b0;
  logic         rail_on = 1'b0;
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

  always #0.5 clk = ~clk;
  always #20 ref_clk = ~ref_clk;

  // THROUGH BUS
  always @(negedge clk) begin
    thru_in_valid <= $random;
    thru_in_data  <= {16{$random}};
  end

  `include "trace.svh"

  // RAIL CHECK
  // A run in which the stubs show no X while the rail is off would prove nothing.
  int dead_cycles = 0;
  always @(posedge clk) begin
    if (!rail_on && $test$plusargs("unknown")) begin
      if (dut.u_pipe2.req_ready !== 1'bx || dut.u_pipe3.rsp_data[100] !== 1'bx) begin
        fail("stub outputs known while the rail is off");
      end
      dead_cycles++;
    end
  end

  // SEQUENCE
  logic [15:0] reason;
  logic [63:0] value;
  int          latency;

  // The release is refused until power good has been high for 16 cycles.
  task automatic rail_up(input logic [7:0] id);
    rail_on = 1'b1;
    #3.3;
    pipe_pwr_good = 1'b1;
    repeat (40) @(posedge clk);
    configure(id, 1'b1, 16'h0000, 64'd2, reason, value);
    $display("clamp release with the rail up: reason %0d", reason);
    if (reason !== 16'd0) begin
      fail("clamp release refused with power good high");
    end
    repeat (8) @(posedge clk);
    if (scan_out[31:16] !== 16'hffff) begin
      fail($sformatf("clamps still on after the release (scan_out %h)", scan_out[31:16]));
    end
  endtask

  initial begin
    rail_off_value = $test$plusargs("unknown") ? 1'bx : 1'b0;

    // Power-on with VDD_PIPE off: HALF, clamps on
    // Until the reset has been seen at a clock edge the clamp register is unknown.
    repeat (2) @(posedge clk);
    phase = "reset";
    repeat (14) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #200;
    ref_rst_n = 1'b1;
    phase = "half";
    wait_ready();
    traffic(0);
    configure(8'd1, 1'b1, 16'h0000, 64'd2, reason, value);
    $display("clamp release with the rail off: reason %0d", reason);
    if (reason !== 16'd1) begin
      fail("clamp release with power good low was not refused");
    end
    configure(8'd2, 1'b0, 16'h0022, 64'd0, reason, value);
    configure(8'd3, 1'b0, 16'h0023, 64'd0, reason, value);

    // scan_en in functional mode, then a reset to clear what it shifted
    // In a netlist the chains on ref_clk shift as well, so both resets are applied.
    phase = "scan_en";
    @(negedge clk);
    scan_en = 1'b1;
    repeat (64) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    #200;
    ref_rst_n = 1'b1;
    phase = "half";
    wait_ready();
    traffic(20);

    // VDD_PIPE on, clamps released
    phase = "rail_up";
    rail_up(8'd4);
    traffic(40);

    // Power-down in the interface's order: HALF already, clamp request, then the rail
    phase = "power_down";
    configure(8'd5, 1'b1, 16'h0000, 64'd6, reason, value);
    $display("clamp request in HALF: reason %0d", reason);
    if (reason !== 16'd0) begin
      fail("clamp request in HALF refused");
    end
    @(negedge clk);
    pipe_pwr_good = 1'b0;
    rail_on = 1'b0;
    traffic(60);
    phase = "rail_up";
    rail_up(8'd6);
    traffic(80);

    // Power good lost with the clamp register off
    phase = "power_lost";
    #0.3;
    pipe_pwr_good = 1'b0;
    latency = 0;
    fork
      begin
        repeat (RAIL_DELAY) @(posedge clk);
        rail_on = 1'b0;
      end
      begin
        while (scan_out[31:16] !== 16'h0000 && latency < 100) begin
          @(posedge clk);
          #0.1;
          latency++;
        end
      end
    join
    $display("FIGURE clamp_latency_edges %0d", latency);
    if (latency > RAIL_DELAY) begin
      fail($sformatf("clamps came on %0d edges after power good fell, the rail is gone after %0d", latency, RAIL_DELAY));
    end
    traffic(100);
    configure(8'd7, 1'b0, 16'h0012, 64'd0, reason, value);
    $display("STATUS after the loss %h", value[3:0]);
    if (value[1] !== 1'b1) begin
      fail("STATUS does not show the clamps on after power good fell");
    end

    repeat (20) @(posedge clk);
    $display("cycles with the rail off: %0d", dead_cycles);
    $display("moved us_out %0d ds_out %0d frag %0d punt %0d", moved_us, moved_ds, moved_frag, moved_punt);
    $display("DONE errors %0d", errors);
    $fclose(trace);
    $finish;
  end

  initial begin
    #200000;
    fail("time limit");
  end

endmodule
