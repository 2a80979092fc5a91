// ============================================================================
// rcc_core.sv : concentrator core between the pad cells
// ============================================================================
module rcc_core
  import rcc_pkg::*;
(
  input  logic        clk_core_pad,
  input  logic        clk_bx_pad,
  input  logic        spi_sclk_pad,
  input  logic        reset_n_pad,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [7:0]  link_frame,
  input  logic [31:0] link_data,

  input  logic        bx_zero,
  input  logic        trig_accept,
  input  logic        ro_busy,
  output logic [15:0] ro_data,
  output logic        ro_valid,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_bx;
  logic spi_clk;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_bx_n;
  logic rst_link_core_n;
  logic rst_link_bx_n;
  logic rst_spi_n;
  logic core_reset;
  logic link_reset;

  clk_rst u_clk_rst (
    .clk_core_pad    (clk_core_pad),
    .clk_bx_pad      (clk_bx_pad),
    .spi_sclk_pad    (spi_sclk_pad),
    .reset_n_pad     (reset_n_pad),
    .test_mode       (test_mode),
    .core_reset      (core_reset),
    .link_reset      (link_reset),
    .clk_core        (clk_core),
    .clk_bx          (clk_bx),
    .spi_clk         (spi_clk),
    .rst_core_n      (rst_core_n),
    .rst_dp_n        (rst_dp_n),
    .rst_bx_n        (rst_bx_n),
    .rst_link_core_n (rst_link_core_n),
    .rst_link_bx_n   (rst_link_bx_n),
    .rst_spi_n       (rst_spi_n)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic         cal_enable;
  logic         xtalk_enable;
  logic [11:0]  orbit_length;
  logic [9:0]   latency;
  logic [11:0]  xtalk_interval;
  logic [7:0]   link_enable;
  logic [31:0]  win_lo;
  logic [31:0]  win_hi_eff;
  logic [31:0]  fine_lo;
  logic [31:0]  fine_hi;
  logic [255:0] anode_mask;

  logic [1:0]   cal_req;
  logic         cal_write;
  logic [8:0]   cal_addr;
  logic [63:0]  cal_wdata;
  logic [127:0] cal_rdata;
  logic [1:0]   cal_ack;

  logic         tick;
  logic         trigger;
  logic [11:0]  bunch_now;
  logic [9:0]   slot_now;
  logic         synced;

  logic [1:0]   hit_taken;
  logic [3:0]   stored;
  logic [3:0]   overflow;
  logic [3:0]   drop_window;
  logic [19:0]  drop_xtalk;
  logic [3:0]   drop_full;
  logic         truncated;
  logic         lost;

  spi_regs u_regs (
    .spi_clk        (spi_clk),
    .rst_spi_n      (rst_spi_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_miso_en    (spi_miso_en),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_reset     (core_reset),
    .link_reset     (link_reset),
    .cal_enable     (cal_enable),
    .xtalk_enable   (xtalk_enable),
    .orbit_length   (orbit_length),
    .latency        (latency),
    .xtalk_interval (xtalk_interval),
    .link_enable    (link_enable),
    .win_lo         (win_lo),
    .win_hi_eff     (win_hi_eff),
    .fine_lo        (fine_lo),
    .fine_hi        (fine_hi),
    .anode_mask     (anode_mask),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_addr       (cal_addr),
    .cal_wdata      (cal_wdata),
    .cal_rdata      (cal_rdata),
    .cal_ack        (cal_ack),
    .synced         (synced),
    .hit_taken      (hit_taken),
    .stored         (stored),
    .overflow       (overflow),
    .drop_window    (drop_window),
    .drop_xtalk     (drop_xtalk),
    .drop_full      (drop_full),
    .trigger        (trigger),
    .truncated      (truncated),
    .lost           (lost)
  );

  // --------------------------------------------------------------------------
  // Bunch events
  // --------------------------------------------------------------------------
  bx_events u_bx_events (
    .clk_bx       (clk_bx),
    .rst_bx_n     (rst_bx_n),
    .bx_zero      (bx_zero),
    .trig_accept  (trig_accept),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_dp_n     (rst_dp_n),
    .orbit_length (orbit_length),
    .tick         (tick),
    .trigger      (trigger),
    .bunch_now    (bunch_now),
    .slot_now     (slot_now),
    .synced       (synced)
  );

  // --------------------------------------------------------------------------
  // Link receivers
  // --------------------------------------------------------------------------
  logic [7:0]   link_valid;
  logic [255:0] link_word;
  logic [7:0]   link_pop;

  for (genvar link = 0; link < 8; link++) begin : g_link
    link_rx u_link_rx (
      .clk_bx     (clk_bx),
      .rst_bx_n   (rst_link_bx_n),
      .scan_en    (scan_en),
      .link_frame (link_frame[link]),
      .link_data  (link_data[4*link +: 4]),
      .enable     (link_enable[link]),
      .clk_core   (clk_core),
      .rst_core_n (rst_link_core_n),
      .pop        (link_pop[link]),
      .valid      (link_valid[link]),
      .word       (link_word[32*link +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Walk-correction pipes
  // --------------------------------------------------------------------------
  logic [3:0]       tube_hit_valid;
  logic [4*HIT_W-1:0] tube_hit_data;
  logic [1:0]       pipe_scan_out;

  // Each partition heads a scan chain, whose input pad is a link frame pad
  walk_pipe u_pipe0 (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .scan_en      (scan_en),
    .scan_in      (link_frame[4]),
    .scan_out     (pipe_scan_out[0]),
    .link_valid   (link_valid[3:0]),
    .link_word    (link_word[127:0]),
    .link_pop     (link_pop[3:0]),
    .orbit_length (orbit_length),
    .cal_enable   (cal_enable),
    .cal_req      (cal_req[0]),
    .cal_write    (cal_write),
    .cal_addr     (cal_addr),
    .cal_wdata    (cal_wdata),
    .cal_rdata    (cal_rdata[63:0]),
    .cal_ack      (cal_ack[0]),
    .hit0_valid   (tube_hit_valid[0]),
    .hit0_data    (tube_hit_data[0*HIT_W +: HIT_W]),
    .hit1_valid   (tube_hit_valid[1]),
    .hit1_data    (tube_hit_data[1*HIT_W +: HIT_W]),
    .hit_taken    (hit_taken[0])
  );

  walk_pipe u_pipe1 (
    .clk          (clk_core),
    .rst_n        (rst_dp_n),
    .scan_en      (scan_en),
    .scan_in      (link_frame[7]),
    .scan_out     (pipe_scan_out[1]),
    .link_valid   (link_valid[7:4]),
    .link_word    (link_word[255:128]),
    .link_pop     (link_pop[7:4]),
    .orbit_length (orbit_length),
    .cal_enable   (cal_enable),
    .cal_req      (cal_req[1]),
    .cal_write    (cal_write),
    .cal_addr     (cal_addr),
    .cal_wdata    (cal_wdata),
    .cal_rdata    (cal_rdata[127:64]),
    .cal_ack      (cal_ack[1]),
    .hit0_valid   (tube_hit_valid[2]),
    .hit0_data    (tube_hit_data[2*HIT_W +: HIT_W]),
    .hit1_valid   (tube_hit_valid[3]),
    .hit1_data    (tube_hit_data[3*HIT_W +: HIT_W]),
    .hit_taken    (hit_taken[1])
  );

  // --------------------------------------------------------------------------
  // Tube filters
  // --------------------------------------------------------------------------
  logic [3:0]         release_valid;
  logic [3:0]         release_ready;
  logic [4*REL_W-1:0] release_data;

  for (genvar tube = 0; tube < 4; tube++) begin : g_tube
    logic             filter_valid;
    logic             filter_ready;
    logic [REL_W-1:0] filter_data;

    tube_filter u_filter (
      .clk            (clk_core),
      .rst_n          (rst_dp_n),
      .scan_en        (scan_en),
      .tick           (tick),
      .bunch_now      (bunch_now),
      .slot_now       (slot_now),
      .synced         (synced),
      .orbit_length   (orbit_length),
      .win_lo         (win_lo[8*tube +: 8]),
      .win_hi_eff     (win_hi_eff[8*tube +: 8]),
      .fine_lo        (fine_lo[8*tube +: 8]),
      .fine_hi        (fine_hi[8*tube +: 8]),
      .anode_mask     (anode_mask[64*tube +: 64]),
      .xtalk_enable   (xtalk_enable),
      .xtalk_interval (xtalk_interval),
      .hit_valid      (tube_hit_valid[tube]),
      .hit_data       (tube_hit_data[HIT_W*tube +: HIT_W]),
      .out_valid      (filter_valid),
      .out_ready      (filter_ready),
      .out_data       (filter_data),
      .drop_window    (drop_window[tube]),
      .drop_xtalk     (drop_xtalk[5*tube +: 5]),
      .drop_full      (drop_full[tube])
    );

    // The store's ready crosses the bank ring late in the cycle
    release_skid u_skid (
      .clk       (clk_core),
      .rst_n     (rst_dp_n),
      .in_valid  (filter_valid),
      .in_ready  (filter_ready),
      .in_data   (filter_data),
      .out_valid (release_valid[tube]),
      .out_ready (release_ready[tube]),
      .out_data  (release_data[REL_W*tube +: REL_W])
    );
  end

  // --------------------------------------------------------------------------
  // Event store and readout
  // --------------------------------------------------------------------------
  logic        rd_valid;
  logic [9:0]  rd_slot;
  logic [1:0]  rd_word;
  logic        rd_data_valid;
  logic [31:0] rd_data;
  logic [2:0]  rd_count;

  event_store u_store (
    .clk           (clk_core),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .slot_now      (slot_now),
    .wr_valid      (release_valid),
    .wr_ready      (release_ready),
    .wr_data       (release_data),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .stored        (stored),
    .overflow      (overflow)
  );

  logic [15:0] ro_data_func;

  readout u_readout (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .tick          (tick),
    .trigger       (trigger),
    .bunch_now     (bunch_now),
    .slot_now      (slot_now),
    .synced        (synced),
    .orbit_length  (orbit_length),
    .latency       (latency),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_count      (rd_count),
    .truncated     (truncated),
    .lost          (lost),
    .clk_bx        (clk_bx),
    .rst_bx_n      (rst_bx_n),
    .ro_busy       (ro_busy),
    .ro_data       (ro_data_func),
    .ro_valid      (ro_valid)
  );

  // --------------------------------------------------------------------------
  // Scan chain outputs on ro_data[7:0] in test mode
  // --------------------------------------------------------------------------
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain_out
    scan_out_mux u_scan_out (
      .func_data (ro_data_func[chain]),
      .test_mode (test_mode),
      .pad_data  (ro_data[chain])
    );
  end

  assign ro_data[15:8] = ro_data_func[15:8];

endmodule
