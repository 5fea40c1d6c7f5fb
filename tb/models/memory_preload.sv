// Map image that the testbench can place in the map memories without the register port, and the
// number of clock edges at which each kind of macro had its chip enable high, which the testbench
// reads to check that the arrays stay idle while the engine is (Requirements, targets: "arrays idle
// between scrub passes")
package memory_preload;
  bit [63:0] map_image [2][256];
  bit map_write [2][256];
  int map_generation = 0;

  localparam int ENABLES_MAP = 0;
  localparam int ENABLES_SIGNATURE = 1;
  localparam int ENABLES_STATE = 2;
  longint enables [3] = '{0, 0, 0};
endpackage
