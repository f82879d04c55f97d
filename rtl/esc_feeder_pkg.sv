package esc_feeder_pkg;

  // column tag carried with every beat of the column bus
  typedef struct packed {
    logic       velocity;
    logic [3:0] beat;
    logic       priming;
    logic       first_plane;
    logic       last_plane;
    logic       last_column;
    logic       last_cell;
    logic [6:0] column;
    logic [3:0] height;
    logic [1:0] pass;
  } column_tag_t;

  // word positions within a column group
  function automatic int corner_word(logic velocity, int row, int word);
    return velocity ? 6 * row + word : 3 * row + word;
  endfunction

  function automatic int index_word(logic velocity, int row);
    return (velocity ? 54 : 27) + row / 4;
  endfunction

  function automatic int old_word(logic velocity, int row, int word);
    return velocity ? 56 + 3 * row + word : 29 + 6 * row + word;
  endfunction

endpackage
