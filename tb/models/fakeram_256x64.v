// Behavioural model of the kit's 256x64 macro: a write replaces the word
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];
  integer memory_index;
  integer seen_generation;
  integer i;

  function [63:0] garbage;
    input dummy;
    begin
      if ($test$plusargs("ram_x"))
        garbage = 64'bx;
      else
        garbage = {$urandom, $urandom};
    end
  endfunction

  // The map memories are told apart by their instance names
  function integer index_of_path;
    input dummy;
    reg [8*256-1:0] path;
    integer k;
    begin
      $sformat(path, "%m");
      index_of_path = -1;
      for (k = 0; k + 7 <= 256; k = k + 1) begin
        if (path[8 * k +: 56] == "u_map_0")
          index_of_path = 0;
        if (path[8 * k +: 56] == "u_map_1")
          index_of_path = 1;
      end
    end
  endfunction

  initial begin
    memory_index = index_of_path(0);
    seen_generation = 0;
    for (i = 0; i < 256; i = i + 1)
      mem[i] = garbage(0);
    rd_out = garbage(0);
  end

  always @(posedge clk) begin
    if (memory_index >= 0 && seen_generation != memory_preload::map_generation) begin
      for (i = 0; i < 256; i = i + 1)
        if (memory_preload::map_write[memory_index][i])
          mem[i] = memory_preload::map_image[memory_index][i];
      seen_generation = memory_preload::map_generation;
    end
    if (ce_in === 1'b1)
      memory_preload::enables[memory_preload::ENABLES_MAP] = memory_preload::enables[memory_preload::ENABLES_MAP] + 1;
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= garbage(0);
    end else if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= garbage(0);
  end

endmodule
