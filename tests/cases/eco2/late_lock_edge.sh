#!/bin/sh
# deliberate fault: IRQ_STATUS bit 5 is set on the rise of the synchronized word_lock instead of its fall
set -eu
rtl=${1:-build/eco2/src/rtl/ahb_regs.v}

fall='assign irq_events\[5\] = settled & ~bus_status\[1\] & word_lock_last;'
rise='assign irq_events[5] = settled \& bus_status[1] \& ~word_lock_last;'
[ "$(grep -c "$fall" "$rtl")" = 1 ] || { echo "no word_lock event for bit 5 in $rtl"; exit 1; }
sed -i "s/$fall/$rise/" "$rtl"
grep -q 'settled & bus_status\[1\] & ~word_lock_last;' "$rtl"
echo "bit 5 is set on the rise of word_lock in $rtl"
