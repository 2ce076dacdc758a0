// Reset synchronizer: both edges of an asynchronous reset pass two flops of the clock.
module pmon_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync                  // active high, for synchronous resets
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so that no register sees the reset change inside its setup window.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_async_n;
    stage2 <= stage1;
  end

  // Scan test drives the reset straight from the pin.
  assign rst_sync = test_mode ? ~rst_async_n : stage2;

endmodule
