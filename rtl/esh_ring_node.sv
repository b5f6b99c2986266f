// Configuration ring node on ring_clk.
// Every byte passes three registers, and the kind of a packet is decided when its
// opcode sits behind its hop byte: a request with hop 0 is taken off the ring, any
// other request goes on with its hop decremented, and everything else goes on as it
// came. A taken request crosses to the core by a four-phase req/ack handshake with
// held data, and its response packet is sent in the next gap of the forwarded stream.
// The core echoes the request level it has seen, and the node changes the level
// only after the core has seen the last change, also across a ring reset, so the
// core never takes held data that may change or answers a request it never saw.
module esh_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Handshake to the core, data held while ring_req is high
  output logic        ring_req,
  output logic        ring_req_write,
  output logic [15:0] ring_req_address,
  output logic [31:0] ring_req_wdata,
  output logic [31:0] ring_req_drops,
  input  logic        ring_ack,
  input  logic        ring_req_seen,
  input  logic        ring_ack_error,
  input  logic [31:0] ring_ack_rdata
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;
  localparam logic [7:0] OPCODE_WRITE_DONE = 8'h81;
  localparam logic [7:0] OPCODE_READ_DATA  = 8'h82;
  localparam logic [7:0] OPCODE_ERROR      = 8'h83;

  typedef enum logic [1:0] {
    KIND_PASS    = 2'd0,
    KIND_FORWARD = 2'd1,
    KIND_TAKE    = 2'd2,
    KIND_DROP    = 2'd3
  } packet_kind_e;

  // Input, middle and hold registers. They run in reset too, and the decision at the
  // hold register comes three edges after a byte arrives, so a packet that starts as
  // the reset pin rises is decided on after the synchronized reset has ended. A byte
  // is taken when it starts a packet after an idle cycle or follows a taken byte.
  logic       in_valid;
  logic [7:0] in_data;
  logic [2:0] in_position;
  logic       line_valid;
  logic       middle_valid;
  logic [7:0] middle_data;
  logic [2:0] middle_position;
  logic       hold_valid;
  logic [7:0] hold_data;
  logic [2:0] hold_position;

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    line_valid <= ring_in_valid;
    in_valid <= ring_in_valid && (in_valid || !line_valid);
    in_position <= (ring_in_valid && in_valid) ? in_position + 3'd1 : 3'd0;
    middle_data <= in_data;
    middle_position <= in_position;
    middle_valid <= in_valid;
    hold_data <= middle_data;
    hold_position <= middle_position;
    hold_valid <= middle_valid;
  end

  // Packet kind, decided on the hop byte with the opcode one register behind
  logic         serving;
  logic         emitting;
  logic         is_request;
  logic         at_first_byte;
  packet_kind_e first_kind;
  packet_kind_e packet_kind;
  packet_kind_e kind;

  assign is_request = middle_valid
                   && middle_position == 3'd1
                   && (middle_data == OPCODE_WRITE || middle_data == OPCODE_READ);
  assign at_first_byte = hold_valid && hold_position == 3'd0;

  always_comb begin
    if (emitting) begin
      first_kind = KIND_DROP;
    end else if (is_request && hold_data == 8'd0) begin
      first_kind = serving ? KIND_DROP : KIND_TAKE;
    end else if (is_request) begin
      first_kind = KIND_FORWARD;
    end else begin
      first_kind = KIND_PASS;
    end
  end

  // A packet that began in reset is ignored in full
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      packet_kind <= KIND_DROP;
    end else if (at_first_byte) begin
      packet_kind <= first_kind;
    end
  end

  assign kind = at_first_byte ? first_kind : packet_kind;

  // Busy drops
  logic [31:0] drops;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drops <= '0;
    end else if (at_first_byte && first_kind == KIND_DROP) begin
      drops <= drops + 32'd1;
    end
  end

  // Taken request fields, kept apart from the held fields, which the core
  // may still be reading after a ring reset
  logic        taking;
  logic        taken;
  logic        take_write;
  logic [15:0] take_address;
  logic [31:0] take_wdata;

  assign taking = hold_valid && kind == KIND_TAKE;
  assign taken = taking && hold_position == 3'd7;

  always_ff @(posedge ring_clk) begin
    if (taking) begin
      case (hold_position)
        3'd1: take_write <= (hold_data == OPCODE_WRITE);
        3'd2: take_address[15:8] <= hold_data;
        3'd3: take_address[7:0] <= hold_data;
        3'd4: take_wdata[31:24] <= hold_data;
        3'd5: take_wdata[23:16] <= hold_data;
        3'd6: take_wdata[15:8] <= hold_data;
        3'd7: take_wdata[7:0] <= hold_data;
        default: ;
      endcase
    end
  end

  // Handshake
  logic ack_synced;
  logic seen_synced;

  esh_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .async_in (ring_ack),
    .sync_out (ack_synced)
  );

  esh_sync #(.WIDTH(1)) u_seen_sync (
    .clk      (ring_clk),
    .async_in (ring_req_seen),
    .sync_out (seen_synced)
  );

  // A new request is raised once the core has seen the last request
  // withdrawn and has dropped its ack. A ring reset can't drop a request that
  // the core may not have seen yet, since with its clock stopped or slow the
  // core could take it later with other data held, or answer the next request
  // with its result. Such a request is cut short: it is withdrawn once the
  // core has seen it or answered it, and its answer is not sent.
  logic        request_pending;
  logic        request_raise;
  logic        request_release;
  logic        cut_short;
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;

  assign request_raise = request_pending && !ring_req && !seen_synced && !ack_synced;
  assign request_release = seen_synced || ack_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || cut_short) begin
      ring_req <= ring_req && !request_release;
      cut_short <= ring_req && !request_release;
    end else if (request_raise) begin
      ring_req <= 1'b1;
    end else if (ring_req && ack_synced) begin
      ring_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_pending <= 1'b0;
    end else if (taken) begin
      request_pending <= 1'b1;
    end else if (request_raise) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_raise) begin
      ring_req_write <= take_write;
      ring_req_address <= take_address;
      ring_req_wdata <= take_wdata;
      ring_req_drops <= drops;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_req && ack_synced && !cut_short) begin
      response_error <= ring_ack_error;
      response_data <= ring_ack_rdata;
    end
  end

  // Response packet
  logic       out_valid;
  logic       emit_start;
  logic [3:0] emit_index;
  logic [7:0] emit_byte;

  assign serving = request_pending || (ring_req && !cut_short) || response_ready;
  assign emit_start = response_ready && !emitting && !in_valid && !middle_valid && !hold_valid && !out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_ready <= 1'b0;
      emitting <= 1'b0;
      emit_index <= '0;
    end else begin
      if (ring_req && ack_synced && !cut_short) begin
        response_ready <= 1'b1;
      end
      if (emit_start) begin
        emitting <= 1'b1;
        emit_index <= '0;
      end else if (emitting) begin
        emit_index <= emit_index + 4'd1;
        // The last step sends nothing and keeps the gap before a forwarded packet
        if (emit_index == 4'd8) begin
          emitting <= 1'b0;
          response_ready <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    case (emit_index)
      4'd0: emit_byte = 8'd0;
      4'd1: emit_byte = response_error ? OPCODE_ERROR : (ring_req_write ? OPCODE_WRITE_DONE : OPCODE_READ_DATA);
      4'd2: emit_byte = ring_req_address[15:8];
      4'd3: emit_byte = ring_req_address[7:0];
      4'd4: emit_byte = response_data[31:24];
      4'd5: emit_byte = response_data[23:16];
      4'd6: emit_byte = response_data[15:8];
      default: emit_byte = response_data[7:0];
    endcase
  end

  // Output register
  logic forwarding;

  assign forwarding = hold_valid && (kind == KIND_PASS || kind == KIND_FORWARD);

  always_ff @(posedge ring_clk) begin
    if (emitting) begin
      ring_out_data <= emit_byte;
    end else if (at_first_byte && kind == KIND_FORWARD) begin
      ring_out_data <= hold_data - 8'd1;
    end else begin
      ring_out_data <= hold_data;
    end
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emitting ? (emit_index != 4'd8) : forwarding;
    end
  end

  // The valid flop clears one cycle into reset, so the reset term closes the port from the first cycle
  assign ring_out_valid = out_valid && !ring_rst;

endmodule
