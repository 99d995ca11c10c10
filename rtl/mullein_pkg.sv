// ============================================================================
// mullein_pkg.sv
// Solver sizes, step timing and column placement
// ============================================================================

package mullein_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int DEFAULT_LANES = 4;
  localparam int ROWS          = 24;
  localparam int ELEMENTS      = 18;

  // --------------------------------------------------------------------------
  // Step timing
  // --------------------------------------------------------------------------

  // Idle cycles between the last read of one step and the first of the next.
  localparam int TURNAROUND = 12;

  // Edges from the last issued read to the last history write of a step.
  localparam int DRAIN = 16;

  // Edges from an issued read to the cycle in which its lane sum is complete.
  localparam int LANE_LATENCY = 6;

  // Edges from an issued configuration access to its read data at the sequencer.
  localparam int CFG_LATENCY = 5;

  // --------------------------------------------------------------------------
  // Column placement
  // --------------------------------------------------------------------------

  // Columns a lane holds (K).
  function automatic int columns_per_lane(int lanes);
    return (ROWS + lanes - 1) / lanes;
  endfunction

  // Element table entries a lane holds.
  function automatic int elements_per_lane(int lanes);
    return (ELEMENTS + lanes - 1) / lanes;
  endfunction

  // Slots of a lane that hold element histories, always the lowest slots.
  function automatic int history_slots(int lanes, int lane);
    return (ELEMENTS - lane + lanes - 1) / lanes;
  endfunction

  // Slots of a lane that hold a column of the matrix.
  function automatic int column_slots(int lanes, int lane);
    return (ROWS - lane + lanes - 1) / lanes;
  endfunction

  // Slots of a lane that hold external sources, above the history slots.
  function automatic int source_slots(int lanes, int lane);
    return column_slots(lanes, lane) - history_slots(lanes, lane);
  endfunction

endpackage
