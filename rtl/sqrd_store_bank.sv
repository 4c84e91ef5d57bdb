// One store bank: two 256x64 macros side by side form a 128-bit word.
module sqrd_store_bank
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  for (genvar half = 0; half < 2; half++) begin : g_macro
    fakeram_256x64 u_ram (
      .rd_out  (read_data[64*half +: 64]),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data[64*half +: 64]),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

endmodule
