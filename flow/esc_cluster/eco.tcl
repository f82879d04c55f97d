utl::error FLW 990 "esc_cluster has no ECO yet"
