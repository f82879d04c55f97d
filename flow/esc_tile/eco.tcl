utl::error FLW 990 "esc_tile has no ECO yet"
