# The north-south outline (release 4.0) runs scan chains 14 and 15 on ring_clk. Read ahead of
# bzura_func.sdc or bzura_shift.sdc, which hold the two chains' ports to the ring clock.
set ::scan_ring_chains {14 15}
