// AMMER-XBAR top

module ammer_xbar
  import ax_pkg::*;
#(
  parameter int ROUTE_WAYS = 6
) (
  input  logic        fab_a,
  input  logic        fab_b,
  input  logic        link_a,
  input  logic        link_b,
  input  logic        pclk,
  input  logic        tck,
  output logic        link_clk_out,
  input  logic        fab_rst_n,
  input  logic        link_rst_n,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic [32:0] phy0_rx_dword,
  input  logic        phy0_rx_valid,
  input  logic        phy0_rx_open,
  input  logic [2:0]  phy0_event,
  input  logic        phy0_link_ready,
  input  logic        phy0_link_rate,
  input  logic        phy0_bcast_in_valid,
  input  logic [1:0]  phy0_bcast_in_type,
  output logic [32:0] phy0_tx_dword,
  output logic        phy0_tx_valid,
  output logic        phy0_tx_open,
  output logic        phy0_resp_valid,
  output logic [3:0]  phy0_resp,
  output logic        phy0_bcast_out_valid,
  output logic [1:0]  phy0_bcast_out_type,
  input  logic [32:0] phy1_rx_dword,
  input  logic        phy1_rx_valid,
  input  logic        phy1_rx_open,
  input  logic [2:0]  phy1_event,
  input  logic        phy1_link_ready,
  input  logic        phy1_link_rate,
  input  logic        phy1_bcast_in_valid,
  input  logic [1:0]  phy1_bcast_in_type,
  output logic [32:0] phy1_tx_dword,
  output logic        phy1_tx_valid,
  output logic        phy1_tx_open,
  output logic        phy1_resp_valid,
  output logic [3:0]  phy1_resp,
  output logic        phy1_bcast_out_valid,
  output logic [1:0]  phy1_bcast_out_type,
  input  logic [32:0] phy2_rx_dword,
  input  logic        phy2_rx_valid,
  input  logic        phy2_rx_open,
  input  logic [2:0]  phy2_event,
  input  logic        phy2_link_ready,
  input  logic        phy2_link_rate,
  input  logic        phy2_bcast_in_valid,
  input  logic [1:0]  phy2_bcast_in_type,
  output logic [32:0] phy2_tx_dword,
  output logic        phy2_tx_valid,
  output logic        phy2_tx_open,
  output logic        phy2_resp_valid,
  output logic [3:0]  phy2_resp,
  output logic        phy2_bcast_out_valid,
  output logic [1:0]  phy2_bcast_out_type,
  input  logic [32:0] phy3_rx_dword,
  input  logic        phy3_rx_valid,
  input  logic        phy3_rx_open,
  input  logic [2:0]  phy3_event,
  input  logic        phy3_link_ready,
  input  logic        phy3_link_rate,
  input  logic        phy3_bcast_in_valid,
  input  logic [1:0]  phy3_bcast_in_type,
  output logic [32:0] phy3_tx_dword,
  output logic        phy3_tx_valid,
  output logic        phy3_tx_open,
  output logic        phy3_resp_valid,
  output logic [3:0]  phy3_resp,
  output logic        phy3_bcast_out_valid,
  output logic [1:0]  phy3_bcast_out_type,
  input  logic [32:0] phy4_rx_dword,
  input  logic        phy4_rx_valid,
  input  logic        phy4_rx_open,
  input  logic [2:0]  phy4_event,
  input  logic        phy4_link_ready,
  input  logic        phy4_link_rate,
  input  logic        phy4_bcast_in_valid,
  input  logic [1:0]  phy4_bcast_in_type,
  output logic [32:0] phy4_tx_dword,
  output logic        phy4_tx_valid,
  output logic        phy4_tx_open,
  output logic        phy4_resp_valid,
  output logic [3:0]  phy4_resp,
  output logic        phy4_bcast_out_valid,
  output logic [1:0]  phy4_bcast_out_type,
  input  logic [32:0] phy5_rx_dword,
  input  logic        phy5_rx_valid,
  input  logic        phy5_rx_open,
  input  logic [2:0]  phy5_event,
  input  logic        phy5_link_ready,
  input  logic        phy5_link_rate,
  input  logic        phy5_bcast_in_valid,
  input  logic [1:0]  phy5_bcast_in_type,
  output logic [32:0] phy5_tx_dword,
  output logic        phy5_tx_valid,
  output logic        phy5_tx_open,
  output logic        phy5_resp_valid,
  output logic [3:0]  phy5_resp,
  output logic        phy5_bcast_out_valid,
  output logic [1:0]  phy5_bcast_out_type,
  input  logic [32:0] phy6_rx_dword,
  input  logic        phy6_rx_valid,
  input  logic        phy6_rx_open,
  input  logic [2:0]  phy6_event,
  input  logic        phy6_link_ready,
  input  logic        phy6_link_rate,
  input  logic        phy6_bcast_in_valid,
  input  logic [1:0]  phy6_bcast_in_type,
  output logic [32:0] phy6_tx_dword,
  output logic        phy6_tx_valid,
  output logic        phy6_tx_open,
  output logic        phy6_resp_valid,
  output logic [3:0]  phy6_resp,
  output logic        phy6_bcast_out_valid,
  output logic [1:0]  phy6_bcast_out_type,
  input  logic [32:0] phy7_rx_dword,
  input  logic        phy7_rx_valid,
  input  logic        phy7_rx_open,
  input  logic [2:0]  phy7_event,
  input  logic        phy7_link_ready,
  input  logic        phy7_link_rate,
  input  logic        phy7_bcast_in_valid,
  input  logic [1:0]  phy7_bcast_in_type,
  output logic [32:0] phy7_tx_dword,
  output logic        phy7_tx_valid,
  output logic        phy7_tx_open,
  output logic        phy7_resp_valid,
  output logic [3:0]  phy7_resp,
  output logic        phy7_bcast_out_valid,
  output logic [1:0]  phy7_bcast_out_type,
  input  logic [32:0] phy8_rx_dword,
  input  logic        phy8_rx_valid,
  input  logic        phy8_rx_open,
  input  logic [2:0]  phy8_event,
  input  logic        phy8_link_ready,
  input  logic        phy8_link_rate,
  input  logic        phy8_bcast_in_valid,
  input  logic [1:0]  phy8_bcast_in_type,
  output logic [32:0] phy8_tx_dword,
  output logic        phy8_tx_valid,
  output logic        phy8_tx_open,
  output logic        phy8_resp_valid,
  output logic [3:0]  phy8_resp,
  output logic        phy8_bcast_out_valid,
  output logic [1:0]  phy8_bcast_out_type,
  input  logic [32:0] phy9_rx_dword,
  input  logic        phy9_rx_valid,
  input  logic        phy9_rx_open,
  input  logic [2:0]  phy9_event,
  input  logic        phy9_link_ready,
  input  logic        phy9_link_rate,
  input  logic        phy9_bcast_in_valid,
  input  logic [1:0]  phy9_bcast_in_type,
  output logic [32:0] phy9_tx_dword,
  output logic        phy9_tx_valid,
  output logic        phy9_tx_open,
  output logic        phy9_resp_valid,
  output logic [3:0]  phy9_resp,
  output logic        phy9_bcast_out_valid,
  output logic [1:0]  phy9_bcast_out_type,
  input  logic [32:0] phy10_rx_dword,
  input  logic        phy10_rx_valid,
  input  logic        phy10_rx_open,
  input  logic [2:0]  phy10_event,
  input  logic        phy10_link_ready,
  input  logic        phy10_link_rate,
  input  logic        phy10_bcast_in_valid,
  input  logic [1:0]  phy10_bcast_in_type,
  output logic [32:0] phy10_tx_dword,
  output logic        phy10_tx_valid,
  output logic        phy10_tx_open,
  output logic        phy10_resp_valid,
  output logic [3:0]  phy10_resp,
  output logic        phy10_bcast_out_valid,
  output logic [1:0]  phy10_bcast_out_type,
  input  logic [32:0] phy11_rx_dword,
  input  logic        phy11_rx_valid,
  input  logic        phy11_rx_open,
  input  logic [2:0]  phy11_event,
  input  logic        phy11_link_ready,
  input  logic        phy11_link_rate,
  input  logic        phy11_bcast_in_valid,
  input  logic [1:0]  phy11_bcast_in_type,
  output logic [32:0] phy11_tx_dword,
  output logic        phy11_tx_valid,
  output logic        phy11_tx_open,
  output logic        phy11_resp_valid,
  output logic [3:0]  phy11_resp,
  output logic        phy11_bcast_out_valid,
  output logic [1:0]  phy11_bcast_out_type
);

  // Select the clock sources
  logic fab_request_a;
  logic fab_request_b;
  logic link_request_a;
  logic link_request_b;
  logic fab_on_a;
  logic fab_on_b;
  logic link_on_a;
  logic link_on_b;
  logic clk_fab;
  logic clk_link;
  logic clk_apb;
  logic all_rst_n;

  // Combine the resets
  // The switches and the rate selection see a reset only when all three
  // resets are asserted together.
  assign all_rst_n = fab_rst_n | link_rst_n | apb_rst_n;

  ax_clock_switch u_fab_switch (
    .clk_a     (fab_a),
    .clk_b     (fab_b),
    .all_rst_n (all_rst_n),
    .test_mode (test_mode),
    .tck       (tck),
    .request_a (fab_request_a),
    .request_b (fab_request_b),
    .clk_out   (clk_fab),
    .on_a      (fab_on_a),
    .on_b      (fab_on_b)
  );

  ax_clock_switch u_link_switch (
    .clk_a     (link_a),
    .clk_b     (link_b),
    .all_rst_n (all_rst_n),
    .test_mode (test_mode),
    .tck       (tck),
    .request_a (link_request_a),
    .request_b (link_request_b),
    .clk_out   (clk_link),
    .on_a      (link_on_a),
    .on_b      (link_on_b)
  );

  // Hand the APB tree to tck in test
  ax_test_clock_mux u_apb_test_mux (
    .func_clk  (pclk),
    .test_clk  (tck),
    .test_mode (test_mode),
    .clk_out   (clk_apb)
  );

  // Forward the link tree root to the link layers
  assign link_clk_out = clk_link;

  // Release the resets in each domain
  logic fab_rst_n_sync;
  logic link_rst_n_sync;
  logic apb_rst_n_sync;
  logic all_rst_n_fab;
  logic all_rst_n_link;
  logic all_rst_n_apb;

  ax_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_sync)
  );

  ax_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n_sync)
  );

  ax_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  ax_reset_sync u_all_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (all_rst_n),
    .test_mode (test_mode),
    .rst_n_out (all_rst_n_fab)
  );

  ax_reset_sync u_all_link_reset (
    .clk       (clk_link),
    .rst_n_in  (all_rst_n),
    .test_mode (test_mode),
    .rst_n_out (all_rst_n_link)
  );

  ax_reset_sync u_all_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (all_rst_n),
    .test_mode (test_mode),
    .rst_n_out (all_rst_n_apb)
  );

  // Guard the crossing channels
  logic fab_link_enable;
  logic fab_link_clear;
  logic link_enable;
  logic link_clear;
  logic fab_apb_enable;
  logic fab_apb_clear;
  logic apb_channel_enable;
  logic apb_channel_clear;

  ax_channel_guard u_link_guard (
    .clk_a       (clk_fab),
    .all_rst_a_n (all_rst_n_fab),
    .up_a        (fab_rst_n_sync),
    .enable_a    (fab_link_enable),
    .clear_a     (fab_link_clear),
    .clk_b       (clk_link),
    .all_rst_b_n (all_rst_n_link),
    .up_b        (link_rst_n_sync),
    .enable_b    (link_enable),
    .clear_b     (link_clear)
  );

  ax_channel_guard u_apb_guard (
    .clk_a       (clk_fab),
    .all_rst_a_n (all_rst_n_fab),
    .up_a        (fab_rst_n_sync),
    .enable_a    (fab_apb_enable),
    .clear_a     (fab_apb_clear),
    .clk_b       (clk_apb),
    .all_rst_b_n (all_rst_n_apb),
    .up_b        (apb_rst_n_sync),
    .enable_b    (apb_channel_enable),
    .clear_b     (apb_channel_clear)
  );

  // Gather the phy ports
  logic [PHYS-1:0][32:0] phy_rx_dword;
  logic [PHYS-1:0] phy_rx_valid;
  logic [PHYS-1:0] phy_rx_open;
  logic [PHYS-1:0][2:0] phy_event;
  logic [PHYS-1:0] phy_link_ready;
  logic [PHYS-1:0] phy_link_rate;
  logic [PHYS-1:0] phy_bcast_in_valid;
  logic [PHYS-1:0][1:0] phy_bcast_in_type;
  logic [PHYS-1:0][32:0] phy_tx_dword;
  logic [PHYS-1:0] phy_tx_valid;
  logic [PHYS-1:0] phy_tx_open;
  logic [PHYS-1:0] phy_resp_valid;
  logic [PHYS-1:0][3:0] phy_resp;
  logic [PHYS-1:0] phy_bcast_out_valid;
  logic [PHYS-1:0][1:0] phy_bcast_out_type;

  assign phy_rx_dword[0] = phy0_rx_dword;
  assign phy_rx_valid[0] = phy0_rx_valid;
  assign phy_rx_open[0] = phy0_rx_open;
  assign phy_event[0] = phy0_event;
  assign phy_link_ready[0] = phy0_link_ready;
  assign phy_link_rate[0] = phy0_link_rate;
  assign phy_bcast_in_valid[0] = phy0_bcast_in_valid;
  assign phy_bcast_in_type[0] = phy0_bcast_in_type;
  assign phy0_tx_dword = phy_tx_dword[0];
  assign phy0_tx_valid = phy_tx_valid[0];
  assign phy0_tx_open = phy_tx_open[0];
  assign phy0_resp_valid = phy_resp_valid[0];
  assign phy0_resp = phy_resp[0];
  assign phy0_bcast_out_valid = phy_bcast_out_valid[0];
  assign phy0_bcast_out_type = phy_bcast_out_type[0];

  assign phy_rx_dword[1] = phy1_rx_dword;
  assign phy_rx_valid[1] = phy1_rx_valid;
  assign phy_rx_open[1] = phy1_rx_open;
  assign phy_event[1] = phy1_event;
  assign phy_link_ready[1] = phy1_link_ready;
  assign phy_link_rate[1] = phy1_link_rate;
  assign phy_bcast_in_valid[1] = phy1_bcast_in_valid;
  assign phy_bcast_in_type[1] = phy1_bcast_in_type;
  assign phy1_tx_dword = phy_tx_dword[1];
  assign phy1_tx_valid = phy_tx_valid[1];
  assign phy1_tx_open = phy_tx_open[1];
  assign phy1_resp_valid = phy_resp_valid[1];
  assign phy1_resp = phy_resp[1];
  assign phy1_bcast_out_valid = phy_bcast_out_valid[1];
  assign phy1_bcast_out_type = phy_bcast_out_type[1];

  assign phy_rx_dword[2] = phy2_rx_dword;
  assign phy_rx_valid[2] = phy2_rx_valid;
  assign phy_rx_open[2] = phy2_rx_open;
  assign phy_event[2] = phy2_event;
  assign phy_link_ready[2] = phy2_link_ready;
  assign phy_link_rate[2] = phy2_link_rate;
  assign phy_bcast_in_valid[2] = phy2_bcast_in_valid;
  assign phy_bcast_in_type[2] = phy2_bcast_in_type;
  assign phy2_tx_dword = phy_tx_dword[2];
  assign phy2_tx_valid = phy_tx_valid[2];
  assign phy2_tx_open = phy_tx_open[2];
  assign phy2_resp_valid = phy_resp_valid[2];
  assign phy2_resp = phy_resp[2];
  assign phy2_bcast_out_valid = phy_bcast_out_valid[2];
  assign phy2_bcast_out_type = phy_bcast_out_type[2];

  assign phy_rx_dword[3] = phy3_rx_dword;
  assign phy_rx_valid[3] = phy3_rx_valid;
  assign phy_rx_open[3] = phy3_rx_open;
  assign phy_event[3] = phy3_event;
  assign phy_link_ready[3] = phy3_link_ready;
  assign phy_link_rate[3] = phy3_link_rate;
  assign phy_bcast_in_valid[3] = phy3_bcast_in_valid;
  assign phy_bcast_in_type[3] = phy3_bcast_in_type;
  assign phy3_tx_dword = phy_tx_dword[3];
  assign phy3_tx_valid = phy_tx_valid[3];
  assign phy3_tx_open = phy_tx_open[3];
  assign phy3_resp_valid = phy_resp_valid[3];
  assign phy3_resp = phy_resp[3];
  assign phy3_bcast_out_valid = phy_bcast_out_valid[3];
  assign phy3_bcast_out_type = phy_bcast_out_type[3];

  assign phy_rx_dword[4] = phy4_rx_dword;
  assign phy_rx_valid[4] = phy4_rx_valid;
  assign phy_rx_open[4] = phy4_rx_open;
  assign phy_event[4] = phy4_event;
  assign phy_link_ready[4] = phy4_link_ready;
  assign phy_link_rate[4] = phy4_link_rate;
  assign phy_bcast_in_valid[4] = phy4_bcast_in_valid;
  assign phy_bcast_in_type[4] = phy4_bcast_in_type;
  assign phy4_tx_dword = phy_tx_dword[4];
  assign phy4_tx_valid = phy_tx_valid[4];
  assign phy4_tx_open = phy_tx_open[4];
  assign phy4_resp_valid = phy_resp_valid[4];
  assign phy4_resp = phy_resp[4];
  assign phy4_bcast_out_valid = phy_bcast_out_valid[4];
  assign phy4_bcast_out_type = phy_bcast_out_type[4];

  assign phy_rx_dword[5] = phy5_rx_dword;
  assign phy_rx_valid[5] = phy5_rx_valid;
  assign phy_rx_open[5] = phy5_rx_open;
  assign phy_event[5] = phy5_event;
  assign phy_link_ready[5] = phy5_link_ready;
  assign phy_link_rate[5] = phy5_link_rate;
  assign phy_bcast_in_valid[5] = phy5_bcast_in_valid;
  assign phy_bcast_in_type[5] = phy5_bcast_in_type;
  assign phy5_tx_dword = phy_tx_dword[5];
  assign phy5_tx_valid = phy_tx_valid[5];
  assign phy5_tx_open = phy_tx_open[5];
  assign phy5_resp_valid = phy_resp_valid[5];
  assign phy5_resp = phy_resp[5];
  assign phy5_bcast_out_valid = phy_bcast_out_valid[5];
  assign phy5_bcast_out_type = phy_bcast_out_type[5];

  assign phy_rx_dword[6] = phy6_rx_dword;
  assign phy_rx_valid[6] = phy6_rx_valid;
  assign phy_rx_open[6] = phy6_rx_open;
  assign phy_event[6] = phy6_event;
  assign phy_link_ready[6] = phy6_link_ready;
  assign phy_link_rate[6] = phy6_link_rate;
  assign phy_bcast_in_valid[6] = phy6_bcast_in_valid;
  assign phy_bcast_in_type[6] = phy6_bcast_in_type;
  assign phy6_tx_dword = phy_tx_dword[6];
  assign phy6_tx_valid = phy_tx_valid[6];
  assign phy6_tx_open = phy_tx_open[6];
  assign phy6_resp_valid = phy_resp_valid[6];
  assign phy6_resp = phy_resp[6];
  assign phy6_bcast_out_valid = phy_bcast_out_valid[6];
  assign phy6_bcast_out_type = phy_bcast_out_type[6];

  assign phy_rx_dword[7] = phy7_rx_dword;
  assign phy_rx_valid[7] = phy7_rx_valid;
  assign phy_rx_open[7] = phy7_rx_open;
  assign phy_event[7] = phy7_event;
  assign phy_link_ready[7] = phy7_link_ready;
  assign phy_link_rate[7] = phy7_link_rate;
  assign phy_bcast_in_valid[7] = phy7_bcast_in_valid;
  assign phy_bcast_in_type[7] = phy7_bcast_in_type;
  assign phy7_tx_dword = phy_tx_dword[7];
  assign phy7_tx_valid = phy_tx_valid[7];
  assign phy7_tx_open = phy_tx_open[7];
  assign phy7_resp_valid = phy_resp_valid[7];
  assign phy7_resp = phy_resp[7];
  assign phy7_bcast_out_valid = phy_bcast_out_valid[7];
  assign phy7_bcast_out_type = phy_bcast_out_type[7];

  assign phy_rx_dword[8] = phy8_rx_dword;
  assign phy_rx_valid[8] = phy8_rx_valid;
  assign phy_rx_open[8] = phy8_rx_open;
  assign phy_event[8] = phy8_event;
  assign phy_link_ready[8] = phy8_link_ready;
  assign phy_link_rate[8] = phy8_link_rate;
  assign phy_bcast_in_valid[8] = phy8_bcast_in_valid;
  assign phy_bcast_in_type[8] = phy8_bcast_in_type;
  assign phy8_tx_dword = phy_tx_dword[8];
  assign phy8_tx_valid = phy_tx_valid[8];
  assign phy8_tx_open = phy_tx_open[8];
  assign phy8_resp_valid = phy_resp_valid[8];
  assign phy8_resp = phy_resp[8];
  assign phy8_bcast_out_valid = phy_bcast_out_valid[8];
  assign phy8_bcast_out_type = phy_bcast_out_type[8];

  assign phy_rx_dword[9] = phy9_rx_dword;
  assign phy_rx_valid[9] = phy9_rx_valid;
  assign phy_rx_open[9] = phy9_rx_open;
  assign phy_event[9] = phy9_event;
  assign phy_link_ready[9] = phy9_link_ready;
  assign phy_link_rate[9] = phy9_link_rate;
  assign phy_bcast_in_valid[9] = phy9_bcast_in_valid;
  assign phy_bcast_in_type[9] = phy9_bcast_in_type;
  assign phy9_tx_dword = phy_tx_dword[9];
  assign phy9_tx_valid = phy_tx_valid[9];
  assign phy9_tx_open = phy_tx_open[9];
  assign phy9_resp_valid = phy_resp_valid[9];
  assign phy9_resp = phy_resp[9];
  assign phy9_bcast_out_valid = phy_bcast_out_valid[9];
  assign phy9_bcast_out_type = phy_bcast_out_type[9];

  assign phy_rx_dword[10] = phy10_rx_dword;
  assign phy_rx_valid[10] = phy10_rx_valid;
  assign phy_rx_open[10] = phy10_rx_open;
  assign phy_event[10] = phy10_event;
  assign phy_link_ready[10] = phy10_link_ready;
  assign phy_link_rate[10] = phy10_link_rate;
  assign phy_bcast_in_valid[10] = phy10_bcast_in_valid;
  assign phy_bcast_in_type[10] = phy10_bcast_in_type;
  assign phy10_tx_dword = phy_tx_dword[10];
  assign phy10_tx_valid = phy_tx_valid[10];
  assign phy10_tx_open = phy_tx_open[10];
  assign phy10_resp_valid = phy_resp_valid[10];
  assign phy10_resp = phy_resp[10];
  assign phy10_bcast_out_valid = phy_bcast_out_valid[10];
  assign phy10_bcast_out_type = phy_bcast_out_type[10];

  assign phy_rx_dword[11] = phy11_rx_dword;
  assign phy_rx_valid[11] = phy11_rx_valid;
  assign phy_rx_open[11] = phy11_rx_open;
  assign phy_event[11] = phy11_event;
  assign phy_link_ready[11] = phy11_link_ready;
  assign phy_link_rate[11] = phy11_link_rate;
  assign phy_bcast_in_valid[11] = phy11_bcast_in_valid;
  assign phy_bcast_in_type[11] = phy11_bcast_in_type;
  assign phy11_tx_dword = phy_tx_dword[11];
  assign phy11_tx_valid = phy_tx_valid[11];
  assign phy11_tx_open = phy_tx_open[11];
  assign phy11_resp_valid = phy_resp_valid[11];
  assign phy11_resp = phy_resp[11];
  assign phy11_bcast_out_valid = phy_bcast_out_valid[11];
  assign phy11_bcast_out_type = phy_bcast_out_type[11];

  // Fabric-side signals of the ports
  logic [PHYS-1:0]         req_pending;
  logic [PHYS-1:0][223:0]  req_body;
  logic [PHYS-1:0]         req_ack;
  logic [PHYS-1:0]         event_valid;
  logic [PHYS-1:0][2:0]    event_code;
  logic [PHYS-1:0]         head_valid;
  logic [PHYS-1:0]         head_valid_q;
  logic [PHYS-1:0][33:0]   head_data;
  logic [PHYS-1:0]         head_read;
  logic [PHYS-1:0]         forward_start_next;
  logic [PHYS-1:0][15:0]   forward_awt;
  logic [PHYS-1:0]         forward_busy;
  logic [PHYS-1:0]         ingress_flush_next;
  logic [PHYS-1:0]         egress_full;
  logic [PHYS-1:0]         egress_empty;
  logic [PHYS-1:0]         egress_write;
  logic [PHYS-1:0][33:0]   egress_data;
  logic [PHYS-1:0]         resp_write;
  logic [PHYS-1:0][3:0]    resp_code;
  logic [PHYS-1:0]         pace;
  logic [PHYS-1:0]         link_ready_sync;
  logic [PHYS-1:0]         link_rate_sync;
  logic [PHYS-1:0]         bcast_valid;
  logic [PHYS-1:0][1:0]    bcast_type;
  logic [PHYS-1:0]         bcast_send;
  logic [PHYS-1:0][1:0]    bcast_send_type;
  logic [PHYS-1:0]         bcast_send_ready;

  // Port units
  for (genvar phy = 0; phy < PHYS; phy++) begin : g_port
    ax_port u_port (
      .test_mode          (test_mode),
      .clk_link           (clk_link),
      .link_rst_n         (link_rst_n_sync),
      .link_all_rst_n     (all_rst_n_link),
      .link_enable        (link_enable),
      .link_clear         (link_clear),
      .link_fast          (link_on_a),
      .rx_dword           (phy_rx_dword[phy]),
      .rx_valid           (phy_rx_valid[phy]),
      .rx_open            (phy_rx_open[phy]),
      .rx_event           (phy_event[phy]),
      .link_ready         (phy_link_ready[phy]),
      .link_rate          (phy_link_rate[phy]),
      .bcast_in_valid     (phy_bcast_in_valid[phy]),
      .bcast_in_type      (phy_bcast_in_type[phy]),
      .tx_dword           (phy_tx_dword[phy]),
      .tx_valid           (phy_tx_valid[phy]),
      .tx_open            (phy_tx_open[phy]),
      .resp_valid         (phy_resp_valid[phy]),
      .resp               (phy_resp[phy]),
      .bcast_out_valid    (phy_bcast_out_valid[phy]),
      .bcast_out_type     (phy_bcast_out_type[phy]),
      .clk_fab            (clk_fab),
      .fab_rst_n          (fab_rst_n_sync),
      .fab_all_rst_n      (all_rst_n_fab),
      .fab_enable         (fab_link_enable),
      .fab_clear          (fab_link_clear),
      .req_pending        (req_pending[phy]),
      .req_body           (req_body[phy]),
      .req_ack            (req_ack[phy]),
      .event_valid        (event_valid[phy]),
      .event_code         (event_code[phy]),
      .head_valid         (head_valid[phy]),
      .head_valid_q       (head_valid_q[phy]),
      .head_data          (head_data[phy]),
      .head_read          (head_read[phy]),
      .forward_start_next (forward_start_next[phy]),
      .forward_awt        (forward_awt[phy]),
      .forward_busy       (forward_busy[phy]),
      .ingress_flush_next (ingress_flush_next[phy]),
      .egress_full        (egress_full[phy]),
      .egress_empty       (egress_empty[phy]),
      .egress_write       (egress_write[phy]),
      .egress_data        (egress_data[phy]),
      .resp_write         (resp_write[phy]),
      .resp_code          (resp_code[phy]),
      .pace               (pace[phy]),
      .link_ready_sync    (link_ready_sync[phy]),
      .link_rate_sync     (link_rate_sync[phy]),
      .bcast_valid        (bcast_valid[phy]),
      .bcast_type         (bcast_type[phy]),
      .bcast_send         (bcast_send[phy]),
      .bcast_send_type    (bcast_send_type[phy]),
      .bcast_send_ready   (bcast_send_ready[phy])
    );
  end

  // Crossbar
  logic [PHYS-1:0]      partner_valid;
  logic [PHYS-1:0][3:0] partner;

  ax_crossbar u_crossbar (
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_read     (head_read),
    .egress_full   (egress_full),
    .egress_write  (egress_write),
    .egress_data   (egress_data),
    .partner_valid (partner_valid),
    .partner       (partner)
  );

  // Configuration
  logic                  route_enable;
  logic                  subtractive_enable;
  logic [3:0]            subtractive_port;
  logic [3:0]            ppt_us;
  logic [PHYS-1:0][3:0]  port_map;
  logic [PHYS-1:0][63:0] attached_address;
  logic [PHYS-1:0]       attached_valid;
  logic                  us_tick;
  logic                  fabric_on_b;

  ax_broadcast u_broadcast (
    .clk_fab          (clk_fab),
    .fab_rst_n        (fab_rst_n_sync),
    .bcast_valid      (bcast_valid),
    .bcast_type       (bcast_type),
    .port_map         (port_map),
    .link_ready       (link_ready_sync),
    .bcast_send       (bcast_send),
    .bcast_send_type  (bcast_send_type),
    .bcast_send_ready (bcast_send_ready)
  );

  // In 1.5 Gbps mode the link clock is the 1.5 Gbps dword clock, so the
  // manager and the route lookup take every phy as 1.5 Gbps, whatever
  // link_rate says.
  logic [PHYS-1:0] link_rate_mode;
  assign link_rate_mode = link_rate_sync & {PHYS{~fabric_on_b}};

  // Route lookup
  logic [PHYS-1:0] lookup_request;
  logic [PHYS-1:0] lookup_taken;
  logic            table_write_valid;
  logic [7:0]      table_write_set;
  logic [3:0]      table_write_way;
  logic [63:0]     table_write_data;
  logic            table_write_done;
  logic            result_valid;
  logic [3:0]      result_phy;
  logic [1:0]      result_verdict;
  logic [3:0]      result_port;
  logic            result_rate_3g;

  ax_route_lookup #(
    .ROUTE_WAYS (ROUTE_WAYS)
  ) u_route (
    .test_mode          (test_mode),
    .clk_fab            (clk_fab),
    .fab_rst_n_sync     (fab_rst_n_sync),
    .lookup_request     (lookup_request),
    .req_body           (req_body),
    .lookup_taken       (lookup_taken),
    .table_write_valid  (table_write_valid),
    .table_write_set    (table_write_set),
    .table_write_way    (table_write_way),
    .table_write_data   (table_write_data),
    .table_write_done   (table_write_done),
    .port_map           (port_map),
    .attached_address   (attached_address),
    .attached_valid     (attached_valid),
    .route_enable       (route_enable),
    .subtractive_enable (subtractive_enable),
    .subtractive_port   (subtractive_port),
    .link_ready         (link_ready_sync),
    .link_rate          (link_rate_mode),
    .result_valid       (result_valid),
    .result_phy         (result_phy),
    .result_verdict     (result_verdict),
    .result_port        (result_port),
    .result_rate_3g     (result_rate_3g)
  );

  // Connection manager
  ax_conn_manager u_manager (
    .clk_fab            (clk_fab),
    .fab_rst_n_sync     (fab_rst_n_sync),
    .link_side_up       ({PHYS{fab_link_enable}}),
    .req_pending        (req_pending),
    .req_body           (req_body),
    .req_ack            (req_ack),
    .lookup_request     (lookup_request),
    .lookup_taken       (lookup_taken),
    .result_valid       (result_valid),
    .result_phy         (result_phy),
    .result_verdict     (result_verdict),
    .result_port        (result_port),
    .result_rate_3g     (result_rate_3g),
    .event_valid        (event_valid),
    .event_code         (event_code),
    .forward_start_next (forward_start_next),
    .forward_awt        (forward_awt),
    .forward_busy       (forward_busy),
    .head_valid         (head_valid_q),
    .egress_empty       (egress_empty),
    .ingress_flush_next (ingress_flush_next),
    .partner_valid      (partner_valid),
    .partner            (partner),
    .pace               (pace),
    .resp_write         (resp_write),
    .resp_code          (resp_code),
    .port_map           (port_map),
    .link_ready         (link_ready_sync),
    .link_rate          (link_rate_mode),
    .ppt_us             (ppt_us),
    .us_tick            (us_tick)
  );

  // Registers
  logic        request_toggle;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        rate_select;
  logic        rate_busy;
  logic        status_fabric_b;
  logic        status_link_b;
  logic        status_link_running;

  ax_cfg_regs #(
    .ROUTE_WAYS (ROUTE_WAYS)
  ) u_cfg (
    .clk_fab            (clk_fab),
    .fab_rst_n_sync     (fab_rst_n_sync),
    .all_rst_n_fab      (all_rst_n_fab),
    .channel_enable     (fab_apb_enable),
    .channel_clear      (fab_apb_clear),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .table_write_valid  (table_write_valid),
    .table_write_set    (table_write_set),
    .table_write_way    (table_write_way),
    .table_write_data   (table_write_data),
    .table_write_done   (table_write_done),
    .route_enable       (route_enable),
    .subtractive_enable (subtractive_enable),
    .subtractive_port   (subtractive_port),
    .ppt_us             (ppt_us),
    .port_map           (port_map),
    .attached_address   (attached_address),
    .attached_valid     (attached_valid),
    .fabric_on_b        (fabric_on_b),
    .us_tick            (us_tick)
  );

  ax_apb_regs u_apb (
    .clk_apb         (clk_apb),
    .apb_rst_n_sync  (apb_rst_n_sync),
    .all_rst_n_apb   (all_rst_n_apb),
    .channel_enable  (apb_channel_enable),
    .channel_clear   (apb_channel_clear),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .rate_select     (rate_select),
    .rate_status     ({status_link_running, status_link_b, status_fabric_b, rate_busy}),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error)
  );

  // Rate change
  ax_rate_sequencer u_sequencer (
    .clk                 (clk_apb),
    .all_rst_n           (all_rst_n_apb),
    .rate_select         (rate_select),
    .fab_on_a            (fab_on_a),
    .fab_on_b            (fab_on_b),
    .link_on_a           (link_on_a),
    .link_on_b           (link_on_b),
    .fab_request_a       (fab_request_a),
    .fab_request_b       (fab_request_b),
    .link_request_a      (link_request_a),
    .link_request_b      (link_request_b),
    .busy                (rate_busy),
    .status_fabric_b     (status_fabric_b),
    .status_link_b       (status_link_b),
    .status_link_running (status_link_running),
    .clk_fab             (clk_fab),
    .all_rst_fab_n       (all_rst_n_fab),
    .fabric_on_b         (fabric_on_b)
  );

  // Scan is stitched by the flow
  assign scan_out = '0;

endmodule
