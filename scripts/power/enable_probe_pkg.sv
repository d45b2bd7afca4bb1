package enable_probe_pkg;

  bit counting = 1'b0;

endpackage
