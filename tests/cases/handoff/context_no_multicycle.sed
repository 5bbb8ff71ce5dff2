# The chip's context for the timing model without its multicycle paths
/^[[:space:]]*set_multicycle_path[[:space:]]/d
