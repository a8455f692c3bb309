# Clock-path slew limit that no tree meets

# Limit the clock paths to 5 ps, far below any buffer's output slew in ASAP7.
set_max_transition 5 -clock_path [all_clocks]
