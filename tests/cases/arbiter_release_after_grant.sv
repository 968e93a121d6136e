// ============================================================================
// arbiter_release_after_grant.sv : grant released in its first cycle
// ============================================================================

`timescale 1ns / 1ps

module arbiter_release_after_grant;

  logic            clk             = 1'b0;
  logic            rst_n           = 1'b0;
  logic            bp_edge         = 1'b0;
  logic [3:0][1:0] priority_level  = {2'd3, 2'd2, 2'd1, 2'd0};
  logic [3:0][7:0] fairness_limit  = {4{8'd16}};
  logic [3:0]      burst_cap       = 4'd4;
  logic [3:0]      request         = '0;
  logic [3:0]      request_delayed = '0;
  logic [3:0][3:0] request_entry   = '0;
  logic [3:0]      release_grant   = '0;
  logic [3:0][7:0] entry_tagged    = '0;
  logic [3:0]      tag_grantable   = '0;
  logic [3:0]      error_owed      = '0;
  logic [3:0]      grant;
  logic            grant_start;
  logic            grant_delayed;
  logic [3:0]      grant_entry;
  logic            grant_tag_held;

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    bp_edge <= ~bp_edge;
  end

  cx_retry_arbiter #(
    .DTT_ENTRIES (8)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .bp_edge         (bp_edge),
    .priority_level  (priority_level),
    .fairness_limit  (fairness_limit),
    .burst_cap       (burst_cap),
    .request         (request),
    .request_delayed (request_delayed),
    .request_entry   (request_entry),
    .release_grant   (release_grant),
    .entry_tagged    (entry_tagged),
    .tag_grantable   (tag_grantable),
    .error_owed      (error_owed),
    .grant           (grant),
    .grant_start     (grant_start),
    .grant_delayed   (grant_delayed),
    .grant_entry     (grant_entry),
    .grant_tag_held  (grant_tag_held)
  );

  // Inputs change on the falling edge, clear of the sampling edge
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Posted request of master 1
    repeat (2) @(negedge clk);
    request[1] = 1'b1;
    do begin
      @(negedge clk);
    end while (!grant_start);

    // Release in the first grant cycle, which no front end does
    release_grant = grant;
    @(negedge clk);
    release_grant = '0;
    request       = '0;

    repeat (4) @(negedge clk);
    $display("no assertion failed");
    $finish;
  end

endmodule
