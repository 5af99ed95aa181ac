// Genkwa-ITP bench of forced update reads across core resets
//
// Both lookup ports stream requests into bank 0 while a burst of resolutions on port 0 fills queue 0
// past half. The bank then grants a waited lookup in every cycle but the forced update reads of
// arbitration rule 2 (Genkwa-ITP specification, section Arbitration) and the update writes that follow
// them. A lookup granted in cycle c is answered at edge c + 3, so the responses show in which cycles
// the bank granted no lookup. The arbitration readings of the reference model (tb/itp_model.sv) step
// with every cycle and are refuted by the first grant that differs from their prediction; the run fails
// when every reading is refuted. The readings start from an empty queue, both round-robin pointers at
// 0 and a starvation count of zero after every core reset, as the specification states.
//
// In each of three trials a core reset lands in the middle of that contention, while the bank has
// counted part of the cycles towards its next forced read. After the walker the same contention starts
// again, so the first forced read after the reset shows the count that the reset left. Such contention
// forces a read every nine cycles: the cycle after a read is not counted, since no update read is then
// eligible, seven counted cycles follow (the update write among them), and the read is forced in the
// next. The count is zero in two consecutive cycles of each nine. The pin falls three cycles later in
// each trial than in the one before, so at least two of the three resets meet a count that is not zero.
// The fourth trial runs without a reset until the queue falls below half.
//
// Plusargs: +seed=N (the keys and targets), +period_ns=P (core_clk; the fabric clock is 2.5 ns).

module genkwa_itp_forced_read_tb;
  import itp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Default RESOLVE_QUEUE_DEPTH of the design, and the forced reads that bring a full burst below half
  localparam int QUEUE_DEPTH = 20;
  localparam int HALF = (QUEUE_DEPTH + 1) / 2;
  localparam int BURST_READS = QUEUE_DEPTH - HALF + 1;
  localparam int TRIALS = 4;

  // Pins, named as the ports of the top
  logic         core_clk = 0;
  logic         fabric_clk = 0;
  logic         core_rst_n = 0;
  logic         fabric_rst_n = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;
  logic         lookup0_valid = 0;
  wire          lookup0_ready;
  logic [45:0]  lookup0_pc = 0;
  logic [63:0]  lookup0_history = 0;
  wire          lookup0_resp_valid;
  wire          lookup0_resp_hit;
  wire  [45:0]  lookup0_resp_first_target;
  wire          lookup0_resp_second_valid;
  wire  [45:0]  lookup0_resp_second_target;
  logic         lookup1_valid = 0;
  wire          lookup1_ready;
  logic [45:0]  lookup1_pc = 0;
  logic [63:0]  lookup1_history = 0;
  wire          lookup1_resp_valid;
  wire          lookup1_resp_hit;
  wire  [45:0]  lookup1_resp_first_target;
  wire          lookup1_resp_second_valid;
  wire  [45:0]  lookup1_resp_second_target;
  logic         resolve0_valid = 0;
  logic [45:0]  resolve0_pc = 0;
  logic [63:0]  resolve0_history = 0;
  logic [45:0]  resolve0_target = 0;
  logic         resolve1_valid = 0;
  logic [45:0]  resolve1_pc = 0;
  logic [63:0]  resolve1_history = 0;
  logic [45:0]  resolve1_target = 0;
  logic         fill_in_valid = 0;
  logic [287:0] fill_in_data = 0;
  wire          fill_out_valid;
  wire  [287:0] fill_out_data;
  logic         ahb_hsel = 0;
  logic [7:0]   ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready = 1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  genkwa_itp dut (.*);

  wire [1:0] ready = {lookup1_ready, lookup0_ready};
  wire [1:0] resp_valid = {lookup1_resp_valid, lookup0_resp_valid};

  // Run settings
  int              seed = 1;
  real             core_period = 1.25;
  real             core_half = 0.625;
  int              reset_cycles = 20;
  int              errors = 0;
  bit              finished = 0;
  longint unsigned random_state = 64'h1;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (core edge %0d): %s", $realtime, core_n, message);
  endfunction

  // Core state: edge n is the rising edge after the falling edge at which core_cycle runs
  longint core_n = 0;
  longint fall_edge = -1;
  longint rise_edge = -1;
  bit     reset_request = 0;

  function automatic bit core_running(longint n);
    return core_rst_n && rise_edge >= 0 && n >= rise_edge + 258;
  endfunction

  // Traffic: both ports stream bank-0 lookups while streaming is set; burst_left resolutions follow on port 0
  bit          streaming = 0;
  int          burst_left = 0;
  bit          holding [2] = '{0, 0};
  int          lookup_ids = 0;
  int          resolve_seq = 0;
  longint      accepted [2] = '{0, 0};
  longint      answered [2] = '{0, 0};
  itp_arbiter  readings [$];
  bit          readings_failed = 0;

  function automatic key_t bank0_key();
    key_t key = key_t'(random64());
    key.bank = 1'b0;
    return key;
  endfunction

  // forced update reads counted by the readings that are still consistent
  function automatic longint forced_reads_seen();
    longint most = 0;
    foreach (readings[i]) begin
      if (readings[i].alive && readings[i].forced_reads > most) most = readings[i].forced_reads;
    end
    return most;
  endfunction

  function automatic void check_readings();
    int alive = 0;
    foreach (readings[i]) alive += readings[i].alive;
    if (alive > 0 || readings_failed) return;
    readings_failed = 1;
    foreach (readings[i]) begin
      fail($sformatf("bank arbitration differs from every reading of the rules: (%s) %s", readings[i].name(), readings[i].why));
    end
  endfunction

  task automatic core_cycle();
    longint n;
    int observed;
    core_n++;
    n = core_n;

    // the reset pin, held for reset_cycles
    if (core_rst_n && reset_request) begin
      core_rst_n = 0;
      reset_request = 0;
      fall_edge = n;
      rise_edge = -1;
    end else if (!core_rst_n && rise_edge < 0 && n - fall_edge >= reset_cycles) begin
      core_rst_n = 1;
      rise_edge = n;
    end
    if (rise_edge >= 0 && n == rise_edge + 257) begin
      foreach (readings[i]) readings[i].reset();
      for (int p = 0; p < 2; p++) begin
        accepted[p] = 0;
        answered[p] = 0;
      end
    end

    // responses at edge n: the lookup of each was granted in cycle n - 3
    for (int p = 0; p < 2; p++) begin
      if (!resp_valid[p]) continue;
      answered[p]++;
      if (core_running(n) && answered[p] > accepted[p]) fail($sformatf("port %0d response without an accepted lookup", p));
    end
    if (resp_valid[0] && resp_valid[1]) fail("bank 0 granted both ports in one cycle");
    observed = resp_valid[0] ? 0 : (resp_valid[1] ? 1 : -1);
    if (core_running(n - 4)) begin
      foreach (readings[i]) readings[i].step(n - 3, observed, -1);
      check_readings();
    end

    // lookups for edge n, taken when ready is high
    for (int p = 0; p < 2; p++) begin
      logic [63:0] history;
      logic [45:0] pc;
      if (!holding[p] && streaming) begin
        holding[p] = 1;
        history = random64();
        pc = pc_for_key(bank0_key(), history, 23'(random64()));
        if (p == 0) begin
          lookup0_pc = pc;
          lookup0_history = history;
        end else begin
          lookup1_pc = pc;
          lookup1_history = history;
        end
      end
      if (p == 0) lookup0_valid = holding[0];
      else lookup1_valid = holding[1];
      if (holding[p] && ready[p]) begin
        holding[p] = 0;
        if (core_running(n)) begin
          foreach (readings[i]) readings[i].add_lookup(p, n, 1'b0, lookup_ids);
          lookup_ids++;
          accepted[p]++;
        end
      end
    end

    // resolutions for edge n, sent only while the core runs
    resolve0_valid = 0;
    if (burst_left > 0 && core_running(n)) begin
      resolve0_valid = 1;
      resolve0_history = random64();
      resolve0_pc = pc_for_key(bank0_key(), resolve0_history, 23'(random64()));
      resolve0_target = 46'(random64());
      foreach (readings[i]) readings[i].add_resolve(0, n, 1'b0, resolve_seq);
      resolve_seq++;
      burst_left--;
    end
  endtask

  always @(negedge core_clk) begin
    if (!finished) core_cycle();
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_running();
    int guard = 0;
    while (!core_running(core_n + 1) && guard < 1000) begin
      cycles(1);
      guard++;
    end
    if (guard >= 1000) fail("the core did not leave reset and initialization");
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    foreach (readings[i]) begin
      $display("summary: arbitration reading (%s): %0s, %0d forced, %0d half-full and %0d other update reads",
               readings[i].name(), readings[i].alive ? "consistent" : {"refuted, ", readings[i].why},
               readings[i].forced_reads, readings[i].half_reads, readings[i].plain_reads);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  real fabric_half = 1.25;

  initial begin
    longint forced_before;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) << 11);
    void'(random64());
    // each reset pin stays low for at least 16 core_clk and 8 fabric_clk cycles
    reset_cycles = $rtoi($ceil(8.0 * 2.0 * fabric_half / core_period));
    if (reset_cycles < 16) reset_cycles = 16;
    reset_cycles += 2;
    for (int i = 0; i < 12; i++) begin
      itp_arbiter reading;
      reading = new(2 + i % 3, ((i / 3) & 1) != 0, ((i / 6) & 1) != 0, QUEUE_DEPTH);
      readings.push_back(reading);
    end
    $display("forced reads: core_clk %0.3f ns, seed %0d, resets held %0d core cycles", core_period, seed, reset_cycles);

    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(0.3);
        forever #(fabric_half) fabric_clk = ~fabric_clk;
      end
      begin
        #(20000.0);
        fail("watchdog: the run did not finish in 20000 ns");
        finish_run();
      end
    join_none

    // both resets low from time zero; the fabric reset is released with the core reset and stays high
    fall_edge = 0;
    @(posedge fabric_clk);
    repeat (9) @(posedge fabric_clk);
    fabric_rst_n = 1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      wait_running();
      streaming = 1;
      cycles(10);
      forced_before = forced_reads_seen();
      burst_left = QUEUE_DEPTH;
      if (trial == TRIALS - 1) begin
        cycles(150);
        if (!readings_failed && forced_reads_seen() - forced_before != BURST_READS) begin
          fail($sformatf("%0d forced update reads of the burst after the last reset, %0d expected",
                         forced_reads_seen() - forced_before, BURST_READS));
        end
        break;
      end
      cycles(40 + 3 * trial);
      if (!readings_failed && forced_reads_seen() - forced_before < 2) begin
        fail("bench: the contention forced fewer than two update reads before the reset");
      end
      $display("[%0.1f ns] trial %0d: core reset pin falls after %0d forced reads of the burst", $realtime, trial,
               forced_reads_seen() - forced_before);
      reset_request = 1;
      while (reset_request || !core_rst_n) cycles(1);
      streaming = 0;
    end

    // every lookup taken since the last reset is answered
    streaming = 0;
    cycles(30);
    if (holding[0] || holding[1]) fail("a lookup request was not taken");
    for (int p = 0; p < 2; p++) begin
      if (answered[p] != accepted[p]) fail($sformatf("port %0d answered %0d of %0d lookups", p, answered[p], accepted[p]));
    end
    $display("[%0.1f ns] last trial: %0d and %0d lookups answered, %0d forced reads of the burst", $realtime,
             answered[0], answered[1], forced_reads_seen() - forced_before);
    finish_run();
  end

endmodule
