// South stream output with the p and c FIFO, the V skid and the end beat.
module kvg_out
  import kvg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_en,

  // V stream from the banks
  input  logic         v_valid,
  input  logic [255:0] v_data,
  input  logic [1:0]   v_quarter,
  input  logic         v_job_last,
  input  logic         v_end,
  input  logic         v_error,
  input  logic [13:0]  v_len,
  input  logic [7:0]   v_tag,

  // p, c and end records from the softmax
  input  logic         pc_valid,
  input  logic         pc_end,
  input  logic [15:0]  pc_prob,
  input  logic [15:0]  pc_scale,
  input  logic [31:0]  pc_sum,
  input  logic [31:0]  pc_max,
  input  logic         pc_invalid,

  // Credit to the V reader
  output logic [3:0]   v_credit,
  input  logic [2:0]   v_reserve,
  output logic         pc_pop,

  // South stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_prob,
  output logic [15:0]  out_scale,
  output logic         out_first,
  output logic         out_last,
  output logic         out_end,
  output logic         out_error,
  output logic [7:0]   out_tag,

  output logic         job_done
);

  // The V reader sees the credit of a token's last beat 9 cycles after deciding it, or 14 at 16
  // lanes, where the beats wait 5 cycles for p. Each token decided in that time holds four beats.
  localparam int CREDIT_RETURN = 9 + (TOKEN_CYCLES > 4 ? 5 : 0);
  localparam int SKID_DEPTH = 4 * ((CREDIT_RETURN + TOKEN_CYCLES - 1) / TOKEN_CYCLES);
  localparam int PC_DEPTH = 8;

  // V skid, one word of V data with its sideband per entry
  logic [255:0] skid_data [SKID_DEPTH];
  logic [12:0]  skid_side [SKID_DEPTH];     // {tag, end, last, closes the token, quarter}
  logic [SKID_DEPTH-1:0] skid_write;        // one-hot pointers
  logic [SKID_DEPTH-1:0] skid_read;
  logic [3:0]   skid_count;
  logic [3:0]   skid_count_next;
  logic         skid_push;
  logic         skid_full;
  logic [255:0] skid_in;
  logic [12:0]  skid_side_in;

  // p and c FIFO; an end record keeps l in the first word and m in the second
  logic [65:0]  pc_entry [PC_DEPTH];        // {end, invalid, second, first}
  logic [PC_DEPTH-1:0] pc_write;
  logic [PC_DEPTH-1:0] pc_read;
  logic [3:0]   pc_count;
  logic [3:0]   pc_count_next;
  logic         pc_push;
  logic         pc_full;
  logic         pc_take;

  // Output register
  logic         head_ready;               // both FIFOs hold an entry
  logic         hold_valid;
  logic         taken;
  logic         load;
  logic [255:0] head_data;
  logic [12:0]  head_side;
  logic [65:0]  head_pc;
  logic         head_end;
  logic [1:0]   head_quarter;
  logic [255:0] end_record;

  // V SKID
  // The end beat carries the context length and the error flag from the V reader; l, m
  // and the invalid flag are added from the end record when it leaves. The read bus is
  // zero in the cycle of an end beat, so the fields are ORed in and the bus path stays
  // free of a multiplexer.
  // The read bus is registered before the skid. Bank data arrives late in its cycle and
  // must still cross from the bank row to the south edge and fan out to every skid
  // entry, which does not fit in one period. Credit is reserved before the read, so the
  // extra stage cannot overfill the skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_push <= 1'b0;
    end else begin
      skid_push <= v_valid || v_end;
    end
  end

  always_ff @(posedge clk) begin
    skid_in <= v_data | {174'd0, v_end && v_error, 3'd0, v_end ? v_len : 14'd0, 64'd0};
    skid_side_in <= {v_tag, v_end, v_job_last && !v_end, v_end || v_quarter == 2'd3, v_quarter};
  end

  // Both FIFOs copy their input into the free entry in every cycle and only the valid
  // moves the pointer, so the wide enables come from registers alone.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    always_ff @(posedge clk) begin
      if (skid_write[i] && !skid_full) begin
        skid_data[i] <= skid_in;
        skid_side[i] <= skid_side_in;
      end
    end
  end

  // P AND C FIFO
  assign pc_push = pc_valid || pc_end;

  for (genvar i = 0; i < PC_DEPTH; i++) begin : g_pc
    always_ff @(posedge clk) begin
      if (pc_write[i] && !pc_full) begin
        pc_entry[i] <= {pc_end, pc_invalid, pc_max, pc_end ? pc_sum : {pc_prob, pc_scale}};
      end
    end
  end

  // HEADS
  // AND-OR multiplexers on one-hot read pointers.
  always_comb begin
    head_data = '0;
    head_side = '0;
    head_pc = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      head_data = head_data | ({256{skid_read[i]}} & skid_data[i]);
      head_side = head_side | ({13{skid_read[i]}} & skid_side[i]);
    end
    for (int i = 0; i < PC_DEPTH; i++) begin
      head_pc = head_pc | ({66{pc_read[i]}} & pc_entry[i]);
    end
  end

  assign head_end = head_side[4];
  assign head_quarter = head_side[1:0];
  // l, m and the invalid flag are ORed into the end beat, so only 65 bits of the data
  // depend on the end flag.
  assign end_record = {175'd0, head_end && head_pc[64], 16'd0, head_end ? head_pc[63:0] : 64'd0};

  // OUTPUT REGISTER
  // A beat leaves when its V quarter and its token's p and c are both present. The token
  // entry is popped with quarter 3, the end record with the end beat.
  assign taken = hold_valid && out_ready && port_en;
  assign load = head_ready && (!hold_valid || taken);
  assign pc_take = load && head_side[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      out_data <= '0;
      out_prob <= '0;
      out_scale <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_end <= 1'b0;
      out_error <= 1'b0;
      out_tag <= '0;
    end else if (load) begin
      hold_valid <= 1'b1;
      out_data <= head_data | end_record;
      out_prob <= head_end ? 16'd0 : head_pc[31:16];
      out_scale <= head_end ? 16'd0 : head_pc[15:0];
      out_first <= !head_end && head_quarter == 2'd0;
      out_last <= head_side[3];
      out_end <= head_end;
      out_error <= head_end && head_data[81];
      out_tag <= head_side[12:5];
    end else if (taken) begin
      hold_valid <= 1'b0;
    end
  end

  assign out_valid = hold_valid & port_en;

  // POINTERS AND CREDIT
  assign skid_count_next = skid_count + 4'(skid_push) - 4'(load);
  assign pc_count_next = pc_count + 4'(pc_push) - 4'(pc_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= SKID_DEPTH'(1);
      skid_read <= SKID_DEPTH'(1);
      skid_count <= '0;
      pc_write <= PC_DEPTH'(1);
      pc_read <= PC_DEPTH'(1);
      pc_count <= '0;
      head_ready <= 1'b0;
      skid_full <= 1'b0;
      pc_full <= 1'b0;
      v_credit <= 4'(SKID_DEPTH);
      pc_pop <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= {skid_write[SKID_DEPTH-2:0], skid_write[SKID_DEPTH-1]};
      end
      if (load) begin
        skid_read <= {skid_read[SKID_DEPTH-2:0], skid_read[SKID_DEPTH-1]};
      end
      if (pc_push) begin
        pc_write <= {pc_write[PC_DEPTH-2:0], pc_write[PC_DEPTH-1]};
      end
      if (pc_take) begin
        pc_read <= {pc_read[PC_DEPTH-2:0], pc_read[PC_DEPTH-1]};
      end
      skid_count <= skid_count_next;
      pc_count <= pc_count_next;
      head_ready <= skid_count_next != '0 && pc_count_next != '0;
      skid_full <= skid_count_next == 4'(SKID_DEPTH);
      pc_full <= pc_count_next == 4'(PC_DEPTH);
      v_credit <= v_credit - 4'(v_reserve) + 4'(load);
      pc_pop <= pc_take;
      job_done <= taken && out_end;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !skid_push || skid_count < 4'(SKID_DEPTH) || load);
  assert property (@(posedge clk) disable iff (!rst_n) !pc_push || pc_count < 4'(PC_DEPTH) || pc_take);
  assert property (@(posedge clk) disable iff (!rst_n) 32'(v_reserve) <= 32'(v_credit));
  assert property (@(posedge clk) disable iff (!rst_n) 32'(v_credit) + 32'(skid_count) <= SKID_DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) !load || head_end == head_pc[65]);
  assert property (@(posedge clk) disable iff (!rst_n) !v_end || v_data == '0);

endmodule
