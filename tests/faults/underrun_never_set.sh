#!/bin/sh
# deliberate test bug: the record fetch never sets the underrun status bit,
# though an underrun still stops the pattern and disarms the banks. It
# damages the copy of the sources that it runs in, by a relative path.
set -e
file=rtl/pseq_record_fetch.sv
grep -q 'underrun     <= underrun || underrun_event;' $file
sed -i 's/underrun     <= underrun || underrun_event;/underrun     <= underrun;/' $file
grep -q 'underrun     <= underrun;' $file
