// ============================================================================
// cpe_mac_sequencer.sv : MAC commands, Montgomery schedule and stores
// ============================================================================

module cpe_mac_sequencer #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,

  input  logic               mac_dispatch_valid,
  input  logic [3:0]         mac_dispatch_thread,
  input  logic [2:0]         mac_dispatch_op,
  input  logic [2:0]         mac_dispatch_rd,
  input  logic [31:0]        mac_dispatch_a,
  input  logic [31:0]        mac_dispatch_b,
  input  logic [15:0]        mac_dispatch_imm,
  output logic [THREADS-1:0] mac_busy,
  output logic [1:0]         mont_busy,

  output logic               mac_wb_valid,
  output logic [3:0]         mac_wb_thread,
  output logic [2:0]         mac_wb_rd,
  output logic [31:0]        mac_wb_data,
  input  logic               mac_wb_grant,

  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic               cfg_write,
  input  logic [1:0]         cfg_store,
  input  logic               cfg_context,
  input  logic [5:0]         cfg_word,
  input  logic [63:0]        cfg_wdata,
  input  logic               cfg_n0,
  output logic               cfg_rdata_valid,
  output logic [63:0]        cfg_rdata,

  output logic               operand_read_enable,
  output logic [6:0]         operand_read_address,
  input  logic [63:0]        operand_read_data,
  output logic               operand_write_enable,
  output logic [6:0]         operand_write_address,
  output logic [63:0]        operand_write_data,
  output logic               multiplicand_read_enable,
  output logic [6:0]         multiplicand_read_address,
  input  logic [63:0]        multiplicand_read_data,
  output logic               multiplicand_write_enable,
  output logic [6:0]         multiplicand_write_address,
  output logic [63:0]        multiplicand_write_data,
  output logic               modulus_read_enable,
  output logic [6:0]         modulus_read_address,
  input  logic [63:0]        modulus_read_data,
  output logic               modulus_write_enable,
  output logic [6:0]         modulus_write_address,
  output logic [63:0]        modulus_write_data,
  output logic               result_read_enable,
  output logic [6:0]         result_read_address,
  input  logic [63:0]        result_read_data,
  output logic               result_write_enable,
  output logic [6:0]         result_write_address,
  output logic [63:0]        result_write_data,

  output logic               command_ready,
  output logic               command_busy,
  input  logic               command_go,
  input  logic               ghash_idle,

  output logic               op_valid,
  output logic [31:0]        op_a,
  output logic [31:0]        op_b,
  output logic               op_carryless,
  output logic               op_accumulate,
  output logic               op_clear,
  output logic               op_shift,
  output logic               op_retire,
  output logic               op_peek,
  output logic               op_peek_factor,
  output logic [31:0]        addend,
  input  logic [31:0]        retired,
  input  logic [31:0]        factor
);

  // Command state
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SELECT = 2'd1;
  localparam logic [1:0] RUN    = 2'd2;
  localparam logic [1:0] DRAIN  = 2'd3;

  // Operand sources
  localparam logic [2:0] A_ZERO   = 3'd0;
  localparam logic [2:0] A_STORE  = 3'd1;
  localparam logic [2:0] A_RETIRE = 3'd2;
  localparam logic [2:0] A_FACTOR = 3'd3;
  localparam logic [2:0] A_ENTRY  = 3'd4;

  localparam logic [2:0] B_ZERO    = 3'd0;
  localparam logic [2:0] B_STORE   = 3'd1;
  localparam logic [2:0] B_MODULUS = 3'd2;
  localparam logic [2:0] B_INVERSE = 3'd3;
  localparam logic [2:0] B_ENTRY   = 3'd4;

  // Destinations of a retired limb
  localparam logic [2:0] DST_NONE   = 3'd0;
  localparam logic [2:0] DST_LOW    = 3'd1;
  localparam logic [2:0] DST_HIGH   = 3'd2;
  localparam logic [2:0] DST_SINGLE = 3'd3;
  localparam logic [2:0] DST_TOP    = 3'd4;
  localparam logic [2:0] DST_RESULT = 3'd5;

  function automatic logic [3:0] encode(input logic [THREADS-1:0] onehot);
    encode = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (onehot[t]) begin
        encode = encode | 4'(t);
      end
    end
  endfunction

  // ==========================================================================
  // Request entries, one per thread
  // ==========================================================================

  logic [THREADS-1:0] entry_valid;
  logic [2:0]         entry_op [THREADS];
  logic [2:0]         entry_rd [THREADS];
  logic [31:0]        entry_a  [THREADS];
  logic [31:0]        entry_b  [THREADS];
  logic [31:0]        command_entry_a;
  logic [31:0]        command_entry_b;
  logic [THREADS-1:0] entry_write;
  logic [THREADS-1:0] entry_done;
  logic [THREADS-1:0] entry_mont_context0;
  logic [THREADS-1:0] entry_mont_context1;

  for (genvar t = 0; t < THREADS; t++) begin : g_entry
    logic entry_clk;

    assign entry_write[t] = mac_dispatch_valid & (mac_dispatch_thread == 4'(t));

    cpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[t] | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    // MONT has no rs2, so its limb count and context ride in the b field
    logic [2:0]  op;
    logic [2:0]  rd;
    logic [31:0] a;
    logic [31:0] b;

    always_ff @(posedge entry_clk) begin
      op <= mac_dispatch_op;
      rd <= mac_dispatch_rd;
      a  <= mac_dispatch_a;
      b  <= mac_dispatch_op[2] ? {16'd0, mac_dispatch_imm} : mac_dispatch_b;
    end

    assign entry_op[t] = op;
    assign entry_rd[t] = rd;
    assign entry_a[t]  = a;
    assign entry_b[t]  = b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[t] <= 1'b0;
      end else if (entry_write[t]) begin
        entry_valid[t] <= 1'b1;
      end else if (entry_done[t]) begin
        entry_valid[t] <= 1'b0;
      end
    end

    assign entry_mont_context0[t] = entry_valid[t] & entry_op[t][2] & ~entry_b[t][0];
    assign entry_mont_context1[t] = entry_valid[t] & entry_op[t][2] & entry_b[t][0];
  end

  assign mac_busy  = entry_valid;
  assign mont_busy = {|entry_mont_context1, |entry_mont_context0};

  // ==========================================================================
  // Command selection
  // ==========================================================================

  logic [1:0]         state;
  logic [THREADS-1:0] command_grant;
  logic               command_grant_valid;
  logic [3:0]         command_thread;
  logic [2:0]         command_op;
  logic [2:0]         command_rd;
  logic [6:0]         command_index;
  logic [7:0]         command_limbs;
  logic               command_context;
  logic               command_mont;
  logic               index_nonzero;
  logic               result_taken;
  logic               direct;

  // A MUL or CLMUL that finds the MAC idle enters operand select straight from dispatch, so its result
  // reaches port 1 before the thread's next slot reads it. Its entry is still written and marks the thread busy.
  assign direct = mac_dispatch_valid & ~mac_dispatch_op[2] & (state == IDLE) & ~(|entry_valid) & ghash_idle;

  cpe_mac_round_robin #(
    .WIDTH (THREADS)
  ) u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (entry_valid),
    .advance     (state == IDLE),
    .grant       (command_grant),
    .grant_valid (command_grant_valid)
  );

  logic [2:0] grant_op;
  logic [2:0] grant_rd;
  logic [6:0] grant_index;
  logic [7:0] grant_limbs;
  logic       grant_context;

  always_comb begin
    grant_op      = '0;
    grant_rd      = '0;
    grant_index   = '0;
    grant_limbs   = '0;
    grant_context = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (command_grant[t]) begin
        grant_op      = grant_op      | entry_op[t];
        grant_rd      = grant_rd      | entry_rd[t];
        grant_index   = grant_index   | entry_a[t][6:0];
        grant_limbs   = grant_limbs   | entry_b[t][15:8];
        grant_context = grant_context | entry_b[t][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && command_grant_valid) begin
      command_thread  <= encode(command_grant);
      command_op      <= grant_op;
      command_rd      <= grant_rd;
      command_index   <= grant_index;
      command_limbs   <= grant_limbs;
      command_context <= grant_context;
    end else if (direct) begin
      command_thread  <= mac_dispatch_thread;
      command_op      <= mac_dispatch_op;
      command_rd      <= mac_dispatch_rd;
    end
  end

  assign command_mont  = command_op[2];
  assign index_nonzero = command_index != 7'd0;
  assign command_ready = state == SELECT;

  for (genvar t = 0; t < THREADS; t++) begin : g_done
    assign entry_done[t] = result_taken & (command_thread == 4'(t));
  end

  // ==========================================================================
  // Step counter
  // ==========================================================================

  logic       step_now;
  logic [8:0] step;
  logic [8:0] step_index;
  logic [8:0] last_step;
  logic [8:0] twice_limbs;
  logic       slot_taken;

  assign twice_limbs = {command_limbs, 1'b0};
  assign last_step   = command_mont ? twice_limbs + 9'd9 : (command_op[0] ? 9'd2 : 9'd1);
  assign step_now    = (state == SELECT && command_go) || state == RUN;
  assign step_index  = (state == SELECT) ? 9'd0 : step;
  assign command_busy = (state == RUN) | slot_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      slot_taken <= 1'b0;
    end else begin
      slot_taken <= step_now | direct;
      case (state)
        IDLE: begin
          if (command_grant_valid) begin
            state <= SELECT;
          end else if (direct) begin
            state <= mac_dispatch_op[0] ? RUN : DRAIN;
          end
        end
        SELECT: begin
          if (command_go) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (step_index == last_step) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (result_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step_now) begin
      step <= step_index + 9'd1;
    end else if (direct) begin
      step <= 9'd2;
    end
  end

  // ==========================================================================
  // Step decode
  // ==========================================================================

  // Montgomery steps: 0 a_i*b_0 + t_0, 1 read t_0, 4 t_0*n0', 5 read m, 8 m*n_0, then a_i*b_j and m*n_j
  // in turn, then three limb retirements for t_s and t_top. Step 4 borrows the accumulator, so step 7
  // forms a_i*b_0 + t_0 again.
  logic [8:0] loop_step;
  logic [7:0] limb;
  logic       in_loop;
  logic       loop_multiplicand;
  logic       loop_modulus;
  logic       step_top;
  logic       step_final;
  logic       step_carry;
  logic [8:0] retire_column;

  assign loop_step         = step_index - 9'd9;
  assign in_loop           = step_index >= 9'd9 && step_index <= twice_limbs + 9'd6;
  assign limb              = in_loop ? loop_step[8:1] + 8'd1 : 8'd0;
  assign loop_multiplicand = in_loop & ~loop_step[0];
  assign loop_modulus      = in_loop & loop_step[0];
  assign step_top          = step_index == twice_limbs + 9'd7;
  assign step_final        = step_index == twice_limbs + 9'd8;
  assign step_carry        = step_index == twice_limbs + 9'd9;

  always_comb begin
    if (loop_multiplicand) begin
      retire_column = {1'b0, limb} - 9'd1;
    end else if (step_top) begin
      retire_column = {1'b0, command_limbs} - 9'd1;
    end else begin
      retire_column = {1'b0, command_limbs};
    end
  end

  // Limb L of the new T comes out of column L + 1
  function automatic logic [2:0] column_destination(input logic [8:0] column, input logic [7:0] limbs);
    logic [8:0] result_limb;
    result_limb = column - 9'd1;
    if (column == 9'd0) begin
      return DST_NONE;
    end else if (result_limb[0]) begin
      return DST_HIGH;
    end else if (result_limb == {1'b0, limbs} - 9'd1) begin
      return DST_SINGLE;
    end else begin
      return DST_LOW;
    end
  endfunction

  logic       d_valid;
  logic [2:0] d_a_source;
  logic [2:0] d_b_source;
  logic       d_carryless;
  logic       d_accumulate;
  logic       d_clear;
  logic       d_shift;
  logic       d_retire;
  logic       d_peek;
  logic       d_peek_factor;
  logic       d_add_store;
  logic       d_add_top;
  logic [2:0] d_destination;
  logic       read_operand;
  logic       read_multiplicand;
  logic       read_modulus;

  always_comb begin
    d_valid           = 1'b0;
    d_a_source        = A_ZERO;
    d_b_source        = B_ZERO;
    d_carryless       = 1'b0;
    d_accumulate      = 1'b0;
    d_clear           = 1'b0;
    d_shift           = 1'b0;
    d_retire          = 1'b0;
    d_peek            = 1'b0;
    d_peek_factor     = 1'b0;
    d_add_store       = 1'b0;
    d_add_top         = 1'b0;
    d_destination     = DST_NONE;
    read_operand      = 1'b0;
    read_multiplicand = 1'b0;
    read_modulus      = 1'b0;

    if (command_mont) begin
      if (step_index == 9'd0) begin
        d_valid           = 1'b1;
        d_a_source        = A_STORE;
        d_b_source        = B_STORE;
        d_accumulate      = 1'b1;
        d_clear           = 1'b1;
        d_add_store       = index_nonzero;
        read_operand      = 1'b1;
        read_multiplicand = 1'b1;
      end
      if (step_index == 9'd1) begin
        d_valid = 1'b1;
        d_peek  = 1'b1;
      end
      if (step_index == 9'd4) begin
        d_valid      = 1'b1;
        d_a_source   = A_RETIRE;
        d_b_source   = B_INVERSE;
        d_accumulate = 1'b1;
        d_clear      = 1'b1;
      end
      if (step_index == 9'd5) begin
        d_valid       = 1'b1;
        d_peek_factor = 1'b1;
      end
      if (step_index == 9'd7 || loop_multiplicand) begin
        d_valid           = 1'b1;
        d_a_source        = A_STORE;
        d_b_source        = B_STORE;
        d_accumulate      = 1'b1;
        d_clear           = ~in_loop;
        d_shift           = in_loop;
        d_retire          = in_loop;
        d_add_store       = index_nonzero;
        read_operand      = 1'b1;
        read_multiplicand = 1'b1;
      end
      if (step_index == 9'd8 || loop_modulus) begin
        d_valid      = 1'b1;
        d_a_source   = A_FACTOR;
        d_b_source   = B_MODULUS;
        d_accumulate = 1'b1;
        read_modulus = 1'b1;
      end
      if (step_top || step_final) begin
        d_valid      = 1'b1;
        d_accumulate = 1'b1;
        d_shift      = 1'b1;
        d_retire     = 1'b1;
        d_add_top    = step_top & index_nonzero;
      end
      if (step_carry) begin
        d_valid  = 1'b1;
        d_retire = 1'b1;
      end
      if (loop_multiplicand || step_top || step_final) begin
        d_destination = column_destination(retire_column, command_limbs);
      end
      if (step_carry) begin
        d_destination = DST_TOP;
      end
    end else begin
      d_valid = 1'b1;
      if (step_index == 9'd0) begin
        d_a_source   = A_ENTRY;
        d_b_source   = B_ENTRY;
        d_carryless  = command_op[1];
        d_accumulate = 1'b1;
        d_clear      = 1'b1;
      end else if (step_index == 9'd1) begin
        d_accumulate  = 1'b1;
        d_shift       = 1'b1;
        d_retire      = 1'b1;
        d_destination = command_op[0] ? DST_NONE : DST_RESULT;
      end else begin
        d_retire      = 1'b1;
        d_destination = DST_RESULT;
      end
    end
  end

  // ==========================================================================
  // Operand select stage
  // ==========================================================================

  logic       e_valid;
  logic       e_carryless;
  logic       e_accumulate;
  logic       e_clear;
  logic       e_shift;
  logic       e_retire;
  logic       e_peek;
  logic       e_peek_factor;
  // Kept in its declared encoding, as in the netlist
  (* fsm_encoding = "none" *)
  logic [2:0] e_a_source;
  (* fsm_encoding = "none" *)
  logic [2:0] e_b_source;
  logic       e_limb;
  logic       e_add_store;
  logic       e_add_top;
  logic [5:0] e_word;
  logic [2:0] e_destination;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= (step_now & d_valid) | direct;
    end
  end

  // A direct start loads step 1 of its command here, the shift and retirement of the low limb. The
  // step decode is left out of that path because it drives the store read addresses.
  logic [2:0] direct_destination;

  assign direct_destination = mac_dispatch_op[0] ? DST_NONE : DST_RESULT;

  always_ff @(posedge clk) begin
    e_a_source     <= step_now ? d_a_source : A_ZERO;
    e_b_source     <= d_b_source;
    e_limb         <= limb[0];
    e_add_store    <= step_now & d_add_store;
    e_add_top      <= step_now & d_add_top;
    e_word         <= limb[6:1];
    e_destination  <= direct ? direct_destination : step_now ? d_destination : DST_NONE;
    e_carryless    <= d_carryless;
    e_accumulate   <= direct | d_accumulate;
    e_clear        <= ~direct & d_clear;
    e_shift        <= direct | d_shift;
    e_retire       <= direct | d_retire;
    e_peek         <= ~direct & d_peek;
    e_peek_factor  <= ~direct & d_peek_factor;
  end

  // Direct start, step 0 of the dispatched command
  assign op_valid       = e_valid | direct;
  assign op_carryless   = direct ? mac_dispatch_op[1] : e_carryless;
  assign op_accumulate  = direct | e_accumulate;
  assign op_clear       = direct | e_clear;
  assign op_shift       = ~direct & e_shift;
  assign op_retire      = ~direct & e_retire;
  assign op_peek        = ~direct & e_peek;
  assign op_peek_factor = ~direct & e_peek_factor;

  // a_i is read again for every a_i*b_j, since Montgomery leaves the operand store's read port idle otherwise
  logic [31:0] operand_limb;
  logic [31:0] inverse [2];

  always_comb begin
    command_entry_a = '0;
    command_entry_b = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (command_thread == 4'(t)) begin
        command_entry_a = entry_a[t];
        command_entry_b = entry_b[t];
      end
    end
  end

  assign operand_limb = command_index[0] ? operand_read_data[63:32] : operand_read_data[31:0];

  always_comb begin
    if (direct) begin
      op_a = mac_dispatch_a;
    end else begin
      case (e_a_source)
        A_STORE:  op_a = operand_limb;
        A_RETIRE: op_a = retired;
        A_FACTOR: op_a = factor;
        A_ENTRY:  op_a = command_entry_a;
        default:  op_a = 32'd0;
      endcase
    end
  end

  always_comb begin
    if (direct) begin
      op_b = mac_dispatch_b;
    end else begin
      case (e_b_source)
        B_STORE:   op_b = e_limb ? multiplicand_read_data[63:32] : multiplicand_read_data[31:0];
        B_MODULUS: op_b = e_limb ? modulus_read_data[63:32] : modulus_read_data[31:0];
        B_INVERSE: op_b = inverse[command_context];
        B_ENTRY:   op_b = command_entry_b;
        default:   op_b = 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Addend and retirement stages
  // ==========================================================================

  logic       p_add_store;
  logic       p_add_top;
  logic       p_limb;
  logic [5:0] p_word;
  logic [2:0] p_destination;
  logic       a_add_store;
  logic       a_add_top;
  logic       a_limb;
  logic [2:0] a_destination;
  logic [2:0] r_destination;
  logic [1:0] carry_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_add_store   <= 1'b0;
      p_add_top     <= 1'b0;
      p_destination <= DST_NONE;
      a_add_store   <= 1'b0;
      a_add_top     <= 1'b0;
      a_destination <= DST_NONE;
      r_destination <= DST_NONE;
    end else begin
      p_add_store   <= e_add_store;
      p_add_top     <= e_add_top;
      p_destination <= e_destination;
      a_add_store   <= p_add_store;
      a_add_top     <= p_add_top;
      a_destination <= p_destination;
      r_destination <= a_destination;
    end
  end

  always_ff @(posedge clk) begin
    p_limb <= e_limb;
    p_word <= e_word;
    a_limb <= p_limb;
  end

  always_comb begin
    if (a_add_store) begin
      addend = a_limb ? result_read_data[63:32] : result_read_data[31:0];
    end else begin
      addend = {31'd0, a_add_top & carry_top[command_context]};
    end
  end

  // Result words, two limbs each
  logic        low_clk;
  logic [31:0] low_limb;
  logic [6:0]  write_word;
  logic        result_word_write;
  logic        wb_load;

  assign result_word_write = r_destination == DST_HIGH || r_destination == DST_SINGLE;
  assign wb_load           = a_destination == DST_TOP || a_destination == DST_RESULT;

  cpe_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((r_destination == DST_LOW) | ~rst_n),
    .test_enable (scan_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_limb <= retired;
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      write_word <= {command_context, 6'd0};
    end else if (result_word_write) begin
      write_word <= write_word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (r_destination == DST_TOP) begin
      carry_top[command_context] <= retired[0];
    end
  end

  // Port 1 result, valid with the retirement register it reads and held there because no command
  // starts before it is taken

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_wb_valid <= 1'b0;
    end else if (wb_load) begin
      mac_wb_valid <= 1'b1;
    end else if (mac_wb_grant) begin
      mac_wb_valid <= 1'b0;
    end
  end

  assign result_taken  = mac_wb_valid & mac_wb_grant;
  assign mac_wb_thread = command_thread;
  assign mac_wb_rd     = command_rd;
  assign mac_wb_data   = retired;

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  // Stores are free for configuration whenever no MONT is selected, running or draining.
  logic       cfg_accept;
  logic       cfg_read;
  logic       cfg_store_write;
  logic       cfg_read_pending;
  logic [1:0] cfg_read_store;
  logic [6:0] cfg_address;

  assign cfg_ready       = cfg_n0 | ~((state != IDLE) & command_mont);
  assign cfg_accept      = cfg_valid & cfg_ready;
  assign cfg_read        = cfg_accept & ~cfg_write & ~cfg_n0;
  assign cfg_store_write = cfg_accept & cfg_write & ~cfg_n0;
  assign cfg_address     = {cfg_context, cfg_word};
  assign cfg_rdata_valid = cfg_read_pending;

  for (genvar c = 0; c < 2; c++) begin : g_inverse
    logic inverse_clk;

    cpe_clock_gate u_inverse_gate (
      .clk         (clk),
      .enable      ((cfg_accept & cfg_n0 & (cfg_context == 1'(c))) | ~rst_n),
      .test_enable (scan_enable),
      .gated_clk   (inverse_clk)
    );

    logic [31:0] value;

    always_ff @(posedge inverse_clk) begin
      value <= cfg_wdata[31:0];
    end

    assign inverse[c] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_pending <= 1'b0;
    end else begin
      cfg_read_pending <= cfg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read) begin
      cfg_read_store <= cfg_store;
    end
  end

  // Read data comes straight from the store in the cycle after the read
  always_comb begin
    case (cfg_read_store)
      2'd0:    cfg_rdata = operand_read_data;
      2'd1:    cfg_rdata = multiplicand_read_data;
      2'd2:    cfg_rdata = modulus_read_data;
      default: cfg_rdata = result_read_data;
    endcase
  end

  // ==========================================================================
  // Store ports
  // ==========================================================================

  logic mont_read_operand;
  logic mont_read_multiplicand;
  logic mont_read_modulus;
  logic [6:0] mont_limb_word;

  assign mont_read_operand      = step_now & read_operand;
  assign mont_read_multiplicand = step_now & read_multiplicand;
  assign mont_read_modulus      = step_now & read_modulus;
  assign mont_limb_word         = {command_context, limb[6:1]};

  assign operand_read_enable       = mont_read_operand | (cfg_read & cfg_store == 2'd0);
  assign operand_read_address      = mont_read_operand ? {command_context, command_index[6:1]} : cfg_address;
  assign operand_write_enable      = cfg_store_write & cfg_store == 2'd0;
  assign operand_write_address     = cfg_address;
  assign operand_write_data        = cfg_wdata;

  assign multiplicand_read_enable  = mont_read_multiplicand | (cfg_read & cfg_store == 2'd1);
  assign multiplicand_read_address = mont_read_multiplicand ? mont_limb_word : cfg_address;
  assign multiplicand_write_enable = cfg_store_write & cfg_store == 2'd1;
  assign multiplicand_write_address = cfg_address;
  assign multiplicand_write_data   = cfg_wdata;

  assign modulus_read_enable       = mont_read_modulus | (cfg_read & cfg_store == 2'd2);
  assign modulus_read_address      = mont_read_modulus ? mont_limb_word : cfg_address;
  assign modulus_write_enable      = cfg_store_write & cfg_store == 2'd2;
  assign modulus_write_address     = cfg_address;
  assign modulus_write_data        = cfg_wdata;

  // The old T limb is read one stage after its product is selected, so it meets the product at the accumulator.
  assign result_read_enable        = p_add_store | (cfg_read & cfg_store == 2'd3);
  assign result_read_address       = p_add_store ? {command_context, p_word} : cfg_address;
  assign result_write_enable       = result_word_write | (cfg_store_write & cfg_store == 2'd3);
  assign result_write_address      = result_word_write ? write_word : cfg_address;
  assign result_write_data         = result_word_write
                                   ? {(r_destination == DST_HIGH) ? retired : 32'd0,
                                      (r_destination == DST_HIGH) ? low_limb : retired}
                                   : cfg_wdata;

endmodule
