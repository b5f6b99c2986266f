// Heap SRAM group of 128 or more words, built from 128x64 macros split by the top address bits
module esh_heap_ram_group #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     sweep,
  input  logic [6:0]               sweep_address,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0]              write_data
);

  localparam int MACROS = WORDS / 128;

  logic [MACROS-1:0][63:0] macro_data;
  logic [MACROS-1:0]       macro_read;
  logic [MACROS-1:0]       macro_write;

  if (MACROS == 1) begin : g_one
    assign macro_read  = read_enable;
    assign macro_write = write_enable;
    assign read_data   = macro_data[0];
  end else begin : g_split
    localparam int SELECT_BITS = $clog2(MACROS);
    logic [SELECT_BITS-1:0] read_select_q;

    for (genvar m = 0; m < MACROS; m++) begin : g_decode
      assign macro_read[m]  = read_enable & (read_address[$clog2(WORDS)-1:7] == SELECT_BITS'(m));
      assign macro_write[m] = write_enable & (write_address[$clog2(WORDS)-1:7] == SELECT_BITS'(m));
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_select_q <= read_address[$clog2(WORDS)-1:7];
      end
    end

    assign read_data = macro_data[read_select_q];
  end

  // Macros, cleared by the sweep after reset
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    esh_ram_2p_128x64 u_ram (
      .clk           (clk),
      .read_enable   (macro_read[m]),
      .read_address  (read_address[6:0]),
      .read_data     (macro_data[m]),
      .write_enable  (sweep | macro_write[m]),
      .write_address (sweep ? sweep_address : write_address[6:0]),
      .write_data    (sweep ? 64'd0 : write_data),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
