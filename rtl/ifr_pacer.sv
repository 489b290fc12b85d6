// Token budget that limits the rate of resume prefetches.
module ifr_pacer (
  input  logic       clk,
  input  logic       rst_n,

  // CONFIGURATION
  input  logic       pace_enable,
  input  logic [7:0] pace_rate,           // sixteenths of a token per cycle
  input  logic [7:0] pace_burst,          // tokens
  input  logic [5:0] pace_fq_threshold,
  input  logic [9:0] pace_lat_threshold,

  // FEEDBACK PORTS
  input  logic [5:0] pace_fq_level,
  input  logic [9:0] pace_latency,

  input  logic       resuming,

  // EXPANDER
  input  logic [1:0] line_want,
  output logic [1:0] line_allow,

  // COUNT PULSES
  output logic       pace_stall_q,
  output logic       trim_q
);

  // PORT REGISTERS
  logic [5:0] fq_level_q;
  logic [9:0] latency_q;

  always_ff @(posedge clk) begin
    fq_level_q <= pace_fq_level;
    latency_q <= pace_latency;
  end

  // TRIMS
  // The compares are registered so that the token update starts from flops only. A level seen at the port
  // therefore changes the refill from the second cycle after it is sampled.
  logic fq_trim;
  logic latency_trim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_trim <= 1'b0;
      latency_trim <= 1'b0;
    end else begin
      fq_trim <= fq_level_q > pace_fq_threshold;
      latency_trim <= latency_q > pace_lat_threshold;
    end
  end

  logic [7:0] refill_rate;

  always_comb begin
    case ({fq_trim, latency_trim})
      2'b00:   refill_rate = pace_rate;
      2'b11:   refill_rate = pace_rate >> 2;
      default: refill_rate = pace_rate >> 1;
    endcase
  end

  // TOKENS
  // The count is in sixteenths of a token. Spending comes before the cap, so a bucket that a register write
  // has left above a lowered burst is cut to it and never goes below zero. The allowance that the count gives
  // is registered together with it.
  logic [11:0] tokens;
  logic [1:0]  token_allow;
  logic [1:0]  spend;
  logic [12:0] refilled;
  logic [11:0] token_cap;
  logic [11:0] tokens_after [3];
  logic [1:0]  allow_after [3];

  assign spend = pace_enable ? ((line_want < line_allow) ? line_want : line_allow) : 2'd0;
  assign refilled = {1'b0, tokens} + 13'(refill_rate);
  assign token_cap = {pace_burst, 4'b0};

  // one candidate per spend so that the late spend only selects
  for (genvar count = 0; count < 3; count++) begin : g_spend
    logic [12:0] left;

    assign left = refilled - 13'(16 * count);
    assign tokens_after[count] = (left > 13'(token_cap)) ? token_cap : left[11:0];
    assign allow_after[count] = (tokens_after[count][11:5] != '0) ? 2'd2 : {1'b0, tokens_after[count][4]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= '0;
      token_allow <= 2'd0;
    end else begin
      case (spend)
        2'd0: begin
          tokens <= tokens_after[0];
          token_allow <= allow_after[0];
        end
        2'd1: begin
          tokens <= tokens_after[1];
          token_allow <= allow_after[1];
        end
        default: begin
          tokens <= tokens_after[2];
          token_allow <= allow_after[2];
        end
      endcase
    end
  end

  assign line_allow = pace_enable ? token_allow : 2'd2;

  // COUNT PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_stall_q <= 1'b0;
      trim_q <= 1'b0;
    end else begin
      pace_stall_q <= line_want > line_allow;
      trim_q <= resuming && (fq_trim || latency_trim);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if ((rst_n === 1'b1) && pace_enable) begin
      assert ({6'd0, spend, 4'd0} <= tokens);
    end
  end

endmodule
