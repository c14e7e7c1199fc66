`timescale 1ns/1ps

module kvg_tb;
  import kvg_tb_pkg::*;

  // PORTS OF THE DESIGN
  logic          core_clk = 1'b0;
  logic          apb_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          apb_rst_n = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic          cmd_first = 1'b0;
  logic [255:0]  cmd_data = '0;

  logic          axi_arvalid;
  logic          axi_arready;
  logic [4:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [4:0]    axi_rid;
  logic [511:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;

  logic          out_valid;
  logic          out_ready;
  logic [255:0]  out_data;
  logic [15:0]   out_prob;
  logic [15:0]   out_scale;
  logic          out_first;
  logic          out_last;
  logic          out_end;
  logic          out_error;
  logic [7:0]    out_tag;

  logic [559:0]  pass_in = '0;
  logic [559:0]  pass_out;

  omsk_kvg dut (.*);

  kvg_tb_axi u_axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  kvg_tb_stream u_stream (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_prob  (out_prob),
    .out_scale (out_scale),
    .out_first (out_first),
    .out_last  (out_last),
    .out_end   (out_end),
    .out_error (out_error),
    .out_tag   (out_tag)
  );

  // REGISTER MAP
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR  = 12'h008;
  localparam logic [11:0] REG_JOBS   = 12'h00C;
  localparam logic [11:0] REG_CONFIG = 12'h024;
  localparam logic [11:0] SCRATCH    = 12'h1F0;    // LEN[15], which no case uses across a reset

  // RUN SETTINGS
  string   test_name = "";
  real     period_ns = 0.943;
  int      latency_override = -1;
  longint  cycle_limit = 400000;
  int      lanes = 0;
  bit      expect_framing = 0;
  int      jobs_sent = 0;
  int      jobs_killed = 0;
  int      jobs_ended = 0;
  int unsigned seed = 0;

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 apb_clk = ~apb_clk;
    end
  end

  // COMMAND DRIVER
  typedef struct {
    int job;                            // -1 for a lone beat without cmd_first
    int last_beat;
    bit expected;
  } command_t;

  command_t commands [$];
  int       cmd_taken = 0;
  int       cmd_gap_percent = 0;
  longint   cmd_beats_total = 0;

  function automatic logic [255:0] command_beat(int job, int beat);
    logic [255:0] data;
    logic [RECORD_BITS-1:0]      entry;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = random32();
    end
    if (job < 0) begin
      return data;
    end
    entry = script[job_record[job]];
    if (beat == 0) begin
      data[3:0] = entry[35:32];
      data[7:4] = entry[39:36];
      data[15:8] = entry[47:40];
      return data;
    end
    return queries[int'(entry[31:24])][256*(beat-1) +: 256];
  endfunction

  function automatic void queue_command(int job, int beats, bit expected);
    command_t entry;
    entry.job = job;
    entry.last_beat = beats - 1;
    entry.expected = expected;
    commands.push_back(entry);
    last_progress_cycle = cycle;
    if (expected) begin
      stream_jobs.push_back(job);
      fetch_jobs.push_back(job);
      jobs_sent++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_beats_total++;
      last_progress_cycle = cycle;
      cmd_taken++;
      if (cmd_taken > commands[0].last_beat) begin
        void'(commands.pop_front());
        cmd_taken = 0;
      end
    end
    if (!cmd_valid || cmd_ready) begin
      if (commands.size() > 0 && !chance(cmd_gap_percent)) begin
        cmd_valid <= 1'b1;
        cmd_first <= (cmd_taken == 0 && commands[0].job >= 0);
        cmd_data <= command_beat(commands[0].job, cmd_taken);
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // RESET BOOKKEEPING
  // Jobs with a command beat taken before the reset end without output. The scheduler keeps sending the rest of a cut
  // command, which the intake drops, and commands not yet started run after the reset.
  function automatic void core_reset_bookkeeping();
    bit survivor [int];
    int kept [$];
    foreach (commands[i]) begin
      if (commands[i].expected && !(i == 0 && cmd_taken > 0)) begin
        survivor[commands[i].job] = 1;
      end
    end
    if (commands.size() > 0 && cmd_taken > 0) begin
      commands[0].expected = 0;
      expect_framing = 1;
    end else begin
      expect_framing = 0;
    end
    foreach (stream_jobs[i]) begin
      if (survivor.exists(stream_jobs[i])) begin
        kept.push_back(stream_jobs[i]);
      end else begin
        jobs_killed++;
      end
    end
    stream_jobs = kept;
    kept = {};
    foreach (fetch_jobs[i]) begin
      if (survivor.exists(fetch_jobs[i])) begin
        kept.push_back(fetch_jobs[i]);
      end
    end
    fetch_jobs = kept;
    fetch_index = -1;
    fetch_kv = 0;
    jobs_ended += ends_since_reset;
    ends_since_reset = 0;
  endfunction

  // CYCLE CHECKS
  logic [559:0] pass_seen_1 = '0;
  logic [559:0] pass_seen_2 = '0;
  int           pass_edges = 0;
  bit           release_watch = 0;
  int           release_wait = 0;

  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n && cycle > 4) begin
      if (cmd_ready || out_valid || axi_arvalid || axi_rready) begin
        fail($sformatf("port active during core reset: cmd_ready %0d out_valid %0d axi_arvalid %0d axi_rready %0d",
                       cmd_ready, out_valid, axi_arvalid, axi_rready));
      end
    end

    if (release_watch && core_rst_n) begin
      release_wait++;
      if (cmd_ready) begin
        release_watch = 0;
      end else if (release_wait > 8) begin
        fail("cmd_ready still low 8 cycles after the core reset ended");
      end
    end

    if (pass_edges >= 3 && pass_out !== pass_seen_2) begin
      fail("pass_out is not pass_in of two cycles before");
    end
    pass_edges++;
    pass_seen_2 = pass_seen_1;
    pass_seen_1 = pass_in;
    for (int i = 0; i < 17; i++) begin
      pass_in[32*i +: 32] <= random32();
    end
    pass_in[559:544] <= 16'(random32());

    if (cycle > cycle_limit) begin
      fail("watchdog: run exceeded its cycle limit");
    end
    if ((stream_jobs.size() > 0 || commands.size() > 0 || bursts_pending > 0) && cycle - last_progress_cycle > 40000) begin
      fail($sformatf("hang: no progress for 40000 cycles with %0d jobs, %0d commands and %0d bursts outstanding",
                     stream_jobs.size(), commands.size(), bursts_pending));
    end
  end

  // RESETS
  task automatic assert_core_reset();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    release_watch = 1;
    release_wait = 0;
  endtask

  // APB MASTER
  // Inputs change at the falling edge of apb_clk and outputs are sampled 1 ns before the rising edge, clear of the
  // edge at which the design samples.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #4.0;
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        last_progress_cycle = cycle;
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_clk);
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("APB access to %03h never completed", address));
      end
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, rdata, error, aborted);
    if (error != expect_error) begin
      fail($sformatf("APB write of %08h to %03h completed with PSLVERR %0d", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_transfer(0, address, 0, data, error, aborted);
    if (error != expect_error) begin
      fail($sformatf("APB read of %03h completed with PSLVERR %0d", address, error));
    end
  endtask

  // a write and a read back of LEN[15], the first starting in the first apb_clk cycle after a reset ends
  task automatic access_after_reset(input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit read_error;
    apb_transfer(1, SCRATCH, value, rdata, error, aborted);
    apb_transfer(0, SCRATCH, 0, rdata, read_error, aborted);
    if (read_error) begin
      fail("APB read in the second access after a reset completed with PSLVERR");
    end
    if (rdata !== (error ? 32'd0 : value)) begin
      fail($sformatf("LEN[15] reads %08h after a write of %08h with PSLVERR %0d in the first cycle after a reset",
                     rdata, value, error));
    end
    apb_write(SCRATCH, 0);
  endtask

  // REGISTER CHECKS
  task automatic check_error_register(input logic [31:0] expected);
    logic [31:0] value;
    expected[3] = expected[3] | expect_framing;
    apb_read(REG_ERROR, value);
    if (value !== expected) begin
      fail($sformatf("ERROR reads %08h, expected %08h", value, expected));
    end
    apb_write(REG_ERROR, 32'h0000_000F);
    apb_read(REG_ERROR, value);
    if (value !== 32'd0) begin
      fail($sformatf("ERROR reads %08h after writing ones to clear it", value));
    end
    expect_framing = 0;
  endtask

  task automatic check_jobs_register();
    logic [31:0] value;
    apb_read(REG_JOBS, value);
    if (value !== 32'(ends_since_reset % 65536)) begin
      fail($sformatf("JOBS reads %0d, %0d end beats were taken since the reset", value, ends_since_reset));
    end
  endtask

  task automatic read_lanes(input bit print);
    logic [31:0] value;
    apb_read(REG_CONFIG, value);
    if (value[15:8] != 8'd8 || value[23:16] != 8'd16 || value[31:24] != 8'd0
        || (value[7:0] != 8'd16 && value[7:0] != 8'd32)) begin
      fail($sformatf("CONFIG reads %08h", value));
    end
    lanes = int'(value[7:0]);
    u_stream.token_gap = (lanes < 32) ? 128 / lanes - 4 : 0;
    if (print) begin
      $display("FIGURE lanes %0d", lanes);
    end
  endtask

  // AXI ORDERING CHECKS
  // Whole bursts at one beat a cycle must never meet axi_rready low, or the beats would not be taken in the phases
  // that the case asks for.
  task automatic check_ordering(input bit phases);
    if (axi_rules.size() != 0) begin
      fail($sformatf("%0d AXI ordering rules never applied, the first for beat %0d of tile %h", axi_rules.size(),
                     axi_rules[0].beat, axi_rules[0].tile));
    end
    if (rready_low_beats != 0) begin
      fail($sformatf("axi_rready was low for %0d beats of whole bursts offered at one beat a cycle", rready_low_beats));
    end
    if (phases) begin
      foreach (burst_phase_seen[kv, residue]) begin
        if (!burst_phase_seen[kv][residue]) begin
          fail($sformatf("no %s burst started at residue %0d", (kv != 0) ? "V" : "K", residue));
        end
      end
    end
  endtask

  // IDLE AND WAITS
  function automatic bit idle();
    return commands.size() == 0 && stream_jobs.size() == 0 && next_block() < 0 && bursts_pending == 0
           && !axi_rvalid;
  endfunction

  task automatic wait_done();
    do begin
      @(negedge core_clk);
    end while (!idle() && !failed);
  endtask

  task automatic wait_beats(input longint count);
    longint target;
    target = beats_total + count;
    do begin
      @(negedge core_clk);
    end while (beats_total < target && !failed);
  endtask

  // RESET ACTIONS
  task automatic core_reset_action(input int mode, input int count, input int width_ps);
    longint target;
    if (mode == 1) begin
      do begin
        @(negedge core_clk);
      end while (!(commands.size() > 0 && cmd_taken == count) && !failed);
      #0.1;
      core_rst_n = 1'b0;
      core_reset_bookkeeping();
    end else begin
      if (mode == 2) begin
        wait_beats(longint'(count));
      end
      assert_core_reset();
    end
    #(width_ps / 1000.0);
    release_core_reset();
    access_after_reset(32'h0000_2A5A);
  endtask

  // kind 0 register write, 1 block-table write, 2 register read, 3 block-table read, 4 no access
  task automatic apb_across_core_reset(input int kind, input logic [11:0] address, input logic [31:0] value,
                                       input int phase, input int width_ps, input logic [31:0] old_value,
                                       input int offset_ps, input bit must_error);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit error;
    bit aborted;
    bit write;
    write = (kind == 0 || kind == 1);
    error = 0;
    if (phase < 0) begin
      assert_core_reset();
      fork
        begin
          #(width_ps / 1000.0);
          release_core_reset();
        end
        begin
          repeat (-phase) @(negedge apb_clk);
          if (kind != 4) begin
            apb_transfer(write, address, value, rdata, error, aborted);
          end
        end
      join
    end else begin
      fork
        begin
          if (kind != 4) begin
            apb_transfer(write, address, value, rdata, error, aborted);
          end
        end
        begin
          @(negedge apb_clk);
          repeat (phase) @(negedge apb_clk);
          #(offset_ps / 1000.0);
          assert_core_reset();
          #(width_ps / 1000.0);
          release_core_reset();
        end
      join
    end
    access_after_reset(32'h0000_1000 | 32'(phase & 255));

    if (kind == 4) begin
      return;
    end
    if (must_error && !error) begin
      fail($sformatf("APB access to %03h started while the core was held in reset completed without PSLVERR", address));
    end
    if (kind == 0) begin
      apb_read(address, readback);
      if (readback !== ((phase < 0 && !error) ? value : 32'd0)) begin
        fail($sformatf("register %03h reads %08h after a write of %08h across a core reset (phase %0d, PSLVERR %0d)",
                       address, readback, value, phase, error));
      end
    end else if (kind == 1) begin
      apb_read(address, readback);
      if (!(readback === value && !(phase < 0 && error)) && !(readback === old_value && error)) begin
        fail($sformatf("block-table entry %03h reads %08h after a write of %08h over %08h across a core reset (phase %0d, PSLVERR %0d)",
                       address, readback, value, old_value, phase, error));
      end
    end else if (!error) begin
      if (rdata !== ((kind == 2 && phase < 0) ? 32'd0 : value)) begin
        fail($sformatf("read of %03h across a core reset returned %08h without PSLVERR (phase %0d)", address, rdata, phase));
      end
    end
  endtask

  // core reset asserted in the cycle after the injected beat was taken
  task automatic reset_after_inject(input int width_ps);
    int waited;
    waited = 0;
    while (!inject_taken && !failed) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("the injected AXI beat was never taken");
      end
    end
    #0.1;
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(width_ps / 1000.0);
    release_core_reset();
    access_after_reset(32'h0000_0E5E);
  endtask

  // One APB access whose setup phase starts at the first apb_clk falling edge after the core reset ends. The release
  // lands offset_ps after a falling edge of apb_clk. An access with PSLVERR has no effect, one without it takes effect.
  int apb_first_okay = 0;
  int apb_first_error = 0;

  task automatic apb_after_core_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                      input int offset_ps, input int width_ps, input logic [31:0] reset_value);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit error;
    bit aborted;
    assert_core_reset();
    #(width_ps / 1000.0);
    @(negedge apb_clk);
    #(offset_ps / 1000.0);
    core_rst_n = 1'b1;
    release_watch = 1;
    release_wait = 0;
    apb_transfer(write, address, value, rdata, error, aborted);
    if (error) begin
      apb_first_error++;
    end else begin
      apb_first_okay++;
    end
    if (write) begin
      apb_read(address, readback);
      if (readback !== (error ? reset_value : value)) begin
        fail($sformatf("%03h reads %08h after a write of %08h with PSLVERR %0d in the first apb_clk cycle after a core reset (release %0d ps after a falling edge)",
                       address, readback, value, error, offset_ps));
      end
    end else if (!error && rdata !== value) begin
      fail($sformatf("read of %03h in the first apb_clk cycle after a core reset returned %08h without PSLVERR, expected %08h (release %0d ps after a falling edge)",
                     address, rdata, value, offset_ps));
    end
  endtask

  // a write and a read back, the write's setup phase in the first apb_clk cycle after an APB reset ends
  task automatic apb_after_apb_reset(input logic [11:0] address, input logic [31:0] value, input int offset_ps);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit error;
    bit aborted;
    @(negedge apb_clk);
    #0.5;
    apb_rst_n = 1'b0;
    #40.0;
    @(negedge apb_clk);
    #(offset_ps / 1000.0);
    apb_rst_n = 1'b1;
    apb_transfer(1, address, value, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write to %03h in the first apb_clk cycle after an APB reset completed with PSLVERR %0d",
                     address, error));
    end
    apb_read(address, readback);
    if (readback !== value) begin
      fail($sformatf("%03h reads %08h after a write of %08h in the first apb_clk cycle after an APB reset", address,
                     readback, value));
    end
  endtask

  task automatic apb_reset_action(input logic [11:0] address, input logic [31:0] value, input int phase,
                                  input int width_ps, input logic [31:0] old_value, input int offset_ps);
    logic [31:0] rdata;
    logic [31:0] readback;
    bit error;
    bit aborted;
    bit read_error;
    bit read_aborted;
    fork
      apb_transfer(1, address, value, rdata, error, aborted);
      begin
        @(negedge apb_clk);
        repeat (phase) @(negedge apb_clk);
        #(offset_ps / 1000.0);
        apb_rst_n = 1'b0;
        #(width_ps / 1000.0);
        apb_rst_n = 1'b1;
      end
    join
    apb_transfer(0, address, 0, readback, read_error, read_aborted);
    if (read_error || read_aborted) begin
      fail("APB read in the first cycle after an APB reset did not complete without error");
    end
    if (!aborted && error) begin
      fail($sformatf("APB write to %03h completed with PSLVERR before an APB reset", address));
    end
    if (readback !== value && !(readback === old_value && aborted)) begin
      fail($sformatf("%03h reads %08h after a write of %08h over %08h cut by an APB reset (aborted %0d)",
                     address, readback, value, old_value, aborted));
    end
  endtask

  // FIGURES
  task automatic print_figure(input int kind, input int tokens);
    longint cycles;
    string name;
    if (kind == 1) begin
      if (first_rbeat_cycle < 0 || last_end_cycle < first_rbeat_cycle) begin
        fail("stream figure without AXI beats or end beat");
      end
      cycles = last_end_cycle - first_rbeat_cycle;
      name = (test_name == "workload") ? "stream_cycles" : {test_name, "_stream_cycles"};
      $display("FIGURE %s %0d", name, cycles);
      if (lanes == 0) begin
        read_lanes(0);
      end
      if (axi_mode != 1 && cycles > longint'(tokens) * 128 / longint'(lanes) + 1800) begin
        fail($sformatf("%0d tokens took %0d cycles from the first AXI beat, the limit is %0d", tokens, cycles,
                       longint'(tokens) * 128 / longint'(lanes) + 1800));
      end
    end else begin
      cycles = last_end_cycle - mark_cycle;
      $display("FIGURE %s_cycles_per_token %0d", test_name, (cycles + tokens / 2) / tokens);
      $display("FIGURE %s_cycles_per_token_x100 %0d", test_name, (cycles * 100 + tokens / 2) / tokens);
    end
  endtask

  // SCRIPT
  logic [RECORD_BITS-1:0] case_records [RECORD_LIMIT];

  task automatic load_case();
    string case_name;
    int    count;
    case_name = test_name;
    if (test_name == "bound" || test_name == "interleave" || test_name == "skew") begin
      case_name = "workload";
    end
    for (int i = 0; i < RECORD_LIMIT; i++) begin
      case_records[i] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".hex"}, case_records);
    count = 0;
    while (count < RECORD_LIMIT && case_records[count][7:0] != REC_STOP) begin
      if (case_records[count][7:0] == 8'h00 || case_records[count][7:0] > REC_SEED) begin
        fail($sformatf("tests/cases/%s.hex is missing, incomplete or damaged at record %0d", case_name, count));
        return;
      end
      count++;
    end
    if (count == RECORD_LIMIT) begin
      fail($sformatf("tests/cases/%s.hex has no end record", case_name));
      return;
    end
    for (int i = 0; i <= count; i++) begin
      logic [RECORD_BITS-1:0] entry;
      entry = case_records[i];
      script.push_back(entry);
      case (entry[7:0])
        REC_QUERY: queries[int'(entry[15:8])] = entry[1039:16];
        REC_JOB: job_record[int'(entry[23:8])] = i;
        REC_ROW: rows[entry[47:15]] = entry[1071:48];
        REC_SPARSE: begin
          logic [1023:0] row;
          for (int b = 0; b < 128; b++) begin
            row[8*b +: 8] = entry[55:48];
          end
          for (int pair = 0; pair < int'(entry[63:56]); pair++) begin
            row[8*int'(entry[64+16*pair +: 7]) +: 8] = entry[72+16*pair +: 8];
          end
          rows[entry[47:15]] = row;
        end
        REC_SEED: memory_seed = entry[39:8];
        default: ;
      endcase
    end
  endtask

  task automatic run_action(input logic [RECORD_BITS-1:0] entry);
    int code;
    int arg [8];
    code = int'(entry[15:8]);
    for (int i = 0; i < 8; i++) begin
      arg[i] = int'(entry[16+32*i +: 32]);
    end
    case (code)
      1: wait_done();
      2: repeat (arg[0]) @(negedge core_clk);
      3: begin
        do begin
          @(negedge core_clk);
        end while (commands.size() > 0 && !failed);
      end
      4: wait_beats(longint'(arg[0]));
      5: core_reset_action(arg[0], arg[1], arg[2]);
      6: out_low_percent = arg[0];
      7: out_hold_cycles = arg[0];
      8: begin
        axi_mode = (test_name == "interleave") ? 1 : (test_name == "skew") ? 2 : arg[0];
        axi_latency = (latency_override >= 0) ? latency_override : arg[1];
        axi_jitter = arg[2];
      end
      9: begin
        arready_low_percent = arg[0];
        rgap_percent = arg[1];
      end
      10: begin
        inject_tile = arg[1][28:0];
        inject_beat = arg[2];
        inject_kind = arg[0];
        inject_taken = 0;
      end
      11: begin
        mark_cycle = cycle;
        first_rbeat_cycle = -1;
        last_end_cycle = -1;
      end
      12: print_figure(arg[0], arg[1]);
      13: check_error_register(32'(arg[0]));
      14: check_jobs_register();
      15: read_lanes(arg[0] != 0);
      16: apb_across_core_reset(arg[0], 12'(arg[1]), 32'(arg[2]), arg[3], arg[4], 32'(arg[5]), arg[6], arg[7][0]);
      17: apb_reset_action(12'(arg[1]), 32'(arg[2]), arg[3], arg[4], 32'(arg[5]), arg[6]);
      18: queue_command(arg[0], arg[1], 0);
      19: repeat (arg[0]) queue_command(-1, 1, 0);
      20: cmd_gap_percent = arg[0];
      21: begin
        repeat (1000) begin
          if (inject_kind != 0) begin
            @(negedge core_clk);
          end
        end
        if (inject_kind != 0) begin
          fail("the AXI memory never found the burst to inject into");
        end
      end
      22: gapless_from = arg[0];
      23: begin
        axi_rule_t rule;
        rule.kind = arg[0];
        rule.tile = arg[1][28:0];
        rule.beat = arg[2];
        rule.other = arg[3][28:0];
        rule.residue = arg[3] % 4;
        axi_rules.push_back(rule);
        if (rule.kind == RULE_HOLD) begin
          tile_done[rule.other] = 0;
        end
      end
      24: begin
        burst_phases = arg[0] != 0;
        rready_low_beats = 0;
        foreach (burst_phase_seen[kv, residue]) begin
          burst_phase_seen[kv][residue] = 0;
        end
      end
      25: check_ordering(arg[0] != 0);
      26: reset_after_inject(arg[0]);
      27: apb_after_core_reset(arg[0] != 0, 12'(arg[1]), 32'(arg[2]), arg[3], arg[4], 32'(arg[5]));
      28: apb_after_apb_reset(12'(arg[0]), 32'(arg[1]), arg[2]);
      default: fail($sformatf("case file has unknown action %0d", code));
    endcase
  endtask

  task automatic run_script();
    logic [31:0] value;
    for (int i = 0; i < script.size() && !failed; i++) begin
      logic [RECORD_BITS-1:0] entry;
      entry = script[i];
      case (entry[7:0])
        REC_WRITE: apb_write(entry[19:8], entry[55:24], entry[56]);
        REC_READ: begin
          apb_read(entry[19:8], value, entry[88]);
          if ((value & entry[87:56]) !== (entry[55:24] & entry[87:56])) begin
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", entry[19:8], value,
                           entry[55:24], entry[87:56]));
          end
        end
        REC_SEND: queue_command(int'(entry[23:8]), 5, 1);
        REC_ACTION: run_action(entry);
        default: ;
      endcase
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    longint settle_beats;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("latency=%d", latency_override));
    if (test_name == "bound" && latency_override < 0) begin
      latency_override = 390;
    end
    void'($value$plusargs("max_cycles=%d", cycle_limit));
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      random_state = seed;
    end
    load_case();

    // power-on reset, with a falling edge on both resets
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200;
    apb_rst_n = 1'b1;
    release_core_reset();
    repeat (8) @(negedge apb_clk);

    run_script();
    if (!failed && !idle()) begin
      fail($sformatf("case ended with %0d jobs, %0d commands and %0d bursts outstanding", stream_jobs.size(),
                     commands.size(), bursts_pending));
    end

    // nothing may follow the last job
    settle_beats = beats_total;
    repeat (300) @(negedge core_clk);
    if (!failed && (beats_total != settle_beats || !idle())) begin
      fail("activity after the last job");
    end
    jobs_ended += ends_since_reset;
    if (!failed && gapless_from >= 0 && gapless_beats == 0) begin
      fail("the rate check saw no beat");
    end
    if (!failed && (jobs_sent == 0 || jobs_ended + jobs_killed != jobs_sent)) begin
      fail($sformatf("%0d jobs sent, %0d ended, %0d ended by reset", jobs_sent, jobs_ended, jobs_killed));
    end
    if (!failed) begin
      $display("checked %0d jobs, %0d south beats, %0d AXI beats, %0d command beats", jobs_ended, beats_total,
               rbeats_total, cmd_beats_total);
      $display("axi_rready low for %0d offered beats", rready_low_beats);
      if (apb_first_okay + apb_first_error > 0) begin
        $display("APB accesses in the first cycle after a core reset: %0d without and %0d with PSLVERR", apb_first_okay,
                 apb_first_error);
      end
      if (axi_mode == 2) begin
        $display("AXI runs of one half: %0d runs, %0d of 16 beats, longest %0d beats", u_axi.runs_taken,
                 u_axi.full_runs, u_axi.longest_run);
      end
      if (gapless_from >= 0) begin
        $display("rate check: %0d beats one a cycle, %0d gaps while AXI data was late", gapless_beats, gaps_excused);
      end
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
