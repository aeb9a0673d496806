// Fabric registers

module ax_cfg_regs #(
  parameter int ROUTE_WAYS = 8
) (
  input  logic              clk_fab,
  input  logic              fab_rst_n_sync,
  input  logic              all_rst_n_fab,
  input  logic              channel_enable,
  input  logic              channel_clear,

  input  logic              request_toggle,
  input  logic [9:0]        request_address,
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              ack_toggle,
  output logic [31:0]       ack_rdata,
  output logic              ack_error,

  output logic              table_write_valid,
  output logic [7:0]        table_write_set,
  output logic [3:0]        table_write_way,
  output logic [63:0]       table_write_data,
  input  logic              table_write_done,

  output logic              route_enable,
  output logic              subtractive_enable,
  output logic [3:0]        subtractive_port,
  output logic [3:0]        ppt_us,
  output logic [11:0][3:0]  port_map,
  output logic [11:0][63:0] attached_address,
  output logic [11:0]       attached_valid,

  input  logic              fabric_on_b,
  output logic              us_tick
);

  localparam logic [9:0] ROUTE_CTRL_WORD = 10'h004;
  localparam logic [9:0] PPT_WORD = 10'h005;
  localparam logic [9:0] PORT_MAP_WORD = 10'h010;
  localparam logic [9:0] ATTACHED_WORD = 10'h020;
  localparam logic [9:0] ATTACHED_VALID_WORD = 10'h038;
  localparam logic [9:0] TABLE_DATA_LO_WORD = 10'h040;
  localparam logic [9:0] TABLE_DATA_HI_WORD = 10'h041;
  localparam logic [9:0] TABLE_CMD_WORD = 10'h042;

  logic        request_sync;
  logic        request_seen_q;
  logic        request_event;
  logic        perform_q;
  logic        table_wait_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [31:0] wdata_q;

  logic [31:0] table_data_lo_q;
  logic [31:0] table_data_hi_q;

  logic [11:0] port_map_select;
  logic [23:0] attached_select;
  logic        mapped;
  logic        way_legal;
  logic        table_command;
  logic [31:0] read_value;
  logic [23:0][31:0] attached_words;

  // Take a new request from the APB side
  ax_sync u_request_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n_sync),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_event = channel_enable & (request_sync ^ request_seen_q);

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      request_seen_q <= 1'b0;
      perform_q <= 1'b0;
      address_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
    end else if (!channel_enable) begin
      request_seen_q <= 1'b0;
      perform_q <= 1'b0;
      address_q <= '0;
      write_q <= 1'b0;
      wdata_q <= '0;
    end else begin
      request_seen_q <= request_sync;
      perform_q <= request_event;
      if (request_event) begin
        address_q <= request_address;
        write_q <= request_write;
        wdata_q <= request_wdata;
      end
    end
  end

  // Decode the captured address
  always_comb begin
    for (int phy = 0; phy < 12; phy++) begin
      port_map_select[phy] = address_q == PORT_MAP_WORD + 10'(phy);
    end
    for (int index = 0; index < 24; index++) begin
      attached_select[index] = address_q == ATTACHED_WORD + 10'(index);
    end
  end

  assign table_command = address_q == TABLE_CMD_WORD;
  assign way_legal = wdata_q[11:8] < 4'(ROUTE_WAYS);
  assign mapped = (address_q == ROUTE_CTRL_WORD) | (address_q == PPT_WORD) | (|port_map_select) |
                  (|attached_select) | (address_q == ATTACHED_VALID_WORD) |
                  (address_q == TABLE_DATA_LO_WORD) | (address_q == TABLE_DATA_HI_WORD) | table_command;

  // Read ATTACHED_LO and ATTACHED_HI as one list of words
  assign attached_words = attached_address;

  always_comb begin
    read_value = '0;
    case (address_q)
      ROUTE_CTRL_WORD: read_value = {24'd0, subtractive_port, 2'd0, subtractive_enable, route_enable};
      PPT_WORD: read_value = {28'd0, ppt_us};
      ATTACHED_VALID_WORD: read_value = {20'd0, attached_valid};
      TABLE_DATA_LO_WORD: read_value = table_data_lo_q;
      TABLE_DATA_HI_WORD: read_value = table_data_hi_q;
      default: read_value = '0;
    endcase
    for (int phy = 0; phy < 12; phy++) begin
      read_value |= {32{port_map_select[phy]}} & {28'd0, port_map[phy]};
    end
    for (int index = 0; index < 24; index++) begin
      read_value |= {32{attached_select[index]}} & attached_words[index];
    end
  end

  // Write the registers
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      route_enable <= 1'b0;
      subtractive_enable <= 1'b0;
      subtractive_port <= '0;
      ppt_us <= 4'd7;
      attached_valid <= '0;
      table_data_lo_q <= '0;
      table_data_hi_q <= '0;
    end else if (perform_q && write_q) begin
      if (address_q == ROUTE_CTRL_WORD) begin
        route_enable <= wdata_q[0];
        subtractive_enable <= wdata_q[1];
        subtractive_port <= wdata_q[7:4];
      end
      if (address_q == PPT_WORD) begin
        ppt_us <= wdata_q[3:0];
      end
      if (address_q == ATTACHED_VALID_WORD) begin
        attached_valid <= wdata_q[11:0];
      end
      if (address_q == TABLE_DATA_LO_WORD) begin
        table_data_lo_q <= wdata_q;
      end
      if (address_q == TABLE_DATA_HI_WORD) begin
        table_data_hi_q <= wdata_q;
      end
    end
  end

  for (genvar phy = 0; phy < 12; phy++) begin : g_phy
    always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
      if (!fab_rst_n_sync) begin
        port_map[phy] <= 4'(phy);
      end else if (perform_q && write_q && port_map_select[phy]) begin
        port_map[phy] <= wdata_q[3:0];
      end
    end

    always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
      if (!fab_rst_n_sync) begin
        attached_address[phy] <= '0;
      end else if (perform_q && write_q) begin
        if (attached_select[2*phy]) begin
          attached_address[phy][31:0] <= wdata_q;
        end
        if (attached_select[2*phy+1]) begin
          attached_address[phy][63:32] <= wdata_q;
        end
      end
    end
  end

  // Issue a table write and wait until the lookup has done it
  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      table_write_valid <= 1'b0;
      table_write_set <= '0;
      table_write_way <= '0;
      table_wait_q <= 1'b0;
    end else begin
      table_write_valid <= perform_q & write_q & table_command & way_legal;
      if (perform_q && write_q && table_command) begin
        table_write_set <= wdata_q[7:0];
        table_write_way <= wdata_q[11:8];
      end
      if (!channel_enable || table_write_done) begin
        table_wait_q <= 1'b0;
      end else if (perform_q && write_q && table_command && way_legal) begin
        table_wait_q <= 1'b1;
      end
    end
  end

  assign table_write_data = {table_data_hi_q, table_data_lo_q};

  // Answer the APB side. Like the request on the other side, the answer
  // is cleared only by the combined reset and the guard's clear.
  always_ff @(posedge clk_fab or negedge all_rst_n_fab) begin
    if (!all_rst_n_fab) begin
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else if (channel_clear) begin
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else if (table_wait_q && table_write_done && channel_enable) begin
      ack_toggle <= ~ack_toggle;
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else if (perform_q && !(write_q && table_command && way_legal)) begin
      ack_toggle <= ~ack_toggle;
      ack_rdata <= write_q ? 32'd0 : read_value;
      ack_error <= ~mapped | (write_q & table_command & ~way_legal);
    end
  end

  // Count fabric cycles per microsecond
  logic [7:0] tick_count_q;

  always_ff @(posedge clk_fab or negedge fab_rst_n_sync) begin
    if (!fab_rst_n_sync) begin
      tick_count_q <= '0;
      us_tick <= 1'b0;
    end else if (tick_count_q == 8'd0) begin
      tick_count_q <= fabric_on_b ? 8'd70 : 8'd141;
      us_tick <= 1'b1;
    end else begin
      tick_count_q <= tick_count_q - 8'd1;
      us_tick <= 1'b0;
    end
  end

endmodule
