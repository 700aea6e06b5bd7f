// Log of stub bank writes for the input latency figure
`timescale 1ns/1ps

package tmc_bank_probe;

  realtime write_time[$];
  logic [63:0] write_data[$];

  // The caller passes $time in its own unit, which rounds to whole nanoseconds,
  // so we take the write time here instead.
  function automatic void note_write(string where, realtime t, logic [63:0] data);
    write_time.push_back($realtime);
    write_data.push_back(data);
  endfunction

endpackage
