#!/bin/sh
# deliberate test bug: the TAP never raises the SRAM hold, so the memories
# follow the shifted data as in release 1.0. It damages the copy of the
# sources that it runs in, by a relative path.
set -e
file=rtl/pseq_tap.sv
grep -q 'assign sram_hold = test_mode && scan_en;' $file
sed -i "s/assign sram_hold = test_mode \&\& scan_en;/assign sram_hold = 1'b0;/" $file
grep -q "assign sram_hold = 1'b0;" $file
