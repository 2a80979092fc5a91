// ============================================================================
// spi_regs_tb.sv : SPI register port unit testbench
// ============================================================================
`timescale 1ns / 1ps

module spi_regs_tb;
  import rcc_pkg::*;

  // ==========================================================================
  // Clocks, resets and design
  // ==========================================================================
  logic          clk_core  = 1'b0;
  logic          reset_n;
  logic          rst_core_n;
  logic          test_mode = 1'b0;
  logic          spi_sclk  = 1'b0;
  logic          spi_cs_n  = 1'b1;
  logic          spi_mosi  = 1'b0;
  logic          spi_miso;
  logic          spi_miso_en;

  logic          core_reset;
  logic          link_reset;
  logic          cal_enable;
  logic          xtalk_enable;
  logic [11:0]   orbit_length;
  logic [9:0]    latency;
  logic [11:0]   xtalk_interval;
  logic [7:0]    link_enable;
  logic [31:0]   win_lo;
  logic [31:0]   win_hi_eff;
  logic [31:0]   fine_lo;
  logic [31:0]   fine_hi;
  logic [255:0]  anode_mask;

  logic [1:0]    cal_req;
  logic          cal_write;
  logic [8:0]    cal_addr;
  logic [63:0]   cal_wdata;
  logic [127:0]  cal_rdata;
  logic [1:0]    cal_ack;

  logic          synced      = 1'b0;
  logic [1:0]    hit_taken   = '0;
  logic [3:0]    stored      = '0;
  logic [3:0]    overflow    = '0;
  logic [3:0]    drop_window = '0;
  logic [19:0]   drop_xtalk  = '0;
  logic [3:0]    drop_full   = '0;
  logic          trigger     = 1'b0;
  logic          truncated   = 1'b0;
  logic          lost        = 1'b0;

  always #4.158 clk_core = !clk_core;

  // Core reset release as the clock and reset block makes it
  logic reset_stage;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage <= 1'b0;
      rst_core_n  <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
      rst_core_n  <= reset_stage;
    end
  end

  spi_regs dut (
    .spi_clk        (spi_sclk),
    .rst_spi_n      (reset_n),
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

  int errors = 0;

  // ==========================================================================
  // Calibration port model
  // ==========================================================================
  // Each pipe answers three cycles after a request, as the pipe does
  logic [63:0] cal_memory [2][512];
  logic [2:0]  cal_delay  [2];
  logic        cal_delay_write [2][3];
  logic [8:0]  cal_delay_addr  [2][3];
  logic [63:0] cal_delay_data  [2][3];
  int          cal_requests = 0;
  int          cal_extra    = 0;
  int          cal_wait     [2];
  bit          cal_slow     = 1'b0;

  always @(posedge clk_core) begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      cal_delay[pipe] <= {cal_delay[pipe][1:0], cal_req[pipe]};
      cal_delay_write[pipe][0] <= cal_write;
      cal_delay_addr[pipe][0]  <= cal_addr;
      cal_delay_data[pipe][0]  <= cal_wdata;
      for (int stage = 1; stage < 3; stage++) begin
        cal_delay_write[pipe][stage] <= cal_delay_write[pipe][stage-1];
        cal_delay_addr[pipe][stage]  <= cal_delay_addr[pipe][stage-1];
        cal_delay_data[pipe][stage]  <= cal_delay_data[pipe][stage-1];
      end
      // A slow answer lets the SPI side find the acknowledge missing
      if (cal_delay[pipe][2] && cal_slow) begin
        cal_wait[pipe] = 300;
      end
      if (cal_wait[pipe] > 0) begin
        cal_wait[pipe]--;
      end
      cal_ack[pipe] <= cal_delay[pipe][2] && !cal_slow;
      if (cal_wait[pipe] == 1) begin
        cal_ack[pipe] <= 1'b1;
        cal_rdata[64*pipe +: 64] <= cal_memory[pipe][cal_delay_addr[pipe][2]];
      end else if (cal_delay[pipe][2] && !cal_slow) begin
        cal_rdata[64*pipe +: 64] <= cal_memory[pipe][cal_delay_addr[pipe][2]];
        if (cal_delay_write[pipe][2]) begin
          cal_memory[pipe][cal_delay_addr[pipe][2]] = cal_delay_data[pipe][2];
        end
      end else begin
        cal_rdata[64*pipe +: 64] <= {$urandom(), $urandom()};
      end
      if (cal_req[pipe]) begin
        cal_requests++;
      end
    end
  end

  // ==========================================================================
  // SPI master, 10 MHz
  // ==========================================================================
  localparam real HALF_PERIOD = 50.0;

  int frames_done = 0;

  // A frame of bit_limit edges (40 for a whole frame)
  task automatic frame(input bit write, input logic [14:0] address, input logic [15:0] data,
                       output logic [15:0] read_value, input int bit_limit = 40);
    logic [39:0] out_bits;
    logic [39:0] in_bits;
    out_bits = {write, address, 8'h00, write ? data : 16'h0000};
    in_bits  = '0;
    #($urandom_range(0, 100) * 1.0);
    spi_cs_n = 1'b0;
    #(HALF_PERIOD);
    for (int index = 39; index >= 40 - bit_limit; index--) begin
      spi_mosi = out_bits[index];
      #(HALF_PERIOD);
      in_bits[index] = spi_miso;
      spi_sclk = 1'b1;
      #(HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(HALF_PERIOD);
    if (!spi_miso_en) begin
      $display("ERROR: spi_miso not driven inside a frame");
      errors++;
    end
    spi_cs_n = 1'b1;
    #1;
    if (spi_miso_en) begin
      $display("ERROR: spi_miso driven outside a frame");
      errors++;
    end
    #(2 * HALF_PERIOD);
    if (bit_limit == 40 && in_bits[23:16] != 8'h00) begin
      $display("ERROR: turnaround bits %h on MISO", in_bits[23:16]);
      errors++;
    end
    read_value = in_bits[15:0];
    frames_done++;
  endtask

  task automatic write_register(logic [14:0] address, logic [15:0] data);
    logic [15:0] unused;
    frame(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [14:0] address, output logic [15:0] data);
    frame(1'b0, address, 16'h0000, data);
  endtask

  task automatic expect_register(logic [14:0] address, logic [15:0] value, string name);
    logic [15:0] data;
    read_register(address, data);
    if (data !== value) begin
      $display("ERROR: %s at %h reads %h, expected %h", name, address, data, value);
      errors++;
    end
  endtask

  task automatic expect_rejected(bit value, string name);
    logic [15:0] data;
    read_register(15'h003, data);
    if (data[1] !== value) begin
      $display("ERROR: %s: STATUS.rejected is %b, expected %b", name, data[1], value);
      errors++;
    end
  endtask

  // The STATUS read clears rejected, so each check sees its own write alone
  task automatic write_expect(logic [14:0] address, logic [15:0] data, bit accepted, logic [15:0] read_back,
                              string name);
    write_register(address, data);
    expect_rejected(!accepted, name);
    expect_register(address, read_back, name);
  endtask

  // ==========================================================================
  // Counter stimulus
  // ==========================================================================
  longint expected_count [9];

  task automatic clear_expected();
    for (int index = 0; index < 9; index++) begin
      expected_count[index] = 0;
    end
  endtask

  // Random pulses on every counter input for a number of core cycles
  task automatic pulse_counters(int cycles, bit heavy);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      hit_taken   = 2'($urandom);
      stored      = 4'($urandom);
      overflow    = 4'($urandom);
      drop_window = 4'($urandom);
      drop_full   = 4'($urandom);
      drop_xtalk  = heavy ? {5'd31, 5'd31, 5'd31, 5'd31} : 20'($urandom);
      trigger     = 1'($urandom);
      truncated   = 1'($urandom);
      lost        = 1'($urandom);
      expected_count[0] += $countones(hit_taken);
      expected_count[1] += $countones(stored);
      expected_count[2] += $countones(drop_window);
      expected_count[3] += drop_xtalk[4:0] + drop_xtalk[9:5] + drop_xtalk[14:10] + drop_xtalk[19:15];
      expected_count[4] += $countones(overflow);
      expected_count[5] += trigger;
      expected_count[6] += truncated;
      expected_count[7] += lost;
      expected_count[8] += $countones(drop_full);
    end
    @(negedge clk_core);
    hit_taken   = '0;
    stored      = '0;
    overflow    = '0;
    drop_window = '0;
    drop_full   = '0;
    drop_xtalk  = '0;
    trigger     = 1'b0;
    truncated   = 1'b0;
    lost        = 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic check_counters(string name);
    logic [15:0] low;
    logic [15:0] high;
    for (int index = 0; index < 9; index++) begin
      read_register(15'(16'h040 + 2 * index), low);
      read_register(15'(16'h041 + 2 * index), high);
      if ({high, low} !== 32'(expected_count[index])) begin
        $display("ERROR: %s counter %0d reads %h, expected %h", name, index, {high, low}, 32'(expected_count[index]));
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  logic [15:0] data;
  logic [15:0] values [0:47];
  logic [63:0] cal_word;
  int          requests_before;

  initial begin
    reset_n = 1'b0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int word = 0; word < 512; word++) begin
        cal_memory[pipe][word] = {$urandom(), $urandom()};
      end
      cal_delay[pipe] = '0;
      cal_wait[pipe]  = 0;
    end
    cal_ack   = '0;
    cal_rdata = '0;
    clear_expected();
    #($urandom_range(200, 300) * 1.0);

    // A write in the first frame after reset_n rises
    reset_n = 1'b1;
    #3;
    write_register(15'h004, 16'd2000);
    expect_register(15'h004, 16'd2000, "first frame write");
    if (orbit_length !== 12'd2000) begin
      $display("ERROR: orbit_length output %0d after the first frame", orbit_length);
      errors++;
    end

    // Reset values, read and at the ports
    reset_n = 1'b0;
    #200;
    reset_n = 1'b1;
    #500;
    expect_register(15'h000, 16'h5243, "ID");
    expect_register(15'h001, 16'h0802, "VERSION");
    expect_register(15'h002, 16'h0000, "CONTROL");
    expect_register(15'h003, 16'h0000, "STATUS");
    expect_register(15'h004, 16'd3564, "ORBIT_LENGTH");
    expect_register(15'h005, 16'd500, "LATENCY");
    expect_register(15'h006, 16'd16, "XTALK_INTERVAL");
    expect_register(15'h007, 16'h00FF, "LINK_ENABLE");
    for (int tube = 0; tube < 4; tube++) begin
      expect_register(15'(16'h010 + tube), 16'd0, "WIN_LO");
      expect_register(15'(16'h014 + tube), 16'd16, "WIN_HI");
      expect_register(15'(16'h018 + tube), 16'd0, "FINE_LO");
      expect_register(15'(16'h01C + tube), 16'd255, "FINE_HI");
    end
    for (int word = 0; word < 16; word++) begin
      expect_register(15'(16'h020 + word), 16'h0000, "ANODE_MASK");
    end
    for (int index = 0; index < 18; index++) begin
      expect_register(15'(16'h040 + index), 16'h0000, "counter");
    end
    if ({core_reset, link_reset, cal_enable, xtalk_enable} !== 4'b0000 || orbit_length !== 12'd3564
        || latency !== 10'd500 || xtalk_interval !== 12'd16 || link_enable !== 8'hFF || win_lo !== 32'd0
        || win_hi_eff !== {4{8'd16}} || fine_lo !== 32'd0 || fine_hi !== {4{8'd255}} || anode_mask !== '0
        || cal_req !== 2'b00) begin
      $display("ERROR: port values after reset");
      errors++;
    end

    // Write and read back every writable register
    synced = 1'b1;
    expect_register(15'h003, 16'h0001, "STATUS synced");
    write_expect(15'h002, 16'h000C, 1'b1, 16'h000C, "CONTROL");
    if (!cal_enable || !xtalk_enable || core_reset || link_reset) begin
      $display("ERROR: CONTROL bits at the ports");
      errors++;
    end
    write_expect(15'h002, 16'h0000, 1'b1, 16'h0000, "CONTROL");
    write_expect(15'h006, 16'h0ABC, 1'b1, 16'h0ABC, "XTALK_INTERVAL");
    write_expect(15'h007, 16'h005A, 1'b1, 16'h005A, "LINK_ENABLE");
    for (int tube = 0; tube < 4; tube++) begin
      values[tube]     = 16'(8'($urandom_range(0, 255)));
      values[tube + 4] = 16'(8'($urandom_range(0, 255)));
      write_expect(15'(16'h018 + tube), values[tube], 1'b1, values[tube], "FINE_LO");
      write_expect(15'(16'h01C + tube), values[tube + 4], 1'b1, values[tube + 4], "FINE_HI");
    end
    for (int word = 0; word < 16; word++) begin
      values[8 + word] = 16'($urandom);
      write_expect(15'(16'h020 + word), values[8 + word], 1'b1, values[8 + word], "ANODE_MASK");
    end
    for (int tube = 0; tube < 4; tube++) begin
      if (fine_lo[8*tube +: 8] !== values[tube][7:0] || fine_hi[8*tube +: 8] !== values[tube + 4][7:0]) begin
        $display("ERROR: fine window ports of tube %0d", tube);
        errors++;
      end
    end
    for (int word = 0; word < 16; word++) begin
      if (anode_mask[16*word +: 16] !== values[8 + word]) begin
        $display("ERROR: anode mask port word %0d", word);
        errors++;
      end
    end
    if (xtalk_interval !== 12'hABC || link_enable !== 8'h5A) begin
      $display("ERROR: interval or link enable ports");
      errors++;
    end

    // Range rules
    write_expect(15'h004, 16'd1039, 1'b0, 16'd3564, "ORBIT_LENGTH 1039");
    write_expect(15'h004, 16'd1040, 1'b1, 16'd1040, "ORBIT_LENGTH 1040");
    write_expect(15'h004, 16'd4096, 1'b0, 16'd1040, "ORBIT_LENGTH 4096");
    write_expect(15'h004, 16'd4095, 1'b1, 16'd4095, "ORBIT_LENGTH 4095");
    write_expect(15'h004, 16'hF000, 1'b0, 16'd4095, "ORBIT_LENGTH 0xF000");
    write_expect(15'h005, 16'(16 + LATENCY_GUARD - 1), 1'b0, 16'd500, "LATENCY below LAT_MIN");
    write_expect(15'h005, 16'(16 + LATENCY_GUARD), 1'b1, 16'(16 + LATENCY_GUARD), "LATENCY at LAT_MIN");
    write_expect(15'h005, 16'd1001, 1'b0, 16'(16 + LATENCY_GUARD), "LATENCY 1001");
    write_expect(15'h005, 16'd1000, 1'b1, 16'd1000, "LATENCY 1000");
    write_expect(15'h005, 16'd100, 1'b1, 16'd100, "LATENCY 100");

    // Window against latency
    write_expect(15'h014, 16'd200, 1'b1, 16'd200, "WIN_HI 200");
    if (win_hi_eff[7:0] !== 8'(MAX_SPAN)) begin
      $display("ERROR: win_hi_eff %0d, expected the span clamp %0d", win_hi_eff[7:0], MAX_SPAN);
      errors++;
    end
    write_expect(15'h010, 16'd100, 1'b0, 16'd0, "WIN_LO 100 at latency 100");
    write_expect(15'h005, 16'd150, 1'b1, 16'd150, "LATENCY 150");
    write_expect(15'h010, 16'd100, 1'b1, 16'd100, "WIN_LO 100 at latency 150");
    if (win_lo[7:0] !== 8'd100 || win_hi_eff[7:0] !== 8'(100 + MAX_SPAN)) begin
      $display("ERROR: window ports after WIN_LO");
      errors++;
    end
    write_expect(15'h005, 16'(100 + MAX_SPAN + LATENCY_GUARD - 1), 1'b0, 16'd150, "LATENCY below the window");
    write_expect(15'h005, 16'(100 + MAX_SPAN + LATENCY_GUARD), 1'b1, 16'(100 + MAX_SPAN + LATENCY_GUARD),
                 "LATENCY at the window");
    write_expect(15'h017, 16'd145, 1'b1, 16'd145, "WIN_HI 145");
    if (win_hi_eff[31:24] !== 8'(MAX_SPAN)) begin
      $display("ERROR: win_hi_eff of tube 3 is %0d", win_hi_eff[31:24]);
      errors++;
    end
    write_expect(15'h013, 16'd98, 1'b1, 16'd98, "WIN_LO 98");
    write_expect(15'h013, 16'd101, 1'b0, 16'd98, "WIN_LO 101 past latency");
    write_expect(15'h013, 16'd100, 1'b1, 16'd100, "WIN_LO 100 at latency");
    if (win_hi_eff[31:24] !== 8'(100 + MAX_SPAN)) begin
      $display("ERROR: win_hi_eff of tube 3 is %0d", win_hi_eff[31:24]);
      errors++;
    end
    write_expect(15'h005, 16'd1000, 1'b1, 16'd1000, "LATENCY 1000 again");

    // Read-only and unmapped addresses
    write_expect(15'h000, 16'h1234, 1'b0, 16'h5243, "ID write");
    write_expect(15'h001, 16'h1234, 1'b0, 16'h0802, "VERSION write");
    write_register(15'h003, 16'h0000);
    expect_rejected(1'b1, "STATUS write");
    write_expect(15'h040, 16'h1234, 1'b0, 16'h0000, "counter write");
    write_expect(15'h051, 16'h1234, 1'b0, 16'h0000, "counter write");
    write_expect(15'h008, 16'h1234, 1'b0, 16'h0000, "unmapped 0x008");
    write_expect(15'h030, 16'h1234, 1'b0, 16'h0000, "unmapped 0x030");
    write_expect(15'h052, 16'h1234, 1'b0, 16'h0000, "unmapped 0x052");
    write_expect(15'h0FFF, 16'h1234, 1'b0, 16'h0000, "unmapped 0x0FFF");
    write_expect(15'h2000, 16'h1234, 1'b0, 16'h0000, "unmapped 0x2000");
    write_expect(15'h006, 16'h0010, 1'b1, 16'h0010, "accepted write after the clearing read");

    // Rejected held through accepted writes, core_reset and other reads
    write_register(15'h004, 16'd1039);
    write_register(15'h006, 16'h0020);
    write_register(15'h002, 16'h0001);
    write_register(15'h002, 16'h0000);
    cal_word = {$urandom(), $urandom()};
    for (int quarter = 0; quarter < 4; quarter++) begin
      write_register({3'b001, 1'b0, 9'd300, 2'(quarter)}, cal_word[16*quarter +: 16]);
    end
    expect_register(15'h006, 16'h0020, "XTALK_INTERVAL write while rejected is held");
    expect_register(15'h002, 16'h0000, "CONTROL writes while rejected is held");
    expect_register({3'b001, 1'b0, 9'd300, 2'd3}, cal_word[63:48], "calibration write while rejected is held");
    expect_rejected(1'b1, "rejected write, then accepted writes");
    expect_rejected(1'b0, "second STATUS read after a rejected write");

    // A rejected write right after the clearing read sets it again
    write_register(15'h000, 16'h1234);
    expect_rejected(1'b1, "rejected write before the clearing read");
    write_register(15'h001, 16'h1234);
    expect_rejected(1'b1, "rejected write right after the clearing read");
    expect_rejected(1'b0, "STATUS read after the second clearing read");

    // A cut STATUS read clears only once it has made its read
    write_register(15'h000, 16'h1234);
    frame(1'b0, 15'h003, 16'h0000, data, 12);
    expect_rejected(1'b1, "STATUS read cut before its 16th edge");
    write_register(15'h000, 16'h1234);
    frame(1'b0, 15'h003, 16'h0000, data, 20);
    expect_rejected(1'b0, "STATUS read cut after its 16th edge");

    // Cut frames do nothing
    for (int cut = 1; cut < 40; cut += 3) begin
      frame(1'b1, 15'h007, 16'h00C3, data, cut);
      expect_register(15'h007, 16'h005A, "LINK_ENABLE after a cut frame");
    end
    write_expect(15'h007, 16'h00C3, 1'b1, 16'h00C3, "LINK_ENABLE after the cut frames");
    if (link_enable !== 8'hC3) begin
      $display("ERROR: link_enable port after a whole frame");
      errors++;
    end

    // Calibration staging and commit
    requests_before = cal_requests;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int trial = 0; trial < 6; trial++) begin
        logic [8:0]  word;
        logic [14:0] base;
        word     = 9'($urandom);
        base     = {3'b001, 1'(pipe), word, 2'b00};
        cal_word = {$urandom(), $urandom()};
        for (int quarter = 0; quarter < 4; quarter++) begin
          write_register(base + 15'(quarter), cal_word[16*quarter +: 16]);
        end
        if (cal_memory[pipe][word] !== cal_word) begin
          $display("ERROR: calibration word %0d of pipe %0d is %h, expected %h", word, pipe, cal_memory[pipe][word],
                   cal_word);
          errors++;
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
          expect_register(base + 15'(quarter), cal_word[16*quarter +: 16], "calibration read");
        end
        expect_rejected(1'b0, "calibration write");
      end
    end
    // A staging write alone leaves the SRAM alone
    cal_word = cal_memory[1][9'd5];
    write_register({3'b001, 1'b1, 9'd5, 2'd1}, 16'hBEEF);
    if (cal_memory[1][9'd5] !== cal_word) begin
      $display("ERROR: a staging write reached the SRAM");
      errors++;
    end
    if (cal_requests != requests_before + 2 * 6 * 5) begin
      $display("ERROR: %0d calibration requests, expected %0d", cal_requests - requests_before, 2 * 6 * 5);
      errors++;
    end

    // A late acknowledge gives all ones, and the next read is whole again
    for (int trial = 0; trial < 6; trial++) begin
      cal_slow = 1'b1;
      read_register({3'b001, 1'b0, 9'd7, 2'd0}, data);
      if (data !== 16'hFFFF) begin
        $display("ERROR: read without acknowledge gives %h, expected all ones", data);
        errors++;
      end
      #5us;
      cal_slow = 1'b0;
      expect_register({3'b001, 1'b1, 9'd8, 2'd1}, cal_memory[1][9'd8][31:16], "read after a late acknowledge");
    end
    expect_register({3'b001, 1'b0, 9'd7, 2'd2}, cal_memory[0][9'd7][47:32], "read after a late acknowledge");
    expect_register(15'h007, 16'h00C3, "register read after a late acknowledge");

    // Cut read frames, then whole reads
    for (int cut = 2; cut < 40; cut += 5) begin
      frame(1'b0, 15'h000, 16'h0000, data, cut);
      expect_register(15'h000, 16'h5243, "ID after a cut read frame");
    end

    // Counters, snapshot and clears
    clear_expected();
    pulse_counters(700, 1'b1);
    pulse_counters(300, 1'b0);
    check_counters("counting");
    read_register(15'h046, data);
    pulse_counters(600, 1'b1);
    read_register(15'h047, data);
    if (data !== 16'(32'(expected_count[3] - 600 * 124) >> 16)) begin
      $display("ERROR: HI read %h does not return the snapshot %h", data, 16'(32'(expected_count[3] - 600 * 124) >> 16));
      errors++;
    end
    check_counters("after snapshot");
    write_register(15'h002, 16'h0001);
    if (!core_reset) begin
      $display("ERROR: core_reset not set");
      errors++;
    end
    // Calibration in core_reset: no request to a pipe in reset, reads all ones, writes rejected
    requests_before = cal_requests;
    cal_word = cal_memory[0][9'd12];
    read_register({3'b001, 1'b0, 9'd12, 2'd0}, data);
    if (data !== 16'hFFFF) begin
      $display("ERROR: calibration read in core_reset gives %h, expected all ones", data);
      errors++;
    end
    write_register({3'b001, 1'b0, 9'd12, 2'd3}, 16'h1234);
    expect_rejected(1'b1, "calibration write in core_reset");
    if (cal_requests != requests_before || cal_memory[0][9'd12] !== cal_word) begin
      $display("ERROR: a calibration access reached a pipe in core_reset");
      errors++;
    end
    write_register(15'h002, 16'h0000);
    expect_register({3'b001, 1'b0, 9'd12, 2'd1}, cal_word[31:16], "calibration read after core_reset");
    clear_expected();
    check_counters("after core_reset");
    // Counter 3 read just after its carries into bits 16 and 24, at 124 a cycle
    pulse_counters(529, 1'b1);
    check_counters("just past bit 16");
    pulse_counters(135301 - 529, 1'b1);
    check_counters("just past bit 24");
    expect_register(15'h005, 16'd1000, "LATENCY survives core_reset");
    pulse_counters(50, 1'b0);
    reset_n = 1'b0;
    #150;
    reset_n = 1'b1;
    #200;
    clear_expected();
    check_counters("after reset_n");

    // reset_n clears rejected
    write_register(15'h004, 16'd1039);
    reset_n = 1'b0;
    #150;
    reset_n = 1'b1;
    #200;
    expect_rejected(1'b0, "reset_n after a rejected write");

    if (errors == 0) begin
      $display("FIGURE spi_frames %0d", frames_done);
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
