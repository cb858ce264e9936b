`timescale 1ns / 1ps

// test points after question 1 of "2021 Espressif Campus Recruitment, Chip Positions, Early Round:
// Questions Explained (Revised)": basic function (write and read timing,
// order, empty, full, protection when full or empty, reset) and asynchronous handling
// (gray pointers, synchronizer delay, both frequency ratios)
module fts_async_fifo_tb;

  localparam int WIDTH = 45;

  real  write_period = 0.941;
  real  read_period = 5.0;
  logic write_clk = 0;
  logic read_clk = 0;

  always begin
    #(write_period / 2.0);
    write_clk = ~write_clk;
  end

  always begin
    #(read_period / 2.0);
    read_clk = ~read_clk;
  end

  logic             write_rst_n = 0;
  logic             read_rst_n = 0;
  logic             write_valid = 0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 0;
  logic [WIDTH-1:0] read_data;

  fts_async_fifo #(
    .WIDTH (WIDTH)
  ) dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data)
  );

  int               failures = 0;
  int               checks = 0;
  logic [WIDTH-1:0] scoreboard [$];
  int               written = 0;
  int               read_count = 0;
  int               write_percent = 50;
  int               read_percent = 50;
  bit               writer_on = 0;
  bit               reader_on = 0;
  bit               judge = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH ERROR at %0t: %s", $time, text);
  endfunction

  // write side: a word enters when valid and ready meet at the edge, and a refused word is
  // held until taken (basic function 1, 6)
  bit drop_write = 0;

  always @(posedge write_clk) begin
    bit taken;
    taken = write_valid && write_ready;
    if (judge && taken) begin
      scoreboard.push_back(write_data);
      written++;
    end
    #0.05;
    if (judge && $isunknown(write_ready)) begin
      fail("write_ready unknown");
    end
    if (drop_write) begin
      write_valid = 0;
    end else if (write_valid && !taken) begin
      write_valid = 1;
    end else if (writer_on && $urandom_range(99) < write_percent) begin
      write_valid = 1;
      write_data = {$urandom, $urandom};
    end else begin
      write_valid = 0;
    end
  end

  // read side: the head word is shown with read_valid and leaves on ready (basic function 2, 3)
  always @(posedge read_clk) begin
    if (judge && read_rst_n && read_valid && read_ready) begin
      if (scoreboard.size() == 0) begin
        fail($sformatf("read %h from an empty FIFO", read_data));
      end else if (read_data != scoreboard[0]) begin
        fail($sformatf("read %h, expected %h", read_data, scoreboard[0]));
        void'(scoreboard.pop_front());
      end else begin
        void'(scoreboard.pop_front());
        checks++;
        read_count++;
      end
    end
    #0.05;
    if (judge && $isunknown(read_valid)) begin
      fail("read_valid unknown");
    end
    read_ready = reader_on && $urandom_range(99) < read_percent;
  end

  task automatic write_cycles(int count);
    repeat (count) @(posedge write_clk);
  endtask

  task automatic read_cycles(int count);
    repeat (count) @(posedge read_clk);
  endtask

  // both halves in reset, as the block resets them, with the halves released apart
  task automatic reset_both(bit write_first);
    writer_on = 0;
    reader_on = 0;
    drop_write = 1;
    write_cycles(2);
    read_cycles(2);
    judge = 0;
    write_rst_n = 0;
    read_rst_n = 0;
    read_cycles(6);
    write_cycles(6);
    if (write_first) begin
      write_rst_n = 1;
      read_cycles(2);
      read_rst_n = 1;
    end else begin
      read_rst_n = 1;
      write_cycles(3);
      write_rst_n = 1;
    end
    scoreboard.delete();
    read_cycles(4);
    write_cycles(4);
    drop_write = 0;
    judge = 1;

    // after reset: empty and not full (basic function 8)
    if (read_valid !== 1'b0) begin
      fail("read_valid not low after reset");
    end
    if (write_ready !== 1'b1) begin
      fail("write_ready not high after reset");
    end
    checks += 2;
  endtask

  // fill without reading: the FIFO takes its depth, then holds write_ready low and keeps its
  // contents while a write waits (basic function 5, 6)
  task automatic fill_and_drain();
    int depth;
    int start;
    int waited;
    reader_on = 0;
    read_cycles(4);
    start = written;
    write_percent = 100;
    writer_on = 1;
    write_cycles(40);
    writer_on = 0;
    depth = written - start;
    if (write_ready || !write_valid) begin
      fail("write_ready high with the FIFO full and nothing read");
    end
    if (depth < 4) begin
      fail($sformatf("FIFO holds %0d words, the ring needs 4", depth));
    end
    write_cycles(20);
    if (written - start != depth) begin
      fail("a word entered a full FIFO");
    end
    checks += 2;

    // drain: every word in order, then empty (basic function 3, 4, 7)
    reader_on = 1;
    read_percent = 100;
    waited = 0;
    while ((scoreboard.size() > 0 || write_valid) && waited < 2000) begin
      @(posedge write_clk);
      waited++;
    end
    read_cycles(8);
    if (scoreboard.size() != 0) begin
      fail($sformatf("%0d words left in the FIFO after the drain", scoreboard.size()));
    end
    if (read_valid) begin
      fail("read_valid high on an empty FIFO");
    end
    checks++;
    $display("depth %0d", depth);
  endtask

  // a word into an empty FIFO shows on the read side after the pointer synchronizer and
  // within a few read cycles (asynchronous handling 2)
  task automatic crossing_delay();
    int cycles;
    int start;
    reader_on = 0;
    read_cycles(8);
    start = written;
    write_percent = 100;
    @(posedge write_clk);
    writer_on = 1;
    @(posedge write_clk);
    writer_on = 0;
    cycles = 0;
    #0.1;
    while (read_valid !== 1'b1 && cycles < 20) begin
      @(posedge read_clk);
      #0.1;
      cycles++;
    end
    if (written != start + 1) begin
      fail("single word not written");
    end
    if (cycles < 1 || cycles > 4) begin
      fail($sformatf("word reached the read side after %0d read cycles", cycles));
    end
    checks++;
    reader_on = 1;
    read_percent = 100;
    read_cycles(4);
  endtask

  // random traffic long enough to wrap the pointers many times (asynchronous handling 1)
  task automatic traffic(int words, int write_chance, int read_chance);
    int start;
    int waited;
    start = read_count;
    write_percent = write_chance;
    read_percent = read_chance;
    writer_on = 1;
    reader_on = 1;
    waited = 0;
    while (read_count < start + words && waited < 200000) begin
      @(posedge write_clk);
      waited++;
    end
    writer_on = 0;
    read_percent = 100;
    waited = 0;
    while ((scoreboard.size() > 0 || write_valid) && waited < 2000) begin
      @(posedge write_clk);
      waited++;
    end
    if (read_count < start + words || scoreboard.size() > 0) begin
      fail($sformatf("traffic stalled after %0d of %0d words", read_count - start, words));
    end
  endtask

  // reset with words in flight leaves no stale word behind (basic function 8)
  task automatic reset_in_traffic();
    write_percent = 80;
    read_percent = 30;
    writer_on = 1;
    reader_on = 1;
    write_cycles(60);
    reset_both(0);
    crossing_delay();
    traffic(50, 50, 50);
  endtask

  // one frequency ratio (asynchronous handling 3)
  task automatic ratio(real write_ns, real read_ns);
    write_period = write_ns;
    read_period = read_ns;
    $display("write period %0.3f ns, read period %0.3f ns", write_ns, read_ns);
    reset_both(1);
    crossing_delay();
    fill_and_drain();
    traffic(300, 90, 90);
    traffic(300, 30, 90);
    traffic(300, 90, 30);
    reset_in_traffic();
    fill_and_drain();
  endtask

  initial begin
    #300us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    ratio(0.941, 5.0);
    ratio(5.0, 1.0);
    ratio(1.0, 0.941);
    if (checks < 3000) begin
      fail($sformatf("only %0d checks", checks));
    end
    $display("%0d checks", checks);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
