// Pipe on VDD_PIPE with its rail: the pipe itself while the rail is up, unknown at its outputs and in its state while it is off.
module pipe_rail (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [224:0] req_data,
  output logic         rsp_valid,
  output logic [224:0] rsp_data,
  input  logic [7:0]   epoch,
  input  logic [7:0]   age_limit,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The bench holds the rail state, and the value a dead rail shows (x, or 0 in the reference run).
  wire rail_on  = power_tb.rail_on;
  wire rail_off = power_tb.rail_off_value;

  logic         pipe_req_ready;
  logic         pipe_rsp_valid;
  logic [224:0] pipe_rsp_data;
  logic [7:0]   pipe_scan_out;

  // With the rail off every input of the pipe shows the dead value, so that
  // its registers and memories lose what they held.
  bind_pipe u_pipe (
    .clk       (clk),
    .rst_n     (rail_on ? rst_n : rail_off),
    .req_valid (rail_on ? req_valid : rail_off),
    .req_ready (pipe_req_ready),
    .req_data  (rail_on ? req_data : {225{rail_off}}),
    .rsp_valid (pipe_rsp_valid),
    .rsp_data  (pipe_rsp_data),
    .epoch     (rail_on ? epoch : {8{rail_off}}),
    .age_limit (rail_on ? age_limit : {8{rail_off}}),
    .scan_en   (rail_on ? scan_en : rail_off),
    .test_mode (rail_on ? test_mode : rail_off),
    .scan_in   (rail_on ? scan_in : {8{rail_off}}),
    .scan_out  (pipe_scan_out)
  );

  assign req_ready = rail_on ? pipe_req_ready : rail_off;
  assign rsp_valid = rail_on ? pipe_rsp_valid : rail_off;
  assign rsp_data  = rail_on ? pipe_rsp_data : {225{rail_off}};
  assign scan_out  = rail_on ? pipe_scan_out : {8{rail_off}};

endmodule
