// ============================================================================
// cpe_ingress.sv : ingress port, record buffer and configuration decoder
// ============================================================================

module cpe_ingress #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_pin_n,

  input  logic               ingress_valid,
  input  logic               ingress_start,
  input  logic               ingress_end,
  input  logic               ingress_config,
  input  logic [3:0]         ingress_thread,
  input  logic [127:0]       ingress_data,
  output logic               ingress_ready,

  output logic               record_ce,
  output logic               record_we,
  output logic [7:0]         record_addr,
  output logic [127:0]       record_wdata,
  input  logic [127:0]       record_rdata,

  input  logic               beat_pop_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         beat_pop_thread,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               beat_data_valid,
  output logic [127:0]       beat_data,
  output logic [THREADS-1:0] beat_available,

  output logic               control_valid,
  output logic [3:0]         control_thread,
  output logic [1:0]         control_action,
  output logic [7:0]         control_pc,
  input  logic [THREADS-1:0] thread_running,
  input  logic [THREADS-1:0] thread_stopped,
  input  logic               stop_done_valid,
  input  logic [3:0]         stop_done_thread,

  output logic               ucode_cfg_valid,
  input  logic               ucode_cfg_ready,
  output logic               ucode_cfg_write,
  output logic [7:0]         ucode_cfg_addr,
  output logic [63:0]        ucode_cfg_wdata,
  input  logic               ucode_cfg_rdata_valid,
  input  logic [63:0]        ucode_cfg_rdata,

  output logic               key_cfg_ce,
  output logic               key_cfg_we,
  output logic [7:0]         key_cfg_addr,
  output logic [127:0]       key_cfg_wdata,
  input  logic [127:0]       key_rdata,
  input  logic               key_idle,
  input  logic [15:0]        slot_busy,

  output logic               config_state_req,
  output logic               config_state_we,
  output logic [7:0]         config_state_addr,
  output logic [127:0]       config_state_wdata,
  input  logic               config_state_gnt,
  input  logic [127:0]       state_rdata,

  output logic               mac_cfg_valid,
  input  logic               mac_cfg_ready,
  output logic               mac_cfg_write,
  output logic               mac_cfg_n0,
  output logic [1:0]         mac_cfg_store,
  output logic               mac_cfg_context,
  output logic [5:0]         mac_cfg_word,
  output logic [63:0]        mac_cfg_wdata,
  input  logic               mac_cfg_rdata_valid,
  input  logic [63:0]        mac_cfg_rdata,
  input  logic [1:0]         mont_busy,

  output logic               config_egress_valid,
  input  logic               config_egress_ready,
  output logic [3:0]         config_egress_thread,
  output logic               config_egress_start,
  output logic               config_egress_end,
  output logic [127:0]       config_egress_data,

  output logic               event_valid,
  input  logic               event_ready,
  output logic [15:0]        event_data
);

  localparam int         CHUNKS         = 32;
  localparam int         INDEX          = $clog2(THREADS);

  localparam logic [7:0] OP_UCODE_WRITE = 8'h01;
  localparam logic [7:0] OP_UCODE_READ  = 8'h02;
  localparam logic [7:0] OP_KEY_WRITE   = 8'h03;
  localparam logic [7:0] OP_KEY_READ    = 8'h04;
  localparam logic [7:0] OP_STATE_WRITE = 8'h05;
  localparam logic [7:0] OP_STATE_READ  = 8'h06;
  localparam logic [7:0] OP_MAC_WRITE   = 8'h07;
  localparam logic [7:0] OP_MAC_READ    = 8'h08;
  localparam logic [7:0] OP_MAC_N0      = 8'h09;
  localparam logic [7:0] OP_CONTROL     = 8'h0A;
  localparam logic [7:0] OP_STATUS_READ = 8'h0B;

  localparam logic [3:0] CODE_REFUSED   = 4'h9;
  localparam logic [3:0] CODE_DISCARDED = 4'hA;
  localparam logic [3:0] CODE_STOPPED   = 4'hB;

  typedef struct packed {
    logic         config_beat;
    logic         first;
    logic         last;
    logic [3:0]   thread;
    logic [127:0] data;
  } beat_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // Every input pin goes straight into a flop. The ready copy tells which of
  // the captured beats were transferred.

  beat_t capture;
  logic  capture_offered;
  logic  capture_ready;
  logic  capture_valid;

  always_ff @(posedge clk) begin
    capture_offered <= ingress_valid;
    capture         <= {ingress_config, ingress_start, ingress_end, ingress_thread, ingress_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= ingress_ready;
    end
  end

  assign capture_valid = capture_offered && capture_ready;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  // Two entries cover the beats in flight behind the registered ready, and a
  // captured beat goes on directly when the buffer is empty.

  beat_t      skid_entry [2];
  logic       skid_read;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_push;
  logic       skid_pop;
  logic       head_valid;
  beat_t      head;

  assign head_valid = skid_count != 2'd0 || capture_valid;
  assign head       = skid_count != 2'd0 ? skid_entry[skid_read] : capture;
  assign skid_push  = capture_valid && !(skid_count == 2'd0 && skid_pop);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push && !(skid_pop && skid_count != 2'd0)) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!skid_push && skid_pop && skid_count != 2'd0) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop && skid_count != 2'd0) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_read ^ skid_count[0]] <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= rst_n && (2'(skid_count_next) + 2'(ingress_ready) <= 2'd1);
    end
  end

  // ==========================================================================
  // Record buffer state
  // ==========================================================================

  logic [CHUNKS-1:0]       chunk_free;
  logic [3:0]              chunk_fill   [CHUNKS];
  logic [CHUNKS-1:0]       chunk_closed;
  logic [3:0]              chunk_owner  [CHUNKS];
  logic [3:0]              chunk_slot   [CHUNKS];
  logic [4:0]              chunk_next   [CHUNKS];

  logic [4:0]              chain_head   [THREADS];
  logic [4:0]              chain_tail   [THREADS];
  logic [THREADS-1:0]      chain_valid;
  logic [2:0]              read_beat    [THREADS];

  logic                    free_any;
  logic [4:0]              free_chunk;

  always_comb begin
    free_any   = 1'b0;
    free_chunk = '0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      if (chunk_free[c]) begin
        free_any   = 1'b1;
        free_chunk = 5'(c);
      end
    end
  end

  // ==========================================================================
  // Record beat intake
  // ==========================================================================

  typedef struct packed {
    logic         first;
    logic         last;
    logic [3:0]   thread;
    logic [3:0]   slot;
    logic [127:0] data;
  } write_t;

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_CHECK,
    DECODE_WRITE,
    DECODE_READ,
    DECODE_N0,
    DECODE_CONTROL,
    DECODE_DROP
  } decode_t;

  decode_t    decode;
  logic       record_head;
  logic       in_record;
  logic       record_discard;
  logic [3:0] record_thread;
  logic [3:0] record_slot;
  logic       head_thread_valid;
  logic       head_stop_hit;
  logic       head_refused;
  logic       record_pop;
  logic       record_keep;
  logic       record_event;

  write_t     pending;
  logic       pending_valid;
  logic       pending_drop;
  logic       pending_fire;
  logic       pending_new_chunk;
  logic       pending_free;
  logic [4:0] write_chunk;
  logic [3:0] write_beat;

  logic       event_busy;
  logic [15:0] event_word;

  assign record_head       = head_valid && !head.config_beat && decode == DECODE_IDLE;
  assign head_thread_valid = 32'(head.thread) < THREADS;
  assign head_stop_hit     = stop_done_valid && stop_done_thread == head.thread;
  assign head_refused      = !head_thread_valid || !thread_running[head.thread[INDEX-1:0]] || head_stop_hit;

  // A start beat opens a record, a beat outside a record is dropped
  always_comb begin
    record_pop   = 1'b0;
    record_keep  = 1'b0;
    record_event = 1'b0;
    if (record_head) begin
      if (head.first) begin
        if (head_refused) begin
          record_pop   = !event_busy;
          record_event = !event_busy;
        end else begin
          record_pop  = pending_free;
          record_keep = pending_free;
        end
      end else if (!in_record || record_discard || head_stop_hit) begin
        record_pop = 1'b1;
      end else begin
        record_pop  = pending_free;
        record_keep = pending_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record      <= 1'b0;
      record_discard <= 1'b0;
    end else if (record_pop && head.first) begin
      in_record      <= !head.last;
      record_discard <= head_refused;
    end else begin
      if (record_pop && head.last) begin
        in_record <= 1'b0;
      end
      if (stop_done_valid && stop_done_thread == record_thread) begin
        record_discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop && head.first) begin
      record_thread <= head.thread;
      record_slot   <= head.data[35:32];
    end
  end

  // ==========================================================================
  // Record beat write
  // ==========================================================================
  // Beat pops from the AES unit take the record store first, so a beat waits
  // here while the port reads.

  assign pending_drop      = pending_valid && stop_done_valid && stop_done_thread == pending.thread;
  assign pending_new_chunk = pending.first || write_beat == 4'd8;
  assign pending_fire      = pending_valid && !pending_drop && !beat_pop_valid
                          && (!pending_new_chunk || free_any);
  assign pending_free      = !pending_valid || pending_fire || pending_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (record_keep) begin
      pending_valid <= 1'b1;
    end else if (pending_fire || pending_drop) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_keep) begin
      pending.first  <= head.first;
      pending.last   <= head.last;
      pending.thread <= head.thread;
      pending.slot   <= head.first ? head.data[35:32] : record_slot;
      pending.data   <= head.data;
    end
  end

  logic [4:0] fire_chunk;
  logic [2:0] fire_beat;
  logic [INDEX-1:0] fire_thread;

  assign fire_chunk  = pending_new_chunk ? free_chunk : write_chunk;
  assign fire_beat   = pending_new_chunk ? 3'd0 : write_beat[2:0];
  assign fire_thread = pending.thread[INDEX-1:0];

  always_ff @(posedge clk) begin
    if (pending_fire) begin
      write_chunk <= fire_chunk;
      write_beat  <= 4'(fire_beat) + 4'd1;
    end
  end

  // ==========================================================================
  // Record beat read
  // ==========================================================================

  logic [INDEX-1:0] pop_thread;
  logic [4:0]       pop_chunk;
  logic [2:0]       pop_beat;
  logic             pop_last;
  logic             pop_delay;

  assign pop_thread = beat_pop_thread[INDEX-1:0];
  assign pop_chunk  = chain_head[pop_thread];
  assign pop_beat   = read_beat[pop_thread];
  assign pop_last   = chunk_closed[pop_chunk] && (4'(pop_beat) + 4'd1 == chunk_fill[pop_chunk]);

  assign record_ce    = beat_pop_valid || pending_fire;
  assign record_we    = !beat_pop_valid;
  assign record_addr  = beat_pop_valid ? {pop_chunk, pop_beat} : {fire_chunk, fire_beat};
  assign record_wdata = pending.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_delay       <= 1'b0;
      beat_data_valid <= 1'b0;
    end else begin
      pop_delay       <= beat_pop_valid;
      beat_data_valid <= pop_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_delay) begin
      beat_data <= record_rdata;
    end
  end

  // ==========================================================================
  // Chunk lists
  // ==========================================================================

  logic [INDEX-1:0] stop_thread;

  assign stop_thread = stop_done_thread[INDEX-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_free <= '1;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (pending_fire && pending_new_chunk && free_chunk == 5'(c)) begin
          chunk_free[c] <= 1'b0;
        end else if (beat_pop_valid && pop_last && pop_chunk == 5'(c)) begin
          chunk_free[c] <= 1'b1;
        end else if (stop_done_valid && chunk_owner[c] == stop_done_thread) begin
          chunk_free[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_fire) begin
      chunk_fill[fire_chunk]   <= 4'(fire_beat) + 4'd1;
      chunk_closed[fire_chunk] <= pending.last || fire_beat == 3'd7;
    end
    if (pending_fire && pending_new_chunk) begin
      chunk_owner[free_chunk] <= pending.thread;
      chunk_slot[free_chunk]  <= pending.slot;
      if (chain_valid[fire_thread]) begin
        chunk_next[chain_tail[fire_thread]] <= free_chunk;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
      for (int t = 0; t < THREADS; t++) begin
        read_beat[t] <= '0;
      end
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (stop_done_valid && stop_thread == INDEX'(t)) begin
          chain_valid[t] <= 1'b0;
          read_beat[t]   <= '0;
        end else if (pending_fire && pending_new_chunk && fire_thread == INDEX'(t)) begin
          if (!chain_valid[t]) begin
            chain_valid[t] <= 1'b1;
            chain_head[t]  <= free_chunk;
          end
          chain_tail[t] <= free_chunk;
        end else if (beat_pop_valid && pop_thread == INDEX'(t)) begin
          read_beat[t] <= pop_last ? 3'd0 : pop_beat + 3'd1;
          if (pop_last) begin
            if (pop_chunk == chain_tail[t]) begin
              chain_valid[t] <= 1'b0;
            end else begin
              chain_head[t] <= chunk_next[pop_chunk];
            end
          end
        end
      end
    end
  end

  // The one-cycle lag is harmless because a thread pops only while its AES
  // entry is busy, and S2 looks at the flag only while the entry is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_available <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        beat_available[t] <= chain_valid[t] && 4'(read_beat[t]) < chunk_fill[chain_head[t]];
      end
    end
  end

  // ==========================================================================
  // Live records per key slot
  // ==========================================================================
  // A record is live from its header until its end beat is read, so it
  // holds a chunk, is being written, or waits in the write register.

  logic [15:0] slot_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic live;
        live = (in_record && !record_discard && record_slot == 4'(s))
            || (pending_valid && pending.slot == 4'(s));
        for (int c = 0; c < CHUNKS; c++) begin
          live = live || (!chunk_free[c] && chunk_slot[c] == 4'(s));
        end
        slot_live[s] <= live;
      end
    end
  end

  // ==========================================================================
  // Configuration header
  // ==========================================================================

  logic [7:0]  op;
  logic [3:0]  packet_thread;
  logic        packet_last;
  logic [7:0]  address;
  logic [7:0]  address_wrap;
  logic [8:0]  remaining;
  logic [1:0]  action;
  logic [7:0]  start_pc;
  logic [1:0]  mac_store;
  logic [31:0] n0_value;
  logic        header_pop;
  logic        address_step;
  logic        write_accept;
  logic        read_accept;

  assign header_pop = decode == DECODE_IDLE && head_valid && head.config_beat;

  always_ff @(posedge clk) begin
    if (header_pop) begin
      op            <= head.data[127:120];
      packet_thread <= head.thread;
      packet_last   <= head.last;
      remaining     <= head.data[127:120] == OP_STATUS_READ ? 9'd1
                     : {head.data[23:16] == 8'd0, head.data[23:16]};
      action        <= head.data[1:0];
      start_pc      <= head.data[15:8];
      mac_store     <= head.data[13:12];
      n0_value      <= head.data[63:32];
      case (head.data[127:120])
        OP_KEY_WRITE, OP_KEY_READ: begin
          address      <= {head.data[11:8], head.data[3:0]};
          address_wrap <= 8'h0F;
        end
        OP_STATE_WRITE, OP_STATE_READ: begin
          address      <= {head.thread, head.data[3:0]};
          address_wrap <= 8'h0F;
        end
        OP_MAC_WRITE, OP_MAC_READ, OP_MAC_N0: begin
          address      <= {1'b0, head.data[8], head.data[5:0]};
          address_wrap <= 8'h3F;
        end
        default: begin
          address      <= head.data[7:0];
          address_wrap <= 8'hFF;
        end
      endcase
    end else if (address_step) begin
      address <= (address & ~address_wrap) | ((address + 8'd1) & address_wrap);
    end
    if (!header_pop && read_accept) begin
      remaining <= remaining - 9'd1;
    end
  end

  // ==========================================================================
  // Outcome of the packet
  // ==========================================================================

  logic packet_thread_valid;
  logic packet_running;
  logic packet_stopped;
  logic op_write;
  logic op_read;
  logic refuse;
  logic hold;

  assign packet_thread_valid = 32'(packet_thread) < THREADS;
  assign packet_running      = packet_thread_valid && thread_running[packet_thread[INDEX-1:0]];
  assign packet_stopped      = packet_thread_valid && thread_stopped[packet_thread[INDEX-1:0]];

  assign op_write    = op == OP_UCODE_WRITE || op == OP_KEY_WRITE || op == OP_STATE_WRITE
                    || op == OP_MAC_WRITE;
  assign op_read     = op == OP_UCODE_READ || op == OP_KEY_READ || op == OP_STATE_READ
                    || op == OP_MAC_READ || op == OP_STATUS_READ;

  always_comb begin
    refuse = 1'b0;
    hold   = 1'b0;
    case (op)
      OP_UCODE_WRITE, OP_UCODE_READ, OP_KEY_READ, OP_MAC_READ, OP_STATUS_READ: begin
      end
      OP_KEY_WRITE: begin
        refuse = slot_live[address[7:4]];
      end
      OP_STATE_READ: begin
        refuse = !packet_thread_valid;
      end
      OP_STATE_WRITE: begin
        refuse = !packet_thread_valid || packet_running;
        hold   = !packet_stopped;
      end
      OP_MAC_WRITE, OP_MAC_N0: begin
        refuse = !packet_thread_valid || packet_running;
        hold   = !packet_stopped || mont_busy[address[6]];
      end
      OP_CONTROL: begin
        refuse = !packet_thread_valid;
        hold   = action == 2'd1 && !packet_running && !packet_stopped;
      end
      default: begin
        refuse = 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Decoder sequence
  // ==========================================================================

  logic    read_issue;
  logic    read_return;
  logic    read_waiting;
  logic    read_first;
  logic    read_final;
  logic    reply_free;
  logic    n0_accept;
  logic    stop_stopped;
  decode_t after_packet;

  always_comb begin
    if (packet_last) begin
      after_packet = DECODE_IDLE;
    end else begin
      after_packet = DECODE_DROP;
    end
  end
  assign stop_stopped = action == 2'd2 && packet_stopped;
  assign address_step = write_accept || read_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode <= DECODE_IDLE;
    end else begin
      case (decode)
        DECODE_IDLE: begin
          if (header_pop) begin
            decode <= DECODE_CHECK;
          end
        end
        DECODE_CHECK: begin
          if (refuse || (op == OP_CONTROL && stop_stopped)) begin
            if (!event_busy) begin
              decode <= after_packet;
            end
          end else if (!hold) begin
            if (op_write && packet_last) begin
              decode <= DECODE_IDLE;
            end else if (op_write) begin
              decode <= DECODE_WRITE;
            end else if (op_read) begin
              decode <= DECODE_READ;
            end else if (op == OP_MAC_N0) begin
              decode <= DECODE_N0;
            end else begin
              decode <= DECODE_CONTROL;
            end
          end
        end
        DECODE_WRITE: begin
          if (write_accept && head.last) begin
            decode <= DECODE_IDLE;
          end
        end
        DECODE_READ: begin
          if (remaining == 9'd0 && !read_waiting && reply_free) begin
            decode <= after_packet;
          end
        end
        DECODE_N0: begin
          if (n0_accept) begin
            decode <= after_packet;
          end
        end
        DECODE_CONTROL: begin
          decode <= after_packet;
        end
        default: begin
          if (head_valid && head.last) begin
            decode <= DECODE_IDLE;
          end
        end
      endcase
    end
  end

  assign skid_pop = record_pop || header_pop || write_accept
                 || (decode == DECODE_DROP && head_valid);

  // Thread control, one cycle before the decoder takes the next packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= decode == DECODE_CHECK && op == OP_CONTROL && !refuse && !hold
                    && ((action == 2'd1 && !packet_running)
                     || (action == 2'd2 && packet_running));
    end
  end

  assign control_thread = packet_thread;
  assign control_action = action;
  assign control_pc     = start_pc;

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  logic write_beat_ready;
  logic key_write_open;

  assign write_beat_ready = decode == DECODE_WRITE && head_valid;
  assign key_write_open   = key_idle && !slot_busy[address[7:4]];

  always_comb begin
    write_accept = 1'b0;
    if (write_beat_ready) begin
      case (op)
        OP_UCODE_WRITE: write_accept = ucode_cfg_ready;
        OP_KEY_WRITE:   write_accept = key_write_open;
        OP_STATE_WRITE: write_accept = config_state_gnt;
        default:        write_accept = mac_cfg_ready;
      endcase
    end
  end

  // ==========================================================================
  // Configuration reads
  // ==========================================================================
  // One read is in flight at a time and its word goes to the reply register.

  logic         reply_valid;
  logic [127:0] reply_data;
  logic         reply_first;
  logic         reply_last;
  logic         key_read_q;
  logic         state_read_q;
  logic [5:0]   free_count;
  logic [127:0] return_data;
  logic         reply_first_next;

  assign reply_free = !reply_valid;
  assign read_issue = decode == DECODE_READ && remaining != 9'd0 && !read_waiting && reply_free;

  always_comb begin
    read_accept = 1'b0;
    if (read_issue) begin
      case (op)
        OP_UCODE_READ:  read_accept = ucode_cfg_ready;
        OP_KEY_READ:    read_accept = key_idle;
        OP_STATE_READ:  read_accept = config_state_gnt;
        OP_MAC_READ:    read_accept = mac_cfg_ready;
        default:        read_accept = 1'b1;
      endcase
    end
  end

  always_comb begin
    free_count = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      free_count = free_count + 6'(chunk_free[c]);
    end
  end

  always_comb begin
    case (op)
      OP_UCODE_READ: begin
        read_return = ucode_cfg_rdata_valid;
        return_data = {64'd0, ucode_cfg_rdata};
      end
      OP_KEY_READ: begin
        read_return = key_read_q;
        return_data = key_rdata;
      end
      OP_STATE_READ: begin
        read_return = state_read_q;
        return_data = state_rdata;
      end
      OP_MAC_READ: begin
        read_return = mac_cfg_rdata_valid;
        return_data = {64'd0, mac_cfg_rdata};
      end
      default: begin
        read_return = read_waiting;
        return_data = {64'd0, 26'd0, free_count, 16'(thread_running), 16'(thread_stopped)};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      key_read_q   <= 1'b0;
      state_read_q <= 1'b0;
      reply_valid  <= 1'b0;
    end else begin
      key_read_q   <= read_accept && op == OP_KEY_READ;
      state_read_q <= read_accept && op == OP_STATE_READ;
      if (read_accept) begin
        read_waiting <= 1'b1;
      end else if (read_return) begin
        read_waiting <= 1'b0;
      end
      if (read_waiting && read_return) begin
        reply_valid <= 1'b1;
      end else if (config_egress_ready) begin
        reply_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop) begin
      read_first <= 1'b1;
    end else if (read_accept) begin
      read_first <= 1'b0;
    end
    if (read_accept) begin
      read_final       <= remaining == 9'd1;
      reply_first_next <= read_first;
    end
    if (read_waiting && read_return) begin
      reply_data  <= return_data;
      reply_first <= reply_first_next;
      reply_last  <= read_final;
    end
  end


  assign config_egress_valid  = reply_valid;
  assign config_egress_thread = packet_thread;
  assign config_egress_start  = reply_first;
  assign config_egress_end    = reply_last;
  assign config_egress_data   = reply_data;

  // ==========================================================================
  // Store requests
  // ==========================================================================

  logic target_ucode;
  logic target_key;
  logic target_state;
  logic target_mac;

  assign target_ucode = op == OP_UCODE_WRITE || op == OP_UCODE_READ;
  assign target_key   = op == OP_KEY_WRITE || op == OP_KEY_READ;
  assign target_state = op == OP_STATE_WRITE || op == OP_STATE_READ;
  assign target_mac   = op == OP_MAC_WRITE || op == OP_MAC_READ;

  assign ucode_cfg_valid  = (write_beat_ready || read_issue) && target_ucode;
  assign ucode_cfg_write  = decode == DECODE_WRITE;
  assign ucode_cfg_addr   = address;
  assign ucode_cfg_wdata  = head.data[63:0];

  assign key_cfg_ce       = (write_beat_ready && key_write_open || read_issue && key_idle)
                         && target_key;
  assign key_cfg_we       = decode == DECODE_WRITE;
  assign key_cfg_addr     = address;
  assign key_cfg_wdata    = head.data;

  assign config_state_req   = (write_beat_ready || read_issue) && target_state;
  assign config_state_we    = decode == DECODE_WRITE;
  assign config_state_addr  = address;
  assign config_state_wdata = head.data;

  assign n0_accept       = decode == DECODE_N0 && mac_cfg_ready;
  assign mac_cfg_valid   = ((write_beat_ready || read_issue) && target_mac)
                        || decode == DECODE_N0;
  assign mac_cfg_write   = decode == DECODE_WRITE || decode == DECODE_N0;
  assign mac_cfg_n0      = decode == DECODE_N0;
  assign mac_cfg_store   = mac_store;
  assign mac_cfg_context = address[6];
  assign mac_cfg_word    = address[5:0];
  assign mac_cfg_wdata   = decode == DECODE_N0 ? {32'd0, n0_value} : head.data[63:0];

  // ==========================================================================
  // Hardware events
  // ==========================================================================

  logic event_load;

  assign event_load = record_event
                   || (decode == DECODE_CHECK && !event_busy
                       && (refuse || (op == OP_CONTROL && stop_stopped)));

  always_comb begin
    if (record_event) begin
      event_word = {CODE_DISCARDED, head.thread, head.data[47:40]};
    end else if (refuse) begin
      event_word = {CODE_REFUSED, packet_thread, op};
    end else begin
      event_word = {CODE_STOPPED, packet_thread, 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_busy <= 1'b0;
    end else if (event_load) begin
      event_busy <= 1'b1;
    end else if (event_ready) begin
      event_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      event_data <= event_word;
    end
  end

  assign event_valid = event_busy;

endmodule
