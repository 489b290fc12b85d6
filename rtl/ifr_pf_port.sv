// Prefetch port lanes, each an output register with two staged requests behind it.
module ifr_pf_port
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cancel,

  // EXPANDER
  output logic [1:0]        lane_free,
  input  logic [1:0]        lane_push,
  input  logic [LINE_W-1:0] lane0_addr,
  input  logic [LINE_W-1:0] lane1_addr,
  input  logic [1:0]        lane_l1i,

  // PREFETCH PORT
  output logic              pf_l0_valid,
  input  logic              pf_l0_grant,
  output logic [LINE_W-1:0] pf_l0_addr,
  output logic              pf_l0_l1i,
  output logic              pf_l1_valid,
  input  logic              pf_l1_grant,
  output logic [LINE_W-1:0] pf_l1_addr,
  output logic              pf_l1_l1i,

  output logic              pf_idle,
  output logic [1:0]        prefetch_q
);

  localparam int REQUEST_W = LINE_W + 1;   // {address, l1i}

  logic [1:0]           grant;
  logic [REQUEST_W-1:0] pushed [2];
  logic [1:0]           out_valid;
  logic [REQUEST_W-1:0] out_request [2];
  logic [1:0]           taken;

  assign grant = {pf_l1_grant, pf_l0_grant};
  assign pushed[0] = {lane0_addr, lane_l1i[0]};
  assign pushed[1] = {lane1_addr, lane_l1i[1]};

  // LANES
  // A lane is a three-place queue whose head is the output register. The grant arrives late, so every
  // register's two possible values are prepared from flops and the pushed line, and the grant only picks one.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                 push;
    logic [1:0]           staged_valid;
    logic [REQUEST_W-1:0] staged_request [2];

    assign push = lane_push[lane];
    assign taken[lane] = grant[lane] && out_valid[lane];
    assign lane_free[lane] = !staged_valid[1];

    // occupancy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[lane] <= 1'b0;
        staged_valid <= 2'b00;
      end else if (cancel) begin
        out_valid[lane] <= out_valid[lane] && !taken[lane];
        staged_valid <= 2'b00;
      end else if (taken[lane]) begin
        out_valid[lane] <= staged_valid[0] || push;
        staged_valid[0] <= staged_valid[1] || (staged_valid[0] && push);
        staged_valid[1] <= 1'b0;
      end else begin
        out_valid[lane] <= out_valid[lane] || push;
        staged_valid[0] <= staged_valid[0] || (out_valid[lane] && push);
        staged_valid[1] <= staged_valid[1] || (staged_valid[0] && push);
      end
    end

    // output register, reset and loaded only with a real request so that the port never shows an unknown address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_request[lane] <= '0;
      end else if (taken[lane] && staged_valid[0]) begin
        out_request[lane] <= staged_request[0];
      end else if (push && (taken[lane] || !out_valid[lane])) begin
        out_request[lane] <= pushed[lane];
      end
    end

    // staged requests
    always_ff @(posedge clk) begin
      if (taken[lane]) begin
        staged_request[0] <= staged_valid[1] ? staged_request[1] : pushed[lane];
      end else begin
        staged_request[0] <= staged_valid[0] ? staged_request[0] : pushed[lane];
      end
      staged_request[1] <= staged_valid[1] ? staged_request[1] : pushed[lane];
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n === 1'b1) begin
        assert (!push || !staged_valid[1]);
        assert (!staged_valid[0] || out_valid[lane]);
        assert (!staged_valid[1] || staged_valid[0]);
      end
    end
  end

  // PORT
  assign pf_l0_valid = out_valid[0];
  assign {pf_l0_addr, pf_l0_l1i} = out_request[0];
  assign pf_l1_valid = out_valid[1];
  assign {pf_l1_addr, pf_l1_l1i} = out_request[1];

  assign pf_idle = out_valid == 2'b00;

  // COUNT PULSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_q <= 2'd0;
    end else begin
      prefetch_q <= 2'(taken[0]) + 2'(taken[1]);
    end
  end

endmodule
