// Map image that the testbench can place in the map memories without the register port
package memory_preload;
  bit [63:0] map_image [2][256];
  bit map_write [2][256];
  int map_generation = 0;
endpackage
