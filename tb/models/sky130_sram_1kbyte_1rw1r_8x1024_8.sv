// ----------------------------------------------------------------
// sky130_sram_1kbyte_1rw1r_8x1024_8.sv  Simulation model, 1024 words of 8 bits
// ----------------------------------------------------------------

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic        wmask0,
  input  logic [9:0]  addr0,
  input  logic [7:0]  din0,
  output logic [7:0]  dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [9:0]  addr1,
  output logic [7:0]  dout1
);

  localparam int WORDS = 1024;
  localparam int BITS  = 8;
  localparam int MASKS = 1;
  localparam int LANE  = BITS / MASKS;

  logic [BITS-1:0]  mem [WORDS];

  // Port 0 inputs
  logic             select0;
  logic             write0;
  logic [MASKS-1:0] mask0;
  logic [9:0]       address0;
  logic [BITS-1:0]  data0;

  always_ff @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  // Port 1 inputs
  logic             select1;
  logic [9:0]       address1;

  always_ff @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  // Selected edges for the testbench
  // An unknown select counts, because the macro may act on it.
  always @(posedge clk0) begin
    if (csb0 !== 1'b1) macro_access_pkg::selects[macro_access_pkg::BEND][0]++;
  end

  always @(posedge clk1) begin
    if (csb1 !== 1'b1) macro_access_pkg::selects[macro_access_pkg::BEND][1]++;
  end

  // Word after a masked write of port 0
  logic [BITS-1:0]  merged;

  always_comb begin
    merged = mem[address0];
    for (int lane = 0; lane < MASKS; lane++) begin
      if (mask0[lane]) begin
        merged[lane*LANE +: LANE] = data0[lane*LANE +: LANE];
      end
    end
  end

  // Port 0 write or read
  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      mem[address0] <= merged;
    end
    if (select0 && !write0) begin
      dout0 <= mem[address0];
    end
  end

  // Port 1 read
  // A read of the word that port 0 writes in the same cycle returns the
  // inverted word, because the macro gives undefined data there and a
  // design must never use it.
  always_ff @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        dout1 <= ~merged;
      end else begin
        dout1 <= mem[address1];
      end
    end
  end

endmodule
