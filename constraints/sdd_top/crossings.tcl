# TCK AND CLK
# TAP starts cross between the two unrelated clocks through a two-flop
# synchroniser, and the BIST status as one held word behind a synchronised
# request and acknowledge toggle. The core reset also clears the TAP's start
# toggle and the status word's tck registers, whose release comes through a
# synchroniser of its own on tck.
# These paths are bounded to one core period instead of being timed against
# the other clock.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 8.695
# Unrelated clocks give a hold check no edge to hold against; the
# synchronisers absorb a change next to the capturing edge.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# CORE RESET INTO TCK
# rst_n reaches the two stages of the tck reset synchroniser asynchronously.
# Its input delay already counts from the core registers' mean clock
# arrival, so the core period left almost nothing for the wire to the TAP
# corner. Both stages only need the release within the same tck phase.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks tck] 25.0
