// Unit testbench for the credit-link ends: hold, credits up to 15, link down and up
`timescale 1ns/1ps
module hgs_link_tb #(
  parameter int DELAY = 3
);

  // a credit loop of 2*DELAY+1 cycles keeps a beat a cycle with 9 credits
  localparam bit FULL_RATE = (2 * DELAY + 1) <= 9;

  logic clk = 1'b0;
  always #0.3545 clk = ~clk;

  int errors = 0;
  int cycle  = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // sender end
  logic       tx_rst_n;
  logic       tx_cfg_valid;
  logic       tx_up;
  logic       tx_peer_up;
  logic       tx_credit;
  logic       tx_send;
  logic       tx_live;
  logic [3:0] tx_count;
  logic       tx_want;
  logic [15:0] tx_seq;
  logic [7:0]  tx_epoch;

  // receiver end
  logic       rx_rst_n;
  logic       rx_cfg_valid;
  logic       rx_up;
  logic       rx_peer_up;
  logic       rx_beat;
  logic [15:0] rx_beat_seq;
  logic [7:0]  rx_beat_epoch;
  logic [3:0] rx_limit;
  logic [3:0] rx_occupancy;
  logic       rx_live;
  logic       rx_accept;
  logic       rx_credit;
  logic       rx_drain;

  hgs_link_up u_tx_link_up (.clk(clk), .rst_n(tx_rst_n), .cfg_valid(tx_cfg_valid), .up(tx_up));
  hgs_link_up u_rx_link_up (.clk(clk), .rst_n(rx_rst_n), .cfg_valid(rx_cfg_valid), .up(rx_up));

  hgs_credit_tx #(.COUNT_WIDTH(4)) u_tx (
    .clk(clk), .rst_n(tx_rst_n), .up(tx_up), .peer_up(tx_peer_up), .credit(tx_credit),
    .send(tx_send), .live(tx_live), .count(tx_count)
  );

  hgs_credit_rx u_rx (
    .clk(clk), .rst_n(rx_rst_n), .up(rx_up), .peer_up(rx_peer_up), .limit(rx_limit),
    .occupancy(rx_occupancy), .beat(rx_beat), .live(rx_live), .accept(rx_accept), .credit(rx_credit)
  );

  // wires between the ends, each a fixed delay with port registers at both ends
  logic [DELAY-1:0]  up_fwd;
  logic [DELAY-1:0]  up_back;
  logic [DELAY-1:0]  credit_back;
  logic [DELAY-1:0]  beat_fwd;
  logic [15:0]       seq_fwd [DELAY];
  logic [7:0]        epoch_fwd [DELAY];

  always @(posedge clk) begin
    up_fwd      <= {up_fwd[DELAY-2:0], tx_up};
    up_back     <= {up_back[DELAY-2:0], rx_up};
    credit_back <= {credit_back[DELAY-2:0], rx_credit && rx_rst_n};
    beat_fwd    <= {beat_fwd[DELAY-2:0], tx_send && tx_rst_n};
    seq_fwd[0]  <= tx_seq;
    epoch_fwd[0] <= tx_epoch;
    for (int i = 1; i < DELAY; i++) begin
      seq_fwd[i]   <= seq_fwd[i-1];
      epoch_fwd[i] <= epoch_fwd[i-1];
    end
  end
  assign rx_peer_up  = up_fwd[DELAY-1];
  assign rx_beat     = beat_fwd[DELAY-1];
  assign rx_beat_seq = seq_fwd[DELAY-1];
  assign rx_beat_epoch = epoch_fwd[DELAY-1];
  assign tx_peer_up  = up_back[DELAY-1];
  assign tx_credit   = credit_back[DELAY-1];

  // sender: sends whenever it may and wants to
  assign tx_send = tx_want && tx_live && (tx_count != 4'd0);
  always @(posedge clk) begin
    if (!tx_rst_n) tx_seq <= 16'd0;
    else if (tx_send) tx_seq <= tx_seq + 16'd1;
  end
  logic tx_rst_seen;
  always @(posedge clk) begin
    tx_rst_seen <= !tx_rst_n;
    if (!tx_rst_n && !tx_rst_seen) tx_epoch <= tx_epoch + 8'd1;
  end

  // receiver buffer of up to 15 beats, drained when rx_drain
  int          buffer_size;
  int          buffer_count;
  logic [15:0] expected_seq;
  int          received;
  int          dropped_down;
  logic rx_leave;
  assign rx_leave     = rx_drain && (buffer_count + int'(rx_accept)) > 0;
  assign rx_occupancy = 4'(buffer_count) + 4'(rx_accept) - 4'(rx_leave);
  always @(posedge clk) begin
    if (!rx_rst_n) begin
      buffer_count <= 0;
    end else begin
      // an arriving beat may leave at once when the buffer is empty
      buffer_count <= buffer_count + int'(rx_accept) - int'(rx_leave);
      if (buffer_count + int'(rx_accept) > buffer_size) begin
        $display("BENCH FAIL cycle %0d: receiver buffer overfilled (%0d)", cycle, buffer_count + 1);
        errors++;
      end
    end
  end

  // order: accepted beats of one sender epoch follow each other, unless the
  // receiver was reset and discarded some in between
  logic       relink;
  logic [7:0] expected_epoch;
  always @(posedge clk) begin
    if (!rx_rst_n) relink <= 1'b1;
    if (rx_accept) begin
      if (!relink && rx_beat_epoch == expected_epoch && rx_beat_seq != expected_seq) begin
        $display("BENCH FAIL cycle %0d: beat %0d arrived, expected %0d", cycle, rx_beat_seq, expected_seq);
        errors++;
      end
      if (!relink && rx_beat_epoch != expected_epoch && rx_beat_seq != 16'd0) begin
        $display("BENCH FAIL cycle %0d: new sender epoch starts at beat %0d", cycle, rx_beat_seq);
        errors++;
      end
      expected_seq   <= rx_beat_seq + 16'd1;
      expected_epoch <= rx_beat_epoch;
      relink <= 1'b0;
      received++;
    end
    if (rx_beat && !(rx_up && rx_peer_up)) begin
      dropped_down++;
      if (rx_accept) begin
        $display("BENCH FAIL cycle %0d: beat accepted while the link was down", cycle);
        errors++;
      end
    end
  end

  // up must stay low for 32 cycles after the configuration copy arrives
  int tx_cfg_cycle;
  always @(posedge clk) begin
    if (tx_rst_n && tx_cfg_valid && tx_cfg_cycle < 0) tx_cfg_cycle <= cycle;
    if (!tx_rst_n) tx_cfg_cycle <= -1;
    if (tx_up && !tx_rst_n) begin
      // registered: up may still be high in the first cycle of reset
    end
    if (tx_up && tx_cfg_cycle >= 0 && cycle - tx_cfg_cycle < 32) begin
      $display("BENCH FAIL cycle %0d: up high %0d cycles after configuration", cycle, cycle - tx_cfg_cycle);
      errors++;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  int sent_start;
  int received_start;
  int up_cycle;

  initial begin
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_cfg_valid = 1'b0;
    rx_cfg_valid = 1'b0;
    tx_want = 1'b1;
    rx_drain = 1'b1;
    rx_limit = 4'd9;
    buffer_size = 9;
    tx_cfg_cycle = -1;
    tx_epoch = 8'd0;
    expected_epoch = 8'd0;
    received = 0;
    dropped_down = 0;
    relink = 1'b1;
    expected_seq = 16'd0;
    run(5);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    // hold: up waits for the configuration and then 32 cycles
    run(50);
    check(!tx_up && !rx_up, "up rose without a configuration copy");
    check(tx_count == 4'd0, "credits before the link came up");
    @(negedge clk);
    tx_cfg_valid = 1'b1;
    rx_cfg_valid = 1'b1;
    up_cycle = cycle;
    wait (tx_up);
    check(cycle - up_cycle >= 32 && cycle - up_cycle <= 34, "up did not rise 32 cycles after configuration");
    $display("link up %0d cycles after configuration", cycle - up_cycle);

    // full rate with 9 credits
    run(40);
    check(tx_count <= 4'd9, "sender holds more credits than the limit");
    sent_start = int'(tx_seq);
    run(200);
    $display("limit 9: %0d beats in 200 cycles", int'(tx_seq) - sent_start);
    if (FULL_RATE) check(int'(tx_seq) - sent_start >= 198, "limit 9 does not sustain a beat a cycle");

    // limit 3: slower, nothing lost
    rx_limit = 4'd3;
    run(40);
    check(tx_count <= 4'd3, "sender holds more than 3 credits with limit 3");
    sent_start = int'(tx_seq);
    run(200);
    $display("limit 3: %0d beats in 200 cycles", int'(tx_seq) - sent_start);
    check(int'(tx_seq) - sent_start <= 200 * 3 / (2 * DELAY + 1) + 3, "limit 3 faster than its credits allow");
    check(int'(tx_seq) - sent_start >= 200 * 3 / (2 * DELAY + 1) - 3, "limit 3 slower than its credit loop");

    // receiver stalls: sender must stop, buffer never over the limit
    rx_limit = 4'd9;
    rx_drain = 1'b0;
    run(60);
    check(buffer_count == 9, "receiver buffer did not fill to its limit");
    check(tx_count == 4'd0, "sender kept credits against a full receiver");
    rx_drain = 1'b1;
    run(60);

    // drain and compare counts
    tx_want = 1'b0;
    run(30);
    check(received == int'(tx_seq), "beats lost with the link up");
    check(buffer_count == 0, "receiver buffer did not drain");

    // 15 credits, the most that a sender counts: the count holds at 15
    rx_limit = 4'd15;
    buffer_size = 15;
    run(2 * DELAY + 20);
    check(tx_count == 4'd15, "sender does not hold 15 credits");
    run(40);
    check(tx_count == 4'd15, "sender count moved while idle at 15 credits");
    tx_want = 1'b1;
    sent_start = int'(tx_seq);
    run(200);
    $display("limit 15: %0d beats in 200 cycles", int'(tx_seq) - sent_start);
    if (FULL_RATE) check(int'(tx_seq) - sent_start >= 198, "limit 15 does not sustain a beat a cycle");
    rx_drain = 1'b0;
    run(60);
    check(buffer_count == 15, "receiver buffer did not fill to 15");
    check(tx_count == 4'd0, "sender kept credits against a full receiver of 15");
    rx_drain = 1'b1;
    run(60);
    tx_want = 1'b0;
    run(30);
    check(received == int'(tx_seq), "beats lost with 15 credits");
    check(tx_count == 4'd15, "sender did not get its 15 credits back");
    rx_limit = 4'd9;
    tx_want = 1'b1;

    // receiver reset in mid-traffic
    run(20);
    @(negedge clk);
    rx_rst_n = 1'b0;
    run(3);
    @(negedge clk);
    rx_rst_n = 1'b1;
    run(DELAY + 2);
    check(!tx_live && tx_count == 4'd0, "sender still live after the receiver's reset");
    check(!rx_up, "receiver up high right after its reset");
    wait (rx_up);
    up_cycle = cycle;
    run(DELAY + 4);
    check(tx_live, "sender not live after the receiver came back");
    sent_start = int'(tx_seq);
    received_start = received;
    run(100);
    check(int'(tx_seq) - sent_start >= (FULL_RATE ? 95 : 40), "traffic did not resume after the receiver's reset");

    // sender reset in mid-traffic: beats in flight are discarded at the receiver
    @(negedge clk);
    tx_rst_n = 1'b0;
    run(2);
    @(negedge clk);
    tx_rst_n = 1'b1;
    run(DELAY + 2);
    check(!rx_live, "receiver still live after the sender's reset");
    check(u_rx.given == 4'd0, "receiver kept given credits while the link was down");
    check(!tx_up, "sender up before its hold ended");
    wait (tx_up);
    run(DELAY + 4);
    check(rx_live && tx_live, "link not live after the sender came back");
    check(tx_seq < 16'(DELAY + 8), "sender did not start from zero credits");
    sent_start = int'(tx_seq);
    received_start = received;
    run(100);
    tx_want = 1'b0;
    run(30);
    check(received - received_start == int'(tx_seq) - sent_start, "beats lost after the sender's reset");
    check(tx_count == 4'd9, "sender did not get its 9 credits back");

    // both ends reset together, then configuration arrives late at one end
    @(negedge clk);
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_cfg_valid = 1'b0;
    run(2);
    @(negedge clk);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    run(60);
    check(rx_up && !tx_up && !tx_live && !rx_live, "link live before both ends were up");
    @(negedge clk);
    tx_cfg_valid = 1'b1;
    tx_want = 1'b1;
    wait (tx_up);
    run(DELAY + 4);
    sent_start = int'(tx_seq);
    received_start = received;
    run(100);
    tx_want = 1'b0;
    run(30);
    check(int'(tx_seq) - sent_start >= (FULL_RATE ? 90 : 40), "traffic did not start after the late configuration");
    check(received - received_start == int'(tx_seq) - sent_start, "beats lost after the late configuration");

    $display("received %0d beats, %0d discarded while down", received, dropped_down);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
