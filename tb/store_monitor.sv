// ============================================================================
// store_monitor.sv : read bound and write wait at the event store
// ============================================================================
`timescale 1ns / 1ps

// Signals are sampled at the falling edge of the store clock, where they hold
// what the rising edge before registered. 'edge_now' numbers that rising edge.
module store_monitor #(
  parameter int READ_BOUND = 5,
  parameter int ANSWER_MAX = 16,
  parameter int RECENT     = 64
) (
  input logic        clk,
  input logic        rst_n,

  input logic        rd_valid,
  input logic [9:0]  rd_slot,
  input logic        rd_data_valid,

  input logic [3:0]  request_valid,
  input logic [39:0] request_slot,
  input logic [7:0]  grant_valid,
  input logic [31:0] grant_port,
  input logic [31:0] overflowed,
  input logic [7:0]  bank_granted,
  input logic [7:0]  bank_pending,
  input logic [7:0]  bank_write
);

  int edge_now = 0;
  bit trace;

  initial begin
    trace = $test$plusargs("store_trace");
  end

  always @(posedge clk) begin
    edge_now = edge_now + 1;
  end

  initial begin
    rcc_tb.store_monitors++;
  end

  task automatic complain(input string text);
    $error("store monitor: %s", text);
    rcc_tb.errors++;
  endtask

  // --------------------------------------------------------------------------
  // Writes: port request register, then the bank's grant and write registers
  // --------------------------------------------------------------------------
  // A port holds one request, a bank at most two writes, in the order granted
  localparam int BANK_DEPTH = 2;

  logic port_held  [4];
  int   port_start [4];
  int   port_slot  [4];
  int   port_read  [4];

  int bank_fill  [8];
  int bank_start [8][BANK_DEPTH];
  int bank_slot  [8][BANK_DEPTH];
  int bank_read  [8][BANK_DEPTH];

  int last_landing [1024];

  function automatic int slot_of(input int port);
    return int'(request_slot[10*port +: 10]);
  endfunction

  task automatic clear_writes();
    for (int port = 0; port < 4; port++) begin
      port_held[port] = 1'b0;
      port_read[port] = -1;
    end
    for (int bank = 0; bank < 8; bank++) begin
      bank_fill[bank] = 0;
    end
  endtask

  task automatic bank_pop(input int bank, input int position);
    for (int index = position; index < bank_fill[bank] - 1; index++) begin
      bank_start[bank][index] = bank_start[bank][index + 1];
      bank_slot[bank][index]  = bank_slot[bank][index + 1];
      bank_read[bank][index]  = bank_read[bank][index + 1];
    end
    bank_fill[bank]--;
  endtask

  // A write lands in the SRAM at the edge after the cycle in which the bank
  // takes it; its wait runs from the edge that loaded its port request
  task automatic track_writes();
    for (int port = 0; port < 4; port++) begin
      if (request_valid[port] && !port_held[port]) begin
        port_held[port]  = 1'b1;
        port_start[port] = edge_now;
        port_slot[port]  = slot_of(port);
        port_read[port]  = -1;
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      if (overflowed[4*bank +: 4] != 4'b0000) begin
        if (bank_fill[bank] == 0) begin
          complain($sformatf("bank %0d dropped a write it never granted", bank));
        end else begin
          rcc_tb.store_overflows++;
          bank_pop(bank, bank_fill[bank] - 1);
        end
      end

      if (bank_write[bank]) begin
        if (bank_fill[bank] == 0) begin
          complain($sformatf("bank %0d wrote a word it never granted", bank));
        end else begin
          int wait_cycles;
          int slot;
          wait_cycles = edge_now + 1 - bank_start[bank][0];
          slot = bank_slot[bank][0];
          rcc_tb.store_writes++;
          if (wait_cycles > rcc_tb.store_write_worst) begin
            rcc_tb.store_write_worst = wait_cycles;
            if (trace) begin
              $display("store monitor: write of slot %0d waited %0d cycles, landed at edge %0d (%0t)",
                       slot, wait_cycles, edge_now + 1, $time);
            end
          end
          if (bank_read[bank][0] >= 0) begin
            rcc_tb.store_late_writes++;
            complain($sformatf("write of slot %0d landed at edge %0d after the slot was read at edge %0d",
                               slot, edge_now + 1, bank_read[bank][0]));
          end
          last_landing[slot] = edge_now + 1;
          bank_pop(bank, 0);
        end
      end

      if (grant_valid[bank]) begin
        for (int port = 0; port < 4; port++) begin
          if (grant_port[4*bank + port]) begin
            if (!port_held[port] || port_slot[port] % 8 != bank) begin
              complain($sformatf("bank %0d granted port %0d without its request", bank, port));
            end else if (bank_fill[bank] == BANK_DEPTH) begin
              complain($sformatf("bank %0d holds more writes than its registers", bank));
            end else begin
              bank_start[bank][bank_fill[bank]] = port_start[port];
              bank_slot[bank][bank_fill[bank]]  = port_slot[port];
              bank_read[bank][bank_fill[bank]]  = port_read[port];
              bank_fill[bank]++;
            end
            port_held[port] = 1'b0;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reads: request register to the readout's register behind the store
  // --------------------------------------------------------------------------
  // A read is contended when a write of its bank stands in the crossbar's
  // grant, the grant register or the write register while the read takes the
  // SRAM or looks up the count, the two cycles after its request edge.
  localparam int READ_DEPTH = 32;

  function automatic logic bank_busy(input int bank);
    return grant_valid[bank] || bank_granted[bank] || bank_pending[bank];
  endfunction

  int   read_fill;
  int   read_edge      [READ_DEPTH];
  logic read_contended [READ_DEPTH];
  int   read_bank      [READ_DEPTH];

  task automatic read_pop();
    for (int index = 0; index < read_fill - 1; index++) begin
      read_edge[index]      = read_edge[index + 1];
      read_contended[index] = read_contended[index + 1];
      read_bank[index]      = read_bank[index + 1];
    end
    read_fill--;
  endtask

  task automatic track_reads();
    for (int index = 0; index < read_fill; index++) begin
      if (edge_now - read_edge[index] == 1 && bank_busy(read_bank[index])) begin
        read_contended[index] = 1'b1;
      end
    end

    if (rd_data_valid) begin
      if (read_fill == 0) begin
        complain($sformatf("data at edge %0d for no read", edge_now + 1));
      end else begin
        int cycles;
        cycles = edge_now + 1 - read_edge[0] + 1;
        if (read_contended[0]) begin
          rcc_tb.read_contended_count++;
          if (cycles > rcc_tb.read_contended_worst) begin
            rcc_tb.read_contended_worst = cycles;
          end
          if (cycles > READ_BOUND) begin
            complain($sformatf("contended read of bank %0d from edge %0d took %0d cycles",
                               read_bank[0], read_edge[0], cycles));
          end
        end else begin
          rcc_tb.read_clear_count++;
          if (cycles > rcc_tb.read_clear_worst) begin
            rcc_tb.read_clear_worst = cycles;
          end
          if (cycles > READ_BOUND) begin
            complain($sformatf("read of bank %0d from edge %0d took %0d cycles without contention",
                               read_bank[0], read_edge[0], cycles));
          end
        end
        read_pop();
      end
    end

    if (read_fill > 0 && edge_now + 1 - read_edge[0] + 1 > ANSWER_MAX) begin
      complain($sformatf("read of bank %0d from edge %0d had no answer in %0d cycles",
                         read_bank[0], read_edge[0], ANSWER_MAX));
      read_pop();
    end
  endtask

  // Reads of one bank in consecutive cycles, with the writes that they meet
  int run_bank = -1;
  int run_edge = -1;
  int run_length = 0;
  int run_start = 0;
  logic run_met = 1'b0;

  task automatic count_run(input int bank, input int slot);
    if (bank == run_bank && edge_now == run_edge + 1) begin
      run_length++;
    end else begin
      run_length = 1;
      run_start = edge_now + 1;
      run_met = 1'b0;
    end
    run_bank = bank;
    run_edge = edge_now;
    run_met |= (bank_fill[bank] != 0);
    if (run_length > rcc_tb.read_run_worst) begin
      rcc_tb.read_run_worst = run_length;
    end
    if (run_length == 8) begin
      rcc_tb.read_runs_eight++;
      rcc_tb.read_runs_met += int'(run_met);
      if (last_landing[slot] >= 0 && run_start - last_landing[slot] <= RECENT
          && run_start - last_landing[slot] < rcc_tb.read_run_margin) begin
        rcc_tb.read_run_margin = run_start - last_landing[slot];
      end
    end
    if (trace && run_length >= 8) begin
      $display("store monitor: read %0d in a row on bank %0d, slot %0d at edge %0d (%0t), %0d writes waiting, last landing at edge %0d",
               run_length, bank, slot, edge_now + 1, $time, bank_fill[bank], last_landing[slot]);
    end
  endtask

  // A read meets each write of its slot still on the way; the margin is taken
  // from the last landing in the slot to the read's SRAM edge
  task automatic new_read();
    int slot;
    int bank;
    slot = int'(rd_slot);
    bank = slot % 8;
    count_run(bank, slot);
    if (read_fill == READ_DEPTH) begin
      complain("more reads under way than the monitor holds");
      return;
    end
    read_edge[read_fill]      = edge_now;
    read_contended[read_fill] = bank_busy(bank);
    read_bank[read_fill]      = bank;
    read_fill++;

    for (int port = 0; port < 4; port++) begin
      if (port_held[port] && port_slot[port] == slot && port_read[port] < 0) begin
        port_read[port] = edge_now + 1;
      end
    end
    for (int index = 0; index < bank_fill[bank]; index++) begin
      if (bank_slot[bank][index] == slot && bank_read[bank][index] < 0) begin
        bank_read[bank][index] = edge_now + 1;
      end
    end
    if (last_landing[slot] >= 0 && edge_now + 1 - last_landing[slot] <= RECENT) begin
      if (edge_now + 1 - last_landing[slot] < rcc_tb.store_margin) begin
        rcc_tb.store_margin = edge_now + 1 - last_landing[slot];
        if (trace) begin
          $display("store monitor: read of slot %0d at edge %0d (%0t), %0d cycles after its last landing",
                   slot, edge_now + 1, $time, rcc_tb.store_margin);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  initial begin
    read_fill = 0;
    clear_writes();
    for (int slot = 0; slot < 1024; slot++) begin
      last_landing[slot] = -1;
    end
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      rcc_tb.read_reset_count += read_fill;
      read_fill = 0;
      if (rd_valid === 1'b1) begin
        rcc_tb.read_reset_count++;
      end
      clear_writes();
    end else begin
      track_writes();
      track_reads();
      if (rd_valid) begin
        new_read();
      end
    end
  end

endmodule

bind event_store store_monitor u_store_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .rd_valid      (rd_valid),
  .rd_slot       (rd_slot),
  .rd_data_valid (rd_data_valid),
  .request_valid (u_crossbar.request_valid),
  .request_slot  ({u_crossbar.request_slot[3], u_crossbar.request_slot[2],
                   u_crossbar.request_slot[1], u_crossbar.request_slot[0]}),
  .grant_valid   (grant_valid),
  .grant_port    (grant_port),
  .overflowed    (overflowed),
  .bank_granted  ({g_slice[7].u_slice.granted, g_slice[6].u_slice.granted,
                   g_slice[5].u_slice.granted, g_slice[4].u_slice.granted,
                   g_slice[3].u_slice.granted, g_slice[2].u_slice.granted,
                   g_slice[1].u_slice.granted, g_slice[0].u_slice.granted}),
  .bank_pending  ({g_slice[7].u_slice.pending, g_slice[6].u_slice.pending,
                   g_slice[5].u_slice.pending, g_slice[4].u_slice.pending,
                   g_slice[3].u_slice.pending, g_slice[2].u_slice.pending,
                   g_slice[1].u_slice.pending, g_slice[0].u_slice.pending}),
  .bank_write    ({g_slice[7].u_slice.sram_write, g_slice[6].u_slice.sram_write,
                   g_slice[5].u_slice.sram_write, g_slice[4].u_slice.sram_write,
                   g_slice[3].u_slice.sram_write, g_slice[2].u_slice.sram_write,
                   g_slice[1].u_slice.sram_write, g_slice[0].u_slice.sram_write})
);
