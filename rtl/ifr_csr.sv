// Configuration registers, event counters and the clk side of the register handshake.
module ifr_csr
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // REQUEST FROM THE SLAVE
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [5:0]               csr_addr,     // word offset
  input  logic [31:0]              csr_wdata,
  input  logic [3:0]               csr_wstrb,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata,
  output logic                     csr_error,
  output logic                     csr_up,

  // STATUS
  input  logic                     cmd_busy,
  input  logic                     saving,
  input  logic                     resuming,
  input  logic                     clearing,
  input  logic [31:0]              last_save_cycles,
  input  logic [31:0]              last_restore_cycles,

  // COUNT PULSES
  input  logic                     save_start,
  input  logic                     resume_start,
  input  logic [1:0]               lines_q,
  input  logic                     update_q,
  input  logic                     evict_q,
  input  logic                     rec_out_q,
  input  logic                     rec_in_q,
  input  logic [1:0]               prefetch_q,
  input  logic                     pace_stall_q,
  input  logic                     trim_q,

  // CONFIGURATION
  output logic [3*NUM_CLASSES-1:0] class_bound,
  output logic                     pace_enable,
  output logic [7:0]               pace_rate,
  output logic [7:0]               pace_burst,
  output logic [5:0]               pace_fq_threshold,
  output logic [9:0]               pace_lat_threshold
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_CLASS_BOUND = 6'h03;
  localparam logic [5:0] ADDR_PACE_RATE = 6'h04;
  localparam logic [5:0] ADDR_PACE_TRIM = 6'h05;
  localparam logic [5:0] ADDR_COUNT_FIRST = 6'h08;
  localparam logic [5:0] ADDR_LAST_SAVE = 6'h12;
  localparam logic [5:0] ADDR_LAST_RESTORE = 6'h13;

  localparam int COUNTERS = 10;

  localparam logic [31:0] ID_VALUE = {8'h00, 8'h01, 4'h0, 4'(NUM_CLASSES), 8'h00};

  function automatic logic [3*NUM_CLASSES-1:0] spread_bounds();
    logic [3*NUM_CLASSES-1:0] bounds;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      bounds[3*c +: 3] = 3'(8 * (c + 1) / NUM_CLASSES - 1);
    end
    return bounds;
  endfunction

  localparam logic [3*NUM_CLASSES-1:0] BOUND_RESET = spread_bounds();

  // HANDSHAKE
  // The request registers are on aclk, whose edges coincide with clk's, so
  // they are sampled here without a synchronizer. An access is performed
  // once, at the edge that raises ack.
  logic access;
  logic write_access;

  assign access = csr_req & ~csr_ack;
  assign write_access = access & csr_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_up <= 1'b0;
    end else begin
      csr_up <= 1'b1;
      if (access) begin
        csr_ack <= 1'b1;
      end else if (!csr_req) begin
        csr_ack <= 1'b0;
      end
    end
  end

  // BYTE STROBES
  logic [31:0] write_mask;

  assign write_mask = {{8{csr_wstrb[3]}}, {8{csr_wstrb[2]}}, {8{csr_wstrb[1]}}, {8{csr_wstrb[0]}}};

  // CONFIGURATION REGISTERS
  logic [31:0] ctrl_value;
  logic [31:0] bound_value;
  logic [31:0] rate_value;
  logic [31:0] trim_value;

  assign ctrl_value = {31'd0, pace_enable};
  assign bound_value = 32'(class_bound);
  assign rate_value = {16'd0, pace_burst, pace_rate};
  assign trim_value = {6'd0, pace_lat_threshold, 10'd0, pace_fq_threshold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_enable <= 1'b0;
      class_bound <= BOUND_RESET;
      pace_rate <= 8'h20;
      pace_burst <= 8'h10;
      pace_fq_threshold <= 6'h30;
      pace_lat_threshold <= 10'h190;
    end else if (write_access) begin
      case (csr_addr)
        ADDR_CTRL: begin
          pace_enable <= (pace_enable & ~write_mask[0]) | (csr_wdata[0] & write_mask[0]);
        end
        ADDR_CLASS_BOUND: begin
          class_bound <= (class_bound & ~write_mask[3*NUM_CLASSES-1:0]) | (csr_wdata[3*NUM_CLASSES-1:0] & write_mask[3*NUM_CLASSES-1:0]);
        end
        ADDR_PACE_RATE: begin
          pace_rate <= (pace_rate & ~write_mask[7:0]) | (csr_wdata[7:0] & write_mask[7:0]);
          pace_burst <= (pace_burst & ~write_mask[15:8]) | (csr_wdata[15:8] & write_mask[15:8]);
        end
        ADDR_PACE_TRIM: begin
          pace_fq_threshold <= (pace_fq_threshold & ~write_mask[5:0]) | (csr_wdata[5:0] & write_mask[5:0]);
          pace_lat_threshold <= (pace_lat_threshold & ~write_mask[25:16]) | (csr_wdata[25:16] & write_mask[25:16]);
        end
        default: begin
        end
      endcase
    end
  end

  // COUNT PULSES
  // The pulses come from units across the block and are registered here
  // first, so that the gate enables start from local flops.
  logic [COUNTERS-1:0][1:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, save_start};
      increment[1] <= {1'b0, resume_start};
      increment[2] <= lines_q;
      increment[3] <= {1'b0, update_q};
      increment[4] <= {1'b0, evict_q};
      increment[5] <= {1'b0, rec_out_q};
      increment[6] <= {1'b0, rec_in_q};
      increment[7] <= prefetch_q;
      increment[8] <= {1'b0, pace_stall_q};
      increment[9] <= {1'b0, trim_q};
    end
  end

  // COUNTERS
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_write;
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count_base;
    logic [31:0] count_value;

    // Reset needs the clock, and a write must land even without an event.
    assign count_write = write_access & (csr_addr == ADDR_COUNT_FIRST + 6'(i));
    assign count_enable = ~rst_n | count_write | (|increment[i]);
    assign count_base = count_write ? (count_value & ~write_mask) | (csr_wdata & write_mask) : count_value;

    ifr_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_value <= '0;
      end else begin
        count_value <= count_base + 32'(increment[i]);
      end
    end

    assign count[i] = count_value;
  end

  // READ DATA
  logic [31:0] read_data;
  logic        read_error;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (csr_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = ctrl_value;
      ADDR_STATUS: read_data = {28'd0, clearing, resuming, saving, cmd_busy};
      ADDR_CLASS_BOUND: read_data = bound_value;
      ADDR_PACE_RATE: read_data = rate_value;
      ADDR_PACE_TRIM: read_data = trim_value;
      ADDR_LAST_SAVE: read_data = last_save_cycles;
      ADDR_LAST_RESTORE: read_data = last_restore_cycles;
      default: begin
        read_error = 1'b1;
        for (int i = 0; i < COUNTERS; i++) begin
          if (csr_addr == ADDR_COUNT_FIRST + 6'(i)) begin
            read_data = count[i];
            read_error = 1'b0;
          end
        end
      end
    endcase
  end

  // Read data and error are only looked at while ack is high.
  always_ff @(posedge clk) begin
    if (access) begin
      csr_rdata <= read_data;
      csr_error <= read_error;
    end
  end

endmodule
