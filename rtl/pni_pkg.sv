package pni_pkg;

  // tone engines in each partition; the tone count is 512 times this
  localparam int ENGINES = 1;

  localparam int PARTS = 8;

endpackage
