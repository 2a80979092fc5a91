// ============================================================================
// spi_regs.sv : SPI slave, register file and status counters
// ============================================================================
module spi_regs
  import rcc_pkg::*;
(
  input  logic          spi_clk,
  input  logic          rst_spi_n,
  input  logic          test_mode,
  input  logic          spi_cs_n,
  input  logic          spi_mosi,
  output logic          spi_miso,
  output logic          spi_miso_en,

  input  logic          clk_core,
  input  logic          rst_core_n,

  output logic          core_reset,
  output logic          link_reset,
  output logic          cal_enable,
  output logic          xtalk_enable,
  output logic [11:0]   orbit_length,
  output logic [9:0]    latency,
  output logic [11:0]   xtalk_interval,
  output logic [7:0]    link_enable,
  output logic [31:0]   win_lo,
  output logic [31:0]   win_hi_eff,
  output logic [31:0]   fine_lo,
  output logic [31:0]   fine_hi,
  output logic [255:0]  anode_mask,

  output logic [1:0]    cal_req,
  output logic          cal_write,
  output logic [8:0]    cal_addr,
  output logic [63:0]   cal_wdata,
  input  logic [127:0]  cal_rdata,
  input  logic [1:0]    cal_ack,

  input  logic          synced,
  input  logic [1:0]    hit_taken,
  input  logic [3:0]    stored,
  input  logic [3:0]    overflow,
  input  logic [3:0]    drop_window,
  input  logic [19:0]   drop_xtalk,
  input  logic [3:0]    drop_full,
  input  logic          trigger,
  input  logic          truncated,
  input  logic          lost
);

  localparam logic [15:0] CHIP_ID     = 16'h5243;
  localparam logic [7:0]  REVISION    = 8'h02;

  localparam logic [1:0]  ACCESS_IDLE    = 2'd0;
  localparam logic [1:0]  ACCESS_EXECUTE = 2'd1;
  localparam logic [1:0]  ACCESS_CAL     = 2'd2;
  localparam logic [1:0]  ACCESS_DECODE  = 2'd3;

  // ==========================================================================
  // SPI side
  // ==========================================================================
  logic        request_toggle;
  logic        request_write;
  logic [14:0] request_address;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [15:0] read_data;

  spi_slave u_slave (
    .spi_clk         (spi_clk),
    .rst_spi_n       (rst_spi_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data)
  );

  // The pad stays released in test mode
  assign spi_miso_en = !spi_cs_n && !test_mode;

  // ==========================================================================
  // Request crossing
  // ==========================================================================
  logic request_sync;
  logic request_taken;

  sync_cell u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // ==========================================================================
  // Register file state
  // ==========================================================================
  logic [7:0]  win_lo_value  [4];
  logic [7:0]  win_hi_value  [4];
  logic [7:0]  hi_eff_value  [4];
  logic [7:0]  fine_lo_value [4];
  logic [7:0]  fine_hi_value [4];
  logic [15:0] mask_value    [16];
  logic        rejected;
  logic [15:0] snapshot;
  logic [47:0] staging;

  for (genvar tube = 0; tube < 4; tube++) begin : g_tube_out
    assign win_lo[8*tube +: 8]     = win_lo_value[tube];
    assign win_hi_eff[8*tube +: 8] = hi_eff_value[tube];
    assign fine_lo[8*tube +: 8]    = fine_lo_value[tube];
    assign fine_hi[8*tube +: 8]    = fine_hi_value[tube];
  end

  for (genvar word = 0; word < 16; word++) begin : g_mask_out
    assign anode_mask[16*word +: 16] = mask_value[word];
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic [1:0]  access_step;
  logic        access_write;
  logic [14:0] access_address;
  logic [15:0] access_data;

  logic        access_cal;
  logic        access_low;
  logic [6:0]  register;
  logic        cal_pipe;
  logic [1:0]  cal_quarter;
  logic [1:0]  tube;

  assign access_cal  = (access_address[14:12] == 3'b001);
  assign access_low  = (access_address[14:7] == 8'd0);
  assign register    = access_address[6:0];
  assign cal_pipe    = access_address[11];
  assign cal_quarter = access_address[1:0];
  assign tube        = access_address[1:0];

  // Window rule for a write to WIN_LO or WIN_HI
  logic        window_low;
  logic        window_high;
  logic [1:0]  window_tube;
  logic [7:0]  low_candidate;
  logic [7:0]  high_candidate;
  logic [8:0]  span_limit;
  logic [7:0]  new_hi_eff;
  logic        window_ok;
  logic [10:0] latency_room;

  assign low_candidate  = window_low ? access_data[7:0] : win_lo_value[window_tube];
  assign high_candidate = window_high ? access_data[7:0] : win_hi_value[window_tube];
  assign span_limit     = {1'b0, low_candidate} + 9'(MAX_SPAN);
  assign new_hi_eff     = ({1'b0, high_candidate} < span_limit) ? high_candidate : span_limit[7:0];
  assign window_ok      = !latency_room[10] && ({2'b00, new_hi_eff} <= latency_room[9:0]);

  // Latency that every tube's window allows
  logic [3:0]  latency_fits;

  for (genvar index = 0; index < 4; index++) begin : g_latency_fits
    assign latency_fits[index] = (access_data >= {8'd0, hi_eff_value[index]} + 16'(LATENCY_GUARD));
  end

  // ==========================================================================
  // Write acceptance
  // ==========================================================================
  logic write_ok;

  always_comb begin
    write_ok = 1'b0;
    if (access_cal) begin
      write_ok = !core_reset;
    end else if (access_low) begin
      case (register)
        7'h02:   write_ok = 1'b1;
        7'h04:   write_ok = (access_data >= 16'(ORBIT_MIN)) && (access_data <= 16'd4095);
        7'h05:   write_ok = (&latency_fits) && (access_data <= 16'(LATENCY_MAX));
        7'h06:   write_ok = 1'b1;
        7'h07:   write_ok = 1'b1;
        default: write_ok = (register >= 7'h10 && register <= 7'h17) ? window_ok : (register >= 7'h18 && register <= 7'h2F);
      endcase
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  logic [287:0] counters;
  logic [31:0]  counter_value;
  logic [15:0]  register_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < 9; index++) begin
      if (register[4:1] == 4'(index)) begin
        counter_value = counters[32*index +: 32];
      end
    end
  end

  always_comb begin
    register_value = '0;
    if (access_low) begin
      case (register)
        7'h00:   register_value = CHIP_ID;
        7'h01:   register_value = {8'(WINDOW_DEPTH), REVISION};
        7'h02:   register_value = {12'd0, xtalk_enable, cal_enable, link_reset, core_reset};
        7'h03:   register_value = {14'd0, rejected, synced};
        7'h04:   register_value = {4'd0, orbit_length};
        7'h05:   register_value = {6'd0, latency};
        7'h06:   register_value = {4'd0, xtalk_interval};
        7'h07:   register_value = {8'd0, link_enable};
        default: begin
          if (register >= 7'h10 && register <= 7'h13) begin
            register_value = {8'd0, win_lo_value[tube]};
          end else if (register >= 7'h14 && register <= 7'h17) begin
            register_value = {8'd0, win_hi_value[tube]};
          end else if (register >= 7'h18 && register <= 7'h1B) begin
            register_value = {8'd0, fine_lo_value[tube]};
          end else if (register >= 7'h1C && register <= 7'h1F) begin
            register_value = {8'd0, fine_hi_value[tube]};
          end else if (register >= 7'h20 && register <= 7'h2F) begin
            register_value = mask_value[register[3:0]];
          end else if (register >= 7'h40 && register <= 7'h51) begin
            register_value = register[0] ? snapshot : counter_value[15:0];
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Access sequence and registers
  // ==========================================================================
  logic        access_done;
  logic [63:0] cal_pair;
  logic        write_accept;
  logic [7:0]  hi_eff_write;

  assign cal_pair    = cal_pipe ? cal_rdata[127:64] : cal_rdata[63:0];

  // The access registers hold still until the pipe acknowledges
  assign cal_write = access_write;
  assign cal_addr  = access_address[10:2];
  assign cal_wdata = {access_data, staging};
  // The pipes do not answer in core_reset, so a calibration access then ends at once
  assign access_done = ((access_step == ACCESS_EXECUTE) && !(access_cal && !core_reset && (!access_write || cal_quarter == 2'd3)))
                    || ((access_step == ACCESS_CAL) && (cal_ack[cal_pipe] || core_reset));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_taken  <= 1'b0;
      access_step    <= ACCESS_IDLE;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      ack_toggle     <= 1'b0;
      read_data      <= '0;
      cal_req        <= '0;
      staging        <= '0;
      snapshot       <= '0;
      rejected       <= 1'b0;
      write_accept   <= 1'b0;
      window_low     <= 1'b0;
      window_high    <= 1'b0;
      window_tube    <= '0;
      hi_eff_write   <= '0;
      latency_room   <= 11'd500 - 11'(LATENCY_GUARD);
      core_reset     <= 1'b0;
      link_reset     <= 1'b0;
      cal_enable     <= 1'b0;
      xtalk_enable   <= 1'b0;
      orbit_length   <= 12'd3564;
      latency        <= 10'd500;
      xtalk_interval <= 12'd16;
      link_enable    <= 8'hFF;
      for (int index = 0; index < 4; index++) begin
        win_lo_value[index]  <= 8'd0;
        win_hi_value[index]  <= 8'd16;
        hi_eff_value[index]  <= 8'd16;
        fine_lo_value[index] <= 8'd0;
        fine_hi_value[index] <= 8'd255;
      end
      for (int index = 0; index < 16; index++) begin
        mask_value[index] <= '0;
      end
    end else begin
      cal_req <= '0;

      // Registered from the latency, which changes only in an earlier access
      latency_room <= {1'b0, latency} - 11'(LATENCY_GUARD);

      // Held request, stable since the toggle crossed
      if (access_step == ACCESS_IDLE && request_sync != request_taken) begin
        request_taken  <= request_sync;
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
        access_step    <= ACCESS_DECODE;
        window_low     <= (request_address[6:2] == 5'b00100);
        window_high    <= (request_address[6:2] == 5'b00101);
        window_tube    <= request_address[1:0];
      end

      // Acceptance and window bound a cycle ahead of the register writes
      if (access_step == ACCESS_DECODE) begin
        access_step  <= ACCESS_EXECUTE;
        write_accept <= write_ok;
        hi_eff_write <= new_hi_eff;
      end

      if (access_step == ACCESS_EXECUTE) begin
        access_step <= ACCESS_IDLE;

        // Reads
        if (!access_write) begin
          read_data <= register_value;
          if (access_low && register >= 7'h40 && register <= 7'h51 && !register[0]) begin
            snapshot <= counter_value[31:16];
          end
          if (access_low && register == 7'h03) begin
            rejected <= 1'b0;
          end
          if (access_cal && core_reset) begin
            read_data <= 16'hFFFF;
          end else if (access_cal) begin
            cal_req[cal_pipe] <= 1'b1;
            access_step       <= ACCESS_CAL;
          end
        end

        // Writes
        if (access_write && !write_accept) begin
          rejected <= 1'b1;
        end
        if (access_write && write_accept) begin
          if (access_cal) begin
            if (cal_quarter == 2'd3) begin
              cal_req[cal_pipe] <= 1'b1;
              access_step       <= ACCESS_CAL;
            end else begin
              // Fixed slices: the synthesis reader turned a variable part-select write into a
              // shift by a negative amount, which did not behave as the RTL simulated
              case (cal_quarter)
                2'd0:    staging[15:0]  <= access_data;
                2'd1:    staging[31:16] <= access_data;
                default: staging[47:32] <= access_data;
              endcase
            end
          end else begin
            case (register)
              7'h02: begin
                core_reset   <= access_data[0];
                link_reset   <= access_data[1];
                cal_enable   <= access_data[2];
                xtalk_enable <= access_data[3];
              end
              7'h04:   orbit_length   <= access_data[11:0];
              7'h05:   latency        <= access_data[9:0];
              7'h06:   xtalk_interval <= access_data[11:0];
              7'h07:   link_enable    <= access_data[7:0];
              default: begin
                if (register >= 7'h10 && register <= 7'h13) begin
                  win_lo_value[tube] <= access_data[7:0];
                  hi_eff_value[tube] <= hi_eff_write;
                end else if (register >= 7'h14 && register <= 7'h17) begin
                  win_hi_value[tube] <= access_data[7:0];
                  hi_eff_value[tube] <= hi_eff_write;
                end else if (register >= 7'h18 && register <= 7'h1B) begin
                  fine_lo_value[tube] <= access_data[7:0];
                end else if (register >= 7'h1C && register <= 7'h1F) begin
                  fine_hi_value[tube] <= access_data[7:0];
                end else begin
                  mask_value[register[3:0]] <= access_data;
                end
              end
            endcase
          end
        end
      end

      // Calibration answer
      if (access_step == ACCESS_CAL && cal_ack[cal_pipe]) begin
        access_step <= ACCESS_IDLE;
        if (!access_write) begin
          read_data <= cal_pair[16*cal_quarter +: 16];
        end
      end else if (access_step == ACCESS_CAL && core_reset) begin
        access_step <= ACCESS_IDLE;
        if (!access_write) begin
          read_data <= 16'hFFFF;
        end
      end

      if (access_done) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================
  spi_counters u_counters (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .clear       (core_reset),
    .hit_taken   (hit_taken),
    .stored      (stored),
    .overflow    (overflow),
    .drop_window (drop_window),
    .drop_xtalk  (drop_xtalk),
    .drop_full   (drop_full),
    .trigger     (trigger),
    .truncated   (truncated),
    .lost        (lost),
    .counters    (counters)
  );

endmodule
