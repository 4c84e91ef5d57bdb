// Column store of two banks, with each port given to the schedule first, then ingress, then egress.
module sqrd_store
  import sqrd_pkg::*;
(
  input  logic                 clk,

  // scheduler: loads and write-backs at fixed cycles
  input  logic                 schedule_valid,
  input  logic                 schedule_write,
  input  logic                 schedule_bank,
  input  logic [7:0]           schedule_address,
  input  logic [WORD_BITS-1:0] schedule_data,

  // ingress writes
  input  logic                 ingress_request,
  input  logic                 ingress_bank,
  input  logic [7:0]           ingress_address,
  input  logic [WORD_BITS-1:0] ingress_data,
  output logic                 ingress_grant,

  // egress reads
  input  logic                 egress_request,
  input  logic                 egress_bank,
  input  logic [7:0]           egress_address,
  output logic                 egress_grant,

  output logic [WORD_BITS-1:0] read_data [2]
);

  // ARBITRATION
  assign ingress_grant = ingress_request && !(schedule_valid && schedule_bank == ingress_bank);
  assign egress_grant = egress_request && !(schedule_valid && schedule_bank == egress_bank)
                        && !(ingress_grant && ingress_bank == egress_bank);

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 enable;
    logic                 write;
    logic [7:0]           address;
    logic [WORD_BITS-1:0] write_data;

    always_comb begin
      enable = 1'b1;
      write = 1'b0;
      address = egress_address;
      write_data = ingress_data;
      if (schedule_valid && schedule_bank == bank) begin
        write = schedule_write;
        address = schedule_address;
        write_data = schedule_data;
      end else if (ingress_grant && ingress_bank == bank) begin
        write = 1'b1;
        address = ingress_address;
      end else if (!(egress_grant && egress_bank == bank)) begin
        enable = 1'b0;
      end
    end

    sqrd_store_bank u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

endmodule
