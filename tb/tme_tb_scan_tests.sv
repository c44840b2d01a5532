// ============================================================================
// tme_tb_scan_tests.sv
// Compaction scan period and ring wrap cases
// ============================================================================

module tme_tb_scan_tests;

  import tme_pkg::*;
  import tme_ref_pkg::*;

  // 64 groups of sixteen allocation bits and two cycles for the find
  localparam int SCAN_CYCLES = 66;

  // W with one receive ahead of the free slot
  localparam int WAIT_BOUND  = 165 + 14;

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Posts and matches of distinct keys until the tail reaches slot, from an
  // empty ring whose tail is at slot 0
  task automatic tail_to(int slot);
    for (int i = 0; i < slot; i++) begin
      void'(tme_tb.u_compaction.post(16'h00F0, 32'(i & 255), 32'(i >> 8)));
      void'(tme_tb.u_compaction.header(16'h00F0, 32'(i & 255), 32'(i >> 8)));
    end
    tme_tb.u_compaction.drain();
  endtask

  // A post is offered on a ring of 1,024 receives, and the receive after the
  // head is matched by a header offered delay cycles behind it. The time is
  // counted from the post's offer to its acceptance. The post is offered in
  // an even cycle of the bench, so that every call sees the same issue phase.
  // A post still waiting well past W is dropped by a match reset, and the
  // time is then -1.
  task automatic free_after_head(int position, int delay, output longint taken);
    int     head;
    longint offered;

    do
      @(negedge tme_tb.clk_match);
    while (tme_tb.u_traffic.cycle % 2 != 0);
    head = tme_tb.u_traffic.model.receive_slot(0);
    void'(tme_tb.u_compaction.fill_post(position));
    void'(tme_tb.u_compaction.match_slot((head + 1) % CAPACITY, delay));
    wait (tme_tb.u_traffic.post_valid);
    offered = tme_tb.u_traffic.cycle;

    tme_tb.u_compaction.wait_posts(delay + WAIT_BOUND + 100);
    if (tme_tb.u_traffic.posts_idle()) begin
      taken = tme_tb.u_traffic.last_post_cycle - offered;
      tme_tb.u_compaction.drain();
    end else begin
      taken = -1;
      tme_tb.note($sformatf("%s: post still waiting with slot %0d freed after the head at slot %0d",
                            tme_tb.u_compaction.label, (head + 1) % CAPACITY, head));
      tme_tb.pulse_match_reset();
      tme_tb.u_stimulus.wait_ready("compaction, post dropped");
    end
  endtask

  // ==========================================================================
  // Scan period and wrap
  // ==========================================================================

  // With no slot free, the unit scans again right after each scan, so the
  // scans that follow a post's offer start every 66 cycles. The first header
  // frees its slot after the first scan has passed it, and the second one
  // two scans later in its own wait, so the second post may be taken at most
  // two scans later than the first. With the head at slot 1,022 the freed slot
  // 1,023 is followed by the allocated slot 0, and with the head at slot
  // 1,023 the freed slot is slot 0 itself. A scan reaches slot 0 only
  // through its wrap from group 63 to group 0.
  task automatic scan_period();
    longint first;
    longint second;
    longint wrapped[2];

    tme_tb.u_compaction.step("compaction, scan period and wrap");
    tme_tb.u_compaction.fresh();
    tail_to(CAPACITY - 4);
    tme_tb.u_compaction.fill();

    free_after_head(1200, 24, first);
    if (first < 0)
      return;
    free_after_head(1201, 24 + 2 * SCAN_CYCLES, second);
    if (second < 0)
      return;
    tme_tb.u_compaction.check(second - first <= 2 * SCAN_CYCLES,
                              $sformatf("posts taken %0d and %0d cycles after their offer, %0d apart for two scans of %0d cycles",
                                        first, second, second - first, SCAN_CYCLES));

    foreach (wrapped[i]) begin
      free_after_head(1202 + i, 0, wrapped[i]);
      if (wrapped[i] < 0)
        return;
    end
    tme_tb.note($sformatf("compaction, scan period and wrap: posts taken %0d, %0d, %0d and %0d cycles after their offer",
                          first, second, wrapped[0], wrapped[1]));
  endtask

endmodule
