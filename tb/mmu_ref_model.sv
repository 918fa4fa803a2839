// Suir-MMU reference model

package mmu_ref_model;

  import mmu_pkg::*;

  // Fixed latencies and lengths
  localparam int GRANT_LATENCY = 3;
  localparam int CELL_LATENCY = 8;
  localparam int RING_LATENCY = 4;
  localparam int INIT_CYCLES = 128;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_RELEASE_EDGES = 3;
  localparam int PORT_QUEUES = NUM_QUEUES / 2;
  localparam int EGRESS_PORTS = NUM_QUEUES / CLASSES;
  localparam int QUEUE_CODES = 1 << QUEUE_W;
  localparam int CELLS_TOTAL = 2048;

  // Ring register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_SNAPSHOT = 7'h02;
  localparam logic [6:0] ADDR_PUSHOUT_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDR_CLASS_FACTOR0 = 7'h05;
  localparam logic [6:0] ADDR_CLASS_FACTOR1 = 7'h06;
  localparam logic [6:0] ADDR_ERROR_INJECT = 7'h07;
  localparam logic [6:0] ADDR_DROPPED_ADMISSION = 7'h10;
  localparam logic [6:0] ADDR_DROPPED_PUSHOUT = 7'h11;
  localparam logic [6:0] ADDR_DROPPED_BAD_QUEUE = 7'h12;
  localparam logic [6:0] ADDR_REFUSED_BAD_QUEUE = 7'h13;
  localparam logic [6:0] ADDR_ECC_CORRECTED = 7'h14;
  localparam logic [6:0] ADDR_ECC_UNCORRECTABLE = 7'h15;
  localparam logic [6:0] ADDR_OVERFLOW = 7'h16;
  localparam logic [6:0] ADDR_FREE_CELLS = 7'h17;
  localparam logic [6:0] ADDR_RESERVED_CELLS = 7'h18;
  localparam logic [6:0] ADDR_ACTIVE_PUSHOUT_THRESHOLD = 7'h19;
  localparam logic [6:0] ADDR_ACTIVE_CLASS_FACTOR0 = 7'h1A;
  localparam logic [6:0] ADDR_ACTIVE_CLASS_FACTOR1 = 7'h1B;

  localparam logic [31:0] DEFAULT_PUSHOUT_THRESHOLD = 32'd256;
  localparam logic [31:0] ID_VALUE = {8'h53, 8'h4D, 8'(NUM_QUEUES), 8'h01};

  // Request outcomes
  typedef enum int {
    OUTCOME_EITHER,
    OUTCOME_GRANT,
    OUTCOME_REFUSE
  } outcome_e;

  // Error injection as it affects a stored cell
  typedef enum int {
    INJECT_NONE,
    INJECT_SINGLE,
    INJECT_DOUBLE
  } inject_e;

  // Queue q belongs to egress port q / CLASSES and class q % CLASSES
  function automatic int queue_of(int egress, int class_number);
    return egress * CLASSES + class_number;
  endfunction

  function automatic int egress_of_queue(int queue);
    return queue / CLASSES;
  endfunction

  function automatic int port_of_queue(int queue);
    return (egress_of_queue(queue) < EGRESS_PORTS / 2) ? 0 : 1;
  endfunction

  function automatic bit queue_serves(int port, int queue);
    return queue >= 0 && queue < NUM_QUEUES && port_of_queue(queue) == port;
  endfunction

  function automatic int class_of_queue(int queue);
    return queue % CLASSES;
  endfunction

  function automatic inject_e inject_of(logic [1:0] setting);
    if (setting == 2'd0)
      return INJECT_NONE;
    if (setting == 2'd1)
      return INJECT_SINGLE;
    return INJECT_DOUBLE;
  endfunction

  // Admission limit of a class, free * 2^k taken as a shift of free
  function automatic int admission_limit(int free, int factor);
    if (factor >= 0)
      return free << factor;
    return free >> (-factor);
  endfunction

  function automatic bit admission_keeps(int count, int free, int factor);
    return count < admission_limit(free, factor);
  endfunction

  function automatic int factor_of_class(logic [31:0] factor0, logic [31:0] factor1, int class_number);
    logic [2:0] field;
    if (class_number < 8)
      field = factor0[3*class_number +: 3];
    else
      field = factor1[3*(class_number-8) +: 3];
    return int'($signed(field));
  endfunction

  // Ring-side register file
  class mmu_ring_registers;
    logic [31:0] pushout_threshold;
    logic [31:0] class_factor0;
    logic [31:0] class_factor1;
    logic [31:0] error_inject;

    function new();
      reset();
    endfunction

    function void reset();
      pushout_threshold = DEFAULT_PUSHOUT_THRESHOLD;
      class_factor0 = 32'd0;
      class_factor1 = 32'd0;
      error_inject = 32'd0;
    endfunction

    static function logic [31:0] mask_of(logic [6:0] address);
      case (address)
        ADDR_PUSHOUT_THRESHOLD: return 32'h0000_0FFF;
        ADDR_CLASS_FACTOR0: return 32'h00FF_FFFF;
        ADDR_CLASS_FACTOR1: return 32'h0000_0FFF;
        ADDR_ERROR_INJECT: return 32'h0000_0003;
        default: return 32'h0;
      endcase
    endfunction

    static function bit is_configuration(logic [6:0] address);
      return address == ADDR_PUSHOUT_THRESHOLD || address == ADDR_CLASS_FACTOR0 ||
             address == ADDR_CLASS_FACTOR1 || address == ADDR_ERROR_INJECT;
    endfunction

    static function bit is_snapshot(logic [6:0] address);
      return address >= ADDR_DROPPED_ADMISSION && address <= ADDR_ACTIVE_CLASS_FACTOR1;
    endfunction

    function void write(logic [6:0] address, logic [31:0] data);
      case (address)
        ADDR_PUSHOUT_THRESHOLD: pushout_threshold = data & mask_of(address);
        ADDR_CLASS_FACTOR0: class_factor0 = data & mask_of(address);
        ADDR_CLASS_FACTOR1: class_factor1 = data & mask_of(address);
        ADDR_ERROR_INJECT: error_inject = data & mask_of(address);
        default: ;
      endcase
    endfunction

    // Return 1 with the value when a read of the address is known here
    function bit read(logic [6:0] address, output logic [31:0] data);
      data = 32'd0;
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_PUSHOUT_THRESHOLD: data = pushout_threshold;
        ADDR_CLASS_FACTOR0: data = class_factor0;
        ADDR_CLASS_FACTOR1: data = class_factor1;
        ADDR_ERROR_INJECT: data = error_inject;
        ADDR_STATUS: return 1'b0;
        default: begin
          if (is_snapshot(address))
            return 1'b0;
          data = 32'd0;
        end
      endcase
      return 1'b1;
    endfunction
  endclass

  // One packet as written
  class mmu_packet;
    int id;
    int queue;
    int write_port;
    int length;
    int first_cycle;
    int eop_cycle;
    bit complete;
    bit bad_queue;
    bit admission_dropped;
    int delivered;
    logic [DATA_W-1:0] data[$];
    inject_e inject[$];

    function new(int id, int queue, int write_port, int first_cycle);
      this.id = id;
      this.queue = queue;
      this.write_port = write_port;
      this.first_cycle = first_cycle;
      eop_cycle = -1;
      length = 0;
      complete = 1'b0;
      bad_queue = queue >= NUM_QUEUES;
      admission_dropped = 1'b0;
      delivered = 0;
    endfunction
  endclass

  // Packets of one queue, oldest first
  class mmu_packet_list;
    mmu_packet items[$];

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction

    function mmu_packet at(int index);
      return items[index];
    endfunction

    function void push(mmu_packet packet);
      items.push_back(packet);
    endfunction

    function mmu_packet pop();
      return items.pop_front();
    endfunction
  endclass

  // Queues, requests and deliveries
  class mmu_ref_model;
    mmu_packet open_packet[2];
    mmu_packet last_packet[2];
    // Keep each queue's packets in an object of its own. In an array of queues whose size is not a
    // power of two, a push or pop through an indexed element loses the queue's contents in Verilator 5.046.
    mmu_packet_list queue_packets[NUM_QUEUES];
    int complete_cells[NUM_QUEUES];
    int removed_cells[NUM_QUEUES];
    int dropped_cells[NUM_QUEUES];
    int granted[NUM_QUEUES];
    int outstanding[NUM_QUEUES];
    int last_eop_cycle[NUM_QUEUES];

    bit drops_allowed;
    int next_packet_id;

    // Counts since the last core reset
    int cells_written;
    int cells_kept;
    int cells_delivered;
    int packets_complete;
    int packets_delivered;
    int packets_dropped;
    int packets_bad_queue;
    int packets_admission_predicted;
    int cells_corrected;
    int cells_uncorrectable;

    function new();
      drops_allowed = 1'b0;
      next_packet_id = 0;
      foreach (queue_packets[queue])
        queue_packets[queue] = new();
      core_reset();
    endfunction

    function void core_reset();
      for (int port = 0; port < 2; port++) begin
        open_packet[port] = null;
        last_packet[port] = null;
      end
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        queue_packets[queue].clear();
        complete_cells[queue] = 0;
        removed_cells[queue] = 0;
        dropped_cells[queue] = 0;
        granted[queue] = 0;
        outstanding[queue] = 0;
        last_eop_cycle[queue] = -1000;
      end
      cells_written = 0;
      cells_kept = 0;
      cells_delivered = 0;
      packets_complete = 0;
      packets_delivered = 0;
      packets_dropped = 0;
      packets_bad_queue = 0;
      packets_admission_predicted = 0;
      cells_corrected = 0;
      cells_uncorrectable = 0;
    endfunction

    // Write side

    function bit packet_open(int port);
      return open_packet[port] != null;
    endfunction

    // Open a packet on a cell when none is open on its port, whatever its sop
    function void write_cell(int port, bit eop, int queue, logic [DATA_W-1:0] data, int cycle,
                             inject_e inject, bit refused_by_admission);
      mmu_packet packet;
      if (open_packet[port] == null) begin
        open_packet[port] = new(next_packet_id, queue, port, cycle);
        next_packet_id++;
        open_packet[port].admission_dropped = refused_by_admission;
      end
      packet = open_packet[port];
      last_packet[port] = packet;
      packet.data.push_back(data);
      packet.inject.push_back(inject);
      packet.length++;
      cells_written++;
      if (!packet.bad_queue && !packet.admission_dropped)
        cells_kept++;
      if (eop) begin
        packet.eop_cycle = cycle;
        packet.complete = 1'b1;
        open_packet[port] = null;
        if (packet.bad_queue) begin
          packets_bad_queue++;
        end else if (packet.admission_dropped) begin
          packets_admission_predicted++;
        end else begin
          queue_packets[packet.queue].push(packet);
          complete_cells[packet.queue] += packet.length;
          last_eop_cycle[packet.queue] = cycle;
          packets_complete++;
        end
      end
    endfunction

    // Cells of complete packets whose last cell was written at or before a cycle
    function int complete_by(int queue, int cycle);
      int cells = complete_cells[queue];
      mmu_packet_list packets = queue_packets[queue];
      for (int index = packets.size() - 1; index >= 0; index--) begin
        if (packets.at(index).eop_cycle <= cycle)
          break;
        cells -= packets.at(index).length;
      end
      return cells;
    endfunction

    // Cells that may still be at the queue for a lookup of a request made in a cycle
    function int possible_cells(int queue, int request_cycle);
      return complete_by(queue, request_cycle + 1) - dropped_cells[queue] - granted[queue];
    endfunction

    // Cells the bench may request, counting requests still in flight
    function int available(int queue, int cycle, int settle);
      return complete_by(queue, cycle - settle) - dropped_cells[queue] - granted[queue] - outstanding[queue];
    endfunction

    function int remaining(int queue);
      return complete_cells[queue] - dropped_cells[queue] - granted[queue];
    endfunction

    function int total_remaining();
      int cells = 0;
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        cells += remaining(queue);
      return cells;
    endfunction

    // Packet that holds the next cell to grant, and the cell's place in it (no drops)
    function mmu_packet next_granted_packet(int queue, output int cell_index);
      int offset = granted[queue] - removed_cells[queue];
      mmu_packet_list packets = queue_packets[queue];
      cell_index = -1;
      for (int index = 0; index < packets.size(); index++) begin
        if (offset < packets.at(index).length) begin
          cell_index = offset;
          return packets.at(index);
        end
        offset -= packets.at(index).length;
      end
      return null;
    endfunction

    // Head packet started on the read port but not finished
    function bit head_started(int queue);
      int cell_index;
      mmu_packet packet;
      if (queue_packets[queue].size() > 0 && queue_packets[queue].at(0).delivered > 0)
        return 1'b1;
      packet = next_granted_packet(queue, cell_index);
      return packet != null && cell_index > 0;
    endfunction

    // Read side

    // Expected grant of a request, judged when its result is due
    function outcome_e expected_outcome(int port, int queue, int request_cycle, bit core_ready, bit strict,
                                        bit conflict_possible, bit replay_possible, int settle,
                                        output string reason);
      int cell_index;
      mmu_packet packet;
      reason = "";
      if (!core_ready) begin
        reason = "core not ready";
        return OUTCOME_REFUSE;
      end
      if (queue >= NUM_QUEUES) begin
        reason = "queue out of range";
        return OUTCOME_REFUSE;
      end
      if (port_of_queue(queue) != port) begin
        reason = "queue of the other read port";
        return OUTCOME_REFUSE;
      end
      if (possible_cells(queue, request_cycle) <= 0) begin
        reason = "no cell of a complete packet";
        return OUTCOME_REFUSE;
      end
      if (!strict || drops_allowed || conflict_possible || replay_possible)
        return OUTCOME_EITHER;
      packet = next_granted_packet(queue, cell_index);
      if (packet == null)
        return OUTCOME_EITHER;
      if (packet.eop_cycle > request_cycle - settle)
        return OUTCOME_EITHER;
      reason = $sformatf("cell %0d of packet %0d complete since cycle %0d", cell_index, packet.id,
                         packet.eop_cycle);
      return OUTCOME_GRANT;
    endfunction

    function void request_made(int queue);
      if (queue < NUM_QUEUES)
        outstanding[queue]++;
    endfunction

    function void request_resolved(int queue, bit grant);
      if (queue < NUM_QUEUES) begin
        outstanding[queue]--;
        if (grant)
          granted[queue]++;
      end
    endfunction

    // Expected qstat_nonempty bit of a settled queue, or -1 where the specification leaves it open
    function int nonempty_expected(int queue);
      if (remaining(queue) <= 0)
        return 0;
      if (drops_allowed || head_started(queue))
        return -1;
      return 1;
    endfunction

    // Check a cell presented for a grant on a queue, and return an empty string when it is right
    function string present(int queue, logic [DATA_W-1:0] data, bit eop, bit error, output inject_e inject);
      mmu_packet packet;
      int skip;
      int cell_index;
      string text;
      mmu_packet_list packets = queue_packets[queue];
      inject = INJECT_NONE;
      if (packets.size() == 0)
        return $sformatf("queue %0d presented a cell but holds no packet", queue);

      // Learn whole-packet drops from the first cell of a later packet
      skip = 0;
      if (packets.at(0).delivered == 0 && drops_allowed) begin
        skip = -1;
        for (int index = 0; index < packets.size(); index++) begin
          if (packets.at(index).inject[0] != INJECT_DOUBLE && packets.at(index).data[0] === data) begin
            skip = index;
            break;
          end
        end
        if (skip < 0)
          skip = 0;
      end
      for (int index = 0; index < skip; index++) begin
        packet = packets.pop();
        removed_cells[queue] += packet.length;
        dropped_cells[queue] += packet.length;
        packets_dropped++;
      end

      packet = packets.at(0);
      cell_index = packet.delivered;
      inject = packet.inject[cell_index];
      text = "";
      if (eop !== (cell_index == packet.length - 1))
        text = $sformatf("eop %0b, expected %0b", eop, cell_index == packet.length - 1);
      else if (error !== (inject == INJECT_DOUBLE))
        text = $sformatf("error %0b, expected %0b", error, inject == INJECT_DOUBLE);
      else if (inject != INJECT_DOUBLE && data !== packet.data[cell_index])
        text = describe_data_mismatch(queue, data, packet.data[cell_index]);
      if (text != "")
        return $sformatf("queue %0d packet %0d (port %0d, %0d cells) cell %0d: %s", queue, packet.id,
                         packet.write_port, packet.length, cell_index, text);

      packet.delivered++;
      cells_delivered++;
      if (inject == INJECT_SINGLE)
        cells_corrected++;
      if (inject == INJECT_DOUBLE)
        cells_uncorrectable++;
      if (packet.delivered == packet.length) begin
        void'(packets.pop());
        removed_cells[queue] += packet.length;
        packets_delivered++;
      end
      return "";
    endfunction

    // Name the cell that came instead, by its serial number in data word 0
    function string describe_data_mismatch(int queue, logic [DATA_W-1:0] data, logic [DATA_W-1:0] expected);
      int bits = 0;
      int first = -1;
      string found = "unknown cell";
      mmu_packet_list packets = queue_packets[queue];
      mmu_packet candidate;
      for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
        if (data[bit_index] !== expected[bit_index]) begin
          bits++;
          if (first < 0)
            first = bit_index;
        end
      end
      for (int index = 0; index < packets.size(); index++) begin
        candidate = packets.at(index);
        foreach (candidate.data[position])
          if (candidate.data[position] === data)
            found = $sformatf("cell %0d of packet %0d in this queue", position, candidate.id);
      end
      return $sformatf("data differs in %0d bits from bit %0d (serial %0d, expected %0d), it is the %s",
                       bits, first, data[31:0], expected[31:0], found);
    endfunction

    // Count every packet left after a drain as dropped, and a started one as lost cells
    function string close_queues();
      mmu_packet packet;
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        while (queue_packets[queue].size() > 0) begin
          packet = queue_packets[queue].pop();
          if (packet.delivered > 0)
            return $sformatf("queue %0d: packet %0d stopped after %0d of %0d cells", queue, packet.id,
                             packet.delivered, packet.length);
          if (!drops_allowed)
            return $sformatf("queue %0d: packet %0d of %0d cells (last cell written in cycle %0d) was never delivered",
                             queue, packet.id, packet.length, packet.eop_cycle);
          removed_cells[queue] += packet.length;
          dropped_cells[queue] += packet.length;
          packets_dropped++;
        end
      end
      return "";
    endfunction

    // Cells held by the buffer as far as the writes, transfers and known drops tell
    function int cells_stored(int transferred);
      int dropped = 0;
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        dropped += dropped_cells[queue];
      return cells_kept - transferred - dropped;
    endfunction
  endclass

endpackage
