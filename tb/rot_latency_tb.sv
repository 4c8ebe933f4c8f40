`timescale 1ns/1ps

module rot_latency_tb;

  localparam int BLOCKS = 16;             // blocks a tile row at TILE_W = 128
  localparam int READ_TO_VALID = 5;       // br_valid in cycle t, bd_valid in cycle t+5
  localparam int LATENCY_LIMIT = 8;

  // round-robin cases, a lane granted alone and then the lanes that request in one cycle
  localparam int       ALONE_FIRST [8] = '{1, 2, 3, 0, 0, 2, 3, 1};
  localparam bit [3:0] TOGETHER [8] = '{4'b0101, 4'b1011, 4'b1111, 4'b1111, 4'b0011, 4'b1100, 4'b0110, 4'b1001};

  // SETTINGS
  real   period_ns;
  int    extra_bank;                      // bank whose return path gets extra stages, 8 for all
  int    extra_cycles;
  int    errors = 0;

  // CLOCK AND PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;
  wire  [7:0]  stat_free;

  logic        alloc_req [4];
  wire         alloc_grant [4];
  wire  [2:0]  alloc_bank [4];
  logic        free_valid [4];
  logic [2:0]  free_bank [4];
  logic        bw_valid [4];
  logic [2:0]  bw_bank [4];
  logic [7:0]  bw_addr [4];
  logic [63:0] bw_data [4];
  logic        br_valid [4];
  logic [2:0]  br_bank [4];
  logic [7:0]  br_addr [4];
  logic [1:0]  br_rot [4];
  wire         bd_valid [4];
  wire  [63:0] bd_data [4];

`define LANE_PORTS(n) \
    .l``n``_alloc_req   (alloc_req[n]), \
    .l``n``_alloc_grant (alloc_grant[n]), \
    .l``n``_alloc_bank  (alloc_bank[n]), \
    .l``n``_free_valid  (free_valid[n]), \
    .l``n``_free_bank   (free_bank[n]), \
    .l``n``_bw_valid    (bw_valid[n]), \
    .l``n``_bw_bank     (bw_bank[n]), \
    .l``n``_bw_addr     (bw_addr[n]), \
    .l``n``_bw_data     (bw_data[n]), \
    .l``n``_br_valid    (br_valid[n]), \
    .l``n``_br_bank     (br_bank[n]), \
    .l``n``_br_addr     (br_addr[n]), \
    .l``n``_br_rot      (br_rot[n]), \
    .l``n``_bd_valid    (bd_valid[n]), \
    .l``n``_bd_data     (bd_data[n])

  rot_buffer dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    `LANE_PORTS(0),
    `LANE_PORTS(1),
    `LANE_PORTS(2),
    `LANE_PORTS(3),
    .stat_free (stat_free)
  );

`undef LANE_PORTS

  // LANE DATA REGISTERS
  // Reads of the bank under test reach the data register through extra_cycles more stages.
  longint      cycle;
  logic        path_valid [4];
  logic [63:0] path_data [4];
  logic        data_valid [4];
  logic [63:0] data_q [4];
  longint      launch_cycle [4];
  longint      valid_cycle [4];
  longint      capture_cycle [4];
  int          read_bank [4];
  int          grants [4] = '{0, 0, 0, 0};
  int          grant_bank [4];
  logic        request_open [4];
  logic [READ_TO_VALID-1:0] read_history [4];

  always @(posedge clk)
    cycle <= cycle + 1;

  for (genvar n = 0; n < 4; n++) begin : lane
    logic        delay_valid [0:7];
    logic [63:0] delay_data [0:7];
    logic [63:0] held_data;
    logic [2:0]  held_bank;

    always_comb begin
      if (extra_cycles > 0 && (extra_bank == 8 || extra_bank == read_bank[n])) begin
        path_valid[n] = delay_valid[extra_cycles - 1];
        path_data[n] = delay_data[extra_cycles - 1];
      end else begin
        path_valid[n] = bd_valid[n];
        path_data[n] = bd_data[n];
      end
    end

    always @(posedge clk) begin
      delay_valid[0] <= bd_valid[n];
      delay_data[0] <= bd_data[n];
      for (int i = 1; i < 8; i++) begin
        delay_valid[i] <= delay_valid[i - 1];
        delay_data[i] <= delay_data[i - 1];
      end
      data_valid[n] <= path_valid[n];
      if (path_valid[n]) begin
        data_q[n] <= path_data[n];
        capture_cycle[n] <= cycle + 1;
      end
      if (bd_valid[n] === 1'b1)
        valid_cycle[n] <= cycle;
      if (rst_n && alloc_grant[n] === 1'b1) begin
        grants[n] <= grants[n] + 1;
        grant_bank[n] <= int'(alloc_bank[n]);
      end
    end

    // GRANT AND RETURN CHECKS
    // A request in the cycle of its lane's grant is a second request before that grant, so it opens nothing.
    always @(posedge clk) begin
      if (!rst_n) begin
        request_open[n] <= 1'b0;
        read_history[n] <= '0;
      end else begin
        if (alloc_grant[n] === 1'b1 && !request_open[n])
          fail($sformatf("lane %0d: alloc_grant without an open request", n));
        request_open[n] <= (alloc_grant[n] === 1'b1) ? 1'b0 : (request_open[n] | alloc_req[n]);
        if (bd_valid[n] !== read_history[n][READ_TO_VALID - 1])
          fail($sformatf("lane %0d: bd_valid %b, br_valid %0d cycles before was %b",
                         n, bd_valid[n], READ_TO_VALID, read_history[n][READ_TO_VALID - 1]));
        read_history[n] <= {read_history[n][READ_TO_VALID - 2:0], br_valid[n]};
      end
    end

    // HELD OUTPUTS
    // Between valids, bd_data keeps the last read's data and alloc_bank the last bank granted, both 0 after reset.
    always @(posedge clk) begin
      if (!rst_n) begin
        held_data <= 64'd0;
        held_bank <= 3'd0;
      end else begin
        if (bd_valid[n] !== 1'b1 && bd_data[n] !== held_data)
          fail($sformatf("lane %0d: bd_data changed to %h with bd_valid low, held %h", n, bd_data[n], held_data));
        if (alloc_grant[n] !== 1'b1 && alloc_bank[n] !== held_bank)
          fail($sformatf("lane %0d: alloc_bank changed to %0d with alloc_grant low, held %0d", n, alloc_bank[n],
                         held_bank));
        held_data <= bd_data[n];
        held_bank <= alloc_bank[n];
      end
    end
  end

  // Sequence steps run just after each edge and drive like the lane's registers.
  task automatic tick();
    @(posedge clk);
    #0.01;
  endtask

  // CHECKS
  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL latency at %t: %s", $realtime, reason);
  endtask

  function automatic logic [63:0] pattern(input int round, input int bank, input int address);
    logic [63:0] word;
    word = {8'(round), 8'(bank), 8'(address), 8'hA5, 8'(address * 37), 8'(bank * 29 + round), 8'(~address), 8'h3C};
    return word;
  endfunction

  // Block (R, C) of the rotated tile read with rotation r, from the stored pattern.
  function automatic logic [63:0] rotated(input int round, input int bank, input int address, input int rotation);
    int          row;
    int          column;
    int          source;
    logic [63:0] word;
    logic [63:0] result;
    row = address / BLOCKS;
    column = address % BLOCKS;
    case (rotation)
      1: source = (BLOCKS - 1 - column) * BLOCKS + row;
      2: source = (BLOCKS - 1 - row) * BLOCKS + (BLOCKS - 1 - column);
      3: source = column * BLOCKS + (BLOCKS - 1 - row);
      default: source = address;
    endcase
    word = pattern(round, bank, source);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        case (rotation)
          1: result[8 * y + x] = word[8 * (7 - x) + y];
          2: result[8 * y + x] = word[8 * (7 - y) + (7 - x)];
          3: result[8 * y + x] = word[8 * x + (7 - y)];
          default: result[8 * y + x] = word[8 * y + x];
        endcase
    return result;
  endfunction

  // ONE READ
  int latency_seen;
  int latency_table [4][8];

  // The read can share its cycle with a write of the same lane to the same bank.
  task automatic launch_read(input int lane, input int bank, input int address, input int rotation,
                             input bit with_write, input int write_address, input logic [63:0] write_data,
                             output int latency);
    longint start;
    tick();
    read_bank[lane] = bank;
    br_valid[lane] <= 1'b1;
    br_bank[lane] <= 3'(bank);
    br_addr[lane] <= 8'(address);
    br_rot[lane] <= 2'(rotation);
    if (with_write) begin
      bw_valid[lane] <= 1'b1;
      bw_bank[lane] <= 3'(bank);
      bw_addr[lane] <= 8'(write_address);
      bw_data[lane] <= write_data;
    end
    launch_cycle[lane] = cycle;
    start = cycle;
    tick();
    br_valid[lane] <= 1'b0;
    br_addr[lane] <= 8'(~address);
    bw_valid[lane] <= 1'b0;
    while (!data_valid[lane] && cycle < start + 24)
      tick();
    if (!data_valid[lane]) begin
      fail($sformatf("lane %0d bank %0d address %0d: no data within 24 cycles", lane, bank, address));
      latency = -1;
      return;
    end
    latency = int'(capture_cycle[lane] - launch_cycle[lane]);
    if (extra_cycles == 0 && valid_cycle[lane] - launch_cycle[lane] != READ_TO_VALID)
      fail($sformatf("lane %0d bank %0d: bd_valid %0d cycles after br_valid, expected %0d",
                     lane, bank, valid_cycle[lane] - launch_cycle[lane], READ_TO_VALID));
    if (latency_seen < 0)
      latency_seen = latency;
    else if (latency != latency_seen)
      fail($sformatf("lane %0d bank %0d: latency %0d cycles, other reads took %0d", lane, bank, latency, latency_seen));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("lane %0d bank %0d: latency %0d cycles, more than %0d", lane, bank, latency, LATENCY_LIMIT));
  endtask

  task automatic timed_read(input int lane, input int bank, input int address, input int rotation,
                            input logic [63:0] want, output int latency);
    launch_read(lane, bank, address, rotation, 1'b0, 0, 64'h0, latency);
    if (latency >= 0 && data_q[lane] !== want)
      fail($sformatf("lane %0d bank %0d address %0d rotation %0d: data %016h, expected %016h",
                     lane, bank, address, rotation, data_q[lane], want));
    repeat (4) tick();
  endtask

  // The read's data is undefined here, but it must come back at the fixed latency and the write must land.
  task automatic read_meets_write(input int lane, input int bank, input int read_address, input int write_address,
                                  input logic [63:0] write_data);
    int latency;
    launch_read(lane, bank, read_address, 0, 1'b1, write_address, write_data, latency);
    repeat (4) tick();
    timed_read(lane, bank, write_address, 0, write_data, latency);
  endtask

  task automatic foreign_write(input int lane, input int bank, input int address, input logic [63:0] data);
    tick();
    bw_valid[lane] <= 1'b1;
    bw_bank[lane] <= 3'(bank);
    bw_addr[lane] <= 8'(address);
    bw_data[lane] <= data;
    tick();
    bw_valid[lane] <= 1'b0;
  endtask

  // BANK POOL
  task automatic allocate(input int lane, input int want_bank);
    int granted;
    granted = grants[lane];
    tick();
    alloc_req[lane] <= 1'b1;
    tick();
    alloc_req[lane] <= 1'b0;
    repeat (24) begin
      tick();
      if (grants[lane] != granted)
        break;
    end
    if (grants[lane] != granted + 1)
      fail($sformatf("lane %0d: %0d grants for one request", lane, grants[lane] - granted));
    else if (grant_bank[lane] != want_bank)
      fail($sformatf("lane %0d granted bank %0d, the lowest free bank is %0d", lane, grant_bank[lane], want_bank));
    repeat (8) tick();
    if (grants[lane] != granted + 1)
      fail($sformatf("lane %0d: a second grant for one request", lane));
  endtask

  task automatic request(input int lane);
    tick();
    alloc_req[lane] <= 1'b1;
    tick();
    alloc_req[lane] <= 1'b0;
  endtask

  // Lanes in mask request in one cycle. Round-robin order starts after the lane granted last, and the
  // lowest free bank goes to each grant in turn, so the k-th lane in that order must get the k-th free bank.
  task automatic allocate_together(input logic [3:0] mask, input int last, input logic [7:0] free);
    int granted [4];
    int want [4];
    int bank;
    bank = 0;
    for (int i = 1; i <= 4; i++) begin
      int lane;
      lane = (last + i) % 4;
      want[lane] = -1;
      if (mask[lane]) begin
        while (!free[bank])
          bank++;
        want[lane] = bank;
        bank++;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      granted[lane] = grants[lane];
    tick();
    for (int lane = 0; lane < 4; lane++)
      alloc_req[lane] <= mask[lane];
    tick();
    for (int lane = 0; lane < 4; lane++)
      alloc_req[lane] <= 1'b0;
    repeat (40) tick();
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) begin
        if (grants[lane] != granted[lane] + 1)
          fail($sformatf("requests %04b after lane %0d: lane %0d got %0d grants", mask, last, lane,
                         grants[lane] - granted[lane]));
        else if (grant_bank[lane] != want[lane])
          fail($sformatf("requests %04b after lane %0d: lane %0d granted bank %0d, round-robin order gives bank %0d",
                         mask, last, lane, grant_bank[lane], want[lane]));
      end
  endtask

  task automatic free_bank_of(input int lane, input int bank);
    tick();
    free_valid[lane] <= 1'b1;
    free_bank[lane] <= 3'(bank);
    tick();
    free_valid[lane] <= 1'b0;
  endtask

  task automatic fill_banks(input int round, input int owner [8]);
    int count [4];
    for (int lane = 0; lane < 4; lane++)
      count[lane] = 0;
    for (int step = 0; step < 2 * BLOCKS * BLOCKS; step++) begin
      tick();
      for (int lane = 0; lane < 4; lane++) begin
        int bank;
        int seen;
        bank = -1;
        seen = 0;
        for (int b = 0; b < 8; b++)
          if (owner[b] == lane) begin
            if (seen == step / (BLOCKS * BLOCKS))
              bank = b;
            seen++;
          end
        bw_valid[lane] <= 1'b1;
        bw_bank[lane] <= 3'(bank);
        bw_addr[lane] <= 8'(step % (BLOCKS * BLOCKS));
        bw_data[lane] <= pattern(round, bank, step % (BLOCKS * BLOCKS));
      end
    end
    tick();
    for (int lane = 0; lane < 4; lane++)
      bw_valid[lane] <= 1'b0;
    repeat (8) tick();
  endtask

  // SEQUENCE
  initial begin
    int owner [8];
    int foreign [4];
    int latency;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("extra_bank=%d", extra_bank))
      extra_bank = -1;
    if (!$value$plusargs("extra_cycles=%d", extra_cycles))
      extra_cycles = extra_bank >= 0 ? 1 : 0;
    if (extra_cycles > 8)
      extra_cycles = 8;
    cycle = 0;
    latency_seen = -1;
    for (int lane = 0; lane < 4; lane++) begin
      alloc_req[lane] = 1'b0;
      free_valid[lane] = 1'b0;
      free_bank[lane] = '0;
      bw_valid[lane] = 1'b0;
      bw_bank[lane] = '0;
      bw_addr[lane] = '0;
      bw_data[lane] = '0;
      br_valid[lane] = 1'b0;
      br_bank[lane] = '0;
      br_addr[lane] = '0;
      br_rot[lane] = '0;
      read_bank[lane] = -1;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 200000);
        $display("BENCH FAIL latency: watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    repeat (12) tick();
    rst_n <= 1'b1;
    repeat (12) tick();
    if (stat_free !== 8'hFF)
      fail($sformatf("stat_free %02h after reset", stat_free));

    // Round k gives lane (k + j) % 4 banks 2j and 2j + 1, so every lane meets every bank.
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 4; j++) begin
        allocate((round + j) % 4, 2 * j);
        allocate((round + j) % 4, 2 * j + 1);
        owner[2 * j] = (round + j) % 4;
        owner[2 * j + 1] = (round + j) % 4;
      end
      if (stat_free !== 8'h00)
        fail($sformatf("stat_free %02h with every bank granted", stat_free));
      fill_banks(round, owner);

      // writes into the next lane's bank are dropped
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 8; bank++)
          if (owner[bank] == (lane + 1) % 4 && bank % 2 == round % 2)
            foreign[lane] = bank;
        foreign_write(lane, foreign[lane], 200 + lane, ~pattern(round, foreign[lane], 200 + lane));
      end
      repeat (4) tick();
      for (int lane = 0; lane < 4; lane++)
        timed_read((lane + 1) % 4, foreign[lane], 200 + lane, 0,
                   pattern(round, foreign[lane], 200 + lane), latency);

      for (int lane = 0; lane < 4; lane++)
        for (int bank = 0; bank < 8; bank++)
          if (owner[bank] == lane) begin
            timed_read(lane, bank, (bank * 37 + round * 11) % 256, 0,
                       pattern(round, bank, (bank * 37 + round * 11) % 256), latency);
            latency_table[lane][bank] = latency;
            $display("lane %0d bank %0d: read latency %0d cycles", lane, bank, latency);
            for (int rotation = 1; rotation < 4; rotation++)
              timed_read(lane, bank, (bank * 53 + rotation * 71 + round) % 256, rotation,
                         rotated(round, bank, (bank * 53 + rotation * 71 + round) % 256, rotation), latency);
            timed_read(lane, (bank + 2) % 8, bank * 5, 0, 64'h0, latency);
          end

      // a write and a read of one bank in one cycle, on one word and on two
      for (int bank = 0; bank < 8; bank++)
        read_meets_write(owner[bank], bank, 100 + bank, bank % 2 ? 110 + bank : 100 + bank,
                         ~pattern(round, bank, 0));

      for (int bank = 0; bank < 8; bank++)
        free_bank_of(owner[bank], bank);
      repeat (8) tick();
      if (stat_free !== 8'hFF)
        fail($sformatf("stat_free %02h after every bank was released", stat_free));

      // the lane that released a bank no longer owns it
      for (int bank = 0; bank < 8; bank++)
        timed_read(owner[bank], bank, (bank * 37 + round * 11) % 256, 0, 64'h0, latency);
    end

    // held-bank limit on every lane, with a release of another lane's bank and a repeated request
    for (int lane = 0; lane < 4; lane++) begin
      int granted;
      allocate(lane, 0);
      allocate(lane, 1);
      allocate((lane + 1) % 4, 2);
      granted = grants[lane];
      free_bank_of(lane, 2);
      repeat (8) tick();
      if (stat_free !== 8'hF8)
        fail($sformatf("stat_free %02h after lane %0d released bank 2 of lane %0d", stat_free, lane, (lane + 1) % 4));
      request(lane);
      repeat (6) tick();
      request(lane);
      repeat (30) tick();
      if (grants[lane] != granted)
        fail($sformatf("lane %0d granted a third bank", lane));
      free_bank_of(lane, 0);
      repeat (24) tick();
      if (grants[lane] != granted + 1 || grant_bank[lane] != 0)
        fail($sformatf("lane %0d after a release: %0d grants, bank %0d", lane, grants[lane] - granted,
                       grant_bank[lane]));
      free_bank_of(lane, 1);
      repeat (24) tick();
      if (grants[lane] != granted + 1)
        fail($sformatf("lane %0d: a second request before the grant was granted too", lane));
      free_bank_of(lane, 0);
      free_bank_of((lane + 1) % 4, 2);
      repeat (8) tick();
      if (stat_free !== 8'hFF)
        fail($sformatf("stat_free %02h after the limit test of lane %0d", stat_free, lane));
    end

    // round-robin order among lanes requesting in one cycle, after one lane was granted alone
    for (int k = 0; k < 8; k++) begin
      allocate(ALONE_FIRST[k], 0);
      allocate_together(TOGETHER[k], ALONE_FIRST[k], 8'hFE);
      free_bank_of(ALONE_FIRST[k], 0);
      for (int lane = 0; lane < 4; lane++)
        if (TOGETHER[k][lane])
          free_bank_of(lane, grant_bank[lane]);
      repeat (8) tick();
      if (stat_free !== 8'hFF)
        fail($sformatf("stat_free %02h after round-robin case %0d", stat_free, k));

      // the same requests again, after the last lane of the first group
      if (TOGETHER[k] == 4'b1111) begin
        allocate_together(TOGETHER[k], ALONE_FIRST[k], 8'hFF);
        for (int lane = 0; lane < 4; lane++)
          free_bank_of(lane, grant_bank[lane]);
        repeat (8) tick();
      end
    end

    $display("read latency from the lane's request register to its data register (cycles)");
    $display("          bank 0  1  2  3  4  5  6  7");
    for (int lane = 0; lane < 4; lane++)
      $display("  lane %0d       %0d  %0d  %0d  %0d  %0d  %0d  %0d  %0d", lane,
               latency_table[lane][0], latency_table[lane][1], latency_table[lane][2], latency_table[lane][3],
               latency_table[lane][4], latency_table[lane][5], latency_table[lane][6], latency_table[lane][7]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL latency: %0d errors", errors);
    end
  end

endmodule
