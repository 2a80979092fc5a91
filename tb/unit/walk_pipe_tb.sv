// ============================================================================
// walk_pipe_tb.sv : partition testbench of the walk-correction pipe
// ============================================================================
`timescale 1ns/1ps

module walk_pipe_tb;

  localparam real WATCHDOG_NS  = 4000000.0;
  localparam int  DIRECTED_MAX = 64;
  localparam int  HIT_LATENCY  = 7;
  localparam int  ACK_LATENCY  = 3;
  localparam int  CAL_SPACING  = 4;
  localparam int  STAGES       = 6;
  localparam int  LINE_CYCLES  = 24;
  localparam int  WORKLOAD_CYCLES = 24000;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------
  real          period_ns = 8.316;
  string        test_name = "all";
  bit           clock_run = 1'b1;
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         scan_in = 1'b0;
  logic         scan_out;
  logic [3:0]   link_valid = '0;
  logic [127:0] link_word = '0;
  logic [3:0]   link_pop;
  logic [11:0]  orbit_length = 12'd3564;
  logic         cal_enable = 1'b0;
  logic         cal_req = 1'b0;
  logic         cal_write = 1'b0;
  logic [8:0]   cal_addr = '0;
  logic [63:0]  cal_wdata = '0;
  logic [63:0]  cal_rdata;
  logic         cal_ack;
  logic         hit0_valid;
  logic [32:0]  hit0_data;
  logic         hit1_valid;
  logic [32:0]  hit1_data;
  logic         hit_taken;

  // Clearing clock_run holds the clock low after its next falling edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("walk_pipe_tb: clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      if (clock_run || clk) begin
        clk = ~clk;
      end
    end
  end

  walk_pipe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .link_valid   (link_valid),
    .link_word    (link_word),
    .link_pop     (link_pop),
    .orbit_length (orbit_length),
    .cal_enable   (cal_enable),
    .cal_req      (cal_req),
    .cal_write    (cal_write),
    .cal_addr     (cal_addr),
    .cal_wdata    (cal_wdata),
    .cal_rdata    (cal_rdata),
    .cal_ack      (cal_ack),
    .hit0_valid   (hit0_valid),
    .hit0_data    (hit0_data),
    .hit1_valid   (hit1_valid),
    .hit1_data    (hit1_data),
    .hit_taken    (hit_taken)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  int          errors = 0;
  int          cycle = 0;
  int          busy_until = -1;
  int          last_served = 3;
  int          cal_gap = 0;
  bit          started = 1'b0;
  bit          data_quiet = 1'b0;
  bit          cal_quiet = 1'b0;
  logic [3:0]  pop_before = '0;
  logic [32:0] hit0_before = '0;
  logic [32:0] hit1_before = '0;
  logic [63:0] rdata_before = '0;
  logic [31:0] link_queue [4][$];
  logic [33:0] hit_expected [$];
  int          hit_due [$];
  logic [64:0] ack_expected [$];
  int          ack_due [$];
  logic [63:0] cal_model [512];
  bit          cal_known [512];
  int          served [4];
  int          link_wait [4];

  // Figures
  int          popped = 0;
  int          delivered = 0;
  int          lost = 0;
  int          withheld = 0;
  int          cal_requests = 0;
  int          rotations = 0;
  int          idle_checks = 0;
  int          wraps_below = 0;
  int          wraps_above = 0;
  int          negative_corrections = 0;
  int          model_checks = 0;
  int          longest_wait = 0;

  // --------------------------------------------------------------------------
  // Cycle model of the stages
  // --------------------------------------------------------------------------
  // Stages 0 to 5 are merge, lookup, segment, select, product and time. The
  // stage registers all advance in a cycle in which a link is valid, a stage
  // holds a hit or a calibration access is one cycle past the memory, and hold
  // otherwise. A record carries what a stage's registers are computed from.
  typedef struct packed {
    logic [1:0]  link;
    logic [31:0] word;
    logic        use_cal;
    logic [63:0] pair;
    logic        pair_known;
  } stage_record_t;

  stage_record_t stage_record [STAGES];
  bit            stage_valid [STAGES];
  logic [32:0]   out_expected       = '0;
  bit            out_known          = 1'b0;
  bit            model_pending      = 1'b0;
  bit            model_pending_write = 1'b0;
  logic [8:0]    model_pending_addr = '0;
  bit            model_reading      = 1'b0;
  bit            model_enable_held  = 1'b0;
  logic [63:0]   memory_out         = '0;
  bit            memory_out_known   = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference correction
  // --------------------------------------------------------------------------
  function automatic logic [32:0] reference(input int link, input logic [31:0] word,
                                            input logic [63:0] pair, input bit use_cal,
                                            input int orbit, output int correction,
                                            output int raw_bunch);
    int          bunch;
    int          fine;
    int          tot;
    int          offset;
    int          slope;
    int          correction_q4;
    int          time_new;
    int          bunch_new;
    logic [31:0] half;

    bunch   = int'(word[26:15]);
    fine    = int'(word[14:7]);
    tot     = int'(word[6:0]);
    half    = word[4] ? pair[63:32] : pair[31:0];
    offset  = use_cal ? int'($signed(half[31:16])) : 0;
    slope   = use_cal ? int'($signed(half[15:0])) : 0;

    correction_q4 = offset + ((slope * tot) >>> 6);
    correction    = correction_q4 >>> 4;
    time_new      = bunch * 256 + fine - correction;
    raw_bunch     = time_new >>> 8;
    bunch_new     = raw_bunch;
    if (bunch_new < 0) begin
      bunch_new = bunch_new + orbit;
    end else if (bunch_new >= orbit) begin
      bunch_new = bunch_new - orbit;
    end
    return {1'(link & 1), word[31:27], 12'(bunch_new), 8'(time_new & 255), word[6:0]};
  endfunction

  // Stage registers and the memory output survive nothing but power-up: the
  // output keeps the word of the last read through every reset
  task automatic model_reset();
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_record[stage] = '{link: 2'd0, word: '0, use_cal: 1'b0, pair: '0, pair_known: 1'b1};
      stage_valid[stage]  = 1'b0;
    end
    out_expected        = '0;
    out_known           = 1'b1;
    model_pending       = 1'b0;
    model_pending_write = 1'b0;
    model_reading       = 1'b0;
    model_enable_held   = 1'b0;
  endtask

  function automatic logic [8:0] lookup_address(input logic [1:0] link, input logic [31:0] word);
    return {link, word[31:27], word[6:5]};
  endfunction

  // Outputs of this cycle against the model, then the model's next state
  task automatic model_cycle(input logic [3:0] pop, input bit take, input bit stall);
    int            correction;
    int            raw_bunch;
    bit            advance;
    logic [8:0]    address;
    stage_record_t time_record;

    model_checks++;
    if (out_known && (hit0_data !== out_expected || hit1_data !== out_expected)) begin
      fail($sformatf("hit data %h/%h, the stages give %h (valids %b/%b)",
                     hit0_data, hit1_data, out_expected, hit0_valid, hit1_valid));
    end
    if (stage_record[2].pair_known && cal_rdata !== stage_record[2].pair) begin
      fail($sformatf("cal_rdata %h, the segment stage holds %h (cal_ack %b)",
                     cal_rdata, stage_record[2].pair, cal_ack));
    end

    advance = (link_valid != 0) || model_reading;
    for (int stage = 0; stage < STAGES; stage++) begin
      advance = advance || stage_valid[stage];
    end

    if (advance) begin
      time_record  = stage_record[5];
      out_expected = reference(int'(time_record.link), time_record.word, time_record.pair,
                               time_record.use_cal, int'(orbit_length), correction, raw_bunch);
      out_known    = !time_record.use_cal || time_record.pair_known;
      for (int stage = STAGES - 1; stage >= 1; stage--) begin
        stage_record[stage] = stage_record[stage - 1];
      end
      stage_record[1].use_cal    = model_enable_held;
      stage_record[2].pair       = memory_out;
      stage_record[2].pair_known = memory_out_known;
    end

    // A write leaves the memory output alone
    if (model_pending) begin
      if (!model_pending_write) begin
        memory_out       = cal_model[model_pending_addr];
        memory_out_known = cal_known[model_pending_addr];
      end
    end else if (stage_valid[0] && model_enable_held) begin
      address          = lookup_address(stage_record[0].link, stage_record[0].word);
      memory_out       = cal_model[address];
      memory_out_known = cal_known[address];
    end

    if (take && $countones(pop) == 1) begin
      stage_record[0].link = 2'($clog2(pop));
      stage_record[0].word = link_word[32*$clog2(pop) +: 32];
    end
    for (int stage = STAGES - 1; stage >= 2; stage--) begin
      stage_valid[stage] = stage_valid[stage - 1];
    end
    stage_valid[1] = stage_valid[0] && !model_pending;
    stage_valid[0] = take || stall;

    model_reading       = model_pending;
    model_pending       = (cal_req === 1'b1);
    model_pending_write = (cal_write === 1'b1);
    model_pending_addr  = cal_addr;
    model_enable_held   = (cal_enable === 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard at each rising edge
  // --------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    int          link;
    int          expected_link;
    int          latency;
    int          correction;
    int          raw_bunch;
    logic [31:0] word;
    logic [32:0] data;
    logic [8:0]  address;
    logic [3:0]  pop;
    bit          stall;
    bit          take;

    if (!rst_n) begin
      // Hits and accesses in flight are lost
      lost = lost + hit_due.size();
      hit_expected.delete();
      hit_due.delete();
      ack_expected.delete();
      ack_due.delete();
      started        = 1'b0;
      last_served    = 3;
      busy_until     = -1;
      pop_before     = '0;
      model_reset();
    end else begin
      cycle++;
      pop   = link_pop & link_valid;
      stall = model_pending && stage_valid[0];
      take  = (link_valid != 0) && !stall;

      // Outputs hold while no hit and no access is in the pipe. Phases that keep
      // calibration steady and make no access among hits set data_quiet, and then
      // hit data may change only together with a valid.
      if (started) begin
        if (cycle > busy_until) begin
          idle_checks++;
          if (hit0_data !== hit0_before || hit1_data !== hit1_before) begin
            fail($sformatf("hit data %h/%h changed from %h/%h with the pipe idle",
                           hit0_data, hit1_data, hit0_before, hit1_before));
          end
          if (cal_rdata !== rdata_before) begin
            fail("cal_rdata changed with the pipe idle");
          end
        end
        if (data_quiet && hit0_valid !== 1'b1 && hit1_valid !== 1'b1) begin
          if (hit0_data !== hit0_before || hit1_data !== hit1_before) begin
            fail($sformatf("hit data %h/%h changed from %h/%h without a hit",
                           hit0_data, hit1_data, hit0_before, hit1_before));
          end
        end
        if (cal_quiet && cal_ack !== 1'b1 && cal_rdata !== rdata_before) begin
          fail("cal_rdata changed outside an acknowledge with calibration disabled");
        end
      end
      started = 1'b1;

      // hit_taken one cycle after each pop
      if (hit_taken !== (|pop_before)) begin
        fail($sformatf("hit_taken %b after pop %b", hit_taken, pop_before));
      end

      // Pops
      if ($isunknown(link_pop)) begin
        fail($sformatf("link_pop unknown (%b)", link_pop));
      end
      if ((link_pop & ~link_valid) != 0) begin
        fail($sformatf("pop %b without valid %b", link_pop, link_valid));
      end
      if ($countones(link_pop) > 1) begin
        fail($sformatf("more than one pop %b", link_pop));
      end

      // A calibration access takes the memory for one cycle, and a hit that waits
      // for it in the merge stage holds the pops back for that cycle
      if (stall && link_pop != 0) begin
        fail($sformatf("pop %b while a hit waits for a calibration access", link_pop));
      end
      if (link_valid != 0 && pop == 0) begin
        if (stall) begin
          withheld++;
        end else begin
          fail($sformatf("valid %b but no pop", link_valid));
        end
      end
      model_cycle(pop, take, stall);

      // Cycles that each link's word has waited for its pop
      for (int index = 0; index < 4; index++) begin
        if (pop[index]) begin
          if (link_wait[index] > longest_wait) begin
            longest_wait = link_wait[index];
          end
          link_wait[index] = 0;
        end else if (link_valid[index]) begin
          link_wait[index]++;
        end else begin
          link_wait[index] = 0;
        end
      end

      if (pop != 0 && $countones(pop) == 1) begin
        link = $clog2(pop);

        // Round robin: the first valid link after the one served last, and link 0
        // first after a reset
        expected_link = last_served;
        for (int offset = 4; offset >= 1; offset--) begin
          if (link_valid[(last_served + offset) % 4]) begin
            expected_link = (last_served + offset) % 4;
          end
        end
        if (expected_link != link) begin
          fail($sformatf("pop of link %0d, expected %0d (valid %b, last %0d)",
                         link, expected_link, link_valid, last_served));
        end
        rotations++;
        last_served = link;
        served[link]++;

        word    = link_word[32*link +: 32];
        address = {2'(link), word[31:27], word[6:5]};
        if (link_queue[link].size() == 0 || link_queue[link][0] !== word) begin
          fail($sformatf("bench: link %0d word %h is not the queue head", link, word));
        end else begin
          void'(link_queue[link].pop_front());
        end
        if (cal_enable && !cal_known[address]) begin
          fail($sformatf("bench: hit looks up unwritten calibration word %0d", address));
        end
        data = reference(link, word, cal_model[address], cal_enable, int'(orbit_length),
                         correction, raw_bunch);
        // A calibration request in the pop's cycle takes the memory when the hit would look up
        latency = (cal_req === 1'b1) ? HIT_LATENCY + 1 : HIT_LATENCY;
        hit_expected.push_back({1'(link >> 1), data});
        hit_due.push_back(cycle + latency);
        busy_until = cycle + latency;
        popped++;
        if (correction < 0) begin
          negative_corrections++;
        end
        if (raw_bunch < 0) begin
          wraps_below++;
        end
        if (raw_bunch >= int'(orbit_length)) begin
          wraps_above++;
        end
      end

      // Calibration requests
      if (cal_req === 1'b1) begin
        address = cal_addr;
        if (cal_write !== 1'b1 && !cal_known[address]) begin
          fail($sformatf("bench: read of unwritten calibration word %0d", address));
        end
        ack_expected.push_back({cal_write !== 1'b1, cal_model[address]});
        ack_due.push_back(cycle + ACK_LATENCY);
        if (cal_write === 1'b1) begin
          cal_model[address] = cal_wdata;
          cal_known[address] = 1'b1;
        end
        if (busy_until < cycle + ACK_LATENCY) begin
          busy_until = cycle + ACK_LATENCY;
        end
        cal_requests++;
      end

      // Hits leave in pop order, a fixed time after their pop
      if (hit_due.size() > 0 && hit_due[0] == cycle) begin
        if (hit_expected[0][33] == 1'b0) begin
          if (hit0_valid !== 1'b1 || hit1_valid !== 1'b0) begin
            fail($sformatf("valids %b/%b, expected a hit on tube output 0", hit0_valid, hit1_valid));
          end
          data = hit0_data;
        end else begin
          if (hit1_valid !== 1'b1 || hit0_valid !== 1'b0) begin
            fail($sformatf("valids %b/%b, expected a hit on tube output 1", hit0_valid, hit1_valid));
          end
          data = hit1_data;
        end
        if (data !== hit_expected[0][32:0]) begin
          fail($sformatf("hit %h, expected %h", data, hit_expected[0][32:0]));
        end
        void'(hit_expected.pop_front());
        void'(hit_due.pop_front());
        delivered++;
      end else if (hit0_valid !== 1'b0 || hit1_valid !== 1'b0) begin
        fail($sformatf("valids %b/%b with no hit due", hit0_valid, hit1_valid));
      end

      // Acknowledge a fixed time after each request, read data with it
      if (ack_due.size() > 0 && ack_due[0] == cycle) begin
        if (cal_ack !== 1'b1) begin
          fail("no cal_ack three cycles after cal_req");
        end else if (ack_expected[0][64] && cal_rdata !== ack_expected[0][63:0]) begin
          fail($sformatf("cal read gave %h, expected %h", cal_rdata, ack_expected[0][63:0]));
        end
        void'(ack_expected.pop_front());
        void'(ack_due.pop_front());
      end else if (cal_ack !== 1'b0) begin
        fail($sformatf("cal_ack %b with no request due", cal_ack));
      end

      hit0_before    = hit0_data;
      hit1_before    = hit1_data;
      rdata_before   = cal_rdata;
      pop_before     = pop;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus, driven on the falling edge
  // --------------------------------------------------------------------------
  // Idle links carry junk words that must be ignored
  task automatic drive_links();
    for (int link = 0; link < 4; link++) begin
      if (link_queue[link].size() > 0) begin
        link_valid[link]         = 1'b1;
        link_word[32*link +: 32] = link_queue[link][0];
      end else begin
        link_valid[link]         = 1'b0;
        link_word[32*link +: 32] = $urandom;
      end
    end
  endtask

  task automatic next_cycle();
    drive_links();
    @(negedge clk);
    cal_req   = 1'b0;
    cal_write = 1'($urandom);
    cal_addr  = 9'($urandom);
    cal_wdata = {$urandom, $urandom};
    if (cal_gap > 0) begin
      cal_gap--;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic start_cal(input bit write, input logic [8:0] addr, input logic [63:0] data);
    cal_req   = 1'b1;
    cal_write = write;
    cal_addr  = addr;
    cal_wdata = data;
    cal_gap   = CAL_SPACING;
  endtask

  task automatic cal_access(input bit write, input logic [8:0] addr, input logic [63:0] data);
    while (cal_gap > 0) begin
      next_cycle();
    end
    start_cal(write, addr, data);
    idle(CAL_SPACING);
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((link_queue[0].size() > 0 || link_queue[1].size() > 0 || link_queue[2].size() > 0 ||
            link_queue[3].size() > 0 || hit_due.size() > 0 || ack_due.size() > 0) &&
           cycles < 3000) begin
      next_cycle();
      cycles++;
    end
    idle(10);
    if (hit_due.size() != 0) begin
      fail($sformatf("%0d hits never came out", hit_due.size()));
    end
  endtask

  function automatic logic [31:0] random_word(input int channel_hi, input int tot_lo);
    logic [31:0] word;
    int          choice;
    word[31:27] = 5'($urandom_range(channel_hi, 0));
    choice      = $urandom_range(2, 0);
    if (choice == 0) begin
      word[26:15] = 12'($urandom_range(30, 0));
    end else if (choice == 1) begin
      word[26:15] = 12'($urandom_range(int'(orbit_length) - 1, int'(orbit_length) - 31));
    end else begin
      word[26:15] = 12'($urandom_range(int'(orbit_length) - 1, 0));
    end
    word[14:7] = 8'($urandom);
    word[6:0]  = 7'($urandom_range(127, tot_lo));
    return word;
  endfunction

  // Random link traffic, with calibration accesses mixed in when asked
  task automatic traffic(input int cycles, input int density, input int channel_hi,
                         input bit cal_mix);
    for (int count = 0; count < cycles; count++) begin
      for (int link = 0; link < 4; link++) begin
        if (link_queue[link].size() < 4 && $urandom_range(99, 0) < density) begin
          link_queue[link].push_back(random_word(channel_hi, 0));
        end
      end

      // Writes go to channels 16 to 31 only, so that no hit meets a changed word
      if (cal_mix && cal_gap == 0 && $urandom_range(99, 0) < 30) begin
        if ($urandom_range(1, 0) == 1) begin
          start_cal(1'b1, {2'($urandom), 1'b1, 4'($urandom), 2'($urandom)}, {$urandom, $urandom});
        end else begin
          start_cal(1'b0, 9'($urandom), 64'h0);
        end
      end
      next_cycle();
    end
  endtask

  // Every calibration word written with calibration disabled, some read back
  task automatic load_calibration(input bit large_offsets);
    logic [63:0] pair;
    cal_enable = 1'b0;
    idle(2);
    for (int addr = 0; addr < 512; addr++) begin
      pair = {$urandom, $urandom};
      if (large_offsets) begin
        pair[56] = 1'b1;
        pair[24] = 1'b1;
      end
      cal_access(1'b1, 9'(addr), pair);
    end
    for (int count = 0; count < 64; count++) begin
      cal_access(1'b0, 9'($urandom_range(511, 0)), 64'h0);
    end
  endtask

  task automatic check_reset_outputs(input string when);
    if (hit0_valid !== 1'b0 || hit1_valid !== 1'b0) begin
      fail($sformatf("valids %b/%b %s", hit0_valid, hit1_valid, when));
    end
    if (hit_taken !== 1'b0) begin
      fail($sformatf("hit_taken %b %s", hit_taken, when));
    end
    if (cal_ack !== 1'b0) begin
      fail($sformatf("cal_ack %b %s", cal_ack, when));
    end
    if (link_pop !== 4'b0000) begin
      fail($sformatf("link_pop %b %s", link_pop, when));
    end
  endtask

  task automatic clear_links();
    for (int link = 0; link < 4; link++) begin
      link_queue[link].delete();
    end
    drive_links();
  endtask

  // Reset with the clock running
  task automatic reset_pipe();
    rst_n      = 1'b0;
    data_quiet = 1'b0;
    cal_quiet  = 1'b0;
    clear_links();
    repeat (4) begin
      @(negedge clk);
      check_reset_outputs("during reset");
    end
    rst_n = 1'b1;
    idle(2);
  endtask

  // --------------------------------------------------------------------------
  // Test: resets from a busy pipe
  // --------------------------------------------------------------------------
  task automatic test_reset();
    reset_pipe();
    load_calibration(1'b1);
    cal_enable = 1'b1;
    idle(4);

    // Calibrated traffic on every link, then the clock stops right after a pop
    for (int count = 0; count < 40; count++) begin
      for (int link = 0; link < 4; link++) begin
        while (link_queue[link].size() < 3) begin
          link_queue[link].push_back(random_word(31, 1));
        end
      end
      next_cycle();
    end
    clock_run = 1'b0;
    #(2.0 * period_ns);
    if (hit_taken !== 1'b1) begin
      fail("bench: no pop just before the clock stopped");
    end

    // The reset acts without a clock edge
    rst_n = 1'b0;
    clear_links();
    #1;
    check_reset_outputs("just after reset with the clock stopped");
    cal_enable = 1'b0;
    #100;
    check_reset_outputs("in reset with the clock stopped");
    rst_n = 1'b1;
    #(period_ns);
    check_reset_outputs("after reset with the clock stopped");

    // Words wait at the links before the first edge, and hit data holds until the first hit
    link_queue[0].push_back(random_word(31, 1));
    link_queue[2].push_back(random_word(31, 1));
    drive_links();
    data_quiet = 1'b1;
    clock_run  = 1'b1;
    traffic(200, 50, 31, 1'b0);
    drain();
    data_quiet = 1'b0;
    $display("reset with the clock stopped: %0d hits", delivered);

    // Reset with the clock running, in the middle of calibrated traffic
    cal_enable = 1'b1;
    idle(4);
    traffic(30, 90, 31, 1'b0);
    rst_n = 1'b0;
    clear_links();
    cal_enable = 1'b0;
    repeat (5) begin
      @(negedge clk);
      check_reset_outputs("in reset with the clock running");
    end
    rst_n      = 1'b1;
    data_quiet = 1'b1;
    idle(3);
    traffic(200, 50, 31, 1'b0);
    drain();
    data_quiet = 1'b0;
    $display("reset with the clock running: %0d hits", delivered);
  endtask

  // --------------------------------------------------------------------------
  // Test: settings change while the pipe is idle
  // --------------------------------------------------------------------------
  task automatic test_idle();
    logic [8:0]  first_address;
    logic [31:0] first_word;
    logic [31:0] second_word;
    int          wraps;

    reset_pipe();
    load_calibration(1'b0);

    // A corrected hit that wraps below bunch 0: offset 2 bunches, slope 0
    first_word    = {5'd3, 12'd0, 8'd10, 7'd5};
    first_address = {2'd0, 5'd3, 2'd0};
    cal_access(1'b1, first_address, {cal_model[first_address][63:32], 16'h2000, 16'h0000});
    cal_enable = 1'b1;
    idle(4);
    wraps = wraps_below;
    link_queue[0].push_back(first_word);
    drain();
    if (wraps_below == wraps) begin
      fail("bench: the idle test's hit did not wrap");
    end

    // With no hit in the pipe, neither calibration nor orbit length reaches the outputs
    idle(10);
    cal_enable = 1'b0;
    idle(12);
    orbit_length = 12'd2000;
    idle(12);
    cal_enable = 1'b1;
    idle(12);
    orbit_length = 12'd3564;
    idle(12);

    // A new word for the last hit's lookup, written while idle, leaves the held hit alone
    data_quiet = 1'b1;
    cal_access(1'b1, first_address, {cal_model[first_address][63:32], 16'h3000, 16'h0100});
    idle(6);
    second_word = {5'd7, 12'd200, 8'd99, 7'd70};
    link_queue[1].push_back(second_word);
    drain();
    data_quiet = 1'b0;

    // Calibration disabled: writes anywhere, and neither output moves without its strobe
    cal_enable = 1'b0;
    idle(4);
    cal_access(1'b0, 9'd12, 64'h0);
    cal_quiet = 1'b1;
    link_queue[3].push_back(random_word(31, 0));
    drain();
    data_quiet = 1'b1;
    for (int count = 0; count < 8; count++) begin
      link_queue[count % 4].push_back(random_word(31, 0));
      drain();
      cal_access(1'b1, 9'($urandom), {$urandom, $urandom});
      idle($urandom_range(12, 0));
    end
    cal_quiet  = 1'b0;
    data_quiet = 1'b0;
    $display("idle: %0d idle cycles checked", idle_checks);
  endtask

  // --------------------------------------------------------------------------
  // Test: round-robin order
  // --------------------------------------------------------------------------
  task automatic test_rotation();
    int density [4];
    int start_served [4];
    int pops;

    reset_pipe();

    // Links filled at different rates
    for (int round = 0; round < 8; round++) begin
      for (int link = 0; link < 4; link++) begin
        density[link] = $urandom_range(100, 5);
      end
      for (int count = 0; count < 150; count++) begin
        for (int link = 0; link < 4; link++) begin
          if (link_queue[link].size() < 4 && $urandom_range(99, 0) < density[link]) begin
            link_queue[link].push_back(random_word(31, 0));
          end
        end
        next_cycle();
      end
    end
    drain();

    // All four links full: one pop a cycle, each link in turn
    for (int link = 0; link < 4; link++) begin
      start_served[link] = served[link];
    end
    pops = popped;
    for (int count = 0; count < 400; count++) begin
      for (int link = 0; link < 4; link++) begin
        while (link_queue[link].size() < 4) begin
          link_queue[link].push_back(random_word(31, 0));
        end
      end
      next_cycle();
    end
    clear_links();
    drain();
    if (popped - pops < 399) begin
      fail($sformatf("full links gave %0d pops in 400 cycles", popped - pops));
    end
    for (int link = 0; link < 4; link++) begin
      if (served[link] - start_served[link] < 99) begin
        fail($sformatf("link %0d served %0d times of %0d with all links full",
                       link, served[link] - start_served[link], popped - pops));
      end
    end
    $display("rotation: %0d pops checked in order", rotations);
  endtask

  // --------------------------------------------------------------------------
  // Test: correction arithmetic
  // --------------------------------------------------------------------------
  // Four words a case: orbit length, {offset, slope}, link word, expected {bunch, fine}
  logic [31:0] directed [4*DIRECTED_MAX];

  task automatic directed_case(input int index, input logic [11:0] orbit,
                               input logic [31:0] segment, input logic [31:0] word,
                               input logic [19:0] result);
    int          correction;
    int          raw_bunch;
    logic [8:0]  addr;
    logic [32:0] data;
    logic [63:0] pair;

    addr = {2'(index % 4), word[31:27], word[6:5]};
    pair = word[4] ? {segment, cal_model[addr][31:0]} : {cal_model[addr][63:32], segment};

    // The bench's own reference must give the listed result
    data = reference(index % 4, word, pair, 1'b1, int'(orbit), correction, raw_bunch);
    if (data[26:7] !== result) begin
      fail($sformatf("reference gives %h for directed case %0d, expected %h",
                     data[26:7], index, result));
    end

    cal_enable = 1'b0;
    idle(2);
    cal_access(1'b1, addr, pair);
    orbit_length = orbit;
    cal_enable   = 1'b1;
    idle(2);
    link_queue[index % 4].push_back(word);
    drain();
  endtask

  task automatic test_arithmetic();
    int count;

    reset_pipe();
    load_calibration(1'b0);

    // Calibration disabled: no correction and no lookup
    cal_access(1'b0, 9'd77, 64'h0);
    cal_quiet  = 1'b1;
    data_quiet = 1'b1;
    traffic(400, 60, 31, 1'b0);
    drain();
    cal_quiet  = 1'b0;
    data_quiet = 1'b0;
    $display("calibration disabled: %0d hits", delivered);

    // Correction at several orbit lengths
    for (int round = 0; round < 6; round++) begin
      cal_enable = 1'b0;
      idle(2);
      orbit_length = (round == 0) ? 12'd4095 : (round == 1) ? 12'd1040 :
                     12'($urandom_range(4095, 1040));
      for (int write = 0; write < 32; write++) begin
        cal_access(1'b1, 9'($urandom_range(511, 0)), {$urandom, $urandom});
      end
      cal_enable = 1'b1;
      idle(2);
      traffic(500, 50, 31, 1'b0);
      drain();
    end
    $display("arithmetic: %0d hits, %0d negative corrections, %0d wraps below 0, %0d above L-1",
             delivered, negative_corrections, wraps_below, wraps_above);

    // The example of the specification's correction arithmetic
    directed_case(0, 12'd3564, {16'd64, 16'd256}, {5'd9, 12'd5, 8'd10, 7'd37}, {12'd4, 8'd253});
    directed_case(1, 12'd3564, {16'd64, 16'd256}, {5'd9, 12'd0, 8'd5, 7'd37}, {12'd3563, 8'd248});

    // Generated cases
    for (int index = 0; index < 4 * DIRECTED_MAX; index++) begin
      directed[index] = '0;
    end
    $readmemh("tests/cases/walk_pipe/corrections.hex", directed);
    count = 0;
    for (int index = 0; index < DIRECTED_MAX; index++) begin
      if (directed[4*index] == '0) begin
        break;
      end
      directed_case(index, directed[4*index][11:0], directed[4*index+1], directed[4*index+2],
                    directed[4*index+3][19:0]);
      count++;
    end
    $display("directed correction cases: %0d", count);
    if (count == 0) begin
      fail("no directed correction cases read");
    end
    orbit_length = 12'd3564;

    if (wraps_below == 0 || wraps_above == 0 || negative_corrections == 0) begin
      fail("orbit wraps or negative corrections not exercised");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: calibration accesses among hits
  // --------------------------------------------------------------------------
  task automatic test_calibration();
    reset_pipe();
    load_calibration(1'b0);

    // Hits on channels 0 to 15, writes to channels 16 to 31
    cal_enable = 1'b1;
    idle(2);
    traffic(3000, 90, 15, 1'b1);
    drain();

    // Calibration disabled: any channel
    cal_enable = 1'b0;
    idle(2);
    traffic(1000, 70, 31, 1'b1);
    drain();
    $display("calibration access during traffic: %0d requests, %0d pops withheld",
             cal_requests, withheld);
    if (withheld == 0) begin
      fail("no hit ever waited for a calibration access");
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: all four links at line rate
  // --------------------------------------------------------------------------
  // One word a link every 24 core cycles on average, at phases that drift
  // against each other, with calibration on and a read of the memory now and then
  task automatic test_workload();
    int next_word [4];
    int words;
    int hits;
    int start_cycle;

    reset_pipe();
    load_calibration(1'b0);
    cal_enable = 1'b1;
    idle(4);

    for (int link = 0; link < 4; link++) begin
      next_word[link] = $urandom_range(LINE_CYCLES - 1, 0);
    end
    words        = popped;
    hits         = delivered;
    start_cycle  = cycle;
    longest_wait = 0;
    for (int count = 0; count < WORKLOAD_CYCLES; count++) begin
      for (int link = 0; link < 4; link++) begin
        if (count == next_word[link]) begin
          if (link_queue[link].size() != 0) begin
            fail($sformatf("link %0d word still waiting when the next one arrives", link));
          end
          link_queue[link].push_back(random_word(31, 0));
          next_word[link] += LINE_CYCLES - 1 + $urandom_range(2, 0);
        end
      end
      if (cal_gap == 0 && $urandom_range(499, 0) == 0) begin
        start_cal(1'b0, 9'($urandom), 64'h0);
      end
      next_cycle();
    end
    drain();
    words = popped - words;
    hits  = delivered - hits;

    $display("workload: %0d hits in %0d cycles, longest wait for a pop %0d cycles",
             hits, cycle - start_cycle, longest_wait);
    $display("FIGURE hit_rate_mhz %0.4f", hits / ((cycle - start_cycle) * period_ns / 1000.0));
    if (hits != words || hits < 4 * (WORKLOAD_CYCLES / (LINE_CYCLES + 1))) begin
      fail($sformatf("%0d hits out of %0d words at line rate", hits, words));
    end
    if (longest_wait > 4) begin
      fail($sformatf("a word waited %0d cycles for its pop at line rate", longest_wait));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: grant after each link for every set of valid links
  // --------------------------------------------------------------------------
  task automatic test_grant();
    reset_pipe();

    // Link 0 goes first after a reset, whatever else is valid
    for (int valid = 1; valid < 16; valid++) begin
      for (int link = 0; link < 4; link++) begin
        if (valid[link]) begin
          link_queue[link].push_back(random_word(31, 0));
        end
      end
      next_cycle();
      drain();
      reset_pipe();
    end

    // One pop from the link served last, then the set of valid links
    for (int last = 0; last < 4; last++) begin
      for (int valid = 1; valid < 16; valid++) begin
        link_queue[last].push_back(random_word(31, 0));
        next_cycle();
        for (int link = 0; link < 4; link++) begin
          if (valid[link]) begin
            link_queue[link].push_back(random_word(31, 0));
          end
        end
        next_cycle();
        drain();
      end
    end
    $display("grant: %0d pops checked in order", rotations);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    bit all;
    bit known;

    for (int addr = 0; addr < 512; addr++) begin
      cal_known[addr] = 1'b0;
      cal_model[addr] = '0;
    end
    for (int link = 0; link < 4; link++) begin
      served[link]    = 0;
      link_wait[link] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    all   = (test_name == "all");
    known = all;

    // Reset from an unknown start, so that the clear is an edge in four-state simulation
    #1;
    rst_n = 1'b0;
    @(negedge clk);

    if (all || test_name == "workload") begin
      test_workload();
      known = 1'b1;
    end
    if (all || test_name == "grant") begin
      test_grant();
      known = 1'b1;
    end
    if (all || test_name == "reset") begin
      test_reset();
      known = 1'b1;
    end
    if (all || test_name == "idle") begin
      test_idle();
      known = 1'b1;
    end
    if (all || test_name == "rotation") begin
      test_rotation();
      known = 1'b1;
    end
    if (all || test_name == "arithmetic") begin
      test_arithmetic();
      known = 1'b1;
    end
    if (all || test_name == "calibration") begin
      test_calibration();
      known = 1'b1;
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (delivered + lost != popped) begin
      fail($sformatf("%0d hits out and %0d lost in resets for %0d words in", delivered, lost, popped));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("walk_pipe %s: %0d words, %0d hits, %0d calibration requests, %0d cycles against the stage model, %0d errors",
             test_name, popped, delivered, cal_requests, model_checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
