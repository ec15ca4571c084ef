set constraints_dir [file dirname [info script]]
source [file join $constraints_dir flow.sdc]

# the long-walk count
# at 1 ns synthesis met the count's loop with a ripple carry of some 20 gates, which layout closed only by
# making them SLVT; half a period on that loop, in synthesis alone, has the increment built for speed
set long_walks [get_cells u_regs/long_walks*]
set_max_delay 500 -from $long_walks -to $long_walks
