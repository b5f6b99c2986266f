// One heap bank: event inputs, the heap, tunnel state, grant table and charges.
// The bank may start one heap operation in each cycle where frame is high. An
// insert waiting in the insert queue goes first; otherwise the root tunnel is
// granted (replace-top with its next key) or removed when it is empty or still
// waits for its feedback. Backlog events, feedback, configuration accesses and
// idle checks run as jobs through one pipeline of five stages that reads the
// tunnel state, computes the charge and writes the new state.
module esh_bank
  import esh_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LEVELS = 11,
  parameter int FLOP_LEVELS = 7,
  parameter int INDEX_BITS = 11
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [31:0] time32,
  input  logic        frame,

  input  logic        bl_valid,
  input  logic [27:0] bl_data,
  output logic        bl_ready,
  input  logic        fb_valid,
  input  logic [27:0] fb_data,
  output logic        fb_ready,

  output logic        cand_valid,
  output logic [17:0] cand_key,
  input  logic        grant_allow,
  output logic        grant_push,
  output logic [11:0] grant_id,
  output logic        root_lags,
  output logic        init_done,

  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [1:0]  cfg_req_target,
  input  logic [INDEX_BITS-1:0] cfg_req_index,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_req_ready,
  output logic        cfg_resp_valid,
  output logic [31:0] cfg_resp_rdata,

  output logic        cnt_zero_length,
  output logic        cnt_wrong_parity,
  output logic        cnt_bad_id,
  output logic        cnt_duplicate,
  output logic        cnt_unmatched,
  output logic        cnt_grants
);

  localparam bit SPLIT = INDEX_BITS < ID_BITS;
  localparam int BUFFER_DEPTH = 8;
  localparam int INSERT_DEPTH = 4;
  localparam int STAGES = 5;

  typedef struct packed {
    logic [17:0] next;
    logic [13:0] length;
    logic [5:0]  profile;
    logic        in_heap;
  } tunnel_state_t;

  typedef enum logic [1:0] {
    JOB_BACKLOG  = 2'd0,
    JOB_FEEDBACK = 2'd1,
    JOB_CONFIG   = 2'd2,
    JOB_IDLE     = 2'd3
  } job_kind_e;

  typedef struct packed {
    logic                  valid;
    job_kind_e             kind;
    logic [INDEX_BITS-1:0] index;
    logic [15:0]           length;
    logic                  removed;
    logic                  insert;
    logic                  write;
    tunnel_state_t         word;
  } job_t;

  localparam int CFG_PROFILE_WORD = 0;
  localparam int CFG_TUNNEL_PROFILE = 1;
  localparam int CFG_TUNNEL_STATUS = 2;
  localparam int CFG_TUNNEL_NEXT = 3;

  // 32-bit time of a live 18-bit key, which lies within 2^17 of now. The key
  // keeps its 18 bits, and the upper bits of the reference step by at most one
  // where the key lies across a wrap of the low bits.
  function automatic logic [13:0] step_up(logic [13:0] value);
    logic [13:0] result;
    logic        carry;
    carry = 1'b1;
    for (int i = 0; i < 14; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
    return result;
  endfunction

  function automatic logic [13:0] step_down(logic [13:0] value);
    logic [13:0] result;
    logic        borrow;
    borrow = 1'b1;
    for (int i = 0; i < 14; i++) begin
      result[i] = value[i] ^ borrow;
      borrow = borrow & !value[i];
    end
    return result;
  endfunction

  function automatic logic [31:0] full_time(logic [17:0] key, logic [31:0] reference);
    logic [18:0] offset;
    logic [13:0] high;
    offset = {1'b0, key} - {1'b0, reference[17:0]};
    high = reference[31:18];
    if (!offset[17] && offset[18]) begin
      high = step_up(reference[31:18]);
    end else if (offset[17] && !offset[18]) begin
      high = step_down(reference[31:18]);
    end
    return {high, key};
  endfunction

  function automatic logic [13:0] stored_length(logic [15:0] length);
    return (length[15:14] != 2'b00) ? 14'h3fff : length[13:0];
  endfunction

  function automatic logic [INDEX_BITS-1:0] id_index(logic [11:0] id);
    return SPLIT ? INDEX_BITS'(id[11:1]) : INDEX_BITS'(id);
  endfunction

  function automatic logic id_parity_ok(logic [11:0] id);
    return !SPLIT || id[0] == BANK[0];
  endfunction

  // The frame alternates every cycle once reset ends, so the bank keeps its
  // own copy. This takes the block's frame flop, which fans out to both banks
  // and the merge, off the root decision. The copy differs only in the first
  // cycle after reset, inside the sweep.
  logic bank_frame;

  always_ff @(posedge clk) begin
    bank_frame <= !frame;
  end

  logic [17:0] now;

  assign now = time32[17:0];

  // ---------------------------------------------------------------------
  // Units

  logic                  heap_init_done;
  logic                  op_valid;
  heap_op_e              op_kind;
  logic [17:0]           op_key;
  logic [INDEX_BITS-1:0] op_index;
  logic                  root_valid;
  logic [17:0]           root_key;
  logic [INDEX_BITS-1:0] root_index;
  logic                  heap_full;
  logic                  heap_empty;

  esh_heap #(
    .LEVELS      (LEVELS),
    .FLOP_LEVELS (FLOP_LEVELS),
    .INDEX_BITS  (INDEX_BITS)
  ) u_heap (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .init_done  (heap_init_done),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_key     (op_key),
    .op_index   (op_index),
    .root_valid (root_valid),
    .root_key   (root_key),
    .root_index (root_index),
    .full       (heap_full),
    .empty      (heap_empty)
  );

  logic        bl_event_valid;
  logic [27:0] bl_event;
  logic        bl_take;
  logic        fb_event_valid;
  logic [27:0] fb_event;
  logic        fb_take;

  esh_event_in u_backlog_in (
    .clk         (clk),
    .rst         (rst),
    .enable      (init_done),
    .accept_next (!bank_frame),
    .in_valid    (bl_valid),
    .in_data     (bl_data),
    .in_ready    (bl_ready),
    .event_valid (bl_event_valid),
    .event_data  (bl_event),
    .event_take  (bl_take)
  );

  esh_event_in u_feedback_in (
    .clk         (clk),
    .rst         (rst),
    .enable      (init_done),
    .accept_next (bank_frame),
    .in_valid    (fb_valid),
    .in_data     (fb_data),
    .in_ready    (fb_ready),
    .event_valid (fb_event_valid),
    .event_data  (fb_event),
    .event_take  (fb_take)
  );

  logic                  state_sweep_done;
  logic [2:0]            read_requests;
  logic [2:0]            read_kinds;
  logic                  read_issue;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_slot;
  tunnel_state_t         read_word;
  logic                  root_moved;
  logic                  insert_started;
  logic [INDEX_BITS-1:0] insert_index;
  tunnel_state_t         insert_word;
  tunnel_state_t         root_word;
  logic                  prefetch_busy;
  logic                  force_frame;
  logic                  force_next;
  logic [2:0]            waited_out;
  logic                  bl_waited;
  logic                  cfg_waited;
  logic                  idle_waited;
  logic                  write0;
  logic [INDEX_BITS-1:0] write0_index;
  tunnel_state_t         write0_word;
  logic                  write1;
  logic [INDEX_BITS-1:0] write1_index;
  tunnel_state_t         write1_word;
  logic [$clog2(BUFFER_DEPTH):0] buffer_count;
  logic                  root_write_pending;
  logic [INDEX_BITS-1:0] idle_index;
  logic                  idle_due;
  logic                  idle_taken;

  esh_tunnel_state #(
    .INDEX_BITS   (INDEX_BITS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_tunnel_state (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame          (bank_frame),
    .sweep_done     (state_sweep_done),
    .read_requests  (read_requests),
    .read_kinds     (read_kinds),
    .read           (read_issue),
    .read_index     (read_index),
    .read_slot      (read_slot),
    .read_word      (read_word),
    .root_valid     (root_valid),
    .root_index     (root_index),
    .root_moved     (root_moved),
    .insert_started (insert_started),
    .insert_index   (insert_index),
    .insert_word    (insert_word),
    .root_word      (root_word),
    .prefetch_busy  (prefetch_busy),
    .force_frame    (force_frame),
    .force_next     (force_next),
    .waited_out     (waited_out),
    .write0         (write0),
    .write0_index   (write0_index),
    .write0_word    (write0_word),
    .write1         (write1),
    .write1_index   (write1_index),
    .write1_word    (write1_word),
    .buffer_count   (buffer_count),
    .root_write_pending (root_write_pending),
    .idle_index     (idle_index),
    .idle_due       (idle_due),
    .idle_taken     (idle_taken)
  );

  assign bl_waited = waited_out[0];
  assign cfg_waited = waited_out[1];
  assign idle_waited = waited_out[2];

  logic                  table_push;
  logic [INDEX_BITS-1:0] table_push_index;
  logic [31:0]           table_push_key;
  logic [5:0]            table_push_profile;
  logic                  table_pop;
  logic                  head_valid;
  logic [INDEX_BITS-1:0] head_index;
  logic [31:0]           head_key;
  logic [5:0]            head_profile;
  logic                  head_removed;
  logic [5:0]            table_count;
  logic                  root_outstanding;
  logic [INDEX_BITS-1:0] bl_index;
  logic                  bl_outstanding;
  logic                  table_mark;
  logic [INDEX_BITS-1:0] table_mark_index;
  logic                  table_patch;
  logic [INDEX_BITS-1:0] table_patch_index;
  logic [5:0]            table_patch_profile;

  esh_grant_table #(
    .INDEX_BITS (INDEX_BITS),
    .DEPTH      (GRANT_TABLE_DEPTH)
  ) u_grant_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (table_push),
    .push_index    (table_push_index),
    .push_key      (table_push_key),
    .push_profile  (table_push_profile),
    .pop           (table_pop),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_key      (head_key),
    .head_profile  (head_profile),
    .head_removed  (head_removed),
    .count         (table_count),
    .root_index    (root_index),
    .root_hit      (root_outstanding),
    .event_index   (bl_index),
    .event_hit     (bl_outstanding),
    .mark_removed  (table_mark),
    .mark_index    (table_mark_index),
    .patch         (table_patch),
    .patch_index   (table_patch_index),
    .patch_profile (table_patch_profile)
  );

  logic        profile_sweep_done;
  logic        profile_enable;
  logic        profile_write;
  logic [5:0]  profile_address;
  logic [27:0] profile_write_data;
  logic [27:0] profile_read_data;
  logic [15:0] charge_length;
  logic [31:0] charge_reference;
  logic        charge_key_only;
  logic [31:0] result_base;
  logic [31:0] result_next;

  esh_eligibility u_eligibility (
    .clk               (clk),
    .rst               (rst),
    .time32            (time32),
    .sweep_done        (profile_sweep_done),
    .access_enable     (profile_enable),
    .access_write      (profile_write),
    .access_address    (profile_address),
    .access_write_data (profile_write_data),
    .profile_read_data (profile_read_data),
    .start_length      (charge_length),
    .start_reference   (charge_reference),
    .start_key_only    (charge_key_only),
    .result_base       (result_base),
    .result_next       (result_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= state_sweep_done && profile_sweep_done && heap_init_done;
    end
  end

  // ---------------------------------------------------------------------
  // Job pipeline registers and bookkeeping

  job_t stage [1:STAGES];

  logic [31:0] feedback_reference_1;

  logic [INSERT_DEPTH-1:0]                 insert_valid;
  logic [INSERT_DEPTH-1:0][INDEX_BITS-1:0] insert_queue_index;
  logic [INSERT_DEPTH-1:0][17:0]           insert_queue_key;
  tunnel_state_t [INSERT_DEPTH-1:0]        insert_queue_word;
  logic [1:0]                              insert_head;
  logic [1:0]                              insert_tail;
  logic [2:0]                              insert_count;

  // A tunnel is busy while a job for it has not yet written its new state,
  // or while its insert waits in the queue.
  localparam int BUSY_ENTRIES = STAGES + INSERT_DEPTH;

  logic [BUSY_ENTRIES-1:0]                 busy_valid;
  logic [BUSY_ENTRIES-1:0][INDEX_BITS-1:0] busy_index;

  always_comb begin
    for (int s = 1; s <= STAGES; s++) begin
      busy_valid[s-1] = stage[s].valid;
      busy_index[s-1] = stage[s].index;
    end
    for (int q = 0; q < INSERT_DEPTH; q++) begin
      busy_valid[STAGES+q] = insert_valid[q];
      busy_index[STAGES+q] = insert_queue_index[q];
    end
  end

  function automatic logic tunnel_busy(logic [INDEX_BITS-1:0] index,
                                       logic [BUSY_ENTRIES-1:0] valid,
                                       logic [BUSY_ENTRIES-1:0][INDEX_BITS-1:0] entries);
    logic busy;
    busy = 1'b0;
    for (int e = 0; e < BUSY_ENTRIES; e++) begin
      if (valid[e] && entries[e] == index) begin
        busy = 1'b1;
      end
    end
    return busy;
  endfunction

  logic [3:0] jobs_in_flight;
  logic [3:0] inserts_in_flight;
  logic [4:0] writes_reserved;
  logic [3:0] inserts_reserved;
  logic       remove_q;

  always_comb begin
    jobs_in_flight = '0;
    inserts_in_flight = '0;
    for (int s = 1; s <= STAGES; s++) begin
      jobs_in_flight = jobs_in_flight + 4'(stage[s].valid);
      inserts_in_flight = inserts_in_flight + 4'(stage[s].valid && stage[s].insert);
    end
  end

  assign writes_reserved = 5'(buffer_count) + 5'(jobs_in_flight) + 5'(remove_q);
  assign inserts_reserved = 4'(insert_count) + inserts_in_flight;

  // Feedback keeps two write places and one insert place of its own, so it
  // is never held back by backlog, configuration or idle work. A read that
  // has waited its 8 frames may take one of those write places, and a
  // backlog read that has waited so long also the insert place, since steady
  // reinserting feedback can keep both just above the others' limit.
  // Feedback then waits for the lower limit until the read is in, unless the
  // read waits for a job of its own tunnel, which feedback does not delay.
  logic write_room_other;
  logic write_room_waited;
  logic write_room_feedback;
  logic insert_room_backlog;
  logic insert_room_feedback;

  assign write_room_other = writes_reserved <= 5'(BUFFER_DEPTH - 3);
  assign write_room_waited = writes_reserved <= 5'(BUFFER_DEPTH - 2);
  assign insert_room_backlog = inserts_reserved <= 4'(bl_waited ? INSERT_DEPTH - 1 : INSERT_DEPTH - 2);

  // ---------------------------------------------------------------------
  // Configuration request register

  logic        cfg_valid;
  logic        cfg_write;
  logic [1:0]  cfg_target;
  logic [INDEX_BITS-1:0] cfg_index;
  logic [31:0] cfg_wdata;
  logic        cfg_issue;
  logic [2:0]  cfg_in_flight;
  logic [31:0] cfg_rdata;

  assign cfg_req_ready = init_done && !cfg_valid && cfg_in_flight == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (cfg_req_valid && cfg_req_ready) begin
      cfg_valid <= 1'b1;
    end else if (cfg_issue) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req_valid && cfg_req_ready) begin
      cfg_write <= cfg_req_write;
      cfg_target <= cfg_req_target;
      cfg_index <= cfg_req_index;
      cfg_wdata <= cfg_req_wdata;
    end
  end

  // ---------------------------------------------------------------------
  // Slot B: backlog events, configuration accesses and idle checks

  logic [11:0] bl_id;
  logic [15:0] bl_length;
  logic        bl_zero_length;
  logic        bl_wrong_parity;
  logic        bl_bad_id;
  logic        bl_drop;
  logic        bl_legal;
  logic        bl_issue;
  logic        cfg_needs_read;
  logic        cfg_ready_to_issue;
  logic        bl_ready_to_issue;
  logic        idle_ready_to_issue;
  logic        bl_first;
  logic        cfg_first;
  logic        idle_first;
  logic        idle_issue;
  logic [INDEX_BITS-1:0] cfg_tunnel;

  assign bl_id = bl_event[11:0];
  assign bl_length = bl_event[27:12];
  assign bl_index = id_index(bl_id);
  assign bl_zero_length = bl_length == '0;
  assign bl_wrong_parity = !bl_zero_length && !id_parity_ok(bl_id);
  assign bl_bad_id = !bl_zero_length && !bl_wrong_parity && bl_id >= 12'(TUNNELS);
  assign bl_drop = bl_event_valid && !bank_frame && (bl_zero_length || bl_wrong_parity || bl_bad_id);
  assign bl_legal = bl_event_valid && !bl_zero_length && !bl_wrong_parity && !bl_bad_id;

  assign cfg_tunnel = cfg_index;
  assign cfg_needs_read = cfg_target != 2'(CFG_PROFILE_WORD);

  // A tunnel access or idle check gives way to a backlog event of the same
  // tunnel, whose read has the tighter bound and would otherwise wait for
  // their job.
  logic bl_unheld;
  logic cfg_gives_way;
  logic idle_gives_way;

  assign bl_unheld = bl_legal && !bl_outstanding;
  assign cfg_gives_way = bl_unheld && bl_index == cfg_tunnel;
  assign idle_gives_way = bl_unheld && bl_index == idle_index;

  always_comb begin
    cfg_ready_to_issue = 1'b0;
    if (cfg_valid && !bank_frame) begin
      if (!cfg_needs_read) begin
        cfg_ready_to_issue = 1'b1;
      end else begin
        cfg_ready_to_issue = read_slot && !tunnel_busy(cfg_tunnel, busy_valid, busy_index) && !cfg_gives_way
                             && (cfg_waited ? write_room_waited : write_room_other);
      end
    end
  end

  assign bl_ready_to_issue = !bank_frame && bl_legal && !bl_outstanding && read_slot
                             && !tunnel_busy(bl_index, busy_valid, busy_index)
                             && (bl_waited ? write_room_waited : write_room_other)
                             && insert_room_backlog;

  // Idle checks take a free slot B, and one is due every 2^20 cycles so
  // that every tunnel is checked even at the full grant rate. A sweep then
  // takes 2^31 cycles, well inside the 2^32 cycles that an idle next needs
  // to fall from 2^30 to 2^31 ticks behind at one tick per four cycles.
  assign idle_ready_to_issue = !bank_frame && read_slot
                               && (idle_due || (!bl_event_valid && !cfg_valid && writes_reserved <= 5'd2))
                               && !tunnel_busy(idle_index, busy_valid, busy_index) && !idle_gives_way
                               && (idle_waited ? write_room_waited : write_room_other);

  // Slot B goes to configuration, then backlog, then idle work, except that
  // a read that has waited its 8 frames comes first, backlog ahead of
  // configuration, whose bound is one frame longer.
  assign bl_first = bl_waited && bl_ready_to_issue;
  assign cfg_first = cfg_waited && cfg_ready_to_issue;
  assign idle_first = idle_waited && idle_ready_to_issue;

  always_comb begin
    if (bl_first || cfg_first || idle_first) begin
      bl_issue = bl_first;
      cfg_issue = cfg_first && !bl_first;
      idle_issue = idle_first && !bl_first && !cfg_first;
    end else begin
      cfg_issue = cfg_ready_to_issue;
      bl_issue = bl_ready_to_issue && !cfg_ready_to_issue;
      idle_issue = idle_ready_to_issue && !cfg_ready_to_issue && !bl_ready_to_issue;
    end
  end

  assign idle_taken = idle_issue;
  assign bl_take = bl_drop || bl_issue;

  // Feedback's lower limits, while a read at the end of its wait can use the
  // places
  logic bl_waited_free;
  logic cfg_waited_free;
  logic idle_waited_free;

  assign bl_waited_free = bl_waited && !tunnel_busy(bl_index, busy_valid, busy_index);
  assign cfg_waited_free = cfg_waited && !tunnel_busy(cfg_tunnel, busy_valid, busy_index);
  assign idle_waited_free = idle_waited && !tunnel_busy(idle_index, busy_valid, busy_index);

  assign write_room_feedback = writes_reserved
                               <= 5'((bl_waited_free || cfg_waited_free || idle_waited_free) ? BUFFER_DEPTH - 3
                                                                                              : BUFFER_DEPTH - 2);
  assign insert_room_feedback = inserts_reserved <= 4'(bl_waited_free ? INSERT_DEPTH - 2 : INSERT_DEPTH - 1);

  assign read_requests = {idle_due, cfg_valid && cfg_needs_read, bl_legal && !bl_outstanding};
  assign read_kinds = {idle_issue, cfg_issue && cfg_needs_read, bl_issue};
  assign read_issue = bl_issue || (cfg_issue && cfg_needs_read) || idle_issue;

  always_comb begin
    read_index = idle_index;
    if (cfg_issue) begin
      read_index = cfg_tunnel;
    end else if (bl_issue) begin
      read_index = bl_index;
    end
  end

  // Configuration patch of the grant table goes with the read of the
  // tunnel, which is the point where the write takes effect.
  assign table_patch = cfg_issue && cfg_write && cfg_target == 2'(CFG_TUNNEL_PROFILE);
  assign table_patch_index = cfg_tunnel;
  assign table_patch_profile = cfg_wdata[5:0];

  // ---------------------------------------------------------------------
  // Slot A: feedback

  logic [11:0]           fb_id;
  logic [15:0]           fb_length;
  logic [INDEX_BITS-1:0] fb_index;
  logic                  fb_match;
  logic                  fb_reinsert;
  logic                  fb_issue;
  logic                  fb_unmatched;

  assign fb_id = fb_event[11:0];
  assign fb_length = fb_event[27:12];
  assign fb_index = id_index(fb_id);
  assign fb_match = head_valid && id_parity_ok(fb_id) && fb_id < 12'(TUNNELS) && head_index == fb_index;
  assign fb_reinsert = head_removed && fb_length != '0;
  assign fb_unmatched = fb_event_valid && bank_frame && !fb_match;
  assign fb_issue = fb_event_valid && bank_frame && fb_match && write_room_feedback
                    && (!fb_reinsert || insert_room_feedback);
  assign fb_take = fb_issue || fb_unmatched;
  assign table_pop = fb_issue;

  // ---------------------------------------------------------------------
  // Stage 1: new job

  job_t stage1_next;

  always_comb begin
    stage1_next = '0;
    stage1_next.valid = fb_issue || bl_issue || cfg_issue || idle_issue;
    if (fb_issue) begin
      stage1_next.kind = JOB_FEEDBACK;
      stage1_next.index = fb_index;
      stage1_next.length = fb_length;
      stage1_next.removed = head_removed;
      stage1_next.insert = fb_reinsert;
      stage1_next.write = 1'b1;
      stage1_next.word.profile = head_profile;
    end else if (cfg_issue) begin
      stage1_next.kind = JOB_CONFIG;
      stage1_next.index = cfg_tunnel;
    end else if (bl_issue) begin
      stage1_next.kind = JOB_BACKLOG;
      stage1_next.index = bl_index;
      stage1_next.length = bl_length;
      stage1_next.insert = 1'b1;
    end else begin
      stage1_next.kind = JOB_IDLE;
      stage1_next.index = idle_index;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_issue) begin
      feedback_reference_1 <= head_key;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 2: state word arrives, decode, profile access, charge start

  job_t          stage2_next;
  tunnel_state_t job_word;
  logic          duplicate;
  logic [31:0]   idle_behind;
  logic [31:0]   idle_floor;
  logic          idle_stale;
  logic [31:0]   cfg_read_value;

  assign job_word = read_word;
  assign idle_behind = time32 - {job_word.length, job_word.next};
  assign idle_floor = time32 - 32'h4000_0000;

  // More than 2^30 behind, and not a next time that lies ahead of time32. The
  // low bits of the difference are zero exactly when the low bits of the two
  // times agree, which keeps a second carry chain off the word read.
  assign idle_stale = !job_word.in_heap
                      && (idle_behind[31:30] == 2'b10
                          || (idle_behind[31:30] == 2'b01 && time32[29:0] != {job_word.length[11:0], job_word.next}));

  always_comb begin
    stage2_next = stage[1];
    duplicate = 1'b0;
    charge_length = stage[1].length;
    charge_reference = feedback_reference_1;
    charge_key_only = 1'b0;
    profile_enable = 1'b0;
    profile_write = 1'b0;
    profile_address = stage[1].word.profile;
    profile_write_data = cfg_wdata[27:0];
    cfg_read_value = '0;
    unique case (stage[1].kind)
      JOB_FEEDBACK: begin
        profile_enable = stage[1].valid;
        stage2_next.word.length = stored_length(stage[1].length);
        stage2_next.word.in_heap = !(stage[1].removed && stage[1].length == '0);
      end
      JOB_BACKLOG: begin
        profile_enable = stage[1].valid;
        profile_address = job_word.profile;
        stage2_next.word = job_word;
        stage2_next.word.length = stored_length(stage[1].length);
        stage2_next.word.in_heap = 1'b1;
        if (!job_word.in_heap) begin
          charge_reference = {job_word.length, job_word.next};
        end else begin
          charge_reference = {14'd0, job_word.next};
          charge_key_only = 1'b1;
          stage2_next.insert = 1'b0;
          if (job_word.length != '0) begin
            duplicate = stage[1].valid;
            stage2_next.valid = 1'b0;
          end
        end
        stage2_next.write = 1'b1;
      end
      JOB_CONFIG: begin
        stage2_next.word = job_word;
        stage2_next.valid = 1'b0;
        if (cfg_target == 2'(CFG_PROFILE_WORD)) begin
          profile_enable = stage[1].valid;
          profile_write = cfg_write;
          profile_address = cfg_index[5:0];
        end else if (cfg_target == 2'(CFG_TUNNEL_PROFILE)) begin
          cfg_read_value = {26'd0, job_word.profile};
          if (cfg_write) begin
            stage2_next.word.profile = cfg_wdata[5:0];
            stage2_next.write = 1'b1;
            stage2_next.valid = stage[1].valid;
          end
        end else if (cfg_target == 2'(CFG_TUNNEL_STATUS)) begin
          cfg_read_value = {11'd0, job_word.in_heap, job_word.profile, job_word.length};
        end else begin
          cfg_read_value = {14'd0, job_word.next};
        end
      end
      default: begin
        stage2_next.word = job_word;
        stage2_next.word.next = idle_floor[17:0];
        stage2_next.word.length = idle_floor[31:18];
        stage2_next.write = idle_stale;
        stage2_next.valid = stage[1].valid && idle_stale;
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // Stage 5: result word, state write and insert

  tunnel_state_t result_word;
  logic          result_write;
  logic          result_insert;
  logic          insert_from_stage;
  logic          insert_push;

  always_comb begin
    result_word = stage[STAGES].word;
    if (stage[STAGES].kind == JOB_BACKLOG || stage[STAGES].kind == JOB_FEEDBACK) begin
      result_word.next = result_next[17:0];
      if (stage[STAGES].length == '0) begin
        result_word.next = result_base[17:0];
        if (!stage[STAGES].word.in_heap) begin
          result_word.length = result_base[31:18];
        end
      end
    end
  end

  assign result_write = stage[STAGES].valid && stage[STAGES].write;
  assign result_insert = stage[STAGES].valid && stage[STAGES].insert;

  assign write1 = result_write;
  assign write1_index = stage[STAGES].index;
  assign write1_word = result_word;

  // ---------------------------------------------------------------------
  // Root decision in slot A

  logic                  allow_q;
  logic                  root_blocked;
  logic                  root_backlog_waiting;
  logic                  root_eligible;
  logic                  do_insert;
  logic                  do_replace;
  logic                  do_remove;
  logic                  table_full;
  logic [INDEX_BITS-1:0] insert_pick_index;
  logic [17:0]           insert_pick_key;
  tunnel_state_t         insert_pick_word;

  assign root_eligible = !key_earlier(now, root_key);
  assign table_full = table_count >= 6'(GRANT_TABLE_DEPTH);

  // Feedback waiting at the input for the root tunnel holds the decision,
  // so the decision never races the removal of the root's table entry.
  assign root_blocked = tunnel_busy(root_index, busy_valid, busy_index) || root_write_pending
                        || (fb_event_valid && id_parity_ok(fb_id) && fb_index == root_index);

  assign insert_from_stage = result_insert && bank_frame && insert_count == '0;
  assign do_insert = bank_frame && init_done && (insert_count != '0 || insert_from_stage);

  always_comb begin
    if (insert_count != '0) begin
      insert_pick_index = insert_queue_index[insert_head];
      insert_pick_key = insert_queue_key[insert_head];
      insert_pick_word = insert_queue_word[insert_head];
    end else begin
      insert_pick_index = stage[STAGES].index;
      insert_pick_key = result_base[17:0];
      insert_pick_word = result_word;
    end
  end

  // A backlog event for the root tunnel still waiting at the input, held
  // or not, must be handled before that tunnel is granted again.
  assign root_backlog_waiting = bl_legal && bl_index == root_index;

  always_comb begin
    do_replace = 1'b0;
    do_remove = 1'b0;
    if (bank_frame && init_done && !do_insert && !force_frame && root_valid && !root_blocked) begin
      if (!root_outstanding && root_word.length != '0) begin
        do_replace = root_eligible && allow_q && !table_full && !root_backlog_waiting;
      end else begin
        do_remove = write_room_other;
      end
    end
  end

  assign op_valid = do_insert || do_replace || do_remove;
  assign op_kind = do_insert ? OP_INSERT : (do_replace ? OP_REPLACE : OP_REMOVE);
  assign op_key = do_insert ? insert_pick_key : root_word.next;
  assign op_index = do_insert ? insert_pick_index : root_index;

  assign root_moved = do_replace || do_remove;
  assign insert_started = do_insert;
  assign insert_index = insert_pick_index;
  assign insert_word = insert_pick_word;

  assign grant_push = do_replace;
  assign grant_id = SPLIT ? {root_index[10:0], BANK[0]} : 12'(root_index);

  // Decision carried into slot B, where its table entry and state write are made
  logic                  replace_q;
  logic                  outstanding_q;
  logic [INDEX_BITS-1:0] decision_index_q;
  tunnel_state_t         decision_word_q;
  logic [31:0]           decision_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_q <= 1'b0;
      remove_q <= 1'b0;
      allow_q <= 1'b0;
    end else begin
      replace_q <= do_replace;
      remove_q <= do_remove;
      if (!bank_frame) begin
        allow_q <= grant_allow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bank_frame) begin
      outstanding_q <= root_outstanding;
      decision_index_q <= root_index;
      decision_word_q <= root_word;
    end
  end

  assign decision_time = full_time(decision_word_q.next, time32);

  assign table_push = replace_q;
  assign table_push_index = decision_index_q;
  assign table_push_key = decision_time;
  assign table_push_profile = decision_word_q.profile;

  assign table_mark = remove_q && outstanding_q;
  assign table_mark_index = decision_index_q;

  assign write0 = remove_q;
  assign write0_index = decision_index_q;
  assign write0_word = '{next: decision_word_q.next, length: decision_time[31:18],
                         profile: decision_word_q.profile, in_heap: 1'b0};

  // ---------------------------------------------------------------------
  // Pipeline and insert queue registers

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage[s].valid <= 1'b0;
      end
    end else begin
      stage[1].valid <= stage1_next.valid;
      stage[2].valid <= stage2_next.valid;
      for (int s = 3; s <= STAGES; s++) begin
        stage[s].valid <= stage[s-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1].kind <= stage1_next.kind;
    stage[1].index <= stage1_next.index;
    stage[1].length <= stage1_next.length;
    stage[1].removed <= stage1_next.removed;
    stage[1].insert <= stage1_next.insert;
    stage[1].write <= stage1_next.write;
    stage[1].word <= stage1_next.word;
    stage[2].kind <= stage2_next.kind;
    stage[2].index <= stage2_next.index;
    stage[2].length <= stage2_next.length;
    stage[2].removed <= stage2_next.removed;
    stage[2].insert <= stage2_next.insert;
    stage[2].write <= stage2_next.write;
    stage[2].word <= stage2_next.word;
    for (int s = 3; s <= STAGES; s++) begin
      stage[s].kind <= stage[s-1].kind;
      stage[s].index <= stage[s-1].index;
      stage[s].length <= stage[s-1].length;
      stage[s].removed <= stage[s-1].removed;
      stage[s].insert <= stage[s-1].insert;
      stage[s].write <= stage[s-1].write;
      stage[s].word <= stage[s-1].word;
    end
  end

  logic insert_pop;

  assign insert_pop = do_insert && insert_count != '0;
  assign insert_push = result_insert && !insert_from_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= '0;
      insert_head <= '0;
      insert_tail <= '0;
      insert_count <= '0;
    end else begin
      if (insert_pop) begin
        insert_valid[insert_head] <= 1'b0;
        insert_head <= insert_head + 1'b1;
      end
      if (insert_push) begin
        insert_valid[insert_tail] <= 1'b1;
        insert_tail <= insert_tail + 1'b1;
      end
      insert_count <= insert_count + 3'(insert_push) - 3'(insert_pop);
    end
  end

  // Insert queue entries, one clock gate per entry. An entry also loads in
  // reset, which is harmless because its valid bit is cleared.
  for (genvar q = 0; q < INSERT_DEPTH; q++) begin : g_insert_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = rst | (insert_push && insert_tail == 2'(q));

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      insert_queue_index[q] <= stage[STAGES].index;
      insert_queue_key[q] <= result_base[17:0];
      insert_queue_word[q] <= result_word;
    end
  end

  // ---------------------------------------------------------------------
  // Configuration response, two cycles after the job's word or profile read

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_in_flight <= '0;
    end else begin
      cfg_in_flight <= {cfg_in_flight[1:0], cfg_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_flight[0]) begin
      cfg_rdata <= cfg_write ? 32'd0 : cfg_read_value;
    end else if (cfg_in_flight[1] && cfg_target == 2'(CFG_PROFILE_WORD) && !cfg_write) begin
      cfg_rdata <= {4'd0, profile_read_data};
    end
  end

  assign cfg_resp_valid = cfg_in_flight[2];
  assign cfg_resp_rdata = cfg_rdata;

  // ---------------------------------------------------------------------
  // Merge candidate, root lag and counters

  logic       outstanding_now;
  logic [5:0] table_count_next;
  logic [17:0] lag;

  assign outstanding_now = root_outstanding || (table_push && table_push_index == root_index);
  assign table_count_next = table_count + 6'(table_push);

  always_comb begin
    cand_valid = !bank_frame && init_done && root_valid && root_eligible && !outstanding_now
                 && table_count_next < 6'(GRANT_TABLE_DEPTH) && insert_count == '0
                 && !result_insert && !(stage[STAGES-1].valid && stage[STAGES-1].insert)
                 && !force_next && !root_blocked && !root_backlog_waiting
                 && (prefetch_busy || root_word.length != '0);
  end

  assign cand_key = root_key;
  assign lag = now - root_key;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_lags <= 1'b0;
      cnt_zero_length <= 1'b0;
      cnt_wrong_parity <= 1'b0;
      cnt_bad_id <= 1'b0;
      cnt_duplicate <= 1'b0;
      cnt_unmatched <= 1'b0;
      cnt_grants <= 1'b0;
    end else begin
      root_lags <= root_valid && lag[17:15] != 3'b000 && !lag[17];
      cnt_zero_length <= bl_drop && bl_zero_length;
      cnt_wrong_parity <= bl_drop && bl_wrong_parity;
      cnt_bad_id <= bl_drop && bl_bad_id;
      cnt_duplicate <= duplicate;
      cnt_unmatched <= fb_unmatched;
      cnt_grants <= do_replace;
    end
  end

endmodule
