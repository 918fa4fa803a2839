// Bank unit testbench

// Soft-error requests to the SRAM models
package mmu_bank_tb_upset;
  int           request = 0;
  int           width = 0;
  logic [7:0]   index;
  logic [127:0] word;
  logic [127:0] flip;
  int           hits;
endpackage

// Flip bits of the macro word that holds the expected value. The macro is found by its
// contents, because the mutant build flattens the bank and renames the macro instances.
module mmu_bank_tb_upset_128;
  import mmu_bank_tb_upset::*;

  always @(request) begin
    if (width == 128 && fakeram_256x128.mem[index] == word) begin
      fakeram_256x128.mem[index] = word ^ flip;
      hits++;
    end
  end
endmodule

module mmu_bank_tb_upset_64;
  import mmu_bank_tb_upset::*;

  always @(request) begin
    if (width == 64 && fakeram_256x64.mem[index] == word[63:0]) begin
      fakeram_256x64.mem[index] = word[63:0] ^ flip[63:0];
      hits++;
    end
  end
endmodule

bind fakeram_256x128 mmu_bank_tb_upset_128 u_upset ();
bind fakeram_256x64 mmu_bank_tb_upset_64 u_upset ();

module mmu_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mmu_pkg::*;

  localparam int RANDOM_CYCLES = 6000;
  localparam int LOW_FREE_ROUNDS = 100;
  localparam int LWQ_CYCLES = 1500;
  localparam int LWQ_SLOTS = 12;
  localparam int LINK_SLOTS = 24;
  localparam int LWQ_HOLD_LEVEL = 13;

  // Data as written and the bits that differ in the macros
  typedef struct {
    logic [DATA_W-1:0]  data;
    logic [DATA_W-1:0]  data_flip;
    logic [CHECK_W-1:0] check_flip;
  } cell_t;

  typedef struct {
    logic [BANK_CELL_W-1:0] address;
    cell_t                  contents;
  } read_t;

  typedef struct {
    logic [DATA_W-1:0] data;
    logic [1:0]        inject;
    logic              half;
  } write_t;

  logic                   clk;
  logic                   rst_n;
  logic [3:0]             scan_out;
  logic                   wr_valid;
  logic                   wr_port;
  logic [1:0]             wr_inject;
  logic [DATA_W-1:0]      wr_data0;
  logic [DATA_W-1:0]      wr_data1;
  logic                   alloc_valid;
  logic [BANK_CELL_W-1:0] alloc_cell;
  logic                   rc_valid;
  logic [BANK_CELL_W-1:0] rc_cell;
  logic                   rc_data;
  logic                   rc_link;
  logic                   rd_valid;
  logic [DATA_W-1:0]      rd_data;
  logic                   rd_error;
  logic                   rd_corrected;
  logic                   lr_valid;
  logic [LINK_W-1:0]      lr_value;
  logic                   lw0_valid;
  logic [BANK_CELL_W-1:0] lw0_slot;
  logic [LINK_W-1:0]      lw0_value;
  logic                   lw1_valid;
  logic [BANK_CELL_W-1:0] lw1_slot;
  logic [LINK_W-1:0]      lw1_value;
  logic [3:0]             free_valid;
  logic [BANK_CELL_W-1:0] free_cell [4];
  logic [8:0]             free_a;
  logic [8:0]             free_b;
  logic                   init_done;
  logic                   lwq_hold;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  bit checking = 1'b0;

  // Reference state
  cell_t                  stored [int];
  logic [LINK_W-1:0]      link_model [512];
  bit                     link_known [512];
  int                     in_use [2];
  int                     released [2];
  int                     last_free_cycle = -100;
  int                     lwq_count = 0;
  int                     lowest_free = 256;
  int                     blocked_writes = 0;
  logic [1:0]             lwq_lanes = 2'b00;
  write_t                 expected_alloc [int];
  read_t                  expected_read [int];
  logic [LINK_W-1:0]      expected_link [int];
  bit                     link_checked [int];
  int                     writes_in_cycle [int];
  logic [BANK_CELL_W-1:0] busy_cells [$];
  logic [BANK_CELL_W-1:0] ready_cells [$];

  always begin
    clk = 1'b0;
    #0.5;
    clk = 1'b1;
    #0.5;
  end

  mmu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .wr_valid     (wr_valid),
    .wr_port      (wr_port),
    .wr_inject    (wr_inject),
    .wr_data0     (wr_data0),
    .wr_data1     (wr_data1),
    .alloc_valid  (alloc_valid),
    .alloc_cell   (alloc_cell),
    .rc_valid     (rc_valid),
    .rc_cell      (rc_cell),
    .rc_data      (rc_data),
    .rc_link      (rc_link),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .rd_corrected (rd_corrected),
    .lr_valid     (lr_valid),
    .lr_value     (lr_value),
    .lw0_valid    (lw0_valid),
    .lw0_slot     (lw0_slot),
    .lw0_value    (lw0_value),
    .lw1_valid    (lw1_valid),
    .lw1_slot     (lw1_slot),
    .lw1_value    (lw1_value),
    .ft0_valid    (free_valid[0]),
    .ft0_cell     (free_cell[0]),
    .ft1_valid    (free_valid[1]),
    .ft1_cell     (free_cell[1]),
    .fq0_valid    (free_valid[2]),
    .fq0_cell     (free_cell[2]),
    .fq1_valid    (free_valid[3]),
    .fq1_cell     (free_cell[3]),
    .free_a       (free_a),
    .free_b       (free_b),
    .init_done    (init_done),
    .lwq_hold     (lwq_hold)
  );

  // Codec under direct test
  logic [DATA_W-1:0]  codec_data;
  logic [CHECK_W-1:0] codec_check;
  logic [DATA_W-1:0]  codec_bad_data;
  logic [CHECK_W-1:0] codec_bad_check;
  logic [DATA_W-1:0]  codec_out;
  logic               codec_corrected;
  logic               codec_uncorrectable;

  bank_ecc_encode u_encode (
    .data  (codec_data),
    .check (codec_check)
  );

  bank_ecc_decode u_decode (
    .data           (codec_bad_data),
    .check          (codec_bad_check),
    .corrected_data (codec_out),
    .corrected      (codec_corrected),
    .uncorrectable  (codec_uncorrectable)
  );

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("  FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] value;
    for (int word = 0; word < DATA_W / 32; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // Compute the check bits of a cell
  function automatic logic [CHECK_W-1:0] encode(logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] value;
    for (int code = 0; code < 8; code++) begin
      for (int row = 0; row < 8; row++) begin
        value[8*code + row] = ^(data[64*code +: 64] & bank_ecc_pkg::HSIAO_ROW[row]);
      end
    end
    return value;
  endfunction

  // Map the write-port injection to the data bits it flips
  function automatic logic [DATA_W-1:0] injected_flip(logic [1:0] inject);
    logic [DATA_W-1:0] flip;
    flip = '0;
    flip[0] = |inject;
    flip[1] = inject[1];
    return flip;
  endfunction

  // Find whether any code of a cell holds one or two flipped bits
  function automatic void classify(cell_t held, output bit single, output bit double);
    single = 1'b0;
    double = 1'b0;
    for (int code = 0; code < 8; code++) begin
      int errors;
      errors = $countones(held.data_flip[64*code +: 64]) + $countones(held.check_flip[8*code +: 8]);
      single |= errors == 1;
      double |= errors == 2;
    end
  endfunction

  // Flip bits of one macro word and check that exactly one macro held it
  task automatic upset_word(int width, logic [7:0] index, logic [127:0] word, logic [127:0] flip, string name);
    mmu_bank_tb_upset::width = width;
    mmu_bank_tb_upset::index = index;
    mmu_bank_tb_upset::word = word;
    mmu_bank_tb_upset::flip = flip;
    mmu_bank_tb_upset::hits = 0;
    mmu_bank_tb_upset::request++;
    #0.01;
    check(mmu_bank_tb_upset::hits == 1,
          $sformatf("upset found %0s word %0h in %0d macros", name, index, mmu_bank_tb_upset::hits));
    mmu_bank_tb_upset::width = 0;
  endtask

  // Flip stored bits of a cell in its half's macros, as a soft error would
  task automatic upset(logic [BANK_CELL_W-1:0] address, logic [DATA_W-1:0] data_flip, logic [CHECK_W-1:0] check_flip);
    cell_t              held;
    logic [DATA_W-1:0]  held_data;
    logic [CHECK_W-1:0] held_check;
    held = stored[int'(address)];
    held_data = held.data ^ held.data_flip;
    held_check = encode(held.data) ^ held.check_flip;
    for (int slice = 0; slice < 4; slice++) begin
      if (data_flip[128*slice +: 128] != '0) begin
        upset_word(128, address[7:0], held_data[128*slice +: 128], data_flip[128*slice +: 128],
                   $sformatf("data %0d", slice));
      end
    end
    if (check_flip != '0) begin
      upset_word(64, address[7:0], 128'(held_check), 128'(check_flip), "check");
    end
    stored[int'(address)].data_flip = held.data_flip ^ data_flip;
    stored[int'(address)].check_flip = held.check_flip ^ check_flip;
  endtask

  // Clear the inputs for the next cycle
  task automatic idle_inputs();
    wr_valid = 1'b0;
    wr_port = 1'b0;
    wr_inject = 2'b00;
    rc_valid = 1'b0;
    rc_cell = '0;
    rc_data = 1'b0;
    rc_link = 1'b0;
    lw0_valid = 1'b0;
    lw0_slot = '0;
    lw0_value = '0;
    lw1_valid = 1'b0;
    lw1_slot = '0;
    lw1_value = '0;
    free_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      free_cell[lane] = '0;
    end
  endtask

  // Present a write of given data on a random bus
  task automatic drive_write_data(logic [DATA_W-1:0] data, logic [1:0] inject);
    write_t request;
    request.data = data;
    request.inject = inject;
    request.half = 1'bx;
    wr_valid = 1'b1;
    wr_port = 1'($urandom_range(1));
    wr_inject = inject;
    wr_data0 = wr_port ? random_data() : request.data;
    wr_data1 = wr_port ? request.data : random_data();
    expected_alloc[cycle + 2] = request;
    writes_in_cycle[cycle] = 1;
  endtask

  task automatic drive_write(logic [1:0] inject);
    drive_write_data(random_data(), inject);
  endtask

  // Present a read command
  task automatic drive_read(logic [BANK_CELL_W-1:0] address, bit data, bit link);
    rc_valid = 1'b1;
    rc_cell = address;
    rc_data = data;
    rc_link = link;
    if (data) begin
      read_t request;
      request.address = address;
      request.contents = stored[int'(address)];
      expected_read[cycle + 4] = request;
    end
  endtask

  // Present link writes and update the model, lane 1 after lane 0
  task automatic drive_link_write(int lane, logic [BANK_CELL_W-1:0] slot, logic [LINK_W-1:0] value);
    if (lane == 0) begin
      lw0_valid = 1'b1;
      lw0_slot = slot;
      lw0_value = value;
    end else begin
      lw1_valid = 1'b1;
      lw1_slot = slot;
      lw1_value = value;
    end
    link_model[slot] = value;
    link_known[slot] = 1'b1;
  endtask

  // Present a free on one lane
  task automatic drive_free(logic [1:0] lane, logic [BANK_CELL_W-1:0] address);
    free_valid[lane] = 1'b1;
    free_cell[lane] = address;
    stored.delete(int'(address));
    in_use[address[8]]--;
    released[address[8]]++;
    last_free_cycle = cycle;
  endtask

  // Finish the cycle and check every output
  task automatic step();
    logic [1:0] lanes;
    bit         data_read;
    bit         read_half;
    lanes = {lw1_valid, lw0_valid};
    data_read = rc_valid && rc_data;
    read_half = rc_cell[8];

    // Resolve a link read against every write of its own cycle
    if (rc_valid && rc_link) begin
      expected_link[cycle + 3] = link_model[rc_cell];
      link_checked[cycle + 3] = link_known[rc_cell];
    end

    @(posedge clk);
    #0.1;
    cycle++;

    // Skip the cycles before the registered reset reaches the outputs
    if (!checking) begin
      idle_inputs();
      return;
    end

    // Choose the expected half from the read and the counts shown in the write's macro cycle
    if (expected_alloc.exists(cycle + 1)) begin
      expected_alloc[cycle + 1].half = data_read ? !read_half : (free_b > free_a);
    end

    // Allocation
    check(alloc_valid == expected_alloc.exists(cycle), "alloc_valid timing");
    if (alloc_valid && expected_alloc.exists(cycle)) begin
      write_t request;
      request = expected_alloc[cycle];
      check(!$isunknown(alloc_cell), "alloc_cell known");
      check(!stored.exists(int'(alloc_cell)), $sformatf("address %0h allocated while in use", alloc_cell));
      check(alloc_cell[8] == request.half, $sformatf("write takes half %0d", request.half));
      stored[int'(alloc_cell)] = '{data: request.data, data_flip: injected_flip(request.inject), check_flip: '0};
      in_use[alloc_cell[8]]++;
      ready_cells.push_back(alloc_cell);
      expected_alloc.delete(cycle);
    end

    // Cell read
    check(rd_valid == expected_read.exists(cycle), "rd_valid timing");
    if (rd_valid && expected_read.exists(cycle)) begin
      read_t request;
      bit    single;
      bit    double;
      request = expected_read[cycle];
      classify(request.contents, single, double);
      if (double) begin
        check(rd_error && rd_corrected == single,
              $sformatf("cell %0h double error flagged, error %0d corrected %0d", request.address, rd_error, rd_corrected));
      end else begin
        check(rd_data == request.contents.data, $sformatf("cell %0h data%0s", request.address, single ? " corrected" : ""));
        check(!rd_error && rd_corrected == single,
              $sformatf("cell %0h flags, error %0d corrected %0d", request.address, rd_error, rd_corrected));
      end
      expected_read.delete(cycle);
    end

    // Link return
    check(lr_valid == expected_link.exists(cycle), "lr_valid timing");
    if (lr_valid && expected_link.exists(cycle)) begin
      if (link_checked[cycle]) begin
        check(lr_value == expected_link[cycle],
              $sformatf("link return %0h expected %0h", lr_value, expected_link[cycle]));
      end
      expected_link.delete(cycle);
      link_checked.delete(cycle);
    end

    // Link-write queue hold, counted from the lanes one cycle behind the pins
    lwq_count = lwq_count - (lwq_count > 0 ? 1 : 0) + int'(lwq_lanes[0]) + int'(lwq_lanes[1]);
    lwq_lanes = lanes;
    check(lwq_hold == (lwq_count >= LWQ_HOLD_LEVEL), $sformatf("lwq_hold %0d with %0d entries", lwq_hold, lwq_count));
    check(lwq_count <= LWQ_DEPTH, "link-write queue within depth");

    // Free counts never above the truth, and exact once frees have settled
    if (init_done) begin
      int truth_a;
      int truth_b;
      truth_a = 256 - in_use[0];
      truth_b = 256 - in_use[1];
      check(int'(free_a) <= truth_a && int'(free_b) <= truth_b,
            $sformatf("free %0d/%0d above truth %0d/%0d", free_a, free_b, truth_a, truth_b));
      if (cycle - last_free_cycle > 16) begin
        check(int'(free_a) == truth_a && int'(free_b) == truth_b,
              $sformatf("free %0d/%0d settled at truth %0d/%0d", free_a, free_b, truth_a, truth_b));
      end
    end

    check(scan_out == 4'b0000, "scan_out tied low");
    idle_inputs();
  endtask

  // Allow a write only when both halves keep a free address for it
  function automatic bit write_allowed();
    int estimate;
    estimate = (free_a < free_b ? int'(free_a) : int'(free_b));
    if (writes_in_cycle.exists(cycle - 1)) begin
      estimate--;
    end
    return estimate >= 1;
  endfunction

  task automatic drain(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // Take a address out of the readable pool
  function automatic logic [BANK_CELL_W-1:0] take_cell(int index);
    logic [BANK_CELL_W-1:0] address;
    address = ready_cells[index];
    ready_cells.delete(index);
    return address;
  endfunction

  // Write a batch of cells, upset them in the macros, read them back and free them
  task automatic upset_batch(cell_t cases [$]);
    logic [BANK_CELL_W-1:0] cells [$];
    int first;
    first = ready_cells.size();
    foreach (cases[index]) begin
      drive_write_data(cases[index].data, 2'b00);
      step();
    end
    drain(3);
    check(ready_cells.size() == first + cases.size(),
          $sformatf("upset batch of %0d cells allocated %0d", cases.size(), ready_cells.size() - first));
    for (int index = 0; index < cases.size(); index++) begin
      cells.push_back(ready_cells[first + index]);
    end
    repeat (cases.size()) begin
      void'(ready_cells.pop_back());
    end

    foreach (cells[index]) begin
      upset(cells[index], cases[index].data_flip, cases[index].check_flip);
    end
    foreach (cells[index]) begin
      drive_read(cells[index], 1'b1, 1'b0);
      step();
    end
    drain(5);

    for (int index = 0; index < cells.size(); index += 4) begin
      for (int lane = 0; lane < 4 && index + lane < cells.size(); lane++) begin
        drive_free(2'(lane), cells[index + lane]);
      end
      step();
    end
  endtask

  // Run upset cases in batches of 32 cells
  task automatic upset_sweep(cell_t cases [$]);
    while (cases.size() > 0) begin
      cell_t batch [$];
      while (cases.size() > 0 && batch.size() < 32) begin
        batch.push_back(cases.pop_front());
      end
      upset_batch(batch);
    end
  endtask

  // Choose a readable cell of one half, or -1
  function automatic int pick_cell(bit half);
    int candidates [$];
    foreach (ready_cells[index]) begin
      if (ready_cells[index][8] == half) begin
        candidates.push_back(index);
      end
    end
    return candidates.size() > 0 ? candidates[$urandom_range(candidates.size() - 1)] : -1;
  endfunction

  initial begin
    int start;
    int failed_before;
    logic [BANK_CELL_W-1:0] address;
    logic [BANK_CELL_W-1:0] cell_a;
    logic [BANK_CELL_W-1:0] cell_b;
    bit found_a;
    bit found_b;

    in_use[0] = 0;
    in_use[1] = 0;
    for (int slot = 0; slot < 512; slot++) begin
      link_known[slot] = 1'b0;
    end
    released[0] = 0;
    released[1] = 0;
    wr_data0 = '0;
    wr_data1 = '0;
    idle_inputs();

    // Reset and initialization, with the bank's own checks off until its state is reset
    $display("reset and free-list initialization");
    $assertoff(0, dut);
    #0.1;
    rst_n = 1'b0;
    drain(3);
    checking = 1'b1;
    $asserton(0, dut);
    drain(7);
    rst_n = 1'b1;
    start = cycle;
    while (!init_done && cycle - start < 300) begin
      check(free_a <= 9'd256 && free_b <= 9'd256, "free count in range during initialization");
      step();
    end
    check(init_done, "init_done rises");
    check(cycle - start >= 128 && cycle - start <= 134, $sformatf("init_done after %0d cycles", cycle - start));
    $display("  init_done %0d cycles after reset", cycle - start);
    drain(4);
    check(free_a == 9'd256 && free_b == 9'd256, $sformatf("free counts %0d/%0d after initialization", free_a, free_b));

    // Write cells, alternating the half by reading the other one
    $display("writes, half choice and read back");
    failed_before = failed;
    for (int index = 0; index < 8; index++) begin
      drive_write(2'b00);
      step();
    end
    drain(4);
    check(ready_cells.size() == 8, "eight cells allocated");
    found_a = 1'b0;
    found_b = 1'b0;
    cell_a = '0;
    cell_b = '0;
    foreach (ready_cells[index]) begin
      if (ready_cells[index][8]) begin
        cell_b = ready_cells[index];
        found_b = 1'b1;
      end else begin
        cell_a = ready_cells[index];
        found_a = 1'b1;
      end
    end
    check(found_a && found_b, "writes use both halves");
    for (int index = 0; index < 8; index++) begin
      bit read_half;
      read_half = index[0];
      drive_read(read_half ? cell_b : cell_a, 1'b1, 1'b0);
      drive_write(2'b00);
      step();
    end
    drain(8);
    foreach (ready_cells[index]) begin
      drive_read(ready_cells[index], 1'b1, 1'b0);
      step();
    end
    drain(8);
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Injected errors
    $display("ECC single and double errors through the bank");
    failed_before = failed;
    for (int inject = 1; inject < 4; inject++) begin
      drive_write(2'(inject));
      step();
      drain(3);
      address = ready_cells[ready_cells.size() - 1];
      drive_read(address, 1'b1, 1'b0);
      step();
      drain(5);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Soft errors in the macros at every bit of every code, with the stored bit at 0 and at 1
    $display("ECC soft errors in the SRAM, every single-bit position");
    failed_before = failed;
    begin
      cell_t cases [$];
      for (int position = 0; position < 72; position++) begin
        for (int code = 0; code < 8; code++) begin
          for (int value = 0; value < 2; value++) begin
            cell_t entry;
            entry.data = random_data();
            entry.data_flip = '0;
            entry.check_flip = '0;
            if (position < 64) begin
              entry.data[64*code + position] = 1'(value);
              entry.data_flip[64*code + position] = 1'b1;
            end else begin
              entry.check_flip[8*code + position - 64] = 1'b1;
            end
            cases.push_back(entry);
          end
        end
      end
      upset_sweep(cases);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Every pair of a data bit and a check bit, in all eight codes of each cell
    $display("ECC soft errors in the SRAM, data and check bit pairs");
    failed_before = failed;
    begin
      cell_t cases [$];
      for (int position = 0; position < 64; position++) begin
        for (int row = 0; row < 8; row++) begin
          cell_t entry;
          entry.data = random_data();
          entry.data_flip = '0;
          entry.check_flip = '0;
          for (int code = 0; code < 8; code++) begin
            entry.data_flip[64*code + (position + 8*code) % 64] = 1'b1;
            entry.check_flip[8*code + (row + code) % 8] = 1'b1;
          end
          cases.push_back(entry);
        end
      end
      upset_sweep(cases);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Random pairs of any two bits in one code
    $display("ECC soft errors in the SRAM, random pairs in one code");
    failed_before = failed;
    begin
      cell_t cases [$];
      for (int pair = 0; pair < 256; pair++) begin
        cell_t entry;
        int code;
        int first;
        int second;
        code = $urandom_range(7);
        first = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        entry.data = random_data();
        entry.data_flip = '0;
        entry.check_flip = '0;
        if (first < 64) entry.data_flip[64*code + first] = 1'b1;
        else entry.check_flip[8*code + first - 64] = 1'b1;
        if (second < 64) entry.data_flip[64*code + second] = 1'b1;
        else entry.check_flip[8*code + second - 64] = 1'b1;
        cases.push_back(entry);
      end
      upset_sweep(cases);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Every single-bit error and a sample of double errors in the codec
    $display("ECC codec sweep");
    failed_before = failed;
    for (int trial = 0; trial < 4; trial++) begin
      codec_data = random_data();
      #0.01;
      codec_bad_data = codec_data;
      codec_bad_check = codec_check;
      #0.01;
      check(codec_out == codec_data && !codec_corrected && !codec_uncorrectable, "codec clean word");
      for (int position = 0; position < DATA_W + CHECK_W; position++) begin
        codec_bad_data = codec_data;
        codec_bad_check = codec_check;
        if (position < DATA_W) begin
          codec_bad_data[position] = ~codec_data[position];
        end else begin
          codec_bad_check[position - DATA_W] = ~codec_check[position - DATA_W];
        end
        #0.01;
        check(codec_out == codec_data && codec_corrected && !codec_uncorrectable,
              $sformatf("codec single error at %0d", position));
      end
      for (int pair = 0; pair < 200; pair++) begin
        int code;
        int first;
        int second;
        code = $urandom_range(7);
        first = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        codec_bad_data = codec_data;
        codec_bad_check = codec_check;
        if (first < 64) codec_bad_data[64*code + first] = ~codec_data[64*code + first];
        else codec_bad_check[8*code + first - 64] = ~codec_check[8*code + first - 64];
        if (second < 64) codec_bad_data[64*code + second] = ~codec_data[64*code + second];
        else codec_bad_check[8*code + second - 64] = ~codec_check[8*code + second - 64];
        #0.01;
        check(!codec_corrected && codec_uncorrectable, $sformatf("codec double error %0d,%0d", first, second));
      end
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Link write, forwarding and read order
    $display("link writes, forwarding and reads");
    failed_before = failed;
    drive_link_write(0, 9'h011, 12'h811);
    drive_link_write(1, 9'h012, 12'h012);
    step();
    drain(6);
    drive_read(9'h011, 1'b0, 1'b1);
    step();
    drive_read(9'h012, 1'b0, 1'b1);
    step();
    // Return the write presented with the read
    drive_link_write(0, 9'h011, 12'h123);
    drive_read(9'h011, 1'b0, 1'b1);
    step();
    // Ignore a write presented one cycle after the read
    drive_read(9'h012, 1'b0, 1'b1);
    step();
    drive_link_write(0, 9'h012, 12'h456);
    step();
    drain(6);
    drive_read(9'h012, 1'b0, 1'b1);
    step();
    // Prefer lane 1 over lane 0 in one cycle
    drive_link_write(0, 9'h013, 12'h0AA);
    drive_link_write(1, 9'h013, 12'h0BB);
    drive_read(9'h013, 1'b0, 1'b1);
    step();
    drain(6);
    drive_read(9'h013, 1'b0, 1'b1);
    step();
    // Forward the newest of several queued writes
    for (int index = 0; index < 4; index++) begin
      drive_link_write(0, 9'h020 + 9'(index), 12'h200 + 12'(index));
      drive_link_write(1, 9'h021, 12'h300 + 12'(index));
      step();
    end
    drive_read(9'h021, 1'b0, 1'b1);
    step();
    drive_read(9'h020, 1'b0, 1'b1);
    step();
    drive_read(9'h022, 1'b0, 1'b1);
    step();
    drain(12);
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Fill the link-write queue and watch the hold
    $display("link-write queue hold");
    failed_before = failed;
    begin
      bit seen_hold;
      seen_hold = 1'b0;
      for (int index = 0; index < 14; index++) begin
        drive_link_write(0, 9'(9'h040 + 2 * index), 12'(index));
        drive_link_write(1, 9'(9'h041 + 2 * index), 12'(index + 16));
        step();
        seen_hold |= lwq_hold;
      end
      check(seen_hold, "lwq_hold asserted");
      drain(24);
      check(!lwq_hold, "lwq_hold released");
      for (int index = 0; index < 28; index++) begin
        drive_read(9'(9'h040 + index), 1'b0, 1'b1);
        step();
      end
      drain(4);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Fill the link-write queue to its depth with each pattern of lanes, then read every
    // slot while it is queued, newest first, and again from the register file
    $display("link-write queue depth and forwarding from every entry");
    failed_before = failed;
    begin
      logic [BANK_CELL_W-1:0] slot;
      logic [BANK_CELL_W-1:0] first;
      int deepest;
      slot = 9'h100;
      deepest = 0;
      for (int pattern = 0; pattern < 3; pattern++) begin
        first = slot;
        for (int index = 0; index < 60 && lwq_count < LWQ_DEPTH - 2; index++) begin
          bit lane0;
          bit lane1;
          lane0 = !(pattern == 1 && index % 3 == 2);
          lane1 = !(pattern == 2 && index % 3 == 2);
          if (lane0) begin
            drive_link_write(0, slot, 12'(slot) ^ 12'hA5A);
            slot++;
          end
          if (lane1) begin
            drive_link_write(1, slot, 12'(slot) ^ 12'h5A5);
            slot++;
          end
          step();
          deepest = lwq_count > deepest ? lwq_count : deepest;
        end
        for (int read = int'(slot) - 1; read >= int'(first); read--) begin
          drive_read(9'(read), 1'b0, 1'b1);
          step();
        end
        drain(24);
        for (int read = int'(first); read < int'(slot); read++) begin
          drive_read(9'(read), 1'b0, 1'b1);
          step();
        end
        drain(4);
      end
      check(deepest >= LWQ_DEPTH - 2, $sformatf("link-write queue reached %0d entries", deepest));
      $display("  deepest link-write queue %0d entries", deepest);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Hold the link-write queue near its depth with random lanes, writing a few slots many
    // times while a link read of one of them competes every cycle, then read every slot back
    // from the register file
    $display("link-write queue at its high entries, %0d cycles", LWQ_CYCLES);
    failed_before = failed;
    begin
      int deepest;
      int high_cycles;
      deepest = 0;
      high_cycles = 0;
      for (int index = 0; index < LWQ_CYCLES; index++) begin
        int  settled;
        int  room;
        bit  lane0;
        bit  lane1;
        settled = lwq_count - (lwq_count > 0 ? 1 : 0) + int'(lwq_lanes[0]) + int'(lwq_lanes[1]);
        room = LWQ_DEPTH - settled + (settled > 0 ? 1 : 0);
        lane0 = room >= 1 && (settled < 12 || $urandom_range(99) < 60);
        lane1 = room >= (lane0 ? 2 : 1) && (settled < 12 || $urandom_range(99) < 60);
        if (lane0) begin
          drive_link_write(0, 9'h180 + 9'($urandom_range(LWQ_SLOTS - 1)), 12'($urandom));
        end
        if (lane1) begin
          drive_link_write(1, 9'h180 + 9'($urandom_range(LWQ_SLOTS - 1)), 12'($urandom));
        end
        drive_read(9'h180 + 9'($urandom_range(LWQ_SLOTS - 1)), 1'b0, 1'b1);
        step();
        deepest = lwq_count > deepest ? lwq_count : deepest;
        high_cycles += lwq_count >= 12 ? 1 : 0;
      end
      drain(24);
      for (int slot = 0; slot < LWQ_SLOTS; slot++) begin
        drive_read(9'h180 + 9'(slot), 1'b0, 1'b1);
        step();
      end
      drain(4);
      check(deepest == LWQ_DEPTH, $sformatf("link-write queue reached %0d entries", deepest));
      $display("  deepest link-write queue %0d entries, %0d cycles at 12 or more", deepest, high_cycles);
    end
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Free pushes on all four lanes, both halves
    $display("free-list pushes and counts");
    failed_before = failed;
    while (ready_cells.size() > 0) begin
      for (int lane = 0; lane < 4 && ready_cells.size() > 0; lane++) begin
        drive_free(2'(lane), take_cell($urandom_range(ready_cells.size() - 1)));
      end
      step();
    end
    drain(12);
    check(free_a == 9'd256 && free_b == 9'd256, $sformatf("free counts %0d/%0d after freeing every address", free_a, free_b));
    $display("  %0s", failed == failed_before ? "ok" : "errors");

    // Pop mostly one half while few cells are free and both halves take single frees, so that
    // the prefetch must choose between two nearly empty pop buffers
    $display("free-list prefetch with few free cells, %0d rounds", LOW_FREE_ROUNDS);
    failed_before = failed;
    begin
      int fills;
      int lowest;
      lowest = 256;
      for (int round = 0; round < LOW_FREE_ROUNDS; round++) begin
        bit target;
        int level;
        target = round[0];
        level = $urandom_range(3, 8);

        // Bring both counts down with writes alone
        fills = 0;
        while ((int'(free_a) > level || int'(free_b) > level) && fills < 600) begin
          if (write_allowed()) begin
            drive_write(2'b00);
          end
          fills++;
          step();
        end

        // Read one half so that the write goes to the other, mostly the target half
        for (int index = 0; index < 32; index++) begin
          int                     read_index;
          int                     free_index;
          bit                     write_half;
          logic [BANK_CELL_W-1:0] read_cell;
          if (int'(free_a) < lowest) lowest = int'(free_a);
          if (int'(free_b) < lowest) lowest = int'(free_b);
          write_half = $urandom_range(99) < 80 ? target : !target;
          read_index = pick_cell(!write_half);
          if (write_allowed() && read_index >= 0) begin
            read_cell = take_cell(read_index);
            drive_write(2'b00);
            drive_read(read_cell, 1'b1, 1'b0);
            ready_cells.push_back(read_cell);
          end
          for (int half = 0; half < 2; half++) begin
            free_index = pick_cell(1'(half));
            if (free_index >= 0 && $urandom_range(99) < 60) begin
              drive_free(2'(half), take_cell(free_index));
            end
          end
          step();
        end
      end

      drain(8);
      while (ready_cells.size() > 0) begin
        for (int lane = 0; lane < 4 && ready_cells.size() > 0; lane++) begin
          drive_free(2'(lane), take_cell(0));
        end
        step();
      end
      drain(12);
      check(free_a == 9'd256 && free_b == 9'd256, $sformatf("free counts %0d/%0d after the prefetch rounds", free_a, free_b));
      $display("  %0s, lowest count %0d", failed == failed_before ? "ok" : "errors", lowest);
    end

    // Random traffic at the highest rates the specification allows
    $display("random traffic, %0d cycles", RANDOM_CYCLES);
    failed_before = failed;
    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      int phase;
      phase = (index / 500) % 4;

      // Writes as fast as the free counts allow, more in the filling phases
      if (int'(free_a) < lowest_free) lowest_free = int'(free_a);
      if (int'(free_b) < lowest_free) lowest_free = int'(free_b);
      if (!write_allowed()) begin
        blocked_writes++;
      end else if ($urandom_range(99) < (phase == 3 ? 30 : 95)) begin
        drive_write(2'b00);
      end

      // Reads of stored cells, each freed a little later
      if (ready_cells.size() > 0 && $urandom_range(99) < (phase == 1 ? 90 : 40)) begin
        address = take_cell($urandom_range(ready_cells.size() - 1));
        drive_read(address, 1'b1, 1'($urandom_range(1)));
        busy_cells.push_back(address);
      end else if ($urandom_range(99) < 30) begin
        drive_read(9'($urandom_range(LINK_SLOTS - 1)), 1'b0, 1'b1);
      end

      // Link writes to a few slots, stopped by the hold
      if (!lwq_hold && $urandom_range(99) < 50) begin
        drive_link_write(0, 9'($urandom_range(LINK_SLOTS - 1)), 12'($urandom));
      end
      if (!lwq_hold && $urandom_range(99) < 50) begin
        drive_link_write(1, 9'($urandom_range(LINK_SLOTS - 1)), 12'($urandom));
      end

      // Bursts of frees in the draining phases
      for (int lane = 0; lane < 4; lane++) begin
        if (busy_cells.size() > 4 && $urandom_range(99) < (phase >= 2 ? 90 : 20)) begin
          drive_free(2'(lane), busy_cells.pop_front());
        end
      end
      step();
    end
    drain(8);
    while (busy_cells.size() > 0 || ready_cells.size() > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (busy_cells.size() > 0) begin
          drive_free(2'(lane), busy_cells.pop_front());
        end else if (ready_cells.size() > 0) begin
          drive_free(2'(lane), take_cell(0));
        end
      end
      step();
    end
    drain(12);
    check(free_a == 9'd256 && free_b == 9'd256, $sformatf("free counts %0d/%0d after the drain", free_a, free_b));
    $display("  %0s, %0d cells freed in half A and %0d in half B, lowest count %0d, %0d cycles without a write",
             failed == failed_before ? "ok" : "errors", released[0], released[1], lowest_free, blocked_writes);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200000 * 1ns);
    $display("watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
