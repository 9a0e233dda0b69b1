// Access and mismatch counts of every SRAM model, by instance name
package sram_watch_pkg;

  // Counting is on only inside the bench's window
  bit counting;

  int depth [string];
  int reads [string];
  int writes [string];
  int mismatches [string];

  function automatic void clear();
    foreach (depth[name]) begin
      reads[name] = 0;
      writes[name] = 0;
      mismatches[name] = 0;
    end
  endfunction

endpackage
