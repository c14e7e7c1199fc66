`timescale 1ns/1ps

module kvg_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import kvg_tb_pkg::*;

  // OUTSTANDING BURSTS BY ID
  bit          outstanding [32];
  logic [39:0] burst_address [32];
  longint      burst_ready [32];
  int          burst_beat [32];
  int          order [$];
  int          current_id = -1;
  bit          stray_shown = 0;
  int          abandoned_id = 0;        // a burst cut by the last core reset

  // EXPECTED AR ORDER
  int          blocks_since_reset = 0;
  bit          generation_known [16];
  bit          generation_last [16];

  // ORDERING RULES
  longint      edges = 0;
  int          phase_next [2] = '{0, 0};
  bit          phase_waiting = 0;        // current burst chosen, its first beat waits for its residue

  // RUNS OF ONE HALF
  int          run_half = 0;             // half of the run being offered, 0 for E
  bit          runs_started = 0;
  int          taken_half = 0;
  int          taken_run = 0;
  int          runs_taken = 0;
  int          longest_run = 0;
  int          full_runs = 0;            // runs of 16 beats, one from every tile

  // AR STABILITY
  bit          ar_waiting = 0;
  logic [4:0]  ar_id_held;
  logic [39:0] ar_address_held;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int id = 0; id < 32; id++) begin
      outstanding[id] = 0;
      burst_beat[id] = 0;
    end
    for (int tile = 0; tile < 16; tile++) begin
      generation_known[tile] = 0;
      generation_last[tile] = 0;
    end
  end

  function automatic void flush();
    for (int id = 0; id < 32; id++) begin
      if (outstanding[id]) begin
        abandoned_id = id;
      end
      outstanding[id] = 0;
    end
    order.delete();
    current_id = -1;
    phase_waiting = 0;
    run_half = 0;
    runs_started = 0;
    stray_shown = 0;
    bursts_pending = 0;
    fetch_index = -1;
    fetch_kv = 0;
    blocks_since_reset = 0;
    ar_waiting = 0;
    for (int tile = 0; tile < 16; tile++) begin
      generation_known[tile] = 0;
    end
  endfunction

  function automatic void accept_ar();
    int block;
    int tile;
    logic [28:0] expected_tile;

    if (arlen != 8'd31 || arsize != 3'd6 || arburst != 2'd1) begin
      fail($sformatf("AR id %0d has len %0d size %0d burst %0d", arid, arlen, arsize, arburst));
    end
    if (araddr[10:0] != 11'd0) begin
      fail($sformatf("AR address %h is not tile aligned", araddr));
    end
    if (outstanding[arid] || outstanding[arid ^ 5'h10]) begin
      fail($sformatf("AR id %0d for tile %0d while a burst of that tile is outstanding", arid, arid[3:0]));
    end

    block = next_block();
    if (block < 0) begin
      fail($sformatf("unexpected AR id %0d address %h", arid, araddr));
      return;
    end
    expected_tile = (fetch_kv != 0) ? block_v_tile(block) : block_k_tile(block);
    if (araddr[39:11] != expected_tile || arid[3] != fetch_kv[0]) begin
      fail($sformatf("AR id %0d address %h, expected the %s tile at %h", arid, araddr,
                     (fetch_kv != 0) ? "V" : "K", {expected_tile, 11'd0}));
    end
    if (arid[2:0] != 3'(blocks_since_reset)) begin
      fail($sformatf("AR id %0d uses slot %0d, block %0d since reset needs slot %0d", arid, arid[2:0],
                     blocks_since_reset, blocks_since_reset % 8));
    end
    tile = int'(arid[3:0]);
    if (generation_known[tile] && arid[4] == generation_last[tile]) begin
      fail($sformatf("AR id %0d repeats the generation of the previous burst of its tile", arid));
    end
    generation_known[tile] = 1;
    generation_last[tile] = arid[4];

    if (fetch_kv == 1) begin
      fetch_kv = 0;
      fetch_index++;
      blocks_since_reset++;
    end else begin
      fetch_kv = 1;
    end

    outstanding[arid] = 1;
    burst_address[arid] = araddr;
    burst_ready[arid] = cycle + longint'(axi_latency) + ((axi_jitter > 0) ? longint'(random32() % 32'(axi_jitter)) : 64'd0);
    burst_beat[arid] = 0;
    order.push_back(int'(arid));
    bursts_pending++;
    last_progress_cycle = cycle;
  endfunction

  function automatic void beat_taken();
    int id;
    if (stray_shown) begin
      stray_shown = 0;
      inject_taken = 1;
      return;
    end
    id = int'(rid);
    take_rules(id);
    if (burst_beat[id] == 0) begin
      burst_phase_seen[id >> 3 & 1][edges % 4] = 1;
    end
    if (inject_kind == 1 && burst_address[id][39:11] == inject_tile && burst_beat[id] == inject_beat) begin
      inject_kind = 0;
      inject_taken = 1;
    end
    if (gapless_from >= 0) begin
      beat_arrival[{burst_address[id][39:11], 5'(burst_beat[id])}] = cycle;
    end
    if (axi_mode == 2) begin
      if (taken_run > 0 && burst_beat[id] % 2 == taken_half) begin
        taken_run++;
      end else begin
        runs_taken++;
        taken_run = 1;
        taken_half = burst_beat[id] % 2;
      end
      if (taken_run > longest_run) begin
        longest_run = taken_run;
      end
      if (taken_run == 16) begin
        full_runs++;
      end
    end
    burst_beat[id]++;
    rbeats_total++;
    last_progress_cycle = cycle;
    if (first_rbeat_cycle < 0) begin
      first_rbeat_cycle = cycle;
    end
    if (burst_beat[id] == 32) begin
      if (tile_done.exists(burst_address[id][39:11])) begin
        tile_done[burst_address[id][39:11]] = 1;
      end
      if (inject_kind == 2 && burst_address[id][39:11] == inject_tile) begin
        inject_kind = 0;
        inject_taken = 1;
      end
      outstanding[id] = 0;
      bursts_pending--;
      foreach (order[i]) begin
        if (order[i] == id) begin
          order.delete(i);
          break;
        end
      end
      if (current_id == id) begin
        current_id = -1;
      end
    end
  endfunction

  // a hold rule stops the burst at its beat until the other tile's burst is complete
  function automatic bit held(int id);
    foreach (axi_rules[i]) begin
      if (axi_rules[i].kind == RULE_HOLD && axi_rules[i].tile == burst_address[id][39:11]
          && axi_rules[i].beat == burst_beat[id] && !tile_done[axi_rules[i].other]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a phase rule offers its beat only for a take at an edge of its residue
  function automatic bit off_phase(int id);
    foreach (axi_rules[i]) begin
      if (axi_rules[i].kind == RULE_PHASE && axi_rules[i].tile == burst_address[id][39:11]
          && axi_rules[i].beat == burst_beat[id] && (edges + 1) % 4 != longint'(axi_rules[i].residue)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void take_rules(int id);
    foreach (axi_rules[i]) begin
      if (axi_rules[i].tile == burst_address[id][39:11] && axi_rules[i].beat == burst_beat[id]) begin
        if (axi_rules[i].kind == RULE_PHASE && edges % 4 != longint'(axi_rules[i].residue)) begin
          fail($sformatf("beat %0d of tile %h was held for residue %0d but taken at residue %0d", burst_beat[id],
                         burst_address[id][39:11], axi_rules[i].residue, edges % 4));
        end
        axi_rules.delete(i);
        return;
      end
    end
  endfunction

  function automatic int pick_burst(int window);
    int ready [$];
    foreach (order[i]) begin
      if (burst_ready[order[i]] <= cycle && ready.size() < window && !held(order[i])) begin
        ready.push_back(order[i]);
      end
    end
    if (ready.size() == 0) begin
      return -1;
    end
    return ready[random32() % ready.size()];
  endfunction

  // Every tile writes beat 2t to half E and beat 2t+1 to half O, so the longest run of one half is one beat of each
  // ready burst. The first run waits until the bursts of all 16 tiles are ready.
  function automatic int pick_run();
    int ready [$];
    foreach (order[i]) begin
      if (burst_ready[order[i]] <= cycle && !held(order[i])) begin
        ready.push_back(order[i]);
      end
    end
    if (!runs_started) begin
      if (ready.size() < 16) begin
        return -1;
      end
      runs_started = 1;
    end
    repeat (2) begin
      foreach (ready[i]) begin
        if (burst_beat[ready[i]] % 2 == run_half) begin
          return ready[i];
        end
      end
      run_half ^= 1;
    end
    return -1;
  endfunction

  // a burst of the injection tile in mid-transfer, so that the flipped generation cannot be outstanding
  function automatic int stray_host();
    foreach (order[i]) begin
      if (burst_address[order[i]][39:11] == inject_tile && burst_beat[order[i]] > 0) begin
        return order[i];
      end
    end
    return -1;
  endfunction

  function automatic void present();
    int id;
    int host;
    logic [511:0] noise;

    rvalid <= 1'b0;
    if (rgap_percent > 0 && chance(rgap_percent)) begin
      return;
    end

    if (inject_kind == 3 || inject_kind == 4) begin
      host = (inject_kind == 4) ? (abandoned_id ^ 16) : stray_host();
      if (host >= 0) begin
        for (int i = 0; i < 16; i++) begin
          noise[32*i +: 32] = random32();
        end
        rvalid <= 1'b1;
        rid <= 5'(host) ^ 5'h10;
        rdata <= noise;
        rresp <= 2'd0;
        rlast <= noise[0];
        stray_shown = 1;
        inject_kind = 0;
        return;
      end
    end

    if (axi_mode == 0) begin
      if (current_id >= 0 && held(current_id)) begin
        current_id = -1;
      end
      if (current_id < 0) begin
        current_id = pick_burst(2);
        phase_waiting = burst_phases && current_id >= 0;
      end
      id = current_id;
    end else if (axi_mode == 2) begin
      id = pick_run();
    end else begin
      id = pick_burst(8);
    end
    if (id < 0) begin
      return;
    end
    if (off_phase(id)) begin
      return;
    end
    if (phase_waiting) begin
      if ((edges + 1) % 4 != longint'(phase_next[id >> 3 & 1])) begin
        return;
      end
      phase_waiting = 0;
      phase_next[id >> 3 & 1] = (phase_next[id >> 3 & 1] + 1) % 4;
    end

    rvalid <= 1'b1;
    rid <= 5'(id);
    rdata <= memory_beat(burst_address[id] + 40'(64 * burst_beat[id]));
    rresp <= 2'd0;
    rlast <= (burst_beat[id] == 31);
    if (burst_address[id][39:11] == inject_tile) begin
      if (inject_kind == 1 && burst_beat[id] == inject_beat) begin
        rresp <= 2'd2;
      end
      if (inject_kind == 2) begin
        rlast <= (burst_beat[id] == inject_beat);
      end
    end
  endfunction

  always @(posedge clk) begin
    edges++;
    if (!rst_n) begin
      flush();
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      // AR channel
      if (ar_waiting && (!arvalid || arid != ar_id_held || araddr != ar_address_held)) begin
        fail("axi_arvalid or the AR fields changed before axi_arready");
      end
      if (arvalid && arready) begin
        accept_ar();
      end
      ar_waiting = arvalid && !arready;
      ar_id_held = arid;
      ar_address_held = araddr;
      arready <= !chance(arready_low_percent);

      // R channel
      if (rvalid && !rready) begin
        rready_low_beats++;
      end
      if (rvalid && rready) begin
        beat_taken();
      end
      if (!rvalid || rready) begin
        present();
      end
    end
  end

endmodule
