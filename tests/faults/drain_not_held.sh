#!/bin/sh
# deliberate test bug: the engine never holds a START or ROUND_TRIP write
# for the drain, as before the pipeline drain was added, so the last
# vectors of a pattern are renumbered by a START and lost by a ROUND_TRIP
# write. It damages the copy of the sources that it runs in, by a relative
# path.
set -e
file=rtl/pseq_host_engine.sv
grep -q "localparam logic \[4:0\] DRAIN_START  = 5'(DRAIN_CYCLES);" $file
sed -i "s/localparam logic \[4:0\] DRAIN_START  = 5'(DRAIN_CYCLES);/localparam logic [4:0] DRAIN_START  = 5'd0;/" $file
grep -q "localparam logic \[4:0\] DRAIN_START  = 5'd0;" $file
