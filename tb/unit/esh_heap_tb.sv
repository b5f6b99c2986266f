// Unit testbench of one heap bank against a behavioural priority queue
`timescale 1ns / 1ps

module esh_heap_tb
  import esh_pkg::*;
#(
  parameter int BANKS = 2
);

  localparam int LEVELS      = heap_levels(BANKS);
  localparam int FLOP_LEVELS = flop_levels(BANKS);
  localparam int INDEX_BITS  = index_bits(BANKS);
  localparam int CAPACITY    = 2 ** LEVELS - 1;
  localparam int TUNNELS     = 2 ** INDEX_BITS;
  localparam int SWEEP_CYCLES = 128;
  localparam longint WATCHDOG_CYCLES = 400_000;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  init_done;
  logic                  op_valid = 1'b0;
  heap_op_e              op_kind = OP_INSERT;
  logic [KEY_BITS-1:0]   op_key = '0;
  logic [INDEX_BITS-1:0] op_index = '0;
  logic                  root_valid;
  logic [KEY_BITS-1:0]   root_key;
  logic [INDEX_BITS-1:0] root_index;
  logic                  full;
  logic                  empty;

  always #1 clk = ~clk;

  esh_heap #(
    .LEVELS      (LEVELS),
    .FLOP_LEVELS (FLOP_LEVELS),
    .INDEX_BITS  (INDEX_BITS)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .init_done  (init_done),
    .op_valid   (op_valid),
    .op_kind    (op_kind),
    .op_key     (op_key),
    .op_index   (op_index),
    .root_valid (root_valid),
    .root_key   (root_key),
    .root_index (root_index),
    .full       (full),
    .empty      (empty)
  );

  // Reference queue
  bit                  in_queue [TUNNELS];
  logic [KEY_BITS-1:0] queue_key [TUNNELS];
  int                  free_index [$];
  int                  count;
  logic [KEY_BITS-1:0] floor_key;
  logic [KEY_BITS-1:0] minimum_key;
  int                  minimum_index;

  function automatic void model_clear();
    free_index.delete();
    for (int i = 0; i < TUNNELS; i++) begin
      in_queue[i] = 1'b0;
      free_index.push_back(i);
    end
    count = 0;
  endfunction

  function automatic void model_minimum();
    bit found = 1'b0;
    for (int i = 0; i < TUNNELS; i++) begin
      if (in_queue[i] && (!found || key_earlier(queue_key[i], minimum_key))) begin
        minimum_key = queue_key[i];
        minimum_index = i;
        found = 1'b1;
      end
    end
    if (found) begin
      floor_key = minimum_key;
    end
  endfunction

  // Cycle counters and statistics
  longint cycle = 0;
  int     operations [3];
  int     fills = 0;
  int     drains = 0;
  int     hit_write [LEVELS];
  int     hit_port [LEVELS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: no end after %0d cycles", cycle);
    end
  end

  // Forwarding events and the shared macro port rule
  for (genvar k = FLOP_LEVELS; k < LEVELS; k++) begin : g_watch
    always @(posedge clk) begin
      if (dut.stage_active[k-1]) begin
        if (dut.g_level[k].g_ram.u_level.write_hit) begin
          hit_write[k] <= hit_write[k] + 1;
        end
        if (dut.g_level[k].g_ram.u_level.port_hit) begin
          hit_port[k] <= hit_port[k] + 1;
        end
      end
    end
  end

  // The first SRAM level and the odd pairs of the next share one macro with two banks
  logic shared_reads;
  logic shared_writes;

  assign shared_reads  = (BANKS == 2) & dut.memory_read_enable[FLOP_LEVELS][0] & dut.memory_read_enable[FLOP_LEVELS+1][1];
  assign shared_writes = (BANKS == 2) & dut.memory_write_enable[FLOP_LEVELS][0] & dut.memory_write_enable[FLOP_LEVELS+1][1];

  always @(posedge clk) begin
    if (!rst && (shared_reads || shared_writes)) begin
      $fatal(1, "cycle %0d: two reads or two writes of the shared macro in one cycle", cycle);
    end
  end

  // The root is the earliest key, and of equal keys the lowest tunnel index
  task automatic check_root();
    if (empty !== (count == 0) || full !== (count == CAPACITY) || root_valid !== (count != 0)) begin
      $fatal(1, "cycle %0d: count %0d, root_valid %b empty %b full %b", cycle, count, root_valid, empty, full);
    end
    if (count != 0) begin
      if (root_key !== minimum_key || root_index !== INDEX_BITS'(minimum_index)) begin
        $fatal(1, "cycle %0d: root tunnel %h key %h, expected tunnel %h key %h", cycle, root_index, root_key,
               minimum_index, minimum_key);
      end
      if ($isunknown(root_index) || !in_queue[root_index] || queue_key[root_index] !== root_key) begin
        $fatal(1, "cycle %0d: root tunnel %h with key %h is not in the queue", cycle, root_index, root_key);
      end
    end
  endtask

  // Root outputs are checked against the model at every falling edge, before the next operation
  task automatic next_cycle();
    @(negedge clk);
    if (!rst && init_done) begin
      check_root();
    end
  endtask

  // Operations, driven on the falling edge
  int small_keys = 0;

  function automatic logic [KEY_BITS-1:0] new_key();
    int unsigned offset;
    if (small_keys != 0) begin
      offset = $urandom_range(3);
    end else begin
      case ($urandom_range(3))
        0: offset = $urandom_range(15);
        1: offset = $urandom_range(1023);
        default: offset = $urandom_range(2 ** 16 - 1);
      endcase
    end
    return floor_key + KEY_BITS'(offset);
  endfunction

  task automatic issue(heap_op_e kind);
    int position;
    int index;
    logic [KEY_BITS-1:0] key;
    key = new_key();
    case (kind)
      OP_INSERT: begin
        position = $urandom_range(free_index.size() - 1);
        index = free_index[position];
        free_index.delete(position);
        in_queue[index] = 1'b1;
        queue_key[index] = key;
        count++;
      end
      OP_REPLACE: begin
        index = root_index;
        queue_key[index] = key;
      end
      default: begin
        index = root_index;
        in_queue[index] = 1'b0;
        free_index.push_back(index);
        count--;
        key = 'x;
      end
    endcase
    model_minimum();
    operations[kind]++;
    op_valid <= 1'b1;
    op_kind  <= kind;
    op_key   <= key;
    op_index <= INDEX_BITS'(index);
    next_cycle();
    op_valid <= 1'b0;
    op_kind  <= heap_op_e'('x);
    op_key   <= 'x;
    op_index <= 'x;
  endtask

  // Gap to the next operation: mostly the full rate, sometimes one or more idle cycles
  task automatic wait_gap();
    int unsigned draw;
    draw = $urandom_range(99);
    next_cycle();
    if (draw >= 70) begin
      next_cycle();
    end
    if (draw >= 95) begin
      repeat ($urandom_range(4)) next_cycle();
    end
  endtask

  // One operation drawn by weight, limited to what the queue allows
  task automatic random_operation(int insert_weight, int replace_weight, int remove_weight);
    int unsigned draw;
    heap_op_e kind;
    draw = $urandom_range(insert_weight + replace_weight + remove_weight - 1);
    if (draw < insert_weight) begin
      kind = OP_INSERT;
    end else if (draw < insert_weight + replace_weight) begin
      kind = OP_REPLACE;
    end else begin
      kind = OP_REMOVE;
    end
    if (kind == OP_INSERT && count == CAPACITY) begin
      kind = OP_REPLACE;
    end
    if (kind != OP_INSERT && count == 0) begin
      kind = OP_INSERT;
    end
    issue(kind);
    wait_gap();
  endtask

  task automatic reset_and_sweep();
    int waited;
    rst <= 1'b1;
    repeat (8) @(negedge clk);
    rst <= 1'b0;
    model_clear();
    waited = 0;
    while (init_done !== 1'b1) begin
      if (root_valid !== 1'b0 || empty !== 1'b1) begin
        $fatal(1, "cycle %0d: heap not empty during the sweep", cycle);
      end
      @(negedge clk);
      waited++;
    end
    if (waited != SWEEP_CYCLES) begin
      $fatal(1, "init_done after %0d cycles, expected %0d", waited, SWEEP_CYCLES);
    end
  endtask

  task automatic fill_and_drain();
    while (count < CAPACITY) begin
      random_operation(80, 15, 5);
    end
    fills++;
    repeat (3000) begin
      random_operation(10, 60, 30);
    end
    while (count > 0) begin
      random_operation(0, 15, 85);
    end
    drains++;
  endtask

  initial begin
    floor_key = KEY_BITS'(2 ** KEY_BITS - 2 ** 15);
    for (int k = 0; k < LEVELS; k++) begin
      hit_write[k] = 0;
      hit_port[k] = 0;
    end
    operations = '{0, 0, 0};
    @(negedge clk);
    reset_and_sweep();

    // Small queue, every operation in the first cycle after the sweep
    repeat (2000) begin
      if (count < 12) begin
        random_operation(50, 30, 20);
      end else begin
        random_operation(10, 40, 50);
      end
    end

    fill_and_drain();

    // Equal and near keys at mid occupancy
    small_keys = 1;
    repeat (3000) begin
      random_operation(count < 600 ? 70 : 30, 40, 30);
    end
    small_keys = 0;

    // Reset in mid traffic, then the queue must be empty whatever the SRAMs hold
    repeat (3000) begin
      random_operation(count < 1000 ? 60 : 30, 40, 30);
    end
    reset_and_sweep();

    fill_and_drain();
    fill_and_drain();

    for (int k = FLOP_LEVELS; k < LEVELS; k++) begin
      $display("level %0d forwarded: registered write %0d, write on the port %0d", k, hit_write[k], hit_port[k]);
      if (hit_write[k] == 0 || hit_port[k] == 0) begin
        $fatal(1, "level %0d: a forwarding case was never exercised", k);
      end
    end
    $display("operations: insert %0d, replace %0d, remove %0d; fills %0d, drains %0d; cycles %0d",
             operations[OP_INSERT], operations[OP_REPLACE], operations[OP_REMOVE], fills, drains, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
