# a hop link held longer than any of its paths takes
set_min_delay 900 -through [get_pins u_part2/hop_in*]
