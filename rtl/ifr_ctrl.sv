// Command port and sequencing of the table clear, saves and resumes.
module ifr_ctrl
  import ifr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // COMMAND PORT
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [1:0]        cmd_op,
  input  logic [LINE_W-1:0] cmd_addr,
  output logic              cmd_busy,
  output logic              cmd_done,
  output logic [1:0]        cmd_done_op,
  output logic              cmd_done_cancelled,

  // TABLE CLEAR
  output logic              clear_start,
  input  logic              clear_busy,

  // SAVE
  output logic              save_start,
  output logic [LINE_W-1:0] save_base,
  output logic              walk_open,
  input  logic              walk_done,
  input  logic              table_idle,
  output logic              unload_start,
  input  logic              unload_done,
  output logic              flush_start,
  input  logic              save_done,

  // RESUME
  output logic              resume_start,
  output logic [LINE_W-1:0] resume_base,
  output logic              cancel,
  input  logic              rd_idle,
  input  logic              resume_fed,
  input  logic              expand_idle,
  input  logic              pf_idle,

  // STATUS AND MEASUREMENTS
  output logic              clearing,
  output logic              saving,
  output logic              resuming,
  output logic [31:0]       last_save_cycles,
  output logic [31:0]       last_restore_cycles
);

  typedef enum logic [3:0] {
    CLEAR_ARM,
    CLEAR_WAIT,
    IDLE,
    SAVE_WALK,
    SAVE_DRAIN,
    SAVE_UNLOAD,
    SAVE_FLUSH,
    RESUME,
    ABORT
  } state_t;

  state_t state;
  state_t state_next;

  // COMMAND DECODE
  logic take;
  logic take_save;
  logic take_resume;
  logic take_abort;

  assign take = cmd_valid & cmd_ready;
  assign take_save = take & (cmd_op == OP_SAVE);
  assign take_resume = take & (cmd_op == OP_RESUME);
  assign take_abort = take & (cmd_op >= OP_ABORT);   // the reserved code acts as an abort

  // Completion levels still show the previous resume in its start cycle.
  logic resume_complete;

  assign resume_complete = resume_fed & expand_idle & pf_idle & ~resume_start;

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      CLEAR_ARM: begin
        state_next = CLEAR_WAIT;
      end
      CLEAR_WAIT: begin
        if (!clear_start && !clear_busy) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (take_save) begin
          state_next = SAVE_WALK;
        end else if (take_resume) begin
          state_next = RESUME;
        end
      end
      SAVE_WALK: begin
        if (walk_done && !save_start) begin
          state_next = SAVE_DRAIN;
        end
      end
      SAVE_DRAIN: begin
        if (table_idle) begin
          state_next = SAVE_UNLOAD;
        end
      end
      SAVE_UNLOAD: begin
        if (unload_done) begin
          state_next = SAVE_FLUSH;
        end
      end
      SAVE_FLUSH: begin
        if (save_done) begin
          state_next = IDLE;
        end
      end
      RESUME: begin
        if (take_save) begin
          state_next = SAVE_WALK;
        end else if (take_resume) begin
          state_next = RESUME;
        end else if (take_abort) begin
          state_next = ABORT;
        end else if (resume_complete) begin
          state_next = IDLE;
        end
      end
      ABORT: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // COMPLETIONS
  logic       done_next;
  logic [1:0] done_op_next;
  logic       done_cancelled_next;
  logic [1:0] abort_op;

  always_comb begin
    done_next = 1'b0;
    done_op_next = cmd_done_op;
    done_cancelled_next = 1'b0;
    if (state == RESUME && (take || resume_complete)) begin
      done_next = 1'b1;
      done_op_next = OP_RESUME;
      done_cancelled_next = take;
    end else if (state == IDLE && take_abort) begin
      done_next = 1'b1;
      done_op_next = cmd_op;
    end else if (state == ABORT) begin
      done_next = 1'b1;
      done_op_next = abort_op;
    end else if (state == SAVE_FLUSH && save_done) begin
      done_next = 1'b1;
      done_op_next = OP_SAVE;
    end
  end

  // BUSY
  // A cancel keeps the engine busy until dropped responses and the held
  // prefetches have cleared, which can outlast the cancelled resume's cmd_done.
  logic draining;
  logic draining_next;
  logic saving_next;
  logic resuming_next;

  assign draining_next = (take && state == RESUME) | (draining & ~(~cancel & rd_idle & pf_idle & expand_idle));
  assign saving_next = (state_next == SAVE_WALK) | (state_next == SAVE_DRAIN) | (state_next == SAVE_UNLOAD) | (state_next == SAVE_FLUSH);
  assign resuming_next = (state_next == RESUME);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_ARM;
      cmd_ready <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_done <= 1'b0;
      cmd_done_op <= 2'd0;
      cmd_done_cancelled <= 1'b0;
      clear_start <= 1'b0;
      save_start <= 1'b0;
      walk_open <= 1'b0;
      unload_start <= 1'b0;
      flush_start <= 1'b0;
      resume_start <= 1'b0;
      cancel <= 1'b0;
      draining <= 1'b0;
      saving <= 1'b0;
      resuming <= 1'b0;
    end else begin
      state <= state_next;
      cmd_ready <= (state_next == IDLE) | (state_next == RESUME);
      cmd_busy <= saving_next | resuming_next | draining_next;
      cmd_done <= done_next;
      cmd_done_op <= done_op_next;
      cmd_done_cancelled <= done_cancelled_next;
      clear_start <= (state == CLEAR_ARM);
      save_start <= take_save;
      walk_open <= (state_next == SAVE_WALK);
      unload_start <= (state == SAVE_DRAIN) & table_idle;
      flush_start <= (state == SAVE_UNLOAD) & unload_done;
      resume_start <= take_resume;
      cancel <= take & (state == RESUME);
      draining <= draining_next;
      saving <= saving_next;
      resuming <= resuming_next;
    end
  end

  assign clearing = (state == CLEAR_ARM) | (state == CLEAR_WAIT);

  // SAVE AREA AND ABORT CODE
  // Plain port registers: the address is used in the start cycle, where it
  // holds the taken command's, and the link side keeps its own copy.
  logic [LINE_W-1:0] area_base;

  always_ff @(posedge clk) begin
    area_base <= cmd_addr;
    abort_op <= cmd_op;
  end

  assign save_base = area_base;
  assign resume_base = area_base;

  // COMMAND DURATION
  // The count is loaded with 2 when a command is taken, so that in any cycle
  // it equals the duration of a command that would complete in the next one.
  logic [31:0] elapsed;

  always_ff @(posedge clk) begin
    if (take_save || take_resume) begin
      elapsed <= 32'd2;
    end else if (saving || resuming) begin
      elapsed <= elapsed + {31'd0, ~&elapsed};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_save_cycles <= '0;
      last_restore_cycles <= '0;
    end else begin
      if (state == SAVE_FLUSH && save_done) begin
        last_save_cycles <= elapsed;
      end
      if (state == RESUME && (take || resume_complete)) begin
        last_restore_cycles <= elapsed;
      end
    end
  end

endmodule
