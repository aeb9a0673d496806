// Dword crossbar

module ax_crossbar
  import ax_pkg::*;
(
  input  logic [PHYS-1:0]         head_valid,
  input  logic [PHYS-1:0][33:0]   head_data,
  output logic [PHYS-1:0]         head_read,
  input  logic [PHYS-1:0]         egress_full,
  output logic [PHYS-1:0]         egress_write,
  output logic [PHYS-1:0][33:0]   egress_data,
  input  logic [PHYS-1:0]         partner_valid,
  input  logic [PHYS-1:0][3:0]    partner
);

  for (genvar phy = 0; phy < PHYS; phy++) begin : g_phy
    logic [PHYS-1:0] select;
    logic [33:0]     data;
    logic            source_valid;
    logic            destination_full;

    // Decode the partner
    always_comb begin
      for (int index = 0; index < PHYS; index++) begin
        select[index] = (partner[phy] == 4'(index));
      end
    end

    // Mux the partner's head and flags
    always_comb begin
      data = '0;
      source_valid = 1'b0;
      destination_full = 1'b0;
      for (int index = 0; index < PHYS; index++) begin
        data = data | ({34{select[index]}} & head_data[index]);
        source_valid = source_valid | (select[index] & head_valid[index]);
        destination_full = destination_full | (select[index] & egress_full[index]);
      end
    end

    // Move one dword when both ends allow it
    assign head_read[phy] = partner_valid[phy] & head_valid[phy] & ~destination_full;
    assign egress_write[phy] = partner_valid[phy] & source_valid & ~egress_full[phy];
    assign egress_data[phy] = data;
  end

endmodule
