// Memory link: record writes of a save, record reads of a resume and the routing of their responses.
module ifr_mem_if
  import ifr_pkg::*;
#(
  parameter int NUM_CLASSES = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // SAVE
  input  logic              save_start,
  input  logic [LINE_W-1:0] save_base,
  output logic              save_done,

  // RESUME
  input  logic              resume_start,
  input  logic [LINE_W-1:0] resume_base,
  input  logic              cancel,
  output logic              rd_idle,
  output logic              resume_fed,

  // WRITE BUFFER
  output logic              wbuf_read,
  input  logic              wbuf_grant,
  input  logic              wbuf_has_record,
  input  logic [BEAT_W-1:0] wbuf_data,

  // READ BUFFER
  output logic              fill_valid,
  input  logic              fill_ready,
  output logic [2:0]        fill_class,
  output logic              fill_last,
  output logic [BEAT_W-1:0] fill_data,
  output logic [2:0]        expand_class,
  output logic              expand_active,
  input  logic              record_issued,
  input  logic              rec_pending,

  // MEMORY LINK REQUESTS
  output logic              mem_req_valid,
  input  logic              mem_req_ready,
  output logic              mem_req_write,
  output logic              mem_req_last,
  output logic [LINE_W-1:0] mem_req_addr,
  output logic [BEAT_W-1:0] mem_req_data,

  // MEMORY LINK RESPONSES
  input  logic              mem_rsp_valid,
  output logic              mem_rsp_ready,
  input  logic              mem_rsp_write,
  input  logic              mem_rsp_last,
  input  logic [BEAT_W-1:0] mem_rsp_data,

  // COUNTER PULSES
  output logic              rec_out_q,
  output logic              rec_in_q
);

  localparam int RING = 32 / NUM_CLASSES;   // records of each read-buffer ring
  localparam int CLASS_W = 3;
  localparam int INDEX_W = $clog2(CLASS_STRIDE + 1);
  localparam int OFFSET_W = $clog2(CLASS_STRIDE * NUM_CLASSES + 1);
  localparam int FIRST_W = $clog2(RING + 1);
  localparam int BEATS_W = 8;
  localparam int WRITES_W = $clog2(CLASS_STRIDE * NUM_CLASSES + 2);
  localparam logic [BEATS_W-1:0] READ_CAP = 8'd126;   // fewer than 64 reads outstanding

  // Reads ahead of the counts stop at 50 outstanding, as many as the response link returns in a round trip of
  // 100 cycles. More would gain nothing and, with class 0 empty, would only delay the next class.
  localparam logic [BEATS_W-1:0] AHEAD_CAP = 8'd98;

  typedef logic [OFFSET_W-1:0] offset_t;
  typedef logic [INDEX_W-1:0]  index_t;

  // CLASS HELPERS
  function automatic offset_t stream_base(input logic [CLASS_W-1:0] class_id);
    stream_base = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (class_id == CLASS_W'(c)) begin
        stream_base = offset_t'(1 + CLASS_STRIDE * c);
      end
    end
  endfunction

  // The top bit tells whether the set has a member.
  function automatic logic [CLASS_W:0] lowest(input logic [NUM_CLASSES-1:0] set);
    lowest = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--) begin
      if (set[c]) begin
        lowest = {1'b1, CLASS_W'(c)};
      end
    end
  endfunction

  function automatic logic [NUM_CLASSES-1:0] above(input logic [CLASS_W-1:0] class_id);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      above[c] = CLASS_W'(c) > class_id;
    end
  endfunction

  // COMMON
  logic              restart;
  logic [LINE_W-1:0] area_base;
  logic              out_free;

  assign restart = save_start || resume_start || cancel;
  assign out_free = !mem_req_valid || mem_req_ready;

  always_ff @(posedge clk) begin
    if (save_start) begin
      area_base <= save_base;
    end else if (resume_start) begin
      area_base <= resume_base;
    end
  end

  // DESCRIPTOR STATE
  index_t                 count [NUM_CLASSES];
  logic                   counts_known;   // from the descriptor's first beat
  logic                   counts_fresh;   // counts loaded at the last edge
  logic                   desc_done;      // from its second beat
  logic [CLASS_W-1:0]     mark_class;     // first-round requests issued before the counts were known
  logic [FIRST_W-1:0]     mark_index;
  logic [NUM_CLASSES-1:0] nonzero;
  logic [NUM_CLASSES-1:0] beyond_ring;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_count
    assign nonzero[c] = count[c] != '0;
    assign beyond_ring[c] = count[c] > index_t'(RING);
  end

  // EXPANSION ORDER
  index_t expand_index;
  index_t expand_count;

  always_comb begin
    expand_count = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (expand_class == CLASS_W'(c)) begin
        expand_count = count[c];
      end
    end
  end

  // WRITE STREAM
  // Each record is read from the write buffer in two cycles. Its first row waits in the stage until the second
  // lands, so that both beats go out back to back.
  logic               stage_valid;
  logic               stage_beat;
  logic [BEAT_W-1:0]  stage_data;
  logic               landing;
  logic               landing_beat;
  logic               second_due;
  logic               load_first;
  logic               load_second;
  logic               out_desc;
  logic [CLASS_W-1:0] stage_class;
  logic               stage_desc;
  offset_t            stage_offset;
  offset_t            write_offset [NUM_CLASSES];

  assign wbuf_read = second_due ? !mem_req_valid : wbuf_has_record && rd_idle && !stage_valid;
  assign load_first = stage_valid && !stage_beat && landing;
  assign load_second = stage_valid && stage_beat && out_free;
  assign stage_class = stage_data[CLASS_W-1:0];
  assign stage_desc = stage_class == DESC_CLASS;

  always_comb begin
    stage_offset = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (stage_class == CLASS_W'(c)) begin
        stage_offset = write_offset[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      landing <= 1'b0;
      second_due <= 1'b0;
    end else begin
      landing <= wbuf_grant;
      if (wbuf_grant) begin
        second_due <= !second_due;
      end
      if (landing) begin
        stage_valid <= 1'b1;
      end else if (load_second) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wbuf_grant) begin
      landing_beat <= second_due;
    end
    if (landing) begin
      stage_beat <= landing_beat;
      stage_data <= wbuf_data;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (save_start) begin
        write_offset[c] <= stream_base(CLASS_W'(c));
      end else if (load_first && stage_class == CLASS_W'(c)) begin
        write_offset[c] <= write_offset[c] + 1'b1;
      end
    end
  end

  // READ REQUESTS
  typedef enum logic [1:0] {REQ_IDLE, REQ_DESC, REQ_FIRST, REQ_SECOND} request_t;

  request_t           req_state;
  request_t           req_state_next;
  logic [CLASS_W-1:0] first_class;
  logic [CLASS_W-1:0] first_class_next;
  logic [FIRST_W-1:0] first_index;
  logic [FIRST_W-1:0] first_index_next;
  offset_t            first_offset;
  offset_t            first_offset_next;
  logic [CLASS_W-1:0] ask_class;     // class of the second-round requests
  logic               ask_active;
  index_t             ask_count;
  index_t             next_index;    // its next record
  offset_t            next_offset;
  logic [CLASS_W:0]   ask_after;
  logic               ask_move;
  index_t             first_count;
  logic [BEATS_W-1:0] read_beats;    // read beats outstanding, dropped ones included
  logic               read_room;
  logic               first_skip;
  logic               read_want;
  logic               request_go;
  logic               load_read;
  request_t           req_state_step;
  offset_t            read_offset;

  always_comb begin
    first_count = '0;
    ask_count = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (first_class == CLASS_W'(c)) begin
        first_count = count[c];
      end
      if (ask_class == CLASS_W'(c)) begin
        ask_count = count[c];
      end
    end
  end

  assign read_room = read_beats <= READ_CAP;
  assign first_skip = req_state == REQ_FIRST && counts_known && index_t'(first_index) >= first_count;

  always_comb begin
    case (req_state)
      REQ_DESC:   read_want = read_room;
      REQ_FIRST:  read_want = read_room && !first_skip;
      REQ_SECOND: read_want = desc_done ? read_room && ask_active : !counts_known && read_beats <= AHEAD_CAP;
      default:    read_want = 1'b0;
    endcase
  end

  // Counters follow request_go, which leaves out the commands. A command resets the state, and the counters are
  // set again before their next use.
  assign request_go = read_want && out_free;
  assign load_read = request_go && !restart;
  assign read_offset = req_state == REQ_DESC ? '0 : req_state == REQ_FIRST ? first_offset : next_offset;

  // First-round records are requested in class order. Once the counts are known, a class stops at its count.
  always_comb begin
    req_state_step = req_state;
    first_class_next = first_class;
    first_index_next = first_index;
    first_offset_next = first_offset;
    if (req_state == REQ_DESC && request_go) begin
      req_state_step = REQ_FIRST;
      first_class_next = '0;
      first_index_next = '0;
      first_offset_next = stream_base('0);
    end else if (req_state == REQ_FIRST && (request_go || first_skip)) begin
      if (first_skip || first_index == FIRST_W'(RING - 1)) begin
        if (first_class == CLASS_W'(NUM_CLASSES - 1)) begin
          req_state_step = REQ_SECOND;
        end else begin
          first_class_next = first_class + 1'b1;
          first_index_next = '0;
          first_offset_next = stream_base(first_class + 1'b1);
        end
      end else begin
        first_index_next = first_index + 1'b1;
        first_offset_next = first_offset + 1'b1;
      end
    end
  end

  assign req_state_next = restart ? (resume_start ? REQ_DESC : REQ_IDLE) : req_state_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_state <= REQ_IDLE;
    end else begin
      req_state <= req_state_next;
    end
    first_class <= first_class_next;
    first_index <= first_index_next;
    first_offset <= first_offset_next;
  end

  // RESPONSE CURSOR
  // Responses return in request order, so the cursor walks the same sequence as the requests: the descriptor,
  // the first round and then the remaining records class by class.
  typedef enum logic [2:0] {CUR_IDLE, CUR_DESC, CUR_FIRST, CUR_SECOND, CUR_DONE} cursor_t;

  cursor_t                cur_state;
  logic [CLASS_W-1:0]     cur_class;
  index_t                 cur_index;
  logic                   cur_beat;
  logic [BEATS_W-1:0]     drop_beats;    // beats of a cancelled or finished resume still to arrive
  logic [FIRST_W-1:0]     first_limit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0] has_first;

  // Class c has first-round records 0 to first_limit - 1 outstanding: those requested before the counts came,
  // and those within its count.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_limit
    logic [FIRST_W-1:0] before_mark;
    logic [FIRST_W-1:0] within_count;

    assign before_mark = CLASS_W'(c) < mark_class ? FIRST_W'(RING)
                       : CLASS_W'(c) == mark_class ? mark_index : '0;
    assign within_count = count[c] < index_t'(RING) ? FIRST_W'(count[c]) : FIRST_W'(RING);
    assign first_limit[c] = before_mark > within_count ? before_mark : within_count;
    assign has_first[c] = first_limit[c] != '0;
  end

  cursor_t            step_state;
  logic [CLASS_W-1:0] step_class;
  index_t             step_index;
  index_t             cur_count;
  index_t             step_count;
  logic [FIRST_W-1:0] cur_limit;
  logic [CLASS_W:0]   first_start;
  logic [CLASS_W:0]   first_after;
  logic [CLASS_W:0]   second_start;
  logic [CLASS_W:0]   second_after;
  index_t             hot_limit;     // end of class 0's later records on the link
  logic               hot_second;    // class 0 has later records on the link
  index_t             cur_reach;
  logic [NUM_CLASSES-1:0] has_second;

  assign has_second = {beyond_ring[NUM_CLASSES-1:1], hot_second};
  assign first_start = lowest(has_first);
  assign first_after = lowest(has_first & above(cur_class));
  assign second_start = lowest(has_second);
  assign second_after = lowest(has_second & above(cur_class));

  always_comb begin
    cur_count = '0;
    cur_limit = '0;
    cur_reach = hot_limit;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (cur_class == CLASS_W'(c)) begin
        cur_count = count[c];
        cur_limit = first_limit[c];
      end
      if (c > 0 && cur_class == CLASS_W'(c)) begin
        cur_reach = count[c];
      end
    end
  end

  // record after the current one
  always_comb begin
    logic [CLASS_W:0] found;
    step_state = cur_state;
    step_class = cur_class;
    step_index = cur_index;
    found = '0;
    if (cur_state == CUR_FIRST && cur_index + 1'b1 < index_t'(cur_limit)) begin
      step_index = cur_index + 1'b1;
    end else if (cur_state == CUR_SECOND && cur_index + 1'b1 < cur_reach) begin
      step_index = cur_index + 1'b1;
    end else if (cur_state == CUR_DESC || cur_state == CUR_FIRST) begin
      found = cur_state == CUR_DESC ? first_start : first_after;
      if (found[CLASS_W]) begin
        step_state = CUR_FIRST;
        step_class = found[CLASS_W-1:0];
        step_index = '0;
      end else if (second_start[CLASS_W]) begin
        step_state = CUR_SECOND;
        step_class = second_start[CLASS_W-1:0];
        step_index = index_t'(RING);
      end else begin
        step_state = CUR_DONE;
      end
    end else if (cur_state == CUR_SECOND) begin
      if (second_after[CLASS_W]) begin
        step_class = second_after[CLASS_W-1:0];
        step_index = index_t'(RING);
      end else begin
        step_state = CUR_DONE;
      end
    end
  end

  always_comb begin
    step_count = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (step_class == CLASS_W'(c)) begin
        step_count = count[c];
      end
    end
  end

  // BEAT IDENTITY
  // What the next beat is follows from the cursor, so mem_rsp_ready can come from a flop and still hold back
  // only a record beat whose place is taken.
  logic accept;
  logic dropping;
  logic reading;
  logic take_drop;
  logic take_read;
  logic take_ack;
  logic cur_keeps;
  logic step_keeps;
  logic after_keeps;   // step_keeps of the last cycle
  logic keep_now;
  logic keep_after;

  assign accept = mem_rsp_valid && mem_rsp_ready;
  assign dropping = drop_beats != '0;
  assign reading = !dropping && cur_state != CUR_IDLE;
  assign take_drop = accept && dropping;
  assign take_read = accept && reading;
  assign take_ack = accept && !dropping && !reading;
  assign cur_keeps = (cur_state == CUR_FIRST || cur_state == CUR_SECOND) && cur_index < cur_count;
  assign step_keeps = (step_state == CUR_FIRST || step_state == CUR_SECOND) && step_index < step_count;
  assign keep_now = reading && cur_keeps;

  // The beat after a first beat belongs to the same record. The record after a second beat was stepped to in the
  // cycle of the first beat or before, and after_keeps holds the answer, which keeps the cursor logic off the path
  // to mem_rsp_ready. The descriptor's counts are too new for it, so a record beat is assumed there.
  assign keep_after = dropping ? drop_beats == BEATS_W'(1) && cur_state != CUR_IDLE && cur_keeps
                    : !reading ? 1'b0
                    : !cur_beat ? cur_keeps
                    : cur_state == CUR_DESC || after_keeps;

  // RESPONSE QUEUE
  logic              queue0_valid;
  logic              queue1_valid;
  logic [2:0]        queue1_class;
  logic              queue1_last;
  logic [BEAT_W-1:0] queue1_data;
  logic              enqueue;
  logic              consume;
  logic              queue0_from_queue1;
  logic              queue0_from_port;
  logic              queue1_from_port;
  logic [1:0]        queue_count;
  logic [1:0]        queue_hold;
  logic [1:0]        queue_take;

  assign enqueue = take_read && keep_now && !restart;
  assign consume = queue0_valid && fill_ready;
  assign queue0_from_queue1 = consume && queue1_valid;
  assign queue0_from_port = enqueue && (consume ? !queue1_valid : !queue0_valid);
  assign queue1_from_port = enqueue && (consume ? queue1_valid : queue0_valid);
  assign queue_count = 2'(queue0_valid) + 2'(queue1_valid);
  assign queue_hold = queue_count - 2'(consume);
  assign queue_take = queue_count + 2'(keep_now) - 2'(consume);
  assign fill_valid = queue0_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else begin
      queue0_valid <= queue0_from_queue1 || queue0_from_port || (queue0_valid && !consume);
      queue1_valid <= queue1_from_port || (queue1_valid && !consume);
    end
  end

  always_ff @(posedge clk) begin
    if (queue0_from_queue1) begin
      fill_class <= queue1_class;
      fill_last <= queue1_last;
      fill_data <= queue1_data;
    end else if (queue0_from_port) begin
      fill_class <= cur_class;
      fill_last <= cur_beat;
      fill_data <= mem_rsp_data;
    end
    if (queue1_from_port) begin
      queue1_class <= cur_class;
      queue1_last <= cur_beat;
      queue1_data <= mem_rsp_data;
    end
  end

  // RESPONSE ACCOUNTING
  logic [BEATS_W-1:0] read_beats_next;
  logic               desc_first;
  logic               desc_second;
  logic [CLASS_W:0]   expand_first;
  logic [CLASS_W:0]   expand_after;
  logic [CLASS_W:0]   expand_target;
  logic               expand_move;
  logic               resume_on;

  assign read_beats_next = read_beats + (load_read ? BEATS_W'(2) : '0) - BEATS_W'(take_drop || take_read);
  assign rd_idle = read_beats == '0;
  assign desc_first = take_read && cur_state == CUR_DESC && !cur_beat;
  assign desc_second = take_read && cur_state == CUR_DESC && cur_beat;
  assign expand_first = lowest(nonzero);
  assign expand_after = lowest(nonzero & above(expand_class));
  assign expand_move = counts_fresh || (record_issued && expand_index + 1'b1 == expand_count);
  assign expand_target = counts_fresh ? expand_first : expand_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beats <= '0;
      drop_beats <= '0;
      mem_rsp_ready <= 1'b0;
      cur_state <= CUR_IDLE;
      cur_class <= '0;
      cur_index <= '0;
      cur_beat <= 1'b0;
      after_keeps <= 1'b0;
    end else begin
      read_beats <= read_beats_next;
      drop_beats <= restart ? read_beats_next : drop_beats - BEATS_W'(take_drop);
      mem_rsp_ready <= restart || (accept ? !keep_after || queue_take <= 2'd1
                                          : !keep_now || queue_hold <= 2'd1);
      after_keeps <= step_keeps;
      if (restart) begin
        cur_state <= resume_start ? CUR_DESC : CUR_IDLE;
        cur_beat <= 1'b0;
      end else if (take_read) begin
        if (cur_beat) begin
          cur_state <= step_state;
          cur_class <= step_class;
          cur_index <= step_index;
        end
        cur_beat <= !cur_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      counts_known <= 1'b0;
      counts_fresh <= 1'b0;
      desc_done <= 1'b0;
    end else begin
      counts_fresh <= desc_first;
      if (desc_first) begin
        counts_known <= 1'b1;
      end
      if (desc_second) begin
        desc_done <= 1'b1;
      end
    end
  end

  // Counts above the stride cannot come from a save and are held to it. They and the mark are used only once
  // counts_known is set, so a command need not clear them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_class <= '0;
      mark_index <= '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        count[c] <= '0;
      end
    end else if (desc_first) begin
      mark_class <= req_state_step == REQ_FIRST ? first_class_next : CLASS_W'(NUM_CLASSES);
      mark_index <= first_index_next;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        count[c] <= mem_rsp_data[16 + 16 * c +: 16] > 16'(CLASS_STRIDE) ? index_t'(CLASS_STRIDE)
                                                                       : mem_rsp_data[16 + 16 * c +: INDEX_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      expand_class <= '0;
      expand_active <= 1'b0;
      expand_index <= '0;
    end else if (expand_move) begin
      expand_class <= expand_target[CLASS_W-1:0];
      expand_active <= expand_target[CLASS_W];
      expand_index <= '0;
    end else if (record_issued) begin
      expand_index <= expand_index + 1'b1;
    end
  end

  // SECOND ROUND
  // The second round runs through the classes in expansion order without waiting for the expander, so the next
  // class's records are already in flight when it starts. The read buffer holds them back on the link until then.
  // Class 0's records are asked for from the end of the first round on, before the counts are known, so that a
  // hottest class of short entries does not run dry while the descriptor makes its trip. Those beyond the count
  // are dropped on arrival.
  logic ask_hot;   // class 0 still has records to ask for

  assign ask_after = lowest(beyond_ring & above(ask_class));
  assign ask_move = request_go && req_state == REQ_SECOND && desc_done && next_index + 1'b1 == ask_count;
  assign ask_hot = next_index < count[0];

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ask_active <= 1'b0;
      hot_second <= 1'b0;
    end else if (counts_fresh) begin
      ask_active <= ask_hot || ask_after[CLASS_W];
      hot_second <= ask_hot || next_index != index_t'(RING);
    end else if (ask_move) begin
      ask_active <= ask_after[CLASS_W];
    end
  end

  // The cursor reads hot_limit only once hot_second is set, from the cycle after the counts on.
  always_ff @(posedge clk) begin
    if (counts_fresh) begin
      hot_limit <= ask_hot ? count[0] : next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (resume_start) begin
      ask_class <= '0;
      next_index <= index_t'(RING);
      next_offset <= stream_base('0) + offset_t'(RING);
    end else if ((counts_fresh && !ask_hot) || ask_move) begin
      ask_class <= ask_after[CLASS_W-1:0];
      next_index <= index_t'(RING);
      next_offset <= stream_base(ask_after[CLASS_W-1:0]) + offset_t'(RING);
    end else if (request_go && req_state == REQ_SECOND) begin
      next_index <= next_index + 1'b1;
      next_offset <= next_offset + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_on <= 1'b0;
      resume_fed <= 1'b0;
    end else begin
      if (resume_start) begin
        resume_on <= 1'b1;
      end else if (cancel || save_start) begin
        resume_on <= 1'b0;
      end
      resume_fed <= !restart && resume_on && desc_done && !expand_active && !rec_pending;
    end
  end

  // WRITE ACKNOWLEDGEMENTS
  // Both link handshakes reach the count through flops (rec_out_q and ack_seen), which keeps the port inputs off
  // its adder. The count therefore lags by a cycle, and a write counted in rec_out_q holds save_done back.
  logic                write_sent;
  logic                ack_seen;
  logic                desc_sent;
  logic [WRITES_W-1:0] writes_out;

  assign write_sent = mem_req_valid && mem_req_ready && mem_req_write && mem_req_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      writes_out <= '0;
      desc_sent <= 1'b0;
      save_done <= 1'b0;
    end else begin
      ack_seen <= take_ack;
      writes_out <= writes_out + WRITES_W'(rec_out_q) - WRITES_W'(ack_seen);
      save_done <= desc_sent && writes_out == '0 && !rec_out_q;
      if (save_start || (desc_sent && writes_out == '0 && !rec_out_q)) begin
        desc_sent <= 1'b0;
      end else if (write_sent && out_desc) begin
        desc_sent <= 1'b1;
      end
    end
  end

  // REQUEST REGISTER
  // Address and data load whenever the register is free, because they matter only once valid is set. This keeps the
  // commands and the request choice off the enables of these 302 flops. The address holds for a second write beat.
  // Reads are issued only outside REQ_IDLE and writes only in it, so the data select is taken from the request
  // state, which keeps its 256 loads off stage_valid and the address adder.
  logic    stage_second;
  offset_t request_offset;

  assign stage_second = stage_valid && stage_beat;
  assign request_offset = !stage_valid ? read_offset : stage_desc ? '0 : stage_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_last <= 1'b0;
    end else if (load_first || load_second || load_read) begin
      mem_req_valid <= 1'b1;
      mem_req_write <= !load_read;
      mem_req_last <= !load_first;
    end else if (mem_req_ready) begin
      mem_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      out_desc <= stage_desc;
    end
    if (out_free && !stage_second) begin
      mem_req_addr <= area_base + LINE_W'(request_offset);
    end
    if (out_free) begin
      mem_req_data <= req_state == REQ_IDLE ? stage_data : '0;
    end
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_out_q <= 1'b0;
      rec_in_q <= 1'b0;
    end else begin
      rec_out_q <= write_sent;
      rec_in_q <= take_read && cur_beat && (cur_state == CUR_DESC || keep_now) && !restart;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_first |-> !mem_req_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_second |-> !landing);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue && queue1_valid |-> consume);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_ack |-> mem_rsp_write && mem_rsp_last && (writes_out != '0 || rec_out_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_read |-> !mem_rsp_write && mem_rsp_last == cur_beat);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_read |-> cur_state != CUR_DONE);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_drop |-> !mem_rsp_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mem_req_valid && !mem_req_ready |=> mem_req_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_read |-> read_beats <= READ_CAP);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) counts_fresh |-> !desc_done);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) counts_fresh |-> ask_class == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   load_read && req_state == REQ_SECOND |-> next_index < index_t'(CLASS_STRIDE));

endmodule
