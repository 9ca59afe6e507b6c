// ----------------------------------------------------------------
// macro_access_pkg.sv  Selected clock edges of the SRAM models
// ----------------------------------------------------------------

package macro_access_pkg;

  localparam int HIT    = 0;
  localparam int BEND   = 1;
  localparam int OFFSET = 2;

  // Edges by macro kind and port, summed over the instances of a kind
  longint unsigned selects [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};

endpackage
