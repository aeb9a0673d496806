// Broadcast fan-out

module ax_broadcast
  import ax_pkg::*;
(
  input  logic                    clk_fab,
  input  logic                    fab_rst_n,
  input  logic [PHYS-1:0]         bcast_valid,
  input  logic [PHYS-1:0][1:0]    bcast_type,
  input  logic [PHYS-1:0][3:0]    port_map,
  input  logic [PHYS-1:0]         link_ready,
  output logic [PHYS-1:0]         bcast_send,
  output logic [PHYS-1:0][1:0]    bcast_send_type,
  input  logic [PHYS-1:0]         bcast_send_ready
);

  logic [PHYS-1:0][3:0] pending_q;

  for (genvar phy = 0; phy < PHYS; phy++) begin : g_phy
    logic [3:0] arriving;
    logic [3:0] sending;

    // Collect broadcasts from phys of other ports
    always_comb begin
      arriving = '0;
      for (int source = 0; source < PHYS; source++) begin
        if (bcast_valid[source] && port_map[source] != port_map[phy]) begin
          arriving[bcast_type[source]] = 1'b1;
        end
      end
    end

    // Send the lowest pending type
    always_comb begin
      sending = '0;
      if (bcast_send_ready[phy]) begin
        if (pending_q[phy][0]) begin
          sending = 4'b0001;
        end else if (pending_q[phy][1]) begin
          sending = 4'b0010;
        end else if (pending_q[phy][2]) begin
          sending = 4'b0100;
        end else if (pending_q[phy][3]) begin
          sending = 4'b1000;
        end
      end
    end

    assign bcast_send[phy] = |sending;
    assign bcast_send_type[phy] = {sending[3] | sending[2], sending[3] | sending[1]};

    // Merge a type that is already waiting
    // A phy that is not ready drops what it holds.
    always_ff @(posedge clk_fab or negedge fab_rst_n) begin
      if (!fab_rst_n) begin
        pending_q[phy] <= '0;
      end else begin
        pending_q[phy] <= ((pending_q[phy] & ~sending) | arriving) & {4{link_ready[phy]}};
      end
    end
  end

endmodule
