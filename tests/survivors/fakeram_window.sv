// Proof model of the 256x64 store macro that holds only the low 64 words.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [64];
  (* keep *) logic outside;   // an access above the window, flagged by the proof

  assign outside = ce_in && addr_in[7:6] != 2'd0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in[5:0]] <= wd_in;
      end
      rd_out <= mem[addr_in[5:0]];
    end
  end

endmodule
