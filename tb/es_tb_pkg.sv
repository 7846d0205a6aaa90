package es_tb_pkg;
  import es_pkg::*;

  `include "es_condition_set.svh"
  `include "es_lane_part.svh"
  `include "es_slice.svh"
  `include "es_model.svh"
  `include "es_scoreboard.svh"
  `include "es_stimulus.svh"
endpackage
