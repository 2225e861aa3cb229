# ECO repair settings of the speed grade's engine
# Setup repair at f270cd4 removed scan_in[1]'s port buffer, which sign-off's
# port check wants, and sign-off then read hold at FF 1.9 ps short on two scan
# inputs that hold repair at a margin of 5 ps had left.
set eco_keep_buffers 1
set eco_hold_margin 10
