// Configuration agent on clk.
// It answers the ring node's handshake: once the init sweep is over it latches the
// held request when the synchronized req is high, serves a block register itself or
// passes a profile or tunnel access to its bank, and raises ack with the result held.
// A req that falls during the access cancels the ack, and after a core reset a req
// still high is served again. The agent echoes the req level it has seen, and is
// taken to see req high while in reset, so that the node can withdraw a request.
module esh_config #(
  parameter int BANKS      = 2,
  parameter int INDEX_BITS = 11
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // Handshake from the ring node, held while ring_req is high
  input  logic                          ring_req,
  input  logic                          ring_req_write,
  input  logic [15:0]                   ring_req_address,
  input  logic [31:0]                   ring_req_wdata,
  input  logic [31:0]                   ring_req_drops,
  output logic                          ring_ack,
  output logic                          ring_req_seen,
  output logic                          ring_ack_error,
  output logic [31:0]                   ring_ack_rdata,

  // Block status
  input  logic                          init_done,
  input  logic                          timer_held,
  input  logic [esh_pkg::TIME_BITS-1:0] time32,
  input  logic [31:0]                   dropped_ticks,
  input  logic [BANKS-1:0][5:0]         bank_events,

  // Bank access
  output logic [BANKS-1:0]              cfg_req_valid,
  output logic                          cfg_req_write,
  output logic [1:0]                    cfg_req_target,
  output logic [INDEX_BITS-1:0]         cfg_req_index,
  output logic [31:0]                   cfg_req_wdata,
  input  logic [BANKS-1:0]              cfg_req_ready,
  input  logic [BANKS-1:0]              cfg_resp_valid,
  input  logic [BANKS-1:0][31:0]        cfg_resp_rdata
);

  // Software reads the register map from the ID, and bank 1's registers
  // answer with an error at one bank, so the ID names the bank count.
  localparam logic [15:0] BLOCK_NAME = 16'h4B45;
  localparam logic [7:0]  CONFIGURATION = (BANKS == 1) ? 8'h01 : 8'h00;
  localparam int COUNTERS = 6;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  typedef enum logic [2:0] {
    STATE_IDLE          = 3'd0,
    STATE_EXECUTE       = 3'd1,
    STATE_BANK_REQUEST  = 3'd2,
    STATE_BANK_RESPONSE = 3'd3,
    STATE_DONE          = 3'd4,
    STATE_ACK           = 3'd5
  } state_e;

  // Request synchronizer
  logic req_synced;

  esh_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (ring_req),
    .sync_out (req_synced)
  );

  state_e state;
  logic   aborted;

  // Latched request
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_drops;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && req_synced && init_done) begin
      request_write <= ring_req_write;
      request_address <= ring_req_address;
      request_wdata <= ring_req_wdata;
      request_drops <= ring_req_drops;
    end
  end

  // Address decode
  logic                    hit_id;
  logic                    hit_status;
  logic                    hit_time;
  logic                    hit_dropped_ticks;
  logic                    hit_ring_drops;
  logic                    hit_counter;
  logic                    hit_profile;
  logic                    hit_tunnel;
  logic                    tunnel_id_legal;
  logic                    bank_access;
  logic                    writable;
  logic                    decode_error;
  logic [BANK_BITS-1:0]    counter_bank;
  logic [2:0]              counter_number;
  logic [BANK_BITS-1:0]    access_bank;
  logic [1:0]              access_target;
  logic [INDEX_BITS-1:0]   access_index;

  assign hit_id            = request_address == 16'h0000;
  assign hit_status        = request_address == 16'h0001;
  assign hit_time          = request_address == 16'h0002;
  assign hit_dropped_ticks = request_address == 16'h0003;
  assign hit_ring_drops    = request_address == 16'h0004;
  assign counter_number    = request_address[2:0];
  assign tunnel_id_legal   = request_address[11:0] < 12'(esh_pkg::TUNNELS);
  assign hit_tunnel        = request_address[15:14] == 2'b00
                          && request_address[13:12] != 2'b00
                          && tunnel_id_legal;

  if (BANKS == 2) begin : g_decode_pair
    assign counter_bank = request_address[3];
    assign hit_counter  = request_address[15:4] == 12'h001 && counter_number < 3'(COUNTERS);
    assign hit_profile  = request_address[15:7] == 9'h002;
    assign access_bank  = hit_profile ? request_address[6] : request_address[0];
    assign access_index = hit_profile ? INDEX_BITS'(request_address[5:0]) : request_address[11:1];
  end else begin : g_decode_single
    assign counter_bank = 1'b0;
    assign hit_counter  = request_address[15:3] == 13'h0002 && counter_number < 3'(COUNTERS);
    assign hit_profile  = request_address[15:6] == 10'h004;
    assign access_bank  = 1'b0;
    assign access_index = hit_profile ? INDEX_BITS'(request_address[5:0]) : request_address[11:0];
  end

  assign access_target = hit_profile ? 2'd0 : request_address[13:12];
  assign bank_access   = hit_profile || hit_tunnel;
  assign writable      = hit_counter || hit_profile || (hit_tunnel && request_address[13:12] == 2'd1);
  assign decode_error  = !(hit_id || hit_status || hit_time || hit_dropped_ticks || hit_ring_drops
                           || hit_counter || bank_access)
                      || (request_write && !writable);

  // Event counters, a write clears one and an event in the same cycle counts as its first
  logic [BANKS-1:0][5:0]                events_q;
  logic [BANKS-1:0][COUNTERS-1:0][31:0] counters;
  logic                                 clear_counter;

  assign clear_counter = state == STATE_EXECUTE && request_write && hit_counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= bank_events;
    end
  end

  // One clock gate per counter, open in reset, on a clear and on an event
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_counters
    for (genvar number = 0; number < COUNTERS; number++) begin : g_counter
      logic clear;
      logic counter_enable;
      logic counter_clk;

      assign clear = clear_counter && counter_bank == bank && counter_number == number;
      assign counter_enable = rst | clear | events_q[bank][number];

      esh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (counter_enable),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          counters[bank][number] <= '0;
        end else if (clear) begin
          counters[bank][number] <= {31'd0, events_q[bank][number]};
        end else begin
          counters[bank][number] <= counters[bank][number] + {31'd0, events_q[bank][number]};
        end
      end
    end
  end

  // Metal revision
  logic [7:0] revision;

  esh_revision #(.REVISION(8'h01)) u_revision (
    .revision (revision)
  );

  // Register read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (hit_id) begin
      register_rdata = {BLOCK_NAME, CONFIGURATION, revision};
    end
    if (hit_status) begin
      register_rdata = {30'd0, timer_held, init_done};
    end
    if (hit_time) begin
      register_rdata = time32;
    end
    if (hit_dropped_ticks) begin
      register_rdata = dropped_ticks;
    end
    if (hit_ring_drops) begin
      register_rdata = request_drops;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        if (hit_counter && counter_bank == bank && counter_number == number) begin
          register_rdata = counters[bank][number];
        end
      end
    end
  end

  // Bank request
  logic [BANK_BITS-1:0] bank_select;
  logic                 bank_accepted;

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      bank_select <= access_bank;
      cfg_req_write <= request_write;
      cfg_req_target <= access_target;
      cfg_req_index <= access_index;
      cfg_req_wdata <= request_wdata;
    end
  end

  always_comb begin
    cfg_req_valid = '0;
    if (state == STATE_BANK_REQUEST) begin
      cfg_req_valid[bank_select] = 1'b1;
    end
  end

  assign bank_accepted = cfg_req_valid[bank_select] && cfg_req_ready[bank_select];

  // Access sequence
  always_ff @(posedge clk) begin
    ring_req_seen <= rst || req_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      aborted <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      if (state != STATE_IDLE && state != STATE_ACK && !req_synced) begin
        aborted <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          aborted <= 1'b0;
          if (req_synced && init_done) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (!decode_error && bank_access) begin
            state <= STATE_BANK_REQUEST;
          end else begin
            state <= STATE_DONE;
          end
        end
        STATE_BANK_REQUEST: begin
          if (bank_accepted) begin
            state <= STATE_BANK_RESPONSE;
          end
        end
        STATE_BANK_RESPONSE: begin
          if (cfg_resp_valid[bank_select]) begin
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          if (aborted || !req_synced) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_ACK;
            ring_ack <= 1'b1;
          end
        end
        STATE_ACK: begin
          if (!req_synced) begin
            state <= STATE_IDLE;
            ring_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response, held while ack is high. Writes and errors return the request's data.
  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      ring_ack_error <= decode_error;
      if (decode_error || request_write) begin
        ring_ack_rdata <= request_wdata;
      end else begin
        ring_ack_rdata <= register_rdata;
      end
    end
    if (state == STATE_BANK_RESPONSE && cfg_resp_valid[bank_select] && !cfg_req_write) begin
      ring_ack_rdata <= cfg_resp_rdata[bank_select];
    end
  end

endmodule
