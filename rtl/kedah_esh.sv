module kedah_esh #(
  parameter int BANKS = 2
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        tick,

  // Backlog events
  input  logic        bl0_valid,
  input  logic [27:0] bl0_data,
  output logic        bl0_ready,
  input  logic        bl1_valid,
  input  logic [27:0] bl1_data,
  output logic        bl1_ready,

  // Length feedback
  input  logic        fb0_valid,
  input  logic [27:0] fb0_data,
  output logic        fb0_ready,
  input  logic        fb1_valid,
  input  logic [27:0] fb1_data,
  output logic        fb1_ready,

  // Grants
  output logic        gnt_valid,
  output logic [11:0] gnt_id,
  input  logic        gnt_ready,

  // Configuration ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int LEVELS      = esh_pkg::heap_levels(BANKS);
  localparam int FLOP_LEVELS = esh_pkg::flop_levels(BANKS);
  localparam int INDEX_BITS  = esh_pkg::index_bits(BANKS);

  // Resets
  logic rst;
  logic ring_rst;

  esh_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  esh_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // Timer
  logic [esh_pkg::TIME_BITS-1:0] time32;
  logic                          timer_held;
  logic [31:0]                   dropped_ticks;
  logic [BANKS-1:0]              root_lags;

  esh_timer #(.BANKS(BANKS)) u_timer (
    .clk           (clk),
    .rst           (rst),
    .tick          (tick),
    .root_lags     (root_lags),
    .time32        (time32),
    .held          (timer_held),
    .dropped_ticks (dropped_ticks)
  );

  // Configuration ring
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_wdata;
  logic [31:0] ring_req_drops;
  logic        ring_ack;
  logic        ring_req_seen;
  logic        ring_ack_error;
  logic [31:0] ring_ack_rdata;

  esh_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_req         (ring_req),
    .ring_req_write   (ring_req_write),
    .ring_req_address (ring_req_address),
    .ring_req_wdata   (ring_req_wdata),
    .ring_req_drops   (ring_req_drops),
    .ring_ack         (ring_ack),
    .ring_req_seen        (ring_req_seen),
    .ring_ack_error   (ring_ack_error),
    .ring_ack_rdata   (ring_ack_rdata)
  );

  logic [BANKS-1:0]             bank_init_done;
  logic                         init_done;
  logic [BANKS-1:0][5:0]        bank_events;
  logic [BANKS-1:0]             cfg_req_valid;
  logic                         cfg_req_write;
  logic [1:0]                   cfg_req_target;
  logic [INDEX_BITS-1:0]        cfg_req_index;
  logic [31:0]                  cfg_req_wdata;
  logic [BANKS-1:0]             cfg_req_ready;
  logic [BANKS-1:0]             cfg_resp_valid;
  logic [BANKS-1:0][31:0]       cfg_resp_rdata;

  assign init_done = &bank_init_done;

  esh_config #(
    .BANKS      (BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) u_config (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ring_req         (ring_req),
    .ring_req_write   (ring_req_write),
    .ring_req_address (ring_req_address),
    .ring_req_wdata   (ring_req_wdata),
    .ring_req_drops   (ring_req_drops),
    .ring_ack         (ring_ack),
    .ring_req_seen        (ring_req_seen),
    .ring_ack_error   (ring_ack_error),
    .ring_ack_rdata   (ring_ack_rdata),
    .init_done        (init_done),
    .timer_held       (timer_held),
    .time32           (time32),
    .dropped_ticks    (dropped_ticks),
    .bank_events      (bank_events),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_index    (cfg_req_index),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_resp_valid   (cfg_resp_valid),
    .cfg_resp_rdata   (cfg_resp_rdata)
  );

  // Event ports stay closed until every bank has finished its sweep. The valid is
  // gated too, so a bank never counts an event that the port did not take.
  logic port_enable;

  assign port_enable = init_done && !rst;

  logic [BANKS-1:0]                              bl_valid;
  logic [BANKS-1:0][esh_pkg::EVENT_BITS-1:0]     bl_data;
  logic [BANKS-1:0]                              bl_ready;
  logic [BANKS-1:0]                              fb_valid;
  logic [BANKS-1:0][esh_pkg::EVENT_BITS-1:0]     fb_data;
  logic [BANKS-1:0]                              fb_ready;

  assign bl_valid[0] = bl0_valid && port_enable;
  assign bl_data[0]  = bl0_data;
  assign fb_valid[0] = fb0_valid && port_enable;
  assign fb_data[0]  = fb0_data;
  assign bl0_ready   = bl_ready[0] && port_enable;
  assign fb0_ready   = fb_ready[0] && port_enable;

  if (BANKS == 2) begin : g_ports_pair
    assign bl_valid[1] = bl1_valid && port_enable;
    assign bl_data[1]  = bl1_data;
    assign fb_valid[1] = fb1_valid && port_enable;
    assign fb_data[1]  = fb1_data;
    assign bl1_ready   = bl_ready[1] && port_enable;
    assign fb1_ready   = fb_ready[1] && port_enable;
  end else begin : g_ports_single
    assign bl1_ready = 1'b0;
    assign fb1_ready = 1'b0;
  end

  // Heap banks
  logic [BANKS-1:0]                            frame;
  logic [BANKS-1:0]                            cand_valid;
  logic [BANKS-1:0][esh_pkg::KEY_BITS-1:0]     cand_key;
  logic [BANKS-1:0]                            grant_allow;
  logic [BANKS-1:0]                            grant_push;
  logic [BANKS-1:0][esh_pkg::ID_BITS-1:0]      grant_id;

  esh_bank #(
    .BANK        (0),
    .LEVELS      (LEVELS),
    .FLOP_LEVELS (FLOP_LEVELS),
    .INDEX_BITS  (INDEX_BITS)
  ) u_bank0 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .time32           (time32),
    .frame            (frame[0]),
    .bl_valid         (bl_valid[0]),
    .bl_data          (bl_data[0]),
    .bl_ready         (bl_ready[0]),
    .fb_valid         (fb_valid[0]),
    .fb_data          (fb_data[0]),
    .fb_ready         (fb_ready[0]),
    .cand_valid       (cand_valid[0]),
    .cand_key         (cand_key[0]),
    .grant_allow      (grant_allow[0]),
    .grant_push       (grant_push[0]),
    .grant_id         (grant_id[0]),
    .root_lags        (root_lags[0]),
    .init_done        (bank_init_done[0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_index    (cfg_req_index),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_ready    (cfg_req_ready[0]),
    .cfg_resp_valid   (cfg_resp_valid[0]),
    .cfg_resp_rdata   (cfg_resp_rdata[0]),
    .cnt_zero_length  (bank_events[0][0]),
    .cnt_wrong_parity (bank_events[0][1]),
    .cnt_bad_id       (bank_events[0][2]),
    .cnt_duplicate    (bank_events[0][3]),
    .cnt_unmatched    (bank_events[0][4]),
    .cnt_grants       (bank_events[0][5])
  );

  if (BANKS == 2) begin : g_bank1
    esh_bank #(
      .BANK        (1),
      .LEVELS      (LEVELS),
      .FLOP_LEVELS (FLOP_LEVELS),
      .INDEX_BITS  (INDEX_BITS)
    ) u_bank1 (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .time32           (time32),
      .frame            (frame[1]),
      .bl_valid         (bl_valid[1]),
      .bl_data          (bl_data[1]),
      .bl_ready         (bl_ready[1]),
      .fb_valid         (fb_valid[1]),
      .fb_data          (fb_data[1]),
      .fb_ready         (fb_ready[1]),
      .cand_valid       (cand_valid[1]),
      .cand_key         (cand_key[1]),
      .grant_allow      (grant_allow[1]),
      .grant_push       (grant_push[1]),
      .grant_id         (grant_id[1]),
      .root_lags        (root_lags[1]),
      .init_done        (bank_init_done[1]),
      .cfg_req_valid    (cfg_req_valid[1]),
      .cfg_req_write    (cfg_req_write),
      .cfg_req_target   (cfg_req_target),
      .cfg_req_index    (cfg_req_index),
      .cfg_req_wdata    (cfg_req_wdata),
      .cfg_req_ready    (cfg_req_ready[1]),
      .cfg_resp_valid   (cfg_resp_valid[1]),
      .cfg_resp_rdata   (cfg_resp_rdata[1]),
      .cnt_zero_length  (bank_events[1][0]),
      .cnt_wrong_parity (bank_events[1][1]),
      .cnt_bad_id       (bank_events[1][2]),
      .cnt_duplicate    (bank_events[1][3]),
      .cnt_unmatched    (bank_events[1][4]),
      .cnt_grants       (bank_events[1][5])
    );
  end

  // Root merge and grant port
  esh_root_merge #(.BANKS(BANKS)) u_root_merge (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable      (port_enable),
    .frame       (frame),
    .cand_valid  (cand_valid),
    .cand_key    (cand_key),
    .grant_allow (grant_allow),
    .grant_push  (grant_push),
    .grant_id    (grant_id),
    .gnt_valid   (gnt_valid),
    .gnt_id      (gnt_id),
    .gnt_ready   (gnt_ready)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
