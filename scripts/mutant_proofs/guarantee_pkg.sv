// Descriptor guarantee for the mirror proofs

package guarantee_pkg;
  import syrk_jobs_pkg::*;

  localparam int C = 6;

  // Take the tile that the mirror reads last: the highest set, else tile 0
  function automatic logic [2:0] last_tile(input logic [7:0] tiles);
    last_tile = 3'd0;
    for (int tile = 0; tile < 8; tile++) begin
      if (tiles[tile])
        last_tile = 3'(tile);
    end
  endfunction

  // Check that a panel's last descriptor ends with the table's last job
  function automatic logic last_job_in_last_tile(input logic [2:0] ng, input logic [7:0] tiles,
                                                 input logic [7:0][6:0] job, input logic last);
    last_job_in_last_tile = !last || job[last_tile(tiles)] == job_count(C, ng) - 7'd1;
  endfunction

endpackage
