// Suir-MMU top-level testbench

`timescale 1ns/1ps

module suir_mmu_tb;

  import mmu_pkg::*;
  import mmu_ref_model::*;

  // Port 0 wins a same-bank conflict in the base revision
  localparam bit PORT0_WINS = 1'b1;

  // Cycles after a packet's last cell before a request must find it
  localparam int SETTLE = 16;
  localparam int NONEMPTY_SETTLE = 20;
  localparam int CONFIG_SETTLE = 100;
  localparam int STALL_EPISODE = 20;
  localparam int LINK_PAUSE = 30;
  localparam int PROGRESS_GAP = 16;

  // Clocks
  real period_ns = 1.0;
  real ring_half_ns = 5.003;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core grid and drifts against it
  initial begin
    #(0.37);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = 5'd0;
  wire [4:0] scan_out;

  logic [1:0] wr_valid = 2'b00;
  logic [1:0] wr_sop = 2'b00;
  logic [1:0] wr_eop = 2'b00;
  logic [QUEUE_W-1:0] wr_queue [2];
  logic [DATA_W-1:0] wr_data [2];
  wire [1:0] wr_credit;

  logic [1:0] deq_valid = 2'b00;
  logic [QUEUE_W-1:0] deq_queue [2];
  wire [1:0] deq_grant;
  logic [1:0] out_ready = 2'b11;
  wire [1:0] out_valid;
  wire [DATA_W-1:0] out_data [2];
  wire [1:0] out_eop;
  wire [1:0] out_error;
  wire [NUM_QUEUES-1:0] qstat_nonempty;

  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;

  initial begin
    for (int port = 0; port < 2; port++) begin
      wr_queue[port] = '0;
      wr_data[port] = '0;
      deq_queue[port] = '0;
    end
  end

  suir_mmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr0_valid(wr_valid[0]),
    .wr0_sop(wr_sop[0]),
    .wr0_eop(wr_eop[0]),
    .wr0_queue(wr_queue[0]),
    .wr0_data(wr_data[0]),
    .wr0_credit(wr_credit[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_sop(wr_sop[1]),
    .wr1_eop(wr_eop[1]),
    .wr1_queue(wr_queue[1]),
    .wr1_data(wr_data[1]),
    .wr1_credit(wr_credit[1]),
    .deq0_valid(deq_valid[0]),
    .deq0_queue(deq_queue[0]),
    .deq0_grant(deq_grant[0]),
    .out0_ready(out_ready[0]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out0_eop(out_eop[0]),
    .out0_error(out_error[0]),
    .deq1_valid(deq_valid[1]),
    .deq1_queue(deq_queue[1]),
    .deq1_grant(deq_grant[1]),
    .out1_ready(out_ready[1]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out1_eop(out_eop[1]),
    .out1_error(out_error[1]),
    .qstat_nonempty(qstat_nonempty),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // DR-8 (write and read pins sharing the M6 channel) is a layout item. It is
  // covered by the global route of the top, not by this testbench.

  // Random numbers
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] data;
    for (int word = 0; word < DATA_W / 32; word++)
      data[32*word +: 32] = random32();
    return data;
  endfunction

  function automatic int random_port_queue(int port);
    return port * PORT_QUEUES + random_below(PORT_QUEUES);
  endfunction

  // Another queue of the same read port
  function automatic int port_partner(int queue);
    int port = port_of_queue(queue);
    return port * PORT_QUEUES + (queue - port * PORT_QUEUES + 1 + random_below(PORT_QUEUES - 1)) % PORT_QUEUES;
  endfunction

  // Run state
  int cycle = 0;
  int ring_cycle = 0;
  string test_name = "workload";
  int seed = 1;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int watchdog_cycles = 400000;
  mmu_ref_model model;
  mmu_ring_registers ring_registers;
  event core_step_done;
  event ring_step_done;

  function automatic void note(string text);
    if (!finished)
      $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    finished = 1'b1;
    $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Core domain state
  typedef enum int {
    CORE_RESET,
    CORE_INIT,
    CORE_READY
  } core_phase_e;

  core_phase_e core_phase = CORE_RESET;
  int phase_change_cycle = 0;
  int reset_start = 0;
  int reset_length = CORE_RESET_CYCLES;
  int reset_release = -1;
  int core_reset_at = -1;
  int core_reset_request_length = CORE_RESET_CYCLES;
  int core_resets = 0;

  // Write side
  typedef enum int {
    WRITE_IDLE,
    WRITE_RANDOM,
    WRITE_SCRIPT,
    WRITE_LOCKSTEP
  } write_mode_e;

  typedef struct packed {
    int queue;
    int length;
  } script_packet_t;

  write_mode_e write_mode [2];
  int write_queues [2][$];
  int length_min [2];
  int length_max [2];
  int write_gap_percent [2];
  script_packet_t write_script [2][$];
  int packet_queue [2];
  int packet_length [2];
  int packet_index [2];
  int credits [2];
  int credits_due_initial [2];
  int credit_owed [2][$];
  int first_credit_cycle [2];
  bit strict_credit [2];
  int zero_credit_run [2];
  int longest_stall [2];
  int stall_episodes = 0;
  bit overflow_request [2];
  int overflow_expected = 0;
  bit overflow_exact = 1'b1;
  int init_cells_sent = 0;
  bit init_cells_request = 1'b0;
  bit sop_noise = 1'b0;
  bit queue_noise = 1'b0;
  bit store_limit_on = 1'b1;
  int store_limit = 900;
  inject_e write_inject = INJECT_NONE;
  bit predict_admission = 1'b0;
  int admission_decision [2] = '{-1, -1};
  logic [31:0] factor0_in_use = 32'd0;
  logic [31:0] factor1_in_use = 32'd0;
  bit first_write_pending = 1'b0;
  int first_write_queue = 0;
  int first_write_cycle = -1;
  bit record_sequence = 1'b0;
  mmu_packet sequence_packet [2][$];
  int cells_sent [2];
  int serial = 1;

  // Read side
  typedef enum int {
    READ_IDLE,
    READ_RANDOM,
    READ_SCRIPT,
    READ_SEQUENCE,
    READ_FOCUS,
    READ_DRAIN,
    READ_DEPTH,
    READ_ANY,
    READ_LARGEST
  } read_mode_e;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_BURSTS
  } ready_mode_e;

  typedef struct packed {
    int cycle;
    int queue;
    bit core_ready;
  } request_t;

  typedef struct packed {
    int request_cycle;
    int queue;
    bit presented;
  } grant_t;

  read_mode_e read_mode [2];
  int read_queues [2][$];
  int read_script [2][$];
  int focus_queues [2][$];
  int focus_extra [2];
  int focus_turn [2];
  int depth_queue = 0;
  int depth_target = 6;
  int repeat_percent = 50;
  int last_request_queue [2];
  bit sequence_go = 1'b0;
  bit strict_grants = 1'b1;
  request_t requests [2][$];
  grant_t granted_cells [2][$];
  ready_mode_e ready_mode [2];
  int ready_low_percent = 30;
  int ready_burst_left [2];
  int last_ready_low [2];
  int ready_period [2] = '{0, 0};
  int ready_high [2];
  int ready_phase [2];
  logic [1:0] previous_valid = 2'b00;
  logic [1:0] previous_ready = 2'b11;
  logic [1:0] previous_eop = 2'b00;
  logic [1:0] previous_error = 2'b00;
  logic [DATA_W-1:0] previous_data [2];
  logic [NUM_QUEUES-1:0] nonempty_seen = '0;
  int last_queue_activity [NUM_QUEUES];
  int nonempty_zero_run [NUM_QUEUES];

  // Statistics
  int grants [2];
  int refusals [2];
  int conflict_losses = 0;
  int conflict_followups = 0;
  int conflict_triples = 0;
  int latency_min = 1000000;
  int latency_max = -1;
  int cells_transferred = 0;
  int transferred_since_reset = 0;
  int held_cycles = 0;
  int late_cells = 0;
  int window_start = -1;
  int window_end = -1;
  int window_grants = 0;
  int window_writes = 0;
  int refused_bad_expected = 0;

  // Ring domain state
  typedef enum int {
    RING_RESET,
    RING_READY
  } ring_phase_e;

  typedef struct packed {
    logic [RING_W-1:0] frame;
    int tag;
  } ring_frame_t;

  typedef struct packed {
    int due;
    logic [RING_W-1:0] frame;
    int tag;
    bit known;
    logic [31:0] expected;
  } ring_expect_t;

  ring_phase_e ring_phase = RING_RESET;
  int ring_reset_start = 0;
  int ring_reset_length = RING_RESET_CYCLES;
  int ring_release = -1;
  int ring_reset_at = -1;
  int ring_reset_request_length = RING_RESET_CYCLES;
  int ring_accept_from = 0;
  int ring_resets = 0;
  bit ring_frame_in_reset = 1'b0;
  int ring_frames_in_reset = 0;
  ring_frame_t ring_queue [$];
  ring_expect_t ring_pending [$];
  logic [31:0] ring_result [int];
  bit ring_dropped [int];
  bit ring_complete [int];
  int ring_present_core [int];
  int ring_present_ring [int];
  int next_tag = 0;

  // Snapshots
  logic [31:0] last_snapshot [12];
  logic [31:0] no_baseline [12];

  initial begin
    for (int index = 0; index < 12; index++) begin
      no_baseline[index] = 32'd0;
      last_snapshot[index] = 32'd0;
    end
  end

  initial begin
    model = new();
    ring_registers = new();
    for (int port = 0; port < 2; port++) begin
      write_mode[port] = WRITE_IDLE;
      length_min[port] = 1;
      length_max[port] = 16;
      write_gap_percent[port] = 0;
      packet_queue[port] = 0;
      packet_length[port] = 0;
      packet_index[port] = 0;
      credits[port] = 0;
      credits_due_initial[port] = CREDITS;
      first_credit_cycle[port] = -1;
      strict_credit[port] = 1'b0;
      zero_credit_run[port] = 0;
      longest_stall[port] = 0;
      overflow_request[port] = 1'b0;
      cells_sent[port] = 0;
      read_mode[port] = READ_IDLE;
      focus_extra[port] = 0;
      focus_turn[port] = 0;
      last_request_queue[port] = -1;
      ready_mode[port] = READY_HIGH;
      ready_burst_left[port] = 0;
      last_ready_low[port] = -1000;
      previous_data[port] = '0;
      grants[port] = 0;
      refusals[port] = 0;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      last_queue_activity[queue] = -1000;
      nonempty_zero_run[queue] = 0;
    end
  end

  // Core reset pin
  task automatic drive_core_reset();
    if (core_reset_at == cycle) begin
      core_reset_at = -1;
      rst_n = 1'b0;
      core_phase = CORE_RESET;
      reset_start = cycle;
      reset_length = core_reset_request_length;
      phase_change_cycle = cycle;
      core_resets++;
      on_core_reset();
    end else if (core_phase == CORE_RESET && cycle == reset_start + reset_length) begin
      rst_n = 1'b1;
      reset_release = cycle;
      core_phase = CORE_INIT;
      phase_change_cycle = cycle;
    end
  endtask

  // Forget everything the core held
  function automatic void on_core_reset();
    model.core_reset();
    for (int port = 0; port < 2; port++) begin
      credits[port] = 0;
      credit_owed[port].delete();
      credits_due_initial[port] = CREDITS;
      first_credit_cycle[port] = -1;
      packet_length[port] = 0;
      packet_index[port] = 0;
      write_script[port].delete();
      requests[port].delete();
      granted_cells[port].delete();
      read_script[port].delete();
      sequence_packet[port].delete();
      zero_credit_run[port] = 0;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      last_queue_activity[queue] = -1000;
      nonempty_zero_run[queue] = 0;
    end
    refused_bad_expected = 0;
    overflow_expected = 0;
    overflow_exact = 1'b1;
    transferred_since_reset = 0;
    write_inject = INJECT_NONE;
    factor0_in_use = 32'd0;
    factor1_in_use = 32'd0;
    first_write_cycle = -1;
  endfunction

  // Credits
  task automatic check_credits(logic [1:0] credit_now, bit judged);
    int owed_cycle;
    for (int port = 0; port < 2; port++) begin
      if (!judged)
        continue;
      if ($isunknown(credit_now[port]))
        fail($sformatf("wr%0d_credit is unknown", port));
      if (credit_now[port]) begin
        if (core_phase == CORE_RESET)
          fail($sformatf("wr%0d_credit pulsed during core reset", port));
        if (credits_due_initial[port] > 0) begin
          if (credits_due_initial[port] == CREDITS) begin
            first_credit_cycle[port] = cycle;
            if (cycle < reset_release + INIT_CYCLES)
              fail($sformatf("wr%0d_credit pulsed %0d cycles after reset release, inside the %0d-cycle initialization",
                             port, cycle - reset_release, INIT_CYCLES));
            if (cycle > reset_release + INIT_CYCLES + 40)
              fail($sformatf("wr%0d_credit first pulsed %0d cycles after reset release", port, cycle - reset_release));
            if (core_phase == CORE_INIT) begin
              core_phase = CORE_READY;
              phase_change_cycle = cycle;
            end
          end
          credits_due_initial[port]--;
        end else if (credit_owed[port].size() == 0) begin
          fail($sformatf("wr%0d_credit pulsed with no credit owed (sender would hold more than %0d)", port, CREDITS));
        end else begin
          owed_cycle = credit_owed[port].pop_front();
          if (strict_credit[port] && owed_cycle != cycle - 1)
            fail($sformatf("wr%0d credit for the cell of cycle %0d came in cycle %0d", port, owed_cycle, cycle));
        end
      end else begin
        if (first_credit_cycle[port] >= 0 && credits_due_initial[port] > 0)
          fail($sformatf("wr%0d initial credits not on consecutive cycles (%0d still due)", port,
                         credits_due_initial[port]));
        if (strict_credit[port] && credits_due_initial[port] == 0 && credit_owed[port].size() > 0 &&
            credit_owed[port][0] <= cycle - 1)
          fail($sformatf("wr%0d credit for the cell of cycle %0d not returned in the next cycle", port,
                         credit_owed[port][0]));
      end
    end
  endtask

  task automatic take_credits(logic [1:0] credit_now, bit judged);
    for (int port = 0; port < 2; port++)
      if (judged && core_phase != CORE_RESET && credit_now[port])
        credits[port]++;
  endtask

  // Grants
  // A replay of either port may refuse a request, its own port's by its cells waiting and the other
  // port's by a replay read that claims the request's bank.
  function automatic bit replay_possible(int port);
    if (cycle - last_ready_low[port] <= 12)
      return 1'b1;
    foreach (granted_cells[port][index])
      if (granted_cells[port][index].request_cycle + CELL_LATENCY < cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_grants(logic [1:0] grant_now, bit judged);
    request_t request [2];
    bit has_request [2];
    bit conflict;
    bit would_grant;
    outcome_e outcome;
    outcome_e free_outcome;
    string reason;
    string free_reason;
    int queue;
    for (int port = 0; port < 2; port++) begin
      has_request[port] = 1'b0;
      request[port] = '0;
      if (requests[port].size() > 0 && requests[port][0].cycle < cycle - GRANT_LATENCY)
        fail($sformatf("bench lost track of the deq%0d request of cycle %0d", port, requests[port][0].cycle));
      if (requests[port].size() > 0 && requests[port][0].cycle == cycle - GRANT_LATENCY) begin
        has_request[port] = 1'b1;
        request[port] = requests[port].pop_front();
      end
      if (judged && $isunknown(grant_now[port]))
        fail($sformatf("deq%0d_grant is unknown", port));
    end

    for (int port = 0; port < 2; port++) begin
      if (!has_request[port]) begin
        if (judged && grant_now[port])
          fail($sformatf("deq%0d_grant high with no request three cycles before", port));
        continue;
      end
      queue = request[port].queue;
      if (!judged) begin
        model.request_resolved(queue, 1'b0);
        continue;
      end
      conflict = has_request[1-port] && grant_now[1-port] && (port == 1 || !PORT0_WINS);
      outcome = model.expected_outcome(port, queue, request[port].cycle,
                                       request[port].core_ready && core_phase == CORE_READY,
                                       strict_grants, conflict, replay_possible(port) || replay_possible(1 - port),
                                       SETTLE, reason);
      if (outcome == OUTCOME_GRANT && !grant_now[port])
        fail($sformatf("deq%0d request for queue %0d in cycle %0d refused: %s", port, queue,
                       request[port].cycle, reason));
      if (outcome == OUTCOME_REFUSE && grant_now[port])
        fail($sformatf("deq%0d request for queue %0d in cycle %0d granted although: %s", port, queue,
                       request[port].cycle, reason));

      // Count refusals that only a conflict explains
      if (!grant_now[port] && conflict) begin
        free_outcome = model.expected_outcome(port, queue, request[port].cycle, 1'b1, 1'b1, 1'b0,
                                              replay_possible(port), SETTLE, free_reason);
        would_grant = free_outcome == OUTCOME_GRANT;
        if (would_grant) begin
          conflict_losses++;
          if (requests[port].size() > 0 && requests[port][0].cycle == request[port].cycle + 1 &&
              requests[port][0].queue == queue) begin
            conflict_followups++;
            if (requests[port].size() > 1 && requests[port][1].cycle == request[port].cycle + 2 &&
                requests[port][1].queue == queue)
              conflict_triples++;
          end
        end
      end

      model.request_resolved(queue, grant_now[port]);
      if (grant_now[port]) begin
        granted_cells[port].push_back('{request_cycle: request[port].cycle, queue: queue, presented: 1'b0});
        grants[port]++;
        if (request[port].cycle >= window_start && request[port].cycle < window_end)
          window_grants++;
      end else begin
        refusals[port]++;
        if (verbose)
          note($sformatf("deq%0d request for queue %0d in cycle %0d refused", port, queue, request[port].cycle));
      end
    end
  endtask

  // Output ready
  task automatic drive_ready();
    for (int port = 0; port < 2; port++) begin
      case (ready_mode[port])
        READY_RANDOM: out_ready[port] = !chance(ready_low_percent);
        READY_BURSTS: begin
          if (ready_burst_left[port] > 0) begin
            ready_burst_left[port]--;
            out_ready[port] = 1'b0;
          end else if (chance(6)) begin
            ready_burst_left[port] = random_below(24);
            out_ready[port] = 1'b0;
          end else begin
            out_ready[port] = 1'b1;
          end
        end
        default: out_ready[port] = 1'b1;
      endcase
      if (ready_period[port] > 0)
        out_ready[port] = (cycle - ready_phase[port]) % ready_period[port] < ready_high[port];
    end
  endtask

  // Cells at the output registers
  task automatic check_cells(logic [1:0] valid_now, logic [DATA_W-1:0] data_now [2], logic [1:0] eop_now,
                             logic [1:0] error_now, bit judged);
    bit held;
    grant_t entry;
    string text;
    inject_e inject;
    int latency;
    for (int port = 0; port < 2; port++) begin
      held = previous_valid[port] && !previous_ready[port];
      if (!judged) begin
        previous_valid[port] = 1'b0;
        continue;
      end
      if ($isunknown(valid_now[port]))
        fail($sformatf("out%0d_valid is unknown", port));
      if (core_phase != CORE_READY) begin
        if (valid_now[port])
          fail($sformatf("out%0d_valid high during core reset or initialization", port));
        held = 1'b0;
      end
      if (held) begin
        if (!valid_now[port])
          fail($sformatf("out%0d_valid fell while out%0d_ready was low", port, port));
        if (data_now[port] !== previous_data[port] || eop_now[port] !== previous_eop[port] ||
            error_now[port] !== previous_error[port])
          fail($sformatf("out%0d cell changed while out%0d_ready was low", port, port));
      end
      if (valid_now[port]) begin
        if (granted_cells[port].size() == 0)
          fail($sformatf("out%0d_valid high with no granted request waiting for a cell", port));
        entry = granted_cells[port][0];
        if (cycle < entry.request_cycle + CELL_LATENCY)
          fail($sformatf("out%0d cell for the request of cycle %0d came after %0d cycles", port,
                         entry.request_cycle, cycle - entry.request_cycle));
        if (!held) begin
          text = model.present(entry.queue, data_now[port], eop_now[port], error_now[port], inject);
          if (text != "")
            fail($sformatf("out%0d cell for the request of cycle %0d: %s", port, entry.request_cycle, text));
          latency = cycle - entry.request_cycle;
          if (latency > CELL_LATENCY && last_ready_low[port] < entry.request_cycle)
            fail($sformatf("out%0d cell for the request of cycle %0d came after %0d cycles with out%0d_ready high",
                           port, entry.request_cycle, latency, port));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > CELL_LATENCY)
            late_cells++;
          granted_cells[port][0].presented = 1'b1;
        end
        if (out_ready[port]) begin
          void'(granted_cells[port].pop_front());
          cells_transferred++;
          transferred_since_reset++;
        end else begin
          held_cycles++;
        end
      end else if (granted_cells[port].size() > 0) begin
        entry = granted_cells[port][0];
        if (cycle >= entry.request_cycle + CELL_LATENCY && last_ready_low[port] < entry.request_cycle)
          fail($sformatf("out%0d: no cell %0d cycles after the granted request of cycle %0d for queue %0d",
                         port, cycle - entry.request_cycle, entry.request_cycle, entry.queue));
      end
      previous_valid[port] = valid_now[port];
      previous_ready[port] = out_ready[port];
      previous_data[port] = data_now[port];
      previous_eop[port] = eop_now[port];
      previous_error[port] = error_now[port];
      if (!out_ready[port])
        last_ready_low[port] = cycle;
    end
  endtask

  // Queue status
  task automatic check_nonempty(logic [NUM_QUEUES-1:0] nonempty_now, bit judged);
    int expected;
    nonempty_seen = nonempty_now;
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      nonempty_zero_run[queue] = (nonempty_now[queue] === 1'b0) ? nonempty_zero_run[queue] + 1 : 0;
    if (!judged)
      return;
    if ($isunknown(nonempty_now))
      fail("qstat_nonempty is unknown");
    if (core_phase != CORE_READY) begin
      if (nonempty_now != '0)
        fail($sformatf("qstat_nonempty %h during core reset or initialization", nonempty_now));
      return;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (cycle - last_queue_activity[queue] <= NONEMPTY_SETTLE || model.outstanding[queue] != 0)
        continue;
      expected = model.nonempty_expected(queue);
      if (expected >= 0 && nonempty_now[queue] != expected[0])
        fail($sformatf("qstat_nonempty[%0d] is %0b, expected %0d (%0d cells of complete packets left)", queue,
                       nonempty_now[queue], expected, model.remaining(queue)));
    end
  endtask

  // Write stimulus
  function automatic int cells_in_buffer();
    return model.cells_stored(transferred_since_reset);
  endfunction

  function automatic bit start_packet(int port);
    script_packet_t entry;
    if (packet_length[port] > 0)
      return 1'b1;
    case (write_mode[port])
      WRITE_RANDOM: begin
        if (store_limit_on && cells_in_buffer() > store_limit)
          return 1'b0;
        if (write_queues[port].size() == 0)
          return 1'b0;
        packet_queue[port] = write_queues[port][random_below(write_queues[port].size())];
        packet_length[port] = length_min[port] + random_below(length_max[port] - length_min[port] + 1);
        packet_index[port] = 0;
      end
      WRITE_SCRIPT: begin
        if (write_script[port].size() == 0)
          return 1'b0;
        entry = write_script[port].pop_front();
        packet_queue[port] = entry.queue;
        packet_length[port] = entry.length;
        packet_index[port] = 0;
      end
      WRITE_LOCKSTEP: begin
        // Both ports start a pair of equal length together
        if (port != 0 || packet_length[1] > 0 || write_mode[1] != WRITE_LOCKSTEP)
          return 1'b0;
        if (write_script[0].size() > 0 && write_script[1].size() > 0) begin
          entry = write_script[0].pop_front();
          packet_queue[0] = entry.queue;
          packet_length[0] = entry.length;
          entry = write_script[1].pop_front();
          packet_queue[1] = entry.queue;
          packet_length[1] = entry.length;
        end else if (write_queues[0].size() > 0 && write_queues[1].size() > 0) begin
          if (store_limit_on && cells_in_buffer() > store_limit)
            return 1'b0;
          packet_queue[0] = write_queues[0][random_below(write_queues[0].size())];
          packet_queue[1] = write_queues[1][random_below(write_queues[1].size())];
          packet_length[0] = length_min[0] + random_below(length_max[0] - length_min[0] + 1);
          packet_length[1] = packet_length[0];
        end else begin
          return 1'b0;
        end
        packet_index[0] = 0;
        packet_index[1] = 0;
      end
      default: return 1'b0;
    endcase
    return packet_length[port] > 0;
  endfunction

  task automatic send_cell(int port);
    int index = packet_index[port];
    bit first = index == 0;
    bit last = index == packet_length[port] - 1;
    int queue = packet_queue[port];
    logic [DATA_W-1:0] data = random_data();
    bit sop = first;
    int code = queue;
    inject_e inject = (port == 0) ? write_inject : INJECT_NONE;
    bit refused = 1'b0;
    int factor;
    data[31:0] = serial;
    serial++;
    if (sop_noise)
      sop = first ? chance(70) : chance(15);
    if (queue_noise && !first)
      code = random_below(QUEUE_CODES);
    if (first && admission_decision[port] >= 0) begin
      refused = admission_decision[port] == 0;
      admission_decision[port] = -1;
    end else if (first && predict_admission && queue < NUM_QUEUES) begin
      factor = factor_of_class(factor0_in_use, factor1_in_use, class_of_queue(queue));
      refused = !admission_keeps(model.remaining(queue), CELLS_TOTAL - cells_in_buffer(), factor);
    end
    model.write_cell(port, last, queue, data, cycle, inject, refused);
    wr_valid[port] = 1'b1;
    wr_sop[port] = sop;
    wr_eop[port] = last;
    wr_queue[port] = code[QUEUE_W-1:0];
    wr_data[port] = data;
    credits[port]--;
    credit_owed[port].push_back(cycle);
    cells_sent[port]++;
    if (cycle >= window_start && cycle < window_end)
      window_writes++;
    if (record_sequence)
      sequence_packet[port].push_back(model.last_packet[port]);
    if (last && queue < NUM_QUEUES)
      last_queue_activity[queue] = cycle;
    packet_index[port]++;
    if (last) begin
      packet_length[port] = 0;
      packet_index[port] = 0;
    end
  endtask

  // Send a cell without a credit, which the block discards while an open packet stays open
  task automatic send_uncredited_cell(int port);
    logic [DATA_W-1:0] data = random_data();
    data[31:0] = 32'hDEAD_0000 | serial;
    serial++;
    wr_valid[port] = 1'b1;
    wr_sop[port] = random32() % 2;
    wr_eop[port] = 1'b1;
    wr_queue[port] = QUEUE_W'(random_port_queue(random_below(2)));
    wr_data[port] = data;
  endtask

  task automatic drive_writes(logic [1:0] credit_now);
    bit want [2];
    bit send [2];
    for (int port = 0; port < 2; port++) begin
      wr_valid[port] = 1'b0;
      wr_sop[port] = random32() % 2;
      wr_eop[port] = random32() % 2;
      wr_queue[port] = QUEUE_W'(random32());
      wr_data[port] = random_data();
      want[port] = 1'b0;
      send[port] = 1'b0;
    end

    // Cells during reset and initialization carry no credit
    if (core_phase != CORE_READY) begin
      if (init_cells_request && core_phase == CORE_INIT && cycle == reset_release + 20) begin
        for (int port = 0; port < 2; port++)
          send_uncredited_cell(port);
        init_cells_sent += 2;
        overflow_exact = 1'b0;
      end
      if (init_cells_request && core_phase == CORE_RESET && cycle == reset_start + 6) begin
        send_uncredited_cell(1);
        init_cells_sent++;
      end
      return;
    end

    // First write on the first credit held after a reset
    if (first_write_pending && credits[0] > 0 && packet_index[0] == 0) begin
      first_write_pending = 1'b0;
      first_write_cycle = cycle;
      packet_queue[0] = first_write_queue;
      packet_length[0] = 1;
      packet_index[0] = 0;
      send_cell(0);
      return;
    end

    for (int port = 0; port < 2; port++)
      want[port] = start_packet(port) && !(write_gap_percent[port] > 0 && chance(write_gap_percent[port]));
    if (write_mode[0] == WRITE_LOCKSTEP && write_mode[1] == WRITE_LOCKSTEP && packet_length[0] > 0 &&
        packet_length[1] > 0) begin
      send[0] = want[0] && want[1] && credits[0] > 0 && credits[1] > 0;
      send[1] = send[0];
    end else begin
      for (int port = 0; port < 2; port++)
        send[port] = want[port] && credits[port] > 0;
    end

    for (int port = 0; port < 2; port++) begin
      if (want[port] && credits[port] == 0) begin
        zero_credit_run[port]++;
        if (zero_credit_run[port] == STALL_EPISODE)
          stall_episodes++;
        if (zero_credit_run[port] > longest_stall[port])
          longest_stall[port] = zero_credit_run[port];
      end else if (credits[port] > 0) begin
        zero_credit_run[port] = 0;
      end
      if (send[port]) begin
        send_cell(port);
      end else if (overflow_request[port] && credits[port] == 0 && !credit_now[port]) begin
        overflow_request[port] = 1'b0;
        overflow_expected++;
        send_uncredited_cell(port);
      end
    end
  endtask

  // Request stimulus
  function automatic bit settled_packet(mmu_packet packet);
    return packet != null && packet.complete && packet.eop_cycle <= cycle - SETTLE;
  endfunction

  function automatic int choose_request(int port);
    int candidates [$];
    int queue;
    int count;
    case (read_mode[port])
      READ_ANY: begin
        if (core_phase == CORE_READY)
          return random_below(QUEUE_CODES);
        return random_port_queue(port);
      end
      READ_SCRIPT: begin
        if (read_script[port].size() == 0)
          return -1;
        return read_script[port].pop_front();
      end
      READ_RANDOM: begin
        foreach (read_queues[port][index])
          if (model.available(read_queues[port][index], cycle, SETTLE) > 0)
            candidates.push_back(read_queues[port][index]);
        if (candidates.size() == 0)
          return -1;
        foreach (candidates[index])
          if (candidates[index] == last_request_queue[port] && chance(repeat_percent))
            return candidates[index];
        return candidates[random_below(candidates.size())];
      end
      READ_SEQUENCE: begin
        if (port == 0) begin
          sequence_go = sequence_packet[0].size() > 0 && sequence_packet[1].size() > 0 &&
                        settled_packet(sequence_packet[0][0]) && settled_packet(sequence_packet[1][0]);
          if (sequence_go)
            return sequence_packet[0].pop_front().queue;
        end else if (sequence_go) begin
          return sequence_packet[1].pop_front().queue;
        end
        return -1;
      end
      READ_FOCUS: begin
        count = focus_queues[port].size();
        for (int step = 0; step < count; step++) begin
          queue = focus_queues[port][(focus_turn[port] + step) % count];
          if (model.remaining(queue) - model.outstanding[queue] > 0) begin
            focus_turn[port] = (focus_turn[port] + step + 1) % count;
            return queue;
          end
        end
        if (focus_extra[port] > 0 && count > 0) begin
          focus_extra[port]--;
          return focus_queues[port][0];
        end
        return -1;
      end
      READ_LARGEST: begin
        queue = -1;
        for (int offset = 0; offset < PORT_QUEUES; offset++) begin
          count = port * PORT_QUEUES + offset;
          if (model.available(count, cycle, SETTLE) > 0 &&
              (queue < 0 || model.remaining(count) > model.remaining(queue)))
            queue = count;
        end
        return queue;
      end
      READ_DEPTH: begin
        if (port_of_queue(depth_queue) == port &&
            model.remaining(depth_queue) - model.outstanding[depth_queue] > depth_target)
          return depth_queue;
        return -1;
      end
      READ_DRAIN: begin
        for (int offset = 0; offset < PORT_QUEUES; offset++) begin
          queue = port * PORT_QUEUES + offset;
          if (model.remaining(queue) - model.outstanding[queue] <= 0)
            continue;
          if (model.head_started(queue))
            return queue;
          if (!model.drops_allowed || nonempty_seen[queue])
            candidates.push_back(queue);
        end
        if (candidates.size() == 0)
          return -1;
        return candidates[random_below(candidates.size())];
      end
      default: return -1;
    endcase
  endfunction

  task automatic issue_request(int port, int queue);
    deq_valid[port] = 1'b1;
    deq_queue[port] = queue[QUEUE_W-1:0];
    requests[port].push_back('{cycle: cycle, queue: queue, core_ready: core_phase == CORE_READY});
    model.request_made(queue);
    if (queue < NUM_QUEUES)
      last_queue_activity[queue] = cycle;
    last_request_queue[port] = queue;
    if (!queue_serves(port, queue) && core_phase == CORE_READY)
      refused_bad_expected++;
  endtask

  task automatic drive_requests();
    int queue;
    for (int port = 0; port < 2; port++) begin
      deq_valid[port] = 1'b0;
      deq_queue[port] = QUEUE_W'(random32());
    end
    if (core_phase == CORE_RESET && cycle < reset_start + 5)
      return;
    for (int port = 0; port < 2; port++) begin
      queue = choose_request(port);
      if (queue >= 0)
        issue_request(port, queue);
    end
  endtask

  // One core cycle, at the falling edge
  task automatic core_step();
    logic [1:0] credit_now;
    logic [1:0] grant_now;
    logic [1:0] valid_now;
    logic [DATA_W-1:0] data_now [2];
    logic [1:0] eop_now;
    logic [1:0] error_now;
    logic [NUM_QUEUES-1:0] nonempty_now;
    bit judged;
    if (finished)
      return;
    cycle++;
    credit_now = wr_credit;
    grant_now = deq_grant;
    valid_now = out_valid;
    data_now[0] = out_data[0];
    data_now[1] = out_data[1];
    eop_now = out_eop;
    error_now = out_error;
    nonempty_now = qstat_nonempty;

    drive_core_reset();
    judged = cycle >= reset_start + CORE_RESET_CYCLES;
    check_credits(credit_now, judged);
    check_grants(grant_now, judged);
    drive_ready();
    check_cells(valid_now, data_now, eop_now, error_now, judged);
    check_nonempty(nonempty_now, judged);
    drive_writes(credit_now);
    drive_requests();
    take_credits(credit_now, judged);
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, watchdog_cycles));
    -> core_step_done;
  endtask

  always @(negedge clk)
    core_step();

  // Ring reset pin
  function automatic void on_ring_reset();
    ring_registers.reset();
    foreach (ring_pending[index]) begin
      ring_dropped[ring_pending[index].tag] = 1'b1;
      ring_complete[ring_pending[index].tag] = 1'b1;
    end
    ring_pending.delete();
    foreach (ring_queue[index]) begin
      ring_dropped[ring_queue[index].tag] = 1'b1;
      ring_complete[ring_queue[index].tag] = 1'b1;
    end
    ring_queue.delete();
  endfunction

  // One ring cycle, at the falling edge
  task automatic ring_step();
    logic out_valid_now;
    logic [RING_W-1:0] out_data_now;
    ring_frame_t next;
    ring_expect_t entry;
    logic [6:0] address;
    if (finished)
      return;
    ring_cycle++;
    out_valid_now = ring_out_valid;
    out_data_now = ring_out_data;

    if (ring_reset_at == ring_cycle) begin
      ring_reset_at = -1;
      ring_rst_n = 1'b0;
      ring_phase = RING_RESET;
      ring_reset_start = ring_cycle;
      ring_reset_length = ring_reset_request_length;
      ring_resets++;
      on_ring_reset();
    end else if (ring_phase == RING_RESET && ring_cycle == ring_reset_start + ring_reset_length) begin
      ring_rst_n = 1'b1;
      ring_release = ring_cycle;
      ring_phase = RING_READY;
      ring_accept_from = ring_cycle + RING_RELEASE_EDGES;
    end

    // Transfers leaving the ring
    if (ring_cycle >= ring_reset_start + RING_LATENCY) begin
      if ($isunknown(out_valid_now))
        fail("ring_out_valid is unknown");
      if (out_valid_now) begin
        if (ring_pending.size() == 0 || ring_pending[0].due != ring_cycle)
          fail($sformatf("ring_out_valid high with no transfer due (frame %h)", out_data_now));
        entry = ring_pending.pop_front();
        if (out_data_now[RING_W-1:32] !== entry.frame[RING_W-1:32])
          fail($sformatf("ring frame %h came out as %h", entry.frame, out_data_now));
        if (entry.frame[RING_W-1] && out_data_now[31:0] !== entry.frame[31:0])
          fail($sformatf("ring write frame %h came out changed as %h", entry.frame, out_data_now));
        if (!entry.frame[RING_W-1] && entry.known && out_data_now[31:0] !== entry.expected)
          fail($sformatf("ring read of address %h returned %h, expected %h", entry.frame[38:32],
                         out_data_now[31:0], entry.expected));
        ring_result[entry.tag] = out_data_now[31:0];
        ring_complete[entry.tag] = 1'b1;
      end else if (ring_pending.size() > 0 && ring_pending[0].due == ring_cycle) begin
        fail($sformatf("ring frame %h presented in ring cycle %0d did not come out %0d cycles later",
                       ring_pending[0].frame, ring_pending[0].due - RING_LATENCY, RING_LATENCY));
      end
    end

    // Transfers entering the ring
    ring_in_valid = 1'b0;
    ring_in_data = {random32(), random32()};
    if (ring_frame_in_reset && ring_phase == RING_RESET && ring_cycle == ring_reset_start + 3) begin
      ring_frame_in_reset = 1'b0;
      ring_frames_in_reset++;
      ring_in_valid = 1'b1;
      ring_in_data = {1'b0, ADDR_ID, random32()};
    end else if (ring_phase == RING_READY && ring_cycle >= ring_accept_from && ring_queue.size() > 0) begin
      next = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = next.frame;
      address = next.frame[38:32];
      entry = '0;
      entry.due = ring_cycle + RING_LATENCY;
      entry.frame = next.frame;
      entry.tag = next.tag;
      if (next.frame[RING_W-1]) begin
        ring_registers.write(address, next.frame[31:0]);
        entry.known = 1'b1;
        entry.expected = next.frame[31:0];
      end else begin
        entry.known = ring_registers.read(address, entry.expected);
      end
      ring_pending.push_back(entry);
      ring_present_core[next.tag] = cycle;
      ring_present_ring[next.tag] = ring_cycle;
    end
    -> ring_step_done;
  endtask

  always @(negedge ring_clk)
    ring_step();

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(core_step_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_step_done);
  endtask

  task automatic wait_core_ready();
    int deadline = cycle + 600;
    while (!(core_phase == CORE_READY && credits_due_initial[0] == 0 && credits_due_initial[1] == 0)) begin
      wait_cycles(1);
      if (cycle > deadline)
        fail("core never became ready: no initial credits after the reset");
    end
  endtask

  task automatic wait_ring_ready();
    int deadline = ring_cycle + 40;
    while (!(ring_phase == RING_READY && ring_cycle >= ring_accept_from)) begin
      wait_ring_cycles(1);
      if (ring_cycle > deadline)
        fail("ring reset never ended");
    end
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_request_length = length;
    core_reset_at = cycle + 1;
    wait_cycles(1);
  endtask

  task automatic ring_reset_pulse(int length);
    ring_reset_request_length = length;
    ring_reset_at = ring_cycle + 1;
    wait_ring_cycles(1);
  endtask

  task automatic wait_writes_done(int timeout);
    int deadline = cycle + timeout;
    while (packet_length[0] > 0 || packet_length[1] > 0 || write_script[0].size() > 0 ||
           write_script[1].size() > 0 || first_write_pending) begin
      wait_cycles(1);
      if (cycle > deadline)
        fail($sformatf("writes did not finish (ports hold %0d and %0d credits)", credits[0], credits[1]));
    end
  endtask

  task automatic stop_writes(int timeout);
    for (int port = 0; port < 2; port++) begin
      if (write_mode[port] == WRITE_RANDOM || write_mode[port] == WRITE_LOCKSTEP)
        write_mode[port] = WRITE_IDLE;
    end
    wait_writes_done(timeout);
    for (int port = 0; port < 2; port++)
      write_mode[port] = WRITE_IDLE;
  endtask

  task automatic wait_reads_done(int timeout);
    int deadline = cycle + timeout;
    while (requests[0].size() > 0 || requests[1].size() > 0 || granted_cells[0].size() > 0 ||
           granted_cells[1].size() > 0 || read_script[0].size() > 0 || read_script[1].size() > 0) begin
      wait_cycles(1);
      if (cycle > deadline)
        fail($sformatf("granted cells never arrived (%0d and %0d waiting)", granted_cells[0].size(),
                       granted_cells[1].size()));
    end
  endtask

  task automatic wait_credits_home(int timeout);
    int deadline = cycle + timeout;
    while (credits[0] != CREDITS || credits[1] != CREDITS) begin
      wait_cycles(1);
      if (cycle > deadline)
        fail($sformatf("credits never came home: ports hold %0d and %0d of %0d", credits[0], credits[1], CREDITS));
    end
  endtask

  task automatic wait_quiet(int timeout);
    stop_writes(timeout);
    for (int port = 0; port < 2; port++)
      read_mode[port] = READ_IDLE;
    wait_reads_done(timeout);
    wait_credits_home(timeout);
  endtask

  // Read every queue until nothing is left
  task automatic drain(int timeout);
    int deadline = cycle + timeout;
    bit done;
    string text;
    stop_writes(timeout);
    for (int port = 0; port < 2; port++) begin
      read_mode[port] = READ_DRAIN;
      ready_mode[port] = READY_HIGH;
    end
    forever begin
      done = granted_cells[0].size() == 0 && granted_cells[1].size() == 0 && requests[0].size() == 0 &&
             requests[1].size() == 0;
      for (int queue = 0; queue < NUM_QUEUES && done; queue++) begin
        if (model.remaining(queue) <= 0)
          continue;
        if (model.drops_allowed && !model.head_started(queue) && nonempty_zero_run[queue] >= 64)
          continue;
        done = 1'b0;
      end
      if (done)
        break;
      wait_cycles(1);
      if (cycle > deadline) begin
        for (int queue = 0; queue < NUM_QUEUES; queue++)
          if (model.remaining(queue) > 0)
            fail($sformatf("drain stuck: queue %0d still expects %0d cells (qstat_nonempty %0b)", queue,
                           model.remaining(queue), nonempty_seen[queue]));
        fail("drain stuck with granted cells outstanding");
      end
    end
    for (int port = 0; port < 2; port++)
      read_mode[port] = READ_IDLE;
    text = model.close_queues();
    if (text != "")
      fail(text);
    wait_credits_home(timeout);
  endtask

  // Ring transfers
  task automatic ring_submit(bit write, logic [6:0] address, logic [31:0] data, output int tag);
    ring_frame_t frame;
    tag = next_tag;
    next_tag++;
    frame.frame = {write, address, data};
    frame.tag = tag;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(int tag, output logic [31:0] data, output bit dropped);
    int deadline = ring_cycle + 200;
    while (!ring_complete.exists(tag)) begin
      wait_ring_cycles(1);
      if (ring_cycle > deadline)
        fail($sformatf("ring transfer %0d never completed", tag));
    end
    data = ring_result.exists(tag) ? ring_result[tag] : 32'd0;
    dropped = ring_dropped.exists(tag);
    ring_complete.delete(tag);
    ring_result.delete(tag);
    ring_dropped.delete(tag);
  endtask

  task automatic ring_write(logic [6:0] address, logic [31:0] data);
    int tag;
    logic [31:0] result;
    bit dropped;
    ring_submit(1'b1, address, data, tag);
    ring_wait(tag, result, dropped);
    if (dropped)
      fail($sformatf("ring write of %h to %h dropped with no ring reset", data, address));
    ring_present_core.delete(tag);
    ring_present_ring.delete(tag);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [31:0] data);
    int tag;
    bit dropped;
    ring_submit(1'b0, address, random32(), tag);
    ring_wait(tag, data, dropped);
    if (dropped)
      fail($sformatf("ring read of %h dropped with no ring reset", address));
    ring_present_core.delete(tag);
    ring_present_ring.delete(tag);
  endtask

  // Read a register in the first ring cycle that carries a transfer after a ring reset
  task automatic ring_read_after_reset(logic [6:0] address, output logic [31:0] data);
    int tag;
    bit dropped;
    if (ring_phase != RING_RESET)
      fail("bench meant to read during a ring reset");
    ring_submit(1'b0, address, random32(), tag);
    ring_wait(tag, data, dropped);
    if (dropped)
      fail($sformatf("ring read of %h right after a ring reset dropped", address));
    if (ring_present_ring[tag] != ring_release + RING_RELEASE_EDGES)
      fail("bench presented the read after the ring reset late");
    ring_present_core.delete(tag);
    ring_present_ring.delete(tag);
  endtask

  // Read STATUS and judge core_ready where the core phase held still around the read
  task automatic read_status(output logic [31:0] status);
    int tag;
    bit dropped;
    int presented;
    ring_submit(1'b0, ADDR_STATUS, random32(), tag);
    ring_wait(tag, status, dropped);
    if (dropped)
      fail("STATUS read dropped with no ring reset");
    presented = ring_present_core[tag];
    ring_present_core.delete(tag);
    ring_present_ring.delete(tag);
    if (status[31:2] != '0)
      fail($sformatf("STATUS reads %h, unused bits set", status));
    if (phase_change_cycle <= presented - 40) begin
      if (core_phase == CORE_READY && !status[0])
        fail("STATUS.core_ready is 0 with the core ready");
      if (core_phase != CORE_READY && reset_start <= presented - 40 && status[0])
        fail("STATUS.core_ready is 1 during core reset or initialization");
    end
  endtask

  // Take a counter snapshot, indexed from DROPPED_ADMISSION
  task automatic take_snapshot(output logic [31:0] values [12]);
    logic [31:0] status;
    int tags [12];
    bit dropped;
    int polls = 0;
    ring_write(ADDR_SNAPSHOT, random32());
    do begin
      read_status(status);
      polls++;
      if (polls > 12)
        fail("STATUS.snapshot_busy never cleared after a SNAPSHOT write");
    end while (status[1]);
    for (int index = 0; index < 12; index++)
      ring_submit(1'b0, ADDR_DROPPED_ADMISSION + 7'(index), random32(), tags[index]);
    for (int index = 0; index < 12; index++) begin
      ring_wait(tags[index], values[index], dropped);
      if (dropped)
        fail("snapshot read dropped with no ring reset");
      ring_present_core.delete(tags[index]);
      ring_present_ring.delete(tags[index]);
    end
  endtask

  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, value, value, expected, expected));
  endfunction

  function automatic logic [31:0] snapshot_value(logic [31:0] values [12], logic [6:0] address);
    return values[int'(address) - int'(ADDR_DROPPED_ADMISSION)];
  endfunction

  // Compare the configuration in use with the ring-side registers
  function automatic void expect_active(logic [31:0] values [12]);
    expect_value("ACTIVE_PUSHOUT_THRESHOLD", snapshot_value(values, ADDR_ACTIVE_PUSHOUT_THRESHOLD),
                 ring_registers.pushout_threshold);
    expect_value("ACTIVE_CLASS_FACTOR0", snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR0),
                 ring_registers.class_factor0);
    expect_value("ACTIVE_CLASS_FACTOR1", snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR1),
                 ring_registers.class_factor1);
  endfunction

  task automatic configure(logic [6:0] address, logic [31:0] data);
    ring_write(address, data);
    wait_cycles(20);
    factor0_in_use = ring_registers.class_factor0;
    factor1_in_use = ring_registers.class_factor1;
    write_inject = inject_of(ring_registers.error_inject[1:0]);
  endtask

  // Check the counters after a quiet spell, drops counted from a baseline
  task automatic check_counters_quiet(logic [31:0] baseline [12], int baseline_model_drops);
    logic [31:0] values [12];
    wait_cycles(40);
    take_snapshot(values);
    check_counters(values, baseline, baseline_model_drops);
  endtask

  function automatic void check_counters(logic [31:0] values [12], logic [31:0] baseline [12],
                                         int baseline_model_drops);
    int counted;
    int lost;
    counted = (snapshot_value(values, ADDR_DROPPED_ADMISSION) - snapshot_value(baseline, ADDR_DROPPED_ADMISSION)) +
              (snapshot_value(values, ADDR_DROPPED_PUSHOUT) - snapshot_value(baseline, ADDR_DROPPED_PUSHOUT));
    lost = model.packets_dropped + model.packets_admission_predicted - baseline_model_drops;
    if (counted != lost)
      fail($sformatf("DROPPED_ADMISSION and DROPPED_PUSHOUT rose by %0d, but %0d packets were not delivered",
                     counted, lost));
    expect_value("DROPPED_BAD_QUEUE", snapshot_value(values, ADDR_DROPPED_BAD_QUEUE), model.packets_bad_queue);
    expect_value("REFUSED_BAD_QUEUE", snapshot_value(values, ADDR_REFUSED_BAD_QUEUE), refused_bad_expected);
    expect_value("ECC_CORRECTED", snapshot_value(values, ADDR_ECC_CORRECTED), model.cells_corrected);
    expect_value("ECC_UNCORRECTABLE", snapshot_value(values, ADDR_ECC_UNCORRECTABLE), model.cells_uncorrectable);
    if (overflow_exact)
      expect_value("OVERFLOW", snapshot_value(values, ADDR_OVERFLOW), overflow_expected);
    else if (snapshot_value(values, ADDR_OVERFLOW) > overflow_expected + init_cells_sent)
      fail($sformatf("OVERFLOW reads %0d, more than the %0d cells sent without credit",
                     snapshot_value(values, ADDR_OVERFLOW), overflow_expected + init_cells_sent));
    expect_value("FREE_CELLS", snapshot_value(values, ADDR_FREE_CELLS), CELLS_TOTAL - cells_in_buffer());
    expect_value("RESERVED_CELLS", snapshot_value(values, ADDR_RESERVED_CELLS), 32'd0);
    expect_active(values);
    last_snapshot = values;
  endfunction

  // Traffic set-ups
  task automatic set_random_writes(int port, int first_queue, int last_queue, int shortest, int longest, int gap);
    write_queues[port].delete();
    for (int queue = first_queue; queue <= last_queue; queue++)
      write_queues[port].push_back(queue);
    length_min[port] = shortest;
    length_max[port] = longest;
    write_gap_percent[port] = gap;
    write_mode[port] = WRITE_RANDOM;
  endtask

  task automatic set_random_reads(int port);
    read_queues[port].delete();
    for (int offset = 0; offset < PORT_QUEUES; offset++)
      read_queues[port].push_back(port * PORT_QUEUES + offset);
    read_mode[port] = READ_RANDOM;
  endtask

  task automatic start_workload(int gap);
    for (int port = 0; port < 2; port++) begin
      set_random_writes(port, 0, NUM_QUEUES - 1, 1, 16, gap);
      set_random_reads(port);
    end
  endtask

  task automatic write_packet(int port, int queue, int length);
    write_script[port].push_back('{queue: queue, length: length});
    if (write_mode[port] != WRITE_LOCKSTEP)
      write_mode[port] = WRITE_SCRIPT;
  endtask

  task automatic wait_settled(int timeout);
    wait_writes_done(timeout);
    wait_cycles(SETTLE + 4);
  endtask

  task automatic focus(int port, int queue, int extra);
    focus_queues[port].delete();
    focus_queues[port].push_back(queue);
    focus_extra[port] = extra;
    focus_turn[port] = 0;
    read_mode[port] = READ_FOCUS;
  endtask

  task automatic wait_focus_done(int timeout);
    int deadline = cycle + timeout;
    bit busy;
    do begin
      busy = 1'b0;
      for (int port = 0; port < 2; port++) begin
        if (read_mode[port] != READ_FOCUS)
          continue;
        if (focus_extra[port] > 0)
          busy = 1'b1;
        foreach (focus_queues[port][index])
          if (model.remaining(focus_queues[port][index]) > 0)
            busy = 1'b1;
      end
      if (busy)
        wait_cycles(1);
      if (cycle > deadline)
        for (int port = 0; port < 2; port++)
          foreach (focus_queues[port][index])
            if (model.remaining(focus_queues[port][index]) > 0)
              fail($sformatf("queue %0d requested on port %0d never emptied (%0d cells left)",
                             focus_queues[port][index], port, model.remaining(focus_queues[port][index])));
    end while (busy);
    wait_reads_done(timeout);
    for (int port = 0; port < 2; port++)
      if (read_mode[port] == READ_FOCUS)
        read_mode[port] = READ_IDLE;
  endtask

  // Power-up: both resets together at their minimum length
  task automatic power_up();
    note($sformatf("power-up: rst_n %0d clk cycles and ring_rst_n %0d ring_clk cycles from time 0",
                   CORE_RESET_CYCLES, RING_RESET_CYCLES));
    wait_core_ready();
    wait_ring_ready();
    wait_cycles(CONFIG_SETTLE);
    check_id();
  endtask

  task automatic check_id();
    logic [31:0] value;
    ring_read(ADDR_ID, value);
    expect_value("ID", value, ID_VALUE);
  endtask

  task automatic finish_pass();
    if (finished)
      return;
    note($sformatf("%0d cells transferred, %0d and %0d grants, %0d and %0d refusals, %0d core and %0d ring resets",
                   cells_transferred, grants[0], grants[1], refusals[0], refusals[1], core_resets, ring_resets));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Uniform random workload
  task automatic run_workload();
    real reads_per_cycle;
    note("workload: two writes per cycle to random queues, reads held back until 600 cells are stored");
    start_workload(0);
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    store_limit = 1200;
    begin
      int deadline = cycle + 1000;
      while (cells_in_buffer() < 600) begin
        wait_cycles(1);
        if (cycle > deadline)
          fail("workload could not store 600 cells");
      end
    end
    note("workload: a request on each read port in every cycle");
    set_random_reads(0);
    set_random_reads(1);
    repeat_percent = 50;
    window_start = cycle + 200;
    window_end = window_start + 1600;
    window_grants = 0;
    window_writes = 0;
    wait_cycles(window_end - cycle + 1);
    note("workload: draining");
    drain(8000);
    reads_per_cycle = real'(window_grants) / real'(window_end - window_start);
    note($sformatf("workload: %0d grants and %0d cells written in %0d cycles, %0d conflict losses", window_grants,
                   window_writes, window_end - window_start, conflict_losses));
    if (latency_max < 0)
      fail("workload granted no request");
    $display("FIGURE uniform_reads_per_cycle %0.3f", reads_per_cycle);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (latency_min != CELL_LATENCY || latency_max != CELL_LATENCY)
      fail($sformatf("request-to-cell latency ranged from %0d to %0d cycles", latency_min, latency_max));
    check_counters_quiet(no_baseline, 0);
  endtask

  // Two writes and two reads per cycle on different banks
  task automatic directed_pair(int length_a, int count_a, bit port0_alone, bit port1_alone);
    int queue_a = random_port_queue(0);
    int queue_b = random_port_queue(1);
    int grants_before [2];
    int refusals_before [2];
    int requested [2];
    for (int index = 0; index < count_a; index++) begin
      write_script[0].push_back('{queue: queue_a, length: length_a});
      write_script[1].push_back('{queue: queue_b, length: length_a});
    end
    write_mode[0] = WRITE_LOCKSTEP;
    write_mode[1] = WRITE_LOCKSTEP;
    wait_settled(2000);
    write_mode[0] = WRITE_IDLE;
    write_mode[1] = WRITE_IDLE;
    for (int port = 0; port < 2; port++) begin
      grants_before[port] = grants[port];
      refusals_before[port] = refusals[port];
      requested[port] = 0;
    end
    for (int index = 0; index < length_a * count_a; index++) begin
      if (!port1_alone) begin
        read_script[0].push_back(queue_a);
        requested[0]++;
      end
      if (!port0_alone) begin
        read_script[1].push_back(queue_b);
        requested[1]++;
      end
    end
    read_mode[0] = READ_SCRIPT;
    read_mode[1] = READ_SCRIPT;
    wait_reads_done(2000);
    for (int port = 0; port < 2; port++)
      if (grants[port] - grants_before[port] != requested[port] || refusals[port] != refusals_before[port])
        fail($sformatf("deq%0d: %0d of %0d back-to-back requests granted", port, grants[port] - grants_before[port],
                       requested[port]));
    focus(0, queue_a, 0);
    focus(1, queue_b, 0);
    wait_focus_done(2000);
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
  endtask

  task automatic run_directed();
    int refusals_before;
    real reads_per_cycle;
    real writes_per_cycle;
    note("directed: one 64-cell packet per port, 64 back-to-back requests on each port");
    directed_pair(64, 1, 1'b0, 1'b0);
    note("directed: eight 8-cell packets per port, 64 back-to-back requests on each port");
    directed_pair(8, 8, 1'b0, 1'b0);
    note("directed: a 64-cell queue on port 0 alone, then on port 1 alone");
    directed_pair(64, 1, 1'b1, 1'b0);
    directed_pair(64, 1, 1'b0, 1'b1);
    wait_quiet(2000);

    note("directed: both 64-cell queues written from port 0, so that their cells can share banks");
    begin
      int queue_a = random_port_queue(0);
      int queue_b = random_port_queue(1);
      int grants_before = grants[0];
      int refusals_before = refusals[0];
      int losses_before = conflict_losses;
      write_packet(0, queue_a, 64);
      write_packet(0, queue_b, 64);
      wait_settled(2000);
      for (int index = 0; index < 64; index++)
        read_script[0].push_back(queue_a);
      read_mode[0] = READ_SCRIPT;
      focus(1, queue_b, 2);
      wait_reads_done(2000);
      wait_focus_done(2000);
      if (grants[0] - grants_before != 64 || refusals[0] != refusals_before)
        fail($sformatf("deq0: %0d of 64 back-to-back requests granted", grants[0] - grants_before));
      note($sformatf("directed: port 1 lost %0d conflicts", conflict_losses - losses_before));
    end
    wait_quiet(2000);

    note("directed: writes in lockstep, each read port following its own write port");
    for (int port = 0; port < 2; port++) begin
      write_queues[port].delete();
      for (int offset = 0; offset < PORT_QUEUES; offset++)
        write_queues[port].push_back(port * PORT_QUEUES + offset);
    end
    length_min[0] = 1;
    length_max[0] = 16;
    record_sequence = 1'b1;
    write_mode[0] = WRITE_LOCKSTEP;
    write_mode[1] = WRITE_LOCKSTEP;
    wait_cycles(150);
    refusals_before = refusals[0] + refusals[1];
    read_mode[0] = READ_SEQUENCE;
    read_mode[1] = READ_SEQUENCE;
    window_start = cycle + 100;
    window_end = window_start + 1000;
    window_grants = 0;
    window_writes = 0;
    wait_cycles(window_end - cycle + 1);
    stop_writes(2000);
    record_sequence = 1'b0;
    begin
      int deadline = cycle + 2000;
      while (sequence_packet[0].size() > 0 || sequence_packet[1].size() > 0) begin
        wait_cycles(1);
        if (cycle > deadline)
          fail("directed reads did not catch up with the writes");
      end
    end
    wait_reads_done(2000);
    if (refusals[0] + refusals[1] != refusals_before)
      fail($sformatf("%0d requests refused in the directed run, where every read pairs two banks",
                     refusals[0] + refusals[1] - refusals_before));
    reads_per_cycle = real'(window_grants) / real'(window_end - window_start);
    writes_per_cycle = real'(window_writes) / real'(window_end - window_start);
    $display("FIGURE directed_reads_per_cycle %0.3f", reads_per_cycle);
    $display("FIGURE directed_writes_per_cycle %0.3f", writes_per_cycle);
    drain(4000);
    directed_link_bursts();
    check_counters_quiet(no_baseline, 0);
  endtask

  // Junction writes from both write ports into one bank, read back long after the link-write buffer let them go
  task automatic directed_link_bursts();
    int queue_a = random_port_queue(0);
    int queue_b = random_port_queue(1);
    int queue_c = port_partner(queue_a);
    int queue_d = port_partner(queue_b);
    note($sformatf("directed: link-write bursts into one bank on queues %0d and %0d, read after a pause", queue_a,
                   queue_b));
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    for (int round = 0; round < 4; round++) begin
      // Build both tails from write port 0 in lockstep, on the cells that the steering sends to one bank
      for (int step = 0; step < 4 * LISTS; step++) begin
        write_script[0].push_back('{queue: (step % 4 == 0) ? queue_a : (step % 4 == 2) ? queue_b : queue_c,
                                     length: 1});
        write_script[1].push_back('{queue: queue_d, length: 1});
      end

      // End both appended packets together, or the one on port 0 alone
      if (round % 2 == 0) begin
        write_script[0].push_back('{queue: queue_a, length: LISTS + 1});
        write_script[1].push_back('{queue: queue_b, length: LISTS + 1});
      end
      write_mode[0] = WRITE_LOCKSTEP;
      write_mode[1] = WRITE_LOCKSTEP;
      wait_writes_done(2000);
      if (round % 2 == 1) begin
        write_mode[0] = WRITE_SCRIPT;
        write_mode[1] = WRITE_IDLE;
        write_packet(0, queue_a, LISTS + 1);
        wait_writes_done(2000);
      end
      write_mode[0] = WRITE_IDLE;
      write_mode[1] = WRITE_IDLE;

      // Read only after the pause, so that every link comes from the bank
      wait_cycles(LINK_PAUSE);
      drain(4000);
    end
  endtask

  // Conflicts, back-to-back requests and the window depth
  task automatic run_conflict();
    int queue_b;
    int queue_c;
    int queue_a;
    int queue_d;
    int losses_before;
    int triples_before;
    int bursts;
    int candidates [$];
    int prefill;
    int eop_a;
    int eop_b;

    sop_noise = 1'b1;
    queue_noise = 1'b1;

    // Head cell losing a conflict with the next request for its queue behind it
    queue_b = random_port_queue(1);
    note($sformatf("conflict: queue %0d on port 1 requested every cycle against random port-0 reads", queue_b));
    losses_before = conflict_losses;
    triples_before = conflict_followups;
    for (int round = 0; conflict_followups - triples_before < 3; round++) begin
      if (round == 6)
        fail("fewer than three conflict losses with a same-queue request behind them were seen");
      for (int index = 0; index < 4; index++)
        write_packet(1, queue_b, 24);
      set_random_writes(0, 0, PORT_QUEUES - 1, 1, 12, 0);
      wait_cycles(150);
      write_mode[0] = WRITE_IDLE;
      wait_settled(2000);
      set_random_reads(0);
      focus(1, queue_b, 4);
      wait_focus_done(3000);
      read_mode[0] = READ_IDLE;
      wait_reads_done(200);
    end
    note($sformatf("conflict: %0d conflict losses, %0d followed by a request for the same queue",
                   conflict_losses - losses_before, conflict_followups - triples_before));

    // Three requests in a row for one queue, the first refused
    queue_c = random_port_queue(1);
    while (queue_c == queue_b)
      queue_c = random_port_queue(1);
    note($sformatf("conflict: bursts of three requests for queue %0d, the first against a port-0 read", queue_c));
    triples_before = conflict_triples;
    bursts = 0;
    set_random_writes(0, 0, PORT_QUEUES - 1, 1, 8, 50);
    while (conflict_triples - triples_before < 3) begin
      if (bursts > 200)
        fail("three-request bursts never had their first request lose a conflict");
      if (model.remaining(queue_c) < 8) begin
        write_packet(1, queue_c, 20);
        wait_settled(500);
      end
      candidates.delete();
      for (int queue = 0; queue < PORT_QUEUES; queue++)
        if (model.available(queue, cycle, SETTLE) > 0)
          candidates.push_back(queue);
      read_script[0].push_back(candidates.size() > 0 ? candidates[random_below(candidates.size())] : -1);
      read_script[1].push_back(queue_c);
      read_script[1].push_back(queue_c);
      read_script[1].push_back(queue_c);
      for (int index = 0; index < 5; index++) begin
        read_script[1].push_back(-1);
        read_script[0].push_back(-1);
      end
      read_script[0].push_back(-1);
      read_script[0].push_back(-1);
      read_mode[0] = READ_SCRIPT;
      read_mode[1] = READ_SCRIPT;
      wait_reads_done(200);
      bursts++;
    end
    stop_writes(500);
    focus(1, queue_c, 2);
    wait_focus_done(2000);
    drain(4000);

    // Two seven-cell packets ending in one cycle, requested at once
    queue_a = random_port_queue(0);
    queue_b = random_port_queue(1);
    note($sformatf("conflict: seven-cell packets ending together on queues %0d and %0d", queue_a, queue_b));
    for (int round = 0; round < 10; round++) begin
      prefill = (round < 2) ? 0 : random_below(10);
      if (round >= 6) begin
        queue_a = random_port_queue(0);
        queue_b = random_port_queue(1);
      end
      write_mode[0] = WRITE_LOCKSTEP;
      write_mode[1] = WRITE_LOCKSTEP;
      if (prefill > 0) begin
        write_script[0].push_back('{queue: queue_a, length: prefill});
        write_script[1].push_back('{queue: queue_b, length: prefill});
      end
      write_script[0].push_back('{queue: queue_a, length: 7});
      write_script[1].push_back('{queue: queue_b, length: 7});
      wait_writes_done(500);
      eop_a = model.last_eop_cycle[queue_a];
      eop_b = model.last_eop_cycle[queue_b];
      if (eop_a != eop_b || eop_a != cycle)
        fail($sformatf("bench did not end the two packets in one cycle (%0d and %0d)", eop_a, eop_b));
      focus(0, queue_a, 2);
      focus(1, queue_b, 2);
      wait_focus_done(1000);
    end

    note("conflict: two packets ending in one cycle on one queue, port 0 appended first");
    for (int round = 0; round < 4; round++) begin
      queue_a = random_port_queue(round % 2);
      write_mode[0] = WRITE_LOCKSTEP;
      write_mode[1] = WRITE_LOCKSTEP;
      write_script[0].push_back('{queue: queue_a, length: 1 + random_below(9)});
      write_script[1].push_back('{queue: queue_a, length: write_script[0][0].length});
      wait_writes_done(500);
      focus(round % 2, queue_a, 2);
      wait_focus_done(1000);
    end

    note("conflict: seven-cell packets ending together on two queues of one read port");
    for (int round = 0; round < 4; round++) begin
      queue_a = random_port_queue(round % 2);
      queue_d = random_port_queue(round % 2);
      while (queue_d == queue_a)
        queue_d = random_port_queue(round % 2);
      write_mode[0] = WRITE_LOCKSTEP;
      write_mode[1] = WRITE_LOCKSTEP;
      write_script[0].push_back('{queue: queue_a, length: 7});
      write_script[1].push_back('{queue: queue_d, length: 7});
      wait_writes_done(500);
      focus(round % 2, queue_a, 0);
      focus_queues[round % 2].push_back(queue_d);
      focus_extra[round % 2] = 2;
      wait_focus_done(1000);
    end
    write_mode[0] = WRITE_IDLE;
    write_mode[1] = WRITE_IDLE;
    wait_quiet(1000);

    // Queue held at the window depth while one-cell packets come and go
    sop_noise = 1'b0;
    queue_noise = 1'b0;
    queue_d = random_port_queue(0);
    note($sformatf("conflict: queue %0d held near the window depth with one-cell packets, exact credit timing",
                   queue_d));
    strict_credit[0] = 1'b1;
    for (int index = 0; index < LISTS; index++)
      write_packet(0, queue_d, 1);
    wait_settled(500);
    depth_queue = queue_d;
    depth_target = LISTS - 1;
    read_mode[0] = READ_DEPTH;
    for (int step = 0; step < 500; step++) begin
      if (step % 50 == 0)
        depth_target = 3 + random_below(7);
      if (write_script[0].size() == 0 && chance(55))
        write_packet(0, queue_d, 1);
      wait_cycles(1);
    end
    wait_writes_done(200);
    strict_credit[0] = 1'b0;
    note("conflict: bursts of one-cell packets from both write ports on two queues near the window depth");
    depth_queue = queue_d;
    queue_a = random_port_queue(1);
    focus_queues[1].delete();
    for (int step = 0; step < 400; step++) begin
      if (step % 40 == 0)
        depth_target = 4 + random_below(5);
      if (step % 20 < 8) begin
        for (int port = 0; port < 2; port++)
          if (write_script[port].size() < 2)
            write_packet(port, (step % 40 < 20) ? queue_d : queue_a, 1);
      end
      read_script[1].delete();
      if (model.remaining(queue_a) - model.outstanding[queue_a] > depth_target)
        read_script[1].push_back(queue_a);
      read_mode[1] = READ_SCRIPT;
      wait_cycles(1);
    end
    wait_writes_done(200);
    read_mode[1] = READ_IDLE;
    wait_reads_done(200);
    focus(0, queue_d, 2);
    focus(1, queue_a, 2);
    wait_focus_done(1000);
    wait_quiet(1000);

    note("conflict: exact credit timing with short packets from one port at a time");
    for (int port = 0; port < 2; port++) begin
      strict_credit[port] = 1'b1;
      set_random_writes(port, 0, NUM_QUEUES - 1, 1, 6, 0);
      set_random_reads(0);
      set_random_reads(1);
      wait_cycles(300);
      stop_writes(500);
      strict_credit[port] = 1'b0;
    end
    drain(4000);
    check_counters_quiet(no_baseline, 0);
  endtask

  // Output ready toggled at random
  task automatic run_ready();
    note("ready: workload with out0_ready and out1_ready low at random");
    start_workload(40);
    ready_low_percent = 30;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    wait_cycles(1200);
    note("ready: long stalls");
    ready_mode[0] = READY_BURSTS;
    ready_mode[1] = READY_BURSTS;
    wait_cycles(1200);
    note("ready: one port stalling, the other high");
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_HIGH;
    ready_low_percent = 60;
    wait_cycles(600);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_BURSTS;
    wait_cycles(600);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    note($sformatf("ready: %0d held cycles, %0d cells late; draining", held_cycles, late_cells));
    if (held_cycles < 200 || late_cells < 50)
      fail("ready run stalled too little to test the replay");
    drain(8000);
    check_counters_quiet(no_baseline, 0);
  endtask

  // Output ready high in the first high cycles of every period, on both ports, while each port
  // requests one long queue in every cycle. The slowest progress of a port is one cell per period
  // plus a re-read.
  task automatic ready_periods(int queues [2], int period, int high, int length);
    int transfers [2] = '{0, 0};
    int gap [2] = '{0, 0};
    int longest [2] = '{0, 0};
    for (int port = 0; port < 2; port++) begin
      ready_period[port] = period;
      ready_high[port] = high;
      ready_phase[port] = cycle - random_below(period);
      focus(port, queues[port], 0);
    end
    repeat (length) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++) begin
        if (out_valid[port] && out_ready[port]) begin
          transfers[port]++;
          gap[port] = 0;
        end else begin
          gap[port]++;
          if (gap[port] > longest[port])
            longest[port] = gap[port];
        end
      end
    end
    note($sformatf("progress: ready %0d of %0d cycles, %0d and %0d cells, longest gaps %0d and %0d cycles",
                   high, period, transfers[0], transfers[1], longest[0], longest[1]));
    for (int port = 0; port < 2; port++)
      if (longest[port] > period + PROGRESS_GAP)
        fail($sformatf("out%0d presented no cell for %0d cycles with out%0d_ready high %0d of %0d cycles",
                       port, longest[port], port, high, period));
  endtask

  // A replay of read port 0 while read port 1 reads the same bank in every cycle. One-cell packets
  // from write port 0 alone into an empty buffer take the banks in turn, so every fourth cell lies in
  // one bank, and those cells go to one queue of each read port.
  task automatic replay_beside_reads();
    int queue0 = random_port_queue(0);
    int queue1 = random_port_queue(1);
    int filler = port_partner(queue0);
    int rise;
    int transfers [2] = '{0, 0};
    int gap = 0;
    int longest = 0;
    note($sformatf("progress: queues %0d and %0d with their cells in one bank, read port 1 reading it in every cycle",
                   queue0, queue1));
    if (cells_in_buffer() != 0)
      fail("bench meant to start the one-bank queues from an empty buffer");
    wait_cycles(LINK_PAUSE);
    for (int index = 0; index < 128; index++) begin
      write_packet(0, (index < 16 && index % 2 == 0) ? queue0 : queue1, 1);
      repeat (3)
        write_packet(0, filler, 1);
    end
    wait_settled(4000);
    focus(1, queue1, 0);
    wait_cycles(10);

    // Hold the first cell of read port 0 at the output, so that the cells granted after it wait for a replay
    ready_period[0] = 1;
    ready_high[0] = 0;
    read_script[0] = '{queue0, queue0, queue0, queue0, queue0};
    read_mode[0] = READ_SCRIPT;
    wait_cycles(CELL_LATENCY + 10);
    if (!(out_valid[0] && granted_cells[0].size() > 1))
      fail("bench meant to hold a cell of read port 0 with more of its cells granted behind it");

    // Release the held cell and request queue0 in every cycle while read port 1 goes on
    note("progress: out0_ready high again, read port 0 replays beside the reads of read port 1");
    ready_period[0] = 0;
    focus(0, queue0, 0);
    rise = cycle;
    while (cycle < rise + 60) begin
      wait_cycles(1);
      for (int port = 0; port < 2; port++)
        if (out_valid[port] && out_ready[port])
          transfers[port]++;
      if (out_valid[0] && out_ready[0] || granted_cells[0].size() == 0) begin
        gap = 0;
      end else begin
        gap++;
        if (gap > longest)
          longest = gap;
      end
    end
    note($sformatf("progress: %0d and %0d cells in 60 cycles, longest wait of read port 0 %0d cycles", transfers[0],
                   transfers[1], longest));
    if (longest > PROGRESS_GAP)
      fail($sformatf("out0 presented no cell for %0d cycles while read port 1 read the bank of its replay", longest));
    if (transfers[0] < 8 || transfers[1] < 40)
      fail($sformatf("read ports presented %0d and %0d cells in 60 cycles, fewer than 8 and 40", transfers[0],
                     transfers[1]));
    drain(4000);
  endtask

  // Read ports under periodic outN_ready
  task automatic run_progress();
    int queues [2];
    int patterns [10][2] = '{'{1, 3}, '{2, 3}, '{1, 6}, '{2, 6}, '{1, 2}, '{1, 4}, '{5, 6}, '{3, 4}, '{1, 5},
                            '{3, 7}};
    note("progress: ten packets of 50 cells to one queue of each read port, single-bit errors on write port 0");
    configure(ADDR_ERROR_INJECT, 32'd1);
    for (int port = 0; port < 2; port++) begin
      queues[port] = random_port_queue(port);
      repeat (10)
        write_packet(port, queues[port], 50);
    end
    wait_settled(2000);
    configure(ADDR_ERROR_INJECT, 32'd0);
    foreach (patterns[index])
      ready_periods(queues, patterns[index][1], patterns[index][0], 100);
    ready_period = '{0, 0};
    drain(4000);
    replay_beside_reads();
    check_counters_quiet(no_baseline, 0);
  endtask

  // Ring registers and error injection
  task automatic run_ecc_ring();
    logic [31:0] value;
    logic [31:0] held [12];
    logic [6:0] unused [$];
    int tags [$];
    int tag;
    bit dropped;
    logic [6:0] writable [4];
    int bad_before;
    logic [31:0] inject_settings [5] = '{32'd1, 32'd1, 32'd2, 32'd3, 32'd0};

    note("ring: identification, status and unused addresses");
    check_id();
    read_status(value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %h with the core ready and no snapshot pending", value));
    unused = '{7'h03, 7'h08, 7'h0C, 7'h0F, 7'h1C, 7'h1F, 7'h20, 7'h40, 7'h55, 7'h7F};
    foreach (unused[index]) begin
      ring_submit(1'b1, unused[index], random32(), tag);
      tags.push_back(tag);
      ring_submit(1'b0, unused[index], random32(), tag);
      tags.push_back(tag);
    end
    ring_submit(1'b1, ADDR_ID, random32(), tag);
    tags.push_back(tag);
    ring_submit(1'b0, ADDR_ID, random32(), tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value, dropped);
      ring_present_core.delete(tags[index]);
      ring_present_ring.delete(tags[index]);
    end

    note("ring: read-write registers, back to back and spaced");
    writable = '{ADDR_PUSHOUT_THRESHOLD, ADDR_CLASS_FACTOR0, ADDR_CLASS_FACTOR1, ADDR_ERROR_INJECT};
    for (int round = 0; round < 4; round++) begin
      tags.delete();
      foreach (writable[index]) begin
        ring_submit(1'b1, writable[index], random32(), tag);
        tags.push_back(tag);
        ring_submit(1'b0, writable[index], random32(), tag);
        tags.push_back(tag);
      end
      foreach (writable[index]) begin
        ring_submit(1'b0, writable[index], random32(), tag);
        tags.push_back(tag);
      end
      foreach (tags[index]) begin
        ring_wait(tags[index], value, dropped);
        ring_present_core.delete(tags[index]);
        ring_present_ring.delete(tags[index]);
      end
      foreach (writable[index]) begin
        ring_write(writable[index], random32());
        ring_read(writable[index], value);
      end
    end
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd300);
    configure(ADDR_CLASS_FACTOR0, 32'h0049_2492);
    configure(ADDR_CLASS_FACTOR1, 32'h0000_0A53);
    configure(ADDR_ERROR_INJECT, 32'd0);
    check_counters_quiet(no_baseline, 0);

    note("ring: snapshot registers hold between snapshots and ignore writes");
    held = last_snapshot;
    bad_before = refused_bad_expected;
    read_script[0] = '{PORT_QUEUES, NUM_QUEUES, QUEUE_CODES - 1};
    read_mode[0] = READ_SCRIPT;
    wait_reads_done(100);
    wait_cycles(40);
    ring_write(ADDR_REFUSED_BAD_QUEUE, 32'hFFFF_FFFF);
    ring_read(ADDR_REFUSED_BAD_QUEUE, value);
    expect_value("REFUSED_BAD_QUEUE before a new snapshot", value, snapshot_value(held, ADDR_REFUSED_BAD_QUEUE));
    ring_read(ADDR_FREE_CELLS, value);
    expect_value("FREE_CELLS before a new snapshot", value, snapshot_value(held, ADDR_FREE_CELLS));
    if (refused_bad_expected != bad_before + 3)
      fail("bench did not count its three bad requests");

    // The acknowledge passes a ring-side synchronizer, so STATUS reads in consecutive cycles see busy
    // rise and fall once
    note("ring: STATUS read in every ring cycle behind SNAPSHOT writes");
    for (int round = 0; round < 4; round++) begin
      bit seen_busy;
      bit fallen;
      tags.delete();
      ring_submit(1'b1, ADDR_SNAPSHOT, random32(), tag);
      tags.push_back(tag);
      if (round % 2 == 1) begin
        ring_submit(1'b1, ADDR_SNAPSHOT, random32(), tag);
        tags.push_back(tag);
      end
      for (int index = 0; index < 10; index++) begin
        ring_submit(1'b0, ADDR_STATUS, random32(), tag);
        tags.push_back(tag);
      end
      seen_busy = 1'b0;
      fallen = 1'b0;
      foreach (tags[index]) begin
        ring_wait(tags[index], value, dropped);
        ring_present_core.delete(tags[index]);
        ring_present_ring.delete(tags[index]);
        if (index < ((round % 2 == 1) ? 2 : 1))
          continue;
        if (value[1] && fallen)
          fail("STATUS.snapshot_busy rose twice after one SNAPSHOT request");
        if (value[1])
          seen_busy = 1'b1;
        else if (seen_busy)
          fallen = 1'b1;
      end
      if (!seen_busy || !fallen)
        fail($sformatf("STATUS.snapshot_busy did not rise and fall behind a SNAPSHOT write (%0b %0b)", seen_busy,
                       fallen));
      check_counters_quiet(no_baseline, 0);
    end

    note("ecc: single, double and no errors injected on write port 0");
    configure(ADDR_CLASS_FACTOR0, 32'd0);
    configure(ADDR_CLASS_FACTOR1, 32'd0);
    for (int round = 0; round < 5; round++) begin
      value = inject_settings[round];
      configure(ADDR_ERROR_INJECT, value);
      note($sformatf("ecc: ERROR_INJECT %0d", value));
      for (int index = 0; index < 6; index++) begin
        write_packet(0, random_below(NUM_QUEUES), 1 + random_below(12));
        write_packet(1, random_below(NUM_QUEUES), 1 + random_below(12));
      end
      wait_settled(2000);
      if (round == 1) begin
        wait_cycles(40);
        check_counters_quiet(no_baseline, 0);
      end
      drain(3000);
    end
    if (model.cells_corrected == 0 || model.cells_uncorrectable == 0)
      fail("error injection produced no corrected or no uncorrectable cell");
    note($sformatf("ecc: %0d cells corrected, %0d uncorrectable", model.cells_corrected, model.cells_uncorrectable));
    check_counters_quiet(no_baseline, 0);
  endtask

  // Admission, bad queues and requests for the wrong port
  task automatic run_admission();
    int port0_queue = queue_of(0, CLASSES - 1);
    int port1_queue = queue_of(EGRESS_PORTS / 2 + 1, 2);
    int bad_middle = NUM_QUEUES + (QUEUE_CODES - NUM_QUEUES) / 2;
    int ballast = queue_of(0, CLASSES - 1);
    int factors [MAX_CLASSES];
    int edge_queues [$];
    logic [31:0] values [12];

    note($sformatf("bad queues: requests for the other port's queues and out of range (%0d queues, %0d classes)",
                   NUM_QUEUES, CLASSES));
    read_script[0] = '{PORT_QUEUES, NUM_QUEUES - 1, NUM_QUEUES, bad_middle, QUEUE_CODES - 1, port1_queue, -1,
                       NUM_QUEUES};
    read_script[1] = '{0, PORT_QUEUES - 1, NUM_QUEUES, QUEUE_CODES - 1, -1, port0_queue, NUM_QUEUES + 3, 0};
    read_mode[0] = READ_SCRIPT;
    read_mode[1] = READ_SCRIPT;
    wait_reads_done(200);

    note($sformatf("bad queues: port-1 queue %0d named on port 0 and then on port 1", port1_queue));
    write_packet(0, port1_queue, 1);
    write_packet(1, port1_queue, 3);
    write_packet(1, port0_queue, 2);
    wait_settled(500);
    read_script[0] = '{port1_queue, port1_queue, -1, -1, port0_queue, port0_queue, port0_queue};
    read_script[1] = '{-1, port1_queue, port1_queue, port1_queue, port0_queue, port1_queue, port0_queue};
    read_mode[0] = READ_SCRIPT;
    read_mode[1] = READ_SCRIPT;
    wait_reads_done(200);
    focus(0, port0_queue, 2);
    focus(1, port1_queue, 2);
    wait_focus_done(200);

    note("bad queues: packets to queues out of range");
    queue_noise = 1'b1;
    for (int index = 0; index < 5; index++) begin
      write_packet(0, NUM_QUEUES + random_below(QUEUE_CODES - NUM_QUEUES), 1 + random_below(10));
      write_packet(1, NUM_QUEUES + random_below(QUEUE_CODES - NUM_QUEUES), 1 + random_below(10));
    end
    write_packet(0, QUEUE_CODES - 1, 3);
    write_packet(1, NUM_QUEUES, 2);
    wait_settled(1000);
    queue_noise = 1'b0;
    check_counters_quiet(no_baseline, 0);
    if (model.packets_bad_queue != 12)
      fail("bench lost count of its bad-queue packets");

    // One class per factor under test, spread over both read ports, and +2 on every other class. The
    // ballast queue shares the +3 class, so its few cells stay far below their limit.
    for (int class_number = 0; class_number < MAX_CLASSES; class_number++)
      factors[class_number] = 2;
    factors[CLASSES - 1] = 3;
    factors[1] = 1;
    factors[0] = 0;
    factors[CLASSES / 2] = -1;
    factors[2] = -3;
    factors[CLASSES - 2] = -4;
    edge_queues = '{queue_of(EGRESS_PORTS - 1, CLASSES - 1), queue_of(3, CLASSES - 2), queue_of(6, 2),
                    queue_of(1, CLASSES / 2), queue_of(5, 0), queue_of(2, 1)};
    note("admission: pushout off, class factors +3, +1, 0, -1, -3 and -4, +2 on the other classes");
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd0);
    configure_factors(factors);
    wait_cycles(CONFIG_SETTLE);
    take_snapshot(values);
    expect_active(values);
    predict_admission = 1'b1;

    // The +3 edge needs nearly the whole buffer in one queue, so drain after it. The other edges are
    // stacked, each queue filled beside the cells the earlier ones left.
    admission_edges(edge_queues[0], ballast);
    drain(6000);
    for (int index = 1; index < edge_queues.size(); index++)
      admission_edges(edge_queues[index], ballast);
    drain(6000);

    predict_admission = 1'b0;
    for (int class_number = 0; class_number < MAX_CLASSES; class_number++)
      factors[class_number] = 0;
    configure_factors(factors);
    configure(ADDR_PUSHOUT_THRESHOLD, DEFAULT_PUSHOUT_THRESHOLD);
    wait_cycles(CONFIG_SETTLE);
    check_counters_quiet(no_baseline, 0);
    note($sformatf("admission: %0d packets refused in all", snapshot_value(last_snapshot, ADDR_DROPPED_ADMISSION)));
  endtask

  // Pack one factor per class into CLASS_FACTOR0 and CLASS_FACTOR1
  task automatic configure_factors(int factors [MAX_CLASSES]);
    logic [31:0] low = 32'd0;
    logic [31:0] high = 32'd0;
    for (int class_number = 0; class_number < MAX_CLASSES; class_number++) begin
      if (class_number < 8)
        low[3*class_number +: 3] = 3'(factors[class_number]);
      else
        high[3*(class_number-8) +: 3] = 3'(factors[class_number]);
    end
    configure(ADDR_CLASS_FACTOR0, low);
    configure(ADDR_CLASS_FACTOR1, high);
  endtask

  // Largest count at which a queue's keep edge fits in the buffer, and the ballast cells that put the free
  // count there. With k < 0 the free count is chosen so that the kept cell leaves the limit as it was.
  function automatic void plan_edge(int factor, int others, output int count, output int ballast_cells);
    int free;
    for (count = CELLS_TOTAL - others - 1; count > 0; count--) begin
      if (factor >= 0 && (count + 1) % (1 << factor) != 0)
        continue;
      free = (factor >= 0) ? (count + 1) >> factor : ((count + 1) << (-factor)) + 1;
      ballast_cells = CELLS_TOTAL - others - count - free;
      if (ballast_cells >= 1)
        return;
    end
    count = -1;
    ballast_cells = 0;
  endfunction

  // Bring a queue to its keep edge, then check one cell on each side of its limit
  task automatic admission_edges(int queue, int ballast);
    logic [31:0] values [12];
    int factor = factor_of_class(factor0_in_use, factor1_in_use, class_of_queue(queue));
    int others = cells_in_buffer() - model.remaining(queue);
    int count;
    int ballast_cells;
    int left;
    int length;
    int port = 0;

    plan_edge(factor, others, count, ballast_cells);
    if (count < 0)
      fail($sformatf("admission: no edge for k %0d fits beside %0d cells", factor, others));
    note($sformatf("admission: queue %0d (port %0d, class %0d, k %0d) filled to %0d cells, %0d ballast cells on %0d",
                   queue, port_of_queue(queue), class_of_queue(queue), factor, count, ballast_cells, ballast));
    for (int index = 0; index < ballast_cells; index++)
      write_packet(1, ballast, 1);
    for (left = count - model.remaining(queue); left > 0; left -= length) begin
      length = (left < 16) ? left : 16;
      write_packet(port, queue, length);
      port = 1 - port;
    end
    wait_settled(4000);
    wait_quiet(2000);
    if (model.remaining(queue) != count)
      fail($sformatf("admission: queue %0d holds %0d cells after its fill, planned %0d", queue,
                     model.remaining(queue), count));
    wait_cycles(40);
    take_snapshot(values);
    check_counters(values, no_baseline, 0);

    // For k >= 0 the kept cell lowers the limit by 2^k; one ballast cell read out raises it again
    admission_edge(queue, 1'b1, (factor >= 0) ? ballast : -1, values);
    admission_edge(queue, 1'b0, -1, values);
  endtask

  // Send a one-cell packet to a queue at an edge of its limit, computed from the snapshot taken before
  task automatic admission_edge(int queue, bit keep_side, int ballast, inout logic [31:0] values [12]);
    logic [31:0] after [12];
    int factor = factor_of_class(snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR0),
                                 snapshot_value(values, ADDR_ACTIVE_CLASS_FACTOR1), class_of_queue(queue));
    int free = int'(snapshot_value(values, ADDR_FREE_CELLS)) + int'(snapshot_value(values, ADDR_RESERVED_CELLS));
    int count = model.remaining(queue);
    int limit = admission_limit(free, factor);
    bit keeps = admission_keeps(count, free, factor);
    int refused;
    string side = keep_side ? "keep" : "refuse";
    string expected = keeps ? "kept" : "refused";
    string where = $sformatf("queue %0d (class %0d, k %0d) at %0d cells with %0d free cells, limit %0d", queue,
                             class_of_queue(queue), factor, count, free, limit);

    note($sformatf("admission: %s edge, %s", side, where));
    if (count != limit - (keep_side ? 1 : 0))
      fail($sformatf("bench missed the %s edge: %s", side, where));
    admission_decision[0] = keeps;
    write_packet(0, queue, 1);
    wait_settled(200);
    if (ballast >= 0) begin
      read_script[port_of_queue(ballast)] = '{ballast};
      read_mode[port_of_queue(ballast)] = READ_SCRIPT;
      wait_reads_done(200);
    end
    wait_cycles(40);
    take_snapshot(after);
    refused = int'(snapshot_value(after, ADDR_DROPPED_ADMISSION) - snapshot_value(values, ADDR_DROPPED_ADMISSION));
    if (refused != (keeps ? 0 : 1))
      fail($sformatf("admission: %0d packets refused, expected the packet %s: %s", refused, expected, where));
    check_counters(after, no_baseline, 0);
    values = after;
  endtask

  // Watch the reserved cells through snapshots while pushout runs below a threshold
  task automatic watch_reserved(int snapshots, int threshold);
    logic [31:0] status;
    logic [31:0] free;
    logic [31:0] reserved;
    logic [31:0] pushed;
    logic [31:0] pushed_before = 32'd0;
    int tags [3];
    bit dropped;
    int active = 0;
    int seen = 0;
    for (int index = 0; index < snapshots; index++) begin
      ring_write(ADDR_SNAPSHOT, random32());
      do
        read_status(status);
      while (status[1]);
      ring_submit(1'b0, ADDR_FREE_CELLS, random32(), tags[0]);
      ring_submit(1'b0, ADDR_RESERVED_CELLS, random32(), tags[1]);
      ring_submit(1'b0, ADDR_DROPPED_PUSHOUT, random32(), tags[2]);
      ring_wait(tags[0], free, dropped);
      ring_wait(tags[1], reserved, dropped);
      ring_wait(tags[2], pushed, dropped);
      foreach (tags[tag]) begin
        ring_present_core.delete(tags[tag]);
        ring_present_ring.delete(tags[tag]);
      end
      if (free + reserved > CELLS_TOTAL)
        fail($sformatf("RESERVED_CELLS %0d and FREE_CELLS %0d add up to more than the buffer", reserved, free));
      if (pushed < pushed_before)
        fail("DROPPED_PUSHOUT went down between snapshots");
      pushed_before = pushed;
      if (free + 64 < threshold) begin
        active++;
        if (reserved != 0)
          seen++;
      end
    end
    note($sformatf("pushout: %0d of %0d snapshots below the threshold showed reserved cells", seen, active));
    if (active < snapshots / 2)
      fail("the free cells did not stay below the pushout threshold");
    if (seen == 0)
      fail("no snapshot showed RESERVED_CELLS above 0 while pushout ran");
  endtask

  // Pushout near full and on a credit stall
  task automatic run_pushout();
    logic [31:0] baseline [12];
    int baseline_drops;
    int episodes_before;
    int factors [MAX_CLASSES];

    model.drops_allowed = 1'b1;
    strict_grants = 1'b0;
    store_limit_on = 1'b0;

    note("pushout: threshold 1600, writes only, then reads as well");
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd1600);
    start_workload(0);
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    wait_cycles(700);
    note("pushout: reads on the largest queues while pushout runs");
    read_mode[0] = READ_LARGEST;
    read_mode[1] = READ_LARGEST;
    wait_cycles(600);

    // Few busy queues make the sampler pick queues that the read ports request
    note("pushout: writes to eight queues, reads on the largest of them");
    for (int port = 0; port < 2; port++) begin
      write_queues[port].delete();
      for (int index = 0; index < 4; index++) begin
        write_queues[port].push_back(index * 3);
        write_queues[port].push_back(PORT_QUEUES + index * 5);
      end
    end
    wait_cycles(800);

    note("pushout: writes alone to every queue, with snapshots of the reserved cells");
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    set_random_writes(0, 0, NUM_QUEUES - 1, 12, 16, 0);
    set_random_writes(1, 0, NUM_QUEUES - 1, 12, 16, 0);
    watch_reserved(16, 1600);
    set_random_reads(0);
    set_random_reads(1);
    wait_cycles(300);
    configure(ADDR_PUSHOUT_THRESHOLD, DEFAULT_PUSHOUT_THRESHOLD);
    drain(8000);
    note($sformatf("pushout: %0d packets dropped", model.packets_dropped));
    check_counters_quiet(no_baseline, 0);
    if (snapshot_value(last_snapshot, ADDR_DROPPED_PUSHOUT) == 0)
      fail("pushout dropped nothing below its threshold");
    baseline = last_snapshot;
    baseline_drops = model.packets_dropped + model.packets_admission_predicted;

    note("pushout: threshold 0, factors +3, buffer filled until credits stop");
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd0);
    foreach (factors[class_number])
      factors[class_number] = 3;
    configure_factors(factors);
    episodes_before = stall_episodes;
    set_random_writes(0, 0, NUM_QUEUES - 1, 1, 16, 0);
    set_random_writes(1, 0, NUM_QUEUES - 1, 1, 1, 0);
    wait_cycles(1600);
    overflow_request[0] = 1'b1;
    overflow_request[1] = 1'b1;
    wait_cycles(400);
    if (overflow_request[0] || overflow_request[1])
      fail("a write port never ran out of credits while the buffer was full");

    note("pushout: reads on half of the queues, writes to the other half");
    for (int port = 0; port < 2; port++) begin
      write_queues[port].delete();
      read_queues[port].delete();
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (queue % 4 >= 2)
          write_queues[port].push_back(queue);
      for (int offset = 0; offset < PORT_QUEUES; offset++)
        if (offset % 4 < 2)
          read_queues[port].push_back(port * PORT_QUEUES + offset);
      read_mode[port] = READ_RANDOM;
    end
    length_max[1] = 16;
    wait_cycles(1500);
    note($sformatf("pushout: %0d stall episodes, longest %0d and %0d cycles", stall_episodes - episodes_before,
                   longest_stall[0], longest_stall[1]));
    if (stall_episodes == episodes_before)
      fail("credits never stopped for lack of cells");
    configure(ADDR_PUSHOUT_THRESHOLD, DEFAULT_PUSHOUT_THRESHOLD);
    foreach (factors[class_number])
      factors[class_number] = 0;
    configure_factors(factors);
    drain(10000);
    note($sformatf("pushout: %0d packets dropped in all", model.packets_dropped));
    check_counters_quiet(baseline, baseline_drops);
    if (snapshot_value(last_snapshot, ADDR_DROPPED_PUSHOUT) == snapshot_value(baseline, ADDR_DROPPED_PUSHOUT))
      fail("pushout dropped nothing on a credit stall with threshold 0");
  endtask

  // Core reset alone
  task automatic run_reset_core();
    logic [31:0] values [12];
    logic [31:0] status;

    note("reset_core: two configuration writes, then a core reset in mid-traffic");
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd300);
    configure(ADDR_CLASS_FACTOR0, 32'h0049_2492);
    wait_cycles(CONFIG_SETTLE);
    take_snapshot(values);
    expect_active(values);
    // The writes before each reset leave the update toggle at either parity
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        note($sformatf("reset_core: %0d more configuration writes", round % 2 + 1));
        configure(ADDR_CLASS_FACTOR1, 32'h0000_0249 + 32'(round));
        if (round % 2 == 0)
          configure(ADDR_PUSHOUT_THRESHOLD, 32'd400 + 32'(round));
      end
      start_workload(20);
      wait_cycles(200 + random_below(300));
      init_cells_request = 1'b1;
      read_mode[0] = READ_ANY;
      read_mode[1] = READ_ANY;
      core_reset_pulse(CORE_RESET_CYCLES);
      note($sformatf("reset_core: rst_n low for %0d cycles at cycle %0d", CORE_RESET_CYCLES, reset_start));
      first_write_queue = random_port_queue(random_below(2));
      first_write_pending = 1'b1;
      wait_cycles(CORE_RESET_CYCLES + 50);
      read_status(status);
      if (status[0])
        fail("STATUS.core_ready is 1 during initialization");
      wait_core_ready();
      init_cells_request = 1'b0;
      set_random_reads(0);
      set_random_reads(1);
      while (first_write_pending)
        wait_cycles(1);
      if (first_write_cycle != first_credit_cycle[0] + 1)
        fail($sformatf("first write in cycle %0d, first credit in cycle %0d", first_write_cycle,
                       first_credit_cycle[0]));
      wait_cycles(300);
      drain(4000);
      check_counters_quiet(no_baseline, 0);
    end
  endtask

  // Core reset in each cycle of the two crossings
  task automatic run_reset_crossing();
    logic [31:0] status;
    logic [31:0] value;
    int tag_threshold;
    int tag_snapshot;
    int start;
    bit dropped;
    int offset;
    bit covered [96];

    note("reset_crossing: core reset in each cycle of a configuration and a snapshot crossing");
    for (int index = 0; index < 96; index++)
      covered[index] = 1'b0;
    for (offset = 0; offset < 80; offset++) begin
      value = (offset % 2) ? 32'h0000_0555 : 32'h0000_02AA;
      ring_submit(1'b1, ADDR_PUSHOUT_THRESHOLD, value, tag_threshold);
      ring_submit(1'b1, ADDR_SNAPSHOT, random32(), tag_snapshot);
      while (!ring_present_core.exists(tag_threshold))
        wait_cycles(1);
      start = ring_present_core[tag_threshold];
      wait_cycles(start + offset - cycle);
      core_reset_pulse(CORE_RESET_CYCLES);
      covered[reset_start - start] = 1'b1;
      ring_wait(tag_threshold, status, dropped);
      ring_wait(tag_snapshot, status, dropped);
      ring_present_core.delete(tag_threshold);
      ring_present_core.delete(tag_snapshot);
      ring_present_ring.delete(tag_threshold);
      ring_present_ring.delete(tag_snapshot);
      wait_core_ready();
      wait_cycles(60);
      read_script[0] = '{PORT_QUEUES + random_below(PORT_QUEUES)};
      read_mode[0] = READ_SCRIPT;
      wait_reads_done(100);
      check_counters_quiet(no_baseline, 0);
    end
    for (int index = 2; index < 80; index++)
      if (!covered[index])
        fail($sformatf("core reset sweep missed offset %0d", index));
  endtask

  // Ring reset alone, both resets together
  task automatic run_reset_ring();
    logic [31:0] values [12];
    logic [31:0] value;
    int tags [$];
    int tag;
    int tag_threshold;
    int tag_snapshot;
    int start;
    bit dropped;
    logic [31:0] programmed;
    logic [31:0] active;

    note("reset_ring: configuration writes, then a ring reset with transfers in flight");
    start_workload(50);
    configure(ADDR_PUSHOUT_THRESHOLD, 32'd300);
    configure(ADDR_CLASS_FACTOR0, 32'h0049_2492);
    wait_cycles(CONFIG_SETTLE);
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        configure(ADDR_CLASS_FACTOR1, 32'h0000_0249 + 32'(round));
        if (round == 1)
          configure(ADDR_PUSHOUT_THRESHOLD, 32'd400);
        if (round == 2) begin
          configure(ADDR_PUSHOUT_THRESHOLD, 32'd500);
          configure(ADDR_CLASS_FACTOR0, 32'h0049_2492);
        end
      end
      tags.delete();
      for (int index = 0; index < 8; index++) begin
        ring_submit(index % 2, (index % 2) ? 7'h03 : (index % 4 == 0 ? ADDR_ID : ADDR_PUSHOUT_THRESHOLD),
                    random32(), tag);
        tags.push_back(tag);
      end
      wait_ring_cycles(3);
      ring_frame_in_reset = 1'b1;
      ring_reset_pulse(RING_RESET_CYCLES);
      note($sformatf("reset_ring: ring_rst_n low for %0d ring cycles at ring cycle %0d", RING_RESET_CYCLES,
                     ring_reset_start));
      foreach (tags[index]) begin
        ring_wait(tags[index], value, dropped);
        ring_present_core.delete(tags[index]);
        ring_present_ring.delete(tags[index]);
      end
      ring_read_after_reset(ADDR_PUSHOUT_THRESHOLD, value);
      expect_value("PUSHOUT_THRESHOLD read right after a ring reset", value, DEFAULT_PUSHOUT_THRESHOLD);
      wait_cycles(CONFIG_SETTLE);
      take_snapshot(values);
      expect_active(values);
    end
    if (ring_frames_in_reset != 4)
      fail("bench presented no ring frame during a ring reset");
    stop_writes(2000);
    drain(4000);
    check_counters_quiet(no_baseline, 0);

    note("reset_ring: ring reset in each ring cycle of a configuration and a snapshot crossing");
    programmed = 32'h0000_06FF;
    start_workload(60);
    for (int offset = 0; offset < 10; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        ring_submit(1'b1, ADDR_PUSHOUT_THRESHOLD, programmed, tag_threshold);
        ring_submit(1'b1, ADDR_SNAPSHOT, random32(), tag_snapshot);
        while (!ring_present_ring.exists(tag_threshold))
          wait_ring_cycles(1);
        start = ring_present_ring[tag_threshold];
        wait_ring_cycles(start + offset - ring_cycle);
        if (phase == 1)
          core_reset_at = cycle + 1 + random_below(3);
        ring_reset_pulse(RING_RESET_CYCLES);
        ring_wait(tag_threshold, value, dropped);
        ring_wait(tag_snapshot, value, dropped);
        ring_present_core.delete(tag_threshold);
        ring_present_core.delete(tag_snapshot);
        ring_present_ring.delete(tag_threshold);
        ring_present_ring.delete(tag_snapshot);
        ring_read_after_reset(ADDR_PUSHOUT_THRESHOLD, value);
        expect_value("PUSHOUT_THRESHOLD right after a ring reset", value, DEFAULT_PUSHOUT_THRESHOLD);
        wait_core_ready();
        if (phase == 1)
          start_workload(60);
        wait_cycles(CONFIG_SETTLE);
        read_script[1] = '{random_port_queue(0)};
        read_mode[1] = READ_SCRIPT;
        wait_cycles(12);
        set_random_reads(1);
        take_snapshot(values);
        active = snapshot_value(values, ADDR_ACTIVE_PUSHOUT_THRESHOLD);
        if (active !== programmed && active !== DEFAULT_PUSHOUT_THRESHOLD)
          fail($sformatf("ACTIVE_PUSHOUT_THRESHOLD reads %h, a mix of %h and %h", active, programmed,
                         DEFAULT_PUSHOUT_THRESHOLD));
        expect_active(values);
        expect_value("REFUSED_BAD_QUEUE", snapshot_value(values, ADDR_REFUSED_BAD_QUEUE), refused_bad_expected);
      end
    end
    drain(4000);
    check_counters_quiet(no_baseline, 0);

    note("reset_ring: both resets together at their minimum length in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      configure(ADDR_PUSHOUT_THRESHOLD, 32'd200 + 32'(round));
      start_workload(20);
      wait_cycles(150 + random_below(200));
      ring_reset_at = ring_cycle + 1;
      while (ring_reset_at >= 0)
        wait_cycles(1);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_ring_ready();
      wait_core_ready();
      wait_cycles(CONFIG_SETTLE);
      wait_quiet(2000);
      check_counters_quiet(no_baseline, 0);
      start_workload(20);
      wait_cycles(200);
      drain(4000);
    end
    check_counters_quiet(no_baseline, 0);
  endtask

  // Core reset under reads of OVERFLOW and FREE_CELLS in every ring cycle, with the snapshot request
  // and acknowledge both 0 and both 1, at each clk offset within a ring cycle in turn
  task automatic run_snapshot_reset();
    logic [31:0] values [12];
    logic [31:0] held [2];
    logic [31:0] value;
    int tags [$];
    int tag;
    int snapshot_writes = 0;
    int level;
    int offset;
    int first_read;
    int last_read;
    bit cleared;
    bit dropped;

    for (int round = 0; round < 10; round++) begin
      level = round % 2;
      offset = round;

      // Leave cells in the buffer, so that FREE_CELLS differs from 0
      for (int index = 0; index < 3; index++)
        write_packet(index % 2, random_below(NUM_QUEUES), 1 + random_below(16));
      wait_settled(2000);

      // Take snapshots until the request toggle stands at the round's level
      do begin
        take_snapshot(values);
        snapshot_writes++;
        check_counters(values, no_baseline, 0);
      end while (snapshot_writes % 2 != level);
      held[0] = snapshot_value(values, ADDR_OVERFLOW);
      held[1] = snapshot_value(values, ADDR_FREE_CELLS);
      note($sformatf("snapshot_reset: toggles at %0d, OVERFLOW %0d, FREE_CELLS %0d, reset %0d cycles after a ring edge",
                     level, held[0], held[1], offset));

      // Read both registers in every ring cycle across the reset and the initialization
      tags.delete();
      for (int index = 0; index < 24; index++) begin
        ring_submit(1'b0, (index % 2) ? ADDR_FREE_CELLS : ADDR_OVERFLOW, random32(), tag);
        tags.push_back(tag);
      end
      while (!ring_present_ring.exists(tags[RING_LATENCY]))
        wait_ring_cycles(1);
      wait_cycles(offset);
      core_reset_pulse(CORE_RESET_CYCLES);

      // Expect the snapshot's value until the ring sees the reset, and 0 from then on
      cleared = 1'b0;
      first_read = ring_present_core[tags[0]];
      foreach (tags[index]) begin
        ring_wait(tags[index], value, dropped);
        last_read = ring_present_core[tags[index]];
        ring_present_core.delete(tags[index]);
        ring_present_ring.delete(tags[index]);
        if (dropped)
          fail("snapshot read dropped with no ring reset");
        if (value != 32'd0 && value != held[index % 2])
          fail($sformatf("%s read %0d across a core reset, neither its snapshot value %0d nor 0",
                         (index % 2) ? "FREE_CELLS" : "OVERFLOW", value, held[index % 2]));
        if (value != 32'd0 && cleared)
          fail($sformatf("%s read %0d after FREE_CELLS had read 0 in the core reset",
                         (index % 2) ? "FREE_CELLS" : "OVERFLOW", value));
        if (index % 2 == 1 && value == 32'd0)
          cleared = 1'b1;
      end
      if (!(first_read + RING_LATENCY * int'(2.0 * ring_half_ns / period_ns) < reset_start &&
            last_read > reset_start + CORE_RESET_CYCLES + 128))
        fail("bench meant to read in every ring cycle across the core reset and the initialization");
      if (!cleared)
        fail("FREE_CELLS never read 0 during the core reset");

      // Read 0 after the reset until the next snapshot
      wait_core_ready();
      ring_read(ADDR_OVERFLOW, value);
      expect_value("OVERFLOW before the first snapshot after a core reset", value, 32'd0);
      ring_read(ADDR_FREE_CELLS, value);
      expect_value("FREE_CELLS before the first snapshot after a core reset", value, 32'd0);
    end
    take_snapshot(values);
    check_counters(values, no_baseline, 0);
  endtask

  // Six tail queues whose last LISTS cells lie in bank 0, each given one packet of LISTS cells, three from
  // each write port. Every append sends LISTS junction writes into bank 0 at once, and both lanes then
  // write it in the same cycles. The run is left out of the default runs, because it overflows the
  // link-write queue of bank 0 in the base and ECO RTL.
  // Link writes of both lanes into bank 0. First, six tail queues whose last LISTS cells lie in bank 0 are
  // each given one packet of LISTS cells, three from each write port, so that every append sends LISTS
  // junction writes into bank 0 at once. Then bank 0 is made the emptiest bank, so that it takes every cell
  // of write port 0, and a long packet on write port 0 meets appends to twenty bank-0 tails on write port 1.
  task automatic run_link_queue_overflow();
    int tails [6];
    int filler = PORT_QUEUES - 1;
    foreach (tails[index])
      tails[index] = index * (PORT_QUEUES / 4 + 1);
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    if (cells_in_buffer() != 0)
      fail("bench meant to fill the link-write queue of bank 0 from an empty buffer");

    // Build the tails from write port 0 alone, so that the steering takes the banks in turn
    note($sformatf("link_queue_overflow: %0d tail queues of %0d cells in bank 0, built from write port 0",
                   $size(tails), LISTS));
    for (int step = 0; step < 4 * LISTS * $size(tails); step++)
      write_script[0].push_back('{queue: (step % 4 == 0) ? tails[(step / 4) % $size(tails)] : filler, length: 1});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_IDLE;
    wait_writes_done(2000);

    // Append a packet of LISTS cells to each tail, alternating write ports
    note($sformatf("link_queue_overflow: %0d packets of %0d cells appended, %0d from each write port",
                   $size(tails), LISTS, $size(tails) / 2));
    foreach (tails[index])
      write_script[index % 2].push_back('{queue: tails[index], length: LISTS});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_SCRIPT;
    wait_writes_done(2000);
    write_mode[0] = WRITE_IDLE;
    write_mode[1] = WRITE_IDLE;

    // Read only after the pause, so that every link comes from the register file
    wait_cycles(LINK_PAUSE);
    note("link_queue_overflow: drain and compare every cell with the model");
    drain(4000);
    check_counters_quiet(no_baseline, 0);
    link_queue_long_packet();
  endtask

  // Bank 0 emptied while banks 1 to 3 hold 300 cells each, twenty tails of LISTS cells in bank 0, then one
  // 200-cell packet on write port 0 while write port 1 appends LISTS cells to each tail
  task automatic link_queue_long_packet();
    localparam int PER_BANK = 300;
    localparam int LONG_PACKET = 200;
    int emptied = 0;
    int long_queue = 20;
    int tails [20];
    int fillers [3];
    foreach (tails[index])
      tails[index] = index;
    foreach (fillers[index])
      fillers[index] = PORT_QUEUES + 1 + index;

    // Write one cell to each bank in turn from write port 0, the bank-0 cells to one queue
    note($sformatf("link_queue_overflow: %0d one-cell packets from write port 0, every fourth to queue %0d",
                   4 * PER_BANK, emptied));
    for (int step = 0; step < 4 * PER_BANK; step++)
      write_script[0].push_back('{queue: (step % 4 == 0) ? emptied : fillers[(step / 4) % 3], length: 1});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_IDLE;
    wait_settled(4000);
    note($sformatf("link_queue_overflow: queue %0d read out, which leaves bank 0 the emptiest", emptied));
    focus(0, emptied, 0);
    wait_focus_done(2000);
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;

    // Build the tails in bank 0, which takes every cell of write port 0 while it is the emptiest bank
    note($sformatf("link_queue_overflow: %0d tails of %0d cells from write port 0", $size(tails), LISTS));
    foreach (tails[index])
      write_script[0].push_back('{queue: tails[index], length: LISTS});
    write_mode[0] = WRITE_SCRIPT;
    wait_settled(2000);

    note($sformatf("link_queue_overflow: a %0d-cell packet on write port 0, %0d appends of %0d cells on write port 1",
                   LONG_PACKET, $size(tails), LISTS));
    write_script[0].push_back('{queue: long_queue, length: LONG_PACKET});
    foreach (tails[index])
      write_script[1].push_back('{queue: tails[index], length: LISTS});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_SCRIPT;
    wait_writes_done(2000);
    write_mode[0] = WRITE_IDLE;
    write_mode[1] = WRITE_IDLE;
    wait_cycles(LINK_PAUSE);
    note("link_queue_overflow: drain and compare every cell with the model");
    drain(8000);
    check_counters_quiet(no_baseline, 0);
  endtask

  // Junction writes that wait while their queue is read. Write port 0 alone builds a long queue (a
  // 44-cell head and a tail of LISTS cells in bank 0) and ten tails of LISTS cells in bank 0. Then both
  // write ports append LISTS cells to five tails each, which holds bank 0 for about thirty cycles, and
  // write port 1 appends to the long queue last. Read port 0 takes a cell of the long queue in every
  // cycle meanwhile, so more than 31 of its cells leave while its junction writes wait for bank 0.
  localparam int WAIT_HEAD_CELLS = 44;
  localparam int WAIT_REQUEST_DELAY = 36;
  localparam int WAIT_REQUESTS = 60;

  task automatic run_link_write_wait();
    int long_queue = 0;
    int tails [11];
    int filler = PORT_QUEUES - 1;
    foreach (tails[index])
      tails[index] = index + 1;
    tails[10] = long_queue;
    read_mode[0] = READ_IDLE;
    read_mode[1] = READ_IDLE;
    if (cells_in_buffer() != 0)
      fail("bench meant to build the bank-0 tails from an empty buffer");

    // Build the long queue and the tails from write port 0 alone, so that the steering takes the banks in turn
    note($sformatf("link_write_wait: a %0d-cell queue and %0d tails, each ending in %0d cells in bank 0",
                   WAIT_HEAD_CELLS + LISTS, $size(tails) - 1, LISTS));
    for (int step = 0; step < WAIT_HEAD_CELLS; step++)
      write_script[0].push_back('{queue: long_queue, length: 1});
    for (int step = 0; step < 4 * LISTS * $size(tails); step++)
      write_script[0].push_back('{queue: (step % 4 == 0) ? tails[step / 4 % $size(tails)] : filler, length: 1});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_IDLE;
    wait_settled(2000);

    // Append to the tails from both write ports, the long queue last, and read the long queue meanwhile
    note($sformatf("link_write_wait: appends of %0d cells to the bank-0 tails while queue %0d is read", LISTS,
                   long_queue));
    for (int index = 0; index < 5; index++) begin
      write_script[0].push_back('{queue: tails[index], length: LISTS});
      write_script[1].push_back('{queue: tails[5 + index], length: LISTS});
    end
    write_script[1].push_back('{queue: long_queue, length: LISTS});
    write_mode[0] = WRITE_SCRIPT;
    write_mode[1] = WRITE_SCRIPT;
    wait_cycles(WAIT_REQUEST_DELAY);
    for (int step = 0; step < WAIT_REQUESTS; step++)
      read_script[0].push_back(long_queue);
    read_mode[0] = READ_SCRIPT;
    wait_writes_done(2000);
    wait_reads_done(2000);
    read_mode[0] = READ_IDLE;
    wait_cycles(LINK_PAUSE);
    note("link_write_wait: drain and compare every cell with the model");
    drain(4000);
    check_counters_quiet(no_baseline, 0);
  endtask

  // Packets of LISTS and then LISTS + 1 cells on both write ports at full rate, each to a random one of four
  // queues, two of each read port, and each read port asking for one of its two queues in every cycle. Both
  // write ports append to every queue, and the queues stay long enough that each append makes LISTS junction
  // writes, which at times meet in one bank from both lanes. Each length starts from an empty buffer and is
  // measured over RATE_WINDOW cycles. The reads fall behind by the bank conflicts, but the stored cells stay
  // below RATE_STORED, which leaves every bank room for the cells that the credits allow. RATE_MISSING
  // allows three one-cycle holds of the credits, two cells each.
  localparam int RATE_WINDOW = 1500;
  localparam int RATE_STORED = 1024;
  localparam int RATE_MISSING = 7;
  localparam int RATE_QUEUES = 2;

  task automatic run_link_write_rate();
    int lengths [2] = '{LISTS, LISTS + 1};
    int most_stored;
    real writes_per_cycle;
    foreach (lengths[index]) begin
      note($sformatf("link_write_rate: %0d-cell packets on both write ports to %0d queues, reads of the same",
                     lengths[index], 2 * RATE_QUEUES));
      store_limit_on = 1'b0;
      for (int port = 0; port < 2; port++) begin
        set_random_writes(port, 0, RATE_QUEUES - 1, lengths[index], lengths[index], 0);
        read_queues[port].delete();
        for (int offset = 0; offset < RATE_QUEUES; offset++) begin
          write_queues[port].push_back(PORT_QUEUES + offset);
          read_queues[port].push_back(port * PORT_QUEUES + offset);
        end
        read_mode[port] = READ_RANDOM;
      end
      window_start = cycle + 20;
      window_end = window_start + RATE_WINDOW;
      window_writes = 0;
      most_stored = 0;
      while (cycle < window_end) begin
        wait_cycles(1);
        if (cells_in_buffer() > most_stored)
          most_stored = cells_in_buffer();
      end
      note("link_write_rate: draining");
      drain(8000);
      store_limit_on = 1'b1;
      writes_per_cycle = real'(window_writes) / real'(RATE_WINDOW);
      note($sformatf("link_write_rate: %0d cells written in %0d cycles, at most %0d cells stored", window_writes,
                     RATE_WINDOW, most_stored));
      $display("FIGURE link_write_rate_%0d_cells %0.3f", lengths[index], writes_per_cycle);
      if (most_stored >= RATE_STORED)
        fail($sformatf("link_write_rate: %0d cells stored, meant to stay below %0d", most_stored, RATE_STORED));
      if (window_writes < 2 * RATE_WINDOW - RATE_MISSING)
        fail($sformatf("link_write_rate: %0.3f writes per cycle with %0d-cell packets", writes_per_cycle,
                       lengths[index]));
    end
    check_counters_quiet(no_baseline, 0);
  endtask

  // Test selection
  initial begin : sequencer
    int unsigned mixed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    mixed = 32'h9E37_79B9 * (seed + 1);
    random_state = (mixed == 0) ? 32'h2545_F491 : mixed;
    for (int index = 0; index < 8; index++)
      void'(random32());
    $display("suir_mmu_tb: test %s seed %0d, clk %0.3f ns, %0d queues", test_name, seed, period_ns, NUM_QUEUES);
    case (test_name)
      "workload": watchdog_cycles = 30000;
      "directed": watchdog_cycles = 30000;
      "conflict": watchdog_cycles = 60000;
      "ready": watchdog_cycles = 60000;
      "ecc_ring": watchdog_cycles = 60000;
      "admission": watchdog_cycles = 60000;
      "pushout": watchdog_cycles = 60000;
      "reset_core": watchdog_cycles = 60000;
      "reset_crossing": watchdog_cycles = 120000;
      "reset_ring": watchdog_cycles = 120000;
      "snapshot_reset": watchdog_cycles = 30000;
      "link_writes": watchdog_cycles = 60000;
      default: ;
    endcase
    power_up();
    case (test_name)
      "workload": run_workload();
      "directed": run_directed();
      "conflict": run_conflict();
      "ready": begin
        run_ready();
        run_progress();
      end
      "ecc_ring": run_ecc_ring();
      "admission": run_admission();
      "pushout": run_pushout();
      "reset_core": run_reset_core();
      "reset_crossing": run_reset_crossing();
      "reset_ring": run_reset_ring();
      "snapshot_reset": run_snapshot_reset();
      "link_writes": begin
        run_link_queue_overflow();
        run_link_write_wait();
        run_link_write_rate();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
