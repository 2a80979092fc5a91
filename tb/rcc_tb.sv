// ============================================================================
// rcc_tb.sv : chip testbench, checked against the reference model
// ============================================================================
`timescale 1ns / 1ps

module rcc_tb;

  // --------------------------------------------------------------------------
  // Sizes and record codes
  // --------------------------------------------------------------------------
  localparam int STIM_MAX   = 131072;
  localparam int EXPECT_MAX = 65536;
  localparam int OBS_MAX    = 32768;
  localparam int EVENT_MAX  = 4096;
  localparam int READ_MAX   = 1024;
  localparam int CYCLE_MAX  = 262144;
  localparam int EVENT_WAIT = 150;

  localparam logic [7:0] OP_PARAM     = 8'h01;
  localparam logic [7:0] OP_LINK      = 8'h10;
  localparam logic [7:0] OP_LINK_PART = 8'h18;
  localparam logic [7:0] OP_TRIG      = 8'h20;
  localparam logic [7:0] OP_BXZ       = 8'h21;
  localparam logic [7:0] OP_BUSY      = 8'h22;
  localparam logic [7:0] OP_SPI_WRITE = 8'h30;
  localparam logic [7:0] OP_SPI_READ  = 8'h31;
  localparam logic [7:0] OP_SPI_CUT   = 8'h32;
  localparam logic [7:0] OP_SPI_LONG  = 8'h33;
  localparam logic [7:0] OP_FIGURE    = 8'h34;
  localparam logic [7:0] OP_RULES     = 8'h35;
  localparam logic [7:0] OP_SPI_LATE  = 8'h36;
  localparam logic [7:0] OP_RESET_N   = 8'h40;
  localparam logic [7:0] OP_BX_PAUSE  = 8'h41;
  localparam logic [7:0] OP_SHIFT     = 8'h42;
  localparam logic [7:0] OP_TAGS      = 8'h43;
  localparam logic [7:0] OP_END       = 8'h7F;

  localparam logic [3:0] EXP_EVENT = 4'h1;
  localparam logic [3:0] EXP_ALT   = 4'h2;
  localparam logic [3:0] EXP_WORD  = 4'h3;
  localparam logic [3:0] EXP_READ  = 4'h4;
  localparam logic [3:0] EXP_RANGE = 4'h6;
  localparam logic [3:0] EXP_END   = 4'hF;

  localparam real BX_PERIOD_NS = 24.95;
  localparam real BX_PHASE_NS  = 7.3;
  localparam real SPI_HALF_NS  = 50.0;
  localparam real RESET_MIN_NS = 100.0;
  localparam real RESET_GAP_NS = 50.0;

  localparam int ORBIT_MIN   = 1040;
  localparam int ORBIT_MAX   = 4095;
  localparam int SLOTS       = 1024;
  localparam int CHAIN_CHECK = 64;

  // --------------------------------------------------------------------------
  // Chip pins
  // --------------------------------------------------------------------------
  logic [3:0]  link_data [8];
  logic [7:0]  link_frame;
  wire  [15:0] ro_data;
  wire         ro_valid;
  logic        ro_busy;
  logic        clk_core;
  logic        clk_bx;
  logic        bx_zero;
  logic        trig_accept;
  logic        reset_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        scan_en;
  logic        test_mode;

  rcc_top dut (
    .link1_data  (link_data[0]),
    .link1_frame (link_frame[0]),
    .link2_data  (link_data[1]),
    .link2_frame (link_frame[1]),
    .link3_data  (link_data[2]),
    .link3_frame (link_frame[2]),
    .link4_data  (link_data[3]),
    .link4_frame (link_frame[3]),
    .link5_data  (link_data[4]),
    .link5_frame (link_frame[4]),
    .link6_data  (link_data[5]),
    .link6_frame (link_frame[5]),
    .link7_data  (link_data[6]),
    .link7_frame (link_frame[6]),
    .link8_data  (link_data[7]),
    .link8_frame (link_frame[7]),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_busy     (ro_busy),
    .clk_core    (clk_core),
    .clk_bx      (clk_bx),
    .bx_zero     (bx_zero),
    .trig_accept (trig_accept),
    .reset_n     (reset_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // --------------------------------------------------------------------------
  // Run selection and test data
  // --------------------------------------------------------------------------
  string       test_name;
  string       cases_dir;
  logic [63:0] stim [STIM_MAX];
  logic [63:0] expect_rec [EXPECT_MAX];
  int          stim_count;
  int          stim_next;
  int          end_cycle;
  int          errors;
  real         core_period_ns;

  initial begin
    core_period_ns = 8.316;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // Every run starts from the project's root, so a copy of the sources names its own cases
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/top";
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("rcc_tb: clk_core period %0.3f ns", core_period_ns);
    end
    for (int index = 0; index < STIM_MAX; index++) begin
      stim[index] = {OP_END, 56'hFF_FFFF_FFFF_FFFF};
    end
    for (int index = 0; index < EXPECT_MAX; index++) begin
      expect_rec[index] = {EXP_END, 60'h0};
    end
    $readmemh({cases_dir, "/", test_name, "_stim.hex"}, stim);
    $readmemh({cases_dir, "/", test_name, "_expect.hex"}, expect_rec);
    stim_count = 0;
    end_cycle = -1;
    while (stim_count < STIM_MAX && stim[stim_count][63:56] != OP_END) begin
      stim_count++;
    end
    if (stim_count < STIM_MAX && stim[stim_count][55:32] != 24'hFFFFFF) begin
      end_cycle = int'(stim[stim_count][55:32]);
    end
    $display("rcc_tb: run %s, %0d stimulus records, ends at bunch clock %0d",
             test_name, stim_count, end_cycle);
  end

  // --------------------------------------------------------------------------
  // Clocks: clk_core and clk_bx run free and asynchronous
  // --------------------------------------------------------------------------
  initial begin
    clk_core = 1'b0;
    #1.9;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // A pause set at a falling edge holds clk_bx low that much longer, so that a
  // reset can be given with the bunch clock stopped
  real bx_pause_ns;

  initial begin
    clk_bx = 1'b0;
    bx_pause_ns = 0.0;
    #(BX_PHASE_NS);
    forever begin
      clk_bx = 1'b1;
      #(BX_PERIOD_NS / 2.0);
      clk_bx = 1'b0;
      #(BX_PERIOD_NS / 2.0);
      if (bx_pause_ns > 0.0) begin
        #(bx_pause_ns);
        bx_pause_ns = 0.0;
      end
    end
  end

  int bx_edge;
  initial bx_edge = 0;
  always @(posedge clk_bx) begin
    bx_edge = bx_edge + 1;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #1000;
    if (end_cycle < 0) begin
      $display("rcc_tb: ERROR no stimulus for run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    #((end_cycle + 3000) * BX_PERIOD_NS);
    $display("rcc_tb: ERROR watchdog at %0t, run %s did not end", $time, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Reset, scan and test pins
  // --------------------------------------------------------------------------
  initial begin
    scan_en      = 1'b0;
    test_mode    = 1'b0;

    // A two-state start clears nothing on a level held from time zero, and a reset synchronizer
    // that starts low passes no falling edge on. Two pulses of at least the minimum length are
    // given, so that every synchronizer has released before the second fall reaches each
    // asynchronous clear, also behind a closed clock gate.
    reset_n      = 1'b1;
    #1;
    reset_n      = 1'b0;
    #(RESET_MIN_NS);
    reset_n      = 1'b1;
    #(RESET_GAP_NS);
    reset_n      = 1'b0;
    #(BX_PHASE_NS + 10.5 * BX_PERIOD_NS - 1.0 - RESET_MIN_NS - RESET_GAP_NS);
    reset_n      = 1'b1;
  end

  // A write frame may follow 1 ns after the release: {1, address, data} in 'follow'
  task automatic pulse_reset(input int offset_ps, input int length_ns, input logic [31:0] follow);
    #(offset_ps / 1000.0);
    reset_n = 1'b0;
    #(length_ns * 1.0);
    reset_n = 1'b1;
    if (follow[31]) begin
      #1.0;
      spi_frame(1'b1, follow[30:16], follow[15:0], 40, -1);
    end
  endtask

  // --------------------------------------------------------------------------
  // SPI master, mode 0, 100 ns sclk
  // --------------------------------------------------------------------------
  logic [15:0] read_value [READ_MAX];
  logic [14:0] read_address [READ_MAX];
  int          read_cycle [READ_MAX];
  logic        spi_running;

  // Frames of 'bits' rising edges: 40 for a full frame, fewer for a cut one.
  // MISO is sampled on the falling edge, half a bit after it changes.
  task automatic spi_frame(input logic write, input logic [14:0] address, input logic [15:0] data,
                           input int bits, input int index);
    logic [39:0] frame;
    logic [15:0] received;
    if (spi_running) begin
      $display("rcc_tb: ERROR at %0t SPI frame started while another runs", $time);
      errors++;
    end
    spi_running = 1'b1;
    frame = {write, address, 8'h00, data};
    received = 16'h0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    for (int edge_index = 1; edge_index <= bits; edge_index++) begin
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (edge_index >= 24 && edge_index < 40) begin
        received[39 - edge_index] = spi_miso;
      end
      spi_mosi = (edge_index < 40) ? frame[39 - edge_index] : 1'b1;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (!write && index >= 0) begin
      read_value[index] = received;
    end
    spi_running = 1'b0;
  endtask

  // spi_cs_n rises at 2 ns for the same reason as the power-on reset falls at 1 ns: the
  // frame clear then has an edge in a two-state start
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    spi_running = 1'b0;
    for (int index = 0; index < READ_MAX; index++) begin
      read_value[index] = 16'hxxxx;
      read_address[index] = 15'h0;
      read_cycle[index] = 0;
    end
    #2;
    spi_cs_n = 1'b1;
  end

  // Bunch clocks with ro_busy high so far, to bound how late an event may come
  int busy_total;
  int busy_count_at [CYCLE_MAX];
  initial busy_total = 0;
  always @(negedge clk_bx) begin
    if (ro_busy) begin
      busy_total++;
    end
    if (bx_edge < CYCLE_MAX) begin
      busy_count_at[bx_edge] = busy_total;
    end
  end

  always @(negedge clk_bx) begin
    if (reset_n && spi_cs_n && !spi_running && bx_edge > 12 && spi_miso === 1'b1) begin
      $display("rcc_tb: ERROR at %0t spi_miso driven high while spi_cs_n is high", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus: applied on the clk_bx falling edge before the edge that samples it
  // --------------------------------------------------------------------------
  logic [31:0] link_word [8];
  int          link_left [8];
  logic [31:0] param;
  logic [15:0] idle_noise;
  int          busy_edge;
  logic        ending;

  initial begin
    for (int link = 0; link < 8; link++) begin
      link_data[link] = 4'h0;
      link_word[link] = 32'h0;
      link_left[link] = 0;
    end
    link_frame  = 8'h00;
    bx_zero     = 1'b0;
    trig_accept = 1'b0;
    ro_busy     = 1'b0;
    param       = 32'h0;
    idle_noise  = 16'hACE1;
    busy_edge   = 0;
    stim_next   = 0;
    errors      = 0;
    ending      = 1'b0;
  end

  always @(negedge clk_bx) begin
    int          cycle;
    logic [63:0] record;
    logic [7:0]  code;
    logic [31:0] argument;

    cycle = bx_edge + 1;
    bx_zero = 1'b0;
    trig_accept = 1'b0;
    idle_noise = {idle_noise[14:0], idle_noise[15] ^ idle_noise[13] ^ idle_noise[12] ^ idle_noise[10]};

    // Nibbles in flight, most significant first
    for (int link = 0; link < 8; link++) begin
      link_frame[link] = 1'b0;
      if (link_left[link] > 0) begin
        link_data[link] = link_word[link][31:28];
        link_word[link] = {link_word[link][27:0], 4'h0};
        link_left[link]--;
      end else begin
        link_data[link] = idle_noise[link +: 4];
      end
    end

    while (stim_next < stim_count && int'(stim[stim_next][55:32]) <= cycle) begin
      record = stim[stim_next];
      code = record[63:56];
      argument = record[31:0];
      if (int'(record[55:32]) < cycle) begin
        $display("rcc_tb: ERROR stimulus record %0d for cycle %0d came late", stim_next,
                 int'(record[55:32]));
        errors++;
      end
      stim_next++;
      if (code >= OP_LINK && code < OP_LINK + 8) begin
        start_word(int'(code) - int'(OP_LINK), argument, 8);
      end else if (code >= OP_LINK_PART && code < OP_LINK_PART + 8) begin
        start_word(int'(code) - int'(OP_LINK_PART), argument, int'(param));
      end else begin
        case (code)
          OP_PARAM: param = argument;
          OP_TRIG: trig_accept = 1'b1;
          OP_BXZ: bx_zero = 1'b1;
          OP_BUSY: begin
            if (argument[0] && !ro_busy) begin
              busy_edge = cycle;
            end
            ro_busy = argument[0];
          end
          OP_SPI_WRITE: fork
            automatic logic [31:0] frame_argument = argument;
            spi_frame(1'b1, frame_argument[30:16], frame_argument[15:0], 40, -1);
          join_none
          OP_SPI_READ: begin
            read_address[argument[9:0]] = argument[30:16];
            read_cycle[argument[9:0]] = cycle;
            fork
              automatic logic [31:0] frame_argument = argument;
              spi_frame(1'b0, frame_argument[30:16], 16'h0, 40, int'(frame_argument[15:0]));
            join_none
          end
          OP_SPI_CUT: fork
            automatic logic [31:0] frame_argument = argument;
            automatic int frame_bits = int'(param);
            spi_frame(1'b1, frame_argument[30:16], frame_argument[15:0], frame_bits, -1);
          join_none
          OP_SPI_LATE: fork
            automatic logic [31:0] frame_argument = argument;
            automatic real frame_delay_ns = real'(param) / 1000.0;
            begin
              #(frame_delay_ns);
              spi_frame(1'b1, frame_argument[30:16], frame_argument[15:0], 40, -1);
            end
          join_none
          OP_SPI_LONG: fork
            automatic logic [31:0] frame_argument = argument;
            automatic int frame_bits = 40 + int'(param);
            spi_frame(1'b1, frame_argument[30:16], frame_argument[15:0], frame_bits, -1);
          join_none
          OP_RESET_N: begin
            fork
              automatic logic [31:0] reset_argument = argument;
              automatic logic [31:0] follow = param;
              pulse_reset(int'(reset_argument[31:16]), int'(reset_argument[15:0]), follow);
            join_none
            param = 32'h0;
          end
          OP_BX_PAUSE: bx_pause_ns = real'(argument);
          OP_SHIFT: fork
            automatic logic [31:0] shift_argument = argument;
            shift_mode_spell(shift_argument[31], int'(shift_argument[15:0]));
          join_none
          OP_TAGS: check_tags();
          OP_FIGURE: print_figure(int'(argument[31:16]), int'(argument[15:0]), int'(param));
          OP_RULES: check_rules(int'(argument[15:0]));
          default: begin
            $display("rcc_tb: ERROR unknown stimulus code %02h", code);
            errors++;
          end
        endcase
      end
    end

    if (end_cycle >= 0 && cycle >= end_cycle && !ending) begin
      ending = 1'b1;
      finish_run();
    end
  end

  task automatic start_word(input int link, input logic [31:0] word, input int nibbles);
    link_frame[link] = 1'b1;
    link_data[link] = word[31:28];
    link_word[link] = {word[27:0], 4'h0};
    link_left[link] = nibbles - 1;
  endtask

  // --------------------------------------------------------------------------
  // Board model: takes ro_data words and frames events by the header bit
  // --------------------------------------------------------------------------
  logic [15:0] obs_word [OBS_MAX];
  int          obs_count;
  int          event_start [EVENT_MAX];
  int          event_length [EVENT_MAX];
  int          event_cycle [EVENT_MAX];
  int          event_count;
  int          expect_left;
  int          headers_seen;
  int          truncated_seen;
  int          lost_seen;
  logic        lost_saturated;
  int          last_offset;
  int          last_fine;
  logic [15:0] pending_a;

  initial begin
    obs_count      = 0;
    event_count    = 0;
    expect_left    = 0;
    headers_seen   = 0;
    truncated_seen = 0;
    lost_seen      = 0;
    lost_saturated = 1'b0;
  end

  // Outputs are judged only once reset has acted
  bit reset_seen = 1'b0;

  always @(negedge clk_bx) begin
    if (!reset_n) begin
      if (ro_valid !== 1'b0) begin
        $display("rcc_tb: ERROR at %0t ro_valid is %b while reset_n is low", $time, ro_valid);
        errors++;
      end
      reset_seen = 1'b1;
      if (expect_left > 0) begin
        $display("rcc_tb: note: event cut by reset_n at %0t", $time);
        event_count--;
        obs_count = event_start[event_count];
      end
      expect_left    = 0;
      headers_seen   = 0;
      truncated_seen = 0;
      lost_seen      = 0;
      lost_saturated = 1'b0;
    end else if (bx_edge > 12 && ro_valid !== 1'b0 && ro_valid !== 1'b1) begin
      $display("rcc_tb: ERROR at %0t (bunch clock %0d) ro_valid is %b after reset", $time, bx_edge,
               ro_valid);
      errors++;
    end else if (ro_valid === 1'b1 && reset_seen && !test_mode) begin
      take_word(ro_data);
    end
  end

  // ro_valid falls with reset_n, without waiting for a clk_bx edge. It is
  // judged half a nanosecond after the next clk_core edge, because the
  // simulator may settle the pad's reset net only at the next timed event.
  // The first fall is not judged, since a synchronizer that starts low gives
  // it no edge.
  int reset_falls;
  initial reset_falls = 0;

  always @(negedge reset_n) begin
    reset_falls++;
    if (reset_falls > 1) begin
      @(posedge clk_core);
      #0.5;
      if (!reset_n && ro_valid !== 1'b0) begin
        $display("rcc_tb: ERROR at %0t ro_valid is %b after reset_n fell", $time, ro_valid);
        errors++;
      end
    end
  end

  task automatic take_word(input logic [15:0] word);
    if (ro_busy && bx_edge >= busy_edge + 2) begin
      $display("rcc_tb: ERROR at %0t (bunch clock %0d) word %04h sent %0d bunch clocks after ro_busy",
               $time, bx_edge, word, bx_edge - busy_edge + 1);
      errors++;
    end
    if ($isunknown(word)) begin
      $display("rcc_tb: ERROR at %0t (bunch clock %0d) ro_data %04h has unknown bits", $time,
               bx_edge, word);
      errors++;
    end
    if (obs_count >= OBS_MAX || event_count >= EVENT_MAX) begin
      $display("rcc_tb: ERROR too many output words");
      errors++;
      return;
    end
    if (expect_left == 0) begin
      if (word[15] !== 1'b1) begin
        $display("rcc_tb: ERROR at %0t (bunch clock %0d) framing: %04h where a header was due",
                 $time, bx_edge, word);
        errors++;
        return;
      end
      event_start[event_count] = obs_count;
      event_length[event_count] = 1 + 2 * int'(word[9:6]);
      event_cycle[event_count] = bx_edge;
      event_count++;
      expect_left = 2 * int'(word[9:6]);
      headers_seen++;
      truncated_seen += int'(word[13]);
      lost_seen += int'(word[12:10]);
      if (word[12:10] == 3'd7) begin
        lost_saturated = 1'b1;
      end
      if (word[9:6] > 4'd12 || ((word[14] || word[13]) && word[9:6] != 4'd0)) begin
        $display("rcc_tb: ERROR at %0t header %04h: hit count out of rule", $time, word);
        errors++;
      end
      last_offset = 0;
      last_fine = 0;
    end else begin
      if (word[15] !== 1'b0 || word[14] !== ((expect_left % 2) == 1)) begin
        $display("rcc_tb: ERROR at %0t (bunch clock %0d) framing: hit word %04h out of place",
                 $time, bx_edge, word);
        errors++;
      end
      if (expect_left % 2 == 0) begin
        pending_a = word;
      end else begin
        if (word[2:0] != 3'd0 || pending_a[13:12] == 2'd3) begin
          $display("rcc_tb: ERROR at %0t hit words %04h %04h break the format", $time, pending_a,
                   word);
          errors++;
        end
        if (int'(pending_a[13:12]) < last_offset || (int'(pending_a[13:12]) == last_offset
            && int'({pending_a[3:0], word[13:10]}) < last_fine)) begin
          $display("rcc_tb: ERROR at %0t hits out of time order (%04h %04h)", $time, pending_a,
                   word);
          errors++;
        end
        last_offset = int'(pending_a[13:12]);
        last_fine = int'({pending_a[3:0], word[13:10]});
      end
      expect_left--;
    end
    obs_word[obs_count] = word;
    obs_count++;
  endtask

  // --------------------------------------------------------------------------
  // Figures and rule checks
  // --------------------------------------------------------------------------
  task automatic print_figure(input int low_index, input int high_index, input int cycles);
    real stored;
    real rate;
    stored = real'({read_value[high_index], read_value[low_index]});
    rate = stored / (cycles * BX_PERIOD_NS / 1000.0);
    if ($isunknown({read_value[high_index], read_value[low_index]})) begin
      $display("rcc_tb: ERROR HITS_STORED unknown");
      errors++;
      rate = 0.0;
    end
    $display("rcc_tb: %0.0f hits stored in %0d bunch clocks", stored, cycles);
    $display("FIGURE hit_rate_mhz %0.4f", rate);
  endtask

  // Store figures, kept by the store monitor where the design view has an event store
  int store_monitors       = 0;
  int read_clear_count     = 0;
  int read_clear_worst     = 0;
  int read_contended_count = 0;
  int read_contended_worst = 0;
  int read_reset_count     = 0;
  int read_run_worst       = 0;
  int read_runs_eight      = 0;
  int read_runs_met        = 0;
  int read_run_margin      = 1 << 30;
  int store_writes         = 0;
  int store_write_worst    = 0;
  int store_overflows      = 0;
  int store_late_writes    = 0;
  int store_margin         = 1 << 30;

  task automatic print_store_figures();
    if (store_monitors == 0) begin
      $display("rcc_tb: note: no event store to monitor in this view of the design");
      return;
    end
    $display("rcc_tb: store reads: %0d without contention, worst %0d core cycles; %0d contended, worst %0d; %0d met by the store's reset",
             read_clear_count, read_clear_worst, read_contended_count, read_contended_worst,
             read_reset_count);
    if (read_clear_count > 0) begin
      $display("FIGURE read_bound_cycles %0d", read_clear_worst);
    end
    if (read_contended_count > 0) begin
      $display("FIGURE read_bound_contended_cycles %0d", read_contended_worst);
    end
    $display("rcc_tb: longest run of reads on one bank: %0d", read_run_worst);
    if (read_runs_eight > 0) begin
      $display("rcc_tb: %0d runs of eight reads on one bank, %0d with a write of the bank waiting",
               read_runs_eight, read_runs_met);
      if (read_run_margin < (1 << 30)) begin
        $display("FIGURE read_run_margin_cycles %0d", read_run_margin);
      end
    end
    $display("rcc_tb: store writes: %0d landed, worst wait %0d core cycles from the port request to the SRAM; %0d overflows; %0d landed after a read of their slot",
             store_writes, store_write_worst, store_overflows, store_late_writes);
    if (store_writes > 0) begin
      $display("FIGURE write_wait_cycles %0d", store_write_worst);
    end
    if (store_margin < (1 << 30)) begin
      $display("rcc_tb: smallest margin from a landing to a read of its slot: %0d core cycles",
               store_margin);
      $display("FIGURE write_read_margin_cycles %0d", store_margin);
    end
  endtask

  task automatic check_rules(input int first);
    logic [31:0] triggers;
    logic [31:0] truncated;
    logic [31:0] lost;
    triggers = {read_value[first + 1], read_value[first]};
    truncated = {read_value[first + 3], read_value[first + 2]};
    lost = {read_value[first + 5], read_value[first + 4]};
    $display("rcc_tb: rules: TRIGGERS %0d, TRUNCATED %0d, TRIGGERS_LOST %0d; seen %0d headers, %0d truncated, %0d lost",
             triggers, truncated, lost, headers_seen, truncated_seen, lost_seen);
    if ($isunknown({triggers, truncated, lost}) || headers_seen + lost != triggers
        || truncated_seen != truncated || lost_seen > lost
        || (!lost_saturated && lost_seen != lost)) begin
      $display("rcc_tb: ERROR at %0t headers and lost counts do not add up to the triggers", $time);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Bunch tags
  // --------------------------------------------------------------------------
  // Bunches that share a slot must have different tags for every orbit length
  // that the register accepts, or a word of the slot's older lap passes the tag
  // test. +tag_low=N moves the tag's bits, to see the check fail.
  int tag_low = 3;
  initial void'($value$plusargs("tag_low=%d", tag_low));

  function automatic logic [8:0] bunch_tag(input int bunch);
    return 9'(bunch >> tag_low);
  endfunction

  task automatic check_tags();
    int equal;
    equal = 0;
    for (int orbit = ORBIT_MIN; orbit <= ORBIT_MAX; orbit++) begin
      for (int bunch = 0; bunch < orbit; bunch++) begin
        if (bunch_tag(bunch) == bunch_tag((bunch + SLOTS) % orbit)) begin
          equal++;
          if (equal <= 4) begin
            $display("rcc_tb: ERROR orbit %0d: bunches %0d and %0d share slot and tag %03h", orbit,
                     bunch, (bunch + SLOTS) % orbit, bunch_tag(bunch));
          end
        end
      end
    end
    $display("rcc_tb: tags of bunches R and R + %0d for orbits %0d to %0d: %0d pairs equal", SLOTS,
             ORBIT_MIN, ORBIT_MAX, equal);
    // Every later comparison relies on the tag, so the run stops here
    if (equal != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan shift mode
  // --------------------------------------------------------------------------
  // Shift mode takes every asynchronous reset from reset_n, so a spell without
  // shifting must reset no domain, and the board model then sees no word. Once
  // zeros have been shifted in for longer than the longest chain, every chain
  // end reads 0, in the RTL and with the chains stitched. A load ends in reset.
  task automatic shift_mode_spell(input logic load_chains, input int cycles);
    int    wrong;
    string action;
    wrong = 0;
    action = load_chains ? "zeros shifted into every chain" : "no shifting";
    @(negedge clk_core);
    scan_en   = 1'b0;
    test_mode = 1'b1;
    if (load_chains) begin
      scan_en = 1'b1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (link_frame !== 8'h00) begin
        $display("rcc_tb: ERROR at %0t link frame %02h in shift mode", $time, link_frame);
        errors++;
      end
      if (load_chains && cycle >= cycles - CHAIN_CHECK && ro_data[7:0] !== 8'h00) begin
        if (wrong == 0) begin
          $display("rcc_tb: ERROR at %0t chain ends %08b on ro_data[7:0] after %0d zeros shifted in",
                   $time, ro_data[7:0], cycle + 1);
          errors++;
        end
        wrong++;
      end
    end
    scan_en = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b0;
    $display("rcc_tb: %0d core cycles in shift mode, %s", cycles, action);
    if (wrong > 1) begin
      $display("rcc_tb: chain ends wrong in %0d of the last %0d cycles", wrong, CHAIN_CHECK);
    end
  endtask

  // --------------------------------------------------------------------------
  // End of run: events and register reads against the model
  // --------------------------------------------------------------------------
  logic [23:0] scenarios;

  function automatic string event_text(input int index);
    string text;
    text = "";
    for (int word = 0; word < event_length[index] && word < 26; word++) begin
      text = {text, $sformatf(" %04h", obs_word[event_start[index] + word])};
    end
    return text;
  endfunction

  // Compares the expected event at record 'at' with seen event 'observed';
  // returns the record after it, the scenarios it allows and its text
  function automatic int match_event(input int at, input int observed, output logic [23:0] allowed,
                                     output string wanted);
    int   pointer;
    int   alternatives;
    logic rules;
    int   tick;
    logic in_time;
    alternatives = int'(expect_rec[at][15:0]);
    rules = expect_rec[at][57];
    tick = int'(expect_rec[at][47:24]);
    allowed = 24'h0;
    wanted = "";
    pointer = at + 1;
    in_time = 1'b0;
    if (observed < event_count && event_cycle[observed] >= tick && event_cycle[observed] < CYCLE_MAX
        && tick < CYCLE_MAX) begin
      in_time = event_cycle[observed] - tick
                <= EVENT_WAIT + busy_count_at[event_cycle[observed]] - busy_count_at[tick];
    end
    for (int alternative = 0; alternative < alternatives; alternative++) begin
      logic [23:0] mask;
      int          length;
      logic        same;
      mask = expect_rec[pointer][47:24];
      length = int'(expect_rec[pointer][15:0]);
      if (expect_rec[pointer][63:60] != EXP_ALT || expect_rec[pointer + length + 1][63:60] == EXP_WORD) begin
        $display("rcc_tb: ERROR expected stream damaged at record %0d", pointer);
        errors++;
      end
      pointer++;
      same = in_time && (rules || event_length[observed] == length);
      if (alternative < 2) begin
        wanted = {wanted, " |"};
      end
      for (int word = 0; word < length; word++) begin
        logic [15:0] care;
        logic [15:0] value;
        care = expect_rec[pointer + word][31:16];
        value = expect_rec[pointer + word][15:0];
        if (expect_rec[pointer + word][63:60] != EXP_WORD) begin
          $display("rcc_tb: ERROR expected stream damaged at record %0d", pointer + word);
          errors++;
        end
        if (alternative < 2 && word < 26) begin
          wanted = {wanted, $sformatf(" %04h", value)};
        end
        if (same && (!rules || word == 0)
            && (((obs_word[event_start[observed] + word] ^ value) & care) !== 16'h0)) begin
          same = 1'b0;
        end
      end
      pointer += length;
      if (same) begin
        allowed |= mask;
      end
    end
    return pointer;
  endfunction

  task automatic finish_run();
    int          pointer;
    int          observed;
    int          event_index;
    int          event_errors;
    int          read_errors;
    logic [63:0] record;
    #(BX_PERIOD_NS);
    event_errors = 0;
    read_errors = 0;
    scenarios = 24'hFFFFFF;
    pointer = 0;
    observed = 0;
    event_index = 0;
    if (expect_left != 0) begin
      $display("rcc_tb: ERROR the last event is incomplete at the end of the run");
      errors++;
    end

    while (pointer < EXPECT_MAX && expect_rec[pointer][63:60] != EXP_END) begin
      record = expect_rec[pointer];
      if (record[63:60] == EXP_EVENT) begin
        logic        optional;
        logic        late;
        logic        early;
        int          tick;
        int          after;
        logic [23:0] allowed;
        logic [23:0] next_allowed;
        string       wanted;
        string       next_wanted;
        optional = record[56];
        tick = int'(record[47:24]);
        after = match_event(pointer, observed, allowed, wanted);
        next_allowed = 24'h0;
        if (allowed == 24'h0 && expect_rec[after][63:60] == EXP_EVENT) begin
          void'(match_event(after, observed, next_allowed, next_wanted));
        end
        late = observed < event_count
               && (event_cycle[observed] - tick > EVENT_WAIT + busy_count_at[event_cycle[observed]]
                   - busy_count_at[tick]);
        early = observed < event_count && event_cycle[observed] < tick;
        if (allowed == 24'h0 && early && !optional) begin
          // An event from no expected trigger: report it and try again
          event_errors++;
          errors++;
          if (event_errors <= 8) begin
            $display("rcc_tb: ERROR unexpected event seen at bunch clock %0d:%s",
                     event_cycle[observed], event_text(observed));
          end
          observed++;
          continue;
        end
        pointer = after;
        if (allowed != 24'h0) begin
          scenarios &= allowed;
          observed++;
          if (scenarios == 24'h0) begin
            $display("rcc_tb: ERROR event %0d (trigger at bunch clock %0d): no single pipeline delay explains the events so far",
                     event_index, tick);
            errors++;
            scenarios = allowed;
          end
        end else if (!optional) begin
          event_errors++;
          errors++;
          if (observed >= event_count || next_allowed != 24'h0 || late) begin
            if (event_errors <= 8) begin
              $display("rcc_tb: ERROR event %0d (trigger at bunch clock %0d) never came; expected%s",
                       event_index, tick, wanted);
            end
          end else begin
            if (event_errors <= 8) begin
              $display("rcc_tb: ERROR event %0d (trigger at bunch clock %0d, seen at bunch clock %0d):",
                       event_index, tick, event_cycle[observed]);
              $display("rcc_tb:   expected%s", wanted);
              $display("rcc_tb:   seen     |%s", event_text(observed));
            end
            observed++;
          end
        end
        event_index++;
      end else if (record[63:60] == EXP_READ) begin
        int          index;
        logic [23:0] allowed;
        string       wanted;
        index = int'(record[55:40]);
        allowed = 24'h0;
        wanted = "";
        while (expect_rec[pointer][63:60] == EXP_READ && int'(expect_rec[pointer][55:40]) == index) begin
          if (read_value[index] === expect_rec[pointer][39:24]) begin
            allowed |= expect_rec[pointer][23:0];
          end
          wanted = {wanted, $sformatf(" %04h", expect_rec[pointer][39:24])};
          pointer++;
        end
        if ((scenarios & allowed) == 24'h0) begin
          read_errors++;
          if (read_errors <= 8) begin
            $display("rcc_tb: ERROR read %0d (address %03h at bunch clock %0d): expected%s, seen %04h",
                     index, read_address[index], read_cycle[index], wanted, read_value[index]);
          end
          errors++;
        end else begin
          scenarios &= allowed;
        end
      end else if (record[63:60] == EXP_RANGE) begin
        int index;
        index = int'(record[55:40]);
        if ($isunknown(read_value[index]) || read_value[index] < record[31:16]
            || read_value[index] > record[15:0]) begin
          read_errors++;
          if (read_errors <= 8) begin
            $display("rcc_tb: ERROR read %0d (address %03h at bunch clock %0d): expected %04h to %04h, seen %04h",
                     index, read_address[index], read_cycle[index], record[31:16], record[15:0],
                     read_value[index]);
          end
          errors++;
        end
        pointer++;
      end else begin
        $display("rcc_tb: ERROR expected record %0d has unknown code", pointer);
        errors++;
        pointer++;
      end
    end

    if ($test$plusargs("dump")) begin
      for (int index = 0; index < event_count; index++) begin
        $display("rcc_tb: seen event %0d at bunch clock %0d:%s", index, event_cycle[index],
                 event_text(index));
      end
    end
    if (observed < event_count) begin
      $display("rcc_tb: ERROR %0d events more than expected, first seen at bunch clock %0d:%s",
               event_count - observed, event_cycle[observed], event_text(observed));
      errors++;
    end
    print_store_figures();
    $display("rcc_tb: %0d events and %0d words seen, %0d expected events; pipeline delays that fit: %06h",
             event_count, obs_count, event_index, scenarios);
    $display("rcc_tb: %0d event mismatches, %0d read mismatches, %0d other errors", event_errors,
             read_errors, errors - event_errors - read_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("rcc_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
