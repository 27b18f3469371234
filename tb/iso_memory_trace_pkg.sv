// Particle buffer read trace
package iso_memory_trace_pkg;

  int unsigned reads = 0;
  int unsigned first_reads = 0;
  realtime first_read_time = -1.0;

  // Count reads, and once per edge the reads of address 0
  function automatic void note_read(logic [5:0] address);
    reads = reads + 1;
    if (address == 6'd0 && $realtime != first_read_time) begin
      first_reads = first_reads + 1;
      first_read_time = $realtime;
    end
  endfunction

endpackage
