// ============================================================================
// cpe_egress.sv : egress queue, completion queue and output ports
// ============================================================================

module cpe_egress #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_pin_n,
  input  logic               scan_enable,

  input  logic               aes_egress_valid,
  output logic               aes_egress_ready,
  input  logic [3:0]         aes_egress_thread,
  input  logic               aes_egress_start,
  input  logic               aes_egress_end,
  input  logic [127:0]       aes_egress_data,

  input  logic               config_egress_valid,
  output logic               config_egress_ready,
  input  logic [3:0]         config_egress_thread,
  input  logic               config_egress_start,
  input  logic               config_egress_end,
  input  logic [127:0]       config_egress_data,

  input  logic               cmpl_valid,
  input  logic [15:0]        cmpl_data,
  output logic               cmpl_space,

  input  logic               stop_done_valid,
  input  logic [3:0]         stop_done_thread,

  input  logic               event_valid,
  output logic               event_ready,
  input  logic [15:0]        event_data,

  output logic               egress_valid,
  output logic               egress_start,
  output logic               egress_end,
  output logic               egress_config,
  output logic [3:0]         egress_thread,
  output logic [127:0]       egress_data,
  input  logic               egress_ready,

  output logic               completion_valid,
  output logic [15:0]        completion_data
);

  localparam logic [3:0] CODE_STOPPED = 4'hB;

  // ==========================================================================
  // Egress queue write side
  // ==========================================================================

  typedef struct packed {
    logic         config_beat;
    logic         first;
    logic         last;
    logic [3:0]   thread;
    logic [127:0] data;
  } beat_t;

  beat_t      queue_entry [4];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic       queue_full;
  logic       prefer_config;
  logic       grant_aes;
  logic       grant_config;
  logic       queue_push;
  beat_t      push_beat;
  logic       queue_clk;

  assign queue_full   = (queue_write - queue_read) == 3'd4;
  assign grant_aes    = aes_egress_valid && !(config_egress_valid && prefer_config);
  assign grant_config = config_egress_valid && !(aes_egress_valid && !prefer_config);

  assign aes_egress_ready    = grant_aes && !queue_full;
  assign config_egress_ready = grant_config && !queue_full;
  assign queue_push          = (grant_aes || grant_config) && !queue_full;

  always_comb begin
    if (grant_config) begin
      push_beat = {1'b1, config_egress_start, config_egress_end, config_egress_thread, config_egress_data};
    end else begin
      push_beat = {1'b0, aes_egress_start, aes_egress_end, aes_egress_thread, aes_egress_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write   <= '0;
      prefer_config <= 1'b0;
    end else if (queue_push) begin
      queue_write   <= queue_write + 3'd1;
      prefer_config <= grant_aes;
    end
  end

  // Queue data clock gate, held open during reset
  cpe_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (queue_push && queue_write[1:0] == 2'(i)) begin
        queue_entry[i] <= push_beat;
      end
    end
  end

  // ==========================================================================
  // Egress output register
  // ==========================================================================
  // egress_ready reaches only the load enable below. The read pointer is part
  // of the output register, so the queue learns of a taken beat without a
  // second use of the port.

  logic  output_load;
  logic  queue_available;

  assign output_load     = !egress_valid || egress_ready;
  assign queue_available = queue_write != queue_read;

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      egress_valid <= 1'b0;
    end else if (output_load) begin
      egress_valid <= queue_available && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
    end else if (output_load && queue_available) begin
      queue_read <= queue_read + 3'd1;
    end
  end

  beat_t        next_beat;
  logic [6:0]   output_flags;
  logic [127:0] output_data;

  assign next_beat = queue_entry[queue_read[1:0]];

  // The flags are control outputs and must be known from reset on, so they
  // are cleared with egress_valid. The data is loaded only with a beat.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      output_flags <= '0;
    end else if (output_load && queue_available) begin
      output_flags <= {next_beat.config_beat, next_beat.first, next_beat.last, next_beat.thread};
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && queue_available) begin
      output_data <= next_beat.data;
    end
  end

  assign egress_config = output_flags[6];
  assign egress_start  = output_flags[5];
  assign egress_end    = output_flags[4];
  assign egress_thread = output_flags[3:0];
  assign egress_data   = output_data;

  // ==========================================================================
  // Hardware event select
  // ==========================================================================

  logic [THREADS-1:0] stop_pending;
  logic               stop_event;
  logic [3:0]         stop_event_thread;
  logic               event_push;
  logic [15:0]        event_word;

  always_comb begin
    stop_event        = 1'b0;
    stop_event_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (stop_pending[t]) begin
        stop_event        = 1'b1;
        stop_event_thread = 4'(t);
      end
    end
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================
  // The port drains one word a cycle and a hardware event enters only below
  // two words, so the queue holds at most two words and a CMPL never waits.

  logic [3:0][15:0] completion_entry;
  logic [2:0]       completion_write;
  logic [2:0]       completion_read;
  logic [2:0]       completion_count;
  logic             completion_pop;
  logic             event_space;

  assign completion_count = completion_write - completion_read;
  assign completion_pop   = completion_count != 3'd0;
  assign event_space      = completion_count <= 3'd1;
  assign cmpl_space       = completion_count <= 3'd2;

  assign event_push  = event_space && (stop_event || event_valid);
  assign event_ready = event_space && !stop_event;
  assign event_word  = stop_event ? {CODE_STOPPED, stop_event_thread, 8'h00} : event_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (stop_done_valid && stop_done_thread == 4'(t)) begin
          stop_pending[t] <= 1'b1;
        end else if (event_space && stop_event && stop_event_thread == 4'(t)) begin
          stop_pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_write <= '0;
      completion_read  <= '0;
    end else begin
      completion_write <= completion_write + 3'(cmpl_valid) + 3'(event_push);
      completion_read  <= completion_read + 3'(completion_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (cmpl_valid) begin
      completion_entry[completion_write[1:0]] <= cmpl_data;
    end
    if (event_push) begin
      completion_entry[completion_write[1:0] + 2'(cmpl_valid)] <= event_word;
    end
  end

  // Completion output register
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= completion_pop && rst_n;
    end
  end

  always_ff @(posedge clk) begin
    completion_data <= completion_entry[completion_read[1:0]];
  end

endmodule
