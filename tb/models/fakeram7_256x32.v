// Behavioural model of the kit's 256x32 macro: a write replaces the word
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] mem [0:255];
  integer i;

  function [31:0] garbage;
    input dummy;
    integer k;
    begin
      if ($test$plusargs("ram_x"))
        garbage = {32{1'bx}};
      else
        for (k = 0; k < 32; k = k + 32)
          garbage[k +: 32] = $urandom;
    end
  endfunction

  initial begin
    for (i = 0; i < 256; i = i + 1)
      mem[i] = garbage(0);
    rd_out = garbage(0);
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1)
      memory_preload::enables[memory_preload::ENABLES_STATE] = memory_preload::enables[memory_preload::ENABLES_STATE] + 1;
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= garbage(0);
    end else if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= garbage(0);
  end

endmodule
