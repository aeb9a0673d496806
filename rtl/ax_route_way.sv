// Route table way

module ax_route_way (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  set,
  input  logic [63:0] write_data,

  input  logic        read_done,
  input  logic [55:0] tag,
  input  logic        compare_enable,
  output logic        hit,
  output logic [3:0]  port
);

  logic [63:0] read_data;
  logic        read_clk;
  logic [60:0] entry_q;
  logic [55:0] tag_q;

  ax_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (set),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Clock the read side only after a read. The gate also keeps each way's
  // own tag copy apart, so synthesis cannot merge the copies into one
  // register that would fan out across the macro block in stage C.
  ax_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // Register the read word straight at the macro pins. The macro's
  // clock-to-output leaves about 1 ns of the fabric period, so no logic
  // may sit in front of these flops. Bits 63:61 are always zero.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= read_data[60:0];
    end
  end

  // Keep a local copy of the tag beside the way
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= tag;
    end
  end

  // Compare tags
  assign hit = compare_enable & entry_q[56] & (entry_q[55:0] == tag_q);
  assign port = entry_q[60:57];

endmodule
