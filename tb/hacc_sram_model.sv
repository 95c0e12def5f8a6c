// Simulation model of the kit's single-port SRAMs with injected faults and an access check.
`timescale 1ns/1ps

// The kit core runs unchanged unless the bench's fault_macro names this macro. Then fault_kind picks the
// fault, which acts on the core's address, its bit mask or A_DOUT.
module hacc_sram_model #(
  parameter int ADDR_BITS = 9
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [63:0]          A_DIN,
  input  wire                 A_DLY,
  output wire [63:0]          A_DOUT,
  input  wire [63:0]          A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [63:0]          A_BIST_DIN,
  input  wire [63:0]          A_BIST_BM
);

  wire [63:0]          core_dout;
  wire [ADDR_BITS-1:0] core_addr;
  wire [ADDR_BITS-1:0] core_bist_addr;
  wire [63:0]          core_bm;
  wire [63:0]          core_bist_bm;
  string               name;
  int                  number;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (core_addr),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (core_bm),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (core_bist_addr),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (core_bist_bm)
  );

  // FAULT SELECT
  // Worked out only when fault_macro changes. Continuous assignments on the package variables, or a wait on each
  // of them, cost every run a further 5 to 10 percent of the simulator's instructions.
  logic                 alias_on      = 1'b0;
  logic [ADDR_BITS-1:0] alias_address = '0;
  logic [ADDR_BITS-1:0] alias_row     = '0;
  logic [ADDR_BITS-1:0] address_kept  = '1;
  logic [ADDR_BITS-1:0] address_set   = '0;
  logic [63:0]          lost          = '0;
  logic                 cell_on       = 1'b0;
  logic [ADDR_BITS-1:0] cell_address  = '0;
  logic [63:0]          read_mask     = '0;
  logic [63:0]          cell_mask     = '0;
  logic                 stuck_level   = 1'b0;

  always @(number, hacc_tb_pkg::fault_macro) begin
    bit          chosen;
    logic [63:0] data_bit;
    chosen        = number >= 0 && hacc_tb_pkg::fault_macro == number;
    data_bit      = 64'd1 << hacc_tb_pkg::fault_bit;
    alias_on      = chosen && hacc_tb_pkg::fault_kind == hacc_tb_pkg::FAULT_ALIAS;
    alias_address = ADDR_BITS'(hacc_tb_pkg::fault_address);
    alias_row     = ADDR_BITS'(hacc_tb_pkg::fault_row);
    address_kept  = '1;
    address_set   = '0;
    if (chosen && hacc_tb_pkg::fault_kind == hacc_tb_pkg::FAULT_ADDRESS) begin
      address_kept[hacc_tb_pkg::fault_bit] = 1'b0;
      address_set[hacc_tb_pkg::fault_bit]  = hacc_tb_pkg::fault_value;
    end
    lost          = (chosen && hacc_tb_pkg::fault_kind == hacc_tb_pkg::FAULT_WRITE) ? data_bit : 64'd0;
    cell_on       = chosen && hacc_tb_pkg::fault_kind == hacc_tb_pkg::FAULT_CELL;
    cell_address  = ADDR_BITS'(hacc_tb_pkg::fault_address);
    read_mask     = (chosen && hacc_tb_pkg::fault_kind == hacc_tb_pkg::FAULT_READ) ? data_bit : 64'd0;
    cell_mask     = cell_on ? data_bit : 64'd0;
    stuck_level   = hacc_tb_pkg::fault_value;
  end

  // ADDRESS FAULTS
  // Both ports go through the same decoder, so the fault acts on each address before the core's port select.
  assign core_addr      = (alias_on && A_ADDR == alias_address) ? alias_row : (A_ADDR & address_kept) | address_set;
  assign core_bist_addr = (alias_on && A_BIST_ADDR == alias_address) ? alias_row : (A_BIST_ADDR & address_kept) | address_set;

  // LOST WRITE
  assign core_bm      = A_BM & ~lost;
  assign core_bist_bm = A_BIST_BM & ~lost;

  // STUCK CELL
  // A cell is seen only through reads, so bit fault_bit of A_DOUT is overridden after each read of its address,
  // write-through included. The port is taken at the clock edge, as the enables are low next to an A_BIST_EN change.
  logic cell_read = 1'b0;

  always @(posedge A_CLK or posedge A_BIST_CLK)
    if (cell_on && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_REN === 1'b1)
      cell_read <= A_BIST_ADDR == cell_address;
    else if (cell_on && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_REN === 1'b1)
      cell_read <= A_ADDR == cell_address;

  // READ OUTPUT
  wire [63:0] stuck = read_mask | (cell_read ? cell_mask : 64'd0);

  assign A_DOUT = (core_dout & ~stuck) | (stuck_level ? stuck : 64'd0);

  // MACRO NUMBER
  // Numbered as BIST_FAIL: 4p + m for bank macro m of partition p, 16 the motion store, 17 to 19 the
  // frame store. The names hold in the RTL and in the netlists, where a flattened instance keeps its path.
  function automatic bit has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string bank_name(int bank);
    case (bank)
      0:       return "u_a_lo";
      1:       return "u_b_lo";
      2:       return "u_a_hi";
      default: return "u_b_hi";
    endcase
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    name = path;
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == ".u_model")
        name = path.substr(0, i - 1);
    number = -1;
    if (has(path, "u_motion_store"))
      number = 16;
    for (int frame = 0; frame < 3; frame++)
      if (has(path, $sformatf("u_frame%0d", frame)))
        number = 17 + frame;
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < 4; bank++)
        if (has(path, $sformatf("u_partition%0d", partition)) && has(path, bank_name(bank)))
          number = 4 * partition + bank;
    if (number < 0)
      $error("%s: no BIST_FAIL bit for this macro", name);
  end

  // IDLE ENABLE
  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_WEN !== 1'b1 && A_REN !== 1'b1)
      $error("%s: A_MEN high with neither A_WEN nor A_REN", name);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_WEN !== 1'b1 && A_BIST_REN !== 1'b1)
      $error("%s: A_BIST_MEN high with neither A_BIST_WEN nor A_BIST_REN", name);

endmodule

// KIT NAMES
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  hacc_sram_model #(.ADDR_BITS(9)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  hacc_sram_model #(.ADDR_BITS(8)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);
  hacc_sram_model #(.ADDR_BITS(6)) u_model (.*);
endmodule
