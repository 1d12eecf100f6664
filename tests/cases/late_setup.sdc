# The slice's functional constraints with 300 ps more setup uncertainty on clk, which no path of a design
# closed at 1.0 GHz can meet, so that flat timing must fail on setup (make flat-timing-fault)

source constraints/rmu_slice_func.sdc
set_clock_uncertainty -setup 330 [get_clocks clk]
