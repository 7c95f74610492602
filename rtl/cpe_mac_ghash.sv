// ============================================================================
// cpe_mac_ghash.sv : GHASH queues, operand buffers and block issue
// ============================================================================

module cpe_mac_ghash #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  input  logic               ghash_write_valid,
  input  logic [3:0]         ghash_write_thread,
  input  logic [127:0]       ghash_write_data,
  output logic [THREADS-1:0] ghash_full,
  output logic [THREADS-1:0] ghash_outstanding,

  output logic               state_req,
  output logic               state_we,
  output logic [7:0]         state_addr,
  output logic [127:0]       state_wdata,
  input  logic               state_gnt,
  input  logic [127:0]       state_rdata,

  output logic               block_ready,
  output logic               block_active,
  input  logic               issue,
  output logic [31:0]        op_a,
  output logic [31:0]        op_b,
  output logic               op_first,
  output logic               op_last,
  output logic               op_next_column,

  input  logic               reduce_load,
  input  logic [254:0]       product
);

  localparam logic [3:0] WORD_H = 4'd2;
  localparam logic [3:0] WORD_Y = 4'd3;

  // Block bit 0 is data[127], so polynomial order is the reversed word
  function automatic logic [127:0] reverse(input logic [127:0] word);
    for (int k = 0; k < 128; k++) begin
      reverse[k] = word[127-k];
    end
  endfunction

  function automatic logic thread_bit(input logic [THREADS-1:0] vector, input logic [3:0] thread);
    thread_bit = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (thread == 4'(t)) begin
        thread_bit = vector[t];
      end
    end
  endfunction

  function automatic logic [3:0] encode(input logic [THREADS-1:0] onehot);
    encode = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (onehot[t]) begin
        encode = encode | 4'(t);
      end
    end
  endfunction

  // ==========================================================================
  // Input queue, one entry per thread
  // ==========================================================================

  logic [127:0]       queue_data [THREADS];
  logic [THREADS-1:0] queue_full;
  logic [THREADS-1:0] queue_write;
  logic [THREADS-1:0] queue_take;

  for (genvar t = 0; t < THREADS; t++) begin : g_queue
    logic entry_clk;

    assign queue_write[t] = ghash_write_valid & (ghash_write_thread == 4'(t));

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_write[t] | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      data <= ghash_write_data;
    end

    assign queue_data[t] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_full[t] <= 1'b0;
      end else if (queue_write[t]) begin
        queue_full[t] <= 1'b1;
      end else if (queue_take[t]) begin
        queue_full[t] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Block tracking
  // ==========================================================================

  logic [1:0]         buffer_valid;
  logic [1:0]         buffer_ready;
  logic [3:0]         buffer_thread [2];
  logic [1:0]         key_valid;
  logic               fill_index;
  logic               issue_index;

  logic               tail_valid;
  logic [3:0]         tail_thread;
  logic [127:0]       reduced;
  logic [3:0]         reduced_thread;
  logic               reduced_forward;
  logic               write_pending;

  logic [THREADS-1:0] in_buffer;
  logic [THREADS-1:0] in_tail;
  logic [THREADS-1:0] in_write;

  for (genvar t = 0; t < THREADS; t++) begin : g_track
    assign in_buffer[t] = (buffer_valid[0] & (buffer_thread[0] == 4'(t)))
                        | (buffer_valid[1] & (buffer_thread[1] == 4'(t)));
    assign in_tail[t]   = tail_valid & (tail_thread == 4'(t));
    assign in_write[t]  = write_pending & (reduced_thread == 4'(t));
  end

  assign ghash_full        = queue_full;
  assign ghash_outstanding = queue_full | in_buffer | in_tail | in_write;

  // ==========================================================================
  // Next block selection
  // ==========================================================================

  // A thread whose previous block is still in the multiplier is taken only when no other thread waits,
  // and its accumulator is then forwarded from the reduction register.
  logic [THREADS-1:0] ready_now;
  logic [THREADS-1:0] ready_later;
  logic [THREADS-1:0] select_request;
  logic [THREADS-1:0] select_grant;
  logic               select_valid;
  logic               can_select;
  logic               select;
  logic [3:0]         select_thread;
  logic               select_key_hit;

  logic               load_valid;
  logic               load_index;
  logic [3:0]         load_thread;
  logic               need_key;
  logic               need_sum;
  logic               key_pending;
  logic               sum_pending;

  assign ready_now      = queue_full & ~in_buffer & ~in_tail;
  assign ready_later    = queue_full & ~in_buffer & in_tail;
  assign select_request = (|ready_now) ? ready_now : ready_later;
  assign can_select     = ~load_valid & ~buffer_valid[fill_index];
  assign select         = can_select & select_valid;
  assign select_thread  = encode(select_grant);
  assign select_key_hit = key_valid[fill_index] & (buffer_thread[fill_index] == select_thread);

  cpe_mac_round_robin #(
    .WIDTH (THREADS)
  ) u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (select_request),
    .advance     (can_select),
    .grant       (select_grant),
    .grant_valid (select_valid)
  );

  // ==========================================================================
  // Operand loading through the state port
  // ==========================================================================

  logic [127:0]       load_block;
  logic               load_in_tail;
  logic               load_forward_hit;
  logic               forward_now;
  logic               sum_read_ok;
  logic               key_request;
  logic               sum_request;
  logic               need_key_next;
  logic               need_sum_next;
  logic               key_pending_next;
  logic               sum_pending_next;
  logic               load_done;

  always_comb begin
    load_block = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (load_thread == 4'(t)) begin
        load_block = queue_data[t];
      end
    end
  end

  assign load_in_tail     = tail_valid & (tail_thread == load_thread);
  assign load_forward_hit = reduced_forward & (reduced_thread == load_thread);
  assign forward_now      = load_valid & need_sum & ~load_in_tail & load_forward_hit;
  assign sum_read_ok      = need_sum & ~load_in_tail & ~load_forward_hit
                          & ~(write_pending & (reduced_thread == load_thread));

  // Y write-back first, then H, then Y
  assign key_request = load_valid & need_key & ~write_pending;
  assign sum_request = load_valid & sum_read_ok & ~need_key & ~write_pending;

  assign state_req   = write_pending | key_request | sum_request;
  assign state_we    = write_pending;
  assign state_addr  = write_pending ? {reduced_thread, WORD_Y}
                                     : {load_thread, key_request ? WORD_H : WORD_Y};
  assign state_wdata = reverse(reduced);

  assign need_key_next    = need_key & ~(key_request & state_gnt);
  assign need_sum_next    = need_sum & ~(sum_request & state_gnt) & ~forward_now;
  assign key_pending_next = key_request & state_gnt;
  assign sum_pending_next = sum_request & state_gnt;
  assign load_done        = load_valid & ~need_key_next & ~need_sum_next & ~key_pending_next & ~sum_pending_next;

  for (genvar t = 0; t < THREADS; t++) begin : g_take
    assign queue_take[t] = (sum_pending | forward_now) & (load_thread == 4'(t));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid  <= 1'b0;
      need_key    <= 1'b0;
      need_sum    <= 1'b0;
      key_pending <= 1'b0;
      sum_pending <= 1'b0;
    end else if (select) begin
      load_valid  <= 1'b1;
      need_key    <= ~select_key_hit;
      need_sum    <= 1'b1;
      key_pending <= 1'b0;
      sum_pending <= 1'b0;
    end else begin
      load_valid  <= load_valid & ~load_done;
      need_key    <= need_key_next;
      need_sum    <= need_sum_next;
      key_pending <= key_pending_next;
      sum_pending <= sum_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      load_index  <= fill_index;
      load_thread <= select_thread;
    end
  end

  // ==========================================================================
  // Operand buffers
  // ==========================================================================

  logic [127:0] key_buffer [2];
  logic [127:0] sum_buffer [2];
  logic [127:0] sum_source;

  assign sum_source = sum_pending ? reverse(state_rdata) : reduced;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic key_clk;
    logic sum_clk;
    logic key_load;
    logic sum_load;

    assign key_load = key_pending & (load_index == 1'(b));
    assign sum_load = (sum_pending | forward_now) & (load_index == 1'(b));

    cpe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_load | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (key_clk)
    );

    cpe_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_load | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (sum_clk)
    );

    logic [127:0] key;
    logic [127:0] sum;

    always_ff @(posedge key_clk) begin
      key <= reverse(state_rdata);
    end

    always_ff @(posedge sum_clk) begin
      sum <= reverse(load_block) ^ sum_source;
    end

    assign key_buffer[b] = key;
    assign sum_buffer[b] = sum;

    // H stays cached for the buffer's last thread while that thread's GHASH stays outstanding
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
        buffer_ready[b] <= 1'b0;
        key_valid[b]    <= 1'b0;
      end else begin
        if (select && fill_index == 1'(b)) begin
          buffer_valid[b] <= 1'b1;
          buffer_ready[b] <= 1'b0;
          key_valid[b]    <= select_key_hit;
        end else begin
          if (issue && issue_index == 1'(b) && op_last) begin
            buffer_valid[b] <= 1'b0;
            buffer_ready[b] <= 1'b0;
          end else if (load_done && load_index == 1'(b)) begin
            buffer_ready[b] <= 1'b1;
          end
          if (key_load) begin
            key_valid[b] <= 1'b1;
          end else if (!thread_bit(ghash_outstanding, buffer_thread[b])) begin
            key_valid[b] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (select && fill_index == 1'(b)) begin
        buffer_thread[b] <= select_thread;
      end
    end
  end

  // ==========================================================================
  // Product issue, sixteen limb products a block
  // ==========================================================================

  logic [3:0]   product_index;
  logic [1:0]   sum_limb;
  logic [1:0]   key_limb;
  logic [127:0] issue_sum;
  logic [127:0] issue_key;

  // Limb pairs by column, highest column first
  always_comb begin
    case (product_index)
      4'd0:    {sum_limb, key_limb} = {2'd3, 2'd3};
      4'd1:    {sum_limb, key_limb} = {2'd2, 2'd3};
      4'd2:    {sum_limb, key_limb} = {2'd3, 2'd2};
      4'd3:    {sum_limb, key_limb} = {2'd1, 2'd3};
      4'd4:    {sum_limb, key_limb} = {2'd2, 2'd2};
      4'd5:    {sum_limb, key_limb} = {2'd3, 2'd1};
      4'd6:    {sum_limb, key_limb} = {2'd0, 2'd3};
      4'd7:    {sum_limb, key_limb} = {2'd1, 2'd2};
      4'd8:    {sum_limb, key_limb} = {2'd2, 2'd1};
      4'd9:    {sum_limb, key_limb} = {2'd3, 2'd0};
      4'd10:   {sum_limb, key_limb} = {2'd0, 2'd2};
      4'd11:   {sum_limb, key_limb} = {2'd1, 2'd1};
      4'd12:   {sum_limb, key_limb} = {2'd2, 2'd0};
      4'd13:   {sum_limb, key_limb} = {2'd0, 2'd1};
      4'd14:   {sum_limb, key_limb} = {2'd1, 2'd0};
      default: {sum_limb, key_limb} = {2'd0, 2'd0};
    endcase
  end

  assign block_ready  = buffer_ready[issue_index];
  assign block_active = product_index != 4'd0;
  assign issue_sum    = sum_buffer[issue_index];
  assign issue_key    = key_buffer[issue_index];
  assign op_a           = issue_sum[32*sum_limb+:32];
  assign op_b           = issue_key[32*key_limb+:32];
  assign op_first       = product_index == 4'd0;
  assign op_last        = product_index == 4'd15;
  assign op_next_column = ~op_first & (key_limb == 2'd3 | sum_limb == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_index <= 4'd0;
      issue_index   <= 1'b0;
      fill_index    <= 1'b0;
    end else begin
      if (issue) begin
        product_index <= product_index + 4'd1;
      end
      if (issue && op_last) begin
        issue_index <= ~issue_index;
      end
      if (select) begin
        fill_index <= ~fill_index;
      end
    end
  end

  // ==========================================================================
  // Reduction register and Y write-back
  // ==========================================================================

  logic         reduced_clk;
  logic [127:0] reduced_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid      <= 1'b0;
      write_pending   <= 1'b0;
      reduced_forward <= 1'b0;
    end else begin
      if (issue && op_last) begin
        tail_valid <= 1'b1;
      end else if (reduce_load) begin
        tail_valid <= 1'b0;
      end

      if (reduce_load) begin
        write_pending <= 1'b1;
      end else if (state_gnt) begin
        write_pending <= 1'b0;
      end

      if (reduce_load) begin
        reduced_forward <= 1'b1;
      end else if (!thread_bit(ghash_outstanding, reduced_thread)) begin
        reduced_forward <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && op_last) begin
      tail_thread <= buffer_thread[issue_index];
    end
    if (reduce_load) begin
      reduced_thread <= tail_thread;
    end
  end

  cpe_clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (reduce_load | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (reduced_clk)
  );

  cpe_mac_ghash_reduce u_reduce (
    .product   (product),
    .remainder (reduced_next)
  );

  always_ff @(posedge reduced_clk) begin
    reduced <= reduced_next;
  end

endmodule
