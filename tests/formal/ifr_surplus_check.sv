// Invariants of the write side and the response cursor for the formal proof of the acknowledgement term.
module ifr_surplus_check
#(
  parameter int NUM_CLASSES = 4
) (
  input logic clk,
  input logic rst_n
);

  // CONTROL STATES
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] SAVE_WALK = 4'd3;
  localparam logic [3:0] SAVE_UNLOAD = 4'd5;
  localparam logic [3:0] SAVE_FLUSH = 4'd6;
  localparam logic [3:0] RESUME = 4'd7;
  localparam logic [3:0] ABORT = 4'd8;
  localparam logic [2:0] CURSOR_IDLE = 3'd0;
  localparam logic [2:0] DESCRIPTOR = 3'd7;
  localparam int ROWS = 64;

  // The checks start once the internal reset has acted.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // ACKNOWLEDGEMENT TERM
  logic accept;
  logic dropping;
  logic reading;
  logic take_drop;
  logic take_read;
  logic take_ack;
  logic mutant_ack;
  logic writes_pending;

  assign accept = u_mem_if.accept;
  assign dropping = u_mem_if.dropping;
  assign reading = u_mem_if.reading;
  assign take_drop = u_mem_if.take_drop;
  assign take_read = u_mem_if.take_read;
  assign take_ack = u_mem_if.take_ack;
  assign mutant_ack = accept && !dropping;
  assign writes_pending = u_mem_if.writes_left != '0;

  logic design_ack_next;
  logic mutant_ack_next;
  logic design_mismatch_next;
  logic mutant_mismatch_next;

  assign design_ack_next = take_ack && writes_pending;
  assign mutant_ack_next = mutant_ack && writes_pending;
  assign design_mismatch_next = take_drop ? u_mem_if.drop_wrong
                              : take_read ? u_mem_if.read_wrong
                              : take_ack && u_mem_if.ack_wrong;
  assign mutant_mismatch_next = take_drop ? u_mem_if.drop_wrong
                              : take_read ? u_mem_if.read_wrong
                              : mutant_ack && u_mem_if.ack_wrong;

  // CONTROL
  logic [3:0] state;
  logic       command_phase;
  logic       before_unload;

  assign state = u_ctrl.state;
  assign command_phase = state == IDLE || state == RESUME || state == ABORT || (state == SAVE_WALK && u_ctrl.save_start);
  assign before_unload = state != SAVE_UNLOAD && state != SAVE_FLUSH;

  // UNLOADER AND PACKER
  logic unload_quiet;
  logic entries_empty;
  logic packer_empty;
  logic packer_last_row;
  logic flush_tail;

  assign unload_quiet = !u_unload.scanning && !u_unload.finishing && !u_unload.fetched && !u_unload.ent_valid
                     && !u_unload.unload_done;

  always_comb begin
    entries_empty = 1'b1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (u_pack.entries[c] != 2'd0) begin
        entries_empty = 1'b0;
      end
    end
  end

  assign packer_empty = !u_pack.flushing && u_pack.pad_step == 2'd0 && u_pack.copy_class == '0 && !u_pack.copy_desc
                     && !u_pack.copy_row && entries_empty;
  assign packer_last_row = u_pack.flushing && u_pack.pad_step == 2'd3 && u_pack.copy_class == '0 && u_pack.copy_desc
                        && u_pack.copy_row && entries_empty;
  assign flush_tail = state == SAVE_FLUSH && !u_ctrl.flush_start && unload_quiet;

  // WRITE BUFFER AND WRITE STREAM
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [6:0] held;
  logic       stage_valid;
  logic       stage_beat;
  logic       landing;
  logic       landing_beat;
  logic       second_due;
  logic       write_out;
  logic       stream_empty;
  logic       counts_clear;

  assign write_row = u_wbuf.write_row;
  assign read_row = u_wbuf.read_row;
  assign held = u_wbuf.held;
  assign stage_valid = u_mem_if.stage_valid;
  assign stage_beat = u_mem_if.stage_beat;
  assign landing = u_mem_if.landing;
  assign landing_beat = u_mem_if.landing_beat;
  assign second_due = u_mem_if.second_due;
  assign write_out = u_mem_if.mem_req_valid && u_mem_if.mem_req_write;
  assign stream_empty = held == '0 && !stage_valid && !landing && !second_due && !write_out;
  assign counts_clear = u_mem_if.writes_out == '0 && !u_mem_if.rec_out_q && !u_mem_if.ack_seen;

  // Descriptor rows are first rows, so they sit at even addresses of the write buffer.
  logic [ROWS/2-1:0] descriptor_tail;

  for (genvar pair = 0; pair < ROWS / 2; pair++) begin : g_pair
    localparam logic [5:0] ADDRESS = 6'(2 * pair);

    logic [5:0] offset;
    logic       in_window;

    assign offset = ADDRESS - read_row;
    assign in_window = {1'b0, offset} < held;
    assign descriptor_tail[pair] = !in_window || u_wbuf.u_sram.u_macro.memory[ADDRESS][2:0] != DESCRIPTOR
                                || (flush_tail && ((write_row == ADDRESS + 6'd2 && packer_empty)
                                                   || (write_row == ADDRESS + 6'd1 && packer_last_row)));
  end

  // RESULTS
  logic holds_no_ack_while_reading;
  logic holds_mutant_ack;
  logic holds_mutant_mismatch;
  logic holds_control;
  logic holds_cursor;
  logic holds_before_unload;
  logic holds_unloader;
  logic holds_packer;
  logic holds_buffer;
  logic holds_stream;
  logic holds_acknowledgements;
  logic holds_descriptor_buffer;
  logic holds_descriptor_landing;
  logic holds_descriptor_stage;
  logic holds_descriptor_out;
  logic holds_descriptor_sent;
  logic holds_save_done;

  assign holds_no_ack_while_reading = !started || !(reading && writes_pending);
  assign holds_mutant_ack = !started || design_ack_next == mutant_ack_next;
  assign holds_mutant_mismatch = !started || design_mismatch_next == mutant_mismatch_next;

  assign holds_control = !started || (state <= ABORT
                                      && (!u_ctrl.cmd_ready || state == IDLE || state == RESUME)
                                      && (!u_ctrl.save_start || state == SAVE_WALK)
                                      && (!u_ctrl.resume_start || state == RESUME)
                                      && (!u_ctrl.unload_start || state == SAVE_UNLOAD)
                                      && (!u_ctrl.flush_start || state == SAVE_FLUSH));

  assign holds_cursor = !started || u_mem_if.cur_state == CURSOR_IDLE || command_phase;

  assign holds_before_unload = !started || !before_unload
                            || (unload_quiet && packer_empty && stream_empty && counts_clear
                                && !u_mem_if.desc_sent && !u_mem_if.save_done);

  assign holds_unloader = !started || ((state == SAVE_UNLOAD || unload_quiet)
                                       && (!u_unload.fetched || u_unload.scanning)
                                       && !(u_unload.scanning && u_unload.finishing)
                                       && (!u_unload.unload_done || (!u_unload.scanning && !u_unload.finishing
                                                                      && !u_unload.fetched && !u_unload.ent_valid))
                                       && (!u_ctrl.unload_start || unload_quiet));

  assign holds_packer = !started || ((u_pack.flushing == (u_pack.pad_step != 2'd0))
                                     && (!u_pack.flushing || (state == SAVE_FLUSH && !u_ctrl.flush_start))
                                     && (!u_ctrl.flush_start || (!u_pack.flushing && !u_pack.copy_desc))
                                     && (state != SAVE_FLUSH || u_ctrl.flush_start || u_pack.flushing || packer_empty)
                                     && (!u_pack.copy_desc || (u_pack.pad_step == 2'd3 && u_pack.copy_class == '0
                                                               && entries_empty))
                                     && (!u_pack.copy_row || u_pack.copy_class != '0 || u_pack.copy_desc)
                                     && (u_pack.copy_class & (u_pack.copy_class - 1'b1)) == '0);

  assign holds_buffer = !started || (held <= 7'(ROWS)
                                     && held[5:0] == write_row - read_row
                                     && u_pack.copy_row == write_row[0]
                                     && second_due == read_row[0]);

  assign holds_stream = !started || ((!landing || landing_beat != second_due)
                                     && (stage_valid || !landing || !landing_beat)
                                     && (stage_valid || !second_due || landing)
                                     && (!stage_valid || stage_beat || (second_due && !landing)
                                         || (!second_due && landing && landing_beat))
                                     && (!stage_valid || !stage_beat || (!second_due && !landing))
                                     && (!write_out || u_mem_if.mem_req_last || (stage_valid && stage_beat)));

  assign holds_acknowledgements = !started || !u_mem_if.ack_seen || u_mem_if.writes_out != '0;

  assign holds_descriptor_buffer = !started || &descriptor_tail;

  assign holds_descriptor_landing = !started || !landing || landing_beat || u_wbuf.wbuf_data[2:0] != DESCRIPTOR
                                 || (flush_tail && packer_empty && held == 7'd1 && write_row == read_row + 6'd1);

  assign holds_descriptor_stage = !started || !stage_valid || stage_beat || u_mem_if.stage_data[2:0] != DESCRIPTOR
                               || (flush_tail && packer_empty
                                   && ((held == 7'd1 && write_row == read_row + 6'd1 && !landing)
                                       || (held == '0 && write_row == read_row && landing && landing_beat)));

  assign holds_descriptor_out = !started || !u_mem_if.out_desc
                             || ((!stage_valid || !stage_beat || (flush_tail && packer_empty && held == '0))
                                 && (!write_out || (flush_tail && packer_empty && held == '0 && !landing && !second_due
                                                    && (!u_mem_if.mem_req_last || !stage_valid))));

  assign holds_descriptor_sent = !started || !u_mem_if.desc_sent || (flush_tail && packer_empty && stream_empty);

  assign holds_save_done = !started || !u_mem_if.save_done
                        || (flush_tail && packer_empty && stream_empty && counts_clear && !u_mem_if.desc_sent);

endmodule

bind ifr_engine ifr_surplus_check #(
  .NUM_CLASSES (NUM_CLASSES)
) u_surplus_check (
  .clk   (clk),
  .rst_n (core_rst_n)
);
