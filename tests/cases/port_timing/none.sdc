# No port is held in the cases
