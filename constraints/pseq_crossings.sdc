# ============================================================================
# pseq_crossings.sdc    Bounds on the asynchronous clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Test access port and pattern clock
# ----------------------------------------------------------------------------

# The BIST request and test_mode cross into pat_clk through synchronizers or
# as static selects. Bound them at one pattern period of the grade without
# the trees, so that a request is seen within one cycle of the
# synchronizer's resolution.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pat_clk]
# No edge of tck has a fixed phase to pat_clk, so hold is not checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks pat_clk]

# BIST done crosses through a synchronizer, and pass and the fail bits are
# read as data qualified by it. The bound keeps them settled before done.
# TCK samples them, so it stays at 10 ns, a fifth of its period, at either
# grade.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pat_clk] -to [get_clocks tck]
# No edge of pat_clk has a fixed phase to tck, so hold is not checked.
set_false_path -hold -from [get_clocks pat_clk] -to [get_clocks tck]

# test_mode, the one tck signal into host_clk, selects the raw host reset in
# its synchronizer. It is held by case analysis but for the flow, which leaves
# it free and gets the same bound.
if {[info exists ::env(TEST_PINS_FREE)]} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks host_clk]
  # No edge of tck has a fixed phase to host_clk, so hold is not checked.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks host_clk]
}

# ----------------------------------------------------------------------------
# Host link and pattern clock
# ----------------------------------------------------------------------------

# Shift runs both trees from one tester clock, so they are timed together
# there and these bounds apply in the other modes only.
if {!$link_clocks_related} {

  # Gray write pointers, the flush request and the FIFO words cross from
  # host_clk. The bound is one period of the receiving pattern clock at the
  # grade, below the host period, so a pointer never skews by more than one
  # step and a word settles before its pointer arrives.
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks pat_clk]
  # No edge of host_clk has a fixed phase to pat_clk, so hold is not checked.
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks pat_clk]

  # Gray read pointers, the flush acknowledge and the response words cross
  # from pat_clk. The bound is one period of the launching pattern clock at
  # the grade, so that two successive pointer steps never pass each other on
  # the way.
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks pat_clk] -to [get_clocks host_clk]
  # No edge of pat_clk has a fixed phase to host_clk, so hold is not checked.
  set_false_path -hold -from [get_clocks pat_clk] -to [get_clocks host_clk]
}
