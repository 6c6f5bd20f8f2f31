set window_orients {R0 R90 R0}
