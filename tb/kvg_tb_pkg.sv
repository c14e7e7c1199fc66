`timescale 1ns/1ps

package kvg_tb_pkg;

  // CASE FILE RECORDS
  localparam int RECORD_BITS = 1088;
  localparam int RECORD_LIMIT = 16384;

  typedef logic [RECORD_BITS-1:0] record_t;

  localparam logic [7:0] REC_WRITE  = 8'h01;
  localparam logic [7:0] REC_READ   = 8'h02;
  localparam logic [7:0] REC_QUERY  = 8'h03;
  localparam logic [7:0] REC_JOB    = 8'h04;
  localparam logic [7:0] REC_BLOCK  = 8'h05;
  localparam logic [7:0] REC_TOKEN  = 8'h06;
  localparam logic [7:0] REC_END    = 8'h07;
  localparam logic [7:0] REC_ROW    = 8'h08;
  localparam logic [7:0] REC_SPARSE = 8'h09;
  localparam logic [7:0] REC_SEND   = 8'h0A;
  localparam logic [7:0] REC_ACTION = 8'h0B;
  localparam logic [7:0] REC_SEED   = 8'h0C;
  localparam logic [7:0] REC_STOP   = 8'hFF;

  record_t script [$];
  int      job_record [int];            // job number to the index of its JOB record
  logic [1023:0] queries [int];

  // RUN STATE
  bit      failed = 0;
  longint  cycle = 0;                   // core_clk edges since time 0

  // jobs sent whose outputs or ARs are still expected, in acceptance order
  int      stream_jobs [$];
  int      fetch_jobs [$];
  int      fetch_index = -1;            // record of the next BLOCK of fetch_jobs[0]
  int      fetch_kv = 0;                // 1 when the V tile of that block is next
  int      ends_since_reset = 0;
  longint  beats_total = 0;
  longint  rbeats_total = 0;
  longint  mark_cycle = 0;
  longint  first_rbeat_cycle = -1;
  longint  last_end_cycle = -1;
  longint  last_progress_cycle = 0;

  // AXI memory settings
  int unsigned memory_seed = 0;
  int      axi_mode = 0;                // 0 whole bursts out of order, 1 beats interleaved over 8 IDs, 2 runs of one half
  int      axi_latency = 200;
  int      axi_jitter = 0;
  int      arready_low_percent = 0;
  int      rgap_percent = 0;
  int      inject_kind = 0;             // 1 error response, 2 RLAST mismatch, 3 and 4 beat with an unexpected ID
  logic [28:0] inject_tile = '0;
  int      inject_beat = 0;
  bit      inject_taken = 0;            // the injected beat has been taken
  int      bursts_pending = 0;

  // AXI ordering rules, each for one burst named by its tile address
  localparam int RULE_HOLD  = 1;        // hold the burst from a beat until another tile's burst is complete
  localparam int RULE_PHASE = 2;        // take a beat only at an edge of a given residue modulo 4

  typedef struct {
    int          kind;
    logic [28:0] tile;
    int          beat;
    logic [28:0] other;
    int          residue;
  } axi_rule_t;

  axi_rule_t   axi_rules [$];
  bit          tile_done [logic [28:0]]; // bursts completed since a rule named their tile
  bit          burst_phases = 0;        // first beats of K and of V bursts taken at each residue in turn
  bit          burst_phase_seen [2][4];
  int          rready_low_beats = 0;    // beats offered with axi_rready low

  // south stream settings
  int      out_low_percent = 0;
  int      out_hold_cycles = 0;
  int      gapless_from = -1;           // token from which a job's beats must leave one a cycle, -1 for no check
  longint  gapless_beats = 0;
  longint  gaps_excused = 0;
  longint  beat_arrival [logic [33:0]]; // cycle at which each beat of a tile was taken, by {tile, beat}

  // Latest take of the four AXI beats that carry a token, or the current cycle if one is missing.
  function automatic longint token_arrival(logic [28:0] k_tile, logic [28:0] v_tile, int token);
    longint latest;
    logic [33:0] key;
    latest = 0;
    for (int i = 0; i < 4; i++) begin
      key = {(i < 2) ? k_tile : v_tile, 5'(2 * (token % 16) + i % 2)};
      if (!beat_arrival.exists(key)) begin
        return cycle;
      end
      if (beat_arrival[key] > latest) begin
        latest = beat_arrival[key];
      end
    end
    return latest;
  endfunction

  // FAILURE

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %0t, core cycle %0d)", message, $time, cycle);
      failed = 1;
      $finish;
    end
  endfunction

  // PSEUDO-RANDOM NUMBERS

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // MEMORY CONTENT

  logic [1023:0] rows [logic [32:0]];   // planted 128-byte rows by address bits [39:7]

  function automatic logic [7:0] kv_byte(logic [39:0] address, int unsigned seed);
    logic [31:0] h;
    logic [7:0]  b;
    h = address[31:0] ^ ({24'd0, address[39:32]} * 32'h0100_0193) ^ (seed * 32'h9E37_79B9);
    h = h * 32'h85EB_CA6B;
    h ^= h >> 13;
    h = h * 32'hC2B2_AE35;
    h ^= h >> 16;
    b = h[7:0];
    if (b[6:0] == 7'h7F) begin
      b ^= 8'h01;
    end
    return b;
  endfunction

  function automatic logic [255:0] memory_quarter(logic [39:0] address);
    logic [255:0] data;
    logic [1023:0] row;
    if (rows.exists(address[39:7])) begin
      row = rows[address[39:7]];
      return row[256*address[6:5] +: 256];
    end
    for (int i = 0; i < 32; i++) begin
      data[8*i +: 8] = kv_byte(address + 40'(i), memory_seed);
    end
    return data;
  endfunction

  function automatic logic [511:0] memory_beat(logic [39:0] address);
    return {memory_quarter(address + 40'd32), memory_quarter(address)};
  endfunction

  // RECORD FIELDS

  function automatic logic [7:0] record_type(int index);
    return script[index][7:0];
  endfunction

  function automatic logic [28:0] block_k_tile(int index);
    return script[index][36:8];
  endfunction

  function automatic logic [28:0] block_v_tile(int index);
    return script[index][68:40];
  endfunction

  function automatic int job_length(int job);
    return int'(script[job_record[job]][61:48]);
  endfunction

  function automatic logic [7:0] job_tag(int job);
    return script[job_record[job]][47:40];
  endfunction

  // next expected block record of the AR stream, -1 when no job expects a tile
  function automatic int next_block();
    while (fetch_jobs.size() > 0) begin
      if (fetch_index < 0) begin
        fetch_index = job_record[fetch_jobs[0]] + 1;
        fetch_kv = 0;
      end
      while (record_type(fetch_index) == REC_TOKEN) begin
        fetch_index++;
      end
      if (record_type(fetch_index) == REC_BLOCK) begin
        return fetch_index;
      end
      void'(fetch_jobs.pop_front());
      fetch_index = -1;
    end
    return -1;
  endfunction

endpackage
